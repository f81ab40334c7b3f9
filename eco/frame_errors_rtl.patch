Release 1.2: FRAME_ERRORS register at 0x1C with per-lane counts of framing errors
(interface description, sections 3.1, 3.4 and 4). Applied by make to a copy of the
released sources in build/brb_top_eco/src.

--- a/rtl/brb_top_reg_file.sv
+++ b/rtl/brb_top_reg_file.sv
@@ -39,6 +39,7 @@
   localparam logic [5:0] INDEX_RADIUS_MAX  = 6'd4;
   localparam logic [5:0] INDEX_FILL_COLOR  = 6'd5;
   localparam logic [5:0] INDEX_STATUS      = 6'd6;
+  localparam logic [5:0] INDEX_FRAME_ERRORS = 6'd7;
 
   localparam logic [31:0] ID_VALUE = {24'h425242, 8'(PYRAMID_LEVELS)};
 
@@ -49,6 +50,8 @@
   logic [3:0] status_error;
   logic [3:0] status_busy;
   logic [3:0] error_clear;
+  logic [3:0] count_clear;
+  logic [3:0][7:0] frame_count;
 
   assign write_valid = access_valid && access_write;
 
@@ -134,6 +137,26 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Framing error counts
+  // ---------------------------------------------------------------------------
+
+  assign count_clear = (write_valid && access_index == INDEX_FRAME_ERRORS) ? access_wdata[3:0] : 4'b0000;
+
+  // Each lane counts the errors that set its status bit and stops at 255. A
+  // clear and a new error in the same cycle leave a count of 1.
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (!rst_n) begin
+        frame_count[lane] <= 8'h00;
+      end else if (count_clear[lane]) begin
+        frame_count[lane] <= {7'b0000000, frame_error[lane]};
+      end else if (frame_error[lane] && frame_count[lane] != 8'hFF) begin
+        frame_count[lane] <= frame_count[lane] + 8'h01;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Read
   // ---------------------------------------------------------------------------
 
@@ -146,6 +169,7 @@
       INDEX_RADIUS_MAX:  access_rdata = {16'h0000, cfg_radius_max};
       INDEX_FILL_COLOR:  access_rdata = {2'b00, cfg_fill_color};
       INDEX_STATUS:      access_rdata = {24'h000000, status_busy, status_error};
+      INDEX_FRAME_ERRORS: access_rdata = frame_count;
       default:           access_rdata = '0;
     endcase
   end
