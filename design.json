{
  "top": "tse_engine",
  "files": [
    "rtl/tse_timing_pkg.sv",
    "rtl/tse_schedule_pkg.sv",
    "rtl/tse_accumulation_buffer.sv",
    "rtl/tse_address_unit.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_config.sv",
    "rtl/tse_core.sv",
    "rtl/tse_crossing_ack.sv",
    "rtl/tse_crossing_req.sv",
    "rtl/tse_engine.sv",
    "rtl/tse_eval_stamp_schedule.sv",
    "rtl/tse_evaluator.sv",
    "rtl/tse_event_buffer.sv",
    "rtl/tse_fix_to_fp.sv",
    "rtl/tse_fp_fma.sv",
    "rtl/tse_fp_recip.sv",
    "rtl/tse_fp_to_fix.sv",
    "rtl/tse_jacobian_rf.sv",
    "rtl/tse_leg_state.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_result_buffer.sv",
    "rtl/tse_ring_decoder.sv",
    "rtl/tse_ring_forward.sv",
    "rtl/tse_sequencer.sv",
    "rtl/tse_solve_lane.sv",
    "rtl/tse_solver.sv",
    "rtl/tse_sram.sv",
    "rtl/tse_stamp_accumulator.sv",
    "rtl/tse_sync.sv",
    "rtl/tse_table_queue.sv",
    "rtl/tse_trace_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_engine_tb",
    "files": [
      "tb/tse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ring",
      "+test=midrun",
      "+test=ringreset",
      "+test=split",
      "+test=stall",
      "+test=fpcorner",
      "+test=nonconv",
      "+test=trace",
      "+test=resets +seed=1",
      "+test=midreset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": 320
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}