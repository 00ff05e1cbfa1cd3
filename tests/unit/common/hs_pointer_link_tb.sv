// hs_pointer_link: only pointers the source held, never older than the last one taken, loaded only
// from a held copy stable for a destination cycle, delivery within 1 us, repair after upsets and resets
`timescale 1ns/1ps
module hs_pointer_link_tb;
  import hs_unit_pkg::*;

  localparam int WIDTH = 13;

  logic src_clk = 0, dst_clk = 0;
  logic src_rst_n = 0, dst_rst_n = 0;
  logic [WIDTH-1:0] src_pointer = '0;
  logic [WIDTH-1:0] dst_pointer;

  hs_pointer_link #(.WIDTH(WIDTH)) dut (.*);

  // both near 125 MHz, drifting apart
  realtime src_half = 4.0;
  realtime dst_half = 4.0;
  always begin
    #(src_half) src_clk = ~src_clk;
    src_half += drift(0.004);
    if (src_half < 3.9) src_half = 3.9;
    if (src_half > 4.1) src_half = 4.1;
  end
  always begin
    #(dst_half) dst_clk = ~dst_clk;
    dst_half += drift(0.004);
    if (dst_half < 3.9) dst_half = 3.9;
    if (dst_half > 4.1) dst_half = 4.1;
  end

  // The held copy must not change within a destination cycle before the
  // destination loads it, or a real synchronizer could catch it half-way.
  realtime held_changed = 0;
  int held_changes = 0;
  always @(dut.held) begin
    held_changed = $realtime;
    held_changes++;
  end

  // A reset of the source clears the held copy at once, so a transfer in
  // flight at that moment is not covered (listed as a known issue).
  bit watching = 0;
  bit stable_checked = 0;
  bit source_reset = 1;
  always @(posedge dst_clk)
    if ((dut.request_seen != dut.acknowledge || planted("load_always")) && !source_reset) begin
      check($realtime - held_changed >= 2 * dst_half,
            $sformatf("held copy changed %0t before the destination took it", $realtime - held_changed));
      stable_checked = 1;
    end

  // the last 256 pointers the source has held, in order; the destination moves forward only
  typedef struct {
    logic [WIDTH-1:0] value;
    int               rank;
  } held_t;

  int order [logic [WIDTH-1:0]];
  held_t recent [$];
  int next_order = 0;
  int last_taken = 0;

  function automatic void remember(logic [WIDTH-1:0] value);
    held_t oldest;
    order[value] = next_order;
    recent.push_back('{value: value, rank: next_order});
    next_order++;
    if (recent.size() > 256) begin
      oldest = recent.pop_front();
      if (order[oldest.value] == oldest.rank) order.delete(oldest.value);
    end
  endfunction
  always @(posedge dst_clk) #0.1
    if (watching) begin
      logic [WIDTH-1:0] seen;
      seen = planted("torn") ? dst_pointer ^ 13'h0101 : dst_pointer;
      check(order.exists(seen), $sformatf("dst_pointer %h was never a source pointer", seen));
      if (order.exists(seen)) begin
        check(order[seen] >= last_taken, $sformatf("dst_pointer %h went back", seen));
        last_taken = order[seen];
      end
    end

  task automatic advance(int step);
    @(posedge src_clk) #0.1 src_pointer = src_pointer + WIDTH'(step);
    remember(src_pointer);
  endtask

  task automatic expect_delivery(string what);
    realtime start;
    logic [WIDTH-1:0] expected;
    expected = planted("delivery") ? ~src_pointer : src_pointer;
    start = $realtime;
    while (dst_pointer !== expected && $realtime - start < 1000.0)
      @(posedge dst_clk) #0.1;
    check(dst_pointer === expected, $sformatf("%s: dst_pointer %h, source %h, after %0t", what, dst_pointer,
                                              src_pointer, $realtime - start));
  endtask

  task automatic restart_order();
    order.delete();
    recent.delete();
    next_order = 0;
    last_taken = 0;
    remember(src_pointer);
  endtask

  initial begin
    restart_order();
    #100;
    @(posedge src_clk) #0.1 src_rst_n = 1;
    @(posedge dst_clk) #0.1 dst_rst_n = 1;
    expect_delivery("after reset");
    source_reset = 0;
    watching = 1;

    // whole frames at a time, 8 to 190 words, with gaps
    for (int n = 0; n < 2000; n++) begin
      advance($urandom_range(8, 190));
      repeat ($urandom_range(0, 12)) @(posedge src_clk);
      if (n % 100 == 99) expect_delivery($sformatf("frame %0d", n));
    end

    // a jump every cycle, several between two handshakes
    for (int n = 0; n < 2000; n++) advance($urandom_range(1, 300));
    expect_delivery("after a jump every cycle");

    // two destination copies upset: repaired from the source
    for (int n = 0; n < 20; n++) begin
      logic [WIDTH-1:0] flip;
      flip = WIDTH'($urandom) | 1;
      watching = 0;
      @(posedge dst_clk) #0.1;
      if (!planted("no_upset")) begin
        dut.destination_copy.copy0.value = dut.destination_copy.copy0.value ^ flip;
        dut.destination_copy.copy1.value = dut.destination_copy.copy1.value ^ flip;
      end
      #0.1 check(dst_pointer !== src_pointer, "the upset reached the voted output");
      advance(8);
      expect_delivery($sformatf("repair after upset %0d", n));
      last_taken = order[src_pointer];
      watching = 1;
    end

    // reset of either side; the source comes back at 0
    for (int n = 0; n < 20; n++) begin
      repeat ($urandom_range(0, 6)) advance($urandom_range(8, 190));
      #($urandom_range(0, 7));
      watching = 0;
      if (n % 2) begin
        source_reset = 1;
        src_rst_n = 0;
        src_pointer = '0;
      end else dst_rst_n = 0;
      repeat ($urandom_range(2, 10)) @(posedge src_clk);
      @(posedge src_clk) #0.1 src_rst_n = 1;
      @(posedge dst_clk) #0.1 dst_rst_n = 1;
      expect_delivery($sformatf("after reset %0d", n));
      repeat (20) @(posedge dst_clk);
      source_reset = 0;
      restart_order();
      watching = 1;
    end

    check(stable_checked && held_changes > 1000, $sformatf("%0d changes of the held copy seen", held_changes));
    finish();
  end

  initial begin
    #5ms time_out("hs_pointer_link_tb");
  end

endmodule
