// The front units on u_front_gate as the top level connects them, with the sequencer that opens the
// gate and the quotient-buffer control that feeds the correlator. The map reader's head, the SRAMs'
// read data, the FFT data and the spacing registers are free inputs. The sequencer takes the rules of
// symbol_seq_environment. test_mode is held at 0, since in scan mode the original's gate is open as
// well, and a reset is assumed between scan test and operation.
module front_unit_environment #(
  parameter int NUM_TX = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 fft_valid,
  input  logic                 fft_last,
  input  logic [31:0]          fft_data,
  input  logic                 enable,
  input  logic [NUM_TX-1:0]    active,
  input  logic [NUM_TX-1:0]    activate,
  input  logic                 request_open,
  input  logic                 map_available,
  input  logic                 map_holding,
  input  logic                 map_owned,
  input  logic                 tracker_done,
  input  logic [6*NUM_TX-1:0]  spacing,

  input  logic [23:0]          head_recip,
  input  logic                 head_illegal,
  input  logic [NUM_TX-1:0]    head_tx,
  input  logic                 head_write,
  input  logic                 head_pass,
  input  logic [31:0]          qbuf0_data,
  input  logic [31:0]          qbuf1_data,

  output logic                 qbuf0_enable,
  output logic                 qbuf0_write,
  output logic [8:0]           qbuf0_address,
  output logic                 qbuf1_enable,
  output logic                 qbuf1_write,
  output logic [8:0]           qbuf1_address,
  output logic                 quotient_valid,
  output logic [31:0]          quotient,
  output logic [40*NUM_TX-1:0] sum_slope_i,
  output logic [40*NUM_TX-1:0] sum_slope_q,
  output logic [40*NUM_TX-1:0] sum_drift_i,
  output logic [40*NUM_TX-1:0] sum_drift_q
);

  logic test_mode;

  assign test_mode = 1'b0;

  // sequencer
  logic              map_take;
  logic              map_release;
  logic              map_discard;
  logic              preread_start;
  logic              stream_step;
  logic [8:0]        stream_position;
  logic              receive_window;
  logic              receive_beat;
  logic              pass_valid;
  logic              pass_last;
  logic              pass_step;
  logic [NUM_TX-1:0] mask_receive;
  logic [NUM_TX-1:0] mask_pending;
  logic [NUM_TX-1:0] previous_valid;
  logic [NUM_TX-1:0] pending_previous_valid;
  logic              write_buffer;
  logic              symbol_start;
  logic              tracker_start;
  logic              tracker_busy;
  logic              received_last;
  logic              clear_all;
  logic [NUM_TX-1:0] clear_tx;
  logic              accumulator_clear;
  logic              front_clock_on;
  logic              gap_clock_on;
  logic              back_clock_on;
  logic              status_disabled;
  logic              status_running;
  logic              status_flush;
  logic              count_received;
  logic              count_dropped;
  logic              event_idle;
  logic              event_map_late;
  logic              event_symbol_length;
  logic              event_short_gap;
  logic              event_bad_index;

  // map_available implies map_holding, activate implies request_open
  symbol_seq #(
    .NUM_TX (NUM_TX)
  ) u_symbol_seq (
    .map_holding  (map_holding | map_available),
    .request_open (request_open | (|activate)),
    .*
  );

  logic front_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_clock_on),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  // quotient path
  input_stage u_input_stage (
    .clk          (front_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_enable    (head_write & receive_window),
    .in_data      (fft_data),
    .in_recip     (head_recip),
    .out_valid    (quotient_valid),
    .out_quotient (quotient)
  );

  logic [31:0]       previous_quotient;
  logic              correlate_valid;
  logic [NUM_TX-1:0] correlate_tx;
  logic [8:0]        correlate_position;
  logic              correlate_drift;

  qbuf_ctrl #(
    .NUM_TX (NUM_TX)
  ) u_qbuf_ctrl (
    .*
  );

  // correlators and accumulator banks
  logic [NUM_TX-1:0] product_tx;
  logic              product_slope_valid;
  logic              product_drift_valid;
  logic [24:0]       product_slope_i;
  logic [24:0]       product_slope_q;
  logic [24:0]       product_drift_i;
  logic [24:0]       product_drift_q;

  correlator #(
    .NUM_TX (NUM_TX)
  ) u_correlator (
    .clk             (front_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .symbol_start    (symbol_start),
    .in_valid        (correlate_valid),
    .in_tx           (correlate_tx),
    .in_position     (correlate_position),
    .in_drift_enable (correlate_drift),
    .in_current      (quotient),
    .in_previous     (previous_quotient),
    .spacing         (spacing),
    .out_tx          (product_tx),
    .out_slope_valid (product_slope_valid),
    .out_drift_valid (product_drift_valid),
    .out_slope_i     (product_slope_i),
    .out_slope_q     (product_slope_q),
    .out_drift_i     (product_drift_i),
    .out_drift_q     (product_drift_q)
  );

  for (genvar t = 0; t < NUM_TX; t++) begin : g_bank
    acc_bank u_acc_bank (
      .clk          (front_clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .clear        (accumulator_clear),
      .slope_enable (product_slope_valid & product_tx[t]),
      .drift_enable (product_drift_valid & product_tx[t]),
      .in_slope_i   (product_slope_i),
      .in_slope_q   (product_slope_q),
      .in_drift_i   (product_drift_i),
      .in_drift_q   (product_drift_q),
      .slope_i      (sum_slope_i[40*t +: 40]),
      .slope_q      (sum_slope_q[40*t +: 40]),
      .drift_i      (sum_drift_i[40*t +: 40]),
      .drift_q      (sum_drift_q[40*t +: 40])
    );
  end

endmodule

// The correlator and the accumulator banks on u_front_gate, as in front_unit_environment but without the
// input stage, whose quotient is a free input here.
module front_back_environment #(
  parameter int NUM_TX = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 fft_valid,
  input  logic                 fft_last,
  input  logic                 enable,
  input  logic [NUM_TX-1:0]    active,
  input  logic [NUM_TX-1:0]    activate,
  input  logic                 request_open,
  input  logic                 map_available,
  input  logic                 map_holding,
  input  logic                 map_owned,
  input  logic                 tracker_done,
  input  logic [6*NUM_TX-1:0]  spacing,

  input  logic                 head_illegal,
  input  logic [NUM_TX-1:0]    head_tx,
  input  logic                 head_write,
  input  logic                 head_pass,
  input  logic [31:0]          qbuf0_data,
  input  logic [31:0]          qbuf1_data,
  input  logic [31:0]          quotient,
  input  logic [31:0]          other_quotient,

  output logic                 qbuf0_enable,
  output logic                 qbuf0_write,
  output logic [8:0]           qbuf0_address,
  output logic                 qbuf1_enable,
  output logic                 qbuf1_write,
  output logic [8:0]           qbuf1_address,
  output logic [40*NUM_TX-1:0] sum_slope_i,
  output logic [40*NUM_TX-1:0] sum_slope_q,
  output logic [40*NUM_TX-1:0] sum_drift_i,
  output logic [40*NUM_TX-1:0] sum_drift_q
);

  logic test_mode;

  assign test_mode = 1'b0;

  // sequencer
  logic              map_take;
  logic              map_release;
  logic              map_discard;
  logic              preread_start;
  logic              stream_step;
  logic [8:0]        stream_position;
  logic              receive_window;
  logic              receive_beat;
  logic              pass_valid;
  logic              pass_last;
  logic              pass_step;
  logic [NUM_TX-1:0] mask_receive;
  logic [NUM_TX-1:0] mask_pending;
  logic [NUM_TX-1:0] previous_valid;
  logic [NUM_TX-1:0] pending_previous_valid;
  logic              write_buffer;
  logic              symbol_start;
  logic              tracker_start;
  logic              tracker_busy;
  logic              received_last;
  logic              clear_all;
  logic [NUM_TX-1:0] clear_tx;
  logic              accumulator_clear;
  logic              front_clock_on;
  logic              gap_clock_on;
  logic              back_clock_on;
  logic              status_disabled;
  logic              status_running;
  logic              status_flush;
  logic              count_received;
  logic              count_dropped;
  logic              event_idle;
  logic              event_map_late;
  logic              event_symbol_length;
  logic              event_short_gap;
  logic              event_bad_index;

  // map_available implies map_holding, activate implies request_open
  symbol_seq #(
    .NUM_TX (NUM_TX)
  ) u_symbol_seq (
    .map_holding  (map_holding | map_available),
    .request_open (request_open | (|activate)),
    .*
  );

  logic front_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_clock_on),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  logic [31:0]       previous_quotient;
  logic              correlate_valid;
  logic [NUM_TX-1:0] correlate_tx;
  logic [8:0]        correlate_position;
  logic              correlate_drift;

  qbuf_ctrl #(
    .NUM_TX (NUM_TX)
  ) u_qbuf_ctrl (
    .*
  );

  // correlators and accumulator banks
  logic [NUM_TX-1:0] product_tx;
  logic              product_slope_valid;
  logic              product_drift_valid;
  logic [24:0]       product_slope_i;
  logic [24:0]       product_slope_q;
  logic [24:0]       product_drift_i;
  logic [24:0]       product_drift_q;

  // The correlator takes the quotient in every cycle, or only with a beat and other_quotient otherwise
  // once blocked is forced set. blocked is never set in the design, so a proof with it stuck at 1 shows
  // that the correlator reads the quotient with a beat alone.
  logic        blocked;
  logic [31:0] correlator_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= blocked;
    end
  end

  assign correlator_current = (~blocked | (correlate_valid & (|correlate_tx))) ? quotient : other_quotient;

  correlator #(
    .NUM_TX (NUM_TX)
  ) u_correlator (
    .clk             (front_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .symbol_start    (symbol_start),
    .in_valid        (correlate_valid),
    .in_tx           (correlate_tx),
    .in_position     (correlate_position),
    .in_drift_enable (correlate_drift),
    .in_current      (correlator_current),
    .in_previous     (previous_quotient),
    .spacing         (spacing),
    .out_tx          (product_tx),
    .out_slope_valid (product_slope_valid),
    .out_drift_valid (product_drift_valid),
    .out_slope_i     (product_slope_i),
    .out_slope_q     (product_slope_q),
    .out_drift_i     (product_drift_i),
    .out_drift_q     (product_drift_q)
  );

  for (genvar t = 0; t < NUM_TX; t++) begin : g_bank
    acc_bank u_acc_bank (
      .clk          (front_clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .clear        (accumulator_clear),
      .slope_enable (product_slope_valid & product_tx[t]),
      .drift_enable (product_drift_valid & product_tx[t]),
      .in_slope_i   (product_slope_i),
      .in_slope_q   (product_slope_q),
      .in_drift_i   (product_drift_i),
      .in_drift_q   (product_drift_q),
      .slope_i      (sum_slope_i[40*t +: 40]),
      .slope_q      (sum_slope_q[40*t +: 40]),
      .drift_i      (sum_drift_i[40*t +: 40]),
      .drift_q      (sum_drift_q[40*t +: 40])
    );
  end

endmodule
