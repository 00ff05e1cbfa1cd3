// Pointer into another clock domain by a toggle handshake
//
// A ring pointer that moves by a whole frame at a time changes several Gray
// bits at once, so it cannot go through a plain synchronizer. The source
// loads the pointer into a held copy and toggles a request, and the
// destination loads the held copy once it sees the toggle, which the held
// copy has been stable for since. The loop runs all the time, so the
// destination follows a few cycles behind and is rewritten after an upset.
module hs_pointer_link #(
  parameter int WIDTH = 13
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_pointer,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_pointer
);

  // source side
  logic             request, acknowledge_seen, idle;
  logic [WIDTH-1:0] held;

  assign idle = request == acknowledge_seen;

  hs_tmr_reg #(.WIDTH(1)) request_toggle (
    .clk(src_clk), .rst_n(src_rst_n), .en(idle), .d(!request), .q(request)
  );

  hs_tmr_reg #(.WIDTH(WIDTH)) held_copy (
    .clk(src_clk), .rst_n(src_rst_n), .en(idle), .d(src_pointer), .q(held)
  );

  // destination side
  logic request_seen, acknowledge;

  hs_sync #(.WIDTH(1)) request_sync (
    .clk(dst_clk), .rst_n(dst_rst_n), .d(request), .q(request_seen)
  );

  hs_tmr_reg #(.WIDTH(1)) acknowledge_echo (
    .clk(dst_clk), .rst_n(dst_rst_n), .en(1'b1), .d(request_seen), .q(acknowledge)
  );

  hs_tmr_reg #(.WIDTH(WIDTH)) destination_copy (
    .clk(dst_clk), .rst_n(dst_rst_n), .en(request_seen != acknowledge), .d(held), .q(dst_pointer)
  );

  hs_sync #(.WIDTH(1)) acknowledge_sync (
    .clk(src_clk), .rst_n(src_rst_n), .d(acknowledge), .q(acknowledge_seen)
  );

endmodule
