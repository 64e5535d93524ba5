rtl/mslsu_pkg.sv
models/ICGx2_ASAP7_75t_L.v
models/fakeregfile_64x64.v
rtl/mslsu_clock_gate.sv
rtl/mslsu_sram_1r1w.sv
rtl/mslsu_unpack_channel.sv
rtl/mslsu_address_gen.sv
rtl/mslsu_store_queue.sv
rtl/mslsu_output_skid.sv
rtl/mslsu_l1_request.sv
rtl/mslsu_reorder_buffer.sv
rtl/mslsu_return_path.sv
rtl/mslsu_back_end.sv
tests/unit/back_end_tb.sv
