// Descriptor intake, slot allocator and walk queue.
// desc_ready and desc_slot are registers that always offer the lowest free slot.
// The handshake edge registers the descriptor and its slot, which also form the
// allocate broadcast. One edge later the descriptor is written to the table and
// its slot is appended to the walk queue, a FIFO in allocation order.
module cri_intake
  import cri_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // intake is open when the configuration copy is loaded and no mask load waits
  input  logic                 open,

  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [DESC_W-1:0]    desc_data,
  output logic [SLOT_W-1:0]    desc_slot,

  // allocate broadcast
  output logic                 alloc_valid,
  output logic [SLOT_W-1:0]    alloc_slot,

  // table write
  output logic                 table_write,
  output logic [SLOT_W-1:0]    table_slot,
  output logic [DESC_W-1:0]    table_data,

  // walk queue head
  output logic                 queue_valid,
  output logic [SLOT_W-1:0]    queue_slot,
  input  logic                 queue_pop,

  // retired slots are freed here
  input  logic                 retire_valid,
  input  logic [SLOT_W-1:0]    retire_slot,

  output logic                 slots_idle
);

  localparam int QPTR = $clog2(NSLOTS);

  // handshake and input register
  logic              accept;
  logic              input_valid_q;
  logic [SLOT_W-1:0] input_slot_q;
  logic [DESC_W-1:0] input_desc_q;
  logic              input_clk;

  assign accept = desc_valid && desc_ready;

  cri_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_desc_q <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_slot_q <= '0;
    end else begin
      input_valid_q <= accept;
      input_slot_q <= desc_slot;
    end
  end

  assign alloc_valid = input_valid_q;
  assign alloc_slot = input_slot_q;
  assign table_write = input_valid_q;
  assign table_slot = input_slot_q;
  assign table_data = input_desc_q;

  // slot allocation
  logic [NSLOTS-1:0] used_q;
  logic [NSLOTS-1:0] used_next;
  logic [NSLOTS-1:0] free_next;
  logic [NSLOTS-1:0] lowest_free;
  logic [SLOT_W-1:0] lowest_slot;

  always_comb begin
    used_next = used_q;
    if (accept) begin
      used_next[desc_slot] = 1'b1;
    end
    if (retire_valid) begin
      used_next[retire_slot] = 1'b0;
    end
  end

  assign free_next = ~used_next;
  assign lowest_free = free_next & (~free_next + 1'b1);

  always_comb begin
    lowest_slot = '0;
    for (int s = 0; s < NSLOTS; s++) begin
      if (lowest_free[s]) begin
        lowest_slot = lowest_slot | SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      desc_ready <= 1'b0;
      desc_slot <= '0;
    end else begin
      used_q <= used_next;
      desc_ready <= open && (|free_next);
      desc_slot <= lowest_slot;
    end
  end

  assign slots_idle = !(|used_q);

  // walk queue
  logic [SLOT_W-1:0] queue_q [NSLOTS];
  logic [QPTR-1:0]   write_ptr_q;
  logic [QPTR-1:0]   read_ptr_q;
  logic [QPTR:0]     fill_q;

  for (genvar e = 0; e < NSLOTS; e++) begin : g_queue
    logic              entry_clk;
    logic [SLOT_W-1:0] entry_q;

    cri_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid_q && (write_ptr_q == QPTR'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= input_slot_q;
    end

    assign queue_q[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fill_q <= '0;
    end else begin
      if (input_valid_q) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (queue_pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      fill_q <= fill_q + {{QPTR{1'b0}}, input_valid_q} - {{QPTR{1'b0}}, queue_pop};
    end
  end

  assign queue_valid = (fill_q != '0);
  assign queue_slot = queue_q[read_ptr_q];

endmodule
