// Round-robin step issue with drain insertion and the first key injection.
module pcg_step_issuer
  import pcg_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   lane_id,
  input  logic                         hold,

  input  logic                         drain_valid,
  input  logic [WORD_BITS-1:0]         drain_addr,

  input  logic [QUEUE_DEPTH-1:0]       slot_eligible,
  input  logic [QUEUE_DEPTH-1:0][31:0] slot_key,
  input  logic [QUEUE_DEPTH-1:0][WORD_BITS:0] slot_count,
  input  logic [QUEUE_DEPTH-1:0]       slot_lane_carry,

  output logic [QUEUE_DEPTH-1:0]       issue_grant,

  output logic                         op_valid,
  output logic                         op_drain,
  output logic [SLOT_BITS-1:0]         op_slot,
  output logic [WORD_BITS-1:0]         op_addr,
  output logic [31:0]                  op_x0,
  output logic [31:0]                  op_x1
);

  logic [QUEUE_DEPTH-1:0]       last_grant;
  logic [QUEUE_DEPTH-1:0]       after_last;
  logic [QUEUE_DEPTH-1:0]       first_after;
  logic [QUEUE_DEPTH-1:0]       first_any;
  logic                         issue_valid;
  logic [SLOT_BITS-1:0]         issue_slot;
  logic [QUEUE_DEPTH-1:0][31:0] first_x0;
  logic [QUEUE_DEPTH-1:0][31:0] first_x1;
  logic [31:0]                  issue_x0;
  logic [31:0]                  issue_x1;
  logic                         op_enable;
  logic                         op_clk;

  // ROUND ROBIN
  // The grant is one-hot so that each slot sees its own issue without a
  // decoder behind the arbitration.
  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      after_last[slot] = slot_eligible[slot] && ((last_grant & ((QUEUE_DEPTH'(1) << slot) - 1'b1)) != '0);
    end
  end

  assign first_after = after_last & (~after_last + 1'b1);
  assign first_any = slot_eligible & (~slot_eligible + 1'b1);

  // A drain takes the issue slot of its edge and every step waits.
  assign issue_valid = !drain_valid && !hold && (|slot_eligible);
  assign issue_grant = !issue_valid ? '0 : (|after_last) ? first_after : first_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= QUEUE_DEPTH'(1);
    end else if (issue_valid) begin
      last_grant <= issue_grant;
    end
  end

  // FIRST INJECTION
  // Each slot forms its own counter words, which keeps the adders beside
  // the arbitration rather than behind the slot select. The slot holds the
  // carries between the halves of both words, so no carry runs further than
  // 22 bits. A walk issues at most one step per word, so the low key bits
  // plus the step number never pass WORD_BITS + 1 bits.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic [31:0]        key;
    logic [WORD_BITS:0] count;

    assign key = slot_key[slot];
    assign count = slot_count[slot];
    assign first_x0[slot] = {key[31:WORD_BITS] + (32 - WORD_BITS)'(count[WORD_BITS]), count[WORD_BITS-1:0]};
    assign first_x1[slot] = {key[15:0] + 16'(slot_lane_carry[slot]), key[31:16] + 16'(lane_id)};
  end

  always_comb begin
    issue_slot = '0;
    issue_x0 = '0;
    issue_x1 = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (issue_grant[slot]) begin
        issue_slot = issue_slot | SLOT_BITS'(slot);
        issue_x0 = issue_x0 | first_x0[slot];
        issue_x1 = issue_x1 | first_x1[slot];
      end
    end
  end

  assign op_enable = issue_valid || drain_valid;

  pcg_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_enable),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_enable;
    end
  end

  always_ff @(posedge op_clk) begin
    op_drain <= drain_valid;
    op_slot <= issue_slot;
    op_addr <= drain_addr;
    op_x0 <= issue_x0;
    op_x1 <= issue_x1;
  end

endmodule
