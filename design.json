{
  "top": "nyeri_lbr",
  "files": [
    "rtl/common/lbr_clock_gate.v",
    "rtl/common/lbr_reset_sync.v",
    "rtl/common/lbr_sram_64x256.v",
    "rtl/common/lbr_sync.v",
    "rtl/part/bbox.v",
    "rtl/part/compress_3to2.v",
    "rtl/part/compress_4to2.v",
    "rtl/part/fp_add.v",
    "rtl/part/fp_mul.v",
    "rtl/part/free_list.v",
    "rtl/part/index_queue.v",
    "rtl/part/land.v",
    "rtl/part/layer_queues.v",
    "rtl/part/lbr_partition.v",
    "rtl/part/leading_zero_count.v",
    "rtl/part/out_buf.v",
    "rtl/part/part_regs.v",
    "rtl/part/pick.v",
    "rtl/part/prefix_adder.v",
    "rtl/part/read_sel.v",
    "rtl/part/scissor.v",
    "rtl/part/snap.v",
    "rtl/part/store.v",
    "rtl/part/vertex_pipe.v",
    "rtl/top/ahb_slave.v",
    "rtl/top/bcast.v",
    "rtl/top/cfg_bridge.v",
    "rtl/top/geo_in.v",
    "rtl/top/nyeri_lbr.v",
    "rtl/top/pass_bus.v",
    "rtl/top/prim_fifo.v",
    "rtl/top/stat_counter.v",
    "rtl/top/top_status.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fab_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nyeri_lbr_tb",
    "files": [
      "tb/lbr_ref_pkg.sv",
      "tb/nyeri_lbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layers",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=full",
      "+test=capacity",
      "+test=config",
      "+test=status",
      "+test=fp",
      "+test=core_reset +test_mode",
      "+test=fab_reset",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lbr_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "lbr_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nyeri_lbr.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}