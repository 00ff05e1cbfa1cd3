// Toeplitz hash of the 13 canonical key bytes, four key bits a cycle, with
// the hash key in its own register. The register turns four bits a cycle
// while it hashes, so the window of the current nibble is always its top 35
// bits, and eight more turns after the last nibble bring it back to its
// place. It takes a new hash key from the configuration copy only in place,
// so the port keeps no second copy of the key. A nibble a cycle halves the
// XOR trees of a byte a cycle, and the writer holds a frame's descriptor
// back until its hash is done.
module hs_port_hash
  import hs_pkg::*;
  import hs_port_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,      // at least 36 cycles apart
  input  packet_tuple_t tuple,     // held from start until done
  input  logic         dir,        // endpoints a and b are the destination and the source
  input  logic         key_load,
  input  logic [135:0] key_value,
  output logic         busy,       // the hash key is out of place
  output logic         done,       // one cycle, hash valid from then on
  output logic [31:0]  hash
);

  // Steps left: 35 after start, one pick per step from 35 to 10, one hash
  // step from 34 to 9 and one turn from 34 to 1.
  logic [5:0]   count, count_next;
  logic [135:0] window;
  logic [3:0]   message;
  logic [103:0] tuple_bits;
  logic [4:0]   nibble, place;

  // The key has the tuple's layout with the endpoints in canonical order,
  // so with dir set nibble n of the key is the tuple nibble of the other
  // endpoint. Counting from bit 0, port_b is nibbles 2 to 5, port_a 6 to 9,
  // ip_b 10 to 17 and ip_a 18 to 25.
  assign tuple_bits = tuple;
  assign nibble     = 5'(count - 6'd10);

  always_comb begin
    place = nibble;
    if (dir) begin
      if (nibble >= 5'd18)      place = nibble - 5'd8;
      else if (nibble >= 5'd10) place = nibble + 5'd8;
      else if (nibble >= 5'd6)  place = nibble - 5'd4;
      else if (nibble >= 5'd2)  place = nibble + 5'd4;
    end
  end
  assign busy     = count != 6'd0;

  always_comb begin
    count_next = count;
    if (start)               count_next = 6'd35;
    else if (count != 6'd0)  count_next = count - 1'b1;
  end

  hs_tmr_reg #(.WIDTH(6)) counter (
    .clk, .rst_n, .en(1'b1), .d(count_next), .q(count)
  );

  // step ranges as tables, so each maps to a few LUTs and no carry chain
  localparam logic [63:0] PICKING = 64'(span8(10, 35));
  localparam logic [63:0] HASHING = 64'(span8(9, 34));

  // nibble count - 10 of the key, ip_a first, for the next cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                 message <= '0;
    else if (PICKING[count])    message <= tuple_bits[4*place +: 4];

  always_ff @(posedge clk)
    if (key_load)                                window <= key_value;
    else if (count != 6'd0 && count != 6'd35)    window <= {window[131:0], window[135:132]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) done <= 1'b0;
    else        done <= (count == 6'd9);

  // The hash is data and has no reset, so its clear at the start maps to
  // the flip-flops' synchronous reset.
  always_ff @(posedge clk)
    if (start) begin
      hash <= '0;
    end else if (HASHING[count]) begin
      for (int m = 0; m < 32; m++) begin
        logic bit_value;
        bit_value = hash[m];
        for (int j = 0; j < 4; j++) bit_value ^= message[3-j] & window[104 - j + m];
        hash[m] <= bit_value;
      end
    end

`ifdef VERILATOR
  // A start while the key is out of place would hash with a turned key.
  // Like the other checks of the port this one runs in the Verilator
  // testbench only, because the four-state netlist holds unknown data.
  always_ff @(posedge clk)
    assert (!(start && busy)) else $error("hash started %0d turns before the key is back in place", count);
`endif

endmodule
