// Host AXI4 slave port and stage I0 of the write pipeline.
// Write addresses, write data and sync reads land in two-entry queues whose heads form
// the I0 register. Each cycle one item goes on to the window lookup: a pending descriptor
// write first, then a sync, then a write beat. Write responses and sync read data return
// in acceptance order from output registers.

module fma_host_ingress
  import fma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_busy,
  input  logic         cfg_in_reset,
  input  logic         core_both_clear,

  // descriptor write handshake with the cfg domain
  input  logic         desc_start_toggle,
  input  logic         desc_done_toggle,
  input  logic [7:0]   desc_window,

  // host write address
  input  logic         host_awvalid,
  output logic         host_awready,
  input  logic [7:0]   host_awid,
  input  logic [27:0]  host_awaddr,
  input  logic [7:0]   host_awlen,
  input  logic [2:0]   host_awsize,
  input  logic [1:0]   host_awburst,

  // host write data
  input  logic         host_wvalid,
  output logic         host_wready,
  input  logic [511:0] host_wdata,
  input  logic [63:0]  host_wstrb,

  // host write response
  output logic         host_bvalid,
  input  logic         host_bready,
  output logic [7:0]   host_bid,
  output logic [1:0]   host_bresp,

  // host read address, a sync of window araddr[27:20]
  input  logic         host_arvalid,
  output logic         host_arready,
  input  logic [7:0]   host_arid,
  input  logic [7:0]   host_arwindow,

  // host read data
  output logic         host_rvalid,
  input  logic         host_rready,
  output logic [7:0]   host_rid,
  output logic [511:0] host_rdata,
  output logic [1:0]   host_rresp,
  output logic         host_rlast,

  // sync completions from the drain
  input  logic         sync_done_valid,
  input  logic [2:0]   sync_done_slot,
  input  logic [15:0]  sync_done_count,

  // I0 register
  output logic         i0_valid,
  output logic [2:0]   i0_kind,
  output logic [7:0]   i0_window,
  output logic [13:0]  i0_index,
  output logic [511:0] i0_data,
  output logic [63:0]  i0_strobe,
  output logic         i0_last,
  output logic         i0_bad,
  output logic [7:0]   i0_id,
  output logic [2:0]   i0_slot,
  input  logic         i0_ready,

  // beat looked up
  input  logic         beat_done_valid,
  input  logic         beat_done_last,
  input  logic         beat_done_error,
  input  logic [7:0]   beat_done_id
);

  localparam int RESPONSE_SLOTS = 4;
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic r_accept;
  logic b_accept;

  assign aw_accept = host_awvalid && host_awready;
  assign w_accept = host_wvalid && host_wready;
  assign ar_accept = host_arvalid && host_arready;
  assign r_accept = host_rvalid && host_rready;
  assign b_accept = host_bvalid && host_bready;

  // write address queue, the head holds the current beat address

  logic [1:0]  aw_held;
  logic [1:0]  aw_held_next;
  logic        aw_head;
  logic        aw_tail;
  logic [7:0]  aw_id [2];
  logic [27:0] aw_addr [2];
  logic [7:0]  aw_left [2];
  logic [2:0]  aw_size [2];
  logic [1:0]  aw_burst [2];

  // write data queue

  logic [1:0]   w_held;
  logic [1:0]   w_held_next;
  logic         w_head;
  logic         w_tail;
  logic [511:0] w_data [2];
  logic [63:0]  w_strobe [2];

  // read address queue

  logic [1:0] ar_held;
  logic [1:0] ar_held_next;
  logic       ar_head;
  logic       ar_tail;
  logic [7:0] ar_id [2];
  logic [7:0] ar_window [2];

  // arbitration into I0

  logic       desc_copy;
  logic       desc_pending;
  logic       beat_last;
  logic       beat_ready;
  logic       sync_ready;
  logic [2:0] response_reserved;
  logic [2:0] sync_issue;
  logic       taken;
  logic       take_desc;
  logic       take_sync;
  logic       take_beat;

  // The cfg_clk signals are taken into flops first, so the arbitration starts on clk.
  // The staging registers are stable from well before a commit until it is done.
  logic       start_seen;
  logic       cfg_reset_seen;
  logic [7:0] window_seen;

  always_ff @(posedge clk) begin
    start_seen <= desc_start_toggle;
    cfg_reset_seen <= cfg_in_reset;
    window_seen <= desc_window;
  end

  // A commit is taken once its predecessor is done and neither domain is in reset.
  assign desc_pending = rst_n && !core_busy && !cfg_reset_seen && start_seen != desc_copy && desc_done_toggle == desc_copy;
  assign beat_last = aw_left[aw_head] == '0;
  assign beat_ready = aw_held[aw_head] && w_held[w_head] && (!beat_last || response_reserved <= 3'(RESPONSE_SLOTS));
  assign sync_ready = ar_held[ar_head];

  assign i0_valid = desc_pending || sync_ready || beat_ready;
  assign i0_kind = desc_pending ? QK_DESC : (sync_ready ? QK_SYNC : QK_PUT);
  assign i0_window = desc_pending ? window_seen : (sync_ready ? ar_window[ar_head] : aw_addr[aw_head][WINDOW_LSB +: 8]);
  assign i0_index = aw_addr[aw_head][INDEX_LSB +: INDEX_BITS];
  assign i0_data = w_data[w_head];
  assign i0_strobe = w_strobe[w_head];
  assign i0_last = beat_last;
  assign i0_bad = aw_burst[aw_head][1];
  assign i0_id = aw_id[aw_head];
  assign i0_slot = sync_issue;

  assign taken = i0_valid && i0_ready;
  assign take_desc = taken && desc_pending;
  assign take_sync = taken && !desc_pending && sync_ready;
  assign take_beat = taken && !desc_pending && !sync_ready;

  // Descriptor start copy. It has no plain core reset, so a commit is never lost or
  // taken twice. A core reset rewinds it to the done toggle, so a descriptor write cut
  // by the reset is taken again, and a reset of both domains clears it as the cfg side
  // clears the start toggle.
  always_ff @(posedge clk) begin
    if (core_both_clear) begin
      desc_copy <= 1'b0;
    end else if (!rst_n) begin
      desc_copy <= desc_done_toggle;
    end else if (take_desc) begin
      desc_copy <= start_seen;
    end
  end

  // next beat address

  logic [27:0] beat_step;
  logic [27:0] beat_next;

  assign beat_step = 28'd1 << aw_size[aw_head];
  assign beat_next = (aw_burst[aw_head] == BURST_FIXED) ? aw_addr[aw_head] : (aw_addr[aw_head] & ~(beat_step - 28'd1)) + beat_step;

  // write address queue

  // The handshakes on the valid inputs only select between results prepared from
  // flops, to keep the logic between each input and its first flop short.
  logic [1:0] aw_kept;

  always_comb begin
    aw_kept = aw_held;
    if (take_beat && beat_last) begin
      aw_kept[aw_head] = 1'b0;
    end
    aw_held_next = aw_kept;
    if (aw_accept) begin
      aw_held_next[aw_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= '0;
      aw_head <= 1'b0;
      aw_tail <= 1'b0;
      host_awready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      if (aw_accept) begin
        aw_tail <= !aw_tail;
      end
      if (take_beat && beat_last) begin
        aw_head <= !aw_head;
      end
      host_awready <= !core_busy && (aw_accept ? !(|aw_kept) : !(&aw_kept));
    end
  end

  // The tail takes a new burst while the head steps through its beats. They are never
  // the same entry, because the ready flop keeps one entry free for the tail.
  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_id[aw_tail] <= host_awid;
      aw_addr[aw_tail] <= host_awaddr;
      aw_left[aw_tail] <= host_awlen;
      aw_size[aw_tail] <= host_awsize;
      aw_burst[aw_tail] <= host_awburst;
    end
    if (take_beat && !beat_last) begin
      aw_addr[aw_head] <= beat_next;
      aw_left[aw_head] <= aw_left[aw_head] - 8'd1;
    end
  end

  // write data queue

  logic [1:0] w_kept;

  always_comb begin
    w_kept = w_held;
    if (take_beat) begin
      w_kept[w_head] = 1'b0;
    end
    w_held_next = w_kept;
    if (w_accept) begin
      w_held_next[w_tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_held <= '0;
      w_head <= 1'b0;
      w_tail <= 1'b0;
      host_wready <= 1'b0;
    end else begin
      w_held <= w_held_next;
      if (w_accept) begin
        w_tail <= !w_tail;
      end
      if (take_beat) begin
        w_head <= !w_head;
      end
      host_wready <= !core_busy && (w_accept ? !(|w_kept) : !(&w_kept));
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_write_entry
    logic         entry_clock;
    logic [511:0] entry_data;
    logic [63:0]  entry_strobe;

    fma_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (w_accept && w_tail == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= host_wdata;
      entry_strobe <= host_wstrb;
    end

    assign w_data[entry] = entry_data;
    assign w_strobe[entry] = entry_strobe;
  end

  // read address queue and sync count

  logic [1:0] ar_kept;
  logic [3:0] syncs_accepted;
  logic [3:0] syncs_returned;
  logic [3:0] syncs_open;
  logic       ar_room_after_accept;
  logic       ar_room;

  always_comb begin
    ar_kept = ar_held;
    if (take_sync) begin
      ar_kept[ar_head] = 1'b0;
    end
    ar_held_next = ar_kept;
    if (ar_accept) begin
      ar_held_next[ar_tail] = 1'b1;
    end
  end

  // Syncs accepted and not yet returned, never more than eight
  assign syncs_open = syncs_accepted - syncs_returned;
  assign ar_room_after_accept = !(|ar_kept) && (r_accept ? syncs_open < 4'(SYNC_SLOTS) : syncs_open < 4'(SYNC_SLOTS - 1));
  assign ar_room = !(&ar_kept) && (r_accept || syncs_open < 4'(SYNC_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= '0;
      ar_head <= 1'b0;
      ar_tail <= 1'b0;
      syncs_accepted <= '0;
      syncs_returned <= '0;
      host_arready <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      if (ar_accept) begin
        ar_tail <= !ar_tail;
        syncs_accepted <= syncs_accepted + 4'd1;
      end
      if (take_sync) begin
        ar_head <= !ar_head;
      end
      if (r_accept) begin
        syncs_returned <= syncs_returned + 4'd1;
      end
      host_arready <= !core_busy && (ar_accept ? ar_room_after_accept : ar_room);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept) begin
      ar_id[ar_tail] <= host_arid;
      ar_window[ar_tail] <= host_arwindow;
    end
  end

  // Sync slots. At most eight syncs are accepted and not yet returned, and they return
  // in order, so the slot is the acceptance count modulo eight.

  logic [2:0]            sync_return;
  logic [SYNC_SLOTS-1:0] sync_finished;
  logic [7:0]            sync_id [SYNC_SLOTS];
  logic [15:0]           sync_result [SYNC_SLOTS];
  logic [15:0]           r_count;
  logic                  r_load;

  assign r_load = sync_finished[sync_return] && (!host_rvalid || host_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_issue <= '0;
      sync_return <= '0;
      sync_finished <= '0;
    end else begin
      if (take_sync) begin
        sync_issue <= sync_issue + 3'd1;
      end
      if (r_load) begin
        sync_return <= sync_return + 3'd1;
        sync_finished[sync_return] <= 1'b0;
      end
      if (sync_done_valid) begin
        sync_finished[sync_done_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_sync) begin
      sync_id[sync_issue] <= ar_id[ar_head];
    end
    if (sync_done_valid) begin
      sync_result[sync_done_slot] <= sync_done_count;
    end
  end

  // read data register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rvalid <= 1'b0;
    end else if (r_load) begin
      host_rvalid <= 1'b1;
    end else if (host_rready) begin
      host_rvalid <= 1'b0;
    end
  end

  // The id is reset so that it is known even outside a transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rid <= '0;
    end else if (r_load) begin
      host_rid <= sync_id[sync_return];
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      r_count <= sync_result[sync_return];
    end
  end

  assign host_rdata = {496'd0, r_count};
  assign host_rresp = RESP_OKAY;
  assign host_rlast = 1'b1;

  // write responses

  // lookup results, registered
  logic       seen_valid;
  logic       seen_last;
  logic       seen_error;
  logic [7:0] seen_id;
  logic       burst_error;
  logic       response_push;
  logic       response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= beat_done_valid;
    end
    seen_last <= beat_done_last;
    seen_error <= beat_done_error;
    seen_id <= beat_done_id;
  end

  assign response_push = seen_valid && seen_last;
  assign response_error = burst_error || seen_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_error <= 1'b0;
    end else if (seen_valid) begin
      burst_error <= !seen_last && (burst_error || seen_error);
    end
  end

  // Write responses wait in a small queue behind the output register. A last beat
  // enters I1 only with room reserved for its burst's response, so the queue never
  // overflows while host_bready is low.
  logic [2:0] bursts_taken;
  logic [2:0] bursts_answered;
  logic [2:0] response_write;
  logic [2:0] response_read;
  logic [7:0] response_id [RESPONSE_SLOTS];
  logic       response_failed [RESPONSE_SLOTS];
  logic       answer_failed;
  logic       response_waiting;
  logic       response_output_free;
  logic       response_pop;

  assign response_reserved = bursts_taken - bursts_answered;
  assign response_waiting = response_write != response_read;
  assign response_output_free = !host_bvalid || host_bready;
  assign response_pop = response_output_free && response_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_taken <= '0;
      bursts_answered <= '0;
      response_write <= '0;
      response_read <= '0;
      host_bvalid <= 1'b0;
    end else begin
      if (take_beat && beat_last) begin
        bursts_taken <= bursts_taken + 3'd1;
      end
      if (b_accept) begin
        bursts_answered <= bursts_answered + 3'd1;
      end
      if (response_push) begin
        response_write <= response_write + 3'd1;
      end
      if (response_pop) begin
        response_read <= response_read + 3'd1;
      end
      if (response_output_free) begin
        host_bvalid <= response_waiting;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_id[response_write[1:0]] <= seen_id;
      response_failed[response_write[1:0]] <= response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_bid <= '0;
      answer_failed <= 1'b0;
    end else if (response_pop) begin
      host_bid <= response_id[response_read[1:0]];
      answer_failed <= response_failed[response_read[1:0]];
    end
  end

  // Only SLVERR and OKAY are returned, so bresp[0] is a constant 0.
  assign host_bresp = answer_failed ? RESP_SLVERR : RESP_OKAY;

endmodule
