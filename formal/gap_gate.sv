module gap_gate_check #(
  parameter int NUM_TX = 2
) (
  input logic              clk,
  input logic              test_mode,
  input logic              scan_en,
  input logic              cfg_rst_n,
  input logic              cfg_reset_n,
  input logic              gate_enable,
  input logic              gap_clock_on,
  input logic              lock_changed,
  input logic [NUM_TX-1:0] active,
  input logic [NUM_TX-1:0] activated,
  input logic              clear_all,
  input logic              disabled
);

  // causes of an opening outside the gap window
  logic [NUM_TX-1:0] held;
  logic [NUM_TX-1:0] held_before;
  logic              cfg_reset_before;
  logic              started;
  logic [2:0]        recent;

  assign held = ~active | activated | {NUM_TX{clear_all | disabled}};
  assign started = lock_changed | (cfg_reset_n & ~cfg_reset_before);

  always_ff @(posedge clk) begin
    held_before <= held;
    cfg_reset_before <= cfg_reset_n;
    recent <= {recent[1:0], started};
  end

`ifdef FORMAL
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end
`ifdef CONFIGURATION_RUNNING
  always_comb begin
    assume (cfg_rst_n);
  end
`endif
`endif

  // Outside the gap window the gate opens in the cycle in which a transmitter becomes held at 0 or LOCK_STATUS
  // changes, and for a LOCK event up to 3 cycles after it is raised or after the configuration reset ends, never
  // while that reset lasts.
  always_comb begin
    assert (!gate_enable || gap_clock_on || (|(held & ~held_before)) || (cfg_reset_n && (started || (|recent))));
  end

endmodule

bind vsync gap_gate_check #(
  .NUM_TX (NUM_TX)
) u_gap_gate_check (
  .clk          (clk),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .cfg_rst_n    (cfg_rst_n),
  .cfg_reset_n  (cfg_reset_n),
  .gate_enable  (u_gap_gate.enable),
  .gap_clock_on (gap_clock_on),
  .lock_changed (lock_changed),
  .active       (active),
  .activated    (clear_tx),
  .clear_all    (clear_all),
  .disabled     (status_disabled)
);
