// hs_flow_engine against the reference model, with a behavioural SDRAM channel, policy and guard
`timescale 1ns/1ps
module hs_flow_engine_tb;
  import hs_pkg::*;
  import hs_bus_pkg::*;
  import hs_unit_pkg::*;
  import hs_ref_dpi::*;

  import "DPI-C" function void tb_set_keys(input bit [135:0] key, input int nat0, input int nat1);
  import "DPI-C" function void tb_place(input int ip_a, input int ip_b, input int port_a, input int port_b,
                                        input int proto, output int channel, output int home,
                                        output int nat_key, output int nat_side);
  import "DPI-C" function int tb_search(input int ip_a, input int ip_b, input int port_a, input int port_b,
                                        input int proto, input int field1, input int field2,
                                        input int want_channel, input int home_mask, input int home_value,
                                        input int skip, output int out_ip_a, output int out_ip_b,
                                        output int out_port_a, output int out_port_b);

  import "DPI-C" function int tb_beat_check(input int data, input int address);
  import "DPI-C" function int tb_beat_decode(input longint beat, input int address, output int data);

  localparam logic [31:0] NAT0 = 32'hC000_0201;       // 192.0.2.1
  localparam logic [31:0] NAT1 = 32'hC633_6401;       // 198.51.100.1
  localparam logic [135:0] HASH_KEY = 136'h6d_5a56_da25_5b0e_c241_6725_3d43_a38f_b0d0;
  localparam logic [31:0] INSIDE_PLAIN = 32'h0A02_0000;   // 10.2.0.0/16, never translated
  localparam logic [31:0] INSIDE_NAT = 32'h0A01_0000;     // 10.1.0.0/16, translated on inside ports
  localparam logic [31:0] REMOTE = 32'hCB00_0000;         // 203.0.0.0/16
  localparam int FIELD_IP_A = 0, FIELD_IP_B = 1, FIELD_PORT_A = 2, FIELD_PORT_B = 3;
  localparam int NS_CYCLES_200 = 18, NS_CYCLES_2000 = 180;  // 200 ns and 2 us at 90 MHz
  localparam int POLICY_BOUND = 387;
  localparam int GUARD_DELAY = 6;

  // ------------------------------------------------------------------ clock, reset, configuration

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #5.5555 clk = ~clk;
  initial #1 rst_n = 1'b0;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  string case_name = "setup";
  string plant_name = plant();
  bit nat_used [int];
  int nat_word = 0;
  flow_config_t config_flow;
  epoch_t flow_epoch = '0;

  // ------------------------------------------------------------------ engine

  logic desc_valid = 1'b0, desc_ready;
  descriptor_t desc;
  logic verdict_valid, verdict_ready = 1'b1;
  verdict_t verdict;
  logic req_valid, req_ready = 1'b0;
  mem_request_t req;
  logic resp_valid = 1'b0, resp_ready;
  mem_response_t resp;
  logic pol_req_valid, pol_req_ready = 1'b1;
  flow_key_t pol_req_key;
  logic pol_req_dir;
  port_t pol_req_ingress;
  logic [4:0] pol_req_tag;
  logic pol_resp_valid = 1'b0, pol_resp_full = 1'b0, pol_resp_matched = 1'b0;
  logic pol_resp_permit = 1'b0, pol_resp_nat = 1'b0;
  logic [4:0] pol_resp_tag = '0;
  logic [9:0] pol_resp_rule = '0;
  logic guard_req_valid;
  port_t guard_req_ingress;
  logic [1:0] guard_req_kind;
  logic guard_resp_valid, guard_resp_admit;
  logic rebuild_running;
  logic [15:0] events;

  // table generation as the top level keeps it: a sys reset marks the table
  // fresh until the engine's walk has taken it
  logic table_fresh = 1'b0;
  logic table_taken;
  always @(posedge clk) if (table_taken) table_fresh <= 1'b0;

  hs_flow_engine #(.CHANNEL(0)) dut (
    .clk_flow(clk), .rst_flow_n(rst_n),
    .desc_valid, .desc_ready, .desc, .verdict_valid, .verdict_ready, .verdict,
    .req_valid, .req_ready, .req, .resp_valid, .resp_ready, .resp,
    .pol_req_valid, .pol_req_ready, .pol_req_key, .pol_req_dir, .pol_req_ingress, .pol_req_tag,
    .pol_resp_valid, .pol_resp_tag, .pol_resp_full, .pol_resp_matched, .pol_resp_rule, .pol_resp_permit,
    .pol_resp_nat,
    .guard_req_valid, .guard_req_ingress, .guard_req_kind, .guard_resp_valid, .guard_resp_admit,
    .guard_interval(16'd0),
    .config_flow, .hash_key(HASH_KEY), .flow_epoch, .table_fresh, .table_taken, .rebuild_running, .events
  );

  // ------------------------------------------------------------------ packets and descriptors

  typedef struct {
    int          ingress;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  proto;
    logic [7:0]  flags;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic [15:0] length;
    logic        icmp_reply;
  } packet_t;

  function automatic packet_t udp(int ingress, logic [31:0] src_ip, logic [15:0] src_port, logic [31:0] dst_ip,
                                  logic [15:0] dst_port);
    packet_t p;
    p = '{ingress: ingress, src_ip: src_ip, dst_ip: dst_ip, src_port: src_port, dst_port: dst_port,
          proto: PROTO_UDP, flags: 8'h00, seq: 0, ack: 0, window: 0, length: 64, icmp_reply: 1'b0};
    return p;
  endfunction

  function automatic packet_t tcp(int ingress, logic [31:0] src_ip, logic [15:0] src_port, logic [31:0] dst_ip,
                                  logic [15:0] dst_port, logic [7:0] flags, logic [31:0] seq, logic [31:0] ack,
                                  logic [15:0] length);
    packet_t p;
    p = '{ingress: ingress, src_ip: src_ip, dst_ip: dst_ip, src_port: src_port, dst_port: dst_port,
          proto: PROTO_TCP, flags: flags, seq: seq, ack: ack, window: 16'hFFFF, length: length, icmp_reply: 1'b0};
    return p;
  endfunction

  localparam logic [7:0] SYN = 8'h02, SYN_ACK = 8'h12, ACK = 8'h10, FIN_ACK = 8'h11;

  logic [7:0] port_seq [4];
  epoch_t port_epoch [4];

  function automatic descriptor_t make_desc(packet_t p);
    descriptor_t d;
    logic swap;
    int channel, home, nat_key, nat_side;
    swap = {p.dst_ip, p.dst_port} < {p.src_ip, p.src_port};
    d = '0;
    d.epoch = port_epoch[p.ingress];
    d.ingress = port_t'(p.ingress);
    d.seq = port_seq[p.ingress];
    port_seq[p.ingress] = port_seq[p.ingress] + 8'd1;
    d.key.ip_a = swap ? p.dst_ip : p.src_ip;
    d.key.port_a = swap ? p.dst_port : p.src_port;
    d.key.ip_b = swap ? p.src_ip : p.dst_ip;
    d.key.port_b = swap ? p.src_port : p.dst_port;
    d.key.proto = p.proto;
    d.dir = swap;
    tb_place(d.key.ip_a, d.key.ip_b, d.key.port_a, d.key.port_b, d.key.proto, channel, home, nat_key, nat_side);
    d.channel = channel[0];
    d.home = slot_t'(home);
    d.tcp_flags = p.flags;
    d.tcp_seq = p.seq;
    d.tcp_ack = p.ack;
    d.tcp_window = p.window;
    d.tcp_wscale = 4'd0;
    d.l4_length = p.length;
    d.flags.nat_key = nat_key[0];
    d.flags.nat_side = nat_side[0];
    d.flags.wscale_ok = 1'b0;
    d.flags.icmp_reply = p.icmp_reply;
    d.flags.inside_port = d.ingress[0] == config_flow.pair_inside[d.ingress[1]];
    d.nat_addr = config_flow.nat_addr;
    return d;
  endfunction

  function automatic flow_key_t make_desc_key(packet_t p, logic [7:0] proto = 8'd0);
    logic swap;
    flow_key_t k;
    swap = {p.dst_ip, p.dst_port} < {p.src_ip, p.src_port};
    k.ip_a = swap ? p.dst_ip : p.src_ip;
    k.port_a = swap ? p.dst_port : p.src_port;
    k.ip_b = swap ? p.src_ip : p.dst_ip;
    k.port_b = swap ? p.src_port : p.dst_port;
    k.proto = (proto != 8'd0) ? proto : p.proto;
    return k;
  endfunction

  function automatic string key_text(flow_key_t k);
    return $sformatf("%0d.%0d.%0d.%0d:%0d-%0d.%0d.%0d.%0d:%0d/%0d", k.ip_a[31:24], k.ip_a[23:16], k.ip_a[15:8],
                     k.ip_a[7:0], k.port_a, k.ip_b[31:24], k.ip_b[23:16], k.ip_b[15:8], k.ip_b[7:0], k.port_b,
                     k.proto);
  endfunction

  // ------------------------------------------------------------------ descriptor drivers, four ports

  typedef struct {
    descriptor_t desc;
    longint      not_before;
  } offer_t;

  offer_t port_queue [4][$];
  int driver_port = 0;
  int round_robin = 0;

  // accepted descriptors, in the engine's order
  typedef struct {
    descriptor_t desc;
    string       case_name;
    longint      accepted;
    bit          has_verdict;
    verdict_t    verdict;
    longint      verdict_cycle;
    bit          policy_full;
    bit          lost;
    bit          judged;
    bit          free_order;   // met a step of another packet in either order
  } accepted_t;

  accepted_t accepted [$];
  int waiting_verdict [int];   // {epoch, ingress, seq} to index in accepted
  int outstanding = 0;

  // model events in the engine's order
  localparam int EV_PACKET = 0, EV_SLICE = 1, EV_RESET_FLOW = 2, EV_RESET_SYS = 3, EV_REBUILD_DONE = 4,
                 EV_REBUILD_SLICE = 5;
  typedef struct {
    int  kind;
    int  index;
    int  row;
    int  slice;
    bit  closed;
  } model_event_t;
  model_event_t model_queue [$];

  task automatic send(packet_t p, longint delay = 0);
    offer_t offer;
    offer.desc = make_desc(p);
    offer.not_before = cycle + delay;
    port_queue[p.ingress].push_back(offer);
  endtask

  function automatic int verdict_index(epoch_t epoch, port_t ingress, logic [7:0] seq);
    return {epoch, ingress, seq};
  endfunction

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      accepted_t entry;
      int index;
      // the model's guard admits everything, so the case judges packets taken while the guard refuses
      entry = '{desc: desc, case_name: case_name, accepted: cycle, has_verdict: 0, verdict: '0, verdict_cycle: 0,
                policy_full: 0, lost: guard_refuse, judged: 0, free_order: 0};
      accepted.push_back(entry);
      index = accepted.size() - 1;
      if (waiting_verdict.exists(verdict_index(desc.epoch, desc.ingress, desc.seq)))
        check(0, $sformatf("%s: descriptor port %0d seq %0d accepted while one with its seq waits", case_name,
                           desc.ingress, desc.seq));
      if (!(plant_name == "forget_descriptor" && index == 5)) begin
        waiting_verdict[verdict_index(desc.epoch, desc.ingress, desc.seq)] = index;
        outstanding++;
      end
      model_queue.push_back('{kind: EV_PACKET, index: index, row: 0, slice: 0, closed: 1});
      void'(port_queue[driver_port].pop_front());
    end

    if (!(desc_valid && !desc_ready)) begin
      desc_valid <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        int p;
        p = (round_robin + i) % 4;
        if (port_queue[p].size() != 0 && port_queue[p][0].not_before <= cycle + 1) begin
          desc_valid <= 1'b1;
          desc <= port_queue[p][0].desc;
          driver_port <= p;
          round_robin <= (p + 1) % 4;
          break;
        end
      end
    end
  end

  // no transfer while the engine is in reset
  always @(posedge clk)
    if (!rst_n)
      expect_that("reset_quiet", !(desc_ready || verdict_valid || req_valid || pol_req_valid || guard_req_valid), $sformatf("%s: a transfer offered during reset (desc_ready %0d verdict %0d req %0d policy %0d guard %0d)",
                         case_name, desc_ready, verdict_valid, req_valid, pol_req_valid, guard_req_valid));

  // ------------------------------------------------------------------ verdict sink

  int verdict_ready_percent = 90;
  initial void'($value$plusargs("verdict_ready=%d", verdict_ready_percent));

  always @(posedge clk) begin
    if (verdict_valid && verdict_ready) begin
      int key;
      key = verdict_index(verdict.epoch, verdict.ingress, verdict.seq);
      if (!waiting_verdict.exists(key)) begin
        check(0, $sformatf("%s: verdict for port %0d seq %0d epoch %0d that no descriptor waits for", case_name,
                           verdict.ingress, verdict.seq, verdict.epoch));
      end else begin
        int index;
        index = waiting_verdict[key];
        waiting_verdict.delete(key);
        accepted[index].has_verdict = 1;
        accepted[index].verdict = verdict;
        accepted[index].verdict_cycle = cycle;
        outstanding--;
      end
    end
    verdict_ready <= ($urandom_range(0, 99) < verdict_ready_percent);
  end

  // ------------------------------------------------------------------ offers held until taken

  // A fault is shown when seen and counted, and settle turns the count into one check.
  int offer_faults = 0;
  string offer_first = "";

  function automatic void offer_fault(string what);
    if (offer_faults == 0) offer_first = what;
    if (offer_faults < 8) $display("  cycle %0d: %s", cycle, what);
    offer_faults++;
  endfunction

  logic verdict_open = 1'b0, policy_open = 1'b0;
  verdict_t verdict_last;
  logic [$bits(flow_key_t)+$bits(port_t)+5:0] policy_last;

  always @(posedge clk) begin
    if (rst_n && verdict_open && !(verdict_valid && verdict == verdict_last))
      offer_fault($sformatf("verdict for port %0d seq %0d changed or withdrawn while offered", verdict_last.ingress,
                            verdict_last.seq));
    if (rst_n && policy_open && !(pol_req_valid && {pol_req_key, pol_req_dir, pol_req_ingress, pol_req_tag} == policy_last))
      offer_fault($sformatf("policy request tag %0d changed or withdrawn while offered", policy_last[4:0]));
    verdict_open <= rst_n && verdict_valid && !verdict_ready;
    verdict_last <= verdict;
    policy_open <= rst_n && pol_req_valid && !pol_req_ready;
    policy_last <= {pol_req_key, pol_req_dir, pol_req_ingress, pol_req_tag};
  end

  // ------------------------------------------------------------------ SDRAM channel

  typedef struct {
    mem_request_t request;
    longint       accepted;
    longint       due;
    int           row_order;
    bit           dropped;
  } job_t;

  typedef struct {
    longint       cycle;
    int           slot;
    logic [255:0] data;
  } write_t;

  typedef struct {
    longint cycle;
    int     row;
    int     first;
    int     count;
    bit     walk_shape;
    longint done;
  } read_t;

  logic [39:0] beats [int];          // slot * 8 + beat
  job_t jobs [$];
  mem_response_t responses [$];
  longint row_due [int];
  int row_accepted [int];
  int row_served [int];
  bit [31:0] tags_busy = '0;
  write_t writes [$];
  read_t reads [$];
  int read_latency_min = NS_CYCLES_200;
  int read_latency_max = NS_CYCLES_2000;
  int req_ready_percent = 80;
  initial void'($value$plusargs("req_ready=%d", req_ready_percent));
  int slow_row = -1;                 // reads of this row wait slow_row_cycles
  int slow_row_cycles = 0;
  int writes_executed = 0;
  int read_of_tag [32];
  int uncorrectable_responses = 0;
  bit response_gate_closed = 0;      // no new response is offered while set
  bit gate_armed = 0;                // the next walk read of gate_row/gate_slice is held
  bit gate_active = 0;
  int gate_row = -1, gate_slice = -1;
  logic [4:0] gate_tag = '0;
  longint gate_release = -1;
  bit memory_row_order = 1;
  bit req_open = 0;                  // a request was offered and not taken in the last cycle
  mem_request_t req_head, req_last;
  bit engine_read_open [30];         // reads the engine sent, by context tag
  longint engine_read_sent [30];
  longint write_taken [int];         // by row, the cycle the last write was taken
  longint req_stall_until = -1;      // no request taken before this cycle
  int req_ready_period = 0;          // while set, ready only every this many cycles
  bit rebuild_fast = 1;              // the channel answers at once while the rebuild runs
  int rebuild_reads = 0;             // rebuild reads taken, and those taken with a packet read open
  int rebuild_reads_beside = 0;

  function automatic logic [22:0] beat_address(int slot, int beat);
    logic [19:0] s;
    s = slot_t'(slot);
    return {s[7:6], s[19:8], s[5:0], 3'(beat)};
  endfunction

  function automatic logic [39:0] stored_beat(int slot, int beat);
    int index;
    index = slot * 8 + beat;
    if (beats.exists(index)) return beats[index];
    return {8'(tb_beat_check(0, int'(beat_address(slot, beat)))), 32'd0};
  endfunction

  function automatic void store_slot(int slot, logic [255:0] data);
    for (int k = 0; k < 8; k++)
      beats[slot * 8 + k] = {8'(tb_beat_check(data[32*k +: 32], int'(beat_address(slot, k)))), data[32*k +: 32]};
  endfunction

  function automatic logic [255:0] peek_slot(int slot, output bit corrected, output bit uncorrectable);
    logic [255:0] data;
    corrected = 0;
    uncorrectable = 0;
    for (int k = 0; k < 8; k++) begin
      int outcome, value;
      outcome = tb_beat_decode(longint'(stored_beat(slot, k)), int'(beat_address(slot, k)), value);
      data[32*k +: 32] = value;
      corrected |= outcome == 1;
      uncorrectable |= outcome >= 2;
    end
    return data;
  endfunction

  function automatic void flip(int slot, int beat, int bit_index);
    logic [39:0] value;
    value = stored_beat(slot, beat);
    value[bit_index] = ~value[bit_index];
    beats[slot * 8 + beat] = value;
    hs_ref_flip_bit(0, slot, beat, bit_index);
  endfunction

  function automatic void execute(job_t job);
    int row;
    row = int'(job.request.row);
    if (job.row_order != row_served[row])
      check(0, $sformatf("%s: row %0d served request %0d before request %0d (%s accepted at %0d)", case_name, row,
                         job.row_order, row_served[row], job.request.op == MEM_WRITE ? "write" : "read",
                         job.accepted));
    row_served[row] = job.row_order + 1;
    if (job.dropped) return;
    if (job.request.op == MEM_WRITE) begin
      int slot;
      slot = row * 64 + int'(job.request.first);
      writes_executed++;
      if (plant_name == "drop_write" && writes_executed >= 3) return;
      store_slot(slot, job.request.data);
      writes.push_back('{cycle: cycle, slot: slot, data: job.request.data});
    end else begin
      for (int i = 0; i < int'(job.request.count); i++) begin
        mem_response_t r;
        bit corrected, uncorrectable;
        int slot;
        slot = row * 64 + ((int'(job.request.first) + i) % 64);
        r.epoch = job.request.epoch + ((plant_name == "stale_epoch" && !rebuild_running) ? 2'd1 : 2'd0);
        r.tag = job.request.tag;
        r.slot = row_slot_t'(slot);
        r.last = (i == int'(job.request.count) - 1);
        r.data = peek_slot(slot, corrected, uncorrectable);
        r.corrected = corrected;
        r.uncorrectable = uncorrectable;
        responses.push_back(r);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // reads of the old epoch are dropped, writes the channel took complete
      foreach (jobs[i]) if (jobs[i].request.op == MEM_READ) jobs[i].dropped = 1;
      responses.delete();
      tags_busy = '0;
      engine_read_open = '{default: 0};
      req_open = 0;
      resp_valid <= 1'b0;
    end

    // the link sends the header twice, at the first cycle of an offer and at its acceptance, and
    // the channel queues the first copy, so a request that changes while offered is served as
    // first offered
    if (rst_n && req_open) begin
      if (!req_valid)
        offer_fault($sformatf("request to row %04h tag %0d withdrawn before it was taken", req_last.row, req_last.tag));
      else if (!(req.epoch == req_last.epoch && req.op == req_last.op && req.row == req_last.row &&
                 req.first == req_last.first && req.count == req_last.count && req.tag == req_last.tag &&
                 (req.op == MEM_READ || req.data == req_last.data)))
        offer_fault($sformatf("request changed while offered, %s row %04h first %0d count %0d tag %0d became %s row %04h first %0d count %0d tag %0d",
                              req_last.op == MEM_WRITE ? "write" : "read", req_last.row, req_last.first,
                              req_last.count, req_last.tag, req.op == MEM_WRITE ? "write" : "read", req.row, req.first,
                              req.count, req.tag));
    end
    if (rst_n && req_valid && !req_open) req_head = req;

    if (req_valid && req_ready) begin
      job_t job;
      int row, latency;
      job.request = req_head;
      job.request.data = req.data;
      job.accepted = cycle;
      if (req.op == MEM_READ && req.tag < 5'd30) begin
        if (engine_read_open[req.tag])
          check(0, $sformatf("%s: the engine sent read tag %0d again before its answer", case_name, req.tag));
        engine_read_open[req.tag] = 1;
        engine_read_sent[req.tag] = cycle;
      end
      job.dropped = 0;
      row = int'(job.request.row);
      if (job.request.epoch != flow_epoch || plant_name == "request_epoch")
        check(0, $sformatf("%s: request with epoch %0d, flow epoch is %0d", case_name, job.request.epoch, flow_epoch));
      if (job.request.op == MEM_READ) begin
        if (job.request.count < 5'd1 || job.request.count > 5'd16 || (plant_name == "read_count" && job.request.count == 5'd16))
          check(0, $sformatf("%s: read of %0d slots", case_name, job.request.count));
        if (tags_busy[job.request.tag])
          check(0, $sformatf("%s: read tag %0d reused while its read is outstanding", case_name, job.request.tag));
        if (rebuild_running && job.request.count == 5'd16 && job.request.tag[4:1] == 4'b1111) begin
          bit beside;
          beside = 0;
          foreach (engine_read_open[t]) beside |= engine_read_open[t];
          rebuild_reads++;
          if (beside) rebuild_reads_beside++;
          // the slice before it, if one was taken under the lock, has been released
          end_rebuild_slice();
        end
        tags_busy[job.request.tag] = 1'b1;
        if (gate_armed && job.request.count == 5'd8 && row == gate_row && int'(job.request.first) == gate_slice * 8) begin
          gate_armed = 0;
          gate_active = 1;
          gate_tag = job.request.tag;
          gate_release = -1;
        end
        reads.push_back('{cycle: cycle, row: row, first: int'(job.request.first), count: int'(job.request.count),
                          walk_shape: job.request.count == 5'd8 && job.request.first[2:0] == 3'd0, done: -1});
        read_of_tag[job.request.tag] = reads.size() - 1;
        walk_read_seen(row, int'(job.request.first) / 8, job.request.count == 5'd8 && job.request.first[2:0] == 3'd0 &&
                       (!rebuild_running || job.request.tag[4:1] == 4'b1111));
        latency = $urandom_range(read_latency_min, read_latency_max);
        // the rebuild pass reads the whole table one read at a time, so it gets a fast channel
        if (rebuild_running && rebuild_fast) latency = 1;
        if (row == slow_row) latency += slow_row_cycles;
      end else begin
        latency = $urandom_range(2, read_latency_max / 2);
        write_taken[row] = cycle;
      end
      if (!row_accepted.exists(row)) begin
        row_accepted[row] = 0;
        row_served[row] = 0;
        row_due[row] = 0;
      end
      job.row_order = row_accepted[row];
      row_accepted[row]++;
      job.due = cycle + latency;
      if (memory_row_order && job.due <= row_due[row]) job.due = row_due[row] + 1;
      row_due[row] = job.due;
      if (plant_name == "memory_row_order" && job.request.op == MEM_READ) job.due = cycle + 1;
      jobs.push_back(job);
    end

    req_open = rst_n && req_valid && !req_ready;
    req_last = req;

    for (int i = 0; i < jobs.size(); i++)
      if (jobs[i].due <= cycle) begin
        execute(jobs[i]);
        jobs.delete(i);
        i--;
      end

    if (resp_valid && resp_ready) begin
      if (resp.last && plant_name != "tag_held") tags_busy[resp.tag] = 1'b0;
      if (resp.last) reads[read_of_tag[resp.tag]].done = cycle;
      if (resp.last && resp.tag < 5'd30) begin
        if (!engine_read_open[resp.tag])
          offer_fault($sformatf("read tag %0d answered, but the engine has no read of that tag open", resp.tag));
        engine_read_open[resp.tag] = 0;
      end
      if (resp.uncorrectable) uncorrectable_responses++;
      if (resp.last && gate_active && resp.tag == gate_tag) gate_active = 0;
      void'(responses.pop_front());
    end
    if (!(resp_valid && !resp_ready)) begin
      if (responses.size() != 0 && rst_n && !response_gate_closed &&
          !(gate_active && responses[0].tag == gate_tag && (gate_release < 0 || cycle < gate_release))) begin
        resp_valid <= 1'b1;
        resp <= responses[0];
      end else begin
        resp_valid <= 1'b0;
      end
    end
    if (cycle < req_stall_until) req_ready <= 1'b0;
    else if (req_ready_period != 0) req_ready <= rst_n && cycle % req_ready_period == 0;
    else req_ready <= rst_n && ((rebuild_running && rebuild_fast) || $urandom_range(0, 99) < req_ready_percent);
  end

  // ------------------------------------------------------------------ aging walk observation

  int walk_row = -1, walk_slice = -1;
  int slice_reads [int];             // row * 8 + slice
  bit walk_event_open = 0;
  bit walk_model = 1;

  function automatic bit slice_event(int kind);
    return kind == EV_SLICE || kind == EV_REBUILD_SLICE;
  endfunction

  // During the rebuild pass a slice read by the walk is one taken under the lock after an error.
  function automatic void walk_read_seen(int row, int slice, bit shape);
    if (!shape) return;
    if (!rebuild_running) begin
      if (!slice_reads.exists(row * 8 + slice)) slice_reads[row * 8 + slice] = 0;
      slice_reads[row * 8 + slice]++;
    end
    if (row == walk_row && slice == walk_slice) begin
      // a retried slice moves to its latest read, unless the model already has it
      if (!walk_event_open) return;
      for (int i = model_queue.size() - 1; i >= 0; i--)
        if (slice_event(model_queue[i].kind) && !model_queue[i].closed) begin
          model_queue.delete(i);
          break;
        end
    end else begin
      foreach (model_queue[i]) if (slice_event(model_queue[i].kind)) model_queue[i].closed = 1;
    end
    walk_row = row;
    walk_slice = slice;
    walk_event_open = walk_model;
    if (walk_model)
      model_queue.push_back('{kind: rebuild_running ? EV_REBUILD_SLICE : EV_SLICE, index: 0, row: row, slice: slice,
                              closed: 0});
  endfunction

  // ------------------------------------------------------------------ policy and guard

  policy_rule_t rules [$];
  int policy_latency_min = 130;
  int policy_latency_max = POLICY_BOUND;
  bit policy_hold = 0;
  int policy_full_next = 0;
  int policy_requests [string];
  int policy_tag_of [string];         // latest policy tag of a key, the context number

  typedef struct {
    logic [4:0] tag;
    logic       full;
    logic       matched;
    logic [9:0] rule;
    logic       permit;
    logic       nat;
    longint     due;
    flow_key_t  key;
    logic       dir;
    port_t      ingress;
  } policy_job_t;
  policy_job_t policy_jobs [$];
  longint policy_last_due = 0;
  bit [31:0] policy_tags_busy = '0;

  function automatic bit prefix_match(logic [31:0] a, logic [31:0] b, logic [5:0] length);
    int n;
    n = (length > 6'd32) ? 32 : int'(length);
    for (int i = 0; i < n; i++) if (a[31-i] != b[31-i]) return 0;
    return 1;
  endfunction

  function automatic int policy_match(flow_key_t key, logic dir, port_t ingress);
    logic [31:0] src_ip, dst_ip;
    logic [15:0] src_port, dst_port;
    src_ip = dir ? key.ip_b : key.ip_a;
    dst_ip = dir ? key.ip_a : key.ip_b;
    src_port = dir ? key.port_b : key.port_a;
    dst_port = dir ? key.port_a : key.port_b;
    foreach (rules[i]) begin
      policy_rule_t r;
      r = rules[i];
      if (!r.valid || !r.ingress_mask[ingress]) continue;
      if (!r.proto_any && r.proto != key.proto) continue;
      if (!prefix_match(src_ip, r.src_ip, r.src_prefix) || !prefix_match(dst_ip, r.dst_ip, r.dst_prefix)) continue;
      if ((key.proto == PROTO_TCP || key.proto == PROTO_UDP) &&
          (src_port < r.src_port_lo || src_port > r.src_port_hi ||
           dst_port < r.dst_port_lo || dst_port > r.dst_port_hi)) continue;
      return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    pol_resp_valid <= 1'b0;
    if (!rst_n) begin
      policy_jobs.delete();
      policy_tags_busy = '0;
    end else begin
      if (pol_req_valid && pol_req_ready) begin
        policy_job_t job;
        int index;
        if (policy_tags_busy[pol_req_tag])
          check(0, $sformatf("%s: policy tag %0d reused while its request is outstanding", case_name, pol_req_tag));
        policy_tags_busy[pol_req_tag] = 1'b1;
        index = policy_match(pol_req_key, pol_req_dir, pol_req_ingress);
        job.tag = pol_req_tag;
        job.full = policy_full_next > 0;
        if (policy_full_next > 0) policy_full_next--;
        job.matched = index >= 0;
        job.rule = 10'(index < 0 ? 0 : index);
        job.permit = index >= 0 && rules[index].permit;
        job.nat = index >= 0 && rules[index].nat;
        job.key = pol_req_key;
        job.dir = pol_req_dir;
        job.ingress = pol_req_ingress;
        job.due = cycle + $urandom_range(policy_latency_min, policy_latency_max);
        if (job.due <= policy_last_due) job.due = policy_last_due + 1;
        policy_last_due = job.due;
        policy_jobs.push_back(job);
        if (!policy_requests.exists(key_text(pol_req_key))) policy_requests[key_text(pol_req_key)] = 0;
        policy_requests[key_text(pol_req_key)]++;
        policy_tag_of[key_text(pol_req_key)] = int'(pol_req_tag);
        if (job.full) mark_policy_full(job);
      end
      if (policy_jobs.size() != 0 && policy_jobs[0].due <= cycle && !policy_hold) begin
        policy_job_t job;
        job = policy_jobs.pop_front();
        if (plant_name != "policy_tag_held") policy_tags_busy[job.tag] = 1'b0;
        pol_resp_valid <= 1'b1;
        pol_resp_tag <= job.tag;
        pol_resp_full <= job.full;
        pol_resp_matched <= job.matched;
        pol_resp_rule <= job.rule;
        pol_resp_permit <= job.permit;
        pol_resp_nat <= job.nat;
      end
    end
    pol_req_ready <= $urandom_range(0, 99) < 95;
  end

  function automatic void mark_policy_full(policy_job_t job);
    for (int i = 0; i < accepted.size(); i++)
      if (!accepted[i].has_verdict && !accepted[i].policy_full && accepted[i].desc.key == job.key &&
          accepted[i].desc.dir == job.dir && accepted[i].desc.ingress == job.ingress) begin
        accepted[i].policy_full = 1;
        return;
      end
  endfunction

  // while guard_refuse is set the guard refuses every query
  bit guard_refuse = 0;
  logic [GUARD_DELAY-1:0] guard_pipe = '0, guard_refused = '0;
  always @(posedge clk) begin
    if (!rst_n) begin
      guard_pipe <= '0;
      guard_refused <= '0;
    end else begin
      guard_pipe <= {guard_pipe[GUARD_DELAY-2:0], guard_req_valid};
      guard_refused <= {guard_refused[GUARD_DELAY-2:0], guard_req_valid && guard_refuse};
    end
  end
  assign guard_resp_valid = guard_pipe[GUARD_DELAY-1];
  assign guard_resp_admit = guard_pipe[GUARD_DELAY-1] && !guard_refused[GUARD_DELAY-1];

  // ------------------------------------------------------------------ reference model

  int judged = 0;
  int model_mismatches = 0;
  int table_slots [int];             // slots to compare with the model at the end of a case

  function automatic void note_window(int home);
    for (int d = 0; d < 16; d++) table_slots[(home & ~63) | ((home + d) & 63)] = 1;
  endfunction

  function automatic void judge(int index);
    accepted_t a;
    logic [66:0] expected_bits;
    verdict_t expected, got;
    int nat_port_taken;
    a = accepted[index];
    got = a.verdict;
    nat_port_taken = (got.forward && got.nat_op == NAT_REWRITE_SRC) ? int'(got.nat_port) : 0;
    hs_ref_process(a.desc, 0, 0, a.policy_full, nat_port_taken, expected_bits);
    expected = verdict_t'(expected_bits);
    if (plant_name == "verdict_expectation" && index == 0) expected.forward = ~expected.forward;
    if (hs_ref_last_descriptor_mismatch() != 0)
      check(0, $sformatf("%s: descriptor of %s disagrees with the model's placement", a.case_name,
                         key_text(a.desc.key)));
    note_window(int'(a.desc.home));
    if (hs_ref_last_path() != 0) begin
      table_slots[hs_ref_last_slot()] = 1;
      table_slots[hs_ref_last_alias_slot()] = 1;
    end
    check(got.forward === expected.forward && got.reason === expected.reason && got.nat_op === expected.nat_op &&
          (got.nat_op == NAT_NONE || (got.nat_ip === expected.nat_ip && got.nat_port === expected.nat_port)),
          $sformatf("%s: %s port %0d seq %0d flags %02h: expected %s %0d nat %0d %08h:%0d, got %s %0d nat %0d %08h:%0d",
                    a.case_name, key_text(a.desc.key), a.desc.ingress, a.desc.seq, a.desc.tcp_flags,
                    expected.forward ? "forward" : "drop", expected.reason, expected.nat_op, expected.nat_ip,
                    expected.nat_port, got.forward ? "forward" : "drop", got.reason, got.nat_op, got.nat_ip,
                    got.nat_port));
    if (hs_ref_last_nat_port_refused() != 0)
      check(0, $sformatf("%s: the engine's NAT port %0d for %s is not free in the model", a.case_name,
                         nat_port_taken, key_text(a.desc.key)));
    if (got.forward && got.nat_op == NAT_REWRITE_SRC && hs_ref_last_path() == 3) nat_taken(int'(got.nat_port));
    accepted[index].judged = 1;
    judged++;
  endfunction

  function automatic void model_pump();
    while (model_queue.size() != 0) begin
      model_event_t e;
      e = model_queue[0];
      case (e.kind)
        EV_PACKET: begin
          if (accepted[e.index].lost) ;
          else if (!accepted[e.index].has_verdict) return;
          // A packet to a NAT address that came in before the alias write of its port either took the
          // alias as a reply, after the first packet, or was a first packet whose plain entry the alias
          // then overwrote in place, which leaves the model's table as without it.
          else if (accepted[e.index].free_order && accepted[e.index].verdict.nat_op != NAT_REWRITE_DST) ;
          else judge(e.index);
        end
        EV_SLICE: begin
          if (!e.closed) return;
          hs_ref_age_slice(0, e.row, e.slice, 0);
        end
        EV_REBUILD_SLICE: begin
          if (!e.closed) return;
          hs_ref_rebuild_slice(0, e.row, e.slice);
        end
        EV_RESET_FLOW: hs_ref_reset_flow();
        EV_RESET_SYS: begin
          hs_ref_reset_sys();
          hs_ref_set_table_ready(1);
        end
        EV_REBUILD_DONE: hs_ref_rebuild_pools(0);
        default: ;
      endcase
      void'(model_queue.pop_front());
    end
  endfunction

  always @(posedge clk) model_pump();

  function automatic void close_walk_events();
    foreach (model_queue[i]) if (slice_event(model_queue[i].kind)) model_queue[i].closed = 1;
    walk_event_open = 0;
  endfunction

  // a slice of the rebuild pass is never retried once released, and the walk may read it next
  function automatic void end_rebuild_slice();
    close_walk_events();
    walk_row = -1;
  endfunction

  // every slot the case touched, raw beats against the model
  longint case_start = 0;

  function automatic void compare_table();
    int differing;
    differing = 0;
    foreach (writes[i]) if (writes[i].cycle >= case_start) table_slots[writes[i].slot] = 1;
    foreach (table_slots[slot]) begin
      for (int k = 0; k < 8; k++) begin
        logic [39:0] expected;
        hs_ref_raw_beat(0, slot, k, expected);
        if (plant_name == "table_expectation" && k == 0) expected[0] = ~expected[0];
        if (stored_beat(slot, k) !== expected) begin
          if (differing < 4) begin
            check(0, $sformatf("%s: slot %0d (row %0d, %0d) beat %0d: model %010h, memory %010h", case_name, slot,
                               slot / 64, slot % 64, k, expected, stored_beat(slot, k)));
            foreach (writes[i])
              if (writes[i].slot == slot) $display("  write of slot %0d at %0d: %064h", slot, writes[i].cycle, writes[i].data);
          end
          differing++;
          break;
        end
      end
    end
    check(differing == 0, $sformatf("%s: %0d of %0d slots differ from the model", case_name, differing,
                                    table_slots.num()));
  endfunction

  // ------------------------------------------------------------------ case helpers

  // A named expectation; +plant=expect_NAME turns it round so the self-test sees it fail.
  // +plant=expect_all turns every one round, and each that then fails is reported by name.
  // A check that already fails on the design is reported so too, since it has been seen to fail.
  function automatic void expect_that(string name, bit ok, string what);
    if (plant_name == {"expect_", name} || plant_name == "expect_all") begin
      if (!ok) $display("PLANT fails unplanted expect_%s", name);
      ok = !ok;
      if (!ok) $display("PLANT caught expect_%s", name);
    end
    check(ok, what);
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  int settle_timeouts = 0;

  // every accepted descriptor answered, memory idle and the model caught up
  task automatic settle(int limit = 40000);
    longint start;
    string unanswered;
    start = cycle;
    while (outstanding != 0 || port_queue[0].size() + port_queue[1].size() + port_queue[2].size() +
           port_queue[3].size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        check(0, $sformatf("%s: time-out, %0d descriptors without a verdict after %0d cycles", case_name,
                           outstanding, limit));
        settle_timeouts++;
        foreach (waiting_verdict[key]) begin
          accepted[waiting_verdict[key]].lost = 1;
          if (shown < 40) $display("  waiting: %s port %0d seq %0d", key_text(accepted[waiting_verdict[key]].desc.key),
                                   accepted[waiting_verdict[key]].desc.ingress, accepted[waiting_verdict[key]].desc.seq);
        end
        waiting_verdict.delete();
        outstanding = 0;
        for (int p = 0; p < 4; p++) port_queue[p].delete();
        break;
      end
    end
    wait_cycles(400);
    unanswered = "";
    for (int tag = 0; tag < 30; tag++)
      if (engine_read_open[tag] && cycle - engine_read_sent[tag] > 400)
        unanswered = {unanswered, $sformatf(" %0d (sent at %0d)", tag, engine_read_sent[tag])};
    expect_that("read_answered", unanswered == "", $sformatf("%s: reads never answered, tags%s", case_name,
                                                             unanswered));
    expect_that("offer_held", offer_faults == 0, $sformatf("%s: %0d offers changed or answers unmatched, the first: %s",
                                                         case_name, offer_faults, offer_first));
    offer_faults = 0;
    model_pump();
  endtask

  task automatic finish_case();
    settle();
    close_walk_events();
    model_pump();
    compare_table();
    // the pool's count of taken ports against the model's, once no rebuild is running
    if (rebuild_running === 1'b0)
      expect_that("ports_taken_level", longint'(dut.ports_taken) == hs_ref_channel_counter(0, 15),
                  $sformatf("%s: the engine reports %0d NAT ports taken, the model %0d", case_name, dut.ports_taken,
                            hs_ref_channel_counter(0, 15)));
  endtask

  task automatic start_case(string name);
    case_name = name;
    case_start = cycle;
    table_slots.delete();
    $display("case %s at cycle %0d", name, cycle);
  endtask

  // first cycle in which the engine sees its reset released
  longint reset_released = 0;
  logic rst_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_n && !rst_seen) reset_released = cycle;
    rst_seen <= rst_n;
  end

  int events_seen [16];
  always @(posedge clk) for (int i = 0; i < 16; i++) if (rst_n && events[i]) events_seen[i]++;

  // the arbiter's own RAM events, apart from the walk's, which share the engine's bits 11 and 12
  int arbiter_corrected = 0, arbiter_uncorrectable = 0;
  always @(posedge clk)
    if (rst_n) begin
      if (dut.arbiter.events[8]) arbiter_corrected++;
      if (dut.arbiter.events[9]) arbiter_uncorrectable++;
    end

  // engine reset; with a cleared table as after a clk_sys reset
  task automatic reset_engine(bit clear_table, int wait_rebuild = 1);
    rst_n <= 1'b0;
    wait_cycles(20);
    foreach (waiting_verdict[key]) accepted[waiting_verdict[key]].lost = 1;
    waiting_verdict.delete();
    outstanding = 0;
    close_walk_events();
    if (clear_table) begin
      table_fresh <= 1'b1;
      beats.delete();
      model_queue.push_back('{kind: EV_RESET_SYS, index: 0, row: 0, slice: 0, closed: 1});
      nat_used.delete();
    end else begin
      model_queue.push_back('{kind: EV_RESET_FLOW, index: 0, row: 0, slice: 0, closed: 1});
    end
    nat_word = 0;
    flow_epoch <= flow_epoch + 2'd1;
    for (int p = 0; p < 4; p++) port_epoch[p] = port_epoch[p] + 2'd1;
    wait_cycles(4);
    @(posedge clk) rst_n <= 1'b1;
    if (wait_rebuild) wait_for_rebuild();
  endtask

  longint rebuild_cycles = 0;
  task automatic wait_for_rebuild(int limit = 20000000);
    longint start;
    start = cycle;
    wait_cycles(4);
    while (rebuild_running === 1'b1 && cycle - start < limit) @(posedge clk);
    if (rebuild_running !== 1'b0) check(0, $sformatf("%s: rebuild still running after %0d cycles", case_name, limit));
    rebuild_cycles = cycle - start;
    $display("  rebuild pass took %0d cycles", rebuild_cycles);
    end_rebuild_slice();
    model_queue.push_back('{kind: EV_REBUILD_DONE, index: 0, row: 0, slice: 0, closed: 1});
  endtask

  // NAT ports the pool should hand out next, by the allocation rule
  function automatic int next_nat_port(int after = 0);
    for (int w = 0; w < 504; w++) begin
      int word;
      word = (nat_word + w) % 504;
      for (int b = 0; b < 64; b++) begin
        int port;
        port = 1024 + 2 * (word * 64 + b);
        if (!nat_used.exists(port) && port != after) return port;
      end
    end
    return -1;
  endfunction

  function automatic void nat_taken(int port);
    nat_used[port] = 1;
    nat_word = (port - 1024) / 2 / 64;
  endfunction

  // keys: inside endpoint a, remote endpoint b, placed in channel 0
  function automatic bit find_flow(logic [31:0] inside_base, logic [31:0] remote_ip, logic [15:0] remote_port,
                                   logic [7:0] proto, int home_mask, int home_value, int skip,
                                   output logic [31:0] inside_ip, output logic [15:0] inside_port);
    int ip_a, ip_b, port_a, port_b;
    if (tb_search(inside_base, remote_ip, 0, remote_port, proto, FIELD_IP_A, FIELD_PORT_A, 0, home_mask, home_value,
                  skip, ip_a, ip_b, port_a, port_b) == 0) begin
      check(0, $sformatf("%s: no key found for home %05h/%05h", case_name, home_value, home_mask));
      return 0;
    end
    inside_ip = ip_a;
    inside_port = port_a;
    return 1;
  endfunction

  function automatic int home_of(logic [31:0] ip_a, logic [15:0] port_a, logic [31:0] ip_b, logic [15:0] port_b,
                                 logic [7:0] proto);
    int channel, home, nat_key, nat_side;
    tb_place(ip_a, ip_b, port_a, port_b, proto, channel, home, nat_key, nat_side);
    return home;
  endfunction

  function automatic int reads_of_row(int row, longint since, bit walk_too = 0);
    int n;
    n = 0;
    foreach (reads[i]) if (reads[i].row == row && reads[i].cycle >= since && (walk_too || !reads[i].walk_shape)) n++;
    return n;
  endfunction

  function automatic int writes_of_slot(int slot, longint since);
    int n;
    n = 0;
    foreach (writes[i]) if (writes[i].slot == slot && writes[i].cycle >= since) n++;
    return n;
  endfunction

  function automatic flow_record_t slot_record(int slot);
    bit corrected, uncorrectable;
    return flow_record_t'(peek_slot(slot, corrected, uncorrectable));
  endfunction

  // Block and distributed RAM leave configuration as zero, a valid code word. The simulator's
  // random initial values would make every word read before its first write a RAM error, so the
  // arbiter's RAMs start as zero as on the device.
  initial begin
    foreach (dut.arbiter.ctx_ram[i]) dut.arbiter.ctx_ram[i] = '0;
    foreach (dut.arbiter.rec_ram[i]) dut.arbiter.rec_ram[i] = '0;
    foreach (dut.arbiter.rrb_ram[i]) dut.arbiter.rrb_ram[i] = '0;
    foreach (dut.arbiter.key_ram_a[i]) dut.arbiter.key_ram_a[i] = '0;
    foreach (dut.arbiter.key_ram_b[i]) dut.arbiter.key_ram_b[i] = '0;
    foreach (dut.arbiter.slot_table[i]) dut.arbiter.slot_table[i] = '0;
    foreach (dut.arbiter.fold_table[i]) dut.arbiter.fold_table[i] = '0;
    foreach (dut.arbiter.fields_table[i]) dut.arbiter.fields_table[i] = '0;
    foreach (dut.arbiter.port_table[i]) dut.arbiter.port_table[i] = '0;
    foreach (dut.arbiter.window_table[i]) dut.arbiter.window_table[i] = '0;
    foreach (dut.arbiter.ecc_table[i]) dut.arbiter.ecc_table[i] = '0;
    foreach (dut.arbiter.lookup_table[i]) dut.arbiter.lookup_table[i] = '0;
  end

  `include "hs_flow_engine_cases.svh"

  // ------------------------------------------------------------------ run

  initial begin
    policy_rule_t rule;
    string only;
    int seed;
    if (!$value$plusargs("case=%s", only)) only = "";

    // without a seed the simulator draws one of its own, so such a run cannot be repeated
    if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
    $display("seed %0d", seed);
    check(seed != 0, "no seed given: run with +verilator+seed+N (N not 0), as make unit-flow does");

    config_flow = '0;
    config_flow.ports_enabled = 1'b1;
    config_flow.nat_addr[0] = NAT0;
    config_flow.nat_addr[1] = NAT1;
    config_flow.pair_inside = 2'b00;
    config_flow.tick_cycles = 32'hFFFF_FFFF;
    config_flow.timeout_tcp_syn = 16'd30;
    config_flow.timeout_tcp_est = 16'd7440;
    config_flow.timeout_tcp_fin = 16'd120;
    config_flow.timeout_tcp_close = 16'd10;
    config_flow.timeout_udp_one = 16'd30;
    config_flow.timeout_udp_both = 16'd180;
    config_flow.timeout_icmp = 16'd30;
    config_flow.walk_cycles = 32'd680;
    config_flow.guard_cycles = 32'd90000;
    for (int p = 0; p < 4; p++) begin
      config_flow.alpha[p] = '0;
      config_flow.syn_limit[p] = 17'h1FFFF;
      config_flow.new_limit[p] = 17'h1FFFF;
      config_flow.icmp_limit[p] = 17'h1FFFF;
      config_flow.half_open_budget[p] = '0;
      port_seq[p] = '0;
      port_epoch[p] = '0;
    end

    hs_ref_init();
    hs_ref_set_hash_key(HASH_KEY);
    hs_ref_set_nat_addr(0, NAT0);
    hs_ref_set_nat_addr(1, NAT1);
    hs_ref_set_pair_inside(0);
    tb_set_keys(HASH_KEY, NAT0, NAT1);

    // rules: translate 10.1/16 from inside ports, permit everything else
    rule = '0;
    rule.valid = 1'b1;
    rule.permit = 1'b1;
    rule.nat = 1'b1;
    rule.proto_any = 1'b1;
    rule.ingress_mask = 4'b0101;
    rule.src_ip = INSIDE_NAT;
    rule.src_prefix = 6'd16;
    rule.src_port_hi = 16'hFFFF;
    rule.dst_port_hi = 16'hFFFF;
    rules.push_back(rule);
    rule.nat = 1'b0;
    rule.ingress_mask = 4'b1111;
    rule.src_ip = '0;
    rule.src_prefix = 6'd0;
    rules.push_back(rule);
    foreach (rules[i]) hs_ref_set_rule(i, rules[i]);

    // +fresh_table starts as after power-on, with the table just cleared, so the engine skips the
    // rebuild pass over the whole table that follows a flow domain reset
    if ($test$plusargs("fresh_table")) table_fresh <= 1'b1;
    wait_cycles(10);
    rst_n <= 1'b1;
    wait_for_rebuild();

    run_cases(only);

    settle();
    $display("%0d packets judged by the model, %0d reads, %0d writes, %0d cycles", judged, reads.size(),
             writes.size(), cycle);
    for (int i = 0; i < 16; i++) $display("  events bit %0d pulsed %0d times", i, events_seen[i]);
    $display("  arbiter RAM events: %0d corrected, %0d uncorrectable", arbiter_corrected, arbiter_uncorrectable);
    finish();
  end

  initial begin
    longint limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 64'd40_000_000;
    wait (cycle >= limit);
    time_out(case_name);
  end

endmodule
