// Triplicated two-flop synchronizer for level signals
module hs_sync #(
  parameter int WIDTH = 1,
  parameter bit CONFIG_START = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] q0, q1, q2;

  hs_sync_copy #(.WIDTH(WIDTH), .CONFIG_START(CONFIG_START)) copy0 (.clk, .rst_n, .d, .q(q0));
  hs_sync_copy #(.WIDTH(WIDTH), .CONFIG_START(CONFIG_START)) copy1 (.clk, .rst_n, .d, .q(q1));
  hs_sync_copy #(.WIDTH(WIDTH), .CONFIG_START(CONFIG_START)) copy2 (.clk, .rst_n, .d, .q(q2));

  hs_vote #(.WIDTH(WIDTH)) vote (.a(q0), .b(q1), .c(q2), .y(q));

endmodule
