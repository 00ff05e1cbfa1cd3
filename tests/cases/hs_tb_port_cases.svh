// Port cases: frames at the minimum gap, and two ingress ports sharing one egress

  // Frame builders with IPv4 options words and an optional tag. Every frame gets its own IPv4
  // identification, so that the scoreboard can tell frames of one flow apart at the egress.
  logic [15:0] identification = 16'h2000;

  function automatic logic [15:0] next_identification();
    identification = identification + 16'd1;
    return identification;
  endfunction

  function automatic bytes_t udp_frame_with(int port, ip_t source, ip_t destination, logic [15:0] source_port,
                                            logic [15:0] destination_port, int payload, int vlan = -1,
                                            int option_words = 0, logic [15:0] fragment = 16'h4000);
    /* verilator no_inline_task */
    return ethernet_frame(ROUTER_MAC, host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                          ipv4_packet(source, destination, 8'd17,
                                      udp_datagram(source, destination, source_port, destination_port,
                                                   pattern(payload, int'(source_port))),
                                      next_identification(), fragment, option_words), vlan);
  endfunction

  function automatic bytes_t tcp_frame_with(int port, ip_t source, ip_t destination, logic [15:0] source_port,
                                            logic [15:0] destination_port, logic [31:0] seq, logic [31:0] ack,
                                            int payload, int vlan = -1, int option_words = 0);
    /* verilator no_inline_task */
    return ethernet_frame(ROUTER_MAC, host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                          ipv4_packet(source, destination, 8'd6,
                                      tcp_segment(source, destination, source_port, destination_port, seq, ack,
                                                  FLAG_ACK, 16'd8192, -1, pattern(payload, int'(seq))),
                                      next_identification(), 16'h4000, option_words), vlan);
  endfunction

  function automatic bytes_t icmp_frame_with(int port, ip_t source, ip_t destination, logic [15:0] identifier,
                                             logic [15:0] number, int payload, int vlan = -1,
                                             int option_words = 0);
    /* verilator no_inline_task */
    return ethernet_frame(ROUTER_MAC, host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                          ipv4_packet(source, destination, 8'd1,
                                      icmp_echo(0, identifier, number, pattern(payload, int'(number))),
                                      next_identification(), 16'h4000, option_words), vlan);
  endfunction

  // A runt of the given length with a good FCS. From 46 bytes (50 tagged) on it carries whole
  // IPv4 and UDP headers, and from 44 bytes (48 tagged) on its ports reach the parser.
  function automatic bytes_t runt_frame(int port, ip_t source, ip_t destination, logic [15:0] source_port,
                                        int length, int vlan = -1);
    /* verilator no_inline_task */
    bytes_t frame;
    frame = ethernet_frame(ROUTER_MAC, host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                           ipv4_packet(source, destination, 8'd17,
                                       udp_datagram(source, destination, source_port, 16'd53, pattern(40, 3))),
                           vlan, 0);
    frame = frame[0:length - 5];
    append_fcs(frame);
    return frame;
  endfunction

  // the IPv4 header checksum broken, the FCS made good again
  function automatic bytes_t break_header_sum(bytes_t frame);
    /* verilator no_inline_task */
    int l3;
    l3 = (get16(frame, 12) == ETHERTYPE_VLAN) ? 18 : 14;
    frame[l3 + 10] ^= 8'h5a;
    frame = frame[0:$-4];
    append_fcs(frame);
    return frame;
  endfunction

  // live flows of port 0: UDP, TCP and ICMP to port 1, and a second UDP key for dropped frames
  ip_t         gap_udp_client, gap_udp_server, gap_tcp_client, gap_tcp_server, gap_icmp_client, gap_icmp_server;
  ip_t         gap_drop_client, gap_drop_server;
  logic [31:0] gap_tcp_seq, gap_tcp_ack;
  logic [15:0] gap_icmp_number;

  // idle bytes between the frames of a pair, 12 unless +port_gap=N
  int    port_gap = 12;

  // sweep tables
  int    payloads_tagged[5] = '{0, 14, 15, 16, 17};
  int    runt_lengths[6] = '{44, 46, 50, 54, 58, 63};
  string gap_kinds[8] = '{"short frame", "runt", "bad FCS", "oversize", "malformed", "fragment", "ARP", "IPv6"};
  int    follower_payloads[4] = '{0, 5, 12, 30};
  int    follower_words[4] = '{0, 1, 4, 10};

  task automatic establish_gap_flows();
    logic [31:0] server_seq;
    void'($value$plusargs("port_gap=%d", port_gap));
    gap_udp_client = plain_ip(0, 21);
    gap_udp_server = outside_ip(0, 21);
    gap_tcp_client = plain_ip(0, 22);
    gap_tcp_server = outside_ip(0, 22);
    gap_icmp_client = plain_ip(0, 24);
    gap_icmp_server = outside_ip(0, 24);
    gap_drop_client = plain_ip(0, 23);
    gap_drop_server = outside_ip(0, 23);
    udp_exchange(0, gap_udp_client, 52001, 1, gap_udp_server, 53, 0, 1);
    icmp_exchange(0, gap_icmp_client, 1, gap_icmp_server, 16'h5151, 0, 1);
    gap_icmp_number = 16'd1;
    gap_tcp_seq = 32'h2000_0000;
    server_seq = 32'h6000_0000;
    exchange(0, tcp_frame(0, ROUTER_MAC, gap_tcp_client, gap_tcp_server, 16'd52002, 16'd80, gap_tcp_seq, 0, FLAG_SYN,
                          0, 16'd8192, 7), "SYN");
    gap_tcp_seq++;
    exchange(1, tcp_frame(1, ROUTER_MAC, gap_tcp_server, gap_tcp_client, 16'd80, 16'd52002, server_seq, gap_tcp_seq,
                          FLAG_SYN | FLAG_ACK, 0, 16'd16384, 6), "SYN-ACK");
    gap_tcp_ack = server_seq + 1;
    exchange(0, tcp_frame(0, ROUTER_MAC, gap_tcp_client, gap_tcp_server, 16'd52002, 16'd80, gap_tcp_seq, gap_tcp_ack,
                          FLAG_ACK, 0, 16'd8192), "ACK");
  endtask

  function automatic bytes_t gap_udp(int payload, int vlan = -1, int option_words = 0);
    return udp_frame_with(0, gap_udp_client, gap_udp_server, 16'd52001, 16'd53, payload, vlan, option_words);
  endfunction

  function automatic bytes_t gap_tcp(int payload, int vlan = -1, int option_words = 0);
    bytes_t frame;
    frame = tcp_frame_with(0, gap_tcp_client, gap_tcp_server, 16'd52002, 16'd80, gap_tcp_seq, gap_tcp_ack, payload,
                           vlan, option_words);
    gap_tcp_seq += 32'(payload);
    return frame;
  endfunction

  function automatic bytes_t gap_icmp(int payload, int vlan = -1, int option_words = 0);
    bytes_t frame;
    frame = icmp_frame_with(0, gap_icmp_client, gap_icmp_server, 16'h5151, gap_icmp_number, payload, vlan,
                            option_words);
    gap_icmp_number++;
    return frame;
  endfunction

  // The frame before at the ingress, then a 64-byte frame of the live UDP flow 12 bytes behind
  // it. The plants queue the second frame too late for its gap, or make it a TCP ACK of no flow.
  task automatic gap_pair(bytes_t first, string name);
    int id;
    bytes_t second;
    send(0, first, name);
    if (plant == "late_gap") begin
      wait (phy[0].model.state == phy[0].model.DATA);
      wait (phy[0].model.state == phy[0].model.IDLE);
    end
    second = (plant == "dead_flow") ? tcp_frame_with(0, gap_tcp_client, gap_tcp_server, 16'd52009, 16'd80, 0, 0, 6)
                                    : gap_udp(18);
    id = next_frame_id;
    send(0, second, {"64 bytes after ", name}, port_gap);
    wait_frame(id, 60.0);
  endtask

  // Short frames of live flows whose ports come late, each followed at the minimum gap
  task automatic case_rx_gap_short_frame();
    establish_gap_flows();
    foreach (payloads_tagged[i]) gap_pair(gap_udp(payloads_tagged[i], 5), $sformatf("tagged UDP, %0d bytes of payload",
                                                                                    payloads_tagged[i]));
    for (int words = 1; words <= 4; words++)
      for (int payload = 0; payload <= 6; payload += 3)
        gap_pair(gap_udp(payload, 5, words), $sformatf("tagged UDP, IHL %0d, %0d bytes of payload", 5 + words, payload));
    for (int words = 2; words <= 10; words++)
      gap_pair(gap_tcp(0, -1, words), $sformatf("TCP ACK, IHL %0d", 5 + words));
    expect_drops(0);
  endtask

  // Every frame of a live flow must have been forwarded, so that the model cannot agree with a
  // drop the case never meant.
  task automatic expect_drops(int at_port);
    drain(5.0);
    if (dropped != at_port)
      fail(case_name, $sformatf("%0d frames dropped, where only the %0d bad frames should be", dropped, at_port));
  endtask

  // Runts with the ports of another key, each followed at the minimum gap by a 64-byte frame of
  // the live UDP flow whose ports come late
  task automatic case_rx_gap_runt_hash();
    establish_gap_flows();
    for (int words = 1; words <= 4; words++)
      foreach (runt_lengths[i])
        gap_runt_pair(runt_lengths[i], words);
    expect_drops(4 * $size(runt_lengths));
  endtask

  task automatic gap_runt_pair(int length, int words);
    int id;
    send(0, runt_frame(0, gap_drop_client, gap_drop_server, 16'd52003, length), $sformatf("runt of %0d bytes", length));
    id = next_frame_id;
    send(0, gap_udp(18 - 4 * words, -1, words), $sformatf("64 bytes, IHL %0d, after a runt of %0d", 5 + words, length),
         port_gap);
    wait_frame(id, 60.0);
  endtask

  // A frame dropped at the port, or a short frame or an ARP request forwarded, before every
  // follower. The followers are of the live flows, with each header layout and a spread of short
  // lengths, in trains at the minimum gap, so every follower is also the frame before the next.
  function automatic bytes_t gap_before_frame(int kind, int index, int vlan, int words);
    bytes_t frame;
    int last_data;
    case (kind)
      0: frame = gap_udp(index % 3, vlan, words);
      1: frame = runt_frame(0, gap_drop_client, gap_drop_server, 16'd52003, 44 + index % 20, vlan);
      2: begin
        frame = udp_frame_with(0, gap_drop_client, gap_drop_server, 16'd52003, 16'd53, 4, vlan, words);
        last_data = frame.size() - 5;
        frame[last_data] ^= 8'h20;
      end
      3: frame = udp_frame_with(0, gap_drop_client, gap_drop_server, 16'd52003, 16'd53, 1473, vlan, words);
      4: frame = break_header_sum(udp_frame_with(0, gap_drop_client, gap_drop_server, 16'd52003, 16'd53, index % 8,
                                                 vlan, words));
      5: frame = udp_frame_with(0, gap_drop_client, gap_drop_server, 16'd52003, 16'd53, index % 8, vlan, words,
                                16'h2000);
      6: frame = ethernet_frame(48'hffff_ffff_ffff, host_mac(0, 9), ETHERTYPE_ARP,
                                arp_packet(16'd1, host_mac(0, 9), plain_ip(0, 9), 48'h0, outside_ip(0, 5)), vlan);
      default: frame = ethernet_frame(ROUTER_MAC, host_mac(0, 9), 16'h86dd, pattern(46 + index % 8, index), vlan);
    endcase
    return frame;
  endfunction

  task automatic case_rx_gap_sweep();
    int index;
    int bad;
    int last;
    string layout;
    string names[3] = '{"UDP", "TCP", "ICMP"};
    establish_gap_flows();
    index = 0;
    bad = 0;
    for (int vlan = -1; vlan <= 5; vlan += 6)
      for (int proto = 0; proto < 3; proto++) begin
        layout = names[proto];
        if (vlan >= 0) layout = {"tagged ", layout};
        foreach (follower_words[w])
          foreach (follower_payloads[p]) begin
            int kind;
            int words;
            bytes_t follower;
            kind = index % 8;
            if (kind != 0 && kind != 6) bad++;
            words = follower_words[w];
            case (proto)
              0: follower = gap_udp(follower_payloads[p], vlan, words);
              1: follower = gap_tcp(follower_payloads[p], vlan, words);
              default: follower = gap_icmp(follower_payloads[p], vlan, words);
            endcase
            send(0, gap_before_frame(kind, index, vlan, words), gap_kinds[kind], (index % 16 == 0) ? 0 : port_gap);
            last = next_frame_id;
            send(0, follower, $sformatf("%s, IHL %0d, %0d bytes, after %s", layout, 5 + words, follower.size(),
                                        gap_kinds[kind]), port_gap);
            index++;
          end
        wait_frame(last, 200.0);
      end

    // every length from 64 to 125 bytes back to back, ports 4 bytes before the payload
    for (int payload = 0; payload < 64; payload++) begin
      last = next_frame_id;
      send(0, gap_udp(payload, -1, 4), $sformatf("UDP, IHL 9, %0d bytes of payload", payload),
           (payload == 0) ? 0 : port_gap);
    end
    wait_frame(last, 200.0);

    // two dropped frames in a row, then the longest legal frames before and after the shortest
    send(0, gap_before_frame(1, 19, -1, 0), "runt");
    send(0, gap_before_frame(1, 0, -1, 0), "runt", port_gap);
    send(0, gap_before_frame(2, 0, 5, 4), "bad FCS", port_gap);
    send(0, gap_udp(0, 5, 4), "short after two runts and a bad FCS", port_gap);
    send(0, gap_before_frame(1, 0, -1, 0), "runt", port_gap);
    send(0, gap_udp(1472), "1518 bytes after a runt", port_gap);
    send(0, gap_before_frame(2, 0, 5, 4), "bad FCS", port_gap);
    send(0, gap_udp(1472, 5), "1522 bytes tagged after a bad FCS", port_gap);
    send(0, gap_udp(0, 5, 4), "short after the longest", port_gap);
    send(0, gap_before_frame(3, 0, -1, 0), "oversize", port_gap);
    send(0, gap_tcp(0, -1, 10), "TCP ACK, IHL 15, after an oversize frame", port_gap);
    send(0, gap_before_frame(4, 0, -1, 4), "malformed", port_gap);
    last = next_frame_id;
    send(0, gap_tcp(1000, -1, 10), "TCP, IHL 15, 1098 bytes, after a malformed frame", port_gap);
    wait_frame(last, 200.0);
    expect_drops(bad + 7);
  endtask

  // Ports 0 and 3 at line rate into egress 2, twice what it can send. Under round robin the
  // egress alternates while both have a frame waiting, so over the second half of what it
  // sent each ingress has half, one frame either way for the turn at the half's edges. On
  // about 24 frames a half, 40% leaves one more frame of slack.
  task automatic case_egress_share();
    int first;
    int total;
    int half;
    int count[4];
    string order;
    udp_exchange(0, plain_ip(0, 41), 52021, 1, outside_ip(0, 41), 53, 0, 1);
    udp_exchange(3, outside_ip(1, 42), 6001, 2, server_ip(1, 42), 5060, 0, 1);
    reg_write(REG_EGRESS_MAP, 32'hb2);
    egress_map = 8'hb2;
    first = egress_ingress[2].size();
    for (int i = 0; i < 36; i++) begin
      send(0, udp_frame_with(0, plain_ip(0, 41), outside_ip(0, 41), 16'd52021, 16'd53, 304), "port 0 to 2",
           (i == 0) ? 0 : 12);
      send(3, udp_frame_with(3, outside_ip(1, 42), server_ip(1, 42), 16'd6001, 16'd5060, 304), "port 3 to 2",
           (i == 0) ? 0 : 12);
    end
    wait (to_dut[0].size() == 0 && to_dut[3].size() == 0);
    do #(5000); while ($realtime - last_egress < 60_000.0);
    settle_aged($realtime);
    drain();

    total = egress_ingress[2].size() - first;
    half = total / 2;
    count = '{0, 0, 0, 0};
    order = "";
    for (int i = first; i < egress_ingress[2].size(); i++) begin
      order = {order, $sformatf("%0d", egress_ingress[2][i])};
      if (i >= egress_ingress[2].size() - half) count[egress_ingress[2][i]]++;
    end
    $display("%t egress 2 sent %0d frames by ingress %s, second half %0d from port 0 and %0d from port 3, %0d and %0d lost for age",
             $realtime, total, order, count[0], count[3], age_missing[0], age_missing[3]);
    if (half < 10) fail(case_name, $sformatf("egress 2 sent only %0d frames of 72", total));
    for (int p = 0; p < 4; p += 3)
      if (10 * count[p] < 4 * half)
        fail(case_name, $sformatf("port %0d had %0d of the last %0d frames at egress 2, under 40%%", p, count[p], half));
  endtask
