// Exact reciprocal y = floor(2^26 / s) by radix-4 restoring division, two digits a cycle.
// The caller loads s normalized to d = s << (18 - e) with e the leading-one position, and
// shift = e - 6. y is the first 20 - shift bits of floor(2^38 / d), so the division stops early
// for large s and finishes within five cycles. Each digit compares against d, 2d and 3d at once.

module reciprocal (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [18:0] d_in,
  input  logic [3:0]  shift_in,
  output logic        finish,
  output logic [20:0] quotient
);

  logic        gclk;
  logic        busy;
  logic [18:0] divisor;
  logic [20:0] divisor3;
  logic [20:0] divisor3_next;
  logic [20:1] divisor3_high;
  logic [18:0] remainder;
  logic [19:0] partial;
  logic [4:0]  remaining;
  logic        power_of_two;
  logic [3:0]  shift;

  logic [20:0] first_digit;
  logic [20:0] second_digit;
  logic [3:0]  bits;
  logic [19:0] next_partial;
  logic [20:0] exact_power;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | busy),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk)
  );

  // x - y split at bit 11, so two digits in a cycle see four 11-bit carry chains, not two 22-bit
  function automatic logic [21:0] difference(input logic [21:0] x, input logic [21:0] y);
    logic [11:0] low;
    logic [10:0] high_plain;
    logic [10:0] high_borrow;
    low = {1'b0, x[10:0]} - {1'b0, y[10:0]};
    high_plain = x[21:11] - y[21:11];
    high_borrow = x[21:11] - y[21:11] - 11'd1;
    difference = {low[11] ? high_borrow : high_plain, low[10:0]};
  endfunction

  // One radix-4 digit: the digit in [20:19], the new remainder below
  function automatic logic [20:0] digit(input logic [18:0] rem, input logic [18:0] d,
                                        input logic [20:0] d3);
    logic [21:0] scaled;
    logic [21:0] less1;
    logic [21:0] less2;
    logic [21:0] less3;
    scaled = {1'b0, rem, 2'b00};
    less1 = difference(scaled, {3'b000, d});
    less2 = difference(scaled, {2'b00, d, 1'b0});
    less3 = difference(scaled, {1'b0, d3});
    if (!less3[21]) begin
      digit = {2'd3, less3[18:0]};
    end else if (!less2[21]) begin
      digit = {2'd2, less2[18:0]};
    end else if (!less1[21]) begin
      digit = {2'd1, less1[18:0]};
    end else begin
      digit = {2'd0, scaled[18:0]};
    end
  endfunction

  // 3d ends in the divisor's own bit 0, so only the bits above it are stored.
  assign divisor3_next = {2'b00, d_in} + {1'b0, d_in, 1'b0};
  assign divisor3 = {divisor3_high, divisor[0]};

  assign first_digit = digit(remainder, divisor, divisor3);
  assign second_digit = digit(first_digit[18:0], divisor, divisor3);
  assign bits = {first_digit[20:19], second_digit[20:19]};

  // Keep only the bits still needed
  always_comb begin
    case (remaining)
      5'd1: next_partial = {partial[18:0], bits[3]};
      5'd2: next_partial = {partial[17:0], bits[3:2]};
      5'd3: next_partial = {partial[16:0], bits[3:1]};
      default: next_partial = {partial[15:0], bits};
    endcase
  end

  // s = 2^e gives 2^(20 - shift), one past the largest restoring quotient
  assign exact_power = 21'd1 << (5'd20 - {1'b0, shift});
  assign finish = busy && (remaining <= 5'd4);
  assign quotient = power_of_two ? exact_power : {1'b0, next_partial};

  always_ff @(posedge gclk) begin
    if (!srst_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Starting from 2^18, the first digit's top bit is q19, which is always set
  always_ff @(posedge gclk) begin
    if (load) begin
      divisor <= d_in;
      divisor3_high <= divisor3_next[20:1];
      remainder <= 19'h40000;
      partial <= 20'd0;
      remaining <= 5'd20 - {1'b0, shift_in};
      power_of_two <= (d_in == 19'h40000);
      shift <= shift_in;
    end else if (busy) begin
      remainder <= second_digit[18:0];
      partial <= next_partial;
      remaining <= remaining - 5'd4;
    end
  end

endmodule
