// Stream key round and field packing of one descriptor for the lane bus.
module pcg_key_mix
  import pcg_pkg::*;
(
  input  logic [127:0]          descriptor,
  input  logic [31:0]           source,     // {population, descriptor, neuron}
  output logic [DESC_BUS_W-1:0] bus_word
);

  logic [31:0] seed;
  logic [31:0] sum;
  logic [31:0] stream_key;

  // KEY ROUND
  assign seed = descriptor[127:96];
  assign sum = seed + source;
  assign stream_key = {sum[20:0], sum[31:21]} ^ source;

  // BUS FIELDS
  assign bus_word[DESC_BASE_LSB +: 12] = descriptor[11:0];
  assign bus_word[DESC_COUNT_LSB +: 13] = descriptor[28:16];
  assign bus_word[DESC_SKIP_LSB +: 16] = descriptor[47:32];
  assign bus_word[DESC_MEAN_LSB +: 16] = descriptor[79:64];
  assign bus_word[DESC_SPREAD_LSB +: 16] = descriptor[63:48];
  assign bus_word[DESC_KEY_LSB +: 32] = stream_key;

endmodule
