{
  "top": "sch_top",
  "files": [
    "build/fixes/source/rtl/sch_pkg.sv",
    "build/fixes/source/rtl/sch_sync.sv",
    "build/fixes/source/rtl/sch_clock_gate.sv",
    "build/fixes/source/rtl/sch_sram_64x28.sv",
    "build/fixes/source/rtl/sch_sram_256x34.sv",
    "build/fixes/source/rtl/sch_chan_bank.sv",
    "build/fixes/source/rtl/sch_chan_batch.sv",
    "build/fixes/source/rtl/sch_chan_oldest.sv",
    "build/fixes/source/rtl/sch_chan_output.sv",
    "build/fixes/source/rtl/sch_chan_queue.sv",
    "build/fixes/source/rtl/sch_chan_refresh.sv",
    "build/fixes/source/rtl/sch_chan_row_pick.sv",
    "build/fixes/source/rtl/sch_chan_timing.sv",
    "build/fixes/source/rtl/sch_channel.sv",
    "build/fixes/source/rtl/sch_ing_completion.sv",
    "build/fixes/source/rtl/sch_ing_credit.sv",
    "build/fixes/source/rtl/sch_ing_done_store.sv",
    "build/fixes/source/rtl/sch_ing_find_first.sv",
    "build/fixes/source/rtl/sch_ing_free_map.sv",
    "build/fixes/source/rtl/sch_ing_launch.sv",
    "build/fixes/source/rtl/sch_ing_request.sv",
    "build/fixes/source/rtl/sch_ing_slots.sv",
    "build/fixes/source/rtl/sch_ing_table.sv",
    "build/fixes/source/rtl/sch_ingress.sv",
    "build/fixes/source/rtl/sch_regs.sv",
    "build/fixes/source/rtl/sch_perf.sv",
    "build/fixes/source/rtl/sch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.35294,
      "target_ns": 2.35294
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sch_tb",
    "files": [
      "build/fixes/source/tb/sch_tb_pkg.sv",
      "build/fixes/source/tb/sch_dram_checker.sv",
      "build/fixes/source/tb/sch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=stream_workload",
      "+test=hit_latency +then=registers,idle_channel_hit,hit_followers",
      "+test=clk_reset +then=cfg_reset",
      "+test=cfg_reset +clock_ns=1.13636",
      "+test=min_resets +then=startup_refresh,refresh_floor",
      "+test=min_resets +then=reset_paths +verilator+rand+reset+2 +verilator+seed+7",
      "+test=min_resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ownership +then=owner_turn,starved_mark",
      "+test=id_exhaust +then=forced_owner",
      "+test=ordering +then=line_successor,input_register_wait",
      "+test=fairness +then=watermarks,refresh_postpone",
      "+test=random_mix +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fixes/source/model/sch_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x34",
    "sch_channel",
    "sch_ingress"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sch_top/config.tcl",
    "sdc": [
      "constraints/sch_top/func_880.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
