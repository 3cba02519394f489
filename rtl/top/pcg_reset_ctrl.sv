// Reset synchronizers for both clocks and a registered reset for every lane.
module pcg_reset_ctrl
  import pcg_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             mgmt_clk,
  input  logic             mgmt_rst_n,
  input  logic             scan_mode,
  output logic             core_rst_sync_n,
  output logic             mgmt_rst_sync_n,
  output logic [LANES-1:0] lane_rst_n
);

  logic [LANES-1:0] lane_rst_q;

  // SYNCHRONIZERS
  pcg_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  pcg_reset_sync u_mgmt_sync (
    .clk        (mgmt_clk),
    .rst_n      (mgmt_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (mgmt_rst_sync_n)
  );

  // LANE FAN-OUT
  // One flop per lane, so each copy can sit beside its lane and the long
  // wire is a plain register path rather than part of the synchronizer.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      lane_rst_q <= '0;
    end else begin
      lane_rst_q <= '1;
    end
  end

  assign lane_rst_n = scan_mode ? {LANES{core_rst_n}} : lane_rst_q;

endmodule
