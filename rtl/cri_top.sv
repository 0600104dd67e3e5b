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
    .wr_valid     (part_wr_valid[3:0]),
    .wr_data      (part_wr_data[255:0]),
    .alloc_valid  (part_alloc_valid[0]),
    .alloc_slot   (part_alloc_slot[4:0]),
    .credit_limit (part_credit_limit[23:0]),
    .iss_valid    (part_iss_valid[3:0]),
    .iss_slot     (part_iss_slot[19:0]),
    .slot_busy    (part_slot_busy[31:0]),
    .credit_error (part_credit_error[3:0]),
    .chan_valid   (chan_valid[3:0]),
    .chan_data    (chan_data[255:0]),
    .chan_credit  (chan_credit[3:0])
  );

  cri_part u_part_ne (
    .clk          (clk),
    .rst_n        (part_rst_n[1]),
    .link_rst_n   (part_link_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .wr_valid     (part_wr_valid[7:4]),
    .wr_data      (part_wr_data[511:256]),
    .alloc_valid  (part_alloc_valid[1]),
    .alloc_slot   (part_alloc_slot[9:5]),
    .credit_limit (part_credit_limit[47:24]),
    .iss_valid    (part_iss_valid[7:4]),
    .iss_slot     (part_iss_slot[39:20]),
    .slot_busy    (part_slot_busy[63:32]),
    .credit_error (part_credit_error[7:4]),
    .chan_valid   (chan_valid[7:4]),
    .chan_data    (chan_data[511:256]),
    .chan_credit  (chan_credit[7:4])
  );

  cri_part u_part_sw (
    .clk          (clk),
    .rst_n        (part_rst_n[2]),
    .link_rst_n   (part_link_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .wr_valid     (part_wr_valid[11:8]),
    .wr_data      (part_wr_data[767:512]),
    .alloc_valid  (part_alloc_valid[2]),
    .alloc_slot   (part_alloc_slot[14:10]),
    .credit_limit (part_credit_limit[71:48]),
    .iss_valid    (part_iss_valid[11:8]),
    .iss_slot     (part_iss_slot[59:40]),
    .slot_busy    (part_slot_busy[95:64]),
    .credit_error (part_credit_error[11:8]),
    .chan_valid   (chan_valid[11:8]),
    .chan_data    (chan_data[767:512]),
    .chan_credit  (chan_credit[11:8])
  );

  cri_part u_part_se (
    .clk          (clk),
    .rst_n        (part_rst_n[3]),
    .link_rst_n   (part_link_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .wr_valid     (part_wr_valid[15:12]),
    .wr_data      (part_wr_data[1023:768]),
    .alloc_valid  (part_alloc_valid[3]),
    .alloc_slot   (part_alloc_slot[19:15]),
    .credit_limit (part_credit_limit[95:72]),
    .iss_valid    (part_iss_valid[15:12]),
    .iss_slot     (part_iss_slot[79:60]),
    .slot_busy    (part_slot_busy[127:96]),
    .credit_error (part_credit_error[15:12]),
    .chan_valid   (chan_valid[15:12]),
    .chan_data    (chan_data[1023:768]),
    .chan_credit  (chan_credit[15:12])
  );

endmodule
