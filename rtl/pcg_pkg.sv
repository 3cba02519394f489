// Shared sizes and field positions of the connectivity generator.
package pcg_pkg;

  // SIZING
  localparam int QUEUE_DEPTH = 6;                 // descriptor slots per lane, 4 to 16
  localparam int LANES = 4;
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;             // chains 0 to 2 on core_clk, chain 3 on mgmt_clk
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // LANE WORDS
  localparam int WORD_BITS = 10;                  // lane word address, target index >> 2
  localparam int ROW_BITS = 8;
  localparam int TARGETS = 4096;

  // DESCRIPTOR BUS
  localparam int DESC_BASE_LSB = 0;               // target_base, 12 bits
  localparam int DESC_COUNT_LSB = 12;             // target_count, 13 bits
  localparam int DESC_SKIP_LSB = 25;              // skip_const, 16 bits
  localparam int DESC_MEAN_LSB = 41;              // weight_mean, 16 bits, signed
  localparam int DESC_SPREAD_LSB = 57;            // weight_spread, 16 bits
  localparam int DESC_KEY_LSB = 73;               // stream_key, 32 bits
  localparam int DESC_BUS_W = 105;

  // DRAIN AND BIST
  localparam int DRAIN_LATENCY = 17;              // drain accepted to drain_rvalid, in core_clk edges
  localparam int MARCH_ROWS = 256;

endpackage
