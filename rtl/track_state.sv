module track_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        tau_write,
  input  logic        delta_write,
  input  logic        phi_write,
  input  logic        freq_write,
  input  logic [23:0] state_data,
  input  logic        slope_write,
  input  logic        drift_write,
  input  logic [15:0] angle,
  input  logic        angle_zero,
  output logic [23:0] tau,
  output logic [23:0] delta,
  output logic [23:0] phi,
  output logic [23:0] freq,
  output logic [15:0] slope_angle,
  output logic [15:0] drift_angle,
  output logic        slope_zero,
  output logic        drift_zero
);

  // a clear wins over a write in the same cycle
  logic [23:0] next_state;

  assign next_state = clear ? 24'd0 : state_data;

  // timing loop
  logic tau_clk;
  logic delta_clk;

  clock_gate u_tau_gate (
    .clk         (clk),
    .enable      (tau_write | clear),
    .test_enable (test_mode),
    .gated_clk   (tau_clk)
  );

  clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (delta_write | clear),
    .test_enable (test_mode),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge tau_clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= '0;
    end else begin
      tau <= next_state;
    end
  end

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
    end else begin
      delta <= next_state;
    end
  end

  // carrier loop
  logic phi_clk;
  logic freq_clk;

  clock_gate u_phi_gate (
    .clk         (clk),
    .enable      (phi_write | clear),
    .test_enable (test_mode),
    .gated_clk   (phi_clk)
  );

  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (freq_write | clear),
    .test_enable (test_mode),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge phi_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
    end else begin
      phi <= next_state;
    end
  end

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else begin
      freq <= next_state;
    end
  end

  // angles of the last update, kept through a clear
  logic slope_clk;
  logic drift_clk;

  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (slope_write),
    .test_enable (test_mode),
    .gated_clk   (slope_clk)
  );

  clock_gate u_drift_gate (
    .clk         (clk),
    .enable      (drift_write),
    .test_enable (test_mode),
    .gated_clk   (drift_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_angle <= '0;
      slope_zero  <= 1'b0;
    end else begin
      slope_angle <= angle;
      slope_zero  <= angle_zero;
    end
  end

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_angle <= '0;
      drift_zero  <= 1'b0;
    end else begin
      drift_angle <= angle;
      drift_zero  <= angle_zero;
    end
  end

endmodule
