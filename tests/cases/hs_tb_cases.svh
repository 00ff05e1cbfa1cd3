// Test cases of the top-level testbench, one task each, picked by +case=NAME

  localparam mac_t ROUTER_MAC = 48'h02_40_00_00_00_01;
  int frames_each = 200;

  // ---------------------------------------------------------------- helpers

  // next hop of a frame sent into port p: the far side's router, or the NAT address owner
  function automatic mac_t next_hop(int port, ip_t destination);
    if (destination == nat_addr[port / 2]) return port_mac[port];
    return ROUTER_MAC;
  endfunction

  // A whole TCP connection, each segment sent once the previous one has come out
  task automatic tcp_session(int client_port, ip_t client, int client_l4, int server_port, ip_t server,
                             int server_l4, bit translated, int rounds = 2);
    logic [31:0] client_seq;
    logic [31:0] server_seq;
    ip_t seen;
    int seen_l4;
    int id;
    client_seq = 32'h1000_0000 + 32'(client_l4) * 32'd7919;
    server_seq = 32'h7000_0000 + 32'(server_l4) * 32'd104729;
    seen = client;
    seen_l4 = client_l4;

    id = next_frame_id;
    exchange(client_port, tcp_frame(client_port, next_hop(client_port, server), client, server,
                                    16'(client_l4), 16'(server_l4), client_seq, 0, FLAG_SYN, 0, 16'd8192, 7),
             "SYN");
    if (translated) begin
      if (!nat_port_of.exists(id)) begin
        fail(case_name, "translated SYN got no NAT port");
        return;
      end
      seen = nat_addr[client_port / 2];
      seen_l4 = nat_port_of[id];
    end
    client_seq++;
    exchange(server_port, tcp_frame(server_port, next_hop(server_port, seen), server, seen, 16'(server_l4),
                                    16'(seen_l4), server_seq, client_seq, FLAG_SYN | FLAG_ACK, 0, 16'd16384, 6),
             "SYN-ACK");
    server_seq++;
    exchange(client_port, tcp_frame(client_port, next_hop(client_port, server), client, server,
                                    16'(client_l4), 16'(server_l4), client_seq, server_seq, FLAG_ACK, 0, 16'd8192),
             "ACK");

    // data both ways
    for (int round = 0; round < rounds; round++) begin
      int length;
      length = 100 + 200 * round;
      exchange(client_port, tcp_frame(client_port, next_hop(client_port, server), client, server,
                                      16'(client_l4), 16'(server_l4), client_seq, server_seq,
                                      FLAG_PSH | FLAG_ACK, length, 16'd8192), "data out");
      client_seq += 32'(length);
      length = 300 + 500 * round;
      exchange(server_port, tcp_frame(server_port, next_hop(server_port, seen), server, seen, 16'(server_l4),
                                      16'(seen_l4), server_seq, client_seq, FLAG_PSH | FLAG_ACK, length,
                                      16'd16384), "data back");
      server_seq += 32'(length);
    end

    // close from the client
    exchange(client_port, tcp_frame(client_port, next_hop(client_port, server), client, server,
                                    16'(client_l4), 16'(server_l4), client_seq, server_seq,
                                    FLAG_FIN | FLAG_ACK, 0, 16'd8192), "FIN");
    client_seq++;
    exchange(server_port, tcp_frame(server_port, next_hop(server_port, seen), server, seen, 16'(server_l4),
                                    16'(seen_l4), server_seq, client_seq, FLAG_FIN | FLAG_ACK, 0, 16'd16384),
             "FIN back");
    server_seq++;
    exchange(client_port, tcp_frame(client_port, next_hop(client_port, server), client, server,
                                    16'(client_l4), 16'(server_l4), client_seq, server_seq, FLAG_ACK, 0,
                                    16'd8192), "last ACK");
  endtask

  task automatic udp_exchange(int port_one, ip_t one, int one_l4, int port_two, ip_t two, int two_l4,
                              bit translated, int rounds = 3);
    ip_t seen;
    int seen_l4;
    int id;
    seen = one;
    seen_l4 = one_l4;
    for (int round = 0; round < rounds; round++) begin
      id = next_frame_id;
      exchange(port_one, udp_frame(port_one, next_hop(port_one, two), one, two, 16'(one_l4), 16'(two_l4),
                                   18 + 40 * round), "udp out");
      if (translated && round == 0) begin
        if (!nat_port_of.exists(id)) begin
          fail(case_name, "translated UDP got no NAT port");
          return;
        end
        seen = nat_addr[port_one / 2];
        seen_l4 = nat_port_of[id];
      end
      exchange(port_two, udp_frame(port_two, next_hop(port_two, seen), two, seen, 16'(two_l4), 16'(seen_l4),
                                   18 + 60 * round), "udp back");
    end
  endtask

  task automatic icmp_exchange(int port_one, ip_t one, int port_two, ip_t two, logic [15:0] identifier,
                               bit translated, int rounds = 2);
    ip_t seen;
    logic [15:0] seen_identifier;
    int id;
    seen = one;
    seen_identifier = identifier;
    for (int round = 0; round < rounds; round++) begin
      id = next_frame_id;
      exchange(port_one, icmp_frame(port_one, next_hop(port_one, two), one, two, 0, identifier, 16'(round)),
               "echo request");
      if (translated && round == 0) begin
        if (!nat_port_of.exists(id)) begin
          fail(case_name, "translated echo request got no NAT identifier");
          return;
        end
        seen = nat_addr[port_one / 2];
        seen_identifier = 16'(nat_port_of[id]);
      end
      exchange(port_two, icmp_frame(port_two, next_hop(port_two, seen), two, seen, 1, seen_identifier,
                                    16'(round)), "echo reply");
    end
  endtask

  // Inside source port (and low address byte) whose flow to the given server lands where asked.
  // Toeplitz is linear, so each candidate costs a few XORs of per-bit contributions. The result
  // is host * 65536 + port, host 0 meaning the client address as given.
  function automatic int find_source(ip_t client, ip_t server, int server_l4, logic [7:0] proto,
                                     logic [31:0] mask, logic [31:0] value, int start = 1024,
                                     bit vary_host = 0, int avoid_port = -1);
    placement_t base;
    logic [31:0] port_part[16];
    logic [31:0] host_part[8];
    logic [31:0] host_hash;
    base = place(hash_key, nat_addr, {client[31:8], 8'd0}, server, 16'd0, 16'(server_l4), proto);
    if (base.dir) fail(case_name, "client must be endpoint a for the key search");
    for (int b = 0; b < 16; b++) begin
      key_t key;
      key = '0;
      key.port_a = 16'(1) << b;
      port_part[b] = toeplitz(hash_key, key);
    end
    for (int b = 0; b < 8; b++) begin
      key_t key;
      key = '0;
      key.ip_a = 32'(1) << b;
      host_part[b] = toeplitz(hash_key, key);
    end
    for (int host = vary_host ? 1 : int'(client[7:0]); host < (vary_host ? 255 : int'(client[7:0]) + 1); host++) begin
      host_hash = base.hash;
      for (int b = 0; b < 8; b++) if (host[b]) host_hash ^= host_part[b];
      for (int port = start; port < 65536; port++) begin
        logic [31:0] port_hash;
        port_hash = host_hash;
        for (int b = 0; b < 16; b++) if (port[b]) port_hash ^= port_part[b];
        if (host == int'(client[7:0]) && port == avoid_port) continue;
        if ((port_hash & mask) == value) return vary_host ? (host << 16) | port : port;
      end
    end
    return -1;
  endfunction

  function automatic int find_source_port(ip_t client, ip_t server, int server_l4, logic [7:0] proto,
                                          logic [31:0] mask, logic [31:0] value, int start = 1024);
    return find_source(client, server, server_l4, proto, mask, value, start, 0);
  endfunction

  // ---------------------------------------------------------------- cases

  task automatic case_tcp_lifecycle();
    tcp_session(0, plain_ip(0, 5), 40000, 1, outside_ip(0, 10), 80, 0, 2);
    tcp_session(3, outside_ip(1, 44), 50123, 2, server_ip(1, 8), 80, 0, 1);
  endtask

  task automatic case_udp_icmp_flows();
    udp_exchange(0, plain_ip(0, 6), 41000, 1, outside_ip(0, 11), 9999, 0);
    udp_exchange(3, outside_ip(1, 12), 6000, 2, server_ip(1, 9), 5050, 0);
    icmp_exchange(0, plain_ip(0, 7), 1, outside_ip(0, 13), 16'h4242, 0);
    icmp_exchange(3, outside_ip(1, 14), 2, server_ip(1, 10), 16'h0777, 0);
  endtask

  task automatic case_nat_both_directions();
    tcp_session(0, inside_ip(0, 7), 33000, 1, outside_ip(0, 20), 443, 1, 2);
    udp_exchange(2, inside_ip(1, 9), 34000, 3, outside_ip(1, 30), 53, 1);
    icmp_exchange(0, inside_ip(0, 8), 1, outside_ip(0, 21), 16'h1111, 1);
    udp_exchange(0, inside_ip(0, 10), 34001, 1, outside_ip(0, 30), 53, 1, 2);
  endtask

  task automatic case_policy_first_packets();
    ip_t server;
    server = server_ip(0, 3);

    // permit by rule 3, deny by rule 0, then no rule at all
    exchange(1, tcp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41000, 16'd80, 32'h100, 0, FLAG_SYN), "permit");
    exchange(1, tcp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41001, 16'd23, 32'h200, 0, FLAG_SYN), "deny rule");
    exchange(0, tcp_frame(0, ROUTER_MAC, plain_ip(0, 4), outside_ip(0, 41), 16'd41002, 16'd23, 32'h300, 0, FLAG_SYN),
             "deny before permit");
    exchange(1, tcp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41003, 16'd443, 32'h400, 0, FLAG_SYN),
             "default deny");
    exchange(1, udp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41004, 16'd6000), "udp out of range");
    exchange(1, udp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41005, 16'd5100), "udp range end");
    exchange(1, icmp_frame(1, ROUTER_MAC, outside_ip(0, 40), plain_ip(0, 4), 0, 16'h99, 1), "icmp no rule");

    // an inside prefix arriving on the outside port matches no ingress mask
    exchange(1, udp_frame(1, ROUTER_MAC, plain_ip(0, 50), outside_ip(0, 42), 16'd41006, 16'd53), "wrong side");

    // TCP that is not a SYN starts nothing
    exchange(1, tcp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41007, 16'd80, 32'h500, 32'h1, FLAG_ACK),
             "no flow");
    exchange(1, tcp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41008, 16'd80, 32'h600, 32'h1,
                          FLAG_SYN | FLAG_ACK), "syn-ack without flow");

    // a denied flow stays denied, a permitted one carries on
    exchange(1, tcp_frame(1, ROUTER_MAC, outside_ip(0, 40), server, 16'd41003, 16'd443, 32'h400, 0, FLAG_SYN),
             "denied again");
    exchange(0, tcp_frame(0, ROUTER_MAC, server, outside_ip(0, 40), 16'd80, 16'd41000, 32'h9000, 32'h101,
                          FLAG_SYN | FLAG_ACK), "permitted answer");

    // the same first packets back to back from all four ports
    for (int i = 0; i < 8; i++) begin
      send(1, tcp_frame(1, ROUTER_MAC, outside_ip(0, 60 + i), server, 16'(42000 + i), 16'(i % 2 ? 80 : 8080),
                        32'h1000 * i, 0, FLAG_SYN), "burst");
      send(3, udp_frame(3, ROUTER_MAC, outside_ip(1, 60 + i), server_ip(1, 3), 16'(42000 + i), 16'(5000 + 60 * i)),
           "burst");
      send(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 60 + i), outside_ip(0, 3), 16'(42000 + i), 16'd53), "burst");
      send(2, icmp_frame(2, ROUTER_MAC, inside_ip(1, 60 + i), outside_ip(1, 3), 0, 16'(i), 16'd1), "burst");
    end
  endtask

  // Client data at line rate one way and the server's acknowledgements at line rate the other way,
  // each acknowledging what has come out of the gateway so far.
  task automatic case_line_rate_one_flow();
    ip_t client;
    ip_t server;
    logic [31:0] client_seq;
    logic [31:0] server_seq;
    client = plain_ip(0, 20);
    server = outside_ip(0, 77);
    void'($value$plusargs("frames=%d", frames_each));
    client_seq = 32'hfff0_0000;
    server_seq = 32'h0000_1000;
    exchange(0, tcp_frame(0, ROUTER_MAC, client, server, 16'd45000, 16'd80, client_seq, 0, FLAG_SYN, 0,
                          16'hffff, 7), "SYN");
    client_seq++;
    exchange(1, tcp_frame(1, ROUTER_MAC, server, client, 16'd80, 16'd45000, server_seq, client_seq,
                          FLAG_SYN | FLAG_ACK, 0, 16'hffff, 7), "SYN-ACK");
    server_seq++;
    delivered_end[1] = client_seq;
    fork
      for (int i = 0; i < frames_each; i++) begin
        send_paced(0, tcp_frame(0, ROUTER_MAC, client, server, 16'd45000, 16'd80, client_seq, server_seq,
                                FLAG_ACK | FLAG_PSH, 6, 16'hffff), "data");
        client_seq += 32'd6;
      end
      for (int i = 0; i < frames_each; i++)
        send_paced(1, tcp_frame(1, ROUTER_MAC, server, client, 16'd80, 16'd45000, server_seq, delivered_end[1],
                                FLAG_ACK, 0, 16'hffff), "ack");
    join
  endtask

  // A second flow whose home slot is the first one's, and a third in the same row
  task automatic case_two_flows_one_row();
    ip_t client;
    ip_t server;
    placement_t first;
    int same_home;
    int same_row;
    ip_t other;
    client = plain_ip(0, 30);
    server = outside_ip(0, 90);
    first = place(hash_key, nat_addr, client, server, 16'd46000, 16'd53, 8'd17);
    same_home = find_source(client, server, 53, 8'd17, 32'h800f_ffff, {first.hash[31], 11'd0, first.home}, 1024, 1,
                            46000);
    same_row = find_source_port(client, server, 53, 8'd17, 32'h800f_ffc0,
                                {first.hash[31], 11'd0, first.home[19:6], 6'd0}, 46001);
    if (same_home < 0 || same_row < 0) begin
      fail(case_name, "no source port found for the shared row");
      return;
    end
    other = {client[31:8], 8'(same_home >> 16)};
    $display("%t flows %s:46000, %s:%0d (same home %05x) and %s:%0d (same row)", $realtime, ip_text(client),
             ip_text(other), same_home & 16'hffff, first.home, ip_text(client), same_row);
    for (int round = 0; round < 3; round++) begin
      send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd46000, 16'd53), "first");
      send(0, udp_frame(0, ROUTER_MAC, other, server, 16'(same_home), 16'd53), "same home");
      send(0, udp_frame(0, ROUTER_MAC, client, server, 16'(same_row), 16'd53), "same row");
      send(1, udp_frame(1, ROUTER_MAC, server, other, 16'd53, 16'(same_home), 30), "same home back");
      send(1, udp_frame(1, ROUTER_MAC, server, client, 16'd53, 16'd46000, 30), "first back");
      drain(5.0);
    end
  endtask

  // Two translated first packets whose primary and alias rows cross
  task automatic case_crossed_nat_rows();
    ip_t client_a;
    ip_t client_b;
    ip_t server_a;
    ip_t server_b;
    placement_t primary_a;
    placement_t alias_a;
    placement_t alias_b;
    int port_a;
    int port_b;
    int server_l4_b;
    int id_a;
    int id_b;
    client_a = inside_ip(0, 40);
    client_b = inside_ip(1, 41);
    server_a = outside_ip(0, 100);
    server_b = outside_ip(1, 101);

    // A takes NAT port 1024 of channel 0 and B the next one, 1026
    port_a = find_source_port(client_a, server_a, 53, 8'd17, 32'h8000_0000, 32'h0, 47000);
    primary_a = place(hash_key, nat_addr, client_a, server_a, 16'(port_a), 16'd53, 8'd17);
    alias_a = place(hash_key, nat_addr, server_a, nat_addr[0], 16'd53, 16'd1024, 8'd17);

    // B's alias lands in A's primary row, and B's primary in A's alias row
    server_l4_b = -1;
    for (int l4 = 1000; l4 < 65536 && server_l4_b < 0; l4++) begin
      alias_b = place(hash_key, nat_addr, server_b, nat_addr[1], 16'(l4), 16'd1026, 8'd17);
      if (alias_b.home[19:6] == primary_a.home[19:6]) server_l4_b = l4;
    end
    port_b = find_source_port(client_b, server_b, server_l4_b, 8'd17, 32'h800f_ffc0,
                              {1'b0, 11'd0, alias_a.home[19:6], 6'd0}, 47000);
    if (port_a < 0 || server_l4_b < 0 || port_b < 0) begin
      fail(case_name, "no keys found for crossed rows");
      return;
    end
    $display("%t A %s:%0d primary row %04x alias row %04x, B %s:%0d to port %0d", $realtime,
             ip_text(client_a), port_a, primary_a.home[19:6], alias_a.home[19:6], ip_text(client_b), port_b,
             server_l4_b);

    id_a = next_frame_id;
    send(0, udp_frame(0, ROUTER_MAC, client_a, server_a, 16'(port_a), 16'd53), "A first");
    #(150);
    id_b = next_frame_id;
    send(2, udp_frame(2, ROUTER_MAC, client_b, server_b, 16'(port_b), 16'(server_l4_b)), "B first");
    wait_frame(id_a);
    wait_frame(id_b);
    if (!nat_port_of.exists(id_a) || !nat_port_of.exists(id_b) || nat_port_of[id_a] != 1024 ||
        nat_port_of[id_b] != 1026)
      fail(case_name, "first packets did not take NAT ports 1024 and 1026 in order, so the rows did not cross");

    // replies through both aliases
    exchange(1, udp_frame(1, port_mac[1], server_a, nat_addr[0], 16'd53, 16'd1024), "A reply");
    exchange(3, udp_frame(3, port_mac[3], server_b, nat_addr[1], 16'(server_l4_b), 16'd1026), "B reply");
  endtask

  task automatic case_bad_frames();
    bytes_t frame;
    ip_t client;
    ip_t server;
    client = plain_ip(0, 33);
    server = outside_ip(0, 55);
    exchange(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53), "good");

    // FCS, runt and oversize, each between good frames
    frame = udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53);
    frame[30] ^= 8'h10;
    send(0, frame, "bad FCS");
    send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53), "good");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_IPV4,
                           ipv4_packet(client, server, 8'd17, udp_datagram(client, server, 16'd48000, 16'd53,
                                                                          pattern(4, 1))), -1, 0);
    send(0, frame, "runt");
    send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53, 1472), "largest");
    send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53, 1473), "oversize");
    send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53, 1472, 12), "largest tagged");
    send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53, 1473, 12), "oversize tagged");

    // malformed and unsupported IPv4
    frame = udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53);
    frame[24] ^= 8'h01;
    frame = frame[0:$-4];
    append_fcs(frame);
    send(0, frame, "header checksum");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_IPV4,
                           ipv4_packet(client, server, 8'd17, udp_datagram(client, server, 16'd48000, 16'd53,
                                                                          pattern(18, 2)), 16'h77, 16'h2000));
    send(0, frame, "first fragment");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_IPV4,
                           ipv4_packet(client, server, 8'd17, pattern(26, 3), 16'h77, 16'h0003));
    send(0, frame, "later fragment");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_IPV4,
                           ipv4_packet(client, server, 8'd47, pattern(30, 4)));
    send(0, frame, "GRE");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_IPV4,
                           ipv4_packet(client, server, 8'd1, icmp_other(8'd3, 8'd1, pattern(28, 5))));
    send(0, frame, "ICMP unreachable");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), 16'h86dd, pattern(60, 6));
    send(0, frame, "IPv6");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_VLAN,
                           {8'h00, 8'h05, 8'h08, 8'h00, ipv4_packet(client, server, 8'd17,
                                                                  udp_datagram(client, server, 16'd48000,
                                                                               16'd53, pattern(18, 7)))}, 9);
    send(0, frame, "two tags");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_IPV4,
                           ipv4_packet(client, server, 8'd17, udp_datagram(client, server, 16'd48000, 16'd53,
                                                                          pattern(18, 8)), 16'h1, 16'h4000, 1));
    send(0, frame, "with options");
    frame = udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53, 100);
    put16(frame, 16, 16'd200);
    put16(frame, 24, 16'd0);
    put16(frame, 24, fold(sum16(frame, 14, 20, 32'd0)));
    frame = frame[0:$-4];
    append_fcs(frame);
    send(0, frame, "length past frame");
    frame = ethernet_frame(ROUTER_MAC, host_mac(0, 33), ETHERTYPE_IPV4,
                           ipv4_packet(client, server, 8'd6, pattern(12, 9)));
    send(0, frame, "TCP header cut");
    send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53, 18, 5), "good tagged");
    send(0, udp_frame(0, ROUTER_MAC, client, server, 16'd48000, 16'd53), "good");
  endtask

  // Three ingress ports into one egress port, short enough that no frame ages out
  task automatic case_egress_stall();
    reg_write(REG_EGRESS_MAP, 32'hbf);
    egress_map = 8'hbf;
    udp_exchange(0, plain_ip(0, 70), 49000, 1, outside_ip(0, 70), 53, 0, 1);
    reg_write(REG_EGRESS_MAP, 32'hff);
    egress_map = 8'hff;
    for (int i = 0; i < 12; i++) begin
      send(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 70), outside_ip(0, 70), 16'd49000, 16'd53, 18 + i), "to 3");
      send(1, udp_frame(1, ROUTER_MAC, outside_ip(0, 70), plain_ip(0, 70), 16'd53, 16'd49000, 18 + i), "to 3");
      send(2, udp_frame(2, ROUTER_MAC, plain_ip(1, 70), outside_ip(1, 70), 16'd49001, 16'd53, 18 + i), "to 3");
    end
    drain();
    for (int p = 0; p < 4; p++)
      if (age_missing[p] != 0) fail(case_name, $sformatf("port %0d lost %0d frames in a short stall", p, age_missing[p]));
  endtask

  // Overload one egress port until frames pass the 40 us age limit
  task automatic case_age_drop();
    int lost;
    udp_exchange(0, plain_ip(0, 71), 49100, 1, outside_ip(0, 71), 53, 0, 1);
    udp_exchange(2, plain_ip(1, 71), 49101, 3, outside_ip(1, 71), 53, 0, 1);
    reg_write(REG_EGRESS_MAP, 32'hff);
    egress_map = 8'hff;
    for (int i = 0; i < 60; i++) begin
      send(0, udp_frame_with(0, plain_ip(0, 71), outside_ip(0, 71), 16'd49100, 16'd53, 200), "to 3");
      send(1, udp_frame_with(1, outside_ip(0, 71), plain_ip(0, 71), 16'd53, 16'd49100, 200), "to 3");
      send(2, udp_frame_with(2, plain_ip(1, 71), outside_ip(1, 71), 16'd49101, 16'd53, 200), "to 3");
    end
    wait (to_dut[0].size() == 0 && to_dut[1].size() == 0 && to_dut[2].size() == 0);
    do #(5000); while ($realtime - last_egress < 60_000.0);
    settle_aged($realtime);
    drain();
    lost = age_missing[0] + age_missing[1] + age_missing[2];
    $display("%t %0d frames dropped for age", $realtime, lost);
    if (lost == 0) fail(case_name, "three ports into one gave no age drop");
  endtask

  task automatic case_arp();
    bytes_t request;

    // request for a host on the far side: forwarded within the pair
    request = ethernet_frame(48'hffff_ffff_ffff, host_mac(1, 5), ETHERTYPE_ARP,
                             arp_packet(16'd1, host_mac(1, 5), outside_ip(0, 5), 48'h0, plain_ip(0, 9)));
    exchange(1, request, "request across");
    exchange(0, ethernet_frame(host_mac(1, 5), host_mac(0, 9), ETHERTYPE_ARP,
                               arp_packet(16'd2, host_mac(0, 9), plain_ip(0, 9), host_mac(1, 5), outside_ip(0, 5))),
             "reply across");

    // requests for the NAT address: answered on the outside port, forwarded from the inside one
    exchange(1, ethernet_frame(48'hffff_ffff_ffff, host_mac(1, 6), ETHERTYPE_ARP,
                               arp_packet(16'd1, host_mac(1, 6), outside_ip(0, 6), 48'h0, nat_addr[0])),
             "request for NAT address");
    exchange(3, ethernet_frame(48'hffff_ffff_ffff, host_mac(3, 7), ETHERTYPE_ARP,
                               arp_packet(16'd1, host_mac(3, 7), outside_ip(1, 7), 48'h0, nat_addr[1])),
             "request for NAT address");
    exchange(0, ethernet_frame(48'hffff_ffff_ffff, host_mac(0, 8), ETHERTYPE_ARP,
                               arp_packet(16'd1, host_mac(0, 8), plain_ip(0, 8), 48'h0, nat_addr[0])),
             "inside request");
    exchange(1, ethernet_frame(48'hffff_ffff_ffff, host_mac(1, 6), ETHERTYPE_ARP,
                               arp_packet(16'd1, host_mac(1, 6), outside_ip(0, 6), 48'h0, nat_addr[1])),
             "other pair's address");

    // ARP in order with IPv4 frames around it
    send(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 9), outside_ip(0, 5), 16'd50000, 16'd53), "before");
    send(0, ethernet_frame(48'hffff_ffff_ffff, host_mac(0, 9), ETHERTYPE_ARP,
                           arp_packet(16'd1, host_mac(0, 9), plain_ip(0, 9), 48'h0, outside_ip(0, 5))), "between");
    send(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 9), outside_ip(0, 5), 16'd50000, 16'd53), "after");
  endtask

  // First packets of distinct flows from all four ports at line rate, beyond the policy's rate
  task automatic case_first_packets_line_rate();
    void'($value$plusargs("frames=%d", frames_each));
    fork
      for (int i = 0; i < frames_each; i++)
        send_paced(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 1 + i % 200), outside_ip(0, 5), 16'(10000 + i), 16'd53),
                   "new flow");
      for (int i = 0; i < frames_each; i++)
        send_paced(1, udp_frame(1, ROUTER_MAC, outside_ip(0, 1 + i % 200), server_ip(0, 5), 16'(10000 + i),
                                16'(5000 + i % 100)), "new flow");
      for (int i = 0; i < frames_each; i++)
        send_paced(2, udp_frame(2, ROUTER_MAC, inside_ip(1, 1 + i % 200), outside_ip(1, 5), 16'(10000 + i), 16'd53),
                   "new flow");
      for (int i = 0; i < frames_each; i++)
        send_paced(3, icmp_frame(3, ROUTER_MAC, outside_ip(1, 1 + i % 200), server_ip(1, 5), 0, 16'(i), 16'd1),
                   "new flow");
    join
  endtask

  // Translated first packets in channel 0 until its pool of 32,256 ports runs out
  task automatic case_nat_pool_exhaustion();
    int sent_here;
    ip_t server;
    server = outside_ip(0, 200);
    sent_here = 0;
    for (int host = 1; host < 255 && sent_here < 32400; host++)
      for (int port = 1024; port < 65536 && sent_here < 32400; port++) begin
        placement_t where;
        where = place(hash_key, nat_addr, inside_ip(0, host), server, 16'(port), 16'd53, 8'd17);
        if (where.channel != 0) continue;
        send_paced(0, udp_frame(0, ROUTER_MAC, inside_ip(0, host), server, 16'(port), 16'd53), "translated");
        sent_here++;
      end
    drain();
    if (hs_ref_pool_free(0) != 0) fail(case_name, $sformatf("channel 0 pool still has %0d ports", hs_ref_pool_free(0)));
  endtask

  // ---------------------------------------------------------------- resets

  // one established UDP flow a pair, each direction with its own ingress port
  ip_t flow_inside[2];
  ip_t flow_outside[2];

  task automatic establish_background();
    for (int pair = 0; pair < 2; pair++) begin
      flow_inside[pair] = plain_ip(pair, 80);
      flow_outside[pair] = outside_ip(pair, 80);
      udp_exchange(2 * pair, flow_inside[pair], 51000 + pair, 2 * pair + 1, flow_outside[pair], 53, 0, 1);
    end
  endtask

  function automatic bytes_t background_frame(int port, int number);
    int pair;
    pair = port / 2;
    if (port % 2 == 0)
      return udp_frame(port, ROUTER_MAC, flow_inside[pair], flow_outside[pair], 16'(51000 + pair), 16'd53,
                       18 + number % 40);
    return udp_frame(port, ROUTER_MAC, flow_outside[pair], flow_inside[pair], 16'd53, 16'(51000 + pair),
                     18 + number % 40);
  endfunction

  // background frames on every port, one each gap_ns
  bit background_on = 0;

  task automatic run_background(real gap_ns);
    int number;
    number = 0;
    background_on = 1;
    while (background_on) begin
      for (int p = 0; p < 4; p++) if (to_dut[p].size() < 4) send(p, background_frame(p, number), "background");
      number++;
      #(gap_ns);
    end
  endtask

  // RXC of port 2 stops in mid-frame, and the port comes back alone
  task automatic case_reset_rx_port();
    realtime released;
    realtime restarted;
    establish_background();
    fork
      run_background(1500.0);
    join_none
    #(20_000);
    phy[2].model.hold = 1;
    wait (phy[2].model.state == phy[2].model.DATA);
    #(100);
    phy[2].model.running = 0;
    closed[2] = 1;
    tolerate(2);
    resync[2] = 1;
    clock_losses[2]++;
    #(5_000);
    phy[2].model.running = 1;
    restarted = $realtime;
    wait (rx_reset_n[2] == 1'b0);
    @(posedge rx_reset_n[2]);
    released = $realtime;
    if (released - restarted < 1_000_000.0)
      fail(case_name, $sformatf("receive side released %.1f us after RXC came back, not 1 ms",
                                (released - restarted) / 1000.0));
    closed[2] = 0;
    phy[2].model.hold = 0;
    $display("%t port 2 receive side out of reset, frames start in its first cycle", released);
    #(30_000);
    background_on = 0;
  endtask

  task automatic case_reset_flow_domain();
    establish_background();
    fork
      run_background(800.0);
    join_none
    #(20_000);
    reg_write(REG_CONTROL, 32'h0000_0101);
    @(posedge rst_flow_n);
    $display("%t flow domain out of reset", $realtime);
    #(30_000);
    background_on = 0;
    if (flow_first_after_reset == 0) fail(case_name, "no descriptor was offered after the flow reset");
  endtask

  task automatic case_reset_bus_domain();
    logic [31:0] value;
    logic [7:0] status;
    establish_background();
    fork
      run_background(800.0);
    join_none
    #(10_000);
    fork
      reg_write(REG_CONTROL, 32'h0000_0401);
      begin
        @(negedge rst_bus_n);
        @(posedge rst_bus_n);
        spi.read(REG_ID, value, status);
        if (value !== 32'h4853_4657 || status !== 8'h00)
          fail(case_name, $sformatf("first read after the bus reset gave %08x status %02x", value, status));
      end
    join
    reg_check(REG_EGRESS_MAP, {24'd0, egress_map});
    reg_check(REG_NAT_ADDR0, nat_addr[0]);
    reg_check(REG_CONTROL, 32'h1, 32'h0000_0001);
    #(10_000);
    background_on = 0;
  endtask

  // ---------------------------------------------------------------- rule operations and domain resets

  // Rule operations taken at the policy port, counted to see that a reset
  // makes none and that an odd number came before it
  int rule_operations_taken = 0;

  always @(posedge clk_flow)
    if (dut.rule_ready && (dut.rule_write_valid || dut.rule_read_request)) rule_operations_taken++;

  // example rule with every field set, RULE_DATA0 in the low word
  localparam logic [255:0] EXAMPLE_RULE = {64'd0, 32'h0000_0001, 32'h0a11_1018, 32'h0004_0003, 32'h0002_0001,
                                           32'h0102_0304, 32'h0a0b_0c0d};

  ip_t          denied_host;
  logic [255:0] rule_expected[int];

  task automatic rule_write(int index, logic [255:0] bits);
    load_rule(index, bits);
    rule_expected[index] = {64'd0, bits[191:0]};
  endtask

  task automatic rule_read(int index, output logic [255:0] bits);
    reg_write(REG_RULE_READ, 32'(index));
    for (int w = 0; w < 8; w++) reg_read(REG_RULE_DATA0 + 16'(w), bits[32*w +: 32]);
  endtask

  task automatic rule_read_check(int index, string when);
    logic [255:0] bits;
    rule_read(index, bits);
    for (int w = 0; w < 8; w++)
      if (bits[32*w +: 32] !== rule_expected[index][32*w +: 32])
        fail(case_name, $sformatf("%s: rule %0d word %0d reads %08x, expected %08x", when, index, w, bits[32*w +: 32],
                                  rule_expected[index][32*w +: 32]));
  endtask

  // Bring-up has written six rules. Five more follow: rule 700, its read,
  // rule 2 as a permit-all for the inside ports, a read of rule 0 and rule 1
  // as a deny for one inside host.
  task automatic odd_rule_operations();
    logic [255:0] bits;
    denied_host = plain_ip(0, 90);
    rule_write(700, EXAMPLE_RULE);
    rule_read_check(700, "before the reset");
    rule_write(2, make_rule(0, 0, 0, 0, -1, 4'b0101, 1, 0));
    rule_read(0, bits);
    rule_expected[0] = bits;
    rule_write(1, make_rule(denied_host, 32, 0, 0, -1, 4'b0101, 0, 0));
    #(5_000);
    if (rule_operations_taken % 2 != 1)
      fail(case_name, $sformatf("%0d rule operations before the reset, the case needs an odd number",
                                rule_operations_taken));
  endtask

  // A first packet from the denied host must stay refused. The model denies
  // it, so the engine's verdict must match and port 0 count one more denial.
  task automatic denied_first_packet(int source_port, string when);
    int mismatches;
    longint denials;
    mismatches = verdict_mismatches;
    denials = outcome_count[0][REASON_POLICY_DENY];
    exchange(0, udp_frame(0, ROUTER_MAC, denied_host, outside_ip(0, 90), 16'(source_port), 16'd53), when);
    if (verdict_mismatches != mismatches || outcome_count[0][REASON_POLICY_DENY] != denials + 1)
      fail(case_name, $sformatf("%s: first packet of %s not refused by rule 1", when, ip_text(denied_host)));
  endtask

  task automatic rules_after_reset(int taken, string when);
    if (rule_operations_taken != taken)
      fail(case_name, $sformatf("%s: %0d rule operations reached the policy without a RULE_WRITE or RULE_READ", when,
                                rule_operations_taken - taken));
    denied_first_packet(52001, when);
    foreach (rule_expected[index]) rule_read_check(index, when);
  endtask

  // No background traffic here, so the counter check at the end reads one
  // port only. The reset cases above run the same resets in mid-traffic.
  task automatic case_reset_flow_rules();
    int taken;
    odd_rule_operations();
    denied_first_packet(52000, "before the flow reset");
    #(20_000);
    taken = rule_operations_taken;
    reg_write(REG_CONTROL, 32'h0000_0101);
    @(posedge rst_flow_n);
    #(5_000);
    rules_after_reset(taken, "after the flow reset");
  endtask

  task automatic case_reset_bus_rules();
    int taken;
    odd_rule_operations();
    denied_first_packet(52000, "before the bus reset");
    #(20_000);
    taken = rule_operations_taken;
    fork
      reg_write(REG_CONTROL, 32'h0000_0401);
      begin
        @(negedge rst_bus_n);
        @(posedge rst_bus_n);
      end
    join
    #(5_000);
    rules_after_reset(taken, "after the bus reset");
  endtask

  task automatic case_reset_sys_domain();
    logic [31:0] data;
    establish_background();
    fork
      run_background(800.0);
    join_none
    #(20_000);
    fork
      reg_write(REG_CONTROL, 32'h0000_0201);
      begin
        @(negedge rst_sys_n);
        background_on = 0;
        sys_reset_seen();
      end
    join
    @(posedge rst_sys_n);
    forever begin
      reg_read(REG_STATUS, data);
      if (data[0]) break;
      #(20_000);
    end
    hs_ref_set_table_ready(1);
    $display("%t table ready again", $realtime);
    wait_receive_sides(case_name);
    for (int p = 0; p < 4; p++) closed[p] = 0;

    // every flow starts again
    establish_background();
    fork
      run_background(800.0);
    join_none
    #(20_000);
    background_on = 0;
  endtask

  // ---------------------------------------------------------------- upsets

  // Writes to other slots of the channel push a record out of the recent records, so the next
  // packet of its flow reads it from SDRAM.
  task automatic flush_recent(int channel, logic [19:0] slot);
    int sent_here;
    int port;
    sent_here = 0;
    for (port = 20000; sent_here < 40; port++) begin
      placement_t where;
      where = place(hash_key, nat_addr, plain_ip(0, 99), outside_ip(0, 99), 16'(port), 16'd7, 8'd17);
      if (where.channel != channel) continue;
      send(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 99), outside_ip(0, 99), 16'(port), 16'd7), "filler");
      sent_here++;
    end
    drain(5.0);
    if (hs_ref_recent_age(channel, int'(slot)) >= 0) fail(case_name, "record still in the recent records");
  endtask

  function automatic void double_error(int channel, logic [19:0] slot, int beat, int first_bit, int second_bit);
    if (channel == 0) begin
      sdram_a.flip(sdram_a.slot_beat(slot, beat), first_bit);
      sdram_a.flip(sdram_a.slot_beat(slot, beat), second_bit);
    end else begin
      sdram_b.flip(sdram_b.slot_beat(slot, beat), first_bit);
      sdram_b.flip(sdram_b.slot_beat(slot, beat), second_bit);
    end
    hs_ref_flip_bit(channel, int'(slot), beat, first_bit);
    hs_ref_flip_bit(channel, int'(slot), beat, second_bit);
  endfunction

  // A double error in a flow record drops the frame, raises the alarm and removes the flow
  task automatic case_ecc_flow_record();
    int id;
    logic [20:0] where;
    logic [31:0] status;
    ip_t client;
    ip_t server;
    client = plain_ip(0, 61);
    server = outside_ip(0, 61);

    // a TCP flow, established
    id = next_frame_id;
    exchange(0, tcp_frame(0, ROUTER_MAC, client, server, 16'd52000, 16'd80, 32'h100, 0, FLAG_SYN), "SYN");
    exchange(1, tcp_frame(1, ROUTER_MAC, server, client, 16'd80, 16'd52000, 32'h900, 32'h101, FLAG_SYN | FLAG_ACK),
             "SYN-ACK");
    exchange(0, tcp_frame(0, ROUTER_MAC, client, server, 16'd52000, 16'd80, 32'h101, 32'h901, FLAG_ACK), "ACK");
    where = slot_of[id];
    flush_recent(int'(where[20]), where[19:0]);
    double_error(int'(where[20]), where[19:0], 5, 3, 17);
    if (alarm !== 1'b0) fail(case_name, "alarm high before the upset was read");

    exchange(0, tcp_frame(0, ROUTER_MAC, client, server, 16'd52000, 16'd80, 32'h101, 32'h901, FLAG_ACK | FLAG_PSH, 20),
             "data on the damaged record");
    #(2_000);
    if (alarm !== 1'b1) fail(case_name, "alarm low after a double error");
    reg_read(REG_STATUS, status);
    if (!status[1]) fail(case_name, "STATUS bit 1 clear after a double error");

    // the flow is gone: no packet but a SYN starts it again
    exchange(1, tcp_frame(1, ROUTER_MAC, server, client, 16'd80, 16'd52000, 32'h901, 32'h101, FLAG_ACK), "ACK after");
    exchange(0, tcp_frame(0, ROUTER_MAC, client, server, 16'd52000, 16'd80, 32'h5000, 0, FLAG_SYN), "SYN again");
    exchange(1, tcp_frame(1, ROUTER_MAC, server, client, 16'd80, 16'd52000, 32'h7000, 32'h5001,
                          FLAG_SYN | FLAG_ACK), "SYN-ACK again");

    // clearing the status bit drops the alarm
    reg_write(REG_STATUS, 32'h2);
    hs_ref_clear_alarm();
    #(2_000);
    if (alarm !== 1'b0) fail(case_name, "alarm still high after STATUS bit 1 was cleared");
  endtask

  // A double error in a home slot whose neighbour holds a displaced key of the same home: the slot
  // is written empty with bound 15, so the displaced key stays reachable.
  task automatic case_ecc_home_slot();
    ip_t client;
    ip_t server;
    placement_t first;
    int second_port;
    int id_first;
    int id_second;
    logic [20:0] home;
    ip_t other;
    client = plain_ip(0, 62);
    server = outside_ip(0, 62);
    first = place(hash_key, nat_addr, client, server, 16'd53000, 16'd53, 8'd17);
    second_port = find_source(client, server, 53, 8'd17, 32'h800f_ffff, {first.hash[31], 11'd0, first.home}, 1024, 1,
                              53000);
    if (second_port < 0) begin
      fail(case_name, "no second key with the same home slot");
      return;
    end
    id_first = next_frame_id;
    exchange(0, udp_frame(0, ROUTER_MAC, client, server, 16'd53000, 16'd53), "home key");
    other = {client[31:8], 8'(second_port >> 16)};
    second_port &= 16'hffff;
    id_second = next_frame_id;
    exchange(0, udp_frame(0, ROUTER_MAC, other, server, 16'(second_port), 16'd53), "displaced key");
    home = slot_of[id_first];
    if (slot_of[id_second][19:0] == home[19:0]) fail(case_name, "second key not displaced");
    flush_recent(int'(home[20]), home[19:0]);
    double_error(int'(home[20]), home[19:0], 2, 1, 9);

    exchange(0, udp_frame(0, ROUTER_MAC, other, server, 16'(second_port), 16'd53), "displaced reads bad home");
    exchange(0, udp_frame(0, ROUTER_MAC, other, server, 16'(second_port), 16'd53), "displaced again");
    exchange(1, udp_frame(1, ROUTER_MAC, server, other, 16'd53, 16'(second_port)), "displaced reply");
    exchange(0, udp_frame(0, ROUTER_MAC, client, server, 16'd53000, 16'd53), "home key again");
    exchange(1, udp_frame(1, ROUTER_MAC, server, client, 16'd53, 16'd53000), "home key reply");
  endtask

  `include "hs_tb_port_cases.svh"
  `include "hs_tb_engine_cases.svh"
  `include "hs_tb_mac_change_cases.svh"
  `include "hs_tb_nat_change_cases.svh"
  `include "hs_tb_reorder_cases.svh"
  `include "hs_tb_power_up_cases.svh"

  // ---------------------------------------------------------------- dispatch

  // cases that set up the board before its reset
  task automatic before_bring_up(string name);
    case (name)
      "rxc_late_at_power_up": prepare_rxc_late_at_power_up();
      default: ;
    endcase
  endtask

  task automatic run_case(string name);
    case (name)
      "tcp_lifecycle":        case_tcp_lifecycle();
      "udp_icmp_flows":       case_udp_icmp_flows();
      "nat_both_directions":  case_nat_both_directions();
      "policy_first_packets": case_policy_first_packets();
      "line_rate_one_flow":   case_line_rate_one_flow();
      "two_flows_one_row":    case_two_flows_one_row();
      "crossed_nat_rows":     case_crossed_nat_rows();
      "bad_frames":           case_bad_frames();
      "egress_stall":         case_egress_stall();
      "age_drop":             case_age_drop();
      "arp":                  case_arp();
      "rx_gap_short_frame":   case_rx_gap_short_frame();
      "rx_gap_runt_hash":     case_rx_gap_runt_hash();
      "rx_gap_sweep":         case_rx_gap_sweep();
      "egress_share":         case_egress_share();
      "first_packets_line_rate": case_first_packets_line_rate();
      "nat_pool_exhaustion":  case_nat_pool_exhaustion();
      "reset_rx_port":        case_reset_rx_port();
      "reset_flow_domain":    case_reset_flow_domain();
      "reset_bus_domain":     case_reset_bus_domain();
      "reset_flow_rules":     case_reset_flow_rules();
      "reset_bus_rules":      case_reset_bus_rules();
      "reset_sys_domain":     case_reset_sys_domain();
      "ecc_flow_record":      case_ecc_flow_record();
      "ecc_home_slot":        case_ecc_home_slot();
      "counter_policy_scans": case_counter_policy_scans();
      "counter_nat_ports_taken": case_counter_nat_ports_taken();
      "counter_nat_pool_empty": case_counter_nat_pool_empty();
      "counter_flood_refusal": case_counter_flood_refusal();
      "reset_flow_full_load": case_reset_flow_full_load();
      "sys_reset_open_row":   case_sys_reset_open_row();
      "rebuild_scrub":        case_rebuild_scrub();
      "inside_mac_change":    case_inside_mac_change();
      "port_mac_change":      case_port_mac_change();
      "nat_change_in_engine": case_nat_change_in_engine();
      "cross_pair_nat_change": case_cross_pair_nat_change();
      "arp_behind_first_packet": case_arp_behind_first_packet();
      "rxc_late_at_power_up": case_rxc_late_at_power_up();
      default: fail("testbench", $sformatf("no case named %s", name));
    endcase
  endtask
