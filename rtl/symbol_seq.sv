module symbol_seq #(
  parameter int NUM_TX = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              fft_valid,
  input  logic              fft_last,
  input  logic              enable,
  input  logic [NUM_TX-1:0] active,
  input  logic [NUM_TX-1:0] activate,
  input  logic              request_open,
  input  logic              map_available,
  input  logic              map_holding,
  input  logic              map_owned,
  input  logic              head_illegal,
  input  logic              tracker_done,

  output logic              map_take,
  output logic              map_release,
  output logic              map_discard,
  output logic              preread_start,
  output logic              stream_step,
  output logic [8:0]        stream_position,
  output logic              receive_window,
  output logic              receive_beat,
  output logic              pass_valid,
  output logic              pass_last,
  output logic              pass_step,
  output logic [NUM_TX-1:0] mask_receive,
  output logic [NUM_TX-1:0] mask_pending,
  output logic [NUM_TX-1:0] previous_valid,
  output logic [NUM_TX-1:0] pending_previous_valid,
  output logic              write_buffer,
  output logic              symbol_start,
  output logic              tracker_start,
  output logic              tracker_busy,
  output logic              received_last,
  output logic              clear_all,
  output logic [NUM_TX-1:0] clear_tx,
  output logic              accumulator_clear,
  output logic              front_clock_on,
  output logic              gap_clock_on,
  output logic              back_clock_on,

  output logic              status_disabled,
  output logic              status_running,
  output logic              status_flush,
  output logic              count_received,
  output logic              count_dropped,
  output logic              event_idle,
  output logic              event_map_late,
  output logic              event_symbol_length,
  output logic              event_short_gap,
  output logic              event_bad_index
);

  typedef enum logic [1:0] {
    MODE_DISABLED,
    MODE_ALIGN,
    MODE_RUN,
    MODE_FLUSH
  } mode_t;

  localparam logic [9:0] GAP_TAKE = 10'd120;
  localparam logic [9:0] GAP_MIN = 10'd128;
  localparam logic [9:0] GAP_PAUSE = 10'd640;
  localparam logic [9:0] GAP_FULL = 10'd1023;
  localparam logic [3:0] TAKE_MARGIN = 4'd8;
  localparam logic [2:0] PREREAD_LATENCY = 3'd4;
  localparam logic [7:0] TRACKER_START = 8'd7;
  localparam logic [3:0] PASS_GUARD = 4'd8;
  localparam logic [3:0] OUTPUT_DRAIN = 4'd11;
  localparam logic [3:0] FRONT_DRAIN = 4'd12;
  localparam logic [3:0] BACK_DRAIN = 4'd12;
  localparam logic [2:0] GAP_DRAIN = 3'd4;

  // state
  mode_t             mode;
  logic              stop;
  logic              in_symbol;
  logic [9:0]        gap;
  logic              armed;
  logic              pass_armed;
  logic              receiving;
  logic              stream_active;
  logic              pass_running;
  logic              pass_is_flush;
  logic [3:0]        pass_guard;
  logic [3:0]        flush_drain;
  logic              pending;
  logic              map_taken;
  logic [3:0]        take_age;
  logic              preread_request;
  logic              preread_valid;
  logic [2:0]        preread_age;
  logic              discard_open;
  logic              bad_index_seen;
  logic              tracker_pending;
  logic [7:0]        received_gap;
  logic [3:0]        front_hold;
  logic [3:0]        back_hold;
  logic [2:0]        gap_hold;

  // next state
  mode_t             mode_next;
  logic              stop_next;
  logic              in_symbol_next;
  logic [9:0]        gap_next;
  logic              armed_next;
  logic              pass_armed_next;
  logic              receiving_next;
  logic              stream_active_next;
  logic [8:0]        position_next;
  logic              pass_running_next;
  logic              pass_is_flush_next;
  logic [3:0]        pass_guard_next;
  logic [3:0]        flush_drain_next;
  logic              pending_next;
  logic              map_taken_next;
  logic [3:0]        take_age_next;
  logic              preread_request_next;
  logic              preread_valid_next;
  logic [2:0]        preread_age_next;
  logic              discard_open_next;
  logic              bad_index_seen_next;
  logic              tracker_pending_next;
  logic              tracker_busy_next;
  logic [7:0]        received_gap_next;
  logic [NUM_TX-1:0] mask_receive_next;
  logic [NUM_TX-1:0] mask_pending_next;
  logic [NUM_TX-1:0] previous_valid_next;
  logic [NUM_TX-1:0] pending_previous_valid_next;
  logic              write_buffer_next;
  logic [3:0]        front_hold_next;
  logic [3:0]        back_hold_next;
  logic [2:0]        gap_hold_next;
  logic              clear_all_next;
  logic [NUM_TX-1:0] clear_tx_next;

  // decisions of this cycle
  logic receive_mode;
  logic first_beat;
  logic symbol_end;
  logic too_early;
  logic map_late;
  logic start_receive;
  logic start_pass;
  logic start_flush;
  logic start_stream;
  logic position_last;
  logic beat_missing;
  logic early_last;
  logic missing_last;
  logic received;
  logic drop_short;
  logic drop_late;
  logic drop_length;
  logic boundary;
  logic enter_disabled;
  logic enter_align;
  logic pass_end;

  assign receive_mode = (mode == MODE_RUN) & ~stop;
  assign first_beat = fft_valid & ~in_symbol;
  assign symbol_end = fft_valid & fft_last;
  assign position_last = stream_position == 9'd511;

  // a symbol must start at gap cycle 128 or later with no pass running. the few cycles after a
  // pass count as running too, because the pre-read of the next map waits for the pass to end.
  assign too_early = (gap < GAP_MIN) | pass_running | (pass_guard != 4'd0);
  assign map_late = ~armed;

  assign start_receive = fft_valid & armed;
  assign drop_short = receive_mode & first_beat & too_early;
  assign drop_late = receive_mode & first_beat & ~too_early & map_late;
  assign start_pass = fft_valid & pass_armed;
  assign start_flush = (mode == MODE_FLUSH) & ~pass_is_flush & pending & (received_gap >= 8'(GAP_MIN)) &
                       preread_valid & (preread_age >= PREREAD_LATENCY) & ~stream_active;
  assign start_stream = (start_receive & ~fft_last) | start_pass | start_flush;

  assign beat_missing = receiving & ~fft_valid;
  assign early_last = receiving & fft_valid & fft_last & ~position_last;
  assign missing_last = receiving & fft_valid & ~fft_last & position_last;
  assign received = receiving & fft_valid & fft_last & position_last;
  assign received_last = received;
  assign drop_length = beat_missing | early_last | missing_last | (start_receive & fft_last);

  assign pass_end = pass_running & position_last;
  assign boundary = ~receiving & ~pass_running & ~tracker_busy;

  assign map_take = receive_mode & ~in_symbol & ~fft_valid & (gap >= GAP_TAKE) & ~map_taken & map_available;
  assign preread_start = preread_request & ~map_take & ~stream_active & ~start_stream & map_owned;
  assign map_discard = discard_open | ((drop_short | drop_late) & ~map_taken);

  assign stream_step = start_stream | stream_active;
  assign receive_window = armed | receiving;
  assign receive_beat = receive_window & fft_valid;
  assign pass_valid = start_pass | start_flush | pass_running;
  assign pass_step = pass_valid;
  assign pass_last = pass_valid & position_last;

  assign enter_align = (mode == MODE_DISABLED) & enable;
  assign enter_disabled = ((mode == MODE_ALIGN) & ~enable) |
                          ((mode == MODE_RUN) & stop & boundary & ~pending) |
                          ((mode == MODE_FLUSH) & pass_is_flush & ~pass_running & (flush_drain == 4'd1));
  assign map_release = enter_disabled;

  always_comb begin
    mode_next = mode;
    stop_next = stop;
    in_symbol_next = in_symbol;
    gap_next = gap;
    receiving_next = 1'b0;
    stream_active_next = 1'b0;
    position_next = '0;
    pass_running_next = 1'b0;
    pass_is_flush_next = pass_is_flush;
    pass_guard_next = pass_guard;
    flush_drain_next = flush_drain;
    pending_next = pending;
    map_taken_next = map_taken;
    take_age_next = take_age;
    preread_request_next = preread_request;
    preread_valid_next = preread_valid;
    preread_age_next = preread_age;
    discard_open_next = discard_open;
    bad_index_seen_next = bad_index_seen;
    tracker_pending_next = tracker_pending;
    tracker_busy_next = tracker_busy;
    received_gap_next = received_gap;
    mask_receive_next = mask_receive;
    mask_pending_next = mask_pending;
    previous_valid_next = previous_valid;
    pending_previous_valid_next = pending_previous_valid;
    write_buffer_next = write_buffer;
    front_hold_next = front_hold;
    back_hold_next = back_hold;
    gap_hold_next = gap_hold;
    clear_all_next = 1'b0;
    clear_tx_next = '0;

    // framing
    if (fft_valid) begin
      in_symbol_next = ~fft_last;
    end
    if (symbol_end) begin
      gap_next = '0;
    end else if (!in_symbol && !fft_valid && gap != GAP_FULL) begin
      gap_next = gap + 10'd1;
    end
    if (received_gap != 8'hff) begin
      received_gap_next = received_gap + 8'd1;
    end

    // stream position
    if (stream_step && !position_last) begin
      position_next = stream_position + 9'd1;
    end

    // reception
    if (start_receive) begin
      bad_index_seen_next = 1'b0;
    end
    if (receive_beat && head_illegal) begin
      bad_index_seen_next = 1'b1;
    end
    receiving_next = (start_receive & ~fft_last) | (receiving & fft_valid & ~fft_last & ~position_last);
    if (received) begin
      pending_next = 1'b1;
      mask_pending_next = mask_receive;
      pending_previous_valid_next = previous_valid;
      previous_valid_next = mask_receive;
      write_buffer_next = ~write_buffer;
      tracker_pending_next = 1'b1;
      tracker_busy_next = 1'b1;
      received_gap_next = '0;
    end
    if (tracker_pending && received_gap == TRACKER_START) begin
      tracker_pending_next = 1'b0;
    end
    if (tracker_done) begin
      tracker_busy_next = 1'b0;
    end

    // drops
    if (drop_short || drop_late || drop_length) begin
      previous_valid_next = '0;
    end
    if (receive_mode && first_beat) begin
      map_taken_next = 1'b0;
      preread_valid_next = 1'b0;
    end
    if (discard_open && map_holding) begin
      discard_open_next = 1'b0;
    end
    if ((drop_short || drop_late) && !map_taken && !map_holding && !fft_last) begin
      discard_open_next = 1'b1;
    end
    if (symbol_end) begin
      discard_open_next = 1'b0;
    end

    // a pause longer than one symbol period
    if (!in_symbol && !fft_valid && gap == GAP_PAUSE) begin
      previous_valid_next = '0;
    end

    // passes
    if (start_pass || start_flush) begin
      pending_next = 1'b0;
    end
    if (start_flush) begin
      pass_is_flush_next = 1'b1;
    end
    pass_running_next = (pass_valid & ~position_last);
    stream_active_next = stream_step & ~position_last & (receiving_next | pass_running_next);
    if (pass_end) begin
      pass_guard_next = PASS_GUARD;
    end else if (pass_guard != 4'd0) begin
      pass_guard_next = pass_guard - 4'd1;
    end
    if (pass_end && pass_is_flush) begin
      flush_drain_next = OUTPUT_DRAIN;
    end else if (flush_drain != 4'd0) begin
      flush_drain_next = flush_drain - 4'd1;
    end

    // map take and pre-read
    if (map_take) begin
      map_taken_next = 1'b1;
      take_age_next = 4'd1;
      preread_request_next = 1'b1;
      preread_valid_next = 1'b0;
      mask_receive_next = active;
    end else if (take_age != 4'hf && map_taken) begin
      take_age_next = take_age + 4'd1;
    end
    if ((mode == MODE_RUN) && !in_symbol && !fft_valid && gap == GAP_TAKE && map_owned) begin
      preread_request_next = 1'b1;
    end
    if (preread_start) begin
      preread_request_next = 1'b0;
      preread_valid_next = 1'b1;
      preread_age_next = 3'd1;
    end else if (preread_age != 3'd7) begin
      preread_age_next = preread_age + 3'd1;
    end
    if (start_stream) begin
      preread_valid_next = 1'b0;
    end

    // activating a transmitter restarts its loops
    if (activate != '0) begin
      clear_tx_next = activate;
      previous_valid_next = previous_valid_next & ~activate;
      gap_hold_next = GAP_DRAIN;
    end

    // disable at a symbol boundary, the pending symbol leaves in a flush pass
    if ((mode == MODE_RUN) && !enable) begin
      stop_next = 1'b1;
    end
    if ((mode == MODE_RUN) && stop && boundary && pending) begin
      mode_next = MODE_FLUSH;
      pass_is_flush_next = 1'b0;
      if (!preread_valid) begin
        preread_request_next = 1'b1;
      end
    end
    if ((mode == MODE_ALIGN) && symbol_end && enable) begin
      mode_next = MODE_RUN;
    end

    if (enter_disabled) begin
      mode_next = MODE_DISABLED;
      stop_next = 1'b0;
      pending_next = 1'b0;
      map_taken_next = 1'b0;
      preread_request_next = 1'b0;
      preread_valid_next = 1'b0;
      pass_is_flush_next = 1'b0;
      previous_valid_next = '0;
    end
    if (enter_align) begin
      mode_next = MODE_ALIGN;
      stop_next = 1'b0;
      pending_next = 1'b0;
      map_taken_next = 1'b0;
      discard_open_next = 1'b0;
      previous_valid_next = '0;
      mask_receive_next = '0;
      clear_all_next = 1'b1;
      gap_hold_next = GAP_DRAIN;
    end

    // unit clock windows
    if (receive_beat || clear_all_next) begin
      front_hold_next = FRONT_DRAIN;
    end else if (front_hold != 4'd0) begin
      front_hold_next = front_hold - 4'd1;
    end
    if (pass_end) begin
      back_hold_next = BACK_DRAIN;
    end else if (back_hold != 4'd0) begin
      back_hold_next = back_hold - 4'd1;
    end
    if (tracker_done) begin
      gap_hold_next = GAP_DRAIN;
    end else if (gap_hold != 3'd0 && activate == '0 && !enter_align) begin
      gap_hold_next = gap_hold - 3'd1;
    end

    // a first beat is received next cycle if every start condition already holds, and starts a pass if a
    // symbol is pending, so that the port reaches the pass and reception enables through one gate
    pass_armed_next = (mode_next == MODE_RUN) & ~stop_next & ~in_symbol_next & (gap_next >= GAP_MIN) &
                      ~pass_running_next & (pass_guard_next == 4'd0) & pending_next;
    armed_next = (mode_next == MODE_RUN) & ~stop_next & ~in_symbol_next & (gap_next >= GAP_MIN) &
                 ~pass_running_next & (pass_guard_next == 4'd0) & map_taken_next &
                 (take_age_next >= TAKE_MARGIN) & preread_valid_next & (preread_age_next >= PREREAD_LATENCY);
  end

  // clock enables. each is formed from registers, with fft_valid and fft_last only in its last gates,
  // because a gate's clock arrives ahead of its registers' clock. outside the counters a beat changes
  // the sequencer only as a first beat, a tlast beat or a missing beat in reception.
  logic beat_edge;
  logic beat_gap;
  logic mode_turn;
  logic stop_turn;
  logic take_ready;
  logic preread_ready;
  logic preread_due;
  logic tracker_fire;
  logic window_turn;
  logic pulse_set;
  logic front_hold_change;

  assign beat_edge = fft_valid & (fft_last | ~in_symbol);
  assign beat_gap = receiving & ~fft_valid;
  assign mode_turn = (mode == MODE_RUN) & stop & boundary;
  assign stop_turn = (mode == MODE_RUN) & ~enable & ~stop;
  assign take_ready = receive_mode & ~in_symbol & (gap >= GAP_TAKE) & ~map_taken & map_holding;
  assign preread_ready = preread_request & ~stream_active & map_owned;
  assign preread_due = (mode == MODE_RUN) & ~in_symbol & (gap == GAP_TAKE) & map_owned;
  assign tracker_fire = tracker_pending & (received_gap == TRACKER_START);

  // without a beat, armed and pass_armed change only where one of their terms crosses its limit
  assign window_turn = enter_align | enter_disabled | mode_turn | stop_turn | start_flush | take_ready |
                       preread_ready | (~in_symbol & (gap == GAP_MIN - 10'd1)) | (pass_guard == 4'd1) |
                       (map_taken & (take_age == TAKE_MARGIN - 4'd1)) |
                       (preread_age == PREREAD_LATENCY - 3'd1) | (front_hold == 4'd1) | (back_hold == 4'd1);
  assign pulse_set = clear_all | accumulator_clear | symbol_start | tracker_start | count_received |
                     count_dropped | event_idle | event_map_late | event_symbol_length | event_short_gap |
                     event_bad_index;
  assign front_hold_change = (front_hold != 4'd0) & (front_hold != FRONT_DRAIN) |
                             (front_hold == FRONT_DRAIN) & ~(fft_valid & receive_window) |
                             (front_hold != FRONT_DRAIN) & fft_valid & receive_window;

  logic count_enable;
  logic received_gap_enable;
  logic position_enable;
  logic control_enable;
  logic drain_enable;
  logic symbol_enable;
  logic map_enable;
  logic activation_enable;

  // gap and in_symbol move only while the gap counts, or on a first or tlast beat
  assign count_enable = beat_edge | (~in_symbol & (gap != GAP_FULL));

  // the count restarts only on a received symbol's tlast and otherwise saturates
  assign received_gap_enable = (received_gap != 8'hff) | (fft_valid & fft_last & receiving & position_last);

  // the position steps while streaming and returns to 0 afterwards, a stream starts on a beat or a flush
  assign position_enable = stream_active | (stream_position != 9'd0) | start_flush |
                           (fft_valid & (armed | pass_armed));

  // stream flags, windows and pulses change only on a beat edge, position 511 or a crossing in window_turn
  assign control_enable = beat_edge | beat_gap | (fft_valid & receiving & (front_hold == 4'd0)) |
                          position_last | window_turn | tracker_fire | pulse_set;

  // the drain counters load at the end of a pass or of reception and count down to 0
  assign drain_enable = pass_end | (pass_guard != 4'd0) | (flush_drain != 4'd0) | (back_hold != 4'd0) |
                        enter_align | front_hold_change;

  // mode and symbol state change on a beat edge, a mode turn, a flush, a tracker step, an illegal index
  // or the map that an open discard uses up
  assign symbol_enable = beat_edge | enter_align | enter_disabled | mode_turn | stop_turn | start_flush |
                         tracker_fire | (tracker_done & tracker_busy) |
                         (fft_valid & receive_window & head_illegal & ~bad_index_seen) |
                         (discard_open & map_holding);

  // map ownership and pre-read change at a take, a pre-read, their ages, a first beat or a mode change
  assign map_enable = beat_edge | take_ready | (map_taken & (take_age != 4'hf)) | preread_due |
                      preread_ready | (preread_age != 3'd7) | mode_turn | start_flush | enter_align |
                      enter_disabled;

  // activate needs a raised request or a held write, which stand in for it because it is decoded late
  assign activation_enable = request_open | beat_edge | beat_gap | (receiving & position_last) |
                             (~in_symbol & (gap == GAP_PAUSE)) | enter_align | enter_disabled |
                             tracker_done | (gap_hold != 3'd0) | (clear_tx != '0);

  logic count_clk;
  logic received_gap_clk;
  logic position_clk;
  logic control_clk;
  logic drain_clk;
  logic symbol_clk;
  logic map_clk;
  logic activation_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  clock_gate u_received_gap_gate (
    .clk         (clk),
    .enable      (received_gap_enable),
    .test_enable (test_mode),
    .gated_clk   (received_gap_clk)
  );

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (test_mode),
    .gated_clk   (position_clk)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (test_mode),
    .gated_clk   (drain_clk)
  );

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_enable),
    .test_enable (test_mode),
    .gated_clk   (symbol_clk)
  );

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  clock_gate u_activation_gate (
    .clk         (clk),
    .enable      (activation_enable),
    .test_enable (test_mode),
    .gated_clk   (activation_clk)
  );

  // gap counter
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      gap <= GAP_FULL;
    end else begin
      in_symbol <= in_symbol_next;
      gap <= gap_next;
    end
  end

  always_ff @(posedge received_gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_gap <= 8'hff;
    end else begin
      received_gap <= received_gap_next;
    end
  end

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_position <= '0;
    end else begin
      stream_position <= position_next;
    end
  end

  // stream control, unit clock windows, pulses and events
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pass_armed <= 1'b0;
      receiving <= 1'b0;
      stream_active <= 1'b0;
      pass_running <= 1'b0;
      clear_all <= 1'b0;
      accumulator_clear <= 1'b0;
      symbol_start <= 1'b0;
      tracker_start <= 1'b0;
      front_clock_on <= 1'b0;
      back_clock_on <= 1'b0;
      count_received <= 1'b0;
      count_dropped <= 1'b0;
      event_idle <= 1'b0;
      event_map_late <= 1'b0;
      event_symbol_length <= 1'b0;
      event_short_gap <= 1'b0;
      event_bad_index <= 1'b0;
    end else begin
      armed <= armed_next;
      pass_armed <= pass_armed_next;
      receiving <= receiving_next;
      stream_active <= stream_active_next;
      pass_running <= pass_running_next;
      clear_all <= clear_all_next;
      // symbol_start | clear_all in one register, so that placement can put it beside the banks
      accumulator_clear <= (start_receive & ~fft_last) | clear_all_next;
      symbol_start <= start_receive & ~fft_last;
      tracker_start <= tracker_fire;
      front_clock_on <= armed_next | receiving_next | (front_hold_next != 4'd0);
      back_clock_on <= pending_next | pass_running_next | (back_hold_next != 4'd0);
      count_received <= received;
      count_dropped <= drop_short | drop_late | drop_length;
      event_idle <= enter_disabled;
      event_map_late <= drop_late;
      event_symbol_length <= drop_length;
      event_short_gap <= drop_short;
      event_bad_index <= received & (bad_index_seen | (receive_beat & head_illegal));
    end
  end

  // drain counters
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_guard <= '0;
      flush_drain <= '0;
      front_hold <= '0;
      back_hold <= '0;
    end else begin
      pass_guard <= pass_guard_next;
      flush_drain <= flush_drain_next;
      front_hold <= front_hold_next;
      back_hold <= back_hold_next;
    end
  end

  // mode and symbol state
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_DISABLED;
      stop <= 1'b0;
      pass_is_flush <= 1'b0;
      discard_open <= 1'b0;
      bad_index_seen <= 1'b0;
      pending <= 1'b0;
      mask_pending <= '0;
      pending_previous_valid <= '0;
      write_buffer <= 1'b0;
      tracker_pending <= 1'b0;
      tracker_busy <= 1'b0;
    end else begin
      mode <= mode_next;
      stop <= stop_next;
      pass_is_flush <= pass_is_flush_next;
      discard_open <= discard_open_next;
      bad_index_seen <= bad_index_seen_next;
      pending <= pending_next;
      mask_pending <= mask_pending_next;
      pending_previous_valid <= pending_previous_valid_next;
      write_buffer <= write_buffer_next;
      tracker_pending <= tracker_pending_next;
      tracker_busy <= tracker_busy_next;
    end
  end

  // map take and pre-read
  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_taken <= 1'b0;
      take_age <= '0;
      preread_request <= 1'b0;
      preread_valid <= 1'b0;
      preread_age <= '0;
      mask_receive <= '0;
    end else begin
      map_taken <= map_taken_next;
      take_age <= take_age_next;
      preread_request <= preread_request_next;
      preread_valid <= preread_valid_next;
      preread_age <= preread_age_next;
      mask_receive <= mask_receive_next;
    end
  end

  // activation and the gap window
  always_ff @(posedge activation_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= '0;
      clear_tx <= '0;
      gap_hold <= '0;
      gap_clock_on <= 1'b0;
    end else begin
      previous_valid <= previous_valid_next;
      clear_tx <= clear_tx_next;
      gap_hold <= gap_hold_next;
      gap_clock_on <= tracker_busy_next | (gap_hold_next != 3'd0);
    end
  end

  assign status_disabled = mode == MODE_DISABLED;
  assign status_running = mode == MODE_RUN;
  assign status_flush = mode == MODE_FLUSH;

endmodule
