// Frame building and checking for the gateway testbench
package hs_tb_pkg;

  typedef byte unsigned bytes_t[$];
  typedef logic [47:0] mac_t;
  typedef logic [31:0] ip_t;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  // frames on the wire, per port
  typedef struct {
    bytes_t  data;       // destination MAC to FCS
    int      id;
    realtime start;      // SFD on the wire
    realtime finish;     // last FCS byte
    bit      aborted;    // cut short by a stopped clock
    bit      coding;     // error signalled on the wire
    int      gap;        // idle bytes asked for before the preamble, 0 for the PHY's own
    int      gap_before; // idle bytes sent before it, counted up to 1000
  } wire_frame_t;

  wire_frame_t to_dut[4][$];
  wire_frame_t sent[4][$];
  wire_frame_t from_dut[4][$];
  int next_frame_id = 1;

  // error count shared by every checker
  int errors = 0;
  int error_limit = 20;
  string run_name = "";

  function automatic void fail(string where, string what);
    errors++;
    $display("%t ERROR %s: %s", $time, where, what);
    $fflush();
    if (errors >= error_limit) begin
      $display("%t too many errors, stopping", $time);
      $display("FAIL %s: %0d errors", run_name, errors);
      $finish;
    end
  endfunction

  // Ethernet FCS, reflected CRC-32
  function automatic logic [31:0] crc32(input bytes_t data, input int first, input int count);
    /* verilator no_inline_task */
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref bytes_t frame);
    /* verilator no_inline_task */
    logic [31:0] fcs;
    fcs = crc32(frame, 0, frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic bit fcs_good(input bytes_t frame);
    /* verilator no_inline_task */
    logic [31:0] fcs;
    int n;
    n = frame.size();
    if (n < 5) return 0;
    fcs = crc32(frame, 0, n - 4);
    return fcs == {frame[n-1], frame[n-2], frame[n-3], frame[n-4]};
  endfunction

  // ones' complement sum over 16-bit words
  function automatic logic [31:0] sum16(input bytes_t data, input int first, input int count,
                                        input logic [31:0] start);
    /* verilator no_inline_task */
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2) begin
      sum += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'd0};
      sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(logic [31:0] sum);
    /* verilator no_inline_task */
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input int at, input logic [15:0] value);
    /* verilator no_inline_task */
    data[at] = value[15:8];
    data[at + 1] = value[7:0];
  endfunction

  function automatic void put32(ref bytes_t data, input int at, input logic [31:0] value);
    /* verilator no_inline_task */
    for (int i = 0; i < 4; i++) data[at + i] = value[31 - 8*i -: 8];
  endfunction

  function automatic logic [15:0] get16(input bytes_t data, input int at);
    /* verilator no_inline_task */
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t data, input int at);
    /* verilator no_inline_task */
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic void push16(ref bytes_t data, input logic [15:0] value);
    /* verilator no_inline_task */
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void push32(ref bytes_t data, input logic [31:0] value);
    /* verilator no_inline_task */
    for (int i = 3; i >= 0; i--) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic void push_mac(ref bytes_t data, input mac_t value);
    /* verilator no_inline_task */
    for (int i = 5; i >= 0; i--) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic void append(ref bytes_t data, input bytes_t tail);
    /* verilator no_inline_task */
    foreach (tail[i]) data.push_back(tail[i]);
  endfunction

  function automatic bytes_t pattern(int length, int seed);
    /* verilator no_inline_task */
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(8'((seed * 37 + i * 13 + (i >> 8)) & 8'hff));
    return data;
  endfunction

  // layer 4
  function automatic logic [31:0] pseudo_sum(ip_t source, ip_t destination, logic [7:0] proto,
                                             int length);
    /* verilator no_inline_task */
    return {16'd0, source[31:16]} + {16'd0, source[15:0]} + {16'd0, destination[31:16]} +
           {16'd0, destination[15:0]} + {24'd0, proto} + 32'(length);
  endfunction

  function automatic bytes_t tcp_segment(ip_t source, ip_t destination, logic [15:0] source_port,
                                         logic [15:0] destination_port, logic [31:0] seq,
                                         logic [31:0] ack, logic [7:0] flags,
                                         logic [15:0] window, int wscale, bytes_t payload);
    /* verilator no_inline_task */
    bytes_t segment;
    int header;
    header = (wscale >= 0) ? 24 : 20;
    push16(segment, source_port);
    push16(segment, destination_port);
    push32(segment, seq);
    push32(segment, ack);
    segment.push_back(8'(header / 4) << 4);
    segment.push_back(flags);
    push16(segment, window);
    push16(segment, 16'd0);
    push16(segment, 16'd0);
    if (wscale >= 0) begin
      segment.push_back(8'd1);
      segment.push_back(8'd3);
      segment.push_back(8'd3);
      segment.push_back(8'(wscale));
    end
    append(segment, payload);
    put16(segment, 16, fold(sum16(segment, 0, segment.size(),
                                  pseudo_sum(source, destination, 8'd6, segment.size()))));
    return segment;
  endfunction

  function automatic bytes_t udp_datagram(ip_t source, ip_t destination, logic [15:0] source_port,
                                          logic [15:0] destination_port, bytes_t payload);
    /* verilator no_inline_task */
    bytes_t datagram;
    logic [15:0] checksum;
    push16(datagram, source_port);
    push16(datagram, destination_port);
    push16(datagram, 16'(payload.size() + 8));
    push16(datagram, 16'd0);
    append(datagram, payload);
    checksum = fold(sum16(datagram, 0, datagram.size(),
                          pseudo_sum(source, destination, 8'd17, datagram.size())));
    put16(datagram, 6, (checksum == 0) ? 16'hffff : checksum);
    return datagram;
  endfunction

  function automatic bytes_t icmp_echo(bit reply, logic [15:0] identifier, logic [15:0] sequence_number,
                                       bytes_t payload);
    /* verilator no_inline_task */
    bytes_t message;
    message.push_back(reply ? 8'd0 : 8'd8);
    message.push_back(8'd0);
    push16(message, 16'd0);
    push16(message, identifier);
    push16(message, sequence_number);
    append(message, payload);
    put16(message, 2, fold(sum16(message, 0, message.size(), 32'd0)));
    return message;
  endfunction

  function automatic bytes_t icmp_other(logic [7:0] kind, logic [7:0] code, bytes_t payload);
    /* verilator no_inline_task */
    bytes_t message;
    message.push_back(kind);
    message.push_back(code);
    push16(message, 16'd0);
    push32(message, 32'd0);
    append(message, payload);
    put16(message, 2, fold(sum16(message, 0, message.size(), 32'd0)));
    return message;
  endfunction

  // IPv4 with optional options words and fragment field
  function automatic bytes_t ipv4_packet(ip_t source, ip_t destination, logic [7:0] proto,
                                         bytes_t l4, logic [15:0] identification = 16'h1234,
                                         logic [15:0] fragment = 16'h4000,
                                         int option_words = 0, logic [7:0] ttl = 8'd64);
    /* verilator no_inline_task */
    bytes_t packet;
    int header;
    header = 20 + 4 * option_words;
    packet.push_back(8'h40 | 8'(header / 4));
    packet.push_back(8'h00);
    push16(packet, 16'(header + l4.size()));
    push16(packet, identification);
    push16(packet, fragment);
    packet.push_back(ttl);
    packet.push_back(proto);
    push16(packet, 16'd0);
    push32(packet, source);
    push32(packet, destination);
    for (int i = 0; i < option_words; i++) push32(packet, 32'h0101_0101);
    put16(packet, 10, fold(sum16(packet, 0, header, 32'd0)));
    append(packet, l4);
    return packet;
  endfunction

  function automatic bytes_t arp_packet(logic [15:0] operation, mac_t sender_mac, ip_t sender_ip,
                                        mac_t target_mac, ip_t target_ip);
    /* verilator no_inline_task */
    bytes_t packet;
    push16(packet, 16'd1);
    push16(packet, ETHERTYPE_IPV4);
    packet.push_back(8'd6);
    packet.push_back(8'd4);
    push16(packet, operation);
    push_mac(packet, sender_mac);
    push32(packet, sender_ip);
    push_mac(packet, target_mac);
    push32(packet, target_ip);
    return packet;
  endfunction

  // Ethernet frame, padded to 60 bytes and closed with its FCS
  function automatic bytes_t ethernet_frame(mac_t destination, mac_t source, logic [15:0] ethertype,
                                            bytes_t payload, int vlan = -1, bit pad = 1);
    /* verilator no_inline_task */
    bytes_t frame;
    push_mac(frame, destination);
    push_mac(frame, source);
    if (vlan >= 0) begin
      push16(frame, ETHERTYPE_VLAN);
      push16(frame, 16'(vlan));
    end
    push16(frame, ethertype);
    append(frame, payload);
    if (pad) while (frame.size() < 60) frame.push_back(8'd0);
    append_fcs(frame);
    return frame;
  endfunction

  // Hsiao columns of weight 3 in rising order, then weight 5
  function automatic logic [7:0] column_code(int index);
    /* verilator no_inline_task */
    int found;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2)
      for (int value = 0; value < 256; value++)
        if ($countones(value) == weight) begin
          if (found == index) return 8'(value);
          found++;
        end
    return 8'h00;
  endfunction

  logic [7:0] columns[64];
  bit columns_ready = 0;

  function automatic void fill_columns();
    for (int j = 0; j < 64; j++) columns[j] = column_code(j);
    columns_ready = 1;
  endfunction

  // check bits of an SDRAM beat, covering its address {bank, row, column}
  function automatic logic [7:0] beat_code(logic [31:0] data, logic [22:0] address);
    logic [7:0] code;
    logic [54:0] message;
    if (!columns_ready) fill_columns();
    code = 8'h00;
    message = {address, data};
    for (int j = 0; j < 55; j++)
      if (message[j]) code ^= columns[j];
    return code;
  endfunction

  function automatic logic [7:0] block_code(logic [63:0] data);
    /* verilator no_inline_task */
    logic [7:0] code;
    if (!columns_ready) fill_columns();
    code = 8'h00;
    for (int j = 0; j < 64; j++)
      if (data[j]) code ^= columns[j];
    return code;
  endfunction

  // canonical key, Toeplitz hash and table placement
  typedef struct packed {
    logic [31:0] ip_a;
    logic [31:0] ip_b;
    logic [15:0] port_a;
    logic [15:0] port_b;
    logic [7:0]  proto;
  } key_t;

  typedef struct {
    key_t        key;
    bit          dir;
    logic [31:0] hash;
    int          channel;
    logic [19:0] home;
    bit          nat_key;
    bit          nat_side;
  } placement_t;

  function automatic logic [31:0] toeplitz(logic [135:0] hash_key, key_t key);
    /* verilator no_inline_task */
    logic [103:0] input_bits;
    logic [31:0] result;
    input_bits = key;
    result = 32'd0;
    for (int i = 0; i < 104; i++)
      if (input_bits[103 - i]) result ^= hash_key[135 - i -: 32];
    return result;
  endfunction

  function automatic placement_t place(logic [135:0] hash_key, logic [31:0] nat_addr[2], ip_t source,
                                       ip_t destination, logic [15:0] source_port,
                                       logic [15:0] destination_port, logic [7:0] proto);
    /* verilator no_inline_task */
    placement_t p;
    p.dir = {destination, destination_port} < {source, source_port};
    p.key.ip_a = p.dir ? destination : source;
    p.key.port_a = p.dir ? destination_port : source_port;
    p.key.ip_b = p.dir ? source : destination;
    p.key.port_b = p.dir ? source_port : destination_port;
    p.key.proto = proto;
    p.hash = toeplitz(hash_key, p.key);
    p.home = p.hash[19:0];
    p.channel = int'(p.hash[31]);
    p.nat_key = 0;
    p.nat_side = 0;
    if (p.key.ip_a == nat_addr[0] || p.key.ip_a == nat_addr[1]) begin
      p.nat_key = 1;
      p.channel = int'(p.key.port_a[0]);
    end else if (p.key.ip_b == nat_addr[0] || p.key.ip_b == nat_addr[1]) begin
      p.nat_key = 1;
      p.nat_side = 1;
      p.channel = int'(p.key.port_b[0]);
    end
    return p;
  endfunction

  function automatic string hex(input bytes_t data, input int first = 0, input int count = 64);
    /* verilator no_inline_task */
    string text;
    text = "";
    for (int i = first; i < data.size() && i < first + count; i++) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic string ip_text(ip_t value);
    /* verilator no_inline_task */
    return $sformatf("%0d.%0d.%0d.%0d", value[31:24], value[23:16], value[15:8], value[7:0]);
  endfunction

endpackage
