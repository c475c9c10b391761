// Reset synchronizer, asynchronous assert and synchronous release

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic srst_n
);

  logic q1;
  logic q2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      q1 <= 1'b0;
      q2 <= 1'b0;
    end else begin
      q1 <= 1'b1;
      q2 <= q1;
    end
  end

  // Scan test drives the reset straight from the pin.
  assign srst_n = test_mode ? arst_n : q2;

endmodule
