// One multiply-accumulate lane of the layer update: two 22x20 products a cycle, each a radix-4
// Booth array reduced to carry-save form, added with their signs into a complex accumulator in
// the next cycle. The second stage also saturates the sum for the caller, per half of its
// carry-select adder, so a finished result is registered in the same cycle as the accumulator.

module layer_mac_lane (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               first,
  input  logic               last,
  input  logic signed [21:0] a1,
  input  logic signed [19:0] b1,
  input  logic signed [21:0] a2,
  input  logic signed [19:0] b2,
  input  logic               p1_to_im,
  input  logic               p2_to_im,
  input  logic               p1_negate,
  input  logic               p2_negate,
  input  logic [45:0]        preload_re,
  input  logic [45:0]        preload_im,
  output logic               sum_valid,
  output logic               sum_last,
  output logic signed [21:0] wide_re,
  output logic signed [21:0] wide_im,
  output logic signed [19:0] narrow_re,
  output logic signed [19:0] narrow_im,
  output logic [18:0]        score
);

  logic gclk_prod;
  logic gclk_acc;
  logic gclk_ctrl;

  logic [45:0] prod1_sum;
  logic [45:0] prod1_carry;
  logic [45:0] prod2_sum;
  logic [45:0] prod2_carry;
  logic [45:0] p1_sum;
  logic [45:0] p1_carry;
  logic [45:0] p2_sum;
  logic [45:0] p2_carry;
  logic               route1_im;
  logic               route2_im;
  logic               sum_first;

  logic [45:0] acc_re;
  logic [45:0] acc_im;

  logic [45:0] mask1_re;
  logic [45:0] mask1_im;
  logic [45:0] mask2_re;
  logic [45:0] mask2_im;
  logic [45:0] base_re;
  logic [45:0] base_im;
  logic [91:0] total_re;
  logic [91:0] total_im;
  logic [45:0] acc_re_next;
  logic [45:0] acc_im_next;

  function automatic logic [91:0] compress(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    logic [45:0] bit_sum;
    logic [45:0] carry;
    bit_sum = x ^ y ^ z;
    carry = {(x[44:0] & y[44:0]) | (x[44:0] & z[44:0]) | (y[44:0] & z[44:0]), 1'b0};
    compress = {carry, bit_sum};
  endfunction

  // Product a*b, or -(a*b) with negate, as a carry-save pair modulo 2^46. Negation flips the sign
  // of every Booth digit, so no adder is needed for it. Each digit row keeps 23 bits with its sign
  // bit inverted, and the row of increments also holds the constant that undoes the inversions.
  // The eleven rows go through five carry-save levels.
  function automatic logic [91:0] booth(input logic signed [21:0] a, input logic signed [19:0] b, input logic negate);
    logic [20:0] digits;
    logic [45:0] rows [11];
    logic [22:0] magnitude;
    logic [22:0] partial;
    logic        one;
    logic        two;
    logic        minus;
    logic [91:0] level1_a;
    logic [91:0] level1_b;
    logic [91:0] level1_c;
    logic [91:0] level2_a;
    logic [91:0] level2_b;
    logic [91:0] level3_a;
    logic [91:0] level3_b;
    logic [91:0] level4;
    digits = {b, 1'b0};
    rows[10] = '0;
    for (int i = 0; i < 10; i++) begin
      rows[10] = rows[10] - (46'd1 << (22 + 2 * i));
    end
    for (int i = 0; i < 10; i++) begin
      one = digits[2*i+1] ^ digits[2*i];
      two = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
      minus = digits[2*i+2] ^ negate;
      magnitude = ({a[21], a} & {23{one}}) | ({a, 1'b0} & {23{two}});
      partial = magnitude ^ {23{minus}};
      rows[i] = 46'({~partial[22], partial[21:0]}) << (2 * i);
      rows[10][2*i] = minus;
    end
    level1_a = compress(rows[0], rows[1], rows[2]);
    level1_b = compress(rows[3], rows[4], rows[5]);
    level1_c = compress(rows[6], rows[7], rows[8]);
    level2_a = compress(level1_a[45:0], level1_a[91:46], level1_b[45:0]);
    level2_b = compress(level1_b[91:46], level1_c[45:0], level1_c[91:46]);
    level3_a = compress(level2_a[45:0], level2_a[91:46], level2_b[45:0]);
    level3_b = compress(level2_b[91:46], rows[9], rows[10]);
    level4 = compress(level3_a[45:0], level3_a[91:46], level3_b[45:0]);
    booth = compress(level4[45:0], level4[91:46], level3_b[91:46]);
  endfunction

  // Five terms through three carry-save levels. The base enters last, since its preload select
  // arrives later than the registered products.
  function automatic logic [91:0] compress5(input logic [45:0] t0, input logic [45:0] t1, input logic [45:0] t2,
                                            input logic [45:0] t3, input logic [45:0] base);
    logic [91:0] level1;
    logic [91:0] level2;
    level1 = compress(t0, t1, t2);
    level2 = compress(level1[45:0], level1[91:46], t3);
    compress5 = compress(level2[45:0], level2[91:46], base);
  endfunction

  clock_gate u_gate_prod (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_prod)
  );

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_acc)
  );

  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (issue | sum_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_ctrl)
  );

  // Stage 1: products in carry-save form
  assign {prod1_carry, prod1_sum} = booth(a1, b1, p1_negate);
  assign {prod2_carry, prod2_sum} = booth(a2, b2, p2_negate);

  always_ff @(posedge gclk_prod) begin
    p1_sum <= prod1_sum;
    p1_carry <= prod1_carry;
    p2_sum <= prod2_sum;
    p2_carry <= prod2_carry;
    route1_im <= p1_to_im;
    route2_im <= p2_to_im;
    sum_first <= first;
    sum_last <= last;
  end

  always_ff @(posedge gclk_ctrl) begin
    if (!srst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= issue;
    end
  end

  // Stage 2: both products into the accumulator or its preload. The caller's preload is zero
  // unless the operation is a first one, so the base is an AND-OR.
  assign mask1_re = {46{~route1_im}};
  assign mask1_im = {46{route1_im}};
  assign mask2_re = {46{~route2_im}};
  assign mask2_im = {46{route2_im}};
  assign base_re = preload_re | (acc_re & {46{!sum_first}});
  assign base_im = preload_im | (acc_im & {46{!sum_first}});

  assign total_re = compress5(p1_sum & mask1_re, p1_carry & mask1_re, p2_sum & mask2_re, p2_carry & mask2_re, base_re);
  assign total_im = compress5(p1_sum & mask1_im, p1_carry & mask1_im, p2_sum & mask2_im, p2_carry & mask2_im, base_im);

  // Carry-select adders with saturation per upper half
  for (genvar c = 0; c < 2; c++) begin : g_part
    logic [91:0] pair;
    logic [23:0] low;
    logic [22:0] high [2];
    logic [1:0]  overflow;
    logic [22:0] high_sum;
    logic        over;
    logic        negative;
    logic [45:0] value;
    logic [21:0] wide;
    logic [19:0] narrow;

    assign pair = (c == 0) ? total_re : total_im;
    assign low = {1'b0, pair[22:0]} + {1'b0, pair[68:46]};
    assign high[0] = pair[45:23] + pair[91:69];
    assign high[1] = pair[45:23] + pair[91:69] + 23'd1;

    // Overflow of both candidates ahead of the select: bits 45:33 not all equal
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign overflow[h] = !((&high[h][22:10]) || !(|high[h][22:10]));
    end

    assign high_sum = low[23] ? high[1] : high[0];
    assign over = low[23] ? overflow[1] : overflow[0];
    assign negative = high_sum[22];
    assign value = {high_sum, low[22:0]};
    assign wide = over ? {negative, {21{!negative}}} : value[33:12];
    assign narrow = over ? {negative, {19{!negative}}} : value[33:14];

    // Score clamp to 64 .. 2^19 - 1, its flags also taken from both candidates
    if (c == 0) begin : g_re
      logic [1:0] zero;
      logic [1:0] big;
      logic       below;
      logic       above;

      for (genvar h = 0; h < 2; h++) begin : g_clamp
        assign zero[h] = !(|high[h]);
        assign big[h] = !high[h][22] && (|high[h][21:8]);
      end

      assign below = negative || ((low[23] ? zero[1] : zero[0]) && !(|low[22:18]));
      assign above = low[23] ? big[1] : big[0];
      assign acc_re_next = value;
      assign wide_re = wide;
      assign narrow_re = narrow;
      assign score = below ? 19'd64 : above ? 19'h7FFFF : value[30:12];
    end else begin : g_im
      assign acc_im_next = value;
      assign wide_im = wide;
      assign narrow_im = narrow;
    end
  end

  always_ff @(posedge gclk_acc) begin
    acc_re <= acc_re_next;
    acc_im <= acc_im_next;
  end

endmodule
