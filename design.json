{
  "top": "kolyma_efc",
  "files": [
    "rtl/efc_pkg.sv",
    "rtl/efc_bist.sv",
    "rtl/efc_bitmap_bank.sv",
    "rtl/efc_bitmap_writer.sv",
    "rtl/efc_cell_counter.sv",
    "rtl/efc_clear_ctrl.sv",
    "rtl/efc_clock_gate.sv",
    "rtl/efc_clock_invert.sv",
    "rtl/efc_clock_mux.sv",
    "rtl/efc_coincidence_filter.sv",
    "rtl/efc_core.sv",
    "rtl/efc_event_fifo.sv",
    "rtl/efc_huffman_coder.sv",
    "rtl/efc_huffman_table.sv",
    "rtl/efc_line_buffer.sv",
    "rtl/efc_max_pool.sv",
    "rtl/efc_out_fifo.sv",
    "rtl/efc_output_port.sv",
    "rtl/efc_packetizer.sv",
    "rtl/efc_regs.sv",
    "rtl/efc_reset_ctrl.sv",
    "rtl/efc_reset_sync.sv",
    "rtl/efc_scanner.sv",
    "rtl/efc_sensor_if.sv",
    "rtl/efc_spi_slave.sv",
    "rtl/efc_sram_1024x32.sv",
    "rtl/efc_sram_512x32.sv",
    "rtl/efc_sync.sv",
    "rtl/efc_window_timer.sv",
    "rtl/kolyma_efc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "sen_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kolyma_efc_tb",
    "files": [
      "tb/efc_model_pkg.sv",
      "tb/kolyma_efc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=sensor_reset",
      "+test=datapath_reset",
      "+test=chip_reset",
      "+test=spi",
      "+test=tables",
      "+test=bist",
      "+test=mbist",
      "+test=edges",
      "+test=windows"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/efc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kolyma_efc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
