// the loader before its word counter moved behind the port gate and its status and pulse registers were gated
module ref_loader_previous (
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      skipping <= 1'b0;
    end else if (accept) begin
      if (skipping) begin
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
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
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

  // port register, written to the SRAM in the next cycle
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_select <= 1'b0;
      complete_pending <= 1'b0;
      event_map_error <= 1'b0;
    end else begin
      write <= accept & ~skipping & ~map_short & ~map_long;
      write_select <= word_select;
      complete_pending <= map_complete;
      event_map_error <= map_short | map_long;
    end
  end

  // tready falls with word 511 when the engine owns the other SRAM, so no word waits without a target
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
    end else begin
      ref_ready <= ~(owned_next & (committed_next | map_complete));
    end
  end

endmodule

module ref_loader_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic [27:0] ref_data,
  input logic        ref_valid,
  input logic        ref_last,
  input logic        take,
  input logic        release_map,
  input logic        discard
);

  logic        ref_ready;
  logic        available;
  logic        holding;
  logic        owned;
  logic        owned_select;
  logic        write;
  logic        write_select;
  logic [8:0]  write_address;
  logic [27:0] write_data;
  logic        event_map_error;

  logic        previous_ref_ready;
  logic        previous_available;
  logic        previous_holding;
  logic        previous_owned;
  logic        previous_owned_select;
  logic        previous_write;
  logic        previous_write_select;
  logic [8:0]  previous_write_address;
  logic [27:0] previous_write_data;
  logic        previous_event_map_error;

  ref_loader u_loader (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ref_data        (ref_data),
    .ref_valid       (ref_valid),
    .ref_last        (ref_last),
    .ref_ready       (ref_ready),
    .take            (take),
    .release_map     (release_map),
    .discard         (discard),
    .available       (available),
    .holding         (holding),
    .owned           (owned),
    .owned_select    (owned_select),
    .write           (write),
    .write_select    (write_select),
    .write_address   (write_address),
    .write_data      (write_data),
    .event_map_error (event_map_error)
  );

  ref_loader_previous u_previous (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ref_data        (ref_data),
    .ref_valid       (ref_valid),
    .ref_last        (ref_last),
    .ref_ready       (previous_ref_ready),
    .take            (take),
    .release_map     (release_map),
    .discard         (discard),
    .available       (previous_available),
    .holding         (previous_holding),
    .owned           (previous_owned),
    .owned_select    (previous_owned_select),
    .write           (previous_write),
    .write_select    (previous_write_select),
    .write_address   (previous_write_address),
    .write_data      (previous_write_data),
    .event_map_error (previous_event_map_error)
  );

`ifdef FORMAL
  // test_mode is set only for scan, where every gate is open and the flops shift as chains
  always_comb begin
    assume (!test_mode);
  end
`endif

  // the word's select, address and data are compared only with write, and the select with the commit's
  // complete_pending as well, the cycles in which the SRAM and the ownership read them
  logic port_holds;
  logic status_holds;

  assign port_holds = write == previous_write &&
                      (!write || {write_select, write_address, write_data} ==
                                 {previous_write_select, previous_write_address, previous_write_data}) &&
                      (!u_previous.complete_pending || write_select == previous_write_select);

  assign status_holds = {ref_ready, available, holding, owned, owned_select, event_map_error} ==
                        {previous_ref_ready, previous_available, previous_holding, previous_owned,
                         previous_owned_select, previous_event_map_error};

  always_comb begin
    assert (port_holds && status_holds);
  end

endmodule
