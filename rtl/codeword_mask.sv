// Codewords that contain layer 1, as sets of candidate columns, and the initial mask of a rank

module codeword_mask (
  input  logic [3:0]   n1,
  input  logic [1:0]   n2,
  input  logic [2:0]   rank,
  input  logic         sigma,
  output logic [7:0]   init_mask,
  output logic [127:0] members
);

  logic       rank34;
  logic       two_roles;
  logic [2:0] k1 [4];
  logic       k2 [4];
  logic       k_valid [4];
  logic [3:0] col_plus_0 [4];
  logic [3:0] col_plus_1 [4];
  logic [3:0] col_minus_0 [4];
  logic [3:0] col_minus_1 [4];

  assign rank34 = (rank != 3'd2);
  assign two_roles = (rank == 3'd4) || ((rank == 3'd3) && !sigma);

  function automatic logic [15:0] one_hot(input logic [3:0] j);
    one_hot = 16'd1 << j;
  endfunction

  // Candidate column of group beam offset (a, c) and co-phase s
  function automatic logic [3:0] column(input logic [2:0] a, input logic c, input logic s,
                                        input logic [1:0] n2_cfg);
    column = (n2_cfg == 2'd2) ? {a[1:0], c, s} : {a, s};
  endfunction

  for (genvar t = 0; t < 4; t++) begin : g_word
    logic [3:0] a_plus;
    logic [3:0] a_minus;
    logic       c_wrap;

    codeword_offset u_offset (
      .n1     (n1),
      .n2     (n2),
      .rank34 (rank34),
      .t      (t[1:0]),
      .k1     (k1[t]),
      .k2     (k2[t]),
      .valid  (k_valid[t])
    );

    // Offsets taken modulo (N1, N2); -k2 mod 2 equals k2
    assign a_plus = {1'b0, k1[t]} & (n1 - 4'd1);
    assign a_minus = (n1 - {1'b0, k1[t]}) & (n1 - 4'd1);
    assign c_wrap = k2[t] && (n2 == 2'd2);
    assign col_plus_0[t] = column(a_plus[2:0], c_wrap, 1'b0, n2);
    assign col_plus_1[t] = column(a_plus[2:0], c_wrap, 1'b1, n2);
    assign col_minus_0[t] = column(a_minus[2:0], c_wrap, 1'b0, n2);
    assign col_minus_1[t] = column(a_minus[2:0], c_wrap, 1'b1, n2);

    always_comb begin
      members[16*t +: 16] = 16'd0;
      members[16*(t+4) +: 16] = 16'd0;
      case (rank)
        3'd2: begin
          members[16*t +: 16] = one_hot(4'd0) | one_hot(sigma ? col_minus_1[t] : col_plus_1[t]);
        end
        3'd3: begin
          if (!sigma) begin
            members[16*t +: 16] = one_hot(4'd0) | one_hot(col_plus_0[t]) | one_hot(4'd1);
            members[16*(t+4) +: 16] = one_hot(4'd0) | one_hot(col_minus_0[t]) | one_hot(col_minus_1[t]);
          end else begin
            members[16*t +: 16] = one_hot(4'd0) | one_hot(4'd1) | one_hot(col_plus_1[t]);
          end
        end
        default: begin
          members[16*t +: 16] = one_hot(4'd0) | one_hot(col_plus_0[t]) | one_hot(4'd1) | one_hot(col_plus_1[t]);
          members[16*(t+4) +: 16] = one_hot(4'd0) | one_hot(col_minus_0[t]) | one_hot(col_minus_1[t]) | one_hot(4'd1);
        end
      endcase
    end

    assign init_mask[t] = k_valid[t];
    assign init_mask[t+4] = k_valid[t] && two_roles;
  end

endmodule
