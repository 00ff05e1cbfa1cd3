// Triplicated distributed RAM with check bits and voted, decoded reads
//
// Control fields that one port writes are kept in three RAM copies instead
// of three flip-flop arrays, which takes the per-entry write enables and
// the wide read multiplexers out of the fabric. Every copy holds the data
// and its SECDED check bits, and each read port votes the three copies bit
// by bit and decodes the voted word once. An upset in one copy is outvoted,
// the same bit hit in two copies is corrected, and the entry's next write
// rewrites all three.
module hs_arbiter_tmr_ram
  import hs_ecc_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int DEPTH = 32,
  parameter int READS = 1
) (
  input  logic                                 clk,
  input  logic                                 write,
  input  logic [$clog2(DEPTH)-1:0]             write_address,
  input  logic [WIDTH-1:0]                     write_data,
  input  logic [READS-1:0][$clog2(DEPTH)-1:0]  read_address,
  output logic [READS-1:0][WIDTH-1:0]          read_data,
  output logic [READS-1:0]                     read_corrected,
  output logic [READS-1:0]                     read_uncorrectable
);

  // The columns of the low data bits cover only the low check bits, and
  // the check bits above them are zero for every word, so they are not
  // stored and count as zero in the syndrome.
  function automatic int stored_check_bits();
    logic [7:0] covered;
    covered = '0;
    for (int j = 0; j < WIDTH; j++) covered |= COLUMN[j];
    for (int c = 7; c >= 0; c--)
      if (covered[c]) return c + 1;
    return 0;
  endfunction

  localparam int CHECK = stored_check_bits();
  localparam int WORD  = WIDTH + CHECK;

  logic [CHECK-1:0] write_check;
  logic [WORD-1:0]  write_word;
  assign write_check = CHECK'(secded72_check(64'(write_data)));
  assign write_word  = {write_check, write_data};

  // keep stops the three copies from being merged as one memory
  (* ram_style = "distributed", keep *) logic [WORD-1:0] copy0 [DEPTH];
  (* ram_style = "distributed", keep *) logic [WORD-1:0] copy1 [DEPTH];
  (* ram_style = "distributed", keep *) logic [WORD-1:0] copy2 [DEPTH];

  always_ff @(posedge clk)
    if (write) begin
      copy0[write_address] <= write_word;
      copy1[write_address] <= write_word;
      copy2[write_address] <= write_word;
    end

  for (genvar r = 0; r < READS; r++) begin : read_port
    logic [WORD-1:0]  voted;
    logic [7:0]       syndrome;
    logic [WIDTH-1:0] flip;

    hs_vote #(.WIDTH(WORD)) vote (
      .a(copy0[read_address[r]]), .b(copy1[read_address[r]]), .c(copy2[read_address[r]]), .y(voted)
    );

    // Decode over the stored columns alone. A syndrome equals a column
    // exactly when it has the column's weight and all of its bits.
    assign syndrome = 8'(voted[WORD-1:WIDTH]) ^ secded72_check(64'(voted[WIDTH-1:0]));
    always_comb
      for (int j = 0; j < WIDTH; j++)
        flip[j] = (syndrome & COLUMN[j]) == COLUMN[j] && $countones(syndrome) == $countones(COLUMN[j]);

    assign read_data[r]          = voted[WIDTH-1:0] ^ flip;
    assign read_corrected[r]     = (|flip) || ($countones(syndrome) == 1);
    assign read_uncorrectable[r] = (syndrome != 8'h00) && !read_corrected[r];
  end

endmodule
