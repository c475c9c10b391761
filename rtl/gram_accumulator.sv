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
  logic s7_valid;
  tag_t s1_tag;
  tag_t s2_tag;
  tag_t s3_tag;
  tag_t s4_tag;
  tag_t s5_tag;
  tag_t s6_tag;
  tag_t s7_tag;
  tag_t s8_tag;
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

  // A pair issued now reads G two cycles later, in the cycle that the pair now in stage 6 writes,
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

  // Stage 1: port beat of the column

  logic [127:0] beat_b;
  logic gclk_beat;

  clock_gate u_gate_beat (.clk(clk), .enable(issue), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_beat));

  always_ff @(posedge gclk_beat) begin
    beat_b <= port_beat;
    s1_tag.row <= e_row;
    s1_tag.col <= e_col;
    s1_tag.first <= !needs_read;
    s1_tag.diagonal <= (e_row == e_col);
    s1_tag.final_pair <= subband_end;
  end

  // Stage 2: pre-adds
  // conj(x).y per antenna takes three products: k1 = Ib(Ia - Qa), k2 = Ia(Qb - Ib), k3 = Qa(Ib + Qb),
  // with re = k1 + k3 and im = k1 + k2. The row operand x is taken from the diagonal pair.
  logic signed [15:0] b_i [4];
  logic signed [16:0] b_diff [4];
  logic signed [16:0] b_sum [4];
  logic signed [15:0] a_i [4];
  logic signed [15:0] a_q [4];
  logic signed [16:0] a_diff [4];
  logic gclk_operand_b;
  logic gclk_operand_a;

  clock_gate u_gate_operand_b (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_operand_b));
  clock_gate u_gate_operand_a (.clk(clk), .enable(s1_valid && s1_tag.diagonal), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_operand_a));

  always_ff @(posedge gclk_operand_b) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] sample_i;
      logic signed [15:0] sample_q;
      sample_i = beat_b[32*i +: 16];
      sample_q = beat_b[32*i+16 +: 16];
      b_i[i] <= sample_i;
      b_diff[i] <= 17'(sample_q) - 17'(sample_i);
      b_sum[i] <= 17'(sample_i) + 17'(sample_q);
    end
    s2_tag <= s1_tag;
  end

  always_ff @(posedge gclk_operand_a) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] sample_i;
      logic signed [15:0] sample_q;
      sample_i = beat_b[32*i +: 16];
      sample_q = beat_b[32*i+16 +: 16];
      a_i[i] <= sample_i;
      a_q[i] <= sample_q;
      a_diff[i] <= 17'(sample_i) - 17'(sample_q);
    end
  end

  assign acc_rd_row = s2_tag.row;
  assign acc_rd_col = s2_tag.col;

  // Stage 3: products, each split at bit 8 of its 16-bit factor
  logic signed [24:0] k1_high [4];
  logic signed [24:0] k1_low [4];
  logic signed [24:0] k2_high [4];
  logic signed [24:0] k2_low [4];
  logic signed [24:0] k3_high [4];
  logic signed [24:0] k3_low [4];
  logic gclk_product;

  clock_gate u_gate_product (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_product));

  always_ff @(posedge gclk_product) begin
    for (int i = 0; i < 4; i++) begin
      k1_high[i] <= a_diff[i] * $signed(b_i[i][15:8]);
      k1_low[i] <= a_diff[i] * $signed({1'b0, b_i[i][7:0]});
      k2_high[i] <= b_diff[i] * $signed(a_i[i][15:8]);
      k2_low[i] <= b_diff[i] * $signed({1'b0, a_i[i][7:0]});
      k3_high[i] <= b_sum[i] * $signed(a_q[i][15:8]);
      k3_low[i] <= b_sum[i] * $signed({1'b0, a_q[i][7:0]});
    end
    s3_tag <= s2_tag;
  end

  // Stage 4: sums of the high and low parts over the antennas
  logic signed [27:0] re_high;
  logic signed [28:0] re_low;
  logic signed [27:0] im_high;
  logic signed [28:0] im_low;
  logic gclk_partial;

  clock_gate u_gate_partial (.clk(clk), .enable(s3_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_partial));

  always_ff @(posedge gclk_partial) begin
    re_high <= 28'(k1_high[0]) + 28'(k3_high[0]) + 28'(k1_high[1]) + 28'(k3_high[1]) + 28'(k1_high[2]) + 28'(k3_high[2]) + 28'(k1_high[3]) + 28'(k3_high[3]);
    re_low <= 29'(k1_low[0]) + 29'(k3_low[0]) + 29'(k1_low[1]) + 29'(k3_low[1]) + 29'(k1_low[2]) + 29'(k3_low[2]) + 29'(k1_low[3]) + 29'(k3_low[3]);
    im_high <= 28'(k1_high[0]) + 28'(k2_high[0]) + 28'(k1_high[1]) + 28'(k2_high[1]) + 28'(k1_high[2]) + 28'(k2_high[2]) + 28'(k1_high[3]) + 28'(k2_high[3]);
    im_low <= 29'(k1_low[0]) + 29'(k2_low[0]) + 29'(k1_low[1]) + 29'(k2_low[1]) + 29'(k1_low[2]) + 29'(k2_low[2]) + 29'(k1_low[3]) + 29'(k2_low[3]);
    s4_tag <= s3_tag;
  end

  // Stage 5: dot product, shifted right by 7
  logic signed [34:0] dot_re_full;
  logic signed [34:0] dot_im_full;
  logic signed [27:0] dot_re;
  logic signed [27:0] dot_im;
  logic gclk_dot;

  assign dot_re_full = (35'(re_high) <<< 8) + 35'(re_low);
  assign dot_im_full = (35'(im_high) <<< 8) + 35'(im_low);

  clock_gate u_gate_dot (.clk(clk), .enable(s4_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_dot));

  always_ff @(posedge gclk_dot) begin
    dot_re <= dot_re_full[34:7];
    dot_im <= dot_im_full[34:7];
    s5_tag <= s4_tag;
  end

  // Read data of G
  // The bank's read register is two cycles behind the request, in the cycle before the add. We
  // register it here so that the read bus from the banks has a stage of its own.
  logic [63:0] old_entry;
  logic gclk_old;

  clock_gate u_gate_old (.clk(clk), .enable(s4_valid && !s4_tag.first), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_old));

  always_ff @(posedge gclk_old) begin
    old_entry <= acc_rd_data;
  end

  // Stage 6: low half of the add to G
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

  assign old_re = s5_tag.first ? 32'd0 : old_entry[31:0];
  assign old_im = s5_tag.first ? 32'd0 : old_entry[63:32];

  clock_gate u_gate_low (.clk(clk), .enable(s5_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_low));

  always_ff @(posedge gclk_low) begin
    low_re <= {1'b0, old_re[15:0]} + {1'b0, dot_re[15:0]};
    low_im <= {1'b0, old_im[15:0]} + {1'b0, dot_im[15:0]};
    old_re_high <= old_re[31:16];
    old_im_high <= old_im[31:16];
    dot_re_high <= dot_re[27:16];
    dot_im_high <= dot_im[27:16];
    s6_tag <= s5_tag;
  end

  // Stage 7: high half of the add
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic gclk_sum;

  clock_gate u_gate_sum (.clk(clk), .enable(s6_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_sum));

  always_ff @(posedge gclk_sum) begin
    sum_re[15:0] <= low_re[15:0];
    sum_im[15:0] <= low_im[15:0];
    sum_re[32:16] <= 17'($signed(old_re_high)) + 17'($signed(dot_re_high)) + 17'(low_re[16]);
    sum_im[32:16] <= 17'($signed(old_im_high)) + 17'($signed(dot_im_high)) + 17'(low_im[16]);
    s7_tag <= s6_tag;
  end

  // Stage 8: saturation and write
  logic overflow_re;
  logic overflow_im;
  logic [31:0] new_re;
  logic [31:0] new_im;
  logic gclk_write;

  assign overflow_re = (sum_re[32] != sum_re[31]);
  assign overflow_im = (sum_im[32] != sum_im[31]);
  assign new_re = overflow_re ? {sum_re[32], {31{!sum_re[32]}}} : sum_re[31:0];
  assign new_im = overflow_im ? {sum_im[32], {31{!sum_im[32]}}} : sum_im[31:0];

  clock_gate u_gate_write (.clk(clk), .enable(s7_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_write));

  always_ff @(posedge gclk_write) begin
    acc_wr_data <= {new_im, new_re};
    s8_tag <= s7_tag;
  end

  assign acc_wr_row = s8_tag.row;
  assign acc_wr_col = s8_tag.col;

  // Pipeline valid bits

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      acc_rd_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      acc_wr_valid <= 1'b0;
      done_pending <= 1'b0;
      sub_done <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid && !kill;
      acc_rd_valid <= s1_valid && !s1_tag.first && !kill;
      s3_valid <= s2_valid && !kill;
      s4_valid <= s3_valid && !kill;
      s5_valid <= s4_valid && !kill;
      s6_valid <= s5_valid && !kill;
      s7_valid <= s6_valid && !kill;
      acc_wr_valid <= s7_valid && !kill;
      done_pending <= acc_wr_valid && s8_tag.final_pair;
      sub_done <= done_pending;
    end
  end

  // Overflow flag and largest diagonal

  logic overflow;
  logic [30:0] diagonal_max;
  logic diagonal_update;
  logic gclk_status;

  assign diagonal_update = acc_wr_valid && s8_tag.diagonal && !acc_wr_data[31] && (acc_wr_data[30:0] > diagonal_max);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      overflow <= 1'b0;
    end else if (activate) begin
      overflow <= 1'b0;
    end else if (s7_valid && (overflow_re || overflow_im)) begin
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
      acc_busy <= take || in_valid || !port_first || w_discard || writer_pending || e_active || need_low || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || acc_wr_valid || done_pending || sub_done;
    end
  end

endmodule
