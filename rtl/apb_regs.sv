// APB register slave and the pclk side of the clock-domain crossings
//
// The setup phase of a transfer registers the read data, PSLVERR and PREADY, so the access phase
// completes with no wait state and every APB output comes from a flop. A write acts at the end of
// the access phase, under the response that was registered for it. Configuration goes to the clk
// domain through a holding register and a toggle handshake, and the counters come back the same way.

module apb_regs (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        clk_rst_p,
  input  logic        scan_en,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready_q,
  output logic        apb_slverr,
  output logic        apb_irq,
  output logic        ctrl_enable,
  output logic        commit_req,
  input  logic        commit_ack_sync,
  output logic [31:0] commit_config,
  output logic [31:0] commit_rho,
  input  logic        status_req_sync,
  output logic        status_ack,
  input  logic [15:0] status_subband_cycles,
  input  logic [7:0]  status_layer_cycles,
  input  logic [15:0] status_report_count,
  output logic        layer_clear,
  input  logic        event_overflow_sync,
  input  logic        event_frame_sync,
  input  logic        event_report_sync
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_CONFIG         = 10'h002;
  localparam logic [9:0] ADDR_RHO            = 10'h003;
  localparam logic [9:0] ADDR_COMMIT         = 10'h004;
  localparam logic [9:0] ADDR_STATUS         = 10'h005;
  localparam logic [9:0] ADDR_EVENTS         = 10'h006;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'h007;
  localparam logic [9:0] ADDR_SUBBAND_CYCLES = 10'h008;
  localparam logic [9:0] ADDR_LAYER_CYCLES   = 10'h009;
  localparam logic [9:0] ADDR_REPORT_COUNT   = 10'h00A;

  // Register fields
  logic [2:0]  config_ng;
  logic [3:0]  config_n1;
  logic [1:0]  config_n2;
  logic [3:0]  config_s;
  logic [2:0]  config_rank;
  logic [15:0] rho_mantissa;
  logic [5:0]  rho_exponent;
  logic [3:0]  irq_enable;
  logic [3:0]  events;
  logic [15:0] copy_subband_cycles;
  logic [7:0]  copy_layer_cycles;
  logic [15:0] copy_report_count;
  logic [2:0]  commit_ng;
  logic [3:0]  commit_n1;
  logic [1:0]  commit_n2;
  logic [3:0]  commit_s;
  logic [2:0]  commit_rank;
  logic [15:0] commit_mantissa;
  logic [5:0]  commit_exponent;

  logic        crossing_rst_n;
  logic        clk_rst_seen;
  logic        overflow_seen;
  logic        frame_seen;
  logic        report_seen;

  logic [31:0] config_word;
  logic [31:0] rho_word;
  logic [31:0] status_word;
  logic        commit_busy;
  logic        config_supported;

  logic [9:0]  word_addr;
  logic        addr_aligned;
  logic        setup;
  logic        access_write;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;
  logic        next_slverr;
  logic [31:0] next_rdata;
  logic        next_id_read;
  logic [31:0] read_data;
  logic        id_read;

  logic        write_ctrl;
  logic        write_config;
  logic        write_rho;
  logic        write_commit;
  logic        write_events;
  logic        write_irq_enable;
  logic        write_layer_cycles;
  logic        write_registers;

  logic [3:0]  raise;
  logic [3:0]  clear;
  logic        status_capture;

  logic        gclk_bus;
  logic        gclk_registers;
  logic        gclk_events;
  logic        gclk_status;

  // Both halves of a crossing are held while either domain is in reset.
  assign crossing_rst_n = presetn_sync & ~clk_rst_p;

  // Register words
  assign config_word = {5'd0, config_rank, 4'd0, config_s, 6'd0, config_n2, config_n1, 1'b0, config_ng};
  assign rho_word    = {10'd0, rho_exponent, rho_mantissa};
  assign commit_busy = commit_req ^ commit_ack_sync;
  assign status_word = {29'd0, ctrl_enable & ~clk_rst_p, clk_rst_p, commit_busy};

  assign commit_config = {5'd0, commit_rank, 4'd0, commit_s, 6'd0, commit_n2, commit_n1, 1'b0, commit_ng};
  assign commit_rho    = {10'd0, commit_exponent, commit_mantissa};

  // Supported configurations
  always_comb begin
    config_supported = 1'b0;
    case ({config_ng, config_n1, config_n2})
      {3'd2, 4'd2, 2'd1}: config_supported = 1'b1;
      {3'd2, 4'd4, 2'd1}: config_supported = 1'b1;
      {3'd2, 4'd8, 2'd1}: config_supported = 1'b1;
      {3'd2, 4'd2, 2'd2}: config_supported = 1'b1;
      {3'd2, 4'd4, 2'd2}: config_supported = 1'b1;
      {3'd4, 4'd2, 2'd1}: config_supported = 1'b1;
      {3'd4, 4'd4, 2'd1}: config_supported = 1'b1;
      {3'd4, 4'd2, 2'd2}: config_supported = 1'b1;
      default: config_supported = 1'b0;
    endcase
    if (config_s == 4'd0 || config_s > 4'd14) begin
      config_supported = 1'b0;
    end
    if (config_rank == 3'd0 || config_rank > 3'd4) begin
      config_supported = 1'b0;
    end
  end

  // Address decode and response
  assign word_addr    = apb_addr[11:2];
  assign addr_aligned = apb_addr[1:0] == 2'b00;

  // A transfer still waiting in its access phase when the pclk domain leaves reset is answered too.
  assign setup = apb_sel & ~apb_ready_q;

  always_comb begin
    read_value  = 32'd0;
    read_error  = 1'b0;
    write_error = 1'b0;
    case (word_addr)
      ADDR_ID: begin
        write_error = 1'b1;
      end
      ADDR_CTRL: begin
        read_value  = {31'd0, ctrl_enable};
        write_error = apb_wdata[0] & clk_rst_p;
      end
      ADDR_CONFIG: begin
        read_value = config_word;
      end
      ADDR_RHO: begin
        read_value = rho_word;
      end
      ADDR_COMMIT: begin
        write_error = apb_wdata[0] & (commit_busy | clk_rst_p | ~config_supported);
      end
      ADDR_STATUS: begin
        read_value  = status_word;
        write_error = 1'b1;
      end
      ADDR_EVENTS: begin
        read_value = {28'd0, events};
      end
      ADDR_IRQ_ENABLE: begin
        read_value = {28'd0, irq_enable};
      end
      ADDR_SUBBAND_CYCLES: begin
        read_value  = {16'd0, copy_subband_cycles};
        write_error = 1'b1;
      end
      ADDR_LAYER_CYCLES: begin
        read_value = {24'd0, copy_layer_cycles};
      end
      ADDR_REPORT_COUNT: begin
        read_value  = {16'd0, copy_report_count};
        write_error = 1'b1;
      end
      default: begin
        read_error  = 1'b1;
        write_error = 1'b1;
      end
    endcase
    if (!addr_aligned) begin
      read_error  = 1'b1;
      write_error = 1'b1;
    end
  end

  assign next_slverr = apb_write ? write_error : read_error;
  assign next_rdata  = (apb_write | read_error) ? 32'd0 : read_value;

  // ID is read through a flop of its own, since bits 22, 27 and 30 come from no other register and
  // three flops of equal value would be merged into one by synthesis.
  assign next_id_read = ~apb_write & ~read_error & (word_addr == ADDR_ID);
  assign apb_rdata    = read_data | (ID_VALUE & {32{id_read}});

  // Bus response registers
  clock_gate u_gate_bus (
    .clk         (pclk),
    .enable      (apb_sel | apb_ready_q),
    .test_enable (scan_en),
    .force_open  (~presetn_sync),
    .gated_clk   (gclk_bus)
  );

  always_ff @(posedge gclk_bus) begin
    if (!presetn_sync) begin
      apb_ready_q <= 1'b0;
      apb_slverr  <= 1'b0;
      read_data   <= 32'd0;
      id_read     <= 1'b0;
    end else begin
      apb_ready_q <= setup;
      apb_slverr  <= setup & next_slverr;
      read_data   <= setup ? next_rdata : 32'd0;
      id_read     <= setup & next_id_read;
    end
  end

  // Write strobes of the access phase
  assign access_write = apb_sel & apb_enable & apb_ready_q & apb_write & ~apb_slverr;

  assign write_ctrl         = access_write & (word_addr == ADDR_CTRL);
  assign write_config       = access_write & (word_addr == ADDR_CONFIG);
  assign write_rho          = access_write & (word_addr == ADDR_RHO);
  assign write_commit       = access_write & (word_addr == ADDR_COMMIT) & apb_wdata[0];
  assign write_events       = access_write & (word_addr == ADDR_EVENTS);
  assign write_irq_enable   = access_write & (word_addr == ADDR_IRQ_ENABLE);
  assign write_layer_cycles = access_write & (word_addr == ADDR_LAYER_CYCLES);
  assign write_registers    = write_ctrl | write_config | write_rho | write_commit | write_irq_enable;

  // Control and configuration registers
  clock_gate u_gate_registers (
    .clk         (pclk),
    .enable      (write_registers),
    .test_enable (scan_en),
    .force_open  (~presetn_sync),
    .gated_clk   (gclk_registers)
  );

  always_ff @(posedge gclk_registers) begin
    if (!presetn_sync) begin
      ctrl_enable  <= 1'b0;
      config_ng    <= 3'd4;
      config_n1    <= 4'd2;
      config_n2    <= 2'd2;
      config_s     <= 4'd8;
      config_rank  <= 3'd4;
      rho_mantissa <= 16'h4000;
      rho_exponent <= 6'd26;
      irq_enable   <= 4'd0;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= apb_wdata[0];
      end
      if (write_config) begin
        config_ng   <= apb_wdata[2:0];
        config_n1   <= apb_wdata[7:4];
        config_n2   <= apb_wdata[9:8];
        config_s    <= apb_wdata[19:16];
        config_rank <= apb_wdata[26:24];
      end
      if (write_rho) begin
        rho_mantissa <= apb_wdata[15:0];
        rho_exponent <= apb_wdata[21:16];
      end
      if (write_irq_enable) begin
        irq_enable <= apb_wdata[3:0];
      end
    end
  end

  // Commit holding register, stable while the handshake is busy
  always_ff @(posedge gclk_registers) begin
    if (write_commit) begin
      commit_ng       <= config_ng;
      commit_n1       <= config_n1;
      commit_n2       <= config_n2;
      commit_s        <= config_s;
      commit_rank     <= config_rank;
      commit_mantissa <= rho_mantissa;
      commit_exponent <= rho_exponent;
    end
  end

  // Handshake toggles
  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      commit_req  <= 1'b0;
      status_ack  <= 1'b0;
      layer_clear <= 1'b0;
    end else begin
      if (write_commit) begin
        commit_req <= ~commit_req;
      end
      if (status_capture) begin
        status_ack <= status_req_sync;
      end
      if (write_layer_cycles) begin
        layer_clear <= ~layer_clear;
      end
    end
  end

  // Counter copies
  assign status_capture = status_req_sync ^ status_ack;

  clock_gate u_gate_status (
    .clk         (pclk),
    .enable      (status_capture | write_layer_cycles),
    .test_enable (scan_en),
    .force_open  (~crossing_rst_n),
    .gated_clk   (gclk_status)
  );

  always_ff @(posedge gclk_status) begin
    if (!crossing_rst_n) begin
      copy_subband_cycles <= 16'd0;
      copy_layer_cycles   <= 8'd0;
      copy_report_count   <= 16'd0;
    end else begin
      if (status_capture) begin
        copy_subband_cycles <= status_subband_cycles;
        copy_report_count   <= status_report_count;
      end
      if (write_layer_cycles) begin
        copy_layer_cycles <= 8'd0;
      end else if (status_capture) begin
        copy_layer_cycles <= status_layer_cycles;
      end
    end
  end

  // Event detection
  // We take the clk domain as in reset when pclk leaves reset, so a clk reset that began earlier
  // raises no CLK_RESET event.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      clk_rst_seen <= 1'b1;
    end else begin
      clk_rst_seen <= clk_rst_p;
    end
  end

  always_ff @(posedge pclk) begin
    if (!crossing_rst_n) begin
      overflow_seen <= 1'b0;
      frame_seen    <= 1'b0;
      report_seen   <= 1'b0;
    end else begin
      overflow_seen <= event_overflow_sync;
      frame_seen    <= event_frame_sync;
      report_seen   <= event_report_sync;
    end
  end

  assign raise[0] = clk_rst_p & ~clk_rst_seen;
  assign raise[1] = event_overflow_sync ^ overflow_seen;
  assign raise[2] = event_frame_sync ^ frame_seen;
  assign raise[3] = event_report_sync ^ report_seen;
  assign clear    = write_events ? apb_wdata[3:0] : 4'd0;

  // Events, a raise wins over a clear of the same cycle
  clock_gate u_gate_events (
    .clk         (pclk),
    .enable      (write_events | (|raise)),
    .test_enable (scan_en),
    .force_open  (~presetn_sync),
    .gated_clk   (gclk_events)
  );

  always_ff @(posedge gclk_events) begin
    if (!presetn_sync) begin
      events <= 4'd0;
    end else begin
      events <= (events & ~clear) | raise;
    end
  end

  // Interrupt
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(events & irq_enable);
    end
  end

endmodule
