// APB register file on pclk: staged hash masks, commit, status and credit limits.
// Every access takes one wait state. The first access cycle performs the write
// or loads prdata and pslverr, and pready follows as a register, so it stays
// low while the APB logic is in reset.
module cri_apb_regs
  import cri_pkg::*;
(
  input  logic                        pclk,
  input  logic                        prst_n,
  input  logic                        scan_en,

  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  // byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                 paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 pwdata,
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,

  // staged masks and limits
  output logic [NMASKS*MASK_W-1:0]    staged_masks,
  output logic [NCHAN*CREDIT_W-1:0]   limits,
  output logic                        commit,
  output logic                        limit_write,

  // status
  input  logic                        copy_busy,
  input  logic                        commit_pending,
  input  logic [NCHAN-1:0]            credit_error
);

  localparam int HIGH_W = MASK_W - 32;

  // address decode
  logic       access;
  logic [9:0] word;
  logic       hit_mask;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_error;
  logic       hit_limit;
  logic       fault;

  assign access = psel && penable && !pready;
  assign word = paddr[11:2];
  assign hit_mask = (word[9:3] == 7'd0);
  assign hit_ctrl = (word == 10'd8);
  assign hit_status = (word == 10'd9);
  assign hit_error = (word == 10'd10);
  assign hit_limit = (word[9:4] == 6'd1);
  assign fault = !(hit_mask || hit_ctrl || hit_status || hit_error || hit_limit)
               || (pwrite && (hit_status || hit_error))
               || (!pwrite && hit_ctrl);

  logic write_ok;

  assign write_ok = access && pwrite && !fault;

  // masks
  logic [31:0]       mask_low_q [NMASKS];
  logic [HIGH_W-1:0] mask_high_q [NMASKS];

  for (genvar i = 0; i < NMASKS; i++) begin : g_mask
    logic              low_clk;
    logic              high_clk;
    logic [31:0]       low_q;
    logic [HIGH_W-1:0] high_q;

    cri_clock_gate u_low_gate (
      .clk         (pclk),
      .enable      (!prst_n || (write_ok && hit_mask && (word[2:0] == 3'(2*i)))),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    cri_clock_gate u_high_gate (
      .clk         (pclk),
      .enable      (!prst_n || (write_ok && hit_mask && (word[2:0] == 3'(2*i+1)))),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!prst_n) begin
        low_q <= 32'(1) << i;
      end else begin
        low_q <= pwdata;
      end
    end

    always_ff @(posedge high_clk) begin
      if (!prst_n) begin
        high_q <= '0;
      end else begin
        high_q <= pwdata[HIGH_W-1:0];
      end
    end

    assign mask_low_q[i] = low_q;
    assign mask_high_q[i] = high_q;

    assign staged_masks[MASK_W*i +: MASK_W] = {mask_high_q[i], mask_low_q[i]};
  end

  // credit limits
  logic [CREDIT_W-1:0] limit_q [NCHAN];

  for (genvar c = 0; c < NCHAN; c++) begin : g_limit
    logic                limit_clk;
    logic [CREDIT_W-1:0] value_q;

    cri_clock_gate u_limit_gate (
      .clk         (pclk),
      .enable      (!prst_n || (write_ok && hit_limit && (word[3:0] == 4'(c)))),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!prst_n) begin
        value_q <= CREDIT_W'(CREDIT_RESET);
      end else begin
        value_q <= pwdata[CREDIT_W-1:0];
      end
    end

    assign limit_q[c] = value_q;

    assign limits[CREDIT_W*c +: CREDIT_W] = limit_q[c];
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_mask) begin
      if (word[0]) begin
        read_value[HIGH_W-1:0] = mask_high_q[word[2:1]];
      end else begin
        read_value = mask_low_q[word[2:1]];
      end
    end else if (hit_status) begin
      read_value[1:0] = {commit_pending, copy_busy};
    end else if (hit_error) begin
      read_value[NCHAN-1:0] = credit_error;
    end else if (hit_limit) begin
      read_value[CREDIT_W-1:0] = limit_q[word[3:0]];
    end
  end

  // response
  logic response_clk;

  cri_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (!prst_n || access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!prst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      prdata <= (pwrite || fault) ? 32'd0 : read_value;
      pslverr <= fault;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pready <= 1'b0;
      commit <= 1'b0;
      limit_write <= 1'b0;
    end else begin
      pready <= access;
      commit <= write_ok && hit_ctrl && pwdata[0];
      limit_write <= write_ok && hit_limit;
    end
  end

endmodule
