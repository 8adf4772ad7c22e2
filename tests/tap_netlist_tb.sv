// -----------------------------------------------------------------------------
// tap_netlist_tb.sv
// TAP instructions and test modes of a netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tap_netlist_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD   = 1.111;
  localparam real TCK_PERIOD   = 40.0;
  localparam int  RESET_CYCLES = 20;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // clk runs only through the core reset, which leaves the BIST done bit
  // known for BIST_STATUS.
  logic        clk          = 1'b0;
  logic        clk_on       = 1'b1;
  logic        tck          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        trst_n       = 1'b0;
  logic        tms          = 1'b1;
  logic        tdi          = 1'b0;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = 16'h0;
  wire         tdo;
  wire  [15:0] scan_out;
  int          tap_unknowns = 0;

  always #(CLK_PERIOD / 2) clk = ~clk & clk_on;
  always #(TCK_PERIOD / 2) tck = ~tck;

  sqs dut (
    .clk         (clk),
    .clk_csr     (clk),
    .tck         (tck),
    .rst_n       (rst_n),
    .rst_csr_n   (rst_n),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .stg_tvalid  (1'b0),
    .stg_tready  (),
    .stg_tdata   (128'h0),
    .stg_tuser   (10'h0),
    .rf_valid    (),
    .rf_qid      (),
    .dsp_tvalid  (),
    .dsp_tready  (1'b1),
    .dsp_tdata   (),
    .dsp_tuser   (),
    .ka_valid    (),
    .ka_ready    (1'b1),
    .ka_ctrl     (),
    .ka_qid      (),
    .ka_tail     (),
    .cpl_tvalid  (1'b0),
    .cpl_tready  (),
    .cpl_tdata   (128'h0),
    .csr_awvalid (1'b0),
    .csr_awready (),
    .csr_awaddr  (16'h0),
    .csr_wvalid  (1'b0),
    .csr_wready  (),
    .csr_wdata   (32'h0),
    .csr_wstrb   (4'h0),
    .csr_bvalid  (),
    .csr_bready  (1'b1),
    .csr_bresp   (),
    .csr_arvalid (1'b0),
    .csr_arready (),
    .csr_araddr  (16'h0),
    .csr_rvalid  (),
    .csr_rready  (1'b1),
    .csr_rdata   (),
    .csr_rresp   (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "tap_access.svh"

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(string name, logic [63:0] actual, logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      $display("TAP FAIL %s: %h, expected %h", name, actual, expected);
      errors++;
    end else begin
      $display("tap_netlist_tb: %-40s %h", name, actual);
    end
  endtask

  // tdo must stay 0 while the controller is outside Shift-IR and Shift-DR
  task automatic check_idle_tdo(string name);
    repeat (3) begin
      tap_move(1'b0);
      check({name, ", tdo in Run-Test/Idle"}, {63'h0, tdo}, 64'h0);
    end
  endtask

  // The scan outputs are gated to 0 outside scan mode, whatever the chains hold
  task automatic check_scan_out(string name);
    scan_en = 1'b1;
    scan_in = 16'hffff;
    #(TCK_PERIOD / 4);
    check({name, ", scan_out"}, {48'h0, scan_out}, 64'h0);
    scan_en = 1'b0;
    scan_in = 16'h0000;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [3:0]  captured;
    logic [63:0] data_out;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    clk_on = 1'b0;

    // TAP reset by trst_n
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_move(1'b0);
    check_idle_tdo("after trst_n");

    // IDCODE selected by reset, 32 bits long, with bit 0 set
    tap_data(32, 64'h0, data_out);
    check("IDCODE after trst_n", data_out, 64'h1535_1001);
    tap_data(40, 64'h1, data_out);
    check("IDCODE register length (32)", data_out, 64'h01_1535_1001);

    // Instruction register captures 0101, whose low bits are the 01 of 1149.1
    tap_instruction(IR_BYPASS, captured);
    check("Capture-IR value", {60'h0, captured}, 64'h5);
    tap_scan(1'b1, 8, 64'hff, data_out);
    check("instruction register length (4)", data_out[7:0], 64'hf5);

    // BYPASS captures 0 and delays by one bit
    tap_data(8, 64'hb5, data_out);
    check("BYPASS delays by one bit", data_out[7:0], 64'h6a);
    tap_instruction(4'b0111, captured);
    tap_data(8, 64'hff, data_out);
    check("unlisted code 0111 selects BYPASS", data_out[7:0], 64'hfe);
    tap_instruction(4'b0000, captured);
    tap_data(4, 64'hf, data_out);
    check("code 0000 selects BYPASS", data_out[3:0], 64'he);
    tap_instruction(IR_IDCODE, captured);
    tap_data(32, 64'h0, data_out);
    check("IDCODE instruction", data_out, 64'h1535_1001);

    // Each test mode written through MODE and captured back
    tap_instruction(IR_MODE, captured);
    tap_data(2, 64'h0, data_out);
    check("MODE after trst_n", data_out[1:0], 64'd0);
    check_scan_out("functional mode");
    // Each read also writes the mode again. The second read follows one
    // more tck cycle after its write, so that a register that does not hold
    // its value is seen at both parities of the tck count.
    for (int mode = 1; mode < 4; mode++) begin
      tap_data(2, 64'(mode), data_out);
      tap_data(2, 64'(mode), data_out);
      check($sformatf("MODE reads back %0d", mode), data_out[1:0], 64'(mode));
      tap_move(1'b0);
      tap_data(2, 64'(mode), data_out);
      check($sformatf("MODE reads back %0d a cycle later", mode), data_out[1:0], 64'(mode));
      if (mode != 1)
        check_scan_out($sformatf("mode %0d", mode));
    end

    // BIST_CTRL and BIST_STATUS, with no run made
    tap_instruction(IR_BIST_CTRL, captured);
    tap_data(1, 64'h1, data_out);
    tap_data(1, 64'h0, data_out);
    check("BIST_CTRL reads back 1", data_out[0], 64'h1);
    tap_instruction(IR_BIST_STATUS, captured);
    tap_data(24, 64'hff_ffff, data_out);
    check("BIST_STATUS before a run (19 bits)", data_out[23:0], 64'hf8_0000);

    // TMS reset selects IDCODE and functional mode
    tap_instruction(IR_MODE, captured);
    tap_data(2, 64'h2, data_out);
    tap_tms_reset();
    tap_data(32, 64'h0, data_out);
    check("IDCODE after TMS reset", data_out, 64'h1535_1001);
    tap_instruction(IR_MODE, captured);
    tap_data(2, 64'h1, data_out);
    check("MODE after TMS reset", data_out[1:0], 64'd0);

    // trst_n alone, without tck edges, from scan mode
    @(posedge tck);
    #(TCK_PERIOD / 8);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_move(1'b0);
    check_idle_tdo("after trst_n from scan mode");
    tap_data(32, 64'h0, data_out);
    check("IDCODE after trst_n from scan mode", data_out, 64'h1535_1001);
    tap_instruction(IR_MODE, captured);
    tap_data(2, 64'h0, data_out);
    check("MODE after trst_n from scan mode", data_out[1:0], 64'd0);
    check_scan_out("functional mode after trst_n");

    if (tap_unknowns) begin
      $display("TAP FAIL: tdo unknown at %0d samples", tap_unknowns);
      errors++;
    end
    if (errors == 0)
      $display("TAP PASS: %0d checks", checks);
    $finish;
  end

  initial begin
    #(TCK_PERIOD * 2000);
    $display("TAP FAIL: watchdog");
    $finish;
  end

endmodule
