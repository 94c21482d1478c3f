module rotator #(
  parameter int NUM_TX = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   pass_valid,
  input  logic [8:0]             pass_position,
  input  logic                   pass_last,
  input  logic [2:0]             pass_index,
  input  logic                   pass_null,
  input  logic                   pass_zero,
  input  logic [NUM_TX-1:0]      pass_tx,
  input  logic [31:0]            quotient,
  input  logic [24*NUM_TX-1:0]   tau,
  input  logic [24*NUM_TX-1:0]   phi,
  input  logic [9*NUM_TX-1:0]    centre,
  output logic                   m_axis_corr_tvalid,
  output logic [31:0]            m_axis_corr_tdata,
  output logic                   m_axis_corr_tlast,
  output logic [3:0]             m_axis_corr_tuser
);

  // atan(2^-i) in units of 2^-16 turn
  function automatic logic [13:0] micro_angle(input int index);
    case (index)
      0: micro_angle = 14'd8192;
      1: micro_angle = 14'd4836;
      2: micro_angle = 14'd2555;
      3: micro_angle = 14'd1297;
      4: micro_angle = 14'd651;
      5: micro_angle = 14'd326;
      6: micro_angle = 14'd163;
      7: micro_angle = 14'd81;
      8: micro_angle = 14'd41;
      9: micro_angle = 14'd20;
      10: micro_angle = 14'd10;
      11: micro_angle = 14'd5;
      12: micro_angle = 14'd3;
      default: micro_angle = 14'd1;
    endcase
  endfunction

  // a + b + carry_in on a Sklansky prefix network. Synthesis maps '+' onto a Kogge-Stone network,
  // which has the same depth and about twice the prefix cells.
  function automatic logic [33:0] prefix_add(
    input logic [33:0] a,
    input logic [33:0] b,
    input logic        carry_in
  );
    logic [34:0] generate_bit;
    logic [34:0] propagate;
    logic [34:0] half_sum;
    generate_bit = {a & b, carry_in};
    propagate = {a ^ b, 1'b0};
    half_sum = propagate;
    for (int l = 0; l < 6; l++) begin
      for (int i = 0; i < 35; i++) begin
        if ((i >> l) & 1) begin
          generate_bit[i] = generate_bit[i] | (propagate[i] & generate_bit[((i >> l) << l) - 1]);
          propagate[i] = propagate[i] & propagate[((i >> l) << l) - 1];
        end
      end
    end
    prefix_add = half_sum[34:1] ^ generate_bit[33:0];
  endfunction

  // value + rnd(operand, shift), or value - rnd(operand, shift) when subtract is set.
  // the rounding increment goes into the carry-in, so each step is a single adder
  function automatic logic signed [17:0] rotate_term(
    input logic signed [17:0] value,
    input logic signed [17:0] operand,
    input logic [4:0]         shift,
    input logic               subtract
  );
    logic signed [17:0] shifted;
    logic [17:0]        below_half;
    logic               round_bit;
    shifted = operand >>> shift;
    if (shift == 5'd0) begin
      round_bit = 1'b0;
    end else begin
      below_half = (18'd1 << (shift - 5'd1)) - 18'd1;
      round_bit = operand[shift - 5'd1] & (~operand[17] | (|(operand & below_half)));
    end
    rotate_term = 18'(prefix_add(34'(value), 34'(subtract ? ~shifted : shifted), subtract ^ round_bit));
  endfunction

  // the residual is kept as ~r, so its sign bit is set exactly when r >= 0
  function automatic logic signed [15:0] residual_step(
    input logic signed [15:0] residual,
    input logic [13:0]        step_angle
  );
    if (residual[15]) begin
      residual_step = residual + 16'(step_angle);
    end else begin
      residual_step = residual - 16'(step_angle);
    end
  endfunction

  // three rows to two, as {carry, sum}
  function automatic logic [65:0] carry_save(
    input logic [32:0] a,
    input logic [32:0] b,
    input logic [32:0] c
  );
    carry_save = {33'((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // rnd(value * 19898, 15) then sat16, negated first when negate is set. The operand arrives
  // complemented where negate is set, and the +1 of the negation goes into the bias.
  function automatic logic [15:0] scale_output(
    input logic signed [17:0] complemented,
    input logic               negate
  );
    logic               negative;
    logic signed [32:0] operand;
    logic signed [32:0] bias;
    logic [65:0]        first;
    logic [65:0]        second;
    logic [65:0]        third;
    logic [65:0]        fourth;
    logic [65:0]        fifth;
    logic [32:0]        total;
    negative = negate ? (complemented[17] & ~&complemented) : complemented[17];
    operand = 33'(complemented);

    // bias: 2^14 for the rounding, 19898 for the negation, 3 for the three subtracted rows,
    // which are complemented, and -1 for a negative product, which clears bit 0 of the odd sum
    bias = (negate ? 33'sd36285 : 33'sd16387) ^ 33'(negative);

    first = carry_save(operand << 14, operand << 12, ~(operand << 9));
    second = carry_save(~(operand << 6), ~(operand << 3), operand << 1);
    third = carry_save(first[32:0], first[65:33], second[32:0]);
    fourth = carry_save(second[65:33], bias, third[32:0]);
    fifth = carry_save(third[65:33], fourth[32:0], fourth[65:33]);

    total = 33'(prefix_add(34'(fifth[32:0]), 34'(fifth[65:33]), 1'b0));

    // saturation is decided from the operand against the thresholds of the rounded product
    // (53962 and -53964 for the operand value), so that it does not wait for the adders
    if (complemented >= (negate ? 18'sd53961 : 18'sd53962)) begin
      scale_output = 16'h7fff;
    end else if (complemented <= (negate ? -18'sd53965 : -18'sd53964)) begin
      scale_output = 16'h8000;
    end else begin
      scale_output = total[30:15];
    end
  endfunction

  // stage j holds the beat of pass cycle k in cycle k + j + 1. Each stage keeps whether its beat is
  // rotated, and the output fields wait in the ring.
  logic [9:0] valid_pipe;
  logic [9:0] live_pipe;
  logic [9:0] data_enable;
  logic [9:0] data_clk;

  assign data_enable = {live_pipe[8:0], pass_valid & ~pass_zero};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      live_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[8:0], pass_valid};
      live_pipe <= data_enable;
    end
  end

  for (genvar j = 0; j < 10; j++) begin : g_stage
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable[j]),
      .test_enable (test_mode),
      .gated_clk   (data_clk[j])
    );
  end

  // output fields {last, null, index} in a ring of ten entries. The write pointer counts the beats
  // that enter and the read pointer those that leave stage 9, so the pipe holds at most ten beats
  // between them and each entry is read before it is written again, bubbles included.
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] ring_field;
  logic [4:0] ring [10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (pass_valid) begin
      write_pointer <= (write_pointer == 4'd9) ? 4'd0 : write_pointer + 4'd1;
    end
  end

  for (genvar e = 0; e < 10; e++) begin : g_ring
    logic       entry_clk;
    logic [4:0] entry;

    // loads with the beat that enters while the pointer selects it, which is every change of the entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pass_valid & (write_pointer == 4'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {pass_last, pass_null, pass_index};
      end
    end

    assign ring[e] = entry;
  end

  assign ring_field = ring[read_pointer];

  // transmitter state select and subcarrier offset
  logic [23:0] tau_select;
  logic [23:0] phi_select;
  logic [8:0]  centre_select;

  always_comb begin
    tau_select = '0;
    phi_select = '0;
    centre_select = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      tau_select = tau_select | ({24{pass_tx[t]}} & tau[24*t +: 24]);
      phi_select = phi_select | ({24{pass_tx[t]}} & phi[24*t +: 24]);
      centre_select = centre_select | ({9{pass_tx[t]}} & centre[9*t +: 9]);
    end
  end

  logic signed [9:0]  angle_offset;
  logic [23:0]        angle_tau;
  logic signed [23:0] angle_phi;

  always_ff @(posedge data_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      angle_offset <= '0;
      angle_tau <= '0;
      angle_phi <= '0;
    end else begin
      angle_offset <= signed'({1'b0, pass_position}) - signed'({1'b0, centre_select});
      angle_tau <= tau_select;
      angle_phi <= phi_select;
    end
  end

  // phase ramp phi + (k - c) * tau modulo 2^24, with radix-4 Booth digits of the offset. A
  // negative row is complemented and its +1 goes into ramp_negate, which fills the row's own
  // lowest free bit.
  logic [10:0] booth_bits;
  logic [23:0] ramp_row [5];
  logic [23:0] ramp_negate;
  logic [23:0] ramp;

  assign booth_bits = {angle_offset, 1'b0};

  always_comb begin
    ramp_negate = '0;
    for (int j = 0; j < 5; j++) begin
      logic        single;
      logic        double;
      logic        negate;
      logic [23:0] magnitude;

      single = booth_bits[2*j+1] ^ booth_bits[2*j];
      double = (booth_bits[2*j+2] & ~booth_bits[2*j+1] & ~booth_bits[2*j])
             | (~booth_bits[2*j+2] & booth_bits[2*j+1] & booth_bits[2*j]);
      negate = booth_bits[2*j+2];
      magnitude = ({24{single}} & angle_tau) | ({24{double}} & (angle_tau << 1));
      ramp_row[j] = (magnitude ^ {24{negate}}) << (2 * j);
      ramp_negate[2*j] = negate;
    end
  end

  assign ramp = ramp_row[0] + ramp_row[1] + ramp_row[2] + ramp_row[3] + ramp_row[4]
              + angle_phi + ramp_negate;

  // only the bits that the rounding to 16 bits reads are kept
  logic [16:0] theta;
  logic        theta_sticky;

  always_ff @(posedge data_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      theta_sticky <= 1'b0;
    end else begin
      theta <= ramp[23:7];
      theta_sticky <= |ramp[6:0];
    end
  end

  // angle, rounding and quarter-turn decision
  logic               theta_round;
  logic [15:0]        rounded_angle;
  logic signed [16:0] inverted_angle;
  logic               turn_plus_next;
  logic               turn_minus_next;
  logic signed [15:0] start_residual_next;

  assign theta_round = theta[0] & (~theta[16] | theta_sticky);
  assign rounded_angle = theta[16:1] + 16'(theta_round);
  assign inverted_angle = 17'(signed'(rounded_angle)) - 17'sd1;
  assign turn_plus_next = inverted_angle < -17'sd16385;
  assign turn_minus_next = inverted_angle > 17'sd16383;

  always_comb begin
    if (turn_plus_next) begin
      start_residual_next = 16'(inverted_angle + 17'sd16384);
    end else if (turn_minus_next) begin
      start_residual_next = 16'(inverted_angle - 17'sd16384);
    end else begin
      start_residual_next = 16'(inverted_angle);
    end
  end

  logic signed [15:0] start_residual;
  logic               start_inverse;
  logic [1:0]         start_turn;

  always_ff @(posedge data_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      start_residual <= '0;
      start_inverse <= 1'b0;
      start_turn <= '0;
    end else begin
      start_residual <= start_residual_next;
      start_inverse <= ~start_residual_next[15];
      start_turn <= {turn_plus_next, turn_minus_next};
    end
  end

  // micro-rotations, two per stage, with the residual narrowing by 2 bits per stage
  for (genvar i = 0; i < 14; i++) begin : g_micro
    localparam int WIDTH = 16 - 2 * (i / 2);
    localparam int NEXT_WIDTH = 16 - 2 * ((i + 1) / 2);

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic               direction;
    logic               inverse;
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;

    if (i == 0) begin : g_quotient
      assign x = 18'(signed'(quotient[15:0]));
      assign y = 18'(signed'(quotient[31:16]));
    end else if (i % 2 == 0) begin : g_register
      assign x = g_rotate[i/2].x;
      assign y = g_rotate[i/2].y;
    end else begin : g_chain
      assign x = g_micro[i-1].next_x;
      assign y = g_micro[i-1].next_y;
    end

    if (i < 13) begin : g_angle
      logic signed [WIDTH-1:0] residual;

      if (i == 0) begin : g_start
        assign residual = start_residual;
      end else if (i % 2 == 0) begin : g_register
        assign residual = g_rotate[i/2].g_angle.residual;
      end else begin : g_chain
        assign residual = g_micro[i-1].g_angle.g_step.next_residual;
      end

      assign direction = residual[WIDTH-1];

      // each stage register holds the inverted sign in a flop of its own, so that x and y each
      // take half of the sign's fanout. Being inverted, synthesis does not merge it with the sign.
      if (i == 0) begin : g_start_inverse
        assign inverse = start_inverse;
      end else if (i % 2 == 0) begin : g_register_inverse
        assign inverse = g_rotate[i/2].g_angle.inverse;
      end else begin : g_chain_inverse
        assign inverse = ~direction;
      end

      if (i < 12) begin : g_step
        logic signed [NEXT_WIDTH-1:0] next_residual;
        assign next_residual = NEXT_WIDTH'(residual_step(16'(residual), micro_angle(i)));
      end
    end else begin : g_last
      // only the sign of the last residual is needed
      assign direction = g_micro[12].g_angle.residual < (g_micro[12].direction ? -4'sd3 : 4'sd3);
      assign inverse = ~direction;
    end

    assign next_x = rotate_term(x, y, 5'(i), direction);
    assign next_y = rotate_term(y, x, 5'(i), inverse);
  end

  // stage registers, stage s holds the values ahead of micro-rotation 2s
  for (genvar s = 1; s <= 7; s++) begin : g_rotate
    localparam int WIDTH = 16 - 2 * s;

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [1:0]         turn;

    if (s < 7) begin : g_plain
      always_ff @(posedge data_clk[s+2] or negedge rst_n) begin
        if (!rst_n) begin
          x <= '0;
          y <= '0;
        end else begin
          x <= g_micro[2*s-1].next_x;
          y <= g_micro[2*s-1].next_y;
        end
      end
    end else begin : g_output
      // the last stage holds the outputs ahead of the scaling, swapped and complemented for the
      // quarter turn, so that the turn bits no longer fan out into the scaling adders
      logic               swap;
      logic signed [17:0] turned_x;
      logic signed [17:0] turned_y;

      assign swap = |g_rotate[s-1].turn;
      assign turned_x = swap ? g_micro[2*s-1].next_y : g_micro[2*s-1].next_x;
      assign turned_y = swap ? g_micro[2*s-1].next_x : g_micro[2*s-1].next_y;

      always_ff @(posedge data_clk[s+2] or negedge rst_n) begin
        if (!rst_n) begin
          x <= '0;
          y <= '0;
        end else begin
          x <= turned_x ^ {18{g_rotate[s-1].turn[1]}};
          y <= turned_y ^ {18{g_rotate[s-1].turn[0]}};
        end
      end
    end

    if (s == 1) begin : g_first
      always_ff @(posedge data_clk[s+2] or negedge rst_n) begin
        if (!rst_n) begin
          turn <= '0;
        end else begin
          turn <= start_turn;
        end
      end
    end else begin : g_next
      always_ff @(posedge data_clk[s+2] or negedge rst_n) begin
        if (!rst_n) begin
          turn <= '0;
        end else begin
          turn <= g_rotate[s-1].turn;
        end
      end
    end

    if (s < 7) begin : g_angle
      logic signed [WIDTH-1:0] residual;
      logic                    inverse;

      always_ff @(posedge data_clk[s+2] or negedge rst_n) begin
        if (!rst_n) begin
          residual <= '0;
          inverse <= 1'b0;
        end else begin
          residual <= g_micro[2*s-1].g_angle.g_step.next_residual;
          inverse <= ~g_micro[2*s-1].g_angle.g_step.next_residual[WIDTH-1];
        end
      end
    end
  end

  // the quarter turn is applied after the micro-rotations. Rounding ties away from zero is odd,
  // so each micro-rotation commutes with a multiplication by j and the result is bit-exact
  logic [15:0]        corrected_i;
  logic [15:0]        corrected_q;

  assign corrected_i = scale_output(g_rotate[7].x, g_rotate[7].turn[1]);
  assign corrected_q = scale_output(g_rotate[7].y, g_rotate[7].turn[0]);

  // port registers
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_pipe[9]),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_corr_tdata <= '0;
      m_axis_corr_tuser <= '0;
      read_pointer <= '0;
    end else begin
      m_axis_corr_tdata <= live_pipe[9] ? {corrected_q, corrected_i} : 32'd0;
      m_axis_corr_tuser <= ring_field[3:0];
      read_pointer <= (read_pointer == 4'd9) ? 4'd0 : read_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_corr_tvalid <= 1'b0;
      m_axis_corr_tlast <= 1'b0;
    end else begin
      m_axis_corr_tvalid <= valid_pipe[9];
      m_axis_corr_tlast <= valid_pipe[9] & ring_field[4];
    end
  end

endmodule
