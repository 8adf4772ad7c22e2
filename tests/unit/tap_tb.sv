// -----------------------------------------------------------------------------
// tap_tb.sv
// Test access port instructions and resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tap_tb;

  localparam real TCK_NS = 40.0;

  logic       tck = 1'b0;
  logic       trst_n = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic [1:0] test_mode;
  logic       bist_start;
  logic       bist_done = 1'b0;
  logic       bist_done_sync;
  logic       bist_fail = 1'b0;
  logic [3:0] bist_fail_macro = 4'd0;
  logic [7:0] bist_fail_addr = 8'd0;
  logic [3:0] bist_fail_step = 4'd0;

  int errors = 0;

  always #(TCK_NS / 2) tck = ~tck;

  sqs_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_done_sync  (bist_done_sync),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .bist_fail_step  (bist_fail_step)
  );

  // ---------------------------------------------------------------------------
  // TDO timing
  // ---------------------------------------------------------------------------

  // TDO may change only just after a falling edge of TCK.
  realtime fall_time = 0.0;

  always @(negedge tck)
    fall_time = $realtime;

  always @(tdo) begin
    if (trst_n && $realtime > 0.0 && ($realtime - fall_time > 1.0 || tck)) begin
      $display("ERROR tdo changed at %0t, not on a falling edge", $realtime);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Update edges and mode encoding
  // ---------------------------------------------------------------------------

  // IEEE 1149.1 updates test_mode and the start bit at the falling edge in
  // Update-DR and the instruction at the falling edge in Update-IR. A reset
  // through Test-Logic-Reset or trst_n is left aside.
  localparam logic [3:0] STATE_RESET     = 4'd0;
  localparam logic [3:0] STATE_UPDATE_DR = 4'd8;
  localparam logic [3:0] STATE_UPDATE_IR = 4'd15;

  int update_dr_seen = 0;
  int update_ir_seen = 0;

  always @(posedge tck or negedge tck) begin : update_edges
    string      edge_name;
    logic       rising;
    logic [1:0] mode_before;
    logic       start_before;
    logic [3:0] ir_before;
    logic [3:0] state_before;
    rising       = tck;
    mode_before  = test_mode;
    start_before = bist_start;
    ir_before    = u_tap.ir;
    state_before = u_tap.state;
    edge_name    = rising ? "rising" : "falling";
    #0.1;
    if (trst_n && $realtime > 1.0 && state_before != STATE_RESET && u_tap.state != STATE_RESET) begin
      if (test_mode !== mode_before || bist_start !== start_before) begin
        if (rising || state_before != STATE_UPDATE_DR) begin
          $display("ERROR test_mode %0d to %0d or bist_start %b to %b at the %0s edge at %0t, state %0d",
                   mode_before, test_mode, start_before, bist_start, edge_name, $realtime, state_before);
          errors++;
        end else
          update_dr_seen++;
      end
      if (u_tap.ir !== ir_before) begin
        if (rising || state_before != STATE_UPDATE_IR) begin
          $display("ERROR instruction %b to %b at the %0s edge at %0t, state %0d", ir_before, u_tap.ir,
                   edge_name, $realtime, state_before);
          errors++;
        end else
          update_ir_seen++;
      end
    end
  end

  // The core decodes scan from test_mode 1 and BIST from 2, and its two bits
  // do not switch at once in silicon. So test_mode never holds 3, and it
  // never moves from one functional value to another, by an update or a reset.
  logic [1:0] mode_last = 2'd0;

  always @(test_mode) begin
    if ($realtime > 0.0 && (test_mode === 2'd3 || $isunknown(test_mode) ||
        (mode_last !== 2'd1 && mode_last !== 2'd2 && test_mode !== 2'd1 && test_mode !== 2'd2))) begin
      $display("ERROR test_mode %b to %b at %0t", mode_last, test_mode, $realtime);
      errors++;
    end
    mode_last = test_mode;
  end

  // ---------------------------------------------------------------------------
  // Shift tasks
  // ---------------------------------------------------------------------------

  // TMS and TDI change on the falling edge, TDO is sampled on the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan(input logic ir_scan, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    move(1'b1);
    if (ir_scan)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      clock(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, {60'h0, code}, out);
    captured = out[3:0];
  endtask

  task automatic data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  task automatic check(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      $display("ERROR %s: %h, expected %h", name, actual, expected);
      errors++;
    end else begin
      $display("%-36s %0h", name, actual);
    end
  endtask

  task automatic tms_reset();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [3:0]  captured;
    logic [63:0] out;

    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    move(1'b0);

    // identification after reset
    data(32, 32'h0, out);
    check("IDCODE after trst_n", out, 32'h1535_1001);
    data(40, 64'h1, out);
    check("IDCODE register is 32 bits", out, 64'h1_1535_1001);

    // capture value of the instruction register
    instruction(4'b1111, captured);
    check("Capture-IR value", {28'h0, captured}, 32'h5);

    // bypass, a one-bit register that captures 0
    data(8, 32'h0000_00b5, out);
    check("BYPASS delays by one bit", out[7:0], 8'h6a);
    instruction(4'b0111, captured);
    data(8, 32'h0000_00ff, out);
    check("unused code selects bypass", out[7:0], 8'hfe);
    instruction(4'b0000, captured);
    data(4, 32'h0000_000f, out);
    check("code 0000 selects bypass", out[3:0], 4'he);

    // mode register
    instruction(4'b0010, captured);
    data(2, 32'h2, out);
    check("MODE captures functional", out[1:0], 2'd0);
    check("test_mode after MODE=2", {30'h0, test_mode}, 32'd2);
    data(2, 32'h1, out);
    check("MODE captures 2", out[1:0], 2'd2);
    check("test_mode after MODE=1", {30'h0, test_mode}, 32'd1);
    data(2, 32'h3, out);
    data(2, 32'h2, out);
    check("MODE captures 3", out[1:0], 2'd3);

    // update on the falling edge in Update-DR, not on the edge entering it
    move(1'b1);
    move(1'b0);
    move(1'b0);
    clock(1'b0, 1'b1, out[0]);
    clock(1'b1, 1'b0, out[1]);
    move(1'b1);
    check("test_mode on entering Update-DR", {30'h0, test_mode}, 32'd2);
    @(negedge tck);
    tms = 1'b0;
    #1;
    check("test_mode after falling edge in Update-DR", {30'h0, test_mode}, 32'd1);
    @(posedge tck);
    #1;
    data(2, 64'h2, out);

    // start bit
    instruction(4'b0011, captured);
    data(1, 32'h1, out);
    check("BIST_CTRL captures 0", out[0], 1'b0);
    check("bist_start after BIST_CTRL=1", {31'h0, bist_start}, 32'd1);
    check("test_mode unchanged by BIST_CTRL", {30'h0, test_mode}, 32'd2);
    data(1, 32'h1, out);
    check("BIST_CTRL captures 1", out[0], 1'b1);

    // status hidden until done
    bist_fail       = 1'b1;
    bist_fail_macro = 4'd10;
    bist_fail_addr  = 8'hc7;
    bist_fail_step  = 4'd13;
    instruction(4'b0100, captured);
    data(19, 32'h0, out);
    check("BIST_STATUS before done", out, 32'h0);

    bist_done = 1'b1;
    repeat (3) @(negedge tck);
    data(19, 32'h0, out);
    check("BIST_STATUS after done", out, {13'h0, 1'b0, 4'd13, 8'hc7, 4'd10, 1'b1, 1'b1});
    data(24, 64'h1, out);
    check("BIST_STATUS register is 19 bits", out, {44'h1, 1'b0, 4'd13, 8'hc7, 4'd10, 1'b1, 1'b1});

    bist_fail       = 1'b0;
    bist_fail_macro = 4'd0;
    bist_fail_addr  = 8'd0;
    bist_fail_step  = 4'd0;
    data(19, 32'h0, out);
    check("BIST_STATUS clean run", out, 32'h1);
    bist_done = 1'b0;
    repeat (3) @(negedge tck);
    data(19, 32'h0, out);
    check("BIST_STATUS after done falls", out, 32'h0);

    // five TCK cycles with TMS high, from Shift-DR
    check("test_mode before TMS reset", {30'h0, test_mode}, 32'd2);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    repeat (5) move(1'b1);
    check("test_mode on entering Test-Logic-Reset", {30'h0, test_mode}, 32'd2);
    @(negedge tck);
    #1;
    check("test_mode after TMS reset", {30'h0, test_mode}, 32'd0);
    check("bist_start after TMS reset", {31'h0, bist_start}, 32'd0);
    move(1'b0);
    data(32, 32'h0, out);
    check("IDCODE after TMS reset", out, 32'h1535_1001);

    // Pause-DR keeps the shift register
    instruction(4'b0010, captured);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    clock(1'b1, 1'b0, out[0]);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    clock(1'b1, 1'b1, out[1]);
    move(1'b1);
    move(1'b0);
    check("MODE written through Pause-DR", {30'h0, test_mode}, 32'd2);

    // asynchronous reset without TCK edges
    instruction(4'b0011, captured);
    data(1, 32'h1, out);
    @(posedge tck);
    #5;
    trst_n = 1'b0;
    #1;
    check("test_mode during trst_n", {30'h0, test_mode}, 32'd0);
    check("bist_start during trst_n", {31'h0, bist_start}, 32'd0);
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    move(1'b0);
    data(32, 32'h0, out);
    check("IDCODE after trst_n again", out, 32'h1535_1001);

    // mode 3 is functional: captured as 3, left by trst_n, Test-Logic-Reset
    // and an update to 0
    instruction(4'b0010, captured);
    data(2, 32'h3, out);
    data(2, 32'h3, out);
    check("MODE captures 3 once more", out[1:0], 2'd3);
    @(negedge tck);
    #7;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    move(1'b0);
    instruction(4'b0010, captured);
    data(2, 32'h3, out);
    check("MODE after trst_n from mode 3", out[1:0], 2'd0);
    tms_reset();
    instruction(4'b0010, captured);
    data(2, 32'h3, out);
    check("MODE after Test-Logic-Reset from mode 3", out[1:0], 2'd0);
    data(2, 32'h0, out);
    data(2, 32'h0, out);
    check("MODE after 3 and 0", out[1:0], 2'd0);
    if (update_dr_seen < 8 || update_ir_seen < 8) begin
      $display("ERROR %0d Update-DR and %0d Update-IR changes seen", update_dr_seen, update_ir_seen);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(TCK_NS * 5000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
