Release 1.2: bench of the FRAME_ERRORS register at 0x1C (interface description,
sections 3.1, 3.4 and 4), as the +frame_errors option of the framing run, and
its reads of 0x1C in every run. Applied by make to a copy of the released bench
in build/brb_top_eco/src.

--- a/tb/brb_tb.sv
+++ b/tb/brb_tb.sv
@@ -41,6 +41,7 @@ module brb_tb;
   localparam logic [7:0] ADDR_RADIUS_MAX  = 8'h10;
   localparam logic [7:0] ADDR_FILL_COLOR  = 8'h14;
   localparam logic [7:0] ADDR_STATUS      = 8'h18;
+  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h1C;
 
   localparam logic [31:0] ID_VALUE = 32'h4252_4200 | 32'(PYRAMID_LEVELS);
 
@@ -50,9 +51,10 @@ module brb_tb;
   localparam int EVENT_REG_RESET  = 4;
   localparam int EVENT_BOUNDARY   = 5;
 
-  localparam int ITEM_ACCESS     = 0;
-  localparam int ITEM_CORE_RESET = 1;
-  localparam int ITEM_REG_RESET  = 2;
+  localparam int ITEM_ACCESS      = 0;
+  localparam int ITEM_CORE_RESET  = 1;
+  localparam int ITEM_REG_RESET   = 2;
+  localparam int ITEM_COUNT_RESET = 3;
 
   // Access state at a core reset, one per row of the reset rules
   localparam int CORE_IDLE          = 0;
@@ -144,6 +146,7 @@ module brb_tb;
   int    seed;
   bit    opt_figures;
   bit    opt_regmap;
+  bit    opt_frame_errors;
   bit    opt_poll_status;
   bit    opt_ready_random;
   bit    opt_gaps;
@@ -167,8 +170,12 @@ module brb_tb;
       $display("ERROR further messages are not printed");
   endfunction
 
+  // Inside an expression, $realtime gives whole ns in Verilator, so it is
+  // read into a real first.
   function automatic longint now_ps();
-    return longint'($realtime * 1000.0);
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
   endfunction
 
   function automatic logic [31:0] xorshift(logic [31:0] state);
@@ -379,10 +386,91 @@ module brb_tb;
     value = status_changes[last].outcome;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Count prediction
+  // ---------------------------------------------------------------------------
+
+  // Framing errors, clears of FRAME_ERRORS and the ends of core resets, each
+  // with the window in which it takes effect
+  typedef struct packed {
+    logic [1:0] lane;
+    longint     early;
+    longint     late;
+  } count_error_t;
+
+  typedef struct packed {
+    logic [3:0] mask;
+    longint     early;
+    longint     late;
+  } count_clear_t;
+
+  count_error_t count_errors [$];
+  count_clear_t count_clears [$];
+  longint       core_rises   [$];
+
+  // An access still open when a core reset ends is performed after it.
+  function automatic longint performed_from(longint request, longint acknowledge);
+    longint start;
+    start = request;
+    foreach (core_rises[index])
+      if (core_rises[index] > start && core_rises[index] <= acknowledge)
+        start = core_rises[index];
+    return start;
+  endfunction
+
+  // A core reset lasts far longer than the framing latency, so every error
+  // accepted before it ends is lost with it.
+  function automatic void predict_count(int lane, longint request, longint acknowledge,
+                                        output bit known, output logic [7:0] value);
+    longint start;
+    longint base;
+    longint clear_early;
+    longint clear_late;
+    int     counted;
+    int     open;
+    start = performed_from(request, acknowledge);
+    base  = 0;
+    foreach (core_rises[index])
+      if (core_rises[index] <= start && core_rises[index] > base)
+        base = core_rises[index];
+    known       = 1;
+    value       = 8'h00;
+    clear_early = base;
+    clear_late  = base;
+    foreach (count_clears[index])
+      if (count_clears[index].mask[lane] && count_clears[index].late >= base
+          && count_clears[index].early <= acknowledge) begin
+        if (count_clears[index].late >= start) begin
+          known = 0;
+          return;
+        end
+        if (count_clears[index].early > clear_early)
+          clear_early = count_clears[index].early;
+        if (count_clears[index].late > clear_late)
+          clear_late = count_clears[index].late;
+      end
+    counted = 0;
+    open    = 0;
+    foreach (count_errors[index])
+      if (int'(count_errors[index].lane) == lane && count_errors[index].early >= base
+          && count_errors[index].early < acknowledge && count_errors[index].late >= clear_early) begin
+        if (count_errors[index].early > clear_late && count_errors[index].late < start)
+          counted++;
+        else
+          open++;
+      end
+    if (open != 0 && counted < 255) begin
+      known = 0;
+      return;
+    end
+    value = (counted > 255) ? 8'hFF : 8'(counted);
+  endfunction
+
   function automatic void predict_read(logic [7:0] address, longint request, longint acknowledge,
                                        output logic [31:0] value, output logic [31:0] known);
