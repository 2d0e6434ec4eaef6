{
  "top": "willet_fec",
  "files": [
    "rtl/willet_pkg.sv",
    "rtl/bank_sequencer.sv",
    "rtl/block_memory.sv",
    "rtl/block_writer.sv",
    "rtl/chien_evaluator.sv",
    "rtl/chien_forney.sv",
    "rtl/clock_gate.sv",
    "rtl/column_decoder.sv",
    "rtl/delay_line.sv",
    "rtl/drain.sv",
    "rtl/flip_counter.sv",
    "rtl/gf11_divider.sv",
    "rtl/ingress.sv",
    "rtl/iteration_engine.sv",
    "rtl/key_equation_solver.sv",
    "rtl/output_stage.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x256.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/row_decoder.sv",
    "rtl/rs_front_end.sv",
    "rtl/sync_2ff.sv",
    "rtl/willet_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "willet_fec_tb",
    "files": [
      "tb/willet_bench_pkg.sv",
      "tb/injector_model.sv",
      "tb/register_host.sv",
      "tb/stream_source.sv",
      "tb/stream_checker.sv",
      "tb/willet_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_inner",
      "+test=burst",
      "+test=beyond_inner",
      "+test=erasure_overflow",
      "+test=failed_codeword",
      "+test=chien_1902",
      "+test=clean_after_fail",
      "+test=framing",
      "+test=flow",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/willet.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
