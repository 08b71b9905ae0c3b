{
  "top": "contagem_fma",
  "files": [
    "build/final/src/rtl/fma_pkg.sv",
    "build/final/src/rtl/fma_reset_sync.sv",
    "build/final/src/rtl/fma_reset_join.sv",
    "build/final/src/rtl/fma_clock_gate.sv",
    "build/final/src/rtl/fma_sram_sp.sv",
    "build/final/src/rtl/fma_sram_tp.sv",
    "build/final/src/rtl/fma_cfg.sv",
    "build/final/src/rtl/fma_host_ingress.sv",
    "build/final/src/rtl/fma_window_lookup.sv",
    "build/final/src/rtl/fma_line_tracker.sv",
    "build/final/src/rtl/fma_wcb.sv",
    "build/final/src/rtl/fma_drain_queue.sv",
    "build/final/src/rtl/fma_packet_builder.sv",
    "build/final/src/rtl/fma_response.sv",
    "build/final/src/rtl/fma_counters.sv",
    "build/final/src/rtl/contagem_fma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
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
    "top": "contagem_fma_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/ICGx1_ASAP7_75t_L.sv",
      "tb/macros/INVx1_ASAP7_75t_L.sv",
      "tb/macros/AO22x1_ASAP7_75t_L.sv",
      "build/final/src/tb/contagem_fma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=fence_tracking,remote_clear,signal_gets",
      "+test=reset_core +then=turn_cap,stalled_wake,remote_resets",
      "+test=reset_cfg +then=count_lanes,reset_overlap",
      "+test=sync +then=idle_read,sync_stream",
      "+test=fence +then=wake_turns,epoch_race",
      "+test=ordered +then=combining,join_in_flight,remote_pairs",
      "+test=credits +then=credit_pairs,remote_saturation",
      "+test=descriptor +then=busy_head,remote_status,reset_order",
      "+test=getatomic +then=tag_port,single_tag",
      "+test=signal +then=signal_traffic,stream_gets",
      "+test=random +seed=1 +then=forced_reads,turn_bound"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fma_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/contagem_fma.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
