`timescale 1ns/1ps

module fourstate_tb;

  localparam real PERIOD_NS = 8.333;

  // minimum reset lengths in cfg_clk cycles, from the interface specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;

  localparam int SUBCARRIERS = 512;
  localparam int GAP_CYCLES = 128;
  localparam int TRANSFER_TIMEOUT = 64;
  localparam int PRINTED_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 20000;

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00C;
  localparam logic [9:0] ADDR_SYMBOLS = 10'h010;
  localparam logic [9:0] ADDR_TX_BASE = 10'h100;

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

  vsync dut (.*);

  longint cycle;
  bit     checking;
  bit     map_running;
  int     errors;
  longint checked_cycles;
  longint output_beats;
  int     irq_rises;
  logic   irq_before;

  // clocks, cfg_clk rising with every second rising edge of clk
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      cycle++;
    end
  end

  // the drive point ahead of the next cfg_clk rising edge
  task automatic cfg_cycle();
    do begin
      @(negedge clk);
    end while (cfg_clk !== 1'b0);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic expect_known(input string name, input logic unknown);
    if (unknown) begin
      fail({name, " is X or Z"});
    end
  endtask

  function automatic int unknown_outputs();
    return int'($isunknown(m_axis_corr_tvalid)) + int'($isunknown(m_axis_corr_tlast))
           + int'($isunknown(m_axis_corr_tuser)) + int'($isunknown(s_axis_ref_tready))
           + int'($isunknown(s_axil_awready)) + int'($isunknown(s_axil_wready))
           + int'($isunknown(s_axil_bvalid)) + int'($isunknown(s_axil_bresp))
           + int'($isunknown(s_axil_arready)) + int'($isunknown(s_axil_rvalid))
           + int'($isunknown(s_axil_rresp)) + int'($isunknown(irq)) + int'($isunknown(scan_out));
  endfunction

  // control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("m_axis_corr_tvalid", $isunknown(m_axis_corr_tvalid));
      expect_known("m_axis_corr_tlast", $isunknown(m_axis_corr_tlast));
      expect_known("m_axis_corr_tuser", $isunknown(m_axis_corr_tuser));
      expect_known("s_axis_ref_tready", $isunknown(s_axis_ref_tready));
      expect_known("s_axil_awready", $isunknown(s_axil_awready));
      expect_known("s_axil_wready", $isunknown(s_axil_wready));
      expect_known("s_axil_bvalid", $isunknown(s_axil_bvalid));
      expect_known("s_axil_bresp", $isunknown(s_axil_bresp));
      expect_known("s_axil_arready", $isunknown(s_axil_arready));
      expect_known("s_axil_rvalid", $isunknown(s_axil_rvalid));
      expect_known("s_axil_rresp", $isunknown(s_axil_rresp));
      expect_known("irq", $isunknown(irq));
      expect_known("scan_out", $isunknown(scan_out));
      if (m_axis_corr_tvalid === 1'b1) begin
        expect_known("m_axis_corr_tdata with tvalid", $isunknown(m_axis_corr_tdata));
        output_beats++;
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata with rvalid", $isunknown(s_axil_rdata));
      end
      if (irq === 1'b1 && irq_before === 1'b0) begin
        irq_rises++;
      end
      irq_before = irq;
    end
  end

`ifdef FOURSTATE_SPOIL
  // deliberately broken run: irq unknown for three cycles in mid-traffic
  initial begin
    wait (checking);
    repeat (1500) @(negedge clk);
    force dut.irq = 1'bx;
    repeat (3) @(negedge clk);
    release dut.irq;
  end
