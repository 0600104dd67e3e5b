// Slot age order of the partition, shared by its four channels.
// We keep one bit per slot pair (i < j), set when i is older than j, so the
// stored relation is a total order over all slots at every moment. An allocate
// broadcast makes its slot younger than every other slot by rewriting that
// slot's row and column. Release needs no update and the matrix needs no reset:
// a slot holds no request before it is allocated, and its allocation rewrites
// every pair that includes it.
module cri_age_matrix
  import cri_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      alloc_valid,
  input  logic [SLOT_W-1:0]         alloc_slot,
  output logic [NSLOTS*NSLOTS-1:0]  older
);

  localparam int NPAIRS = NSLOTS * (NSLOTS - 1) / 2;

  logic              alloc_valid_q;
  logic [SLOT_W-1:0] alloc_slot_q;
  logic              matrix_clk;
  logic [NSLOTS-1:0] alloc_hit;
  logic [NPAIRS-1:0] pair_q;

  // allocate broadcast input register
  always_ff @(posedge clk) begin
    alloc_valid_q <= alloc_valid;
    alloc_slot_q <= alloc_slot;
  end

  cri_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (alloc_valid_q),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  // slot decode, used only while the gated clock runs
  for (genvar s = 0; s < NSLOTS; s++) begin : g_hit
    assign alloc_hit[s] = alloc_slot_q == SLOT_W'(s);
  end

  // pair bits and the full view
  for (genvar i = 0; i < NSLOTS; i++) begin : g_row
    assign older[i*NSLOTS+i] = 1'b0;

    for (genvar j = i + 1; j < NSLOTS; j++) begin : g_col
      localparam int P = i * NSLOTS - i * (i + 1) / 2 + j - i - 1;

      always_ff @(posedge matrix_clk) begin
        pair_q[P] <= alloc_hit[j] | (pair_q[P] & ~alloc_hit[i]);
      end

      assign older[i*NSLOTS+j] = pair_q[P];
      assign older[j*NSLOTS+i] = ~pair_q[P];
    end
  end

endmodule
