{
  "top": "massasauga_tas",
  "files": [
    "build/metal_eco/src/rtl/tas_pkg.sv",
    "build/metal_eco/src/rtl/massasauga_tas.sv",
    "build/metal_eco/src/rtl/tas_arbiter.sv",
    "build/metal_eco/src/rtl/tas_clock_gate.sv",
    "build/metal_eco/src/rtl/tas_desc_cache.sv",
    "build/metal_eco/src/rtl/tas_done.sv",
    "build/metal_eco/src/rtl/tas_fetch_path.sv",
    "build/metal_eco/src/rtl/tas_gate_class.sv",
    "build/metal_eco/src/rtl/tas_gate_control.sv",
    "build/metal_eco/src/rtl/tas_gate_swap_time.sv",
    "build/metal_eco/src/rtl/tas_issue.sv",
    "build/metal_eco/src/rtl/tas_issue_path.sv",
    "build/metal_eco/src/rtl/tas_lookahead.sv",
    "build/metal_eco/src/rtl/tas_lookahead_lane.sv",
    "build/metal_eco/src/rtl/tas_prefetch.sv",
    "build/metal_eco/src/rtl/tas_regfile.sv",
    "build/metal_eco/src/rtl/tas_regfile_classes.sv",
    "build/metal_eco/src/rtl/tas_regfile_counter.sv",
    "build/metal_eco/src/rtl/tas_regfile_counters.sv",
    "build/metal_eco/src/rtl/tas_regfile_rings.sv",
    "build/metal_eco/src/rtl/tas_reset_sync.sv",
    "build/metal_eco/src/rtl/tas_ring_node.sv",
    "build/metal_eco/src/rtl/tas_ring_output.sv",
    "build/metal_eco/src/rtl/tas_schedule.sv",
    "build/metal_eco/src/rtl/tas_shaper.sv",
    "build/metal_eco/src/rtl/tas_shaper_class.sv",
    "build/metal_eco/src/rtl/tas_sram_128x64.sv",
    "build/metal_eco/src/rtl/tas_sram_256x32.sv",
    "build/metal_eco/src/rtl/tas_sync2.sv",
    "build/metal_eco/src/rtl/tas_time_base.sv"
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
      "build/metal_eco/src/tb/tas_model.sv",
      "build/metal_eco/src/tb/tas_clocks.sv",
      "build/metal_eco/src/tb/tas_time_driver.sv",
      "build/metal_eco/src/tb/tas_ring_model.sv",
      "build/metal_eco/src/tb/tas_dma_model.sv",
      "build/metal_eco/src/tb/tas_adapter_model.sv",
      "build/metal_eco/src/tb/tas_scoreboard.sv",
      "build/metal_eco/src/tb/tas_tb.sv"
    ],
    "inc": [
      "build/metal_eco/src/tb"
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
  "model": "build/metal_eco/src/tb/tas_model.sv",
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
