// -----------------------------------------------------------------------------
// ka_tb.sv
// Unit testbench of the keep-alive unit
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module ka_tb;

  localparam int QUEUES = 512;
  localparam int QI     = $clog2(QUEUES);

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 test_en = 1'b0;
  logic [15:0]          prescale = 16'd899;
  logic                 prescale_wr = 1'b0;
  logic [27:0]          time_now;
  logic                 tx_valid = 1'b0;
  logic [5:0]           tx_ctrl = '0;
  logic                 ka_busy = 1'b0;
  logic                 ka_req;
  logic [QI-1:0]        ka_qid;
  logic                 ka_ack = 1'b0;
  logic                 ka_refuse = 1'b0;
  logic                 ka_event;
  logic                 ki_req = 1'b0;
  logic                 ki_write = 1'b0;
  logic [5:0]           ki_ctrl = '0;
  logic [27:0]          ki_wdata = '0;
  logic                 ki_ack;
  logic [27:0]          ki_rdata;
  logic [27:0]          ki_last;
  logic [QI:0]          ki_admin;
  logic                 adm_valid = 1'b0;
  logic [5:0]           adm_ctrl = '0;
  logic                 adm_enable = 1'b0;
  logic [QI-1:0]        adm_qid = '0;
  logic [63:0]          adm_enable_q;
  logic [63:0][QI-1:0]  adm_qid_q;
  logic [63:0][27:0]    last_tx;
  logic                 bist_mode = 1'b0;
  logic                 bist_rd = 1'b0;
  logic                 bist_wr = 1'b0;
  logic [7:0]           bist_addr = '0;
  logic [1:0]           bist_bg = '0;
  logic                 bist_fail;

  always #0.5555 clk = !clk;

  sqs_ka #(.QUEUES(QUEUES)) dut (.*);

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  int                   errors = 0;
  int                   cycle = 0;
  logic [27:0]          last_model     [64];
  logic [27:0]          interval_model [64];
  logic                 admin_valid_model [64];
  logic [QI-1:0]        admin_qid_model   [64];
  logic                 tx_pending = 1'b0;
  logic [5:0]           tx_pending_ctrl;
  logic                 ki_apply = 1'b0;
  logic                 ki_req_old = 1'b0;
  int                   requests [64];
  int                   events = 0;
  int                   acks = 0;
  int                   refusals = 0;
  int                   last_requested = -1;
  int                   repeats = 0;
  int                   request_cycle [64];
  int                   gap_max [64];
  int                   due_wait [64];
  int                   due_wait_limit = 4000;

  // dispatch model settings
  int                   ack_delay_max = 6;
  int                   busy_rise = 1;
  int                   busy_extra_max = 6;
  int                   traffic_pct = 0;
  int                   refuse_pct = 0;
  logic                 refuse_one = 1'b0;
  logic [QI-1:0]        refuse_qid = '0;
  logic                 inflight = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic due(input int ctrl);
    logic [27:0] elapsed;
    elapsed = time_now - last_model[ctrl];
    return (interval_model[ctrl] != 0) && admin_valid_model[ctrl] && (elapsed >= (interval_model[ctrl] >> 1));
  endfunction

  function automatic int ctrl_of_qid(input logic [QI-1:0] qid);
    for (int ctrl = 0; ctrl < 64; ctrl++)
      if (admin_valid_model[ctrl] && admin_qid_model[ctrl] == qid)
        return ctrl;
    return -1;
  endfunction

  task automatic clear_model();
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      last_model[ctrl]        = '0;
      admin_valid_model[ctrl] = 1'b0;
      admin_qid_model[ctrl]   = '0;
      due_wait[ctrl]          = 0;
    end
    tx_pending = 1'b0;
  endtask

  // Model updates happen on the edge, from the values seen before it.
  logic                 ka_req_seen = 1'b0;
  logic                 ka_req_ended = 1'b0;
  logic [QI-1:0]        ka_qid_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      clear_model();
      ka_req_seen  <= 1'b0;
      ka_req_ended <= 1'b0;
    end else begin
      if (tx_pending)
        last_model[tx_pending_ctrl] = time_now;
      tx_pending      = tx_valid;
      tx_pending_ctrl = tx_ctrl;

      if (adm_valid) begin
        admin_valid_model[adm_ctrl] = adm_enable;
        admin_qid_model[adm_ctrl]   = adm_qid;
      end

      // the macro write lands two edges after ki_req first shows
      if (ki_apply)
        interval_model[ki_ctrl] = ki_wdata;
      ki_apply   = ki_req & !ki_req_old & ki_write;
      ki_req_old = ki_req;

      if (ka_event)
        events++;

      if (ka_req & ka_ack)
        acks++;
      if (ka_req & ka_refuse)
        refusals++;

      // held until taken or refused, then low for at least one cycle
      if (ka_req_seen && !ka_req && !ka_ack && !ka_refuse)
        fail("ka_req fell without ka_ack or ka_refuse");
      if (ka_req_seen && ka_req && ka_qid != ka_qid_seen)
        fail("ka_qid changed while ka_req was held");
      if (ka_req_ended && ka_req)
        fail("ka_req not low for a cycle after a request ended");
      ka_req_seen  <= ka_req & !ka_ack & !ka_refuse;
      ka_req_ended <= ka_req & (ka_ack | ka_refuse);
      ka_qid_seen  <= ka_qid;
    end
  end

  // checks after each edge, on the state it produced
  logic ka_req_before = 1'b0;
  logic inflight_at_edge = 1'b0;
  int   pending_ctrl;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int ctrl = 0; ctrl < 64; ctrl++) begin
        if (last_tx[ctrl] !== last_model[ctrl])
          fail($sformatf("last_tx[%0d] = %0d, expected %0d", ctrl, last_tx[ctrl], last_model[ctrl]));
        if (adm_enable_q[ctrl] !== admin_valid_model[ctrl] || adm_qid_q[ctrl] !== admin_qid_model[ctrl])
          fail($sformatf("admin entry %0d differs: %0d/%0d vs model %0d/%0d", ctrl, adm_enable_q[ctrl], adm_qid_q[ctrl], admin_valid_model[ctrl], admin_qid_model[ctrl]));
      end

      if (ka_req && !ka_req_before) begin
        int ctrl;
        ctrl = ctrl_of_qid(ka_qid);
        if (ctrl < 0)
          fail($sformatf("request for queue %0d, no controller has it as admin queue", ka_qid));
        else begin
          requests[ctrl]++;
          if (ctrl == last_requested)
            repeats++;
          last_requested = ctrl;
          if (cycle - request_cycle[ctrl] > gap_max[ctrl])
            gap_max[ctrl] = cycle - request_cycle[ctrl];
          request_cycle[ctrl] = cycle;
          if (!due(ctrl))
            fail($sformatf("request for controller %0d that is not due (time %0d, last %0d, interval %0d)",
                           ctrl, time_now, last_model[ctrl], interval_model[ctrl]));
        end
        if (inflight_at_edge)
          fail("request raised while a keep-alive is in flight");
      end
      ka_req_before = ka_req;

      // liveness: a due controller is served within the limit
      pending_ctrl = ka_req ? ctrl_of_qid(ka_qid) : -1;
      for (int ctrl = 0; ctrl < 64; ctrl++) begin
        if (due(ctrl) && ctrl != pending_ctrl)
          due_wait[ctrl]++;
        else
          due_wait[ctrl] = 0;
        if (due_wait[ctrl] == due_wait_limit)
          fail($sformatf("controller %0d due for %0d cycles without a request", ctrl, due_wait_limit));
      end
    end else begin
      ka_req_before = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch model: ack, busy window, transmit in A4, background traffic
  // ---------------------------------------------------------------------------

  // A refusal is presented in the third cycle of the request, as the
  // arbiter's registered refusal is.
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && ka_req && !ka_ack && !ka_refuse &&
          ((refuse_one && ka_qid == refuse_qid) || $urandom_range(99) < refuse_pct)) begin
        repeat (2) @(negedge clk);
        if (!rst_n || !ka_req)
          continue;
        ka_refuse <= 1'b1;
        @(negedge clk);
        ka_refuse <= 1'b0;
      end else if (rst_n && ka_req && !ka_ack && !ka_refuse) begin
        int ctrl;
        repeat ($urandom_range(ack_delay_max)) @(negedge clk);
        if (!rst_n || !ka_req)
          continue;
        ctrl = ctrl_of_qid(ka_qid);
        ka_ack <= 1'b1;
        inflight <= 1'b1;
        @(negedge clk);
        ka_ack <= 1'b0;
        fork
          begin
            repeat (busy_rise - 1) @(negedge clk);
            ka_busy <= 1'b1;
          end
          begin
            repeat (2) @(negedge clk);
            tx_valid <= 1'b1;
            tx_ctrl  <= 6'(ctrl);
            @(negedge clk);
            tx_valid <= 1'b0;
          end
        join
        repeat ($urandom_range(busy_extra_max)) @(negedge clk);
        @(negedge clk);
        ka_busy  <= 1'b0;
        inflight <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && !inflight && traffic_pct > 0 && $urandom_range(99) < traffic_pct) begin
        tx_valid <= 1'b1;
        tx_ctrl  <= 6'($urandom_range(63));
        @(negedge clk);
        tx_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access tasks
  // ---------------------------------------------------------------------------

  task automatic interval_access(input logic write, input int ctrl, input logic [27:0] data, output logic [27:0] rdata);
    int wait_cycles;
    logic [27:0] last_before;
    logic [QI:0] admin_before;
    @(negedge clk);
    ki_req   <= 1'b1;
    ki_write <= write;
    ki_ctrl  <= 6'(ctrl);
    ki_wdata <= data;
    wait_cycles = 0;
    do begin
      last_before  = last_tx[ctrl];
      admin_before = {adm_enable_q[ctrl], adm_qid_q[ctrl]};
      @(negedge clk);
      wait_cycles++;
    end while (!ki_ack && wait_cycles < 20);
    if (!ki_ack)
      fail("ki_ack missing");
    rdata = ki_rdata;
    // the line is read one cycle before the acknowledge
    if (ki_last !== last_before)
      fail($sformatf("controller %0d ki_last %0h, expected %0h", ctrl, ki_last, last_before));
    if (ki_admin !== admin_before)
      fail($sformatf("controller %0d ki_admin %0h, expected %0h", ctrl, ki_admin, admin_before));
    ki_req <= 1'b0;
    @(negedge clk);
    if (ki_ack)
      fail("ki_ack longer than one cycle");
  endtask

  task automatic interval_write(input int ctrl, input logic [27:0] data);
    logic [27:0] unused;
    interval_access(1'b1, ctrl, data, unused);
  endtask

  task automatic interval_check(input int ctrl);
    logic [27:0] value;
    interval_access(1'b0, ctrl, '0, value);
    if (value !== interval_model[ctrl])
      fail($sformatf("interval %0d read %0h, expected %0h", ctrl, value, interval_model[ctrl]));
  endtask

  task automatic admin_write(input int ctrl, input logic valid, input int qid);
    @(negedge clk);
    adm_valid  <= 1'b1;
    adm_ctrl   <= 6'(ctrl);
    adm_enable <= valid;
    adm_qid    <= QI'(qid);
    @(negedge clk);
    adm_valid  <= 1'b0;
  endtask

  task automatic reset_unit(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_ticks(input int ticks);
    logic [27:0] start;
    start = time_now;
    while (28'(time_now - start) < ticks)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // The register block strobes prescale_wr in the first cycle of the value
  task automatic set_prescale(input int value);
    @(negedge clk);
    prescale    <= 16'(value);
    prescale_wr <= 1'b1;
    @(negedge clk);
    prescale_wr <= 1'b0;
  endtask

  // Every write restarts the count, the value already there included. The
  // first tick lands three edges after value + 1 cycles, then one every
  // value + 1 cycles. A write of 0 cancels no tick in flight, so 0 written
  // over 0 keeps a tick in every cycle.
  task automatic test_tick();
    int values [10] = '{0, 0, 4, 4, 37, 37, 5, 0, 0, 2};
    int old_value;
    int change;
    int since;
    bit ticked;
    bit expected;
    logic [27:0] previous;
    old_value = int'(prescale);
    foreach (values[i]) begin
      @(negedge clk);
      prescale    <= 16'(values[i]);
      prescale_wr <= 1'b1;
      change = cycle;
      previous = time_now;
      for (int n = 0; n < 5 * (values[i] + 1) + 3 + 3 * i; n++) begin
        @(negedge clk);
        prescale_wr <= 1'b0;
        ticked = (time_now != previous);
        if (ticked && time_now != previous + 1)
          fail("time_now skipped a value");
        previous = time_now;
        since = cycle - change;
        if (values[i] != 0)
          expected = (since >= values[i] + 3) && ((since - values[i] - 3) % (values[i] + 1) == 0);
        else
          expected = (since >= 3) || (old_value == 0) || ticked;
        if (ticked != expected)
          fail($sformatf("tick %0d, expected %0d, %0d cycles after prescale %0d was written over %0d",
                         ticked, expected, since, values[i], old_value));
      end
      old_value = values[i];
    end
  endtask

  task automatic test_tables();
    for (int ctrl = 0; ctrl < 64; ctrl++)
      admin_write(ctrl, ctrl[0], 3 * ctrl + 7);
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      tx_valid <= ($urandom_range(2) != 0);
      tx_ctrl  <= 6'($urandom_range(63));
    end
    @(negedge clk);
    tx_valid <= 1'b0;
    admin_write(5, 1'b1, 0);
    admin_write(63, 1'b0, 511);
    for (int ctrl = 0; ctrl < 64; ctrl++)
      admin_write(ctrl, 1'b0, 0);
  endtask

  task automatic test_interval();
    for (int ctrl = 0; ctrl < 64; ctrl++)
      interval_write(ctrl, 28'(ctrl * 32'h0123457 + 1));
    for (int ctrl = 63; ctrl >= 0; ctrl--)
      interval_check(ctrl);
    for (int ctrl = 0; ctrl < 64; ctrl++)
      interval_write(ctrl, '0);
    interval_check(17);
  endtask

  // one controller, one tick per scan round: about one request per half interval
  task automatic test_single();
    int base;
    set_prescale(63);
    interval_write(9, 28'd20);
    admin_write(9, 1'b1, 300);
    base = requests[9];
    wait_ticks(100);
    if (requests[9] - base < 8 || requests[9] - base > 11)
      fail($sformatf("controller 9 got %0d keep-alives in 100 ticks, expected about 10", requests[9] - base));
    interval_write(9, 28'd0);
    base = requests[9];
    wait_ticks(40);
    if (requests[9] != base)
      fail("keep-alive with interval 0");
    interval_write(9, 28'd20);
    admin_write(9, 1'b0, 300);
    base = requests[9];
    wait_ticks(40);
    if (requests[9] != base)
      fail("keep-alive with admin entry invalid");
  endtask

  // A lone due controller is served within a scan round, which register
  // reads stretch by one cycle each.
  task automatic test_prompt();
    int base;
    logic [27:0] start;
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      interval_write(ctrl, '0);
      admin_write(ctrl, 1'b0, 0);
    end
    set_prescale(199);
    admin_write(21, 1'b1, 121);
    interval_write(21, 28'd2);
    due_wait_limit = 100;
    base = requests[21];
    start = time_now;
    while (28'(time_now - start) < 60)
      interval_check(5);
    if (requests[21] - base < 50)
      fail($sformatf("controller 21 got %0d keep-alives in 60 ticks with interval 2", requests[21] - base));
    due_wait_limit = 4000;
    interval_write(21, '0);
  endtask

  // admin entries rewritten under a due controller
  task automatic test_admin_change();
    set_prescale(0);
    interval_write(30, 28'd2);
    for (int i = 0; i < 300; i++) begin
      admin_write(30, 1'($urandom_range(1)), (i % 2) ? 130 : 230);
      repeat ($urandom_range(70)) @(negedge clk);
    end
    admin_write(30, 1'b0, 0);
    interval_write(30, '0);
  endtask

  // many controllers  // many controllers, random dispatch traffic, random ack and busy timing
  task automatic test_random(input int rounds);
    int total;
    set_prescale(1);
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      admin_write(ctrl, 1'b1, 64 + ctrl);
      interval_write(ctrl, 28'($urandom_range(40, 300)));
    end
    traffic_pct = 30;
    for (int round = 0; round < rounds; round++) begin
      busy_rise      = $urandom_range(1, 3);
      busy_extra_max = $urandom_range(0, 40);
      ack_delay_max  = $urandom_range(0, 8);
      refuse_pct     = $urandom_range(0, 1) * $urandom_range(0, 40);
      repeat (400) @(negedge clk);
      interval_write($urandom_range(63), 28'($urandom_range(0, 300)));
      begin
        int ctrl;
        ctrl = $urandom_range(63);
        admin_write(ctrl, 1'($urandom_range(1)), 64 + ctrl);
      end
    end
    traffic_pct = 0;
    refuse_pct  = 0;
    total = total_requests();
    if (total < 100)
      fail($sformatf("only %0d keep-alives in the random run", total));
    $display("random run: %0d requests, %0d events, %0d refused", total, events, refusals);
  endtask

  // due controller whose interval is cleared or whose controller transmits
  task automatic test_refresh();
    int base;
    set_prescale(0);
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      interval_write(ctrl, '0);
      admin_write(ctrl, 1'b0, 0);
    end
    admin_write(40, 1'b1, 200);
    interval_write(40, 28'd2000);
    // keep it fresh by dispatching to it more often than half the interval
    base = requests[40];
    for (int i = 0; i < 20; i++) begin
      repeat (300) @(negedge clk);
      tx_valid <= 1'b1;
      tx_ctrl  <= 6'd40;
      @(negedge clk);
      tx_valid <= 1'b0;
    end
    if (requests[40] != base)
      fail("keep-alive for a controller refreshed by dispatch");
    wait_ticks(1100);
    if (requests[40] == base)
      fail("no keep-alive after the refresh stopped");
  endtask

  task automatic clear_controllers();
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      interval_write(ctrl, '0);
      admin_write(ctrl, 1'b0, 0);
    end
  endtask

  function automatic void clear_gaps();
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      request_cycle[ctrl] = cycle;
      gap_max[ctrl]       = 0;
    end
  endfunction

  // A controller whose requests are always refused (its admin queue has no
  // credit) holds back no other controller, and is raised again each scan
  // loop.
  task automatic test_blocked();
    int base_a;
    int base_b;
    int base_refused;
    int acks_before;
    set_prescale(3);
    clear_controllers();
    admin_write(10, 1'b1, 110);
    interval_write(10, 28'd8);
    admin_write(50, 1'b1, 150);
    interval_write(50, 28'd8);
    refuse_qid = QI'(110);
    refuse_one = 1'b1;
    repeat (200) @(negedge clk);
    base_a       = requests[10];
    base_b       = requests[50];
    base_refused = refusals;
    acks_before  = acks;
    clear_gaps();
    repeat (3000) @(negedge clk);
    refuse_one = 1'b0;
    if (requests[50] - base_b < 25)
      fail($sformatf("controller 50 got %0d keep-alives in 3000 cycles beside a refused controller", requests[50] - base_b));
    if (requests[10] - base_a < 25 || refusals - base_refused != requests[10] - base_a)
      fail($sformatf("controller 10 raised %0d requests and %0d were refused in 3000 cycles",
                     requests[10] - base_a, refusals - base_refused));
    if (acks - acks_before != requests[50] - base_b)
      fail("keep-alives taken other than those of controller 50");
    if (gap_max[10] > 120 || gap_max[50] > 120)
      fail($sformatf("request gaps of %0d and %0d cycles, expected about a scan loop", gap_max[10], gap_max[50]));
    $display("blocked controller: %0d refused, %0d taken beside it", requests[10] - base_a, requests[50] - base_b);
    clear_controllers();
  endtask

  // Two controllers always due, five apart: the raised request cancels the
  // visits behind it and the scan goes on after the raising controller, so
  // both are served in turn.
  task automatic test_adjacent();
    int base_32;
    int base_37;
    int repeats_before;
    set_prescale(0);
    clear_controllers();
    admin_write(32, 1'b1, 132);
    interval_write(32, 28'd1);
    admin_write(37, 1'b1, 137);
    interval_write(37, 28'd1);
    repeat (200) @(negedge clk);
    base_32 = requests[32];
    base_37 = requests[37];
    repeats_before = repeats;
    repeat (4000) @(negedge clk);
    if (requests[32] - base_32 < 30 || requests[37] - base_37 < 30)
      fail($sformatf("controllers 32 and 37 got %0d and %0d keep-alives in 4000 cycles",
                     requests[32] - base_32, requests[37] - base_37));
    if (repeats != repeats_before)
      fail("one of two due controllers served twice in a row");
    $display("adjacent controllers: %0d and %0d keep-alives", requests[32] - base_32, requests[37] - base_37);
    clear_controllers();
  endtask

  // An interval access to another controller costs the scanner one cycle
  // and an admin write none, at whatever phase of the loop of a controller
  // that is always due.
  task automatic test_write_phase();
    int period;
    int first;
    set_prescale(0);
    clear_controllers();
    ack_delay_max  = 0;
    busy_extra_max = 0;
    busy_rise      = 1;
    admin_write(20, 1'b1, 120);
    interval_write(20, 28'd1);
    repeat (300) @(negedge clk);
    clear_gaps();
    repeat (600) @(negedge clk);
    period = gap_max[20];
    first  = requests[20];
    for (int offset = 0; offset < period + 3; offset++) begin
      wait_request(20);
      repeat (offset) @(negedge clk);
      interval_write(45, '0);
    end
    wait_request(20);
    if (gap_max[20] != period + 1)
      fail($sformatf("loop of %0d cycles with interval writes, %0d without", gap_max[20], period));
    clear_gaps();
    for (int offset = 0; offset < period + 3; offset++) begin
      wait_request(20);
      repeat (offset) @(negedge clk);
      admin_write(45, 1'b0, 0);
    end
    wait_request(20);
    if (gap_max[20] != period)
      fail($sformatf("loop of %0d cycles with admin writes, %0d without", gap_max[20], period));
    $display("write phases: loop of %0d cycles, %0d keep-alives", period, requests[20] - first);
    ack_delay_max  = 6;
    busy_extra_max = 6;
    clear_controllers();
  endtask

  task automatic wait_request(input int ctrl);
    int count;
    count = requests[ctrl];
    while (requests[ctrl] == count)
      @(negedge clk);
  endtask

  function automatic int total_requests();
    int total;
    total = 0;
    foreach (requests[ctrl])
      total += requests[ctrl];
    return total;
  endfunction

  task automatic test_bist();
    int base;
    set_prescale(0);
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      admin_write(ctrl, 1'b1, ctrl);
      interval_write(ctrl, 28'd2);
    end
    @(negedge clk);
    bist_mode <= 1'b1;
    repeat (20) @(negedge clk);
    base = total_requests();
    for (int addr = 0; addr < 256; addr++) begin
      @(negedge clk);
      bist_wr   <= 1'b1;
      bist_addr <= 8'(addr);
      bist_bg   <= 2'b01;
    end
    @(negedge clk);
    bist_wr <= 1'b0;
    for (int addr = 0; addr < 66; addr++) begin
      @(negedge clk);
      bist_rd   <= 1'b1;
      bist_addr <= 8'(addr);
      bist_bg   <= (addr == 33) ? 2'b10 : 2'b01;
    end
    @(negedge clk);
    bist_rd <= 1'b0;
    repeat (4) @(negedge clk);
    if (total_requests() != base)
      fail("request during BIST");
    bist_mode <= 1'b0;
    for (int ctrl = 0; ctrl < 64; ctrl++)
      interval_model[ctrl] = 28'h5555555;
    interval_check(12);
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      admin_write(ctrl, 1'b0, 0);
      interval_write(ctrl, '0);
    end
  endtask

  int bist_fail_count = 0;
  always @(posedge clk)
    inflight_at_edge <= inflight;

  always @(posedge clk)
    if (bist_fail)
      bist_fail_count <= bist_fail_count + 1;

  task automatic test_reset();
    set_prescale(0);
    admin_write(3, 1'b1, 77);
    interval_write(3, 28'd2);
    ack_delay_max = 30;
    wait (ka_req);
    @(negedge clk);
    reset_unit(16);
    @(negedge clk);
    if (ka_req || time_now != 0 || adm_enable_q != 0 || last_tx != '0 || ki_ack)
      fail("state not cleared by reset");
    ack_delay_max = 6;
    // first cycle after reset: an interval read still answers
    interval_check(3);
  endtask

  initial begin
    foreach (requests[i]) begin
      requests[i]      = 0;
      request_cycle[i] = 0;
      gap_max[i]       = 0;
    end
    foreach (interval_model[i])
      interval_model[i] = 'x;
    clear_model();
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;
    if ((^{time_now, ka_req, ka_qid, ka_event, ki_ack, ki_rdata, adm_enable_q, adm_qid_q, last_tx, bist_fail}) === 1'bx)
      fail("an output is unknown after reset");
    repeat (5) @(negedge clk);

    test_interval();
    test_tick();
    test_tables();
    test_single();
    test_refresh();
    test_random(30);
    test_prompt();
    test_admin_change();
    test_blocked();
    test_adjacent();
    test_write_phase();
    test_bist();
    if (bist_fail_count != 1)
      fail($sformatf("bist_fail pulsed %0d times, expected once", bist_fail_count));
    repeat (10) @(negedge clk);
    if (events != acks)
      fail($sformatf("%0d ka_event pulses for %0d acks", events, acks));
    if (total_requests() != acks + refusals)
      fail($sformatf("%0d requests, %0d taken and %0d refused", total_requests(), acks, refusals));
    test_reset();

    repeat (50) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
