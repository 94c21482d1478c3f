`timescale 1ns/1ps

module vsync_tb;

  parameter int NUM_TX = 4;

  localparam int FFT_WORDS = 1 << 19;
  localparam int REF_WORDS = 1 << 18;
  localparam int OUT_WORDS = 1 << 19;
  localparam int SCRIPT_LINES = 1 << 16;
  localparam int QUEUE_SLOTS = 1 << 12;
  localparam int PRINTED_ERRORS = 30;
  localparam int PRINTED_MISMATCHES = 8;
  localparam int START_HISTORY = 8;

  localparam longint POWER_ON_CYCLES = 16;
  localparam longint FIRST_JUDGED = 13;
  localparam longint HARD_LIMIT_CYCLES = 4000000;
  localparam int TRANSFER_TIMEOUT_EDGES = 256;
  localparam longint PROBE_CLEARANCE = 40;

  // fixed output latency, and the latest irq after a last beat (gap cycle 110 plus 4 cycles)
  localparam longint SPECIFIED_LATENCY = 11;
  localparam longint LATENCY_WINDOW = 16;
  localparam longint TRACKER_BOUND = 115;

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00C;
  localparam logic [9:0] ADDR_PARAMS = 10'h014;
  localparam logic [9:0] ADDR_LOCK_STATUS = 10'h020;
  localparam int LOCK_EVENT = 7;

  // a write to IRQ_STATUS placed against a measured event edge, address and data together
  localparam int INTERRUPT_WRITE_CYCLES = 3;
  localparam logic [31:0] TIMED_WRITE_CHECK = 32'h0000_010F;

  localparam logic [39:0] OUT_EMPTY = 40'hFF_FFFF_FFFF;
  localparam logic [32:0] WORD_EMPTY = 33'h1_0000_0000;

  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic [31:0] s_axis_fft_tdata;
  logic        s_axis_fft_tvalid;
  logic        s_axis_fft_tlast;
  logic [31:0] s_axis_ref_tdata;
  logic        s_axis_ref_tvalid;
  logic        s_axis_ref_tready;
  logic        s_axis_ref_tlast;
  logic [31:0] m_axis_corr_tdata;
  logic        m_axis_corr_tvalid;
  logic        m_axis_corr_tlast;
  logic [3:0]  m_axis_corr_tuser;
  logic [9:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [9:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef BENCH_SETS_NUM_TX
  `define VSYNC_PARAMETERS #(.NUM_TX(NUM_TX))
`else
  `define VSYNC_PARAMETERS
