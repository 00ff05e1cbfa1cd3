// Match rule of one rule against one packet, written plainly, for the equivalence check of hs_policy_match
module hs_policy_match_ref
  import hs_pkg::*;
(
  input  logic        valid,
  input  logic [3:0]  ingress_mask,
  input  logic        proto_any,
  input  logic [7:0]  proto,
  input  logic [31:0] src_ip,
  input  logic [31:0] src_mask,
  input  logic [31:0] dst_ip,
  input  logic [31:0] dst_mask,
  input  logic [15:0] src_port_lo,
  input  logic [15:0] src_port_hi,
  input  logic [15:0] dst_port_lo,
  input  logic [15:0] dst_port_hi,
  input  logic [31:0] packet_src_ip,
  input  logic [31:0] packet_dst_ip,
  input  logic [15:0] packet_src_port,
  input  logic [15:0] packet_dst_port,
  input  logic [7:0]  packet_proto,
  input  port_t       packet_ingress,
  input  logic        packet_has_ports,
  output logic        hit
);

  logic ports_ok;

  assign ports_ok = !packet_has_ports
                 || (packet_src_port >= src_port_lo && packet_src_port <= src_port_hi
                  && packet_dst_port >= dst_port_lo && packet_dst_port <= dst_port_hi);

  assign hit = valid && ingress_mask[packet_ingress] && (proto_any || proto == packet_proto)
            && ((packet_src_ip ^ src_ip) & src_mask) == '0
            && ((packet_dst_ip ^ dst_ip) & dst_mask) == '0
            && ports_ok;

endmodule
