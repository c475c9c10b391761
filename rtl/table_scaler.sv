// Scales one table component to x = sat20(T * rho_nu >>> sh) in two stages and the caller's register.
// A mirrored entry's imaginary part comes out as sat(-x): we form ceil(-P / 2^sh) as
// floor((2^sh - 1 - P) / 2^sh) in the adder, so no second carry chain is needed.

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
  logic signed [32:0] prod_high;
  logic [31:0] prod_low;

  logic        sum_valid;
  logic        sum_negate;
  logic [3:0]  sum_tag;
  logic signed [49:0] sum;

  logic signed [49:0] high_term;
  logic signed [49:0] low_term;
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

  // Two carry-save levels and a carry-select adder keep the carry chains at 25 bits
  function automatic logic [99:0] compress(input logic [49:0] x, input logic [49:0] y, input logic [49:0] z);
    logic [49:0] bit_sum;
    logic [49:0] carry;
    bit_sum = x ^ y ^ z;
    carry = {(x[48:0] & y[48:0]) | (x[48:0] & z[48:0]) | (y[48:0] & z[48:0]), 1'b0};
    compress = {carry, bit_sum};
  endfunction

  function automatic logic [49:0] sum4(input logic [49:0] t0, input logic [49:0] t1, input logic [49:0] t2,
                                       input logic [49:0] t3);
    logic [99:0] level1;
    logic [99:0] level2;
    logic [25:0] low;
    logic [24:0] high_plain;
    logic [24:0] high_carry;
    level1 = compress(t0, t1, t2);
    level2 = compress(level1[49:0], level1[99:50], t3);
    low = {1'b0, level2[24:0]} + {1'b0, level2[74:50]};
    high_plain = level2[49:25] + level2[99:75];
    high_carry = level2[49:25] + level2[99:75] + 25'd1;
    sum4 = {low[25] ? high_carry : high_plain, low[24:0]};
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

  // Stage 1: two 16x16 products
  always_ff @(posedge gclk_mul) begin
    prod_high <= $signed(in_value[31:16]) * $signed({1'b0, rho});
    prod_low <= in_value[15:0] * rho;
    mul_negate <= in_negate;
    mul_tag <= in_tag;
  end

  // Stage 2: P, or 2^sh - 1 - P for a mirrored imaginary part
  assign high_term = {prod_high[32], prod_high, 16'd0};
  assign low_term = {18'd0, prod_low};
  assign sum_next = sum4(high_term ^ {50{mul_negate}}, low_term ^ {50{mul_negate}},
                        mul_negate ? rounding : 50'd0, {48'd0, mul_negate, 1'b0});

  always_ff @(posedge gclk_sum) begin
    sum <= sum_next;
    sum_negate <= mul_negate;
    sum_tag <= mul_tag;
  end

  // Stage 3: shift and saturate
  assign extended = {sum, 20'd0};
  assign shifted = extended >>> right_amount;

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
