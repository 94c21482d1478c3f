module qbuf_ctrl #(
  parameter int NUM_TX = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              receive_beat,
  input  logic              pass_step,
  input  logic [8:0]        stream_position,
  input  logic              write_buffer,
  input  logic [NUM_TX-1:0] head_tx,
  input  logic              head_write,
  input  logic              head_pass,
  input  logic [NUM_TX-1:0] mask_receive,
  input  logic [NUM_TX-1:0] previous_valid,

  output logic              qbuf0_enable,
  output logic              qbuf0_write,
  output logic [8:0]        qbuf0_address,
  output logic              qbuf1_enable,
  output logic              qbuf1_write,
  output logic [8:0]        qbuf1_address,
  input  logic [31:0]       qbuf0_data,
  input  logic [31:0]       qbuf1_data,

  output logic [31:0]       previous_quotient,
  output logic              correlate_valid,
  output logic [NUM_TX-1:0] correlate_tx,
  output logic [8:0]        correlate_position,
  output logic              correlate_drift
);

  // stage 0 decisions, cycle k. A beat of an active transmitter is the only kind that the correlator
  // reads, so the other received beats do not travel.
  logic              head_drift;
  logic              head_active;
  logic [NUM_TX-1:0] receive_tx;
  logic              read_next;
  logic              write_next;
  logic              active_next;

  assign head_drift = |(head_tx & mask_receive & previous_valid);
  assign head_active = |(head_tx & mask_receive);
  assign receive_tx = receive_beat ? (head_tx & mask_receive) : '0;
  assign read_next = (pass_step & head_pass) | (receive_beat & head_drift);
  assign write_next = receive_beat & head_write;
  assign active_next = receive_beat & head_active;

  // stage j holds beat k in cycle k + j. the read is issued at stage 1, the write at stage 3 with
  // the quotient from input_stage, and the write buffer travels with each beat, so the buffer swap at
  // the end of a symbol never splits a beat's read from its write.
  logic              read_1;
  logic              write_1;
  logic              active_1;
  logic              drift_1;
  logic [NUM_TX-1:0] tx_1;
  logic [8:0]        position_1;
  logic              select_1;

  logic              read_2;
  logic              write_2;
  logic              active_2;
  logic              drift_2;
  logic [NUM_TX-1:0] tx_2;
  logic [8:0]        position_2;
  logic              select_2;

  logic              write_3;
  logic              select_3;
  logic              pin1_select_3;

  logic stage_1_on;
  logic stage_2_on;
  logic stage_3_on;

  assign stage_1_on = (pass_step & head_pass) | (receive_beat & (head_write | head_active));
  assign stage_2_on = read_1 | write_1 | active_1;
  assign stage_3_on = read_2 | write_2 | active_2;

  // stage flags
  logic flag_clk;
  logic flag_on;

  // a flag changes only while it or the flag ahead of it is set
  assign flag_on = stage_1_on | stage_2_on | stage_3_on | write_3 | correlate_valid;

  clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_on),
    .test_enable (test_mode),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      write_1 <= 1'b0;
      active_1 <= 1'b0;
      read_2 <= 1'b0;
      write_2 <= 1'b0;
      active_2 <= 1'b0;
      write_3 <= 1'b0;
      correlate_valid <= 1'b0;
    end else begin
      read_1 <= read_next;
      write_1 <= write_next;
      active_1 <= active_next;
      read_2 <= read_1;
      write_2 <= write_1;
      active_2 <= active_1;
      write_3 <= write_2;
      correlate_valid <= active_2;
    end
  end

  // stage payloads, each read only in a cycle in which one of its flags is set
  logic stage_1_clk;
  logic stage_2_clk;
  logic stage_3_clk;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (stage_1_on),
    .test_enable (test_mode),
    .gated_clk   (stage_1_clk)
  );

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (stage_2_on),
    .test_enable (test_mode),
    .gated_clk   (stage_2_clk)
  );

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (stage_3_on),
    .test_enable (test_mode),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_1 <= 1'b0;
      tx_1 <= '0;
      position_1 <= '0;
      select_1 <= 1'b0;
    end else begin
      drift_1 <= receive_beat & head_drift;
      tx_1 <= receive_tx;
      position_1 <= stream_position;
      select_1 <= write_buffer;
    end
  end

  always_ff @(posedge stage_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_2 <= 1'b0;
      tx_2 <= '0;
      position_2 <= '0;
      select_2 <= 1'b0;
    end else begin
      drift_2 <= drift_1;
      tx_2 <= tx_1;
      position_2 <= position_1;
      select_2 <= select_1;
    end
  end

  always_ff @(posedge stage_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate_drift <= 1'b0;
      correlate_tx <= '0;
      correlate_position <= '0;
      select_3 <= 1'b0;
      pin1_select_3 <= 1'b0;
    end else begin
      correlate_drift <= drift_2;
      correlate_tx <= tx_2;
      correlate_position <= position_2;
      select_3 <= select_2;
      pin1_select_3 <= ~select_2;
    end
  end

  // SRAM pins, reads from the buffer that is not written
  logic read_0;
  logic read_1_buffer;

  assign read_0 = read_1 & select_1;
  assign read_1_buffer = read_1 & ~select_1;
  assign qbuf0_write = write_3 & ~select_3;
  assign qbuf1_write = write_3 & select_3;
  assign qbuf0_enable = qbuf0_write | read_0;
  assign qbuf1_enable = qbuf1_write | read_1_buffer;
  assign qbuf0_address = qbuf0_write ? correlate_position : position_1;
  assign qbuf1_address = qbuf1_write ? correlate_position : position_1;

  // pin registers
  logic        pin0_clk;
  logic        pin1_clk;
  logic [31:0] pin0;
  logic [31:0] pin1;

  clock_gate u_pin0_gate (
    .clk         (clk),
    .enable      (read_2 & select_2),
    .test_enable (test_mode),
    .gated_clk   (pin0_clk)
  );

  clock_gate u_pin1_gate (
    .clk         (clk),
    .enable      (read_2 & ~select_2),
    .test_enable (test_mode),
    .gated_clk   (pin1_clk)
  );

  always_ff @(posedge pin0_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin0 <= '0;
    end else begin
      pin0 <= qbuf0_data;
    end
  end

  always_ff @(posedge pin1_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin1 <= '0;
    end else begin
      pin1 <= qbuf1_data;
    end
  end

  // the select is held twice, the second copy inverted so that synthesis keeps it, and each
  // copy drives half of the multiplexer. One copy with 32 loads cost about a nanosecond of
  // buffering on the way to the correction. Both copies are 0 after reset, which is harmless
  // because the pin registers are then 0 as well and load together with the copies.
  assign previous_quotient[15:0] = select_3 ? pin0[15:0] : pin1[15:0];
  assign previous_quotient[31:16] = pin1_select_3 ? pin1[31:16] : pin0[31:16];

endmodule
