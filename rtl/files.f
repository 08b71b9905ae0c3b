rtl/fma_pkg.sv
rtl/fma_reset_sync.sv
rtl/fma_reset_join.sv
rtl/fma_clock_gate.sv
rtl/fma_sram_sp.sv
rtl/fma_sram_tp.sv
rtl/fma_cfg.sv
rtl/fma_host_ingress.sv
rtl/fma_window_lookup.sv
rtl/fma_line_tracker.sv
rtl/fma_wcb.sv
rtl/fma_drain_queue.sv
rtl/fma_packet_builder.sv
rtl/fma_response.sv
rtl/fma_counters.sv
rtl/contagem_fma.sv
