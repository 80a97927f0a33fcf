{
  "top": "channelizer",
  "files": [
    "rtl/channelizer_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sample_input.sv",
    "rtl/tap_history.sv",
    "rtl/polyphase_filter.sv",
    "rtl/eighth_turn_rotator.sv",
    "rtl/twiddle_multiplier.sv",
    "rtl/fft_sdf_stage.sv",
    "rtl/streaming_fft.sv",
    "rtl/scan_position.sv",
    "rtl/subchannel_switch.sv",
    "rtl/remap_loader.sv",
    "rtl/fragment_queue.sv",
    "rtl/reassembly_reader.sv",
    "rtl/passthrough_bus.sv",
    "rtl/remap_crossing.sv",
    "rtl/channelizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "channelizer_tb",
    "files": [
      "tb/channelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=split_rebuild",
      "+test=delays",
      "+test=common_start",
      "+test=burst",
      "+test=collision",
      "+test=fullscale",
      "+test=reset_sample",
      "+test=reset_parity",
      "+test=reset_fabric",
      "+test=slip",
      "+test=reset_flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channelizer_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
