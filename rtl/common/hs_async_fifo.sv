// Dual-clock FIFO with Gray pointers and SECDED-coded storage.
// Each side keeps its pointer in a triplicated register and sees the other
// side's Gray pointer through a triplicated two-flop synchronizer. Words are
// stored as 72-bit code words, one per 64-bit chunk. The read register
// re-reads the next word every cycle, its syndrome is registered with the
// word in the output stage, and the correction is applied on the way out.
// The storage is not scrubbed: a word is only read after it was written on
// the current pass, so an upset in an idle word is overwritten before it
// can be read.
module hs_async_fifo
  import hs_ecc_pkg::*;
#(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,

  input  logic             rclk,
  input  logic             rrst_n,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata,
  output logic             corrected,
  output logic             uncorrectable
);

  localparam int DEPTH  = 1 << DEPTH_LOG2;
  localparam int PTR    = DEPTH_LOG2 + 1;
  localparam int CHUNKS = (WIDTH + 63) / 64;
  localparam int PADDED = CHUNKS * 64;

  // Either side's reset empties the whole FIFO. Each side takes its own
  // reset as it comes, since it is already released on its clock, and the
  // other side's reset through a synchronizer. That synchronizer is kept
  // released while its own side is in reset, so a side whose reset ends
  // after the other's accepts a transfer in its first cycle.
  logic wside_rst_n, rside_rst_n;
  logic read_up, write_up;

  hs_reset_sync write_reset (.clk(wclk), .rst_in_n(rrst_n || !wrst_n), .rst_n(read_up));
  hs_reset_sync read_reset  (.clk(rclk), .rst_in_n(wrst_n || !rrst_n), .rst_n(write_up));

  assign wside_rst_n = wrst_n && read_up;
  assign rside_rst_n = rrst_n && write_up;

  function automatic logic [PTR-1:0] binary_to_gray(logic [PTR-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic full_at(logic [PTR-1:0] write_gray, logic [PTR-1:0] read_gray);
    return (write_gray ^ read_gray) == {2'b11, {(PTR-2){1'b0}}};
  endfunction

  // write side
  logic [PTR-1:0] wbinary, wgray, wbinary_next, wgray_next, rgray_seen;
  logic [PTR-1:0] rgray;
  logic           push;
  logic           full;

  assign wbinary_next = wbinary + 1'b1;
  assign wgray_next   = binary_to_gray(wbinary_next);
  assign wready       = wside_rst_n && !full;
  assign push         = wvalid && wready;

  hs_tmr_reg #(.WIDTH(2 * PTR)) write_pointer (
    .clk(wclk), .rst_n(wside_rst_n), .en(push), .d({wbinary_next, wgray_next}), .q({wbinary, wgray})
  );

  hs_sync #(.WIDTH(PTR)) read_pointer_sync (
    .clk(wclk), .rst_n(wside_rst_n), .d(rgray), .q(rgray_seen)
  );

  // The flag compares the new write pointer with the read pointer seen a
  // cycle earlier. The read pointer only moves on, so a stale one can only
  // hold the flag longer.
  hs_tmr_reg #(.WIDTH(1)) write_full (
    .clk(wclk), .rst_n(wside_rst_n), .en(1'b1),
    .d(push ? full_at(wgray_next, rgray_seen) : full_at(wgray, rgray_seen)), .q(full)
  );

  // storage
  logic [PADDED-1:0]    wpadded;
  logic [CHUNKS*72-1:0] wcode;

  assign wpadded = PADDED'(wdata);

  always_comb
    for (int k = 0; k < CHUNKS; k++)
      wcode[72*k +: 72] = {secded72_check(wpadded[64*k +: 64]), wpadded[64*k +: 64]};

  logic [CHUNKS*72-1:0] storage [DEPTH];

  always_ff @(posedge wclk)
    if (push) storage[wbinary[DEPTH_LOG2-1:0]] <= wcode;

  // read side
  logic [PTR-1:0]        rbinary, rbinary_next, rgray_next, wgray_seen;
  logic                  fetched;
  logic                  holding;
  logic                  advance;
  logic [DEPTH_LOG2-1:0] read_address;
  logic [CHUNKS*72-1:0]  rcode;

  assign rbinary_next = rbinary + 1'b1;
  assign rgray_next   = binary_to_gray(rbinary_next);
  assign advance      = rside_rst_n && fetched && (!holding || rready);
  assign read_address = advance ? rbinary_next[DEPTH_LOG2-1:0] : rbinary[DEPTH_LOG2-1:0];

  hs_tmr_reg #(.WIDTH(2 * PTR)) read_pointer (
    .clk(rclk), .rst_n(rside_rst_n), .en(advance), .d({rbinary_next, rgray_next}), .q({rbinary, rgray})
  );

  hs_sync #(.WIDTH(PTR)) write_pointer_sync (
    .clk(rclk), .rst_n(rside_rst_n), .d(wgray), .q(wgray_seen)
  );

  // The read register is loaded every cycle with the word at the read
  // pointer, so a word waiting behind the output stage is read again after
  // any upset in storage. The word is good when the write pointer seen
  // before the read had already passed it.
  always_ff @(posedge rclk) rcode <= storage[read_address];

  hs_tmr_reg #(.WIDTH(1)) read_fetched (
    .clk(rclk), .rst_n(rside_rst_n), .en(1'b1),
    .d(advance ? rgray_next != wgray_seen : rgray != wgray_seen), .q(fetched)
  );

  // The syndrome is held as two halves, each the sum of at most 16 bits, so
  // that the read register reaches the output stage through two LUT levels.
  function automatic logic [63:0][7:0] second_half();
    logic [63:0][7:0] half;
    for (int c = 0; c < 8; c++) begin
      int count;
      count = 0;
      for (int j = 0; j < 64; j++) begin
        half[j][c] = COLUMN[j][c] && count >= 15;
        if (COLUMN[j][c]) count++;
      end
    end
    return half;
  endfunction

  localparam logic [63:0][7:0] HALF = second_half();

  function automatic logic [15:0] syndrome_halves(logic [71:0] code);
    logic [7:0] first, second;
    first  = '0;
    second = code[71:64];
    for (int j = 0; j < 64; j++)
      for (int c = 0; c < 8; c++)
        if (COLUMN[j][c]) begin
          if (HALF[j][c]) second[c] ^= code[j];
          else first[c] ^= code[j];
        end
    return {second, first};
  endfunction

  // output stage: word and syndrome halves
  logic [PADDED-1:0]    held_data;
  logic [CHUNKS*16-1:0] held_syndrome;

  hs_tmr_reg #(.WIDTH(1)) output_valid (
    .clk(rclk), .rst_n(rside_rst_n), .en(advance || rready), .d(advance), .q(holding)
  );

  always_ff @(posedge rclk)
    if (advance)
      for (int k = 0; k < CHUNKS; k++) begin
        held_data[64*k +: 64]     <= rcode[72*k +: 64];
        held_syndrome[16*k +: 16] <= syndrome_halves(rcode[72*k +: 72]);
      end

  // The error class is looked up by syndrome in a constant table, three LUT
  // levels after the XOR of the halves, instead of an OR over the 64 column
  // compares, which set the read clock's limit.
  function automatic logic [255:0] syndrome_classes(bit double_class);
    logic [255:0] classes;
    logic         single;
    for (int v = 0; v < 256; v++) begin
      single = $countones(8'(v)) == 1;
      for (int j = 0; j < 64; j++) single |= 8'(v) == COLUMN[j];
      classes[v] = v != 0 && (double_class ? !single : single);
    end
    return classes;
  endfunction

  localparam logic [255:0] CORRECTABLE   = syndrome_classes(1'b0);
  localparam logic [255:0] UNCORRECTABLE = syndrome_classes(1'b1);

  // correction
  logic [PADDED-1:0] rpadded;
  logic [CHUNKS-1:0] chunk_corrected, chunk_uncorrectable;

  always_comb
    for (int k = 0; k < CHUNKS; k++) begin
      logic [7:0]  syndrome;
      logic [63:0] flip;
      syndrome = held_syndrome[16*k +: 8] ^ held_syndrome[16*k+8 +: 8];
      for (int j = 0; j < 64; j++) flip[j] = syndrome == COLUMN[j];
      rpadded[64*k +: 64]    = held_data[64*k +: 64] ^ flip;
      chunk_corrected[k]     = CORRECTABLE[syndrome];
      chunk_uncorrectable[k] = UNCORRECTABLE[syndrome];
    end

  assign rvalid        = holding && rside_rst_n;
  assign rdata         = rpadded[WIDTH-1:0];
  assign corrected     = rvalid && rready && |chunk_corrected;
  assign uncorrectable = rvalid && rready && |chunk_uncorrectable;

  // padding bits are zero by construction
  if (PADDED > WIDTH) begin : padding
    logic unused_padding;
    assign unused_padding = ^rpadded[PADDED-1:WIDTH];
  end

endmodule
