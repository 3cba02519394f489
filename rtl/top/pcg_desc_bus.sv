// Descriptor bus register and the credit counters of the four lane queues.
module pcg_desc_bus
  import pcg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FETCH SIDE
  input  logic                  captured_valid,
  input  logic [DESC_BUS_W-1:0] bus_word,
  input  logic                  issue,
  output logic                  credit_ok,
  output logic                  credits_full,
  input  logic                  bist_en,

  // LANE SIDE
  output logic                  desc_valid,
  output logic [DESC_BUS_W-1:0] desc_data,
  input  logic [LANES-1:0]      lane_credit
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = CREDIT_BITS'(QUEUE_DEPTH);

  logic [LANES-1:0]                  credit_q;
  logic [LANES-1:0][CREDIT_BITS-1:0] credits;
  logic [LANES-1:0]                  lane_has_credit;
  logic [LANES-1:0]                  lane_full;
  logic                              bus_clk;

  // CREDITS
  // A credit is taken when the descriptor read is issued, two edges ahead of
  // the bus register, so a fetched descriptor never waits for a lane. The
  // counters reload only while the banks are under test, when every queue
  // is empty, and not while the test waits for traffic to finish.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
      credits <= {LANES{CREDIT_MAX}};
    end else begin
      credit_q <= lane_credit;
      for (int lane = 0; lane < LANES; lane++) begin
        if (bist_en) begin
          credits[lane] <= CREDIT_MAX;
        end else begin
          credits[lane] <= credits[lane] - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_q[lane]);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_has_credit[lane] = credits[lane] != '0;
      lane_full[lane] = credits[lane] == CREDIT_MAX;
    end
  end

  assign credit_ok = &lane_has_credit;
  assign credits_full = &lane_full;

  // BUS REGISTER
  // Nothing but wire may follow these flops, since the bus crosses the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= captured_valid;
    end
  end

  pcg_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (captured_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    desc_data <= bus_word;
  end

endmodule
