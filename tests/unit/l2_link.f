rtl/mslsu_pkg.sv
models/ICGx2_ASAP7_75t_L.v
rtl/mslsu_reset_sync.sv
rtl/mslsu_sync.sv
rtl/mslsu_l2_handshake.sv
rtl/mslsu_clock_gate.sv
rtl/mslsu_async_fifo.sv
rtl/mslsu_l2_core_side.sv
rtl/mslsu_l2_fabric_side.sv
rtl/mslsu_l2_link.sv
tests/unit/l2_link_tb.sv
