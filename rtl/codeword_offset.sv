// Beam offset k of codeword index i1,3 = t, in units of (O1, O2)

module codeword_offset (
  input  logic [3:0] n1,
  input  logic [1:0] n2,
  input  logic       rank34,
  input  logic [1:0] t,
  output logic [2:0] k1,
  output logic       k2,
  output logic       valid
);

  always_comb begin
    k1 = 3'd0;
    k2 = 1'b0;
    valid = 1'b0;
    case ({rank34, n2, n1})

      // rank 2
      {1'b0, 2'd1, 4'd2}: begin
        k1 = {2'b00, t[0]};
        valid = (t[1] == 1'b0);
      end
      {1'b0, 2'd1, 4'd4}, {1'b0, 2'd1, 4'd8}: begin
        k1 = {1'b0, t};
        valid = 1'b1;
      end
      {1'b0, 2'd2, 4'd2}: begin
        k1 = {2'b00, t[0]};
        k2 = t[1];
        valid = 1'b1;
      end
      {1'b0, 2'd2, 4'd4}: begin
        k1 = (t == 2'd3) ? 3'd2 : {2'b00, t[0]};
        k2 = (t == 2'd2);
        valid = 1'b1;
      end

      // ranks 3 and 4
      {1'b1, 2'd1, 4'd2}: begin
        k1 = 3'd1;
        valid = (t == 2'd0);
      end
      {1'b1, 2'd1, 4'd4}: begin
        k1 = {1'b0, t} + 3'd1;
        valid = (t != 2'd3);
      end
      {1'b1, 2'd1, 4'd8}: begin
        k1 = {1'b0, t} + 3'd1;
        valid = 1'b1;
      end
      {1'b1, 2'd2, 4'd2}: begin
        k1 = {2'b00, ~t[0]};
        k2 = (t != 2'd0);
        valid = (t != 2'd3);
      end
      {1'b1, 2'd2, 4'd4}: begin
        k1 = (t == 2'd3) ? 3'd2 : {2'b00, ~t[0]};
        k2 = (t == 2'd1) || (t == 2'd2);
        valid = 1'b1;
      end

      default: begin
        valid = 1'b0;
      end
    endcase
  end

endmodule
