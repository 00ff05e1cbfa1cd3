// Port-local formats: receive ring header words, event numbers, CRC and checksum helpers
package hs_port_pkg;

  import hs_pkg::*;

  localparam int RING_ADDRESS_BITS = 12;
  localparam int RING_WORDS        = 1 << RING_ADDRESS_BITS;
  typedef logic [RING_ADDRESS_BITS:0] ring_pointer_t;  // word address and wrap bit

  localparam int TIME_BITS = 20;
  typedef logic [TIME_BITS-1:0] port_time_t;           // clk_sys time, 4 cycles a count
  localparam port_time_t AGE_LIMIT = 20'd1232;         // 39.42 us in 32 ns counts

  localparam int MAX_FRAME = 1522;                     // with one VLAN tag, FCS included

  typedef enum logic [1:0] {
    FRAME_ENGINE    = 2'd0,
    FRAME_ARP       = 2'd1,
    FRAME_ARP_REPLY = 2'd2,
    FRAME_INVALID   = 2'd3
  } frame_kind_t;

  typedef enum logic [1:0] {
    L4_TCP  = 2'd0,
    L4_UDP  = 2'd1,
    L4_ICMP = 2'd2
  } l4_kind_t;

  // First header word of a frame in the ring. An ARP answer frame holds
  // bits 15:0 of its target protocol address in bits 63:48 instead of the
  // L4 fields.
  typedef struct packed {
    logic [12:0] reserved;
    logic        udp_no_checksum;
    l4_kind_t    l4_kind;
    port_time_t  arrival;
    logic [3:0]  ihl;
    logic        vlan;
    logic [7:0]  seq;
    epoch_t      epoch;
    frame_kind_t kind;
    logic [10:0] length;
  } ring_header_t;

  // Second header word, checksum sums for the NAT rewrite. An ARP answer
  // frame holds the requester's hardware address in bits 47:0 and bits
  // 31:16 of its target protocol address in bits 63:48 instead.
  typedef struct packed {
    logic [15:0] l4_sum_dst;
    logic [15:0] ip_sum_dst;
    logic [15:0] l4_sum_src;
    logic [15:0] ip_sum_src;
  } ring_sums_t;

  // Outcome of the header parse
  typedef enum logic [2:0] {
    PARSE_ENGINE      = 3'd0,
    PARSE_ARP         = 3'd1,
    PARSE_ARP_ANSWER  = 3'd2,
    PARSE_NOT_IPV4    = 3'd3,
    PARSE_UNSUPPORTED = 3'd4,
    PARSE_MALFORMED   = 3'd5
  } parse_kind_t;

  typedef struct packed {
    parse_kind_t kind;
    logic        vlan;
    logic [3:0]  ihl;
    l4_kind_t    l4_kind;
    logic        udp_no_checksum;
    logic [7:0]  tcp_flags;
    logic [31:0] tcp_seq;
    logic [31:0] tcp_ack;
    logic [15:0] tcp_window;
    logic [3:0]  tcp_wscale;
    logic        wscale_ok;
    logic        icmp_reply;
    logic [15:0] l4_length;
    ring_sums_t  sums;
    logic [47:0] arp_sender;
    logic [31:0] arp_target;
  } parse_result_t;

  // Five-tuple in packet order
  typedef struct packed {
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  proto;
  } packet_tuple_t;

  // Descriptor as it crosses into clk_flow, five chunks of 63 bits sent
  // from chunk 0 on. Chunks 0 and 1 carry endpoints a and b in the same
  // bits, so the writer picks each bit between the packet's source and
  // destination by the chunk number and dir, and keeps no canonical key.
  typedef logic [4:0][62:0] desc_chunks_t;

  function automatic logic [62:0] desc_chunk(logic [2:0] index, descriptor_t d, logic [31:0] endpoint_ip,
                                             logic [15:0] endpoint_port);
    case (index)
      3'd0:    return {d.tcp_flags[6:0], d.key.proto, endpoint_port, endpoint_ip};
      3'd1:    return {d.l4_length[14:0], endpoint_port, endpoint_ip};
      3'd2:    return {d.tcp_ack[30:0], d.tcp_seq};
      3'd3:    return {d.l4_length[15], d.tcp_flags[7], d.tcp_ack[31], d.channel, d.dir, d.epoch, d.seq,
                       d.nat_addr[1][11:0], d.home, d.tcp_window};
      default: return {d.nat_addr[1][31:12], d.nat_addr[0], d.ingress, d.flags, d.tcp_wscale};
    endcase
  endfunction

  function automatic descriptor_t desc_from_chunks(desc_chunks_t c);
    descriptor_t d;
    d.key.ip_a     = c[0][31:0];
    d.key.port_a   = c[0][47:32];
    d.key.proto    = c[0][55:48];
    d.key.ip_b     = c[1][31:0];
    d.key.port_b   = c[1][47:32];
    d.tcp_flags    = {c[3][61], c[0][62:56]};
    d.l4_length    = {c[3][62], c[1][62:48]};
    d.tcp_seq      = c[2][31:0];
    d.tcp_ack      = {c[3][60], c[2][62:32]};
    d.tcp_window   = c[3][15:0];
    d.home         = c[3][35:16];
    d.seq          = c[3][55:48];
    d.epoch        = c[3][57:56];
    d.dir          = c[3][58];
    d.channel      = c[3][59];
    d.tcp_wscale   = c[4][3:0];
    d.flags        = c[4][8:4];
    d.ingress      = c[4][10:9];
    d.nat_addr[0]  = c[4][42:11];
    d.nat_addr[1]  = {c[4][62:43], c[3][47:36]};
    return d;
  endfunction

  // Verdict as it crosses into clk_sys. Code 0 forwards, any other code is
  // the drop reason, and a drop that came with reason 0 becomes code 15.
  // The fields lie where the reorder buffer keeps them, and the sequence
  // number takes the reserved and valid bits of an entry, so the reorder
  // buffer stores the crossing's code word with those bits patched.
  typedef struct packed {
    logic [5:0]  seq_middle;   // seq[6:1]
    logic [3:0]  code;
    nat_op_t     nat_op;
    logic [31:0] nat_ip;
    logic [15:0] nat_port;
    epoch_t      epoch;
    logic        seq_high;     // seq[7]
    logic        seq_low;      // seq[0]
  } port_verdict_t;

  localparam logic [3:0] CODE_FORWARD   = 4'd0;
  localparam logic [3:0] CODE_MALFORMED = 4'd15;

  // Reorder buffer entry, 64 data bits
  typedef struct packed {
    logic [5:0]  reserved;
    logic [3:0]  code;
    nat_op_t     nat_op;
    logic [31:0] nat_ip;
    logic [15:0] nat_port;
    epoch_t      epoch;
    logic        seq_high;
    logic        valid;
  } reorder_entry_t;

  // Receive events, rx_clk. A frame with RX_ER is also counted as an FCS
  // error, a runt or an oversize frame, so RX_PHY_ERROR is for diagnosis.
  localparam int RX_FRAME_OK         = 0;
  localparam int RX_FCS_ERROR        = 1;
  localparam int RX_RUNT             = 2;
  localparam int RX_OVERSIZE         = 3;
  localparam int RX_PHY_ERROR        = 4;
  localparam int RX_DROP_NOT_IPV4    = 5;
  localparam int RX_DROP_MALFORMED   = 6;
  localparam int RX_DROP_RING_FULL   = 7;
  localparam int RX_DROP_OUTSTANDING = 8;
  localparam int RX_DROP_QUEUE_FULL  = 9;
  localparam int RX_DROP_NOT_READY   = 10;   // outcome NOT_READY
  localparam int RX_DROP_OVERRUN     = 11;
  localparam int RX_ARP_FORWARD      = 12;
  localparam int RX_ARP_ANSWER       = 13;
  localparam int RX_DROP_UNSUPPORTED = 14;   // outcome UNSUPPORTED
  localparam int RX_EVENTS           = 15;

  // Transmit side events, clk_sys. Event r below SYS_OUTCOMES is a frame
  // released with outcome code r, so the counter map can send it to the
  // port's outcome counter r. The engine never sends codes 12 to 15.
  localparam int SYS_OUTCOMES          = 12;
  localparam int SYS_MAC_FRAME         = 12;
  localparam int SYS_RAM_CORRECTED     = 13;
  localparam int SYS_RAM_UNCORRECTABLE = 14;
  localparam int SYS_EVENTS            = 15;

  // descriptor queue events, clk_flow
  localparam int FLOW_QUEUE_CORRECTED     = 0;
  localparam int FLOW_QUEUE_UNCORRECTABLE = 1;
  localparam int FLOW_EVENTS              = 2;

  // Ethernet CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

  // register value after a frame and its FCS have passed through
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  // ones' complement step with the carry of the last one kept back in
  // bit 16, so one adder serves each step
  function automatic logic [16:0] ones_step(logic [16:0] sum, logic [15:0] term);
    return {1'b0, sum[15:0]} + {1'b0, term} + {16'd0, sum[16]};
  endfunction

  // Check bits as in secded72_check, each written as one masked reduction.
  // Synthesis then builds a balanced XOR tree, three LUTs deep, where the
  // bit-serial loop came out as a chain.
  function automatic logic [7:0][63:0] check_masks();
    logic [7:0][63:0] masks;
    for (int c = 0; c < 8; c++)
      for (int j = 0; j < 64; j++) masks[c][j] = hs_ecc_pkg::COLUMN[j][c];
    return masks;
  endfunction

  localparam logic [7:0][63:0] CHECK_MASK = check_masks();

  function automatic logic [7:0] secded72_parity(logic [63:0] data);
    logic [7:0] check;
    for (int c = 0; c < 8; c++) check[c] = ^(data & CHECK_MASK[c]);
    return check;
  endfunction

  // SECDED decode in two steps, so a pipeline can register the syndrome
  // between them. Together they give exactly secded72_decode.
  function automatic logic [7:0] secded72_syndrome(logic [71:0] word);
    return word[71:64] ^ secded72_parity(word[63:0]);
  endfunction

  // Syndromes that a single error gives (a data column, or one check bit),
  // as a mask of low nibbles for each high nibble
  function automatic logic [15:0][15:0] single_syndromes();
    logic [15:0][15:0] single;
    single = '0;
    for (int j = 0; j < 64; j++) single[hs_ecc_pkg::COLUMN[j][7:4]][hs_ecc_pkg::COLUMN[j][3:0]] = 1'b1;
    for (int c = 0; c < 8; c++) single[(1 << c) >> 4][(1 << c) & 15] = 1'b1;
    return single;
  endfunction

  localparam logic [15:0][15:0] SINGLE_SYNDROME = single_syndromes();

  // The syndrome is decoded as two one-hot nibbles, so each data bit takes
  // one LUT for its flip. The flags are built from the same nibbles rather
  // than looked up, because synthesis would move a syndrome register behind
  // a lookup table and lengthen the path before it.
  function automatic hs_ecc_pkg::secded72_result_t secded72_correct(logic [63:0] data, logic [7:0] syndrome);
    hs_ecc_pkg::secded72_result_t result;
    logic [15:0] high, low;
    logic        single;
    for (int i = 0; i < 16; i++) begin
      high[i] = syndrome[7:4] == 4'(i);
      low[i]  = syndrome[3:0] == 4'(i);
    end
    for (int j = 0; j < 64; j++)
      result.data[j] = data[j] ^ (high[hs_ecc_pkg::COLUMN[j][7:4]] & low[hs_ecc_pkg::COLUMN[j][3:0]]);
    single = 1'b0;
    for (int h = 0; h < 16; h++) single |= high[h] && |(low & SINGLE_SYNDROME[h]);
    result.corrected     = single;
    result.uncorrectable = (syndrome != 8'h00) && !single;
    return result;
  endfunction

  // Byte ranges of an 8-bit index as a table, so that a range check maps
  // to a few LUTs where a compare would take a carry chain each side
  function automatic logic [255:0] span8(int low, int high);
    logic [255:0] mask;
    for (int i = 0; i < 256; i++) mask[i] = i >= low && i <= high;
    return mask;
  endfunction

  function automatic logic [2047:0] span11(int low, int high);
    logic [2047:0] mask;
    for (int i = 0; i < 2048; i++) mask[i] = i >= low && i <= high;
    return mask;
  endfunction

  // older than the limit, for any time difference
  localparam logic [2047:0] OVER_AGE_LIMIT = span11(int'(AGE_LIMIT) + 1, 2047);

  function automatic logic over_age_limit(port_time_t age);
    return age[TIME_BITS-1:11] != '0 || OVER_AGE_LIMIT[age[10:0]];
  endfunction

  // Gray code helpers, narrower values are zero-extended
  // each bit as its own reduction, so synthesis builds a tree, not a chain
  function automatic logic [31:0] gray_to_binary(logic [31:0] gray);
    logic [31:0] binary;
    for (int i = 0; i < 32; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  function automatic logic [31:0] binary_to_gray(logic [31:0] binary);
    return binary ^ (binary >> 1);
  endfunction

endpackage
