// Reference model of the synapse function, written from the interface arithmetic.
package pcg_model_pkg;

  localparam int TARGETS = 4096;
  localparam int LANES = 4;
  localparam int POPULATIONS = 256;
  localparam int DESCRIPTORS = 256;

  localparam int ROTATIONS [8] = '{13, 15, 26, 6, 17, 29, 16, 24};
  localparam int LOG_TABLE [16] = '{170, 155, 140, 127, 114, 102, 90, 79, 68, 58, 48, 39, 30, 21, 12, 4};

  // TABLES
  logic [31:0] pop_table [POPULATIONS];
  logic [31:0] desc_table [DESCRIPTORS][4];

  // ACCUMULATORS
  logic [31:0] acc [TARGETS];                     // every update of every accepted spike, by target
  int lane_hits [LANES];                          // synapses of the last walk, per lane

  // UPDATE TRACE
  bit trace_enable;
  int trace_target [$];
  logic [31:0] trace_weight [$];

  function automatic void clear_model();
    for (int t = 0; t < TARGETS; t++) begin
      acc[t] = '0;
    end
    trace_target.delete();
    trace_weight.delete();
  endfunction

  function automatic void clear_tables();
    for (int p = 0; p < POPULATIONS; p++) begin
      pop_table[p] = '0;
    end
    for (int d = 0; d < DESCRIPTORS; d++) begin
      for (int k = 0; k < 4; k++) begin
        desc_table[d][k] = '0;
      end
    end
  endfunction

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // KEY MIX
  function automatic logic [31:0] stream_key(input logic [31:0] seed, input logic [7:0] population,
                                             input logic [7:0] descriptor, input logic [15:0] neuron);
    logic [31:0] source;
    source = {population, descriptor, neuron};
    return rotl(seed + source, 11) ^ source;
  endfunction

  // RANDOM WORDS
  function automatic void arx(input logic [31:0] key, input logic [31:0] step, input logic [31:0] lane,
                              output logic [31:0] u0, output logic [31:0] u1);
    logic [31:0] k [3];
    logic [31:0] x0;
    logic [31:0] x1;
    int j;
    k[0] = key;
    k[1] = rotl(key, 16);
    k[2] = k[0] ^ k[1] ^ 32'h1BD11BDA;
    x0 = step + k[0];
    x1 = lane + k[1];
    for (int r = 0; r < 13; r++) begin
      x0 = x0 + x1;
      x1 = rotl(x1, ROTATIONS[r % 8]) ^ x0;
      if (r == 3 || r == 7 || r == 11) begin
        j = (r + 1) / 4;
        x0 = x0 + k[j % 3];
        x1 = x1 + k[(j + 1) % 3] + 32'(j);
      end
    end
    u0 = x0;
    u1 = x1;
  endfunction

  // SKIP
  function automatic int unsigned neglog(input logic [31:0] u0);
    int zeros;
    logic [31:0] normal;
    zeros = 32;
    for (int b = 31; b >= 0; b--) begin
      if (u0[b] && zeros == 32) begin
        zeros = 31 - b;
      end
    end
    normal = (zeros == 32) ? 32'd0 : (u0 << zeros);
    return 177 * zeros + LOG_TABLE[normal[30:27]];
  endfunction

  function automatic int unsigned gap(input logic [31:0] u0, input logic [15:0] skip_const);
    longint unsigned product;
    product = longint'(neglog(u0)) * longint'(skip_const);
    return int'(product >> 16);
  endfunction

  // WEIGHT
  function automatic logic [31:0] weight(input logic [31:0] u1, input logic [15:0] weight_mean,
                                         input logic [15:0] weight_spread);
    int sum;
    longint product;
    longint value;
    sum = int'(u1[7:0]) + int'(u1[15:8]) + int'(u1[23:16]) + int'(u1[31:24]);
    product = longint'(sum - 510) * longint'(weight_spread);
    value = longint'($signed(weight_mean)) + (product >>> 7);
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return 32'(value);
  endfunction

  // WALK
  // Adds (or with negate set, subtracts) the synapses of one descriptor fetch into sums.
  function automatic int walk(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2,
                              input logic [31:0] word3, input logic [7:0] population,
                              input logic [7:0] descriptor, input logic [15:0] neuron, input bit negate,
                              ref logic [31:0] sums [TARGETS]);
    int base;
    int count;
    int stop;
    int first_word;
    int end_word;
    int next;
    int hit;
    int target;
    int total;
    logic [31:0] key;
    logic [31:0] u0;
    logic [31:0] u1;
    logic [31:0] value;
    base = int'(word0[11:0]);
    count = int'(word0[28:16]);
    stop = (base + count > TARGETS) ? TARGETS : base + count;
    key = stream_key(word3, population, descriptor, neuron);
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_hits[l] = 0;
      first_word = (base + (((l - base) % 4 + 4) % 4) - l) / 4;
      end_word = (stop > l) ? (stop - l + 3) / 4 : 0;
      next = first_word;
      for (int s = 0; next < end_word; s++) begin
        arx(key, 32'(s), 32'(l), u0, u1);
        hit = next + int'(gap(u0, word1[15:0]));
        if (hit >= end_word) begin
          break;
        end
        target = 4 * hit + l;
        value = weight(u1, word2[15:0], word1[31:16]);
        sums[target] = negate ? sums[target] - value : sums[target] + value;
        if (trace_enable && !negate) begin
          trace_target.push_back(target);
          trace_weight.push_back(value);
        end
        lane_hits[l]++;
        total++;
        next = hit + 1;
      end
    end
    return total;
  endfunction

  // SPIKE
  function automatic logic [7:0] spike_first(input logic [31:0] spike);
    return pop_table[spike[31:24]][7:0];
  endfunction

  function automatic int spike_count(input logic [31:0] spike);
    int count;
    count = int'(pop_table[spike[31:24]][16:8]);
    return (count > 256) ? 256 : count;
  endfunction

  function automatic int descriptor_walk(input logic [31:0] spike, input logic [7:0] descriptor,
                                         input logic [31:0] words [4], input bit negate,
                                         ref logic [31:0] sums [TARGETS]);
    return walk(words[0], words[1], words[2], words[3], spike[31:24], descriptor, spike[15:0], negate, sums);
  endfunction

endpackage
