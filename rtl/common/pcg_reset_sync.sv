// Reset synchronizer that asserts at once and releases after two clock edges.
module pcg_reset_sync (
  input  logic clk,
  input  logic rst_n,                   // raw pin
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan mode hands the raw pin to every flop so the tester controls resets.
  assign rst_sync_n = scan_mode ? rst_n : stages[1];

endmodule
