module correlator #(
  parameter int NUM_TX = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                symbol_start,
  input  logic                in_valid,
  input  logic [NUM_TX-1:0]   in_tx,
  input  logic [8:0]          in_position,
  input  logic                in_drift_enable,
  input  logic [31:0]         in_current,
  input  logic [31:0]         in_previous,
  input  logic [6*NUM_TX-1:0] spacing,
  output logic [NUM_TX-1:0]   out_tx,
  output logic                out_slope_valid,
  output logic                out_drift_valid,
  output logic [24:0]         out_slope_i,
  output logic [24:0]         out_slope_q,
  output logic [24:0]         out_drift_i,
  output logic [24:0]         out_drift_q
);

  // rnd(value, 4) then sat12, only the positive side can overflow
  function automatic logic [11:0] narrow_operand(input logic [15:0] value);
    logic round_up;

    round_up = value[3] & (~value[15] | (|value[2:0]));
    if (value[15:4] == 12'h7ff) begin
      narrow_operand = 12'h7ff;
    end else begin
      narrow_operand = value[15:4] + 12'(round_up);
    end
  endfunction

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

  // 12 x 13 product. Each row has its sign bit inverted, and the start value
  // stands for the sign extension of all six rows.
  localparam logic [24:0] BOOTH_OFFSET = 25'h1556000;

  function automatic logic [24:0] booth_product(input logic [17:0] digits, input logic [12:0] multiplicand);
    logic [13:0] extended;
    logic [24:0] sum;

    extended = {multiplicand[12], multiplicand};
    sum = BOOTH_OFFSET;
    for (int k = 0; k < 6; k++) begin
      logic [13:0] part;

      for (int i = 0; i < 14; i++) begin
        part[i] = ((digits[3*k] & extended[i]) | (digits[3*k+1] & ((i == 0) ? 1'b0 : extended[i-1]))) ^ digits[3*k+2];
      end
      sum = sum + (25'({~part[13], part[12:0]}) << (2*k)) + (25'(digits[3*k+2]) << (2*k));
    end
    booth_product = sum;
  endfunction

  logic              any_tx;
  logic              beat;
  logic [NUM_TX-1:0] operand_tx;
  logic [NUM_TX-1:0] select_tx;
  logic [11:0]       current_i;
  logic [11:0]       current_q;
  logic [11:0]       previous_i;
  logic [11:0]       previous_q;

  assign any_tx = |in_tx;
  assign beat = in_valid & any_tx;

  // A beat without a transmitter keeps the select of the last beat, so the
  // neighbour multiplexer and the operand inputs behind it hold still for
  // nulls and inactive transmitters. Nothing loads from them on such a beat.
  assign select_tx = any_tx ? in_tx : operand_tx;

  assign current_i = narrow_operand(in_current[15:0]);
  assign current_q = narrow_operand(in_current[31:16]);
  assign previous_i = narrow_operand(in_previous[15:0]);
  assign previous_q = narrow_operand(in_previous[31:16]);

  // neighbour register per transmitter, holding its last operand and the position that pairs with it
  logic [NUM_TX-1:0] neighbour_valid;
  logic [23:0]       neighbour_value [NUM_TX];
  logic [9:0]        neighbour_expected [NUM_TX];
  logic [5:0]        spacing_select;
  logic [9:0]        expected_next;

  always_comb begin
    spacing_select = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      spacing_select = spacing_select | ({6{select_tx[t]}} & spacing[6*t +: 6]);
    end
  end

  assign expected_next = {1'b0, in_position} + {4'd0, spacing_select};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_valid <= '0;
    end else begin
      neighbour_valid <= (neighbour_valid & ~{NUM_TX{symbol_start}}) | ({NUM_TX{in_valid}} & in_tx);
    end
  end

  for (genvar t = 0; t < NUM_TX; t++) begin : g_neighbour
    logic        neighbour_clk;
    logic [23:0] value;
    logic [9:0]  expected;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & in_tx[t]),
      .test_enable (test_mode),
      .gated_clk   (neighbour_clk)
    );

    always_ff @(posedge neighbour_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
        expected <= '0;
      end else begin
        value <= {current_q, current_i};
        expected <= expected_next;
      end
    end

    assign neighbour_value[t] = value;
    assign neighbour_expected[t] = expected;
  end

  // pair check against the configured spacing
  logic [23:0] neighbour_select;
  logic [9:0]  expected_select;
  logic        valid_select;
  logic        slope_pair;

  always_comb begin
    neighbour_select = '0;
    expected_select = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      neighbour_select = neighbour_select | ({24{select_tx[t]}} & neighbour_value[t]);
      expected_select = expected_select | ({10{select_tx[t]}} & neighbour_expected[t]);
    end
  end

  assign valid_select = |(select_tx & neighbour_valid);
  assign slope_pair = valid_select & (expected_select == {1'b0, in_position});

  // a x conj(b) from three real products: common = ai (bi - bq),
  // re = common + bq (ai + aq) and im = common + bi (aq - ai)
  logic [12:0] current_sum;
  logic [12:0] current_difference;
  logic [12:0] neighbour_difference;
  logic [12:0] previous_difference;

  assign current_sum = {current_i[11], current_i} + {current_q[11], current_q};
  assign current_difference = {current_q[11], current_q} - {current_i[11], current_i};
  assign neighbour_difference = {neighbour_select[11], neighbour_select[11:0]} - {neighbour_select[23], neighbour_select[23:12]};
  assign previous_difference = {previous_i[11], previous_i} - {previous_q[11], previous_q};

  // operand registers
  logic              operand_slope_valid;
  logic              operand_drift_valid;
  logic              operand_clk;
  logic              previous_clk;
  logic [17:0]       operand_current_digits;
  logic [12:0]       operand_current_sum;
  logic [12:0]       operand_current_difference;
  logic [17:0]       operand_neighbour_digits_i;
  logic [17:0]       operand_neighbour_digits_q;
  logic [12:0]       operand_neighbour_difference;
  logic [17:0]       operand_previous_digits_i;
  logic [17:0]       operand_previous_digits_q;
  logic [12:0]       operand_previous_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_slope_valid <= 1'b0;
      operand_drift_valid <= 1'b0;
    end else begin
      operand_slope_valid <= beat & slope_pair;
      operand_drift_valid <= beat & in_drift_enable;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tx <= '0;
      operand_current_digits <= '0;
      operand_current_sum <= '0;
      operand_current_difference <= '0;
      operand_neighbour_digits_i <= '0;
      operand_neighbour_digits_q <= '0;
      operand_neighbour_difference <= '0;
    end else begin
      operand_tx <= in_tx;
      operand_current_digits <= booth_digits(current_i);
      operand_current_sum <= current_sum;
      operand_current_difference <= current_difference;
      operand_neighbour_digits_i <= booth_digits(neighbour_select[11:0]);
      operand_neighbour_digits_q <= booth_digits(neighbour_select[23:12]);
      operand_neighbour_difference <= neighbour_difference;
    end
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (beat & in_drift_enable),
    .test_enable (test_mode),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_previous_digits_i <= '0;
      operand_previous_digits_q <= '0;
      operand_previous_difference <= '0;
    end else begin
      operand_previous_digits_i <= booth_digits(previous_i);
      operand_previous_digits_q <= booth_digits(previous_q);
      operand_previous_difference <= previous_difference;
    end
  end

  // real products, only bq (ai + aq) reaches 2^23 and needs 25 bits
  logic                product_slope_valid;
  logic                product_drift_valid;
  logic                product_tx_clk;
  logic                product_slope_clk;
  logic                product_drift_clk;
  logic [NUM_TX-1:0]   product_tx;
  logic [23:0]         slope_common;
  logic [24:0]         slope_real_term;
  logic [23:0]         slope_imaginary_term;
  logic [23:0]         drift_common;
  logic [24:0]         drift_real_term;
  logic [23:0]         drift_imaginary_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_slope_valid <= 1'b0;
      product_drift_valid <= 1'b0;
    end else begin
      product_slope_valid <= operand_slope_valid;
      product_drift_valid <= operand_drift_valid;
    end
  end

  clock_gate u_product_tx_gate (
    .clk         (clk),
    .enable      (operand_slope_valid | operand_drift_valid),
    .test_enable (test_mode),
    .gated_clk   (product_tx_clk)
  );

  always_ff @(posedge product_tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tx <= '0;
    end else begin
      product_tx <= operand_tx;
    end
  end

  clock_gate u_product_slope_gate (
    .clk         (clk),
    .enable      (operand_slope_valid),
    .test_enable (test_mode),
    .gated_clk   (product_slope_clk)
  );

  always_ff @(posedge product_slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_common <= '0;
      slope_real_term <= '0;
      slope_imaginary_term <= '0;
    end else begin
      slope_common <= 24'(booth_product(operand_current_digits, operand_neighbour_difference));
      slope_real_term <= booth_product(operand_neighbour_digits_q, operand_current_sum);
      slope_imaginary_term <= 24'(booth_product(operand_neighbour_digits_i, operand_current_difference));
    end
  end

  clock_gate u_product_drift_gate (
    .clk         (clk),
    .enable      (operand_drift_valid),
    .test_enable (test_mode),
    .gated_clk   (product_drift_clk)
  );

  always_ff @(posedge product_drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_common <= '0;
      drift_real_term <= '0;
      drift_imaginary_term <= '0;
    end else begin
      drift_common <= 24'(booth_product(operand_current_digits, operand_previous_difference));
      drift_real_term <= booth_product(operand_previous_digits_q, operand_current_sum);
      drift_imaginary_term <= 24'(booth_product(operand_previous_digits_i, operand_current_difference));
    end
  end

  // conjugate sums
  logic output_tx_clk;
  logic output_slope_clk;
  logic output_drift_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_slope_valid <= 1'b0;
      out_drift_valid <= 1'b0;
    end else begin
      out_slope_valid <= product_slope_valid;
      out_drift_valid <= product_drift_valid;
    end
  end

  clock_gate u_output_tx_gate (
    .clk         (clk),
    .enable      (product_slope_valid | product_drift_valid),
    .test_enable (test_mode),
    .gated_clk   (output_tx_clk)
  );

  always_ff @(posedge output_tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tx <= '0;
    end else begin
      out_tx <= product_tx;
    end
  end

  clock_gate u_output_slope_gate (
    .clk         (clk),
    .enable      (product_slope_valid),
    .test_enable (test_mode),
    .gated_clk   (output_slope_clk)
  );

  always_ff @(posedge output_slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_slope_i <= '0;
      out_slope_q <= '0;
    end else begin
      out_slope_i <= 25'(signed'(slope_common)) + slope_real_term;
      out_slope_q <= 25'(signed'(slope_common)) + 25'(signed'(slope_imaginary_term));
    end
  end

  clock_gate u_output_drift_gate (
    .clk         (clk),
    .enable      (product_drift_valid),
    .test_enable (test_mode),
    .gated_clk   (output_drift_clk)
  );

  always_ff @(posedge output_drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_drift_i <= '0;
      out_drift_q <= '0;
    end else begin
      out_drift_i <= 25'(signed'(drift_common)) + drift_real_term;
      out_drift_q <= 25'(signed'(drift_common)) + 25'(signed'(drift_imaginary_term));
    end
  end

endmodule
