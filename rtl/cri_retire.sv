// Retire unit: generated marks, the delay line ahead of them and one retire per cycle.
// A slot enters the delay line at the send edge of its last sector, or at the
// load edge of an empty descriptor, and is marked generated RETIRE_DELAY edges
// later. A generated slot that no partition reports busy retires in turn from
// the slot after the last one retired, and the retire register also frees the
// slot in the intake.
module cri_retire
  import cri_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // last sectors in the lane registers, and empty descriptors
  input  logic [NLANES-1:0]        lane_valid,
  input  logic [NLANES-1:0]        lane_last,
  input  logic [NLANES*REQ_W-1:0]  lane_request,
  input  logic                     empty_valid,
  input  logic [SLOT_W-1:0]        empty_slot,

  // busy slots, registered in the steering banks
  input  logic [NSLOTS-1:0]        busy,

  output logic                     retire_valid,
  output logic [SLOT_W-1:0]        retire_slot
);

  // The lane registers hold the send edge E0. Queue write is SEND_TO_WRITE
  // edges later and the bank's busy register shows it WRITE_TO_BUSY edges after
  // that, so the mark runs through RETIRE_DELAY - 1 stages and sets generated
  // at E0 + RETIRE_DELAY, the first edge from which a clear busy bit can be
  // trusted.
  localparam int STAGES = RETIRE_DELAY - 1;

  logic [NSLOTS-1:0] mark;

  always_comb begin
    mark = '0;
    for (int l = 0; l < NLANES; l++) begin
      if (lane_valid[l] && lane_last[l]) begin
        mark[lane_request[REQ_W*l + ADDR_W +: SLOT_W]] = 1'b1;
      end
    end
    if (empty_valid) begin
      mark[empty_slot] = 1'b1;
    end
  end

  logic [NSLOTS-1:0] delay_q [STAGES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (!rst_n) begin
        delay_q[s] <= '0;
      end else if (s == 0) begin
        delay_q[s] <= mark;
      end else begin
        delay_q[s] <= delay_q[s-1];
      end
    end
  end

  // generated slots and the retire pick
  logic [NSLOTS-1:0] generated_q;
  logic [NSLOTS-1:0] candidate;
  logic [NSLOTS-1:0] upper;
  logic [NSLOTS-1:0] upper_pick;
  logic [NSLOTS-1:0] lower_pick;
  logic [NSLOTS-1:0] pick;
  logic [SLOT_W-1:0] pick_slot;

  // The intake allocates the lowest free slot, so a lowest-first pick would let
  // recycled low slots hold off finished high ones for as long as they keep
  // coming. The pick therefore starts after the last slot retired (after_q).
  logic [NSLOTS-1:0] after_q;

  assign candidate = generated_q & ~busy;
  assign upper = candidate & after_q;
  assign upper_pick = upper & (~upper + 1'b1);
  assign lower_pick = candidate & (~candidate + 1'b1);
  assign pick = (|upper) ? upper_pick : lower_pick;

  always_comb begin
    pick_slot = '0;
    for (int s = 0; s < NSLOTS; s++) begin
      if (pick[s]) begin
        pick_slot = pick_slot | SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generated_q <= '0;
      after_q <= '1;
      retire_valid <= 1'b0;
      retire_slot <= '0;
    end else begin
      generated_q <= (generated_q & ~pick) | delay_q[STAGES-1];
      if (|candidate) begin
        after_q <= ~(pick | (pick - 1'b1));
      end
      retire_valid <= |candidate;
      retire_slot <= pick_slot;
    end
  end

endmodule
