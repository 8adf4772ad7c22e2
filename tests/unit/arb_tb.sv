// -----------------------------------------------------------------------------
// arb_tb.sv
// Unit testbench of the arbiter
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module arb_tb #(parameter int QUEUES = 384);

  localparam int QI     = $clog2(QUEUES);

  // urgent queues of the half-rate test, spread below the medium ones
  localparam int SPREAD = (QUEUES - 32) / 6;

  localparam int URGENT = 0;
  localparam int HIGH   = 1;
  localparam int MEDIUM = 2;
  localparam int LOW    = 3;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   cfg_valid = 1'b0;
  logic [QI-1:0]          cfg_qid = '0;
  logic                   cfg_enable = 1'b0;
  logic [1:0]             cfg_class = '0;
  logic [7:0]             cfg_credits = '0;
  logic [7:0]             weight_high = '0;
  logic [7:0]             weight_medium = '0;
  logic [7:0]             weight_low = '0;
  logic [2:0]             stg_inc_valid = '0;
  logic [2:0][QI-1:0]     stg_inc_qid = '0;
  logic                   crd_valid = 1'b0;
  logic [QI-1:0]          crd_qid = '0;
  logic [7:0]             crd_value = '0;
  logic                   pick_allow = 1'b1;
  logic                   ka_req = 1'b0;
  logic [QI-1:0]          ka_qid = '0;
  logic                   ka_ack;
  logic                   ka_refuse;
  logic                   win_valid;
  logic                   win_ka;
  logic [QUEUES-1:0]      win_onehot;
  logic [QI-1:0]          win_qid;
  logic [1:0]             win_head_slot;
  logic [QUEUES-1:0]      q_enable;
  logic [QUEUES-1:0][1:0] q_class;
  logic [QUEUES-1:0][1:0] q_head_slot;
  logic [QUEUES-1:0][2:0] q_staged;
  logic [QUEUES-1:0][7:0] q_credits;

  always #0.5555 clk = !clk;

  sqs_arb #(.QUEUES(QUEUES)) dut (.*);

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  int                     errors = 0;
  int                     cycle = 0;

  int                     ref_enable  [QUEUES];
  int                     ref_class   [QUEUES];
  int                     ref_head    [QUEUES];
  int                     ref_staged  [QUEUES];
  int                     ref_credits [QUEUES];
  int                     ref_limit   [QUEUES];
  int                     disabled_at [QUEUES];

  // pick model, written from the arbitration rules
  bit                     flag_any [4];
  bit                     flag_one [4];
  int                     round_count [4];
  int                     round_pointer;
  int                     class_last [4];
  bit                     expect_valid;
  bit                     expect_ka;
  int                     expect_queue;
  bit                     expect_refuse;
  bit                     expect_pickable;
  bit                     ka_req_before;
  bit                     pick_allow_before;

  // winner log
  int                     log_queue [$];
  int                     log_cycle [$];
  bit                     log_ka    [$];
  bit                     log_last  [$];
  int                     idle_picks;
  int                     refusals;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic int weight_of(input int c);
    if (c == HIGH)
      return int'(weight_high);
    if (c == MEDIUM)
      return int'(weight_medium);
    return int'(weight_low);
  endfunction

  task automatic reset_reference();
    for (int q = 0; q < QUEUES; q++) begin
      ref_enable[q]  = 0;
      ref_class[q]   = 0;
      ref_head[q]    = 0;
      ref_staged[q]  = 0;
      ref_credits[q] = 0;
      ref_limit[q]   = 0;
      disabled_at[q] = -100;
    end
    for (int c = 0; c < 4; c++) begin
      flag_any[c]    = 1'b0;
      flag_one[c]    = 1'b0;
      round_count[c] = 1;
      class_last[c]  = QUEUES - 1;
    end
    round_pointer     = HIGH;
    expect_valid      = 1'b0;
    expect_ka         = 1'b0;
    expect_queue      = 0;
    expect_refuse     = 1'b0;
    expect_pickable   = 1'b0;
    ka_req_before     = 1'b0;
    pick_allow_before = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Checks before each edge
  // ---------------------------------------------------------------------------

  task automatic compare_state();
    for (int q = 0; q < QUEUES; q++) begin
      if (int'(q_enable[q]) != ref_enable[q] || int'(q_class[q]) != ref_class[q] ||
          int'(q_head_slot[q]) != ref_head[q] || int'(q_staged[q]) != ref_staged[q] ||
          int'(q_credits[q]) != ref_credits[q])
        fail($sformatf("queue %0d state en %0d cl %0d hs %0d st %0d cr %0d, expected %0d %0d %0d %0d %0d", q,
                       q_enable[q], q_class[q], q_head_slot[q], q_staged[q], q_credits[q],
                       ref_enable[q], ref_class[q], ref_head[q], ref_staged[q], ref_credits[q]));
    end
  endtask

  task automatic check_winner();
    int count;
    int queue;
    count = 0;
    queue = -1;
    for (int q = 0; q < QUEUES; q++) begin
      if (win_onehot[q]) begin
        count++;
        queue = q;
      end
    end
    if (ka_ack != win_ka)
      fail("ka_ack differs from win_ka");
    if (!win_valid && (count != 0 || win_ka))
      fail("winner bits without win_valid");
    if (win_valid && count != 1)
      fail($sformatf("win_onehot has %0d bits set", count));
    if (win_valid && !pick_allow_before)
      fail("winner registered while pick_allow was low");
    if (win_valid && count == 1 && (win_qid != QI'(queue) || win_head_slot != q_head_slot[queue]))
      fail($sformatf("winner number %0d head slot %0d, expected %0d %0d",
                     win_qid, win_head_slot, queue, q_head_slot[queue]));
    if (!win_valid && (win_qid != '0 || win_head_slot != '0))
      fail("winner number or head slot without win_valid");
    if (win_valid && count == 1) begin
      if (ref_credits[queue] == 0)
        fail($sformatf("queue %0d picked without a credit", queue));
      if (!win_ka && ref_staged[queue] == 0)
        fail($sformatf("queue %0d picked without a staged command", queue));
      log_queue.push_back(queue);
      log_cycle.push_back(cycle);
      log_ka.push_back(win_ka);
      log_last.push_back(ref_credits[queue] == 1 || (!win_ka && ref_staged[queue] == 1));
    end
    if (!win_valid && pick_allow_before)
      idle_picks++;
    if (win_valid != expect_valid || win_ka != expect_ka || (expect_valid && queue != expect_queue))
      fail($sformatf("winner valid %0d ka %0d queue %0d, model expects %0d %0d %0d",
                     win_valid, win_ka, queue, expect_valid, expect_ka, expect_queue));
    if (ka_refuse != expect_refuse)
      fail($sformatf("ka_refuse %0d, model expects %0d", ka_refuse, expect_refuse));
    if (ka_refuse)
      refusals++;
  endtask

  // ---------------------------------------------------------------------------
  // Pick model
  // ---------------------------------------------------------------------------

  task automatic model_pick();
    bit        pickable [QUEUES];
    bit        masked;
    bit        empty [4];
    bit        ready [4];
    bit        any_ready;
    bit        any_busy;
    bit        reload;
    bit        next_valid;
    bit        next_ka;
    bit        next_refuse;
    int        next_queue;
    int        chosen;
    int        presented;
    int        admin;
    int        count [4];

    presented = expect_valid ? expect_queue : -1;
    masked    = 1'b0;
    if (expect_valid) begin
      if (expect_ka)
        masked = (ref_credits[presented] == 1);
      else
        masked = (ref_staged[presented] == 1) || (ref_credits[presented] == 1);
    end
    for (int q = 0; q < QUEUES; q++)
      pickable[q] = ref_enable[q] != 0 && ref_staged[q] != 0 && ref_credits[q] != 0 && !(q == presented && masked);

    // a class whose only pickable queue was the masked previous winner is
    // empty, for a keep-alive winner as for a search winner
    for (int c = 0; c < 4; c++)
      empty[c] = !flag_any[c] || (flag_one[c] && expect_valid && expect_pickable && ref_class[presented] == c && masked);

    next_valid = 1'b0;
    next_ka    = 1'b0;
    next_queue = 0;
    admin      = int'(ka_qid);

    // A request is refused from its second cycle when its admin queue is
    // disabled or has no credit, and does not fire while the refusal is
    // presented.
    next_refuse = ka_req && ka_req_before && !expect_ka && !expect_refuse &&
                  (ref_enable[admin] == 0 || ref_credits[admin] == 0);

    if (pick_allow && ka_req && ka_req_before && !expect_ka && !expect_refuse && ref_enable[admin] != 0 &&
        (ref_credits[admin] >= 2 || (ref_credits[admin] == 1 && presented != admin))) begin
      next_valid = 1'b1;
      next_ka    = 1'b1;
      next_queue = admin;
    end else if (pick_allow) begin
      chosen = -1;
      reload = 1'b0;
      if (!empty[URGENT]) begin
        chosen = URGENT;
      end else begin
        any_ready = 1'b0;
        any_busy  = 1'b0;
        for (int c = HIGH; c <= LOW; c++) begin
          ready[c]  = !empty[c] && round_count[c] > 0;
          any_ready = any_ready || ready[c];
          any_busy  = any_busy || !empty[c];
        end
        if (!any_ready && any_busy) begin
          reload = 1'b1;
          for (int c = HIGH; c <= LOW; c++)
            ready[c] = !empty[c];
        end
        for (int k = 0; k < 3 && chosen < 0; k++) begin
          if (ready[HIGH + (round_pointer - HIGH + k) % 3])
            chosen = HIGH + (round_pointer - HIGH + k) % 3;
        end
      end
      if (chosen >= 0) begin
        for (int k = 1; k <= QUEUES && !next_valid; k++) begin
          if (pickable[(class_last[chosen] + k) % QUEUES] && ref_class[(class_last[chosen] + k) % QUEUES] == chosen) begin
            next_valid = 1'b1;
            next_queue = (class_last[chosen] + k) % QUEUES;
          end
        end
      end
      if (next_valid) begin
        class_last[chosen] = next_queue;
        if (chosen != URGENT) begin
          if (reload) begin
            for (int c = HIGH; c <= LOW; c++)
              round_count[c] = weight_of(c) + 1;
          end
          round_count[chosen]--;
          round_pointer = (chosen == LOW) ? HIGH : chosen + 1;
        end
      end
    end

    for (int c = 0; c < 4; c++)
      count[c] = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (pickable[q])
        count[ref_class[q]]++;
    end
    for (int c = 0; c < 4; c++) begin
      flag_any[c] = count[c] > 0;
      flag_one[c] = count[c] == 1;
    end

    expect_valid      = next_valid;
    expect_ka         = next_ka;
    expect_queue      = next_queue;
    expect_refuse     = next_refuse;
    expect_pickable   = next_valid && pickable[next_queue];
    ka_req_before     = ka_req && !win_ka;
    pick_allow_before = pick_allow;
  endtask

  // ---------------------------------------------------------------------------
  // State update at the edge
  // ---------------------------------------------------------------------------

  task automatic update_state();
    int incs;
    int pick;
    int step;
    for (int q = 0; q < QUEUES; q++) begin
      pick = (win_valid && win_onehot[q]) ? 1 : 0;
      step = (pick == 1 && !win_ka) ? 1 : 0;
      incs = 0;
      for (int k = 0; k < 3; k++) begin
        if (stg_inc_valid[k] && int'(stg_inc_qid[k]) == q)
          incs++;
      end
      if (cfg_valid && int'(cfg_qid) == q && cfg_enable) begin
        ref_enable[q]  = 1;
        ref_class[q]   = int'(cfg_class);
        ref_head[q]    = 0;
        ref_staged[q]  = 0;
        ref_credits[q] = int'(cfg_credits);
        ref_limit[q]   = int'(cfg_credits);
      end else begin
        if (cfg_valid && int'(cfg_qid) == q) begin
          ref_enable[q] = 0;
          disabled_at[q] = cycle;
        end
        ref_staged[q] = ref_staged[q] + incs - step;
        ref_head[q]   = (ref_head[q] + step) % 4;
        if (crd_valid && int'(crd_qid) == q)
          ref_credits[q] = (int'(crd_value) - pick + 256) % 256;
        else
          ref_credits[q] = ref_credits[q] - pick;
        if (ref_staged[q] > 4 || ref_staged[q] < 0 || ref_credits[q] < 0)
          fail($sformatf("queue %0d reference out of range", q));
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_reference();
    end else begin
      compare_state();
      check_winner();
      model_pick();
      update_state();
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // queues topped up by the background driver
  bit                     auto_stage  [QUEUES];
  bit                     auto_credit [QUEUES];
  int                     stage_cursor = 0;
  int                     credit_cursor = 0;
  bit                     ka_auto_drop = 1'b1;

  task automatic drive_background();
    int lane;
    int room;
    lane = int'(stg_inc_valid[0]) + int'(stg_inc_valid[1]) + int'(stg_inc_valid[2]);
    for (int n = 0; n < QUEUES && lane < 3; n++) begin
      int q;
      q = (stage_cursor + n) % QUEUES;
      if (auto_stage[q] && ref_enable[q] != 0) begin
        room = 4 - ref_staged[q];
        for (int k = 0; k < 3; k++) begin
          if (stg_inc_valid[k] && int'(stg_inc_qid[k]) == q)
            room--;
        end
        if (room > 0) begin
          stg_inc_valid[lane] = 1'b1;
          stg_inc_qid[lane]   = QI'(q);
          lane++;
          stage_cursor = (q + 1) % QUEUES;
        end
      end
    end
    if (!crd_valid) begin
      for (int n = 0; n < QUEUES; n++) begin
        int q;
        q = (credit_cursor + n) % QUEUES;
        if (auto_credit[q] && ref_enable[q] != 0 && ref_credits[q] < ref_limit[q] - 4) begin
          crd_valid     = 1'b1;
          crd_qid       = QI'(q);
          crd_value     = 8'(ref_limit[q]);
          credit_cursor = (q + 1) % QUEUES;
          break;
        end
      end
    end
  endtask

  // Strobes last one cycle. The keep-alive request is held until
  // acknowledged, or until the end of the cycle that presents its refusal,
  // as the keep-alive unit holds it.
  task automatic step();
    bit refused;
    refused = ka_refuse;
    @(posedge clk);
    #0.1;
    cfg_valid     = 1'b0;
    crd_valid     = 1'b0;
    stg_inc_valid = '0;
    if ((ka_ack || refused) && ka_auto_drop)
      ka_req = 1'b0;
    drive_background();
  endtask

  task automatic run(input int cycles);
    for (int n = 0; n < cycles; n++)
      step();
  endtask

  // The arbiter decodes cfg_qid a cycle ahead of cfg_valid
  task automatic configure(input int q, input int klass, input int credits);
    cfg_qid     = QI'(q);
    step();
    cfg_valid   = 1'b1;
    cfg_enable  = 1'b1;
    cfg_class   = 2'(klass);
    cfg_credits = 8'(credits);
    step();
  endtask

  task automatic disable_queue(input int q);
    cfg_qid    = QI'(q);
    step();
    cfg_valid  = 1'b1;
    cfg_enable = 1'b0;
    step();
  endtask

  task automatic stage(input int q, input int count);
    for (int k = 0; k < count; k++) begin
      stg_inc_valid[k] = 1'b1;
      stg_inc_qid[k]   = QI'(q);
    end
  endtask

  task automatic clear_log();
    log_queue.delete();
    log_cycle.delete();
    log_ka.delete();
    log_last.delete();
    idle_picks = 0;
    refusals   = 0;
  endtask

  task automatic quiesce();
    for (int q = 0; q < QUEUES; q++) begin
      auto_stage[q]  = 1'b0;
      auto_credit[q] = 1'b0;
    end
    ka_req     = 1'b0;
    pick_allow = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      if (ref_enable[q] != 0)
        disable_queue(q);
    end
    run(4);
    clear_log();
  endtask

  task automatic start_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    step();
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Queues with plenty win back to back and in queue order.
  task automatic test_plenty();
    int order [3] = '{15, 16, QUEUES - 1};
    $display("test plenty");
    configure(200, HIGH, 200);
    auto_stage[200]  = 1'b1;
    auto_credit[200] = 1'b1;
    run(6);
    clear_log();
    run(50);
    if (log_queue.size() != 50)
      fail($sformatf("single queue with plenty won %0d of 50 cycles", log_queue.size()));
    foreach (log_queue[n]) begin
      if (log_queue[n] != 200)
        fail("other queue won");
    end
    quiesce();

    foreach (order[n]) begin
      configure(order[n], MEDIUM, 200);
      auto_stage[order[n]]  = 1'b1;
      auto_credit[order[n]] = 1'b1;
    end
    run(6);
    clear_log();
    run(90);
    if (log_queue.size() != 90)
      fail($sformatf("three queues with plenty won %0d of 90 cycles", log_queue.size()));
    for (int n = 1; n < log_queue.size(); n++) begin
      int at;
      at = -1;
      foreach (order[k]) begin
        if (order[k] == log_queue[n-1])
          at = k;
      end
      if (at < 0 || log_queue[n] != order[(at + 1) % 3])
        fail($sformatf("round robin order broken: %0d after %0d", log_queue[n], log_queue[n-1]));
    end
    quiesce();
  endtask

  // A queue on its last command or credit never wins in two consecutive cycles.
  task automatic test_last();
    $display("test last");
    configure(40, HIGH, 200);
    auto_credit[40] = 1'b1;
    clear_log();
    for (int n = 0; n < 20; n++) begin
      stage(40, 1);
      step();
      run(n % 4);
    end
    run(6);
    if (log_queue.size() != 20)
      fail($sformatf("last command case picked %0d of 20 commands", log_queue.size()));
    for (int n = 1; n < log_queue.size(); n++) begin
      if (log_last[n-1] && log_cycle[n] == log_cycle[n-1] + 1 && log_queue[n] == log_queue[n-1])
        fail("queue won twice in a row on its last command");
    end
    quiesce();

    configure(41, LOW, 1);
    auto_stage[41] = 1'b1;
    run(8);
    clear_log();
    for (int n = 0; n < 20; n++) begin
      crd_valid = 1'b1;
      crd_qid   = QI'(41);
      crd_value = 8'(ref_credits[41] + 1);
      step();
      run(n % 3);
    end
    run(6);
    for (int n = 1; n < log_queue.size(); n++) begin
      if (log_last[n-1] && log_cycle[n] == log_cycle[n-1] + 1 && log_queue[n] == log_queue[n-1])
        fail("queue won twice in a row on its last credit");
    end
    if (log_queue.size() != 20)
      fail($sformatf("last credit case picked %0d of 20 credits", log_queue.size()));
    quiesce();
  endtask

  // Weights 3, 1 and 0 give 4, 2 and 1 picks a round, with pick_allow gaps.
  task automatic test_wrr(input int gaps);
    int per_class [4];
    int picks;
    $display("test wrr, pick_allow gaps %0d%%", gaps);
    weight_high   = 8'd3;
    weight_medium = 8'd1;
    weight_low    = 8'd0;
    for (int n = 0; n < 4; n++) begin
      configure(100 + n, HIGH, 200);
      configure(20 + 37 * n, MEDIUM, 200);
      configure(QUEUES - 212 + 50 * n, LOW, 200);
      auto_stage[100 + n]                = 1'b1;
      auto_stage[20 + 37 * n]            = 1'b1;
      auto_stage[QUEUES - 212 + 50 * n]  = 1'b1;
      auto_credit[100 + n]               = 1'b1;
      auto_credit[20 + 37 * n]           = 1'b1;
      auto_credit[QUEUES - 212 + 50 * n] = 1'b1;
    end
    run(20);
    clear_log();
    picks = 0;
    while (picks < 707) begin
      pick_allow = ($urandom_range(99) >= gaps);
      step();
      picks = log_queue.size();
    end
    pick_allow = 1'b1;
    step();
    for (int c = 0; c < 4; c++)
      per_class[c] = 0;
    for (int n = 0; n < 700; n++)
      per_class[ref_class[log_queue[n]]]++;
    for (int n = 0; n + 7 < 707; n++) begin
      if (ref_class[log_queue[n]] != ref_class[log_queue[n+7]])
        fail("weighted round robin pattern is not periodic over 7 picks");
    end
    if (per_class[HIGH] != 400 || per_class[MEDIUM] != 200 || per_class[LOW] != 100 || per_class[URGENT] != 0)
      fail($sformatf("shares high %0d medium %0d low %0d, expected 400 200 100",
                     per_class[HIGH], per_class[MEDIUM], per_class[LOW]));
    if (gaps == 0 && idle_picks != 0)
      fail($sformatf("%0d pick slots lost with every class pickable", idle_picks));
    $display("  shares high %0d medium %0d low %0d", per_class[HIGH], per_class[MEDIUM], per_class[LOW]);

    // urgent strict priority
    configure(7, URGENT, 200);
    configure(8, URGENT, 200);
    auto_stage[7]  = 1'b1;
    auto_stage[8]  = 1'b1;
    auto_credit[7] = 1'b1;
    auto_credit[8] = 1'b1;
    run(6);
    clear_log();
    run(100);
    foreach (log_queue[n]) begin
      if (ref_class[log_queue[n]] != URGENT)
        fail("non-urgent queue won while urgent queues were pickable");
    end
    if (log_queue.size() != 100)
      fail($sformatf("urgent queues won %0d of 100 cycles", log_queue.size()));
    quiesce();
  endtask

  // A half-rate urgent queue among busy medium queues wastes no pick slot.
  task automatic test_half_rate();
    int urgent_picks;
    int arrivals;
    $display("test half-rate urgent");
    for (int n = 0; n < 12; n++) begin
      configure(QUEUES - 32 + 2 * n, MEDIUM, 200);
      auto_stage[QUEUES - 32 + 2 * n]  = 1'b1;
      auto_credit[QUEUES - 32 + 2 * n] = 1'b1;
    end
    for (int n = 0; n < 6; n++) begin
      configure(3 + SPREAD * n, URGENT, 200);
      auto_credit[3 + SPREAD * n] = 1'b1;
    end
    run(10);

    // one queue fed every second cycle
    clear_log();
    arrivals = 0;
    for (int n = 0; n < 200; n++) begin
      if (n % 2 == 0) begin
        stage(3, 1);
        arrivals++;
      end
      step();
    end
    run(6);
    urgent_picks = 0;
    foreach (log_queue[n]) begin
      if (ref_class[log_queue[n]] == URGENT)
        urgent_picks++;
    end
    if (idle_picks != 0)
      fail($sformatf("half-rate urgent queue: %0d pick slots lost", idle_picks));
    if (urgent_picks != arrivals)
      fail($sformatf("half-rate urgent queue: %0d picks for %0d commands", urgent_picks, arrivals));
    $display("  one queue: %0d urgent and %0d medium picks, %0d lost", urgent_picks,
             log_queue.size() - urgent_picks, idle_picks);

    // queues fed in turn, one command each, every second cycle
    clear_log();
    arrivals = 0;
    for (int n = 0; n < 200; n++) begin
      if (n % 2 == 0) begin
        stage(3 + SPREAD * ((n / 2) % 6), 1);
        arrivals++;
      end
      step();
    end
    run(6);
    urgent_picks = 0;
    foreach (log_queue[n]) begin
      if (ref_class[log_queue[n]] == URGENT)
        urgent_picks++;
    end
    if (idle_picks != 0)
      fail($sformatf("urgent queues in turn: %0d pick slots lost", idle_picks));
    if (urgent_picks != arrivals)
      fail($sformatf("urgent queues in turn: %0d picks for %0d commands", urgent_picks, arrivals));
    $display("  queues in turn: %0d urgent and %0d medium picks, %0d lost", urgent_picks,
             log_queue.size() - urgent_picks, idle_picks);
    quiesce();
  endtask

  // Pick, three staging writes, a credit load and a disable on one queue at one edge.
  task automatic test_combine();
    int staged;
    int head;
    $display("test combined strobes");
    configure(77, HIGH, 100);
    stage(77, 1);
    step();
    while (!(win_valid && win_onehot[77]))
      step();
    cfg_qid    = QI'(77);
    staged = ref_staged[77];
    head   = ref_head[77];
    stage(77, 3);
    crd_valid  = 1'b1;
    crd_qid    = QI'(77);
    crd_value  = 8'd50;
    cfg_valid  = 1'b1;
    cfg_enable = 1'b0;
    step();
    if (q_staged[77] != 3'(staged + 2) || q_credits[77] != 8'd49 || q_enable[77] != 1'b0 ||
        q_head_slot[77] != 2'(head + 1))
      fail($sformatf("combined strobes: staged %0d credits %0d enable %0d head %0d",
                     q_staged[77], q_credits[77], q_enable[77], q_head_slot[77]));

    // keep-alive pick with staging writes and a credit load
    configure(78, LOW, 10);
    run(2);
    ka_auto_drop = 1'b0;
    ka_qid = QI'(78);
    ka_req = 1'b1;
    while (!win_ka)
      step();
    ka_req = 1'b0;
    stage(78, 2);
    crd_valid = 1'b1;
    crd_qid   = QI'(78);
    crd_value = 8'd9;
    step();
    ka_auto_drop = 1'b1;
    if (q_staged[78] != 3'd2 || q_credits[78] != 8'd8 || q_head_slot[78] != 2'd0)
      fail($sformatf("keep-alive strobes: staged %0d credits %0d head %0d",
                     q_staged[78], q_credits[78], q_head_slot[78]));
    quiesce();
  endtask

  // A credit load of 2 on an urgent queue presented and picked again leaves
  // its last credit in flight, so its class is empty in the next cycle and
  // the medium queue takes the pick.
  task automatic test_credit_on_repick();
    $display("test credit load on a repeated pick");
    configure(60, MEDIUM, 200);
    auto_stage[60]  = 1'b1;
    auto_credit[60] = 1'b1;
    configure(61, URGENT, 10);
    run(6);
    clear_log();
    stage(61, 3);
    step();
    stage(61, 1);
    step();
    while (!(win_valid && win_onehot[61]))
      step();
    crd_valid = 1'b1;
    crd_qid   = QI'(61);
    crd_value = 8'd2;
    step();
    run(6);
    if (idle_picks != 0)
      fail($sformatf("credit load on a repeated pick: %0d pick slots lost", idle_picks));
    quiesce();
  endtask

  function automatic int count_keepalives();
    int total;
    total = 0;
    foreach (log_ka[n])
      total += int'(log_ka[n]);
    return total;
  endfunction

  // Keep-alive picks of an admin queue with and without credit.
  task automatic test_keepalive();
    int wait_cycles;
    int keepalives;
    $display("test keep-alive");
    weight_high   = 8'd3;
    weight_medium = 8'd1;
    weight_low    = 8'd0;
    for (int n = 0; n < 3; n++) begin
      configure(130 + n, HIGH, 200);
      configure(140 + n, MEDIUM, 200);
      configure(150 + n, LOW, 200);
      auto_stage[130 + n]  = 1'b1;
      auto_stage[140 + n]  = 1'b1;
      auto_stage[150 + n]  = 1'b1;
      auto_credit[130 + n] = 1'b1;
      auto_credit[140 + n] = 1'b1;
      auto_credit[150 + n] = 1'b1;
    end
    configure(9, LOW, 3);
    run(10);
    clear_log();

    // three keep-alives in the weighted pattern
    for (int n = 0; n < 3; n++) begin
      ka_qid = QI'(9);
      ka_req = 1'b1;
      wait_cycles = 0;
      while (ka_req) begin
        step();
        wait_cycles++;
      end
      if (wait_cycles > 3)
        fail($sformatf("keep-alive took %0d cycles", wait_cycles));
      run(5);
    end
    if (ref_credits[9] != 0 || ref_staged[9] != 0 || ref_head[9] != 0)
      fail("keep-alive changed more than one credit");

    // No credit: the refusal is presented in the third cycle of the request.
    // A credit landing after the check does not turn it into a win.
    keepalives = count_keepalives();
    ka_req = 1'b1;
    step();
    if (ka_refuse || !ka_req)
      fail("refusal in the second cycle of a request");
    crd_valid = 1'b1;
    crd_qid   = QI'(9);
    crd_value = 8'd1;
    step();
    if (!ka_refuse || !ka_req)
      fail("no refusal in the third cycle of a request without a credit");
    step();
    if (ka_req || ka_refuse)
      fail("refusal not a single cycle at the end of the request");
    run(4);
    if (count_keepalives() != keepalives)
      fail("keep-alive taken for a refused request");

    // the credit serves the next request
    ka_req = 1'b1;
    run(4);
    if (ka_req)
      fail("keep-alive not taken after a credit load");
    if (count_keepalives() != keepalives + 1)
      fail("keep-alive missing after a credit load");
    run(10);

    // the pattern of class picks is unchanged by keep-alives
    begin
      int classes [$];
      foreach (log_queue[n]) begin
        if (!log_ka[n])
          classes.push_back(ref_class[log_queue[n]]);
      end
      for (int n = 0; n + 7 < classes.size(); n++) begin
        if (classes[n] != classes[n+7])
          fail("keep-alive disturbed the weighted round robin pattern");
      end
    end

    // last credit of an admin queue that also dispatches
    auto_stage[9] = 1'b1;
    for (int n = 0; n < 30; n++) begin
      crd_valid = 1'b1;
      crd_qid   = QI'(9);
      crd_value = 8'(ref_credits[9] + 1);
      ka_qid    = QI'(9);
      ka_req    = 1'b1;
      step();
      run(n % 3);
    end
    run(10);
    ka_req = 1'b0;

    // disabled admin queue
    disable_queue(9);
    keepalives = count_keepalives();
    ka_req = 1'b1;
    run(3);
    if (ka_req)
      fail("request on a disabled admin queue not refused");
    run(4);
    if (count_keepalives() != keepalives)
      fail("keep-alive taken on a disabled admin queue");
    quiesce();
  endtask

  // Random strobes on a few queues, checked against the model every cycle.
  task automatic test_random(input int cycles);
    int pool [24] = '{0, 1, 2, 15, 16, 17, 31, 32, 63, 64, 127, 128, 200, 255, 256, 300, QUEUES - 129, QUEUES - 128,
                      QUEUES - 112, QUEUES - 65, QUEUES - 64, QUEUES - 17, QUEUES - 2, QUEUES - 1};
    int held;
    bit ka_idle;
    $display("test random, %0d cycles", cycles);
    ka_idle = 1'b1;
    clear_log();
    held = 0;
    for (int n = 0; n < cycles; n++) begin
      int q;
      weight_high   = (n % 2000 == 0) ? 8'($urandom_range(3)) : weight_high;
      weight_medium = (n % 2000 == 0) ? 8'($urandom_range(3)) : weight_medium;
      weight_low    = (n % 2000 == 0) ? 8'($urandom_range(3)) : weight_low;
      pick_allow    = ($urandom_range(99) < 85);

      // configuration of the queue presented a cycle ahead, and a new one
      // presented for the next cycle when this one is not configured
      q = int'(cfg_qid);
      if ($urandom_range(99) < 3) begin
        if (ref_enable[q] == 0 && cycle - disabled_at[q] > 3 && !(win_valid && win_onehot[q])) begin
          cfg_valid   = 1'b1;
          cfg_qid     = QI'(q);
          cfg_enable  = 1'b1;
          cfg_class   = 2'($urandom_range(3));
          cfg_credits = 8'($urandom_range(8));
        end else if (ref_enable[q] != 0 && $urandom_range(99) < 30) begin
          cfg_valid  = 1'b1;
          cfg_qid    = QI'(q);
          cfg_enable = 1'b0;
        end
      end
      if (!cfg_valid)
        cfg_qid = QI'(pool[$urandom_range(23)]);

      // staging writes
      for (int k = 0; k < 3; k++) begin
        int room;
        q = pool[$urandom_range(23)];
        room = 4 - ref_staged[q];
        for (int j = 0; j < k; j++) begin
          if (stg_inc_valid[j] && int'(stg_inc_qid[j]) == q)
            room--;
        end
        if (ref_enable[q] != 0 && room > 0 && $urandom_range(99) < 50 &&
            !(cfg_valid && int'(cfg_qid) == q && cfg_enable)) begin
          stg_inc_valid[k] = 1'b1;
          stg_inc_qid[k]   = QI'(q);
        end
      end

      // credit return
      q = pool[$urandom_range(23)];
      if (ref_enable[q] != 0 && ref_credits[q] < ref_limit[q] && $urandom_range(99) < 50 &&
          !(cfg_valid && int'(cfg_qid) == q && cfg_enable)) begin
        crd_valid = 1'b1;
        crd_qid   = QI'(q);
        crd_value = 8'($urandom_range(ref_limit[q], ref_credits[q]));
      end

      // keep-alive, low for at least one cycle between two requests
      if (!ka_req && ka_idle && $urandom_range(99) < 5) begin
        ka_qid = QI'(pool[$urandom_range(23)]);
        ka_req = 1'b1;
        held   = 0;
      end else if (ka_req) begin
        held++;
        if (held > 60 && !ka_ack) begin
          ka_req = 1'b0;
        end
      end

      ka_idle = !ka_req;
      step();
    end
    pick_allow = 1'b1;
    ka_req     = 1'b0;
    run(4);
    begin
      int keepalives;
      keepalives = 0;
      foreach (log_ka[n])
        keepalives += int'(log_ka[n]);
      $display("  %0d picks, %0d of them keep-alive, %0d keep-alives refused", log_queue.size(), keepalives, refusals);
      if (refusals == 0)
        fail("no keep-alive refused in the random run");
    end
    quiesce();
  endtask

  // watchdog
  initial begin
    #200000;
    $display("ERROR watchdog expired at cycle %0d", cycle);
    $display("ARB TB FAIL (watchdog)");
    $finish;
  end

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      auto_stage[q]  = 1'b0;
      auto_credit[q] = 1'b0;
    end
    start_reset();
    test_plenty();
    test_last();
    test_wrr(0);
    test_wrr(30);
    test_half_rate();
    test_combine();
    test_credit_on_repick();
    test_keepalive();
    test_random(20000);
    start_reset();
    test_wrr(0);
    if (errors == 0)
      $display("ARB TB PASS");
    else
      $display("ARB TB FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
