// Layers 2 to 4 of every rank hypothesis: candidate scoring from the table, winner compare,
// reciprocal and fold of the winner into the inverse, codeword masks and capacities.
// Two lanes of two multipliers run short static programs (score a candidate with k columns
// chosen, or fold a winner and score the next step's first candidate), so the 24-cycle bound
// from a winner register to the next first score holds with a fixed schedule.
// The candidate table sits in two 128x64 banks, the inverse and all working values in flops.

module layer_update (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic        search_start,
  input  logic [31:0] search_config,
  input  logic [31:0] search_rho,
  input  logic [4:0]  search_gsh,
  input  logic        win_valid,
  input  logic [4:0]  win_l,
  input  logic [2:0]  win_m,
  input  logic [1:0]  win_n,
  input  logic [5:0]  win_p,
  input  logic [31:0] win_t00,
  input  logic [31:0] win_t11,
  input  logic [63:0] win_t01,
  input  logic        tbl_valid,
  input  logic [7:0]  tbl_index,
  input  logic [63:0] tbl_data,
  input  logic        tbl_done,
  output logic        hyp_valid,
  output logic [2:0]  hyp_rank,
  output logic [14:0] hyp_capacity,
  output logic [11:0] hyp_cols,
  output logic [7:0]  hyp_mask,
  output logic        layers_done,
  output logic        latency_valid,
  output logic [7:0]  latency_cycles
);

  // Operation kinds: real A times B, real part of A*B, imaginary part of A*B
  localparam logic [1:0] K_RC = 2'd0;
  localparam logic [1:0] K_DOT = 2'd1;
  localparam logic [1:0] K_CROSS = 2'd2;

  // A operands: inverse entries M(i,l), fold terms v, candidate u
  localparam logic [3:0] A_M00 = 4'd0;
  localparam logic [3:0] A_M01 = 4'd1;
  localparam logic [3:0] A_M02 = 4'd2;
  localparam logic [3:0] A_M10 = 4'd3;
  localparam logic [3:0] A_M11 = 4'd4;
  localparam logic [3:0] A_M12 = 4'd5;
  localparam logic [3:0] A_M20 = 4'd6;
  localparam logic [3:0] A_M21 = 4'd7;
  localparam logic [3:0] A_M22 = 4'd8;
  localparam logic [3:0] A_V0 = 4'd9;
  localparam logic [3:0] A_V1 = 4'd10;
  localparam logic [3:0] A_U0 = 4'd11;
  localparam logic [3:0] A_U1 = 4'd12;
  localparam logic [3:0] A_U2 = 4'd13;

  // B operands: scaled table values b, winner u
  localparam logic [2:0] B_B0 = 3'd0;
  localparam logic [2:0] B_B1 = 3'd1;
  localparam logic [2:0] B_B2 = 3'd2;
  localparam logic [2:0] B_W0 = 3'd3;
  localparam logic [2:0] B_W1 = 3'd4;

  // Result targets
  localparam logic [3:0] T_V0 = 4'd1;
  localparam logic [3:0] T_V1 = 4'd2;
  localparam logic [3:0] T_M00 = 4'd3;
  localparam logic [3:0] T_M11 = 4'd4;
  localparam logic [3:0] T_M01 = 4'd5;
  localparam logic [3:0] T_U0 = 4'd6;
  localparam logic [3:0] T_U1 = 4'd7;
  localparam logic [3:0] T_U2 = 4'd8;
  localparam logic [3:0] T_U1R = 4'd9;
  localparam logic [3:0] T_U1I = 4'd10;
  localparam logic [3:0] T_U2R = 4'd11;
  localparam logic [3:0] T_U2I = 4'd12;
  localparam logic [3:0] T_S = 4'd13;

  // Programs
  localparam logic [2:0] P_SCORE1 = 3'd0;
  localparam logic [2:0] P_SCORE2 = 3'd1;
  localparam logic [2:0] P_SCORE3 = 3'd2;
  localparam logic [2:0] P_FOLD1 = 3'd3;
  localparam logic [2:0] P_FOLD2 = 3'd4;

  // Scaler tags
  localparam logic [3:0] G_B0 = 4'd0;
  localparam logic [3:0] G_B1 = 4'd2;
  localparam logic [3:0] G_B2 = 4'd4;
  localparam logic [3:0] G_XJJ = 4'd6;
  localparam logic [3:0] G_X00 = 4'd7;
  localparam logic [3:0] G_C1 = 4'd8;

  // Controller phases
  typedef enum logic [3:0] {
    PH_IDLE,
    PH_WAIT_WIN,
    PH_START,
    PH_SCORE,
    PH_LAST,
    PH_NEXT,
    PH_WAIT_Y,
    PH_DONE,
    PH_C1
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [3:0] a_sel;
    logic [2:0] b_sel;
    logic       conj_b;
    logic [3:0] target;
    logic       first;
    logic       last;
  } op_t;

  localparam op_t NOP = '0;

  function automatic op_t op(input logic [1:0] kind, input logic [3:0] a_sel, input logic [2:0] b_sel,
                             input logic conj_b, input logic [3:0] target, input logic first,
                             input logic last);
    op = '{valid: 1'b1, kind: kind, a_sel: a_sel, b_sel: b_sel, conj_b: conj_b, target: target,
           first: first, last: last};
  endfunction

  localparam logic signed [21:0] MAX22 = 22'sh1FFFFF;
  localparam logic signed [21:0] MIN22 = -22'sh200000;

  // -v saturated to 22 bits
  function automatic logic signed [21:0] negate22(input logic signed [21:0] value);
    negate22 = (value == MIN22) ? MAX22 : -value;
  endfunction

  // Leading one of s (64 <= s < 2^19): normalized divisor and e - 6
  function automatic logic [22:0] normalize(input logic [18:0] s);
    logic [3:0]  shift;
    logic [18:0] d;
    shift = 4'd0;
    for (int i = 6; i < 19; i++) begin
      if (s[i]) begin
        shift = 4'(i - 6);
      end
    end
    d = s << (4'd12 - shift);
    normalize = {shift, d};
  endfunction

  // -------------------------------------------------------------------------
  // Configuration of the search

  logic               gclk_cfg;
  logic [3:0]         cfg_n1;
  logic [1:0]         cfg_n2;
  logic [2:0]         cfg_limit;
  logic signed [7:0]  scale_sh;
  logic [15:0]        rho1;
  logic [15:0]        rho3;
  logic [15:0]        third_source;
  logic [1:0]         third_rem;
  logic [4:0]         third_count;
  logic [2:0]         third_sum;
  logic [2:0]         log2_ports;
  logic               sh_load;
  logic               gclk_search;

  clock_gate u_gate_search (
    .clk         (clk),
    .enable      (search_start),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_search)
  );

  clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (search_start | sh_load | (third_count != 5'd0)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_cfg)
  );

  assign log2_ports = 3'd1 + (search_config[2:0] == 3'd4 ? 3'd2 : 3'd1)
                    + (search_config[7:4] == 4'd8 ? 3'd3 : search_config[7:4] == 4'd4 ? 3'd2 : 3'd1)
                    + (search_config[9:8] == 2'd2 ? 3'd1 : 3'd0);

  // The scaler takes its shift constants in the cycle after the search starts
  always_ff @(posedge gclk_cfg) begin
    if (!srst_n) begin
      sh_load <= 1'b0;
    end else begin
      sh_load <= search_start;
    end
  end

  always_ff @(posedge gclk_search) begin
    cfg_n1 <= search_config[7:4];
    cfg_n2 <= search_config[9:8];
    cfg_limit <= search_config[26:24];
    scale_sh <= $signed({2'b00, search_rho[21:16]}) + $signed({5'd0, log2_ports}) - $signed({3'd0, search_gsh}) - 8'sd6;
    rho1 <= search_rho[15:0];
  end

  // rho_m div 3, one quotient bit a cycle while layer 1 runs
  assign third_sum = {third_rem, third_source[15]};

  always_ff @(posedge gclk_cfg) begin
    if (!srst_n) begin
      third_count <= 5'd0;
    end else if (search_start) begin
      third_count <= 5'd16;
    end else if (third_count != 5'd0) begin
      third_count <= third_count - 5'd1;
    end
  end

  always_ff @(posedge gclk_cfg) begin
    if (search_start) begin
      third_source <= search_rho[15:0];
      third_rem <= 2'd0;
    end else if (third_count != 5'd0) begin
      third_source <= {third_source[14:0], 1'b0};
      third_rem <= (third_sum >= 3'd3) ? 2'(third_sum - 3'd3) : third_sum[1:0];
      rho3 <= {rho3[14:0], third_sum >= 3'd3};
    end
  end

  // -------------------------------------------------------------------------
  // Layer-1 winner

  logic        gclk_win;
  logic [26:0] t00;
  logic [27:1] t11;
  logic [25:0] t01_pm;
  logic [27:1] t01_cross;
  logic        sigma;

  clock_gate u_gate_win (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_win)
  );

  // The winner's terms arrive sign-extended, with bit 0 of T11 equal to that of T00 and bit 0 of
  // the cross half of T01 zero, so only the other bits are stored.
  always_ff @(posedge gclk_win) begin
    t00 <= win_t00[26:0];
    t11 <= win_t11[27:1];
    t01_pm <= win_t01[25:0];
    t01_cross <= win_t01[59:33];
    sigma <= win_n[1];
  end

  // -------------------------------------------------------------------------
  // Controller state (declared here, driven below)

  phase_t      phase;
  logic [2:0]  rank;
  logic [1:0]  chosen_count;
  logic [3:0]  col1;
  logic [3:0]  col2;
  logic [3:0]  col3;
  logic [15:0] chosen;
  logic [7:0]  mask;
  logic [14:0] capacity;
  logic [3:0]  cand_j;
  logic        table_ready;
  logic [7:0]  init_mask;
  logic [127:0] members;
  logic [15:0] valid_cols;

  // -------------------------------------------------------------------------
  // Layer banks: table writes, and reads for the fetch

  logic        gclk_ram;
  logic [1:0]  ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic        read_issue;
  logic [7:0]  read_index;

  clock_gate u_gate_ram (
    .clk         (clk),
    .enable      (tbl_valid | read_issue | (|ram_ce)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_ram)
  );

  // Entry i,j of the table sits in bank index[0] at address index[7:1]
  always_ff @(posedge gclk_ram) begin
    if (!srst_n) begin
      ram_ce <= 2'b00;
    end else if (tbl_valid) begin
      ram_ce <= {tbl_index[0], ~tbl_index[0]};
    end else if (read_issue) begin
      ram_ce <= {read_index[0], ~read_index[0]};
    end else begin
      ram_ce <= 2'b00;
    end
  end

  always_ff @(posedge gclk_ram) begin
    ram_wdata <= tbl_data;
    if (tbl_valid) begin
      ram_we <= 1'b1;
      ram_addr <= tbl_index[7:1];
    end else begin
      ram_we <= 1'b0;
      ram_addr <= read_index[7:1];
    end
  end

  ram_128x64 u_layer_bank0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (bank0_rdata)
  );

  ram_128x64 u_layer_bank1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (bank1_rdata)
  );

  // -------------------------------------------------------------------------
  // Fetch: table entries of one candidate (or of a hypothesis start) into the scaler

  typedef struct packed {
    logic       valid;
    logic       from_ram;
    logic [1:0] win_sel;
    logic       bank;
    logic       pair;
    logic       negate;
    logic [3:0] tag;
    logic       rho_first;
  } item_t;

  logic        gclk_fetch;
  logic        fetch_req;
  logic        fetch_start_list;
  logic        fetch_need_c1;
  logic        fetch_active;
  logic [2:0]  fetch_item;
  logic [2:0]  fetch_count;
  logic        fetch_hold;
  logic [1:0]  fetch_k;
  logic        fetch_start;
  item_t       item;
  item_t       meta1;
  item_t       meta2;
  item_t       meta3;
  logic        im_pending;
  logic [3:0]  entry_row;
  logic [3:0]  entry_col;
  logic [3:0]  entry_high;
  logic [3:0]  entry_low;
  logic [6:0]  triangle;
  logic [7:0]  entry_index;
  logic        item_issue;

  clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (search_start | fetch_req | fetch_active | meta1.valid | meta2.valid | meta3.valid | im_pending),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_fetch)
  );

  // Entry (row, col) of item fetch_item: the newest column first, then the older ones, then j,j
  always_comb begin
    entry_row = 4'd0;
    entry_col = cand_j;
    if (fetch_item == 3'(fetch_k)) begin
      entry_row = cand_j;
    end else if (fetch_item == 3'd0) begin
      entry_row = (fetch_k == 2'd3) ? col2 : (fetch_k == 2'd2) ? col1 : 4'd0;
    end else if (fetch_item == 3'd2) begin
      entry_row = col1;
    end
  end

  assign entry_high = (entry_row > entry_col) ? entry_row : entry_col;
  assign entry_low = (entry_row > entry_col) ? entry_col : entry_row;

  always_comb begin
    case (entry_high)
      4'd0: triangle = 7'd0;
      4'd1: triangle = 7'd1;
      4'd2: triangle = 7'd3;
      4'd3: triangle = 7'd6;
      4'd4: triangle = 7'd10;
      4'd5: triangle = 7'd15;
      4'd6: triangle = 7'd21;
      4'd7: triangle = 7'd28;
      4'd8: triangle = 7'd36;
      4'd9: triangle = 7'd45;
      4'd10: triangle = 7'd55;
      4'd11: triangle = 7'd66;
      4'd12: triangle = 7'd78;
      4'd13: triangle = 7'd91;
      4'd14: triangle = 7'd105;
      default: triangle = 7'd120;
    endcase
  end

  assign entry_index = {1'b0, triangle} + {4'd0, entry_low};

  // Item of the current list position
  always_comb begin
    item = '0;
    item.valid = fetch_active;
    if (fetch_start_list) begin
      item.pair = 1'b0;
      case (fetch_item)
        3'd0: begin
          item.win_sel = 2'd0;
          item.tag = G_C1;
          item.rho_first = 1'b1;
        end
        3'd1: begin
          item.win_sel = 2'd0;
          item.tag = G_X00;
        end
        3'd2: begin
          item.win_sel = 2'd1;
          item.pair = 1'b1;
          item.tag = G_B0;
        end
        default: begin
          item.win_sel = 2'd2;
          item.tag = G_XJJ;
        end
      endcase
    end else begin
      item.from_ram = (entry_index > 8'd2);
      item.win_sel = entry_index[1:0];
      item.bank = entry_index[0];
      item.pair = (fetch_item != 3'(fetch_k));
      item.negate = (entry_row > entry_col);
      if (fetch_item == 3'(fetch_k)) begin
        item.tag = G_XJJ;
      end else if (fetch_item == 3'd0) begin
        item.tag = (fetch_k == 2'd3) ? G_B2 : (fetch_k == 2'd2) ? G_B1 : G_B0;
      end else if (fetch_item == 3'd1) begin
        item.tag = G_B0;
      end else begin
        item.tag = G_B1;
      end
    end
  end

  assign item_issue = fetch_active && !fetch_hold && (!item.from_ram || table_ready);
  assign read_issue = item_issue && item.from_ram;
  assign read_index = entry_index;

  always_ff @(posedge gclk_fetch) begin
    if (!srst_n) begin
      fetch_active <= 1'b0;
      fetch_hold <= 1'b0;
      meta1 <= '0;
      meta2 <= '0;
      meta3 <= '0;
      im_pending <= 1'b0;
    end else begin
      if (search_start) begin
        fetch_active <= 1'b0;
      end else if (fetch_req) begin
        fetch_active <= 1'b1;
        fetch_hold <= 1'b0;
      end else if (item_issue) begin
        fetch_active <= (fetch_item != fetch_count);
        fetch_hold <= item.pair;
      end else begin
        fetch_hold <= 1'b0;
      end
      meta1 <= item_issue ? item : '0;
      meta2 <= meta1;
      meta3 <= meta2;
      im_pending <= meta3.valid && meta3.pair;
    end
  end

  always_ff @(posedge gclk_fetch) begin
    if (fetch_req) begin
      fetch_item <= fetch_start ? (fetch_need_c1 ? 3'd0 : 3'd1) : 3'd0;
      fetch_start_list <= fetch_start;
      fetch_count <= fetch_start ? ((fetch_need_c1 && cfg_limit == 3'd1) ? 3'd0 : 3'd3) : 3'(fetch_k);
    end else if (item_issue) begin
      fetch_item <= fetch_item + 3'd1;
    end
  end

  // Read register, loaded in the cycle after the bank read
  logic        gclk_read;
  logic [63:0] read_data;

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (meta2.valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_read)
  );

  always_ff @(posedge gclk_read) begin
    if (meta2.from_ram) begin
      read_data <= meta2.bank ? bank1_rdata : bank0_rdata;
    end else if (meta2.win_sel == 2'd1) begin
      read_data <= {{4{t01_cross[27]}}, t01_cross, 1'b0, {6{t01_pm[25]}}, t01_pm};
    end else if (meta2.win_sel == 2'd2) begin
      read_data <= {32'd0, {4{t11[27]}}, t11, t00[0]};
    end else begin
      read_data <= {32'd0, {5{t00[26]}}, t00};
    end
  end

  // -------------------------------------------------------------------------
  // Scaler and the scaled values b, x(j,j)

  logic               scale_valid;
  logic [31:0]        scale_value;
  logic               scale_negate;
  logic [3:0]         scale_tag;
  logic [15:0]        rho_cur;
  logic [3:0]         im_tag;
  logic               im_negate;
  logic               scaled_valid;
  logic [19:0]        scaled_value;
  logic [3:0]         scaled_tag;
  logic [15:0]        rho_nu;

  // The imaginary part follows the real part by one cycle
  always_ff @(posedge gclk_fetch) begin
    im_tag <= meta3.tag + 4'd1;
    im_negate <= meta3.negate;
  end

  assign scale_valid = meta3.valid || im_pending;
  assign scale_value = meta3.valid ? read_data[31:0] : read_data[63:32];
  assign scale_negate = !meta3.valid && im_negate;
  assign scale_tag = meta3.valid ? meta3.tag : im_tag;

  always_comb begin
    case (rank)
      3'd2: rho_nu = {1'b0, rho1[15:1]};
      3'd3: rho_nu = rho3;
      3'd4: rho_nu = {2'b00, rho1[15:2]};
      default: rho_nu = rho1;
    endcase
  end

  assign rho_cur = (meta3.valid && meta3.rho_first) ? rho1 : rho_nu;

  table_scaler u_scaler (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .in_valid  (scale_valid),
    .in_value  (scale_value),
    .in_negate (scale_negate),
    .in_tag    (scale_tag),
    .rho       (rho_cur),
    .sh_load   (sh_load),
    .sh        (scale_sh),
    .out_valid (scaled_valid),
    .out_value (scaled_value),
    .out_tag   (scaled_tag)
  );

  // Scaled values and their ready flags
  logic               gclk_vec;
  logic signed [19:0] b_re [3];
  logic signed [19:0] b_im [3];
  logic signed [20:0] xjj_biased;
  logic [2:0]         b_ready;
  logic               xjj_ready;

  // Inverse, fold terms and candidate u
  logic               gclk_work;
  logic signed [21:0] m00;
  logic signed [21:0] m11;
  logic signed [21:0] m22;
  logic signed [21:0] m01_re;
  logic signed [21:0] m01_im;
  logic signed [21:0] m02_re;
  logic signed [21:0] m02_im;
  logic signed [21:0] m12_re;
  logic signed [21:0] m12_im;
  logic signed [21:0] v_re [2];
  logic signed [21:0] v_im [2];
  logic [1:0]         negate_pending;
  logic signed [19:0] u_re [3];
  logic signed [19:0] u_im [3];
  logic signed [21:0] v0_re;
  logic signed [21:0] v0_im;
  logic signed [21:0] v1_re;
  logic signed [21:0] v1_im;
  logic signed [19:0] u0_re;
  logic signed [19:0] u0_im;
  logic signed [19:0] u1_re;
  logic signed [19:0] u1_im;
  logic signed [19:0] u2_re;
  logic signed [19:0] u2_im;

  // Score and winner
  logic               gclk_best;
  logic               gclk_score;
  logic               gclk_winner;
  logic [18:0]        s_reg;
  logic               s_valid;
  logic [18:0]        best_s;
  logic [3:0]         best_j;
  logic [22:0]        best_norm;
  typedef logic signed [19:0] u_entry_t;

  u_entry_t [1:0] best_u_re;
  u_entry_t [1:0] best_u_im;

  // Programs
  // prog_id selects a program table and stays binary. Synthesis would otherwise recode it one-hot
  // as a state machine, and its flops would no longer match the RTL's bits.
  logic        prog_run;
  (* fsm_encoding = "none" *)
  logic [2:0]  prog_id;
  logic [3:0]  prog_step;
  op_t [1:0]   op_lane;
  logic        op_end;
  logic        prog_ready;
  logic        prog_issue;
  logic        prog_done;
  logic        prog_start;
  logic [2:0]  prog_start_id;

  // Divider
  logic        div_load;
  logic [22:0] div_norm;
  logic        div_finish;
  logic [20:0] div_quotient;

  // Lanes
  logic               lane_issue [2];
  logic signed [21:0] lane_a1 [2];
  logic signed [19:0] lane_b1 [2];
  logic signed [21:0] lane_a2 [2];
  logic signed [19:0] lane_b2 [2];
  logic               lane_p1_im [2];
  logic               lane_p2_im [2];
  logic               lane_p1_neg [2];
  logic               lane_p2_neg [2];
  logic [45:0]        lane_preload_re [2];
  logic [45:0]        lane_preload_im [2];
  logic               lane_valid [2];
  logic               lane_last [2];
  logic signed [21:0] lane_sat22_re [2];
  logic signed [21:0] lane_sat22_im [2];
  logic signed [19:0] lane_sat20_re [2];
  logic signed [19:0] lane_sat20_im [2];
  logic [18:0]        lane_score [2];
  logic               post [2];

  // Result destinations per lane, registered at the last operation's issue
  logic [1:0]         hit_m00;
  logic [1:0]         hit_m11;
  logic [1:0]         hit_m01;
  logic [1:0]         hit_v0;
  logic [1:0]         hit_v1;
  logic [1:0]         hit_u0;
  logic [1:0]         hit_u1_re;
  logic [1:0]         hit_u1_im;
  logic [1:0]         hit_u2_re;
  logic [1:0]         hit_u2_im;
  logic [1:0]         hit_s;

  // -------------------------------------------------------------------------
  // Start of a hypothesis: d0 from the scaled T00, its capacity and reciprocal

  logic               gclk_d0;
  logic               gclk_x00;
  logic               x00_valid;
  logic               x00_c1;
  logic signed [20:0] x00_biased;
  logic [18:0]        d0;
  logic [22:0]        d0_norm;
  logic [11:0]        d0_log;
  logic               c1_event;
  logic               start_event;

  clock_gate u_gate_d0 (
    .clk         (clk),
    .enable      (scaled_valid | x00_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_d0)
  );

  always_ff @(posedge gclk_d0) begin
    if (!srst_n) begin
      x00_valid <= 1'b0;
    end else begin
      x00_valid <= scaled_valid && ((scaled_tag == G_X00) || (scaled_tag == G_C1));
    end
  end

  clock_gate u_gate_x00 (
    .clk         (clk),
    .enable      (scaled_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_x00)
  );

  // Kept as 64 + x(0,0), so d0 needs no adder ahead of the reciprocal
  always_ff @(posedge gclk_x00) begin
    x00_biased <= 21'(signed'(scaled_value)) + 21'sd64;
    x00_c1 <= (scaled_tag == G_C1);
  end

  assign d0 = (x00_biased < 21'sd64) ? 19'd64 : (x00_biased > 21'sd524287) ? 19'h7FFFF : x00_biased[18:0];
  assign d0_norm = normalize(d0);
  assign d0_log = {d0_norm[22:19], d0_norm[17:10]};
  assign c1_event = x00_valid && x00_c1 && ((phase == PH_START) || (phase == PH_C1));
  assign start_event = x00_valid && !x00_c1 && (phase == PH_START);

  // -------------------------------------------------------------------------
  // Reciprocal

  reciprocal u_reciprocal (
    .clk      (clk),
    .srst_n   (srst_n),
    .scan_en  (scan_en),
    .load     (div_load),
    .d_in     (div_norm[18:0]),
    .shift_in (div_norm[22:19]),
    .finish   (div_finish),
    .quotient (div_quotient)
  );

  // -------------------------------------------------------------------------
  // Program tables. Step t reads results written up to t, a lane result is visible two steps
  // after its last operation, and v turns into -v one step later.

  function automatic logic [34:0] program_step(input logic [2:0] id, input logic [3:0] step);
    op_t a;
    op_t b;
    logic finish;
    a = NOP;
    b = NOP;
    finish = 1'b0;
    case (id)
      P_SCORE1: begin
        case (step)
          4'd0: a = op(K_RC, A_M00, B_B0, 1'b0, T_U0, 1'b1, 1'b1);
          4'd2: begin
            a = op(K_DOT, A_U0, B_B0, 1'b1, T_S, 1'b1, 1'b1);
            finish = 1'b1;
          end
          default: a = NOP;
        endcase
      end
      P_SCORE2: begin
        case (step)
          4'd0: begin
            a = op(K_DOT, A_M01, B_B1, 1'b0, T_U0, 1'b1, 1'b0);
            b = op(K_RC, A_M11, B_B1, 1'b0, T_U1, 1'b1, 1'b0);
          end
          4'd1: a = op(K_CROSS, A_M01, B_B1, 1'b0, T_U0, 1'b0, 1'b0);
          4'd2: begin
            a = op(K_RC, A_M00, B_B0, 1'b0, T_U0, 1'b0, 1'b1);
            b = op(K_DOT, A_M10, B_B0, 1'b0, T_U1, 1'b0, 1'b0);
          end
          4'd3: b = op(K_CROSS, A_M10, B_B0, 1'b0, T_U1, 1'b0, 1'b1);
          4'd4: a = op(K_DOT, A_U0, B_B0, 1'b1, T_S, 1'b1, 1'b0);
          4'd5: begin
            a = op(K_DOT, A_U1, B_B1, 1'b1, T_S, 1'b0, 1'b1);
            finish = 1'b1;
          end
          default: a = NOP;
        endcase
      end
      P_SCORE3: begin
        case (step)
          4'd0: begin
            a = op(K_DOT, A_M02, B_B2, 1'b0, T_U0, 1'b1, 1'b0);
            b = op(K_DOT, A_M12, B_B2, 1'b0, T_U1, 1'b1, 1'b0);
          end
          4'd1: begin
            a = op(K_CROSS, A_M02, B_B2, 1'b0, T_U0, 1'b0, 1'b0);
            b = op(K_CROSS, A_M12, B_B2, 1'b0, T_U1, 1'b0, 1'b0);
          end
          4'd2: begin
            a = op(K_RC, A_M00, B_B0, 1'b0, T_U0, 1'b0, 1'b0);
            b = op(K_DOT, A_M10, B_B0, 1'b0, T_U1, 1'b0, 1'b0);
          end
          4'd3: begin
            a = op(K_DOT, A_M01, B_B1, 1'b0, T_U0, 1'b0, 1'b0);
            b = op(K_CROSS, A_M10, B_B0, 1'b0, T_U1, 1'b0, 1'b0);
          end
          4'd4: begin
            a = op(K_CROSS, A_M01, B_B1, 1'b0, T_U0, 1'b0, 1'b1);
            b = op(K_RC, A_M11, B_B1, 1'b0, T_U1, 1'b0, 1'b1);
          end
          4'd5: begin
            a = op(K_RC, A_M22, B_B2, 1'b0, T_U2R, 1'b1, 1'b0);
            b = op(K_RC, A_M22, B_B2, 1'b0, T_U2I, 1'b1, 1'b0);
          end
          4'd6: begin
            a = op(K_DOT, A_M20, B_B0, 1'b0, T_U2R, 1'b0, 1'b0);
            b = op(K_CROSS, A_M20, B_B0, 1'b0, T_U2I, 1'b0, 1'b0);
          end
          4'd7: begin
            a = op(K_DOT, A_M21, B_B1, 1'b0, T_U2R, 1'b0, 1'b1);
            b = op(K_CROSS, A_M21, B_B1, 1'b0, T_U2I, 1'b0, 1'b1);
          end
          4'd8: a = op(K_DOT, A_U0, B_B0, 1'b1, T_S, 1'b1, 1'b0);
          4'd9: a = op(K_DOT, A_U2, B_B2, 1'b1, T_S, 1'b0, 1'b0);
          4'd10: begin
            a = op(K_DOT, A_U1, B_B1, 1'b1, T_S, 1'b0, 1'b1);
            finish = 1'b1;
          end
          default: a = NOP;
        endcase
      end
      P_FOLD1: begin
        case (step)
          4'd0: a = op(K_RC, A_M11, B_W0, 1'b0, T_V0, 1'b1, 1'b1);
          4'd2: a = op(K_DOT, A_V0, B_W0, 1'b1, T_M00, 1'b1, 1'b1);
          4'd3: begin
            a = op(K_RC, A_M11, B_B1, 1'b0, T_U1, 1'b1, 1'b0);
            b = op(K_DOT, A_M01, B_B1, 1'b0, T_U0, 1'b1, 1'b0);
          end
          4'd4: b = op(K_CROSS, A_M01, B_B1, 1'b0, T_U0, 1'b0, 1'b0);
          4'd5: begin
            a = op(K_DOT, A_M10, B_B0, 1'b0, T_U1, 1'b0, 1'b0);
            b = op(K_RC, A_M00, B_B0, 1'b0, T_U0, 1'b0, 1'b1);
          end
          4'd6: a = op(K_CROSS, A_M10, B_B0, 1'b0, T_U1, 1'b0, 1'b1);
          4'd7: b = op(K_DOT, A_U0, B_B0, 1'b1, T_S, 1'b1, 1'b0);
          4'd8: begin
            b = op(K_DOT, A_U1, B_B1, 1'b1, T_S, 1'b0, 1'b1);
            finish = 1'b1;
          end
          default: a = NOP;
        endcase
      end
      default: begin
        case (step)
          4'd0: begin
            a = op(K_RC, A_M22, B_W0, 1'b0, T_V0, 1'b1, 1'b1);
            b = op(K_RC, A_M22, B_W1, 1'b0, T_V1, 1'b1, 1'b1);
          end
          4'd2: begin
            a = op(K_DOT, A_V0, B_W0, 1'b1, T_M00, 1'b1, 1'b1);
            b = op(K_DOT, A_V0, B_W1, 1'b1, T_M01, 1'b1, 1'b0);
          end
          4'd3: begin
            a = op(K_DOT, A_V1, B_W1, 1'b1, T_M11, 1'b1, 1'b1);
            b = op(K_CROSS, A_V0, B_W1, 1'b1, T_M01, 1'b0, 1'b1);
          end
          4'd4: begin
            a = op(K_RC, A_M22, B_B2, 1'b0, T_U2, 1'b1, 1'b0);
            b = op(K_DOT, A_M02, B_B2, 1'b0, T_U0, 1'b1, 1'b0);
          end
          4'd5: begin
            a = op(K_DOT, A_M20, B_B0, 1'b0, T_U2, 1'b0, 1'b0);
            b = op(K_CROSS, A_M02, B_B2, 1'b0, T_U0, 1'b0, 1'b0);
          end
          4'd6: begin
            a = op(K_CROSS, A_M20, B_B0, 1'b0, T_U2, 1'b0, 1'b0);
            b = op(K_RC, A_M00, B_B0, 1'b0, T_U0, 1'b0, 1'b0);
          end
          4'd7: begin
            a = op(K_DOT, A_M21, B_B1, 1'b0, T_U2, 1'b0, 1'b0);
            b = op(K_DOT, A_M01, B_B1, 1'b0, T_U0, 1'b0, 1'b0);
          end
          4'd8: begin
            a = op(K_CROSS, A_M21, B_B1, 1'b0, T_U2, 1'b0, 1'b1);
            b = op(K_CROSS, A_M01, B_B1, 1'b0, T_U0, 1'b0, 1'b1);
          end
          4'd9: begin
            a = op(K_DOT, A_M12, B_B2, 1'b0, T_U1R, 1'b1, 1'b0);
            b = op(K_CROSS, A_M12, B_B2, 1'b0, T_U1I, 1'b1, 1'b0);
          end
          4'd10: begin
            a = op(K_DOT, A_M10, B_B0, 1'b0, T_U1R, 1'b0, 1'b0);
            b = op(K_CROSS, A_M10, B_B0, 1'b0, T_U1I, 1'b0, 1'b0);
          end
          4'd11: begin
            a = op(K_RC, A_M11, B_B1, 1'b0, T_U1R, 1'b0, 1'b1);
            b = op(K_RC, A_M11, B_B1, 1'b0, T_U1I, 1'b0, 1'b1);
          end
          4'd12: a = op(K_DOT, A_U0, B_B0, 1'b1, T_S, 1'b1, 1'b0);
          4'd13: a = op(K_DOT, A_U2, B_B2, 1'b1, T_S, 1'b0, 1'b0);
          4'd14: begin
            a = op(K_DOT, A_U1, B_B1, 1'b1, T_S, 1'b0, 1'b1);
            finish = 1'b1;
          end
          default: a = NOP;
        endcase
      end
    endcase
    program_step = {finish, a, b};
  endfunction

  // Operands of a step must be in place: b from the fetch, x(j,j) for the score preload
  function automatic logic op_ready(input op_t o, input logic [2:0] b_flags, input logic xjj_flag);
    op_ready = 1'b1;
    if (o.valid && (o.b_sel <= B_B2) && !b_flags[o.b_sel[1:0]]) begin
      op_ready = 1'b0;
    end
    if (o.valid && (o.target == T_S) && !xjj_flag) begin
      op_ready = 1'b0;
    end
  endfunction

  logic        gclk_prog;
  logic [3:0]  step_next;
  logic [2:0]  id_next;
  logic [34:0] step_word;

  clock_gate u_gate_prog (
    .clk         (clk),
    .enable      (prog_run | prog_start | search_start),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_prog)
  );

  assign prog_ready = op_ready(op_lane[0], b_ready, xjj_ready) && op_ready(op_lane[1], b_ready, xjj_ready);
  assign prog_issue = prog_run && prog_ready;
  assign prog_done = prog_issue && op_end;
  assign id_next = prog_start ? prog_start_id : prog_id;
  assign step_next = prog_start ? 4'd0 : prog_step + 4'd1;
  assign step_word = program_step(id_next, step_next);

  always_ff @(posedge gclk_prog) begin
    if (!srst_n) begin
      prog_run <= 1'b0;
    end else if (search_start) begin
      prog_run <= 1'b0;
    end else if (prog_start) begin
      prog_run <= 1'b1;
    end else if (prog_done) begin
      prog_run <= 1'b0;
    end
  end

  // The next step's operations are looked up a cycle ahead, so a step's operand selects come from flops
  logic gclk_step;

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (prog_start | prog_issue),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_step)
  );

  always_ff @(posedge gclk_step) begin
    prog_id <= id_next;
    prog_step <= step_next;
    op_end <= step_word[34];
    op_lane[0] <= step_word[33:17];
    op_lane[1] <= step_word[16:0];
  end

  // -------------------------------------------------------------------------
  // Lane operands

  for (genvar n = 0; n < 2; n++) begin : g_lane
    op_t                o;
    logic signed [21:0] a_re;
    logic signed [21:0] a_im;
    logic               a_mirror;
    logic signed [19:0] bb_re;
    logic signed [19:0] bb_im;
    logic               score;

    assign o = op_lane[n];

    // A operand; a mirrored entry is read as its conjugate, and -(-2^21) saturates to 2^21 - 1
    always_comb begin
      a_mirror = 1'b0;
      case (o.a_sel)
        A_M00: begin
          a_re = m00;
          a_im = '0;
        end
        A_M01: begin
          a_re = m01_re;
          a_im = m01_im;
        end
        A_M02: begin
          a_re = m02_re;
          a_im = m02_im;
        end
        A_M10: begin
          a_re = m01_re;
          a_im = {m01_im[21:1], m01_im[0] | (m01_im == MIN22)};
          a_mirror = 1'b1;
        end
        A_M11: begin
          a_re = m11;
          a_im = '0;
        end
        A_M12: begin
          a_re = m12_re;
          a_im = m12_im;
        end
        A_M20: begin
          a_re = m02_re;
          a_im = {m02_im[21:1], m02_im[0] | (m02_im == MIN22)};
          a_mirror = 1'b1;
        end
        A_M21: begin
          a_re = m12_re;
          a_im = {m12_im[21:1], m12_im[0] | (m12_im == MIN22)};
          a_mirror = 1'b1;
        end
        A_M22: begin
          a_re = m22;
          a_im = '0;
        end
        A_V0: begin
          a_re = v_re[0];
          a_im = v_im[0];
        end
        A_V1: begin
          a_re = v_re[1];
          a_im = v_im[1];
        end
        A_U0: begin
          a_re = 22'(u_re[0]);
          a_im = 22'(u_im[0]);
        end
        A_U1: begin
          a_re = 22'(u_re[1]);
          a_im = 22'(u_im[1]);
        end
        default: begin
          a_re = 22'(u_re[2]);
          a_im = 22'(u_im[2]);
        end
      endcase
    end

    always_comb begin
      case (o.b_sel)
        B_B0: begin
          bb_re = b_re[0];
          bb_im = b_im[0];
        end
        B_B1: begin
          bb_re = b_re[1];
          bb_im = b_im[1];
        end
        B_B2: begin
          bb_re = b_re[2];
          bb_im = b_im[2];
        end
        B_W0: begin
          bb_re = best_u_re[0];
          bb_im = best_u_im[0];
        end
        default: begin
          bb_re = best_u_re[1];
          bb_im = best_u_im[1];
        end
      endcase
    end

    // RC: a.re*b into re and im; DOT: Re(a*b); CROSS: Im(a*b). The score subtracts q.
    assign score = (o.target == T_S);
    assign lane_issue[n] = prog_issue && o.valid;
    assign lane_a1[n] = a_re;
    assign lane_b1[n] = (o.kind == K_CROSS) ? bb_im : bb_re;
    assign lane_a2[n] = (o.kind == K_RC) ? a_re : a_im;
    assign lane_b2[n] = (o.kind == K_CROSS) ? bb_re : bb_im;
    assign lane_p1_im[n] = (o.kind == K_CROSS);
    assign lane_p2_im[n] = (o.kind != K_DOT);
    assign lane_p1_neg[n] = score ^ ((o.kind == K_CROSS) && o.conj_b);
    assign lane_p2_neg[n] = score ^ ((o.kind == K_RC) ? o.conj_b : (o.kind == K_DOT) ? (a_mirror == o.conj_b) : a_mirror);

    // Preload and destination selects for the sum stage. They are decoded from the operation at
    // issue and registered, so the sum stage sees one-hot flops and not the target's decode.
    logic pick_m00;
    logic pick_m11;
    logic pick_m01;
    logic pick_s;

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        pick_m00 <= 1'b0;
        pick_m11 <= 1'b0;
        pick_m01 <= 1'b0;
        pick_s <= 1'b0;
        hit_m00[n] <= 1'b0;
        hit_m11[n] <= 1'b0;
        hit_m01[n] <= 1'b0;
        hit_v0[n] <= 1'b0;
        hit_v1[n] <= 1'b0;
        hit_u0[n] <= 1'b0;
        hit_u1_re[n] <= 1'b0;
        hit_u1_im[n] <= 1'b0;
        hit_u2_re[n] <= 1'b0;
        hit_u2_im[n] <= 1'b0;
        hit_s[n] <= 1'b0;
      end else begin
        pick_m00 <= lane_issue[n] && o.first && (o.target == T_M00);
        pick_m11 <= lane_issue[n] && o.first && (o.target == T_M11);
        pick_m01 <= lane_issue[n] && o.first && (o.target == T_M01);
        pick_s <= lane_issue[n] && o.first && (o.target == T_S);
        hit_m00[n] <= lane_issue[n] && o.last && (o.target == T_M00);
        hit_m11[n] <= lane_issue[n] && o.last && (o.target == T_M11);
        hit_m01[n] <= lane_issue[n] && o.last && (o.target == T_M01);
        hit_v0[n] <= lane_issue[n] && o.last && (o.target == T_V0);
        hit_v1[n] <= lane_issue[n] && o.last && (o.target == T_V1);
        hit_u0[n] <= lane_issue[n] && o.last && (o.target == T_U0);
        hit_u1_re[n] <= lane_issue[n] && o.last && ((o.target == T_U1) || (o.target == T_U1R));
        hit_u1_im[n] <= lane_issue[n] && o.last && ((o.target == T_U1) || (o.target == T_U1I));
        hit_u2_re[n] <= lane_issue[n] && o.last && ((o.target == T_U2) || (o.target == T_U2R));
        hit_u2_im[n] <= lane_issue[n] && o.last && ((o.target == T_U2) || (o.target == T_U2I));
        hit_s[n] <= lane_issue[n] && o.last && score;
      end
    end

    assign lane_preload_re[n] = ({46{pick_m00}} & {{12{m00[21]}}, m00, 12'd0})
                              | ({46{pick_m11}} & {{12{m11[21]}}, m11, 12'd0})
                              | ({46{pick_m01}} & {{12{m01_re[21]}}, m01_re, 12'd0})
                              | ({46{pick_s}} & {34'(xjj_biased), 12'hFFF});
    assign lane_preload_im[n] = {46{pick_m01}} & {{12{m01_im[21]}}, m01_im, 12'd0};

    layer_mac_lane u_lane (
      .clk         (clk),
      .srst_n      (srst_n),
      .scan_en     (scan_en),
      .issue       (lane_issue[n]),
      .first       (o.first),
      .last        (o.last),
      .a1          (lane_a1[n]),
      .b1          (lane_b1[n]),
      .a2          (lane_a2[n]),
      .b2          (lane_b2[n]),
      .p1_to_im    (lane_p1_im[n]),
      .p2_to_im    (lane_p2_im[n]),
      .p1_negate   (lane_p1_neg[n]),
      .p2_negate   (lane_p2_neg[n]),
      .preload_re  (lane_preload_re[n]),
      .preload_im  (lane_preload_im[n]),
      .sum_valid   (lane_valid[n]),
      .sum_last    (lane_last[n]),
      .wide_re     (lane_sat22_re[n]),
      .wide_im     (lane_sat22_im[n]),
      .narrow_re   (lane_sat20_re[n]),
      .narrow_im   (lane_sat20_im[n]),
      .score       (lane_score[n])
    );

    assign post[n] = lane_valid[n] && lane_last[n];
  end

  // -------------------------------------------------------------------------
  // Scaled values from the scaler

  logic fetch_clear;

  clock_gate u_gate_vec (
    .clk         (clk),
    .enable      (scaled_valid | fetch_clear),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_vec)
  );

  always_ff @(posedge gclk_vec) begin
    if (!srst_n) begin
      b_ready <= 3'b000;
      xjj_ready <= 1'b0;
    end else if (fetch_clear) begin
      b_ready <= 3'b000;
      xjj_ready <= 1'b0;
    end else if (scaled_valid) begin
      case (scaled_tag)
        4'd1: b_ready[0] <= 1'b1;
        4'd3: b_ready[1] <= 1'b1;
        4'd5: b_ready[2] <= 1'b1;
        G_XJJ: xjj_ready <= 1'b1;
        default: begin
        end
      endcase
    end
  end

  // Slot t holds the scaled value of tag t: b0, b1, b2 as real and imaginary parts
  logic signed [19:0] slot [6];

  for (genvar t = 0; t < 6; t++) begin : g_slot
    logic               gclk_slot;
    logic signed [19:0] value;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (scaled_valid && (scaled_tag == 4'(t))),
      .test_enable (scan_en),
      .force_open  (~srst_n),
      .gated_clk   (gclk_slot)
    );

    always_ff @(posedge gclk_slot) begin
      value <= scaled_value;
    end

    assign slot[t] = value;
  end

  for (genvar i = 0; i < 3; i++) begin : g_b
    assign b_re[i] = slot[2*i];
    assign b_im[i] = slot[2*i+1];
  end

  // x(j,j) is kept as 64 + x(j,j), so the score's preload has no adder in the lane's sum stage
  logic gclk_xjj;

  clock_gate u_gate_xjj (
    .clk         (clk),
    .enable      (scaled_valid && (scaled_tag == G_XJJ)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_xjj)
  );

  always_ff @(posedge gclk_xjj) begin
    xjj_biased <= 21'(signed'(scaled_value)) + 21'sd64;
  end

  // -------------------------------------------------------------------------
  // Inverse: reciprocal on the diagonal, fold results, -v in the new column

  logic [1:0]         new_index;
  logic               div_m00;
  logic               div_m11;
  logic               div_m22;
  logic               negate_m01;
  logic               negate_m02;
  logic               gclk_m00;
  logic               gclk_m11;
  logic               gclk_m22;
  logic               gclk_m01;
  logic               gclk_m02;
  logic               gclk_m12;
  logic               gclk_v0;
  logic               gclk_v1;
  logic               gclk_u0;
  logic               gclk_u1_re;
  logic               gclk_u1_im;
  logic               gclk_u2_re;
  logic               gclk_u2_im;

  assign new_index = chosen_count - 2'd1;

  assign div_m00 = div_finish && (new_index == 2'd0);
  assign div_m11 = div_finish && (new_index == 2'd1);
  assign div_m22 = div_finish && (new_index == 2'd2);
  assign negate_m01 = negate_pending[0] && (new_index == 2'd1);
  assign negate_m02 = negate_pending[0] && (new_index == 2'd2);

  // One gate for each register of the inverse and the work values
  clock_gate u_gate_m00 (
    .clk         (clk),
    .enable      (div_m00 | (|hit_m00)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_m00)
  );

  clock_gate u_gate_m11 (
    .clk         (clk),
    .enable      (div_m11 | (|hit_m11)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_m11)
  );

  clock_gate u_gate_m22 (
    .clk         (clk),
    .enable      (div_m22),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_m22)
  );

  clock_gate u_gate_m01 (
    .clk         (clk),
    .enable      (negate_m01 | (|hit_m01)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_m01)
  );

  clock_gate u_gate_m02 (
    .clk         (clk),
    .enable      (negate_m02),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_m02)
  );

  clock_gate u_gate_m12 (
    .clk         (clk),
    .enable      (negate_pending[1]),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_m12)
  );

  clock_gate u_gate_v0 (
    .clk         (clk),
    .enable      (|hit_v0),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_v0)
  );

  clock_gate u_gate_v1 (
    .clk         (clk),
    .enable      (|hit_v1),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_v1)
  );

  clock_gate u_gate_u0 (
    .clk         (clk),
    .enable      (|hit_u0),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_u0)
  );

  clock_gate u_gate_u1_re (
    .clk         (clk),
    .enable      (|hit_u1_re),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_u1_re)
  );

  clock_gate u_gate_u1_im (
    .clk         (clk),
    .enable      (|hit_u1_im),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_u1_im)
  );

  clock_gate u_gate_u2_re (
    .clk         (clk),
    .enable      (|hit_u2_re),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_u2_re)
  );

  clock_gate u_gate_u2_im (
    .clk         (clk),
    .enable      (|hit_u2_im),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_u2_im)
  );

  // Both lanes may finish in one cycle, each target from one lane
  always_ff @(posedge gclk_m00) begin
    if (div_m00) begin
      m00 <= 22'(div_quotient);
    end else begin
      m00 <= hit_m00[1] ? lane_sat22_re[1] : lane_sat22_re[0];
    end
  end

  always_ff @(posedge gclk_m11) begin
    if (div_m11) begin
      m11 <= 22'(div_quotient);
    end else begin
      m11 <= hit_m11[1] ? lane_sat22_re[1] : lane_sat22_re[0];
    end
  end

  always_ff @(posedge gclk_m22) begin
    m22 <= 22'(div_quotient);
  end

  always_ff @(posedge gclk_m01) begin
    if (negate_m01) begin
      m01_re <= negate22(v_re[0]);
      m01_im <= negate22(v_im[0]);
    end else begin
      m01_re <= hit_m01[1] ? lane_sat22_re[1] : lane_sat22_re[0];
      m01_im <= hit_m01[1] ? lane_sat22_im[1] : lane_sat22_im[0];
    end
  end

  always_ff @(posedge gclk_m02) begin
    m02_re <= negate22(v_re[0]);
    m02_im <= negate22(v_im[0]);
  end

  always_ff @(posedge gclk_m12) begin
    m12_re <= negate22(v_re[1]);
    m12_im <= negate22(v_im[1]);
  end

  // -------------------------------------------------------------------------
  // Fold terms v and candidate u

  logic any_post;

  assign any_post = post[0] | post[1];

  clock_gate u_gate_work (
    .clk         (clk),
    .enable      (any_post | (|negate_pending)),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_work)
  );

  always_ff @(posedge gclk_work) begin
    if (!srst_n) begin
      negate_pending <= 2'b00;
    end else begin
      negate_pending[0] <= |hit_v0;
      negate_pending[1] <= |hit_v1;
    end
  end

  always_ff @(posedge gclk_v0) begin
    v0_re <= hit_v0[1] ? lane_sat22_re[1] : lane_sat22_re[0];
    v0_im <= hit_v0[1] ? lane_sat22_im[1] : lane_sat22_im[0];
  end

  always_ff @(posedge gclk_v1) begin
    v1_re <= hit_v1[1] ? lane_sat22_re[1] : lane_sat22_re[0];
    v1_im <= hit_v1[1] ? lane_sat22_im[1] : lane_sat22_im[0];
  end

  always_ff @(posedge gclk_u0) begin
    u0_re <= hit_u0[1] ? lane_sat20_re[1] : lane_sat20_re[0];
    u0_im <= hit_u0[1] ? lane_sat20_im[1] : lane_sat20_im[0];
  end

  always_ff @(posedge gclk_u1_re) begin
    u1_re <= hit_u1_re[1] ? lane_sat20_re[1] : lane_sat20_re[0];
  end

  always_ff @(posedge gclk_u1_im) begin
    u1_im <= hit_u1_im[1] ? lane_sat20_im[1] : lane_sat20_im[0];
  end

  always_ff @(posedge gclk_u2_re) begin
    u2_re <= hit_u2_re[1] ? lane_sat20_re[1] : lane_sat20_re[0];
  end

  always_ff @(posedge gclk_u2_im) begin
    u2_im <= hit_u2_im[1] ? lane_sat20_im[1] : lane_sat20_im[0];
  end

  assign v_re = '{v0_re, v1_re};
  assign v_im = '{v0_im, v1_im};
  assign u_re = '{u0_re, u1_re, u2_re};
  assign u_im = '{u0_im, u1_im, u2_im};

  // -------------------------------------------------------------------------
  // Score s = clamp(64 + x(j,j) - q): the lane sums 4096 * (64 + x(j,j)) + 4095 - q and clamps it

  logic        post_s;
  logic [18:0] s_next;

  assign post_s = |hit_s;
  assign s_next = hit_s[1] ? lane_score[1] : lane_score[0];

  // -------------------------------------------------------------------------
  // Compare and winner

  logic        scored_first;
  logic        scored_last;
  logic [3:0]  scored_j;
  logic        better;
  logic [22:0] s_norm;
  logic [3:0]  winner_j;
  logic [22:0] winner_norm;
  logic [11:0] winner_log;
  logic        step_final;
  logic        more_layers;
  logic        more_hypotheses;

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (post_s | s_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_best)
  );

  always_ff @(posedge gclk_best) begin
    if (!srst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= post_s;
    end
  end

  clock_gate u_gate_score (
    .clk         (clk),
    .enable      (post_s),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_score)
  );

  always_ff @(posedge gclk_score) begin
    s_reg <= s_next;
  end

  assign better = scored_first || (s_reg > best_s);
  assign s_norm = normalize(s_reg);
  assign winner_j = better ? scored_j : best_j;
  assign winner_norm = better ? s_norm : best_norm;
  assign winner_log = {winner_norm[22:19], winner_norm[17:10]};
  assign step_final = s_valid && scored_last && (phase == PH_LAST);
  assign more_layers = ({1'b0, chosen_count} + 3'd1) < rank;
  assign more_hypotheses = rank < cfg_limit;

  clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (s_valid && better),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_winner)
  );

  always_ff @(posedge gclk_winner) begin
    best_s <= s_reg;
    best_j <= scored_j;
    best_norm <= s_norm;
    best_u_re[0] <= u_re[0];
    best_u_im[0] <= u_im[0];
    best_u_re[1] <= u_re[1];
    best_u_im[1] <= u_im[1];
  end

  // Divider loads: a hypothesis' d0, or the step winner when another layer follows
  assign div_load = start_event || (step_final && more_layers);
  assign div_norm = step_final ? winner_norm : d0_norm;

  // -------------------------------------------------------------------------
  // Candidate masks

  codeword_mask u_codeword_mask (
    .n1        (cfg_n1),
    .n2        (cfg_n2),
    .rank      (rank),
    .sigma     (sigma),
    .init_mask (init_mask),
    .members   (members)
  );

  logic [15:0] winner_members;
  logic [7:0]  winner_keep;
  logic [15:0] later_cols;
  logic        exists_next;
  logic [3:0]  next_j;
  logic [3:0]  first_j;

  for (genvar j = 0; j < 16; j++) begin : g_col
    logic [7:0] in_word;
    for (genvar w = 0; w < 8; w++) begin : g_word
      assign in_word[w] = members[16*w + j];
    end
    assign valid_cols[j] = |(in_word & mask) && !chosen[j];
  end

  for (genvar w = 0; w < 8; w++) begin : g_keep
    assign winner_keep[w] = members[16*w + winner_j];
  end

  assign winner_members = 16'd1 << winner_j;
  assign later_cols = valid_cols & ~((16'd2 << cand_j) - 16'd1);
  assign exists_next = |later_cols;

  always_comb begin
    next_j = 4'd0;
    first_j = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (later_cols[j]) begin
        next_j = 4'(j);
      end
      if (valid_cols[j]) begin
        first_j = 4'(j);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Controller

  logic        gclk_ctrl;
  logic        lat_active;
  logic [7:0]  lat_count;
  logic        step_first;
  logic        gclk_out;

  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      ((phase != PH_IDLE) | search_start | win_valid | tbl_valid | tbl_done | lat_active),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_ctrl)
  );

  // Fetch and program requests
  always_comb begin
    fetch_req = 1'b0;
    fetch_start = 1'b0;
    fetch_need_c1 = 1'b0;
    fetch_k = chosen_count;
    prog_start = 1'b0;
    prog_start_id = P_SCORE1;
    if (win_valid && phase == PH_WAIT_WIN) begin
      fetch_req = 1'b1;
      fetch_start = 1'b1;
      fetch_need_c1 = 1'b1;
    end else if (phase == PH_DONE && more_hypotheses) begin
      fetch_req = 1'b1;
      fetch_start = 1'b1;
    end else if (phase == PH_NEXT) begin
      fetch_req = 1'b1;
    end else if (phase == PH_SCORE && prog_done && exists_next) begin
      fetch_req = 1'b1;
    end
    if (phase == PH_START && div_finish) begin
      prog_start = 1'b1;
      prog_start_id = P_SCORE1;
    end else if (phase == PH_WAIT_Y && div_finish) begin
      prog_start = 1'b1;
      prog_start_id = (chosen_count == 2'd3) ? P_FOLD2 : P_FOLD1;
    end else if (phase == PH_SCORE && prog_done && exists_next) begin
      prog_start = 1'b1;
      prog_start_id = (chosen_count == 2'd3) ? P_SCORE3 : (chosen_count == 2'd2) ? P_SCORE2 : P_SCORE1;
    end
  end

  assign fetch_clear = fetch_req;

  always_ff @(posedge gclk_ctrl) begin
    if (!srst_n) begin
      phase <= PH_IDLE;
      table_ready <= 1'b0;
      lat_active <= 1'b0;
      lat_count <= 8'd0;
    end else begin
      if (search_start) begin
        table_ready <= 1'b0;
      end else if (tbl_done) begin
        table_ready <= 1'b1;
      end

      // latency from a winner register to the next first score
      if (search_start) begin
        lat_active <= 1'b0;
      end else if (win_valid && phase == PH_WAIT_WIN) begin
        lat_active <= (cfg_limit != 3'd1);
        lat_count <= 8'd1;
      end else if (step_final && (more_layers || more_hypotheses)) begin
        lat_active <= 1'b1;
        lat_count <= 8'd0;
      end else if (post_s && scored_first) begin
        lat_active <= 1'b0;
      end else if (lat_active) begin
        lat_count <= lat_count + 8'd1;
      end

      if (search_start) begin
        phase <= PH_WAIT_WIN;
      end else begin
        case (phase)
          PH_WAIT_WIN: begin
            if (win_valid) begin
              phase <= (cfg_limit == 3'd1) ? PH_C1 : PH_START;
            end
          end
          PH_START: begin
            if (div_finish) begin
              phase <= PH_SCORE;
            end
          end
          PH_SCORE: begin
            if (prog_done && !exists_next) begin
              phase <= PH_LAST;
            end
          end
          PH_LAST: begin
            if (step_final) begin
              phase <= more_layers ? PH_NEXT : PH_DONE;
            end
          end
          PH_NEXT: begin
            phase <= PH_WAIT_Y;
          end
          PH_WAIT_Y: begin
            if (div_finish) begin
              phase <= PH_SCORE;
            end
          end
          PH_DONE: begin
            phase <= more_hypotheses ? PH_START : PH_IDLE;
          end
          PH_C1: begin
            if (c1_event) begin
              phase <= PH_IDLE;
            end
          end
          default: begin
            phase <= PH_IDLE;
          end
        endcase
      end
    end
  end

  // Hypothesis and step state
  always_ff @(posedge gclk_ctrl) begin
    if ((win_valid && phase == PH_WAIT_WIN) || (phase == PH_DONE && more_hypotheses)) begin
      rank <= (phase == PH_DONE) ? rank + 3'd1 : (cfg_limit == 3'd1) ? 3'd1 : 3'd2;
      chosen_count <= 2'd1;
      chosen <= 16'd1;
      col1 <= 4'd0;
      col2 <= 4'd0;
      col3 <= 4'd0;
      cand_j <= 4'd1;
      step_first <= 1'b1;
    end else if (step_final) begin
      chosen <= chosen | winner_members;
      mask <= mask & winner_keep;
      chosen_count <= chosen_count + 2'd1;
      capacity <= capacity + {3'd0, winner_log};
      case (chosen_count)
        2'd1: col1 <= winner_j;
        2'd2: col2 <= winner_j;
        default: col3 <= winner_j;
      endcase
    end else if (phase == PH_NEXT) begin
      cand_j <= first_j;
      step_first <= 1'b1;
    end else if (phase == PH_SCORE && prog_done) begin
      scored_j <= cand_j;
      scored_first <= step_first;
      scored_last <= !exists_next;
      if (exists_next) begin
        cand_j <= next_j;
        step_first <= 1'b0;
      end
    end
    if (start_event) begin
      capacity <= {3'd0, d0_log};
    end
    if (phase == PH_START && div_finish) begin
      mask <= init_mask;
    end
  end

  // -------------------------------------------------------------------------
  // Outputs

  logic hyp_load;
  logic gclk_hyp;
  logic done_next;

  assign hyp_load = c1_event || (phase == PH_DONE);

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (hyp_load | hyp_valid | done_next | layers_done | post_s | latency_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    if (!srst_n) begin
      hyp_valid <= 1'b0;
      done_next <= 1'b0;
      layers_done <= 1'b0;
      latency_valid <= 1'b0;
    end else begin
      hyp_valid <= hyp_load;
      done_next <= (c1_event && cfg_limit == 3'd1) || (phase == PH_DONE && !more_hypotheses);
      layers_done <= done_next;
      latency_valid <= post_s && scored_first;
    end
  end

  clock_gate u_gate_hyp (
    .clk         (clk),
    .enable      (hyp_load),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_hyp)
  );

  always_ff @(posedge gclk_hyp) begin
    if (c1_event) begin
      hyp_rank <= 3'd1;
      hyp_capacity <= {3'd0, d0_log};
      hyp_cols <= 12'd0;
      hyp_mask <= 8'd0;
    end else begin
      hyp_rank <= rank;
      hyp_capacity <= capacity;
      hyp_cols <= {col3, col2, col1};
      hyp_mask <= mask;
    end
  end

  always_ff @(posedge gclk_out) begin
    if (post_s && scored_first) begin
      latency_cycles <= lat_count + 8'd1;
    end
  end

  // The fixed latency bound of the layer update
  assert property (@(posedge clk) disable iff (!srst_n) !latency_valid || (latency_cycles <= 8'd24));
  assert property (@(posedge clk) disable iff (!srst_n) !lat_active || (lat_count < 8'd24));

endmodule
