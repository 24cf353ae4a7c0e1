{
  "top": "acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_tables_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_broadcast.sv",
    "rtl/acq_nco_mixer.sv",
    "rtl/acq_fft16.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_power.sv",
    "rtl/acq_lane_accum.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_nsss.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_report_fifo.sv",
    "rtl/acq_core_control.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_axi_slave.sv",
    "rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "ctrl_clk",
      "period_ns": 17.392,
      "target_ns": 17.392
    },
    {
      "port": "smp_clk",
      "period_ns": 130.208,
      "target_ns": 130.208
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=nsss+nsss_hold",
      "+test=nsss_between",
      "+test=drift",
      "+test=core_reset+reset_edges",
      "+test=sample_reset+nsss_sample_reset",
      "+test=ctrl_reset",
      "+test=fifo_full+abort_held",
      "+test=overrun+nsss_late",
      "+test=axi_traffic",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/acq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Gunawardena, Feasibility study for the implementation of GPS block processing techniques in FPGAs, section 8.5"
    ]
  }
}
