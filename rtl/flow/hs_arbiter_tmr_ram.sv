// Triplicated distributed RAM with a voted asynchronous read
//
// Control fields that one port writes and one port reads are kept in three
// RAM copies instead of three flip-flop arrays, which takes the per-entry
// write enables and the wide read multiplexers out of the fabric. An upset
// copy is outvoted on every read and rewritten with the entry's next write.
module hs_arbiter_tmr_ram #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // keep stops the three copies from being merged as one memory
  (* ram_style = "distributed", keep *) logic [WIDTH-1:0] copy0 [DEPTH];
  (* ram_style = "distributed", keep *) logic [WIDTH-1:0] copy1 [DEPTH];
  (* ram_style = "distributed", keep *) logic [WIDTH-1:0] copy2 [DEPTH];

  always_ff @(posedge clk)
    if (write) begin
      copy0[write_address] <= write_data;
      copy1[write_address] <= write_data;
      copy2[write_address] <= write_data;
    end

  hs_vote #(.WIDTH(WIDTH)) vote (
    .a(copy0[read_address]), .b(copy1[read_address]), .c(copy2[read_address]), .y(read_data)
  );

endmodule
