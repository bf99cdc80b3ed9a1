{
  "top": "htf_sector",
  "files": [
    "rtl/htf_clock_gate.sv",
    "rtl/htf_sram_128x64.sv",
    "rtl/htf_sram_32x46.sv",
    "rtl/htf_table.sv",
    "rtl/htf_sector_intake.sv",
    "rtl/htf_sector_schedule.sv",
    "rtl/htf_sector_status.sv",
    "rtl/htf_sector_vote_pipe.sv",
    "rtl/htf_vote_lane.sv",
    "rtl/htf_accumulator.sv",
    "rtl/htf_peak_dip.sv",
    "rtl/htf_peak_list.sv",
    "rtl/htf_peak_finder.sv",
    "rtl/htf_rescore.sv",
    "rtl/htf_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9825,
      "target_ns": 0.9825
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "htf_tb",
    "files": [
      "rtl/htf_reset_sync.sv",
      "rtl/htf_synchronizer.sv",
      "rtl/htf_bus_stage.sv",
      "rtl/htf_status_stage.sv",
      "rtl/htf_skid_buffer.sv",
      "rtl/htf_window_timer.sv",
      "rtl/htf_distributor.sv",
      "rtl/htf_track_selector.sv",
      "rtl/htf_track_fifo.sv",
      "rtl/htf_axi_slave.sv",
      "rtl/htf_config.sv",
      "rtl/htf_top.sv",
      "tb/htf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=window_events",
      "+test=backpressure",
      "+test=deadline",
      "+test=scores_config",
      "+test=edges,loopers",
      "+test=axi",
      "+test=shapes",
      "+test=lanes",
      "+test=start_in_clearing,short_reset,held_at_stop,clearing_status,reset_beats"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/htf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/htf_sector.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
