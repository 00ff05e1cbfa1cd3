// Verdict queue and reorder buffer of a port: every verdict is found by its take with the fields it
// was sent with, a single error picked up in the queue or in the entry is corrected and counted, a
// double error is reported, and the scrub rewrites a corrected entry as its clean code word
`timescale 1ns/1ps
module hs_verdict_path_tb;
  import hs_pkg::*;
  import hs_ecc_pkg::*;
  import hs_port_pkg::*;
  import hs_unit_pkg::*;

  logic clk_flow = 0, clk_sys = 0;
  logic rst_n = 0;

  always #5.55 clk_flow = ~clk_flow;
  always #4.0  clk_sys  = ~clk_sys;

  // queue, written in clk_flow as the port writes it
  logic          push_valid, push_ready, unused_room;
  port_verdict_t push;
  logic          out_valid, out_ready, out_corrected, out_bad;
  port_verdict_t out_verdict;
  logic [71:0]   out_word;

  hs_port_fifo #(.DEPTH_LOG2(4), .BLOCK_RAM(1'b1), .OUTPUT_REGISTER(1'b1)) queue (
    .wclk(clk_flow), .wrst_n(rst_n), .wvalid(push_valid), .wready(push_ready), .wroom(unused_room),
    .wdata(push), .rclk(clk_sys), .rrst_n(rst_n), .rvalid(out_valid), .rready(out_ready),
    .rdata(out_verdict), .rword(out_word), .rcorrected(out_corrected), .runcorrectable(out_bad)
  );

  logic           take_valid = 0, take_hold = 0, scrub_tick = 0;
  logic [7:0]     take_seq = '0;
  logic           take_done, take_found, take_uncorrectable, sweeping;
  reorder_entry_t take_entry;
  logic           corrected, uncorrectable, stale;

  hs_reorder reorder (
    .clk(clk_sys), .rst_n, .in_valid(out_valid), .in_ready(out_ready), .in_verdict(out_verdict),
    .in_word(out_word), .epoch(2'd1), .sweep_start(1'b0), .sweeping, .scrub_tick, .take_valid, .take_hold,
    .take_seq, .take_epoch(2'd1), .take_done, .take_found, .take_uncorrectable, .take_entry,
    .corrected, .uncorrectable, .stale
  );

  // events of the queue and of the reorder buffer, counted in clk_sys
  int queue_corrected = 0, entry_corrected = 0, entry_uncorrectable = 0;

  always @(posedge clk_sys) begin
    if (out_valid && out_ready && out_corrected) queue_corrected++;
    if (corrected)     entry_corrected++;
    if (uncorrectable) entry_uncorrectable++;
  end

  int pushes = 0;

  function automatic port_verdict_t verdict_for(logic [7:0] seq);
    port_verdict_t v;
    v.seq_high   = seq[7];
    v.seq_middle = seq[6:1];
    v.seq_low    = seq[0];
    v.epoch      = 2'd1;
    v.code       = 4'($urandom_range(0, 11));
    v.nat_op     = nat_op_t'($urandom_range(0, 2));
    v.nat_ip     = $urandom;
    v.nat_port   = 16'($urandom);
    return v;
  endfunction

  // the entry a verdict must leave: its fields, the tag bit and the valid bit
  function automatic logic [63:0] entry_for(port_verdict_t v);
    reorder_entry_t e;
    e          = '0;
    e.valid    = 1'b1;
    e.seq_high = v.seq_high;
    e.epoch    = v.epoch;
    e.code     = v.code;
    e.nat_op   = v.nat_op;
    e.nat_ip   = v.nat_ip;
    e.nat_port = v.nat_port;
    return 64'(e);
  endfunction

  // Pushes one verdict. A flip of 0 or more flips that bit of the stored
  // word right after the write, before the read side can see it.
  task automatic send(port_verdict_t v, int flip);
    int address;
    address = pushes % 16;
    @(negedge clk_flow);
    push_valid = 1'b1;
    push       = v;
    do @(posedge clk_flow); while (!push_ready);
    #0.1;
    push_valid = 1'b0;
    pushes++;
    if (flip >= 0) queue.block.storage[address][flip] = !queue.block.storage[address][flip];
  endtask

  task automatic take(logic [7:0] seq, output logic found, output logic bad, output logic [63:0] fields);
    @(negedge clk_sys);
    take_seq   = seq;
    take_valid = 1'b1;
    do @(posedge clk_sys); while (!take_done);
    found  = take_found;
    bad    = take_uncorrectable;
    fields = 64'(take_entry);
    #0.1;
    take_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (40) @(posedge clk_sys);
  endtask

  function automatic logic [71:0] stored_entry(logic [6:0] index);
    return {reorder.memory[{index, 1'b1}], reorder.memory[{index, 1'b0}]};
  endfunction

  task automatic flip_entry(logic [6:0] index, int flip);
    logic [7:0] address;
    address = {index, 1'(flip >= 36)};
    reorder.memory[address][flip % 36] = !reorder.memory[address][flip % 36];
  endtask

  // Only the fields a take passes on are compared, the reserved bits are
  // not part of the entry.
  function automatic logic [63:0] visible(logic [63:0] e);
    return e & ~64'hFC00_0000_0000_0000;
  endfunction

  initial begin
    logic        found, bad;
    logic [63:0] fields, expected;
    port_verdict_t v;
    int before_queue, before_entry, before_bad;
    push_valid = 1'b0;
    push       = '0;
    repeat (5) @(posedge clk_sys);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_sys);

    // The scrub starts at entry 0. An entry with a single error is scrubbed
    // back to its clean code word, check bit errors included.
    for (int round = 0; round < 2; round++) begin
      int flip;
      flip = (round == 0) ? $urandom_range(0, 63) : 64 + $urandom_range(0, 7);
      v = verdict_for(8'(128 * round));
      send(v, -1);
      settle();
      flip_entry(7'd0, flip);
      before_entry = entry_corrected;
      @(negedge clk_sys) scrub_tick = 1'b1;
      @(negedge clk_sys) scrub_tick = 1'b0;
      settle();
      expected = entry_for(v);
      check_value(256'(stored_entry(7'd0)), 256'({secded72_check(expected), expected}),
                  $sformatf("entry scrubbed after a flip of bit %0d", flip));
      check(entry_corrected == before_entry + 1, "scrub counts the corrected entry");
      take(8'(128 * round), found, bad, fields);
      check(found && !bad, "scrubbed entry is found");
      // the scrub walk moves on, so bring it back to entry 0
      for (int k = 1; k < 128; k++) begin
        @(negedge clk_sys) scrub_tick = 1'b1;
        @(negedge clk_sys) scrub_tick = 1'b0;
        repeat (12) @(posedge clk_sys);
      end
    end

    // 300 verdicts, each taken once: clean, a single error in the queue, a
    // single error in the entry, or a double error in the entry
    for (int n = 0; n < 300; n++) begin
      logic [7:0] seq;
      int kind, flip, other;
      seq  = 8'(n + 3);
      kind = n % 4;
      flip = $urandom_range(0, 71);
      do other = $urandom_range(0, 71); while (other == flip);
      v = verdict_for(seq);
      before_queue = queue_corrected;
      before_entry = entry_corrected;
      before_bad   = entry_uncorrectable;
      send(v, (kind == 1) ? flip : -1);
      settle();
      if (kind >= 2) flip_entry(seq[6:0], flip);
      if (kind == 3) flip_entry(seq[6:0], other);
      take(seq, found, bad, fields);
      expected = entry_for(v);
      if (planted("verdict_fields") && n == 5) expected[20] = !expected[20];
      if (kind == 3) begin
        check(bad && !found, $sformatf("verdict %0d: double error in the entry is reported", n));
        check(entry_uncorrectable == before_bad + 1, $sformatf("verdict %0d: double error counted", n));
      end else begin
        check(found && !bad, $sformatf("verdict %0d (case %0d, bit %0d) is found", n, kind, flip));
        check_value(256'(visible(fields)), 256'(visible(expected)), $sformatf("verdict %0d fields", n));
        check(queue_corrected == before_queue + (kind == 1 ? 1 : 0),
              $sformatf("verdict %0d: queue corrections counted", n));
        check(entry_corrected == before_entry + (kind == 0 ? 0 : 1),
              $sformatf("verdict %0d: entry corrections counted", n));
      end
      repeat (4) @(posedge clk_sys);
      check(stored_entry(seq[6:0]) == '0, $sformatf("verdict %0d: entry cleared by its take", n));
    end

    finish();
  end

  initial begin
    #20ms;
    time_out("hs_verdict_path_tb");
  end

endmodule
