{
  "top": "dessie_rrg",
  "files": [
    "rtl/rrg_pkg.sv",
    "rtl/rrg_code_pkg.sv",
    "rtl/rrg_clock_gate.sv",
    "rtl/rrg_sync.sv",
    "rtl/rrg_reset_sync.sv",
    "rtl/rrg_sram_sp128.sv",
    "rtl/rrg_sram_sp256.sv",
    "rtl/rrg_sram_1r1w128.sv",
    "rtl/rrg_dec_rotator.sv",
    "rtl/rrg_dec_delay_line.sv",
    "rtl/rrg_dec_row_state.sv",
    "rtl/rrg_dec_lane.sv",
    "rtl/rrg_dec_sequencer.sv",
    "rtl/rrg_decoder.sv",
    "rtl/rrg_ingest.sv",
    "rtl/rrg_syndrome.sv",
    "rtl/rrg_loader.sv",
    "rtl/rrg_bin_stats.sv",
    "rtl/rrg_output.sv",
    "rtl/rrg_offset_fwd.sv",
    "rtl/rrg_mbist.sv",
    "rtl/rrg_clock_ctrl.sv",
    "rtl/rrg_channel.sv",
    "rtl/rrg_pipe_stage.sv",
    "rtl/rrg_sp_delay.sv",
    "rtl/rrg_sp_narrow.sv",
    "rtl/rrg_sp_widen.sv",
    "rtl/rrg_sp_table_tx.sv",
    "rtl/rrg_sp_table_rx.sv",
    "rtl/rrg_divider.sv",
    "rtl/rrg_thresh_fit.sv",
    "rtl/rrg_table_refresh.sv",
    "rtl/rrg_page_seq.sv",
    "rtl/rrg_sp_channel_regs.sv",
    "rtl/rrg_reg_file.sv",
    "rtl/rrg_reg_port.sv",
    "rtl/rrg_out_arbiter.sv",
    "rtl/rrg_test_ctrl.sv",
    "rtl/dessie_rrg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dessie_rrg_tb",
    "files": [
      "tb/rrg_tb_pkg.sv",
      "tb/rrg_tb_phy.sv",
      "tb/dessie_rrg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=basic",
      "+test=early",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=park",
      "+test=tready",
      "+test=tblwrite",
      "+test=refresh",
      "+test=reset_table",
      "+test=mbist",
      "+test=fewreads"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldpc.py",
  "macros": [
    "rrg_channel",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dessie_rrg/config.mk",
    "sdc": [
      "constraints/dessie_rrg.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
