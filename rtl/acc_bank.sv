module acc_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        slope_enable,
  input  logic        drift_enable,
  input  logic [24:0] in_slope_i,
  input  logic [24:0] in_slope_q,
  input  logic [24:0] in_drift_i,
  input  logic [24:0] in_drift_q,
  output logic [39:0] slope_i,
  output logic [39:0] slope_q,
  output logic [39:0] drift_i,
  output logic [39:0] drift_q
);

  logic slope_clk;
  logic drift_clk;

  // a clear in the cycle of a product starts the new sum from that product.
  // The clear selects after the adders, so that it stays out of the 40-bit
  // carry chains: its register sits on the bare clock and arrives after the
  // gated sum registers.
  logic [39:0] slope_add_i;
  logic [39:0] slope_add_q;
  logic [39:0] drift_add_i;
  logic [39:0] drift_add_q;

  assign slope_add_i = slope_enable ? 40'(signed'(in_slope_i)) : 40'd0;
  assign slope_add_q = slope_enable ? 40'(signed'(in_slope_q)) : 40'd0;
  assign drift_add_i = drift_enable ? 40'(signed'(in_drift_i)) : 40'd0;
  assign drift_add_q = drift_enable ? 40'(signed'(in_drift_q)) : 40'd0;

  // slope sums
  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (clear | slope_enable),
    .test_enable (test_mode),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_i <= '0;
      slope_q <= '0;
    end else begin
      slope_i <= clear ? slope_add_i : slope_i + slope_add_i;
      slope_q <= clear ? slope_add_q : slope_q + slope_add_q;
    end
  end

  // drift sums
  clock_gate u_drift_gate (
    .clk         (clk),
    .enable      (clear | drift_enable),
    .test_enable (test_mode),
    .gated_clk   (drift_clk)
  );

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_i <= '0;
      drift_q <= '0;
    end else begin
      drift_i <= clear ? drift_add_i : drift_i + drift_add_i;
      drift_q <= clear ? drift_add_q : drift_q + drift_add_q;
    end
  end

endmodule
