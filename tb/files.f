tb/bulwark_model.sv
tb/crossbar_driver.sv
tb/link_partner.sv
tb/reach_driver.sv
tb/register_master.sv
tb/bulwark_fe_tb.sv
