module rotator_ring_check (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic       pass_valid,
  input logic       pass_last,
  input logic       pass_null,
  input logic [2:0] pass_index,
  input logic       pass_zero,
  input logic [9:0] valid_pipe,
  input logic [9:0] live_pipe,
  input logic [3:0] write_pointer,
  input logic [3:0] read_pointer,
  input logic [4:0] ring [10],
  input logic       m_axis_corr_tvalid,
  input logic       m_axis_corr_tlast,
  input logic [3:0] m_axis_corr_tuser
);

  // plain ten-stage shift of every pass cycle
  logic [9:0] valid_shift;
  logic [9:0] live_shift;
  logic [4:0] field_shift [10];
  logic       tvalid_expected;
  logic       tlast_expected;
  logic [3:0] tuser_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_shift <= '0;
      live_shift <= '0;
      for (int j = 0; j < 10; j++) begin
        field_shift[j] <= '0;
      end
    end else begin
      valid_shift <= {valid_shift[8:0], pass_valid};
      live_shift <= {live_shift[8:0], pass_valid & ~pass_zero};
      field_shift[0] <= {pass_last, pass_null, pass_index};
      for (int j = 1; j < 10; j++) begin
        field_shift[j] <= field_shift[j-1];
      end
    end
  end

  // port registers of the shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_expected <= 1'b0;
      tlast_expected <= 1'b0;
      tuser_expected <= '0;
    end else begin
      tvalid_expected <= valid_shift[9];
      tlast_expected <= valid_shift[9] & field_shift[9][4];
      if (valid_shift[9]) begin
        tuser_expected <= field_shift[9][3:0];
      end
    end
  end

  // entry of each beat in the pipe: the read pointer advanced past the beats ahead of it
  logic [3:0] beat_entry [10];
  logic [4:0] pipe_count;
  logic [4:0] pointer_sum;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      logic [4:0] position;
      position = 5'(read_pointer);
      for (int i = j + 1; i < 10; i++) begin
        position = position + 5'(valid_pipe[i]);
      end
      beat_entry[j] = (position >= 5'd10) ? 4'(position - 5'd10) : 4'(position);
    end
  end

  always_comb begin
    pipe_count = '0;
    for (int j = 0; j < 10; j++) begin
      pipe_count = pipe_count + 5'(valid_pipe[j]);
    end
  end

  assign pointer_sum = 5'(read_pointer) + pipe_count;

`ifdef FORMAL
  // test_mode is set only for scan, where every gate is open and the flops shift as chains
  always_comb begin
    assume (!test_mode);
  end
`endif

  // The ports and live bits against the shift, with the ring's own invariant, which they follow from. One
  // assertion for all, because the conjunction is inductive in one step and each part alone is not.
  logic ports_hold;
  logic ring_holds;

  assign ports_hold = (m_axis_corr_tvalid == tvalid_expected) && (m_axis_corr_tlast == tlast_expected) &&
                      (m_axis_corr_tuser == tuser_expected) && (live_pipe == live_shift);

  always_comb begin
    ring_holds = (valid_pipe == valid_shift) && (write_pointer < 4'd10) && (read_pointer < 4'd10) &&
                 (5'(write_pointer) == pointer_sum || 5'(write_pointer) + 5'd10 == pointer_sum);
    for (int j = 0; j < 10; j++) begin
      ring_holds = ring_holds && (!valid_pipe[j] || ring[beat_entry[j]] == field_shift[j]);
    end
  end

  always_comb begin
    assert (ports_hold && ring_holds);
  end

endmodule

bind rotator rotator_ring_check u_rotator_ring_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .test_mode          (test_mode),
  .pass_valid         (pass_valid),
  .pass_last          (pass_last),
  .pass_null          (pass_null),
  .pass_index         (pass_index),
  .pass_zero          (pass_zero),
  .valid_pipe         (valid_pipe),
  .live_pipe          (live_pipe),
  .write_pointer      (write_pointer),
  .read_pointer       (read_pointer),
  .ring               (ring),
  .m_axis_corr_tvalid (m_axis_corr_tvalid),
  .m_axis_corr_tlast  (m_axis_corr_tlast),
  .m_axis_corr_tuser  (m_axis_corr_tuser)
);
