// Response path: input register, an 8-entry response buffer behind rsp_credit, and the tag state.
// Each response is checked against the reset epoch and, for a get or atomic, against the tag
// free map, then turned into one increment of its window's completion counter. A completion
// read asked for by the packet builder takes the place of a buffered response for one cycle.
module fma_response
  import fma_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_busy,
  input  logic         core_both_clear,
  input  logic         core_reset_end,

  // response channel
  input  logic         rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rsp_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rsp_credit,

  // status to the configuration
  output logic         stat_epoch,
  output logic [15:0]  stat_dropped,
  output logic [15:0]  stat_remote_errors,
  output logic [1:0]   stat_remote_status,
  input  logic         stat_dropped_clear_toggle,
  input  logic         stat_errors_clear_toggle,

  // tags
  input  logic         tag_alloc_valid,
  input  logic [7:0]   tag_alloc_tag,
  input  logic [7:0]   tag_alloc_window,
  output logic         tag_free_valid,
  output logic [7:0]   tag_free,

  // line attributes for the packet builder
  input  logic         attr_write_valid,
  input  logic [6:0]   attr_write_line,
  input  logic [20:0]  attr_write_data,
  input  logic         attr_write_half,
  input  logic         attr_read_valid,
  input  logic [6:0]   attr_read_line,
  input  logic         attr_read_half,
  output logic [20:0]  attr_read_data,
  output logic         attr_read_wait,

  // completion counter operations
  input  logic         complete_read_valid,
  input  logic [7:0]   complete_read_window,
  output logic         response_idle_next,
  output logic         complete_op_valid,
  output logic [7:0]   complete_op_window,
  output logic         complete_op_increment
);

  localparam int RSP_BITS = RSP_STATUS_LSB + 2;
  localparam int POINTER_BITS = $clog2(RSP_DEPTH);

  // reset epoch
  // It has no core reset, because it must survive rst_n alone. A reset of both domains clears
  // it, and any other core reset flips it once as the reset ends, inside the sweep, before any
  // response is taken.
  always_ff @(posedge clk) begin
    if (core_both_clear) begin
      stat_epoch <= 1'b0;
    end else if (core_reset_end) begin
      stat_epoch <= !stat_epoch;
    end
  end

  // input register
  logic                rsp_valid_q;
  logic [RSP_BITS-1:0] rsp_bits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_bits_q <= rsp_flit[RSP_BITS-1:0];
  end

  // response buffer
  logic [RSP_BITS-1:0]     buffer_data [RSP_DEPTH];
  logic [POINTER_BITS-1:0] buffer_write_pointer;
  logic [POINTER_BITS-1:0] buffer_read_pointer;
  logic [POINTER_BITS:0]   buffer_count;
  logic                    buffer_pop;
  logic [RSP_BITS-1:0]     head;

  always_ff @(posedge clk) begin
    if (rsp_valid_q) begin
      buffer_data[buffer_write_pointer] <= rsp_bits_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (rsp_valid_q) begin
        buffer_write_pointer <= buffer_write_pointer + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + {{POINTER_BITS{1'b0}}, rsp_valid_q} - {{POINTER_BITS{1'b0}}, buffer_pop};
    end
  end

  assign head = buffer_data[buffer_read_pointer];

  // An empty buffer with nothing in the input register leaves R1 idle in the next cycle.
  assign response_idle_next = buffer_count == 0 && !rsp_valid_q;

  // response credits
  logic [POINTER_BITS:0] credit_pending;
  logic                  credit_give;

  assign credit_give = credit_pending != 0 && !core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= (POINTER_BITS + 1)'(RSP_DEPTH);
      rsp_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending - {{POINTER_BITS{1'b0}}, credit_give} + {{POINTER_BITS{1'b0}}, buffer_pop};
      rsp_credit <= credit_give;
    end
  end

  // tag free map
  logic [TAGS-1:0] tag_busy;
  logic [TAGS-1:0] tag_release_mask;
  logic [TAGS-1:0] tag_alloc_mask;
  logic            tag_release;
  logic [7:0]      head_reference;

  always_comb begin
    tag_release_mask = '0;
    tag_alloc_mask = '0;
    tag_release_mask[head_reference] = tag_release;
    tag_alloc_mask[tag_alloc_tag] = tag_alloc_valid;
  end

  // The packet builder's hold decision uses tag_free_valid, so it comes from a flop that sees
  // this cycle's allocation and release. A release always leaves a tag free, because the tag
  // taken in the same cycle was free before, so the release joins after the wide AND.
  logic [TAGS-1:0] tag_busy_next;

  assign tag_busy_next = (tag_busy | tag_alloc_mask) & ~tag_release_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
      tag_free_valid <= 1'b1;
    end else begin
      tag_busy <= tag_busy_next;
      tag_free_valid <= !(&(tag_busy | tag_alloc_mask)) || tag_release;
    end
  end

  // lowest free tag
  logic [15:0] group_free;
  logic [3:0]  group_first [16];

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] = !(&tag_busy[group*16 +: 16]);
      group_first[group] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (!tag_busy[group*16 + bit_index]) begin
          group_first[group] = 4'(bit_index);
        end
      end
    end
  end

  always_comb begin
    tag_free = 8'd0;
    for (int group = 15; group >= 0; group--) begin
      if (group_free[group]) begin
        tag_free = {4'(group), group_first[group]};
      end
    end
  end


  // tag table write
  logic       table_write_valid;
  logic       table_write_low;
  logic       table_write_high;
  logic [7:0] table_write_tag;
  logic [7:0] table_write_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
      table_write_low <= 1'b0;
      table_write_high <= 1'b0;
    end else begin
      table_write_valid <= tag_alloc_valid;
      table_write_low <= tag_alloc_valid && !tag_alloc_tag[7];
      table_write_high <= tag_alloc_valid && tag_alloc_tag[7];
    end
  end

  always_ff @(posedge clk) begin
    table_write_tag <= tag_alloc_tag;
    table_write_window <= tag_alloc_window;
  end

  // R1 completion read or response
  logic       head_get;
  logic       head_epoch;
  logic [1:0] head_status;
  logic       head_accept;
  logic       head_drop;
  logic       table_forward;
  logic       table_read;

  assign head_get = head[RSP_KIND];
  assign head_epoch = head[RSP_EPOCH];
  assign head_reference = head[RSP_REFERENCE_LSB +: 8];
  assign head_status = head[RSP_STATUS_LSB +: 2];

  // A tag read of the word that takes an attribute write this cycle would return unknown data,
  // so R1 waits a cycle.
  logic attr_clash;
  logic r1_free;

  assign attr_clash = head_get && attr_write_valid && {attr_write_half, attr_write_line} == head_reference;
  assign r1_free = !complete_read_valid && !attr_clash && buffer_count != 0 && !core_busy;
  assign buffer_pop = r1_free && !(attr_read_valid && head_get);

  // A get or atomic response held back by an attribute read takes the table in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attr_read_wait <= 1'b0;
    end else begin
      attr_read_wait <= attr_read_valid && head_get && r1_free;
    end
  end

  assign head_drop = buffer_pop && (head_epoch != stat_epoch || (head_get && !tag_busy[head_reference]));
  assign head_accept = buffer_pop && !head_drop;
  assign tag_release = head_accept && head_get;

  // A tag written this cycle cannot be read back from the macro, so its window is forwarded.
  assign table_forward = tag_release && table_write_valid && table_write_tag == head_reference;
  assign table_read = tag_release && !table_forward;

  logic       r2_valid;
  logic       r2_increment;
  logic       r2_from_table;
  logic       r2_forward;
  logic       r2_table_high;
  logic [7:0] r2_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= complete_read_valid || head_accept;
    end
  end

  always_ff @(posedge clk) begin
    r2_increment <= !complete_read_valid;
    r2_from_table <= tag_release;
    r2_forward <= table_forward;
    r2_table_high <= head_reference[7];
    if (complete_read_valid) begin
      r2_window <= complete_read_window;
    end else if (table_forward) begin
      r2_window <= table_write_window;
    end else begin
      r2_window <= head_reference;
    end
  end

  // tag tables
  // Bits 7:0 of a word hold the window of an outstanding tag. Whether the tag is in use lives in
  // the flop map, because the macros keep their contents through a reset. Bits 28:8 at the
  // address of a buffer line hold that line's attributes for the packet builder, which writes
  // them only to a half that no tag write takes in the same cycle. An attribute read holds a get
  // or atomic response in R1 for a cycle so that the read ports never clash, and a put
  // acknowledgement reads no table and goes on.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic        attr_write_low;
  logic        attr_write_high;
  logic        attr_half_q;

  assign attr_write_low = attr_write_valid && !attr_write_half;
  assign attr_write_high = attr_write_valid && attr_write_half;

  always_ff @(posedge clk) begin
    attr_half_q <= attr_read_half;
  end

  assign attr_read_data = table_read_data[attr_half_q][28:8];

  fma_sram_tp #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_tag_table_0 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   ((table_read && !head_reference[7]) || (attr_read_valid && !attr_read_half)),
    .read_address  (attr_read_valid ? attr_read_line : head_reference[6:0]),
    .read_data     (table_read_data[0]),
    .write_enable  (table_write_low || attr_write_low),
    .write_address (table_write_low ? table_write_tag[6:0] : attr_write_line),
    .write_data    ({35'd0, attr_write_data, table_write_window}),
    .write_mask    ({35'd0, {21{!table_write_low}}, {8{table_write_low}}})
  );

  fma_sram_tp #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_tag_table_1 (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   ((table_read && head_reference[7]) || (attr_read_valid && attr_read_half)),
    .read_address  (attr_read_valid ? attr_read_line : head_reference[6:0]),
    .read_data     (table_read_data[1]),
    .write_enable  (table_write_high || attr_write_high),
    .write_address (table_write_high ? table_write_tag[6:0] : attr_write_line),
    .write_data    ({35'd0, attr_write_data, table_write_window}),
    .write_mask    ({35'd0, {21{!table_write_high}}, {8{table_write_high}}})
  );

  // R2 counter operation
  logic [7:0] r2_op_window;

  always_comb begin
    r2_op_window = r2_window;
    if (r2_from_table && !r2_forward) begin
      r2_op_window = table_read_data[r2_table_high][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_op_valid <= 1'b0;
    end else begin
      complete_op_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    complete_op_window <= r2_op_window;
    complete_op_increment <= r2_increment;
  end

  // dropped and remote error counts
  logic dropped_clear_seen;
  logic errors_clear_seen;
  logic remote_error;

  assign remote_error = head_accept && head_status != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_clear_seen <= stat_dropped_clear_toggle;
      errors_clear_seen <= stat_errors_clear_toggle;
      stat_dropped <= '0;
      stat_remote_errors <= '0;
    end else begin
      dropped_clear_seen <= stat_dropped_clear_toggle;
      errors_clear_seen <= stat_errors_clear_toggle;
      if (dropped_clear_seen != stat_dropped_clear_toggle) begin
        stat_dropped <= '0;
      end else if (head_drop && !(&stat_dropped)) begin
        stat_dropped <= stat_dropped + 16'd1;
      end
      if (errors_clear_seen != stat_errors_clear_toggle) begin
        stat_remote_errors <= '0;
      end else if (remote_error && !(&stat_remote_errors)) begin
        stat_remote_errors <= stat_remote_errors + 16'd1;
      end
    end
  end

  // status of the last remote error
  // The register is a spare flop without a reset pin, so the core reset clears it like the
  // clearing write does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_remote_status <= 2'd0;
    end else if (errors_clear_seen != stat_errors_clear_toggle) begin
      stat_remote_status <= 2'd0;
    end else if (remote_error) begin
      stat_remote_status <= head_status;
    end
  end

endmodule
