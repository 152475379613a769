{
  "top": "quarry_mce",
  "files": [
    "rtl/quarry_clock_gate.sv",
    "rtl/quarry_sram_bank.sv",
    "rtl/quarry_sram_dirty_map.sv",
    "rtl/quarry_descriptor_table.sv",
    "rtl/quarry_slice_registers.sv",
    "rtl/quarry_page_walker.sv",
    "rtl/quarry_dirty_tracker.sv",
    "rtl/quarry_spare_requester.sv",
    "rtl/quarry_coalescer.sv",
    "rtl/quarry_bank_buffer.sv",
    "rtl/quarry_slice_bist.sv",
    "rtl/quarry_slice.sv",
    "rtl/quarry_synchronizer.sv",
    "rtl/quarry_reset_synchronizer.sv",
    "rtl/quarry_spine_stage.sv",
    "rtl/quarry_drain_merge.sv",
    "rtl/quarry_config_bridge.sv",
    "rtl/quarry_axi_lite.sv",
    "rtl/quarry_tap.sv",
    "rtl/quarry_freeze.sv",
    "rtl/quarry_mce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quarry_mce_tb",
    "files": [
      "tb/quarry_reference_model.sv",
      "tb/quarry_mce_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=live",
      "+test=notify_stream",
      "+test=widths",
      "+test=mbist",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=tap",
      "+test=axi",
      "+test=backpressure",
      "+test=random",
      "+test=bist_fail +stuck_macro=u_slice5.u_bank2:u_slice2.u_dirty_map +stuck_bit=37"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/quarry_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "quarry_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quarry_mce.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
