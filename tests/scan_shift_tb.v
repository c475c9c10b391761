// Scan shift of the stitched netlist: random bits into every chain, scan_out after each edge
`timescale 1ns/1ps

module scan_shift_tb;

  reg         clk = 1'b0;
  reg  [16:0] scan_in = 17'h0;
  wire [16:0] scan_out;
  wire [31:0] apb_rdata;
  wire [63:0] rpt_data;
  wire        est_ready;
  wire        rpt_valid;
  wire        rpt_last;
  wire        apb_ready;
  wire        apb_slverr;
  wire        apb_irq;

  // Shift mode: both clocks from the tester at 10 ns, resets held inactive
  lacquer_pmi dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .est_valid  (1'b0),
    .est_ready  (est_ready),
    .est_data   (128'h0),
    .est_last   (1'b0),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b0),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .apb_addr   (12'h0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'h0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  // Line n gives the bits taken at edge n and scan_out after it. Random bits
  // lead and zeros follow, so that only the leading bits and the front of
  // known values toggle cells on their way through the chains.
  integer cycles;
  integer burst;
  integer seed;
  integer n;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100;
    if (!$value$plusargs("burst=%d", burst)) burst = 32;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    scan_in = $random(seed);
    for (n = 0; n < cycles; n = n + 1) begin
      @(posedge clk);
      #2;
      $display("SHIFT %0d %b %b", n, scan_in, scan_out);
      scan_in = n + 1 < burst ? $random(seed) : 17'h0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
