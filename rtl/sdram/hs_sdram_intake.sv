// Request intake in clk_sys. Every request starts with its header word twice, and we take the
// first copy that decodes, so a double error in one copy still leaves the request and its tag.
// The header goes into its bank queue's entry in the store at word 0 and again at word 9, and a
// write's eight beats follow with their beat check bits, computed here from the address the
// request names. A write that lands at the wrong address therefore reads back as an address error.
// Words without the header signature are discarded until the next header, which restores the
// framing after a request whose both header copies were lost.
module hs_sdram_intake
  import hs_ecc_pkg::*;
  import hs_sdram_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              fifo_valid,
  output logic                              fifo_ready,
  input  logic [63:0]                       fifo_data,
  input  logic                              fifo_corrected,
  input  logic                              fifo_uncorrectable,

  input  logic [3:0]                        queue_space,
  input  logic [3:0][QUEUE_DEPTH_LOG2-1:0]  queue_tail,
  output logic                              commit,
  output logic [1:0]                        commit_bank,
  output logic                              commit_write,

  output logic                              store_write,
  output logic [STORE_ADDRESS-1:0]          store_address,
  output logic [STORE_WIDTH-1:0]            store_data,

  output logic [2:0]                        events
);

  typedef enum logic [1:0] {
    TAKE_HEADER,
    TAKE_COPY,
    SECOND_WRITE,
    TAKE_BEATS
  } phase_t;

  // Two word registers, so that fifo_ready comes straight from a flag.
  logic        word_valid, spare_valid;
  logic [63:0] word, spare;
  logic        word_poisoned, spare_poisoned;
  logic        consume;
  logic        load;
  logic        take_spare;

  assign fifo_ready = rst_n && !spare_valid;
  assign load       = fifo_valid && fifo_ready;
  assign take_spare = spare_valid && (!word_valid || consume);

  // The FIFO flags a word only when it is popped, which needs a free spare, so the poison of
  // the word is an OR and the late flag passes one gate fewer.
  always_ff @(posedge clk) begin
    if (!word_valid || consume) begin
      word          <= spare_valid ? spare : fifo_data;
      word_poisoned <= (spare_valid && spare_poisoned) || fifo_uncorrectable;
    end
    // The spare follows the FIFO output while it is free, so its load does not wait for the
    // decision to consume.
    if (!spare_valid) begin
      spare          <= fifo_data;
      spare_poisoned <= fifo_uncorrectable;
    end
  end

  hs_tmr_reg #(.WIDTH(2)) word_flags (
    .clk, .rst_n, .en(1'b1),
    .d({spare_valid || load || (word_valid && !consume), spare_valid ? !take_spare : load && word_valid && !consume}),
    .q({word_valid, spare_valid})
  );

  // state
  phase_t          phase;
  logic            first_good;
  logic [2:0]      beat;
  logic [1:0]      bank;
  logic            headed;
  logic            usable;
  logic            checked, usable_seen;
  request_header_t held, chosen;
  logic            accept_header;
  logic            lose_header;
  logic            discard;
  logic            beat_step;
  logic [7:0]      stamp;
  phase_t          phase_next;
  logic            first_good_next;
  logic [2:0]      beat_next;
  logic [1:0]      bank_next;

  assign headed        = word[63:33] == HEADER_SIGNATURE;
  assign usable        = !word_poisoned && headed;
  assign chosen        = (first_good || phase == SECOND_WRITE) ? held : request_header_t'(word[32:0]);
  assign discard       = word_valid && phase == TAKE_HEADER && !word_poisoned && !headed;
  assign lose_header   = word_valid && phase == TAKE_COPY && !first_good && checked && !usable_seen;
  assign accept_header = word_valid && phase == TAKE_COPY && (first_good || (checked && usable_seen)) &&
                         queue_space[chosen.row[1:0]];
  assign beat_step     = word_valid && phase == TAKE_BEATS;
  assign consume       = (word_valid && phase == TAKE_HEADER) || lose_header || accept_header ||
                         (beat_step && beat[0]);

  always_comb begin
    phase_next      = phase;
    first_good_next = first_good;
    beat_next       = beat;
    bank_next       = bank;
    case (phase)
      TAKE_HEADER:
        if (word_valid && !discard) begin
          phase_next      = TAKE_COPY;
          first_good_next = !word_poisoned;
        end
      TAKE_COPY: begin
        if (lose_header) phase_next = TAKE_HEADER;
        if (accept_header) begin
          phase_next = SECOND_WRITE;
          bank_next  = chosen.row[1:0];
        end
      end
      SECOND_WRITE: begin
        phase_next = held.write ? TAKE_BEATS : TAKE_HEADER;
        beat_next  = 3'd0;
      end
      default:
        if (beat_step) begin
          beat_next = beat + 3'd1;
          if (beat == 3'd7) phase_next = TAKE_HEADER;
        end
    endcase
  end

  hs_tmr_reg #(.WIDTH(8)) state (
    .clk, .rst_n, .en(1'b1), .d({phase_next, first_good_next, beat_next, bank_next}),
    .q({phase, first_good, beat, bank})
  );

  // The signature check of the second copy is registered, and the copy is used a cycle after
  // it arrived. Only a request whose first copy was lost waits for it.
  always_ff @(posedge clk) usable_seen <= usable;

  hs_tmr_reg #(.WIDTH(1)) word_checked (
    .clk, .rst_n, .en(1'b1), .d(word_valid && !consume), .q(checked)
  );

  // The arrival stamp only orders the bank heads, so it is kept once.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                     stamp <= '0;
    else if (phase == SECOND_WRITE) stamp <= stamp + 8'd1;

  // Store writes. The beat code is the block RAM code over the data and the beat address, so
  // one encoder serves the header words and the beats. A beat keeps its check bits where a
  // header word keeps them, in bits 48:41, and its data in bits 31:0.
  logic [31:0] beat_data;
  logic [54:0] message;
  logic [7:0]  check;

  always_ff @(posedge clk)
    if ((word_valid && phase == TAKE_HEADER) || (accept_header && !first_good))
      held <= request_header_t'(word[32:0]);

  assign beat_data = beat[0] ? word[63:32] : word[31:0];
  assign message   = (phase == TAKE_BEATS) ? {beat_address(held.row, held.first, beat), beat_data}
                                           : 55'(queued_header_t'{stamp: stamp, header: chosen});

  // An uncorrectable request word is written with two check bits inverted, so the slot
  // reads back as a double error and its flow is dropped.
  assign check = secded72_check(64'(message)) ^ ((phase == TAKE_BEATS && word_poisoned) ? 8'h03 : 8'h00);

  always_comb begin
    store_write   = accept_header || phase == SECOND_WRITE || beat_step;
    store_data    = {check, message[40:0]};
    store_address = {chosen.row[1:0], queue_tail[chosen.row[1:0]], 4'd0};
    if (phase == SECOND_WRITE) store_address = {bank, queue_tail[bank], 4'(HEADER_COPY_WORD)};
    else if (phase == TAKE_BEATS) store_address = {bank, queue_tail[bank], 4'(beat) + 4'd1};
  end

  // A read is queued after its second header write and a write after its last beat. The commit
  // is registered, and the next header can be accepted two cycles after it at the earliest, by
  // when the scheduler has moved the tail.
  hs_tmr_reg #(.WIDTH(4)) commit_flags (
    .clk, .rst_n, .en(1'b1),
    .d({(phase == SECOND_WRITE && !held.write) || (beat_step && beat == 3'd7), bank, phase == TAKE_BEATS}),
    .q({commit, commit_bank, commit_write})
  );

  // header lost or words discarded, request word uncorrectable, request word corrected
  assign events = {lose_header || discard, load && fifo_uncorrectable, load && fifo_corrected};

endmodule
