// Window lookup, stage I1 of the write pipeline.
// The item in the I0 register addresses the control-word macro, and the word arrives
// in the next cycle while the item sits in I1. The word is captured in that cycle, into
// the I2 register or a hold register when I2 is busy, since the macro output does not
// hold. A descriptor write writes the word and the window enable map from I0 instead.

module fma_window_lookup
  import fma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  desc_ctrl,

  // I0 register
  input  logic         i0_valid,
  input  logic [2:0]   i0_kind,
  input  logic [7:0]   i0_window,
  input  logic [13:0]  i0_index,
  input  logic [511:0] i0_data,
  input  logic [63:0]  i0_strobe,
  input  logic         i0_last,
  input  logic         i0_bad,
  input  logic [7:0]   i0_id,
  input  logic [2:0]   i0_slot,
  output logic         i0_ready,

  // beat looked up, for the write response
  output logic         beat_done_valid,
  output logic         beat_done_last,
  output logic         beat_done_error,
  output logic [7:0]   beat_done_id,

  // I2 register
  output logic         i2_valid,
  output logic [2:0]   i2_kind,
  output logic [7:0]   i2_window,
  output logic [13:0]  i2_index,
  output logic [1:0]   i2_order,
  output logic [1:0]   i2_atomic,
  output logic [2:0]   i2_slot,
  output logic         i2_full,
  output logic [511:0] i2_data,
  output logic [63:0]  i2_strobe,
  input  logic         i2_accept
);

  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [1:0] ORDER_RESERVED = 2'd3;
  localparam logic [1:0] ATOMIC_RESERVED = 2'd3;
  localparam logic [1:0] ATOMIC_FETCH_ADD = 2'd0;

  // control-word macro

  logic        control_enable;
  logic        control_write;
  // The base revision decodes operation, ordering and atomic function only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] control_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // A waiting I0 item reads again every cycle. Only the read in the cycle it moves
  // to I1 is used, and a descriptor write repeats the same write.
  assign control_enable = i0_valid && i0_kind != QK_SYNC;
  assign control_write = i0_valid && i0_kind == QK_DESC;

  fma_sram_sp #(
    .DEPTH (WINDOWS),
    .WIDTH (64)
  ) u_desc_ctrl (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (control_enable),
    .write       (control_write),
    .address     (i0_window),
    .write_data  (desc_ctrl),
    .read_data   (control_word)
  );

  // window enable map

  logic [WINDOWS-1:0] window_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_enable <= '0;
    end else if (control_write) begin
      window_enable[i0_window] <= desc_ctrl[CTRL_ENABLE];
    end
  end

  // I1 register

  logic         i1_valid;
  logic         i1_fresh;
  logic [2:0]   i1_kind;
  logic [7:0]   i1_window;
  logic [13:0]  i1_index;
  logic         i1_last;
  logic         i1_bad;
  logic [7:0]   i1_id;
  logic [2:0]   i1_slot;
  logic         i1_enabled;
  logic         i1_strobe_any;
  logic         i1_strobe_all;
  logic [511:0] i1_data;
  logic [63:0]  i1_strobe;
  logic         i1_advance;
  logic         i1_load;

  assign i1_advance = !i2_valid || i2_accept;
  assign i0_ready = !i1_valid || i1_advance;
  assign i1_load = i0_valid && i0_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
      i1_fresh <= 1'b0;
    end else begin
      if (i0_ready) begin
        i1_valid <= i0_valid;
      end
      i1_fresh <= i1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (i1_load) begin
      i1_kind <= i0_kind;
      i1_window <= i0_window;
      i1_index <= i0_index;
      i1_last <= i0_last;
      i1_bad <= i0_bad;
      i1_id <= i0_id;
      i1_slot <= i0_slot;
      i1_enabled <= window_enable[i0_window];
      i1_strobe_any <= |i0_strobe;
      i1_strobe_all <= &i0_strobe;
    end
  end

  logic i1_data_clock;

  fma_clock_gate u_i1_data_gate (
    .clk         (clk),
    .enable      (i1_load && i0_kind == QK_PUT),
    .test_enable (scan_en),
    .gated_clk   (i1_data_clock)
  );

  always_ff @(posedge i1_data_clock) begin
    i1_data <= i0_data;
    i1_strobe <= i0_strobe;
  end

  // control word capture

  logic [5:0] word_fields;
  logic [5:0] control_hold;
  logic [5:0] control_fields;

  assign word_fields = {control_word[CTRL_ATOMIC_LSB +: 2], control_word[CTRL_ORDER_LSB +: 2], control_word[CTRL_OP_LSB +: 2]};
  assign control_fields = i1_fresh ? word_fields : control_hold;

  always_ff @(posedge clk) begin
    if (i1_fresh) begin
      control_hold <= word_fields;
    end
  end

  // decode

  logic [1:0] operation;
  logic [1:0] order;
  logic [1:0] atomic;
  logic       is_beat;
  logic       beat_error;
  logic       beat_empty;
  logic       forward;
  logic [2:0] item_kind;

  // Reserved ordering is taken as fenced, a reserved atomic function as fetch-add.
  // Syncs and descriptor writes read no control word and have no line, so they carry
  // relaxed, fetch-add and index 0 instead of unknown values.
  assign operation = control_fields[1:0];
  assign order = (control_fields[3:2] == ORDER_RESERVED) ? ORDER_FENCED : control_fields[3:2];
  assign atomic = (control_fields[5:4] == ATOMIC_RESERVED) ? ATOMIC_FETCH_ADD : control_fields[5:4];
  assign is_beat = i1_kind == QK_PUT;
  assign beat_error = i1_bad || !i1_enabled || operation == OP_RESERVED;

  // A beat without strobes stores nothing and goes no further, but it is no error.
  assign beat_empty = !i1_strobe_any;
  assign forward = !is_beat || (!beat_error && !beat_empty);

  always_comb begin
    item_kind = i1_kind;
    if (is_beat && operation == OP_GET) begin
      item_kind = QK_GET;
    end else if (is_beat && operation == OP_ATOMIC) begin
      item_kind = QK_ATOMIC;
    end
  end

  // A beat is reported once, in the cycle its control word arrives, whether or not
  // I2 takes it then. Nothing behind it can pass it, so its write response may go.
  assign beat_done_valid = i1_fresh && is_beat;
  assign beat_done_last = i1_last;
  assign beat_done_error = beat_error;
  assign beat_done_id = i1_id;

  // I2 register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else if (i1_advance) begin
      i2_valid <= i1_valid && forward;
    end
  end

  always_ff @(posedge clk) begin
    if (i1_advance && i1_valid) begin
      i2_kind <= item_kind;
      i2_window <= i1_window;
      i2_index <= is_beat ? i1_index : '0;
      i2_order <= is_beat ? order : ORDER_RELAXED;
      i2_atomic <= is_beat ? atomic : ATOMIC_FETCH_ADD;
      i2_slot <= i1_slot;
      i2_full <= i1_strobe_all;
    end
  end

  logic i2_data_clock;

  fma_clock_gate u_i2_data_gate (
    .clk         (clk),
    .enable      (i1_advance && i1_valid && is_beat),
    .test_enable (scan_en),
    .gated_clk   (i2_data_clock)
  );

  always_ff @(posedge i2_data_clock) begin
    i2_data <= i1_data;
    i2_strobe <= i1_strobe;
  end

endmodule
