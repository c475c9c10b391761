// Gram banks: two sets of four 256x64 RAMs with set select and read registers.
// Entry (a, b) of G sits in bank (a + b) mod 4 at address 8a + b/4, so the accumulator's read and
// write of one cycle always use different banks and the scorer reads a whole column group at once.
// The accumulator reads and writes the write set, the scorer reads the other one. The RAMs register
// the request themselves, and read data is held in a read register in the cycle after the RAM
// access, two cycles after the request.

module gram_banks (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         write_set,

  input  logic         acc_rd_valid,
  input  logic [4:0]   acc_rd_row,
  input  logic [4:0]   acc_rd_col,
  output logic [63:0]  acc_rd_data,

  input  logic         acc_wr_valid,
  input  logic [4:0]   acc_wr_row,
  input  logic [4:0]   acc_wr_col,
  input  logic [63:0]  acc_wr_data,

  input  logic         sc_rd_valid,
  input  logic [4:0]   sc_rd_row,
  input  logic [2:0]   sc_rd_group,
  output logic [255:0] sc_rd_data
);

  // Bank and address of each request

  logic [1:0] acc_rd_bank;
  logic [1:0] acc_wr_bank;
  logic [7:0] acc_rd_addr;
  logic [7:0] acc_wr_addr;
  logic [7:0] sc_rd_addr;

  assign acc_rd_bank = acc_rd_row[1:0] + acc_rd_col[1:0];
  assign acc_wr_bank = acc_wr_row[1:0] + acc_wr_col[1:0];
  assign acc_rd_addr = {acc_rd_row, acc_rd_col[4:2]};
  assign acc_wr_addr = {acc_wr_row, acc_wr_col[4:2]};
  assign sc_rd_addr = {sc_rd_row, sc_rd_group};

  // RAM ports, set A then set B

  logic        ram_ce [8];
  logic        ram_we [8];
  logic [7:0]  ram_addr [8];
  logic [63:0] ram_rdata [8];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 4; k++) begin
        logic is_write_set;
        logic rd_hit;
        logic wr_hit;
        is_write_set = (write_set == s[0]);
        rd_hit = acc_rd_valid && (acc_rd_bank == k[1:0]);
        wr_hit = acc_wr_valid && (acc_wr_bank == k[1:0]);
        if (is_write_set) begin
          ram_ce[4*s+k] = rd_hit || wr_hit;
          ram_we[4*s+k] = wr_hit;
          ram_addr[4*s+k] = wr_hit ? acc_wr_addr : acc_rd_addr;
        end else begin
          ram_ce[4*s+k] = sc_rd_valid;
          ram_we[4*s+k] = 1'b0;
          ram_addr[4*s+k] = sc_rd_addr;
        end
      end
    end
  end

  ram_256x64 u_bank_a0 (.clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]), .wdata(acc_wr_data), .rdata(ram_rdata[0]));
  ram_256x64 u_bank_a1 (.clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]), .wdata(acc_wr_data), .rdata(ram_rdata[1]));
  ram_256x64 u_bank_a2 (.clk(clk), .ce(ram_ce[2]), .we(ram_we[2]), .addr(ram_addr[2]), .wdata(acc_wr_data), .rdata(ram_rdata[2]));
  ram_256x64 u_bank_a3 (.clk(clk), .ce(ram_ce[3]), .we(ram_we[3]), .addr(ram_addr[3]), .wdata(acc_wr_data), .rdata(ram_rdata[3]));
  ram_256x64 u_bank_b0 (.clk(clk), .ce(ram_ce[4]), .we(ram_we[4]), .addr(ram_addr[4]), .wdata(acc_wr_data), .rdata(ram_rdata[4]));
  ram_256x64 u_bank_b1 (.clk(clk), .ce(ram_ce[5]), .we(ram_we[5]), .addr(ram_addr[5]), .wdata(acc_wr_data), .rdata(ram_rdata[5]));
  ram_256x64 u_bank_b2 (.clk(clk), .ce(ram_ce[6]), .we(ram_we[6]), .addr(ram_addr[6]), .wdata(acc_wr_data), .rdata(ram_rdata[6]));
  ram_256x64 u_bank_b3 (.clk(clk), .ce(ram_ce[7]), .we(ram_we[7]), .addr(ram_addr[7]), .wdata(acc_wr_data), .rdata(ram_rdata[7]));

  // Read tracking
  // The read selects are kept one-hot, so that the read registers load from plain AND-OR trees.

  logic       acc_pending;
  logic       sc_pending;
  logic [7:0] acc_source;
  logic [1:0] sc_set;
  logic [3:0] sc_bank_first;
  logic [3:0][3:0] sc_bank;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      acc_pending <= 1'b0;
      sc_pending <= 1'b0;
    end else begin
      acc_pending <= acc_rd_valid;
      sc_pending <= sc_rd_valid;
    end
  end

  logic gclk_acc_select;
  logic gclk_sc_select;

  clock_gate u_gate_acc_select (.clk(clk), .enable(acc_rd_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_acc_select));
  clock_gate u_gate_sc_select (.clk(clk), .enable(sc_rd_valid), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_sc_select));

  always_ff @(posedge gclk_acc_select) begin
    acc_source <= 8'd1 << {write_set, acc_rd_bank};
  end

  always_ff @(posedge gclk_sc_select) begin
    sc_set <= write_set ? 2'b01 : 2'b10;
    sc_bank_first <= 4'd1 << sc_rd_row[1:0];
  end

  // Entry i reads bank (row + i) mod 4, so its select is the first entry's rotated by i.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sc_bank[i] = 4'({sc_bank_first, sc_bank_first} >> (4 - i));
    end
  end

  // Read registers

  // The macro drives X after a cycle without a read, so each read register loads only in the
  // cycle after a read of its own.
  logic [63:0] acc_read;
  logic [63:0] read_set [4];
  logic [63:0] sc_read [4];
  logic gclk_acc_read;
  logic gclk_sc_read;

  always_comb begin
    acc_read = '0;
    for (int k = 0; k < 8; k++) begin
      acc_read = acc_read | (ram_rdata[k] & {64{acc_source[k]}});
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_set[k] = (ram_rdata[k] & {64{sc_set[0]}}) | (ram_rdata[4+k] & {64{sc_set[1]}});
    end
    for (int i = 0; i < 4; i++) begin
      sc_read[i] = '0;
      for (int k = 0; k < 4; k++) begin
        sc_read[i] = sc_read[i] | (read_set[k] & {64{sc_bank[i][k]}});
      end
    end
  end

  clock_gate u_gate_acc_read (.clk(clk), .enable(acc_pending), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_acc_read));
  clock_gate u_gate_sc_read (.clk(clk), .enable(sc_pending), .test_enable(scan_en), .force_open(~srst_n), .gated_clk(gclk_sc_read));

  always_ff @(posedge gclk_acc_read) begin
    acc_rd_data <= acc_read;
  end

  always_ff @(posedge gclk_sc_read) begin
    for (int i = 0; i < 4; i++) begin
      sc_rd_data[64*i +: 64] <= sc_read[i];
    end
  end

endmodule
