// Lane fill over the four walker contexts in age order.
// The oldest context sends its whole offer, and each younger context then sends
// the longest prefix of its own offer that fits in the lanes left and whose
// channels no earlier lane of this cycle has taken. Instead of resolving the
// ranks one after another, we form every younger rank's prefix for each set of
// lane counts that the older ranks can take, and keep the one set that agrees
// with the offers. Lane l carries the l-th sector sent in the cycle.
module cri_lane_arbiter
  import cri_pkg::*;
(
  // rank r is held by context c when rank_context[NCTX*r + c] is set
  input  logic [NCTX*NCTX-1:0]          rank_context,
  input  logic [NCTX*NLANES-1:0]        offer,
  input  logic [NCTX*NLANES*CHAN_W-1:0] chan_view,
  output logic [NCTX*NLANES-1:0]        sent,
  output logic [NLANES-1:0]             lane_valid,
  // Lane l takes entry k of context c when lane_select[(l*NCTX + c)*NLANES + k]
  // is set. The select is only meaningful on a valid lane.
  output logic [NLANES*NCTX*NLANES-1:0] lane_select,
  // lane l carries a sector of rank r when lane_rank[l*NCTX + r] is set
  output logic [NLANES*NCTX-1:0]        lane_rank
);

  // offers and channels in rank order
  logic [NLANES-1:0] rank_offer [NCTX];
  logic [CHAN_W-1:0] rank_chan [NCTX][NLANES];

  always_comb begin
    for (int r = 0; r < NCTX; r++) begin
      rank_offer[r] = '0;
      for (int k = 0; k < NLANES; k++) begin
        rank_chan[r][k] = '0;
      end
      for (int c = 0; c < NCTX; c++) begin
        if (rank_context[NCTX*r + c]) begin
          rank_offer[r] = rank_offer[r] | offer[NLANES*c +: NLANES];
          for (int k = 0; k < NLANES; k++) begin
            rank_chan[r][k] = rank_chan[r][k] | chan_view[(NLANES*c + k)*CHAN_W +: CHAN_W];
          end
        end
      end
    end
  end

  // Entry k of rank b is blocked by rank a (a older) when one of the first n
  // entries of rank a has its channel. Only registered views feed this.
  logic [NLANES-1:0] blocked [NCTX][NCTX][NLANES+1];

  always_comb begin
    for (int a = 0; a < NCTX; a++) begin
      for (int b = 0; b < NCTX; b++) begin
        for (int n = 0; n <= NLANES; n++) begin
          for (int k = 0; k < NLANES; k++) begin
            blocked[a][b][n][k] = 1'b0;
            for (int i = 0; i < n; i++) begin
              if ((a < b) && (rank_chan[a][i] == rank_chan[b][k])) begin
                blocked[a][b][n][k] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // prefix of a mask, as a thermometer code
  function automatic logic [NLANES-1:0] prefix(input logic [NLANES-1:0] mask);
    prefix[0] = mask[0];
    for (int k = 1; k < NLANES; k++) begin
      prefix[k] = prefix[k-1] & mask[k];
    end
  endfunction

  // thermometer code of exactly n entries
  function automatic logic has_length(input logic [NLANES-1:0] taken, input int n);
    logic upper;
    logic lower;
    upper = (n == NLANES) ? 1'b1 : !taken[n];
    lower = (n == 0) ? 1'b1 : taken[n-1];
    has_length = upper & lower;
  endfunction

  // lanes left after n lanes, as a thermometer code
  function automatic logic [NLANES-1:0] lanes_left(input int n);
    for (int k = 0; k < NLANES; k++) begin
      lanes_left[k] = (k < NLANES - n);
    end
  endfunction

  // Every split (n0, n1, n2) of at most four lanes over ranks 0 to 2. Rank 1
  // and 2 take their prefix under that split, and the split holds when each
  // rank takes exactly its share. Exactly one split holds in a cycle.
  logic [NLANES-1:0] rank_sent [NCTX];
  logic [NLANES-1:0] rank_lane [NLANES][NCTX];

  always_comb begin
    for (int r = 0; r < NCTX; r++) begin
      rank_sent[r] = '0;
      for (int l = 0; l < NLANES; l++) begin
        rank_lane[l][r] = '0;
      end
    end
    for (int n0 = 0; n0 <= NLANES; n0++) begin
      for (int n1 = 0; n1 <= NLANES - n0; n1++) begin
        for (int n2 = 0; n2 <= NLANES - n0 - n1; n2++) begin
          logic [NLANES-1:0] take1;
          logic [NLANES-1:0] take2;
          logic [NLANES-1:0] take3;
          logic              holds;
          take1 = rank_offer[1] & prefix(~blocked[0][1][n0] & lanes_left(n0));
          take2 = rank_offer[2] & prefix(~(blocked[0][2][n0] | blocked[1][2][n1]) & lanes_left(n0 + n1));
          take3 = rank_offer[3] & prefix(~(blocked[0][3][n0] | blocked[1][3][n1] | blocked[2][3][n2])
                                         & lanes_left(n0 + n1 + n2));
          holds = has_length(rank_offer[0], n0) & has_length(take1, n1) & has_length(take2, n2);
          for (int k = 0; k < NLANES; k++) begin
            rank_sent[0][k] = rank_sent[0][k] | (holds & (k < n0));
            rank_sent[1][k] = rank_sent[1][k] | (holds & (k < n1));
            rank_sent[2][k] = rank_sent[2][k] | (holds & (k < n2));
            rank_sent[3][k] = rank_sent[3][k] | (holds & take3[k]);
            if (k < n0) begin
              rank_lane[k][0][k] = rank_lane[k][0][k] | holds;
            end
            if (k < n1) begin
              rank_lane[n0 + k][1][k] = rank_lane[n0 + k][1][k] | holds;
            end
            if (k < n2) begin
              rank_lane[n0 + n1 + k][2][k] = rank_lane[n0 + n1 + k][2][k] | holds;
            end
            if (n0 + n1 + n2 + k < NLANES) begin
              rank_lane[n0 + n1 + n2 + k][3][k] = rank_lane[n0 + n1 + n2 + k][3][k] | (holds & take3[k]);
            end
          end
        end
      end
    end
  end

  // back to contexts
  always_comb begin
    sent = '0;
    lane_select = '0;
    lane_valid = '0;
    for (int l = 0; l < NLANES; l++) begin
      for (int r = 0; r < NCTX; r++) begin
        lane_rank[l*NCTX + r] = |rank_lane[l][r];
        lane_valid[l] = lane_valid[l] | lane_rank[l*NCTX + r];
      end
    end
    for (int r = 0; r < NCTX; r++) begin
      for (int c = 0; c < NCTX; c++) begin
        if (rank_context[NCTX*r + c]) begin
          sent[NLANES*c +: NLANES] = sent[NLANES*c +: NLANES] | rank_sent[r];
          for (int l = 0; l < NLANES; l++) begin
            lane_select[(l*NCTX + c)*NLANES +: NLANES] = lane_select[(l*NCTX + c)*NLANES +: NLANES] | rank_lane[l][r];
          end
        end
      end
    end
  end

endmodule
