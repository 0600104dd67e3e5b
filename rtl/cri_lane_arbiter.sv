// Lane fill over the walker contexts in age order.
// The oldest context sends its whole offer, and each younger context then sends
// the longest prefix of its own offer that fits in the lanes left and whose
// channels no earlier lane of this cycle has taken. Lanes are filled in that
// order, so lane l carries the l-th sector sent in the cycle.
module cri_lane_arbiter
  import cri_pkg::*;
(
  // rank r is held by context c when rank_context[NCTX*r + c] is set
  input  logic [NCTX*NCTX-1:0]          rank_context,
  input  logic [NCTX*NLANES-1:0]        offer,
  input  logic [NCTX*NLANES*CHAN_W-1:0] chan_view,
  output logic [NCTX*NLANES-1:0]        sent,
  // lane l takes entry k of context c when lane_select[(l*NCTX + c)*NLANES + k] is set
  output logic [NLANES*NCTX*NLANES-1:0] lane_select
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

  // channel matches between entries of an older rank and a younger one
  logic match [NCTX][NLANES][NCTX][NLANES];

  always_comb begin
    for (int a = 0; a < NCTX; a++) begin
      for (int i = 0; i < NLANES; i++) begin
        for (int b = 0; b < NCTX; b++) begin
          for (int k = 0; k < NLANES; k++) begin
            match[a][i][b][k] = (a < b) && (rank_chan[a][i] == rank_chan[b][k]);
          end
        end
      end
    end
  end

  // Ranks are resolved one after another. The lanes used before each rank are
  // kept as a thermometer code (used[r][m] means more than m lanes are taken).
  logic [NLANES-1:0] rank_sent [NCTX];
  logic [NLANES-1:0] used [NCTX+1];
  logic [NLANES-1:0] blocked [NCTX];
  logic [NLANES-1:0] fits [NCTX];

  always_comb begin
    for (int r = 0; r < NCTX; r++) begin
      rank_sent[r] = '0;
    end
    used[0] = '0;
    for (int r = 0; r < NCTX; r++) begin
      for (int k = 0; k < NLANES; k++) begin
        blocked[r][k] = 1'b0;
        for (int a = 0; a < r; a++) begin
          for (int i = 0; i < NLANES; i++) begin
            blocked[r][k] = blocked[r][k] | (rank_sent[a][i] & match[a][i][r][k]);
          end
        end
        fits[r][k] = rank_offer[r][k] & !blocked[r][k] & !used[r][NLANES-1-k];
      end
      rank_sent[r][0] = fits[r][0];
      for (int k = 1; k < NLANES; k++) begin
        rank_sent[r][k] = rank_sent[r][k-1] & fits[r][k];
      end
      for (int m = 0; m < NLANES; m++) begin
        used[r+1][m] = used[r][m] | rank_sent[r][m];
        for (int i = 0; i < m; i++) begin
          used[r+1][m] = used[r+1][m] | (used[r][i] & rank_sent[r][m-1-i]);
        end
      end
    end
  end

  // first lane of each rank, one-hot over 0 to NLANES
  logic [NLANES:0] first_lane [NCTX];

  always_comb begin
    for (int r = 0; r < NCTX; r++) begin
      first_lane[r][0] = !used[r][0];
      for (int b = 1; b < NLANES; b++) begin
        first_lane[r][b] = used[r][b-1] & !used[r][b];
      end
      first_lane[r][NLANES] = used[r][NLANES-1];
    end
  end

  // back to contexts
  always_comb begin
    sent = '0;
    lane_select = '0;
    for (int r = 0; r < NCTX; r++) begin
      for (int c = 0; c < NCTX; c++) begin
        if (rank_context[NCTX*r + c]) begin
          sent[NLANES*c +: NLANES] = sent[NLANES*c +: NLANES] | rank_sent[r];
          for (int l = 0; l < NLANES; l++) begin
            for (int k = 0; k <= l; k++) begin
              lane_select[(l*NCTX + c)*NLANES + k] = lane_select[(l*NCTX + c)*NLANES + k]
                                                   | (rank_sent[r][k] & first_lane[r][l-k]);
            end
          end
        end
      end
    end
  end

endmodule
