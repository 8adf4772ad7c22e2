// -----------------------------------------------------------------------------
// sqs_sram_ka.sv
// Keep-alive interval macro wrapper with BIST port
// -----------------------------------------------------------------------------

module sqs_sram_ka (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  output logic        bist_fail
);

  logic        bist_here;
  logic        macro_ce;
  logic        macro_we;
  logic [5:0]  macro_addr;
  logic [27:0] macro_wdata;
  logic        check;
  logic [1:0]  expect_bg;
  logic [27:0] expect_word;

  // BIST mux, words 64 to 255 skipped
  assign bist_here   = bist_addr[7:6] == 2'b00;
  assign macro_ce    = bist_mode ? (bist_rd | bist_wr) & bist_here : ce;
  assign macro_we    = bist_mode ? bist_wr : we;
  assign macro_addr  = bist_mode ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_mode ? {14{bist_bg}} : wdata;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Local compare. These flops clear whenever bist_mode is low, which
  // covers reset because the test mode resets to functional.
  always_ff @(posedge clk) begin
    check     <= bist_mode & bist_rd & bist_here;
    expect_bg <= bist_mode ? bist_bg : 2'b00;
  end

  assign expect_word = {14{expect_bg}};

  always_ff @(posedge clk) begin
    bist_fail <= check & (rdata != expect_word);
  end

endmodule
