module tracker #(
  parameter int NUM_TX = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 start,
  input  logic [40*NUM_TX-1:0] slope_i,
  input  logic [40*NUM_TX-1:0] slope_q,
  input  logic [40*NUM_TX-1:0] drift_i,
  input  logic [40*NUM_TX-1:0] drift_q,
  input  logic [NUM_TX-1:0]    active,
  input  logic [NUM_TX-1:0]    previous_valid,
  input  logic                 clear_all,
  input  logic [NUM_TX-1:0]    clear_tx,
  input  logic [6*NUM_TX-1:0]  spacing,
  input  logic [16*NUM_TX-1:0] gain_slope,
  input  logic [16*NUM_TX-1:0] gain_drift,
  input  logic [16*NUM_TX-1:0] gain_phase,
  input  logic [16*NUM_TX-1:0] gain_freq,
  output logic [24*NUM_TX-1:0] tau,
  output logic [24*NUM_TX-1:0] delta,
  output logic [24*NUM_TX-1:0] phi,
  output logic [24*NUM_TX-1:0] freq,
  output logic [16*NUM_TX-1:0] slope_angle,
  output logic [16*NUM_TX-1:0] drift_angle,
  output logic                 done,
  input  logic [31:0]          lock_limit,
  input  logic [3:0]           lock_count,
  input  logic [NUM_TX-1:0]    configured,
  input  logic                 disabled,
  output logic [NUM_TX-1:0]    locked,
  output logic                 lock_changed,
  output logic                 lock_clock_request
);

  // Vector 2t is the slope sum of transmitter t and vector 2t + 1 its drift sum. They enter the
  // CORDIC one per cycle from the cycle after start, and with its 10-cycle latency the drift
  // angle of transmitter t is in its state register 2t + 12 cycles after start. The update of t
  // runs in slot t, 10 cycles long, from 12 + 10t cycles after start, so every angle is in place
  // before step 1 of its slot reads it.
  localparam int VECTORS   = 2 * NUM_TX;
  localparam int SLOT_DELAY = 10;
  localparam int COUNT_LAST = (VECTORS - 1 > SLOT_DELAY) ? VECTORS - 1 : SLOT_DELAY;

  // floor(2^16 / d + 1/2) for d = 1 .. 63, and 0 for d = 0
  function automatic logic [17*64-1:0] inverse_table();
    inverse_table = '0;
    for (int d = 1; d < 64; d++) begin
      inverse_table[17*d +: 17] = 17'(((1 << 17) + d) / (2 * d));
    end
  endfunction

  localparam logic [17*64-1:0] INVERSE = inverse_table();

  // per-transmitter views
  logic [39:0]       sum_slope_i  [NUM_TX];
  logic [39:0]       sum_slope_q  [NUM_TX];
  logic [39:0]       sum_drift_i  [NUM_TX];
  logic [39:0]       sum_drift_q  [NUM_TX];
  logic [23:0]       tau_word     [NUM_TX];
  logic [23:0]       delta_word   [NUM_TX];
  logic [23:0]       phi_word     [NUM_TX];
  logic [23:0]       freq_word    [NUM_TX];
  logic [15:0]       slope_word   [NUM_TX];
  logic [15:0]       drift_word   [NUM_TX];
  logic [5:0]        spacing_word [NUM_TX];
  logic [15:0]       k_slope_word [NUM_TX];
  logic [15:0]       k_drift_word [NUM_TX];
  logic [15:0]       k_phase_word [NUM_TX];
  logic [15:0]       k_freq_word  [NUM_TX];
  logic [NUM_TX-1:0] slope_zero;
  logic [NUM_TX-1:0] drift_zero;
  logic [7:0]        active_wide;

  assign active_wide = 8'(active);

  for (genvar t = 0; t < NUM_TX; t++) begin : g_view
    assign sum_slope_i[t]  = slope_i[40*t +: 40];
    assign sum_slope_q[t]  = slope_q[40*t +: 40];
    assign sum_drift_i[t]  = drift_i[40*t +: 40];
    assign sum_drift_q[t]  = drift_q[40*t +: 40];
    assign tau_word[t]     = tau[24*t +: 24];
    assign delta_word[t]   = delta[24*t +: 24];
    assign phi_word[t]     = phi[24*t +: 24];
    assign freq_word[t]    = freq[24*t +: 24];
    assign slope_word[t]   = slope_angle[16*t +: 16];
    assign drift_word[t]   = drift_angle[16*t +: 16];
    assign spacing_word[t] = spacing[6*t +: 6];
    assign k_slope_word[t] = gain_slope[16*t +: 16];
    assign k_drift_word[t] = gain_drift[16*t +: 16];
    assign k_phase_word[t] = gain_phase[16*t +: 16];
    assign k_freq_word[t]  = gain_freq[16*t +: 16];
  end

  // feed sequence
  logic               counting;
  logic [3:0]         since_start;
  logic               feed_valid;
  logic [VECTORS-1:0] feed_select;
  logic               counting_next;
  logic [3:0]         since_start_next;

  assign counting_next = start | (counting & (since_start != 4'(COUNT_LAST)));
  assign since_start_next = start ? 4'd0 : since_start + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      since_start <= '0;
      feed_valid  <= 1'b0;
      feed_select <= '0;
    end else begin
      counting    <= counting_next;
      if (start | counting) begin
        since_start <= since_start_next;
      end
      feed_valid  <= counting_next & (since_start_next < 4'(VECTORS)) & active_wide[since_start_next[3:1]];
      for (int k = 0; k < VECTORS; k++) begin
        feed_select[k] <= counting_next & (since_start_next == 4'(k));
      end
    end
  end

  // vectoring
  logic [39:0] feed_i;
  logic [39:0] feed_q;
  logic        cordic_valid;
  logic [15:0] cordic_angle;
  logic        cordic_zero;
  logic [3:0]  cordic_tag;

  // the sums are picked by a registered one-hot select, to keep the CORDIC's first stage short
  always_comb begin
    feed_i = '0;
    feed_q = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      feed_i |= (sum_slope_i[t] & {40{feed_select[2*t]}}) | (sum_drift_i[t] & {40{feed_select[2*t+1]}});
      feed_q |= (sum_slope_q[t] & {40{feed_select[2*t]}}) | (sum_drift_q[t] & {40{feed_select[2*t+1]}});
    end
  end

  cordic_vector u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (feed_valid),
    .in_i      (feed_i),
    .in_q      (feed_q),
    .in_tag    (since_start),
    .out_valid (cordic_valid),
    .out_angle (cordic_angle),
    .out_zero  (cordic_zero),
    .out_tag   (cordic_tag)
  );

  // slot sequence
  logic [9:0]        phase;
  logic [2:0]        slot_tx;
  logic              slot_active;
  logic [NUM_TX-1:0] slot_select;
  logic              timing_ok;
  logic              carrier_ok;
  logic              slot_start;
  logic              last_slot;
  logic [9:0]        phase_next;
  logic [2:0]        slot_tx_next;

  assign slot_start = counting & (since_start == 4'(SLOT_DELAY));
  assign last_slot = slot_tx == 3'(NUM_TX - 1);

  always_comb begin
    if (slot_start) begin
      phase_next = 10'd1;
    end else if (phase[9]) begin
      phase_next = last_slot ? 10'd0 : 10'd1;
    end else begin
      phase_next = {phase[8:0], 1'b0};
    end
  end

  assign slot_tx_next = slot_start ? 3'd0 : (phase[9] ? slot_tx + 3'd1 : slot_tx);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= '0;
      slot_tx     <= '0;
      slot_active <= 1'b0;
      slot_select <= '0;
      timing_ok   <= 1'b0;
      carrier_ok  <= 1'b0;
      done        <= 1'b0;
    end else begin
      phase       <= phase_next;
      slot_tx     <= slot_tx_next;
      slot_active <= (phase_next != '0) & active_wide[slot_tx_next];
      for (int t = 0; t < NUM_TX; t++) begin
        slot_select[t] <= (phase_next != '0) & (slot_tx_next == 3'(t));
      end
      if (phase[1]) begin
        timing_ok  <= ~|(slope_zero & slot_select);
        carrier_ok <= |(previous_valid & ~drift_zero & slot_select);
      end
      done        <= phase[9] & last_slot;
    end
  end

  // operands of the transmitter in its slot, picked by the registered one-hot select
  logic [23:0] tau_now;
  logic [23:0] delta_now;
  logic [23:0] phi_now;
  logic [23:0] freq_now;
  logic [15:0] slope_now;
  logic [15:0] drift_now;
  logic [5:0]  spacing_now;
  logic [15:0] k_slope_now;
  logic [15:0] k_drift_now;
  logic [15:0] k_phase_now;
  logic [15:0] k_freq_now;
  logic [16:0] inverse_now;
  logic [23:0] predicted;

  always_comb begin
    tau_now     = '0;
    delta_now   = '0;
    phi_now     = '0;
    freq_now    = '0;
    slope_now   = '0;
    drift_now   = '0;
    spacing_now = '0;
    k_slope_now = '0;
    k_drift_now = '0;
    k_phase_now = '0;
    k_freq_now  = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      tau_now     |= tau_word[t] & {24{slot_select[t]}};
      delta_now   |= delta_word[t] & {24{slot_select[t]}};
      phi_now     |= phi_word[t] & {24{slot_select[t]}};
      freq_now    |= freq_word[t] & {24{slot_select[t]}};
      slope_now   |= slope_word[t] & {16{slot_select[t]}};
      drift_now   |= drift_word[t] & {16{slot_select[t]}};
      spacing_now |= spacing_word[t] & {6{slot_select[t]}};
      k_slope_now |= k_slope_word[t] & {16{slot_select[t]}};
      k_drift_now |= k_drift_word[t] & {16{slot_select[t]}};
      k_phase_now |= k_phase_word[t] & {16{slot_select[t]}};
      k_freq_now  |= k_freq_word[t] & {16{slot_select[t]}};
    end
  end

  assign inverse_now = INVERSE[17*spacing_now +: 17];
  assign predicted = tau_now + delta_now;

  // Slot steps, each register written at the end of its step:
  //   0  tau_p = tau + delta, multiply d x tau_p
  //   1  e = (drift angle << 8) - freq, multiply e x K_PHASE
  //   2  multiply e x K_FREQ
  //   3  e = (slope angle << 8) - d x tau_p, multiply e x inv(d)
  //   4  write phi = phi + freq + rnd(e x K_PHASE)
  //   5  e1 = rnd(e x inv(d)) straight into the multiplier, multiply e1 x K_SLOPE, write freq
  //   6  multiply e1 x K_DRIFT
  //   8  write tau = tau_p + rnd(e1 x K_SLOPE)
  //   9  write delta = delta + rnd(e1 x K_DRIFT)
  // A product is ready two steps after its operands are loaded.
  logic [23:0] product;
  logic [23:0] rounded_product;
  logic [23:0] difference;
  logic [16:0] multiplier_b;

  assign difference = {phase[1] ? drift_now : slope_now, 8'd0} - (phase[1] ? freq_now : product);

  always_comb begin
    if (phase[0]) begin
      multiplier_b = {11'd0, spacing_now};
    end else if (phase[1]) begin
      multiplier_b = {1'b0, k_phase_now};
    end else if (phase[2]) begin
      multiplier_b = {1'b0, k_freq_now};
    end else if (phase[3]) begin
      multiplier_b = inverse_now;
    end else if (phase[5]) begin
      multiplier_b = {1'b0, k_slope_now};
    end else begin
      multiplier_b = {1'b0, k_drift_now};
    end
  end

  // predicted slope
  logic        tau_p_clk;
  logic [23:0] tau_p;

  clock_gate u_tau_p_gate (
    .clk         (clk),
    .enable      (phase[0] & slot_active),
    .test_enable (test_mode),
    .gated_clk   (tau_p_clk)
  );

  always_ff @(posedge tau_p_clk or negedge rst_n) begin
    if (!rst_n) begin
      tau_p <= '0;
    end else begin
      tau_p <= predicted;
    end
  end

  // multiplier operands
  logic        operand_a_clk;
  logic        operand_b_clk;
  logic [23:0] operand_a;
  logic [16:0] operand_b;
  logic        operand_round;

  clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      ((phase[0] | phase[1] | phase[3] | phase[5]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (operand_a_clk)
  );

  clock_gate u_operand_b_gate (
    .clk         (clk),
    .enable      ((phase[0] | phase[1] | phase[2] | phase[3] | phase[5] | phase[6]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (operand_b_clk)
  );

  always_ff @(posedge operand_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
    end else if (phase[0]) begin
      operand_a <= predicted;
    end else if (phase[5]) begin
      operand_a <= rounded_product;
    end else begin
      operand_a <= difference;
    end
  end

  always_ff @(posedge operand_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_b     <= '0;
      operand_round <= 1'b0;
    end else begin
      operand_b     <= multiplier_b;
      operand_round <= ~phase[0];
    end
  end

  // multiplier stage 1: two partial products over the low 9 and high 8 bits of operand b
  logic        partial_clk;
  logic [32:0] partial_low;
  logic [30:0] partial_high;
  logic        partial_negative;
  logic        partial_round;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      ((phase[1] | phase[2] | phase[3] | phase[4] | phase[6] | phase[7]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low      <= '0;
      partial_high     <= '0;
      partial_negative <= 1'b0;
      partial_round    <= 1'b0;
    end else begin
      partial_low      <= $signed({{9{operand_a[23]}}, operand_a}) * $signed({24'd0, operand_b[8:0]});
      partial_high     <= 31'($signed({{8{operand_a[23]}}, operand_a}) * $signed({24'd0, operand_b[16:9]}));
      partial_negative <= operand_a[23] & (operand_b != '0);
      partial_round    <= operand_round;
    end
  end

  // multiplier stage 2: sum and rnd(., 16), or the low 24 bits for d x tau_p
  // Bits above 39 are dropped, since rnd(., 16) keeps only 24 of them.
  logic [39:0] full_product;
  logic [39:0] round_term;

  assign round_term = partial_round ? {24'd0, ~partial_negative, {15{partial_negative}}} : 40'd0;
  assign full_product = {{7{partial_low[32]}}, partial_low} + {partial_high, 9'd0} + round_term;
  assign rounded_product = partial_round ? full_product[39:16] : full_product[23:0];

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((phase[2] | phase[3] | phase[4] | phase[7] | phase[8]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= rounded_product;
    end
  end

  // state update
  // The addend of each write is registered a step ahead, so a write is one adder from registers.
  logic        addend_clk;
  logic [23:0] addend;
  logic [23:0] state_data;

  clock_gate u_addend_gate (
    .clk         (clk),
    .enable      ((phase[3] | phase[4] | phase[8]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk or negedge rst_n) begin
    if (!rst_n) begin
      addend <= '0;
    end else if (phase[3]) begin
      addend <= phi_now + freq_now;
    end else if (phase[4]) begin
      addend <= freq_now;
    end else begin
      addend <= delta_now;
    end
  end

  assign state_data = (phase[8] ? tau_p : addend) + product;

  // lock detection. Operand a holds the carrier innovation e in steps 2 and 3 and the timing
  // innovation e1 from step 6 on.
  lock_detect #(
    .NUM_TX (NUM_TX)
  ) u_lock_detect (
    .gap_clk       (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .timing_limit  (lock_limit[15:0]),
    .carrier_limit (lock_limit[31:16]),
    .count         (lock_count),
    .active        (configured),
    .disabled      (disabled),
    .clear_all     (clear_all),
    .clear_tx      (clear_tx),
    .updated       (active),
    .innovation    (operand_a),
    .carrier_check (phase[3] & slot_active),
    .timing_check  (phase[7] & slot_active),
    .loops_ran     (timing_ok & carrier_ok),
    .update_select (slot_select),
    .slot_begin    (phase[0] & slot_active),
    .slot_valid    (slot_active),
    .update_end    (phase[9] & last_slot),
    .locked        (locked),
    .lock_changed  (lock_changed),
    .clock_request (lock_clock_request)
  );

  for (genvar t = 0; t < NUM_TX; t++) begin : g_state
    logic timing_write;
    logic carrier_write;

    assign timing_write = slot_select[t] & slot_active & timing_ok;
    assign carrier_write = slot_select[t] & slot_active & carrier_ok;

    track_state u_state (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clear       (clear_all | clear_tx[t]),
      .tau_write   (phase[8] & timing_write),
      .delta_write (phase[9] & timing_write),
      .phi_write   (phase[4] & carrier_write),
      .freq_write  (phase[5] & carrier_write),
      .state_data  (state_data),
      .slope_write (cordic_valid & (cordic_tag == 4'(2 * t))),
      .drift_write (cordic_valid & (cordic_tag == 4'(2 * t + 1))),
      .angle       (cordic_angle),
      .angle_zero  (cordic_zero),
      .tau         (tau[24*t +: 24]),
      .delta       (delta[24*t +: 24]),
      .phi         (phi[24*t +: 24]),
      .freq        (freq[24*t +: 24]),
      .slope_angle (slope_angle[16*t +: 16]),
      .drift_angle (drift_angle[16*t +: 16]),
      .slope_zero  (slope_zero[t]),
      .drift_zero  (drift_zero[t])
    );
  end

endmodule
