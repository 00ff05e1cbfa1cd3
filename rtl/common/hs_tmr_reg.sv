// Triplicated register with a voted output
module hs_tmr_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic             mismatch
);

  logic [WIDTH-1:0] q0, q1, q2;

  (* keep *) hs_tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy0 (.clk, .rst_n, .en, .d, .q(q0));
  (* keep *) hs_tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy1 (.clk, .rst_n, .en, .d, .q(q1));
  (* keep *) hs_tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) copy2 (.clk, .rst_n, .en, .d, .q(q2));

  hs_vote #(.WIDTH(WIDTH)) vote (.a(q0), .b(q1), .c(q2), .y(q));

  // Only copies 0 and 1 are compared. A full compare of three copies costs
  // about one LUT a bit, this one half that, and it still sees two of every
  // three single upsets for the disagreement count.
  assign mismatch = q0 != q1;

endmodule
