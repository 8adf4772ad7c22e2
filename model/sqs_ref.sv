// -----------------------------------------------------------------------------
// sqs_ref.sv
// Reference model of the submission queue scheduler
// -----------------------------------------------------------------------------

package sqs_ref;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int ADDR_ID          = 'h0000;
  localparam int ADDR_CONFIG      = 'h0004;
  localparam int ADDR_STATUS      = 'h0008;
  localparam int ADDR_WRR_WEIGHT  = 'h0010;
  localparam int ADDR_KA_PRESCALE = 'h0014;
  localparam int ADDR_KA_TIME     = 'h0018;
  localparam int ADDR_STG_DROP    = 'h0020;
  localparam int ADDR_CPL_DROP    = 'h0024;
  localparam int ADDR_DSP_COUNT   = 'h0028;
  localparam int ADDR_CPL_COUNT   = 'h002C;
  localparam int ADDR_KA_COUNT    = 'h0030;
  localparam int ADDR_CTRL_BASE   = 'h0400;
  localparam int ADDR_QUEUE_BASE  = 'h4000;

  localparam int KA_INTERVAL      = 0;
  localparam int KA_ADMIN         = 1;
  localparam int KA_LAST          = 2;
  localparam int Q_CTRL           = 0;
  localparam int Q_TAIL           = 1;
  localparam int Q_HEAD           = 2;
  localparam int Q_CTRLR          = 3;

  localparam logic [31:0] ID_VALUE       = 32'h5351_0100;
  localparam int          PRESCALE_RESET = 899;
  localparam int          CONTROLLERS    = 64;
  localparam int          SLOTS          = 4;

  // expected responses
  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_EITHER = -1;

  // completion verdicts
  localparam int CPL_ACCEPT    = 1;
  localparam int CPL_DROP      = 0;
  localparam int CPL_AMBIGUOUS = -1;

  // Cycles after a staging transfer or a disable during which a queue may
  // still read busy, used only to widen an expected write response.
  localparam int BUSY_WINDOW = 40;

  // Cycles after a disable response in which a pick made before the disable
  // landed may still be seen on rf_ or dsp_ without its refill first.
  localparam int PICK_WINDOW = 8;

  // Cycles after KA_ADMIN is cleared in which a pending keep-alive may leave.
  localparam int KA_PENDING_WINDOW = 400;

  // SQ entries by which a keep-alive may overtake dispatches in the FIFO.
  localparam int ENTRY_WINDOW = 12;

  // A scanner visit starts in the cycle that issues the interval read, one
  // controller a cycle. Counted from that cycle, a due controller's request
  // is high from cycle 7, since the due rule is applied five stages after
  // the read. With its admin queue ready it is picked in its second cycle and
  // acknowledged in A1 (cycle 9), and the scanner holds seven cycles more for
  // the transmit to reach the last transmit time, so the next visit starts
  // in cycle 17. A refusal is registered from the state read in the
  // request's second cycle and presented in its third (cycle 9), the request
  // is then withdrawn, and the next visit starts once it is low (cycle 10).
  // The scanner may take up to KA_RESUME_SLACK cycles more to resume after
  // either.
  localparam int KA_SERVED_STALL  = 16;
  localparam int KA_REFUSED_STALL = 9;
  localparam int KA_RESUME_SLACK  = 2;
  localparam int KA_VISIT_TO_PORT = 14;   // visit start to the edge that sees ka_valid

  typedef enum int { REG_NONE, REG_GLOBAL, REG_CTRL, REG_QUEUE } reg_kind_e;

  // One scan loop visits every controller once. Each served or refused
  // request stalls it, and each interval macro access costs at most a cycle.
  function automatic int ka_loop_least(int served, int refused);
    return CONTROLLERS + served * KA_SERVED_STALL + refused * KA_REFUSED_STALL;
  endfunction

  function automatic int ka_loop_most(int served, int refused, int accesses);
    return ka_loop_least(served, refused) + (served + refused) * KA_RESUME_SLACK + accesses;
  endfunction

  typedef struct {
    reg_kind_e kind;
    int        index;
    int        field;
  } reg_decode_t;

  typedef struct {
    logic [127:0] data;
    bit           sure;
    longint       cycle;
  } staged_t;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  class sqs_queue;
    bit      enabled;
    int      klass;
    int      class_read;
    int      tail_limit;
    int      head_limit;
    int      tail;
    int      head;
    int      ctrl;
    bit      tail_known;
    bit      head_known;
    bit      ctrl_known;
    bit      credit_known;
    int      limit;
    int      tokens;
    int      refills;
    int      dispatches;
    int      keepalives;
    int      returned;
    int      accepted;
    staged_t pending[$];
    longint  last_stage;
    longint  last_disable;
    longint  last_dispatch;
    longint  write_start;
    bit      in_write;
    bit      ahead[int];
    int      read_picks;

    function new();
      enabled      = 0;
      klass        = 0;
      class_read   = 0;
      tail_limit   = 0;
      head_limit   = 0;
      tail         = 0;
      head         = 0;
      ctrl         = 0;
      tail_known   = 0;
      head_known   = 0;
      ctrl_known   = 0;
      credit_known = 1;
      limit        = 0;
      tokens       = SLOTS;
      refills      = 0;
      dispatches   = 0;
      keepalives   = 0;
      returned     = 0;
      accepted     = 0;
      last_stage   = -1000;
      last_disable = -1000;
      last_dispatch = -1000;
      write_start  = -1000;
      in_write     = 0;
    endfunction

    function int picks_seen();
      return ((refills > dispatches) ? refills : dispatches) + keepalives;
    endfunction

    function int outstanding();
      return dispatches + keepalives - returned;
    endfunction

    function int credits_upper();
      return limit - picks_seen() + returned;
    endfunction

    function int open_items();
      int count;
      count = 0;
      foreach (pending[i])
        if (!pending[i].sure)
          count++;
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Controller state
  // ==========================================================================

  class sqs_controller;
    int     interval;
    bit     interval_known;
    bit     admin_valid;
    int     admin_qid;
    longint last_tx;
    longint last_keepalive;
    longint admin_cleared;
    int     old_admin_qid;
    int     keepalives;

    function new();
      interval       = 0;
      interval_known = 0;
      admin_valid    = 0;
      admin_qid      = 0;
      last_tx        = -1;
      last_keepalive = -1;
      admin_cleared  = -1000;
      old_admin_qid  = 0;
      keepalives     = 0;
    endfunction
  endclass

  // ==========================================================================
  // Block model
  // ==========================================================================

  class sqs_model;
    int            queues;
    int            banks;
    longint        now;
    int            errors;
    int            error_limit;
    sqs_queue      queue[];
    sqs_controller controller[CONTROLLERS];

    int            weight_high;
    int            weight_medium;
    int            weight_low;
    int            prescale;

    longint        stg_drop_sure;
    longint        stg_drop_open;
    longint        cpl_drop;
    longint        cpl_count;
    longint        cpl_open;
    longint        dsp_count;
    longint        ka_count;
    longint        stg_count;

    int            class_picks[4];

    function new(int queue_count);
      queues      = queue_count;
      banks       = queue_count / 64;
      now         = 0;
      errors      = 0;
      error_limit = 30;
      queue       = new[queue_count];
      foreach (queue[i])
        queue[i] = new();
      foreach (controller[i])
        controller[i] = new();
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR cycle %0d: %s", now, message);
      if (errors == error_limit)
        $display("ERROR cycle %0d: further errors not printed", now);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Macro contents survive rst_n but are taken as unknown, so that no check
    // relies on a value the bench has not written since.
    function void core_reset();
      foreach (queue[i]) begin
        queue[i].enabled      = 0;
        queue[i].klass        = 0;
        queue[i].class_read   = 0;
        queue[i].limit        = 0;
        queue[i].tokens       = SLOTS;
        queue[i].refills      = 0;
        queue[i].dispatches   = 0;
        queue[i].keepalives   = 0;
        queue[i].returned     = 0;
        queue[i].accepted     = 0;
        queue[i].credit_known = 1;
        queue[i].tail_known   = 0;
        queue[i].head_known   = 0;
        queue[i].ctrl_known   = 0;
        queue[i].pending.delete();
      end
      foreach (controller[c]) begin
        controller[c].interval_known = 0;
        controller[c].admin_valid    = 0;
        controller[c].admin_qid      = 0;
        controller[c].last_tx        = -1;
        controller[c].last_keepalive = -1;
        controller[c].keepalives     = 0;
      end
      weight_high   = 0;
      weight_medium = 0;
      weight_low    = 0;
      prescale      = PRESCALE_RESET;
      stg_drop_sure = 0;
      stg_drop_open = 0;
      cpl_drop      = 0;
      cpl_count     = 0;
      cpl_open      = 0;
      dsp_count     = 0;
      ka_count      = 0;
      stg_count     = 0;
      foreach (class_picks[k])
        class_picks[k] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------------------

    // 1: must be staged, 0: must be dropped, -1: either
    function int stage_verdict(int qid);
      sqs_queue s;
      if (qid >= queues)
        return 0;
      s = queue[qid];
      if (s.in_write)
        return -1;
      if (!s.enabled)
        return (now - s.last_disable < 2) ? -1 : 0;
      if (s.tokens > 0)
        return 1;
      if (s.open_items() == 0 && s.credit_known && s.credits_upper() <= 0)
        return 0;
      return -1;
    endfunction

    function void stage(int qid, logic [127:0] data);
      int      verdict;
      staged_t item;
      stg_count++;
      verdict = stage_verdict(qid);
      if (verdict == 0) begin
        stg_drop_sure++;
        return;
      end
      item.data = data;
      item.sure = (verdict == 1);
      item.cycle = now;
      queue[qid].pending.push_back(item);
      queue[qid].tokens--;
      queue[qid].accepted++;
      queue[qid].last_stage = now;
    endfunction

    function bit can_stage(int qid);
      return qid < queues && queue[qid].enabled && queue[qid].tokens > 0;
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    function void dispatch(int qid, int ctrl, int slot, int entry, logic [127:0] data);
      sqs_queue s;
      int       found;
      int       source;
      if (qid >= queues) begin
        fail($sformatf("dispatch names absent queue %0d", qid));
        return;
      end
      s = queue[qid];
      found = -1;
      foreach (s.pending[i])
        if (found < 0 && s.pending[i].data === data)
          found = i;
      if (found < 0) begin
        source = int'(data[41:32]);
        if (s.pending.size() == 0)
          fail($sformatf("queue %0d dispatched with no staged command (descriptor of queue %0d seq %0d)",
                         qid, source, data[31:0]));
        else
          fail($sformatf("queue %0d dispatched a descriptor it does not hold (queue %0d seq %0d, expected seq %0d)",
                         qid, source, data[31:0], s.pending[0].data[31:0]));
      end else begin
        for (int i = 0; i < found; i++) begin
          if (s.pending[0].sure)
            fail($sformatf("queue %0d lost staged descriptor seq %0d (dispatched seq %0d)",
                           qid, s.pending[0].data[31:0], data[31:0]));
          else begin
            stg_drop_sure++;
            s.tokens++;
            s.accepted--;
          end
          s.pending.pop_front();
        end
        s.pending.pop_front();
      end
      if (!s.enabled && !s.in_write && s.dispatches >= s.refills && now - s.last_disable > PICK_WINDOW)
        fail($sformatf("queue %0d dispatched %0d cycles after it was disabled", qid, now - s.last_disable));
      if (slot != s.dispatches % SLOTS)
        fail($sformatf("queue %0d dispatch slot %0d, expected %0d", qid, slot, s.dispatches % SLOTS));
      if (s.ctrl_known && ctrl != s.ctrl)
        fail($sformatf("queue %0d dispatch controller %0d, expected %0d", qid, ctrl, s.ctrl));
      take_entry(qid, entry, "dispatch");
      s.dispatches++;
      s.last_dispatch = now;
      dsp_count++;
      class_picks[s.klass]++;
      check_limit(qid);
      if (ctrl < CONTROLLERS)
        controller[ctrl].last_tx = now;
    endfunction

    function void refill(int qid);
      sqs_queue s;
      if (qid >= queues) begin
        fail($sformatf("refill request names absent queue %0d", qid));
        return;
      end
      s = queue[qid];
      if (!s.enabled && !s.in_write && now - s.last_disable > PICK_WINDOW)
        fail($sformatf("queue %0d picked %0d cycles after it was disabled", qid, now - s.last_disable));
      s.refills++;
      s.tokens++;
      check_limit(qid);
      if (s.refills > s.accepted)
        fail($sformatf("queue %0d refill %0d without a staged descriptor (%0d accepted)", qid, s.refills, s.accepted));
      if (s.tokens > SLOTS)
        fail($sformatf("queue %0d refill gives the fetch engine %0d slots", qid, s.tokens));
    endfunction

    // Every pick seen at a port was made, and every completion sent may not
    // have counted yet, so this bound holds for any correct design.
    function void check_limit(int qid);
      sqs_queue s;
      s = queue[qid];
      if (s.credit_known && s.picks_seen() - s.returned > s.limit)
        fail($sformatf("queue %0d has %0d outstanding commands, limit %0d", qid, s.picks_seen() - s.returned, s.limit));
    endfunction

    // ------------------------------------------------------------------------
    // Keep-alive
    // ------------------------------------------------------------------------

    function void keepalive(int ctrl, int qid, int tail);
      sqs_controller c;
      sqs_queue      s;
      int            admin;
      if (ctrl >= CONTROLLERS)
        return;
      c = controller[ctrl];
      admin = c.admin_valid ? c.admin_qid : c.old_admin_qid;
      if (!c.admin_valid && now - c.admin_cleared > KA_PENDING_WINDOW)
        fail($sformatf("keep-alive for controller %0d without a valid admin queue", ctrl));
      if (c.interval_known && c.interval == 0)
        fail($sformatf("keep-alive for controller %0d whose interval is 0", ctrl));
      if (qid != admin)
        fail($sformatf("keep-alive for controller %0d on queue %0d, admin queue %0d", ctrl, qid, admin));
      if (qid >= queues) begin
        fail($sformatf("keep-alive names absent queue %0d", qid));
        return;
      end
      s = queue[qid];
      if (!s.enabled && !s.in_write)
        fail($sformatf("keep-alive on disabled admin queue %0d", qid));
      if (s.ctrl_known && s.ctrl != ctrl)
        fail($sformatf("keep-alive names controller %0d, admin queue %0d maps to %0d", ctrl, qid, s.ctrl));
      take_entry(qid, tail, "keep-alive");
      s.keepalives++;
      ka_count++;
      c.keepalives++;
      c.last_tx = now;
      c.last_keepalive = now;
      check_limit(qid);
    endfunction

    // Dispatches and keep-alives of one queue take consecutive SQ entries in
    // pick order, but leave through separate output registers, so an entry
    // may be seen before an earlier one still waiting at dsp_. The tail only
    // moves over entries seen without a gap.
    function void take_entry(int qid, int entry, string kind);
      sqs_queue s;
      int       size;
      int       distance;
      s = queue[qid];
      if (!s.tail_known)
        return;
      size = s.tail_limit + 1;
      distance = (entry - s.tail + size) % size;
      if (entry >= size || distance > ENTRY_WINDOW || s.ahead.exists(entry)) begin
        fail($sformatf("queue %0d %s SQ entry %0d, expected %0d", qid, kind, entry, s.tail));
        return;
      end
      if (distance > 0) begin
        s.ahead[entry] = 1'b1;
        return;
      end
      s.tail = (s.tail + 1) % size;
      while (s.ahead.exists(s.tail)) begin
        s.ahead.delete(s.tail);
        s.tail = (s.tail + 1) % size;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Completions
    // ------------------------------------------------------------------------

    function int completion_verdict(logic [127:0] entry);
      int       sqid;
      int       new_head;
      int       size;
      int       advance;
      sqs_queue s;
      sqid = int'(entry[95:80]);
      new_head = int'(entry[79:64]);
      if (sqid >= queues)
        return CPL_DROP;
      s = queue[sqid];
      if (s.in_write)
        return CPL_AMBIGUOUS;
      if (!s.enabled)
        return (now - s.last_disable < 2) ? CPL_AMBIGUOUS : CPL_DROP;
      if (!s.head_known || !s.credit_known)
        return CPL_AMBIGUOUS;
      size = s.head_limit + 1;
      if (new_head >= size)
        return CPL_DROP;
      advance = (new_head - s.head + size) % size;
      if (advance <= s.picks_seen() - s.returned)
        return CPL_ACCEPT;
      if (advance > s.picks_seen() - s.returned && quiet(sqid))
        return CPL_DROP;
      return CPL_AMBIGUOUS;
    endfunction

    // No pick of the queue can be in flight without having been seen.
    function bit quiet(int qid);
      sqs_queue s;
      s = queue[qid];
      if (s.refills != s.dispatches)
        return 0;
      if (s.credits_upper() <= 0)
        return !admin_active(qid);
      return s.pending.size() == 0 && !admin_active(qid);
    endfunction

    function bit admin_active(int qid);
      foreach (controller[c])
        if (controller[c].admin_valid && controller[c].admin_qid == qid)
          return 1;
      return 0;
    endfunction

    function int completion(logic [127:0] entry);
      int       verdict;
      int       sqid;
      int       new_head;
      int       size;
      sqs_queue s;
      verdict = completion_verdict(entry);
      sqid = int'(entry[95:80]);
      new_head = int'(entry[79:64]);
      if (verdict == CPL_DROP) begin
        cpl_drop++;
        return verdict;
      end
      if (verdict == CPL_AMBIGUOUS) begin
        // Credits of this queue can no longer be predicted until it is enabled again.
        cpl_open++;
        queue[sqid].credit_known = 0;
        queue[sqid].head_known = 0;
        return verdict;
      end
      s = queue[sqid];
      size = s.head_limit + 1;
      s.returned += (new_head - s.head + size) % size;
      s.head = new_head;
      cpl_count++;
      return verdict;
    endfunction

    // ------------------------------------------------------------------------
    // Register decode
    // ------------------------------------------------------------------------

    function reg_decode_t decode(int address);
      reg_decode_t d;
      int          word;
      word = address & 'hFFFC;
      d.kind = REG_NONE;
      d.index = 0;
      d.field = 0;
      if (word >= ADDR_QUEUE_BASE) begin
        if ((word - ADDR_QUEUE_BASE) / 16 < queues) begin
          d.kind = REG_QUEUE;
          d.index = (word - ADDR_QUEUE_BASE) / 16;
          d.field = ((word - ADDR_QUEUE_BASE) % 16) / 4;
        end
      end else if (word >= ADDR_CTRL_BASE && word < ADDR_CTRL_BASE + 16 * CONTROLLERS) begin
        d.index = (word - ADDR_CTRL_BASE) / 16;
        d.field = ((word - ADDR_CTRL_BASE) % 16) / 4;
        if (d.field <= KA_LAST)
          d.kind = REG_CTRL;
      end else begin
        case (word)
          ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_WRR_WEIGHT, ADDR_KA_PRESCALE, ADDR_KA_TIME,
          ADDR_STG_DROP, ADDR_CPL_DROP, ADDR_DSP_COUNT, ADDR_CPL_COUNT, ADDR_KA_COUNT: begin
            d.kind = REG_GLOBAL;
            d.index = word;
          end
          default: ;
        endcase
      end
      return d;
    endfunction

    function bit queue_busy_possible(int qid);
      sqs_queue s;
      s = queue[qid];
      if (now - s.last_stage < BUSY_WINDOW)
        return 1;
      if (now - s.last_disable < BUSY_WINDOW)
        return 1;
      if (s.refills != s.dispatches)
        return 1;
      if (admin_active(qid))
        return 1;
      return 0;
    endfunction

    function bit queue_busy_sure(int qid);
      return queue[qid].refills > queue[qid].dispatches;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------

    function int write_expect(int address, logic [31:0] data, logic [3:0] strb);
      reg_decode_t d;
      d = decode(address);
      if (strb != 4'b1111)
        return RESP_SLVERR;
      case (d.kind)
        REG_NONE:
          return RESP_SLVERR;
        REG_GLOBAL:
          return (d.index == ADDR_WRR_WEIGHT || d.index == ADDR_KA_PRESCALE) ? RESP_OKAY : RESP_SLVERR;
        REG_CTRL: begin
          if (d.field == KA_LAST)
            return RESP_SLVERR;
          if (d.field == KA_ADMIN && int'(data[9:0]) >= queues)
            return RESP_SLVERR;
          return RESP_OKAY;
        end
        REG_QUEUE: begin
          if (d.field == Q_CTRL && data[0] == 1'b0)
            return RESP_OKAY;
          if (queue[d.index].enabled)
            return RESP_SLVERR;
          if (queue_busy_sure(d.index))
            return RESP_SLVERR;
          if (queue_busy_possible(d.index))
            return RESP_EITHER;
          return RESP_OKAY;
        end
        default:
          return RESP_SLVERR;
      endcase
    endfunction

    // A queue whose register write is in flight accepts or drops traffic
    // either way until the response, because the landing edge is not seen.
    function void write_begin(int address);
      reg_decode_t d;
      d = decode(address);
      if (d.kind == REG_QUEUE) begin
        queue[d.index].in_write = 1;
        queue[d.index].write_start = now;
      end
    endfunction

    function void write_apply(int address, logic [31:0] data, logic [3:0] strb, int resp);
      reg_decode_t d;
      int          expected;
      sqs_queue    s;
      staged_t     kept[$];
      d = decode(address);
      if (d.kind == REG_QUEUE)
        queue[d.index].in_write = 0;
      expected = write_expect(address, data, strb);
      if (expected != RESP_EITHER && resp != expected) begin
        fail($sformatf("write 0x%04x data 0x%08x strobes %b answered %0d, expected %0d",
                       address, data, strb, resp, expected));
        return;
      end
      if (resp != RESP_OKAY)
        return;
      case (d.kind)
        REG_GLOBAL: begin
          if (d.index == ADDR_WRR_WEIGHT) begin
            weight_high   = int'(data[7:0]);
            weight_medium = int'(data[15:8]);
            weight_low    = int'(data[23:16]);
          end
          if (d.index == ADDR_KA_PRESCALE)
            prescale = int'(data[15:0]);
        end
        REG_CTRL: begin
          if (d.field == KA_INTERVAL) begin
            controller[d.index].interval = int'(data[27:0]);
            controller[d.index].interval_known = 1;
          end
          if (d.field == KA_ADMIN) begin
            if (controller[d.index].admin_valid && !data[31]) begin
              controller[d.index].admin_cleared = now;
              controller[d.index].old_admin_qid = controller[d.index].admin_qid;
            end
            controller[d.index].admin_valid = data[31];
            controller[d.index].admin_qid = int'(data[9:0]);
          end
        end
        REG_QUEUE: begin
          s = queue[d.index];
          case (d.field)
            Q_CTRL: begin
              if (data[0] == 1'b0) begin
                if (s.enabled)
                  s.last_disable = now;
                s.enabled = 0;
              end else begin
                // Open items could have been dropped or discarded, so the
                // drop counter loses that much certainty.
                kept.delete();
                foreach (s.pending[k]) begin
                  if (s.pending[k].cycle >= s.write_start) begin
                    kept.push_back(s.pending[k]);
                    kept[kept.size() - 1].sure = 0;
                  end else if (!s.pending[k].sure)
                    stg_drop_open++;
                end
                s.pending = kept;
                s.enabled      = 1;
                s.klass        = int'(data[2:1]);
                s.class_read   = s.klass;
                s.limit        = s.tail_limit;
                s.tokens       = SLOTS - kept.size();
                s.refills      = 0;
                s.dispatches   = 0;
                s.keepalives   = 0;
                s.returned     = 0;
                s.accepted     = kept.size();
                s.credit_known = s.tail_known;
                if (!s.tail_known)
                  fail($sformatf("queue %0d enabled before its Q_TAIL was written", d.index));
              end
            end
            Q_TAIL: begin
              s.ahead.delete();
              s.tail = int'(data[7:0]);
              s.tail_limit = int'(data[15:8]);
              s.tail_known = 1;
            end
            Q_HEAD: begin
              s.head = int'(data[7:0]);
              s.head_limit = int'(data[15:8]);
              s.head_known = 1;
            end
            Q_CTRLR: begin
              s.ctrl = int'(data[5:0]);
              s.ctrl_known = 1;
            end
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------

    // A queue register read returns the state at some edge after the read
    // was issued, so the credit bound takes the picks seen at issue.
    function void read_begin(int address);
      reg_decode_t d;
      d = decode(address);
      if (d.kind == REG_QUEUE)
        queue[d.index].read_picks = queue[d.index].picks_seen();
    endfunction

    // With exact set the bench guarantees that no traffic is in flight, so
    // every counter and queue field must match; otherwise only bounds hold.
    function void read_check(int address, logic [31:0] data, int resp, bit exact);
      reg_decode_t d;
      sqs_queue    s;
      string       name;
      d = decode(address);
      name = $sformatf("read 0x%04x", address);
      if (d.kind == REG_NONE) begin
        if (resp != RESP_SLVERR || data != 0)
          fail($sformatf("%s of an unmapped address gave response %0d data 0x%08x", name, resp, data));
        return;
      end
      if (resp != RESP_OKAY) begin
        fail($sformatf("%s answered %0d", name, resp));
        return;
      end
      case (d.kind)
        REG_GLOBAL:
          case (d.index)
            ADDR_ID:          expect_equal(name, data, ID_VALUE);
            ADDR_CONFIG:      expect_equal(name, data, {8'h00, 8'(banks), 16'(queues)});
            ADDR_STATUS:      expect_equal(name, data, 32'h1);
            ADDR_WRR_WEIGHT:  expect_equal(name, data, {8'h00, 8'(weight_low), 8'(weight_medium), 8'(weight_high)});
            ADDR_KA_PRESCALE: expect_equal(name, data, {16'h0000, 16'(prescale)});
            ADDR_KA_TIME:     if (data[31:28] != 0) fail($sformatf("%s unused bits set: 0x%08x", name, data));
            ADDR_STG_DROP:    expect_range(name, data, stg_drop_sure, stg_drop_sure + stg_drop_open + open_total(), exact);
            ADDR_CPL_DROP:    expect_range(name, data, cpl_drop, cpl_drop + cpl_open, exact);
            ADDR_DSP_COUNT:   expect_range(name, data, dsp_count, dsp_count, exact);
            ADDR_CPL_COUNT:   expect_range(name, data, cpl_count, cpl_count + cpl_open, exact);
            ADDR_KA_COUNT:    expect_range(name, data, ka_count, ka_count, exact);
            default: ;
          endcase
        REG_CTRL: begin
          case (d.field)
            KA_INTERVAL:
              if (controller[d.index].interval_known)
                expect_equal(name, data, 32'(controller[d.index].interval));
              else if (data[31:28] != 0)
                fail($sformatf("%s unused bits set: 0x%08x", name, data));
            KA_ADMIN:
              expect_equal(name, data, {controller[d.index].admin_valid, 21'h0, 10'(controller[d.index].admin_qid)});
            KA_LAST:
              if (data[31:28] != 0)
                fail($sformatf("%s unused bits set: 0x%08x", name, data));
              else if (exact && controller[d.index].last_tx < 0 && data != 0)
                fail($sformatf("%s gave %0d for a controller with no transmit since reset", name, data));
            default: ;
          endcase
        end
        REG_QUEUE: begin
          s = queue[d.index];
          case (d.field)
            Q_CTRL: begin
              if (data[0] != s.enabled)
                fail($sformatf("%s queue %0d enable %0d, expected %0d", name, d.index, data[0], s.enabled));
              if (int'(data[2:1]) != s.class_read)
                fail($sformatf("%s queue %0d class %0d, expected %0d", name, d.index, data[2:1], s.class_read));
              if (data[7:3] != 0 || data[15:9] != 0 || data[23:19] != 0)
                fail($sformatf("%s queue %0d unused bits set: 0x%08x", name, d.index, data));
              if (data[18:16] > 4)
                fail($sformatf("%s queue %0d staged %0d", name, d.index, data[18:16]));
              if (exact) begin
                if (data[8])
                  fail($sformatf("%s queue %0d busy while idle", name, d.index));
                if (s.open_items() == 0 && int'(data[18:16]) != s.pending.size())
                  fail($sformatf("%s queue %0d staged %0d, expected %0d", name, d.index, data[18:16], s.pending.size()));
                if (s.credit_known && int'(data[31:24]) != s.limit - s.outstanding())
                  fail($sformatf("%s queue %0d credits %0d, expected %0d", name, d.index, data[31:24],
                                 s.limit - s.outstanding()));
              end else if (s.credit_known && s.enabled && int'(data[31:24]) > s.limit - s.read_picks + s.returned)
                fail($sformatf("%s queue %0d credits %0d above %0d", name, d.index, data[31:24],
                               s.limit - s.read_picks + s.returned));
            end
            Q_TAIL:
              if (s.tail_known && (exact || !s.enabled))
                expect_equal(name, data, {16'h0000, 8'(s.tail_limit), 8'(s.tail)});
              else if (data[31:16] != 0)
                fail($sformatf("%s unused bits set: 0x%08x", name, data));
            Q_HEAD:
              if (s.head_known && (exact || !s.enabled))
                expect_equal(name, data, {16'h0000, 8'(s.head_limit), 8'(s.head)});
              else if (data[31:16] != 0)
                fail($sformatf("%s unused bits set: 0x%08x", name, data));
            Q_CTRLR:
              if (s.ctrl_known)
                expect_equal(name, data, {26'h0, 6'(s.ctrl)});
              else if (data[31:6] != 0)
                fail($sformatf("%s unused bits set: 0x%08x", name, data));
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    function longint open_total();
      longint count;
      count = 0;
      foreach (queue[i])
        count += queue[i].open_items();
      return count;
    endfunction

    function void expect_equal(string name, logic [31:0] data, logic [31:0] expected);
      if (data !== expected)
        fail($sformatf("%s gave 0x%08x, expected 0x%08x", name, data, expected));
    endfunction

    // Counters are exact when quiet and otherwise never ahead of the model
    // by more than the pipeline holds.
    function void expect_range(string name, logic [31:0] data, longint low, longint high, bit exact);
      longint value;
      value = longint'(data);
      if (exact) begin
        if (value < low || value > high)
          fail($sformatf("%s gave %0d, expected %0d to %0d", name, value, low, high));
      end else if (value + 64 < low)
        fail($sformatf("%s gave %0d, more than 64 behind %0d", name, value, low));
    endfunction

    // ------------------------------------------------------------------------
    // Drain checks
    // ------------------------------------------------------------------------

    // Called when every queue had credits and the output was free for long
    // enough: staged commands of enabled queues must all have left.
    function void drained_check();
      foreach (queue[i]) begin
        sqs_queue s;
        s = queue[i];
        if (s.refills != s.dispatches)
          fail($sformatf("queue %0d has %0d refill requests for %0d dispatches", i, s.refills, s.dispatches));
        if (s.ahead.size() != 0)
          fail($sformatf("queue %0d has SQ entries seen past a gap at tail %0d", i, s.tail));
        if (!s.enabled || !s.credit_known || s.credits_upper() <= 0)
          continue;
        foreach (s.pending[k]) begin
          if (s.pending[k].sure) begin
            fail($sformatf("queue %0d still holds staged descriptor seq %0d with %0d credits",
                           i, s.pending[k].data[31:0], s.credits_upper()));
            break;
          end
        end
        // What is left now was dropped.
        stg_drop_sure += s.open_items();
        s.tokens += s.open_items();
        s.accepted -= s.open_items();
        s.pending.delete();
      end
    endfunction

    function int pending_total();
      int count;
      count = 0;
      foreach (queue[i])
        count += queue[i].pending.size();
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Weighted round robin
    // ------------------------------------------------------------------------

    // Share in per mille of the class among high, medium and low, when all
    // three stay eligible and no urgent queue is.
    function int wrr_share(int klass);
      int total;
      total = weight_high + weight_medium + weight_low + 3;
      case (klass)
        1: return (1000 * (weight_high + 1)) / total;
        2: return (1000 * (weight_medium + 1)) / total;
        3: return (1000 * (weight_low + 1)) / total;
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
