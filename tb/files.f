tb/mll_tb_pkg.sv
tb/far_end.sv
tb/lane_channel.sv
tb/payload_scoreboard.sv
tb/apb_master.sv
tb/register_model.sv
tb/retrain_checks.sv
tb/mll_tb.sv
