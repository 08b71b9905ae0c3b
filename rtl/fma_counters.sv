// Per-window issue and completion counters, four 16-bit counters to a word of each 64x64 macro.
// The packet builder reads an issue counter at D1 and increments it at P1, and the response
// path increments or just reads a completion counter. Each side forwards its own recent writes,
// because a word read in the cycle it is written comes back unknown. After the core reset we
// sweep zero into all 64 words, and core_busy stays high until the sweep is done.
module fma_counters
  import fma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        core_busy,

  // issue side
  input  logic        issue_read_enable,
  input  logic [5:0]  issue_read_address,
  input  logic        issue_capture,
  input  logic [7:0]  issue_window,
  input  logic        issue_increment,
  output logic [15:0] issue_count,

  // completion side
  input  logic        complete_op_valid,
  input  logic [7:0]  complete_op_window,
  input  logic        complete_op_increment,
  output logic        complete_update_valid,
  output logic [7:0]  complete_update_window,
  output logic [15:0] complete_update_count,
  output logic        complete_update_increment
);

  localparam int WORDS = WINDOWS / 4;
  localparam int WORD_BITS = $clog2(WORDS);

  // clear sweep
  logic                 sweep_active;
  logic [WORD_BITS-1:0] sweep_address;
  logic                 sweep_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (&sweep_address) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_write = sweep_active && rst_n;
  assign core_busy = sweep_active;

  // issue side
  logic [63:0]          issue_read_data;
  logic [63:0]          issue_word_raw;
  logic [63:0]          issue_word;
  logic [63:0]          issue_word_next;
  logic [15:0]          issue_count_next;
  logic [2:0]           issue_history_valid;
  logic [WORD_BITS-1:0] issue_history_address [3];
  logic [63:0]          issue_history_word [3];

  // A P1 item read its word two cycles before it reached P1, so the writes of that cycle and
  // the two after it are the ones it may have missed.
  always_comb begin
    issue_word = issue_word_raw;
    for (int age = 2; age >= 0; age--) begin
      if (issue_history_valid[age] && issue_history_address[age] == issue_window[7:2]) begin
        issue_word = issue_history_word[age];
      end
    end
  end

  // Lanes are picked and written with constant selects, because a variable part-select is
  // lowered by some tools into a shift that reads past the vector.
  always_comb begin
    issue_count = issue_word[15:0];
    for (int lane = 1; lane < 4; lane++) begin
      if (issue_window[1:0] == 2'(lane)) begin
        issue_count = issue_word[lane*16 +: 16];
      end
    end
  end

  assign issue_count_next = issue_count + 16'd1;

  always_comb begin
    issue_word_next = issue_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (issue_window[1:0] == 2'(lane)) begin
        issue_word_next[lane*16 +: 16] = issue_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_capture) begin
      issue_word_raw <= issue_read_data;
    end else begin
      issue_word_raw <= issue_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history_valid <= '0;
    end else begin
      issue_history_valid <= {issue_history_valid[1:0], issue_increment};
    end
  end

  always_ff @(posedge clk) begin
    issue_history_address[2] <= issue_history_address[1];
    issue_history_address[1] <= issue_history_address[0];
    issue_history_address[0] <= issue_window[7:2];
    issue_history_word[2] <= issue_history_word[1];
    issue_history_word[1] <= issue_history_word[0];
    issue_history_word[0] <= issue_word_next;
  end

  fma_sram_tp #(
    .DEPTH (WORDS),
    .WIDTH (64)
  ) u_issue_count (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (issue_read_enable),
    .read_address  (issue_read_address),
    .read_data     (issue_read_data),
    .write_enable  (sweep_write || issue_history_valid[0]),
    .write_address (sweep_active ? sweep_address : issue_history_address[0]),
    .write_data    (sweep_active ? 64'd0 : issue_history_word[0]),
    .write_mask    ({64{1'b1}})
  );

  // completion side
  logic                 complete_c2_valid;
  logic [7:0]           complete_c2_window;
  logic                 complete_c2_increment;
  logic [63:0]          complete_read_data;
  logic [63:0]          complete_word;
  logic [63:0]          complete_word_next;
  logic [15:0]          complete_count_next;
  logic [1:0]           complete_history_valid;
  logic [WORD_BITS-1:0] complete_history_address [2];
  logic [63:0]          complete_history_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_c2_valid <= 1'b0;
    end else begin
      complete_c2_valid <= complete_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    complete_c2_window <= complete_op_window;
    complete_c2_increment <= complete_op_increment;
  end

  always_comb begin
    complete_word = complete_read_data;
    for (int age = 1; age >= 0; age--) begin
      if (complete_history_valid[age] && complete_history_address[age] == complete_c2_window[7:2]) begin
        complete_word = complete_history_word[age];
      end
    end
  end

  logic [15:0] complete_count;

  always_comb begin
    complete_count = complete_word[15:0];
    for (int lane = 1; lane < 4; lane++) begin
      if (complete_c2_window[1:0] == 2'(lane)) begin
        complete_count = complete_word[lane*16 +: 16];
      end
    end
  end

  assign complete_count_next = complete_count + {15'd0, complete_c2_increment};

  always_comb begin
    complete_word_next = complete_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (complete_c2_window[1:0] == 2'(lane)) begin
        complete_word_next[lane*16 +: 16] = complete_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_update_valid <= 1'b0;
      complete_history_valid <= '0;
    end else begin
      complete_update_valid <= complete_c2_valid;
      complete_history_valid <= {complete_history_valid[0], complete_c2_valid && complete_c2_increment};
    end
  end

  always_ff @(posedge clk) begin
    complete_update_window <= complete_c2_window;
    complete_update_count <= complete_count_next;
    complete_update_increment <= complete_c2_increment;
    complete_history_address[1] <= complete_history_address[0];
    complete_history_address[0] <= complete_c2_window[7:2];
    complete_history_word[1] <= complete_history_word[0];
    complete_history_word[0] <= complete_word_next;
  end

  fma_sram_tp #(
    .DEPTH (WORDS),
    .WIDTH (64)
  ) u_complete_count (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (complete_op_valid),
    .read_address  (complete_op_window[7:2]),
    .read_data     (complete_read_data),
    .write_enable  (sweep_write || complete_history_valid[0]),
    .write_address (sweep_active ? sweep_address : complete_history_address[0]),
    .write_data    (sweep_active ? 64'd0 : complete_history_word[0]),
    .write_mask    ({64{1'b1}})
  );

endmodule
