=====================================================
fec_lane: CI through global placement, and its checks
=====================================================

1 Run
=====

``make ci-place`` synthesizes the partition, builds the floorplan and the global placement, runs
the gates (``flow/check_gates.tcl``), the floorplan targets (``flow/fec_lane/check_floorplan.tcl``)
and the early sign-off run on the placed database. From a build folder in which every stage had to
run again (lane RTL of 20:05, four decoders), at eight threads, it took 5 min 53 s and ended with
these lines.

.. code-block:: text

   FLOW-CHECK PASS: build/fec_lane/3_1_gplace.odb
   FLOW-CHECK utilization at the start 53.8%
   FLOW-CHECK PASS: floorplan targets held by build/fec_lane/3_1_gplace.odb
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 59 s
   PASS  constrained  19 of 19 items passed, 59 s
   PASS  sdc          20 of 20 items passed, 59 s
   SIGNOFF PARTIAL fec_lane (not signed off): 5 passed; ...

Global placement took about three minutes of it, synthesis about one and a half, the early
sign-off run one.

2 The checks on bad inputs
==========================

Both checks were run on spoilt copies of the placed database and failed as they must.
``make check-floorplan-fails`` moves ``in_data[0]`` to the east edge on M4 and turns data SRAM 0 to
R0 (``tests/cases/bad_floorplan.tcl``):

.. code-block:: text

   FLOW-CHECK floorplan: port in_data[0] is not on the spine edge on M5
   FLOW-CHECK floorplan: data SRAM row: u_data_memory.g_sram\[0\].u_sram.u_macro has its pins on the west end of the row
   FLOW-CHECK floorplan: data SRAM row: u_data_memory.g_sram\[0\].u_sram.u_macro turns its back to the u_data_memory.g_sram\[1\].u_sram.u_macro's pins
   FLOW-CHECK floorplan: row ROW_1_2 enters the keep-out of u_data_memory.g_sram\[0\].u_sram.u_macro
   FLOW-CHECK FAIL: 5 floorplan findings on build/fec_lane/bad_floorplan.odb

``make check-gates-fails`` moves one syndrome bank onto another, takes one cell off VDD
(``tests/cases/bad_gates.tcl``) and reads ``tests/cases/bad_constraints.sdc``, which adds a false
path to a register that does not exist and cuts the clock arc of the clock gates:

.. code-block:: text

   FLOW-CHECK sdc: STA-363 pin 'no_such_register/D' not found.
   FLOW-CHECK constraints: There are 9075 unclocked register/latch pins. u_data_memory.rmw_bit[0]$_DFF_P_/CLK
   FLOW-CHECK constraints: There are 28126 unconstrained endpoints. bist_done
   FLOW-CHECK macro: u_decode_core.u_banks.g_bank\[1\].u_regfile.u_macro overlaps u_decode_core.u_banks.g_bank\[0\].u_regfile.u_macro
   FLOW-CHECK supply: _48351_/VDD is not on a POWER net
   FLOW-CHECK FAIL: 37205 findings on build/fec_lane/bad_gates.odb

A first try of the constraint fault, ``unset_output_delay`` on ``out_valid``, was not caught:
OpenSTA's ``check_setup`` does not report an output whose delay was unset, and
``find_timing_paths -unconstrained`` found no path to it either. The fault was replaced by the
disabled clock-gate arc, which both report. A port left without any output delay in the SDC is
reported (``-no_output_delay``), and signoff's own ``constrained`` check stays the judge.

``python3 flow/vt_share.py --max-slvt-pct 3 build/fec_lane/decoders_3/1_synth.v`` printed
``SLVT share 9.6% of 49354 instances, limit 3%: FAIL`` and returned 1.

3 Not checked
=============

The gates read a globally placed database, so the grid check leaves the standard cells out (they
stand off their rails before legalisation); every cell's supply pins are still checked to be on a
net of their kind. The bench and design checks (``make ci-bench``) were not part of these runs.
