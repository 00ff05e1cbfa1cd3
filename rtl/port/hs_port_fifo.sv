// Dual-clock FIFO of 64-bit words for the port's crossings. Pointers and
// storage work as in hs_async_fifo (triplicated Gray pointers, SECDED words).
// The read side registers the data and its syndrome, and the corrected word
// and its flags come combinationally from that stage, so the reader's own
// register closes the decode. A word leaves two stages after it is fetched,
// or three with the output register.
module hs_port_fifo
  import hs_ecc_pkg::*;
  import hs_port_pkg::*;
#(
  parameter int DEPTH_LOG2 = 4,
  parameter int ROOM       = 1,
  parameter bit BLOCK_RAM  = 1'b0,     // storage in block RAM rather than distributed RAM
  parameter bit OUTPUT_REGISTER = 1'b0 // a register after the block RAM, for a read clock too fast for
                                       // the RAM's clock-to-output and the syndrome in one cycle
) (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wvalid,
  output logic        wready,
  output logic        wroom,           // registered: ROOM words free, two cycles old
  input  logic [63:0] wdata,

  input  logic        rclk,
  input  logic        rrst_n,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,           // corrected from a register, not registered
  output logic [71:0] rword,           // the same word as stored, check bits on top
  output logic        rcorrected,      // flags of the word on rdata
  output logic        runcorrectable
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR   = DEPTH_LOG2 + 1;

  // either side's reset empties the FIFO
  logic both_rst_n, wside_rst_n, rside_rst_n;

  assign both_rst_n = wrst_n & rrst_n;

  hs_reset_sync write_reset (.clk(wclk), .rst_in_n(both_rst_n), .rst_n(wside_rst_n));
  hs_reset_sync read_reset  (.clk(rclk), .rst_in_n(both_rst_n), .rst_n(rside_rst_n));

  function automatic logic [PTR-1:0] to_binary(logic [PTR-1:0] gray);
    logic [PTR-1:0] binary;
    for (int i = 0; i < PTR; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  function automatic logic [PTR-1:0] to_gray(logic [PTR-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Each pointer is kept in Gray code, triplicated, and decoded for the
  // address and the next value.
  // write side
  logic [PTR-1:0] wgray, wgray_next, rgray_seen, wbinary;
  logic           push, full;

  // Full is registered against the write pointer as it will be. A read
  // pointer a cycle old only shows the FIFO fuller.
  logic full_next;

  assign wgray_next = to_gray(wbinary + 1'b1);
  assign full_next  = ((push ? wgray_next : wgray) ^ rgray_seen) == {2'b11, {(PTR-2){1'b0}}};
  assign wready     = wside_rst_n && !full;
  assign push       = wvalid && wready;

  hs_tmr_reg #(.WIDTH(1)) full_copies (
    .clk(wclk), .rst_n(wside_rst_n), .en(1'b1), .d(full_next), .q(full)
  );

  hs_tmr_reg #(.WIDTH(PTR)) write_pointer (
    .clk(wclk), .rst_n(wside_rst_n), .en(push), .d(wgray_next), .q(wgray)
  );

  assign wbinary = to_binary(wgray);

  // Free words, from pointers two cycles old. A read pointer that is older
  // only shows less room. The writer must leave two cycles after its last
  // push before it trusts wroom.
  logic [PTR-1:0] used;
  logic           room_next;

  assign room_next = (DEPTH - int'(used)) >= ROOM;

  always_ff @(posedge wclk or negedge wside_rst_n)
    if (!wside_rst_n) begin
      used  <= '0;
      wroom <= 1'b0;
    end else begin
      used  <= wbinary - to_binary(rgray_seen);
      wroom <= room_next;
    end

  // read side
  logic [PTR-1:0] rgray, rgray_next, wgray_seen, rbinary;
  logic           empty, fetch;

  hs_sync #(.WIDTH(PTR)) read_pointer_sync (
    .clk(wclk), .rst_n(wside_rst_n), .d(rgray), .q(rgray_seen)
  );

  hs_sync #(.WIDTH(PTR)) write_pointer_sync (
    .clk(rclk), .rst_n(rside_rst_n), .d(wgray), .q(wgray_seen)
  );

  assign rgray_next = to_gray(rbinary + 1'b1);
  assign empty      = rgray == wgray_seen;

  hs_tmr_reg #(.WIDTH(PTR)) read_pointer (
    .clk(rclk), .rst_n(rside_rst_n), .en(fetch), .d(rgray_next), .q(rgray)
  );

  assign rbinary = to_binary(rgray);

  // Pipeline: stored word, the optional output register, then data and
  // syndrome. The correction itself is left to the reader, which registers
  // the word it takes. Each stage loads when the one after it does or when
  // it is empty.
  localparam int STAGES = (BLOCK_RAM && OUTPUT_REGISTER) ? 3 : 2;

  logic [STAGES-1:0] stage_valid, stage_valid_next, load;

  always_comb begin
    load[STAGES-1] = !stage_valid[STAGES-1] || rready;
    for (int i = STAGES - 2; i >= 0; i--) load[i] = !stage_valid[i] || load[i+1];
  end

  assign fetch = rside_rst_n && !empty && load[0];

  always_comb begin
    stage_valid_next = stage_valid;
    if (load[0]) stage_valid_next[0] = fetch;
    for (int i = 1; i < STAGES; i++)
      if (load[i]) stage_valid_next[i] = stage_valid[i-1];
  end

  hs_tmr_reg #(.WIDTH(STAGES)) stage_copies (
    .clk(rclk), .rst_n(rside_rst_n), .en(1'b1), .d(stage_valid_next), .q(stage_valid)
  );

  logic [71:0]      word, staged;
  logic [63:0]      word_data;
  logic [7:0]       word_check, syndrome;
  secded72_result_t decoded;

  // Storage. The read is registered either way, so in block RAM the
  // word register is the RAM's own output latch.
  logic [DEPTH_LOG2-1:0] write_address, read_address;
  logic [71:0]           write_word;

  assign write_address = wbinary[DEPTH_LOG2-1:0];
  assign read_address  = rbinary[DEPTH_LOG2-1:0];
  assign write_word    = {secded72_parity(wdata), wdata};

  if (BLOCK_RAM) begin : block
    (* ram_style = "block" *) logic [71:0] storage [DEPTH];

    always_ff @(posedge wclk)
      if (push) storage[write_address] <= write_word;

    always_ff @(posedge rclk)
      if (fetch) word <= storage[read_address];
  end else begin : distributed
    logic [71:0] storage [DEPTH];

    always_ff @(posedge wclk)
      if (push) storage[write_address] <= write_word;

    always_ff @(posedge rclk)
      if (fetch) word <= storage[read_address];
  end

  if (STAGES == 3) begin : output_register
    always_ff @(posedge rclk)
      if (load[1]) staged <= word;
  end else begin : no_output_register
    assign staged = word;
  end

  always_ff @(posedge rclk)
    if (load[STAGES-1]) begin
      word_data  <= staged[63:0];
      word_check <= staged[71:64];
      syndrome   <= secded72_syndrome(staged);
    end

  assign decoded        = secded72_correct(word_data, syndrome);
  assign rdata          = decoded.data;
  assign rword          = {word_check, word_data};
  assign rcorrected     = decoded.corrected;
  assign runcorrectable = decoded.uncorrectable;
  assign rvalid         = stage_valid[STAGES-1] && rside_rst_n;

endmodule
