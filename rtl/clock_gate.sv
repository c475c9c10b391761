// Integrated clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_open,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | force_open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
