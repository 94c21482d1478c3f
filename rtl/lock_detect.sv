module lock_detect #(
  parameter int NUM_TX = 4
) (
  input  logic              gap_clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [15:0]       timing_limit,
  input  logic [15:0]       carrier_limit,
  input  logic [3:0]        count,
  input  logic [NUM_TX-1:0] active,
  input  logic              disabled,
  input  logic              clear_all,
  input  logic [NUM_TX-1:0] clear_tx,
  input  logic [NUM_TX-1:0] updated,
  input  logic [23:0]       innovation,
  input  logic              carrier_check,
  input  logic              timing_check,
  input  logic              loops_ran,
  input  logic [NUM_TX-1:0] update_select,
  input  logic              slot_begin,
  input  logic              slot_valid,
  input  logic              update_end,
  output logic [NUM_TX-1:0] locked,
  output logic              lock_changed,
  output logic              clock_request
);

  // Every register here is clocked from gap_clk, the tracker's unit clock. Outside a tracker run
  // that clock ticks only while clock_request holds: a pass or run count waits to be cleared, or a
  // LOCKED bit has changed.

  // |value| <= limit x 256 without a negation. For a negative value ~value is |value| - 1,
  // so the appended sign bit makes the compare strict there.
  function automatic logic within_limit(input logic [23:0] value, input logic [15:0] limit);
    logic [23:0] magnitude;
    magnitude = value ^ {24{value[23]}};
    within_limit = {magnitude, value[23]} <= {limit, 9'd0};
  endfunction

  // a clear or hold wins over an update in the same cycle
  logic [NUM_TX-1:0] zero;

  assign zero = {NUM_TX{clear_all | disabled}} | clear_tx | ~active;

  // innovation checks, carrier in step 1 and timing in step 8 of each slot. A clear or hold of
  // the transmitter from the start of its slot to the end of the update cancels its pass, since
  // the states that it judged are gone.
  logic              check_clk;
  logic              innovation_small;
  logic              carrier_small;
  logic              slot_zero;
  logic              cancelled;
  logic [NUM_TX-1:0] pass;

  assign innovation_small = within_limit(innovation, timing_check ? timing_limit : carrier_limit);
  assign slot_zero = slot_valid & (|(zero & update_select));

  clock_gate u_check_gate (
    .clk         (gap_clk),
    .enable      (slot_begin | carrier_check | timing_check | slot_zero | (|(zero & pass))),
    .test_enable (test_mode),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_small <= 1'b0;
      cancelled     <= 1'b0;
      pass          <= '0;
    end else begin
      if (slot_begin) begin
        cancelled <= slot_zero;
      end else if (slot_zero) begin
        cancelled <= 1'b1;
      end
      if (carrier_check) begin
        carrier_small <= innovation_small;
      end
      for (int t = 0; t < NUM_TX; t++) begin
        if (timing_check && update_select[t]) begin
          pass[t] <= loops_ran & carrier_small & innovation_small & ~cancelled & ~zero[t];
        end else if (zero[t]) begin
          pass[t] <= 1'b0;
        end
      end
    end
  end

  // run counts, all loaded with the last state write of the update
  logic [NUM_TX-1:0] run_held;

  for (genvar t = 0; t < NUM_TX; t++) begin : g_run
    logic       run_clk;
    logic [3:0] run;

    clock_gate u_run_gate (
      .clk         (gap_clk),
      .enable      ((update_end & updated[t]) | (zero[t] & run_held[t])),
      .test_enable (test_mode),
      .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        run <= '0;
      end else if (zero[t] || !pass[t]) begin
        run <= '0;
      end else if (run != 4'd15) begin
        run <= run + 4'd1;
      end
    end

    assign locked[t] = (count != 4'd0) & (run >= count) & active[t] & ~disabled;
    assign run_held[t] = run != 4'd0;
  end

  assign clock_request = lock_changed | (|(zero & (pass | run_held)));

  // status of the cycle before, for the event
  logic              status_clk;
  logic [NUM_TX-1:0] locked_previous;

  assign lock_changed = locked != locked_previous;

  clock_gate u_status_gate (
    .clk         (gap_clk),
    .enable      (lock_changed),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_previous <= '0;
    end else begin
      locked_previous <= locked;
    end
  end

endmodule
