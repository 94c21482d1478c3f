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

  // A symbol adds at most 511 slope pairs and 512 drift products to a bank, each of magnitude
  // 2^23 or less, so the sums are held in 33 and 34 bits and their sign fills the 40-bit ports.
  localparam int SLOPE_WIDTH = 33;
  localparam int DRIFT_WIDTH = 34;

  logic slope_clk;
  logic drift_clk;

  // A clear in the cycle of a product starts the new sum from that product. The clear selects
  // after the adders, because it fans out to every bank and arrives late at placement.
  logic signed [24:0]            slope_add_i;
  logic signed [24:0]            slope_add_q;
  logic signed [24:0]            drift_add_i;
  logic signed [24:0]            drift_add_q;
  logic signed [SLOPE_WIDTH-1:0] slope_sum_i;
  logic signed [SLOPE_WIDTH-1:0] slope_sum_q;
  logic signed [DRIFT_WIDTH-1:0] drift_sum_i;
  logic signed [DRIFT_WIDTH-1:0] drift_sum_q;

  assign slope_add_i = slope_enable ? in_slope_i : 25'd0;
  assign slope_add_q = slope_enable ? in_slope_q : 25'd0;
  assign drift_add_i = drift_enable ? in_drift_i : 25'd0;
  assign drift_add_q = drift_enable ? in_drift_q : 25'd0;

  // slope sums
  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (clear | slope_enable),
    .test_enable (test_mode),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_sum_i <= '0;
      slope_sum_q <= '0;
    end else begin
      slope_sum_i <= clear ? SLOPE_WIDTH'(slope_add_i) : slope_sum_i + SLOPE_WIDTH'(slope_add_i);
      slope_sum_q <= clear ? SLOPE_WIDTH'(slope_add_q) : slope_sum_q + SLOPE_WIDTH'(slope_add_q);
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
      drift_sum_i <= '0;
      drift_sum_q <= '0;
    end else begin
      drift_sum_i <= clear ? DRIFT_WIDTH'(drift_add_i) : drift_sum_i + DRIFT_WIDTH'(drift_add_i);
      drift_sum_q <= clear ? DRIFT_WIDTH'(drift_add_q) : drift_sum_q + DRIFT_WIDTH'(drift_add_q);
    end
  end

  // sign extension to the port width
  assign slope_i = 40'(slope_sum_i);
  assign slope_q = 40'(slope_sum_q);
  assign drift_i = 40'(drift_sum_i);
  assign drift_q = 40'(drift_sum_q);

endmodule
