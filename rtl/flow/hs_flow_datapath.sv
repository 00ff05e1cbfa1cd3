// Per-packet TCP state, timer and NAT update of a flow record
//
// We take a packet with the record it found and return the new record, the
// write and insert actions and the verdict exactly 5 cycles later. The
// input registers hold the packet for the whole pass and each later stage
// keeps only what it works out, so a packet may follow the one before it
// no sooner than 4 cycles later (the arbiter feeds one every 8 cycles at
// most). A first packet is passed through up to three times: first to learn
// that it needs the guard and the policy, then with their results, and,
// when it is translated, once more with its NAT port.
module hs_flow_datapath
  import hs_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // packet in
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  descriptor_t          desc,
  input  flow_record_t         record,          // the entry, or the primary behind an alias
  input  logic                 hit,
  input  logic                 alias_hit,       // record was reached through an alias
  /* verilator lint_off UNUSEDSIGNAL */
  input  alias_record_t        alias_entry,     // that alias, when alias_hit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]          now,

  // first packet results
  input  logic                 first_done,      // guard and policy fields below are valid
  input  logic                 guard_admit,
  input  logic                 policy_full,
  input  logic                 policy_matched,
  input  logic                 policy_permit,
  input  logic                 policy_nat,
  input  logic                 nat_port_valid,
  input  logic                 nat_port_empty,
  input  logic [15:0]          nat_port_new,

  // result out
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output flow_record_t         new_record,
  output logic                 write_record,    // the record changed; a corrected read is written anyway
  output logic                 insert,
  output logic                 need_policy,
  output logic [1:0]           guard_kind,      // 0 TCP SYN, 1 other new flow, 2 ICMP echo request
  output logic                 need_nat_port,
  output flow_key_t            alias_key,
  output logic                 forward,
  output reason_t              reason,
  output nat_op_t              nat_op,
  output logic [31:0]          nat_ip,
  output logic [15:0]          nat_port
);

  localparam logic [1:0] GUARD_SYN  = 2'd0;
  localparam logic [1:0] GUARD_NEW  = 2'd1;
  localparam logic [1:0] GUARD_ICMP = 2'd2;

  // ---------------------------------------------------------------- stage 1
  // input registers, loaded with a packet and held until the next

  logic                 s1_valid, s2_valid, s3_valid, s4_valid;
  logic [TAG_WIDTH-1:0] s1_tag;
  // epoch, seq, home and the NAT addresses are not read from here
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t          s1_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  flow_record_t         s1_record;
  logic                 s1_hit, s1_alias_hit;
  logic [15:0]          s1_now;
  logic                 s1_first_done, s1_guard_admit, s1_policy_full;
  logic                 s1_policy_matched, s1_policy_permit, s1_policy_nat;
  logic                 s1_nat_port_valid, s1_nat_port_empty;
  logic [15:0]          s1_nat_port_new;
  flow_key_t            s1_alias_primary_key;
  flow_key_t            s1_key;
  logic [15:0]          s1_alias_nat_port;
  logic [31:0]          s1_outside_ip;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {s1_valid, s2_valid, s3_valid, s4_valid} <= '0;
    else        {s1_valid, s2_valid, s3_valid, s4_valid} <= {in_valid, s1_valid, s2_valid, s3_valid};

  always_ff @(posedge clk)
    if (in_valid) begin
      s1_tag            <= in_tag;
      s1_desc           <= desc;
      s1_record         <= record;
      s1_hit            <= hit;
      s1_alias_hit      <= alias_hit;
      s1_now            <= now;
      s1_first_done     <= first_done;
      s1_guard_admit    <= guard_admit;
      s1_policy_full    <= policy_full;
      s1_policy_matched <= policy_matched;
      s1_policy_permit  <= policy_permit;
      s1_policy_nat     <= policy_nat;
      s1_nat_port_valid <= nat_port_valid;
      s1_nat_port_empty <= nat_port_empty;
      s1_nat_port_new   <= nat_port_new;
      s1_alias_primary_key <= {alias_entry.primary_ip_a, alias_entry.primary_ip_b, alias_entry.primary_port_a,
                               alias_entry.primary_port_b, alias_entry.primary_proto};
      s1_alias_nat_port <= alias_entry.nat_port;
      // the flow's key: the entry's own on a hit, the packet's for a new one
      s1_key            <= hit ? flow_key_t'({record.ip_a, record.ip_b, record.port_a, record.port_b, record.proto})
                               : desc.key;
      // the NAT address of the flow's pair as the packet saw it, whichever port it came in on
      s1_outside_ip     <= desc.nat_addr[hit ? record.ingress[1] : desc.ingress[1]];
    end

