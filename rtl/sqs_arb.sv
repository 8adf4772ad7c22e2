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
  output logic                       win_valid,
  output logic                       win_ka,
  output logic [QUEUES-1:0]          win_onehot,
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
  logic [2:0][8*FIELDS-1:0]  stg_lines;
  logic [QUEUES-1:0]         cfg_hit;
  logic [QUEUES-1:0]         cfg_load;
  logic [QUEUES-1:0]         crd_hit;
  logic [QUEUES-1:0]         admin_hit;
  logic [QUEUES-1:0][1:0]    stg_count;
  logic [QUEUES-1:0]         pick;
  logic [QUEUES-1:0]         step;

  assign cfg_lines    = predecode(cfg_valid, cfg_qid);
  assign crd_lines    = predecode(crd_valid, crd_qid);
  assign admin_lines  = predecode(1'b1, ka_qid);
  assign stg_lines[0] = predecode(stg_inc_valid[0], stg_inc_qid[0]);
  assign stg_lines[1] = predecode(stg_inc_valid[1], stg_inc_qid[1]);
  assign stg_lines[2] = predecode(stg_inc_valid[2], stg_inc_qid[2]);

  for (genvar q = 0; q < QUEUES; q++) begin : g_decode
    logic [FIELDS-1:0] cfg_field;
    logic [FIELDS-1:0] crd_field;
    logic [FIELDS-1:0] admin_field;
    logic [2:0][FIELDS-1:0] stg_field;

    for (genvar k = 0; k < FIELDS; k++) begin : g_field
      localparam int LINE = 8 * k + (q >> (3 * k)) % 8;

      assign cfg_field[k]    = cfg_lines[LINE];
      assign crd_field[k]    = crd_lines[LINE];
      assign admin_field[k]  = admin_lines[LINE];
      assign stg_field[0][k] = stg_lines[0][LINE];
      assign stg_field[1][k] = stg_lines[1][LINE];
      assign stg_field[2][k] = stg_lines[2][LINE];
    end

    assign cfg_hit[q]   = &cfg_field;
    assign cfg_load[q]  = cfg_hit[q] && cfg_enable;
    assign crd_hit[q]   = &crd_field;
    assign admin_hit[q] = &admin_field;
    assign stg_count[q] = 2'(&stg_field[0]) + 2'(&stg_field[1]) + 2'(&stg_field[2]);
  end

  // win_onehot is zero whenever win_valid is low
  assign pick = win_onehot;
  assign step = win_ka ? '0 : win_onehot;

  // ---------------------------------------------------------------------------
  // Winner position
  // ---------------------------------------------------------------------------

  // The presented winner is also kept as a group one-hot, so looking it up by
  // queue number takes two small selects instead of a 512-input tree.
  localparam int SPAN = 1 << (QI - 4);

  logic [GROUPS-1:0]         win_group;
  logic [SPAN-1:0]           win_group_wide;
  logic [15:0]               win_slot;

  always_comb begin
    win_slot = '0;
    for (int g = 0; g < GROUPS; g++)
      win_slot = win_slot | win_onehot[g*16 +: 16];
  end

  assign win_group_wide = SPAN'(win_group);

  // ---------------------------------------------------------------------------
  // Credit load value
  // ---------------------------------------------------------------------------

  // A credit load that meets a pick of its queue loses the picked credit.
  // Only one queue is loaded, so the correction is made once here.
  logic                      crd_picked;
  logic [7:0]                crd_load;
  logic                      crd_load_nonzero;
  logic                      crd_load_one;
  logic                      cfg_credits_nonzero;
  logic                      cfg_credits_one;

  assign crd_picked          = win_group_wide[crd_qid[QI-1:4]] && win_slot[crd_qid[3:0]];
  assign crd_load            = crd_value - {7'd0, crd_picked};
  assign crd_load_nonzero    = crd_picked ? (crd_value[7:1] != 7'd0) : (crd_value != 8'd0);
  assign crd_load_one        = crd_picked ? (crd_value == 8'd2) : (crd_value == 8'd1);
  assign cfg_credits_nonzero = (cfg_credits != 8'd0);
  assign cfg_credits_one     = (cfg_credits == 8'd1);

  // ---------------------------------------------------------------------------
  // Queue state next values
  // ---------------------------------------------------------------------------

  logic [QUEUES-1:0]         enable_next;
  logic [QUEUES-1:0][1:0]    class_next;
  logic [QUEUES-1:0][1:0]    head_next;
  logic [QUEUES-1:0][2:0]    staged_next;
  logic [QUEUES-1:0][7:0]    credits_next;
  logic [QUEUES-1:0]         credit_nonzero_next;
  logic [QUEUES-1:0]         credit_one_next;
  logic [QUEUES-1:0]         eligible_next;
  logic [QUEUES-1:0]         last_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic       credit_zero;
      logic       credit_one;
      logic       credit_two;
      logic [2:0] staged_sum;

      credit_zero = (q_credits[q] == 8'd0);
      credit_one  = (q_credits[q] == 8'd1);
      credit_two  = (q_credits[q] == 8'd2);
      staged_sum  = q_staged[q] + {1'b0, stg_count[q]} - {2'b00, step[q]};

      enable_next[q] = cfg_hit[q] ? cfg_enable : q_enable[q];
      class_next[q]  = cfg_load[q] ? cfg_class : q_class[q];
      head_next[q]   = cfg_load[q] ? 2'd0 : q_head_slot[q] + {1'b0, step[q]};
      staged_next[q] = cfg_load[q] ? 3'd0 : staged_sum;

      // credits
      if (cfg_load[q]) begin
        credits_next[q]        = cfg_credits;
        credit_nonzero_next[q] = cfg_credits_nonzero;
        credit_one_next[q]     = cfg_credits_one;
      end else if (crd_hit[q]) begin
        credits_next[q]        = crd_load;
        credit_nonzero_next[q] = crd_load_nonzero;
        credit_one_next[q]     = crd_load_one;
      end else begin
        credits_next[q]        = q_credits[q] - {7'd0, pick[q]};
        credit_nonzero_next[q] = !credit_zero && !(credit_one && pick[q]);
        credit_one_next[q]     = pick[q] ? credit_two : credit_one;
      end

      eligible_next[q] = enable_next[q] && (staged_next[q] != 3'd0) && credit_nonzero_next[q];
      last_next[q]     = (staged_next[q] == 3'd1) || credit_one_next[q];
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
  logic [QUEUES-1:0]         eligible;
  logic [QUEUES-1:0]         last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_inverted  <= '1;
      class_inverted   <= '1;
      head_inverted    <= '1;
      staged_inverted  <= '1;
      credits_inverted <= '1;
      eligible         <= '0;
      last             <= '0;
    end else begin
      enable_inverted  <= ~enable_next;
      class_inverted   <= ~class_next;
      head_inverted    <= ~head_next;
      staged_inverted  <= ~staged_next;
      credits_inverted <= ~credits_next;
      eligible         <= eligible_next;
      last             <= last_next;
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

  // The admin queue's enable and credit after the coming edge are registered
  // here, so the keep-alive decision in the next cycle needs only the check
  // against the winner being presented then.
  logic [(1 << QI)-1:0]      admin_ok_wide;
  logic [(1 << QI)-1:0]      admin_one_wide;
  logic                      admin_ready;
  logic                      admin_last;
  logic                      admin_won;
  logic                      ka_fire;

  assign admin_ok_wide  = (1 << QI)'(enable_next & credit_nonzero_next);
  assign admin_one_wide = (1 << QI)'(credit_one_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admin_ready <= 1'b0;
      admin_last  <= 1'b0;
    end else begin
      admin_ready <= ka_req && !win_ka && admin_ok_wide[ka_qid];
      admin_last  <= admin_one_wide[ka_qid];
    end
  end

  assign admin_won = win_group_wide[ka_qid[QI-1:4]] && win_slot[ka_qid[3:0]];
  assign ka_fire   = pick_allow && ka_req && admin_ready && !win_ka && !(admin_last && admin_won);

  // ---------------------------------------------------------------------------
  // Pickable vector and class flags
  // ---------------------------------------------------------------------------

  // The winner being presented is removed from the search when its update,
  // still to land, takes its last command or credit. A keep-alive winner
  // takes no command, so only its credit counts.
  logic [QUEUES-1:0]         pickable;
  logic [3:0][QUEUES-1:0]    class_pickable;
  logic [3:0]                class_any;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      pickable[q] = eligible[q] && !(win_onehot[q] && (win_ka ? admin_last : last[q]));
  end

  for (genvar c = 0; c < 4; c++) begin : g_class
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      assign class_pickable[c][q] = pickable[q] && (q_class[q] == 2'(c));
    end
    assign class_any[c] = |class_pickable[c];
  end

  // ---------------------------------------------------------------------------
  // Class choice registers
  // ---------------------------------------------------------------------------

  // The class of the next cycle is chosen here and registered twice: as is,
  // and with the class of this pick taken as empty. The second is used when
  // the pick was the only pickable queue of its class and is masked next.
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

  assign correct = only_pick && only_last;
  assign chosen  = correct ? chosen_fixed : chosen_plain;
  assign reload  = correct ? reload_fixed : reload_plain;
  assign same    = same_plain && !correct;

  // ---------------------------------------------------------------------------
  // Start position
  // ---------------------------------------------------------------------------

  // Each class keeps a group thermometer (groups at or after the start) and a
  // slot thermometer (slots at or after the start in the start group). The
  // search starts just after the class's previous winner, so each pickable
  // queue of a class is picked within as many picks of that class as the
  // class has pickable queues. The stored start lags one pick; while the
  // class of the presented winner is chosen again, the start comes from the
  // winner register instead.
  logic [3:0][GROUPS-1:0]    group_from;
  logic [3:0][15:0]          slot_from;
  logic [3:0]                win_class;

  logic [GROUPS-1:0]         chosen_group_from;
  logic [15:0]               chosen_slot_from;
  logic [GROUPS-1:0]         win_group_after;
  logic [QUEUES-1:0]         win_slot_after;
  logic [QUEUES-1:0]         after_start;

  always_comb begin
    logic seen;

    chosen_group_from = '0;
    chosen_slot_from  = '0;
    for (int c = 0; c < 4; c++) begin
      chosen_group_from = chosen_group_from | ({GROUPS{chosen[c]}} & group_from[c]);
      chosen_slot_from  = chosen_slot_from | ({16{chosen[c]}} & slot_from[c]);
    end

    win_group_after = group_prefix(win_group) << 1;

    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int i = 0; i < 16; i++) begin
        win_slot_after[g*16+i] = seen;
        seen = seen || win_onehot[g*16+i];
      end
    end

    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 16; i++) begin
        if (same)
          after_start[g*16+i] = win_group_after[g] || win_slot_after[g*16+i];
        else if (g == 0)
          after_start[g*16+i] = chosen_group_from[g] && chosen_slot_from[i];
        else
          after_start[g*16+i] = chosen_group_from[g-1] || (chosen_group_from[g] && chosen_slot_from[i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Two-level search
  // ---------------------------------------------------------------------------

  // Both first-one searches look in blocks of four and then across the blocks.
  // Written as one prefix chain, synthesis keeps the chain, and over 32 groups
  // it cost about 0.7 ns at SS.
  function automatic logic [15:0] first_slot(input logic [15:0] value);
    logic [3:0]  quad_any;
    logic [15:0] result;
    logic        prior;
    for (int k = 0; k < 4; k++)
      quad_any[k] = |value[4*k +: 4];
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        prior = 1'b0;
        for (int m = 0; m < k; m++)
          prior = prior || quad_any[m];
        for (int m = 0; m < j; m++)
          prior = prior || value[4*k+m];
        result[4*k+j] = value[4*k+j] && !prior;
      end
    end
    return result;
  endfunction

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] value);
    logic [GROUPS/4-1:0] block_any;
    logic [GROUPS-1:0]   result;
    logic                prior;
    for (int b = 0; b < GROUPS / 4; b++)
      block_any[b] = |value[4*b +: 4];
    for (int b = 0; b < GROUPS / 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        prior = 1'b0;
        for (int m = 0; m < b; m++)
          prior = prior || block_any[m];
        for (int m = 0; m < j; m++)
          prior = prior || value[4*b+m];
        result[4*b+j] = value[4*b+j] && !prior;
      end
    end
    return result;
  endfunction

  logic [QUEUES-1:0]         request;
  logic [QUEUES-1:0]         request_high;
  logic [QUEUES-1:0]         first;
  logic [QUEUES-1:0]         first_high;
  logic [GROUPS-1:0]         group_any;
  logic [GROUPS-1:0]         group_any_high;
  logic [GROUPS-1:0]         group_many;
  logic [GROUPS-1:0]         group_first;
  logic [GROUPS-1:0]         group_first_high;
  logic                      found;
  logic                      found_high;
  logic                      several;

  assign request = ({QUEUES{chosen[0]}} & class_pickable[0])
                 | ({QUEUES{chosen[1]}} & class_pickable[1])
                 | ({QUEUES{chosen[2]}} & class_pickable[2])
                 | ({QUEUES{chosen[3]}} & class_pickable[3]);
  assign request_high = request & after_start;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign first[g*16 +: 16]      = first_slot(request[g*16 +: 16]);
    assign first_high[g*16 +: 16] = first_slot(request_high[g*16 +: 16]);
    assign group_any[g]           = |request[g*16 +: 16];
    assign group_any_high[g]      = |request_high[g*16 +: 16];
    assign group_many[g]          = |(request[g*16 +: 16] & ~first[g*16 +: 16]);
  end

  assign group_first      = first_group(group_any);
  assign group_first_high = first_group(group_any_high);
  assign found            = |group_any;
  assign found_high       = |group_any_high;
  assign several          = |group_many || |(group_any & ~group_first);

  // ---------------------------------------------------------------------------
  // Winner
  // ---------------------------------------------------------------------------

  logic                      take;
  logic [GROUPS-1:0]         take_high;
  logic [GROUPS-1:0]         take_wrap;
  logic [QUEUES-1:0]         win_next;
  logic [GROUPS-1:0]         admin_group;

  assign take      = pick_allow && !ka_fire && found;
  assign take_high = {GROUPS{pick_allow && !ka_fire && found_high}} & group_first_high;
  assign take_wrap = {GROUPS{pick_allow && !ka_fire && !found_high}} & group_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      admin_group[g] = ka_fire && (ka_qid[QI-1:4] == (QI-4)'(g));
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 16; i++) begin
        win_next[g*16+i] = (take_high[g] && first_high[g*16+i])
                        || (take_wrap[g] && first[g*16+i])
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
      win_group  <= take_high | take_wrap | admin_group;
      win_class  <= chosen;
    end
  end

  assign ka_ack = win_ka;

  // ---------------------------------------------------------------------------
  // Start update
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]         win_group_from;
  logic [15:0]               win_slot_from;

  always_comb begin
    logic seen;

    win_group_from = group_prefix(win_group);

    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      win_slot_from[i] = seen;
      seen = seen || win_slot[i];
    end
  end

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
  end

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
      chosen_plain <= take ? choice_taken[3:0] : choice_idle[3:0];
      reload_plain <= take ? choice_taken[4] : choice_idle[4];
      chosen_fixed <= choice_fixed[3:0];
      reload_fixed <= choice_fixed[4];
      only_pick    <= take && !several;
      only_last    <= |(request & last_next);
      same_plain   <= take && (choice_taken[3:0] == chosen);
    end
  end

endmodule
