// One walker context of the sector generator.
// A load takes a descriptor from the table. The producer of its pair then serves
// the context, first for one init cycle and later one group at a time, writing the
// next four sectors of its walk into one bank of a twelve-entry buffer and
// returning the walk state after them. The arbiter sees the oldest four entries
// through a registered channel view, and the context counts its requests
// outstanding per channel.
module cri_walker
  import cri_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // load from the descriptor table
  input  logic                      load,
  input  logic [SLOT_W-1:0]         load_slot,
  // reserved bits and the byte offsets within a sector are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_W-1:0]         load_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  // producer
  input  logic                      served,
  input  logic                      init,
  input  logic [NLANES*ADDR_W-1:0]  group_address,
  input  logic [NLANES*CHAN_W-1:0]  group_chan,
  input  logic [NLANES-1:0]         group_last,
  input  logic [2:0]                group_size,
  input  logic                      next_exists,
  input  logic [ADDR_W-1:0]         cursor_next,
  input  logic [ROWLEN_W-1:0]       remain_next,
  input  logic [ROWCNT_W-1:0]       rows_left_next,
  input  logic [ADDR_W-1:0]         row1_next,
  input  logic [ADDR_W-1:0]         row2_next,
  input  logic [ADDR_W-1:0]         row3_next,
  output logic [ROWLEN_W-1:0]       length,
  output logic [STRIDE_W-1:0]       stride,
  output logic [ADDR_W-1:0]         cursor,
  output logic [ROWLEN_W-1:0]       remain,
  output logic [ROWCNT_W-1:0]       rows_left,
  output logic [ADDR_W-1:0]         row1,
  output logic [ADDR_W-1:0]         row2,
  output logic [ADDR_W-1:0]         row3,
  output logic                      producing_next,
  output logic                      room_next,

  // arbitration
  input  logic [NLANES-1:0]         sent,
  output logic [NLANES-1:0]         offer,
  output logic [NLANES*CHAN_W-1:0]  chan_view,

  // issue events from the steering banks
  input  logic [NCHAN-1:0]          event_valid,
  input  logic [NCHAN*SLOT_W-1:0]   event_slot,

  // view entries for the lane registers
  output logic [NLANES*ADDR_W-1:0]  view_address,
  output logic [NLANES-1:0]         view_last,
  output logic [SLOT_W-1:0]         slot,
  output logic [ATTR_W-1:0]         attributes,

  // state
  output logic                      active,
  output logic                      empty_mark
);

  // descriptor fields
  logic [ROWLEN_W-1:0] desc_length;
  logic [ROWCNT_W-1:0] desc_rows;
  logic                desc_empty;

  assign desc_length = load_desc[91:80];
  assign desc_rows = load_desc[103:92];
  assign desc_empty = (desc_length == '0) || (desc_rows == '0);

  // control state
  logic       active_q;
  logic       producing_q;
  logic       empty_mark_q;
  logic [3:0] head_q;
  logic [3:0] count_q;
  logic [1:0] write_bank_q;
  logic       write;

  // A served context writes its group at the next edge. The select that
  // served it already made sure that the target bank is free.
  assign write = served && !init && producing_q;

  // send count, from the thermometer code of the sent entries
  logic [2:0]  send_count;
  logic [4:0]  send_hot;

  always_comb begin
    send_count = '0;
    for (int k = 0; k < NLANES; k++) begin
      send_count = send_count + {2'b0, sent[k]};
    end
    send_hot[0] = !sent[0];
    for (int s = 1; s < NLANES; s++) begin
      send_hot[s] = sent[s-1] && !sent[s];
    end
    send_hot[NLANES] = sent[NLANES-1];
  end

  // walk state, written at load and whenever a producer serves the context
  logic                walk_clk;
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

  cri_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (load || served),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (load) begin
      slot_q <= load_slot;
      attr_q <= load_desc[111:104];
      length_q <= desc_length;
      stride_q <= load_desc[79:53];
      cursor_q <= load_desc[47:5];
      remain_q <= desc_length;
      rows_left_q <= desc_rows;
    end else begin
      cursor_q <= cursor_next;
      remain_q <= remain_next;
      rows_left_q <= rows_left_next;
      row1_q <= row1_next;
      row2_q <= row2_next;
      row3_q <= row3_next;
    end
  end

  // buffer banks, written one group at a time
  logic [ADDR_W-1:0] buf_address_q [12];
  logic [CHAN_W-1:0] buf_chan_q [12];
  logic              buf_last_q [12];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic bank_clk;

    cri_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write && (write_bank_q == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    for (genvar j = 0; j < NLANES; j++) begin : g_entry
      logic [ADDR_W-1:0] address_q;
      logic [CHAN_W-1:0] chan_q;
      logic              last_q;

      always_ff @(posedge bank_clk) begin
        address_q <= group_address[ADDR_W*j +: ADDR_W];
        chan_q <= group_chan[CHAN_W*j +: CHAN_W];
        last_q <= group_last[j];
      end

      assign buf_address_q[4*b+j] = address_q;
      assign buf_chan_q[4*b+j] = chan_q;
      assign buf_last_q[4*b+j] = last_q;
    end
  end

  // control state
  logic [3:0] count_next;
  logic [4:0] head_sum;
  logic [3:0] head_next;
  logic       finish;

  assign count_next = count_q - {1'b0, send_count} + (write ? {1'b0, group_size} : 4'd0);
  assign head_sum = {1'b0, head_q} + {2'b0, send_count};
  assign head_next = (head_sum >= 5'd12) ? 4'(head_sum - 5'd12) : head_sum[3:0];
  assign finish = active_q && !producing_q && !(served && init) && (count_q == {1'b0, send_count});

  always_comb begin
    producing_next = producing_q;
    if (served && init) begin
      producing_next = active_q;
    end else if (write) begin
      producing_next = next_exists;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      producing_q <= 1'b0;
      empty_mark_q <= 1'b0;
      head_q <= '0;
      count_q <= '0;
      write_bank_q <= '0;
    end else begin
      empty_mark_q <= load && desc_empty;
      if (load) begin
        active_q <= !desc_empty;
        producing_q <= 1'b0;
        head_q <= '0;
        count_q <= '0;
        write_bank_q <= '0;
      end else begin
        if (finish) begin
          active_q <= 1'b0;
        end
        producing_q <= producing_next;
        if (write) begin
          write_bank_q <= (write_bank_q == 2'd2) ? 2'd0 : write_bank_q + 2'd1;
        end
        head_q <= head_next;
        count_q <= count_next;
      end
    end
  end

  // Room for a group written in the next cycle, whatever that cycle sends: at
  // most eight entries may stay after this cycle. The sends come late, so the
  // needed count is formed first and only selects among them. A group written
  // now counts as four, which is exact for every group but a descriptor's last,
  // and after the last one the context no longer produces.
  logic signed [5:0] need;

  assign need = $signed({2'b0, count_q}) + (write ? 6'sd4 : 6'sd0) - 6'sd8;

  always_comb begin
    case (need)
      6'sd1:   room_next = sent[0];
      6'sd2:   room_next = sent[1];
      6'sd3:   room_next = sent[2];
      6'sd4:   room_next = sent[3];
      default: room_next = (need <= 6'sd0);
    endcase
  end

  // The channel view holds the four oldest entries after this cycle's sends,
  // taken from the buffer as it stands. A group written at this edge shows one
  // cycle later, which the twelve entries cover.
  logic [CHAN_W-1:0] ahead_chan [8];
  logic              ahead_valid [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] position;
      position = {1'b0, head_q} + 5'(j);
      if (position >= 5'd12) begin
        position = position - 5'd12;
      end
      ahead_chan[j] = buf_chan_q[position[3:0]];
      ahead_valid[j] = count_q > 4'(j);
    end
  end

  // repeats among entries at most three apart
  logic repeat_ahead [8][8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        repeat_ahead[j][k] = (j < k) && (k - j < NLANES) && (ahead_chan[j] == ahead_chan[k]);
      end
    end
  end

  logic [CHAN_W-1:0] view_chan_next [NLANES];
  logic [NCHAN-1:0]  view_hot_next [NLANES];
  logic [NLANES-1:0] view_valid_next;
  logic [NLANES-1:0] view_repeat_next;

  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      view_chan_next[k] = '0;
      view_valid_next[k] = 1'b0;
      view_repeat_next[k] = 1'b0;
      for (int s = 0; s <= NLANES; s++) begin
        if (send_hot[s]) begin
          view_chan_next[k] = view_chan_next[k] | ahead_chan[s+k];
          view_valid_next[k] = view_valid_next[k] | ahead_valid[s+k];
          for (int j = 0; j < k; j++) begin
            view_repeat_next[k] = view_repeat_next[k] | repeat_ahead[s+j][s+k];
          end
        end
      end
    end
  end

  // The one-hot view is decoded after the send mux, so the late sends drive
  // four channel bits per entry instead of sixteen.
  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      view_hot_next[k] = '0;
      view_hot_next[k][view_chan_next[k]] = 1'b1;
    end
  end

  logic [CHAN_W-1:0] chan_view_q [NLANES];
  logic [NCHAN-1:0]  view_hot_q [NLANES];
  logic [NLANES-1:0] view_valid_q;
  logic [NLANES-1:0] view_repeat_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NLANES; k++) begin
      chan_view_q[k] <= view_chan_next[k];
      view_hot_q[k] <= view_hot_next[k];
    end
    view_repeat_q <= view_repeat_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      view_valid_q <= '0;
    end else begin
      view_valid_q <= view_valid_next;
    end
  end

  // outstanding requests per channel, 0 to QDEPTH
  logic [QCOUNT_W-1:0] outstanding_q [NCHAN];
  logic [NCHAN-1:0]    capped;

  // The count never passes QDEPTH, so its top bit alone marks a capped channel.
  always_comb begin
    for (int c = 0; c < NCHAN; c++) begin
      capped[c] = outstanding_q[c][QCOUNT_W-1];
    end
  end

  // offer: the in-order prefix that is valid, below the cap and free of repeats
  logic [NLANES-1:0] entry_ok;

  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      entry_ok[k] = view_valid_q[k] && !view_repeat_q[k] && !(|(view_hot_q[k] & capped));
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
        increment[c] = increment[c] | (sent[k] & view_hot_q[k][c]);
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

  // Addresses and last flags of the four oldest entries, selected by the head
  // alone, so the lane select of the arbiter only picks among four per context.
  logic [11:0] view_entry [NLANES];

  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      logic [4:0] position;
      position = {1'b0, head_q} + 5'(k);
      if (position >= 5'd12) begin
        position = position - 5'd12;
      end
      for (int e = 0; e < 12; e++) begin
        view_entry[k][e] = (position == 5'(e));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      view_address[ADDR_W*k +: ADDR_W] = '0;
      view_last[k] = 1'b0;
      for (int e = 0; e < 12; e++) begin
        if (view_entry[k][e]) begin
          view_address[ADDR_W*k +: ADDR_W] = view_address[ADDR_W*k +: ADDR_W] | buf_address_q[e];
          view_last[k] = view_last[k] | buf_last_q[e];
        end
      end
    end
  end

  // outputs
  always_comb begin
    for (int k = 0; k < NLANES; k++) begin
      chan_view[CHAN_W*k +: CHAN_W] = chan_view_q[k];
    end
  end

  assign length = length_q;
  assign stride = stride_q;
  assign cursor = cursor_q;
  assign remain = remain_q;
  assign rows_left = rows_left_q;
  assign row1 = row1_q;
  assign row2 = row2_q;
  assign row3 = row3_q;
  assign slot = slot_q;
  assign attributes = attr_q;
  assign active = active_q;
  assign empty_mark = empty_mark_q;

endmodule