`ifdef VERILATOR
  // the stages read the input registers until the fourth cycle
  always_ff @(posedge clk)
    if (in_valid && (s1_valid || s2_valid || s3_valid))
      $error("datapath packet fed while the one before it still needs the input registers");
`endif

  // packet class
  logic is_tcp, is_icmp, flag_syn, flag_ack, flag_fin, flag_rst;
  assign is_tcp   = s1_desc.key.proto == PROTO_TCP;
  assign is_icmp  = s1_desc.key.proto == PROTO_ICMP;
  assign flag_syn = is_tcp && s1_desc.tcp_flags[TCP_SYN];
  assign flag_ack = is_tcp && s1_desc.tcp_flags[TCP_ACK];
  assign flag_fin = is_tcp && s1_desc.tcp_flags[TCP_FIN];
  assign flag_rst = is_tcp && s1_desc.tcp_flags[TCP_RST];

  // A reply found through an alias carries the alias key's direction, so
  // we take the sender from the primary instead: it is the side opposite
  // the one that sent the first packet.
  logic sender_b;
  assign sender_b = s1_alias_hit ? !s1_record.orig_dir : s1_desc.dir;

  side_state_t state_x, state_y;
  logic [31:0] edge_x, edge_y;
  logic [15:0] window_x, window_y;
  logic [3:0]  scale_y;
  always_comb begin
    state_x  = sender_b ? s1_record.state_b    : s1_record.state_a;
    state_y  = sender_b ? s1_record.state_a    : s1_record.state_b;
    edge_x   = sender_b ? s1_record.seq_edge_b : s1_record.seq_edge_a;
    edge_y   = sender_b ? s1_record.seq_edge_a : s1_record.seq_edge_b;
    window_x = sender_b ? s1_record.window_b   : s1_record.window_a;
    window_y = sender_b ? s1_record.window_a   : s1_record.window_b;
    scale_y  = sender_b ? s1_record.scale_a    : s1_record.scale_b;
  end

  logic [3:0] offered_scale;
  assign offered_scale = s1_desc.flags.wscale_ok ? s1_desc.tcp_wscale : SCALE_NONE;

  // segment end, SYN and FIN count one each
  logic [31:0] segment_end;
  assign segment_end = s1_desc.tcp_seq + 32'(s1_desc.l4_length)
                     + 32'(flag_syn) + 32'(flag_fin);

  // peer window in bytes, never below 1
  logic [30:0] peer_window;
  always_comb begin
    peer_window = (scale_y == SCALE_NONE) ? 31'(window_y) : 31'(window_y) << scale_y;
    if (peer_window == '0) peer_window = 31'd1;
  end

  // Translation seen from the primary: the inside endpoint sent the first
  // packet, the NAT address comes from the pair of the first packet's port.
  // A new flow takes the same fields from the packet and its new NAT port.
  logic        translated_source_b;
  logic [15:0] translated_port;
  logic [31:0] inside_ip, remote_ip;
  logic [15:0] inside_port, remote_port;
  flow_key_t   primary_key;
  always_comb begin
    primary_key         = s1_key;
    translated_source_b = s1_hit ? s1_record.orig_dir : s1_desc.dir;
    translated_port     = s1_hit ? s1_record.nat_port : s1_nat_port_new;
    inside_ip   = translated_source_b ? primary_key.ip_b   : primary_key.ip_a;
    inside_port = translated_source_b ? primary_key.port_b : primary_key.port_a;
    remote_ip   = translated_source_b ? primary_key.ip_a   : primary_key.ip_b;
    remote_port = translated_source_b ? primary_key.port_a : primary_key.port_b;
  end

  // An echo reply carries the rewritten identifier, and the parser puts the
  // identifier in both ports, so the remote's port of an ICMP alias key is
  // the NAT port as well.
  logic [15:0] alias_remote_port;
  assign alias_remote_port = is_icmp ? translated_port : remote_port;

  // The primary must be a translated flow with the alias's primary key and
  // NAT port, or the alias is stale. The alias's own slot pointer was used
  // to find the record, so it matches by construction.
  logic pair_key_match, pair_port_match;
  assign pair_key_match  = primary_key == s1_alias_primary_key;
  assign pair_port_match = s1_record.nat_port == s1_alias_nat_port;

  // ---------------------------------------------------------------- stage 2

  logic [31:0] s2_segment_end;
  logic [30:0] s2_peer_window;
  logic        s2_remote_is_a, s2_pair_match;

  always_ff @(posedge clk)
    if (s1_valid) begin
      s2_segment_end <= segment_end;
      s2_peer_window <= peer_window;
      s2_remote_is_a <= {remote_ip, alias_remote_port} <= {s1_outside_ip, translated_port};
      s2_pair_match  <= pair_key_match && pair_port_match;
    end

  // sequence differences
  logic [31:0] start_offset, end_offset, ack_offset;
  assign start_offset = s1_desc.tcp_seq - edge_x;
  assign end_offset   = s2_segment_end - edge_x;
  assign ack_offset   = s1_desc.tcp_ack - edge_y;

  // ---------------------------------------------------------------- stage 3

  logic [31:0] s3_start_offset, s3_end_offset, s3_ack_offset;

  always_ff @(posedge clk)
    if (s2_valid) begin
      s3_start_offset <= start_offset;
      s3_end_offset   <= end_offset;
      s3_ack_offset   <= ack_offset;
    end

  logic alias_good;
  assign alias_good = s1_record.entry_type == ENTRY_FLOW && s1_record.nat && s2_pair_match;

  // fields an accepted packet may leave as they were
  logic seen_differs, window_differs;
  assign seen_differs   = s1_now != s1_record.last_seen;
  assign window_differs = s1_desc.tcp_window != window_x;

  // window and acknowledgement checks
  logic in_window, ack_in_range, ack_exact, end_ahead, end_equal;
  assign in_window    = $signed({s3_start_offset[31], s3_start_offset}) + $signed({2'b00, s2_peer_window}) >= 0
                     && $signed({s3_end_offset[31], s3_end_offset}) <= $signed({2'b00, s2_peer_window});
  assign ack_in_range = $signed(s3_ack_offset) <= 0;
  assign ack_exact    = s3_ack_offset == '0;
  assign end_ahead    = $signed(s3_end_offset) > 0;
  assign end_equal    = s3_end_offset == '0;

  // ---------------------------------------------------------------- stage 4

  logic s4_in_window, s4_ack_in_range, s4_ack_exact, s4_end_ahead, s4_end_equal;
  logic s4_seen_differs, s4_window_differs, s4_alias_good;

  always_ff @(posedge clk)
    if (s3_valid) begin
      s4_in_window      <= in_window;
      s4_ack_in_range   <= ack_in_range;
      s4_ack_exact      <= ack_exact;
      s4_end_ahead      <= end_ahead;
      s4_end_equal      <= end_equal;
      s4_seen_differs   <= seen_differs;
      s4_window_differs <= window_differs;
      s4_alias_good     <= alias_good;
    end

  // reply key in canonical order
  flow_key_t reply_key;
  always_comb begin
    reply_key.proto = primary_key.proto;
    if (s2_remote_is_a) begin
      reply_key.ip_a   = remote_ip;
      reply_key.port_a = alias_remote_port;
      reply_key.ip_b   = s1_outside_ip;
      reply_key.port_b = translated_port;
    end else begin
      reply_key.ip_a   = s1_outside_ip;
      reply_key.port_a = translated_port;
      reply_key.ip_b   = remote_ip;
      reply_key.port_b = alias_remote_port;
    end
  end

  // translation of a new flow
  logic inside_ingress;
  assign inside_ingress = s1_desc.flags.inside_port;

  logic both_sent, closed, x_moves, y_moves;
  assign both_sent = state_x != SIDE_NONE && state_y != SIDE_NONE;
  assign y_moves   = flag_ack && s4_ack_exact && (state_y == SIDE_SYN || state_y == SIDE_FIN);
  assign x_moves   = (flag_fin && state_x != SIDE_FIN && state_x != SIDE_FIN_ACKED && state_x != SIDE_RST)
                  || (flag_rst && state_x != SIDE_RST);
  assign closed    = (s1_record.state_a == SIDE_FIN_ACKED && s1_record.state_b == SIDE_FIN_ACKED)
                  || s1_record.state_a == SIDE_RST || s1_record.state_b == SIDE_RST;

  // decision
  //
  // The branches only pick the verdict and one action. The new record is
  // then built from the action once, so its wide fields pass a few
  // multiplexers rather than one for every branch.
  logic         next_update, next_write, next_insert, next_need_policy, next_need_nat_port, next_forward;
  logic [1:0]   next_guard_kind;
  reason_t      next_reason;
  logic         translate;
  logic         fresh, opened, answered, refused, accepted;

  always_comb begin
    next_update        = 1'b0;
    next_write         = 1'b0;
    next_insert        = 1'b0;
    next_need_policy   = 1'b0;
    next_need_nat_port = 1'b0;
    next_forward       = 1'b0;
    next_reason        = REASON_FORWARD;
    next_guard_kind    = GUARD_NEW;
    translate          = 1'b0;
    fresh              = 1'b0;   // a new entry, or a TCP restart in place
    opened             = 1'b0;   // UDP or ICMP side seen
    answered           = 1'b0;   // SYN-ACK answering the SYN
    refused            = 1'b0;   // RST-ACK refusing the SYN
    accepted           = 1'b0;   // accepted segment of an open flow

    if (!s1_hit) begin
      // first packet
      if (is_tcp && !(flag_syn && !flag_ack)) begin
        next_reason = REASON_NO_FLOW;
      end else if (!s1_first_done) begin
        next_need_policy = 1'b1;
        next_guard_kind  = is_tcp ? GUARD_SYN
                         : (is_icmp && !s1_desc.flags.icmp_reply) ? GUARD_ICMP : GUARD_NEW;
      end else if (!s1_guard_admit) begin
        next_reason = REASON_FLOOD;
      end else if (s1_policy_full) begin
        next_reason = REASON_POLICY_FULL;
      end else if (!s1_policy_matched || !s1_policy_permit) begin
        next_reason = REASON_POLICY_DENY;
      end else begin
        translate = s1_policy_nat && inside_ingress;
        if (translate && s1_nat_port_empty) begin
          next_reason = REASON_NAT_EMPTY;
        end else if (translate && !s1_nat_port_valid) begin
          next_need_nat_port = 1'b1;
        end else begin
          next_forward = 1'b1;
          next_insert  = 1'b1;
          next_update  = 1'b1;
          next_write   = 1'b1;
          fresh        = 1'b1;
        end
      end
    end else if (s1_alias_hit && !s4_alias_good) begin
      next_reason = REASON_NAT_STALE;
    end else if (!is_tcp) begin
      // UDP and ICMP sides
      next_forward = 1'b1;
      next_update  = 1'b1;
      next_write   = state_x == SIDE_NONE || s4_seen_differs;
      opened       = 1'b1;
    end else if (flag_syn) begin
      if (flag_ack && state_x == SIDE_NONE && state_y == SIDE_SYN) begin
        if (s4_ack_exact) begin
          next_forward = 1'b1;
          next_update  = 1'b1;
          next_write   = 1'b1;
          answered     = 1'b1;
        end else begin
          next_reason = REASON_TCP_CHECK;
        end
      end else if (!flag_ack && state_x == SIDE_SYN && s4_end_equal) begin
        // A retransmitted SYN is forwarded and leaves the record as it was,
        // last_seen included.
        next_forward = 1'b1;
      end else if (!flag_ack && closed) begin
        // restart in place
        next_forward = 1'b1;
        next_update  = 1'b1;
        next_write   = 1'b1;
        fresh        = 1'b1;
      end else begin
        next_reason = REASON_TCP_CHECK;
      end
    end else if (flag_rst && flag_ack && state_x == SIDE_NONE && state_y == SIDE_SYN) begin
      // A server refusing the SYN. Only its state and last_seen change.
      if (s4_ack_exact) begin
        next_forward = 1'b1;
        next_update  = 1'b1;
        next_write   = 1'b1;
        refused      = 1'b1;
      end else begin
        next_reason = REASON_TCP_CHECK;
      end
    end else if (!both_sent || !(s4_in_window && (!flag_ack || s4_ack_in_range))) begin
      next_reason = REASON_TCP_CHECK;
    end else begin
      // accepted segment, written only when something changed
      next_forward = 1'b1;
      next_update  = 1'b1;
      next_write   = s4_seen_differs || s4_end_ahead || s4_window_differs || x_moves || y_moves;
      accepted     = 1'b1;
    end
  end

  // new sides, seen from the sender (x) and its peer (y)
  //
  // A fresh TCP side starts from the segment's end, window and offered
  // scale, and a fresh UDP or ICMP side from zero. A SYN-ACK keeps window
  // scaling only when both sides offered it.
  side_state_t new_state_x, new_state_y;
  logic [31:0] new_edge_x, new_edge_y;
  logic [15:0] new_window_x, new_window_y;
  logic [3:0]  new_scale_x, new_scale_y;
  logic        take_segment, take_window, no_scaling;

  assign take_segment = (fresh && is_tcp) || answered || (accepted && s4_end_ahead);
  assign take_window  = (fresh && is_tcp) || answered || accepted;
  assign no_scaling   = answered && (offered_scale == SCALE_NONE || scale_y == SCALE_NONE);

  always_comb begin
    new_edge_x   = take_segment ? s2_segment_end : fresh ? 32'd0 : edge_x;
    new_edge_y   = fresh ? 32'd0 : edge_y;
    new_window_x = take_window ? s1_desc.tcp_window : fresh ? 16'd0 : window_x;
    new_window_y = fresh ? 16'd0 : window_y;

    new_scale_x = sender_b ? s1_record.scale_b : s1_record.scale_a;
    if ((fresh && is_tcp) || (answered && !no_scaling)) new_scale_x = offered_scale;
    else if (fresh || no_scaling)                       new_scale_x = SCALE_NONE;
    new_scale_y = (fresh || no_scaling) ? SCALE_NONE : scale_y;

    new_state_x = state_x;
    if (fresh || opened || answered) new_state_x = SIDE_SYN;
    if (refused) new_state_x = SIDE_RST;
    if (accepted && flag_fin && state_x != SIDE_FIN && state_x != SIDE_FIN_ACKED && state_x != SIDE_RST)
      new_state_x = SIDE_FIN;
    if (accepted && flag_rst) new_state_x = SIDE_RST;

    new_state_y = state_y;
    if (fresh) new_state_y = SIDE_NONE;
    if (answered) new_state_y = SIDE_EST;
    if (accepted && flag_ack && s4_ack_exact) begin
      if (state_y == SIDE_SYN) new_state_y = SIDE_EST;
      if (state_y == SIDE_FIN) new_state_y = SIDE_FIN_ACKED;
    end
  end

  // new record
  flow_record_t next_record;

  always_comb begin
    next_record        = s1_record;
    next_record.ip_a   = s1_key.ip_a;
    next_record.ip_b   = s1_key.ip_b;
    next_record.port_a = s1_key.port_a;
    next_record.port_b = s1_key.port_b;
    next_record.proto  = s1_key.proto;

    if (next_insert) begin
      next_record.entry_type = ENTRY_FLOW;
      next_record.nat        = translate;
      next_record.nat_port   = translate ? s1_nat_port_new : 16'd0;
      next_record.orig_dir   = s1_desc.dir;
      next_record.ingress    = s1_desc.ingress;
    end

    if (next_update) begin
      next_record.last_seen = s1_now;
      if (sender_b) begin
        next_record.state_b    = new_state_x;
        next_record.state_a    = new_state_y;
        next_record.seq_edge_b = new_edge_x;
        next_record.seq_edge_a = new_edge_y;
        next_record.window_b   = new_window_x;
        next_record.window_a   = new_window_y;
        next_record.scale_b    = new_scale_x;
        next_record.scale_a    = new_scale_y;
      end else begin
        next_record.state_a    = new_state_x;
        next_record.state_b    = new_state_y;
        next_record.seq_edge_a = new_edge_x;
        next_record.seq_edge_b = new_edge_y;
        next_record.window_a   = new_window_x;
        next_record.window_b   = new_window_y;
        next_record.scale_a    = new_scale_x;
        next_record.scale_b    = new_scale_y;
      end
    end
  end

  // rewrite
  nat_op_t     next_nat_op;
  logic [31:0] next_nat_ip;
  logic [15:0] next_nat_port;

  always_comb begin
    next_nat_op   = NAT_NONE;
    next_nat_ip   = '0;
    next_nat_port = '0;
    if (next_forward && next_record.nat) begin
      if (s1_alias_hit) begin
        next_nat_op   = NAT_REWRITE_DST;
        next_nat_ip   = inside_ip;
        next_nat_port = inside_port;
      end else if (s1_desc.dir == next_record.orig_dir) begin
        next_nat_op   = NAT_REWRITE_SRC;
        next_nat_ip   = s1_outside_ip;
        next_nat_port = next_record.nat_port;
      end
    end
  end

  // ---------------------------------------------------------------- output

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid     <= 1'b0;
      write_record  <= 1'b0;
      insert        <= 1'b0;
      need_policy   <= 1'b0;
      need_nat_port <= 1'b0;
      forward       <= 1'b0;
    end else begin
      out_valid     <= s4_valid;
      write_record  <= s4_valid && next_write;
      insert        <= s4_valid && next_insert;
      need_policy   <= s4_valid && next_need_policy;
      need_nat_port <= s4_valid && next_need_nat_port;
      forward       <= s4_valid && next_forward;
    end

  always_ff @(posedge clk) begin
    out_tag       <= s1_tag;
    new_record    <= next_record;
    guard_kind    <= next_guard_kind;
    alias_key     <= reply_key;
    reason        <= next_reason;
    nat_op        <= next_nat_op;
    nat_ip        <= next_nat_ip;
    nat_port      <= next_nat_port;
  end

endmodule
