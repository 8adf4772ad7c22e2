// -----------------------------------------------------------------------------
// sqs_bist.sv
// Memory BIST controller for the twelve macros
// -----------------------------------------------------------------------------

module sqs_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        start,
  output logic        bist_rd,
  output logic        bist_wr,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_bg,
  input  logic [11:0] bist_fail,
  output logic        done,
  input  logic        tap_done,
  output logic        fail,
  output logic [3:0]  fail_macro,
  output logic [7:0]  fail_addr,
  output logic [3:0]  fail_step
);

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  localparam logic [3:0] STEP_FIRST      = 4'd1;
  localparam logic [3:0] STEP_LAST_TILED = 4'd8;
  localparam logic [3:0] STEP_MARCH_W0   = 4'd9;
  localparam logic [3:0] STEP_LAST       = 4'd14;

  // The last read reaches the fail register three cycles after it leaves
  // the bus, so done waits that long after the sequence ends.
  localparam logic [1:0] DRAIN = 2'd3;

  // Data tiles of Table 2 in "Fault Models and Tests for a 2-Bit-per-Cell
  // MLDRAM", section "Testing the unmodified MLDRAM". One hex digit per value
  // code (0 = 00, 1 = 01, 2 = 10, 3 = 11), the first digit on row 0 of the 16.
  function automatic logic [63:0] tile_column(input logic [3:0] step, input logic odd);
    logic [63:0] column;
    case ({step, odd})
      {4'd1, 1'b0}, {4'd5, 1'b0}: column = 64'h0321_2103_3210_1032;
      {4'd1, 1'b1}, {4'd5, 1'b1}: column = 64'h3012_3012_3012_3012;
      {4'd2, 1'b0}, {4'd6, 1'b0}: column = 64'h2103_3210_1032_0321;
      {4'd2, 1'b1}, {4'd6, 1'b1}: column = 64'h0123_0123_0123_0123;
      {4'd3, 1'b0}, {4'd7, 1'b0}: column = 64'h3210_1032_0321_2103;
      {4'd3, 1'b1}, {4'd7, 1'b1}: column = 64'h1230_1230_1230_1230;
      {4'd4, 1'b0}, {4'd8, 1'b0}: column = 64'h1032_0321_2103_3210;
      {4'd4, 1'b1}, {4'd8, 1'b1}: column = 64'h2301_2301_2301_2301;
      default:                    column = 64'h0;
    endcase
    return column;
  endfunction

  // Steps 1 to 4 take the high bit of the tile value, steps 5 to 8 the low bit.
  function automatic logic tile_bit(input logic [3:0] step, input logic odd, input logic [3:0] row);
    logic [63:0] column;
    logic [1:0]  value;
    column = tile_column(step, odd);
    value  = column[(4'd15 - row) * 4 +: 2];
    return (step <= 4'd4) ? value[1] : value[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------

  logic       start_q;
  logic       start_rise;
  logic       running;
  logic       finishing;
  logic [1:0] drain;
  logic       accept;
  logic       clearing;
  logic       pending;
  logic [1:0] settle;
  logic       tap_done_clk;
  logic       clear_status;
  logic       begin_run;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_q <= 1'b0;
    else
      start_q <= start;
  end

  assign start_rise = start & ~start_q;
  assign accept     = bist_mode & start_rise & ~running & ~finishing;

  // The TAP's synchronized done, returned into clk. It resets to 1, because
  // a core reset cannot tell whether the TAP still shows the old result.
  sqs_sync #(
    .WIDTH  (1),
    .STAGES (2),
    .RESET  (1'b1)
  ) u_tap_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_done),
    .q     (tap_done_clk)
  );

  // A start that finds a result held, or still being cleared, waits for the
  // clear. The two samples that the synchronizer holds when a start clears
  // done were taken before done fell, so settle skips them.
  assign clear_status = clearing & (settle == 2'd0) & ~tap_done_clk & ~accept;
  assign begin_run    = bist_mode & ((accept & ~done & ~clearing) | (pending & clear_status));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      pending  <= 1'b0;
      settle   <= 2'd0;
    end else if (accept && (done || clearing)) begin
      clearing <= 1'b1;
      pending  <= 1'b1;
      settle   <= 2'd2;
    end else begin
      if (clear_status)
        clearing <= 1'b0;
      if (clear_status || !bist_mode)
        pending <= 1'b0;
      if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [3:0] step;
  logic       sweep;
  logic       second;
  logic [7:0] addr;
  logic       tiled;
  logic       two_op;
  logic       down;
  logic       last_addr;
  logic       last_op;
  logic       end_sweep;
  logic       end_run;

  assign tiled     = step <= STEP_LAST_TILED;
  assign two_op    = step > STEP_MARCH_W0 && step < STEP_LAST;
  assign down      = step == 4'd12 || step == 4'd13;
  assign last_addr = down ? addr == 8'h00 : addr == 8'hff;
  assign last_op   = ~two_op | second;
  assign end_sweep = last_op & last_addr;
  assign end_run   = end_sweep & step == STEP_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 4'd0;
      sweep   <= 1'b0;
      second  <= 1'b0;
      addr    <= 8'h00;
    end else if (begin_run) begin
      running <= 1'b1;
      step    <= STEP_FIRST;
      sweep   <= 1'b0;
      second  <= 1'b0;
      addr    <= 8'h00;
    end else if (!bist_mode) begin
      running <= 1'b0;
    end else if (running) begin
      if (!last_op) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_addr) begin
          addr <= down ? addr - 8'd1 : addr + 8'd1;
        end else if (tiled && !sweep) begin
          sweep <= 1'b1;
          addr  <= 8'h00;
        end else if (end_run) begin
          running <= 1'b0;
        end else begin
          step  <= step + 4'd1;
          sweep <= 1'b0;
          addr  <= (step == 4'd11 || step == 4'd12) ? 8'hff : 8'h00;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast bus
  // ---------------------------------------------------------------------------

  logic       next_rd;
  logic       next_wr;
  logic       march_value;
  logic [1:0] next_bg;
  logic [3:0] bus_step;

  // March C- writes and reads all ones on the second operation of steps 10
  // and 12 and on the first of steps 11 and 13.
  assign march_value = second ^ (step == 4'd11 || step == 4'd13);
  assign next_rd     = tiled ? sweep : step == STEP_LAST || (two_op && !second);
  assign next_wr     = tiled ? ~sweep : step == STEP_MARCH_W0 || (two_op && second);
  assign next_bg[0]  = tiled ? tile_bit(step, 1'b0, addr[3:0]) : march_value;
  assign next_bg[1]  = tiled ? tile_bit(step, 1'b1, addr[3:0]) : march_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_rd   <= 1'b0;
      bist_wr   <= 1'b0;
      bist_addr <= 8'h00;
      bist_bg   <= 2'b00;
      bus_step  <= 4'd0;
    end else begin
      bist_rd   <= running & bist_mode & next_rd;
      bist_wr   <= running & bist_mode & next_wr;
      bist_addr <= addr;
      bist_bg   <= next_bg;
      bus_step  <= step;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic [2:0][7:0] trace_addr;
  logic [2:0][3:0] trace_step;
  logic [11:0]     fail_in;
  logic [3:0]      first_macro;
  logic            recording;

  // bist_fail answers the read two cycles after it left the bus, and is
  // registered once more here because it comes from across the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_addr <= '0;
      trace_step <= '0;
      fail_in    <= 12'h000;
    end else begin
      trace_addr <= {trace_addr[1:0], bist_addr};
      trace_step <= {trace_step[1:0], bus_step};
      fail_in    <= bist_fail;
    end
  end

  always_comb begin
    first_macro = 4'd0;
    for (int id = 11; id >= 0; id--) begin
      if (fail_in[id])
        first_macro = 4'(id);
    end
  end

  assign recording = running | finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      drain     <= 2'd0;
      done      <= 1'b0;
    end else if (accept) begin
      finishing <= 1'b0;
      drain     <= 2'd0;
      done      <= 1'b0;
    end else if (!bist_mode) begin
      finishing <= 1'b0;
      drain     <= 2'd0;
    end else if (running && end_run) begin
      finishing <= 1'b1;
      drain     <= DRAIN;
    end else if (finishing && drain != 2'd0) begin
      drain <= drain - 2'd1;
    end else if (finishing) begin
      finishing <= 1'b0;
      done      <= 1'b1;
    end
  end

  // The fields have no reset of their own. rst_n and a start leave them
  // untouched until the TAP no longer shows done (clear_status), so that the
  // TAP never reads a result that is being cleared.
  always_ff @(posedge clk) begin
    if (begin_run || clear_status) begin
      fail       <= 1'b0;
      fail_macro <= 4'd0;
      fail_addr  <= 8'h00;
      fail_step  <= 4'd0;
    end else if (bist_mode && recording && !fail && fail_in != 12'h000) begin
      fail       <= 1'b1;
      fail_macro <= first_macro;
      fail_addr  <= trace_addr[2];
      fail_step  <= trace_step[2];
    end
  end

endmodule
