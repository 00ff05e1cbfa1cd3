// One rule against one packet, on four carry chains
//
// Each chain begins with a range end, a 16-bit compare with one bit a
// half-cell. Its carry then runs through the address prefix compare, one
// bit a half, and survives only where every bit is masked off or equal. A
// packet without ports passes its range compares, because the port is
// taken as all ones against the low end and as zero against the high end.
// Each chain holds two such parts. The source chain's results are ANDed
// into the second part of the destination chain, so the match is the AND
// of the two parts of the destination chain.
module hs_policy_match
  import hs_pkg::*;
(
  // rule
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

  // packet
  input  logic [31:0] packet_src_ip,
  input  logic [31:0] packet_dst_ip,
  input  logic [15:0] packet_src_port,
  input  logic [15:0] packet_dst_port,
  input  logic [7:0]  packet_proto,
  input  port_t       packet_ingress,
  input  logic        packet_has_ports,

  output logic        hit
);

  // half tables, indexed by {D, C, B, A}
  localparam int LOW    = 0;  // A low end, B port, C has ports, D tied high
  localparam int HIGH   = 1;  // A high end, B port, C has ports, D tied high
  localparam int PREFIX = 2;  // A mask, B rule bit, C packet bit, D term to AND in
  localparam int PROTO  = 3;  // A any, B C D equal pairs
  localparam int LAST   = 4;  // A any, B equal pair, C D ingress halves
  localparam int SPLIT  = 5;  // D tied high; sum is the carry in, carry out is 1
  localparam int OUT    = 6;  // sum is the carry in

  function automatic logic [15:0] half_table(int kind);
    logic [15:0] table_bits;
    for (int i = 0; i < 16; i++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(i);
      case (kind)
        // with D high the entry is the propagate term, at C = D = 0 the generate term
        LOW:     table_bits[i] = d ? ((b || !c) == a) : (!c && !a);
        HIGH:    table_bits[i] = d ? (a == (b && c)) : (!c && a);
        PREFIX:  table_bits[i] = d && (!a || b == c);
        PROTO:   table_bits[i] = a || (b && c && d);
        LAST:    table_bits[i] = (a || b) && (c || d);
        SPLIT:   table_bits[i] = !d && !c;
        default: table_bits[i] = 1'b0;
      endcase
    end
    return table_bits;
  endfunction

  localparam logic [15:0] T_LOW    = half_table(LOW);
  localparam logic [15:0] T_HIGH   = half_table(HIGH);
  localparam logic [15:0] T_PREFIX = half_table(PREFIX);
  localparam logic [15:0] T_PROTO  = half_table(PROTO);
  localparam logic [15:0] T_LAST   = half_table(LAST);
  localparam logic [15:0] T_SPLIT  = half_table(SPLIT);
  localparam logic [15:0] T_OUT    = half_table(OUT);

  // Two chains of two parts each. A split half ends the first part and,
  // generating a carry of 1, begins the second, so no cell is spent on
  // bringing a carry in or out between them.
  localparam logic [65:0][15:0] TABLE_AB = {T_OUT, {17{T_PREFIX}}, {16{T_HIGH}},
                                            T_SPLIT, {15{T_PREFIX}}, {16{T_LOW}}};
  localparam logic [67:0][15:0] TABLE_CD = {T_OUT, T_LAST, T_PROTO, {17{T_PREFIX}}, {16{T_HIGH}},
                                            T_SPLIT, {15{T_PREFIX}}, {16{T_LOW}}};

  // protocol pairs and ingress halves
  logic [3:0] proto_equal;
  logic       ingress_low, ingress_high;

  always_comb begin
    for (int k = 0; k < 4; k++) proto_equal[k] = packet_proto[2*k +: 2] == proto[2*k +: 2];
    ingress_low  = !packet_ingress[1] && ingress_mask[{1'b0, packet_ingress[0]}];
    ingress_high = packet_ingress[1] && ingress_mask[{1'b1, packet_ingress[0]}];
  end

  // source port and address in one chain, destination in the other
  // only the results of the parts are used
  logic [65:0][3:0] inputs_ab;
  logic [67:0][3:0] inputs_cd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [65:0]      sum_ab;
  logic [67:0]      sum_cd;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      inputs_ab[i]      = {1'b1, packet_has_ports, packet_src_port[i], src_port_lo[i]};
      inputs_ab[32 + i] = {1'b1, packet_has_ports, packet_src_port[i], src_port_hi[i]};
      inputs_cd[i]      = {1'b1, packet_has_ports, packet_dst_port[i], dst_port_lo[i]};
      inputs_cd[32 + i] = {1'b1, packet_has_ports, packet_dst_port[i], dst_port_hi[i]};
    end
    for (int i = 0; i < 15; i++) begin
      inputs_ab[16 + i] = {1'b1, packet_src_ip[i], src_ip[i], src_mask[i]};
      inputs_cd[16 + i] = {1'b1, packet_dst_ip[i], dst_ip[i], dst_mask[i]};
    end
    for (int i = 15; i < 32; i++) begin
      inputs_ab[33 + i] = {1'b1, packet_src_ip[i], src_ip[i], src_mask[i]};
      inputs_cd[33 + i] = {1'b1, packet_dst_ip[i], dst_ip[i], dst_mask[i]};
    end
    inputs_ab[31] = 4'b1000;
    inputs_cd[31] = 4'b1000;
    // the source results enter near the end of the destination chain, to keep the path short
    inputs_cd[63][3] = sum_ab[31];
    inputs_cd[64][3] = sum_ab[65];
    inputs_cd[48][3] = valid;
    inputs_cd[65] = {proto_equal[2], proto_equal[1], proto_equal[0], proto_any};
    inputs_cd[66] = {ingress_high, ingress_low, proto_equal[3], proto_any};
    inputs_ab[65] = '0;
    inputs_cd[67] = '0;
  end

  hs_policy_chain #(.HALVES(66), .TABLE(TABLE_AB)) chain_ab (.carry_in(1'b1), .inputs(inputs_ab), .sum(sum_ab));
  hs_policy_chain #(.HALVES(68), .TABLE(TABLE_CD)) chain_cd (.carry_in(1'b1), .inputs(inputs_cd), .sum(sum_cd));

  assign hit = sum_cd[31] && sum_cd[67];

endmodule
