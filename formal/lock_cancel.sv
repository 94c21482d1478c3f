module tracker_environment #(
  parameter int NUM_TX = 2
) (
  input logic              clk,
  input logic              rst_n,
  input logic              test_mode,
  input logic              start,
  input logic              done,
  input logic [NUM_TX-1:0] active,
  input logic [NUM_TX-1:0] previous_valid,
  input logic [NUM_TX-1:0] configured,
  input logic [NUM_TX-1:0] clear_tx,
  input logic              clear_all,
  input logic              disabled
);

  logic              busy;
  logic [NUM_TX-1:0] active_held;
  logic [NUM_TX-1:0] previous_valid_held;
  logic [NUM_TX-1:0] configured_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      active_held <= '0;
      previous_valid_held <= '0;
      configured_before <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        active_held <= active;
        previous_valid_held <= previous_valid;
      end else if (done) begin
        busy <= 1'b0;
      end
      configured_before <= configured;
    end
  end

  // The tracker's inputs are free here, so the sequencer's and the register file's own rules are assumed: a start
  // only while no update runs, the mask and previous-valid bits held through an update, no enable or disable during
  // one, and an activation only in the first cycle of a set ACTIVE bit.
  always_comb begin
    assume (!test_mode);
    assume (!(start && (busy || done)));
    assume (!((start || busy) && (clear_all || disabled)));
    assume (clear_tx == (configured & ~configured_before));
    if (busy) begin
      assume (active == active_held);
      assume (previous_valid == previous_valid_held);
    end
  end

endmodule

module lock_cancel_check #(
  parameter int NUM_TX = 2
) (
  input logic              clk,
  input logic              rst_n,
  input logic [NUM_TX-1:0] slot_select,
  input logic              slot_active,
  input logic              symbol_done,
  input logic [NUM_TX-1:0] configured,
  input logic [NUM_TX-1:0] activated,
  input logic              held_all,
  input logic [NUM_TX-1:0] locked,
  input logic [NUM_TX-1:0] run_held
);

  // holds seen from the first cycle of each transmitter's slot to the SYMBOL cycle
  logic [NUM_TX-1:0] held;
  logic [NUM_TX-1:0] in_slot;
  logic [NUM_TX-1:0] window;
  logic [NUM_TX-1:0] window_now;
  logic [NUM_TX-1:0] cancel;
  logic [NUM_TX-1:0] cancel_now;
  logic [NUM_TX-1:0] cancelled;

  assign held = ~configured | activated | {NUM_TX{held_all}};
  assign in_slot = slot_select & {NUM_TX{slot_active}};
  assign window_now = window | in_slot;
  assign cancel_now = cancel | (window_now & held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      cancel <= '0;
      cancelled <= '0;
    end else begin
      window <= symbol_done ? '0 : window_now;
      cancel <= symbol_done ? '0 : cancel_now;
      cancelled <= symbol_done ? cancel_now : '0;
    end
  end

  // a cancelled update leaves LOCKED(t) at 0 in the SYMBOL cycle and the run count at 0 after it
  always_comb begin
    if (symbol_done) begin
      assert ((cancel_now & locked) == '0);
    end
    assert ((cancelled & run_held) == '0);
  end

endmodule

bind tracker tracker_environment #(
  .NUM_TX (NUM_TX)
) u_tracker_environment (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_mode      (test_mode),
  .start          (start),
  .done           (done),
  .active         (active),
  .previous_valid (previous_valid),
  .configured     (configured),
  .clear_tx       (clear_tx),
  .clear_all      (clear_all),
  .disabled       (disabled)
);

bind tracker lock_cancel_check #(
  .NUM_TX (NUM_TX)
) u_lock_cancel_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .slot_select (slot_select),
  .slot_active (slot_active),
  .symbol_done (done),
  .configured  (configured),
  .activated   (clear_tx),
  .held_all    (clear_all | disabled),
  .locked      (locked),
  .run_held    (u_lock_detect.run_held)
);
