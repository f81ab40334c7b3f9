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

  localparam logic [31:0] ID_VALUE = 32'h4252_4200 | 32'(PYRAMID_LEVELS);

  localparam int EVENT_WRITE      = 1;
  localparam int EVENT_READ       = 2;
  localparam int EVENT_CORE_RESET = 3;
  localparam int EVENT_REG_RESET  = 4;
  localparam int EVENT_BOUNDARY   = 5;

  localparam int ITEM_ACCESS     = 0;
  localparam int ITEM_CORE_RESET = 1;
  localparam int ITEM_REG_RESET  = 2;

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
  bit    opt_poll_status;
  bit    opt_ready_random;
  bit    opt_gaps;
  bit    opt_both;
  bit    opt_ready_stalls;
  bit    opt_offer_in_reset;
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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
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
      if (status_changes[index].mask[lane] && status_changes[index].early <= acknowledge)
        if (last < 0 || status_changes[index].early >= last_early) begin
          last       = index;
          last_early = status_changes[index].early;
        end
    if (last < 0)
      return;
    if (status_changes[last].late >= request) begin
      known = 0;
      return;
    end
    foreach (status_changes[index])
      if (index != last && status_changes[index].mask[lane] && status_changes[index].early <= acknowledge
          && status_changes[index].outcome != status_changes[last].outcome
          && status_changes[index].late >= last_early) begin
        known = 0;
        return;
      end
    value = status_changes[last].outcome;
  endfunction

  function automatic void predict_read(logic [7:0] address, longint request, longint acknowledge,
                                       output logic [31:0] value, output logic [31:0] known);
    bit bit_known;
    bit bit_value;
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
    opt_poll_status  = $test$plusargs("poll_status");
    opt_ready_random = $test$plusargs("ready=random");
    opt_gaps         = $test$plusargs("gaps=random");
    opt_both         = $test$plusargs("both");
    opt_ready_stalls   = $test$plusargs("ready=stalls");
    opt_offer_in_reset = $test$plusargs("offer_in_reset");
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

  always @(negedge clk) begin
    if (opt_ready_stalls) begin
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

  // Bookkeeping and checks of a finished access
  function automatic void access_done(logic write, logic [7:0] address, logic [31:0] data,
                                      logic [31:0] read_data, longint request, longint acknowledge,
                                      bit check, logic [31:0] expect_value, logic [31:0] expect_mask,
                                      string what);
    logic [31:0] predicted;
    logic [31:0] known;
    status_read_t status_read;
    if (write) begin
      if (write_mask(address) != 0)
        shadow[address[4:2]] = data & write_mask(address);
      if (address[7:2] == 6'd6 && data[3:0] != 4'h0)
        status_changes.push_back('{mask: data[3:0], outcome: 1'b0, early: request, late: acknowledge});
      return;
    end
    predict_read(address, request, acknowledge, predicted, known);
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
    reg_rst_n     = 1'b1;
    last_progress = now_ps();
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
          ITEM_CORE_RESET: core_reset_item(item);
          ITEM_REG_RESET:  port_reset_item(item);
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
    for (int address = 8'h1C; address <= 8'hFC; address += 4)
      if (address < 8'h40 || address % 16'h20 == 8'h1C)
        check_register(8'(address), 32'h0, "unmapped address");
    write_register(8'h1C, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    check_register(8'h1C, 32'h0, "unmapped address");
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
    write_register(ADDR_STATUS, 32'h0000_0001);
    check_register(ADDR_STATUS, 32'h0000_000E, "write 1 to clear");
    write_register(ADDR_STATUS, 32'h0000_00F6);
    check_register(ADDR_STATUS, 32'h0000_0008, "write 1 to clear");
    write_register(ADDR_STATUS, 32'h0000_0000);
    check_register(ADDR_STATUS, 32'h0000_0008, "write 0 keeps the bit");
    write_register(ADDR_STATUS, 32'h0000_0008);
    check_register(ADDR_STATUS, 32'h0000_0000, "write 1 to clear");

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

    for (int index = 1; index <= 5; index++)
      write_register(8'(index * 4), reset_value(8'(index * 4)));
    check_all_registers("restored");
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

    stream_active = 1;
    run_stream();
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
