// Top of the connectivity generator with its four lanes.
module nufenen_pcg
  import pcg_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   mgmt_clk,
  input  logic                   mgmt_rst_n,

  // SPIKES
  input  logic                   spike_valid,
  output logic                   spike_ready,
  input  logic [31:0]            spike_data,

  // REGISTERS
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_error,
  output logic [31:0]            reg_rdata,

  // DRAIN
  input  logic                   drain_valid,
  output logic                   drain_ready,
  input  logic [WORD_BITS-1:0]   drain_addr,
  output logic                   drain_rvalid,
  output logic [LANES*32-1:0]    drain_rdata,
  output logic                   drain_idle,

  // SELF-TEST
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,

  // SCAN
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                  core_rst_sync_n;
  logic                  mgmt_rst_sync_n;
  logic [LANES-1:0]      lane_rst_n;

  logic                  spike_open;
  logic                  spike_accept;
  logic                  spike_busy;
  logic                  head_valid;
  logic [7:0]            head_pop;
  logic [15:0]           head_neuron;
  logic                  head_take;

  logic                  credit_ok;
  logic                  credits_full;
  logic                  issue;
  logic                  fetch_busy;
  logic                  captured_valid;
  logic [127:0]          captured_word;
  logic [31:0]           captured_source;
  logic [DESC_BUS_W-1:0] bus_word;
  logic                  desc_valid;
  logic [DESC_BUS_W-1:0] desc_data;
  logic [LANES-1:0]      lane_credit;

  logic                  req_q;
  logic                  hold_write;
  logic [11:0]           hold_addr;
  logic [31:0]           hold_wdata;
  logic                  core_ack;
  logic                  core_error;
  logic [31:0]           core_rdata;
  logic                  pop_req;
  logic                  desc_req;
  logic                  table_write;
  logic [11:0]           table_addr;
  logic [31:0]           pop_wdata;
  logic [127:0]          desc_wdata;
  logic [31:0]           pop_read_word;
  logic                  ctrl_enable;

  logic                  lane_drain_valid;
  logic [WORD_BITS-1:0]  lane_drain_addr;
  logic [LANES-1:0]      lane_drain_ready;
  logic [LANES-1:0]      lane_drain_rvalid;
  logic [LANES*32-1:0]   lane_drain_rdata;
  logic                  lanes_ready;

  logic                  bist_run;
  logic                  bist_en;
  logic                  bist_valid;
  logic                  bist_write;
  logic                  bist_port;
  logic [ROW_BITS-1:0]   bist_addr;
  logic                  bist_data;
  logic [LANES-1:0]      lane_bist_fail;

  // RESETS
  pcg_reset_ctrl u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .scan_mode       (scan_mode),
    .core_rst_sync_n (core_rst_sync_n),
    .mgmt_rst_sync_n (mgmt_rst_sync_n),
    .lane_rst_n      (lane_rst_n)
  );

  // SPIKE PATH
  assign spike_open = ctrl_enable & lanes_ready & !bist_run;

  pcg_spike_in u_spike (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .spike_valid (spike_valid),
    .spike_ready (spike_ready),
    .spike_data  (spike_data),
    .open        (spike_open),
    .accept      (spike_accept),
    .busy        (spike_busy),
    .head_valid  (head_valid),
    .head_pop    (head_pop),
    .head_neuron (head_neuron),
    .head_take   (head_take)
  );

  pcg_fetch u_fetch (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_pop        (head_pop),
    .head_neuron     (head_neuron),
    .head_take       (head_take),
    .credit_ok       (credit_ok),
    .issue           (issue),
    .reg_pop_req     (pop_req),
    .reg_desc_req    (desc_req),
    .reg_write       (table_write),
    .reg_addr        (table_addr),
    .reg_pop_wdata   (pop_wdata),
    .reg_desc_wdata  (desc_wdata),
    .pop_read_word   (pop_read_word),
    .bist_en         (bist_en),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_port       (bist_port),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .captured_valid  (captured_valid),
    .captured_word   (captured_word),
    .captured_source (captured_source),
    .busy            (fetch_busy)
  );

  pcg_key_mix u_key_mix (
    .descriptor (captured_word),
    .source     (captured_source),
    .bus_word   (bus_word)
  );

  pcg_desc_bus u_desc_bus (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .captured_valid (captured_valid),
    .bus_word       (bus_word),
    .issue          (issue),
    .credit_ok      (credit_ok),
    .credits_full   (credits_full),
    .bist_en        (bist_en),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .lane_credit    (lane_credit)
  );

  // REGISTER PORT
  pcg_reg_mgmt u_reg_mgmt (
    .clk        (mgmt_clk),
    .rst_n      (mgmt_rst_sync_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_error  (reg_error),
    .reg_rdata  (reg_rdata),
    .req_q      (req_q),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_error (core_error),
    .core_rdata (core_rdata)
  );

  pcg_reg_core u_reg_core (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .req            (req_q),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack            (core_ack),
    .error          (core_error),
    .rdata          (core_rdata),
    .pop_req        (pop_req),
    .desc_req       (desc_req),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .pop_wdata      (pop_wdata),
    .desc_wdata     (desc_wdata),
    .pop_read_word  (pop_read_word),
    .desc_read_word (captured_word),
    .spike_accept   (spike_accept),
    .lanes_ready    (lanes_ready),
    .drain_idle     (drain_idle),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .ctrl_enable    (ctrl_enable)
  );

  // DRAIN PORT
  pcg_drain_front u_drain (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_addr        (drain_addr),
    .drain_rvalid      (drain_rvalid),
    .drain_rdata       (drain_rdata),
    .drain_idle        (drain_idle),
    .lane_drain_valid  (lane_drain_valid),
    .lane_drain_addr   (lane_drain_addr),
    .lane_drain_ready  (lane_drain_ready),
    .lane_drain_rvalid (lane_drain_rvalid),
    .lane_drain_rdata  (lane_drain_rdata),
    .bist_run          (bist_run),
    .spike_accept      (spike_accept),
    .pipe_busy         (spike_busy | fetch_busy),
    .credits_full      (credits_full),
    .lanes_ready       (lanes_ready)
  );

  // SELF-TEST
  pcg_bist_ctrl u_bist (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .drain_idle     (drain_idle),
    .lanes_ready    (lanes_ready),
    .bist_run       (bist_run),
    .pop_read_word  (pop_read_word),
    .desc_read_word (captured_word),
    .bist_en        (bist_en),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_port      (bist_port),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .lane_bist_fail (lane_bist_fail)
  );

  // LANES
  pcg_lane u_lane0 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[0]),
    .lane_id      (2'd0),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_credit  (lane_credit[0]),
    .drain_valid  (lane_drain_valid),
    .drain_addr   (lane_drain_addr),
    .drain_rvalid (lane_drain_rvalid[0]),
    .drain_rdata  (lane_drain_rdata[31:0]),
    .drain_ready  (lane_drain_ready[0]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (lane_bist_fail[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  pcg_lane u_lane1 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[1]),
    .lane_id      (2'd1),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_credit  (lane_credit[1]),
    .drain_valid  (lane_drain_valid),
    .drain_addr   (lane_drain_addr),
    .drain_rvalid (lane_drain_rvalid[1]),
    .drain_rdata  (lane_drain_rdata[63:32]),
    .drain_ready  (lane_drain_ready[1]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (lane_bist_fail[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  pcg_lane u_lane2 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[2]),
    .lane_id      (2'd2),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_credit  (lane_credit[2]),
    .drain_valid  (lane_drain_valid),
    .drain_addr   (lane_drain_addr),
    .drain_rvalid (lane_drain_rvalid[2]),
    .drain_rdata  (lane_drain_rdata[95:64]),
    .drain_ready  (lane_drain_ready[2]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (lane_bist_fail[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  pcg_lane u_lane3 (
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[3]),
    .lane_id      (2'd3),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_credit  (lane_credit[3]),
    .drain_valid  (lane_drain_valid),
    .drain_addr   (lane_drain_addr),
    .drain_rvalid (lane_drain_rvalid[3]),
    .drain_rdata  (lane_drain_rdata[127:96]),
    .drain_ready  (lane_drain_ready[3]),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_port    (bist_port),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (lane_bist_fail[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  // The top's own chains are inserted by the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
