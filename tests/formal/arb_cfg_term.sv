// -----------------------------------------------------------------------------
// arb_cfg_term.sv
// Proof that an enable never meets a request
// -----------------------------------------------------------------------------

module arb_cfg_term #(parameter int QUEUES = 64, localparam int QI = $clog2(QUEUES)) (
  input logic              clk,
  input logic              rst_n,
  input logic              cfg_valid,
  input logic              cfg_enable,
  input logic [QI-1:0]     cfg_qid,
  input logic [QUEUES-1:0] q_enable,
  input logic [QUEUES-1:0] request,
  input logic [QUEUES-1:0] cfg_load
);

  logic          started = 1'b0;
  logic          settled = 1'b0;
  logic [QI-1:0] qid_before;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    qid_before <= cfg_qid;
    if (!rst_n)
      settled <= 1'b1;
  end

  // register interface
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started && cfg_valid)
      assume (cfg_qid == qid_before);
    if (cfg_valid && cfg_enable)
      assume (!q_enable[cfg_qid]);
  end

  always_comb begin
    if (settled) begin
      assert ((request & cfg_load) == '0);
    end
  end

endmodule

bind sqs_arb arb_cfg_term #(.QUEUES(QUEUES)) u_cfg_term (.*);
