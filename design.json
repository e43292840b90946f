{
  "top": "wels_rte",
  "files": [
    "rtl/wels_rte.v",
    "rtl/cfg_core.v",
    "rtl/cfg_regs.v",
    "rtl/credit_return.v",
    "rtl/fcip_time.v",
    "rtl/frame_index.v",
    "rtl/fs_writer.v",
    "rtl/holdback.v",
    "rtl/hole_entry.v",
    "rtl/hole_lookup.v",
    "rtl/hole_order.v",
    "rtl/hole_scoreboard.v",
    "rtl/ingest.v",
    "rtl/merge_buffer.v",
    "rtl/realign.v",
    "rtl/resend_builder.v",
    "rtl/resend_queue.v",
    "rtl/reset_sync.v",
    "rtl/rx_buffer.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/stream_crc.v",
    "rtl/summary_search.v",
    "rtl/sync_bit.v",
    "rtl/tx_merge.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "wels_rte_tb",
    "files": [
      "tb/wels_tb_pkg.sv",
      "tb/ref_model.sv",
      "tb/tb_fc_source.sv",
      "tb/tb_frame_store.sv",
      "tb/tb_tcp_engine.sv",
      "tb/tb_reg_driver.sv",
      "tb/wels_rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=frames +seed=2",
      "+test=ring +seed=3",
      "+test=far_ack +seed=4",
      "+test=losses +seed=5",
      "+test=timeout +seed=6",
      "+test=window +seed=7",
      "+test=resets +seed=8",
      "+test=stress +seed=9",
      "+test=stress +seed=10",
      "+test=stress +seed=11",
      "+test=models +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_1_3.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}