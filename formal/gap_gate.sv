module gap_gate_check #(
  parameter int NUM_TX = 2
) (
  input logic              clk,
  input logic              test_mode,
  input logic              scan_en,
  input logic              cfg_reset_n,
  input logic              gate_enable,
  input logic              gap_clock_on,
  input logic              lock_changed,
  input logic              lock_event,
  input logic [NUM_TX-1:0] lock_status,
  input logic [NUM_TX-1:0] active,
  input logic [NUM_TX-1:0] activated,
  input logic              clear_all,
  input logic              disabled
);

  // causes of an opening outside the gap window
  logic [NUM_TX-1:0] held;
  logic [NUM_TX-1:0] held_before;
  logic              cfg_reset_before;
  logic              released;
  logic              started;
  logic [2:0]        recent;
  logic [NUM_TX-1:0] status_before;

  assign held = ~active | activated | {NUM_TX{clear_all | disabled}};
  assign released = cfg_reset_n & ~cfg_reset_before;
  assign started = lock_event | released;

  always_ff @(posedge clk) begin
    held_before <= held;
    cfg_reset_before <= cfg_reset_n;
    recent <= {recent[1:0], started};
    status_before <= lock_status;
  end

`ifdef FORMAL
  always_comb begin
    assume (!test_mode);
    assume (!scan_en);
  end
`endif

  // Outside the gap window the gate opens in the cycle in which a transmitter becomes held at 0 or LOCK_STATUS
  // changes, and for a LOCK event up to 3 cycles after it is raised or after the configuration reset ends, never
  // while that reset lasts.
  always_comb begin
    assert (!lock_changed || (lock_status != status_before));
    assert (!gate_enable || gap_clock_on || (|(held & ~held_before)) || lock_changed ||
            (cfg_reset_n && (released || (|recent))));
  end

endmodule

bind vsync gap_gate_check #(
  .NUM_TX (NUM_TX)
) u_gap_gate_check (
  .clk          (clk),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .cfg_reset_n  (cfg_reset_n),
  .gate_enable  (u_gap_gate.enable),
  .gap_clock_on (gap_clock_on),
  .lock_changed (lock_changed),
  .lock_event   (u_csr.event_raise[7]),
  .lock_status  (lock_status),
  .active       (active),
  .activated    (clear_tx),
  .clear_all    (clear_all),
  .disabled     (status_disabled)
);
