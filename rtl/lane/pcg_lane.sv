// One accumulator lane of the connectivity generator.
module pcg_lane
  import pcg_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic [1:0]                  lane_id,
  input  logic                        desc_valid,
  input  logic [DESC_BUS_W-1:0]       desc_data,
  output logic                        desc_credit,
  input  logic                        drain_valid,
  input  logic [WORD_BITS-1:0]        drain_addr,
  output logic                        drain_rvalid,
  output logic [31:0]                 drain_rdata,
  output logic                        drain_ready,
  input  logic                        bist_en,
  input  logic                        bist_valid,
  input  logic                        bist_write,
  input  logic                        bist_port,
  input  logic [ROW_BITS-1:0]         bist_addr,
  input  logic                        bist_data,
  output logic                        bist_fail,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH);

  // INPUT REGISTERS
  logic                                  desc_clk;
  logic                                  load;
  logic [DESC_BUS_W-1:0]                 load_data;
  logic                                  drain_request;
  logic [WORD_BITS-1:0]                  drain_word_addr;

  // QUEUE
  logic [QUEUE_DEPTH-1:0]                slot_eligible;
  logic [QUEUE_DEPTH-1:0]                slot_done;
  logic [QUEUE_DEPTH-1:0][31:0]          slot_key;
  logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   slot_count;
  logic [QUEUE_DEPTH-1:0]                slot_lane_carry;
  logic [QUEUE_DEPTH-1:0][15:0]          slot_skip;
  logic [QUEUE_DEPTH-1:0][15:0]          slot_mean;
  logic [QUEUE_DEPTH-1:0][15:0]          slot_spread;
  logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   slot_next;
  logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   slot_end;
  logic                                  release_slot;

  // ISSUE
  logic [QUEUE_DEPTH-1:0]                issue_grant;
  logic                                  issue_op_valid;
  logic                                  issue_op_drain;
  logic [SLOT_BITS-1:0]                  issue_op_slot;
  logic [WORD_BITS-1:0]                  issue_op_addr;
  logic [31:0]                           issue_op_x0;
  logic [31:0]                           issue_op_x1;

  // RANDOM WORDS
  logic                                  random_valid;
  logic                                  random_drain;
  logic [SLOT_BITS-1:0]                  random_slot;
  logic [WORD_BITS-1:0]                  random_addr;
  logic [31:0]                           random_u0;
  logic [31:0]                           random_u1;

  // GAP AND WEIGHT
  logic [1:0]                            skip_stage_valid;
  logic [1:0][SLOT_BITS-1:0]             skip_stage_slot;
  logic                                  gap_valid;
  logic                                  gap_drain;
  logic [SLOT_BITS-1:0]                  gap_slot;
  logic [WORD_BITS-1:0]                  gap_addr;
  logic [12:0]                           gap;
  logic [15:0]                           weight;

  // INDEX
  logic                                  retire_valid;
  logic [SLOT_BITS-1:0]                  retire_slot;
  logic [12:0]                           retire_gap;
  logic                                  retire_advance;
  logic [WORD_BITS:0]                    retire_next;
  logic                                  retire_finish;
  logic                                  read_enable;
  logic [WORD_BITS-1:0]                  read_word;
  logic                                  update_valid;
  logic                                  update_drain;
  logic [WORD_BITS-1:0]                  update_word;
  logic [15:0]                           update_weight;

  // ACCUMULATE AND SELF-TEST
  logic [3:0][31:0]                      a_rdata;
  logic [3:0][31:0]                      b_rdata;
  logic                                  clearing;
  logic                                  drain_done;
  logic [31:0]                           drain_word;
  logic                                  drain_clk;
  logic                                  test_enable;
  logic                                  a_bist_enable;
  logic                                  b_bist_enable;
  logic                                  bist_write_bank;
  logic                                  bist_read_bank;
  logic [ROW_BITS-1:0]                   bist_row;
  logic [31:0]                           bist_wdata;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // INPUT REGISTERS
  pcg_clock_gate u_desc_gate (
    .clk         (core_clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      load <= desc_valid;
      drain_request <= drain_valid;
    end
  end

  always_ff @(posedge desc_clk) begin
    load_data <= desc_data;
  end

  always_ff @(posedge core_clk) begin
    drain_word_addr <= drain_addr;
  end

  // PIPELINE
  pcg_desc_queue u_queue (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_id         (lane_id),
    .load            (load),
    .load_data       (load_data),
    .issue_grant     (issue_grant),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .retire_gap      (retire_gap),
    .retire_advance  (retire_advance),
    .retire_next     (retire_next),
    .retire_finish   (retire_finish),
    .slot_eligible   (slot_eligible),
    .slot_done       (slot_done),
    .slot_key        (slot_key),
    .slot_count      (slot_count),
    .slot_lane_carry (slot_lane_carry),
    .slot_skip       (slot_skip),
    .slot_mean       (slot_mean),
    .slot_spread     (slot_spread),
    .slot_next       (slot_next),
    .slot_end        (slot_end),
    .release_slot    (release_slot)
  );

  pcg_step_issuer u_issuer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_id         (lane_id),
    .hold            (clearing || test_enable),
    .drain_valid     (drain_request),
    .drain_addr      (drain_word_addr),
    .slot_eligible   (slot_eligible),
    .slot_key        (slot_key),
    .slot_count      (slot_count),
    .slot_lane_carry (slot_lane_carry),
    .issue_grant     (issue_grant),
    .op_valid        (issue_op_valid),
    .op_drain        (issue_op_drain),
    .op_slot         (issue_op_slot),
    .op_addr         (issue_op_addr),
    .op_x0           (issue_op_x0),
    .op_x1           (issue_op_x1)
  );

  pcg_arx u_arx (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue_op_valid),
    .in_drain  (issue_op_drain),
    .in_slot   (issue_op_slot),
    .in_addr   (issue_op_addr),
    .in_x0     (issue_op_x0),
    .in_x1     (issue_op_x1),
    .slot_key  (slot_key),
    .out_valid (random_valid),
    .out_drain (random_drain),
    .out_slot  (random_slot),
    .out_addr  (random_addr),
    .out_u0    (random_u0),
    .out_u1    (random_u1)
  );

  pcg_skip u_skip (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (random_valid),
    .in_drain    (random_drain),
    .in_slot     (random_slot),
    .in_addr     (random_addr),
    .in_u0       (random_u0),
    .slot_skip   (slot_skip),
    .stage_valid (skip_stage_valid),
    .stage_slot  (skip_stage_slot),
    .out_valid   (gap_valid),
    .out_drain   (gap_drain),
    .out_slot    (gap_slot),
    .out_addr    (gap_addr),
    .out_gap     (gap)
  );

  pcg_weight u_weight (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .stage_enable ({skip_stage_valid, random_valid}),
    .in_slot      (random_slot),
    .mean_slot    (skip_stage_slot[0]),
    .in_u1        (random_u1),
    .slot_spread  (slot_spread),
    .slot_mean    (slot_mean),
    .out_weight   (weight)
  );

  pcg_index_stage u_index (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .early_valid    (skip_stage_valid[1]),
    .early_slot     (skip_stage_slot[1]),
    .in_valid       (gap_valid),
    .in_drain       (gap_drain),
    .in_slot        (gap_slot),
    .in_addr        (gap_addr),
    .in_gap         (gap),
    .in_weight      (weight),
    .slot_next      (slot_next),
    .slot_end       (slot_end),
    .slot_done      (slot_done),
    .retire_valid   (retire_valid),
    .retire_slot    (retire_slot),
    .retire_gap     (retire_gap),
    .retire_advance (retire_advance),
    .retire_next    (retire_next),
    .retire_finish  (retire_finish),
    .read_enable    (read_enable),
    .read_word      (read_word),
    .op_valid       (update_valid),
    .op_drain       (update_drain),
    .op_word        (update_word),
    .op_weight      (update_weight)
  );

  pcg_accumulate u_accumulate (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_word     (read_word),
    .op_valid      (update_valid),
    .op_drain      (update_drain),
    .op_word       (update_word),
    .op_weight     (update_weight),
    .bist_en       (test_enable),
    .a_bist_enable (a_bist_enable),
    .b_bist_enable (b_bist_enable),
    .bist_write    (bist_write_bank),
    .bist_read     (bist_read_bank),
    .bist_addr     (bist_row),
    .bist_wdata    (bist_wdata),
    .a_rdata       (a_rdata),
    .b_rdata       (b_rdata),
    .clearing      (clearing),
    .drain_done    (drain_done),
    .drain_word    (drain_word)
  );

  pcg_lane_bist u_bist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .a_rdata     (a_rdata),
    .b_rdata     (b_rdata),
    .test_enable (test_enable),
    .a_enable    (a_bist_enable),
    .b_enable    (b_bist_enable),
    .write       (bist_write_bank),
    .read        (bist_read_bank),
    .addr        (bist_row),
    .wdata       (bist_wdata),
    .fail        (bist_fail)
  );

  // OUTPUT REGISTERS
  pcg_clock_gate u_drain_gate (
    .clk         (core_clk),
    .enable      (drain_done),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_credit <= 1'b0;
      drain_rvalid <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      desc_credit <= release_slot;
      drain_rvalid <= drain_done;
      drain_ready <= !clearing && !test_enable;
    end
  end

  always_ff @(posedge drain_clk) begin
    drain_rdata <= drain_word;
  end

endmodule
