// -----------------------------------------------------------------------------
// sync_icg_tb.sv
// Synchronizer latency and clock gate behaviour
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sync_icg_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] d = 3'b000;
  logic [2:0] q2;
  logic       q3;
  logic       en = 1'b0;
  logic       test_en = 1'b0;
  logic       gclk;

  int errors = 0;
  int edges = 0;

  always #5 clk = ~clk;

  sqs_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_sync2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q2)
  );

  sqs_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d[0]),
    .q     (q3)
  );

  sqs_icg u_icg (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk)
    edges++;

  task automatic expect_bit(string name, logic actual, logic expected);
    if (actual !== expected) begin
      $display("ERROR %s: %b, expected %b", name, actual, expected);
      errors++;
    end
  endtask

  task automatic expect_edges(string name, int count);
    if (edges != count) begin
      $display("ERROR %s: %0d gated edges, expected %0d", name, edges, count);
      errors++;
    end
  endtask

  initial begin
    // synchronizers
    d = 3'b111;
    repeat (3) @(negedge clk);
    expect_bit("two-stage output held in reset", q2[0], 1'b0);
    expect_bit("three-stage output held in reset", q3, 1'b0);
    rst_n = 1'b1;
    @(negedge clk);
    expect_bit("two-stage after one edge", q2[2], 1'b0);
    @(negedge clk);
    expect_bit("two-stage after two edges", q2[2], 1'b1);
    expect_bit("three-stage after two edges", q3, 1'b0);
    @(negedge clk);
    expect_bit("three-stage after three edges", q3, 1'b1);
    d = 3'b010;
    repeat (2) @(negedge clk);
    if (q2 !== 3'b010) begin
      $display("ERROR two-stage word %b, expected 010", q2);
      errors++;
    end
    rst_n = 1'b0;
    @(negedge clk);
    expect_bit("synchronous reset clears", q2[1], 1'b0);
    rst_n = 1'b1;

    // clock gate
    edges = 0;
    repeat (4) @(negedge clk);
    expect_edges("gate closed", 0);
    en = 1'b1;
    repeat (4) @(negedge clk);
    expect_edges("gate open", 4);
    @(posedge clk);
    #1 en = 1'b0;
    #1 expect_bit("enable falling in the high phase keeps the pulse", gclk, 1'b1);
    repeat (3) @(negedge clk);
    expect_edges("gate closed again", 5);
    @(posedge clk);
    #1 en = 1'b1;
    #1 expect_bit("enable rising in the high phase waits", gclk, 1'b0);
    en = 1'b0;
    repeat (2) @(negedge clk);
    expect_edges("no edge from a high-phase enable", 5);
    test_en = 1'b1;
    repeat (3) @(negedge clk);
    expect_edges("test enable opens the gate", 8);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
