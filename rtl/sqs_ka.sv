// -----------------------------------------------------------------------------
// sqs_ka.sv
// Keep-alive timer, scanner and requests
// -----------------------------------------------------------------------------

module sqs_ka #(
  parameter int          QUEUES         = 512,
  parameter logic [15:0] PRESCALE_RESET = 16'd899,
  localparam int         QI             = $clog2(QUEUES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic [15:0]                prescale,
  input  logic                       prescale_wr,
  output logic [27:0]                time_now,
  input  logic                       tx_valid,
  input  logic [5:0]                 tx_ctrl,
  input  logic                       ka_busy,
  output logic                       ka_req,
  output logic [QI-1:0]              ka_qid,
  input  logic                       ka_ack,
  input  logic                       ka_refuse,
  output logic                       ka_event,
  input  logic                       ki_req,
  input  logic                       ki_write,
  input  logic [5:0]                 ki_ctrl,
  input  logic [27:0]                ki_wdata,
  output logic                       ki_ack,
  output logic [27:0]                ki_rdata,
  input  logic                       adm_valid,
  input  logic [5:0]                 adm_ctrl,
  input  logic                       adm_enable,
  input  logic [QI-1:0]              adm_qid,
  output logic [63:0]                adm_enable_q,
  output logic [63:0][QI-1:0]        adm_qid_q,
  output logic [63:0][27:0]          last_tx,
  input  logic                       bist_mode,
  input  logic                       bist_rd,
  input  logic                       bist_wr,
  input  logic [7:0]                 bist_addr,
  input  logic [1:0]                 bist_bg,
  output logic                       bist_fail,
  output logic [27:0]                ki_last,
  output logic [QI:0]                ki_admin
);

  // The arbiter acknowledges a keep-alive in A1 and the dispatch reports
  // its transmit in A4, three cycles later, and that transmit lands in
  // last_tx one cycle after. The hold-off keeps the scanner stopped until
  // then, whatever the delay of ka_busy.
  localparam logic [2:0] HOLD_CYCLES = 3'd7;

  // ---------------------------------------------------------------------------
  // Tick and time
  // ---------------------------------------------------------------------------

  logic [15:0]          prescale_count;
  logic [15:0]          prescale_seen;
  logic                 prescale_end;
  logic                 restart;
  logic                 cancel;
  logic                 tick;

  // Every write restarts the count and cancels a tick in flight. A write of
  // 0 cancels nothing, because with 0 each of those ticks is also one of
  // the new count. prescale_seen is the register's value a cycle late, so it
  // resets to the register's own reset value: the first tick then comes
  // PRESCALE_RESET + 1 cycles after reset, as for any other value.
  assign prescale_end = (prescale_count == prescale_seen);
  assign restart      = prescale_wr;
  assign cancel       = prescale_wr & (prescale != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale_count <= '0;
      prescale_seen  <= PRESCALE_RESET;
      tick           <= 1'b0;
      time_now       <= '0;
    end else begin
      prescale_seen <= prescale;
      tick          <= prescale_end & !cancel;

      if (prescale_end | restart)
        prescale_count <= '0;
      else
        prescale_count <= prescale_count + 16'd1;

      if (tick & !cancel)
        time_now <= time_now + 28'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Last transmit times
  // ---------------------------------------------------------------------------

  logic                 tx_seen;
  logic [5:0]           tx_seen_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_seen      <= 1'b0;
      tx_seen_ctrl <= '0;
    end else begin
      tx_seen      <= tx_valid;
      tx_seen_ctrl <= tx_ctrl;
    end
  end

  // These flops have a load enable and no clock gate. Placement puts each
  // bit next to the scanner's read of that bit, so one controller's flops
  // spread over the east half of the staging row, and a gated leaf over
  // them routed to 768 ps of clock slew.
  for (genvar ctrl = 0; ctrl < 64; ctrl++) begin : g_last
    logic        load;
    logic [27:0] stamp;

    assign load = tx_seen & (tx_seen_ctrl == 6'(ctrl));

    always_ff @(posedge clk) begin
      if (!rst_n)
        stamp <= '0;
      else if (load)
        stamp <= time_now;
    end

    assign last_tx[ctrl] = stamp;
  end

  // ---------------------------------------------------------------------------
  // Admin queue table, one clock gate per controller
  // ---------------------------------------------------------------------------

  for (genvar ctrl = 0; ctrl < 64; ctrl++) begin : g_admin
    logic                 load;
    logic                 gclk;
    logic                 valid;
    logic [QI-1:0]        qid;

    // The gate opens during reset so that the synchronous reset can act.
    assign load = (adm_valid & (adm_ctrl == 6'(ctrl))) | !rst_n;

    sqs_icg u_icg (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        qid   <= '0;
      end else begin
        valid <= adm_enable;
        qid   <= adm_qid;
      end
    end

    assign adm_enable_q[ctrl] = valid;
    assign adm_qid_q[ctrl]    = qid;
  end

  // ---------------------------------------------------------------------------
  // Interval macro port
  // ---------------------------------------------------------------------------

  logic                 mem_ce;
  logic                 mem_we;
  logic [5:0]           mem_addr;
  logic [27:0]          mem_wdata;
  logic [27:0]          mem_rdata;
  logic [5:0]           scan_ptr;
  logic [2:0]           hold_count;
  logic                 scan_run;
  logic                 scan_go;
  logic                 ki_start;
  logic                 ki_issue;
  logic                 ki_return;
  logic                 ki_busy;
  logic                 raise;
  logic [5:0]           ctrl_5;

  assign ki_busy  = ki_issue | ki_return | ki_ack;
  assign ki_start = ki_req & !ki_busy;
  assign scan_run = !ka_req & (hold_count == 3'd0) & !ka_busy & !bist_mode;
  assign scan_go  = scan_run & !ki_start & !raise;

  // The scanner stops while a keep-alive is pending or in flight, and for
  // the one cycle that a register access takes the port. A raised request
  // cancels the visits behind it, so the scan goes on after it from the
  // controller that follows the raising one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce    <= 1'b0;
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
      scan_ptr  <= '0;
      ki_issue  <= 1'b0;
      ki_return <= 1'b0;
      ki_ack    <= 1'b0;
      ki_rdata  <= '0;
    end else begin
      mem_ce    <= ki_start | scan_go;
      mem_we    <= ki_start & ki_write;
      ki_issue  <= ki_start;
      ki_return <= ki_issue;
      ki_ack    <= ki_return;

      if (ki_start) begin
        mem_addr  <= ki_ctrl;
        mem_wdata <= ki_wdata;
      end else begin
        mem_addr  <= scan_ptr;
      end

      if (raise)
        scan_ptr <= ctrl_5 + 6'd1;
      else if (scan_go)
        scan_ptr <= scan_ptr + 6'd1;

      if (ki_return)
        ki_rdata <= mem_rdata;
    end
  end

  sqs_sram_ka u_interval (
    .clk       (clk),
    .ce        (mem_ce),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (mem_wdata),
    .rdata     (mem_rdata),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Scanner pipeline
  // ---------------------------------------------------------------------------

  // A visit is dropped when its controller transmits, or when its
  // controller's interval or admin entry is written, since what it read is
  // then stale. Visits of other controllers go on.
  logic                 interval_write;
  logic                 tx_hit_1;
  logic                 tx_hit_2;
  logic                 tx_hit_3;
  logic                 tx_hit_4;
  logic                 tx_hit_5;
  logic                 drop_1;
  logic                 drop_2;
  logic                 drop_3;
  logic                 drop_4;
  logic                 drop_5;

  logic                 visit_0;
  logic                 visit_1;
  logic [5:0]           ctrl_1;
  logic [63:0]          line_1;
  logic                 visit_2;
  logic [5:0]           ctrl_2;
  logic [27:0]          interval_2;
  logic [27:0]          last_2;
  logic                 admin_2;
  logic [QI-1:0]        qid_2;
  logic                 visit_3;
  logic [5:0]           ctrl_3;
  logic [14:0]          low_3;
  logic [13:0]          high_3;
  logic [26:0]          half_3;
  logic [QI-1:0]        qid_3;
  logic                 visit_4;
  logic [5:0]           ctrl_4;
  logic [27:0]          elapsed_4;
  logic [26:0]          half_4;
  logic [QI-1:0]        qid_4;
  logic                 due_5;
  logic [QI-1:0]        qid_5;

  logic [27:0]          last_pick;
  logic                 admin_pick;
  logic [QI-1:0]        qid_pick;

  assign interval_write = mem_ce & mem_we;

  assign tx_hit_1 = tx_seen & (tx_seen_ctrl == ctrl_1);
  assign tx_hit_2 = tx_seen & (tx_seen_ctrl == ctrl_2);
  assign tx_hit_3 = tx_seen & (tx_seen_ctrl == ctrl_3);
  assign tx_hit_4 = tx_seen & (tx_seen_ctrl == ctrl_4);
  assign tx_hit_5 = tx_seen & (tx_seen_ctrl == ctrl_5);

  assign drop_1 = tx_hit_1 | (interval_write & (mem_addr == ctrl_1)) | (adm_valid & (adm_ctrl == ctrl_1));
  assign drop_2 = tx_hit_2 | (interval_write & (mem_addr == ctrl_2)) | (adm_valid & (adm_ctrl == ctrl_2));
  assign drop_3 = tx_hit_3 | (interval_write & (mem_addr == ctrl_3)) | (adm_valid & (adm_ctrl == ctrl_3));
  assign drop_4 = tx_hit_4 | (interval_write & (mem_addr == ctrl_4)) | (adm_valid & (adm_ctrl == ctrl_4));
  assign drop_5 = tx_hit_5 | (interval_write & (mem_addr == ctrl_5)) | (adm_valid & (adm_ctrl == ctrl_5));

  always_comb begin
    last_pick  = '0;
    admin_pick = 1'b0;
    qid_pick   = '0;
    for (int ctrl = 0; ctrl < 64; ctrl++) begin
      last_pick  |= last_tx[ctrl] & {28{line_1[ctrl]}};
      admin_pick |= adm_enable_q[ctrl] & line_1[ctrl];
      qid_pick   |= adm_qid_q[ctrl] & {QI{line_1[ctrl]}};
    end
  end

  // valid bits, all cleared when a request is raised
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_0 <= 1'b0;
      visit_1 <= 1'b0;
      visit_2 <= 1'b0;
      visit_3 <= 1'b0;
      visit_4 <= 1'b0;
      due_5   <= 1'b0;
    end else begin
      visit_0 <= scan_go;
      visit_1 <= visit_0 & !raise;
      visit_2 <= visit_1 & !drop_1 & !raise;
      visit_3 <= visit_2 & !drop_2 & !raise & admin_2 & (interval_2 != 28'd0);
      visit_4 <= visit_3 & !drop_3 & !raise;
      due_5   <= visit_4 & !drop_4 & !raise & (elapsed_4 >= {1'b0, half_4});
    end
  end

  // The elapsed time is formed in two halves over two cycles to keep the
  // borrow chain short.
  always_ff @(posedge clk) begin
    ctrl_1 <= mem_addr;
    for (int ctrl = 0; ctrl < 64; ctrl++)
      line_1[ctrl] <= (mem_addr == 6'(ctrl));

    ctrl_2     <= ctrl_1;
    interval_2 <= mem_rdata;
    last_2     <= last_pick;
    admin_2    <= admin_pick;
    qid_2      <= qid_pick;

    ctrl_3     <= ctrl_2;
    low_3      <= {1'b0, time_now[13:0]} - {1'b0, last_2[13:0]};
    high_3     <= time_now[27:14] - last_2[27:14];
    half_3     <= interval_2[27:1];
    qid_3      <= qid_2;

    ctrl_4     <= ctrl_3;
    elapsed_4  <= {high_3 - {13'd0, low_3[14]}, low_3[13:0]};
    half_4     <= half_3;
    qid_4      <= qid_3;

    ctrl_5     <= ctrl_4;
    qid_5      <= qid_4;
  end

  // A register access passes the scanner's first stage in the ki_return
  // cycle, so the second stage holds its controller's line while ki_ack is
  // high.
  assign ki_last  = last_2;
  assign ki_admin = {admin_2, qid_2};

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  // A request ends when the arbiter takes it (ka_ack) or refuses it
  // (ka_refuse). No visit is in flight while it is held, so ka_qid stays
  // fixed and ka_req is low for at least one cycle between two requests.
  assign raise = due_5 & !drop_5 & !ka_req & (hold_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ka_req     <= 1'b0;
      ka_qid     <= '0;
      ka_event   <= 1'b0;
      hold_count <= '0;
    end else begin
      ka_event <= ka_ack;

      if (ka_ack | ka_refuse)
        ka_req <= 1'b0;
      else if (raise)
        ka_req <= 1'b1;

      if (raise)
        ka_qid <= qid_5;

      if (ka_ack)
        hold_count <= HOLD_CYCLES;
      else if (hold_count != 3'd0)
        hold_count <= hold_count - 3'd1;
    end
  end

endmodule
