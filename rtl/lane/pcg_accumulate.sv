// Four accumulator banks in two pairs, with the clear walk and the drain result.
module pcg_accumulate
  import pcg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      read_enable,
  input  logic [WORD_BITS-1:0]      read_word,

  input  logic                      op_valid,
  input  logic                      op_drain,
  input  logic [WORD_BITS-1:0]      op_word,
  input  logic [15:0]               op_weight,

  input  logic                      bist_en,
  input  logic                      a_bist_enable,
  input  logic                      b_bist_enable,
  input  logic                      bist_write,
  input  logic                      bist_read,
  input  logic [ROW_BITS-1:0]       bist_addr,
  input  logic [31:0]               bist_wdata,
  output logic [3:0][31:0]          a_rdata,
  output logic [3:0][31:0]          b_rdata,

  output logic                      clearing,
  output logic                      drain_done,
  output logic [31:0]               drain_word
);

  // CLEAR WALK
  logic [ROW_BITS-1:0]  clear_row;
  logic                 clear_write;

  // PAIRS
  logic [1:0]           pair_done;
  logic [1:0][31:0]     pair_word;

  // CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (bist_en) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing && !bist_en;

  // Each pair of banks has its own datapath in the strip that the two banks
  // face, so that read and write data never cross a bank.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    pcg_accumulate_pair #(
      .PAIR (pair[0])
    ) u_pair (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_word     (read_word),
      .op_valid      (op_valid),
      .op_drain      (op_drain),
      .op_word       (op_word),
      .op_weight     (op_weight),
      .clear_write   (clear_write),
      .clear_row     (clear_row),
      .bist_en       (bist_en),
      .a_bist_enable (a_bist_enable),
      .b_bist_enable (b_bist_enable),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .a_rdata       (a_rdata[2 * pair +: 2]),
      .b_rdata       (b_rdata[2 * pair +: 2]),
      .drain_done    (pair_done[pair]),
      .drain_word    (pair_word[pair])
    );
  end

  // DRAIN RESULT
  assign drain_done = |pair_done;
  assign drain_word = pair_done[1] ? pair_word[1] : pair_word[0];

endmodule
