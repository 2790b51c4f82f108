{
  "top": "sae",
  "files": [
    "rtl/sae_sync.sv",
    "rtl/sae_apb.sv",
    "rtl/sae_apb_regs.sv",
    "rtl/sae_feeder.sv",
    "rtl/sae_req_port.sv",
    "rtl/sae_clock_gate.sv",
    "rtl/sae_sram_64x256.sv",
    "rtl/sae_sram_mux.sv",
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
    "rtl/sae_tile.sv",
    "rtl/sae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sae_tb",
    "files": [
      "tb/sae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/directed.case",
      "tests/cases/directed.expect",
      "tests/cases/stream_order.case",
      "tests/cases/stream_order.expect"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sae_model.py",
  "macros": [
    "fakeram7_64x256",
    "sae_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_sae.tcl",
    "sdc": [
      "constraints/sae_func.sdc"
    ],
    "make": "make place"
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
