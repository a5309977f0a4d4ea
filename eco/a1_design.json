{
  "top": "knickpoint_tl",
  "files": [
    "build/a1/src/rtl/tl_pkg.sv",
    "build/a1/src/rtl/clock_gate.sv",
    "build/a1/src/rtl/knickpoint_tl.sv",
    "build/a1/src/rtl/regfile_128x64.sv",
    "build/a1/src/rtl/regfile_64x64.sv",
    "build/a1/src/rtl/reset_sync.sv",
    "build/a1/src/rtl/secded_64_57_dec.sv",
    "build/a1/src/rtl/secded_64_57_enc.sv",
    "build/a1/src/rtl/secded_72_64_dec.sv",
    "build/a1/src/rtl/secded_72_64_enc.sv",
    "build/a1/src/rtl/sram_64x256.sv",
    "build/a1/src/rtl/stepping_tie.sv",
    "build/a1/src/rtl/sync_2ff.sv",
    "build/a1/src/rtl/tl_buf_bank.sv",
    "build/a1/src/rtl/tl_buf_skid.sv",
    "build/a1/src/rtl/tl_buf_store.sv",
    "build/a1/src/rtl/tl_buf_write_list.sv",
    "build/a1/src/rtl/tl_cmd_table.sv",
    "build/a1/src/rtl/tl_pack.sv",
    "build/a1/src/rtl/tl_passthru.sv",
    "build/a1/src/rtl/tl_rdb.sv",
    "build/a1/src/rtl/tl_regs.sv",
    "build/a1/src/rtl/tl_regs_counter.sv",
    "build/a1/src/rtl/tl_regs_file.sv",
    "build/a1/src/rtl/tl_replay.sv",
    "build/a1/src/rtl/tl_rx_cmd_port.sv",
    "build/a1/src/rtl/tl_rx_cmd_queue.sv",
    "build/a1/src/rtl/tl_rx_first_set.sv",
    "build/a1/src/rtl/tl_rx_free_list.sv",
    "build/a1/src/rtl/tl_rx_progress.sv",
    "build/a1/src/rtl/tl_rx_row_set.sv",
    "build/a1/src/rtl/tl_tx_choice.sv",
    "build/a1/src/rtl/tl_tx_port.sv",
    "build/a1/src/rtl/tl_tx_rsp.sv",
    "build/a1/src/rtl/tl_tx_stream.sv",
    "build/a1/src/rtl/tl_unpack.sv",
    "build/a1/src/rtl/tl_wdb.sv"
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
      "build/a1/src/tb/tl_ref_model.sv",
      "build/a1/src/tb/tb_port_monitor.sv",
      "build/a1/src/tb/tb_host.sv",
      "build/a1/src/tb/tb_memory.sv",
      "build/a1/src/tb/tb_register_port.sv",
      "build/a1/src/tb/knickpoint_tl_tb.sv"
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
  "model": "build/a1/src/tb/tl_ref_model.sv",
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