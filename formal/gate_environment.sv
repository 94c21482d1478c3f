// The sequencer's clock enables take map_holding for map_available and request_open for a decoded
// activate, so its gates are exact only for neighbours that keep both rules. The rules are folded into
// the inputs here, which admits every input sequence that keeps them and no other.
module symbol_seq_environment #(
  parameter int NUM_TX = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              fft_valid,
  input  logic              fft_last,
  input  logic              enable,
  input  logic [NUM_TX-1:0] active,
  input  logic [NUM_TX-1:0] activate,
  input  logic              request_open,
  input  logic              map_available,
  input  logic              map_holding,
  input  logic              map_owned,
  input  logic              head_illegal,
  input  logic              tracker_done,

  output logic              map_take,
  output logic              map_release,
  output logic              map_discard,
  output logic              preread_start,
  output logic              stream_step,
  output logic [8:0]        stream_position,
  output logic              receive_window,
  output logic              receive_beat,
  output logic              pass_valid,
  output logic              pass_last,
  output logic              pass_step,
  output logic [NUM_TX-1:0] mask_receive,
  output logic [NUM_TX-1:0] mask_pending,
  output logic [NUM_TX-1:0] previous_valid,
  output logic [NUM_TX-1:0] pending_previous_valid,
  output logic              write_buffer,
  output logic              symbol_start,
  output logic              tracker_start,
  output logic              tracker_busy,
  output logic              received_last,
  output logic              clear_all,
  output logic [NUM_TX-1:0] clear_tx,
  output logic              accumulator_clear,
  output logic              front_clock_on,
  output logic              gap_clock_on,
  output logic              back_clock_on,

  output logic              status_disabled,
  output logic              status_running,
  output logic              status_flush,
  output logic              count_received,
  output logic              count_dropped,
  output logic              event_idle,
  output logic              event_map_late,
  output logic              event_symbol_length,
  output logic              event_short_gap,
  output logic              event_bad_index
);

  // map_available implies map_holding, activate implies request_open
  symbol_seq #(
    .NUM_TX (NUM_TX)
  ) u_symbol_seq (
    .map_holding  (map_holding | map_available),
    .request_open (request_open | (|activate)),
    .*
  );

endmodule

// The register file takes the lock event's clock from the gap gate of the top level. Here that clock
// comes from a gate on clk with a free enable, so that the proof covers any opening of it.
module csr_environment #(
  parameter int NUM_TX = 4
) (
  input  logic                  clk,
  input  logic                  lock_event_clock_on,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  cfg_reset_n,
  input  logic                  port_closed,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [9:2]            request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  output logic                  acknowledge,
  output logic [31:0]           response_data,
  output logic                  response_error,
  output logic                  request_open,

  input  logic [7:0]            event_raise,
  input  logic [7:0]            event_seen,
  output logic [7:0]            event_pending,

  output logic                  enable,
  output logic [NUM_TX-1:0]     active,
  output logic [NUM_TX-1:0]     activate,
  output logic [6*NUM_TX-1:0]   spacing,
  output logic [9*NUM_TX-1:0]   centre,
  output logic [16*NUM_TX-1:0]  gain_slope,
  output logic [16*NUM_TX-1:0]  gain_drift,
  output logic [16*NUM_TX-1:0]  gain_phase,
  output logic [16*NUM_TX-1:0]  gain_freq,
  output logic [31:0]           lock_limit,
  output logic [3:0]            lock_count,

  input  logic                  status_disabled,
  input  logic                  status_running,
  input  logic                  status_flush,
  input  logic                  tracker_busy,
  input  logic                  received_last,
  input  logic                  count_received,
  input  logic                  count_dropped,
  input  logic [24*NUM_TX-1:0]  tau,
  input  logic [24*NUM_TX-1:0]  delta,
  input  logic [24*NUM_TX-1:0]  phi,
  input  logic [24*NUM_TX-1:0]  freq,
  input  logic [16*NUM_TX-1:0]  slope_angle,
  input  logic [16*NUM_TX-1:0]  drift_angle,
  input  logic [NUM_TX-1:0]     lock_status
);

  logic lock_event_clk;

  clock_gate u_lock_event_gate (
    .clk         (clk),
    .enable      (lock_event_clock_on),
    .test_enable (test_mode),
    .gated_clk   (lock_event_clk)
  );

  csr #(
    .NUM_TX (NUM_TX)
  ) u_csr (
    .*
  );

endmodule

// The map reader's pipeline gate is exact in functional mode only. With test_mode high the address
// register can load without a read and leave the pipeline's select and slot behind it, so test_mode
// is held at 0 here and a reset is assumed between scan test and operation.
module map_reader_functional #(
  parameter int NUM_TX = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              preread_start,
  input  logic              step,
  input  logic [8:0]        position,
  input  logic              owned_select,
  input  logic [NUM_TX-1:0] mask_receive,
  input  logic [NUM_TX-1:0] mask_pending,

  output logic              read,
  output logic              read_select,
  output logic [8:0]        read_address,
  input  logic [31:0]       map0_data,
  input  logic [31:0]       map1_data,

  output logic [23:0]       head_recip,
  output logic [2:0]        head_index,
  output logic              head_null,
  output logic              head_illegal,
  output logic [NUM_TX-1:0] head_tx,
  output logic              head_write,
  output logic              head_pass
);

  logic test_mode;

  assign test_mode = 1'b0;

  map_reader #(
    .NUM_TX (NUM_TX)
  ) u_map_reader (
    .*
  );

endmodule
