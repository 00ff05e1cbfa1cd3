// Handshake copy of wide quasi-static configuration into the receive clock.
// It runs the same loop as hs_cfg_sync, with triplicated request and
// acknowledge, but keeps the data as single registers. The source is the
// voted configuration and the loop reloads both copies every round trip (a
// few cycles), so an upset in a copy is overwritten almost at once. A user
// that keeps the value in a register of its own takes dst_value on dst_load,
// and holds the loop with dst_busy while that register cannot load.
module hs_config_copy #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_busy,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_value,      // steady while dst_load
  output logic [WIDTH-1:0] dst_data
);

  // source side
  logic             request, acknowledge_seen, idle;
  logic [WIDTH-1:0] held;

  assign idle = request == acknowledge_seen;

  hs_tmr_reg #(.WIDTH(1)) request_toggle (
    .clk(src_clk), .rst_n(src_rst_n), .en(idle), .d(!request), .q(request)
  );

  // No reset, so a reset of either side never hands over a cleared value.
  // The held copy follows the source while the source is in reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge src_clk)
    if (idle || !src_rst_n) held <= src_data;
  /* verilator lint_on SYNCASYNCNET */

  // destination side
  logic request_seen, acknowledge, load;

  hs_sync #(.WIDTH(1)) request_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_seen)
  );

  hs_tmr_reg #(.WIDTH(1)) acknowledge_echo (
    .clk(dst_clk), .rst_n(dst_rst_n), .en(!dst_busy), .d(request_seen), .q(acknowledge)
  );

  hs_sync #(.WIDTH(1)) acknowledge_sync (
    .clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(acknowledge_seen)
  );

  assign load      = (request_seen != acknowledge && !dst_busy) || !dst_rst_n;
  assign dst_load  = load;
  assign dst_value = held;

  always_ff @(posedge dst_clk)
    if (load) dst_data <= held;

endmodule
