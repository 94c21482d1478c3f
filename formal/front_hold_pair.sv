// Two sequencers on the same inputs, with the rules of symbol_seq_environment folded in. Copy 0 takes
// the mutation and copy 1 stays as written. Every output but front_clock_on must match, and copy 0's
// front clock must be on whenever copy 1's is.
module front_hold_pair #(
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
  input  logic              tracker_done
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_sequencer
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
    logic [5*NUM_TX+37:0] others;

    // map_available implies map_holding, activate implies request_open
    symbol_seq #(
      .NUM_TX (NUM_TX)
    ) u_symbol_seq (
      .map_holding  (map_holding | map_available),
      .request_open (request_open | (|activate)),
      .*
    );

    assign others = {map_take, map_release, map_discard, preread_start, stream_step, stream_position,
                     receive_window, receive_beat, pass_valid, pass_last, pass_step, mask_receive, mask_pending,
                     previous_valid, pending_previous_valid, write_buffer, symbol_start, tracker_start,
                     tracker_busy, received_last, clear_all, clear_tx, accumulator_clear, gap_clock_on, back_clock_on,
                     status_disabled, status_running, status_flush, count_received, count_dropped, event_idle,
                     event_map_late, event_symbol_length, event_short_gap, event_bad_index};
  end

  always_comb begin
    assert (g_sequencer[0].others == g_sequencer[1].others);
    assert (!g_sequencer[1].front_clock_on || g_sequencer[0].front_clock_on);
  end

endmodule
