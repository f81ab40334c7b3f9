// -----------------------------------------------------------------------------
// brb_gating_check.sv  Clock gate and held operand activity bounds
// -----------------------------------------------------------------------------

package brb_gating_check_pkg;

  // ===========================================================================
  // Bounds
  // ===========================================================================

  // Share of the unit's clk cycles from the release of the core reset to the
  // end of the workload run, in percent, also for a gate or an operand behind
  // another gate. A key is an instance path below the design
  // under test, in which * stands for any text but a dot. A gate's key leaves
  // out the wrapper's cell instance (u_icg), so that it reads the same in the
  // RTL and in a flattened netlist.
  typedef struct {
    string key;
    real   bound;
  } bound_t;

  bound_t gate_bounds [$] = '{
    '{"u_lane*.u_land_gate",                                            55.9},
    '{"u_lane*.u_fill_gate",                                            17.4},
    '{"u_lane*.u_blend_gate",                                           30.0},
    '{"u_lane*.u_memory.u_level0_bank*.u_clock_gate",                    9.2},
    '{"u_lane*.u_memory.u_level1_bank0.u_clock_gate",                   17.4},
    '{"u_lane*.u_memory.u_level1_bank1.u_clock_gate",                   14.2},
    '{"u_lane*.u_memory.u_upper_levels.u_clock_gate",                   12.6},
    '{"u_frontend.g_stream[*].u_stream.u_beat_buffer.u_entry0_gate",     7.5},
    '{"u_frontend.g_stream[*].u_stream.u_beat_buffer.u_entry1_gate",     7.5},
    '{"u_frontend.g_stream[*].u_stream.u_sequence.u_slot_gate",         53.0},
    '{"u_frontend.g_stream[*].u_stream.u_sequence.u_tile_gate",          1.1},
    '{"u_frontend.g_stream[*].u_stream.u_dilate.u_window_gate",         53.0},
    '{"u_frontend.g_stream[*].u_stream.u_dilate.u_dilated_gate",        52.1},
    '{"u_frontend.g_stream[*].u_stream.u_weight.u_product_gate",        52.1},
    '{"u_frontend.g_stream[*].u_stream.u_dispatch.u_dispatch_gate",     52.1},
    '{"u_frontend.g_stream[*].u_stream.u_dispatch.g_entry[*].u_gate",    9.6},
    '{"u_frontend.g_stream[*].u_stream.u_row_store.u_read_gate",        52.1},
    '{"u_frontend.g_stream[*].u_stream.u_row_store.u_write_gate",       52.1},
    '{"u_reg_file.g_config_gate[*].u_gate",                              1.1},
    '{"u_gather.g_lane[*].u_gather_lane.u_pixel_gate",                  29.8},
    '{"u_gather.g_lane[*].u_gather_lane.u_slot_gate*",                  29.8}
  };

  // Share of clk cycles in which the held operand differs from its value at
  // the edge before
  bound_t operand_bounds [$];

  // Spare cells of a layout, whose clock input is tied low
  string unclocked_gates [$] = '{"spare_*_clock_gate", "*.spare_*_clock_gate"};

  // ===========================================================================
  // Gates and operands seen
  // ===========================================================================

  typedef struct {
    string  key;
    longint cycles;
    longint events;
  } count_t;

  count_t gates    [$];
  count_t operands [$];
  longint clk_cycles;

  // Partition instances whose clock gates sit in their RTL wrapper
  bit rtl_scope [string];

  bit counting;

  // The path below the design under test, less its last instance
  function automatic string parent_key(string path);
    int start;
    int stop;
    start = 0;
    for (int index = 0; index + 4 <= path.len(); index++)
      if (path.substr(index, index + 3) == "dut.") begin
        start = index + 4;
        break;
      end
    stop = path.len();
    for (int index = path.len() - 1; index > start; index--)
      if (path[index] == ".") begin
        stop = index;
        break;
      end
    return path.substr(start, stop - 1);
  endfunction

  function automatic string first_instance(string key);
    for (int index = 0; index < key.len(); index++)
      if (key[index] == ".")
        return key.substr(0, index - 1);
    return key;
  endfunction

  function automatic int add_gate(string path);
    string key;
    key = parent_key(path);
    if (key.len() > 6 && key.substr(key.len() - 6, key.len() - 1) == ".u_icg")
      key = key.substr(0, key.len() - 7);
    gates.push_back('{key: key, cycles: 0, events: 0});
    return gates.size() - 1;
  endfunction

  function automatic int add_operand(string path, string name);
    operands.push_back('{key: {parent_key(path), ".", name}, cycles: 0, events: 0});
    return operands.size() - 1;
  endfunction

  function automatic void mark_rtl(string path);
    rtl_scope[first_instance(parent_key(path))] = 1;
  endfunction

  // ===========================================================================
  // Key match
  // ===========================================================================

  // Glob match in which * stands for any text within one instance name
  function automatic bit key_matches(string pattern, string text);
    if (pattern.len() == 0)
      return text.len() == 0;
    if (pattern[0] == "*") begin
      for (int length = 0; length <= text.len(); length++) begin
        if (length > 0 && text[length - 1] == ".")
          return 0;
        if (key_matches(pattern.substr(1, pattern.len() - 1), text.substr(length, text.len() - 1)))
          return 1;
      end
      return 0;
    end
    if (text.len() == 0 || pattern[0] != text[0])
      return 0;
    return key_matches(pattern.substr(1, pattern.len() - 1), text.substr(1, text.len() - 1));
  endfunction

  function automatic int find_bound(bound_t bounds [$], string key);
    foreach (bounds[row])
      if (key_matches(bounds[row].key, key))
        return row;
    return -1;
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic real share(count_t count);
    return clk_cycles == 0 ? 0.0 : 100.0 * real'(count.events) / real'(clk_cycles);
  endfunction

endpackage

// =============================================================================
// Monitors
// =============================================================================

// Counts the edges of the cell's clock and of its gated clock
module brb_gate_monitor (
  input logic clk,
  input logic gated_clk
);

  import brb_gating_check_pkg::*;

  int index;

  initial index = add_gate($sformatf("%m"));

  always @(posedge clk)
    if (counting)
      gates[index].cycles++;

  always @(posedge gated_clk)
    if (counting)
      gates[index].events++;

endmodule

module brb_gate_marker;

  import brb_gating_check_pkg::*;

  initial mark_rtl($sformatf("%m"));

endmodule

// Counts the cycles in which a held operand changes
module brb_operand_monitor #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] operand
);

  import brb_gating_check_pkg::*;

  int               index;
  logic [WIDTH-1:0] last;

  initial index = add_operand($sformatf("%m"), NAME);

  always @(posedge clk) begin
    if (counting) begin
      operands[index].cycles++;
      if (operand !== last)
        operands[index].events++;
    end
    last = operand;
  end

endmodule

// =============================================================================
// Summary
// =============================================================================

module brb_gating_summary (
  input logic clk,
  input logic rst_n
);

  import brb_gating_check_pkg::*;

  bit workload;
  bit report;
  int failures;

  // The bounds hold for the sustained workload alone: random stalls, gaps and
  // resets leave gates open for longer.
  initial begin
    string case_name;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    workload = case_name == "workload";
    if ($test$plusargs("core_resets=") || $test$plusargs("reg_resets=") || $test$plusargs("ready=")
        || $test$plusargs("gaps=") || $test$plusargs("both"))
      workload = 0;
    report = $test$plusargs("gating_report");
  end

  always @(posedge rst_n)
    if (workload)
      counting = 1;

  always @(posedge clk)
    if (counting)
      clk_cycles++;

  function automatic void fail(string text);
    failures++;
    $display("GATING FAIL %s", text);
  endfunction

  function automatic bit is_unclocked(string key);
    foreach (unclocked_gates[row])
      if (key_matches(unclocked_gates[row], key))
        return 1;
    return 0;
  endfunction

  function automatic bit scope_is_rtl(string pattern);
    foreach (rtl_scope[scope])
      if (key_matches(first_instance(pattern), scope))
        return 1;
    return 0;
  endfunction

  // One line for each gate or operand, then the bounds that matched nothing
  function automatic void check_counts(string kind, count_t counts [$], bound_t bounds [$],
                                       bit rtl_only);
    int matched [];
    int row;
    matched = new[bounds.size()];
    foreach (counts[index]) begin
      if (is_unclocked(counts[index].key)) begin
        if (counts[index].cycles != 0)
          fail($sformatf("%s %s is a spare cell but saw %0d clock edges", kind, counts[index].key,
                         counts[index].cycles));
        continue;
      end
      row = find_bound(bounds, counts[index].key);
      if (report)
        $display("GATING %s %s %8d of %8d cycles %6.2f%% bound %s", padded(kind, 7),
                 padded(counts[index].key, 62), counts[index].events, clk_cycles,
                 share(counts[index]),
                 row < 0 ? "none" : $sformatf("%0.1f%%", bounds[row].bound));
      if (row < 0) begin
        fail($sformatf("%s %s has no bound", kind, counts[index].key));
        continue;
      end
      matched[row]++;
      if (counts[index].cycles == 0)
        fail($sformatf("%s %s saw no clock edge", kind, counts[index].key));
      else if (share(counts[index]) > bounds[row].bound)
        fail($sformatf("%s %s %s in %0d of %0d cycles (%0.2f%%), bound %0.1f%%", kind,
                       counts[index].key, kind == "gate" ? "open" : "changed", counts[index].events,
                       clk_cycles, share(counts[index]), bounds[row].bound));
    end
    foreach (bounds[entry])
      if (matched[entry] == 0 && (!rtl_only || scope_is_rtl(bounds[entry].key)))
        fail($sformatf("%s bound %s matches nothing", kind, bounds[entry].key));
  endfunction

  final begin
    failures = 0;
    if (!workload) begin
      if (report)
        $display("GATING not checked: not the sustained workload run");
    end else begin
      if (gates.size() == 0)
        fail("no clock gate was found in the design");
      if (clk_cycles == 0)
        fail("the core reset was never released");
      check_counts("gate", gates, gate_bounds, 0);
      check_counts("operand", operands, operand_bounds, 1);
      if (failures != 0)
        $error("%0d gating checks failed", failures);
      else if (report)
        $display("GATING PASS %0d gates and %0d held operands within their bounds", gates.size(),
                 operands.size());
    end
  end

endmodule

// =============================================================================
// Placement
// =============================================================================

bind ICGx1_ASAP7_75t_R brb_gate_monitor u_monitor (
  .clk       (CLK),
  .gated_clk (GCLK)
);

bind brb_clock_gate brb_gate_marker u_marker ();

bind brb_top brb_gating_summary u_gating_summary (
  .clk   (clk),
  .rst_n (rst_n)
);
