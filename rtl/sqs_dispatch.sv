// -----------------------------------------------------------------------------
// sqs_dispatch.sv
// Descriptor read, tail update and output FIFO
// -----------------------------------------------------------------------------

module sqs_dispatch #(parameter int QUEUES = 512, localparam int QI = $clog2(QUEUES), localparam int NB = QUEUES / 64) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       win_valid,
  input  logic                       win_ka,
  input  logic [QI-1:0]              win_qid,
  input  logic [1:0]                 win_head_slot,
  output logic                       pick_allow,
  output logic [NB-1:0]              rd_bank_sel,
  output logic [7:0]                 rd_row,
  input  logic [NB-1:0][127:0]       bank_rdata,
  output logic                       dsp_tvalid,
  input  logic                       dsp_tready,
  output logic [127:0]               dsp_tdata,
  output logic [25:0]                dsp_tuser,
  output logic                       ka_valid,
  input  logic                       ka_ready,
  output logic [5:0]                 ka_ctrl,
  output logic [9:0]                 ka_qid,
  output logic [7:0]                 ka_tail,
  output logic                       rf_valid,
  output logic [9:0]                 rf_qid,
  output logic                       tx_valid,
  output logic [5:0]                 tx_ctrl,
  output logic                       ka_busy,
  output logic                       dsp_event,
  input  logic                       tb_req,
  input  logic                       tb_write,
  input  logic [QI-1:0]              tb_qid,
  input  logic [15:0]                tb_wdata,
  output logic                       tb_ack,
  output logic [15:0]                tb_rdata,
  input  logic                       mp_req,
  input  logic                       mp_write,
  input  logic [QI-1:0]              mp_qid,
  input  logic [5:0]                 mp_wdata,
  output logic                       mp_ack,
  output logic [5:0]                 mp_rdata,
  input  logic [QI-1:0]              probe_qid,
  output logic                       probe_busy,
  input  logic                       bist_mode,
  input  logic                       bist_rd,
  input  logic                       bist_wr,
  input  logic [7:0]                 bist_addr,
  input  logic [1:0]                 bist_bg,
  output logic [1:0]                 bist_fail,
  input  logic                       test_en
);

  localparam int FIFO_DEPTH = 8;
  localparam int STORE      = FIFO_DEPTH - 1;

  // register access kinds
  localparam logic [1:0] ACCESS_NONE      = 2'd0;
  localparam logic [1:0] ACCESS_TAIL      = 2'd1;
  localparam logic [1:0] ACCESS_MAP_READ  = 2'd2;
  localparam logic [1:0] ACCESS_MAP_WRITE = 2'd3;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // A1
  logic [QI-1:0]        pick_qid;
  logic [1:0]           pick_slot;
  logic [2:0]           pick_bank;
  logic [NB-1:0]        pick_bank_onehot;

  // A2
  logic                 a2_valid;
  logic                 a2_ka;
  logic [QI-1:0]        a2_qid;
  logic [1:0]           a2_slot;
  logic                 tail_ren;
  logic [6:0]           tail_raddr;
  logic                 map_ce;
  logic                 map_we;
  logic [7:0]           map_addr;
  logic [31:0]          map_wdata;

  // A3
  logic                 a3_valid;
  logic                 a3_ka;
  logic [QI-1:0]        a3_qid;
  logic [1:0]           a3_slot;
  logic [NB-1:0]        a3_bank;
  logic                 a3_forward_a4;
  logic                 a3_forward_last;
  logic [63:0]          tail_rdata;
  logic [31:0]          map_rdata;
  logic [15:0]          tail_lane;
  logic [7:0]           tail_limit;
  logic [7:0]           tail_entry;
  logic [7:0]           tail_advanced;
  logic [7:0]           raw_advanced;
  logic [7:0]           a4_advanced;
  logic [7:0]           last_advanced;
  logic [5:0]           map_ctrl;
  logic [127:0]         descriptor;

  // A4
  logic                 a4_valid;
  logic                 a4_ka;
  logic [QI-1:0]        a4_qid;
  logic [1:0]           a4_slot;
  logic [127:0]         a4_data;
  logic [7:0]           a4_entry;
  logic [7:0]           a4_next;
  logic [7:0]           a4_limit;
  logic [5:0]           a4_ctrl;
  logic                 a4_push;

  // tail bank write
  logic                 tail_wen;
  logic [6:0]           tail_waddr;
  logic [15:0]          tail_wlane;
  logic [3:0]           tail_wsel;
  logic                 tail_wfull;
  logic [63:0]          tail_wdata;
  logic [63:0]          tail_wmask;
  logic [7:0]           last_tail;
  logic [7:0]           last_limit;

  // register access
  logic                 access_active;
  logic                 access_start;
  logic [1:0]           access_kind;
  logic                 access_again;
  logic [1:0]           token0;
  logic [1:0]           token1;
  logic [1:0]           token2;
  logic [1:0]           token3;
  logic [31:0]          map_merged;

  // output FIFO
  logic [STORE-1:0]             store_valid;
  logic [STORE-1:0][127:0]      store_data;
  logic [STORE-1:0][25:0]       store_user;
  logic [2:0]                   store_read;
  logic [2:0]                   head_index;
  logic [STORE-1:0]             store_write;
  logic [3:0]                   store_count;
  logic                         head_load;
  logic                         store_pop;
  logic                         store_push;
  logic [25:0]                  push_user;
  logic [3:0]                   occupancy;
  logic [2:0]                   in_flight;
  logic                         room;
  logic [QI-1:0]                store_word;

  // ---------------------------------------------------------------------------
  // A1 winner decode
  // ---------------------------------------------------------------------------

  assign pick_qid  = win_qid;
  assign pick_slot = win_head_slot;

  assign pick_bank = 3'((4'(pick_qid[QI-1:6]) + 4'(pick_slot)) % 4'(NB));

  always_comb begin
    pick_bank_onehot = '0;
    pick_bank_onehot[pick_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid    <= 1'b0;
      a2_ka       <= 1'b0;
      rd_bank_sel <= '0;
      tail_ren    <= 1'b0;
      map_ce      <= 1'b0;
      map_we      <= 1'b0;
    end else begin
      a2_valid    <= win_valid;
      a2_ka       <= win_valid & win_ka;
      rd_bank_sel <= (win_valid & !win_ka) ? pick_bank_onehot : '0;
      tail_ren    <= win_valid | (token1 == ACCESS_TAIL);
      map_ce      <= win_valid | (token1 == ACCESS_MAP_READ) | (token1 == ACCESS_MAP_WRITE);
      map_we      <= (token1 == ACCESS_MAP_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    a2_qid     <= pick_qid;
    a2_slot    <= pick_slot;
    rd_row     <= {pick_qid[5:0], pick_slot};
    tail_raddr <= (token1 == ACCESS_TAIL) ? tb_qid[QI-1:2] : pick_qid[QI-1:2];
    map_addr   <= (token1 == ACCESS_NONE) ? pick_qid[QI-1:1] : mp_qid[QI-1:1];
    map_wdata  <= map_merged;
  end

  // ---------------------------------------------------------------------------
  // A2 macro reads
  // ---------------------------------------------------------------------------

  sqs_sram_ctx u_tail_bank (
    .clk       (clk),
    .ren       (tail_ren),
    .raddr     (tail_raddr),
    .rdata     (tail_rdata),
    .wen       (tail_wen),
    .waddr     (tail_waddr),
    .wdata     (tail_wdata),
    .wmask     (tail_wmask),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[0])
  );

  sqs_sram_map u_map (
    .clk       (clk),
    .ce        (map_ce),
    .we        (map_we),
    .addr      (map_addr),
    .wdata     (map_wdata),
    .rdata     (map_rdata),
    .bist_mode (bist_mode),
    .bist_rd   (bist_rd),
    .bist_wr   (bist_wr),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail[1])
  );

  // The tail read of the next pick is taken at the edge of the A4 write and
  // returns the old word, so it is forwarded from A4 and from the last write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid        <= 1'b0;
      a3_ka           <= 1'b0;
      a3_forward_a4   <= 1'b0;
      a3_forward_last <= 1'b0;
    end else begin
      a3_valid        <= a2_valid;
      a3_ka           <= a2_ka;
      a3_forward_a4   <= a2_valid & a3_valid & (a3_qid == a2_qid);
      a3_forward_last <= a2_valid & a4_valid & (a4_qid == a2_qid);
    end
  end

  always_ff @(posedge clk) begin
    a3_qid  <= a2_qid;
    a3_slot <= a2_slot;
    a3_bank <= rd_bank_sel;
  end

  // ---------------------------------------------------------------------------
  // A3 descriptor, tail and controller
  // ---------------------------------------------------------------------------

  // Bank pairs face each other across a channel of the staging row. Each
  // pair's read data are selected in its channel and joined to the data of
  // the pairs west of it there, so one 128-bit bus runs east over each bank
  // instead of one per bank. The kept nets stop synthesis from rebuilding
  // the chain as one wide select at the east end.
  localparam int PAIRS = (NB + 1) / 2;

  (* keep *) logic [PAIRS-1:0][127:0] pair_data;
  (* keep *) logic [PAIRS-1:0][127:0] pair_chain;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_data[pair] = {128{a3_bank[2*pair]}} & bank_rdata[2*pair];
      if (2 * pair + 1 < NB)
        pair_data[pair] = pair_data[pair] | ({128{a3_bank[2*pair+1]}} & bank_rdata[2*pair+1]);
    end
    pair_chain[0] = pair_data[0];
    for (int pair = 1; pair < PAIRS; pair++)
      pair_chain[pair] = pair_chain[pair-1] | pair_data[pair];
  end

  assign descriptor = pair_chain[PAIRS-1];

  assign tail_lane  = tail_rdata[16*a3_qid[1:0] +: 16];
  assign tail_limit = tail_lane[15:8];
  assign map_ctrl   = a3_qid[0] ? map_rdata[21:16] : map_rdata[5:0];

  // queue size is limit + 1, so the tail wraps after the limit
  assign raw_advanced  = (tail_lane[7:0] >= tail_limit) ? 8'd0 : tail_lane[7:0] + 8'd1;
  assign a4_advanced   = (a4_next >= a4_limit) ? 8'd0 : a4_next + 8'd1;
  assign last_advanced = (last_tail >= last_limit) ? 8'd0 : last_tail + 8'd1;

  always_comb begin
    if (a3_forward_a4) begin
      tail_entry    = a4_next;
      tail_advanced = a4_advanced;
    end else if (a3_forward_last) begin
      tail_entry    = last_tail;
      tail_advanced = last_advanced;
    end else begin
      tail_entry    = tail_lane[7:0];
      tail_advanced = raw_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a4_valid <= 1'b0;
      a4_ka    <= 1'b0;
      rf_valid <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
      a4_ka    <= a3_ka;
      rf_valid <= a3_valid & !a3_ka;
    end
  end

  always_ff @(posedge clk) begin
    a4_qid   <= a3_qid;
    a4_slot  <= a3_slot;
    a4_data  <= descriptor;
    a4_entry <= tail_entry;
    a4_next  <= tail_advanced;
    a4_limit <= tail_limit;
    a4_ctrl  <= map_ctrl;
    rf_qid   <= 10'(a3_qid);
  end

  // tail bank write register, picks write the tail byte only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_wen <= 1'b0;
    end else begin
      tail_wen <= a3_valid | ((token3 == ACCESS_TAIL) & tb_write);
    end
  end

  always_ff @(posedge clk) begin
    if (token3 == ACCESS_TAIL) begin
      tail_waddr <= tb_qid[QI-1:2];
      tail_wlane <= tb_wdata;
      tail_wsel  <= 4'b0001 << tb_qid[1:0];
      tail_wfull <= 1'b1;
    end else begin
      tail_waddr <= a3_qid[QI-1:2];
      tail_wlane <= {tail_limit, tail_advanced};
      tail_wsel  <= 4'b0001 << a3_qid[1:0];
      tail_wfull <= 1'b0;
    end
  end

  assign tail_wdata = {4{tail_wlane}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tail_wmask[16*lane +: 8]     = {8{tail_wsel[lane]}};
      tail_wmask[16*lane + 8 +: 8] = {8{tail_wsel[lane] & tail_wfull}};
    end
  end

  always_ff @(posedge clk) begin
    last_tail  <= a4_next;
    last_limit <= a4_limit;
  end

  // ---------------------------------------------------------------------------
  // A4 outputs
  // ---------------------------------------------------------------------------

  assign tx_valid   = a4_valid;
  assign tx_ctrl    = a4_ctrl;
  assign a4_push    = a4_valid & !a4_ka;
  assign dsp_event  = a4_push;
  assign push_user  = {a4_entry, a4_slot, a4_ctrl, 10'(a4_qid)};

  // keep-alive register, one keep-alive in flight at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ka_valid <= 1'b0;
    end else if (!ka_valid || ka_ready) begin
      ka_valid <= a4_valid & a4_ka;
    end
  end

  always_ff @(posedge clk) begin
    if (!ka_valid || ka_ready) begin
      ka_ctrl <= a4_ctrl;
      ka_qid  <= 10'(a4_qid);
      ka_tail <= a4_entry;
    end
  end

  assign ka_busy = (win_valid & win_ka) | a2_ka | a3_ka | a4_ka | ka_valid;

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  // The head is the port register and dsp_tready loads it directly.
  assign head_load  = !dsp_tvalid | dsp_tready;
  assign store_pop  = head_load & (store_count != 4'd0);
  assign store_push = a4_push & !(head_load & (store_count == 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_tvalid <= 1'b0;
    end else if (head_load) begin
      dsp_tvalid <= (store_count != 4'd0) | a4_push;
    end
  end

  // A read pointer past the last entry is reached only by a scan load. It
  // reads the last entry, so that capture has a defined result.
  assign head_index = (store_read < 3'(STORE)) ? store_read : 3'(STORE - 1);

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (store_count != 4'd0) begin
        dsp_tdata <= store_data[head_index];
        dsp_tuser <= store_user[head_index];
      end else begin
        dsp_tdata <= a4_data;
        dsp_tuser <= push_user;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read  <= '0;
      store_write <= STORE'(1);
      store_count <= '0;
      store_valid <= '0;
    end else begin
      if (store_pop)
        store_read <= (store_read == 3'(STORE - 1)) ? 3'd0 : store_read + 3'd1;
      if (store_push)
        store_write <= {store_write[STORE-2:0], store_write[STORE-1]};
      store_count <= store_count + 4'(store_push) - 4'(store_pop);
      for (int entry = 0; entry < STORE; entry++) begin
        if (store_push && store_write[entry])
          store_valid[entry] <= 1'b1;
        else if (store_pop && store_read == 3'(entry))
          store_valid[entry] <= 1'b0;
      end
    end
  end

  // one clock gate per entry in place of a load mux per flop
  for (genvar entry = 0; entry < STORE; entry++) begin : g_store
    logic                 gclk;
    logic [127:0]         data;
    logic [25:0]          user;

    sqs_icg u_icg (
      .clk     (clk),
      .en      (store_push & store_write[entry]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= a4_data;
      user <= push_user;
    end

    assign store_data[entry] = data;
    assign store_user[entry] = user;
  end

  // ---------------------------------------------------------------------------
  // Pick allow
  // ---------------------------------------------------------------------------

  // A pick allowed now reaches the FIFO five edges later. The FIFO must hold
  // every pick in A1 to A3, the winner this cycle may register and the pick
  // the new value allows. The pop of this edge is not counted, so the check
  // never depends on dsp_tready.
  assign in_flight = 3'(win_valid) + 3'(a2_valid) + 3'(a3_valid);
  assign occupancy = store_count + 4'(dsp_tvalid) + 4'(a4_push);
  assign room      = (5'(occupancy) + 5'(in_flight) + 5'(pick_allow) + 5'd1) <= 5'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_allow <= 1'b0;
    end else begin
      pick_allow <= room & !access_start & !access_again;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  // Each access takes one pick bubble, which reaches A1 two cycles after
  // pick_allow falls. The map has no write mask, so a map write reads the
  // word in a first bubble and writes the merged word in a second.
  assign access_start = (tb_req | mp_req) & !access_active;
  assign access_kind  = tb_req ? ACCESS_TAIL : ACCESS_MAP_READ;
  assign access_again = (token3 == ACCESS_MAP_READ) & mp_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      token0        <= ACCESS_NONE;
      token1        <= ACCESS_NONE;
      token2        <= ACCESS_NONE;
      token3        <= ACCESS_NONE;
      tb_ack        <= 1'b0;
      mp_ack        <= 1'b0;
    end else begin
      if (access_start)
        access_active <= 1'b1;
      else if (tb_ack || mp_ack)
        access_active <= 1'b0;
      if (access_start)
        token0 <= access_kind;
      else if (access_again)
        token0 <= ACCESS_MAP_WRITE;
      else
        token0 <= ACCESS_NONE;
      token1 <= token0;
      token2 <= token1;
      token3 <= token2;
      tb_ack <= (token3 == ACCESS_TAIL);
      mp_ack <= (token3 == ACCESS_MAP_WRITE) | ((token3 == ACCESS_MAP_READ) & !mp_write);
    end
  end

  always_ff @(posedge clk) begin
    if (token3 == ACCESS_TAIL)
      tb_rdata <= tail_rdata[16*tb_qid[1:0] +: 16];
    if (token3 == ACCESS_MAP_READ) begin
      mp_rdata   <= mp_qid[0] ? map_rdata[21:16] : map_rdata[5:0];
      map_merged[15:0]  <= mp_qid[0] ? map_rdata[15:0] : {10'd0, mp_wdata};
      map_merged[31:16] <= mp_qid[0] ? {10'd0, mp_wdata} : map_rdata[31:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Busy probe
  // ---------------------------------------------------------------------------

  always_comb begin
    probe_busy = (win_valid & (pick_qid == probe_qid))
               | (a2_valid & (a2_qid == probe_qid))
               | (a3_valid & (a3_qid == probe_qid))
               | (a4_valid & (a4_qid == probe_qid))
               | (dsp_tvalid & (dsp_tuser[QI-1:0] == probe_qid))
               | (ka_valid & (ka_qid[QI-1:0] == probe_qid));
    for (int entry = 0; entry < STORE; entry++) begin
      store_word = QI'(store_user[entry]);
      if (store_valid[entry] && store_word == probe_qid)
        probe_busy = 1'b1;
    end
  end

endmodule
