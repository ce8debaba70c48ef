{
  "top": "massasauga_tas",
  "files": [
    "build/eco/src/rtl/tas_pkg.sv",
    "build/eco/src/rtl/massasauga_tas.sv",
    "build/eco/src/rtl/tas_arbiter.sv",
    "build/eco/src/rtl/tas_clock_gate.sv",
    "build/eco/src/rtl/tas_desc_cache.sv",
    "build/eco/src/rtl/tas_done.sv",
    "build/eco/src/rtl/tas_fetch_path.sv",
    "build/eco/src/rtl/tas_gate_class.sv",
    "build/eco/src/rtl/tas_gate_control.sv",
    "build/eco/src/rtl/tas_gate_swap_time.sv",
    "build/eco/src/rtl/tas_issue.sv",
    "build/eco/src/rtl/tas_issue_path.sv",
    "build/eco/src/rtl/tas_lookahead.sv",
    "build/eco/src/rtl/tas_lookahead_lane.sv",
    "build/eco/src/rtl/tas_prefetch.sv",
    "build/eco/src/rtl/tas_regfile.sv",
    "build/eco/src/rtl/tas_regfile_classes.sv",
    "build/eco/src/rtl/tas_regfile_counter.sv",
    "build/eco/src/rtl/tas_regfile_counters.sv",
    "build/eco/src/rtl/tas_regfile_rings.sv",
    "build/eco/src/rtl/tas_reset_sync.sv",
    "build/eco/src/rtl/tas_ring_node.sv",
    "build/eco/src/rtl/tas_ring_output.sv",
    "build/eco/src/rtl/tas_schedule.sv",
    "build/eco/src/rtl/tas_shaper.sv",
    "build/eco/src/rtl/tas_shaper_class.sv",
    "build/eco/src/rtl/tas_sram_128x64.sv",
    "build/eco/src/rtl/tas_sram_256x32.sv",
    "build/eco/src/rtl/tas_sync2.sv",
    "build/eco/src/rtl/tas_time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rr_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tas_tb",
    "files": [
      "sim/fakeram7_128x64.sv",
      "sim/fakeram7_256x32.sv",
      "build/eco/src/tb/tas_model.sv",
      "build/eco/src/tb/tas_clocks.sv",
      "build/eco/src/tb/tas_time_driver.sv",
      "build/eco/src/tb/tas_ring_model.sv",
      "build/eco/src/tb/tas_dma_model.sv",
      "build/eco/src/tb/tas_adapter_model.sv",
      "build/eco/src/tb/tas_scoreboard.sv",
      "build/eco/src/tb/tas_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bank",
      "+test=resets",
      "+test=swap",
      "+test=shaper",
      "+test=fit",
      "+test=ring",
      "+test=arbiter",
      "+test=dma",
      "+test=dma +seed=2",
      "+test=resets +seed=2",
      "+test=fitcause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/tas_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
