// Response side of the channel in clk_flow: four data words and a trailer make one response.
// The trailer word holds three copies of the trailer, each with a parity bit, and the response
// takes a copy with good parity that another good copy agrees with. Any two bit errors in the
// word therefore leave the tag, so every read is answered. The choice is made in the cycle
// after the trailer is taken.
module hs_sdram_response_link
  import hs_pkg::*;
  import hs_sdram_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          fifo_valid,
  output logic          fifo_ready,
  input  logic [63:0]   fifo_data,
  input  logic          fifo_corrected,
  input  logic          fifo_uncorrectable,

  output logic          resp_valid,
  input  logic          resp_ready,
  output mem_response_t resp,

  // flips once for every response handed over, returning its slot of FIFO space
  output logic          credit_toggle,
  output logic [1:0]    events
);

  logic [2:0]        word;
  logic              pop;
  logic              trailer;
  logic              choosing;
  logic              deliver;
  logic              poisoned;
  logic [255:0]      data;
  logic [50:0]       copies;
  response_trailer_t fields;

  assign fifo_ready = rst_n && !choosing && (!resp_valid || resp_ready);
  assign pop        = fifo_valid && fifo_ready;
  assign trailer    = word == 3'd4;
  assign deliver    = resp_valid && resp_ready;

  hs_tmr_reg #(.WIDTH(3)) word_count (
    .clk, .rst_n, .en(pop), .d(trailer ? 3'd0 : word + 3'd1), .q(word)
  );

  hs_tmr_reg #(.WIDTH(2)) valid_flags (
    .clk, .rst_n, .en(1'b1),
    .d({pop && trailer, choosing || (resp_valid && !resp_ready)}), .q({choosing, resp_valid})
  );

  hs_tmr_reg #(.WIDTH(1)) credit_flag (
    .clk, .rst_n, .en(deliver), .d(!credit_toggle), .q(credit_toggle)
  );

  // data words, then the trailer copies
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (pop && word == 3'(k)) data[64*k +: 64] <= fifo_data;
    if (pop && trailer) copies <= fifo_data[50:0];
  end

  // The FIFO's error flag comes late in its cycle, so it is registered before it marks the slot.
  // The response is offered two cycles after its last data word at the earliest, by when the
  // flag has been folded in.
  logic popped_data;
  logic popped_first;
  logic popped_uncorrectable;

  always_ff @(posedge clk) begin
    popped_data          <= pop && !trailer;
    popped_first         <= word == 3'd0;
    popped_uncorrectable <= fifo_uncorrectable;
    if (popped_data) poisoned <= (poisoned && !popped_first) || popped_uncorrectable;
  end

  // trailer choice
  logic [2:0]             parity_good;
  logic [2:0][15:0]       copy;
  logic                   agree01, agree02, agree12;
  response_trailer_t      chosen;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      copy[i]        = copies[17*i +: 16];
      parity_good[i] = !(^copies[17*i +: 17]);
    end
    agree01 = copy[0] == copy[1];
    agree02 = copy[0] == copy[2];
    agree12 = copy[1] == copy[2];
    if (parity_good[0] && ((parity_good[1] && agree01) || (parity_good[2] && agree02))) chosen = copy[0];
    else if (parity_good[1] && parity_good[2] && agree12) chosen = copy[1];
    else if (parity_good[0]) chosen = copy[0];
    else if (parity_good[1]) chosen = copy[1];
    else chosen = copy[2];
  end

  always_ff @(posedge clk)
    if (choosing) fields <= chosen;

  assign resp = '{
    epoch:         fields.epoch,
    tag:           fields.tag,
    slot:          fields.slot,
    last:          fields.last,
    corrected:     fields.corrected,
    uncorrectable: fields.uncorrectable || poisoned,
    data:          data
  };

`ifdef VERILATOR
  logic          waited;
  mem_response_t resp_before;
  always_ff @(posedge clk) resp_before <= resp;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) waited <= 1'b0;
    else begin
      waited <= resp_valid && !resp_ready;
      if (waited && (!resp_valid || resp != resp_before))
        $error("response changed while it waited: tag %0d slot %0d", resp_before.tag, resp_before.slot);
    end
`endif

  assign events = {pop && fifo_uncorrectable, pop && fifo_corrected};

  logic unused_trailer;
  assign unused_trailer = ^fifo_data[63:51];

endmodule
