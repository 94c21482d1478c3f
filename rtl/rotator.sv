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
    rotate_term = value + (subtract ? ~shifted : shifted) + 18'(subtract ^ round_bit);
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

  // rnd(value * 19898, 15) then sat16, negated first when negate is set.
  // the negation is folded into the sum as ~value + 1, so it costs no adder of its own
  function automatic logic [15:0] scale_output(
    input logic signed [17:0] value,
    input logic               negate
  );
    logic signed [32:0] operand;
    logic               negative;
    logic signed [32:0] bias;
    logic signed [17:0] scaled;
    operand = 33'(signed'(value ^ {18{negate}}));
    negative = negate ? (~value[17] & (|value)) : value[17];
    bias = (negate ? 33'sd19898 : 33'sd0) + 33'sd16384 - 33'(negative);
    scaled = 18'(((operand <<< 14) + (operand <<< 12) - (operand <<< 9)
                  - (operand <<< 6) - (operand <<< 3) + (operand <<< 1) + bias) >> 15);
    if (scaled > 18'sd32767) begin
      scale_output = 16'h7fff;
    end else if (scaled < -18'sd32768) begin
      scale_output = 16'h8000;
    end else begin
      scale_output = scaled[15:0];
    end
  endfunction

  // control pipe, stage j holds the beat of pass cycle k + j as {zero, last, null, index}
  logic [9:0] valid_pipe;
  logic [5:0] control_in [10];
  logic [5:0] control_pipe [10];
  logic [9:0] zero_pipe;

  logic [9:0] control_enable;
  logic [9:0] data_enable;
  logic [9:0] control_clk;
  logic [9:0] data_clk;

  assign control_enable = {valid_pipe[8:0], pass_valid};
  assign data_enable = control_enable & ~{zero_pipe[8:0], pass_zero};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[8:0], pass_valid};
    end
  end

  assign control_in[0] = {pass_zero, pass_last, pass_null, pass_index};

  for (genvar j = 0; j < 10; j++) begin : g_stage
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

  // micro-rotations, two per stage, with the residual narrowing by 2 bits per stage
  for (genvar i = 0; i < 14; i++) begin : g_micro
    localparam int WIDTH = 16 - 2 * (i / 2);
    localparam int NEXT_WIDTH = 16 - 2 * ((i + 1) / 2);

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic               direction;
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

      if (i < 12) begin : g_step
        logic signed [NEXT_WIDTH-1:0] next_residual;
        assign next_residual = NEXT_WIDTH'(residual_step(16'(residual), micro_angle(i)));
      end
    end else begin : g_last
      // only the sign of the last residual is needed
      assign direction = g_micro[12].g_angle.residual < (g_micro[12].direction ? -4'sd3 : 4'sd3);
    end

    assign next_x = rotate_term(x, y, 5'(i), direction);
    assign next_y = rotate_term(y, x, 5'(i), ~direction);
  end

  // stage registers, stage s holds the values ahead of micro-rotation 2s
  for (genvar s = 1; s <= 7; s++) begin : g_rotate
    localparam int WIDTH = 16 - 2 * s;

    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [1:0]         turn;

    always_ff @(posedge data_clk[s+2] or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
        y <= '0;
      end else begin
        x <= g_micro[2*s-1].next_x;
        y <= g_micro[2*s-1].next_y;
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

      always_ff @(posedge data_clk[s+2] or negedge rst_n) begin
        if (!rst_n) begin
          residual <= '0;
        end else begin
          residual <= g_micro[2*s-1].g_angle.g_step.next_residual;
        end
      end
    end
  end

  // the quarter turn is applied after the micro-rotations. Rounding ties away from zero is odd,
  // so each micro-rotation commutes with a multiplication by j and the result is bit-exact
  logic               turn_plus;
  logic               turn_minus;
  logic signed [17:0] output_x;
  logic signed [17:0] output_y;
  logic [15:0]        corrected_i;
  logic [15:0]        corrected_q;

  assign turn_plus = g_rotate[7].turn[1];
  assign turn_minus = g_rotate[7].turn[0];
  assign output_x = (turn_plus | turn_minus) ? g_rotate[7].y : g_rotate[7].x;
  assign output_y = (turn_plus | turn_minus) ? g_rotate[7].x : g_rotate[7].y;
  assign corrected_i = scale_output(output_x, turn_plus);
  assign corrected_q = scale_output(output_y, turn_minus);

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
    end else begin
      m_axis_corr_tdata <= zero_pipe[9] ? 32'd0 : {corrected_q, corrected_i};
      m_axis_corr_tuser <= control_pipe[9][3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_corr_tvalid <= 1'b0;
      m_axis_corr_tlast <= 1'b0;
    end else begin
      m_axis_corr_tvalid <= valid_pipe[9];
      m_axis_corr_tlast <= valid_pipe[9] & control_pipe[9][4];
    end
  end

endmodule
