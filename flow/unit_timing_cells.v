// I/O cells of a unit as fabric equivalents for out-of-context place and route

// Both captures are rising-edge registers, so the paths out of them are timed as they would be from
// the IOLOGIC cell. The falling-edge stage of the real cell is left out.
module IDDRX1F (input D, input SCLK, input RST, output Q0, output Q1);
  parameter GSR = "ENABLED";
  TRELLIS_FF #(.GSR("DISABLED")) rise (.CLK(SCLK), .LSR(RST), .DI(D), .Q(Q0));
  TRELLIS_FF #(.GSR("DISABLED")) fall (.CLK(SCLK), .LSR(RST), .DI(D), .Q(Q1));
endmodule

// D1 ends in a register of its own with no load, which keeps it a timed endpoint
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
  parameter GSR = "ENABLED";
  wire second;
  TRELLIS_FF #(.GSR("DISABLED")) first_half (.CLK(SCLK), .LSR(RST), .DI(D0), .Q(Q));
  TRELLIS_FF #(.GSR("DISABLED")) second_half (.CLK(SCLK), .LSR(RST), .DI(D1), .Q(second));
endmodule

module DELAYG (input A, output Z);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  assign Z = A;
endmodule

// Only the input side of a pin is kept. The output and enable registers are I/O registers on the
// device and end at the pad, so nothing after them is timed.
module TRELLIS_IO (inout B, input I, input T, output O);
  parameter DIR = "INPUT";
  assign O = B;
endmodule
