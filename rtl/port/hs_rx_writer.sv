// Receive side of the ring. Each frame is written from its third word on as
// it arrives, and when its end and its parse are in, its tail and its two
// header words are written and the committed pointer moves past it. Its
// descriptor follows once the frame's own hash is done, which can be after
// the next frame has started. A frame that is dropped is never committed,
// so its words are simply written over by the next one.
//
// The committed pointer and the sequence number sit on the back-end reset,
// which the receive clock reset leaves alone. A receive reset therefore
// only loses the frame in progress and a descriptor still going out, and
// both sides keep one view of the ring. The frame of that descriptor is
// committed with the old epoch, so the transmit side drops it with RESET.
module hs_rx_writer
  import hs_pkg::*;
  import hs_port_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic           clk,
  input  logic           rst_n,         // front end
  input  logic           back_rst_n,    // committed pointer and sequence number

  // MAC stream
  input  logic           frame_start,
  input  logic           in_valid,
  input  logic [7:0]     in_data,
  input  logic           end_valid,
  input  logic           end_good,
  input  logic [10:0]    end_length,

  // parse, key and hash
  input  logic           parse_done,
  input  parse_result_t  parse,
  input  packet_tuple_t  tuple,         // endpoints in packet order, ordered by dir
  input  logic           dir,
  input  logic           nat_key,
  input  logic           nat_side,
  input  logic           nat_channel,
  input  logic           hash_start,
  input  logic           hash_done,
  input  logic [31:0]    hash,

  // state seen from clk_sys
  input  logic           open,
  input  logic           inside_port,   // this is the inside port of its pair
  input  logic [1:0][31:0] nat_addr,     // NAT address of each pair
  input  epoch_t         epoch,
  input  port_time_t     stamp,         // a count behind the time
  input  ring_pointer_t  read_pointer,
  input  logic [7:0]     released_seq,

  // ring write port
  output logic           write_enable,
  output logic [11:0]    write_address,
  output logic [63:0]    write_data,
  output ring_pointer_t  committed,

  // descriptor crossing, five chunks a descriptor
  output logic           chunk_valid,
  input  logic           chunk_room,
  output logic           chunk_first,
  output logic [62:0]    chunk_data,

  output logic [RX_EVENTS-1:0] events
);

  // one-hot states of the front end
  localparam int IDLE    = 0;
  localparam int RECEIVE = 1;
  localparam int RESULT  = 2;
  localparam int LAST    = 3;
  localparam int HEADER0 = 4;
  localparam int HEADER1 = 5;
  localparam int COMMIT  = 6;
  localparam int STATES  = 7;

  typedef struct packed {
    ring_pointer_t working;
    logic [2:0]    chunk;
    logic          overflow;   // ran out of ring
    logic          pushing;    // descriptor of the committed frame still to go
  } control_t;

  control_t          control, control_next;
  logic [STATES-1:0] state, state_next;

  hs_tmr_reg #(.WIDTH(STATES), .INIT(STATES'(1))) state_copies (
    .clk, .rst_n, .en(1'b1), .d(state_next), .q(state)
  );

  hs_tmr_reg #(.WIDTH($bits(control_t)), .INIT('0)) control_copies (
    .clk, .rst_n, .en(1'b1), .d(control_next), .q(control)
  );

  // the byte lane within a word is data, like the bytes themselves
  logic [2:0] lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                          lane <= '0;
    else if (state[IDLE] && frame_start) lane <= '0;
    else if (state[RECEIVE] && in_valid) lane <= lane + 1'b1;

  // back end
  ring_pointer_t committed_next;
  logic [7:0]    seq, seq_next;

  hs_tmr_reg #(.WIDTH($bits(ring_pointer_t))) committed_copies (
    .clk, .rst_n(back_rst_n), .en(1'b1), .d(committed_next), .q(committed)
  );

  hs_tmr_reg #(.WIDTH(8)) seq_copies (
    .clk, .rst_n(back_rst_n), .en(1'b1), .d(seq_next), .q(seq)
  );

  // frame status
  logic        mac_good;
  logic [10:0] length;
  logic        hash_seen;
  port_time_t  arrival;
  logic [55:0] assembly;

  // A hash counts as seen only when it was started after the last one, so
  // the late hash of a frame that was dropped early (a runt, say) can never
  // be taken for the hash of the frame after it. Starts are at least 36
  // cycles apart, which the hash unit checks.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mac_good   <= 1'b0;
      length     <= '0;
      hash_seen  <= 1'b0;
      arrival    <= '0;
      assembly   <= '0;
    end else begin
      // The first byte reaches this point about five receive cycles after
      // the pins, and the stamp reaches the receive side about four cycles
      // late. It runs a count behind the time, so it is never later than
      // the byte.
      if (frame_start && state[IDLE]) arrival <= stamp;
      if (hash_start)     hash_seen <= 1'b0;
      else if (hash_done) hash_seen <= 1'b1;
      if (end_valid) begin
        mac_good <= end_good;
        length   <= end_length;
      end
      for (int k = 0; k < 7; k++)
        if (in_valid && lane == 3'(k)) assembly[8*k +: 8] <= in_data;
    end

  // Room for one more word: the ring is full when the working pointer is a
  // whole lap ahead of the read pointer. Both tests are registered. The
  // working pointer never moves in the cycle before a write, and a read
  // pointer a cycle old only shows less room. A frame that starts right
  // after a commit would see the old committed pointer, so it is refused.
  ring_pointer_t limit;
  logic          room, header_room, just_committed;
  logic          commit;
  assign limit = {!read_pointer[RING_ADDRESS_BITS], read_pointer[RING_ADDRESS_BITS-1:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room           <= 1'b0;
      header_room    <= 1'b0;
      just_committed <= 1'b0;
    end else begin
      room           <= control.working != limit;
      header_room    <= committed != limit && committed + 1'b1 != limit;
      just_committed <= commit;
    end

  // drop decisions at the end of a frame
  logic engine, outstanding_full;
  logic drop_early;

  assign engine           = parse.kind == PARSE_ENGINE;

  // registered, as seq moves only at a commit, a frame before it is used
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) outstanding_full <= 1'b0;
    else        outstanding_full <= (seq - released_seq) >= 8'd128;

  logic parse_drop;
  assign parse_drop       = parse.kind == PARSE_NOT_IPV4 || parse.kind == PARSE_UNSUPPORTED
                            || parse.kind == PARSE_MALFORMED;
  assign drop_early       = !mac_good || !open || control.overflow || parse_drop;

  // header words
  ring_header_t header;
  logic [63:0]  second_word;

  always_comb begin
    header = '0;
    header.length          = length;
    header.kind            = (parse.kind == PARSE_ARP_ANSWER) ? FRAME_ARP_REPLY
                           : (parse.kind == PARSE_ARP)        ? FRAME_ARP : FRAME_ENGINE;
    header.epoch           = epoch;
    header.seq             = seq;
    header.vlan            = parse.vlan;
    header.ihl             = parse.ihl;
    header.l4_kind         = parse.l4_kind;
    header.udp_no_checksum = parse.udp_no_checksum;
    header.arrival         = arrival;
    second_word            = parse.sums;

    // The reply names the address the request was answered for, which the
    // NAT address may no longer be by the time the reply leaves.
    if (parse.kind == PARSE_ARP_ANSWER) begin
      header[63:48] = parse.arp_target[15:0];
      second_word   = {parse.arp_target[31:16], parse.arp_sender};
    end
  end

  // sequencing
  logic        write_now;
  logic [11:0] write_at, handle_next;
  logic [63:0] write_word;
  logic        lane_full, tail_word, tail_fits, result_drop, result_last, keep;
  logic        chunk_now, push_done;

  assign lane_full   = state[RECEIVE] && in_valid && lane == 3'd7;
  assign tail_word   = state[LAST] && lane != 3'd0;
  assign tail_fits   = tail_word && room;
  assign result_drop = state[RESULT] && parse_done && drop_early;
  assign result_last = state[RESULT] && parse_done && !drop_early;
  assign keep        = state[HEADER1] && (!engine || (!outstanding_full && chunk_room));
  assign commit      = state[COMMIT];

  always_comb begin
    state_next[IDLE]    = (state[IDLE] && !frame_start) || result_drop || (tail_word && !room)
                          || (state[HEADER1] && !keep) || state[COMMIT] || state == '0;
    state_next[RECEIVE] = (state[IDLE] && frame_start) || (state[RECEIVE] && !end_valid);
    state_next[RESULT]  = (state[RECEIVE] && end_valid) || (state[RESULT] && !parse_done);
    state_next[LAST]    = result_last;
    state_next[HEADER0] = state[LAST] && !(tail_word && !room);
    state_next[HEADER1] = state[HEADER0];
    state_next[COMMIT]  = keep;
  end

  // The descriptor leaves in five chunks back to back once the frame's hash
  // is in. The room for all of them was checked in HEADER1, at least a
  // frame's time after the last push.
  assign chunk_now = control.pushing && hash_seen;
  assign push_done = chunk_now && control.chunk == 3'd4;

  // The second header word's address is worked out with the handle, so no
  // increment sits in front of the write address.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                         handle_next <= '0;
    else if (state[IDLE] && frame_start) handle_next <= committed[11:0] + 1'b1;

  // The working pointer is set at the start of a frame and steps with each
  // word written. The two cases never meet, so its next value is a plain
  // select and not a chain of them.
  logic starting, advancing;

  assign starting  = state[IDLE] && frame_start;
  assign advancing = (lane_full && room && !control.overflow) || tail_fits;

  always_comb begin
    control_next   = control;
    committed_next = commit ? control.working : committed;
    seq_next       = (commit && engine) ? seq + 1'b1 : seq;

    control_next.working = starting ? committed + 13'd2 : advancing ? control.working + 1'b1 : control.working;
    if (starting)                                        control_next.overflow = !header_room || just_committed;
    if ((lane_full && !(room && !control.overflow)) || (tail_word && !room)) control_next.overflow = 1'b1;
    if (commit) begin
      control_next.pushing = engine;
      control_next.chunk    = '0;
    end else if (chunk_now) begin
      control_next.pushing = !push_done;
      control_next.chunk    = control.chunk + 1'b1;
    end
  end

  always_comb begin
    write_now  = (lane_full && room && !control.overflow) || tail_fits || state[HEADER0] || state[HEADER1];
    write_at   = state[HEADER0] ? committed[11:0] : state[HEADER1] ? handle_next : control.working[11:0];
    write_word = state[HEADER0] ? 64'(header) : state[HEADER1] ? second_word
               : state[LAST] ? {8'h00, assembly} : {in_data, assembly};
  end

  // ring write, registered
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_enable  <= write_now;
      write_address <= write_at;
      write_data    <= write_word;
    end

  // seq moves on at the commit, before the push, so the frame's own is kept
  // for its descriptor
  logic [7:0] desc_seq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)      desc_seq <= '0;
    else if (commit) desc_seq <= seq;

  // The frame keeps the inside flag and both pairs' NAT addresses as it saw
  // them when open was checked at its end, because the engine translates
  // with these and not with its own copy, which a write may have changed by
  // then. A packet of a flow opened on the other pair needs that pair's
  // address. Only a frame that passed its checks loads them. A runt can end
  // while the descriptor before it is still going out, a frame of legal
  // length cannot.
  logic             frame_inside_port;
  logic [1:0][31:0] frame_nat_addr;

  always_ff @(posedge clk)
    if (result_last) begin
      frame_inside_port <= inside_port;
      frame_nat_addr    <= nat_addr;
    end

  // descriptor, its key fields apart from the protocol from the endpoints below
  descriptor_t desc;

  always_comb begin
    desc            = '0;
    desc.epoch      = epoch;
    desc.ingress    = PORT;
    desc.seq        = desc_seq;
    desc.key.proto  = tuple.proto;
    desc.dir        = dir;
    desc.channel    = nat_key ? nat_channel : hash[31];
    desc.home       = hash[SLOT_BITS-1:0];
    desc.tcp_flags  = parse.tcp_flags;
    desc.tcp_seq    = parse.tcp_seq;
    desc.tcp_ack    = parse.tcp_ack;
    desc.tcp_window = parse.tcp_window;
    desc.tcp_wscale = parse.tcp_wscale;
    desc.l4_length  = parse.l4_length;
    desc.nat_addr   = frame_nat_addr;
    desc.flags      = '{inside_port: frame_inside_port, nat_key: nat_key, nat_side: nat_key && nat_side,
                        wscale_ok: parse.wscale_ok, icmp_reply: parse.icmp_reply};
  end

  assign chunk_valid = chunk_now;
  assign chunk_first = control.chunk == 3'd0;

  // The chunk is picked a cycle ahead, so the FIFO's encoder starts from a
  // register. Chunk 0 is picked at the commit and waits there for the hash,
  // which only chunk 3 carries. Chunk 0 carries endpoint a and chunk 1
  // endpoint b, so the endpoint is the destination in chunk 0 when dir is
  // set and in chunk 1 when not.
  logic [2:0]  chunk_pick;
  logic        pick_destination;
  logic [31:0] endpoint_ip;
  logic [15:0] endpoint_port;

  assign chunk_pick       = chunk_now ? control.chunk + 1'b1 : 3'd0;
  assign pick_destination = dir ^ (chunk_pick == 3'd1);
  assign endpoint_ip      = pick_destination ? tuple.dst_ip : tuple.src_ip;
  assign endpoint_port    = pick_destination ? tuple.dst_port : tuple.src_port;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                   chunk_data <= '0;
    else if (commit || chunk_now) chunk_data <= desc_chunk(chunk_pick, desc, endpoint_ip, endpoint_port);

  logic unused_hash;
  assign unused_hash = ^hash[30:SLOT_BITS];

  // events
  logic [RX_EVENTS-1:0] events_next;
  logic                 deciding;

  assign deciding = state[RESULT] && parse_done;

  always_comb begin
    events_next = '0;
    // A frame that starts before the front end is back in IDLE is not
    // received at all. That needs a gap far below the standard one.
    events_next[RX_DROP_OVERRUN]     = frame_start && !state[IDLE];
    events_next[RX_DROP_NOT_READY]   = deciding && mac_good && !open;
    events_next[RX_DROP_NOT_IPV4]    = deciding && mac_good && open && parse.kind == PARSE_NOT_IPV4;
    events_next[RX_DROP_UNSUPPORTED] = deciding && mac_good && open && parse.kind == PARSE_UNSUPPORTED;
    events_next[RX_DROP_MALFORMED]   = deciding && mac_good && open && parse.kind == PARSE_MALFORMED;
    events_next[RX_DROP_RING_FULL]   = (deciding && mac_good && open && control.overflow && !parse_drop)
                                       || (tail_word && !room);
    events_next[RX_DROP_OUTSTANDING] = state[HEADER1] && engine && outstanding_full;
    events_next[RX_DROP_QUEUE_FULL]  = state[HEADER1] && engine && !outstanding_full && !chunk_room;
    events_next[RX_ARP_FORWARD]      = commit && parse.kind == PARSE_ARP;
    events_next[RX_ARP_ANSWER]       = commit && parse.kind == PARSE_ARP_ANSWER;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) events <= '0;
    else        events <= events_next;

`ifdef VERILATOR
  // Each frame is numbered as it starts, and its hash and its commit carry
  // the number. A descriptor must leave with the finished hash of its own
  // frame and be out within 32 cycles of the frame's end, before the next
  // frame can reach the fields it reads.
  int unsigned frame_number, hash_frame, done_frame, pushed_frame;
  int          since_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_number <= 0;
      hash_frame   <= 0;
      done_frame   <= 0;
      pushed_frame <= 0;
      since_end    <= 0;
    end else begin
      if (state[IDLE] && frame_start) frame_number <= frame_number + 1;
      if (hash_start)                 hash_frame <= frame_number;
      if (hash_done)                  done_frame <= hash_frame;
      if (commit && engine)           pushed_frame <= frame_number;
      since_end <= end_valid ? 1 : since_end + 1;
    end

  always_ff @(posedge clk) begin
    assert (!(chunk_now && done_frame != pushed_frame))
      else $error("descriptor of frame %0d sent with the hash of frame %0d", pushed_frame, done_frame);
    assert (!(push_done && since_end > 32))
      else $error("descriptor done %0d cycles after its frame's end", since_end);
    assert (!(state[HEADER1] && engine && control.pushing))
      else $error("frame %0d ready for its descriptor while the one before is still going out", frame_number);
  end
`endif

endmodule
