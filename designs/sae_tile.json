{
  "top": "sae_tile",
  "files": [
    "rtl/sae_batch_control.sv",
    "rtl/sae_burst_former.sv",
    "rtl/sae_block_sorter.sv",
    "rtl/sae_compactor.sv",
    "rtl/sae_fill_writer.sv",
    "rtl/sae_intake.sv",
    "rtl/sae_segment_adder.sv",
    "rtl/sae_front_end.sv",
    "rtl/sae_merge_fold.sv",
    "rtl/sae_merge_pack.sv",
    "rtl/sae_merge_queue.sv",
    "rtl/sae_merge_rank.sv",
    "rtl/sae_merge_read.sv",
    "rtl/sae_merge_select.sv",
    "rtl/sae_run_table.sv",
    "rtl/sae_merger.sv",
    "rtl/sae_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "sae_tb",
    "files": [
      "rtl/sae_sync.sv",
      "rtl/sae_apb.sv",
      "rtl/sae_apb_regs.sv",
      "rtl/sae_feeder.sv",
      "rtl/sae_req_port.sv",
      "rtl/sae_clock_gate.sv",
      "rtl/sae_sram_64x256.sv",
      "rtl/sae_sram_mux.sv",
      "rtl/sae.sv",
      "tb/sae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.g_sub[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=uniform",
      "+test=resets",
      "+test=flush",
      "+test=directed",
      "+test=stream_order",
      "+test=credits",
      "+test=apb",
      "+test=random"
    ],
    "data": [
      "tests/cases/directed.case",
      "tests/cases/directed.expect",
      "tests/cases/stream_order.case",
      "tests/cases/stream_order.expect"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/tile.rst",
  "model": "model/sae_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_sae_tile.tcl",
    "sdc": [
      "constraints/sae_tile_func.sdc"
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
