// Sector generator: four walker contexts, two producers, the lane fill and the
// lane registers. A free context takes the next slot from the walk queue and
// reads its descriptor from the table, one load per cycle. Producer p serves one
// of contexts 2p and 2p+1 a cycle, chosen a cycle ahead, and each cycle the
// arbiter fills the four lanes from the offers of all four contexts in age
// order. The lane registers are the send edge of the request pipeline.
module cri_sector_gen
  import cri_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // configuration
  input  logic [NMASKS*MASK_W-1:0]    masks,

  // walk queue and descriptor table
  input  logic                        queue_valid,
  input  logic [SLOT_W-1:0]           queue_slot,
  output logic                        queue_pop,
  output logic                        table_read,
  output logic [SLOT_W-1:0]           table_slot,
  input  logic [DESC_W-1:0]           table_data,

  // issue events from the steering banks
  input  logic [NCHAN-1:0]            event_valid,
  input  logic [NCHAN*SLOT_W-1:0]     event_slot,

  // lane registers
  output logic [NLANES-1:0]           lane_valid,
  output logic [NLANES*CHAN_W-1:0]    lane_chan,
  output logic [NLANES*REQ_W-1:0]     lane_request,
  output logic [NLANES-1:0]           lane_last,

  // empty descriptors, at most one per cycle
  output logic                        empty_valid,
  output logic [SLOT_W-1:0]           empty_slot
);

  // walker contexts
  logic [NCTX-1:0]               load;
  logic [NCTX-1:0]               active;
  logic [NCTX-1:0]               empty_mark;
  logic [NCTX-1:0]               producing_next;
  logic [NCTX-1:0]               room_next;
  logic [NCTX*NLANES-1:0]        sent;
  logic [NCTX*NLANES-1:0]        offer;
  logic [NCTX*NLANES*CHAN_W-1:0] chan_view;
  logic [NLANES*ADDR_W-1:0]      view_address [NCTX];
  logic [NLANES-1:0]             view_last [NCTX];
  logic [SLOT_W-1:0]             context_slot [NCTX];
  logic [ATTR_W-1:0]             context_attr [NCTX];
  logic                          load_valid_q;
  logic [1:0]                    load_context_q;
  logic [SLOT_W-1:0]             load_slot_q;

  // producers, one for each pair of contexts
  logic [1:0]                 served_q [2];
  logic [1:0]                 init_q;
  logic [3:0]                 state_select_q [2];
  logic [NCTX*ROWLEN_W-1:0]   walk_length;
  logic [NCTX*STRIDE_W-1:0]   walk_stride;
  logic [NCTX*ADDR_W-1:0]     walk_cursor;
  logic [NCTX*ROWLEN_W-1:0]   walk_remain;
  logic [NCTX*ROWCNT_W-1:0]   walk_rows_left;
  logic [NCTX*ADDR_W-1:0]     walk_row1;
  logic [NCTX*ADDR_W-1:0]     walk_row2;
  logic [NCTX*ADDR_W-1:0]     walk_row3;
  logic [2*NLANES*ADDR_W-1:0] group_address;
  logic [2*NLANES*CHAN_W-1:0] group_chan;
  logic [2*NLANES-1:0]        group_last;
  logic [5:0]                 group_size;
  logic [1:0]                 next_exists;
  logic [2*ADDR_W-1:0]        cursor_next;
  logic [2*ROWLEN_W-1:0]      remain_next;
  logic [2*ROWCNT_W-1:0]      rows_left_next;
  logic [2*ADDR_W-1:0]        row1_next;
  logic [2*ADDR_W-1:0]        row2_next;
  logic [2*ADDR_W-1:0]        row3_next;

  // A producer's select names only the two contexts of its pair, so the state
  // mux inside it keeps two inputs after synthesis. Copies 0 and 2 of the state
  // select name the second context of the pair, copies 1 and 3 the first.
  for (genvar p = 0; p < 2; p++) begin : g_producer
    logic [NCTX-1:0] served [4];

    always_comb begin
      for (int g = 0; g < 4; g++) begin
        served[g] = '0;
        served[g][2*p] = state_select_q[p][g] ^ g[0] ^ 1'b1;
        served[g][2*p+1] = state_select_q[p][g] ^ g[0];
      end
    end

    cri_producer u_producer (
      .served         (served),
      .init           (init_q[p]),
      .masks          (masks),
      .length         (walk_length),
      .stride         (walk_stride),
      .cursor         (walk_cursor),
      .remain         (walk_remain),
      .rows_left      (walk_rows_left),
      .row1           (walk_row1),
      .row2           (walk_row2),
      .row3           (walk_row3),
      .group_address  (group_address[NLANES*ADDR_W*p +: NLANES*ADDR_W]),
      .group_chan     (group_chan[NLANES*CHAN_W*p +: NLANES*CHAN_W]),
      .group_last     (group_last[NLANES*p +: NLANES]),
      .group_size     (group_size[3*p +: 3]),
      .next_exists    (next_exists[p]),
      .cursor_next    (cursor_next[ADDR_W*p +: ADDR_W]),
      .remain_next    (remain_next[ROWLEN_W*p +: ROWLEN_W]),
      .rows_left_next (rows_left_next[ROWCNT_W*p +: ROWCNT_W]),
      .row1_next      (row1_next[ADDR_W*p +: ADDR_W]),
      .row2_next      (row2_next[ADDR_W*p +: ADDR_W]),
      .row3_next      (row3_next[ADDR_W*p +: ADDR_W])
    );
  end

  for (genvar c = 0; c < NCTX; c++) begin : g_context
    cri_walker u_walker (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (load[c]),
      .load_slot      (load_slot_q),
      .load_desc      (table_data),
      .served         (served_q[c/2][c%2]),
      .init           (init_q[c/2]),
      .group_address  (group_address[NLANES*ADDR_W*(c/2) +: NLANES*ADDR_W]),
      .group_chan     (group_chan[NLANES*CHAN_W*(c/2) +: NLANES*CHAN_W]),
      .group_last     (group_last[NLANES*(c/2) +: NLANES]),
      .group_size     (group_size[3*(c/2) +: 3]),
      .next_exists    (next_exists[c/2]),
      .cursor_next    (cursor_next[ADDR_W*(c/2) +: ADDR_W]),
      .remain_next    (remain_next[ROWLEN_W*(c/2) +: ROWLEN_W]),
      .rows_left_next (rows_left_next[ROWCNT_W*(c/2) +: ROWCNT_W]),
      .row1_next      (row1_next[ADDR_W*(c/2) +: ADDR_W]),
      .row2_next      (row2_next[ADDR_W*(c/2) +: ADDR_W]),
      .row3_next      (row3_next[ADDR_W*(c/2) +: ADDR_W]),
      .length         (walk_length[ROWLEN_W*c +: ROWLEN_W]),
      .stride         (walk_stride[STRIDE_W*c +: STRIDE_W]),
      .cursor         (walk_cursor[ADDR_W*c +: ADDR_W]),
      .remain         (walk_remain[ROWLEN_W*c +: ROWLEN_W]),
      .rows_left      (walk_rows_left[ROWCNT_W*c +: ROWCNT_W]),
      .row1           (walk_row1[ADDR_W*c +: ADDR_W]),
      .row2           (walk_row2[ADDR_W*c +: ADDR_W]),
      .row3           (walk_row3[ADDR_W*c +: ADDR_W]),
      .producing_next (producing_next[c]),
      .room_next      (room_next[c]),
      .sent           (sent[NLANES*c +: NLANES]),
      .offer          (offer[NLANES*c +: NLANES]),
      .chan_view      (chan_view[NLANES*CHAN_W*c +: NLANES*CHAN_W]),
      .event_valid    (event_valid),
      .event_slot     (event_slot),
      .view_address   (view_address[c]),
      .view_last      (view_last[c]),
      .slot           (context_slot[c]),
      .attributes     (context_attr[c]),
      .active         (active[c]),
      .empty_mark     (empty_mark[c])
    );

    assign load[c] = load_valid_q && (load_context_q == 2'(c));
  end

  // Context load: table read at one edge, context registers at the next. A
  // free context whose pair is idle is taken first, to spread the work over
  // both producers.
  logic [NCTX-1:0] free;
  logic [NCTX-1:0] idle_pair;
  logic [1:0]      free_context;

  always_comb begin
    for (int c = 0; c < NCTX; c++) begin
      free[c] = !active[c] && !load[c];
    end
    for (int c = 0; c < NCTX; c++) begin
      idle_pair[c] = free[c] && free[c ^ 1];
    end
    free_context = '0;
    for (int c = NCTX - 1; c >= 0; c--) begin
      if (free[c]) begin
        free_context = 2'(c);
      end
    end
    if (|idle_pair) begin
      for (int c = NCTX - 1; c >= 0; c--) begin
        if (idle_pair[c]) begin
          free_context = 2'(c);
        end
      end
    end
  end

  assign table_read = queue_valid && (|free);
  assign table_slot = queue_slot;
  assign queue_pop = table_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    load_context_q <= free_context;
    load_slot_q <= queue_slot;
  end

  // Age order by load: a loaded context becomes the youngest of all four, so
  // the order stays total and an idle context simply offers nothing.
  // older_q[a][b] is set when context a was loaded before context b, and rank
  // r is held by context c when rank_q[r][c] is set.
  logic [NCTX-1:0] older_q [NCTX];
  logic [NCTX-1:0] rank_q [NCTX];
  logic [NCTX-1:0] rank_next [NCTX];
  logic [NCTX-1:0] loaded_rank;

  always_ff @(posedge clk) begin
    for (int a = 0; a < NCTX; a++) begin
      for (int b = 0; b < NCTX; b++) begin
        if (!rst_n) begin
          older_q[a][b] <= (a < b);
        end else if (load[b]) begin
          older_q[a][b] <= (a != b);
        end else if (load[a]) begin
          older_q[a][b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NCTX; r++) begin
      loaded_rank[r] = |(rank_q[r] & load);
    end
    for (int r = 0; r < NCTX; r++) begin
      logic at_or_above;
      at_or_above = 1'b0;
      for (int q = 0; q <= r; q++) begin
        at_or_above = at_or_above | loaded_rank[q];
      end
      if (r == NCTX - 1) begin
        rank_next[r] = at_or_above ? load : rank_q[r];
      end else begin
        rank_next[r] = at_or_above ? rank_q[r+1] : rank_q[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NCTX; r++) begin
      if (!rst_n) begin
        rank_q[r] <= NCTX'(1) << r;
      end else begin
        rank_q[r] <= rank_next[r];
      end
    end
  end

  // Producer select for the next cycle, within each pair: the init cycle of a
  // context loaded now comes first, then the older context that still produces
  // and is sure to have room for a group. The room bits follow this cycle's
  // sends and come late, so every outcome is formed for each pair of room bits
  // first, and the room bits only select among them.
  logic [1:0] served_option [2][4];
  logic [3:0] select_option [2][4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int o = 0; o < 4; o++) begin
        logic [1:0] candidate;
        logic [1:0] choice;
        for (int i = 0; i < 2; i++) begin
          candidate[i] = producing_next[2*p + i] && o[i];
        end
        choice[0] = candidate[0] && !(candidate[1] && older_q[2*p + 1][2*p]);
        choice[1] = candidate[1] && !(candidate[0] && older_q[2*p][2*p + 1]);
        served_option[p][o] = (|load[2*p +: 2]) ? load[2*p +: 2] : choice;
        for (int g = 0; g < 4; g++) begin
          select_option[p][o][g] = (|served_option[p][o]) ? (served_option[p][o][1] ^ g[0]) : state_select_q[p][g];
        end
      end
    end
  end

  logic [1:0] served_next [2];
  logic [3:0] select_next [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      served_next[p] = served_option[p][room_next[2*p +: 2]];
      select_next[p] = select_option[p][room_next[2*p +: 2]];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        served_q[p] <= '0;
        init_q[p] <= 1'b0;
      end else begin
        served_q[p] <= served_next[p];
        init_q[p] <= |load[2*p +: 2];
      end
    end
  end

  // The state mux select drives about 240 mux inputs per producer, so it is
  // kept apart from served_q in four copies, one for each field group. A copy
  // holds while its producer idles. The copies differ in polarity and reset
  // value only, which keeps synthesis from merging them.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 4; g++) begin
        if (!rst_n) begin
          state_select_q[p][g] <= g[1];
        end else begin
          state_select_q[p][g] <= select_next[p][g];
        end
      end
    end
  end

  // lane fill
  logic [NCTX*NCTX-1:0]          rank_context;
  logic [NLANES*NCTX*NLANES-1:0] lane_select;
  logic [NLANES*NCTX-1:0]        lane_rank;
  logic [NLANES-1:0]             lane_fill;

  always_comb begin
    for (int r = 0; r < NCTX; r++) begin
      rank_context[NCTX*r +: NCTX] = rank_q[r];
    end
  end

  cri_lane_arbiter u_arbiter (
    .rank_context (rank_context),
    .offer        (offer),
    .chan_view    (chan_view),
    .sent         (sent),
    .lane_valid   (lane_fill),
    .lane_select  (lane_select),
    .lane_rank    (lane_rank)
  );

  // Slot and attributes in rank order, from registered state, so the lane
  // takes them with its rank select and skips the turn back to contexts.
  logic [SLOT_W-1:0] rank_slot [NCTX];
  logic [ATTR_W-1:0] rank_attr [NCTX];

  always_comb begin
    for (int r = 0; r < NCTX; r++) begin
      rank_slot[r] = '0;
      rank_attr[r] = '0;
      for (int c = 0; c < NCTX; c++) begin
        if (rank_q[r][c]) begin
          rank_slot[r] = rank_slot[r] | context_slot[c];
          rank_attr[r] = rank_attr[r] | context_attr[c];
        end
      end
    end
  end

  // lane registers
  logic [NLANES-1:0] lane_valid_next;
  logic [CHAN_W-1:0] lane_chan_next [NLANES];
  logic [ADDR_W-1:0] lane_address_next [NLANES];
  logic [SLOT_W-1:0] lane_slot_next [NLANES];
  logic [ATTR_W-1:0] lane_attr_next [NLANES];
  logic [NLANES-1:0] lane_last_next;

  always_comb begin
    for (int l = 0; l < NLANES; l++) begin
      lane_valid_next[l] = lane_fill[l];
      lane_chan_next[l] = '0;
      lane_address_next[l] = '0;
      lane_slot_next[l] = '0;
      lane_attr_next[l] = '0;
      lane_last_next[l] = 1'b0;
      for (int r = 0; r < NCTX; r++) begin
        if (lane_rank[l*NCTX + r]) begin
          lane_slot_next[l] = lane_slot_next[l] | rank_slot[r];
          lane_attr_next[l] = lane_attr_next[l] | rank_attr[r];
        end
      end
      for (int c = 0; c < NCTX; c++) begin
        for (int k = 0; k < NLANES; k++) begin
          if (lane_select[(l*NCTX + c)*NLANES + k]) begin
            lane_chan_next[l] = lane_chan_next[l] | chan_view[(NLANES*c + k)*CHAN_W +: CHAN_W];
            lane_address_next[l] = lane_address_next[l] | view_address[c][ADDR_W*k +: ADDR_W];
            lane_last_next[l] = lane_last_next[l] | view_last[c][k];
          end
        end
      end
    end
  end

  for (genvar l = 0; l < NLANES; l++) begin : g_lane
    logic              lane_clk;
    logic [CHAN_W-1:0] chan_q;
    logic [REQ_W-1:0]  request_q;
    logic              last_q;

    cri_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_valid_next[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      chan_q <= lane_chan_next[l];
      request_q <= {{(REQ_W-ADDR_W-SLOT_W-ATTR_W){1'b0}}, lane_attr_next[l], lane_slot_next[l], lane_address_next[l]};
      last_q <= lane_last_next[l];
    end

    assign lane_chan[CHAN_W*l +: CHAN_W] = chan_q;
    assign lane_request[REQ_W*l +: REQ_W] = request_q;
    assign lane_last[l] = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
  end

  // empty descriptors
  always_comb begin
    empty_valid = |empty_mark;
    empty_slot = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (empty_mark[c]) begin
        empty_slot = empty_slot | context_slot[c];
      end
    end
  end

endmodule
