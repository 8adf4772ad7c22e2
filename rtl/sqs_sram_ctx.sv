// -----------------------------------------------------------------------------
// sqs_sram_ctx.sv
// Context bank wrapper with BIST port
// -----------------------------------------------------------------------------

module sqs_sram_ctx (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_mode,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_bg,
  output logic        bist_fail
);

  logic        bist_here;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        check;
  logic [1:0]  expect_bg;
  logic [63:0] expect_word;

  // BIST mux, words 128 to 255 skipped
  assign bist_here   = ~bist_addr[7];
  assign macro_ren   = bist_mode ? bist_rd & bist_here : ren;
  assign macro_raddr = bist_mode ? bist_addr[6:0] : raddr;
  assign macro_wen   = bist_mode ? bist_wr & bist_here : wen;
  assign macro_waddr = bist_mode ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_mode ? {32{bist_bg}} : wdata;
  assign macro_wmask = bist_mode ? {64{1'b1}} : wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // Local compare. These flops clear whenever bist_mode is low, which
  // covers reset because the test mode resets to functional.
  always_ff @(posedge clk) begin
    check     <= bist_mode & bist_rd & bist_here;
    expect_bg <= bist_mode ? bist_bg : 2'b00;
  end

  assign expect_word = {32{expect_bg}};

  always_ff @(posedge clk) begin
    bist_fail <= check & (rdata != expect_word);
  end

endmodule
