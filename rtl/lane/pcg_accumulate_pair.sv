// Read-add-write datapath with forwarding for the two banks of one strip.
module pcg_accumulate_pair
  import pcg_pkg::*;
#(
  parameter bit PAIR = 1'b0                     // bank bit 1 of the words this pair owns
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      read_enable,
  input  logic [WORD_BITS-1:0]      read_word,

  input  logic                      op_valid,
  input  logic                      op_drain,
  input  logic [WORD_BITS-1:0]      op_word,
  input  logic [15:0]               op_weight,

  input  logic                      clear_write,
  input  logic [ROW_BITS-1:0]       clear_row,

  input  logic                      bist_en,
  input  logic                      a_bist_enable,
  input  logic                      b_bist_enable,
  input  logic                      bist_write,
  input  logic                      bist_read,
  input  logic [ROW_BITS-1:0]       bist_addr,
  input  logic [31:0]               bist_wdata,
  output logic [1:0][31:0]          a_rdata,
  output logic [1:0][31:0]          b_rdata,

  output logic                      drain_done,
  output logic [31:0]               drain_word
);

  // CAPTURE STAGE
  logic                 pair_valid;
  logic                 capture_clk;
  logic                 capture_valid;
  logic                 capture_drain;
  logic [WORD_BITS-1:0] capture_word;
  logic [15:0]          capture_weight;
  logic [31:0]          capture_data;
  logic                 match_last;
  logic                 match_before;

  // FORWARDING REGISTERS
  logic                 last_clk;
  logic                 last_valid;
  logic [WORD_BITS-1:0] last_word;
  logic [31:0]          last_data;
  logic                 before_clk;
  logic [31:0]          before_data;

  // WRITE STAGE
  logic [31:0]          base;
  logic [31:0]          sum;
  logic [31:0]          write_data;
  logic [ROW_BITS-1:0]  write_row;

  assign pair_valid = op_valid && (op_word[1] == PAIR);

  pcg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= pair_valid;
    end
  end

  // Both hazards are resolved here, one cycle ahead of the add. An op of the
  // other pair never shares a word with this one, so the pair's own last two
  // ops are exactly the writes still in flight ahead of its read.
  always_ff @(posedge capture_clk) begin
    capture_drain <= op_drain;
    capture_word <= op_word;
    capture_weight <= op_weight;
    capture_data <= a_rdata[op_word[0]];
    match_last <= capture_valid && (capture_word == op_word);
    match_before <= last_valid && (last_word == op_word);
  end

  // ADD AND WRITE
  always_comb begin
    if (match_last) begin
      base = last_data;
    end else if (match_before) begin
      base = before_data;
    end else begin
      base = capture_data;
    end
  end

  assign sum = base + {{16{capture_weight[15]}}, capture_weight};
  assign write_data = (capture_valid && !capture_drain) ? sum : 32'd0;
  assign write_row = clear_write ? clear_row : capture_word[WORD_BITS-1:2];

  assign drain_done = capture_valid && capture_drain;
  assign drain_word = base;

  pcg_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  pcg_clock_gate u_before_gate (
    .clk         (clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clk   (before_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= capture_valid;
    end
  end

  always_ff @(posedge last_clk) begin
    last_word <= capture_word;
    last_data <= write_data;
  end

  always_ff @(posedge before_clk) begin
    before_data <= last_data;
  end

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic a_enable;
    logic b_enable;
    logic a_clk;
    logic b_clk;

    assign a_enable = read_enable && (read_word[1:0] == {PAIR, bank[0]});
    assign b_enable = clear_write || (capture_valid && (capture_word[0] == bank[0]));

    pcg_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_enable || a_bist_enable),
      .test_enable (scan_en),
      .gated_clk   (a_clk)
    );

    pcg_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_enable || b_bist_enable),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    pcg_sram_2p_256x32 u_sram (
      .a_clk         (a_clk),
      .a_enable      (a_enable),
      .a_write       (1'b0),
      .a_read        (1'b1),
      .a_addr        (read_word[WORD_BITS-1:2]),
      .a_wdata       (32'd0),
      .a_rdata       (a_rdata[bank]),
      .b_clk         (b_clk),
      .b_enable      (b_enable),
      .b_write       (1'b1),
      .b_read        (1'b0),
      .b_addr        (write_row),
      .b_wdata       (write_data),
      .b_rdata       (b_rdata[bank]),
      .bist_en       (bist_en),
      .a_bist_enable (a_bist_enable),
      .a_bist_write  (bist_write),
      .a_bist_read   (bist_read),
      .a_bist_addr   (bist_addr),
      .a_bist_wdata  (bist_wdata),
      .b_bist_enable (b_bist_enable),
      .b_bist_write  (bist_write),
      .b_bist_read   (bist_read),
      .b_bist_addr   (bist_addr),
      .b_bist_wdata  (bist_wdata)
    );
  end

endmodule
