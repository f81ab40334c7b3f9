Release 1.4: bench of the ERROR_MASK register at 0x20 (interface description,
sections 3.1, 3.5 and 4), as the +error_mask option of the framing run, with
the mask in the STATUS and FRAME_ERRORS predictions of every run. Applied by
make after the release 1.2 patch to a copy of the released bench in
build/brb_top_eco/src.

--- a/tb/brb_tb.sv
+++ b/tb/brb_tb.sv
@@ -42,6 +42,7 @@
   localparam logic [7:0] ADDR_FILL_COLOR  = 8'h14;
   localparam logic [7:0] ADDR_STATUS      = 8'h18;
   localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h1C;
+  localparam logic [7:0] ADDR_ERROR_MASK   = 8'h20;
 
   localparam logic [31:0] ID_VALUE = 32'h4252_4200 | 32'(PYRAMID_LEVELS);
 
@@ -147,6 +148,7 @@
   bit    opt_figures;
   bit    opt_regmap;
   bit    opt_frame_errors;
+  bit    opt_error_mask;
   bit    opt_poll_status;
   bit    opt_ready_random;
   bit    opt_gaps;
@@ -309,6 +311,7 @@
   // ---------------------------------------------------------------------------
 
   logic [31:0] shadow [1:5];
+  logic [3:0]  mask_shadow;
 
   function automatic logic [31:0] reset_value(logic [7:0] address);
     case (address[7:2])
@@ -331,6 +334,34 @@
   function automatic void reset_shadow();
     for (int index = 1; index <= 5; index++)
       shadow[index] = reset_value(8'(index * 4));
+    mask_shadow = 4'h0;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Mask prediction
+  // ---------------------------------------------------------------------------
+
+  // Writes of ERROR_MASK and core resets in the order they finish, each with
+  // the window in which it takes effect
+  typedef struct packed {
+    logic [3:0] value;
+    longint     early;
+    longint     late;
+  } mask_change_t;
+
+  mask_change_t mask_changes [$];
+
+  // The mask bit of a lane through a window: 0 or 1, or -1 where a change of
+  // it may fall inside the window
+  function automatic int mask_over(int lane, longint early, longint late);
+    logic value;
+    value = 1'b0;
+    foreach (mask_changes[index])
+      if (mask_changes[index].late < early)
+        value = mask_changes[index].value[lane];
+      else if (mask_changes[index].early <= late && mask_changes[index].value[lane] != value)
+        return -1;
+    return int'(value);
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -348,6 +379,16 @@
 
   status_change_t status_changes [$];
 
+  // Whether a change of a framing bit happens: 1, or 0 for an error that the
+  // mask holds back, or -1 where that is not known
+  function automatic int change_state(int index, int lane);
+    int masked;
+    if (!status_changes[index].outcome)
+      return 1;
+    masked = mask_over(lane, status_changes[index].early, status_changes[index].late);
+    return (masked < 0) ? -1 : 1 - masked;
+  endfunction
+
   typedef struct packed {
     longint      request;
     longint      acknowledge;
@@ -365,21 +406,22 @@
     known      = 1;
     value      = 0;
     foreach (status_changes[index])
-      if (status_changes[index].mask[lane] && status_changes[index].early <= acknowledge)
+      if (status_changes[index].mask[lane] && status_changes[index].early <= acknowledge
+          && change_state(index, lane) != 0)
         if (last < 0 || status_changes[index].early >= last_early) begin
           last       = index;
           last_early = status_changes[index].early;
         end
     if (last < 0)
       return;
-    if (status_changes[last].late >= request) begin
+    if (status_changes[last].late >= request || change_state(last, lane) < 0) begin
       known = 0;
       return;
     end
     foreach (status_changes[index])
       if (index != last && status_changes[index].mask[lane] && status_changes[index].early <= acknowledge
           && status_changes[index].outcome != status_changes[last].outcome
-          && status_changes[index].late >= last_early) begin
+          && status_changes[index].late >= last_early && change_state(index, lane) != 0) begin
         known = 0;
         return;
       end
@@ -428,6 +470,7 @@
     longint clear_late;
     int     counted;
     int     open;
+    int     masked;
     start = performed_from(request, acknowledge);
     base  = 0;
     foreach (core_rises[index])
@@ -454,9 +497,10 @@
     foreach (count_errors[index])
       if (int'(count_errors[index].lane) == lane && count_errors[index].early >= base
           && count_errors[index].early < acknowledge && count_errors[index].late >= clear_early) begin
-        if (count_errors[index].early > clear_late && count_errors[index].late < start)
+        masked = mask_over(lane, count_errors[index].early, count_errors[index].late);
+        if (masked == 0 && count_errors[index].early > clear_late && count_errors[index].late < start)
           counted++;
-        else
+        else if (masked != 1)
           open++;
       end
     if (open != 0 && counted < 255) begin
@@ -490,6 +534,7 @@
           known[8 * lane +: 8] = {8{bit_known}};
           value[8 * lane +: 8] = count;
         end
+      6'd8:                         value = {28'h0000000, mask_shadow};
       default:                      value = 32'h0;
     endcase
   endfunction
