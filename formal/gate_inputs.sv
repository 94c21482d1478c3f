module map_holding_check (
  input logic available,
  input logic holding
);

  always_comb begin
    assert (!available || holding);
  end

endmodule

bind ref_loader map_holding_check u_map_holding_check (
  .available (available),
  .holding   (holding)
);

module request_open_check #(
  parameter int NUM_TX = 4
) (
  input logic [NUM_TX-1:0] activate,
  input logic              request_open
);

  always_comb begin
    assert (activate == '0 || request_open);
  end

endmodule

bind csr request_open_check #(
  .NUM_TX (NUM_TX)
) u_request_open_check (
  .activate     (activate),
  .request_open (request_open)
);
