// Request store: one block RAM with a write port for the intake and a read port for the scheduler
module hs_sdram_store
  import hs_sdram_pkg::*;
(
  input  logic                     clk,

  input  logic                     write,
  input  logic [STORE_ADDRESS-1:0] write_address,
  input  logic [STORE_WIDTH-1:0]   write_data,

  input  logic                     read,
  input  logic [STORE_ADDRESS-1:0] read_address,
  output logic [STORE_WIDTH-1:0]   read_data
);

  // The scheduler only reads entries that the intake has committed, and the intake only writes
  // the free entry at a tail, so a read never meets a write to its address.
  (* no_rw_check *) logic [STORE_WIDTH-1:0] memory [1 << STORE_ADDRESS];

  always_ff @(posedge clk)
    if (write) memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read) read_data <= memory[read_address];

endmodule
