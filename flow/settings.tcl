# Layout settings of contagem_fma, by stage

# Platform
set design contagem_fma
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_corner SS
set vt_tags {L SL}
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DFF*_SL SDF*_SL DHL* DLL*}
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# Floorplan
# The core holds the placed base revision at 44%, 3:2 with the long edge south. Margins and
# halos are whole multiples of the row height, and a pin channel takes the escapes of two
# facing macros and the hold buffers of their inputs.
set core_width 200.3
set core_height 133.5
set core_margin 1.08
set south_band 35.0
set macro_halo 2.16
set pin_channel 10.26
set macro_pin_track_offset 0.0
set buffer_row_x 36.0
set north_row_x 112.0
set pin_length 0.5
set corner_keepout 1.0
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M5 M7}

# Neighbours' order, west to east
set south_pin_order {
  host_arvalid host_arready host_arid host_araddr host_arlen host_arsize host_arburst
  host_rvalid host_rready host_rid host_rdata host_rresp host_rlast
  host_awvalid host_awready host_awid host_awaddr host_awlen host_awsize host_awburst
  host_wvalid host_wready host_wdata host_wstrb host_wlast
  host_bvalid host_bready host_bid host_bresp
  req_valid req_flit req_credit
  rsp_valid rsp_flit rsp_credit
}
set north_pin_order {
  scan_pairs:0-15
  cfg_axi_awvalid cfg_axi_awready cfg_axi_awaddr cfg_axi_wvalid cfg_axi_wready cfg_axi_wdata
  cfg_axi_wstrb cfg_axi_bvalid cfg_axi_bready cfg_axi_bresp cfg_axi_arvalid cfg_axi_arready
  cfg_axi_araddr cfg_axi_rvalid cfg_axi_rready cfg_axi_rdata cfg_axi_rresp
  clk cfg_clk rst_n cfg_rst_n test_mode scan_en
  scan_pairs:16-31
}

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set macro_strap_pitch 2.16
set macro_strap_offset 0.54
set macro_grid_halo 0.5
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set mesh_width 0.6
set mesh_pitch 10.8
set m6_m9_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set tap_distance 25
set macro_power {fakeram_256x64 0.004 fakeram_256x128 0.006 fakeregfile_128x64 0.003 fakeregfile_64x64 0.003}
set supply_voltage 0.63

# Global placement
set place_density 0.60

# Spare cells
# About one cell in a hundred is a spare, in groups of thirteen with their own tie cell. The
# kit has no 2:1 mux, so an AO22 with a spare inverter on its select takes that place.
set spare_share 0.01
set spare_band_height 13.5
set spare_group {
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

# Scan
set scan_exclude *u_reset_sync*
set clk_chains 30
set cfg_chains 2
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_L
set scan_enable_upper_fanout 8
set scan_band_height 13.5

# Clock tree
set clock_max_skew 30
set clock_max_slew 50
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 50
set clock_buffer_distance 200
set gate_split_limit 40
set gate_copy_cell ICGx5_ASAP7_75t_L
set macro_gate_cell ICGx5_ASAP7_75t_L

# Placement repair
set slew_margin 10
set cap_margin 10
set setup_margin 0
set report_paths 10
set routing_adjustment 0.25

# ECO
# Hold is repaired to 13 ps at FF on extracted parasitics, since sign-off reads about 2 ps less
# than this stage and the block keeps 10 ps for flat timing in the chip. Setup is repaired to
# 55 ps at SS, since the block keeps 5% of the period (48 ps) for the chip's flat timing, and
# hold repair keeps 50 ps of it.
set eco_hold_cells */HB*_ASAP7_75t_L
set eco_hold_margin 13
set eco_setup_keep 50
set eco_setup_margin 55

# Picture
set picture_width 1000
