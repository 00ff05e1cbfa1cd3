// Endpoint order of a packet's five-tuple and its NAT flags
module hs_flow_key
  import hs_pkg::*;
  import hs_port_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tuple_valid,
  input  packet_tuple_t     tuple,
  input  logic              order,       // with tuple_valid: the source endpoint is the higher one
  input  logic [1:0]        src_nat,     // an address equals a NAT address, from tuple_valid on
  input  logic [1:0]        dst_nat,

  output logic              key_valid,   // dir valid, one cycle
  output logic              dir,
  output logic              nat_key,     // valid a cycle after key_valid
  output logic              nat_side,
  output logic              nat_channel
);

  // Endpoint a is the lower {ip, port}, the source when equal. The parser
  // compares the endpoints as they pass, so only the order is registered.
  // The canonical key is never built as such: its users read the parser's
  // tuple, which holds until the next frame's addresses arrive, and swap
  // the endpoints by dir where they take them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      key_valid <= 1'b0;
      dir       <= 1'b0;
    end else begin
      key_valid <= tuple_valid;
      if (tuple_valid) dir <= order;
    end

  // NAT address on either side, ip_a tried first. The port beside it is
  // the destination's when the NAT side and dir agree.
  logic nat_a, nat_b;
  assign nat_a = dir ? |dst_nat : |src_nat;
  assign nat_b = dir ? |src_nat : |dst_nat;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      nat_key     <= 1'b0;
      nat_side    <= 1'b0;
      nat_channel <= 1'b0;
    end else if (key_valid) begin
      nat_key     <= nat_a || nat_b;
      nat_side    <= !nat_a && nat_b;
      nat_channel <= (nat_a == dir) ? tuple.dst_port[0] : tuple.src_port[0];
    end

  logic unused_tuple;
  assign unused_tuple = ^{tuple.src_ip, tuple.dst_ip, tuple.src_port[15:1], tuple.dst_port[15:1], tuple.proto};

endmodule
