// Contagem-FMA top: reset synchronizers, configuration slave and the core units

module contagem_fma #(
  // The first placement came out well above the instance budget, and the count only falls
  // with fewer open lines, so the base revision takes the low end of the accepted 16 to 40.
  parameter int OPEN_LINES = 16
) (
  // clock, reset and test
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  // host write address
  input  logic         host_awvalid,
  output logic         host_awready,
  input  logic [7:0]   host_awid,
  input  logic [27:0]  host_awaddr,
  input  logic [7:0]   host_awlen,
  input  logic [2:0]   host_awsize,
  input  logic [1:0]   host_awburst,

  // host write data, beats counted from awlen so wlast is not read
  input  logic         host_wvalid,
  output logic         host_wready,
  input  logic [511:0] host_wdata,
  input  logic [63:0]  host_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         host_wlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // host write response
  output logic         host_bvalid,
  input  logic         host_bready,
  output logic [7:0]   host_bid,
  output logic [1:0]   host_bresp,

  // host read address, a sync of window araddr[27:20] whatever the burst fields say
  input  logic         host_arvalid,
  output logic         host_arready,
  input  logic [7:0]   host_arid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  host_araddr,
  input  logic [7:0]   host_arlen,
  input  logic [2:0]   host_arsize,
  input  logic [1:0]   host_arburst,
  /* verilator lint_on UNUSEDSIGNAL */

  // host read data
  output logic         host_rvalid,
  input  logic         host_rready,
  output logic [7:0]   host_rid,
  output logic [511:0] host_rdata,
  output logic [1:0]   host_rresp,
  output logic         host_rlast,

  // request channel
  output logic         req_valid,
  output logic [639:0] req_flit,
  input  logic         req_credit,

  // response channel
  input  logic         rsp_valid,
  input  logic [127:0] rsp_flit,
  output logic         rsp_credit,

  // configuration
  input  logic         cfg_axi_awvalid,
  output logic         cfg_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_axi_wvalid,
  output logic         cfg_axi_wready,
  input  logic [31:0]  cfg_axi_wdata,
  input  logic [3:0]   cfg_axi_wstrb,
  output logic         cfg_axi_bvalid,
  input  logic         cfg_axi_bready,
  output logic [1:0]   cfg_axi_bresp,
  input  logic         cfg_axi_arvalid,
  output logic         cfg_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_axi_rvalid,
  input  logic         cfg_axi_rready,
  output logic [31:0]  cfg_axi_rdata,
  output logic [1:0]   cfg_axi_rresp
);

  // resets

  logic core_reset_n;
  logic cfg_reset_n;

  fma_reset_sync u_reset_sync_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  fma_reset_sync u_reset_sync_cfg (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_reset_n)
  );

  logic core_both_clear;
  logic core_reset_end;
  logic cfg_both_clear;

  fma_reset_join u_reset_join (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .core_reset_n    (core_reset_n),
    .cfg_reset_n     (cfg_reset_n),
    .core_both_clear (core_both_clear),
    .core_reset_end  (core_reset_end),
    .cfg_both_clear  (cfg_both_clear)
  );

  // configuration to core
  logic [15:0]  cfg_idle_cycles;
  logic [7:0]   desc_window;
  logic [63:0]  desc_ctrl;
  logic [127:0] desc_addr;
  logic         desc_start_toggle;
  logic         cfg_in_reset;
  logic         stat_dropped_clear_toggle;
  logic         stat_errors_clear_toggle;

  // ingress to window lookup
  logic         i0_valid;
  logic [2:0]   i0_kind;
  logic [7:0]   i0_window;
  logic [13:0]  i0_index;
  logic [511:0] i0_data;
  logic [63:0]  i0_strobe;
  logic         i0_last;
  logic         i0_bad;
  logic [7:0]   i0_id;
  logic [2:0]   i0_slot;

  // window lookup outputs
  logic         i0_ready;
  logic         beat_done_valid;
  logic         beat_done_last;
  logic         beat_done_error;
  logic [7:0]   beat_done_id;
  logic         i2_valid;
  logic [2:0]   i2_kind;
  logic [7:0]   i2_window;
  logic [13:0]  i2_index;
  logic [1:0]   i2_order;
  logic [1:0]   i2_atomic;
  logic [2:0]   i2_slot;
  logic         i2_full;
  logic [511:0] i2_data;
  logic [63:0]  i2_strobe;

  // line tracker to buffer and queue
  logic         i2_accept;
  logic         wcb_write_valid;
  logic [6:0]   wcb_write_line;
  logic         wcb_write_alloc;
  logic [511:0] wcb_write_data;
  logic [63:0]  wcb_write_strobe;
  logic         queue_push_valid;
  logic [2:0]   queue_push_kind;
  logic [7:0]   queue_push_window;
  logic [6:0]   queue_push_line;
  logic [13:0]  queue_push_index;
  logic [1:0]   queue_push_order;
  logic [1:0]   queue_push_atomic;
  logic [2:0]   queue_push_slot;

  // buffer read data
  logic [511:0] wcb_read_data;
  logic [63:0]  wcb_read_valid;

  // drain queue head
  logic         q_head_valid;
  logic [2:0]   q_head_kind;
  logic [7:0]   q_head_window;
  logic [6:0]   q_head_line;
  logic [13:0]  q_head_index;
  logic [1:0]   q_head_order;
  logic [1:0]   q_head_atomic;
  logic         q_head_signal;
  logic [2:0]   q_head_slot;
  logic         q_next_valid;
  logic [2:0]   q_next_kind;
  logic [7:0]   q_next_window;
  logic [6:0]   q_next_line;
  logic [13:0]  q_next_index;
  logic [1:0]   q_next_order;
  logic [1:0]   q_next_atomic;

  // packet builder outputs
  logic         q_pop;
  logic         q_pop_next;
  logic         free_valid;
  logic [6:0]   free_line;
  logic         sync_done_valid;
  logic [2:0]   sync_done_slot;
  logic [15:0]  sync_done_count;
  logic         wcb_read_enable;
  logic [6:0]   wcb_read_line;
  logic         desc_done_toggle;
  logic [15:0]  stat_outstanding;
  logic         tag_alloc_valid;
  logic [7:0]   tag_alloc_tag;
  logic [7:0]   tag_alloc_window;
  logic         attr_write_valid;
  logic [6:0]   attr_write_line;
  logic [20:0]  attr_write_data;
  logic         attr_write_half;
  logic         attr_read_valid;
  logic [6:0]   attr_read_line;
  logic         attr_read_half;
  logic         issue_read_enable;
  logic [5:0]   issue_read_address;
  logic         issue_capture;
  logic [7:0]   issue_window;
  logic         issue_increment;
  logic         complete_read_valid;
  logic [7:0]   complete_read_window;

  // response path outputs
  logic         stat_epoch;
  logic [15:0]  stat_dropped;
  logic [15:0]  stat_remote_errors;
  logic [1:0]   stat_remote_status;
  logic         tag_free_valid;
  logic [7:0]   tag_free;
  logic [20:0]  attr_read_data;
  logic         attr_read_wait;
  logic         response_idle_next;
  logic         complete_op_valid;
  logic [7:0]   complete_op_window;
  logic         complete_op_increment;

  // counter outputs
  logic         core_busy;
  logic [15:0]  issue_count;
  logic         complete_update_valid;
  logic [7:0]   complete_update_window;
  logic [15:0]  complete_update_count;
  logic         complete_update_increment;

  // configuration

  fma_cfg u_cfg (
    .cfg_clk                   (cfg_clk),
    .cfg_reset_n               (cfg_reset_n),
    .cfg_both_clear            (cfg_both_clear),
    .cfg_axi_awvalid           (cfg_axi_awvalid),
    .cfg_axi_awready           (cfg_axi_awready),
    .cfg_axi_awaddr            (cfg_axi_awaddr[15:2]),
    .cfg_axi_wvalid            (cfg_axi_wvalid),
    .cfg_axi_wready            (cfg_axi_wready),
    .cfg_axi_wdata             (cfg_axi_wdata),
    .cfg_axi_wstrb             (cfg_axi_wstrb),
    .cfg_axi_bvalid            (cfg_axi_bvalid),
    .cfg_axi_bready            (cfg_axi_bready),
    .cfg_axi_bresp             (cfg_axi_bresp),
    .cfg_axi_arvalid           (cfg_axi_arvalid),
    .cfg_axi_arready           (cfg_axi_arready),
    .cfg_axi_araddr            (cfg_axi_araddr[15:2]),
    .cfg_axi_rvalid            (cfg_axi_rvalid),
    .cfg_axi_rready            (cfg_axi_rready),
    .cfg_axi_rdata             (cfg_axi_rdata),
    .cfg_axi_rresp             (cfg_axi_rresp),
    .cfg_idle_cycles           (cfg_idle_cycles),
    .desc_window               (desc_window),
    .desc_ctrl                 (desc_ctrl),
    .desc_addr                 (desc_addr),
    .desc_start_toggle         (desc_start_toggle),
    .cfg_in_reset              (cfg_in_reset),
    .stat_dropped_clear_toggle (stat_dropped_clear_toggle),
    .stat_errors_clear_toggle  (stat_errors_clear_toggle),
    .desc_done_toggle          (desc_done_toggle),
    .core_busy                 (core_busy),
    .stat_epoch                (stat_epoch),
    .stat_dropped              (stat_dropped),
    .stat_remote_errors        (stat_remote_errors),
    .stat_remote_status        (stat_remote_status),
    .stat_outstanding          (stat_outstanding)
  );

  // write front end

  fma_host_ingress u_host_ingress (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .core_busy         (core_busy),
    .cfg_in_reset      (cfg_in_reset),
    .core_both_clear   (core_both_clear),
    .desc_start_toggle (desc_start_toggle),
    .desc_done_toggle  (desc_done_toggle),
    .desc_window       (desc_window),
    .host_awvalid      (host_awvalid),
    .host_awready      (host_awready),
    .host_awid         (host_awid),
    .host_awaddr       (host_awaddr),
    .host_awlen        (host_awlen),
    .host_awsize       (host_awsize),
    .host_awburst      (host_awburst),
    .host_wvalid       (host_wvalid),
    .host_wready       (host_wready),
    .host_wdata        (host_wdata),
    .host_wstrb        (host_wstrb),
    .host_bvalid       (host_bvalid),
    .host_bready       (host_bready),
    .host_bid          (host_bid),
    .host_bresp        (host_bresp),
    .host_arvalid      (host_arvalid),
    .host_arready      (host_arready),
    .host_arid         (host_arid),
    .host_arwindow     (host_araddr[27:20]),
    .host_rvalid       (host_rvalid),
    .host_rready       (host_rready),
    .host_rid          (host_rid),
    .host_rdata        (host_rdata),
    .host_rresp        (host_rresp),
    .host_rlast        (host_rlast),
    .sync_done_valid   (sync_done_valid),
    .sync_done_slot    (sync_done_slot),
    .sync_done_count   (sync_done_count),
    .i0_valid          (i0_valid),
    .i0_kind           (i0_kind),
    .i0_window         (i0_window),
    .i0_index          (i0_index),
    .i0_data           (i0_data),
    .i0_strobe         (i0_strobe),
    .i0_last           (i0_last),
    .i0_bad            (i0_bad),
    .i0_id             (i0_id),
    .i0_slot           (i0_slot),
    .i0_ready          (i0_ready),
    .beat_done_valid   (beat_done_valid),
    .beat_done_last    (beat_done_last),
    .beat_done_error   (beat_done_error),
    .beat_done_id      (beat_done_id)
  );

  fma_window_lookup u_window_lookup (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .desc_ctrl       (desc_ctrl),
    .i0_valid        (i0_valid),
    .i0_kind         (i0_kind),
    .i0_window       (i0_window),
    .i0_index        (i0_index),
    .i0_data         (i0_data),
    .i0_strobe       (i0_strobe),
    .i0_last         (i0_last),
    .i0_bad          (i0_bad),
    .i0_id           (i0_id),
    .i0_slot         (i0_slot),
    .i0_ready        (i0_ready),
    .beat_done_valid (beat_done_valid),
    .beat_done_last  (beat_done_last),
    .beat_done_error (beat_done_error),
    .beat_done_id    (beat_done_id),
    .i2_valid        (i2_valid),
    .i2_kind         (i2_kind),
    .i2_window       (i2_window),
    .i2_index        (i2_index),
    .i2_order        (i2_order),
    .i2_atomic       (i2_atomic),
    .i2_slot         (i2_slot),
    .i2_full         (i2_full),
    .i2_data         (i2_data),
    .i2_strobe       (i2_strobe),
    .i2_accept       (i2_accept)
  );

  fma_line_tracker #(
    .OPEN_LINES (OPEN_LINES)
  ) u_line_tracker (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .cfg_idle_cycles   (cfg_idle_cycles),
    .i2_valid          (i2_valid),
    .i2_kind           (i2_kind),
    .i2_window         (i2_window),
    .i2_index          (i2_index),
    .i2_order          (i2_order),
    .i2_atomic         (i2_atomic),
    .i2_slot           (i2_slot),
    .i2_full           (i2_full),
    .i2_data           (i2_data),
    .i2_strobe         (i2_strobe),
    .i2_accept         (i2_accept),
    .free_valid        (free_valid),
    .free_line         (free_line),
    .wcb_write_valid   (wcb_write_valid),
    .wcb_write_line    (wcb_write_line),
    .wcb_write_alloc   (wcb_write_alloc),
    .wcb_write_data    (wcb_write_data),
    .wcb_write_strobe  (wcb_write_strobe),
    .queue_push_valid  (queue_push_valid),
    .queue_push_kind   (queue_push_kind),
    .queue_push_window (queue_push_window),
    .queue_push_line   (queue_push_line),
    .queue_push_index  (queue_push_index),
    .queue_push_order  (queue_push_order),
    .queue_push_atomic (queue_push_atomic),
    .queue_push_slot   (queue_push_slot)
  );

  fma_wcb u_wcb (
    .clk              (clk),
    .scan_en          (scan_en),
    .wcb_write_valid  (wcb_write_valid),
    .wcb_write_line   (wcb_write_line),
    .wcb_write_alloc  (wcb_write_alloc),
    .wcb_write_data   (wcb_write_data),
    .wcb_write_strobe (wcb_write_strobe),
    .wcb_read_enable  (wcb_read_enable),
    .wcb_read_line    (wcb_read_line),
    .wcb_read_data    (wcb_read_data),
    .wcb_read_valid   (wcb_read_valid)
  );

  fma_drain_queue u_drain_queue (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .queue_push_valid  (queue_push_valid),
    .queue_push_kind   (queue_push_kind),
    .queue_push_window (queue_push_window),
    .queue_push_line   (queue_push_line),
    .queue_push_index  (queue_push_index),
    .queue_push_order  (queue_push_order),
    .queue_push_atomic (queue_push_atomic),
    .queue_push_slot   (queue_push_slot),
    .q_head_valid      (q_head_valid),
    .q_head_kind       (q_head_kind),
    .q_head_window     (q_head_window),
    .q_head_line       (q_head_line),
    .q_head_index      (q_head_index),
    .q_head_order      (q_head_order),
    .q_head_atomic     (q_head_atomic),
    .q_head_signal     (q_head_signal),
    .q_head_slot       (q_head_slot),
    .q_pop             (q_pop),
    .q_next_valid      (q_next_valid),
    .q_next_kind       (q_next_kind),
    .q_next_window     (q_next_window),
    .q_next_line       (q_next_line),
    .q_next_index      (q_next_index),
    .q_next_order      (q_next_order),
    .q_next_atomic     (q_next_atomic),
    .q_pop_next        (q_pop_next)
  );

  // request and response back end

  fma_packet_builder u_packet_builder (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .core_busy                 (core_busy),
    .core_both_clear           (core_both_clear),
    .q_head_valid              (q_head_valid),
    .q_head_kind               (q_head_kind),
    .q_head_window             (q_head_window),
    .q_head_line               (q_head_line),
    .q_head_index              (q_head_index),
    .q_head_order              (q_head_order),
    .q_head_atomic             (q_head_atomic),
    .q_head_signal             (q_head_signal),
    .q_head_slot               (q_head_slot),
    .q_pop                     (q_pop),
    .q_next_valid              (q_next_valid),
    .q_next_kind               (q_next_kind),
    .q_next_window             (q_next_window),
    .q_next_line               (q_next_line),
    .q_next_index              (q_next_index),
    .q_next_order              (q_next_order),
    .q_next_atomic             (q_next_atomic),
    .q_pop_next                (q_pop_next),
    .free_valid                (free_valid),
    .free_line                 (free_line),
    .sync_done_valid           (sync_done_valid),
    .sync_done_slot            (sync_done_slot),
    .sync_done_count           (sync_done_count),
    .wcb_read_enable           (wcb_read_enable),
    .wcb_read_line             (wcb_read_line),
    .wcb_read_data             (wcb_read_data),
    .wcb_read_valid            (wcb_read_valid),
    .desc_addr                 (desc_addr),
    .desc_start_toggle         (desc_start_toggle),
    .desc_done_toggle          (desc_done_toggle),
    .stat_outstanding          (stat_outstanding),
    .stat_epoch                (stat_epoch),
    .req_valid                 (req_valid),
    .req_flit                  (req_flit),
    .req_credit                (req_credit),
    .tag_free_valid            (tag_free_valid),
    .tag_free                  (tag_free),
    .tag_alloc_valid           (tag_alloc_valid),
    .tag_alloc_tag             (tag_alloc_tag),
    .tag_alloc_window          (tag_alloc_window),
    .attr_write_valid          (attr_write_valid),
    .attr_write_line           (attr_write_line),
    .attr_write_data           (attr_write_data),
    .attr_write_half           (attr_write_half),
    .attr_read_valid           (attr_read_valid),
    .attr_read_line            (attr_read_line),
    .attr_read_half            (attr_read_half),
    .attr_read_data            (attr_read_data),
    .attr_read_wait            (attr_read_wait),
    .issue_read_enable         (issue_read_enable),
    .issue_read_address        (issue_read_address),
    .issue_capture             (issue_capture),
    .issue_window              (issue_window),
    .issue_increment           (issue_increment),
    .issue_count               (issue_count),
    .complete_read_valid       (complete_read_valid),
    .complete_read_window      (complete_read_window),
    .response_idle_next        (response_idle_next),
    .complete_update_valid     (complete_update_valid),
    .complete_update_window    (complete_update_window),
    .complete_update_count     (complete_update_count),
    .complete_update_increment (complete_update_increment)
  );

  fma_response u_response (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .core_busy                 (core_busy),
    .core_both_clear           (core_both_clear),
    .core_reset_end            (core_reset_end),
    .rsp_valid                 (rsp_valid),
    .rsp_flit                  (rsp_flit),
    .rsp_credit                (rsp_credit),
    .stat_epoch                (stat_epoch),
    .stat_dropped              (stat_dropped),
    .stat_remote_errors        (stat_remote_errors),
    .stat_remote_status        (stat_remote_status),
    .stat_dropped_clear_toggle (stat_dropped_clear_toggle),
    .stat_errors_clear_toggle  (stat_errors_clear_toggle),
    .tag_alloc_valid           (tag_alloc_valid),
    .tag_alloc_tag             (tag_alloc_tag),
    .tag_alloc_window          (tag_alloc_window),
    .tag_free_valid            (tag_free_valid),
    .tag_free                  (tag_free),
    .attr_write_valid          (attr_write_valid),
    .attr_write_line           (attr_write_line),
    .attr_write_data           (attr_write_data),
    .attr_write_half           (attr_write_half),
    .attr_read_valid           (attr_read_valid),
    .attr_read_line            (attr_read_line),
    .attr_read_half            (attr_read_half),
    .attr_read_data            (attr_read_data),
    .attr_read_wait            (attr_read_wait),
    .complete_read_valid       (complete_read_valid),
    .complete_read_window      (complete_read_window),
    .response_idle_next        (response_idle_next),
    .complete_op_valid         (complete_op_valid),
    .complete_op_window        (complete_op_window),
    .complete_op_increment     (complete_op_increment)
  );

  fma_counters u_counters (
    .clk                       (clk),
    .rst_n                     (core_reset_n),
    .scan_en                   (scan_en),
    .core_busy                 (core_busy),
    .issue_read_enable         (issue_read_enable),
    .issue_read_address        (issue_read_address),
    .issue_capture             (issue_capture),
    .issue_window              (issue_window),
    .issue_increment           (issue_increment),
    .issue_count               (issue_count),
    .complete_op_valid         (complete_op_valid),
    .complete_op_window        (complete_op_window),
    .complete_op_increment     (complete_op_increment),
    .complete_update_valid     (complete_update_valid),
    .complete_update_window    (complete_update_window),
    .complete_update_count     (complete_update_count),
    .complete_update_increment (complete_update_increment)
  );

  // Scan chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = '0;

endmodule
