tb/mslsu_ref_model.sv
tb/mslsu_ref_model_check.sv
tb/mslsu_tb_pkg.sv
tb/mslsu_handshake_check.sv
tb/mslsu_l1_model.sv
tb/mslsu_l2_model.sv
tb/mslsu_tb.sv
