// -----------------------------------------------------------------------------
// sram_model_tb.sv  Write and read checks of the macro models
// -----------------------------------------------------------------------------

module sram_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IDLE_CYCLES = 4;

  // The first word of each pair is the complement of the second, so a model
  // that ORs a write into the old word cannot read the second back
  localparam logic [7:0]   RAM_WORD            = 8'hA7;
  localparam logic [7:0]   RAM_NEIGHBOUR       = 8'hA6;
  localparam logic [127:0] RAM_SECOND          = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  localparam logic [127:0] RAM_FIRST           = ~RAM_SECOND;
  localparam logic [127:0] RAM_NEIGHBOUR_DATA  = 128'h3C3C_0000_FFFF_1111_2222_4444_8888_C3C3;

  localparam logic [6:0]   FILE_WORD           = 7'h35;
  localparam logic [6:0]   FILE_NEIGHBOUR      = 7'h36;
  localparam logic [63:0]  FILE_SECOND         = 64'h0F1E_2D3C_4B5A_6978;
  localparam logic [63:0]  FILE_FIRST          = ~FILE_SECOND;
  localparam logic [63:0]  FILE_NEIGHBOUR_DATA = 64'h8000_0001_7FFF_FFFE;
  localparam logic [63:0]  FILE_LOW_MASK       = 64'h0000_0000_FFFF_FFFF;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------------------

  logic         ram_ce    = 1'b0;
  logic         ram_we    = 1'b0;
  logic [7:0]   ram_addr  = '0;
  logic [127:0] ram_wdata = '0;
  logic [127:0] ram_rdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  logic         file_ren   = 1'b0;
  logic [6:0]   file_raddr = '0;
  logic         file_wen   = 1'b0;
  logic [6:0]   file_waddr = '0;
  logic [63:0]  file_wdata = '0;
  logic [63:0]  file_wmask = '1;
  logic [63:0]  file_rdata;

  fakeregfile_128x64 u_file (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (file_ren),
    .raddr_in  (file_raddr),
    .rdata_out (file_rdata),
    .wen_in    (file_wen),
    .waddr_in  (file_waddr),
    .wdata_in  (file_wdata),
    .wmask_in  (file_wmask)
  );

  // ---------------------------------------------------------------------------
  // Accesses and checks
  // ---------------------------------------------------------------------------

  int unsigned checks;
  int unsigned failures;

  task automatic expect_word(input string name, input logic [127:0] actual,
                             input logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("mismatch %s: read %h, expected %h", name, actual, expected);
    end
  endtask

  // Each access is driven at a falling edge and taken at the next rising edge
  task automatic ram_cycle(input logic ce, input logic we, input logic [7:0] addr,
                           input logic [127:0] data);
    ram_ce    = ce;
    ram_we    = we;
    ram_addr  = addr;
    ram_wdata = data;
    @(negedge clk);
  endtask

  task automatic file_cycle(input logic ren, input logic [6:0] raddr, input logic wen,
                            input logic [6:0] waddr, input logic [63:0] data,
                            input logic [63:0] mask);
    file_ren   = ren;
    file_raddr = raddr;
    file_wen   = wen;
    file_waddr = waddr;
    file_wdata = data;
    file_wmask = mask;
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    @(negedge clk);

    // 256x128: second write wins
    ram_cycle(1'b1, 1'b1, RAM_NEIGHBOUR, RAM_NEIGHBOUR_DATA);
    ram_cycle(1'b1, 1'b1, RAM_WORD, RAM_FIRST);
    ram_cycle(1'b1, 1'b1, RAM_WORD, RAM_SECOND);
    ram_cycle(1'b1, 1'b0, RAM_WORD, '0);
    expect_word("fakeram_256x128 word written twice", ram_rdata, RAM_SECOND);

    // 256x128: read data held while idle and during a write
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      ram_cycle(1'b0, 1'b0, RAM_NEIGHBOUR, '0);
      expect_word($sformatf("fakeram_256x128 read data after %0d idle cycles", cycle + 1),
                  ram_rdata, RAM_SECOND);
    end
    ram_cycle(1'b1, 1'b1, RAM_WORD, RAM_FIRST);
    expect_word("fakeram_256x128 read data during a write", ram_rdata, RAM_SECOND);
    ram_cycle(1'b1, 1'b0, RAM_NEIGHBOUR, '0);
    expect_word("fakeram_256x128 neighbouring word", ram_rdata, RAM_NEIGHBOUR_DATA);
    ram_cycle(1'b1, 1'b0, RAM_WORD, '0);
    expect_word("fakeram_256x128 third write", ram_rdata, RAM_FIRST);

    // 128x64: second write wins
    file_cycle(1'b0, '0, 1'b1, FILE_NEIGHBOUR, FILE_NEIGHBOUR_DATA, '1);
    file_cycle(1'b0, '0, 1'b1, FILE_WORD, FILE_FIRST, '1);
    file_cycle(1'b0, '0, 1'b1, FILE_WORD, FILE_SECOND, '1);
    file_cycle(1'b1, FILE_WORD, 1'b0, '0, '0, '1);
    expect_word("fakeregfile_128x64 word written twice", 128'(file_rdata), 128'(FILE_SECOND));

    // 128x64: read data held while idle and while the word is rewritten
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      file_cycle(1'b0, FILE_NEIGHBOUR, 1'b0, '0, '0, '1);
      expect_word($sformatf("fakeregfile_128x64 read data after %0d idle cycles", cycle + 1),
                  128'(file_rdata), 128'(FILE_SECOND));
    end
    file_cycle(1'b0, '0, 1'b1, FILE_WORD, FILE_FIRST, FILE_LOW_MASK);
    expect_word("fakeregfile_128x64 read data during a write", 128'(file_rdata),
                128'(FILE_SECOND));
    file_cycle(1'b1, FILE_NEIGHBOUR, 1'b0, '0, '0, '1);
    expect_word("fakeregfile_128x64 neighbouring word", 128'(file_rdata),
                128'(FILE_NEIGHBOUR_DATA));
    file_cycle(1'b1, FILE_WORD, 1'b0, '0, '0, '1);
    expect_word("fakeregfile_128x64 masked write", 128'(file_rdata),
                128'((FILE_FIRST & FILE_LOW_MASK) | (FILE_SECOND & ~FILE_LOW_MASK)));

    if (checks == 0) begin
      $display("SRAM MODEL FAIL: no check ran");
      $fatal(1);
    end else if (failures != 0) begin
      $display("SRAM MODEL FAIL: %0d of %0d checks", failures, checks);
      $fatal(1);
    end else begin
      $display("SRAM MODEL PASS: %0d checks", checks);
    end
    $finish;
  end

endmodule
