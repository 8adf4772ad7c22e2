// -----------------------------------------------------------------------------
// sqs_arb.sv
// Queue state, class choice and round-robin pick
// -----------------------------------------------------------------------------

module sqs_arb #(parameter int QUEUES = 512, localparam int QI = $clog2(QUEUES)) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_valid,
  input  logic [QI-1:0]              cfg_qid,
  input  logic                       cfg_enable,
  input  logic [1:0]                 cfg_class,
  input  logic [7:0]                 cfg_credits,
  input  logic [7:0]                 weight_high,
  input  logic [7:0]                 weight_medium,
  input  logic [7:0]                 weight_low,
  input  logic [2:0]                 stg_inc_valid,
  input  logic [2:0][QI-1:0]         stg_inc_qid,
  input  logic                       crd_valid,
  input  logic [QI-1:0]              crd_qid,
  input  logic [7:0]                 crd_value,
  input  logic                       pick_allow,
  input  logic                       ka_req,
  input  logic [QI-1:0]              ka_qid,
  output logic                       ka_ack,
  output logic                       ka_refuse,
  output logic                       win_valid,
  output logic                       win_ka,
  output logic [QUEUES-1:0]          win_onehot,
  output logic [QI-1:0]              win_qid,
  output logic [1:0]                 win_head_slot,
  output logic [QUEUES-1:0]          q_enable,
  output logic [QUEUES-1:0][1:0]     q_class,
  output logic [QUEUES-1:0][1:0]     q_head_slot,
  output logic [QUEUES-1:0][2:0]     q_staged,
  output logic [QUEUES-1:0][7:0]     q_credits
);

  localparam int GROUPS = QUEUES / 16;

  // Prefix OR over the groups in log depth
  function automatic logic [GROUPS-1:0] group_prefix(input logic [GROUPS-1:0] value);
    logic [GROUPS-1:0] result;
    result = value;
    for (int span = 1; span < GROUPS; span = span * 2) begin
      for (int g = 0; g < GROUPS; g++) begin
        if ((g / span) % 2 == 1)
          result[g] = result[g] | result[(g / span) * span - 1];
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Strobe decode
  // ---------------------------------------------------------------------------

  // Each identifier is split into 3-bit fields and each field decoded to
  // eight lines, so a queue's strobe is one AND of a line from every field.
  localparam int FIELDS = (QI + 2) / 3;

  function automatic logic [8*FIELDS-1:0] predecode(input logic valid, input logic [QI-1:0] qid);
    logic [3*FIELDS-1:0] wide;
    logic [8*FIELDS-1:0] lines;
    wide = (3*FIELDS)'(qid);
    for (int k = 0; k < FIELDS; k++) begin
      for (int v = 0; v < 8; v++)
        lines[8*k+v] = (wide[3*k +: 3] == 3'(v)) && (valid || k != 0);
    end
    return lines;
  endfunction

  logic [8*FIELDS-1:0]       cfg_lines;
  logic [8*FIELDS-1:0]       crd_lines;
  logic [8*FIELDS-1:0]       admin_lines;
  logic [8*FIELDS-1:0]       admin_lines_before;
  logic [2:0][8*FIELDS-1:0]  stg_lines;
  logic [QUEUES-1:0]         cfg_hit;
  logic [QUEUES-1:0]         cfg_load;
  logic [QUEUES-1:0]         crd_hit;
  logic [QUEUES-1:0]         admin_hit;
  logic [QUEUES-1:0]         admin_hit_before;
  logic [2:0][QUEUES-1:0]    stg_hit;

  // The register interface holds the queue number for at least three cycles
  // before its strobe, so the configuration lines are decoded from a
  // register a cycle ahead and only the strobe itself is late. This keeps the
  // decode and the wire from the register interface off the path into every
  // queue's state.
  logic [8*FIELDS-1:0]       cfg_lines_early;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_lines_early <= '0;
    else
      cfg_lines_early <= predecode(1'b1, cfg_qid);
  end

  assign cfg_lines    = {cfg_lines_early[8*FIELDS-1:8], cfg_lines_early[7:0] & {8{cfg_valid}}};
  assign crd_lines    = predecode(crd_valid, crd_qid);
  assign admin_lines  = predecode(1'b1, ka_qid);
  assign stg_lines[0] = predecode(stg_inc_valid[0], stg_inc_qid[0]);
  assign stg_lines[1] = predecode(stg_inc_valid[1], stg_inc_qid[1]);
  assign stg_lines[2] = predecode(stg_inc_valid[2], stg_inc_qid[2]);

  for (genvar q = 0; q < QUEUES; q++) begin : g_decode
    logic [FIELDS-1:0] cfg_field;
    logic [FIELDS-1:0] crd_field;
    logic [FIELDS-1:0] admin_field;
    logic [FIELDS-1:0] admin_field_before;
    logic [2:0][FIELDS-1:0] stg_field;

    for (genvar k = 0; k < FIELDS; k++) begin : g_field
      localparam int LINE = 8 * k + (q >> (3 * k)) % 8;

      assign cfg_field[k]    = cfg_lines[LINE];
      assign crd_field[k]    = crd_lines[LINE];
      assign admin_field[k]  = admin_lines[LINE];
      assign admin_field_before[k] = admin_lines_before[LINE];
      assign stg_field[0][k] = stg_lines[0][LINE];
      assign stg_field[1][k] = stg_lines[1][LINE];
      assign stg_field[2][k] = stg_lines[2][LINE];
    end

    assign cfg_hit[q]    = &cfg_field;
    assign cfg_load[q]   = cfg_hit[q] && cfg_enable;
    assign crd_hit[q]    = &crd_field;
    assign admin_hit[q]  = &admin_field;
    assign admin_hit_before[q] = &admin_field_before;
    assign stg_hit[0][q] = &stg_field[0];
    assign stg_hit[1][q] = &stg_field[1];
    assign stg_hit[2][q] = &stg_field[2];
  end

  // ---------------------------------------------------------------------------
  // Winner position
  // ---------------------------------------------------------------------------

  // The presented winner is also kept as a group one-hot, so looking it up by
  // queue number takes two small selects instead of a 512-input tree.
  localparam int SPAN = 1 << (QI - 4);

  logic [GROUPS-1:0]         win_group;
  logic [SPAN-1:0]           win_group_wide;
  logic [15:0]               win_slot;

  // Wide ORs are written as the reduction of one vector, which synthesis
  // builds as a tree. An accumulating loop was kept as a chain.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [GROUPS-1:0] column;
      for (int g = 0; g < GROUPS; g++)
        column[g] = win_onehot[g*16+i];
      win_slot[i] = |column;
    end
  end

  assign win_group_wide = SPAN'(win_group);

  // The winner's number and head slot are formed here from the group and
  // slot one-hots, so the units that need them take a few wires rather than
  // the whole winner vector.
  logic [GROUPS-1:0][1:0]    group_head;

  always_comb begin
    win_qid = '0;
    for (int g = 0; g < GROUPS; g++)
      win_qid[QI-1:4] = win_qid[QI-1:4] | ({(QI-4){win_group[g]}} & (QI-4)'(g));
    for (int i = 0; i < 16; i++)
      win_qid[3:0] = win_qid[3:0] | ({4{win_slot[i]}} & 4'(i));
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_head[g] = '0;
      for (int i = 0; i < 16; i++)
        group_head[g] = group_head[g] | ({2{win_onehot[g*16+i]}} & q_head_slot[g*16+i]);
    end
    win_head_slot = '0;
    for (int g = 0; g < GROUPS; g++)
      win_head_slot = win_head_slot | group_head[g];
  end

  // A keep-alive winner is also registered by group, so that no single flop
  // reaches every queue.
  logic [GROUPS-1:0]         ka_group;
  logic [QUEUES-1:0]         pick;
  logic [QUEUES-1:0]         step;

  assign pick = win_onehot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 16; i++)
        step[g*16+i] = win_onehot[g*16+i] && !ka_group[g];
    end
  end

  // ---------------------------------------------------------------------------
  // Credit update values
  // ---------------------------------------------------------------------------

  // Only one queue is loaded and one configured per cycle, so those values
  // and their flags are formed here once. A pick decrements the winner's own
  // counter in place, because reading the winner's credits through a
  // 512-input select and sending the result back to every queue took about
  // 1.5 ns after placement.
  logic                      crd_picked;
  logic [7:0]                crd_load;
  logic                      crd_load_one;
  logic                      cfg_credits_one;

  // A credit load that meets a pick of its queue loses the picked credit
  assign crd_picked      = win_group_wide[crd_qid[QI-1:4]] && win_slot[crd_qid[3:0]];
  assign crd_load        = crd_value - {7'd0, crd_picked};
  assign crd_load_one    = crd_picked ? (crd_value == 8'd2) : (crd_value == 8'd1);
  assign cfg_credits_one = (cfg_credits == 8'd1);

  // ---------------------------------------------------------------------------
  // Queue state next values
  // ---------------------------------------------------------------------------

  logic [QUEUES-1:0]         enable_next;
  logic [QUEUES-1:0][1:0]    class_next;
  logic [QUEUES-1:0][1:0]    head_next;
  logic [QUEUES-1:0][2:0]    staged_next;
  logic [QUEUES-1:0][7:0]    credits_next;
  logic [QUEUES-1:0]         credit_one_next;
  logic [QUEUES-1:0]         credit_nonzero;
  logic [QUEUES-1:0]         credit_one;
  logic [QUEUES-1:0]         credit_two;
  logic [QUEUES-1:0][7:0]    credits_less;
  logic [QUEUES-1:0]         last_plain;
  logic [QUEUES-1:0]         last_next;
  logic [QUEUES-1:0]         credit_last_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      credit_nonzero[q] = (q_credits[q] != 8'd0);
      credit_one[q]     = (q_credits[q] == 8'd1);
      credit_two[q]     = (q_credits[q] == 8'd2);
      credits_less[q]   = q_credits[q] - 8'd1;
    end
  end

  // The staged flags are formed from the registered count and the hit count
  // directly, not from the sum, because they lead the path into only_last.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic       none_added;
      logic       one_added;
      logic       left_zero;
      logic       left_one;
      logic       staged_one;
      logic [1:0] added;
      logic       take_cfg;
      logic       take_crd;
      logic       take_pick;
      logic       hold;

      added      = 2'(stg_hit[0][q]) + 2'(stg_hit[1][q]) + 2'(stg_hit[2][q]);
      none_added = !stg_hit[0][q] && !stg_hit[1][q] && !stg_hit[2][q];
      one_added  = (added == 2'd1);
      left_zero  = step[q] ? (q_staged[q] == 3'd1) : (q_staged[q] == 3'd0);
      left_one   = step[q] ? (q_staged[q] == 3'd2) : (q_staged[q] == 3'd1);

      enable_next[q] = cfg_hit[q] ? cfg_enable : q_enable[q];
      class_next[q]  = cfg_load[q] ? cfg_class : q_class[q];
      head_next[q]   = cfg_load[q] ? 2'd0 : q_head_slot[q] + {1'b0, step[q]};
      staged_next[q] = cfg_load[q] ? 3'd0 : q_staged[q] + {1'b0, added} - {2'b00, step[q]};
      staged_one     = (left_one && none_added) || (left_zero && one_added);

      // credits, as an AND-OR of one-hot selects
      take_cfg  = cfg_load[q];
      take_crd  = crd_hit[q] && !cfg_load[q];
      take_pick = pick[q] && !crd_hit[q] && !cfg_load[q];
      hold      = !cfg_load[q] && !crd_hit[q] && !pick[q];

      credits_next[q] = ({8{take_cfg}} & cfg_credits)
                      | ({8{take_crd}} & crd_load)
                      | ({8{take_pick}} & credits_less[q])
                      | ({8{hold}} & q_credits[q]);

      // without the configuration load, which last_next adds below
      credit_one_next[q] = (crd_hit[q] && crd_load_one)
                        || (pick[q] && !crd_hit[q] && credit_two[q])
                        || (!pick[q] && !crd_hit[q] && credit_one[q]);

      credit_last_next[q] = take_cfg ? cfg_credits_one : credit_one_next[q];
      last_plain[q]       = staged_one || credit_one_next[q];
      last_next[q]        = take_cfg ? cfg_credits_one : last_plain[q];
    end
  end

  // ---------------------------------------------------------------------------
  // Queue state registers
  // ---------------------------------------------------------------------------

  // The kit's flops have only an inverted output. The state that leaves the
  // unit is stored inverted, so none of its outputs needs an inverter.
  logic [QUEUES-1:0]         enable_inverted;
  logic [QUEUES-1:0][1:0]    class_inverted;
  logic [QUEUES-1:0][1:0]    head_inverted;
  logic [QUEUES-1:0][2:0]    staged_inverted;
  logic [QUEUES-1:0][7:0]    credits_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_inverted  <= '1;
      class_inverted   <= '1;
      head_inverted    <= '1;
      staged_inverted  <= '1;
      credits_inverted <= '1;
    end else begin
      enable_inverted  <= ~enable_next;
      class_inverted   <= ~class_next;
      head_inverted    <= ~head_next;
      staged_inverted  <= ~staged_next;
      credits_inverted <= ~credits_next;
    end
  end

  assign q_enable    = ~enable_inverted;
  assign q_class     = ~class_inverted;
  assign q_head_slot = ~head_inverted;
  assign q_staged    = ~staged_inverted;
  assign q_credits   = ~credits_inverted;

  // ---------------------------------------------------------------------------
  // Keep-alive admission
  // ---------------------------------------------------------------------------

  // The admin queue's enable and credit are read from the state flops one
  // cycle after the request, which gives the state after the edge that the
  // request saw without a lookup of next-state values. This holds because
  // ka_qid does not change while ka_req is high.
  logic                      ka_req_before;
  logic                      win_ka_before;
  logic                      admin_ok;
  logic                      admin_ready;
  logic                      admin_last;
  logic                      admin_won;
  logic                      ka_fire;
  logic [GROUPS-1:0]         admin_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ka_req_before      <= 1'b0;
      admin_lines_before <= '0;
      win_ka_before      <= 1'b0;
    end else begin
      ka_req_before      <= ka_req;
      admin_lines_before <= admin_lines;
      win_ka_before      <= win_ka;
    end
  end

  // The admin queue is selected by its registered decode lines, as an AND-OR
  // over the queues, because a 512-input select on the binary number was the
  // longest path into the search after placement. Each group gathers its own
  // 16 queues first (see the class flags below).
  logic [GROUPS-1:0]         group_admin_ok;
  logic [GROUPS-1:0]         group_admin_last;
  logic [GROUPS-1:0]         group_admin_two;

  assign admin_ok       = |group_admin_ok;
  assign admin_last     = |group_admin_last;
  assign admin_ready    = ka_req_before && !win_ka_before && admin_ok;
  assign admin_won      = win_group_wide[ka_qid[QI-1:4]] && win_slot[ka_qid[3:0]];
  assign ka_fire        = pick_allow && ka_req && admin_ready && !win_ka && !ka_refuse && !(admin_last && admin_won);

  // A request whose admin queue is disabled or has no credit is refused.
  // The refusal is registered, so admin_ok, which also feeds the pick,
  // drives only one more flop. It is presented a cycle after the check, and
  // the request cannot fire in that cycle even if a credit has landed.
  logic                      refuse_next;

  assign refuse_next = ka_req && ka_req_before && !win_ka_before && !win_ka && !ka_refuse && !admin_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ka_refuse <= 1'b0;
    else
      ka_refuse <= refuse_next;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      admin_group[g] = ka_fire && (ka_qid[QI-1:4] == (QI-4)'(g));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ka_group <= '0;
    else
      ka_group <= admin_group;
  end

  // Last flags of the next presented winner. A keep-alive winner takes no
  // command, so its flag is set from its credit alone. The choice is made
  // before the register, so the mask of the search waits on no group flag.
  logic [QUEUES-1:0]         last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 16; i++)
          last[g*16+i] <= (admin_group[g] && admin_hit[g*16+i]) ? credit_last_next[g*16+i] : last_next[g*16+i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pickable vector and class flags
  // ---------------------------------------------------------------------------

  // Eligibility is decoded from the state flops. It is not on the critical
  // part of the loop, which starts at the class choice.
  logic [QUEUES-1:0]         eligible;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      eligible[q] = q_enable[q] && (q_staged[q] != 3'd0) && credit_nonzero[q];
  end

  // The winner being presented is removed from the search when its update,
  // still to land, takes its last command or credit.
  logic [QUEUES-1:0]         pickable;
  logic [3:0][QUEUES-1:0]    class_pickable;
  logic [3:0]                class_any;
  logic [3:0]                class_any_without_admin;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 16; i++) begin
        pickable[g*16+i] = eligible[g*16+i]
                        && !(win_onehot[g*16+i] && last[g*16+i]);
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_class
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      assign class_pickable[c][q] = pickable[q] && (q_class[q] == 2'(c));
    end
  end

  // Flags over every queue are gathered per group of 16 and then across the
  // groups. The group results are kept, so that synthesis cannot share terms
  // between queues of different groups. Built as flat reductions, the class
  // flags with and without the admin queue were factored across the arbiter
  // and their wires overflowed the global route over the staging banks.
  logic [GROUPS-1:0][3:0]    group_class_any;
  logic [GROUPS-1:0][3:0]    group_class_rest;

  for (genvar g = 0; g < GROUPS; g++) begin : g_flags
    (* keep *) logic [3:0] class_any_here;
    (* keep *) logic [3:0] class_rest_here;
    (* keep *) logic       admin_ok_here;
    (* keep *) logic       admin_last_here;
    (* keep *) logic       admin_two_here;

    logic [15:0] admin_here;

    assign admin_here = admin_hit_before[g*16 +: 16];

    for (genvar c = 0; c < 4; c++) begin : g_class
      assign class_any_here[c]  = |class_pickable[c][g*16 +: 16];
      assign class_rest_here[c] = |(class_pickable[c][g*16 +: 16] & ~admin_here);
    end

    assign admin_ok_here   = |(admin_here & q_enable[g*16 +: 16] & credit_nonzero[g*16 +: 16]);
    assign admin_last_here = |(admin_here & credit_one[g*16 +: 16]);
    assign admin_two_here  = |(admin_here & credit_two[g*16 +: 16]);

    assign group_class_any[g]  = class_any_here;
    assign group_class_rest[g] = class_rest_here;
    assign group_admin_ok[g]   = admin_ok_here;
    assign group_admin_last[g] = admin_last_here;
    assign group_admin_two[g]  = admin_two_here;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [GROUPS-1:0] any_column;
      logic [GROUPS-1:0] rest_column;
      for (int g = 0; g < GROUPS; g++) begin
        logic [3:0] any_here;
        logic [3:0] rest_here;
        any_here       = group_class_any[g];
        rest_here      = group_class_rest[g];
        any_column[g]  = any_here[c];
        rest_column[g] = rest_here[c];
      end
      class_any[c]               = |any_column;
      class_any_without_admin[c] = |rest_column;
    end
  end

  // A keep-alive winner is masked in the next cycle when it is left with one
  // credit. That credit is formed from the admin queue's registered flags
  // rather than selected from the next-state vector, which would put a select
  // over every queue in front of the correction flag. No configuration load
  // is included, because an enabled queue is never loaded.
  logic                      admin_two;
  logic                      admin_load;
  logic                      admin_last_next;
  logic                      admin_correct;

  assign admin_two       = |group_admin_two;
  assign admin_load      = crd_valid && (crd_qid == ka_qid);
  assign admin_last_next = admin_load ? crd_load_one : (admin_won ? admin_two : admin_last);
  assign admin_correct   = ka_fire && admin_last_next;

  // ---------------------------------------------------------------------------
  // Class choice registers
  // ---------------------------------------------------------------------------

  // The class of the next cycle is chosen here and registered twice: as is,
  // and with the class of this pick taken as empty. The second is used when
  // the pick was the only pickable queue of its class and is masked next.
  // For a keep-alive winner the second is chosen from the class flags
  // without the admin queue, and used when the admin queue is masked next.
  logic [3:0]                chosen_plain;
  logic                      reload_plain;
  logic [3:0]                chosen_fixed;
  logic                      reload_fixed;
  logic                      only_pick;
  logic                      only_last;
  logic                      same_plain;
  logic                      correct;
  logic [3:0]                chosen;
  logic                      reload;
  logic                      same;
  logic [3:0]                plain_next;
  logic                      correct_next;
  logic [GROUPS-1:0][3:0]    group_chosen;

  assign correct = only_pick && only_last;
  assign chosen  = correct ? chosen_fixed : chosen_plain;
  assign reload  = correct ? reload_fixed : reload_plain;
  assign same    = same_plain && !correct;

  // ---------------------------------------------------------------------------
  // Start position
  // ---------------------------------------------------------------------------

  // Each class keeps a group thermometer (groups at or after the start) and a
  // slot thermometer (slots after the start in the start group). The search
  // starts just after the class's previous winner, so each pickable queue of
  // a class is picked within as many picks of that class as the class has
  // pickable queues. The stored start lags one pick; while the class of the
  // presented winner is chosen again, the start comes from the winner
  // register instead.
  logic [3:0][GROUPS-1:0]    group_from;
  logic [3:0][15:0]          slot_from;
  logic [3:0]                win_class;

  logic [GROUPS-1:0]         win_group_from;
  logic [15:0]               win_slot_from;
  logic [GROUPS-1:0]         chosen_group_from;
  logic [15:0]               chosen_slot_from;
  logic [GROUPS-1:0]         start_from;
  logic [GROUPS-1:0]         start_after;
  logic [GROUPS-1:0]         start_group;
  logic [15:0]               start_slots;

  always_comb begin
    logic seen;

    win_group_from = group_prefix(win_group);

    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      win_slot_from[i] = seen;
      seen = seen || win_slot[i];
    end

    chosen_group_from = '0;
    chosen_slot_from  = '0;
    for (int c = 0; c < 4; c++) begin
      chosen_group_from = chosen_group_from | ({GROUPS{chosen[c]}} & group_from[c]);
      chosen_slot_from  = chosen_slot_from | ({16{chosen[c]}} & slot_from[c]);
    end
  end

  assign start_from  = same ? win_group_from : chosen_group_from;
  assign start_slots = same ? win_slot_from : chosen_slot_from;
  assign start_after = start_from << 1;
  assign start_group = start_from & ~start_after;

  // ---------------------------------------------------------------------------
  // Two-level search
  // ---------------------------------------------------------------------------

  // Both first-one searches look in blocks of four and then across the blocks.
  // Written as one prefix chain, synthesis kept the chain, which cost about
  // 0.7 ns at SS over 32 groups.
  function automatic logic [15:0] first_slot(input logic [15:0] value);
    logic [3:0]  quad_any;
    logic [15:0] result;
    logic        prior;
    for (int k = 0; k < 4; k++)
      quad_any[k] = |value[4*k +: 4];
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        prior = |(quad_any & ((4'd1 << k) - 4'd1)) || |(value[4*k +: 4] & ((4'd1 << j) - 4'd1));
        result[4*k+j] = value[4*k+j] && !prior;
      end
    end
    return result;
  endfunction

  localparam int BLOCKS = GROUPS / 4;

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] value);
    logic [BLOCKS-1:0]   block_any;
    logic [GROUPS-1:0]   result;
    logic                prior;
    for (int b = 0; b < BLOCKS; b++)
      block_any[b] = |value[4*b +: 4];
    for (int b = 0; b < BLOCKS; b++) begin
      for (int j = 0; j < 4; j++) begin
        prior = |(block_any & ((BLOCKS'(1) << b) - BLOCKS'(1))) || |(value[4*b +: 4] & ((4'd1 << j) - 4'd1));
        result[4*b+j] = value[4*b+j] && !prior;
      end
    end
    return result;
  endfunction

  // Every group is searched once from its first slot. Only the start group
  // also needs a search from the start slot, and that one is made once, on
  // the start group's requests selected into a shared 16-bit vector. Each
  // group also tells whether it has a request at or after the start slot, so
  // the start group joins the group search ahead of the groups after it and
  // no start decision has to reach every group.
  logic [QUEUES-1:0]         request;
  logic [QUEUES-1:0]         first;
  logic [GROUPS-1:0]         group_any;
  logic [GROUPS-1:0]         group_many;
  logic [GROUPS-1:0]         group_late;
  logic [15:0]               start_request;
  logic [15:0]               start_first;
  logic [GROUPS-1:0]         start_hit;
  logic [GROUPS-1:0]         ahead_any;
  logic [GROUPS-1:0]         ahead_first;
  logic                      ahead_found;
  logic [GROUPS-1:0]         group_first;
  logic                      found;
  logic                      several;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] local_chosen;
      local_chosen = group_chosen[g];
      for (int i = 0; i < 16; i++) begin
        request[g*16+i] = pickable[g*16+i] && local_chosen[q_class[g*16+i]];
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign first[g*16 +: 16] = first_slot(request[g*16 +: 16]);
    assign group_any[g]      = |request[g*16 +: 16];
    assign group_many[g]     = |(request[g*16 +: 16] & ~first[g*16 +: 16]);
    assign group_late[g]     = |(request[g*16 +: 16] & start_slots);
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [GROUPS-1:0] column;
      for (int g = 0; g < GROUPS; g++)
        column[g] = start_group[g] && request[g*16+i];
      start_request[i] = |column;
    end
  end

  assign start_first = first_slot(start_request & start_slots);
  assign start_hit   = start_group & group_late;
  assign ahead_any   = start_hit | (group_any & start_after);
  assign ahead_first = first_group(ahead_any);
  assign ahead_found = |ahead_any;
  assign group_first = first_group(group_any);
  assign found       = |group_any;
  assign several     = |group_many || |(group_any & ~group_first);

  // ---------------------------------------------------------------------------
  // Winner
  // ---------------------------------------------------------------------------

  logic                      search;
  logic                      take;
  logic [GROUPS-1:0]         take_group;
  logic [QUEUES-1:0]         win_next;

  assign search = pick_allow && !ka_fire;
  assign take   = search && found;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      take_group[g] = search && (ahead_found ? ahead_first[g] : group_first[g]);
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 16; i++) begin
        win_next[g*16+i] = (take_group[g] && (start_hit[g] ? start_first[i] : first[g*16+i]))
                        || (ka_fire && admin_hit[g*16+i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid  <= 1'b0;
      win_ka     <= 1'b0;
      win_onehot <= '0;
      win_group  <= '0;
      win_class  <= '0;
    end else begin
      win_valid  <= take || ka_fire;
      win_ka     <= ka_fire;
      win_onehot <= win_next;
      win_group  <= take_group | admin_group;
      win_class  <= chosen;
    end
  end

  assign ka_ack = win_ka;

  // ---------------------------------------------------------------------------
  // Start update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_from <= '1;
      slot_from  <= '1;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (win_valid && !win_ka && win_class[c]) begin
          group_from[c] <= win_group_from;
          slot_from[c]  <= win_slot_from;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weighted round robin
  // ---------------------------------------------------------------------------

  // Index 0, 1 and 2 of the round state are the high, medium and low classes.
  logic [2:0][8:0]           round_count;
  logic [2:0]                round_pointer;
  logic [2:0][8:0]           weight_count;
  logic [2:0]                count_nonzero;
  logic [2:0]                count_one;
  logic [2:0]                weight_nonzero;
  logic                      charge;
  logic [2:0]                charged;

  assign weight_count[0] = {1'b0, weight_high} + 9'd1;
  assign weight_count[1] = {1'b0, weight_medium} + 9'd1;
  assign weight_count[2] = {1'b0, weight_low} + 9'd1;
  assign weight_nonzero  = {weight_low != 8'd0, weight_medium != 8'd0, weight_high != 8'd0};

  assign charge  = take && (chosen[3:1] != 3'b000);
  assign charged = chosen[3:1];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      count_nonzero[j] = (round_count[j] != 9'd0);
      count_one[j]     = (round_count[j] == 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_count   <= {3{9'd1}};
      round_pointer <= 3'b001;
    end else if (charge) begin
      for (int j = 0; j < 3; j++)
        round_count[j] <= (reload ? weight_count[j] : round_count[j]) - {8'd0, charged[j]};
      round_pointer <= {charged[1:0], charged[2]};
    end
  end

  // ---------------------------------------------------------------------------
  // Next class
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] first_from(input logic [2:0] candidate, input logic [2:0] pointer);
    logic [2:0] result;
    for (int j = 0; j < 3; j++) begin
      result[j] = candidate[j]
               && (pointer[j]
               || (pointer[(j+2)%3] && !candidate[(j+2)%3])
               || (pointer[(j+1)%3] && !candidate[(j+1)%3] && !candidate[(j+2)%3]));
    end
    return result;
  endfunction

  // {reload, low, medium, high, urgent}
  function automatic logic [4:0] choose(input logic [3:0] busy, input logic [2:0] credit, input logic [2:0] pointer);
    logic [2:0] ready;
    logic [4:0] result;
    ready = busy[3:1] & credit;
    if (busy[0])
      result = 5'b00001;
    else if (ready != 3'b000)
      result = {1'b0, first_from(ready, pointer), 1'b0};
    else
      result = {busy[3:1] != 3'b000, first_from(busy[3:1], pointer), 1'b0};
    return result;
  endfunction

  // Round state after this cycle's charge, for a pick that is taken
  logic [2:0]                credit_taken;
  logic [2:0]                pointer_taken;
  logic [4:0]                choice_taken;
  logic [4:0]                choice_fixed;
  logic [4:0]                choice_idle;
  logic [4:0]                choice_admin;
  logic [4:0]                fixed_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (charged[j])
        credit_taken[j] = reload ? weight_nonzero[j] : !count_one[j];
      else
        credit_taken[j] = reload || count_nonzero[j];
    end
    pointer_taken = (charged != 3'b000) ? {charged[1:0], charged[2]} : round_pointer;

    choice_taken = choose(class_any, credit_taken, pointer_taken);
    choice_fixed = choose(class_any & ~chosen, credit_taken, pointer_taken);
    choice_idle  = choose(class_any, count_nonzero, round_pointer);
    choice_admin = choose(class_any_without_admin, count_nonzero, round_pointer);
  end

  assign fixed_next = ka_fire ? choice_admin : choice_fixed;

  logic                      last_request;

  assign plain_next   = take ? choice_taken[3:0] : choice_idle[3:0];
  // A request is never a queue being enabled (tests/formal/arb_cfg_term), so
  // the flags without the configuration load are gathered here.
  assign last_request = |(request & last_plain);
  assign correct_next = (take && !several && last_request) || admin_correct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_plain <= '0;
      reload_plain <= 1'b0;
      chosen_fixed <= '0;
      reload_fixed <= 1'b0;
      only_pick    <= 1'b0;
      only_last    <= 1'b0;
      same_plain   <= 1'b0;
    end else begin
      chosen_plain <= plain_next;
      reload_plain <= take ? choice_taken[4] : choice_idle[4];
      chosen_fixed <= fixed_next[3:0];
      reload_fixed <= fixed_next[4];
      only_pick    <= (take && !several) || admin_correct;
      only_last    <= last_request || admin_correct;
      same_plain   <= take && (choice_taken[3:0] == chosen);
    end
  end

  // ---------------------------------------------------------------------------
  // Class choice copies
  // ---------------------------------------------------------------------------

  // Every group of 16 queues also holds its own copy of both choices and of
  // the correction flag, so the choice reaches the requests without a buffer
  // tree. The copies are marked keep because synthesis merges flops with
  // equal inputs.
  for (genvar g = 0; g < GROUPS; g++) begin : g_choice
    (* keep *) logic [3:0] plain_copy;
    (* keep *) logic [3:0] fixed_copy;
    (* keep *) logic       correct_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        plain_copy   <= '0;
        fixed_copy   <= '0;
        correct_copy <= 1'b0;
      end else begin
        plain_copy   <= plain_next;
        fixed_copy   <= fixed_next[3:0];
        correct_copy <= correct_next;
      end
    end

    assign group_chosen[g] = correct_copy ? fixed_copy : plain_copy;
  end

endmodule
