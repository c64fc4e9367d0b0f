{
  "top": "pdm_tile",
  "files": [
    "rtl/pdm_pkg.sv",
    "rtl/pdm_sine_table.sv",
    "rtl/pdm_trig.sv",
    "rtl/pdm_clock_gate.sv",
    "rtl/pdm_sync.sv",
    "rtl/pdm_tile_round.sv",
    "rtl/pdm_tile_rotator.sv",
    "rtl/pdm_tile_tone.sv",
    "rtl/pdm_tile_output.sv",
    "rtl/pdm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pdm_tb",
    "files": [
      "rtl/pdm_pkg.sv",
      "rtl/pdm_sine_table.sv",
      "rtl/pdm_trig.sv",
      "rtl/pdm_clock_gate.sv",
      "rtl/pdm_sync.sv",
      "rtl/pdm_feeder.sv",
      "rtl/pdm_sram_128x64.sv",
      "rtl/pdm_aligner.sv",
      "rtl/pdm_delay_buffer.sv",
      "rtl/pdm_launch.sv",
      "rtl/pdm_tone_estimator.sv",
      "rtl/pdm_cordic.sv",
      "rtl/pdm_jones_tracker.sv",
      "rtl/pdm_carrier.sv",
      "rtl/pdm_delay_loop.sv",
      "rtl/pdm_loops.sv",
      "rtl/pdm_reset_sync.sv",
      "rtl/pdm_ahb_slave.sv",
      "rtl/pdm_reg_transfer.sv",
      "rtl/pdm_status_transfer.sv",
      "rtl/pdm_top.sv",
      "model/fakeregfile_128x64.sv",
      "model/pdm_model.sv",
      "tb/pdm_tb_pkg.sv",
      "tb/pdm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdm_tile/config.mk",
    "sdc": [
      "constraints/pdm_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