@@ -605,6 +650,7 @@
     opt_figures      = $test$plusargs("figures");
     opt_regmap       = $test$plusargs("regmap");
     opt_frame_errors = $test$plusargs("frame_errors");
+    opt_error_mask   = $test$plusargs("error_mask");
     opt_poll_status  = $test$plusargs("poll_status");
     opt_ready_random = $test$plusargs("ready=random");
     opt_gaps         = $test$plusargs("gaps=random");
@@ -1025,6 +1071,10 @@
         status_changes.push_back('{mask: data[3:0], outcome: 1'b0, early: request, late: acknowledge});
       if (address[7:2] == 6'd7 && data[3:0] != 4'h0)
         count_clears.push_back('{mask: data[3:0], early: performed_from(request, acknowledge), late: acknowledge});
+      if (address[7:2] == 6'd8) begin
+        mask_shadow = data[3:0];
+        mask_changes.push_back('{value: data[3:0], early: performed_from(request, acknowledge), late: acknowledge});
+      end
       return;
     end
     predict_read(address, request, acknowledge, predicted, known);
@@ -1097,6 +1147,8 @@
     status_changes.push_back('{mask: 4'hF, outcome: 1'b0, early: core_fall_time,
                                late: core_rise_time + longint'(4000.0 * clk_period_ns)});
     core_rises.push_back(core_rise_time);
+    mask_changes.push_back('{value: 4'h0, early: core_fall_time,
+                             late: core_rise_time + longint'(4000.0 * clk_period_ns)});
     for (int lane = 0; lane < 4; lane++) begin
       frame_beats[lane] = 0;
       frame_skip[lane]  = 0;
@@ -1306,15 +1358,15 @@
   endtask
 
   // A reset of one domain once the stream driver sets count_reset_go, then
-  // a read of FRAME_ERRORS raised on the first falling edge of reg_clk after
-  // the reset ends
+  // a read of the item's address raised on the first falling edge of reg_clk
+  // after the reset ends
   bit count_reset_go = 0;
 
   task automatic count_reset_item(host_item_t item);
     longint released;
     string  what;
-    what = (item.scenario == 0) ? "first FRAME_ERRORS read after a core reset"
-                                : "first FRAME_ERRORS read after a register-port reset";
+    what = $sformatf("first read of %02h after a %0s", item.address,
+                     (item.scenario == 0) ? "core reset" : "register-port reset");
     wait (count_reset_go);
     count_reset_go = 0;
     if (item.scenario == 0) begin
@@ -1326,7 +1378,7 @@
       port_release();
       released = port_rise_time;
     end
-    reg_access(1'b0, ADDR_FRAME_ERRORS, 32'h0, what, 1, item.expect_value, 32'hFFFF_FFFF);
+    reg_access(1'b0, item.address, 32'h0, what, 1, item.expect_value, 32'hFFFF_FFFF);
     if (last_request - released >= longint'(1000.0 * reg_period_ns))
       report_error({what, ": the request was not raised in the first reg_clk cycle"});
     if (item.scenario == 0 && last_acknowledge < released)
@@ -1611,12 +1663,14 @@
       check_register(8'(index * 4), reset_value(8'(index * 4)), "reset value");
     check_register(ADDR_STATUS, 32'h0, "reset value");
     check_register(ADDR_FRAME_ERRORS, 32'h0, "reset value");
-    for (int address = 8'h20; address <= 8'hFC; address += 4)
+    check_register(ADDR_ERROR_MASK, 32'h0, "reset value");
+    for (int address = 8'h24; address <= 8'hFC; address += 4)
       if (address < 8'h40 || address % 16'h20 == 8'h1C)
         check_register(8'(address), 32'h0, "unmapped address");
-    write_register(8'h20, 32'hFFFF_FFFF);
+    write_register(8'h24, 32'hFFFF_FFFF);
     write_register(8'hFC, 32'hFFFF_FFFF);
-    check_register(8'h20, 32'h0, "unmapped address");
+    check_register(8'h24, 32'h0, "unmapped address");
+    check_register(ADDR_ERROR_MASK, 32'h0, "kept at writes to unmapped addresses");
     check_all_registers("after writes to unmapped addresses");
 
     // Read and write
@@ -1690,6 +1744,7 @@
   localparam int BURST_MARGIN = 4;
 
   int     counts_expected [4] = '{default: 0};
+  logic [3:0] mask_expected   = 4'h0;
   longint last_error_time     = 0;
 
   function automatic logic [31:0] count_word(int counts [4]);
@@ -1700,6 +1755,8 @@
   endfunction
 
   function automatic void count_added(int lane, int number);
+    if (mask_expected[lane])
+      return;
     counts_expected[lane] = (counts_expected[lane] + number > 255) ? 255 : counts_expected[lane] + number;
   endfunction
 
@@ -1919,6 +1976,181 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Error mask
+  // ---------------------------------------------------------------------------
+
+  task automatic set_error_mask(logic [31:0] data);
+    write_register(ADDR_ERROR_MASK, data);
+    mask_expected = data[3:0];
+  endtask
+
+  task automatic clear_records();
+    clear_counts(32'h0000_000F);
+    write_register(ADDR_STATUS, 32'h0000_000F);
+  endtask
+
+  // One error on a lane at a place of a burst as count_burst sends it, with
+  // an access raised at the same point as there. The offset is that of the
+  // access from the first error of such a burst.
+  task automatic mask_trial(int lane, int shift, int place, host_item_t item, string what,
+                            output longint offset);
+    longint error_time;
+    error_time = 0;
+    @(negedge reg_clk);
+    @(negedge clk);
+    fork
+      begin
+        repeat (shift + place) @(negedge clk);
+        send_error(lane);
+        error_time = last_error_time;
+      end
+      begin
+        repeat (2) @(negedge reg_clk);
+        host_wait(host_push(item, what));
+      end
+    join
+    offset = last_request - error_time + longint'(1000.0 * clk_period_ns) * place;
+  endtask
+
+  // A read in a burst finds the error that lands in the cycle of an access
+  // raised at that point. That error and the next one each meet a write that
+  // sets the mask bit and one that clears it, and then a masked error meets
+  // a clear of FRAME_ERRORS and of STATUS.
+  task automatic check_mask_same_cycle(int lane, int shift);
+    host_item_t  item;
+    logic [31:0] lane_bit;
+    longint      read_offset;
+    longint      offset;
+    int          seen;
+    bit          recorded;
+    string       what;
+    lane_bit = 32'(1 << lane);
+    set_error_mask(32'h0);
+    clear_records();
+    count_burst(lane, shift, 0, read_offset);
+    seen = int'(last_read_data[8 * lane +: 8]);
+    check_counts("count after a burst");
+    if (seen < BURST_MARGIN || seen > BURST_ERRORS - BURST_MARGIN)
+      report_error($sformatf("lane %0d shift %0d: the read saw %0d of %0d errors, not inside the burst", lane,
+                             shift, seen, BURST_ERRORS));
+
+    // Write of the mask in the cycle of the error and in the cycle before it
+    for (int place = seen; place <= seen + 1; place++)
+      for (int setting = 0; setting < 2; setting++) begin
+        what = $sformatf("lane %0d: mask %0s by a write %0s the error", lane, setting ? "set" : "cleared",
+                         (place == seen) ? "in the cycle of" : "one cycle before");
+        set_error_mask(setting ? 32'h0 : lane_bit);
+        clear_records();
+        item = access_item(1'b1, ADDR_ERROR_MASK, setting ? lane_bit : 32'h0);
+        mask_trial(lane, shift, place, item, what, offset);
+        mask_expected = setting ? lane_bit[3:0] : 4'h0;
+        recorded = (place == seen) == (setting == 1);
+        counts_expected[lane] = int'(recorded);
+        check_counts(what);
+        check_register(ADDR_STATUS, recorded ? lane_bit : 32'h0, what);
+        check_register(ADDR_ERROR_MASK, setting ? lane_bit : 32'h0, what);
+        if (offset != read_offset)
+          report_error($sformatf("%s: raised %0d ps into the burst, the read %0d ps", what, offset, read_offset));
+      end
+
+    // Clears in the cycle of a masked error
+    set_error_mask(32'h0);
+    send_errors(lane == 0 ? 3 : 0, lane == 1 ? 3 : 0, lane == 2 ? 3 : 0, lane == 3 ? 3 : 0);
+    set_error_mask(lane_bit);
+    check_counts("three errors before the mask was set");
+    what = $sformatf("lane %0d: FRAME_ERRORS cleared in the cycle of a masked error", lane);
+    mask_trial(lane, shift, seen, access_item(1'b1, ADDR_FRAME_ERRORS, lane_bit), what, offset);
+    counts_expected[lane] = 0;
+    check_counts(what);
+    check_register(ADDR_STATUS, lane_bit, "STATUS kept at a count clear");
+    if (offset != read_offset)
+      report_error($sformatf("%s: raised %0d ps into the burst, the read %0d ps", what, offset, read_offset));
+    what = $sformatf("lane %0d: STATUS cleared in the cycle of a masked error", lane);
+    mask_trial(lane, shift, seen, access_item(1'b1, ADDR_STATUS, lane_bit), what, offset);
+    check_register(ADDR_STATUS, 32'h0, what);
+    check_counts("counts kept at a STATUS clear");
+    if (offset != read_offset)
+      report_error($sformatf("%s: raised %0d ps into the burst, the read %0d ps", what, offset, read_offset));
+    set_error_mask(32'h0);
+  endtask
+
+  task automatic run_error_mask();
+    host_item_t  item;
+    logic [31:0] masks [6];
+    int          id;
+    $display("INFO %0.3f ns: error mask", $realtime);
+    if (longint'(1000.0 * reg_period_ns) % longint'(1000.0 * clk_period_ns) != 0 || opt_gaps)
+      report_error("the mask checks need reg_clk at a whole number of clk periods and no random gaps");
+    check_register(ADDR_ERROR_MASK, 32'h0, "reset value");
+    clear_records();
+
+    // Bits 31:4, address bits 1:0 and the address after it
+    set_error_mask(32'hFFFF_FFFF);
+    check_register(ADDR_ERROR_MASK, 32'h0000_000F, "bits 31:4 read 0");
+    write_register(ADDR_ERROR_MASK | 8'h3, 32'h5A5A_5A56);
+    mask_expected = 4'h6;
+    check_register(ADDR_ERROR_MASK | 8'h1, 32'h0000_0006, "address bits 1:0 ignored");
+    write_register(ADDR_ERROR_MASK + 8'h4, 32'hFFFF_FFFF);
+    check_register(ADDR_ERROR_MASK + 8'h4, 32'h0, "unmapped address");
+    check_register(ADDR_ERROR_MASK, 32'h0000_0006, "kept at a write to the next address");
+
+    // Each lane masked alone, then all four, then lane 2 unmasked
+    masks = '{32'h1, 32'h2, 32'h4, 32'h8, 32'hF, 32'hB};
+    foreach (masks[index]) begin
+      set_error_mask(masks[index]);
+      write_register(ADDR_STATUS, 32'h0000_000F);
+      send_errors(1, 2, 3, 4);
+      check_counts($sformatf("errors of every lane with the mask at %0h", masks[index]));
+      check_register(ADDR_STATUS, ~masks[index] & 32'h0000_000F, "errors of the unmasked lanes");
+    end
+    set_error_mask(32'h0);
+
+    // Mask writes and clears in the cycle of an error
+    for (int lane = 0; lane < 4; lane++)
+      check_mask_same_cycle(lane, lane);
+
+    // Core reset with the mask set while errors arrive, then a read of
+    // ERROR_MASK in the first cycle after it
+    clear_records();
+    set_error_mask(32'h0000_0005);
+    send_errors(2, 2, 2, 2);
+    check_counts("errors of lanes 1 and 3 counted");
+    item              = access_item(1'b0, ADDR_ERROR_MASK, 32'h0);
+    item.kind         = ITEM_COUNT_RESET;
+    item.scenario     = 0;
+    item.expect_value = 32'h0;
+    id = host_push(item, "core reset");
+    send_errors(5, 5, 5, 5);
+    count_reset_go = 1;
+    host_wait(id);
+    counts_expected = '{default: 0};
+    mask_expected   = 4'h0;
+    send_errors(1, 2, 3, 4);
+    check_counts("errors of every lane counted after a core reset");
+    check_register(ADDR_STATUS, 32'h0000_000F, "errors of every lane after a core reset");
+
+    // Register-port reset with the mask set while errors arrive, then a read
+    // of ERROR_MASK in the first cycle after it
+    clear_records();
+    set_error_mask(32'h0000_000A);
+    item.scenario     = 1;
+    item.expect_value = 32'h0000_000A;
+    id = host_push(item, "register-port reset");
+    send_errors(2, 2, 2, 2);
+    count_reset_go = 1;
+    wait (reg_rst_n === 1'b0);
+    send_errors(1, 3, 2, 1);
+    host_wait(id);
+    send_errors(1, 1, 1, 1);
+    check_counts("errors of lanes 0 and 2 counted after a register-port reset");
+    check_register(ADDR_STATUS, 32'h0000_0005, "errors of lanes 0 and 2 after a register-port reset");
+
+    set_error_mask(32'h0);
+    clear_records();
+    check_counts("records cleared");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Status polling
   // ---------------------------------------------------------------------------
 
@@ -1998,6 +2230,8 @@
       run_register_map();
     if (opt_frame_errors)
       run_frame_errors();
+    if (opt_error_mask)
+      run_error_mask();
 
     stream_active = 1;
     run_stream();
