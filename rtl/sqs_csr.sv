// -----------------------------------------------------------------------------
// sqs_csr.sv
// AXI4-Lite bridge and configuration registers
// -----------------------------------------------------------------------------

module sqs_csr #(
  parameter int          QUEUES         = 512,
  parameter logic [15:0] PRESCALE_RESET = 16'd899,
  localparam int         QI             = $clog2(QUEUES)
) (
  input  logic                       clk_csr,
  input  logic                       rst_csr_n,
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       csr_awvalid,
  output logic                       csr_awready,
  input  logic [15:0]                csr_awaddr,
  input  logic                       csr_wvalid,
  output logic                       csr_wready,
  input  logic [31:0]                csr_wdata,
  input  logic [3:0]                 csr_wstrb,
  output logic                       csr_bvalid,
  input  logic                       csr_bready,
  output logic [1:0]                 csr_bresp,
  input  logic                       csr_arvalid,
  output logic                       csr_arready,
  input  logic [15:0]                csr_araddr,
  output logic                       csr_rvalid,
  input  logic                       csr_rready,
  output logic [31:0]                csr_rdata,
  output logic [1:0]                 csr_rresp,
  output logic                       cfg_valid,
  output logic [QI-1:0]              cfg_qid,
  output logic                       cfg_enable,
  output logic [1:0]                 cfg_class,
  output logic [7:0]                 cfg_credits,
  output logic [7:0]                 weight_high,
  output logic [7:0]                 weight_medium,
  output logic [7:0]                 weight_low,
  input  logic [QUEUES-1:0]          q_enable,
  input  logic [QUEUES-1:0][1:0]     q_class,
  input  logic [QUEUES-1:0][2:0]     q_staged,
  input  logic [QUEUES-1:0][7:0]     q_credits,
  output logic [QI-1:0]              probe_qid,
  input  logic                       probe_busy,
  output logic                       tb_req,
  output logic                       tb_write,
  output logic [QI-1:0]              tb_qid,
  output logic [15:0]                tb_wdata,
  input  logic                       tb_ack,
  input  logic [15:0]                tb_rdata,
  output logic                       hb_req,
  output logic                       hb_write,
  output logic [QI-1:0]              hb_qid,
  output logic [15:0]                hb_wdata,
  input  logic                       hb_ack,
  input  logic [15:0]                hb_rdata,
  output logic                       mp_req,
  output logic                       mp_write,
  output logic [QI-1:0]              mp_qid,
  output logic [5:0]                 mp_wdata,
  input  logic                       mp_ack,
  input  logic [5:0]                 mp_rdata,
  output logic                       ki_req,
  output logic                       ki_write,
  output logic [5:0]                 ki_ctrl,
  output logic [27:0]                ki_wdata,
  input  logic                       ki_ack,
  input  logic [27:0]                ki_rdata,
  output logic                       adm_valid,
  output logic [5:0]                 adm_ctrl,
  output logic                       adm_enable,
  output logic [QI-1:0]              adm_qid,
  input  logic [63:0]                adm_enable_q,
  input  logic [63:0][QI-1:0]        adm_qid_q,
  input  logic [63:0][27:0]          last_tx,
  output logic [15:0]                prescale,
  output logic                       prescale_wr,
  input  logic [27:0]                time_now,
  input  logic                       stg_drop,
  input  logic                       cpl_drop,
  input  logic                       cpl_event,
  input  logic                       dsp_event,
  input  logic                       ka_event,
  input  logic [27:0]                ki_last,
  input  logic [QI:0]                ki_admin
);

  localparam int GROUPS = QUEUES / 64;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // global word offsets, address bits [9:2]
  localparam logic [7:0] W_ID          = 8'h00;
  localparam logic [7:0] W_CONFIG      = 8'h01;
  localparam logic [7:0] W_STATUS      = 8'h02;
  localparam logic [7:0] W_WRR_WEIGHT  = 8'h04;
  localparam logic [7:0] W_KA_PRESCALE = 8'h05;
  localparam logic [7:0] W_KA_TIME     = 8'h06;
  localparam logic [7:0] W_STG_DROP    = 8'h08;
  localparam logic [7:0] W_CPL_DROP    = 8'h09;
  localparam logic [7:0] W_DSP_COUNT   = 8'h0A;
  localparam logic [7:0] W_CPL_COUNT   = 8'h0B;
  localparam logic [7:0] W_KA_COUNT    = 8'h0C;

  localparam logic [31:0] ID_VALUE     = 32'h5351_0100;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(GROUPS), 16'(QUEUES)};

  // core operations
  localparam logic [3:0] OP_REFUSE   = 4'd0;
  localparam logic [3:0] OP_READ     = 4'd1;
  localparam logic [3:0] OP_WEIGHT   = 4'd2;
  localparam logic [3:0] OP_PRESCALE = 4'd3;
  localparam logic [3:0] OP_DISABLE  = 4'd4;
  localparam logic [3:0] OP_ENABLE   = 4'd5;
  localparam logic [3:0] OP_TAIL     = 4'd6;
  localparam logic [3:0] OP_HEAD     = 4'd7;
  localparam logic [3:0] OP_MAP      = 4'd8;
  localparam logic [3:0] OP_INTERVAL = 4'd9;
  localparam logic [3:0] OP_ADMIN    = 4'd10;
  localparam logic [3:0] OP_KA_ADMIN = 4'd11;
  localparam logic [3:0] OP_KA_LAST  = 4'd12;

  typedef enum logic [1:0] {
    B_DRAIN,
    B_IDLE,
    B_WAIT
  } bridge_state_t;

  typedef enum logic [2:0] {
    C_IDLE,
    C_DECODE,
    C_SELECT,
    C_GATHER,
    C_EXEC,
    C_UNIT,
    C_ACK
  } core_state_t;

  // The bridge and the core talk by a four-phase request and acknowledge.
  // clk_csr samples a clk flop only every other clk edge, so each side holds
  // its level until the other has answered, and the two clocks need no
  // synchronizer because they are timed as one.

  // bridge to core, held by the bridge while req is high
  logic                 req;
  logic                 req_write;
  logic [15:2]          req_addr;
  logic [31:0]          req_wdata;
  logic                 req_strobe_ok;

  // core to bridge, held by the core while ack is high
  logic                 core_ready;
  logic                 core_busy;
  logic                 core_ack;
  logic                 core_error;
  logic [31:0]          core_rdata;

  // ---------------------------------------------------------------------------
  // Bridge (clk_csr)
  // ---------------------------------------------------------------------------

  bridge_state_t        bridge_state;
  logic                 aw_full;
  logic [15:2]          aw_addr;
  logic                 w_full;
  logic [31:0]          w_data;
  logic                 w_strobe_ok;
  logic                 ar_full;
  logic [15:2]          ar_addr;
  logic                 write_open;
  logic                 read_open;
  logic                 linked;

  logic                 aw_take;
  logic                 w_take;
  logic                 ar_take;
  logic                 write_pending;
  logic                 start_write;
  logic                 start_read;
  logic                 start_any;
  logic                 wait_done;
  logic                 wait_cut;
  logic                 aw_full_next;
  logic                 w_full_next;
  logic                 ar_full_next;
  logic                 write_open_next;
  logic                 read_open_next;
  logic                 linked_next;

  always_comb begin
    aw_take         = csr_awvalid & csr_awready;
    w_take          = csr_wvalid & csr_wready;
    ar_take         = csr_arvalid & csr_arready;
    write_pending   = aw_full & w_full;
    start_write     = (bridge_state == B_IDLE) & write_pending & !csr_bvalid & !csr_rvalid;
    start_read      = (bridge_state == B_IDLE) & !write_pending & ar_full & !csr_bvalid & !csr_rvalid;
    start_any       = start_write | start_read;
    wait_done       = (bridge_state == B_WAIT) & core_ack;
    wait_cut        = (bridge_state == B_WAIT) & !core_ready;
    aw_full_next    = aw_take | (aw_full & !start_write);
    w_full_next     = w_take | (w_full & !start_write);
    ar_full_next    = ar_take | (ar_full & !start_read);
    write_open_next = start_write | (write_open & !(csr_bvalid & csr_bready));
    read_open_next  = start_read | (read_open & !(csr_rvalid & csr_rready));
    linked_next     = linked | ((bridge_state == B_DRAIN) & !core_ack & !core_busy);
  end

  // A channel stays closed from its handshake until its response is taken,
  // and after a bridge reset until the core has let go of its last access.
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      aw_full     <= 1'b0;
      aw_addr     <= '0;
      w_full      <= 1'b0;
      w_data      <= '0;
      w_strobe_ok <= 1'b0;
      ar_full     <= 1'b0;
      ar_addr     <= '0;
      write_open  <= 1'b0;
      read_open   <= 1'b0;
      linked      <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready  <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      aw_full     <= aw_full_next;
      w_full      <= w_full_next;
      ar_full     <= ar_full_next;
      write_open  <= write_open_next;
      read_open   <= read_open_next;
      linked      <= linked_next;
      csr_awready <= !aw_full_next & !write_open_next & linked_next & core_ready;
      csr_wready  <= !w_full_next & !write_open_next & linked_next & core_ready;
      csr_arready <= !ar_full_next & !read_open_next & linked_next & core_ready;

      if (aw_take)
        aw_addr <= csr_awaddr[15:2];

      if (w_take) begin
        w_data      <= csr_wdata;
        w_strobe_ok <= (csr_wstrb == 4'b1111);
      end

      if (ar_take)
        ar_addr <= csr_araddr[15:2];
    end
  end

  // request to the core
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      bridge_state  <= B_DRAIN;
      req           <= 1'b0;
      req_write     <= 1'b0;
      req_addr      <= '0;
      req_wdata     <= '0;
      req_strobe_ok <= 1'b0;
    end else begin
      case (bridge_state)
        B_DRAIN: begin
          if (!core_ack & !core_busy)
            bridge_state <= B_IDLE;
        end
        B_IDLE: begin
          if (start_any & core_ready) begin
            bridge_state  <= B_WAIT;
            req           <= 1'b1;
            req_write     <= start_write;
            req_addr      <= start_write ? aw_addr : ar_addr;
            req_wdata     <= w_data;
            req_strobe_ok <= w_strobe_ok;
          end
        end
        default: begin
          if (wait_done | wait_cut) begin
            bridge_state <= B_DRAIN;
            req          <= 1'b0;
          end
        end
      endcase
    end
  end

  // responses, held until taken whatever the core does
  always_ff @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      csr_bvalid <= 1'b0;
      csr_bresp  <= RESP_OKAY;
      csr_rvalid <= 1'b0;
      csr_rdata  <= '0;
      csr_rresp  <= RESP_OKAY;
    end else begin
      if (csr_bvalid & csr_bready)
        csr_bvalid <= 1'b0;

      if (csr_rvalid & csr_rready)
        csr_rvalid <= 1'b0;

      if (start_write & !core_ready) begin
        csr_bvalid <= 1'b1;
        csr_bresp  <= RESP_SLVERR;
      end

      if (start_read & !core_ready) begin
        csr_rvalid <= 1'b1;
        csr_rdata  <= '0;
        csr_rresp  <= RESP_SLVERR;
      end

      if ((wait_done | wait_cut) & req_write) begin
        csr_bvalid <= 1'b1;
        csr_bresp  <= (wait_cut | core_error) ? RESP_SLVERR : RESP_OKAY;
      end

      if ((wait_done | wait_cut) & !req_write) begin
        csr_rvalid <= 1'b1;
        csr_rdata  <= wait_cut ? 32'd0 : core_rdata;
        csr_rresp  <= (wait_cut | core_error) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core sequencer (clk)
  // ---------------------------------------------------------------------------

  core_state_t          core_state;
  logic [15:2]          addr_q;
  logic [31:0]          wdata_q;
  logic                 write_q;
  logic                 strobe_ok_q;
  logic [3:0]           op_q;
  logic [31:0]          read_value_q;
  logic                 unit_write;
  logic [7:0]           limit_q;
  logic                 unit_op;
  logic                 unit_ack;
  logic [31:0]          unit_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  assign core_busy   = (core_state != C_IDLE);

  // shared access fields, stable from capture to the next capture
  assign probe_qid   = addr_q[QI+3:4];
  assign cfg_qid     = addr_q[QI+3:4];
  assign tb_qid      = addr_q[QI+3:4];
  assign hb_qid      = addr_q[QI+3:4];
  assign mp_qid      = addr_q[QI+3:4];
  assign ki_ctrl     = addr_q[9:4];
  assign adm_ctrl    = addr_q[9:4];
  assign cfg_enable  = wdata_q[0];
  assign cfg_class   = wdata_q[2:1];
  assign adm_enable  = wdata_q[31];
  assign adm_qid     = wdata_q[QI-1:0];
  assign tb_wdata    = wdata_q[15:0];
  assign hb_wdata    = wdata_q[15:0];
  assign mp_wdata    = wdata_q[5:0];
  assign ki_wdata    = wdata_q[27:0];
  assign tb_write    = unit_write;
  assign hb_write    = unit_write;
  assign mp_write    = unit_write;
  assign ki_write    = unit_write;
  assign cfg_credits = limit_q;

  always_comb begin
    unit_op    = (op_q == OP_ENABLE) | (op_q == OP_TAIL) | (op_q == OP_HEAD) | (op_q == OP_MAP) | (op_q == OP_INTERVAL)
               | (op_q == OP_KA_ADMIN) | (op_q == OP_KA_LAST);
    unit_ack   = tb_ack | hb_ack | mp_ack | ki_ack;
    unit_rdata = '0;
    if (tb_req)
      unit_rdata = {16'd0, tb_rdata};
    if (hb_req)
      unit_rdata = {16'd0, hb_rdata};
    if (mp_req)
      unit_rdata = {26'd0, mp_rdata};
    if (ki_req)
      unit_rdata = {4'd0, ki_rdata};
    if (ki_req && op_q == OP_KA_ADMIN)
      unit_rdata = {ki_admin[QI], 21'd0, 10'(ki_admin[QI-1:0])};
    if (ki_req && op_q == OP_KA_LAST)
      unit_rdata = {4'd0, ki_last};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state    <= C_IDLE;
      addr_q        <= '0;
      wdata_q       <= '0;
      write_q       <= 1'b0;
      strobe_ok_q   <= 1'b0;
      core_ack      <= 1'b0;
      core_error    <= 1'b0;
      core_rdata    <= '0;
      unit_write    <= 1'b0;
      limit_q       <= '0;
      cfg_valid     <= 1'b0;
      adm_valid     <= 1'b0;
      tb_req        <= 1'b0;
      hb_req        <= 1'b0;
      mp_req        <= 1'b0;
      ki_req        <= 1'b0;
      weight_high   <= 8'd0;
      weight_medium <= 8'd0;
      weight_low    <= 8'd0;
      prescale      <= PRESCALE_RESET;
      prescale_wr   <= 1'b0;
    end else begin
      cfg_valid   <= 1'b0;
      adm_valid   <= 1'b0;
      prescale_wr <= 1'b0;

      case (core_state)
        C_IDLE: begin
          if (req) begin
            core_state  <= C_DECODE;
            addr_q      <= req_addr;
            wdata_q     <= req_wdata;
            write_q     <= req_write;
            strobe_ok_q <= req_strobe_ok;
          end
        end

        C_DECODE: begin
          core_state <= C_SELECT;
        end

        C_SELECT: begin
          core_state <= C_GATHER;
        end

        C_GATHER: begin
          core_state <= C_EXEC;
        end

        C_EXEC: begin
          if (unit_op)
            core_state <= C_UNIT;
          else
            core_state <= C_ACK;
          core_ack   <= !unit_op;
          core_error <= (op_q == OP_REFUSE);
          core_rdata <= (op_q == OP_READ) ? read_value_q : 32'd0;
          unit_write <= write_q & (op_q != OP_ENABLE);
          tb_req     <= (op_q == OP_TAIL) | (op_q == OP_ENABLE);
          hb_req     <= (op_q == OP_HEAD);
          mp_req     <= (op_q == OP_MAP);
          ki_req     <= (op_q == OP_INTERVAL) | (op_q == OP_KA_ADMIN) | (op_q == OP_KA_LAST);
          cfg_valid  <= (op_q == OP_DISABLE);
          adm_valid  <= (op_q == OP_ADMIN);

          if (op_q == OP_WEIGHT) begin
            weight_high   <= wdata_q[7:0];
            weight_medium <= wdata_q[15:8];
            weight_low    <= wdata_q[23:16];
          end

          if (op_q == OP_PRESCALE) begin
            prescale    <= wdata_q[15:0];
            prescale_wr <= 1'b1;
          end
        end

        // An enable loads the limit it just read from the tail bank lane as
        // the queue's credits, in a cfg strobe issued with the acknowledge.
        C_UNIT: begin
          if (unit_ack) begin
            core_state <= C_ACK;
            core_ack   <= 1'b1;
            core_rdata <= unit_rdata;
            tb_req     <= 1'b0;
            hb_req     <= 1'b0;
            mp_req     <= 1'b0;
            ki_req     <= 1'b0;
            if (op_q == OP_ENABLE) begin
              cfg_valid <= 1'b1;
              limit_q   <= tb_rdata[15:8];
            end
          end
        end

        default: begin
          if (!req) begin
            core_state <= C_IDLE;
            core_ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode and busy probe
  // ---------------------------------------------------------------------------

  logic                 dec_global;
  logic                 dec_ctrl;
  logic                 dec_queue;
  logic [63:0]          dec_line;
  logic                 busy_q;

  // The address holds from capture to the next capture, so the decode and
  // the readback stages below load every cycle and need no enable.
  always_ff @(posedge clk) begin
    dec_global <= (addr_q[15:10] == 6'b000000);
    dec_ctrl   <= (addr_q[15:10] == 6'b000001);
    dec_queue  <= (addr_q[15:13] == 3'b010) & (32'(addr_q[12:4]) < QUEUES);
    for (int line = 0; line < 64; line++)
      dec_line[line] <= (addr_q[9:4] == 6'(line));
  end

  always_ff @(posedge clk) begin
    if (core_state == C_DECODE)
      busy_q <= probe_busy;
  end

  // ---------------------------------------------------------------------------
  // Readback, first stage
  // ---------------------------------------------------------------------------

  // A 512-to-1 read is too deep for one cycle, so the line of each group of
  // 64 queues is registered first. The controller registers other than the
  // intervals are read through the keep-alive unit's scanner, which already
  // selects a controller line.

  logic [GROUPS-1:0][13:0] group_fields;
  logic [GROUPS-1:0][13:0] group_pick;
  logic [13:0]             queue_line;

  always_comb begin
    group_pick = '0;
    for (int line = 0; line < 64; line++) begin
      for (int group = 0; group < GROUPS; group++) begin
        queue_line = {q_credits[group*64+line], q_staged[group*64+line], q_class[group*64+line], q_enable[group*64+line]};
        group_pick[group] |= queue_line & {14{dec_line[line]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    group_fields <= group_pick;
  end

  // ---------------------------------------------------------------------------
  // Readback, second stage, and operation
  // ---------------------------------------------------------------------------

  logic [13:0]          queue_fields;
  logic                 queue_idle;
  logic                 admin_qid_ok;
  logic [7:0]           word;
  logic [31:0]          global_value;
  logic [31:0]          read_value;
  logic [3:0]           op;

  logic [31:0]          stg_drop_count;
  logic [31:0]          cpl_drop_count;
  logic [31:0]          dsp_count;
  logic [31:0]          cpl_count;
  logic [31:0]          ka_count;

  always_comb begin
    queue_fields = '0;
    for (int group = 0; group < GROUPS; group++)
      if (addr_q[12:10] == 3'(group))
        queue_fields = group_fields[group];
  end

  always_comb begin
    word         = addr_q[9:2];
    queue_idle   = !queue_fields[0] & !busy_q;
    admin_qid_ok = (32'(wdata_q[9:0]) < QUEUES);

    case (word)
      W_ID:          global_value = ID_VALUE;
      W_CONFIG:      global_value = CONFIG_VALUE;
      W_STATUS:      global_value = {31'd0, core_ready};
      W_WRR_WEIGHT:  global_value = {8'd0, weight_low, weight_medium, weight_high};
      W_KA_PRESCALE: global_value = {16'd0, prescale};
      W_KA_TIME:     global_value = {4'd0, time_now};
      W_STG_DROP:    global_value = stg_drop_count;
      W_CPL_DROP:    global_value = cpl_drop_count;
      W_DSP_COUNT:   global_value = dsp_count;
      W_CPL_COUNT:   global_value = cpl_count;
      W_KA_COUNT:    global_value = ka_count;
      default:       global_value = '0;
    endcase

    read_value = '0;
    op         = OP_REFUSE;

    if (dec_global) begin
      read_value = global_value;
      case (word)
        W_ID, W_CONFIG, W_STATUS, W_KA_TIME, W_STG_DROP, W_CPL_DROP, W_DSP_COUNT, W_CPL_COUNT, W_KA_COUNT:
          op = write_q ? OP_REFUSE : OP_READ;
        W_WRR_WEIGHT:
          op = write_q ? OP_WEIGHT : OP_READ;
        W_KA_PRESCALE:
          op = write_q ? OP_PRESCALE : OP_READ;
        default:
          op = OP_REFUSE;
      endcase
    end

    if (dec_ctrl) begin
      case (addr_q[3:2])
        2'd0: begin
          op = OP_INTERVAL;
        end
        2'd1: begin
          if (!write_q)
            op = OP_KA_ADMIN;
          else if (admin_qid_ok)
            op = OP_ADMIN;
        end
        2'd2: begin
          if (!write_q)
            op = OP_KA_LAST;
        end
        default: begin
          op = OP_REFUSE;
        end
      endcase
    end

    if (dec_queue) begin
      case (addr_q[3:2])
        2'd0: begin
          read_value = {queue_fields[13:6], 5'd0, queue_fields[5:3], 7'd0, busy_q, 5'd0, queue_fields[2:1], queue_fields[0]};
          if (!write_q)
            op = OP_READ;
          else if (!wdata_q[0])
            op = OP_DISABLE;
          else if (queue_idle)
            op = OP_ENABLE;
        end
        2'd1: begin
          if (!write_q | queue_idle)
            op = OP_TAIL;
        end
        2'd2: begin
          if (!write_q | queue_idle)
            op = OP_HEAD;
        end
        default: begin
          if (!write_q | queue_idle)
            op = OP_MAP;
        end
      endcase
    end

    if (write_q & !strobe_ok_q)
      op = OP_REFUSE;
  end

  always_ff @(posedge clk) begin
    read_value_q <= read_value;
    if (core_state == C_GATHER)
      op_q <= op;
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic                 stg_drop_seen;
  logic                 cpl_drop_seen;
  logic                 dsp_seen;
  logic                 cpl_seen;
  logic                 ka_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_drop_seen  <= 1'b0;
      cpl_drop_seen  <= 1'b0;
      dsp_seen       <= 1'b0;
      cpl_seen       <= 1'b0;
      ka_seen        <= 1'b0;
      stg_drop_count <= '0;
      cpl_drop_count <= '0;
      dsp_count      <= '0;
      cpl_count      <= '0;
      ka_count       <= '0;
    end else begin
      stg_drop_seen <= stg_drop;
      cpl_drop_seen <= cpl_drop;
      dsp_seen      <= dsp_event;
      cpl_seen      <= cpl_event;
      ka_seen       <= ka_event;

      if (stg_drop_seen)
        stg_drop_count <= stg_drop_count + 32'd1;
      if (cpl_drop_seen)
        cpl_drop_count <= cpl_drop_count + 32'd1;
      if (dsp_seen)
        dsp_count <= dsp_count + 32'd1;
      if (cpl_seen)
        cpl_count <= cpl_count + 32'd1;
      if (ka_seen)
        ka_count <= ka_count + 32'd1;
    end
  end

endmodule
