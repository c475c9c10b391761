// One beam lane: finishes rot(x, kappa) for its beam from the shared twiddle products and adds up.
// Entries 0 and 1 of a read go to one running sum and entries 2 and 3 to the other, and a flush moves
// both into the lane's block-form words (E+O, E-O, A+B, A-B of each panel pair, the diagonal sums, or
// A00 to A11 in a table pass). Co-phasing reuses the two sums for Pe+Po, Pe-Po and Q.

module beam_lane (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic [1:0]   n_log,
  input  logic [1:0]   n1_log,
  input  logic         n2_two,
  input  logic         ng_four,

  input  logic         setup_select,
  input  logic [4:0]   setup_row_l,
  input  logic [2:0]   setup_row_m,
  input  logic [4:0]   setup_col_l,
  input  logic [2:0]   setup_col_m,
  input  logic         fill_valid,
  input  logic [2:0]   fill_element,

  input  logic         tag_valid,
  input  logic         tag_mirror,
  input  logic         tag_phase_b,
  input  logic [2:0]   tag_row_element,
  input  logic         tag_col_half,
  input  logic [7:0]   tag_turn,
  input  logic [7:0]   tag_weight,

  input  logic         bus_valid,
  input  logic [575:0] bus_slots,
  input  logic         cop_valid,
  input  logic [3:0]   cop_turn,

  input  logic         acc_valid,
  input  logic         acc_first,
  input  logic         acc_cophase,
  input  logic [13:0]  flush_op,

  output logic [111:0] sums,
  output logic [223:0] words
);

  localparam logic [1:0] FLUSH_HOLD = 2'd1;
  localparam logic [1:0] FLUSH_PAIR = 2'd2;
  localparam logic [1:0] FLUSH_ACC = 2'd3;
  localparam logic [1:0] MODE_DIAG_EVEN = 2'd1;
  localparam logic [1:0] MODE_DIAG_ODD = 2'd2;

  // Beam latches and phase tables

  logic       gclk_beam;
  logic       gclk_table;
  logic [4:0] row_l;
  logic [2:0] row_m;
  logic [4:0] col_l;
  logic [2:0] col_m;
  logic [7:0][4:0] row_table;
  logic [7:0][4:0] col_table;
  logic [2:0] fill_n1;
  logic       fill_n2;
  logic [4:0] row_phase;
  logic [4:0] col_phase;

  clock_gate u_gate_beam (
    .clk         (clk),
    .enable      (setup_select),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_beam)
  );

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_table)
  );

  always_ff @(posedge gclk_beam) begin
    row_l <= setup_row_l;
    row_m <= setup_row_m;
    col_l <= setup_col_l;
    col_m <= setup_col_m;
  end

  // phi = l * n1 * (8 / N1) + m * n2 * 4, filled from the last element down
  assign fill_n1 = n2_two ? {1'b0, fill_element[2:1]} : fill_element;
  assign fill_n2 = n2_two & fill_element[0];
  assign row_phase = ((5'(row_l * fill_n1)) << (2'd3 - n1_log)) + (fill_n2 ? {row_m, 2'b00} : 5'd0);
  assign col_phase = ((5'(col_l * fill_n1)) << (2'd3 - n1_log)) + (fill_n2 ? {col_m, 2'b00} : 5'd0);

  always_ff @(posedge gclk_table) begin
    row_table[0] <= row_phase;
    col_table[0] <= col_phase;
    for (int e = 1; e < 8; e++) begin
      row_table[e] <= row_table[e-1];
      col_table[e] <= col_table[e-1];
    end
  end

  // Rotation index of each entry

  logic       gclk_tag;
  logic [4:0] base_phase;
  logic [4:0] entry_table [8];
  logic [2:0] entry_element [4];
  logic [4:0] entry_phase [4];
  logic [4:0] kappa [4];
  logic [3:0]      entry_active;
  logic [3:0]      entry_double;
  logic [3:0][3:0] entry_slot;
  logic [3:0][1:0] entry_quad;

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_tag)
  );

  always_comb begin
    base_phase = tag_mirror ? col_table[tag_row_element] : row_table[tag_row_element];
    for (int e = 0; e < 8; e++) begin
      entry_table[e] = tag_mirror ? row_table[e] : col_table[e];
    end
    for (int i = 0; i < 4; i++) begin
      case (n_log)
        2'd3: entry_element[i] = {tag_col_half, 2'(i)};
        2'd2: entry_element[i] = {1'b0, 2'(i)};
        default: entry_element[i] = {2'b00, 1'(i)};
      endcase
      entry_phase[i] = entry_table[entry_element[i]];
      if (tag_mirror) begin
        kappa[i] = base_phase - entry_phase[i] + {tag_turn[2*i +: 2], 3'b000};
      end else begin
        kappa[i] = entry_phase[i] - base_phase + {tag_turn[2*i +: 2], 3'b000};
      end
    end
  end

  always_ff @(posedge gclk_tag) begin
    for (int i = 0; i < 4; i++) begin
      entry_active[i] <= (tag_weight[2*i +: 2] != 2'd0) && (kappa[i][0] == tag_phase_b);
      entry_double[i] <= tag_weight[2*i +: 2] == 2'd2;
      entry_slot[i] <= 4'd1 << (kappa[i][2:1] + {1'b0, tag_phase_b});
      entry_quad[i] <= kappa[i][4:3];
    end
  end

  // Term selection, from the bus in a read and from the pair words in co-phasing

  logic               gclk_select;
  logic [35:0]        product [4];
  logic signed [23:0] value_re [4];
  logic signed [23:0] value_im [4];
  logic               invert_re [4];
  logic               invert_im [4];
  logic               carry_re [4];
  logic               carry_im [4];
  logic               term_double [4];
  logic               term_active [4];
  logic [1:0]         turn [4];
  logic signed [23:0] record_re [2][4];
  logic signed [23:0] record_im [2][4];
  logic signed [24:0] term_re [4];
  logic signed [24:0] term_im [4];
  logic [1:0]         term_carry_re [4];
  logic [1:0]         term_carry_im [4];
  logic signed [24:0] add_re [4];
  logic signed [24:0] add_im [4];
  logic [2:0]         carry_low_re;
  logic [2:0]         carry_low_im;
  logic [2:0]         carry_high_re;
  logic [2:0]         carry_high_im;

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (bus_valid | cop_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_select)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      // one-hot slot select, an AND-OR
      product[i] = '0;
      for (int k = 0; k < 4; k++) begin
        product[i] = product[i] | (bus_slots[144*i + 36*k +: 36] & {36{entry_slot[i][k]}});
      end
      turn[i] = cop_turn[2*(i%2) +: 2];
      if (cop_valid) begin
        // Re(j^d z) and Im(j^d z) of E+O, E-O in entries 0 and 1, of A+B, A-B in entries 2 and 3
        if (i < 2) begin
          value_re[i] = turn[i][0] ? record_im[i%2][0] : record_re[i%2][0];
          value_im[i] = turn[i][0] ? record_im[i%2][1] : record_re[i%2][1];
          invert_re[i] = turn[i][0] ^ turn[i][1];
          invert_im[i] = turn[i][0] ^ turn[i][1];
        end else begin
          value_re[i] = turn[i][0] ? record_im[i%2][2] : record_re[i%2][2];
          value_im[i] = turn[i][0] ? record_re[i%2][3] : record_im[i%2][3];
          invert_re[i] = turn[i][0] ^ turn[i][1];
          invert_im[i] = turn[i][1];
        end
        carry_re[i] = invert_re[i];
        carry_im[i] = invert_im[i];
        term_double[i] = i < 2;
        term_active[i] = (i % 2 == 0) || ng_four;
      end else begin
        // rot(x, 8q + r) from floor(x * w_r), turned by j^q
        value_re[i] = 24'($signed(entry_quad[i][0] ? product[i][33:17] : product[i][16:0]));
        value_im[i] = 24'($signed(entry_quad[i][0] ? product[i][16:0] : product[i][33:17]));
        invert_re[i] = entry_quad[i][0] ^ entry_quad[i][1];
        invert_im[i] = entry_quad[i][1];
        case (entry_quad[i])
          2'd1: begin
            carry_re[i] = ~product[i][35];
            carry_im[i] = 1'b0;
          end
          2'd2: begin
            carry_re[i] = ~product[i][34];
            carry_im[i] = ~product[i][35];
          end
          2'd3: begin
            carry_re[i] = 1'b0;
            carry_im[i] = ~product[i][34];
          end
          default: begin
            carry_re[i] = 1'b0;
            carry_im[i] = 1'b0;
          end
        endcase
        term_double[i] = entry_double[i];
        term_active[i] = entry_active[i];
      end

      term_re[i] = invert_re[i] ? ~25'(value_re[i]) : 25'(value_re[i]);
      term_im[i] = invert_im[i] ? ~25'(value_im[i]) : 25'(value_im[i]);
      if (!term_active[i]) begin
        add_re[i] = '0;
        add_im[i] = '0;
        term_carry_re[i] = 2'd0;
        term_carry_im[i] = 2'd0;
      end else if (term_double[i]) begin
        add_re[i] = term_re[i] <<< 1;
        add_im[i] = term_im[i] <<< 1;
        term_carry_re[i] = {carry_re[i], 1'b0};
        term_carry_im[i] = {carry_im[i], 1'b0};
      end else begin
        add_re[i] = term_re[i];
        add_im[i] = term_im[i];
        term_carry_re[i] = {1'b0, carry_re[i]};
        term_carry_im[i] = {1'b0, carry_im[i]};
      end
    end
  end

  typedef logic signed [24:0] select_t;

  select_t [3:0] select_re;
  select_t [3:0] select_im;

  always_ff @(posedge gclk_select) begin
    for (int i = 0; i < 4; i++) begin
      select_re[i] <= add_re[i];
      select_im[i] <= add_im[i];
    end
    carry_low_re <= 3'(term_carry_re[0]) + 3'(term_carry_re[1]);
    carry_low_im <= 3'(term_carry_im[0]) + 3'(term_carry_im[1]);
    carry_high_re <= 3'(term_carry_re[2]) + 3'(term_carry_re[3]);
    carry_high_im <= 3'(term_carry_im[2]) + 3'(term_carry_im[3]);
  end

  // Running sums

  logic               gclk_sum;
  logic signed [27:0] sum_low_re;
  logic signed [27:0] sum_low_im;
  logic signed [27:0] sum_high_re;
  logic signed [27:0] sum_high_im;
  logic signed [27:0] acc_re [4];
  logic signed [27:0] acc_im [4];
  logic signed [27:0] start_low_re;
  logic signed [27:0] start_low_im;
  logic signed [27:0] start_high_re;
  logic signed [27:0] start_high_im;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_sum)
  );

  always_comb begin
    if (!acc_first) begin
      start_low_re = sum_low_re;
      start_low_im = sum_low_im;
      start_high_re = sum_high_re;
      start_high_im = sum_high_im;
    end else if (acc_cophase) begin
      start_low_re = acc_re[0];
      start_low_im = acc_im[0];
      start_high_re = acc_re[1];
      start_high_im = acc_im[1];
    end else begin
      start_low_re = '0;
      start_low_im = '0;
      start_high_re = '0;
      start_high_im = '0;
    end
  end

  // In co-phasing, entry 1 carries a doubled 22-bit word, entry 2 a 24-bit word and entry 3 a 22-bit
  // word, so their terms fit 23, 24 and 22 bits and the select flops above those go unused.
  always_ff @(posedge gclk_sum) begin
    sum_low_re <= start_low_re + 28'(select_re[0]) + 28'($signed(select_re[1][22:0])) + 28'(carry_low_re);
    sum_low_im <= start_low_im + 28'(select_im[0]) + 28'($signed(select_im[1][22:0])) + 28'(carry_low_im);
    sum_high_re <= start_high_re + 28'($signed(select_re[2][23:0])) + 28'($signed(select_re[3][21:0]))
                   + 28'(carry_high_re);
    sum_high_im <= start_high_im + 28'($signed(select_im[2][23:0])) + 28'($signed(select_im[3][21:0]))
                   + 28'(carry_high_im);
  end

  assign sums = {sum_high_im, sum_high_re, sum_low_im, sum_low_re};

  // Flush of a closed target
  // The flush reads the sums in the cycle after the target's last add, the same cycle in which the
  // next target's first add loads them.

  logic [1:0]         flush_kind;
  logic [1:0]         flush_source;
  logic               flush_base;
  logic               flush_negate;
  logic [4:0]         flush_word;
  logic               flush_load;
  logic [1:0]         flush_mode;
  logic               use_low;
  logic               use_high;
  logic signed [27:0] part_low_re;
  logic signed [27:0] part_low_im;
  logic signed [27:0] part_high_re;
  logic signed [27:0] part_high_im;
  logic               negate_re;
  logic               negate_im;
  logic signed [27:0] base_re;
  logic               base_select;
  logic signed [27:0] base_im;
  logic signed [27:0] flush_re;
  logic signed [27:0] flush_im;
  logic signed [23:0] hold_re [2];
  logic signed [23:0] hold_im [2];

  assign flush_kind = flush_op[1:0];
  assign flush_source = flush_op[3:2];
  assign flush_base = flush_op[4];
  assign flush_negate = flush_op[5];
  assign flush_word = flush_op[10:6];
  assign flush_load = flush_op[11];
  assign flush_mode = flush_op[13:12];

  always_comb begin
    use_low = flush_source != 2'd2;
    use_high = flush_source != 2'd1;
    part_low_re = use_low ? sum_low_re : 28'sd0;
    part_high_re = use_high ? sum_high_re : 28'sd0;
    if (flush_mode == MODE_DIAG_EVEN || flush_mode == MODE_DIAG_ODD) begin
      part_low_im = part_low_re;
      part_high_im = part_high_re;
    end else begin
      part_low_im = use_low ? sum_low_im : 28'sd0;
      part_high_im = use_high ? sum_high_im : 28'sd0;
    end
    negate_re = flush_negate;
    negate_im = flush_negate ^ (flush_mode == MODE_DIAG_ODD);

    // base by decoded selects, an AND-OR
    base_re = '0;
    base_im = '0;
    for (int h = 0; h < 2; h++) begin
      base_select = (flush_kind == FLUSH_PAIR) && (flush_base == 1'(h));
      base_re = base_re | (28'(hold_re[h]) & {28{base_select}});
      base_im = base_im | (28'(hold_im[h]) & {28{base_select}});
    end
    for (int t = 0; t < 4; t++) begin
      base_select = (flush_kind == FLUSH_ACC) && !flush_load && (flush_word[1:0] == 2'(t));
      base_re = base_re | (acc_re[t] & {28{base_select}});
      base_im = base_im | (acc_im[t] & {28{base_select}});
    end

    flush_re = base_re + (negate_re ? ~part_low_re : part_low_re) + (negate_re ? ~part_high_re : part_high_re)
               + {26'd0, negate_re, 1'b0};
    flush_im = base_im + (negate_im ? ~part_low_im : part_low_im) + (negate_im ? ~part_high_im : part_high_im)
               + {26'd0, negate_im, 1'b0};
  end

  // Held first half of a butterfly

  logic gclk_hold_low;
  logic gclk_hold_high;

  clock_gate u_gate_hold_low (
    .clk         (clk),
    .enable      (flush_kind == FLUSH_HOLD),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_hold_low)
  );

  clock_gate u_gate_hold_high (
    .clk         (clk),
    .enable      ((flush_kind == FLUSH_HOLD) && (flush_source != 2'd0)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_hold_high)
  );

  logic signed [23:0] hold_low_re;
  logic signed [23:0] hold_low_im;
  logic signed [23:0] hold_high_re;
  logic signed [23:0] hold_high_im;

  always_ff @(posedge gclk_hold_low) begin
    hold_low_re <= flush_re[23:0];
    hold_low_im <= flush_im[23:0];
  end

  always_ff @(posedge gclk_hold_high) begin
    hold_high_re <= sum_high_re[23:0];
    hold_high_im <= sum_high_im[23:0];
  end

  assign hold_re[0] = hold_low_re;
  assign hold_im[0] = hold_low_im;
  assign hold_re[1] = hold_high_re;
  assign hold_im[1] = hold_high_im;

  // Pair records
  // Word k of every panel pair sits in chain k, flushed in at position 0 in pair order, so after a
  // pass's reads position j holds pair 5 - j (pair 0 alone at Ng = 2). At Ng = 4 each co-phasing step
  // turns the chains by one, and records 0 and 1 are always read at positions 0 and 3. Positions 1 to
  // 5 serve Ng = 4 only, where a block has at most four ports, so a sum of two block forms stays below
  // 2^21 and 22 bits hold it.

  logic turn_chain;

  assign turn_chain = cop_valid & ng_four;

  typedef logic signed [21:0] link_t;

  for (genvar k = 0; k < 4; k++) begin : g_chain
    logic               gclk_chain;
    logic signed [23:0] head_re;
    logic signed [23:0] head_im;
    link_t [5:1]        link_re;
    link_t [5:1]        link_im;

    clock_gate u_gate_chain (
      .clk         (clk),
      .enable      (((flush_kind == FLUSH_PAIR) && (flush_word[1:0] == 2'(k))) || turn_chain),
      .test_enable (scan_en),
      .force_open  (~srst_n),
      .gated_clk   (gclk_chain)
    );

    always_ff @(posedge gclk_chain) begin
      head_re <= turn_chain ? 24'(link_re[5]) : flush_re[23:0];
      head_im <= turn_chain ? 24'(link_im[5]) : flush_im[23:0];
      link_re[1] <= head_re[21:0];
      link_im[1] <= head_im[21:0];
      for (int j = 2; j < 6; j++) begin
        link_re[j] <= link_re[j-1];
        link_im[j] <= link_im[j-1];
      end
    end

    assign record_re[0][k] = head_re;
    assign record_im[0][k] = head_im;
    assign record_re[1][k] = 24'(link_re[3]);
    assign record_im[1][k] = 24'(link_im[3]);
  end

  // Accumulator words

  for (genvar t = 0; t < 4; t++) begin : g_acc
    logic               gclk_acc;
    logic signed [27:0] word_re;
    logic signed [27:0] word_im;

    clock_gate u_gate_acc (
      .clk         (clk),
      .enable      ((flush_kind == FLUSH_ACC) && (flush_word[1:0] == 2'(t))),
      .test_enable (scan_en),
      .force_open  (~srst_n),
      .gated_clk   (gclk_acc)
    );

    always_ff @(posedge gclk_acc) begin
      word_re <= flush_re;
      word_im <= flush_im;
    end

    assign acc_re[t] = word_re;
    assign acc_im[t] = word_im;
    assign words[56*t +: 28] = word_re;
    assign words[56*t + 28 +: 28] = word_im;
  end

endmodule
