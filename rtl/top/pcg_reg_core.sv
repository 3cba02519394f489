// Core side of the register port with the register map and descriptor staging.
module pcg_reg_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MANAGEMENT SIDE
  input  logic         req,
  input  logic         hold_write,
  input  logic [11:0]  hold_addr,
  input  logic [31:0]  hold_wdata,
  output logic         ack,
  output logic         error,
  output logic [31:0]  rdata,

  // TABLES
  output logic         pop_req,
  output logic         desc_req,
  output logic         table_write,
  output logic [11:0]  table_addr,
  output logic [31:0]  pop_wdata,
  output logic [127:0] desc_wdata,
  input  logic [31:0]  pop_read_word,
  input  logic [127:0] desc_read_word,

  // CONTROL AND STATUS
  input  logic         spike_accept,
  input  logic         lanes_ready,
  input  logic         drain_idle,
  input  logic         bist_run,
  input  logic         bist_done,
  input  logic         bist_fail,
  output logic         ctrl_enable
);

  typedef enum logic [3:0] {
    WAKE,
    ARM,
    CHECK,
    IDLE,
    DECODE,
    EXECUTE,
    READ,
    SELECT,
    ANSWER
  } state_t;

  state_t       state;
  logic [1:0]   wake_count;
  logic         cmd_write;
  logic [11:0]  cmd_addr;
  logic [31:0]  cmd_wdata;
  logic [2:0][31:0] staged;
  logic [31:0]  spikes;
  logic         spike_seen;

  logic         req_sync;
  logic         capture;
  logic         cmd_clk;
  logic         is_pop;
  logic         is_desc;
  logic         is_ctrl;
  logic         is_status;
  logic         is_spikes;
  logic         is_commit;
  logic         is_table_read;
  logic         refused;
  logic         refused_q;
  logic         executing;
  logic [2:0]   stage_load;
  logic [2:0]   stage_clk;
  logic [31:0]  status;
  logic [31:0]  register_read;
  logic [31:0]  table_read;
  logic         finish;
  logic         result_clk;
  logic [31:0]  result_data;
  logic         result_error;

  // REQUEST SYNCHRONIZER
  pcg_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // COMMAND CAPTURE
  // The management holding flops are stable for the whole request, so they
  // are sampled once the synchronized request is seen.
  assign capture = (state == IDLE) & req_sync;

  pcg_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write <= hold_write;
    cmd_addr <= hold_addr;
    cmd_wdata <= hold_wdata;
  end

  // DECODE
  assign is_pop = cmd_addr[11:8] == 4'h0;
  assign is_desc = cmd_addr[11:10] == 2'b01;
  assign is_ctrl = cmd_addr == 12'h800;
  assign is_status = cmd_addr == 12'h801;
  assign is_spikes = cmd_addr == 12'h802;
  assign is_commit = is_desc & cmd_write & (cmd_addr[1:0] == 2'd3);
  assign is_table_read = (is_pop | is_desc) & !cmd_write;
  assign refused = bist_run | !(is_pop | is_desc | is_ctrl | ((is_status | is_spikes) & !cmd_write));
  assign executing = (state == EXECUTE) & !refused_q;

  // TABLE ACCESS
  // The decode is registered one cycle ahead, so a table request reaches the
  // fetch straight from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_req <= 1'b0;
      desc_req <= 1'b0;
    end else begin
      pop_req <= (state == DECODE) & !refused & is_pop;
      desc_req <= (state == DECODE) & !refused & ((is_table_read & is_desc) | is_commit);
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      refused_q <= refused;
    end
  end

  assign table_write = cmd_write;
  assign table_addr = cmd_addr;
  assign pop_wdata = cmd_wdata;
  assign desc_wdata = {cmd_wdata, staged[2], staged[1], staged[0]};

  // STAGING
  for (genvar word = 0; word < 3; word++) begin : g_stage
    assign stage_load[word] = executing & is_desc & cmd_write & (cmd_addr[1:0] == word);

    pcg_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[word]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[word])
    );

    always_ff @(posedge stage_clk[word]) begin
      staged[word] <= cmd_wdata;
    end
  end

  // CONTROL AND COUNTERS
  // The accept is registered before the count, so the carry chain starts at
  // a flop and not at the spike port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      spike_seen <= 1'b0;
      spikes <= '0;
    end else begin
      spike_seen <= spike_accept;
      if (bist_run) begin
        ctrl_enable <= 1'b0;
      end else if (executing & is_ctrl & cmd_write) begin
        ctrl_enable <= cmd_wdata[0];
      end
      spikes <= spikes + 32'(spike_seen);
    end
  end

  assign status = {26'd0, drain_idle, bist_fail, bist_done, bist_run, lanes_ready, ctrl_enable};

  always_comb begin
    register_read = '0;
    if (!cmd_write & is_ctrl) begin
      register_read = {31'd0, ctrl_enable};
    end
    if (!cmd_write & is_status) begin
      register_read = status;
    end
    if (!cmd_write & is_spikes) begin
      register_read = spikes;
    end
  end

  assign table_read = is_pop ? pop_read_word : desc_read_word[cmd_addr[1:0] * 32 +: 32];

  // HANDSHAKE
  // After a core reset the first decision rests on the request sample taken
  // at the sixth edge after the pin, at least 37.5 ns after it. A reg_req
  // that rose before the pin reaches req by the next mgmt_clk edge, at most
  // 25 ns later, so the sample holds it with room for the clock skew. A
  // request seen then is answered with an error and not executed, because
  // its data may predate the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (state == WAKE) begin
      wake_count <= wake_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAKE;
    end else begin
      case (state)
        WAKE: begin
          if (wake_count == 2'd3) begin
            state <= ARM;
          end
        end
        ARM: state <= CHECK;
        CHECK: begin
          if (req_sync) begin
            state <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: state <= EXECUTE;
        EXECUTE: begin
          if (is_table_read & !refused_q) begin
            state <= READ;
          end else begin
            state <= ANSWER;
          end
        end
        READ: state <= SELECT;
        SELECT: state <= ANSWER;
        ANSWER: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // RESULT
  assign finish = ((state == CHECK) & req_sync) | ((state == EXECUTE) & !(is_table_read & !refused_q)) | (state == SELECT);
  assign result_error = (state == CHECK) | ((state == EXECUTE) & refused_q);
  assign result_data = (state == SELECT) ? table_read : (result_error ? 32'd0 : register_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      error <= 1'b0;
    end else begin
      if (finish) begin
        ack <= 1'b1;
        error <= result_error;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  pcg_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rdata <= result_data;
  end

endmodule
