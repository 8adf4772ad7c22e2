// -----------------------------------------------------------------------------
// sqs.sv
// Submission queue scheduler top level
// -----------------------------------------------------------------------------

module sqs #(parameter int QUEUES = 384) (
  input  logic         clk,
  input  logic         clk_csr,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         rst_csr_n,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         stg_tvalid,
  output logic         stg_tready,
  input  logic [127:0] stg_tdata,
  input  logic [9:0]   stg_tuser,
  output logic         rf_valid,
  output logic [9:0]   rf_qid,
  output logic         dsp_tvalid,
  input  logic         dsp_tready,
  output logic [127:0] dsp_tdata,
  output logic [25:0]  dsp_tuser,
  output logic         ka_valid,
  input  logic         ka_ready,
  output logic [5:0]   ka_ctrl,
  output logic [9:0]   ka_qid,
  output logic [7:0]   ka_tail,
  input  logic         cpl_tvalid,
  output logic         cpl_tready,
  input  logic [127:0] cpl_tdata,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [15:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [15:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int QI = $clog2(QUEUES);
  localparam int NB = QUEUES / 64;

  // Reset value of KA_PRESCALE (interface section 7.1). The keep-alive unit's
  // copy of the register resets to the same value.
  localparam logic [15:0] PRESCALE_RESET = 16'd899;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic [2:0] reset_pipe;
  logic       core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pipe <= 3'b000;
    end else begin
      reset_pipe <= {reset_pipe[1:0], 1'b1};
    end
  end

  assign core_rst_n = reset_pipe[2];

  // ---------------------------------------------------------------------------
  // Test modes
  // ---------------------------------------------------------------------------

  logic [1:0] test_mode;
  logic       scan_mode;
  logic       bist_mode;
  logic       scan_en_int;

  assign scan_mode   = (test_mode == 2'd1);
  assign bist_mode   = (test_mode == 2'd2);
  assign scan_en_int = scan_en & scan_mode;

  // Chain ends are connected by the scan stitcher after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  // configuration
  logic                   cfg_valid;
  logic [QI-1:0]          cfg_qid;
  logic                   cfg_enable;
  logic [1:0]             cfg_class;
  logic [7:0]             cfg_credits;
  logic [7:0]             weight_high;
  logic [7:0]             weight_medium;
  logic [7:0]             weight_low;

  // per-queue state
  logic [QUEUES-1:0]      q_enable;
  logic [QUEUES-1:0][1:0] q_class;
  logic [QUEUES-1:0][1:0] q_head_slot;
  logic [QUEUES-1:0][2:0] q_staged;
  logic [QUEUES-1:0][7:0] q_credits;

  // staging and picks
  logic [2:0]             stg_inc_valid;
  logic [2:0][QI-1:0]     stg_inc_qid;
  logic                   crd_valid;
  logic [QI-1:0]          crd_qid;
  logic [7:0]             crd_value;
  logic                   pick_allow;
  logic                   ka_req;
  logic [QI-1:0]          ka_req_qid;
  logic                   ka_ack;
  logic                   ka_refuse;
  logic                   ka_busy;
  logic                   win_valid;
  logic                   win_ka;
  logic [QUEUES-1:0]      win_onehot;
  logic [QI-1:0]          win_qid;
  logic [1:0]             win_head_slot;
  logic [NB-1:0]          rd_bank_sel;
  logic [7:0]             rd_row;
  logic [NB-1:0][127:0]   bank_rdata;
  logic                   tx_valid;
  logic [5:0]             tx_ctrl;

  // events and probe
  logic                   stg_drop;
  logic                   cpl_drop;
  logic                   cpl_event;
  logic                   dsp_event;
  logic                   ka_event;
  logic [QI-1:0]          probe_qid;
  logic                   stage_busy;
  logic                   dispatch_busy;
  logic                   probe_busy;

  // register access to macros and keep-alive state
  logic                   tb_req;
  logic                   tb_write;
  logic [QI-1:0]          tb_qid;
  logic [15:0]            tb_wdata;
  logic                   tb_ack;
  logic [15:0]            tb_rdata;
  logic                   hb_req;
  logic                   hb_write;
  logic [QI-1:0]          hb_qid;
  logic [15:0]            hb_wdata;
  logic                   hb_ack;
  logic [15:0]            hb_rdata;
  logic                   mp_req;
  logic                   mp_write;
  logic [QI-1:0]          mp_qid;
  logic [5:0]             mp_wdata;
  logic                   mp_ack;
  logic [5:0]             mp_rdata;
  logic                   ki_req;
  logic                   ki_write;
  logic [5:0]             ki_ctrl;
  logic [27:0]            ki_wdata;
  logic                   ki_ack;
  logic [27:0]            ki_rdata;
  logic                   adm_valid;
  logic [5:0]             adm_ctrl;
  logic                   adm_enable;
  logic [QI-1:0]          adm_qid;
  logic [63:0]            adm_enable_q;
  logic [63:0][QI-1:0]    adm_qid_q;
  logic [63:0][27:0]      last_tx;
  logic [27:0]            ki_last;
  logic [QI:0]            ki_admin;
  logic [15:0]            prescale;
  logic                   prescale_wr;
  logic [27:0]            time_now;

  // BIST
  logic                   bist_start_tck;
  logic                   bist_start;
  logic                   bist_rd;
  logic                   bist_wr;
  logic [7:0]             bist_addr;
  logic [1:0]             bist_bg;
  logic [NB-1:0]          stage_bist_fail;
  logic [1:0]             dispatch_bist_fail;
  logic                   cpl_bist_fail;
  logic                   ka_bist_fail;
  logic [11:0]            bist_fail;
  logic                   bist_done;
  logic                   bist_done_sync;
  logic                   bist_result;
  logic [3:0]             bist_fail_macro;
  logic [7:0]             bist_fail_addr;
  logic [3:0]             bist_fail_step;

  assign probe_busy = stage_busy | dispatch_busy;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  sqs_arb #(.QUEUES(QUEUES)) u_arb (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_qid       (cfg_qid),
    .cfg_enable    (cfg_enable),
    .cfg_class     (cfg_class),
    .cfg_credits   (cfg_credits),
    .weight_high   (weight_high),
    .weight_medium (weight_medium),
    .weight_low    (weight_low),
    .stg_inc_valid (stg_inc_valid),
    .stg_inc_qid   (stg_inc_qid),
    .crd_valid     (crd_valid),
    .crd_qid       (crd_qid),
    .crd_value     (crd_value),
    .pick_allow    (pick_allow),
    .ka_req        (ka_req),
    .ka_qid        (ka_req_qid),
    .ka_ack        (ka_ack),
    .ka_refuse     (ka_refuse),
    .win_valid     (win_valid),
    .win_ka        (win_ka),
    .win_onehot    (win_onehot),
    .win_qid       (win_qid),
    .win_head_slot (win_head_slot),
    .q_enable      (q_enable),
    .q_class       (q_class),
    .q_head_slot   (q_head_slot),
    .q_staged      (q_staged),
    .q_credits     (q_credits)
  );

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------

  sqs_stage #(.QUEUES(QUEUES)) u_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .stg_tvalid    (stg_tvalid),
    .stg_tready    (stg_tready),
    .stg_tdata     (stg_tdata),
    .stg_tuser     (stg_tuser),
    .q_enable      (q_enable),
    .q_head_slot   (q_head_slot),
    .q_staged      (q_staged),
    .stg_inc_valid (stg_inc_valid),
    .stg_inc_qid   (stg_inc_qid),
    .rd_bank_sel   (rd_bank_sel),
    .rd_row        (rd_row),
    .bank_rdata    (bank_rdata),
    .stg_drop      (stg_drop),
    .probe_qid     (probe_qid),
    .probe_busy    (stage_busy),
    .bist_mode     (bist_mode),
    .bist_rd       (bist_rd),
    .bist_wr       (bist_wr),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_fail     (stage_bist_fail),
    .test_en       (scan_en_int)
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  sqs_dispatch #(.QUEUES(QUEUES)) u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .win_valid   (win_valid),
    .win_ka      (win_ka),
    .win_qid       (win_qid),
    .win_head_slot (win_head_slot),
    .pick_allow  (pick_allow),
    .rd_bank_sel (rd_bank_sel),
    .rd_row      (rd_row),
    .bank_rdata  (bank_rdata),
    .dsp_tvalid  (dsp_tvalid),
    .dsp_tready  (dsp_tready),
    .dsp_tdata   (dsp_tdata),
    .dsp_tuser   (dsp_tuser),
    .ka_valid    (ka_valid),
    .ka_ready    (ka_ready),
    .ka_ctrl     (ka_ctrl),
    .ka_qid      (ka_qid),
    .ka_tail     (ka_tail),
    .rf_valid    (rf_valid),
    .rf_qid      (rf_qid),
    .tx_valid    (tx_valid),
    .tx_ctrl     (tx_ctrl),
    .ka_busy     (ka_busy),
    .dsp_event   (dsp_event),
    .tb_req      (tb_req),
    .tb_write    (tb_write),
    .tb_qid      (tb_qid),
    .tb_wdata    (tb_wdata),
    .tb_ack      (tb_ack),
    .tb_rdata    (tb_rdata),
    .mp_req      (mp_req),
    .mp_write    (mp_write),
    .mp_qid      (mp_qid),
    .mp_wdata    (mp_wdata),
    .mp_ack      (mp_ack),
    .mp_rdata    (mp_rdata),
    .probe_qid   (probe_qid),
    .probe_busy  (dispatch_busy),
    .bist_mode   (bist_mode),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_addr   (bist_addr),
    .bist_bg     (bist_bg),
    .bist_fail   (dispatch_bist_fail),
    .test_en     (scan_en_int)
  );

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  sqs_cpl #(.QUEUES(QUEUES)) u_cpl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cpl_tvalid (cpl_tvalid),
    .cpl_tready (cpl_tready),
    .cpl_tdata  (cpl_tdata),
    .q_enable   (q_enable),
    .q_credits  (q_credits),
    .win_valid  (win_valid),
    .win_qid    (win_qid),
    .crd_valid  (crd_valid),
    .crd_qid    (crd_qid),
    .crd_value  (crd_value),
    .cpl_event  (cpl_event),
    .cpl_drop   (cpl_drop),
    .hb_req     (hb_req),
    .hb_write   (hb_write),
    .hb_qid     (hb_qid),
    .hb_wdata   (hb_wdata),
    .hb_ack     (hb_ack),
    .hb_rdata   (hb_rdata),
    .bist_mode  (bist_mode),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (cpl_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Keep-alive
  // ---------------------------------------------------------------------------

  sqs_ka #(.QUEUES(QUEUES), .PRESCALE_RESET(PRESCALE_RESET)) u_ka (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en_int),
    .prescale     (prescale),
    .prescale_wr  (prescale_wr),
    .time_now     (time_now),
    .tx_valid     (tx_valid),
    .tx_ctrl      (tx_ctrl),
    .ka_busy      (ka_busy),
    .ka_req       (ka_req),
    .ka_qid       (ka_req_qid),
    .ka_ack       (ka_ack),
    .ka_refuse    (ka_refuse),
    .ka_event     (ka_event),
    .ki_req       (ki_req),
    .ki_write     (ki_write),
    .ki_ctrl      (ki_ctrl),
    .ki_wdata     (ki_wdata),
    .ki_ack       (ki_ack),
    .ki_rdata     (ki_rdata),
    .adm_valid    (adm_valid),
    .adm_ctrl     (adm_ctrl),
    .adm_enable   (adm_enable),
    .adm_qid      (adm_qid),
    .adm_enable_q (adm_enable_q),
    .adm_qid_q    (adm_qid_q),
    .last_tx      (last_tx),
    .bist_mode    (bist_mode),
    .bist_rd      (bist_rd),
    .bist_wr      (bist_wr),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_fail    (ka_bist_fail),
    .ki_last      (ki_last),
    .ki_admin     (ki_admin)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  sqs_csr #(.QUEUES(QUEUES), .PRESCALE_RESET(PRESCALE_RESET)) u_csr (
    .clk_csr       (clk_csr),
    .rst_csr_n     (rst_csr_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .cfg_valid     (cfg_valid),
    .cfg_qid       (cfg_qid),
    .cfg_enable    (cfg_enable),
    .cfg_class     (cfg_class),
    .cfg_credits   (cfg_credits),
    .weight_high   (weight_high),
    .weight_medium (weight_medium),
    .weight_low    (weight_low),
    .q_enable      (q_enable),
    .q_class       (q_class),
    .q_staged      (q_staged),
    .q_credits     (q_credits),
    .probe_qid     (probe_qid),
    .probe_busy    (probe_busy),
    .tb_req        (tb_req),
    .tb_write      (tb_write),
    .tb_qid        (tb_qid),
    .tb_wdata      (tb_wdata),
    .tb_ack        (tb_ack),
    .tb_rdata      (tb_rdata),
    .hb_req        (hb_req),
    .hb_write      (hb_write),
    .hb_qid        (hb_qid),
    .hb_wdata      (hb_wdata),
    .hb_ack        (hb_ack),
    .hb_rdata      (hb_rdata),
    .mp_req        (mp_req),
    .mp_write      (mp_write),
    .mp_qid        (mp_qid),
    .mp_wdata      (mp_wdata),
    .mp_ack        (mp_ack),
    .mp_rdata      (mp_rdata),
    .ki_req        (ki_req),
    .ki_write      (ki_write),
    .ki_ctrl       (ki_ctrl),
    .ki_wdata      (ki_wdata),
    .ki_ack        (ki_ack),
    .ki_rdata      (ki_rdata),
    .adm_valid     (adm_valid),
    .adm_ctrl      (adm_ctrl),
    .adm_enable    (adm_enable),
    .adm_qid       (adm_qid),
    .adm_enable_q  (adm_enable_q),
    .adm_qid_q     (adm_qid_q),
    .last_tx       (last_tx),
    .prescale      (prescale),
    .prescale_wr   (prescale_wr),
    .time_now      (time_now),
    .stg_drop      (stg_drop),
    .cpl_drop      (cpl_drop),
    .cpl_event     (cpl_event),
    .dsp_event     (dsp_event),
    .ka_event      (ka_event),
    .ki_last       (ki_last),
    .ki_admin      (ki_admin)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  sqs_sync #(.WIDTH(1), .STAGES(2)) u_bist_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bist_start_tck),
    .q     (bist_start)
  );

  // fail vector by macro id, missing staging banks read as passing
  always_comb begin
    bist_fail         = '0;
    bist_fail[NB-1:0] = stage_bist_fail;
    bist_fail[8]      = dispatch_bist_fail[0];
    bist_fail[9]      = cpl_bist_fail;
    bist_fail[10]     = dispatch_bist_fail[1];
    bist_fail[11]     = ka_bist_fail;
  end

  sqs_bist u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_mode  (bist_mode),
    .start      (bist_start),
    .bist_rd    (bist_rd),
    .bist_wr    (bist_wr),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail),
    .done       (bist_done),
    .tap_done   (bist_done_sync),
    .fail       (bist_result),
    .fail_macro (bist_fail_macro),
    .fail_addr  (bist_fail_addr),
    .fail_step  (bist_fail_step)
  );

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  sqs_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .bist_start      (bist_start_tck),
    .bist_done       (bist_done),
    .bist_done_sync  (bist_done_sync),
    .bist_fail       (bist_result),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .bist_fail_step  (bist_fail_step)
  );

endmodule
