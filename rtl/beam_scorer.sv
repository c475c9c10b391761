// Beam scorer: layer 1 over all beams, then the candidate table, on the read set of the Gram banks.
// Each pass sets up one beam or beam pair per lane and then issues one slot a cycle (a read, a bubble
// or a co-phasing step); reads come back normalized and turned into twiddle products on the read bus.
// Reads are grouped by target, and the slot after a target's last read carries the flush that moves
// the lane sums into that target's words.

module beam_scorer #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         search_start,
  input  logic [31:0]  search_config,
  input  logic [4:0]   search_gsh,
  output logic         search_release,

  output logic         sc_rd_valid,
  output logic [4:0]   sc_rd_row,
  output logic [2:0]   sc_rd_group,
  input  logic [255:0] sc_rd_data,

  output logic         win_valid,
  output logic [4:0]   win_l,
  output logic [2:0]   win_m,
  output logic [1:0]   win_n,
  output logic [5:0]   win_p,
  output logic [31:0]  win_t00,
  output logic [31:0]  win_t11,
  output logic [63:0]  win_t01,

  output logic         tbl_valid,
  output logic [7:0]   tbl_index,
  output logic [63:0]  tbl_data,
  output logic         tbl_done
);

  localparam int SETUP_W = $clog2(LANES + 8 + 1);

  localparam logic [1:0] FLUSH_HOLD = 2'd1;
  localparam logic [1:0] FLUSH_PAIR = 2'd2;
  localparam logic [1:0] FLUSH_ACC = 2'd3;
  localparam logic [1:0] SOURCE_BOTH = 2'd0;
  localparam logic [1:0] SOURCE_LOW = 2'd1;
  localparam logic [1:0] SOURCE_HIGH = 2'd2;
  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_DIAG_EVEN = 2'd1;
  localparam logic [1:0] MODE_DIAG_ODD = 2'd2;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETUP,
    S_READ,
    S_FLUSH,
    S_FENCE,
    S_COPHASE,
    S_DRAIN,
    S_REDUCE,
    S_READOUT,
    S_DONE
  } state_t;

  typedef struct packed {
    logic [2:0] row_start;
    logic       row_step_two;
    logic [2:0] row_count;
    logic [2:0] unit_start;
    logic       unit_step_two;
    logic [3:0] unit_end;
    logic       mirror;
  } target_t;

  // Configuration of the search

  state_t      state;
  logic        gclk_config;
  logic        ng_four;
  logic [1:0]  n1_log;
  logic        n2_two;
  logic [1:0]  n_log;
  logic [4:0]  gsh;
  logic [3:0]  block_ports;
  logic [3:0]  blocks;
  logic [3:0]  groups;
  logic [7:0]  beam_count;
  logic [5:0]  target_count;
  logic [5:0]  pair_count;
  logic        two_phases;
  logic        group_two;

  // A start while a search runs is ignored.
  logic start_accept;

  assign start_accept = search_start && (state == S_IDLE);

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_config)
  );

  always_ff @(posedge gclk_config) begin
    ng_four <= search_config[2];
    n1_log <= search_config[7] ? 2'd3 : (search_config[6] ? 2'd2 : 2'd1);
    n2_two <= search_config[9];
    n_log <= (search_config[7] ? 2'd3 : (search_config[6] ? 2'd2 : 2'd1)) + {1'b0, search_config[9]};
    gsh <= search_gsh;
  end

  assign block_ports = 4'd1 << n_log;
  assign blocks = ng_four ? 4'd8 : 4'd4;
  assign groups = 4'(({1'b0, blocks} * {1'b0, block_ports}) >> 2);
  assign beam_count = 8'd4 << ({2'b00, n1_log} + (n2_two ? 4'd3 : 4'd0));
  assign two_phases = n1_log == 2'd3;
  assign group_two = n_log == 2'd3;
  assign pair_count = 6'((({4'd0, block_ports} * ({4'd0, block_ports} + 8'd1)) >> 1) - 8'd1);

  // Controller state

  logic        table_mode;
  logic [7:0]  pass_base;
  logic [5:0]  batch_base;
  logic [SETUP_W-1:0] setup_count;
  logic [5:0]  target;
  logic        part;
  logic [2:0]  row_iter;
  logic [2:0]  unit;
  logic [2:0]  row_in_block;
  logic [1:0]  group_in_unit;
  logic        phase;
  logic        started;
  logic [1:0]  flush_index;
  logic [13:0] pending_op;
  logic [5:0]  cophase;
  logic [1:0]  cophase_step;
  logic [3:0]  drain_count;

  // Winner of layer 1, held for the table passes
  logic        gclk_winner;
  logic [4:0]  winner_l;
  logic [2:0]  winner_m;
  logic [1:0]  winner_n;
  logic [5:0]  winner_p;

  // Beam pair enumeration of the table
  logic [2:0]  pair_u;
  logic [2:0]  pair_v;
  logic [2:0]  batch_u;
  logic [2:0]  batch_v;

  // Targets

  function automatic logic [5:0] panel_pair(input logic [2:0] index);
    case (index)
      3'd0: panel_pair = {3'd0, 3'd1};
      3'd1: panel_pair = {3'd0, 3'd2};
      3'd2: panel_pair = {3'd0, 3'd3};
      3'd3: panel_pair = {3'd1, 3'd2};
      3'd4: panel_pair = {3'd1, 3'd3};
      default: panel_pair = {3'd2, 3'd3};
    endcase
  endfunction

  // panel g and kind (0 even diagonal, 1 odd diagonal, 2 cross block) of a diagonal target
  function automatic logic [3:0] diagonal_target(input logic [5:0] local_index);
    case (local_index[3:0])
      4'd0: diagonal_target = {2'd0, 2'd0};
      4'd1: diagonal_target = {2'd0, 2'd1};
      4'd2: diagonal_target = {2'd0, 2'd2};
      4'd3: diagonal_target = {2'd1, 2'd0};
      4'd4: diagonal_target = {2'd1, 2'd1};
      4'd5: diagonal_target = {2'd1, 2'd2};
      4'd6: diagonal_target = {2'd2, 2'd0};
      4'd7: diagonal_target = {2'd2, 2'd1};
      4'd8: diagonal_target = {2'd2, 2'd2};
      4'd9: diagonal_target = {2'd3, 2'd0};
      4'd10: diagonal_target = {2'd3, 2'd1};
      default: diagonal_target = {2'd3, 2'd2};
    endcase
  endfunction

  function automatic target_t target_params(input logic [5:0] index, input logic second);
    target_t    params;
    logic [5:0] pairs4;
    logic [5:0] local_index;
    logic [5:0] gh;
    logic [2:0] g;
    logic [2:0] h;
    logic [2:0] row_block;
    logic [2:0] unit_value;
    logic [3:0] kind;
    params = '0;
    kind = 4'd0;
    pairs4 = ng_four ? 6'd24 : 6'd4;
    row_block = 3'd0;
    unit_value = 3'd0;
    if (table_mode) begin
      params.row_step_two = 1'b1;
      params.row_count = ng_four ? 3'd4 : 3'd2;
      if (n_log == 2'd1) begin
        params.row_start = {2'b00, index[1]};
        params.unit_start = 3'd0;
        params.unit_step_two = 1'b0;
        params.unit_end = groups;
        params.mirror = index[0];
      end else begin
        params.row_start = {2'b00, second ? index[0] : index[1]};
        params.unit_start = {2'b00, second ? index[1] : index[0]};
        params.unit_step_two = 1'b1;
        params.unit_end = blocks;
        params.mirror = second;
      end
    end else begin
      params.row_count = 3'd1;
      if (n_log == 2'd1) begin
        // rows of one block against one column group
        if (index < (pairs4 >> 1)) begin
          gh = panel_pair(index[3:1]);
          g = gh[5:3];
          h = gh[2:0];
          row_block = {g[1:0], index[0]};
          unit_value = h;
        end else begin
          local_index = index - (pairs4 >> 1);
          row_block = local_index[2:0];
          unit_value = {1'b0, local_index[2:1]};
        end
      end else begin
        // one block pair
        if (index < pairs4) begin
          gh = panel_pair(index[4:2]);
          g = gh[5:3];
          h = gh[2:0];
          case (index[1:0])
            2'd0: begin
              row_block = {g[1:0], 1'b0};
              unit_value = {h[1:0], 1'b0};
            end
            2'd1: begin
              row_block = {g[1:0], 1'b1};
              unit_value = {h[1:0], 1'b1};
            end
            2'd2: begin
              row_block = {g[1:0], 1'b0};
              unit_value = {h[1:0], 1'b1};
            end
            default: begin
              row_block = {g[1:0], 1'b1};
              unit_value = {h[1:0], 1'b0};
            end
          endcase
        end else begin
          local_index = index - pairs4;
          kind = diagonal_target(local_index);
          g = {1'b0, kind[3:2]};
          case (kind[1:0])
            2'd0: begin
              row_block = {g[1:0], 1'b0};
              unit_value = {g[1:0], 1'b0};
            end
            2'd1: begin
              row_block = {g[1:0], 1'b1};
              unit_value = {g[1:0], 1'b1};
            end
            default: begin
              row_block = {g[1:0], 1'b0};
              unit_value = {g[1:0], 1'b1};
            end
          endcase
        end
      end
      params.row_start = row_block;
      params.unit_start = unit_value;
      params.unit_end = {1'b0, unit_value} + 4'd1;
    end
    return params;
  endfunction

  function automatic logic [13:0] flush_word(input logic [1:0] kind, input logic [1:0] source,
                                             input logic base, input logic negate, input logic [4:0] word,
                                             input logic load, input logic [1:0] mode);
    return {mode, load, word, negate, base, source, kind};
  endfunction

  // Flush operations that close a target, and how many there are
  logic [13:0] close_op [4];
  logic [2:0]  close_count;

  always_comb begin
    logic [5:0] pairs4;
    logic [5:0] local_index;
    logic [4:0] word;
    logic [3:0] kind;
    logic       first_panel;
    pairs4 = ng_four ? 6'd24 : 6'd4;
    for (int k = 0; k < 4; k++) begin
      close_op[k] = '0;
    end
    close_count = 3'd1;
    local_index = 6'd0;
    word = 5'd0;
    kind = 4'd0;
    first_panel = 1'b0;
    if (table_mode) begin
      if (n_log == 2'd1) begin
        close_count = 3'd2;
        case (target[1:0])
          2'd0: begin
            close_op[0] = flush_word(FLUSH_ACC, SOURCE_LOW, 1'b0, 1'b0, 5'd0, 1'b1, MODE_PLAIN);
            close_op[1] = flush_word(FLUSH_ACC, SOURCE_HIGH, 1'b0, 1'b0, 5'd1, 1'b1, MODE_PLAIN);
          end
          2'd1: begin
            close_op[0] = flush_word(FLUSH_ACC, SOURCE_LOW, 1'b0, 1'b0, 5'd0, 1'b0, MODE_PLAIN);
            close_op[1] = flush_word(FLUSH_ACC, SOURCE_HIGH, 1'b0, 1'b0, 5'd2, 1'b1, MODE_PLAIN);
          end
          2'd2: begin
            close_op[0] = flush_word(FLUSH_ACC, SOURCE_LOW, 1'b0, 1'b0, 5'd2, 1'b0, MODE_PLAIN);
            close_op[1] = flush_word(FLUSH_ACC, SOURCE_HIGH, 1'b0, 1'b0, 5'd3, 1'b1, MODE_PLAIN);
          end
          default: begin
            close_op[0] = flush_word(FLUSH_ACC, SOURCE_LOW, 1'b0, 1'b0, 5'd1, 1'b0, MODE_PLAIN);
            close_op[1] = flush_word(FLUSH_ACC, SOURCE_HIGH, 1'b0, 1'b0, 5'd3, 1'b0, MODE_PLAIN);
          end
        endcase
      end else begin
        close_op[0] = flush_word(FLUSH_ACC, SOURCE_BOTH, 1'b0, 1'b0, {3'd0, target[1:0]}, 1'b1, MODE_PLAIN);
      end
    end else if (n_log == 2'd1) begin
      if (target < (pairs4 >> 1)) begin
        word = {target[3:1], 2'b00};
        if (!target[0]) begin
          close_op[0] = flush_word(FLUSH_HOLD, SOURCE_LOW, 1'b0, 1'b0, 5'd0, 1'b0, MODE_PLAIN);
        end else begin
          close_count = 3'd4;
          close_op[0] = flush_word(FLUSH_PAIR, SOURCE_HIGH, 1'b0, 1'b0, word, 1'b0, MODE_PLAIN);
          close_op[1] = flush_word(FLUSH_PAIR, SOURCE_HIGH, 1'b0, 1'b1, word | 5'd1, 1'b0, MODE_PLAIN);
          close_op[2] = flush_word(FLUSH_PAIR, SOURCE_LOW, 1'b1, 1'b0, word | 5'd2, 1'b0, MODE_PLAIN);
          close_op[3] = flush_word(FLUSH_PAIR, SOURCE_LOW, 1'b1, 1'b1, word | 5'd3, 1'b0, MODE_PLAIN);
        end
      end else begin
        local_index = target - (pairs4 >> 1);
        first_panel = local_index[2:1] == 2'd0;
        if (!local_index[0]) begin
          close_count = 3'd2;
          close_op[0] = flush_word(FLUSH_ACC, SOURCE_LOW, 1'b0, 1'b0, 5'd0, first_panel, MODE_DIAG_EVEN);
          close_op[1] = flush_word(FLUSH_ACC, SOURCE_HIGH, 1'b0, 1'b0, 5'd1, first_panel, MODE_PLAIN);
        end else begin
          close_op[0] = flush_word(FLUSH_ACC, SOURCE_HIGH, 1'b0, 1'b0, 5'd0, 1'b0, MODE_DIAG_ODD);
        end
      end
    end else begin
      if (target < pairs4) begin
        word = {target[4:2], 2'b00};
        if (!target[0]) begin
          close_op[0] = flush_word(FLUSH_HOLD, SOURCE_BOTH, 1'b0, 1'b0, 5'd0, 1'b0, MODE_PLAIN);
        end else begin
          close_count = 3'd2;
          close_op[0] = flush_word(FLUSH_PAIR, SOURCE_BOTH, 1'b0, 1'b0, word | {3'd0, target[1], 1'b0}, 1'b0,
                                   MODE_PLAIN);
          close_op[1] = flush_word(FLUSH_PAIR, SOURCE_BOTH, 1'b0, 1'b1, word | {3'd0, target[1], 1'b1}, 1'b0,
                                   MODE_PLAIN);
        end
      end else begin
        local_index = target - pairs4;
        kind = diagonal_target(local_index);
        first_panel = kind[3:2] == 2'd0;
        case (kind[1:0])
          2'd0: close_op[0] = flush_word(FLUSH_ACC, SOURCE_BOTH, 1'b0, 1'b0, 5'd0, first_panel, MODE_DIAG_EVEN);
          2'd1: close_op[0] = flush_word(FLUSH_ACC, SOURCE_BOTH, 1'b0, 1'b0, 5'd0, 1'b0, MODE_DIAG_ODD);
          default: close_op[0] = flush_word(FLUSH_ACC, SOURCE_BOTH, 1'b0, 1'b0, 5'd1, first_panel, MODE_PLAIN);
        endcase
      end
    end
  end

  assign target_count = table_mode ? 6'd4
                        : (n_log == 2'd1) ? (ng_four ? 6'd20 : 6'd6)
                        : (ng_four ? 6'd36 : 6'd10);

  // Read loop over a target: row blocks, column units, rows, groups and phases

  target_t     params;
  target_t     params_second;
  target_t     params_next;
  logic [2:0]  row_block;
  logic        unit_valid;
  logic        group_valid;
  logic        slot_read;
  logic [4:0]  slot_row;
  logic [2:0]  slot_group;
  logic        loop_done;
  logic [2:0]  next_row_iter;
  logic [2:0]  next_unit;
  logic [2:0]  next_row_in_block;
  logic [1:0]  next_group;
  logic        next_phase;
  logic        next_part;

  function automatic logic [2:0] first_unit(input target_t p, input logic [2:0] row_block_value);
    logic [2:0] floor_value;
    floor_value = (n_log == 2'd1) ? {1'b0, row_block_value[2:1]} : row_block_value;
    if (p.unit_start >= floor_value) begin
      first_unit = p.unit_start;
    end else if (p.unit_step_two) begin
      first_unit = floor_value + {2'b00, p.unit_start[0] ^ floor_value[0]};
    end else begin
      first_unit = floor_value;
    end
  endfunction

  function automatic logic [1:0] first_group(input target_t p, input logic [2:0] row_block_value,
                                             input logic [2:0] unit_value, input logic [2:0] row_value);
    logic diagonal;
    diagonal = (n_log == 2'd1) ? (unit_value == {1'b0, row_block_value[2:1]}) : (unit_value == row_block_value);
    if (!diagonal) begin
      first_group = 2'd0;
    end else if (n_log == 2'd1) begin
      first_group = {1'b0, p.mirror & row_block_value[0] & row_value[0]};
    end else if (p.mirror) begin
      first_group = 2'(({1'b0, row_value} + 4'd1) >> 2);
    end else begin
      first_group = {1'b0, row_value[2]};
    end
  endfunction

  always_comb begin
    logic [2:0] next_block;
    logic [3:0] unit_step;
    params = target_params(target, part);
    params_second = target_params(target, 1'b1);
    params_next = target_params(target + 6'd1, 1'b0);
    row_block = params.row_start + (params.row_step_two ? {row_iter[1:0], 1'b0} : row_iter);
    unit_valid = {1'b0, unit} < params.unit_end;
    group_valid = group_in_unit <= {1'b0, group_two};
    slot_read = unit_valid && group_valid;
    slot_row = 5'(({2'b00, row_block} << n_log) | {2'b00, row_in_block});
    slot_group = (n_log == 2'd1) ? unit : (group_two ? {unit[1:0], group_in_unit[0]} : unit);
    unit_step = params.unit_step_two ? 4'd2 : 4'd1;

    next_row_iter = row_iter;
    next_unit = unit;
    next_row_in_block = row_in_block;
    next_group = group_in_unit;
    next_phase = 1'b0;
    next_part = part;
    loop_done = 1'b0;
    next_block = row_block;
    if (slot_read && two_phases && !phase) begin
      next_phase = 1'b1;
    end else if (slot_read && group_in_unit < {1'b0, group_two}) begin
      next_group = group_in_unit + 2'd1;
    end else if (unit_valid && {1'b0, row_in_block} < block_ports - 4'd1) begin
      next_row_in_block = row_in_block + 3'd1;
      next_group = first_group(params, row_block, unit, row_in_block + 3'd1);
    end else if (unit_valid && ({1'b0, unit} + unit_step) < params.unit_end) begin
      next_unit = 3'(unit + unit_step);
      next_row_in_block = 3'd0;
      next_group = first_group(params, row_block, 3'(unit + unit_step), 3'd0);
    end else if (row_iter < params.row_count - 3'd1) begin
      next_row_iter = row_iter + 3'd1;
      next_block = params.row_start + (params.row_step_two ? {next_row_iter[1:0], 1'b0} : next_row_iter);
      next_unit = first_unit(params, next_block);
      next_row_in_block = 3'd0;
      next_group = first_group(params, next_block, next_unit, 3'd0);
    end else if (table_mode && n_log != 2'd1 && !part) begin
      next_part = 1'b1;
      next_row_iter = 3'd0;
      next_unit = first_unit(params_second, params_second.row_start);
      next_row_in_block = 3'd0;
      next_group = first_group(params_second, params_second.row_start, next_unit, 3'd0);
    end else begin
      loop_done = 1'b1;
    end
  end

  // Co-phasing step: pair records c and c+3, with d = p_h - p_g
  // Every co-phase ends with a bubble that keeps the lane sums for a second cycle, in which the
  // selector slices form the score straight from them.
  logic       cophase_last_step;
  logic       cophase_bubble;
  logic       cophase_last;

  assign cophase_last_step = ng_four ? (cophase_step == 2'd2) : (cophase_step == 2'd0);
  assign cophase_bubble = ng_four ? (cophase_step == 2'd3) : (cophase_step == 2'd1);
  assign cophase_last = cophase == (ng_four ? 6'd63 : 6'd3);

  // Slot issue

  logic        issue_read;
  logic        issue_cophase;
  logic        issue_mirror;
  logic        issue_phase;
  logic        issue_first;
  logic [13:0] issue_op;
  logic        last_pass;
  logic [LANES-1:0] setup_select;
  logic        fill_valid;
  logic [2:0]  fill_element;
  logic [4:0]  setup_row_l;
  logic [2:0]  setup_row_m;
  logic [4:0]  setup_col_l;
  logic [2:0]  setup_col_m;
  logic        reduce_start;
  logic        readout_done;
  logic        readout_busy;
  logic        batch_last;

  assign last_pass = {pass_base + 8'(LANES)} >= beam_count;
  assign batch_last = ({1'b0, batch_base} + 7'(LANES)) >= {1'b0, pair_count};

  always_comb begin
    issue_read = 1'b0;
    issue_cophase = 1'b0;
    issue_mirror = params.mirror;
    issue_phase = phase;
    issue_first = 1'b0;
    issue_op = pending_op;
    case (state)
      S_READ: begin
        issue_read = slot_read;
        issue_first = slot_read && !started;
      end
      S_FLUSH: begin
        issue_op = close_op[flush_index];
      end
      S_COPHASE: begin
        issue_cophase = !cophase_bubble;
        issue_first = cophase_step == 2'd0;
      end
      default: begin
      end
    endcase
  end

  // Group beams of the table: beam u of layer 1's group
  function automatic logic [7:0] group_beam(input logic [2:0] u);
    logic [2:0] offset_l;
    logic       offset_m;
    logic [4:0] l;
    logic [2:0] m;
    offset_l = n2_two ? {1'b0, u[2:1]} : u;
    offset_m = n2_two & u[0];
    l = (winner_l + {offset_l, 2'b00}) & ((5'd4 << n1_log) - 5'd1);
    m = n2_two ? (winner_m + {offset_m, 2'b00}) : 3'd0;
    return {l, m};
  endfunction

  always_comb begin
    logic [7:0] beta;
    logic [7:0] beam_u;
    logic [7:0] beam_v;
    setup_select = '0;
    fill_valid = 1'b0;
    fill_element = 3'd0;
    beta = pass_base + 8'(setup_count);
    beam_u = group_beam(pair_u);
    beam_v = group_beam(pair_v);
    if (table_mode) begin
      setup_row_l = beam_u[7:3];
      setup_row_m = beam_u[2:0];
      setup_col_l = beam_v[7:3];
      setup_col_m = beam_v[2:0];
    end else begin
      setup_row_l = n2_two ? beta[7:3] : beta[4:0];
      setup_row_m = n2_two ? beta[2:0] : 3'd0;
      setup_col_l = setup_row_l;
      setup_col_m = setup_row_m;
    end
    if (state == S_SETUP) begin
      if (setup_count < SETUP_W'(LANES)) begin
        setup_select = LANES'(1) << setup_count;
      end else begin
        fill_valid = 1'b1;
        fill_element = 3'(SETUP_W'(LANES) + SETUP_W'(block_ports) - SETUP_W'(1) - setup_count);
      end
    end
  end

  // Controller

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= S_IDLE;
      table_mode <= 1'b0;
      pass_base <= 8'd0;
      batch_base <= 6'd0;
      setup_count <= '0;
      target <= 6'd0;
      part <= 1'b0;
      row_iter <= 3'd0;
      unit <= 3'd0;
      row_in_block <= 3'd0;
      group_in_unit <= 2'd0;
      phase <= 1'b0;
      started <= 1'b0;
      flush_index <= 2'd0;
      pending_op <= '0;
      cophase <= 6'd0;
      cophase_step <= 2'd0;
      drain_count <= 4'd0;
      pair_u <= 3'd0;
      pair_v <= 3'd1;
      batch_u <= 3'd0;
      batch_v <= 3'd1;
      reduce_start <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      reduce_start <= 1'b0;
      tbl_done <= 1'b0;
      if (state != S_FLUSH) begin
        pending_op <= '0;
      end

      case (state)
        S_IDLE: begin
          if (start_accept) begin
            state <= S_SETUP;
            table_mode <= 1'b0;
            pass_base <= 8'd0;
            setup_count <= '0;
          end
        end

        S_SETUP: begin
          if (table_mode && setup_count < SETUP_W'(LANES)) begin
            if ({1'b0, pair_v} < block_ports - 4'd1) begin
              pair_v <= pair_v + 3'd1;
            end else begin
              pair_u <= pair_u + 3'd1;
              pair_v <= pair_u + 3'd1;
            end
          end
          if (setup_count == SETUP_W'(LANES) + SETUP_W'(block_ports) - SETUP_W'(1)) begin
            state <= S_READ;
            target <= 6'd0;
            part <= 1'b0;
            row_iter <= 3'd0;
            unit <= first_unit(target_params(6'd0, 1'b0), target_params(6'd0, 1'b0).row_start);
            row_in_block <= 3'd0;
            group_in_unit <= first_group(target_params(6'd0, 1'b0), target_params(6'd0, 1'b0).row_start,
                                         first_unit(target_params(6'd0, 1'b0),
                                                    target_params(6'd0, 1'b0).row_start), 3'd0);
            phase <= 1'b0;
            started <= 1'b0;
          end else begin
            setup_count <= setup_count + 1'b1;
          end
        end

        S_READ: begin
          row_iter <= next_row_iter;
          unit <= next_unit;
          row_in_block <= next_row_in_block;
          group_in_unit <= next_group;
          phase <= next_phase;
          part <= next_part;
          started <= started | slot_read;
          if (loop_done) begin
            if (close_count == 3'd1) begin
              pending_op <= close_op[0];
              if (target == target_count - 6'd1) begin
                state <= S_FENCE;
              end else begin
                target <= target + 6'd1;
                part <= 1'b0;
                row_iter <= 3'd0;
                unit <= first_unit(params_next, params_next.row_start);
                row_in_block <= 3'd0;
                group_in_unit <= first_group(params_next, params_next.row_start,
                                             first_unit(params_next, params_next.row_start), 3'd0);
                started <= 1'b0;
              end
            end else begin
              state <= S_FLUSH;
              flush_index <= 2'd0;
            end
          end
        end

        // All but the last flush operation ride on bubbles, since the lane sums must hold until the
        // last one; the last rides on whatever slot comes next.
        S_FLUSH: begin
          flush_index <= flush_index + 2'd1;
          if ({1'b0, flush_index} == close_count - 3'd2) begin
            pending_op <= close_op[2'(close_count - 3'd1)];
            if (target == target_count - 6'd1) begin
              state <= S_FENCE;
            end else begin
              state <= S_READ;
              target <= target + 6'd1;
              part <= 1'b0;
              row_iter <= 3'd0;
              unit <= first_unit(params_next, params_next.row_start);
              row_in_block <= 3'd0;
              group_in_unit <= first_group(params_next, params_next.row_start,
                                           first_unit(params_next, params_next.row_start), 3'd0);
              started <= 1'b0;
            end
          end
        end

        S_FENCE: begin
          if (table_mode) begin
            state <= S_DRAIN;
            drain_count <= 4'd0;
          end else begin
            state <= S_COPHASE;
            cophase <= 6'd0;
            cophase_step <= 2'd0;
          end
        end

        S_COPHASE: begin
          if (!cophase_bubble) begin
            cophase_step <= cophase_step + 2'd1;
          end else begin
            cophase_step <= 2'd0;
            cophase <= cophase + 6'd1;
            if (cophase_last) begin
              if (last_pass) begin
                state <= S_DRAIN;
                drain_count <= 4'd0;
              end else begin
                state <= S_SETUP;
                setup_count <= '0;
                pass_base <= pass_base + 8'(LANES);
              end
            end
          end
        end

        S_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd12) begin
            state <= table_mode ? S_READOUT : S_REDUCE;
            reduce_start <= !table_mode;
          end
        end

        S_REDUCE: begin
          if (win_valid) begin
            state <= S_SETUP;
            table_mode <= 1'b1;
            setup_count <= '0;
            batch_base <= 6'd0;
            pair_u <= 3'd0;
            pair_v <= 3'd1;
                  batch_u <= 3'd0;
            batch_v <= 3'd1;
          end
        end

        S_READOUT: begin
          if (readout_done) begin
            if (batch_last) begin
              state <= S_DONE;
            end else begin
              state <= S_SETUP;
              setup_count <= '0;
              batch_base <= batch_base + 6'(LANES);
              batch_u <= pair_u;
              batch_v <= pair_v;
            end
          end
        end

        S_DONE: begin
          state <= S_IDLE;
          tbl_done <= 1'b1;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_winner)
  );

  always_ff @(posedge gclk_winner) begin
    winner_l <= win_l;
    winner_m <= win_m;
    winner_n <= win_n;
    winner_p <= win_p;
  end

  // The table is complete when the search releases its set, so one flop serves both.
  assign search_release = tbl_done;

  // Slot pipeline; stage k is k cycles after the request

  logic [7:0]        slot_read_q;
  logic [7:0]        slot_cophase_q;
  logic [4:0]        slot_mirror_q;
  logic [4:0]        slot_phase_q;
  logic [6:0]        slot_first_q;
  logic [4:0][4:0]   slot_row_q;
  logic [4:0][2:0]   slot_group_q;
  logic [6:0][1:0]   slot_kind_q;
  logic [6:0][11:0]  slot_field_q;
  logic [7:0][1:0]   slot_step_q;
  logic [7:0][5:0]   slot_cophase_index_q;
  logic [7:0]        slot_cophase_last_q;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int k = 0; k < 8; k++) begin
        slot_read_q[k] <= 1'b0;
        slot_cophase_q[k] <= 1'b0;
      end
      for (int k = 0; k < 7; k++) begin
        slot_kind_q[k] <= 2'd0;
      end
    end else begin
      slot_read_q[0] <= issue_read;
      slot_cophase_q[0] <= issue_cophase;
      slot_kind_q[0] <= issue_op[1:0];
      for (int k = 1; k < 8; k++) begin
        slot_read_q[k] <= slot_read_q[k-1];
        slot_cophase_q[k] <= slot_cophase_q[k-1];
      end
      for (int k = 1; k < 7; k++) begin
        slot_kind_q[k] <= slot_kind_q[k-1];
      end
    end
  end

  // Only the flush kind is reset, since a lane reads the other fields only under a kind.
  always_ff @(posedge clk) begin
    slot_field_q[0] <= issue_op[13:2];
    for (int k = 1; k < 7; k++) begin
      slot_field_q[k] <= slot_field_q[k-1];
    end
  end

  always_ff @(posedge clk) begin
    slot_mirror_q[0] <= issue_mirror;
    slot_phase_q[0] <= issue_phase;
    slot_first_q[0] <= issue_first;
    slot_row_q[0] <= slot_row;
    slot_group_q[0] <= slot_group;
    slot_step_q[0] <= cophase_step;
    slot_cophase_index_q[0] <= cophase;
    slot_cophase_last_q[0] <= cophase_last_step;
    for (int k = 1; k < 5; k++) begin
      slot_mirror_q[k] <= slot_mirror_q[k-1];
      slot_phase_q[k] <= slot_phase_q[k-1];
      slot_row_q[k] <= slot_row_q[k-1];
      slot_group_q[k] <= slot_group_q[k-1];
    end
    for (int k = 1; k < 7; k++) begin
      slot_first_q[k] <= slot_first_q[k-1];
    end
    for (int k = 1; k < 8; k++) begin
      slot_step_q[k] <= slot_step_q[k-1];
      slot_cophase_index_q[k] <= slot_cophase_index_q[k-1];
      slot_cophase_last_q[k] <= slot_cophase_last_q[k-1];
    end
  end

  // Read request registers

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sc_rd_row <= 5'd0;
      sc_rd_group <= 3'd0;
    end else begin
      sc_rd_row <= slot_row;
      sc_rd_group <= slot_group;
    end
  end

  assign sc_rd_valid = slot_read_q[0];

  // Normalization, clamp(G >>> gsh) per component

  logic        gclk_norm;
  logic [3:0][15:0] norm_re;
  logic [3:0][15:0] norm_im;

  function automatic logic [15:0] normalize(input logic [31:0] value, input logic [4:0] shift);
    logic signed [31:0] shifted;
    logic               in_range;
    shifted = $signed(value) >>> shift;
    in_range = (shifted[31:15] == '0) || (shifted[31:15] == '1);
    if (!in_range) begin
      normalize = shifted[31] ? 16'sh8001 : 16'sh7FFF;
    end else if (shifted[15:0] == 16'h8000) begin
      normalize = 16'sh8001;
    end else begin
      normalize = shifted[15:0];
    end
  endfunction

  clock_gate u_gate_norm (
    .clk         (clk),
    .enable      (slot_read_q[2]),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_norm)
  );

  always_ff @(posedge gclk_norm) begin
    for (int i = 0; i < 4; i++) begin
      norm_re[i] <= normalize(sc_rd_data[64*i +: 32], gsh);
      norm_im[i] <= normalize(sc_rd_data[64*i + 32 +: 32], gsh);
    end
  end

  // Twiddle products and the read bus

  logic [575:0] bus_slots;

  for (genvar i = 0; i < 4; i++) begin : g_twiddle
    twiddle_products u_twiddle (
      .clk           (clk),
      .srst_n        (srst_n),
      .scan_en       (scan_en),
      .multiple_load (slot_read_q[3]),
      .constant_load (slot_read_q[4]),
      .slot_load     (slot_read_q[5]),
      .phase_b       (slot_phase_q[3]),
      .mirror        (slot_mirror_q[3]),
      .x_re          (norm_re[i]),
      .x_im          (norm_im[i]),
      .slots         (bus_slots[144*i +: 144])
    );
  end

  // Lane tags, one cycle ahead of the bus

  logic        gclk_tag;
  logic        tag_valid;
  logic        tag_mirror;
  logic        tag_phase_b;
  logic [2:0]  tag_row_element;
  logic        tag_col_half;
  logic [7:0]  tag_turn;
  logic [7:0]  tag_weight;
  logic [1:0]  epsilon [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [1:0] panel_phase;
      case (k / 2)
        0: panel_phase = 2'd0;
        1: panel_phase = winner_p[1:0];
        2: panel_phase = winner_p[3:2];
        default: panel_phase = winner_p[5:4];
      endcase
      epsilon[k] = (k % 2 == 1) ? panel_phase + winner_n : panel_phase;
    end
  end

  clock_gate u_gate_tag (
    .clk         (clk),
    .enable      (slot_read_q[4]),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_tag)
  );

  assign tag_valid = slot_read_q[5];

  always_ff @(posedge gclk_tag) begin
    logic [4:0] a;
    logic [4:0] b;
    logic [2:0] block_a;
    logic [2:0] block_b;
    logic [1:0] turn;
    a = slot_row_q[4];
    block_a = 3'(a >> n_log);
    tag_mirror <= slot_mirror_q[4];
    tag_phase_b <= slot_phase_q[4];
    tag_row_element <= a[2:0] & 3'(block_ports - 4'd1);
    tag_col_half <= slot_group_q[4][0];
    for (int i = 0; i < 4; i++) begin
      b = {slot_group_q[4], 2'(i)};
      block_b = 3'(b >> n_log);
      if (!table_mode) begin
        turn = 2'd0;
        if (b < a) begin
          tag_weight[2*i +: 2] <= 2'd0;
        end else if (b == a || block_a != block_b) begin
          tag_weight[2*i +: 2] <= 2'd1;
        end else begin
          tag_weight[2*i +: 2] <= 2'd2;
        end
      end else if (!slot_mirror_q[4]) begin
        turn = epsilon[block_b] - epsilon[block_a];
        tag_weight[2*i +: 2] <= (b >= a) ? 2'd1 : 2'd0;
      end else begin
        turn = epsilon[block_a] - epsilon[block_b];
        tag_weight[2*i +: 2] <= (b > a) ? 2'd1 : 2'd0;
      end
      tag_turn[2*i +: 2] <= turn;
    end
  end

  // Co-phasing controls, with the bus
  // The lanes' pair chains turn by one record a step, so record 0 sees pairs 5, 0, 1 and record 1
  // pairs 2, 3, 4 in an even co-phase, and the two swap in an odd one. The turn of a pair (g, h) is
  // p_h - p_g.

  logic       cop_valid;
  logic [3:0] cop_turn;
  logic       bus_valid;

  assign cop_valid = slot_cophase_q[6];
  assign bus_valid = slot_read_q[6];

  always_ff @(posedge clk) begin
    logic [1:0] p1;
    logic [1:0] p2;
    logic [1:0] p3;
    p1 = slot_cophase_index_q[5][1:0];
    p2 = slot_cophase_index_q[5][3:2];
    p3 = slot_cophase_index_q[5][5:4];
    if (!ng_four) begin
      cop_turn <= {2'd0, p1};
    end else begin
      case ({p1[0], slot_step_q[5]})
        3'b000: cop_turn <= {p3, p3 - p2};
        3'b001: cop_turn <= {p2 - p1, p1};
        3'b010: cop_turn <= {p3 - p1, p2};
        3'b100: cop_turn <= {p3 - p2, p3};
        3'b101: cop_turn <= {p1, p2 - p1};
        default: cop_turn <= {p2, p3 - p1};
      endcase
    end
  end

  // Sum and flush controls

  logic        acc_valid;
  logic        acc_first;
  logic        acc_cophase;
  logic [1:0]  flush_kind;
  logic [11:0] flush_field;
  logic [13:0] flush_op;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      acc_valid <= 1'b0;
      flush_kind <= 2'd0;
    end else begin
      acc_valid <= slot_read_q[6] | slot_cophase_q[6];
      flush_kind <= slot_kind_q[6];
    end
  end

  always_ff @(posedge clk) begin
    flush_field <= slot_field_q[6];
  end

  assign flush_op = {flush_field, flush_kind};

  always_ff @(posedge clk) begin
    acc_first <= slot_first_q[6];
    acc_cophase <= slot_cophase_q[6];
  end

  // Co-phasing results to the selector

  logic       result_valid;
  logic [5:0] result_cophase;
  logic [7:0] result_base;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= slot_cophase_q[7] && slot_cophase_last_q[7];
    end
  end

  always_ff @(posedge clk) begin
    result_cophase <= slot_cophase_index_q[7];
  end

  // The pass base of the co-phasing results is taken at the fence. The next pass needs its setup and
  // its reads before another fence, so the last result of this pass is long captured by then.
  always_ff @(posedge clk) begin
    if (state == S_FENCE) begin
      result_base <= pass_base;
    end
  end

  // Lanes

  logic [LANES*112-1:0] lane_sums;
  logic [LANES*224-1:0] lane_words;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    beam_lane u_lane (
      .clk             (clk),
      .srst_n          (srst_n),
      .scan_en         (scan_en),
      .n_log           (n_log),
      .n1_log          (n1_log),
      .n2_two          (n2_two),
      .ng_four         (ng_four),
      .setup_select    (setup_select[lane]),
      .setup_row_l     (setup_row_l),
      .setup_row_m     (setup_row_m),
      .setup_col_l     (setup_col_l),
      .setup_col_m     (setup_col_m),
      .fill_valid      (fill_valid),
      .fill_element    (fill_element),
      .tag_valid       (tag_valid),
      .tag_mirror      (tag_mirror),
      .tag_phase_b     (tag_phase_b),
      .tag_row_element (tag_row_element),
      .tag_col_half    (tag_col_half),
      .tag_turn        (tag_turn),
      .tag_weight      (tag_weight),
      .bus_valid       (bus_valid),
      .bus_slots       (bus_slots),
      .cop_valid       (cop_valid),
      .cop_turn        (cop_turn),
      .acc_valid       (acc_valid),
      .acc_first       (acc_first),
      .acc_cophase     (acc_cophase),
      .flush_op        (flush_op),
      .sums            (lane_sums[112*lane +: 112]),
      .words           (lane_words[224*lane +: 224])
    );
  end

  // Co-phasing selector and compare tree

  cophase_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .search_start   (start_accept),
    .beam_count     (beam_count),
    .n2_two         (n2_two),
    .result_valid   (result_valid),
    .result_cophase (result_cophase),
    .result_base    (result_base),
    .lane_sums      (lane_sums),
    .reduce_start   (reduce_start),
    .win_valid      (win_valid),
    .win_l          (win_l),
    .win_m          (win_m),
    .win_n          (win_n),
    .win_p          (win_p),
    .win_t00        (win_t00),
    .win_t11        (win_t11),
    .win_t01        (win_t01)
  );

  // Table readout: T[2u+s][2v+t] = A00 + (-1)^t A01 + (-1)^s A10 + (-1)^(s+t) A11

  logic [LANES-1:0]   readout_select;
  logic [2:0]         readout_step;
  logic [2:0]         readout_u;
  logic [2:0]         readout_v;
  logic [5:0]         readout_pair;
  logic               readout_load;
  logic               readout_emit;
  logic               readout_skip;
  logic               gclk_readout;
  typedef logic signed [27:0] readout_t;

  readout_t [3:0] readout_re;
  readout_t [3:0] readout_im;
  logic               entry_s;
  logic               entry_t;
  logic signed [31:0] entry_re;
  logic signed [31:0] entry_im;
  logic [3:0]         entry_i;
  logic [3:0]         entry_j;

  assign readout_busy = state == S_READOUT;
  assign readout_load = readout_busy && readout_step == 3'd0 && readout_pair < pair_count;
  assign entry_s = (readout_step == 3'd3) || (readout_step == 3'd4);
  assign entry_t = (readout_step == 3'd2) || (readout_step == 3'd4);
  assign readout_skip = readout_step == 3'd3 && readout_u == readout_v;
  assign readout_emit = readout_busy && readout_step != 3'd0 && !readout_skip;
  assign readout_done = readout_busy && (readout_pair >= pair_count
                        || (readout_step == 3'd4 && readout_select[LANES-1]));

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      readout_select <= LANES'(1);
      readout_step <= 3'd0;
      readout_u <= 3'd0;
      readout_v <= 3'd1;
      readout_pair <= 6'd0;
    end else if (!readout_busy) begin
      readout_select <= LANES'(1);
      readout_step <= 3'd0;
      readout_u <= batch_u;
      readout_v <= batch_v;
      readout_pair <= batch_base;
    end else if (readout_step == 3'd4) begin
      readout_step <= 3'd0;
      readout_select <= readout_select << 1;
      readout_pair <= readout_pair + 6'd1;
      if ({1'b0, readout_v} < block_ports - 4'd1) begin
        readout_v <= readout_v + 3'd1;
      end else begin
        readout_u <= readout_u + 3'd1;
        readout_v <= readout_u + 3'd1;
      end
    end else begin
      readout_step <= readout_step + 3'd1;
    end
  end

  clock_gate u_gate_readout (
    .clk         (clk),
    .enable      (readout_load),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_readout)
  );

  // Lane words by a one-hot select, an AND-OR that maps far smaller than a binary mux
  logic [223:0] readout_word;

  always_comb begin
    readout_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      readout_word = readout_word | (lane_words[224*lane +: 224] & {224{readout_select[lane]}});
    end
  end

  always_ff @(posedge gclk_readout) begin
    for (int t = 0; t < 4; t++) begin
      readout_re[t] <= readout_word[56*t +: 28];
      readout_im[t] <= readout_word[56*t + 28 +: 28];
    end
  end

  // readout steps 1 to 4 give (s, t) = (0, 0), (0, 1), (1, 0), (1, 1)
  always_comb begin
    logic signed [31:0] term_re [4];
    logic signed [31:0] term_im [4];
    logic [3:0]         negate;
    negate = {entry_s ^ entry_t, entry_s, entry_t, 1'b0};
    for (int k = 0; k < 4; k++) begin
      term_re[k] = negate[k] ? ~32'(readout_re[k]) : 32'(readout_re[k]);
      term_im[k] = negate[k] ? ~32'(readout_im[k]) : 32'(readout_im[k]);
    end
    entry_re = term_re[0] + term_re[1] + term_re[2] + term_re[3]
               + 32'(negate[1]) + 32'(negate[2]) + 32'(negate[3]);
    entry_im = term_im[0] + term_im[1] + term_im[2] + term_im[3]
               + 32'(negate[1]) + 32'(negate[2]) + 32'(negate[3]);
    entry_i = {readout_u, entry_s};
    entry_j = {readout_v, entry_t};
  end

  logic gclk_table;

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (readout_emit),
    .test_enable (scan_en),
    .force_open  (~srst_n),
    .gated_clk   (gclk_table)
  );

  always_ff @(posedge gclk_table) begin
    tbl_index <= 8'((({4'd0, entry_j} * ({4'd0, entry_j} + 8'd1)) >> 1) + {4'd0, entry_i});
    tbl_data <= {entry_im, entry_re};
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= readout_emit;
    end
  end

endmodule
