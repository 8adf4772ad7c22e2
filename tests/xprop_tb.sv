// -----------------------------------------------------------------------------
// xprop_tb.sv
// Unknown control outputs after reset, four-state
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  reg           clk         = 1'b0;
  reg           clk_csr     = 1'b0;
  reg           tck         = 1'b0;
  integer       cycle       = 0;
  integer       errors      = 0;

  always begin
    #0.555;
    clk     = 1'b1;
    clk_csr = ~clk_csr;
    #0.556;
    clk     = 1'b0;
  end

  initial begin
    #7.3;
    forever
      #20.0 tck = ~tck;
  end

  reg           rst_n       = 1'b0;
  reg           rst_csr_n   = 1'b0;
  reg           trst_n      = 1'b1;
  reg           tms         = 1'b1;
  reg           tdi         = 1'b0;
  wire          tdo;
  reg           stg_tvalid  = 1'b0;
  wire          stg_tready;
  reg  [127:0]  stg_tdata   = 128'h0;
  reg  [9:0]    stg_tuser   = 10'h0;
  wire          rf_valid;
  wire [9:0]    rf_qid;
  wire          dsp_tvalid;
  reg           dsp_tready  = 1'b1;
  wire [127:0]  dsp_tdata;
  wire [25:0]   dsp_tuser;
  wire          ka_valid;
  reg           ka_ready    = 1'b1;
  wire [5:0]    ka_ctrl;
  wire [9:0]    ka_qid;
  wire [7:0]    ka_tail;
  reg           cpl_tvalid  = 1'b0;
  wire          cpl_tready;
  reg  [127:0]  cpl_tdata   = 128'h0;
  reg           csr_awvalid = 1'b0;
  wire          csr_awready;
  reg  [15:0]   csr_awaddr  = 16'h0;
  reg           csr_wvalid  = 1'b0;
  wire          csr_wready;
  reg  [31:0]   csr_wdata   = 32'h0;
  wire          csr_bvalid;
  wire [1:0]    csr_bresp;
  reg           csr_arvalid = 1'b0;
  wire          csr_arready;
  reg  [15:0]   csr_araddr  = 16'h0;
  wire          csr_rvalid;
  wire [31:0]   csr_rdata;
  wire [1:0]    csr_rresp;
  wire [15:0]   scan_out;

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
  // Checks
  // ==========================================================================

  // The core reset acts on the fifth edge that samples rst_n low, the bridge
  // reset on the second clk_csr edge, and trst_n at once.
  integer core_low  = 0;
  integer dispatches = 0;
  integer keepalives = 0;
  integer csr_low   = 0;
  reg     core_armed = 1'b0;
  reg     csr_armed  = 1'b0;
  reg     tap_armed  = 1'b0;

  task report(input [8*40-1:0] name);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s is unknown", cycle, name);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_low = core_low + 1;
      if (core_low >= 5)
        core_armed = 1'b1;
    end else
      core_low = 0;
    if (dsp_tvalid === 1'b1)
      dispatches = dispatches + 1;
    if (ka_valid === 1'b1)
      keepalives = keepalives + 1;
    if (core_armed) begin
      if ($isunknown(stg_tready)) report("stg_tready");
      if ($isunknown(cpl_tready)) report("cpl_tready");
      if ($isunknown(dsp_tvalid)) report("dsp_tvalid");
      if ($isunknown(ka_valid))   report("ka_valid");
      if ($isunknown(rf_valid))   report("rf_valid");
    end
  end

  always @(posedge clk_csr) begin
    if (!rst_csr_n) begin
      csr_low = csr_low + 1;
      if (csr_low >= 2)
        csr_armed = 1'b1;
    end else
      csr_low = 0;
    if (csr_armed && core_armed) begin
      if ($isunknown(csr_awready)) report("csr_awready");
      if ($isunknown(csr_wready))  report("csr_wready");
      if ($isunknown(csr_arready)) report("csr_arready");
      if ($isunknown(csr_bvalid))  report("csr_bvalid");
      if ($isunknown(csr_rvalid))  report("csr_rvalid");
      if (csr_bvalid === 1'b1 && $isunknown(csr_bresp)) report("csr_bresp");
      if (csr_rvalid === 1'b1 && $isunknown(csr_rresp)) report("csr_rresp");
    end
  end

  initial begin
    #1.1;
    tap_armed = 1'b1;
  end

  always @(posedge tck or negedge tck)
    if (tap_armed && $isunknown(tdo))
      report("tdo");

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task drive_point;
    begin
      @(negedge clk);
      while (clk_csr)
        @(negedge clk);
    end
  endtask

  task csr_write(input [15:0] address, input [31:0] data);
    integer waited;
    begin
      drive_point;
      csr_awvalid = 1'b1;
      csr_awaddr  = address;
      csr_wvalid  = 1'b1;
      csr_wdata   = data;
      waited = 0;
      while ((csr_awvalid || csr_wvalid) && waited < 100) begin
        @(posedge clk_csr);
        #0.1;
        if (csr_awready === 1'b1)
          csr_awvalid = 1'b0;
        if (csr_wready === 1'b1)
          csr_wvalid = 1'b0;
        waited = waited + 1;
      end
      csr_awvalid = 1'b0;
      csr_wvalid  = 1'b0;
      while (csr_bvalid !== 1'b1 && waited < 200) begin
        @(posedge clk_csr);
        waited = waited + 1;
      end
    end
  endtask

  task csr_read(input [15:0] address);
    integer waited;
    begin
      drive_point;
      csr_arvalid = 1'b1;
      csr_araddr  = address;
      waited = 0;
      while (csr_arvalid && waited < 100) begin
        @(posedge clk_csr);
        #0.1;
        if (csr_arready === 1'b1)
          csr_arvalid = 1'b0;
        waited = waited + 1;
      end
      csr_arvalid = 1'b0;
      while (csr_rvalid !== 1'b1 && waited < 200) begin
        @(posedge clk_csr);
        waited = waited + 1;
      end
    end
  endtask

  task stage(input [9:0] qid, input [31:0] tag);
    integer waited;
    begin
      @(negedge clk);
      stg_tvalid = 1'b1;
      stg_tuser  = qid;
      stg_tdata  = {tag, ~tag, tag, 22'h0, qid};
      waited = 0;
      @(posedge clk);
      while (stg_tready !== 1'b1 && waited < 100) begin
        @(posedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
      stg_tvalid = 1'b0;
    end
  endtask

  task complete(input [15:0] qid, input [15:0] head);
    integer waited;
    begin
      @(negedge clk);
      cpl_tvalid = 1'b1;
      cpl_tdata  = {32'h0, qid, head, 64'h0};
      waited = 0;
      @(posedge clk);
      while (cpl_tready !== 1'b1 && waited < 100) begin
        @(posedge clk);
        waited = waited + 1;
      end
      @(negedge clk);
      cpl_tvalid = 1'b0;
    end
  endtask

  task tap_step(input tms_value, input tdi_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
    end
  endtask

  integer i;

  // trst_n falls after time 0, so that the asynchronous reset sees an edge.
  initial begin
    #1.0;
    trst_n = 1'b0;
    repeat (3)
      @(posedge tck);
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    rst_csr_n = 1'b1;
    @(negedge tck);
    trst_n    = 1'b1;
    repeat (12)
      @(posedge clk);

    // one queue with traffic
    csr_read(16'h0000);
    csr_write(16'h4034, 32'h0000_0703);
    csr_write(16'h4038, 32'h0000_0703);
    csr_write(16'h403C, 32'h0000_0005);
    csr_write(16'h4030, 32'h0000_0003);
    csr_write(16'h0014, 32'h0000_0001);
    csr_write(16'h0410, 32'h0000_0010);
    csr_write(16'h0414, 32'h8000_0003);
    for (i = 0; i < 6; i = i + 1)
      stage(10'd3, i);
    stage(10'd600, 32'hFF);
    repeat (30)
      @(posedge clk);
    complete(16'd3, 16'd6);
    complete(16'd999, 16'd0);
    csr_read(16'h4030);
    csr_read(16'h0028);

    // TAP: IDCODE out, then MODE
    for (i = 0; i < 6; i = i + 1)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    for (i = 0; i < 32; i = i + 1)
      tap_step(i == 31, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    // resets alone in mid-run
    @(negedge clk);
    rst_csr_n = 1'b0;
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    rst_csr_n = 1'b1;
    for (i = 0; i < 4; i = i + 1)
      stage(10'd3, 100 + i);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk);
    csr_read(16'h0008);
    repeat (200)
      @(posedge clk);

    $display("xprop: %0d cycles checked, %0d dispatch and %0d keep-alive cycles", cycle, dispatches, keepalives);
    if (dispatches == 0 || keepalives == 0) begin
      $display("ERROR: the traffic never reached dsp_ and ka_");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL (%0d unknown values)", errors);
    $finish;
  end

endmodule
