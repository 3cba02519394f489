// East-edge drain port registers, drain_ready and drain_idle.
module pcg_drain_front
  import pcg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PORT
  input  logic                   drain_valid,
  output logic                   drain_ready,
  input  logic [WORD_BITS-1:0]   drain_addr,
  output logic                   drain_rvalid,
  output logic [LANES*32-1:0]    drain_rdata,
  output logic                   drain_idle,

  // LANES
  output logic                   lane_drain_valid,
  output logic [WORD_BITS-1:0]   lane_drain_addr,
  input  logic [LANES-1:0]       lane_drain_ready,
  input  logic [LANES-1:0]       lane_drain_rvalid,
  input  logic [LANES*32-1:0]    lane_drain_rdata,

  // STATE OF THE BLOCK
  input  logic                   bist_run,
  input  logic                   spike_accept,
  input  logic                   pipe_busy,
  input  logic                   credits_full,
  output logic                   lanes_ready
);

  logic lanes_open;
  logic rdata_clk;

  // INPUT REGISTER
  // These flops drive the four lanes straight across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drain_valid <= 1'b0;
    end else begin
      lane_drain_valid <= drain_valid & drain_ready;
    end
  end

  always_ff @(posedge clk) begin
    lane_drain_addr <= drain_addr;
  end

  // READY AND IDLE
  // The lanes' ready flags are sampled once before they reach the flags of
  // the east edge: from the far lane's edge to the idle register beside its
  // pin the path missed setup by 0.73 ns in one cycle (run T9). A lane's
  // flag falls only in reset and when a self-test starts, which closes the
  // port through bist_run in the same cycle, so the sample only delays the
  // rise after the clear by one cycle. The spike accept term comes from the
  // west edge, so it is the one port path that crosses the die before
  // reaching a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_open <= 1'b0;
    end else begin
      lanes_open <= &lane_drain_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
      lanes_ready <= 1'b0;
      drain_idle <= 1'b0;
    end else begin
      drain_ready <= lanes_open & !bist_run;
      lanes_ready <= lanes_open;
      drain_idle <= lanes_open & credits_full & !pipe_busy & !spike_accept;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_rvalid <= 1'b0;
    end else begin
      drain_rvalid <= &lane_drain_rvalid;
    end
  end

  pcg_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (&lane_drain_rvalid),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    drain_rdata <= lane_drain_rdata;
  end

endmodule
