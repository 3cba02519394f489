// Threefry 2x32 rounds after the first key injection, eight stages.
module pcg_arx
  import pcg_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic                         in_drain,
  input  logic [SLOT_BITS-1:0]         in_slot,
  input  logic [WORD_BITS-1:0]         in_addr,
  input  logic [31:0]                  in_x0,
  input  logic [31:0]                  in_x1,

  input  logic [QUEUE_DEPTH-1:0][31:0] slot_key,

  output logic                         out_valid,
  output logic                         out_drain,
  output logic [SLOT_BITS-1:0]         out_slot,
  output logic [WORD_BITS-1:0]         out_addr,
  output logic [31:0]                  out_u0,
  output logic [31:0]                  out_u1
);

  localparam logic [31:0] PARITY = 32'h1BD11BDA;

  // Pairs are kept as {x0, x1}. Index 0 is the issue register, index s the
  // register behind stage s.
  logic [8:0]           valid;
  logic [8:0]           drain;
  logic [SLOT_BITS-1:0] slot [9];
  logic [WORD_BITS-1:0] addr [9];
  logic [63:0]          state [9];
  logic [63:0]          mixed [1:8];
  logic [8:1]           stage_clk;

  // INJECTION WORDS
  logic [31:0]          first_key;
  logic [31:0]          second_key;
  logic [31:0]          third_key;
  logic [63:0]          first_injection_next;
  logic [63:0]          first_injection;
  logic [63:0]          second_injection_next;
  logic [63:0]          second_injection;
  logic [63:0]          third_injection_next;
  logic [63:0]          third_injection;

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    rotl = (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] pair, input int amount);
    logic [31:0] x0;
    x0 = pair[63:32] + pair[31:0];
    mix = {x0, rotl(pair[31:0], amount) ^ x0};
  endfunction

  function automatic logic [63:0] inject(input logic [63:0] pair, input logic [63:0] words);
    inject = {pair[63:32] + words[63:32], pair[31:0] + words[31:0]};
  endfunction

  // An injection followed by a round. The words are the sum of both
  // injection words and the x1 word, so that x0 takes a three-input add
  // instead of two adds in a row.
  function automatic logic [63:0] inject_mix(input logic [63:0] pair, input logic [63:0] words, input int amount);
    logic [31:0] x0;
    logic [31:0] x1;
    x0 = pair[63:32] + pair[31:0] + words[63:32];
    x1 = pair[31:0] + words[31:0];
    inject_mix = {x0, rotl(x1, amount) ^ x0};
  endfunction

  function automatic logic [31:0] key_one(input logic [31:0] key);
    key_one = rotl(key, 16);
  endfunction

  function automatic logic [31:0] key_two(input logic [31:0] key);
    key_two = key ^ rotl(key, 16) ^ PARITY;
  endfunction

  assign valid[0] = in_valid;
  assign drain[0] = in_drain;
  assign slot[0] = in_slot;
  assign addr[0] = in_addr;
  assign state[0] = {in_x0, in_x1};

  // KEY SCHEDULE
  // Injection words are formed from the slot's key one stage ahead and
  // registered, so no stage has a slot select in front of its adders. The
  // first and third injections are merged into the round that follows them.
  assign first_key = slot_key[slot[1]];
  assign second_key = slot_key[slot[3]];
  assign third_key = slot_key[slot[6]];
  assign first_injection_next = {key_one(first_key) + key_two(first_key) + 32'd1, key_two(first_key) + 32'd1};
  assign second_injection_next = {key_two(second_key), second_key + 32'd2};
  assign third_injection_next = {third_key + key_one(third_key) + 32'd3, key_one(third_key) + 32'd3};

  always_ff @(posedge stage_clk[2]) begin
    first_injection <= first_injection_next;
  end

  always_ff @(posedge stage_clk[4]) begin
    second_injection <= second_injection_next;
  end

  always_ff @(posedge stage_clk[7]) begin
    third_injection <= third_injection_next;
  end

  // ROUNDS
  assign mixed[1] = mix(mix(state[0], 13), 15);
  assign mixed[2] = mix(mix(state[1], 26), 6);
  assign mixed[3] = inject_mix(state[2], first_injection, 17);
  assign mixed[4] = mix(mix(state[3], 29), 16);
  assign mixed[5] = inject(mix(state[4], 24), second_injection);
  assign mixed[6] = mix(mix(state[5], 13), 15);
  assign mixed[7] = mix(mix(state[6], 26), 6);
  assign mixed[8] = inject_mix(state[7], third_injection, 17);

  // STAGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[8:1] <= '0;
    end else begin
      valid[8:1] <= valid[7:0];
    end
  end

  for (genvar stage = 1; stage <= 8; stage++) begin : g_stage
    pcg_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    logic                 drain_q;
    logic [SLOT_BITS-1:0] slot_q;
    logic [WORD_BITS-1:0] addr_q;
    logic [63:0]          state_q;

    always_ff @(posedge stage_clk[stage]) begin
      drain_q <= drain[stage-1];
      slot_q <= slot[stage-1];
      addr_q <= addr[stage-1];
      state_q <= mixed[stage];
    end

    assign drain[stage] = drain_q;
    assign slot[stage] = slot_q;
    assign addr[stage] = addr_q;
    assign state[stage] = state_q;
  end

  assign out_valid = valid[8];
  assign out_drain = drain[8];
  assign out_slot = slot[8];
  assign out_addr = addr[8];
  assign out_u0 = state[8][63:32];
  assign out_u1 = state[8][31:0];

endmodule
