{
  "top": "cpr",
  "files": [
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram_64x64.sv",
    "rtl/cpr_input_stage.sv",
    "rtl/cpr_phase_lane.sv",
    "rtl/cpr_window_sum.sv",
    "rtl/cpr_select_unwrap.sv",
    "rtl/cpr_derotate.sv",
    "rtl/cpr_ls_mapper.sv",
    "rtl/cpr_output_stage.sv",
    "rtl/cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=coefficients_decimation",
      "+test=extremes",
      "+test=first_output",
      "+test=modulation",
      "+test=packets_gaps",
      "+test=phase_wrap",
      "+test=quadrant_tie",
      "+test=reset_random_start",
      "+test=resets",
      "+test=setting_edges",
      "+test=window_change"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}