// -----------------------------------------------------------------------------
// sqs_sync.sv
// Flop chain synchronizer
// -----------------------------------------------------------------------------

module sqs_sync #(
  parameter int               WIDTH  = 1,
  parameter int               STAGES = 2,
  parameter logic [WIDTH-1:0] RESET  = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= {STAGES{RESET}};
    end else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++)
        stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
