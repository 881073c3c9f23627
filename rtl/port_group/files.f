rtl/common/reset_synchronizer.sv
rtl/common/sync_bit.sv
rtl/common/clock_gate.sv
rtl/port_group/port_group_path_reset.sv
rtl/port_group/port_group_prefetch.sv
rtl/port_group/port_group_scheduler.sv
rtl/port_group/port_group_fetch_port.sv
rtl/port_group/port_group_beat_receive.sv
rtl/port_group/port_group_crossing_fifo.sv
rtl/port_group/port_group_crc32_step.sv
rtl/port_group/port_group_link_credit.sv
rtl/port_group/port_group_link_transmit.sv
rtl/port_group/port_group.sv
