diff -ruN a/rtl/contagem_fma.sv b/rtl/contagem_fma.sv
--- a/rtl/contagem_fma.sv
+++ b/rtl/contagem_fma.sv
@@ -224,6 +224,7 @@
   logic         stat_epoch;
   logic [15:0]  stat_dropped;
   logic [15:0]  stat_remote_errors;
+  logic [1:0]   stat_remote_status;
   logic         tag_free_valid;
   logic [7:0]   tag_free;
   logic [20:0]  attr_read_data;
@@ -277,6 +278,7 @@
     .stat_epoch                (stat_epoch),
     .stat_dropped              (stat_dropped),
     .stat_remote_errors        (stat_remote_errors),
+    .stat_remote_status        (stat_remote_status),
     .stat_outstanding          (stat_outstanding)
   );
 
@@ -534,6 +536,7 @@
     .stat_epoch                (stat_epoch),
     .stat_dropped              (stat_dropped),
     .stat_remote_errors        (stat_remote_errors),
+    .stat_remote_status        (stat_remote_status),
     .stat_dropped_clear_toggle (stat_dropped_clear_toggle),
     .stat_errors_clear_toggle  (stat_errors_clear_toggle),
     .tag_alloc_valid           (tag_alloc_valid),
diff -ruN a/rtl/fma_cfg.sv b/rtl/fma_cfg.sv
--- a/rtl/fma_cfg.sv
+++ b/rtl/fma_cfg.sv
@@ -44,10 +44,11 @@
   input  logic         stat_epoch,
   input  logic [15:0]  stat_dropped,
   input  logic [15:0]  stat_remote_errors,
+  input  logic [1:0]   stat_remote_status,
   input  logic [15:0]  stat_outstanding
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h464D_4101;
+  localparam logic [31:0] ID_VALUE = 32'h464D_4111;
   localparam logic [15:0] IDLE_CYCLES_RESET = 16'd64;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -352,6 +353,8 @@
   end
 
   // read decode
+  // The status of the last remote error is read straight from its clk register, one clk
+  // cycle before the cfg_clk edge that loads rdata_reg, since no cfg_clk flop was free for it.
 
   logic [31:0] read_value;
   logic        read_error;
@@ -365,7 +368,7 @@
       WORD_STATUS: read_value = {29'd0, epoch_captured, core_busy_captured, desc_busy};
       WORD_DROPPED: read_value = {16'd0, dropped_captured};
       WORD_OUTSTANDING: read_value = {16'd0, outstanding_captured};
-      WORD_REMOTE_ERRORS: read_value = {16'd0, remote_errors_captured};
+      WORD_REMOTE_ERRORS: read_value = {14'd0, stat_remote_status, remote_errors_captured};
       WORD_DESC_WINDOW: read_value = {24'd0, desc_window};
       WORD_DESC_CTRL_LO: read_value = desc_ctrl[31:0];
       WORD_DESC_CTRL_HI: read_value = desc_ctrl[63:32];
diff -ruN a/rtl/fma_response.sv b/rtl/fma_response.sv
--- a/rtl/fma_response.sv
+++ b/rtl/fma_response.sv
@@ -22,6 +22,7 @@
   output logic         stat_epoch,
   output logic [15:0]  stat_dropped,
   output logic [15:0]  stat_remote_errors,
+  output logic [1:0]   stat_remote_status,
   input  logic         stat_dropped_clear_toggle,
   input  logic         stat_errors_clear_toggle,
 
@@ -391,4 +392,17 @@
     end
   end
 
+  // status of the last remote error
+  // The register is a spare flop without a reset pin, so the core reset clears it like the
+  // clearing write does.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stat_remote_status <= 2'd0;
+    end else if (errors_clear_seen != stat_errors_clear_toggle) begin
+      stat_remote_status <= 2'd0;
+    end else if (remote_error) begin
+      stat_remote_status <= head_status;
+    end
+  end
+
 endmodule