`endif

  vsync `VSYNC_PARAMETERS dut (.*);

  typedef enum int {
    OP_FFT,
    OP_REF,
    OP_WR,
    OP_RD,
    OP_RST,
    OP_SKP,
    OP_CMP,
    OP_IRQ,
    OP_PAS,
    OP_W1C,
    OP_END
  } opcode_t;

  // vectors
  logic [32:0] fft_memory [FFT_WORDS];
  logic [32:0] ref_memory [REF_WORDS];
  logic [39:0] out_memory [OUT_WORDS];
  int fft_loaded;
  int ref_loaded;
  int out_loaded;

  longint  script_cycle [SCRIPT_LINES];
  opcode_t script_op [SCRIPT_LINES];
  logic [31:0] script_a [SCRIPT_LINES];
  logic [31:0] script_b [SCRIPT_LINES];
  logic [31:0] script_c [SCRIPT_LINES];
  int script_line [SCRIPT_LINES];
  int script_length;
  int script_next;

  string test_name;
  string case_folder;
  real period_ns;
  longint cycle;
  longint end_cycle;
  bit finished;

  int error_count;
  int printed_errors;

  // resets
  longint core_low_until;
  longint cfg_low_until;
  longint core_assert_edge;
  longint core_release_edge;
  longint cfg_assert_edge;
  longint cfg_release_edge;
  int core_resets;
  int cfg_resets;

  // fft driver
  bit fft_active;
  int fft_symbol;
  int fft_beats;
  int fft_tlast_at;
  int fft_index;

  // reference driver
  int ref_queue_map [QUEUE_SLOTS];
  int ref_queue_words [QUEUE_SLOTS];
  int ref_queue_tlast [QUEUE_SLOTS];
  longint ref_queue_cycle [QUEUE_SLOTS];
  int ref_queue_head;
  int ref_queue_tail;
  bit ref_active;
  int ref_map;
  int ref_words;
  int ref_tlast_at;
  int ref_index;
  int maps_sent;

  // axi4-lite master
  bit          transfer_write [QUEUE_SLOTS];
  logic [9:0]  transfer_address [QUEUE_SLOTS];
  logic [31:0] transfer_data [QUEUE_SLOTS];
  logic [31:0] transfer_check [QUEUE_SLOTS];
  logic [31:0] transfer_mask [QUEUE_SLOTS];
  longint      transfer_cycle [QUEUE_SLOTS];
  int          transfer_line [QUEUE_SLOTS];
  bit          transfer_timed [QUEUE_SLOTS];
  int transfer_head;
  int transfer_tail;

  bit          bus_busy;
  bit          bus_probe;
  bit          bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_data;
  logic [31:0] bus_check;
  logic [31:0] bus_mask;
  int          bus_line;
  int          bus_number;
  longint      bus_start;
  longint      address_from;
  longint      data_from;
  bit          address_done;
  bit          data_done;
  bit          response_ready_late;
  int          bus_waited;
  longint      probe_edge;
  bit          probe_core;
  longint      probe_accepted;
  int          transfers_done;
  int          transfers_dropped;
  int          probes_done;
  logic [31:0] params_seen;
  bit          params_known;

  // axi4-lite protocol history
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;

  // register shadows
  logic [7:0] irq_enable_shadow;
  bit enable_shadow;
  bit enable_aligned;

  // fft monitor
  bit  previous_fft_valid;
  bit  previous_fft_last;
  int  run_beats;
  bit  run_gapless;
  bit  stream_aligned;
  int  symbol_credits;
  bit  symbol_counted;
  longint counted_fft_beats;
  longint fft_beats_total;
  longint symbol_starts [START_HISTORY];
  bit     symbol_start_used [START_HISTORY];
  int     start_slot;

  // output monitor
  int  out_pointer;
  bit  comparing;
  int  pass_beat;
  int  pass_count;
  int  passes_matched;
  bit  pass_matched;
  longint pass_input_start;
  longint out_beats_total;
  int  mismatches;
  int  pass_mismatches;
  int  pass_first_mismatch;
  longint pass_start_cycle;
  int  passes_reported;
  int  extra_beats;
  logic [39:0] previous_seen;
  bit  previous_seen_valid;
  longint latency_max;
  longint pass_latency;
  bit  latency_measured;

  // tracker figure, and the irq rise that places timed writes
  longint last_symbol_end;
  longint rise_offset;
  bit  rise_known;
  bit  tracker_armed;
  longint tracker_last_beat;
  longint tracker_max;
  bit  tracker_measured;
  int  tracker_samples;
  logic previous_irq;

  // irq expectations for this cycle
  bit  irq_expected_now;
  logic irq_expected_value;
  int  irq_expected_line;

  // a pass expected to start in this cycle
  bit  pass_expected_now;
  int  pass_expected_line;
  int  passes_timed;

  function automatic void report_error(string message);
    error_count++;
    if (printed_errors < PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end else if (printed_errors == PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
    end
    printed_errors++;
  endfunction

  function automatic void stop_now(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL (%0d errors before this)", error_count);
    finished = 1;
    $finish;
  endfunction

  function automatic longint even_at_or_after(longint value);
    return (value % 2 == 0) ? value : value + 1;
  endfunction

  function automatic string beat_text(logic [39:0] beat);
    return $sformatf("tlast %0d tuser %h (index %0d null %0d) I %0d Q %0d (%h)", beat[36], beat[35:32],
                     beat[34:32], beat[35], $signed(beat[15:0]), $signed(beat[31:16]), beat[31:0]);
  endfunction

  // loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic void load_script(string path);
    int handle;
    int fields;
    int line_number;
    string line;
    longint line_cycle;
    logic [63:0] op_text;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    byte first;
    opcode_t op;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      stop_now($sformatf("cannot open %s", path));
    end
    script_length = 0;
    line_number = 0;
    end_cycle = -1;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) begin
        break;
      end
      line_number++;
      first = " ";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
          first = line[i];
          break;
        end
      end
      if (first == " " || first == "#") begin
        continue;
      end
      op_text = 0;
      fields = $sscanf(line, "%d %s %h %h %h", line_cycle, op_text, a, b, c);
      if (fields != 5) begin
        stop_now($sformatf("%s line %0d does not have five fields: %s", path, line_number, line));
      end
      case (op_text)
        "FFT": op = OP_FFT;
        "REF": op = OP_REF;
        "WR":  op = OP_WR;
        "RD":  op = OP_RD;
        "RST": op = OP_RST;
        "SKP": op = OP_SKP;
        "CMP": op = OP_CMP;
        "IRQ": op = OP_IRQ;
        "PAS": op = OP_PAS;
        "W1C": op = OP_W1C;
        "END": op = OP_END;
        default: stop_now($sformatf("%s line %0d has an unknown opcode: %s", path, line_number, line));
      endcase
      if (script_length > 0 && line_cycle < script_cycle[script_length - 1]) begin
        stop_now($sformatf("%s line %0d is out of cycle order", path, line_number));
      end
      if (script_length == SCRIPT_LINES) begin
        stop_now($sformatf("%s holds more than %0d commands", path, SCRIPT_LINES));
      end
      if (end_cycle >= 0) begin
        stop_now($sformatf("%s line %0d follows END", path, line_number));
      end
      script_cycle[script_length] = line_cycle;
      script_op[script_length] = op;
      script_a[script_length] = a;
      script_b[script_length] = b;
      script_c[script_length] = c;
      script_line[script_length] = line_number;
      script_length++;
      if (op == OP_END) begin
        end_cycle = line_cycle;
      end
    end
    $fclose(handle);
    if (end_cycle < 0) begin
      stop_now($sformatf("%s has no END line", path));
    end
  endfunction

  function automatic void load_vectors();
    string path;
    bit needs_fft;
    bit needs_ref;

    for (int i = 0; i < FFT_WORDS; i++) begin
      fft_memory[i] = WORD_EMPTY;
    end
    for (int i = 0; i < REF_WORDS; i++) begin
      ref_memory[i] = WORD_EMPTY;
    end
    for (int i = 0; i < OUT_WORDS; i++) begin
      out_memory[i] = OUT_EMPTY;
    end

    needs_fft = 0;
    needs_ref = 0;
    for (int i = 0; i < script_length; i++) begin
      if (script_op[i] == OP_FFT) begin
        needs_fft = 1;
      end
      if (script_op[i] == OP_REF) begin
        needs_ref = 1;
      end
    end

    path = {case_folder, "/fft.hex"};
    if (file_exists(path)) begin
      $readmemh(path, fft_memory);
    end else if (needs_fft) begin
      stop_now($sformatf("cannot open %s", path));
    end
    path = {case_folder, "/ref.hex"};
    if (file_exists(path)) begin
      $readmemh(path, ref_memory);
    end else if (needs_ref) begin
      stop_now($sformatf("cannot open %s", path));
    end
    path = {case_folder, "/out.hex"};
    if (!file_exists(path)) begin
      stop_now($sformatf("cannot open %s", path));
    end
    $readmemh(path, out_memory);

    fft_loaded = 0;
    while (fft_loaded < FFT_WORDS && fft_memory[fft_loaded] != WORD_EMPTY) begin
      fft_loaded++;
    end
    ref_loaded = 0;
    while (ref_loaded < REF_WORDS && ref_memory[ref_loaded] != WORD_EMPTY) begin
      ref_loaded++;
    end
    out_loaded = 0;
    while (out_loaded < OUT_WORDS && out_memory[out_loaded] != OUT_EMPTY) begin
      out_loaded++;
    end
    $display("vectors: %0d FFT symbols, %0d maps, %0d beats in out.hex, %0d script commands, END at cycle %0d",
             fft_loaded / 512, ref_loaded / 512, out_loaded, script_length, end_cycle);
  endfunction

  // resets
  function automatic void start_reset(int which, longint length);
    longint low_until;
    low_until = cycle + 2 * length;
    if (which[0]) begin
      if (cycle > core_release_edge + 4) begin
        core_assert_edge = even_at_or_after(cycle);
        core_release_edge = even_at_or_after(low_until);
        core_resets++;
      end else if (even_at_or_after(low_until) > core_release_edge) begin
        core_release_edge = even_at_or_after(low_until);
      end
      if (low_until > core_low_until) begin
        core_low_until = low_until;
      end
      schedule_probe(core_release_edge, 1);
    end
    if (which[1]) begin
      if (cycle > cfg_release_edge + 4) begin
        cfg_assert_edge = even_at_or_after(cycle);
        cfg_release_edge = even_at_or_after(low_until);
        cfg_resets++;
      end else if (even_at_or_after(low_until) > cfg_release_edge) begin
        cfg_release_edge = even_at_or_after(low_until);
      end
      if (low_until > cfg_low_until) begin
        cfg_low_until = low_until;
      end
      reset_master();
      irq_enable_shadow = 0;
      tracker_armed = 0;
      if (!which[0]) begin
        schedule_probe(cfg_release_edge + 2, 0);
      end
    end
  endfunction

  function automatic bit core_ports_closed(longint sample);
    return sample >= core_assert_edge + 6 && sample <= core_release_edge + 4;
  endfunction

  function automatic bit core_engine_reset(longint sample);
    return sample >= core_assert_edge + 13 && sample <= core_release_edge + 4;
  endfunction

  function automatic bit core_reset_span(longint sample);
    return sample >= core_assert_edge && sample <= core_release_edge + 4;
  endfunction

  function automatic bit cfg_ports_closed(longint sample);
    return sample >= cfg_assert_edge + 6 && sample <= cfg_release_edge + 2;
  endfunction

  function automatic bit cfg_reset_span(longint sample);
    return sample >= cfg_assert_edge && sample <= cfg_release_edge + 4;
  endfunction

  // axi4-lite master
  function automatic void reset_master();
    if (bus_busy && !bus_probe) begin
      $display("note cycle %0d: transfer at %h from script line %0d dropped by the configuration reset", cycle,
               bus_address, bus_line);
      transfers_dropped++;
    end
    bus_busy = 0;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    previous_bvalid = 0;
    previous_rvalid = 0;
  endfunction

  function automatic longint next_script_transfer();
    for (int i = script_next; i < script_length; i++) begin
      if (script_op[i] == OP_WR || script_op[i] == OP_RD) begin
        return script_cycle[i];
      end
      if (script_cycle[i] > cycle + 4 * PROBE_CLEARANCE) begin
        break;
      end
    end
    return HARD_LIMIT_CYCLES;
  endfunction

  // a read of PARAMS goes out at each port reopening, unless the script has its own access there
  function automatic void schedule_probe(longint clock_edge, bit after_core);
    probe_edge = clock_edge;
    probe_core = after_core;
  endfunction

  function automatic void start_transfer(longint clock_edge);
    bus_busy = 1;
    bus_start = clock_edge;
    bus_waited = 0;
    address_done = 0;
    data_done = 0;
    probe_accepted = -1;
    bus_number++;
    case (bus_number % 4)
      1: begin
        address_from = clock_edge;
        data_from = clock_edge + 2;
      end
      2: begin
        address_from = clock_edge + 2;
        data_from = clock_edge;
      end
      default: begin
        address_from = clock_edge;
        data_from = clock_edge;
      end
    endcase
    response_ready_late = bus_number % 2 == 1;

    // a write timed to the cycle presents address and data together
    if (bus_write && bus_check[8]) begin
      address_from = clock_edge;
      data_from = clock_edge;
    end
    if (!bus_write) begin
      data_done = 1;
      address_from = clock_edge;
    end
  endfunction

  function automatic void drive_master(longint clock_edge);
    if (clock_edge < cfg_low_until) begin
      return;
    end

    if (probe_edge >= 0 && clock_edge >= probe_edge) begin
      if (!bus_busy && transfer_head == transfer_tail && next_script_transfer() > probe_edge + PROBE_CLEARANCE) begin
        bus_probe = 1;
        bus_write = 0;
        bus_address = ADDR_PARAMS;
        bus_check = 0;
        bus_mask = 0;
        bus_line = 0;
        start_transfer(clock_edge);
      end
      probe_edge = -1;
    end

    if (!bus_busy && transfer_head != transfer_tail && transfer_cycle[transfer_head] <= clock_edge) begin
      bus_probe = 0;
      bus_write = transfer_write[transfer_head];
      bus_address = transfer_address[transfer_head];
      bus_data = transfer_data[transfer_head];
      bus_check = transfer_check[transfer_head];
      bus_mask = transfer_mask[transfer_head];
      bus_line = transfer_line[transfer_head];
      if (transfer_timed[transfer_head] && clock_edge != transfer_cycle[transfer_head]) begin
        report_error($sformatf("timed write of IRQ_STATUS (script line %0d) starts at cycle %0d, placed at %0d",
                               bus_line, clock_edge, transfer_cycle[transfer_head]));
      end
      transfer_head = (transfer_head + 1) % QUEUE_SLOTS;
      start_transfer(clock_edge);
    end

    if (!bus_busy) begin
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
      s_axil_bready = 0;
      s_axil_rready = 0;
      return;
    end

    if (bus_write) begin
      s_axil_awaddr = bus_address;
      s_axil_wdata = bus_data;
      s_axil_wstrb = bus_check[3:0];
      s_axil_awvalid = !address_done && clock_edge >= address_from;
      s_axil_wvalid = !data_done && clock_edge >= data_from;
      s_axil_arvalid = 0;
      s_axil_bready = !response_ready_late || previous_bvalid;
      s_axil_rready = 0;
    end else begin
      s_axil_araddr = bus_address;
      s_axil_arvalid = !address_done;
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_rready = !response_ready_late || previous_rvalid;
      s_axil_bready = 0;
    end
  endfunction

  function automatic void finish_write(logic [1:0] response);
    logic [1:0] expected;
    expected = bus_check[5:4];
    if (response != expected) begin
      report_error($sformatf("write of %h to %h (script line %0d): bresp %0d, expected %0d", bus_data, bus_address,
                             bus_line, response, expected));
    end
    if (response == 2'b00 && bus_check[0]) begin
      if (bus_address == ADDR_IRQ_ENABLE) begin
        irq_enable_shadow = bus_data[7:0];
      end
      if (bus_address == ADDR_CTRL) begin
        if (bus_data[0] && !enable_shadow) begin
          enable_aligned = 0;
        end
        enable_shadow = bus_data[0];
      end
    end
  endfunction

  function automatic void finish_read(logic [31:0] data, logic [1:0] response);
    if (bus_probe) begin
      probes_done++;
      if (response != 2'b00) begin
        report_error($sformatf("read of PARAMS after a reset: rresp %0d", response));
      end
      if (data[31:4] != 0 || data[3:0] < 2 || data[3:0] > 6) begin
        report_error($sformatf("read of PARAMS after a reset returned %h", data));
      end else if (params_known && data != params_seen) begin
        report_error($sformatf("read of PARAMS after a reset returned %h, earlier %h", data, params_seen));
      end
      params_seen = data;
      params_known = 1;
      if (probe_core) begin
        $display("note cycle %0d: first access after the core reset, read of PARAMS presented at %0d, accepted at %0d",
                 cycle, bus_start, probe_accepted);
      end else begin
        $display("note cycle %0d: first access after the configuration reset, read of PARAMS presented at %0d, accepted at %0d",
                 cycle, bus_start, probe_accepted);
      end
      return;
    end
    if (response != 2'b00) begin
      report_error($sformatf("read of %h (script line %0d): rresp %0d", bus_address, bus_line, response));
    end
    if ((data & bus_mask) == (bus_check & bus_mask)) begin
      return;
    end
    if (bus_address == ADDR_LOCK_STATUS) begin
      report_error($sformatf("read of %h (script line %0d): LOCKED bits %b, expected %b", bus_address, bus_line,
                             data[5:0], bus_check[5:0]));
    end else if (bus_address == ADDR_IRQ_STATUS && ((data ^ bus_check) & bus_mask) == 1 << LOCK_EVENT) begin
      report_error($sformatf("read of %h (script line %0d): LOCK event bit %0d, expected %0d (%h, expected %h)",
                             bus_address, bus_line, data[LOCK_EVENT], bus_check[LOCK_EVENT], data, bus_check));
    end else begin
      report_error($sformatf("read of %h (script line %0d): %h, expected %h under mask %h", bus_address, bus_line,
                             data, bus_check, bus_mask));
    end
  endfunction

  function automatic void sample_master(longint clock_edge);
    bit in_reset;
    bit write_outstanding;
    bit read_outstanding;

    in_reset = cfg_reset_span(clock_edge) || clock_edge < cfg_low_until;

    if (!in_reset && clock_edge > POWER_ON_CYCLES) begin
      if (previous_bvalid && !previous_bready && (!s_axil_bvalid || s_axil_bresp != previous_bresp)) begin
        report_error("BVALID or BRESP changed before BREADY");
      end
      if (previous_rvalid && !previous_rready && (!s_axil_rvalid || s_axil_rdata != previous_rdata ||
                                                  s_axil_rresp != previous_rresp)) begin
        report_error("RVALID, RDATA or RRESP changed before RREADY");
      end
      write_outstanding = bus_busy && bus_write && address_done && data_done;
      read_outstanding = bus_busy && !bus_write && address_done;
      if (s_axil_bvalid && !write_outstanding) begin
        report_error("BVALID with no write outstanding");
      end
      if (s_axil_rvalid && !read_outstanding) begin
        report_error("RVALID with no read outstanding");
      end
      if (s_axil_bvalid && s_axil_bresp == 2'b01) begin
        report_error("BRESP EXOKAY on AXI4-Lite");
      end
    end

    if (core_ports_closed(clock_edge) || cfg_ports_closed(clock_edge)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        report_error($sformatf("configuration port ready during reset (awready %0d wready %0d arready %0d)",
                               s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end

    previous_bvalid = s_axil_bvalid;
    previous_bready = s_axil_bready;
    previous_bresp = s_axil_bresp;
    previous_rvalid = s_axil_rvalid;
    previous_rready = s_axil_rready;
    previous_rdata = s_axil_rdata;
    previous_rresp = s_axil_rresp;

    if (!bus_busy || clock_edge < cfg_low_until) begin
      return;
    end

    if (bus_write) begin
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1;
      end
      if (s_axil_bvalid && s_axil_bready && address_done && data_done) begin
        finish_write(s_axil_bresp);
        bus_busy = 0;
        transfers_done++;
      end
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1;
        probe_accepted = clock_edge;
        if (bus_probe && probe_core && clock_edge <= core_release_edge + 4) begin
          report_error($sformatf("read accepted at cycle %0d, before the core reset has ended", clock_edge));
        end
      end
      if (s_axil_rvalid && s_axil_rready && address_done) begin
        finish_read(s_axil_rdata, s_axil_rresp);
        bus_busy = 0;
        if (!bus_probe) begin
          transfers_done++;
        end
      end
    end

    if (bus_busy && !core_reset_span(clock_edge) && !cfg_reset_span(clock_edge)) begin
      bus_waited++;
      if (bus_waited > TRANSFER_TIMEOUT_EDGES) begin
        stop_now($sformatf("transfer at %h (script line %0d) started at cycle %0d has no response after %0d cfg_clk cycles",
                           bus_address, bus_line, bus_start, TRANSFER_TIMEOUT_EDGES));
      end
    end
  endfunction

  // script
  function automatic void run_command(int index);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = script_a[index];
    b = script_b[index];
    c = script_c[index];
    case (script_op[index])
      OP_FFT: begin
        if (fft_active) begin
          stop_now($sformatf("script line %0d starts FFT beats while beats of symbol %0d are still running",
                             script_line[index], fft_symbol));
        end
        if (int'(a) * 512 + 511 >= fft_loaded && b != 0) begin
          stop_now($sformatf("script line %0d names FFT symbol %0d, beyond fft.hex", script_line[index], a));
        end
        fft_active = b != 0;
        fft_symbol = a;
        fft_beats = b;
        fft_tlast_at = (c == 32'hFFF) ? -1 : int'(c);
        fft_index = 0;
      end
      OP_REF: begin
        if (int'(a) * 512 + 511 >= ref_loaded) begin
          stop_now($sformatf("script line %0d names map %0d, beyond ref.hex", script_line[index], a));
        end
        ref_queue_map[ref_queue_tail] = a;
        ref_queue_words[ref_queue_tail] = b;
        ref_queue_tlast[ref_queue_tail] = (c == 32'hFFF) ? -1 : int'(c);
        ref_queue_cycle[ref_queue_tail] = cycle;
        ref_queue_tail = (ref_queue_tail + 1) % QUEUE_SLOTS;
      end
      OP_WR, OP_RD: begin
        transfer_write[transfer_tail] = script_op[index] == OP_WR;
        transfer_address[transfer_tail] = a[9:0];
        transfer_data[transfer_tail] = (script_op[index] == OP_WR) ? b : 0;
        transfer_check[transfer_tail] = (script_op[index] == OP_WR) ? c : b;
        transfer_mask[transfer_tail] = c;
        transfer_cycle[transfer_tail] = cycle;
        transfer_line[transfer_tail] = script_line[index];
        transfer_timed[transfer_tail] = 0;
        transfer_tail = (transfer_tail + 1) % QUEUE_SLOTS;
      end
      OP_W1C: begin
        if (!rise_known) begin
          stop_now($sformatf("script line %0d places a write against an irq rise, and none was measured",
                             script_line[index]));
        end
        transfer_write[transfer_tail] = 1;
        transfer_address[transfer_tail] = ADDR_IRQ_STATUS;
        transfer_data[transfer_tail] = b;
        transfer_check[transfer_tail] = TIMED_WRITE_CHECK | (c & 32'h30);
        transfer_mask[transfer_tail] = 0;
        transfer_cycle[transfer_tail] = last_symbol_end + rise_offset + longint'($signed(a)) - INTERRUPT_WRITE_CYCLES;
        transfer_line[transfer_tail] = script_line[index];
        transfer_timed[transfer_tail] = 1;
        transfer_tail = (transfer_tail + 1) % QUEUE_SLOTS;
      end
      OP_RST: begin
        if (a < 1 || a > 3) begin
          stop_now($sformatf("script line %0d: RST of unknown reset %0d", script_line[index], a));
        end
        start_reset(int'(a), longint'(b));
      end
      OP_SKP: begin
        comparing = 0;
        out_pointer = a;
      end
      OP_CMP: begin
        comparing = 1;
      end
      OP_IRQ: begin
        irq_expected_now = 1;
        irq_expected_value = a[0];
        irq_expected_line = script_line[index];
      end
      OP_PAS: begin
        pass_expected_now = 1;
        pass_expected_line = script_line[index];
      end
      OP_END: begin
      end
    endcase
  endfunction

  // drive phase, half a period ahead of rising edge `cycle`
  function automatic void drive_inputs();
    irq_expected_now = 0;
    pass_expected_now = 0;
    while (script_next < script_length && script_cycle[script_next] == cycle) begin
      run_command(script_next);
      script_next++;
    end

    rst_n = cycle >= core_low_until;
    cfg_rst_n = cycle >= cfg_low_until;

    if (fft_active) begin
      s_axis_fft_tvalid = 1;
      s_axis_fft_tdata = fft_memory[fft_symbol * 512 + fft_index % 512][31:0];
      s_axis_fft_tlast = fft_index == fft_tlast_at;
      fft_index++;
      if (fft_index == fft_beats) begin
        fft_active = 0;
      end
    end else begin
      s_axis_fft_tvalid = 0;
      s_axis_fft_tdata = 0;
      s_axis_fft_tlast = 0;
    end

    if (!ref_active && ref_queue_head != ref_queue_tail && ref_queue_cycle[ref_queue_head] <= cycle) begin
      ref_active = 1;
      ref_map = ref_queue_map[ref_queue_head];
      ref_words = ref_queue_words[ref_queue_head];
      ref_tlast_at = ref_queue_tlast[ref_queue_head];
      ref_index = 0;
      ref_queue_head = (ref_queue_head + 1) % QUEUE_SLOTS;
      if (ref_words == 0) begin
        ref_active = 0;
      end
    end
    if (ref_active) begin
      s_axis_ref_tvalid = 1;
      s_axis_ref_tdata = ref_memory[ref_map * 512 + ref_index % 512][31:0];
      s_axis_ref_tlast = ref_index == ref_tlast_at;
    end else begin
      s_axis_ref_tvalid = 0;
      s_axis_ref_tdata = 0;
      s_axis_ref_tlast = 0;
    end

    if (cycle % 2 == 0) begin
      drive_master(cycle);
    end
  endfunction

  // fft monitor
  function automatic void watch_input(longint sample);
    bit starts;
    if (core_engine_reset(sample)) begin
      stream_aligned = 0;
      symbol_credits = 0;
      enable_aligned = 0;
    end
    if (core_reset_span(sample)) begin
      enable_shadow = 0;
      tracker_armed = 0;
    end

    if (s_axis_fft_tvalid) begin
      fft_beats_total++;
      starts = !previous_fft_valid || previous_fft_last;
      if (starts) begin
        start_slot = (start_slot + 1) % START_HISTORY;
        symbol_starts[start_slot] = sample;
        symbol_start_used[start_slot] = 0;
      end
      if (previous_fft_last || (!previous_fft_valid && run_beats == 0)) begin
        symbol_counted = enable_shadow && enable_aligned;
      end
      if (symbol_counted) begin
        counted_fft_beats++;
      end
      if (run_beats > 0 && !previous_fft_valid) begin
        run_gapless = 0;
      end

      if (s_axis_fft_tlast) begin
        if (stream_aligned && run_gapless && run_beats == 511) begin
          symbol_credits++;
        end
        stream_aligned = 1;
        if (enable_shadow) begin
          enable_aligned = 1;
        end
        run_beats = 0;
        run_gapless = 1;

        if (tracker_armed) begin
          $display("note cycle %0d: no irq rise since the symbol that ended at cycle %0d", sample, tracker_last_beat);
          tracker_armed = 0;
        end
        if (!irq && irq_enable_shadow == 8'h01 && enable_shadow && sample > core_release_edge + 4) begin
          tracker_armed = 1;
          tracker_last_beat = sample;
        end
        last_symbol_end = sample;
      end else begin
        run_beats++;
      end
    end
    previous_fft_valid = s_axis_fft_tvalid;
    previous_fft_last = s_axis_fft_tvalid && s_axis_fft_tlast;
  endfunction

  // output monitor
  function automatic void pass_ends(longint sample, int beats);
    if (pass_mismatches > 0 && passes_reported < PRINTED_MISMATCHES) begin
      $display("pass %0d (cycles %0d to %0d, %0d beats): %0d beats differ, the first at beat %0d", pass_count,
               pass_start_cycle, sample, beats, pass_mismatches, pass_first_mismatch);
      passes_reported++;
    end
    pass_mismatches = 0;
  endfunction

  function automatic void pass_starts(longint sample);
    longint distance;
    int best;

    pass_count++;
    pass_start_cycle = sample;
    pass_mismatches = 0;
    if (symbol_credits == 0) begin
      report_error("output pass starts with no complete symbol received since the last tlast alignment");
    end else begin
      symbol_credits--;
    end

    // a flush pass named by the script belongs to no incoming symbol
    best = -1;
    for (int i = 0; i < START_HISTORY && !pass_expected_now; i++) begin
      distance = sample - symbol_starts[i];
      if (!symbol_start_used[i] && distance >= 1 && distance <= LATENCY_WINDOW) begin
        if (best < 0 || symbol_starts[i] > symbol_starts[best]) begin
          best = i;
        end
      end
    end
    pass_matched = best >= 0;
    if (pass_matched) begin
      symbol_start_used[best] = 1;
      pass_input_start = symbol_starts[best];
      passes_matched++;
    end
  endfunction

  function automatic void watch_output(longint sample);
    logic [39:0] seen;
    logic [39:0] expected;
    longint latency;

    if (core_engine_reset(sample)) begin
      if (m_axis_corr_tvalid) begin
        report_error("m_axis_corr_tvalid high during the core reset");
      end
      if (s_axis_ref_tready) begin
        report_error("s_axis_ref_tready high during the core reset");
      end
    end
    if (pass_expected_now) begin
      if (m_axis_corr_tvalid && pass_beat == 0) begin
        passes_timed++;
      end else begin
        report_error($sformatf("no output pass starts at cycle %0d (script line %0d): tvalid %0d, beat %0d of a pass",
                               sample, pass_expected_line, m_axis_corr_tvalid, pass_beat));
      end
    end
    if (sample < FIRST_JUDGED || core_engine_reset(sample)) begin
      pass_beat = 0;
      return;
    end

    // a core reset may cut a pass short before the engine reset is seen at the port
    if (!m_axis_corr_tvalid) begin
      if (pass_beat != 0 && !core_reset_span(sample)) begin
        report_error($sformatf("output pass %0d stops after %0d beats", pass_count, pass_beat));
      end
      if (pass_beat != 0) begin
        pass_ends(sample - 1, pass_beat);
      end
      pass_beat = 0;
      return;
    end

    if ($isunknown({m_axis_corr_tlast, m_axis_corr_tuser, m_axis_corr_tdata})) begin
      report_error("unknown bits on the corrected stream while tvalid is high");
    end

    if (pass_beat == 0) begin
      pass_starts(sample);
    end
    if (m_axis_corr_tlast != (pass_beat == 511)) begin
      report_error($sformatf("m_axis_corr_tlast %0d on beat %0d of pass %0d", m_axis_corr_tlast, pass_beat, pass_count));
    end

    if (pass_matched) begin
      latency = sample - (pass_input_start + pass_beat);
      if (!latency_measured || latency > latency_max) begin
        latency_max = latency;
      end
      latency_measured = 1;
      if (latency != SPECIFIED_LATENCY && (pass_beat == 0 || latency != pass_latency)) begin
        report_error($sformatf("output beat %0d of pass %0d leaves %0d cycles after incoming beat %0d, specified %0d",
                               pass_beat, pass_count, latency, pass_beat, SPECIFIED_LATENCY));
      end else if (latency != SPECIFIED_LATENCY) begin
        error_count++;
      end
      pass_latency = latency;
    end

    seen = {3'b000, m_axis_corr_tlast, m_axis_corr_tuser, m_axis_corr_tdata};
    out_beats_total++;
    if (comparing) begin
      if (out_pointer >= out_loaded) begin
        extra_beats++;
        if (extra_beats <= PRINTED_MISMATCHES) begin
          report_error($sformatf("beat beyond out.hex (pass %0d beat %0d): %s", pass_count, pass_beat, beat_text(seen)));
        end else begin
          error_count++;
        end
      end else begin
        expected = out_memory[out_pointer];
        if (seen != expected) begin
          mismatches++;
          if (pass_mismatches == 0) begin
            pass_first_mismatch = pass_beat;
          end
          pass_mismatches++;
          if (mismatches <= PRINTED_MISMATCHES) begin
            report_error($sformatf("mismatch on out.hex beat %0d (pass %0d beat %0d)", out_pointer, pass_count,
                                   pass_beat));
            $display("    expected %s", beat_text(expected));
            $display("    seen     %s", beat_text(seen));
            if (out_pointer > 0 && previous_seen_valid) begin
              $display("    beat before: expected %s", beat_text(out_memory[out_pointer - 1]));
              $display("                 seen     %s", beat_text(previous_seen));
            end
          end else begin
            error_count++;
          end
        end
        out_pointer++;
      end
    end
    previous_seen = seen;
    previous_seen_valid = comparing;

    pass_beat++;
    if (pass_beat == 512) begin
      pass_ends(sample, 512);
      pass_beat = 0;
    end
  endfunction

  // interrupt
  function automatic void watch_irq(longint sample);
    longint elapsed;

    if (cfg_ports_closed(sample) && irq) begin
      report_error("irq high during the configuration reset");
    end
    if (irq_expected_now && irq !== irq_expected_value) begin
      report_error($sformatf("irq %0d, expected %0d (script line %0d)", irq, irq_expected_value, irq_expected_line));
    end

    if (irq && !previous_irq && tracker_armed) begin
      elapsed = sample - tracker_last_beat;
      tracker_armed = 0;
      tracker_samples++;
      if (!tracker_measured || elapsed > tracker_max) begin
        tracker_max = elapsed;
      end
      rise_offset = elapsed;
      rise_known = 1;
      tracker_measured = 1;
      if (elapsed > TRACKER_BOUND) begin
        report_error($sformatf("irq rose %0d cycles after the last beat at cycle %0d, beyond the specified %0d",
                               elapsed, tracker_last_beat, TRACKER_BOUND));
      end
    end
    previous_irq = irq;
  endfunction

  function automatic void watch_unknowns(longint sample);
    if (sample >= FIRST_JUDGED && $isunknown({m_axis_corr_tvalid, s_axis_ref_tready})) begin
      report_error("unknown value on m_axis_corr_tvalid or s_axis_ref_tready");
    end
    if (sample >= 6 && sample % 2 == 0 &&
        $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq})) begin
      report_error("unknown value on a configuration port control output or irq");
    end
    if (sample >= 6 && sample % 2 == 0 && s_axil_bvalid && $isunknown(s_axil_bresp)) begin
      report_error("unknown BRESP");
    end
    if (sample >= 6 && sample % 2 == 0 && s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})) begin
      report_error("unknown RDATA or RRESP");
    end
  endfunction

  // sample phase, a quarter period ahead of rising edge `cycle`
  function automatic void sample_outputs();
    if (s_axis_ref_tvalid && s_axis_ref_tready && !core_engine_reset(cycle)) begin
      ref_index++;
      if (ref_index == ref_words) begin
        ref_active = 0;
        maps_sent++;
      end
    end

    watch_unknowns(cycle);
    watch_input(cycle);
    watch_output(cycle);
    watch_irq(cycle);
    if (cycle % 2 == 0) begin
      sample_master(cycle);
    end

    if (cycle == end_cycle) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    int outstanding;
    outstanding = (transfer_tail - transfer_head + QUEUE_SLOTS) % QUEUE_SLOTS + (bus_busy && !bus_probe ? 1 : 0);
    if (outstanding != 0) begin
      report_error($sformatf("%0d configuration transfers not completed at END", outstanding));
    end
    if (fft_active) begin
      report_error("FFT beats still running at END");
    end
    if (ref_active || ref_queue_head != ref_queue_tail) begin
      $display("note: %0d maps still queued at END (map %0d word %0d on the port)",
               (ref_queue_tail - ref_queue_head + QUEUE_SLOTS) % QUEUE_SLOTS + (ref_active ? 1 : 0), ref_map, ref_index);
    end
    if (comparing && out_pointer < out_loaded) begin
      report_error($sformatf("%0d of %0d expected output beats were not seen", out_loaded - out_pointer, out_loaded));
    end
    if (pass_beat != 0) begin
      report_error($sformatf("output pass %0d incomplete at END (%0d beats)", pass_count, pass_beat));
      pass_ends(cycle, pass_beat);
    end

    $display("summary: %0d cycles, %0d FFT beats, %0d output beats in %0d passes (%0d started by an incoming symbol)",
             cycle, fft_beats_total, out_beats_total, pass_count, passes_matched);
    $display("summary: %0d maps sent, %0d transfers, %0d dropped by reset, %0d port probes, %0d core and %0d configuration resets",
             maps_sent, transfers_done, transfers_dropped, probes_done, core_resets, cfg_resets);
    $display("summary: %0d mismatches, %0d extra beats, %0d flush passes started on their cycle, %0d errors", mismatches,
             extra_beats, passes_timed, error_count);

    if (counted_fft_beats > 0) begin
      $display("FIGURE subcarriers_per_cycle %0.3f", real'(out_beats_total) / real'(counted_fft_beats));
    end
    if (latency_measured) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end else if (fft_beats_total > 0) begin
      $display("note: no output pass was started by an incoming symbol, so no latency was measured");
    end
    if (tracker_measured) begin
      $display("FIGURE tracker_cycles %0d", tracker_max);
    end else if (fft_beats_total > 0) begin
      $display("note: no irq rise was measured after a symbol, so no tracker figure");
    end

    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endfunction

  function automatic void clear_state();
    cycle = 0;
    finished = 0;
    error_count = 0;
    printed_errors = 0;

    core_low_until = POWER_ON_CYCLES;
    cfg_low_until = POWER_ON_CYCLES;
    core_assert_edge = 0;
    core_release_edge = POWER_ON_CYCLES;
    cfg_assert_edge = 0;
    cfg_release_edge = POWER_ON_CYCLES;
    core_resets = 0;
    cfg_resets = 0;

    fft_active = 0;
    fft_symbol = 0;
    fft_beats = 0;
    fft_tlast_at = -1;
    fft_index = 0;

    ref_queue_head = 0;
    ref_queue_tail = 0;
    ref_active = 0;
    ref_map = 0;
    ref_words = 0;
    ref_tlast_at = -1;
    ref_index = 0;
    maps_sent = 0;

    transfer_head = 0;
    transfer_tail = 0;
    bus_busy = 0;
    bus_probe = 0;
    bus_write = 0;
    bus_address = 0;
    bus_data = 0;
    bus_check = 0;
    bus_mask = 0;
    bus_line = 0;
    bus_number = 0;
    bus_start = 0;
    address_from = 0;
    data_from = 0;
    address_done = 0;
    data_done = 0;
    response_ready_late = 0;
    bus_waited = 0;
    probe_edge = -1;
    probe_core = 0;
    probe_accepted = -1;
    transfers_done = 0;
    transfers_dropped = 0;
    probes_done = 0;
    params_seen = 0;
    params_known = 0;

    previous_bvalid = 0;
    previous_bready = 0;
    previous_bresp = 0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_rdata = 0;
    previous_rresp = 0;

    irq_enable_shadow = 0;
    enable_shadow = 0;
    enable_aligned = 0;

    previous_fft_valid = 0;
    previous_fft_last = 0;
    run_beats = 0;
    run_gapless = 1;
    stream_aligned = 0;
    symbol_credits = 0;
    symbol_counted = 0;
    counted_fft_beats = 0;
    fft_beats_total = 0;
    for (int i = 0; i < START_HISTORY; i++) begin
      symbol_starts[i] = -1000;
      symbol_start_used[i] = 1;
    end
    start_slot = 0;

    out_pointer = 0;
    comparing = 1;
    pass_beat = 0;
    pass_count = 0;
    passes_matched = 0;
    pass_matched = 0;
    pass_input_start = 0;
    out_beats_total = 0;
    mismatches = 0;
    pass_mismatches = 0;
    pass_first_mismatch = 0;
    pass_start_cycle = 0;
    passes_reported = 0;
    extra_beats = 0;
    previous_seen = 0;
    previous_seen_valid = 0;
    latency_max = 0;
    pass_latency = 0;
    latency_measured = 0;

    last_symbol_end = 0;
    rise_offset = 0;
    rise_known = 0;
    tracker_armed = 0;
    tracker_last_beat = 0;
    tracker_max = 0;
    tracker_measured = 0;
    tracker_samples = 0;
    previous_irq = 0;

    irq_expected_now = 0;
    irq_expected_value = 0;
    irq_expected_line = 0;

    pass_expected_now = 0;
    pass_expected_line = 0;
    passes_timed = 0;

    script_next = 0;
  endfunction

  function automatic void clear_ports();
    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    s_axis_fft_tdata = 0;
    s_axis_fft_tvalid = 0;
    s_axis_fft_tlast = 0;
    s_axis_ref_tdata = 0;
    s_axis_ref_tvalid = 0;
    s_axis_ref_tlast = 0;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
  endfunction

  // clocks and main loop
  initial begin
    clear_ports();
    clear_state();

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_now("no +test=<run> given");
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    case_folder = {case_folder, "/", test_name};
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    load_script({case_folder, "/script.txt"});
    load_vectors();
    schedule_probe(POWER_ON_CYCLES, 1);

    forever begin
      drive_inputs();
      #(period_ns / 4);
      sample_outputs();
      #(period_ns / 4);
      clk = 1;
      cfg_clk = cycle % 2 == 0;
      #(period_ns / 2);
      clk = 0;
      cycle++;
      if (cycle > HARD_LIMIT_CYCLES) begin
        stop_now("watchdog: no END reached");
      end
    end
  end

endmodule
