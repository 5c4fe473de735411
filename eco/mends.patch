diff --git a/rtl/top/kvsu.sv b/rtl/top/kvsu.sv
index 468ae4d..595c55a 100644
--- a/rtl/top/kvsu.sv
+++ b/rtl/top/kvsu.sv
@@ -46,6 +46,7 @@ module kvsu (
   logic              core_ready;
   logic              axi_up;
   logic              axi_logic_rst_n;
+  logic              axi_response_rst_n;
 
   logic              beat_valid;
   logic [255:0]      beat_data;
@@ -95,16 +96,17 @@ module kvsu (
   logic [31:0]       readback_data;
 
   kvsu_reset_ctrl u_reset (
-    .clk             (clk),
-    .axi_clk         (axi_clk),
-    .rst_n           (rst_n),
-    .axi_rst_n       (axi_rst_n),
-    .core_rst_n      (core_rst_n),
-    .bank_rst_n      (bank_rst_n),
-    .core_up         (core_up),
-    .core_ready      (core_ready),
-    .axi_up          (axi_up),
-    .axi_logic_rst_n (axi_logic_rst_n)
+    .clk                (clk),
+    .axi_clk            (axi_clk),
+    .rst_n              (rst_n),
+    .axi_rst_n          (axi_rst_n),
+    .core_rst_n         (core_rst_n),
+    .bank_rst_n         (bank_rst_n),
+    .core_up            (core_up),
+    .core_ready         (core_ready),
+    .axi_up             (axi_up),
+    .axi_logic_rst_n    (axi_logic_rst_n),
+    .axi_response_rst_n (axi_response_rst_n)
   );
 
   kvsu_west_port u_west (
@@ -308,6 +310,7 @@ module kvsu (
   kvsu_axi_slave u_axi (
     .axi_clk         (axi_clk),
     .rst_n           (axi_logic_rst_n),
+    .response_rst_n  (axi_response_rst_n),
     .scan_en         (scan_en),
     .core_up         (core_up),
     .core_ready      (core_ready),
diff --git a/rtl/top/kvsu_axi_slave.sv b/rtl/top/kvsu_axi_slave.sv
index 53974c9..fba7ea8 100644
--- a/rtl/top/kvsu_axi_slave.sv
+++ b/rtl/top/kvsu_axi_slave.sv
@@ -1,6 +1,7 @@
 module kvsu_axi_slave (
   input  logic              axi_clk,
   input  logic              rst_n,
+  input  logic              response_rst_n,
   input  logic              scan_en,
   input  logic              core_up,
   input  logic              core_ready,
@@ -126,7 +127,6 @@ module kvsu_axi_slave (
       commit_wait <= '0;
       commit_toggle <= 1'b0;
       error_clear <= '0;
-      s_axi_bvalid <= 1'b0;
       s_axi_bresp <= OKAY;
     end else begin
       aw_held <= aw_held_next;
@@ -146,18 +146,25 @@ module kvsu_axi_slave (
         error_clear[i] <= write_issue & write_allowed & write_counter_hit & (write_address[3:0] == 4'(i));
       end
 
-      if (b_handshake) begin
-        s_axi_bvalid <= 1'b0;
-      end else if (write_issue & ~write_commit_hit) begin
-        s_axi_bvalid <= 1'b1;
+      if (write_issue & ~write_commit_hit) begin
         s_axi_bresp <= write_allowed ? OKAY : SLVERR;
       end else if (commit_wait[1]) begin
-        s_axi_bvalid <= 1'b1;
         s_axi_bresp <= write_fault_now ? SLVERR : OKAY;
       end
     end
   end
 
+  // write response valid, low from the first edge of an AXI reset
+  always_ff @(posedge axi_clk) begin
+    if (!response_rst_n || !rst_n) begin
+      s_axi_bvalid <= 1'b0;
+    end else if (b_handshake) begin
+      s_axi_bvalid <= 1'b0;
+    end else if ((write_issue & ~write_commit_hit) | commit_wait[1]) begin
+      s_axi_bvalid <= 1'b1;
+    end
+  end
+
   // registers written from AXI
   assign commit_index = write_data[7:0];
 
@@ -254,7 +261,6 @@ module kvsu_axi_slave (
       read_fault <= 1'b0;
       readback_wait <= '0;
       readback_toggle <= 1'b0;
-      s_axi_rvalid <= 1'b0;
       s_axi_rresp <= OKAY;
     end else begin
       read_held <= read_held_next;
@@ -267,18 +273,25 @@ module kvsu_axi_slave (
         readback_toggle <= ~readback_toggle;
       end
 
-      if (r_handshake) begin
-        s_axi_rvalid <= 1'b0;
-      end else if (read_issue & ~read_readback_hit) begin
-        s_axi_rvalid <= 1'b1;
+      if (read_issue & ~read_readback_hit) begin
         s_axi_rresp <= read_allowed ? OKAY : SLVERR;
       end else if (readback_wait[2]) begin
-        s_axi_rvalid <= 1'b1;
         s_axi_rresp <= read_fault_now ? SLVERR : OKAY;
       end
     end
   end
 
+  // read response valid, low from the first edge of an AXI reset
+  always_ff @(posedge axi_clk) begin
+    if (!response_rst_n || !rst_n) begin
+      s_axi_rvalid <= 1'b0;
+    end else if (r_handshake) begin
+      s_axi_rvalid <= 1'b0;
+    end else if ((read_issue & ~read_readback_hit) | readback_wait[2]) begin
+      s_axi_rvalid <= 1'b1;
+    end
+  end
+
   always_ff @(posedge axi_clk) begin
     if (read_issue & ~read_readback_hit) begin
       s_axi_rdata <= read_allowed ? register_value : '0;
diff --git a/rtl/top/kvsu_desc_queue.sv b/rtl/top/kvsu_desc_queue.sv
index 28203f4..71cd54a 100644
--- a/rtl/top/kvsu_desc_queue.sv
+++ b/rtl/top/kvsu_desc_queue.sv
@@ -92,15 +92,9 @@ module kvsu_desc_queue (
   end
 
   // last accepted start
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      last_valid <= 1'b0;
-    end else if (sync_load) begin
-      last_valid <= 1'b0;
-    end else if (enqueue) begin
-      last_valid <= 1'b1;
-    end
-  end
+  // It binds only while its stream is queued. Once that stream has started the queue is empty,
+  // and the lead rule alone keeps a new start after it, however long ago that was.
+  assign last_valid = count != 4'd0;
 
   kvsu_clock_gate u_last_gate (
     .clk       (clk),
diff --git a/rtl/top/kvsu_reset_ctrl.sv b/rtl/top/kvsu_reset_ctrl.sv
index 4e0bfcb..4d7e987 100644
--- a/rtl/top/kvsu_reset_ctrl.sv
+++ b/rtl/top/kvsu_reset_ctrl.sv
@@ -8,7 +8,8 @@ module kvsu_reset_ctrl (
   output logic       core_up,
   output logic       core_ready,
   output logic       axi_up,
-  output logic       axi_logic_rst_n
+  output logic       axi_logic_rst_n,
+  output logic       axi_response_rst_n
 );
 
   logic       core_sync_n;
@@ -38,11 +39,16 @@ module kvsu_reset_ctrl (
     .rst_n_sync  (axi_sync_n)
   );
 
+  // The AXI logic is reset at the third axi_clk edge, so that a reset tears no descriptor write.
+  // The response valids are cleared from the synchronizer at the first, as AXI requires them low
+  // during reset.
   always_ff @(posedge axi_clk) begin
     axi_up <= axi_sync_n;
     axi_logic_rst_n <= axi_up;
   end
 
+  assign axi_response_rst_n = axi_sync_n;
+
   // ready hold after a core reset
   always_ff @(posedge axi_clk) begin
     core_up_history <= {core_up_history[0], core_up};
