{
  "top": "mup_pipe",
  "files": [
    "rtl/common/mup_pkg.sv",
    "rtl/common/mup_crc_pkg.sv",
    "rtl/common/mup_clock_gate.sv",
    "rtl/common/mup_mbist_collar.sv",
    "rtl/common/mup_secded_dec.sv",
    "rtl/common/mup_secded_enc.sv",
    "rtl/common/mup_sync.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/pipe/mup_builder.sv",
    "rtl/pipe/mup_cfg_queue.sv",
    "rtl/pipe/mup_delay_line.sv",
    "rtl/pipe/mup_entry_correct.sv",
    "rtl/pipe/mup_hash.sv",
    "rtl/pipe/mup_lane.sv",
    "rtl/pipe/mup_lane_rx.sv",
    "rtl/pipe/mup_lane_tx.sv",
    "rtl/pipe/mup_lookup.sv",
    "rtl/pipe/mup_parser.sv",
    "rtl/pipe/mup_pipe.sv",
    "rtl/pipe/mup_realigner.sv",
    "rtl/pipe/mup_row_check.sv",
    "rtl/pipe/mup_row_syndrome.sv",
    "rtl/pipe/mup_table_ctrl.sv",
    "rtl/pipe/mup_table_port.sv",
    "rtl/pipe/mup_way_check.sv",
    "rtl/pipe/mup_write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mup_engine_tb",
    "files": [
      "rtl/top/mup_cfg_receiver.sv",
      "rtl/top/mup_engine.sv",
      "rtl/top/mup_mbist_ctrl.sv",
      "rtl/top/mup_reset_ctrl.sv",
      "rtl/top/mup_row_table.sv",
      "rtl/top/mup_sequencer.sv",
      "rtl/top/mup_shadow.sv",
      "rtl/top/mup_table_writer.sv",
      "rtl/top/mup_tap.sv",
      "rtl/top/mup_test_bus.sv",
      "tb/models/mup_fault_pkg.sv",
      "tb/mup_ref_pkg.sv",
      "tb/mup_bench_pkg.sv",
      "tb/mup_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist,mbist_abort",
      "+test=mbist_fault",
      "+test=resets,source_reset",
      "+test=config,config_short,command_ready",
      "+test=ecc",
      "+test=backpressure,ack_behind_packet",
      "+test=onebeat",
      "+test=families",
      "+test=tap",
      "+test=inflight,row_write_mark,stray_beat",
      "+test=writeback_queue,mbist_held"
    ],
    "instance": "dut.u_pipe0",
    "timescale": "1ns/1ps",
    "defines": ["MUP_CHECKS"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mup_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mup_pipe/config.mk",
    "sdc": [
      "constraints/mup_pipe.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
