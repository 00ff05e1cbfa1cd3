// Receiving end of a configuration transfer in the domain that uses it
module hs_config_link #(
  parameter int WIDTH = 165
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  input  logic             hold,
  input  logic [WIDTH-1:0] sealed,
  output logic             acknowledge,
  output logic             load
);

  logic request_seen;

  hs_sync #(.WIDTH(1)) request_sync (.clk, .rst_n, .d(request), .q(request_seen));

  hs_tmr_reg #(.WIDTH(1)) echo (
    .clk, .rst_n, .en(!hold), .d(request_seen), .q(acknowledge)
  );

  // The transfer register stands still from before the request toggles
  // until the echo returns. A transfer whose parity fails is echoed but not
  // loaded, so an upset there leaves the previous value in place until the
  // group comes round again. While the user holds the copy, the transfer
  // waits.
  assign load = request_seen != acknowledge && !hold && !(^sealed);

endmodule
