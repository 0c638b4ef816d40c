{
  "top": "matariki_ifl",
  "files": [
    "rtl/ifl_rs_gf_pkg.sv",
    "rtl/ifl_sync.sv",
    "rtl/ifl_set_clear_flop.sv",
    "rtl/ifl_reset_sync.sv",
    "rtl/ifl_clock_mux.sv",
    "rtl/ifl_clock_gate.sv",
    "rtl/ifl_clock_or.sv",
    "rtl/ifl_scan_tail.sv",
    "rtl/ifl_test_mux.sv",
    "rtl/ifl_ddr_out.sv",
    "rtl/ifl_delay_line.sv",
    "rtl/ifl_sram_sp512x32.sv",
    "rtl/ifl_sram_sp256x32.sv",
    "rtl/ifl_sram_tp256x32.sv",
    "rtl/ifl_pad_in.sv",
    "rtl/ifl_pad_out.sv",
    "rtl/ifl_pad_vdd.sv",
    "rtl/ifl_pad_vss.sv",
    "rtl/ifl_pad_iovdd.sv",
    "rtl/ifl_pad_iovss.sv",
    "rtl/ifl_adc_rx.sv",
    "rtl/ifl_sample_fifo.sv",
    "rtl/ifl_framer.sv",
    "rtl/ifl_rs_encoder.sv",
    "rtl/ifl_interleaver.sv",
    "rtl/ifl_lo_tx.sv",
    "rtl/ifl_li_rx.sv",
    "rtl/ifl_frame_sync.sv",
    "rtl/ifl_rs_syndrome.sv",
    "rtl/ifl_rs_pe.sv",
    "rtl/ifl_rs_kes.sv",
    "rtl/ifl_rs_chien_forney.sv",
    "rtl/ifl_rsdec.sv",
    "rtl/ifl_destuffer.sv",
    "rtl/ifl_dac_tx.sv",
    "rtl/ifl_vcxo_loop.sv",
    "rtl/ifl_clock_reset.sv",
    "rtl/ifl_spi_slave.sv",
    "rtl/ifl_regs.sv",
    "rtl/ifl_core.sv",
    "rtl/matariki_ifl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.6806,
      "target_ns": 8.6806
    },
    {
      "port": "li_clk",
      "period_ns": 26.042,
      "target_ns": 26.042
    },
    {
      "port": "adc_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "vcxo_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "matariki_ifl_tb",
    "files": [
      "tb/matariki_ifl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=justification",
      "+test=sync",
      "+test=spi",
      "+test=resets",
      "+test=adc_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ifl_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ifl_rsdec",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/matariki_ifl/top.mk",
    "sdc": [
      "constraints/matariki_ifl_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
