// Toeplitz hash of a flow key for the aging walk, four key bits a cycle
//
// It gives the hash of hs_toeplitz in 28 cycles instead of 15, with a
// 35-bit window of the hash key in place of the whole key shifted a byte at
// a time. Each step takes the next four key bits, ip_a first, ANDs each with
// its 32-bit window, adds them into the hash and moves the window on by four.
module hs_aging_walk_hash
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

  localparam logic [4:0] STEPS = 5'd26;

  // steps still to go, 0 when idle
  logic [4:0] count, count_next;

  always_comb begin
    count_next = count;
    if (start)              count_next = STEPS;
    else if (count != '0)   count_next = count - 1'b1;
  end

  hs_tmr_reg #(.WIDTH(5)) counter (
    .clk, .rst_n, .en(1'b1), .d(count_next), .q(count)
  );

  // Step t takes key bits 103-4t down to 100-4t. The window holds hash key
  // bits 135-4t down to 101-4t, so key bit 103-4t-j meets window bits
  // 3-j to 34-j, and four new hash key bits come in below as it moves on.
  logic [34:0] window;
  logic [3:0]  message, fill;
  logic [103:0] key_bits;

  assign key_bits = key;

  // with count steps to go, step 26 - count is taken
  always_comb begin
    message = key_bits[4*(count - 5'd1) +: 4];
    fill    = (count >= 5'd2) ? hash_key[4*(count - 5'd2) + 1 +: 4] : 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window <= '0;
      hash   <= '0;
      done   <= 1'b0;
    end else begin
      done <= count == 5'd1;
      if (start) begin
        window <= hash_key[135:101];
        hash   <= '0;
      end else if (count != '0) begin
        window <= {window[30:0], fill};
        for (int m = 0; m < 32; m++) begin
          logic bit_value;
          bit_value = hash[m];
          for (int j = 0; j < 4; j++) bit_value ^= message[3-j] & window[3 - j + m];
          hash[m] <= bit_value;
        end
      end
    end

endmodule
