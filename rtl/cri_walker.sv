// One walker context of the sector generator.
// A load takes a descriptor from the table, one init cycle sets up the starts of
// the next three rows, and from then on the producer hashes the next four
// sectors of the walk each cycle and writes them as one group into half of an
// eight-entry buffer, whenever at most four sectors stay buffered after this
// cycle's sends. The arbiter sees the oldest four entries through a registered
// channel view, and the context counts its requests outstanding per channel.
module cri_walker
  import cri_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // configuration
  input  logic [NMASKS*MASK_W-1:0]  masks,

  // load from the descriptor table
  input  logic                      load,
  input  logic [SLOT_W-1:0]         load_slot,
  // reserved bits and the byte offsets within a sector are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_W-1:0]         load_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  // arbitration
  input  logic [NLANES-1:0]         sent,
  output logic [NLANES-1:0]         offer,
  output logic [NLANES*CHAN_W-1:0]  chan_view,

  // issue events from the steering banks
  input  logic [NCHAN-1:0]          event_valid,
  input  logic [NCHAN*SLOT_W-1:0]   event_slot,

  // buffer contents for the lane registers
  output logic [2:0]                head,
  output logic [8*ADDR_W-1:0]       buffer_address,
  output logic [7:0]                buffer_last,
  output logic [SLOT_W-1:0]         slot,
  output logic [ATTR_W-1:0]         attributes,

  // state
  output logic                      active,
  output logic                      empty_mark
);

  localparam int UPPER_W = ADDR_W - 2;

  // descriptor fields
  logic [ADDR_W-1:0]   desc_base;
  logic [STRIDE_W-1:0] desc_stride;
  logic [ROWLEN_W-1:0] desc_length;
  logic [ROWCNT_W-1:0] desc_rows;
  logic                desc_empty;

  assign desc_base = load_desc[47:5];
  assign desc_stride = load_desc[79:53];
  assign desc_length = load_desc[91:80];
  assign desc_rows = load_desc[103:92];
  assign desc_empty = (desc_length == '0) || (desc_rows == '0);

  // control state
  logic       active_q;
  logic       init_q;
  logic       producing_q;
  logic       empty_mark_q;
  logic [2:0] head_q;
  logic [3:0] count_q;
  logic       write_half_q;

  // walk state
  logic [SLOT_W-1:0]   slot_q;
  logic [ATTR_W-1:0]   attr_q;
  logic [ROWLEN_W-1:0] length_q;
  logic [STRIDE_W-1:0] stride_q;
  logic [ADDR_W-1:0]   cursor_q;
  logic [ROWLEN_W-1:0] remain_q;
  logic [ROWCNT_W-1:0] rows_left_q;
  logic [ADDR_W-1:0]   row1_q;
  logic [ADDR_W-1:0]   row2_q;
  logic [ADDR_W-1:0]   row3_q;

  // sector buffer
  logic [ADDR_W-1:0]   buf_address_q [8];
  logic [CHAN_W-1:0]   buf_chan_q [8];
  logic                buf_last_q [8];
  logic [CHAN_W-1:0]   chan_view_q [NLANES];

  // outstanding requests per channel, 0 to QDEPTH
  logic [QCOUNT_W-1:0] outstanding_q [NCHAN];

  // send count
  logic [2:0] send_count;

  always_comb begin
    send_count = '0;
    for (int k = 0; k < NLANES; k++) begin
      send_count = send_count + {2'b0, sent[k]};
    end
  end

  // small comparisons on the walk state
  logic remain_ge2;
  logic remain_ge3;
  logic remain_ge4;
  logic remain_ge5;
  logic remain_is1;
  logic remain_is2;
  logic remain_is3;
  logic remain_is4;
  logic length_is1;
  logic length_is2;
  logic length_is3;
  logic length_ge3;
  logic length_ge4;
  logic rows_ge1;
  logic rows_ge2;
  logic rows_ge3;
  logic rows_ge4;
  logic remain_high;
  logic length_high;
  logic rows_high;

  assign remain_high = |remain_q[ROWLEN_W-1:3];
  assign length_high = |length_q[ROWLEN_W-1:3];
  assign rows_high = |rows_left_q[ROWCNT_W-1:3];
  assign remain_ge2 = remain_high || (remain_q[2:0] >= 3'd2);
  assign remain_ge3 = remain_high || (remain_q[2:0] >= 3'd3);
  assign remain_ge4 = remain_high || (remain_q[2:0] >= 3'd4);
  assign remain_ge5 = remain_high || (remain_q[2:0] >= 3'd5);
  assign remain_is1 = !remain_ge2;
  assign remain_is2 = remain_ge2 && !remain_ge3;
  assign remain_is3 = remain_ge3 && !remain_ge4;
  assign remain_is4 = remain_ge4 && !remain_ge5;
  assign length_ge3 = length_high || (length_q[2:0] >= 3'd3);
  assign length_ge4 = length_high || (length_q[2:0] >= 3'd4);
  assign length_is1 = !length_high && (length_q[2:0] == 3'd1);
  assign length_is2 = !length_high && (length_q[2:0] == 3'd2);
  assign length_is3 = length_ge3 && !length_ge4;
  assign rows_ge1 = rows_high || (rows_left_q[2:0] >= 3'd1);
  assign rows_ge2 = rows_high || (rows_left_q[2:0] >= 3'd2);
  assign rows_ge3 = rows_high || (rows_left_q[2:0] >= 3'd3);
  assign rows_ge4 = rows_high || (rows_left_q[2:0] >= 3'd4);

  // small offsets from the cursor and the next two row starts
  logic [UPPER_W-1:0] cursor_upper_inc;
  logic [UPPER_W-1:0] row1_upper_inc;
  logic [UPPER_W-1:0] row2_upper_inc;

  assign cursor_upper_inc = cursor_q[ADDR_W-1:2] + 1'b1;
  assign row1_upper_inc = row1_q[ADDR_W-1:2] + 1'b1;
  assign row2_upper_inc = row2_q[ADDR_W-1:2] + 1'b1;

  function automatic logic [ADDR_W-1:0] add_small(
    input logic [ADDR_W-1:0]  base,
    input logic [UPPER_W-1:0] upper_inc,
    input logic [1:0]         offset
  );
    logic [2:0] low;
    low = {1'b0, base[1:0]} + {1'b0, offset};
    add_small = {low[2] ? upper_inc : base[ADDR_W-1:2], low[1:0]};
  endfunction

  logic [ADDR_W-1:0] cursor_plus1;
  logic [ADDR_W-1:0] cursor_plus2;
  logic [ADDR_W-1:0] cursor_plus3;
  logic [ADDR_W-1:0] cursor_plus4;
  logic [ADDR_W-1:0] row1_plus1;
  logic [ADDR_W-1:0] row1_plus2;
  logic [ADDR_W-1:0] row1_plus3;
  logic [ADDR_W-1:0] row2_plus1;

  assign cursor_plus1 = add_small(cursor_q, cursor_upper_inc, 2'd1);
  assign cursor_plus2 = add_small(cursor_q, cursor_upper_inc, 2'd2);
  assign cursor_plus3 = add_small(cursor_q, cursor_upper_inc, 2'd3);
  assign cursor_plus4 = {cursor_upper_inc, cursor_q[1:0]};
  assign row1_plus1 = add_small(row1_q, row1_upper_inc, 2'd1);
  assign row1_plus2 = add_small(row1_q, row1_upper_inc, 2'd2);
  assign row1_plus3 = add_small(row1_q, row1_upper_inc, 2'd3);
  assign row2_plus1 = add_small(row2_q, row2_upper_inc, 2'd1);

  // next group: lane addresses and which lanes exist
  logic [ADDR_W-1:0] lane_address [NLANES];
  logic [NLANES-1:0] lane_exists;
  logic              next_exists;
  logic [NLANES-1:0] lane_last;

  always_comb begin
    lane_address[0] = cursor_q;
    lane_address[1] = remain_ge2 ? cursor_plus1 : row1_q;
    if (remain_ge3) begin
      lane_address[2] = cursor_plus2;
    end else if (remain_is2) begin
      lane_address[2] = row1_q;
    end else begin
      lane_address[2] = length_is1 ? row2_q : row1_plus1;
    end
    if (remain_ge4) begin
      lane_address[3] = cursor_plus3;
    end else if (remain_is3) begin
      lane_address[3] = row1_q;
    end else if (remain_is2) begin
      lane_address[3] = length_is1 ? row2_q : row1_plus1;
    end else if (length_is1) begin
      lane_address[3] = row3_q;
    end else begin
      lane_address[3] = length_is2 ? row2_q : row1_plus2;
    end
  end

  always_comb begin
    lane_exists[0] = 1'b1;
    lane_exists[1] = remain_ge2 || rows_ge1;
    lane_exists[2] = remain_ge3 || (remain_is2 && rows_ge1) || (remain_is1 && (length_is1 ? rows_ge2 : rows_ge1));
    lane_exists[3] = remain_ge4 || (remain_is3 && rows_ge1) || (remain_is2 && (length_is1 ? rows_ge2 : rows_ge1))
                   || (remain_is1 && (length_is1 ? rows_ge3 : (length_is2 ? rows_ge2 : rows_ge1)));
    next_exists = remain_ge5 || ((remain_is4 || remain_is3) && rows_ge1) || (remain_is2 && (length_ge3 ? rows_ge1 : rows_ge2))
                || (remain_is1 && (length_ge4 ? rows_ge1 : (length_is1 ? rows_ge4 : rows_ge2)));
  end

  assign lane_last[0] = !lane_exists[1];
  assign lane_last[1] = lane_exists[1] && !lane_exists[2];
  assign lane_last[2] = lane_exists[2] && !lane_exists[3];
  assign lane_last[3] = lane_exists[3] && !next_exists;

  logic [2:0] group_size;

  always_comb begin
    group_size = '0;
    for (int j = 0; j < NLANES; j++) begin
      group_size = group_size + {2'b0, lane_exists[j]};
    end
  end

  // hash lanes
  logic [CHAN_W-1:0] lane_chan [NLANES];

  for (genvar j = 0; j < NLANES; j++) begin : g_hash
    cri_hash u_hash (
      .address (lane_address[j]),
      .masks   (masks),
      .channel (lane_chan[j])
    );
  end

  // position after the group: rows crossed and column
  logic          cross_none;
  logic          cross_one;
  logic          cross_two;
  logic          cross_four;
  logic [1:0]    next_column;

  always_comb begin
    cross_none = remain_ge5;
    cross_one = remain_is4 || remain_is3 || (remain_is2 && length_ge3) || (remain_is1 && length_ge4);
    cross_two = (remain_is2 && length_is2) || (remain_is1 && (length_is2 || length_is3));
    cross_four = remain_is1 && length_is1;
    if (remain_is4) begin
      next_column = 2'd0;
    end else if (remain_is3) begin
      next_column = 2'd1;
    end else if (remain_is2) begin
      next_column = length_ge3 ? 2'd2 : 2'd0;
    end else if (length_ge4) begin
      next_column = 2'd3;
    end else begin
      next_column = length_is2 ? 2'd1 : 2'd0;
    end
  end

  // row start adders, shared by the init cycle and the row advance
  logic [ADDR_W-1:0] stride1;
  logic [ADDR_W-1:0] stride2;
  logic [ADDR_W-1:0] stride4;
  logic [ADDR_W-1:0] advance_stride;
  logic [ADDR_W-1:0] triple_sum;
  logic [ADDR_W-1:0] triple_carry;
  logic [ADDR_W-1:0] cursor_sum;
  logic [ADDR_W-1:0] row1_sum;
  logic [ADDR_W-1:0] row2_sum;
  logic [ADDR_W-1:0] row3_sum;

  assign stride1 = {{(ADDR_W-STRIDE_W){1'b0}}, stride_q};
  assign stride2 = {stride1[ADDR_W-2:0], 1'b0};
  assign stride4 = {stride1[ADDR_W-3:0], 2'b0};

  always_comb begin
    if (cross_one) begin
      advance_stride = stride1;
    end else if (cross_two) begin
      advance_stride = stride2;
    end else begin
      advance_stride = stride4;
    end
  end

  // The third row start in the init cycle is base + stride + 2 * stride, so
  // its adder takes the two outputs of a carry-save stage instead.
  assign triple_sum = cursor_q ^ stride1 ^ stride2;
  assign triple_carry = {((cursor_q[ADDR_W-2:0] & stride1[ADDR_W-2:0]) | (cursor_q[ADDR_W-2:0] & stride2[ADDR_W-2:0])
                         | (stride1[ADDR_W-2:0] & stride2[ADDR_W-2:0])), 1'b0};

  assign cursor_sum = cursor_q + advance_stride;
  assign row1_sum = (init_q ? cursor_q : row1_q) + (init_q ? stride1 : advance_stride);
  assign row2_sum = (init_q ? cursor_q : row2_q) + (init_q ? stride2 : advance_stride);
  assign row3_sum = (init_q ? triple_sum : row3_q) + (init_q ? triple_carry : advance_stride);

  // produce when at most four sectors stay after this cycle's sends
  logic produce;
  logic room;

  always_comb begin
    case (count_q)
      4'd5:    room = sent[0];
      4'd6:    room = sent[1];
      4'd7:    room = sent[2];
      4'd8:    room = sent[3];
      default: room = 1'b1;
    endcase
  end

  assign produce = producing_q && room;

  // walk state update
  logic                walk_enable;
  logic                walk_clk;
  logic [ADDR_W-1:0]   cursor_next;
  logic [ROWLEN_W-1:0] remain_next;
  logic [ROWCNT_W-1:0] rows_left_next;
  logic [ROWLEN_W-1:0] remain_minuend;
  logic [ROWLEN_W-1:0] remain_subtrahend;
  logic [2:0]          rows_crossed;

  assign walk_enable = load || init_q || produce;

  cri_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_comb begin
    if (cross_none) begin
      cursor_next = cursor_plus4;
    end else if (remain_is4) begin
      cursor_next = row1_q;
    end else if (remain_is3) begin
      cursor_next = row1_plus1;
    end else if (remain_is2) begin
      cursor_next = length_ge3 ? row1_plus2 : row2_q;
    end else if (length_ge4) begin
      cursor_next = row1_plus3;
    end else if (length_is3) begin
      cursor_next = row2_q;
    end else begin
      cursor_next = length_is2 ? row2_plus1 : cursor_sum;
    end
  end

  assign remain_minuend = cross_none ? remain_q : length_q;
  assign remain_subtrahend = cross_none ? ROWLEN_W'(4) : {{(ROWLEN_W-2){1'b0}}, next_column};
  assign remain_next = remain_minuend - remain_subtrahend;

  always_comb begin
    if (init_q || cross_one) begin
      rows_crossed = 3'd1;
    end else if (cross_two) begin
      rows_crossed = 3'd2;
    end else if (cross_four) begin
      rows_crossed = 3'd4;
    end else begin
      rows_crossed = 3'd0;
    end
  end

  assign rows_left_next = rows_left_q - {{(ROWCNT_W-3){1'b0}}, rows_crossed};

  always_ff @(posedge walk_clk) begin
    if (load) begin
      slot_q <= load_slot;
      attr_q <= load_desc[111:104];
      length_q <= desc_length;
      stride_q <= desc_stride;
      cursor_q <= desc_base;
      remain_q <= desc_length;
      rows_left_q <= desc_rows;
    end else if (init_q) begin
      rows_left_q <= rows_left_next;
      row1_q <= row1_sum;
      row2_q <= row2_sum;
      row3_q <= row3_sum;
    end else begin
      cursor_q <= cursor_next;
      remain_q <= remain_next;
      rows_left_q <= rows_left_next;
      if (!cross_none) begin
        row1_q <= row1_sum;
        row2_q <= row2_sum;
        row3_q <= row3_sum;
      end
    end
  end

  // buffer halves, written one group at a time
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    cri_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (produce && (write_half_q == h[0])),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    for (genvar j = 0; j < NLANES; j++) begin : g_entry
      logic [ADDR_W-1:0] address_q;
      logic [CHAN_W-1:0] chan_q;
      logic              last_q;

      always_ff @(posedge half_clk) begin
        address_q <= lane_address[j];
        chan_q <= lane_chan[j];
        last_q <= lane_last[j];
      end

      assign buf_address_q[4*h+j] = address_q;
      assign buf_chan_q[4*h+j] = chan_q;
      assign buf_last_q[4*h+j] = last_q;
    end
  end

  // control state
  logic [3:0] count_next;
  logic       finish;

  assign count_next = count_q - {1'b0, send_count} + (produce ? {1'b0, group_size} : 4'd0);
  assign finish = active_q && !init_q && !producing_q && (count_q == {1'b0, send_count});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      init_q <= 1'b0;
      producing_q <= 1'b0;
      empty_mark_q <= 1'b0;
      head_q <= '0;
      count_q <= '0;
      write_half_q <= 1'b0;
    end else begin
      empty_mark_q <= load && desc_empty;
      if (load) begin
        active_q <= !desc_empty;
        init_q <= !desc_empty;
        producing_q <= 1'b0;
        head_q <= '0;
        count_q <= '0;
        write_half_q <= 1'b0;
      end else begin
        if (finish) begin
          active_q <= 1'b0;
        end
        if (init_q) begin
          init_q <= 1'b0;
          producing_q <= 1'b1;
        end else if (produce) begin
          producing_q <= next_exists;
          write_half_q <= !write_half_q;
        end
        head_q <= head_q + send_count;
        count_q <= count_next;
      end
    end
  end

  // channel view of the next four entries after this cycle's sends and write
  logic [CHAN_W-1:0] merged_chan [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] position;
      position = head_q + 3'(i);
      if (producing_q && (4'(i) >= count_q) && (position[2] == write_half_q)) begin
        merged_chan[i] = lane_chan[position[1:0]];
      end else begin
        merged_chan[i] = buf_chan_q[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NLANES; k++) begin
      chan_view_q[k] <= merged_chan[send_count + 3'(k)];
    end
  end

  // offer: the in-order prefix that is valid, below the cap and free of repeats
  logic [NLANES-1:0] entry_ok;

  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      entry_ok[k] = (4'(k) < count_q) && (outstanding_q[chan_view_q[k]] != QCOUNT_W'(QDEPTH));
      for (int j = 0; j < k; j++) begin
        if (chan_view_q[j] == chan_view_q[k]) begin
          entry_ok[k] = 1'b0;
        end
      end
    end
  end

  assign offer[0] = entry_ok[0];
  assign offer[1] = entry_ok[0] && entry_ok[1];
  assign offer[2] = entry_ok[0] && entry_ok[1] && entry_ok[2];
  assign offer[3] = entry_ok[0] && entry_ok[1] && entry_ok[2] && entry_ok[3];

  // outstanding counts, cleared on load
  logic [NCHAN-1:0] increment;
  logic [NCHAN-1:0] decrement;

  always_comb begin
    for (int c = 0; c < NCHAN; c++) begin
      increment[c] = 1'b0;
      for (int k = 0; k < NLANES; k++) begin
        if (sent[k] && (chan_view_q[k] == CHAN_W'(c))) begin
          increment[c] = 1'b1;
        end
      end
      decrement[c] = active_q && event_valid[c] && (event_slot[SLOT_W*c +: SLOT_W] == slot_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NCHAN; c++) begin
      if (!rst_n || load) begin
        outstanding_q[c] <= '0;
      end else if (increment[c] && !decrement[c]) begin
        outstanding_q[c] <= outstanding_q[c] + 1'b1;
      end else if (decrement[c] && !increment[c]) begin
        outstanding_q[c] <= outstanding_q[c] - 1'b1;
      end
    end
  end

  // outputs
  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      chan_view[CHAN_W*k +: CHAN_W] = chan_view_q[k];
    end
    for (int e = 0; e < 8; e++) begin
      buffer_address[ADDR_W*e +: ADDR_W] = buf_address_q[e];
      buffer_last[e] = buf_last_q[e];
    end
  end

  assign head = head_q;
  assign slot = slot_q;
  assign attributes = attr_q;
  assign active = active_q;
  assign empty_mark = empty_mark_q;

endmodule
