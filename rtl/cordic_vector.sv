module cordic_vector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [33:0] in_i,
  input  logic [33:0] in_q,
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

  // The sums fit 34 bits (at most 512 products of magnitude 2^23), so a shift of up to 19
  // brings them to 15 bits.
  localparam int SHIFT_MAX = 19;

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

  // The same with the shift picked by a one-hot pass select from first, first + 2 .. first + 8.
  // Only the operand is multiplexed, so there is still one adder.
  function automatic logic [17:0] rotate_pass(
    input logic [17:0] value,
    input logic [17:0] operand,
    input logic [4:0]  pass,
    input int          first,
    input logic        subtract
  );
    logic [17:0] shifted;
    logic [17:0] below_half;
    logic        round_bit;
    shifted = '0;
    round_bit = 1'b0;
    for (int j = 0; j < 5; j++) begin
      below_half = (18'd1 << (first + 2 * j - 1)) - 18'd1;
      shifted |= 18'($signed(operand) >>> (first + 2 * j)) & {18{pass[j]}};
      round_bit |= pass[j] & operand[first + 2 * j - 1] & (~operand[17] | (|(operand & below_half)));
    end
    rotate_pass = value + (shifted ^ {18{subtract}}) + {17'd0, subtract ^ round_bit};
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

  // stage sequence
  // valid[1] is the shift, valid[2] the pre-rotation, valid[3] to valid[7] the loop passes,
  // valid[8] the last micro-rotations with the angle and valid[9] the output register.
  logic [9:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], in_valid};
    end
  end

  assign out_valid = valid[9];

  // leading-bit detection
  logic [SHIFT_MAX + 13:14] magnitude_i;
  logic [SHIFT_MAX + 13:14] magnitude_q;
  logic [SHIFT_MAX + 13:14] length_mask;
  logic [SHIFT_MAX + 1:1]   above;
  logic [4:0]         norm_shift;

  assign magnitude_i = in_i[SHIFT_MAX + 13:14] ^ {SHIFT_MAX{in_i[33]}};
  assign magnitude_q = in_q[SHIFT_MAX + 13:14] ^ {SHIFT_MAX{in_q[33]}};
  assign length_mask = magnitude_i | magnitude_q;

  // The shift is the count of a thermometer code (above[k] is set when a bit at 13 + k or higher
  // is set), encoded in binary without a priority chain.
  assign above[SHIFT_MAX + 1] = 1'b0;

  for (genvar k = 1; k <= SHIFT_MAX; k++) begin : g_above
    assign above[k] = |length_mask[SHIFT_MAX + 13:13 + k];
  end

  always_comb begin
    norm_shift = '0;
    for (int b = 0; b < 5; b++) begin
      for (int j = 1; (j << b) <= SHIFT_MAX; j += 2) begin
        norm_shift[b] |= above[j << b] & ~above[((j + 1) << b) > SHIFT_MAX + 1 ? SHIFT_MAX + 1 : ((j + 1) << b)];
      end
    end
  end

  logic       shift_clk;
  logic [4:0] shift;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= norm_shift;
    end
  end

  // normalisation, with the rounding increment left for the pre-rotation
  // The sum is read again in the cycle after in_valid, so the caller holds it for two cycles
  // instead of this unit registering 68 bits. The half bit and the sticky bits sit at run-time
  // positions, so the value is shifted with one extra low bit, which also makes a shift of zero
  // pass the value through unchanged.
  logic [34:0] extended_i;
  logic [34:0] extended_q;
  logic [15:0] shifted_i;
  logic [15:0] shifted_q;
  logic [17:0] sticky_mask;

  assign extended_i = {in_i, 1'b0};
  assign extended_q = {in_q, 1'b0};
  assign shifted_i = 16'($signed(extended_i) >>> shift);
  assign shifted_q = 16'($signed(extended_q) >>> shift);

  always_comb begin
    for (int b = 0; b < 18; b++) begin
      sticky_mask[b] = (b + 1) < int'(shift);
    end
  end

  logic        start_clk;
  logic [15:0] start_x;
  logic [15:0] start_y;
  logic        round_x;
  logic        round_y;
  logic        start_zero;
  logic [3:0]  start_tag;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_x    <= '0;
      start_y    <= '0;
      round_x    <= 1'b0;
      round_y    <= 1'b0;
      start_zero <= 1'b0;
      start_tag  <= '0;
    end else begin
      start_x    <= {shifted_i[15], shifted_i[15:1]};
      start_y    <= {shifted_q[15], shifted_q[15:1]};
      round_x    <= shifted_i[0] & (~in_i[33] | (|(in_i[17:0] & sticky_mask)));
      round_y    <= shifted_q[0] & (~in_q[33] | (|(in_q[17:0] & sticky_mask)));
      start_zero <= (in_i == '0) & (in_q == '0);
      start_tag  <= in_tag;
    end
  end

  // rounding, quarter-turn pre-rotation and micro-rotation 0 in one adder each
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

  assign wide_x = 18'($signed(start_x));
  assign wide_y = 18'($signed(start_y));
  assign negative_x = start_x[15] & ~(round_x & (&start_x));
  assign negative_y = start_y[15] & ~(round_y & (&start_y));
  assign x_1 = 16'((wide_x ^ {18{negative_x}}) + (wide_y ^ {18{negative_y}})
                   + {17'd0, round_x ^ negative_x} + {17'd0, round_y ^ negative_y});
  assign y_1 = 16'((wide_x ^ {18{~negative_y}}) + (wide_y ^ {18{negative_x}})
                   + {17'd0, round_x ^ ~negative_y} + {17'd0, round_y ^ negative_x});

  always_comb begin
    case ({negative_x, negative_y})
      2'b00:   z_1 = 16'd8192;
      2'b01:   z_1 = -16'd8192;
      2'b10:   z_1 = 16'd24576;
      default: z_1 = -16'd24576;
    endcase
  end

  // loop pass j: micro-rotations 2j + 1 and 2j + 2
  // From micro-rotation 9 on, rnd(y, i) is zero for every input, so the last pass keeps x.
  logic [15:0] x;
  logic [15:0] y;
  logic [15:0] z;
  logic [4:0]  pass;
  logic        direction_a;
  logic        direction_b;
  logic [15:0] x_a;
  logic [15:0] y_a;
  logic [15:0] x_b;
  logic [15:0] y_b;
  logic [15:0] pass_angle;
  logic [15:0] z_b;

  assign pass = valid[7:3];

  assign direction_a = ~y[15];
  assign x_a = 16'(rotate_pass({2'd0, x}, 18'($signed(y)), pass, 1, ~direction_a));
  assign y_a = 16'(rotate_pass(18'($signed(y)), {2'd0, x}, pass, 1, direction_a));
  assign direction_b = ~y_a[15];
  assign x_b = 16'(rotate_pass({2'd0, x_a}, 18'($signed(y_a)), pass, 2, ~direction_b));
  assign y_b = 16'(rotate_pass(18'($signed(y_a)), {2'd0, x_a}, pass, 2, direction_b));

  always_comb begin
    pass_angle = '0;
    for (int j = 0; j < 5; j++) begin
      pass_angle |= angle_steps({direction_b, direction_a}, 2 * j + 1, 2) & {16{pass[j]}};
    end
  end

  assign z_b = z + pass_angle;

  // loop register
  logic       loop_clk;
  logic       zero;
  logic [3:0] tag;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (valid[2] | (|pass)),
    .test_enable (test_mode),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      x    <= '0;
      y    <= '0;
      z    <= '0;
      zero <= 1'b0;
      tag  <= '0;
    end else if (valid[2]) begin
      x    <= x_1;
      y    <= y_1;
      z    <= z_1;
      zero <= start_zero;
      tag  <= start_tag;
    end else begin
      x    <= x_b;
      y    <= y_b;
      z    <= z_b;
    end
  end

  // micro-rotations 11 and 12 on y alone, and the direction of 13
  localparam int WIDTH_12 = int'(Y_WIDTH[8 * 12 +: 8]);
  localparam int WIDTH_13 = int'(Y_WIDTH[8 * 13 +: 8]);

  logic                  direction_11;
  logic                  direction_12;
  logic                  direction_13;
  logic [WIDTH_12 - 1:0] y_12;
  logic [WIDTH_13 - 1:0] y_13;
  logic [10:0]           angle_high_down;
  logic [10:0]           angle_high_up;
  logic [4:0]            angle_offset;
  logic [6:0]            angle_low;
  logic [15:0]           angle;

  assign direction_11 = ~y[15];
  assign y_12 = WIDTH_12'(rotate_term(18'($signed(y)), {2'd0, x}, 11, direction_11));
  assign direction_12 = ~y_12[WIDTH_12 - 1];
  assign y_13 = WIDTH_13'(rotate_term(18'($signed(y_12)), {2'd0, x}, 12, direction_12));
  assign direction_13 = ~y_13[WIDTH_13 - 1];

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

  assign angle_high_down = z[15:5] - 11'd1;
  assign angle_high_up = z[15:5] + 11'd1;
  assign angle_low = {2'b00, z[4:0]} + {{2{angle_offset[4]}}, angle_offset};

  always_comb begin
    case (angle_low[6:5])
      2'b00:   angle = {z[15:5], angle_low[4:0]};
      2'b01:   angle = {angle_high_up, angle_low[4:0]};
      default: angle = {angle_high_down, angle_low[4:0]};
    endcase
  end

  // a zero vector has no angle, so it leaves as zero
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (valid[8]),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_angle <= '0;
      out_zero  <= 1'b0;
      out_tag   <= '0;
    end else begin
      out_angle <= zero ? 16'd0 : angle;
      out_zero  <= zero;
      out_tag   <= tag;
    end
  end

endmodule
