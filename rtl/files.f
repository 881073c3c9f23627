rtl/common/clock_gate.sv
rtl/common/sync_bit.sv
rtl/common/reset_synchronizer.sv
rtl/common/sram_buffer.sv
rtl/common/sram_descriptor.sv
rtl/common/sram_group.sv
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
rtl/top/crossbar_intake.sv
rtl/top/pending_queue.sv
rtl/top/reach_matrix.sv
rtl/top/bitmap_split.sv
rtl/top/lookup_engine.sv
rtl/top/cell_allocator.sv
rtl/top/copy_counts.sv
rtl/top/buffer_bank.sv
rtl/top/read_hub.sv
rtl/top/descriptor_queue.sv
rtl/top/register_port.sv
rtl/top/register_map.sv
rtl/top/bulwark_fe.sv
