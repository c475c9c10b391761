// One multiply-accumulate lane of the layer update: two 22x20 products a cycle, each split into
// two 22x10 arrays, added with their signs into a complex accumulator in the next cycle.
// acc_re_next and acc_im_next are the sums of that second stage, so the caller can saturate a
// finished result and register it in the same cycle as the accumulator.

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

  logic signed [31:0] prod1_high;
  logic signed [32:0] prod1_low;
  logic signed [31:0] prod2_high;
  logic signed [32:0] prod2_low;
  logic signed [31:0] p1_high;
  logic signed [32:0] p1_low;
  logic signed [31:0] p2_high;
  logic signed [32:0] p2_low;
  logic               route1_im;
  logic               route2_im;
  logic               negate1;
  logic               negate2;
  logic               sum_first;

  logic [45:0] acc_re;
  logic [45:0] acc_im;

  logic [45:0] term1_high;
  logic [45:0] term1_low;
  logic [45:0] term2_high;
  logic [45:0] term2_low;
  logic [45:0] mask1_re;
  logic [45:0] mask1_im;
  logic [45:0] mask2_re;
  logic [45:0] mask2_im;
  logic [45:0] base_re;
  logic [45:0] base_im;
  logic [2:0]  carry_re;
  logic [2:0]  carry_im;

  // Six terms through three carry-save levels, then a carry-select adder, so the stage holds
  // two 23-bit carry chains side by side and the caller still has time to saturate.
  function automatic logic [91:0] compress(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    logic [45:0] bit_sum;
    logic [45:0] carry;
    bit_sum = x ^ y ^ z;
    carry = {(x[44:0] & y[44:0]) | (x[44:0] & z[44:0]) | (y[44:0] & z[44:0]), 1'b0};
    compress = {carry, bit_sum};
  endfunction

  function automatic logic [45:0] sum6(input logic [45:0] t0, input logic [45:0] t1, input logic [45:0] t2,
                                       input logic [45:0] t3, input logic [45:0] t4, input logic [45:0] t5);
    logic [91:0] level1_a;
    logic [91:0] level1_b;
    logic [91:0] level2;
    logic [91:0] level3;
    logic [23:0] low;
    logic [22:0] high_plain;
    logic [22:0] high_carry;
    level1_a = compress(t0, t1, t2);
    level1_b = compress(t3, t4, t5);
    level2 = compress(level1_a[45:0], level1_a[91:46], level1_b[45:0]);
    level3 = compress(level2[45:0], level2[91:46], level1_b[91:46]);
    low = {1'b0, level3[22:0]} + {1'b0, level3[68:46]};
    high_plain = level3[45:23] + level3[91:69];
    high_carry = level3[45:23] + level3[91:69] + 23'd1;
    sum6 = {low[23] ? high_carry : high_plain, low[22:0]};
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

  // Stage 1: partial products, inverted here when subtracted so the sum stage has no XOR
  assign prod1_high = a1 * $signed(b1[19:10]);
  assign prod1_low = a1 * $signed({1'b0, b1[9:0]});
  assign prod2_high = a2 * $signed(b2[19:10]);
  assign prod2_low = a2 * $signed({1'b0, b2[9:0]});

  always_ff @(posedge gclk_prod) begin
    p1_high <= prod1_high ^ {32{p1_negate}};
    p1_low <= prod1_low ^ {33{p1_negate}};
    p2_high <= prod2_high ^ {32{p2_negate}};
    p2_low <= prod2_low ^ {33{p2_negate}};
    route1_im <= p1_to_im;
    route2_im <= p2_to_im;
    negate1 <= p1_negate;
    negate2 <= p2_negate;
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

  // Stage 2: signed sum into the accumulator; a negated product adds two for its two halves
  assign term1_high = {{4{p1_high[31]}}, p1_high, {10{negate1}}};
  assign term1_low = 46'(p1_low);
  assign term2_high = {{4{p2_high[31]}}, p2_high, {10{negate2}}};
  assign term2_low = 46'(p2_low);
  assign mask1_re = {46{~route1_im}};
  assign mask1_im = {46{route1_im}};
  assign mask2_re = {46{~route2_im}};
  assign mask2_im = {46{route2_im}};
  assign carry_re = {(negate1 & ~route1_im) & (negate2 & ~route2_im), (negate1 & ~route1_im) ^ (negate2 & ~route2_im), 1'b0};
  assign carry_im = {(negate1 & route1_im) & (negate2 & route2_im), (negate1 & route1_im) ^ (negate2 & route2_im), 1'b0};
  assign base_re = sum_first ? preload_re : acc_re;
  assign base_im = sum_first ? preload_im : acc_im;

  assign acc_re_next = sum6(base_re, term1_high & mask1_re, term1_low & mask1_re, term2_high & mask2_re,
                            term2_low & mask2_re, 46'(carry_re));
  assign acc_im_next = sum6(base_im, term1_high & mask1_im, term1_low & mask1_im, term2_high & mask2_im,
                            term2_low & mask2_im, 46'(carry_im));

  always_ff @(posedge gclk_acc) begin
    acc_re <= acc_re_next;
    acc_im <= acc_im_next;
  end

endmodule
