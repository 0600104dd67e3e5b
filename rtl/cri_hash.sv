// XOR-fold hash of one sector address to its request channel
module cri_hash
  import cri_pkg::*;
(
  input  logic [ADDR_W-1:0]        address,
  input  logic [NMASKS*MASK_W-1:0] masks,
  output logic [CHAN_W-1:0]        channel
);

  for (genvar i = 0; i < CHAN_W; i++) begin : g_bit
    assign channel[i] = ^(address & masks[MASK_W*i +: MASK_W]);
  end

endmodule
