diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 1aa1d32..5665fbb 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -13,6 +13,7 @@ module config_regs
   input  logic [11:0] cfg_addr,
   input  logic [23:0] cfg_data,
   input  logic        cfg_error,
+  input  logic        framing_error,
 
   // Readback to the statistics egress
   output logic        rb_valid,
@@ -73,11 +74,13 @@ module config_regs
   // Decode the write
   logic                 write;
   logic                 status_clear;
+  logic                 framing_clear;
   logic [STEP_BITS-1:0] step_written;
   logic [STEP_BITS-1:0] step_clamped;
 
   assign write = cfg_valid & (cfg_opcode == OPCODE_WRITE);
   assign status_clear = write & (cfg_addr == ADDR_STATUS) & cfg_data[0];
+  assign framing_clear = write & (cfg_addr == ADDR_STATUS) & cfg_data[1];
   assign step_written = cfg_data[STEP_BITS-1:0];
 
   always_comb begin
@@ -103,6 +106,19 @@ module config_regs
     end
   end
 
+  // Sticky reference framing error
+  logic framing_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      framing_q <= 1'b0;
+    end else if (framing_error) begin
+      framing_q <= 1'b1;
+    end else if (framing_clear) begin
+      framing_q <= 1'b0;
+    end
+  end
+
   // Readback address, shared by the read multiplexers
   logic [11:0]           read_addr_q;
   logic [7:0]            read_offset;
@@ -322,6 +338,7 @@ module config_regs
   logic [8:0]           read_left_q;
   logic [1:0]           read_step_q;
   logic [WORD_BITS-1:0] fetched_value_q;
+  logic                 fetched_framing_q;
   logic                 busy_q;
   logic                 rb_valid_q;
   logic                 rb_last_q;
@@ -384,6 +401,13 @@ module config_regs
     end
   end
 
+  // Take STATUS bit 1 beside the read multiplexer, which then keeps its frozen logic
+  always_ff @(posedge clk) begin
+    if (fetch) begin
+      fetched_framing_q <= framing_q & (read_addr_q == ADDR_STATUS);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (read_command) begin
       read_addr_q <= cfg_addr;
@@ -394,7 +418,7 @@ module config_regs
 
   always_ff @(posedge clk) begin
     if (rb_load) begin
-      rb_word_q <= {read_addr_q, fetched_value_q};
+      rb_word_q <= {read_addr_q, fetched_value_q[WORD_BITS-1:2], fetched_value_q[1] | fetched_framing_q, fetched_value_q[0]};
     end
   end
 
diff --git a/rtl/motion_search.sv b/rtl/motion_search.sv
index 39d8a65..2dab475 100644
--- a/rtl/motion_search.sv
+++ b/rtl/motion_search.sv
@@ -17,7 +17,10 @@ module motion_search
 
   // Motion records
   output logic        mo_valid,
-  output logic [63:0] mo_data
+  output logic [63:0] mo_data,
+
+  // Reference framing error
+  output logic        framing_error
 );
 
   // Gate the window store registers
@@ -75,7 +78,8 @@ module motion_search
     .pending_column (pending_column),
     .pending_slot   (pending_slot),
     .pending_block  (pending_block),
-    .pending_band   (pending_band)
+    .pending_band   (pending_band),
+    .framing_error  (framing_error)
   );
 
   // Sequence the search
diff --git a/rtl/pyramid_scaler.sv b/rtl/pyramid_scaler.sv
index ec00605..fe2a90d 100644
--- a/rtl/pyramid_scaler.sv
+++ b/rtl/pyramid_scaler.sv
@@ -98,6 +98,7 @@ module pyramid_scaler
   logic [23:0] cfg_data;
   logic        cfg_error;
   logic        readback_busy;
+  logic        framing_error;
 
   ingress u_ingress (
     .clk            (core_clk),
@@ -160,6 +161,7 @@ module pyramid_scaler
     .cfg_addr           (cfg_addr),
     .cfg_data           (cfg_data),
     .cfg_error          (cfg_error),
+    .framing_error      (framing_error),
     .rb_valid           (rb_valid),
     .rb_data            (rb_data),
     .rb_last            (rb_last),
@@ -418,8 +420,9 @@ module pyramid_scaler
     .ref_tlast  (ref_tlast),
     .ref_tvalid (ref_tvalid),
     .ref_tready (ref_tready),
-    .mo_valid   (mo_valid),
-    .mo_data    (mo_data)
+    .mo_valid      (mo_valid),
+    .mo_data       (mo_data),
+    .framing_error (framing_error)
   );
 
   // Pyramid egress
diff --git a/rtl/window_loader.sv b/rtl/window_loader.sv
index da719d4..bc54949 100644
--- a/rtl/window_loader.sv
+++ b/rtl/window_loader.sv
@@ -34,7 +34,10 @@ module window_loader
   output logic [1:0]  pending_column,
   output logic        pending_slot,
   output logic [2:0]  pending_block,
-  output logic [5:0]  pending_band
+  output logic [5:0]  pending_band,
+
+  // Reference framing error
+  output logic        framing_error
 );
 
   localparam logic [6:0] CURRENT_BASE = 7'd72;
@@ -262,10 +265,12 @@ module window_loader
     end
   end
 
-  // Check the framing
+  // Compare the framing with the block length
   always_ff @(posedge clk) begin
-    if (!rst && accept) begin
-      assert (ref_tlast == block_done);
+    if (rst) begin
+      framing_error <= 1'b0;
+    end else begin
+      framing_error <= accept & (ref_tlast != block_done);
     end
   end
 
