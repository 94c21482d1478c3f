module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  // both edges of the port are sampled, so the reset is asserted and released on clock edges
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_in_n};
  end

  // test mode hands the port straight to the flops for scan shift
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