`endif

  // configuration port
  task automatic axil_write(input logic [9:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    cfg_cycle();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      cfg_cycle();
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
      if (++waited > TRANSFER_TIMEOUT) begin
        fail($sformatf("write to 0x%03x not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited++ < TRANSFER_TIMEOUT) begin
      cfg_cycle();
    end
    if (s_axil_bvalid !== 1'b1) begin
      fail($sformatf("no write response for 0x%03x", address));
    end
    cfg_cycle();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [9:0] address, output logic [31:0] data);
    bit taken;
    int waited;
    cfg_cycle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      taken = s_axil_arready === 1'b1;
      cfg_cycle();
    end while (!taken && waited++ < TRANSFER_TIMEOUT);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited++ < TRANSFER_TIMEOUT) begin
      cfg_cycle();
    end
    if (s_axil_rvalid !== 1'b1) begin
      fail($sformatf("no read data for 0x%03x", address));
    end
    data = s_axil_rdata;
    cfg_cycle();
    s_axil_rready = 1'b0;
  endtask

  // reference maps, back to back: reciprocal 1.0, transmitters interleaved, every 16th a null
  initial begin
    int word;
    s_axis_ref_tvalid = 1'b0;
    s_axis_ref_tlast = 1'b0;
    s_axis_ref_tdata = 'x;
    word = 0;
    wait (map_running);
    forever begin
      @(negedge clk);
      if (s_axis_ref_tvalid && s_axis_ref_tready === 1'b1) begin
        word = (word + 1) % SUBCARRIERS;
      end
      s_axis_ref_tvalid = 1'b1;
      s_axis_ref_tdata = {4'd0, word % 16 == 15, 3'(word % 2), 12'd0, 12'd1024};
      s_axis_ref_tlast = word == SUBCARRIERS - 1;
    end
  end

  // FFT symbols
  task automatic send_symbol(input int number);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      @(negedge clk);
      s_axis_fft_tvalid = 1'b1;
      s_axis_fft_tlast = k == SUBCARRIERS - 1;
      s_axis_fft_tdata = {16'(-2000 - 7 * k + 100 * number), 16'(3000 + 11 * k - 50 * number)};
    end
    @(negedge clk);
    s_axis_fft_tvalid = 1'b0;
    s_axis_fft_tlast = 1'b0;
    s_axis_fft_tdata = 'x;
    repeat (GAP_CYCLES - 1) @(negedge clk);
  endtask

  task automatic configure();
    axil_write(ADDR_IRQ_ENABLE, 32'h7F);
    for (int t = 0; t < 2; t++) begin
      axil_write(ADDR_TX_BASE + 10'(32 * t), {7'd0, 9'(256 + t), 10'd0, 6'd2});
      axil_write(ADDR_TX_BASE + 10'(32 * t) + 10'h4, 32'h0800_1000);
      axil_write(ADDR_TX_BASE + 10'(32 * t) + 10'h8, 32'h0400_2000);
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] symbols;

    errors = 0;
    checked_cycles = 0;
    output_beats = 0;
    irq_rises = 0;
    irq_before = 1'b0;
    checking = 1'b0;
    map_running = 1'b0;

    // everything but the valids and the test pins starts unknown
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    s_axis_fft_tvalid = 1'b0;
    s_axis_fft_tlast = 1'b0;
    s_axis_fft_tdata = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_rready = 1'b0;

    // both resets from time zero at their minimum lengths
    #(PERIOD_NS / 4);
    $display("unknown before the first clock edge: %0d of 13 control outputs", unknown_outputs());
    for (int i = 1; i <= CORE_RESET_CYCLES; i++) begin
      cfg_cycle();
      if (i == CFG_RESET_CYCLES) begin
        cfg_rst_n = 1'b1;
      end
    end
    rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at cycle %0d, checking from here on", cycle);

    configure();
    axil_write(ADDR_CTRL, 32'h0000_0301);
    map_running = 1'b1;
    for (int n = 0; n < 4; n++) begin
      send_symbol(n);
    end

    // configuration reset alone in mid-symbol, then the enable again
    fork
      send_symbol(4);
      begin
        repeat (200) @(negedge clk);
        cfg_cycle();
        cfg_rst_n = 1'b0;
        repeat (CFG_RESET_CYCLES) cfg_cycle();
        cfg_rst_n = 1'b1;
        axil_write(ADDR_IRQ_ENABLE, 32'h7F);
      end
    join

    // core reset alone in mid-symbol, then configuration and enable again
    fork
      send_symbol(5);
      begin
        repeat (300) @(negedge clk);
        cfg_cycle();
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) cfg_cycle();
        rst_n = 1'b1;
      end
    join
    configure();
    axil_write(ADDR_CTRL, 32'h0000_0301);
    for (int n = 6; n < 9; n++) begin
      send_symbol(n);
    end

    axil_read(ADDR_STATUS, status);
    axil_read(ADDR_SYMBOLS, symbols);
    repeat (64) @(negedge clk);

    $display("cycles checked %0d, output beats %0d, irq rises %0d, STATUS 0x%08x, SYMBOLS 0x%08x",
             checked_cycles, output_beats, irq_rises, status, symbols);
    if (output_beats == 0 || irq_rises == 0 || $isunknown(symbols) || symbols[15:0] == 0) begin
      fail("the traffic did not reach the outputs");
    end
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("FOURSTATE FAIL");
      $fatal(1);
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("FOURSTATE FAIL");
    $fatal(1);
  end

endmodule
