// -----------------------------------------------------------------------------
// queues_tb.sv
// Short test of the block at one queue count
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module queues_tb;

  import sqs_ref::*;

  parameter int QUEUES = 512;

  localparam int NB = QUEUES / 64;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         clk_csr     = 1'b0;
  logic         tck         = 1'b0;
  longint       cycle       = 0;

  initial
    forever begin
      #(0.555);
      clk     = 1'b1;
      clk_csr = ~clk_csr;
      #(0.556);
      clk     = 1'b0;
    end

  initial begin
    #(7.3);
    forever
      #(20.0) tck = ~tck;
  end

  logic         rst_n       = 1'b0;
  logic         rst_csr_n   = 1'b0;
  logic         trst_n      = 1'b0;
  logic         tdo;
  logic         stg_tvalid  = 1'b0;
  logic         stg_tready;
  logic [127:0] stg_tdata   = '0;
  logic [9:0]   stg_tuser   = '0;
  logic         rf_valid;
  logic [9:0]   rf_qid;
  logic         dsp_tvalid;
  logic         dsp_tready  = 1'b1;
  logic [127:0] dsp_tdata;
  logic [25:0]  dsp_tuser;
  logic         ka_valid;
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
  logic         csr_bvalid;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [15:0]  csr_araddr  = '0;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic [15:0]  scan_out;

  sqs #(.QUEUES(QUEUES)) dut (
    .clk         (clk),
    .clk_csr     (clk_csr),
    .tck         (tck),
    .rst_n       (rst_n),
    .rst_csr_n   (rst_csr_n),
    .trst_n      (trst_n),
    .tms         (1'b1),
    .tdi         (1'b0),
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
    .ka_ready    (1'b1),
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
    .csr_wstrb   (4'b1111),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b1),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Model and monitor
  // ==========================================================================

  sqs_model     model;
  int           errors   = 0;
  bit           started  = 1'b0;
  longint       sequence_number = 0;
  logic [127:0] completions[$];
  longint       last_activity = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (started) begin
      model.now = cycle;
      if (rf_valid)
        model.refill(int'(rf_qid));
      if (dsp_tvalid && dsp_tready) begin
        model.dispatch(int'(dsp_tuser[9:0]), int'(dsp_tuser[15:10]), int'(dsp_tuser[17:16]),
                       int'(dsp_tuser[25:18]), dsp_tdata);
        completions.push_back(make_completion(int'(dsp_tuser[9:0]), int'(dsp_tuser[25:18])));
        last_activity = cycle;
      end
      if (ka_valid)
        fail("keep-alive without an admin queue");
      if (stg_tvalid && stg_tready) begin
        model.stage(int'(stg_tuser), stg_tdata);
        last_activity = cycle;
      end
      if (cpl_tvalid && cpl_tready) begin
        void'(model.completion(cpl_tdata));
        last_activity = cycle;
      end
    end
  end

  function automatic logic [127:0] make_completion(int qid, int entry);
    logic [127:0] value;
    value = '0;
    value[79:64] = 16'((entry + 1) % (model.queue[qid].head_limit + 1));
    value[95:80] = 16'(qid);
    return value;
  endfunction

  // completion master
  logic cpl_tready_seen = 1'b0;

  always @(posedge clk)
    cpl_tready_seen = cpl_tready;

  always @(negedge clk) begin
    if (cpl_tvalid && cpl_tready_seen)
      cpl_tvalid = 1'b0;
    if (!cpl_tvalid && completions.size() > 0) begin
      cpl_tvalid = 1'b1;
      cpl_tdata  = completions.pop_front();
    end
  end

  // ==========================================================================
  // Register and staging access
  // ==========================================================================

  task automatic drive_point();
    do
      @(negedge clk);
    while (clk_csr);
  endtask

  task automatic axi_write(input int address, input logic [31:0] data, output int resp);
    bit aw_done;
    bit w_done;
    int waited;
    drive_point();
    csr_awvalid = 1'b1;
    csr_awaddr  = 16'(address);
    csr_wvalid  = 1'b1;
    csr_wdata   = data;
    aw_done = 1'b0;
    w_done  = 1'b0;
    waited  = 0;
    resp    = -1;
    while (!(aw_done && w_done) && waited < 200) begin
      @(posedge clk_csr);
      aw_done |= csr_awready;
      w_done  |= csr_wready;
      drive_point();
      if (aw_done)
        csr_awvalid = 1'b0;
      if (w_done)
        csr_wvalid = 1'b0;
      waited++;
    end
    do begin
      @(posedge clk_csr);
      waited++;
    end while (!csr_bvalid && waited < 400);
    if (csr_bvalid)
      resp = int'(csr_bresp);
    else
      fail($sformatf("write 0x%04x not answered", address));
  endtask

  task automatic axi_read(input int address, output logic [31:0] data, output int resp);
    int waited;
    drive_point();
    csr_arvalid = 1'b1;
    csr_araddr  = 16'(address);
    waited = 0;
    resp   = -1;
    data   = '0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (!csr_arready && waited < 200);
    drive_point();
    csr_arvalid = 1'b0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (!csr_rvalid && waited < 400);
    if (csr_rvalid) begin
      resp = int'(csr_rresp);
      data = csr_rdata;
    end else
      fail($sformatf("read 0x%04x not answered", address));
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    int resp;
    model.write_begin(address);
    axi_write(address, data, resp);
    model.write_apply(address, data, 4'b1111, resp);
  endtask

  task automatic reg_check(input int address);
    logic [31:0] data;
    int          resp;
    axi_read(address, data, resp);
    model.read_check(address, data, resp, 1'b1);
  endtask

  task automatic stage(input int qid);
    drive_point();
    stg_tvalid = 1'b1;
    stg_tuser  = 10'(qid);
    stg_tdata  = {$urandom, $urandom, 22'($urandom), 10'(qid), 32'(sequence_number)};
    sequence_number++;
    do
      @(posedge clk);
    while (!stg_tready);
    @(negedge clk);
    stg_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] data;
    int          resp;
    int          probes[$];
    int          qid;

    repeat (20)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_csr_n = 1'b1;
    trst_n = 1'b1;
    repeat (12)
      @(posedge clk);

    // queue count at the registers
    axi_read(ADDR_CONFIG, data, resp);
    if (resp != 0 || data !== {8'h0, 8'(NB), 16'(QUEUES)})
      fail($sformatf("CONFIG reads 0x%08x at %0d queues", data, QUEUES));
    model = new(QUEUES);
    model.now = cycle;
    started = 1'b1;

    // queues at both ends of every group boundary that wraps the bank map
    probes.push_back(0);
    probes.push_back(63);
    probes.push_back(64);
    probes.push_back(QUEUES / 2 + 7);
    probes.push_back(QUEUES - 64);
    probes.push_back(QUEUES - 63);
    probes.push_back(QUEUES - 1);
    foreach (probes[i]) begin
      qid = probes[i];
      reg_write(ADDR_QUEUE_BASE + 16 * qid + 4, {16'h0, 8'd7, 8'd3});
      reg_write(ADDR_QUEUE_BASE + 16 * qid + 8, {16'h0, 8'd7, 8'd3});
      reg_write(ADDR_QUEUE_BASE + 16 * qid + 12, 32'(qid % 64));
      reg_write(ADDR_QUEUE_BASE + 16 * qid, {29'h0, 2'(i % 4), 1'b1});
    end

    // every slot of every probe twice, so each reaches all four of its banks
    for (int round = 0; round < 3; round++)
      foreach (probes[i])
        for (int k = 0; k < 4; k++) begin
          while (!model.can_stage(probes[i]))
            @(posedge clk);
          stage(probes[i]);
        end

    // absent queues
    stage(QUEUES);
    if (QUEUES + 5 < 1024)
      stage(QUEUES + 5);
    stage(1023);

    // drain and compare
    while (cycle - last_activity < 100 || completions.size() > 0)
      @(posedge clk);
    model.drained_check();
    reg_check(ADDR_STG_DROP);
    reg_check(ADDR_DSP_COUNT);
    reg_check(ADDR_CPL_COUNT);
    reg_check(ADDR_CPL_DROP);
    foreach (probes[i]) begin
      reg_check(ADDR_QUEUE_BASE + 16 * probes[i]);
      reg_check(ADDR_QUEUE_BASE + 16 * probes[i] + 4);
      if (model.queue[probes[i]].dispatches != 12)
        fail($sformatf("queue %0d dispatched %0d commands, expected 12", probes[i], model.queue[probes[i]].dispatches));
    end
    reg_check(ADDR_QUEUE_BASE + 16 * QUEUES);

    $display("queues %0d: %0d cycles, %0d dispatches", QUEUES, cycle, model.dsp_count);
    if (errors + model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors + model.errors);
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
