// Spine: reset synchronisers, APB and configuration copy, intake, descriptor
// table, sector generator, retire unit and the steering banks.
// The spine's core logic enters reset one edge after the synchroniser and
// leaves it two edges after, when the partitions leave it behind their bank
// and edge registers.
module cri_spine
  import cri_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              link_rst_n,
  input  logic                              pclk,
  input  logic                              presetn,

  // descriptor intake and retire
  input  logic                              desc_valid,
  output logic                              desc_ready,
  input  logic [DESC_W-1:0]                 desc_data,
  output logic [SLOT_W-1:0]                 desc_slot,
  output logic                              retire_valid,
  output logic [SLOT_W-1:0]                 retire_slot,

  // APB
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [11:0]                       apb_paddr,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,

  // scan, stitched by the flow
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                        scan_out,

  // toward the partitions
  output logic [NPART-1:0]                  part_rst_n,
  output logic [NPART-1:0]                  part_link_rst_n,
  output logic [NCHAN-1:0]                  part_wr_valid,
  output logic [NCHAN*REQ_W-1:0]            part_wr_data,
  output logic [NPART-1:0]                  part_alloc_valid,
  output logic [NPART*SLOT_W-1:0]           part_alloc_slot,
  output logic [NCHAN*CREDIT_W-1:0]         part_credit_limit,
  input  logic [NCHAN-1:0]                  part_iss_valid,
  input  logic [NCHAN*SLOT_W-1:0]           part_iss_slot,
  input  logic [NPART*NSLOTS-1:0]           part_slot_busy,
  input  logic [NCHAN-1:0]                  part_credit_error
);

  assign scan_out = '0;

  // reset synchronisers
  logic core_reset_sync_n;
  logic link_reset_sync_n;
  logic apb_reset_n;
  logic core_reset_stage_q;
  logic core_reset_n;

  cri_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  cri_sync #(.WIDTH(1)) u_link_reset_sync (
    .clk (clk),
    .d   (link_rst_n),
    .q   (link_reset_sync_n)
  );

  cri_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage_q <= core_reset_sync_n;
    core_reset_n <= core_reset_stage_q && core_reset_sync_n;
  end

  // APB registers
  logic [NMASKS*MASK_W-1:0]  staged_masks;
  logic [NCHAN*CREDIT_W-1:0] limits;
  logic                      commit;
  logic                      limit_write;
  logic                      copy_busy;
  logic                      commit_pending;
  logic [NCHAN-1:0]          credit_error_status;

  cri_apb_regs u_apb_regs (
    .pclk           (pclk),
    .prst_n         (apb_reset_n),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .staged_masks   (staged_masks),
    .limits         (limits),
    .commit         (commit),
    .limit_write    (limit_write),
    .copy_busy      (copy_busy),
    .commit_pending (commit_pending),
    .credit_error   (credit_error_status)
  );

  // configuration copy
  logic                      slots_idle;
  logic [NCHAN-1:0]          credit_error;
  logic [NMASKS*MASK_W-1:0]  masks;
  logic [NCHAN*CREDIT_W-1:0] credit_limit;
  logic                      loaded;
  logic                      mask_wait;

  cri_cfg_sync u_cfg_sync (
    .pclk                (pclk),
    .prst_n              (apb_reset_n),
    .scan_en             (scan_en),
    .staged_masks        (staged_masks),
    .limits              (limits),
    .commit              (commit),
    .limit_write         (limit_write),
    .copy_busy           (copy_busy),
    .commit_pending      (commit_pending),
    .credit_error_status (credit_error_status),
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .slots_idle          (slots_idle),
    .credit_error        (credit_error),
    .masks               (masks),
    .credit_limit        (credit_limit),
    .loaded              (loaded),
    .mask_wait           (mask_wait)
  );

  // intake
  logic              intake_open;
  logic              alloc_valid;
  logic [SLOT_W-1:0] alloc_slot;
  logic              table_write;
  logic [SLOT_W-1:0] table_write_slot;
  logic [DESC_W-1:0] table_write_data;
  logic              queue_valid;
  logic [SLOT_W-1:0] queue_slot;
  logic              queue_pop;

  assign intake_open = loaded && !mask_wait;

  cri_intake u_intake (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .open         (intake_open),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_slot    (desc_slot),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .table_write  (table_write),
    .table_slot   (table_write_slot),
    .table_data   (table_write_data),
    .queue_valid  (queue_valid),
    .queue_slot   (queue_slot),
    .queue_pop    (queue_pop),
    .retire_valid (retire_valid),
    .retire_slot  (retire_slot),
    .slots_idle   (slots_idle)
  );

  // descriptor table
  logic              table_read;
  logic [SLOT_W-1:0] table_read_slot;
  logic [DESC_W-1:0] table_read_data;

  cri_desc_table u_desc_table (
    .clk          (clk),
    .write_enable (table_write),
    .write_slot   (table_write_slot),
    .write_data   (table_write_data),
    .read_enable  (table_read),
    .read_slot    (table_read_slot),
    .read_data    (table_read_data)
  );

  // sector generator
  logic [NCHAN-1:0]         event_valid;
  logic [NCHAN*SLOT_W-1:0]  event_slot;
  logic [NLANES-1:0]        lane_valid;
  logic [NLANES*CHAN_W-1:0] lane_chan;
  logic [NLANES*REQ_W-1:0]  lane_request;
  logic [NLANES-1:0]        lane_last;
  logic                     empty_valid;
  logic [SLOT_W-1:0]        empty_slot;

  cri_sector_gen u_sector_gen (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .masks        (masks),
    .queue_valid  (queue_valid),
    .queue_slot   (queue_slot),
    .queue_pop    (queue_pop),
    .table_read   (table_read),
    .table_slot   (table_read_slot),
    .table_data   (table_read_data),
    .event_valid  (event_valid),
    .event_slot   (event_slot),
    .lane_valid   (lane_valid),
    .lane_chan    (lane_chan),
    .lane_request (lane_request),
    .lane_last    (lane_last),
    .empty_valid  (empty_valid),
    .empty_slot   (empty_slot)
  );

  // retire
  logic [NSLOTS-1:0] busy;

  cri_retire u_retire (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .lane_valid   (lane_valid),
    .lane_last    (lane_last),
    .lane_request (lane_request),
    .empty_valid  (empty_valid),
    .empty_slot   (empty_slot),
    .busy         (busy),
    .retire_valid (retire_valid),
    .retire_slot  (retire_slot)
  );

  // steering banks
  cri_steer u_steer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .link_rst_n        (link_reset_sync_n),
    .scan_en           (scan_en),
    .core_reset_n      (core_reset_sync_n),
    .link_reset_n      (link_reset_sync_n),
    .part_rst_n        (part_rst_n),
    .part_link_rst_n   (part_link_rst_n),
    .lane_valid        (lane_valid),
    .lane_chan         (lane_chan),
    .lane_request      (lane_request),
    .part_wr_valid     (part_wr_valid),
    .part_wr_data      (part_wr_data),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .part_alloc_valid  (part_alloc_valid),
    .part_alloc_slot   (part_alloc_slot),
    .credit_limit      (credit_limit),
    .part_credit_limit (part_credit_limit),
    .part_iss_valid    (part_iss_valid),
    .part_iss_slot     (part_iss_slot),
    .part_slot_busy    (part_slot_busy),
    .part_credit_error (part_credit_error),
    .event_valid       (event_valid),
    .event_slot        (event_slot),
    .busy              (busy),
    .credit_error      (credit_error)
  );

endmodule
