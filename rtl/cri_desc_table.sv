// Descriptor table: table A holds descriptor bits 63:0 and table B bits 127:64
module cri_desc_table
  import cri_pkg::*;
(
  input  logic                clk,
  input  logic                write_enable,
  input  logic [SLOT_W-1:0]   write_slot,
  input  logic [DESC_W-1:0]   write_data,
  input  logic                read_enable,
  input  logic [SLOT_W-1:0]   read_slot,
  output logic [DESC_W-1:0]   read_data
);

  // Only entries 0 to NSLOTS-1 of each macro are used.
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write_address = 6'(write_slot);
  assign read_address = 6'(read_slot);

  cri_desc_ram u_table_a (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  cri_desc_ram u_table_b (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

endmodule
