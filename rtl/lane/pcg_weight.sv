// Synaptic weight from the second random word, three stages.
module pcg_weight
  import pcg_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic [2:0]                   stage_enable,
  input  logic [SLOT_BITS-1:0]         in_slot,
  input  logic [SLOT_BITS-1:0]         mean_slot,
  input  logic [31:0]                  in_u1,

  input  logic [QUEUE_DEPTH-1:0][15:0] slot_spread,
  input  logic [QUEUE_DEPTH-1:0][15:0] slot_mean,

  output logic [15:0]                  out_weight
);

  logic [2:0]          stage_clk;

  // CENTRE
  logic [9:0]          byte_sum;
  logic signed [10:0]  centred;
  logic [15:0]         spread;

  // SCALE
  logic signed [18:0]  low_product;
  logic signed [18:0]  high_product;
  logic signed [15:0]  mean;

  // OFFSET AND SATURATE
  logic signed [18:0]  shifted;
  logic signed [19:0]  total;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    pcg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign byte_sum = 10'(in_u1[7:0]) + 10'(in_u1[15:8]) + 10'(in_u1[23:16]) + 10'(in_u1[31:24]);

  always_ff @(posedge stage_clk[0]) begin
    centred <= signed'({1'b0, byte_sum}) - 11'sd510;
    spread <= slot_spread[in_slot];
  end

  always_ff @(posedge stage_clk[1]) begin
    low_product <= 19'(centred * signed'({1'b0, spread[7:0]}));
    high_product <= 19'(centred * signed'({1'b0, spread[15:8]}));
    mean <= slot_mean[mean_slot];
  end

  // The high partial product is a multiple of 256, so the shift by 7 only
  // rounds the low one.
  assign shifted = (high_product <<< 1) + (low_product >>> 7);
  assign total = 20'(mean) + 20'(shifted);

  always_ff @(posedge stage_clk[2]) begin
    if (total > 20'sd32767) begin
      out_weight <= 16'h7fff;
    end else if (total < -20'sd32768) begin
      out_weight <= 16'h8000;
    end else begin
      out_weight <= total[15:0];
    end
  end

endmodule
