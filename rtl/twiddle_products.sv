// Twiddle products of one normalized Gram entry, shared by every lane.
// We form x * w_r exactly for every residue r a lane may need and send floor(x * w_r >>> 9) per
// component with a flag for nonzero dropped bits, so a lane finishes rot(x, 8q + r) with a swap, an
// inversion and a carry-in. Phase A carries r = 0, 2, 4, 6 and phase B r = 7, 1, 3, 5.

module twiddle_products (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         multiple_load,
  input  logic         constant_load,
  input  logic         slot_load,
  input  logic         phase_b,
  input  logic         mirror,
  input  logic [15:0]  x_re,
  input  logic [15:0]  x_im,
  output logic [143:0] slots
);

  logic gclk_multiple;
  logic gclk_constant;
  logic gclk_slot;

  clock_gate u_gate_multiple (
    .clk         (clk),
    .enable      (multiple_load),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_multiple)
  );

  clock_gate u_gate_constant (
    .clk         (clk),
    .enable      (constant_load),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_constant)
  );

  clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_slot)
  );

  // Small multiples

  logic signed [15:0] a1;
  logic signed [15:0] b1;
  logic signed [17:0] a3;
  logic signed [18:0] a5;
  logic signed [17:0] b3;
  logic signed [18:0] b5;
  logic signed [17:0] triple_re;
  logic signed [18:0] quintuple_re;
  logic signed [17:0] triple_im;
  logic signed [18:0] quintuple_im;
  logic [15:0]        a3_middle;
  logic [15:0]        a5_middle;
  logic [15:0]        b3_middle;
  logic [15:0]        b5_middle;
  logic               phase_b1;
  logic               mirror1;

  assign triple_re = 18'($signed(x_re)) + 18'($signed({x_re, 1'b0}));
  assign quintuple_re = 19'($signed(x_re)) + 19'($signed({x_re, 2'b0}));
  assign triple_im = 18'($signed(x_im)) + 18'($signed({x_im, 1'b0}));
  assign quintuple_im = 19'($signed(x_im)) + 19'($signed({x_im, 2'b0}));

  // 3x and 5x share their low bits and their sign with x, so only the bits between are stored.
  always_ff @(posedge gclk_multiple) begin
    a1 <= $signed(x_re);
    b1 <= $signed(x_im);
    a3_middle <= triple_re[16:1];
    a5_middle <= quintuple_re[17:2];
    b3_middle <= triple_im[16:1];
    b5_middle <= quintuple_im[17:2];
    phase_b1 <= phase_b;
    mirror1 <= mirror;
  end

  assign a3 = {a1[15], a3_middle, a1[0]};
  assign a5 = {a1[15], a5_middle, a1[1:0]};
  assign b3 = {b1[15], b3_middle, b1[0]};
  assign b5 = {b1[15], b5_middle, b1[1:0]};

  // Twiddle constants, 473 196 362 in phase A and 502 100 426 284 in phase B
  // 473 = 512 - 40 + 1, 502 = 512 - 10, 196 = 192 + 4, 100 = 96 + 4, 362 = 256 + 96 + 10,
  // 426 = 256 + 160 + 10 and 284 = 256 + 24 + 4, so a phase only moves shifts and never swaps an adder.

  typedef logic signed [24:0] coefficient_t;

  coefficient_t [3:0] ka;
  coefficient_t [3:0] kb;
  coefficient_t [3:0] ka_next;
  coefficient_t [3:0] kb_next;
  logic [23:0]        ka0_bits;
  logic [23:0]        kb0_bits;
  logic [17:0]        ka1_bits;
  logic [17:0]        kb1_bits;
  logic [20:0]        ka2_bits;
  logic [20:0]        kb2_bits;
  logic [20:0]        ka3_bits;
  logic [20:0]        kb3_bits;
  logic signed [15:0] a2;
  logic signed [15:0] b2;
  logic signed [15:0] b2_mirrored;
  logic               phase_b2;
  logic               mirror2;

  assign ka_next[0] = (25'(a1) <<< 9) - (phase_b1 ? (25'(a5) <<< 1) : (25'(a5) <<< 3)) + (phase_b1 ? 25'sd0 : 25'(a1));
  assign kb_next[0] = (25'(b1) <<< 9) - (phase_b1 ? (25'(b5) <<< 1) : (25'(b5) <<< 3)) + (phase_b1 ? 25'sd0 : 25'(b1));
  assign ka_next[1] = (phase_b1 ? (25'(a3) <<< 5) : (25'(a3) <<< 6)) + (25'(a1) <<< 2);
  assign kb_next[1] = (phase_b1 ? (25'(b3) <<< 5) : (25'(b3) <<< 6)) + (25'(b1) <<< 2);
  assign ka_next[2] = (25'(a1) <<< 8) + (phase_b1 ? (25'(a5) <<< 5) : (25'(a3) <<< 5)) + (25'(a5) <<< 1);
  assign kb_next[2] = (25'(b1) <<< 8) + (phase_b1 ? (25'(b5) <<< 5) : (25'(b3) <<< 5)) + (25'(b5) <<< 1);
  assign ka_next[3] = (25'(a1) <<< 8) + (25'(a3) <<< 3) + (25'(a1) <<< 2);
  assign kb_next[3] = (25'(b1) <<< 8) + (25'(b3) <<< 3) + (25'(b1) <<< 2);

  // Every product has the sign of x, and the low bits of all but 473x and 502x are zero or repeat
  // bits of x. Those bits come from a2 and b2 and only the rest is stored, since synthesis would
  // merge the copies. b2 therefore holds x itself, and the mirror negates it one stage later.
  always_ff @(posedge gclk_constant) begin
    ka0_bits <= ka_next[0][23:0];
    kb0_bits <= kb_next[0][23:0];
    ka1_bits <= ka_next[1][22:5];
    kb1_bits <= kb_next[1][22:5];
    ka2_bits <= ka_next[2][23:3];
    kb2_bits <= kb_next[2][23:3];
    ka3_bits <= ka_next[3][23:3];
    kb3_bits <= kb_next[3][23:3];
    a2 <= a1;
    b2 <= b1;
    phase_b2 <= phase_b1;
    mirror2 <= mirror1;
  end

  assign ka[0] = {a2[15], ka0_bits};
  assign kb[0] = {b2[15], kb0_bits};
  assign ka[1] = {{2{a2[15]}}, ka1_bits, a2[2:0], 2'b00};
  assign kb[1] = {{2{b2[15]}}, kb1_bits, b2[2:0], 2'b00};
  assign ka[2] = {a2[15], ka2_bits, a2[1:0], 1'b0};
  assign kb[2] = {b2[15], kb2_bits, b2[1:0], 1'b0};
  assign ka[3] = {a2[15], ka3_bits, a2[0], 2'b00};
  assign kb[3] = {b2[15], kb3_bits, b2[0], 2'b00};
  assign b2_mirrored = mirror2 ? -b2 : b2;

  // Complex products, re = A - B and im = C + D with the signs of B and D flipped for conj(x)

  logic signed [25:0] op_a [4];
  logic signed [25:0] op_b [4];
  logic signed [25:0] op_c [4];
  logic signed [25:0] op_d [4];
  logic signed [26:0] prod_re [4];
  logic signed [26:0] prod_im [4];

  always_comb begin
    // slot 0: P7 (phase B); phase A passes x itself
    op_a[0] = ka[1];
    op_b[0] = kb[0];
    op_c[0] = ka[0];
    op_d[0] = kb[1];

    // slot 1: P2 or P1
    op_a[1] = ka[0];
    op_b[1] = kb[1];
    op_c[1] = ka[1];
    op_d[1] = kb[0];

    // slot 2: P4 or P3
    op_a[2] = ka[2];
    op_b[2] = phase_b2 ? kb[3] : kb[2];
    op_c[2] = phase_b2 ? ka[3] : ka[2];
    op_d[2] = kb[2];

    // slot 3: P6 or P5
    op_a[3] = phase_b2 ? ka[3] : ka[1];
    op_b[3] = phase_b2 ? kb[2] : kb[0];
    op_c[3] = phase_b2 ? ka[2] : ka[0];
    op_d[3] = phase_b2 ? kb[3] : kb[1];

    for (int s = 0; s < 4; s++) begin
      prod_re[s] = 27'(op_a[s]) + (mirror2 ? 27'(op_b[s]) : ~27'(op_b[s])) + {26'd0, ~mirror2};
      prod_im[s] = 27'(op_c[s]) + (mirror2 ? ~27'(op_d[s]) : 27'(op_d[s])) + {26'd0, mirror2};
    end
  end

  // Floor and remainder flags, {nz_im, nz_re, im[16:0], re[16:0]} per slot

  always_ff @(posedge gclk_slot) begin
    for (int s = 0; s < 4; s++) begin
      if (s == 0 && !phase_b2) begin
        slots[36*s +: 17] <= 17'(a2);
        slots[36*s + 17 +: 17] <= 17'(b2_mirrored);
        slots[36*s + 34] <= 1'b0;
        slots[36*s + 35] <= 1'b0;
      end else begin
        slots[36*s +: 17] <= prod_re[s][25:9];
        slots[36*s + 17 +: 17] <= prod_im[s][25:9];
        slots[36*s + 34] <= |prod_re[s][8:0];
        slots[36*s + 35] <= |prod_im[s][8:0];
      end
    end
  end

endmodule
