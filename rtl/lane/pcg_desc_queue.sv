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
  output logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   slot_count,
  output logic [QUEUE_DEPTH-1:0]                slot_lane_carry,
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
  logic                   clipped;
  logic [1:0]             lane_offset;
  logic [2:0]             tail;
  logic [WORD_BITS:0]     first_word;
  logic [WORD_BITS:0]     end_word;
  logic [11:0]            word_count;
  logic                   empty;
  logic                   rotated_carry;

  // ALLOCATION AND RELEASE
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic [QUEUE_DEPTH-1:0] releasable;
  logic                   free_found;
  logic [SLOT_BITS-1:0]   free_slot;
  logic [SLOT_BITS-1:0]   release_index;

  assign target_base = load_data[DESC_BASE_LSB +: 12];
  assign target_count = load_data[DESC_COUNT_LSB +: 13];
  assign target_end = 14'(target_base) + 14'(target_count);
  assign clipped = target_end > 14'(TARGETS);

  // Both ends of the range round up to a target of this lane, which keeps
  // target t at word t / 4. The count and the end are formed from the base
  // and the count directly rather than from the clipped end, so that each
  // takes a single carry chain.
  assign lane_offset = lane_id - target_base[1:0];
  assign tail = 3'(target_base[1:0]) + 3'(target_count[1:0]);
  assign first_word = (WORD_BITS + 1)'(target_base[11:2]) + (WORD_BITS + 1)'(target_base[1:0] > lane_id);

  always_comb begin
    if (clipped) begin
      end_word = (WORD_BITS + 1)'(TARGETS / 4);
      word_count = 12'(TARGETS / 4) - 12'(first_word);
      empty = first_word[WORD_BITS];
    end else begin
      end_word = (WORD_BITS + 1)'(target_base[11:2]) + (WORD_BITS + 1)'(target_count[12:2])
               + (WORD_BITS + 1)'(tail[2]) + (WORD_BITS + 1)'(tail[1:0] > lane_id);
      word_count = 12'(target_count[12:2]) + 12'(target_count[1:0] > lane_offset);
      empty = (target_count[12:2] == '0) && (target_count[1:0] <= lane_offset);
    end
  end

  // The carry between the halves of x1 = rotl(key, 16) + lane_id depends on
  // the key alone, so each slot keeps it and the issuer adds no long carry
  // behind lane_id.
  assign rotated_carry = load_data[DESC_KEY_LSB + 16 +: 16] > ~16'(lane_id);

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
    logic [11:0]          taken;
    logic signed [11:0]   remaining;
    logic signed [11:0]   reserved;
    logic signed [11:0]   budget_next;
    logic                 eligible_next;
    logic                 eligible;
    logic                 field_clk;
    logic                 walk_clk;
    logic [31:0]          key;
    logic                 lane_carry;
    logic [15:0]          skip;
    logic [15:0]          mean;
    logic [15:0]          spread;
    logic [WORD_BITS:0]   word_end;
    logic [WORD_BITS:0]   count;                   // low key bits plus the step number
    logic [WORD_BITS:0]   next;

    assign load_here = load && free_found && (free_slot == slot);
    assign issue_here = issue_grant[slot];
    assign retire_here = retire_valid && (retire_slot == slot);
    assign advance_here = retire_here && retire_advance;
    assign release_here = release_slot && (release_index == slot);

    // ELIGIBILITY
    // The budget counts every step in flight as one word, the least a step
    // can advance. A retiring step takes its gap off even when it ends the
    // walk, since the budget of a finished slot is never read. The issue
    // decision arrives late, so both of its outcomes are formed from
    // registered terms and selected last. A slot is never issued, and no step
    // of it retires, on the edge that loads it.
    assign taken = retire_here ? 12'(retire_gap) : 12'd0;
    assign remaining = budget - signed'(taken);
    assign reserved = budget + signed'(~taken);

    always_comb begin
      if (load_here) begin
        budget_next = word_count;
        eligible_next = !empty;
      end else if (issue_here) begin
        budget_next = reserved;
        eligible_next = valid_next && !done_next && (reserved > 12'sd0);
      end else begin
        budget_next = remaining;
        eligible_next = valid_next && !done_next && (remaining > 12'sd0);
      end
    end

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
        eligible <= eligible_next;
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
      lane_carry <= rotated_carry;
      skip <= load_data[DESC_SKIP_LSB +: 16];
      mean <= load_data[DESC_MEAN_LSB +: 16];
      spread <= load_data[DESC_SPREAD_LSB +: 16];
      word_end <= end_word;
    end

    assign slot_key[slot] = key;
    assign slot_lane_carry[slot] = lane_carry;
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
        count <= (WORD_BITS + 1)'(load_data[DESC_KEY_LSB +: WORD_BITS]);
        next <= first_word;
      end else begin
        if (issue_here) begin
          count <= count + 1'b1;
        end
        if (advance_here) begin
          next <= retire_next;
        end
      end
    end

    assign slot_count[slot] = count;
    assign slot_next[slot] = next;
  end

endmodule
