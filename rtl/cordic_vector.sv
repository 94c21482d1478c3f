module cordic_vector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [39:0] in_i,
  input  logic [39:0] in_q,
  input  logic [3:0]  in_tag,
  output logic        out_valid,
  output logic [15:0] out_angle,
  output logic        out_zero,
  output logic [3:0]  out_tag
);

  // The tables are flat vectors, entry i in the i-th field from the right, because Icarus
  // cannot read an unpacked array parameter.
  localparam logic [14 * 16 - 1:0] MICRO_ANGLE = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // Width of y ahead of each micro-rotation. y shrinks by about half per step, and these widths
  // hold for every input of the normalised range (|x|, |y| <= 2^14). x stays positive after the
  // pre-rotation and below 2^16, so it is carried unsigned in 16 bits.
  localparam logic [14 * 8 - 1:0] Y_WIDTH = {
    8'd5, 8'd6, 8'd7, 8'd8, 8'd9, 8'd10, 8'd11, 8'd12, 8'd13, 8'd13, 8'd15, 8'd16, 8'd16, 8'd16
  };

  // value + rnd(operand, shift), or value - rnd(operand, shift) when subtract is set.
  // The rounding increment is folded into the carry-in, so each step is one adder.
  function automatic logic [17:0] rotate_term(
    input logic [17:0] value,
    input logic [17:0] operand,
    input int          shift,
    input logic        subtract
  );
    logic [17:0] shifted;
    logic [17:0] below_half;
    logic        round_bit;
    shifted = 18'($signed(operand) >>> shift);
    below_half = (18'd1 << (shift - 1)) - 18'd1;
    round_bit = operand[shift - 1] & (~operand[17] | (|(operand & below_half)));
    rotate_term = value + (shifted ^ {18{subtract}}) + {17'd0, subtract ^ round_bit};
  endfunction

  // sum of +A[i] or -A[i] over micro-rotations first .. first + count - 1, with a direction bit set for +
  function automatic logic [15:0] angle_steps(
    input logic [1:0] direction,
    input int         first,
    input int         count
  );
    angle_steps = '0;
    for (int k = 0; k < count; k++) begin
      angle_steps = direction[k] ? angle_steps + MICRO_ANGLE[16 * (first + k) +: 16] : angle_steps - MICRO_ANGLE[16 * (first + k) +: 16];
    end
  endfunction

  // valid pipe
  logic [9:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:0], in_valid};
    end
  end

  assign out_valid = valid[9];

  // stage 1: leading-bit detection
  logic [38:14] magnitude_i;
  logic [38:14] magnitude_q;
  logic [38:14] length_mask;
  logic [26:1] above;
  logic [4:0]  norm_shift;

  assign magnitude_i = in_i[38:14] ^ {25{in_i[39]}};
  assign magnitude_q = in_q[38:14] ^ {25{in_q[39]}};
  assign length_mask = magnitude_i | magnitude_q;

  // The shift is the count of a thermometer code (above[k] is set when a bit at 13 + k or higher
  // is set), encoded in binary without a priority chain.
  assign above[26] = 1'b0;

  for (genvar k = 1; k <= 25; k++) begin : g_above
    assign above[k] = |length_mask[38:13 + k];
  end

  always_comb begin
    norm_shift = '0;
    for (int b = 0; b < 5; b++) begin
      for (int j = 1; (j << b) <= 25; j += 2) begin
        norm_shift[b] |= above[j << b] & ~above[((j + 1) << b) > 26 ? 26 : ((j + 1) << b)];
      end
    end
  end

  logic        s1_clk;
  logic [39:0] s1_i;
  logic [39:0] s1_q;
  logic [4:0]  s1_shift;
  logic [3:0]  s1_tag;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_i     <= '0;
      s1_q     <= '0;
      s1_shift <= '0;
      s1_tag   <= '0;
    end else begin
      s1_i     <= in_i;
      s1_q     <= in_q;
      s1_shift <= norm_shift;
      s1_tag   <= in_tag;
    end
  end

  // stage 2: shift, with the rounding increment left for stage 3
  // The half bit and the sticky bits sit at run-time positions, so the value is shifted with
  // one extra low bit, which also makes a shift of zero pass the value through unchanged.
  logic [40:0] extended_i;
  logic [40:0] extended_q;
  logic [15:0] shifted_i;
  logic [15:0] shifted_q;
  logic [23:0] sticky_mask;

  assign extended_i = {s1_i, 1'b0};
  assign extended_q = {s1_q, 1'b0};
  assign shifted_i = 16'($signed(extended_i) >>> s1_shift);
  assign shifted_q = 16'($signed(extended_q) >>> s1_shift);

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      sticky_mask[b] = (b + 1) < int'(s1_shift);
    end
  end

  logic        s2_clk;
  logic [15:0] s2_x;
  logic [15:0] s2_y;
  logic        s2_round_x;
  logic        s2_round_y;
  logic        s2_zero;
  logic [3:0]  s2_tag;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (test_mode),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_x       <= '0;
      s2_y       <= '0;
      s2_round_x <= 1'b0;
      s2_round_y <= 1'b0;
      s2_zero    <= 1'b0;
      s2_tag     <= '0;
    end else begin
      s2_x       <= {shifted_i[15], shifted_i[15:1]};
      s2_y       <= {shifted_q[15], shifted_q[15:1]};
      s2_round_x <= shifted_i[0] & (~s1_i[39] | (|(s1_i[23:0] & sticky_mask)));
      s2_round_y <= shifted_q[0] & (~s1_q[39] | (|(s1_q[23:0] & sticky_mask)));
      s2_zero    <= (s1_i == '0) & (s1_q == '0);
      s2_tag     <= s1_tag;
    end
  end

  // stage 3: rounding, quarter-turn pre-rotation and micro-rotation 0 in one adder each
  // With x = a + ca and y = b + cb after rounding, the pre-rotation and step 0 give
  // x = |x| + |y| in every quadrant and y = +-(|y| - |x|). Each is two operands and two
  // carry-ins. A value of -1 that rounds up is zero, which counts as positive.
  logic [17:0] wide_x;
  logic [17:0] wide_y;
  logic        negative_x;
  logic        negative_y;
  logic [15:0] x_1;
  logic [15:0] y_1;
  logic [15:0] z_1;

  assign wide_x = 18'($signed(s2_x));
  assign wide_y = 18'($signed(s2_y));
  assign negative_x = s2_x[15] & ~(s2_round_x & (&s2_x));
  assign negative_y = s2_y[15] & ~(s2_round_y & (&s2_y));
  assign x_1 = 16'((wide_x ^ {18{negative_x}}) + (wide_y ^ {18{negative_y}})
                   + {17'd0, s2_round_x ^ negative_x} + {17'd0, s2_round_y ^ negative_y});
  assign y_1 = 16'((wide_x ^ {18{~negative_y}}) + (wide_y ^ {18{negative_x}})
                   + {17'd0, s2_round_x ^ ~negative_y} + {17'd0, s2_round_y ^ negative_x});

  always_comb begin
    case ({negative_x, negative_y})
      2'b00:   z_1 = 16'd8192;
      2'b01:   z_1 = -16'd8192;
      2'b10:   z_1 = 16'd24576;
      default: z_1 = -16'd24576;
    endcase
  end

  logic        s3_clk;
  logic [15:0] s3_x;
  logic [15:0] s3_y;
  logic [15:0] s3_z;
  logic        s3_zero;
  logic [3:0]  s3_tag;

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_x    <= '0;
      s3_y    <= '0;
      s3_z    <= '0;
      s3_zero <= 1'b0;
      s3_tag  <= '0;
    end else begin
      s3_x    <= x_1;
      s3_y    <= y_1;
      s3_z    <= z_1;
      s3_zero <= s2_zero;
      s3_tag  <= s2_tag;
    end
  end

  // stages 4 to 9: one micro-rotation per stage while y is 15 bits or wider, then two
  // The angle of a stage's micro-rotations is added one stage later from registered direction
  // bits, which keeps it off the path through the adders.
  // stages 4 to 9 in fields 0 to 5
  localparam logic [6 * 8 - 1:0] STAGE_FIRST = {8'd8, 8'd6, 8'd4, 8'd3, 8'd2, 8'd1};
  localparam logic [6 * 8 - 1:0] STAGE_COUNT = {8'd2, 8'd2, 8'd2, 8'd1, 8'd1, 8'd1};

  logic [17:0] stage_x         [3:9];
  logic [17:0] stage_y         [3:9];
  logic [15:0] stage_z         [3:9];
  logic [1:0]  stage_direction [4:9];
  logic        stage_zero      [3:9];
  logic [3:0]  stage_tag       [3:9];

  assign stage_x[3]    = {2'd0, s3_x};
  assign stage_y[3]    = 18'($signed(s3_y));
  assign stage_z[3]    = s3_z;
  assign stage_zero[3] = s3_zero;
  assign stage_tag[3]  = s3_tag;

  for (genvar stage = 4; stage <= 9; stage++) begin : g_stage
    localparam int FIRST = int'(STAGE_FIRST[8 * (stage - 4) +: 8]);
    localparam int COUNT = int'(STAGE_COUNT[8 * (stage - 4) +: 8]);
    localparam int WIDTH_MID = int'(Y_WIDTH[8 * (FIRST + 1) +: 8]);
    localparam int WIDTH_OUT = int'(Y_WIDTH[8 * (FIRST + COUNT) +: 8]);

    logic                   direction_a;
    logic                   direction_b;
    logic [15:0]            x_a;
    logic [WIDTH_MID - 1:0] y_a;
    logic [15:0]            x_b;
    logic [WIDTH_OUT - 1:0] y_b;
    logic [15:0]            z_next;
    logic                   stage_clk;
    logic [15:0]            x_q;
    logic [WIDTH_OUT - 1:0] y_q;
    logic [15:0]            z_q;
    logic [1:0]             direction_q;
    logic                   zero_q;
    logic [3:0]             tag_q;

    assign direction_a = ~stage_y[stage - 1][17];
    assign x_a = 16'(rotate_term(stage_x[stage - 1], stage_y[stage - 1], FIRST, ~direction_a));
    assign y_a = WIDTH_MID'(rotate_term(stage_y[stage - 1], stage_x[stage - 1], FIRST, direction_a));

    if (COUNT == 1) begin : g_single
      assign direction_b = 1'b0;
      assign x_b = x_a;
      assign y_b = y_a;
    end else begin : g_double
      assign direction_b = ~y_a[WIDTH_MID - 1];
      assign y_b = WIDTH_OUT'(rotate_term(18'($signed(y_a)), {2'd0, x_a}, FIRST + 1, direction_b));

      // from micro-rotation 9 on, rnd(y, i) is zero for every input, so x keeps its value
      if (FIRST + 1 >= 9) begin : g_held
        assign x_b = x_a;
      end else begin : g_moved
        assign x_b = 16'(rotate_term({2'd0, x_a}, 18'($signed(y_a)), FIRST + 1, ~direction_b));
      end
    end

    if (stage == 4) begin : g_first
      assign z_next = stage_z[3];
    end else begin : g_later
      assign z_next = stage_z[stage - 1] + angle_steps(stage_direction[stage - 1], int'(STAGE_FIRST[8 * (stage - 5) +: 8]), int'(STAGE_COUNT[8 * (stage - 5) +: 8]));
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage - 2]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q         <= '0;
        y_q         <= '0;
        z_q         <= '0;
        direction_q <= '0;
        zero_q      <= 1'b0;
        tag_q       <= '0;
      end else begin
        x_q         <= x_b;
        y_q         <= y_b;
        z_q         <= z_next;
        direction_q <= {direction_b, direction_a};
        zero_q      <= stage_zero[stage - 1];
        tag_q       <= stage_tag[stage - 1];
      end
    end

    assign stage_x[stage]         = {2'd0, x_q};
    assign stage_y[stage]         = 18'($signed(y_q));
    assign stage_z[stage]         = z_q;
    assign stage_direction[stage] = direction_q;
    assign stage_zero[stage]      = zero_q;
    assign stage_tag[stage]       = tag_q;
  end

  // stage 10: micro-rotations 10 to 12 on y alone, and the direction of 13
  logic        direction_10;
  logic        direction_11;
  logic        direction_12;
  logic        direction_13;
  localparam int WIDTH_11 = int'(Y_WIDTH[8 * 11 +: 8]);
  localparam int WIDTH_12 = int'(Y_WIDTH[8 * 12 +: 8]);
  localparam int WIDTH_13 = int'(Y_WIDTH[8 * 13 +: 8]);

  logic [WIDTH_11 - 1:0] y_11;
  logic [WIDTH_12 - 1:0] y_12;
  logic [WIDTH_13 - 1:0] y_13;
  logic [15:0] angle_base;
  logic [10:0] angle_high_down;
  logic [10:0] angle_high_up;
  logic [4:0]  angle_offset;
  logic [6:0]  angle_low;
  logic [15:0] angle;

  assign direction_10 = ~stage_y[9][17];
  assign y_11 = WIDTH_11'(rotate_term(stage_y[9], stage_x[9], 10, direction_10));
  assign direction_11 = ~y_11[WIDTH_11 - 1];
  assign y_12 = WIDTH_12'(rotate_term(18'($signed(y_11)), stage_x[9], 11, direction_11));
  assign direction_12 = ~y_12[WIDTH_12 - 1];
  assign y_13 = WIDTH_13'(rotate_term(18'($signed(y_12)), stage_x[9], 12, direction_12));
  assign direction_13 = ~y_13[WIDTH_13 - 1];

  assign angle_base = stage_z[9] + angle_steps(stage_direction[9], 8, 2) + (direction_10 ? MICRO_ANGLE[16 * 10 +: 16] : -MICRO_ANGLE[16 * 10 +: 16]);

  // The last three steps add +-5 +-3 +-1, decided late. Only the low five bits take the
  // offset, and the high bits pick a precomputed -1, 0 or +1 from the low carry.
  always_comb begin
    case ({direction_11, direction_12, direction_13})
      3'b111:  angle_offset = 5'd9;
      3'b110:  angle_offset = 5'd7;
      3'b101:  angle_offset = 5'd3;
      3'b100:  angle_offset = 5'd1;
      3'b011:  angle_offset = -5'd1;
      3'b010:  angle_offset = -5'd3;
      3'b001:  angle_offset = -5'd7;
      default: angle_offset = -5'd9;
    endcase
  end

  assign angle_high_down = angle_base[15:5] - 11'd1;
  assign angle_high_up = angle_base[15:5] + 11'd1;
  assign angle_low = {2'b00, angle_base[4:0]} + {{2{angle_offset[4]}}, angle_offset};

  always_comb begin
    case (angle_low[6:5])
      2'b00:   angle = {angle_base[15:5], angle_low[4:0]};
      2'b01:   angle = {angle_high_up, angle_low[4:0]};
      default: angle = {angle_high_down, angle_low[4:0]};
    endcase
  end

  logic s10_clk;

  clock_gate u_s10_gate (
    .clk         (clk),
    .enable      (valid[8]),
    .test_enable (test_mode),
    .gated_clk   (s10_clk)
  );

  // a zero vector has no angle, so it leaves as zero
  always_ff @(posedge s10_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_angle <= '0;
      out_zero  <= 1'b0;
      out_tag   <= '0;
    end else begin
      out_angle <= stage_zero[9] ? 16'd0 : angle;
      out_zero  <= stage_zero[9];
      out_tag   <= stage_tag[9];
    end
  end

endmodule
