{
  "top": "ltssm_top",
  "files": [
    "rtl/common/ltssm_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tile/block_aligner.sv",
    "rtl/tile/lane_field_tracker.sv",
    "rtl/tile/lane_input_stage.sv",
    "rtl/tile/lane_pipeline.sv",
    "rtl/tile/ltssm_tile.sv",
    "rtl/tile/merge_queue.sv",
    "rtl/tile/os_classifier.sv",
    "rtl/tile/record_builder.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/handshake_receiver.sv",
    "rtl/top/handshake_sender.sv",
    "rtl/top/lane_input_register.sv",
    "rtl/top/line_control.sv",
    "rtl/top/link_tracker.sv",
    "rtl/top/ltssm_top.sv",
    "rtl/top/output_queue.sv",
    "rtl/top/pipeline_delay.sv",
    "rtl/top/record_arbiter.sv",
    "rtl/top/record_merge_node.sv",
    "rtl/top/register_block.sv",
    "rtl/top/timestamp_counter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "line_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "line_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ltssm_tb",
    "files": [
      "model/ltssm_model.sv",
      "tb/ltssm_bench_pkg.sv",
      "tb/ltssm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=training,cxl,retrain,lane_outside_link",
      "+test=skp",
      "+test=relock,false_lock",
      "+test=burst,rate_outside_link",
      "+test=power,l0s_idle_word,shared_l0s",
      "+test=registers",
      "+test=line_reset,width_reset,width_line_reset,eq_exit",
      "+test=backpressure,fold_count",
      "+test=polarity",
      "+test=fields,modified",
      "+test=status,width_snapshot"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ltssm_model.sv",
  "macros": [
    "ltssm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltssm_top.tcl",
    "sdc": [
      "constraints/ltssm_top.func.sdc"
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
