rtl/mslsu_pkg.sv
rtl/mslsu_pixel_alloc.sv
rtl/mslsu_mask_rewrite.sv
tests/unit/mask_rewrite_tb.sv
