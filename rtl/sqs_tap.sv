// -----------------------------------------------------------------------------
// sqs_tap.sv
// IEEE 1149.1 test access port and data registers
// -----------------------------------------------------------------------------

module sqs_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic [1:0] test_mode,
  output logic       bist_start,
  input  logic       bist_done,
  output logic       bist_done_sync,
  input  logic       bist_fail,
  input  logic [3:0] bist_fail_macro,
  input  logic [7:0] bist_fail_addr,
  input  logic [3:0] bist_fail_step
);

  // ---------------------------------------------------------------------------
  // Controller states and instructions
  // ---------------------------------------------------------------------------

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] MODE        = 4'b0010;
  localparam logic [3:0] BIST_CTRL   = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;

  localparam logic [3:0]  IR_CAPTURE = 4'b0101;
  localparam logic [31:0] ID_VALUE   = 32'h1535_1001;

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0000;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // IEEE 1149.1 latches the instruction on the falling edge in Update-IR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // ---------------------------------------------------------------------------
  // BIST status from the clk domain
  // ---------------------------------------------------------------------------

  // The BIST engine changes the other fields only once done_sync, returned
  // into clk, reads 0 after done fell. If done falls while its first sample
  // is still in the synchronizer, done_sync can rise once more after that
  // reading, so the fields are passed only after two successive samples of 1.
  // Bit 18 of the 19-bit register is spare and reads 0.
  logic        done_sync;
  logic        done_held;
  logic        status_valid;
  logic [18:0] status;

  sqs_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      done_held <= 1'b0;
    else
      done_held <= done_sync;
  end

  assign bist_done_sync = done_sync;
  assign status_valid   = done_sync & done_held;
  assign status         = status_valid ? {1'b0, bist_fail_step, bist_fail_addr, bist_fail_macro, bist_fail, 1'b1} : 19'h00000;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // One shift register serves every data register. Each instruction shifts
  // in at its own length, and TDO always takes bit 0.
  logic [31:0] dr_shift;
  logic        mode_three;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'h0000_0000;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IDCODE:      dr_shift <= ID_VALUE;
        MODE:        dr_shift <= {30'h0, test_mode | {2{mode_three}}};
        BIST_CTRL:   dr_shift <= {31'h0, bist_start};
        BIST_STATUS: dr_shift <= {13'h0, status};
        default:     dr_shift <= 32'h0000_0000;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        MODE:        dr_shift <= {30'h0, tdi, dr_shift[1]};
        BIST_STATUS: dr_shift <= {13'h0, tdi, dr_shift[18:1]};
        default:     dr_shift <= {31'h0, tdi};
      endcase
    end
  end

  // Mode 3 is kept as functional (0) in test_mode, so that a change between
  // functional encodings or a reset never moves both decoded bits at once.
  // mode_three only restores the value read back through MODE.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode  <= 2'd0;
      mode_three <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode  <= 2'd0;
      mode_three <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == MODE) begin
      test_mode  <= (dr_shift[1:0] == 2'd3) ? 2'd0 : dr_shift[1:0];
      mode_three <= dr_shift[1:0] == 2'd3;
    end else if (state == UPDATE_DR && ir == BIST_CTRL) begin
      bist_start <= dr_shift[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
