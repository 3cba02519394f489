// Management side of the register port, on mgmt_clk.
module pcg_reg_mgmt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        req_q,
  output logic        hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic ack_prev;
  logic launch;
  logic answer;
  logic hold_clk;

  // REQUEST
  // A request goes out only once the core has dropped its last acknowledge.
  // After a management reset the synchronizer starts high, so a late
  // acknowledge of an older access can never be taken for a new one.
  assign launch = reg_req & !req_q & !ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req & (req_q | !ack_sync);
    end
  end

  pcg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE
  pcg_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // The answer is taken once per request. reg_ack then holds until both the
  // request and the core acknowledge are low, so a core reset in the middle
  // of the handshake cannot change the data the manager is reading.
  assign answer = ack_sync & !ack_prev & req_q & !reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_prev <= 1'b1;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      ack_prev <= ack_sync;
      reg_ack <= answer | (reg_ack & (req_q | ack_sync));
      if (answer) begin
        reg_error <= core_error;
        reg_rdata <= core_rdata;
      end
    end
  end

endmodule
