// Flow engine of one channel: arbiter, datapath, aging walk and NAT pool
module hs_flow_engine
  import hs_pkg::*;
  import hs_bus_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic               clk_flow,
  input  logic               rst_flow_n,

  input  logic               desc_valid,
  output logic               desc_ready,
  input  descriptor_t        desc,
  output logic               verdict_valid,
  input  logic               verdict_ready,
  output verdict_t           verdict,

  output logic               req_valid,
  input  logic               req_ready,
  output mem_request_t       req,
  input  logic               resp_valid,
  output logic               resp_ready,
  input  mem_response_t      resp,

  output logic               pol_req_valid,
  input  logic               pol_req_ready,
  output flow_key_t          pol_req_key,
  output logic               pol_req_dir,
  output port_t              pol_req_ingress,
  output logic [4:0]         pol_req_tag,
  input  logic               pol_resp_valid,
  input  logic [4:0]         pol_resp_tag,
  input  logic               pol_resp_full,
  input  logic               pol_resp_matched,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]         pol_resp_rule,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               pol_resp_permit,
  input  logic               pol_resp_nat,

  output logic               guard_req_valid,
  output port_t              guard_req_ingress,
  output logic [1:0]         guard_req_kind,
  input  logic               guard_resp_valid,
  input  logic               guard_resp_admit,
  input  logic [15:0]        guard_interval,

  /* verilator lint_off UNUSEDSIGNAL */
  input  flow_config_t       config_flow,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [135:0]       hash_key = '0,
  input  epoch_t             flow_epoch = '0,
  input  logic               table_fresh,
  output logic               table_taken,
  output logic               rebuild_running,
  output logic [15:0]        ports_taken,
  output logic [15:0]        events
);

  // ------------------------------------------------------------------ time tick

  logic [31:0] tick_count;
  logic [15:0] now;
  logic        tick;

  assign tick = tick_count >= ((config_flow.tick_cycles == '0) ? 32'd0 : config_flow.tick_cycles - 32'd1);

  hs_tmr_reg #(.WIDTH(32)) tick_counter (
    .clk(clk_flow), .rst_n(rst_flow_n), .en(1'b1), .d(tick ? '0 : tick_count + 1'b1), .q(tick_count)
  );
  hs_tmr_reg #(.WIDTH(16)) time_now (
    .clk(clk_flow), .rst_n(rst_flow_n), .en(tick), .d(now + 1'b1), .q(now)
  );

  // the testbench takes the engine's order, tick and guard interval at each accepted descriptor
  /* verilator lint_off UNUSEDSIGNAL */
  logic        observed_accept;
  logic [15:0] observed_tick, observed_interval;
  /* verilator lint_on UNUSEDSIGNAL */
  always_ff @(posedge clk_flow or negedge rst_flow_n)
    if (!rst_flow_n) begin
      observed_accept   <= 1'b0;
      observed_tick     <= '0;
      observed_interval <= '0;
    end else begin
      observed_accept <= desc_valid && desc_ready;
      if (desc_valid && desc_ready) begin
        observed_tick     <= now;
        observed_interval <= guard_interval;
      end
    end

  // ------------------------------------------------------------------ datapath

  logic          dp_valid, dp_hit, dp_alias_hit, dp_first_done, dp_guard_admit, dp_policy_full;
  logic          dp_policy_matched, dp_policy_permit, dp_policy_nat, dp_nat_port_valid, dp_nat_port_empty;
  logic [4:0]    dp_tag, dp_out_tag;
  descriptor_t   dp_desc;
  flow_record_t  dp_record, dp_new_record;
  alias_record_t dp_alias;
  logic [15:0]   dp_now, dp_nat_port_new, dp_nat_port;
  logic          dp_out_valid, dp_write_record, dp_insert, dp_need_policy, dp_need_nat_port, dp_forward;
  logic [1:0]    dp_guard_kind;
  flow_key_t     dp_alias_key;
  reason_t       dp_reason;
  nat_op_t       dp_nat_op;
  logic [31:0]   dp_nat_ip;

  hs_flow_datapath #(.TAG_WIDTH(5)) datapath (
    .clk(clk_flow), .rst_n(rst_flow_n),
    .in_valid(dp_valid), .in_tag(dp_tag), .desc(dp_desc), .record(dp_record), .hit(dp_hit),
    .alias_hit(dp_alias_hit), .alias_entry(dp_alias), .now(dp_now),
    .first_done(dp_first_done), .guard_admit(dp_guard_admit), .policy_full(dp_policy_full),
    .policy_matched(dp_policy_matched), .policy_permit(dp_policy_permit), .policy_nat(dp_policy_nat),
    .nat_port_valid(dp_nat_port_valid), .nat_port_empty(dp_nat_port_empty), .nat_port_new(dp_nat_port_new),
    .out_valid(dp_out_valid), .out_tag(dp_out_tag), .new_record(dp_new_record), .write_record(dp_write_record),
    .insert(dp_insert), .need_policy(dp_need_policy), .guard_kind(dp_guard_kind),
    .need_nat_port(dp_need_nat_port), .alias_key(dp_alias_key), .forward(dp_forward), .reason(dp_reason),
    .nat_op(dp_nat_op), .nat_ip(dp_nat_ip), .nat_port(dp_nat_port)
  );

  // ------------------------------------------------------------------ arbiter

  logic          pool_open, alloc_valid, alloc_ready, alloc_done, alloc_empty;
  logic [15:0]   alloc_port;
  logic          arbiter_free_valid, arbiter_free_ready;
  logic [15:0]   arbiter_free_port;
  logic          walk_lock_valid, walk_lock_ready, walk_preemptible, walk_granted, walk_refused, walk_preempted;
  logic          walk_release, walk_read_valid, walk_read_ready, walk_data_valid;
  row_t          walk_lock_row, walk_read_row;
  row_slot_t     walk_read_first;
  logic [4:0]    walk_read_count;
  mem_response_t walk_data;
  logic          walk_write_valid, walk_write_ready;
  slot_t         walk_write_slot;
  logic [255:0]  walk_write_data;
  logic          note_valid;
  slot_t         note_home;
  logic [3:0]    note_distance;
  logic [15:0]   walk_query_port, walk_pend_port;
  logic          walk_query_pending, walk_pend_add, walk_pend_room, walk_pend_remove, walk_reads_idle;
  slot_t         walk_pend_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]   arbiter_events;
  /* verilator lint_on UNUSEDSIGNAL */

  hs_flow_arbiter arbiter (
    .clk(clk_flow), .rst_n(rst_flow_n), .hash_key, .now, .epoch(flow_epoch),
    .desc_valid, .desc_ready, .desc, .verdict_valid, .verdict_ready, .verdict,
    .req_valid, .req_ready, .req, .resp_valid, .resp_ready, .resp,
    .dp_valid, .dp_tag, .dp_desc, .dp_record, .dp_hit, .dp_alias_hit, .dp_alias, .dp_now, .dp_first_done,
    .dp_guard_admit, .dp_policy_full, .dp_policy_matched, .dp_policy_permit, .dp_policy_nat,
    .dp_nat_port_valid, .dp_nat_port_empty, .dp_nat_port_new,
    .dp_out_valid, .dp_out_tag, .dp_new_record, .dp_write_record, .dp_insert, .dp_need_policy,
    .dp_guard_kind, .dp_need_nat_port, .dp_alias_key, .dp_forward, .dp_reason, .dp_nat_op, .dp_nat_ip,
    .dp_nat_port,
    .pol_req_valid, .pol_req_ready, .pol_req_key, .pol_req_dir, .pol_req_ingress, .pol_req_tag,
    .pol_resp_valid, .pol_resp_tag, .pol_resp_full, .pol_resp_matched, .pol_resp_permit, .pol_resp_nat,
    .guard_req_valid, .guard_req_ingress, .guard_req_kind, .guard_resp_valid, .guard_resp_admit,
    .pool_open, .alloc_valid, .alloc_ready, .alloc_done, .alloc_empty, .alloc_port,
    .free_valid(arbiter_free_valid), .free_ready(arbiter_free_ready), .free_port(arbiter_free_port),
    .walk_lock_valid, .walk_lock_ready, .walk_lock_row, .walk_preemptible, .walk_granted, .walk_refused,
    .walk_preempted, .walk_release, .walk_read_valid, .walk_read_ready, .walk_read_row, .walk_read_first,
    .walk_read_count, .walk_data_valid, .walk_data, .walk_write_valid, .walk_write_ready, .walk_write_slot,
    .walk_write_data, .note_valid, .note_home, .note_distance, .walk_query_port, .walk_query_pending,
    .walk_pend_add, .walk_pend_slot, .walk_pend_port, .walk_pend_room, .walk_pend_remove, .walk_reads_idle,
    .events(arbiter_events)
  );

  // ------------------------------------------------------------------ aging walk

  logic        walk_free_valid, walk_free_ready, mark_valid, mark_ready, pool_clear, pool_busy;
  logic [15:0] walk_free_port, mark_port;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  walk_events;
  /* verilator lint_on UNUSEDSIGNAL */

  hs_aging_walk walk (
    .clk(clk_flow), .rst_n(rst_flow_n), .hash_key, .nat_addr(config_flow.nat_addr),
    .walk_cycles(config_flow.walk_cycles), .timeout_tcp_syn(config_flow.timeout_tcp_syn),
    .timeout_tcp_est(config_flow.timeout_tcp_est), .timeout_tcp_fin(config_flow.timeout_tcp_fin),
    .timeout_tcp_close(config_flow.timeout_tcp_close), .timeout_udp_one(config_flow.timeout_udp_one),
    .timeout_udp_both(config_flow.timeout_udp_both), .timeout_icmp(config_flow.timeout_icmp), .now,
    .lock_valid(walk_lock_valid), .lock_ready(walk_lock_ready), .lock_row(walk_lock_row),
    .lock_preemptible(walk_preemptible), .granted(walk_granted), .refused(walk_refused),
    .preempted(walk_preempted), .release_row(walk_release), .read_valid(walk_read_valid),
    .read_ready(walk_read_ready), .read_row(walk_read_row), .read_first(walk_read_first),
    .read_count(walk_read_count), .data_valid(walk_data_valid), .data(walk_data),
    .write_valid(walk_write_valid), .write_ready(walk_write_ready), .write_slot(walk_write_slot),
    .write_data(walk_write_data), .note_valid, .note_home, .note_distance,
    .query_port(walk_query_port), .query_pending(walk_query_pending), .pend_add(walk_pend_add),
    .pend_slot(walk_pend_slot), .pend_port(walk_pend_port), .pend_room(walk_pend_room),
    .pend_remove(walk_pend_remove), .reads_idle(walk_reads_idle),
    .free_valid(walk_free_valid), .free_ready(walk_free_ready), .free_port(walk_free_port),
    .mark_valid, .mark_ready, .mark_port, .pool_clear, .pool_busy,
    .table_fresh, .table_taken, .rebuild_running, .events(walk_events)
  );

  // ------------------------------------------------------------------ NAT pool

  // frees from the arbiter and the walk take turns, the arbiter's first
  logic        free_valid, free_ready;
  logic [15:0] free_port;
  logic [1:0]  pool_events;

  assign free_valid         = arbiter_free_valid || walk_free_valid;
  assign free_port          = arbiter_free_valid ? arbiter_free_port : walk_free_port;
  assign arbiter_free_ready = free_ready;
  assign walk_free_ready    = free_ready && !arbiter_free_valid;
  assign pool_open          = !rebuild_running && !pool_busy;

  hs_nat_pool #(.CHANNEL(CHANNEL)) pool (
    .clk(clk_flow), .rst_n(rst_flow_n),
    .alloc_valid, .alloc_ready, .alloc_done, .alloc_empty, .alloc_port,
    .free_valid, .free_ready, .free_port, .mark_valid, .mark_ready, .mark_port,
    .clear(pool_clear), .busy(pool_busy), .taken(ports_taken), .events(pool_events)
  );

  // ------------------------------------------------------------------ events

  // bit i counts channel counter 5 + i

  always_ff @(posedge clk_flow or negedge rst_flow_n)
    if (!rst_flow_n) events <= '0;
    else events <= {
      1'b0,                                    // 15 not used
      pool_events[1],                          // 14 pool word uncorrectable
      pool_events[0],                          // 13 pool word corrected
      arbiter_events[9] || walk_events[1],     // 12 RAM uncorrectable
      arbiter_events[8] || walk_events[0],     // 11 RAM corrected
      1'b0,                                    // 10 ports taken, sent as the level ports_taken
      walk_events[4],                          // 9 walk passes
      walk_events[3],                          // 8 pair deletes
      walk_preempted || walk_refused,          // 7 walk give-ups
      walk_events[2],                          // 6 expiries
      walk_release,                            // 5 slices
      arbiter_events[12],                      // 4 table full
      arbiter_events[10],                      // 3 NAT pool empty, or closed for the rebuild
      arbiter_events[3],                       // 2 recent records
      arbiter_events[4],                       // 1 chained
      arbiter_events[15]                       // 0 lock waits
    };

endmodule
