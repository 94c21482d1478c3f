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

  // Vector 2t is the drift sum of transmitter t and vector 2t + 1 its slope sum. A vector enters
  // the CORDIC every six cycles from the cycle after start, and its angle is in its state
  // register ten cycles after it entered. The update of t runs in slot t, 13 cycles long, from
  // 12 + 13t cycles after start. Step 0 reads the drift angle and step 5 the slope angle, which
  // for t = 0 is the first cycle in which it is in place.
  localparam int VECTORS = 2 * NUM_TX;

  // floor(2^16 / d + 1/2) for d = 1 .. 63, and 0 for d = 0
  function automatic logic [17*64-1:0] inverse_table();
    inverse_table = '0;
    for (int d = 1; d < 64; d++) begin
      inverse_table[17*d +: 17] = 17'(((1 << 17) + d) / (2 * d));
    end
  endfunction

  localparam logic [17*64-1:0] INVERSE = inverse_table();

  // per-transmitter views
  // The sums are read in 34 bits, enough for 512 products of magnitude 2^23, so bits 39:34 only
  // repeat the sign.
  logic [33:0]       sum_slope_i  [NUM_TX];
  logic [33:0]       sum_slope_q  [NUM_TX];
  logic [33:0]       sum_drift_i  [NUM_TX];
  logic [33:0]       sum_drift_q  [NUM_TX];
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
    assign sum_slope_i[t]  = slope_i[40*t +: 34];
    assign sum_slope_q[t]  = slope_q[40*t +: 34];
    assign sum_drift_i[t]  = drift_i[40*t +: 34];
    assign sum_drift_q[t]  = drift_q[40*t +: 34];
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
  // The select stays on one vector for six cycles, and the CORDIC reads it in the first two.
  logic [VECTORS-1:0] feed_select;
  logic [5:0]         feed_phase;
  logic               feed_valid;
  logic [3:0]         feed_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_select <= '0;
      feed_phase  <= '0;
    end else if (start) begin
      feed_select <= VECTORS'(1);
      feed_phase  <= 6'd1;
    end else if (feed_phase[5]) begin
      feed_select <= feed_select << 1;
      feed_phase  <= {5'd0, ~feed_select[VECTORS-1]};
    end else begin
      feed_phase  <= feed_phase << 1;
    end
  end

  always_comb begin
    feed_valid = 1'b0;
    feed_tag = '0;
    for (int k = 0; k < VECTORS; k++) begin
      feed_valid |= feed_select[k] & active_wide[k / 2];
      feed_tag |= 4'(k) & {4{feed_select[k]}};
    end
    feed_valid &= feed_phase[0];
  end

  // vectoring
  logic [33:0] feed_i;
  logic [33:0] feed_q;
  logic        cordic_valid;
  logic [15:0] cordic_angle;
  logic        cordic_zero;
  logic [3:0]  cordic_tag;

  always_comb begin
    feed_i = '0;
    feed_q = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      feed_i |= (sum_drift_i[t] & {34{feed_select[2*t]}}) | (sum_slope_i[t] & {34{feed_select[2*t+1]}});
      feed_q |= (sum_drift_q[t] & {34{feed_select[2*t]}}) | (sum_slope_q[t] & {34{feed_select[2*t+1]}});
    end
  end

  cordic_vector u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (feed_valid),
    .in_i      (feed_i),
    .in_q      (feed_q),
    .in_tag    (feed_tag),
    .out_valid (cordic_valid),
    .out_angle (cordic_angle),
    .out_zero  (cordic_zero),
    .out_tag   (cordic_tag)
  );

  // slot sequence
  logic [12:0]       phase;
  logic [2:0]        slot_tx;
  logic              slot_active;
  logic [NUM_TX-1:0] slot_select;
  logic              timing_ok;
  logic              carrier_ok;
  logic              slot_start;
  logic              last_slot;
  logic [12:0]       phase_next;
  logic [2:0]        slot_tx_next;

  assign slot_start = feed_phase[4] & feed_select[1];
  assign last_slot = slot_tx == 3'(NUM_TX - 1);

  always_comb begin
    if (slot_start) begin
      phase_next = 13'd1;
    end else if (phase[12]) begin
      phase_next = last_slot ? 13'd0 : 13'd1;
    end else begin
      phase_next = {phase[11:0], 1'b0};
    end
  end

  assign slot_tx_next = slot_start ? 3'd0 : (phase[12] ? slot_tx + 3'd1 : slot_tx);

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
      if (phase[2]) begin
        carrier_ok <= |(previous_valid & ~drift_zero & slot_select);
      end
      if (phase[5]) begin
        timing_ok <= ~|(slope_zero & slot_select);
      end
      done        <= phase[12] & last_slot;
    end
  end

  // an activation in a transmitter's own slot clears its states, and the steps that remain of the slot
  // write none of them
  logic slot_cancelled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cancelled <= 1'b0;
    end else if (phase_next[0]) begin
      slot_cancelled <= 1'b0;
    end else if (|(clear_tx & slot_select)) begin
      slot_cancelled <= 1'b1;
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

  // Slot steps, each register written at the end of its step. A product b x a takes a high pass
  // (b[16:9] x a into high_sum) and then a low pass (b[8:0] x a + high_sum x 2^9, rounded).
  //    0  e = (drift angle << 8) - freq into operand a
  //    1  high pass e x K_PHASE, addend = phi + freq
  //    2  low pass e x K_PHASE
  //    3  high pass e x K_FREQ, write phi = addend + rnd(e x K_PHASE), addend = freq
  //    4  low pass e x K_FREQ, tau_p = tau + delta into operand a
  //    5  e = (slope angle << 8) - d x tau_p in one pass into operand a,
  //       write freq = addend + rnd(e x K_FREQ)
  //    6  high pass e x inv(d)
  //    7  low pass, e1 = rnd(e x inv(d)) into operand a
  //    8  high pass e1 x K_SLOPE, addend = tau + delta
  //    9  low pass e1 x K_SLOPE
  //   10  high pass e1 x K_DRIFT, write tau = addend + rnd(e1 x K_SLOPE), addend = delta
  //   11  low pass e1 x K_DRIFT
  //   12  write delta = addend + rnd(e1 x K_DRIFT)
  logic        high_pass;
  logic        low_pass;
  logic        spacing_pass;
  logic [23:0] operand_a;
  logic [39:0] full_product;
  logic [23:0] rounded_product;
  logic [23:0] product;
  logic [23:0] addend;

  assign high_pass = phase[1] | phase[3] | phase[6] | phase[8] | phase[10];
  assign low_pass = phase[2] | phase[4] | phase[7] | phase[9] | phase[11];
  assign spacing_pass = phase[5];

  // shared adder: e in step 0, phi + freq in 1, tau + delta in 4 and 8
  logic [23:0] sum_left;
  logic [23:0] sum_right;
  logic [23:0] sum;

  always_comb begin
    sum_left = tau_now;
    sum_right = delta_now;
    if (phase[0]) begin
      sum_left = {drift_now, 8'd0};
      sum_right = ~freq_now;
    end
    if (phase[1]) begin
      sum_left = phi_now;
      sum_right = freq_now;
    end
  end

  assign sum = sum_left + sum_right + {23'd0, phase[0]};

  logic operand_a_clk;

  clock_gate u_operand_a_gate (
    .clk         (clk),
    .enable      ((phase[0] | phase[4] | phase[5] | phase[7]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (operand_a_clk)
  );

  always_ff @(posedge operand_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
    end else if (phase[5]) begin
      operand_a <= full_product[23:0];
    end else if (phase[7]) begin
      operand_a <= rounded_product;
    end else begin
      operand_a <= sum;
    end
  end

  // Booth digits of the next pass
  // The digits are registered instead of operand b, which takes the encoding off the multiplier
  // path. Multiplying by -d turns e = (slope angle << 8) - d x tau_p into one pass.
  logic [16:0] multiplier_b;
  logic        take_high;
  logic [8:0]  chunk;
  logic [10:0] booth_bits;
  logic [4:0]  single_next;
  logic [4:0]  double_next;
  logic [4:0]  negate_next;
  logic        digit_clk;
  logic [4:0]  booth_single;
  logic [4:0]  booth_double;
  logic [4:0]  booth_negate;
  logic        operand_nonzero;

  always_comb begin
    if (phase[0] | phase[1]) begin
      multiplier_b = {1'b0, k_phase_now};
    end else if (phase[2] | phase[3]) begin
      multiplier_b = {1'b0, k_freq_now};
    end else if (phase[4]) begin
      multiplier_b = {11'd0, spacing_now};
    end else if (phase[5] | phase[6]) begin
      multiplier_b = inverse_now;
    end else if (phase[7] | phase[8]) begin
      multiplier_b = {1'b0, k_slope_now};
    end else begin
      multiplier_b = {1'b0, k_drift_now};
    end
  end

  assign take_high = phase[0] | phase[2] | phase[5] | phase[7] | phase[9];
  assign chunk = take_high ? {1'b0, multiplier_b[16:9]} : multiplier_b[8:0];
  assign booth_bits = {1'b0, chunk, 1'b0};

  for (genvar k = 0; k < 5; k++) begin : g_digit
    logic [2:0] digit;

    assign digit = booth_bits[2*k +: 3];
    assign single_next[k] = digit[1] ^ digit[0];
    assign double_next[k] = (digit == 3'b100) | (digit == 3'b011);
    assign negate_next[k] = digit[2] ^ phase[4];
  end

  clock_gate u_digit_gate (
    .clk         (clk),
    .enable      ((|phase[10:0]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk or negedge rst_n) begin
    if (!rst_n) begin
      booth_single    <= '0;
      booth_double    <= '0;
      booth_negate    <= '0;
      operand_nonzero <= 1'b0;
    end else begin
      booth_single    <= single_next;
      booth_double    <= double_next;
      booth_negate    <= negate_next;
      operand_nonzero <= multiplier_b != '0;
    end
  end

  // multiplier pass: five Booth rows, summed in carry-save form
  // Row k is a x digit k, inverted for a negative digit, with its sign bit inverted and its +1
  // in column 2k. The constant puts back the sign weights, -2^(24 + 2k) for every row. The last
  // row carries high_sum in a low pass and the slope angle in the spacing pass.
  localparam logic [39:0] SIGN_CONSTANT = 40'hFE_AB00_0000;

  function automatic logic [79:0] compress(input logic [39:0] first, input logic [39:0] second, input logic [39:0] third);
    compress = {first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1};
  endfunction

  logic [24:0] multiplicand;
  logic [39:0] row [8];
  logic [30:0] high_sum;
  logic        product_negative;

  assign multiplicand = {operand_a[23], operand_a};

  for (genvar k = 0; k < 5; k++) begin : g_row
    logic [24:0] bits;

    assign bits = ((multiplicand & {25{booth_single[k]}}) | ({multiplicand[23:0], 1'b0} & {25{booth_double[k]}}))
                  ^ {25{booth_negate[k]}};
    assign row[k] = 40'({~bits[24], bits[23:0]}) << (2 * k);
  end

  // rnd(., 16) adds 2^15, less one for a negative product
  assign product_negative = operand_a[23] & operand_nonzero;
  assign row[5] = {31'd0, booth_negate[4], 1'b0, booth_negate[3], 1'b0, booth_negate[2], 1'b0, booth_negate[1], 1'b0, booth_negate[0]};
  assign row[6] = SIGN_CONSTANT | (low_pass ? {24'd0, ~product_negative, {15{product_negative}}} : 40'd0);
  assign row[7] = ({high_sum, 9'd0} & {40{low_pass}}) | ({16'd0, slope_now, 8'd0} & {40{spacing_pass}});

  logic [39:0] sum_1a;
  logic [39:0] carry_1a;
  logic [39:0] sum_1b;
  logic [39:0] carry_1b;
  logic [39:0] sum_2a;
  logic [39:0] carry_2a;
  logic [39:0] sum_2b;
  logic [39:0] carry_2b;
  logic [39:0] sum_3;
  logic [39:0] carry_3;
  logic [39:0] sum_4;
  logic [39:0] carry_4;

  assign {sum_1a, carry_1a} = compress(row[0], row[1], row[2]);
  assign {sum_1b, carry_1b} = compress(row[3], row[4], row[5]);
  assign {sum_2a, carry_2a} = compress(sum_1a, carry_1a, sum_1b);
  assign {sum_2b, carry_2b} = compress(carry_1b, row[6], row[7]);
  assign {sum_3, carry_3} = compress(sum_2a, carry_2a, sum_2b);
  assign {sum_4, carry_4} = compress(sum_3, carry_3, carry_2b);
  assign full_product = sum_4 + carry_4;
  assign rounded_product = full_product[39:16];

  // high half of the product
  logic high_clk;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_pass & slot_active),
    .test_enable (test_mode),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum <= '0;
    end else begin
      high_sum <= full_product[30:0];
    end
  end

  // product and addend
  logic        product_clk;
  logic        addend_clk;
  logic [23:0] state_data;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((phase[2] | phase[4] | phase[9] | phase[11]) & slot_active),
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

  clock_gate u_addend_gate (
    .clk         (clk),
    .enable      ((phase[1] | phase[3] | phase[8] | phase[10]) & slot_active),
    .test_enable (test_mode),
    .gated_clk   (addend_clk)
  );

  always_ff @(posedge addend_clk or negedge rst_n) begin
    if (!rst_n) begin
      addend <= '0;
    end else if (phase[3]) begin
      addend <= freq_now;
    end else if (phase[10]) begin
      addend <= delta_now;
    end else begin
      addend <= sum;
    end
  end

  assign state_data = addend + product;

  // lock detection. Operand a holds the carrier innovation e in steps 1 to 4 and the timing
  // innovation e1 from step 8 on.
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
    .carrier_check (phase[1] & slot_active),
    .timing_check  (phase[8] & slot_active),
    .loops_ran     (timing_ok & carrier_ok),
    .update_select (slot_select),
    .slot_begin    (phase[0] & slot_active),
    .slot_valid    (slot_active),
    .update_end    (phase[12] & last_slot),
    .locked        (locked),
    .lock_changed  (lock_changed),
    .clock_request (lock_clock_request)
  );

  for (genvar t = 0; t < NUM_TX; t++) begin : g_state
    logic timing_write;
    logic carrier_write;

    assign timing_write = slot_select[t] & slot_active & timing_ok & ~slot_cancelled;
    assign carrier_write = slot_select[t] & slot_active & carrier_ok & ~slot_cancelled;

    track_state u_state (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .clear       (clear_all | clear_tx[t]),
      .tau_write   (phase[10] & timing_write),
      .delta_write (phase[12] & timing_write),
      .phi_write   (phase[3] & carrier_write),
      .freq_write  (phase[5] & carrier_write),
      .state_data  (state_data),
      .slope_write (cordic_valid & (cordic_tag == 4'(2 * t + 1))),
      .drift_write (cordic_valid & (cordic_tag == 4'(2 * t))),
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
