{
  "top": "arnprior",
  "files": [
    "build/eco_src/rtl/sram_1p_256x32.sv",
    "build/eco_src/rtl/sram_1p_256x48.sv",
    "build/eco_src/rtl/sram_1p_256x64.sv",
    "build/eco_src/rtl/sram_2p_256x32.sv",
    "build/eco_src/rtl/sync_bit.sv",
    "build/eco_src/rtl/reset_sync.sv",
    "build/eco_src/rtl/clock_gate.sv",
    "build/eco_src/rtl/pad_in.sv",
    "build/eco_src/rtl/pad_out.sv",
    "build/eco_src/rtl/tdm_receiver.sv",
    "build/eco_src/rtl/sample_writer.sv",
    "build/eco_src/rtl/frame_buffer.sv",
    "build/eco_src/rtl/snapshot.sv",
    "build/eco_src/rtl/sequencer.sv",
    "build/eco_src/rtl/spectrum_store.sv",
    "build/eco_src/rtl/transform_control.sv",
    "build/eco_src/rtl/hann_rom.sv",
    "build/eco_src/rtl/twiddle_rom.sv",
    "build/eco_src/rtl/fft_rotate.sv",
    "build/eco_src/rtl/fft_rotate_8.sv",
    "build/eco_src/rtl/fft_butterfly.sv",
    "build/eco_src/rtl/fft512.sv",
    "build/eco_src/rtl/unit_normalizer.sv",
    "build/eco_src/rtl/gcc_write_queue.sv",
    "build/eco_src/rtl/lane.sv",
    "build/eco_src/rtl/transform.sv",
    "build/eco_src/rtl/delay_table.sv",
    "build/eco_src/rtl/gcc_store.sv",
    "build/eco_src/rtl/grid_half.sv",
    "build/eco_src/rtl/grid_engine.sv",
    "build/eco_src/rtl/grid.sv",
    "build/eco_src/rtl/tracker.sv",
    "build/eco_src/rtl/track_assign.sv",
    "build/eco_src/rtl/register_file.sv",
    "build/eco_src/rtl/ring_node.sv",
    "build/eco_src/rtl/arnprior_core.sv",
    "build/eco_src/rtl/arnprior.sv"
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
      "build/eco_src/tb/arnprior_tb.sv"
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
      "+test=dual_close",
      "+test=event_ready",
      "+test=event_resets"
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
