+incdir+tests/unit
rtl/mslsu_pkg.sv
models/fakeram_256x128.v
models/fakeram7_128x64.v
models/ICGx2_ASAP7_75t_L.v
rtl/mslsu_sram_1rw.sv
rtl/mslsu_clock_gate.sv
rtl/mslsu_pixel_alloc.sv
rtl/mslsu_mask_rewrite.sv
rtl/mslsu_mask_bank.sv
rtl/mslsu_tag_lookup.sv
rtl/mslsu_write_buffer.sv
rtl/mslsu_miss_handler.sv
rtl/mslsu_mask_cache.sv
tests/unit/mask_cache_tb.sv
