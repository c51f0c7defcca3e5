{
  "top": "jaconet_eq",
  "files": [
    "rtl/jaconet_pkg.sv",
    "rtl/butterfly.sv",
    "rtl/clock_gate.sv",
    "rtl/clone_bank.sv",
    "rtl/complex_multiplier.sv",
    "rtl/config_regs.sv",
    "rtl/delay_line_ram.sv",
    "rtl/dfe.sv",
    "rtl/dfe_carry_save_tree.sv",
    "rtl/dfe_tap_update.sv",
    "rtl/fft_sdf.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle.sv",
    "rtl/framer.sv",
    "rtl/jaconet_eq.sv",
    "rtl/overlap_ram.sv",
    "rtl/overlap_select.sv",
    "rtl/record_control.sv",
    "rtl/reorder_ram.sv",
    "rtl/response_ram.sv",
    "rtl/spectral_mul.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jaconet_eq_tb",
    "files": [
      "tb/jaconet_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=stalls",
      "+test=full_scale +seed=1",
      "+test=dfe_phases +late",
      "+test=lengths",
      "+test=dfe_phases",
      "+test=dfe_growth",
      "+test=full_scale",
      "+test=config_errors",
      "+test=reset_mid",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jaconet/device.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_64x21",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}