--- orig/rtl/alr_blend.sv
+++ new/rtl/alr_blend.sv
@@ -14,7 +14,8 @@
   output logic        out_valid,
   output logic [3:0]  out_marker,
   output logic [19:0] out_hdr,
-  output logic        busy
+  output logic        busy,
+  output logic        spd_clip
 );
 
   // Scale the SPD sample and place the LPD sample in the zone
@@ -88,4 +89,7 @@
 
   assign busy = stage1_valid || stage2_valid || out_valid;
 
+  // Report a valid pixel whose scaled SPD sample is clipped to full scale
+  assign spd_clip = stage1_valid && (stage1_scaled[21:20] != 2'd0);
+
 endmodule
--- orig/rtl/alr_regs.sv
+++ new/rtl/alr_regs.sv
@@ -29,10 +29,11 @@
   input  logic [31:0] tab_rdata,
   input  logic [8:0]  pix_error_set,
   input  logic        pix_frame_sent,
-  input  logic [63:0] pix_gains
+  input  logic [63:0] pix_gains,
+  input  logic        pix_clip_set
 );
 
-  localparam logic [31:0] BLOCK_ID         = 32'h4148_0001;
+  localparam logic [31:0] BLOCK_ID         = 32'h4148_0101;
   localparam logic        LOOP_ENABLE_INIT = 1'b1;
   localparam logic [11:0] KNEE_INIT        = 12'hF00;
   localparam logic [15:0] DCG_RATIO_INIT   = 16'h1000;
@@ -56,6 +57,7 @@
 
   localparam logic [7:0]  PIX_ERRORS       = 8'h00;
   localparam logic [7:0]  FRAME_COUNT      = 8'h01;
+  localparam logic [7:0]  PIX_FLAGS        = 8'h02;
   localparam logic [7:0]  GAIN0            = 8'h04;
   localparam logic [7:0]  GAIN1            = 8'h05;
   localparam logic [7:0]  GAIN2            = 8'h06;
@@ -387,6 +389,7 @@
 
   logic [8:0]  pix_errors;
   logic [15:0] frame_count;
+  logic        spd_clipped;
 
   logic        staging_valid;
   logic        stage_loop_enable;
@@ -496,6 +499,7 @@
     case (tab_addr[7:0])
       PIX_ERRORS:  status_rdata = {23'd0, pix_errors};
       FRAME_COUNT: status_rdata = {16'd0, frame_count};
+      PIX_FLAGS:   status_rdata = {31'd0, spd_clipped};
       GAIN0:       status_rdata = {16'd0, pix_gains[15:0]};
       GAIN1:       status_rdata = {16'd0, pix_gains[31:16]};
       GAIN2:       status_rdata = {16'd0, pix_gains[47:32]};
@@ -528,6 +532,20 @@
     end
   end
 
+  // Hold the SPD clip flag until the host clears it
+  // A clipped pixel in the cycle of the clear sets the flag again.
+  logic clip_cleared;
+
+  assign clip_cleared = serve_status && tab_we && (tab_addr[7:0] == PIX_FLAGS) && tab_wdata[0];
+
+  always_ff @(posedge clk_pix or negedge pix_arst_n) begin
+    if (!pix_arst_n) begin
+      spd_clipped <= 1'b0;
+    end else begin
+      spd_clipped <= (spd_clipped && !clip_cleared) || pix_clip_set;
+    end
+  end
+
   // Copy the configuration into staging
   always_ff @(posedge clk_pix) begin
     if (serve && serve_copy) begin
--- orig/rtl/alrescha.sv
+++ new/rtl/alrescha.sv
@@ -84,6 +84,8 @@
   logic        pix_frame_sent;
   logic [63:0] pix_gains;
 
+  logic blend_spd_clip;
+
   alr_regs u_regs (
     .clk_reg         (clk_reg),
     .reg_arst_n      (reg_arst_n),
@@ -111,7 +113,8 @@
     .tab_rdata       (tab_rdata),
     .pix_error_set   (pix_error_set),
     .pix_frame_sent  (pix_frame_sent),
-    .pix_gains       (pix_gains)
+    .pix_gains       (pix_gains),
+    .pix_clip_set    (blend_spd_clip)
   );
 
   // Input stage
@@ -398,7 +401,8 @@
     .out_valid  (blend_valid),
     .out_marker (blend_marker),
     .out_hdr    (blend_hdr),
-    .busy       (blend_busy)
+    .busy       (blend_busy),
+    .spd_clip   (blend_spd_clip)
   );
 
   // Output stage
