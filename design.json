{
  "top": "pbs",
  "files": [
    "rtl/pbs_pkg.sv",
    "rtl/pbs_booth_compressor.sv",
    "rtl/pbs_booth_tree.sv",
    "rtl/pbs_booth_mult.sv",
    "rtl/pbs_clock_gate.sv",
    "rtl/pbs_clock_mux.sv",
    "rtl/pbs_reset_sync.sv",
    "rtl/pbs_ram_128x64.sv",
    "rtl/pbs_ram_64x64.sv",
    "rtl/pbs_envelope.sv",
    "rtl/pbs_lookahead.sv",
    "rtl/pbs_reshape_pass.sv",
    "rtl/pbs_drive.sv",
    "rtl/pbs_path.sv",
    "rtl/pbs_config_crc.sv",
    "rtl/pbs_config_register.sv",
    "rtl/pbs_config_latency.sv",
    "rtl/pbs_config_restart.sv",
    "rtl/pbs_config_decoder.sv",
    "rtl/pbs_config_queue.sv",
    "rtl/pbs_config.sv",
    "rtl/pbs_idle.sv",
    "rtl/pbs_clocks.sv",
    "rtl/pbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dfe",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_frm",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dfe_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_frm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbs_tb",
    "files": [
      "tb/pbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle,idle_packets +segment=test_mode",
      "+test=packets +segment=counters",
      "+test=apply_limits,framing",
      "+test=latency",
      "+test=flags",
      "+test=merges,sawtooth",
      "+test=reset_dfe",
      "+test=reset_frm,reset_frm_drain +segment=reset_frm_gate",
      "+test=reset_min",
      "+test=toggle,drive_width",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pbs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "M. A. Thornton, J. D. Gaiche, J. V. Lemieux, Multiplier Architectures in Programmable Logic",
      "Singh, Kumar, Kumar, A Multiplier Generator for Xilinx FPGAs"
    ]
  }
}
