{
  "top": "rxe",
  "files": [
    "rtl/rxe_sync.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_sram_256x64.sv",
    "rtl/rxe_sram_256x128.sv",
    "rtl/rxe_payload_buffer.sv",
    "rtl/rxe_bytecode_store.sv",
    "rtl/rxe_backtrack_stack.sv",
    "rtl/rxe_pipe.sv",
    "rtl/rxe_payload_loader.sv",
    "rtl/rxe_job_dispatch.sv",
    "rtl/rxe_report_queue.sv",
    "rtl/rxe_revision_bit.sv",
    "rtl/rxe_reg_port.sv",
    "rtl/rxe_reg_core.sv",
    "rtl/rxe_counters.sv",
    "rtl/rxe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "tb/rxe_program.sv",
      "tb/rxe_model.sv",
      "tb/rxe_bench.sv",
      "tests/cases/rxe_cases.sv",
      "tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=smoke +revision=5",
      "+test=review +revision=5",
      "+test=limits +revision=5",
      "+test=random +seed=1 +revision=5",
      "+test=counter_freeze +seed=2 +revision=5",
      "+test=backpressure +seed=3 +revision=5",
      "+test=backpressure +seed=4 +revision=5",
      "+test=workload +revision=5",
      "+test=latency +revision=5",
      "+test=core_reset +revision=5",
      "+test=reg_reset +revision=5",
      "+test=reset_length +revision=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rxe_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rxe_func.sdc"]},
  "goal": {"figure": "bench_issue_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Regular Expression Matching Processor Architecture Supporting Character Class Matching (Yun, Journal of KIISE, 2015)"]}
}
