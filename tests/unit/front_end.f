rtl/mslsu_pkg.sv
models/ICGx2_ASAP7_75t_L.v
rtl/mslsu_clock_gate.sv
rtl/mslsu_pack_channel.sv
rtl/mslsu_request_skid.sv
rtl/mslsu_descriptor_table.sv
rtl/mslsu_tile_split.sv
rtl/mslsu_carry_save.sv
rtl/mslsu_tile_address.sv
rtl/mslsu_address_add.sv
rtl/mslsu_store_merge.sv
rtl/mslsu_credit_counter.sv
rtl/mslsu_replay_buffer.sv
rtl/mslsu_front_end.sv
tests/unit/front_end_tb.sv
