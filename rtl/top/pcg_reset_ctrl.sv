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
  // The copies are equal by design, and synthesis keeps them apart by name.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    logic released;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        released <= 1'b0;
      end else begin
        released <= 1'b1;
      end
    end

    assign lane_rst_n[lane] = scan_mode ? core_rst_n : released;
  end

endmodule
