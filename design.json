{
  "top": "hawthorn_nse",
  "files": [
    "rtl/nse_clock_gate.sv",
    "rtl/nse_reset_sync.sv",
    "rtl/nse_sram.sv",
    "rtl/nse_regfile.sv",
    "rtl/nse_lane.sv",
    "rtl/nse_reduction.sv",
    "rtl/nse_normalize.sv",
    "rtl/nse_sequencer.sv",
    "rtl/nse_solver.sv",
    "rtl/nse_ingest.sv",
    "rtl/nse_feedback_buffer.sv",
    "rtl/nse_output_buffer.sv",
    "rtl/nse_output_stream.sv",
    "rtl/nse_passthrough.sv",
    "rtl/hawthorn_nse.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hawthorn_nse_tb",
    "files": ["tb/nse_sram_access_pkg.sv", "tb/nse_ref_model.sv", "tb/nse_tb_pkg.sv", "tb/hawthorn_nse_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=backpressure",
      "+test=config,soundings",
      "+test=reset,malformed",
      "+test=sparse,overflow",
      "+test=drain",
      "+test=random +seed=2",
      "+test=stress +seed=3",
      "+test=idle",
      "+test=reconfigure,slow",
      "+test=drops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nse_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
