// Imports of the reference model for the top-level testbench
package hs_ref_dpi;

  // setup
  import "DPI-C" function void hs_ref_init();
  import "DPI-C" function void hs_ref_set_hash_key(input bit [135:0] key);
  import "DPI-C" function void hs_ref_set_nat_addr(input int pair, input int address);
  import "DPI-C" function void hs_ref_set_pair_inside(input int bits);
  // index 0 to 6: TCP_SYN, TCP_EST, TCP_FIN, TCP_CLOSE, UDP_ONE, UDP_BOTH, ICMP
  import "DPI-C" function void hs_ref_set_timeout(input int index, input int ticks);
  import "DPI-C" function void hs_ref_set_guard(input int port, input int alpha, input int syn_limit,
                                                input int new_limit, input int icmp_limit,
                                                input int half_open_budget);
  // guard registers take effect at the next interval: advance the guards to the current one first
  import "DPI-C" function void hs_ref_advance_guards(input longint guard_interval);
  import "DPI-C" function void hs_ref_set_recent_records(input int records);
  import "DPI-C" function void hs_ref_set_rule(input int index, input bit [255:0] rule);

  // resets of one domain
  import "DPI-C" function void hs_ref_reset_sys();
  import "DPI-C" function void hs_ref_set_table_ready(input int ready);
  import "DPI-C" function void hs_ref_reset_flow();
  import "DPI-C" function void hs_ref_rebuild_pools(input int channel);
  import "DPI-C" function void hs_ref_rebuild_slice(input int channel, input int row, input int slice);

  // packets, in the order the engines took them
  // nat_port_taken: the engine's port for a new translated flow, 0 to let the model choose
  import "DPI-C" function void hs_ref_process(input bit [314:0] desc, input int now_tick,
                                              input longint guard_interval, input int policy_full,
                                              input int nat_port_taken, output bit [66:0] verdict);
  import "DPI-C" function void hs_ref_process_fields(
      input int ingress, input int src_ip, input int dst_ip, input int src_port, input int dst_port,
      input int proto, input int tcp_flags, input int tcp_seq, input int tcp_ack, input int tcp_window,
      input int tcp_wscale, input int wscale_ok, input int l4_length, input int icmp_type,
      input int policy_full, input int nat_port_taken, input int now_tick, input longint guard_interval,
      output int forward, output int reason, output int nat_op, output int nat_ip, output int nat_port);

  // last packet: path 0 none, 1 hit, 2 alias, 3 inserted, 4 miss
  import "DPI-C" function int hs_ref_last_descriptor_mismatch();
  import "DPI-C" function int hs_ref_last_channel();
  import "DPI-C" function int hs_ref_last_path();
  import "DPI-C" function int hs_ref_last_slot();
  import "DPI-C" function int hs_ref_last_alias_slot();
  import "DPI-C" function int hs_ref_last_reached_policy();
  import "DPI-C" function int hs_ref_last_corrected();
  import "DPI-C" function int hs_ref_last_invalidated();
  import "DPI-C" function int hs_ref_last_nat_port_refused();
  import "DPI-C" function int hs_ref_last_record(output bit [255:0] record);

  // aging walk
  import "DPI-C" function void hs_ref_age_slice(input int channel, input int row, input int slice,
                                                input int now_tick);
  import "DPI-C" function void hs_ref_set_split_deletes(input int split);
  import "DPI-C" function int hs_ref_pending_alias_deletes(input int channel);
  import "DPI-C" function int hs_ref_finish_alias_delete(input int channel);

  // upsets and direct access; read_slot returns 0 clean, 1 corrected, 2 uncorrectable, 3 address error
  import "DPI-C" function void hs_ref_flip_bit(input int channel, input int slot, input int beat,
                                               input int bit_index);
  import "DPI-C" function void hs_ref_misplace_beat(input int channel, input int slot, input int beat,
                                                    input int written_address);
  import "DPI-C" function void hs_ref_damage_rule(input int index);
  import "DPI-C" function void hs_ref_damage_pool_word(input int channel, input int word);
  import "DPI-C" function void hs_ref_damage_recent(input int channel, input int slot);
  import "DPI-C" function int hs_ref_read_slot(input int channel, input int slot, output bit [255:0] data);
  import "DPI-C" function void hs_ref_raw_beat(input int channel, input int slot, input int beat,
                                               output bit [39:0] value);
  import "DPI-C" function void hs_ref_set_raw_beat(input int channel, input int slot, input int beat,
                                                   input bit [39:0] value);
  import "DPI-C" function int hs_ref_recent_age(input int channel, input int slot);

  // counters; port index 0 packets, 1 forwarded, 2 dropped, 3 + reason
  import "DPI-C" function longint hs_ref_channel_counter(input int channel, input int index);
  import "DPI-C" function longint hs_ref_port_counter(input int port, input int index);
  import "DPI-C" function int hs_ref_alarm();
  import "DPI-C" function void hs_ref_clear_alarm();
  import "DPI-C" function void hs_ref_clear_counters();
  import "DPI-C" function int hs_ref_pool_free(input int channel);
  // kind 0 SYN, 1 new flows, 2 ICMP, 3 throttled
  import "DPI-C" function int hs_ref_guard_rate(input int port, input longint guard_interval, input int kind);

endpackage
