// -----------------------------------------------------------------------------
// csr_tb.sv
// Unit testbench of the register bridge and registers
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module csr_tb;

  localparam int QUEUES = 512;
  localparam int QI     = $clog2(QUEUES);
  localparam real HALF  = 0.5555;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Clocks: clk_csr is clk divided by two, rising with it
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic clk_csr = 1'b0;

  initial begin
    forever begin
      #HALF;
      clk     = 1'b1;
      clk_csr = 1'b1;
      #HALF;
      clk     = 1'b0;
      #HALF;
      clk     = 1'b1;
      #HALF;
      clk     = 1'b0;
      clk_csr = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic                       rst_n = 1'b0;
  logic                       rst_csr_n = 1'b0;
  logic                       csr_awvalid = 1'b0;
  logic                       csr_awready;
  logic [15:0]                csr_awaddr = '0;
  logic                       csr_wvalid = 1'b0;
  logic                       csr_wready;
  logic [31:0]                csr_wdata = '0;
  logic [3:0]                 csr_wstrb = '0;
  logic                       csr_bvalid;
  logic                       csr_bready = 1'b0;
  logic [1:0]                 csr_bresp;
  logic                       csr_arvalid = 1'b0;
  logic                       csr_arready;
  logic [15:0]                csr_araddr = '0;
  logic                       csr_rvalid;
  logic                       csr_rready = 1'b0;
  logic [31:0]                csr_rdata;
  logic [1:0]                 csr_rresp;
  logic                       cfg_valid;
  logic [QI-1:0]              cfg_qid;
  logic                       cfg_enable;
  logic [1:0]                 cfg_class;
  logic [7:0]                 cfg_credits;
  logic [7:0]                 weight_high;
  logic [7:0]                 weight_medium;
  logic [7:0]                 weight_low;
  logic [QUEUES-1:0]          q_enable = '0;
  logic [QUEUES-1:0][1:0]     q_class = '0;
  logic [QUEUES-1:0][2:0]     q_staged = '0;
  logic [QUEUES-1:0][7:0]     q_credits = '0;
  logic [QI-1:0]              probe_qid;
  logic                       probe_busy;
  logic                       tb_req;
  logic                       tb_write;
  logic [QI-1:0]              tb_qid;
  logic [15:0]                tb_wdata;
  logic                       tb_ack = 1'b0;
  logic [15:0]                tb_rdata = '0;
  logic                       hb_req;
  logic                       hb_write;
  logic [QI-1:0]              hb_qid;
  logic [15:0]                hb_wdata;
  logic                       hb_ack = 1'b0;
  logic [15:0]                hb_rdata = '0;
  logic                       mp_req;
  logic                       mp_write;
  logic [QI-1:0]              mp_qid;
  logic [5:0]                 mp_wdata;
  logic                       mp_ack = 1'b0;
  logic [5:0]                 mp_rdata = '0;
  logic                       ki_req;
  logic                       ki_write;
  logic [5:0]                 ki_ctrl;
  logic [27:0]                ki_wdata;
  logic                       ki_ack = 1'b0;
  logic [27:0]                ki_rdata = '0;
  logic [27:0]                ki_last = '0;
  logic [QI:0]                ki_admin = '0;
  logic                       adm_valid;
  logic [5:0]                 adm_ctrl;
  logic                       adm_enable;
  logic [QI-1:0]              adm_qid;
  logic [63:0]                adm_enable_q = '0;
  logic [63:0][QI-1:0]        adm_qid_q = '0;
  logic [63:0][27:0]          last_tx = '0;
  logic [15:0]                prescale;
  logic                       prescale_wr;
  logic [27:0]                time_now = '0;
  logic                       stg_drop = 1'b0;
  logic                       cpl_drop = 1'b0;
  logic                       cpl_event = 1'b0;
  logic                       dsp_event = 1'b0;
  logic                       ka_event = 1'b0;

  logic [QUEUES-1:0]          busy_vector = '0;

  assign probe_busy = busy_vector[probe_qid];

  sqs_csr #(.QUEUES(QUEUES)) dut (.*);

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int                   errors = 0;
  int                   clk_cycle = 0;
  string                effects [$];
  string                expected [$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // ---------------------------------------------------------------------------
  // Unit models and responders (clk)
  // ---------------------------------------------------------------------------

  logic [15:0]          tail_mem     [QUEUES];
  logic [15:0]          head_mem     [QUEUES];
  logic [5:0]           map_mem      [QUEUES];
  logic [27:0]          interval_mem [64];
  int                   unit_delay_min = 0;
  int                   unit_delay_max = 5;
  int                   unit_accesses = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && (tb_req | hb_req | mp_req | ki_req)) begin
        logic        write;
        int          target;
        logic [27:0] data;
        int          unit;
        if (int'(tb_req) + int'(hb_req) + int'(mp_req) + int'(ki_req) != 1)
          fail("more than one unit request at once");
        unit   = tb_req ? 0 : (hb_req ? 1 : (mp_req ? 2 : 3));
        write  = tb_req ? tb_write : (hb_req ? hb_write : (mp_req ? mp_write : ki_write));
        target = tb_req ? int'(tb_qid) : (hb_req ? int'(hb_qid) : (mp_req ? int'(mp_qid) : int'(ki_ctrl)));
        data   = tb_req ? 28'(tb_wdata) : (hb_req ? 28'(hb_wdata) : (mp_req ? 28'(mp_wdata) : ki_wdata));
        unit_accesses++;
        repeat ($urandom_range(unit_delay_max, unit_delay_min)) begin
          @(negedge clk);
          if (!rst_n)
            break;
          if (!(unit == 0 ? tb_req : (unit == 1 ? hb_req : (unit == 2 ? mp_req : ki_req))))
            fail("unit request withdrawn before its ack");
          if (write != (tb_req ? tb_write : (hb_req ? hb_write : (mp_req ? mp_write : ki_write))) ||
              target != (tb_req ? int'(tb_qid) : (hb_req ? int'(hb_qid) : (mp_req ? int'(mp_qid) : int'(ki_ctrl)))) ||
              data != (tb_req ? 28'(tb_wdata) : (hb_req ? 28'(hb_wdata) : (mp_req ? 28'(mp_wdata) : ki_wdata))))
            fail("unit request fields changed before its ack");
        end
        if (!rst_n)
          continue;
        case (unit)
          0: begin
            tb_ack   <= 1'b1;
            tb_rdata <= tail_mem[target];
            effects.push_back($sformatf("tb %s %0d %0h", write ? "w" : "r", target, write ? data : 0));
            if (write)
              tail_mem[target] = data[15:0];
          end
          1: begin
            hb_ack   <= 1'b1;
            hb_rdata <= head_mem[target];
            effects.push_back($sformatf("hb %s %0d %0h", write ? "w" : "r", target, write ? data : 0));
            if (write)
              head_mem[target] = data[15:0];
          end
          2: begin
            mp_ack   <= 1'b1;
            mp_rdata <= map_mem[target];
            effects.push_back($sformatf("mp %s %0d %0h", write ? "w" : "r", target, write ? data : 0));
            if (write)
              map_mem[target] = data[5:0];
          end
          default: begin
            ki_ack   <= 1'b1;
            ki_rdata <= interval_mem[target];
            ki_last  <= last_tx[target];
            ki_admin <= {adm_enable_q[target], adm_qid_q[target]};
            effects.push_back($sformatf("ki %s %0d %0h", write ? "w" : "r", target, write ? data : 0));
            if (write)
              interval_mem[target] = data;
          end
        endcase
        @(negedge clk);
        tb_ack <= 1'b0;
        hb_ack <= 1'b0;
        mp_ack <= 1'b0;
        ki_ack <= 1'b0;
        if (rst_n && (tb_req | hb_req | mp_req | ki_req))
          fail("unit request still high after its ack");
      end
    end
  end

  // strobes act like the arbiter and keep-alive flops on the same edge
  logic cfg_valid_before = 1'b0;
  logic [QI-1:0] cfg_qid_before = '0;

  // The arbiter decodes cfg_qid a cycle ahead of the strobe
  always @(posedge clk) begin
    cfg_valid_before <= cfg_valid;
    cfg_qid_before   <= cfg_qid;
    if (rst_n && cfg_valid) begin
      if (cfg_valid_before)
        fail("cfg_valid high for two cycles");
      if (cfg_qid !== cfg_qid_before)
        fail("cfg_qid changed in the cycle before cfg_valid");
      effects.push_back($sformatf("cfg %0d %0d %0d %0d", cfg_qid, cfg_enable, cfg_enable ? cfg_class : 2'd0, cfg_enable ? cfg_credits : 8'd0));
      q_enable[cfg_qid] <= cfg_enable;
      if (cfg_enable) begin
        q_class[cfg_qid]   <= cfg_class;
        q_staged[cfg_qid]  <= '0;
        q_credits[cfg_qid] <= cfg_credits;
      end
    end
    if (rst_n && adm_valid) begin
      effects.push_back($sformatf("adm %0d %0d %0d", adm_ctrl, adm_enable, adm_qid));
      adm_enable_q[adm_ctrl] <= adm_enable;
      adm_qid_q[adm_ctrl]    <= adm_qid;
    end
  end

  // The prescale strobe is a single cycle in the first cycle of the new value
  logic [15:0] prescale_before = 16'd899;
  logic        prescale_wr_before = 1'b0;
  logic        rst_n_before = 1'b0;

  always @(posedge clk) begin
    prescale_before    <= prescale;
    prescale_wr_before <= prescale_wr;
    rst_n_before       <= rst_n;
    if (rst_n && prescale_wr) begin
      if (prescale_wr_before)
        fail("prescale_wr high for two cycles");
      effects.push_back($sformatf("prescale %0d", prescale));
    end
    if (rst_n && rst_n_before && prescale !== prescale_before && !prescale_wr)
      fail("prescale changed without prescale_wr");
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor (clk_csr)
  // ---------------------------------------------------------------------------

  logic                 aw_hs = 1'b0;
  logic                 w_hs = 1'b0;
  logic                 ar_hs = 1'b0;
  logic                 b_hs = 1'b0;
  logic                 r_hs = 1'b0;
  logic [1:0]           b_seen;
  logic [1:0]           r_seen;
  logic [31:0]          r_data_seen;
  logic                 bvalid_held = 1'b0;
  logic                 rvalid_held = 1'b0;
  logic [1:0]           bresp_held;
  logic [1:0]           rresp_held;
  logic [31:0]          rdata_held;
  logic                 rst_csr_n_edge = 1'b0;
  logic [3:0]           rst_n_edges = '0;

  always @(posedge clk)
    rst_n_edges <= {rst_n_edges[2:0], rst_n};

  // channel occupancy and response latency, in clk_csr cycles
  int                   csr_cycle = 0;
  logic                 aw_open = 1'b0;
  logic                 w_open = 1'b0;
  logic                 ar_open = 1'b0;
  int                   write_start = 0;
  int                   read_start = 0;
  int                   response_taken = 0;
  int                   reset_seen = 0;
  int                   worst_latency = 0;
  logic                 bvalid_was = 1'b0;
  logic                 rvalid_was = 1'b0;

  always @(posedge clk_csr) begin
    csr_cycle <= csr_cycle + 1;
    if (!rst_csr_n || !rst_n)
      reset_seen <= csr_cycle;
    if (!rst_csr_n_edge) begin
      aw_open <= 1'b0;
      w_open  <= 1'b0;
      ar_open <= 1'b0;
    end else begin
      if ((aw_open && csr_awready) || (w_open && csr_wready) || (ar_open && csr_arready))
        fail("a channel is ready again before its response was taken");
      if (csr_bvalid && csr_rvalid)
        fail("csr_bvalid and csr_rvalid high together");
      if (csr_awvalid & csr_awready) begin
        aw_open <= 1'b1;
        write_start = csr_cycle > write_start ? csr_cycle : write_start;
      end
      if (csr_wvalid & csr_wready) begin
        w_open <= 1'b1;
        write_start = csr_cycle;
      end
      if (csr_arvalid & csr_arready)
        read_start = csr_cycle;
      if (csr_arvalid & csr_arready)
        ar_open <= 1'b1;
      if (csr_bvalid & csr_bready) begin
        aw_open <= 1'b0;
        w_open  <= 1'b0;
        response_taken = csr_cycle;
      end
      if (csr_rvalid & csr_rready) begin
        ar_open <= 1'b0;
        response_taken = csr_cycle;
      end
      if (csr_bvalid && !bvalid_was)
        latency_check(write_start);
      if (csr_rvalid && !rvalid_was)
        latency_check(read_start);
    end
    bvalid_was <= csr_bvalid;
    rvalid_was <= csr_rvalid;
  end

  task automatic latency_check(input int start);
    int from;
    int latency;
    from = start > response_taken ? start : response_taken;
    latency = csr_cycle - from;
    if (reset_seen < from) begin
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > 16)
        fail($sformatf("response %0d clk_csr cycles after its access", latency));
    end
  endtask

  always @(posedge clk_csr) begin
    aw_hs          <= csr_awvalid & csr_awready;
    w_hs           <= csr_wvalid & csr_wready;
    ar_hs          <= csr_arvalid & csr_arready;
    b_hs           <= csr_bvalid & csr_bready;
    r_hs           <= csr_rvalid & csr_rready;
    b_seen         <= csr_bresp;
    r_seen         <= csr_rresp;
    r_data_seen    <= csr_rdata;
    rst_csr_n_edge <= rst_csr_n;

    // no ready while the bridge or the core is held in reset
    if (!rst_csr_n_edge && (csr_awready | csr_wready | csr_arready))
      fail("a ready is high during rst_csr_n");
    if (rst_n_edges[2:0] == 3'b000 && (csr_awready | csr_wready | csr_arready))
      fail("a ready is high while the core is in reset");

    // a presented response stays, unchanged, until taken
    if (rst_csr_n_edge && bvalid_held && (!csr_bvalid || csr_bresp != bresp_held))
      fail("write response withdrawn or changed before it was taken");
    if (rst_csr_n_edge && rvalid_held && (!csr_rvalid || csr_rresp != rresp_held || csr_rdata != rdata_held))
      fail("read response withdrawn or changed before it was taken");
    if (rst_csr_n_edge && csr_rvalid && csr_rresp == SLVERR && csr_rdata != 0)
      fail("SLVERR read with nonzero data");
    bvalid_held <= csr_bvalid & !csr_bready & rst_csr_n;
    rvalid_held <= csr_rvalid & !csr_rready & rst_csr_n;
    bresp_held  <= csr_bresp;
    rresp_held  <= csr_rresp;
    rdata_held  <= csr_rdata;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master tasks; each returns done = 0 when rst_csr_n cut it off
  // ---------------------------------------------------------------------------

  int  ready_pct = 70;
  int  channel_delay_max = 2;
  time write_accept_time;
  time core_reset_start;
  time core_reset_end;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output logic done);
    int aw_delay;
    int w_delay;
    logic aw_done;
    logic w_done;
    int count;
    aw_delay = $urandom_range(channel_delay_max);
    w_delay  = $urandom_range(channel_delay_max);
    aw_done  = 1'b0;
    w_done   = 1'b0;
    done     = 1'b0;
    resp     = 'x;
    count    = 0;
    while (!done) begin
      @(negedge clk_csr);
      if (!rst_csr_n) begin
        csr_awvalid <= 1'b0;
        csr_wvalid  <= 1'b0;
        csr_bready  <= 1'b0;
        return;
      end
      if (csr_awvalid && aw_hs) begin
        csr_awvalid <= 1'b0;
        aw_done = 1'b1;
        write_accept_time = $time;
      end
      if (csr_wvalid && w_hs) begin
        csr_wvalid <= 1'b0;
        w_done = 1'b1;
        write_accept_time = $time;
      end
      if (csr_bready && b_hs) begin
        csr_bready <= 1'b0;
        resp = b_seen;
        done = 1'b1;
        break;
      end
      if (!aw_done && !csr_awvalid && count >= aw_delay) begin
        csr_awvalid <= 1'b1;
        csr_awaddr  <= addr;
      end
      if (!w_done && !csr_wvalid && count >= w_delay) begin
        csr_wvalid <= 1'b1;
        csr_wdata  <= data;
        csr_wstrb  <= strobe;
      end
      csr_bready <= ($urandom_range(99) < ready_pct);
      count++;
      if (count > 2000) begin
        fail($sformatf("write to %04h never answered", addr));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output logic done);
    int count;
    logic ar_done;
    ar_done = 1'b0;
    done    = 1'b0;
    resp    = 'x;
    data    = 'x;
    count   = 0;
    while (!done) begin
      @(negedge clk_csr);
      if (!rst_csr_n) begin
        csr_arvalid <= 1'b0;
        csr_rready  <= 1'b0;
        return;
      end
      if (csr_arvalid && ar_hs) begin
        csr_arvalid <= 1'b0;
        ar_done = 1'b1;
      end
      if (csr_rready && r_hs) begin
        csr_rready <= 1'b0;
        resp = r_seen;
        data = r_data_seen;
        done = 1'b1;
        break;
      end
      if (!ar_done && !csr_arvalid) begin
        csr_arvalid <= 1'b1;
        csr_araddr  <= addr;
      end
      csr_rready <= ($urandom_range(99) < ready_pct);
      count++;
      if (count > 2000) begin
        fail($sformatf("read of %04h never answered", addr));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  logic [7:0]           model_high = 0;
  logic [7:0]           model_medium = 0;
  logic [7:0]           model_low = 0;
  logic [15:0]          model_prescale = 16'd899;
  int                   count_stg_drop = 0;
  int                   count_cpl_drop = 0;
  int                   count_dsp = 0;
  int                   count_cpl = 0;
  int                   count_ka = 0;

  // expected response and side effects of one access, from the state before it
  task automatic predict(input logic write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] resp, output logic [31:0] rdata);
    int q;
    int ctrl;
    logic idle;
    expected = {};
    resp  = OKAY;
    rdata = '0;
    q     = int'(addr[12:4]);
    ctrl  = int'(addr[9:4]);
    idle  = !q_enable[q[QI-1:0]] && !busy_vector[q[QI-1:0]];

    if (write && strobe != 4'b1111) begin
      resp = SLVERR;
    end else if (addr[15:10] == 0) begin
      case (addr[9:2])
        8'h00: rdata = 32'h5351_0100;
        8'h01: rdata = {8'd0, 8'(QUEUES / 64), 16'(QUEUES)};
        8'h02: rdata = 32'd1;
        8'h04: rdata = {8'd0, model_low, model_medium, model_high};
        8'h05: rdata = {16'd0, model_prescale};
        8'h06: rdata = {4'd0, time_now};
        8'h08: rdata = count_stg_drop;
        8'h09: rdata = count_cpl_drop;
        8'h0A: rdata = count_dsp;
        8'h0B: rdata = count_cpl;
        8'h0C: rdata = count_ka;
        default: resp = SLVERR;
      endcase
      if (write && addr[9:2] != 8'h04 && addr[9:2] != 8'h05)
        resp = SLVERR;
      if (write && addr[9:2] == 8'h05)
        expected.push_back($sformatf("prescale %0d", data[15:0]));
    end else if (addr[15:10] == 1) begin
      case (addr[3:2])
        2'd0: begin
          rdata = {4'd0, interval_mem[ctrl]};
          expected.push_back($sformatf("ki %s %0d %0h", write ? "w" : "r", ctrl, write ? data[27:0] : 0));
        end
        2'd1: begin
          rdata = {adm_enable_q[ctrl], 21'd0, 10'(adm_qid_q[ctrl])};
          if (write && data[9:0] >= QUEUES)
            resp = SLVERR;
          else if (write)
            expected.push_back($sformatf("adm %0d %0d %0d", ctrl, data[31], data[QI-1:0]));
          else
            expected.push_back($sformatf("ki r %0d 0", ctrl));
        end
        2'd2: begin
          rdata = {4'd0, last_tx[ctrl]};
          if (write)
            resp = SLVERR;
          else
            expected.push_back($sformatf("ki r %0d 0", ctrl));
        end
        default: resp = SLVERR;
      endcase
    end else if (addr[15:13] == 3'b010 && q < QUEUES) begin
      case (addr[3:2])
        2'd0: begin
          rdata = {q_credits[q], 5'd0, q_staged[q], 7'd0, busy_vector[q], 5'd0, q_class[q], q_enable[q]};
          if (write && !data[0])
            expected.push_back($sformatf("cfg %0d 0 0 0", q));
          else if (write && !idle)
            resp = SLVERR;
          else if (write) begin
            expected.push_back($sformatf("tb r %0d 0", q));
            expected.push_back($sformatf("cfg %0d 1 %0d %0d", q, data[2:1], tail_mem[q][15:8]));
          end
        end
        2'd1: begin
          rdata = {16'd0, tail_mem[q]};
          if (write && !idle)
            resp = SLVERR;
          else
            expected.push_back($sformatf("tb %s %0d %0h", write ? "w" : "r", q, write ? data[15:0] : 0));
        end
        2'd2: begin
          rdata = {16'd0, head_mem[q]};
          if (write && !idle)
            resp = SLVERR;
          else
            expected.push_back($sformatf("hb %s %0d %0h", write ? "w" : "r", q, write ? data[15:0] : 0));
        end
        default: begin
          rdata = {26'd0, map_mem[q]};
          if (write && !idle)
            resp = SLVERR;
          else
            expected.push_back($sformatf("mp %s %0d %0h", write ? "w" : "r", q, write ? data[5:0] : 0));
        end
      endcase
    end else begin
      resp = SLVERR;
    end

    if (resp == SLVERR) begin
      rdata = '0;
      expected = {};
    end
  endtask

  function automatic logic same_effects();
    if (effects.size() != expected.size())
      return 1'b0;
    foreach (effects[i])
      if (effects[i] != expected[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // one access, checked against the prediction
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0]  resp;
    logic [1:0]  want_resp;
    logic [31:0] rdata;
    logic [31:0] want_rdata;
    logic        done;
    predict(write, addr, data, strobe, want_resp, want_rdata);
    effects = {};
    if (write)
      axi_write(addr, data, strobe, resp, done);
    else
      axi_read(addr, rdata, resp, done);
    if (!done)
      return;
    if (resp !== want_resp)
      fail($sformatf("%s %04h: response %0d, expected %0d", write ? "write" : "read", addr, resp, want_resp));
    if (!write && rdata !== want_rdata)
      fail($sformatf("read %04h: data %08h, expected %08h", addr, rdata, want_rdata));
    if (!same_effects()) begin
      fail($sformatf("%s %04h: side effects differ", write ? "write" : "read", addr));
      foreach (effects[i])
        $display("  seen     %s", effects[i]);
      foreach (expected[i])
        $display("  expected %s", expected[i]);
    end
    if (write && want_resp == OKAY && addr[15:10] == 0 && addr[9:2] == 8'h04) begin
      model_high   = data[7:0];
      model_medium = data[15:8];
      model_low    = data[23:16];
    end
    if (write && want_resp == OKAY && addr[15:10] == 0 && addr[9:2] == 8'h05)
      model_prescale = data[15:0];
  endtask

  task automatic check_outputs();
    if (weight_high != model_high || weight_medium != model_medium || weight_low != model_low)
      fail("weight outputs differ from the register");
    if (prescale != model_prescale)
      fail("prescale output differs from the register");
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] random_address();
    logic [15:0] addr;
    case ($urandom_range(9))
      0, 1: addr = 16'($urandom_range(0, 16'h3F));
      2:    addr = 16'h0400 + 16'($urandom_range(0, 16'h3FF));
      3:    addr = 16'($urandom_range(0, 16'hFFFF));
      default: addr = 16'h4000 + 16'($urandom_range(0, QUEUES - 1) * 16) + 16'($urandom_range(0, 15));
    endcase
    return addr;
  endfunction

  task automatic pulse_events(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      stg_drop  <= $urandom_range(1);
      cpl_drop  <= $urandom_range(1);
      cpl_event <= $urandom_range(1);
      dsp_event <= $urandom_range(1);
      ka_event  <= $urandom_range(1);
    end
    @(negedge clk);
    {stg_drop, cpl_drop, cpl_event, dsp_event, ka_event} <= '0;
  endtask


  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    core_reset_start = $time;
    repeat (cycles) @(negedge clk);
    rst_n <= 1'b1;
    core_reset_end = $time;
  endtask

  task automatic bridge_reset(input int cycles);
    @(negedge clk_csr);
    rst_csr_n <= 1'b0;
    repeat (cycles) @(negedge clk_csr);
    rst_csr_n <= 1'b1;
  endtask

  // event counts, and the register model's reset with the core
  always @(posedge clk) begin
    if (!rst_n) begin
      model_high      = 0;
      model_medium    = 0;
      model_low       = 0;
      model_prescale  = 16'd899;
      count_stg_drop <= 0;
      count_cpl_drop <= 0;
      count_dsp      <= 0;
      count_cpl      <= 0;
      count_ka       <= 0;
    end else begin
      count_stg_drop <= count_stg_drop + int'(stg_drop);
      count_cpl_drop <= count_cpl_drop + int'(cpl_drop);
      count_dsp      <= count_dsp + int'(dsp_event);
      count_cpl      <= count_cpl + int'(cpl_event);
      count_ka       <= count_ka + int'(ka_event);
    end
  end

  task automatic randomize_state();
    @(negedge clk);
    for (int q = 0; q < QUEUES; q++) begin
      q_enable[q]    <= ($urandom_range(3) == 0);
      q_class[q]     <= $urandom_range(3);
      q_staged[q]    <= $urandom_range(4);
      q_credits[q]   <= $urandom_range(255);
      busy_vector[q] <= ($urandom_range(3) == 0);
    end
    for (int ctrl = 0; ctrl < 64; ctrl++)
      last_tx[ctrl] <= 28'($urandom);
    time_now <= 28'($urandom);
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_reset_values();
    access(1'b0, 16'h0000, 0, 0);
    access(1'b0, 16'h0004, 0, 0);
    access(1'b0, 16'h0008, 0, 0);
    access(1'b0, 16'h0010, 0, 0);
    access(1'b0, 16'h0014, 0, 0);
    for (int offset = 16'h20; offset <= 16'h30; offset += 4)
      access(1'b0, 16'(offset), 0, 0);
    check_outputs();
  endtask

  task automatic test_globals();
    access(1'b1, 16'h0010, 32'hA1B2C3D4, 4'hF);
    check_outputs();
    access(1'b0, 16'h0010, 0, 0);
    access(1'b1, 16'h0014, 32'h0001_0007, 4'hF);
    check_outputs();
    access(1'b1, 16'h0010, 32'h0, 4'h7);
    access(1'b1, 16'h0014, 32'h0, 4'hE);
    access(1'b1, 16'h0000, 32'h0, 4'hF);
    access(1'b1, 16'h0018, 32'h0, 4'hF);
    access(1'b1, 16'h0020, 32'h0, 4'hF);
    access(1'b0, 16'h000C, 0, 0);
    access(1'b0, 16'h0013, 0, 0);
    check_outputs();
    pulse_events(200);
    repeat (4) @(negedge clk);
    for (int offset = 16'h20; offset <= 16'h30; offset += 4)
      access(1'b0, 16'(offset), 0, 0);
  endtask

  task automatic test_queue_rules();
    int q;
    // enable sequence on an idle queue
    q = 37;
    q_enable[q] = 1'b0;
    busy_vector[q] = 1'b0;
    access(1'b1, 16'h4000 + 16'(q * 16) + 4, 32'h0000_7F05, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16) + 8, 32'h0000_7F05, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16) + 12, 32'h0000_0021, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16), 32'h0000_0005, 4'hF);
    if (!q_enable[q] || q_credits[q] != 8'h7F || q_class[q] != 2'd2)
      fail("enable did not load class and credits");
    access(1'b0, 16'h4000 + 16'(q * 16), 0, 0);
    // refusals while enabled
    access(1'b1, 16'h4000 + 16'(q * 16), 32'h0000_0003, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16) + 4, 32'h0000_0101, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16) + 8, 32'h0000_0101, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16) + 12, 32'h0000_0001, 4'hF);
    // disable is always accepted, busy then refuses the rest
    busy_vector[q] = 1'b1;
    access(1'b1, 16'h4000 + 16'(q * 16), 32'h0000_0006, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16), 32'h0000_0001, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16) + 4, 32'h0000_0101, 4'hF);
    access(1'b0, 16'h4000 + 16'(q * 16), 0, 0);
    busy_vector[q] = 1'b0;
    access(1'b1, 16'h4000 + 16'(q * 16) + 4, 32'h0000_0101, 4'hF);
    access(1'b1, 16'h4000 + 16'(q * 16), 32'h0000_0001, 4'hF);
    // absent queue and admin queue range
    access(1'b0, 16'h4000 + 16'(QUEUES * 16), 0, 0);
    access(1'b1, 16'h0404, 32'h8000_0000 | 32'(QUEUES), 4'hF);
    access(1'b1, 16'h0404, 32'h8000_0000 | 32'(QUEUES - 1), 4'hF);
    access(1'b0, 16'h0404, 0, 0);
    access(1'b1, 16'h0408, 32'h1, 4'hF);
    access(1'b0, 16'h0408, 0, 0);
    access(1'b0, 16'h040C, 0, 0);
  endtask

  task automatic test_random(input int count);
    for (int i = 0; i < count; i++) begin
      logic        write;
      logic [15:0] addr;
      logic [31:0] data;
      logic [3:0]  strobe;
      if (i % 200 == 0)
        randomize_state();
      unit_delay_max = $urandom_range(6);
      ready_pct      = $urandom_range(20, 100);
      write  = $urandom_range(1);
      addr   = random_address();
      data   = $urandom;
      strobe = ($urandom_range(9) == 0) ? 4'($urandom) : 4'hF;
      if ($urandom_range(1))
        data[9:0] = 10'($urandom_range(QUEUES - 1));
      access(write, addr, data, strobe);
      check_outputs();
    end
  endtask

  // A write and a read that reach the bridge together: the write goes first.
  task automatic test_order();
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    logic        write_done;
    logic        read_done;
    channel_delay_max = 0;
    for (int i = 0; i < 20; i++) begin
      // slow response takers hold a write response while the read waits
      ready_pct = (i % 2) ? 10 : 70;
      fork
        axi_write(16'h0010, 32'(i * 3 + 1), 4'hF, write_resp, write_done);
        axi_read(16'h0010, read_data, read_resp, read_done);
      join
      if (write_resp != OKAY || read_resp != OKAY || read_data != 32'(i * 3 + 1))
        fail($sformatf("read beside a write returned %08h, expected %08h", read_data, i * 3 + 1));
      model_high   = 8'(i * 3 + 1);
      model_medium = 0;
      model_low    = 0;
    end
    channel_delay_max = 2;
    ready_pct = 70;
  endtask

  // ---------------------------------------------------------------------------
  // Reset tests
  // ---------------------------------------------------------------------------

  // An access is started and a reset lands a given number of clk cycles
  // later. kind: 0 rst_n alone, 1 rst_csr_n alone, 2 both.
  task automatic reset_case(input int kind, input int offset, input int access_kind);
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic        done;
    int          q;
    q = 100 + offset;
    q_enable[q] = 1'b0;
    busy_vector[q] = 1'b0;
    unit_delay_max = 12;
    fork
      begin
        case (access_kind)
          0: axi_write(16'h0010, 32'h0033_2211, 4'hF, resp, done);
          1: axi_read(16'h0000, rdata, resp, done);
          2: axi_read(16'h4004 + 16'(q * 16), rdata, resp, done);
          default: axi_write(16'h4004 + 16'(q * 16), 32'h0000_2222, 4'hF, resp, done);
        endcase
      end
      begin
        repeat (offset) @(negedge clk);
        fork
          if (kind != 1)
            core_reset(16);
          if (kind != 0)
            bridge_reset(4);
        join
      end
    join
    unit_delay_max = 5;

    // an access cut off by the core reset is answered, and answered SLVERR
    // unless it finished before
    if (kind == 0 && !done)
      fail($sformatf("access %0d cut off by rst_n at offset %0d was not answered", access_kind, offset));
    if (done && resp == OKAY && access_kind == 1 && rdata != 32'h5351_0100)
      fail("read of ID answered OKAY with wrong data around a reset");
    if (done && resp == OKAY && access_kind == 2 && rdata != {16'd0, tail_mem[q]})
      fail("read of Q_TAIL answered OKAY with wrong data around a reset");

    // let the core finish what the bridge dropped
    repeat (40) @(negedge clk);

    // WRR_WEIGHT after the weight write: a core reset clears it unless the
    // write was taken after the reset
    if (access_kind == 0) begin
      logic [31:0] value;
      logic [31:0] written;
      logic        taken_after;
      written     = 32'h0033_2211;
      taken_after = done && resp == OKAY && write_accept_time > core_reset_end;
      axi_read(16'h0010, value, resp, done);
      if (kind == 0 && value != (taken_after ? written : 32'd0))
        fail($sformatf("WRR_WEIGHT %08h after rst_n at offset %0d", value, offset));
      if (kind == 2 && value != 0)
        fail($sformatf("WRR_WEIGHT %08h after both resets at offset %0d", value, offset));
      if (kind == 1 && value != 0 && value != written)
        fail($sformatf("WRR_WEIGHT %08h after rst_csr_n at offset %0d", value, offset));
      model_high   = value[7:0];
      model_medium = value[15:8];
      model_low    = value[23:16];
    end

    access(1'b0, 16'h0010, 0, 0);
    access(1'b0, 16'h4004 + 16'(q * 16), 0, 0);
    access(1'b1, 16'h0010, 32'h0000_0000, 4'hF);
    check_outputs();
  endtask

  // The core is still waiting on a slow unit when the bridge is reset; the
  // next access must get its own answer.
  task automatic test_bridge_drain();
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic        done;
    for (int i = 0; i < 8; i++) begin
      q_enable[200 + i] = 1'b0;
      unit_delay_min = 30;
      unit_delay_max = 40;
      fork
        axi_read(16'h4004 + 16'((200 + i) * 16), rdata, resp, done);
        begin
          do
            @(negedge clk);
          while (!tb_req);
          repeat (i) @(negedge clk);
          bridge_reset(4);
          if (!tb_req)
            fail("the slow access ended before the bridge reset did");
          // no address is taken while the core still works on the old one
          while (tb_req) begin
            @(negedge clk);
            if (csr_awready | csr_wready | csr_arready)
              fail("a ready rose after rst_csr_n before the core was idle");
          end
        end
      join
      unit_delay_min = 0;
      unit_delay_max = 0;
      axi_read(16'h4004 + 16'((300 + i) * 16), rdata, resp, done);
      if (!done || resp != OKAY || rdata != {16'd0, tail_mem[300 + i]})
        fail($sformatf("read after rst_csr_n returned %08h, expected %08h", rdata, tail_mem[300 + i]));
    end
    unit_delay_max = 5;
  endtask

  task automatic test_resets();
    for (int kind = 0; kind < 3; kind++)
      for (int access_kind = 0; access_kind < 4; access_kind++)
        for (int offset = 0; offset < 36; offset++)
          reset_case(kind, offset, access_kind);
  endtask

  // rst_n alone while accesses keep coming: every access is answered, and
  // the ones issued while the core is down are refused
  task automatic test_core_reset_traffic();
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic        done;
    int          answered;
    answered = 0;
    fork
      begin
        repeat (7) @(negedge clk);
        core_reset(16);
      end
      begin
        for (int i = 0; i < 12; i++) begin
          axi_read(16'h0000, rdata, resp, done);
          if (!done)
            fail("read not answered during rst_n");
          else if (!(resp == OKAY && rdata == 32'h5351_0100) && !(resp == SLVERR && rdata == 0))
            fail($sformatf("read during rst_n returned %0d/%08h", resp, rdata));
          answered++;
        end
      end
    join
    if (answered != 12)
      fail("lost reads around rst_n");
  endtask

  // a read waiting in the bridge with valid held across rst_n is taken in
  // the first cycle the bridge is ready again
  task automatic test_first_after_reset();
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic        done;
    int          wait_cycles;
    fork
      core_reset(16);
      begin
        repeat (6) @(negedge clk);
        axi_read(16'h0008, rdata, resp, done);
        if (!done || resp != OKAY || rdata != 32'd1)
          fail("first read after rst_n failed");
      end
    join
    @(negedge clk_csr);
    rst_csr_n <= 1'b0;
    csr_arvalid <= 1'b0;
    repeat (4) @(negedge clk_csr);
    rst_csr_n <= 1'b1;
    csr_arvalid <= 1'b1;
    csr_araddr  <= 16'h0000;
    csr_rready  <= 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge clk_csr);
      wait_cycles++;
    end while (!(ar_hs && csr_arvalid) && wait_cycles < 10);
    csr_arvalid <= 1'b0;
    if (wait_cycles > 2)
      fail($sformatf("read after rst_csr_n accepted only after %0d cycles", wait_cycles));
    do
      @(negedge clk_csr);
    while (!r_hs);
    csr_rready <= 1'b0;
    if (r_seen != OKAY || r_data_seen != 32'h5351_0100)
      fail("first read after rst_csr_n failed");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      tail_mem[q] = 16'($urandom);
      head_mem[q] = 16'($urandom);
      map_mem[q]  = 6'($urandom);
    end
    for (int ctrl = 0; ctrl < 64; ctrl++)
      interval_mem[ctrl] = 28'($urandom);

    repeat (20) @(negedge clk);
    rst_n     <= 1'b1;
    rst_csr_n <= 1'b1;
    if ((^{csr_awready, csr_wready, csr_arready, csr_bvalid, csr_bresp, csr_rvalid, csr_rdata, csr_rresp,
                    cfg_valid, cfg_qid, cfg_enable, cfg_class, cfg_credits, weight_high, weight_medium, weight_low,
                    probe_qid, tb_req, tb_write, tb_qid, tb_wdata, hb_req, hb_write, hb_qid, hb_wdata,
                    mp_req, mp_write, mp_qid, mp_wdata, ki_req, ki_write, ki_ctrl, ki_wdata,
                    adm_valid, adm_ctrl, adm_enable, adm_qid, prescale, prescale_wr}) === 1'bx)
      fail("an output is unknown after reset");
    repeat (4) @(negedge clk);

    test_reset_values();
    test_globals();
    test_queue_rules();
    test_order();
    test_random(3000);
    test_core_reset_traffic();
    test_first_after_reset();
    test_bridge_drain();
    test_resets();
    test_random(300);

    repeat (20) @(negedge clk);
    $display("worst response latency %0d clk_csr cycles", worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
