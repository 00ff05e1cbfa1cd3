// Shared formats of the gateway firewall
package hs_pkg;

  // table geometry
  localparam int CHANNELS       = 2;
  localparam int SLOT_BITS      = 20;   // slots per channel
  localparam int ROW_BITS       = 14;   // bank and SDRAM row
  localparam int ROW_SLOT_BITS  = 6;    // 64 slots a row
  localparam int PROBE_WINDOW   = 16;
  localparam int LOCKS          = 32;
  localparam int RECENT_RECORDS = 32;
  localparam int PORTS          = 4;
  localparam int RULES          = 1024;
  localparam int LANES          = 8;
  localparam int LANE_RULES     = 128;
  localparam int BATCH          = 8;
  localparam int NAT_PORT_FIRST = 1024;

  typedef logic [SLOT_BITS-1:0]     slot_t;
  typedef logic [ROW_BITS-1:0]      row_t;
  typedef logic [ROW_SLOT_BITS-1:0] row_slot_t;
  typedef logic [1:0]               port_t;
  typedef logic [1:0]               epoch_t;

  // canonical five-tuple, endpoint a is the lower {ip, port}
  typedef struct packed {
    logic [31:0] ip_a;
    logic [31:0] ip_b;
    logic [15:0] port_a;
    logic [15:0] port_b;
    logic [7:0]  proto;
  } flow_key_t;  // 104 bits

  localparam logic [7:0] PROTO_ICMP = 8'd1;
  localparam logic [7:0] PROTO_TCP  = 8'd6;
  localparam logic [7:0] PROTO_UDP  = 8'd17;

  // entry types
  typedef enum logic [1:0] {
    ENTRY_EMPTY    = 2'd0,
    ENTRY_FLOW     = 2'd1,
    ENTRY_ALIAS    = 2'd2,
    ENTRY_RESERVED = 2'd3
  } entry_type_t;

  // per-side TCP state
  typedef enum logic [2:0] {
    SIDE_NONE      = 3'd0,
    SIDE_SYN       = 3'd1,
    SIDE_EST       = 3'd2,
    SIDE_FIN       = 3'd3,
    SIDE_FIN_ACKED = 3'd4,
    SIDE_RST       = 3'd5
  } side_state_t;

  localparam logic [3:0] SCALE_NONE = 4'd15;

  // Flow record, 256 bits, beat k is bits 32k+31:32k. The packed order
  // puts beat 7 first, so field positions match the specification table.
  typedef struct packed {
    // beat 7
    logic [15:0] window_b;
    logic [15:0] window_a;
    // beat 6
    logic [31:0] seq_edge_b;
    // beat 5
    logic [31:0] seq_edge_a;
    // beat 4
    port_t       ingress;
    side_state_t state_b;
    side_state_t state_a;
    logic [15:0] nat_port;
    logic [7:0]  proto;
    // beat 3
    logic [15:0] port_b;
    logic [15:0] port_a;
    // beat 2
    logic [31:0] ip_b;
    // beat 1
    logic [31:0] ip_a;
    // beat 0
    logic [15:0] last_seen;
    logic [3:0]  scale_b;
    logic [3:0]  scale_a;
    logic        orig_dir;
    logic        nat;
    entry_type_t entry_type;
    logic [3:0]  bound;
  } flow_record_t;

  // Alias record under the reply key of a translated flow
  typedef struct packed {
    // beat 7
    logic [15:0] primary_port_b;
    logic [15:0] primary_port_a;
    // beat 6
    logic [31:0] primary_ip_b;
    // beat 5
    logic [31:0] primary_ip_a;
    // beat 4
    logic [7:0]  primary_proto;
    logic [15:0] nat_port;
    logic [7:0]  proto;
    // beat 3
    logic [15:0] port_b;
    logic [15:0] port_a;
    // beat 2
    logic [31:0] ip_b;
    // beat 1
    logic [31:0] ip_a;
    // beat 0
    slot_t       primary_slot;
    logic [3:0]  reserved;
    logic [1:0]  zero;
    entry_type_t entry_type;
    logic [3:0]  bound;
  } alias_record_t;

  // descriptor flags
  typedef struct packed {
    logic inside_port;  // ingress is the inside port of its pair
    logic nat_key;      // an endpoint is a NAT address
    logic nat_side;     // that endpoint is side b
    logic wscale_ok;    // TCP SYN carried a window scale option
    logic icmp_reply;   // ICMP echo reply (type 0), else request
  } desc_flags_t;

  // Header descriptor, port to flow engine
  typedef struct packed {
    epoch_t      epoch;      // ingress port's reset epoch
    port_t       ingress;
    logic [7:0]  seq;        // per-port arrival number
    flow_key_t   key;
    logic        dir;        // 0 when the source is endpoint a
    logic        channel;
    slot_t       home;
    logic [7:0]  tcp_flags;  // CWR ECE URG ACK PSH RST SYN FIN
    logic [31:0] tcp_seq;
    logic [31:0] tcp_ack;
    logic [15:0] tcp_window;
    logic [3:0]  tcp_wscale;
    logic [15:0] l4_length;  // payload bytes after the L4 header
    logic [1:0][31:0] nat_addr;  // NAT address of each pair
    desc_flags_t flags;
  } descriptor_t;

  localparam int TCP_FIN = 0;
  localparam int TCP_SYN = 1;
  localparam int TCP_RST = 2;
  localparam int TCP_PSH = 3;
  localparam int TCP_ACK = 4;

  // drop reasons
  typedef enum logic [3:0] {
    REASON_FORWARD      = 4'd0,
    REASON_NO_FLOW      = 4'd1,
    REASON_POLICY_DENY  = 4'd2,
    REASON_POLICY_FULL  = 4'd3,
    REASON_FLOOD        = 4'd4,
    REASON_TCP_CHECK    = 4'd5,
    REASON_ECC          = 4'd6,
    REASON_NAT_EMPTY    = 4'd7,
    REASON_NAT_STALE    = 4'd8,
    REASON_TABLE_FULL   = 4'd9,
    REASON_RESET        = 4'd10,
    REASON_AGE          = 4'd11,
    REASON_UNSUPPORTED  = 4'd12,
    REASON_NOT_READY    = 4'd13
  } reason_t;

  typedef enum logic [1:0] {
    NAT_NONE        = 2'd0,
    NAT_REWRITE_SRC = 2'd1,  // outbound, source becomes NAT address and port
    NAT_REWRITE_DST = 2'd2   // reply, destination becomes inside host and port
  } nat_op_t;

  // Verdict, flow engine to port
  typedef struct packed {
    epoch_t      epoch;      // echoes the descriptor's epoch
    port_t       ingress;
    logic [7:0]  seq;
    logic        forward;
    reason_t     reason;
    nat_op_t     nat_op;
    logic [31:0] nat_ip;
    logic [15:0] nat_port;
  } verdict_t;

  // SDRAM channel request, flow engine to channel
  typedef enum logic [0:0] {
    MEM_READ  = 1'b0,
    MEM_WRITE = 1'b1
  } mem_op_t;

  typedef struct packed {
    epoch_t      epoch;      // flow domain epoch
    mem_op_t     op;
    row_t        row;
    row_slot_t   first;      // first slot in the row
    logic [4:0]  count;      // slots to read, 1 to 16, wrapping in the row
    logic [4:0]  tag;
    logic [255:0] data;      // write data, one slot
  } mem_request_t;

  // SDRAM channel read response, one per slot read
  typedef struct packed {
    epoch_t      epoch;
    logic [4:0]  tag;
    row_slot_t   slot;
    logic        last;       // last slot of the request
    logic        corrected;  // a beat had a single error
    logic        uncorrectable;  // a beat had a double or address error
    logic [255:0] data;
  } mem_response_t;

  // Policy rule, 256 data bits stored as four 72/64 code words
  typedef struct packed {
    // word 3
    logic [63:0] reserved3;
    // word 2
    logic [28:0] reserved2;
    logic        nat;
    logic        permit;
    logic        valid;
    logic [2:0]  reserved2b;
    logic [3:0]  ingress_mask;
    logic        proto_any;
    logic [7:0]  proto;
    logic [1:0]  reserved2c;
    logic [5:0]  dst_prefix;
    logic [1:0]  reserved2d;
    logic [5:0]  src_prefix;
    // word 1
    logic [15:0] dst_port_hi;
    logic [15:0] dst_port_lo;
    logic [15:0] src_port_hi;
    logic [15:0] src_port_lo;
    // word 0
    logic [31:0] dst_ip;
    logic [31:0] src_ip;
  } policy_rule_t;

  // Table address of a slot
  function automatic logic [1:0] slot_bank(slot_t s);
    return s[ROW_SLOT_BITS +: 2];
  endfunction

  function automatic logic [11:0] slot_sdram_row(slot_t s);
    return s[ROW_SLOT_BITS+2 +: 12];
  endfunction

  function automatic logic [8:0] slot_column(slot_t s);
    return {s[ROW_SLOT_BITS-1:0], 3'b000};
  endfunction

  // Hsiao columns, weight-3 bytes in rising order, then weight-5
  function automatic logic [7:0] hsiao_column(int index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found == index) return 8'(value);
        found++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5) begin
        if (found == index) return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

endpackage
