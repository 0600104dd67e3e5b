// Configuration copy from pclk to clk, and the status bits back.
// A four-phase request and acknowledge, each through a two-flop synchroniser,
// copies a pclk-side holding register into the core's shadow registers. The
// holding register is loaded only at a launch and has no reset, so it stays
// still until the acknowledge. The core loads a copy's limits as soon as it sees
// the request. A copy that carries a mask change also closes the intake and
// loads its masks only once every slot has retired. A copy in flight completes
// through an APB reset, and the reset's own copy follows it. The core holds the
// acknowledge high through its own reset and drops it once it sees the request
// low, so it loads only a copy whose request rose after its reset ended, and
// the pclk side withdraws any request that the core's reset met.
module cri_cfg_sync
  import cri_pkg::*;
(
  // pclk side
  input  logic                        pclk,
  input  logic                        prst_n,
  input  logic                        scan_en,
  input  logic [NMASKS*MASK_W-1:0]    staged_masks,
  input  logic [NCHAN*CREDIT_W-1:0]   limits,
  input  logic                        commit,
  input  logic                        limit_write,
  output logic                        copy_busy,
  output logic                        commit_pending,
  output logic [NCHAN-1:0]            credit_error_status,

  // clk side
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        slots_idle,
  input  logic [NCHAN-1:0]            credit_error,
  output logic [NMASKS*MASK_W-1:0]    masks,
  output logic [NCHAN*CREDIT_W-1:0]   credit_limit,
  output logic                        loaded,
  output logic                        mask_wait
);

  // An APB reset abandons a launch while the core is unloaded, and the core
  // may still take it and acknowledge late. We launch only after the
  // acknowledge has been low for QUIET pclk cycles, which covers that round
  // trip at the functional clock ratio, so a late acknowledge is never taken
  // for the next copy.
  localparam int QUIET = 4;

  // synchronisers
  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic loaded_q;
  logic acknowledge_sync;
  logic loaded_sync;

  cri_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  cri_sync #(.WIDTH(2)) u_status_sync (
    .clk (pclk),
    .d   ({loaded_q, acknowledge_q}),
    .q   ({loaded_sync, acknowledge_sync})
  );

  cri_sync #(.WIDTH(NCHAN)) u_error_sync (
    .clk (pclk),
    .d   (credit_error),
    .q   (credit_error_status)
  );

  // pclk side: triggers and launch
  logic       copy_pending_q;
  logic       mask_pending_q;
  logic       request_mask_q;
  logic [2:0] quiet_q;
  logic       quiet;
  logic       core_trigger;
  logic       trigger;
  logic       launch;

  assign quiet = (quiet_q == 3'(QUIET));
  assign core_trigger = !loaded_sync && !request_q && quiet;
  assign trigger = limit_write || commit || core_trigger;
  assign launch = copy_pending_q && !request_q && quiet;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      copy_pending_q <= 1'b1;
      mask_pending_q <= 1'b1;
      quiet_q <= '0;

      // A copy in flight is kept, so that a draining commit still loads. With
      // the core unloaded (a power-up or core reset) it is dropped instead, so
      // the handshake starts clean.
      request_q <= request_q && !acknowledge_sync && loaded_sync;
      request_mask_q <= request_mask_q && loaded_sync;
    end else begin
      copy_pending_q <= (copy_pending_q && !launch) || trigger;
      mask_pending_q <= (mask_pending_q && !launch) || commit;
      if (launch) begin
        request_q <= 1'b1;
        request_mask_q <= mask_pending_q;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end

      // The mask flag lasts one handshake: once the request and the
      // acknowledge are both low the copy is over, so an acknowledge that a
      // later core reset raises is not read as a mask copy in flight.
      if (!launch && !request_q && !acknowledge_sync) begin
        request_mask_q <= 1'b0;
      end
      if (request_q || acknowledge_sync) begin
        quiet_q <= '0;
      end else if (!quiet) begin
        quiet_q <= quiet_q + 1'b1;
      end
    end
  end

  // Busy also while the core has loaded no copy since its reset: between the
  // acknowledge that the reset raised and the copy that follows it, nothing
  // is pending on this side.
  assign copy_busy = copy_pending_q || request_q || acknowledge_sync || !loaded_sync;
  assign commit_pending = mask_pending_q || (request_mask_q && (request_q || acknowledge_sync));

  // holding register
  logic [NMASKS*MASK_W-1:0]  hold_masks_q;
  logic [NCHAN*CREDIT_W-1:0] hold_limits_q;
  logic                      hold_mask_change_q;
  logic                      hold_mask_clk;
  logic                      hold_limit_clk;

  cri_clock_gate u_hold_mask_gate (
    .clk         (pclk),
    .enable      (launch && mask_pending_q),
    .test_enable (scan_en),
    .gated_clk   (hold_mask_clk)
  );

  cri_clock_gate u_hold_limit_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_limit_clk)
  );

  always_ff @(posedge hold_mask_clk) begin
    hold_masks_q <= staged_masks;
  end

  always_ff @(posedge hold_limit_clk) begin
    hold_limits_q <= limits;
    hold_mask_change_q <= mask_pending_q;
  end

  // clk side: the request qualifies the holding register
  logic request;
  logic complete;
  logic load_masks;
  logic load_limits;

  // Limits load throughout the request, ahead of any drain, since the drain
  // may wait on a channel whose old limit is 0.
  assign request = request_sync && !acknowledge_q;
  assign mask_wait = request && hold_mask_change_q && loaded_q && !slots_idle;
  assign complete = request && !mask_wait;
  assign load_limits = request;
  assign load_masks = complete && (hold_mask_change_q || !loaded_q);

  // In reset the acknowledge is high, so the core ignores any request that is
  // up as it leaves reset (one launched before its reset, or from the pclk
  // side's power-up state) until the request has fallen, and the pclk side
  // withdraws it and launches nothing while the core is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b1;
      loaded_q <= 1'b0;
    end else begin
      if (complete) begin
        acknowledge_q <= 1'b1;
        loaded_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign loaded = loaded_q;

  // shadow registers
  logic mask_clk;
  logic limit_clk;

  cri_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (!rst_n || load_masks),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  cri_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (!rst_n || load_limits),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge mask_clk) begin
    for (int i = 0; i < NMASKS; i++) begin
      if (!rst_n) begin
        masks[MASK_W*i +: MASK_W] <= MASK_W'(1) << i;
      end else begin
        masks[MASK_W*i +: MASK_W] <= hold_masks_q[MASK_W*i +: MASK_W];
      end
    end
  end

  always_ff @(posedge limit_clk) begin
    for (int c = 0; c < NCHAN; c++) begin
      if (!rst_n) begin
        credit_limit[CREDIT_W*c +: CREDIT_W] <= CREDIT_W'(CREDIT_RESET);
      end else begin
        credit_limit[CREDIT_W*c +: CREDIT_W] <= hold_limits_q[CREDIT_W*c +: CREDIT_W];
      end
    end
  end

endmodule
