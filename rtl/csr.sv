module csr #(
  parameter int NUM_TX = 4
) (
  input  logic                  clk,
  input  logic                  lock_event_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  cfg_reset_n,
  input  logic                  port_closed,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [9:2]            request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  output logic                  acknowledge,
  output logic [31:0]           response_data,
  output logic                  response_error,
  output logic                  request_open,

  input  logic [7:0]            event_raise,
  input  logic [7:0]            event_seen,
  output logic [7:0]            event_pending,

  output logic                  enable,
  output logic [NUM_TX-1:0]     active,
  output logic [NUM_TX-1:0]     activate,
  output logic [6*NUM_TX-1:0]   spacing,
  output logic [9*NUM_TX-1:0]   centre,
  output logic [16*NUM_TX-1:0]  gain_slope,
  output logic [16*NUM_TX-1:0]  gain_drift,
  output logic [16*NUM_TX-1:0]  gain_phase,
  output logic [16*NUM_TX-1:0]  gain_freq,
  output logic [31:0]           lock_limit,
  output logic [3:0]            lock_count,

  input  logic                  status_disabled,
  input  logic                  status_running,
  input  logic                  status_flush,
  input  logic                  tracker_busy,
  input  logic                  received_last,
  input  logic                  count_received,
  input  logic                  count_dropped,
  input  logic [24*NUM_TX-1:0]  tau,
  input  logic [24*NUM_TX-1:0]  delta,
  input  logic [24*NUM_TX-1:0]  phi,
  input  logic [24*NUM_TX-1:0]  freq,
  input  logic [16*NUM_TX-1:0]  slope_angle,
  input  logic [16*NUM_TX-1:0]  drift_angle,
  input  logic [NUM_TX-1:0]     lock_status
);

  // held write copy. A gain or lock rule write that stalls is copied here and performed from the
  // copy, because a configuration reset during the tracker run clears the request and its data in
  // the AXI4-Lite slave. The copy is acknowledged only while its own request is still raised.
  logic        held;
  logic        held_live;
  logic [9:2]  held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        write;
  logic [9:2]  address;
  logic [31:0] data;
  logic [3:0]  strobe;

  assign write = held | request_write;
  assign address = held ? held_address : request_address;
  assign data = held ? held_data : request_data;
  assign strobe = held ? held_strobe : request_strobe;

  // a write can act only while its request is raised or its copy is held
  assign request_open = request | held;

  // address decode
  logic       transmitter_block;
  logic [2:0] transmitter;
  logic [2:0] offset;
  logic       transmitter_valid;
  logic       gain_address;
  logic       comb_address;
  logic       lock_address;

  assign transmitter_block = address[9:8] == 2'b01;
  assign transmitter = address[7:5];
  assign offset = address[4:2];
  assign transmitter_valid = transmitter_block & (32'(transmitter) < NUM_TX);
  assign comb_address = transmitter_valid & (offset == 3'd0);
  assign gain_address = transmitter_valid & ((offset == 3'd1) | (offset == 3'd2));
  assign lock_address = (address == 8'h06) | (address == 8'h07);

  // gain and lock rule writes wait from a received symbol's last beat to the end of its tracker
  // run, so the values in force are those of that beat. a closing port lets them through, since the
  // core reset follows.
  logic incoming;
  logic stall;
  logic capture;
  logic act;
  logic act_write;
  logic act_read;
  logic refused;

  assign incoming = request & ~acknowledge & cfg_reset_n;
  assign stall = write & (gain_address | lock_address) & (tracker_busy | received_last) & ~port_closed;
  assign capture = incoming & ~held & stall;
  assign act = (held | incoming) & ~stall;
  assign act_write = act & write;
  assign act_read = act & ~write;
  assign refused = comb_address & ~status_disabled;

  // handshake and event clock. the flags change only while a request is raised or acknowledged, a
  // write is held, the configuration reset ends a live copy, or an event is raised or pending.
  logic handshake_enable;
  logic handshake_clk;

  assign handshake_enable = request_open | acknowledge | (held_live & ~cfg_reset_n) | (|event_raise[6:0]) |
                            (|event_pending[6:0]);

  clock_gate u_handshake_gate (
    .clk         (clk),
    .enable      (handshake_enable),
    .test_enable (test_mode),
    .gated_clk   (handshake_clk)
  );

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (act && (held_live || !held)) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_live <= 1'b0;
    end else if (capture) begin
      held <= 1'b1;
      held_live <= 1'b1;
    end else begin
      held <= held & stall;
      held_live <= held_live & cfg_reset_n;
    end
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_address <= '0;
      held_data <= '0;
      held_strobe <= '0;
    end else begin
      held_address <= request_address;
      held_data <= request_data;
      held_strobe <= request_strobe;
    end
  end

  // write data with byte strobes
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  // control register
  logic        control_write;
  logic        control_clk;
  logic [31:0] control_value;
  logic [31:0] control_merged;

  assign control_write = act_write & (address == 8'h00);
  assign control_value = {18'd0, 6'(active), 7'd0, enable};
  assign control_merged = merge(control_value, data, strobe);
  assign activate = control_write ? (control_merged[8 +: NUM_TX] & ~active) : '0;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      active <= '0;
    end else begin
      enable <= control_merged[0];
      active <= control_merged[8 +: NUM_TX];
    end
  end

  // transmitter configuration. Each written byte has a clock gate of its own, on the response
  // register's clock, so the byte strobes need no hold multiplexers and the free-running clock
  // carries none of these gates.
  logic        response_clk;
  logic [31:0] comb_value [NUM_TX];
  logic [31:0] gain_t_value [NUM_TX];
  logic [31:0] gain_c_value [NUM_TX];

  for (genvar t = 0; t < NUM_TX; t++) begin : g_transmitter
    logic        selected;
    logic        comb_write;
    logic        gain_t_write;
    logic        gain_c_write;
    logic [2:0]  comb_clk;
    logic [3:0]  gain_t_clk;
    logic [3:0]  gain_c_clk;
    logic [5:0]  spacing_value;
    logic [8:0]  centre_value;
    logic [31:0] gain_t;
    logic [31:0] gain_c;

    assign selected = act_write & transmitter_block & (transmitter == 3'(t));
    assign comb_write = selected & (offset == 3'd0) & ~refused;
    assign gain_t_write = selected & (offset == 3'd1);
    assign gain_c_write = selected & (offset == 3'd2);

    assign comb_value[t] = {7'd0, centre_value, 10'd0, spacing_value};
    assign gain_t_value[t] = gain_t;
    assign gain_c_value[t] = gain_c;

    // spacing in byte 0, centre in bytes 2 and 3
    clock_gate u_spacing_gate (
      .clk         (response_clk),
      .enable      (comb_write & strobe[0]),
      .test_enable (test_mode),
      .gated_clk   (comb_clk[0])
    );

    clock_gate u_centre_low_gate (
      .clk         (response_clk),
      .enable      (comb_write & strobe[2]),
      .test_enable (test_mode),
      .gated_clk   (comb_clk[1])
    );

    clock_gate u_centre_high_gate (
      .clk         (response_clk),
      .enable      (comb_write & strobe[3]),
      .test_enable (test_mode),
      .gated_clk   (comb_clk[2])
    );

    always_ff @(posedge comb_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        spacing_value <= 6'd1;
      end else begin
        spacing_value <= data[5:0];
      end
    end

    always_ff @(posedge comb_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        centre_value[7:0] <= 8'd0;
      end else begin
        centre_value[7:0] <= data[23:16];
      end
    end

    always_ff @(posedge comb_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        centre_value[8] <= 1'b1;
      end else begin
        centre_value[8] <= data[24];
      end
    end

    // gains, a byte at a time
    for (genvar b = 0; b < 4; b++) begin : g_byte
      clock_gate u_gain_t_gate (
        .clk         (response_clk),
        .enable      (gain_t_write & strobe[b]),
        .test_enable (test_mode),
        .gated_clk   (gain_t_clk[b])
      );

      clock_gate u_gain_c_gate (
        .clk         (response_clk),
        .enable      (gain_c_write & strobe[b]),
        .test_enable (test_mode),
        .gated_clk   (gain_c_clk[b])
      );

      always_ff @(posedge gain_t_clk[b] or negedge rst_n) begin
        if (!rst_n) begin
          gain_t[8*b +: 8] <= '0;
        end else begin
          gain_t[8*b +: 8] <= data[8*b +: 8];
        end
      end

      always_ff @(posedge gain_c_clk[b] or negedge rst_n) begin
        if (!rst_n) begin
          gain_c[8*b +: 8] <= '0;
        end else begin
          gain_c[8*b +: 8] <= data[8*b +: 8];
        end
      end
    end

    assign spacing[6*t +: 6] = spacing_value;
    assign centre[9*t +: 9] = centre_value;
    assign gain_slope[16*t +: 16] = gain_t[15:0];
    assign gain_drift[16*t +: 16] = gain_t[31:16];
    assign gain_phase[16*t +: 16] = gain_c[15:0];
    assign gain_freq[16*t +: 16] = gain_c[31:16];
  end

  // lock rule, with byte gates on the response register's clock like the transmitter registers
  logic        lock_limit_write;
  logic        lock_control_write;
  logic [3:0]  lock_limit_clk;
  logic        lock_control_clk;
  logic [31:0] lock_control_value;

  assign lock_limit_write = act_write & (address == 8'h06);
  assign lock_control_write = act_write & (address == 8'h07);
  assign lock_control_value = {28'd0, lock_count};

  for (genvar b = 0; b < 4; b++) begin : g_lock_byte
    clock_gate u_lock_limit_gate (
      .clk         (response_clk),
      .enable      (lock_limit_write & strobe[b]),
      .test_enable (test_mode),
      .gated_clk   (lock_limit_clk[b])
    );

    always_ff @(posedge lock_limit_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        lock_limit[8*b +: 8] <= '0;
      end else begin
        lock_limit[8*b +: 8] <= data[8*b +: 8];
      end
    end
  end

  clock_gate u_lock_control_gate (
    .clk         (response_clk),
    .enable      (lock_control_write & strobe[0]),
    .test_enable (test_mode),
    .gated_clk   (lock_control_clk)
  );

  always_ff @(posedge lock_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
    end else begin
      lock_count <= data[3:0];
    end
  end

  // symbol counters
  logic        counter_clk;
  logic [15:0] received_count;
  logic [15:0] dropped_count;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (count_received | count_dropped),
    .test_enable (test_mode),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_count <= '0;
      dropped_count <= '0;
    end else begin
      received_count <= received_count + 16'(count_received);
      dropped_count <= dropped_count + 16'(count_dropped);
    end
  end

  // events stay pending until the cfg_clk side has seen them, and a new event wins over the clear.
  // event_seen holds for two clk cycles after the cfg_clk edge that sampled the bits, so a bit raised
  // in the cycle that ends with that edge is fresh in the first of them and must not be cleared yet.
  // The lock event's bit takes lock_event_clk, which ticks while the event is raised or pending.
  logic [6:0] event_fresh;
  logic       lock_event_fresh;

  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending[6:0] <= '0;
      event_fresh <= '0;
    end else begin
      event_pending[6:0] <= event_raise[6:0] | (event_pending[6:0] & ~(event_seen[6:0] & ~event_fresh));
      event_fresh <= event_raise[6:0];
    end
  end

  always_ff @(posedge lock_event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending[7] <= 1'b0;
      lock_event_fresh <= 1'b0;
    end else begin
      event_pending[7] <= event_raise[7] | (event_pending[7] & ~(event_seen[7] & ~lock_event_fresh));
      lock_event_fresh <= event_raise[7];
    end
  end

  // read multiplexer
  logic [31:0] read_value;
  logic [31:0] transmitter_value;

  always_comb begin
    transmitter_value = '0;
    for (int t = 0; t < NUM_TX; t++) begin
      if (transmitter == 3'(t)) begin
        case (offset)
          3'd0: transmitter_value = comb_value[t];
          3'd1: transmitter_value = gain_t_value[t];
          3'd2: transmitter_value = gain_c_value[t];
          3'd3: transmitter_value = 32'(signed'(tau[24*t +: 24]));
          3'd4: transmitter_value = 32'(signed'(delta[24*t +: 24]));
          3'd5: transmitter_value = 32'(signed'(phi[24*t +: 24]));
          3'd6: transmitter_value = 32'(signed'(freq[24*t +: 24]));
          default: transmitter_value = {drift_angle[16*t +: 16], slope_angle[16*t +: 16]};
        endcase
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (transmitter_valid) begin
      read_value = transmitter_value;
    end else begin
      case (address)
        8'h00: read_value = control_value;
        8'h01: read_value = {29'd0, status_flush, status_running, status_disabled};
        8'h04: read_value = {dropped_count, received_count};
        8'h05: read_value = 32'(NUM_TX);
        8'h06: read_value = lock_limit;
        8'h07: read_value = lock_control_value;
        8'h08: read_value = 32'(lock_status);
        default: read_value = '0;
      endcase
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (act),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
      response_error <= 1'b0;
    end else begin
      response_data <= act_read ? read_value : 32'd0;
      response_error <= act_write & refused;
    end
  end

endmodule
