{
  "top": "massasauga_tas",
  "files": [
    "build/power/src/rtl/tas_pkg.sv",
    "build/power/src/rtl/massasauga_tas.sv",
    "build/power/src/rtl/tas_arbiter.sv",
    "build/power/src/rtl/tas_clock_gate.sv",
    "build/power/src/rtl/tas_desc_cache.sv",
    "build/power/src/rtl/tas_done.sv",
    "build/power/src/rtl/tas_fetch_path.sv",
    "build/power/src/rtl/tas_gate_class.sv",
    "build/power/src/rtl/tas_gate_control.sv",
    "build/power/src/rtl/tas_gate_swap_time.sv",
    "build/power/src/rtl/tas_issue.sv",
    "build/power/src/rtl/tas_issue_path.sv",
    "build/power/src/rtl/tas_lookahead.sv",
    "build/power/src/rtl/tas_lookahead_lane.sv",
    "build/power/src/rtl/tas_prefetch.sv",
    "build/power/src/rtl/tas_regfile.sv",
    "build/power/src/rtl/tas_regfile_classes.sv",
    "build/power/src/rtl/tas_regfile_counter.sv",
    "build/power/src/rtl/tas_regfile_counters.sv",
    "build/power/src/rtl/tas_regfile_rings.sv",
    "build/power/src/rtl/tas_reset_sync.sv",
    "build/power/src/rtl/tas_ring_node.sv",
    "build/power/src/rtl/tas_ring_output.sv",
    "build/power/src/rtl/tas_schedule.sv",
    "build/power/src/rtl/tas_shaper.sv",
    "build/power/src/rtl/tas_shaper_class.sv",
    "build/power/src/rtl/tas_sram_128x64.sv",
    "build/power/src/rtl/tas_sram_256x32.sv",
    "build/power/src/rtl/tas_sync2.sv",
    "build/power/src/rtl/tas_time_base.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/power/src/tb/tas_model.sv",
      "build/power/src/tb/tas_clocks.sv",
      "build/power/src/tb/tas_time_driver.sv",
      "build/power/src/tb/tas_ring_model.sv",
      "build/power/src/tb/tas_dma_model.sv",
      "build/power/src/tb/tas_adapter_model.sv",
      "build/power/src/tb/tas_scoreboard.sv",
      "build/power/src/tb/tas_tb.sv"
    ],
    "inc": [
      "build/power/src/tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=bank +period_ns=1.0",
      "+test=resets +period_ns=1.0",
      "+test=swap +period_ns=1.0",
      "+test=shaper +period_ns=1.0",
      "+test=fit +period_ns=1.0",
      "+test=ring +period_ns=1.0",
      "+test=arbiter +period_ns=1.0",
      "+test=dma +period_ns=1.0",
      "+test=dma +seed=2 +period_ns=1.0",
      "+test=resets +seed=2 +period_ns=1.0",
      "+test=fitcause +period_ns=1.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/power/src/tb/tas_model.sv",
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
