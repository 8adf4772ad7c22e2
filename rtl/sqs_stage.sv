// -----------------------------------------------------------------------------
// sqs_stage.sv
// Staging input, slot allocation, write buffer and banks
// -----------------------------------------------------------------------------

module sqs_stage #(parameter int QUEUES = 512, localparam int QI = $clog2(QUEUES), localparam int NB = QUEUES / 64) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stg_tvalid,
  output logic                       stg_tready,
  input  logic [127:0]               stg_tdata,
  input  logic [9:0]                 stg_tuser,
  input  logic [QUEUES-1:0]          q_enable,
  input  logic [QUEUES-1:0][1:0]     q_head_slot,
  input  logic [QUEUES-1:0][2:0]     q_staged,
  output logic [2:0]                 stg_inc_valid,
  output logic [2:0][QI-1:0]         stg_inc_qid,
  input  logic [NB-1:0]              rd_bank_sel,
  input  logic [7:0]                 rd_row,
  output logic [NB-1:0][127:0]       bank_rdata,
  output logic                       stg_drop,
  input  logic [QI-1:0]              probe_qid,
  output logic                       probe_busy,
  input  logic                       bist_mode,
  input  logic                       bist_rd,
  input  logic                       bist_wr,
  input  logic [7:0]                 bist_addr,
  input  logic [1:0]                 bist_bg,
  output logic [NB-1:0]              bist_fail,
  input  logic                       test_en
);

  localparam int ENTRIES = 8;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // port register
  logic                         port_valid;
  logic [9:0]                   port_user;
  logic [127:0]                 port_data;
  logic                         port_take;
  logic                         port_absent;
  logic [QI-1:0]                port_qid;
  logic [63:0]                  port_line;
  logic [NB-1:0][5:0]           port_group;
  logic [5:0]                   port_fields;
  logic                         port_enable;
  logic [1:0]                   port_head;
  logic [2:0]                   port_staged;

  // lookup register
  logic                         look_valid;
  logic                         look_absent;
  logic                         look_enable;
  logic [1:0]                   look_head;
  logic [2:0]                   look_staged;
  logic [3:0]                   look_pending;
  logic [3:0]                   look_count;
  logic                         look_follows;
  logic [QI-1:0]                look_qid;
  logic [127:0]                 look_data;

  // allocation
  logic [4:0]                   alloc_total;
  logic                         alloc_accept;
  logic [1:0]                   alloc_slot;
  logic [2:0]                   alloc_bank;
  logic [NB-1:0]                alloc_bank_onehot;
  logic                         alloc_hold;

  // write register
  logic                         write_valid;
  logic [QI-1:0]                write_qid;
  logic [1:0]                   write_slot;
  logic [NB-1:0]                write_target;
  logic [NB-1:0]                write_bank;
  logic [127:0]                 write_data;
  logic [NB-1:0]                write_go_bank;
  logic                         write_go;
  logic                         write_to_buffer;

  // write buffer
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][QI-1:0]       entry_qid;
  logic [ENTRIES-1:0][1:0]          entry_slot;
  logic [ENTRIES-1:0][NB-1:0]       entry_bank;
  logic [ENTRIES-1:0][127:0]        entry_data;
  logic [ENTRIES-1:0][ENTRIES-1:0]  entry_older;
  logic [ENTRIES-1:0][ENTRIES-1:0]  entry_same_queue;
  logic [ENTRIES-1:0][ENTRIES-1:0]  entry_same_bank;
  logic [ENTRIES-1:0]               entry_written;
  logic [ENTRIES-1:0]               entry_remains;
  logic [ENTRIES-1:0]               entry_free;
  logic [ENTRIES-1:0]               insert_onehot;
  logic [ENTRIES-1:0]               insert_same_queue;
  logic [ENTRIES-1:0]               insert_same_bank;

  // drain plan and attempt
  logic [ENTRIES-1:0]           candidate;
  logic [ENTRIES-1:0]           has_older;
  logic [ENTRIES-1:0]           first_eligible;
  logic [ENTRIES-1:0]           first_pick;
  logic [ENTRIES-1:0]           second_blocked;
  logic [ENTRIES-1:0]           second_eligible;
  logic [ENTRIES-1:0]           second_pick;
  logic                         second_follows;
  logic [ENTRIES-1:0]           drain0_index;
  logic [ENTRIES-1:0]           drain1_index;
  logic [ENTRIES-1:0]           drain_planned;
  logic                         drain1_follows;
  logic [NB-1:0]                drain0_target;
  logic [NB-1:0]                drain1_target;
  logic [QI-1:0]                drain0_qid;
  logic [QI-1:0]                drain1_qid;
  logic [1:0]                   drain0_slot;
  logic [1:0]                   drain1_slot;
  (* keep *) logic [127:0]      drain0_data;
  (* keep *) logic [127:0]      drain1_data;
  logic [NB-1:0]                drain0_go_bank;
  logic [NB-1:0]                drain1_go_bank;
  logic                         drain0_go;
  logic                         drain1_go;

  // ready
  logic [3:0]                   held_count;
  logic                         held_within;
  logic [3:1]                   held_over;
  logic [NB:0]                  ready_by_read;
  logic                         ready_next;

  // banks
  logic [NB-1:0]                bank_ce;
  logic [NB-1:0]                bank_we;
  logic [NB-1:0][7:0]           bank_addr;
  logic [NB-1:0][127:0]         bank_wdata;

  // ---------------------------------------------------------------------------
  // S0 port register
  // ---------------------------------------------------------------------------

  assign port_take = stg_tvalid & stg_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_take;
    end
  end

  // loaded every cycle, read only behind port_valid
  always_ff @(posedge clk) begin
    port_user <= stg_tuser;
    port_data <= stg_tdata;
  end

  assign port_absent = (port_user >= 10'(QUEUES));
  assign port_qid    = port_user[QI-1:0];

  // ---------------------------------------------------------------------------
  // S1 lookup
  // ---------------------------------------------------------------------------

  // The queue state read here misses the writes that land at the end of the
  // lookup cycle. Counting every descriptor of the queue that is past the
  // lookup but not yet written covers them, so the sum taken in the
  // allocation cycle is exact. A pick landing at the same edge is not seen,
  // which can only make the full check drop early, never overwrite a slot.
  always_comb begin
    look_pending = '0;
    if (write_valid && write_qid == port_qid)
      look_pending = look_pending + 4'd1;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_qid[index] == port_qid)
        look_pending = look_pending + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= port_valid;
    end
  end

  // A line select within each group of 64 queues, then a group select,
  // needs a 64-line decoder only.
  always_comb begin
    for (int line = 0; line < 64; line++)
      port_line[line] = (port_qid[5:0] == 6'(line));
    port_group = '0;
    for (int group = 0; group < NB; group++)
      for (int line = 0; line < 64; line++)
        port_group[group] = port_group[group]
                          | ({6{port_line[line]}} & {q_enable[group*64+line], q_head_slot[group*64+line], q_staged[group*64+line]});
    port_fields = '0;
    for (int group = 0; group < NB; group++) begin
      if (port_qid[QI-1:6] == (QI-6)'(group))
        port_fields = port_group[group];
    end
  end

  assign port_enable = port_fields[5];
  assign port_head   = port_fields[4:3];
  assign port_staged = port_fields[2:0];

  always_ff @(posedge clk) begin
    look_absent  <= port_absent;
    look_enable  <= port_enable;
    look_head    <= port_head;
    look_staged  <= port_staged;
    look_follows <= look_valid & (look_qid == port_qid);
    look_qid     <= port_qid;
    look_data    <= port_data;
    look_count   <= look_pending;
  end

  // ---------------------------------------------------------------------------
  // S1 allocation
  // ---------------------------------------------------------------------------

  // The descriptor ahead, if it was accepted, now sits in the write register.
  assign alloc_total  = 5'(look_staged) + 5'(look_count) + 5'(write_valid & look_follows);
  assign alloc_accept = look_valid & !look_absent & look_enable & (alloc_total < 5'd4);
  assign alloc_slot   = look_head + alloc_total[1:0];
  assign alloc_bank   = 3'((4'(look_qid[QI-1:6]) + 4'(alloc_slot)) % 4'(NB));

  always_comb begin
    alloc_bank_onehot = '0;
    alloc_bank_onehot[alloc_bank] = 1'b1;
  end

  // an entry of the same queue stays in the buffer after this edge
  always_comb begin
    alloc_hold = write_to_buffer & (write_qid == look_qid);
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_remains[index] && entry_qid[index] == look_qid)
        alloc_hold = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_target <= '0;
      stg_drop     <= 1'b0;
    end else begin
      write_valid  <= alloc_accept;
      write_target <= (alloc_accept & !alloc_hold) ? alloc_bank_onehot : '0;
      stg_drop     <= look_valid & !alloc_accept;
    end
  end

  always_ff @(posedge clk) begin
    write_qid  <= look_qid;
    write_slot <= alloc_slot;
    write_bank <= alloc_bank_onehot;
    write_data <= look_data;
  end

  // ---------------------------------------------------------------------------
  // S2 bank writes
  // ---------------------------------------------------------------------------

  // Priority on each bank: the dispatch read, then the write register, then
  // the two planned drains. A drain that loses is planned again later.
  assign write_go_bank  = write_target & ~rd_bank_sel;
  assign drain0_go_bank = drain0_target & ~rd_bank_sel & ~write_target;
  assign drain0_go      = |drain0_go_bank;
  assign drain1_go_bank = (drain1_follows & !drain0_go) ? '0 : drain1_target & ~rd_bank_sel & ~write_target;
  assign drain1_go      = |drain1_go_bank;
  assign write_go       = |write_go_bank;
  assign write_to_buffer = write_valid & !write_go;

  // The two drain words are kept as nets, so that they run along the staging
  // row once and each bank selects its word next to its own pins. Merged into
  // each bank's select, they left six 128-bit buses to cross the row.
  always_comb begin
    drain0_data = '0;
    drain1_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      drain0_data = drain0_data | ({128{drain0_index[index]}} & entry_data[index]);
      drain1_data = drain1_data | ({128{drain1_index[index]}} & entry_data[index]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < NB; bank++) begin
      bank_ce[bank] = rd_bank_sel[bank] | write_target[bank] | drain0_target[bank] | drain1_go_bank[bank];
      bank_we[bank] = !rd_bank_sel[bank];
      if (rd_bank_sel[bank])
        bank_addr[bank] = rd_row;
      else if (write_target[bank])
        bank_addr[bank] = {write_qid[5:0], write_slot};
      else if (drain0_target[bank])
        bank_addr[bank] = {drain0_qid[5:0], drain0_slot};
      else
        bank_addr[bank] = {drain1_qid[5:0], drain1_slot};
      if (write_target[bank])
        bank_wdata[bank] = write_data;
      else if (drain0_target[bank])
        bank_wdata[bank] = drain0_data;
      else
        bank_wdata[bank] = drain1_data;
    end
  end

  // Completed writes count as staged at this edge. The queues come straight
  // from flops, and each valid is a bank compare with the dispatch read.
  assign stg_inc_valid = {drain1_go, drain0_go, write_go};
  assign stg_inc_qid   = {drain1_qid, drain0_qid, write_qid};

  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < NB; bank_index++) begin : g_bank
      sqs_sram_stage u_bank (
        .clk       (clk),
        .ce        (bank_ce[bank_index]),
        .we        (bank_we[bank_index]),
        .addr      (bank_addr[bank_index]),
        .wdata     (bank_wdata[bank_index]),
        .rdata     (bank_rdata[bank_index]),
        .bist_mode (bist_mode),
        .bist_rd   (bist_rd),
        .bist_wr   (bist_wr),
        .bist_addr (bist_addr),
        .bist_bg   (bist_bg),
        .bist_fail (bist_fail[bank_index])
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  assign entry_written = ({ENTRIES{drain0_go}} & drain0_index) | ({ENTRIES{drain1_go}} & drain1_index);
  assign entry_remains = entry_valid & ~entry_written;
  assign entry_free    = ~entry_remains;

  always_comb begin
    insert_onehot = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (entry_free[index])
        insert_onehot = ENTRIES'(1) << index;
    end
    if (!write_to_buffer)
      insert_onehot = '0;
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      insert_same_queue[index] = (entry_qid[index] == write_qid);
      insert_same_bank[index]  = |(entry_bank[index] & write_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_remains | insert_onehot;
    end
  end

  // The new entry is younger than every entry that stays, so its row of
  // the age matrix is the set that stays and its column is cleared.
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (insert_onehot[index])
        entry_older[index] <= entry_remains & ~insert_onehot;
      else
        entry_older[index] <= entry_older[index] & ~insert_onehot;
    end
  end

  // Entry contents, one clock gate per entry in place of a load mux per flop
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic                 gclk;
    logic [QI-1:0]        qid;
    logic [1:0]           slot;
    logic [NB-1:0]        bank;
    logic [127:0]         data;

    sqs_icg u_icg (
      .clk     (clk),
      .en      (insert_onehot[index]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      qid  <= write_qid;
      slot <= write_slot;
      bank <= write_bank;
      data <= write_data;
    end

    assign entry_qid[index]  = qid;
    assign entry_slot[index] = slot;
    assign entry_bank[index] = bank;
    assign entry_data[index] = data;
  end

  genvar row;
  genvar column;
  generate
    for (row = 0; row < ENTRIES; row++) begin : g_row
      for (column = 0; column < ENTRIES; column++) begin : g_column
        always_ff @(posedge clk) begin
          if (insert_onehot[row]) begin
            entry_same_queue[row][column] <= insert_same_queue[column];
            entry_same_bank[row][column]  <= insert_same_bank[column];
          end else if (insert_onehot[column]) begin
            entry_same_queue[row][column] <= insert_same_queue[row];
            entry_same_bank[row][column]  <= insert_same_bank[row];
          end
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Drain plan for the next cycle
  // ---------------------------------------------------------------------------

  // Entries being tried now are left out, so a drain that loses its bank is
  // tried again one cycle later. The planned set is a copy of the two drain
  // indices, kept apart to unload them. An entry is eligible only when no older
  // entry of its queue is left, so a queue's slots are written in order.
  assign candidate = entry_valid & ~drain_planned;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      has_older[index]      = |(entry_older[index] & entry_same_queue[index] & entry_valid);
      first_eligible[index] = candidate[index] & !has_older[index];
    end
    for (int index = 0; index < ENTRIES; index++) begin
      first_pick[index] = first_eligible[index] & !(|(entry_older[index] & first_eligible));
    end
    for (int index = 0; index < ENTRIES; index++) begin
      second_blocked[index]  = |(entry_older[index] & entry_same_queue[index] & entry_valid & ~first_pick);
      second_eligible[index] = candidate[index] & !first_pick[index] & !second_blocked[index]
                             & !(|(entry_same_bank[index] & first_pick));
    end
    for (int index = 0; index < ENTRIES; index++) begin
      second_pick[index] = second_eligible[index] & !(|(entry_older[index] & second_eligible));
    end
    second_follows = |(second_pick & has_older);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain0_index   <= '0;
      drain1_index   <= '0;
      drain_planned  <= '0;
      drain0_target  <= '0;
      drain1_target  <= '0;
      drain1_follows <= 1'b0;
    end else begin
      drain0_index   <= first_pick;
      drain1_index   <= second_pick;
      drain_planned  <= first_pick | second_pick;
      drain1_follows <= second_follows;
      drain0_target  <= '0;
      drain1_target  <= '0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (first_pick[index])
          drain0_target <= entry_bank[index];
        if (second_pick[index])
          drain1_target <= entry_bank[index];
      end
    end
  end

  // A planned entry is not written again until it leaves, so its queue and
  // slot can be taken now.
  always_ff @(posedge clk) begin
    drain0_qid  <= '0;
    drain0_slot <= '0;
    drain1_qid  <= '0;
    drain1_slot <= '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (first_pick[index]) begin
        drain0_qid  <= entry_qid[index];
        drain0_slot <= entry_slot[index];
      end
      if (second_pick[index]) begin
        drain1_qid  <= entry_qid[index];
        drain1_slot <= entry_slot[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Four descriptors can still reach the buffer once ready is set: those in
  // the three registers after this edge and the beat it lets in. The count
  // is of the entries left after this edge, so a drain that writes its bank
  // leaves it and the write register joins it only when it goes to the
  // buffer.
  //
  // The dispatch read is the only late input and selects at most one bank.
  // The verdict is formed from flops for no read and for a read of each
  // bank, and the read only selects one of them ahead of the register. The
  // entries and the write register are counted once, as a tree of pairs
  // (an accumulating loop was built as a chain), and each case then needs as
  // many of its three writes to leave as the count is over the limit.
  always_comb begin
    logic [3:0][1:0] pair_sum;
    logic [1:0][2:0] quad_sum;
    for (int pair = 0; pair < 4; pair++)
      pair_sum[pair] = 2'(entry_valid[2*pair]) + 2'(entry_valid[2*pair+1]);
    for (int quad = 0; quad < 2; quad++)
      quad_sum[quad] = 3'(pair_sum[2*quad]) + 3'(pair_sum[2*quad+1]);
    held_count  = 4'(quad_sum[0]) + 4'(quad_sum[1]) + 4'(write_valid);
    held_within = (held_count <= 4'(ENTRIES - 4));
    for (int over = 1; over <= 3; over++)
      held_over[over] = (held_count == 4'(ENTRIES - 4 + over));
  end

  always_comb begin
    for (int bank = 0; bank <= NB; bank++) begin
      logic [NB-1:0] read;
      logic          write_leaves;
      logic          drain0_leaves;
      logic          drain1_leaves;
      read          = (bank < NB) ? (NB'(1) << bank) : '0;
      write_leaves  = |(write_target & ~read);
      drain0_leaves = |(drain0_target & ~read & ~write_target);
      drain1_leaves = |(drain1_target & ~read & ~write_target) & !(drain1_follows & !drain0_leaves);
      ready_by_read[bank] = held_within
                          | (held_over[1] & (write_leaves | drain0_leaves | drain1_leaves))
                          | (held_over[2] & ((write_leaves & drain0_leaves) | (write_leaves & drain1_leaves) | (drain0_leaves & drain1_leaves)))
                          | (held_over[3] & write_leaves & drain0_leaves & drain1_leaves);
    end
    ready_next = (!(|rd_bank_sel) & ready_by_read[NB]) | |(rd_bank_sel & ready_by_read[NB-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_tready <= 1'b0;
    end else begin
      stg_tready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Busy probe
  // ---------------------------------------------------------------------------

  always_comb begin
    probe_busy = (port_valid & !port_absent & (port_qid == probe_qid))
               | (look_valid & !look_absent & (look_qid == probe_qid))
               | (write_valid & (write_qid == probe_qid));
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] && entry_qid[index] == probe_qid)
        probe_busy = 1'b1;
    end
  end

endmodule
