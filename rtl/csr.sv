module csr #(
  parameter int NUM_TX = 4
) (
  input  logic                  clk,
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

  input  logic [6:0]            event_raise,
  input  logic [6:0]            event_seen,
  output logic [6:0]            event_pending,

  output logic                  enable,
  output logic [NUM_TX-1:0]     active,
  output logic [NUM_TX-1:0]     activate,
  output logic [6*NUM_TX-1:0]   spacing,
  output logic [9*NUM_TX-1:0]   centre,
  output logic [16*NUM_TX-1:0]  gain_slope,
  output logic [16*NUM_TX-1:0]  gain_drift,
  output logic [16*NUM_TX-1:0]  gain_phase,
  output logic [16*NUM_TX-1:0]  gain_freq,

  input  logic                  status_disabled,
  input  logic                  status_running,
  input  logic                  status_flush,
  input  logic                  tracker_busy,
  input  logic                  count_received,
  input  logic                  count_dropped,
  input  logic [24*NUM_TX-1:0]  tau,
  input  logic [24*NUM_TX-1:0]  delta,
  input  logic [24*NUM_TX-1:0]  phi,
  input  logic [24*NUM_TX-1:0]  freq,
  input  logic [16*NUM_TX-1:0]  slope_angle,
  input  logic [16*NUM_TX-1:0]  drift_angle
);

  // address decode
  logic       transmitter_block;
  logic [2:0] transmitter;
  logic [2:0] offset;
  logic       transmitter_valid;
  logic       gain_address;
  logic       comb_address;

  assign transmitter_block = request_address[9:8] == 2'b01;
  assign transmitter = request_address[7:5];
  assign offset = request_address[4:2];
  assign transmitter_valid = transmitter_block & (32'(transmitter) < NUM_TX);
  assign comb_address = transmitter_valid & (offset == 3'd0);
  assign gain_address = transmitter_valid & ((offset == 3'd1) | (offset == 3'd2));

  // gain writes wait while a tracker run is in progress, so the gains in force are those of the
  // symbol's last beat. a closing port lets them through, since the core reset follows.
  logic stall;
  logic act;
  logic act_write;
  logic act_read;
  logic refused;

  assign stall = request_write & gain_address & tracker_busy & ~port_closed;
  assign act = request & ~acknowledge & cfg_reset_n & ~stall;
  assign act_write = act & request_write;
  assign act_read = act & ~request_write;
  assign refused = comb_address & ~status_disabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (act) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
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

  assign control_write = act_write & (request_address == 8'h00);
  assign control_value = {18'd0, 6'(active), 7'd0, enable};
  assign control_merged = merge(control_value, request_data, request_strobe);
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

  // transmitter configuration
  logic [31:0] comb_value [NUM_TX];
  logic [31:0] gain_t_value [NUM_TX];
  logic [31:0] gain_c_value [NUM_TX];

  for (genvar t = 0; t < NUM_TX; t++) begin : g_transmitter
    logic        selected;
    logic        comb_write;
    logic        gain_t_write;
    logic        gain_c_write;
    logic        config_clk;
    logic [5:0]  spacing_value;
    logic [8:0]  centre_value;
    logic [31:0] gain_t;
    logic [31:0] gain_c;
    logic [31:0] comb_merged;
    logic [31:0] gain_t_merged;
    logic [31:0] gain_c_merged;

    assign selected = act_write & transmitter_block & (transmitter == 3'(t));
    assign comb_write = selected & (offset == 3'd0) & ~refused;
    assign gain_t_write = selected & (offset == 3'd1);
    assign gain_c_write = selected & (offset == 3'd2);

    assign comb_value[t] = {7'd0, centre_value, 10'd0, spacing_value};
    assign gain_t_value[t] = gain_t;
    assign gain_c_value[t] = gain_c;
    assign comb_merged = merge(comb_value[t], request_data, request_strobe);
    assign gain_t_merged = merge(gain_t, request_data, request_strobe);
    assign gain_c_merged = merge(gain_c, request_data, request_strobe);

    clock_gate u_config_gate (
      .clk         (clk),
      .enable      (comb_write | gain_t_write | gain_c_write),
      .test_enable (test_mode),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        spacing_value <= 6'd1;
        centre_value <= 9'd256;
        gain_t <= '0;
        gain_c <= '0;
      end else begin
        if (comb_write) begin
          spacing_value <= comb_merged[5:0];
          centre_value <= comb_merged[24:16];
        end
        if (gain_t_write) begin
          gain_t <= gain_t_merged;
        end
        if (gain_c_write) begin
          gain_c <= gain_c_merged;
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

  // events stay pending until the cfg_clk side has seen them, and a new event wins over the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
    end else begin
      event_pending <= event_raise | (event_pending & ~event_seen);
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
      case (request_address)
        8'h00: read_value = control_value;
        8'h01: read_value = {29'd0, status_flush, status_running, status_disabled};
        8'h04: read_value = {dropped_count, received_count};
        8'h05: read_value = 32'(NUM_TX);
        default: read_value = '0;
      endcase
    end
  end

  logic response_clk;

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
