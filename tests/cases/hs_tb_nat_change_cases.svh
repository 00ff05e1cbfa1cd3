// NAT_ADDR and PAIR_INSIDE changed while translated first packets wait in the flow engine

  localparam ip_t NAT0_CHANGED = 32'hc633_64fe;   // 198.51.100.254

  // Source port of a client whose UDP flow to port 53 of the server homes in the given row and
  // channel (bits 31 and 19:6 of the hash), -1 if it has none. Toeplitz is linear, so the hash is
  // the share of the port's high byte and that of its low byte added to the rest, and the low
  // byte is looked up for each high byte.
  function automatic int row_source_port(ip_t client, ip_t server, logic [31:0] row);
    logic [31:0] mask;
    logic [31:0] base;
    logic [31:0] part[16];
    int          low_of[logic [31:0]];
    mask = 32'h800f_ffc0;
    base = place(hash_key, nat_addr, client, server, 16'd0, 16'd53, 8'd17).hash;
    for (int b = 0; b < 16; b++) begin
      key_t key;
      key = '0;
      key.port_a = 16'(1) << b;
      part[b] = toeplitz(hash_key, key);
    end
    for (int low = 0; low < 256; low++) begin
      logic [31:0] share;
      share = 0;
      for (int b = 0; b < 8; b++) if (low[b]) share ^= part[b];
      if (!low_of.exists(share & mask)) low_of[share & mask] = low;
    end
    for (int high = 4; high < 256; high++) begin
      logic [31:0] wanted;
      wanted = base;
      for (int b = 0; b < 8; b++) if (high[b]) wanted ^= part[8 + b];
      wanted = (wanted & mask) ^ row;
      if (low_of.exists(wanted)) return (high << 8) | low_of[wanted];
    end
    return -1;
  endfunction

  // Translated first packets from inside port 0 whose flows home in one row, back to back, so
  // that each waits in the engine for the one before (about 2.6 us each). The first comes from
  // the given client and port, the others from further hosts of its network. With client_open
  // set the client's flow is already open, so it only names the row and every packet comes from
  // a further host. Returns once the last has been received.
  localparam int ROW_PACKETS = 8;

  task automatic first_packets_one_row(ip_t client, ip_t server, int first_port, output int last_id,
                                       input bit client_open = 0);
    placement_t first;
    ip_t hosts[ROW_PACKETS];
    int ports[ROW_PACKETS];
    int found;
    int host;
    int received;
    first = place(hash_key, nat_addr, client, server, 16'(first_port), 16'd53, 8'd17);
    found = 0;
    if (!client_open) begin
      hosts[0] = client;
      ports[0] = first_port;
      found = 1;
    end
    for (host = 1; host < 255 && found < ROW_PACKETS; host++) begin
      ip_t candidate;
      int port;
      candidate = {client[31:8], 8'(host)};
      if (candidate == client) continue;
      port = row_source_port(candidate, server, {first.hash[31], 11'd0, first.home[19:6], 6'd0});
      if (port < 0) continue;
      hosts[found] = candidate;
      ports[found] = port;
      found++;
    end
    if (found < ROW_PACKETS) begin
      fail(case_name, "no sources found for one row");
      last_id = -1;
      return;
    end
    $display("%t %0d first packets %s %s:%0d on in row %04x of channel %0d", $realtime, ROW_PACKETS,
             client_open ? "after" : "from", ip_text(client), first_port, first.home[19:6], first.hash[31]);
    received = phy[0].model.frames_sent;
    foreach (ports[i]) begin
      last_id = next_frame_id;
      send(0, udp_frame(0, ROUTER_MAC, hosts[i], server, 16'(ports[i]), 16'd53), $sformatf("first packet %0d", i));
    end
    wait (phy[0].model.frames_sent == received + ROW_PACKETS);
  endtask

  // Each packet is handled with the NAT address and inside port it saw at the end of its
  // reception. The writes land while the later packets still wait for those before them.
  task automatic case_nat_change_in_engine();
    int last_id;

    // NAT_ADDR0
    first_packets_one_row(inside_ip(0, 53), outside_ip(0, 53), 55000, last_id);
    if (last_id < 0) return;
    reg_write(REG_CONTROL, 32'h0);
    write_nat_addr(0, NAT0_CHANGED);
    wait_frame(last_id, 60.0);
    if (!nat_port_of.exists(last_id)) fail(case_name, "last packet before the NAT_ADDR0 change not translated");
    reg_write(REG_CONTROL, 32'h1);
    #(5_000);

    // PAIR_INSIDE, port 1 made the inside port of pair 0
    first_packets_one_row(inside_ip(0, 54), outside_ip(0, 54), 56000, last_id);
    if (last_id < 0) return;
    reg_write(REG_CONTROL, 32'h0);
    write_pair_inside(2'b01);
    wait_frame(last_id, 60.0);
    if (!nat_port_of.exists(last_id)) fail(case_name, "last packet before the PAIR_INSIDE change not translated");

    // a frame that never left is settled as lost, for the counters to judge
    if (outstanding(0) != 0) begin
      #(50_000);
      settle_aged($realtime);
    end
  endtask

  // time of the last verdict released for a frame of each port
  realtime verdict_released_at[4] = '{-1.0, -1.0, -1.0, -1.0};

  always @(posedge clk_flow) begin
    if (engine_probe[0].release_verdict) verdict_released_at[engine_probe[0].verdict.ingress] = $realtime;
    if (engine_probe[1].release_verdict) verdict_released_at[engine_probe[1].verdict.ingress] = $realtime;
  end

  // An outbound packet of a translated flow that arrives on the inside port of the other pair is
  // rewritten with the NAT address of the flow's pair as it saw it at the end of its reception.
  // The packet waits in its row behind first packets while NAT_ADDR0 changes.
  task automatic case_cross_pair_nat_change();
    ip_t client;
    ip_t server;
    ip_t address_seen;
    int client_l4;
    int opening_id;
    int nat_port;
    int last_id;
    int received;
    realtime start;
    realtime changed;
    client = inside_ip(0, 57);
    server = outside_ip(0, 57);
    client_l4 = 57000;

    // translated flow from port 0, one exchange
    opening_id = next_frame_id;
    udp_exchange(0, client, client_l4, 1, server, 53, 1, 1);
    if (!nat_port_of.exists(opening_id)) return;
    nat_port = nat_port_of[opening_id];
    address_seen = nat_addr[0];
    $display("%t flow %s:%0d to %s:53 translated to %s:%0d", $realtime, ip_text(client), client_l4,
             ip_text(server), ip_text(address_seen), nat_port);

    // First packets in the flow's row, then the flow's packet on port 2 right behind them. The
    // CONTROL write is held before its last bit meanwhile, so that the ports close as soon as that
    // packet has been received and NAT_ADDR0 changes about 6 us sooner than after a whole write.
    keep_egress = 1;
    spi.hold_before_bit = 55;
    fork
      reg_write(REG_CONTROL, 32'h0);
      begin
        first_packets_one_row(client, server, client_l4, last_id, 1);
        if (last_id >= 0) begin
          received = phy[2].model.frames_sent;
          send(2, udp_frame(2, ROUTER_MAC, client, server, 16'(client_l4), 16'd53), "flow packet on port 2");
          wait (phy[2].model.frames_sent == received + 1);
        end
        wait (spi.held);
        spi.release_hold = 1;
      end
    join
    if (last_id < 0) return;

    // NAT_ADDR0 changed while the packet waits
    write_nat_addr(0, address_seen ^ 32'h0000_0a00);
    changed = rx_settings[rx_settings.size() - 1].settled;

    // its frame at port 3 with the address and port from before the change
    start = $realtime;
    while (egress_kept[3].size() == 0 && $realtime - start < 60_000.0) #(200);
    if (egress_kept[3].size() != 1) begin
      fail(case_name, $sformatf("%0d frames at egress 3, one expected", egress_kept[3].size()));
    end else begin
      bytes_t frame;
      ip_t source;
      int source_l4;
      frame = egress_kept[3][0].data;
      if (frame.size() < 38 || get16(frame, 12) != ETHERTYPE_IPV4 || frame[14] != 8'h45 || frame[23] != 8'd17 ||
          get32(frame, 30) != server || get16(frame, 36) != 16'd53) begin
        fail(case_name, $sformatf("frame at egress 3 is not the flow's packet: %s", hex(frame, 0, 40)));
      end else begin
        source = get32(frame, 26);
        source_l4 = int'(get16(frame, 34));
        if (source != address_seen || source_l4 != nat_port)
          fail(case_name, $sformatf("flow packet of port 2 left with source %s:%0d, expected %s:%0d",
                                    ip_text(source), source_l4, ip_text(address_seen), nat_port));
      end
    end

    // The case shows the rule only if the engine held the new address before the packet's verdict.
    if (verdict_released_at[2] < changed)
      fail(case_name, $sformatf("verdict of the port 2 packet at %t, before NAT_ADDR0 had reached the engine at %t",
                                verdict_released_at[2], changed));
    else
      $display("%t verdict of the port 2 packet %.2f us after NAT_ADDR0 reached the engine", $realtime,
               (verdict_released_at[2] - changed) / 1000.0);

    // a frame that never matched is settled as lost, for the counters to judge
    if (outstanding(0) != 0) begin
      #(50_000);
      settle_aged($realtime);
    end
  endtask
