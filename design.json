{
  "top": "bulwark_fe",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_buffer.sv",
    "rtl/common/sram_descriptor.sv",
    "rtl/common/sram_group.sv",
    "rtl/port_group/port_group_path_reset.sv",
    "rtl/port_group/port_group_prefetch.sv",
    "rtl/port_group/port_group_scheduler.sv",
    "rtl/port_group/port_group_fetch_port.sv",
    "rtl/port_group/port_group_beat_receive.sv",
    "rtl/port_group/port_group_crossing_fifo.sv",
    "rtl/port_group/port_group_crc32_step.sv",
    "rtl/port_group/port_group_link_credit.sv",
    "rtl/port_group/port_group_link_transmit.sv",
    "rtl/port_group/port_group.sv",
    "rtl/top/crossbar_intake.sv",
    "rtl/top/pending_queue.sv",
    "rtl/top/reach_matrix.sv",
    "rtl/top/bitmap_split.sv",
    "rtl/top/lookup_engine.sv",
    "rtl/top/cell_allocator.sv",
    "rtl/top/copy_counts.sv",
    "rtl/top/buffer_bank.sv",
    "rtl/top/read_hub.sv",
    "rtl/top/descriptor_queue.sv",
    "rtl/top/register_port.sv",
    "rtl/top/register_map.sv",
    "rtl/top/bulwark_fe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pg_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pg_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pg_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pg_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pg_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "pg_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "pg_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "pg_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bulwark_fe_tb",
    "files": [
      "tb/bulwark_model.sv",
      "tb/crossbar_driver.sv",
      "tb/link_partner.sv",
      "tb/reach_driver.sv",
      "tb/register_master.sv",
      "tb/bulwark_fe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_pg",
      "+test=reset_mgmt",
      "+test=buffer_full",
      "+test=single_column",
      "+test=all_read",
      "+test=idle_wake",
      "+test=two_links",
      "+test=registers",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/bulwark_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "port_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bulwark_fe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
