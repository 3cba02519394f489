// Population lookup and descriptor fetch over the three table macros.
module pcg_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SPIKE HEAD
  input  logic         head_valid,
  input  logic [7:0]   head_pop,
  input  logic [15:0]  head_neuron,
  output logic         head_take,

  // CREDITS
  input  logic         credit_ok,
  output logic         issue,

  // REGISTER PORT
  input  logic         reg_pop_req,
  input  logic         reg_desc_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_pop_wdata,
  input  logic [127:0] reg_desc_wdata,
  output logic [31:0]  pop_read_word,

  // SELF-TEST
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic         bist_port,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,

  // CAPTURED DESCRIPTOR
  output logic         captured_valid,
  output logic [127:0] captured_word,
  output logic [31:0]  captured_source,  // {population, descriptor, neuron}
  output logic         busy
);

  logic         lookup_valid;
  logic [7:0]   lookup_pop;
  logic [15:0]  lookup_neuron;

  logic         pending_valid;
  logic [16:0]  pending_word;     // first descriptor and count
  logic [7:0]   pending_pop;
  logic [15:0]  pending_neuron;
  logic         pending_empty;
  logic [7:0]   pending_left;
  logic         pending_done;

  logic [7:0]   run_row;
  logic [7:0]   run_left;
  logic [7:0]   run_pop;
  logic [15:0]  run_neuron;
  logic         run_busy;

  logic         desc_free;
  logic [7:0]   issue_row;
  logic [7:0]   issue_pop;
  logic [15:0]  issue_neuron;
  logic         issued_valid;
  logic [31:0]  issued_source;

  logic         table_test;
  logic         table_test_read;
  logic         pop_read_pending;
  logic         desc_read_pending;

  logic         pop_clk;
  logic         pop_men;
  logic         pop_wen;
  logic         pop_ren;
  logic [7:0]   pop_addr;
  logic [31:0]  pop_dout;
  logic         pending_clk;
  logic         pop_read_clk;

  logic         desc_clk;
  logic         desc_men;
  logic         desc_wen;
  logic         desc_ren;
  logic [7:0]   desc_addr;
  logic [127:0] desc_dout;
  logic         captured_clk;

  // ISSUE DECISION
  // A register access owns a table for its cycle and the fetch waits.
  assign run_busy = run_left != 8'd0;
  assign pending_empty = pending_word[16:8] == 9'd0;
  assign pending_left = pending_word[16] ? 8'hFF : pending_word[15:8] - 8'd1;
  assign desc_free = credit_ok & !reg_desc_req;
  assign issue = desc_free & (run_busy | (pending_valid & !pending_empty));
  assign pending_done = pending_valid & !run_busy & (pending_empty | desc_free);

  // A lookup goes out only while both the lookup and the pending register
  // are empty, which keeps the credit logic off this path. One spike every
  // third cycle is enough, since each descriptor keeps a lane busy for many
  // steps.
  assign head_take = head_valid & !reg_pop_req & !lookup_valid & !pending_valid;

  assign issue_row = run_busy ? run_row : pending_word[7:0];
  assign issue_pop = run_busy ? run_pop : pending_pop;
  assign issue_neuron = run_busy ? run_neuron : pending_neuron;

  assign busy = lookup_valid | pending_valid | run_busy;

  // PIPELINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      pending_valid <= 1'b0;
      run_left <= 8'd0;
      issued_valid <= 1'b0;
      captured_valid <= 1'b0;
      pop_read_pending <= 1'b0;
      desc_read_pending <= 1'b0;
    end else begin
      lookup_valid <= head_take;
      pending_valid <= lookup_valid | (pending_valid & !pending_done);
      if (issue) begin
        run_left <= run_busy ? run_left - 8'd1 : pending_left;
      end
      issued_valid <= issue;
      captured_valid <= issued_valid;
      pop_read_pending <= (reg_pop_req & !reg_write) | table_test_read;
      desc_read_pending <= desc_ren | table_test_read;
    end
  end

  // PIPELINE DATA
  always_ff @(posedge clk) begin
    lookup_pop <= head_pop;
    lookup_neuron <= head_neuron;
    if (issue) begin
      run_row <= issue_row + 8'd1;
      run_pop <= issue_pop;
      run_neuron <= issue_neuron;
    end
    issued_source <= {issue_pop, issue_row, issue_neuron};
    captured_source <= issued_source;
  end

  // POPULATION TABLE
  assign table_test = bist_valid & !bist_port;
  assign table_test_read = table_test & !bist_write;

  assign pop_men = head_take | reg_pop_req;
  assign pop_wen = reg_pop_req & reg_write;
  assign pop_ren = head_take | (reg_pop_req & !reg_write);
  assign pop_addr = reg_pop_req ? reg_addr[7:0] : head_pop;

  pcg_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop_men | table_test),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  pcg_sram_1p_256x32 u_pop_table (
    .clk       (pop_clk),
    .men       (pop_men),
    .wen       (pop_wen),
    .ren       (pop_ren),
    .addr      (pop_addr),
    .din       (reg_pop_wdata),
    .dout      (pop_dout),
    .bist_en   (bist_en),
    .bist_men  (table_test),
    .bist_wen  (bist_write),
    .bist_ren  (!bist_write),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  // POPULATION CAPTURE
  // Lookups and register reads land in separate flops, so a register read
  // never disturbs a word that waits for the fetch.
  pcg_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= pop_dout[16:0];
    pending_pop <= lookup_pop;
    pending_neuron <= lookup_neuron;
  end

  pcg_clock_gate u_pop_read_gate (
    .clk         (clk),
    .enable      (pop_read_pending),
    .test_enable (scan_en),
    .gated_clk   (pop_read_clk)
  );

  always_ff @(posedge pop_read_clk) begin
    pop_read_word <= pop_dout;
  end

  // DESCRIPTOR TABLE
  // Words 0 and 1 live in the low macro, words 2 and 3 in the high one, and
  // both always share address and strobes.
  assign desc_men = issue | reg_desc_req;
  assign desc_wen = reg_desc_req & reg_write;
  assign desc_ren = issue | (reg_desc_req & !reg_write);
  assign desc_addr = reg_desc_req ? reg_addr[9:2] : issue_row;

  pcg_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_men | table_test),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  pcg_sram_1p_256x64 u_desc_low (
    .clk       (desc_clk),
    .men       (desc_men),
    .wen       (desc_wen),
    .ren       (desc_ren),
    .addr      (desc_addr),
    .din       (reg_desc_wdata[63:0]),
    .dout      (desc_dout[63:0]),
    .bist_en   (bist_en),
    .bist_men  (table_test),
    .bist_wen  (bist_write),
    .bist_ren  (!bist_write),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  pcg_sram_1p_256x64 u_desc_high (
    .clk       (desc_clk),
    .men       (desc_men),
    .wen       (desc_wen),
    .ren       (desc_ren),
    .addr      (desc_addr),
    .din       (reg_desc_wdata[127:64]),
    .dout      (desc_dout[127:64]),
    .bist_en   (bist_en),
    .bist_men  (table_test),
    .bist_wen  (bist_write),
    .bist_ren  (!bist_write),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  // DESCRIPTOR CAPTURE
  // Every read of the pair lands here, whether from the fetch, the register
  // port or the self-test.
  pcg_clock_gate u_captured_gate (
    .clk         (clk),
    .enable      (desc_read_pending),
    .test_enable (scan_en),
    .gated_clk   (captured_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured_word <= desc_dout;
  end

endmodule
