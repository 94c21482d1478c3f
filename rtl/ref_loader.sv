module ref_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [27:0] ref_data,
  input  logic        ref_valid,
  input  logic        ref_last,
  output logic        ref_ready,

  input  logic        take,
  input  logic        release_map,
  input  logic        discard,
  output logic        available,
  output logic        holding,
  output logic        owned,
  output logic        owned_select,

  output logic        write,
  output logic        write_select,
  output logic [8:0]  write_address,
  output logic [27:0] write_data,

  output logic        event_map_error
);

  // word counter, resynchronised on tlast
  logic       accept;
  logic [8:0] word;
  logic       skipping;
  logic       word_last;
  logic       map_complete;
  logic       map_short;
  logic       map_long;

  assign accept = ref_valid & ref_ready;
  assign word_last = word == 9'd511;
  assign map_complete = accept & ~skipping & word_last & ref_last;
  assign map_short = accept & ~skipping & ~word_last & ref_last;
  assign map_long = accept & ~skipping & word_last & ~ref_last;

  // ownership, with the commit and the take of this cycle applied
  logic complete_pending;
  logic commit;
  logic committed;
  logic committed_select;
  logic owned_next;
  logic owned_select_next;
  logic committed_next;
  logic committed_select_next;

  assign commit = complete_pending & ~discard;
  assign available = committed | commit;
  assign holding = committed | complete_pending;

  always_comb begin
    owned_next = owned;
    owned_select_next = owned_select;
    committed_next = committed;
    committed_select_next = committed_select;
    // a dropped symbol that took no map uses up the one already committed
    if (discard) begin
      committed_next = 1'b0;
    end
    if (commit) begin
      committed_next = 1'b1;
      committed_select_next = write_select;
    end
    if (release_map) begin
      owned_next = 1'b0;
      committed_next = 1'b0;
    end else if (take) begin
      owned_next = 1'b1;
      owned_select_next = committed_select_next;
      committed_next = 1'b0;
    end
  end

  // a map goes to the SRAM that holds neither the owned map nor the newest committed one
  logic target_select;
  logic target_now;
  logic word_select;

  always_comb begin
    if (owned_next) begin
      target_now = ~owned_select_next;
    end else if (committed_next) begin
      target_now = ~committed_select_next;
    end else begin
      target_now = target_select;
    end
  end

  assign word_select = (word == 9'd0) ? target_now : target_select;

  // port register, written to the SRAM in the next cycle. the word counter loads only on accept too,
  // so it shares the port clock.
  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      write_address <= '0;
      target_select <= 1'b0;
    end else begin
      write_data <= ref_data;
      write_address <= word;
      target_select <= word_select;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      skipping <= 1'b0;
    end else if (skipping) begin
      skipping <= ~ref_last;
    end else if (map_long) begin
      skipping <= 1'b1;
      word <= '0;
    end else if (ref_last) begin
      word <= '0;
    end else begin
      word <= word + 9'd1;
    end
  end

  // the select of the word in the port register, read only with write and complete_pending
  assign write_select = target_select;

  // ownership and tready
  logic ready_stale;
  logic status_enable;
  logic status_clk;

  // they change on a take, a release, a discard, a commit or the acceptance of word 511. tready is low
  // from reset until the first edge after it, hence its own term.
  assign ready_stale = ~ref_ready & ~(owned & (committed | complete_pending));
  assign status_enable = complete_pending | take | release_map | discard | ready_stale |
                         (ref_valid & word_last);

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
      owned_select <= 1'b0;
      committed <= 1'b0;
      committed_select <= 1'b0;
    end else begin
      owned <= owned_next;
      owned_select <= owned_select_next;
      committed <= committed_next;
      committed_select <= committed_select_next;
    end
  end

  // tready falls with word 511 when the engine owns the other SRAM, so no word waits without a target
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
    end else begin
      ref_ready <= ~(owned_next & (committed_next | map_complete));
    end
  end

  // write, commit and error pulses
  logic pulse_enable;
  logic pulse_clk;

  // tvalid stands in for the accept, so that the 4.2 ns input reaches the gate through one cell
  assign pulse_enable = ref_valid | write | complete_pending | event_map_error;

  clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (pulse_enable),
    .test_enable (test_mode),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      complete_pending <= 1'b0;
      event_map_error <= 1'b0;
    end else begin
      write <= accept & ~skipping & ~map_short & ~map_long;
      complete_pending <= map_complete;
      event_map_error <= map_short | map_long;
    end
  end

endmodule
