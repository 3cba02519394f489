// Exponential gap from the first random word, three stages.
module pcg_skip
  import pcg_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic                         in_drain,
  input  logic [SLOT_BITS-1:0]         in_slot,
  input  logic [WORD_BITS-1:0]         in_addr,
  input  logic [31:0]                  in_u0,

  input  logic [QUEUE_DEPTH-1:0][15:0] slot_skip,

  output logic [1:0]                   stage_valid,
  output logic [1:0][SLOT_BITS-1:0]    stage_slot,

  output logic                         out_valid,
  output logic                         out_drain,
  output logic [SLOT_BITS-1:0]         out_slot,
  output logic [WORD_BITS-1:0]         out_addr,
  output logic [12:0]                  out_gap
);

  // CONTROL
  logic [2:0]           valid;
  logic [2:0]           stage_clk;
  logic [2:0]           drain;
  logic [SLOT_BITS-1:0] slot [3];
  logic [WORD_BITS-1:0] addr [3];

  // LOGARITHM
  logic [4:0]           shift;
  logic [31:0]          shifted [6];
  logic [5:0]           zeros;
  logic [31:0]          normalized;
  logic [3:0]           fraction;
  logic [7:0]           table_value;
  logic [12:0]          neglog;
  logic [15:0]          skip;

  // PRODUCT
  logic [20:0]          low_product;
  logic [20:0]          high_product;
  logic [20:0]          scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    logic                 enable;
    logic                 drain_in;
    logic [SLOT_BITS-1:0] slot_in;
    logic [WORD_BITS-1:0] addr_in;

    if (stage == 0) begin : g_first
      assign enable = in_valid;
      assign slot_in = in_slot;
      assign addr_in = in_addr;
      assign drain_in = in_drain;
    end else begin : g_later
      assign enable = valid[stage-1];
      assign slot_in = slot[stage-1];
      assign addr_in = addr[stage-1];
      assign drain_in = drain[stage-1];
    end

    pcg_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    logic                 drain_q;
    logic [SLOT_BITS-1:0] slot_q;
    logic [WORD_BITS-1:0] addr_q;

    always_ff @(posedge stage_clk[stage]) begin
      drain_q <= drain_in;
      slot_q <= slot_in;
      addr_q <= addr_in;
    end

    assign drain[stage] = drain_q;
    assign slot[stage] = slot_q;
    assign addr[stage] = addr_q;
  end

  // LEADING ZEROS AND TABLE
  // The word is normalized in five steps of 16, 8, 4, 2 and 1 bits, and each
  // step that shifts sets one bit of the count. This keeps the count and the
  // shifted word off a 32-deep priority chain.
  assign shifted[0] = in_u0;

  for (genvar level = 0; level < 5; level++) begin : g_normalize
    localparam int WIDTH = 16 >> level;

    assign shift[4-level] = shifted[level][31 -: WIDTH] == '0;
    assign shifted[level+1] = shift[4-level] ? (shifted[level] << WIDTH) : shifted[level];
  end

  assign zeros = (in_u0 == '0) ? 6'd32 : 6'(shift);
  assign normalized = shifted[5];
  assign fraction = normalized[30:27];

  always_comb begin
    case (fraction)
      4'd0:    table_value = 8'd170;
      4'd1:    table_value = 8'd155;
      4'd2:    table_value = 8'd140;
      4'd3:    table_value = 8'd127;
      4'd4:    table_value = 8'd114;
      4'd5:    table_value = 8'd102;
      4'd6:    table_value = 8'd90;
      4'd7:    table_value = 8'd79;
      4'd8:    table_value = 8'd68;
      4'd9:    table_value = 8'd58;
      4'd10:   table_value = 8'd48;
      4'd11:   table_value = 8'd39;
      4'd12:   table_value = 8'd30;
      4'd13:   table_value = 8'd21;
      4'd14:   table_value = 8'd12;
      default: table_value = 8'd4;
    endcase
  end

  always_ff @(posedge stage_clk[0]) begin
    neglog <= 13'(zeros) * 13'd177 + 13'(table_value);
    skip <= slot_skip[in_slot];
  end

  // MULTIPLY
  always_ff @(posedge stage_clk[1]) begin
    low_product <= 21'(neglog) * 21'(skip[7:0]);
    high_product <= 21'(neglog) * 21'(skip[15:8]);
  end

  // The low partial product only contributes its carry into bit 16, so its
  // bottom byte is dropped before the final add.
  assign scaled = high_product + 21'(low_product[20:8]);

  always_ff @(posedge stage_clk[2]) begin
    out_gap <= scaled[20:8];
  end

  assign stage_valid = valid[1:0];
  assign stage_slot = {slot[1], slot[0]};
  assign out_valid = valid[2];
  assign out_drain = drain[2];
  assign out_slot = slot[2];
  assign out_addr = addr[2];

endmodule
