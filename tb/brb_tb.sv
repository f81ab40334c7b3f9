// -----------------------------------------------------------------------------
// brb_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------

module brb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import brb_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------------------

  localparam int MAX_BEATS     = 1 << 17;
  localparam int MAX_EVENTS    = 1 << 12;
  localparam int MAX_PIXELS    = 1 << 18;
  localparam int CORE_PIXELS   = 2304;
  localparam int MAX_TILES     = MAX_PIXELS / CORE_PIXELS + 1;
  localparam int TILE_BEATS    = 1024;
  localparam int STALL_CYCLES  = 20000;
  localparam int MAX_MESSAGES  = 40;
  localparam int ACK_LIMIT     = 200;

  // Each lane stream takes one pixel a clock, so with the lanes served in
  // turn the beats of a landing tile are accepted four cycles apart. The
  // first rows are left out, because a tile's first beats wait while its lane
  // finishes the tile before. The figures run checks this rate.
  localparam int RATE_FIRST_BEAT = 64;
  localparam int RATE_CYCLES     = 4 * (TILE_BEATS - 1 - RATE_FIRST_BEAT);

  // A lane still holds at least 60 pixels of its tile when output beat 559
  // appears, more than the gather can buffer, so it must still be blending.
  localparam int LATE_BEAT     = 559;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_FOCUS       = 8'h04;
  localparam logic [7:0] ADDR_WEIGHT_GAIN = 8'h08;
  localparam logic [7:0] ADDR_RADIUS_GAIN = 8'h0C;
  localparam logic [7:0] ADDR_RADIUS_MAX  = 8'h10;
  localparam logic [7:0] ADDR_FILL_COLOR  = 8'h14;
  localparam logic [7:0] ADDR_STATUS      = 8'h18;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h1C;
  localparam logic [7:0] ADDR_ERROR_MASK   = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4252_4200 | 32'(PYRAMID_LEVELS);

  localparam int EVENT_WRITE      = 1;
  localparam int EVENT_READ       = 2;
  localparam int EVENT_CORE_RESET = 3;
  localparam int EVENT_REG_RESET  = 4;
  localparam int EVENT_BOUNDARY   = 5;

  localparam int ITEM_ACCESS      = 0;
  localparam int ITEM_CORE_RESET  = 1;
  localparam int ITEM_REG_RESET   = 2;
  localparam int ITEM_COUNT_RESET = 3;

  // Access state at a core reset, one per row of the reset rules
  localparam int CORE_IDLE          = 0;
  localparam int CORE_READ_PENDING  = 1;
  localparam int CORE_WRITE_PENDING = 2;
  localparam int CORE_ACKED_WRITE   = 3;
  localparam int CORE_ACKED_READ    = 4;
  localparam int CORE_RAISED        = 5;
  localparam int CORE_SCENARIOS     = 6;

  // Access state at a register-port reset
  localparam int PORT_READ_PENDING  = 0;
  localparam int PORT_WRITE_PENDING = 1;
  localparam int PORT_ACKED         = 2;
  localparam int PORT_IDLE          = 3;
  localparam int PORT_SCENARIOS     = 4;

  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_WAIT    = 1;
  localparam int PHASE_ACKED   = 2;
  localparam int PHASE_LOST    = 3;
  localparam int PHASE_RELEASE = 4;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [191:0] s_axis_tdata;
  logic [1:0]   s_axis_tdest;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [1:0]   m_axis_tid;
  logic         m_axis_tlast;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  brb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tlast  (m_axis_tlast),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Options
  // ---------------------------------------------------------------------------

  string case_name;
  string case_dir;
  real   clk_period_ns;
  real   reg_period_ns;
  real   reg_phase_ns;
  int    seed;
  bit    opt_figures;
  bit    opt_regmap;
  bit    opt_frame_errors;
  bit    opt_error_mask;
  bit    opt_poll_status;
  bit    opt_ready_random;
  bit    opt_gaps;
  bit    opt_both;
  bit    opt_ready_stalls;
  bit    opt_offer_in_reset;
  string opt_frame_behind;
  int    opt_core_resets;
  int    opt_reg_resets;

  // ---------------------------------------------------------------------------
  // Errors and random numbers
  // ---------------------------------------------------------------------------

  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= MAX_MESSAGES)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    else if (error_count == MAX_MESSAGES + 1)
      $display("ERROR further messages are not printed");
  endfunction

  // Inside an expression, $realtime gives whole ns in Verilator, so it is
  // read into a real first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] ready_random;
  logic [31:0] gap_random;
  logic [31:0] host_random;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0]  case_counts [0:5];
  logic [207:0] beat_memory [0:MAX_BEATS-1];
  logic [71:0]  event_memory [0:MAX_EVENTS-1];
  logic [31:0]  lane0_memory [0:MAX_PIXELS-1];
  logic [31:0]  lane1_memory [0:MAX_PIXELS-1];
  logic [31:0]  lane2_memory [0:MAX_PIXELS-1];
  logic [31:0]  lane3_memory [0:MAX_PIXELS-1];

  int beat_count;
  int event_count;
  int expect_count [4];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string names [6];
    names = '{"counts.hex", "beats.hex", "events.hex", "lane0.hex", "lane1.hex", "lane2.hex"};
    foreach (names[index])
      if (!file_exists({case_dir, "/", names[index]}))
        report_error($sformatf("case file %s/%s is missing", case_dir, names[index]));
    if (!file_exists({case_dir, "/lane3.hex"}))
      report_error($sformatf("case file %s/lane3.hex is missing", case_dir));
    if (error_count != 0)
      finish_run();

    for (int index = 0; index < 6; index++)
      case_counts[index] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/counts.hex"}, case_counts);
    beat_count  = int'(case_counts[0]);
    event_count = int'(case_counts[1]);
    for (int lane = 0; lane < 4; lane++)
      expect_count[lane] = int'(case_counts[2 + lane]);

    if (case_counts[5] === 32'hFFFF_FFFF || $isunknown(case_counts[5]))
      report_error("counts.hex holds fewer than six lines");
    if (beat_count < 0 || beat_count > MAX_BEATS)
      report_error($sformatf("case has %0d beats, the bench holds %0d", beat_count, MAX_BEATS));
    if (event_count < 0 || event_count > MAX_EVENTS)
      report_error($sformatf("case has %0d events, the bench holds %0d", event_count, MAX_EVENTS));
    for (int lane = 0; lane < 4; lane++)
      if (expect_count[lane] < 0 || expect_count[lane] > MAX_PIXELS || expect_count[lane] % CORE_PIXELS != 0)
        report_error($sformatf("lane %0d expects %0d pixels, not a whole number of tiles up to %0d",
                               lane, expect_count[lane], MAX_PIXELS));
    if (error_count != 0)
      finish_run();

    // The last entry of each file is preset to a value that the format rules
    // out, so a short file shows in two-state simulators too.
    if (beat_count > 0)
      beat_memory[beat_count - 1] = {208{1'b1}};
    if (event_count > 0)
      event_memory[event_count - 1] = {72{1'b1}};
    for (int lane = 0; lane < 4; lane++)
      if (expect_count[lane] > 0)
        set_expect_pixel(lane, expect_count[lane] - 1, 32'hFFFF_FFFF);

    if (beat_count > 0)
      $readmemh({case_dir, "/beats.hex"}, beat_memory, 0, beat_count - 1);
    if (event_count > 0)
      $readmemh({case_dir, "/events.hex"}, event_memory, 0, event_count - 1);
    if (expect_count[0] > 0)
      $readmemh({case_dir, "/lane0.hex"}, lane0_memory, 0, expect_count[0] - 1);
    if (expect_count[1] > 0)
      $readmemh({case_dir, "/lane1.hex"}, lane1_memory, 0, expect_count[1] - 1);
    if (expect_count[2] > 0)
      $readmemh({case_dir, "/lane2.hex"}, lane2_memory, 0, expect_count[2] - 1);
    if (expect_count[3] > 0)
      $readmemh({case_dir, "/lane3.hex"}, lane3_memory, 0, expect_count[3] - 1);

    if (beat_count > 0 && ($isunknown(beat_memory[beat_count - 1]) || beat_memory[beat_count - 1][207:195] != 0))
      report_error("beats.hex holds fewer lines than counts.hex gives");
    if (event_count > 0 && ($isunknown(event_memory[event_count - 1]) || event_memory[event_count - 1] == {72{1'b1}}))
      report_error("events.hex holds fewer lines than counts.hex gives");
    for (int index = 1; index < event_count; index++)
      if (event_memory[index][71:48] < event_memory[index - 1][71:48])
        report_error($sformatf("event %0d has a lower beat index than the event before it", index));
    for (int lane = 0; lane < 4; lane++)
      if (expect_count[lane] > 0 && ($isunknown(expect_pixel(lane, expect_count[lane] - 1))
                                     || expect_pixel(lane, expect_count[lane] - 1) == 32'hFFFF_FFFF))
        report_error($sformatf("lane%0d.hex holds fewer lines than counts.hex gives", lane));
    if (error_count != 0)
      finish_run();
  endtask

  function automatic void set_expect_pixel(int lane, int index, logic [31:0] value);
    case (lane)
      0:       lane0_memory[index] = value;
      1:       lane1_memory[index] = value;
      2:       lane2_memory[index] = value;
      default: lane3_memory[index] = value;
    endcase
  endfunction

  function automatic logic [31:0] expect_pixel(int lane, int index);
    case (lane)
      0:       return lane0_memory[index];
      1:       return lane1_memory[index];
      2:       return lane2_memory[index];
      default: return lane3_memory[index];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  logic [31:0] shadow [1:5];
  logic [3:0]  mask_shadow;

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address[7:2])
      6'd0:    return ID_VALUE;
      6'd2:    return 32'h0000_0100;
      6'd3:    return 32'h0000_0100;
      6'd4:    return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(logic [7:0] address);
    case (address[7:2])
      6'd1, 6'd2, 6'd3, 6'd4: return 32'h0000_FFFF;
      6'd5:                   return 32'h3FFF_FFFF;
      default:                return 32'h0000_0000;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int index = 1; index <= 5; index++)
      shadow[index] = reset_value(8'(index * 4));
    mask_shadow = 4'h0;
  endfunction

  // ---------------------------------------------------------------------------
  // Mask prediction
  // ---------------------------------------------------------------------------

  // Writes of ERROR_MASK and core resets in the order they finish, each with
  // the window in which it takes effect
  typedef struct packed {
    logic [3:0] value;
    longint     early;
    longint     late;
  } mask_change_t;

  mask_change_t mask_changes [$];

  // The mask bit of a lane through a window: 0 or 1, or -1 where a change of
  // it may fall inside the window
  function automatic int mask_over(int lane, longint early, longint late);
    logic value;
    value = 1'b0;
    foreach (mask_changes[index])
      if (mask_changes[index].late < early)
        value = mask_changes[index].value[lane];
      else if (mask_changes[index].early <= late && mask_changes[index].value[lane] != value)
        return -1;
    return int'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Status prediction
  // ---------------------------------------------------------------------------

  // Each change of a framing bit is kept with the window in which it can
  // happen, so a read is only checked where its outcome follows from them.
  typedef struct packed {
    logic [3:0] mask;
    logic       outcome;
    longint     early;
    longint     late;
  } status_change_t;

  status_change_t status_changes [$];

  // Whether a change of a framing bit happens: 1, or 0 for an error that the
  // mask holds back, or -1 where that is not known
  function automatic int change_state(int index, int lane);
    int masked;
    if (!status_changes[index].outcome)
      return 1;
    masked = mask_over(lane, status_changes[index].early, status_changes[index].late);
    return (masked < 0) ? -1 : 1 - masked;
  endfunction

  typedef struct packed {
    longint      request;
    longint      acknowledge;
    logic [31:0] value;
  } status_read_t;

  status_read_t status_reads [$];

  function automatic void predict_frame_bit(int lane, longint request, longint acknowledge,
                                            output bit known, output bit value);
    int     last;
    longint last_early;
    last       = -1;
    last_early = 0;
    known      = 1;
    value      = 0;
    foreach (status_changes[index])
      if (status_changes[index].mask[lane] && status_changes[index].early <= acknowledge
          && change_state(index, lane) != 0)
        if (last < 0 || status_changes[index].early >= last_early) begin
          last       = index;
          last_early = status_changes[index].early;
        end
    if (last < 0)
      return;
    if (status_changes[last].late >= request || change_state(last, lane) < 0) begin
      known = 0;
      return;
    end
    foreach (status_changes[index])
      if (index != last && status_changes[index].mask[lane] && status_changes[index].early <= acknowledge
          && status_changes[index].outcome != status_changes[last].outcome
          && status_changes[index].late >= last_early && change_state(index, lane) != 0) begin
        known = 0;
        return;
      end
    value = status_changes[last].outcome;
  endfunction

  // ---------------------------------------------------------------------------
  // Count prediction
  // ---------------------------------------------------------------------------

  // Framing errors, clears of FRAME_ERRORS and the ends of core resets, each
  // with the window in which it takes effect
  typedef struct packed {
    logic [1:0] lane;
    longint     early;
    longint     late;
  } count_error_t;

  typedef struct packed {
    logic [3:0] mask;
    longint     early;
    longint     late;
  } count_clear_t;

  count_error_t count_errors [$];
  count_clear_t count_clears [$];
  longint       core_rises   [$];

  // An access still open when a core reset ends is performed after it.
  function automatic longint performed_from(longint request, longint acknowledge);
    longint start;
    start = request;
    foreach (core_rises[index])
      if (core_rises[index] > start && core_rises[index] <= acknowledge)
        start = core_rises[index];
    return start;
  endfunction

  // A core reset lasts far longer than the framing latency, so every error
  // accepted before it ends is lost with it.
  function automatic void predict_count(int lane, longint request, longint acknowledge,
                                        output bit known, output logic [7:0] value);
    longint start;
    longint base;
    longint clear_early;
    longint clear_late;
    int     counted;
    int     open;
    int     masked;
    start = performed_from(request, acknowledge);
    base  = 0;
    foreach (core_rises[index])
      if (core_rises[index] <= start && core_rises[index] > base)
        base = core_rises[index];
    known       = 1;
    value       = 8'h00;
    clear_early = base;
    clear_late  = base;
    foreach (count_clears[index])
      if (count_clears[index].mask[lane] && count_clears[index].late >= base
          && count_clears[index].early <= acknowledge) begin
        if (count_clears[index].late >= start) begin
          known = 0;
          return;
        end
        if (count_clears[index].early > clear_early)
          clear_early = count_clears[index].early;
        if (count_clears[index].late > clear_late)
          clear_late = count_clears[index].late;
      end
    counted = 0;
    open    = 0;
    foreach (count_errors[index])
      if (int'(count_errors[index].lane) == lane && count_errors[index].early >= base
          && count_errors[index].early < acknowledge && count_errors[index].late >= clear_early) begin
        masked = mask_over(lane, count_errors[index].early, count_errors[index].late);
        if (masked == 0 && count_errors[index].early > clear_late && count_errors[index].late < start)
          counted++;
        else if (masked != 1)
          open++;
      end
    if (open != 0 && counted < 255) begin
      known = 0;
      return;
    end
    value = (counted > 255) ? 8'hFF : 8'(counted);
  endfunction

  function automatic void predict_read(logic [7:0] address, longint request, longint acknowledge,
                                       output logic [31:0] value, output logic [31:0] known);
    bit         bit_known;
    bit         bit_value;
    logic [7:0] count;
    value = 32'h0;
    known = 32'hFFFF_FFFF;
    case (address[7:2])
      6'd0:                         value = ID_VALUE;
      6'd1, 6'd2, 6'd3, 6'd4, 6'd5: value = shadow[address[4:2]];
      6'd6: begin
        known[7:4] = 4'h0;
        for (int lane = 0; lane < 4; lane++) begin
          predict_frame_bit(lane, request, acknowledge, bit_known, bit_value);
          known[lane] = bit_known;
          value[lane] = bit_value;
        end
      end
      6'd7:
        for (int lane = 0; lane < 4; lane++) begin
          predict_count(lane, request, acknowledge, bit_known, count);
          known[8 * lane +: 8] = {8{bit_known}};
          value[8 * lane +: 8] = count;
        end
      6'd8:                         value = {28'h0000000, mask_shadow};
      default:                      value = 32'h0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Framing of the sent stream
  // ---------------------------------------------------------------------------

  int frame_beats  [4] = '{default: 0};
  bit frame_skip   [4] = '{default: 0};
  int tile_cursor  [4] = '{default: 0};
  int frame_errors [4] = '{default: 0};
  int tile_last_beat [4][MAX_TILES];

  // Landing rate, from the acceptance of beat RATE_FIRST_BEAT of a tile to
  // that of its last beat
  longint rate_start [4];
  longint tile_rate_span [4][MAX_TILES];

  // One record for each landing of a tile, kept for the busy-bit checks
  typedef struct packed {
    int     lane;
    int     tile;
    longint landed;
    longint first_out;
    longint late_out;
    longint ended;
  } tile_record_t;

  tile_record_t tile_records [$];
  int           tile_record_of [4][MAX_TILES];
  longint       tile_first_out [4][MAX_TILES];

  function automatic void track_beat(int index, logic [1:0] dest, logic last, longint accepted, bit repeated);
    int           lane;
    tile_record_t record;
    lane = int'(dest);
    if (frame_skip[lane]) begin
      if (last)
        frame_skip[lane] = 0;
      return;
    end
    frame_beats[lane]++;
    if (frame_beats[lane] == RATE_FIRST_BEAT + 1)
      rate_start[lane] = accepted;
    if (last && frame_beats[lane] == TILE_BEATS) begin
      if (tile_cursor[lane] >= MAX_TILES) begin
        report_error($sformatf("lane %0d receives more tiles than the bench holds", lane));
        return;
      end
      if (!repeated && index >= 0)
        tile_last_beat[lane][tile_cursor[lane]] = index;
      record.lane      = lane;
      record.tile      = tile_cursor[lane];
      record.landed    = accepted;
      record.first_out = -1;
      record.late_out  = -1;
      record.ended     = -1;
      tile_rate_span[lane][tile_cursor[lane]] = repeated ? -1 : accepted - rate_start[lane];
      tile_records.push_back(record);
      tile_record_of[lane][tile_cursor[lane]] = tile_records.size() - 1;
      tile_cursor[lane]++;
      frame_beats[lane] = 0;
    end else if (last || frame_beats[lane] == TILE_BEATS) begin
      frame_errors[lane]++;
      status_changes.push_back('{mask: 4'(1 << lane), outcome: 1'b1,
                                 early: accepted, late: accepted + longint'(3000.0 * clk_period_ns)});
      count_errors.push_back('{lane: 2'(lane), early: accepted, late: accepted + longint'(3000.0 * clk_period_ns)});
      frame_skip[lane]  = !last;
      frame_beats[lane] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    clk       = 1'b0;
    reg_clk   = 1'b0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    read_options();
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  end

  function automatic void read_options();
    int value;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {"tests/cases/", case_name};
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 5.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("core_resets=%d", opt_core_resets))
      opt_core_resets = 0;
    if (!$value$plusargs("reg_resets=%d", opt_reg_resets))
      opt_reg_resets = 0;
    if ($value$plusargs("first_access=%d", value)) begin
      core_scenario_next = value;
      port_scenario_next = value;
    end
    opt_figures      = $test$plusargs("figures");
    opt_regmap       = $test$plusargs("regmap");
    opt_frame_errors = $test$plusargs("frame_errors");
    opt_error_mask   = $test$plusargs("error_mask");
    opt_poll_status  = $test$plusargs("poll_status");
    opt_ready_random = $test$plusargs("ready=random");
    opt_gaps         = $test$plusargs("gaps=random");
    opt_both         = $test$plusargs("both");
    opt_ready_stalls   = $test$plusargs("ready=stalls");
    opt_offer_in_reset = $test$plusargs("offer_in_reset");
    if (!$value$plusargs("frame_behind=%s", opt_frame_behind))
      opt_frame_behind = "";
    hold_output = opt_frame_behind != "";
    ready_random = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    gap_random   = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    host_random  = 32'h0F1E_2D3C ^ (32'(seed) * 32'hC2B2_AE35);
    for (int step = 0; step < 4; step++) begin
      ready_random = xorshift(ready_random);
      gap_random   = xorshift(gap_random);
      host_random  = xorshift(host_random);
    end
    value        = int'(host_random % 1000);
    reg_phase_ns = reg_period_ns * real'(value) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset observation
  // ---------------------------------------------------------------------------

  // The bench samples outputs on rising edges, as the values before the edge,
  // and drives inputs on falling edges.

  int     core_low_edges      = 0;
  int     edges_since_release = 0;
  int     core_low_reg_edges  = 0;
  int     port_low_reg_edges  = 0;
  bit     initial_reset_done  = 0;
  bit     await_ready         = 0;
  longint core_fall_time      = 0;
  longint core_rise_time      = 0;
  longint port_rise_time      = 0;

  // Outputs may come from registers with a synchronous reset, so the checks
  // start at the second rising edge that sees the reset. Nothing is judged
  // before the first reset has ended, because a netlist may start at random.
  always @(posedge reg_clk) begin
    if (initial_reset_done) begin
      if ($isunknown(reg_ack))
        report_error("reg_ack is unknown");
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
        report_error($sformatf("reg_rdata is %08h while reg_ack is 0", reg_rdata));
      if (core_low_reg_edges >= 1 && reg_ack !== 1'b0)
        report_error("reg_ack is not 0 during a core reset");
      if (port_low_reg_edges >= 1 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
        report_error("reg_ack or reg_rdata is not 0 during a register-port reset");
    end
    core_low_reg_edges = rst_n ? 0 : core_low_reg_edges + 1;
    port_low_reg_edges = reg_rst_n ? 0 : port_low_reg_edges + 1;
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  int           out_pointer    [4] = '{default: 0};
  int           out_beats          = 0;
  longint       last_progress      = 0;
  bit           held_valid         = 0;
  bit           offer_checked      = 0;
  logic [130:0] held_beat          = '0;
  int           ready_percent      = 0;

  // Set by a boundary event and applied at the next core reset
  bit     boundary_pending   = 0;
  int     boundary_low   [4] = '{default: 0};
  int     boundary_high  [4] = '{default: 0};
  bit     resend_reset       = 0;

  always @(posedge clk) begin
    logic [130:0] beat;
    bit           transfer;
    bit           in_reset;
    beat     = {m_axis_tlast, m_axis_tid, m_axis_tdata};
    in_reset = core_low_edges >= 1;

    if (initial_reset_done && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)))
      report_error("s_axis_tready or m_axis_tvalid is unknown");

    if (in_reset && initial_reset_done) begin
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready is not 0 during a core reset");
      if (m_axis_tvalid !== 1'b0)
        report_error("m_axis_tvalid is not 0 during a core reset");
    end

    if (await_ready && rst_n && core_low_edges == 0) begin
      if (s_axis_tready === 1'b1) begin
        await_ready = 0;
      end else if (edges_since_release >= 16) begin
        report_error("s_axis_tready did not rise within 16 clk cycles after rst_n rose");
        await_ready = 0;
      end
    end

    if (held_valid && !in_reset && rst_n && initial_reset_done) begin
      if (m_axis_tvalid !== 1'b1)
        report_error("m_axis_tvalid fell before the beat was taken");
      else if (beat !== held_beat)
        report_error("m_axis_tdata, m_axis_tid or m_axis_tlast changed before the beat was taken");
    end

    // A beat is checked in the first cycle that it is offered, because a core
    // reset may discard it before it is taken.
    if (m_axis_tvalid === 1'b1 && !offer_checked && !in_reset && initial_reset_done) begin
      check_beat();
      offer_checked = 1;
    end

    transfer   = m_axis_tvalid === 1'b1 && m_axis_tready;
    held_valid = m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_beat  = beat;
    if (transfer && in_reset && initial_reset_done)
      report_error("an output beat is transferred during a core reset");
    else if (transfer && initial_reset_done)
      take_beat(now_ps());
    if (transfer || m_axis_tvalid !== 1'b1 || !rst_n)
      offer_checked = 0;

    // The first edge that sees the reset ends every tile in flight.
    if (!rst_n) begin
      if (!in_reset)
        rewind_outputs();
      core_low_edges++;
      edges_since_release = 0;
      held_valid          = 0;
    end else begin
      core_low_edges = 0;
      edges_since_release++;
    end
  end

  // Long stalls fill the gather and the lanes' output buffers, so blends stop
  // on their output credits
  bit stall_open = 0;
  int stall_left = 0;

  // Set by the framing check behind a stalled lane
  bit hold_output = 0;

  always @(negedge clk) begin
    if (hold_output) begin
      m_axis_tready = 1'b0;
    end else if (opt_ready_stalls) begin
      if (stall_left == 0) begin
        ready_random = xorshift(ready_random);
        stall_open   = !stall_open;
        stall_left   = stall_open ? 64 + int'(ready_random % 512) : 40 + int'(ready_random % 256);
      end
      stall_left--;
      m_axis_tready = stall_open;
    end else if (opt_ready_random) begin
      if (out_beats % 256 == 0 || ready_percent == 0) begin
        ready_random  = xorshift(ready_random);
        ready_percent = (ready_random[1:0] == 2'd0) ? 10 :
                        (ready_random[1:0] == 2'd1) ? 50 :
                        (ready_random[1:0] == 2'd2) ? 90 : 100;
      end
      ready_random  = xorshift(ready_random);
      m_axis_tready = int'(ready_random % 100) < ready_percent;
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  // Content of the offered beat against the next pixels of its lane
  function automatic void check_beat();
    int          lane;
    int          tile;
    int          index;
    int          position;
    logic [31:0] pixel;
    logic [31:0] expected;
    if ($isunknown(m_axis_tid) || $isunknown(m_axis_tdata) || $isunknown(m_axis_tlast)) begin
      report_error("an output beat holds unknown bits");
      return;
    end
    lane = int'(m_axis_tid);
    if (out_pointer[lane] + 4 > expect_count[lane]) begin
      report_error($sformatf("lane %0d offers an output beat after its %0d expected pixels", lane,
                             expect_count[lane]));
      return;
    end
    tile = out_pointer[lane] / CORE_PIXELS;
    for (int slot = 0; slot < 4; slot++) begin
      index    = out_pointer[lane] + slot;
      pixel    = m_axis_tdata[32 * slot +: 32];
      expected = expect_pixel(lane, index);
      position = index % CORE_PIXELS;
      if (pixel[31:30] != 2'b00)
        report_error($sformatf("lane %0d tile %0d pixel (%0d,%0d): bits 31:30 are %0b", lane, tile,
                               8 + position % 48, 8 + position / 48, pixel[31:30]));
      if (pixel[29:0] !== expected[29:0])
        report_error($sformatf("lane %0d tile %0d pixel (%0d,%0d), index %0d: expected %08h, got %08h",
                               lane, tile, 8 + position % 48, 8 + position / 48, index,
                               expected[29:0], pixel[29:0]));
    end
    position = out_pointer[lane] % CORE_PIXELS;
    if (m_axis_tlast !== (position / 4 == CORE_PIXELS / 4 - 1))
      report_error($sformatf("lane %0d tile %0d beat %0d: m_axis_tlast is %0b", lane, tile,
                             position / 4, m_axis_tlast));
  endfunction

  // Bookkeeping of a taken beat, whose content check_beat has judged
  function automatic void take_beat(longint taken);
    int lane;
    int tile;
    int record;
    int position;
    out_beats++;
    last_progress = taken;
    if ($isunknown(m_axis_tid))
      return;
    lane = int'(m_axis_tid);
    if (out_pointer[lane] + 4 > expect_count[lane])
      return;
    tile     = out_pointer[lane] / CORE_PIXELS;
    record   = tile_record_of[lane][tile];
    position = out_pointer[lane] % CORE_PIXELS;
    if (position == 0) begin
      tile_first_out[lane][tile] = taken;
      if (record >= 0)
        tile_records[record].first_out = taken;
    end
    if (position / 4 == LATE_BEAT && record >= 0)
      tile_records[record].late_out = taken;
    out_pointer[lane] += 4;
    if (out_pointer[lane] % CORE_PIXELS == 0 && record >= 0)
      tile_records[record].ended = taken;
  endfunction

  // A core reset drops every tile in flight. Where the stream is sent again
  // after it, each lane restarts at its first tile that was not complete.
  function automatic void rewind_outputs();
    for (int lane = 0; lane < 4; lane++) begin
      if (boundary_pending) begin
        if (out_pointer[lane] < boundary_low[lane])
          report_error($sformatf("lane %0d stopped at pixel %0d at the core reset, %0d were required",
                                 lane, out_pointer[lane], boundary_low[lane]));
        else if (out_pointer[lane] > boundary_high[lane])
          report_error($sformatf("lane %0d sent pixel %0d, beyond the %0d listed before the reset",
                                 lane, out_pointer[lane], boundary_high[lane]));
        out_pointer[lane] = boundary_high[lane];
      end else if (resend_reset) begin
        out_pointer[lane] = out_pointer[lane] / CORE_PIXELS * CORE_PIXELS;
      end
    end
    boundary_pending = 0;
    foreach (tile_records[index])
      if (tile_records[index].ended < 0)
        tile_records[index].ended = now_ps() + longint'(30000.0 * clk_period_ns);
    last_progress = now_ps();
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  longint stall_limit  = 0;
  bit     run_finished = 0;

  always @(negedge clk) begin
    if (initial_reset_done && !run_finished && now_ps() - last_progress > stall_limit) begin
      report_error($sformatf("watchdog: nothing moved for %0d clk cycles", STALL_CYCLES));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Register host
  // ---------------------------------------------------------------------------

  typedef struct packed {
    int          kind;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic        check;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    int          scenario;
    logic        both;
    logic        restore;
  } host_item_t;

  host_item_t host_queue [$];
  string      host_labels [$];
  int          host_pushed        = 0;
  int          host_done          = 0;
  int          reg_phase          = PHASE_IDLE;
  bit          reset_since_ack    = 0;
  logic [31:0] acked_data         = '0;
  longint      request_time       = 0;
  longint      acknowledge_time   = 0;
  int          core_scenario_next = 0;
  int          port_scenario_next = 0;
  bit          core_scenario_seen [CORE_SCENARIOS] = '{default: 0};
  bit          port_scenario_seen [PORT_SCENARIOS] = '{default: 0};
  int          accesses           = 0;
  longint      longest_access     = 0;
  int          busy_seen      [4] = '{default: 0};

  function automatic int host_push(host_item_t item, string label = "bench access");
    host_queue.push_back(item);
    host_labels.push_back(label);
    host_pushed++;
    return host_pushed;
  endfunction

  function automatic host_item_t access_item(logic write, logic [7:0] address, logic [31:0] data);
    host_item_t item;
    item         = '0;
    item.kind    = ITEM_ACCESS;
    item.write   = write;
    item.address = address;
    item.data    = data;
    return item;
  endfunction

  task automatic host_wait(int id);
    wait (host_done >= id);
  endtask

  // Rising edge of the host, with the checks that follow the access state
  task automatic reg_edge();
    @(posedge reg_clk);
    if (core_low_reg_edges >= 1 || port_low_reg_edges >= 1)
      reset_since_ack = 1;
    case (reg_phase)
      PHASE_IDLE:
        if (reg_ack === 1'b1)
          report_error("reg_ack is 1 with no request");
      PHASE_ACKED:
        if (reg_ack !== 1'b1) begin
          if (reset_since_ack)
            reg_phase = PHASE_LOST;
          else
            report_error("reg_ack fell while reg_req was 1");
        end else if (reg_rdata !== acked_data && !reset_since_ack) begin
          report_error("reg_rdata changed while reg_ack was 1");
        end
      PHASE_LOST:
        if (reg_ack === 1'b1)
          report_error("an access was acknowledged twice");
      default: ;
    endcase
  endtask

  task automatic reg_raise(logic write, logic [7:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_write    = write;
    reg_addr     = address;
    reg_wdata    = data;
    reg_req      = 1'b1;
    reg_phase    = PHASE_WAIT;
    request_time = now_ps();
  endtask

  task automatic reg_wait_ack(string what, output logic [31:0] data, output bit acked);
    acked = 0;
    data  = 32'h0;
    for (int edge_count = 0; edge_count < ACK_LIMIT; edge_count++) begin
      reg_edge();
      if (reg_ack === 1'b1) begin
        acknowledge_time = now_ps();
        data             = reg_rdata;
        acked_data       = reg_rdata;
        reset_since_ack  = 0;
        reg_phase        = PHASE_ACKED;
        last_progress    = now_ps();
        accesses++;
        if (acknowledge_time - request_time > longest_access)
          longest_access = acknowledge_time - request_time;
        acked = 1;
        return;
      end
    end
    report_error($sformatf("%s: no acknowledge within %0d reg_clk cycles", what, ACK_LIMIT));
  endtask

  task automatic reg_drop();
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_phase = (reg_phase == PHASE_LOST) ? PHASE_IDLE : PHASE_RELEASE;
  endtask

  task automatic reg_wait_release();
    for (int edge_count = 0; edge_count < ACK_LIMIT; edge_count++) begin
      if (reg_phase == PHASE_IDLE)
        return;
      reg_edge();
      if (reg_ack === 1'b0) begin
        reg_phase = PHASE_IDLE;
        return;
      end
    end
    report_error("reg_ack did not fall after reg_req fell");
    reg_phase = PHASE_IDLE;
  endtask

  // The last finished access, for the count checks
  longint      last_request     = 0;
  longint      last_acknowledge = 0;
  logic [31:0] last_read_data   = '0;
  logic [31:0] last_read_known  = '0;

  // Bookkeeping and checks of a finished access
  function automatic void access_done(logic write, logic [7:0] address, logic [31:0] data,
                                      logic [31:0] read_data, longint request, longint acknowledge,
                                      bit check, logic [31:0] expect_value, logic [31:0] expect_mask,
                                      string what);
    logic [31:0] predicted;
    logic [31:0] known;
    status_read_t status_read;
    last_request     = request;
    last_acknowledge = acknowledge;
    if (write) begin
      if (write_mask(address) != 0)
        shadow[address[4:2]] = data & write_mask(address);
      if (address[7:2] == 6'd6 && data[3:0] != 4'h0)
        status_changes.push_back('{mask: data[3:0], outcome: 1'b0, early: request, late: acknowledge});
      if (address[7:2] == 6'd7 && data[3:0] != 4'h0)
        count_clears.push_back('{mask: data[3:0], early: performed_from(request, acknowledge), late: acknowledge});
      if (address[7:2] == 6'd8) begin
        mask_shadow = data[3:0];
        mask_changes.push_back('{value: data[3:0], early: performed_from(request, acknowledge), late: acknowledge});
      end
      return;
    end
    predict_read(address, request, acknowledge, predicted, known);
    last_read_data  = read_data;
    last_read_known = known;
    if (((read_data ^ predicted) & known) != 0)
      report_error($sformatf("%s: read of %02h returned %08h, expected %08h in bits %08h", what, address,
                             read_data, predicted, known));
    if (check && ((read_data ^ expect_value) & expect_mask) != 0)
      report_error($sformatf("%s: read of %02h returned %08h, expected %08h in bits %08h", what, address,
                             read_data, expect_value, expect_mask));
    if (address[7:2] == 6'd6) begin
      status_read.request     = request;
      status_read.acknowledge = acknowledge;
      status_read.value       = read_data;
      status_reads.push_back(status_read);
    end
  endfunction

  task automatic reg_access(logic write, logic [7:0] address, logic [31:0] data, string what,
                            bit check, logic [31:0] expect_value, logic [31:0] expect_mask);
    logic [31:0] read_data;
    bit          acked;
    longint      request;
    reg_raise(write, address, data);
    request = request_time;
    reg_wait_ack(what, read_data, acked);
    reg_drop();
    reg_wait_release();
    if (acked)
      access_done(write, address, data, read_data, request, acknowledge_time, check, expect_value,
                  expect_mask, what);
  endtask

  task automatic reg_write_value(logic [7:0] address, logic [31:0] data, string what);
    reg_access(1'b1, address, data, what, 0, 32'h0, 32'h0);
  endtask

  task automatic reg_read_expect(logic [7:0] address, logic [31:0] expect_value, string what);
    reg_access(1'b0, address, 32'h0, what, 1, expect_value, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------------

  int core_assertions = 0;

  task automatic core_assert();
    @(negedge clk);
    #(clk_period_ns * 0.25);
    rst_n           = 1'b0;
    core_assertions++;
    core_fall_time  = now_ps();
    reset_since_ack = 1;
    reset_shadow();
  endtask

  task automatic core_release();
    longint hold_end;
    hold_end = core_fall_time + longint'(20000.0 * clk_period_ns);
    @(posedge clk);
    while (now_ps() < hold_end)
      @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n          = 1'b1;
    core_rise_time = now_ps();
    await_ready    = 1;
    last_progress  = now_ps();
    status_changes.push_back('{mask: 4'hF, outcome: 1'b0, early: core_fall_time,
                               late: core_rise_time + longint'(4000.0 * clk_period_ns)});
    core_rises.push_back(core_rise_time);
    mask_changes.push_back('{value: 4'h0, early: core_fall_time,
                             late: core_rise_time + longint'(4000.0 * clk_period_ns)});
    for (int lane = 0; lane < 4; lane++) begin
      frame_beats[lane] = 0;
      frame_skip[lane]  = 0;
    end
  endtask

  // The host shares the register-port reset, so it drops its request.
  task automatic port_assert();
    @(negedge reg_clk);
    #(reg_period_ns * 0.3);
    reg_rst_n       = 1'b0;
    reset_since_ack = 1;
    if (reg_req) begin
      reg_req   = 1'b0;
      reg_phase = (reg_phase == PHASE_LOST) ? PHASE_IDLE : PHASE_RELEASE;
    end
  endtask

  task automatic port_release();
    repeat (4) @(posedge reg_clk);
    #(reg_period_ns * 0.4);
    reg_rst_n      = 1'b1;
    port_rise_time = now_ps();
    last_progress  = now_ps();
  endtask

  task automatic host_initial_reset();
    rst_n         = 1'b0;
    reg_rst_n     = 1'b0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = 8'h0;
    reg_wdata     = 32'h0;
    reg_phase     = PHASE_IDLE;
    reset_shadow();
    repeat (8) @(posedge reg_clk);
    #(reg_period_ns * 0.4);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n              = 1'b1;
    core_rise_time     = now_ps();
    await_ready        = 1;
    last_progress      = now_ps();
    initial_reset_done = 1;
  endtask

  // A core reset with the register access in one of the states of the reset
  // rules. RADIUS_MAX is the target because its reset value is easy to tell
  // from the values written here.
  task automatic core_reset_item(host_item_t item);
    logic [31:0] saved [1:5];
    logic [31:0] read_data;
    bit          acked;
    bit          port_first;
    int          scenario;
    string       what;
    scenario = item.scenario;
    core_scenario_seen[scenario] = 1;
    what = $sformatf("core reset %0s, access %0d", item.both ? "with port reset" : "alone", scenario);
    $display("INFO %0.3f ns: %s", $realtime, what);
    saved = shadow;

    if (scenario == CORE_READ_PENDING || scenario == CORE_ACKED_READ)
      reg_write_value(ADDR_RADIUS_MAX, 32'h0000_1234, what);

    reg_edge();
    case (scenario)
      CORE_READ_PENDING:  reg_raise(1'b0, ADDR_RADIUS_MAX, 32'h0);
      CORE_WRITE_PENDING: reg_raise(1'b1, ADDR_RADIUS_MAX, 32'h0000_4321);
      CORE_ACKED_WRITE:   reg_raise(1'b1, ADDR_RADIUS_MAX, 32'h0000_5678);
      CORE_ACKED_READ:    reg_raise(1'b0, ADDR_RADIUS_MAX, 32'h0);
      default: ;
    endcase
    if (scenario == CORE_READ_PENDING || scenario == CORE_WRITE_PENDING) begin
      reg_edge();
      if (reg_ack === 1'b1)
        report_error({what, ": acknowledged within one cycle, the pending state was not reached"});
    end
    if (scenario == CORE_ACKED_WRITE || scenario == CORE_ACKED_READ) begin
      reg_wait_ack(what, read_data, acked);
      if (scenario == CORE_ACKED_WRITE)
        shadow[4] = 32'h0000_5678;
      else if (read_data !== 32'h0000_1234)
        report_error($sformatf("%s: read before the reset returned %08h, expected 00001234", what, read_data));
    end

    core_assert();
    if (item.both)
      port_assert();
    host_random = xorshift(host_random);
    port_first  = host_random[0];

    if (item.both) begin
      if (port_first) begin
        port_release();
        reg_wait_release();
        if (scenario == CORE_RAISED)
          reg_raise(1'b1, ADDR_RADIUS_MAX, 32'h0000_2468);
        core_release();
      end else begin
        core_release();
        port_release();
        reg_wait_release();
        if (scenario == CORE_RAISED)
          reg_raise(1'b1, ADDR_RADIUS_MAX, 32'h0000_2468);
      end
      if (scenario == CORE_RAISED) begin
        reg_wait_ack(what, read_data, acked);
        if (acked && acknowledge_time < core_rise_time)
          report_error({what, ": acknowledged before the core reset ended"});
        shadow[4] = 32'h0000_2468;
        reg_drop();
        reg_wait_release();
        reg_read_expect(ADDR_RADIUS_MAX, 32'h0000_2468, what);
      end else begin
        reg_edge();
        reg_read_expect(ADDR_RADIUS_MAX, 32'h0000_FFFF, what);
      end
    end else begin
      if (scenario == CORE_RAISED) begin
        reg_edge();
        reg_edge();
        reg_raise(1'b1, ADDR_RADIUS_MAX, 32'h0000_2468);
      end
      core_release();
      case (scenario)
        CORE_IDLE: begin
          reg_edge();
          reg_read_expect(ADDR_ID, ID_VALUE, what);
        end
        CORE_READ_PENDING, CORE_WRITE_PENDING, CORE_RAISED: begin
          reg_wait_ack(what, read_data, acked);
          if (acked && acknowledge_time < core_rise_time)
            report_error({what, ": acknowledged before the core reset ended"});
          if (scenario == CORE_READ_PENDING && read_data !== 32'h0000_FFFF)
            report_error($sformatf("%s: pending read returned %08h, expected the reset value 0000ffff",
                                   what, read_data));
          if (scenario == CORE_WRITE_PENDING)
            shadow[4] = 32'h0000_4321;
          if (scenario == CORE_RAISED)
            shadow[4] = 32'h0000_2468;
          reg_drop();
          reg_wait_release();
          reg_read_expect(ADDR_RADIUS_MAX, shadow[4], what);
        end
        default: begin
          repeat (8) reg_edge();
          if (reg_phase == PHASE_ACKED)
            report_error({what, ": reg_ack did not fall at the core reset"});
          reg_drop();
          repeat (8) reg_edge();
          reg_read_expect(ADDR_RADIUS_MAX, 32'h0000_FFFF, what);
        end
      endcase
    end

    // Settings after the reset
    for (int index = 1; index <= 5; index++) begin
      logic [31:0] target;
      target = item.restore ? saved[index] : reset_value(8'(index * 4));
      if (shadow[index] !== target)
        reg_write_value(8'(index * 4), target, what);
    end
  endtask

  // A register-port reset alone with the access in one of four states
  task automatic port_reset_item(host_item_t item);
    logic [31:0] read_data;
    bit          acked;
    int          scenario;
    string       what;
    scenario = item.scenario;
    port_scenario_seen[scenario] = 1;
    what = $sformatf("register-port reset, access %0d", scenario);
    $display("INFO %0.3f ns: %s", $realtime, what);

    case (scenario)
      PORT_READ_PENDING:  reg_raise(1'b0, ADDR_FOCUS, 32'h0);
      PORT_WRITE_PENDING: reg_raise(1'b1, ADDR_FOCUS, shadow[1]);
      PORT_ACKED:         reg_raise(1'b0, ADDR_ID, 32'h0);
      default: ;
    endcase
    if (scenario == PORT_READ_PENDING || scenario == PORT_WRITE_PENDING) begin
      reg_edge();
      if (reg_ack === 1'b1)
        report_error({what, ": acknowledged within one cycle, the pending state was not reached"});
    end
    if (scenario == PORT_ACKED)
      reg_wait_ack(what, read_data, acked);

    port_assert();
    port_release();
    reg_edge();
    if (reg_ack !== 1'b0)
      report_error({what, ": reg_ack is not 0 after the reset"});
    reg_phase = PHASE_IDLE;

    // The host repeats an access that was not acknowledged.
    case (scenario)
      PORT_READ_PENDING:  reg_read_expect(ADDR_FOCUS, shadow[1], what);
      PORT_WRITE_PENDING: reg_write_value(ADDR_FOCUS, shadow[1], what);
      default:            reg_read_expect(ADDR_ID, ID_VALUE, what);
    endcase
    reg_read_expect(ADDR_FOCUS, shadow[1], what);
    reg_read_expect(ADDR_RADIUS_MAX, shadow[4], what);
  endtask

  // A reset of one domain once the stream driver sets count_reset_go, then
  // a read of the item's address raised on the first falling edge of reg_clk
  // after the reset ends
  bit count_reset_go = 0;

  task automatic count_reset_item(host_item_t item);
    longint released;
    string  what;
    what = $sformatf("first read of %02h after a %0s", item.address,
                     (item.scenario == 0) ? "core reset" : "register-port reset");
    wait (count_reset_go);
    count_reset_go = 0;
    if (item.scenario == 0) begin
      core_assert();
      core_release();
      released = core_rise_time;
    end else begin
      port_assert();
      port_release();
      released = port_rise_time;
    end
    reg_access(1'b0, item.address, 32'h0, what, 1, item.expect_value, 32'hFFFF_FFFF);
    if (last_request - released >= longint'(1000.0 * reg_period_ns))
      report_error({what, ": the request was not raised in the first reg_clk cycle"});
    if (item.scenario == 0 && last_acknowledge < released)
      report_error({what, ": acknowledged before the core reset ended"});
  endtask

  initial begin : host
    host_item_t item;
    string      label;
    host_initial_reset();
    forever begin
      reg_edge();
      if (host_queue.size() != 0) begin
        item  = host_queue.pop_front();
        label = host_labels.pop_front();
        case (item.kind)
          ITEM_CORE_RESET:  core_reset_item(item);
          ITEM_REG_RESET:   port_reset_item(item);
          ITEM_COUNT_RESET: count_reset_item(item);
          default:
            reg_access(item.write, item.address, item.data, label, item.check, item.expect_value,
                       item.expect_mask);
        endcase
        host_done++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-stream driver
  // ---------------------------------------------------------------------------

  int     beats_sent       = 0;
  int     event_next       = 0;
  longint driver_free_time = -1;
  int beat_resend [$];
  int reset_points [$];
  int port_reset_points [$];

  // The driver changes the stream only on falling edges of clk. It lets go
  // of the stream on the falling edge after each transfer, and the next beat
  // may follow on that same edge.
  task automatic drive_beat(logic [191:0] data, logic [1:0] dest, logic last, output longint accepted);
    if (now_ps() != driver_free_time)
      @(negedge clk);
    if (opt_gaps) begin
      gap_random = xorshift(gap_random);
      if (gap_random[2:0] == 3'd0)
        repeat (1 + int'(gap_random[6:4])) @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tdest  = dest;
    s_axis_tlast  = last;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    accepted      = now_ps();
    beats_sent++;
    last_progress = accepted;
    @(negedge clk);
    s_axis_tvalid    = 1'b0;
    driver_free_time = now_ps();
  endtask

  task automatic send_case_beat(int index, bit repeated);
    logic [207:0] word;
    longint       accepted;
    word = beat_memory[index];
    drive_beat(word[191:0], word[193:192], word[194], accepted);
    track_beat(index, word[193:192], word[194], accepted, repeated);
  endtask

  task automatic send_single_beat(logic [1:0] dest, logic last);
    longint accepted;
    drive_beat(192'h0, dest, last, accepted);
    track_beat(-1, dest, last, accepted, 1);
  endtask

  task automatic wait_ready();
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
  endtask

  function automatic host_item_t reset_item(int kind, bit both, bit restore);
    host_item_t item;
    item         = '0;
    item.kind    = kind;
    item.both    = both;
    item.restore = restore;
    if (kind == ITEM_CORE_RESET) begin
      item.scenario      = core_scenario_next % CORE_SCENARIOS;
      core_scenario_next = core_scenario_next + 1;
    end else begin
      item.scenario      = port_scenario_next % PORT_SCENARIOS;
      port_scenario_next = port_scenario_next + 1;
    end
    return item;
  endfunction

  task automatic run_events(int index);
    logic [71:0] word;
    host_item_t  item;
    int          id;
    int          kind;
    bit          both;
    while (event_next < event_count && int'(event_memory[event_next][71:48]) == index) begin
      word = event_memory[event_next];
      kind = int'(word[47:40]);
      case (kind)
        EVENT_WRITE, EVENT_READ: begin
          item              = access_item(kind == EVENT_WRITE, word[39:32], word[31:0]);
          item.check        = kind == EVENT_READ;
          item.expect_value = word[31:0];
          item.expect_mask  = (word[39:34] == 6'd6) ? 32'hFFFF_FF0F : 32'hFFFF_FFFF;
          if (kind == EVENT_READ)
            item.data = 32'h0;
          id = host_push(item, $sformatf("event %0d", event_next));
          if (index == 0)
            host_wait(id);
        end
        EVENT_CORE_RESET, EVENT_REG_RESET: begin
          // Two resets of one index are applied together.
          both = opt_both;
          if (event_next + 1 < event_count && int'(event_memory[event_next + 1][71:48]) == index
              && int'(event_memory[event_next + 1][47:40]) == (EVENT_CORE_RESET + EVENT_REG_RESET - kind)) begin
            both = 1;
            event_next++;
          end
          if (kind == EVENT_REG_RESET && !both) begin
            void'(host_push(reset_item(ITEM_REG_RESET, 0, 0)));
          end else if (opt_offer_in_reset) begin
            // The next beat is offered while the reset lasts, so that it is
            // taken in the first cycle that s_axis_tready allows. The host's
            // accesses after the reset then overlap the stream, so the tiles
            // of such a case must not depend on the RADIUS_MAX values written.
            int assertions;
            resend_reset = 0;
            assertions   = core_assertions;
            void'(host_push(reset_item(ITEM_CORE_RESET, both, 0)));
            wait (core_assertions > assertions);
          end else begin
            resend_reset = 0;
            id = host_push(reset_item(ITEM_CORE_RESET, both, 0));
            host_wait(id);
            wait_ready();
          end
        end
        EVENT_BOUNDARY: begin
          for (int lane = 0; lane < 4; lane++) begin
            boundary_high[lane] = tile_cursor[lane] * CORE_PIXELS;
            boundary_low[lane]  = boundary_high[lane] - int'(word[8 * lane +: 8]) * CORE_PIXELS;
            if (boundary_low[lane] < 0) begin
              report_error($sformatf("event %0d: lane %0d has only %0d tiles before the boundary",
                                     event_next, lane, tile_cursor[lane]));
              boundary_low[lane] = 0;
            end
          end
          boundary_pending = 1;
        end
        default:
          report_error($sformatf("event %0d has the unknown kind %0d", event_next, kind));
      endcase
      event_next++;
    end
  endtask

  // A core reset of the bench's own, after a pause that lets the lanes reach
  // fill, blend or idle. The stream is then sent again from the first tile of
  // each lane whose output was not complete.
  task automatic injected_core_reset(int index, int pause);
    int id;
    int first [4];
    int start;
    repeat (pause) @(negedge clk);
    resend_reset = 1;
    id = host_push(reset_item(ITEM_CORE_RESET, opt_both, 1));
    host_wait(id);
    resend_reset = 0;
    start = index;
    for (int lane = 0; lane < 4; lane++) begin
      int done;
      done = out_pointer[lane] / CORE_PIXELS;
      first[lane]       = (done == 0) ? 0 : tile_last_beat[lane][done - 1] + 1;
      tile_cursor[lane] = done;
      if (first[lane] < start)
        start = first[lane];
    end
    for (int beat = start; beat < index; beat++)
      if (beat >= first[int'(beat_memory[beat][193:192])])
        beat_resend.push_back(beat);
    $display("INFO %0.3f ns: %0d beats sent again from beat %0d", $realtime, beat_resend.size(), start);
    wait_ready();
  endtask

  task automatic run_stream();
    int index;
    int pauses [6];
    pauses = '{300, 2000, 0, 1200, 3000, 4500};
    // Each reset of the bench's own follows the last beat of a run of tile
    // ends, so the lanes that have just landed a tile are reset mid-tile.
    begin
      int ends [$];
      for (int place = 1; place < beat_count; place++)
        if (beat_memory[place - 1][194] && !beat_memory[place][194])
          ends.push_back(place);
      for (int point = 0; point < opt_core_resets; point++)
        if (ends.size() != 0)
          reset_points.push_back(ends[point * ends.size() / opt_core_resets]);
        else
          reset_points.push_back(beat_count * (point + 1) / (opt_core_resets + 1));
    end
    for (int point = 1; point <= opt_reg_resets; point++)
      port_reset_points.push_back(beat_count * point / (opt_reg_resets + 1) + 7);
    if (opt_core_resets > 0)
      for (int index = 0; index < event_count; index++)
        if (int'(event_memory[index][71:48]) > 0 && int'(event_memory[index][47:40]) != EVENT_READ) begin
          report_error("the bench's own core resets need a case that writes its settings only at beat 0");
          break;
        end

    index = 0;
    while (index < beat_count) begin
      if (beat_resend.size() != 0) begin
        send_case_beat(beat_resend.pop_front(), 1);
        continue;
      end
      run_events(index);
      if (port_reset_points.size() != 0 && port_reset_points[0] == index) begin
        void'(port_reset_points.pop_front());
        void'(host_push(reset_item(ITEM_REG_RESET, 0, 0)));
      end
      if (reset_points.size() != 0 && reset_points[0] == index) begin
        void'(reset_points.pop_front());
        injected_core_reset(index, pauses[core_scenario_next % 6]);
        continue;
      end
      send_case_beat(index, 0);
      index++;
    end
    run_events(beat_count);
    if (event_next != event_count)
      report_error($sformatf("events from %0d on lie beyond the last beat", event_next));
  endtask

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  task automatic push_and_wait(host_item_t item);
    host_wait(host_push(item));
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] value, string what);
    host_item_t item;
    item              = access_item(1'b0, address, 32'h0);
    item.check        = 1;
    item.expect_value = value;
    item.expect_mask  = 32'hFFFF_FFFF;
    host_wait(host_push(item, what));
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    push_and_wait(access_item(1'b1, address, value));
  endtask

  task automatic check_all_registers(string what);
    check_register(ADDR_ID, ID_VALUE, what);
    for (int index = 1; index <= 5; index++)
      check_register(8'(index * 4), shadow[index], what);
    check_register(ADDR_STATUS, 32'h0, what);
  endtask

  task automatic run_register_map();
    logic [31:0] patterns [3];
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};

    // Reset values and unmapped addresses
    check_register(ADDR_ID, ID_VALUE, "reset value");
    for (int index = 1; index <= 5; index++)
      check_register(8'(index * 4), reset_value(8'(index * 4)), "reset value");
    check_register(ADDR_STATUS, 32'h0, "reset value");
    check_register(ADDR_FRAME_ERRORS, 32'h0, "reset value");
    check_register(ADDR_ERROR_MASK, 32'h0, "reset value");
    for (int address = 8'h24; address <= 8'hFC; address += 4)
      if (address < 8'h40 || address % 16'h20 == 8'h1C)
        check_register(8'(address), 32'h0, "unmapped address");
    write_register(8'h24, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    check_register(8'h24, 32'h0, "unmapped address");
    check_register(ADDR_ERROR_MASK, 32'h0, "kept at writes to unmapped addresses");
    check_all_registers("after writes to unmapped addresses");

    // Read and write
    foreach (patterns[pattern])
      for (int index = 1; index <= 5; index++) begin
        write_register(8'(index * 4), patterns[pattern]);
        check_register(8'(index * 4), patterns[pattern] & write_mask(8'(index * 4)), "read back");
      end
    for (int index = 1; index <= 5; index++) begin
      write_register(8'(index * 4 + 1 + index % 3), 32'h0000_3C00 + 32'(index));
      check_register(8'(index * 4), 32'h0000_3C00 + 32'(index), "address bits 1:0 ignored");
      check_register(8'(index * 4 + 3 - index % 3), 32'h0000_3C00 + 32'(index), "address bits 1:0 ignored");
    end
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_all_registers("after writes to read-only registers");

    // Write 1 to clear
    for (int lane = 0; lane < 4; lane++)
      send_single_beat(2'(lane), 1'b1);
    repeat (8) @(negedge clk);
    check_register(ADDR_STATUS, 32'h0000_000F, "framing error set");
    check_register(ADDR_FRAME_ERRORS, 32'h0101_0101, "framing error counted");
    check_register(8'h1F, 32'h0101_0101, "address bits 1:0 ignored");
    check_register(8'h3C, 32'h0, "unmapped address");
    check_register(8'hFC, 32'h0, "unmapped address");
    write_register(ADDR_FRAME_ERRORS, 32'h0000_0005);
    check_register(ADDR_FRAME_ERRORS, 32'h0100_0100, "count cleared by a write of 1");
    check_register(ADDR_STATUS, 32'h0000_000F, "STATUS kept at a count clear");
    write_register(ADDR_STATUS, 32'h0000_0001);
    check_register(ADDR_STATUS, 32'h0000_000E, "write 1 to clear");
    write_register(ADDR_STATUS, 32'h0000_00F6);
    check_register(ADDR_STATUS, 32'h0000_0008, "write 1 to clear");
    write_register(ADDR_STATUS, 32'h0000_0000);
    check_register(ADDR_STATUS, 32'h0000_0008, "write 0 keeps the bit");
    write_register(ADDR_STATUS, 32'h0000_0008);
    check_register(ADDR_STATUS, 32'h0000_0000, "write 1 to clear");
    check_register(ADDR_FRAME_ERRORS, 32'h0100_0100, "counts kept at a STATUS clear");

    // A framing error is sent at every offset across one clearing write, so
    // one of them meets the clear in the same cycle. The port cannot show
    // that cycle, so each result is checked where the order is known.
    for (int offset = 0; offset < 48; offset += 2) begin
      int id;
      int lane;
      lane = offset / 2 % 4;
      send_single_beat(2'(lane), 1'b1);
      repeat (8) @(negedge clk);
      id = host_push(access_item(1'b1, ADDR_STATUS, 32'(1 << lane)));
      repeat (offset) @(negedge clk);
      send_single_beat(2'(lane), 1'b1);
      host_wait(id);
      push_and_wait(access_item(1'b0, ADDR_STATUS, 32'h0));
    end
    write_register(ADDR_STATUS, 32'h0000_000F);
    check_register(ADDR_STATUS, 32'h0, "cleared after the sweep");
    check_register(ADDR_FRAME_ERRORS, 32'h0D0C_0D0C, "counted through the sweep");
    write_register(ADDR_FRAME_ERRORS, 32'h0000_000F);

    for (int index = 1; index <= 5; index++)
      write_register(8'(index * 4), reset_value(8'(index * 4)));
    check_all_registers("restored");
  endtask

  // ---------------------------------------------------------------------------
  // Framing error counts
  // ---------------------------------------------------------------------------

  localparam int BURST_ERRORS = 60;
  localparam int BURST_SHIFTS = 4;
  localparam int BURST_MARGIN = 4;

  int     counts_expected [4] = '{default: 0};
  logic [3:0] mask_expected   = 4'h0;
  longint last_error_time     = 0;

  function automatic logic [31:0] count_word(int counts [4]);
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++)
      word[8 * lane +: 8] = (counts[lane] > 255) ? 8'hFF : 8'(counts[lane]);
    return word;
  endfunction

  function automatic void count_added(int lane, int number);
    if (mask_expected[lane])
      return;
    counts_expected[lane] = (counts_expected[lane] + number > 255) ? 255 : counts_expected[lane] + number;
  endfunction

  task automatic send_error(int lane);
    longint accepted;
    drive_beat(192'h0, 2'(lane), 1'b1, accepted);
    track_beat(-1, 2'(lane), 1'b1, accepted, 1);
    count_added(lane, 1);
    last_error_time = accepted;
  endtask

  // Single-beat tiles with TLAST, one a clock, the lanes taken in turn
  task automatic send_errors(int lane0, int lane1, int lane2, int lane3);
    int left [4];
    left = '{lane0, lane1, lane2, lane3};
    while (left[0] + left[1] + left[2] + left[3] > 0)
      for (int lane = 0; lane < 4; lane++)
        if (left[lane] > 0) begin
          send_error(lane);
          left[lane]--;
        end
  endtask

  // Beats of one tile, with TLAST on beat last_beat alone
  task automatic send_tile_beats(int lane, int beats, int last_beat);
    for (int beat = 1; beat <= beats; beat++)
      send_single_beat(2'(lane), beat == last_beat);
  endtask

  // The wait lets the last error land, which takes at most four cycles.
  task automatic check_counts(string what);
    repeat (8) @(negedge clk);
    check_register(ADDR_FRAME_ERRORS, count_word(counts_expected), what);
  endtask

  task automatic clear_counts(logic [31:0] data);
    write_register(ADDR_FRAME_ERRORS, data);
    for (int lane = 0; lane < 4; lane++)
      if (data[lane])
        counts_expected[lane] = 0;
  endtask

  task automatic read_counts(output logic [31:0] value);
    host_wait(host_push(access_item(1'b0, ADDR_FRAME_ERRORS, 32'h0), "FRAME_ERRORS read"));
    value = last_read_data;
  endtask

  // A burst of BURST_ERRORS errors on one lane, one a clock, with a read or a
  // clear raised at a fixed point of it. The burst starts on a clk edge and
  // the request on a reg_clk edge, each a fixed time after the falling edge
  // of reg_clk that starts the trial. With reg_clk locked to clk, a read and
  // a clear of the same shift are then performed in the same cycle.
  task automatic count_burst(int lane, int shift, bit clear, output longint offset);
    host_item_t item;
    longint     first;
    string      what;
    what  = $sformatf("FRAME_ERRORS %0s in a burst on lane %0d, shift %0d", clear ? "clear" : "read", lane,
                      shift);
    item  = access_item(clear, ADDR_FRAME_ERRORS, clear ? 32'(1 << lane) : 32'h0);
    first = 0;
    @(negedge reg_clk);
    @(negedge clk);
    fork
      begin
        repeat (shift) @(negedge clk);
        for (int index = 0; index < BURST_ERRORS; index++) begin
          send_error(lane);
          if (index == 0)
            first = last_error_time;
        end
      end
      begin
        repeat (2) @(negedge reg_clk);
        host_wait(host_push(item, what));
      end
    join
    offset = last_request - first;
    if (last_error_time - first != longint'(1000.0 * clk_period_ns) * (BURST_ERRORS - 1))
      report_error({what, ": the burst was not taken one beat a clock"});
    if (first + longint'(1000.0 * clk_period_ns) * BURST_MARGIN > last_request
        || last_acknowledge + longint'(1000.0 * clk_period_ns) * BURST_MARGIN > last_error_time)
      report_error({what, ": the access does not lie inside the burst"});
    if (clear)
      counts_expected[lane] = 0;
  endtask

  // A clear and an error in the same cycle leave 1. The burst covers the
  // access, so one of its errors lands in the cycle of the access for at
  // least one of four shifts whatever the framing latency. A read at that
  // point sees the errors before that cycle, so a clear there must leave
  // exactly the rest of them.
  task automatic check_same_cycle(int lane);
    longint      read_offset;
    longint      clear_offset;
    logic [31:0] value;
    int          seen;
    int          left;
    for (int shift = 0; shift < BURST_SHIFTS; shift++) begin
      clear_counts(32'(1 << lane));
      check_counts("count cleared before a burst");

      count_burst(lane, shift, 0, read_offset);
      seen = int'(last_read_data[8 * lane +: 8]);
      check_counts("count after a burst");

      count_burst(lane, shift, 1, clear_offset);
      repeat (8) @(negedge clk);
      read_counts(value);
      left = int'(value[8 * lane +: 8]);
      $display("INFO lane %0d shift %0d: a read in the burst saw %0d of %0d errors, a clear there left %0d",
               lane, shift, seen, BURST_ERRORS, left);

      if (clear_offset != read_offset)
        report_error($sformatf("lane %0d shift %0d: read raised %0d ps into the burst, clear %0d ps, so no check",
                               lane, shift, read_offset, clear_offset));
      if (seen < BURST_MARGIN || seen > BURST_ERRORS - BURST_MARGIN)
        report_error($sformatf("lane %0d shift %0d: the read saw %0d of %0d errors, not inside the burst", lane,
                               shift, seen, BURST_ERRORS));
      if (seen + left != BURST_ERRORS)
        report_error($sformatf("lane %0d shift %0d: a clear left %0d, a read there saw %0d of %0d, expected %0d",
                               lane, shift, left, seen, BURST_ERRORS, BURST_ERRORS - seen));
      counts_expected[lane] = left;
      if (value != count_word(counts_expected))
        report_error($sformatf("lane %0d shift %0d: FRAME_ERRORS read %08h, the other lanes expected %08h", lane,
                               shift, value, count_word(counts_expected)));
    end
  endtask

  task automatic run_frame_errors();
    host_item_t item;
    int         planned [4];
    int         id;
    bit         locked;
    $display("INFO %0.3f ns: framing error counts", $realtime);
    locked = longint'(1000.0 * reg_period_ns) % longint'(1000.0 * clk_period_ns) == 0;
    if (opt_gaps)
      report_error("the count checks need a stream without random gaps");
    if (!locked)
      report_error("the same-cycle count check needs reg_clk at a whole number of clk periods");
    check_counts("count reset value");

    // Every lane, with distinct counts
    send_errors(2, 5, 9, 14);
    check_counts("counts of every lane");
    send_tile_beats(1, 700, 700);
    count_added(1, 1);
    send_tile_beats(3, TILE_BEATS + 1, TILE_BEATS + 1);
    count_added(3, 1);
    check_counts("early TLAST and beat 1024 without TLAST counted");
    clear_counts(32'hFFFF_FFF0);
    check_counts("write without clear bits");
    write_register(ADDR_STATUS, 32'h0000_000F);
    check_counts("counts kept at a STATUS clear");

    // One lane cleared while the others count
    for (int lane = 0; lane < 4; lane++) begin
      fork
        clear_counts(32'hFFFF_FF00 | 32'(1 << lane));
        send_errors(lane == 0 ? 0 : 10, lane == 1 ? 0 : 10, lane == 2 ? 0 : 10, lane == 3 ? 0 : 10);
      join
      check_counts($sformatf("lane %0d cleared while the others counted", lane));
    end

    // Stop at 255
    clear_counts(32'h0000_000F);
    check_counts("counts cleared");
    send_errors(254, 254, 254, 254);
    check_counts("254 errors");
    send_errors(1, 1, 1, 1);
    check_counts("255 errors");
    send_errors(1, 1, 1, 1);
    check_counts("256 errors");
    send_errors(50, 50, 50, 50);
    check_counts("306 errors");
    clear_counts(32'h0000_0002);
    send_errors(0, 2, 0, 0);
    check_counts("counting again after a clear at 255");

    // Clear and error in the same cycle
    if (locked && !opt_gaps)
      for (int lane = 0; lane < 4; lane++)
        check_same_cycle(lane);

    // Core reset while errors arrive, then a read in the first cycle after it
    send_errors(3, 1, 4, 1);
    check_counts("counts before a core reset");
    item          = access_item(1'b0, ADDR_FRAME_ERRORS, 32'h0);
    item.kind     = ITEM_COUNT_RESET;
    item.scenario = 0;
    id = host_push(item, "core reset");
    send_errors(5, 5, 5, 5);
    count_reset_go = 1;
    host_wait(id);
    counts_expected = '{default: 0};
    send_errors(6, 2, 8, 3);
    check_counts("counting after a core reset");

    // Register-port reset while errors arrive, then a read in the first cycle
    // after it. The errors sent during the reset have landed before it ends.
    planned = counts_expected;
    planned[0] += 2 + 1;
    planned[1] += 2 + 3;
    planned[2] += 2 + 2;
    planned[3] += 2 + 1;
    item.scenario     = 1;
    item.expect_value = count_word(planned);
    id = host_push(item, "register-port reset");
    send_errors(2, 2, 2, 2);
    count_reset_go = 1;
    wait (reg_rst_n === 1'b0);
    send_errors(1, 3, 2, 1);
    host_wait(id);
    counts_expected = planned;
    if (last_error_time + longint'(1000.0 * clk_period_ns) * BURST_MARGIN >= port_rise_time)
      report_error("the errors sent during the register-port reset did not land before it ended");
    check_counts("counting after a register-port reset");
  endtask

  // ---------------------------------------------------------------------------
  // Error mask
  // ---------------------------------------------------------------------------

  task automatic set_error_mask(logic [31:0] data);
    write_register(ADDR_ERROR_MASK, data);
    mask_expected = data[3:0];
  endtask

  task automatic clear_records();
    clear_counts(32'h0000_000F);
    write_register(ADDR_STATUS, 32'h0000_000F);
  endtask

  // One error on a lane at a place of a burst as count_burst sends it, with
  // an access raised at the same point as there. The offset is that of the
  // access from the first error of such a burst.
  task automatic mask_trial(int lane, int shift, int place, host_item_t item, string what,
                            output longint offset);
    longint error_time;
    error_time = 0;
    @(negedge reg_clk);
    @(negedge clk);
    fork
      begin
        repeat (shift + place) @(negedge clk);
        send_error(lane);
        error_time = last_error_time;
      end
      begin
        repeat (2) @(negedge reg_clk);
        host_wait(host_push(item, what));
      end
    join
    offset = last_request - error_time + longint'(1000.0 * clk_period_ns) * place;
  endtask

  // A read in a burst finds the error that lands in the cycle of an access
  // raised at that point. That error and the next one each meet a write that
  // sets the mask bit and one that clears it, and then a masked error meets
  // a clear of FRAME_ERRORS and of STATUS.
  task automatic check_mask_same_cycle(int lane, int shift);
    host_item_t  item;
    logic [31:0] lane_bit;
    longint      read_offset;
    longint      offset;
    int          seen;
    bit          recorded;
    string       what;
    lane_bit = 32'(1 << lane);
    set_error_mask(32'h0);
    clear_records();
    count_burst(lane, shift, 0, read_offset);
    seen = int'(last_read_data[8 * lane +: 8]);
    check_counts("count after a burst");
    if (seen < BURST_MARGIN || seen > BURST_ERRORS - BURST_MARGIN)
      report_error($sformatf("lane %0d shift %0d: the read saw %0d of %0d errors, not inside the burst", lane,
                             shift, seen, BURST_ERRORS));

    // Write of the mask in the cycle of the error and in the cycle before it
    for (int place = seen; place <= seen + 1; place++)
      for (int setting = 0; setting < 2; setting++) begin
        what = $sformatf("lane %0d: mask %0s by a write %0s the error", lane, setting ? "set" : "cleared",
                         (place == seen) ? "in the cycle of" : "one cycle before");
        set_error_mask(setting ? 32'h0 : lane_bit);
        clear_records();
        item = access_item(1'b1, ADDR_ERROR_MASK, setting ? lane_bit : 32'h0);
        mask_trial(lane, shift, place, item, what, offset);
        mask_expected = setting ? lane_bit[3:0] : 4'h0;
        recorded = (place == seen) == (setting == 1);
        counts_expected[lane] = int'(recorded);
        check_counts(what);
        check_register(ADDR_STATUS, recorded ? lane_bit : 32'h0, what);
        check_register(ADDR_ERROR_MASK, setting ? lane_bit : 32'h0, what);
        if (offset != read_offset)
          report_error($sformatf("%s: raised %0d ps into the burst, the read %0d ps", what, offset, read_offset));
      end

    // Clears in the cycle of a masked error
    set_error_mask(32'h0);
    send_errors(lane == 0 ? 3 : 0, lane == 1 ? 3 : 0, lane == 2 ? 3 : 0, lane == 3 ? 3 : 0);
    set_error_mask(lane_bit);
    check_counts("three errors before the mask was set");
    what = $sformatf("lane %0d: FRAME_ERRORS cleared in the cycle of a masked error", lane);
    mask_trial(lane, shift, seen, access_item(1'b1, ADDR_FRAME_ERRORS, lane_bit), what, offset);
    counts_expected[lane] = 0;
    check_counts(what);
    check_register(ADDR_STATUS, lane_bit, "STATUS kept at a count clear");
    if (offset != read_offset)
      report_error($sformatf("%s: raised %0d ps into the burst, the read %0d ps", what, offset, read_offset));
    what = $sformatf("lane %0d: STATUS cleared in the cycle of a masked error", lane);
    mask_trial(lane, shift, seen, access_item(1'b1, ADDR_STATUS, lane_bit), what, offset);
    check_register(ADDR_STATUS, 32'h0, what);
    check_counts("counts kept at a STATUS clear");
    if (offset != read_offset)
      report_error($sformatf("%s: raised %0d ps into the burst, the read %0d ps", what, offset, read_offset));
    set_error_mask(32'h0);
  endtask

  task automatic run_error_mask();
    host_item_t  item;
    logic [31:0] masks [6];
    int          id;
    $display("INFO %0.3f ns: error mask", $realtime);
    if (longint'(1000.0 * reg_period_ns) % longint'(1000.0 * clk_period_ns) != 0 || opt_gaps)
      report_error("the mask checks need reg_clk at a whole number of clk periods and no random gaps");
    check_register(ADDR_ERROR_MASK, 32'h0, "reset value");
    clear_records();

    // Bits 31:4, address bits 1:0 and the address after it
    set_error_mask(32'hFFFF_FFFF);
    check_register(ADDR_ERROR_MASK, 32'h0000_000F, "bits 31:4 read 0");
    write_register(ADDR_ERROR_MASK | 8'h3, 32'h5A5A_5A56);
    mask_expected = 4'h6;
    check_register(ADDR_ERROR_MASK | 8'h1, 32'h0000_0006, "address bits 1:0 ignored");
    write_register(ADDR_ERROR_MASK + 8'h4, 32'hFFFF_FFFF);
    check_register(ADDR_ERROR_MASK + 8'h4, 32'h0, "unmapped address");
    check_register(ADDR_ERROR_MASK, 32'h0000_0006, "kept at a write to the next address");

    // Each lane masked alone, then all four, then lane 2 unmasked
    masks = '{32'h1, 32'h2, 32'h4, 32'h8, 32'hF, 32'hB};
    foreach (masks[index]) begin
      set_error_mask(masks[index]);
      write_register(ADDR_STATUS, 32'h0000_000F);
      send_errors(1, 2, 3, 4);
      check_counts($sformatf("errors of every lane with the mask at %0h", masks[index]));
      check_register(ADDR_STATUS, ~masks[index] & 32'h0000_000F, "errors of the unmasked lanes");
    end
    set_error_mask(32'h0);

    // Mask writes and clears in the cycle of an error
    for (int lane = 0; lane < 4; lane++)
      check_mask_same_cycle(lane, lane);

    // Core reset with the mask set while errors arrive, then a read of
    // ERROR_MASK in the first cycle after it
    clear_records();
    set_error_mask(32'h0000_0005);
    send_errors(2, 2, 2, 2);
    check_counts("errors of lanes 1 and 3 counted");
    item              = access_item(1'b0, ADDR_ERROR_MASK, 32'h0);
    item.kind         = ITEM_COUNT_RESET;
    item.scenario     = 0;
    item.expect_value = 32'h0;
    id = host_push(item, "core reset");
    send_errors(5, 5, 5, 5);
    count_reset_go = 1;
    host_wait(id);
    counts_expected = '{default: 0};
    mask_expected   = 4'h0;
    send_errors(1, 2, 3, 4);
    check_counts("errors of every lane counted after a core reset");
    check_register(ADDR_STATUS, 32'h0000_000F, "errors of every lane after a core reset");

    // Register-port reset with the mask set while errors arrive, then a read
    // of ERROR_MASK in the first cycle after it
    clear_records();
    set_error_mask(32'h0000_000A);
    item.scenario     = 1;
    item.expect_value = 32'h0000_000A;
    id = host_push(item, "register-port reset");
    send_errors(2, 2, 2, 2);
    count_reset_go = 1;
    wait (reg_rst_n === 1'b0);
    send_errors(1, 3, 2, 1);
    host_wait(id);
    send_errors(1, 1, 1, 1);
    check_counts("errors of lanes 0 and 2 counted after a register-port reset");
    check_register(ADDR_STATUS, 32'h0000_0005, "errors of lanes 0 and 2 after a register-port reset");

    set_error_mask(32'h0);
    clear_records();
    check_counts("records cleared");
  endtask

  // ---------------------------------------------------------------------------
  // Framing error behind a stalled lane
  // ---------------------------------------------------------------------------

  // With the output held, lane 0 blends its tile and backs up, and its next
  // tile's beats fill the lane stream. FRAME_BEHIND_BEATS of them leave the
  // last one waiting at the head of the receive slice, so the lane 1 beat
  // after it is taken into the slice and stays there. One beat more or less
  // misses that state, which the checks below report.
  localparam int FRAME_BEHIND_BEATS  = 22;
  localparam int FRAME_BEHIND_SETTLE = 2000;
  localparam int FRAME_BEHIND_LIMIT  = 200;

  bit behind_watch = 0;
  bit behind_moved = 0;
  bit behind_taken = 0;

  always @(posedge clk)
    if (behind_watch && s_axis_tready !== 1'b0)
      behind_moved = 1;

  function automatic longint cycle_of(longint time_ps);
    return time_ps / longint'(1000.0 * clk_period_ns);
  endfunction

  task automatic run_frame_behind();
    longint      accepted;
    logic [31:0] status;
    logic [31:0] counts;
    bit          late;
    string       what;
    late = opt_frame_behind == "late";
    what = late ? "lane 1 beat 1024 without TLAST accepted" : "lane 1 beat 1 with TLAST accepted";
    $display("INFO %0.3f ns: framing error behind a stalled lane 0, +frame_behind=%s", $realtime, opt_frame_behind);
    if (!late && opt_frame_behind != "early") begin
      report_error($sformatf("+frame_behind=%s: the value must be early or late", opt_frame_behind));
      hold_output = 0;
      return;
    end
    if (tile_cursor[0] == 0 || frame_beats[0] != 0 || frame_beats[1] != 0 || frame_skip[0] || frame_skip[1]) begin
      report_error("+frame_behind needs a case that ends on a whole lane 0 tile and sends nothing to lane 1");
      hold_output = 0;
      return;
    end

    // Lane 1 up to beat 1023, then lane 0 backed up
    if (late)
      send_tile_beats(1, TILE_BEATS - 1, 0);
    repeat (FRAME_BEHIND_SETTLE) @(negedge clk);
    send_tile_beats(0, FRAME_BEHIND_BEATS, 0);

    // Error beat into the slice
    fork
      begin
        repeat (FRAME_BEHIND_LIMIT) @(negedge clk);
        if (!behind_taken) begin
          report_error($sformatf("+frame_behind=%s: lane 1 beat not accepted within %0d cycles, %s",
                                 opt_frame_behind, FRAME_BEHIND_LIMIT, "so the stream stalled on lane 0 first"));
          finish_run();
        end
      end
    join_none
    drive_beat(192'h0, 2'd1, !late, accepted);
    behind_taken = 1;
    behind_watch = 1;
    track_beat(-1, 2'd1, !late, accepted, 1);

    // Records read once the four cycles have passed
    repeat (4) @(negedge clk);
    host_wait(host_push(access_item(1'b0, ADDR_STATUS, 32'h0), "STATUS behind lane 0"));
    status = last_read_data;
    if (status[3:0] !== 4'b0010)
      report_error($sformatf("%s at cycle %0d: STATUS read %08h in cycles %0d to %0d, bits 3:0 0010 expected",
                             what, cycle_of(accepted), status, cycle_of(last_request), cycle_of(last_acknowledge)));
    host_wait(host_push(access_item(1'b0, ADDR_FRAME_ERRORS, 32'h0), "FRAME_ERRORS behind lane 0"));
    counts = last_read_data;
    if (counts !== 32'h0000_0100)
      report_error($sformatf("%s at cycle %0d: FRAME_ERRORS read %08h in cycles %0d to %0d, 00000100 expected",
                             what, cycle_of(accepted), counts, cycle_of(last_request), cycle_of(last_acknowledge)));
    behind_watch = 0;
    if (behind_moved)
      report_error($sformatf("+frame_behind=%s: s_axis_tready rose before the reads ended, %s", opt_frame_behind,
                             "so the lane 1 beat did not wait behind lane 0"));
    $display("INFO %s at cycle %0d, STATUS %08h and FRAME_ERRORS %08h read by cycle %0d", what,
             cycle_of(accepted), status, counts, cycle_of(last_acknowledge));

    // Output released, lane 0's partial tile cancelled and lane 1's discard ended
    hold_output = 0;
    send_single_beat(2'd0, 1'b1);
    if (late)
      send_single_beat(2'd1, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Status polling
  // ---------------------------------------------------------------------------

  bit stream_active = 0;

  initial begin
    wait (initial_reset_done);
    forever begin
      repeat (700) @(negedge clk);
      if (opt_poll_status && stream_active && host_queue.size() == 0)
        void'(host_push(access_item(1'b0, ADDR_STATUS, 32'h0)));
    end
  end

  // Busy may read 1 only while a landed tile has output left, and must read
  // 1 while a tile is between its first output beat and its late beat.
  function automatic void check_busy_reads();
    foreach (status_reads[read])
      for (int lane = 0; lane < 4; lane++) begin
        bit busy;
        bit may_be_busy;
        bit must_be_busy;
        busy         = status_reads[read].value[4 + lane];
        may_be_busy  = 0;
        must_be_busy = 0;
        foreach (tile_records[index])
          if (tile_records[index].lane == lane) begin
            if (tile_records[index].landed <= status_reads[read].acknowledge
                && (tile_records[index].ended < 0
                    || tile_records[index].ended + longint'(64000.0 * clk_period_ns) >= status_reads[read].request))
              may_be_busy = 1;
            if (tile_records[index].first_out >= 0 && tile_records[index].late_out >= 0
                && tile_records[index].first_out <= status_reads[read].request
                && status_reads[read].acknowledge <= tile_records[index].late_out)
              must_be_busy = 1;
          end
        if (busy)
          busy_seen[lane]++;
        if (busy && !may_be_busy)
          report_error($sformatf("STATUS read at %0d ps shows lane %0d busy with no tile to process",
                                 status_reads[read].acknowledge, lane));
        if (!busy && must_be_busy)
          report_error($sformatf("STATUS read at %0d ps shows lane %0d idle while it blends",
                                 status_reads[read].acknowledge, lane));
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    host_item_t final_item;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tdest  = '0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    for (int lane = 0; lane < 4; lane++)
      for (int tile = 0; tile < MAX_TILES; tile++) begin
        tile_record_of[lane][tile] = -1;
        tile_first_out[lane][tile] = -1;
      end
    #0;
    stall_limit   = longint'(real'(STALL_CYCLES) * clk_period_ns * 1000.0);
    last_progress = 0;
    $display("INFO case %s, clk %0.3f ns, reg_clk %0.3f ns from %0.3f ns, seed %0d", case_dir,
             clk_period_ns, reg_period_ns, reg_phase_ns, seed);
    load_case();
    wait (initial_reset_done);
    wait_ready();

    if (opt_regmap)
      run_register_map();
    if (opt_frame_errors)
      run_frame_errors();
    if (opt_error_mask)
      run_error_mask();

    stream_active = 1;
    run_stream();
    if (opt_frame_behind != "")
      run_frame_behind();
    host_wait(host_pushed);
    for (int lane = 0; lane < 4; lane++)
      wait (out_pointer[lane] >= expect_count[lane]);
    stream_active = 0;
    repeat (400) @(negedge clk);

    // Final state, with every lane idle
    final_item              = access_item(1'b0, ADDR_STATUS, 32'h0);
    final_item.check        = 1;
    final_item.expect_value = 32'h0;
    final_item.expect_mask  = 32'hFFFF_FFF0;
    host_wait(host_push(final_item, "final status"));
    host_wait(host_push(access_item(1'b0, ADDR_FRAME_ERRORS, 32'h0), "final counts"));
    if (last_read_known !== 32'hFFFF_FFFF)
      report_error($sformatf("final FRAME_ERRORS read %08h: the bench predicts only bits %08h", last_read_data,
                             last_read_known));
    $display("INFO final FRAME_ERRORS %08h", last_read_data);
    for (int lane = 0; lane < 4; lane++)
      if (tile_cursor[lane] * CORE_PIXELS != expect_count[lane])
        report_error($sformatf("lane %0d: the stream holds %0d whole tiles, lane%0d.hex %0d pixels",
                               lane, tile_cursor[lane], lane, expect_count[lane]));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  function automatic void check_landing_rate();
    longint longest;
    if (opt_gaps || opt_ready_random || opt_ready_stalls) begin
      $display("INFO landing rate not checked, because the stream or the output stalls at random");
      return;
    end
    longest = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int tile = 0; tile < tile_cursor[lane]; tile++)
        if (tile_rate_span[lane][tile] > longest)
          longest = tile_rate_span[lane][tile];
    $display("INFO beats %0d to %0d of a tile accepted in at most %0.1f clk cycles, %0d allowed",
             RATE_FIRST_BEAT, TILE_BEATS - 1, real'(longest) / (1000.0 * clk_period_ns), RATE_CYCLES);
    if (real'(longest) > real'(RATE_CYCLES) * 1000.0 * clk_period_ns)
      report_error("a lane stream took its beats at less than one pixel a clock");
  endfunction

  task automatic print_figures();
    real cycles_sum;
    real pixels_per_cycle;
    int  tiles;
    cycles_sum       = 0.0;
    pixels_per_cycle = 0.0;
    // Steady state is measured per lane from the first output beat of its
    // second tile to that of its last tile, so every tile in the window is
    // whole and the start-up of the first tile is left out.
    for (int lane = 0; lane < 4; lane++) begin
      real cycles;
      tiles = tile_cursor[lane];
      if (tiles < 3 || tile_first_out[lane][1] < 0 || tile_first_out[lane][tiles - 1] < 0) begin
        report_error($sformatf("lane %0d has %0d tiles, three are needed to measure throughput", lane, tiles));
        return;
      end
      cycles = real'(tile_first_out[lane][tiles - 1] - tile_first_out[lane][1])
               / (1000.0 * clk_period_ns) / real'(tiles - 2);
      $display("INFO lane %0d: %0.1f cycles a tile over tiles 1 to %0d", lane, cycles, tiles - 1);
      cycles_sum       = cycles_sum + cycles;
      pixels_per_cycle = pixels_per_cycle + real'(CORE_PIXELS) / cycles;
    end
    check_landing_rate();
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE cycles %0d", int'(cycles_sum / 4.0));
  endtask

  task automatic finish_run();
    run_finished = 1;
    check_busy_reads();
    if (opt_poll_status)
      for (int lane = 0; lane < 4; lane++)
        if (tile_cursor[lane] > 0 && busy_seen[lane] == 0)
          report_error($sformatf("no STATUS read showed lane %0d busy", lane));
    for (int scenario = 0; scenario < CORE_SCENARIOS; scenario++)
      if (opt_core_resets >= CORE_SCENARIOS && !opt_both && !core_scenario_seen[scenario])
        report_error($sformatf("core reset access state %0d was not exercised", scenario));
    for (int scenario = 0; scenario < PORT_SCENARIOS; scenario++)
      if (opt_reg_resets >= PORT_SCENARIOS && !port_scenario_seen[scenario])
        report_error($sformatf("register-port reset access state %0d was not exercised", scenario));
    for (int lane = 0; lane < 4; lane++) begin
      $display("INFO lane %0d: %0d of %0d pixels checked, %0d tiles sent, %0d framing errors sent", lane,
               out_pointer[lane], expect_count[lane], tile_cursor[lane], frame_errors[lane]);
      if (out_pointer[lane] != expect_count[lane])
        report_error($sformatf("lane %0d: %0d of %0d expected pixels seen", lane, out_pointer[lane],
                               expect_count[lane]));
    end
    $display("INFO %0d beats in, %0d beats out, %0.0f clk cycles", beats_sent, out_beats,
             $realtime / clk_period_ns);
    $display("INFO %0d register accesses, longest %0.1f reg_clk cycles to acknowledge, %0d STATUS reads",
             accesses, real'(longest_access) / (1000.0 * reg_period_ns), status_reads.size());
    $display("INFO STATUS reads showing each lane busy: %0d %0d %0d %0d", busy_seen[0], busy_seen[1],
             busy_seen[2], busy_seen[3]);
    if (opt_figures && error_count == 0)
      print_figures();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

endmodule
