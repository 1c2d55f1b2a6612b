{
  "top": "ical_tile",
  "files": [
    "rtl/ical_pkg.sv",
    "rtl/ical_tile_pkg.sv",
    "rtl/ical_clock_gate.sv",
    "rtl/ical_corrector.sv",
    "rtl/ical_goertzel_engine.sv",
    "rtl/ical_snap_format.sv",
    "rtl/ical_stepper.sv",
    "rtl/ical_sync.sv",
    "rtl/ical_tile.sv",
    "rtl/ical_tile_bins.sv",
    "rtl/ical_tile_control.sv",
    "rtl/ical_tile_gradient.sv",
    "rtl/ical_tile_results.sv"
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
    "top": "ical_tb",
    "files": [
      "rtl/ical_async_fifo.sv",
      "rtl/ical_cfg.sv",
      "rtl/ical_cfg_exec.sv",
      "rtl/ical_cfg_fabric.sv",
      "rtl/ical_cfg_handshake.sv",
      "rtl/ical_cfg_regs.sv",
      "rtl/ical_cmul.sv",
      "rtl/ical_combiner.sv",
      "rtl/ical_combiner_bank.sv",
      "rtl/ical_combiner_trim.sv",
      "rtl/ical_combiner_update.sv",
      "rtl/ical_cordic.sv",
      "rtl/ical_divider.sv",
      "rtl/ical_feeder.sv",
      "rtl/ical_port_regs_north.sv",
      "rtl/ical_port_regs_south.sv",
      "rtl/ical_reset_tree.sv",
      "rtl/ical_sequencer.sv",
      "rtl/ical_sram.sv",
      "rtl/ical_top.sv",
      "rtl/ical_tracker.sv",
      "rtl/ical_tracker_estimate.sv",
      "rtl/ical_tracker_kernel.sv",
      "rtl/ical_tracker_store.sv",
      "rtl/ical_trim.sv",
      "tb/ical_tb_pkg.sv",
      "tb/ical_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=saturate",
      "+test=valid_drop",
      "+test=stall",
      "+test=nocarrier",
      "+test=nyquist",
      "+test=host_commit",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=axi",
      "+test=axi_reset"
    ],
    "instance": "dut.u_tile0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ical_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ical_tile/config.mk",
    "sdc": [
      "constraints/ical_tile.sdc"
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
