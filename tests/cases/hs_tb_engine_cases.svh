// Engine cases: event counters, a flow reset at full load, an SDRAM row across a sys reset

  localparam logic [15:0] REG_POLICY_REQUESTS = 16'h0300;
  localparam logic [15:0] REG_POLICY_SCANS = 16'h0301;
  localparam int CORRECTED = 2;
  localparam int UNCORRECTABLE = 3;
  localparam int NAT_POOL_EMPTY = 8;
  localparam int NAT_PORTS_TAKEN = 15;

  // Register values some cases need from power-up on, set before bring-up writes them
  task automatic case_config(string name);
    if (name == "sys_reset_open_row") walk_cycles = 32'd250;
    if (name == "counter_flood_refusal") begin
      guard_cycles = 32'd4500;
      guard_alpha[0] = 65536;
      guard_icmp_limit[0] = 0;
    end
  endtask

  function automatic logic [15:0] channel_counter(int channel, int offset);
    return 16'h0200 + 16'(16 * channel + offset);
  endfunction

  task automatic counter_expect(logic [15:0] address, longint expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    $display("%t %s reads %0d, expected %0d", $realtime, what, value, expected);
    if (longint'(value) != expected) fail(case_name, $sformatf("%s reads %0d, expected %0d", what, value, expected));
  endtask

  // CONTROL bit 1, then the scoreboard's own counts start again from zero
  task automatic clear_counters();
    logic [31:0] value;
    realtime start;
    reg_write(REG_CONTROL, 32'h0000_0003);
    start = $realtime;
    do begin
      reg_read(REG_CONTROL, value);
      if ($realtime - start > 100_000.0) begin
        fail(case_name, "CONTROL bit 1 still set 100 us after the clear");
        break;
      end
    end while (value[1]);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 12; k++) port_count[p][k] = 0;
      for (int r = 0; r < 16; r++) outcome_count[p][r] = 0;
      tolerated[p] = 0;
    end
    hs_ref_clear_counters();
  endtask

  // ---------------------------------------------------------------- counters

  // Three permitted first packets, one at a time, so each takes a scan of its own
  task automatic case_counter_policy_scans();
    logic [31:0] requests, scans;
    int forwarded_before;
    reg_read(REG_POLICY_REQUESTS, requests);
    reg_read(REG_POLICY_SCANS, scans);
    forwarded_before = forwarded;
    for (int i = 0; i < 3; i++)
      exchange(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 110 + i), outside_ip(0, 110), 16'(54100 + i), 16'd53),
               "first packet");
    if (forwarded != forwarded_before + 3)
      fail(case_name, $sformatf("setup: %0d of the 3 first packets forwarded", forwarded - forwarded_before));
    counter_expect(REG_POLICY_REQUESTS, longint'(requests) + 3, "POLICY_REQUESTS");
    counter_expect(REG_POLICY_SCANS, longint'(scans) + 3, "POLICY_SCANS");
  endtask

  // Four translated flows from the inside port; the count is a level that a clear leaves alone
  task automatic case_counter_nat_ports_taken();
    longint taken[2];
    for (int i = 0; i < 4; i++) begin
      int id;
      id = next_frame_id;
      exchange(0, udp_frame(0, ROUTER_MAC, inside_ip(0, 120 + i), outside_ip(0, 120), 16'(54200 + i), 16'd53),
               "translated");
      if (!nat_port_of.exists(id)) fail(case_name, $sformatf("setup: translated flow %0d got no NAT port", i));
    end
    for (int c = 0; c < 2; c++) taken[c] = longint'(hs_ref_channel_counter(c, NAT_PORTS_TAKEN));
    if (taken[0] + taken[1] != 4)
      fail(case_name, $sformatf("setup: the model holds %0d and %0d ports taken, 4 in all expected", taken[0],
                                taken[1]));
    for (int c = 0; c < 2; c++)
      counter_expect(channel_counter(c, NAT_PORTS_TAKEN), taken[c], $sformatf("channel %0d NAT_PORTS_TAKEN", c));
    drain(5.0);
    clear_counters();
    for (int c = 0; c < 2; c++)
      counter_expect(channel_counter(c, NAT_PORTS_TAKEN), taken[c],
                     $sformatf("channel %0d NAT_PORTS_TAKEN after a clear", c));
  endtask

  // Translated first packets while the flow reset's rebuild pass runs get NAT_EMPTY, and each
  // counts in its channel's NAT_POOL_EMPTY
  task automatic case_counter_nat_pool_empty();
    logic [31:0] status;
    logic [31:0] counted[2];
    longint model_before[2];
    longint empties;
    longint sum;
    reg_write(REG_CONTROL, 32'h0000_0101);
    @(posedge rst_flow_n);
    #(2_000);
    reg_read(REG_STATUS, status);
    if (!status[3]) fail(case_name, $sformatf("setup: STATUS %08x after the flow reset, bit 3 clear", status));
    for (int c = 0; c < 2; c++) begin
      reg_read(channel_counter(c, NAT_POOL_EMPTY), counted[c]);
      model_before[c] = longint'(hs_ref_channel_counter(c, NAT_POOL_EMPTY));
    end
    empties = outcome_count[0][REASON_NAT_EMPTY];
    for (int i = 0; i < 3; i++)
      exchange(0, udp_frame(0, ROUTER_MAC, inside_ip(0, 130 + i), outside_ip(0, 130), 16'(54300 + i), 16'd53),
               "translated during the rebuild");
    reg_read(REG_STATUS, status);
    if (!status[3]) fail(case_name, "setup: the rebuild pass ended before the three first packets were judged");
    if (outcome_count[0][REASON_NAT_EMPTY] != empties + 3)
      fail(case_name, $sformatf("setup: %0d of the 3 first packets dropped with NAT_EMPTY",
                                outcome_count[0][REASON_NAT_EMPTY] - empties));
    sum = 0;
    for (int c = 0; c < 2; c++) begin
      longint added;
      added = longint'(hs_ref_channel_counter(c, NAT_POOL_EMPTY)) - model_before[c];
      sum += added;
      counter_expect(channel_counter(c, NAT_POOL_EMPTY), longint'(counted[c]) + added,
                     $sformatf("channel %0d NAT_POOL_EMPTY", c));
    end
    if (sum != 3) fail(case_name, $sformatf("setup: the model counted %0d refusals, 3 expected", sum));
  endtask

  task automatic wait_guard_interval(string what);
    longint seen;
    realtime start;
    seen = guard_interval;
    start = $realtime;
    while (guard_interval == seen) begin
      #(200);
      if ($realtime - start > 1_200_000.0) begin
        fail(case_name, $sformatf("setup: no guard interval ended %s within 1.2 ms", what));
        return;
      end
    end
  endtask

  // GUARD_CYCLES 4500, ALPHA 65536 and ICMP_LIMIT 0 on port 0 (see case_config): two echo
  // requests in one interval are admitted, and three in the next are refused with FLOOD and
  // never reach the policy
  task automatic case_counter_flood_refusal();
    logic [31:0] requests;
    longint floods;
    int forwarded_before;
    wait_guard_interval("after bring-up");
    reg_read(REG_POLICY_REQUESTS, requests);
    forwarded_before = forwarded;
    for (int i = 0; i < 2; i++)
      send(0, icmp_frame(0, ROUTER_MAC, plain_ip(0, 140), outside_ip(0, 140), 0, 16'(16'h7100 + i), 16'd1),
           "echo request");
    drain(5.0);
    if (forwarded != forwarded_before + 2)
      fail(case_name, $sformatf("setup: %0d of the first 2 echo requests forwarded", forwarded - forwarded_before));
    wait_guard_interval("after the first echo requests");
    floods = outcome_count[0][REASON_FLOOD];
    for (int i = 2; i < 5; i++)
      send(0, icmp_frame(0, ROUTER_MAC, plain_ip(0, 140), outside_ip(0, 140), 0, 16'(16'h7100 + i), 16'd1),
           "echo request");
    drain(5.0);
    if (outcome_count[0][REASON_FLOOD] != floods + 3)
      fail(case_name, $sformatf("setup: %0d of the last 3 echo requests dropped with FLOOD",
                                outcome_count[0][REASON_FLOOD] - floods));
    counter_expect(REG_POLICY_REQUESTS, longint'(requests) + longint'(forwarded - forwarded_before),
                   "POLICY_REQUESTS");
  endtask

  // ---------------------------------------------------------------- clk_flow reset at full load

  // Sixteen established UDP flows, twelve of them translated, with the first `shared` translated
  // flows of each pair homed in one SDRAM row. Every port sends minimum-size frames of its flows
  // back to back in turn, and the flow domain is reset in mid-burst. Every frame must leave within
  // 40 us while the rebuild pass runs, none dropped for its age. With +flush_recent the reset is
  // left out and the recent records are pushed out by other flows' inserts instead, so every packet
  // reads the table as after the reset but with no rebuild pass.
  typedef struct {
    int  pair;
    bit  translated;
    ip_t client;
    int  client_l4;
    ip_t server;
    int  server_l4;
    ip_t seen;
    int  seen_l4;
  } load_flow_t;

  load_flow_t load_flows[2][$];
  bit         load_on = 0;

  // Frames of one flow differ in length, so that the scoreboard can tell which of them a reset
  // caught by their descriptors.
  function automatic bytes_t load_frame(int port, load_flow_t flow, int payload = 18);
    ip_t source, destination;
    int source_l4, destination_l4;
    if (port % 2 == 0) begin
      source = flow.client;
      source_l4 = flow.client_l4;
      destination = flow.server;
      destination_l4 = flow.server_l4;
    end else begin
      source = flow.server;
      source_l4 = flow.server_l4;
      destination = flow.seen;
      destination_l4 = flow.seen_l4;
    end
    return ethernet_frame(next_hop(port, destination), host_mac(port, int'(source[7:0])), ETHERTYPE_IPV4,
                          ipv4_packet(source, destination, 8'd17,
                                      udp_datagram(source, destination, 16'(source_l4), 16'(destination_l4),
                                                   pattern(payload, source_l4)),
                                      next_identification(), 16'h4000, 0));
  endfunction

  task automatic establish_load_flows(int shared);
    int ids[2][$];
    for (int pair = 0; pair < 2; pair++) begin
      placement_t first;
      ip_t server;
      server = outside_ip(pair, 150);
      for (int i = 0; i < 8; i++) begin
        load_flow_t flow;
        flow.pair = pair;
        flow.translated = i < 6;
        flow.client = flow.translated ? inside_ip(pair, 150 + i) : plain_ip(pair, 150 + i);
        flow.server = server;
        flow.server_l4 = 53;
        flow.client_l4 = 40000 + 16 * i;
        if (i > 0 && i < shared) begin
          int found;
          found = find_source(flow.client, server, 53, 8'd17, 32'h800f_ffc0,
                              {first.hash[31], 11'd0, first.home[19:6], 6'd0},
                              (i == 1) ? 40000 : load_flows[pair][i - 1].client_l4 + 1, 1);
          if (found < 0) fail(case_name, "setup: no source found for the shared row");
          for (int k = 1; k < i; k++)
            if (load_flows[pair][k].client[7:0] == 8'(found >> 16) && load_flows[pair][k].client_l4 == (found & 16'hffff))
              fail(case_name, "setup: the shared row search found one key twice");
          flow.client = {flow.client[31:8], 8'(found >> 16)};
          flow.client_l4 = found & 16'hffff;
        end
        if (i == 0) first = place(hash_key, nat_addr, flow.client, server, 16'(flow.client_l4), 16'd53, 8'd17);
        flow.seen = flow.client;
        flow.seen_l4 = flow.client_l4;
        load_flows[pair].push_back(flow);
      end
      $display("%t pair %0d: %0d translated flows homed in row %04x of channel %0d", $realtime, pair, shared,
               first.home[19:6], first.hash[31]);
    end

    // first packets of all flows, then one reply each
    for (int pair = 0; pair < 2; pair++)
      foreach (load_flows[pair][i]) begin
        ids[pair].push_back(next_frame_id);
        send(2 * pair, load_frame(2 * pair, load_flows[pair][i]), "first");
      end
    drain(5.0);
    for (int pair = 0; pair < 2; pair++)
      foreach (load_flows[pair][i])
        if (load_flows[pair][i].translated) begin
          if (!nat_port_of.exists(ids[pair][i])) begin
            fail(case_name, $sformatf("setup: translated flow %0d of pair %0d got no NAT port", i, pair));
            continue;
          end
          load_flows[pair][i].seen = nat_addr[pair];
          load_flows[pair][i].seen_l4 = nat_port_of[ids[pair][i]];
        end
    for (int pair = 0; pair < 2; pair++)
      foreach (load_flows[pair][i]) send(2 * pair + 1, load_frame(2 * pair + 1, load_flows[pair][i]), "reply");
    drain(5.0);
  endtask

  // every port kept busy, its flows in turn
  task automatic run_load();
    int turn[4];
    for (int p = 0; p < 4; p++) turn[p] = p;
    load_on = 1;
    while (load_on) begin
      for (int p = 0; p < 4; p++)
        while (to_dut[p].size() < 3) begin
          send(p, load_frame(p, load_flows[p / 2][turn[p] % load_flows[p / 2].size()],
                             18 + (turn[p] / load_flows[p / 2].size()) % 24), "load");
          turn[p]++;
        end
      #(300);
    end
  endtask

  task automatic case_reset_flow_full_load();
    logic [31:0] status;
    int shared;
    real load_us;
    bit flush;
    shared = 4;
    load_us = 120.0;
    void'($value$plusargs("shared=%d", shared));
    void'($value$plusargs("load_us=%f", load_us));
    flush = $test$plusargs("flush_recent");
    establish_load_flows(shared);
    if (flush) for (int i = 0; i < 120; i++)
      send(0, udp_frame(0, ROUTER_MAC, plain_ip(0, 99), outside_ip(0, 99), 16'(20000 + i), 16'd7), "filler");
    drain(5.0);
    fork
      run_load();
    join_none
    #(20_000);
    if (!flush) begin
      reg_write(REG_CONTROL, 32'h0000_0101);
      @(posedge rst_flow_n);
      $display("%t flow domain out of reset", $realtime);
    end
    #(load_us * 1000.0);
    load_on = 0;
    if (!flush) begin
      reg_read(REG_STATUS, status);
      if (!status[3]) fail(case_name, "setup: the rebuild pass ended while the load ran");
    end
    wait (to_dut[0].size() == 0 && to_dut[1].size() == 0 && to_dut[2].size() == 0 && to_dut[3].size() == 0);
    do #(5000); while ($realtime - last_egress < 60_000.0);
    settle_aged($realtime);
    for (int p = 0; p < 4; p++)
      if (age_missing[p] != 0)
        fail(case_name, $sformatf("port %0d: %0d frames dropped for their age at full load", p, age_missing[p]));
    drain();
    $display("%t worst latency %.2f us", $realtime, worst_latency / 1000.0);
  endtask

  // ---------------------------------------------------------------- SDRAM row across a sys reset

  // The walk runs a slice every 250 cycles on an idle table (WALK_CYCLES from power-up, see
  // case_config), and CONTROL bit 9 is written so that its last bit lands just after a slice's
  // ACTIVATE on channel A, before the slice's last READ closes the row. The SDRAM model then checks
  // that no row stays open beyond tRAS max and that refresh keeps pace across the reset. The SPI
  // master holds the write before its last bit until an ACTIVATE is seen and sends it
  // +sys_reset_delay_ns later (0 by default). The reset then follows in about 150 ns, while the
  // slice's eight READs take about 600 ns.
  task automatic case_sys_reset_open_row();
    logic [31:0] data;
    real delay_ns;
    realtime activated;
    realtime released;
    bit open_at_reset;
    delay_ns = 0.0;
    void'($value$plusargs("sys_reset_delay_ns=%f", delay_ns));
    #(20_000);
    spi.hold_before_bit = 55;
    fork
      reg_write(REG_CONTROL, 32'h0000_0201);
      begin
        wait (spi.held);
        do @(posedge sdram_a_clk); while (!(sdram_a_cke === 1'b1 && {sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n,
                                                                     sdram_a_we_n} === 4'b0011));
        activated = $realtime;
        #(delay_ns);
        released = $realtime;
        spi.release_hold = 1;
      end
      begin
        @(negedge rst_sys_n);
        open_at_reset = 0;
        for (int b = 0; b < 4; b++) if (sdram_a.bank_open[b] && !sdram_a.auto_precharge[b]) open_at_reset = 1;
        $display("%t sys reset %.1f ns after the last bit was released, %.1f ns after the ACTIVATE, row open %0d",
                 $realtime, ($realtime - released), ($realtime - activated), open_at_reset);
        if (!open_at_reset) fail(case_name, "setup: the sys reset did not land while a walk slice held a row open");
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
    for (int p = 0; p < 4; p++) closed[p] = 0;
    $display("%t table ready again", $realtime);
    #(10_000);
  endtask

  // ---------------------------------------------------------------- rebuild pass scrub

  // Distinct slots of channel A read since `table_reads_on` was set, by table row. A row index maps
  // to SDRAM bank r[1:0] and SDRAM row r[13:2], and a slot is one READ burst at column {s[5:0], 3'b000}.
  bit [63:0] table_slots_read[int];
  bit        table_reads_on = 0;

  task automatic watch_table_reads();
    logic [11:0] open_row[4];
    for (int b = 0; b < 4; b++) open_row[b] = 12'(sdram_a.open_row[b]);
    forever begin
      @(posedge sdram_a_clk);
      if (sdram_a_cke !== 1'b1 || sdram_a_cs_n !== 1'b0) continue;
      if ({sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} === 3'b011) open_row[sdram_a_ba] = sdram_a_a;
      else if (table_reads_on && {sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} === 3'b101)
        table_slots_read[int'({open_row[sdram_a_ba], sdram_a_ba})][sdram_a_a[8:3]] = 1'b1;
    end
  endtask

  function automatic bit row_read_whole(int row);
    return table_slots_read.exists(row) && &table_slots_read[row];
  endfunction

  // stored beat of channel A with good check bits for its data and address
  function automatic logic [39:0] coded_beat(logic [19:0] slot, int beat, logic [31:0] data);
    return {beat_code(data, 23'(sdram_a.slot_beat(slot, beat))), data};
  endfunction

  // A UDP flow homed in row 1 of channel A, a single error in beat 2 of its record and a double
  // error in beat 3 of slot 63 of that row, then a flow domain reset with no traffic. The rebuild
  // pass must write the record back corrected and slot 63 empty with bound 15. We judge the table
  // once the pass has read rows 2 and 3 as well, which on an idle channel takes about 11 us more.
  task automatic case_rebuild_scrub();
    ip_t client;
    ip_t server;
    int source_port;
    int id;
    int forwarded_before;
    logic [19:0] slot;
    logic [19:0] empty_slot;
    logic [39:0] record[8];
    logic [31:0] status;
    logic [31:0] corrected_before;
    logic [31:0] uncorrectable_before;
    logic [31:0] corrected_after;
    logic [31:0] uncorrectable_after;
    logic [31:0] value;
    realtime reset_end;
    real limit_us;
    int row;

    // flow homed in slots 0 to 31 of row 1, so slot 63 lies outside its probe window
    client = plain_ip(0, 70);
    server = outside_ip(0, 70);
    source_port = find_source(client, server, 53, 8'd17, 32'h800f_ffe0, 32'h0000_0040);
    if (source_port < 0) begin
      fail(case_name, "setup: no key homed in row 1 of channel 0");
      return;
    end
    id = next_frame_id;
    forwarded_before = forwarded;
    exchange(0, udp_frame(0, ROUTER_MAC, client, server, 16'(source_port), 16'd53), "first packet");
    if (forwarded != forwarded_before + 1 || !slot_of.exists(id) || slot_of[id][20]) begin
      fail(case_name, "setup: the first packet was not forwarded with an entry in channel 0");
      return;
    end
    slot = slot_of[id][19:0];
    row = int'(slot[19:6]);
    empty_slot = {slot[19:6], 6'd63};
    $display("%t flow record in channel 0 slot %05x, row %0d", $realtime, slot, row);
    for (int k = 0; k < 8; k++) begin
      record[k] = sdram_a.peek(sdram_a.slot_beat(slot, k));
      if (record[k] !== coded_beat(slot, k, record[k][31:0]))
        fail(case_name, $sformatf("setup: beat %0d of the new record holds %010x with bad check bits", k, record[k]));
      if (sdram_a.peek(sdram_a.slot_beat(empty_slot, k)) !== coded_beat(empty_slot, k, 32'd0))
        fail(case_name, $sformatf("setup: slot %05x is not a clean empty slot", empty_slot));
    end
    reg_read(channel_counter(0, CORRECTED), corrected_before);
    reg_read(channel_counter(0, UNCORRECTABLE), uncorrectable_before);
    reg_read(REG_STATUS, status);
    if (status[1] || status[14]) fail(case_name, $sformatf("setup: STATUS %08x shows errors before the upsets", status));

    // upsets, in the model too
    sdram_a.flip(sdram_a.slot_beat(slot, 2), 9);
    hs_ref_flip_bit(0, int'(slot), 2, 9);
    double_error(0, empty_slot, 3, 4, 21);

    fork
      watch_table_reads();
    join_none
    reg_write(REG_CONTROL, 32'h0000_0101);
    @(posedge rst_flow_n);
    reset_end = $realtime;
    table_reads_on = 1;
    $display("%t flow domain out of reset", $realtime);
    reg_read(REG_STATUS, status);
    if (!status[3]) fail(case_name, $sformatf("STATUS %08x after the flow reset, bit 3 clear", status));

    // the pass must read the row and the two after it
    limit_us = 500.0;
    while (!(row_read_whole(row) && row_read_whole(row + 1) && row_read_whole(row + 2))) begin
      #(200);
      if ($realtime - reset_end > limit_us * 1000.0) begin
        for (int r = row; r < row + 3; r++)
          if (!row_read_whole(r))
            fail(case_name, $sformatf("%.0f us after the flow reset the rebuild pass has read %0d of the 64 slots of row %0d",
                                      limit_us, table_slots_read.exists(r) ? $countones(table_slots_read[r]) : 0, r));
        return;
      end
    end
    $display("%t rebuild pass has read rows %0d to %0d, %.1f us after the flow reset", $realtime, row, row + 2,
             ($realtime - reset_end) / 1000.0);

    // record written back corrected, slot 63 written empty with bound 15
    for (int k = 0; k < 8; k++) begin
      logic [39:0] stored;
      logic [39:0] expected;
      stored = sdram_a.peek(sdram_a.slot_beat(slot, k));
      if (stored !== record[k])
        fail(case_name, $sformatf("record slot %05x beat %0d holds %010x, %010x expected after the rebuild pass",
                                  slot, k, stored, record[k]));
      stored = sdram_a.peek(sdram_a.slot_beat(empty_slot, k));
      expected = coded_beat(empty_slot, k, (k == 0) ? 32'h0000_000f : 32'd0);
      if (stored !== expected)
        fail(case_name, $sformatf("slot %05x beat %0d holds %010x, %010x expected after the rebuild pass",
                                  empty_slot, k, stored, expected));
    end

    // the pass is still running, both errors seen and counted
    reg_read(REG_STATUS, status);
    if (!status[3]) fail(case_name, $sformatf("STATUS %08x, bit 3 clear before the table was judged", status));
    if (!status[1] || !status[14])
      fail(case_name, $sformatf("STATUS %08x after the rebuild read both errors, bits 1 and 14 expected", status));
    if (alarm !== 1'b1) fail(case_name, "alarm low after the rebuild read a double error");
    #(10_000);
    reg_read(channel_counter(0, CORRECTED), corrected_after);
    reg_read(channel_counter(0, UNCORRECTABLE), uncorrectable_after);
    $display("%t channel 0 CORRECTED %0d to %0d, UNCORRECTABLE %0d to %0d", $realtime, corrected_before,
             corrected_after, uncorrectable_before, uncorrectable_after);
    if (corrected_after == corrected_before)
      fail(case_name, "channel 0 CORRECTED unchanged after the rebuild read a single error");
    if (uncorrectable_after == uncorrectable_before)
      fail(case_name, "channel 0 UNCORRECTABLE unchanged after the rebuild read a double error");

    // The model rebuilds its table in one step. The flow is not translated, so the model's pool,
    // which this ends early, decides nothing below.
    hs_ref_rebuild_pools(0);

    // The flow goes on. Its packet reads the record from SDRAM, since the reset cleared the recent
    // records, and a scrubbed record adds no correction.
    forwarded_before = forwarded;
    exchange(0, udp_frame(0, ROUTER_MAC, client, server, 16'(source_port), 16'd53, 30), "after the rebuild");
    if (forwarded != forwarded_before + 1) fail(case_name, "the flow's packet after the rebuild was not forwarded");
    #(10_000);
    reg_read(channel_counter(0, CORRECTED), value);
    if (value != corrected_after)
      fail(case_name, $sformatf("channel 0 CORRECTED went from %0d to %0d on the flow's packet after the rebuild",
                                corrected_after, value));
  endtask
