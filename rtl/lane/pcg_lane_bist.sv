// Self-test command register and read compare for the lane banks.
module pcg_lane_bist
  import pcg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                bist_en,
  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic                bist_port,
  input  logic [ROW_BITS-1:0] bist_addr,
  input  logic                bist_data,

  input  logic [3:0][31:0]    a_rdata,
  input  logic [3:0][31:0]    b_rdata,

  output logic                test_enable,
  output logic                a_enable,
  output logic                b_enable,
  output logic                write,
  output logic                read,
  output logic [ROW_BITS-1:0] addr,
  output logic [31:0]         wdata,
  output logic                fail
);

  // COMMAND
  logic        command_valid;
  logic        command_port;
  logic        command_data;

  // COMPARE
  logic        check_a;
  logic        check_b;
  logic        expected;
  logic [31:0] background;
  logic [1:0]  pair_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_enable <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      test_enable <= bist_en;
      command_valid <= bist_valid && bist_en;
    end
  end

  always_ff @(posedge clk) begin
    write <= bist_write;
    command_port <= bist_port;
    addr <= bist_addr;
    command_data <= bist_data;
  end

  assign read = !write;
  assign a_enable = command_valid && !command_port;
  assign b_enable = command_valid && command_port;
  assign wdata = {32{command_data}};

  // The banks answer on the edge after the command, and their outputs are
  // folded per bit before any wide reduction because little of the cycle is
  // left after the access time. Each pair is folded on its own, in the strip
  // that its banks face.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= 1'b0;
      check_b <= 1'b0;
    end else begin
      check_a <= a_enable && read;
      check_b <= b_enable && read;
    end
  end

  always_ff @(posedge clk) begin
    expected <= command_data;
  end

  assign background = {32{expected}};

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [31:0] differs_a;
    logic [31:0] differs_b;
    logic [31:0] mismatch;

    assign differs_a = (a_rdata[2 * pair] ^ background) | (a_rdata[2 * pair + 1] ^ background);
    assign differs_b = (b_rdata[2 * pair] ^ background) | (b_rdata[2 * pair + 1] ^ background);

    always_ff @(posedge clk) begin
      mismatch <= ({32{check_a}} & differs_a) | ({32{check_b}} & differs_b);
    end

    assign pair_mismatch[pair] = |mismatch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (!test_enable) begin
      fail <= 1'b0;
    end else if (|pair_mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
