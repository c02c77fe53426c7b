{
  "top": "washita_dbf",
  "files": [
    "rtl/common/dbf_pkg.sv",
    "rtl/common/dbf_coeff_pkg.sv",
    "rtl/common/dbf_bist_march.sv",
    "rtl/common/dbf_clock_gate.sv",
    "rtl/common/dbf_fft16.sv",
    "rtl/common/dbf_fft_butterfly.sv",
    "rtl/common/dbf_fft_twiddle.sv",
    "rtl/common/dbf_multiplier.sv",
    "rtl/common/dbf_sync.sv",
    "rtl/partition/dbf_part_analysis.sv",
    "rtl/partition/dbf_part_frame.sv",
    "rtl/partition/dbf_part_multiply.sv",
    "rtl/partition/dbf_part_sums.sv",
    "rtl/partition/dbf_part_weights.sv",
    "rtl/partition/dbf_partition.sv",
    "rtl/top/dbf_ahb_bridge.sv",
    "rtl/top/dbf_band_library.sv",
    "rtl/top/dbf_band_switch.sv",
    "rtl/top/dbf_beam_synth.sv",
    "rtl/top/dbf_bist_control.sv",
    "rtl/top/dbf_bridge_core.sv",
    "rtl/top/dbf_clock_mux.sv",
    "rtl/top/dbf_elem_input.sv",
    "rtl/top/dbf_synth_adder_tree.sv",
    "rtl/top/dbf_synth_filter.sv",
    "rtl/top/dbf_synth_history.sv",
    "rtl/top/dbf_synth_ifft_feed.sv",
    "rtl/top/dbf_synth_reorder.sv",
    "rtl/top/dbf_tap.sv",
    "rtl/top/washita_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "washita_dbf_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/dbf_tb_ahb_master.sv",
      "tb/dbf_tb_tap_driver.sv",
      "tb/dbf_tb_beam_checker.sv",
      "tb/washita_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=band_switch",
      "+test=switch_after_write",
      "+test=steering",
      "+test=ahb",
      "+test=resets",
      "+test=tap",
      "+test=bist",
      "+test=bist_enable",
      "+test=gap",
      "+test=dropped",
    "+test=bist_faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/washita_model.py",
  "macros": [
    "dbf_partition",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/washita_dbf/config.mk",
    "sdc": [
      "constraints/washita_dbf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 6×5×4mm³ General Purpose Audio Sensor Node with a 4.7μW Audio Processing IC"
    ]
  }
}