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
  function automatic logic [11:0] narrow_operand(input logic signed [15:0] value);
    logic signed [12:0] rounded;
    rounded = 13'((17'(value) + 17'sd8 - 17'(value[15])) >> 4);
    if (rounded > 13'sd2047) begin
      narrow_operand = 12'h7ff;
    end else begin
      narrow_operand = rounded[11:0];
    end
  endfunction

  logic        any_tx;
  logic        beat;
  logic [11:0] current_i;
  logic [11:0] current_q;
  logic [11:0] previous_i;
  logic [11:0] previous_q;

  assign any_tx = |in_tx;
  assign beat = in_valid & any_tx;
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
      spacing_select = spacing_select | ({6{in_tx[t]}} & spacing[6*t +: 6]);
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
      neighbour_select = neighbour_select | ({24{in_tx[t]}} & neighbour_value[t]);
      expected_select = expected_select | ({10{in_tx[t]}} & neighbour_expected[t]);
    end
  end

  assign valid_select = |(in_tx & neighbour_valid);
  assign slope_pair = valid_select & (expected_select == {1'b0, in_position});

  // operand registers
  logic                operand_slope_valid;
  logic                operand_drift_valid;
  logic                operand_clk;
  logic                previous_clk;
  logic [NUM_TX-1:0]   operand_tx;
  logic signed [11:0]  operand_current_i;
  logic signed [11:0]  operand_current_q;
  logic signed [11:0]  operand_neighbour_i;
  logic signed [11:0]  operand_neighbour_q;
  logic signed [11:0]  operand_previous_i;
  logic signed [11:0]  operand_previous_q;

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
      operand_current_i <= '0;
      operand_current_q <= '0;
      operand_neighbour_i <= '0;
      operand_neighbour_q <= '0;
    end else begin
      operand_tx <= in_tx;
      operand_current_i <= current_i;
      operand_current_q <= current_q;
      operand_neighbour_i <= neighbour_select[11:0];
      operand_neighbour_q <= neighbour_select[23:12];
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
      operand_previous_i <= '0;
      operand_previous_q <= '0;
    end else begin
      operand_previous_i <= previous_i;
      operand_previous_q <= previous_q;
    end
  end

  // partial products
  logic                product_slope_valid;
  logic                product_drift_valid;
  logic                product_tx_clk;
  logic                product_slope_clk;
  logic                product_drift_clk;
  logic [NUM_TX-1:0]   product_tx;
  logic signed [23:0]  slope_ii;
  logic signed [23:0]  slope_qq;
  logic signed [23:0]  slope_qi;
  logic signed [23:0]  slope_iq;
  logic signed [23:0]  drift_ii;
  logic signed [23:0]  drift_qq;
  logic signed [23:0]  drift_qi;
  logic signed [23:0]  drift_iq;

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
      slope_ii <= '0;
      slope_qq <= '0;
      slope_qi <= '0;
      slope_iq <= '0;
    end else begin
      slope_ii <= operand_current_i * operand_neighbour_i;
      slope_qq <= operand_current_q * operand_neighbour_q;
      slope_qi <= operand_current_q * operand_neighbour_i;
      slope_iq <= operand_current_i * operand_neighbour_q;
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
      drift_ii <= '0;
      drift_qq <= '0;
      drift_qi <= '0;
      drift_iq <= '0;
    end else begin
      drift_ii <= operand_current_i * operand_previous_i;
      drift_qq <= operand_current_q * operand_previous_q;
      drift_qi <= operand_current_q * operand_previous_i;
      drift_iq <= operand_current_i * operand_previous_q;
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
      out_slope_i <= 25'(slope_ii) + 25'(slope_qq);
      out_slope_q <= 25'(slope_qi) - 25'(slope_iq);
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
      out_drift_i <= 25'(drift_ii) + 25'(drift_qq);
      out_drift_q <= 25'(drift_qi) - 25'(drift_iq);
    end
  end

endmodule
