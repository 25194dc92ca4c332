{
  "top": "tdu_slice",
  "files": [
    "rtl/tdu_sram_256x64.sv",
    "rtl/tdu_sram_128x64.sv",
    "rtl/tdu_clock_gate.sv",
    "rtl/tdu_slice_inq.sv",
    "rtl/tdu_free_list.sv",
    "rtl/tdu_bin_writer.sv",
    "rtl/tdu_tile_reader.sv",
    "rtl/tdu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lusk_tdu_tb",
    "files": [
      "rtl/tdu_sync.sv",
      "rtl/tdu_reset_sync.sv",
      "rtl/tdu_link_rx.sv",
      "rtl/tdu_scheduler.sv",
      "rtl/tdu_xbar.sv",
      "rtl/tdu_event_counter.sv",
      "rtl/tdu_apb_regs.sv",
      "rtl/lusk_tdu.sv",
      "tb/tdu_engine_model.sv",
      "tb/tdu_ref_model.sv",
      "tb/lusk_tdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=steal_end",
      "+test=dwell",
      "+test=cross_steal",
      "+test=next_batch",
      "+test=errors",
      "+test=engine",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=random +seed=1"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tdu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tdu_slice_func.sdc"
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
