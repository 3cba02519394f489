// March C- self-test of the three table macros and the sixteen lane banks.
module pcg_bist_ctrl
  import pcg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // PORT
  input  logic                bist_start,
  output logic                bist_done,
  output logic                bist_fail,

  // STATE OF THE BLOCK
  input  logic                drain_idle,
  input  logic                lanes_ready,
  output logic                bist_run,

  // TABLE READ DATA
  input  logic [31:0]         pop_read_word,
  input  logic [127:0]        desc_read_word,

  // COMMAND BUS, ALSO DRIVING THE TABLE TEST PORTS
  output logic                bist_en,
  output logic                bist_valid,
  output logic                bist_write,
  output logic                bist_port,
  output logic [ROW_BITS-1:0] bist_addr,
  output logic                bist_data,
  input  logic [LANES-1:0]    lane_bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    DRAIN,
    QUIET,
    MARCH,
    FINISH,
    LEAVE,
    CLEAR
  } state_t;

  state_t              state;
  logic                start_q;
  logic                start_prev;
  logic                start_rise;
  logic [ROW_BITS-1:0] count;
  logic                wait_done;

  logic [2:0]          element;
  logic                second;
  logic                phase;
  logic                two_ops;
  logic                descending;
  logic                row_last;
  logic                op_last;
  logic                op_write;
  logic                op_data;

  logic                read_sent;
  logic                expect_sent;
  logic                read_landed;
  logic                expect_landed;
  logic                table_mismatch;
  logic                table_fail_q;
  logic                lane_fail_q;

  // START
  // Both flops come out of reset high, so a start held through the reset
  // must fall and rise again.
  assign start_rise = start_q & !start_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b1;
      start_prev <= 1'b1;
    end else begin
      start_q <= bist_start;
      start_prev <= start_q;
    end
  end

  // MARCH POSITION
  // Elements 0 to 5 are w0, r0 w1, r1 w0, r0 w1 down, r1 w0 down, r0.
  // Odd elements write 1 and even ones read 1, so the background is bit 0.
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign row_last = &count;
  assign op_last = phase & (element == 3'd5) & row_last;
  assign op_write = (element == 3'd0) | second;
  assign op_data = op_write ? element[0] : !element[0];
  assign wait_done = &count[4:0];

  // SEQUENCE
  // The close phase outlasts the drain latency, so a drain accepted as the
  // ports close has written its bank before the enables change. Both
  // enable changes have a cycle without any memory operation on each side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      element <= 3'd0;
      second <= 1'b0;
      phase <= 1'b0;
      bist_run <= 1'b0;
      bist_done <= 1'b0;
      bist_en <= 1'b0;
      bist_valid <= 1'b0;
    end else begin
      bist_valid <= state == MARCH;
      case (state)
        IDLE: begin
          if (start_rise) begin
            state <= CLOSE;
            bist_run <= 1'b1;
            bist_done <= 1'b0;
            count <= '0;
          end
        end
        CLOSE: begin
          count <= count + 1'b1;
          if (wait_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_idle) begin
            state <= QUIET;
          end
        end
        QUIET: begin
          state <= MARCH;
          bist_en <= 1'b1;
          count <= '0;
          element <= 3'd0;
          second <= 1'b0;
          phase <= 1'b0;
        end
        MARCH: begin
          if (two_ops & !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            count <= count + 1'b1;
            if (row_last) begin
              element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
              phase <= phase | (element == 3'd5);
            end
            if (op_last) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          count <= count + 1'b1;
          if (wait_done) begin
            state <= LEAVE;
            bist_en <= 1'b0;
          end
        end
        LEAVE: begin
          count <= count + 1'b1;
          if (wait_done) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (lanes_ready) begin
            state <= IDLE;
            bist_run <= 1'b0;
            bist_done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // COMMAND BUS
  // The write flag is reset, since it drives the test write and read
  // enables of every macro and those must be known outside the test.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
    end else if (state == MARCH) begin
      bist_write <= op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      bist_port <= phase;
      bist_addr <= descending ? ~count : count;
      bist_data <= op_data;
    end
  end

  // TABLE COMPARE
  // A table read is sampled by the macro one edge after the command and
  // captured one edge later, so the compare runs on captured flops. Its
  // result is registered once more before it sets bist_fail, whose register
  // stands beside its pin on the south edge: the reduction over 160 bits and
  // the wire across the die did not fit one cycle. The last table read lands
  // thousands of cycles before FINISH, so the flag is settled long before
  // bist_done rises.
  assign table_mismatch = expect_landed ? !(&{pop_read_word, desc_read_word}) : |{pop_read_word, desc_read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_landed <= 1'b0;
      table_fail_q <= 1'b0;
      lane_fail_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      read_sent <= bist_valid & !bist_write & !bist_port;
      read_landed <= read_sent;
      table_fail_q <= read_landed & table_mismatch;
      lane_fail_q <= |lane_bist_fail;
      if ((state == IDLE) & start_rise) begin
        bist_fail <= 1'b0;
      end else if (table_fail_q) begin
        bist_fail <= 1'b1;
      end else if ((state == FINISH) & wait_done) begin
        bist_fail <= bist_fail | lane_fail_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    expect_sent <= bist_data;
    expect_landed <= expect_sent;
  end

endmodule
