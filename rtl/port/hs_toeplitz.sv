// Toeplitz hash of the 13 canonical key bytes, one byte a cycle. The hash
// key is shifted left a byte each cycle, so the window of the current byte
// is always its top 39 bits. Each key byte is picked into a register a cycle
// before it is used, so the first cycle after start only loads byte 0.
module hs_toeplitz
  import hs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  flow_key_t    key,        // held from start until done
  input  logic [135:0] hash_key,
  output logic         done,       // one cycle, hash valid from then on
  output logic [31:0]  hash
);

  logic [3:0]   count, count_next;
  logic [135:0] window;
  logic [7:0]   message;
  logic [103:0] key_bits;

  assign key_bits = key;

  // count of bytes still to go and one for the first pick, 0 when idle
  always_comb begin
    count_next = count;
    if (start)               count_next = 4'd14;
    else if (count != 4'd0)  count_next = count - 1'b1;
  end

  // byte 14 - count of the key, ip_a first, for the next cycle (an
  // indexed pick, so it maps to a mux tree rather than a priority chain)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                              message <= '0;
    else if (count >= 4'd2 && count <= 4'd14) message <= key_bits[8*(count - 4'd2) +: 8];

  hs_tmr_reg #(.WIDTH(4)) counter (
    .clk, .rst_n, .en(1'b1), .d(count_next), .q(count)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window <= '0;
      hash   <= '0;
      done   <= 1'b0;
    end else begin
      done <= (count == 4'd1);
      if (start) begin
        window <= hash_key;
        hash   <= '0;
      end else if (count != 4'd0 && count != 4'd14) begin
        window <= window << 8;
        for (int m = 0; m < 32; m++) begin
          logic bit_value;
          bit_value = hash[m];
          for (int j = 0; j < 8; j++) bit_value ^= message[7-j] & window[104 - j + m];
          hash[m] <= bit_value;
        end
      end
    end

endmodule
