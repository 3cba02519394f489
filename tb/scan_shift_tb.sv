// Scan shift test of a gate-level netlist of either level.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  import pcg_pkg::*;

  parameter bit TOP_LEVEL = 1'b0;                // 1 for nufenen_pcg, 0 for pcg_lane

  localparam int CHAINS = TOP_LEVEL ? SCAN_CHAINS : LANE_SCAN_CHAINS;
  localparam realtime PERIOD = 40ns;
  localparam realtime MGMT_LAG = 20ns;            // mgmt_clk rises half a period after core_clk
  localparam realtime DRIVE_LEAD = 30ns;
  localparam realtime SAMPLE_LEAD = 5ns;
  localparam int ID_BITS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 20000;

  // PORTS
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DEVICE
  // Every functional input is held low, so that only the shift path moves.
  if (TOP_LEVEL) begin : g_top
    nufenen_pcg dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .mgmt_clk     (mgmt_clk),
      .mgmt_rst_n   (mgmt_rst_n),
      .spike_valid  (1'b0),
      .spike_ready  (),
      .spike_data   (32'b0),
      .reg_req      (1'b0),
      .reg_write    (1'b0),
      .reg_addr     (12'b0),
      .reg_wdata    (32'b0),
      .reg_ack      (),
      .reg_error    (),
      .reg_rdata    (),
      .drain_valid  (1'b0),
      .drain_ready  (),
      .drain_addr   ({WORD_BITS{1'b0}}),
      .drain_rvalid (),
      .drain_rdata  (),
      .drain_idle   (),
      .bist_start   (1'b0),
      .bist_done    (),
      .bist_fail    (),
      .scan_mode    (scan_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : g_lane
    pcg_lane dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .lane_id      (2'b0),
      .desc_valid   (1'b0),
      .desc_data    ({DESC_BUS_W{1'b0}}),
      .desc_credit  (),
      .drain_valid  (1'b0),
      .drain_addr   ({WORD_BITS{1'b0}}),
      .drain_rvalid (),
      .drain_rdata  (),
      .drain_ready  (),
      .bist_en      (1'b0),
      .bist_valid   (1'b0),
      .bist_write   (1'b0),
      .bist_port    (1'b0),
      .bist_addr    ({ROW_BITS{1'b0}}),
      .bist_data    (1'b0),
      .bist_fail    (),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end

  // CHAIN TABLE
  int length [CHAINS];
  int clock [CHAINS];                             // 0 for core_clk, 1 for mgmt_clk
  int cycles;
  int failures = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_clock;
    int fields;
    int seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: error no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: error cannot open %s", path);
      $finish;
    end
    foreach (seen[index]) begin
      seen[index] = 0;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_clock);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_clock < 0 || chain_clock > 1) begin
        $display("scan_shift: error bad line in %s", path);
        $finish;
      end
      length[chain] = chain_length;
      clock[chain] = chain_clock;
      seen[chain]++;
    end
    $fclose(file);
    foreach (seen[index]) begin
      if (seen[index] != 1) begin
        $display("scan_shift: error chain %0d is listed %0d times", index, seen[index]);
        $finish;
      end
    end
  endtask

  // PATTERN
  // A run of zeros fills the chain, a single one then walks through it,
  // and the chain number and an alternating run follow. The number tells
  // two chains of equal length apart if their ports are crossed.
  function automatic logic pattern(input int chain, input int position);
    int fill = length[chain];
    if (position == fill) begin
      return 1'b1;
    end
    if (position > 2 * fill && position <= 2 * fill + ID_BITS) begin
      return 1'((chain >> (2 * fill + ID_BITS - position)) & 1);
    end
    if (position > 2 * fill + ID_BITS && position <= 3 * fill + ID_BITS) begin
      return 1'((position - 2 * fill - ID_BITS) & 1);
    end
    return 1'b0;
  endfunction

  // CLOCKS
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(MGMT_LAG);
    forever #(PERIOD / 2) mgmt_clk = ~mgmt_clk;
  end

  // Q DELAY PROBE
  // Every change of a chain output is timed from the last rising clock
  // edge. A change at the edge itself means the flops switch with no delay,
  // and bits can then race through flops behind a clock tree.
  realtime edge_time = 0;
  realtime earliest_change = PERIOD;
  int changes = 0;

  always @(posedge core_clk or posedge mgmt_clk) begin
    edge_time = $realtime;
  end

  always @(scan_out) begin
    if (core_rst_n && $realtime > PERIOD) begin
      changes++;
      if ($realtime - edge_time < earliest_change) begin
        earliest_change = $realtime - edge_time;
      end
    end
  end

  // SHIFT
  logic observed [CHAINS][MAX_CYCLES];

  // The chains of a clock are driven 30 ns and sampled 5 ns ahead of its
  // edge. The edge of the other clock falls between the two, so a chain
  // whose flops run on the other clock comes out one flop short. The first
  // edge of each clock is left out, since its drive time would come before
  // the resets are released.
  task automatic shift_domain(input int domain);
    realtime first_edge = PERIOD + PERIOD / 2 + domain * MGMT_LAG;
    #(first_edge - DRIVE_LEAD - $realtime);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock[chain] == domain) begin
          scan_in[chain] = pattern(chain, cycle);
        end
      end
      #(DRIVE_LEAD - SAMPLE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock[chain] == domain) begin
          observed[chain][cycle] = scan_out[chain];
        end
      end
      #(PERIOD - DRIVE_LEAD + SAMPLE_LEAD);
    end
  endtask

  // CHECK
  // The walking one is the first one on the output after at least a chain
  // length of zeros, which skips whatever the flops held before the fill.
  task automatic check_chain(input int chain);
    int fill = length[chain];
    int zeros = 0;
    int found = -1;
    int measured;
    int errors = 0;
    int first_error = -1;

    for (int cycle = 0; cycle < cycles && found < 0; cycle++) begin
      if (observed[chain][cycle] === 1'b1 && zeros >= fill) begin
        found = cycle;
      end
      zeros = observed[chain][cycle] === 1'b0 ? zeros + 1 : 0;
    end
    measured = found < 0 ? -1 : found - fill;

    if (found >= 0) begin
      for (int cycle = measured; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== pattern(chain, cycle - measured)) begin
          if (errors == 0) begin
            first_error = cycle - measured;
          end
          errors++;
        end
      end
    end
    if (measured != fill || errors > 0) begin
      failures++;
    end
    $display("scan_shift: chain %0d clock %0d expected %0d measured %0d errors %0d first_error %0d",
             chain, clock[chain], fill, measured, errors, first_error);
  endtask

  // RUN
  initial begin
    int longest;

    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 4 * longest + ID_BITS + 1 + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: error %0d cycles needed, %0d allowed", cycles, MAX_CYCLES);
      $finish;
    end

    // The resets are released before the first edge. In scan mode they come
    // straight from the pins, so the flops that have one start at zero.
    #3ns;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;

    fork
      shift_domain(0);
      shift_domain(1);
    join
    $display("scan_shift: shifted %0d cycles of %0.1f ns", cycles, PERIOD);

    foreach (length[chain]) begin
      check_chain(chain);
    end
    $display("scan_shift: output changes %0d, earliest %0.3f ns after a clock edge", changes, earliest_change);
    $display("scan_shift: end with %0d failing chains", failures);
    $finish;
  end

endmodule
