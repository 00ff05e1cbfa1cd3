// One policy lane: 128 rules in block RAM, compared with the batch of eight
//
// Each rule is four (72,64) words in four memories read together, so a
// rule a cycle leaves the lane. We compare the words straight from the
// memory outputs with the batch, which the controller holds once for all
// lanes, and only flag an error: the controller repairs an odd word and
// scans again. An even error, or any error while strict is set, cannot be
// trusted, so the rule then matches every packet as a deny.
module hs_policy_lane
  import hs_pkg::*;
  import hs_ecc_pkg::secded72_check;
(
  input  logic                 clk,

  // read of one address; the words reach picked a cycle later, and the
  // flags and the match two cycles later
  input  logic [6:0]           read_address,
  input  logic [3:0]           read_keep,
  input  logic                 strict,

  // write of one word, in the memory a cycle later
  input  logic [3:0]           write_enable,
  input  logic [6:0]           write_address,
  input  logic [71:0]          write_word,

  // batch, steady while its words are compared
  input  logic [7:0][31:0]     packet_src_ip,
  input  logic [7:0][31:0]     packet_dst_ip,
  input  logic [7:0][15:0]     packet_src_port,
  input  logic [7:0][15:0]     packet_dst_port,
  input  logic [7:0][7:0]      packet_proto,
  input  port_t [7:0]          packet_ingress,
  input  logic [7:0]           packet_has_ports,

  // XOR of the kept words
  output logic [71:0]          picked,

  // flags of the rule read two cycles earlier
  output logic                 single_error,     // a word with odd parity, repairable
  output logic [1:0]           single_word,
  output logic                 untrusted,        // forced to a deny match

  // result of the rule read two cycles earlier
  output logic [7:0]           match,
  output logic                 permit,
  output logic                 nat
);

  // rule memories
  logic [3:0][71:0] read_word;

  for (genvar w = 0; w < 4; w++) begin : word
    // A word read while it is written is never used, so we tell synthesis
    // not to build a bypass around the RAM for it. Words not kept read as
    // zero through the memory's output reset, so the controller can OR the
    // lanes together instead of selecting one of 32 words.
    (* no_rw_check *) logic [71:0] memory [128];

    always_ff @(posedge clk) begin
      if (write_enable[w]) memory[write_address] <= write_word;
      if (!read_keep[w]) read_word[w] <= '0;
      else               read_word[w] <= memory[read_address];
    end
  end

  // The four words are XORed, for the upkeep gather and for one shared
  // syndrome. A syndrome is linear, so that of the sum is zero for four
  // clean words and nonzero for a single or double error in one of them.
  // Three word parities, and the parity of the sum for the fourth, tell
  // which words are odd, so two single errors in one bit position of two
  // words, which cancel in the sum, are still found.
  assign picked = read_word[0] ^ read_word[1] ^ read_word[2] ^ read_word[3];

  // flags
  logic [7:0] syndrome;
  logic [3:0] odd;
  logic       any_odd, nonzero, distrust;

  always_comb begin
    syndrome = picked[71:64] ^ secded72_check(picked[63:0]);
    for (int w = 0; w < 3; w++) odd[w] = ^read_word[w];
    odd[3]   = ^syndrome ^ odd[0] ^ odd[1] ^ odd[2];
    any_odd  = |odd;
    nonzero  = syndrome != 8'h00;
    distrust = (nonzero && !any_odd) || (strict && (any_odd || nonzero));
  end

  always_ff @(posedge clk) begin
    single_error <= any_odd && !strict;
    untrusted    <= distrust;
    single_word  <= odd[0] ? 2'd0 : odd[1] ? 2'd1 : odd[2] ? 2'd2 : 2'd3;
  end

  // Word 3, zero in the rule format, holds the two prefix masks, which the
  // controller expands when the rule is written.
  /* verilator lint_off UNUSEDSIGNAL */
  policy_rule_t rule;
  /* verilator lint_on UNUSEDSIGNAL */
  assign rule = {read_word[3][63:0], read_word[2][63:0], read_word[1][63:0], read_word[0][63:0]};

  logic [31:0] src_mask, dst_mask;
  assign src_mask = rule.reserved3[31:0];
  assign dst_mask = rule.reserved3[63:32];

  // comparators, one a packet
  logic [7:0] hit;

  for (genvar p = 0; p < 8; p++) begin : compare
    hs_policy_match rule_match (
      .valid(rule.valid), .ingress_mask(rule.ingress_mask), .proto_any(rule.proto_any), .proto(rule.proto),
      .src_ip(rule.src_ip), .src_mask, .dst_ip(rule.dst_ip), .dst_mask,
      .src_port_lo(rule.src_port_lo), .src_port_hi(rule.src_port_hi),
      .dst_port_lo(rule.dst_port_lo), .dst_port_hi(rule.dst_port_hi),
      .packet_src_ip(packet_src_ip[p]), .packet_dst_ip(packet_dst_ip[p]),
      .packet_src_port(packet_src_port[p]), .packet_dst_port(packet_dst_port[p]),
      .packet_proto(packet_proto[p]), .packet_ingress(packet_ingress[p]),
      .packet_has_ports(packet_has_ports[p]),
      .hit(hit[p])
    );
  end

  always_ff @(posedge clk) begin
    if (distrust) match <= 8'hFF;
    else          match <= hit;
    permit <= rule.permit && !distrust;
    nat    <= rule.nat && !distrust;
  end

endmodule
