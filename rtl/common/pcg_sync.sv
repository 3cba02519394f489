// Two-flop synchronizer for a single level signal.
module pcg_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic metastable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metastable <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      metastable <= d;
      q <= metastable;
    end
  end

endmodule
