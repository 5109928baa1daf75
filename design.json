{
  "top": "mcl_engine",
  "files": [
    "rtl/mcl_sync2.v",
    "rtl/mcl_reset_sync.v",
    "rtl/mcl_icg.v",
    "rtl/mcl_sram_1p_256x32.v",
    "rtl/mcl_sram_2p_128x64.v",
    "rtl/mcl_sram_2p_64x64.v",
    "rtl/mcl_counter.v",
    "rtl/mcl_lane_rx.v",
    "rtl/mcl_pair.v",
    "rtl/mcl_classify.v",
    "rtl/mcl_assembler.v",
    "rtl/mcl_queue.v",
    "rtl/mcl_retire_bank.v",
    "rtl/mcl_retire.v",
    "rtl/mcl_outq.v",
    "rtl/mcl_apb.v",
    "rtl/mcl_regs.v",
    "rtl/mcl_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fa0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fa1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fb0_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fb1_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcl_engine_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=latency",
      "+test=resets",
      "+test=lanes",
      "+test=messages +then=joined_request",
      "+test=acks +then=joined_ack",
      "+test=tables",
      "+test=overflow +core_ps=2500",
      "+test=races",
      "+test=saturated +core_ps=1250",
      "+test=thresholds +then=lost_words"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mcl_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
