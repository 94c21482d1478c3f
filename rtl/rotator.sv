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

  localparam logic [13:0] MICRO_ANGLE [14] = '{
    14'd8192, 14'd4836, 14'd2555, 14'd1297, 14'd651, 14'd326, 14'd163,
    14'd81, 14'd41, 14'd20, 14'd10, 14'd5, 14'd3, 14'd1
  };

  // value + rnd(operand, shift), or value - rnd(operand, shift) when subtract is set.
  // The rounding increment goes into the carry-in, so each step is a single adder.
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
    rotate_term = value + (subtract ? ~shifted : shifted) + 18'(subtract ^ round_bit);
  endfunction

  // the residual is kept as ~r, so its sign bit is set exactly when r >= 0
  function automatic logic signed [15:0] residual_step(
    input logic signed [15:0] residual,
    input logic [13:0]        micro_angle
  );
    if (residual[15]) begin
      residual_step = residual + 16'(micro_angle);
    end else begin
      residual_step = residual - 16'(micro_angle);
    end
  endfunction

  function automatic logic [15:0] saturate_gain(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate_gain = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate_gain = 16'h8000;
    end else begin
      saturate_gain = value[15:0];
    end
  endfunction

  // control pipe, stage j holds the beat of pass cycle k + j as {zero, last, null, index}
  logic [8:0] valid_pipe;
  logic [5:0] control_in [9];
  logic [5:0] control_pipe [9];
  logic [8:0] zero_pipe;

  logic [8:0] control_enable;
  logic [8:0] data_enable;
  logic [8:0] control_clk;
  logic [8:0] data_clk;

  assign control_enable = {valid_pipe[7:0], pass_valid};
  assign data_enable = control_enable & ~{zero_pipe[7:0], pass_zero};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], pass_valid};
    end
  end

  assign control_in[0] = {pass_zero, pass_last, pass_null, pass_index};

  for (genvar j = 0; j < 9; j++) begin : g_stage
    logic [5:0] control;

    clock_gate u_control_gate (
      .clk         (clk),
      .enable      (control_enable[j]),
      .test_enable (test_mode),
      .gated_clk   (control_clk[j])
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable[j]),
      .test_enable (test_mode),
      .gated_clk   (data_clk[j])
    );

    always_ff @(posedge control_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= control_in[j];
      end
    end

    assign control_pipe[j] = control;
    assign zero_pipe[j] = control[5];

    if (j > 0) begin : g_chain
      assign control_in[j] = control_pipe[j-1];
    end
  end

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

  // phase ramp, split at bit 12 of tau
  logic signed [12:0] tau_low;
  logic [11:0]        offset_wide;
  logic signed [23:0] ramp_low_next;
  logic [11:0]        ramp_high_next;

  assign tau_low = signed'({1'b0, angle_tau[11:0]});
  assign offset_wide = 12'(angle_offset);
  assign ramp_low_next = angle_offset * tau_low + angle_phi;
  assign ramp_high_next = offset_wide * angle_tau[23:12];

  logic [23:0] ramp_low;
  logic [11:0] ramp_high;

  always_ff @(posedge data_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ramp_low <= '0;
      ramp_high <= '0;
    end else begin
      ramp_low <= ramp_low_next;
      ramp_high <= ramp_high_next;
    end
  end

  // angle, rounding and quarter-turn decision
  logic [23:0]        theta;
  logic               theta_round;
  logic [15:0]        rounded_angle;
  logic signed [16:0] inverted_angle;
  logic               turn_plus_next;
  logic               turn_minus_next;
  logic signed [15:0] start_residual_next;

  assign theta = {ramp_low[23:12] + ramp_high, ramp_low[11:0]};
  assign theta_round = theta[7] & (~theta[23] | (|theta[6:0]));
  assign rounded_angle = theta[23:8] + 16'(theta_round);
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
  logic [1:0]         start_turn;

  always_ff @(posedge data_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      start_residual <= '0;
      start_turn <= '0;
    end else begin
      start_residual <= start_residual_next;
      start_turn <= {turn_plus_next, turn_minus_next};
    end
  end

  // micro-rotations, three per stage
  logic signed [17:0] stage1_x;
  logic signed [17:0] stage1_y;
  logic signed [12:0] stage1_residual;
  logic [1:0]         stage1_turn;
  logic signed [17:0] stage2_x;
  logic signed [17:0] stage2_y;
  logic signed [9:0]  stage2_residual;
  logic [1:0]         stage2_turn;
  logic signed [17:0] stage3_x;
  logic signed [17:0] stage3_y;
  logic signed [6:0]  stage3_residual;
  logic [1:0]         stage3_turn;
  logic signed [17:0] stage4_x;
  logic signed [17:0] stage4_y;
  logic signed [3:0]  stage4_residual;
  logic [1:0]         stage4_turn;

  // the residual shrinks with every micro-rotation, so it narrows by 3 bits per stage
  for (genvar i = 0; i < 14; i++) begin : g_micro
    localparam int WIDTH = 16 - 3 * (i / 3);
    localparam int NEXT_WIDTH = 16 - 3 * ((i + 1) / 3);

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic               direction;
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;

    if (i == 0) begin : g_quotient
      assign x = 18'(signed'(quotient[15:0]));
      assign y = 18'(signed'(quotient[31:16]));
    end else if (i == 3) begin : g_stage1
      assign x = stage1_x;
      assign y = stage1_y;
    end else if (i == 6) begin : g_stage2
      assign x = stage2_x;
      assign y = stage2_y;
    end else if (i == 9) begin : g_stage3
      assign x = stage3_x;
      assign y = stage3_y;
    end else if (i == 12) begin : g_stage4
      assign x = stage4_x;
      assign y = stage4_y;
    end else begin : g_chain
      assign x = g_micro[i-1].next_x;
      assign y = g_micro[i-1].next_y;
    end

    if (i < 13) begin : g_angle
      logic signed [WIDTH-1:0] residual;

      if (i == 0) begin : g_start
        assign residual = start_residual;
      end else if (i == 3) begin : g_stage1
        assign residual = stage1_residual;
      end else if (i == 6) begin : g_stage2
        assign residual = stage2_residual;
      end else if (i == 9) begin : g_stage3
        assign residual = stage3_residual;
      end else if (i == 12) begin : g_stage4
        assign residual = stage4_residual;
      end else begin : g_chain
        assign residual = g_micro[i-1].g_angle.g_step.next_residual;
      end

      assign direction = residual[WIDTH-1];

      if (i < 12) begin : g_step
        logic signed [NEXT_WIDTH-1:0] next_residual;
        assign next_residual = NEXT_WIDTH'(residual_step(16'(residual), MICRO_ANGLE[i]));
      end
    end else begin : g_last
      // only the sign of the last residual is needed
      assign direction = g_micro[12].g_angle.residual < (g_micro[12].direction ? -4'sd3 : 4'sd3);
    end

    assign next_x = rotate_term(x, y, 5'(i), direction);
    assign next_y = rotate_term(y, x, 5'(i), ~direction);
  end

  always_ff @(posedge data_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      stage1_x <= '0;
      stage1_y <= '0;
      stage1_residual <= '0;
      stage1_turn <= '0;
    end else begin
      stage1_x <= g_micro[2].next_x;
      stage1_y <= g_micro[2].next_y;
      stage1_residual <= g_micro[2].g_angle.g_step.next_residual;
      stage1_turn <= start_turn;
    end
  end

  always_ff @(posedge data_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      stage2_x <= '0;
      stage2_y <= '0;
      stage2_residual <= '0;
      stage2_turn <= '0;
    end else begin
      stage2_x <= g_micro[5].next_x;
      stage2_y <= g_micro[5].next_y;
      stage2_residual <= g_micro[5].g_angle.g_step.next_residual;
      stage2_turn <= stage1_turn;
    end
  end

  always_ff @(posedge data_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      stage3_x <= '0;
      stage3_y <= '0;
      stage3_residual <= '0;
      stage3_turn <= '0;
    end else begin
      stage3_x <= g_micro[8].next_x;
      stage3_y <= g_micro[8].next_y;
      stage3_residual <= g_micro[8].g_angle.g_step.next_residual;
      stage3_turn <= stage2_turn;
    end
  end

  always_ff @(posedge data_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      stage4_x <= '0;
      stage4_y <= '0;
      stage4_residual <= '0;
      stage4_turn <= '0;
    end else begin
      stage4_x <= g_micro[11].next_x;
      stage4_y <= g_micro[11].next_y;
      stage4_residual <= g_micro[11].g_angle.g_step.next_residual;
      stage4_turn <= stage3_turn;
    end
  end

  // The quarter turn is applied after the micro-rotations. Rounding ties away from zero is odd,
  // so each micro-rotation commutes with a multiplication by j and the result is bit-exact.
  logic signed [17:0] rotated_x;
  logic signed [17:0] rotated_y;

  always_comb begin
    if (stage4_turn[1]) begin
      rotated_x = -g_micro[13].next_y;
      rotated_y = g_micro[13].next_x;
    end else if (stage4_turn[0]) begin
      rotated_x = g_micro[13].next_y;
      rotated_y = -g_micro[13].next_x;
    end else begin
      rotated_x = g_micro[13].next_x;
      rotated_y = g_micro[13].next_y;
    end
  end

  logic signed [17:0] final_x;
  logic signed [17:0] final_y;

  always_ff @(posedge data_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      final_x <= '0;
      final_y <= '0;
    end else begin
      final_x <= rotated_x;
      final_y <= rotated_y;
    end
  end

  // gain 19898 = 39 * 2^9 - 70, with the rounding constant of rnd(., 15) carried in the low part
  logic signed [23:0] gain_high_x_next;
  logic signed [23:0] gain_high_y_next;
  logic signed [24:0] gain_low_x_next;
  logic signed [24:0] gain_low_y_next;

  assign gain_high_x_next = (24'(final_x) <<< 5) + (24'(final_x) <<< 3) - 24'(final_x);
  assign gain_high_y_next = (24'(final_y) <<< 5) + (24'(final_y) <<< 3) - 24'(final_y);
  assign gain_low_x_next = 25'sd16384 - 25'(final_x[17]) - (25'(final_x) <<< 6) - (25'(final_x) <<< 3) + (25'(final_x) <<< 1);
  assign gain_low_y_next = 25'sd16384 - 25'(final_y[17]) - (25'(final_y) <<< 6) - (25'(final_y) <<< 3) + (25'(final_y) <<< 1);

  logic signed [23:0] gain_high_x;
  logic signed [23:0] gain_high_y;
  logic signed [24:0] gain_low_x;
  logic signed [24:0] gain_low_y;

  always_ff @(posedge data_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      gain_high_x <= '0;
      gain_high_y <= '0;
      gain_low_x <= '0;
      gain_low_y <= '0;
    end else begin
      gain_high_x <= gain_high_x_next;
      gain_high_y <= gain_high_y_next;
      gain_low_x <= gain_low_x_next;
      gain_low_y <= gain_low_y_next;
    end
  end

  // final sum, saturation and port registers
  logic signed [17:0] gain_sum_x;
  logic signed [17:0] gain_sum_y;
  logic [14:0]        unused_fraction_x;
  logic [14:0]        unused_fraction_y;
  logic [15:0]        corrected_i;
  logic [15:0]        corrected_q;

  assign {gain_sum_x, unused_fraction_x} = {gain_high_x, 9'd0} + 33'(gain_low_x);
  assign {gain_sum_y, unused_fraction_y} = {gain_high_y, 9'd0} + 33'(gain_low_y);
  assign corrected_i = saturate_gain(gain_sum_x);
  assign corrected_q = saturate_gain(gain_sum_y);

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_pipe[8]),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_corr_tdata <= '0;
      m_axis_corr_tuser <= '0;
    end else begin
      m_axis_corr_tdata <= zero_pipe[8] ? 32'd0 : {corrected_q, corrected_i};
      m_axis_corr_tuser <= control_pipe[8][3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_corr_tvalid <= 1'b0;
      m_axis_corr_tlast <= 1'b0;
    end else begin
      m_axis_corr_tvalid <= valid_pipe[8];
      m_axis_corr_tlast <= valid_pipe[8] & control_pipe[8][4];
    end
  end

endmodule
