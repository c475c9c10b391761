// Subband sequencer and the clk side of the clock-domain crossings
//
// The sequencer swaps the Gram sets once the accumulator has finished a subband and the search has
// released the read set, and starts the search of the swapped set once the previous report is sent.
// It wakes each unit's root clock gate a cycle before the unit's first input and closes it a few
// cycles after the unit is done. It also keeps the clk-side configuration, the counters behind
// SUBBAND_CYCLES, LAYER_CYCLES and REPORT_COUNT, and the handshakes with the APB side.

module sequencer (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        presetn_c,
  input  logic        scan_en,
  input  logic        enable_sync,
  output logic        acc_enable,
  input  logic        commit_req_sync,
  output logic        commit_ack,
  input  logic [31:0] commit_config,
  input  logic [31:0] commit_rho,
  output logic [31:0] cfg_config,
  output logic [31:0] cfg_rho,
  input  logic        sub_done,
  input  logic [31:0] sub_config,
  input  logic [31:0] sub_rho,
  input  logic [4:0]  sub_gsh,
  input  logic        sub_overflow,
  input  logic        sub_discard,
  input  logic        acc_busy,
  output logic        set_free,
  output logic        write_set,
  output logic        search_start,
  output logic [31:0] search_config,
  output logic [31:0] search_rho,
  output logic [4:0]  search_gsh,
  output logic        search_overflow,
  input  logic        search_release,
  input  logic        tbl_done,
  input  logic        layers_done,
  input  logic        report_first,
  input  logic        report_sent,
  input  logic        latency_valid,
  input  logic [7:0]  latency_cycles,
  output logic        status_req,
  input  logic        status_ack_sync,
  output logic [15:0] status_subband_cycles,
  output logic [7:0]  status_layer_cycles,
  output logic [15:0] status_report_count,
  input  logic        layer_clear_sync,
  output logic        event_overflow,
  output logic        event_frame,
  output logic        event_report,
  output logic        acc_clk_en,
  output logic        banks_clk_en,
  output logic        scorer_clk_en,
  output logic        layer_clk_en,
  output logic        report_clk_en
);

  localparam logic [31:0] CONFIG_DEFAULT = 32'h0408_0224;
  localparam logic [31:0] RHO_DEFAULT    = 32'h001A_4000;

  localparam int UNIT_ACC    = 0;
  localparam int UNIT_BANKS  = 1;
  localparam int UNIT_SCORER = 2;
  localparam int UNIT_LAYER  = 3;
  localparam int UNIT_REPORT = 4;

  // Only the defined fields of CONFIG and RHO are kept.
  function automatic logic [15:0] config_fields(input logic [31:0] word);
    return {word[26:24], word[19:16], word[9:8], word[7:4], word[2:0]};
  endfunction

  function automatic logic [31:0] config_word(input logic [15:0] fields);
    return {5'd0, fields[15:13], 4'd0, fields[12:9], 6'd0, fields[8:7], fields[6:3], 1'b0, fields[2:0]};
  endfunction

  logic        crossing_rst_n;
  logic        enable_delayed;

  logic        commit_capture;
  logic        cfg_committed;
  logic [15:0] cfg_fields;
  logic [21:0] cfg_rho_fields;

  logic        write_full;
  logic        read_held;
  logic        read_pending;
  logic        search_busy;
  logic        waking;
  logic        swap;
  logic        start_ready;
  logic        scorer_busy;
  logic        release_seen;
  logic        table_seen;
  logic        layer_busy;

  logic [15:0] pending_config;
  logic [21:0] pending_rho;
  logic [4:0]  pending_gsh;
  logic        pending_overflow;
  logic [15:0] search_fields;
  logic [21:0] search_rho_fields;

  logic [4:0]  unit_active;
  logic [4:0][1:0] unit_tail;
  logic [4:0]  unit_clk_en;

  logic [15:0] cycle_count;
  logic        cycle_saturated;
  logic        first_report_seen;
  logic [15:0] subband_cycles;
  logic [7:0]  layer_max;
  logic        layer_clear_seen;
  logic        layer_clear;
  logic [15:0] report_count;
  logic        status_pending;
  logic        status_load;

  logic [2:0]  event_raw;
  logic [2:0]  event_pending;
  logic [2:0]  event_all;
  logic [4:0]  event_holdoff;
  logic        event_send;

  logic        gclk_config;
  logic        gclk_snapshot;
  logic        gclk_cycles;
  logic        gclk_counters;
  logic        gclk_status;

  // Both halves of a crossing are held while either domain is in reset.
  assign crossing_rst_n = srst_n & presetn_c;

  // Commit handshake and clk-side configuration
  assign commit_capture = commit_req_sync ^ commit_ack;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      commit_ack <= 1'b0;
    end else if (commit_capture) begin
      commit_ack <= commit_req_sync;
    end
  end

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (commit_capture),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_config)
  );

  // After a clk reset no subband starts until a COMMIT has reached this side, so no subband is
  // searched with the reset defaults of a configuration that software never committed (bench run
  // reset_recommit). cfg_committed holds acc_enable low until then.
  always_ff @(posedge gclk_config) begin
    if (!srst_n) begin
      cfg_committed  <= 1'b0;
      cfg_fields     <= config_fields(CONFIG_DEFAULT);
      cfg_rho_fields <= RHO_DEFAULT[21:0];
    end else if (commit_capture) begin
      cfg_committed  <= 1'b1;
      cfg_fields     <= config_fields(commit_config);
      cfg_rho_fields <= commit_rho[21:0];
    end
  end

  assign cfg_config = config_word(cfg_fields);
  assign cfg_rho    = {10'd0, cfg_rho_fields};

  // Set swap and search start
  // A search starts only after the previous report is sent, because the layer update and the
  // report take their snapshot at search_start.
  assign swap        = write_full & ~read_held;
  assign start_ready = read_pending & ~search_busy & ~waking;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_set    <= 1'b0;
      set_free     <= 1'b1;
      write_full   <= 1'b0;
      read_held    <= 1'b0;
      read_pending <= 1'b0;
      search_busy  <= 1'b0;
      waking       <= 1'b0;
      search_start <= 1'b0;
    end else begin
      if (sub_done) begin
        write_full <= 1'b1;
        set_free   <= 1'b0;
      end else if (swap) begin
        write_full <= 1'b0;
        set_free   <= 1'b1;
      end

      if (swap) begin
        write_set    <= ~write_set;
        read_held    <= 1'b1;
        read_pending <= 1'b1;
      end else begin
        if (search_release) begin
          read_held <= 1'b0;
        end
        if (start_ready) begin
          read_pending <= 1'b0;
        end
      end

      if (start_ready) begin
        search_busy <= 1'b1;
      end else if (report_sent) begin
        search_busy <= 1'b0;
      end

      waking       <= start_ready;
      search_start <= waking;
    end
  end

  // Unit activity
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enable_delayed <= 1'b0;
      acc_enable     <= 1'b0;
      scorer_busy    <= 1'b0;
      release_seen <= 1'b0;
      table_seen   <= 1'b0;
      layer_busy   <= 1'b0;
    end else begin
      enable_delayed <= enable_sync;
      acc_enable     <= enable_delayed & cfg_committed;

      if (start_ready) begin
        release_seen <= 1'b0;
        table_seen   <= 1'b0;
      end else begin
        if (search_release) begin
          release_seen <= 1'b1;
        end
        if (tbl_done) begin
          table_seen <= 1'b1;
        end
      end

      if (start_ready) begin
        scorer_busy <= 1'b1;
      end else if ((release_seen | search_release) & (table_seen | tbl_done)) begin
        scorer_busy <= 1'b0;
      end

      if (start_ready) begin
        layer_busy <= 1'b1;
      end else if (layers_done) begin
        layer_busy <= 1'b0;
      end
    end
  end

  // Root clock gate enables
  // The accumulator sees ENABLE two cycles after enable_sync, so its clock runs a cycle before.
  // acc_busy rises the cycle after the first beat is taken, at least two cycles before the
  // accumulator's first bank request, so the banks can sleep while the accumulator waits for beats.
  // Each gate stays open three cycles after its unit is done, so pulse outputs fall and state
  // machines settle before it closes.
  assign unit_active[UNIT_ACC]    = enable_sync | enable_delayed | acc_enable | acc_busy;
  assign unit_active[UNIT_BANKS]  = acc_busy | start_ready | scorer_busy;
  assign unit_active[UNIT_SCORER] = start_ready | scorer_busy;
  assign unit_active[UNIT_LAYER]  = start_ready | layer_busy;
  assign unit_active[UNIT_REPORT] = start_ready | search_busy;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      unit_clk_en <= '0;
      for (int unit = 0; unit < 5; unit++) begin
        unit_tail[unit] <= 2'd0;
      end
    end else begin
      for (int unit = 0; unit < 5; unit++) begin
        unit_clk_en[unit] <= unit_active[unit] | (unit_tail[unit] != 2'd0);
        if (unit_active[unit]) begin
          unit_tail[unit] <= 2'd3;
        end else if (unit_tail[unit] != 2'd0) begin
          unit_tail[unit] <= unit_tail[unit] - 2'd1;
        end
      end
    end
  end

  assign acc_clk_en    = unit_clk_en[UNIT_ACC];
  assign banks_clk_en  = unit_clk_en[UNIT_BANKS];
  assign scorer_clk_en = unit_clk_en[UNIT_SCORER];
  assign layer_clk_en  = unit_clk_en[UNIT_LAYER];
  assign report_clk_en = unit_clk_en[UNIT_REPORT];

  // Subband snapshots, one for the write set and one for the read set
  clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (sub_done | swap),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_snapshot)
  );

  always_ff @(posedge gclk_snapshot) begin
    if (sub_done) begin
      pending_config   <= config_fields(sub_config);
      pending_rho      <= sub_rho[21:0];
      pending_gsh      <= sub_gsh;
      pending_overflow <= sub_overflow;
    end
    if (swap) begin
      search_fields     <= pending_config;
      search_rho_fields <= pending_rho;
      search_gsh        <= pending_gsh;
      search_overflow   <= pending_overflow;
    end
  end

  assign search_config = config_word(search_fields);
  assign search_rho    = {10'd0, search_rho_fields};

  // Subband interval
  assign cycle_saturated = &cycle_count;

  clock_gate u_gate_cycles (
    .clk         (clk),
    .enable      (report_first | ~cycle_saturated),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_cycles)
  );

  always_ff @(posedge gclk_cycles) begin
    if (!srst_n) begin
      cycle_count <= 16'd0;
    end else if (report_first) begin
      cycle_count <= 16'd1;
    end else if (!cycle_saturated) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Counters
  assign layer_clear = layer_clear_sync ^ layer_clear_seen;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      layer_clear_seen <= 1'b0;
    end else begin
      layer_clear_seen <= layer_clear_sync;
    end
  end

  clock_gate u_gate_counters (
    .clk         (clk),
    .enable      (report_first | report_sent | latency_valid | layer_clear),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_counters)
  );

  always_ff @(posedge gclk_counters) begin
    if (!srst_n) begin
      first_report_seen <= 1'b0;
      subband_cycles    <= 16'd0;
      layer_max         <= 8'd0;
      report_count      <= 16'd0;
    end else begin
      if (report_first) begin
        first_report_seen <= 1'b1;
      end
      if (report_first & first_report_seen) begin
        subband_cycles <= cycle_count;
      end

      if (layer_clear) begin
        layer_max <= latency_valid ? latency_cycles : 8'd0;
      end else if (latency_valid && latency_cycles > layer_max) begin
        layer_max <= latency_cycles;
      end

      if (report_sent) begin
        report_count <= report_count + 16'd1;
      end
    end
  end

  // Status handshake
  // The copies are loaded the cycle after report_sent, so REPORT_COUNT includes that report.
  assign status_load = status_pending & ~(status_req ^ status_ack_sync);

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      status_pending <= 1'b0;
      status_req     <= 1'b0;
    end else begin
      if (report_sent) begin
        status_pending <= 1'b1;
      end else if (status_load) begin
        status_pending <= 1'b0;
      end
      if (status_load) begin
        status_req <= ~status_req;
      end
    end
  end

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_status)
  );

  always_ff @(posedge gclk_status) begin
    if (status_load) begin
      status_subband_cycles <= subband_cycles;
      status_layer_cycles   <= layer_max;
      status_report_count   <= report_count;
    end
  end

  // Event toggles
  // After a toggle we wait 31 cycles, more than three pclk periods, before the next one, so the
  // pclk side samples every toggle. Events of one kind within that time merge into one.
  assign event_raw  = {report_sent, sub_discard, sub_done & sub_overflow};
  assign event_all  = event_raw | event_pending;
  assign event_send = (event_holdoff == 5'd0) & (|event_all);

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      event_pending  <= 3'd0;
      event_holdoff  <= 5'd0;
      event_overflow <= 1'b0;
      event_frame    <= 1'b0;
      event_report   <= 1'b0;
    end else begin
      if (event_send) begin
        event_pending  <= 3'd0;
        event_holdoff  <= 5'd31;
        event_overflow <= event_overflow ^ event_all[0];
        event_frame    <= event_frame ^ event_all[1];
        event_report   <= event_report ^ event_all[2];
      end else begin
        event_pending <= event_all;
        if (event_holdoff != 5'd0) begin
          event_holdoff <= event_holdoff - 5'd1;
        end
      end
    end
  end

endmodule
