{
  "top": "mslsu",
  "files": [
    "rtl/mslsu_pkg.sv",
    "rtl/mslsu_reset_sync.sv",
    "rtl/mslsu_sync.sv",
    "rtl/mslsu_l2_handshake.sv",
    "rtl/mslsu_clock_gate.sv",
    "rtl/mslsu_sram_1rw.sv",
    "rtl/mslsu_sram_1r1w.sv",
    "rtl/mslsu_async_fifo.sv",
    "rtl/mslsu_pack_channel.sv",
    "rtl/mslsu_unpack_channel.sv",
    "rtl/mslsu_address_add.sv",
    "rtl/mslsu_address_gen.sv",
    "rtl/mslsu_back_end.sv",
    "rtl/mslsu_carry_save.sv",
    "rtl/mslsu_credit_counter.sv",
    "rtl/mslsu_descriptor_table.sv",
    "rtl/mslsu_front_end.sv",
    "rtl/mslsu_l1_request.sv",
    "rtl/mslsu_l2_core_side.sv",
    "rtl/mslsu_l2_fabric_side.sv",
    "rtl/mslsu_l2_link.sv",
    "rtl/mslsu_mask_bank.sv",
    "rtl/mslsu_mask_cache.sv",
    "rtl/mslsu_mask_rewrite.sv",
    "rtl/mslsu_miss_handler.sv",
    "rtl/mslsu_output_skid.sv",
    "rtl/mslsu_pixel_alloc.sv",
    "rtl/mslsu_reorder_buffer.sv",
    "rtl/mslsu_replay_buffer.sv",
    "rtl/mslsu_request_skid.sv",
    "rtl/mslsu_return_path.sv",
    "rtl/mslsu_store_merge.sv",
    "rtl/mslsu_store_queue.sv",
    "rtl/mslsu_tag_lookup.sv",
    "rtl/mslsu_tile_address.sv",
    "rtl/mslsu_tile_split.sv",
    "rtl/mslsu_write_buffer.sv",
    "rtl/mslsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "mslsu_tb",
    "files": [
      "tb/mslsu_ref_model.sv",
      "tb/mslsu_ref_model_check.sv",
      "tb/mslsu_tb_pkg.sv",
      "tb/mslsu_handshake_check.sv",
      "tb/mslsu_l1_model.sv",
      "tb/mslsu_l2_model.sv",
      "tb/mslsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=backpressure",
      "+test=formats",
      "+test=fragments",
      "+test=rewrite_rate",
      "+test=split",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=random +seed=2",
      "+test=backpressure +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mslsu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}