// Carry chain of CCU2C cells, two halves a cell
//
// We place the cells ourselves because synthesis puts no logic into the
// LUTs of the carry cells it infers. Each half has a 16-bit table over its
// four inputs {D, C, B, A}. The carry leaves a half as the carry in where
// the table is 1, and otherwise as the table's entry at C = D = 0, which is
// how the ECP5 carry logic takes its generate term. The model below behaves
// the same way and stands in for the cell in simulation and lint.
//
// The carry out of the last cell is left open, so that place and route
// adds no cell to bring it out.
module hs_policy_chain #(
  parameter int HALVES = 2,
  parameter logic [HALVES-1:0][15:0] TABLE = '0
) (
  input  logic                   carry_in,
  input  logic [HALVES-1:0][3:0] inputs,
  output logic [HALVES-1:0]      sum
);

  localparam int CELLS = HALVES / 2;

  // the model's last carry goes nowhere
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CELLS:0] link;
  /* verilator lint_on UNUSEDSIGNAL */

  assign link[0] = carry_in;

  for (genvar c = 0; c < CELLS; c++) begin : pair
`ifdef SYNTHESIS
    if (c == CELLS - 1) begin : last
      CCU2C #(.INIT0(TABLE[2*c]), .INIT1(TABLE[2*c+1]), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(link[c]),
        .A0(inputs[2*c][0]), .B0(inputs[2*c][1]), .C0(inputs[2*c][2]), .D0(inputs[2*c][3]),
        .A1(inputs[2*c+1][0]), .B1(inputs[2*c+1][1]), .C1(inputs[2*c+1][2]), .D1(inputs[2*c+1][3]),
        .S0(sum[2*c]), .S1(sum[2*c+1]), .COUT()
      );
      assign link[c+1] = 1'b0;
    end else begin : inner
      CCU2C #(.INIT0(TABLE[2*c]), .INIT1(TABLE[2*c+1]), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(link[c]),
        .A0(inputs[2*c][0]), .B0(inputs[2*c][1]), .C0(inputs[2*c][2]), .D0(inputs[2*c][3]),
        .A1(inputs[2*c+1][0]), .B1(inputs[2*c+1][1]), .C1(inputs[2*c+1][2]), .D1(inputs[2*c+1][3]),
        .S0(sum[2*c]), .S1(sum[2*c+1]), .COUT(link[c+1])
      );
    end
`else
    logic [1:0] propagate, generate_bit;
    logic       middle;

    for (genvar h = 0; h < 2; h++) begin : half
      assign propagate[h]    = TABLE[2*c+h][inputs[2*c+h]];
      assign generate_bit[h] = TABLE[2*c+h][{2'b00, inputs[2*c+h][1:0]}];
    end

    assign middle     = propagate[0] ? link[c] : generate_bit[0];
    assign link[c+1]  = propagate[1] ? middle : generate_bit[1];
    assign sum[2*c]   = propagate[0] ^ link[c];
    assign sum[2*c+1] = propagate[1] ^ middle;
`endif
  end

endmodule

`ifdef SYNTHESIS
// The interface of the vendor cell, so that elaboration knows its
// parameters. The cell library supplies its contents.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1, COUT
);
endmodule
`endif
