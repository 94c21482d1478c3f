// Two input stages on the sequencer and the quotient-buffer control of front_unit_environment, with
// the rules of symbol_seq_environment. Copy 1 takes u_front_gate's clock and copy 0 a clock that is
// also open in any further cycle that extra_open chooses, which covers every added opening of survivor
// 111's gate. Each data register of a stage carries a tag that loads with it, from mark at the
// operands and from the tag of the stage ahead otherwise, and from a reset mark of its own stage at a
// reset. A stage computes only from the stage ahead (formal/input_stage_reads.ys), and both copies load
// their operands from the same ports, so a quotient whose tags agree for every choice of the marks came
// from the same cycle's operands, or from the same reset of the same stage, and is the same. The tags
// must agree in every cycle in which a quotient buffer writes the quotient or the correlator reads it.
module front_quotient_pair #(
  parameter int NUM_TX = 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              fft_valid,
  input  logic              fft_last,
  input  logic [31:0]       fft_data,
  input  logic              enable,
  input  logic [NUM_TX-1:0] active,
  input  logic [NUM_TX-1:0] activate,
  input  logic              request_open,
  input  logic              map_available,
  input  logic              map_holding,
  input  logic              map_owned,
  input  logic              tracker_done,

  input  logic [23:0]       head_recip,
  input  logic              head_illegal,
  input  logic [NUM_TX-1:0] head_tx,
  input  logic              head_write,
  input  logic              head_pass,
  input  logic [31:0]       qbuf0_data,
  input  logic [31:0]       qbuf1_data,

  input  logic              extra_open,
  input  logic              mark,
  input  logic [2:0]        reset_mark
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

  logic              qbuf0_enable;
  logic              qbuf0_write;
  logic [8:0]        qbuf0_address;
  logic              qbuf1_enable;
  logic              qbuf1_write;
  logic [8:0]        qbuf1_address;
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

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        front_clk;
    logic        quotient_valid;
    logic [31:0] quotient;
    logic        operand_tag;
    logic        product_tag;
    logic        result_tag;

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (front_clock_on | (copy == 0 && extra_open)),
      .test_enable (test_mode),
      .gated_clk   (front_clk)
    );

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

    always_ff @(posedge u_input_stage.operand_clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_tag <= reset_mark[0];
      end else begin
        operand_tag <= mark;
      end
    end

    always_ff @(posedge u_input_stage.product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_tag <= reset_mark[1];
      end else begin
        product_tag <= operand_tag;
      end
    end

    always_ff @(posedge u_input_stage.result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_tag <= reset_mark[2];
      end else begin
        result_tag <= product_tag;
      end
    end
  end

  always_comb begin
    assert (!(qbuf0_write | qbuf1_write | (correlate_valid & (|correlate_tx))) ||
            g_copy[0].result_tag == g_copy[1].result_tag);
  end

endmodule
