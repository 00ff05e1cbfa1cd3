// One copy of a two-flop synchronizer
module hs_sync_copy #(
  parameter int WIDTH = 1,
  parameter bit CONFIG_START = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep *) logic [WIDTH-1:0] meta;
  (* keep *) logic [WIDTH-1:0] value;

  // A synchronizer with no reset starts from the device's zero after configuration. Simulation
  // must see that start too, or an unknown in it can settle into state that no reset clears.
  if (CONFIG_START) begin : configuration_start
    initial begin
      meta  = '0;
      value = '0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      meta  <= '0;
      value <= '0;
    end else begin
      meta  <= d;
      value <= meta;
    end

  assign q = value;

endmodule
