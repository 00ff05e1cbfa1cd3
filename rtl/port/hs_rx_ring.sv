// Receive ring of 4096 SECDED words. The block RAMs cross the clock: frames
// are written on the receive clock and read on clk_sys, and only the two
// word pointers cross, each by a toggle handshake. A scrub walk reads
// one word every 2048 cycles (a pass in 67 ms) when the reader leaves the
// port free, and writes back a corrected word if it is still in use.
module hs_rx_ring
  import hs_ecc_pkg::*;
  import hs_port_pkg::*;
(
  // receive side
  input  logic          rx_clk,
  input  logic          rx_rst_n,
  input  logic          write_enable,
  input  logic [11:0]   write_address,
  input  logic [63:0]   write_data,
  input  logic [12:0]   committed,
  output logic [12:0]   released_rx,

  // transmit side
  input  logic          clk,
  input  logic          rst_n,
  input  logic          read_enable,
  input  logic          read_quiet,        // registered: no read_enable this cycle
  input  logic [11:0]   read_address,
  output logic          read_valid,        // four cycles after read_enable
  output logic [63:0]   read_data,         // corrected from the syndrome stage, not registered
  output logic          read_corrected,
  output logic          read_uncorrectable,
  input  logic [12:0]   released,
  output logic [12:0]   committed_sys,
  output logic          scrub_corrected,
  output logic          scrub_uncorrectable,
  output logic          scrub_tick         // every 2048 cycles, for the reorder buffer's scrub too
);

  // storage, written from both clocks as a true dual-port block RAM
  /* verilator lint_off MULTIDRIVEN */
  logic [71:0] memory [RING_WORDS];
  /* verilator lint_on MULTIDRIVEN */

  // The scrub reads words the writer has not reached yet. Block RAM starts
  // at zero, a valid code word. Two words a step keep the loop within the
  // elaborator's unroll limit of 4,000 steps.
  initial for (int i = 0; i < RING_WORDS; i += 2) begin
    memory[i]     = '0;
    memory[i + 1] = '0;
  end

  // The writer registers the word, its address and the enable, and the
  // check bits are added on the way in. Each data bit goes to two block
  // RAMs only, because a RAM holds 2048 words of 9 bits.
  always_ff @(posedge rx_clk)
    if (write_enable) memory[write_address] <= {secded72_parity(write_data), write_data};

  // write pointer into clk_sys
  hs_pointer_link #(.WIDTH(13)) committed_link (
    .src_clk(rx_clk), .src_rst_n(rx_rst_n), .src_pointer(committed),
    .dst_clk(clk), .dst_rst_n(rst_n), .dst_pointer(committed_sys)
  );

  // read pointer into rx_clk, held while a scrub write is pending
  logic [12:0] published;
  logic        scrub_hold;

  hs_tmr_reg #(.WIDTH(13)) published_copies (
    .clk, .rst_n, .en(!scrub_hold), .d(released), .q(published)
  );

  hs_pointer_link #(.WIDTH(13)) released_link (
    .src_clk(clk), .src_rst_n(rst_n), .src_pointer(published),
    .dst_clk(rx_clk), .dst_rst_n(rx_rst_n), .dst_pointer(released_rx)
  );

  // scrub walk
  typedef enum logic [1:0] {
    SCRUB_WAIT  = 2'd0,
    SCRUB_READ  = 2'd1,
    SCRUB_CHECK = 2'd2,
    SCRUB_WRITE = 2'd3
  } scrub_state_t;

  typedef struct packed {
    scrub_state_t state;
    logic [11:0]  address;
  } scrub_t;

  scrub_t scrub, scrub_next;

  hs_tmr_reg #(.WIDTH($bits(scrub_t))) scrub_copies (
    .clk, .rst_n, .en(1'b1), .d(scrub_next), .q(scrub)
  );

  // Port B takes the reader first, then the scrub. The scrub goes only in
  // cycles the transmit side has marked quiet a cycle ahead, so its choice
  // never waits on the reader's decode. All port inputs are registered.
  logic        port_read, port_write;
  logic [11:0] port_address;
  logic        scrub_read, scrub_write, scrub_port;
  logic [63:0] scrub_data;
  logic [7:0]  scrub_check;
  logic        scrub_result, result_corrected, result_uncorrectable;
  logic        scrub_checked, scrub_found;
  logic        scrub_live;

  assign scrub_read  = (scrub.state == SCRUB_READ) && read_quiet;
  assign scrub_write = (scrub.state == SCRUB_WRITE) && read_quiet && scrub_live;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_read    <= 1'b0;
      scrub_port   <= 1'b0;
      port_write   <= 1'b0;
      port_address <= '0;
    end else begin
      port_read    <= read_enable;
      scrub_port   <= scrub_read;
      port_write   <= scrub_write;
      port_address <= read_quiet ? scrub.address : read_address;
    end


  // Word in use: between the published read pointer and the write pointer
  // as it stood when the word was read. The published pointer is frozen
  // from the read on, and an older write pointer only leaves out words that
  // the scrub must not touch, so the test runs over three registered steps
  // while the read is on its way.
  logic [12:0] published_binary, committed_at_read;
  logic [11:0] offset;
  logic [12:0] span;

  assign scrub_hold = scrub.state == SCRUB_CHECK || scrub.state == SCRUB_WRITE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      published_binary  <= '0;
      committed_at_read <= '0;
      offset            <= '0;
      span              <= '0;
      scrub_live        <= 1'b0;
    end else begin
      published_binary <= published;
      if (scrub.state == SCRUB_READ) committed_at_read <= committed_sys;
      offset     <= scrub.address - published_binary[11:0];
      span       <= committed_at_read - published_binary;
      scrub_live <= {1'b0, offset} < span;
    end

  // The timer only paces the walk, so it has one copy. An upset moves one
  // visit a little.
  logic [10:0] timer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) timer <= '0;
    else        timer <= timer + 1'b1;

  assign scrub_tick = timer == '1;

  always_comb begin
    scrub_next       = scrub;
    case (scrub.state)
      SCRUB_WAIT:
        if (scrub_tick) scrub_next.state = SCRUB_READ;
      SCRUB_READ:
        if (scrub_read) scrub_next.state = SCRUB_CHECK;
      SCRUB_CHECK:
        if (scrub_result) scrub_next.state = scrub_found ? SCRUB_WRITE : SCRUB_WAIT;
      SCRUB_WRITE:
        if (scrub_write || !scrub_live) scrub_next.state = SCRUB_WAIT;
      default: scrub_next.state = SCRUB_WAIT;
    endcase
    if (scrub.state != SCRUB_WAIT && scrub_next.state == SCRUB_WAIT)
      scrub_next.address = scrub.address + 1'b1;
  end

  // read pipeline: RAM, output register, syndrome, then the correction
  logic [71:0] raw, raw_held;
  logic [63:0] raw_data;
  logic [7:0]  raw_check, syndrome;
  logic [2:0]  reader_stage, scrub_stage;

  always_ff @(posedge clk) begin
    if (port_write) memory[port_address] <= {scrub_check, scrub_data};
    raw      <= memory[port_address];
    raw_held <= raw;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reader_stage <= '0;
      scrub_stage  <= '0;
    end else begin
      reader_stage <= {reader_stage[1:0], port_read};
      scrub_stage  <= {scrub_stage[1:0], scrub_port};
    end

  always_ff @(posedge clk) begin
    raw_data  <= raw_held[63:0];
    raw_check <= raw_held[71:64];
    syndrome  <= secded72_syndrome(raw_held);
  end

  secded72_result_t decoded;
  assign decoded = secded72_correct(raw_data, syndrome);

  assign read_data            = decoded.data;
  assign result_corrected     = decoded.corrected;
  assign result_uncorrectable = decoded.uncorrectable;

  // The scrub decides on its result a cycle later, from registers, so the
  // correction flags feed no state register directly.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scrub_data    <= '0;
      scrub_check   <= '0;
      scrub_checked <= 1'b0;
      scrub_found   <= 1'b0;
    end else begin
      scrub_checked <= scrub_stage[2];
      scrub_found   <= scrub_stage[2] && result_corrected;
      // The check bits of a corrected word are the stored ones, or with a
      // check bit in error (a syndrome of weight one) the stored ones with
      // that bit flipped, so the scrub needs no encoder of its own.
      if (scrub_stage[2]) begin
        scrub_data  <= decoded.data;
        scrub_check <= raw_check ^ (($countones(syndrome) == 1) ? syndrome : 8'h00);
      end
    end

  assign read_valid          = reader_stage[2];
  assign read_corrected      = reader_stage[2] && result_corrected;
  assign read_uncorrectable  = reader_stage[2] && result_uncorrectable;
  assign scrub_result        = scrub_checked;
  assign scrub_corrected     = scrub_stage[2] && result_corrected && scrub_live;
  assign scrub_uncorrectable = scrub_stage[2] && result_uncorrectable && scrub_live;

endmodule
