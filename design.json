{
  "top": "knickpoint_tl",
  "files": [
    "rtl/tl_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/knickpoint_tl.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_64_57_dec.sv",
    "rtl/secded_64_57_enc.sv",
    "rtl/secded_72_64_dec.sv",
    "rtl/secded_72_64_enc.sv",
    "rtl/sram_64x256.sv",
    "rtl/stepping_tie.sv",
    "rtl/sync_2ff.sv",
    "rtl/tl_buf_bank.sv",
    "rtl/tl_buf_skid.sv",
    "rtl/tl_buf_store.sv",
    "rtl/tl_buf_write_list.sv",
    "rtl/tl_cmd_table.sv",
    "rtl/tl_pack.sv",
    "rtl/tl_passthru.sv",
    "rtl/tl_rdb.sv",
    "rtl/tl_regs.sv",
    "rtl/tl_regs_counter.sv",
    "rtl/tl_regs_file.sv",
    "rtl/tl_replay.sv",
    "rtl/tl_rx_cmd_port.sv",
    "rtl/tl_rx_cmd_queue.sv",
    "rtl/tl_rx_first_set.sv",
    "rtl/tl_rx_free_list.sv",
    "rtl/tl_rx_progress.sv",
    "rtl/tl_rx_row_set.sv",
    "rtl/tl_tx_choice.sv",
    "rtl/tl_tx_port.sv",
    "rtl/tl_tx_rsp.sv",
    "rtl/tl_tx_stream.sv",
    "rtl/tl_unpack.sv",
    "rtl/tl_wdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knickpoint_tl_tb",
    "files": [
      "tb/tl_ref_model.sv",
      "tb/tb_port_monitor.sv",
      "tb/tb_host.sv",
      "tb/tb_memory.sv",
      "tb/tb_register_port.sv",
      "tb/knickpoint_tl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=templates",
      "+test=replay",
      "+test=credits",
      "+test=banks",
      "+test=ecc",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/tl_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/knickpoint_tl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_flits_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}