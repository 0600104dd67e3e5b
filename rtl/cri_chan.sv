// One request channel of a partition.
// A request from the spine is registered, then written into the channel's queue
// macro at {slot, tail}. Each cycle the pick takes the oldest slot with a queued
// request, if the channel has credit, and sends that slot's head address to the
// macro, whose read data is registered onto the channel. The credit counter
// tracks requests sent and not yet returned by the crossbar.
module cri_chan
  import cri_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     core_rst_n,
  input  logic                     link_rst_n,
  input  logic                     wr_valid,
  input  logic [REQ_W-1:0]         wr_data,
  input  logic [NSLOTS*NSLOTS-1:0] older,
  input  logic [CREDIT_W-1:0]      credit_limit,
  input  logic                     chan_credit,
  output logic [NSLOTS-1:0]        slot_ready,
  output logic                     iss_valid,
  output logic [SLOT_W-1:0]        iss_slot,
  output logic                     chan_valid,
  output logic [REQ_W-1:0]         chan_data,
  output logic                     credit_error
);

  localparam int SLOT_LSB = ADDR_W;

  // input registers, a stage of SEND_TO_WRITE
  // Neither valid bit is reset here. The stage behind applies the registered
  // resets of the same cycle, so a transfer is taken exactly when its reset pin
  // was high in that cycle.
  logic                wr_valid_q;
  logic [REQ_W-1:0]    wr_data_q;
  logic [CREDIT_W-1:0] credit_limit_q;
  logic                credit_q;

  always_ff @(posedge clk) begin
    wr_valid_q <= wr_valid;
    wr_data_q <= wr_data;
    credit_limit_q <= credit_limit;
    credit_q <= chan_credit;
  end

  // queue write decode
  logic [SLOT_W-1:0] wr_slot;
  logic [NSLOTS-1:0] wr_hit;

  assign wr_slot = wr_data_q[SLOT_LSB +: SLOT_W];

  for (genvar s = 0; s < NSLOTS; s++) begin : g_wr_hit
    assign wr_hit[s] = wr_valid_q & (wr_slot == SLOT_W'(s));
  end

  // per-slot queue state, written in the last stage of SEND_TO_WRITE
  logic                     credit_go;
  logic [NSLOTS-1:0]        pick;
  logic [QPTR_W*NSLOTS-1:0] head_all;
  logic [QPTR_W*NSLOTS-1:0] tail_all;

  for (genvar s = 0; s < NSLOTS; s++) begin : g_slot
    logic                slot_clk;
    logic [QPTR_W-1:0]   head_q;
    logic [QPTR_W-1:0]   tail_q;
    logic [QCOUNT_W-1:0] count_q;

    cri_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (wr_hit[s] | pick[s] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!core_rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
      end else begin
        head_q <= head_q + QPTR_W'(pick[s]);
        tail_q <= tail_q + QPTR_W'(wr_hit[s]);
        count_q <= count_q + QCOUNT_W'(wr_hit[s]) - QCOUNT_W'(pick[s]);
      end
    end

    assign slot_ready[s] = count_q != '0;
    assign head_all[QPTR_W*s +: QPTR_W] = head_q;
    assign tail_all[QPTR_W*s +: QPTR_W] = tail_q;
  end

  // tail of the slot being written
  logic [QPTR_W-1:0] wr_tail;

  always_comb begin
    wr_tail = '0;
    for (int s = 0; s < NSLOTS; s++) begin
      wr_tail = wr_tail | ({QPTR_W{wr_hit[s]}} & tail_all[QPTR_W*s +: QPTR_W]);
    end
  end

  // oldest ready slot
  // Flat AND-OR over the age matrix to fit the one-cycle pick.
  for (genvar i = 0; i < NSLOTS; i++) begin : g_pick
    logic [NSLOTS-1:0] older_than_i;

    for (genvar j = 0; j < NSLOTS; j++) begin : g_col
      assign older_than_i[j] = older[j*NSLOTS+i];
    end

    assign pick[i] = slot_ready[i] & credit_go & ~|(slot_ready & older_than_i);
  end

  logic              pick_go;
  logic [SLOT_W-1:0] pick_slot;
  logic [QPTR_W-1:0] pick_head;

  assign pick_go = (|slot_ready) & credit_go;

  always_comb begin
    pick_slot = '0;
    pick_head = '0;
    for (int s = 0; s < NSLOTS; s++) begin
      pick_slot = pick_slot | ({SLOT_W{pick[s]}} & SLOT_W'(s));
      pick_head = pick_head | ({QPTR_W{pick[s]}} & head_all[QPTR_W*s +: QPTR_W]);
    end
  end

  // queue macro
  logic [REQ_W-1:0] read_data;

  cri_queue_ram u_queue (
    .clk           (clk),
    .write_enable  (wr_valid_q),
    .write_address ({wr_slot, wr_tail}),
    .write_data    (wr_data_q),
    .read_enable   (pick_go),
    .read_address  ({pick_slot, pick_head}),
    .read_data     (read_data)
  );

  // issue event
  always_ff @(posedge clk) begin
    iss_valid <= pick_go;
    iss_slot <= pick_slot;
  end

  // output register, zero while idle
  logic send;

  assign send = iss_valid & link_rst_n;

  always_ff @(posedge clk) begin
    chan_valid <= send;
    chan_data <= {REQ_W{send}} & read_data;
  end

  // credit counter
  // A credit that finds nothing outstanding is dropped and flagged.
  logic [CREDIT_W-1:0] credit_count_q;
  logic                credit_ok_q;
  logic                credit_take;
  logic [CREDIT_W-1:0] count_hold;
  logic [CREDIT_W-1:0] count_step;

  assign credit_take = credit_q & (credit_count_q != '0);
  assign count_hold = credit_count_q - CREDIT_W'(credit_take);
  assign count_step = count_hold + CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      credit_count_q <= '0;
      credit_ok_q <= 1'b0;
      credit_error <= 1'b0;
    end else begin
      credit_count_q <= pick_go ? count_step : count_hold;
      credit_ok_q <= pick_go ? (count_step < credit_limit_q) : (count_hold < credit_limit_q);
      credit_error <= credit_error | (credit_q & ~credit_take);
    end
  end

  // no pick while either reset is low
  assign credit_go = credit_ok_q & core_rst_n & link_rst_n;

endmodule
