{
  "top": "efpga_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/ring_segment.sv",
    "rtl/tile/logic_element.sv",
    "rtl/tile/logic_cluster.sv",
    "rtl/tile/switch_element.sv",
    "rtl/tile/efpga_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "efpga_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/synchronizer.sv",
      "rtl/common/reset_sync.sv",
      "rtl/top/ring_controller.sv",
      "rtl/top/fabric_control.sv",
      "rtl/top/bist_sequencer.sv",
      "rtl/top/jtag_tap.sv",
      "rtl/top/bram_macro.sv",
      "rtl/top/efpga_spine.sv",
      "rtl/top/efpga_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=selects"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/efpga_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/efpga_tile/settings.tcl",
    "sdc": [
      "constraints/efpga_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_le_evals_per_cycle",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Cesme-EFPGA partition hand-off sheet",
      "VLSI Design and Implementation of a High-Speed Multicast Switch Fabric (Li, Venkatesan and Heys), section II"
    ]
  }
}
