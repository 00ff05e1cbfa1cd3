// Toeplitz hash of the 13 canonical key bytes, one byte a cycle, as in
// hs_toeplitz, but the hash key stays in its own register. The register turns
// a byte a cycle while it hashes, so the window of the current byte is always
// its top 39 bits, and four more turns after the last byte bring it back to
// its place. It takes a new hash key from the configuration copy only in
// place, so the port keeps no second copy of the key.
module hs_port_hash
  import hs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,      // at least 18 cycles apart
  input  flow_key_t    key,        // held from start until done
  input  logic         key_load,
  input  logic [135:0] key_value,
  output logic         busy,       // the hash key is out of place
  output logic         done,       // one cycle, hash valid from then on
  output logic [31:0]  hash
);

  // Steps left: 18 after start, one pick per step from 18 to 6, one hash
  // step from 17 to 5 and one turn from 17 to 1.
  logic [4:0]   count, count_next;
  logic [135:0] window;
  logic [7:0]   message;
  logic [103:0] key_bits;

  assign key_bits = key;
  assign busy     = count != 5'd0;

  always_comb begin
    count_next = count;
    if (start)               count_next = 5'd18;
    else if (count != 5'd0)  count_next = count - 1'b1;
  end

  hs_tmr_reg #(.WIDTH(5)) counter (
    .clk, .rst_n, .en(1'b1), .d(count_next), .q(count)
  );

  // byte count - 6 of the key, ip_a first, for the next cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                               message <= '0;
    else if (count >= 5'd6 && count <= 5'd18) message <= key_bits[8*(count - 5'd6) +: 8];

  always_ff @(posedge clk)
    if (key_load)                                window <= key_value;
    else if (count != 5'd0 && count != 5'd18)    window <= {window[127:0], window[135:128]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hash <= '0;
      done <= 1'b0;
    end else begin
      done <= (count == 5'd5);
      if (start) begin
        hash <= '0;
      end else if (count >= 5'd5 && count <= 5'd17) begin
        for (int m = 0; m < 32; m++) begin
          logic bit_value;
          bit_value = hash[m];
          for (int j = 0; j < 8; j++) bit_value ^= message[7-j] & window[104 - j + m];
          hash[m] <= bit_value;
        end
      end
    end

endmodule
