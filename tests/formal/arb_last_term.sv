// -----------------------------------------------------------------------------
// arb_last_term.sv
// Proof that a landing last command is already masked
// -----------------------------------------------------------------------------

module arb_last_term #(parameter int QUEUES = 64, localparam int QI = $clog2(QUEUES)) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      cfg_valid,
  input logic                      cfg_enable,
  input logic [QI-1:0]             cfg_qid,
  input logic [QUEUES-1:0]         q_enable,
  input logic                      ka_req,
  input logic [QI-1:0]             ka_qid,
  input logic                      ka_ack,
  input logic [2:0]                stg_inc_valid,
  input logic [2:0][QI-1:0]        stg_inc_qid,
  input logic                      win_valid,
  input logic                      win_ka,
  input logic [QUEUES-1:0]         win_onehot,
  input logic [QUEUES/16-1:0]      win_group,
  input logic [QUEUES/16-1:0]      ka_group,
  input logic [3:0][QUEUES/16-1:0] group_from,
  input logic [3:0][15:0]          slot_from,
  input logic [QUEUES-1:0][2:0]    q_staged,
  input logic [QUEUES-1:0]         last
);

  logic          started = 1'b0;
  logic          settled = 1'b0;
  logic [QI-1:0] qid_before;
  logic          ka_waiting = 1'b0;
  logic [QI-1:0] ka_qid_before;

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    qid_before    <= cfg_qid;
    ka_waiting    <= rst_n && ka_req && !ka_ack;
    ka_qid_before <= ka_qid;
    if (!rst_n)
      settled <= 1'b1;
  end

  // register interface, keep-alive requests on a present admin queue whose
  // number holds until acknowledged, and staging allocation (at most four
  // commands of a queue)
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started && cfg_valid)
      assume (cfg_qid == qid_before);
    if (cfg_valid && cfg_enable)
      assume (!q_enable[cfg_qid]);
    if (ka_req)
      assume (32'(ka_qid) < QUEUES);
    if (ka_waiting && ka_req)
      assume (ka_qid == ka_qid_before);
    for (int q = 0; q < QUEUES; q++) begin
      logic [2:0] added;
      added = '0;
      for (int k = 0; k < 3; k++)
        added = added + 3'(stg_inc_valid[k] && stg_inc_qid[k] == QI'(q));
      assume (4'(q_staged[q]) + 4'(added) <= 4'd4);
    end
  end

  // A presented winner that lands its last staged command is masked in the
  // same cycle, so the left-zero term of its landing never reaches a request.
  // The winner, group and start assertions ahead of it are the invariants
  // that the induction needs, and a presented winner with nothing staged
  // would let the count wrap under the landing.
  always_comb begin
    if (settled) begin
      assert ((win_onehot & (win_onehot - 1'b1)) == '0);
      assert (win_valid == (win_onehot != '0));
      assert ((ka_group != '0) == win_ka);
      assert ((ka_group & ~win_group) == '0);
      for (int g = 0; g < QUEUES / 16; g++)
        assert (win_group[g] == (win_onehot[g*16 +: 16] != '0));
      for (int c = 0; c < 4; c++) begin
        assert (group_from[c] != '0);
        for (int g = 0; g + 1 < QUEUES / 16; g++)
          assert (!group_from[c][g] || group_from[c][g+1]);
        for (int i = 0; i < 15; i++)
          assert (!slot_from[c][i] || slot_from[c][i+1]);
      end
      for (int q = 0; q < QUEUES; q++) begin
        assert (!(win_onehot[q] && !ka_group[q / 16] && q_staged[q] == 3'd0));
        assert (!(win_onehot[q] && !ka_group[q / 16] && q_staged[q] == 3'd1) || last[q]);
      end
    end
  end

endmodule

bind sqs_arb arb_last_term #(.QUEUES(QUEUES)) u_last_term (.*);
