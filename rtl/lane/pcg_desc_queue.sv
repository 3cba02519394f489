// Descriptor slots of one lane with the walk state of each.
module pcg_desc_queue
  import pcg_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [1:0]                            lane_id,

  input  logic                                  load,
  input  logic [DESC_BUS_W-1:0]                 load_data,

  input  logic [QUEUE_DEPTH-1:0]                issue_grant,

  input  logic                                  retire_valid,
  input  logic [SLOT_BITS-1:0]                  retire_slot,
  input  logic [12:0]                           retire_gap,
  input  logic                                  retire_advance,
  input  logic [WORD_BITS:0]                    retire_next,
  input  logic                                  retire_finish,

  output logic [QUEUE_DEPTH-1:0]                slot_eligible,
  output logic [QUEUE_DEPTH-1:0]                slot_done,
  output logic [QUEUE_DEPTH-1:0][31:0]          slot_key,
  output logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] slot_step,
  output logic [QUEUE_DEPTH-1:0][15:0]          slot_skip,
  output logic [QUEUE_DEPTH-1:0][15:0]          slot_mean,
  output logic [QUEUE_DEPTH-1:0][15:0]          slot_spread,
  output logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   slot_next,
  output logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   slot_end,

  output logic                                  release_slot
);

  // WORD RANGE
  logic [11:0]            target_base;
  logic [12:0]            target_count;
  logic [13:0]            target_end;
  logic [12:0]            range_end;
  logic [WORD_BITS:0]     first_word;
  logic [WORD_BITS:0]     end_word;
  logic [11:0]            word_count;
  logic                   empty;

  // ALLOCATION AND RELEASE
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic [QUEUE_DEPTH-1:0] releasable;
  logic                   free_found;
  logic [SLOT_BITS-1:0]   free_slot;
  logic [SLOT_BITS-1:0]   release_index;

  assign target_base = load_data[DESC_BASE_LSB +: 12];
  assign target_count = load_data[DESC_COUNT_LSB +: 13];
  assign target_end = 14'(target_base) + 14'(target_count);
  assign range_end = (target_end > 14'(TARGETS)) ? 13'(TARGETS) : target_end[12:0];

  // Both ends of the range round up to a target of this lane, which keeps
  // target t at word t / 4.
  assign first_word = (WORD_BITS + 1)'(target_base[11:2]) + (WORD_BITS + 1)'(target_base[1:0] > lane_id);
  assign end_word = range_end[12:2] + (WORD_BITS + 1)'(range_end[1:0] > lane_id);
  assign word_count = 12'(end_word) - 12'(first_word);
  assign empty = first_word >= end_word;

  // One slot frees per edge, lowest first, because the credit line carries
  // one pulse for each slot.
  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    release_slot = 1'b0;
    release_index = '0;
    for (int slot = QUEUE_DEPTH - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        free_found = 1'b1;
        free_slot = SLOT_BITS'(slot);
      end
      if (releasable[slot]) begin
        release_slot = 1'b1;
        release_index = SLOT_BITS'(slot);
      end
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                 load_here;
    logic                 issue_here;
    logic                 retire_here;
    logic                 advance_here;
    logic                 release_here;
    logic                 valid_next;
    logic                 done_next;
    logic [3:0]           in_flight;
    logic signed [11:0]   budget;                  // words left after the steps in flight
    logic signed [11:0]   budget_base;
    logic signed [11:0]   budget_next;
    logic                 words_left;
    logic                 eligible;
    logic                 field_clk;
    logic                 walk_clk;
    logic [31:0]          key;
    logic [15:0]          skip;
    logic [15:0]          mean;
    logic [15:0]          spread;
    logic [WORD_BITS:0]   word_end;
    logic [WORD_BITS-1:0] step;
    logic [WORD_BITS:0]   next;

    assign load_here = load && free_found && (free_slot == slot);
    assign issue_here = issue_grant[slot];
    assign retire_here = retire_valid && (retire_slot == slot);
    assign advance_here = retire_here && retire_advance;
    assign release_here = release_slot && (release_index == slot);

    // ELIGIBILITY
    // The budget counts every step in flight as one word, the least a step
    // can advance. A retiring step takes its gap off even when it ends the
    // walk, since the budget of a finished slot is never read. Both outcomes
    // of the issue decision are compared ahead of it because it arrives late.
    always_comb begin
      if (load_here) begin
        budget_base = word_count;
      end else if (retire_here) begin
        budget_base = budget - signed'(12'(retire_gap));
      end else begin
        budget_base = budget;
      end
    end

    assign budget_next = issue_here ? (budget_base - 12'sd1) : budget_base;
    assign words_left = issue_here ? (budget_base > 12'sd1) : (budget_base > 12'sd0);

    assign valid_next = load_here || (slot_valid[slot] && !release_here);
    assign done_next = load_here ? empty : (slot_done[slot] || (retire_here && retire_finish));
    assign releasable[slot] = slot_valid[slot] && slot_done[slot] && (in_flight == 4'd0);
    assign slot_eligible[slot] = eligible;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_done[slot] <= 1'b0;
        in_flight <= 4'd0;
        budget <= '0;
        eligible <= 1'b0;
      end else begin
        slot_valid[slot] <= valid_next;
        slot_done[slot] <= done_next;
        in_flight <= in_flight + 4'(issue_here) - 4'(retire_here);
        budget <= budget_next;
        eligible <= valid_next && !done_next && words_left;
      end
    end

    // DESCRIPTOR FIELDS
    pcg_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      key <= load_data[DESC_KEY_LSB +: 32];
      skip <= load_data[DESC_SKIP_LSB +: 16];
      mean <= load_data[DESC_MEAN_LSB +: 16];
      spread <= load_data[DESC_SPREAD_LSB +: 16];
      word_end <= end_word;
    end

    assign slot_key[slot] = key;
    assign slot_skip[slot] = skip;
    assign slot_mean[slot] = mean;
    assign slot_spread[slot] = spread;
    assign slot_end[slot] = word_end;

    // WALK POSITION
    pcg_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (load_here || issue_here || advance_here),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      if (load_here) begin
        step <= '0;
        next <= first_word;
      end else begin
        if (issue_here) begin
          step <= step + 1'b1;
        end
        if (advance_here) begin
          next <= retire_next;
        end
      end
    end

    assign slot_step[slot] = step;
    assign slot_next[slot] = next;
  end

endmodule
