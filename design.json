{
  "top": "rpu",
  "files": [
    "rtl/rpu_pkg.sv",
    "rtl/rpu_clock_gate.sv",
    "rtl/rpu_sync.sv",
    "rtl/rpu_reset_sync.sv",
    "rtl/rpu_sram.sv",
    "rtl/rpu_input_fifo.sv",
    "rtl/rpu_ingest.sv",
    "rtl/rpu_bank_select.sv",
    "rtl/rpu_frame_store.sv",
    "rtl/rpu_reciprocal.sv",
    "rtl/rpu_warp.sv",
    "rtl/rpu_sampler.sv",
    "rtl/rpu_jacobian.sv",
    "rtl/rpu_accumulator_lane.sv",
    "rtl/rpu_accumulator.sv",
    "rtl/rpu_solver_shift.sv",
    "rtl/rpu_solver.sv",
    "rtl/rpu_parallax.sv",
    "rtl/rpu_egress.sv",
    "rtl/rpu_sequencer.sv",
    "rtl/rpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_pix",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpu_tb",
    "files": [
      "tb/fakeram_256x128_model.sv",
      "tb/rpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_pix +seed=4",
      "+test=malformed +seed=5",
      "+test=small +seed=6",
      "+test=origin +seed=7",
      "+test=edges +seed=8",
      "+test=projective +seed=9",
      "+test=flat +seed=10",
      "+test=dropped +seed=11",
      "+test=reset_pix_queued +seed=12"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/rpu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rpu.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
