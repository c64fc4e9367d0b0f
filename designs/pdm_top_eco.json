{
  "top": "pdm_top",
  "files": [
    "build/eco/src/rtl/pdm_pkg.sv",
    "build/eco/src/rtl/pdm_sine_table.sv",
    "build/eco/src/rtl/pdm_trig.sv",
    "build/eco/src/rtl/pdm_clock_gate.sv",
    "build/eco/src/rtl/pdm_sync.sv",
    "build/eco/src/rtl/pdm_tile_round.sv",
    "build/eco/src/rtl/pdm_tile_rotator.sv",
    "build/eco/src/rtl/pdm_tile_tone.sv",
    "build/eco/src/rtl/pdm_tile_output.sv",
    "build/eco/src/rtl/pdm_tile.sv",
    "build/eco/src/rtl/pdm_feeder.sv",
    "build/eco/src/rtl/pdm_sram_128x64.sv",
    "build/eco/src/rtl/pdm_aligner.sv",
    "build/eco/src/rtl/pdm_delay_buffer.sv",
    "build/eco/src/rtl/pdm_launch.sv",
    "build/eco/src/rtl/pdm_tone_estimator.sv",
    "build/eco/src/rtl/pdm_cordic.sv",
    "build/eco/src/rtl/pdm_jones_tracker.sv",
    "build/eco/src/rtl/pdm_carrier.sv",
    "build/eco/src/rtl/pdm_delay_loop.sv",
    "build/eco/src/rtl/pdm_loops.sv",
    "build/eco/src/rtl/pdm_reset_sync.sv",
    "build/eco/src/rtl/pdm_ahb_slave.sv",
    "build/eco/src/rtl/pdm_reg_transfer.sv",
    "build/eco/src/rtl/pdm_status_transfer.sv",
    "build/eco/src/rtl/pdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdm_tb",
    "files": [
      "build/eco/src/model/fakeregfile_128x64.sv",
      "build/eco/src/model/pdm_model.sv",
      "build/eco/src/tb/pdm_tb_pkg.sv",
      "build/eco/src/tb/pdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=carrier",
      "+test=rounding",
      "+test=ahb",
      "+test=reset_transfer",
      "+test=reset_traffic",
      "+test=loop",
      "+test=retarder",
      "+test=shift_limit",
      "+test=test_mode",
      "+test=drift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pdm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "pdm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdm_top/config.mk",
    "sdc": [
      "constraints/pdm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
