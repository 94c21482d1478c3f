module map_reader #(
  parameter int NUM_TX = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              preread_start,
  input  logic              step,
  input  logic [8:0]        position,
  input  logic              owned_select,
  input  logic [NUM_TX-1:0] mask_receive,
  input  logic [NUM_TX-1:0] mask_pending,

  output logic              read,
  output logic              read_select,
  output logic [8:0]        read_address,
  input  logic [31:0]       map0_data,
  input  logic [31:0]       map1_data,

  output logic [23:0]       head_recip,
  output logic [2:0]        head_index,
  output logic              head_null,
  output logic              head_illegal,
  output logic [NUM_TX-1:0] head_tx,
  output logic              head_write,
  output logic              head_pass
);

  // entries 0 to 3 are read ahead at the map take, then entry k + 4 is requested in cycle k.
  // each decoded entry lands in slot k mod 4, so the head is a 4:1 mux selected by k mod 4 and the
  // first beat, which comes from the port, only advances the position.
  logic [2:0] preread_left;
  logic [1:0] preread_address;
  logic [9:0] stream_address;
  logic       issue;
  logic       issue_preread;
  logic       issue_stream;
  logic [8:0] issue_address;

  assign stream_address = 10'(position) + 10'd4;
  assign issue_stream = step & ~stream_address[9];
  assign issue_preread = (preread_start | (preread_left != 3'd0)) & ~step;
  assign issue = issue_stream | issue_preread;
  assign issue_address = step ? stream_address[8:0] : {7'd0, preread_start ? 2'd0 : preread_address};

  // a stream that starts early cuts the pre-read short
  logic preread_clk;

  // the count and address move only at the start and while entries are left
  clock_gate u_preread_gate (
    .clk         (clk),
    .enable      (preread_start | (preread_left != 3'd0)),
    .test_enable (test_mode),
    .gated_clk   (preread_clk)
  );

  always_ff @(posedge preread_clk or negedge rst_n) begin
    if (!rst_n) begin
      preread_left <= '0;
      preread_address <= '0;
    end else if (step) begin
      preread_left <= '0;
    end else if (preread_start) begin
      preread_left <= 3'd3;
      preread_address <= 2'd1;
    end else if (issue_preread) begin
      preread_left <= preread_left - 3'd1;
      preread_address <= preread_address + 2'd1;
    end
  end

  // read request at the SRAM pins
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_select <= 1'b0;
    end else begin
      read_address <= issue_address;
      read_select <= owned_select;
    end
  end

  // the SRAM answers in the cycle after the access, where the pin registers catch it
  logic        captured;
  logic        captured_select;
  logic [1:0]  captured_slot;
  logic        decoded;
  logic        decoded_select;
  logic [1:0]  decoded_slot;
  logic        pipeline_clk;
  logic        pin0_clk;
  logic        pin1_clk;
  logic [27:0] pin0;
  logic [27:0] pin1;

  // every issue comes with a step, a start or entries left, and each flag clears one cycle after
  // the one ahead of it. The select and slot are read only behind a set flag.
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (step | preread_start | (preread_left != 3'd0) | read | captured | decoded),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      captured <= 1'b0;
      captured_select <= 1'b0;
      captured_slot <= '0;
      decoded <= 1'b0;
      decoded_select <= 1'b0;
      decoded_slot <= '0;
    end else begin
      read <= issue;
      captured <= read;
      captured_select <= read_select;
      captured_slot <= read_address[1:0];
      decoded <= captured;
      decoded_select <= captured_select;
      decoded_slot <= captured_slot;
    end
  end

  clock_gate u_pin0_gate (
    .clk         (clk),
    .enable      (captured & ~captured_select),
    .test_enable (test_mode),
    .gated_clk   (pin0_clk)
  );

  clock_gate u_pin1_gate (
    .clk         (clk),
    .enable      (captured & captured_select),
    .test_enable (test_mode),
    .gated_clk   (pin1_clk)
  );

  always_ff @(posedge pin0_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin0 <= '0;
    end else begin
      pin0 <= map0_data[27:0];
    end
  end

  always_ff @(posedge pin1_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin1 <= '0;
    end else begin
      pin1 <= map1_data[27:0];
    end
  end

  // decode
  logic [27:0]       entry;
  logic [2:0]        entry_index;
  logic              entry_illegal;
  logic              entry_null;
  logic [NUM_TX-1:0] entry_tx;

  assign entry = decoded_select ? pin1 : pin0;
  assign entry_index = entry[26:24];
  assign entry_illegal = ~entry[27] & (32'(entry_index) >= NUM_TX);
  assign entry_null = entry[27] | entry_illegal;

  always_comb begin
    entry_tx = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      entry_tx[t] = ~entry_null & (entry_index == 3'(t));
    end
  end

  // four decoded slots
  logic [23:0]       slot_recip [4];
  logic [2:0]        slot_index [4];
  logic              slot_null [4];
  logic              slot_illegal [4];
  logic [NUM_TX-1:0] slot_tx [4];
  logic              slot_write [4];
  logic              slot_pass [4];

  // the flags of every entry are kept, the payload only for subcarriers of an
  // active transmitter, so that nulls and inactive transmitters clock no payload
  logic entry_write;
  logic entry_pass;

  assign entry_write = |(entry_tx & mask_receive);
  assign entry_pass = |(entry_tx & mask_pending);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic              slot_on;
    logic              slot_clk;
    logic              payload_clk;
    logic [23:0]       recip;
    logic [2:0]        index;
    logic              null_flag;
    logic              illegal;
    logic [NUM_TX-1:0] tx;
    logic              write_flag;
    logic              pass_flag;

    assign slot_on = decoded & (decoded_slot == 2'(s));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_on),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (slot_on & (entry_write | entry_pass)),
      .test_enable (test_mode),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
        null_flag <= 1'b0;
        illegal <= 1'b0;
        write_flag <= 1'b0;
        pass_flag <= 1'b0;
      end else begin
        index <= entry_index;
        null_flag <= entry_null;
        illegal <= entry_illegal;
        write_flag <= entry_write;
        pass_flag <= entry_pass;
      end
    end

    always_ff @(posedge payload_clk or negedge rst_n) begin
      if (!rst_n) begin
        recip <= '0;
        tx <= '0;
      end else begin
        recip <= entry[23:0];
        tx <= entry_tx;
      end
    end

    assign slot_recip[s] = recip;
    assign slot_index[s] = index;
    assign slot_null[s] = null_flag;
    assign slot_illegal[s] = illegal;
    assign slot_tx[s] = tx;
    assign slot_write[s] = write_flag;
    assign slot_pass[s] = pass_flag;
  end

  // head follows the stream position
  logic [1:0] head;

  assign head = position[1:0];

  assign head_recip = slot_recip[head];
  assign head_index = slot_index[head];
  assign head_null = slot_null[head];
  assign head_illegal = slot_illegal[head];
  // a slot whose entry is not active holds the payload of an older entry
  assign head_tx = (slot_write[head] | slot_pass[head]) ? slot_tx[head] : '0;
  assign head_write = slot_write[head];
  assign head_pass = slot_pass[head];

endmodule
