// -----------------------------------------------------------------------------
// scan_capture_tb.sv
// Scan capture of a netlist against the RTL
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_capture_tb;

  import sqs_sram_fault_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS        = 16;
  localparam real PERIOD        = 40.0;
  localparam int  RESET_CYCLES  = 20;
  localparam int  SHOWN         = 20;
  localparam int  PATTERN_LIMIT = 8;

  // Chain lengths, parities and state flops come from the netlist and the
  // RTL, through scan_capture_map.py, as do the tasks included further down.
  `include "capture_map.svh"

  int patterns;
  int seed;
  int random_state;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        tck          = 1'b0;
  logic        trst_n       = 1'b0;
  logic        tms          = 1'b1;
  logic        tdi          = 1'b0;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = 16'h0;
  logic        rtl_clock_on = 1'b0;
  logic        rtl_rst_n    = 1'b0;

  // The RTL is clocked only in its reset and in each capture cycle. clk and
  // clk_csr rise together in capture, as in the first cycle of clk_csr.
  wire clk_rtl = clk & rtl_clock_on;

  // Data inputs, the same for both models and random in each capture
  logic         stg_tvalid;
  logic [127:0] stg_tdata;
  logic [9:0]   stg_tuser;
  logic         dsp_tready;
  logic         ka_ready;
  logic         cpl_tvalid;
  logic [127:0] cpl_tdata;
  logic         csr_awvalid;
  logic [15:0]  csr_awaddr;
  logic         csr_wvalid;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bready;
  logic         csr_arvalid;
  logic [15:0]  csr_araddr;
  logic         csr_rready;

  // Functional outputs of each model, in port order
  localparam int OUTPUTS = 1 + 1 + 10 + 1 + 128 + 26 + 1 + 6 + 10 + 8 + 1 + 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2;
  wire [OUTPUTS-1:0] netlist_outputs;
  wire [OUTPUTS-1:0] rtl_outputs;
  wire               tdo;
  wire [15:0]        scan_out;

  // The netlist is reset with the RTL before scan mode, so that its macros
  // see known inputs from the first shift cycle. Without it, a macro read at
  // an unknown address in the first load left its output unknown up to the
  // first capture.
  sqs dut (
    .clk         (clk),
    .clk_csr     (clk),
    .tck         (tck),
    .rst_n       (rtl_rst_n),
    .rst_csr_n   (rtl_rst_n),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .stg_tvalid  (stg_tvalid),
    .stg_tready  (netlist_outputs[0]),
    .stg_tdata   (stg_tdata),
    .stg_tuser   (stg_tuser),
    .rf_valid    (netlist_outputs[1]),
    .rf_qid      (netlist_outputs[11:2]),
    .dsp_tvalid  (netlist_outputs[12]),
    .dsp_tready  (dsp_tready),
    .dsp_tdata   (netlist_outputs[140:13]),
    .dsp_tuser   (netlist_outputs[166:141]),
    .ka_valid    (netlist_outputs[167]),
    .ka_ready    (ka_ready),
    .ka_ctrl     (netlist_outputs[173:168]),
    .ka_qid      (netlist_outputs[183:174]),
    .ka_tail     (netlist_outputs[191:184]),
    .cpl_tvalid  (cpl_tvalid),
    .cpl_tready  (netlist_outputs[192]),
    .cpl_tdata   (cpl_tdata),
    .csr_awvalid (csr_awvalid),
    .csr_awready (netlist_outputs[193]),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (netlist_outputs[194]),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (netlist_outputs[195]),
    .csr_bready  (csr_bready),
    .csr_bresp   (netlist_outputs[197:196]),
    .csr_arvalid (csr_arvalid),
    .csr_arready (netlist_outputs[198]),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (netlist_outputs[199]),
    .csr_rready  (csr_rready),
    .csr_rdata   (netlist_outputs[231:200]),
    .csr_rresp   (netlist_outputs[233:232]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  sqs_rtl rtl (
    .clk         (clk_rtl),
    .clk_csr     (clk_rtl),
    .tck         (tck),
    .rst_n       (rtl_rst_n),
    .rst_csr_n   (rtl_rst_n),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (),
    .stg_tvalid  (stg_tvalid),
    .stg_tready  (rtl_outputs[0]),
    .stg_tdata   (stg_tdata),
    .stg_tuser   (stg_tuser),
    .rf_valid    (rtl_outputs[1]),
    .rf_qid      (rtl_outputs[11:2]),
    .dsp_tvalid  (rtl_outputs[12]),
    .dsp_tready  (dsp_tready),
    .dsp_tdata   (rtl_outputs[140:13]),
    .dsp_tuser   (rtl_outputs[166:141]),
    .ka_valid    (rtl_outputs[167]),
    .ka_ready    (ka_ready),
    .ka_ctrl     (rtl_outputs[173:168]),
    .ka_qid      (rtl_outputs[183:174]),
    .ka_tail     (rtl_outputs[191:184]),
    .cpl_tvalid  (cpl_tvalid),
    .cpl_tready  (rtl_outputs[192]),
    .cpl_tdata   (cpl_tdata),
    .csr_awvalid (csr_awvalid),
    .csr_awready (rtl_outputs[193]),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (rtl_outputs[194]),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (rtl_outputs[195]),
    .csr_bready  (csr_bready),
    .csr_bresp   (rtl_outputs[197:196]),
    .csr_arvalid (csr_arvalid),
    .csr_arready (rtl_outputs[198]),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (rtl_outputs[199]),
    .csr_rready  (csr_rready),
    .csr_rdata   (rtl_outputs[231:200]),
    .csr_rresp   (rtl_outputs[233:232]),
    .scan_en     (scan_en),
    .scan_in     (16'h0),
    .scan_out    ()
  );

  task automatic drive_inputs(input logic random);
    stg_tvalid  = random ? 1'($urandom) : 1'b0;
    stg_tdata   = random ? {$urandom, $urandom, $urandom, $urandom} : '0;
    stg_tuser   = random ? 10'($urandom) : '0;
    dsp_tready  = random ? 1'($urandom) : 1'b1;
    ka_ready    = random ? 1'($urandom) : 1'b1;
    cpl_tvalid  = random ? 1'($urandom) : 1'b0;
    cpl_tdata   = random ? {$urandom, $urandom, $urandom, $urandom} : '0;
    csr_awvalid = random ? 1'($urandom) : 1'b0;
    csr_awaddr  = random ? 16'($urandom) : '0;
    csr_wvalid  = random ? 1'($urandom) : 1'b0;
    csr_wdata   = random ? $urandom : '0;
    csr_wstrb   = random ? 4'($urandom) : '0;
    csr_bready  = random ? 1'($urandom) : 1'b1;
    csr_arvalid = random ? 1'($urandom) : 1'b0;
    csr_araddr  = random ? 16'($urandom) : '0;
    csr_rready  = random ? 1'($urandom) : 1'b1;
  endtask

  // ==========================================================================
  // TAP access
  // ==========================================================================

  task automatic tap_step(input logic next_tms, input logic next_tdi, output logic sampled);
    @(negedge tck);
    tms = next_tms;
    tdi = next_tdi;
    @(posedge tck);
    sampled = tdo;
  endtask

  // MODE (0010) from Run-Test/Idle and back, returning the captured mode
  task automatic load_mode(input logic [1:0] mode, output logic [1:0] previous);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b1, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);

    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, mode[0], previous[0]);
    tap_step(1'b1, mode[1], previous[1]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // ==========================================================================
  // Load, capture and unload
  // ==========================================================================

  logic load     [CHAINS][MAP_LONGEST];
  logic expected [CHAINS][MAP_LONGEST];
  logic previous [CHAINS][MAP_LONGEST];
  logic state    [CHAINS][MAP_LONGEST];

  int merge_mismatches = 0;
  int load_errors      = 0;
  int state_errors     = 0;
  int mismatches       = 0;
  int unknowns         = 0;
  int output_errors    = 0;
  int compared         = 0;
  int changed          = 0;
  int ones             = 0;

  // RTL load and expectation, netlist flop states and macro outputs
  `include "capture_tasks.svh"

  // A random load, with each re-encoded state register in one valid state
  // and the copies of a register loaded alike
  task automatic make_load();
    int chosen [MAP_STATE_GROUPS > 0 ? MAP_STATE_GROUPS : 1];
    int member [MAP_STATE_GROUPS > 0 ? MAP_STATE_GROUPS : 1];
    int count  [MAP_STATE_GROUPS > 0 ? MAP_STATE_GROUPS : 1];
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < MAP_LONGEST; position++)
        load[chain][position] = (position < map_length[chain]) ? 1'($urandom) : 1'b0;
    for (int group = 0; group < MAP_STATE_GROUPS; group++) begin
      count[group] = 0;
      member[group] = 0;
    end
    for (int flop = 0; flop < MAP_STATE_FLOPS; flop++)
      count[map_state_group[flop]]++;
    for (int group = 0; group < MAP_STATE_GROUPS; group++)
      chosen[group] = $urandom_range(count[group] - 1);
    for (int flop = 0; flop < MAP_STATE_FLOPS; flop++) begin
      load[map_state_chain[flop]][map_state_position[flop]] =
        (member[map_state_group[flop]] == chosen[map_state_group[flop]]);
      member[map_state_group[flop]]++;
    end
    for (int copy = 0; copy < MAP_COPIES; copy++)
      load[map_copy_chain[copy]][map_copy_position[copy]] =
        load[map_copy_from_chain[copy]][map_copy_from_position[copy]];
  endtask

  // One shift pass. Each edge loads the bit that must end in flop
  // MAP_LONGEST - 1 - edge, and the output before it is the captured bit of
  // flop length - 1 - edge.
  task automatic shift_pass(input int pattern, input logic check);
    int position;
    logic value;
    scan_en = 1'b1;
    for (int edge_index = 0; edge_index < MAP_LONGEST; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = map_length[chain] - 1 - edge_index;
        if (check && position >= 0) begin
          value = scan_out[chain] ^ map_out_parity[chain][position];
          compared++;
          if (value === 1'b1)
            ones++;
          if (value !== previous[chain][position])
            changed++;
          if (value !== 1'b0 && value !== 1'b1) begin
            unknowns++;
            if (unknowns + mismatches <= SHOWN)
              $display("CAPTURE UNKNOWN pattern %0d chain %0d position %0d", pattern, chain, position);
          end else if (expected[chain][position] !== 1'b0 && expected[chain][position] !== 1'b1) begin
            unknowns++;
            if (unknowns + mismatches <= SHOWN)
              $display("CAPTURE RTL UNKNOWN pattern %0d chain %0d position %0d", pattern, chain, position);
          end else if (value !== expected[chain][position]) begin
            mismatches++;
            if (unknowns + mismatches <= SHOWN)
              $display("CAPTURE MISMATCH pattern %0d chain %0d position %0d unloaded %b expected %b",
                       pattern, chain, position, value, expected[chain][position]);
          end
        end
        position = MAP_LONGEST - 1 - edge_index;
        scan_in[chain] = (position < map_length[chain]) ? load[chain][position] ^ map_in_parity[chain][position]
                                                        : 1'b0;
      end
      @(negedge clk);
    end
  endtask

  // The flops are also read directly after load and capture, which tells a
  // load or unload fault from a capture mismatch.
  task automatic compare_state(input int pattern, input string stage, input logic after_capture,
                               inout int errors);
    logic wanted;
    map_netlist_state();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < map_length[chain]; position++) begin
        wanted = after_capture ? expected[chain][position] : load[chain][position];
        if (state[chain][position] !== wanted) begin
          errors++;
          if (errors <= SHOWN)
            $display("CAPTURE STATE pattern %0d %s chain %0d position %0d flop %b expected %b",
                     pattern, stage, chain, position, state[chain][position], wanted);
        end
      end
  endtask

  task automatic capture(input int pattern);
    compare_state(pattern, "after load", 1'b0, load_errors);
    scan_en = 1'b0;
    drive_inputs(1'b1);
    map_macros();
    map_load();
    rtl_clock_on = 1'b1;
    #1;
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
      if (netlist_outputs[bit_index] !== rtl_outputs[bit_index]) begin
        output_errors++;
        if (output_errors <= SHOWN)
          $display("CAPTURE OUTPUT pattern %0d output bit %0d netlist %b RTL %b",
                   pattern, bit_index, netlist_outputs[bit_index], rtl_outputs[bit_index]);
      end
    @(negedge clk);
    rtl_clock_on = 1'b0;
    map_expect();
    compare_state(pattern, "after capture", 1'b1, state_errors);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < MAP_LONGEST; position++)
        previous[chain][position] = load[chain][position];
    drive_inputs(1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [1:0] mode_before;
    logic [1:0] mode_after;
    logic       ignored;

    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 2;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (patterns < 1 || patterns > PATTERN_LIMIT) begin
      $display("CAPTURE ERROR: %0d patterns asked, 1 to %0d allowed", patterns, PATTERN_LIMIT);
      $finish;
    end
    // $urandom writes the state back into its argument
    random_state = seed;
    void'($urandom(random_state));
    drive_inputs(1'b0);

    fork
      forever #(PERIOD / 2) tck = ~tck;
      forever #(PERIOD / 2) clk = ~clk;
    join_none

    // RTL reset, then scan mode through both TAPs
    rtl_clock_on = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rtl_clock_on = 1'b0;
    rtl_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    load_mode(2'd1, mode_before);
    load_mode(2'd1, mode_after);
    if (mode_after !== 2'd1 || rtl.test_mode !== 2'd1) begin
      $display("CAPTURE ERROR: mode register reads %b in the netlist and %b in the RTL after loading scan mode",
               mode_after, rtl.test_mode);
      $finish;
    end
    $display("scan_capture_tb: scan mode loaded, %0d patterns, seed %0d", patterns, seed);

    // Each pass unloads the previous capture while it loads the next
    // pattern. Passes and captures start and end on a falling edge of clk.
    @(negedge clk);

    // Flush. The data flops have no reset, so the first pass would write
    // unknown words into the macros and read them back. One pass of zeros
    // with the macros held idle makes every flop known first.
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < MAP_LONGEST; position++)
        load[chain][position] = 1'b0;
    hold_idle = 1'b1;
    shift_pass(-1, 1'b0);
    hold_idle = 1'b0;

    for (int pattern = 0; pattern <= patterns; pattern++) begin
      make_load();
      shift_pass(pattern - 1, pattern > 0);
      if (pattern < patterns)
        capture(pattern);
    end

    $display("scan_capture_tb: %0d flops compared, %0d ones, %0d changed by capture",
             compared, ones, changed);
    if (merge_mismatches)
      $display("CAPTURE FAIL: %0d merged RTL copies disagree with their chain flop", merge_mismatches);
    if (load_errors || state_errors)
      $display("CAPTURE FAIL: %0d flops loaded wrong, %0d flops captured unlike the RTL",
               load_errors, state_errors);
    if (mismatches || unknowns || output_errors || merge_mismatches || load_errors || state_errors)
      $display("CAPTURE FAIL: %0d mismatches, %0d unknown, %0d output errors", mismatches, unknowns, output_errors);
    else if (compared != patterns * MAP_TOTAL || changed == 0)
      $display("CAPTURE FAIL: %0d flops compared, %0d changed by capture", compared, changed);
    else
      $display("CAPTURE PASS: %0d patterns of %0d flops", patterns, MAP_TOTAL);
    $finish;
  end

  // TAP setup takes about 50 tck cycles, each shift pass MAP_LONGEST, and
  // the flush pass comes ahead of the PATTERN_LIMIT + 1 pattern passes
  initial begin
    #(PERIOD * (RESET_CYCLES + 200 + (PATTERN_LIMIT + 2) * (MAP_LONGEST + 4)));
    $display("CAPTURE FAIL: watchdog");
    $finish;
  end

endmodule
