// MDIO master for clause 22 frames, MDC at clk / (2 * HALF_PERIOD).
// Each frame is 32 preamble bits, start, opcode, PHY and register
// address, turnaround and 16 data bits. We drive MDIO just after the
// falling edge of MDC and sample it at the rising edge.
module hs_mdio #(
  parameter int HALF_PERIOD = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;

  // frame bit counter and MDC phase
  logic [6:0] bit_index;
  logic [$clog2(HALF_PERIOD)-1:0] phase;
  logic high, last_phase, frame_end;

  assign last_phase = 32'(phase) == HALF_PERIOD - 1;
  assign frame_end  = busy && high && last_phase && 32'(bit_index) == FRAME_BITS - 1;

  hs_tmr_reg #(.WIDTH(1)) frame_busy (
    .clk, .rst_n, .en((start && !busy) || frame_end), .d(!busy), .q(busy)
  );

  hs_tmr_reg #(.WIDTH($bits(phase))) clock_phase (
    .clk, .rst_n, .en(1'b1), .d(!busy || last_phase ? '0 : phase + 1'b1), .q(phase)
  );

  hs_tmr_reg #(.WIDTH(1)) clock_high (
    .clk, .rst_n, .en(!busy || last_phase), .d(busy && !high), .q(high)
  );

  hs_tmr_reg #(.WIDTH(7)) frame_bit (
    .clk, .rst_n, .en(!busy || (high && last_phase)), .d(busy ? bit_index + 1'b1 : 7'd0),
    .q(bit_index)
  );

  // frame contents, bit 63 first; only the fields are stored
  logic [25:0] fields;
  logic [63:0] frame;
  logic        reading;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fields  <= '0;
      reading <= 1'b0;
    end else if (start && !busy) begin
      fields  <= {phy, register_address, read ? 16'h0000 : write_data};
      reading <= read;
    end

  assign frame = {32'hFFFF_FFFF, 2'b01, reading ? 2'b10 : 2'b01, fields[25:16],
                  reading ? 2'b11 : 2'b10, fields[15:0]};

  // The turnaround and data of a read belong to the PHY, bits 46 and on.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else begin
      mdc <= high;
      if (!busy) begin
        mdio_out    <= 1'b1;
        mdio_enable <= 1'b0;
      end else if (!high && 32'(phase) == 1) begin
        mdio_out    <= frame[~6'(bit_index)];
        mdio_enable <= !(reading && bit_index >= 7'd46);
      end
    end

  logic sampled;

  hs_sync #(.WIDTH(1)) mdio_sync (.clk, .rst_n, .d(mdio_in), .q(sampled));

  // The PHY moves MDIO up to 300 ns after a rising edge of MDC. With the
  // MDC register and the synchronizer, the value taken here was on the pin
  // one cycle before the next rising edge.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_data <= '0;
    else if (busy && reading && high && 32'(phase) == 2 && bit_index >= 7'd48)
      read_data <= {read_data[14:0], sampled};

endmodule
