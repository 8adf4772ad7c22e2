// -----------------------------------------------------------------------------
// sqs_sram_stage.sv
// Staging bank wrapper with BIST port
// -----------------------------------------------------------------------------

module sqs_sram_stage (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_rd,
  input  logic         bist_wr,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_bg,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         check;
  logic [1:0]   expect_bg;
  logic [127:0] expect_word;

  // BIST mux
  assign macro_ce    = bist_mode ? (bist_rd | bist_wr) : ce;
  assign macro_we    = bist_mode ? bist_wr : we;
  assign macro_addr  = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {64{bist_bg}} : wdata;

  fakeram_256x128 u_macro (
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
    check     <= bist_mode & bist_rd;
    expect_bg <= bist_mode ? bist_bg : 2'b00;
  end

  assign expect_word = {64{expect_bg}};

  always_ff @(posedge clk) begin
    bist_fail <= check & (rdata != expect_word);
  end

endmodule
