// Transmit MAC: preamble and SFD, the frame bytes, padding to 60 bytes, the
// FCS and a gap of 12 bytes. The first byte of a frame is taken when the
// preamble starts, so a source sees exactly when its frame begins, and a
// first byte that is also the last is a frame given up before it started,
// which leaves nothing on the wire. A frame whose last byte carries
// mac_error, or whose source runs dry, is ended with TX_ER.
module hs_mac_tx
  import hs_port_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       mac_valid,
  output logic       mac_ready,
  input  logic [7:0] mac_data,
  input  logic       mac_last,
  input  logic       mac_error,

  output logic       gmii_en,
  output logic       gmii_er,
  output logic [7:0] gmii_data,

  output logic       frame_event,
  output logic       error_event
);

  // one-hot states
  localparam int IDLE     = 0;
  localparam int PREAMBLE = 1;
  localparam int DATA     = 2;
  localparam int PAD      = 3;
  localparam int FCS      = 4;
  localparam int GAP      = 5;
  localparam int STATES   = 6;

  // State, a short phase count for the preamble, FCS and gap, and the
  // flags that the handshake and the end of a frame need, each triplicated
  // on its own. The frame's byte count only sets the padding, so it is
  // data and has one copy.
  logic [STATES-1:0] state, state_next;
  logic [3:0]        phase, phase_next;
  logic [5:0]        count, count_next;     // frame bytes, up to 59
  logic              long_enough, gap_end, failed;
  logic              long_enough_next, gap_end_next, failed_next;

  hs_tmr_reg #(.WIDTH(STATES), .INIT(STATES'(1))) state_copies (
    .clk, .rst_n, .en(1'b1), .d(state_next), .q(state)
  );

  hs_tmr_reg #(.WIDTH(4)) phase_copies (
    .clk, .rst_n, .en(1'b1), .d(phase_next), .q(phase)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) count <= '0;
    else        count <= count_next;

  hs_tmr_reg #(.WIDTH(3)) flag_copies (
    .clk, .rst_n, .en(1'b1), .d({long_enough_next, gap_end_next, failed_next}), .q({long_enough, gap_end, failed})
  );

  // one byte held ahead of the wire
  logic       held_valid, held_last, held_error;
  logic [7:0] held;
  logic       starting, take, begin_frame, frame_end;

  assign starting    = state[IDLE] || gap_end;
  assign mac_ready   = starting || (state[DATA] && held_valid && !held_last);
  assign take        = mac_ready && mac_valid;
  assign begin_frame = starting && mac_valid && !mac_last;
  assign frame_end   = state[DATA] && held_valid && held_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_last  <= 1'b0;
      held_error <= 1'b0;
      held       <= '0;
    end else if (take) begin
      held_valid <= 1'b1;
      held_last  <= mac_last;
      held_error <= mac_error;
      held       <= mac_data;
    end else if (state[DATA]) begin
      held_valid <= 1'b0;
    end

  // transitions
  logic preamble_done, fcs_done, underrun;

  assign preamble_done = state[PREAMBLE] && phase == 4'd7;
  assign fcs_done      = state[FCS] && phase == 4'd3;
  assign underrun      = state[DATA] && !held_valid;

  always_comb begin
    state_next[IDLE]     = (state[IDLE] && !begin_frame) || (gap_end && !begin_frame) || state == '0;
    state_next[PREAMBLE] = begin_frame || (state[PREAMBLE] && !preamble_done);
    state_next[DATA]     = preamble_done || (state[DATA] && held_valid && !held_last);
    state_next[PAD]      = (frame_end && !long_enough) || (state[PAD] && !long_enough);
    state_next[FCS]      = (frame_end && long_enough) || (state[PAD] && long_enough) || (state[FCS] && !fcs_done);
    state_next[GAP]      = underrun || fcs_done || (state[GAP] && !gap_end);
  end

  // The phase restarts on entering the preamble, the FCS and the gap. The
  // byte count stops at 59, which is all the padding needs to know.
  logic entering_phase, counting;

  assign entering_phase = begin_frame || (state_next[FCS] && !state[FCS]) || (state_next[GAP] && !state[GAP]);
  assign counting       = (state[DATA] && held_valid) || state[PAD];

  always_comb begin
    phase_next       = entering_phase ? 4'd0 : phase + 1'b1;
    count_next       = begin_frame ? 6'd0 : (counting && !long_enough) ? count + 1'b1 : count;
    long_enough_next = !begin_frame && (long_enough || (counting && count == 6'd58));
    gap_end_next     = state[GAP] && !gap_end && phase == 4'd10;
    failed_next      = begin_frame ? 1'b0 : frame_end ? held_error : failed;
  end

  // output byte, and the CRC of the frame bytes and padding
  logic [31:0] crc;
  logic [7:0]  data_next;
  logic        en_next, er_next;
  logic        crc_byte, crc_clear;
  logic [7:0]  crc_data;

  assign crc_data  = state[DATA] ? held : 8'h00;
  assign crc_byte  = (state[DATA] && held_valid) || state[PAD];
  assign crc_clear = state[IDLE] || state[GAP];

  // A failed frame sends the FCS uninverted, which can never check, and
  // holds TX_ER with it. A source that runs dry gets one byte of TX_ER.
  always_comb begin
    en_next   = state[PREAMBLE] || state[DATA] || state[PAD] || state[FCS];
    er_next   = underrun || (state[FCS] && failed);
    data_next = 8'h00;
    if (state[PREAMBLE]) data_next = preamble_done ? 8'hD5 : 8'h55;
    if (state[DATA])     data_next = held_valid ? held : 8'h00;
    if (state[FCS])      data_next = crc[8*phase[1:0] +: 8] ^ {8{!failed}};
  end

  // The CRC has no reset of its own, so its preset between frames maps to
  // the flip-flops' synchronous set. The state leaves reset idle.
  always_ff @(posedge clk)
    if (crc_clear)     crc <= '1;
    else if (crc_byte) crc <= crc32_byte(crc, crc_data);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gmii_en     <= 1'b0;
      gmii_er     <= 1'b0;
      gmii_data   <= '0;
      frame_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      gmii_en     <= en_next;
      gmii_er     <= er_next;
      gmii_data   <= data_next;
      frame_event <= fcs_done && !failed;
      error_event <= (fcs_done && failed) || underrun;
    end

endmodule
