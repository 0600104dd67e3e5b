// Hoverfly-CRI top-level testbench
module cri_tb;
  import cri_tb_pkg::*;

  localparam int NSLOTS = cri_pkg::NSLOTS;
  localparam int CREDIT_RESET = 8;
  localparam int MAX_EPOCHS = 16;
  localparam int VECTOR_WORDS = 8192;

  // Reset pins change just after edge k, so the first edge that samples them is n = k + 1.
  // Counted from k: the spine's core outputs hold reset values from cycle n + 3, the partitions'
  // channels from n + 4 to r + 5, and both run again from edge r + 4.
  localparam int CORE_QUIET_FROM = 4;
  localparam int CORE_QUIET_UNTIL = 4;
  localparam int LINK_QUIET_FROM = 5;
  localparam int LINK_QUIET_UNTIL = 6;
  // the last request picked before a core reset is presented in cycle n + 4
  localparam int CORE_LAST_REQUEST = 5;
  // desc_ready after a core reset, from edge r + 4
  localparam int CORE_REOPEN_WITHIN = 41;
  // APB registers hold reset values from pclk edge n + 2 and run again from edge r + 2
  localparam int APB_QUIET_FROM = 2;
  localparam int APB_QUIET_UNTIL = 1;
  // a request leaves no earlier than this many cycles after the edge of its handshake
  localparam int FIRST_REQUEST = 8;
  // the retire pulse comes this many cycles or more after the slot's last chan_valid
  localparam int RETIRE_AFTER = 2;
  // The spine sees a slot's busy bits clear two edges after the pick of its last request, one
  // cycle after that chan_valid. It is then a retire candidate, and the pick, which turns from the
  // slot after the last one retired, serves at most NSLOTS - 1 other slots before it.
  localparam int RETIRE_WITHIN = NSLOTS + 1;
  // An empty descriptor reaches a free context three edges after its handshake and is a candidate
  // five edges later, when a context is free and the walk queue is empty.
  localparam int EMPTY_RETIRE_WITHIN = NSLOTS + 8;
  // requests on a channel up to cycle t less the credits up to cycle t - 4 stay within the limit
  localparam int CREDIT_TURN = 4;

  // register map
  localparam logic [11:0] MASK_LO = 12'h000;
  localparam logic [11:0] MASK_HI = 12'h004;
  localparam logic [11:0] CFG_CTRL = 12'h020;
  localparam logic [11:0] CFG_STATUS = 12'h024;
  localparam logic [11:0] CREDIT_ERR = 12'h028;
  localparam logic [11:0] LIMIT = 12'h040;

  // goals
  localparam real SECTOR_RATE_GOAL = 3.96;
  localparam real CHANNEL_RATE_GOAL = 0.99;
  localparam int CREDIT_LATENCY_GOAL = 6;

  // clocks
  localparam real PCLK_HALF_NS = 2.0;
  localparam real PCLK_PHASE_NS = 1.713;

  real period_ns = 1.25;
  real skew_ns = 0.125;
  real pclk_skew_ns = 0.4;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    skew_ns = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk's phase never lines up with clk
  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // design ports
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  wire desc_ready;
  wire [4:0] desc_slot;
  wire retire_valid;
  wire [4:0] retire_slot;
  wire [15:0] chan_valid;
  wire [1023:0] chan_data;
  logic [15:0] chan_credit = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  cri_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_rst_n   (link_rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_slot    (desc_slot),
    .retire_valid (retire_valid),
    .retire_slot  (retire_slot),
    .chan_valid   (chan_valid),
    .chan_data    (chan_data),
    .chan_credit  (chan_credit),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  int errors = 0;
  int cycle = 0;
  int test_start_cycle = 0;
  int watchdog_cycles = 100000;
  bit monitor_on = 1'b0;
  event tick;

  function automatic longint unsigned random64();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic void fail(string message);
    if (errors >= 5) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 5) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // mask epochs: every mask set the core may hash with, and the range a new descriptor may use
  mask_set_t epoch_masks [MAX_EPOCHS];
  int epoch_count = 1;
  int candidate_low = 0;
  int candidate_high = 0;
  mask_set_t staged_masks;

  function automatic void new_epoch(mask_set_t masks);
    if (epoch_count == MAX_EPOCHS) begin
      fail("testbench ran out of mask epochs");
      return;
    end
    epoch_masks[epoch_count] = masks;
    candidate_high = epoch_count;
    epoch_count++;
  endfunction

  // scoreboard, per slot
  bit slot_held [NSLOTS];
  bit slot_dropped [NSLOTS];
  logic [127:0] slot_descriptor [NSLOTS];
  int slot_serial [NSLOTS];
  int slot_total [NSLOTS];
  int slot_seen [NSLOTS];
  int slot_last_request [NSLOTS];
  bit slot_lost [NSLOTS];
  int slot_allocated [NSLOTS];
  int slot_freed [NSLOTS];
  logic [MAX_EPOCHS-1:0] slot_epochs [NSLOTS];
  int slot_cursor [NSLOTS][MAX_EPOCHS][NCHAN];

  int accepted = 0;
  int retired = 0;
  int dropped = 0;
  int held_count = 0;
  int max_held = 0;
  int total_requests = 0;
  int lost_requests = 0;
  int link_loss_allowance [NCHAN];
  int serial_last_request [int];
  int serial_row_length [int];

  // retire waits: after a slot's last request, and from the handshake of an empty descriptor
  int retire_wait_worst = 0;
  int retire_wait_slot = -1;
  int empty_wait_worst = 0;
  bit empty_bound_on = 1'b0;

  // crossbar model, per channel
  int xbar_outstanding [NCHAN];
  int xbar_peak [NCHAN];
  int credit_due [NCHAN][$];
  int credit_recent [NCHAN][$];
  bit credit_withheld [NCHAN];
  int credit_single [NCHAN];
  bit credit_spurious [NCHAN];
  int credit_on_port [NCHAN];
  int credit_delay_low = 4;
  int credit_delay_high = 4;
  int allowed_limit [NCHAN];
  int software_limit [NCHAN];
  bit limits_wait_core = 1'b0;
  int last_request_cycle [NCHAN];
  int last_request_slot [NCHAN];
  int channel_requests [NCHAN];

  // copy unit: descriptors are built when they are offered, from a queue of recipes
  typedef enum int {EXPLICIT, EVEN, STRIDED, RANDOM, EMPTY, KEYED} recipe_kind_t;
  typedef struct {
    recipe_kind_t kind;
    int row_length;
    int row_count;
    longint unsigned stride_sectors;
    logic [127:0] descriptor;
  } recipe_t;
  recipe_t send_queue [$];
  bit drive_valid = 1'b0;
  logic [127:0] drive_data = '0;
  recipe_kind_t drive_kind = EXPLICIT;
  bit driver_paused = 1'b0;
  bit ready_seen = 1'b0;
  int slot_at_ready = 0;
  int last_handshake_cycle = -1;
  int last_handshake_count = 0;
  int handshake_run = 0;
  int longest_handshake_run = 0;
  // set by a test while a mask copy must hold the intake closed
  bit intake_held_closed = 1'b0;

  // reset pins
  int core_assert_cycle = 0;
  int core_release_cycle = -1;
  int link_assert_cycle = 0;
  int link_release_cycle = -1;

  // desc_ready after a core reset, counted from edge r + 4. The pin rises just after edge k, so
  // r is k + 1 and the core runs again from edge k + 5.
  int reopen_from = -1;
  int reopen_worst = -1;
  int reopen_count = 0;

  // rate window
  bit window_armed = 1'b0;
  int window_start_handshakes = 0;
  int window_start_cycle = -1;
  int window_start_count = 0;
  int length_in_window [int];
  int channel_zero_cycles [$];

  // age order checks: the slots each channel must send next, and the pairs of slots sent
  // back to back while both waited
  int order_expected [NCHAN][$];
  int order_previous [NCHAN];
  bit order_recording = 1'b0;
  bit pair_sent [NCHAN][NSLOTS][NSLOTS];

  // key descriptors: each slot's place in the next age order, and the key channel it was given
  int age_rank [NSLOTS];
  int key_channel [NSLOTS];
  int key_top [NCHAN];

  // model vectors
  logic [127:0] model_words [VECTOR_WORDS];

  // A run of several tests powers up before each, so every count starts again here.
  function automatic void initialise();
    epoch_masks[0] = reset_masks();
    epoch_count = 1;
    candidate_low = 0;
    candidate_high = 0;
    staged_masks = reset_masks();
    accepted = 0;
    retired = 0;
    dropped = 0;
    held_count = 0;
    max_held = 0;
    total_requests = 0;
    lost_requests = 0;
    serial_last_request.delete();
    serial_row_length.delete();
    retire_wait_worst = 0;
    retire_wait_slot = -1;
    empty_wait_worst = 0;
    empty_bound_on = 1'b0;
    credit_delay_low = 4;
    credit_delay_high = 4;
    limits_wait_core = 1'b0;
    send_queue.delete();
    drive_valid = 1'b0;
    driver_paused = 1'b0;
    ready_seen = 1'b0;
    last_handshake_cycle = -1;
    last_handshake_count = 0;
    handshake_run = 0;
    longest_handshake_run = 0;
    intake_held_closed = 1'b0;
    window_armed = 1'b0;
    window_start_handshakes = 0;
    window_start_cycle = -1;
    window_start_count = 0;
    length_in_window.delete();
    channel_zero_cycles.delete();
    order_recording = 1'b0;
    for (int slot = 0; slot < NSLOTS; slot++) begin
      slot_held[slot] = 1'b0;
      slot_dropped[slot] = 1'b0;
      slot_descriptor[slot] = '0;
      slot_serial[slot] = -1;
      slot_total[slot] = 0;
      slot_seen[slot] = 0;
      slot_last_request[slot] = -1;
      slot_lost[slot] = 1'b0;
      slot_allocated[slot] = 0;
      slot_freed[slot] = 0;
      slot_epochs[slot] = '0;
    end
    for (int channel = 0; channel < NCHAN; channel++) begin
      link_loss_allowance[channel] = 0;
      xbar_outstanding[channel] = 0;
      xbar_peak[channel] = 0;
      credit_due[channel].delete();
      credit_withheld[channel] = 1'b0;
      credit_single[channel] = 0;
      credit_spurious[channel] = 1'b0;
      credit_on_port[channel] = -1;
      credit_recent[channel].delete();
      allowed_limit[channel] = CREDIT_RESET;
      software_limit[channel] = CREDIT_RESET;
      last_request_cycle[channel] = -1;
      last_request_slot[channel] = -1;
      channel_requests[channel] = 0;
      order_expected[channel].delete();
      order_previous[channel] = -1;
    end
  endfunction

  // reset windows
  function automatic bit core_quiet();
    if (!rst_n) begin
      return cycle >= core_assert_cycle + CORE_QUIET_FROM;
    end
    return core_release_cycle >= 0 && cycle <= core_release_cycle + CORE_QUIET_UNTIL;
  endfunction

  function automatic bit link_quiet();
    if (!link_rst_n) begin
      return cycle >= link_assert_cycle + LINK_QUIET_FROM;
    end
    return link_release_cycle >= 0 && cycle <= link_release_cycle + LINK_QUIET_UNTIL;
  endfunction

  // walk of one slot under one epoch: the next sector on a channel from a walk index, or -1
  function automatic int next_on_channel(int slot, int epoch, int channel, int from);
    for (int k = from; k < slot_total[slot]; k++) begin
      if (hash_channel(sector_address(slot_descriptor[slot], k), epoch_masks[epoch]) == channel) begin
        return k;
      end
    end
    return -1;
  endfunction

  // intake
  function automatic void accept_descriptor(int slot, logic [127:0] descriptor);
    if (slot >= NSLOTS) begin
      fail($sformatf("desc_slot %0d is out of range (NSLOTS %0d)", slot, NSLOTS));
      return;
    end
    if (slot_held[slot]) begin
      fail($sformatf("desc_slot %0d allocated again while it still holds descriptor #%0d", slot, slot_serial[slot]));
      return;
    end
    // the handshake was in the previous cycle, which must follow the slot's retire
    if (slot_freed[slot] >= cycle - 1) begin
      fail($sformatf("desc_slot %0d allocated in cycle %0d, the cycle of its retire", slot, cycle - 1));
    end
    slot_held[slot] = 1'b1;
    slot_dropped[slot] = 1'b0;
    slot_descriptor[slot] = descriptor;
    slot_serial[slot] = accepted;
    slot_total[slot] = sector_count(descriptor);
    slot_seen[slot] = 0;
    slot_last_request[slot] = -1;
    slot_lost[slot] = 1'b0;
    slot_allocated[slot] = cycle;
    slot_epochs[slot] = '0;
    for (int epoch = candidate_low; epoch <= candidate_high; epoch++) begin
      slot_epochs[slot][epoch] = 1'b1;
      for (int channel = 0; channel < NCHAN; channel++) begin
        slot_cursor[slot][epoch][channel] = 0;
      end
    end
    serial_row_length[accepted] = row_length_of(descriptor);
    accepted++;
    held_count++;
    if (held_count > max_held) begin
      max_held = held_count;
    end
  endfunction

  // one request: right channel, right data, exactly once and in walk order for its slot and channel
  function automatic void check_request(int channel, logic [63:0] request);
    int slot;
    int k;
    int skip;
    int expected_index;
    logic [ADDR_W-1:0] expected_address;
    logic [MAX_EPOCHS-1:0] matched;
    logic [MAX_EPOCHS-1:0] skipped;
    int next_cursor [MAX_EPOCHS];

    slot = int'(request[47:43]);
    total_requests++;
    channel_requests[channel]++;
    last_request_cycle[channel] = cycle;
    last_request_slot[channel] = slot;
    if (channel == 0) begin
      channel_zero_cycles.push_back(cycle);
    end
    if (slot >= NSLOTS || (!slot_held[slot] && !slot_dropped[slot])) begin
      fail($sformatf("chan_valid[%0d] carries slot %0d, which holds no descriptor (request %h)", channel, slot, request));
      return;
    end
    if (slot_dropped[slot] && cycle > core_assert_cycle + CORE_LAST_REQUEST) begin
      fail($sformatf("chan_valid[%0d] for slot %0d (descriptor #%0d) in cycle %0d, after the core reset dropped it",
                     channel, slot, slot_serial[slot], cycle));
    end
    if (request[63:56] != 8'h00) begin
      fail($sformatf("chan_data[%0d] bits 63:56 are %h, expected zero (request %h)", channel, request[63:56], request));
    end
    if (request[55:48] != attributes_of(slot_descriptor[slot])) begin
      fail($sformatf("chan_data[%0d] slot %0d attributes %h, expected %h", channel, slot, request[55:48],
                     attributes_of(slot_descriptor[slot])));
    end
    if (slot_held[slot] && cycle - slot_allocated[slot] < FIRST_REQUEST) begin
      fail($sformatf("chan_valid[%0d] for slot %0d came %0d cycles after its handshake, earlier than %0d", channel, slot,
                     cycle - slot_allocated[slot], FIRST_REQUEST));
    end

    matched = '0;
    skipped = '0;
    expected_index = -1;
    expected_address = '0;
    for (int epoch = 0; epoch < epoch_count; epoch++) begin
      next_cursor[epoch] = 0;
      if (!slot_epochs[slot][epoch]) begin
        continue;
      end
      k = next_on_channel(slot, epoch, channel, slot_cursor[slot][epoch][channel]);
      if (expected_index < 0 && k >= 0) begin
        expected_index = k;
        expected_address = sector_address(slot_descriptor[slot], k);
      end
      if (k >= 0 && sector_address(slot_descriptor[slot], k) == request[42:0]) begin
        matched[epoch] = 1'b1;
        next_cursor[epoch] = k + 1;
      end else if (k >= 0 && link_loss_allowance[channel] > 0) begin
        skip = next_on_channel(slot, epoch, channel, k + 1);
        if (skip >= 0 && sector_address(slot_descriptor[slot], skip) == request[42:0]) begin
          matched[epoch] = 1'b1;
          skipped[epoch] = 1'b1;
          next_cursor[epoch] = skip + 1;
        end
      end
    end

    if (matched == '0) begin
      if (expected_index < 0) begin
        fail($sformatf("chan_valid[%0d] sent sector %h for slot %0d (descriptor #%0d), whose walk has no further sector on this channel",
                       channel, request[42:0], slot, slot_serial[slot]));
      end else begin
        fail($sformatf("chan_valid[%0d] sent sector %h for slot %0d (descriptor #%0d), expected sector %h (walk index %0d) next on this channel",
                       channel, request[42:0], slot, slot_serial[slot], expected_address, expected_index));
      end
      return;
    end

    // a walk that needs no skip wins over one that does
    if ((matched & ~skipped) != '0) begin
      matched = matched & ~skipped;
    end else begin
      link_loss_allowance[channel]--;
      lost_requests++;
      slot_seen[slot]++;
      slot_lost[slot] = 1'b1;
      $display("NOTE cycle %0d: channel %0d skipped sector %h of slot %0d, lost in the output register by the link reset",
               cycle, channel, expected_address, slot);
    end
    slot_epochs[slot] = matched;
    for (int epoch = 0; epoch < epoch_count; epoch++) begin
      if (matched[epoch]) begin
        slot_cursor[slot][epoch][channel] = next_cursor[epoch];
      end
    end
    slot_seen[slot]++;
    slot_last_request[slot] = cycle;
    if (window_start_cycle >= 0 && !length_in_window.exists(row_length_of(slot_descriptor[slot]))) begin
      length_in_window[row_length_of(slot_descriptor[slot])] = cycle;
    end
  endfunction

  // A request lost to a link reset was picked later than the last one seen, so such a slot has
  // no bound here.
  function automatic void check_retire_wait(int slot);
    int waited;
    if (slot_total[slot] == 0) begin
      waited = cycle - slot_allocated[slot];
      if (waited > empty_wait_worst) begin
        empty_wait_worst = waited;
      end
      if (empty_bound_on && waited > EMPTY_RETIRE_WITHIN) begin
        fail($sformatf("empty descriptor #%0d in slot %0d retired %0d cycles after its handshake in cycle %0d, over the bound of %0d",
                       slot_serial[slot], slot, waited, slot_allocated[slot], EMPTY_RETIRE_WITHIN));
      end
      return;
    end
    if (slot_lost[slot]) begin
      return;
    end
    waited = cycle - slot_last_request[slot];
    if (waited > retire_wait_worst) begin
      retire_wait_worst = waited;
      retire_wait_slot = slot;
    end
    if (waited > RETIRE_WITHIN) begin
      fail($sformatf("slot %0d (descriptor #%0d) retired %0d cycles after its last request in cycle %0d, over the bound of %0d",
                     slot, slot_serial[slot], waited, slot_last_request[slot], RETIRE_WITHIN));
    end
  endfunction

  // one retire: a held slot, after its last request, with every request issued
  function automatic void check_retire(int slot);
    int epoch;
    int channel;
    int missing [NCHAN];
    int first_missing;
    bit covered;

    if (!slot_held[slot]) begin
      if (slot_dropped[slot]) begin
        fail($sformatf("retire_slot %0d names descriptor #%0d, which the core reset dropped", slot, slot_serial[slot]));
      end else begin
        fail($sformatf("retire_slot %0d names a slot that holds no descriptor", slot));
      end
      return;
    end
    if (slot_last_request[slot] > cycle - RETIRE_AFTER) begin
      fail($sformatf("slot %0d (descriptor #%0d) retired in cycle %0d, less than %0d cycles after its last request in cycle %0d",
                     slot, slot_serial[slot], cycle, RETIRE_AFTER, slot_last_request[slot]));
    end
    if (slot_seen[slot] < slot_total[slot]) begin
      epoch = 0;
      while (!slot_epochs[slot][epoch]) begin
        epoch++;
      end
      for (int c = 0; c < NCHAN; c++) begin
        missing[c] = 0;
      end
      first_missing = -1;
      for (int k = 0; k < slot_total[slot]; k++) begin
        channel = hash_channel(sector_address(slot_descriptor[slot], k), epoch_masks[epoch]);
        if (k >= slot_cursor[slot][epoch][channel]) begin
          missing[channel]++;
          if (first_missing < 0) begin
            first_missing = k;
          end
        end
      end
      // a link reset may drop the one request in each channel's output register
      covered = 1'b1;
      for (int c = 0; c < NCHAN; c++) begin
        if (missing[c] > link_loss_allowance[c]) begin
          covered = 1'b0;
        end
      end
      if (covered) begin
        for (int c = 0; c < NCHAN; c++) begin
          link_loss_allowance[c] -= missing[c];
          lost_requests += missing[c];
        end
        slot_lost[slot] = 1'b1;
        $display("NOTE cycle %0d: slot %0d retired without %0d requests lost in output registers by the link reset",
                 cycle, slot, slot_total[slot] - slot_seen[slot]);
      end else begin
        fail($sformatf("slot %0d (descriptor #%0d) retired with %0d of %0d requests not issued, first missing sector %h (walk index %0d)",
                       slot, slot_serial[slot], slot_total[slot] - slot_seen[slot], slot_total[slot],
                       sector_address(slot_descriptor[slot], first_missing), first_missing));
      end
    end
    check_retire_wait(slot);
    serial_last_request[slot_serial[slot]] = slot_last_request[slot];
    slot_held[slot] = 1'b0;
    slot_freed[slot] = cycle;
    held_count--;
    retired++;
  endfunction

  function automatic void drop_descriptors();
    for (int slot = 0; slot < NSLOTS; slot++) begin
      if (slot_held[slot]) begin
        slot_held[slot] = 1'b0;
        slot_dropped[slot] = 1'b1;
        slot_freed[slot] = cycle;
        held_count--;
        dropped++;
      end
    end
  endfunction

  // slot order on a channel whose waiting requests the bench knows
  function automatic void check_order(int channel, int slot);
    int expected;
    if (order_expected[channel].size() == 0) begin
      return;
    end
    expected = order_expected[channel].pop_front();
    if (slot != expected) begin
      fail($sformatf("chan_valid[%0d] sent slot %0d (handshake in cycle %0d) while slot %0d (handshake in cycle %0d) waited, accepted earlier",
                     channel, slot, slot_allocated[slot], expected, slot_allocated[expected]));
      order_expected[channel].delete();
      return;
    end
    if (order_recording && order_previous[channel] >= 0 && order_previous[channel] != slot) begin
      pair_sent[channel][order_previous[channel]][slot] = 1'b1;
    end
    order_previous[channel] = slot;
  endfunction

  // crossbar
  function automatic void crossbar_accept(int channel);
    int due;
    int counted;
    if (!link_rst_n) begin
      return;
    end
    xbar_outstanding[channel]++;
    if (xbar_outstanding[channel] > xbar_peak[channel]) begin
      xbar_peak[channel] = xbar_outstanding[channel];
    end

    // credits of the last three cycles are not yet usable
    while (credit_recent[channel].size() != 0 && credit_recent[channel][0] <= cycle - CREDIT_TURN) begin
      void'(credit_recent[channel].pop_front());
    end
    counted = xbar_outstanding[channel] + credit_recent[channel].size();
    if (counted > allowed_limit[channel]) begin
      fail($sformatf("channel %0d: %0d requests presented less credits up to cycle %0d is %0d, over its credit limit of %0d",
                     channel, counted, cycle - CREDIT_TURN, counted, allowed_limit[channel]));
    end
    due = cycle + random_range(credit_delay_low, credit_delay_high);
    credit_due[channel].push_back(due);
  endfunction

  // the credit of a channel's oldest request, on the port in this cycle
  function automatic void return_credit(int channel);
    void'(credit_due[channel].pop_front());
    xbar_outstanding[channel]--;
    credit_recent[channel].push_back(cycle);
    chan_credit[channel] = 1'b1;
  endfunction

  // credit pulses on the port in this cycle, at most one a channel
  function automatic void crossbar_drive();
    chan_credit = '0;
    for (int channel = 0; channel < NCHAN; channel++) begin
      if (!link_rst_n || !monitor_on) begin
        continue;
      end
      if (credit_due[channel].size() != 0 && credit_due[channel][0] <= cycle
          && (!credit_withheld[channel] || credit_single[channel] > 0)) begin
        return_credit(channel);
        if (credit_withheld[channel]) begin
          credit_single[channel]--;
          credit_on_port[channel] = cycle;
        end
      end else if (credit_spurious[channel]) begin
        chan_credit[channel] = 1'b1;
        credit_spurious[channel] = 1'b0;
      end
    end
  endfunction

  // descriptors
  function automatic logic [127:0] finish_descriptor(longint unsigned base_sector, longint unsigned stride_sectors,
                                                      int row_length, int row_count);
    logic [47:0] base;
    logic [31:0] stride;
    base = {base_sector[42:0], 5'(random64())};
    stride = {stride_sectors[26:0], 5'(random64())};
    return make_descriptor(base, stride, row_length, row_count, 8'(random64()), 16'(random64()));
  endfunction

  // a stride congruent to the row length modulo 16 sectors keeps the walk rotating over every channel
  function automatic logic [127:0] even_descriptor(int row_length, int row_count);
    return finish_descriptor(random64(), longint'(row_length + 16 * random_range(1, 64)), row_length, row_count);
  endfunction

  function automatic logic [127:0] random_descriptor(int max_length);
    int row_length;
    int row_count;
    int kind;
    longint unsigned stride_sectors;
    longint unsigned base_sector;
    kind = random_range(0, 2);
    row_length = kind == 0 ? random_range(1, 5) : kind == 1 ? random_range(0, 8) : random_range(0, max_length);
    row_count = random_range(0, row_length < 6 ? 12 : 6);
    kind = random_range(0, 9);
    if (kind == 0) begin
      stride_sectors = longint'(random_range(1, row_length > 0 ? row_length : 1));
    end else if (kind < 7) begin
      stride_sectors = longint'(row_length + random_range(1, 200));
    end else begin
      stride_sectors = random64();
    end
    base_sector = random64();
    // wrap past bit 42
    if (random_range(0, 6) == 0) begin
      base_sector = (longint'(1) << ADDR_W) - 1 - longint'(random_range(0, 2 * row_length + 1));
    end
    return finish_descriptor(base_sector, stride_sectors, row_length, row_count);
  endfunction

  function automatic logic [127:0] empty_descriptor();
    int kind;
    kind = random_range(0, 2);
    return finish_descriptor(random64(), random64(), kind == 1 ? random_range(1, 100) : 0, kind == 2 ? random_range(1, 100) : 0);
  endfunction

  function automatic logic [127:0] build_descriptor(recipe_t recipe);
    case (recipe.kind)
      EVEN: return even_descriptor(recipe.row_length, recipe.row_count);
      STRIDED: return finish_descriptor(random64(), recipe.stride_sectors, recipe.row_length, recipe.row_count);
      RANDOM: return random_descriptor(recipe.row_length);
      EMPTY: return empty_descriptor();
      KEYED: return finish_descriptor(random64() << 4, random64(), 1, 1);
      default: return recipe.descriptor;
    endcase
  endfunction

  // With reset masks a sector's channel is its address bits 3:0, which are byte address bits 8:5.
  function automatic logic [127:0] on_channel(logic [127:0] descriptor, int channel);
    descriptor[8:5] = 4'(channel);
    return descriptor;
  endfunction

  // A key descriptor's channel is the one whose key slots, in allocation order, all come before
  // this slot in the next age order, and of those the one whose last key slot comes latest. That
  // needs the fewest channels. A slot that fits no channel in use opens a new one, and -1 means
  // that all 16 are in use.
  function automatic int choose_key_channel(int slot);
    int best;
    best = -1;
    for (int channel = 0; channel < NCHAN; channel++) begin
      if (key_top[channel] >= 0 && key_top[channel] < age_rank[slot]
          && (best < 0 || key_top[channel] > key_top[best])) begin
        best = channel;
      end
    end
    for (int channel = 0; channel < NCHAN && best < 0; channel++) begin
      if (key_top[channel] < 0) begin
        best = channel;
      end
    end
    return best;
  endfunction

  function automatic void take_key_slot(int slot);
    int channel;
    channel = choose_key_channel(slot);
    if (channel < 0) begin
      fail($sformatf("slot %0d needs a seventeenth key channel, so the next age order cannot be built", slot));
      return;
    end
    key_channel[slot] = channel;
    key_top[channel] = age_rank[slot];
  endfunction

  // copy unit
  function automatic void offer_next();
    recipe_t recipe;
    if (!drive_valid && !driver_paused && send_queue.size() != 0) begin
      recipe = send_queue.pop_front();
      drive_valid = 1'b1;
      drive_kind = recipe.kind;
      drive_data = build_descriptor(recipe);
    end
    // desc_slot is a register that names the slot of a handshake in this cycle
    if (drive_valid && drive_kind == KEYED) begin
      drive_data = on_channel(drive_data, choose_key_channel(int'(desc_slot)) & 15);
    end
    desc_valid = drive_valid;
    desc_data = drive_valid ? drive_data : {random64(), random64()};
  endfunction

  // One step a cycle, just after the edge: the outputs seen are those loaded at this edge, and the
  // inputs driven here are sampled at the next edge.
  function automatic void step();
    logic [15:0] valid_now;
    bit handshake;

    valid_now = chan_valid;
    handshake = 1'b0;
    if (cycle - test_start_cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog: test %s did not finish within %0d cycles (%0d descriptors held)",
               cycle, test_name, watchdog_cycles, held_count);
      $display("BENCH FAIL: watchdog in test %s", test_name);
      $finish;
    end

    if (monitor_on) begin
      if (core_quiet() && desc_ready) begin
        fail("desc_ready is high while the core is in reset");
      end
      if (core_quiet() && desc_slot != 5'd0) begin
        fail($sformatf("desc_slot is %0d while the core is in reset, expected 0", desc_slot));
      end
      if (core_quiet() && retire_valid) begin
        fail($sformatf("retire_valid is high (slot %0d) while the core is in reset", retire_slot));
      end
      if (link_quiet() && valid_now != '0) begin
        fail($sformatf("chan_valid is %h while the link is in reset", valid_now));
      end

      handshake = drive_valid && ready_seen;
      if (handshake) begin
        accept_descriptor(slot_at_ready, drive_data);
        if (drive_kind == KEYED) begin
          take_key_slot(slot_at_ready);
        end
      end
      for (int channel = 0; channel < NCHAN; channel++) begin
        if (valid_now[channel]) begin
          check_request(channel, chan_data[64*channel +: 64]);
          check_order(channel, int'(chan_data[64*channel+43 +: 5]));
          crossbar_accept(channel);
        end
      end
      if (retire_valid) begin
        check_retire(int'(retire_slot));
      end
      if (handshake) begin
        handshake_run = last_handshake_cycle == cycle - 1 ? handshake_run + 1 : 1;
        if (handshake_run > longest_handshake_run) begin
          longest_handshake_run = handshake_run;
        end
        last_handshake_cycle = cycle;
        last_handshake_count = total_requests;
      end

      if (!rst_n && cycle == core_assert_cycle + CORE_QUIET_FROM) begin
        drop_descriptors();
      end
      if (limits_wait_core && rst_n && desc_ready) begin
        limits_wait_core = 1'b0;
        for (int channel = 0; channel < NCHAN; channel++) begin
          allowed_limit[channel] = software_limit[channel];
        end
      end
      if (reopen_from >= 0 && rst_n && desc_ready) begin
        reopen_count++;
        if (cycle - reopen_from > reopen_worst) begin
          reopen_worst = cycle - reopen_from;
        end
        reopen_from = -1;
      end
      if (held_count == NSLOTS && desc_ready) begin
        fail("desc_ready is high with every slot held");
      end
      if (intake_held_closed && desc_ready) begin
        fail($sformatf("desc_ready is high while a mask copy drains %0d slots", held_count));
      end
      if (window_armed && window_start_cycle < 0 && accepted >= window_start_handshakes) begin
        window_start_cycle = cycle;
        window_start_count = total_requests;
      end
    end

    crossbar_drive();
    if (handshake) begin
      drive_valid = 1'b0;
    end
    offer_next();
    ready_seen = desc_ready;
    slot_at_ready = int'(desc_slot);
  endfunction

  initial begin : cycle_loop
    forever begin
      @(posedge clk);
      #(skew_ns);
      cycle++;
      step();
      ->tick;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // reset pins, changed just after an edge
  function automatic void set_core_reset(bit asserted);
    if (asserted) begin
      rst_n = 1'b0;
      core_assert_cycle = cycle;
      reopen_from = -1;
      limits_wait_core = 1'b1;
      for (int channel = 0; channel < NCHAN; channel++) begin
        if (allowed_limit[channel] < CREDIT_RESET) begin
          allowed_limit[channel] = CREDIT_RESET;
        end
      end
    end else begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
      reopen_from = cycle + 5;
    end
  endfunction

  // the crossbar's buffers are reset with the link
  function automatic void set_link_reset(bit asserted);
    if (asserted) begin
      link_rst_n = 1'b0;
      link_assert_cycle = cycle;
      for (int channel = 0; channel < NCHAN; channel++) begin
        xbar_outstanding[channel] = 0;
        credit_due[channel].delete();
        credit_recent[channel].delete();
        credit_spurious[channel] = 1'b0;
        link_loss_allowance[channel]++;
      end
    end else begin
      link_rst_n = 1'b1;
      link_release_cycle = cycle;
    end
  endfunction

  // APB monitor: pready stays low while the APB logic is in reset
  int pclk_cycle = 0;
  int apb_assert_seen = 0;
  int apb_release_seen = -1;
  bit presetn_seen = 1'b0;

  initial begin : apb_monitor
    forever begin
      @(posedge pclk);
      #(pclk_skew_ns);
      pclk_cycle++;
      if (presetn_seen && !presetn) begin
        apb_assert_seen = pclk_cycle;
      end
      if (!presetn_seen && presetn) begin
        apb_release_seen = pclk_cycle;
      end
      presetn_seen = presetn;
      if (monitor_on && apb_pready) begin
        if (!presetn && pclk_cycle >= apb_assert_seen + APB_QUIET_FROM) begin
          fail("apb_pready is high while the APB logic is in reset");
        end
        if (presetn && apb_release_seen >= 0 && pclk_cycle <= apb_release_seen + APB_QUIET_UNTIL) begin
          fail("apb_pready is high before the APB reset release has passed its synchroniser");
        end
      end
    end
  end

  // APB master
  real apb_edge_time = -1.0;
  bit apb_one_wait = 1'b1;

  task automatic apb_to_edge();
    @(posedge pclk);
    #(pclk_skew_ns);
    apb_edge_time = $realtime;
  endtask

  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random64();
  endtask

  // access phase of a transfer whose setup phase is on the bus
  task automatic apb_finish(output logic [31:0] read_data, output bit error);
    bit ready_now;
    int waits;
    apb_to_edge();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      ready_now = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      apb_to_edge();
      if (ready_now) begin
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB transfer at %h got no pready within 64 pclk cycles", apb_paddr));
        break;
      end
    end

    // one wait state, and pready low again in the cycle after
    if (apb_one_wait && waits != 1) begin
      fail($sformatf("APB transfer at %h completed after %0d wait states, expected one", apb_paddr, waits));
    end
    if (apb_one_wait && apb_pready) begin
      fail($sformatf("apb_pready stayed high in the cycle after the transfer at %h completed", apb_paddr));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One master process runs every transfer, so that each call site stays small.
  bit apb_pending = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;

  initial begin : apb_master
    forever begin
      wait (apb_pending);
      if ($realtime != apb_edge_time) begin
        apb_to_edge();
      end
      apb_setup(apb_request_write, apb_request_address, apb_request_data);
      apb_finish(apb_result_data, apb_result_error);
      apb_pending = 1'b0;
    end
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output bit error);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_pending = 1'b1;
    wait (!apb_pending);
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error != expect_error) begin
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error != expect_error) begin
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) begin
      fail($sformatf("APB read of %s (%h): %h, expected %h", what, address, data, expected));
    end
  endtask

  // configuration
  task automatic write_limit(int channel, int value);
    software_limit[channel] = value & 63;
    if (allowed_limit[channel] < software_limit[channel]) begin
      allowed_limit[channel] = software_limit[channel];
    end
    apb_write(LIMIT + 12'(4 * channel), 32'(value));
  endtask

  task automatic write_masks(mask_set_t masks);
    for (int i = 0; i < NMASKS; i++) begin
      apb_write(MASK_LO + 12'(8 * i), masks[i][31:0]);
      apb_write(MASK_HI + 12'(8 * i), {21'h0, masks[i][42:32]});
    end
    staged_masks = masks;
  endtask

  task automatic commit_masks();
    new_epoch(staged_masks);
    apb_write(CFG_CTRL, 32'h1);
  endtask

  // poll CFG_STATUS until the core holds what software wrote
  task automatic wait_config();
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      apb_read(CFG_STATUS, status);
      if (status[31:2] != '0) begin
        fail($sformatf("CFG_STATUS unimplemented bits read %h", status));
      end
      if (status[1:0] == 2'b00) begin
        break;
      end
      reads++;
      if (reads > 3000) begin
        fail($sformatf("CFG_STATUS still %h after %0d reads", status, reads));
        break;
      end
    end
    candidate_low = candidate_high;
    for (int channel = 0; channel < NCHAN; channel++) begin
      allowed_limit[channel] = software_limit[channel];
    end
  endtask

  function automatic mask_set_t random_masks();
    mask_set_t masks;
    for (int i = 0; i < NMASKS; i++) begin
      masks[i] = random64() & random64();
      masks[i][random_range(0, 7)] = 1'b1;
    end
    return masks;
  endfunction

  function automatic void send_recipe(recipe_kind_t kind, int row_length, int row_count, longint unsigned stride_sectors,
                                     logic [127:0] descriptor);
    recipe_t recipe;
    recipe.kind = kind;
    recipe.row_length = row_length;
    recipe.row_count = row_count;
    recipe.stride_sectors = stride_sectors;
    recipe.descriptor = descriptor;
    send_queue.push_back(recipe);
  endfunction

  function automatic void send(logic [127:0] descriptor);
    send_recipe(EXPLICIT, 0, 0, 0, descriptor);
  endfunction

  function automatic void send_even(int row_length, int row_count);
    send_recipe(EVEN, row_length, row_count, 0, '0);
  endfunction

  function automatic void send_strided(int row_length, int row_count, longint unsigned stride_sectors);
    send_recipe(STRIDED, row_length, row_count, stride_sectors, '0);
  endfunction

  function automatic void send_random(int max_length);
    send_recipe(RANDOM, max_length, 0, 0, '0);
  endfunction

  function automatic void send_empty();
    send_recipe(EMPTY, 0, 0, 0, '0);
  endfunction

  // waits
  task automatic wait_idle(int limit_cycles);
    int start;
    string held;
    start = cycle;
    while (send_queue.size() != 0 || drive_valid || held_count != 0) begin
      @(tick);
      if (cycle - start > limit_cycles) begin
        held = "";
        for (int slot = 0; slot < NSLOTS; slot++) begin
          if (slot_held[slot]) begin
            held = {held, $sformatf(" %0d(#%0d %0d/%0d)", slot, slot_serial[slot], slot_seen[slot], slot_total[slot])};
          end
        end
        fail($sformatf("traffic hung: %0d descriptors still held after %0d cycles; slot(#descriptor seen/total):%s",
                       held_count, limit_cycles, held));
        return;
      end
    end
  endtask

  task automatic wait_credits_home(int limit_cycles);
    int start;
    bit home;
    start = cycle;
    forever begin
      home = 1'b1;
      for (int channel = 0; channel < NCHAN; channel++) begin
        if (xbar_outstanding[channel] != 0) begin
          home = 1'b0;
        end
      end
      if (home) begin
        break;
      end
      @(tick);
      if (cycle - start > limit_cycles) begin
        fail("credits did not all return to the crossbar model");
        break;
      end
    end
  endtask

  task automatic wait_quiet(int channel, int quiet_cycles, int limit_cycles);
    int start;
    start = cycle;
    while (cycle - last_request_cycle[channel] < quiet_cycles) begin
      @(tick);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("channel %0d never went quiet", channel));
        break;
      end
    end
  endtask

  task automatic wait_ready(int limit_cycles);
    int start;
    start = cycle;
    while (!ready_seen) begin
      @(tick);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("desc_ready did not rise within %0d cycles", limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_handshakes(int limit_cycles);
    int start;
    start = cycle;
    while (send_queue.size() != 0 || drive_valid) begin
      @(tick);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d descriptors still not taken after %0d cycles", send_queue.size() + int'(drive_valid),
                       limit_cycles));
        return;
      end
    end
  endtask

  // the slot that holds descriptor #serial, or -1
  function automatic int slot_of_serial(int serial);
    for (int slot = 0; slot < NSLOTS; slot++) begin
      if (slot_held[slot] && slot_serial[slot] == serial) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // requests of a held slot still to come on a channel
  function automatic int requests_left(int slot, int channel);
    int epoch;
    int count;
    epoch = 0;
    while (epoch < epoch_count - 1 && !slot_epochs[slot][epoch]) begin
      epoch++;
    end
    count = 0;
    for (int k = slot_cursor[slot][epoch][channel]; k < slot_total[slot]; k++) begin
      if (hash_channel(sector_address(slot_descriptor[slot], k), epoch_masks[epoch]) == channel) begin
        count++;
      end
    end
    return count;
  endfunction

  // requests of every held slot still to come on a channel
  function automatic int requests_left_on(int channel);
    int count;
    count = 0;
    for (int slot = 0; slot < NSLOTS; slot++) begin
      if (slot_held[slot]) begin
        count += requests_left(slot, channel);
      end
    end
    return count;
  endfunction

  function automatic void withhold_all(bit withheld);
    for (int channel = 0; channel < NCHAN; channel++) begin
      credit_withheld[channel] = withheld;
    end
  endfunction

  // a starved channel with requests waiting must fill its limit exactly
  task automatic check_starved_limits(string what);
    withhold_all(1'b1);
    for (int channel = 0; channel < NCHAN; channel++) begin
      wait_quiet(channel, 24, 2000);
    end
    for (int channel = 0; channel < NCHAN; channel++) begin
      if (xbar_outstanding[channel] != software_limit[channel]) begin
        fail($sformatf("%s: starved channel %0d stopped at %0d outstanding, expected its limit %0d", what, channel,
                       xbar_outstanding[channel], software_limit[channel]));
      end
    end
    withhold_all(1'b0);
  endtask

  task automatic end_checks();
    wait_credits_home(500);
    if (accepted != retired + dropped) begin
      fail($sformatf("%0d descriptors accepted, but %0d retired and %0d dropped by core resets", accepted, retired, dropped));
    end
    $display("test %s: %0d descriptors accepted, %0d retired, %0d dropped, %0d requests, %0d lost to link resets, most slots held %0d",
             test_name, accepted, retired, dropped, total_requests, lost_requests, max_held);
    $display("retire wait: at most %0d cycles after a slot's last request (slot %0d, bound %0d), %0d cycles from the handshake of an empty descriptor",
             retire_wait_worst, retire_wait_slot, RETIRE_WITHIN, empty_wait_worst);
  endtask

  task automatic power_up();
    initialise();
    wait_cycles(8);
    monitor_on = 1'b1;
    wait_cycles(8);
    set_core_reset(1'b0);
    set_link_reset(1'b0);
    presetn = 1'b1;
    wait_ready(400);
    limits_wait_core = 1'b0;
  endtask

  // all three resets together between the tests of one run, each held for eight pclk cycles or more
  task automatic reset_all();
    monitor_on = 1'b0;
    set_core_reset(1'b1);
    set_link_reset(1'b1);
    presetn = 1'b0;
    wait_cycles(40);
  endtask

  function automatic real window_rate();
    int cycles;
    cycles = last_handshake_cycle - window_start_cycle;
    if (window_start_cycle < 0 || cycles <= 0) begin
      fail("the rate window never opened: too few handshakes");
      return 0.0;
    end
    return real'(last_handshake_count - window_start_count) / real'(cycles);
  endfunction

  // tests
  task automatic test_workload();
    int lengths [5];
    int rows [5];
    int start;
    real rate;
    lengths = '{1, 2, 3, 5, 64};
    rows = '{64, 32, 22, 13, 2};
    watchdog_cycles = 8000;
    credit_delay_low = 1;
    credit_delay_high = 8;
    start = cycle;
    for (int round = 0; round < 30; round++) begin
      for (int kind = 0; kind < 5; kind++) begin
        send_even(lengths[kind], rows[kind]);
      end
    end
    window_armed = 1'b1;
    window_start_handshakes = 64;
    wait_idle(6000);
    end_checks();
    rate = window_rate();
    for (int kind = 0; kind < 5; kind++) begin
      if (!length_in_window.exists(lengths[kind]) || length_in_window[lengths[kind]] > last_handshake_cycle) begin
        fail($sformatf("the rate window held no request from a %0d-sector row", lengths[kind]));
      end
    end
    $display("sector_rate window: cycles %0d to %0d, %0d requests", window_start_cycle, last_handshake_cycle,
             last_handshake_count - window_start_count);
    $display("FIGURE sector_rate %0.3f", rate);
    $display("FIGURE cycles %0d", cycle - start);
    if (rate < SECTOR_RATE_GOAL) begin
      fail($sformatf("sector_rate %0.3f is below its goal of %0.2f", rate, SECTOR_RATE_GOAL));
    end
  endtask

  task automatic use_one_channel();
    mask_set_t masks;
    masks = '0;
    write_masks(masks);
    commit_masks();
    wait_config();
  endtask

  task automatic test_channel_rate();
    int first;
    int count;
    int pair_start;
    real rate;
    watchdog_cycles = 6000;
    credit_delay_low = 1;
    credit_delay_high = 1;
    use_one_channel();
    for (int i = 0; i < 6; i++) begin
      send_strided(64, 4, longint'(random_range(64, 4000)));
    end
    wait_idle(3000);

    // 1,000 cycles from 100 cycles after the first request
    if (channel_zero_cycles.size() == 0) begin
      fail("channel_rate: no request on channel 0");
      return;
    end
    first = channel_zero_cycles[0] + 100;
    count = 0;
    foreach (channel_zero_cycles[i]) begin
      if (channel_zero_cycles[i] >= first && channel_zero_cycles[i] < first + 1000) begin
        count++;
      end
    end
    rate = real'(count) / 1000.0;
    $display("channel_rate window: cycles %0d to %0d, %0d requests on channel 0", first, first + 999, count);
    $display("FIGURE channel_rate %0.3f", rate);
    if (rate < CHANNEL_RATE_GOAL) begin
      fail($sformatf("channel_rate %0.3f is below its goal of %0.2f", rate, CHANNEL_RATE_GOAL));
    end

    // Two descriptors alone share the channel, so only two contexts have work on it. They keep
    // one request a cycle only while the outstanding loop stays within eight cycles.
    pair_start = channel_zero_cycles.size();
    for (int i = 0; i < 2; i++) begin
      send_strided(64, 8, longint'(random_range(64, 4000)));
    end
    wait_idle(3000);
    end_checks();
    if (channel_zero_cycles.size() == pair_start) begin
      fail("two_descriptor_rate: no request on channel 0");
      return;
    end
    first = channel_zero_cycles[pair_start] + 50;
    count = 0;
    for (int i = pair_start; i < channel_zero_cycles.size(); i++) begin
      if (channel_zero_cycles[i] >= first && channel_zero_cycles[i] < first + 400) begin
        count++;
      end
    end
    rate = real'(count) / 400.0;
    $display("two_descriptor_rate window: cycles %0d to %0d, %0d requests on channel 0", first, first + 399, count);
    $display("FIGURE two_descriptor_rate %0.3f", rate);
    if (rate < CHANNEL_RATE_GOAL) begin
      fail($sformatf("two_descriptor_rate %0.3f is below the channel rate goal of %0.2f", rate, CHANNEL_RATE_GOAL));
    end
  endtask

  task automatic test_credit_latency();
    int worst;
    int latency;
    int seen;
    watchdog_cycles = 12000;
    use_one_channel();
    for (int i = 0; i < 8; i++) begin
      send_strided(32, 4, longint'(random_range(16, 4000)));
    end
    wait_cycles(random_range(100, 200));
    worst = 0;
    credit_withheld[0] = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      wait_quiet(0, 20 + trial, 1000);
      if (xbar_outstanding[0] != software_limit[0]) begin
        fail($sformatf("starved channel 0 stopped at %0d outstanding, expected its limit %0d", xbar_outstanding[0],
                       software_limit[0]));
      end
      seen = channel_requests[0];
      credit_single[0] = 1;
      while (credit_single[0] != 0) begin
        @(tick);
      end
      while (channel_requests[0] == seen && cycle < credit_on_port[0] + 40) begin
        @(tick);
      end
      if (channel_requests[0] == seen) begin
        fail("a credit on starved channel 0 released no request");
        continue;
      end
      latency = last_request_cycle[0] - credit_on_port[0];
      $display("credit on chan_credit[0] in cycle %0d (sampled at edge %0d), request on chan_valid[0] in cycle %0d",
               credit_on_port[0], credit_on_port[0] + 1, last_request_cycle[0]);
      if (latency > worst) begin
        worst = latency;
      end
      wait_cycles(20);
      if (channel_requests[0] != seen + 1) begin
        fail($sformatf("one credit on starved channel 0 released %0d requests", channel_requests[0] - seen));
      end
    end
    credit_withheld[0] = 1'b0;
    wait_idle(3000);
    $display("FIGURE credit_latency %0d", worst);
    if (worst > CREDIT_LATENCY_GOAL) begin
      fail($sformatf("credit_latency %0d is over its goal of %0d cycles", worst, CREDIT_LATENCY_GOAL));
    end

    // slot order on one channel of every partition
    write_masks(reset_masks());
    commit_masks();
    wait_config();
    for (int part = 0; part < 4; part++) begin
      check_slot_order(4 * part + random_range(0, 3));
    end
    check_age_pairs();
    end_checks();
  endtask

  // With reset masks a sector's channel is its address bits 3:0, so short rows with a stride of
  // whole 16-sector turns put one sector of every row on the channel.
  function automatic logic [127:0] rows_across(int channel, int row_length, int row_count);
    longint unsigned base_sector;
    base_sector = (random64() << 4) | longint'((channel - random_range(0, row_length - 1)) & 15);
    return finish_descriptor(base_sector, longint'(16 * random_range(1, 64)), row_length, row_count);
  endfunction

  // Requests that all wait on a starved channel leave oldest slot first. Each descriptor puts one
  // to four sectors on the channel, but one puts none and retires early, so that its slot is given
  // again after the first batch and must then count as the youngest. Nearly every slot is held,
  // so the order covers high slot numbers too.
  task automatic check_slot_order(int channel);
    int reused;
    int start;
    int requests;
    int slot;
    int order [$];
    int expected [$];
    int left;
    int first_batch;

    credit_withheld[channel] = 1'b1;
    first_batch = NSLOTS * 7 / 16;
    reused = accepted + random_range(1, first_batch / 2 + 1);
    for (int i = 0; i < first_batch; i++) begin
      if (accepted + i == reused) begin
        send(rows_across((channel + 6) % NCHAN, 2, 1));
      end else begin
        send(rows_across(channel, random_range(1, 4), random_range(1, 4)));
      end
    end
    wait_handshakes(500);
    start = cycle;
    while (slot_of_serial(reused) >= 0 && cycle - start < 200) begin
      @(tick);
    end
    // at most NSLOTS - 1 slots held, so that every descriptor is taken while the channel starves
    for (int i = first_batch; i < NSLOTS; i++) begin
      send(rows_across(channel, random_range(1, 4), random_range(1, 4)));
    end
    wait_handshakes(500);
    for (int c = 0; c < NCHAN; c++) begin
      wait_quiet(c, 24, 2000);
    end
    if (xbar_outstanding[channel] != software_limit[channel]) begin
      fail($sformatf("starved channel %0d stopped at %0d outstanding, expected its limit %0d", channel,
                     xbar_outstanding[channel], software_limit[channel]));
    end

    // held slots in allocation order, each with the requests it still has waiting
    for (int s = 0; s < NSLOTS; s++) begin
      if (slot_held[s]) begin
        order.push_back(s);
        for (int i = order.size() - 1; i > 0 && slot_allocated[order[i]] < slot_allocated[order[i-1]]; i--) begin
          slot = order[i];
          order[i] = order[i-1];
          order[i-1] = slot;
        end
      end
    end
    foreach (order[i]) begin
      left = requests_left(order[i], channel);
      if (slot_seen[order[i]] + left != slot_total[order[i]]) begin
        fail($sformatf("slot %0d still had requests to send on other channels %0d cycles after its handshake",
                       order[i], cycle - slot_allocated[order[i]]));
      end
      repeat (left) expected.push_back(order[i]);
    end

    if (expected.size() == 0 || expected[0] == expected[expected.size() - 1]) begin
      fail($sformatf("starved channel %0d holds requests of fewer than two slots, so their order is not tested", channel));
    end

    // one credit at a time
    foreach (expected[i]) begin
      requests = channel_requests[channel];
      credit_single[channel] = 1;
      while (credit_single[channel] != 0) begin
        @(tick);
      end
      while (channel_requests[channel] == requests && cycle < credit_on_port[channel] + 40) begin
        @(tick);
      end
      if (channel_requests[channel] == requests) begin
        fail($sformatf("a credit on starved channel %0d released no request", channel));
        break;
      end
      if (last_request_slot[channel] != expected[i]) begin
        slot = last_request_slot[channel];
        fail($sformatf("starved channel %0d sent slot %0d (allocated in cycle %0d) while slot %0d (allocated in cycle %0d) had requests waiting longer",
                       channel, slot, slot_allocated[slot], expected[i], slot_allocated[expected[i]]));
        break;
      end
    end
    $display("slot order on channel %0d: %0d requests released one credit at a time, from %0d slots up to slot %0d",
             channel, expected.size(), order.size(), order.max()[0]);
    credit_withheld[channel] = 1'b0;
    wait_idle(3000);
  endtask

  // held slots in the order of their handshakes
  function automatic void held_by_age(ref int order [$]);
    int slot;
    order.delete();
    for (int s = 0; s < NSLOTS; s++) begin
      if (slot_held[s]) begin
        order.push_back(s);
        for (int i = order.size() - 1; i > 0 && slot_allocated[order[i]] < slot_allocated[order[i-1]]; i--) begin
          slot = order[i];
          order[i] = order[i-1];
          order[i-1] = slot;
        end
      end
    end
  endfunction

  // Zigzag path p over n points (n even): p, p+1, p-1, p+2, p-2 and so on, modulo n. The n paths
  // hold every ordered pair of points back to back exactly once, and path p + n/2 is path p reversed.
  function automatic int zigzag_point(int path, int position, int points);
    int offset;
    offset = position % 2 == 1 ? (position + 1) / 2 : -(position / 2);
    return ((path + offset) % points + points) % points;
  endfunction

  task automatic wait_drained(int limit_cycles);
    int start;
    bit drained;
    start = cycle;
    forever begin
      drained = 1'b1;
      for (int channel = 0; channel < NCHAN; channel++) begin
        if (order_expected[channel].size() != 0) begin
          drained = 1'b0;
        end
      end
      if (drained) begin
        break;
      end
      @(tick);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("starved channels did not send their waiting requests within %0d cycles", limit_cycles));
        break;
      end
    end
  endtask

  // Every pair of slots, both ways round, must leave every starved channel oldest first, so that
  // the age relation of each pair is seen in both directions. Each round holds all slots, each
  // with one request waiting on every channel, and the channels then send them one credit at a
  // time. A pair sent back to back in a round has been compared by the pick. The rounds follow the
  // zigzag paths, which put every ordered pair back to back once. Between rounds every slot is
  // given a key descriptor with one sector on a key channel, and key requests are released in
  // the next round's order. Each freed slot is given again at once, so it becomes the youngest.
  // Slots that share a key channel leave it in allocation order, so they must already be in the
  // next round's order, which the choice of key channel ensures.
  task automatic check_age_pairs();
    int points;
    int rounds;
    int point_slot [NSLOTS + 1];
    int order [$];
    int target [$];
    int slot;
    int left;
    int missing;
    int first_channel;
    int first_from;
    int first_to;
    int start;

    start = cycle;
    watchdog_cycles = cycle - test_start_cycle + 30000;
    points = NSLOTS + NSLOTS % 2;
    rounds = points;
    for (int channel = 0; channel < NCHAN; channel++) begin
      if (software_limit[channel] != software_limit[0]) begin
        fail("age order check: credit limits differ between channels");
        return;
      end
      for (int from = 0; from < NSLOTS; from++) begin
        for (int to = 0; to < NSLOTS; to++) begin
          pair_sent[channel][from][to] = 1'b0;
        end
      end
    end

    // every channel at its limit, so that later requests wait
    wait_idle(2000);
    wait_credits_home(500);
    withhold_all(1'b1);
    for (int i = 0; i < software_limit[0]; i++) begin
      send(finish_descriptor(random64() << 4, random64(), NCHAN, 1));
    end
    wait_idle(1000);
    for (int channel = 0; channel < NCHAN; channel++) begin
      wait_quiet(channel, 16, 200);
      if (xbar_outstanding[channel] != software_limit[channel]) begin
        fail($sformatf("age order check: channel %0d stopped at %0d outstanding, expected its limit %0d", channel,
                       xbar_outstanding[channel], software_limit[channel]));
        return;
      end
    end

    // First round in the order of allocation, which names the points of the paths.
    for (int i = 0; i < NSLOTS; i++) begin
      send(finish_descriptor(random64() << 4, random64(), NCHAN, 1));
    end
    wait_handshakes(500);
    wait_cycles(200);
    held_by_age(order);
    slot = 0;
    for (int position = 0; position < points; position++) begin
      if (zigzag_point(0, position, points) < NSLOTS) begin
        point_slot[zigzag_point(0, position, points)] = order[slot];
        slot++;
      end
    end

    for (int round = 0; round < rounds; round++) begin
      held_by_age(order);
      if (round > 0 && order != target) begin
        fail($sformatf("age order check: round %0d holds its slots in another order than the keys released them", round));
        return;
      end

      // all channels send every slot's request, oldest slot first
      order_recording = 1'b1;
      for (int channel = 0; channel < NCHAN; channel++) begin
        order_previous[channel] = -1;
        foreach (order[i]) begin
          left = requests_left(order[i], channel);
          repeat (left) order_expected[channel].push_back(order[i]);
        end
        if (order_expected[channel].size() != NSLOTS) begin
          fail($sformatf("age order check, round %0d: channel %0d has %0d requests waiting, expected one from each of %0d slots",
                         round, channel, order_expected[channel].size(), NSLOTS));
        end
        credit_single[channel] = order_expected[channel].size();
      end

      // key descriptors for the next order, taken as the slots retire
      if (round < rounds - 1) begin
        target.delete();
        for (int position = 0; position < points; position++) begin
          if (zigzag_point(round + 1, position, points) < NSLOTS) begin
            target.push_back(point_slot[zigzag_point(round + 1, position, points)]);
          end
        end
        foreach (target[i]) begin
          age_rank[target[i]] = i;
        end
        for (int channel = 0; channel < NCHAN; channel++) begin
          key_top[channel] = -1;
        end
        for (int i = 0; i < NSLOTS; i++) begin
          send_recipe(KEYED, 0, 0, 0, '0);
        end
      end
      wait_drained(400);
      order_recording = 1'b0;
      if (round == rounds - 1) begin
        break;
      end
      wait_handshakes(400);
      wait_cycles(40);

      // key requests in the next order, each freed slot given a new descriptor at once
      foreach (target[i]) begin
        order_expected[key_channel[target[i]]].push_back(target[i]);
        credit_single[key_channel[target[i]]] = 1;
        send(finish_descriptor(random64() << 4, random64(), NCHAN, 1));
        wait_handshakes(100);
      end
      wait_drained(100);
      wait_cycles(40);
    end
    withhold_all(1'b0);
    wait_idle(2000);

    missing = 0;
    first_channel = -1;
    for (int channel = 0; channel < NCHAN; channel++) begin
      for (int from = 0; from < NSLOTS; from++) begin
        for (int to = 0; to < NSLOTS; to++) begin
          if (from != to && !pair_sent[channel][from][to]) begin
            missing++;
            if (first_channel < 0) begin
              first_channel = channel;
              first_from = from;
              first_to = to;
            end
          end
        end
      end
    end
    if (missing != 0) begin
      fail($sformatf("age order check left %0d ordered slot pairs untested, first slot %0d before slot %0d on channel %0d",
                     missing, first_from, first_to, first_channel));
    end else begin
      $display("age order: %0d rounds in %0d cycles, every ordered pair of %0d slots sent back to back on all %0d channels",
               rounds, cycle - start, NSLOTS, NCHAN);
    end
  endtask

  task automatic test_lane_fill();
    real rate;
    watchdog_cycles = 6000;
    for (int i = 0; i < 120; i++) begin
      send_strided(random_range(2, 3), random_range(16, 40), 64'd17);
    end
    window_armed = 1'b1;
    window_start_handshakes = 64;
    wait_idle(5000);
    end_checks();
    rate = window_rate();
    $display("lane_fill window: cycles %0d to %0d", window_start_cycle, last_handshake_cycle);
    $display("FIGURE lane_fill_rate %0.3f", rate);
    // even hashing, so the throughput goal holds for these rows too
    if (rate < SECTOR_RATE_GOAL) begin
      fail($sformatf("lane_fill_rate %0.3f is below the throughput goal of %0.2f", rate, SECTOR_RATE_GOAL));
    end
  endtask

  task automatic test_back_to_back();
    int empty;
    int sectors;
    watchdog_cycles = 6000;
    empty = 0;
    for (int i = 0; i < 260; i++) begin
      if (random_range(0, 7) == 0) begin
        send_empty();
        empty++;
      end else begin
        case (random_range(0, 5))
          0: send_even(random_range(1, 4), 1);
          1: send_even(1, random_range(1, 4));
          2: send_even(2, 2);
          3: send_even(random_range(5, 8), 1);
          4: send_even(random_range(1, 4), 2);
          default: send_even(16, 1);
        endcase
      end
    end
    wait_idle(5000);
    end_checks();
    $display("%0d empty descriptors among them, at most %0d handshakes in consecutive cycles", empty, longest_handshake_run);
    if (longest_handshake_run < NSLOTS / 2) begin
      fail($sformatf("with desc_valid held high, at most %0d descriptors transferred in consecutive cycles", longest_handshake_run));
    end
    if (accepted != 260 || retired != 260) begin
      fail($sformatf("back_to_back: %0d of 260 descriptors retired", retired));
    end
  endtask

  // With reset masks a one-sector descriptor's channel is its address bits 3:0.
  function automatic logic [127:0] one_sector(int channel);
    return make_descriptor({39'(random64()), 4'(channel), 5'h0}, 32'h0, 1, 1, 8'(random64()), 16'h0);
  endfunction

  // Every slot holds a one-sector descriptor whose request leaves within a few cycles of the
  // others', and from that cycle empty descriptors follow back to back. The intake gives the
  // lowest free slot, so the empty descriptors keep recycling the low slots while the high ones
  // wait their turn at the retire pick.
  task automatic test_retire_rotation();
    int requests_before;
    int first_request;
    int start;
    watchdog_cycles = 12000;
    credit_delay_low = 0;
    credit_delay_high = 4;
    for (int channel = 0; channel < NCHAN; channel++) begin
      write_limit(channel, 1);
    end
    wait_config();

    // every channel at its limit of 1, the credit withheld
    withhold_all(1'b1);
    for (int channel = 0; channel < NCHAN; channel++) begin
      send(one_sector(channel));
    end
    wait_idle(500);
    for (int channel = 0; channel < NCHAN; channel++) begin
      if (xbar_outstanding[channel] != 1) begin
        fail($sformatf("channel %0d has %0d requests outstanding at limit 1, expected 1", channel, xbar_outstanding[channel]));
      end
    end

    // every slot waits with one request on a channel at its limit
    requests_before = total_requests;
    for (int i = 0; i < NSLOTS; i++) begin
      send(one_sector(i % NCHAN));
    end
    wait_handshakes(500);
    wait_cycles(40);
    if (held_count != NSLOTS || total_requests != requests_before) begin
      fail($sformatf("%0d slots held and %0d requests sent at the limits, expected all %0d slots and none",
                     held_count, total_requests - requests_before, NSLOTS));
      return;
    end

    // every credit in one cycle, and 3,000 empty descriptors from that cycle
    withhold_all(1'b0);
    for (int i = 0; i < 3000; i++) begin
      send(finish_descriptor(random64(), random64(), 0, random_range(0, 100)));
    end
    empty_bound_on = 1'b1;
    start = cycle;
    first_request = -1;
    while (total_requests < requests_before + NSLOTS && cycle - start < 200) begin
      @(tick);
      if (first_request < 0 && total_requests > requests_before) begin
        first_request = cycle;
      end
    end
    if (total_requests < requests_before + NSLOTS || cycle - first_request > 16) begin
      fail($sformatf("%0d of %0d waiting requests sent in cycles %0d to %0d, not within 16 cycles of each other",
                     total_requests - requests_before, NSLOTS, first_request, cycle));
    end
    $display("%0d waiting requests sent in cycles %0d to %0d, empty descriptors offered from cycle %0d", NSLOTS,
             first_request, cycle, start);
    wait_idle(8000);
    end_checks();
    $display("longest run of handshakes in consecutive cycles %0d", longest_handshake_run);
  endtask

  // Four long walks wait at one starved channel, each with four requests queued there. The slot
  // given first is loaded first, second or third among them, as a one-sector descriptor holds it
  // until the earlier walks have been taken. Queued requests must still leave in walk order.
  task automatic walks_at_starved_channel(int channel);
    int earlier;
    int serial;
    int slot;
    int start;
    earlier = (channel + 1) % 3;
    credit_withheld[channel] = 1'b1;
    if (earlier > 0) begin
      serial = accepted;
      send(make_descriptor({39'(random64()), 4'((channel + 8) % NCHAN), 5'h0}, 32'h0, 1, 1, 8'(random64()), 16'h0));
      wait_handshakes(200);
      slot = slot_of_serial(serial);
      start = cycle;
      while (slot >= 0 && slot_seen[slot] == 0 && cycle - start < 200) begin
        @(tick);
      end
      // its retire comes two or more cycles after its request, after these handshakes
      for (int i = 0; i < earlier; i++) begin
        send_even(64, 2);
      end
      while (slot_of_serial(serial) >= 0 && cycle - start < 200) begin
        @(tick);
      end
    end
    for (int i = earlier; i < 4; i++) begin
      send_even(64, 2);
    end
    wait_handshakes(200);
    wait_cycles(150);
    if (xbar_outstanding[channel] != software_limit[channel]) begin
      fail($sformatf("starved channel %0d stopped at %0d outstanding, expected its limit %0d", channel,
                     xbar_outstanding[channel], software_limit[channel]));
    end
    credit_withheld[channel] = 1'b0;
    wait_idle(2000);
  endtask

  task automatic test_starved_retire();
    int retired_before;
    int starved;
    watchdog_cycles = 24000;
    credit_delay_low = 2;
    credit_delay_high = 12;

    // fill every channel's credit with long walks that then wait at their caps, and queue
    // one-group descriptors behind them
    withhold_all(1'b1);
    for (int i = 0; i < 2; i++) begin
      send_even(64, 8);
    end
    wait_cycles(150);
    for (int i = 0; i < 6; i++) begin
      send_even(random_range(1, 4), 1);
    end
    wait_cycles(40);
    retired_before = retired;
    wait_cycles(200);
    if (retired != retired_before) begin
      fail($sformatf("%0d descriptors retired while every channel was starved", retired - retired_before));
    end
    withhold_all(1'b0);
    wait_idle(2000);

    // One slow channel at a time. A one-sector descriptor holds the lowest slot on it while a
    // long walk starts, then a second long walk takes that slot again in another context.
    for (int channel = 0; channel < NCHAN; channel++) begin
      credit_withheld[channel] = 1'b1;
      send(make_descriptor({39'(random64()), 4'(channel), 5'h0}, 32'h0, 1, 1, 8'(random64()), 16'h0));
      send_even(64, 4);
      wait_cycles(30);
      credit_withheld[channel] = 1'b0;
      wait_cycles(12);
      credit_withheld[channel] = 1'b1;
      send_even(64, 4);
      wait_cycles(100);
      credit_withheld[channel] = 1'b0;
      wait_idle(1000);
    end

    for (int channel = 0; channel < NCHAN; channel++) begin
      walks_at_starved_channel(channel);
    end

    // stretches without credit on a changing set of channels, long walks among short ones
    for (int episode = 0; episode < 12; episode++) begin
      for (int i = 0; i < 10; i++) begin
        case (random_range(0, 3))
          0: send_even(random_range(1, 4), 1);
          1: send_even(64, 2);
          default: send_random(24);
        endcase
      end
      starved = random_range(1, 65535);
      for (int channel = 0; channel < NCHAN; channel++) begin
        credit_withheld[channel] = starved[channel];
      end
      wait_cycles(random_range(60, 200));
      withhold_all(1'b0);
      wait_cycles(random_range(0, 30));
    end
    wait_idle(3000);
    end_checks();
  endtask

  task automatic replay_model_vectors();
    int count;
    int requests;
    int word;
    mask_set_t masks;
    logic [127:0] descriptor;
    logic [ADDR_W-1:0] address;
    logic [63:0] expected;

    for (int i = 0; i < VECTOR_WORDS; i++) begin
      model_words[i] = '0;
    end
    $readmemh("tests/cases/model_vectors.memh", model_words);
    count = int'(model_words[0][31:0]);
    requests = int'(model_words[0][63:32]);
    if (count == 0 || 5 + count + requests > VECTOR_WORDS) begin
      fail($sformatf("model vectors: header gives %0d descriptors and %0d requests", count, requests));
      return;
    end
    for (int i = 0; i < NMASKS; i++) begin
      masks[i] = model_words[1 + i][42:0];
    end

    // the bench's reference against the model's
    word = 5 + count;
    for (int index = 0; index < count; index++) begin
      descriptor = model_words[5 + index];
      for (int k = 0; k < sector_count(descriptor); k++) begin
        address = sector_address(descriptor, k);
        expected = request_word(address, 0, attributes_of(descriptor));
        if (model_words[word][63:0] != expected || int'(model_words[word][67:64]) != hash_channel(address, masks)
            || int'(model_words[word][95:80]) != index) begin
          fail($sformatf("model vector word %0d (descriptor %0d, sector %0d) is %h, the bench reference gives request %h on channel %0d",
                         word, index, k, model_words[word], expected, hash_channel(address, masks)));
          return;
        end
        word++;
      end
    end
    if (word != 5 + count + requests) begin
      fail($sformatf("model vectors hold %0d requests, the bench reference walks %0d", requests, word - 5 - count));
    end

    // the design against both
    write_masks(masks);
    commit_masks();
    wait_config();
    for (int index = 0; index < count; index++) begin
      send(model_words[5 + index]);
    end
    wait_idle(4000);
    $display("model vectors: %0d descriptors and %0d requests replayed", count, requests);
  endtask

  task automatic test_random();
    watchdog_cycles = 20000;
    credit_delay_low = 1;
    credit_delay_high = 40;
    write_masks(random_masks());
    commit_masks();
    wait_config();
    for (int channel = 0; channel < NCHAN; channel++) begin
      write_limit(channel, random_range(3, 20));
    end
    for (int i = 0; i < 140; i++) begin
      send_random(70);
      // widest fields, and rows that all start at one address
      case (i)
        40: send_strided(4095, 1, random64());
        60: send_strided(1, 4095, longint'(1 + 16 * random_range(0, 1000)));
        80: send_strided(random_range(1, 3), random_range(20, 60), 64'd0);
        default: ;
      endcase
    end
    wait_cycles(random_range(300, 600));

    // new masks while traffic runs
    write_masks(random_masks());
    commit_masks();
    for (int i = 0; i < 40; i++) begin
      send_random(70);
    end
    wait_config();
    wait_idle(12000);
    if (max_held != NSLOTS) begin
      fail($sformatf("the run held at most %0d slots, never all %0d", max_held, NSLOTS));
    end

    credit_delay_low = 1;
    credit_delay_high = 12;
    replay_model_vectors();
    end_checks();
  endtask

  task automatic test_core_reset();
    int length;
    int outstanding;
    logic [31:0] status;
    watchdog_cycles = 12000;
    credit_delay_low = 20;
    credit_delay_high = 40;
    reopen_worst = -1;
    reopen_count = 0;
    write_masks(random_masks());
    commit_masks();
    write_limit(3, 5);
    write_limit(9, 12);
    wait_config();

    // a sticky credit error, which a core reset must keep
    credit_spurious[7] = 1'b1;
    wait_cycles(20);
    apb_expect(CREDIT_ERR, 32'h0000_0080, "CREDIT_ERR after a credit on idle channel 7");

    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 40; i++) begin
        send_random(30);
      end
      wait_cycles(random_range(60, 200));
      outstanding = 0;
      for (int channel = 0; channel < NCHAN; channel++) begin
        outstanding += xbar_outstanding[channel];
      end
      if (outstanding == 0) begin
        fail("core reset round found no credits outstanding");
      end
      if (round % 2 == 1) begin
        driver_paused = 1'b1;
        while (drive_valid) begin
          @(tick);
        end
      end
      set_core_reset(1'b1);
      length = random_range(8, 30);
      wait_cycles(length);

      // release, with a descriptor on desc_valid in the first cycle after
      driver_paused = 1'b0;
      if (send_queue.size() == 0 && !drive_valid) begin
        send_random(30);
      end
      offer_next();
      set_core_reset(1'b0);
      $display("core reset %0d: %0d cycles, %0d requests outstanding in the crossbar", round, length, outstanding);
    end
    wait_idle(6000);

    // Every channel is held at its limit through a core reset, and one credit each comes back in
    // the cycle in which rst_n rises. The counters must take it, so that each channel then sends
    // exactly one more request before it stops at its limit again.
    write_masks(reset_masks());
    commit_masks();
    wait_config();
    withhold_all(1'b1);
    for (int i = 0; i < 12; i++) begin
      send_even(64, 4);
    end
    wait_handshakes(200);
    wait_cycles(60);
    for (int channel = 0; channel < NCHAN; channel++) begin
      wait_quiet(channel, 24, 2000);
      if (xbar_outstanding[channel] != software_limit[channel]) begin
        fail($sformatf("starved channel %0d stopped at %0d outstanding before the core reset, expected its limit %0d",
                       channel, xbar_outstanding[channel], software_limit[channel]));
      end
    end
    set_core_reset(1'b1);
    wait_cycles(12);
    set_core_reset(1'b0);
    for (int channel = 0; channel < NCHAN; channel++) begin
      if (credit_due[channel].size() != 0) begin
        return_credit(channel);
      end
    end
    $display("core reset released in cycle %0d with one credit on every channel in that cycle", cycle);
    for (int i = 0; i < 8; i++) begin
      send_even(64, 4);
    end
    wait_handshakes(400);
    wait_cycles(60);
    for (int channel = 0; channel < NCHAN; channel++) begin
      wait_quiet(channel, 24, 2000);
      if (xbar_outstanding[channel] != software_limit[channel]) begin
        fail($sformatf("channel %0d stopped at %0d outstanding after a credit in the first cycle after a core reset, expected its limit %0d",
                       channel, xbar_outstanding[channel], software_limit[channel]));
      end
    end
    withhold_all(1'b0);
    wait_idle(6000);
    end_checks();
    $display("core resets: desc_ready high at most %0d cycles after edge r + 4, over %0d releases", reopen_worst,
             reopen_count);
    if (reopen_count == 0) begin
      fail("no core reset release was followed by desc_ready");
    end else if (reopen_worst > CORE_REOPEN_WITHIN) begin
      fail($sformatf("desc_ready rose %0d cycles after edge r + 4, over the bound of %0d", reopen_worst,
                     CORE_REOPEN_WITHIN));
    end
    apb_expect(CREDIT_ERR, 32'h0000_0080, "CREDIT_ERR after core resets");
    if (dropped == 0) begin
      fail("core resets dropped no descriptor in flight");
    end
  endtask

  task automatic test_link_reset();
    int length;
    int channel;
    watchdog_cycles = 10000;
    credit_delay_low = 8;
    credit_delay_high = 20;

    // a sticky credit error, which the link reset clears
    credit_spurious[5] = 1'b1;
    wait_cycles(20);
    apb_expect(CREDIT_ERR, 32'h0000_0020, "CREDIT_ERR after a credit on idle channel 5");

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 30; i++) begin
        send_random(40);
      end
      wait_cycles(random_range(80, 150));
      set_link_reset(1'b1);
      length = random_range(10, 30);
      wait_cycles(length);

      // release, with a credit pulse in the first cycle after that the logic must not take
      set_link_reset(1'b0);
      channel = (5 * round + 2) % NCHAN;
      chan_credit[channel] = 1'b1;
      $display("link reset %0d: %0d cycles, first-cycle credit on channel %0d", round, length, channel);
    end
    wait_idle(5000);
    apb_expect(CREDIT_ERR, 32'h0, "CREDIT_ERR after link resets");

    // The pin rises in cycle r - 1. A credit in cycle r + 1 reaches the counters while they are
    // still held and is dropped. One in cycle r + 2 finds them running with nothing outstanding,
    // so it is ignored and flagged. Every later credit comes in the cycle of its request, and the
    // first of those must already count.
    credit_delay_low = 0;
    credit_delay_high = 0;
    for (int i = 0; i < 16; i++) begin
      send_even(64, 4);
    end
    wait_cycles(100);
    set_link_reset(1'b1);
    wait_cycles(12);
    set_link_reset(1'b0);
    wait_cycles(1);
    credit_spurious[6] = 1'b1;
    wait_cycles(1);
    credit_spurious[13] = 1'b1;
    $display("link reset released: credit on channel 6 in cycle %0d, on channel 13 in cycle %0d", cycle, cycle + 1);
    wait_cycles(40);
    apb_expect(CREDIT_ERR, 32'h0000_2000, "CREDIT_ERR after credits in the second and third cycles after a link release");
    check_starved_limits("after a link reset, with every credit in the cycle of its request");
    wait_idle(5000);
    end_checks();
  endtask

  // An APB reset with a write on the bus that must not complete, released with a transfer in the
  // first pclk cycle after.
  int presetn_release_cycle = -1;

  task automatic apb_reset_pulse(int length, bit first_write, logic [11:0] first_address, logic [31:0] first_data,
                                 output logic [31:0] read_data);
    bit error;
    apb_to_edge();
    #(pclk_skew_ns);
    presetn = 1'b0;
    new_epoch(reset_masks());
    staged_masks = reset_masks();
    for (int channel = 0; channel < NCHAN; channel++) begin
      software_limit[channel] = CREDIT_RESET;
      if (allowed_limit[channel] < CREDIT_RESET) begin
        allowed_limit[channel] = CREDIT_RESET;
      end
    end
    repeat (APB_QUIET_FROM + 1) apb_to_edge();
    apb_setup(1'b1, LIMIT, 32'd3);
    apb_to_edge();
    apb_penable = 1'b1;
    repeat (length) apb_to_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(pclk_skew_ns);
    presetn = 1'b1;
    presetn_release_cycle = cycle;
    if (first_write) begin
      software_limit[first_address[5:2]] = int'(first_data[5:0]);
    end
    apb_setup(first_write, first_address, first_data);
    apb_one_wait = 1'b0;
    apb_finish(read_data, error);
    apb_one_wait = 1'b1;
    if (error) begin
      fail($sformatf("APB transfer at %h in the first cycle after the APB reset got pslverr", first_address));
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    watchdog_cycles = 12000;
    credit_delay_low = 4;
    credit_delay_high = 12;
    // a sticky credit error, which belongs to the link
    credit_spurious[9] = 1'b1;
    wait_cycles(20);
    apb_expect(CREDIT_ERR, 32'h0000_0200, "CREDIT_ERR after a credit on idle channel 9");

    write_masks(random_masks());
    commit_masks();
    for (int channel = 0; channel < NCHAN; channel++) begin
      write_limit(channel, 6);
    end
    wait_config();

    // alone, in mid-traffic
    for (int i = 0; i < 40; i++) begin
      send_random(50);
    end
    wait_cycles(random_range(100, 200));
    apb_reset_pulse(6, 1'b0, MASK_LO, 32'h0, data);
    if (data != 32'h1) begin
      fail($sformatf("MASK0_LO read %h in the first cycle after the APB reset, expected its reset value 1", data));
    end
    wait_config();
    apb_expect(LIMIT, 32'd8, "LIMIT0 after a write during the APB reset");
    apb_expect(MASK_HI + 12'd8, 32'h0, "MASK1_HI after the APB reset");
    for (int i = 0; i < 20; i++) begin
      send_random(50);
    end

    // during a configuration copy
    write_masks(random_masks());
    commit_masks();
    wait_config();
    for (int i = 0; i < 40; i++) begin
      send_even(64, 4);
    end
    wait_cycles(random_range(100, 200));
    write_limit(5, 4);
    apb_reset_pulse(5, 1'b1, LIMIT + 12'd8, 32'd7, data);
    wait_config();
    apb_expect(LIMIT + 12'd20, 32'd8, "LIMIT5 after an APB reset during its copy");
    apb_expect(LIMIT + 12'd8, 32'd7, "LIMIT2 written in the first cycle after the APB reset");
    for (int i = 0; i < 20; i++) begin
      send_even(64, 4);
    end
    wait_cycles(60);
    check_starved_limits("after the APB reset");
    wait_idle(6000);

    // In the first cycle after the release the reset's copy, with its masks, has only been
    // started, and CREDIT_ERR has kept its bit.
    apb_reset_pulse(4, 1'b0, CFG_STATUS, 32'h0, data);
    if (data != 32'h3) begin
      fail($sformatf("CFG_STATUS read %h in the first cycle after the APB reset, expected copy busy and commit pending", data));
    end
    apb_expect(CREDIT_ERR, 32'h0000_0200, "CREDIT_ERR after an APB reset");
    wait_config();
    end_checks();
  endtask

  // An APB reset while a mask commit drains the slots. The commit's copy completes and the reset's
  // copy follows it, so desc_ready stays low until every slot allocated before the drain has
  // retired, and a descriptor taken after that is hashed with the committed masks or the reset's,
  // never with those in force before the commit.
  task automatic test_apb_reset_drain();
    logic [31:0] data;
    bit draining [NSLOTS];
    int closed;
    int start;
    int waiting;
    int commit_epoch;
    int accepted_before;
    watchdog_cycles = 8000;
    credit_delay_low = 20;
    credit_delay_high = 40;
    write_masks(random_masks());
    commit_masks();
    wait_config();
    for (int i = 0; i < 12; i++) begin
      send_even(64, 4);
    end
    for (int i = 0; i < 40; i++) begin
      send_even(64, 1);
    end
    wait_cycles(40);
    write_masks(random_masks());
    commit_masks();
    commit_epoch = candidate_high;

    // desc_ready low for eight cycles with a slot free and a descriptor offered: the drain has begun
    closed = 0;
    start = cycle;
    while (closed < 8) begin
      @(tick);
      closed = (!ready_seen && drive_valid && held_count < NSLOTS) ? closed + 1 : 0;
      if (cycle - start > 2000) begin
        fail("the mask commit never closed the intake");
        return;
      end
    end
    waiting = 0;
    for (int slot = 0; slot < NSLOTS; slot++) begin
      draining[slot] = slot_held[slot];
      waiting += int'(slot_held[slot]);
    end
    accepted_before = accepted;
    intake_held_closed = 1'b1;
    $display("mask commit drains %0d slots from cycle %0d, APB reset follows", waiting, cycle);
    apb_reset_pulse(6, 1'b0, CFG_STATUS, 32'h0, data);
    if (data != 32'h3) begin
      fail($sformatf("CFG_STATUS read %h in the first cycle after the APB reset, expected copy busy and commit pending", data));
    end

    while (waiting != 0) begin
      @(tick);
      waiting = 0;
      for (int slot = 0; slot < NSLOTS; slot++) begin
        draining[slot] = draining[slot] && slot_held[slot];
        waiting += int'(draining[slot]);
      end
    end
    intake_held_closed = 1'b0;
    if (accepted != accepted_before) begin
      fail($sformatf("%0d descriptors accepted from #%0d while slots allocated before the mask commit still drained",
                     accepted - accepted_before, accepted_before));
    end
    $display("drain ended with the last retire in cycle %0d", cycle);
    candidate_low = commit_epoch;
    wait_config();
    wait_idle(6000);
    end_checks();
  endtask

  // An APB reset while channel 8 has limit 0 and requests waiting on it. The reset's copy carries
  // the reset masks, so it must drain every slot, and only its own limit of 8 lets channel 8 drain.
  // The second round hashes on address bits 7:4, so that the reset masks can be told from those
  // in force before.
  task automatic test_apb_reset_limit0();
    // Bounds in clk cycles from the release. The reset's copy reaches the core within about 26
    // cycles. Channel 8 then has at most 42 requests to send (18 from the six descriptors, one a
    // row from the others), at least one a cycle at its limit of 8 with credits back within four
    // cycles, and the last slot retires within RETIRE_WITHIN, about 110 cycles in all. CFG_STATUS
    // follows through the acknowledge's synchroniser and one more read.
    localparam int CLOSE_WITHIN = 40;
    localparam int DRAIN_WITHIN = 150;
    localparam int STATUS_WITHIN = 200;
    logic [31:0] data;
    logic [31:0] status;
    mask_set_t masks;
    longint unsigned base_sector;
    int shift;
    int requests_before;
    int release_cycle;
    int closed;
    int drained;
    int reopened;
    watchdog_cycles = 20000;
    credit_delay_low = 0;
    credit_delay_high = 4;
    for (int round = 0; round < 2; round++) begin
      shift = 4 * round;
      if (round == 1) begin
        for (int i = 0; i < NMASKS; i++) begin
          masks[i] = 43'd1 << (shift + i);
        end
        write_masks(masks);
        commit_masks();
      end
      write_limit(8, 0);
      wait_config();

      // six descriptors whose every sector hashes to channel 8, then six others
      requests_before = channel_requests[8];
      for (int i = 0; i < 6; i++) begin
        base_sector = (random64() << (shift + 4)) | (longint'(8) << shift) | (random64() & ((longint'(1) << shift) - 1));
        send(finish_descriptor(base_sector, longint'(16) << shift, 1, random_range(1, 3)));
      end
      for (int i = 0; i < 6; i++) begin
        send_even(random_range(1, 8), random_range(1, 4));
      end
      wait_cycles(400);
      if (channel_requests[8] != requests_before || held_count < 6) begin
        fail($sformatf("at limit 0, channel 8 sent %0d requests and %0d slots wait, expected none and six or more",
                       channel_requests[8] - requests_before, held_count));
      end

      // eight pclk cycles of APB reset, then CFG_STATUS in the first cycle after
      $display("APB reset %0d from cycle %0d with %0d slots held, %0d requests waiting on channel 8", round, cycle,
               held_count, requests_left_on(8));
      apb_reset_pulse(4, 1'b0, CFG_STATUS, 32'h0, data);
      release_cycle = presetn_release_cycle;
      if (data != 32'h3) begin
        fail($sformatf("CFG_STATUS read %h in the first cycle after the APB reset, expected copy busy and commit pending", data));
      end

      // The reset's copy closes the intake when it reaches the core, drains every slot with
      // desc_ready low and then reopens it. Until it arrives the intake may stay open.
      while (ready_seen && cycle - release_cycle <= CLOSE_WITHIN) begin
        @(tick);
      end
      closed = cycle - release_cycle;
      if (ready_seen) begin
        fail($sformatf("desc_ready still high %0d cycles after the APB reset at limit 0, with %0d slots held", CLOSE_WITHIN, held_count));
      end
      intake_held_closed = 1'b1;
      while (held_count != 0 && cycle - release_cycle <= DRAIN_WITHIN) begin
        @(tick);
      end
      intake_held_closed = 1'b0;
      drained = cycle - release_cycle;
      if (held_count != 0) begin
        fail($sformatf("%0d slots still held %0d cycles after the APB reset at limit 0", held_count, DRAIN_WITHIN));
      end
      while (!ready_seen && cycle - release_cycle <= DRAIN_WITHIN) begin
        @(tick);
      end
      reopened = cycle - release_cycle;
      if (!ready_seen) begin
        fail($sformatf("desc_ready still low %0d cycles after the APB reset at limit 0", DRAIN_WITHIN));
      end
      forever begin
        apb_read(CFG_STATUS, status);
        if (status == 32'h0) begin
          break;
        end
        if (cycle - release_cycle > STATUS_WITHIN) begin
          fail($sformatf("CFG_STATUS still reads %h %0d cycles after the APB reset at limit 0", status, cycle - release_cycle));
          break;
        end
      end
      $display("APB reset %0d: desc_ready low %0d, slots drained %0d, desc_ready high %0d and CFG_STATUS 0 %0d cycles after the release",
               round, closed, drained, reopened, cycle - release_cycle);
      if (held_count != 0) begin
        return;
      end

      // reset limits and masks in force
      wait_config();
      apb_expect(LIMIT + 12'd32, 32'd8, "LIMIT8 after the APB reset");
      apb_expect(MASK_LO + 12'd8, 32'h2, "MASK1_LO after the APB reset");
      for (int i = 0; i < 16; i++) begin
        send_even(64, 4);
      end
      wait_cycles(60);
      check_starved_limits("after an APB reset at limit 0");
      wait_idle(4000);
    end
    end_checks();
  endtask

  // pclk edges, counted at the edge
  int pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // with no slot held, only the masks in force need an epoch
  function automatic void restart_epochs(mask_set_t masks);
    epoch_masks[0] = masks;
    epoch_count = 1;
    candidate_low = 0;
    candidate_high = 0;
    staged_masks = masks;
  endfunction

  // Power-ups with rst_n at its minimum of 8 cycles and presetn held low well beyond it. The core
  // holds committed masks and limits of 0, 15 and others, none of them reset values, and a LIMIT
  // write starts one more copy just as all three resets are asserted. That leaves the pclk side
  // with a copy due or in flight, the core loaded and the holding register full of values that
  // the intake must never open with. Each group of four rounds asserts the resets at one of the
  // 16 clk edges of a clk and pclk period, from 1 to 4 clk edges after the write completes.
  task automatic test_power_up();
    localparam int ROUNDS = 64;
    localparam int CORE_LENGTH = 8;
    localparam int OPEN_WITHIN = 400;
    // The APB logic leaves reset at the second pclk edge after the release, more than six clk
    // cycles on, and the copy it launches still has to pass the core's request synchroniser.
    localparam int APB_OPEN_AFTER = 8;
    int phase;
    int lead;
    int base;
    int final_channel;
    int final_limit;
    real launch_time;
    real offset;
    real offset_low;
    real offset_high;
    int assert_cycle;
    int assert_pclk;
    int link_length;
    int apb_length;
    int apb_release;
    int opened;
    int open_soonest;
    int open_latest;
    int apb_shortest;
    int apb_longest;
    watchdog_cycles = 80000;
    credit_delay_low = 4;
    credit_delay_high = 16;
    offset_low = 100.0;
    offset_high = -100.0;
    open_soonest = OPEN_WITHIN;
    open_latest = 0;
    apb_shortest = 1000;
    apb_longest = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      phase = (round / 4) % 16;
      lead = round % 4;
      wait_idle(4000);
      wait_credits_home(200);

      // masks and limits that are not the reset values, in force in the core
      write_masks(random_masks());
      commit_masks();
      base = random_range(0, NCHAN - 1);
      write_limit(base, 0);
      write_limit((base + 4) % NCHAN, 15);
      write_limit((base + 8) % NCHAN, random_range(1, 7));
      write_limit((base + 12) % NCHAN, random_range(9, 63));
      wait_config();

      // A LIMIT write performed at pclk edge w marks a copy pending at w + 1 and launches it at
      // w + 2. The write returns just after edge w + 1.
      while (cycle % 16 != phase) begin
        @(tick);
      end
      final_channel = (base + 2) % NCHAN;
      final_limit = random_range(0, 1) == 0 ? random_range(0, 7) : random_range(9, 63);
      write_limit(final_channel, final_limit);
      launch_time = apb_edge_time - pclk_skew_ns + 2.0 * PCLK_HALF_NS;
      wait_cycles(lead + 1);

      // all three resets together, with descriptors offered throughout
      for (int i = 0; i < 4; i++) begin
        send_random(30);
      end
      offset = launch_time - $realtime;
      assert_cycle = cycle;
      assert_pclk = pclk_edges;
      set_core_reset(1'b1);
      set_link_reset(1'b1);
      presetn = 1'b0;
      restart_epochs(reset_masks());
      for (int channel = 0; channel < NCHAN; channel++) begin
        software_limit[channel] = CREDIT_RESET;
        allowed_limit[channel] = CREDIT_RESET;
        link_loss_allowance[channel] = 0;
      end
      link_length = random_range(CORE_LENGTH, CORE_LENGTH + 4);
      apb_length = random_range(12, 20);

      // releases, and desc_ready low until the copy after the presetn release can have loaded
      apb_release = -1;
      opened = -1;
      while (opened < 0) begin
        @(tick);
        if (cycle == assert_cycle + CORE_LENGTH) begin
          set_core_reset(1'b0);
        end
        if (cycle == assert_cycle + link_length) begin
          set_link_reset(1'b0);
        end
        if (apb_release < 0 && pclk_edges - assert_pclk >= apb_length) begin
          presetn = 1'b1;
          apb_release = cycle;
        end
        if (cycle >= assert_cycle + CORE_QUIET_FROM && desc_ready) begin
          opened = cycle;
          if (apb_release < 0) begin
            fail($sformatf("power-up %0d: desc_ready rose %0d cycles after the rst_n release, with presetn still low (copy launched %0.2f ns from the assertion)",
                           round, cycle - core_release_cycle, offset));
          end else if (cycle < apb_release + APB_OPEN_AFTER) begin
            fail($sformatf("power-up %0d: desc_ready rose %0d cycles after the presetn release, before its copy could load",
                           round, cycle - apb_release));
          end
        end else if (cycle - assert_cycle > OPEN_WITHIN) begin
          fail($sformatf("power-up %0d: desc_ready still low %0d cycles after the resets were asserted", round,
                         OPEN_WITHIN));
          break;
        end
      end
      if (apb_release >= 0 && opened >= 0) begin
        open_soonest = opened - apb_release < open_soonest ? opened - apb_release : open_soonest;
        open_latest = opened - apb_release > open_latest ? opened - apb_release : open_latest;
      end
      offset_low = offset < offset_low ? offset : offset_low;
      offset_high = offset > offset_high ? offset : offset_high;
      apb_shortest = apb_length < apb_shortest ? apb_length : apb_shortest;
      apb_longest = apb_length > apb_longest ? apb_length : apb_longest;

      // reset masks on every request, and every channel stops at the reset limit
      for (int i = 0; i < 2; i++) begin
        send_even(64, 4);
      end
      wait_handshakes(400);
      wait_cycles(60);
      check_starved_limits($sformatf("power-up %0d", round));
    end
    wait_idle(4000);
    end_checks();
    $display("power_up: %0d power-ups, copy launched %0.2f to %0.2f ns from the assertion, rst_n low %0d clk cycles, presetn low %0d to %0d pclk cycles, desc_ready high %0d to %0d cycles after the presetn release",
             ROUNDS, offset_low, offset_high, CORE_LENGTH, apb_shortest, apb_longest, open_soonest, open_latest);
  endtask

  // CFG_STATUS[1] shows a commit, or an APB reset's masks, that the core has not loaded. The copy
  // that follows a core reset alone carries the masks already committed, so once a commit or an
  // APB reset's copy has loaded and CFG_STATUS has read 0, bit 1 reads 0 in every transfer through
  // a core reset of the shortest length, until after the intake has reopened, while bit 0 shows
  // the copy. Even rounds commit masks, odd rounds hold presetn low for eight pclk cycles; the core
  // reset starts at each of the 16 clk phases within the 20 ns over which the two clocks repeat.
  task automatic test_status_core_reset();
    localparam int ROUNDS = 32;
    localparam int CORE_LENGTH = 8;
    localparam int OPEN_WITHIN = 400;
    localparam int READS_AFTER_OPEN = 12;
    logic [31:0] data;
    logic [31:0] status;
    int phase;
    int assert_cycle;
    int opened;
    int reads;
    int busy_reads;
    int reads_after;
    int busy_fewest;
    int busy_most;
    bit done;
    watchdog_cycles = 60000;
    credit_delay_low = 4;
    credit_delay_high = 16;
    busy_fewest = 1000;
    busy_most = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      phase = (round * 5) % 16;
      wait_idle(4000);
      restart_epochs(epoch_masks[candidate_high]);
      if (round % 2 == 0) begin
        write_masks(random_masks());
        commit_masks();
      end else begin
        apb_reset_pulse(8, 1'b0, CFG_STATUS, 32'h0, data);
        if (data != 32'h3) begin
          fail($sformatf("status round %0d: CFG_STATUS read %h in the first cycle after the APB reset, expected 3",
                         round, data));
        end
      end
      wait_config();

      // none in flight, or a few descriptors
      if (round % 4 >= 2) begin
        for (int i = 0; i < 4; i++) begin
          send_random(30);
        end
      end
      wait_cycles(random_range(4, 24));
      while (cycle % 16 != phase) begin
        @(tick);
      end

      // reads back to back from before the reset until after the intake has reopened
      done = 1'b0;
      reads = 0;
      busy_reads = 0;
      opened = -1;
      fork
        begin
          reads_after = 0;
          while (!done) begin
            apb_read(CFG_STATUS, status);
            reads++;
            if (status[31:2] != '0) begin
              fail($sformatf("status round %0d: CFG_STATUS unimplemented bits read %h", round, status));
            end
            if (status[1]) begin
              fail($sformatf("status round %0d: CFG_STATUS read %h in read %0d, cycle %0d after the rst_n assertion, with no commit outstanding",
                             round, status, reads, cycle - assert_cycle));
            end
            if (status[0]) begin
              busy_reads++;
            end
            if (opened >= 0) begin
              reads_after++;
              done = reads_after >= READS_AFTER_OPEN && status == 32'h0;
            end
            if (reads > 400) begin
              fail($sformatf("status round %0d: CFG_STATUS still %h after %0d reads", round, status, reads));
              done = 1'b1;
            end
          end
        end
        begin
          wait_cycles(2);
          assert_cycle = cycle;
          set_core_reset(1'b1);
          wait_cycles(CORE_LENGTH);
          set_core_reset(1'b0);
          while (opened < 0) begin
            @(tick);
            if (desc_ready && cycle >= core_release_cycle + CORE_QUIET_FROM) begin
              opened = cycle;
            end else if (cycle - assert_cycle > OPEN_WITHIN) begin
              fail($sformatf("status round %0d: desc_ready still low %0d cycles after the rst_n assertion", round,
                             OPEN_WITHIN));
              opened = cycle;
            end
          end
        end
      join
      if (busy_reads == 0) begin
        fail($sformatf("status round %0d: CFG_STATUS[0] never read 1 through the core reset's copy", round));
      end
      busy_fewest = busy_reads < busy_fewest ? busy_reads : busy_fewest;
      busy_most = busy_reads > busy_most ? busy_reads : busy_most;
    end
    wait_idle(4000);
    end_checks();
    $display("status_core_reset: %0d core resets of %0d cycles after commits and APB resets, CFG_STATUS[1] read 0 throughout, CFG_STATUS[0] read 1 in %0d to %0d transfers each",
             ROUNDS, CORE_LENGTH, busy_fewest, busy_most);
  endtask

  task automatic test_apb_regs();
    logic [31:0] data;
    logic [31:0] value;
    mask_set_t masks;
    logic [11:0] unmapped [7];
    int limits [NCHAN];
    int retired_before;
    int requests_before;
    watchdog_cycles = 14000;
    credit_delay_low = 4;
    credit_delay_high = 4;

    // reset values
    wait_config();
    for (int i = 0; i < NMASKS; i++) begin
      apb_expect(MASK_LO + 12'(8 * i), 32'h1 << i, $sformatf("MASK%0d_LO reset value", i));
      apb_expect(MASK_HI + 12'(8 * i), 32'h0, $sformatf("MASK%0d_HI reset value", i));
    end
    for (int channel = 0; channel < NCHAN; channel++) begin
      apb_expect(LIMIT + 12'(4 * channel), 32'd8, $sformatf("LIMIT%0d reset value", channel));
    end
    apb_expect(CFG_STATUS, 32'h0, "CFG_STATUS when idle");
    apb_expect(CREDIT_ERR, 32'h0, "CREDIT_ERR reset value");

    // unmapped, read-only and write-only
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h080, 12'h0C0, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i], data, 1'b1);
    end
    apb_write(CFG_STATUS, 32'h3, 1'b1);
    apb_write(CREDIT_ERR, 32'hFFFF, 1'b1);
    apb_read(CFG_CTRL, data, 1'b1);
    apb_expect(CFG_STATUS, 32'h0, "CFG_STATUS after refused writes");
    apb_expect(LIMIT + 12'd60, 32'd8, "LIMIT15 after refused writes");

    // read and write, unimplemented bits read zero, paddr[1:0] ignored
    for (int i = 0; i < NMASKS; i++) begin
      value = 32'(random64());
      apb_write(MASK_LO + 12'(8 * i), value);
      apb_expect(MASK_LO + 12'(8 * i), value, $sformatf("MASK%0d_LO", i));
      value = 32'(random64());
      apb_write(MASK_HI + 12'(8 * i), value);
      apb_expect(MASK_HI + 12'(8 * i), {21'h0, value[10:0]}, $sformatf("MASK%0d_HI", i));
    end
    apb_write(CFG_CTRL, 32'h0);
    apb_expect(CFG_STATUS, 32'h0, "CFG_STATUS after a CFG_CTRL write without bit 0");
    value = 32'(random64());
    write_limit(3, int'(value[5:0]) | 1);
    apb_expect(LIMIT + 12'd12, 32'(int'(value[5:0]) | 1), "LIMIT3");
    apb_write(LIMIT + 12'd14, 32'hFFFF_FFC9);
    software_limit[3] = 9;
    allowed_limit[3] = allowed_limit[3] > 9 ? allowed_limit[3] : 9;
    apb_expect(LIMIT + 12'd13, 32'd9, "LIMIT3 written at byte offset 2");
    write_limit(3, 8);
    wait_config();

    // back-to-back limit writes in traffic, twice over
    for (int i = 0; i < 30; i++) begin
      send_even(64, 4);
    end
    wait_cycles(100);
    for (int pass = 0; pass < 2; pass++) begin
      for (int channel = 0; channel < NCHAN; channel++) begin
        limits[channel] = random_range(4, 16);
        write_limit(channel, limits[channel]);
      end
    end
    wait_config();
    check_starved_limits("after back-to-back LIMIT writes");

    // mask commits in traffic, the second during the first one's copy
    masks = random_masks();
    write_masks(masks);
    commit_masks();
    apb_read(CFG_STATUS, data);
    if (data[1:0] != 2'b11) begin
      fail($sformatf("CFG_STATUS read %h in the first read after a mask commit in traffic, expected copy busy and commit pending", data));
    end
    write_masks(random_masks());
    commit_masks();
    for (int i = 0; i < 20; i++) begin
      send_random(70);
    end
    wait_config();
    for (int i = 0; i < 20; i++) begin
      send_random(70);
    end
    wait_idle(6000);

    // limit 16 to 8 with 16 outstanding
    write_masks(reset_masks());
    commit_masks();
    wait_config();
    for (int channel = 0; channel < NCHAN; channel++) begin
      write_limit(channel, channel == 0 ? 16 : 8);
    end
    wait_config();
    for (int i = 0; i < 16; i++) begin
      send_even(64, 4);
    end
    wait_cycles(80);
    check_starved_limits("limit 16");
    withhold_all(1'b1);
    wait_cycles(30);
    write_limit(0, 8);
    wait_config();
    withhold_all(1'b0);
    wait_cycles(40);
    check_starved_limits("limit 16 changed to 8");
    wait_idle(6000);
    wait_credits_home(200);

    // a limit of 0 stops its channel, and its slots wait
    write_limit(5, 0);
    wait_config();
    retired_before = retired;
    requests_before = total_requests;
    send_even(16, 4);
    send_even(16, 4);
    wait_cycles(150);
    if (retired != retired_before) begin
      fail("a descriptor with sectors on channel 5 retired while LIMIT5 was 0");
    end
    if (total_requests == requests_before) begin
      fail("no request on any channel while only channel 5 had limit 0");
    end
    write_limit(5, 8);
    wait_config();
    wait_idle(2000);

    // a credit with nothing outstanding is ignored and sets its sticky bit
    credit_spurious[11] = 1'b1;
    wait_cycles(20);
    apb_expect(CREDIT_ERR, 32'h0000_0800, "CREDIT_ERR after a credit on idle channel 11");
    apb_expect(CREDIT_ERR, 32'h0000_0800, "CREDIT_ERR read again");
    for (int i = 0; i < 8; i++) begin
      send_even(64, 4);
    end
    wait_cycles(60);
    check_starved_limits("after an unexpected credit");
    wait_idle(4000);
    end_checks();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "channel_rate": test_channel_rate();
      "credit_latency": test_credit_latency();
      "lane_fill": test_lane_fill();
      "back_to_back": test_back_to_back();
      "retire_rotation": test_retire_rotation();
      "starved_retire": test_starved_retire();
      "random": test_random();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "apb_reset": test_apb_reset();
      "apb_reset_drain": test_apb_reset_drain();
      "apb_reset_limit0": test_apb_reset_limit0();
      "apb_regs": test_apb_regs();
      "power_up": test_power_up();
      "status_core_reset": test_status_core_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one test or several separated by commas, each from its own power-up
  initial begin : sequencer
    string list;
    string tests [$];
    int from;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < 4; i++) begin
      void'(random64());
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        reset_all();
      end
      test_start_cycle = cycle;
      power_up();
      run_test(test_name);
    end
    finish_run();
  end

endmodule
