// Steering crossbar: one register bank per partition, placed beside its pins.
// Each channel register takes the lane whose channel matches, which is at most
// one lane because no two lanes of a cycle share a channel. The banks also
// register the allocate broadcast, credit limits and resets toward their partition, and
// the issue events, busy vectors and credit errors coming back.
module cri_steer
  import cri_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            link_rst_n,
  input  logic                            scan_en,

  // resets toward the partitions
  input  logic                            core_reset_n,
  input  logic                            link_reset_n,
  output logic [NPART-1:0]                part_rst_n,
  output logic [NPART-1:0]                part_link_rst_n,

  // lanes
  input  logic [NLANES-1:0]               lane_valid,
  input  logic [NLANES*CHAN_W-1:0]        lane_chan,
  input  logic [NLANES*REQ_W-1:0]         lane_request,
  output logic [NCHAN-1:0]                part_wr_valid,
  output logic [NCHAN*REQ_W-1:0]          part_wr_data,

  // broadcasts
  input  logic                            alloc_valid,
  input  logic [SLOT_W-1:0]               alloc_slot,
  output logic [NPART-1:0]                part_alloc_valid,
  output logic [NPART*SLOT_W-1:0]         part_alloc_slot,

  // credit limits
  input  logic [NCHAN*CREDIT_W-1:0]       credit_limit,
  output logic [NCHAN*CREDIT_W-1:0]       part_credit_limit,

  // from the partitions
  input  logic [NCHAN-1:0]                part_iss_valid,
  input  logic [NCHAN*SLOT_W-1:0]         part_iss_slot,
  input  logic [NPART*NSLOTS-1:0]         part_slot_busy,
  input  logic [NCHAN-1:0]                part_credit_error,
  output logic [NCHAN-1:0]                event_valid,
  output logic [NCHAN*SLOT_W-1:0]         event_slot,
  output logic [NSLOTS-1:0]               busy,
  output logic [NCHAN-1:0]                credit_error
);

  logic [NSLOTS-1:0] bank_busy [NPART];

  for (genvar p = 0; p < NPART; p++) begin : g_bank

    // resets
    always_ff @(posedge clk) begin
      part_rst_n[p] <= core_reset_n;
      part_link_rst_n[p] <= link_reset_n;
    end

    // channel registers
    for (genvar j = 0; j < CHAN_PER_PART; j++) begin : g_chan
      localparam int C = CHAN_PER_PART * p + j;

      logic             hit;
      logic [REQ_W-1:0] request;
      logic             chan_clk;
      logic [REQ_W-1:0] data_q;

      always_comb begin
        hit = 1'b0;
        request = '0;
        for (int l = 0; l < NLANES; l++) begin
          if (lane_valid[l] && (lane_chan[CHAN_W*l +: CHAN_W] == CHAN_W'(C))) begin
            hit = 1'b1;
            request = request | lane_request[REQ_W*l +: REQ_W];
          end
        end
      end

      cri_clock_gate u_chan_gate (
        .clk         (clk),
        .enable      (hit),
        .test_enable (scan_en),
        .gated_clk   (chan_clk)
      );

      always_ff @(posedge chan_clk) begin
        data_q <= request;
      end

      assign part_wr_data[REQ_W*C +: REQ_W] = data_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          part_wr_valid[C] <= 1'b0;
        end else begin
          part_wr_valid[C] <= hit;
        end
      end
    end

    // broadcasts
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_alloc_valid[p] <= 1'b0;
      end else begin
        part_alloc_valid[p] <= alloc_valid;
      end
    end

    always_ff @(posedge clk) begin
      part_alloc_slot[SLOT_W*p +: SLOT_W] <= alloc_slot;
    end

    // credit limits
    always_ff @(posedge clk) begin
      part_credit_limit[CHAN_PER_PART*CREDIT_W*p +: CHAN_PER_PART*CREDIT_W] <= credit_limit[CHAN_PER_PART*CREDIT_W*p +: CHAN_PER_PART*CREDIT_W];
    end

    // issue events and busy slots
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_valid[CHAN_PER_PART*p +: CHAN_PER_PART] <= '0;
        bank_busy[p] <= '0;
      end else begin
        event_valid[CHAN_PER_PART*p +: CHAN_PER_PART] <= part_iss_valid[CHAN_PER_PART*p +: CHAN_PER_PART];
        bank_busy[p] <= part_slot_busy[NSLOTS*p +: NSLOTS];
      end
    end

    always_ff @(posedge clk) begin
      event_slot[CHAN_PER_PART*SLOT_W*p +: CHAN_PER_PART*SLOT_W] <= part_iss_slot[CHAN_PER_PART*SLOT_W*p +: CHAN_PER_PART*SLOT_W];
    end

    // credit errors belong to the link
    always_ff @(posedge clk) begin
      if (!link_rst_n) begin
        credit_error[CHAN_PER_PART*p +: CHAN_PER_PART] <= '0;
      end else begin
        credit_error[CHAN_PER_PART*p +: CHAN_PER_PART] <= part_credit_error[CHAN_PER_PART*p +: CHAN_PER_PART];
      end
    end
  end

  always_comb begin
    busy = '0;
    for (int p = 0; p < NPART; p++) begin
      busy = busy | bank_busy[p];
    end
  end

endmodule
