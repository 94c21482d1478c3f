module vsync #(
  parameter int NUM_TX = 2
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic [31:0] s_axis_fft_tdata,
  input  logic        s_axis_fft_tvalid,
  input  logic        s_axis_fft_tlast,

  input  logic [31:0] s_axis_ref_tdata,
  input  logic        s_axis_ref_tvalid,
  output logic        s_axis_ref_tready,
  input  logic        s_axis_ref_tlast,

  output logic [31:0] m_axis_corr_tdata,
  output logic        m_axis_corr_tvalid,
  output logic        m_axis_corr_tlast,
  output logic [3:0]  m_axis_corr_tuser,

  input  logic [9:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [9:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // reset synchronisers, both on cfg_clk
  logic core_sync_n;
  logic cfg_reset_n;
  logic core_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_sync_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  // configuration port
  logic        request;
  logic        request_write;
  logic [9:2]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        port_closed;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        request_open;
  logic [7:0]  event_pending;
  logic [7:0]  event_seen;

  axil_slave u_axil_slave (
    .cfg_clk         (cfg_clk),
    .cfg_reset_n     (cfg_reset_n),
    .core_sync_n     (core_sync_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .core_reset_n    (core_reset_n),
    .port_closed     (port_closed),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .event_pending   (event_pending),
    .event_seen      (event_seen),
    .irq             (irq)
  );

  // register file
  logic                  enable;
  logic [NUM_TX-1:0]     active;
  logic [NUM_TX-1:0]     activate;
  logic [6*NUM_TX-1:0]   spacing;
  logic [9*NUM_TX-1:0]   centre;
  logic [16*NUM_TX-1:0]  gain_slope;
  logic [16*NUM_TX-1:0]  gain_drift;
  logic [16*NUM_TX-1:0]  gain_phase;
  logic [16*NUM_TX-1:0]  gain_freq;
  logic [24*NUM_TX-1:0]  tau;
  logic [24*NUM_TX-1:0]  delta;
  logic [24*NUM_TX-1:0]  phi;
  logic [24*NUM_TX-1:0]  freq;
  logic [16*NUM_TX-1:0]  slope_angle;
  logic [16*NUM_TX-1:0]  drift_angle;
  logic                  status_disabled;
  logic                  status_running;
  logic                  status_flush;
  logic                  tracker_busy;
  logic                  received_last;
  logic                  count_received;
  logic                  count_dropped;
  logic                  tracker_done;
  logic                  event_idle;
  logic                  event_map_error;
  logic                  event_map_late;
  logic                  event_symbol_length;
  logic                  event_short_gap;
  logic                  event_bad_index;
  logic [31:0]           lock_limit;
  logic [3:0]            lock_count;
  logic [NUM_TX-1:0]     lock_status;
  logic                  lock_changed;
  logic                  lock_clock_request;
  logic                  gap_clk;

  csr #(
    .NUM_TX (NUM_TX)
  ) u_csr (
    .clk             (clk),
    .lock_event_clk  (gap_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .cfg_reset_n     (cfg_reset_n),
    .port_closed     (port_closed),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .request_open    (request_open),
    .event_raise     ({lock_changed, event_bad_index, event_short_gap, event_symbol_length, event_map_late,
                       event_map_error, event_idle, tracker_done}),
    .event_seen      (event_seen),
    .event_pending   (event_pending),
    .enable          (enable),
    .active          (active),
    .activate        (activate),
    .spacing         (spacing),
    .centre          (centre),
    .gain_slope      (gain_slope),
    .gain_drift      (gain_drift),
    .gain_phase      (gain_phase),
    .gain_freq       (gain_freq),
    .lock_limit      (lock_limit),
    .lock_count      (lock_count),
    .status_disabled (status_disabled),
    .status_running  (status_running),
    .status_flush    (status_flush),
    .tracker_busy    (tracker_busy),
    .received_last   (received_last),
    .count_received  (count_received),
    .count_dropped   (count_dropped),
    .tau             (tau),
    .delta           (delta),
    .phi             (phi),
    .freq            (freq),
    .slope_angle     (slope_angle),
    .drift_angle     (drift_angle),
    .lock_status     (lock_status)
  );

  // sequencer
  logic              map_available;
  logic              map_holding;
  logic              map_owned;
  logic              map_take;
  logic              map_release;
  logic              map_discard;
  logic              preread_start;
  logic              stream_step;
  logic [8:0]        stream_position;
  logic              receive_window;
  logic              receive_beat;
  logic              pass_valid;
  logic              pass_last;
  logic              pass_step;
  logic [NUM_TX-1:0] mask_receive;
  logic [NUM_TX-1:0] mask_pending;
  logic [NUM_TX-1:0] previous_valid;
  logic [NUM_TX-1:0] pending_previous_valid;
  logic              write_buffer;
  logic              symbol_start;
  logic              tracker_start;
  logic              clear_all;
  logic [NUM_TX-1:0] clear_tx;
  logic              accumulator_clear;
  logic              front_clock_on;
  logic              gap_clock_on;
  logic              back_clock_on;
  logic              head_illegal;

  symbol_seq #(
    .NUM_TX (NUM_TX)
  ) u_symbol_seq (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .fft_valid              (s_axis_fft_tvalid),
    .fft_last               (s_axis_fft_tlast),
    .enable                 (enable),
    .active                 (active),
    .activate               (activate),
    .request_open           (request_open),
    .map_available          (map_available),
    .map_holding            (map_holding),
    .map_owned              (map_owned),
    .head_illegal           (head_illegal),
    .tracker_done           (tracker_done),
    .map_take               (map_take),
    .map_release            (map_release),
    .map_discard            (map_discard),
    .preread_start          (preread_start),
    .stream_step            (stream_step),
    .stream_position        (stream_position),
    .receive_window         (receive_window),
    .receive_beat           (receive_beat),
    .pass_valid             (pass_valid),
    .pass_last              (pass_last),
    .pass_step              (pass_step),
    .mask_receive           (mask_receive),
    .mask_pending           (mask_pending),
    .previous_valid         (previous_valid),
    .pending_previous_valid (pending_previous_valid),
    .write_buffer           (write_buffer),
    .symbol_start           (symbol_start),
    .tracker_start          (tracker_start),
    .tracker_busy           (tracker_busy),
    .received_last          (received_last),
    .clear_all              (clear_all),
    .clear_tx               (clear_tx),
    .accumulator_clear      (accumulator_clear),
    .front_clock_on         (front_clock_on),
    .gap_clock_on           (gap_clock_on),
    .back_clock_on          (back_clock_on),
    .status_disabled        (status_disabled),
    .status_running         (status_running),
    .status_flush           (status_flush),
    .count_received         (count_received),
    .count_dropped          (count_dropped),
    .event_idle             (event_idle),
    .event_map_late         (event_map_late),
    .event_symbol_length    (event_symbol_length),
    .event_short_gap        (event_short_gap),
    .event_bad_index        (event_bad_index)
  );

  // unit clocks
  logic front_clk;
  logic back_clk;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_clock_on),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  // The gap clock also runs while the lock detection asks for it or its event is pending, so
  // that its registers and the event's bit stay off the free-running clock. A pending event
  // opens the gate only outside the configuration reset, which holds its acknowledge low. The
  // bit keeps its value while the gate is closed and is cleared once the reset has ended.
  logic lock_event_clock_on;

  assign lock_event_clock_on = event_pending[7] & cfg_reset_n;

  clock_gate u_gap_gate (
    .clk         (clk),
    .enable      (gap_clock_on | lock_clock_request | lock_event_clock_on),
    .test_enable (test_mode),
    .gated_clk   (gap_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_clock_on),
    .test_enable (test_mode),
    .gated_clk   (back_clk)
  );

  // reference maps
  logic        loader_write;
  logic        loader_select;
  logic [8:0]  loader_address;
  logic [27:0] loader_data;
  logic        reader_read;
  logic        reader_select;
  logic [8:0]  reader_address;
  logic        owned_select;
  logic [31:0] map0_read_data;
  logic [31:0] map1_read_data;

  ref_loader u_ref_loader (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .ref_data       (s_axis_ref_tdata[27:0]),
    .ref_valid      (s_axis_ref_tvalid),
    .ref_last       (s_axis_ref_tlast),
    .ref_ready      (s_axis_ref_tready),
    .take           (map_take),
    .release_map    (map_release),
    .discard        (map_discard),
    .available      (map_available),
    .holding        (map_holding),
    .owned          (map_owned),
    .owned_select   (owned_select),
    .write          (loader_write),
    .write_select   (loader_select),
    .write_address  (loader_address),
    .write_data     (loader_data),
    .event_map_error (event_map_error)
  );

  logic [NUM_TX-1:0] head_tx;
  logic [23:0]       head_recip;
  logic [2:0]        head_index;
  logic              head_null;
  logic              head_write;
  logic              head_pass_active;

  map_reader #(
    .NUM_TX (NUM_TX)
  ) u_map_reader (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .preread_start  (preread_start),
    .step           (stream_step),
    .position       (stream_position),
    .owned_select   (owned_select),
    .mask_receive   (mask_receive),
    .mask_pending   (mask_pending),
    .read           (reader_read),
    .read_select    (reader_select),
    .read_address   (reader_address),
    .map0_data      (map0_read_data),
    .map1_data      (map1_read_data),
    .head_recip     (head_recip),
    .head_index     (head_index),
    .head_null      (head_null),
    .head_illegal   (head_illegal),
    .head_tx        (head_tx),
    .head_write     (head_write),
    .head_pass      (head_pass_active)
  );

  // one access per map SRAM and cycle, the loader never targets the owned SRAM
  logic       map0_enable;
  logic       map0_write;
  logic [8:0] map0_address;
  logic       map1_enable;
  logic       map1_write;
  logic [8:0] map1_address;

  assign map0_write = loader_write & ~loader_select;
  assign map1_write = loader_write & loader_select;
  assign map0_enable = map0_write | (reader_read & ~reader_select);
  assign map1_enable = map1_write | (reader_read & reader_select);
  assign map0_address = map0_write ? loader_address : reader_address;
  assign map1_address = map1_write ? loader_address : reader_address;

  sram_512x32 u_map0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map0_enable),
    .write      (map0_write),
    .address    (map0_address),
    .write_data ({4'd0, loader_data}),
    .read_data  (map0_read_data)
  );

  sram_512x32 u_map1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map1_enable),
    .write      (map1_write),
    .address    (map1_address),
    .write_data ({4'd0, loader_data}),
    .read_data  (map1_read_data)
  );

  // quotient path
  logic              in_enable;
  logic              quotient_valid;
  logic [31:0]       quotient;

  assign in_enable = head_write & receive_window;

  input_stage u_input_stage (
    .clk          (front_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .in_enable    (in_enable),
    .in_data      (s_axis_fft_tdata),
    .in_recip     (head_recip),
    .out_valid    (quotient_valid),
    .out_quotient (quotient)
  );

  logic              qbuf0_enable;
  logic              qbuf0_write;
  logic [8:0]        qbuf0_address;
  logic              qbuf1_enable;
  logic              qbuf1_write;
  logic [8:0]        qbuf1_address;
  logic [31:0]       qbuf0_read_data;
  logic [31:0]       qbuf1_read_data;
  logic [31:0]       previous_quotient;
  logic              correlate_valid;
  logic [NUM_TX-1:0] correlate_tx;
  logic [8:0]        correlate_position;
  logic              correlate_drift;

  qbuf_ctrl #(
    .NUM_TX (NUM_TX)
  ) u_qbuf_ctrl (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .receive_beat       (receive_beat),
    .pass_step          (pass_step),
    .stream_position    (stream_position),
    .write_buffer       (write_buffer),
    .head_tx            (head_tx),
    .head_write         (head_write),
    .head_pass          (head_pass_active),
    .mask_receive       (mask_receive),
    .previous_valid     (previous_valid),
    .qbuf0_enable       (qbuf0_enable),
    .qbuf0_write        (qbuf0_write),
    .qbuf0_address      (qbuf0_address),
    .qbuf1_enable       (qbuf1_enable),
    .qbuf1_write        (qbuf1_write),
    .qbuf1_address      (qbuf1_address),
    .qbuf0_data         (qbuf0_read_data),
    .qbuf1_data         (qbuf1_read_data),
    .previous_quotient  (previous_quotient),
    .correlate_valid    (correlate_valid),
    .correlate_tx       (correlate_tx),
    .correlate_position (correlate_position),
    .correlate_drift    (correlate_drift)
  );

  sram_512x32 u_qbuf0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (qbuf0_enable),
    .write      (qbuf0_write),
    .address    (qbuf0_address),
    .write_data (quotient),
    .read_data  (qbuf0_read_data)
  );

  sram_512x32 u_qbuf1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (qbuf1_enable),
    .write      (qbuf1_write),
    .address    (qbuf1_address),
    .write_data (quotient),
    .read_data  (qbuf1_read_data)
  );

  // correlators and accumulator banks
  logic [NUM_TX-1:0] product_tx;
  logic              product_slope_valid;
  logic              product_drift_valid;
  logic [24:0]       product_slope_i;
  logic [24:0]       product_slope_q;
  logic [24:0]       product_drift_i;
  logic [24:0]       product_drift_q;

  correlator #(
    .NUM_TX (NUM_TX)
  ) u_correlator (
    .clk             (front_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .symbol_start    (symbol_start),
    .in_valid        (correlate_valid),
    .in_tx           (correlate_tx),
    .in_position     (correlate_position),
    .in_drift_enable (correlate_drift),
    .in_current      (quotient),
    .in_previous     (previous_quotient),
    .spacing         (spacing),
    .out_tx          (product_tx),
    .out_slope_valid (product_slope_valid),
    .out_drift_valid (product_drift_valid),
    .out_slope_i     (product_slope_i),
    .out_slope_q     (product_slope_q),
    .out_drift_i     (product_drift_i),
    .out_drift_q     (product_drift_q)
  );

  logic [40*NUM_TX-1:0] sum_slope_i;
  logic [40*NUM_TX-1:0] sum_slope_q;
  logic [40*NUM_TX-1:0] sum_drift_i;
  logic [40*NUM_TX-1:0] sum_drift_q;

  for (genvar t = 0; t < NUM_TX; t++) begin : g_bank
    logic slope_enable;
    logic drift_enable;

    assign slope_enable = product_slope_valid & product_tx[t];
    assign drift_enable = product_drift_valid & product_tx[t];

    acc_bank u_acc_bank (
      .clk          (front_clk),
      .rst_n        (core_reset_n),
      .test_mode    (test_mode),
      .clear        (accumulator_clear),
      .slope_enable (slope_enable),
      .drift_enable (drift_enable),
      .in_slope_i   (product_slope_i),
      .in_slope_q   (product_slope_q),
      .in_drift_i   (product_drift_i),
      .in_drift_q   (product_drift_q),
      .slope_i      (sum_slope_i[40*t +: 40]),
      .slope_q      (sum_slope_q[40*t +: 40]),
      .drift_i      (sum_drift_i[40*t +: 40]),
      .drift_q      (sum_drift_q[40*t +: 40])
    );
  end

  // gap work
  tracker #(
    .NUM_TX (NUM_TX)
  ) u_tracker (
    .clk            (gap_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .start          (tracker_start),
    .slope_i        (sum_slope_i),
    .slope_q        (sum_slope_q),
    .drift_i        (sum_drift_i),
    .drift_q        (sum_drift_q),
    .active         (mask_pending),
    .previous_valid (pending_previous_valid),
    .clear_all      (clear_all),
    .clear_tx       (clear_tx),
    .spacing        (spacing),
    .gain_slope     (gain_slope),
    .gain_drift     (gain_drift),
    .gain_phase     (gain_phase),
    .gain_freq      (gain_freq),
    .tau            (tau),
    .delta          (delta),
    .phi            (phi),
    .freq           (freq),
    .slope_angle    (slope_angle),
    .drift_angle    (drift_angle),
    .done           (tracker_done),
    .lock_limit     (lock_limit),
    .lock_count     (lock_count),
    .configured     (active),
    .disabled       (status_disabled),
    .locked         (lock_status),
    .lock_changed   (lock_changed),
    .lock_clock_request (lock_clock_request)
  );

  // correction
  rotator #(
    .NUM_TX (NUM_TX)
  ) u_rotator (
    .clk                (back_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .pass_valid         (pass_valid),
    .pass_position      (stream_position),
    .pass_last          (pass_last),
    .pass_index         (head_index),
    .pass_null          (head_null),
    .pass_zero          (~head_pass_active),
    .pass_tx            (head_tx),
    .quotient           (previous_quotient),
    .tau                (tau),
    .phi                (phi),
    .centre             (centre),
    .m_axis_corr_tvalid (m_axis_corr_tvalid),
    .m_axis_corr_tdata  (m_axis_corr_tdata),
    .m_axis_corr_tlast  (m_axis_corr_tlast),
    .m_axis_corr_tuser  (m_axis_corr_tuser)
  );

endmodule
