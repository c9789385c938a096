// =============================================================================
// fec_fault_pkg.sv : planted memory fault for the macro models
// =============================================================================

package fec_fault_pkg;
  string fault_macro = "";   // suffix of the faulty macro's hierarchical name, empty for none
  int    fault_bit   = 0;    // read data bit stuck at 1
endpackage
