Release 1.4: ERROR_MASK register at 0x20, which keeps the framing errors of
chosen lanes out of STATUS and FRAME_ERRORS (interface description, sections
3.1, 3.5 and 4). Applied by make after the release 1.2 patch to a copy of the
released sources in build/brb_top_eco/src.

--- a/rtl/brb_top_reg_file.sv
+++ b/rtl/brb_top_reg_file.sv
@@ -40,6 +40,7 @@
   localparam logic [5:0] INDEX_FILL_COLOR  = 6'd5;
   localparam logic [5:0] INDEX_STATUS      = 6'd6;
   localparam logic [5:0] INDEX_FRAME_ERRORS = 6'd7;
+  localparam logic [5:0] INDEX_ERROR_MASK   = 6'd8;
 
   localparam logic [31:0] ID_VALUE = {24'h425242, 8'(PYRAMID_LEVELS)};
 
@@ -52,6 +53,8 @@
   logic [3:0] error_clear;
   logic [3:0] count_clear;
   logic [3:0][7:0] frame_count;
+  logic [3:0] error_mask;
+  logic [3:0] recorded_error;
 
   assign write_valid = access_valid && access_write;
 
@@ -118,6 +121,21 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Error mask
+  // ---------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_mask <= 4'b0000;
+    end else if (write_valid && access_index == INDEX_ERROR_MASK) begin
+      error_mask <= access_wdata[3:0];
+    end
+  end
+
+  // A masked lane's errors reach neither STATUS nor its count
+  assign recorded_error = frame_error & ~error_mask;
+
+  // ---------------------------------------------------------------------------
   // Status
   // ---------------------------------------------------------------------------
 
@@ -128,7 +146,7 @@
     if (!rst_n) begin
       status_error <= 4'b0000;
     end else begin
-      status_error <= (status_error & ~error_clear) | frame_error;
+      status_error <= (status_error & ~error_clear) | recorded_error;
     end
   end
 
@@ -149,8 +167,8 @@
       if (!rst_n) begin
         frame_count[lane] <= 8'h00;
       end else if (count_clear[lane]) begin
-        frame_count[lane] <= {7'b0000000, frame_error[lane]};
-      end else if (frame_error[lane] && frame_count[lane] != 8'hFF) begin
+        frame_count[lane] <= {7'b0000000, recorded_error[lane]};
+      end else if (recorded_error[lane] && frame_count[lane] != 8'hFF) begin
         frame_count[lane] <= frame_count[lane] + 8'h01;
       end
     end
@@ -170,6 +188,7 @@
       INDEX_FILL_COLOR:  access_rdata = {2'b00, cfg_fill_color};
       INDEX_STATUS:      access_rdata = {24'h000000, status_busy, status_error};
       INDEX_FRAME_ERRORS: access_rdata = frame_count;
+      INDEX_ERROR_MASK:   access_rdata = {28'h0000000, error_mask};
       default:           access_rdata = '0;
     endcase
   end
