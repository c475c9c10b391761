// Rank choice and report: keeps the hypothesis with the largest capacity, rebuilds i1 and i2
// from its codeword mask once the layers are done, and offers W0 and W1 on the report port.
// rpt_ready goes straight into the load enables of the output and skid registers, so words
// leave back to back and none is offered twice.

module rank_report (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic        search_start,
  input  logic [31:0] search_config,
  input  logic [4:0]  search_gsh,
  input  logic        search_overflow,
  input  logic        win_valid,
  input  logic [4:0]  win_l,
  input  logic [2:0]  win_m,
  input  logic [1:0]  win_n,
  input  logic [5:0]  win_p,
  input  logic        hyp_valid,
  input  logic [2:0]  hyp_rank,
  input  logic [14:0] hyp_capacity,
  input  logic [11:0] hyp_cols,
  input  logic [7:0]  hyp_mask,
  input  logic        layers_done,
  output logic        rpt_valid_q,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        report_first,
  output logic        report_sent
);

  logic gclk_search;
  logic gclk_win;
  logic gclk_best;
  logic gclk_pend;
  logic gclk_out;
  logic gclk_skid;
  logic gclk_ctrl;

  // Search and layer-1 snapshot
  logic [3:0]  n1;
  logic [1:0]  n2;
  logic [3:0]  gsh;
  logic        overflow;
  logic [4:0]  l1;
  logic [2:0]  m1;
  logic [1:0]  cophase;
  logic [5:0]  panel_cophase;

  // Best hypothesis
  logic [2:0]  best_rank;
  logic [14:0] best_capacity;
  logic [11:0] best_cols;
  logic [7:0]  best_mask;
  logic        take_hyp;

  // Rebuild
  logic [2:0]  lowest;
  logic        role;
  logic [1:0]  t;
  logic [2:0]  k1;
  logic        k2;
  logic        moved;
  logic [4:0]  l_wrap;
  logic [4:0]  i11;
  logic [2:0]  i12;
  logic [1:0]  i13;
  logic [1:0]  i2;
  logic [63:0] word0;
  logic [63:0] word1;

  // Output words
  logic [7:0]  seq_number;
  logic        pend_valid;
  logic [63:0] pend_w0;
  logic [63:0] pend_w1;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        out_can;
  logic        out_from_skid;
  logic        out_from_pend;
  logic        taken;

  clock_gate u_gate_search (
    .clk         (clk),
    .enable      (search_start),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_search)
  );

  clock_gate u_gate_win (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_win)
  );

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (take_hyp),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_best)
  );

  clock_gate u_gate_pend (
    .clk         (clk),
    .enable      (layers_done),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_pend)
  );

  // The gates open when a word is waiting; rpt_ready only steers the load mux in front of the flops
  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (skid_valid | pend_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_out)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (pend_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_skid)
  );

  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (layers_done | pend_valid | skid_valid | out_valid | report_first | report_sent),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_ctrl)
  );

  always_ff @(posedge gclk_search) begin
    n1 <= search_config[7:4];
    n2 <= search_config[9:8];
    gsh <= search_gsh[3:0];
    overflow <= search_overflow;
  end

  always_ff @(posedge gclk_win) begin
    l1 <= win_l;
    m1 <= win_m;
    cophase <= win_n;
    panel_cophase <= win_p;
  end

  // Largest capacity, the smaller rank on a tie (ranks arrive in increasing order)
  assign take_hyp = hyp_valid && ((hyp_rank == 3'd1) || (hyp_capacity > best_capacity));

  always_ff @(posedge gclk_best) begin
    best_rank <= hyp_rank;
    best_capacity <= hyp_capacity;
    best_cols <= hyp_cols;
    best_mask <= hyp_mask;
  end

  // Lowest set bit of the final mask gives role and i1,3
  always_comb begin
    lowest = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (best_mask[b]) begin
        lowest = 3'(b);
      end
    end
  end

  assign role = lowest[2];
  assign t = lowest[1:0];

  codeword_offset u_offset (
    .n1     (n1),
    .n2     (n2),
    .rank34 (best_rank[2] | (best_rank == 3'd3)),
    .t      (t),
    .k1     (k1),
    .k2     (k2),
    .valid  ()
  );

  // Beam l of the codeword, moved by -k where layer 1 is its second beam
  assign moved = (best_rank != 3'd1) && (role || ((best_rank == 3'd2) && cophase[1]));
  assign l_wrap = (l1 - {k1, 2'b00}) & 5'({n1, 2'b00} - 6'd1);
  assign i11 = moved ? l_wrap : l1;
  assign i12 = (moved && n2 == 2'd2) ? m1 - {k2, 2'b00} : m1;
  assign i13 = (best_rank == 3'd1) ? 2'd0 : t;
  assign i2 = (best_rank == 3'd1) ? cophase : {1'b0, cophase[0]};

  assign word0 = {33'd0, best_capacity, gsh, overflow, best_rank, seq_number};
  assign word1 = {20'd0, best_cols, 6'd0, i2, 2'd0, panel_cophase[5:4], panel_cophase[3:2], panel_cophase[1:0],
                  2'd0, i13, 1'b0, i12, 3'd0, i11};

  always_ff @(posedge gclk_pend) begin
    pend_w0 <= word0;
    pend_w1 <= word1;
  end

  // Output and skid registers; W1 waits in the skid register behind W0
  assign out_can = !out_valid || rpt_ready;
  assign out_from_skid = out_can && skid_valid;
  assign out_from_pend = out_can && !skid_valid && pend_valid;
  assign taken = out_valid && rpt_ready;

  always_ff @(posedge gclk_out) begin
    if (out_from_skid) begin
      out_data <= skid_data;
    end else if (out_from_pend) begin
      out_data <= pend_w0;
    end
  end

  // rpt_last is a control output, so it is known from reset on
  always_ff @(posedge gclk_out) begin
    if (!srst_n) begin
      out_last <= 1'b0;
    end else if (out_from_skid) begin
      out_last <= 1'b1;
    end else if (out_from_pend) begin
      out_last <= 1'b0;
    end
  end

  always_ff @(posedge gclk_skid) begin
    if (out_from_pend) begin
      skid_data <= pend_w1;
    end
  end

  always_ff @(posedge gclk_ctrl) begin
    if (!srst_n) begin
      seq_number <= 8'd0;
      pend_valid <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      report_first <= 1'b0;
      report_sent <= 1'b0;
    end else begin
      if (layers_done) begin
        seq_number <= seq_number + 8'd1;
      end
      pend_valid <= layers_done || (pend_valid && !out_from_pend);
      if (out_can) begin
        out_valid <= skid_valid || pend_valid;
      end
      skid_valid <= out_from_pend || (skid_valid && !out_from_skid);
      report_first <= taken && !out_last;
      report_sent <= taken && out_last;
    end
  end

  assign rpt_valid_q = out_valid;
  assign rpt_data = out_data;
  assign rpt_last = out_last;

endmodule
