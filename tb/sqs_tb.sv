// -----------------------------------------------------------------------------
// sqs_tb.sv
// Self-checking testbench of the queue scheduler
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sqs_tb;

  import sqs_ref::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int RESET_CORE_CYCLES  = 16;
  localparam int RESET_CSR_CYCLES   = 4;
  localparam int RESET_TAP_CYCLES   = 2;
  localparam int RESET_TAKES        = 4;    // edges sampling rst_n low, the first included, until ports are quiet
  localparam int RESET_LEAVES       = 4;    // edges sampling rst_n high that still see reset values
  localparam int READY_AFTER_RESET  = 8;
  localparam int CSR_RESPONSE_BOUND = 16;
  localparam int CSR_READY_BOUND    = 16;
  localparam int CREDIT_BOUND       = 6;
  localparam int PICK_TO_PORT       = 5;    // winner in A0 to dsp_tvalid: A1 to A4 and the port register
  localparam int REFILL_AFTER_PICK  = 4;    // winner in A0 to rf_valid, issued in A4
  localparam int KEEPALIVE_TO_PORT  = 5;    // keep-alive winner in A0 to ka_valid: A1 to A4 and the ka_ register
  localparam int KEEPALIVE_CLASS_WRITE = 8; // stg_ beat to ka_valid of a keep-alive whose A0 ends at that beat's write
  localparam int KEEPALIVE_CLASS_LEAD  = 8; // cycles before dsp_tready rises in which that beat may be placed
  localparam int KEEPALIVE_CLASS_SLOT  = 6; // slot of its group taken by the admin or high queue
  localparam int KEEPALIVE_SLOT_FILL   = 60;  // cycles of high queue staging into the full FIFO
  localparam int KEEPALIVE_SLOT_SETTLE = 200; // cycles for the keep-alive to wait at the full FIFO
  localparam int KEEPALIVE_SLOT_WATCH  = 8;   // cycles recorded after ka_valid rises
  localparam int CREDIT_TO_PORT     = 11;   // cpl_ beat to dsp_tvalid of an idle queue: C0 to C5, then PICK_TO_PORT
  localparam int STAGE_TO_PORT      = 10;   // stg_ beat to dsp_tvalid of an idle queue: S0 to S2, flags, then PICK_TO_PORT
  localparam int STAGE_WRITE_BEAT   = 6;    // stg_ beat to the dsp_ beat whose A2 read meets that descriptor's S2
  localparam int WALK_BOUND         = 64;   // cycles for the commands of one queue alone to leave
  localparam int WALK_QUIET         = 6;    // cycles in which a pick made twice would reach dsp_
  localparam int PAIR_PLACES        = 7;    // filler entries ahead of a buffered pair, 0 to 6
  localparam int PAIR_READERS       = 44;   // queues whose picks hold one bank during a pair window
  localparam int RACE_OFFSETS       = 40;   // dsp_tready release offsets swept against a partner's disable
  localparam int RACE_DEPTH         = 31;   // partner limit, above a full output FIFO and four staged
  localparam int RACE_SETTLE        = 16;   // cycles without a partner refill before the stall is taken as held
  localparam int BUFFER_ENTRIES     = 8;
  localparam int BUFFER_READY_FREE  = 4;    // free entries after an edge that set stg_tready for the next cycle
  localparam int READY_WINDOW       = 20000;
  localparam int BIST_BOUND         = 20000;
  localparam int MAP_FILL           = 27;   // a controller value that no BIST background writes
  localparam int UPDATE_STOP_CYCLES = 140;  // trst_n after the start, in clk cycles
  localparam int STATUS_TRIALS      = 7;
  localparam real STATUS_FIRST_OFFSET = -10.0;  // clk cycles from rst_n first sampled low to the swept capture
  localparam real STATUS_OFFSET_STEP  = 16.0;
  localparam int CSR_TIMEOUT        = 2000;
  localparam int IDCODE_VALUE       = 'h1535_1001;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real      period_ns = 1.111;
  realtime  clk_low   = 0.555;
  realtime  clk_high  = 0.556;
  logic     clk       = 1'b0;
  logic     clk_csr   = 1'b0;
  logic     tck       = 1'b0;
  longint   cycle     = 0;
  realtime  clk_first_edge = 0.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high = period_ns / 2.0;
      clk_low  = period_ns - clk_high;
    end
    forever begin
      #(clk_low);
      clk     = 1'b1;
      if (clk_first_edge == 0.0)
        clk_first_edge = $realtime;
      clk_csr = ~clk_csr;
      #(clk_high);
      clk     = 1'b0;
    end
  end

  // The TAP clock starts at an odd phase, so its edges drift across clk.
  // Runs may stretch either phase.
  realtime  tck_half_low  = 20.0;
  realtime  tck_half_high = 20.0;
  bit       tck_random    = 1'b0;  // each half period 18 to 27 clk periods

  initial begin
    #(7.3);
    forever begin
      if (tck_random) begin
        tck_half_low  = $urandom_range(27, 18) * period_ns;
        tck_half_high = $urandom_range(27, 18) * period_ns;
      end
      #(tck ? tck_half_high : tck_half_low);
      tck = ~tck;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n       = 1'b0;
  logic         rst_csr_n   = 1'b0;
  logic         trst_n      = 1'b1;
  logic         tms         = 1'b1;
  logic         tdi         = 1'b0;
  logic         tdo;
  logic         stg_tvalid  = 1'b0;
  logic         stg_tready;
  logic [127:0] stg_tdata   = '0;
  logic [9:0]   stg_tuser   = '0;
  logic         rf_valid;
  logic [9:0]   rf_qid;
  logic         dsp_tvalid;
  logic         dsp_tready  = 1'b0;
  logic [127:0] dsp_tdata;
  logic [25:0]  dsp_tuser;
  logic         ka_valid;
  logic         ka_ready    = 1'b0;
  logic [5:0]   ka_ctrl;
  logic [9:0]   ka_qid;
  logic [7:0]   ka_tail;
  logic         cpl_tvalid  = 1'b0;
  logic         cpl_tready;
  logic [127:0] cpl_tdata   = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [15:0]  csr_awaddr  = '0;
  logic         csr_wvalid  = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata   = '0;
  logic [3:0]   csr_wstrb   = '0;
  logic         csr_bvalid;
  logic         csr_bready  = 1'b0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [15:0]  csr_araddr  = '0;
  logic         csr_rvalid;
  logic         csr_rready  = 1'b0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  sqs dut (
    .clk         (clk),
    .clk_csr     (clk_csr),
    .tck         (tck),
    .rst_n       (rst_n),
    .rst_csr_n   (rst_csr_n),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .stg_tvalid  (stg_tvalid),
    .stg_tready  (stg_tready),
    .stg_tdata   (stg_tdata),
    .stg_tuser   (stg_tuser),
    .rf_valid    (rf_valid),
    .rf_qid      (rf_qid),
    .dsp_tvalid  (dsp_tvalid),
    .dsp_tready  (dsp_tready),
    .dsp_tdata   (dsp_tdata),
    .dsp_tuser   (dsp_tuser),
    .ka_valid    (ka_valid),
    .ka_ready    (ka_ready),
    .ka_ctrl     (ka_ctrl),
    .ka_qid      (ka_qid),
    .ka_tail     (ka_tail),
    .cpl_tvalid  (cpl_tvalid),
    .cpl_tready  (cpl_tready),
    .cpl_tdata   (cpl_tdata),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    int qid;
    int gap;
  } stage_item_t;

  typedef struct {
    longint       due;
    logic [127:0] entry;
  } cpl_item_t;

  sqs_model     model;
  string        test_name   = "";
  int           seed        = 1;
  int           queues      = 512;
  bit           checks_on   = 1'b0;

  // staging master
  int           stage_mode     = 0;     // 0 idle, 1 list, 2 automatic
  stage_item_t  stage_list[$];
  int           stage_queues[$];
  int           stage_rate     = 1000;  // per mille of cycles offered
  int           stage_index    = 0;
  int           stage_bad_rate = 0;     // per mille of descriptors sent to a queue that must drop or may drop
  int           stage_priority = -1;    // queue served every stage_period cycles first
  int           stage_period   = 2;
  int           stage_gap      = 0;
  bit           stage_taken    = 1'b0;
  longint       stage_sequence = 0;

  // remote controller and completion master
  bit           remote_on       = 1'b0;
  int           remote_delay    = 16;
  int           remote_jitter   = 0;
  int           remote_coalesce = 0;    // per mille of completions folded into the next
  int           remote_bad_rate = 0;    // per mille of extra completions that must drop
  int           remote_hold[$];         // queues whose completions are held back
  int           remote_last_head[int];
  bit           remote_open[int];
  longint       remote_open_since[int];
  cpl_item_t    cpl_list[$];
  longint       cpl_last_due   = 0;
  bit           cpl_taken      = 1'b0;

  // slave readies
  int           dsp_ready_rate = 1000;
  int           ka_ready_rate  = 1000;
  bit           ka_ready_hold  = 1'b0;

  // observations
  longint       dsp_beats      = 0;
  longint       cpl_beats      = 0;
  longint       ka_beats       = 0;
  longint       stg_beats      = 0;
  longint       stg_stalls     = 0;
  longint       cpl_stalls     = 0;
  longint       last_activity  = 0;
  int           dsp_order[$];           // queue of each dispatch while recording
  bit           record_order   = 1'b0;
  int           urgent_watch   = -1;    // urgent queue whose beats are timed while recording
  int           read_bank[longint];     // staging bank read for each dsp_ beat, by cycle
  longint       urgent_staged[$];       // stg_ cycle of each beat of the watched queue
  longint       urgent_sent[$];
  int           urgent_bank[$];
  longint       dsp_last_cycle[int];
  longint       ka_rise_cycle[$];
  int           ka_rise_ctrl[$];
  longint       cpl_taken_cycle[$];
  int           cpl_taken_qid[$];
  longint       dsp_first_valid[int];   // first cycle dsp_tvalid showed a queue, per wait
  longint       aw_taken_cycle = -1;    // AXI4-Lite handshakes, by the clk edge that took them
  longint       w_taken_cycle  = -1;
  longint       b_taken_cycle  = -1;
  longint       ar_taken_cycle = -1;
  longint       r_taken_cycle  = -1;
  int           csr_edge_parity = 1;    // parity of the clk edges that are clk_csr rising edges
  bit           refill_record  = 1'b0;
  longint       refill_cycle[$];        // rf_valid pulses while recording
  int           refill_qid[$];
  longint       beat_cycle[$];          // stg_ beats while recording
  int           beat_qid[$];
  bit           pick_record    = 1'b0;
  int           pick_qid[$];            // dsp_ and ka_ beats while recording, in port order
  bit           pick_keepalive[$];
  int           pick_slot[$];
  int           pick_entry[$];
  logic [127:0] pick_data[$];

  // write buffer drain model
  typedef struct {
    int id;
    int qid;
    int bank;
  } drain_item_t;

  typedef struct {
    longint      due;
    drain_item_t item;
  } drain_arrival_t;

  bit             drain_watch    = 1'b0;
  int             drain_timed    = -1;    // urgent queue whose every pick is timed
  int             drain_next_id  = 0;
  drain_arrival_t drain_arrivals[$];      // descriptors on their way to S2, by the edge ending S2
  drain_item_t    drain_buffer[$];        // oldest first
  int             drain_first    = -1;    // entries tried at the next edge
  int             drain_second   = -1;
  bit             drain_follows  = 1'b0;
  int             drain_read[longint];    // bank read by A2, by edge
  longint         drain_written[int];     // edge that writes each descriptor
  int             drain_owned[1024][$];   // descriptors of each queue not yet dispatched
  longint         drain_timed_writes[$];
  longint         drain_timed_sent[$];
  int             drain_entered  = 0;
  int             drain_peak     = 0;

  // stg_tready against the free entries of the drain model
  bit             ready_watch    = 1'b0;
  logic           ready_seen[longint];    // stg_tready in the cycle after each edge
  int             ready_checked  = 0;
  int             ready_low      = 0;
  int             ready_wrong    = 0;
  int             ready_occupied[9];      // edges by entries held after them

  // port history for the handshake rules
  logic         dsp_hold       = 1'b0;
  logic [127:0] dsp_data_hold;
  logic [25:0]  dsp_user_hold;
  logic         ka_hold        = 1'b0;
  logic [23:0]  ka_value_hold;
  logic         b_hold         = 1'b0;
  logic [1:0]   b_resp_hold;
  logic         r_hold         = 1'b0;
  logic         aw_open        = 1'b0;
  logic         w_open         = 1'b0;
  logic         ar_open        = 1'b0;
  logic [33:0]  r_value_hold;
  logic         dsp_valid_last = 1'b0;
  logic         ka_valid_last  = 1'b0;
  logic         ka_taken_last  = 1'b0;
  logic [9:0]   dsp_queue_last = '0;

  // reset tracking
  int           core_low_edges  = 0;
  int           core_high_edges = 100;
  int           csr_low_edges   = 0;
  int           csr_high_edges  = 100;
  bit           core_blank      = 1'b1;
  bit           csr_abort       = 1'b0;
  bit           csr_busy        = 1'b0;
  int           csr_ready_delay = 0;
  int           sweep_outcome[string];
  int           csr_fixed_delay = -1;
  bit           csr_bound_check = 1'b1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Messages go through one class method, because Verilator copies every
  // task and function body into each caller and the bench has many callers.
  class bench_log;
    static int errors = 0;

    static function void fail(string message, longint now);
      errors++;
      if (errors <= 30)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction
  endclass

  function automatic void fail(string message);
    bench_log::fail(message, cycle);
  endfunction

  // errors of models that a later init_block replaced
  int retired_errors = 0;

  function automatic int total_errors();
    return bench_log::errors + retired_errors + ((model != null) ? model.errors : 0);
  endfunction

  function automatic bit chance(int per_mille);
    return ($urandom_range(999, 0) < per_mille);
  endfunction

  // ==========================================================================
  // Descriptors and completion entries
  // ==========================================================================

  function automatic logic [127:0] make_descriptor(int qid);
    logic [127:0] data;
    data[31:0]   = 32'(stage_sequence);
    data[41:32]  = 10'(qid);
    data[63:42]  = 22'($urandom);
    data[95:64]  = $urandom;
    data[127:96] = $urandom;
    stage_sequence++;
    return data;
  endfunction

  function automatic logic [127:0] make_completion(int sqid, int head);
    logic [127:0] entry;
    entry[31:0]   = $urandom;
    entry[63:32]  = 32'h0;
    entry[79:64]  = 16'(head);
    entry[95:80]  = 16'(sqid);
    entry[111:96] = 16'($urandom);
    entry[127:112] = 16'h0001;
    return entry;
  endfunction

  function automatic void push_completion(int sqid, int head, int delay);
    cpl_item_t item;
    item.due = cycle + delay;
    if (item.due < cpl_last_due)
      item.due = cpl_last_due;
    cpl_last_due = item.due;
    item.entry = make_completion(sqid, head);
    cpl_list.push_back(item);
  endfunction

  // A remote controller fetches in order and reports the head after the
  // command it finished, sometimes folding several commands into one entry.
  function automatic void remote_command(int qid, int entry);
    int size;
    int head;
    if (!remote_on || qid >= queues)
      return;
    // The head covers only entries received without a gap.
    size = model.queue[qid].head_limit + 1;
    head = model.queue[qid].tail_known ? model.queue[qid].tail % size : (entry + 1) % size;
    remote_last_head[qid] = head;
    remote_open[qid] = 1'b1;
    foreach (remote_hold[i])
      if (remote_hold[i] == qid)
        return;
    if (chance(remote_coalesce)) begin
      if (!remote_open_since.exists(qid) || !remote_open[qid])
        remote_open_since[qid] = cycle;
      return;
    end
    push_completion(qid, head, remote_delay + ((remote_jitter > 0) ? $urandom_range(remote_jitter, 0) : 0));
    remote_open[qid] = 1'b0;
    remote_open_since[qid] = cycle;
  endfunction

  function automatic void remote_flush(int qid);
    if (remote_open.exists(qid) && remote_open[qid]) begin
      push_completion(qid, remote_last_head[qid], 1);
      remote_open[qid] = 1'b0;
    end
  endfunction

  function automatic void remote_flush_all();
    foreach (remote_open[qid])
      remote_flush(qid);
  endfunction

  // A controller folds completions only for a while, so a queue whose
  // credits ran out still gets its head back.
  function automatic void remote_flush_stale();
    bit held;
    foreach (remote_open[qid])
      if (remote_open[qid] && cycle - remote_open_since[qid] > 64) begin
        held = 1'b0;
        foreach (remote_hold[i])
          if (remote_hold[i] == qid)
            held = 1'b1;
        if (!held)
          remote_flush(qid);
      end
  endfunction

  function automatic void remote_release(int qid);
    foreach (remote_hold[i])
      if (remote_hold[i] == qid) begin
        remote_hold.delete(i);
        break;
      end
    remote_flush(qid);
  endfunction

  // Entries waiting for a queue that is being disabled are withdrawn, except
  // the beat already presented.
  function automatic void remote_purge(int qid);
    cpl_item_t kept[$];
    foreach (cpl_list[i])
      if (int'(cpl_list[i].entry[95:80]) != qid)
        kept.push_back(cpl_list[i]);
    cpl_list = kept;
    remote_open[qid] = 1'b0;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (model != null)
      model.now = cycle;

    // reset windows
    if (!rst_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else
      core_high_edges++;
    core_blank = !rst_n || core_high_edges <= RESET_LEAVES;
    check_core_reset_ports();

    // handshakes
    if (checks_on && !core_blank && model != null) begin
      if (rf_valid) begin
        if (refill_record) begin
          refill_cycle.push_back(cycle);
          refill_qid.push_back(int'(rf_qid));
        end
        if (drain_watch)
          drain_note_read(int'(rf_qid));
        model.refill(int'(rf_qid));
      end
      if (dsp_tvalid && dsp_tready)
        take_dispatch();
      if (ka_valid && ka_ready)
        take_keepalive();
      if (stg_tvalid && stg_tready) begin
        if (refill_record) begin
          beat_cycle.push_back(cycle);
          beat_qid.push_back(int'(stg_tuser));
        end
        if (drain_watch)
          drain_note_beat(int'(stg_tuser));
        model.stage(int'(stg_tuser), stg_tdata);
        stg_beats++;
        last_activity = cycle;
      end
      if (stg_tvalid && !stg_tready)
        stg_stalls++;
      if (cpl_tvalid && cpl_tready) begin
        void'(model.completion(cpl_tdata));
        cpl_beats++;
        cpl_taken_cycle.push_back(cycle);
        cpl_taken_qid.push_back(int'(cpl_tdata[95:80]));
        last_activity = cycle;
      end
      if (!cpl_tready)
        cpl_stalls++;
      if (dsp_tvalid && (!dsp_valid_last || dsp_queue_last != dsp_tuser[9:0]))
        if (!dsp_first_valid.exists(int'(dsp_tuser[9:0])))
          dsp_first_valid[int'(dsp_tuser[9:0])] = cycle;
      if (ka_valid && (!ka_valid_last || ka_taken_last)) begin
        ka_rise_cycle.push_back(cycle);
        ka_rise_ctrl.push_back(int'(ka_ctrl));
      end
      if (drain_watch && ready_watch)
        ready_seen[cycle] = stg_tready;
      if (drain_watch)
        drain_step(cycle - 2);
    end
    ka_valid_last = ka_valid;
    ka_taken_last = ka_valid && ka_ready;
    stage_taken = stg_tvalid && stg_tready;
    cpl_taken   = cpl_tvalid && cpl_tready;
    check_stream_rules();
    dsp_valid_last = dsp_tvalid;
    dsp_queue_last = dsp_tuser[9:0];

    // bridge side on the coincident clk_csr edge
    if (clk_csr) begin
      csr_edge_parity = int'(cycle % 2);
      check_csr_ports();
    end
  end

  task automatic take_dispatch();
    int qid;
    int slot;
    int entry;
    longint staged_at;
    qid   = int'(dsp_tuser[9:0]);
    slot  = int'(dsp_tuser[17:16]);
    entry = int'(dsp_tuser[25:18]);
    staged_at = (qid < queues && model.queue[qid].pending.size() > 0) ? model.queue[qid].pending[0].cycle : -1;
    model.dispatch(qid, int'(dsp_tuser[15:10]), slot, entry, dsp_tdata);
    dsp_beats++;
    dsp_last_cycle[qid] = cycle;
    last_activity = cycle;
    if (record_order)
      dsp_order.push_back(qid);
    if (pick_record) begin
      pick_qid.push_back(qid);
      pick_keepalive.push_back(1'b0);
      pick_slot.push_back(slot);
      pick_entry.push_back(entry);
      pick_data.push_back(dsp_tdata);
    end
    if (record_order && urgent_watch >= 0) begin
      read_bank[cycle] = (qid / 64 + slot) % (queues / 64);
      if (qid == urgent_watch) begin
        urgent_staged.push_back(staged_at);
        urgent_sent.push_back(cycle);
        urgent_bank.push_back(read_bank[cycle]);
      end
    end
    remote_command(qid, entry);
  endtask

  task automatic take_keepalive();
    model.keepalive(int'(ka_ctrl), int'(ka_qid), int'(ka_tail));
    if (pick_record) begin
      pick_qid.push_back(int'(ka_qid));
      pick_keepalive.push_back(1'b1);
      pick_slot.push_back(-1);
      pick_entry.push_back(int'(ka_tail));
      pick_data.push_back('0);
    end
    ka_beats++;
    last_activity = cycle;
    remote_command(int'(ka_qid), int'(ka_tail));
  endtask

  // valid and data held while ready is low
  task automatic check_stream_rules();
    if (checks_on && !core_blank) begin
      if (dsp_hold) begin
        if (!dsp_tvalid)
          fail("dsp_tvalid fell before its beat was taken");
        else if (dsp_tdata !== dsp_data_hold || dsp_tuser !== dsp_user_hold)
          fail("dsp_ beat changed while dsp_tready was low");
      end
      if (ka_hold) begin
        if (!ka_valid)
          fail("ka_valid fell before its request was taken");
        else if ({ka_ctrl, ka_qid, ka_tail} !== ka_value_hold)
          fail("ka_ request changed while ka_ready was low");
      end
      if (dsp_tvalid && $isunknown({dsp_tdata, dsp_tuser}))
        fail("dsp_ beat has unknown bits");
      if (ka_valid && $isunknown({ka_ctrl, ka_qid, ka_tail}))
        fail("ka_ request has unknown bits");
      if (rf_valid && $isunknown(rf_qid))
        fail("rf_qid unknown");
    end
    dsp_hold      = dsp_tvalid && !dsp_tready && !core_blank;
    dsp_data_hold = dsp_tdata;
    dsp_user_hold = dsp_tuser;
    ka_hold       = ka_valid && !ka_ready && !core_blank;
    ka_value_hold = {ka_ctrl, ka_qid, ka_tail};
  endtask

  // The core reset acts three cycles after rst_n is first sampled low, so no
  // ready or valid may be seen high from the fourth such edge until the
  // pipeline has cleared after rst_n rises.
  task automatic check_core_reset_ports();
    bit in_reset;
    in_reset = (!rst_n && core_low_edges >= RESET_TAKES) ||
               (rst_n && core_high_edges <= RESET_LEAVES && core_low_edges >= RESET_TAKES);
    if (in_reset) begin
      if (stg_tready !== 1'b0)
        fail("stg_tready not low while the core is in reset");
      if (cpl_tready !== 1'b0)
        fail("cpl_tready not low while the core is in reset");
      if (dsp_tvalid !== 1'b0)
        fail("dsp_tvalid not low while the core is in reset");
      if (ka_valid !== 1'b0)
        fail("ka_valid not low while the core is in reset");
      if (rf_valid !== 1'b0)
        fail("rf_valid not low while the core is in reset");
    end
    if (rst_n && core_high_edges == READY_AFTER_RESET + 2 && core_low_edges >= RESET_TAKES) begin
      if (stg_tready !== 1'b1)
        fail($sformatf("stg_tready not high %0d cycles after reset", READY_AFTER_RESET));
      if (cpl_tready !== 1'b1)
        fail($sformatf("cpl_tready not high %0d cycles after reset", READY_AFTER_RESET));
    end
  endtask

  task automatic check_csr_ports();
    bit core_in_reset;
    if (!rst_csr_n) begin
      if (csr_high_edges > 0)
        csr_low_edges = 0;
      csr_low_edges++;
      csr_high_edges = 0;
    end else
      csr_high_edges++;

    // core reset seen at the bridge a clk_csr edge late
    core_in_reset = (!rst_n && core_low_edges >= RESET_TAKES + 2) ||
                    (rst_n && core_high_edges <= RESET_LEAVES && core_low_edges >= RESET_TAKES + 2);
    if (core_in_reset) begin
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0)
        fail("an AXI4-Lite ready is high while the core is in reset");
    end
    if (!rst_csr_n && csr_low_edges >= 2) begin
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0)
        fail("an AXI4-Lite ready is high while the bridge is in reset");
      if (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
        fail("an AXI4-Lite response is valid while the bridge is in reset");
    end
    if (checks_on && rst_csr_n && csr_high_edges > 1) begin
      if (csr_bvalid && csr_rvalid)
        fail("csr_bvalid and csr_rvalid are high together");
      if (b_hold && (!csr_bvalid || csr_bresp !== b_resp_hold))
        fail("write response changed before csr_bready");
      if (r_hold && (!csr_rvalid || {csr_rresp, csr_rdata} !== r_value_hold))
        fail("read response changed before csr_rready");
      if (csr_bvalid && $isunknown(csr_bresp))
        fail("csr_bresp unknown while csr_bvalid is high");
      if (csr_rvalid && $isunknown({csr_rresp, csr_rdata}))
        fail("read response unknown while csr_rvalid is high");
    end
    // A holding register is freed only when its response has been taken.
    if (rst_csr_n && csr_high_edges > 1) begin
      if (aw_open && csr_awready)
        fail("csr_awready high before the write response was taken");
      if (w_open && csr_wready)
        fail("csr_wready high before the write response was taken");
      if (ar_open && csr_arready)
        fail("csr_arready high before the read response was taken");
    end
    if (rst_csr_n) begin
      if (csr_awvalid && csr_awready)
        aw_taken_cycle = cycle;
      if (csr_wvalid && csr_wready)
        w_taken_cycle = cycle;
      if (csr_bvalid && csr_bready)
        b_taken_cycle = cycle;
      if (csr_arvalid && csr_arready)
        ar_taken_cycle = cycle;
      if (csr_rvalid && csr_rready)
        r_taken_cycle = cycle;
    end

    if (!rst_csr_n) begin
      aw_open = 1'b0;
      w_open  = 1'b0;
      ar_open = 1'b0;
    end else begin
      if (csr_bvalid && csr_bready) begin
        aw_open = 1'b0;
        w_open  = 1'b0;
      end
      if (csr_rvalid && csr_rready)
        ar_open = 1'b0;
      if (csr_awvalid && csr_awready)
        aw_open = 1'b1;
      if (csr_wvalid && csr_wready)
        w_open = 1'b1;
      if (csr_arvalid && csr_arready)
        ar_open = 1'b1;
    end

    b_hold       = csr_bvalid && !csr_bready && rst_csr_n;
    b_resp_hold  = csr_bresp;
    r_hold       = csr_rvalid && !csr_rready && rst_csr_n;
    r_value_hold = {csr_rresp, csr_rdata};
  endtask

  // ==========================================================================
  // Stream masters and slaves
  // ==========================================================================

  function automatic int next_stage_queue();
    int count;
    int qid;
    count = stage_queues.size();
    if (stage_priority >= 0 && (cycle % stage_period) == 0 && model.can_stage(stage_priority))
      return stage_priority;
    for (int step = 0; step < count; step++) begin
      stage_index = (stage_index + 1) % count;
      qid = stage_queues[stage_index];
      if (qid == stage_priority)
        continue;
      if (model.can_stage(qid))
        return qid;
    end
    return -1;
  endfunction

  // A bad descriptor names an absent queue, a disabled one or a full one.
  function automatic int bad_stage_queue();
    int pick;
    pick = $urandom_range(2, 0);
    if (pick == 0)
      return queues + $urandom_range(1023 - queues, 0);
    if (pick == 1)
      return $urandom_range(queues - 1, 0);
    if (stage_queues.size() == 0)
      return queues;
    return stage_queues[$urandom_range(stage_queues.size() - 1, 0)];
  endfunction

  always @(negedge clk) begin
    int qid;
    if (!rst_n) begin
      stg_tvalid = 1'b0;
      cpl_tvalid = 1'b0;
    end else begin

      // staging
      if (stage_taken)
        stg_tvalid = 1'b0;
      stage_taken = 1'b0;
      if (!stg_tvalid && model != null) begin
        qid = -1;
        if (stage_mode == 1 && stage_list.size() > 0) begin
          if (stage_gap < stage_list[0].gap)
            stage_gap++;
          else begin
            qid = stage_list[0].qid;
            stage_list.pop_front();
            stage_gap = 0;
          end
        end else if (stage_mode == 2 && chance(stage_rate)) begin
          if (stage_bad_rate > 0 && chance(stage_bad_rate))
            qid = bad_stage_queue();
          else
            qid = next_stage_queue();
        end
        if (qid >= 0) begin
          stg_tvalid = 1'b1;
          stg_tuser  = 10'(qid);
          stg_tdata  = make_descriptor(qid);
        end
      end

      // completions
      if (remote_coalesce > 0 && cycle % 16 == 0)
        remote_flush_stale();
      if (cpl_taken)
        cpl_tvalid = 1'b0;
      cpl_taken = 1'b0;
      if (!cpl_tvalid && cpl_list.size() > 0 && cpl_list[0].due <= cycle) begin
        cpl_tvalid = 1'b1;
        cpl_tdata  = cpl_list[0].entry;
        cpl_list.pop_front();
      end
      if (!cpl_tvalid && remote_bad_rate > 0 && chance(remote_bad_rate))
        inject_bad_completion();
    end

    // readies
    dsp_tready = chance(dsp_ready_rate);
    ka_ready   = !ka_ready_hold && chance(ka_ready_rate);
  end

  // Only entries that must drop are injected, so the model stays exact.
  task automatic inject_bad_completion();
    int pick;
    int qid;
    pick = $urandom_range(2, 0);
    qid = $urandom_range(queues - 1, 0);
    if (pick == 0) begin
      cpl_tvalid = 1'b1;
      cpl_tdata  = make_completion(queues + $urandom_range(65535 - queues, 0), 0);
    end else if (pick == 1 && !model.queue[qid].enabled && !model.queue[qid].in_write &&
                 cycle - model.queue[qid].last_disable > 4) begin
      cpl_tvalid = 1'b1;
      cpl_tdata  = make_completion(qid, 0);
    end else if (model.queue[qid].enabled && model.queue[qid].head_known && model.queue[qid].head_limit < 255) begin
      cpl_tvalid = 1'b1;
      cpl_tdata  = make_completion(qid, model.queue[qid].head_limit + 1 + $urandom_range(100, 0));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change at a clk falling edge inside the low phase of clk_csr, half
  // a clk cycle before the clk_csr edge that samples them.
  task automatic csr_drive_point();
    do
      @(negedge clk);
    while (clk_csr);
  endtask

  task automatic csr_lock();
    while (csr_busy)
      @(posedge clk_csr);
    csr_busy = 1'b1;
  endtask

  task automatic csr_unlock();
    csr_busy = 1'b0;
  endtask

  // resp is -1 when the bridge was reset before it answered
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output int resp);
    bit aw_done;
    bit w_done;
    int waited;
    int delay;
    resp = -1;
    csr_drive_point();
    csr_awvalid = 1'b1;
    csr_awaddr  = address;
    csr_wvalid  = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = strobes;
    csr_bready  = 1'b0;
    aw_done = 1'b0;
    w_done  = 1'b0;
    waited  = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_csr);
      if (csr_awvalid && csr_awready)
        aw_done = 1'b1;
      if (csr_wvalid && csr_wready)
        w_done = 1'b1;
      csr_drive_point();
      if (aw_done)
        csr_awvalid = 1'b0;
      if (w_done)
        csr_wvalid = 1'b0;
      if (csr_abort) begin
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        return;
      end
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("write 0x%04x not accepted", address));
        csr_awvalid = 1'b0;
        csr_wvalid  = 1'b0;
        return;
      end
    end

    // response
    delay = (csr_ready_delay > 0) ? $urandom_range(csr_ready_delay, 0) : 0;
    if (csr_fixed_delay >= 0)
      delay = csr_fixed_delay;
    waited = 0;
    forever begin
      if (delay == 0)
        csr_bready = 1'b1;
      @(posedge clk_csr);
      waited++;
      if (csr_bvalid && csr_bready)
        break;
      if (csr_bvalid && delay > 0)
        delay--;
      if (!csr_bvalid && waited == CSR_RESPONSE_BOUND + 1 && !csr_abort && csr_bound_check)
        fail($sformatf("write 0x%04x not answered within %0d clk_csr cycles", address, CSR_RESPONSE_BOUND));
      csr_drive_point();
      if (csr_abort || waited > CSR_TIMEOUT) begin
        csr_bready = 1'b0;
        if (!csr_abort)
          fail($sformatf("write 0x%04x never answered", address));
        return;
      end
    end
    resp = int'(csr_bresp);
    csr_drive_point();
    csr_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int resp);
    int waited;
    int delay;
    resp = -1;
    data = '0;
    csr_drive_point();
    csr_arvalid = 1'b1;
    csr_araddr  = address;
    csr_rready  = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_csr);
      if (csr_arvalid && csr_arready)
        break;
      csr_drive_point();
      waited++;
      if (csr_abort || waited > CSR_TIMEOUT) begin
        csr_arvalid = 1'b0;
        if (!csr_abort)
          fail($sformatf("read 0x%04x not accepted", address));
        return;
      end
    end
    csr_drive_point();
    csr_arvalid = 1'b0;

    // response
    delay = (csr_ready_delay > 0) ? $urandom_range(csr_ready_delay, 0) : 0;
    if (csr_fixed_delay >= 0)
      delay = csr_fixed_delay;
    waited = 1;
    forever begin
      if (delay == 0)
        csr_rready = 1'b1;
      @(posedge clk_csr);
      waited++;
      if (csr_rvalid && csr_rready)
        break;
      if (csr_rvalid && delay > 0)
        delay--;
      if (!csr_rvalid && waited == CSR_RESPONSE_BOUND + 1 && !csr_abort && csr_bound_check)
        fail($sformatf("read 0x%04x not answered within %0d clk_csr cycles", address, CSR_RESPONSE_BOUND));
      csr_drive_point();
      if (csr_abort || waited > CSR_TIMEOUT) begin
        csr_rready = 1'b0;
        if (!csr_abort)
          fail($sformatf("read 0x%04x never answered", address));
        return;
      end
    end
    resp = int'(csr_rresp);
    data = csr_rdata;
    csr_drive_point();
    csr_rready = 1'b0;
  endtask

  // One process runs every register access, with its model update, so
  // that its code exists once in the compiled bench.
  typedef struct {
    bit          read;
    bit          checked;
    bit          exact;
    int          address;
    logic [31:0] data;
    logic [3:0]  strobes;
  } csr_request_t;

  csr_request_t csr_requests[$];
  longint       csr_posted     = 0;
  longint       csr_served     = 0;
  logic [31:0]  csr_reply_data = '0;
  int           csr_reply_resp = 0;

  initial begin : csr_server
    csr_request_t request;
    reg_decode_t  d;
    logic [31:0]  data;
    int           resp;
    forever begin
      while (csr_requests.size() == 0)
        @(posedge clk);
      request = csr_requests.pop_front();
      csr_lock();
      data = '0;
      if (request.read) begin
        if (request.checked)
          model.read_begin(request.address);
        axi_read(16'(request.address), data, resp);
        if (request.checked)
          model.read_check(request.address, data, resp, request.exact);
      end else begin
        if (request.checked) begin
          d = model.decode(request.address);
          if (d.kind == REG_QUEUE && d.field == Q_CTRL)
            remote_purge(d.index);
          model.write_begin(request.address);
        end
        axi_write(16'(request.address), request.data, request.strobes, resp);
        if (request.checked)
          model.write_apply(request.address, request.data, request.strobes, resp);
      end
      csr_unlock();
      csr_reply_data = data;
      csr_reply_resp = resp;
      csr_served++;
    end
  end

  task automatic csr_request(input bit read, input bit checked, input bit exact, input int address,
                             input logic [31:0] data, input logic [3:0] strobes,
                             output logic [31:0] reply, output int resp);
    csr_request_t request;
    longint       ticket;
    request.read    = read;
    request.checked = checked;
    request.exact   = exact;
    request.address = address;
    request.data    = data;
    request.strobes = strobes;
    csr_posted++;
    ticket = csr_posted;
    csr_requests.push_back(request);
    while (csr_served < ticket)
      @(posedge clk);
    reply = csr_reply_data;
    resp  = csr_reply_resp;
  endtask

  task automatic csr_access(input bit read, input int address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [31:0] reply, output int resp);
    csr_request(read, 1'b0, 1'b0, address, data, strobes, reply, resp);
  endtask

  // checked accesses
  task automatic reg_write_strobes(input int address, input logic [31:0] data, input logic [3:0] strobes,
                                   output int resp);
    logic [31:0] reply;
    csr_request(1'b0, 1'b1, 1'b0, address, data, strobes, reply, resp);
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    int resp;
    reg_write_strobes(address, data, 4'b1111, resp);
  endtask

  task automatic reg_write_resp(input int address, input logic [31:0] data, output int resp);
    reg_write_strobes(address, data, 4'b1111, resp);
  endtask

  task automatic reg_read(input int address, input bit exact, output logic [31:0] data);
    int resp;
    csr_request(1'b1, 1'b1, exact, address, 32'h0, 4'h0, data, resp);
  endtask

  task automatic reg_check(input int address, input bit exact);
    logic [31:0] data;
    reg_read(address, exact, data);
  endtask

  function automatic int queue_reg(int qid, int field);
    return ADDR_QUEUE_BASE + 16 * qid + 4 * field;
  endfunction

  function automatic int ctrl_reg(int ctrl, int field);
    return ADDR_CTRL_BASE + 16 * ctrl + 4 * field;
  endfunction

  // ==========================================================================
  // Test access port
  // ==========================================================================

  longint  tap_steps     = 0;
  realtime tap_step_time = 0.0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tap_step_time = $realtime;
    tap_steps++;
  endtask

  task automatic tap_idle_step(input bit tms_value, input string where);
    bit value;
    tap_step(tms_value, 1'b0, value);
    if (value !== 1'b0)
      fail($sformatf("tdo is %b outside a shift state (%s)", value, where));
  endtask

  task automatic tap_tms_reset();
    repeat (5)
      tap_idle_step(1'b1, "Test-Logic-Reset");
    tap_idle_step(1'b0, "Run-Test/Idle");
  endtask

  // From Run-Test/Idle through Shift and Update back to Run-Test/Idle. The
  // cycle of the capture edge is kept for the BIST time bound.
  task automatic tap_shift_steps(input bit ir, input int length, input logic [63:0] value,
                                 output logic [63:0] captured);
    bit bit_out;
    captured = '0;
    tap_idle_step(1'b1, "Select-DR");
    if (ir)
      tap_idle_step(1'b1, "Select-IR");
    tap_idle_step(1'b0, "Capture");
    tap_idle_step(1'b0, "Shift entry");
    tap_capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_idle_step(1'b1, "Exit1");
    tap_idle_step(1'b0, "Update");
  endtask

  // TAP requests run in one process, as the register accesses do.
  typedef struct {
    int          kind;      // 0 shift, 1 TMS reset, 2 single step, 3 TMS and TDI sequence
    bit          ir;
    int          length;
    logic [63:0] value;
    logic [63:0] tms_bits;
  } tap_request_t;

  tap_request_t tap_requests[$];
  longint       tap_posted        = 0;
  longint       tap_served        = 0;
  logic [63:0]  tap_reply         = '0;
  longint       tap_capture_cycle = 0;

  initial begin : tap_server
    tap_request_t request;
    logic [63:0]  captured;
    forever begin
      while (tap_requests.size() == 0)
        @(posedge tck);
      request = tap_requests.pop_front();
      captured = '0;
      case (request.kind)
        0: tap_shift_steps(request.ir, request.length, request.value, captured);
        1: tap_tms_reset();
        3: for (int i = 0; i < request.length; i++) begin
             bit bit_out;
             tap_step(request.tms_bits[i], request.value[i], bit_out);
             captured[i] = bit_out;
           end
        default: tap_idle_step(request.value[0], "Run-Test/Idle or Test-Logic-Reset");
      endcase
      tap_reply = captured;
      tap_served++;
    end
  end

  task automatic tap_request(input int kind, input bit ir, input int length, input logic [63:0] value,
                             input logic [63:0] tms_bits, output logic [63:0] captured);
    tap_request_t request;
    longint       ticket;
    request.kind     = kind;
    request.ir       = ir;
    request.length   = length;
    request.value    = value;
    request.tms_bits = tms_bits;
    tap_posted++;
    ticket = tap_posted;
    tap_requests.push_back(request);
    while (tap_served < ticket)
      @(posedge tck);
    captured = tap_reply;
  endtask

  task automatic tap_shift(input bit ir, input int length, input logic [63:0] value, output logic [63:0] captured);
    tap_request(0, ir, length, value, 64'h0, captured);
  endtask

  task automatic tap_reset_tms();
    logic [63:0] captured;
    tap_request(1, 1'b0, 0, 64'h0, 64'h0, captured);
  endtask

  task automatic tap_tick(input bit tms_value);
    logic [63:0] captured;
    tap_request(2, 1'b0, 0, 64'(tms_value), 64'h0, captured);
  endtask

  // Steps bit i with tms_bits[i] and tdi_bits[i], and gives tdo as sampled
  // at each rising edge.
  task automatic tap_sequence(input int length, input logic [63:0] tms_bits, input logic [63:0] tdi_bits,
                              output logic [63:0] captured);
    tap_request(3, 1'b0, length, tdi_bits, tms_bits, captured);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    tap_shift(1'b0, length, value, captured);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    if (model != null)
      model.core_reset();
    stage_list.delete();
    cpl_list.delete();
    remote_open.delete();
    remote_last_head.delete();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_begin();
    repeat (length)
      @(posedge clk);
    core_reset_end();
  endtask

  task automatic csr_reset_pulse(input int length);
    csr_drive_point();
    rst_csr_n = 1'b0;
    csr_abort = 1'b1;
    repeat (length)
      @(posedge clk_csr);
    csr_drive_point();
    rst_csr_n = 1'b1;
    csr_abort = 1'b0;
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
  endtask

  task automatic tap_reset_pulse(input int length);
    @(negedge tck);
    #(3.1);
    trst_n = 1'b0;
    repeat (length)
      @(posedge tck);
    @(negedge tck);
    #(3.1);
    trst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int resp;
    int tries;
    tries = 0;
    do begin
      csr_access(1'b1, ADDR_STATUS, 32'h0, 4'h0, data, resp);
      tries++;
    end while (resp != -1 && (resp != RESP_OKAY || data[0] != 1'b1) && tries < 20);
    if (resp != RESP_OKAY || data !== 32'h1)
      fail($sformatf("STATUS reads 0x%08x response %0d after reset", data, resp));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic init_block();
    logic [31:0] data;
    int resp;
    int errors_before;
    errors_before = bench_log::errors;

    // The resets fall at a clk falling edge. A change at the rising edge
    // races the flops that sample it there, and RTL and gate-level
    // simulation resolve that race differently.
    @(negedge clk);
    rst_n     = 1'b0;
    rst_csr_n = 1'b0;

    // trst_n falls after time 0, so that its asynchronous reset sees an edge.
    #(1.0);
    trst_n    = 1'b0;
    repeat (3)
      @(posedge tck);
    wait_cycles(RESET_CORE_CYCLES);
    @(negedge clk);
    rst_n     = 1'b1;
    rst_csr_n = 1'b1;
    @(negedge tck);
    trst_n    = 1'b1;
    wait_cycles(RESET_LEAVES + 2);
    checks_on = 1'b1;
    wait_core_ready();
    if (bench_log::errors > errors_before) begin
      fail("the block does not answer after reset");
      finish_run();
    end
    csr_access(1'b1, ADDR_CONFIG, 32'h0, 4'h0, data, resp);
    if (resp != RESP_OKAY || data[15:0] < 64 || data[15:0] > 1024) begin
      fail($sformatf("CONFIG reads 0x%08x response %0d", data, resp));
      queues = 512;
    end else
      queues = int'(data[15:0]);
    if (model != null)
      retired_errors += model.errors;
    model = new(queues);
    model.now = cycle;
    reg_check(ADDR_CONFIG, 1'b1);
    reg_check(ADDR_ID, 1'b1);
  endtask

  // Between runs of one +test list the ports are quietened, the bench state
  // is cleared and the block is reset as at the start.
  task automatic bench_restart();
    stage_mode      = 0;
    stage_list.delete();
    stage_queues.delete();
    stage_rate      = 1000;
    stage_bad_rate  = 0;
    stage_priority  = -1;
    stage_period    = 2;
    remote_on       = 1'b0;
    remote_delay    = 16;
    remote_jitter   = 0;
    remote_coalesce = 0;
    remote_bad_rate = 0;
    remote_hold.delete();
    remote_open.delete();
    remote_open_since.delete();
    remote_last_head.delete();
    cpl_list.delete();
    dsp_ready_rate  = 1000;
    ka_ready_rate   = 1000;
    ka_ready_hold   = 1'b0;
    record_order    = 1'b0;
    urgent_watch    = -1;
    drain_watch     = 1'b0;
    ready_watch     = 1'b0;
    csr_ready_delay = 0;
    csr_fixed_delay = -1;
    csr_bound_check = 1'b1;
    tck_random      = 1'b0;
    tck_half_low    = 20.0;
    tck_half_high   = 20.0;
    clear_faults();
    dsp_order.delete();
    dsp_last_cycle.delete();
    dsp_first_valid.delete();
    ka_rise_cycle.delete();
    ka_rise_ctrl.delete();
    cpl_taken_cycle.delete();
    cpl_taken_qid.delete();
    wait_cycles(40);
    $display("bench %s: ends at cycle %0d with %0d errors", run_list[run_turn], cycle, total_errors());
    checks_on = 1'b0;
    init_block();
  endtask

  task automatic setup_queue(input int qid, input int klass, input int limit, input int ctrl, input int start);
    reg_write(queue_reg(qid, Q_TAIL), {16'h0, 8'(limit), 8'(start)});
    reg_write(queue_reg(qid, Q_HEAD), {16'h0, 8'(limit), 8'(start)});
    reg_write(queue_reg(qid, Q_CTRLR), 32'(ctrl));
    reg_write(queue_reg(qid, Q_CTRL), {29'h0, 2'(klass), 1'b1});
  endtask

  task automatic disable_queue(input int qid);
    reg_write(queue_reg(qid, Q_CTRL), 32'h0);
  endtask

  task automatic set_admin(input int ctrl, input int qid, input bit valid);
    reg_write(ctrl_reg(ctrl, KA_ADMIN), {valid, 21'h0, 10'(qid)});
  endtask

  // Stops new staging and waits until every beat has left, every completion
  // has been taken and the ports have been idle for a while.
  task automatic drain(input int timeout);
    longint start;
    stage_mode = 0;
    stage_list.delete();
    dsp_ready_rate = 1000;
    ka_ready_rate = 1000;
    ka_ready_hold = 1'b0;
    remote_bad_rate = 0;
    start = cycle;
    forever begin
      wait_cycles(16);
      remote_flush_all();
      if (!stg_tvalid && !cpl_tvalid && cpl_list.size() == 0 && cycle - last_activity > 80)
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("traffic did not drain in %0d cycles", timeout));
        break;
      end
    end
    model.drained_check();
  endtask

  // Every completion taken is either counted or dropped.
  task automatic check_counters();
    logic [31:0] dropped;
    logic [31:0] counted;
    reg_check(ADDR_STG_DROP, 1'b1);
    reg_read(ADDR_CPL_DROP, 1'b1, dropped);
    reg_check(ADDR_DSP_COUNT, 1'b1);
    reg_read(ADDR_CPL_COUNT, 1'b1, counted);
    reg_check(ADDR_KA_COUNT, 1'b1);
    if (longint'(dropped) + longint'(counted) != model.cpl_drop + model.cpl_count + model.cpl_open)
      fail($sformatf("CPL_DROP %0d and CPL_COUNT %0d do not add up to the %0d completions taken",
                     dropped, counted, model.cpl_drop + model.cpl_count + model.cpl_open));
  endtask

  task automatic check_queue_state(input int qid);
    reg_check(queue_reg(qid, Q_CTRL), 1'b1);
    reg_check(queue_reg(qid, Q_TAIL), 1'b1);
    reg_check(queue_reg(qid, Q_HEAD), 1'b1);
    reg_check(queue_reg(qid, Q_CTRLR), 1'b1);
  endtask

  function automatic int spread_queue(int index);
    return (index * 37 + 5) % queues;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Most queues hold nearly 255 credits and a few hold one or two, so every
  // credit bit of an idle queue differs from that of some winner. Each queue
  // still gets its credits back long before its next turn.
  function automatic int workload_limit(int qid);
    int limits[8];
    limits = '{255, 255, 1, 255, 255, 2, 255, 255};
    return limits[qid % 8];
  endfunction

  task automatic run_workload();
    longint window_start;
    longint dsp_start;
    longint cpl_start;
    longint stall_start;
    int     window;
    int     dispatch_rate;
    int     completion_rate;
    longint class_start[4];
    int     members[$];
    int     total;
    int     share;

    reg_write(ADDR_WRR_WEIGHT, 32'h0000_0102);

    // fill every queue while the output is held
    dsp_ready_rate = 0;
    stage_queues.delete();
    for (int q = 0; q < queues; q++)
      stage_queues.push_back(q);
    stage_rate = 1000;
    stage_mode = 2;
    remote_on = 1'b1;
    remote_delay = 24;
    for (int q = 0; q < queues; q++)
      setup_queue(q, 1 + (q % 3), workload_limit(q), q % CONTROLLERS, (q * 7) % (workload_limit(q) + 1));
    while (model.pending_total() < 4 * queues - 16)
      wait_cycles(16);

    // steady window
    dsp_ready_rate = 1000;
    wait_cycles(400);
    window = 2400;
    window_start = cycle;
    dsp_start = dsp_beats;
    cpl_start = cpl_beats;
    stall_start = stg_stalls;
    foreach (class_start[k])
      class_start[k] = model.class_picks[k];
    dsp_order.delete();
    record_order = 1'b1;
    wait_cycles(window);
    record_order = 1'b0;
    dispatch_rate = int'(((dsp_beats - dsp_start) * 1000) / window);
    completion_rate = int'(((cpl_beats - cpl_start) * 1000) / window);
    $display("workload: %0d dispatches and %0d completions in %0d cycles from cycle %0d, %0d staging stalls",
             dsp_beats - dsp_start, cpl_beats - cpl_start, window, window_start, stg_stalls - stall_start);
    $display("workload: class picks high %0d medium %0d low %0d",
             model.class_picks[1] - class_start[1], model.class_picks[2] - class_start[2],
             model.class_picks[3] - class_start[3]);
    $display("FIGURE dispatch_per_kcycle %0d", dispatch_rate);
    $display("FIGURE completion_per_kcycle %0d", completion_rate);

    // class shares of the weights 2, 1 and 0
    total = 0;
    for (int k = 1; k <= 3; k++)
      total += int'(model.class_picks[k] - class_start[k]);
    for (int k = 1; k <= 3; k++) begin
      share = (total > 0) ? int'((model.class_picks[k] - class_start[k]) * 1000 / total) : 0;
      if (share < model.wrr_share(k) - 15 || share > model.wrr_share(k) + 15)
        fail($sformatf("workload: class %0d share %0d per mille, expected %0d", k, share, model.wrr_share(k)));
    end

    // every queue of a class is picked in turn
    for (int k = 1; k <= 3; k++) begin
      members.delete();
      for (int q = k - 1; q < queues; q += 3)
        members.push_back(q);
      check_round_robin(members, $sformatf("workload class %0d", k));
    end

    drain(20000);
    check_counters();
    for (int i = 0; i < 8; i++)
      check_queue_state(spread_queue(i * 11));

    // each queue alone picked back to back, by the wrapping search after
    // the first pick and up to its last credit
    for (int q = 0; q < queues; q++)
      stage_burst(q, 3, 0);
    wait_stage_list();
    drain(4000);
    check_counters();

    // a second window with every queue moved back to the class before, so
    // that each queue is picked in two classes
    for (int q = 0; q < queues; q++) begin
      disable_queue(q);
      reg_write(queue_reg(q, Q_CTRL), {29'h0, 2'(1 + (q + 2) % 3), 1'b1});
    end
    dsp_ready_rate = 0;
    stage_mode = 2;
    while (model.pending_total() < 4 * queues - 16)
      wait_cycles(16);
    dsp_ready_rate = 1000;
    wait_cycles(400);
    dsp_order.delete();
    record_order = 1'b1;
    wait_cycles(1200);
    record_order = 1'b0;
    for (int k = 1; k <= 3; k++) begin
      members.delete();
      for (int q = k % 3; q < queues; q += 3)
        members.push_back(q);
      check_round_robin(members, $sformatf("workload second window class %0d", k));
    end
    drain(20000);
    check_counters();

    // state of every queue once all traffic has left
    for (int q = 0; q < queues; q++)
      reg_check(queue_reg(q, Q_CTRL), 1'b1);
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  task automatic start_traffic(input int count, input int limit);
    stage_queues.delete();
    for (int i = 0; i < count; i++) begin
      setup_queue(spread_queue(i), i % 4, limit, i % CONTROLLERS, $urandom_range(limit, 0));
      stage_queues.push_back(spread_queue(i));
    end
    stage_rate = 700;
    stage_mode = 2;
    remote_on = 1'b1;
    remote_delay = 12;
    remote_jitter = 8;
    dsp_ready_rate = 800;
  endtask

  task automatic stop_traffic();
    stage_mode = 0;
    remote_on = 1'b0;
    cpl_list.delete();
  endtask

  task automatic check_reset_values();
    reg_check(ADDR_WRR_WEIGHT, 1'b1);
    reg_check(ADDR_KA_PRESCALE, 1'b1);
    check_counters();
    for (int i = 0; i < 4; i++)
      reg_check(queue_reg(spread_queue(i), Q_CTRL), 1'b1);
    reg_check(ctrl_reg(1, KA_ADMIN), 1'b1);
  endtask

  // An access presented in the first clk_csr cycle after a reset ends must
  // wait for the ready and then complete normally.
  task automatic first_access_after(input string which);
    logic [31:0] data;
    int resp;
    csr_access(1'b1, ADDR_ID, 32'h0, 4'h0, data, resp);
    if (resp != RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("first read after %s gave 0x%08x response %0d", which, data, resp));
  endtask

  task automatic run_reset();
    logic [31:0] data;
    logic [63:0] captured;
    int          resp;
    int          latency;
    longint      start;

    // rst_n alone in mid-traffic
    start_traffic(12, 15);
    reg_write(ADDR_WRR_WEIGHT, 32'h0003_0201);
    reg_write(ADDR_KA_PRESCALE, 32'd77);
    wait_cycles(200 + $urandom_range(100, 0));
    core_reset_pulse(RESET_CORE_CYCLES);
    first_access_after("rst_n");
    wait_core_ready();
    check_reset_values();
    start_traffic(12, 15);
    wait_cycles(300);

    // rst_csr_n alone in mid-traffic, with a write in flight
    csr_reset_during_write(3, 32'h0000_0203, 32'h0001_0101);
    wait_cycles(200);

    // trst_n alone in mid-traffic
    tap_reset_tms();
    tap_ir(4'b0010);
    tap_reset_pulse(RESET_TAP_CYCLES);
    tap_tick(1'b0);
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== 32'h1535_1001)
      fail($sformatf("IDCODE after trst_n is 0x%08x", captured[31:0]));
    wait_cycles(200);
    drain(4000);
    check_counters();

    // all three together
    start_traffic(12, 15);
    wait_cycles(150 + $urandom_range(100, 0));
    fork
      core_reset_pulse(RESET_CORE_CYCLES);
      csr_reset_pulse(RESET_CSR_CYCLES);
      tap_reset_pulse(RESET_TAP_CYCLES);
    join
    tap_tick(1'b0);
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== 32'h1535_1001)
      fail($sformatf("IDCODE after all resets is 0x%08x", captured[31:0]));
    first_access_after("all resets");
    check_reset_values();

    // rst_n in each cycle of a write and of a read
    stop_traffic();
    start = cycle;
    csr_access(1'b0, ADDR_WRR_WEIGHT, 32'h0000_0505, 4'b1111, data, resp);
    latency = int'((cycle - start) / 2) + 2;
    model.weight_high = 5;
    model.weight_medium = 5;
    model.weight_low = 0;
    for (int offset = 0; offset <= latency; offset++) begin
      reset_during_access(offset, 1'b0);
      reset_during_access(offset, 1'b1);
    end

    // rst_csr_n in each cycle of a write and of a read
    for (int offset = 0; offset <= latency; offset++) begin
      csr_reset_during_write(offset, 32'h0000_0100 + offset, 32'h0000_0200 + offset);
      csr_reset_during_read(offset);
    end

    // rst_csr_n in each cycle of a controller map write, the longest access
    for (int offset = 0; offset <= latency + 4; offset++)
      csr_reset_during_map_write(offset, spread_queue(60));

    $display("reset: sweeps over %0d clk_csr offsets", latency + 1);
    foreach (sweep_outcome[key])
      $display("reset:   %-32s %0d", key, sweep_outcome[key]);

    // traffic still right after all of it
    core_reset_pulse(RESET_CORE_CYCLES);
    wait_core_ready();
    start_traffic(12, 15);
    wait_cycles(400);
    drain(4000);
    check_counters();
  endtask

  // The bridge is reset offset clk_csr cycles after a write is presented. An
  // answer taken before the reset means the write landed, and otherwise the
  // register holds either value. No stale answer may follow the reset, and
  // an access in the first cycle after it must complete.
  task automatic csr_reset_during_write(input int offset, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    int          resp;
    int          read_resp;
    bit          stale;
    bit          ready_seen;
    reg_write(ADDR_WRR_WEIGHT, old_value);
    fork
      begin
        csr_lock();
        axi_write(16'(ADDR_WRR_WEIGHT), new_value, 4'b1111, resp);
        csr_unlock();
      end
      begin
        repeat (offset)
          @(posedge clk_csr);
        csr_reset_pulse(RESET_CSR_CYCLES);
      end
    join
    stale = 1'b0;
    ready_seen = 1'b0;
    fork
      begin
        csr_lock();
        axi_read(16'(ADDR_WRR_WEIGHT), data, read_resp);
        csr_unlock();
      end
      begin
        for (int i = 0; i < CSR_READY_BOUND; i++) begin
          @(posedge clk_csr);
          if (csr_bvalid)
            stale = 1'b1;
          if (csr_arready && csr_awready && csr_wready)
            ready_seen = 1'b1;
        end
      end
    join
    sweep_outcome[(resp == -1) ? "rst_csr_n write dropped" : "rst_csr_n write answered"]++;
    if (stale)
      fail($sformatf("a write response appeared after a bridge reset at offset %0d", offset));
    if (!ready_seen)
      fail($sformatf("bridge readies not all high within %0d cycles of its reset", CSR_READY_BOUND));
    if (read_resp != RESP_OKAY)
      fail($sformatf("first read after a bridge reset at offset %0d answered %0d", offset, read_resp));
    else if (resp == RESP_OKAY && data !== new_value)
      fail($sformatf("WRR_WEIGHT reads 0x%08x after its write was answered, expected 0x%08x", data, new_value));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("WRR_WEIGHT reads 0x%08x after a bridge reset at offset %0d", data, offset));
    model.weight_high   = int'(data[7:0]);
    model.weight_medium = int'(data[15:8]);
    model.weight_low    = int'(data[23:16]);
  endtask

  // A map write takes two pick bubbles, so the core can still be busy when
  // the bridge leaves its reset. The write lands or not, and the bridge
  // takes no address until the core has let go of it.
  task automatic csr_reset_during_map_write(input int offset, input int qid);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          resp;
    int          read_resp;
    bit          ready_seen;
    old_value = 32'(offset % 64);
    new_value = 32'(63 - offset % 64);
    reg_write(queue_reg(qid, Q_CTRLR), old_value);
    fork
      begin
        csr_lock();
        axi_write(16'(queue_reg(qid, Q_CTRLR)), new_value, 4'b1111, resp);
        csr_unlock();
      end
      begin
        repeat (offset)
          @(posedge clk_csr);
        csr_reset_pulse(RESET_CSR_CYCLES);
      end
    join
    ready_seen = 1'b0;
    for (int i = 0; i < CSR_READY_BOUND && !ready_seen; i++) begin
      @(posedge clk_csr);
      ready_seen = csr_arready && csr_awready && csr_wready;
    end
    if (!ready_seen)
      fail($sformatf("bridge readies not all high within %0d cycles of its reset during a map write", CSR_READY_BOUND));
    csr_access(1'b1, queue_reg(qid, Q_CTRLR), 32'h0, 4'h0, data, read_resp);
    sweep_outcome[(resp == -1) ? "rst_csr_n map write dropped" : "rst_csr_n map write answered"]++;
    if (read_resp != RESP_OKAY)
      fail($sformatf("Q_CTRLR read after a bridge reset at offset %0d answered %0d", offset, read_resp));
    else if (resp == RESP_OKAY && data !== new_value)
      fail($sformatf("Q_CTRLR reads %0d after its write was answered, expected %0d", data, new_value));
    else if (data !== old_value && data !== new_value)
      fail($sformatf("Q_CTRLR reads %0d after a bridge reset at offset %0d, expected %0d or %0d", data, offset,
                     old_value, new_value));
    model.queue[qid].ctrl = int'(data[5:0]);
    model.queue[qid].ctrl_known = 1'b1;
  endtask

  // The same for a read, whose answer, if taken, must be right.
  task automatic csr_reset_during_read(input int offset);
    logic [31:0] data;
    logic [31:0] first;
    int          resp;
    int          first_resp;
    bit          stale;
    fork
      begin
        csr_lock();
        axi_read(16'(ADDR_ID), data, resp);
        csr_unlock();
      end
      begin
        repeat (offset)
          @(posedge clk_csr);
        csr_reset_pulse(RESET_CSR_CYCLES);
      end
    join
    sweep_outcome[(resp == -1) ? "rst_csr_n read dropped" : "rst_csr_n read answered"]++;
    if (resp != -1 && (resp != RESP_OKAY || data !== ID_VALUE))
      fail($sformatf("read answered 0x%08x response %0d through a bridge reset at offset %0d", data, resp, offset));
    stale = 1'b0;
    fork
      csr_access(1'b1, ADDR_WRR_WEIGHT, 32'h0, 4'h0, first, first_resp);
      for (int i = 0; i < 2; i++) begin
        @(posedge clk_csr);
        if (csr_rvalid)
          stale = 1'b1;
      end
    join
    if (stale)
      fail($sformatf("a read response appeared right after a bridge reset at offset %0d", offset));
    if (first_resp != RESP_OKAY || first !== {8'h0, 8'(model.weight_low), 8'(model.weight_medium), 8'(model.weight_high)})
      fail($sformatf("first read after a bridge reset at offset %0d gave 0x%08x response %0d", offset, first, first_resp));
  endtask

  // A core reset lands offset clk_csr cycles after the access is presented.
  // A response presented before the reset keeps its value, and one that was
  // still owed is answered SLVERR with read data 0.
  task automatic reset_during_access(input int offset, input bit read);
    logic [31:0] data;
    int          resp;
    bit          presented;
    string       outcome;
    presented = 1'b0;
    csr_fixed_delay = 2 * RESET_CORE_CYCLES;
    fork
      begin
        csr_lock();
        if (read)
          axi_read(16'(ADDR_ID), data, resp);
        else
          axi_write(16'(ADDR_WRR_WEIGHT), 32'h0000_0707, 4'b1111, resp);
        csr_unlock();
      end
      begin
        repeat (offset)
          @(posedge clk_csr);
        presented = read ? csr_rvalid : csr_bvalid;
        core_reset_pulse(RESET_CORE_CYCLES);
      end
    join
    csr_fixed_delay = -1;
    outcome = presented ? "presented" : (resp == RESP_OKAY) ? "answered OKAY" : "answered SLVERR";
    sweep_outcome[{"rst_n ", read ? "read " : "write ", outcome}]++;
    if (read) begin
      if (!(resp == RESP_OKAY && data === ID_VALUE) && !(resp == RESP_SLVERR && data === 32'h0))
        fail($sformatf("read through rst_n at offset %0d gave 0x%08x response %0d", offset, data, resp));
      if (presented && resp != RESP_OKAY)
        fail($sformatf("read response presented before rst_n was changed to %0d", resp));
    end else begin
      if (resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("write through rst_n at offset %0d answered %0d", offset, resp));
      if (presented && resp != RESP_OKAY)
        fail($sformatf("write response presented before rst_n was changed to %0d", resp));
    end
    wait_core_ready();
    reg_check(ADDR_WRR_WEIGHT, 1'b1);
  endtask

  // ==========================================================================
  // Run: limits
  // ==========================================================================

  task automatic stage_burst(input int qid, input int count, input int gap);
    stage_item_t item;
    item.qid = qid;
    item.gap = gap;
    for (int i = 0; i < count; i++)
      stage_list.push_back(item);
    stage_mode = 1;
  endtask

  task automatic wait_stage_list();
    longint start;
    start = cycle;
    while ((stage_list.size() > 0 || stg_tvalid) && cycle - start < 20000)
      @(posedge clk);
    wait_cycles(40);
  endtask

  task automatic wait_idle(input int quiet);
    longint start;
    start = cycle;
    while (cycle - last_activity < quiet && cycle - start < 50000)
      @(posedge clk);
  endtask

  task automatic run_limits();
    int     never;
    int     pair_queue;
    int     wide_queue;
    int     last_credit;
    int     last_command;
    int     other;
    longint taken;
    int     latency;
    int     worst;

    never        = spread_queue(1);
    pair_queue        = spread_queue(2);
    wide_queue        = spread_queue(3);
    last_credit  = spread_queue(4);
    last_command = spread_queue(5);
    other        = spread_queue(6);
    dsp_ready_rate = 1000;

    // a descriptor and a completion for every queue while all are disabled
    for (int q = 0; q < queues; q++)
      stage_burst(q, 1, 0);
    for (int q = 0; q < queues; q++)
      push_completion(q, q % 7, 0);
    wait_stage_list();
    while (cpl_list.size() > 0 || cpl_tvalid)
      @(posedge clk);
    wait_cycles(20);
    reg_check(ADDR_STG_DROP, 1'b1);
    reg_check(ADDR_CPL_DROP, 1'b1);

    // limit 0: four staged, the rest dropped, nothing dispatched
    setup_queue(never, 2, 0, 3, 0);
    stage_burst(never, 7, 0);
    wait_stage_list();
    check_queue_state(never);
    if (model.queue[never].dispatches != 0)
      fail("a queue with limit 0 dispatched");
    reg_check(ADDR_STG_DROP, 1'b1);

    // absent and disabled queues
    stage_burst(queues, 2, 1);
    stage_burst(1023, 1, 0);
    stage_burst(other, 3, 2);
    wait_stage_list();
    reg_check(ADDR_STG_DROP, 1'b1);

    // size 2 wraps its tail
    remote_on = 1'b1;
    remote_delay = 6;
    setup_queue(pair_queue, 1, 1, 4, 1);
    stage_queues.delete();
    stage_queues.push_back(pair_queue);
    stage_mode = 2;
    stage_rate = 1000;
    wait_cycles(600);
    stage_mode = 0;
    wait_idle(60);
    if (model.queue[pair_queue].dispatches < 20)
      fail($sformatf("size-2 queue dispatched only %0d commands", model.queue[pair_queue].dispatches));
    check_queue_state(pair_queue);

    // size 256 fills to 255 outstanding and no further
    remote_hold.push_back(wide_queue);
    setup_queue(wide_queue, 3, 255, 5, 250);
    stage_queues.delete();
    stage_queues.push_back(wide_queue);
    stage_mode = 2;
    while (model.queue[wide_queue].dispatches < 255 && cycle < 400000)
      wait_cycles(32);
    wait_cycles(200);
    if (model.queue[wide_queue].dispatches != 255)
      fail($sformatf("size-256 queue dispatched %0d commands with no completion, expected 255",
                     model.queue[wide_queue].dispatches));
    stage_mode = 0;
    wait_stage_list();
    check_queue_state(wide_queue);
    remote_release(wide_queue);
    stage_mode = 2;
    wait_cycles(400);
    stage_mode = 0;
    wait_idle(80);
    check_queue_state(wide_queue);

    // last credit: limit 3 and no completions gives exactly three dispatches
    remote_hold.push_back(last_credit);
    setup_queue(last_credit, 0, 3, 6, 2);
    stage_burst(last_credit, 8, 0);
    wait_stage_list();
    wait_cycles(60);
    if (model.queue[last_credit].dispatches != 3)
      fail($sformatf("queue with 3 credits dispatched %0d times", model.queue[last_credit].dispatches));
    check_queue_state(last_credit);

    // returned credit counts in C5, within the bound
    worst = 0;
    for (int round = 0; round < 6; round++) begin
      dsp_first_valid.delete();
      push_completion(last_credit, (model.queue[last_credit].head + 1) % 4, 0);
      while (cpl_list.size() > 0 || cpl_tvalid)
        @(posedge clk);
      taken = cpl_taken_cycle[$];
      while (!dsp_first_valid.exists(last_credit) && cycle - taken < 100)
        @(posedge clk);
      if (!dsp_first_valid.exists(last_credit))
        fail("a returned credit never led to a dispatch");
      else begin
        latency = int'(dsp_first_valid[last_credit] - taken);
        if (latency > worst)
          worst = latency;
        // The beat is stamped at the edge that loads C0, so C5 ends six edges
        // later, and the pick made in that A0 shows PICK_TO_PORT edges after it.
        if (latency != CREDIT_TO_PORT)
          fail($sformatf("returned credit reached dsp_ %0d cycles after its completion, expected %0d",
                         latency, CREDIT_TO_PORT));
      end
      wait_cycles(20 + round);
      stage_burst(last_credit, 1, 0);
      wait_stage_list();
    end
    $display("limits: completion to dispatch at most %0d cycles (expected %0d, bound %0d)", worst, CREDIT_TO_PORT,
             CREDIT_BOUND + PICK_TO_PORT + 1);
    if (worst > CREDIT_BOUND + PICK_TO_PORT + 1)
      fail($sformatf("a returned credit took %0d cycles to reach dsp_, bound %0d", worst,
                     CREDIT_BOUND + PICK_TO_PORT + 1));
    remote_release(last_credit);
    wait_idle(60);

    // last command: one staged, many credits, exactly one dispatch each time
    setup_queue(last_command, 1, 200, 7, 100);
    for (int gap = 0; gap < 6; gap++) begin
      stage_burst(last_command, 1, 0);
      wait_stage_list();
      wait_cycles(gap * 3);
    end
    wait_idle(40);
    if (model.queue[last_command].dispatches != 6)
      fail($sformatf("queue with single commands dispatched %0d times, expected 6",
                     model.queue[last_command].dispatches));

    // completions that must drop, and ones that must be accepted
    wait_idle(80);
    remote_on = 1'b0;
    check_bad_completions(pair_queue, wide_queue, last_command);
    check_counters();
    check_queue_state(pair_queue);
    check_queue_state(wide_queue);
    check_queue_state(last_command);

    // full queue with credits in hand keeps its four and drops the rest
    remote_hold.push_back(last_command);
    remote_on = 1'b1;
    dsp_ready_rate = 0;
    stage_burst(last_command, 12, 0);
    wait_stage_list();
    wait_cycles(100);
    dsp_ready_rate = 1000;
    wait_idle(80);
    remote_release(last_command);
    drain(4000);
    check_counters();

    // every queue alone in every class
    walk_queues();
    drain(4000);
    check_counters();

    // a buffered pair behind 0 to 6 entries
    buffered_pairs();
    drain(4000);
    check_counters();

    // returned credit of every queue
    credit_walk();
    drain(4000);
    check_counters();

    // last command of every queue as its partner is disabled
    disable_race();
    drain(4000);
    check_counters();
  endtask

  // ==========================================================================
  // Walk of every queue
  // ==========================================================================

  task automatic wait_list_sent();
    while (stage_list.size() > 0 || stg_tvalid)
      @(posedge clk);
  endtask

  // A stuck class choice never recovers, so a loose bound is enough.
  task automatic walk_wait(input int qid, input int count, input string label);
    longint start;
    start = cycle;
    while (model.queue[qid].dispatches < count && cycle - start < WALK_BOUND)
      @(posedge clk);
    if (model.queue[qid].dispatches < count)
      fail($sformatf("%s: queue %0d class %0d dispatched %0d of %0d commands within %0d cycles", label, qid,
                     model.queue[qid].klass, model.queue[qid].dispatches, count, WALK_BOUND));
    wait_cycles(WALK_QUIET);
    if (model.queue[qid].dispatches != count)
      fail($sformatf("%s: queue %0d class %0d dispatched %0d commands, expected %0d", label, qid,
                     model.queue[qid].klass, model.queue[qid].dispatches, count));
  endtask

  int walk_pass[];    // pass for which each queue is configured

  task automatic walk_configure(input int pass);
    for (int q = 0; q < queues; q++) begin
      if (model.queue[q].enabled)
        disable_queue(q);
      if (pass == 0) begin
        reg_write(queue_reg(q, Q_TAIL), {16'h0, 8'd2, 8'(q % 3)});
        reg_write(queue_reg(q, Q_HEAD), {16'h0, 8'd2, 8'(q % 3)});
        reg_write(queue_reg(q, Q_CTRLR), 32'(q % CONTROLLERS));
      end
      reg_write(queue_reg(q, Q_CTRL), {29'h0, 2'((q + pass) % 4), 1'b1});
      walk_pass[q] = pass;
    end
  endtask

  // Every queue takes every class in turn, with limit 2 and nothing else
  // pickable. With all weights 0, a class that shows a queue it does not hold
  // is chosen again within two picks and then stalls its own queue. In the
  // first pass each queue also takes its last credit at full rate (three
  // staged, two credits) and then its last command with two credits.
  task automatic walk_queues();
    int partner;
    int single_before;
    int partner_before;

    reg_write(ADDR_WRR_WEIGHT, 32'h0);
    remote_on = 1'b1;
    remote_delay = 6;
    remote_coalesce = 0;
    walk_pass = new[queues];
    foreach (walk_pass[q])
      walk_pass[q] = -1;
    for (int pass = 0; pass < 4; pass++) begin

      // Register writes run ahead of the walk, and a queue that has just
      // been enabled holds nothing, so it stays out of the pick.
      fork
        walk_configure(pass);
      join_none

      // each queue alone
      for (int q = 0; q < queues; q++) begin
        while (walk_pass[q] != pass)
          @(posedge clk);
        if (pass == 0) begin
          remote_hold.push_back(q);
          stage_burst(q, 3, 0);
          wait_list_sent();
          walk_wait(q, 2, "last credit walk");
          remote_release(q);
          walk_wait(q, 3, "last command walk");
        end else begin
          stage_burst(q, 2, 0);
          wait_list_sent();
          walk_wait(q, 2, "class walk");
        end
      end
      wait_idle(40);
    end

    // Pairs of one class: a single command, and three for the queue four
    // above. Walking down, the class last picked the partner of the pair
    // before, so its search finds the single command first and the partner
    // is picked at the edge where that last command lands. A queue left
    // without commands must then stay out of the next search.
    for (int q = queues - 1; q >= 0; q--) begin
      partner = (q + 4) % queues;
      single_before = model.queue[q].dispatches;
      partner_before = model.queue[partner].dispatches;
      stage_burst(q, 1, 0);
      stage_burst(partner, 3, 0);
      wait_list_sent();
      walk_wait(q, single_before + 1, "pair walk");
      walk_wait(partner, partner_before + 3, "pair walk");
    end
    wait_idle(40);
  endtask

  // Each queue in turn is left with one command staged and no credits, and
  // one completion then returns two while nothing else is pickable. Every
  // queue is timed, because each has its own credit load path.
  task automatic credit_walk();
    int     earlier;
    longint taken;
    int     latency;

    remote_on = 1'b1;
    remote_delay = 6;
    remote_coalesce = 0;
    for (int q = 0; q < queues; q++) begin
      earlier = model.queue[q].dispatches;
      remote_hold.push_back(q);
      stage_burst(q, 3, 0);
      wait_list_sent();
      walk_wait(q, earlier + 2, "credit walk");

      dsp_first_valid.delete();
      remote_release(q);
      while (cpl_list.size() > 0 || cpl_tvalid)
        @(posedge clk);
      taken = cpl_taken_cycle[$];
      while (!dsp_first_valid.exists(q) && cycle - taken < WALK_BOUND)
        @(posedge clk);
      if (!dsp_first_valid.exists(q))
        fail($sformatf("credit walk: queue %0d did not dispatch within %0d cycles of its completion", q,
                       WALK_BOUND));
      else begin
        latency = int'(dsp_first_valid[q] - taken);
        if (latency != CREDIT_TO_PORT)
          fail($sformatf("credit walk: queue %0d reached dsp_ %0d cycles after its completion, expected %0d", q,
                         latency, CREDIT_TO_PORT));
      end
    end
  endtask

  // ==========================================================================
  // Disable against a last pick
  // ==========================================================================

  int     race_offset   = -1;    // release offset at which the disable lands at the edge of the last pick
  longint race_sent     = -1;    // cycles from the release to the last command at dsp_, at that offset
  bit     race_disabled = 1'b0;

  // A partner of the queue's class fills the output FIFO while dsp_tready is
  // low and keeps four commands staged, and the queue under test gets one.
  // The partner's disable is posted in the low phase of clk_csr, so that the
  // bridge takes it at the same edge in every trial, and dsp_tready rises
  // offset cycles later. The first pick after the stall is the single
  // command, because the class last picked the partner.
  task automatic race_trial(input int single, input int partner, input int offset,
                            output int partner_picks, output longint sent_after);
    int     resp;
    int     settled;
    int     single_before;
    int     refills_before;
    longint start;
    longint release_cycle;

    partner_picks = -1;
    sent_after    = -1;
    if (model.queue[partner].enabled) begin
      disable_queue(partner);
      wait_not_busy(partner);
    end
    if (!model.queue[single].enabled)
      reg_write(queue_reg(single, Q_CTRL), {29'h0, 2'(single % 4), 1'b1});
    if (!model.queue[single].enabled || !model.queue[single].credit_known ||
        model.queue[single].credits_upper() < 1 || model.queue[single].pending.size() != 0) begin
      fail($sformatf("disable race: queue %0d is not enabled and idle with a credit in hand", single));
      return;
    end
    reg_write_resp(queue_reg(partner, Q_CTRL), {29'h0, 2'(model.queue[single].klass), 1'b1}, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("disable race: enable of partner %0d answered %0d", partner, resp));
      return;
    end

    // partner stalled behind a full FIFO
    dsp_ready_rate = 0;
    stage_queues.delete();
    stage_queues.push_back(partner);
    stage_mode = 2;
    settled = 0;
    start = cycle;
    while (settled < RACE_SETTLE && cycle - start < 400) begin
      @(posedge clk);
      settled = (model.queue[partner].tokens == 0 && !stg_tvalid) ? settled + 1 : 0;
    end
    stage_mode = 0;
    stage_queues.delete();
    if (settled < RACE_SETTLE) begin
      fail($sformatf("disable race: partner %0d still picked with dsp_tready low", partner));
      dsp_ready_rate = 1000;
      return;
    end

    stage_burst(single, 1, 0);
    wait_list_sent();
    wait_cycles(8);
    single_before  = model.queue[single].dispatches;
    refills_before = model.queue[partner].refills;

    // disable, then release
    race_disabled = 1'b0;
    do
      @(negedge clk);
    while (clk_csr);
    fork
      begin
        disable_queue(partner);
        race_disabled = 1'b1;
      end
    join_none
    repeat (offset + 1)
      @(posedge clk);
    dsp_ready_rate = 1000;
    @(negedge clk);
    release_cycle = cycle;
    while (!race_disabled)
      @(posedge clk);
    wait_idle(24);

    partner_picks = model.queue[partner].dispatches - refills_before;
    if (dsp_last_cycle.exists(single))
      sent_after = dsp_last_cycle[single] - release_cycle;
    if (model.queue[single].dispatches != single_before + 1)
      fail($sformatf("disable race: queue %0d with one command staged dispatched %0d times", single,
                     model.queue[single].dispatches - single_before));

    // Whatever number of picks the partner had left, the rest stays staged.
    reg_check(queue_reg(partner, Q_CTRL), 1'b1);
  endtask

  // The pick after the last command finds the partner gone and the queue
  // under test masked, so that queue's last flag alone keeps it from a second
  // win, which would take a slot it does not hold. The release offset that
  // lands the disable at the edge of the last pick is found first: the partner
  // is picked after the single command for every earlier offset, once just
  // before that offset and never from it on. Every queue is then tried there.
  task automatic disable_race();
    int     partner;
    int     spare;
    int     picks;
    int     picks_before;
    longint sent;
    string  swept;

    partner = spread_queue(30);
    spare   = spread_queue(31);
    remote_on      = 1'b0;
    dsp_ready_rate = 1000;
    stage_rate     = 1000;
    stage_bad_rate = 0;
    stage_priority = -1;
    disable_queue(partner);
    disable_queue(spare);
    wait_not_busy(partner);
    wait_not_busy(spare);
    reg_write(queue_reg(partner, Q_TAIL), {16'h0, 8'(RACE_DEPTH), 8'h0});
    reg_write(queue_reg(partner, Q_HEAD), {16'h0, 8'(RACE_DEPTH), 8'h0});
    reg_write(queue_reg(spare, Q_TAIL), {16'h0, 8'(RACE_DEPTH), 8'h0});
    reg_write(queue_reg(spare, Q_HEAD), {16'h0, 8'(RACE_DEPTH), 8'h0});

    // release offset sweep
    race_offset = -1;
    picks_before = -1;
    swept = "";
    for (int offset = 0; offset < RACE_OFFSETS && race_offset < 0; offset++) begin
      race_trial(spread_queue(40 + offset), partner, offset, picks, sent);
      swept = {swept, $sformatf(" %0d", picks)};
      if (picks == 0) begin
        race_offset = offset;
        race_sent   = sent;
        if (picks_before != 1)
          fail($sformatf("disable race: partner picked %0d times at offset %0d and not at offset %0d", picks_before,
                         offset - 1, offset));
      end
      picks_before = picks;
    end
    if (race_offset < 0) begin
      fail($sformatf("disable race: the partner was still picked at release offset %0d", RACE_OFFSETS - 1));
      return;
    end
    $display("limits: disable race lands at the last pick with dsp_tready released %0d cycles after the write",
             race_offset);
    $display("limits: partner picks after the last command, by release offset:%s", swept);

    // every queue at that offset
    for (int q = 0; q < queues; q++) begin
      race_trial(q, (q == partner) ? spare : partner, race_offset, picks, sent);
      if (picks != 0)
        fail($sformatf("disable race: partner picked %0d times after queue %0d took its last command", picks, q));
      else if (sent != race_sent)
        fail($sformatf("disable race: queue %0d reached dsp_ %0d cycles after the release, %0d in the sweep", q,
                       sent, race_sent));
    end
  endtask

  // ==========================================================================
  // Buffered pairs
  // ==========================================================================

  function automatic int next_bank(int qid);
    return (qid / 64 + model.queue[qid].accepted % SLOTS) % (queues / 64);
  endfunction

  function automatic bit pair_idle(int qid);
    sqs_queue s;
    s = model.queue[qid];
    return s.enabled && s.credit_known && s.pending.size() == 0 && s.tokens == SLOTS &&
           s.refills == s.dispatches && s.limit - s.outstanding() == 2;
  endfunction

  // Dispatch reads hold one bank for the whole window, so the first
  // descriptor of an urgent queue waits in the write buffer behind a number
  // of filler entries, and its second follows it there. The second must not
  // be counted staged before the first, whatever entries the pair takes. A
  // descriptor of an absent queue follows, so S2 holds another queue.
  task automatic buffered_pairs();
    int     hot;
    int     pair;
    int     fillers[$];
    int     readers[$];
    int     earlier;
    longint last_read;

    for (int place = 0; place < PAIR_PLACES; place++) begin
      hot = (place + 2) % (queues / 64);
      pair = -1;
      fillers.delete();
      readers.delete();
      for (int q = 0; q < queues; q++) begin
        if (!pair_idle(q) || next_bank(q) != hot)
          continue;
        if (pair < 0 && model.queue[q].klass == 0)
          pair = q;
        else if (fillers.size() < 2)
          fillers.push_back(q);
        else if (readers.size() < PAIR_READERS && model.queue[q].klass != 0)
          readers.push_back(q);
      end
      if (pair < 0 || fillers.size() < 2 || readers.size() < PAIR_READERS) begin
        fail($sformatf("buffered pairs: bank %0d has too few idle queues", hot));
        return;
      end

      // readers staged while the output is held
      dsp_ready_rate = 0;
      foreach (readers[i])
        stage_burst(readers[i], 1, 0);
      wait_list_sent();
      wait_cycles(40);

      // fillers, then the pair, inside the read window
      earlier = model.queue[pair].dispatches;
      dsp_first_valid.delete();
      dsp_ready_rate = 1000;
      wait_cycles(6);
      stage_burst(fillers[0], (place < SLOTS) ? place : SLOTS, 0);
      stage_burst(fillers[1], (place > SLOTS) ? place - SLOTS : 0, 0);
      stage_burst(pair, 2, 0);
      stage_burst(queues + place, 1, 0);
      wait_list_sent();
      wait_idle(60);

      last_read = 0;
      foreach (readers[i])
        if (dsp_last_cycle.exists(readers[i]) && dsp_last_cycle[readers[i]] > last_read)
          last_read = dsp_last_cycle[readers[i]];
      if (model.queue[pair].dispatches != earlier + 2)
        fail($sformatf("buffered pair %0d: queue %0d dispatched %0d of 2", place, pair,
                       model.queue[pair].dispatches - earlier));
      else if (dsp_first_valid[pair] <= last_read)
        fail($sformatf("buffered pair %0d: queue %0d left at cycle %0d while its bank was read until %0d", place,
                       pair, dsp_first_valid[pair], last_read));
    end
  endtask

  task automatic send_completion_now(input int sqid, input int head);
    push_completion(sqid, head, 0);
    while (cpl_list.size() > 0 || cpl_tvalid)
      @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic check_bad_completions(input int pair_queue, input int wide_queue, input int busy);
    int head;
    int size;
    int outstanding;

    send_completion_now(queues, 0);
    send_completion_now(16'hFFFF, 0);
    send_completion_now(spread_queue(20), 0);
    send_completion_now(pair_queue, 2);
    send_completion_now(wide_queue, model.queue[wide_queue].head);

    // outstanding commands held back, then over-advanced and stale heads
    remote_hold.push_back(busy);
    remote_on = 1'b1;
    stage_burst(busy, 3, 2);
    wait_stage_list();
    wait_idle(40);
    remote_on = 1'b0;
    size = model.queue[busy].head_limit + 1;
    outstanding = model.queue[busy].outstanding();
    if (outstanding != 3)
      fail($sformatf("queue %0d has %0d outstanding commands, expected 3", busy, outstanding));
    head = model.queue[busy].head;
    send_completion_now(busy, (head + outstanding + 1) % size);
    send_completion_now(busy, (head + size - 1) % size);
    send_completion_now(busy, size + 3);
    send_completion_now(busy, head);
    send_completion_now(busy, (head + 1) % size);
    send_completion_now(busy, (head + 1) % size);
    send_completion_now(busy, (head + 3) % size);
    send_completion_now(busy, (head + 4) % size);
    remote_hold.delete();
  endtask

  // ==========================================================================
  // Run: weighted round robin
  // ==========================================================================

  // Is the class sequence one evolution of the round robin of section 5 from
  // some count and pointer state, with every class non-empty throughout?
  function automatic bit wrr_sequence_fits(int picks[$], int weight_high, int weight_medium, int weight_low);
    int weight[3];
    int count[3];
    int pointer;
    int chosen;
    bit fits;
    weight[0] = weight_high;
    weight[1] = weight_medium;
    weight[2] = weight_low;
    for (int c0 = 0; c0 <= weight_high + 1; c0++)
      for (int c1 = 0; c1 <= weight_medium + 1; c1++)
        for (int c2 = 0; c2 <= weight_low + 1; c2++)
          for (int p = 0; p < 3; p++) begin
            count[0] = c0;
            count[1] = c1;
            count[2] = c2;
            pointer = p;
            fits = 1'b1;
            foreach (picks[i]) begin
              if (count[0] == 0 && count[1] == 0 && count[2] == 0)
                for (int k = 0; k < 3; k++)
                  count[k] = weight[k] + 1;
              chosen = -1;
              for (int k = 0; k < 3; k++)
                if (chosen < 0 && count[(pointer + k) % 3] > 0)
                  chosen = (pointer + k) % 3;
              if (chosen + 1 != picks[i]) begin
                fits = 1'b0;
                break;
              end
              count[chosen]--;
              pointer = (chosen + 1) % 3;
            end
            if (fits)
              return 1'b1;
          end
    return 1'b0;
  endfunction

  task automatic measure_classes(input int window, input int weight_high, input int weight_medium, input int weight_low,
                                 input string label, input int urgent_share);
    int picks[$];
    int counts[4];
    int share;
    int total;
    longint start_beats;
    dsp_order.delete();
    record_order = 1'b1;
    start_beats = dsp_beats;
    wait_cycles(window);
    record_order = 1'b0;
    foreach (counts[k])
      counts[k] = 0;
    foreach (dsp_order[i]) begin
      counts[model.queue[dsp_order[i]].klass]++;
      if (model.queue[dsp_order[i]].klass != 0)
        picks.push_back(model.queue[dsp_order[i]].klass);
    end
    total = counts[1] + counts[2] + counts[3];
    $display("wrr %s: %0d cycles, urgent %0d high %0d medium %0d low %0d", label, window,
             counts[0], counts[1], counts[2], counts[3]);
    if (dsp_beats - start_beats < window - 8)
      fail($sformatf("wrr %s: %0d dispatches in %0d cycles", label, dsp_beats - start_beats, window));
    if (urgent_share >= 0) begin
      share = (1000 * counts[0]) / (counts[0] + total);
      if (share < urgent_share - 20 || share > urgent_share + 20)
        fail($sformatf("wrr %s: urgent share %0d per mille, expected %0d", label, share, urgent_share));
    end
    if (total > 0) begin
      model.weight_high = weight_high;
      model.weight_medium = weight_medium;
      model.weight_low = weight_low;
      for (int k = 1; k <= 3; k++) begin
        share = (1000 * counts[k]) / total;
        if (share < model.wrr_share(k) - 15 || share > model.wrr_share(k) + 15)
          fail($sformatf("wrr %s: class %0d share %0d per mille, expected %0d", label, k, share,
                         model.wrr_share(k)));
      end
      if (picks.size() > 2) begin
        picks.pop_front();
        if (!wrr_sequence_fits(picks, weight_high, weight_medium, weight_low))
          fail($sformatf("wrr %s: class order does not follow the round robin", label));
      end
    end
  endtask

  // The urgent queue's share of the cycles is set by its own staging, not by
  // the arbiter, because a write held in the write buffer keeps its slot and
  // the feed then finds the queue full. Each urgent beat is therefore timed
  // from its own stg_ beat. With strict priority it leaves at the later of
  // STAGE_TO_PORT after that beat and two cycles after the previous urgent
  // beat (the winner mask). A beat whose S2 met an A2 read of its bank went
  // through the write buffer and is not timed, nor is the next beat of the
  // queue while the buffered one may still be held. The window has no
  // register access and dsp_tready stays high, so no pick bubble is expected.
  task automatic measure_urgent(input int qid, input int window, input int weight_high, input int weight_medium,
                                input int weight_low, input string label);
    int     picks;
    int     buffered;
    int     timed;
    int     late;
    int     worst;
    int     excess;
    longint bank_read;
    longint earliest;
    bit     direct;
    bit     direct_last;

    read_bank.delete();
    urgent_staged.delete();
    urgent_sent.delete();
    urgent_bank.delete();
    urgent_watch = qid;
    measure_classes(window, weight_high, weight_medium, weight_low, label, -1);
    urgent_watch = -1;

    // beats that staged directly
    picks = urgent_sent.size();
    buffered = 0;
    timed = 0;
    late = 0;
    worst = 0;
    direct_last = 1'b0;
    for (int k = 1; k < picks; k++) begin
      bank_read = urgent_staged[k] + STAGE_WRITE_BEAT;
      direct = urgent_staged[k] >= 0 && !(read_bank.exists(bank_read) && read_bank[bank_read] == urgent_bank[k]);
      if (!direct)
        buffered++;
      direct = direct && (direct_last || urgent_sent[k - 1] <= bank_read + 1);
      direct_last = direct;
      if (!direct)
        continue;
      earliest = urgent_sent[k - 1] + 2;
      if (urgent_staged[k] + STAGE_TO_PORT > earliest)
        earliest = urgent_staged[k] + STAGE_TO_PORT;
      excess = int'(urgent_sent[k] - earliest);
      timed++;
      if (excess != 0)
        late++;
      if (excess > worst || -excess > worst)
        worst = (excess < 0) ? -excess : excess;
    end

    $display("wrr %s: queue %0d picked %0d times, %0d met a bank read in S2, %0d timed, %0d off time (worst %0d)",
             label, qid, picks, buffered, timed, late, worst);
    if (late > 0)
      fail($sformatf("wrr %s: %0d of %0d timed urgent beats missed their earliest cycle, by up to %0d cycles",
                     label, late, timed, worst));
    if (2 * timed < picks)
      fail($sformatf("wrr %s: only %0d of %0d urgent beats could be timed", label, timed, picks));
  endtask

  // Within a class every queue is picked in turn, ascending and wrapping.
  task automatic check_round_robin(input int members[$], input string label);
    int last;
    int expected;
    int position;
    int faults;
    faults = 0;
    last = -1;
    foreach (dsp_order[i]) begin
      position = -1;
      foreach (members[k])
        if (members[k] == dsp_order[i])
          position = k;
      if (position < 0)
        continue;
      if (last >= 0) begin
        expected = (last + 1) % members.size();
        if (position != expected)
          faults++;
      end
      last = position;
    end
    if (faults > 0)
      fail($sformatf("wrr %s: %0d picks out of round-robin turn", label, faults));
  endtask

  task automatic run_wrr();
    int high_queues[$];
    int medium_queues[$];
    int low_queues[$];
    int urgent_queues[$];
    int members[$];
    int half;

    for (int i = 0; i < 4; i++) begin
      high_queues.push_back(spread_queue(4 * i));
      medium_queues.push_back(spread_queue(4 * i + 1));
      low_queues.push_back(spread_queue(4 * i + 2));
    end
    for (int i = 0; i < 4; i++)
      urgent_queues.push_back(spread_queue(30 + i));
    half = spread_queue(34);
    high_queues.sort();
    medium_queues.sort();
    low_queues.sort();

    reg_write(ADDR_WRR_WEIGHT, 32'h0000_0103);
    remote_on = 1'b1;
    remote_delay = 10;
    dsp_ready_rate = 0;
    stage_queues.delete();
    foreach (high_queues[i]) begin
      setup_queue(high_queues[i], 1, 63, 1, 0);
      setup_queue(medium_queues[i], 2, 63, 2, 0);
      setup_queue(low_queues[i], 3, 63, 3, 0);
      stage_queues.push_back(high_queues[i]);
      stage_queues.push_back(medium_queues[i]);
      stage_queues.push_back(low_queues[i]);
    end
    stage_rate = 1000;
    stage_mode = 2;
    wait_cycles(100);
    dsp_ready_rate = 1000;
    wait_cycles(100);

    // weights 3, 1, 0
    measure_classes(1400, 3, 1, 0, "weights 3 1 0", -1);
    check_round_robin(high_queues, "high");
    check_round_robin(medium_queues, "medium");
    check_round_robin(low_queues, "low");

    // new weights apply from the next round
    reg_write(ADDR_WRR_WEIGHT, 32'h0002_0000);
    wait_cycles(50);
    measure_classes(1200, 0, 0, 2, "weights 0 0 2", -1);
    reg_write(ADDR_WRR_WEIGHT, 32'h0000_0000);
    wait_cycles(50);
    measure_classes(900, 0, 0, 0, "weights 0 0 0", -1);

    // urgent queues always pickable take every pick
    foreach (urgent_queues[i]) begin
      setup_queue(urgent_queues[i], 0, 63, 4, 0);
      stage_queues.push_back(urgent_queues[i]);
    end
    wait_cycles(100);
    measure_classes(800, 0, 0, 0, "urgent", 1000);
    members = urgent_queues;
    members.sort();
    check_round_robin(members, "urgent");

    // An urgent queue fed every third cycle wins every time it holds a
    // command, and the masked cycle after each win goes to the other classes.
    // One queue cannot be fed faster, because a slot returns about ten
    // cycles after it was used.
    foreach (urgent_queues[i])
      disable_queue(urgent_queues[i]);
    foreach (urgent_queues[i])
      stage_queues.pop_back();
    reg_write(ADDR_WRR_WEIGHT, 32'h0000_0103);
    setup_queue(half, 0, 63, 4, 0);
    stage_priority = half;
    stage_period = 3;
    wait_cycles(100);
    measure_urgent(half, 1400, 3, 1, 0, "third-rate urgent");
    stage_priority = -1;

    drain(4000);
    check_counters();
    check_queue_state(high_queues[0]);
    check_queue_state(half);
  endtask

  // ==========================================================================
  // Run: keep-alive
  // ==========================================================================

  task automatic ka_spacing(input int ctrl, input int interval, input int prescale, input longint from,
                            input int slack, output int count);
    longint previous;
    longint spacing;
    longint low_bound;
    longint high_bound;
    low_bound  = longint'(interval / 2 - 1) * (prescale + 1);
    high_bound = longint'(interval / 2 + 1) * (prescale + 1) + 2 * CONTROLLERS + slack;
    previous = -1;
    count = 0;
    foreach (ka_rise_cycle[i]) begin
      if (ka_rise_ctrl[i] != ctrl || ka_rise_cycle[i] < from)
        continue;
      count++;
      if (previous >= 0) begin
        spacing = ka_rise_cycle[i] - previous;
        if (spacing < low_bound || spacing > high_bound)
          fail($sformatf("keep-alives of controller %0d %0d cycles apart, expected %0d to %0d",
                         ctrl, spacing, low_bound, high_bound));
      end
      previous = ka_rise_cycle[i];
    end
  endtask

  function automatic int ka_count_since(int ctrl, longint from);
    int count;
    count = 0;
    foreach (ka_rise_cycle[i])
      if ((ctrl < 0 || ka_rise_ctrl[i] == ctrl) && ka_rise_cycle[i] >= from)
        count++;
    return count;
  endfunction

  task automatic run_keepalive();
    int     prescale;
    int     admin1;
    int     admin2;
    int     admin3;
    int     refreshed;
    int     count;
    longint start;
    longint last_dispatch;
    longint held;
    longint returned;
    longint rise;
    logic [31:0] data;
    logic [31:0] time_value;
    int     resp;

    prescale = 3;
    admin1 = spread_queue(40);
    admin2 = spread_queue(41);
    admin3 = spread_queue(42);
    refreshed = spread_queue(43);
    reg_write(ADDR_KA_PRESCALE, prescale);
    remote_on = 1'b1;
    remote_delay = 8;
    dsp_ready_rate = 1000;

    // controller 1 idle: a keep-alive every half interval
    setup_queue(admin1, 1, 7, 1, 3);
    reg_write(ctrl_reg(1, KA_INTERVAL), 60);
    set_admin(1, admin1, 1'b1);
    reg_check(ctrl_reg(1, KA_INTERVAL), 1'b1);
    reg_check(ctrl_reg(1, KA_ADMIN), 1'b1);

    // controller 4 interval 0 and controller 5 admin invalid never send
    setup_queue(spread_queue(44), 1, 7, 4, 0);
    reg_write(ctrl_reg(4, KA_INTERVAL), 0);
    set_admin(4, spread_queue(44), 1'b1);
    reg_write(ctrl_reg(5, KA_INTERVAL), 20);
    set_admin(5, spread_queue(44), 1'b0);

    // controller 3 refreshed by dispatches every 25 ticks, interval 80
    setup_queue(admin3, 2, 7, 3, 0);
    setup_queue(refreshed, 2, 31, 3, 0);
    reg_write(ctrl_reg(3, KA_INTERVAL), 80);
    set_admin(3, admin3, 1'b1);
    start = cycle;
    for (int i = 0; i < 12; i++) begin
      stage_burst(refreshed, 1, 0);
      wait_cycles(25 * (prescale + 1));
    end
    last_dispatch = dsp_last_cycle[refreshed];
    ka_spacing(1, 60, prescale, start, 40, count);
    if (count < 7)
      fail($sformatf("controller 1 sent %0d keep-alives, expected at least 7", count));
    if (ka_count_since(3, start + 80 * (prescale + 1)) != 0)
      fail("controller 3 sent a keep-alive although dispatches kept it fresh");
    if (ka_count_since(4, 0) != 0 || ka_count_since(5, 0) != 0)
      fail("a controller with interval 0 or no valid admin queue sent a keep-alive");

    // once dispatches stop, controller 3 is due after half its interval
    wait_cycles(100 * (prescale + 1));
    count = 0;
    foreach (ka_rise_cycle[i])
      if (ka_rise_ctrl[i] == 3 && ka_rise_cycle[i] > last_dispatch) begin
        if (count == 0 && (ka_rise_cycle[i] - last_dispatch < (40 - 1) * (prescale + 1) - 8 ||
                           ka_rise_cycle[i] - last_dispatch > (40 + 1) * (prescale + 1) + 2 * CONTROLLERS + 40))
          fail($sformatf("controller 3 keep-alive %0d cycles after its last dispatch",
                         ka_rise_cycle[i] - last_dispatch));
        count++;
      end
    if (count == 0)
      fail("controller 3 sent no keep-alive after its dispatches stopped");

    // KA_LAST follows KA_TIME
    reg_read(ctrl_reg(1, KA_LAST), 1'b0, data);
    reg_read(ADDR_KA_TIME, 1'b0, time_value);
    if (data > time_value || time_value - data > 64)
      fail($sformatf("KA_LAST of controller 1 is %0d at time %0d", data, time_value));

    // ka_ready low holds the request and every other keep-alive
    ka_ready_hold = 1'b1;
    start = cycle;
    while (!ka_valid && cycle - start < 1000)
      @(posedge clk);
    held = ka_beats;
    wait_cycles(400);
    if (ka_beats != held)
      fail("a keep-alive was taken while ka_ready was low");
    if (ka_count_since(-1, start) > 1)
      fail("a second keep-alive was requested while one was pending");
    ka_ready_hold = 1'b0;
    wait_cycles(4);
    if (ka_beats != held + 1)
      fail($sformatf("%0d keep-alives taken when ka_ready rose, expected 1", ka_beats - held));

    // An admin queue without credit holds back only its own controller,
    // whose request is refused at each visit. Controller 1 stays due every
    // half interval and is served within a loop of two served requests and
    // one refused.
    remote_hold.push_back(admin2);
    setup_queue(admin2, 3, 1, 2, 1);
    reg_write(ctrl_reg(2, KA_INTERVAL), 40);
    set_admin(2, admin2, 1'b1);
    start = cycle;
    while (model.queue[admin2].keepalives < 1 && cycle - start < 2000)
      @(posedge clk);
    if (model.queue[admin2].keepalives != 1)
      fail("controller 2 sent no keep-alive");
    held = cycle;
    wait_cycles(1000);
    if (ka_count_since(2, held + 1) != 0)
      fail("controller 2 sent a keep-alive without a credit on its admin queue");
    ka_check_window(1, held, cycle, (60 / 2 - 1) * (prescale + 1), (60 / 2 + 1) * (prescale + 1) + ka_loop_most(2, 1, 0),
                    "controller 2 without a credit", count);
    if (count < 3)
      fail($sformatf("controller 1 sent %0d keep-alives in 1000 cycles while controller 2 waited for a credit", count));

    // the returned credit counts within CREDIT_BOUND, and controller 2 is
    // served at its next visit
    start = cycle;
    remote_release(admin2);
    returned = -1;
    while (returned < 0 && cycle - start < 200) begin
      @(negedge clk);
      returned = cpl_taken_after(admin2, start);
    end
    ka_wait_rise(2, start, 1000, rise);
    if (returned < 0 || rise < 0)
      fail("controller 2 keep-alive did not follow the returned credit");
    else if (rise - returned > CREDIT_BOUND + ka_loop_most(2, 1, 0) + KA_VISIT_TO_PORT)
      fail($sformatf("controller 2 keep-alive came %0d cycles after its credit returned, expected at most %0d",
                     rise - returned, CREDIT_BOUND + ka_loop_most(2, 1, 0) + KA_VISIT_TO_PORT));
    wait_cycles(200);

    // admin commands share the tail with keep-alives
    for (int i = 0; i < 6; i++) begin
      stage_burst(admin1, 2, 0);
      wait_cycles(40);
    end
    wait_cycles(200);

    // a keep-alive admin queue must name a present queue
    reg_write_resp(ctrl_reg(6, KA_ADMIN), {1'b1, 21'h0, 10'(queues)}, resp);
    reg_check(ctrl_reg(6, KA_ADMIN), 1'b1);
    reg_check(ctrl_reg(6, KA_LAST), 1'b0);

    // clear every admin queue and drain
    for (int c = 1; c <= 5; c++)
      set_admin(c, 0, 1'b0);
    wait_cycles(2 * CONTROLLERS + 40);
    drain(4000);
    check_counters();
    check_queue_state(admin1);
    check_queue_state(admin2);
    check_queue_state(admin3);

    // every controller due at once, each with its own admin queue
    ka_all_controllers();
  endtask

  task automatic ka_all_controllers();
    int     admin[CONTROLLERS];
    int     qid;
    longint start;
    qid = 0;
    for (int c = 0; c < CONTROLLERS; c++) begin
      while (model.queue[qid].enabled)
        qid++;
      admin[c] = qid;
      setup_queue(qid, c % 4, (c % 2 == 0) ? 1 : 7, c, c % 2);
      reg_write(ctrl_reg(c, KA_INTERVAL), 8 + c % 8);
      qid += 5;
    end
    start = cycle;
    for (int c = 0; c < CONTROLLERS; c++)
      set_admin(c, admin[c], 1'b1);
    wait_cycles(1500);
    for (int c = 0; c < CONTROLLERS; c++)
      if (ka_count_since(c, start) == 0)
        fail($sformatf("controller %0d sent no keep-alive while all 64 were due", c));
    for (int c = 0; c < CONTROLLERS; c++)
      set_admin(c, 0, 1'b0);
    wait_cycles(2 * CONTROLLERS + 40);
    drain(4000);
    check_counters();
    for (int c = 0; c < CONTROLLERS; c += 9)
      check_queue_state(admin[c]);
  endtask

  // ==========================================================================
  // Keep-alive timing helpers
  // ==========================================================================

  // first keep-alive rise of a controller after an edge, -1 when none yet
  function automatic longint ka_rise_after(int ctrl, longint since);
    longint found;
    found = -1;
    for (int i = ka_rise_cycle.size() - 1; i >= 0 && ka_rise_cycle[i] > since; i--)
      if (ctrl < 0 || ka_rise_ctrl[i] == ctrl)
        found = ka_rise_cycle[i];
    return found;
  endfunction

  function automatic longint cpl_taken_after(int qid, longint since);
    longint found;
    found = -1;
    for (int i = cpl_taken_cycle.size() - 1; i >= 0 && cpl_taken_cycle[i] > since; i--)
      if (cpl_taken_qid[i] == qid)
        found = cpl_taken_cycle[i];
    return found;
  endfunction

  function automatic bit csr_edge(longint edge_index);
    return (edge_index % 2) == csr_edge_parity;
  endfunction

  task automatic ka_wait_rise(input int ctrl, input longint since, input int timeout, output longint rise);
    longint start;
    start = cycle;
    rise = ka_rise_after(ctrl, since);
    while (rise < 0 && cycle - start < timeout) begin
      @(negedge clk);
      rise = ka_rise_after(ctrl, since);
    end
  endtask

  // Keep-alive rises of one controller in a window must be spaced within
  // [least, most], and the first and last may lie at most `most` cycles
  // from the window's ends. One error sums up every spacing out of range.
  task automatic ka_check_window(input int ctrl, input longint from, input longint stop, input int least,
                                 input int most, input string label, output int count);
    longint previous;
    longint spacing;
    longint shortest;
    longint longest;
    longint first_bad;
    int     bad;
    previous  = from;
    count     = 0;
    bad       = 0;
    shortest  = -1;
    longest   = 0;
    first_bad = -1;
    foreach (ka_rise_cycle[i]) begin
      if (ka_rise_ctrl[i] != ctrl || ka_rise_cycle[i] <= from || ka_rise_cycle[i] > stop)
        continue;
      spacing = ka_rise_cycle[i] - previous;
      if (spacing > most || (count > 0 && spacing < least)) begin
        bad++;
        if (first_bad < 0)
          first_bad = ka_rise_cycle[i];
      end
      if (count > 0 && (shortest < 0 || spacing < shortest))
        shortest = spacing;
      if (spacing > longest)
        longest = spacing;
      previous = ka_rise_cycle[i];
      count++;
    end
    if (stop - previous > most) begin
      bad++;
      if (first_bad < 0)
        first_bad = stop;
    end
    if (stop - previous > longest)
      longest = stop - previous;
    if (bad > 0)
      fail($sformatf("%s: controller %0d has %0d keep-alives from cycle %0d to %0d, %0d spacings outside %0d to %0d cycles (first at cycle %0d, longest %0d%s)",
                     label, ctrl, count, from, stop, bad, least, most, first_bad, longest,
                     (shortest < 0) ? "" : $sformatf(", shortest %0d", shortest)));
    else
      $display("%s: controller %0d has %0d keep-alives %0d to %0d cycles apart, allowed %0d to %0d",
               label, ctrl, count, shortest, longest, least, most);
  endtask

  // ==========================================================================
  // Run: keep-alive with a refused request
  // ==========================================================================

  task automatic run_keepalive_refused();
    int     prescale;
    int     interval;
    int     stuck;
    int     served;
    int     stuck_admin;
    int     served_admin;
    int     least;
    int     most;
    int     count;
    longint start;
    longint first;
    longint returned;
    longint rise;
    int     stuck_sent;

    prescale = 3;
    interval = 8;
    stuck = 12;
    served = 45;
    stuck_admin = spread_queue(60);
    served_admin = spread_queue(61);
    remote_on = 1'b1;
    remote_delay = 8;
    reg_write(ADDR_KA_PRESCALE, prescale);

    // controller 45 with credits to spare, controller 12 with one credit
    // whose completions are held back
    setup_queue(served_admin, 0, 63, served, 0);
    reg_write(ctrl_reg(served, KA_INTERVAL), interval);
    set_admin(served, served_admin, 1'b1);
    remote_hold.push_back(stuck_admin);
    setup_queue(stuck_admin, 0, 1, stuck, 0);
    reg_write(ctrl_reg(stuck, KA_INTERVAL), interval);
    set_admin(stuck, stuck_admin, 1'b1);

    start = cycle;
    while (model.queue[stuck_admin].keepalives < 1 && cycle - start < 2000)
      @(posedge clk);
    if (model.queue[stuck_admin].keepalives != 1) begin
      fail("controller 12 sent no keep-alive on its admin queue");
      return;
    end
    first = cycle;

    // Controller 12 is due at every visit from half an interval on and is
    // refused each time, so each loop holds one refused and one served
    // request. Controller 45 is due at every visit as well, since the loop is
    // longer than half its interval.
    wait_cycles(3000);
    least = ka_loop_least(1, 1);
    if (least < (interval / 2) * (prescale + 1))
      least = (interval / 2) * (prescale + 1);
    most = ka_loop_most(1, 1, 0);
    ka_check_window(served, first, cycle, least, most, "refused admin queue", count);
    $display("keepalive_refused: controller 45 got %0d keep-alives in %0d cycles while controller 12 had no credit",
             count, cycle - first);
    stuck_sent = model.queue[stuck_admin].keepalives;
    if (stuck_sent != 1)
      fail($sformatf("controller 12 sent %0d keep-alives on one credit", stuck_sent));
    reg_check(queue_reg(stuck_admin, Q_CTRL), 1'b1);

    // The returned credit counts within CREDIT_BOUND of the completion, and
    // controller 12 is due at its next visit, at most one loop later.
    start = cycle;
    remote_release(stuck_admin);
    returned = -1;
    while (returned < 0 && cycle - start < 200) begin
      @(negedge clk);
      returned = cpl_taken_after(stuck_admin, start);
    end
    ka_wait_rise(stuck, returned, 1000, rise);
    if (returned < 0)
      fail("the completion of controller 12's admin queue was not taken");
    else if (rise < 0)
      fail("controller 12 sent no keep-alive after its credit returned");
    else if (rise - returned > CREDIT_BOUND + ka_loop_most(1, 1, 0) + KA_VISIT_TO_PORT)
      fail($sformatf("controller 12 keep-alive came %0d cycles after its credit returned, expected at most %0d",
                     rise - returned, CREDIT_BOUND + ka_loop_most(1, 1, 0) + KA_VISIT_TO_PORT));
    else
      $display("keepalive_refused: controller 12 keep-alive %0d cycles after its credit returned", rise - returned);

    // both served once credits flow again
    start = cycle;
    wait_cycles(1000);
    ka_check_window(served, start, cycle, ka_loop_least(2, 0), ka_loop_most(2, 0, 0), "credits returned", count);
    ka_check_window(stuck, start, cycle, ka_loop_least(2, 0), ka_loop_most(2, 0, 0), "credits returned", count);

    set_admin(stuck, 0, 1'b0);
    set_admin(served, 0, 1'b0);
    wait_cycles(2 * CONTROLLERS + 40);
    drain(4000);
    check_counters();
    check_queue_state(stuck_admin);
    check_queue_state(served_admin);
  endtask

  // ==========================================================================
  // Run: keep-alive on an admin queue that holds commands
  // ==========================================================================

  // One admin queue in each group of 16. The position steps by 3 from group
  // to group, so 16 groups or more use every position.
  function automatic int held_admin(int group);
    return 16 * group + (3 * group + 7) % 16;
  endfunction

  // Every admin queue holds three staged commands and seven credits when its
  // controller becomes due, while urgent fillers take every pick that is not
  // a keep-alive. The keep-alive must be the queue's first pick, with one
  // credit and one SQ entry, and the commands must then leave unchanged from
  // slots 0 to 2 with the next three entries.
  task automatic run_keepalive_staged();
    int           staged_count;
    int           limit;
    int           size;
    int           groups;
    int           admin[$];
    int           start[$];
    int           fillers[$];
    logic [127:0] staged[$];
    bit           cleared[$];
    int           left;
    int           found;
    int           sent;
    int           taken;
    int           qid;
    int           entry;
    longint       held;
    longint       opened;
    logic [31:0]  data;

    staged_count = 3;
    limit = 7;
    size = limit + 1;
    groups = queues / 16;
    reg_write(ADDR_KA_PRESCALE, 32'h0);
    remote_on = 1'b1;
    remote_delay = 8;
    ka_ready_rate = 1000;

    // urgent fillers, each beside an admin queue in its group
    for (int i = 0; i < 4; i++) begin
      qid = held_admin(i * groups / 4) ^ 8;
      fillers.push_back(qid);
      setup_queue(qid, 0, 63, CONTROLLERS - 1 - i, 0);
    end

    // admin queues in the high, medium and low classes, controller g for group g
    for (int g = 0; g < groups; g++) begin
      admin.push_back(held_admin(g));
      start.push_back((3 * g) % size);
      cleared.push_back(1'b0);
      setup_queue(admin[g], 1 + g % 3, limit, g, start[g]);
      reg_write(ctrl_reg(g, KA_INTERVAL), 1);
      remote_hold.push_back(admin[g]);
    end

    // a full output FIFO holds every pick while the commands are staged
    dsp_ready_rate = 0;
    stage_queues = fillers;
    stage_rate = 1000;
    stage_mode = 2;
    wait_cycles(100);
    stage_mode = 0;
    foreach (admin[g])
      stage_burst(admin[g], staged_count, 0);
    wait_stage_list();
    foreach (admin[g]) begin
      sqs_queue s;
      s = model.queue[admin[g]];
      if (s.pending.size() != staged_count || s.refills != 0 || s.keepalives != 0)
        fail($sformatf("keepalive_staged: admin queue %0d holds %0d staged commands and %0d picks before its keep-alive, expected %0d and none",
                       admin[g], s.pending.size(), s.refills + s.keepalives, staged_count));
      for (int k = 0; k < staged_count; k++) begin
        if (k < s.pending.size() && !s.pending[k].sure)
          fail($sformatf("keepalive_staged: admin queue %0d descriptor %0d may have been dropped", admin[g], k));
        staged.push_back((k < s.pending.size()) ? s.pending[k].data : '0);
      end
    end
    held = cycle;
    foreach (admin[g])
      set_admin(g, admin[g], 1'b1);
    wait_cycles(2 * CONTROLLERS);
    if (ka_count_since(-1, held) != 0)
      fail("keepalive_staged: a keep-alive left while the output FIFO was full");

    // Fillers take a quarter of the cycles, so the urgent class is never
    // empty and the admin queues win only keep-alives. Each admin entry is
    // cleared once its keep-alive is taken, long before the next scan loop.
    pick_qid.delete();
    pick_keepalive.delete();
    pick_slot.delete();
    pick_entry.delete();
    pick_data.delete();
    pick_record = 1'b1;
    opened = cycle;
    stage_mode = 2;
    dsp_ready_rate = 250;
    left = groups;
    while (left > 0 && cycle - opened < 4000) begin
      found = -1;
      foreach (admin[g])
        if (found < 0 && !cleared[g] && model.queue[admin[g]].keepalives > 0)
          found = g;
      if (found >= 0) begin
        set_admin(found, admin[found], 1'b0);
        cleared[found] = 1'b1;
        left--;
      end else
        @(posedge clk);
    end
    if (left > 0)
      fail($sformatf("keepalive_staged: %0d of %0d controllers sent no keep-alive in 4000 cycles", left, groups));

    // the staged commands leave once the fillers stop
    stage_mode = 0;
    dsp_ready_rate = 1000;
    found = 0;
    held = cycle;
    while (found < groups && cycle - held < 1000) begin
      @(posedge clk);
      found = 0;
      foreach (admin[g])
        if (model.queue[admin[g]].dispatches >= staged_count)
          found++;
    end
    wait_cycles(20);
    pick_record = 1'b0;

    // first pick the keep-alive, then the commands in staged order
    foreach (admin[g]) begin
      taken = 0;
      sent = 0;
      foreach (pick_qid[i]) begin
        if (pick_qid[i] != admin[g])
          continue;
        if (pick_keepalive[i]) begin
          if (pick_entry[i] != start[g])
            fail($sformatf("keepalive_staged: admin queue %0d keep-alive took SQ entry %0d, expected %0d ahead of its staged commands",
                           admin[g], pick_entry[i], start[g]));
          taken++;
          continue;
        end
        entry = (start[g] + 1 + sent) % size;
        if (sent >= staged_count)
          fail($sformatf("keepalive_staged: admin queue %0d dispatched command %0d with %0d staged", admin[g], sent, staged_count));
        else if (pick_data[i] !== staged[g * staged_count + sent] || pick_slot[i] != sent || pick_entry[i] != entry)
          fail($sformatf("keepalive_staged: admin queue %0d command %0d left with seq %0d slot %0d entry %0d, expected seq %0d slot %0d entry %0d",
                         admin[g], sent, pick_data[i][31:0], pick_slot[i], pick_entry[i],
                         staged[g * staged_count + sent][31:0], sent, entry));
        sent++;
      end
      if (taken != 1 || sent != staged_count)
        fail($sformatf("keepalive_staged: admin queue %0d sent %0d keep-alives and %0d commands, expected 1 and %0d",
                       admin[g], taken, sent, staged_count));
    end

    // one credit and one entry for the keep-alive, while completions are held
    foreach (admin[g]) begin
      reg_read(queue_reg(admin[g], Q_CTRL), 1'b1, data);
      if (int'(data[18:16]) != 0 || int'(data[31:24]) != limit - staged_count - 1)
        fail($sformatf("keepalive_staged: admin queue %0d reads %0d staged and %0d credits, expected 0 and %0d",
                       admin[g], data[18:16], data[31:24], limit - staged_count - 1));
      reg_read(queue_reg(admin[g], Q_TAIL), 1'b1, data);
      if (int'(data[7:0]) != (start[g] + staged_count + 1) % size)
        fail($sformatf("keepalive_staged: admin queue %0d tail %0d, expected %0d",
                       admin[g], data[7:0], (start[g] + staged_count + 1) % size));
    end
    $display("keepalive_staged: %0d admin queues with %0d staged commands each, keep-alives and dispatches in %0d cycles",
             groups, staged_count, cycle - opened);

    foreach (admin[g])
      remote_release(admin[g]);
    wait_cycles(2 * CONTROLLERS + 40);
    drain(4000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: keep-alive scan order and register access cost
  // ==========================================================================

  // Starts a checked write whose address and data are taken at a given
  // clk_csr edge, and returns 0 when that edge could not be met.
  task automatic write_at_edge(input longint target, input int address, input logic [31:0] data, output bit met);
    int resp;
    met = 1'b0;
    csr_lock();
    while (cycle < target - 2)
      @(negedge clk);
    if (cycle == target - 2 && clk_csr) begin
      model.write_begin(address);
      axi_write(16'(address), data, 4'b1111, resp);
      model.write_apply(address, data, 4'b1111, resp);
      met = (aw_taken_cycle == target && w_taken_cycle == target);
    end
    csr_unlock();
  endtask

  // Two controllers always due, the second `distance` controllers after the
  // first. Each must be served once in every loop, in scan order.
  task automatic ka_pair(input int first, input int distance, input int window);
    int     second;
    int     order[$];
    longint when[$];
    longint start;
    int     most;
    int     least;
    int     count;
    int     passed;
    longint passed_at;
    passed = 0;
    passed_at = -1;
    second = (first + distance) % CONTROLLERS;
    reg_write(ctrl_reg(second, KA_INTERVAL), 1);
    set_admin(second, spread_queue(70 + second), 1'b1);
    wait_cycles(4 * ka_loop_most(2, 0, 0));
    start = cycle;
    wait_cycles(window);
    foreach (ka_rise_cycle[i])
      if (ka_rise_cycle[i] > start) begin
        order.push_back(ka_rise_ctrl[i]);
        when.push_back(ka_rise_cycle[i]);
      end
    for (int i = 0; i < order.size(); i++) begin
      if (order[i] != first && order[i] != second) begin
        fail($sformatf("keep-alive for controller %0d, which is not due", order[i]));
        continue;
      end
      if (i == 0)
        continue;
      if (order[i] == order[i - 1]) begin
        passed++;
        if (passed_at < 0)
          passed_at = when[i];
        continue;
      end
      least = ((order[i] == second) ? distance : CONTROLLERS - distance) + KA_SERVED_STALL;
      most  = least + KA_RESUME_SLACK;
      if (when[i] - when[i - 1] < least || when[i] - when[i - 1] > most)
        fail($sformatf("controller %0d served %0d cycles after controller %0d, expected %0d to %0d",
                       order[i], when[i] - when[i - 1], order[i - 1], least, most));
    end
    if (passed > 0)
      fail($sformatf("controllers %0d and %0d always due: one was passed over %0d times in %0d keep-alives (first at cycle %0d)",
                     first, second, passed, order.size(), passed_at));
    ka_check_window(first, start, cycle, ka_loop_least(2, 0), ka_loop_most(2, 0, 0),
                    $sformatf("controllers %0d and %0d due", first, second), count);
    ka_check_window(second, start, cycle, ka_loop_least(2, 0), ka_loop_most(2, 0, 0),
                    $sformatf("controllers %0d and %0d due", first, second), count);
    $display("keepalive_scan: controllers %0d and %0d got %0d and %0d keep-alives in %0d cycles", first, second,
             ka_count_since(first, start), count, cycle - start);
    set_admin(second, 0, 1'b0);
  endtask

  task automatic run_keepalive_scan();
    int     due;
    int     other;
    int     loop;
    int     phase;
    int     offset;
    int     left;
    int     bad;
    int     tried;
    int     shortest;
    int     longest;
    int     worst;
    int     delayed;
    string  what;
    string  label;
    int     address;
    int     spacing;
    int     total;
    int     extra;
    bit     met;
    bit     covered[];
    longint rise[4];
    logic [31:0] data;

    remote_on = 1'b1;
    remote_delay = 4;
    reg_write(ADDR_KA_PRESCALE, 0);
    for (int c = 0; c < CONTROLLERS; c++)
      if (c == 32 || (c >= 33 && c <= 38))
        setup_queue(spread_queue(70 + c), 0, 7, c, 0);

    // controllers 32 and 37 always due, then 32 with each of the next six
    due = 32;
    reg_write(ctrl_reg(due, KA_INTERVAL), 1);
    set_admin(due, spread_queue(70 + due), 1'b1);
    ka_pair(due, 5, 4000);
    for (int distance = 1; distance <= 6; distance++)
      if (distance != 5)
        ka_pair(due, distance, 6 * ka_loop_most(2, 0, 0));

    // one due controller: the loop without accesses
    wait_cycles(4 * ka_loop_most(1, 0, 0));
    ka_wait_rise(due, cycle, 1000, rise[0]);
    for (int i = 1; i < 4; i++)
      ka_wait_rise(due, rise[i - 1], 1000, rise[i]);
    loop = int'(rise[1] - rise[0]);
    for (int i = 2; i < 4; i++)
      if (rise[i] - rise[i - 1] != loop)
        fail($sformatf("scan loop of one due controller is %0d and %0d cycles", loop, rise[i] - rise[i - 1]));
    if (loop < ka_loop_least(1, 0) || loop > ka_loop_most(1, 0, 0))
      fail($sformatf("scan loop of one due controller is %0d cycles, expected %0d to %0d",
                     loop, ka_loop_least(1, 0), ka_loop_most(1, 0, 0)));
    $display("keepalive_scan: scan loop of one due controller is %0d cycles", loop);
    if (loop < 8 || loop > 200) begin
      fail("no scan loop to sweep");
      return;
    end

    // A KA_INTERVAL write, then a KA_ADMIN write, to controller 9 at every
    // phase of controller 32's loop. An interval access delays the loop by
    // at most one cycle and an admin write by none.
    other = 9;
    reg_write(ctrl_reg(other, KA_INTERVAL), 0);
    set_admin(other, 0, 1'b0);
    for (int kind = 0; kind < 2; kind++) begin
      address = ctrl_reg(other, (kind == 0) ? KA_INTERVAL : KA_ADMIN);
      covered = new[loop];
      left = loop;
      bad = 0;
      worst = 0;
      delayed = 0;
      ka_wait_rise(due, cycle, 1000, rise[0]);
      tried = 0;
      for (int trial = 0; trial < 4 * loop && left > 0; trial++) begin
        tried++;
        phase = -1;
        for (int p = loop - 1; p >= 0; p--)
          if (!covered[p] && csr_edge(rise[0] + p + ((p < 4) ? loop : 0)))
            phase = p;

        // an interval read moves the loop against clk_csr by one cycle
        if (phase < 0) begin
          what = "KA_INTERVAL read";
          extra = 1;
          offset = loop / 2;
          while (cycle < rise[0] + offset)
            @(negedge clk);
          reg_read(ctrl_reg(other, KA_INTERVAL), 1'b1, data);
        end else begin
          what = (kind == 0) ? "KA_INTERVAL write" : "KA_ADMIN write";
          extra = (kind == 0) ? 1 : 0;
          offset = phase + ((phase < 4) ? loop : 0);
          write_at_edge(rise[0] + offset, address, 32'h0, met);
          if (met) begin
            covered[phase] = 1'b1;
            left--;
          end else
            fail($sformatf("could not time the %s %0d cycles after a keep-alive", what, offset));
        end

        // the three loops around the access
        shortest = 0;
        longest  = 0;
        for (int i = 1; i < 4; i++) begin
          ka_wait_rise(due, rise[i - 1], 1000, rise[i]);
          if (rise[i] < 0) begin
            fail($sformatf("controller %0d got no keep-alive after a %s %0d cycles after a keep-alive",
                           due, what, offset));
            rise[i] = cycle;
          end
          spacing = int'(rise[i] - rise[i - 1]);
          if (i == 1 || spacing < shortest)
            shortest = spacing;
          if (spacing > longest)
            longest = spacing;
        end
        total = int'(rise[3] - rise[0]);
        if (phase >= 0 && total > 3 * loop)
          delayed++;
        if (shortest < loop || longest > loop + extra || total > 3 * loop + extra) begin
          bad++;
          worst = (longest > worst) ? longest : worst;
          $display("keepalive_scan: %s %0d cycles after a keep-alive of controller %0d: loops of %0d to %0d cycles, three in %0d",
                   what, offset, due, shortest, longest, total);
        end
        rise[0] = rise[3];
      end
      label = (kind == 0) ? "KA_INTERVAL write" : "KA_ADMIN write";
      if (bad > 0)
        fail($sformatf("%s to controller %0d: %0d of %0d accesses changed controller %0d's loop of %0d cycles by more than %0d, longest %0d",
                       label, other, bad, tried, due, loop, (kind == 0) ? 1 : 0, worst));
      else
        $display("keepalive_scan: %0d accesses, %s to controller %0d at all %0d phases: controller %0d's loop kept within %0d to %0d cycles, %0d loops one cycle longer",
                 tried, label, other, loop, due, loop, loop + ((kind == 0) ? 1 : 0), delayed);
      foreach (covered[p])
        if (!covered[p])
          fail($sformatf("%s not tried at phase %0d of the loop", label, p));
    end

    set_admin(due, 0, 1'b0);
    wait_cycles(2 * CONTROLLERS + 40);
    drain(4000);
    check_counters();
    check_queue_state(spread_queue(70 + due));
  endtask

  // ==========================================================================
  // Run: prescaler restart
  // ==========================================================================

  typedef struct {
    longint taken;
    longint answered;
    longint value;
  } time_read_t;

  // KA_TIME read back to back from now, until it changes or `limit` cycles
  // pass. The tick lies after the last unchanged read was taken and no
  // later than the first changed one was answered.
  task automatic time_watch(input int limit, output time_read_t prior, output time_read_t next);
    time_read_t  read;
    logic [31:0] data;
    int          resp;
    longint      start;
    bit          first;
    start = cycle;
    first = 1'b1;
    prior.value = -1;
    next.value  = -1;
    csr_lock();
    while (cycle - start < limit) begin
      axi_read(16'(ADDR_KA_TIME), data, resp);
      read.taken    = ar_taken_cycle;
      read.answered = r_taken_cycle;
      read.value    = longint'(data);
      if (resp != RESP_OKAY)
        fail($sformatf("KA_TIME read answered %0d", resp));
      if (!first && read.value != prior.value) begin
        next = read;
        break;
      end
      prior = read;
      first = 1'b0;
    end
    csr_unlock();
  endtask

  // A write of `value` taken at `written` and answered at `answered` lands in
  // between, and the next tick is due value + 1 cycles after it lands, so
  // KA_TIME steps one cycle after the tick.
  task automatic check_next_tick(input string label, input int value, input longint written, input longint answered,
                                 input time_read_t prior, input time_read_t next, input longint previous);
    longint least;
    longint most;
    least = written + value + 1;
    most  = answered + value + 2;
    if (next.value < 0) begin
      fail($sformatf("%s: KA_TIME stayed %0d for %0d cycles after the write", label, prior.value,
                     prior.answered - written));
      return;
    end
    if (previous >= 0 && prior.value != previous)
      fail($sformatf("%s: KA_TIME moved from %0d to %0d across the write", label, previous, prior.value));
    if (next.value != prior.value + 1)
      fail($sformatf("%s: KA_TIME stepped from %0d to %0d", label, prior.value, next.value));
    if (next.answered < least || prior.taken + 1 > most)
      fail($sformatf("%s: tick %0d to %0d cycles after the write was taken, expected %0d to %0d",
                     label, prior.taken + 1 - written, next.answered - written, least - written, most - written));
    else
      $display("prescale_restart: %s: tick %0d to %0d cycles after the write, expected %0d to %0d",
               label, prior.taken + 1 - written, next.answered - written, least - written, most - written);
  endtask

  task automatic prescale_write(input int value, output longint written, output longint answered);
    int resp;
    csr_lock();
    model.write_begin(ADDR_KA_PRESCALE);
    axi_write(16'(ADDR_KA_PRESCALE), 32'(value), 4'b1111, resp);
    model.write_apply(ADDR_KA_PRESCALE, 32'(value), 4'b1111, resp);
    written  = (aw_taken_cycle > w_taken_cycle) ? aw_taken_cycle : w_taken_cycle;
    answered = b_taken_cycle;
    csr_unlock();
  endtask

  // Two KA_TIME reads around `writes` rewrites of 0: with a tick every cycle
  // the time must advance by exactly the cycles between the reads.
  task automatic time_pair(input int writes, input string label);
    logic [31:0] first;
    logic [31:0] second;
    longint      first_taken;
    longint      written;
    longint      answered;
    int          resp;
    csr_lock();
    axi_read(16'(ADDR_KA_TIME), first, resp);
    first_taken = ar_taken_cycle;
    csr_unlock();
    for (int i = 0; i < writes; i++)
      prescale_write(0, written, answered);
    csr_lock();
    axi_read(16'(ADDR_KA_TIME), second, resp);
    csr_unlock();
    if (longint'(second) - longint'(first) != ar_taken_cycle - first_taken)
      fail($sformatf("%s: KA_TIME advanced %0d in %0d cycles at prescale 0", label,
                     longint'(second) - longint'(first), ar_taken_cycle - first_taken));
    else
      $display("prescale_restart: %s: KA_TIME advanced %0d in %0d cycles at prescale 0", label,
               longint'(second) - longint'(first), ar_taken_cycle - first_taken);
  endtask

  task automatic run_prescale_restart();
    int         value;
    int         delays[3];
    longint     written;
    longint     answered;
    longint     first_written;
    longint     previous;
    int         resp;
    time_read_t prior;
    time_read_t next;
    time_read_t following_prior;
    time_read_t following_next;
    logic [31:0] data;

    // a new value restarts the count, and ticks follow value + 1 apart
    value = 738;
    prescale_write(value, written, answered);
    time_watch(2 * (value + 1), prior, next);
    check_next_tick("KA_PRESCALE 899 to 738", value, written, answered, prior, next, -1);
    time_watch(2 * (value + 1), following_prior, following_next);
    if (following_next.value != next.value + 1 || following_prior.taken - next.answered >= value + 1 ||
        following_next.answered - prior.taken <= value + 1)
      fail($sformatf("ticks after the restart %0d to %0d cycles apart, expected %0d",
                     following_prior.taken - next.answered + 1, following_next.answered - prior.taken - 1, value + 1));

    // The same value written again restarts it too. Each case begins with a
    // new value, so that the earlier phase is known.
    delays = '{400, 150, 650};
    foreach (delays[i]) begin
      prescale_write(100, first_written, answered);
      prescale_write(value, first_written, answered);
      while (cycle < first_written + delays[i] - 20)
        @(posedge clk);
      csr_lock();
      axi_read(16'(ADDR_KA_TIME), data, resp);
      csr_unlock();
      previous = longint'(data);
      prescale_write(value, written, answered);
      time_watch(2 * (value + 1), prior, next);
      check_next_tick($sformatf("KA_PRESCALE 738 again %0d cycles later", written - first_written), value,
                      written, answered, prior, next, previous);
    end
    reg_check(ADDR_KA_PRESCALE, 1'b1);

    // a tick every cycle, kept across rewrites of 0
    prescale_write(0, written, answered);
    wait_cycles(8);
    time_pair(0, "no write");
    time_pair(1, "one rewrite of 0");
    time_pair(3, "three rewrites of 0");
    reg_check(ADDR_KA_PRESCALE, 1'b1);
  endtask

  // ==========================================================================
  // Run: KA_TIME after reset
  // ==========================================================================

  localparam int CORE_RESET_EDGES = 3;     // rst_n sampled high to the first core edge out of reset
  localparam int TIME_WATCH       = 2000;  // cycles of KA_TIME reads after each reset
  localparam int TIME_STEP_SLACK  = 2;     // either side of a step: the tick register and one cycle in hand
  localparam int TIME_STEP_NEAR   = 24;    // reads back to back this close to an expected step

  // Ticks counted by KA_TIME as seen at edge `at`, with the core out of reset
  // from edge `start` and KA_PRESCALE at its reset value. The count steps at
  // edge start + n * (PRESCALE_RESET + 1).
  function automatic longint ticks_at(longint start, longint at);
    if (at <= start)
      return 0;
    return (at - 1 - start) / (PRESCALE_RESET + 1);
  endfunction

  // KA_TIME is read as soon as the bridge takes the address, then every 20 to
  // 80 cycles, and back to back within TIME_STEP_NEAR cycles of each step.
  task automatic time_after_reset(input string label, input longint start);
    time_read_t  read;
    time_read_t  earlier;
    logic [31:0] data;
    int          resp;
    int          reads;
    int          wrong;
    longint      period;
    longint      least;
    longint      most;
    longint      next_step;
    longint      target;
    longint      first_taken;
    string       steps;

    period = PRESCALE_RESET + 1;
    reads  = 0;
    wrong  = 0;
    steps  = "";
    earlier.taken    = start;
    earlier.answered = start;
    earlier.value    = 0;
    while (cycle < start + TIME_WATCH) begin
      axi_read(16'(ADDR_KA_TIME), data, resp);
      read.taken    = ar_taken_cycle;
      read.answered = r_taken_cycle;
      read.value    = longint'(data);
      if (reads == 0)
        first_taken = read.taken;
      reads++;

      // A read samples KA_TIME at an edge between the ones that take its
      // address and its data, at most 16 clk_csr cycles apart (interface
      // section 6), so any count held in that span, widened by
      // TIME_STEP_SLACK cycles each side, is accepted.
      least = ticks_at(start, read.taken - TIME_STEP_SLACK);
      most  = ticks_at(start, read.answered + TIME_STEP_SLACK);
      if (resp != RESP_OKAY || read.value < least || read.value > most) begin
        if (wrong == 0)
          fail($sformatf("ka_time_reset: %s: KA_TIME read taken %0d and answered %0d cycles after the core left reset returns %0d, expected %0s",
                         label, read.taken - start, read.answered - start, read.value,
                         (resp != RESP_OKAY) ? "an OKAY response" :
                         (least == most) ? $sformatf("%0d", least) : $sformatf("%0d or %0d", least, most)));
        wrong++;
      end

      if (read.value != earlier.value)
        steps = {steps, $sformatf(", %0d to %0d between %0d and %0d (expected %0d)", earlier.value, read.value,
                                  earlier.taken - start, read.answered - start, read.value * period)};
      earlier = read;

      next_step = start + period * ((cycle - start) / period + 1);
      target    = cycle + $urandom_range(80, 20);
      if (next_step - period > start && cycle < next_step - period + TIME_STEP_NEAR)
        target = cycle;
      else if (target > next_step - TIME_STEP_NEAR)
        target = next_step - TIME_STEP_NEAR;
      while (cycle < target)
        @(posedge clk);
    end
    if (wrong > 1)
      fail($sformatf("ka_time_reset: %s: %0d of %0d KA_TIME reads wrong", label, wrong, reads));
    $display("ka_time_reset: %s: %0d reads %0d to %0d cycles after the core left reset, KA_TIME steps%s",
             label, reads, first_taken - start, earlier.answered - start,
             (steps == "") ? " none" : steps.substr(1, steps.len() - 1));
  endtask

  // Both resets together as at power-up, then rst_n alone in the running
  // block, each held 16 to 30 cycles. KA_PRESCALE is never written.
  task automatic run_ka_time_reset();
    int     length;
    longint start;

    // power-up
    length = $urandom_range(30, 16);
    csr_lock();
    core_reset_begin();
    rst_csr_n = 1'b0;
    csr_abort = 1'b1;
    wait_cycles(length);
    core_reset_end();
    rst_csr_n = 1'b1;
    csr_abort = 1'b0;
    start = cycle + 1 + CORE_RESET_EDGES;
    time_after_reset($sformatf("power-up, resets %0d cycles", length), start);

    // rst_n alone
    length = $urandom_range(30, 16);
    core_reset_pulse(length);
    start = cycle + 1 + CORE_RESET_EDGES;
    time_after_reset($sformatf("rst_n alone %0d cycles", length), start);
    csr_unlock();

    reg_check(ADDR_KA_PRESCALE, 1'b1);
  endtask

  // ==========================================================================
  // Run: keep-alive class correction
  // ==========================================================================

  // The pick after a keep-alive winner is timed at the ports. A pick in A0
  // asks for its refill REFILL_AFTER_PICK cycles later, and a keep-alive
  // reaches ka_valid KEEPALIVE_TO_PORT cycles after A0, so a dispatch picked
  // in the cycle after the keep-alive shows rf_valid in the cycle that
  // ka_valid rises.
  task automatic class_after_keepalive(input string label, input int ctrl, input int admin, input int expected,
                                       input int later, input longint from);
    longint rise;
    longint first;
    int     found;
    rise = -1;
    foreach (ka_rise_cycle[i])
      if (rise < 0 && ka_rise_ctrl[i] == ctrl && ka_rise_cycle[i] >= from)
        rise = ka_rise_cycle[i];
    if (rise < 0) begin
      fail($sformatf("%s: no keep-alive for admin queue %0d", label, admin));
      return;
    end
    first = rise - KEEPALIVE_TO_PORT + 1 + REFILL_AFTER_PICK;
    found = -1;
    foreach (refill_cycle[i])
      if (refill_cycle[i] == first)
        found = refill_qid[i];
    if (found != expected)
      fail($sformatf("%s: keep-alive of queue %0d at ka_ in cycle %0d; the pick after it refills %s in cycle %0d, expected queue %0d",
                     label, admin, rise, (found < 0) ? "nothing" : $sformatf("queue %0d", found), first, expected));
    if (later < 0)
      return;
    found = -1;
    foreach (refill_cycle[i])
      if (refill_cycle[i] == first + 1)
        found = refill_qid[i];
    if (found != later)
      fail($sformatf("%s: the second pick after the keep-alive refills %s in cycle %0d, expected queue %0d",
                     label, (found < 0) ? "nothing" : $sformatf("queue %0d", found), first + 1, later));
  endtask

  // An admin queue alone in the urgent class holds commands and its last
  // credit, its controller is always due, and a high queue has commands,
  // while a full output FIFO holds every pick. When dsp_tready rises the
  // keep-alive wins first, and in the next cycle the urgent class, whose only
  // pickable queue was that winner, is treated as empty. In the mirror case
  // another urgent queue's first descriptor is written at the edge that ends
  // the keep-alive's A0, so the class is still treated as empty in the next
  // cycle and that queue follows one cycle later. The first case gives the
  // cycles from the release to ka_valid, which place the mirror case's
  // descriptor.
  task automatic keepalive_class_case(input string label, input int base, input int ctrl, input int delay,
                                      output int measured);
    int other;
    other = (delay >= 0) ? spread_queue(base + 2) : -1;
    keepalive_class_queues(label, spread_queue(base), spread_queue(base + 1), other, ctrl, delay, 200, 400,
                           200, measured);
  endtask

  // One case on given queues. The FIFO is filled for fill cycles, the
  // keep-alive settles for settle cycles and picks are recorded for watch
  // cycles after the release.
  task automatic keepalive_class_queues(input string label, input int admin, input int high, input int other,
                                        input int ctrl, input int delay, input int fill, input int settle,
                                        input int watch, output int measured);
    longint released;
    longint rise;
    stage_item_t item;

    measured = -1;
    setup_queue(admin, 0, 1, ctrl, 0);
    setup_queue(high, 1, 63, ctrl + 1, 0);
    if (other >= 0)
      setup_queue(other, 0, 1, ctrl + 2, 0);

    // the high queue fills the FIFO, then the admin queue gets two commands
    dsp_ready_rate = 0;
    stage_queues = '{high};
    stage_rate = 1000;
    stage_mode = 2;
    wait_cycles(fill);
    stage_mode = 0;
    stage_burst(admin, 2, 0);
    wait_stage_list();
    reg_write(ctrl_reg(ctrl, KA_INTERVAL), 1);
    set_admin(ctrl, admin, 1'b1);
    wait_cycles(settle);
    if (ka_count_since(ctrl, 0) != 0)
      fail($sformatf("%s: a keep-alive left while the output FIFO was full", label));

    refill_cycle.delete();
    refill_qid.delete();
    beat_cycle.delete();
    beat_qid.delete();
    refill_record = 1'b1;
    released = -1;
    item.qid = other;
    item.gap = 0;
    for (int step = -KEEPALIVE_CLASS_LEAD; step < watch; step++) begin
      @(posedge clk);
      #(0.1);
      if (other >= 0 && step == delay - KEEPALIVE_CLASS_WRITE - 1) begin
        stage_list.push_back(item);
        stage_mode = 1;
      end
      if (step == 0) begin
        dsp_ready_rate = 1000;
        released = cycle;
      end
    end
    refill_record = 1'b0;

    rise = -1;
    foreach (ka_rise_cycle[i])
      if (rise < 0 && ka_rise_ctrl[i] == ctrl && ka_rise_cycle[i] >= released)
        rise = ka_rise_cycle[i];
    if (rise >= 0)
      measured = int'(rise - released);
    if (other >= 0) begin
      foreach (beat_qid[i])
        if (beat_qid[i] == other && beat_cycle[i] != released + delay - KEEPALIVE_CLASS_WRITE)
          fail($sformatf("%s: the descriptor of queue %0d was taken at cycle %0d, not at %0d", label, other,
                         beat_cycle[i], released + delay - KEEPALIVE_CLASS_WRITE));
      if (rise >= 0 && measured != delay)
        fail($sformatf("%s: ka_valid rose %0d cycles after dsp_tready, %0d in the first case", label, measured, delay));
    end
    class_after_keepalive(label, ctrl, admin, high, other, released);
    set_admin(ctrl, 0, 1'b0);
    wait_cycles(2 * CONTROLLERS + 40);
    drain(4000);
    check_counters();
  endtask

  task automatic run_keepalive_class();
    int delay;
    int unused;
    reg_write(ADDR_KA_PRESCALE, 32'h0);
    remote_on = 1'b1;
    remote_delay = 8;
    dsp_ready_rate = 1000;
    ka_ready_rate = 1000;
    keepalive_class_case("keepalive_class", 50, 21, -1, delay);
    if (delay < KEEPALIVE_CLASS_WRITE + 1 - KEEPALIVE_CLASS_LEAD) begin
      fail($sformatf("keepalive_class: ka_valid rose %0d cycles after dsp_tready", delay));
      return;
    end
    keepalive_class_case("keepalive_class mirror", 60, 30, delay, unused);
    keepalive_class_slots(delay);
  endtask

  // The class flags without the admin queue are gathered per group of 16, so
  // one slot of every group is taken in turn by the admin queue and by the
  // lone high queue, two groups to a case.
  task automatic keepalive_class_slots(input int delay);
    int groups;
    int admin;
    int high;
    int ctrl;
    int unused;
    groups = queues / 16;
    for (int group = 0; group < groups; group += 2) begin
      admin = 16 * group + KEEPALIVE_CLASS_SLOT;
      high  = 16 * ((group + 1) % groups) + KEEPALIVE_CLASS_SLOT;
      ctrl  = (33 + group / 2) % CONTROLLERS;
      keepalive_class_queues($sformatf("keepalive_class admin %0d high %0d", admin, high), admin, high, -1,
                             ctrl, -1, KEEPALIVE_SLOT_FILL, KEEPALIVE_SLOT_SETTLE,
                             delay + KEEPALIVE_SLOT_WATCH, unused);
    end
  endtask

  // ==========================================================================
  // Run: TAP
  // ==========================================================================

  // One TAP scan written as a string of steps, each a TMS and TDI pair and
  // the tdo expected at the rising edge ('0', '1', or 'x' when unchecked).
  task automatic tap_script(input string label, input string tms_text, input string tdi_text,
                            input string tdo_text);
    logic [63:0] tms_bits;
    logic [63:0] tdi_bits;
    logic [63:0] captured;
    tms_bits = '0;
    tdi_bits = '0;
    for (int i = 0; i < tms_text.len(); i++) begin
      tms_bits[i] = (tms_text[i] == "1");
      tdi_bits[i] = (tdi_text[i] == "1");
    end
    tap_sequence(tms_text.len(), tms_bits, tdi_bits, captured);
    for (int i = 0; i < tdo_text.len(); i++)
      if (tdo_text[i] != "x" && captured[i] !== (tdo_text[i] == "1")) begin
        fail($sformatf("TAP %s: tdo %b at step %0d, expected %s", label, captured[i], i, tdo_text.substr(i, i)));
        break;
      end
  endtask

  // IDCODE bits first to last as tdo characters
  function automatic string id_bits(int first, int count);
    string text;
    text = "";
    for (int i = first; i < first + count; i++)
      text = {text, (IDCODE_VALUE[i] ? "1" : "0")};
    return text;
  endfunction

  // Scans through Pause-DR and Pause-IR, and scans of no bits
  task automatic tap_pause_scans();
    logic [63:0] captured;

    // IDCODE in two parts, the second ended by Exit2-DR to Update-DR
    tap_ir(4'b0001);
    tap_script("IDCODE with pauses",
               {"100", "000000000001", "0010", "00000000000000000001", "0110"},
               {"000", "101010101010", "0000", "11001100110011001100", "0000"},
               {"000", id_bits(0, 12), "0000", id_bits(12, 20), "0000"});

    // MODE written one bit at a time across a pause
    tap_ir(4'b0010);
    tap_script("MODE with a pause", {"100", "1", "010", "1", "10"}, {"000", "1", "000", "1", "00"},
               {"000", "0", "000", "0", "00"});

    // a scan of no bits updates MODE with its own value
    tap_script("MODE scan of no bits", "10110", "00000", "00000");
    tap_dr(2, 64'h0, captured);
    if (captured[1:0] !== 2'd3)
      fail($sformatf("MODE reads %0d after a paused write of 3 and a scan of no bits", captured[1:0]));

    // IDCODE loaded through Pause-IR from BYPASS
    tap_ir(4'b1111);
    tap_script("IR with pauses", {"1100", "01", "0010", "01", "0110"}, {"0000", "10", "0000", "00", "0000"},
               {"0000", "10", "0000", "10", "0000"});
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through a paused IR scan reads 0x%08x", captured[31:0]));

    // an IR scan of no bits loads the capture value 0101, an unlisted code
    tap_script("IR scan of no bits", "110110", "000000", "000000");
    tap_dr(6, 64'h2D, captured);
    if (captured[5:0] !== 6'h1A)
      fail($sformatf("after an IR scan of no bits a bypass shift gave 0x%02x, expected 0x1a", captured[5:0]));
  endtask

  task automatic run_tap();
    logic [63:0] captured;
    logic [3:0]  unlisted[4];

    // IDCODE after trst_n, straight from Run-Test/Idle
    tap_tick(1'b0);
    tap_dr(32, 64'hFFFF_FFFF, captured);
    if (captured[31:0] !== 32'h1535_1001)
      fail($sformatf("IDCODE after trst_n is 0x%08x", captured[31:0]));

    // instruction register length and capture value
    tap_shift(1'b1, 8, 64'hF2, captured);
    if (captured[7:0] !== 8'h25)
      fail($sformatf("IR shift of 8 bits gave 0x%02x, expected 0x25", captured[7:0]));
    tap_ir(4'b0001);
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== 32'h1535_1001)
      fail($sformatf("IDCODE instruction gives 0x%08x", captured[31:0]));

    // BYPASS is one bit and captures 0
    tap_ir(4'b1111);
    tap_dr(8, 64'hA5, captured);
    if (captured[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shift gave 0x%02x, expected 0x4a", captured[7:0]));
    unlisted[0] = 4'b0000;
    unlisted[1] = 4'b0101;
    unlisted[2] = 4'b1010;
    unlisted[3] = 4'b1110;
    foreach (unlisted[i]) begin
      tap_ir(unlisted[i]);
      tap_dr(6, 64'h2D, captured);
      if (captured[5:0] !== 6'h1A)
        fail($sformatf("code %b shift gave 0x%02x, expected bypass 0x1a", unlisted[i], captured[5:0]));
    end

    // MODE captures the mode it holds
    tap_ir(4'b0010);
    tap_dr(2, 64'h1, captured);
    if (captured[1:0] !== 2'd0)
      fail($sformatf("MODE after reset reads %0d", captured[1:0]));
    tap_dr(2, 64'h3, captured);
    if (captured[1:0] !== 2'd1)
      fail($sformatf("MODE reads %0d, expected 1", captured[1:0]));
    tap_dr(2, 64'h2, captured);
    if (captured[1:0] !== 2'd3)
      fail($sformatf("MODE reads %0d, expected 3", captured[1:0]));
    tap_dr(2, 64'h0, captured);
    if (captured[1:0] !== 2'd2)
      fail($sformatf("MODE reads %0d, expected 2", captured[1:0]));
    tap_dr(2, 64'h0, captured);
    if (captured[1:0] !== 2'd0)
      fail($sformatf("MODE reads %0d, expected 0", captured[1:0]));

    tap_pause_scans();

    // BIST_CTRL holds its bit, BIST_STATUS reads 0 before any run
    tap_ir(4'b0011);
    tap_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_CTRL after reset reads 1");
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b1)
      fail("BIST_CTRL does not hold its bit");
    tap_ir(4'b0100);
    tap_dr(19, 64'h0, captured);
    if (captured[18:0] !== 19'h0)
      fail($sformatf("BIST_STATUS before a run reads 0x%05x", captured[18:0]));

    // trst_n resets the instruction and the mode
    tap_ir(4'b0010);
    tap_dr(2, 64'h2, captured);
    tap_reset_pulse(RESET_TAP_CYCLES);
    tap_tick(1'b0);
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== 32'h1535_1001)
      fail($sformatf("IDCODE after trst_n is 0x%08x", captured[31:0]));
    tap_ir(4'b0010);
    tap_dr(2, 64'h1, captured);
    if (captured[1:0] !== 2'd0)
      fail($sformatf("MODE after trst_n reads %0d", captured[1:0]));

    // five TCK cycles with TMS high do the same
    tap_ir(4'b0010);
    tap_dr(2, 64'h1, captured);
    tap_ir(4'b0011);
    tap_dr(1, 64'h1, captured);
    tap_reset_tms();
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== 32'h1535_1001)
      fail($sformatf("IDCODE after the TMS reset is 0x%08x", captured[31:0]));
    tap_ir(4'b0010);
    tap_dr(2, 64'h0, captured);
    if (captured[1:0] !== 2'd0)
      fail($sformatf("MODE after the TMS reset reads %0d", captured[1:0]));
    tap_ir(4'b0011);
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_CTRL after the TMS reset reads 1");

    // the scan outputs stay 0 in functional mode, and the core works after its reset
    if (scan_out !== 16'h0)
      fail($sformatf("scan_out is 0x%04x in functional mode", scan_out));
    core_reset_pulse(RESET_CORE_CYCLES);
    wait_core_ready();
    setup_queue(spread_queue(3), 1, 7, 1, 0);
    remote_on = 1'b1;
    dsp_ready_rate = 1000;
    stage_burst(spread_queue(3), 6, 1);
    wait_stage_list();
    drain(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: TAP update edge
  // ==========================================================================

  // The controller map shows how far a BIST run got. Word w holds the
  // controllers of queues 2w and 2w + 1, and a BIST write sets every bit b
  // of a word to bist_bg[b mod 2].
  function automatic int map_pass_value(int pass, int word);
    logic [1:0] pair;
    pair = tiled_background(pass, word);
    return 42 * int'(pair[1]) + 21 * int'(pair[0]);
  endfunction

  task automatic map_read(output int values[$]);
    logic [31:0] data;
    int          resp;
    values.delete();
    for (int word = 0; word < queues / 2; word++) begin
      csr_access(1'b1, queue_reg(2 * word, Q_CTRLR), 32'h0, 4'h0, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("tap_update: Q_CTRLR of queue %0d answered %0d", 2 * word, resp));
      values.push_back(int'(data[5:0]));
    end
  endtask

  // Index of the last clk edge at or before a time, the first edge being 0
  function automatic longint clk_edges_before(realtime when);
    return longint'($floor((when - clk_first_edge) / period_ns));
  endfunction

  // The start bit is written to 1 and the run is stopped by trst_n a little
  // later. The words written before trst_n give the edge of the first BIST
  // write, which must follow the falling tck edge in Update-DR by the start
  // synchronizer and the sequencer registers, 2 to 8 clk cycles.
  task automatic update_start_trial(input int round, output int edges);
    logic [63:0] captured;
    logic [63:0] tms_bits;
    int          values[$];
    int          words;
    longint      base;
    longint      first_write;
    longint      last_write;
    realtime     fall_time;
    realtime     stop_time;
    real         latency;
    string       label;

    label = $sformatf("tap_update round %0d start", round);
    edges = 0;
    for (int word = 0; word < queues / 2; word++)
      reg_write(queue_reg(2 * word, Q_CTRLR), MAP_FILL);
    tap_reset_tms();
    tap_ir(4'b0010);
    tap_dr(2, 64'h2, captured);
    tap_ir(4'b0011);
    tap_dr(1, 64'h0, captured);

    // BIST_CTRL = 1: Select-DR, Capture-DR, Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle
    tms_bits = 64'b011001;
    base = tap_steps;
    fork
      tap_sequence(6, tms_bits, 64'b001000, captured);
      begin
        wait (tap_steps >= base + 5);
        @(negedge tck);
        fall_time = $realtime;
        while ($realtime < fall_time + UPDATE_STOP_CYCLES * period_ns)
          @(negedge clk);
        stop_time = $realtime;
        trst_n = 1'b0;
        repeat (RESET_TAP_CYCLES)
          @(posedge tck);
        @(negedge tck);
        #(3.1);
        trst_n = 1'b1;
      end
    join
    core_reset_pulse(RESET_CORE_CYCLES);
    wait_core_ready();
    map_read(values);

    words = 0;
    while (words < values.size() && values[words] == map_pass_value(1, words))
      words++;
    for (int word = words; word < values.size(); word++)
      if (values[word] != MAP_FILL) begin
        fail($sformatf("%s: controller map word %0d reads %0d after a write sweep of %0d words", label, word,
                       values[word], words));
        break;
      end
    if (words == 0 || words == values.size()) begin
      fail($sformatf("%s: %0d words written before trst_n", label, words));
      return;
    end
    last_write  = clk_edges_before(stop_time);
    first_write = last_write - (words - 1);
    latency = (clk_first_edge + first_write * period_ns - fall_time) / period_ns;
    edges = int'(first_write - clk_edges_before(fall_time));
    $display("%s: first BIST write %0.1f clk cycles after the falling tck edge in Update-DR, %0d words by trst_n",
             label, latency, words);
    if (latency < 2.0 || latency > 8.0)
      fail($sformatf("%s: the first BIST write came %0.1f clk cycles after the falling tck edge in Update-DR, expected 2 to 8",
                     label, latency));
  endtask

  // A run is started and MODE = 0 stops it in the write sweep of a later
  // tiled pass. The words of that pass give the last write, which must be
  // the last clk edge before the falling tck edge in Update-DR. The run's
  // first write is placed as many clk edges after its start as in the start
  // trial.
  task automatic update_mode_trial(input int round, input int edges);
    logic [63:0] captured;
    logic [63:0] tms_bits;
    logic [63:0] tdi_bits;
    int          values[$];
    bit          newer[$];
    bit          older[$];
    int          padding;
    int          run_cycle;
    int          pass;
    int          written;
    int          nearest;
    longint      base;
    longint      first_write;
    realtime     start_fall;
    realtime     mode_fall;
    real         elapsed;
    string       label;

    label = $sformatf("tap_update round %0d mode", round);
    tap_tick(1'b0);
    tap_ir(4'b0010);
    tap_dr(2, 64'h2, captured);
    tap_ir(4'b0011);
    tap_dr(1, 64'h0, captured);

    // BIST_CTRL = 1, then the IR scan to MODE
    tms_bits = {48'h0, 16'b0110000011011001};
    tdi_bits = {48'h0, 16'b0000100000001000};
    base = tap_steps;
    fork
      tap_sequence(16, tms_bits, tdi_bits, captured);
      begin
        wait (tap_steps >= base + 5);
        @(negedge tck);
        start_fall = $realtime;
      end
    join

    // Run-Test/Idle steps that put the stop near word 90 of pass 3
    elapsed = ($realtime - start_fall) / period_ns;
    padding = int'((2.0 * 512 + 90 - elapsed - edges - 6.5 * 45.0) / 45.0);
    if (padding < 0)
      padding = 0;
    if (padding > 50)
      padding = 50;
    tms_bits = 64'b0110001 << padding;
    base = tap_steps;
    fork
      tap_sequence(padding + 7, tms_bits, 64'h0, captured);
      begin
        wait (tap_steps >= base + padding + 6);
        @(negedge tck);
        mode_fall = $realtime;
      end
    join
    core_reset_pulse(RESET_CORE_CYCLES);
    wait_core_ready();
    map_read(values);

    first_write = clk_edges_before(start_fall) + edges;
    run_cycle = int'(clk_edges_before(mode_fall) - first_write);
    pass = run_cycle / 512 + 1;
    written = run_cycle % 512 + 1;
    if (pass < 2 || pass > 8 || written > queues / 2 - 8) begin
      fail($sformatf("%s: MODE = 0 came in cycle %0d of the run, outside a write sweep that the map can show",
                     label, run_cycle));
      return;
    end

    // every boundary that the words allow, against the expected one
    for (int word = 0; word < values.size(); word++) begin
      newer.push_back(values[word] == map_pass_value(pass, word));
      older.push_back(values[word] == map_pass_value(pass - 1, word));
    end
    nearest = -1;
    for (int boundary = 0; boundary <= values.size(); boundary++) begin
      bit fits;
      fits = 1'b1;
      foreach (values[word])
        if (!((word < boundary) ? newer[word] : older[word]))
          fits = 1'b0;
      if (fits && (nearest < 0 || (boundary - written) ** 2 < (nearest - written) ** 2))
        nearest = boundary;
    end
    if (nearest < 0)
      fail($sformatf("%s: the controller map is not a write sweep of pass %0d over pass %0d", label, pass, pass - 1));
    else begin
      $display("%s: pass %0d written up to word %0d, the falling tck edge in Update-DR gives %0d",
               label, pass, nearest, written);
      if (nearest < written - 2 || nearest > written + 2)
        fail($sformatf("%s: BIST writes of pass %0d stopped after %0d words, the falling tck edge in Update-DR gives %0d (%0.1f clk cycles apart)",
                       label, pass, nearest, written, real'(written - nearest)));
    end
  endtask

  task automatic run_tap_update();
    logic [63:0] captured;
    int          edges;
    tck_random = 1'b1;
    for (int round = 0; round < 2; round++) begin
      update_start_trial(round, edges);
      update_mode_trial(round, edges);
    end
    tck_random = 1'b0;

    // functional use after a core reset
    tap_ir(4'b0010);
    tap_dr(2, 64'h0, captured);
    if (captured[1:0] !== 2'd0)
      fail($sformatf("tap_update: MODE reads %0d after MODE = 0", captured[1:0]));
    core_reset_pulse(RESET_CORE_CYCLES);
    wait_core_ready();
    setup_queue(spread_queue(9), 2, 15, 9, 4);
    remote_on = 1'b1;
    dsp_ready_rate = 1000;
    stage_burst(spread_queue(9), 10, 0);
    wait_stage_list();
    drain(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: functional test modes
  // ==========================================================================

  // MODE = 3 while traffic runs, then trst_n pulses and passes through
  // Test-Logic-Reset, with the model checking every port throughout. The
  // encoding of mode 3 in the test-mode nets is checked by the TAP unit
  // testbench, because no port shows it.
  task automatic run_mode_functional();
    logic [63:0] captured;

    start_traffic(16, 15);
    tap_reset_tms();
    wait_cycles(200);

    tap_ir(4'b0010);
    tap_dr(2, 64'h3, captured);
    tap_dr(2, 64'h3, captured);
    if (captured[1:0] !== 2'd3)
      fail($sformatf("mode_functional: MODE reads %0d after MODE = 3", captured[1:0]));
    wait_cycles(300);
    for (int pulse = 0; pulse < 4; pulse++) begin
      tap_reset_pulse(RESET_TAP_CYCLES);
      tap_tick(1'b0);
      tap_ir(4'b0010);
      tap_dr(2, 64'h3, captured);
      if (captured[1:0] !== 2'd0)
        fail($sformatf("mode_functional: MODE reads %0d after trst_n", captured[1:0]));
      wait_cycles(100);
    end
    tap_reset_tms();
    tap_ir(4'b0010);
    tap_dr(2, 64'h3, captured);
    if (captured[1:0] !== 2'd0)
      fail($sformatf("mode_functional: MODE reads %0d after Test-Logic-Reset", captured[1:0]));
    tap_dr(2, 64'h0, captured);
    if (captured[1:0] !== 2'd3)
      fail($sformatf("mode_functional: MODE reads %0d after MODE = 3", captured[1:0]));
    tap_dr(2, 64'h3, captured);
    tap_reset_tms();
    wait_cycles(200);
    if (scan_out !== 16'h0)
      fail($sformatf("mode_functional: scan_out is 0x%04x in functional mode", scan_out));

    drain(4000);
    check_counters();
    for (int i = 0; i < 4; i++)
      check_queue_state(spread_queue(i));
  endtask

  // ==========================================================================
  // Run: BIST
  // ==========================================================================

  function automatic int tile_value(int tile, int column, int row);
    string even[4];
    string odd[4];
    string digits;
    even[0] = "0321210332101032";
    even[1] = "2103321010320321";
    even[2] = "3210103203212103";
    even[3] = "1032032121033210";
    odd[0]  = "3012301230123012";
    odd[1]  = "0123012301230123";
    odd[2]  = "1230123012301230";
    odd[3]  = "2301230123012301";
    digits = (column == 0) ? even[tile] : odd[tile];
    return int'(digits[row]) - int'("0");
  endfunction

  // background pair {odd bits, even bits} of a tiled pass (1 to 8)
  function automatic logic [1:0] tiled_background(int pass, int address);
    logic [1:0] pair;
    int         tile;
    int         value;
    tile = (pass - 1) % 4;
    for (int column = 0; column < 2; column++) begin
      value = tile_value(tile, column, address % 16);
      pair[column] = (pass <= 4) ? value[1] : value[0];
    end
    return pair;
  endfunction

  // Runs the BIST algorithm on one macro with one fault and gives the first
  // failing step and address, or step 0.
  function automatic void bist_expect(int depth, int width, bit address_fault, int fault_bit, bit fault_value,
                                      int fault_address, output int step, output int address);
    logic [1:0] memory[256];
    logic [1:0] expected;
    int         row;
    int         element_order[6];
    logic [1:0] reads[6];
    logic [1:0] writes[6];
    bit         has_read[6];
    bit         has_write[6];
    int         index;
    step = 0;
    address = 0;
    foreach (memory[i])
      memory[i] = 2'b00;
    for (int pass = 1; pass <= 8; pass++) begin
      for (int a = 0; a < depth; a++)
        memory[fault_row(a, address_fault, fault_bit, fault_value)] = tiled_background(pass, a);
      for (int a = 0; a < depth; a++) begin
        expected = tiled_background(pass, a);
        row = fault_row(a, address_fault, fault_bit, fault_value);
        if (read_mismatch(memory[row], expected, row, width, address_fault, fault_bit, fault_value, fault_address)) begin
          step = pass;
          address = a;
          return;
        end
      end
    end

    // March C-
    element_order = '{1, 1, 1, 0, 0, 1};
    has_read  = '{0, 1, 1, 1, 1, 1};
    has_write = '{1, 1, 1, 1, 1, 0};
    reads     = '{2'b00, 2'b00, 2'b11, 2'b00, 2'b11, 2'b00};
    writes    = '{2'b00, 2'b11, 2'b00, 2'b11, 2'b00, 2'b00};
    for (int element = 0; element < 6; element++) begin
      for (int i = 0; i < 256; i++) begin
        index = element_order[element] ? i : 255 - i;
        if (index >= depth)
          continue;
        row = fault_row(index, address_fault, fault_bit, fault_value);
        if (has_read[element] &&
            read_mismatch(memory[row], reads[element], row, width, address_fault, fault_bit, fault_value, fault_address)) begin
          step = 9 + element;
          address = index;
          return;
        end
        if (has_write[element])
          memory[row] = writes[element];
      end
    end
  endfunction

  function automatic int fault_row(int address, bit address_fault, int fault_bit, bit fault_value);
    int row;
    row = address;
    if (address_fault) begin
      if (fault_value)
        row = row | (1 << fault_bit);
      else
        row = row & ~(1 << fault_bit);
    end
    return row;
  endfunction

  function automatic bit read_mismatch(logic [1:0] stored, logic [1:0] expected, int row, int width,
                                       bit address_fault, int fault_bit, bit fault_value, int fault_address);
    if (address_fault)
      return stored != expected;
    if (row == fault_address && fault_bit < width)
      return fault_value != expected[fault_bit % 2];
    return 1'b0;
  endfunction

  task automatic bist_run(input string label, input int expect_macro, input int depth, input int width);
    logic [63:0] captured;
    longint      start;
    longint      capture_time;
    int          step;
    int          address;
    bit          done;
    bit          address_fault;
    int          fault_bit;
    bit          fault_value;

    address_fault = (sqs_sram_fault_pkg::fault_addr_instance != "");
    fault_bit     = address_fault ? sqs_sram_fault_pkg::fault_addr_bit : sqs_sram_fault_pkg::fault_bit;
    fault_value   = address_fault ? sqs_sram_fault_pkg::fault_addr_value : sqs_sram_fault_pkg::fault_value;
    tap_ir(4'b0011);
    tap_dr(1, 64'h0, captured);
    tap_dr(1, 64'h1, captured);
    start = cycle;
    tap_ir(4'b0100);
    done = 1'b0;
    while (!done) begin
      tap_dr(19, 64'h0, captured);
      capture_time = tap_capture_cycle;
      done = captured[0];
      if (!done && captured[18:1] != 0)
        fail($sformatf("BIST %s: status fields 0x%05x before done", label, captured[18:0]));
      if (!done && capture_time - start > BIST_BOUND) begin
        fail($sformatf("BIST %s: not done %0d cycles after start", label, capture_time - start));
        break;
      end
    end
    $display("bist %s: done by cycle %0d after start, status 0x%05x", label, capture_time - start, captured[18:0]);
    if (captured[18] !== 1'b0)
      fail($sformatf("BIST %s: spare status bit set", label));
    if (expect_macro < 0) begin
      if (captured[1] !== 1'b0)
        fail($sformatf("BIST %s: failure reported on macro %0d address %0d step %0d", label,
                       captured[5:2], captured[13:6], captured[17:14]));
    end else begin
      bist_expect(depth, width, address_fault, fault_bit, fault_value, sqs_sram_fault_pkg::fault_addr, step, address);
      if (captured[1] !== 1'b1)
        fail($sformatf("BIST %s: no failure reported", label));
      else if (int'(captured[5:2]) != expect_macro || int'(captured[13:6]) != address ||
               int'(captured[17:14]) != step)
        fail($sformatf("BIST %s: reported macro %0d address %0d step %0d, expected macro %0d address %0d step %0d",
                       label, captured[5:2], captured[13:6], captured[17:14], expect_macro, address, step));
    end
    tap_ir(4'b0011);
    tap_dr(1, 64'h0, captured);
  endtask

  task automatic clear_faults();
    sqs_sram_fault_pkg::fault_instance      = "";
    sqs_sram_fault_pkg::fault_addr          = -1;
    sqs_sram_fault_pkg::fault_bit           = -1;
    sqs_sram_fault_pkg::fault_addr_instance = "";
    sqs_sram_fault_pkg::fault_addr_bit      = -1;
  endtask

  task automatic cell_fault(input string where, input int address, input int position, input bit value);
    clear_faults();
    sqs_sram_fault_pkg::fault_instance = where;
    sqs_sram_fault_pkg::fault_addr     = address;
    sqs_sram_fault_pkg::fault_bit      = position;
    sqs_sram_fault_pkg::fault_value    = value;
  endtask

  task automatic address_fault(input string where, input int position, input bit value);
    clear_faults();
    sqs_sram_fault_pkg::fault_addr_instance = where;
    sqs_sram_fault_pkg::fault_addr_bit      = position;
    sqs_sram_fault_pkg::fault_addr_value    = value;
  endtask

  task automatic run_bist();
    logic [63:0] captured;
    logic [31:0] time_value;
    longint      time_start;
    int          banks;
    banks = queues / 64;

    // a tick every cycle, so that KA_TIME counts through its low 17 bits
    reg_write(ADDR_KA_PRESCALE, 32'h0);
    time_start = cycle;

    clear_faults();
    tap_reset_tms();
    tap_ir(4'b0010);
    tap_dr(2, 64'h2, captured);
    bist_run("clean", -1, 0, 0);

    // one fault in every macro, so that each compare is seen to fail
    for (int bank = 0; bank < banks; bank++) begin
      if (bank % 2 == 0) begin
        cell_fault($sformatf("g_bank[%0d]", bank), (bank * 37 + 77) % 256, (bank * 45 + 13) % 128, bank % 4 == 0);
        bist_run($sformatf("g_bank[%0d] cell", bank), bank, 256, 128);
      end else begin
        address_fault($sformatf("g_bank[%0d]", bank), (bank * 3) % 8, bank % 4 == 1);
        bist_run($sformatf("g_bank[%0d] address bit %0d", bank, (bank * 3) % 8), bank, 256, 128);
      end
    end
    cell_fault("u_tail_bank", 93, 62, 1'b1);
    bist_run("u_tail_bank cell", 8, 128, 64);
    cell_fault("u_head_bank", 100, 13, 1'b0);
    bist_run("u_head_bank cell", 9, 128, 64);
    address_fault("u_map", 6, 1'b0);
    bist_run("u_map address bit 6", 10, 256, 32);
    cell_fault("u_interval", 41, 27, 1'b1);
    bist_run("u_interval cell", 11, 64, 28);
    clear_faults();

    // back to functional use after a core reset
    tap_ir(4'b0010);
    tap_dr(2, 64'h0, captured);
    reg_read(ADDR_KA_TIME, 1'b0, time_value);
    if (longint'(time_value) > cycle - time_start || longint'(time_value) < cycle - time_start - 64)
      fail($sformatf("KA_TIME is %0d after %0d cycles at prescale 0", time_value, cycle - time_start));
    core_reset_pulse(RESET_CORE_CYCLES);
    wait_core_ready();
    setup_queue(spread_queue(9), 2, 15, 9, 4);
    remote_on = 1'b1;
    dsp_ready_rate = 1000;
    stage_burst(spread_queue(9), 10, 0);
    wait_stage_list();
    drain(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Run: BIST status across rst_n
  // ==========================================================================

  // One status value captured by the tester. While done reads 1 every field
  // must be the held failure, and with done 0 every field must be 0.
  function automatic void status_check(string label, logic [18:0] value, logic [18:0] held, bit must_clear);
    if (value[0] === 1'b1 && value !== held)
      fail($sformatf("%s: BIST_STATUS reads done 1 as 0x%05x (fail %b macro %0d address %0d step %0d), the held failure is 0x%05x",
                     label, value, value[1], value[5:2], value[13:6], value[17:14], held));
    else if (value[0] !== 1'b1 && value !== 19'h0)
      fail($sformatf("%s: BIST_STATUS reads 0x%05x with done 0", label, value));
    else if (must_clear && value !== 19'h0)
      fail($sformatf("%s: BIST_STATUS reads 0x%05x after the synchronizer has seen rst_n", label, value));
  endfunction

  // A failing result is held, then rst_n alone reaches the core while the
  // tester reads BIST_STATUS. Two scans from Run-Test/Idle run as one
  // sequence, and rst_n is first sampled low a swept number of clk cycles
  // before the second Capture-DR, from before it to past the point where
  // the done synchronizer has seen the reset.
  task automatic run_bist_status_reset();
    logic [63:0] captured;
    logic [63:0] scan_tms;
    logic [18:0] held;
    logic [18:0] value;
    longint      base;
    realtime     capture_time;
    realtime     reset_time;
    realtime     tck_period;
    realtime     wait_time;
    real         offset;
    int          banks;
    int          unseen;
    int          cleared;
    int          read_held;
    bit          must_clear;
    string       label;

    banks = queues / 64;
    tck_period = tck_half_low + tck_half_high;
    unseen = 0;
    cleared = 0;
    read_held = 0;

    // one 19-bit scan is 24 steps: Select-DR, Capture-DR, 19 shifts, Update-DR, Run-Test/Idle
    scan_tms = '0;
    for (int scan = 0; scan < 2; scan++) begin
      scan_tms[24 * scan]      = 1'b1;
      scan_tms[24 * scan + 21] = 1'b1;
      scan_tms[24 * scan + 22] = 1'b1;
    end

    clear_faults();
    tap_reset_tms();
    tap_ir(4'b0010);
    tap_dr(2, 64'h2, captured);
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      offset = STATUS_FIRST_OFFSET + STATUS_OFFSET_STEP * trial;
      label = $sformatf("bist_status_reset offset %0.0f", offset);
      cell_fault($sformatf("g_bank[%0d]", trial % banks), (trial * 29 + 11) % 256, (trial * 37 + 5) % 128, trial % 2);
      bist_run(label, trial % banks, 256, 128);
      tap_ir(4'b0100);
      tap_dr(19, 64'h0, captured);
      held = captured[18:0];
      if (held[1:0] !== 2'b11)
        fail($sformatf("%s: BIST_STATUS reads 0x%05x after a failing run", label, held));

      // scans in one sequence, with rst_n timed from the first capture
      base = tap_steps;
      fork
        tap_sequence(48, scan_tms, 64'h0, captured);
        begin
          wait (tap_steps >= base + 3);
          capture_time = tap_step_time + 24 * tck_period;
          wait_time = capture_time - $realtime - offset * period_ns - period_ns;
          #(wait_time);
          core_reset_begin();
          @(posedge clk);
          reset_time = $realtime;
          repeat (RESET_CORE_CYCLES - 1)
            @(posedge clk);
          core_reset_end();
        end
      join

      // the first capture is before the reset, the second is swept across it
      value = captured[21:3];
      status_check(label, value, held, 1'b0);
      if (value !== held)
        fail($sformatf("%s: BIST_STATUS reads 0x%05x before rst_n, the held failure is 0x%05x", label, value, held));
      value = captured[45:27];
      must_clear = capture_time > reset_time + (RESET_TAKES - 1) * period_ns + 2 * tck_period;
      status_check(label, value, held, must_clear);
      if (capture_time > reset_time + (RESET_TAKES - 1) * period_ns && capture_time <= reset_time + tck_period)
        unseen++;
      if (value === held)
        read_held++;
      else if (value === 19'h0)
        cleared++;
      $display("%s: capture %0.1f clk cycles after rst_n was first sampled low reads 0x%05x",
               label, (capture_time - reset_time) / period_ns, value);

      // and a read after that is clear
      wait_core_ready();
      tap_dr(19, 64'h0, captured);
      status_check(label, captured[18:0], held, 1'b1);
    end
    $display("bist_status_reset: %0d captures in the synchronizer's window, %0d read the held failure, %0d read clear",
             unseen, read_held, cleared);
    if (unseen < 2 || read_held < 1 || cleared < 1)
      fail($sformatf("bist_status_reset: the sweep put %0d captures inside the synchronizer's window, %0d before rst_n and %0d after",
                     unseen, read_held, cleared));
    clear_faults();

    // back to functional use after a core reset
    tap_ir(4'b0010);
    tap_dr(2, 64'h0, captured);
    core_reset_pulse(RESET_CORE_CYCLES);
    wait_core_ready();
    setup_queue(spread_queue(9), 2, 15, 9, 4);
    remote_on = 1'b1;
    dsp_ready_rate = 1000;
    stage_burst(spread_queue(9), 10, 0);
    wait_stage_list();
    drain(2000);
    check_counters();
  endtask

  // ==========================================================================
  // Write buffer drain model
  // ==========================================================================

  // The model steps the staging pipeline and the write buffer edge by edge,
  // two cycles late, once the refill request has shown the read of the edge.
  function automatic void drain_start(int timed);
    drain_timed = timed;
    drain_next_id = 0;
    drain_arrivals.delete();
    drain_buffer.delete();
    drain_read.delete();
    drain_written.delete();
    foreach (drain_owned[q])
      drain_owned[q].delete();
    drain_timed_writes.delete();
    drain_timed_sent.delete();
    drain_first   = -1;
    drain_second  = -1;
    drain_follows = 1'b0;
    drain_entered = 0;
    drain_peak    = 0;
    drain_watch   = 1'b1;
  endfunction

  function automatic void drain_note_beat(int qid);
    drain_arrival_t arrival;
    if (model.stage_verdict(qid) != 1) begin
      fail($sformatf("drain model: a descriptor of queue %0d may be dropped", qid));
      return;
    end
    arrival.due       = cycle + 3;
    arrival.item.id   = drain_next_id++;
    arrival.item.qid  = qid;
    arrival.item.bank = (qid / 64 + model.queue[qid].accepted % SLOTS) % (queues / 64);
    drain_arrivals.push_back(arrival);
    drain_owned[qid].push_back(arrival.item.id);
  endfunction

  // A pick reads its bank at the end of A2 and asks for its refill in A4, so
  // rf_valid gives the read two edges late whatever the output FIFO holds.
  // A descriptor written at edge e counts at A0 from e, so its pick can be
  // registered at e + 1 and ask for its refill at e + 5 at the earliest.
  function automatic void drain_note_read(int qid);
    int id;
    drain_read[cycle - 2] = (qid / 64 + model.queue[qid].refills % SLOTS) % (queues / 64);
    if (drain_owned[qid].size() == 0)
      return;
    id = drain_owned[qid].pop_front();
    if (!drain_written.exists(id))
      fail($sformatf("drain model: queue %0d picked a descriptor that the plan has not written", qid));
    else if (cycle < drain_written[id] + REFILL_AFTER_PICK + 1)
      fail($sformatf("drain model: queue %0d asked at cycle %0d for the refill of a descriptor written at edge %0d",
                     qid, cycle, drain_written[id]));
    if (qid == drain_timed)
      drain_timed_sent.push_back(cycle);
  endfunction

  function automatic void drain_wrote(drain_item_t item, longint clock_edge);
    drain_written[item.id] = clock_edge;
    if (item.qid == drain_timed)
      drain_timed_writes.push_back(clock_edge);
  endfunction

  function automatic void drain_step(longint clock_edge);
    drain_item_t incoming;
    drain_item_t kept[$];
    bit          arriving;
    bit          to_buffer;
    bit          first_written;
    bit          follows;
    int          read;
    int          direct;
    int          first;
    int          second;

    read = drain_read.exists(clock_edge) ? drain_read[clock_edge] : -1;
    drain_read.delete(clock_edge);
    arriving = drain_arrivals.size() > 0 && drain_arrivals[0].due == clock_edge;
    if (arriving)
      incoming = drain_arrivals.pop_front().item;

    // plan for the next edge from the entries held before this one
    first   = -1;
    second  = -1;
    follows = 1'b0;
    foreach (drain_buffer[i]) begin
      bit older_first;
      bit older_other;
      older_first = 1'b0;
      older_other = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (drain_buffer[j].qid == drain_buffer[i].qid) begin
          if (j == first)
            older_first = 1'b1;
          else
            older_other = 1'b1;
        end
      end
      if (drain_buffer[i].id == drain_first || drain_buffer[i].id == drain_second)
        continue;
      if (first < 0) begin
        if (!older_other)
          first = i;
      end else if (second < 0 && !older_other && drain_buffer[i].bank != drain_buffer[first].bank) begin
        second  = i;
        follows = older_first;
      end
    end

    // S2 goes to the buffer when its bank is read or its queue waits there
    to_buffer = 1'b0;
    direct    = -1;
    if (arriving) begin
      to_buffer = (incoming.bank == read);
      foreach (drain_buffer[i])
        if (drain_buffer[i].qid == incoming.qid)
          to_buffer = 1'b1;
      if (!to_buffer) begin
        direct = incoming.bank;
        drain_wrote(incoming, clock_edge);
      end
    end

    // entries tried at this edge lose their bank to the read and to S2
    first_written = 1'b0;
    foreach (drain_buffer[i]) begin
      if (drain_buffer[i].id == drain_first && drain_buffer[i].bank != read && drain_buffer[i].bank != direct) begin
        first_written = 1'b1;
        drain_wrote(drain_buffer[i], clock_edge);
      end
    end
    foreach (drain_buffer[i]) begin
      if (drain_buffer[i].id == drain_second && drain_buffer[i].bank != read && drain_buffer[i].bank != direct &&
          (first_written || !drain_follows))
        drain_wrote(drain_buffer[i], clock_edge);
      else if (!drain_written.exists(drain_buffer[i].id))
        kept.push_back(drain_buffer[i]);
    end

    drain_first   = (first >= 0) ? drain_buffer[first].id : -1;
    drain_second  = (second >= 0) ? drain_buffer[second].id : -1;
    drain_follows = follows;
    if (to_buffer) begin
      kept.push_back(incoming);
      drain_entered++;
    end
    drain_buffer = kept;
    if (drain_buffer.size() > drain_peak)
      drain_peak = drain_buffer.size();
    if (drain_buffer.size() > 8)
      fail($sformatf("drain model: %0d entries in the write buffer", drain_buffer.size()));
    if (ready_watch)
      ready_check(clock_edge);
  endfunction

  // stg_tready is set for the cycle after an edge exactly when at least four
  // of the eight buffer entries are free after that edge.
  function automatic void ready_check(longint clock_edge);
    bit expected;
    if (!ready_seen.exists(clock_edge + 1))
      return;
    expected = (drain_buffer.size() <= BUFFER_ENTRIES - BUFFER_READY_FREE);
    ready_checked++;
    if (drain_buffer.size() <= BUFFER_ENTRIES)
      ready_occupied[drain_buffer.size()]++;
    if (!expected)
      ready_low++;
    if (ready_seen[clock_edge + 1] !== expected) begin
      ready_wrong++;
      fail($sformatf("stg_tready is %b after edge %0d, which leaves %0d of %0d write buffer entries free",
                     ready_seen[clock_edge + 1], clock_edge, BUFFER_ENTRIES - drain_buffer.size(), BUFFER_ENTRIES));
    end
    ready_seen.delete(clock_edge + 1);
  endfunction

  // The timed queue is the only urgent one and keeps its credits, so by the
  // pick rules it wins at an edge when it was pickable in the two cycles
  // before, and it is not pickable after a win that takes its last command.
  task automatic drain_check_timed(input string label);
    longint expected[$];
    longint clock_edge;
    int     staged;
    int     next_write;
    int     wrong;
    bit     won;
    bit     won_before;
    bit     pickable;
    bit     pickable_before;
    bit     pickable_earlier;

    drain_watch = 1'b0;
    if (drain_timed_writes.size() == 0) begin
      fail($sformatf("%s: urgent queue %0d staged nothing", label, drain_timed));
      return;
    end

    staged           = 0;
    next_write       = 0;
    won_before       = 1'b0;
    pickable_before  = 1'b0;
    pickable_earlier = 1'b0;
    clock_edge = drain_timed_writes[0];
    while (next_write < drain_timed_writes.size() || staged > 0) begin
      won = pickable_before && pickable_earlier;
      staged -= int'(won_before);
      while (next_write < drain_timed_writes.size() && drain_timed_writes[next_write] == clock_edge) begin
        staged++;
        next_write++;
      end
      pickable = staged > 0 && !(won && staged == 1);
      if (won)
        expected.push_back(clock_edge + REFILL_AFTER_PICK);
      won_before       = won;
      pickable_earlier = pickable_before;
      pickable_before  = pickable;
      clock_edge++;
    end

    wrong = 0;
    foreach (expected[k]) begin
      if (k >= drain_timed_sent.size() || drain_timed_sent[k] != expected[k]) begin
        wrong++;
        if (wrong <= 3)
          fail($sformatf("%s: urgent queue %0d pick %0d refilled at cycle %0d, the drain plan gives %0d", label,
                         drain_timed, k, (k < drain_timed_sent.size()) ? drain_timed_sent[k] : -1, expected[k]));
      end
    end
    if (drain_timed_sent.size() != expected.size())
      fail($sformatf("%s: urgent queue %0d was picked %0d times, the drain plan gives %0d", label, drain_timed,
                     drain_timed_sent.size(), expected.size()));
    $display("%s: %0d descriptors, %0d through the write buffer (at most %0d held), %0d urgent picks timed, %0d off",
             label, drain_next_id, drain_entered, drain_peak, expected.size(), wrong);
  endtask

  // ==========================================================================
  // Run: staging ready
  // ==========================================================================

  // Staging at full rate into three queues of one bank group and one queue
  // of every other group, while dispatch at 85% reads the same banks. The
  // drain model gives the write buffer after every edge, and stg_tready is
  // checked against it in every cycle.
  task automatic ready_window(input string label, input int members[$], input bit fill, input int ready_rate,
                              input int window, input int held, input int least_held, input int least_low);
    int full;
    ready_seen.delete();
    ready_checked = 0;
    ready_low     = 0;
    ready_wrong   = 0;
    foreach (ready_occupied[k])
      ready_occupied[k] = 0;
    wait_idle(40);
    drain_start(-1);
    ready_watch = 1'b1;
    stage_queues = members;
    stage_rate = 1000;
    dsp_ready_rate = fill ? 0 : ready_rate;
    stage_mode = 2;
    while (fill && model.pending_total() < 4 * members.size() - 8 && cycle < 400000)
      wait_cycles(16);
    dsp_ready_rate = ready_rate;
    wait_cycles(window);
    stage_mode = 0;
    wait_idle(60);
    drain_watch = 1'b0;
    ready_watch = 1'b0;

    full = 0;
    for (int k = held; k <= BUFFER_ENTRIES; k++)
      full += ready_occupied[k];
    $display("%s: %0d descriptors, %0d through the write buffer, stg_tready checked in %0d cycles, %0d wrong",
             label, drain_next_id, drain_entered, ready_checked, ready_wrong);
    $display("%s: edges by entries held after them: %0d %0d %0d %0d %0d %0d %0d %0d %0d", label,
             ready_occupied[0], ready_occupied[1], ready_occupied[2], ready_occupied[3], ready_occupied[4],
             ready_occupied[5], ready_occupied[6], ready_occupied[7], ready_occupied[8]);
    if (ready_checked < window - 100)
      fail($sformatf("%s: stg_tready checked in %0d cycles only", label, ready_checked));
    if (full < least_held || ready_low < least_low)
      fail($sformatf("%s: the write buffer held %0d or more entries after %0d edges and five or more after %0d",
                     label, held, full, ready_low));
    drain(6000);
    check_counters();
  endtask

  task automatic run_stage_ready();
    int members[$];
    int banks;

    banks = queues / 64;
    remote_on = 1'b1;
    remote_delay = 12;
    remote_jitter = 6;

    // three queues of group 0 and one of every other group
    members = '{3, 17, 42};
    for (int group = 1; group < banks; group++)
      members.push_back(64 * group + 9 * group);
    foreach (members[i])
      setup_queue(members[i], i % 4, 63, members[i] % CONTROLLERS, 0);
    ready_window("stage_ready in one group", members, 1'b0, 850, READY_WINDOW, 3, 20, 0);
    foreach (members[i]) begin
      check_queue_state(members[i]);
      disable_queue(members[i]);
    end

    // every queue of group 0 in lockstep, so that each refill meets a read
    // and stg_tready must fall
    members.delete();
    for (int q = 0; q < 64; q++) begin
      members.push_back(q);
      setup_queue(q, 2, 63, q % CONTROLLERS, 0);
    end
    ready_window("stage_ready in lockstep", members, 1'b1, 1000, READY_WINDOW / 4, 4, 20, 4);
  endtask

  // ==========================================================================
  // Run: staging order
  // ==========================================================================

  task automatic run_order();
    int     probe;
    int     probe_far;
    int     urgent;
    longint keepalives;
    int     lockstep[$];
    longint start;
    longint beats;
    int     rate;
    stage_item_t item;

    probe = 5;
    probe_far = spread_queue(8);
    remote_on = 1'b1;
    remote_delay = 6;
    dsp_ready_rate = 1000;
    setup_queue(probe, 1, 31, 5, 0);
    setup_queue(probe_far, 1, 31, 6, 17);

    // back-to-back descriptors of one queue at every gap
    for (int gap = 0; gap <= 4; gap++) begin
      stage_burst(probe, 4, gap);
      wait_stage_list();
      stage_burst(probe_far, 2, gap);
      stage_burst(probe, 2, gap);
      stage_burst(probe_far, 2, gap);
      wait_stage_list();
      wait_idle(30);
    end

    // gaps filled by another queue
    for (int gap = 1; gap <= 4; gap++) begin
      for (int i = 0; i < 4; i++) begin
        item.qid = probe;
        item.gap = 0;
        stage_list.push_back(item);
        for (int k = 0; k < gap; k++) begin
          item.qid = probe_far;
          stage_list.push_back(item);
        end
      end
      stage_mode = 1;
      wait_stage_list();
      wait_idle(30);
    end

    // many queues of one group in lockstep: every refill meets a read
    for (int q = 0; q < 64 && q < queues; q++)
      if (q != probe) begin
        setup_queue(q, 2, 63, q % CONTROLLERS, 0);
        lockstep.push_back(q);
      end
    stage_queues = lockstep;
    dsp_ready_rate = 0;
    stage_rate = 1000;
    stage_mode = 2;
    while (model.pending_total() < 4 * lockstep.size() - 8 && cycle < 400000)
      wait_cycles(16);
    dsp_ready_rate = 1000;
    wait_cycles(200);
    start = cycle;
    beats = dsp_beats;
    wait_cycles(2000);
    rate = int'(((dsp_beats - beats) * 1000) / (cycle - start));
    $display("order: %0d dispatches per 1000 cycles with staging colliding, %0d staging stalls",
             rate, stg_stalls);
    if (rate < 1000)
      fail($sformatf("staging collisions held dispatch at %0d per 1000 cycles", rate));

    // probe bursts inside the collisions
    stage_queues.push_back(probe);
    for (int round = 0; round < 20; round++) begin
      stage_priority = (round % 2 == 0) ? probe : probe_far;
      stage_period = 1 + round % 3;
      wait_cycles(37);
    end
    stage_priority = -1;

    // random ready against the same pattern
    dsp_ready_rate = 600;
    wait_cycles(1500);
    drain(6000);
    check_counters();
    check_queue_state(probe);
    check_queue_state(probe_far);

    // the same collisions with an urgent queue fed every third cycle, whose
    // picks are timed from the drain plan
    urgent = 64 + 7;
    setup_queue(urgent, 0, 255, 7, 0);
    wait_idle(30);
    keepalives = ka_beats;
    drain_start(urgent);
    stage_queues = lockstep;
    stage_queues.push_back(urgent);
    stage_priority = urgent;
    stage_period = 3;
    dsp_ready_rate = 1000;
    stage_mode = 2;
    wait_cycles(3000);
    stage_mode = 0;
    stage_priority = -1;
    wait_idle(60);
    drain_check_timed("order drain timing");
    if (ka_beats != keepalives)
      fail("order drain timing: a keep-alive left while the drain model ran");
    drain(6000);
    check_counters();

    drain_corner();
    if (ka_beats != keepalives)
      fail("order drain corner: a keep-alive left while the drain model ran");
    drain(6000);
    check_counters();
  endtask

  // An urgent descriptor planned second behind an older entry that sits at a
  // higher write buffer index. The bank reads and descriptors below were
  // found by a search over the drain plan for six staging banks. Readers of
  // the low class give the reads in queue order, fillers without credits
  // give the descriptors, and the two are lined up by the refill of a dummy
  // reader.
  task automatic drain_corner();
    int reader_banks[$] = '{5, 5, 5, 5, 5, 5, 5, 2, 5, 2, 5, 2, 2, 2, 2, 2, 2, 2, 4, 4, 4, 4, 4, 4, 4, 4, 5, 4, 4,
                            4, 4, 4, 5, 4, 5, 4, 5, 5, 5, 4, 5, 4, 0, 4, 4};
    int filler_start[5]  = '{5, 1, 4, 3, 4};
    int filler_length[5] = '{4, 4, 4, 2, 3};
    int beat_owner[$]    = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 4, 4, 4, 5};
    int beat_gap[$]      = '{5, 0, 0, 0, 1, 1, 0, 1, 8, 0, 1, 0, 1, 0, 10, 0, 0, 0};
    int fillers[5];
    int filler_taken[5];
    int dummies[$];
    int readers[$];
    int reader_slot[$];
    int urgent;
    int pointer;
    int banks;
    int cursor;
    int slot;
    longint start;
    bit used[int];
    stage_item_t item;

    banks = queues / 64;
    if (banks != 6) begin
      $display("order drain corner: arranged for six staging banks, not run with %0d", banks);
      return;
    end

    // Queues. A filler spends its credits on the commands before its chain,
    // whose slots must not wrap, so that its banks follow one another.
    urgent = -1;
    for (int q = 320; q < queues && urgent < 0; q++)
      if (!model.queue[q].enabled && model.queue[q].accepted == 0)
        urgent = q;
    if (urgent < 0) begin
      fail("order drain corner: no queue for the urgent descriptor");
      return;
    end
    used[urgent] = 1'b1;
    foreach (fillers[f]) begin
      fillers[f] = -1;
      for (int q = 64; q < queues && fillers[f] < 0; q++) begin
        if (model.queue[q].enabled || used.exists(q))
          continue;
        for (int taken = 1; taken <= SLOTS && fillers[f] < 0; taken++) begin
          slot = taken % SLOTS;
          if ((q / 64 + slot) % banks == filler_start[f] && slot + filler_length[f] <= SLOTS) begin
            fillers[f] = q;
            filler_taken[f] = taken;
          end
        end
      end
      if (fillers[f] < 0) begin
        fail("order drain corner: no queue for a filler");
        return;
      end
      used[fillers[f]] = 1'b1;
    end
    for (int q = 64; q < 128 && dummies.size() < 24; q++)
      if (!model.queue[q].enabled && !used.exists(q)) begin
        dummies.push_back(q);
        used[q] = 1'b1;
      end
    cursor = 128;
    foreach (reader_banks[k]) begin
      while (cursor < queues && (model.queue[cursor].enabled || used.exists(cursor) ||
             (reader_banks[k] - cursor / 64 + banks) % banks >= SLOTS))
        cursor++;
      if (cursor >= queues) begin
        fail("order drain corner: too few queues for the readers");
        return;
      end
      readers.push_back(cursor);
      reader_slot.push_back((reader_banks[k] - cursor / 64 + banks) % banks);
      used[cursor] = 1'b1;
      cursor++;
    end
    pointer = queues - 1;
    if (used.exists(pointer) || model.queue[pointer].enabled || dummies.size() < 24) begin
      fail("order drain corner: queues for the dummies or the pointer are taken");
      return;
    end

    setup_queue(urgent, 0, 255, urgent % CONTROLLERS, 0);
    foreach (fillers[f])
      setup_queue(fillers[f], 2, filler_taken[f], fillers[f] % CONTROLLERS, 0);
    foreach (dummies[k])
      setup_queue(dummies[k], 3, 8, dummies[k] % CONTROLLERS, 0);
    foreach (readers[k])
      setup_queue(readers[k], 3, 8, readers[k] % CONTROLLERS, 0);
    setup_queue(pointer, 3, 8, pointer % CONTROLLERS, 0);

    // fillers spend every credit and keep their completions
    foreach (fillers[f]) begin
      remote_hold.push_back(fillers[f]);
      stage_burst(fillers[f], filler_taken[f], 0);
    end
    wait_stage_list();

    // readers step to their slots, then the pointer takes the last low pick
    foreach (readers[k])
      if (reader_slot[k] > 0)
        stage_burst(readers[k], reader_slot[k], 0);
    wait_stage_list();
    wait_idle(40);
    stage_burst(pointer, 1, 0);
    wait_stage_list();
    wait_idle(40);

    // one descriptor for each dummy and reader while the output is held
    dsp_ready_rate = 0;
    foreach (dummies[k])
      stage_burst(dummies[k], 1, 0);
    foreach (readers[k])
      stage_burst(readers[k], 1, 0);
    wait_stage_list();
    wait_cycles(40);

    // Dummy 12 reads two edges before it asks for its refill and reader 0
    // reads 12 edges after dummy 12. The first filler descriptor is offered
    // 3 edges before reader 0 reads, which is its gap of 5 from the next edge.
    drain_start(urgent);
    start = cycle;
    dsp_ready_rate = 1000;
    while (model.queue[dummies[12]].refills == 0 && cycle - start < 200)
      @(negedge clk);
    if (model.queue[dummies[12]].refills == 0)
      fail("order drain corner: the dummy readers were not picked");
    @(posedge clk);
    stage_gap = 0;
    foreach (beat_owner[k]) begin
      item.qid = (beat_owner[k] < 5) ? fillers[beat_owner[k]] : urgent;
      item.gap = beat_gap[k];
      stage_list.push_back(item);
    end
    stage_mode = 1;
    wait_stage_list();
    wait_idle(60);
    drain_check_timed("order drain corner");
    foreach (fillers[f])
      remote_release(fillers[f]);
  endtask

  // ==========================================================================
  // Run: forwarding
  // ==========================================================================

  task automatic run_forward();
    int target;
    int first;
    int second;
    int third;
    int size;
    int head;

    target = 9;
    first  = 20;
    second = 21;
    third  = spread_queue(12);
    dsp_ready_rate = 1000;
    remote_on = 1'b1;
    remote_delay = 4;

    // completions of one queue 1, 2 and 3 cycles apart
    remote_hold.push_back(target);
    setup_queue(target, 1, 7, 9, 6);
    size = 8;
    stage_queues.delete();
    stage_queues.push_back(target);
    stage_rate = 1000;
    stage_mode = 2;
    for (int gap = 1; gap <= 3; gap++)
      for (int advance = 1; advance <= 2; advance++) begin
        wait_cycles(60);
        if (model.queue[target].outstanding() != 7)
          fail($sformatf("queue %0d has %0d outstanding commands before the completions, expected 7",
                         target, model.queue[target].outstanding()));
        head = model.queue[target].head;
        for (int i = 1; i <= 3; i++)
          push_completion(target, (head + i * advance) % size, (i - 1) * gap);
      end
    wait_cycles(60);
    if (model.queue[target].outstanding() != 7)
      fail($sformatf("queue %0d has %0d outstanding commands after the completions, expected 7",
                     target, model.queue[target].outstanding()));
    stage_mode = 0;
    wait_idle(60);
    check_queue_state(target);
    remote_release(target);
    wait_idle(60);

    // alternating picks of two queues of one tail word, then of two words
    setup_queue(first, 1, 15, 10, 11);
    setup_queue(second, 1, 15, 11, 3);
    setup_queue(third, 1, 15, 12, 250 % 16);
    stage_queues.delete();
    stage_queues.push_back(first);
    stage_queues.push_back(second);
    stage_mode = 2;
    wait_cycles(800);
    stage_queues.push_back(third);
    wait_cycles(800);
    stage_queues.delete();
    stage_queues.push_back(first);
    wait_cycles(400);

    // completions racing picks of the same queue
    remote_delay = 1;
    stage_queues.push_back(second);
    wait_cycles(800);
    drain(4000);
    check_counters();
    check_queue_state(target);
    check_queue_state(first);
    check_queue_state(second);
    check_queue_state(third);
  endtask

  // ==========================================================================
  // Run: handshakes
  // ==========================================================================

  task automatic run_handshake();
    int admin;
    reg_write(ADDR_KA_PRESCALE, 1);
    reg_write(ADDR_WRR_WEIGHT, 32'h0001_0200);
    stage_queues.delete();
    for (int i = 0; i < 16; i++) begin
      setup_queue(spread_queue(i), i % 4, 3 + 4 * (i % 5), i % 8, i % (4 + 4 * (i % 5)));
      stage_queues.push_back(spread_queue(i));
    end
    admin = spread_queue(16);
    setup_queue(admin, 2, 7, 9, 0);
    reg_write(ctrl_reg(9, KA_INTERVAL), 24);
    set_admin(9, admin, 1'b1);
    remote_on = 1'b1;
    remote_delay = 10;
    remote_jitter = 10;
    remote_coalesce = 300;
    stage_rate = 900;
    stage_mode = 2;

    // ready random every cycle
    dsp_ready_rate = 500;
    ka_ready_rate = 500;
    wait_cycles(3000);

    // mostly low, then mostly high
    dsp_ready_rate = 100;
    ka_ready_rate = 100;
    wait_cycles(1000);
    dsp_ready_rate = 900;
    ka_ready_rate = 300;
    wait_cycles(1000);

    set_admin(9, admin, 1'b0);
    wait_cycles(2 * CONTROLLERS + 40);
    drain(6000);
    if (ka_beats < 40)
      fail($sformatf("only %0d keep-alives with random ka_ready", ka_beats));
    check_counters();
    for (int i = 0; i < 4; i++)
      check_queue_state(spread_queue(i));
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_regs();
    logic [31:0] data;
    int          resp;
    int          idle;
    int          left;
    int          right;
    int          stalls;
    longint      stall_start;
    longint      time_first;
    int          unmapped[$];
    int          readonly[$];

    // reset values
    reg_check(ADDR_ID, 1'b1);
    reg_check(ADDR_CONFIG, 1'b1);
    reg_check(ADDR_STATUS, 1'b1);
    reg_check(ADDR_WRR_WEIGHT, 1'b1);
    reg_check(ADDR_KA_PRESCALE, 1'b1);
    check_counters();
    reg_check(ctrl_reg(0, KA_ADMIN), 1'b1);
    reg_check(ctrl_reg(63, KA_ADMIN), 1'b1);
    reg_read(ctrl_reg(63, KA_LAST), 1'b0, data);
    if (data !== 32'h0)
      fail($sformatf("KA_LAST of controller 63 after reset is %0d", data));
    reg_check(queue_reg(0, Q_CTRL), 1'b1);
    reg_check(queue_reg(queues - 1, Q_CTRL), 1'b1);

    // unmapped addresses
    unmapped.push_back('h000C);
    unmapped.push_back('h001C);
    unmapped.push_back('h0034);
    unmapped.push_back('h03FC);
    unmapped.push_back('h040C);
    unmapped.push_back('h07FC);
    unmapped.push_back('h0800);
    unmapped.push_back('h3FFC);
    unmapped.push_back(ADDR_QUEUE_BASE + 16 * queues);
    unmapped.push_back('hFFFC);
    foreach (unmapped[i]) begin
      reg_check(unmapped[i], 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end

    // read-only registers refuse writes and keep their value
    readonly.push_back(ADDR_ID);
    readonly.push_back(ADDR_CONFIG);
    readonly.push_back(ADDR_STATUS);
    readonly.push_back(ADDR_KA_TIME);
    readonly.push_back(ADDR_STG_DROP);
    readonly.push_back(ADDR_CPL_DROP);
    readonly.push_back(ADDR_DSP_COUNT);
    readonly.push_back(ADDR_CPL_COUNT);
    readonly.push_back(ADDR_KA_COUNT);
    readonly.push_back(ctrl_reg(2, KA_LAST));
    foreach (readonly[i])
      reg_write(readonly[i], 32'h0000_1234);
    reg_check(ADDR_ID, 1'b1);
    reg_check(ADDR_CONFIG, 1'b1);
    check_counters();

    // strobes, ignored address bits and unused bits
    reg_write(ADDR_WRR_WEIGHT, 32'h0004_0302);
    reg_write_strobes(ADDR_WRR_WEIGHT, 32'h0009_0909, 4'b0111, resp);
    reg_write_strobes(ADDR_WRR_WEIGHT, 32'h0009_0909, 4'b0000, resp);
    reg_check(ADDR_WRR_WEIGHT, 1'b1);
    reg_write(ADDR_WRR_WEIGHT + 3, 32'hFF05_0403);
    reg_check(ADDR_WRR_WEIGHT + 1, 1'b1);
    reg_write(ADDR_KA_PRESCALE + 2, 32'hABCD_0063);
    reg_check(ADDR_KA_PRESCALE, 1'b1);

    // the prescaler restarts at a write
    reg_read(ADDR_KA_TIME, 1'b0, data);
    time_first = data;
    if (time_first > cycle / 100 + 2)
      fail($sformatf("KA_TIME is %0d after %0d cycles at a prescale of at least 99", time_first, cycle));
    stall_start = cycle;
    wait_cycles(2000);
    reg_read(ADDR_KA_TIME, 1'b0, data);
    if (longint'(data) - time_first < (cycle - stall_start) / 100 - 2 ||
        longint'(data) - time_first > (cycle - stall_start) / 100 + 2)
      fail($sformatf("KA_TIME advanced %0d ticks in %0d cycles at prescale 99", longint'(data) - time_first,
                     cycle - stall_start));
    reg_write(ADDR_KA_PRESCALE, PRESCALE_RESET);

    // controller registers
    reg_write(ctrl_reg(7, KA_INTERVAL), 32'hFFFF_FFFF);
    reg_check(ctrl_reg(7, KA_INTERVAL), 1'b1);
    reg_write(ctrl_reg(7, KA_INTERVAL), 32'h0);
    reg_write(ctrl_reg(7, KA_ADMIN), {1'b1, 21'h0, 10'(queues - 1)});
    reg_write(ctrl_reg(7, KA_ADMIN), {1'b1, 21'h0, 10'(queues)});
    reg_check(ctrl_reg(7, KA_ADMIN), 1'b1);
    reg_write(ctrl_reg(7, KA_ADMIN), 32'h0);

    // every admin entry and transmit time read back after writes to the others
    for (int c = 0; c < CONTROLLERS; c++)
      reg_write(ctrl_reg(c, KA_INTERVAL), 32'h0);
    for (int c = 0; c < CONTROLLERS; c++)
      reg_write(ctrl_reg(c, KA_ADMIN), {c[0], 21'h0, 10'((c * 37 + 11) % queues)});
    reg_write(ADDR_WRR_WEIGHT, 32'hFFFF_FFFF);
    reg_write(ADDR_WRR_WEIGHT, 32'h0000_0000);
    for (int c = 0; c < CONTROLLERS; c++)
      reg_check(ctrl_reg(c, KA_ADMIN), 1'b1);
    for (int c = 0; c < CONTROLLERS; c++)
      reg_check(ctrl_reg(c, KA_LAST), 1'b1);
    for (int c = 0; c < CONTROLLERS; c++)
      reg_write(ctrl_reg(c, KA_ADMIN), 32'h0);

    // write rules of an enabled queue
    left = 6;
    right = 7;
    idle = spread_queue(50);
    remote_on = 1'b1;
    remote_delay = 8;
    dsp_ready_rate = 1000;
    setup_queue(left, 2, 15, 21, 2);
    reg_write(queue_reg(left, Q_TAIL), 32'h0000_0F05);
    reg_write(queue_reg(left, Q_HEAD), 32'h0000_0F05);
    reg_write(queue_reg(left, Q_CTRLR), 32'd9);
    reg_write(queue_reg(left, Q_CTRL), 32'h0000_0005);
    check_queue_state(left);
    reg_write(queue_reg(left, Q_CTRL), 32'h0000_0006);
    reg_check(queue_reg(left, Q_CTRL), 1'b1);
    check_queue_state(left);

    // map neighbour keeps its controller while the left queue is rewritten
    setup_queue(right, 1, 31, 33, 0);
    stage_queues.delete();
    stage_queues.push_back(right);
    stage_rate = 800;
    stage_mode = 2;
    for (int i = 0; i < 12; i++) begin
      reg_write(queue_reg(left, Q_CTRLR), 32'(i * 5 + 1));
      reg_check(queue_reg(left, Q_CTRLR), 1'b1);
      reg_check(queue_reg(right, Q_CTRLR), 1'b1);
      reg_write(queue_reg(left, Q_TAIL), {16'h0, 8'd15, 8'(i)});
      reg_write(queue_reg(left, Q_HEAD), {16'h0, 8'd15, 8'(i)});
      reg_check(queue_reg(left, Q_TAIL), 1'b1);
    end
    stage_mode = 0;
    wait_idle(60);

    // head bank accesses under full-rate completions
    stage_queues.delete();
    for (int i = 0; i < 32; i++) begin
      setup_queue(spread_queue(100 + i), 1 + i % 3, 63, i, 0);
      stage_queues.push_back(spread_queue(100 + i));
    end
    stage_queues.push_back(right);
    dsp_ready_rate = 0;
    stage_rate = 1000;
    stage_mode = 2;
    wait_cycles(200);
    dsp_ready_rate = 1000;
    remote_delay = 20;
    wait_cycles(200);
    stall_start = cpl_stalls;
    for (int i = 0; i < 20; i++) begin
      reg_write(queue_reg(idle, Q_HEAD), {16'h0, 8'd31, 8'(i)});
      reg_check(queue_reg(idle, Q_HEAD), 1'b1);
    end
    stalls = int'(cpl_stalls - stall_start);
    $display("regs: cpl_tready low %0d cycles for 40 head bank accesses", stalls);
    if (stalls != 40)
      fail($sformatf("cpl_tready fell for %0d cycles over 40 head bank accesses", stalls));

    // busy refusal: a pick of a disabled queue still waits in the output FIFO
    drain(6000);
    dsp_ready_rate = 0;
    stage_burst(right, 3, 0);
    wait_stage_list();
    if (!model.queue_busy_sure(right))
      fail("no pick of the queue reached the output FIFO while dsp_tready was low");
    disable_queue(right);
    reg_read(queue_reg(right, Q_CTRL), 1'b0, data);
    if (data[8] !== 1'b1)
      fail("Q_CTRL busy is 0 while a pick of the queue waits at dsp_");
    reg_write(queue_reg(right, Q_TAIL), 32'h0000_1F00);
    reg_write(queue_reg(right, Q_HEAD), 32'h0000_1F00);
    reg_write(queue_reg(right, Q_CTRLR), 32'd2);
    reg_write(queue_reg(right, Q_CTRL), 32'h0000_0003);
    reg_check(queue_reg(right, Q_CTRLR), 1'b0);
    dsp_ready_rate = 1000;
    drain(6000);
    reg_check(queue_reg(right, Q_CTRL), 1'b1);
    reg_write(queue_reg(right, Q_TAIL), 32'h0000_1F00);
    reg_write(queue_reg(right, Q_HEAD), 32'h0000_1F00);
    reg_write(queue_reg(right, Q_CTRL), 32'h0000_0003);
    check_queue_state(right);

    // busy while one pick waits in each FIFO entry in turn behind another queue at dsp_
    for (int round = 0; round < 8; round++) begin
      dsp_ready_rate = 0;
      stage_burst(spread_queue(100), 1, 0);
      wait_stage_list();
      stage_burst(right, 1, 0);
      wait_stage_list();
      reg_read(queue_reg(right, Q_CTRL), 1'b0, data);
      if (data[8] !== 1'b1)
        fail($sformatf("Q_CTRL busy is 0 while a pick of the queue waits in the output FIFO (round %0d)", round));
      dsp_ready_rate = 1000;
      wait_cycles(12);
      wait_idle(20);
    end

    // busy refusal again, with the picks in the FIFO store behind another queue at dsp_
    dsp_ready_rate = 0;
    stage_burst(spread_queue(100), 1, 0);
    wait_stage_list();
    stage_burst(right, 2, 0);
    wait_stage_list();
    if (!model.queue_busy_sure(right))
      fail("no pick of the queue reached the output FIFO behind another queue");
    disable_queue(right);
    reg_read(queue_reg(right, Q_CTRL), 1'b0, data);
    if (data[8] !== 1'b1)
      fail("Q_CTRL busy is 0 while picks of the queue wait in the output FIFO");
    reg_write(queue_reg(right, Q_TAIL), 32'h0000_1F00);
    dsp_ready_rate = 1000;
    drain(6000);
    reg_check(queue_reg(right, Q_CTRL), 1'b1);
    reg_write(queue_reg(right, Q_TAIL), 32'h0000_1F00);
    reg_write(queue_reg(right, Q_HEAD), 32'h0000_1F00);
    reg_write(queue_reg(right, Q_CTRL), 32'h0000_0003);
    check_queue_state(right);

    // a write and a read held together: the write goes first
    write_then_read(ADDR_WRR_WEIGHT, 32'h0001_0203);
    write_then_read(queue_reg(idle, Q_CTRLR), 32'd44);

    check_counters();
    check_queue_state(left);
    check_queue_state(idle);
  endtask

  task automatic write_then_read(input int address, input logic [31:0] data);
    int          write_resp;
    int          read_resp;
    logic [31:0] read_data;
    csr_lock();
    model.write_begin(address);
    csr_bound_check = 1'b0;
    fork
      axi_write(16'(address), data, 4'b1111, write_resp);
      axi_read(16'(address), read_data, read_resp);
    join
    csr_bound_check = 1'b1;
    model.write_apply(address, data, 4'b1111, write_resp);
    model.read_check(address, read_data, read_resp, 1'b1);
    csr_unlock();
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================

  task automatic wait_not_busy(input int qid);
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      reg_read(queue_reg(qid, Q_CTRL), 1'b0, data);
      tries++;
    end while (data[8] && tries < 100);
    if (data[8])
      fail($sformatf("queue %0d stays busy after its disable", qid));
    wait_cycles(BUSY_WINDOW);
  endtask

  task automatic run_random();
    int active[$];
    int admin[3];
    int limits[6];
    int qid;
    int pick;
    int limit;

    limits = '{1, 2, 3, 7, 63, 255};
    remote_on = 1'b1;
    reg_write(ADDR_WRR_WEIGHT, {8'h0, 8'($urandom_range(3, 0)), 8'($urandom_range(3, 0)), 8'($urandom_range(3, 0))});
    reg_write(ADDR_KA_PRESCALE, $urandom_range(3, 0));
    for (int i = 0; i < 24; i++) begin
      qid = $urandom_range(queues - 1, 0);
      while (model.queue[qid].enabled)
        qid = (qid + 1) % queues;
      limit = limits[$urandom_range(5, 0)];
      setup_queue(qid, $urandom_range(3, 0), limit, $urandom_range(15, 0), $urandom_range(limit, 0));
      active.push_back(qid);
    end
    for (int c = 0; c < 3; c++) begin
      qid = $urandom_range(queues - 1, 0);
      while (model.queue[qid].enabled)
        qid = (qid + 1) % queues;
      admin[c] = qid;
      setup_queue(qid, $urandom_range(3, 0), limits[$urandom_range(5, 0)], 40 + c, 0);
      reg_write(ctrl_reg(40 + c, KA_INTERVAL), $urandom_range(60, 8));
      set_admin(40 + c, admin[c], 1'b1);
    end
    stage_queues = active;
    stage_rate = 700;
    stage_bad_rate = 40;
    stage_mode = 2;
    remote_on = 1'b1;
    remote_delay = 4;
    remote_jitter = 50;
    remote_coalesce = 300;
    remote_bad_rate = 10;
    dsp_ready_rate = 700;
    ka_ready_rate = 800;
    csr_ready_delay = 3;

    for (int round = 0; round < 24; round++) begin
      wait_cycles($urandom_range(300, 50));
      pick = $urandom_range(3, 0);
      qid = active[$urandom_range(active.size() - 1, 0)];
      if (pick == 0) begin
        // reconfigure a queue
        disable_queue(qid);
        wait_not_busy(qid);
        limit = limits[$urandom_range(5, 0)];
        setup_queue(qid, $urandom_range(3, 0), limit, $urandom_range(15, 0), $urandom_range(limit, 0));
      end else if (pick == 1) begin
        reg_check(queue_reg(qid, Q_CTRL), 1'b0);
        reg_check(queue_reg(qid, Q_CTRLR), 1'b0);
      end else if (pick == 2) begin
        reg_check(ADDR_STG_DROP, 1'b0);
        reg_check(ADDR_DSP_COUNT, 1'b0);
        reg_check(ADDR_KA_TIME, 1'b0);
      end else
        reg_write(ADDR_WRR_WEIGHT, {8'h0, 8'($urandom_range(7, 0)), 8'($urandom_range(7, 0)), 8'($urandom_range(7, 0))});
    end

    for (int c = 0; c < 3; c++)
      set_admin(40 + c, admin[c], 1'b0);
    wait_cycles(2 * CONTROLLERS + 40);
    csr_ready_delay = 0;
    drain(10000);
    check_counters();
    foreach (active[i])
      reg_check(queue_reg(active[i], Q_CTRL), 1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // +test takes one run or several joined by commas, which follow one
  // another with every reset applied and the bench state cleared between.
  bit    init_done = 1'b0;
  string run_list[$];
  int    run_turn  = 0;

  function automatic bit run_known(string name);
    case (name)
      "workload", "reset", "limits", "wrr", "keepalive", "tap", "bist", "order", "forward", "handshake",
      "regs", "random", "stage_ready", "keepalive_class", "tap_update", "bist_status_reset",
      "mode_functional", "ka_time_reset": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit run_listed(string name);
    foreach (run_list[i])
      if (run_list[i] == name)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_wait(input string name);
    while (!init_done || run_list[run_turn] != name)
      @(posedge clk);
  endtask

  task automatic run_next();
    if (run_turn + 1 >= run_list.size())
      finish_run();
    bench_restart();
    run_turn++;
  endtask

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_list.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    init_block();
    init_done = 1'b1;
    foreach (run_list[i])
      if (!run_known(run_list[i])) begin
        fail($sformatf("unknown test %s", run_list[i]));
        finish_run();
      end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("workload")) begin
      run_wait("workload");
      run_workload();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("reset")) begin
      run_wait("reset");
      run_reset();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("limits")) begin
      run_wait("limits");
      run_limits();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("wrr")) begin
      run_wait("wrr");
      run_wrr();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("keepalive")) begin
      run_wait("keepalive");
      run_keepalive();
      init_block();
      run_keepalive_refused();
      init_block();
      run_keepalive_scan();
      init_block();
      run_prescale_restart();
      init_block();
      run_keepalive_staged();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("tap")) begin
      run_wait("tap");
      run_tap();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("bist")) begin
      run_wait("bist");
      run_bist();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("order")) begin
      run_wait("order");
      run_order();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("forward")) begin
      run_wait("forward");
      run_forward();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("handshake")) begin
      run_wait("handshake");
      run_handshake();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("regs")) begin
      run_wait("regs");
      run_regs();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("random")) begin
      run_wait("random");
      run_random();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("stage_ready")) begin
      run_wait("stage_ready");
      run_stage_ready();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("keepalive_class")) begin
      run_wait("keepalive_class");
      run_keepalive_class();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("tap_update")) begin
      run_wait("tap_update");
      run_tap_update();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("bist_status_reset")) begin
      run_wait("bist_status_reset");
      run_bist_status_reset();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("mode_functional")) begin
      run_wait("mode_functional");
      run_mode_functional();
      run_next();
    end
  end

  initial begin
    while (!init_done)
      @(posedge clk);
    if (run_listed("ka_time_reset")) begin
      run_wait("ka_time_reset");
      run_ka_time_reset();
      run_next();
    end
  end

  task automatic finish_run();
    wait_cycles(10);
    $display("bench %s: %0d cycles, %0d dispatches, %0d keep-alives, %0d completions, %0d descriptors",
             test_name, cycle, dsp_beats, ka_beats, cpl_beats, stg_beats);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  // watchdog
  initial begin
    #(600_000.0);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
