// Handshake copy of quasi-static configuration into another clock domain.
// The source keeps a held copy and toggles a request, and the destination
// loads the held copy when it sees the toggle and echoes it back. The loop
// runs all the time, so every copy in the destination is rewritten a few
// cycles after a change or an upset.
module hs_cfg_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  // source side
  logic             request, acknowledge_seen;
  logic             idle;
  logic [WIDTH-1:0] held;

  assign idle = request == acknowledge_seen;

  hs_tmr_reg #(.WIDTH(1)) request_toggle (
    .clk(src_clk), .rst_n(src_rst_n), .en(idle), .d(!request), .q(request)
  );

  // The held copy has no reset and follows the source during reset, so a
  // reset of either side never hands a cleared value to the destination.
  hs_tmr_reg #(.WIDTH(WIDTH)) held_copy (
    .clk(src_clk), .rst_n(1'b1), .en(idle || !src_rst_n), .d(src_data), .q(held)
  );

  // destination side
  logic request_seen, acknowledge;
  logic load;

  hs_sync #(.WIDTH(1)) request_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_seen)
  );

  hs_tmr_reg #(.WIDTH(1)) acknowledge_echo (
    .clk(dst_clk), .rst_n(dst_rst_n), .en(1'b1), .d(request_seen), .q(acknowledge)
  );

  hs_sync #(.WIDTH(1)) acknowledge_sync (
    .clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(acknowledge_seen)
  );

  // While the destination is in reset its copy follows the held copy, so
  // the configuration is in place when the reset ends.
  assign load = (request_seen != acknowledge) || !dst_rst_n;

  hs_tmr_reg #(.WIDTH(WIDTH)) destination_copy (
    .clk(dst_clk), .rst_n(1'b1), .en(load), .d(held), .q(dst_data)
  );

endmodule
