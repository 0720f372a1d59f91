{
  "top": "irf_part",
  "files": [
    "build/lp/rtl/irf_clock_gate.v",
    "build/lp/rtl/irf_isolate.v",
    "build/lp/rtl/irf_sram_64x64.v",
    "build/lp/rtl/irf_part_window.v",
    "build/lp/rtl/irf_part_swap.v",
    "build/lp/rtl/irf_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "irf_top_tb",
    "instance": "dut.gen_part[0].u_part",
    "files": [
      "rtl/irf_sync.v",
      "rtl/irf_sync_clear.v",
      "rtl/irf_issue.v",
      "rtl/irf_cfg_port.v",
      "rtl/irf_wsu.v",
      "rtl/irf_writeback.v",
      "rtl/irf_crossbar.v",
      "rtl/irf_bypass.v",
      "rtl/irf_top.v",
      "tb/irf_model.sv",
      "tb/irf_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=pipeline +seed=4",
      "+test=traps +seed=5",
      "+test=wbfill +seed=6",
      "+test=cfgport +seed=7",
      "+test=handshake +seed=8",
      "+test=resets +seed=9",
      "+test=resets +seed=10",
      "+test=cutswap +seed=11",
      "+test=cleanwin +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/irf_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irf_part/config.mk",
    "sdc": [
      "constraints/irf_part.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
