{
  "top": "quarry_slice",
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
    "rtl/quarry_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "quarry_mce_tb",
    "files": [
      "rtl/quarry_synchronizer.sv",
      "rtl/quarry_reset_synchronizer.sv",
      "rtl/quarry_spine_stage.sv",
      "rtl/quarry_drain_merge.sv",
      "rtl/quarry_config_bridge.sv",
      "rtl/quarry_axi_lite.sv",
      "rtl/quarry_tap.sv",
      "rtl/quarry_freeze.sv",
      "rtl/quarry_mce.sv",
      "tb/quarry_reference_model.sv",
      "tb/quarry_mce_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
      "+test=bist_fail +stuck_macro=u_slice0.u_bank2:u_slice0.u_dirty_map +stuck_bit=37"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/quarry_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quarry_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
