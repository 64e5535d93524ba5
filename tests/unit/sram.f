models/fakeram_256x128.v
models/fakeram7_128x64.v
models/fakeregfile_64x64.v
rtl/mslsu_sram_1rw.sv
rtl/mslsu_sram_1r1w.sv
tests/unit/sram_tb.sv
