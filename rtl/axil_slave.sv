module axil_slave (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        core_sync_n,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        core_reset_n,
  output logic        port_closed,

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

  output logic        request,
  output logic        request_write,
  output logic [9:2]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,

  input  logic [7:0]  event_pending,
  output logic [7:0]  event_seen,
  output logic        irq
);

  localparam logic [9:2] IRQ_STATUS_ADDRESS = 8'h02;
  localparam logic [9:2] IRQ_ENABLE_ADDRESS = 8'h03;

  // core reset sequencing
  logic port_open;
  logic core_reset_hold_n;
  logic write_pending;
  logic read_pending;
  logic idle;

  assign idle = ~write_pending & ~read_pending & ~request & ~acknowledge;

  // port_open and the core reset flop have no reset, because neither reset alone may clear both of them.
  // they are defined two cfg_clk edges into rst_n.
  always_ff @(posedge cfg_clk) begin
    port_open <= core_sync_n;
  end

  always_ff @(posedge cfg_clk) begin
    if (core_sync_n) begin
      core_reset_hold_n <= 1'b1;
    end else if (!port_open && idle) begin
      core_reset_hold_n <= 1'b0;
    end
  end

  assign core_reset_n = test_mode ? rst_n : core_reset_hold_n;
  assign port_closed = ~port_open;

  // channel state
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [9:2]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:2]  read_address;
  logic        write_response_error;
  logic [31:0] read_data;

  logic accept_address;
  logic accept_data;
  logic accept_read;

  assign s_axil_awready = ~write_address_held & port_open & cfg_reset_n;
  assign s_axil_wready = ~write_data_held & port_open & cfg_reset_n;
  assign s_axil_arready = ~read_address_held & port_open & cfg_reset_n;

  assign accept_address = s_axil_awvalid & s_axil_awready;
  assign accept_data = s_axil_wvalid & s_axil_wready;
  assign accept_read = s_axil_arvalid & s_axil_arready;

  assign write_pending = write_address_held & write_data_held & ~s_axil_bvalid;
  assign read_pending = read_address_held & ~s_axil_rvalid;

  // request dispatch, write first
  logic issue_write;
  logic issue_read;
  logic write_local;
  logic read_local;
  logic complete;

  assign issue_write = write_pending & ~request & ~acknowledge;
  assign issue_read = read_pending & ~write_pending & ~request & ~acknowledge;
  assign write_local = (write_address == IRQ_STATUS_ADDRESS) | (write_address == IRQ_ENABLE_ADDRESS);
  assign read_local = (read_address == IRQ_STATUS_ADDRESS) | (read_address == IRQ_ENABLE_ADDRESS);
  assign complete = request & acknowledge;

  assign request_address = request_write ? write_address : read_address;
  assign request_data = write_data;
  assign request_strobe = write_strobe;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
    end else if (issue_write && !write_local) begin
      request <= 1'b1;
      request_write <= 1'b1;
    end else if (issue_read && !read_local) begin
      request <= 1'b1;
      request_write <= 1'b0;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // write channel
  logic write_hold_clk;
  logic write_response_done;

  assign write_response_done = s_axil_bvalid & s_axil_bready;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else if (write_response_done) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held | accept_address;
      write_data_held <= write_data_held | accept_data;
    end
  end

  clock_gate u_write_hold_gate (
    .clk         (cfg_clk),
    .enable      (accept_address | accept_data),
    .test_enable (test_mode),
    .gated_clk   (write_hold_clk)
  );

  always_ff @(posedge write_hold_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      if (accept_address) begin
        write_address <= s_axil_awaddr[9:2];
      end
      if (accept_data) begin
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      s_axil_bvalid <= 1'b0;
      write_response_error <= 1'b0;
    end else if (issue_write && write_local) begin
      s_axil_bvalid <= 1'b1;
      write_response_error <= 1'b0;
    end else if (complete && request_write) begin
      s_axil_bvalid <= 1'b1;
      write_response_error <= response_error;
    end else if (write_response_done) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = {write_response_error, 1'b0};

  // read channel
  logic read_address_clk;
  logic read_data_clk;
  logic read_response_done;
  logic read_capture;
  logic [7:0] irq_status;
  logic [7:0] irq_enable;

  assign read_response_done = s_axil_rvalid & s_axil_rready;
  assign read_capture = (issue_read & read_local) | (complete & ~request_write);

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      read_address_held <= 1'b0;
    end else if (read_response_done) begin
      read_address_held <= 1'b0;
    end else begin
      read_address_held <= read_address_held | accept_read;
    end
  end

  clock_gate u_read_address_gate (
    .clk         (cfg_clk),
    .enable      (accept_read),
    .test_enable (test_mode),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      read_address <= '0;
    end else begin
      read_address <= s_axil_araddr[9:2];
    end
  end

  clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (read_capture),
    .test_enable (test_mode),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      read_data <= '0;
    end else if (issue_read && read_local) begin
      read_data <= (read_address == IRQ_STATUS_ADDRESS) ? {24'd0, irq_status} : {24'd0, irq_enable};
    end else begin
      read_data <= response_data;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_capture) begin
      s_axil_rvalid <= 1'b1;
    end else if (read_response_done) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_rdata = read_data;
  assign s_axil_rresp = 2'b00;

  // interrupt registers
  logic       write_status;
  logic       write_enable;
  logic [7:0] clear_mask;
  logic [7:0] irq_status_next;
  logic [7:0] irq_enable_next;

  assign write_status = issue_write & (write_address == IRQ_STATUS_ADDRESS) & write_strobe[0];
  assign write_enable = issue_write & (write_address == IRQ_ENABLE_ADDRESS) & write_strobe[0];
  assign clear_mask = write_status ? write_data[7:0] : 8'd0;
  assign irq_status_next = (irq_status & ~clear_mask) | event_pending;
  assign irq_enable_next = write_enable ? write_data[7:0] : irq_enable;

  always_ff @(posedge cfg_clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      event_seen <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      event_seen <= event_pending;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
