{
  "top": "trellis_detector_e4",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/branch_metric.sv",
    "rtl/input_unit.sv",
    "rtl/metric_store.sv",
    "rtl/add_compare_select.sv",
    "rtl/trellis_step.sv",
    "rtl/sector_first_step.sv",
    "rtl/relative_metrics.sv",
    "rtl/soft_output.sv",
    "rtl/error_filter.sv",
    "rtl/tap_autocorrelation.sv",
    "rtl/event_scorer.sv",
    "rtl/event_ranker.sv",
    "rtl/correlator_bank.sv",
    "rtl/window_readout.sv",
    "rtl/window_engine.sv",
    "rtl/output_unit.sv",
    "rtl/trellis_detector.sv",
    "rtl/trellis_detector_e4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trellis_detector_tb",
    "files": [
      "tb/trellis_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=core_reset +seed=2",
      "+test=apb_reset +seed=3",
      "+test=erasures",
      "+test=syndromes",
      "+test=config_change",
      "+test=short_last",
      "+test=flush",
      "+test=reset_values",
      "+test=capture",
      "+test=engines"
    ],
    "defines": [
      "DUT_MODULE=trellis_detector_e4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tests/model/trellis_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
