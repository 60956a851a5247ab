{
  "top": "lisboa_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sram.sv",
    "rtl/acq_ingest.sv",
    "rtl/acq_config.sv",
    "rtl/acq_plan.sv",
    "rtl/acq_buffer.sv",
    "rtl/acq_sched.sv",
    "rtl/acq_reader.sv",
    "rtl/acq_nco.sv",
    "rtl/acq_derotator.sv",
    "rtl/acq_mf.sv",
    "rtl/acq_corr.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_estimator.sv",
    "rtl/acq_output.sv",
    "rtl/lisboa_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lisboa_acq_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/lisboa_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=latency",
      "+test=workload",
      "+test=idle",
      "+test=reset",
      "+test=config_errors",
      "+test=backpressure",
      "+test=short_bursts",
      "+test=window_edges",
      "+test=freq_offset",
      "+test=counter_wrap",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/lisboa_acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Programmable Digital Modem (Poklemba, COMSAT), section Burst-Mode Synchronization Techniques"
    ]
  }
}
