// -----------------------------------------------------------------------------
// brb_lane_memory.sv  Level macros, access select and read capture
// -----------------------------------------------------------------------------

module brb_lane_memory
  import brb_pkg::*;
  import brb_lane_layout_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 fill_active,
  input  logic                 blend_active,

  // Land
  input  logic [7:0]           land_level0_ce,
  input  logic [7:0]           land_level0_we,
  input  logic [7:0]           land_level0_address,
  input  logic [WORD_BITS-1:0] land_level0_wdata,
  input  logic [1:0]           land_level1_ce,
  input  logic [1:0]           land_level1_we,
  input  logic [7:0]           land_level1_address,
  input  logic [WORD_BITS-1:0] land_level1_wdata,
  input  logic                 land_shared_ce,
  input  logic [7:0]           land_shared_address,
  input  logic [WORD_BITS-1:0] land_shared_wdata,

  // Fill
  input  logic [1:0]           fill_level1_ce,
  input  logic                 fill_level1_we,
  input  logic [7:0]           fill_level1_address,
  input  logic                 fill_shared_ce,
  input  logic                 fill_shared_we,
  input  logic [7:0]           fill_shared_address,
  input  logic [WORD_BITS-1:0] fill_wdata,

  // Blend
  input  logic [7:0]           blend_level0_ce,
  input  logic [7:0]           blend_level0_address,
  input  logic [1:0]           blend_level1_ce,
  input  logic [7:0]           blend_level1_address,
  input  logic                 blend_shared_ce,
  input  logic [7:0]           blend_shared_address,

  // Read data, one cycle after each read
  output logic [WORD_BITS-1:0] level0_capture,
  output logic [WORD_BITS-1:0] level1_capture,
  output logic [WORD_BITS-1:0] shared_capture
);

  // ---------------------------------------------------------------------------
  // Access select
  // ---------------------------------------------------------------------------

  // Every request comes from a register of its phase, so the pins see one
  // level of select logic
  logic [7:0]           level0_ce;
  logic [7:0]           level0_we;
  logic [7:0]           level0_address;
  logic [1:0]           level1_ce;
  logic [1:0]           level1_we;
  logic [7:0]           level1_address;
  logic [WORD_BITS-1:0] level1_wdata;
  logic                 shared_ce;
  logic                 shared_we;
  logic [7:0]           shared_address;
  logic [WORD_BITS-1:0] shared_wdata;

  assign level0_ce      = land_level0_ce | blend_level0_ce;
  assign level0_we      = land_level0_we;
  assign level0_address = blend_active ? blend_level0_address : land_level0_address;

  assign level1_ce      = land_level1_ce | fill_level1_ce | blend_level1_ce;
  assign level1_we      = land_level1_we | (fill_level1_we ? fill_level1_ce : 2'b00);
  assign level1_address = fill_active  ? fill_level1_address :
                          blend_active ? blend_level1_address : land_level1_address;
  assign level1_wdata   = fill_active ? fill_wdata : land_level1_wdata;

  assign shared_ce      = land_shared_ce | fill_shared_ce | blend_shared_ce;
  assign shared_we      = land_shared_ce | (fill_shared_ce && fill_shared_we);
  assign shared_address = fill_active  ? fill_shared_address :
                          blend_active ? blend_shared_address : land_shared_address;
  assign shared_wdata   = fill_active ? fill_wdata : land_shared_wdata;

  // Checks start at the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Requests outside their own phase would take another phase's address
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (fill_active || blend_active) |->
                   (land_level0_ce == '0) && (land_level1_ce == '0) && !land_shared_ce);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !fill_active |->
                   (fill_level1_ce == '0) && !fill_shared_ce);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !blend_active |->
                   (blend_level0_ce == '0) && (blend_level1_ce == '0) && !blend_shared_ce);

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] level0_rdata [0:7];
  logic [WORD_BITS-1:0] level1_rdata [0:1];
  logic [WORD_BITS-1:0] shared_rdata;

  brb_sram_256x128 u_level0_bank0 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[0]),
    .we          (level0_we[0]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[0])
  );

  brb_sram_256x128 u_level0_bank1 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[1]),
    .we          (level0_we[1]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[1])
  );

  brb_sram_256x128 u_level0_bank2 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[2]),
    .we          (level0_we[2]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[2])
  );

  brb_sram_256x128 u_level0_bank3 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[3]),
    .we          (level0_we[3]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[3])
  );

  brb_sram_256x128 u_level0_bank4 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[4]),
    .we          (level0_we[4]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[4])
  );

  brb_sram_256x128 u_level0_bank5 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[5]),
    .we          (level0_we[5]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[5])
  );

  brb_sram_256x128 u_level0_bank6 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[6]),
    .we          (level0_we[6]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[6])
  );

  brb_sram_256x128 u_level0_bank7 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level0_ce[7]),
    .we          (level0_we[7]),
    .addr        (level0_address),
    .wdata       (land_level0_wdata),
    .rdata       (level0_rdata[7])
  );

  brb_sram_256x128 u_level1_bank0 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level1_ce[0]),
    .we          (level1_we[0]),
    .addr        (level1_address),
    .wdata       (level1_wdata),
    .rdata       (level1_rdata[0])
  );

  brb_sram_256x128 u_level1_bank1 (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (level1_ce[1]),
    .we          (level1_we[1]),
    .addr        (level1_address),
    .wdata       (level1_wdata),
    .rdata       (level1_rdata[1])
  );

  brb_sram_256x128 u_upper_levels (
    .clk         (clk),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .ce          (shared_ce),
    .we          (shared_we),
    .addr        (shared_address),
    .wdata       (shared_wdata),
    .rdata       (shared_rdata)
  );

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  // Read data is valid only in the cycle after the read, so the bank select
  // and the capture register share that cycle
  logic [7:0] level0_read;
  logic [1:0] level1_read;
  logic       shared_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_read <= '0;
      level1_read <= '0;
      shared_read <= 1'b0;
    end else begin
      level0_read <= level0_ce & ~level0_we;
      level1_read <= level1_ce & ~level1_we;
      shared_read <= shared_ce && !shared_we;
    end
  end

  logic [WORD_BITS-1:0] level0_selected;
  logic [WORD_BITS-1:0] level1_selected;

  always_comb begin
    level0_selected = '0;
    for (int bank = 0; bank < 8; bank++) begin
      level0_selected = level0_selected | (level0_rdata[bank] & {WORD_BITS{level0_read[bank]}});
    end
    level1_selected = '0;
    for (int bank = 0; bank < 2; bank++) begin
      level1_selected = level1_selected | (level1_rdata[bank] & {WORD_BITS{level1_read[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (level0_read != '0) begin
      level0_capture <= level0_selected;
    end
    if (level1_read != '0) begin
      level1_capture <= level1_selected;
    end
    if (shared_read) begin
      shared_capture <= shared_rdata;
    end
  end

  // One read a cycle per group, so the capture select stays one-hot
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(level0_ce & ~level0_we));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(level1_ce & ~level1_we));

endmodule
