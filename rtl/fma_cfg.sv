// AXI4-Lite configuration slave on cfg_clk. Each channel takes one transfer at a time
// into registers, and every ready and valid comes from a flop that the synchronous cfg
// reset clears. The clk domain reads the descriptor staging registers directly,
// so they are frozen from DESC_COMMIT until the core hands back the start toggle on
// desc_done_toggle, and the commit's write response waits for that.

module fma_cfg (
  input  logic         cfg_clk,
  input  logic         cfg_reset_n,
  input  logic         cfg_both_clear,

  // AXI4-Lite slave
  input  logic         cfg_axi_awvalid,
  output logic         cfg_axi_awready,
  input  logic [15:2]  cfg_axi_awaddr,
  input  logic         cfg_axi_wvalid,
  output logic         cfg_axi_wready,
  input  logic [31:0]  cfg_axi_wdata,
  input  logic [3:0]   cfg_axi_wstrb,
  output logic         cfg_axi_bvalid,
  input  logic         cfg_axi_bready,
  output logic [1:0]   cfg_axi_bresp,
  input  logic         cfg_axi_arvalid,
  output logic         cfg_axi_arready,
  input  logic [15:2]  cfg_axi_araddr,
  output logic         cfg_axi_rvalid,
  input  logic         cfg_axi_rready,
  output logic [31:0]  cfg_axi_rdata,
  output logic [1:0]   cfg_axi_rresp,

  // to the clk domain
  output logic [15:0]  cfg_idle_cycles,
  output logic [7:0]   desc_window,
  output logic [63:0]  desc_ctrl,
  output logic [127:0] desc_addr,
  output logic         desc_start_toggle,
  output logic         cfg_in_reset,
  output logic         stat_dropped_clear_toggle,
  output logic         stat_errors_clear_toggle,

  // from the clk domain
  input  logic         desc_done_toggle,
  input  logic         core_busy,
  input  logic         stat_epoch,
  input  logic [15:0]  stat_dropped,
  input  logic [15:0]  stat_remote_errors,
  input  logic [1:0]   stat_remote_status,
  input  logic [15:0]  stat_outstanding
);

  localparam logic [31:0] ID_VALUE = 32'h464D_4111;
  localparam logic [15:0] IDLE_CYCLES_RESET = 16'd64;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // register word addresses (byte address / 4)
  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_CONTROL = 14'h0001;
  localparam logic [13:0] WORD_STATUS = 14'h0002;
  localparam logic [13:0] WORD_DROPPED = 14'h0003;
  localparam logic [13:0] WORD_OUTSTANDING = 14'h0004;
  localparam logic [13:0] WORD_REMOTE_ERRORS = 14'h0005;
  localparam logic [13:0] WORD_DESC_WINDOW = 14'h0008;
  localparam logic [13:0] WORD_DESC_CTRL_LO = 14'h0009;
  localparam logic [13:0] WORD_DESC_CTRL_HI = 14'h000A;
  localparam logic [13:0] WORD_DESC_ADDR_0 = 14'h000C;
  localparam logic [13:0] WORD_DESC_ADDR_1 = 14'h000D;
  localparam logic [13:0] WORD_DESC_ADDR_2 = 14'h000E;
  localparam logic [13:0] WORD_DESC_ADDR_3 = 14'h000F;
  localparam logic [13:0] WORD_DESC_COMMIT = 14'h0010;

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return result;
  endfunction

  // capture of clk-domain status

  logic        done_captured;
  logic        core_busy_captured;
  logic        epoch_captured;
  logic [15:0] dropped_captured;
  logic [15:0] remote_errors_captured;
  logic [15:0] outstanding_captured;

  always_ff @(posedge cfg_clk) begin
    done_captured <= desc_done_toggle;
    core_busy_captured <= core_busy;
    epoch_captured <= stat_epoch;
    dropped_captured <= stat_dropped;
    remote_errors_captured <= stat_remote_errors;
    outstanding_captured <= stat_outstanding;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_in_reset <= !cfg_reset_n;
  end

  // A descriptor write is busy from its commit until the core returns the start toggle.
  logic desc_busy;

  assign desc_busy = desc_start_toggle != done_captured;

  // write address and data channels

  logic        awready_reg;
  logic        wready_reg;
  logic        aw_held;
  logic        w_held;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_take;
  logic        w_take;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;

  logic        bvalid_reg;
  logic [1:0]  bresp_reg;
  logic        commit_wait;

  assign cfg_axi_awready = awready_reg;
  assign cfg_axi_wready = wready_reg;
  assign cfg_axi_bvalid = bvalid_reg;
  assign cfg_axi_bresp = bresp_reg;

  assign aw_take = cfg_axi_awvalid && cfg_axi_awready;
  assign w_take = cfg_axi_wvalid && cfg_axi_wready;
  assign write_go = cfg_reset_n && aw_held && w_held && !bvalid_reg && !commit_wait;
  assign aw_held_next = aw_take || (aw_held && !write_go);
  assign w_held_next = w_take || (w_held && !write_go);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      awready_reg <= !aw_held_next;
      wready_reg <= !w_held_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      write_word <= cfg_axi_awaddr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (w_take) begin
      write_data <= cfg_axi_wdata;
      write_strobe <= cfg_axi_wstrb;
    end
  end

  // write decode

  logic write_known;
  logic is_staging;
  logic write_error;
  logic write_apply;
  logic write_control;
  logic write_staging;
  logic write_commit;
  logic write_dropped;
  logic write_remote_errors;

  always_comb begin
    write_known = 1'b1;
    is_staging = 1'b0;
    case (write_word)
      WORD_CONTROL, WORD_DROPPED, WORD_REMOTE_ERRORS: begin
      end
      WORD_DESC_WINDOW, WORD_DESC_CTRL_LO, WORD_DESC_CTRL_HI, WORD_DESC_ADDR_0, WORD_DESC_ADDR_1,
      WORD_DESC_ADDR_2, WORD_DESC_ADDR_3, WORD_DESC_COMMIT: begin
        is_staging = 1'b1;
      end
      default: begin
        write_known = 1'b0;
      end
    endcase
  end

  // Read-only and unknown addresses, and descriptor writes while one is busy, are ignored
  // with SLVERR.
  assign write_error = !write_known || (is_staging && desc_busy);
  assign write_apply = write_go && !write_error;
  assign write_control = write_apply && write_word == WORD_CONTROL;
  assign write_staging = write_apply && is_staging && write_word != WORD_DESC_COMMIT;
  assign write_commit = write_apply && write_word == WORD_DESC_COMMIT;
  assign write_dropped = write_apply && write_word == WORD_DROPPED;
  assign write_remote_errors = write_apply && write_word == WORD_REMOTE_ERRORS;

  // byte strobes merge into the old value

  logic [31:0] write_old_value;
  logic [31:0] write_new_value;

  always_comb begin
    case (write_word)
      WORD_CONTROL: write_old_value = {16'd0, cfg_idle_cycles};
      WORD_DESC_WINDOW: write_old_value = {24'd0, desc_window};
      WORD_DESC_CTRL_LO: write_old_value = desc_ctrl[31:0];
      WORD_DESC_CTRL_HI: write_old_value = desc_ctrl[63:32];
      WORD_DESC_ADDR_0: write_old_value = desc_addr[31:0];
      WORD_DESC_ADDR_1: write_old_value = desc_addr[63:32];
      WORD_DESC_ADDR_2: write_old_value = desc_addr[95:64];
      WORD_DESC_ADDR_3: write_old_value = desc_addr[127:96];
      default: write_old_value = '0;
    endcase
  end

  assign write_new_value = merge_bytes(write_old_value, write_data, write_strobe);

  // write response

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      bvalid_reg <= 1'b0;
      commit_wait <= 1'b0;
    end else if (write_commit) begin
      commit_wait <= 1'b1;
    end else if (commit_wait && !desc_busy) begin
      commit_wait <= 1'b0;
      bvalid_reg <= 1'b1;
    end else if (write_go) begin
      bvalid_reg <= 1'b1;
    end else if (cfg_axi_bready) begin
      bvalid_reg <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      bresp_reg <= RESP_OKAY;
    end else if (write_go) begin
      bresp_reg <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // control register

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_idle_cycles <= IDLE_CYCLES_RESET;
    end else if (write_control) begin
      cfg_idle_cycles <= write_new_value[15:0];
    end
  end

  // descriptor staging

  // A cfg reset clears the staging registers even under a descriptor write that the core
  // has started, so that write may take a cleared address word.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      desc_window <= '0;
      desc_ctrl <= '0;
      desc_addr <= '0;
    end else if (write_staging) begin
      case (write_word)
        WORD_DESC_WINDOW: desc_window <= write_new_value[7:0];
        WORD_DESC_CTRL_LO: desc_ctrl[31:0] <= write_new_value;
        WORD_DESC_CTRL_HI: desc_ctrl[63:32] <= write_new_value;
        WORD_DESC_ADDR_0: desc_addr[31:0] <= write_new_value;
        WORD_DESC_ADDR_1: desc_addr[63:32] <= write_new_value;
        WORD_DESC_ADDR_2: desc_addr[95:64] <= write_new_value;
        WORD_DESC_ADDR_3: desc_addr[127:96] <= write_new_value;
        default: begin
        end
      endcase
    end
  end

  // toggles to the core
  // They are cleared only by a reset of both domains, which the core's copies follow. A cfg
  // reset alone keeps them, so that the core never sees a change that no commit made.

  always_ff @(posedge cfg_clk) begin
    if (cfg_both_clear) begin
      desc_start_toggle <= 1'b0;
      stat_dropped_clear_toggle <= 1'b0;
      stat_errors_clear_toggle <= 1'b0;
    end else begin
      if (write_commit) begin
        desc_start_toggle <= !desc_start_toggle;
      end
      if (write_dropped) begin
        stat_dropped_clear_toggle <= !stat_dropped_clear_toggle;
      end
      if (write_remote_errors) begin
        stat_errors_clear_toggle <= !stat_errors_clear_toggle;
      end
    end
  end

  // read channel

  logic        arready_reg;
  logic        ar_held;
  logic [13:0] read_word;
  logic        ar_take;
  logic        read_go;
  logic        ar_held_next;
  logic        rvalid_reg;
  logic [31:0] rdata_reg;
  logic [1:0]  rresp_reg;

  assign cfg_axi_arready = arready_reg;
  assign cfg_axi_rvalid = rvalid_reg;
  assign cfg_axi_rdata = rdata_reg;
  assign cfg_axi_rresp = rresp_reg;

  assign ar_take = cfg_axi_arvalid && cfg_axi_arready;
  assign read_go = cfg_reset_n && ar_held && !rvalid_reg;
  assign ar_held_next = ar_take || (ar_held && !read_go);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      arready_reg <= 1'b0;
      ar_held <= 1'b0;
      rvalid_reg <= 1'b0;
    end else begin
      arready_reg <= !ar_held_next;
      ar_held <= ar_held_next;
      if (read_go) begin
        rvalid_reg <= 1'b1;
      end else if (cfg_axi_rready) begin
        rvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      read_word <= cfg_axi_araddr;
    end
  end

  // read decode
  // The status of the last remote error is read straight from its clk register, one clk
  // cycle before the cfg_clk edge that loads rdata_reg, since no cfg_clk flop was free for it.

  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {16'd0, cfg_idle_cycles};
      WORD_STATUS: read_value = {29'd0, epoch_captured, core_busy_captured, desc_busy};
      WORD_DROPPED: read_value = {16'd0, dropped_captured};
      WORD_OUTSTANDING: read_value = {16'd0, outstanding_captured};
      WORD_REMOTE_ERRORS: read_value = {14'd0, stat_remote_status, remote_errors_captured};
      WORD_DESC_WINDOW: read_value = {24'd0, desc_window};
      WORD_DESC_CTRL_LO: read_value = desc_ctrl[31:0];
      WORD_DESC_CTRL_HI: read_value = desc_ctrl[63:32];
      WORD_DESC_ADDR_0: read_value = desc_addr[31:0];
      WORD_DESC_ADDR_1: read_value = desc_addr[63:32];
      WORD_DESC_ADDR_2: read_value = desc_addr[95:64];
      WORD_DESC_ADDR_3: read_value = desc_addr[127:96];
      WORD_DESC_COMMIT: read_value = '0;
      default: read_error = 1'b1;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (read_go) begin
      rdata_reg <= read_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      rresp_reg <= RESP_OKAY;
    end else if (read_go) begin
      rresp_reg <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
