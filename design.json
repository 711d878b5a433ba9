{
  "top": "cotopaxi_jm",
  "files": [
    "rtl/cjm_sync2.sv",
    "rtl/cjm_reset_sync.sv",
    "rtl/cjm_clock_gate.sv",
    "rtl/cjm_ram_256x64.sv",
    "rtl/cjm_ram_256x32.sv",
    "rtl/cjm_rf_128x64.sv",
    "rtl/lane_frontend.sv",
    "rtl/deskew_tie.sv",
    "rtl/hist_engine.sv",
    "rtl/capture_buf.sv",
    "rtl/fft_adder.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_peak_tracker.sv",
    "rtl/fft_engine.sv",
    "rtl/axil_slave.sv",
    "rtl/csr_block.sv",
    "rtl/cotopaxi_jm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.778,
      "target_ns": 1.778
    },
    {
      "port": "rclk0",
      "period_ns": 1.14,
      "target_ns": 1.14
    },
    {
      "port": "rclk1",
      "period_ns": 1.14,
      "target_ns": 1.14
    },
    {
      "port": "rclk2",
      "period_ns": 1.14,
      "target_ns": 1.14
    },
    {
      "port": "rclk3",
      "period_ns": 1.14,
      "target_ns": 1.14
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cotopaxi_jm_tb",
    "files": [
      "tb/cjm_tb_pkg.sv",
      "tb/cotopaxi_jm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fft_*.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fastlane",
      "+test=ppm",
      "+test=gaps",
      "+test=rdclr",
      "+test=resets",
      "+test=fullscale",
      "+test=tones",
      "+test=lockloss",
      "+test=strobe",
      "+test=axi",
      "+test=alarmmask"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cotopaxi_jm.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cotopaxi_jm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Clock Generation and Distribution for High-Performance Processors (Rusu)"
    ]
  }
}
