// One gateway port. Frames are received on the PHY's clock, parsed, hashed
// and written to the receive ring while their descriptors cross to the flow
// engine. Verdicts come back in any order, wait in the reorder buffer, and
// the transmit side releases the ring in arrival order.
//
// The port's reset epoch lives on clk_sys and rises whenever the receive
// side or the flow domain has been reset, or the ring has been flushed.
// Frames carry the epoch they were received in, so a frame from an older
// epoch is dropped with reason RESET instead of waiting for a verdict that
// will never come.
module hs_port
  import hs_pkg::*;
  import hs_port_pkg::*;
#(
  parameter logic [1:0] PORT_INDEX = 2'd0
) (
  // RGMII
  input  logic                   rgmii_rxc,
  input  logic                   rgmii_rx_ctl,
  input  logic [3:0]             rgmii_rxd,
  output logic                   rgmii_txc,
  output logic                   rgmii_tx_ctl,
  output logic [3:0]             rgmii_txd,

  // clocks and resets
  input  logic                   clk_sys,
  input  logic                   rst_sys_n,
  input  logic                   clk_sys90,
  input  logic                   clk_flow,
  input  logic                   rst_flow_n,
  input  logic                   rst_rx_n,
  output logic                   rx_alive,       // toggles every 8 receive clocks

  // descriptors, clk_flow
  output logic                   desc_valid,
  input  logic                   desc_ready,
  output descriptor_t            desc,

  // verdicts, clk_flow
  input  logic                   verdict_valid,
  output logic                   verdict_ready,
  input  verdict_t               verdict,

  // frames to the crossbar, clk_sys
  output logic                   xmit_valid,
  input  logic                   xmit_ready,
  output logic [7:0]             xmit_data,
  output logic                   xmit_last,
  output logic                   xmit_error,     // with xmit_last: end the frame with TX_ER
  output logic [1:0]             xmit_egress,

  // frames from the crossbar, clk_sys
  input  logic                   mac_valid,
  output logic                   mac_ready,
  input  logic [7:0]             mac_data,
  input  logic                   mac_last,
  input  logic                   mac_error = 1'b0,

  // configuration, clk_sys
  input  logic                   ports_enabled,
  input  logic                   table_ready,
  input  logic [135:0]           hash_key,
  input  logic [1:0][31:0]       nat_addr,
  input  logic [1:0]             pair_inside,
  input  logic [7:0]             egress_map,
  input  logic [1:0][47:0]       inside_mac,
  input  logic [47:0]            port_mac,

  // events in their own domains, and the alarm
  output logic [RX_EVENTS-1:0]   rx_events,
  output logic [SYS_EVENTS-1:0]  sys_events,
  output logic [FLOW_EVENTS-1:0] flow_events,
  output logic                   alarm
);

  logic rx_clk;
  assign rx_clk = rgmii_rxc;

  // resets
  logic flushing;
  logic port_rst_n, rx_back_rst_n, rx_front_rst_n;

  assign port_rst_n = rst_sys_n && !flushing;

  hs_reset_sync rx_back_reset  (.clk(rx_clk), .rst_in_n(port_rst_n), .rst_n(rx_back_rst_n));
  hs_reset_sync rx_front_reset (.clk(rx_clk), .rst_in_n(port_rst_n && rst_rx_n), .rst_n(rx_front_rst_n));

  // receive clock presence
  logic [2:0] alive_count;

  always_ff @(posedge rx_clk or negedge rx_back_rst_n)
    if (!rx_back_rst_n) alive_count <= '0;
    else                alive_count <= alive_count + 1'b1;

  always_ff @(posedge rx_clk or negedge rx_back_rst_n)
    if (!rx_back_rst_n)          rx_alive <= 1'b0;
    else if (alive_count == '1)  rx_alive <= !rx_alive;

  // ---------------------------------------------------------------------
  // clk_sys: time, epoch, configuration for the receive side

  // A reset of the receive side or the flow domain is caught however short
  // it is, because the reset synchronizer asserts asynchronously.
  logic rx_reset_held_n, flow_reset_held_n;
  logic rx_in_reset, flow_in_reset;

  hs_reset_sync rx_reset_catch   (.clk(clk_sys), .rst_in_n(rst_rx_n),   .rst_n(rx_reset_held_n));
  hs_reset_sync flow_reset_catch (.clk(clk_sys), .rst_in_n(rst_flow_n), .rst_n(flow_reset_held_n));

  hs_sync #(.WIDTH(2)) reset_levels (
    .clk(clk_sys), .rst_n(rst_sys_n), .d({!rx_reset_held_n, !flow_reset_held_n}), .q({rx_in_reset, flow_in_reset})
  );

  typedef struct packed {
    epoch_t     epoch;
    logic       rx_was_reset;
    logic       flow_was_reset;
  } sys_state_t;

  sys_state_t sys_state, sys_state_next;
  logic       flush_event, bump;

  // The epoch step is registered, so the reorder sweep that follows it
  // starts from a flip-flop.
  hs_tmr_reg #(.WIDTH(1)) bump_copies (
    .clk(clk_sys), .rst_n(rst_sys_n), .en(1'b1),
    .d((rx_in_reset && !sys_state.rx_was_reset) || (flow_in_reset && !sys_state.flow_was_reset) || flush_event),
    .q(bump)
  );

  always_comb begin
    sys_state_next                = sys_state;
    sys_state_next.rx_was_reset   = rx_in_reset;
    sys_state_next.flow_was_reset = flow_in_reset;
    if (bump) sys_state_next.epoch = sys_state.epoch + 1'b1;
  end

  hs_tmr_reg #(.WIDTH($bits(sys_state_t))) sys_state_copies (
    .clk(clk_sys), .rst_n(rst_sys_n), .en(1'b1), .d(sys_state_next), .q(sys_state)
  );

  // The time only stamps frames and measures their age, so it is kept as
  // plain data. An upset moves the age of the frames in flight at that
  // moment, and of no others. Two counters step once every four cycles.
  // The stamp runs a count behind the time and steps with it, so the
  // receive side takes it as it comes. The later time is the time as it
  // will be in the next cycle, for the age checks, so it steps a cycle
  // before the time does.
  logic [1:0] prescale;
  port_time_t stamp, later;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      prescale <= '0;
      stamp    <= '1;
      later    <= '0;
    end else begin
      prescale <= prescale + 1'b1;
      if (prescale == 2'd3) stamp <= stamp + 1'b1;
      if (prescale == 2'd2) later <= later + 1'b1;
    end

  // Gray copies of epoch and time for the receive side. The epoch is
  // control state and crosses triplicated, the time through one
  // synchronizer.
  logic [1:0]  epoch_gray, epoch_gray_rx;
  port_time_t  stamp_gray, stamp_gray_rx;
  epoch_t      epoch_rx;
  port_time_t  stamp_rx;

  hs_tmr_reg #(.WIDTH(2)) epoch_gray_copies (
    .clk(clk_sys), .rst_n(rst_sys_n), .en(1'b1), .d(2'(binary_to_gray(32'(sys_state.epoch)))), .q(epoch_gray)
  );

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) stamp_gray <= '0;
    else            stamp_gray <= TIME_BITS'(binary_to_gray(32'(stamp)));

  hs_sync #(.WIDTH(2)) epoch_sync (
    .clk(rx_clk), .rst_n(rx_back_rst_n), .d(epoch_gray), .q(epoch_gray_rx)
  );

  hs_sync_copy #(.WIDTH(TIME_BITS)) time_sync (
    .clk(rx_clk), .rst_n(rx_back_rst_n), .d(stamp_gray), .q(stamp_gray_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_back_rst_n)
    if (!rx_back_rst_n) begin
      epoch_rx <= '0;
      stamp_rx <= '0;
    end else begin
      epoch_rx <= 2'(gray_to_binary(32'(epoch_gray_rx)));
      stamp_rx <= TIME_BITS'(gray_to_binary(32'(stamp_gray_rx)));
    end

  // configuration copy on the receive side
  typedef struct packed {
    logic [135:0]     hash_key;
    logic [1:0][31:0] nat_addr;
    logic             answer_enable;
    logic             open;
  } rx_config_t;

  rx_config_t config_sys, config_rx;

  assign config_sys = '{
    hash_key:      hash_key,
    nat_addr:      nat_addr,
    answer_enable: pair_inside[PORT_INDEX[1]] != PORT_INDEX[0],
    open:          ports_enabled && table_ready
  };

  // The NAT addresses go over as single registers, the hash key straight
  // into the hash unit's own register, and the two control bits through the
  // triplicated copy.
  logic         hash_busy, hash_key_load;
  logic [135:0] hash_key_value;
  logic         unused_hash_key;
  logic [63:0]  unused_nat_value;

  hs_config_copy #(.WIDTH($bits(rx_config_t) - 2)) config_copy (
    .src_clk(clk_sys), .src_rst_n(rst_sys_n), .src_data(config_sys[$bits(rx_config_t)-1:2]),
    .dst_clk(rx_clk), .dst_rst_n(rx_back_rst_n), .dst_busy(hash_busy), .dst_load(hash_key_load),
    .dst_value({hash_key_value, unused_nat_value}), .dst_data(config_rx[$bits(rx_config_t)-1:2])
  );

  assign unused_hash_key = ^{config_rx.hash_key, unused_nat_value};

  hs_cfg_sync #(.WIDTH(2)) control_copy (
    .src_clk(clk_sys), .src_rst_n(rst_sys_n), .src_data(config_sys[1:0]),
    .dst_clk(rx_clk), .dst_rst_n(rx_back_rst_n), .dst_data(config_rx[1:0])
  );

  // ---------------------------------------------------------------------
  // receive side

  logic       gmii_dv, gmii_er;
  logic [7:0] gmii_data;

  hs_rgmii_rx rgmii_rx (
    .rx_clk, .rgmii_rx_ctl, .rgmii_rxd, .gmii_dv, .gmii_er, .gmii_data
  );

  logic        frame_start, byte_valid, byte_first;
  logic [7:0]  byte_data;
  logic        end_valid, end_good, end_fcs_error, end_runt, end_oversize, end_phy_error;
  logic [10:0] end_length;

  hs_mac_rx mac_rx (
    .clk(rx_clk), .rst_n(rx_front_rst_n),
    .gmii_dv, .gmii_er, .gmii_data,
    .frame_start, .out_valid(byte_valid), .out_first(byte_first), .out_data(byte_data),
    .end_valid, .end_good, .end_fcs_error, .end_runt, .end_oversize, .end_phy_error, .end_length
  );

  logic          tuple_valid, tuple_order, parse_done;
  logic [1:0]    src_nat, dst_nat;
  packet_tuple_t tuple;
  parse_result_t parse;

  hs_parser parser (
    .clk(rx_clk), .rst_n(rx_front_rst_n),
    .in_valid(byte_valid), .in_first(byte_first), .in_data(byte_data),
    .end_valid, .end_length,
    .nat_addr(config_rx.nat_addr), .answer_side(PORT_INDEX[1]), .answer_enable(config_rx.answer_enable),
    .key_valid(tuple_valid), .tuple, .order(tuple_order), .src_nat, .dst_nat, .done(parse_done), .result(parse)
  );

  logic key_valid, dir, nat_key, nat_side, nat_channel;

  hs_flow_key flow_key (
    .clk(rx_clk), .rst_n(rx_front_rst_n),
    .tuple_valid, .tuple, .order(tuple_order), .src_nat, .dst_nat,
    .key_valid, .dir, .nat_key, .nat_side, .nat_channel
  );

  logic        hash_done;
  logic [31:0] hash;

  hs_port_hash key_hash (
    .clk(rx_clk), .rst_n(rx_front_rst_n),
    .start(key_valid), .tuple, .dir, .key_load(hash_key_load), .key_value(hash_key_value), .busy(hash_busy),
    .done(hash_done), .hash
  );

  logic          write_enable;
  logic [11:0]   write_address;
  logic [63:0]   write_data;
  ring_pointer_t committed, released_rx;
  logic [7:0]    released_seq_rx;
  logic          chunk_valid, chunk_room, chunk_first;
  logic [62:0]   chunk_data;
  logic [RX_EVENTS-1:0] writer_events;

  hs_rx_writer #(.PORT(PORT_INDEX)) writer (
    .clk(rx_clk), .rst_n(rx_front_rst_n), .back_rst_n(rx_back_rst_n),
    .frame_start, .in_valid(byte_valid), .in_data(byte_data),
    .end_valid, .end_good, .end_length,
    .parse_done, .parse, .tuple, .dir, .nat_key, .nat_side, .nat_channel,
    .hash_start(key_valid), .hash_done, .hash,
    .open(config_rx.open), .inside_port(!config_rx.answer_enable), .nat_addr(config_rx.nat_addr),
    .epoch(epoch_rx), .stamp(stamp_rx),
    .read_pointer(released_rx), .released_seq(released_seq_rx),
    .write_enable, .write_address, .write_data, .committed,
    .chunk_valid, .chunk_room, .chunk_first, .chunk_data,
    .events(writer_events)
  );

  // released sequence number back to the receive side
  logic [7:0] released_seq, released_seq_gray, released_seq_gray_rx;

  hs_tmr_reg #(.WIDTH(8)) released_seq_copies (
    .clk(clk_sys), .rst_n(rst_sys_n), .en(1'b1), .d(8'(binary_to_gray(32'(released_seq)))),
    .q(released_seq_gray)
  );

  hs_sync #(.WIDTH(8)) released_seq_sync (
    .clk(rx_clk), .rst_n(rx_back_rst_n), .d(released_seq_gray), .q(released_seq_gray_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_back_rst_n)
    if (!rx_back_rst_n) released_seq_rx <= '0;
    else                released_seq_rx <= 8'(gray_to_binary(32'(released_seq_gray_rx)));

  // descriptor crossing

  logic desc_corrected, desc_uncorrectable;

  hs_desc_crossing descriptor_crossing (
    .wclk(rx_clk), .wrst_n(rx_back_rst_n), .chunk_valid, .chunk_room, .chunk_first, .chunk_data,
    .rclk(clk_flow), .rrst_n(rst_flow_n), .desc_valid, .desc_ready, .desc,
    .corrected(desc_corrected), .uncorrectable(desc_uncorrectable)
  );

  // ---------------------------------------------------------------------
  // ring

  logic          read_enable, read_quiet, read_valid, read_corrected, read_uncorrectable;
  logic [11:0]   read_address;
  logic [63:0]   read_data;
  ring_pointer_t released, committed_sys;
  logic          scrub_corrected, scrub_uncorrectable, scrub_tick;

  hs_rx_ring ring (
    .rx_clk, .rx_rst_n(rx_back_rst_n),
    .write_enable, .write_address, .write_data, .committed, .released_rx,
    .clk(clk_sys), .rst_n(rst_sys_n),
    .read_enable, .read_quiet, .read_address, .read_valid, .read_data, .read_corrected, .read_uncorrectable,
    .released, .committed_sys, .scrub_corrected, .scrub_uncorrectable, .scrub_tick
  );

  // ---------------------------------------------------------------------
  // verdicts

  port_verdict_t verdict_in, verdict_out;
  logic [71:0]   verdict_word;
  logic          verdict_out_valid, verdict_out_ready;
  logic          verdict_corrected, verdict_uncorrectable;

  always_comb begin
    verdict_in.epoch      = verdict.epoch;
    verdict_in.seq_high   = verdict.seq[7];
    verdict_in.seq_middle = verdict.seq[6:1];
    verdict_in.seq_low    = verdict.seq[0];
    verdict_in.code       = verdict.forward ? CODE_FORWARD
                          : (verdict.reason == REASON_FORWARD) ? CODE_MALFORMED : 4'(verdict.reason);
    verdict_in.nat_op     = verdict.nat_op;
    verdict_in.nat_ip     = verdict.nat_ip;
    verdict_in.nat_port   = verdict.nat_port;
  end

  // the verdict switch routes by ingress port
  logic unused_ingress;
  assign unused_ingress = ^verdict.ingress;

  logic verdict_out_corrected, verdict_out_bad;

  logic unused_verdict_room;

  hs_port_fifo #(.DEPTH_LOG2(4), .BLOCK_RAM(1'b1), .OUTPUT_REGISTER(1'b1)) verdict_queue (
    .wclk(clk_flow), .wrst_n(rst_flow_n), .wvalid(verdict_valid), .wready(verdict_ready),
    .wroom(unused_verdict_room), .wdata(verdict_in),
    .rclk(clk_sys), .rrst_n(rst_sys_n), .rvalid(verdict_out_valid), .rready(verdict_out_ready),
    .rdata(verdict_out), .rword(verdict_word), .rcorrected(verdict_out_corrected),
    .runcorrectable(verdict_out_bad)
  );

  assign verdict_corrected     = verdict_out_valid && verdict_out_ready && verdict_out_corrected;
  assign verdict_uncorrectable = verdict_out_valid && verdict_out_ready && verdict_out_bad;

  logic           take_valid, take_hold, take_done, take_found, take_uncorrectable, sweeping;
  logic [7:0]     take_seq;
  epoch_t         take_epoch;
  reorder_entry_t take_entry;
  logic           reorder_corrected, reorder_uncorrectable, verdict_stale;

  hs_reorder reorder (
    .clk(clk_sys), .rst_n(rst_sys_n),
    .in_valid(verdict_out_valid), .in_ready(verdict_out_ready), .in_verdict(verdict_out), .in_word(verdict_word),
    .epoch(sys_state.epoch), .sweep_start(bump), .sweeping, .scrub_tick,
    .take_valid, .take_hold, .take_seq, .take_epoch, .take_done, .take_found, .take_uncorrectable, .take_entry,
    .corrected(reorder_corrected), .uncorrectable(reorder_uncorrectable), .stale(verdict_stale)
  );

  // ---------------------------------------------------------------------
  // transmit

  logic       outcome_valid;
  logic [3:0] outcome_code;

  hs_port_tx #(.PORT(PORT_INDEX)) transmit (
    .clk(clk_sys), .rst_n(rst_sys_n),
    .read_enable, .read_quiet, .read_address, .read_valid, .read_data, .read_uncorrectable,
    .committed(committed_sys), .released, .released_seq, .flushing,
    .take_valid, .take_hold, .take_seq, .take_epoch, .take_done, .take_found, .take_uncorrectable, .take_entry,
    .sweeping,
    .epoch(sys_state.epoch), .later(later), .tick(prescale == 2'd3),
    .egress_map, .inside_mac, .port_mac,
    .xmit_valid, .xmit_ready, .xmit_data, .xmit_last, .xmit_error, .xmit_egress,
    .outcome_valid, .outcome_code, .flush_event
  );

  logic       gmii_tx_en, gmii_tx_er;
  logic [7:0] gmii_tx_data;
  logic       mac_frame_event, mac_error_event;

  hs_mac_tx mac_tx (
    .clk(clk_sys), .rst_n(rst_sys_n),
    .mac_valid, .mac_ready, .mac_data, .mac_last, .mac_error,
    .gmii_en(gmii_tx_en), .gmii_er(gmii_tx_er), .gmii_data(gmii_tx_data),
    .frame_event(mac_frame_event), .error_event(mac_error_event)
  );

  hs_rgmii_tx rgmii_tx (
    .clk_sys, .clk_sys90, .gmii_en(gmii_tx_en), .gmii_er(gmii_tx_er), .gmii_data(gmii_tx_data),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // ---------------------------------------------------------------------
  // events and alarm

  always_ff @(posedge rx_clk or negedge rx_front_rst_n)
    if (!rx_front_rst_n) rx_events <= '0;
    else begin
      rx_events               <= writer_events;
      rx_events[RX_FRAME_OK]  <= end_valid && end_good;
      rx_events[RX_FCS_ERROR] <= end_fcs_error;
      rx_events[RX_RUNT]      <= end_runt;
      rx_events[RX_OVERSIZE]  <= end_oversize;
      rx_events[RX_PHY_ERROR] <= end_phy_error;
    end

  // The error flags come straight from the decoders, so they are
  // registered before they are counted and raise the alarm.
  logic ring_corrected, ring_uncorrectable, queue_corrected, queue_uncorrectable;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      ring_corrected      <= 1'b0;
      ring_uncorrectable  <= 1'b0;
      queue_corrected     <= 1'b0;
      queue_uncorrectable <= 1'b0;
    end else begin
      ring_corrected      <= read_corrected || scrub_corrected;
      ring_uncorrectable  <= read_uncorrectable || scrub_uncorrectable;
      queue_corrected     <= verdict_corrected;
      queue_uncorrectable <= verdict_uncorrectable;
    end

  // The ring, the reorder buffer and the verdict queue share one corrected
  // and one uncorrectable event. Errors seen in one cycle wait in a small
  // count and leave one a cycle, so none is lost.
  logic [2:0] corrected_waiting, uncorrectable_waiting;
  logic [2:0] corrected_sum, uncorrectable_sum;

  assign corrected_sum     = corrected_waiting + 3'(ring_corrected) + 3'(reorder_corrected) + 3'(queue_corrected);
  assign uncorrectable_sum = uncorrectable_waiting + 3'(ring_uncorrectable) + 3'(reorder_uncorrectable)
                             + 3'(queue_uncorrectable);

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      corrected_waiting     <= '0;
      uncorrectable_waiting <= '0;
    end else begin
      corrected_waiting     <= (corrected_sum == '0) ? '0 : corrected_sum - 1'b1;
      uncorrectable_waiting <= (uncorrectable_sum == '0) ? '0 : uncorrectable_sum - 1'b1;
    end

  logic unused_sys;
  assign unused_sys = ^{verdict_stale, mac_error_event, flush_event};

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) sys_events <= '0;
    else begin
      for (int r = 0; r < SYS_OUTCOMES; r++) sys_events[r] <= outcome_valid && outcome_code == 4'(r);
      sys_events[SYS_MAC_FRAME]         <= mac_frame_event;
      sys_events[SYS_RAM_CORRECTED]     <= corrected_sum != '0;
      sys_events[SYS_RAM_UNCORRECTABLE] <= uncorrectable_sum != '0;
    end

  always_ff @(posedge clk_flow or negedge rst_flow_n)
    if (!rst_flow_n) flow_events <= '0;
    else begin
      flow_events[FLOW_QUEUE_CORRECTED]     <= desc_corrected;
      flow_events[FLOW_QUEUE_UNCORRECTABLE] <= desc_uncorrectable;
    end

  // a double error in the descriptor queue is held in clk_flow until clk_sys has seen it
  logic flow_double, flow_double_sys;

  always_ff @(posedge clk_flow or negedge rst_flow_n)
    if (!rst_flow_n)             flow_double <= 1'b0;
    else if (desc_uncorrectable) flow_double <= 1'b1;

  hs_sync #(.WIDTH(1)) flow_double_sync (
    .clk(clk_sys), .rst_n(rst_sys_n), .d(flow_double), .q(flow_double_sys)
  );

  logic alarm_next;

  assign alarm_next = alarm || ring_uncorrectable || reorder_uncorrectable || queue_uncorrectable
                      || flow_double_sys;

  hs_tmr_reg #(.WIDTH(1)) alarm_copies (
    .clk(clk_sys), .rst_n(rst_sys_n), .en(1'b1), .d(alarm_next), .q(alarm)
  );

endmodule
