// Scan shift through every chain of the cri_part netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam int MAX_BITS = 16384;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [255:0] chan_data;
  logic [3:0] chan_valid;
  logic [3:0] credit_error;
  logic [19:0] iss_slot;
  logic [3:0] iss_valid;
  logic [31:0] slot_busy;

  // functional inputs held low
  cri_part u_part (
    .clk          (clk),
    .rst_n        (1'b0),
    .link_rst_n   (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .alloc_valid  (1'b0),
    .alloc_slot   (5'd0),
    .wr_valid     (4'd0),
    .wr_data      (256'd0),
    .credit_limit (24'd0),
    .chan_credit  (4'd0),
    .chan_data    (chan_data),
    .chan_valid   (chan_valid),
    .credit_error (credit_error),
    .iss_slot     (iss_slot),
    .iss_valid    (iss_valid),
    .slot_busy    (slot_busy)
  );

  int length [CHAINS];
  int parity [CHAINS];
  logic stimulus [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_BITS];

  // Mismatches when chain c is taken to be delay flops long with the given parity
  function automatic int mismatches(int c, int delay, int inversion, int bits, int edges);
    int count;
    count = 0;
    for (int k = 0; k < bits && k + delay <= edges; k++) begin
      if (observed[c][k + delay] !== (stimulus[c][k] ^ inversion[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  int segment;
  int bits;
  int edges;
  int longest;
  int failures;
  int errors;
  int first_error;
  int best_delay;
  int best_parity;
  int best_count;
  int count;
  int value;
  logic [15:0] lfsr;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    failures = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SHIFT FAULT chain %0d: no expected length given", c);
        $display("SHIFT FAIL");
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", c), value)) begin
        $display("SHIFT FAULT chain %0d: no expected parity given", c);
        $display("SHIFT FAIL");
        $finish;
      end
      parity[c] = value;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // Patterns, each segment longer than the longest chain: alternating,
    // walking one, walking zero, then a sequence of the chain's own so that
    // crossed chains of equal length are told apart.
    segment = longest + 16;
    bits = 4 * segment;
    edges = bits + longest + 16;
    if (edges >= MAX_BITS) begin
      $display("SHIFT FAULT chains too long for the bench (%0d edges)", edges);
      $display("SHIFT FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hace1 ^ (16'(c + 1) * 16'h1357);
      for (int k = 0; k < segment; k++) begin
        stimulus[c][k] = k[0];
        stimulus[c][segment + k] = (k == 0);
        stimulus[c][2 * segment + k] = (k != 0);
        stimulus[c][3 * segment + k] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end

    // shift
    // Edge n loads bit n-1, so a chain of length L shows bit n-L after edge n.
    for (int n = 1; n <= edges; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (n - 1 < bits) ? stimulus[c][n - 1] : 1'b0;
      end
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[c];
      end
    end

    // compare
    for (int c = 0; c < CHAINS; c++) begin
      errors = 0;
      first_error = -1;
      for (int k = 0; k < bits; k++) begin
        if (observed[c][k + length[c]] !== (stimulus[c][k] ^ parity[c][0])) begin
          if (first_error < 0) begin
            first_error = k;
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("SHIFT chain %0d: %0d bits out after %0d edges, parity %0d", c, bits, length[c], parity[c]);
        continue;
      end
      failures++;
      $display("SHIFT FAULT chain %0d: %0d of %0d bits wrong after %0d edges, parity %0d, first at bit %0d (scan_out %b)",
               c, errors, bits, length[c], parity[c], first_error, observed[c][first_error + length[c]]);

      // The delay and parity that fit best, for the report
      best_count = bits + 1;
      best_delay = 0;
      best_parity = 0;
      for (int delay = 1; delay <= longest + 16; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          count = mismatches(c, delay, inversion, bits, edges);
          if (count < best_count) begin
            best_count = count;
            best_delay = delay;
            best_parity = inversion;
          end
        end
      end
      $display("SHIFT FAULT chain %0d: best fit %0d edges, parity %0d, with %0d bits wrong",
               c, best_delay, best_parity, best_count);
    end

    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

endmodule
