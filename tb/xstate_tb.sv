// Four-state check that no control output is unknown after the resets.
module xstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 3.75;
  localparam real MGMT_HALF = 10.0;
  localparam int RESET_EDGES = 2;                 // core_clk edges with both resets low
  localparam int OPEN_EDGES = 0;                  // checks start this many edges after the release
  localparam int CLEAR_LIMIT = 400;               // edges allowed for the accumulator clear
  localparam int TAIL_EDGES = 64;                 // edges checked after drain_ready rises
  localparam int TOP_CONTROLS = 8;
  localparam int CONTROLS = TOP_CONTROLS + 4;

  // PORTS
  logic core_clk;
  logic core_rst_n;
  logic mgmt_clk;
  logic mgmt_rst_n;
  logic spike_valid;
  logic spike_ready;
  logic [31:0] spike_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic drain_valid;
  logic drain_ready;
  logic [9:0] drain_addr;
  logic drain_rvalid;
  logic [127:0] drain_rdata;
  logic drain_idle;
  logic bist_start;
  logic bist_done;
  logic bist_fail;
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  nufenen_pcg dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (mgmt_rst_n),
    .spike_valid  (spike_valid),
    .spike_ready  (spike_ready),
    .spike_data   (spike_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_addr   (drain_addr),
    .drain_rvalid (drain_rvalid),
    .drain_rdata  (drain_rdata),
    .drain_idle   (drain_idle),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUTS
  // The lane ports are watched as well, since a self-test result or a
  // credit that is unknown would not reach a top output in this run.
  wire [3:0] controls [CONTROLS];                 // lanes 3 to 0 for lane ports
  string names [CONTROLS];

  assign controls[0] = {3'b000, spike_ready};
  assign controls[1] = {3'b000, reg_ack};
  assign controls[2] = {3'b000, reg_error};
  assign controls[3] = {3'b000, drain_ready};
  assign controls[4] = {3'b000, drain_rvalid};
  assign controls[5] = {3'b000, drain_idle};
  assign controls[6] = {3'b000, bist_done};
  assign controls[7] = {3'b000, bist_fail};
  assign controls[8] = {dut.u_lane3.desc_credit, dut.u_lane2.desc_credit, dut.u_lane1.desc_credit, dut.u_lane0.desc_credit};
  assign controls[9] = {dut.u_lane3.drain_ready, dut.u_lane2.drain_ready, dut.u_lane1.drain_ready, dut.u_lane0.drain_ready};
  assign controls[10] = {dut.u_lane3.drain_rvalid, dut.u_lane2.drain_rvalid, dut.u_lane1.drain_rvalid, dut.u_lane0.drain_rvalid};
  assign controls[11] = {dut.u_lane3.bist_fail, dut.u_lane2.bist_fail, dut.u_lane1.bist_fail, dut.u_lane0.bist_fail};

  initial begin
    names[0] = "spike_ready";
    names[1] = "reg_ack";
    names[2] = "reg_error";
    names[3] = "drain_ready";
    names[4] = "drain_rvalid";
    names[5] = "drain_idle";
    names[6] = "bist_done";
    names[7] = "bist_fail";
    names[8] = "pcg_lane.desc_credit";
    names[9] = "pcg_lane.drain_ready";
    names[10] = "pcg_lane.drain_rvalid";
    names[11] = "pcg_lane.bist_fail";
  end

  // MACRO CONTROL PINS
  // The script writes the pin list of each run, so that the RTL and the
  // flattened netlists are each probed under their own instance names.
  `include "xstate_macro_pins.svh"

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    forever #(MGMT_HALF) mgmt_clk = !mgmt_clk;
  end

  // SAMPLING
  // Every output is a register on one of the two clocks, so a sample on
  // each falling edge of both clocks sees every value it settles to.
  bit window;
  int edges;
  int samples;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];
  real first_time [CONTROLS];
  int pin_unknown_count [MACRO_PINS];
  int pin_first_unknown [MACRO_PINS];
  int pin_last_unknown [MACRO_PINS];
  real pin_first_time [MACRO_PINS];

  always @(negedge core_clk or negedge mgmt_clk) begin
    if (window && edges >= OPEN_EDGES) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = edges;
            first_time[index] = $realtime;
          end
          unknown_count[index]++;
          last_unknown[index] = edges;
        end
      end
      for (int index = 0; index < MACRO_PINS; index++) begin
        if ($isunknown(macro_pins[index])) begin
          if (pin_unknown_count[index] == 0) begin
            pin_first_unknown[index] = edges;
            pin_first_time[index] = $realtime;
          end
          pin_unknown_count[index]++;
          pin_last_unknown[index] = edges;
        end
      end
    end
  end

  function automatic string final_value(input int index);
    logic [3:0] value;
    value = controls[index];
    if (index < TOP_CONTROLS) begin
      return $sformatf("%b", value[0]);
    end
    return $sformatf("%b in lanes 3 to 0", value);
  endfunction

  function automatic int unknown_bits(input logic [127:0] value);
    int count = 0;
    for (int position = 0; position < 128; position++) begin
      count += $isunknown(value[position]);
    end
    return count;
  endfunction

  // SEQUENCE
  string label;

  initial begin
    bit cleared;
    int ready_edge;

    if (!$value$plusargs("label=%s", label)) begin
      label = "rtl";
    end
    window = 1'b0;
    edges = -1;
    samples = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
    end
    for (int index = 0; index < MACRO_PINS; index++) begin
      pin_unknown_count[index] = 0;
    end

    // Both resets low and every input known from time zero.
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    spike_valid = 1'b0;
    spike_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    drain_valid = 1'b0;
    drain_addr = '0;
    bist_start = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Each reset is released on a falling edge of its own clock, so the
    // synchronizer never sees it change at its sampling edge.
    repeat (RESET_EDGES) @(posedge core_clk);
    fork
      begin
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
      end
    join_none
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edges = 0;

    // CLEAR
    window = 1'b1;
    cleared = 1'b0;
    ready_edge = 0;
    while (!cleared && edges < CLEAR_LIMIT) begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
      if (drain_ready === 1'b1) begin
        cleared = 1'b1;
        ready_edge = edges;
      end
    end
    repeat (TAIL_EDGES) begin
      @(posedge core_clk);
      edges++;
    end
    @(negedge core_clk);
    window = 1'b0;

    // RESULTS
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("PASS %s %s: known in all %0d samples, edges %0d to %0d after release, ends at %s",
                 label, names[index], samples, OPEN_EDGES, edges, final_value(index));
      end else begin
        $display("FAIL %s %s: X or Z in %0d of %0d samples, edges %0d to %0d after release, first at %.2f ns",
                 label, names[index], unknown_count[index], samples, first_unknown[index],
                 last_unknown[index], first_time[index]);
      end
    end
    for (int index = 0; index < MACRO_PINS; index++) begin
      if (pin_unknown_count[index] == 0) begin
        $display("PASS %s %s: known in all %0d samples, edges %0d to %0d after release, ends at %b",
                 label, macro_names[index], samples, OPEN_EDGES, edges, macro_pins[index]);
      end else begin
        $display("FAIL %s %s: X or Z in %0d of %0d samples, edges %0d to %0d after release, first at %.2f ns, ends at %b",
                 label, macro_names[index], pin_unknown_count[index], samples, pin_first_unknown[index],
                 pin_last_unknown[index], pin_first_time[index], macro_pins[index]);
      end
    end
    if (cleared) begin
      $display("PASS %s clear: drain_ready rose %0d edges after release", label, ready_edge);
    end else begin
      $display("FAIL %s clear: drain_ready not high within %0d edges after release", label, CLEAR_LIMIT);
    end

    // Data outputs are only valid with their strobes, so they are listed and not judged.
    $display("INFO %s reg_rdata: %0d of 32 bits unknown at the end", label, unknown_bits(reg_rdata));
    $display("INFO %s drain_rdata: %0d of 128 bits unknown at the end", label, unknown_bits(drain_rdata));
    $display("INFO %s scan_out: %0d of 20 bits unknown at the end", label, unknown_bits(scan_out));
    $finish;
  end

endmodule
