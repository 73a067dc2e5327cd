--- a/rtl/sae_chain.sv
+++ b/rtl/sae_chain.sv
@@ -18,6 +18,7 @@
 
   output logic         ctrl_enable,
   output logic         err_clear,
+  output logic [5:0]   err_mask,
 
   output logic         blk_valid,
   output logic         blk_first,
@@ -71,6 +72,23 @@
 
   assign err_clear = cfg_hit & (cfg_address == 8'h01) & centre_data[16];
 
+  // Error mask (ERR_MASK). A write decides from the cycle in which its word is
+  // at the centre stage, the cycle in which an ERR_CLEAR write acts.
+  logic       mask_write;
+  logic [5:0] err_mask_reg;
+
+  assign mask_write = cfg_hit & (cfg_address == 8'h02);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      err_mask_reg <= 6'd0;
+    end else if (mask_write) begin
+      err_mask_reg <= centre_data[21:16];
+    end
+  end
+
+  assign err_mask = mask_write ? centre_data[21:16] : err_mask_reg;
+
   // Hand block words to the block stage
   assign blk_valid = capture_en & ctrl_enable & centre_valid & ~centre_cfg;
   assign blk_first = centre_first;
--- a/rtl/sae_engine.sv
+++ b/rtl/sae_engine.sv
@@ -62,6 +62,7 @@
   // Activation chain
   logic         ctrl_enable;
   logic         err_clear;
+  logic [5:0]   err_mask;
   logic         blk_valid;
   logic         blk_first;
   logic [255:0] blk_data;
@@ -81,6 +82,7 @@
     .act_out_data  (act_out_data),
     .ctrl_enable   (ctrl_enable),
     .err_clear     (err_clear),
+    .err_mask      (err_mask),
     .blk_valid     (blk_valid),
     .blk_first     (blk_first),
     .blk_data      (blk_data)
@@ -770,11 +772,14 @@
     .err_duplicate   (err_duplicate)
   );
 
-  // Hold the sticky error. A new error wins over the clear.
-  logic err_event;
-
-  assign err_event = err_overflow | err_framing | err_duplicate
-                   | err_dup_row | err_open_overflow | err_window;
+  // Hold the sticky error. A new error wins over the clear. ERR_MASK bit i
+  // keeps the i-th event of the interface page's Errors table off err.
+  logic [5:0] err_events;
+  logic       err_event;
+
+  assign err_events = {err_duplicate, err_window, err_open_overflow,
+                       err_dup_row, err_framing, err_overflow};
+  assign err_event  = |(err_events & ~err_mask);
 
   always_ff @(posedge clk) begin
     if (!spine_rst_n) begin
