{
  "top": "cre_top",
  "files": [
    "build/eco/src/rtl/cre_pkg.sv",
    "build/eco/src/rtl/cre_lane.sv",
    "build/eco/src/rtl/cre_lane_port.sv",
    "build/eco/src/rtl/cre_coef_buffer.sv",
    "build/eco/src/rtl/cre_sram_coef.sv",
    "build/eco/src/rtl/cre_sram_ctx.sv",
    "build/eco/src/rtl/cre_clock_gate.sv",
    "build/eco/src/rtl/cre_bin_packer.sv",
    "build/eco/src/rtl/cre_bin_queue.sv",
    "build/eco/src/rtl/cre_bit_cost.sv",
    "build/eco/src/rtl/cre_ctx_bank.sv",
    "build/eco/src/rtl/cre_ctx_sequencer.sv",
    "build/eco/src/rtl/cre_ctx_store.sv",
    "build/eco/src/rtl/cre_ctx_update.sv",
    "build/eco/src/rtl/cre_ctx_window.sv",
    "build/eco/src/rtl/cre_lane_result.sv",
    "build/eco/src/rtl/cre_binarizer.sv",
    "build/eco/src/rtl/cre_header_decode.sv",
    "build/eco/src/rtl/cre_neighbor.sv",
    "build/eco/src/rtl/cre_mvd_binarizer.sv",
    "build/eco/src/rtl/cre_bin_groups.sv",
    "build/eco/src/rtl/cre_coef_scanner.sv",
    "build/eco/src/rtl/cre_scan_rows.sv",
    "build/eco/src/rtl/cre_block_store.sv",
    "build/eco/src/rtl/cre_bin_unpacker.sv",
    "build/eco/src/rtl/cre_bus_stage.sv",
    "build/eco/src/rtl/cre_commit_net.sv",
    "build/eco/src/rtl/cre_pkt_decoder.sv",
    "build/eco/src/rtl/cre_reset_pipe.sv",
    "build/eco/src/rtl/cre_result_collector.sv",
    "build/eco/src/rtl/cre_result_fifo.sv",
    "build/eco/src/rtl/cre_result_output.sv",
    "build/eco/src/rtl/cre_scheduler.sv",
    "build/eco/src/rtl/cre_tag_table.sv",
    "build/eco/src/rtl/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cre_tb",
    "files": [
      "build/eco/src/tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=headers",
      "+test=mbaff",
      "+test=dispatch",
      "+test=unknown",
      "+test=edge",
      "+test=reset",
      "+test=gaps",
      "+test=lanes_mixed",
      "+test=lanes_headers",
      "+test=lanes_mbaff"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cre_model.py",
  "macros": [
    "cre_lane",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_top/config.mk",
    "sdc": [
      "flow/sdc/cre_top.sdc"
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
