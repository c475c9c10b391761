// Four-state reset test of the gate-level netlist: control outputs after each reset order
`timescale 1ns/1ps

module reset_xsim_tb;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg  [11:0]  apb_addr = 12'h000;
  reg          apb_sel = 1'b0;
  reg          apb_enable = 1'b0;
  reg          apb_write = 1'b0;
  reg  [31:0]  apb_wdata = 32'h0;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         apb_irq;
  wire         est_ready;
  wire         rpt_valid;
  wire         rpt_last;
  wire [63:0]  rpt_data;
  wire [16:0]  scan_out;

  lacquer_pmi dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .est_valid  (1'b0),
    .est_ready  (est_ready),
    .est_data   (128'h0),
    .est_last   (1'b0),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b1),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (17'h0),
    .scan_out   (scan_out)
  );

  // Functional clocks, asynchronous to each other
  always #0.5555 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // Unknown samples, counted on every falling clk edge once a domain has left reset
  reg     checking_clk = 1'b0;
  reg     checking_pclk = 1'b0;
  integer samples = 0;
  integer unknown = 0;
  wire [2:0] clk_outputs = {est_ready, rpt_valid, rpt_last};
  wire [2:0] pclk_outputs = {apb_ready, apb_slverr, apb_irq};

  always @(negedge clk) begin
    if (checking_clk || checking_pclk) begin
      samples = samples + 1;
      if ((checking_clk && ^clk_outputs === 1'bx) || (checking_pclk && ^pclk_outputs === 1'bx)) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XSIM unknown at %0.3f ns: est_ready=%b rpt_valid=%b rpt_last=%b apb_ready=%b apb_slverr=%b apb_irq=%b",
                   $realtime, est_ready, rpt_valid, rpt_last, apb_ready, apb_slverr, apb_irq);
      end
    end
  end

  // Resets
  // Both resets are asserted from power-up, and the orders differ in which
  // one is released first. A domain is checked from its own release on.
  integer reset_cycles;

  task release_rst_n;
    begin
      repeat (reset_cycles) @(posedge clk);
      #0.1 rst_n = 1'b1;
      checking_clk = 1'b1;
    end
  endtask

  task release_presetn;
    begin
      repeat (reset_cycles) @(posedge pclk);
      #1 presetn = 1'b1;
      checking_pclk = 1'b1;
    end
  endtask

  task release_both;
    begin
      repeat (reset_cycles) @(posedge pclk);
      #1;
      rst_n = 1'b1;
      presetn = 1'b1;
      checking_clk = 1'b1;
      checking_pclk = 1'b1;
    end
  endtask

  task pulse_rst_n;
    begin
      @(posedge clk) #0.1 rst_n = 1'b0;
      release_rst_n;
    end
  endtask

  task pulse_presetn;
    begin
      @(posedge pclk) #1 presetn = 1'b0;
      release_presetn;
    end
  endtask

  // APB transfer with one wait state at most
  task apb_access(input write, input [11:0] addr, input [31:0] data);
    begin
      @(posedge pclk) #1;
      apb_sel = 1'b1;
      apb_write = write;
      apb_addr = addr;
      apb_wdata = data;
      @(posedge pclk) #1 apb_enable = 1'b1;
      @(posedge pclk);
      while (apb_ready !== 1'b1) @(posedge pclk);
      #1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  endtask

  // APB traffic: ID, IRQ_ENABLE, COMMIT, CTRL.ENABLE and STATUS, with a watchdog
  task apb_traffic;
    begin
      fork
        begin
          apb_access(1'b0, 12'h000, 32'h0);
          apb_access(1'b1, 12'h01C, 32'hF);
          apb_access(1'b1, 12'h010, 32'h1);
          apb_access(1'b1, 12'h004, 32'h1);
          apb_access(1'b0, 12'h014, 32'h0);
        end
        begin
          repeat (100) @(posedge pclk);
          $display("XSIM APB access did not complete");
          unknown = unknown + 1;
        end
      join_any
      disable fork;
    end
  endtask

  task settle;
    begin
      repeat (4) @(posedge pclk);
      apb_traffic;
      repeat (32) @(posedge pclk);
    end
  endtask

  reg [8*16-1:0] order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "together";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    case (order)
      "rst_n_first": begin
        release_rst_n;
        release_presetn;
        settle;
      end
      "presetn_first": begin
        release_presetn;
        release_rst_n;
        settle;
      end
      "together": begin
        release_both;
        settle;
      end
      "rst_n_alone": begin
        release_both;
        settle;
        fork
          pulse_rst_n;
          apb_traffic;
        join
        settle;
      end
      "presetn_alone": begin
        release_both;
        settle;
        pulse_presetn;
        settle;
      end
      default: begin
        $display("XSIM unknown order %0s", order);
        unknown = unknown + 1;
      end
    endcase

    $display("XSIM order %0s, resets of %0d cycles: %0d samples, %0d unknown, last est_ready=%b rpt_valid=%b rpt_last=%b apb_ready=%b apb_slverr=%b apb_irq=%b",
             order, reset_cycles, samples, unknown, est_ready, rpt_valid, rpt_last, apb_ready, apb_slverr, apb_irq);
    if (unknown == 0 && samples > 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

endmodule
