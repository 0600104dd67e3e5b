// Channel queue, one 128x64 two-port macro
module cri_queue_ram
  import cri_pkg::*;
(
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [SLOT_W+QPTR_W-1:0] write_address,
  input  logic [REQ_W-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [SLOT_W+QPTR_W-1:0] read_address,
  output logic [REQ_W-1:0]         read_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({REQ_W{1'b1}})
  );

endmodule
