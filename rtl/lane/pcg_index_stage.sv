// Word index of each step, walk update and bank read request.
module pcg_index_stage
  import pcg_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              early_valid,
  input  logic [SLOT_BITS-1:0]              early_slot,

  input  logic                              in_valid,
  input  logic                              in_drain,
  input  logic [SLOT_BITS-1:0]              in_slot,
  input  logic [WORD_BITS-1:0]              in_addr,
  input  logic [12:0]                       in_gap,
  input  logic [15:0]                       in_weight,

  input  logic [QUEUE_DEPTH-1:0][WORD_BITS:0] slot_next,
  input  logic [QUEUE_DEPTH-1:0][WORD_BITS:0] slot_end,
  input  logic [QUEUE_DEPTH-1:0]            slot_done,

  output logic                              retire_valid,
  output logic [SLOT_BITS-1:0]              retire_slot,
  output logic [12:0]                       retire_gap,
  output logic                              retire_advance,
  output logic [WORD_BITS:0]                retire_next,
  output logic                              retire_finish,

  output logic                              read_enable,
  output logic [WORD_BITS-1:0]              read_word,

  output logic                              op_valid,
  output logic                              op_drain,
  output logic [WORD_BITS-1:0]              op_word,
  output logic [15:0]                       op_weight
);

  logic               early_clk;
  logic [WORD_BITS:0] next;
  logic [WORD_BITS:0] word_end;
  logic [13:0]        hit;
  logic [14:0]        carried;
  logic [13:0]        following;
  logic               step;
  logic               live;
  logic               in_range;
  logic               op_clk;

  // SLOT STATE
  // The walk position is taken one stage early so that no slot select sits
  // in front of the adder. A step of the same slot retiring on that edge
  // is passed around the slot register.
  pcg_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_valid),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    if (retire_advance && (retire_slot == early_slot)) begin
      next <= retire_next;
    end else begin
      next <= slot_next[early_slot];
    end
    word_end <= slot_end[early_slot];
  end

  // HIT
  assign hit = 14'(next) + 14'(in_gap);
  assign carried = 15'({next, 1'b1}) + 15'({in_gap, 1'b1});
  assign following = carried[14:1];
  assign in_range = hit < 14'(word_end);

  // WALK UPDATE
  assign step = in_valid && !in_drain;
  assign live = step && !slot_done[in_slot];

  assign retire_valid = step;
  assign retire_slot = in_slot;
  assign retire_gap = in_gap;
  assign retire_advance = live && in_range;
  assign retire_next = following[WORD_BITS:0];
  assign retire_finish = live && (following >= 14'(word_end));

  // BANK READ
  assign read_enable = (in_valid && in_drain) || (live && in_range);
  assign read_word = in_drain ? in_addr : hit[WORD_BITS-1:0];

  pcg_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= read_enable;
    end
  end

  always_ff @(posedge op_clk) begin
    op_drain <= in_drain;
    op_word <= read_word;
    op_weight <= in_weight;
  end

endmodule
