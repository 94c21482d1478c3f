module qbuf_stages_check #(
  parameter int NUM_TX = 4
) (
  input logic              clk,
  input logic              rst_n,
  input logic              receive_beat,
  input logic [8:0]        stream_position,
  input logic              write_buffer,
  input logic              head_drift,
  input logic [NUM_TX-1:0] receive_tx,
  input logic              read_next,
  input logic              write_next,
  input logic              active_next,
  input logic              read_1,
  input logic              write_1,
  input logic              active_1,
  input logic              read_2,
  input logic              write_2,
  input logic              active_2,
  input logic              write_3,
  input logic              correlate_valid,
  input logic              drift_1,
  input logic [NUM_TX-1:0] tx_1,
  input logic [8:0]        position_1,
  input logic              select_1,
  input logic              drift_2,
  input logic [NUM_TX-1:0] tx_2,
  input logic [8:0]        position_2,
  input logic              select_2,
  input logic              correlate_drift,
  input logic [NUM_TX-1:0] correlate_tx,
  input logic [8:0]        correlate_position,
  input logic              select_3,
  input logic              pin1_select_3,
  input logic              qbuf0_enable,
  input logic              qbuf0_write,
  input logic [8:0]        qbuf0_address,
  input logic              qbuf1_enable,
  input logic              qbuf1_write,
  input logic [8:0]        qbuf1_address,
  input logic [31:0]       pin0,
  input logic [31:0]       pin1,
  input logic [31:0]       previous_quotient
);

  localparam int PAYLOAD = NUM_TX + 11;

  // stage flags and payloads loaded on every beat
  logic               read_1_expected;
  logic               write_1_expected;
  logic               active_1_expected;
  logic               read_2_expected;
  logic               write_2_expected;
  logic               active_2_expected;
  logic               read_3_expected;
  logic               write_3_expected;
  logic               valid_3_expected;
  logic [PAYLOAD-1:0] stage_1_expected;
  logic [PAYLOAD-1:0] stage_2_expected;
  logic [PAYLOAD-1:0] stage_3_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1_expected <= 1'b0;
      write_1_expected <= 1'b0;
      active_1_expected <= 1'b0;
      read_2_expected <= 1'b0;
      write_2_expected <= 1'b0;
      active_2_expected <= 1'b0;
      read_3_expected <= 1'b0;
      write_3_expected <= 1'b0;
      valid_3_expected <= 1'b0;
      stage_1_expected <= '0;
      stage_2_expected <= '0;
      stage_3_expected <= '0;
    end else begin
      read_1_expected <= read_next;
      write_1_expected <= write_next;
      active_1_expected <= active_next;
      read_2_expected <= read_1_expected;
      write_2_expected <= write_1_expected;
      active_2_expected <= active_1_expected;
      read_3_expected <= read_2_expected;
      write_3_expected <= write_2_expected;
      valid_3_expected <= active_2_expected;
      stage_1_expected <= {receive_beat & head_drift, receive_tx, stream_position, write_buffer};
      stage_2_expected <= stage_1_expected;
      stage_3_expected <= stage_2_expected;
    end
  end

  // SRAM pins and the previous quotient from the copies
  logic       select_1_expected;
  logic       select_3_expected;
  logic [8:0] position_1_expected;
  logic [8:0] position_3_expected;
  logic       qbuf0_write_expected;
  logic       qbuf1_write_expected;
  logic       qbuf0_enable_expected;
  logic       qbuf1_enable_expected;
  logic [8:0] qbuf0_address_expected;
  logic [8:0] qbuf1_address_expected;
  logic [31:0] previous_expected;

  assign select_1_expected = stage_1_expected[0];
  assign select_3_expected = stage_3_expected[0];
  assign position_1_expected = stage_1_expected[9:1];
  assign position_3_expected = stage_3_expected[9:1];
  assign qbuf0_write_expected = write_3_expected & ~select_3_expected;
  assign qbuf1_write_expected = write_3_expected & select_3_expected;
  assign qbuf0_enable_expected = qbuf0_write_expected | (read_1_expected & select_1_expected);
  assign qbuf1_enable_expected = qbuf1_write_expected | (read_1_expected & ~select_1_expected);
  assign qbuf0_address_expected = qbuf0_write_expected ? position_3_expected : position_1_expected;
  assign qbuf1_address_expected = qbuf1_write_expected ? position_3_expected : position_1_expected;
  assign previous_expected = select_3_expected ? pin0 : pin1;

  // a payload is compared in the cycles in which a flag of its stage is set. One assertion for all,
  // because the conjunction is inductive and each part alone is not.
  logic flags_hold;
  logic stages_hold;
  logic pins_hold;

  assign flags_hold = {read_1, write_1, active_1, read_2, write_2, active_2, write_3, correlate_valid} ==
                      {read_1_expected, write_1_expected, active_1_expected, read_2_expected, write_2_expected,
                       active_2_expected, write_3_expected, valid_3_expected};

  assign stages_hold =
    (!(read_1_expected | write_1_expected | active_1_expected) ||
     {drift_1, tx_1, position_1, select_1} == stage_1_expected) &&
    (!(read_2_expected | write_2_expected | active_2_expected) ||
     {drift_2, tx_2, position_2, select_2} == stage_2_expected) &&
    (!(read_3_expected | write_3_expected | valid_3_expected) ||
     ({correlate_drift, correlate_tx, correlate_position, select_3} == stage_3_expected &&
      pin1_select_3 == ~select_3_expected));

  assign pins_hold = qbuf0_write == qbuf0_write_expected && qbuf1_write == qbuf1_write_expected &&
                     qbuf0_enable == qbuf0_enable_expected && qbuf1_enable == qbuf1_enable_expected &&
                     (!qbuf0_enable_expected || qbuf0_address == qbuf0_address_expected) &&
                     (!qbuf1_enable_expected || qbuf1_address == qbuf1_address_expected) &&
                     (!read_3_expected || previous_quotient == previous_expected);

  always_comb begin
    assert (flags_hold && stages_hold && pins_hold);
  end

endmodule

bind qbuf_ctrl qbuf_stages_check #(
  .NUM_TX (NUM_TX)
) u_qbuf_stages_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .receive_beat       (receive_beat),
  .stream_position    (stream_position),
  .write_buffer       (write_buffer),
  .head_drift         (head_drift),
  .receive_tx         (receive_tx),
  .read_next          (read_next),
  .write_next         (write_next),
  .active_next        (active_next),
  .read_1             (read_1),
  .write_1            (write_1),
  .active_1           (active_1),
  .read_2             (read_2),
  .write_2            (write_2),
  .active_2           (active_2),
  .write_3            (write_3),
  .correlate_valid    (correlate_valid),
  .drift_1            (drift_1),
  .tx_1               (tx_1),
  .position_1         (position_1),
  .select_1           (select_1),
  .drift_2            (drift_2),
  .tx_2               (tx_2),
  .position_2         (position_2),
  .select_2           (select_2),
  .correlate_drift    (correlate_drift),
  .correlate_tx       (correlate_tx),
  .correlate_position (correlate_position),
  .select_3           (select_3),
  .pin1_select_3      (pin1_select_3),
  .qbuf0_enable       (qbuf0_enable),
  .qbuf0_write        (qbuf0_write),
  .qbuf0_address      (qbuf0_address),
  .qbuf1_enable       (qbuf1_enable),
  .qbuf1_write        (qbuf1_write),
  .qbuf1_address      (qbuf1_address),
  .pin0               (pin0),
  .pin1               (pin1),
  .previous_quotient  (previous_quotient)
);
