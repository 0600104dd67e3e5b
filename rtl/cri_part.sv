// Partition of four request channels with their queues, credits and age matrix.
// Requests from the spine are queued per slot and channel, and each channel sends
// its oldest ready slot's head request whenever it has credit. Both resets are
// registered again here, and every other port is registered in the channel
// slices, the age matrix or the busy register.
module cri_part
  import cri_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              link_rst_n,
  input  logic                              scan_en,
  // Scan chains are stitched by the flow, so the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAN_PER_PART-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAN_PER_PART-1:0]          scan_out,
  input  logic [CHAN_PER_PART-1:0]          wr_valid,
  input  logic [CHAN_PER_PART*REQ_W-1:0]    wr_data,
  input  logic                              alloc_valid,
  input  logic [SLOT_W-1:0]                 alloc_slot,
  input  logic [CHAN_PER_PART*CREDIT_W-1:0] credit_limit,
  output logic [CHAN_PER_PART-1:0]          iss_valid,
  output logic [CHAN_PER_PART*SLOT_W-1:0]   iss_slot,
  output logic [NSLOTS-1:0]                 slot_busy,
  output logic [CHAN_PER_PART-1:0]          credit_error,
  output logic [CHAN_PER_PART-1:0]          chan_valid,
  output logic [CHAN_PER_PART*REQ_W-1:0]    chan_data,
  input  logic [CHAN_PER_PART-1:0]          chan_credit
);

  assign scan_out = '0;

  // reset registers
  logic core_rst_n_q;
  logic link_rst_n_q;

  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
    link_rst_n_q <= link_rst_n;
  end

  // age matrix
  logic [NSLOTS*NSLOTS-1:0] older;

  cri_age_matrix u_age (
    .clk         (clk),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .older       (older)
  );

  // channel slices
  logic [NSLOTS-1:0] slot_ready [CHAN_PER_PART];

  for (genvar c = 0; c < CHAN_PER_PART; c++) begin : g_chan
    cri_chan u_chan (
      .clk          (clk),
      .scan_en      (scan_en),
      .core_rst_n   (core_rst_n_q),
      .link_rst_n   (link_rst_n_q),
      .wr_valid     (wr_valid[c]),
      .wr_data      (wr_data[REQ_W*c +: REQ_W]),
      .older        (older),
      .credit_limit (credit_limit[CREDIT_W*c +: CREDIT_W]),
      .chan_credit  (chan_credit[c]),
      .slot_ready   (slot_ready[c]),
      .iss_valid    (iss_valid[c]),
      .iss_slot     (iss_slot[SLOT_W*c +: SLOT_W]),
      .chan_valid   (chan_valid[c]),
      .chan_data    (chan_data[REQ_W*c +: REQ_W]),
      .credit_error (credit_error[c])
    );
  end

  // busy register, the first stage of WRITE_TO_BUSY
  logic [NSLOTS-1:0] any_ready;

  always_comb begin
    any_ready = '0;
    for (int c = 0; c < CHAN_PER_PART; c++) begin
      any_ready = any_ready | slot_ready[c];
    end
  end

  always_ff @(posedge clk) begin
    slot_busy <= any_ready;
  end

endmodule
