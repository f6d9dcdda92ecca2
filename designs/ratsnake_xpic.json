{
  "top": "ratsnake_xpic",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_buffer_2p.sv",
    "rtl/common/sram_taps_1p.sv",
    "rtl/common/sync_two_flop.sv",
    "rtl/polarization/booth_encoder.sv",
    "rtl/polarization/canceller.sv",
    "rtl/polarization/carry_save_tree.sv",
    "rtl/polarization/complex_multiplier.sv",
    "rtl/polarization/input_buffer_read.sv",
    "rtl/polarization/input_buffer_write.sv",
    "rtl/polarization/mode_switch_control.sv",
    "rtl/polarization/prefix_adder.sv",
    "rtl/polarization/reference_buffer.sv",
    "rtl/polarization/reference_rescaler.sv",
    "rtl/polarization/round_saturate.sv",
    "rtl/polarization/symbol_slicer.sv",
    "rtl/polarization/tap_banks.sv",
    "rtl/polarization/xpic_polarization.sv",
    "rtl/top/config_crc32.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/config_encoder.sv",
    "rtl/top/exchange_rescale.sv",
    "rtl/top/exchange_rescale_saturate.sv",
    "rtl/top/exchange_rescale_shift.sv",
    "rtl/top/frame_tracker.sv",
    "rtl/top/pair_control.sv",
    "rtl/top/partner_exchange.sv",
    "rtl/top/prefix_increment.sv",
    "rtl/top/ratsnake_xpic.sv",
    "rtl/top/register_bank.sv",
    "rtl/top/rx_stream_edge.sv",
    "rtl/top/slot_counter.sv",
    "rtl/top/stream_output_edge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "rx_clk",
      "period_ns": 8.928,
      "target_ns": 8.928
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ratsnake_xpic_tb",
    "files": [
      "tb/rx_stream_driver.sv",
      "tb/fec_stream_checker.sv",
      "tb/ratsnake_xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mode_switch +then=partner_step,step_window_formation",
      "+test=skew +then=skew_short_frames,skew_long_frames,wrong_seq,slow_sources_skew",
      "+test=partner_stop +then=dropout_skew,dropout_return,dropout_repeated",
      "+test=config",
      "+test=tag_errors",
      "+test=lookahead_drain",
      "+test=overflow",
      "+test=reset_rx +then=rx_reset_minimum,formation_clear",
      "+test=reset_core",
      "+test=tables",
      "+test=saturation +then=combiner_limits,hold_wait_backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "xpic_polarization"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ratsnake_xpic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
