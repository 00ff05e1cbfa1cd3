// Read beats: check against the expected address, correct, and pack into response words.
// The decode is split over two stages, syndrome first and correction second, to hold clk_sys.
module hs_sdram_read_path
  import hs_ecc_pkg::*;
  import hs_sdram_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flow_quiet,

  input  logic [39:0]       dq_in,
  input  logic              expect_valid,
  input  logic [2:0]        expect_beat,
  input  logic [7:0]        expect_check,
  input  response_trailer_t expect_fields,
  input  logic              expect_drop,

  output logic              fifo_valid,
  input  logic              fifo_ready,
  output logic [63:0]       fifo_data,

  // corrected beat, double error, address error, response word dropped
  output logic [3:0]        events
);

  // syndrome stage
  logic              syndrome_valid;
  logic              syndrome_drop;
  logic [2:0]        syndrome_beat;
  logic [7:0]        syndrome;
  logic [31:0]       syndrome_data;
  response_trailer_t syndrome_fields;

  always_ff @(posedge clk) begin
    syndrome        <= dq_in[39:32] ^ beat_check(dq_in[31:0], 23'(expect_beat)) ^ expect_check;
    syndrome_data   <= dq_in[31:0];
    syndrome_beat   <= expect_beat;
    syndrome_fields <= expect_fields;
    syndrome_drop   <= expect_drop;
  end

  // correction stage
  logic [31:0] flip;
  logic        address_error;
  logic        corrected;
  logic        double_error;
  logic [31:0] data;

  // The error class is looked up by syndrome in constant tables, a few LUT levels instead of
  // an OR over the column compares: 0 corrected, 1 address error, 2 double error.
  function automatic logic [255:0] beat_errors(int kind);
    logic [255:0] classes;
    logic         data_column, address_column;
    for (int v = 0; v < 256; v++) begin
      data_column    = $countones(8'(v)) == 1;
      address_column = 1'b0;
      for (int j = 0; j < 32; j++) data_column |= 8'(v) == COLUMN[j];
      for (int k = 32; k < 55; k++) address_column |= 8'(v) == COLUMN[k];
      case (kind)
        0:       classes[v] = data_column;
        1:       classes[v] = address_column;
        default: classes[v] = v != 0 && !data_column && !address_column;
      endcase
    end
    return classes;
  endfunction

  localparam logic [255:0] BEAT_CORRECTED     = beat_errors(0);
  localparam logic [255:0] BEAT_ADDRESS_ERROR = beat_errors(1);
  localparam logic [255:0] BEAT_DOUBLE_ERROR  = beat_errors(2);

  always_comb begin
    for (int j = 0; j < 32; j++) flip[j] = syndrome == COLUMN[j];
    corrected     = BEAT_CORRECTED[syndrome];
    address_error = BEAT_ADDRESS_ERROR[syndrome];
    double_error  = BEAT_DOUBLE_ERROR[syndrome];
    data          = syndrome_data ^ flip;
  end

  // packing: beats 2k and 2k+1 make word k, the trailer follows word 3
  logic [31:0]       even_beat;
  logic              slot_corrected;
  logic              slot_uncorrectable;
  logic              trailer_due;
  response_trailer_t trailer;
  logic              trailer_drop;
  logic              push;

  always_ff @(posedge clk) begin
    if (syndrome_valid && !syndrome_beat[0]) even_beat <= data;
    if (syndrome_valid && syndrome_beat == 3'd7) begin
      trailer               <= syndrome_fields;
      trailer_drop          <= syndrome_drop;
      trailer.corrected     <= slot_corrected || corrected;
      trailer.uncorrectable <= slot_uncorrectable || double_error || address_error;
    end
    if (syndrome_valid) begin
      slot_corrected     <= (slot_corrected && syndrome_beat != 3'd0) || corrected;
      slot_uncorrectable <= (slot_uncorrectable && syndrome_beat != 3'd0) || double_error || address_error;
    end
  end

  hs_tmr_reg #(.WIDTH(1)) stage_valid (
    .clk, .rst_n, .en(1'b1), .d(expect_valid), .q(syndrome_valid)
  );

  hs_tmr_reg #(.WIDTH(1)) trailer_flag (
    .clk, .rst_n, .en(1'b1), .d(syndrome_valid && syndrome_beat == 3'd7), .q(trailer_due)
  );

  // Words of a read issued before a flow-side reset are dropped, and so is anything still in
  // these stages when the reset comes.
  assign push = (trailer_due && !trailer_drop) || (syndrome_valid && syndrome_beat[0] && !syndrome_drop);

  // The trailer goes out three times, each copy with even parity, so that the flow side can
  // recover its tag from a trailer word with a double error.
  always_ff @(posedge clk)
    if (push) fifo_data <= trailer_due ? 64'({3{^trailer, trailer}}) : {data, even_beat};

  hs_tmr_reg #(.WIDTH(1)) push_flag (
    .clk, .rst_n, .en(1'b1), .d(push && !flow_quiet), .q(fifo_valid)
  );

  assign events = {
    fifo_valid && !fifo_ready,
    syndrome_valid && address_error,
    syndrome_valid && double_error,
    syndrome_valid && corrected
  };

endmodule
