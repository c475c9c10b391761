// Co-phasing selector: one slice per lane and the compare tree of layer 1.
// A slice takes Pe+Po, Pe-Po and Q of one co-phase p, picks the best n and keeps its lane's best
// column, replacing it only on a larger score since a lane's keys grow. After the last pass the tree
// visits the lanes in order, breaks ties by the smaller key and forms T00, T11 and T01.

module cophase_selector #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 srst_n,
  input  logic                 scan_en,

  input  logic                 search_start,
  input  logic [7:0]           beam_count,
  input  logic                 n2_two,

  input  logic                 result_valid,
  input  logic [5:0]           result_cophase,
  input  logic [7:0]           result_base,
  input  logic [LANES*112-1:0] lane_sums,

  input  logic                 reduce_start,
  output logic                 win_valid,
  output logic [4:0]           win_l,
  output logic [2:0]           win_m,
  output logic [1:0]           win_n,
  output logic [5:0]           win_p,
  output logic [31:0]          win_t00,
  output logic [31:0]          win_t11,
  output logic [63:0]          win_t01
);

  // Captured sums of the current co-phase

  logic        gclk_capture;
  logic        capture_valid;
  logic [5:0]  capture_cophase;
  logic [7:0]  capture_base;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_capture)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= result_valid;
    end
  end

  always_ff @(posedge gclk_capture) begin
    capture_cophase <= result_cophase;
    capture_base <= result_base;
  end

  // Slices
  // A score has at most 32 diagonal and 992 rotated entries of 46,335 or less, so it stays below 2^26
  // in magnitude. We keep 26 bits of each lane sum and 27 of the score.

  logic               best_valid [LANES];
  logic signed [26:0] best_score [LANES];
  logic signed [25:0] best_pp [LANES];
  logic signed [25:0] best_pm [LANES];
  logic signed [25:0] best_u [LANES];
  logic [1:0]         best_n [LANES];
  logic [5:0]         best_cophase [LANES];
  logic [8:0]         best_beta [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    logic signed [25:0] in_pp;
    logic signed [25:0] in_pm;
    logic signed [25:0] in_re;
    logic signed [25:0] in_im;
    logic signed [26:0] q_sum;
    logic signed [26:0] q_diff;
    logic [1:0]         n_re;
    logic [1:0]         n_im;
    logic [1:0]         n_best;
    logic [1:0]         n;
    logic signed [25:0] t_value;
    logic               t_negate;
    logic signed [26:0] score;
    logic signed [27:0] margin;
    logic [8:0]         beta;
    logic               active;
    logic               update;
    logic               gclk_best;
    logic signed [26:0] keep_score;
    logic signed [25:0] keep_pp;
    logic signed [25:0] keep_pm;
    logic signed [25:0] keep_u;
    logic [1:0]         keep_n;
    logic [5:0]         keep_cophase;
    logic [8:0]         keep_beta;
    logic               keep_valid;

    assign in_pp = lane_sums[112*lane +: 26];
    assign in_pm = lane_sums[112*lane + 28 +: 26];
    assign in_re = lane_sums[112*lane + 56 +: 26];
    assign in_im = lane_sums[112*lane + 84 +: 26];

    // n = 0..3 score Q.re, -Q.im, -Q.re, Q.im; the larger of |Q.re| and |Q.im| wins, ties to small n.
    // |Q.re| > |Q.im| exactly when Q.re + Q.im and Q.re - Q.im are nonzero and of one sign.
    always_comb begin
      q_sum = 27'(in_re) + 27'(in_im);
      q_diff = 27'(in_re) - 27'(in_im);
      n_re = in_re[25] ? 2'd2 : 2'd0;
      n_im = (!in_im[25] && (in_im != 26'sd0)) ? 2'd3 : 2'd1;
      if (q_sum == 27'sd0 || q_diff == 27'sd0) begin
        n_best = (n_re < n_im) ? n_re : n_im;
      end else if (q_sum[26] != q_diff[26]) begin
        n_best = n_im;
      end else begin
        n_best = n_re;
      end
    end

    always_ff @(posedge gclk_capture) begin
      n <= n_best;
    end

    // Score of the chosen n and the compare with the lane's best, from the sums the lane still holds
    always_comb begin
      t_value = n[0] ? in_im : in_re;
      t_negate = n[0] ^ n[1];
      score = 27'(in_pp) + (t_negate ? ~(27'(t_value) <<< 1) : (27'(t_value) <<< 1)) + 27'(t_negate);
      margin = 28'(in_pp) + (t_negate ? ~(28'(t_value) <<< 1) : (28'(t_value) <<< 1)) + 28'(t_negate)
               + ~28'(best_score[lane]);
      beta = {1'b0, capture_base} + 9'(lane);
      active = beta < {1'b0, beam_count};
      update = capture_valid && active && (!best_valid[lane] || !margin[27]);
    end

    clock_gate u_gate_best (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .force_open  (~srst_n),
      .gated_clk   (gclk_best)
    );

    always_ff @(posedge gclk_best) begin
      keep_score <= score;
      keep_pp <= in_pp;
      keep_pm <= in_pm;
      keep_u <= n[0] ? in_re : in_im;
      keep_n <= n;
      keep_cophase <= capture_cophase;
      keep_beta <= beta;
    end

    always_ff @(posedge clk) begin
      if (!srst_n || search_start) begin
        keep_valid <= 1'b0;
      end else if (update) begin
        keep_valid <= 1'b1;
      end
    end

    assign best_valid[lane] = keep_valid;
    assign best_score[lane] = keep_score;
    assign best_pp[lane] = keep_pp;
    assign best_pm[lane] = keep_pm;
    assign best_u[lane] = keep_u;
    assign best_n[lane] = keep_n;
    assign best_cophase[lane] = keep_cophase;
    assign best_beta[lane] = keep_beta;
  end

  // Compare tree, one lane a cycle

  logic                 reducing;
  logic [LANES-1:0]     reduce_select;
  logic                 candidate_valid;
  logic                 candidate_last;
  logic                 finishing;
  logic                 gclk_candidate;
  logic signed [26:0]   cand_score;
  logic signed [25:0]   cand_pp;
  logic signed [25:0]   cand_pm;
  logic signed [25:0]   cand_u;
  logic [1:0]           cand_n;
  logic [5:0]           cand_cophase;
  logic [8:0]           cand_beta;
  logic                 cand_present;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      reducing <= 1'b0;
      reduce_select <= '0;
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
      finishing <= 1'b0;
    end else begin
      candidate_valid <= reducing;
      candidate_last <= reducing && reduce_select[LANES-1];
      finishing <= candidate_last;
      if (reduce_start) begin
        reducing <= 1'b1;
        reduce_select <= LANES'(1);
      end else if (reducing) begin
        reducing <= !reduce_select[LANES-1];
        reduce_select <= reduce_select << 1;
      end
    end
  end

  clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (reducing),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_candidate)
  );

  // A lane's best by a one-hot select, an AND-OR that maps far smaller than a binary mux
  always_ff @(posedge gclk_candidate) begin
    logic               pick;
    logic               any_present;
    logic signed [26:0] any_score;
    logic signed [25:0] any_pp;
    logic signed [25:0] any_pm;
    logic signed [25:0] any_u;
    logic [1:0]         any_n;
    logic [5:0]         any_cophase;
    logic [8:0]         any_beta;
    any_present = 1'b0;
    any_score = '0;
    any_pp = '0;
    any_pm = '0;
    any_u = '0;
    any_n = '0;
    any_cophase = '0;
    any_beta = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick = reduce_select[lane];
      any_present = any_present | (best_valid[lane] & pick);
      any_score = any_score | (best_score[lane] & {27{pick}});
      any_pp = any_pp | (best_pp[lane] & {26{pick}});
      any_pm = any_pm | (best_pm[lane] & {26{pick}});
      any_u = any_u | (best_u[lane] & {26{pick}});
      any_n = any_n | (best_n[lane] & {2{pick}});
      any_cophase = any_cophase | (best_cophase[lane] & {6{pick}});
      any_beta = any_beta | (best_beta[lane] & {9{pick}});
    end
    cand_present <= any_present;
    cand_score <= any_score;
    cand_pp <= any_pp;
    cand_pm <= any_pm;
    cand_u <= any_u;
    cand_n <= any_n;
    cand_cophase <= any_cophase;
    cand_beta <= any_beta;
  end

  logic                 global_valid;
  logic signed [26:0]   global_score;
  logic signed [25:0]   global_pp;
  logic signed [25:0]   global_pm;
  logic signed [25:0]   global_u;
  logic [1:0]           global_n;
  logic [5:0]           global_cophase;
  logic [8:0]           global_beta;
  logic                 take;
  logic                 gclk_global;

  always_comb begin
    take = candidate_valid && cand_present
           && (!global_valid || (cand_score > global_score)
               || ((cand_score == global_score)
                   && ({cand_beta, cand_cophase, cand_n} < {global_beta, global_cophase, global_n})));
  end

  clock_gate u_gate_global (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_global)
  );

  always_ff @(posedge gclk_global) begin
    global_score <= cand_score;
    global_pp <= cand_pp;
    global_pm <= cand_pm;
    global_u <= cand_u;
    global_n <= cand_n;
    global_cophase <= cand_cophase;
    global_beta <= cand_beta;
  end

  always_ff @(posedge clk) begin
    if (!srst_n || reduce_start) begin
      global_valid <= 1'b0;
    end else if (take) begin
      global_valid <= 1'b1;
    end
  end

  // Winner register
  // T00 needs 27 bits, T11 and the cross half of T01 28 and the pm half 26, so we store those and
  // extend the sign at the ports. Bit 0 of T11 is that of T00 and bit 0 of the cross half is 0.

  logic               gclk_win;
  logic signed [27:0] t11_next;
  logic signed [27:0] cross_next;
  logic [26:0]        t00_bits;
  logic [27:1]        t11_bits;
  logic [25:0]        pm_bits;
  logic [27:1]        cross_bits;

  assign t11_next = (28'(global_pp) <<< 1) - 28'(global_score);
  assign cross_next = global_n[1] ? (28'(global_u) <<< 1) : -(28'(global_u) <<< 1);

  clock_gate u_gate_win (
    .clk         (clk),
    .enable      (finishing),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_win)
  );

  always_ff @(posedge gclk_win) begin
    win_l <= n2_two ? global_beta[7:3] : global_beta[4:0];
    win_m <= n2_two ? global_beta[2:0] : 3'd0;
    win_n <= global_n;
    win_p <= global_cophase;
    t00_bits <= global_score;
    t11_bits <= t11_next[27:1];
    pm_bits <= global_pm;
    cross_bits <= cross_next[27:1];
  end

  assign win_t00 = {{5{t00_bits[26]}}, t00_bits};
  assign win_t11 = {{4{t11_bits[27]}}, t11_bits, t00_bits[0]};
  assign win_t01 = {{4{cross_bits[27]}}, cross_bits, 1'b0, {6{pm_bits[25]}}, pm_bits};

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= finishing;
    end
  end

endmodule
