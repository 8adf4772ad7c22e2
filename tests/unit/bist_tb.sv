// -----------------------------------------------------------------------------
// bist_tb.sv
// BIST controller with all twelve wrappers and models
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_tb;

  import sqs_sram_fault_pkg::*;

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

  int errors = 0;
  int cycle  = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // done as the TAP synchronizes it, on a 25 MHz tck
  logic       tck = 1'b0;
  logic [1:0] tap_done_stage = 2'b00;

  always #20.0 tck = ~tck;

  always @(posedge tck)
    tap_done_stage <= {tap_done_stage[0], done};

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

  // functional ports of one bank of each kind, idle elsewhere
  logic         stage_ce;
  logic         stage_we;
  logic [7:0]   stage_addr;
  logic [127:0] stage_wdata;
  wire  [7:0][127:0] stage_rdata;
  wire  [7:0]   bank_ce;

  logic         ctx_ren;
  logic [6:0]   ctx_raddr;
  logic [63:0]  ctx_rdata;
  logic         ctx_wen;
  logic [6:0]   ctx_waddr;
  logic [63:0]  ctx_wdata;
  logic [63:0]  ctx_wmask;
  logic [63:0]  head_rdata;

  logic         map_ce;
  logic         map_we;
  logic [7:0]   map_addr;
  logic [31:0]  map_wdata;
  logic [31:0]  map_rdata;

  logic         ka_ce;
  logic         ka_we;
  logic [5:0]   ka_addr;
  logic [27:0]  ka_wdata;
  logic [27:0]  ka_rdata;

  assign bank_ce = {7'b0, stage_ce};

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sqs_sram_stage u_bank (
      .clk       (clk),
      .ce        (bank_ce[bank]),
      .we        (stage_we),
      .addr      (stage_addr),
      .wdata     (stage_wdata),
      .rdata     (stage_rdata[bank]),
      .bist_mode (bist_mode),
      .bist_rd   (bist_rd),
      .bist_wr   (bist_wr),
      .bist_addr (bist_addr),
      .bist_bg   (bist_bg),
      .bist_fail (bist_fail[bank])
    );
  end

  sqs_sram_ctx u_tail_bank (
    .clk       (clk),
    .ren       (ctx_ren),
    .raddr     (ctx_raddr),
    .rdata     (ctx_rdata),
    .wen       (ctx_wen),
    .waddr     (ctx_waddr),
    .wdata     (ctx_wdata),
    .wmask     (ctx_wmask),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[8])
  );

  sqs_sram_ctx u_head_bank (
    .clk       (clk),
    .ren       (1'b0),
    .raddr     (7'd0),
    .rdata     (head_rdata),
    .wen       (1'b0),
    .waddr     (7'd0),
    .wdata     (64'd0),
    .wmask     (64'd0),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[9])
  );

  sqs_sram_map u_map (
    .clk       (clk),
    .ce        (map_ce),
    .we        (map_we),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[10])
  );

  sqs_sram_ka u_interval (
    .clk       (clk),
    .ce        (ka_ce),
    .we        (ka_we),
    .addr      (ka_addr),
    .wdata     (ka_wdata),
    .rdata     (ka_rdata),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[11])
  );

  // ---------------------------------------------------------------------------
  // Bus checks
  // ---------------------------------------------------------------------------

  // The bus is registered, so it may stay active for the one cycle after
  // bist_mode falls.
  logic mode_q = 1'b0;
  int   reads = 0;
  int   writes = 0;

  always @(posedge clk) begin
    mode_q <= bist_mode;
    if (bist_rd)
      reads++;
    if (bist_wr)
      writes++;
    if (rst_n && bist_rd && bist_wr) begin
      $display("ERROR read and write together at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && !bist_mode && !mode_q && (bist_rd || bist_wr)) begin
      $display("ERROR bus active outside BIST mode at cycle %0d", cycle);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected first step of a stuck cell
  // ---------------------------------------------------------------------------

  // Table 2 of "Fault Models and Tests for a 2-Bit-per-Cell MLDRAM", typed
  // here separately from the RTL, as even and odd columns of tiles 1 to 4.
  string tiles [4][2] = '{
    '{"0321210332101032", "3012301230123012"},
    '{"2103321010320321", "0123012301230123"},
    '{"3210103203212103", "1230123012301230"},
    '{"1032032121033210", "2301230123012301"}
  };

  function automatic int tile_bit(int step, int addr, int bit_index);
    int value;
    value = tiles[(step - 1) % 4][bit_index % 2][addr % 16] - "0";
    return step <= 4 ? value / 2 : value % 2;
  endfunction

  function automatic int first_step(int addr, int bit_index, int stuck);
    for (int step = 1; step <= 8; step++) begin
      if (tile_bit(step, addr, bit_index) != stuck)
        return step;
    end
    return 9;
  endfunction

  // Every tiled access must carry the background of Table 2.
  int tile_errors = 0;

  always @(posedge clk) begin
    int step;
    logic [1:0] expected;
    step = int'(u_bist.bus_step);
    if ((bist_rd || bist_wr) && step >= 1 && step <= 8) begin
      expected[0] = 1'(tile_bit(step, int'(bist_addr), 0));
      expected[1] = 1'(tile_bit(step, int'(bist_addr), 1));
      if (bist_bg !== expected && tile_errors < 10) begin
        $display("ERROR step %0d word %0d background %b, expected %b", step, bist_addr, bist_bg, expected);
        tile_errors++;
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tasks
  // ---------------------------------------------------------------------------

  task automatic clear_faults();
    fault_instance      = "";
    fault_addr          = -1;
    fault_bit           = -1;
    fault_value         = 1'b0;
    fault_addr_instance = "";
    fault_addr_bit      = -1;
    fault_addr_value    = 1'b0;
  endtask

  // 13 writes and 13 reads of every word
  localparam int OPERATIONS = 13 * 256;

  task automatic run_bist(output int cycles);
    int begin_cycle;
    @(negedge clk);
    reads  = 0;
    writes = 0;
    start  = 1'b1;
    begin_cycle = cycle;
    @(negedge clk);
    if (done) begin
      $display("ERROR done still set after start");
      errors++;
    end
    while (!done && cycle - begin_cycle < LIMIT)
      @(negedge clk);
    cycles = cycle - begin_cycle;
    start = 1'b0;
    if (!done) begin
      $display("ERROR no done within %0d cycles", LIMIT);
      errors++;
    end
    if (reads != OPERATIONS || writes != OPERATIONS) begin
      $display("ERROR %0d reads and %0d writes, expected %0d each", reads, writes, OPERATIONS);
      errors++;
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_pass(string name, output int cycles);
    clear_faults();
    run_bist(cycles);
    $display("%-28s cycles %0d  done %0d fail %0d", name, cycles, done, fail);
    if (!done || fail || fail_macro != 0 || fail_addr != 0 || fail_step != 0) begin
      $display("ERROR %s: clean run reported a failure", name);
      errors++;
    end
  endtask

  task automatic expect_fail(string name, int macro, int addr, int step);
    int cycles;
    run_bist(cycles);
    $display("%-28s cycles %0d  macro %0d addr %0d step %0d (expected %0d %0d %0d)",
             name, cycles, fail_macro, fail_addr, fail_step, macro, addr, step);
    if (!done || !fail || fail_macro != macro || fail_addr != addr || fail_step != step) begin
      $display("ERROR %s: wrong result", name);
      errors++;
    end
    clear_faults();
  endtask

  // The cell sticks only once the run reaches the given step.
  task automatic late_cell(string name, int step, int addr, int expected_step);
    int cycles;
    clear_faults();
    fork
      run_bist(cycles);
      begin
        wait (u_bist.running && u_bist.bus_step == 4'd1);
        wait (u_bist.bus_step == 4'(step));
        fault_instance = "g_bank[0]";
        fault_addr     = addr;
        fault_bit      = 100;
        fault_value    = 1'b1;
      end
    join
    $display("%-28s cycles %0d  macro %0d addr %0d step %0d (expected 0 %0d %0d)",
             name, cycles, fail_macro, fail_addr, fail_step, addr, expected_step);
    if (!done || !fail || fail_macro != 0 || fail_addr != addr || fail_step != expected_step) begin
      $display("ERROR %s: wrong result", name);
      errors++;
    end
    clear_faults();
  endtask

  task automatic stuck_cell(string name, string path_part, int macro, int addr, int bit_index, logic value);
    clear_faults();
    fault_instance = path_part;
    fault_addr     = addr;
    fault_bit      = bit_index;
    fault_value    = value;
    expect_fail(name, macro, addr, first_step(addr, bit_index, value));
  endtask

  // ---------------------------------------------------------------------------
  // Functional path and models
  // ---------------------------------------------------------------------------

  task automatic check_value(string name, logic [127:0] actual, logic [127:0] expected);
    if (actual !== expected) begin
      $display("ERROR %s: read %h, expected %h", name, actual, expected);
      errors++;
    end
  endtask

  task automatic functional_checks();
    @(negedge clk);
    stage_ce    = 1'b1;
    stage_we    = 1'b1;
    stage_addr  = 8'd200;
    stage_wdata = {4{32'hffff_ffff}};
    @(negedge clk);
    stage_wdata = {4{32'h1234_5678}};
    @(negedge clk);
    stage_we = 1'b0;
    @(negedge clk);
    check_value("staging write replaces the word", stage_rdata[0], {4{32'h1234_5678}});
    stage_ce    = 1'b1;
    stage_we    = 1'b1;
    stage_addr  = 8'd201;
    stage_wdata = '0;
    @(negedge clk);
    check_value("staging read data held over a write", stage_rdata[0], {4{32'h1234_5678}});
    stage_ce = 1'b0;
    @(negedge clk);
    check_value("staging read data held while idle", stage_rdata[0], {4{32'h1234_5678}});

    ctx_wen   = 1'b1;
    ctx_waddr = 7'd99;
    ctx_wdata = 64'h0123_4567_89ab_cdef;
    ctx_wmask = 64'hffff_ffff_ffff_ffff;
    @(negedge clk);
    ctx_wdata = 64'hffff_ffff_ffff_ffff;
    ctx_wmask = 64'h0000_0000_ffff_0000;
    ctx_ren   = 1'b1;
    ctx_raddr = 7'd99;
    @(negedge clk);
    check_value("context read on a write edge", ctx_rdata, 64'h0123_4567_89ab_cdef);
    ctx_wen = 1'b0;
    @(negedge clk);
    check_value("context masked write", ctx_rdata, 64'h0123_4567_ffff_cdef);
    ctx_ren = 1'b0;

    map_ce    = 1'b1;
    map_we    = 1'b1;
    map_addr  = 8'd255;
    map_wdata = 32'hdead_beef;
    ka_ce     = 1'b1;
    ka_we     = 1'b1;
    ka_addr   = 6'd63;
    ka_wdata  = 28'h0abc_def;
    @(negedge clk);
    map_we = 1'b0;
    ka_we  = 1'b0;
    @(negedge clk);
    map_ce = 1'b0;
    ka_ce  = 1'b0;
    check_value("map write and read", map_rdata, 32'hdead_beef);
    check_value("interval write and read", ka_rdata, 28'h0abc_def);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int cycles;

    stage_ce    = 1'b0;
    stage_we    = 1'b0;
    stage_addr  = '0;
    stage_wdata = '0;
    ctx_ren     = 1'b0;
    ctx_raddr   = '0;
    ctx_wen     = 1'b0;
    ctx_waddr   = '0;
    ctx_wdata   = '0;
    ctx_wmask   = '0;
    map_ce      = 1'b0;
    map_we      = 1'b0;
    map_addr    = '0;
    map_wdata   = '0;
    ka_ce       = 1'b0;
    ka_we       = 1'b0;
    ka_addr     = '0;
    ka_wdata    = '0;
    clear_faults();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    functional_checks();

    // start ignored outside BIST mode
    start = 1'b1;
    repeat (20) @(negedge clk);
    if (bist_rd || bist_wr || done) begin
      $display("ERROR start acted outside BIST mode");
      errors++;
    end
    start = 1'b0;
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);

    expect_pass("clean run", cycles);
    $display("FIGURE bist_cycles %0d", cycles);

    stuck_cell("stuck cell, staging bank 3", "g_bank[3]", 3, 77, 45, 1'b1);
    stuck_cell("stuck cell, staging bank 7", "g_bank[7]", 7, 255, 127, 1'b0);
    stuck_cell("stuck cell, tail bank", "u_tail_bank", 8, 127, 0, 1'b0);
    stuck_cell("stuck cell, head bank", "u_head_bank", 9, 100, 63, 1'b1);
    stuck_cell("stuck cell, controller map", "u_map", 10, 200, 17, 1'b0);
    stuck_cell("stuck cell, intervals", "u_interval", 11, 63, 27, 1'b1);

    // Rows that differ only in bit 5 (or 4) get equal tiles, so only the
    // March elements can see the alias: the second up element reads 1 at
    // the first aliased address.
    clear_faults();
    fault_addr_instance = "g_bank[5]";
    fault_addr_bit      = 5;
    fault_addr_value    = 1'b0;
    expect_fail("address bit 5 stuck at 0, bank 5", 5, 32, 10);

    fault_addr_instance = "u_interval";
    fault_addr_bit      = 4;
    fault_addr_value    = 1'b1;
    expect_fail("address bit 4 stuck at 1, intervals", 11, 16, 10);

    fault_addr_instance = "u_head_bank";
    fault_addr_bit      = 6;
    fault_addr_value    = 1'b0;
    expect_fail("address bit 6 stuck at 0, head bank", 9, 64, 10);

    // first failure in time wins over a lower macro id
    fault_instance      = "u_interval";
    fault_addr          = 2;
    fault_bit           = 0;
    fault_value         = 1'b1;
    fault_addr_instance = "g_bank[0]";
    fault_addr_bit      = 7;
    fault_addr_value    = 1'b0;
    expect_fail("first failure held", 11, 2, first_step(2, 0, 1));

    // faults that appear late in the run
    late_cell("down element, word 128", 12, 128, 12);
    late_cell("last read of the run", 14, 255, 14);

    // Equal faults in two macros fail in the same cycle, and the lower id
    // is reported.
    clear_faults();
    fault_instance = "_bank";
    fault_addr     = 21;
    fault_bit      = 7;
    fault_value    = 1'b1;
    expect_fail("lowest id of a simultaneous pair", 0, 21, first_step(21, 7, 1));

    // A fresh start clears the result. Functional writes are held on to show
    // that BIST mode ignores them.
    stage_ce    = 1'b1;
    stage_we    = 1'b1;
    stage_addr  = 8'd3;
    stage_wdata = {4{32'h5a5a_a5a5}};
    ctx_wen     = 1'b1;
    ctx_waddr   = 7'd3;
    ctx_wdata   = 64'h5a5a_a5a5_5a5a_a5a5;
    ctx_wmask   = 64'hffff_ffff_ffff_ffff;
    expect_pass("clean run after failures", cycles);
    stage_ce = 1'b0;
    stage_we = 1'b0;
    ctx_wen  = 1'b0;

    // leaving BIST mode aborts a run
    @(negedge clk);
    start = 1'b1;
    repeat (100) @(negedge clk);
    bist_mode = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (bist_rd || bist_wr) begin
      $display("ERROR bus still active after leaving BIST mode");
      errors++;
    end
    repeat (8000) @(negedge clk);
    if (done) begin
      $display("ERROR aborted run reported done");
      errors++;
    end
    start = 1'b0;
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);
    expect_pass("clean run after abort", cycles);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
