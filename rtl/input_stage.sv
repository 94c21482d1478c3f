module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_enable,
  input  logic [31:0] in_data,
  input  logic [23:0] in_recip,
  output logic        out_valid,
  output logic [31:0] out_quotient
);

  // Products are written out as radix-4 Booth rows, because the synthesis
  // script extends both operands of a signed * to the product width, which
  // about doubles its partial products.

  // Booth digits of a 12-bit multiplier, {negative, double, single} for each
  function automatic logic [17:0] booth_digits(input logic [11:0] multiplier);
    for (int k = 0; k < 6; k++) begin
      logic low;

      low = (k == 0) ? 1'b0 : multiplier[2*k-1];
      booth_digits[3*k] = multiplier[2*k] ^ low;
      booth_digits[3*k+1] = (multiplier[2*k+1] & ~multiplier[2*k] & ~low) | (~multiplier[2*k+1] & multiplier[2*k] & low);
      booth_digits[3*k+2] = multiplier[2*k+1];
    end
  endfunction

  function automatic logic [16:0] booth_part(input logic [2:0] digit, input logic [15:0] multiplicand, input logic negative);
    logic [16:0] extended;

    extended = {multiplicand[15], multiplicand};
    for (int i = 0; i < 17; i++) begin
      booth_part[i] = ((digit[0] & extended[i]) | (digit[1] & ((i == 0) ? 1'b0 : extended[i-1]))) ^ negative;
    end
  endfunction

  // The twelve rows of a sum of two products form one adder tree with one
  // carry-propagate adder. Each row has its sign bit inverted, and the start
  // value stands for the sign extension of all rows. The negation bits of the
  // two top rows both fall in column 10 and enter as their sum and carry,
  // which keeps that column no taller than the others and saves a tree level.
  localparam logic [28:0] PAIR_OFFSET = 29'h15560000;

  function automatic logic [28:0] product_pair(
    input logic [17:0] digits_a,
    input logic [15:0] multiplicand_a,
    input logic [17:0] digits_b,
    input logic [15:0] multiplicand_b,
    input logic        negate_b
  );
    logic [28:0] sum;

    sum = PAIR_OFFSET;
    for (int k = 0; k < 6; k++) begin
      logic        negative_a;
      logic        negative_b;
      logic [16:0] part_a;
      logic [16:0] part_b;

      negative_a = digits_a[3*k+2];
      negative_b = digits_b[3*k+2] ^ negate_b;
      part_a = booth_part(digits_a[3*k +: 3], multiplicand_a, negative_a);
      part_b = booth_part(digits_b[3*k +: 3], multiplicand_b, negative_b);
      sum = sum + (29'({~part_a[16], part_a[15:0]}) << (2*k)) + (29'({~part_b[16], part_b[15:0]}) << (2*k));
      if (k < 5) begin
        sum = sum + (29'(negative_a) << (2*k)) + (29'(negative_b) << (2*k));
      end else begin
        sum = sum + (29'(negative_a ^ negative_b) << 10) + (29'(negative_a & negative_b) << 11);
      end
    end
    product_pair = sum;
  endfunction

  // rnd(value, 10) then sat16
  function automatic logic [15:0] narrow_quotient(input logic [28:0] value);
    logic        round_up;
    logic [18:0] upper;

    round_up = value[9] & (~value[28] | (|value[8:0]));
    upper = value[28:10];
    if (!upper[18] && (upper[17:15] != 3'b000 || (upper[14:0] == 15'h7fff && round_up))) begin
      narrow_quotient = 16'h7fff;
    end else if (upper[18] && upper[17:15] != 3'b111) begin
      narrow_quotient = 16'h8000;
    end else begin
      narrow_quotient = upper[15:0] + 16'(round_up);
    end
  endfunction

  logic operand_valid;
  logic product_valid;

  logic operand_clk;
  logic product_clk;
  logic result_clk;

  logic [15:0] data_i;
  logic [15:0] data_q;
  logic [17:0] recip_digits_i;
  logic [17:0] recip_digits_q;

  // pq reaches 2^27 for xi = xq = -32768 and ri = rq = -2048, so 29 bits
  logic [28:0] sum_i;
  logic [28:0] sum_q;

  // valid pipe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_enable;
      product_valid <= operand_valid;
      out_valid <= product_valid;
    end
  end

  // port operands and reciprocal digits
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_enable),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_i <= '0;
      data_q <= '0;
      recip_digits_i <= '0;
      recip_digits_q <= '0;
    end else begin
      data_i <= in_data[15:0];
      data_q <= in_data[31:16];
      recip_digits_i <= booth_digits(in_recip[11:0]);
      recip_digits_q <= booth_digits(in_recip[23:12]);
    end
  end

  // complex product
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= product_pair(recip_digits_i, data_i, recip_digits_q, data_q, 1'b1);
      sum_q <= product_pair(recip_digits_q, data_i, recip_digits_i, data_q, 1'b0);
    end
  end

  // round and saturate
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_quotient <= '0;
    end else begin
      out_quotient <= {narrow_quotient(sum_q), narrow_quotient(sum_i)};
    end
  end

endmodule
