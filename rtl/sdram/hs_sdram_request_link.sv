// Request side of the channel in clk_flow: the header word twice, and four data words for a write
module hs_sdram_request_link
  import hs_pkg::*;
  import hs_sdram_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         channel_ready,

  input  logic         req_valid,
  output logic         req_ready,
  input  mem_request_t req,

  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [63:0]  fifo_data
);

  logic [2:0]      word;
  logic            last_word;
  logic            push;
  request_header_t header;

  assign header = '{
    epoch: req.epoch,
    write: req.op == MEM_WRITE,
    row:   req.row,
    first: req.first,
    count: req.count,
    tag:   req.tag
  };

  assign last_word  = word == ((req.op == MEM_READ) ? 3'd1 : 3'd5);
  assign fifo_valid = rst_n && channel_ready && req_valid;
  assign push       = fifo_valid && fifo_ready;
  assign req_ready  = rst_n && channel_ready && fifo_ready && last_word;

  // Words 2 to 5 carry the data. The count's low bit picks within a pair of words and its high
  // bit between the pairs, so each select stays one net instead of a voter folded into every bit.
  logic [63:0] low_pair, high_pair;

  always_comb begin
    low_pair  = word[0] ? req.data[127:64] : req.data[63:0];
    high_pair = word[0] ? req.data[255:192] : req.data[191:128];
    fifo_data = (word[2] == word[1]) ? {HEADER_SIGNATURE, header} : word[2] ? high_pair : low_pair;
  end

  // Every word of a request goes out before it is taken, so the simulation
  // stops if a request changes while it waits. A request may leave unsent
  // when the flow domain's reset reaches the requester a few cycles ahead of
  // this link, and the arbiter checks its own requests for that.
`ifdef VERILATOR
  logic            waited;
  request_header_t header_before;
  logic [255:0]    data_before;
  always_ff @(posedge clk) begin
    header_before <= header;
    data_before   <= req.data;
  end
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) waited <= 1'b0;
    else begin
      waited <= req_valid && !req_ready;
      if (waited && req_valid && (header != header_before || (header.write && req.data != data_before)))
        $error("request changed while it was sent: row %0h first %0d tag %0d became row %0h first %0d tag %0d",
               header_before.row, header_before.first, header_before.tag, req.row, req.first, req.tag);
    end
`endif

  hs_tmr_reg #(.WIDTH(3)) word_count (
    .clk, .rst_n, .en(push), .d(last_word ? 3'd0 : word + 3'd1), .q(word)
  );

endmodule
