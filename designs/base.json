{
  "top": "contagem_fma",
  "files": [
    "rtl/fma_pkg.sv",
    "rtl/fma_reset_sync.sv",
    "rtl/fma_reset_join.sv",
    "rtl/fma_clock_gate.sv",
    "rtl/fma_sram_sp.sv",
    "rtl/fma_sram_tp.sv",
    "rtl/fma_cfg.sv",
    "rtl/fma_host_ingress.sv",
    "rtl/fma_window_lookup.sv",
    "rtl/fma_line_tracker.sv",
    "rtl/fma_wcb.sv",
    "rtl/fma_drain_queue.sv",
    "rtl/fma_packet_builder.sv",
    "rtl/fma_response.sv",
    "rtl/fma_counters.sv",
    "rtl/contagem_fma.sv"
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
      "tb/contagem_fma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +then=fence_tracking,remote_saturation",
      "+test=reset_core +then=stalled_wake,remote_resets",
      "+test=reset_cfg +then=count_lanes,reset_overlap",
      "+test=sync +then=idle_read,sync_stream",
      "+test=fence +then=epoch_race",
      "+test=ordered +then=join_in_flight,remote_pairs",
      "+test=credits +then=credit_pairs",
      "+test=descriptor +then=busy_head,remote_status,reset_order",
      "+test=getatomic +then=tag_port,remote_clear",
      "+test=combining +then=single_tag,stream_gets",
      "+test=random +seed=1 +then=forced_reads"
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
