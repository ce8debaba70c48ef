{
  "top": "massasauga_tas",
  "files": [
    "rtl/tas_pkg.sv",
    "rtl/massasauga_tas.sv",
    "rtl/tas_arbiter.sv",
    "rtl/tas_clock_gate.sv",
    "rtl/tas_desc_cache.sv",
    "rtl/tas_done.sv",
    "rtl/tas_fetch_path.sv",
    "rtl/tas_gate_class.sv",
    "rtl/tas_gate_control.sv",
    "rtl/tas_gate_swap_time.sv",
    "rtl/tas_issue.sv",
    "rtl/tas_issue_path.sv",
    "rtl/tas_lookahead.sv",
    "rtl/tas_lookahead_lane.sv",
    "rtl/tas_prefetch.sv",
    "rtl/tas_regfile.sv",
    "rtl/tas_regfile_classes.sv",
    "rtl/tas_regfile_counter.sv",
    "rtl/tas_regfile_counters.sv",
    "rtl/tas_regfile_rings.sv",
    "rtl/tas_reset_sync.sv",
    "rtl/tas_ring_node.sv",
    "rtl/tas_ring_output.sv",
    "rtl/tas_schedule.sv",
    "rtl/tas_shaper.sv",
    "rtl/tas_shaper_class.sv",
    "rtl/tas_sram_128x64.sv",
    "rtl/tas_sram_256x32.sv",
    "rtl/tas_sync2.sv",
    "rtl/tas_time_base.sv"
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
      "tb/tas_model.sv",
      "tb/tas_clocks.sv",
      "tb/tas_time_driver.sv",
      "tb/tas_ring_model.sv",
      "tb/tas_dma_model.sv",
      "tb/tas_adapter_model.sv",
      "tb/tas_scoreboard.sv",
      "tb/tas_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tas_model.sv",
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