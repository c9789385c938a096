{
  "top": "fec_lane",
  "files": [
    "rtl/common/fec_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/syndrome_engine.sv",
    "rtl/lane/data_memory.sv",
    "rtl/lane/output_stage.sv",
    "rtl/lane/memory_bist.sv",
    "rtl/lane/component_decoder.sv",
    "rtl/lane/scheduler.sv",
    "rtl/lane/syndrome_update.sv",
    "rtl/lane/syndrome_banks.sv",
    "rtl/lane/flip_queue.sv",
    "rtl/lane/decode_core.sv",
    "rtl/lane/fec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rectorite_fec_tb",
    "files": [
      "rtl/common/reset_synchronizer.sv",
      "rtl/top/axi_clock_divider.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/bist_control.sv",
      "rtl/top/column_merge.sv",
      "rtl/top/fabric_register.sv",
      "rtl/top/lane_input.sv",
      "rtl/top/lane_statistics.sv",
      "rtl/top/register_file.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/row_assembler.sv",
      "rtl/top/saturating_counter.sv",
      "rtl/top/rectorite_fec.sv",
      "tb/fec_fault_pkg.sv",
      "tb/fec_expected_pkg.sv",
      "tb/fec_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/fabric_monitor.sv",
      "tb/rectorite_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/encoded_blocks.hex",
      "tests/cases/bit_syndromes.hex",
      "tests/cases/decoder_expected.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=14",
      "+test=idle",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+78",
      "+test=gaps +seed=5",
      "+test=sync +seed=5",
      "+test=uncorrectable +seed=6",
      "+test=registers +seed=7",
      "+test=bist +seed=8",
      "+test=bist_fault +fault_lane=5 +fault_macro=10",
      "+test=bist_fault +fault_lane=2 +fault_macro=3",
      "+test=formation +seed=10",
      "+test=rotation +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/staircase.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_lane/setup.tcl",
    "sdc": [
      "constraints/fec_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
