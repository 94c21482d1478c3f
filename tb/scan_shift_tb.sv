`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int LIMIT = 8192 + MARGIN;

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

  logic [CHAINS-1:0] sent     [LIMIT];
  logic [CHAINS-1:0] received [LIMIT];

  int max_length;
  int expected_flops;
  int cycles;
  int lengths [CHAINS];
  int total;
  int errors;

  // one 32-bit maximal-length LFSR per chain, seeded apart
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_next(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // delay at which every compared bit of the chain matches, or -1
  function automatic int chain_delay(input int chain);
    int found;
    int mismatches;
    found = -1;
    for (int delay = 1; delay <= max_length && found < 0; delay++) begin
      mismatches = 0;
      for (int t = delay; t < cycles && mismatches == 0; t++) begin
        if (received[t][chain] !== sent[t - delay][chain]) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 2048;
    end
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      expected_flops = -1;
    end
    if (max_length + MARGIN > LIMIT) begin
      $display("ERROR +max_length=%0d is above %0d", max_length, LIMIT - MARGIN);
      $display("SCAN FAIL");
      $fatal(1);
    end
    cycles = max_length + MARGIN;
    errors = 0;

    // shift mode, both clocks at 25 MHz in phase
    clk = 1'b0;
    cfg_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    s_axis_fft_tdata = '0;
    s_axis_fft_tvalid = 1'b0;
    s_axis_fft_tlast = 1'b0;
    s_axis_ref_tdata = '0;
    s_axis_ref_tvalid = 1'b0;
    s_axis_ref_tlast = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    #(PERIOD_NS / 2);

    // sample before driving: received[t] holds the chain ends after t rising edges
    for (int t = 0; t < cycles; t++) begin
      received[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[t][chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      scan_in = sent[t];
      #(PERIOD_NS / 4);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      cfg_clk = 1'b0;
      #(PERIOD_NS / 4);
    end

    // chain lengths
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_delay(chain);
      if (lengths[chain] < 0) begin
        errors++;
        $display("ERROR chain %0d: the pattern at scan_in[%0d] never reaches scan_out[%0d] within %0d cycles",
                 chain, chain, chain, max_length);
      end else begin
        total += lengths[chain];
        $display("chain %0d: %0d flops, %0d bits compared", chain, lengths[chain], cycles - lengths[chain]);
      end
    end

    $display("flops on chains %0d, flops in the netlist %0d", total, expected_flops);
    if (expected_flops < 0) begin
      errors++;
      $display("ERROR no +flops given");
    end else if (errors == 0 && total != expected_flops) begin
      errors++;
      $display("ERROR the chains hold %0d flops and the netlist has %0d", total, expected_flops);
    end

    if (errors > 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
