// One multiply-accumulate lane of the layer update: two 22x20 products a cycle, each a radix-4
// Booth array reduced to carry-save form, added with their signs into a complex accumulator in
// the next cycle. acc_re_next and acc_im_next are the sums of that second stage, so the caller can
// saturate a finished result and register it in the same cycle as the accumulator.

module layer_mac_lane (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               first,
  input  logic               last,
  input  logic [3:0]         target,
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
  output logic [3:0]         sum_target,
  output logic [45:0]        acc_re_next,
  output logic [45:0]        acc_im_next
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

  // Five terms through three carry-save levels, then a carry-select adder, so the stage holds
  // two 23-bit carry chains side by side and the caller still has time to saturate.
  function automatic logic [45:0] sum5(input logic [45:0] t0, input logic [45:0] t1, input logic [45:0] t2,
                                       input logic [45:0] t3, input logic [45:0] t4);
    logic [91:0] level1;
    logic [91:0] level2;
    logic [91:0] level3;
    logic [23:0] low;
    logic [22:0] high_plain;
    logic [22:0] high_carry;
    level1 = compress(t0, t1, t2);
    level2 = compress(level1[45:0], level1[91:46], t3);
    level3 = compress(level2[45:0], level2[91:46], t4);
    low = {1'b0, level3[22:0]} + {1'b0, level3[68:46]};
    high_plain = level3[45:23] + level3[91:69];
    high_carry = level3[45:23] + level3[91:69] + 23'd1;
    sum5 = {low[23] ? high_carry : high_plain, low[22:0]};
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
    sum_target <= target;
  end

  always_ff @(posedge gclk_ctrl) begin
    if (!srst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= issue;
    end
  end

  // Stage 2: both products into the accumulator or its preload
  assign mask1_re = {46{~route1_im}};
  assign mask1_im = {46{route1_im}};
  assign mask2_re = {46{~route2_im}};
  assign mask2_im = {46{route2_im}};
  assign base_re = sum_first ? preload_re : acc_re;
  assign base_im = sum_first ? preload_im : acc_im;

  assign acc_re_next = sum5(base_re, p1_sum & mask1_re, p1_carry & mask1_re, p2_sum & mask2_re, p2_carry & mask2_re);
  assign acc_im_next = sum5(base_im, p1_sum & mask1_im, p1_carry & mask1_im, p2_sum & mask2_im, p2_carry & mask2_im);

  always_ff @(posedge gclk_acc) begin
    acc_re <= acc_re_next;
    acc_im <= acc_im_next;
  end

endmodule
