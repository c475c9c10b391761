// Lacquer-PMI top: reset synchronizers, crossings, unit root clock gates and the units

module lacquer_pmi #(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         est_valid,
  output logic         est_ready,
  input  logic [127:0] est_data,
  input  logic         est_last,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         apb_irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic srst_n;
  logic presetn_sync;
  logic presetn_c;
  logic clk_rst_n_p;
  logic clk_rst_p;
  logic clk_crossing_rst_n;
  logic pclk_crossing_rst_n;

  // Crossings
  logic        ctrl_enable;
  logic        enable_sync;
  logic        acc_enable;
  logic        commit_req;
  logic        commit_req_sync;
  logic        commit_ack;
  logic        commit_ack_sync;
  logic [31:0] commit_config;
  logic [31:0] commit_rho;
  logic        status_req;
  logic        status_req_sync;
  logic        status_ack;
  logic        status_ack_sync;
  logic [15:0] status_subband_cycles;
  logic [7:0]  status_layer_cycles;
  logic [15:0] status_report_count;
  logic        layer_clear;
  logic        layer_clear_sync;
  logic        event_overflow;
  logic        event_frame;
  logic        event_report;
  logic [2:0]  event_sync;

  // Root clocks
  logic acc_clk_en;
  logic banks_clk_en;
  logic scorer_clk_en;
  logic layer_clk_en;
  logic report_clk_en;
  logic clk_acc;
  logic clk_banks;
  logic clk_scorer;
  logic clk_layer;
  logic clk_report;

  // Sequencer and accumulator
  logic [31:0] cfg_config;
  logic [31:0] cfg_rho;
  logic        set_free;
  logic        write_set;
  logic        sub_done;
  logic [31:0] sub_config;
  logic [31:0] sub_rho;
  logic [4:0]  sub_gsh;
  logic        sub_overflow;
  logic        sub_discard;
  logic        acc_busy;
  logic        est_ready_q;

  // Accumulator to banks
  logic        acc_rd_valid;
  logic [4:0]  acc_rd_row;
  logic [4:0]  acc_rd_col;
  logic [63:0] acc_rd_data;
  logic        acc_wr_valid;
  logic [4:0]  acc_wr_row;
  logic [4:0]  acc_wr_col;
  logic [63:0] acc_wr_data;

  // Scorer to banks
  logic         sc_rd_valid;
  logic [4:0]   sc_rd_row;
  logic [2:0]   sc_rd_group;
  logic [255:0] sc_rd_data;

  // Search
  logic        search_start;
  logic [31:0] search_config;
  logic [31:0] search_rho;
  logic [4:0]  search_gsh;
  logic        search_overflow;
  logic        search_release;

  // Scorer to layer update and report
  logic        win_valid;
  logic [4:0]  win_l;
  logic [2:0]  win_m;
  logic [1:0]  win_n;
  logic [5:0]  win_p;
  logic [31:0] win_t00;
  logic [31:0] win_t11;
  logic [63:0] win_t01;
  logic        tbl_valid;
  logic [7:0]  tbl_index;
  logic [63:0] tbl_data;
  logic        tbl_done;

  // Layer update to report
  logic        hyp_valid;
  logic [2:0]  hyp_rank;
  logic [14:0] hyp_capacity;
  logic [11:0] hyp_cols;
  logic [7:0]  hyp_mask;
  logic        layers_done;
  logic        latency_valid;
  logic [7:0]  latency_cycles;

  // Report and APB port flops
  logic rpt_valid_q;
  logic apb_ready_q;
  logic report_first;
  logic report_sent;

  // Reset synchronizers
  reset_sync u_rst_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .srst_n    (srst_n)
  );

  reset_sync u_rst_pclk (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .srst_n    (presetn_sync)
  );

  reset_sync u_rst_clk_in_pclk (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .srst_n    (clk_rst_n_p)
  );

  reset_sync u_rst_pclk_in_clk (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .srst_n    (presetn_c)
  );

  assign clk_rst_p           = ~clk_rst_n_p;
  assign clk_crossing_rst_n  = srst_n & presetn_c;
  assign pclk_crossing_rst_n = presetn_sync & clk_rst_n_p;

  // Synchronizers into clk
  sync_2ff u_sync_enable (
    .clk    (clk),
    .srst_n (clk_crossing_rst_n),
    .d      (ctrl_enable),
    .q      (enable_sync)
  );

  sync_2ff u_sync_commit_req (
    .clk    (clk),
    .srst_n (clk_crossing_rst_n),
    .d      (commit_req),
    .q      (commit_req_sync)
  );

  sync_2ff u_sync_status_ack (
    .clk    (clk),
    .srst_n (clk_crossing_rst_n),
    .d      (status_ack),
    .q      (status_ack_sync)
  );

  sync_2ff u_sync_layer_clear (
    .clk    (clk),
    .srst_n (clk_crossing_rst_n),
    .d      (layer_clear),
    .q      (layer_clear_sync)
  );

  // Synchronizers into pclk
  sync_2ff u_sync_commit_ack (
    .clk    (pclk),
    .srst_n (pclk_crossing_rst_n),
    .d      (commit_ack),
    .q      (commit_ack_sync)
  );

  sync_2ff u_sync_status_req (
    .clk    (pclk),
    .srst_n (pclk_crossing_rst_n),
    .d      (status_req),
    .q      (status_req_sync)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_sync_events (
    .clk    (pclk),
    .srst_n (pclk_crossing_rst_n),
    .d      ({event_report, event_frame, event_overflow}),
    .q      (event_sync)
  );

  // Unit root clock gates
  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_clk_en),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (clk_acc)
  );

  clock_gate u_gate_banks (
    .clk         (clk),
    .enable      (banks_clk_en),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (clk_banks)
  );

  clock_gate u_gate_scorer (
    .clk         (clk),
    .enable      (scorer_clk_en),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (clk_scorer)
  );

  clock_gate u_gate_layer (
    .clk         (clk),
    .enable      (layer_clk_en),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (clk_layer)
  );

  clock_gate u_gate_report (
    .clk         (clk),
    .enable      (report_clk_en),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (clk_report)
  );

  // Units
  gram_accumulator u_gram_accumulator (
    .clk          (clk_acc),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .est_valid    (est_valid),
    .est_ready_q  (est_ready_q),
    .est_data     (est_data),
    .est_last     (est_last),
    .enable       (acc_enable),
    .cfg_config   (cfg_config),
    .cfg_rho      (cfg_rho),
    .set_free     (set_free),
    .acc_rd_valid (acc_rd_valid),
    .acc_rd_row   (acc_rd_row),
    .acc_rd_col   (acc_rd_col),
    .acc_rd_data  (acc_rd_data),
    .acc_wr_valid (acc_wr_valid),
    .acc_wr_row   (acc_wr_row),
    .acc_wr_col   (acc_wr_col),
    .acc_wr_data  (acc_wr_data),
    .sub_done     (sub_done),
    .sub_config   (sub_config),
    .sub_rho      (sub_rho),
    .sub_gsh      (sub_gsh),
    .sub_overflow (sub_overflow),
    .sub_discard  (sub_discard),
    .acc_busy     (acc_busy)
  );

  gram_banks u_gram_banks (
    .clk          (clk_banks),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .write_set    (write_set),
    .acc_rd_valid (acc_rd_valid),
    .acc_rd_row   (acc_rd_row),
    .acc_rd_col   (acc_rd_col),
    .acc_rd_data  (acc_rd_data),
    .acc_wr_valid (acc_wr_valid),
    .acc_wr_row   (acc_wr_row),
    .acc_wr_col   (acc_wr_col),
    .acc_wr_data  (acc_wr_data),
    .sc_rd_valid  (sc_rd_valid),
    .sc_rd_row    (sc_rd_row),
    .sc_rd_group  (sc_rd_group),
    .sc_rd_data   (sc_rd_data)
  );

  beam_scorer #(
    .LANES (LANES)
  ) u_beam_scorer (
    .clk            (clk_scorer),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .search_start   (search_start),
    .search_config  (search_config),
    .search_gsh     (search_gsh),
    .search_release (search_release),
    .sc_rd_valid    (sc_rd_valid),
    .sc_rd_row      (sc_rd_row),
    .sc_rd_group    (sc_rd_group),
    .sc_rd_data     (sc_rd_data),
    .win_valid      (win_valid),
    .win_l          (win_l),
    .win_m          (win_m),
    .win_n          (win_n),
    .win_p          (win_p),
    .win_t00        (win_t00),
    .win_t11        (win_t11),
    .win_t01        (win_t01),
    .tbl_valid      (tbl_valid),
    .tbl_index      (tbl_index),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done)
  );

  layer_update u_layer_update (
    .clk            (clk_layer),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .search_start   (search_start),
    .search_config  (search_config),
    .search_rho     (search_rho),
    .search_gsh     (search_gsh),
    .win_valid      (win_valid),
    .win_l          (win_l),
    .win_m          (win_m),
    .win_n          (win_n),
    .win_p          (win_p),
    .win_t00        (win_t00),
    .win_t11        (win_t11),
    .win_t01        (win_t01),
    .tbl_valid      (tbl_valid),
    .tbl_index      (tbl_index),
    .tbl_data       (tbl_data),
    .tbl_done       (tbl_done),
    .hyp_valid      (hyp_valid),
    .hyp_rank       (hyp_rank),
    .hyp_capacity   (hyp_capacity),
    .hyp_cols       (hyp_cols),
    .hyp_mask       (hyp_mask),
    .layers_done    (layers_done),
    .latency_valid  (latency_valid),
    .latency_cycles (latency_cycles)
  );

  rank_report u_rank_report (
    .clk             (clk_report),
    .srst_n          (srst_n),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .search_config   (search_config),
    .search_gsh      (search_gsh),
    .search_overflow (search_overflow),
    .win_valid       (win_valid),
    .win_l           (win_l),
    .win_m           (win_m),
    .win_n           (win_n),
    .win_p           (win_p),
    .hyp_valid       (hyp_valid),
    .hyp_rank        (hyp_rank),
    .hyp_capacity    (hyp_capacity),
    .hyp_cols        (hyp_cols),
    .hyp_mask        (hyp_mask),
    .layers_done     (layers_done),
    .rpt_valid_q     (rpt_valid_q),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .rpt_last        (rpt_last),
    .report_first    (report_first),
    .report_sent     (report_sent)
  );

  sequencer u_sequencer (
    .clk                   (clk),
    .srst_n                (srst_n),
    .presetn_c             (presetn_c),
    .scan_en               (scan_en),
    .enable_sync           (enable_sync),
    .acc_enable            (acc_enable),
    .commit_req_sync       (commit_req_sync),
    .commit_ack            (commit_ack),
    .commit_config         (commit_config),
    .commit_rho            (commit_rho),
    .cfg_config            (cfg_config),
    .cfg_rho               (cfg_rho),
    .sub_done              (sub_done),
    .sub_config            (sub_config),
    .sub_rho               (sub_rho),
    .sub_gsh               (sub_gsh),
    .sub_overflow          (sub_overflow),
    .sub_discard           (sub_discard),
    .acc_busy              (acc_busy),
    .set_free              (set_free),
    .write_set             (write_set),
    .search_start          (search_start),
    .search_config         (search_config),
    .search_rho            (search_rho),
    .search_gsh            (search_gsh),
    .search_overflow       (search_overflow),
    .search_release        (search_release),
    .tbl_done              (tbl_done),
    .layers_done           (layers_done),
    .report_first          (report_first),
    .report_sent           (report_sent),
    .latency_valid         (latency_valid),
    .latency_cycles        (latency_cycles),
    .status_req            (status_req),
    .status_ack_sync       (status_ack_sync),
    .status_subband_cycles (status_subband_cycles),
    .status_layer_cycles   (status_layer_cycles),
    .status_report_count   (status_report_count),
    .layer_clear_sync      (layer_clear_sync),
    .event_overflow        (event_overflow),
    .event_frame           (event_frame),
    .event_report          (event_report),
    .acc_clk_en            (acc_clk_en),
    .banks_clk_en          (banks_clk_en),
    .scorer_clk_en         (scorer_clk_en),
    .layer_clk_en          (layer_clk_en),
    .report_clk_en         (report_clk_en)
  );

  apb_regs u_apb_regs (
    .pclk                  (pclk),
    .presetn_sync          (presetn_sync),
    .clk_rst_p             (clk_rst_p),
    .scan_en               (scan_en),
    .apb_addr              (apb_addr),
    .apb_sel               (apb_sel),
    .apb_enable            (apb_enable),
    .apb_write             (apb_write),
    .apb_wdata             (apb_wdata),
    .apb_rdata             (apb_rdata),
    .apb_ready_q           (apb_ready_q),
    .apb_slverr            (apb_slverr),
    .apb_irq               (apb_irq),
    .ctrl_enable           (ctrl_enable),
    .commit_req            (commit_req),
    .commit_ack_sync       (commit_ack_sync),
    .commit_config         (commit_config),
    .commit_rho            (commit_rho),
    .status_req_sync       (status_req_sync),
    .status_ack            (status_ack),
    .status_subband_cycles (status_subband_cycles),
    .status_layer_cycles   (status_layer_cycles),
    .status_report_count   (status_report_count),
    .layer_clear           (layer_clear),
    .event_overflow_sync   (event_sync[0]),
    .event_frame_sync      (event_sync[1]),
    .event_report_sync     (event_sync[2])
  );

  // Port outputs
  // A port takes no transfer while the logic behind it is in reset, so the ready and valid flops
  // are ANDed with their domain's synchronized reset.
  assign est_ready = est_ready_q & srst_n;
  assign rpt_valid = rpt_valid_q & srst_n;
  assign apb_ready = apb_ready_q & presetn_sync;

  // The scan stitcher connects the chains and ANDs scan_out with test_mode.
  assign scan_out = '0;

endmodule
