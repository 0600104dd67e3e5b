// Shared group producer of the sector generator.
// Each cycle it serves the one context named by the registered select: it reads
// that context's walk state, forms the next four sectors of the walk with their
// channels and last flags, and returns the walk state after them. In an init
// cycle it computes the starts of the next three rows instead and forms no group.
module cri_producer
  import cri_pkg::*;
(
  // served context, one-hot, in one copy for each field group of the state
  // mux, and init cycle
  input  logic [NCTX-1:0]             served [4],
  input  logic                        init,

  // configuration
  input  logic [NMASKS*MASK_W-1:0]    masks,

  // walk state of every context
  input  logic [NCTX*ROWLEN_W-1:0]    length,
  input  logic [NCTX*STRIDE_W-1:0]    stride,
  input  logic [NCTX*ADDR_W-1:0]      cursor,
  input  logic [NCTX*ROWLEN_W-1:0]    remain,
  input  logic [NCTX*ROWCNT_W-1:0]    rows_left,
  input  logic [NCTX*ADDR_W-1:0]      row1,
  input  logic [NCTX*ADDR_W-1:0]      row2,
  input  logic [NCTX*ADDR_W-1:0]      row3,

  // group
  output logic [NLANES*ADDR_W-1:0]    group_address,
  output logic [NLANES*CHAN_W-1:0]    group_chan,
  output logic [NLANES-1:0]           group_last,
  output logic [2:0]                  group_size,
  output logic                        next_exists,

  // walk state after the group, or after the init cycle
  output logic [ADDR_W-1:0]           cursor_next,
  output logic [ROWLEN_W-1:0]         remain_next,
  output logic [ROWCNT_W-1:0]         rows_left_next,
  output logic [ADDR_W-1:0]           row1_next,
  output logic [ADDR_W-1:0]           row2_next,
  output logic [ADDR_W-1:0]           row3_next
);

  localparam int UPPER_W = ADDR_W - 2;

  // state of the served context
  logic [ROWLEN_W-1:0] length_q;
  logic [STRIDE_W-1:0] stride_q;
  logic [ADDR_W-1:0]   cursor_q;
  logic [ROWLEN_W-1:0] remain_q;
  logic [ROWCNT_W-1:0] rows_left_q;
  logic [ADDR_W-1:0]   row1_q;
  logic [ADDR_W-1:0]   row2_q;
  logic [ADDR_W-1:0]   row3_q;

  always_comb begin
    length_q = '0;
    stride_q = '0;
    cursor_q = '0;
    remain_q = '0;
    rows_left_q = '0;
    row1_q = '0;
    row2_q = '0;
    row3_q = '0;
    for (int c = 0; c < NCTX; c++) begin
      if (served[0][c]) begin
        cursor_q = cursor_q | cursor[ADDR_W*c +: ADDR_W];
        remain_q = remain_q | remain[ROWLEN_W*c +: ROWLEN_W];
        length_q = length_q | length[ROWLEN_W*c +: ROWLEN_W];
      end
      if (served[1][c]) begin
        row1_q = row1_q | row1[ADDR_W*c +: ADDR_W];
        rows_left_q = rows_left_q | rows_left[ROWCNT_W*c +: ROWCNT_W];
      end
      if (served[2][c]) begin
        row2_q = row2_q | row2[ADDR_W*c +: ADDR_W];
        stride_q = stride_q | stride[STRIDE_W*c +: STRIDE_W];
      end
      if (served[3][c]) begin
        row3_q = row3_q | row3[ADDR_W*c +: ADDR_W];
      end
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

  // lane addresses and which lanes exist
  logic [ADDR_W-1:0] lane_address [NLANES];
  logic [NLANES-1:0] lane_exists;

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

  assign group_last[0] = !lane_exists[1];
  assign group_last[1] = lane_exists[1] && !lane_exists[2];
  assign group_last[2] = lane_exists[2] && !lane_exists[3];
  assign group_last[3] = lane_exists[3] && !next_exists;

  always_comb begin
    group_size = '0;
    for (int j = 0; j < NLANES; j++) begin
      group_size = group_size + {2'b0, lane_exists[j]};
    end
  end

  // hash lanes
  for (genvar j = 0; j < NLANES; j++) begin : g_hash
    cri_hash u_hash (
      .address (lane_address[j]),
      .masks   (masks),
      .channel (group_chan[CHAN_W*j +: CHAN_W])
    );

    assign group_address[ADDR_W*j +: ADDR_W] = lane_address[j];
  end

  // position after the group: rows crossed and column
  logic       cross_none;
  logic       cross_one;
  logic       cross_two;
  logic       cross_four;
  logic [1:0] next_column;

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
  assign row1_sum = (init ? cursor_q : row1_q) + (init ? stride1 : advance_stride);
  assign row2_sum = (init ? cursor_q : row2_q) + (init ? stride2 : advance_stride);
  assign row3_sum = (init ? triple_sum : row3_q) + (init ? triple_carry : advance_stride);

  // walk state after the group
  logic [ROWLEN_W-1:0] remain_minuend;
  logic [ROWLEN_W-1:0] remain_subtrahend;
  logic [2:0]          rows_crossed;
  logic [ADDR_W-1:0]   cursor_advance;

  always_comb begin
    if (cross_none) begin
      cursor_advance = cursor_plus4;
    end else if (remain_is4) begin
      cursor_advance = row1_q;
    end else if (remain_is3) begin
      cursor_advance = row1_plus1;
    end else if (remain_is2) begin
      cursor_advance = length_ge3 ? row1_plus2 : row2_q;
    end else if (length_ge4) begin
      cursor_advance = row1_plus3;
    end else if (length_is3) begin
      cursor_advance = row2_q;
    end else begin
      cursor_advance = length_is2 ? row2_plus1 : cursor_sum;
    end
  end

  assign remain_minuend = cross_none ? remain_q : length_q;
  assign remain_subtrahend = cross_none ? ROWLEN_W'(4) : {{(ROWLEN_W-2){1'b0}}, next_column};

  always_comb begin
    if (init || cross_one) begin
      rows_crossed = 3'd1;
    end else if (cross_two) begin
      rows_crossed = 3'd2;
    end else if (cross_four) begin
      rows_crossed = 3'd4;
    end else begin
      rows_crossed = 3'd0;
    end
  end

  assign cursor_next = init ? cursor_q : cursor_advance;
  assign remain_next = init ? remain_q : (remain_minuend - remain_subtrahend);
  assign rows_left_next = rows_left_q - {{(ROWCNT_W-3){1'b0}}, rows_crossed};
  assign row1_next = (init || !cross_none) ? row1_sum : row1_q;
  assign row2_next = (init || !cross_none) ? row2_sum : row2_q;
  assign row3_next = (init || !cross_none) ? row3_sum : row3_q;

endmodule
