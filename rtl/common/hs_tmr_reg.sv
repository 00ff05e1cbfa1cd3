// Triplicated register with a voted output
module hs_tmr_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] q0, q1, q2;

  (* keep *) hs_tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy0 (.clk, .rst_n, .en, .d, .q(q0));
  (* keep *) hs_tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy1 (.clk, .rst_n, .en, .d, .q(q1));
  (* keep *) hs_tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy2 (.clk, .rst_n, .en, .d, .q(q2));

  hs_vote #(.WIDTH(WIDTH)) vote (.a(q0), .b(q1), .c(q2), .y(q));

endmodule
