// Self-checking bench of the connectivity generator, one test per run.
module nufenen_pcg_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pcg_model_pkg::*;

  localparam int WORDS = 1024;
  localparam int DRAIN_RETURN = 18;               // drain accept to drain_rvalid seen high
  localparam int DRAIN_READ = 14;                 // drain accept to its bank read
  localparam int WRITE_AFTER_READ = 2;
  localparam int CLEAR_EDGES = 256;
  localparam int SPIKE_QUIET_EDGES = 18;          // drain_idle low after an accept, first read is at 20
  localparam int CLOSE_EDGES = 8;                 // allowance for the ports to close on a self-test
  localparam int MAX_ALTERNATIVES = 12;
  localparam int MAX_ERRORS = 10;

  localparam logic [11:0] ADDR_CTRL = 12'h800;
  localparam logic [11:0] ADDR_STATUS = 12'h801;
  localparam logic [11:0] ADDR_SPIKES = 12'h802;

  localparam int ERROR_NO = 0;
  localparam int ERROR_YES = 1;
  localparam int ERROR_ANY = 2;

  localparam int BIST_NONE = 0;
  localparam int BIST_MAYBE = 1;                  // start requested or finishing, outcome of an access is free
  localparam int BIST_RUNNING = 2;                // test known to run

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

  // RUN CONTROL
  string test_name;
  int seed;

  // The counters are set here and not in the run block, whose closing lines would otherwise be built with the
  // values that the block sets before its first wait.
  int errors = 0;
  int spikes_total = 0;
  int exact_drains = 0;
  int accesses_total = 0;
  int access_errors = 0;
  real core_period;
  longint core_edge;                              // rising edge that the inputs now driven will meet
  logic [31:0] noise_state;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int pick(input int limit);
    return int'(noise() % 32'(limit));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, core edge %0d: %s", $realtime, core_edge, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    $display("checked %0d spikes, %0d drains (%0d with drain_idle high), %0d register accesses (%0d ended with reg_error)",
             spikes_total, drains_returned, exact_drains, accesses_total, access_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.5;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The management clock starts 3.3 ns late, so its edges never meet the core edges. A test may lengthen its period
  // within the interface's tolerance, and stretch one high phase while no access is in progress.
  real mgmt_half;
  real mgmt_stretch;

  initial begin
    mgmt_clk = 1'b0;
    mgmt_half = 10.0;
    mgmt_stretch = 0.0;
    #3.3;
    forever begin
      #(mgmt_half);
      mgmt_clk = 1'b1;
      #(mgmt_half);
      #(mgmt_stretch);
      mgmt_stretch = 0.0;
      mgmt_clk = 1'b0;
    end
  end

  // WATCHDOG
  initial begin
    #4ms;
    fail("watchdog expired");
    finish_bench();
  end

  // BENCH STATE
  logic [31:0] drained [TARGETS];                 // sum of every drained word, by target
  logic [31:0] delta [TARGETS];
  logic [31:0] alt_diff [MAX_ALTERNATIVES][TARGETS]; // new minus old synapses of an undecided fetch
  int alt_count;
  int alt_window_start;

  logic [31:0] staging [3];
  bit staging_known [3];
  bit pop_known [POPULATIONS];
  bit desc_known [DESCRIPTORS];
  bit ctrl_enable;
  bit ctrl_known;

  bit rewrite_open;
  int rewrite_desc;
  logic [31:0] rewrite_words [4];
  logic [31:0] recent_spikes [$];                 // accepted since drain_idle was last seen high

  int bist_state;
  bit core_uncertain;                             // register outcome free around a core release
  bit enable_known_low;
  bit drain_closed;
  bit bist_expect_low;
  bit reset_checks;
  realtime core_fall_time;
  int reset_generation;
  int spikes_since_reset;
  longint synapses_since_reset;
  longint first_accept_edge;
  longint last_accept_edge;
  longint idle_low_until;
  int min_lane_hits;
  bit mgmt_checks;
  bit mgmt_pulse;                                 // management reset low or just released
  longint release_edge;                           // first edge after the last core release

  typedef struct {
    logic [9:0] addr;
    longint accept;
    bit exact;
    logic [31:0] snapshot [LANES];
  } drain_pending_t;

  typedef struct {
    logic [9:0] addr;
    longint accept;
    logic [127:0] data;
  } drain_return_t;

  drain_pending_t drain_pending [$];
  drain_return_t drain_log [$];
  bit drain_log_enable;
  int drains_returned = 0;

  typedef struct {
    logic [31:0] data;
    int idle;
  } spike_item_t;

  typedef struct {
    logic [9:0] addr;
    int idle;
    int after_spike;                              // accept exactly this many edges after the next spike accept
  } drain_item_t;

  spike_item_t spike_fifo [$];
  drain_item_t drain_fifo [$];
  bit spike_flush;
  bit spikes_held;                                // spikes wait for ENABLE, a quiet state ignores them
  bit drain_flush;

  // STATUS OBSERVATION
  bit probe_active;
  bit probe_idle [2];
  bit probe_done [2];
  bit probe_fail [2];
  bit probe_ready [2];
  bit probe_clear;
  bit probe_reset;
  int probe_spikes_low;

  function automatic void clear_accounts();
    clear_model();
    for (int t = 0; t < TARGETS; t++) begin
      drained[t] = '0;
    end
    alt_count = 0;
    recent_spikes.delete();
    rewrite_open = 1'b0;
  endfunction

  // DESCRIPTOR REWRITES
  function automatic bit uses_descriptor(input logic [31:0] spike, input int descriptor);
    int first;
    int count;
    first = int'(spike_first(spike));
    count = spike_count(spike);
    return ((descriptor - first + 256) % 256) < count;
  endfunction

  function automatic void add_alternative(input logic [31:0] spike, input int descriptor,
                                          input logic [31:0] old_words [4], input logic [31:0] new_words [4]);
    if (alt_count >= MAX_ALTERNATIVES) begin
      fail("bench: too many undecided descriptor fetches");
      return;
    end
    for (int t = 0; t < TARGETS; t++) begin
      delta[t] = '0;
    end
    void'(descriptor_walk(spike, 8'(descriptor), new_words, 1'b0, delta));
    void'(descriptor_walk(spike, 8'(descriptor), old_words, 1'b1, delta));
    for (int t = 0; t < TARGETS; t++) begin
      alt_diff[alt_count][t] = delta[t];
    end
    alt_count++;
  endfunction

  function automatic void open_rewrite(input int descriptor, input logic [31:0] words [4]);
    logic [31:0] old_words [4];
    old_words = desc_table[descriptor];
    rewrite_open = 1'b1;
    rewrite_desc = descriptor;
    rewrite_words = words;
    alt_window_start = alt_count;
    foreach (recent_spikes[i]) begin
      if (uses_descriptor(recent_spikes[i], descriptor)) begin
        add_alternative(recent_spikes[i], descriptor, old_words, words);
      end
    end
  endfunction

  function automatic void close_rewrite(input bit executed);
    rewrite_open = 1'b0;
    if (executed) begin
      desc_table[rewrite_desc] = rewrite_words;
      desc_known[rewrite_desc] = 1'b1;
    end else begin
      alt_count = alt_window_start;
    end
  endfunction

  // Finds the choice of old or new for every undecided fetch that explains every drained sum.
  function automatic void resolve_alternatives();
    int touched [$];
    bit found;
    bit match;
    logic [31:0] sum;
    if (alt_count == 0) begin
      return;
    end
    for (int t = 0; t < TARGETS; t++) begin
      bit any;
      any = 1'b0;
      for (int a = 0; a < alt_count; a++) begin
        if (alt_diff[a][t] != 0) begin
          any = 1'b1;
        end
      end
      if (any) begin
        touched.push_back(t);
      end
    end
    found = 1'b0;
    for (int choice = 0; choice < (1 << alt_count) && !found; choice++) begin
      match = 1'b1;
      foreach (touched[i]) begin
        if (match) begin
          sum = acc[touched[i]];
          for (int a = 0; a < alt_count; a++) begin
            if (choice[a]) begin
              sum += alt_diff[a][touched[i]];
            end
          end
          match = (sum == drained[touched[i]]);
        end
      end
      if (match) begin
        found = 1'b1;
        foreach (touched[i]) begin
          for (int a = 0; a < alt_count; a++) begin
            if (choice[a]) begin
              acc[touched[i]] += alt_diff[a][touched[i]];
            end
          end
        end
        $display("NOTE %0d rewritten-descriptor fetches resolved, new version taken by mask %0h", alt_count, choice);
      end
    end
    if (!found) begin
      fail($sformatf("no choice of whole old or whole new descriptors explains the drained sums (%0d fetches)",
                     alt_count));
    end
    alt_count = 0;
  endfunction

  // SPIKE MODEL
  function automatic void model_spike(input logic [31:0] spike);
    int first;
    int count;
    int hits;
    logic [31:0] words [4];
    first = int'(spike_first(spike));
    count = spike_count(spike);
    hits = 0;
    for (int i = 0; i < count; i++) begin
      int descriptor;
      descriptor = (first + i) % 256;
      if (!desc_known[descriptor]) begin
        fail($sformatf("bench: spike %08h uses descriptor %0d that is not loaded", spike, descriptor));
      end
      words = desc_table[descriptor];
      hits += descriptor_walk(spike, 8'(descriptor), words, 1'b0, acc);
      for (int l = 0; l < LANES; l++) begin
        if (lane_hits[l] < min_lane_hits) begin
          min_lane_hits = lane_hits[l];
        end
      end
      if (rewrite_open && descriptor == rewrite_desc) begin
        add_alternative(spike, descriptor, words, rewrite_words);
      end
    end
    if (!pop_known[spike[31:24]]) begin
      fail($sformatf("bench: spike %08h uses a population that is not loaded", spike));
    end
    synapses_since_reset += hits;
    if (hits > 0 && core_edge + SPIKE_QUIET_EDGES > idle_low_until) begin
      idle_low_until = core_edge + SPIKE_QUIET_EDGES;
    end
  endfunction

  function automatic void check_drain(input drain_pending_t entry, input logic [127:0] data);
    logic [31:0] value;
    logic [31:0] expected;
    int target;
    for (int l = 0; l < LANES; l++) begin
      target = 4 * int'(entry.addr) + l;
      value = data[32 * l +: 32];
      if (entry.exact) begin
        expected = entry.snapshot[l] - drained[target];
        exact_drains += (l == 0) ? 1 : 0;
        if (value !== expected) begin
          fail($sformatf("drain of word %0d accepted at edge %0d with drain_idle high: lane %0d holds %08h, expected %08h",
                         entry.addr, entry.accept, l, value, expected));
        end
      end
      drained[target] += value;
    end
  endfunction

  // PLANTED FAULTS
  // A probe bound into every macro forces one bit of a read data output
  // when the bench names that macro, port and bit. Paths are compared with
  // escapes and spaces taken out, so that the flattened names of a netlist
  // match those of the RTL.
  string fault_macro;                             // path below dut, empty for none
  int fault_port;                                 // 0 for port A, 1 for port B
  int fault_bit;
  bit fault_value;
  bit fault_change;                               // toggled to wake the probes
  int fault_hits;
  bit fault_planted;
  bit fail_expected;                              // the last self-test ran with a stuck bit

  function automatic bit fault_here(input string path, input int port, input int index);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) != "\\" && path.getc(i) != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    if (fault_macro == "" || port != fault_port || index != fault_bit
        || plain != {"nufenen_pcg_tb.dut.", fault_macro, ".u_stuck"}) begin
      return 1'b0;
    end
    fault_hits++;
    return 1'b1;
  endfunction

  // CORE MONITOR
  bit bist_done_prev;
  bit bist_start_prev;
  bit bist_armed;
  bit drain_idle_prev;
  longint idle_rise_edge;

  function automatic void monitor_edge();
    drain_pending_t entry;
    drain_return_t returned;
    spike_taken = 1'b0;
    drain_taken = 1'b0;
    if (reset_checks && !core_rst_n) begin
      if (spike_ready || drain_ready || drain_rvalid || drain_idle || bist_done) begin
        fail($sformatf("core reset low but spike_ready %b drain_ready %b drain_rvalid %b drain_idle %b bist_done %b",
                       spike_ready, drain_ready, drain_rvalid, drain_idle, bist_done));
      end
    end
    if (!core_rst_n) begin
      drain_pending.delete();
    end else begin

      // drain returns
      if (drain_rvalid) begin
        if (drain_pending.size() == 0) begin
          fail("drain_rvalid high with no drain outstanding");
        end else begin
          entry = drain_pending.pop_front();
          if (core_edge != entry.accept + DRAIN_RETURN) begin
            fail($sformatf("drain of word %0d accepted at edge %0d returned at edge %0d", entry.addr, entry.accept,
                           core_edge));
          end
          check_drain(entry, drain_rdata);
          drains_returned++;
          if (drain_log_enable) begin
            returned.addr = entry.addr;
            returned.accept = entry.accept;
            returned.data = drain_rdata;
            drain_log.push_back(returned);
          end
        end
      end
      if (drain_pending.size() > 0 && core_edge >= drain_pending[0].accept + DRAIN_RETURN) begin
        fail($sformatf("drain of word %0d accepted at edge %0d never returned", drain_pending[0].addr,
                       drain_pending[0].accept));
        void'(drain_pending.pop_front());
      end

      // drain accepts
      drain_taken = drain_valid && drain_ready;
      if (drain_taken) begin
        entry.addr = drain_addr;
        entry.accept = core_edge;
        entry.exact = drain_idle && alt_count == 0;
        for (int l = 0; l < LANES; l++) begin
          entry.snapshot[l] = acc[4 * int'(drain_addr) + l];
        end
        drain_pending.push_back(entry);
      end

      // idle and ready rules
      if (drain_idle && !drain_idle_prev) begin
        idle_rise_edge = core_edge;
      end
      if (drain_idle) begin
        recent_spikes.delete();
        if (core_edge <= idle_low_until) begin
          fail($sformatf("drain_idle high %0d edges after a spike accept", core_edge - last_accept_edge));
        end
      end
      if (drain_closed && drain_ready) begin
        fail("drain_ready high during the accumulator clear or a self-test");
      end
      if (drain_closed && drain_idle && bist_state == BIST_NONE) begin
        fail("drain_idle high during the accumulator clear");
      end
      if (enable_known_low && spike_ready) begin
        fail("spike_ready high while ENABLE is 0 or a self-test runs");
      end
      if (bist_expect_low && bist_done && reset_checks) begin
        fail("bist_done high during a self-test, or after a core reset before a self-test ended");
      end
      if (mgmt_pulse && !drain_ready && !drain_closed && bist_state == BIST_NONE) begin
        fail("drain_ready low during a management reset");
      end
      if (bist_done && bist_fail && !fail_expected) begin
        fail("bist_fail high after a self-test of a good design");
      end
      if (bist_done && !bist_fail && fail_expected) begin
        fail($sformatf("bist_fail low after a self-test with bit %0d of port %s stuck at %b in %s", fault_bit,
                       fault_port == 0 ? "A" : "B", fault_value, fault_macro));
      end
      if (bist_start && !bist_start_prev) begin
        bist_armed = 1'b1;
      end
      if (bist_done && !bist_done_prev) begin
        if (!bist_armed) begin
          fail("bist_done rose with no self-test started");
        end
        bist_armed = 1'b0;
      end

      // spike accepts
      spike_taken = spike_valid && spike_ready;
      if (spike_taken) begin
        if (first_accept_edge < 0) begin
          first_accept_edge = core_edge;
        end
        last_accept_edge = core_edge;
        spikes_since_reset++;
        spikes_total++;
        model_spike(spike_data);
        recent_spikes.push_back(spike_data);
      end
    end
    bist_done_prev = bist_done;
    bist_start_prev = bist_start;
    drain_idle_prev = drain_idle;

    if (probe_active) begin
      probe_idle[drain_idle] = 1'b1;
      probe_done[bist_done] = 1'b1;
      probe_fail[bist_fail] = 1'b1;
      probe_ready[drain_ready] = 1'b1;
      if (!drain_closed || bist_state != BIST_NONE || !core_rst_n) begin
        probe_clear = 1'b0;
      end
      if (!core_rst_n) begin
        probe_reset = 1'b1;
      end
    end
  endfunction

  // CORE DRIVER
  // Inputs change and outputs are sampled at the falling edge, away from the edge that the design samples.
  int spike_wait;
  bit spike_wait_loaded;
  int drain_wait;
  bit drain_wait_loaded;
  longint drain_due;
  bit spike_taken;                                // transfer at the edge recorded last
  bit drain_taken;

  function automatic void drive_edge();

    // transfers of the edge before
    if (spike_taken) begin
      void'(spike_fifo.pop_front());
      spike_wait_loaded = 1'b0;
      if (drain_fifo.size() > 0 && drain_fifo[0].after_spike > 0 && drain_due < 0) begin
        drain_due = core_edge - 1 + drain_fifo[0].after_spike;
      end
    end
    if (drain_taken) begin
      void'(drain_fifo.pop_front());
      drain_wait_loaded = 1'b0;
      drain_due = -1;
    end

    // spikes
    if (spike_flush) begin
      spike_fifo.delete();
      spike_wait_loaded = 1'b0;
      spike_flush = 1'b0;
      spike_valid = 1'b0;
      spike_data = noise();
    end else if (spike_valid && !spike_taken) begin
      spike_valid = 1'b1;
    end else if (spike_fifo.size() == 0) begin
      spike_valid = 1'b0;
      spike_data = noise();
    end else begin
      if (!spike_wait_loaded) begin
        spike_wait = spike_fifo[0].idle;
        spike_wait_loaded = 1'b1;
      end
      if (spike_wait > 0) begin
        spike_wait--;
        spike_valid = 1'b0;
        spike_data = noise();
      end else begin
        spike_valid = 1'b1;
        spike_data = spike_fifo[0].data;
      end
    end

    // drains
    if (drain_flush) begin
      drain_fifo.delete();
      drain_wait_loaded = 1'b0;
      drain_due = -1;
      drain_flush = 1'b0;
      drain_valid = 1'b0;
      drain_addr = 10'(noise());
    end else if (drain_valid && !drain_taken) begin
      drain_valid = 1'b1;
    end else if (drain_fifo.size() == 0) begin
      drain_valid = 1'b0;
      drain_addr = 10'(noise());
    end else if (drain_fifo[0].after_spike > 0) begin
      if (drain_due >= 0 && core_edge >= drain_due) begin
        drain_valid = 1'b1;
        drain_addr = drain_fifo[0].addr;
      end else begin
        drain_valid = 1'b0;
        drain_addr = 10'(noise());
      end
    end else begin
      if (!drain_wait_loaded) begin
        drain_wait = drain_fifo[0].idle;
        drain_wait_loaded = 1'b1;
      end
      if (drain_wait > 0) begin
        drain_wait--;
        drain_valid = 1'b0;
        drain_addr = 10'(noise());
      end else begin
        drain_valid = 1'b1;
        drain_addr = drain_fifo[0].addr;
      end
    end
  endfunction

  // At each falling edge the bench drives the inputs of the next edge, then records that edge.
  always @(negedge core_clk) begin
    core_edge++;
    drive_edge();
    monitor_edge();
  end

  // The core reset is asserted without a clock, so the outputs are sampled again just before each rising edge. A
  // ready that fell only at the edge after the pin would let a transfer through at that edge.
  always begin
    @(negedge core_clk);
    #(core_period / 2.0 - 0.1);
    if (reset_checks && !core_rst_n) begin
      if (spike_ready || drain_ready || drain_rvalid || drain_idle || bist_done) begin
        fail($sformatf("core reset low %0.1f ns before an edge but spike_ready %b drain_ready %b drain_rvalid %b drain_idle %b bist_done %b",
                       $realtime - core_fall_time, spike_ready, drain_ready, drain_rvalid, drain_idle, bist_done));
      end
    end
  end

  // MANAGEMENT MONITOR
  bit ack_prev;
  bit req_prev;
  bit error_prev;
  logic [31:0] rdata_prev;
  bit access_hit_by_reset;
  bit reg_prepared;
  realtime ack_rise_time;

  always @(negedge mgmt_clk) begin
    if (mgmt_checks && !mgmt_rst_n) begin
      if (reg_ack || reg_error || reg_rdata != 0) begin
        fail($sformatf("management reset low but reg_ack %b reg_error %b reg_rdata %08h", reg_ack, reg_error,
                       reg_rdata));
      end
    end
    if (mgmt_checks && mgmt_rst_n) begin
      if (reg_ack && !ack_prev && !req_prev) begin
        fail("reg_ack rose with reg_req low");
      end
      if (reg_ack && ack_prev && (reg_error != error_prev || reg_rdata != rdata_prev)) begin
        fail("reg_error or reg_rdata changed while reg_ack was high");
      end
      if (!reg_ack && ack_prev && req_prev && !access_hit_by_reset) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && !ack_prev) begin
        ack_rise_time = $realtime;
      end
      if (reg_ack && !ack_prev && !core_rst_n && $realtime - core_fall_time > 80.0) begin
        fail("reg_ack rose while the core was in reset");
      end
    end
    ack_prev = reg_ack;
    req_prev = reg_req;
    error_prev = reg_error;
    rdata_prev = reg_rdata;
  end

  // REGISTER ACCESS
  function automatic bit is_mapped(input logic [11:0] addr);
    return addr < 12'h100 || (addr >= 12'h400 && addr < 12'h800) || addr == ADDR_CTRL || addr == ADDR_STATUS
           || addr == ADDR_SPIKES;
  endfunction

  function automatic bit is_table(input logic [11:0] addr);
    return addr < 12'h100 || (addr >= 12'h400 && addr < 12'h800);
  endfunction

  function automatic int expected_error(input bit write, input logic [11:0] addr);
    if (!is_mapped(addr)) begin
      return ERROR_YES;
    end
    if (write && (addr == ADDR_STATUS || addr == ADDR_SPIKES)) begin
      return ERROR_YES;
    end
    if (bist_state == BIST_RUNNING && is_table(addr)) begin
      return ERROR_YES;
    end
    if (bist_state != BIST_NONE || core_uncertain) begin
      return ERROR_ANY;
    end
    return ERROR_NO;
  endfunction

  // Raw four-phase access. Aborted is set when a management reset cuts it.
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output bit error,
                            output logic [31:0] rdata, output bit aborted);
    int cycles;
    logic [31:0] junk;
    error = 1'b0;
    rdata = '0;
    aborted = 1'b0;
    if (reg_prepared) begin
      reg_prepared = 1'b0;
    end else begin
      @(negedge mgmt_clk);
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      @(negedge mgmt_clk);
    end
    if (!mgmt_rst_n) begin
      aborted = 1'b1;
      return;
    end
    reg_req = 1'b1;
    access_hit_by_reset = !core_rst_n;
    probe_idle = '{1'b0, 1'b0};
    probe_done = '{1'b0, 1'b0};
    probe_fail = '{1'b0, 1'b0};
    probe_ready = '{1'b0, 1'b0};
    probe_clear = 1'b1;
    probe_reset = 1'b0;
    probe_spikes_low = spikes_since_reset;
    probe_active = 1'b1;
    if (write && addr == ADDR_CTRL && data[0]) begin
      enable_known_low = 1'b0;
    end
    if (write && addr >= 12'h400 && addr < 12'h800 && addr[1:0] == 2'd3) begin
      logic [31:0] words [4];
      words = '{staging[0], staging[1], staging[2], data};
      if (staging_known[0] && staging_known[1] && staging_known[2]) begin
        open_rewrite(int'(addr[9:2]), words);
      end
    end
    cycles = 0;
    while (!aborted && !reg_ack) begin
      @(negedge mgmt_clk);
      cycles++;
      if (!core_rst_n) begin
        access_hit_by_reset = 1'b1;
      end
      if (!mgmt_rst_n) begin
        aborted = 1'b1;
      end else if (cycles > 4000) begin
        fail($sformatf("no reg_ack for the access to %03h", addr));
        finish_bench();
      end
    end
    probe_active = 1'b0;
    if (!aborted) begin
      error = reg_error;
      rdata = reg_rdata;
      accesses_total++;
      access_errors += error ? 1 : 0;
      if ((write || error) && rdata != 0) begin
        fail($sformatf("reg_rdata %08h after a write or an error at %03h", rdata, addr));
      end
    end
    reg_req = 1'b0;
    cycles = 0;
    while (!aborted && reg_ack) begin
      @(negedge mgmt_clk);
      cycles++;
      if (!mgmt_rst_n) begin
        aborted = 1'b1;
      end else if (cycles > 4000) begin
        fail($sformatf("reg_ack stuck after the access to %03h", addr));
        finish_bench();
      end
    end
    access_hit_by_reset = 1'b0;
    junk = noise();
    reg_write = junk[0];
    reg_addr = 12'(noise());
    reg_wdata = noise();
  endtask

  // Drives the request fields now, so that the next access raises reg_req at its first edge.
  task automatic reg_prepared_now(input bit write, input logic [11:0] addr, input logic [31:0] data);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_prepared = 1'b1;
  endtask

  function automatic void check_status(input logic [31:0] value);
    if (value[31:6] != 0) begin
      fail($sformatf("STATUS %08h has unused bits set", value));
    end
    if (ctrl_known && value[0] != ctrl_enable) begin
      fail($sformatf("STATUS.ENABLE %b, CTRL.ENABLE is %b", value[0], ctrl_enable));
    end
    if (probe_ready[1] && !probe_ready[0] && !value[1]) begin
      fail("STATUS.READY low while drain_ready was high");
    end
    if (probe_clear && value[1]) begin
      fail("STATUS.READY high during the accumulator clear");
    end
    if (probe_clear && ctrl_known && value != {31'd0, ctrl_enable}) begin
      fail($sformatf("STATUS %08h during the accumulator clear after a core reset, only ENABLE may be set", value));
    end
    if ((bist_state == BIST_NONE || (probe_done[1] && !probe_done[0])) && value[2]) begin
      fail("STATUS.BIST_RUN high with no self-test running");
    end
    if (bist_state == BIST_RUNNING && !value[2]) begin
      fail("STATUS.BIST_RUN low during a self-test");
    end
    if (probe_done[0] != probe_done[1] && value[3] != probe_done[1]) begin
      fail($sformatf("STATUS.BIST_DONE %b, bist_done %b", value[3], probe_done[1]));
    end
    if (probe_done[1] && !probe_done[0] && probe_fail[0] != probe_fail[1] && value[4] != probe_fail[1]) begin
      fail($sformatf("STATUS.BIST_FAIL %b, bist_fail %b", value[4], probe_fail[1]));
    end
    if (probe_idle[0] != probe_idle[1] && value[5] != probe_idle[1]) begin
      fail($sformatf("STATUS.IDLE %b, drain_idle %b", value[5], probe_idle[1]));
    end
  endfunction

  // One access with its outcome checked against the model, which it then updates.
  task automatic serve_reg_op(input bit write, input logic [11:0] addr, input logic [31:0] data, output bit error,
                        output logic [31:0] rdata);
    int expectation;
    int late;
    bit aborted;
    int p;
    int d;
    int k;
    expectation = expected_error(write, addr);
    reg_access(write, addr, data, error, rdata, aborted);
    late = expected_error(write, addr);
    if (late != expectation) begin
      expectation = (late == ERROR_YES && expectation == ERROR_YES) ? ERROR_YES : ERROR_ANY;
    end
    p = int'(addr[7:0]);
    d = int'(addr[9:2]);
    k = int'(addr[1:0]);
    if (aborted) begin
      if (write && addr < 12'h100) begin
        pop_known[p] = 1'b0;
      end
      if (write && is_table(addr) && addr >= 12'h400) begin
        if (k == 3) begin
          desc_known[d] = 1'b0;
          if (rewrite_open) begin
            close_rewrite(1'b0);
          end
        end else begin
          staging_known[k] = 1'b0;
        end
      end
      if (write && addr == ADDR_CTRL) begin
        ctrl_known = 1'b0;
        enable_known_low = 1'b0;
      end
      return;
    end
    if (expectation == ERROR_YES && !error) begin
      fail($sformatf("%s of %03h did not end with reg_error", write ? "write" : "read", addr));
    end
    if (expectation == ERROR_NO && error) begin
      fail($sformatf("%s of %03h ended with reg_error", write ? "write" : "read", addr));
    end
    if (rewrite_open) begin
      close_rewrite(!error);
    end
    if (error) begin
      return;
    end
    if (write) begin
      if (addr < 12'h100) begin
        pop_table[p] = data;
        pop_known[p] = 1'b1;
      end else if (addr >= 12'h400 && addr < 12'h800) begin
        if (k < 3) begin
          staging[k] = data;
          staging_known[k] = 1'b1;
        end else if (!(staging_known[0] && staging_known[1] && staging_known[2])) begin
          desc_known[d] = 1'b0;
        end
      end else if (addr == ADDR_CTRL) begin
        ctrl_enable = data[0];
        ctrl_known = 1'b1;
        enable_known_low = !data[0];
      end
    end else begin
      if (addr < 12'h100) begin
        if (pop_known[p] && rdata != pop_table[p]) begin
          fail($sformatf("POP[%0d] reads %08h, expected %08h", p, rdata, pop_table[p]));
        end
      end else if (addr >= 12'h400 && addr < 12'h800) begin
        if (desc_known[d] && rdata != desc_table[d][k]) begin
          fail($sformatf("DESC[%0d][%0d] reads %08h, expected %08h", d, k, rdata, desc_table[d][k]));
        end
      end else if (addr == ADDR_CTRL) begin
        if (ctrl_known && rdata != {31'd0, ctrl_enable}) begin
          fail($sformatf("CTRL reads %08h, expected %08h", rdata, {31'd0, ctrl_enable}));
        end
      end else if (addr == ADDR_STATUS) begin
        check_status(rdata);
      end else if (addr == ADDR_SPIKES) begin
        if (!probe_reset && (rdata < 32'(probe_spikes_low) || rdata > 32'(spikes_since_reset))) begin
          fail($sformatf("SPIKES reads %0d, between %0d and %0d accepted", rdata, probe_spikes_low,
                         spikes_since_reset));
        end
      end
    end
  endtask

  // Accesses run in one server process, so that the simulator builds the access code once and not at every call.
  typedef struct {
    bit raw;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  event reg_posted;
  event reg_finished;
  int reg_issued;
  int reg_served;
  bit reg_result_error;
  bit reg_result_aborted;
  logic [31:0] reg_result_data;

  initial begin
    reg_request_t request;
    reg_issued = 0;
    reg_served = 0;
    forever begin
      while (reg_requests.size() == 0) begin
        @(reg_posted);
      end
      request = reg_requests.pop_front();
      reg_result_aborted = 1'b0;
      if (request.raw) begin
        reg_access(request.write, request.addr, request.data, reg_result_error, reg_result_data, reg_result_aborted);
      end else begin
        serve_reg_op(request.write, request.addr, request.data, reg_result_error, reg_result_data);
      end
      reg_served++;
      ->reg_finished;
    end
  end

  task automatic reg_call(input bit raw, input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output bit error, output logic [31:0] rdata, output bit aborted);
    reg_request_t request;
    int ticket;
    request.raw = raw;
    request.write = write;
    request.addr = addr;
    request.data = data;
    ticket = reg_issued;
    reg_issued++;
    reg_requests.push_back(request);
    ->reg_posted;
    while (reg_served <= ticket) begin
      @(reg_finished);
    end
    error = reg_result_error;
    rdata = reg_result_data;
    aborted = reg_result_aborted;
  endtask

  task automatic reg_op(input bit write, input logic [11:0] addr, input logic [31:0] data, output bit error,
                        output logic [31:0] rdata);
    bit aborted;
    reg_call(1'b0, write, addr, data, error, rdata, aborted);
  endtask

  task automatic reg_raw(input bit write, input logic [11:0] addr, input logic [31:0] data, output bit error,
                         output logic [31:0] rdata, output bit aborted);
    reg_call(1'b1, write, addr, data, error, rdata, aborted);
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    bit error;
    logic [31:0] rdata;
    reg_op(1'b1, addr, data, error, rdata);
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    reg_op(1'b0, addr, 32'd0, error, rdata);
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] rdata;
    reg_read_word(addr, rdata);
  endtask

  task automatic write_descriptor(input int descriptor, input logic [31:0] words [4]);
    for (int k = 0; k < 4; k++) begin
      reg_write_word(12'h400 + 12'(4 * descriptor + k), words[k]);
    end
  endtask

  task automatic set_enable(input bit enable);
    reg_write_word(ADDR_CTRL, {31'd0, enable});
  endtask

  // TABLE CONFIGURATION
  logic [31:0] cfg_pop [POPULATIONS];
  bit cfg_pop_used [POPULATIONS];
  logic [31:0] cfg_desc [DESCRIPTORS][4];
  bit cfg_desc_used [DESCRIPTORS];

  function automatic void clear_config();
    for (int p = 0; p < POPULATIONS; p++) begin
      cfg_pop[p] = '0;
      cfg_pop_used[p] = 1'b0;
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      cfg_desc[d] = '{32'd0, 32'd0, 32'd0, 32'd0};
      cfg_desc_used[d] = 1'b0;
    end
  endfunction

  function automatic void set_population(input int population, input int first, input int count);
    cfg_pop[population] = {15'd0, 9'(count), 8'(first)};
    cfg_pop_used[population] = 1'b1;
  endfunction

  function automatic void set_descriptor(input int descriptor, input int base, input int count, input int skip_const,
                                         input int weight_mean, input int weight_spread, input logic [31:0] seed_word);
    cfg_desc[descriptor][0] = {3'd0, 13'(count), 4'd0, 12'(base)};
    cfg_desc[descriptor][1] = {16'(weight_spread), 16'(skip_const)};
    cfg_desc[descriptor][2] = {16'd0, 16'(weight_mean)};
    cfg_desc[descriptor][3] = seed_word;
    cfg_desc_used[descriptor] = 1'b1;
  endfunction

  // Sets the bits that carry no field, which must have no effect.
  function automatic void add_spare_bits(input int descriptor);
    cfg_desc[descriptor][0][15:12] = 4'(noise());
    cfg_desc[descriptor][0][31:29] = 3'(noise());
    cfg_desc[descriptor][2][31:16] = 16'(noise());
  endfunction

  task automatic load_tables();
    for (int p = 0; p < POPULATIONS; p++) begin
      if (cfg_pop_used[p]) begin
        reg_write_word(12'(p), cfg_pop[p]);
      end
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (cfg_desc_used[d]) begin
        write_descriptor(d, cfg_desc[d]);
      end
    end
  endtask

  // CORE TRAFFIC
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic mgmt_cycles(input int count);
    repeat (count) @(negedge mgmt_clk);
  endtask

  task automatic push_spike(input logic [31:0] spike, input int idle);
    spike_item_t item;
    item.data = spike;
    item.idle = idle;
    spike_fifo.push_back(item);
  endtask

  task automatic push_drain(input int addr, input int idle);
    drain_item_t item;
    item.addr = 10'(addr);
    item.idle = idle;
    item.after_spike = 0;
    drain_fifo.push_back(item);
  endtask

  task automatic push_drain_after_spike(input int addr, input int offset);
    drain_item_t item;
    item.addr = 10'(addr);
    item.idle = 0;
    item.after_spike = offset;
    drain_fifo.push_back(item);
  endtask

  function automatic logic [31:0] spike_word(input int population, input int neuron);
    return {8'(population), 8'(noise()), 16'(neuron)};
  endfunction

  // Waits until every queued spike and drain is taken, drain_idle is high and every drain returned.
  task automatic do_wait_quiet(input int limit);
    int cycles;
    int calm;
    cycles = 0;
    calm = 0;
    while (calm < 2) begin
      @(negedge core_clk);
      if ((spikes_held || (spike_fifo.size() == 0 && !spike_valid)) && drain_fifo.size() == 0 && !drain_valid && drain_idle
          && drain_pending.size() == 0 && core_edge > last_accept_edge + 1) begin
        calm++;
      end else begin
        calm = 0;
      end
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no quiet state within %0d cycles (spikes queued %0d, drains queued %0d, drain_idle %b)",
                       limit, spike_fifo.size(), drain_fifo.size(), drain_idle));
        finish_bench();
      end
    end
  endtask

  task automatic do_wait_drains(input int limit);
    int cycles;
    cycles = 0;
    while (drain_fifo.size() != 0 || drain_valid || drain_pending.size() != 0) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("drains not done within %0d cycles", limit));
        finish_bench();
      end
    end
  endtask

  task automatic do_wait_drain_ready(input int limit);
    int cycles;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("drain_ready not high within %0d cycles", limit));
        finish_bench();
      end
    end while (!drain_ready);
  endtask

  // Drains every word and checks that each word's drains add up to its updates.
  task automatic do_sweep_all();
    do_wait_quiet(200000);
    for (int a = 0; a < WORDS; a++) begin
      push_drain(a, 0);
    end
    do_wait_drains(4000);
    check_balance();
  endtask

  task automatic do_sweep_words(input int first, input int last);
    do_wait_quiet(200000);
    for (int a = first; a <= last; a++) begin
      push_drain(a, 0);
    end
    do_wait_drains(4000);
  endtask

  // Core waits run in one server process too, for the same reason.
  localparam int JOB_QUIET = 0;
  localparam int JOB_DRAINS = 1;
  localparam int JOB_READY = 2;
  localparam int JOB_SWEEP_ALL = 3;
  localparam int JOB_SWEEP_WORDS = 4;

  typedef struct {
    int kind;
    int first;
    int last;
  } core_job_t;

  core_job_t core_jobs [$];
  event job_posted;
  event job_finished;
  int jobs_issued;
  int jobs_done;

  initial begin
    core_job_t job;
    jobs_issued = 0;
    jobs_done = 0;
    forever begin
      while (core_jobs.size() == 0) begin
        @(job_posted);
      end
      job = core_jobs.pop_front();
      case (job.kind)
        JOB_QUIET: do_wait_quiet(job.first);
        JOB_DRAINS: do_wait_drains(job.first);
        JOB_READY: do_wait_drain_ready(job.first);
        JOB_SWEEP_ALL: do_sweep_all();
        default: do_sweep_words(job.first, job.last);
      endcase
      jobs_done++;
      ->job_finished;
    end
  end

  task automatic core_job(input int kind, input int first, input int last);
    core_job_t job;
    int ticket;
    job.kind = kind;
    job.first = first;
    job.last = last;
    ticket = jobs_issued;
    jobs_issued++;
    core_jobs.push_back(job);
    ->job_posted;
    while (jobs_done <= ticket) begin
      @(job_finished);
    end
  endtask

  task automatic wait_quiet(input int limit);
    core_job(JOB_QUIET, limit, 0);
  endtask

  task automatic wait_drains(input int limit);
    core_job(JOB_DRAINS, limit, 0);
  endtask

  task automatic wait_drain_ready(input int limit);
    core_job(JOB_READY, limit, 0);
  endtask

  task automatic sweep_all();
    core_job(JOB_SWEEP_ALL, 0, 0);
  endtask

  task automatic sweep_words(input int first, input int last);
    core_job(JOB_SWEEP_WORDS, first, last);
  endtask

  function automatic void check_balance();
    int shown;
    resolve_alternatives();
    shown = 0;
    for (int t = 0; t < TARGETS; t++) begin
      if (drained[t] != acc[t]) begin
        if (shown < 4) begin
          fail($sformatf("target %0d: drains add up to %08h, updates to %08h", t, drained[t], acc[t]));
        end
        shown++;
      end
    end
  endfunction

  // RESETS
  task automatic core_reset_assert();
    @(negedge core_clk);
    #1.1;
    core_reset_now();
  endtask

  task automatic core_reset_now();
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    reset_generation++;
    spike_flush = 1'b1;
    drain_flush = 1'b1;
    clear_accounts();
    spikes_since_reset = 0;
    synapses_since_reset = 0;
    first_accept_edge = -1;
    ctrl_enable = 1'b0;
    ctrl_known = 1'b1;
    enable_known_low = 1'b1;
    drain_closed = 1'b1;
    bist_expect_low = 1'b1;
    bist_state = BIST_NONE;
    idle_low_until = -1;

    // the tables and the staged words are not valid after a core reset
    for (int p = 0; p < POPULATIONS; p++) begin
      pop_known[p] = 1'b0;
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      desc_known[d] = 1'b0;
    end
    staging_known = '{1'b0, 1'b0, 1'b0};
  endtask

  // The pin rises between edges, the internal release follows two edges later.
  task automatic core_reset_release();
    @(negedge core_clk);
    #0.7;
    core_reset_release_now();
  endtask

  // While core_clk is high, core_edge still names the edge just passed, so the release comes one edge later.
  task automatic core_reset_release_now();
    int generation;
    int clear_wait;
    core_rst_n = 1'b1;
    release_edge = core_edge + (core_clk ? 3 : 2);
    clear_wait = int'(release_edge - 2 - core_edge) + CLEAR_EDGES;
    generation = reset_generation;
    fork
      begin
        repeat (clear_wait) @(negedge core_clk);
        if (generation == reset_generation && bist_state == BIST_NONE) begin
          drain_closed = 1'b0;
        end
      end
    join_none
  endtask

  task automatic bring_up();
    clear_config();
    clear_tables();
    for (int p = 0; p < POPULATIONS; p++) begin
      pop_known[p] = 1'b0;
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      desc_known[d] = 1'b0;
    end
    staging_known = '{1'b0, 1'b0, 1'b0};
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    core_reset_assert();
    core_cycles(4);
    reset_checks = 1'b1;
    mgmt_checks = 1'b1;
    core_cycles(6);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    core_reset_release();
    mgmt_cycles(3);
    wait_drain_ready(2000);
  endtask

  // RUN
  initial begin
    core_edge = 0;
    spike_taken = 1'b0;
    drain_taken = 1'b0;
    alt_count = 0;
    rewrite_open = 1'b0;
    staging_known = '{1'b0, 1'b0, 1'b0};
    ctrl_enable = 1'b0;
    ctrl_known = 1'b1;
    enable_known_low = 1'b1;
    drain_closed = 1'b1;
    bist_expect_low = 1'b0;
    bist_state = BIST_NONE;
    idle_low_until = -1;
    first_accept_edge = -1;
    spikes_since_reset = 0;
    synapses_since_reset = 0;
    core_fall_time = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    noise_state = 32'h2545F491 ^ 32'(seed * 7919);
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
    spike_flush = 1'b0;
    spikes_held = 1'b0;
    drain_flush = 1'b0;
    spike_wait = 0;
    spike_wait_loaded = 1'b0;
    drain_wait = 0;
    drain_wait_loaded = 1'b0;
    drain_due = -1;
    drain_log_enable = 1'b0;
    reset_checks = 1'b0;
    reset_generation = 0;
    release_edge = -1;
    mgmt_checks = 1'b0;
    mgmt_pulse = 1'b0;
    probe_active = 1'b0;
    core_uncertain = 1'b0;
    access_hit_by_reset = 1'b0;
    reg_prepared = 1'b0;
    ack_rise_time = 0;
    ack_prev = 1'b0;
    req_prev = 1'b0;
    error_prev = 1'b0;
    rdata_prev = '0;
    bist_done_prev = 1'b0;
    bist_start_prev = 1'b0;
    bist_armed = 1'b0;
    fault_macro = "";
    fault_change = 1'b0;
    fault_planted = 1'b0;
    fail_expected = 1'b0;
    drain_idle_prev = 1'b0;
    idle_rise_edge = -1;
    last_accept_edge = -100;
    min_lane_hits = 1 << 30;
    trace_enable = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hazard": test_hazard();
      "geometry": test_geometry();
      "race": test_race();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "core_reset": test_core_reset();
      "reset_request": test_reset_request();
      "mgmt_reset": test_mgmt_reset();
      "regmap": test_regmap();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

  // WORKLOAD
  task automatic test_workload();
    longint window_end;
    longint window;
    longint figure;
    int cycles;
    bring_up();
    for (int d = 0; d < 16; d++) begin
      set_descriptor(d, (d * 7) % 13, 1024 + 128 * (d % 8), 32 * (d % 5), int'(noise() % 4000) - 2000,
                     int'(noise() % 1024), noise());
    end
    for (int p = 0; p < 8; p++) begin
      set_population(p, 2 * p, 2);
    end
    load_tables();
    set_enable(1'b1);
    core_cycles(4);

    // sustained spikes, no drains until the last write
    first_accept_edge = -1;
    synapses_since_reset = 0;
    min_lane_hits = 1 << 30;
    for (int i = 0; i < 10; i++) begin
      push_spike(spike_word(i % 8, int'(noise())), 0);
    end
    cycles = 0;
    while (spike_fifo.size() != 0 || spike_valid) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 100000) begin
        fail("workload spikes not accepted");
        finish_bench();
      end
    end
    do begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 100000) begin
        fail("drain_idle never rose after the workload");
        finish_bench();
      end
    end while (idle_rise_edge <= last_accept_edge);

    // drain_idle high at an edge means every update read its bank by the edge before
    window_end = idle_rise_edge - 1 + WRITE_AFTER_READ;
    window = window_end - first_accept_edge;
    figure = synapses_since_reset * 1000 / window;
    $display("workload: %0d synapses from edge %0d to the last write by edge %0d, fewest per lane and descriptor %0d",
             synapses_since_reset, first_accept_edge, window_end, min_lane_hits);
    $display("FIGURE synapses_per_kcycle %0d", figure);
    if (min_lane_hits < 128) begin
      fail("bench: a workload descriptor gives fewer than 128 synapses in a lane");
    end
    if (figure < 3800) begin
      fail($sformatf("%0d synapses per 1,000 cycles, 3,800 needed", figure));
    end
    sweep_all();
    reg_check(ADDR_SPIKES);
    reg_check(ADDR_STATUS);
  endtask

  // LATENCY
  task automatic test_latency();
    int first_seen [LANES];
    int latency;
    int offset;
    int calm;
    logic [31:0] value;
    bring_up();
    set_descriptor(1, 0, 4, 0, 1000, 0, noise());
    set_population(1, 1, 1);
    load_tables();
    set_enable(1'b1);
    core_cycles(4);
    first_seen = '{-1, -1, -1, -1};

    // a drain at offset D reads at D + 14 and sees the update only if the update read first
    calm = 0;
    for (offset = 1; offset <= 40 && calm < 3; offset++) begin
      drain_log.delete();
      drain_log_enable = 1'b1;
      push_drain_after_spike(0, offset);
      push_spike(spike_word(1, offset), 0);
      wait_quiet(1000);
      push_drain(0, 0);
      wait_drains(200);
      drain_log_enable = 1'b0;
      if (drain_log.size() != 2 || drain_log[0].accept != last_accept_edge + offset) begin
        fail($sformatf("bench: trial drain not accepted %0d edges after the spike", offset));
        finish_bench();
      end
      for (int l = 0; l < LANES; l++) begin
        value = drain_log[0].data[32 * l +: 32];
        if (value == 32'd1000) begin
          if (first_seen[l] < 0) begin
            first_seen[l] = offset;
          end
        end else if (value == 32'd0) begin
          if (first_seen[l] >= 0) begin
            fail($sformatf("lane %0d: drain at offset %0d misses an update that a drain at offset %0d saw", l, offset,
                           first_seen[l]));
          end
        end else begin
          fail($sformatf("lane %0d: drain at offset %0d returned %08h, neither 0 nor the weight", l, offset, value));
        end
      end
      if (first_seen[0] >= 0 && first_seen[1] >= 0 && first_seen[2] >= 0 && first_seen[3] >= 0) begin
        calm++;
      end
    end
    latency = 1 << 30;
    for (int l = 0; l < LANES; l++) begin
      if (first_seen[l] < 0) begin
        fail($sformatf("lane %0d: no update seen by drains up to offset 40", l));
      end else if (first_seen[l] + DRAIN_READ - 1 + WRITE_AFTER_READ < latency) begin
        latency = first_seen[l] + DRAIN_READ - 1 + WRITE_AFTER_READ;
      end
      $display("lane %0d: first drain to see the update is at offset %0d", l, first_seen[l]);
    end
    if (first_seen[0] == 1 || first_seen[1] == 1 || first_seen[2] == 1 || first_seen[3] == 1) begin
      fail("update seen by the earliest drain, latency below what the bench can measure");
    end
    if (latency < (1 << 30)) begin
      $display("FIGURE spike_to_write_cycles %0d", latency);
      if (latency > 24) begin
        fail($sformatf("first accumulator write %0d edges after the spike accept, 24 allowed", latency));
      end
    end
    sweep_all();
  endtask

  // HAZARDS
  // Each racing drain must return the next run of updates of its word, in the lane's update order.
  function automatic void check_prefixes();
    int consumed [int];
    int start;
    int position;
    int target;
    bit found;
    logic [31:0] sum;
    logic [31:0] value;
    int updates [$];
    foreach (drain_log[i]) begin
      for (int l = 0; l < LANES; l++) begin
        target = 4 * int'(drain_log[i].addr) + l;
        value = drain_log[i].data[32 * l +: 32];
        updates = trace_target.find_index() with (item == target);
        start = consumed.exists(target) ? consumed[target] : 0;
        sum = '0;
        found = 1'b0;
        for (position = start; position <= updates.size() && !found; position++) begin
          if (sum == value) begin
            found = 1'b1;
            consumed[target] = position;
          end else if (position < updates.size()) begin
            sum += trace_weight[updates[position]];
          end
        end
        if (!found) begin
          fail($sformatf("drain of word %0d at edge %0d: lane %0d returned %08h, not the next run of its updates",
                         drain_log[i].addr, drain_log[i].accept, l, value));
        end
      end
    end
  endfunction

  task automatic test_hazard();
    int skid_pops [19] = '{8'h01, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFE, 8'hFD, 8'hFB, 8'hF7, 8'hEF, 8'hDF, 8'hBF,
                           8'h7F, 8'hFF, 8'h00, 8'h81, 8'h42, 8'h24, 8'h18};
    logic [31:0] spike;
    logic [31:0] first_words [int];
    bring_up();

    // population 2 walks descriptors 16 to 27 over words 3 to 7 and 261, with weights 1 to 2048
    set_descriptor(16, 20, 4, 0, 1, 0, noise());
    set_descriptor(17, 24, 4, 0, 2, 0, noise());
    set_descriptor(18, 20, 4, 0, 4, 0, noise());
    set_descriptor(19, 20, 4, 0, 8, 0, noise());
    set_descriptor(20, 24, 4, 0, 16, 0, noise());
    set_descriptor(21, 12, 12, 0, 32, 0, noise());
    set_descriptor(22, 20, 12, 0, 64, 0, noise());
    set_descriptor(23, 21, 1, 0, 128, 0, noise());
    set_descriptor(24, 1044, 4, 0, 256, 0, noise());
    set_descriptor(25, 20, 4, 0, 512, 0, noise());
    set_descriptor(26, 20, 4, 16'hFFFF, 1024, 0, noise());
    set_descriptor(27, 20, 4, 0, 2048, 0, noise());
    set_population(2, 16, 12);

    // population 3 hits words w, x and w, population 4 word w alone
    set_descriptor(40, 20, 4, 0, 1, 0, noise());
    set_descriptor(41, 24, 4, 0, 2, 0, noise());
    set_descriptor(42, 20, 4, 0, 4, 0, noise());
    set_population(3, 40, 3);
    set_descriptor(43, 20, 4, 0, 100, 0, noise());
    set_population(4, 43, 1);

    // population 5 on targets 3000 to 3599, population 6 fills the queues below target 1200
    set_descriptor(50, 3000, 200, 16'h0180, -200, 16'h0400, noise());
    set_descriptor(51, 3001, 599, 16'h0040, 1234, 16'h2000, noise());
    set_descriptor(52, 3100, 300, 0, 7, 16'hFFFF, noise());
    set_population(5, 50, 3);
    set_descriptor(53, 0, 1200, 16'h0060, 300, 16'h0100, noise());
    set_descriptor(54, 7, 1100, 16'h0030, -300, 16'h0200, noise());
    set_population(6, 53, 2);

    // populations 7 and 8 read words 5, 5, 5, 4 and 5, 4 at consecutive edges, words 5 and 4 sharing row 1
    set_descriptor(28, 20, 4, 0, 1, 0, noise());
    set_descriptor(29, 20, 4, 0, 2, 0, noise());
    set_descriptor(30, 20, 4, 0, 4, 0, noise());
    set_descriptor(31, 16, 4, 0, 8, 0, noise());
    set_population(7, 28, 4);
    set_descriptor(32, 20, 4, 0, 16, 0, noise());
    set_descriptor(33, 16, 4, 0, 32, 0, noise());
    set_population(8, 32, 2);

    // populations 9 and 10 update words 5 and 7, the same row and bank position in the two bank pairs
    set_descriptor(34, 20, 4, 0, 1, 0, noise());
    set_descriptor(35, 28, 4, 0, 2, 0, noise());
    set_descriptor(36, 20, 4, 0, 4, 0, noise());
    set_population(9, 34, 3);
    set_descriptor(37, 28, 4, 0, 8, 0, noise());
    set_descriptor(38, 20, 4, 0, 16, 0, noise());
    set_population(10, 37, 2);

    // populations for the skid register, every bit of the field both set and clear
    foreach (skid_pops[i]) begin
      set_descriptor(60 + 2 * i, 37 * i, 300, 16'h0100, 11 + i, 16'h0040, noise());
      set_descriptor(61 + 2 * i, 4000 - 50 * i, 500, 16'h0200, -7 - i, 16'h0100, noise());
      set_population(skid_pops[i], 60 + 2 * i, 2);
    end
    load_tables();
    set_enable(1'b1);
    core_cycles(4);

    // back-to-back updates of one word
    push_spike(spike_word(3, 1), 0);
    push_spike(spike_word(2, 2), 0);
    push_spike(spike_word(4, 3), 0);
    push_spike(spike_word(4, 4), 0);
    push_spike(spike_word(4, 5), 0);
    push_spike(spike_word(3, 6), 0);
    push_spike(spike_word(2, 7), 0);
    sweep_all();

    // drains at every offset across the updates of population 2
    for (int offset = 1; offset <= 56; offset++) begin
      trace_enable = 1'b1;
      trace_target.delete();
      trace_weight.delete();
      drain_log.delete();
      drain_log_enable = 1'b1;
      push_drain_after_spike(5, offset);
      push_drain(6, 0);
      push_drain(5, 0);
      push_drain(261, 0);
      push_spike(spike_word(offset % 2 == 0 ? 2 : 3, offset), 0);
      wait_quiet(2000);
      for (int a = 3; a <= 7; a++) begin
        push_drain(a, 0);
      end
      push_drain(261, 0);
      wait_drains(200);
      drain_log_enable = 1'b0;
      trace_enable = 1'b0;
      if (drain_log[0].accept != last_accept_edge + offset) begin
        fail($sformatf("bench: racing drain not accepted %0d edges after the spike", offset));
      end
      check_prefixes();
      check_balance();
    end

    // a drain of word 5 or 4 at every offset across the updates of populations 7 and 8
    race_word_drains(30, 5, 4, 7, 8);

    // a drain of word 7 or 5 at every offset across the updates of populations 9 and 10
    race_word_drains(24, 7, 5, 9, 10);

    // back-to-back spikes, so that every population passes through the skid register
    for (int round = 0; round < 2; round++) begin
      foreach (skid_pops[i]) begin
        push_spike(spike_word(skid_pops[(i * 7 + round) % $size(skid_pops)], int'(noise())), 0);
      end
    end
    sweep_all();

    // the same spike alone and behind a filled queue
    spike = spike_word(5, 16'h5A5A);
    push_spike(spike, 0);
    drain_log.delete();
    drain_log_enable = 1'b1;
    sweep_words(750, 899);
    drain_log_enable = 1'b0;
    foreach (drain_log[i]) begin
      for (int l = 0; l < LANES; l++) begin
        first_words[4 * int'(drain_log[i].addr) + l] = drain_log[i].data[32 * l +: 32];
      end
    end
    for (int round = 0; round < 3; round++) begin
      for (int f = 0; f < 2 * round + 1; f++) begin
        push_spike(spike_word(6, f + 10 * round), 0);
      end
      push_spike(spike, 0);
      if (round == 2) begin
        push_spike(spike, 0);
      end
      push_spike(spike_word(6, 99), 0);
      drain_log.delete();
      drain_log_enable = 1'b1;
      sweep_words(750, 899);
      drain_log_enable = 1'b0;
      foreach (drain_log[i]) begin
        for (int l = 0; l < LANES; l++) begin
          if (drain_log[i].data[32 * l +: 32] != (round == 2 ? 32'd2 : 32'd1) * first_words[4 * int'(drain_log[i].addr) + l]) begin
            fail($sformatf("round %0d: word %0d lane %0d differs from the spike sent alone", round, drain_log[i].addr, l));
          end
        end
      end
      sweep_words(0, 300);
    end
    sweep_all();
  endtask

  // GEOMETRY
  localparam string SKIP_CASE_FILE = "tests/cases/skip_zero_keys.hex";

  logic [55:0] skip_cases [256];                  // step, leading zeros, lane, stream key

  function automatic int leading_zeros(input logic [31:0] value);
    for (int b = 31; b >= 0; b--) begin
      if (value[b]) begin
        return 31 - b;
      end
    end
    return 32;
  endfunction

  // Inverts the key mix, so a descriptor of this spike gets the wanted stream key.
  function automatic logic [31:0] seed_for_key(input logic [31:0] key, input logic [7:0] population,
                                               input logic [7:0] descriptor, input logic [15:0] neuron);
    logic [31:0] source;
    source = {population, descriptor, neuron};
    return rotl(key ^ source, 21) - source;
  endfunction

  // Scales the skip so that the case's step lands near word 500 of its lane, then ends the range on that
  // word or just before it.
  function automatic void set_skip_case(input int descriptor, input logic [55:0] entry, input bit past_end,
                                        input logic [7:0] population, input logic [15:0] neuron, input int mean);
    int step;
    int lane;
    int skip_const;
    int hit;
    int next;
    logic [31:0] key;
    logic [31:0] u0;
    logic [31:0] u1;
    step = int'(entry[55:48]);
    lane = int'(entry[39:32]);
    key = entry[31:0];
    arx(key, 32'(step), 32'(lane), u0, u1);
    if (leading_zeros(u0) != int'(entry[47:40])) begin
      fail($sformatf("bench: key %08h gives u0 %08h at step %0d in lane %0d, not %0d leading zeros", key, u0,
                     step, lane, entry[47:40]));
    end
    skip_const = 500 * 65536 / int'(neglog(u0));
    if (skip_const > 16'hFFFF) begin
      skip_const = 16'hFFFF;
    end
    next = 0;
    for (int s = 0; s <= step; s++) begin
      arx(key, 32'(s), 32'(lane), u0, u1);
      hit = next + int'(gap(u0, 16'(skip_const)));
      next = hit + 1;
    end
    if (hit >= WORDS) begin
      fail($sformatf("bench: case of key %08h hits word %0d", key, hit));
    end
    set_descriptor(descriptor, 0, 4 * hit + lane + (past_end ? 0 : 1), skip_const, mean, 0,
                   seed_for_key(key, population, 8'(descriptor), neuron));
  endfunction

  // A drain of the first word for the first two offsets in four, else of
  // the second, races the updates of the two populations in turn.
  task automatic race_word_drains(input int offsets, input int first_word, input int second_word,
                                  input int even_population, input int odd_population);
    for (int offset = 1; offset <= offsets; offset++) begin
      trace_enable = 1'b1;
      trace_target.delete();
      trace_weight.delete();
      drain_log.delete();
      drain_log_enable = 1'b1;
      push_drain_after_spike(offset % 4 < 2 ? first_word : second_word, offset);
      push_drain(second_word, 0);
      push_drain(first_word, 0);
      push_spike(spike_word(offset % 2 == 0 ? even_population : odd_population, offset), 0);
      wait_quiet(2000);
      for (int a = 3; a <= 7; a++) begin
        push_drain(a, 0);
      end
      wait_drains(200);
      drain_log_enable = 1'b0;
      trace_enable = 1'b0;
      if (drain_log[0].accept != last_accept_edge + offset) begin
        fail($sformatf("bench: racing drain not accepted %0d edges after the spike", offset));
      end
      check_prefixes();
      check_balance();
    end
  endtask

  task automatic test_geometry();
    longint lone_edges [2];
    int geo_base [32] = '{0, 1, 2, 3, 1, 2, 3, 1, 2, 3, 5, 6, 7, 4093, 4094, 4095,
                          4095, 4092, 4000, 2047, 1023, 0, 100, 4095, 0, 1, 3, 2, 4090, 9, 4088, 11};
    int geo_count [32] = '{1, 1, 1, 1, 2, 2, 2, 3, 3, 3, 8, 9, 13, 100, 8191, 1,
                           8191, 4, 200, 2, 1, 0, 0, 0, 8191, 4096, 8190, 4094, 6, 5, 8, 4085};
    int geo_skip [32] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16'h0080, 16'h0100, 0, 16'h07FF, 0,
                          16'h0040, 0, 16'h0200, 0, 0, 0, 0, 0, 16'h4000, 16'hFFFF, 16'h0800, 16'h1000,
                          0, 0, 16'h0010, 16'h2000};
    int weight_mean [8] = '{32767, -32768, 0, -1, 100, -5000, 32767, -32768};
    int weight_spread [8] = '{65535, 65535, 65535, 1, 128, 3000, 0, 0};
    int range_base [20] = '{4088, 4088, 4088, 4088, 4088, 4088, 4093, 4094, 4095, 4095, 4095, 4092, 1, 3, 4000,
                            3000, 4080, 4064, 4090, 2};
    int range_count [20] = '{9, 10, 11, 12, 13, 16, 4, 6, 2, 3, 5, 7, 4096, 4097, 99, 1100, 20, 36, 4010, 4096};
    int range_skip [20] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 16'h0100, 16'h0040, 0, 0, 16'h0080};
    int g;
    int w;
    int cases;
    bring_up();
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (d < 64 || d >= 250) begin
        g = d % 32;
        w = (3 * d + d / 32) % 8;
        set_descriptor(d, geo_base[g], geo_count[g], geo_skip[g], weight_mean[w], weight_spread[w], noise());
        add_spare_bits(d);
      end
    end
    for (int i = 0; i < 20; i++) begin
      set_descriptor(230 + i, range_base[i], range_count[i], range_skip[i], 100 + 13 * i, 0, noise());
    end
    for (int p = 0; p < 16; p++) begin
      set_population(p, 4 * p, 4);
    end
    set_population(16, 5, 0);
    set_population(17, 250, 10);
    set_population(18, 63, 1);
    set_population(19, 230, 20);
    for (int i = 0; i < 6; i++) begin
      set_descriptor(200 + i, 512 * i + 3, 1024, 16'h0080 + 16'h0040 * i, 50 - 9 * i, 16'h0100, noise());
      set_population(21 + i, 205 - i, i + 2);
    end
    set_descriptor(206, 77, 0, 0, 5, 0, noise());
    set_descriptor(207, 2, 1, 0, 6, 0, noise());
    set_population(27, 205, 3);
    for (int p = 0; p < 28; p++) begin
      cfg_pop[p][31:17] = 15'(noise());
    end
    load_tables();
    set_enable(1'b1);
    core_cycles(4);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 20; p++) begin
        push_spike(spike_word(p, round == 0 ? 0 : 16'hFFFF), pick(4));
        push_spike(spike_word(p, int'(noise())), pick(4));
      end
      sweep_all();
    end

    // long walks followed by an empty range or a single target, each spike into empty queues
    for (int p = 21; p < 28; p++) begin
      push_spike(spike_word(p, int'(noise())), 0);
      wait_quiet(20000);
    end
    sweep_all();

    // first gaps of every leading-zero count, hit on the last word of the range and then just past it
    for (int i = 0; i < $size(skip_cases); i++) begin
      skip_cases[i] = '1;
    end
    $readmemh(SKIP_CASE_FILE, skip_cases);
    cases = 0;
    while (cases < 160 && skip_cases[cases] !== '1) begin
      cases++;
    end
    if (cases < 100) begin
      fail($sformatf("bench: %0d cases read from %s", cases, SKIP_CASE_FILE));
    end
    set_population(20, 64, cases);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < cases; i++) begin
        set_skip_case(64 + i, skip_cases[i], round == 1, 20, 16'h5A5A, 1 + 3 * i);
        write_descriptor(64 + i, cfg_desc[64 + i]);
      end
      reg_write_word(12'd20, cfg_pop[20]);
      push_spike(spike_word(20, 16'h5A5A), 0);
      sweep_all();
    end

    // once the short walks end, the last slot issues alone, one step a cycle
    lone_walk_edges(20, lone_edges[0]);
    lone_walk_edges(60, lone_edges[1]);
    if (lone_edges[1] - lone_edges[0] != 40) begin
      fail($sformatf("a lone walk of 60 words a lane ends %0d edges after one of 20, 40 expected",
                     lone_edges[1] - lone_edges[0]));
    end
    reg_check(ADDR_SPIKES);
  endtask

  // Six descriptors fill every queue slot. Five walk 8 words a lane, and the
  // sixth walks the given number of words a lane and ends alone.
  task automatic lone_walk_edges(input int words, output longint edges);
    int cycles;
    for (int i = 0; i < 5; i++) begin
      set_descriptor(240 + i, 2048 + 32 * i, 32, 0, 3 + i, 0, noise());
    end
    set_descriptor(245, 0, 4 * words, 0, 11, 0, noise());
    set_population(30, 240, 6);
    for (int i = 240; i < 246; i++) begin
      write_descriptor(i, cfg_desc[i]);
    end
    reg_write_word(12'd30, cfg_pop[30]);
    wait_quiet(20000);
    push_spike(spike_word(30, 16'h0F0F), 0);
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 20000) begin
        fail("drain_idle never rose after the lone walk");
        finish_bench();
      end
    end while (spike_fifo.size() != 0 || spike_valid || idle_rise_edge <= last_accept_edge);
    edges = idle_rise_edge - last_accept_edge;
    $display("lone walk of %0d words a lane: drain_idle rose %0d edges after the accept", words, edges);
    sweep_all();
  endtask

  // RACES AND REWRITES
  task automatic drain_traffic(input int count, input int max_idle, input int hot_words);
    int addr;
    for (int i = 0; i < count; i++) begin
      addr = (pick(10) < 7) ? pick(hot_words) : pick(WORDS);
      push_drain(addr, pick(max_idle + 1));
      if (pick(8) == 0) begin
        push_drain(addr, 0);
      end
    end
  endtask

  task automatic read_back_tables(input int populations, input int descriptors);
    for (int p = 0; p < populations; p++) begin
      reg_check(12'(p));
    end
    for (int d = 0; d < descriptors; d++) begin
      for (int k = 0; k < 4; k++) begin
        reg_check(12'h400 + 12'(4 * d + k));
      end
    end
  endtask

  task automatic rewrite_descriptor(input int descriptor, input int base, input int count, input int skip_const,
                                    input int weight_mean, input int weight_spread);
    logic [31:0] words [4];
    words[0] = {3'd0, 13'(count), 4'd0, 12'(base)};
    words[1] = {16'(weight_spread), 16'(skip_const)};
    words[2] = {16'(noise()), 16'(weight_mean)};
    words[3] = noise();
    write_descriptor(descriptor, words);
  endtask

  task automatic test_race();
    int order [$];
    bring_up();
    set_descriptor(0, 0, 2048, 16'h0100, 500, 16'h0200, noise());
    set_descriptor(1, 2, 1000, 16'h0080, -800, 16'h0100, noise());
    set_descriptor(2, 1001, 3000, 16'h0400, 77, 16'h1000, noise());
    set_population(0, 0, 3);
    set_descriptor(3, 3, 500, 0, -3, 16'h0010, noise());
    set_population(1, 3, 1);
    set_descriptor(9, 100, 300, 16'h0040, 1500, 16'h0050, noise());
    set_descriptor(10, 0, 1000, 16'h0040, 300, 16'h0100, noise());
    set_descriptor(11, 512, 512, 0, 900, 16'h0000, noise());
    set_descriptor(12, 1, 4000, 16'h0400, -50, 16'h0800, noise());
    set_descriptor(60, 4000, 96, 0, 1, 0, noise());
    set_population(2, 9, 2);
    set_population(3, 11, 1);
    set_population(4, 12, 1);
    load_tables();
    set_enable(1'b1);
    core_cycles(4);
    for (int i = 0; i < 6; i++) begin
      order.push_back(0);
    end
    for (int i = 0; i < 7; i++) begin
      order.push_back(1);
    end
    for (int i = 0; i < 2; i++) begin
      order.push_back(2);
      order.push_back(3);
      order.push_back(4);
    end
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = pick(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    // three heavy spikes fill the queues, so the fetches of populations 2 and 3 wait across the first rewrite
    order.push_front(3);
    order.push_front(2);
    order.push_front(0);
    order.push_front(0);
    order.push_front(0);
    foreach (order[i]) begin
      push_spike(spike_word(order[i], int'(noise())), i < 5 ? 0 : pick(41));
    end
    drain_traffic(400, 12, 256);

    // register traffic and rewrites while the core is busy
    mgmt_cycles(4);
    rewrite_descriptor(10, 2048, 1000, 16'h0020, -700, 16'h0300);
    read_back_tables(5, 13);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPIKES);
    rewrite_descriptor(11, 3584, 512, 16'h0080, 1100, 16'h0040);
    set_enable(1'b0);
    mgmt_cycles(40);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    set_enable(1'b1);
    rewrite_descriptor(12, 2, 3999, 16'h0300, 60, 16'h0900);
    reg_write_word(12'h400 + 12'(4 * 60 + 0), noise());
    reg_write_word(12'h400 + 12'(4 * 60 + 2), noise());
    for (int k = 0; k < 4; k++) begin
      reg_check(12'h400 + 12'(4 * 60 + k));
      reg_check(12'h400 + 12'(4 * 12 + k));
    end
    reg_check(ADDR_STATUS);
    sweep_all();

    // exact drains after the rewrites
    for (int i = 0; i < 9; i++) begin
      push_spike(spike_word(i % 5, int'(noise())), pick(30));
    end
    sweep_all();
    reg_check(ADDR_SPIKES);
  endtask

  // SELF-TEST
  task automatic wait_bist_done(input int limit, output longint done_edge);
    int cycles;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("bist_done not high within %0d cycles", limit));
        finish_bench();
      end
    end while (!bist_done);
    done_edge = core_edge;
  endtask

  // Raises bist_start and tracks what the ports must show until the test ends.
  task automatic start_bist(output longint start_edge);
    @(negedge core_clk);
    bist_start = 1'b1;
    start_edge = core_edge + 1;
    bist_state = BIST_MAYBE;
    ctrl_known = 1'b0;
    fork
      begin
        repeat (CLOSE_EDGES) @(negedge core_clk);
        enable_known_low = 1'b1;
        drain_closed = 1'b1;
        bist_expect_low = 1'b1;
        fail_expected = fault_planted;
        repeat (DRAIN_RETURN + 4) @(negedge core_clk);
        if (drain_pending.size() != 0) begin
          fail("drains outstanding after the ports closed for the self-test");
        end
        clear_accounts();
      end
    join_none
  endtask

  task automatic finish_bist();
    bist_expect_low = 1'b0;
    bist_state = BIST_NONE;
    drain_closed = 1'b0;
    ctrl_enable = 1'b0;
    ctrl_known = 1'b1;

    // March C- ends on zeros
    for (int p = 0; p < POPULATIONS; p++) begin
      pop_table[p] = '0;
      pop_known[p] = 1'b1;
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      desc_table[d] = '{32'd0, 32'd0, 32'd0, 32'd0};
      desc_known[d] = 1'b1;
    end
  endtask

  // March C- takes ten operations a row, one a cycle, and the pass over port B follows the pass over port A.
  task automatic check_bist_length(input longint start_edge, input longint done_edge, input bit from_idle);
    if (done_edge - start_edge < 2 * 10 * 256) begin
      fail($sformatf("self-test took %0d cycles, too few for March C- over port A and then port B",
                     done_edge - start_edge));
    end
    if (from_idle && done_edge - start_edge > 6500) begin
      fail($sformatf("self-test took %0d cycles, about 5,200 expected", done_edge - start_edge));
    end
  endtask

  // Words 0 to 2 are staged once, so each descriptor costs one write.
  task automatic fill_tables();
    for (int p = 0; p < POPULATIONS; p++) begin
      reg_write_word(12'(p), noise() | 32'h8000_0001);
    end
    for (int k = 0; k < 3; k++) begin
      reg_write_word(12'h400 + 12'(k), noise() | 32'h0001_8000);
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      reg_write_word(12'h400 + 12'(4 * d + 3), noise() | 32'h0100_0000);
    end
  endtask

  task automatic test_bist();
    longint start_edge;
    longint done_edge;
    longint accept_edge;
    int returned_before;
    int refused;
    int word;
    bit error;
    bit aborted;
    logic [31:0] rdata;
    bring_up();
    set_descriptor(0, 0, 1024, 16'h0100, 400, 16'h0300, noise());
    set_descriptor(1, 5, 700, 16'h0080, -90, 16'h0100, noise());
    set_descriptor(2, 2000, 400, 0, 12, 16'h0020, noise());
    set_population(0, 0, 2);
    set_population(1, 2, 1);
    fill_tables();
    load_tables();
    set_enable(1'b1);
    core_cycles(4);

    // self-test in mid-traffic, with a spike and a drain left waiting
    push_spike(spike_word(1, 1), 0);
    sweep_words(490, 600);
    for (int i = 0; i < 6; i++) begin
      push_spike(spike_word(i % 2, int'(noise())), pick(10));
    end
    drain_traffic(60, 4, 300);
    core_cycles(150);
    start_bist(start_edge);
    core_cycles(4);
    bist_start = 1'b0;
    for (int i = 0; i < 4; i++) begin
      push_spike(spike_word(1, 100 + i), 0);
    end
    core_cycles(40);
    push_drain(500, 0);
    core_cycles(2500);
    bist_state = BIST_RUNNING;
    reg_check(12'h005);
    reg_write_word(12'h404, noise());
    reg_check(12'h407);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_SPIKES);
    bist_state = BIST_MAYBE;
    wait_bist_done(30000, done_edge);
    $display("self-test in traffic: started at edge %0d, done at edge %0d", start_edge, done_edge);
    check_bist_length(start_edge, done_edge, 1'b0);
    finish_bist();
    staging_known = '{1'b0, 1'b0, 1'b0};

    // tables and accumulators read zero, and the ports stay closed until the tables are loaded again
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    read_back_tables(POPULATIONS, 0);
    for (int d = 0; d < DESCRIPTORS; d++) begin
      reg_check(12'h400 + 12'(4 * d + d % 4));
      reg_check(12'h400 + 12'(4 * d + (d + 2) % 4));
    end
    spikes_held = 1'b1;
    sweep_all();
    spikes_held = 1'b0;
    load_tables();
    set_enable(1'b1);
    for (int i = 0; i < 6; i++) begin
      push_spike(spike_word(i % 2, int'(noise())), pick(10));
    end
    drain_traffic(40, 6, 300);
    sweep_all();
    reg_check(ADDR_SPIKES);

    // self-test from idle, with accesses refused until bist_done and a second rising edge that is ignored
    start_bist(start_edge);
    core_cycles(2 * CLOSE_EDGES);
    refused = 0;
    fork
      begin
        wait_bist_done(30000, done_edge);
        finish_bist();
      end
      while (!bist_done) begin
        if (refused == 60) begin
          bist_start = 1'b0;
          core_cycles(2);
          bist_start = 1'b1;
        end
        reg_raw(1'b0, refused % 2 == 0 ? 12'(pick(POPULATIONS)) : 12'h400 + 12'(pick(4 * DESCRIPTORS)), 32'd0,
                error, rdata, aborted);
        if (!error && !probe_done[1]) begin
          fail("table read executed during the self-test");
        end
        refused++;
      end
    join
    $display("self-test from idle: %0d cycles, %0d table reads refused", done_edge - start_edge, refused);
    check_bist_length(start_edge, done_edge, 1'b1);
    for (int i = 0; i < 200; i++) begin
      @(negedge core_clk);
      if (!bist_done) begin
        fail("bist_done fell with bist_start held high");
      end
    end
    bist_start = 1'b0;
    reg_check(ADDR_STATUS);
    reg_check(12'd0);
    reg_check(12'd1);
    for (int k = 0; k < 12; k++) begin
      reg_check(12'h400 + 12'(k));
    end
    load_tables();
    set_enable(1'b1);
    for (int i = 0; i < 4; i++) begin
      push_spike(spike_word(i % 2, int'(noise())), pick(10));
    end
    sweep_all();

    // self-tests started a few edges after a drain was accepted, before the drain reads its bank
    for (int offset = 0; offset < DRAIN_READ; offset += 4) begin
      push_spike(spike_word(0, int'(noise())), 0);
      wait_quiet(20000);
      word = pick(256);
      for (int i = 0; i < 256 && acc[4 * word] == drained[4 * word]; i++) begin
        word = (word + 1) % 256;
      end
      returned_before = drains_returned;
      push_drain(word, 0);
      while (drain_pending.size() == 0) begin
        @(negedge core_clk);
      end
      accept_edge = drain_pending[0].accept;
      core_cycles(offset);
      start_bist(start_edge);
      core_cycles(CLOSE_EDGES + DRAIN_RETURN + 8);
      if (drains_returned != returned_before + 1) begin
        fail($sformatf("drain accepted %0d edges before bist_start rose did not return", start_edge - accept_edge));
      end
      wait_bist_done(30000, done_edge);
      check_bist_length(start_edge, done_edge, 1'b1);
      finish_bist();
      bist_start = 1'b0;
      load_tables();
      set_enable(1'b1);
    end
    sweep_all();
  endtask

  // SELF-TEST WITH A FAILING MEMORY
  task automatic plant_fault(input string macro, input int port, input int index, input bit value);
    fault_macro = macro;
    fault_port = port;
    fault_bit = index;
    fault_value = value;
    fault_hits = 0;
    fault_change = !fault_change;
    core_cycles(1);
    if (fault_hits != 1) begin
      fail($sformatf("bit %0d of port %s in %s planted in %0d places, 1 expected", index, port == 0 ? "A" : "B",
                     macro, fault_hits));
    end
    fault_planted = 1'b1;
  endtask

  task automatic clear_fault();
    fault_macro = "";
    fault_change = !fault_change;
    fault_planted = 1'b0;
    core_cycles(1);
  endtask

  // A whole self-test from idle with one read data bit stuck, then the fault is taken out again.
  task automatic faulty_bist(input string macro, input int port, input int index, input bit value);
    longint start_edge;
    longint done_edge;
    logic [31:0] status;
    plant_fault(macro, port, index, value);
    start_bist(start_edge);
    core_cycles(4);
    bist_start = 1'b0;
    wait_bist_done(30000, done_edge);
    $display("self-test with bit %0d of port %s stuck at %b in %s: %0d cycles, bist_fail %b", index,
             port == 0 ? "A" : "B", value, macro, done_edge - start_edge, bist_fail);
    check_bist_length(start_edge, done_edge, 1'b1);
    if (bist_fail !== 1'b1) begin
      fail($sformatf("bist_fail %b with bist_done high after a self-test with a stuck bit in %s", bist_fail, macro));
    end
    finish_bist();

    // What a failed test leaves in the tables is not defined.
    for (int p = 0; p < POPULATIONS; p++) begin
      pop_known[p] = 1'b0;
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      desc_known[d] = 1'b0;
    end
    reg_read_word(ADDR_STATUS, status);
    if (status[4:2] != 3'b110) begin
      fail($sformatf("STATUS %08h after a self-test with a stuck bit in %s, BIST_FAIL and BIST_DONE expected and no BIST_RUN",
                     status, macro));
    end
    reg_check(ADDR_CTRL);
    clear_fault();
  endtask

  task automatic test_bist_fault();
    longint start_edge;
    longint done_edge;
    bring_up();
    set_descriptor(0, 0, 1024, 16'h0100, 400, 16'h0300, noise());
    set_descriptor(1, 5, 700, 16'h0080, -90, 16'h0100, noise());
    set_population(0, 0, 2);
    set_population(1, 1, 1);
    load_tables();
    set_enable(1'b1);
    for (int i = 0; i < 4; i++) begin
      push_spike(spike_word(i % 2, int'(noise())), pick(10));
    end
    sweep_all();

    // lane banks, one fault seen through port A and one through port B only
    faulty_bist("u_lane0.u_accumulate.g_pair[1].u_pair.g_bank[1].u_sram.u_macro", 0, 0, 1'b1);
    faulty_bist("u_lane0.u_accumulate.g_pair[0].u_pair.g_bank[0].u_sram.u_macro", 1, 31, 1'b0);

    // tables
    faulty_bist("u_fetch.u_pop_table.u_macro", 0, 9, 1'b0);
    faulty_bist("u_fetch.u_desc_high.u_macro", 0, 63, 1'b1);

    // the good memories pass the next test, which leaves the tables at zero
    start_bist(start_edge);
    core_cycles(4);
    bist_start = 1'b0;
    wait_bist_done(30000, done_edge);
    check_bist_length(start_edge, done_edge, 1'b1);
    finish_bist();
    reg_check(ADDR_STATUS);
    read_back_tables(8, 4);
    spikes_held = 1'b1;
    sweep_all();
    spikes_held = 1'b0;
    load_tables();
    set_enable(1'b1);
    for (int i = 0; i < 4; i++) begin
      push_spike(spike_word(i % 2, int'(noise())), pick(10));
    end
    sweep_all();
    reg_check(ADDR_SPIKES);
  endtask

  // CORE RESET
  task automatic core_traffic(input int spikes, input int populations, input int drains);
    for (int i = 0; i < spikes; i++) begin
      push_spike(spike_word(pick(populations), int'(noise())), pick(12));
    end
    drain_traffic(drains, 4, 512);
  endtask

  task automatic reload_and_run(input int populations);
    wait_drain_ready(2000);
    load_tables();
    set_enable(1'b1);
    core_traffic(6, populations, 40);
    sweep_all();
    reg_check(ADDR_SPIKES);
  endtask

  task automatic test_core_reset();
    int spikes_before;
    bit error;
    bit aborted;
    logic [31:0] rdata;
    realtime release_time;
    longint start_edge;
    longint done_edge;
    bring_up();
    set_descriptor(0, 0, 2048, 16'h0080, 250, 16'h0400, noise());
    set_descriptor(1, 3, 1500, 16'h0040, -120, 16'h0100, noise());
    set_descriptor(2, 1000, 100, 0, 9, 0, noise());
    set_descriptor(4, 0, 32, 0, 1000, 16'h0100, noise());
    set_descriptor(5, 1, 31, 0, -77, 16'h0400, noise());
    set_population(0, 0, 2);
    set_population(1, 2, 1);
    set_population(12, 4, 2);
    for (int p = 9; p <= 11; p++) begin
      set_population(p, 2, 1);
      cfg_pop[p][31:17] = 15'(noise());
    end
    load_tables();
    set_enable(1'b1);
    core_traffic(6, 2, 80);
    core_cycles(300);

    // a write cut by a core reset, a spike and a drain waiting across the reset
    fork
      begin
        reg_raw(1'b1, 12'd9, 32'h0000_0105, error, rdata, aborted);
      end
      begin
        wait (reg_req === 1'b1);
        #2.0;
        core_reset_now();
        core_cycles(2);
        push_spike(spike_word(1, 16'h0BAD), 0);
        core_cycles(20);
        core_reset_release();
        release_time = $realtime;
        push_drain(7, 0);
      end
    join
    if (aborted || !error) begin
      fail("write cut by a core reset did not end with reg_error");
    end
    if (ack_rise_time < release_time) begin
      fail("reg_ack of the cut write rose before the core reset was released");
    end
    core_uncertain = 1'b1;
    reg_check(ADDR_STATUS);
    core_uncertain = 1'b0;
    reg_check(ADDR_STATUS);
    reg_check(12'd9);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_SPIKES);
    wait_drain_ready(2000);
    core_cycles(60);
    reload_and_run(2);

    // a request raised while the core is in reset
    core_traffic(6, 2, 60);
    core_cycles(200);
    core_reset_assert();
    core_cycles(3);
    fork
      begin
        reg_raw(1'b1, 12'd10, 32'h0000_0100, error, rdata, aborted);
      end
      begin
        core_cycles(40);
        core_reset_release();
        release_time = $realtime;
      end
    join
    if (aborted || !error) begin
      fail("request raised during a core reset did not end with reg_error");
    end
    if (ack_rise_time < release_time) begin
      fail("reg_ack rose before the core reset was released");
    end
    reg_check(12'd10);
    reload_and_run(2);

    // an access in the first management cycle after the release, to CTRL so that either outcome can be read back
    core_traffic(4, 2, 30);
    core_cycles(100);
    core_reset_assert();
    core_cycles(10);
    reg_write = 1'b1;
    reg_addr = ADDR_CTRL;
    reg_wdata = 32'h0000_0001;
    reg_prepared = 1'b1;
    core_reset_release();
    core_uncertain = 1'b1;
    reg_op(1'b1, ADDR_CTRL, 32'h0000_0001, error, rdata);
    core_uncertain = 1'b0;
    $display("NOTE write in the first cycle after the core release %s", error ? "ended with reg_error" : "was executed");
    reg_check(ADDR_CTRL);
    reload_and_run(2);

    // reset after a self-test, with spikes, drains and a write of CTRL in flight
    start_bist(start_edge);
    core_cycles(4);
    bist_start = 1'b0;
    wait_bist_done(30000, done_edge);
    finish_bist();
    load_tables();
    set_enable(1'b1);
    for (int i = 0; i < 6; i++) begin
      push_spike(spike_word(i % 2, int'(noise())), pick(4));
    end
    for (int i = 0; i < 400; i++) begin
      push_drain(pick(WORDS), 0);
    end
    core_cycles(80);

    // The spike and the drain are offered before the release and held, so both meet its first edge.
    fork
      begin
        reg_raw(1'b1, ADDR_CTRL, 32'h0000_0001, error, rdata, aborted);
      end
      begin
        wait (reg_req === 1'b1);
        #25.0;
        if (reg_ack || drain_pending.size() == 0 || spikes_since_reset == 0 || drain_idle || !bist_done) begin
          fail("bench: the core reset meets no write, drain and spike in flight after a self-test");
        end
        core_reset_now();
        drain_log.delete();
        drain_log_enable = 1'b1;
        core_cycles(2);
        push_spike(spike_word(1, 16'h0CAB), 0);
        push_drain(9, 0);
        core_cycles(30);
        core_reset_release();
        release_time = $realtime;
      end
    join
    if (aborted || !error) begin
      fail("write of CTRL cut by a core reset did not end with reg_error");
    end
    if (ack_rise_time < release_time) begin
      fail("reg_ack of the cut write of CTRL rose before the core reset was released");
    end
    core_uncertain = 1'b1;
    reg_check(ADDR_STATUS);
    core_uncertain = 1'b0;
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_SPIKES);
    wait_drains(2000);
    drain_log_enable = 1'b0;
    if (drain_log.size() != 1 || drain_log[0].addr != 10'd9 || drain_log[0].data != '0) begin
      fail("drain offered across the core release did not return word 9 cleared");
    end else begin
      $display("NOTE drain offered from the first edge after the core release accepted %0d edges after it",
               drain_log[0].accept - release_edge);
    end
    load_tables();
    set_enable(1'b1);
    sweep_all();
    reg_check(ADDR_SPIKES);

    // resets among dense updates of words 0 to 7, drained from the first cycle of drain_ready
    for (int phase = 0; phase < 8; phase++) begin
      spikes_before = spikes_since_reset;
      for (int i = 0; i < 6; i++) begin
        push_spike(spike_word(12, int'(noise())), 0);
      end
      while (spikes_since_reset == spikes_before) begin
        core_cycles(1);
      end
      core_cycles(18 + 5 * phase);
      #(0.9 * phase);
      core_reset_now();
      core_cycles(3);
      core_reset_release();
      for (int a = 0; a < (phase % 4 == 0 ? WORDS : 8); a++) begin
        push_drain(phase % 4 == 0 ? a : (a + 1020) % WORDS, 0);
      end
      wait_drains(5000);
      sweep_words(0, 7);
      check_balance();
      load_tables();
      set_enable(1'b1);
    end
    sweep_all();
  endtask

  // REQUESTS AGAINST THE CORE RELEASE
  // Requests are raised 0.3 ns after a mgmt_clk edge, as a manager drives them, so the block first samples each a
  // whole period later. Each request before the pin has a period from 20 to 25 ns, a lead of 0.1 to 6 ns on the
  // pin, and a time from the pin to the next core_clk edge, which one stretched mgmt_clk cycle before the request
  // sets.
  task automatic reset_request_cycle(input int index, input real period, input real offset, input real edge_lead);
    bit error;
    bit aborted;
    bit late;
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] kept;
    logic [11:0] addr;
    real phase;
    real lead;
    int kind;
    int polls;
    kind = index % 3;
    late = edge_lead < 0.0;
    @(negedge mgmt_clk);
    mgmt_half = period / 2.0;

    // the word the request aims at, given a known value first
    value = noise();
    kept = 32'd0;
    addr = ADDR_CTRL;
    if (kind == 0) begin
      value = 32'h0000_0001;
    end else begin
      addr = kind == 1 ? 12'(96 + index % 8) : 12'h400 + 12'(4 * (40 + index % 4) + 3);
      kept = noise();
      reg_write_word(addr, kept);
    end

    if (!late) begin
      // reg_req rises 0.1 to 6 ns before the core reset pin
      @(posedge mgmt_clk);
      #0.3;
      reg_prepared_now(1'b1, addr, value);
      core_reset_assert();
      core_cycles(1 + (index * 7) % 10);
      @(posedge mgmt_clk);
      phase = $realtime + period + 0.3 + offset - core_period / 2.0;
      phase = phase - core_period * $floor(phase / core_period);
      lead = core_period - phase;
      mgmt_stretch = lead - edge_lead;
      if (mgmt_stretch < 0.0) begin
        mgmt_stretch += core_period;
      end
      @(posedge mgmt_clk);
      #0.3;
      fork
        begin
          reg_raw(1'b1, addr, value, error, rdata, aborted);
        end
        begin
          #(offset);
          core_reset_release_now();
        end
      join
      if (aborted || !error) begin
        fail($sformatf("write of %03h raised %0.2f ns before the core reset pin, %0.2f ns before a core_clk edge, period %0.1f ns, was executed",
                       addr, offset, edge_lead, period));
      end
      enable_known_low = 1'b1;
    end else begin
      // reg_req first sampled at the fourth mgmt_clk edge after the pin
      core_reset_assert();
      core_cycles(3 + index % 10);
      @(posedge mgmt_clk);
      #(offset);
      core_reset_release_now();
      repeat (2) @(posedge mgmt_clk);
      #0.3;
      reg_prepared_now(1'b1, addr, value);
      @(posedge mgmt_clk);
      #0.3;
      reg_raw(1'b1, addr, value, error, rdata, aborted);
      if (aborted || error) begin
        fail($sformatf("write of %03h first sampled at the fourth mgmt_clk edge after the core reset pin ended with reg_error",
                       addr));
      end
      kept = value;
      if (kind == 0) begin
        ctrl_enable = 1'b1;
        enable_known_low = 1'b0;
      end
    end

    // READY, then CTRL and the word
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.READY did not rise after the core reset");
        finish_bench();
      end
    end while (!status[1]);
    reg_check(ADDR_CTRL);
    if (kind == 0) begin
      set_enable(1'b0);
    end else begin
      reg_read_word(addr, rdata);
      if (rdata != kept) begin
        fail($sformatf("%03h reads %08h after the core reset, expected %08h", addr, rdata, kept));
      end
    end
  endtask

  task automatic test_reset_request();
    bring_up();
    set_descriptor(0, 0, 64, 16'h0100, 300, 16'h0200, noise());
    set_population(0, 0, 1);
    load_tables();

    // every period against every lead, the pin at spread phases of core_clk
    for (int i = 0; i < 36; i++) begin
      reset_request_cycle(i, 20.0 + real'(i % 6), 0.1 + 5.9 * real'(i / 6) / 5.0, 0.1 + 7.3 * real'((i * 7) % 36) / 35.0);
    end

    // the latest request against the earliest sample
    for (int i = 0; i < 6; i++) begin
      reset_request_cycle(i, 25.0 - real'(i % 2), 0.1, 0.1 + 0.3 * real'(i));
    end

    // requests first sampled at the fourth edge after the pin, which are executed
    for (int i = 0; i < 6; i++) begin
      reset_request_cycle(i, 20.0 + real'(i), 0.1 + real'(i), -1.0);
    end
    @(negedge mgmt_clk);
    mgmt_half = 10.0;
  endtask

  // MANAGEMENT RESET
  task automatic mgmt_reset_pulse(input int cycles, input bit raise_request);
    int returned_before;
    int accepted_before;
    returned_before = drains_returned;
    accepted_before = spikes_total;
    mgmt_rst_n = 1'b0;
    mgmt_pulse = 1'b1;
    reg_req = 1'b0;
    // A manager keeps reg_req low in its own reset. The request is raised here anyway, and dropped before the
    // release, to show that the block ignores it.
    if (raise_request) begin
      mgmt_cycles(4);
      reg_write = 1'b1;
      reg_addr = ADDR_CTRL;
      reg_wdata = 32'd0;
      @(negedge mgmt_clk);
      reg_req = 1'b1;
      mgmt_cycles(cycles - 12);
      reg_req = 1'b0;
      mgmt_cycles(6);
    end else begin
      mgmt_cycles(cycles);
    end
    @(negedge mgmt_clk);
    #2.0;
    if (drains_returned == returned_before) begin
      fail("no drain returned while the management reset was low");
    end
    if (spikes_total == accepted_before) begin
      fail("no spike accepted while the management reset was low");
    end
    mgmt_rst_n = 1'b1;
    @(negedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_pulse = 1'b0;
  endtask

  task automatic test_mgmt_reset();
    bit error;
    bit aborted;
    logic [31:0] rdata;
    logic [31:0] old_value;
    bring_up();
    set_descriptor(0, 0, 2048, 16'h0100, 321, 16'h0300, noise());
    set_descriptor(1, 3, 600, 0, -45, 16'h0040, noise());
    set_descriptor(2, 64, 16, 0, 17, 16'h0010, noise());
    set_population(0, 0, 1);
    set_population(1, 1, 1);
    set_population(2, 2, 1);
    for (int p = 20; p <= 23; p++) begin
      set_population(p, 1, 1);
    end
    load_tables();
    set_enable(1'b1);

    // a few long walks, then short ones that keep the spike port busy through every reset below
    core_traffic(4, 2, 0);
    for (int i = 0; i < 400; i++) begin
      push_spike(spike_word(i % 40 == 0 ? 1 : 2, int'(noise())), pick(4));
    end
    drain_traffic(600, 2, 512);
    mgmt_cycles(20);

    // reset before the acknowledge of a read, then an access in the first cycle after the release
    fork
      begin
        reg_raw(1'b0, 12'd0, 32'd0, error, rdata, aborted);
      end
      begin
        wait (reg_req === 1'b1);
        #25.0;
        mgmt_reset_pulse(40, 1'b0);
      end
    join
    if (!aborted) begin
      fail("bench: read finished before the management reset");
    end
    reg_prepared_now(1'b0, 12'd0, 32'd0);
    reg_check(12'd0);
    reg_check(ADDR_CTRL);

    // reset while reg_ack is high, so the write has been executed
    @(negedge mgmt_clk);
    reg_write = 1'b1;
    reg_addr = 12'd20;
    reg_wdata = 32'h0000_0177;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    do begin
      @(negedge mgmt_clk);
    end while (!reg_ack);
    #4.0;
    mgmt_reset_pulse(40, 1'b0);
    pop_table[20] = 32'h0000_0177;
    reg_prepared_now(1'b1, ADDR_CTRL, 32'd1);
    reg_write_word(ADDR_CTRL, 32'd1);
    reg_check(12'd20);

    // reset just after the request rose, the write may or may not be executed
    old_value = pop_table[21];
    fork
      begin
        reg_raw(1'b1, 12'd21, 32'h0000_0162, error, rdata, aborted);
      end
      begin
        wait (reg_req === 1'b1);
        #3.0;
        mgmt_reset_pulse(40, 1'b0);
      end
    join
    reg_raw(1'b0, 12'd21, 32'd0, error, rdata, aborted);
    if (error || aborted || (rdata != old_value && rdata != 32'h0000_0162)) begin
      fail($sformatf("POP[21] reads %08h after a write cut by a management reset", rdata));
    end
    $display("NOTE write cut by a management reset %s", rdata == old_value ? "was not executed" : "was executed");
    pop_table[21] = rdata;

    // reset with no access, then reads in the first cycle after the release
    mgmt_reset_pulse(30, 1'b0);
    reg_prepared_now(1'b0, ADDR_SPIKES, 32'd0);
    reg_check(ADDR_SPIKES);
    reg_check(ADDR_STATUS);

    // a write of 0 to CTRL raised and dropped inside a reset is ignored
    mgmt_reset_pulse(30, 1'b1);
    reg_prepared_now(1'b0, ADDR_CTRL, 32'd0);
    reg_check(ADDR_CTRL);
    sweep_all();
    reg_check(ADDR_SPIKES);
  endtask

  // REGISTER MAP
  task automatic test_regmap();
    logic [11:0] unmapped [$];
    logic [11:0] addr;
    logic [31:0] words [4];
    bring_up();
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPIKES);
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_SPIKES, 32'h1234_5678);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_SPIKES);

    // every table word
    for (int p = 0; p < POPULATIONS; p++) begin
      reg_write_word(12'(p), noise());
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      for (int k = 0; k < 4; k++) begin
        words[k] = noise();
      end
      write_descriptor(d, words);
    end
    read_back_tables(POPULATIONS, DESCRIPTORS);

    // unmapped addresses, with words staged for descriptor 70 across them
    unmapped = '{12'h100, 12'h101, 12'h1FF, 12'h200, 12'h2AB, 12'h3FF, 12'h803, 12'h804, 12'h807, 12'h808,
                 12'h810, 12'h880, 12'h900, 12'h901, 12'h902, 12'hA00, 12'hC00, 12'hC01, 12'hC02, 12'hC03,
                 12'hE03, 12'hFFF};
    for (int i = 0; i < 6; i++) begin
      do begin
        addr = 12'(noise());
      end while (is_mapped(addr));
      unmapped.push_back(addr);
    end
    for (int k = 0; k < 3; k++) begin
      reg_write_word(12'h400 + 12'(4 * 70 + k), noise());
    end
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], noise() | 32'd1);
      reg_check(unmapped[i]);
    end
    reg_write_word(12'h400 + 12'(4 * 70 + 3), noise());
    reg_check(ADDR_CTRL);
    read_back_tables(POPULATIONS, DESCRIPTORS);

    // staged words are not read back, are shared by every descriptor and stay staged after a commit
    for (int k = 0; k < 3; k++) begin
      reg_write_word(12'h400 + 12'(4 * 7 + k), noise());
      reg_check(12'h400 + 12'(4 * 7 + k));
    end
    reg_write_word(12'h400 + 12'(4 * 9 + 3), noise());
    reg_write_word(12'h400 + 12'(4 * 20 + 0), noise());
    reg_write_word(12'h400 + 12'(4 * 30 + 1), noise());
    reg_write_word(12'h400 + 12'(4 * 40 + 2), noise());
    reg_write_word(12'h400 + 12'(4 * 50 + 3), noise());
    reg_write_word(12'h400 + 12'(4 * 60 + 1), noise());
    reg_write_word(12'h400 + 12'(4 * 60 + 3), noise());
    for (int k = 0; k < 4; k++) begin
      reg_check(12'h400 + 12'(4 * 7 + k));
      reg_check(12'h400 + 12'(4 * 9 + k));
      reg_check(12'h400 + 12'(4 * 20 + k));
      reg_check(12'h400 + 12'(4 * 30 + k));
      reg_check(12'h400 + 12'(4 * 40 + k));
      reg_check(12'h400 + 12'(4 * 50 + k));
      reg_check(12'h400 + 12'(4 * 60 + k));
    end

    // spikes over the random tables, counts clipped at 256 and wrapping indices
    reg_write_word(12'd200, {15'(noise()), 9'h1FF, 8'h80});
    reg_write_word(12'd202, {15'(noise()), 9'h0FF, 8'h01});
    reg_write_word(ADDR_CTRL, 32'd1);
    push_spike(spike_word(200, 16'h1357), 0);
    push_spike(spike_word(202, 16'h2468), 0);
    sweep_all();
    reg_check(ADDR_SPIKES);
    reg_check(ADDR_STATUS);
  endtask

  // RANDOM MIX
  task automatic random_register_op();
    logic [11:0] addr;
    case (pick(9))
      0: reg_check(12'(pick(21)));
      1: reg_check(12'h400 + 12'(pick(256)));
      2: reg_check(ADDR_STATUS);
      3: reg_check(ADDR_SPIKES);
      4: begin
        do begin
          addr = 12'(noise());
        end while (is_mapped(addr));
        reg_write_word(addr, noise());
      end
      5: reg_write_word(pick(2) == 0 ? ADDR_STATUS : ADDR_SPIKES, noise());
      6: rewrite_descriptor(100 + pick(10), pick(4096), pick(3000), 16'h0100 + pick(16'h0800), int'(noise()),
                            int'(noise()));
      7: begin
        set_enable(1'b0);
        mgmt_cycles(pick(30));
        set_enable(1'b1);
      end
      default: reg_check(ADDR_CTRL);
    endcase
  endtask

  task automatic test_random();
    int size_class;
    int count;
    int skip_const;
    bring_up();
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (d < 64 || d >= 254 || (d >= 100 && d < 110)) begin
        size_class = pick(10);
        count = size_class < 5 ? pick(65) : (size_class < 9 ? pick(1501) : pick(8192));
        skip_const = count < 65 ? pick(16'h0401) : (size_class < 9 ? 16'h0040 + pick(16'h07C1) : 16'h0400 + pick(16'hFC00));
        set_descriptor(d, pick(4096), count, skip_const, int'(noise()), pick(2) == 0 ? pick(16'h0400) : int'(noise()),
                       noise());
        add_spare_bits(d);
      end
    end
    for (int p = 0; p < 20; p++) begin
      set_population(p, pick(56), pick(10) == 0 ? 0 : 1 + pick(6));
      cfg_pop[p][31:17] = 15'(noise());
    end
    set_population(20, 254, 4);
    load_tables();
    set_enable(1'b1);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 30; i++) begin
        push_spike(spike_word(pick(21), int'(noise())), round == 0 ? pick(25) : (pick(4) == 0 ? pick(10) : 0));
      end
      drain_traffic(150, 15, WORDS);
      repeat (16) begin
        random_register_op();
      end
      sweep_all();
    end
    reg_check(ADDR_SPIKES);
  endtask

endmodule
