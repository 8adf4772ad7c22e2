// -----------------------------------------------------------------------------
// tap_access.svh
// TAP scans for the netlist testbenches
// -----------------------------------------------------------------------------

// The including module declares tck, tms, tdi, tdo and an int tap_unknowns.
// tms and tdi change on the falling edge of tck, and tdo is sampled on the
// rising edge, where the TAP samples its own inputs.

localparam logic [3:0] IR_IDCODE      = 4'b0001;
localparam logic [3:0] IR_MODE        = 4'b0010;
localparam logic [3:0] IR_BIST_CTRL   = 4'b0011;
localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
localparam logic [3:0] IR_BYPASS      = 4'b1111;

task automatic tap_step(input logic next_tms, input logic next_tdi, output logic sampled);
  @(negedge tck);
  tms = next_tms;
  tdi = next_tdi;
  @(posedge tck);
  sampled = tdo;
  if (tdo !== 1'b0 && tdo !== 1'b1)
    tap_unknowns++;
endtask

task automatic tap_move(input logic next_tms);
  logic ignored;
  tap_step(next_tms, 1'b0, ignored);
endtask

// Five cycles with tms high, then Run-Test/Idle
task automatic tap_tms_reset();
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

// From Run-Test/Idle through one IR or DR scan and back to Run-Test/Idle
task automatic tap_scan(input logic ir_scan, input int length, input logic [63:0] data_in,
                        output logic [63:0] data_out);
  logic sampled;
  data_out = '0;
  tap_move(1'b1);
  if (ir_scan)
    tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int index = 0; index < length; index++) begin
    tap_step(index == length - 1, data_in[index], sampled);
    data_out[index] = sampled;
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic [63:0] data_out;
  tap_scan(1'b1, 4, {60'h0, code}, data_out);
  captured = data_out[3:0];
endtask

task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  tap_scan(1'b0, length, data_in, data_out);
endtask
