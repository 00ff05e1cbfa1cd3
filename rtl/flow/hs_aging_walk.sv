// Aging walk of one channel
//
// We visit the channel's rows in slices of 8 slots, one slice every
// WALK_CYCLES (back to back while late), each under the row's lock through
// the arbiter. A slice's slots are scrubbed, invalidated, expired or, for
// the reserved type, deleted, and the changed ones written back before the
// lock goes. Then each live key is hashed for the row's bound notes, and
// each translated flow is checked from its other end, deleting a surviving
// half. After a row's last slice its bounds are lowered to the notes, which
// the arbiter's insert reports keep current. After a clk_flow reset the
// first pass rebuilds the NAT pool from every primary and alias it reads
// without a lock, unless the table was initialized since the walk last
// started, when the emptied pool is right. A slice in which that read met an
// error is then taken under the lock like a walk slice, and only scrubbed
// and invalidated. Its reads wait for a quiet engine, or take the walk's own
// slice credit.
module hs_aging_walk
  import hs_pkg::*;
  import hs_ecc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // configuration
  input  logic [135:0]       hash_key,
  input  logic [1:0][31:0]   nat_addr,
  input  logic [31:0]        walk_cycles,
  input  logic [15:0]        timeout_tcp_syn,
  input  logic [15:0]        timeout_tcp_est,
  input  logic [15:0]        timeout_tcp_fin,
  input  logic [15:0]        timeout_tcp_close,
  input  logic [15:0]        timeout_udp_one,
  input  logic [15:0]        timeout_udp_both,
  input  logic [15:0]        timeout_icmp,
  input  logic [15:0]        now,
  input  logic               reads_idle,   // no packet read waiting, in flight or in sight

  // arbiter
  output logic               lock_valid,
  input  logic               lock_ready,
  output row_t               lock_row,
  output logic               lock_preemptible,
  input  logic               granted,
  input  logic               refused,
  input  logic               preempted,
  output logic               release_row,
  output logic               read_valid,
  input  logic               read_ready,
  output row_t               read_row,
  output row_slot_t          read_first,
  output logic [4:0]         read_count,
  input  logic               data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mem_response_t      data,     // tag and epoch are checked by the arbiter
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               write_valid,
  input  logic               write_ready,
  output slot_t              write_slot,
  output logic [255:0]       write_data,
  input  logic               note_valid,
  input  slot_t              note_home,
  input  logic [3:0]         note_distance,
  output logic [15:0]        query_port,
  input  logic               query_pending,
  output logic               pend_add,
  output slot_t              pend_slot,
  output logic [15:0]        pend_port,
  input  logic               pend_room,
  output logic               pend_remove,

  // NAT pool
  output logic               free_valid,
  input  logic               free_ready,
  output logic [15:0]        free_port,
  output logic               mark_valid,
  input  logic               mark_ready,
  output logic [15:0]        mark_port,
  output logic               pool_clear,
  input  logic               pool_busy,

  // table initialized since the last start
  input  logic               table_fresh,
  output logic               table_taken,

  output logic               rebuild_running,
  output logic [7:0]         events
);

  localparam logic [2:0] GIVE_UPS = 3'd4;
  localparam row_t       LAST_ROW = '1;

  typedef enum logic [4:0] {
    W_CLEAR         = 5'd0,   // empty the pool before the rebuild pass
    W_REBUILD_READ  = 5'd1,
    W_REPLY         = 5'd2,   // the reply key's two ends put in order
    W_IDLE          = 5'd3,   // waiting for the pace
    W_LOCK          = 5'd4,
    W_GRANT         = 5'd5,
    W_READ          = 5'd6,
    W_COLLECT       = 5'd7,
    W_DECIDE        = 5'd8,   // the slots of the slice, under the lock
    W_WRITE         = 5'd9,
    W_NEXT_DECIDE   = 5'd10,
    W_RELEASE       = 5'd11,
    W_HASH          = 5'd12,  // the slots again, without the lock
    W_HASH_WAIT     = 5'd13,
    W_CHECK_READ    = 5'd14,  // lockless read of the other half
    W_CHECK_COLLECT = 5'd15,
    W_FIX_LOCK      = 5'd16,  // the row of the half to delete
    W_FIX_GRANT     = 5'd17,
    W_FIX_READ      = 5'd18,
    W_FIX_COLLECT   = 5'd19,
    W_FIX_WRITE     = 5'd20,
    W_FIX_RELEASE   = 5'd21,
    W_FREE          = 5'd22,
    W_NEXT_SLOT     = 5'd23,
    W_NEXT_SLICE    = 5'd24,
    W_LOAD_DECIDE   = 5'd25,  // words 0 and 2 of a slot, a word a cycle
    W_LOAD_HASH     = 5'd26,  // all four words
    W_SCAN          = 5'd27,  // notes against the bounds read
    W_LOAD_MARK     = 5'd28,  // words 0 and 2 of a slot the rebuild read
    W_MARK          = 5'd29,
    W_LOAD_REST     = 5'd30,  // words 1 and 3, for a slot written back whole
    W_REBUILD_WAIT  = 5'd31   // the next rebuild read or locked half waits for its turn
  } walk_state_t;

  // a fix deletes the alias after an expiry, or a surviving half after a failed check
  typedef enum logic [1:0] {
    FIX_EXPIRED_ALIAS = 2'd0,
    FIX_PRIMARY       = 2'd1,
    FIX_ALIAS         = 2'd2
  } fix_t;

  typedef struct packed {
    walk_state_t state;
    row_t        row;
    logic [2:0]  slice;
    logic [2:0]  slot;
    logic [1:0]  word;
    logic        lowering;       // a second visit to lower bounds
    logic [31:0] pace;           // cycles left to the next slice's credit
    fix_t        fix;
    logic        second_hash;    // the reply key's hash of a translated primary
    logic        listed;         // this slot's delete is on the in-progress list
    logic        port_to_free;
    logic [1:0]  quarter;        // a quarter of the row per rebuild read
    logic        cleared;
    logic [7:0]  sweep;          // the next note to clear, done when bit 7 is set
    logic        sweep_all;      // both halves of the notes, after a reset
    logic [1:0]  scrub;          // halves of the rebuild's quarter to take under the lock
    // kept once, see below
    logic [7:0]  credit;
    logic [7:0]  lower_slices;   // slices of the row with a bound to lower
    logic [2:0]  give_ups;
    logic [5:0]  quiet;          // cycles the engine has had no read in sight
  } control_t;

  localparam control_t CONTROL_INIT = '{state: W_CLEAR, fix: FIX_EXPIRED_ALIAS, sweep_all: 1'b1, default: '0};

  control_t control_q, control_d;

  // The slice credit, the slices to lower, the give-up count and the quiet
  // count only move the walk's pace, add or skip a second visit whose
  // decisions check every slot again, or change how often a read gives way,
  // so they are kept once.
  localparam int ONCE = 25;

  logic [ONCE-1:0] control_once;

  hs_tmr_reg #(.WIDTH($bits(control_t) - ONCE), .INIT(CONTROL_INIT[$bits(control_t)-1:ONCE])) control_reg (
    .clk, .rst_n, .en(1'b1), .d(control_d[$bits(control_t)-1:ONCE]), .q(control_q[$bits(control_t)-1:ONCE])
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) control_once <= CONTROL_INIT[ONCE-1:0];
    else        control_once <= control_d[ONCE-1:0];

  assign control_q[ONCE-1:0] = control_once;

  walk_state_t state;
  assign state = control_q.state;

  // a rebuild slice under the lock, which expires and deletes nothing
  logic scrubbing;
  assign scrubbing = control_q.scrub != '0;

  // The (72,64) decode with the error class looked up by syndrome, and each column's compare
  // an AND of two one-hot nibbles of the syndrome, which the 64 columns share. It gives the
  // result of secded72_decode in fewer LUTs.
  function automatic logic [255:0] single_errors();
    logic [255:0] classes;
    for (int v = 0; v < 256; v++) begin
      classes[v] = $countones(8'(v)) == 1;
      for (int j = 0; j < 64; j++) classes[v] |= 8'(v) == COLUMN[j];
    end
    return classes;
  endfunction

  localparam logic [255:0] SINGLE_ERROR = single_errors();

  function automatic secded72_result_t word_decode(logic [71:0] word);
    secded72_result_t result;
    logic [7:0]       syndrome;
    logic [15:0]      low, high;
    syndrome = word[71:64] ^ secded72_check(word[63:0]);
    for (int v = 0; v < 16; v++) begin
      low[v]  = syndrome[3:0] == 4'(v);
      high[v] = syndrome[7:4] == 4'(v);
    end
    for (int j = 0; j < 64; j++) result.data[j] = word[j] ^ (high[COLUMN[j][7:4]] && low[COLUMN[j][3:0]]);
    result.corrected     = SINGLE_ERROR[syndrome];
    result.uncorrectable = syndrome != 8'h00 && !SINGLE_ERROR[syndrome];
    return result;
  endfunction

  // ------------------------------------------------------------------ slice buffer

  // Up to sixteen records as four SECDED words each, in block RAM with a
  // write port four words wide and a read port one word wide. A slot is
  // worked on from a register that takes one word a cycle through a single
  // decoder. The read is addressed from the next state, because the block
  // RAM output is registered. The buffer is not scrubbed, since a word is
  // only read in the slice that wrote it.
  (* ram_style = "block", no_rw_check *) logic [71:0] slice_ram [64];
  logic [3:0]   entry;
  logic [5:0]   read_address;
  logic [71:0]  slice_read;
  logic         slice_write, slice_ready;
  logic         record_load, record_clear, record_bad;
  logic [255:0] record_q;
  logic [3:0]   record_bound;
  logic         bound_set;
  secded72_result_t slice_word;

  always_ff @(posedge clk) begin
    if (slice_write)
      for (int w = 0; w < 4; w++)
        slice_ram[{data.slot[3:0], 2'(w)}] <= {secded72_check(data.data[64*w +: 64]), data.data[64*w +: 64]};
    slice_read <= slice_ram[read_address];
  end

  // a slice's slots sit in one half, and a rebuild read of 16 slots fills both
  assign entry        = {control_q.slice[0], control_q.slot};
  assign read_address = {control_d.slice[0], control_d.slot, control_d.word};
  assign slice_word   = word_decode(slice_read);

  // a word with a double error leaves the record empty with bound 15
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++)
      if (record_clear || (record_load && slice_word.uncorrectable)) record_q[64*w +: 64] <= '0;
      else if (record_load && control_q.word == 2'(w)) record_q[64*w +: 64] <= slice_word.data;
    if (record_load && slice_word.uncorrectable) record_q[3:0] <= 4'd15;
    else if (bound_set) record_q[3:0] <= record_bound;
    if (record_load) record_bad <= (record_bad && control_q.word != 2'd0) || slice_word.uncorrectable;
  end

  logic [7:0]  slot_corrected, slot_changed, slot_expired_nat;
  logic [15:0] slot_bad;

  /* verilator lint_off UNUSEDSIGNAL */
  flow_record_t  record;
  alias_record_t alias_entry;
  flow_record_t  response_record;
  alias_record_t response_alias;
  /* verilator lint_on UNUSEDSIGNAL */
  assign record          = record_q;
  assign alias_entry     = record_q;
  assign response_record = data.data;
  assign response_alias  = data.data;

  slot_t current_slot;
  assign current_slot = {control_q.row, control_q.slice, control_q.slot};

  // ------------------------------------------------------------------ expiry

  logic [15:0] age, timeout;
  logic        is_icmp, expired, translated, is_alias, live;
  assign age     = now - record.last_seen;
  assign is_icmp = record.proto == PROTO_ICMP;

  always_comb begin
    if (record.proto == PROTO_TCP) begin
      if (record.state_a == SIDE_RST || record.state_b == SIDE_RST
          || (record.state_a == SIDE_FIN_ACKED && record.state_b == SIDE_FIN_ACKED))
        timeout = timeout_tcp_close;
      else if (record.state_a == SIDE_FIN || record.state_b == SIDE_FIN
               || record.state_a == SIDE_FIN_ACKED || record.state_b == SIDE_FIN_ACKED)
        timeout = timeout_tcp_fin;
      else if (record.state_a == SIDE_EST && record.state_b == SIDE_EST)
        timeout = timeout_tcp_est;
      else
        timeout = timeout_tcp_syn;
    end else if (is_icmp) begin
      timeout = timeout_icmp;
    end else if (record.state_a == SIDE_NONE || record.state_b == SIDE_NONE) begin
      timeout = timeout_udp_one;
    end else begin
      timeout = timeout_udp_both;
    end
  end

  // a slot that was written in the slice is no longer live for the checks
  assign live       = !slot_bad[entry] && !record_bad && !slot_changed[control_q.slot]
                   && (record.entry_type == ENTRY_FLOW || record.entry_type == ENTRY_ALIAS);
  assign translated = record.entry_type == ENTRY_FLOW && record.nat;
  assign is_alias   = record.entry_type == ENTRY_ALIAS;
  assign expired    = !slot_bad[entry] && !record_bad && record.entry_type == ENTRY_FLOW && age > timeout && !scrubbing;

  // ------------------------------------------------------------------ keys

  // The reply key of a primary, where the inside endpoint becomes the NAT
  // address and port, is built in the key register in two cycles. The remote
  // end goes to the a side and the NAT end to the b side, and in W_REPLY the
  // two ends change places when the remote end is the greater. The compare
  // then works on the register instead of the record's multiplexers.
  flow_key_t   own_key, reply_start, reply_key, primary_of_alias, search_key;
  logic [15:0] remote_port, slot_port;
  logic        remote_is_a;
  always_comb begin
    own_key          = {record.ip_a, record.ip_b, record.port_a, record.port_b, record.proto};
    primary_of_alias = {alias_entry.primary_ip_a, alias_entry.primary_ip_b, alias_entry.primary_port_a,
                        alias_entry.primary_port_b, alias_entry.primary_proto};
    remote_port = record.orig_dir ? record.port_a : record.port_b;
    // an echo reply carries the NAT port as its identifier on both sides
    if (is_icmp) remote_port = record.nat_port;
    reply_start = '{ip_a: record.orig_dir ? record.ip_a : record.ip_b, ip_b: nat_addr[record.ingress[1]],
                    port_a: remote_port, port_b: record.nat_port, proto: record.proto};

    remote_is_a = {search_key.ip_a, search_key.port_a} <= {search_key.ip_b, search_key.port_b};
    reply_key   = search_key;
    if (!remote_is_a) begin
      reply_key.ip_a   = search_key.ip_b;
      reply_key.port_a = search_key.port_b;
      reply_key.ip_b   = search_key.ip_a;
      reply_key.port_b = search_key.port_a;
    end
    slot_port = is_alias ? alias_entry.nat_port : record.nat_port;
  end

  assign query_port = slot_port;

  // ------------------------------------------------------------------ hash

  logic        hash_start, hash_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] hash_value;
  /* verilator lint_on UNUSEDSIGNAL */
  slot_t       reply_home;

  hs_aging_walk_hash key_hash (
    .clk, .rst_n, .start(hash_start), .key(search_key), .hash_key,
    .done(hash_done), .hash(hash_value)
  );

  // ------------------------------------------------------------------ notes

  // The farthest distance of a key homed at each slot of the row is kept in
  // distributed RAM, with room for two rows. The walk's row uses the half
  // that row[0] picks, and the half of the row before is cleared behind it,
  // so the notes of the next row start empty. Each note carries the check
  // bits of the (72,64) code like the bounds below, and a note that cannot be
  // read counts as 15 so that its bound is never lowered.
  logic [11:0]      note_ram [128];
  secded72_result_t note_word;
  logic             merge_write, sweep_write;

  // The bounds read in the row's pass are kept in distributed RAM, one 4-bit
  // word each with the check bits of the (72,64) code, its other data bits
  // being zero. After the row's last slice we compare them with the notes
  // one slot a cycle, to find the slices to visit again.
  logic [11:0]      bound_ram [64];
  logic [3:0]       bound_written;
  secded72_result_t bound_word;
  logic             scan_step, scan_lower;

  assign bound_written = data.uncorrectable ? 4'd15 : response_record.bound;

  always_ff @(posedge clk)
    if (slice_write && !control_q.lowering)
      bound_ram[{control_q.slice, data.slot[2:0]}] <= {secded72_check(64'(bound_written)), bound_written};

  // One merge a cycle through one read port, which the lowering decision
  // shares. An insert report goes first, and the key's note waits in a
  // register until the next free cycle. A decision waits for a merge, though
  // none should reach a row the walk holds.
  logic       key_found, key_pending, merge_valid;
  row_slot_t  key_home, merge_home;
  logic [3:0] key_gap, merge_distance;

  // inserts during the rebuild pass are found when the walk reads their row
  always_comb begin
    row_slot_t gap;
    gap       = {control_q.slice, control_q.slot} - row_slot_t'(hash_value[ROW_SLOT_BITS-1:0]);
    key_found = state == W_HASH_WAIT && hash_done && !control_q.second_hash
             && hash_value[SLOT_BITS-1:ROW_SLOT_BITS] == control_q.row && gap < 6'd16;
    if (note_valid && note_home[SLOT_BITS-1:ROW_SLOT_BITS] == control_q.row && !rebuild_running) begin
      merge_valid    = 1'b1;
      merge_home     = note_home[ROW_SLOT_BITS-1:0];
      merge_distance = note_distance;
    end else begin
      merge_valid    = key_pending;
      merge_home     = key_home;
      merge_distance = key_gap;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) key_pending <= 1'b0;
    else        key_pending <= key_found || (key_pending && note_valid && !rebuild_running
                                             && note_home[SLOT_BITS-1:ROW_SLOT_BITS] == control_q.row);

  always_ff @(posedge clk)
    if (key_found) begin
      key_home <= hash_value[ROW_SLOT_BITS-1:0];
      key_gap  <= 4'({control_q.slice, control_q.slot} - row_slot_t'(hash_value[ROW_SLOT_BITS-1:0]));
    end

  function automatic logic [2:0] first_set(logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int k = 7; k >= 0; k--)
      if (mask[k]) index = 3'(k);
    return index;
  endfunction

  // ------------------------------------------------------------------ decisions under the lock

  // the record is changed in place, and the write takes it from there
  logic         decide_write, decide_clear, decide_expire_nat;
  logic [3:0]   decide_bound, slot_note, note_read;
  logic         deciding;
  assign deciding  = state == W_DECIDE && !merge_valid;
  assign slot_note = note_read;

  always_comb begin
    logic [6:0] address;
    address     = {control_q.row[0], merge_valid ? merge_home : {control_q.slice, control_q.slot}};
    note_word   = word_decode({note_ram[address][11:4], 60'd0, note_ram[address][3:0]});
    note_read   = note_word.uncorrectable ? 4'd15 : note_word.data[3:0];
    merge_write = merge_valid && merge_distance > note_read;
    sweep_write = !control_q.sweep[7] && !merge_valid;
  end

  always_ff @(posedge clk)
    if (merge_write)
      note_ram[{control_q.row[0], merge_home}] <= {secded72_check(64'(merge_distance)), merge_distance};
    else if (sweep_write)
      note_ram[control_q.sweep[6:0]] <= '0;

  // a bound that cannot be read is never lowered
  always_comb begin
    bound_word = word_decode({bound_ram[{control_q.slice, control_q.slot}][11:4], 60'd0,
                                  bound_ram[{control_q.slice, control_q.slot}][3:0]});
    scan_step  = state == W_SCAN && !merge_valid && control_q.sweep[7];
    scan_lower = !bound_word.uncorrectable && note_read < bound_word.data[3:0];
  end

  always_comb begin
    decide_write      = 1'b0;
    decide_clear      = 1'b0;
    decide_expire_nat = 1'b0;
    decide_bound      = record.bound;
    if (control_q.lowering) begin
      if (slot_note < record.bound && !slot_bad[entry] && !record_bad) begin
        decide_write = 1'b1;
        decide_bound = slot_note;
      end
    end else if (slot_bad[entry] || record_bad) begin
      decide_write = 1'b1;
      decide_clear = 1'b1;
      decide_bound = 4'd15;
    end else if (record.entry_type == ENTRY_RESERVED && !scrubbing) begin
      decide_write = 1'b1;
      decide_clear = 1'b1;
    end else if (expired && !(translated && (query_pending || !pend_room))) begin
      decide_write      = 1'b1;
      decide_clear      = 1'b1;
      decide_expire_nat = translated;
    end else if (slot_corrected[control_q.slot]) begin
      decide_write = 1'b1;
    end
  end

  // ------------------------------------------------------------------ the other half

  logic        found, check_match, fix_match;
  slot_t       fix_slot, found_slot;
  logic [15:0] fix_port;
  logic [3:0]  found_bound;

  // The key hashed, the key a check looks for and the key of the half to
  // delete share one register, loaded from the record as each step starts,
  // and a response is compared with it in one place.
  logic        expect_alias, key_match, key_load;
  flow_key_t   response_key, key_source;

  always_comb begin
    key_load   = 1'b1;
    key_source = own_key;
    if (state == W_HASH) begin
      if (slot_expired_nat[control_q.slot]) key_source = reply_start;
    end else if (state == W_REPLY) begin
      key_source = reply_key;
    end else if (state == W_HASH_WAIT && hash_done && !control_q.second_hash && !query_pending) begin
      if (translated) key_source = reply_start;
      else            key_source = primary_of_alias;
    end else if (!(state == W_CHECK_COLLECT && control_d.state == W_FIX_LOCK)) begin
      key_load = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (key_load) search_key <= key_source;

  always_comb begin
    response_key = {response_record.ip_a, response_record.ip_b, response_record.port_a, response_record.port_b,
                    response_record.proto};
    expect_alias = (state == W_FIX_COLLECT) ? control_q.fix != FIX_PRIMARY : translated;
    key_match    = !data.uncorrectable && response_key == search_key && response_record.nat_port == slot_port
                && (expect_alias ? response_alias.entry_type == ENTRY_ALIAS
                                 : response_record.entry_type == ENTRY_FLOW && response_record.nat);

    // a check of a translated primary also wants the alias to point back at it
    check_match = key_match && !(translated && response_alias.primary_slot != current_slot);
    fix_match   = key_match;
  end

  // ------------------------------------------------------------------ rebuild marks

  // the rebuild marks the port of every translated primary and alias it read
  logic markable;
  assign markable   = !slot_bad[entry] && !record_bad
                   && ((record.entry_type == ENTRY_FLOW && record.nat) || record.entry_type == ENTRY_ALIAS);
  assign mark_valid = state == W_MARK && markable;
  assign mark_port  = slot_port;

  // slots of the rebuild read that are in the buffer
  // A slot is read once it arrived before the read was addressed, so that a
  // read never meets the write of its own word.
  logic [15:0] arrived;
  logic        rebuild_read;
  always_ff @(posedge clk) begin
    if (rebuild_read)     arrived <= '0;
    else if (slice_write) arrived[data.slot[3:0]] <= 1'b1;
    slice_ready <= !rebuild_read && arrived[read_address[5:2]];
  end

  // ------------------------------------------------------------------ sequence

  // A rebuild read holds the bus for about 1 us, so it waits until the engine
  // has had no packet read in sight for QUIET_CYCLES, longer than the packet
  // spacing of one channel at line rate. Two slice credits send it anyway,
  // which gives the pass the ordinary walk's share of the bus when the engine
  // is never that quiet. Once offered it is held until taken, as the request
  // link wants.
  localparam logic [5:0] QUIET_CYCLES = 6'd32;

  logic rebuild_go;
  assign rebuild_go   = (reads_idle && control_q.quiet == QUIET_CYCLES) || control_q.credit >= 8'd2;
  assign rebuild_read = state == W_REBUILD_READ;

  // The pace counts down and is reloaded with WALK_CYCLES as it runs out,
  // which takes one adder where counting up to WALK_CYCLES - 1 took three.
  logic pace_tick;
  assign pace_tick = control_q.pace[31:1] == '0;

  logic row_advance, quarter_done;

  always_comb begin
    control_d    = control_q;
    row_advance  = 1'b0;
    quarter_done = 1'b0;
    if (!control_q.credit[7] && pace_tick) control_d.credit = control_q.credit + 1'b1;
    control_d.pace = pace_tick ? ((walk_cycles == '0) ? 32'd680 : walk_cycles) : control_q.pace - 1'b1;
    if (!reads_idle) control_d.quiet = '0;
    else if (control_q.quiet != QUIET_CYCLES) control_d.quiet = control_q.quiet + 1'b1;

    // one note cleared in each cycle without a merge
    if (sweep_write) begin
      control_d.sweep = control_q.sweep + 1'b1;
      if (!control_q.sweep_all && control_q.sweep[5:0] == 6'd63) control_d.sweep = 8'h80;
    end

    case (state)
      // the rebuild reads every row without locks and marks every port in use
      W_CLEAR: begin
        control_d.cleared = 1'b1;
        if (control_q.cleared && !pool_busy && control_q.sweep[7])
          control_d.state = table_fresh ? W_IDLE : W_REBUILD_WAIT;
      end
      // The slots are marked as they arrive, and the next read waits for the
      // last mark. A half with an error is read again under the lock at the
      // same pace, since the read without a lock may race a packet's write.
      W_REBUILD_WAIT: if (rebuild_go) begin
        control_d.state  = W_REBUILD_READ;
        control_d.credit = (control_d.credit > 8'd2) ? control_d.credit - 8'd2 : '0;
        if (scrubbing) begin
          control_d.state = W_LOCK;
          control_d.slice = {control_q.quarter, !control_q.scrub[0]};
        end
      end
      W_REBUILD_READ: control_d.state = W_REBUILD_READ;
      W_MARK: if (mark_ready || !markable) begin
        control_d.slot  = control_q.slot + 1'b1;
        control_d.state = W_LOAD_MARK;
        if (control_q.slot == 3'd7) begin
          control_d.slice = {2'd0, !control_q.slice[0]};
          if (control_q.slice[0]) begin
            control_d.state = W_REBUILD_WAIT;
            quarter_done    = !scrubbing;
          end
        end
      end

      W_IDLE: if (control_q.credit != '0 || control_q.lowering) begin
        control_d.state = W_LOCK;
        if (!control_q.lowering) control_d.credit = control_d.credit - 1'b1;
      end
      W_LOCK: if (lock_ready) control_d.state = W_GRANT;
      W_GRANT: begin
        if (granted) control_d.state = W_READ;
        else if (refused) begin
          control_d.give_ups = control_q.give_ups + 1'b1;
          control_d.state    = W_LOCK;
        end
      end
      // a packet for the row while the walk reads makes it give the slice up and retry
      W_READ, W_COLLECT: begin
        if (preempted) begin
          control_d.give_ups = control_q.give_ups + 1'b1;
          control_d.state    = W_LOCK;
        end else if (state == W_READ && read_ready) begin
          control_d.state = W_COLLECT;
        end else if (state == W_COLLECT && data_valid && data.last) begin
          control_d.state = W_LOAD_DECIDE;
          control_d.slot  = '0;
        end
      end

      W_LOAD_HASH: begin
        control_d.word = control_q.word + 1'b1;
        if (control_q.word == 2'd3) control_d.state = W_HASH;
      end
      // Words 0 and 2 hold all that a decision and a mark look at, so words 1
      // and 3 are loaded only for a slot that is scrubbed or lowered.
      W_LOAD_DECIDE, W_LOAD_MARK: if (state == W_LOAD_DECIDE || slice_ready) begin
        control_d.word = control_q.word + 2'd2;
        if (control_q.word == 2'd2) control_d.state = (state == W_LOAD_DECIDE) ? W_DECIDE : W_MARK;
      end
      W_DECIDE: if (deciding) begin
        if (!decide_write) begin
          control_d.state = W_NEXT_DECIDE;
        end else if (decide_clear) begin
          control_d.state = W_WRITE;
        end else begin
          control_d.state = W_LOAD_REST;
          control_d.word  = 2'd1;
        end
      end
      W_LOAD_REST: begin
        control_d.word = control_q.word + 2'd2;
        if (control_q.word == 2'd3) begin
          control_d.state = W_WRITE;
          control_d.word  = 2'd0;
        end
      end
      W_WRITE: if (write_ready) control_d.state = W_NEXT_DECIDE;
      W_NEXT_DECIDE: begin
        control_d.slot  = control_q.slot + 1'b1;
        control_d.state = (control_q.slot == 3'd7) ? W_RELEASE : W_LOAD_DECIDE;
      end
      W_RELEASE: begin
        control_d.give_ups = '0;
        control_d.slot     = '0;
        control_d.state    = control_q.lowering ? W_NEXT_SLICE : W_LOAD_HASH;
        if (scrubbing) begin
          control_d.scrub[control_q.slice[0]] = 1'b0;
          control_d.slice = '0;
          control_d.state = W_REBUILD_WAIT;
          quarter_done    = control_d.scrub == '0;
        end
      end

      // notes, pair checks and the deletes they call for, slot by slot
      W_HASH: begin
        control_d.second_hash  = slot_expired_nat[control_q.slot];
        control_d.listed       = slot_expired_nat[control_q.slot];
        control_d.port_to_free = 1'b0;
        if (slot_expired_nat[control_q.slot]) control_d.state = W_REPLY;
        else control_d.state = live ? W_HASH_WAIT : W_NEXT_SLOT;
      end
      W_REPLY: control_d.state = W_HASH_WAIT;
      W_HASH_WAIT: if (hash_done) begin
        if (!control_q.second_hash) begin
          // own key done: a translated primary's reply key next, an alias's primary read
          if (translated && !query_pending) begin
            control_d.second_hash = 1'b1;
            control_d.state       = W_REPLY;
          end
          else if (is_alias && !query_pending) control_d.state = W_CHECK_READ;
          else control_d.state = W_NEXT_SLOT;
        end else if (slot_expired_nat[control_q.slot]) begin
          control_d.fix          = FIX_EXPIRED_ALIAS;
          control_d.port_to_free = 1'b1;
          control_d.state        = W_FIX_LOCK;
        end else begin
          control_d.state = W_CHECK_READ;
        end
      end
      W_CHECK_READ: if (read_ready) control_d.state = W_CHECK_COLLECT;
      W_CHECK_COLLECT: if (data_valid && data.last) begin
        if (found || check_match || query_pending || !pend_room) control_d.state = W_NEXT_SLOT;
        else begin
          control_d.fix    = translated ? FIX_PRIMARY : FIX_ALIAS;
          control_d.listed = 1'b1;
          control_d.state  = W_FIX_LOCK;
        end
      end
      W_FIX_LOCK: if (lock_ready) control_d.state = W_FIX_GRANT;
      W_FIX_GRANT: begin
        if (granted) control_d.state = W_FIX_READ;
        else if (refused) control_d.state = W_FIX_LOCK;
      end
      W_FIX_READ: if (read_ready) control_d.state = W_FIX_COLLECT;
      W_FIX_COLLECT: if (data_valid && data.last)
        control_d.state = (found || fix_match) ? W_FIX_WRITE : W_FIX_RELEASE;
      W_FIX_WRITE: if (write_ready) begin
        control_d.port_to_free = 1'b1;
        control_d.state        = W_FIX_RELEASE;
      end
      W_FIX_RELEASE: control_d.state = W_FREE;
      // the port goes back once the last write has been accepted, then the list entry goes
      W_FREE: if (!free_valid) begin
        if (control_q.port_to_free) control_d.port_to_free = 1'b0;
        else control_d.state = W_NEXT_SLOT;
      end
      // a key's note is merged before the next key or the row's end
      W_NEXT_SLOT: if (!key_pending) begin
        control_d.slot  = control_q.slot + 1'b1;
        control_d.state = (control_q.slot == 3'd7) ? W_NEXT_SLICE : W_LOAD_HASH;
      end

      W_NEXT_SLICE: begin
        control_d.state = W_IDLE;
        control_d.slot  = '0;
        if (control_q.lowering) begin
          control_d.lower_slices[control_q.slice] = 1'b0;
          if ((control_q.lower_slices & ~(8'd1 << control_q.slice)) == '0) begin
            control_d.lowering = 1'b0;
            control_d.slice    = '0;
            control_d.row      = control_q.row + 1'b1;
            row_advance        = 1'b1;
          end else begin
            control_d.slice = first_set(control_q.lower_slices & ~(8'd1 << control_q.slice));
          end
        end else if (control_q.slice == 3'd7) begin
          control_d.state        = W_SCAN;
          control_d.slice        = '0;
          control_d.lower_slices = '0;
        end else begin
          control_d.slice = control_q.slice + 1'b1;
        end
      end

      // after the row's last slice, the slices with a bound to lower are visited again
      W_SCAN: if (scan_step) begin
        if (scan_lower) control_d.lower_slices[control_q.slice] = 1'b1;
        control_d.slot = control_q.slot + 1'b1;
        if (control_q.slot == 3'd7) begin
          control_d.slice = control_q.slice + 1'b1;
          if (control_q.slice == 3'd7) begin
            control_d.state = W_IDLE;
            if (control_d.lower_slices != '0) begin
              control_d.lowering = 1'b1;
              control_d.slice    = first_set(control_d.lower_slices);
            end else begin
              control_d.row   = control_q.row + 1'b1;
              row_advance     = 1'b1;
            end
          end
        end
      end
      default: control_d.state = W_IDLE;
    endcase

    if (rebuild_read && read_ready) control_d.state = W_LOAD_MARK;

    // errors in the rebuild's read, by half of the quarter
    if ((state == W_LOAD_MARK || state == W_MARK) && data_valid && (data.corrected || data.uncorrectable))
      control_d.scrub[data.slot[3]] = 1'b1;

    if (quarter_done) begin
      control_d.quarter = control_q.quarter + 1'b1;
      if (control_q.quarter == 2'd3) begin
        control_d.row = control_q.row + 1'b1;
        if (control_q.row == LAST_ROW) control_d.state = W_IDLE;
      end
    end

    // the notes of the row just left are cleared for the row after next
    if (row_advance) begin
      control_d.sweep     = {1'b0, control_q.row[0], 6'd0};
      control_d.sweep_all = 1'b0;
    end
  end

  // ------------------------------------------------------------------ requests

  assign lock_valid       = state == W_LOCK || state == W_FIX_LOCK;
  assign lock_row         = (state == W_FIX_LOCK) ? fix_slot[SLOT_BITS-1:ROW_SLOT_BITS] : control_q.row;
  // the arbiter looks at this when the request reaches its lock table, by
  // which time the walk waits in W_GRANT
  assign lock_preemptible = (state == W_LOCK || state == W_GRANT) && control_q.give_ups < GIVE_UPS;
  assign release_row      = state == W_RELEASE || state == W_FIX_RELEASE;

  always_comb begin
    read_valid = 1'b0;
    read_row   = control_q.row;
    read_first = {control_q.slice, 3'd0};
    read_count = 5'd8;
    case (state)
      W_READ: read_valid = !preempted;
      W_CHECK_READ: begin
        read_valid = 1'b1;
        if (translated) begin
          read_row   = reply_home[SLOT_BITS-1:ROW_SLOT_BITS];
          read_first = reply_home[ROW_SLOT_BITS-1:0];
          read_count = 5'd16;
        end else begin
          read_row   = alias_entry.primary_slot[SLOT_BITS-1:ROW_SLOT_BITS];
          read_first = alias_entry.primary_slot[ROW_SLOT_BITS-1:0];
          read_count = 5'd1;
        end
      end
      W_FIX_READ: begin
        read_valid = 1'b1;
        read_row   = fix_slot[SLOT_BITS-1:ROW_SLOT_BITS];
        read_first = fix_slot[ROW_SLOT_BITS-1:0];
        read_count = (control_q.fix == FIX_EXPIRED_ALIAS) ? 5'd16 : 5'd1;
      end
      default: ;
    endcase
    if (rebuild_read) begin
      read_valid = 1'b1;
      read_row   = control_q.row;
      read_first = {control_q.quarter, 4'd0};
      read_count = 5'd16;
    end
  end

  assign write_valid = state == W_WRITE || state == W_FIX_WRITE;
  assign write_slot  = (state == W_FIX_WRITE) ? found_slot : current_slot;
  assign write_data  = record_q;

  assign hash_start = (state == W_HASH && live && !slot_expired_nat[control_q.slot]) || state == W_REPLY;

  // ------------------------------------------------------------------ in-progress list and pool

  assign pend_add    = (deciding && decide_write && decide_expire_nat)
                    || (state == W_CHECK_COLLECT && control_d.state == W_FIX_LOCK);
  assign pend_slot   = current_slot;
  assign pend_port   = (state == W_FREE) ? fix_port : slot_port;
  assign pend_remove = state == W_FREE && !free_valid && !control_q.port_to_free && control_q.listed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_port  <= '0;
    end else if (state == W_FREE && !free_valid && control_q.port_to_free) begin
      free_valid <= 1'b1;
      free_port  <= fix_port;
    end else if (free_ready) begin
      free_valid <= 1'b0;
    end

  assign pool_clear      = state == W_CLEAR && !control_q.cleared;
  assign table_taken     = state == W_CLEAR && control_q.cleared && !pool_busy && control_q.sweep[7];
  assign rebuild_running = state == W_CLEAR || state == W_REBUILD_WAIT || state == W_REBUILD_READ
                        || state == W_LOAD_MARK || state == W_MARK || scrubbing;

  // ------------------------------------------------------------------ data registers

  assign slice_write = (state == W_COLLECT && data_valid && !preempted)
                    || ((state == W_LOAD_MARK || state == W_MARK) && data_valid);

  // the record becomes the write data of a decision or of a fix
  logic fix_ready;
  assign fix_ready    = state == W_FIX_COLLECT && data_valid && data.last && (found || fix_match);
  assign record_load  = state == W_LOAD_DECIDE || state == W_LOAD_HASH || state == W_LOAD_REST
                     || (state == W_LOAD_MARK && slice_ready);
  assign record_clear = (deciding && decide_clear) || fix_ready;
  assign bound_set    = deciding || fix_ready;
  assign record_bound = (state == W_FIX_COLLECT) ? ((fix_match && !found) ? response_record.bound : found_bound)
                                                 : decide_bound;

  always_ff @(posedge clk) begin
    if (slice_write) begin
      slot_corrected[data.slot[2:0]] <= data.corrected;
      slot_bad[data.slot[3:0]]       <= data.uncorrectable;
    end
    if (state == W_GRANT && granted) begin
      slot_changed     <= '0;
      slot_expired_nat <= '0;
    end
    // the decision is kept, since an expiry puts the port on the list and so changes what decide sees
    if (deciding) begin
      slot_changed[control_q.slot]     <= decide_write && !slot_corrected[control_q.slot];
      slot_expired_nat[control_q.slot] <= decide_write && decide_expire_nat;
    end

    // what the check and the fix look for
    if (state == W_HASH) begin
      found    <= 1'b0;
      fix_port <= slot_port;
      fix_slot <= current_slot;
    end
    if (state == W_HASH_WAIT && hash_done && control_q.second_hash) begin
      reply_home <= hash_value[SLOT_BITS-1:0];
      if (slot_expired_nat[control_q.slot]) fix_slot <= hash_value[SLOT_BITS-1:0];
    end
    if (state == W_CHECK_COLLECT && data_valid && check_match) found <= 1'b1;
    if (state == W_CHECK_COLLECT && data_valid && data.last) found <= 1'b0;
    if (state == W_FIX_COLLECT && data_valid && fix_match && !found) begin
      found       <= 1'b1;
      found_slot  <= {fix_slot[SLOT_BITS-1:ROW_SLOT_BITS], data.slot};
      found_bound <= response_record.bound;
    end
  end

  // ------------------------------------------------------------------ events

  logic note_used;
  assign note_used = merge_valid || scan_step || (deciding && control_q.lowering);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) events <= '0;
    else events <= {3'd0, (row_advance || (quarter_done && control_q.quarter == 2'd3)) && control_q.row == LAST_ROW,
                    state == W_FIX_WRITE && write_ready && control_q.fix != FIX_EXPIRED_ALIAS,
                    deciding && decide_write && expired && !control_q.lowering,
                    (slice_write && data.uncorrectable) || (record_load && slice_word.uncorrectable)
                      || (scan_step && bound_word.uncorrectable) || (note_used && note_word.uncorrectable),
                    (slice_write && data.corrected) || (record_load && slice_word.corrected)
                      || (scan_step && bound_word.corrected) || (note_used && note_word.corrected)};

endmodule
