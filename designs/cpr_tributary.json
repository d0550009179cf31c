{
  "top": "cpr_tributary",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_amplitude_weight.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_cordic_rotate.sv",
    "rtl/cpr_cordic_vector.sv",
    "rtl/cpr_delay_line.sv",
    "rtl/cpr_estimator_lane.sv",
    "rtl/cpr_frequency_lane.sv",
    "rtl/cpr_front_end.sv",
    "rtl/cpr_march_engine.sv",
    "rtl/cpr_ml_stage.sv",
    "rtl/cpr_multiplier.sv",
    "rtl/cpr_output_rotator.sv",
    "rtl/cpr_phase_buffer.sv",
    "rtl/cpr_phase_interpolator.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_sram_64x64.sv",
    "rtl/cpr_stage1_estimator.sv",
    "rtl/cpr_tributary.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_wiener_fir.sv"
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
    "top": "cpr_tributary_tb",
    "files": [
      "tb/cpr_stream_monitor.sv",
      "tb/cpr_tributary_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qam16",
      "+test=gaps",
      "+test=extremes_low",
      "+test=extremes_high",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault +memory_fault"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_tributary/config.mk",
    "sdc": [
      "constraints/cpr_tributary/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Frequency Offset Estimation and Carrier Phase Recovery for High-order QAM Constellations Using the Viterbi-Viterbi Monomial Estimator (CSNDSP 2014)"
    ]
  }
}
