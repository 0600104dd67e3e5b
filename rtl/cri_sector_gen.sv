// Sector generator: four walker contexts, the lane fill and the lane registers.
// A free context takes the next slot from the walk queue and reads its
// descriptor from the table, one load per cycle. Contexts keep their load order
// as an age matrix, and each cycle the arbiter fills the four lanes from their
// offers. The lane registers are the send edge of the request pipeline.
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
  logic [NCTX*NLANES-1:0]        sent;
  logic [NCTX*NLANES-1:0]        offer;
  logic [NCTX*NLANES*CHAN_W-1:0] chan_view;
  logic [2:0]                    head [NCTX];
  logic [8*ADDR_W-1:0]           buffer_address [NCTX];
  logic [7:0]                    buffer_last [NCTX];
  logic [SLOT_W-1:0]             context_slot [NCTX];
  logic [ATTR_W-1:0]             context_attr [NCTX];
  logic                          load_valid_q;
  logic [1:0]                    load_context_q;
  logic [SLOT_W-1:0]             load_slot_q;

  for (genvar c = 0; c < NCTX; c++) begin : g_context
    cri_walker u_walker (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .masks          (masks),
      .load           (load[c]),
      .load_slot      (load_slot_q),
      .load_desc      (table_data),
      .sent           (sent[NLANES*c +: NLANES]),
      .offer          (offer[NLANES*c +: NLANES]),
      .chan_view      (chan_view[NLANES*CHAN_W*c +: NLANES*CHAN_W]),
      .event_valid    (event_valid),
      .event_slot     (event_slot),
      .head           (head[c]),
      .buffer_address (buffer_address[c]),
      .buffer_last    (buffer_last[c]),
      .slot           (context_slot[c]),
      .attributes     (context_attr[c]),
      .active         (active[c]),
      .empty_mark     (empty_mark[c])
    );

    assign load[c] = load_valid_q && (load_context_q == 2'(c));
  end

  // context load: table read at one edge, context registers at the next
  logic [NCTX-1:0] free;
  logic [1:0]      free_context;

  always_comb begin
    free_context = '0;
    for (int c = NCTX - 1; c >= 0; c--) begin
      free[c] = !active[c] && !load[c];
      if (free[c]) begin
        free_context = 2'(c);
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

  // age order: older_q[a][b] is set when context a was loaded before context b
  logic [NCTX-1:0] older_q [NCTX];
  logic [NCTX*NCTX-1:0] rank_context;

  always_ff @(posedge clk) begin
    for (int a = 0; a < NCTX; a++) begin
      for (int b = 0; b < NCTX; b++) begin
        if (!rst_n) begin
          older_q[a][b] <= 1'b0;
        end else if (load[b]) begin
          older_q[a][b] <= active[a] && (a != b);
        end else if (load[a]) begin
          older_q[a][b] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    rank_context = '0;
    for (int c = 0; c < NCTX; c++) begin
      logic [1:0] rank;
      rank = '0;
      for (int a = 0; a < NCTX; a++) begin
        rank = rank + {1'b0, active[a] && older_q[a][c]};
      end
      if (active[c]) begin
        rank_context[NCTX*rank + c] = 1'b1;
      end
    end
  end

  // lane fill
  logic [NLANES*NCTX*NLANES-1:0] lane_select;

  cri_lane_arbiter u_arbiter (
    .rank_context (rank_context),
    .offer        (offer),
    .chan_view    (chan_view),
    .sent         (sent),
    .lane_select  (lane_select)
  );

  // lane registers
  logic [NLANES-1:0] lane_valid_next;
  logic [CHAN_W-1:0] lane_chan_next [NLANES];
  logic [ADDR_W-1:0] lane_address_next [NLANES];
  logic [SLOT_W-1:0] lane_slot_next [NLANES];
  logic [ATTR_W-1:0] lane_attr_next [NLANES];
  logic [NLANES-1:0] lane_last_next;

  always_comb begin
    for (int l = 0; l < NLANES; l++) begin
      lane_valid_next[l] = 1'b0;
      lane_chan_next[l] = '0;
      lane_address_next[l] = '0;
      lane_slot_next[l] = '0;
      lane_attr_next[l] = '0;
      lane_last_next[l] = 1'b0;
      for (int c = 0; c < NCTX; c++) begin
        logic context_hit;
        context_hit = |lane_select[(l*NCTX + c)*NLANES +: NLANES];
        lane_valid_next[l] = lane_valid_next[l] | context_hit;
        if (context_hit) begin
          lane_slot_next[l] = lane_slot_next[l] | context_slot[c];
          lane_attr_next[l] = lane_attr_next[l] | context_attr[c];
        end
        for (int k = 0; k < NLANES; k++) begin
          if (lane_select[(l*NCTX + c)*NLANES + k]) begin
            lane_chan_next[l] = lane_chan_next[l] | chan_view[(NLANES*c + k)*CHAN_W +: CHAN_W];
          end
        end
        // The select is rotated onto the physical buffer entries, so the
        // address is taken straight from the entry that holds it.
        for (int e = 0; e < 8; e++) begin
          logic [2:0] entry_index;
          entry_index = 3'(e) - head[c];
          if ((entry_index < 3'(NLANES)) && lane_select[(l*NCTX + c)*NLANES + 32'(entry_index)]) begin
            lane_address_next[l] = lane_address_next[l] | buffer_address[c][ADDR_W*e +: ADDR_W];
            lane_last_next[l] = lane_last_next[l] | buffer_last[c][e];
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
