// Exact reciprocal y = floor(2^26 / s) by restoring division, four quotient bits a cycle.
// The caller loads s normalized to d = s << (18 - e) with e the leading-one position, and
// shift = e - 6. y is the first 20 - shift bits of floor(2^38 / d), so the division simply
// stops early for large s and finishes within five cycles.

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

  logic        busy;
  logic [18:0] divisor;
  logic [19:0] remainder;
  logic [19:0] partial;
  logic [4:0]  remaining;
  logic        power_of_two;
  logic [3:0]  shift;
  logic        gclk;

  logic [19:0] rem_step [5];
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

  // Four restoring steps
  assign rem_step[0] = remainder;
  for (genvar i = 0; i < 4; i++) begin : g_step
    logic [20:0] doubled;
    logic [20:0] trial;
    assign doubled = {rem_step[i], 1'b0};
    assign trial = doubled - {2'b00, divisor};
    assign bits[3-i] = ~trial[20];
    assign rem_step[i+1] = trial[20] ? doubled[19:0] : trial[19:0];
  end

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

  always_ff @(posedge gclk) begin
    if (load) begin
      divisor <= d_in;
      remainder <= 20'h40000;
      partial <= 20'd0;
      remaining <= 5'd20 - {1'b0, shift_in};
      power_of_two <= (d_in == 19'h40000);
      shift <= shift_in;
    end else if (busy) begin
      remainder <= rem_step[4];
      partial <= next_partial;
      remaining <= remaining - 5'd4;
    end
  end

endmodule
