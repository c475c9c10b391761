// Scales one table component to x = sat20(T * rho_nu >>> sh) in three stages and the caller's register.
// A mirrored entry's imaginary part comes out as sat(-x): we form ceil(-P / 2^sh) as
// floor((2^sh - 1 - P) / 2^sh), with -P from the Booth digits and 2^sh - 1 as one more row.

module table_scaler (
  input  logic               clk,
  input  logic               srst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [31:0]        in_value,
  input  logic               in_negate,
  input  logic [3:0]         in_tag,
  input  logic [15:0]        rho,
  input  logic               sh_load,
  input  logic signed [7:0]  sh,
  output logic               out_valid,
  output logic [19:0]        out_value,
  output logic [3:0]         out_tag
);

  localparam logic signed [19:0] MAX20 = 20'sh7FFFF;
  localparam logic signed [19:0] MIN20 = -20'sh80000;

  logic        gclk_shift;
  logic        gclk_mul;
  logic        gclk_sum;
  logic        gclk_ctrl;

  logic        mul_valid;
  logic        mul_negate;
  logic [3:0]  mul_tag;
  logic [49:0] prod_sum;
  logic [49:0] prod_carry;
  logic [49:0] mul_sum;
  logic [49:0] mul_carry;

  logic        sum_valid;
  logic        sum_negate;
  logic [3:0]  sum_tag;
  logic signed [49:0] sum;

  logic [49:0] rounding;
  logic [49:0] sum_next;

  logic signed [7:0]  sh_clamped;
  logic signed [7:0]  overflow_bit;
  logic [49:0] rounding_next;
  logic [48:0] at_or_above_next;
  logic [6:0]  right_amount;
  logic        always_overflow;
  logic signed [69:0] extended;
  logic signed [69:0] shifted;
  logic [48:0] differs;
  logic [48:0] at_or_above;
  logic        overflow;
  logic signed [19:0] lower_bound;
  logic signed [19:0] scaled;

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (sh_load),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_shift)
  );

  clock_gate u_gate_mul (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_mul)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (mul_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_sum)
  );

  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (in_valid | mul_valid | sum_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_ctrl)
  );

  function automatic logic [99:0] compress(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
    logic [49:0] bit_sum;
    logic [49:0] carry;
    bit_sum = x ^ y ^ z;
    carry = {(x[48:0] & y[48:0]) | (x[48:0] & z[48:0]) | (y[48:0] & z[48:0]), 1'b0};
    compress = {carry, bit_sum};
  endfunction

  // T * rho, or extra - T * rho with negate, as a carry-save pair modulo 2^50. rho is unsigned,
  // so it takes nine radix-4 Booth digits. Negation flips the sign of every digit. Each digit row
  // keeps 33 bits with its sign bit inverted, and the row of increments also holds the constant
  // that undoes the inversions. The eleven rows go through five carry-save levels.
  function automatic logic [99:0] booth(input logic [31:0] t, input logic [15:0] r, input logic negate,
                                        input logic [49:0] extra);
    logic [18:0] digits;
    logic [49:0] rows [11];
    logic [32:0] magnitude;
    logic [32:0] partial;
    logic        one;
    logic        two;
    logic        minus;
    logic [99:0] level1_a;
    logic [99:0] level1_b;
    logic [99:0] level1_c;
    logic [99:0] level2_a;
    logic [99:0] level2_b;
    logic [99:0] level3_a;
    logic [99:0] level3_b;
    logic [99:0] level4;
    digits = {2'b00, r, 1'b0};
    rows[9] = '0;
    rows[10] = extra;
    for (int i = 0; i < 9; i++) begin
      rows[9] = rows[9] - (50'd1 << (32 + 2 * i));
    end
    for (int i = 0; i < 9; i++) begin
      one = digits[2*i+1] ^ digits[2*i];
      two = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
      minus = digits[2*i+2] ^ negate;
      magnitude = ({t[31], t} & {33{one}}) | ({t, 1'b0} & {33{two}});
      partial = magnitude ^ {33{minus}};
      rows[i] = 50'({~partial[32], partial[31:0]}) << (2 * i);
      rows[9][2*i] = minus;
    end
    level1_a = compress(rows[0], rows[1], rows[2]);
    level1_b = compress(rows[3], rows[4], rows[5]);
    level1_c = compress(rows[6], rows[7], rows[8]);
    level2_a = compress(level1_a[49:0], level1_a[99:50], level1_b[49:0]);
    level2_b = compress(level1_b[99:50], level1_c[49:0], level1_c[99:50]);
    level3_a = compress(level2_a[49:0], level2_a[99:50], level2_b[49:0]);
    level3_b = compress(level2_b[99:50], rows[9], rows[10]);
    level4 = compress(level3_a[49:0], level3_a[99:50], level3_b[49:0]);
    booth = compress(level4[49:0], level4[99:50], level3_b[99:50]);
  endfunction

  // Carry-select adder, so the carry chains are 25 bits
  function automatic logic [49:0] sum2(input logic [49:0] x, input logic [49:0] y);
    logic [25:0] low;
    logic [24:0] high_plain;
    logic [24:0] high_carry;
    low = {1'b0, x[24:0]} + {1'b0, y[24:0]};
    high_plain = x[49:25] + y[49:25];
    high_carry = x[49:25] + y[49:25] + 25'd1;
    sum2 = {low[25] ? high_carry : high_plain, low[24:0]};
  endfunction

  // Shift constants of the search, taken once after sh is loaded. Shifts beyond -20 or 48
  // change no result. A bit at or above 19 + sh that differs from the sign saturates.
  assign sh_clamped = (sh < -8'sd20) ? -8'sd20 : (sh > 8'sd48) ? 8'sd48 : sh;
  assign overflow_bit = sh_clamped + 8'sd19;
  for (genvar i = 0; i < 50; i++) begin : g_round
    assign rounding_next[i] = (sh_clamped > $signed(8'(i)));
  end
  for (genvar i = 0; i < 49; i++) begin : g_limit
    assign at_or_above_next[i] = ($signed(8'(i)) >= overflow_bit);
  end

  always_ff @(posedge gclk_shift) begin
    rounding <= rounding_next;
    at_or_above <= at_or_above_next;
    right_amount <= 7'(sh_clamped + 8'sd20);
    always_overflow <= (overflow_bit < 0);
  end

  // Stage 1: P, or 2^sh - 1 - P for a mirrored imaginary part, in carry-save form
  assign {prod_carry, prod_sum} = booth(in_value, rho, in_negate, in_negate ? rounding : 50'd0);

  always_ff @(posedge gclk_mul) begin
    mul_sum <= prod_sum;
    mul_carry <= prod_carry;
    mul_negate <= in_negate;
    mul_tag <= in_tag;
  end

  // Stage 2: carry-propagate add
  assign sum_next = sum2(mul_sum, mul_carry);

  always_ff @(posedge gclk_sum) begin
    sum <= sum_next;
    sum_negate <= mul_negate;
    sum_tag <= mul_tag;
  end

  // Stage 3: shift and saturate
  assign extended = {sum, 20'd0};
  // Largest step first, so each later step only carries the bits that reach the result
  always_comb begin
    shifted = extended;
    for (int k = 6; k >= 0; k--) begin
      if (right_amount[k]) begin
        shifted = shifted >>> (1 << k);
      end
    end
  end

  assign differs = sum[48:0] ^ {49{sum[49]}};
  assign overflow = always_overflow ? (sum != 50'd0) : |(differs & at_or_above);
  assign lower_bound = sum_negate ? MIN20 + 20'sd1 : MIN20;

  always_comb begin
    if (overflow) begin
      scaled = sum[49] ? lower_bound : MAX20;
    end else if (shifted[19:0] == MIN20) begin
      scaled = lower_bound;
    end else begin
      scaled = shifted[19:0];
    end
  end

  always_ff @(posedge gclk_ctrl) begin
    if (!srst_n) begin
      mul_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      mul_valid <= in_valid;
      sum_valid <= mul_valid;
    end
  end

  // The caller registers the result
  assign out_valid = sum_valid;
  assign out_value = scaled;
  assign out_tag = sum_tag;

endmodule
