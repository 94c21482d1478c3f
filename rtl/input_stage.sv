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

  // rnd(value, 10) then sat16
  function automatic logic [15:0] narrow_quotient(input logic signed [28:0] value);
    logic signed [19:0] shifted;
    shifted = 20'((30'(value) + 30'sd512 - 30'(value[28])) >> 10);
    if (shifted > 20'sd32767) begin
      narrow_quotient = 16'h7fff;
    end else if (shifted < -20'sd32768) begin
      narrow_quotient = 16'h8000;
    end else begin
      narrow_quotient = shifted[15:0];
    end
  endfunction

  logic operand_valid;
  logic product_valid;

  logic operand_clk;
  logic product_clk;
  logic result_clk;

  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [11:0] recip_i;
  logic signed [11:0] recip_q;

  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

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

  // port and reciprocal operands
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
      recip_i <= '0;
      recip_q <= '0;
    end else begin
      data_i <= in_data[15:0];
      data_q <= in_data[31:16];
      recip_i <= in_recip[11:0];
      recip_q <= in_recip[23:12];
    end
  end

  // partial products
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= data_i * recip_i;
      product_qq <= data_q * recip_q;
      product_iq <= data_i * recip_q;
      product_qi <= data_q * recip_i;
    end
  end

  // complex sum, round and saturate
  assign sum_i = 29'(product_ii) - 29'(product_qq);
  assign sum_q = 29'(product_iq) + 29'(product_qi);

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
