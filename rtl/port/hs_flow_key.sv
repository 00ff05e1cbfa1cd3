// Canonical key of a packet's five-tuple and its NAT flags, two stages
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

  output logic              key_valid,   // key and dir valid, one cycle
  output flow_key_t         key,
  output logic              dir,
  output logic              nat_key,     // valid a cycle after key_valid
  output logic              nat_side,
  output logic              nat_channel
);

  // Endpoint a is the lower {ip, port}, the source when equal. The parser
  // compares the endpoints as they pass, so only the order and the protocol
  // are registered, and the key is read through the parser's tuple, which
  // holds until the next frame's addresses arrive.
  logic [7:0] proto;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      key_valid <= 1'b0;
      dir       <= 1'b0;
      proto     <= '0;
    end else begin
      key_valid <= tuple_valid;
      if (tuple_valid) begin
        dir   <= order;
        proto <= tuple.proto;
      end
    end

  always_comb begin
    key.ip_a   = dir ? tuple.dst_ip   : tuple.src_ip;
    key.ip_b   = dir ? tuple.src_ip   : tuple.dst_ip;
    key.port_a = dir ? tuple.dst_port : tuple.src_port;
    key.port_b = dir ? tuple.src_port : tuple.dst_port;
    key.proto  = proto;
  end

  // NAT address on either side, ip_a tried first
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
      nat_channel <= nat_a ? key.port_a[0] : key.port_b[0];
    end

endmodule
