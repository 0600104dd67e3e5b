// Hoverfly-CRI top level: the spine and the four partitions.
// Partition p serves channels 4p to 4p+3. Scan chains 4p+j pass through chain
// j of partition p, and chains 16 to 19 through the spine.
module cri_top
  import cri_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_W-1:0]      desc_data,
  output logic [SLOT_W-1:0]      desc_slot,
  output logic                   retire_valid,
  output logic [SLOT_W-1:0]      retire_slot,

  output logic [NCHAN-1:0]       chan_valid,
  output logic [NCHAN*REQ_W-1:0] chan_data,
  input  logic [NCHAN-1:0]       chan_credit,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic [19:0]            scan_in,
  output logic [19:0]            scan_out
);

  // The slot number travels in SLOT_W bits at the ports and in every request.
  if (SLOT_W != 5 || NSLOTS < 16 || NSLOTS > 2**SLOT_W) begin : g_size_check
    $error("cri_pkg: NSLOTS must be 16 to 32 with SLOT_W of 5");
  end

  logic [NPART-1:0]          part_rst_n;
  logic [NPART-1:0]          part_link_rst_n;
  logic [NCHAN-1:0]          part_wr_valid;
  logic [NCHAN*REQ_W-1:0]    part_wr_data;
  logic [NPART-1:0]          part_alloc_valid;
  logic [NPART*SLOT_W-1:0]   part_alloc_slot;
  logic [NCHAN*CREDIT_W-1:0] part_credit_limit;
  logic [NCHAN-1:0]          part_iss_valid;
  logic [NCHAN*SLOT_W-1:0]   part_iss_slot;
  logic [NPART*NSLOTS-1:0]   part_slot_busy;
  logic [NCHAN-1:0]          part_credit_error;

  cri_spine u_spine (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_rst_n        (link_rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .desc_slot         (desc_slot),
    .retire_valid      (retire_valid),
    .retire_slot       (retire_slot),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .part_rst_n        (part_rst_n),
    .part_link_rst_n   (part_link_rst_n),
    .part_wr_valid     (part_wr_valid),
    .part_wr_data      (part_wr_data),
    .part_alloc_valid  (part_alloc_valid),
    .part_alloc_slot   (part_alloc_slot),
    .part_credit_limit (part_credit_limit),
    .part_iss_valid    (part_iss_valid),
    .part_iss_slot     (part_iss_slot),
    .part_slot_busy    (part_slot_busy),
    .part_credit_error (part_credit_error)
  );

  cri_part u_part_nw (
    .clk          (clk),
    .rst_n        (part_rst_n[0]),
    .link_rst_n   (part_link_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .wr_valid     (part_wr_valid[0*CHAN_PER_PART +: CHAN_PER_PART]),
    .wr_data      (part_wr_data[0*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .alloc_valid  (part_alloc_valid[0]),
    .alloc_slot   (part_alloc_slot[0*SLOT_W +: SLOT_W]),
    .credit_limit (part_credit_limit[0*CHAN_PER_PART*CREDIT_W +: CHAN_PER_PART*CREDIT_W]),
    .iss_valid    (part_iss_valid[0*CHAN_PER_PART +: CHAN_PER_PART]),
    .iss_slot     (part_iss_slot[0*CHAN_PER_PART*SLOT_W +: CHAN_PER_PART*SLOT_W]),
    .slot_busy    (part_slot_busy[0*NSLOTS +: NSLOTS]),
    .credit_error (part_credit_error[0*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_valid   (chan_valid[0*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_data    (chan_data[0*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .chan_credit  (chan_credit[0*CHAN_PER_PART +: CHAN_PER_PART])
  );

  cri_part u_part_ne (
    .clk          (clk),
    .rst_n        (part_rst_n[1]),
    .link_rst_n   (part_link_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .wr_valid     (part_wr_valid[1*CHAN_PER_PART +: CHAN_PER_PART]),
    .wr_data      (part_wr_data[1*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .alloc_valid  (part_alloc_valid[1]),
    .alloc_slot   (part_alloc_slot[1*SLOT_W +: SLOT_W]),
    .credit_limit (part_credit_limit[1*CHAN_PER_PART*CREDIT_W +: CHAN_PER_PART*CREDIT_W]),
    .iss_valid    (part_iss_valid[1*CHAN_PER_PART +: CHAN_PER_PART]),
    .iss_slot     (part_iss_slot[1*CHAN_PER_PART*SLOT_W +: CHAN_PER_PART*SLOT_W]),
    .slot_busy    (part_slot_busy[1*NSLOTS +: NSLOTS]),
    .credit_error (part_credit_error[1*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_valid   (chan_valid[1*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_data    (chan_data[1*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .chan_credit  (chan_credit[1*CHAN_PER_PART +: CHAN_PER_PART])
  );

  cri_part u_part_sw (
    .clk          (clk),
    .rst_n        (part_rst_n[2]),
    .link_rst_n   (part_link_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .wr_valid     (part_wr_valid[2*CHAN_PER_PART +: CHAN_PER_PART]),
    .wr_data      (part_wr_data[2*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .alloc_valid  (part_alloc_valid[2]),
    .alloc_slot   (part_alloc_slot[2*SLOT_W +: SLOT_W]),
    .credit_limit (part_credit_limit[2*CHAN_PER_PART*CREDIT_W +: CHAN_PER_PART*CREDIT_W]),
    .iss_valid    (part_iss_valid[2*CHAN_PER_PART +: CHAN_PER_PART]),
    .iss_slot     (part_iss_slot[2*CHAN_PER_PART*SLOT_W +: CHAN_PER_PART*SLOT_W]),
    .slot_busy    (part_slot_busy[2*NSLOTS +: NSLOTS]),
    .credit_error (part_credit_error[2*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_valid   (chan_valid[2*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_data    (chan_data[2*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .chan_credit  (chan_credit[2*CHAN_PER_PART +: CHAN_PER_PART])
  );

  cri_part u_part_se (
    .clk          (clk),
    .rst_n        (part_rst_n[3]),
    .link_rst_n   (part_link_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .wr_valid     (part_wr_valid[3*CHAN_PER_PART +: CHAN_PER_PART]),
    .wr_data      (part_wr_data[3*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .alloc_valid  (part_alloc_valid[3]),
    .alloc_slot   (part_alloc_slot[3*SLOT_W +: SLOT_W]),
    .credit_limit (part_credit_limit[3*CHAN_PER_PART*CREDIT_W +: CHAN_PER_PART*CREDIT_W]),
    .iss_valid    (part_iss_valid[3*CHAN_PER_PART +: CHAN_PER_PART]),
    .iss_slot     (part_iss_slot[3*CHAN_PER_PART*SLOT_W +: CHAN_PER_PART*SLOT_W]),
    .slot_busy    (part_slot_busy[3*NSLOTS +: NSLOTS]),
    .credit_error (part_credit_error[3*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_valid   (chan_valid[3*CHAN_PER_PART +: CHAN_PER_PART]),
    .chan_data    (chan_data[3*CHAN_PER_PART*REQ_W +: CHAN_PER_PART*REQ_W]),
    .chan_credit  (chan_credit[3*CHAN_PER_PART +: CHAN_PER_PART])
  );

endmodule
