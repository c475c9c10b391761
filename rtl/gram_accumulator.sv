// Gram accumulator: frames the estimate stream into subbands and adds conj(h_a).h_b of every port
// pair a <= b of each resource element into the write set of the Gram banks.
// Beats go through one input register into the RE buffer, and the engine walks the pairs row by
// row, one four-antenna dot product per cycle, through a read-modify-write of G. A port's slot is
// free for the next element as soon as its row has started, so the next element fills in behind the
// engine. A read is held back a cycle when it would meet the write of that cycle in one bank.

module gram_accumulator (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         est_valid,
  output logic         est_ready_q,
  input  logic [127:0] est_data,
  input  logic         est_last,

  input  logic         enable,
  input  logic [31:0]  cfg_config,
  input  logic [31:0]  cfg_rho,
  input  logic         set_free,

  output logic         acc_rd_valid,
  output logic [4:0]   acc_rd_row,
  output logic [4:0]   acc_rd_col,
  input  logic [63:0]  acc_rd_data,

  output logic         acc_wr_valid,
  output logic [4:0]   acc_wr_row,
  output logic [4:0]   acc_wr_col,
  output logic [63:0]  acc_wr_data,

  output logic         sub_done,
  output logic [31:0]  sub_config,
  output logic [31:0]  sub_rho,
  output logic [4:0]   sub_gsh,
  output logic         sub_overflow,
  output logic         sub_discard,
  output logic         acc_busy
);

  // Configuration fields of a snapshot: Ng, N1, N2, S, rank limit, rho
  typedef struct packed {
    logic [2:0]  ng;
    logic [3:0]  n1;
    logic [1:0]  n2;
    logic [3:0]  s;
    logic [2:0]  rank_limit;
    logic [21:0] rho;
    logic [4:0]  last_port;
    logic [3:0]  last_element;
  } snapshot_t;

  logic take;
  logic in_valid;
  logic in_last;
  logic [127:0] in_data;
  logic port_first;

  logic [4:0] w_beat;
  logic [3:0] w_element;
  logic w_discard;
  logic ahead;
  logic writer_pending;
  snapshot_t writer_snapshot;

  logic e_active;
  logic [4:0] e_row;
  logic [4:0] e_col;
  logic [3:0] e_element;
  logic [31:0] col_select;
  logic need_low;
  snapshot_t engine_snapshot;

  typedef struct packed {
    logic [4:0] row;
    logic [4:0] col;
    logic       first;
    logic       diagonal;
    logic       final_pair;
  } tag_t;

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;
  logic s6_valid;
  tag_t s1_tag;
  tag_t s2_tag;
  tag_t s3_tag;
  tag_t s4_tag;
  tag_t s5_tag;
  tag_t s6_tag;
  tag_t s7_tag;
  logic done_pending;

  // Port register

  assign take = est_valid && est_ready_q;

  logic gclk_port;

  clock_gate u_gate_port (.clk(clk), .enable(take), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_port));

  always_ff @(posedge gclk_port) begin
    in_data <= est_data;
    in_last <= est_last;
  end

  // Configuration snapshot at the first beat

  logic take_first;
  snapshot_t cfg_snapshot;

  assign take_first = take && port_first;

  always_comb begin
    logic [2:0] log2_ports;
    cfg_snapshot.ng = cfg_config[2:0];
    cfg_snapshot.n1 = cfg_config[7:4];
    cfg_snapshot.n2 = cfg_config[9:8];
    cfg_snapshot.s = cfg_config[19:16];
    cfg_snapshot.rank_limit = cfg_config[26:24];
    cfg_snapshot.rho = cfg_rho[21:0];
    log2_ports = 3'd1;
    log2_ports = log2_ports + (cfg_config[2] ? 3'd2 : 3'd1);
    log2_ports = log2_ports + (cfg_config[7] ? 3'd3 : (cfg_config[6] ? 3'd2 : 3'd1));
    log2_ports = log2_ports + {2'd0, cfg_config[9]};
    cfg_snapshot.last_port = 5'((6'd1 << log2_ports) - 6'd1);
    cfg_snapshot.last_element = cfg_config[19:16] - 4'd1;
  end

  logic gclk_writer_snapshot;

  clock_gate u_gate_writer_snapshot (.clk(clk), .enable(take_first), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_writer_snapshot));

  always_ff @(posedge gclk_writer_snapshot) begin
    writer_snapshot <= cfg_snapshot;
  end

  // Framing of the beat in the port register

  logic is_final;
  logic slot_free;
  logic drop_discard;
  logic early_last;
  logic missing_last;
  logic abort;
  logic write_beat;
  logic consume;
  logic writer_element_done;

  assign is_final = (w_element == writer_snapshot.last_element) && (w_beat == writer_snapshot.last_port);
  // One element ahead, a slot is free once the engine has started its row. The element's last beat
  // also waits for the engine's element to end, since two subbands can differ in P.
  assign slot_free = !ahead || (((e_row > w_beat) || ((e_row == w_beat) && (e_col != e_row))) && (w_beat != writer_snapshot.last_port));
  assign drop_discard = in_valid && w_discard;
  assign early_last = in_valid && !w_discard && in_last && !is_final;
  assign missing_last = in_valid && !w_discard && !in_last && is_final;
  assign abort = early_last || missing_last;
  assign write_beat = in_valid && !w_discard && !abort && slot_free;
  assign consume = drop_discard || abort || write_beat;
  assign writer_element_done = write_beat && (w_beat == writer_snapshot.last_port);

  // Engine control

  logic engine_same;
  logic engine_abort;
  logic kill;
  logic activate;
  logic needs_read;
  logic beat_present;
  logic conflict;
  logic issue;
  logic row_end;
  logic element_end;
  logic subband_end;
  logic engine_element_done;
  logic [1:0] issue_bank;
  logic [1:0] write_bank;

  assign engine_same = !ahead || (w_element != 4'd0);
  assign engine_abort = abort && engine_same;
  assign kill = engine_abort && e_active;
  assign activate = writer_pending && !e_active && set_free && !need_low && !abort;

  // A pair issued now reads G in the next cycle, in the cycle that the pair now in stage 6 writes,
  // so a read to that bank waits a cycle. Six cycles from read to write keep the reads of one row
  // clear of the writes.
  assign needs_read = (e_element != 4'd0);
  assign beat_present = ahead || (e_col < w_beat);
  assign issue_bank = e_row[1:0] + e_col[1:0];
  assign write_bank = s6_tag.row[1:0] + s6_tag.col[1:0];
  assign conflict = needs_read && s6_valid && (issue_bank == write_bank);
  assign issue = e_active && beat_present && !conflict && !engine_abort;

  assign row_end = (e_col == engine_snapshot.last_port);
  assign element_end = row_end && (e_row == engine_snapshot.last_port);
  assign subband_end = element_end && (e_element == engine_snapshot.last_element);
  assign engine_element_done = issue && element_end;

  // Control state

  logic ready_next;

  assign ready_next = !take && !(in_valid && !consume) && (!port_first || (enable && !writer_pending));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      est_ready_q <= 1'b0;
      in_valid <= 1'b0;
      port_first <= 1'b1;
      w_beat <= 5'd0;
      w_element <= 4'd0;
      w_discard <= 1'b0;
      ahead <= 1'b0;
      writer_pending <= 1'b0;
      e_active <= 1'b0;
      e_row <= 5'd0;
      e_col <= 5'd0;
      col_select <= 32'd1;
      e_element <= 4'd0;
      need_low <= 1'b0;
      sub_discard <= 1'b0;
    end else begin
      est_ready_q <= ready_next;

      if (take) begin
        in_valid <= 1'b1;
      end else if (consume) begin
        in_valid <= 1'b0;
      end

      if (take) begin
        port_first <= est_last;
      end

      if (abort) begin
        w_beat <= 5'd0;
        w_element <= 4'd0;
        w_discard <= missing_last;
      end else if (drop_discard && in_last) begin
        w_discard <= 1'b0;
      end else if (write_beat) begin
        if (w_beat == writer_snapshot.last_port) begin
          w_beat <= 5'd0;
          w_element <= is_final ? 4'd0 : w_element + 4'd1;
        end else begin
          w_beat <= w_beat + 5'd1;
        end
      end

      if (engine_abort || engine_element_done) begin
        ahead <= 1'b0;
      end else if (writer_element_done) begin
        ahead <= 1'b1;
      end

      if (take_first) begin
        writer_pending <= 1'b1;
      end else if (abort || activate) begin
        writer_pending <= 1'b0;
      end

      if (engine_abort) begin
        e_active <= 1'b0;
        e_row <= 5'd0;
        e_col <= 5'd0;
        col_select <= 32'd1;
        e_element <= 4'd0;
      end else if (activate) begin
        e_active <= 1'b1;
      end else if (issue) begin
        if (element_end) begin
          e_row <= 5'd0;
          e_col <= 5'd0;
          col_select <= 32'd1;
          e_element <= subband_end ? 4'd0 : e_element + 4'd1;
          e_active <= !subband_end;
        end else if (row_end) begin
          e_row <= e_row + 5'd1;
          e_col <= e_row + 5'd1;
          col_select <= 32'd2 << e_row;
        end else begin
          e_col <= e_col + 5'd1;
          col_select <= col_select << 1;
        end
      end

      // After the last pair of a subband, set_free must be seen low before the set is written again.
      if (issue && subband_end) begin
        need_low <= 1'b1;
      end else if (!set_free) begin
        need_low <= 1'b0;
      end

      sub_discard <= abort;
    end
  end

  // Engine snapshot

  logic gclk_engine_snapshot;

  clock_gate u_gate_engine_snapshot (.clk(clk), .enable(activate), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_engine_snapshot));

  always_ff @(posedge gclk_engine_snapshot) begin
    engine_snapshot <= writer_snapshot;
  end

  assign sub_config = {5'd0, engine_snapshot.rank_limit, 4'd0, engine_snapshot.s, 6'd0, engine_snapshot.n2, engine_snapshot.n1, 1'b0, engine_snapshot.ng};
  assign sub_rho = {10'd0, engine_snapshot.rho};

  // RE buffer

  logic [127:0] slot_beat [32];

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic gclk_slot;
    logic [127:0] beat;

    clock_gate u_gate_slot (.clk(clk), .enable(write_beat && (w_beat == slot)), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_slot));

    always_ff @(posedge gclk_slot) begin
      beat <= in_data;
    end

    assign slot_beat[slot] = beat;
  end

  // Buffer read, AND-OR on the one-hot column
  logic [127:0] port_beat;

  always_comb begin
    port_beat = '0;
    for (int slot = 0; slot < 32; slot++) begin
      port_beat = port_beat | (slot_beat[slot] & {128{col_select[slot]}});
    end
  end

  // Stage 1: operands and pre-adds
  // conj(x).y per antenna takes three products: p1 = Ia.Ib, p2 = Qa.Qb and p3 = (Ia - Qa)(Ib + Qb),
  // with re = p1 + p2 and im = p3 - p1 + p2. The row operand x is taken from the diagonal pair and
  // kept as radix-4 Booth digits, each {neg, two, one}.
  typedef logic signed [15:0] sample_t;
  typedef logic signed [16:0] sample_sum_t;

  sample_t [3:0] b_i;
  sample_t [3:0] b_q;
  sample_sum_t [3:0] b_sum;
  logic [3:0][7:0][2:0] digit_i;
  logic [3:0][7:0][2:0] digit_q;
  logic [3:0][8:0][2:0] digit_diff;
  logic gclk_operand_b;
  logic gclk_operand_a;

  clock_gate u_gate_operand_b (.clk(clk), .enable(issue), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_operand_b));
  clock_gate u_gate_operand_a (.clk(clk), .enable(issue && (e_row == e_col)), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_operand_a));

  always_ff @(posedge gclk_operand_b) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] sample_i;
      logic signed [15:0] sample_q;
      sample_i = port_beat[32*i +: 16];
      sample_q = port_beat[32*i+16 +: 16];
      b_i[i] <= sample_i;
      b_q[i] <= sample_q;
      b_sum[i] <= 17'(sample_i) + 17'(sample_q);
    end
    s1_tag.row <= e_row;
    s1_tag.col <= e_col;
    s1_tag.first <= !needs_read;
    s1_tag.diagonal <= (e_row == e_col);
    s1_tag.final_pair <= subband_end;
  end

  always_ff @(posedge gclk_operand_a) begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] sample_i;
      logic [15:0] sample_q;
      logic [16:0] difference;
      logic [16:0] multiplier_i;
      logic [16:0] multiplier_q;
      logic [18:0] multiplier_diff;
      sample_i = port_beat[32*i +: 16];
      sample_q = port_beat[32*i+16 +: 16];
      difference = {sample_i[15], sample_i} - {sample_q[15], sample_q};
      multiplier_i = {sample_i, 1'b0};
      multiplier_q = {sample_q, 1'b0};
      multiplier_diff = {difference[16], difference, 1'b0};
      for (int j = 0; j < 8; j++) begin
        digit_i[i][j] <= booth_digit(multiplier_i[2*j +: 3]);
        digit_q[i][j] <= booth_digit(multiplier_q[2*j +: 3]);
      end
      for (int j = 0; j < 9; j++) begin
        digit_diff[i][j] <= booth_digit(multiplier_diff[2*j +: 3]);
      end
    end
  end

  assign acc_rd_row = s1_tag.row;
  assign acc_rd_col = s1_tag.col;

  // Stage 2: partial products of each antenna pair, compressed to sum and carry
  // Every row is taken modulo 2^35 with its sign bit inverted, so no row is sign-extended. The
  // constants that this leaves, and the last digits' negation bits of p3, are added in stage 3.
  logic [1:0][34:0] p1_sum;
  logic [1:0][34:0] p1_carry;
  logic [1:0][34:0] p2_sum;
  logic [1:0][34:0] p2_carry;
  logic [1:0][34:0] p3_sum;
  logic [1:0][34:0] p3_carry;
  logic [2:0] p3_last_neg;
  logic gclk_product;

  clock_gate u_gate_product (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_product));

  always_ff @(posedge gclk_product) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic [34:0] rows [20];
      logic [69:0] reduced;

      rows = '{default: '0};
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 8; j++) begin
          rows[2*j+k] = booth_row(digit_i[2*pair+k][j], 18'(b_i[2*pair+k]), 17, 2*j);
          if (j > 0) begin
            rows[2*j+k][2*j-2] = digit_i[2*pair+k][j-1][2];
          end
        end
        rows[16+k][14] = digit_i[2*pair+k][7][2];
      end
      reduced = reduce_rows(rows, 18);
      p1_sum[pair] <= reduced[34:0];
      p1_carry[pair] <= reduced[69:35];

      rows = '{default: '0};
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 8; j++) begin
          rows[2*j+k] = booth_row(digit_q[2*pair+k][j], 18'(b_q[2*pair+k]), 17, 2*j);
          if (j > 0) begin
            rows[2*j+k][2*j-2] = digit_q[2*pair+k][j-1][2];
          end
        end
        rows[16+k][14] = digit_q[2*pair+k][7][2];
      end
      reduced = reduce_rows(rows, 18);
      p2_sum[pair] <= reduced[34:0];
      p2_carry[pair] <= reduced[69:35];

      rows = '{default: '0};
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < 9; j++) begin
          rows[2*j+k] = booth_row(digit_diff[2*pair+k][j], 18'(b_sum[2*pair+k]), 18, 2*j);
          if (j > 0) begin
            rows[2*j+k][2*j-2] = digit_diff[2*pair+k][j-1][2];
          end
        end
      end
      reduced = reduce_rows(rows, 18);
      p3_sum[pair] <= reduced[34:0];
      p3_carry[pair] <= reduced[69:35];
    end
    p3_last_neg <= 3'(digit_diff[0][8][2]) + 3'(digit_diff[1][8][2]) + 3'(digit_diff[2][8][2]) + 3'(digit_diff[3][8][2]);
    s2_tag <= s1_tag;
  end

  // Stage 3: dot product as sum and carry
  // Negating a sum and carry pair costs an inversion of both and 2. Only the carry out of the low
  // seven bits is kept, since they are shifted out.
  localparam logic [34:0] P1_OFFSET = 35'(-4 * booth_offset(17, 8));
  localparam logic [34:0] P3_OFFSET = 35'(-4 * booth_offset(18, 9));
  localparam logic [34:0] RE_OFFSET = 35'(2 * P1_OFFSET);
  localparam logic [34:0] IM_OFFSET = 35'(P3_OFFSET + 35'd2);

  logic [27:0] re_sum;
  logic [27:0] re_carry;
  logic re_low_carry;
  logic [27:0] im_sum;
  logic [27:0] im_carry;
  logic im_low_carry;
  logic gclk_partial;

  clock_gate u_gate_partial (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_partial));

  always_ff @(posedge gclk_partial) begin
    logic [34:0] rows [20];
    logic [69:0] p1;
    logic [69:0] p2;
    logic [69:0] p3;
    logic [69:0] reduced;
    logic [7:0] low;

    rows = '{default: '0};
    rows[0] = p1_sum[0];
    rows[1] = p1_carry[0];
    rows[2] = p1_sum[1];
    rows[3] = p1_carry[1];
    p1 = reduce_rows(rows, 4);
    rows[0] = p2_sum[0];
    rows[1] = p2_carry[0];
    rows[2] = p2_sum[1];
    rows[3] = p2_carry[1];
    p2 = reduce_rows(rows, 4);
    rows[0] = p3_sum[0];
    rows[1] = p3_carry[0];
    rows[2] = p3_sum[1];
    rows[3] = p3_carry[1];
    p3 = reduce_rows(rows, 4);

    rows[0] = p1[34:0];
    rows[1] = p1[69:35];
    rows[2] = p2[34:0];
    rows[3] = p2[69:35];
    rows[4] = RE_OFFSET;
    reduced = reduce_rows(rows, 5);
    low = {1'b0, reduced[6:0]} + {1'b0, reduced[41:35]};
    re_sum <= reduced[34:7];
    re_carry <= reduced[69:42];
    re_low_carry <= low[7];

    rows[0] = p3[34:0];
    rows[1] = p3[69:35];
    rows[2] = p2[34:0];
    rows[3] = p2[69:35];
    rows[4] = ~p1[34:0];
    rows[5] = ~p1[69:35];
    rows[6] = IM_OFFSET;
    rows[7] = 35'(p3_last_neg) << 16;
    reduced = reduce_rows(rows, 8);
    low = {1'b0, reduced[6:0]} + {1'b0, reduced[41:35]};
    im_sum <= reduced[34:7];
    im_carry <= reduced[69:42];
    im_low_carry <= low[7];
    s3_tag <= s2_tag;
  end

  // Stage 4: dot product, shifted right by 7
  logic signed [27:0] dot_re;
  logic signed [27:0] dot_im;
  logic gclk_dot;

  clock_gate u_gate_dot (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_dot));

  always_ff @(posedge gclk_dot) begin
    dot_re <= re_sum + re_carry + 28'(re_low_carry);
    dot_im <= im_sum + im_carry + 28'(im_low_carry);
    s4_tag <= s3_tag;
  end

  // Read data of G
  // The bank's read register is two cycles behind the request, in the cycle before the add. We
  // register it here so that the read bus from the banks has a stage of its own.
  logic [63:0] old_entry;
  logic gclk_old;

  clock_gate u_gate_old (.clk(clk), .enable(s3_valid && !s3_tag.first), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_old));

  always_ff @(posedge gclk_old) begin
    old_entry <= acc_rd_data;
  end

  // Stage 5: low half of the add to G
  // The first element writes the product alone, and its old entry is not looked at.
  logic [31:0] old_re;
  logic [31:0] old_im;
  logic [16:0] low_re;
  logic [16:0] low_im;
  logic [15:0] old_re_high;
  logic [15:0] old_im_high;
  logic [11:0] dot_re_high;
  logic [11:0] dot_im_high;
  logic gclk_low;

  assign old_re = s4_tag.first ? 32'd0 : old_entry[31:0];
  assign old_im = s4_tag.first ? 32'd0 : old_entry[63:32];

  clock_gate u_gate_low (.clk(clk), .enable(s4_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_low));

  always_ff @(posedge gclk_low) begin
    low_re <= {1'b0, old_re[15:0]} + {1'b0, dot_re[15:0]};
    low_im <= {1'b0, old_im[15:0]} + {1'b0, dot_im[15:0]};
    old_re_high <= old_re[31:16];
    old_im_high <= old_im[31:16];
    dot_re_high <= dot_re[27:16];
    dot_im_high <= dot_im[27:16];
    s5_tag <= s4_tag;
  end

  // Stage 6: high half of the add
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic gclk_sum;

  clock_gate u_gate_sum (.clk(clk), .enable(s5_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_sum));

  always_ff @(posedge gclk_sum) begin
    sum_re[15:0] <= low_re[15:0];
    sum_im[15:0] <= low_im[15:0];
    sum_re[32:16] <= 17'($signed(old_re_high)) + 17'($signed(dot_re_high)) + 17'(low_re[16]);
    sum_im[32:16] <= 17'($signed(old_im_high)) + 17'($signed(dot_im_high)) + 17'(low_im[16]);
    s6_tag <= s5_tag;
  end

  // Stage 7: saturation and write
  logic overflow_re;
  logic overflow_im;
  logic [31:0] new_re;
  logic [31:0] new_im;
  logic gclk_write;

  assign overflow_re = (sum_re[32] != sum_re[31]);
  assign overflow_im = (sum_im[32] != sum_im[31]);
  assign new_re = overflow_re ? {sum_re[32], {31{!sum_re[32]}}} : sum_re[31:0];
  assign new_im = overflow_im ? {sum_im[32], {31{!sum_im[32]}}} : sum_im[31:0];

  clock_gate u_gate_write (.clk(clk), .enable(s6_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_write));

  always_ff @(posedge gclk_write) begin
    acc_wr_data <= {new_im, new_re};
    s7_tag <= s6_tag;
  end

  assign acc_wr_row = s7_tag.row;
  assign acc_wr_col = s7_tag.col;

  // Pipeline valid bits

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s1_valid <= 1'b0;
      acc_rd_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      acc_wr_valid <= 1'b0;
      done_pending <= 1'b0;
      sub_done <= 1'b0;
    end else begin
      s1_valid <= issue;
      acc_rd_valid <= issue && needs_read;
      s2_valid <= s1_valid && !kill;
      s3_valid <= s2_valid && !kill;
      s4_valid <= s3_valid && !kill;
      s5_valid <= s4_valid && !kill;
      s6_valid <= s5_valid && !kill;
      acc_wr_valid <= s6_valid && !kill;
      done_pending <= acc_wr_valid && s7_tag.final_pair;
      sub_done <= done_pending;
    end
  end

  // Overflow flag and largest diagonal

  logic overflow;
  logic [30:0] diagonal_max;
  logic diagonal_update;
  logic gclk_status;

  assign diagonal_update = acc_wr_valid && s7_tag.diagonal && !acc_wr_data[31] && (acc_wr_data[30:0] > diagonal_max);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      overflow <= 1'b0;
    end else if (activate) begin
      overflow <= 1'b0;
    end else if (s6_valid && (overflow_re || overflow_im)) begin
      overflow <= 1'b1;
    end
  end

  clock_gate u_gate_status (.clk(clk), .enable(activate || diagonal_update || done_pending), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_status));

  always_ff @(posedge gclk_status) begin
    if (activate) begin
      diagonal_max <= 31'd0;
    end else if (diagonal_update) begin
      diagonal_max <= acc_wr_data[30:0];
    end
    if (done_pending) begin
      sub_gsh <= normalization_shift(diagonal_max);
    end
  end

  assign sub_overflow = overflow;

  // Radix-4 Booth digit of {y[2j+1], y[2j], y[2j-1]} as {neg, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    return {bits[2], two, one};
  endfunction

  // Partial-product row of width bits at weight 2^shift, sign bit inverted
  // A negative digit gives the inverted row, and its 1 is added at bit shift by the caller.
  function automatic logic [34:0] booth_row(input logic [2:0] digit, input logic [17:0] multiplicand, input int width, input int shift);
    logic [18:0] operand;
    logic [17:0] row;
    operand = {multiplicand, 1'b0};
    row = '0;
    for (int k = 0; k < 18; k++) begin
      if (k < width) begin
        row[k] = ((digit[0] && operand[k+1]) || (digit[1] && operand[k])) ^ digit[2];
      end
    end
    row[width-1] = !row[width-1];
    return 35'(row) << shift;
  endfunction

  // Sum of the sign-bit weights of the rows of one product
  function automatic longint booth_offset(input int width, input int digits);
    longint offset;
    offset = 0;
    for (int j = 0; j < digits; j++) begin
      offset = offset + (longint'(1) << (width - 1 + 2 * j));
    end
    return offset;
  endfunction

  // Carry-save reduction of the first count rows to a sum and a carry row
  function automatic logic [69:0] reduce_rows(input logic [34:0] rows [20], input int count);
    logic [34:0] level [20];
    logic [34:0] next [20];
    int n;
    int groups;
    level = rows;
    n = count;
    for (int step = 0; step < 8; step++) begin
      if (n > 2) begin
        groups = n / 3;
        next = '{default: '0};
        for (int g = 0; g < 6; g++) begin
          if (g < groups) begin
            next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
            next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < n - 3 * groups) begin
            next[2*groups+r] = level[3*groups+r];
          end
        end
        level = next;
        n = n - groups;
      end
    end
    return {level[1], level[0]};
  endfunction

  // gsh = max(0, bitlength(D) - 15)
  function automatic logic [4:0] normalization_shift(input logic [30:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return (length > 5'd15) ? length - 5'd15 : 5'd0;
  endfunction

  // Busy

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      acc_busy <= 1'b0;
    end else begin
      acc_busy <= take || in_valid || !port_first || w_discard || writer_pending || e_active || need_low || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || acc_wr_valid || done_pending || sub_done;
    end
  end

endmodule