-    bit bit_known;
-    bit bit_value;
+    bit         bit_known;
+    bit         bit_value;
+    logic [7:0] count;
     value = 32'h0;
     known = 32'hFFFF_FFFF;
     case (address[7:2])
@@ -396,6 +484,12 @@ module brb_tb;
           value[lane] = bit_value;
         end
       end
+      6'd7:
+        for (int lane = 0; lane < 4; lane++) begin
+          predict_count(lane, request, acknowledge, bit_known, count);
+          known[8 * lane +: 8] = {8{bit_known}};
+          value[8 * lane +: 8] = count;
+        end
       default:                      value = 32'h0;
     endcase
   endfunction
@@ -463,6 +557,7 @@ module brb_tb;
       frame_errors[lane]++;
       status_changes.push_back('{mask: 4'(1 << lane), outcome: 1'b1,
                                  early: accepted, late: accepted + longint'(3000.0 * clk_period_ns)});
+      count_errors.push_back('{lane: 2'(lane), early: accepted, late: accepted + longint'(3000.0 * clk_period_ns)});
       frame_skip[lane]  = !last;
       frame_beats[lane] = 0;
     end
@@ -509,6 +604,7 @@ module brb_tb;
     end
     opt_figures      = $test$plusargs("figures");
     opt_regmap       = $test$plusargs("regmap");
+    opt_frame_errors = $test$plusargs("frame_errors");
     opt_poll_status  = $test$plusargs("poll_status");
     opt_ready_random = $test$plusargs("ready=random");
     opt_gaps         = $test$plusargs("gaps=random");
@@ -542,6 +638,7 @@ module brb_tb;
   bit     await_ready         = 0;
   longint core_fall_time      = 0;
   longint core_rise_time      = 0;
+  longint port_rise_time      = 0;
 
   // Outputs may come from registers with a synchronous reset, so the checks
   // start at the second rising edge that sees the reset. Nothing is judged
@@ -905,6 +1002,12 @@ module brb_tb;
     reg_phase = PHASE_IDLE;
   endtask
 
+  // The last finished access, for the count checks
+  longint      last_request     = 0;
+  longint      last_acknowledge = 0;
+  logic [31:0] last_read_data   = '0;
+  logic [31:0] last_read_known  = '0;
+
   // Bookkeeping and checks of a finished access
   function automatic void access_done(logic write, logic [7:0] address, logic [31:0] data,
                                       logic [31:0] read_data, longint request, longint acknowledge,
@@ -913,14 +1016,20 @@ module brb_tb;
     logic [31:0] predicted;
     logic [31:0] known;
     status_read_t status_read;
+    last_request     = request;
+    last_acknowledge = acknowledge;
     if (write) begin
       if (write_mask(address) != 0)
         shadow[address[4:2]] = data & write_mask(address);
       if (address[7:2] == 6'd6 && data[3:0] != 4'h0)
         status_changes.push_back('{mask: data[3:0], outcome: 1'b0, early: request, late: acknowledge});
+      if (address[7:2] == 6'd7 && data[3:0] != 4'h0)
+        count_clears.push_back('{mask: data[3:0], early: performed_from(request, acknowledge), late: acknowledge});
       return;
     end
     predict_read(address, request, acknowledge, predicted, known);
+    last_read_data  = read_data;
+    last_read_known = known;
     if (((read_data ^ predicted) & known) != 0)
       report_error($sformatf("%s: read of %02h returned %08h, expected %08h in bits %08h", what, address,
                              read_data, predicted, known));
@@ -987,6 +1096,7 @@ module brb_tb;
     last_progress  = now_ps();
     status_changes.push_back('{mask: 4'hF, outcome: 1'b0, early: core_fall_time,
                                late: core_rise_time + longint'(4000.0 * clk_period_ns)});
+    core_rises.push_back(core_rise_time);
     for (int lane = 0; lane < 4; lane++) begin
       frame_beats[lane] = 0;
       frame_skip[lane]  = 0;
@@ -1008,8 +1118,9 @@ module brb_tb;
   task automatic port_release();
     repeat (4) @(posedge reg_clk);
     #(reg_period_ns * 0.4);
-    reg_rst_n     = 1'b1;
-    last_progress = now_ps();
+    reg_rst_n      = 1'b1;
+    port_rise_time = now_ps();
+    last_progress  = now_ps();
   endtask
 
   task automatic host_initial_reset();
@@ -1194,6 +1305,34 @@ module brb_tb;
     reg_read_expect(ADDR_RADIUS_MAX, shadow[4], what);
   endtask
 
+  // A reset of one domain once the stream driver sets count_reset_go, then
+  // a read of FRAME_ERRORS raised on the first falling edge of reg_clk after
+  // the reset ends
+  bit count_reset_go = 0;
+
+  task automatic count_reset_item(host_item_t item);
+    longint released;
+    string  what;
+    what = (item.scenario == 0) ? "first FRAME_ERRORS read after a core reset"
+                                : "first FRAME_ERRORS read after a register-port reset";
+    wait (count_reset_go);
+    count_reset_go = 0;
+    if (item.scenario == 0) begin
+      core_assert();
+      core_release();
+      released = core_rise_time;
+    end else begin
+      port_assert();
+      port_release();
+      released = port_rise_time;
+    end
+    reg_access(1'b0, ADDR_FRAME_ERRORS, 32'h0, what, 1, item.expect_value, 32'hFFFF_FFFF);
+    if (last_request - released >= longint'(1000.0 * reg_period_ns))
+      report_error({what, ": the request was not raised in the first reg_clk cycle"});
+    if (item.scenario == 0 && last_acknowledge < released)
+      report_error({what, ": acknowledged before the core reset ended"});
+  endtask
+
   initial begin : host
     host_item_t item;
     string      label;
@@ -1204,8 +1343,9 @@ module brb_tb;
         item  = host_queue.pop_front();
         label = host_labels.pop_front();
         case (item.kind)
-          ITEM_CORE_RESET: core_reset_item(item);
-          ITEM_REG_RESET:  port_reset_item(item);
+          ITEM_CORE_RESET:  core_reset_item(item);
+          ITEM_REG_RESET:   port_reset_item(item);
+          ITEM_COUNT_RESET: count_reset_item(item);
           default:
             reg_access(item.write, item.address, item.data, label, item.check, item.expect_value,
                        item.expect_mask);
@@ -1470,12 +1610,13 @@ module brb_tb;
     for (int index = 1; index <= 5; index++)
       check_register(8'(index * 4), reset_value(8'(index * 4)), "reset value");
     check_register(ADDR_STATUS, 32'h0, "reset value");
-    for (int address = 8'h1C; address <= 8'hFC; address += 4)
+    check_register(ADDR_FRAME_ERRORS, 32'h0, "reset value");
+    for (int address = 8'h20; address <= 8'hFC; address += 4)
       if (address < 8'h40 || address % 16'h20 == 8'h1C)
         check_register(8'(address), 32'h0, "unmapped address");
-    write_register(8'h1C, 32'hFFFF_FFFF);
+    write_register(8'h20, 32'hFFFF_FFFF);
     write_register(8'hFC, 32'hFFFF_FFFF);
-    check_register(8'h1C, 32'h0, "unmapped address");
+    check_register(8'h20, 32'h0, "unmapped address");
     check_all_registers("after writes to unmapped addresses");
 
     // Read and write
@@ -1498,6 +1639,13 @@ module brb_tb;
       send_single_beat(2'(lane), 1'b1);
     repeat (8) @(negedge clk);
     check_register(ADDR_STATUS, 32'h0000_000F, "framing error set");
+    check_register(ADDR_FRAME_ERRORS, 32'h0101_0101, "framing error counted");
+    check_register(8'h1F, 32'h0101_0101, "address bits 1:0 ignored");
+    check_register(8'h3C, 32'h0, "unmapped address");
+    check_register(8'hFC, 32'h0, "unmapped address");
+    write_register(ADDR_FRAME_ERRORS, 32'h0000_0005);
+    check_register(ADDR_FRAME_ERRORS, 32'h0100_0100, "count cleared by a write of 1");
+    check_register(ADDR_STATUS, 32'h0000_000F, "STATUS kept at a count clear");
     write_register(ADDR_STATUS, 32'h0000_0001);
     check_register(ADDR_STATUS, 32'h0000_000E, "write 1 to clear");
     write_register(ADDR_STATUS, 32'h0000_00F6);
@@ -1506,6 +1654,7 @@ module brb_tb;
     check_register(ADDR_STATUS, 32'h0000_0008, "write 0 keeps the bit");
     write_register(ADDR_STATUS, 32'h0000_0008);
     check_register(ADDR_STATUS, 32'h0000_0000, "write 1 to clear");
+    check_register(ADDR_FRAME_ERRORS, 32'h0100_0100, "counts kept at a STATUS clear");
 
     // A framing error is sent at every offset across one clearing write, so
     // one of them meets the clear in the same cycle. The port cannot show
@@ -1524,12 +1673,251 @@ module brb_tb;
     end
     write_register(ADDR_STATUS, 32'h0000_000F);
     check_register(ADDR_STATUS, 32'h0, "cleared after the sweep");
+    check_register(ADDR_FRAME_ERRORS, 32'h0D0C_0D0C, "counted through the sweep");
+    write_register(ADDR_FRAME_ERRORS, 32'h0000_000F);
 
     for (int index = 1; index <= 5; index++)
       write_register(8'(index * 4), reset_value(8'(index * 4)));
     check_all_registers("restored");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Framing error counts
+  // ---------------------------------------------------------------------------
+
+  localparam int BURST_ERRORS = 60;
+  localparam int BURST_SHIFTS = 4;
+  localparam int BURST_MARGIN = 4;
+
+  int     counts_expected [4] = '{default: 0};
+  longint last_error_time     = 0;
+
+  function automatic logic [31:0] count_word(int counts [4]);
+    logic [31:0] word;
+    for (int lane = 0; lane < 4; lane++)
+      word[8 * lane +: 8] = (counts[lane] > 255) ? 8'hFF : 8'(counts[lane]);
+    return word;
+  endfunction
+
+  function automatic void count_added(int lane, int number);
+    counts_expected[lane] = (counts_expected[lane] + number > 255) ? 255 : counts_expected[lane] + number;
+  endfunction
+
+  task automatic send_error(int lane);
+    longint accepted;
+    drive_beat(192'h0, 2'(lane), 1'b1, accepted);
+    track_beat(-1, 2'(lane), 1'b1, accepted, 1);
+    count_added(lane, 1);
+    last_error_time = accepted;
+  endtask
+
+  // Single-beat tiles with TLAST, one a clock, the lanes taken in turn
+  task automatic send_errors(int lane0, int lane1, int lane2, int lane3);
+    int left [4];
+    left = '{lane0, lane1, lane2, lane3};
+    while (left[0] + left[1] + left[2] + left[3] > 0)
+      for (int lane = 0; lane < 4; lane++)
+        if (left[lane] > 0) begin
+          send_error(lane);
+          left[lane]--;
+        end
+  endtask
+
+  // Beats of one tile, with TLAST on beat last_beat alone
+  task automatic send_tile_beats(int lane, int beats, int last_beat);
+    for (int beat = 1; beat <= beats; beat++)
+      send_single_beat(2'(lane), beat == last_beat);
+  endtask
+
+  // The wait lets the last error land, which takes at most four cycles.
+  task automatic check_counts(string what);
+    repeat (8) @(negedge clk);
+    check_register(ADDR_FRAME_ERRORS, count_word(counts_expected), what);
+  endtask
+
+  task automatic clear_counts(logic [31:0] data);
+    write_register(ADDR_FRAME_ERRORS, data);
+    for (int lane = 0; lane < 4; lane++)
+      if (data[lane])
+        counts_expected[lane] = 0;
+  endtask
+
+  task automatic read_counts(output logic [31:0] value);
+    host_wait(host_push(access_item(1'b0, ADDR_FRAME_ERRORS, 32'h0), "FRAME_ERRORS read"));
+    value = last_read_data;
+  endtask
+
+  // A burst of BURST_ERRORS errors on one lane, one a clock, with a read or a
+  // clear raised at a fixed point of it. The burst starts on a clk edge and
+  // the request on a reg_clk edge, each a fixed time after the falling edge
+  // of reg_clk that starts the trial. With reg_clk locked to clk, a read and
+  // a clear of the same shift are then performed in the same cycle.
+  task automatic count_burst(int lane, int shift, bit clear, output longint offset);
+    host_item_t item;
+    longint     first;
+    string      what;
+    what  = $sformatf("FRAME_ERRORS %0s in a burst on lane %0d, shift %0d", clear ? "clear" : "read", lane,
+                      shift);
+    item  = access_item(clear, ADDR_FRAME_ERRORS, clear ? 32'(1 << lane) : 32'h0);
+    first = 0;
+    @(negedge reg_clk);
+    @(negedge clk);
+    fork
+      begin
+        repeat (shift) @(negedge clk);
+        for (int index = 0; index < BURST_ERRORS; index++) begin
+          send_error(lane);
+          if (index == 0)
+            first = last_error_time;
+        end
+      end
+      begin
+        repeat (2) @(negedge reg_clk);
+        host_wait(host_push(item, what));
+      end
+    join
+    offset = last_request - first;
+    if (last_error_time - first != longint'(1000.0 * clk_period_ns) * (BURST_ERRORS - 1))
+      report_error({what, ": the burst was not taken one beat a clock"});
+    if (first + longint'(1000.0 * clk_period_ns) * BURST_MARGIN > last_request
+        || last_acknowledge + longint'(1000.0 * clk_period_ns) * BURST_MARGIN > last_error_time)
+      report_error({what, ": the access does not lie inside the burst"});
+    if (clear)
+      counts_expected[lane] = 0;
+  endtask
+
+  // A clear and an error in the same cycle leave 1. The burst covers the
+  // access, so one of its errors lands in the cycle of the access for at
+  // least one of four shifts whatever the framing latency. A read at that
+  // point sees the errors before that cycle, so a clear there must leave
+  // exactly the rest of them.
+  task automatic check_same_cycle(int lane);
+    longint      read_offset;
+    longint      clear_offset;
+    logic [31:0] value;
+    int          seen;
+    int          left;
+    for (int shift = 0; shift < BURST_SHIFTS; shift++) begin
+      clear_counts(32'(1 << lane));
+      check_counts("count cleared before a burst");
+
+      count_burst(lane, shift, 0, read_offset);
+      seen = int'(last_read_data[8 * lane +: 8]);
+      check_counts("count after a burst");
+
+      count_burst(lane, shift, 1, clear_offset);
+      repeat (8) @(negedge clk);
+      read_counts(value);
+      left = int'(value[8 * lane +: 8]);
+      $display("INFO lane %0d shift %0d: a read in the burst saw %0d of %0d errors, a clear there left %0d",
+               lane, shift, seen, BURST_ERRORS, left);
+
+      if (clear_offset != read_offset)
+        report_error($sformatf("lane %0d shift %0d: read raised %0d ps into the burst, clear %0d ps, so no check",
+                               lane, shift, read_offset, clear_offset));
+      if (seen < BURST_MARGIN || seen > BURST_ERRORS - BURST_MARGIN)
+        report_error($sformatf("lane %0d shift %0d: the read saw %0d of %0d errors, not inside the burst", lane,
+                               shift, seen, BURST_ERRORS));
+      if (seen + left != BURST_ERRORS)
+        report_error($sformatf("lane %0d shift %0d: a clear left %0d, a read there saw %0d of %0d, expected %0d",
+                               lane, shift, left, seen, BURST_ERRORS, BURST_ERRORS - seen));
+      counts_expected[lane] = left;
+      if (value != count_word(counts_expected))
+        report_error($sformatf("lane %0d shift %0d: FRAME_ERRORS read %08h, the other lanes expected %08h", lane,
+                               shift, value, count_word(counts_expected)));
+    end
+  endtask
+
+  task automatic run_frame_errors();
+    host_item_t item;
+    int         planned [4];
+    int         id;
+    bit         locked;
+    $display("INFO %0.3f ns: framing error counts", $realtime);
+    locked = longint'(1000.0 * reg_period_ns) % longint'(1000.0 * clk_period_ns) == 0;
+    if (opt_gaps)
+      report_error("the count checks need a stream without random gaps");
+    if (!locked)
+      report_error("the same-cycle count check needs reg_clk at a whole number of clk periods");
+    check_counts("count reset value");
+
+    // Every lane, with distinct counts
+    send_errors(2, 5, 9, 14);
+    check_counts("counts of every lane");
+    send_tile_beats(1, 700, 700);
+    count_added(1, 1);
+    send_tile_beats(3, TILE_BEATS + 1, TILE_BEATS + 1);
+    count_added(3, 1);
+    check_counts("early TLAST and beat 1024 without TLAST counted");
+    clear_counts(32'hFFFF_FFF0);
+    check_counts("write without clear bits");
+    write_register(ADDR_STATUS, 32'h0000_000F);
+    check_counts("counts kept at a STATUS clear");
+
+    // One lane cleared while the others count
+    for (int lane = 0; lane < 4; lane++) begin
+      fork
+        clear_counts(32'hFFFF_FF00 | 32'(1 << lane));
+        send_errors(lane == 0 ? 0 : 10, lane == 1 ? 0 : 10, lane == 2 ? 0 : 10, lane == 3 ? 0 : 10);
+      join
+      check_counts($sformatf("lane %0d cleared while the others counted", lane));
+    end
+
+    // Stop at 255
+    clear_counts(32'h0000_000F);
+    check_counts("counts cleared");
+    send_errors(254, 254, 254, 254);
+    check_counts("254 errors");
+    send_errors(1, 1, 1, 1);
+    check_counts("255 errors");
+    send_errors(1, 1, 1, 1);
+    check_counts("256 errors");
+    send_errors(50, 50, 50, 50);
+    check_counts("306 errors");
+    clear_counts(32'h0000_0002);
+    send_errors(0, 2, 0, 0);
+    check_counts("counting again after a clear at 255");
+
+    // Clear and error in the same cycle
+    if (locked && !opt_gaps)
+      for (int lane = 0; lane < 4; lane++)
+        check_same_cycle(lane);
+
+    // Core reset while errors arrive, then a read in the first cycle after it
+    send_errors(3, 1, 4, 1);
+    check_counts("counts before a core reset");
+    item          = access_item(1'b0, ADDR_FRAME_ERRORS, 32'h0);
+    item.kind     = ITEM_COUNT_RESET;
+    item.scenario = 0;
+    id = host_push(item, "core reset");
+    send_errors(5, 5, 5, 5);
+    count_reset_go = 1;
+    host_wait(id);
+    counts_expected = '{default: 0};
+    send_errors(6, 2, 8, 3);
+    check_counts("counting after a core reset");
+
+    // Register-port reset while errors arrive, then a read in the first cycle
+    // after it. The errors sent during the reset have landed before it ends.
+    planned = counts_expected;
+    planned[0] += 2 + 1;
+    planned[1] += 2 + 3;
+    planned[2] += 2 + 2;
+    planned[3] += 2 + 1;
+    item.scenario     = 1;
+    item.expect_value = count_word(planned);
+    id = host_push(item, "register-port reset");
+    send_errors(2, 2, 2, 2);
+    count_reset_go = 1;
+    wait (reg_rst_n === 1'b0);
+    send_errors(1, 3, 2, 1);
+    host_wait(id);
+    counts_expected = planned;
+    if (last_error_time + longint'(1000.0 * clk_period_ns) * BURST_MARGIN >= port_rise_time)
+      report_error("the errors sent during the register-port reset did not land before it ended");
+    check_counts("counting after a register-port reset");
+  endtask
+
   // ---------------------------------------------------------------------------
   // Status polling
   // ---------------------------------------------------------------------------
@@ -1608,6 +1996,8 @@ module brb_tb;
 
     if (opt_regmap)
       run_register_map();
+    if (opt_frame_errors)
+      run_frame_errors();
 
     stream_active = 1;
     run_stream();
@@ -1623,6 +2013,11 @@ module brb_tb;
     final_item.expect_value = 32'h0;
     final_item.expect_mask  = 32'hFFFF_FFF0;
     host_wait(host_push(final_item, "final status"));
+    host_wait(host_push(access_item(1'b0, ADDR_FRAME_ERRORS, 32'h0), "final counts"));
+    if (last_read_known !== 32'hFFFF_FFFF)
+      report_error($sformatf("final FRAME_ERRORS read %08h: the bench predicts only bits %08h", last_read_data,
+                             last_read_known));
+    $display("INFO final FRAME_ERRORS %08h", last_read_data);
     for (int lane = 0; lane < 4; lane++)
       if (tile_cursor[lane] * CORE_PIXELS != expect_count[lane])
         report_error($sformatf("lane %0d: the stream holds %0d whole tiles, lane%0d.hex %0d pixels",
