{
  "top": "efpga_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_segment.sv",
    "rtl/tile/logic_element.sv",
    "rtl/tile/logic_cluster.sv",
    "rtl/tile/switch_element.sv",
    "rtl/tile/efpga_tile.sv",
    "rtl/top/ring_controller.sv",
    "rtl/top/fabric_control.sv",
    "rtl/top/bist_sequencer.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/bram_macro.sv",
    "rtl/top/efpga_spine.sv",
    "rtl/top/efpga_top.sv"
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
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efpga_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/efpga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +case=random1,observe1,random2,observe2",
      "+test=readback",
      "+test=fabric_reset,bram_hold_release",
      "+test=cfg_reset",
      "+test=tap",
      "+test=bist",
      "+test=collision +case=collision,collisions",
      "+test=soc",
      "+test=fault +stuck_sram=g_bram[2],g_bram[5]",
      "+test=bist_start_idle_tck,bist_reset_restart,bist_refused_capture"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/efpga_model.py",
  "macros": [
    "fakeregfile_128x64",
    "efpga_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/efpga_top/settings.tcl",
    "sdc": [
      "constraints/efpga_top/func.sdc"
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
