// Lacquer-PMI top-level testbench
module lacquer_pmi_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_RHO = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_EVENTS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] ADDR_SUBBAND_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_LAYER_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_REPORT_COUNT = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0408_0224;
  localparam logic [31:0] RHO_DEFAULT = 32'h001A_4000;
  localparam logic [31:0] CONFIG_FIELDS = 32'h070F_03F7;
  localparam logic [31:0] RHO_FIELDS = 32'h003F_FFFF;

  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_CLK_IN_RESET = 1;
  localparam int STATUS_ENGINE_ENABLED = 2;

  localparam logic [3:0] EVENT_CLK_RESET = 4'b0001;
  localparam logic [3:0] EVENT_OVERFLOW = 4'b0010;
  localparam logic [3:0] EVENT_FRAME_ERROR = 4'b0100;
  localparam logic [3:0] EVENT_REPORT = 4'b1000;

  // rpt_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_MOSTLY = 4;
  localparam int READY_UNTIL_W0 = 5;

  // case store
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_LINES = 1024;
  localparam int MAX_CASES = 4;
  localparam int MAX_SEGMENTS = 256;
  localparam logic [128:0] BEAT_UNSET = '1;
  localparam logic [63:0] WORD_UNSET = '1;
  localparam logic [31:0] LINE_UNSET = '1;

  localparam int STALL_LIMIT = 40000;
  localparam int PCLK_PHASE_PS = 3700;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic est_valid = 1'b0;
  wire est_ready;
  logic [127:0] est_data = '0;
  logic est_last = 1'b0;
  wire rpt_valid;
  logic rpt_ready = 1'b0;
  wire [63:0] rpt_data;
  wire rpt_last;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire apb_irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  lacquer_pmi dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  int seed = 1;
  real period_ns = 1.1111;
  real clk_high_ns = 0.555;
  real clk_low_ns = 0.556;
  bit clocks_on = 1'b0;
  bit clk_hold = 1'b0;
  bit checks_on = 1'b0;
  int errors = 0;
  int max_errors = 10;
  real watchdog_us = 150.0;

  // clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(clk_low_ns);
      if (!clk_hold)
        clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(PCLK_PHASE_PS / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // failures
  function automatic void error(input string message);
    errors++;
    $display("BENCH FAIL: %s (time %0.3f ns, test %s)", message, $realtime, test_name);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("BENCH FAIL: %s (time %0.3f ns, test %s)", message, $realtime, test_name);
    $finish;
  endfunction

  initial begin
    wait (clocks_on);
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog expired after %0.1f us", watchdog_us));
  end

  // clk-domain state
  longint clk_cycle = 0;
  int ready_mode = READY_HIGH;
  int ready_hold = 0;
  longint words_taken = 0;
  int words_since_reset = 0;
  int reports_since_reset = 0;
  longint last_w0_cycle = -1;
  longint prev_w0_cycle = -1;
  longint offer_cycle = -1;
  longint last_w0_offer = -1;
  longint prev_w0_offer = -1;
  longint w0_cycles[$];
  longint beats_taken = 0;
  bit rpt_stalled = 1'b0;
  logic [63:0] rpt_held_data = '0;
  logic rpt_held_last = 1'b0;
  int clk_edges_since_release = 0;
  bit idle_watch = 1'b0;
  bit took_w0 = 1'b0;

  // expected report words
  logic [63:0] expected_words[$];
  logic [63:0] expected_masks[$];
  string expected_tags[$];

  function automatic bit next_ready();
    bit value;
    value = 1'b1;
    case (ready_mode)
      READY_HIGH: value = 1'b1;
      READY_LOW: value = 1'b0;
      READY_TOGGLE: value = !rpt_ready;
      READY_UNTIL_W0: value = rpt_ready && !took_w0;
      READY_RANDOM, READY_MOSTLY: begin
        if (ready_hold > 0) begin
          ready_hold--;
          value = rpt_ready;
        end else if (ready_mode == READY_RANDOM && $urandom_range(99) < 3) begin
          ready_hold = $urandom_range(400, 60);
          value = 1'b0;
        end else if (ready_mode == READY_RANDOM) begin
          value = $urandom_range(99) < 55;
        end else begin
          value = $urandom_range(99) < 85;
        end
      end
      default: value = 1'b1;
    endcase
    return value;
  endfunction

  function automatic void take_word();
    logic [63:0] expected;
    logic [63:0] mask;
    string tag;
    bit second;
    second = words_since_reset[0];
    if (expected_words.size() == 0) begin
      error($sformatf("report word %h (rpt_last %b) taken, none expected", rpt_data, rpt_last));
    end else begin
      expected = expected_words.pop_front();
      mask = expected_masks.pop_front();
      tag = expected_tags.pop_front();
      if (!second)
        expected[7:0] = reports_since_reset[7:0];
      if ((rpt_data & mask) !== (expected & mask))
        error($sformatf("%s: rpt_data %h, expected %h under mask %h", tag, rpt_data, expected, mask));
    end
    if (rpt_last !== second)
      error($sformatf("rpt_last %b on word %0d of a report", rpt_last, second));
    if (!second) begin
      prev_w0_cycle = last_w0_cycle;
      last_w0_cycle = clk_cycle;
      prev_w0_offer = last_w0_offer;
      last_w0_offer = offer_cycle;
      w0_cycles.push_back(clk_cycle);
    end else begin
      reports_since_reset++;
    end
    took_w0 = !second;
    words_since_reset++;
    words_taken++;
  endfunction

  // report port and protocol monitor
  always @(posedge clk) begin
    took_w0 = 1'b0;
    if (rst_n !== 1'b1) begin
      words_since_reset = 0;
      reports_since_reset = 0;
      last_w0_cycle = -1;
      prev_w0_cycle = -1;
      last_w0_offer = -1;
      prev_w0_offer = -1;
      rpt_stalled = 1'b0;
      clk_edges_since_release = 0;
      if (checks_on && (est_ready !== 1'b0 || rpt_valid !== 1'b0))
        error($sformatf("est_ready %b, rpt_valid %b while rst_n is low", est_ready, rpt_valid));
    end else begin
      clk_edges_since_release++;
      if (checks_on) begin
        if (clk_edges_since_release <= 2 && (est_ready !== 1'b0 || rpt_valid !== 1'b0))
          error($sformatf("est_ready %b, rpt_valid %b in cycle %0d after rst_n rose",
                          est_ready, rpt_valid, clk_edges_since_release));
        if ($isunknown({est_ready, rpt_valid}))
          error("est_ready or rpt_valid unknown");
        if (rpt_valid === 1'b1 && $isunknown({rpt_data, rpt_last}))
          error($sformatf("rpt_data %h or rpt_last unknown while rpt_valid", rpt_data));
        if (scan_out !== '0)
          error($sformatf("scan_out %h in functional mode", scan_out));
        if (rpt_stalled) begin
          if (rpt_valid !== 1'b1)
            error("rpt_valid fell before the word was taken");
          else if (rpt_data !== rpt_held_data || rpt_last !== rpt_held_last)
            error($sformatf("report word changed from %h to %h while rpt_ready was low", rpt_held_data, rpt_data));
        end
        if (rpt_valid === 1'b1 && !rpt_stalled)
          offer_cycle = clk_cycle;
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1)
          take_word();
        rpt_stalled = rpt_valid === 1'b1 && rpt_ready !== 1'b1;
        rpt_held_data = rpt_data;
        rpt_held_last = rpt_last;
        if (est_valid && est_ready === 1'b1)
          beats_taken++;
        if (idle_watch && (est_ready !== 1'b1 || rpt_valid !== 1'b0))
          error($sformatf("idle engine shows est_ready %b, rpt_valid %b", est_ready, rpt_valid));
      end
    end
    clk_cycle <= clk_cycle + 1;
    rpt_ready <= #(period_ns / 10.0) next_ready();
  end

  always @(negedge rst_n) begin
    #0.01;
    if (checks_on && (est_ready !== 1'b0 || rpt_valid !== 1'b0))
      error($sformatf("est_ready %b, rpt_valid %b in the cycle rst_n fell", est_ready, rpt_valid));
  end

  // pclk-domain monitor
  int pclk_edges_since_release = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      pclk_edges_since_release = 0;
      if (checks_on && apb_ready !== 1'b0)
        error("apb_ready high while presetn is low");
    end else begin
      pclk_edges_since_release++;
      if (checks_on) begin
        if (pclk_edges_since_release <= 2 && apb_ready !== 1'b0)
          error($sformatf("apb_ready high in cycle %0d after presetn rose", pclk_edges_since_release));
        if ($isunknown({apb_ready, apb_irq}))
          error("apb_ready or apb_irq unknown");
      end
    end
  end

  always @(negedge presetn) begin
    #0.01;
    if (checks_on && apb_ready !== 1'b0)
      error("apb_ready high in the cycle presetn fell");
  end

  // APB master, one process for every access
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_REFUSED = 2;

  int apb_wait_limit = 1;
  int apb_last_waits = 0;
  bit apb_busy = 1'b0;
  bit apb_at_edge = 1'b0;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_wdata = '0;
  int apb_check = CHECK_NONE;
  logic [31:0] apb_expected = '0;
  logic [31:0] apb_mask = '0;
  string apb_what = "";
  logic [31:0] apb_response_rdata = '0;
  bit apb_response_slverr = 1'b0;

  // Inputs change 1 ns after a pclk edge, so no flop sees them move on its own edge.
  initial begin
    int waits;
    string access;
    forever begin
      wait (apb_busy);
      if (!apb_at_edge) begin
        @(posedge pclk);
        #1.0;
      end
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = apb_request_write;
      apb_addr = apb_request_addr;
      apb_wdata = apb_request_write ? apb_request_wdata : $urandom;
      access = apb_request_write ? $sformatf("APB write of %h to %h", apb_request_wdata, apb_request_addr)
                                 : $sformatf("APB read of %h", apb_request_addr);
      @(posedge pclk);
      #1.0;
      apb_enable = 1'b1;
      waits = 0;
      @(posedge pclk);
      while (apb_ready !== 1'b1) begin
        waits++;
        if (waits > apb_wait_limit)
          fatal($sformatf("%s: apb_ready low for %0d access cycles", access, waits));
        @(posedge pclk);
      end
      apb_response_rdata = apb_rdata;
      apb_response_slverr = apb_slverr;
      apb_last_waits = waits;
      if ($isunknown(apb_slverr) || (!apb_request_write && $isunknown(apb_rdata)))
        error($sformatf("%s: unknown apb_rdata %h or apb_slverr %b", access, apb_rdata, apb_slverr));
      if (!apb_request_write && apb_slverr === 1'b1 && apb_rdata !== '0)
        error($sformatf("%s with apb_slverr returned %h", access, apb_rdata));
      if (apb_check == CHECK_OKAY && apb_slverr !== 1'b0)
        error($sformatf("%s: unexpected apb_slverr (%s)", access, apb_what));
      if (apb_check == CHECK_REFUSED && apb_slverr !== 1'b1)
        error($sformatf("%s: apb_slverr expected (%s)", access, apb_what));
      if (apb_check == CHECK_OKAY && !apb_request_write && (apb_rdata & apb_mask) !== (apb_expected & apb_mask))
        error($sformatf("%s: %h, expected %h under mask %h (%s)", access, apb_rdata, apb_expected, apb_mask, apb_what));
      #1.0;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'($urandom);
      apb_addr = 12'($urandom);
      apb_wdata = $urandom;
      apb_busy = 1'b0;
    end
  end

  task automatic apb_call(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int check,
                          input logic [31:0] expected, input logic [31:0] mask, input string what, input bit at_edge);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_check = check;
    apb_expected = expected;
    apb_mask = mask;
    apb_what = what;
    apb_at_edge = at_edge;
    apb_busy = 1'b1;
    wait (!apb_busy);
  endtask

  // at_edge: start at once, right after the previous access ended
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, input bit at_edge = 1'b0);
    apb_call(write, addr, wdata, CHECK_NONE, '0, '0, "", at_edge);
    rdata = apb_response_rdata;
    slverr = apb_response_slverr;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    apb_call(1'b1, addr, data, CHECK_OKAY, '0, '0, "", 1'b0);
  endtask

  task automatic reg_write_refused(input logic [11:0] addr, input logic [31:0] data);
    apb_call(1'b1, addr, data, CHECK_REFUSED, '0, '0, "", 1'b0);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_call(1'b0, addr, '0, CHECK_OKAY, '0, '0, "", 1'b0);
    data = apb_response_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    apb_call(1'b0, addr, '0, CHECK_OKAY, expected, mask, what, 1'b0);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    reg_read(ADDR_STATUS, data);
    while (data[bit_index] !== value) begin
      polls++;
      if (polls > 60)
        fatal($sformatf("%s: STATUS[%0d] still %b after %0d reads", what, bit_index, data[bit_index], polls));
      reg_read(ADDR_STATUS, data);
    end
  endtask

  task automatic wait_events(input logic [3:0] bits, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    reg_read(ADDR_EVENTS, data);
    while ((data[3:0] & bits) !== bits) begin
      polls++;
      if (polls > 60)
        fatal($sformatf("%s: EVENTS %h, bits %h not set after %0d reads", what, data, bits, polls));
      reg_read(ADDR_EVENTS, data);
    end
  endtask

  task automatic commit(input logic [31:0] config_word, input logic [31:0] rho_word);
    reg_write(ADDR_CONFIG, config_word);
    reg_write(ADDR_RHO, rho_word);
    reg_write(ADDR_COMMIT, 32'h1);
    wait_status(STATUS_COMMIT_BUSY, 1'b0, "COMMIT");
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // configurations
  function automatic bit supported(input logic [31:0] config_word);
    int ng, n1, n2, s, rank;
    ng = int'(config_word[2:0]);
    n1 = int'(config_word[7:4]);
    n2 = int'(config_word[9:8]);
    s = int'(config_word[19:16]);
    rank = int'(config_word[26:24]);
    if (s < 1 || s > 14 || rank < 1 || rank > 4)
      return 1'b0;
    if (ng == 2)
      return (n2 == 1 && (n1 == 2 || n1 == 4 || n1 == 8)) || (n2 == 2 && (n1 == 2 || n1 == 4));
    if (ng == 4)
      return (n2 == 1 && (n1 == 2 || n1 == 4)) || (n2 == 2 && n1 == 2);
    return 1'b0;
  endfunction

  function automatic int subband_beats(input logic [31:0] config_word);
    return 2 * int'(config_word[2:0]) * int'(config_word[7:4]) * int'(config_word[9:8]) * int'(config_word[19:16]);
  endfunction

  // case files
  logic [128:0] est_mem[MAX_BEATS];
  logic [63:0] rpt_mem[MAX_WORDS];
  logic [31:0] cfg_lines[MAX_LINES];
  int case_count = 0;
  string case_names[MAX_CASES];
  int case_beat_base[MAX_CASES];
  int case_beat_count[MAX_CASES];
  int case_word_base[MAX_CASES];
  int case_word_count[MAX_CASES];
  int case_segment_base[MAX_CASES];
  int case_segment_count[MAX_CASES];
  logic [31:0] segment_config[MAX_SEGMENTS];
  logic [31:0] segment_rho[MAX_SEGMENTS];
  int segment_first[MAX_SEGMENTS];
  int segment_beats[MAX_SEGMENTS];
  int beats_loaded = 0;
  int words_loaded = 0;
  int segments_loaded = 0;

  initial begin
    for (int i = 0; i < MAX_BEATS; i++)
      est_mem[i] = BEAT_UNSET;
    for (int i = 0; i < MAX_WORDS; i++)
      rpt_mem[i] = WORD_UNSET;
  end

  task automatic load_case(input string name, output int id);
    int segments;
    int words;
    int beats;
    int line;
    string path;
    if (case_count >= MAX_CASES)
      fatal("too many cases");
    id = case_count;
    case_count++;
    case_names[id] = name;

    // configuration
    for (int i = 0; i < MAX_LINES; i++)
      cfg_lines[i] = LINE_UNSET;
    path = {"tests/cases/", name, ".cfg.hex"};
    $readmemh(path, cfg_lines);
    if (cfg_lines[0] === LINE_UNSET)
      fatal($sformatf("case %s: %s missing or empty", name, path));
    segments = int'(cfg_lines[0]);
    if (segments < 1 || segments_loaded + segments > MAX_SEGMENTS || 3 * segments + 2 >= MAX_LINES)
      fatal($sformatf("case %s: %0d segments", name, segments));
    case_segment_base[id] = segments_loaded;
    case_segment_count[id] = segments;
    case_beat_base[id] = beats_loaded;
    beats = 0;
    for (int s = 0; s < segments; s++) begin
      line = 1 + 3 * s;
      segment_config[segments_loaded + s] = cfg_lines[line];
      segment_rho[segments_loaded + s] = cfg_lines[line + 1];
      segment_first[segments_loaded + s] = beats_loaded + beats;
      segment_beats[segments_loaded + s] = int'(cfg_lines[line + 2]);
      if (cfg_lines[line + 2] === LINE_UNSET || segment_beats[segments_loaded + s] < 1)
        fatal($sformatf("case %s: segment %0d has no beats", name, s));
      if (!supported(cfg_lines[line]))
        fatal($sformatf("case %s: segment %0d has the unsupported CONFIG %h", name, s, cfg_lines[line]));
      beats += segment_beats[segments_loaded + s];
    end
    words = int'(cfg_lines[1 + 3 * segments]);
    if (cfg_lines[1 + 3 * segments] === LINE_UNSET || words % 2 != 0 || cfg_lines[2 + 3 * segments] !== LINE_UNSET)
      fatal($sformatf("case %s: %s does not end with an even word count", name, path));
    if (beats_loaded + beats >= MAX_BEATS || words_loaded + words >= MAX_WORDS)
      fatal($sformatf("case %s: %0d beats and %0d words do not fit", name, beats, words));
    case_beat_count[id] = beats;
    case_word_base[id] = words_loaded;
    case_word_count[id] = words;

    // beats and report words
    path = {"tests/cases/", name, ".est.hex"};
    $readmemh(path, est_mem, beats_loaded);
    if (est_mem[beats_loaded] === BEAT_UNSET || est_mem[beats_loaded + beats - 1] === BEAT_UNSET
        || est_mem[beats_loaded + beats] !== BEAT_UNSET)
      fatal($sformatf("case %s: %s does not hold %0d beats", name, path, beats));
    if (words > 0) begin
      path = {"tests/cases/", name, ".rpt.hex"};
      $readmemh(path, rpt_mem, words_loaded);
      if (rpt_mem[words_loaded] === WORD_UNSET || rpt_mem[words_loaded + words - 1] === WORD_UNSET
          || rpt_mem[words_loaded + words] !== WORD_UNSET)
        fatal($sformatf("case %s: %s does not hold %0d words", name, path, words));
      for (int w = 0; w < words; w += 2)
        if (rpt_mem[words_loaded + w][7:0] !== 8'(w / 2))
          fatal($sformatf("case %s: W0 of report %0d carries sequence number %0d", name, w / 2,
                          rpt_mem[words_loaded + w][7:0]));
    end
    segments_loaded += segments;
    beats_loaded += beats;
    words_loaded += words;
    $display("case %s: %0d segments, %0d beats, %0d reports", name, segments, beats, words / 2);
  endtask

  function automatic logic [63:0] case_word(input int id, input int index);
    return rpt_mem[case_word_base[id] + index];
  endfunction

  function automatic int case_reports(input int id);
    return case_word_count[id] / 2;
  endfunction

  function automatic int case_rank(input int id, input int report);
    return int'(case_word(id, 2 * report)[10:8]);
  endfunction

  function automatic bit case_overflows(input int id);
    for (int r = 0; r < case_reports(id); r++)
      if (case_word(id, 2 * r)[11])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void expect_reports(input int id, input int first, input int count);
    for (int r = first; r < first + count; r++) begin
      if (r >= case_reports(id))
        fatal($sformatf("case %s has no report %0d", case_names[id], r));
      expect_word(case_word(id, 2 * r), '1, $sformatf("case %s report %0d W0", case_names[id], r));
      expect_word(case_word(id, 2 * r + 1), '1, $sformatf("case %s report %0d W1", case_names[id], r));
    end
  endfunction

  function automatic void expect_word(input logic [63:0] word, input logic [63:0] mask, input string tag);
    expected_words.push_back(word);
    expected_masks.push_back(mask);
    expected_tags.push_back(tag);
  endfunction

  function automatic void drop_expected();
    if (expected_words.size() > 0)
      $display("note: %0d expected words dropped by the clk reset (next: %s)", expected_words.size(), expected_tags[0]);
    expected_words.delete();
    expected_masks.delete();
    expected_tags.delete();
  endfunction

  // estimate driver
  int beat_limit = 0;
  int next_beat = 0;
  int gap_percent = 0;
  bit stream_busy = 1'b0;
  int stream_first = 0;
  int stream_last = 0;

  // Beats change a tenth of a period after the clk edge, as the APB inputs do after pclk.
  initial begin
    int stall;
    forever begin
      wait (stream_busy);
      @(posedge clk);
      #(period_ns / 10.0);
      next_beat = stream_first;
      while (next_beat < stream_last) begin
        if (next_beat >= beat_limit || (gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
          est_valid = 1'b0;
          est_data = {$urandom, $urandom, $urandom, $urandom};
          est_last = 1'($urandom);
          @(posedge clk);
          #(period_ns / 10.0);
        end else begin
          est_valid = 1'b1;
          est_data = est_mem[next_beat][127:0];
          est_last = est_mem[next_beat][128];
          stall = 0;
          @(posedge clk);
          while (est_ready !== 1'b1) begin
            stall++;
            if (stall > STALL_LIMIT)
              fatal($sformatf("beat %0d offered for %0d cycles without est_ready", next_beat, stall));
            @(posedge clk);
          end
          #(period_ns / 10.0);
          next_beat++;
        end
      end
      est_valid = 1'b0;
      stream_busy = 1'b0;
    end
  end

  task automatic start_stream(input int first, input int last);
    if (stream_busy)
      fatal("stream started twice");
    stream_first = first;
    stream_last = last;
    next_beat = first;
    stream_busy = 1'b1;
  endtask

  task automatic wait_beat(input int beat, input string what);
    longint start;
    start = clk_cycle;
    while (next_beat < beat) begin
      @(negedge clk);
      if (clk_cycle - start > STALL_LIMIT)
        fatal($sformatf("%s: beat %0d not reached (at %0d)", what, beat, next_beat));
    end
  endtask

  task automatic wait_stream(input string what);
    longint start;
    start = clk_cycle;
    while (stream_busy) begin
      @(negedge clk);
      if (clk_cycle - start > 4 * STALL_LIMIT)
        fatal($sformatf("%s: stream stuck at beat %0d", what, next_beat));
    end
  endtask

  task automatic wait_words(input longint count, input string what);
    longint start;
    start = clk_cycle;
    while (words_taken < count) begin
      @(negedge clk);
      if (clk_cycle - start > STALL_LIMIT)
        fatal($sformatf("%s: %0d report words taken, waiting for %0d", what, words_taken, count));
    end
  endtask

  task automatic wait_stall(input string what);
    longint start;
    start = clk_cycle;
    while (!rpt_stalled) begin
      @(negedge clk);
      if (clk_cycle - start > STALL_LIMIT)
        fatal($sformatf("%s: no report word held by rpt_ready", what));
    end
  endtask

  task automatic wait_reports(input string what);
    longint start;
    int left;
    start = clk_cycle;
    left = expected_words.size();
    while (expected_words.size() > 0) begin
      @(negedge clk);
      if (expected_words.size() != left) begin
        left = expected_words.size();
        start = clk_cycle;
      end
      if (clk_cycle - start > STALL_LIMIT)
        fatal($sformatf("%s: no report word for %0d cycles, next expected %s", what, STALL_LIMIT, expected_tags[0]));
    end
    clk_cycles(300);
  endtask

  task automatic expect_no_beats(input int cycles, input string what);
    longint beats;
    longint words;
    beats = beats_taken;
    words = words_taken;
    repeat (cycles) begin
      @(negedge clk);
      if (est_ready !== 1'b0)
        error($sformatf("%s: est_ready %b", what, est_ready));
    end
    if (beats_taken != beats || words_taken != words)
      error($sformatf("%s: %0d beats and %0d report words taken", what, beats_taken - beats, words_taken - words));
  endtask

  // runs a loaded case; segment 0 is committed by the caller when first_commit is 0
  task automatic run_case(input int id, input bit first_commit, input bit early_commit);
    int s;
    int first;
    int last;
    int sub;
    first = case_beat_base[id];
    last = first + case_beat_count[id];
    expect_reports(id, 0, case_reports(id));
    beat_limit = first;
    start_stream(first, last);
    for (int k = 0; k < case_segment_count[id]; k++) begin
      s = case_segment_base[id] + k;
      if (k > 0 || first_commit)
        commit(segment_config[s], segment_rho[s]);
      beat_limit = segment_first[s] + segment_beats[s];
      sub = subband_beats(segment_config[s]);
      if (early_commit && k + 1 < case_segment_count[id] && segment_beats[s] % sub == 0)
        wait_beat(segment_first[s] + segment_beats[s] - sub + 1, "early COMMIT");
      else
        wait_beat(segment_first[s] + segment_beats[s], "segment end");
    end
    wait_stream({"case ", case_names[id]});
    wait_reports({"case ", case_names[id]});
  endtask

  // status registers against the port
  task automatic check_counters(input bit layers_expected);
    logic [31:0] data;
    pclk_cycles(20);
    reg_expect(ADDR_REPORT_COUNT, 32'(reports_since_reset), 32'h0000_FFFF, "REPORT_COUNT");
    // taken or first offered, the words are counted either way
    if (prev_w0_cycle >= 0 && last_w0_cycle - prev_w0_cycle < 65536) begin
      reg_read(ADDR_SUBBAND_CYCLES, data);
      if (data[15:0] != 16'(last_w0_cycle - prev_w0_cycle) && data[15:0] != 16'(last_w0_offer - prev_w0_offer))
        error($sformatf("SUBBAND_CYCLES %0d, the last two W0 were taken %0d and first offered %0d cycles apart",
                        data[15:0], last_w0_cycle - prev_w0_cycle, last_w0_offer - prev_w0_offer));
    end
    reg_read(ADDR_LAYER_CYCLES, data);
    if (data[7:0] > 24)
      error($sformatf("LAYER_CYCLES %0d over the 24-cycle bound", data[7:0]));
    if (layers_expected && data[7:0] == 0)
      error("LAYER_CYCLES is 0 after reports of rank hypotheses 2 and up");
    reg_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS after traffic");
  endtask

  task automatic check_events(input logic [3:0] expected, input string what);
    reg_expect(ADDR_EVENTS, {28'h0, expected}, 32'h0000_000F, what);
  endtask

  // resets
  task automatic clk_reset_assert();
    @(posedge clk);
    #(clk_high_ns / 2.0);
    rst_n = 1'b0;
  endtask

  task automatic clk_reset_release();
    @(posedge clk);
    #(clk_high_ns / 2.0);
    rst_n = 1'b1;
  endtask

  task automatic pclk_reset_assert();
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
  endtask

  // presetn rises 1 ns after a pclk edge, where an access started at once has its setup phase
  task automatic pclk_reset_release();
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  // rst_n falls in the cycle that offers the given beat
  task automatic clk_reset_at_beat(input int beat, input string what);
    bit taken;
    longint start;
    start = clk_cycle;
    do begin
      @(negedge clk);
      taken = est_valid && est_ready === 1'b1;
      if (next_beat + int'(taken) > beat || clk_cycle - start > STALL_LIMIT)
        fatal($sformatf("%s: beat %0d not seen on the port (at %0d)", what, beat, next_beat));
    end while (next_beat + int'(taken) != beat);
    clk_reset_assert();
    if (next_beat != beat || est_valid !== 1'b1)
      fatal($sformatf("%s: beat %0d offered as rst_n fell, not %0d", what, next_beat, beat));
  endtask

  // rst_n is held low for 9 clk cycles, and COMMIT is written back to back from its fall until one
  // is accepted. No beat may be taken before that write.
  task automatic clk_reset_recommit(input int beat, input string what);
    longint beats;
    longint released;
    int refused;
    logic [31:0] rdata;
    bit slverr;
    clk_reset_at_beat(beat, what);
    drop_expected();
    refused = 0;
    beats = beats_taken;
    released = -1;
    fork
      begin
        clk_cycles(9);
        clk_reset_release();
        released = clk_cycle;
      end
      begin
        apb_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata, slverr);
        while (slverr) begin
          refused++;
          if (refused > 20)
            fatal($sformatf("%s: %0d COMMIT writes refused", what, refused));
          apb_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata, slverr, 1'b1);
        end
      end
    join
    $display("%s: COMMIT accepted %0d clk cycles after rst_n rose, after %0d refused writes",
             what, clk_cycle - released, refused);
    if (refused == 0)
      error($sformatf("%s: COMMIT written while rst_n was low completed without apb_slverr", what));
    if (beats_taken != beats)
      error($sformatf("%s: %0d beats taken after the clk reset before COMMIT was written", what,
                      beats_taken - beats));
    wait_status(STATUS_COMMIT_BUSY, 1'b0, {what, ", COMMIT"});
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    clocks_on = 1'b1;
    #60.0;
    rst_n = 1'b1;
    #47.0;
    presetn = 1'b1;
    #13.0;
    checks_on = 1'b1;
    pclk_cycles(4);
  endtask

  // runs
  task automatic test_workload();
    int id;
    longint interval;
    longint steady;
    logic [31:0] data;
    load_case("workload", id);
    commit(segment_config[case_segment_base[id]], segment_rho[case_segment_base[id]]);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 0;
    ready_mode = READY_HIGH;
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    run_case(id, 1'b0, 1'b0);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    if (w0_cycles.size() < 3)
      fatal("workload: fewer than three reports");
    steady = 0;
    for (int k = 2; k < w0_cycles.size(); k++) begin
      interval = w0_cycles[k] - w0_cycles[k - 1];
      $display("report %0d: W0 %0d cycles after report %0d", k, interval, k - 1);
      if (interval > steady)
        steady = interval;
    end
    $display("FIGURE subband_cycles %0d", steady);
    check_counters(1'b1);
    reg_read(ADDR_LAYER_CYCLES, data);
    $display("FIGURE layer_update_cycles %0d", data[7:0]);
    check_events(EVENT_REPORT | (case_overflows(id) ? EVENT_OVERFLOW : 4'h0), "EVENTS after the workload");
  endtask

  task automatic test_partial();
    int id;
    int sub;
    int period;
    longint start;
    load_case("partial", id);
    if (!$value$plusargs("subband_period=%d", period))
      period = 4400;
    sub = subband_beats(segment_config[case_segment_base[id]]);
    if (case_segment_count[id] != 1 || case_beat_count[id] % sub != 0)
      fatal("partial: expected one segment of whole subbands");
    commit(segment_config[case_segment_base[id]], segment_rho[case_segment_base[id]]);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 0;
    ready_mode = READY_HIGH;
    expect_reports(id, 0, case_reports(id));
    beat_limit = case_beat_base[id];
    @(negedge clk);
    start = clk_cycle;
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    start_stream(case_beat_base[id], case_beat_base[id] + case_beat_count[id]);
    for (int k = 0; k < case_beat_count[id] / sub; k++) begin
      while (clk_cycle < start + longint'(k) * period)
        @(negedge clk);
      if (next_beat != case_beat_base[id] + k * sub)
        error($sformatf("partial: subband %0d not taken within its %0d-cycle period", k - 1, period));
      beat_limit = case_beat_base[id] + (k + 1) * sub;
    end
    while (clk_cycle < start + longint'(case_beat_count[id] / sub) * period)
      @(negedge clk);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    wait_stream("partial");
    wait_reports("partial");
    check_counters(1'b1);
    check_events(EVENT_REPORT, "EVENTS after the partial load");
  endtask

  task automatic test_idle();
    commit(CONFIG_DEFAULT, RHO_DEFAULT);
    reg_write(ADDR_CTRL, 32'h1);
    wait_status(STATUS_ENGINE_ENABLED, 1'b1, "ENABLE");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    clk_cycles(200);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    idle_watch = 1'b1;
    clk_cycles(12000);
    idle_watch = 1'b0;
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    if (words_taken != 0)
      error("report words while idle");
    reg_expect(ADDR_REPORT_COUNT, 32'h0, 32'hFFFF_FFFF, "REPORT_COUNT after idle");
    check_events(4'h0, "EVENTS after idle");
    reg_expect(ADDR_STATUS, 32'h4, 32'h7, "STATUS after idle");
  endtask

  // clk reset in mid-report with rpt_ready low, then in mid-search
  task automatic test_reset_clk();
    int id;
    int workload;
    int sub;
    int base;
    logic [31:0] config_word;
    logic [31:0] rho_word;
    load_case("partial", id);
    load_case("workload", workload);
    base = case_beat_base[id];
    config_word = segment_config[case_segment_base[id]];
    rho_word = segment_rho[case_segment_base[id]];
    sub = subband_beats(config_word);
    if (case_segment_count[id] != 1 || case_beat_count[id] != 4 * sub || case_reports(id) != 4)
      fatal("reset_clk: expected four whole subbands in case partial");
    commit(config_word, rho_word);
    reg_write(ADDR_IRQ_ENABLE, {28'h0, EVENT_CLK_RESET | EVENT_FRAME_ERROR});
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 20;
    ready_mode = READY_HIGH;

    // subbands 0 and 1
    expect_reports(id, 0, 3);
    beat_limit = base + 2 * sub;
    start_stream(base, base + 4 * sub);
    wait_beat(base + 2 * sub, "subband 1");
    wait_words(4, "subbands 0 and 1");

    // subband 2 reported under backpressure, subband 3 half in
    ready_mode = READY_UNTIL_W0;
    beat_limit = base + 3 * sub + sub / 2;
    wait_words(5, "W0 of report 2");
    wait_stall("W1 of report 2");
    clk_cycles(5);
    wait_beat(base + 3 * sub + sub / 2, "subband 3 first half");
    if (!rpt_stalled)
      fatal("reset_clk: W1 not held");
    clk_reset_assert();
    beat_limit = base + 4 * sub;
    drop_expected();
    $display("rst_n asserted with W1 of report 2 offered and beat %0d offered", next_beat - base);
    wait_status(STATUS_CLK_IN_RESET, 1'b1, "clk reset");
    wait_events(EVENT_CLK_RESET, "clk reset");
    reg_write_refused(ADDR_COMMIT, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS after COMMIT in clk reset");
    if (apb_irq !== 1'b1)
      error("apb_irq low with CLK_RESET set and enabled");
    ready_mode = READY_HIGH;
    clk_reset_release();

    // ENABLE is still set, but no beat is taken before a COMMIT
    expect_no_beats(2000, "after the clk reset, before any COMMIT");
    reg_expect(ADDR_STATUS, 32'h4, 32'h7, "STATUS after the clk reset, before any COMMIT");
    reg_expect(ADDR_CONFIG, config_word, CONFIG_FIELDS, "CONFIG after clk reset");
    check_events(EVENT_CLK_RESET | EVENT_REPORT, "EVENTS after the clk reset, before any COMMIT");

    // a COMMIT of the defaults lets the rest of subband 3 in, which is dropped at its est_last
    if (segment_config[case_segment_base[workload]] != CONFIG_DEFAULT)
      fatal("reset_clk: case workload does not run at the default CONFIG");
    commit(CONFIG_DEFAULT, RHO_DEFAULT);
    wait_stream("remainder of subband 3");
    wait_events(EVENT_FRAME_ERROR, "remainder of subband 3");
    clk_cycles(500);
    if (words_taken != 5)
      error("report words for the remainder of subband 3");

    // One full-load subband is framed and reported at the committed defaults. Its RHO is the default,
    // not the case's, so only the word layout is checked.
    expect_word(64'h0, 64'hFFFF_FFFF_8000_00FF, "full-load subband at the default configuration, W0");
    expect_word(64'h0, 64'hFFFF_F000_FCC0_C8E0, "full-load subband at the default configuration, W1");
    beat_limit = case_beat_base[workload] + subband_beats(CONFIG_DEFAULT);
    start_stream(case_beat_base[workload], case_beat_base[workload] + subband_beats(CONFIG_DEFAULT));
    wait_stream("default configuration after clk reset");
    wait_reports("default configuration after clk reset");
    reg_write(ADDR_EVENTS, 32'hF);
    check_counters(1'b1);

    // clk reset in mid-search with rpt_ready high
    commit(config_word, rho_word);
    gap_percent = 10;
    expect_reports(id, 0, 1);
    beat_limit = base + sub;
    start_stream(base, base + 4 * sub);
    wait_reports("subband 0 after recommit");
    beat_limit = base + 2 * sub + sub / 4;
    wait_beat(base + 2 * sub + sub / 4, "subband 2 quarter");
    clk_cycles(100);
    clk_reset_assert();
    beat_limit = base + 3 * sub;
    drop_expected();
    $display("rst_n asserted in the search of subband 1 and during subband 2");
    clk_cycles(12);
    clk_reset_release();
    wait_status(STATUS_CLK_IN_RESET, 1'b0, "clk reset release");
    commit(config_word, rho_word);
    wait_beat(base + 3 * sub, "remainder of subband 2");
    wait_events(EVENT_FRAME_ERROR | EVENT_CLK_RESET, "second clk reset");
    expect_reports(id, 3, 1);
    beat_limit = base + 4 * sub;
    wait_stream("subband 3 after the second clk reset");
    wait_reports("subband 3 after the second clk reset");
    check_counters(1'b1);
  endtask

  // clk resets late in a subband with ENABLE set, each followed by the first COMMIT accepted
  task automatic test_reset_recommit();
    int id;
    int sub;
    int base;
    logic [31:0] config_word;
    logic [31:0] rho_word;
    load_case("recommit", id);
    base = case_beat_base[id];
    config_word = segment_config[case_segment_base[id]];
    rho_word = segment_rho[case_segment_base[id]];
    sub = subband_beats(config_word);
    if (case_segment_count[id] != 1 || case_beat_count[id] < 5 * sub || case_reports(id) < 5)
      fatal($sformatf("reset_recommit: expected five whole subbands in case %s", case_names[id]));

    // A search at the defaults would frame these subbands alike, so only the reports can tell.
    if (sub != subband_beats(CONFIG_DEFAULT) || {config_word, rho_word} == {CONFIG_DEFAULT, RHO_DEFAULT})
      fatal($sformatf("reset_recommit: case %s must differ from the defaults in subbands of their length",
                      case_names[id]));
    commit(config_word, rho_word);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 0;
    ready_mode = READY_HIGH;

    // beat 232 of subband 1
    expect_reports(id, 0, 1);
    beat_limit = base + 3 * sub;
    start_stream(base, base + 5 * sub);
    clk_reset_recommit(base + sub + 232, "clk reset at beat 232 of subband 1");
    expect_reports(id, 2, 1);
    wait_beat(base + 3 * sub, "subband 2");
    wait_reports("subband 2");
    check_counters(config_word[26:24] >= 2);
    check_events(EVENT_CLK_RESET | EVENT_FRAME_ERROR | EVENT_REPORT, "EVENTS after subband 2");
    reg_write(ADDR_EVENTS, 32'hF);

    // four beats before the end of subband 3
    beat_limit = base + 5 * sub;
    clk_reset_recommit(base + 4 * sub - 4, "clk reset four beats before the end of subband 3");
    expect_reports(id, 4, 1);
    wait_stream("subband 4");
    wait_reports("subband 4");
    check_counters(config_word[26:24] >= 2);
    check_events(EVENT_CLK_RESET | EVENT_FRAME_ERROR | EVENT_REPORT, "EVENTS after subband 4");
  endtask

  // Software's steps after presetn, each access started as soon as the one before ends. COMMIT is
  // written again while it is refused, and ENABLE follows the accepted COMMIT without waiting for
  // COMMIT_BUSY to fall.
  task automatic overlap_recommit(input logic [31:0] config_word, input logic [31:0] rho_word,
                                  input longint beats, input string what);
    longint released;
    int refused;
    logic [31:0] rdata;
    bit slverr;
    released = clk_cycle;
    apb_wait_limit = 6;
    apb_transfer(1'b1, ADDR_CONFIG, config_word, rdata, slverr, 1'b1);
    apb_wait_limit = 1;
    if (slverr)
      fatal($sformatf("%s: CONFIG write in the first cycle after presetn rose completed with apb_slverr", what));
    apb_transfer(1'b1, ADDR_RHO, rho_word, rdata, slverr, 1'b1);
    if (slverr)
      fatal($sformatf("%s: RHO write after presetn completed with apb_slverr", what));

    refused = 0;
    apb_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata, slverr, 1'b1);
    while (slverr) begin
      refused++;
      if (refused > 20)
        fatal($sformatf("%s: %0d COMMIT writes refused after presetn", what, refused));
      apb_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata, slverr, 1'b1);
    end
    if (beats_taken != beats)
      fatal($sformatf("%s: %0d beats taken after the resets before COMMIT was written", what, beats_taken - beats));

    apb_transfer(1'b1, ADDR_CTRL, 32'h1, rdata, slverr, 1'b1);
    if (slverr)
      fatal($sformatf("%s: ENABLE refused right after an accepted COMMIT", what));
    $display("%s: COMMIT accepted after %0d refused writes, ENABLE set %0d clk cycles after presetn rose",
             what, refused, clk_cycle - released);
    wait_status(STATUS_COMMIT_BUSY, 1'b0, {what, ", COMMIT"});
  endtask

  task automatic check_overlap_result(input int errors_before, input string what);
    logic [31:0] data;
    if (errors != errors_before)
      fatal($sformatf("%s: a report after the resets differs from the committed configuration's", what));
    reg_read(ADDR_EVENTS, data);
    if (data[3:0] !== (EVENT_FRAME_ERROR | EVENT_REPORT))
      fatal($sformatf("%s: EVENTS %h, expected FRAME_ERROR and REPORT only (no CLK_RESET after presetn)",
                      what, data[3:0]));
  endtask

  // clk reset overlapping a pclk reset during traffic, in both orders, the estimator not reset
  // (second part of the reset_pclk run, since sign-off takes twelve runs at most)
  task automatic test_reset_overlap();
    int id;
    int sub;
    int base;
    int errors_before;
    longint beats;
    longint clk_fall;
    longint pclk_fall;
    longint clk_rise;
    realtime pclk_fall_time;
    logic [31:0] config_word;
    logic [31:0] rho_word;
    load_case("recommit", id);
    base = case_beat_base[id];
    config_word = segment_config[case_segment_base[id]];
    rho_word = segment_rho[case_segment_base[id]];
    sub = subband_beats(config_word);
    if (case_segment_count[id] != 1 || case_beat_count[id] < 5 * sub || case_reports(id) < 5)
      fatal($sformatf("reset_overlap: expected five whole subbands in case %s", case_names[id]));
    if (sub != subband_beats(CONFIG_DEFAULT) || {config_word, rho_word} == {CONFIG_DEFAULT, RHO_DEFAULT})
      fatal($sformatf("reset_overlap: case %s must differ from the defaults in subbands of their length",
                      case_names[id]));
    commit(config_word, rho_word);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 0;
    ready_mode = READY_HIGH;

    // rst_n first, at beat 128 of subband 1
    expect_reports(id, 0, 1);
    beat_limit = base + 3 * sub;
    start_stream(base, base + 5 * sub);
    clk_reset_at_beat(base + sub + 128, "rst_n first");
    clk_fall = clk_cycle;
    drop_expected();
    beats = beats_taken;
    wait_events(EVENT_CLK_RESET, "rst_n first, before presetn");

    // presetn falls inside rst_n and is released last
    pclk_reset_assert();
    pclk_fall = clk_cycle;
    pclk_cycles(2);
    clk_reset_release();
    clk_rise = clk_cycle;
    pclk_cycles(7);
    pclk_reset_release();
    $display("rst_n first, at beat 128 of subband 1: presetn fell %0d clk cycles later", pclk_fall - clk_fall);
    $display("rst_n first: rst_n rose %0d and presetn %0d clk cycles after rst_n fell", clk_rise - clk_fall,
             clk_cycle - clk_fall);
    errors_before = errors;
    overlap_recommit(config_word, rho_word, beats, "rst_n first");

    // rest of subband 1 dropped, subband 2 at the committed configuration
    expect_reports(id, 2, 1);
    wait_beat(base + 3 * sub, "rst_n first, subband 2");
    wait_reports("rst_n first, subband 2");
    check_overlap_result(errors_before, "rst_n first");
    check_counters(config_word[26:24] >= 2);
    reg_write(ADDR_EVENTS, 32'hF);

    // presetn first, late in subband 3
    beat_limit = base + 5 * sub;
    wait_beat(base + 4 * sub - 24, "presetn first, subband 3");
    pclk_reset_assert();
    pclk_fall = clk_cycle;
    pclk_fall_time = $realtime;
    if (next_beat >= base + 4 * sub - 4)
      fatal($sformatf("presetn first: beat %0d of subband 3 offered as presetn fell", next_beat - base - 3 * sub));

    // rst_n four beats before the end of subband 3, released first
    clk_reset_at_beat(base + 4 * sub - 4, "presetn first");
    clk_fall = clk_cycle;
    drop_expected();
    beats = beats_taken;
    clk_cycles(9);
    clk_reset_release();
    clk_rise = clk_cycle;
    while ($realtime - pclk_fall_time < 90.0)
      @(posedge pclk);
    pclk_reset_release();
    $display("presetn first: rst_n fell %0d clk cycles later, four beats before the end of subband 3",
             clk_fall - pclk_fall);
    $display("presetn first: rst_n rose %0d and presetn %0d clk cycles after presetn fell", clk_rise - pclk_fall,
             clk_cycle - pclk_fall);
    errors_before = errors;
    overlap_recommit(config_word, rho_word, beats, "presetn first");

    // rest of subband 3 dropped, subband 4 at the committed configuration
    expect_reports(id, 4, 1);
    wait_stream("presetn first, subband 4");
    wait_reports("presetn first, subband 4");
    check_overlap_result(errors_before, "presetn first");
    check_counters(config_word[26:24] >= 2);
  endtask

  // pclk reset during traffic after an odd number of COMMITs
  task automatic test_reset_pclk();
    int id;
    int sub;
    int base;
    longint taken;
    logic [31:0] rdata;
    bit slverr;
    load_case("partial", id);
    base = case_beat_base[id];
    sub = subband_beats(segment_config[case_segment_base[id]]);
    if (case_segment_count[id] != 1 || case_beat_count[id] != 4 * sub || case_reports(id) != 4)
      fatal("reset_pclk: expected four whole subbands in case partial");
    if (segment_config[case_segment_base[id]] == CONFIG_DEFAULT)
      fatal("reset_pclk: case partial runs at the default CONFIG");
    for (int k = 0; k < 3; k++)
      commit(segment_config[case_segment_base[id]], segment_rho[case_segment_base[id]]);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 15;
    ready_mode = READY_HIGH;
    expect_reports(id, 0, 2);
    beat_limit = base + sub + sub / 2;
    start_stream(base, base + 4 * sub);
    wait_beat(base + sub + sub / 2, "subband 1 first half");
    wait_words(2, "subband 0");

    // presetn alone while subband 1 streams, after one report and three COMMITs
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    beat_limit = base + 4 * sub;
    pclk_cycles(10);
    if (apb_irq !== 1'b0)
      error("apb_irq high in pclk reset");
    #3.0;
    presetn = 1'b1;
    apb_wait_limit = 6;
    apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h5, rdata, slverr, 1'b1);
    if (slverr)
      error("first write after presetn rose: apb_slverr");
    if (apb_last_waits < 1)
      error("first write after presetn rose completed without waiting for the synchronizer");
    apb_wait_limit = 1;
    reg_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hF, "write in the first cycle after presetn");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after presetn");
    reg_expect(ADDR_CONFIG, CONFIG_DEFAULT, 32'hFFFF_FFFF, "CONFIG after presetn");
    reg_expect(ADDR_RHO, RHO_DEFAULT, 32'hFFFF_FFFF, "RHO after presetn");
    reg_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS after presetn");
    reg_expect(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after presetn");
    reg_expect(ADDR_SUBBAND_CYCLES, 32'h0, 32'hFFFF_FFFF, "SUBBAND_CYCLES after presetn");
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, 32'hFFFF_FFFF, "LAYER_CYCLES after presetn");
    reg_expect(ADDR_REPORT_COUNT, 32'h0, 32'hFFFF_FFFF, "REPORT_COUNT after presetn");
    if (words_taken != 2)
      error("reset_pclk: report 1 came before the registers were read, the test lost its order");

    // subband 1 finishes and is reported, then no beat is taken
    wait_beat(base + 2 * sub, "rest of subband 1 after presetn");
    taken = beats_taken;
    wait_reports("subband 1 after presetn");
    clk_cycles(3000);
    if (beats_taken != taken || next_beat != base + 2 * sub)
      error($sformatf("%0d beats taken with ENABLE low", beats_taken - taken));
    check_events(EVENT_REPORT, "EVENTS after the report of subband 1");
    reg_expect(ADDR_REPORT_COUNT, 32'd2, 32'h0000_FFFF, "REPORT_COUNT after presetn");
    reg_expect(ADDR_STATUS, 32'h0, 32'h5, "STATUS with ENABLE low");
    reg_write(ADDR_EVENTS, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    pclk_cycles(40);
    check_events(4'h0, "EVENTS after clearing, no spurious event");
    if (apb_irq !== 1'b0)
      error("spurious apb_irq after presetn");

    // subbands 2 and 3 run with the clk-side configuration kept through presetn
    expect_reports(id, 2, 2);
    reg_write(ADDR_CTRL, 32'h1);
    wait_stream("subbands 2 and 3 after ENABLE");
    wait_reports("subbands 2 and 3 after ENABLE");
    check_counters(1'b1);
    check_events(EVENT_REPORT, "EVENTS after subbands 2 and 3");
    if (apb_irq !== 1'b1)
      error("apb_irq low with REPORT set and enabled");
  endtask

  task automatic test_backpressure();
    int id;
    int base;
    load_case("partial", id);
    base = case_beat_base[id];
    commit(segment_config[case_segment_base[id]], segment_rho[case_segment_base[id]]);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 10;
    ready_mode = READY_HIGH;
    expect_reports(id, 0, case_reports(id));
    beat_limit = base + case_beat_count[id];
    start_stream(base, base + case_beat_count[id]);
    wait_words(4, "rpt_ready high");
    ready_mode = READY_TOGGLE;
    wait_stream("toggling rpt_ready");
    wait_reports("toggling rpt_ready");
    ready_mode = READY_RANDOM;
    run_case(id, 1'b0, 1'b0);
    ready_mode = READY_LOW;
    expect_reports(id, 0, case_reports(id));
    beat_limit = base + case_beat_count[id];
    start_stream(base, base + case_beat_count[id]);
    wait_stall("rpt_ready low");
    clk_cycles(3000);
    ready_mode = READY_TOGGLE;
    wait_stream("rpt_ready low, then toggling");
    wait_reports("rpt_ready low, then toggling");
    check_counters(1'b1);
    check_events(EVENT_REPORT, "EVENTS after backpressure");
  endtask

  task automatic test_sizes();
    int id;
    bit seen [15];
    load_case("sizes", id);
    for (int s = 0; s < 15; s++)
      seen[s] = 1'b0;
    for (int k = 0; k < case_segment_count[id]; k++)
      seen[segment_config[case_segment_base[id] + k][19:16]] = 1'b1;
    if (!(seen[1] && seen[4] && seen[8] && seen[14]))
      fatal("sizes: case lacks one of S = 1, 4, 8, 14");
    // With S at most 14 and the shift of 7, G stays below 2^30, so the case may hold no saturated subband.
    if (!case_overflows(id))
      $display("note: no report of case sizes has the overflow flag");
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 10;
    ready_mode = READY_MOSTLY;
    run_case(id, 1'b1, 1'b0);
    check_counters(1'b1);
    check_events(EVENT_REPORT | (case_overflows(id) ? EVENT_OVERFLOW : 4'h0), "EVENTS after sizes");
  endtask

  task automatic test_configs();
    int id;
    load_case("configs", id);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 10;
    ready_mode = READY_MOSTLY;
    run_case(id, 1'b1, 1'b1);
    check_counters(1'b0);
    check_events(EVENT_REPORT | (case_overflows(id) ? EVENT_OVERFLOW : 4'h0), "EVENTS after configs");
  endtask

  task automatic test_codebook();
    int rank1;
    int codebook;
    int corners;
    int ones;
    load_case("rank1", rank1);
    load_case("codebook", codebook);
    ones = 0;
    for (int r = 0; r < case_reports(rank1); r++)
      if (case_rank(rank1, r) == 1)
        ones++;
    if (ones == 0)
      fatal("codebook: case rank1 expects no rank-1 report");
    for (int k = 0; k < case_segment_count[rank1]; k++)
      if (segment_config[case_segment_base[rank1] + k][26:24] < 2)
        fatal("codebook: case rank1 limits the rank to 1");
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 10;
    ready_mode = READY_MOSTLY;
    run_case(rank1, 1'b1, 1'b0);
    run_case(codebook, 1'b1, 1'b0);

    // exact co-phase ties, candidate 10 at N1 = 8, lane 1 at Ng = 4 and low-SNR rank 2
    load_case("corners", corners);
    run_case(corners, 1'b1, 1'b0);
    check_counters(1'b1);
  endtask

  task automatic test_framing();
    int id;
    load_case("framing", id);
    reg_write(ADDR_IRQ_ENABLE, {28'h0, EVENT_FRAME_ERROR});
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 25;
    ready_mode = READY_RANDOM;
    run_case(id, 1'b1, 1'b0);
    check_counters(1'b0);
    check_events(EVENT_REPORT | EVENT_FRAME_ERROR | (case_overflows(id) ? EVENT_OVERFLOW : 4'h0), "EVENTS after framing");
    if (apb_irq !== 1'b1)
      error("apb_irq low with FRAME_ERROR set and enabled");
  endtask

  // APB rules, events and interrupt
  task automatic read_all_defaults(input string what);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_CONFIG, CONFIG_DEFAULT, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_RHO, RHO_DEFAULT, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_SUBBAND_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_REPORT_COUNT, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_irq(input logic expected, input string what);
    pclk_cycles(3);
    if (apb_irq !== expected)
      error($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, expected));
  endtask

  // edges from a pclk edge until apb_irq is seen at the given level
  task automatic irq_edges(input logic level, output int edges);
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
      if (edges > 40)
        fatal($sformatf("apb_irq never reached %b", level));
    end while (apb_irq !== level);
  endtask

  // a clk reset raised against a W1C write of CLK_RESET, start offset in pclk edges
  task automatic reset_against_clear(input int write_after, input int reset_after, output logic [31:0] events);
    logic [31:0] rdata;
    bit slverr;
    @(posedge pclk);
    fork
      begin
        pclk_cycles(write_after);
        apb_transfer(1'b1, ADDR_EVENTS, {28'h0, EVENT_CLK_RESET}, rdata, slverr);
      end
      begin
        pclk_cycles(reset_after);
        #1.0;
        rst_n = 1'b0;
      end
    join
    pclk_cycles(3);
    reg_read(ADDR_EVENTS, events);
    clk_reset_release();
    wait_status(STATUS_CLK_IN_RESET, 1'b0, "clk reset release");
  endtask

  task automatic test_apb();
    int id;
    logic [31:0] rdata;
    logic [31:0] events;
    logic [31:0] config_a;
    logic [31:0] rho_a;
    bit slverr;
    int raise_edges;
    int clear_edges;
    int offset;
    logic [11:0] unmapped [8];
    logic [31:0] invalid [16];
    logic [31:0] layer_cycles;
    int ranks_above_one;

    // reset values and at most one wait state
    read_all_defaults("reset value");
    if (apb_irq !== 1'b0)
      error("apb_irq high after reset");

    // unmapped addresses and read-only registers
    unmapped = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h404, 12'h808, 12'h818, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], '0, rdata, slverr);
      if (slverr !== 1'b1)
        error($sformatf("read of unmapped %h without apb_slverr", unmapped[i]));
      reg_write_refused(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_write_refused(ADDR_ID, 32'h0);
    reg_write_refused(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_refused(ADDR_SUBBAND_CYCLES, 32'hFFFF_FFFF);
    reg_write_refused(ADDR_REPORT_COUNT, 32'hFFFF_FFFF);
    read_all_defaults("after refused writes");

    // read-write registers
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONFIG, CONFIG_FIELDS, CONFIG_FIELDS, "CONFIG all ones");
    reg_write(ADDR_CONFIG, 32'h0);
    reg_expect(ADDR_CONFIG, 32'h0, CONFIG_FIELDS, "CONFIG all zeros");
    reg_write(ADDR_CONFIG, 32'h0A5A_5A5A);
    reg_expect(ADDR_CONFIG, 32'h0A5A_5A5A, CONFIG_FIELDS, "CONFIG pattern");
    reg_write(ADDR_RHO, 32'hFFFF_FFFF);
    reg_expect(ADDR_RHO, RHO_FIELDS, RHO_FIELDS, "RHO all ones");
    reg_write(ADDR_RHO, 32'h0015_A5C3);
    reg_expect(ADDR_RHO, 32'h0015_A5C3, RHO_FIELDS, "RHO pattern");
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    reg_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hF, "IRQ_ENABLE pattern");
    reg_write(ADDR_IRQ_ENABLE, 32'hA);
    reg_expect(ADDR_IRQ_ENABLE, 32'hA, 32'hF, "IRQ_ENABLE pattern");
    reg_write(ADDR_EVENTS, 32'hF);
    reg_expect(ADDR_EVENTS, 32'h0, 32'hF, "EVENTS after clearing nothing");
    reg_write(ADDR_LAYER_CYCLES, 32'h1234_5678);
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, 32'hFFFF_FFFF, "LAYER_CYCLES after a write");
    check_irq(1'b0, "IRQ_ENABLE with no event");
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, 32'h1, "CTRL");
    wait_status(STATUS_ENGINE_ENABLED, 1'b1, "ENABLE set");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'h1, "CTRL");
    wait_status(STATUS_ENGINE_ENABLED, 1'b0, "ENABLE cleared");

    // unsupported configurations
    invalid = '{32'h0408_0223, 32'h0408_0221, 32'h0408_0220, 32'h0408_0184, 32'h0408_0244, 32'h0408_0282,
                32'h0408_0234, 32'h0408_0024, 32'h0408_0324, 32'h0400_0224, 32'h040F_0224, 32'h0008_0224,
                32'h0508_0224, 32'h0708_0224, 32'h0408_0214, 32'h0408_0284};
    foreach (invalid[i]) begin
      if (supported(invalid[i]))
        fatal("APB: a listed invalid CONFIG is supported");
      reg_write(ADDR_CONFIG, invalid[i]);
      reg_write_refused(ADDR_COMMIT, 32'h1);
      reg_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS after a refused COMMIT");
    end

    // COMMIT while COMMIT_BUSY, back to back and with clk stopped
    load_case("framing", id);
    config_a = segment_config[case_segment_base[id]];
    rho_a = segment_rho[case_segment_base[id]];
    if (config_a == CONFIG_DEFAULT)
      fatal("APB: case framing runs at the default CONFIG");
    ranks_above_one = 0;
    for (int r = 0; r < case_reports(id); r++)
      if (case_rank(id, r) > 1)
        ranks_above_one++;
    if (ranks_above_one == 0)
      fatal("APB: case framing has no report above rank 1");
    reg_write(ADDR_CONFIG, config_a);
    reg_write(ADDR_RHO, rho_a);
    reg_write(ADDR_COMMIT, 32'h1);
    apb_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata, slverr, 1'b1);
    if (slverr !== 1'b1)
      error("COMMIT right after COMMIT completed without apb_slverr");
    wait_status(STATUS_COMMIT_BUSY, 1'b0, "COMMIT");
    @(negedge clk);
    clk_hold = 1'b1;
    reg_write(ADDR_COMMIT, 32'h1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS with clk stopped after COMMIT");
    reg_write_refused(ADDR_COMMIT, 32'h1);

    // A copy of this rank-1 configuration would change the rank-2 reports of the case.
    reg_write(ADDR_CONFIG, {config_a[31:27], 3'd1, config_a[23:0]});
    reg_write(ADDR_RHO, rho_a ^ 32'h0000_0F00);
    reg_write_refused(ADDR_COMMIT, 32'h1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS with clk stopped after COMMIT");
    clk_hold = 1'b0;
    wait_status(STATUS_COMMIT_BUSY, 1'b0, "COMMIT with clk running again");

    // framing traffic on the first committed configuration
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    run_case(id, 1'b0, 1'b0);
    check_counters(1'b0);
    reg_read(ADDR_LAYER_CYCLES, layer_cycles);
    if (case_overflows(id))
      fatal("APB: case framing overflows");
    check_events(EVENT_REPORT | EVENT_FRAME_ERROR, "EVENTS after framing traffic");
    check_irq(1'b0, "events set, IRQ_ENABLE clear");
    reg_write(ADDR_IRQ_ENABLE, {28'h0, EVENT_FRAME_ERROR});
    check_irq(1'b1, "FRAME_ERROR enabled");
    reg_write(ADDR_EVENTS, 32'h0);
    check_events(EVENT_REPORT | EVENT_FRAME_ERROR, "EVENTS after writing 0");
    reg_write(ADDR_EVENTS, {28'h0, EVENT_FRAME_ERROR});
    check_events(EVENT_REPORT, "EVENTS after clearing FRAME_ERROR");
    check_irq(1'b0, "FRAME_ERROR cleared");
    reg_write(ADDR_IRQ_ENABLE, {28'h0, EVENT_REPORT});
    check_irq(1'b1, "REPORT enabled");
    reg_write(ADDR_EVENTS, {28'h0, EVENT_REPORT});
    check_events(4'h0, "EVENTS after clearing REPORT");
    check_irq(1'b0, "REPORT cleared");
    if (config_a[26:24] >= 2 && layer_cycles[7:0] == 0)
      error("LAYER_CYCLES 0 after rank hypotheses 2 and up");
    reg_write(ADDR_LAYER_CYCLES, 32'h0);
    pclk_cycles(4);
    reg_expect(ADDR_LAYER_CYCLES, 32'h0, 32'hFFFF_FFFF, "LAYER_CYCLES after a write");
    reg_write(ADDR_CTRL, 32'h0);
    wait_status(STATUS_ENGINE_ENABLED, 1'b0, "ENABLE cleared");

    // clk reset: CLK_IN_RESET, refused ENABLE and COMMIT, one event bit for two resets
    reg_write(ADDR_IRQ_ENABLE, {28'h0, EVENT_CLK_RESET});
    reg_write(ADDR_CONFIG, config_a);
    clk_reset_assert();
    wait_status(STATUS_CLK_IN_RESET, 1'b1, "clk reset");
    check_events(EVENT_CLK_RESET, "EVENTS in clk reset");
    check_irq(1'b1, "CLK_RESET enabled");
    reg_write_refused(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h0, 32'h1, "CTRL after a refused ENABLE");
    reg_write_refused(ADDR_COMMIT, 32'h1);
    reg_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS after a refused COMMIT");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_EVENTS, {28'h0, EVENT_CLK_RESET});
    check_events(4'h0, "EVENTS cleared while clk stays in reset");
    clk_reset_release();
    wait_status(STATUS_CLK_IN_RESET, 1'b0, "clk reset release");
    clk_reset_assert();
    clk_cycles(12);
    clk_reset_release();
    wait_status(STATUS_CLK_IN_RESET, 1'b0, "clk reset release");
    clk_reset_assert();
    clk_cycles(12);
    clk_reset_release();
    wait_status(STATUS_CLK_IN_RESET, 1'b0, "clk reset release");
    check_events(EVENT_CLK_RESET, "EVENTS after two clk resets");
    reg_write(ADDR_EVENTS, {28'h0, EVENT_CLK_RESET});
    check_events(4'h0, "EVENTS after one clear of two clk resets");
    check_irq(1'b0, "CLK_RESET cleared");

    // raise against clear, timed by apb_irq
    @(posedge pclk);
    #1.0;
    rst_n = 1'b0;
    irq_edges(1'b1, raise_edges);
    clk_cycles(12);
    clk_reset_release();
    wait_status(STATUS_CLK_IN_RESET, 1'b0, "clk reset release");
    @(posedge pclk);
    fork
      reg_write(ADDR_EVENTS, {28'h0, EVENT_CLK_RESET});
      irq_edges(1'b0, clear_edges);
    join
    offset = clear_edges - raise_edges;
    $display("apb_irq rises %0d pclk edges after rst_n falls and falls %0d edges after a W1C write starts",
             raise_edges, clear_edges);
    if (offset >= 1) begin
      reset_against_clear(0, offset - 1, events);
      if (events[0] !== 1'b0)
        error("CLK_RESET raised one cycle before its W1C write was not cleared");
      reset_against_clear(0, offset, events);
      if (events[0] !== 1'b1)
        error("CLK_RESET raised in the cycle of its W1C write was cleared");
    end else begin
      reset_against_clear(1 - offset, 0, events);
      if (events[0] !== 1'b0)
        error("CLK_RESET raised one cycle before its W1C write was not cleared");
      reset_against_clear(-offset, 0, events);
      if (events[0] !== 1'b1)
        error("CLK_RESET raised in the cycle of its W1C write was cleared");
    end
    reg_write(ADDR_EVENTS, 32'hF);
    check_events(4'h0, "EVENTS cleared at the end");
    reg_expect(ADDR_STATUS, 32'h0, 32'h3, "STATUS at the end");
  endtask

  // main
  localparam string TESTS[12] = '{"workload", "partial", "idle", "reset_clk", "reset_pclk", "reset_recommit",
                                   "backpressure", "sizes", "configs", "codebook", "apb", "framing"};
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  // each run has its own process, which keeps the generated code apart
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "partial") begin
      test_partial();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_pclk") begin
      test_reset_pclk();
      test_reset_overlap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_recommit") begin
      test_reset_recommit();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sizes") begin
      test_sizes();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "configs") begin
      test_configs();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "codebook") begin
      test_codebook();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb") begin
      test_apb();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "framing") begin
      test_framing();
      test_finished = 1'b1;
    end
  end

  initial begin
    bit known;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.2 || period_ns > 100.0)
        fatal($sformatf("+period_ns=%f out of range", period_ns));
    end
    clk_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
    seed = 0;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    case (test_name)
      "workload", "reset_clk", "configs": watchdog_us = 200.0;
      default: watchdog_us = 120.0;
    endcase
    $display("test %s, clk period %0.4f ns, seed %0d", test_name, clk_high_ns + clk_low_ns, seed);

    known = 1'b0;
    foreach (TESTS[i])
      if (test_name == TESTS[i])
        known = 1'b1;
    if (!known)
      fatal($sformatf("unknown test %s", test_name));

    start_up();
    test_started = 1'b1;
    wait (test_finished);
    clk_cycles(200);
    if (expected_words.size() != 0)
      error($sformatf("%0d expected report words never came", expected_words.size()));
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("%0d report words checked, %0d beats taken, %0d clk cycles", words_taken, beats_taken, clk_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
