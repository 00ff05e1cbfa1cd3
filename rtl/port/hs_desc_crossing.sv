// Descriptor crossing into clk_flow. A descriptor goes over as five 64-bit
// chunks through one narrow FIFO, so the crossing needs one SECDED encoder
// and one decoder instead of five of each. Bit 63 of a chunk marks the first
// chunk, so a descriptor the writer had to give up half way is dropped here
// when the next one starts.
module hs_desc_crossing
  import hs_pkg::*;
  import hs_port_pkg::*;
(
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        chunk_valid,
  output logic        chunk_room,     // room for a whole descriptor
  input  logic        chunk_first,
  input  logic [62:0] chunk_data,

  input  logic        rclk,
  input  logic        rrst_n,
  output logic        desc_valid,
  input  logic        desc_ready,
  output descriptor_t desc,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam int CHUNKS = 5;

  logic        out_valid, out_ready, out_corrected, out_bad;
  logic [63:0] out_word;

  // The writer checks for a whole descriptor's room before its first chunk
  // and then pushes the five chunks back to back, so a full queue never
  // stops it half way. The FIFO still refuses a push it has no room for.
  logic        unused_ready;
  logic [71:0] unused_word;

  hs_port_fifo #(.DEPTH_LOG2(5), .ROOM(CHUNKS), .BLOCK_RAM(1'b1)) queue (
    .wclk, .wrst_n, .wvalid(chunk_valid), .wready(unused_ready), .wroom(chunk_room),
    .wdata({chunk_first, chunk_data}),
    .rclk, .rrst_n, .rvalid(out_valid), .rready(out_ready), .rdata(out_word), .rword(unused_word),
    .rcorrected(out_corrected), .runcorrectable(out_bad)
  );

  always_ff @(posedge rclk or negedge rrst_n)
    if (!rrst_n) begin
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected     <= out_valid && out_ready && out_corrected;
      uncorrectable <= out_valid && out_ready && out_bad;
    end

  // reassembly
  desc_chunks_t assembled;
  logic [2:0]   index, index_next;
  logic         damaged, damaged_next;

  // A chunk that cannot be trusted takes its whole descriptor with it. The
  // descriptor is dropped from its complete state a cycle later, so the
  // error flags of the last chunk only reach the damaged register.
  logic complete;

  assign complete  = index == 3'(CHUNKS);
  assign out_ready = !complete;

  always_comb begin
    index_next   = index;
    damaged_next = damaged;
    if (complete) begin
      if (damaged || desc_ready) index_next = '0;
    end else if (out_valid) begin
      if (out_word[63]) begin
        index_next   = 3'd1;
        damaged_next = out_bad;
      end else if (index != 3'd0) begin
        index_next   = index + 1'b1;
        damaged_next = damaged || out_bad;
      end
    end
  end

  hs_tmr_reg #(.WIDTH(4)) index_copies (
    .clk(rclk), .rst_n(rrst_n), .en(1'b1), .d({damaged_next, index_next}), .q({damaged, index})
  );

  always_ff @(posedge rclk)
    if (out_valid && out_ready)
      for (int k = 0; k < CHUNKS; k++)
        if ((out_word[63] && k == 0) || (!out_word[63] && index == 3'(k))) assembled[k] <= out_word[62:0];

  assign desc_valid = complete && !damaged;
  assign desc       = desc_from_chunks(assembled);

  logic unused_bits;
  assign unused_bits = ^unused_word;

endmodule
