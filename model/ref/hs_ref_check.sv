// Checks the reference model against hs_pkg and hs_ecc_pkg, and its DPI entry end to end
module hs_ref_check;
  import hs_pkg::*;
  import hs_ecc_pkg::*;
  import hs_ref_dpi::*;

  import "DPI-C" function void check_beat(input int data, input int address, input int check,
                                          input int decoded, input int status);
  import "DPI-C" function void check_word(input longint data, input int check, input int decoded_ok);
  import "DPI-C" function void check_flow(input bit [255:0] packed_record, input int ingress,
                                          input int state_a, input int state_b, input int nat_port,
                                          input int last_seen, input int scale_a, input int bound,
                                          input int entry, input int window_b, input int seq_edge_b);
  import "DPI-C" function void check_alias(input bit [255:0] packed_record, input int primary_slot,
                                           input int nat_port, input int primary_proto,
                                           input int primary_port_b);
  import "DPI-C" function void check_rule(input bit [255:0] packed_rule, input int src_prefix,
                                          input int dst_prefix, input int proto, input int proto_any,
                                          input int ingress_mask, input int valid, input int permit,
                                          input int nat, input int dst_port_hi);
  import "DPI-C" function void check_descriptor(input bit [314:0] desc, input int ingress, input int seq,
                                                input int ip_a, input int port_b, input int proto,
                                                input int dir, input int channel, input int home,
                                                input int flags, input int window, input int wscale,
                                                input int length, input int tcp_flags, input int epoch,
                                                input int nat_addr0, input int nat_addr1);
  import "DPI-C" function void check_verdict(input bit [66:0] verdict, input int epoch, input int ingress,
                                             input int seq, input int forward, input int reason,
                                             input int nat_op, input int nat_ip, input int nat_port);
  import "DPI-C" function int check_place(input bit [135:0] hash_key, input int ip_a, input int ip_b,
                                          input int port_a, input int port_b, input int proto,
                                          input int nat_addr0, input int nat_addr1);
  import "DPI-C" function void check_known_hash();
  import "DPI-C" function void check_that(input int condition, input string what);
  import "DPI-C" function int check_report();

  localparam bit [135:0] HASH_KEY = 136'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0;
  localparam logic [31:0] NAT_ADDR0 = 32'hc000_0201;
  localparam logic [31:0] NAT_ADDR1 = 32'hc633_6401;

  // descriptor of a packet as a port would send it
  function automatic descriptor_t make_descriptor(logic [1:0] ingress, logic [7:0] seq, logic [31:0] src_ip,
                                                  logic [15:0] src_port, logic [31:0] dst_ip,
                                                  logic [15:0] dst_port, logic [7:0] proto);
    descriptor_t desc;
    int place;
    desc = '0;
    desc.ingress = ingress;
    desc.seq = seq;
    desc.dir = {dst_ip, dst_port} < {src_ip, src_port};
    desc.key.ip_a = desc.dir ? dst_ip : src_ip;
    desc.key.port_a = desc.dir ? dst_port : src_port;
    desc.key.ip_b = desc.dir ? src_ip : dst_ip;
    desc.key.port_b = desc.dir ? src_port : dst_port;
    desc.key.proto = proto;
    place = check_place(HASH_KEY, desc.key.ip_a, desc.key.ip_b, 32'(desc.key.port_a), 32'(desc.key.port_b),
                        32'(proto), NAT_ADDR0, NAT_ADDR1);
    desc.home = place[19:0];
    desc.channel = place[20];
    desc.flags.nat_key = place[21];
    desc.flags.nat_side = place[22];
    desc.flags.inside_port = ingress[0] == 1'b0;
    desc.nat_addr = {NAT_ADDR1, NAT_ADDR0};
    return desc;
  endfunction

  // codes and layouts
  task automatic formats();
    for (int n = 0; n < 20000; n++) begin
      logic [31:0] data;
      logic [22:0] address;
      logic [39:0] beat;
      logic [63:0] word;
      logic [71:0] coded;
      beat_result_t result;
      secded72_result_t word_result;
      int status;
      int position;
      data = $urandom;
      address = 23'($urandom);
      beat = {beat_check(data, address), data};
      case (n % 4)
        0: ;
        1: begin
          position = $urandom % 40;
          beat[position] ^= 1'b1;
        end
        2: begin
          int first, second;
          first = $urandom % 40;
          second = (first + 1 + $urandom % 39) % 40;
          beat[first] ^= 1'b1;
          beat[second] ^= 1'b1;
        end
        default: begin
          position = $urandom % 23;
          address[position] ^= 1'b1;
        end
      endcase
      result = beat_decode(beat, address);
      status = result.address_error ? 3 : result.uncorrectable ? 2 : result.corrected ? 1 : 0;
      check_beat(beat[31:0], 32'(address), 32'(beat[39:32]), result.data, status);

      word = {$urandom, $urandom};
      coded = {secded72_check(word), word};
      position = $urandom % 72;
      coded[position] ^= 1'b1;
      word_result = secded72_decode(coded);
      check_word(word, 32'(secded72_check(word)), 32'(word_result.corrected && word_result.data == word));
    end

    for (int n = 0; n < 2000; n++) begin
      flow_record_t record;
      alias_record_t alias_entry;
      policy_rule_t rule;
      descriptor_t desc;
      verdict_t verdict;
      record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      check_flow(record, 32'(record.ingress), 32'(record.state_a), 32'(record.state_b), 32'(record.nat_port),
                 32'(record.last_seen), 32'(record.scale_a), 32'(record.bound), 32'(record.entry_type),
                 32'(record.window_b), record.seq_edge_b);
      alias_entry = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      check_alias(alias_entry, 32'(alias_entry.primary_slot), 32'(alias_entry.nat_port),
                  32'(alias_entry.primary_proto), 32'(alias_entry.primary_port_b));
      rule = '0;
      rule.src_ip = $urandom;
      rule.dst_ip = $urandom;
      rule.src_port_lo = 16'($urandom);
      rule.src_port_hi = 16'($urandom);
      rule.dst_port_lo = 16'($urandom);
      rule.dst_port_hi = 16'($urandom);
      rule.src_prefix = 6'($urandom);
      rule.dst_prefix = 6'($urandom);
      rule.proto = 8'($urandom);
      rule.proto_any = 1'($urandom);
      rule.ingress_mask = 4'($urandom);
      rule.valid = 1'($urandom);
      rule.permit = 1'($urandom);
      rule.nat = 1'($urandom);
      check_rule(rule, 32'(rule.src_prefix), 32'(rule.dst_prefix), 32'(rule.proto), 32'(rule.proto_any),
                 32'(rule.ingress_mask), 32'(rule.valid), 32'(rule.permit), 32'(rule.nat), 32'(rule.dst_port_hi));
      desc = descriptor_t'(315'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                 $urandom, $urandom}));
      check_descriptor(desc, 32'(desc.ingress), 32'(desc.seq), desc.key.ip_a, 32'(desc.key.port_b),
                       32'(desc.key.proto), 32'(desc.dir), 32'(desc.channel), 32'(desc.home), 32'(desc.flags),
                       32'(desc.tcp_window), 32'(desc.tcp_wscale), 32'(desc.l4_length), 32'(desc.tcp_flags),
                       32'(desc.epoch), desc.nat_addr[0], desc.nat_addr[1]);
      verdict = verdict_t'(67'({$urandom, $urandom, $urandom}));
      check_verdict(verdict, 32'(verdict.epoch), 32'(verdict.ingress), 32'(verdict.seq), 32'(verdict.forward),
                    32'(verdict.reason), 32'(verdict.nat_op), verdict.nat_ip, 32'(verdict.nat_port));
    end
  endtask

  // a translated UDP flow through the DPI entry
  task automatic translated_flow();
    policy_rule_t rule;
    descriptor_t desc;
    verdict_t verdict;
    bit [66:0] verdict_bits;
    bit [255:0] record_bits;
    flow_record_t record;
    int slot;
    logic [15:0] nat_port;

    hs_ref_init();
    hs_ref_set_hash_key(HASH_KEY);
    hs_ref_set_nat_addr(0, NAT_ADDR0);
    hs_ref_set_nat_addr(1, NAT_ADDR1);
    hs_ref_set_pair_inside(0);
    hs_ref_set_recent_records(0);
    rule = '0;
    rule.valid = 1'b1;
    rule.permit = 1'b1;
    rule.nat = 1'b1;
    rule.proto_any = 1'b1;
    rule.ingress_mask = 4'b0001;
    rule.src_port_hi = 16'hffff;
    rule.dst_port_hi = 16'hffff;
    hs_ref_set_rule(3, rule);

    // first packet out of the inside port
    desc = make_descriptor(2'd0, 8'd7, 32'h0a00_0007, 16'd5000, 32'hcb00_7109, 16'd53, PROTO_UDP);
    desc.epoch = 2'd2;
    hs_ref_process(desc, 6, 0, 0, 0, verdict_bits);
    verdict = verdict_t'(verdict_bits);
    check_that(32'(hs_ref_last_descriptor_mismatch() == 0), "descriptor agrees with the model");
    check_that(32'(verdict.forward && verdict.reason == REASON_FORWARD), "first packet forwarded");
    check_that(32'(verdict.nat_op == NAT_REWRITE_SRC && verdict.nat_ip == NAT_ADDR0), "source rewritten");
    check_that(32'(verdict.nat_port[0] == desc.channel && verdict.nat_port >= 16'd1024), "NAT port parity");
    check_that(32'(verdict.epoch == 2'd2 && verdict.seq == 8'd7 && verdict.ingress == 2'd0), "verdict echoes");
    check_that(32'(hs_ref_last_path() == 3), "first packet inserted");
    check_that(hs_ref_last_record(record_bits), "record returned");
    record = flow_record_t'(record_bits);
    check_that(32'(record.entry_type == ENTRY_FLOW && record.nat && record.last_seen == 16'd6), "record fields");
    slot = hs_ref_last_slot();
    nat_port = verdict.nat_port;

    // reply to the NAT address
    desc = make_descriptor(2'd1, 8'd1, 32'hcb00_7109, 16'd53, NAT_ADDR0, nat_port, PROTO_UDP);
    hs_ref_process(desc, 7, 0, 0, 0, verdict_bits);
    verdict = verdict_t'(verdict_bits);
    check_that(32'(hs_ref_last_descriptor_mismatch() == 0), "reply descriptor agrees");
    check_that(32'(verdict.forward && verdict.nat_op == NAT_REWRITE_DST), "reply translated");
    check_that(32'(verdict.nat_ip == 32'h0a00_0007 && verdict.nat_port == 16'd5000), "reply goes to the inside host");
    check_that(32'(hs_ref_last_path() == 2 && hs_ref_last_slot() == slot), "reply reached the primary");

    // a wrong inside flag, NAT address or home is reported
    desc.flags.inside_port = 1'b1;
    hs_ref_process(desc, 7, 0, 0, 0, verdict_bits);
    check_that(32'(hs_ref_last_descriptor_mismatch() == 1), "wrong inside flag reported");
    desc.flags.inside_port = 1'b0;
    desc.nat_addr[0] = NAT_ADDR1;
    hs_ref_process(desc, 7, 0, 0, 0, verdict_bits);
    check_that(32'(hs_ref_last_descriptor_mismatch() == 1), "wrong NAT address of the own pair reported");
    desc.nat_addr[0] = NAT_ADDR0;
    desc.nat_addr[1] = NAT_ADDR0;
    hs_ref_process(desc, 7, 0, 0, 0, verdict_bits);
    check_that(32'(hs_ref_last_descriptor_mismatch() == 1), "wrong NAT address of the other pair reported");
    desc.nat_addr[1] = NAT_ADDR1;
    desc.home = desc.home ^ 20'd1;
    hs_ref_process(desc, 7, 0, 0, 0, verdict_bits);
    check_that(32'(hs_ref_last_descriptor_mismatch() == 1), "wrong home reported");

    // single error corrected, double error fails closed
    hs_ref_flip_bit(int'(desc.channel), slot, 5, 3);
    desc.home = desc.home ^ 20'd1;
    hs_ref_process(desc, 7, 0, 0, 0, verdict_bits);
    verdict = verdict_t'(verdict_bits);
    check_that(32'(verdict.forward && hs_ref_last_corrected() == 1), "single error corrected");
    check_that(32'(hs_ref_channel_counter(int'(desc.channel), 2) == 1), "corrected beat counted");
    hs_ref_flip_bit(int'(desc.channel), slot, 2, 3);
    hs_ref_flip_bit(int'(desc.channel), slot, 2, 35);
    hs_ref_process(desc, 7, 0, 0, 0, verdict_bits);
    verdict = verdict_t'(verdict_bits);
    check_that(32'(!verdict.forward && verdict.reason == REASON_ECC), "double error dropped");
    check_that(hs_ref_alarm(), "alarm raised");
    check_that(32'(hs_ref_read_slot(int'(desc.channel), slot, record_bits) == 0), "slot rewritten clean");
    record = flow_record_t'(record_bits);
    check_that(32'(record.entry_type == ENTRY_EMPTY && record.bound == 4'd15), "slot invalidated with bound 15");
    check_that(32'(hs_ref_port_counter(1, 3 + int'(REASON_ECC)) == 1), "ECC drop counted");
  endtask

  initial begin
    check_known_hash();
    formats();
    translated_flow();
    if (check_report() != 0) $fatal(1, "reference model check failed");
    $finish;
  end

endmodule
