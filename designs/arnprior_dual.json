{
  "top": "arnprior",
  "files": [
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/tdm_receiver.sv",
    "rtl/sample_writer.sv",
    "rtl/frame_buffer.sv",
    "rtl/snapshot.sv",
    "rtl/sequencer.sv",
    "rtl/spectrum_store.sv",
    "rtl/transform_control.sv",
    "rtl/hann_rom.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_rotate.sv",
    "rtl/fft_rotate_8.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft512.sv",
    "rtl/unit_normalizer.sv",
    "rtl/gcc_write_queue.sv",
    "rtl/lane.sv",
    "rtl/transform.sv",
    "rtl/delay_table.sv",
    "rtl/gcc_store.sv",
    "rtl/grid_half.sv",
    "rtl/grid_engine.sv",
    "rtl/grid.sv",
    "rtl/tracker.sv",
    "rtl/track_assign.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/arnprior_core.sv",
    "rtl/arnprior.sv"
  ],
  "inc": [],
  "defines": [
    "ARNPRIOR_TALKERS=2"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    },
    {
      "port": "tdm_bclk",
      "period_ns": 244.14,
      "target_ns": 244.14
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "arnprior_tb",
    "files": [
      "tb/arnprior_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=workload",
      "+test=reset",
      "+test=soft_reset",
      "+test=limits",
      "+test=errors",
      "+test=report_race",
      "+test=tracking",
      "+test=dual_alternate",
      "+test=dual_close"
    ],
    "defines": [
      "ARNPRIOR_TALKERS=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arnprior_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
