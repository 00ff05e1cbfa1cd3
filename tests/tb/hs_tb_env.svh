// Test environment inside hs_tb_top: registers, configuration, traffic, model sequencing, checks

  string   case_name = "";

  // A planted fault (+plant=NAME) must make the case fail: it shows that each check can fail.
  string   plant = "none";

  // The controller clears the table after power-up only in builds with CLEAR_TABLE set, which
  // takes 70 ms. Otherwise the SDRAM models start as a cleared table.
  bit      clear_table = CLEAR_TABLE;
  initial begin
    sdram_a.cleared_table = !clear_table;
    sdram_b.cleared_table = !clear_table;
  end
  realtime case_started;
  real     time_limit_us = 3000.0;
  bit      finished = 0;

  // ---------------------------------------------------------------- registers

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_CONTROL = 16'h0003;
  localparam logic [15:0] REG_HASH_KEY0 = 16'h0010;
  localparam logic [15:0] REG_EGRESS_MAP = 16'h0020;
  localparam logic [15:0] REG_PAIR_INSIDE = 16'h0021;
  localparam logic [15:0] REG_NAT_ADDR0 = 16'h0022;
  localparam logic [15:0] REG_INSIDE_MAC0 = 16'h0024;
  localparam logic [15:0] REG_PORT_MAC0 = 16'h0028;
  localparam logic [15:0] REG_TICK_CYCLES = 16'h0030;
  localparam logic [15:0] REG_TIMEOUT0 = 16'h0031;
  localparam logic [15:0] REG_WALK_CYCLES = 16'h0038;
  localparam logic [15:0] REG_GUARD_CYCLES = 16'h0039;
  localparam logic [15:0] REG_GUARD0 = 16'h0040;
  localparam logic [15:0] REG_RULE_DATA0 = 16'h0080;
  localparam logic [15:0] REG_RULE_WRITE = 16'h0088;
  localparam logic [15:0] REG_RULE_READ = 16'h0089;

  bit expect_refusal = 0;

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [7:0] status;
    spi.write(address, data, status);
    if (status[0]) fail("spi", $sformatf("write %04x: unit in reset or address not mapped (status %02x)", address, status));
    if (status[1] && !expect_refusal) fail("spi", $sformatf("write before %04x was refused (status %02x)", address, status));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    spi.read(address, data, status);
    if (status[0]) fail("spi", $sformatf("read %04x: unit in reset or address not mapped (status %02x)", address, status));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail("spi", $sformatf("register %04x reads %08x, expected %08x", address, data, expected));
  endtask

  // ---------------------------------------------------------------- configuration

  logic [135:0] hash_key = 136'h6d_5a56_da25_5b0e_c241_67a3_5e0f_d0c8_f3a1;
  logic [31:0]  tick_cycles = 32'd90_000_000;
  logic [31:0]  walk_cycles = 32'hffff_ffff;
  logic [31:0]  guard_cycles = 32'd90_000;
  int           timeouts[7] = '{30, 7440, 120, 10, 30, 180, 30};
  int           guard_alpha[4] = '{4096, 4096, 4096, 4096};
  int           guard_syn_limit[4] = '{131071, 131071, 131071, 131071};
  int           guard_new_limit[4] = '{131071, 131071, 131071, 131071};
  int           guard_icmp_limit[4] = '{131071, 131071, 131071, 131071};
  int           guard_budget[4] = '{16, 16, 16, 16};

  // hosts: inside networks 10.0.0.0/8 on ports 0 and 2, outside on ports 1 and 3
  localparam logic [31:0] NAT0 = 32'hc633_6401;   // 198.51.100.1
  localparam logic [31:0] NAT1 = 32'hcb00_7101;   // 203.0.113.1

  function automatic mac_t host_mac(int port, int host);
    /* verilator no_inline_task */
    return {8'h02, 8'h10, 8'(port), 8'h00, 16'(host)};
  endfunction

  function automatic ip_t inside_ip(int pair, int host);
    /* verilator no_inline_task */
    return {8'd10, 8'(pair), 16'(host)};
  endfunction

  function automatic ip_t server_ip(int pair, int host);
    /* verilator no_inline_task */
    return {8'd10, 8'd1, 8'(pair), 8'(host)};
  endfunction

  function automatic ip_t plain_ip(int pair, int host);
    /* verilator no_inline_task */
    return {8'd10, 8'd2, 8'(pair), 8'(host)};
  endfunction

  function automatic ip_t outside_ip(int pair, int host);
    /* verilator no_inline_task */
    return {8'd192, 8'd0, 8'(2 + pair), 8'(host)};
  endfunction

  function automatic policy_rule_t make_rule(logic [31:0] src_ip, int src_prefix, logic [31:0] dst_ip,
                                             int dst_prefix, int proto, logic [3:0] ingress_mask,
                                             bit permit, bit nat, int dst_port_lo = 0,
                                             int dst_port_hi = 65535);
    /* verilator no_inline_task */
    policy_rule_t rule;
    rule = '0;
    rule.src_ip = src_ip;
    rule.dst_ip = dst_ip;
    rule.src_prefix = 6'(src_prefix);
    rule.dst_prefix = 6'(dst_prefix);
    rule.src_port_lo = 16'd0;
    rule.src_port_hi = 16'hffff;
    rule.dst_port_lo = 16'(dst_port_lo);
    rule.dst_port_hi = 16'(dst_port_hi);
    rule.proto = (proto < 0) ? 8'd0 : 8'(proto);
    rule.proto_any = proto < 0;
    rule.ingress_mask = ingress_mask;
    rule.valid = 1;
    rule.permit = permit;
    rule.nat = nat;
    return rule;
  endfunction

  task automatic load_rule(int index, policy_rule_t rule);
    logic [255:0] bits;
    bits = rule;
    for (int i = 0; i < 8; i++) reg_write(REG_RULE_DATA0 + 16'(i), bits[32*i +: 32]);
    reg_write(REG_RULE_WRITE, 32'(index));
    hs_ref_set_rule(index, bits);
  endtask

  // rules most cases use
  task automatic load_default_rules();
    load_rule(0, make_rule(0, 0, 0, 0, 6, 4'b1111, 0, 0, 23, 23));
    load_rule(1, make_rule(32'h0a02_0000, 16, 0, 0, -1, 4'b0101, 1, 0));
    load_rule(2, make_rule(32'h0a00_0000, 8, 0, 0, -1, 4'b0101, 1, 1));
    load_rule(3, make_rule(0, 0, 32'h0a01_0000, 16, 6, 4'b1010, 1, 0, 80, 80));
    load_rule(4, make_rule(0, 0, 32'h0a01_0000, 16, 17, 4'b1010, 1, 0, 5000, 5100));
    load_rule(5, make_rule(0, 0, 32'h0a01_0000, 16, 1, 4'b1010, 1, 0));
  endtask

  task automatic write_config();
    reg_write(REG_CONTROL, 32'h0);
    for (int i = 0; i < 5; i++)
      reg_write(REG_HASH_KEY0 + 16'(i), (i == 4) ? {24'd0, hash_key[7:0]} : hash_key[135 - 32*i -: 32]);
    reg_write(REG_EGRESS_MAP, {24'd0, egress_map});
    reg_write(REG_PAIR_INSIDE, {30'd0, pair_inside});
    reg_write(REG_NAT_ADDR0, nat_addr[0]);
    reg_write(REG_NAT_ADDR0 + 1, nat_addr[1]);
    for (int pair = 0; pair < 2; pair++) begin
      reg_write(REG_INSIDE_MAC0 + 16'(2*pair), {16'd0, inside_mac[pair][47:32]});
      reg_write(REG_INSIDE_MAC0 + 16'(2*pair + 1), inside_mac[pair][31:0]);
    end
    for (int p = 0; p < 4; p++) begin
      reg_write(REG_PORT_MAC0 + 16'(2*p), {16'd0, port_mac[p][47:32]});
      reg_write(REG_PORT_MAC0 + 16'(2*p + 1), port_mac[p][31:0]);
    end
    reg_write(REG_TICK_CYCLES, tick_cycles);
    for (int i = 0; i < 7; i++) reg_write(REG_TIMEOUT0 + 16'(i), 32'(timeouts[i]));
    reg_write(REG_WALK_CYCLES, walk_cycles);
    reg_write(REG_GUARD_CYCLES, guard_cycles);
    for (int p = 0; p < 4; p++) begin
      reg_write(REG_GUARD0 + 16'(8*p), 32'(guard_alpha[p]));
      reg_write(REG_GUARD0 + 16'(8*p + 1), 32'(guard_syn_limit[p]));
      reg_write(REG_GUARD0 + 16'(8*p + 2), 32'(guard_new_limit[p]));
      reg_write(REG_GUARD0 + 16'(8*p + 3), 32'(guard_icmp_limit[p]));
      reg_write(REG_GUARD0 + 16'(8*p + 4), 32'(guard_budget[p]));
    end

    // the same in the model
    hs_ref_set_hash_key(hash_key);
    hs_ref_set_nat_addr(0, nat_addr[0]);
    hs_ref_set_nat_addr(1, nat_addr[1]);
    hs_ref_set_pair_inside(int'(pair_inside));
    for (int i = 0; i < 7; i++) hs_ref_set_timeout(i, timeouts[i]);
    for (int p = 0; p < 4; p++)
      hs_ref_set_guard(p, guard_alpha[p], guard_syn_limit[p], guard_new_limit[p], guard_icmp_limit[p],
                       guard_budget[p]);
  endtask

  // ---------------------------------------------------------------- settings changed in traffic

  // A write takes effect at its last data bit, which comes at most this long before reg_write
  // returns (half a clock, the deselect time and the poll for the answer), and reaches every unit
  // within 1 us of that bit.
  localparam realtime LAST_BIT_LEAD = 400.0;
  localparam realtime SETTLE_TIME = 1000.0;

  task automatic write_nat_addr(int pair, ip_t address);
    rx_setting_t old_setting;
    old_setting = rx_mirror();
    reg_write(REG_NAT_ADDR0 + 16'(pair), address);
    nat_addr[pair] = address;
    add_rx_setting(old_setting, $realtime - LAST_BIT_LEAD, $realtime + SETTLE_TIME);
  endtask

  task automatic write_pair_inside(logic [1:0] bits);
    rx_setting_t old_setting;
    old_setting = rx_mirror();
    reg_write(REG_PAIR_INSIDE, {30'd0, bits});
    pair_inside = bits;
    add_rx_setting(old_setting, $realtime - LAST_BIT_LEAD, $realtime + SETTLE_TIME);
  endtask

  // A MAC address takes effect when its second register is written.
  task automatic write_inside_mac(int pair, mac_t value);
    tx_setting_t old_setting;
    old_setting = tx_mirror();
    reg_write(REG_INSIDE_MAC0 + 16'(2*pair), {16'd0, value[47:32]});
    reg_write(REG_INSIDE_MAC0 + 16'(2*pair + 1), value[31:0]);
    inside_mac[pair] = value;
    add_tx_setting(old_setting, $realtime - LAST_BIT_LEAD, $realtime + SETTLE_TIME);
  endtask

  task automatic write_port_mac(int port, mac_t value);
    tx_setting_t old_setting;
    old_setting = tx_mirror();
    reg_write(REG_PORT_MAC0 + 16'(2*port), {16'd0, value[47:32]});
    reg_write(REG_PORT_MAC0 + 16'(2*port + 1), value[31:0]);
    port_mac[port] = value;
    add_tx_setting(old_setting, $realtime - LAST_BIT_LEAD, $realtime + SETTLE_TIME);
  endtask

  // The model is given the receive setting each packet saw before it is asked.
  int model_rx_setting = -1;

  // A frame received before the first change saw the setting that change saved first.
  function automatic void model_sees(int setting);
    if (setting < 0 && rx_settings.size() != 0) setting = 0;
    if (setting < 0 || setting == model_rx_setting) return;
    hs_ref_set_nat_addr(0, int'(rx_settings[setting].nat_addr[0]));
    hs_ref_set_nat_addr(1, int'(rx_settings[setting].nat_addr[1]));
    hs_ref_set_pair_inside(int'(rx_settings[setting].pair_inside));
    model_rx_setting = setting;
  endfunction

  // power-up, configuration and opening of the ports
  bit ports_open = 0;

  task automatic bring_up();
    logic [31:0] data;
    realtime start;
    nat_addr[0] = NAT0;
    nat_addr[1] = NAT1;
    inside_mac[0] = 48'h02_20_00_00_00_01;
    inside_mac[1] = 48'h02_20_00_00_00_03;
    for (int p = 0; p < 4; p++) port_mac[p] = {40'h02_30_00_00_00, 8'(p)};
    reset_n = 0;
    #(1000);
    reset_n = 1;
    #(2000);
    reg_check(REG_ID, 32'h4853_4657);
    write_config();
    load_default_rules();

    // the table is cleared after power-up before the ports open
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[0]) break;
      if ($realtime - start > 200_000_000.0) begin
        fail("bring-up", "table not ready after 200 ms");
        break;
      end
      #(20_000);
    end
    $display("%t table ready after %.1f us", $realtime, ($realtime - start) / 1000.0);
    reg_write(REG_CONTROL, 32'h1);
    wait_receive_sides("bring-up");
    ports_open = 1;
  endtask

  // After a sys domain reset each receive side stays in reset until it has counted 1 ms of
  // steady RXC (STATUS bit 8).
  // the first STATUS read of the wait, for cases that check the hold itself
  realtime     receive_wait_read_time = -1.0;
  logic [31:0] receive_wait_status;

  task automatic wait_receive_sides(string where);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(REG_STATUS, data);
      if (receive_wait_read_time < 0.0) begin
        receive_wait_read_time = $realtime;
        receive_wait_status = data;
      end
      if (!data[8]) break;
      if ($realtime - start > 2_000_000.0) begin
        fail(where, "a receive side still in reset 2 ms after the table was ready");
        break;
      end
      #(20_000);
    end
    $display("%t receive sides out of reset", $realtime);
  endtask

  // ---------------------------------------------------------------- traffic

  string frame_names[int];

  // A gap above 0 asks for exactly that many idle bytes after the frame before, which must
  // already be queued or on the wire.
  task automatic send(int port, bytes_t frame, string name = "", int gap = 0);
    wire_frame_t item;
    item.data = frame;
    item.id = next_frame_id++;
    item.aborted = 0;
    item.coding = 0;
    item.gap = gap;
    item.gap_before = 0;
    frame_names[item.id] = name;
    to_dut[port].push_back(item);
  endtask

  // hold the port's queue short so the frames leave at line rate, not all at once
  task automatic send_paced(int port, bytes_t frame, string name = "", int depth = 4);
    while (to_dut[port].size() >= depth) #(100);
    send(port, frame, name);
  endtask

  function automatic bytes_t tcp_frame(int port, mac_t destination_mac, ip_t source, ip_t destination,
                                       logic [15:0] source_port, logic [15:0] destination_port,
                                       logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
                                       int payload = 0, logic [15:0] window = 16'd8192,
                                       int wscale = -1, int vlan = -1);
    return ethernet_frame(destination_mac, host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                          ipv4_packet(source, destination, 8'd6,
                                      tcp_segment(source, destination, source_port, destination_port,
                                                  seq, ack, flags, window, wscale,
                                                  pattern(payload, int'(seq)))), vlan);
  endfunction

  function automatic bytes_t udp_frame(int port, mac_t destination_mac, ip_t source, ip_t destination,
                                       logic [15:0] source_port, logic [15:0] destination_port,
                                       int payload = 18, int vlan = -1);
    /* verilator no_inline_task */
    return ethernet_frame(destination_mac, host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                          ipv4_packet(source, destination, 8'd17,
                                      udp_datagram(source, destination, source_port, destination_port,
                                                   pattern(payload, int'(source_port)))), vlan);
  endfunction

  function automatic bytes_t icmp_frame(int port, mac_t destination_mac, ip_t source, ip_t destination,
                                        bit reply, logic [15:0] identifier, logic [15:0] number,
                                        int payload = 18);
    /* verilator no_inline_task */
    return ethernet_frame(destination_mac, host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                          ipv4_packet(source, destination, 8'd1,
                                      icmp_echo(reply, identifier, number, pattern(payload, int'(number)))));
  endfunction

  // ---------------------------------------------------------------- model sequencing

  typedef struct {
    int          engine;
    descriptor_t desc;
    int          tick;
    longint      interval;
    realtime     at;
    bit          has_verdict;
    verdict_t    verdict;
  } accept_t;

  accept_t accepted[$];
  int      model_calls = 0;
  int      verdict_mismatches = 0;
  bit      resync[4] = '{0, 0, 0, 0};
  int      slots_used[2][$];
  int      nat_port_of[int];
  logic [20:0] slot_of[int];   // channel and slot of the entry a frame used

  bit trace = 0;

  function automatic void note_acceptance(int engine, descriptor_t desc, int tick, longint interval);
    accept_t entry;
    if (trace)
      $display("%t engine %0d takes port %0d seq %0d epoch %0d key %h dir %0d flags %02x length %0d", $realtime,
               engine, desc.ingress, desc.seq, desc.epoch, desc.key, desc.dir, desc.tcp_flags, desc.l4_length);
    entry.engine = engine;
    entry.desc = desc;
    entry.tick = tick;
    entry.interval = interval;
    entry.at = $realtime;
    entry.has_verdict = 0;
    accepted.push_back(entry);
  endfunction

  function automatic void note_verdict(int engine, verdict_t verdict);
    if (trace)
      $display("%t engine %0d verdict port %0d seq %0d epoch %0d forward %0d %s nat %0d %s:%0d", $realtime, engine,
               verdict.ingress, verdict.seq, verdict.epoch, verdict.forward, hs_tb_board::reason_name(int'(verdict.reason)),
               verdict.nat_op, ip_text(verdict.nat_ip), verdict.nat_port);
    foreach (accepted[i])
      if (accepted[i].engine == engine && !accepted[i].has_verdict &&
          accepted[i].desc.ingress == verdict.ingress && accepted[i].desc.seq == verdict.seq &&
          accepted[i].desc.epoch == verdict.epoch) begin
        accepted[i].has_verdict = 1;
        accepted[i].verdict = verdict;
        run_model();
        return;
      end
    fail($sformatf("engine %0d", engine),
         $sformatf("verdict for port %0d seq %0d epoch %0d without an accepted descriptor",
                   verdict.ingress, verdict.seq, verdict.epoch));
  endfunction

  // the port's descriptor against the testbench's own parse of the frame
  function automatic bit descriptor_matches(int id, descriptor_t desc);
    parsed_t p;
    placement_t where;
    p = items[id].parsed;
    where = place(hash_key, nat_addr, p.src_ip, p.dst_ip, p.src_port, p.dst_port, p.proto);
    return desc.key == where.key && desc.dir == where.dir && desc.tcp_flags == p.tcp_flags &&
           desc.tcp_seq == p.tcp_seq && desc.tcp_ack == p.tcp_ack && desc.tcp_window == p.tcp_window &&
           desc.l4_length == p.l4_length && desc.flags.wscale_ok == p.wscale_ok &&
           (!p.wscale_ok || desc.tcp_wscale == p.tcp_wscale) &&
           desc.flags.icmp_reply == (p.proto == 8'd1 && p.icmp_type == 8'd0);
  endfunction

  // engine of the channel that holds the frame's flow
  function automatic int frame_channel(int id);
    parsed_t p;
    p = items[id].parsed;
    return place(hash_key, nat_addr, p.src_ip, p.dst_ip, p.src_port, p.dst_port, p.proto).channel;
  endfunction

  // Packets go to the model in the order the engines accepted them, each once its verdict is out,
  // because a POLICY_FULL refusal depends on timing the model cannot see.
  function automatic void run_model();
    while (accepted.size() != 0 && accepted[0].has_verdict) begin
      accept_t entry;
      int id;
      int position;
      int ingress;
      logic [66:0] predicted;
      verdict_t expected;
      entry = accepted.pop_front();
      if (plant == "descriptor" && model_calls == 0) entry.desc.l4_length ^= 16'h1;
      ingress = int'(entry.desc.ingress);
      // Each engine takes its own descriptors, so a port's frames can reach the model out of wire
      // order when they went to different engines. A descriptor takes the first waiting frame it
      // describes. Frames of the other engine ahead of it keep waiting, and frames of its own
      // engine ahead of it are an error, unless a reset caught them.
      id = -1;
      position = -1;
      foreach (awaiting[ingress][k])
        if (descriptor_matches(awaiting[ingress][k], entry.desc)) begin
          position = k;
          break;
        end
      for (int k = 0; k < position && id < 0 && !resync[ingress]; k++)
        if (frame_channel(awaiting[ingress][k]) == entry.engine) begin
          id = awaiting[ingress][k];
          fail($sformatf("port %0d", ingress),
               $sformatf("descriptor seq %0d passes %s of the same engine", entry.desc.seq, describe(id)));
        end
      if (id < 0 && position >= 0) begin
        int kept[$];
        foreach (awaiting[ingress][k]) begin
          int candidate;
          candidate = awaiting[ingress][k];
          if (k == position) id = candidate;
          else if (k < position && frame_channel(candidate) == entry.engine) begin
            // dropped by the port while its domain was reset
            items[candidate].outcome = DROP;
            items[candidate].reason = 10;
            reset_missing[ingress]++;
          end else kept.push_back(candidate);
        end
        awaiting[ingress] = kept;
      end else if (id >= 0) begin
        foreach (awaiting[ingress][k]) if (awaiting[ingress][k] == id) begin
          awaiting[ingress].delete(k);
          break;
        end
      end else if (awaiting[ingress].size() != 0 && !resync[ingress]) begin
        id = awaiting[ingress].pop_front();
        fail($sformatf("port %0d", ingress),
             $sformatf("descriptor seq %0d does not describe %s: key %h dir %0d flags %02x seq %08x ack %08x window %0d length %0d",
                       entry.desc.seq, describe(id), entry.desc.key, entry.desc.dir, entry.desc.tcp_flags,
                       entry.desc.tcp_seq, entry.desc.tcp_ack, entry.desc.tcp_window, entry.desc.l4_length));
      end
      if (id < 0) begin
        fail($sformatf("port %0d", ingress), $sformatf("descriptor seq %0d with no frame waiting for it", entry.desc.seq));
        continue;
      end

      model_sees(items[id].rx_setting);
`ifdef HS_TB_STANDIN
      // the stand-in engines have already asked the model
      predicted = entry.verdict;
`else
      // the engine's own NAT port for a new translated flow, which the model takes if it is free
      hs_ref_process(entry.desc, entry.tick, entry.interval,
                     int'(entry.verdict.reason == REASON_POLICY_FULL),
                     (entry.verdict.nat_op == NAT_REWRITE_SRC) ? int'(entry.verdict.nat_port) : 0, predicted);
`endif
      if (hs_ref_last_nat_port_refused() != 0)
        fail($sformatf("engine %0d", entry.engine),
             $sformatf("%s: NAT port %0d handed out while taken", describe(id), entry.verdict.nat_port));
      model_calls++;
      expected = verdict_t'(predicted);
      if (plant == "verdict" && model_calls == 1) expected.forward = !expected.forward;
      if (hs_ref_last_descriptor_mismatch() != 0)
        fail($sformatf("port %0d", ingress), $sformatf("descriptor of %s differs from the model's key, channel, home or NAT flags",
                                                        describe(id)));
      if (entry.verdict != expected) begin
        verdict_mismatches++;
        fail($sformatf("engine %0d", entry.engine),
             $sformatf("%s: verdict forward %0d %s nat %0d %s:%0d, model forward %0d %s nat %0d %s:%0d",
                       describe(id), entry.verdict.forward, hs_tb_board::reason_name(int'(entry.verdict.reason)),
                       entry.verdict.nat_op, ip_text(entry.verdict.nat_ip), entry.verdict.nat_port,
                       expected.forward, hs_tb_board::reason_name(int'(expected.reason)), expected.nat_op,
                       ip_text(expected.nat_ip), expected.nat_port));
      end
      if (expected.nat_op == 1) nat_port_of[id] = int'(expected.nat_port);
      if (hs_ref_last_path() != 0) slot_of[id] = {hs_ref_last_channel(), 20'(hs_ref_last_slot())};
      if (hs_ref_last_path() != 0) slots_used[hs_ref_last_channel()].push_back(hs_ref_last_slot());
      if (hs_ref_last_path() == 3 && expected.nat_op == 1)
        slots_used[hs_ref_last_channel()].push_back(hs_ref_last_alias_slot());
      resolve(id, expected.forward, int'(expected.reason), int'(expected.nat_op), expected.nat_ip,
              expected.nat_port);
    end
    rematch();
    retire();
  endfunction

  // ---------------------------------------------------------------- resets

  // Descriptors accepted but without a verdict when the flow domain went into reset become RESET
  // drops at their ports. The model does not see them, and the engine may or may not have written
  // their records, so cases keep such traffic to flows whose verdicts cannot depend on that write.
  function automatic void flow_reset_seen();
    accept_t kept[$];
    foreach (accepted[i]) begin
      if (accepted[i].has_verdict) begin
        kept.push_back(accepted[i]);
        continue;
      end
      for (int k = 0; k < awaiting[accepted[i].desc.ingress].size(); k++) begin
        int id;
        id = awaiting[accepted[i].desc.ingress][k];
        if (descriptor_matches(id, accepted[i].desc)) begin
          awaiting[accepted[i].desc.ingress].delete(k);
          items[id].outcome = DROP;
          items[id].reason = 10;
          reset_missing[items[id].ingress]++;
          break;
        end
      end
    end
    accepted = kept;
    for (int p = 0; p < 4; p++) begin
      tolerate(p);
      resync[p] = 1;
    end
    hs_ref_reset_flow();
    run_model();
  endfunction

  // A clk_sys reset loses every frame in the gateway and clears the table.
  function automatic void sys_reset_seen();
    foreach (accepted[i]) begin
      int ingress;
      ingress = int'(accepted[i].desc.ingress);
      for (int k = 0; k < awaiting[ingress].size(); k++)
        if (descriptor_matches(awaiting[ingress][k], accepted[i].desc)) begin
          int id;
          id = awaiting[ingress][k];
          awaiting[ingress].delete(k);
          items[id].outcome = DROP;
          items[id].reason = 10;
          items[id].uncounted = 1;
          break;
        end
    end
    accepted.delete();
    for (int p = 0; p < 4; p++) begin
      tolerate(p, 1);
      resync[p] = 1;
      closed[p] = 1;
    end
    sdram_a.relaxed_until = $realtime + 2000.0;
    sdram_b.relaxed_until = $realtime + 2000.0;
    if (!clear_table) begin
      sdram_a.clear();
      sdram_b.clear();
    end
    hs_ref_reset_sys();
    run_model();
  endfunction

  // ---------------------------------------------------------------- monitors

  realtime last_egress = 0;
  int      clock_losses[4] = '{0, 0, 0, 0};

  // egress frames as the scoreboard gets them, kept only for cases that read them
  bit          keep_egress = 0;
  wire_frame_t egress_kept[4][$];

  initial begin
    forever begin
      #(50);
      for (int p = 0; p < 4; p++) begin
        while (sent[p].size() != 0) begin
          wire_frame_t frame;
          frame = sent[p].pop_front();
          if (frame.gap > 0 && frame.gap_before != frame.gap)
            fail($sformatf("phy%0d", p), $sformatf("frame %0d went out after %0d idle bytes, not the %0d asked for",
                                                   frame.id, frame.gap_before, frame.gap));
          if (trace)
            $display("%t port %0d frame %0d %s sent, %0d bytes", $realtime, p, frame.id,
                     frame_names.exists(frame.id) ? frame_names[frame.id] : "", frame.data.size());
          frame_sent(frame, p, frame_names.exists(frame.id) ? frame_names[frame.id] : "");
          frame_names.delete(frame.id);
        end
        while (from_dut[p].size() != 0) begin
          wire_frame_t frame;
          frame = from_dut[p].pop_front();
          last_egress = $realtime;
          if (plant == "egress_byte" && forwarded == 0 && frame.data.size() > 40) frame.data[40] ^= 8'h01;
          if (keep_egress) egress_kept[p].push_back(frame);
          frame_received(frame, p);
        end
      end
      retire();
    end
  end

  // overall time limit
  initial begin
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    if (!finished) begin
      fail("testbench", $sformatf("time limit of %.0f us reached", time_limit_us));
      $display("FAIL %s (time-out)", case_name);
      $finish;
    end
  end

  // ---------------------------------------------------------------- end of case

  function automatic bit settled();
    for (int p = 0; p < 4; p++) if (to_dut[p].size() != 0 || sent[p].size() != 0) return 0;
    if (phy[0].model.state == phy[0].model.DATA || phy[1].model.state == phy[1].model.DATA ||
        phy[2].model.state == phy[2].model.DATA || phy[3].model.state == phy[3].model.DATA ||
        phy[0].model.state == phy[0].model.PREAMBLE || phy[1].model.state == phy[1].model.PREAMBLE ||
        phy[2].model.state == phy[2].model.PREAMBLE || phy[3].model.state == phy[3].model.PREAMBLE)
      return 0;
    return accepted.size() == 0 && outstanding(0) == 0;
  endfunction

  // wait until a frame is settled: dropped, or forwarded and seen at its egress
  task automatic wait_frame(int id, real limit_us = 200.0);
    realtime start;
    start = $realtime;
    while (!done.exists(id)) begin
      #(200);
      if ($realtime - start > limit_us * 1000.0) begin
        fail("wait", $sformatf("frame %0d not settled after %.0f us", id, limit_us));
        return;
      end
    end
  endtask

  // send and wait for the outcome, as a host waits for the answer before replying
  task automatic exchange(int port, bytes_t frame, string name = "");
    int id;
    id = next_frame_id;
    send(port, frame, name);
    wait_frame(id);
  endtask

  task automatic drain(real quiet_us = 60.0, real limit_us = 2000.0);
    realtime start;
    start = $realtime;
    forever begin
      #(1000);
      if (settled() && $realtime - last_egress > quiet_us * 1000.0) break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail("drain", $sformatf("traffic not settled after %.0f us", limit_us));
        foreach (accepted[i])
          if (i < 4)
            $display("%t waiting: engine %0d port %0d seq %0d epoch %0d taken at %t, verdict %0d", $realtime,
                     accepted[i].engine, accepted[i].desc.ingress, accepted[i].desc.seq, accepted[i].desc.epoch,
                     accepted[i].at, accepted[i].has_verdict);
        break;
      end
    end
  endtask

  // SDRAM contents of every slot the model used or the design wrote must equal the model's copy.
  // A slot only the design wrote shows an entry the model never made, such as a second entry of
  // one key.
  function automatic void compare_slot(int c, int slot);
    for (int beat = 0; beat < 8; beat++) begin
      bit [39:0] model_beat;
      logic [39:0] stored;
      hs_ref_raw_beat(c, slot, beat, model_beat);
      stored = (c == 0) ? sdram_a.peek(sdram_a.slot_beat(20'(slot), beat))
                        : sdram_b.peek(sdram_b.slot_beat(20'(slot), beat));
      if (stored !== model_beat) begin
        fail("table", $sformatf("channel %0d slot %05x beat %0d holds %010x, model %010x", c, slot, beat,
                                stored, model_beat));
        break;
      end
    end
  endfunction

  task automatic compare_table();
    int compared;
    int written_only;
    compared = 0;
    written_only = 0;
    for (int c = 0; c < 2; c++) begin
      int seen[int];
      int written[$];
      foreach (slots_used[c][i]) begin
        if (seen.exists(slots_used[c][i])) continue;
        seen[slots_used[c][i]] = 1;
        compare_slot(c, slots_used[c][i]);
        compared++;
      end
      if (c == 0) sdram_a.written_slots(written);
      else sdram_b.written_slots(written);
      foreach (written[i]) begin
        if (seen.exists(written[i])) continue;
        compare_slot(c, written[i]);
        written_only++;
      end
    end
    $display("%t compared %0d table slots with the model, and %0d more that only the design wrote", $realtime,
             compared, written_only);
  endtask

  // port and outcome counters against what the scoreboard saw
`ifdef HS_TB_STANDIN
  bit check_counters = 0;
`else
  bit check_counters = 1;
`endif

  // Ports that saw no frame either way are skipped, since each counter read costs 7 us.
  task automatic compare_counters();
    for (int p = 0; p < 4; p++) begin
      longint spread;
      spread = 0;
      if (port_count[p][RX_FRAMES] + port_count[p][RX_RUNTS] + port_count[p][RX_FCS_ERRORS] +
          port_count[p][RX_OVERSIZE] + port_count[p][TX_FRAMES] + tolerated[p] == 0) continue;
      for (int k = 0; k < 12; k++) begin
        logic [31:0] value;
        longint expected;
        if (k == 8 || k == 9) expected = 0;
        else if (k == 11) expected = clock_losses[p];
        else expected = port_count[p][k];
        reg_read(16'h0100 + 16'(16 * p + k), value);
        if (k == 0 ? (longint'(value) < expected || longint'(value) > expected + tolerated[p])
                   : longint'(value) != expected)
          fail("counters", $sformatf("port %0d counter %0d is %0d, expected %0d (%0d frames caught by resets)",
                                     p, k, value, expected, tolerated[p]));
      end

      // frames caught by a reset may land in FORWARD, RESET or NOT_READY, or in none
      for (int r = 0; r < 14; r++) begin
        logic [31:0] value;
        bit loose;
        loose = r == 0 || r == 10 || r == 13;
        reg_read(16'h0140 + 16'(16 * p + r), value);
        if (loose) spread += longint'(value) - outcome_count[p][r];
        if (longint'(value) < outcome_count[p][r] || (!loose && longint'(value) != outcome_count[p][r]))
          fail("counters", $sformatf("port %0d outcome %s is %0d, expected %0d", p, hs_tb_board::reason_name(r),
                                     value, outcome_count[p][r]));
      end
      if (spread > tolerated[p])
        fail("counters", $sformatf("port %0d has %0d more outcomes than frames", p, spread - tolerated[p]));
    end
  endtask

  task automatic finish_case();
    drain();
    settle_tolerated();
    retire();
    void'(outstanding(1));
    if (plant == "counter") outcome_count[0][0]++;
    if (plant == "table" && slots_used[0].size() + slots_used[1].size() != 0) begin
      int channel;
      channel = (slots_used[0].size() != 0) ? 0 : 1;
      if (channel == 0) sdram_a.flip(sdram_a.slot_beat(20'(slots_used[0][0]), 1), 0);
      else sdram_b.flip(sdram_b.slot_beat(20'(slots_used[1][0]), 1), 0);
    end
    if (check_counters) compare_counters();
`ifndef HS_TB_STANDIN
    compare_table();
`endif
    if (alarm !== hs_ref_alarm()[0])
      fail("alarm", $sformatf("alarm pin %b, model %0d", alarm, hs_ref_alarm()));
    $display("%t %s: %0d frames sent, %0d forwarded, %0d dropped, %0d verdicts checked, worst latency %.2f us",
             $realtime, case_name, sent_count, forwarded, dropped, model_calls, worst_latency / 1000.0);
    for (int p = 0; p < 4; p++)
      if (age_missing[p] != 0 || reset_missing[p] != 0)
        $display("%t port %0d: %0d frames missing as age drops, %0d as reset drops", $realtime, p,
                 age_missing[p], reset_missing[p]);
    foreach (port_drops[kind]) $display("%t port drops %s: %0d", $realtime, kind, port_drops[kind]);
    if (phy[0].model.gaps + phy[1].model.gaps + phy[2].model.gaps + phy[3].model.gaps != 0)
      $display("%t mean gap between back-to-back egress frames, bytes: %.2f %.2f %.2f %.2f", $realtime,
               real'(phy[0].model.gap_sum) / real'(phy[0].model.gaps + 1e-9),
               real'(phy[1].model.gap_sum) / real'(phy[1].model.gaps + 1e-9),
               real'(phy[2].model.gap_sum) / real'(phy[2].model.gaps + 1e-9),
               real'(phy[3].model.gap_sum) / real'(phy[3].model.gaps + 1e-9));
    finished = 1;
    if (errors == 0) $display("PASS %s", case_name);
    else $display("FAIL %s: %0d errors", case_name, errors);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 14);
    hs_ref_init();
    void'($value$plusargs("plant=%s", plant));
    trace = $test$plusargs("trace");
    if (plant == "latency") latency_limit = 300.0;
    if (plant == "sdram_trcd") begin
      sdram_a.t_rcd = 40.0;
      sdram_b.t_rcd = 40.0;
    end
    if ($value$plusargs("case=%s", case_name)) run_name = case_name;
    else begin
      $display("FAIL no case named (+case=NAME)");
      $finish;
    end
    case_config(case_name);
    before_bring_up(case_name);
    bring_up();
    run_case(case_name);
    finish_case();
  end
