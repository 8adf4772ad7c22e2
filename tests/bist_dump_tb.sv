// -----------------------------------------------------------------------------
// bist_dump_tb.sv
// Prints every BIST access at the macro pins
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_dump_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int  LIMIT     = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_mode = 1'b0;
  logic        start = 1'b0;
  logic        bist_rd;
  logic        bist_wr;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_bg;
  wire  [11:0] bist_fail;
  logic        done;
  logic        fail;
  logic [3:0]  fail_macro;
  logic [7:0]  fail_addr;
  logic [3:0]  fail_step;

  logic [127:0] stage_rdata;
  logic [63:0]  ctx_rdata;
  logic [31:0]  map_rdata;
  logic [27:0]  ka_rdata;

  always #(PERIOD_NS / 2) clk = ~clk;

  // done as the TAP synchronizes it, on a 25 MHz tck
  logic       tck = 1'b0;
  logic [1:0] tap_done_stage = 2'b00;

  always #20.0 tck = ~tck;

  always @(posedge tck)
    tap_done_stage <= {tap_done_stage[0], done};

  // ---------------------------------------------------------------------------
  // Controller and one wrapper of each shape
  // ---------------------------------------------------------------------------

  sqs_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .start      (start),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail),
    .done       (done),
    .tap_done   (tap_done_stage[1]),
    .fail       (fail),
    .fail_macro (fail_macro),
    .fail_addr  (fail_addr),
    .fail_step  (fail_step)
  );

  assign bist_fail[7:1] = 7'd0;
  assign bist_fail[9]   = 1'b0;

  sqs_sram_stage u_stage (
    .clk       (clk),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (128'd0),
    .rdata     (stage_rdata),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[0])
  );

  sqs_sram_ctx u_ctx (
    .clk       (clk),
    .ren       (1'b0),
    .raddr     (7'd0),
    .rdata     (ctx_rdata),
    .wen       (1'b0),
    .waddr     (7'd0),
    .wdata     (64'd0),
    .wmask     (64'd0),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[8])
  );

  sqs_sram_map u_map (
    .clk       (clk),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (32'd0),
    .rdata     (map_rdata),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[10])
  );

  sqs_sram_ka u_ka (
    .clk       (clk),
    .ce        (1'b0),
    .we        (1'b0),
    .addr      (6'd0),
    .wdata     (28'd0),
    .rdata     (ka_rdata),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[11])
  );

  // ---------------------------------------------------------------------------
  // Access records
  // ---------------------------------------------------------------------------

  // Writes are printed with the data at the macro pins. A read is printed a
  // cycle later with the word that the wrapper compares against.
  logic [3:0] stage_read_step;
  logic [7:0] stage_read_addr;
  logic [3:0] ctx_read_step;
  logic [7:0] ctx_read_addr;
  logic [3:0] map_read_step;
  logic [7:0] map_read_addr;
  logic [3:0] ka_read_step;
  logic [7:0] ka_read_addr;

  always @(negedge clk) begin
    if (u_stage.check)
      $display("R 256x128 %0d %0d %h", stage_read_step, stage_read_addr, u_stage.expect_word);
    if (u_ctx.check)
      $display("R 128x64 %0d %0d %h", ctx_read_step, ctx_read_addr, u_ctx.expect_word);
    if (u_map.check)
      $display("R 256x32 %0d %0d %h", map_read_step, map_read_addr, u_map.expect_word);
    if (u_ka.check)
      $display("R 64x28 %0d %0d %h", ka_read_step, ka_read_addr, u_ka.expect_word);

    if (u_stage.u_macro.ce_in && u_stage.u_macro.we_in)
      $display("W 256x128 %0d %0d %h", u_bist.bus_step, u_stage.u_macro.addr_in, u_stage.u_macro.wd_in);
    if (u_ctx.u_macro.wen_in)
      $display("W 128x64 %0d %0d %h", u_bist.bus_step, u_ctx.u_macro.waddr_in, u_ctx.u_macro.wdata_in & u_ctx.u_macro.wmask_in);
    if (u_map.u_macro.ce_in && u_map.u_macro.we_in)
      $display("W 256x32 %0d %0d %h", u_bist.bus_step, u_map.u_macro.addr_in, u_map.u_macro.wd_in);
    if (u_ka.u_macro.ce_in && u_ka.u_macro.we_in)
      $display("W 64x28 %0d %0d %h", u_bist.bus_step, u_ka.u_macro.addr_in, u_ka.u_macro.wd_in);

    stage_read_step = u_bist.bus_step;
    stage_read_addr = 8'(u_stage.u_macro.addr_in);
    ctx_read_step   = u_bist.bus_step;
    ctx_read_addr   = 8'(u_ctx.u_macro.raddr_in);
    map_read_step   = u_bist.bus_step;
    map_read_addr   = 8'(u_map.u_macro.addr_in);
    ka_read_step    = u_bist.bus_step;
    ka_read_addr    = 8'(u_ka.u_macro.addr_in);
  end

  // ---------------------------------------------------------------------------
  // One clean run
  // ---------------------------------------------------------------------------

  initial begin
    int cycles;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    cycles = 0;
    while (!done && cycles < LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    $display("END done %0d fail %0d macro %0d addr %0d step %0d cycles %0d",
             done, fail, fail_macro, fail_addr, fail_step, cycles);
    $finish;
  end

endmodule
