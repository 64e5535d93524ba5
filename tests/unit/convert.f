rtl/mslsu_pkg.sv
rtl/mslsu_pack_channel.sv
rtl/mslsu_unpack_channel.sv
tests/unit/convert_tb.sv
