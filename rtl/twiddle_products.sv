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
  logic signed [19:0] a3;
  logic signed [19:0] a5;
  logic signed [19:0] a7;
  logic signed [19:0] a9;
  logic signed [19:0] a15;
  logic signed [19:0] b3;
  logic signed [19:0] b5;
  logic signed [19:0] b7;
  logic signed [19:0] b9;
  logic signed [19:0] b15;
  logic               phase_b1;
  logic               mirror1;

  always_ff @(posedge gclk_multiple) begin
    a1 <= $signed(x_re);
    b1 <= $signed(x_im);
    a3 <= 20'($signed(x_re)) + 20'($signed({x_re, 1'b0}));
    a5 <= 20'($signed(x_re)) + 20'($signed({x_re, 2'b0}));
    a7 <= 20'($signed({x_re, 3'b0})) - 20'($signed(x_re));
    a9 <= 20'($signed({x_re, 3'b0})) + 20'($signed(x_re));
    a15 <= 20'($signed({x_re, 4'b0})) - 20'($signed(x_re));
    b3 <= 20'($signed(x_im)) + 20'($signed({x_im, 1'b0}));
    b5 <= 20'($signed(x_im)) + 20'($signed({x_im, 2'b0}));
    b7 <= 20'($signed({x_im, 3'b0})) - 20'($signed(x_im));
    b9 <= 20'($signed({x_im, 3'b0})) + 20'($signed(x_im));
    b15 <= 20'($signed({x_im, 4'b0})) - 20'($signed(x_im));
    phase_b1 <= phase_b;
    mirror1 <= mirror;
  end

  // Twiddle constants, 473 196 362 in phase A and 502 100 426 284 in phase B

  logic signed [25:0] ka [4];
  logic signed [25:0] kb [4];
  logic signed [15:0] a2;
  logic signed [15:0] b2;
  logic               phase_b2;
  logic               mirror2;

  always_ff @(posedge gclk_constant) begin
    ka[0] <= phase_b1 ? ((26'(a1) <<< 9) - (26'(a5) <<< 1)) : ((26'(a15) <<< 5) - 26'(a7));
    kb[0] <= phase_b1 ? ((26'(b1) <<< 9) - (26'(b5) <<< 1)) : ((26'(b15) <<< 5) - 26'(b7));
    ka[1] <= (phase_b1 ? (26'(a3) <<< 5) : (26'(a3) <<< 6)) + (26'(a1) <<< 2);
    kb[1] <= (phase_b1 ? (26'(b3) <<< 5) : (26'(b3) <<< 6)) + (26'(b1) <<< 2);
    ka[2] <= (26'(a3) <<< 7) + (phase_b1 ? (26'(a5) <<< 1) : (26'(a1) <<< 1))
             + (phase_b1 ? (26'(a1) <<< 5) : -(26'(a3) <<< 3));
    kb[2] <= (26'(b3) <<< 7) + (phase_b1 ? (26'(b5) <<< 1) : (26'(b1) <<< 1))
             + (phase_b1 ? (26'(b1) <<< 5) : -(26'(b3) <<< 3));
    ka[3] <= (26'(a9) <<< 5) - (26'(a1) <<< 2);
    kb[3] <= (26'(b9) <<< 5) - (26'(b1) <<< 2);
    a2 <= a1;
    b2 <= mirror1 ? -b1 : b1;
    phase_b2 <= phase_b1;
    mirror2 <= mirror1;
  end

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
        slots[36*s + 17 +: 17] <= 17'(b2);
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
