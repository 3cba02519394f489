// Spike port register with a skid slot, so the ready output can come from a flop.
module pcg_spike_in (
  input  logic        clk,
  input  logic        rst_n,

  // PORT
  input  logic        spike_valid,
  output logic        spike_ready,
  input  logic [31:0] spike_data,

  // CONTROL
  input  logic        open,             // ENABLE set, clear done, no self-test
  output logic        accept,
  output logic        busy,

  // HEAD TO THE FETCH
  output logic        head_valid,
  output logic [7:0]  head_pop,
  output logic [15:0] head_neuron,
  input  logic        head_take
);

  logic        ready_q;
  logic        skid_valid;
  logic [7:0]  skid_pop;
  logic [15:0] skid_neuron;
  logic        head_load;
  logic        skid_valid_next;

  assign spike_ready = ready_q;
  assign accept = spike_valid & ready_q;
  assign busy = head_valid | skid_valid;

  // OCCUPANCY
  // The head refills from the skid slot first, so spikes leave in order.
  assign head_load = head_take | !head_valid;
  assign skid_valid_next = head_load ? (skid_valid & accept) : (skid_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= open & !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_pop <= skid_valid ? skid_pop : spike_data[31:24];
      head_neuron <= skid_valid ? skid_neuron : spike_data[15:0];
    end
    if (!skid_valid | head_load) begin
      skid_pop <= spike_data[31:24];
      skid_neuron <= spike_data[15:0];
    end
  end

endmodule
