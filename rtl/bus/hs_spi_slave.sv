// SPI slave, mode 0, oversampled in clk_bus. SCK, MOSI and CS_N pass a
// triplicated synchronizer, and MOSI is taken on each rising SCK edge
// seen. MISO moves to the next bit right after that edge, so it has most
// of an SCK period to settle before the master samples it at 10 MHz.
// After the address bytes we read the register to get the status byte
// for both commands, and a write is issued after its last data bit.
module hs_spi_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sck,
  input  logic        spi_mosi,
  input  logic        spi_cs_n,
  output logic        spi_miso,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [7:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // pin synchronizer
  logic sck, mosi, cs_n, sck_before;

  hs_sync #(.WIDTH(3)) pin_sync (
    .clk, .rst_n, .d({spi_sck, spi_mosi, spi_cs_n}), .q({sck, mosi, cs_n})
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sck_before <= 1'b0;
    else        sck_before <= sck;

  logic rise;
  assign rise = !cs_n && sck && !sck_before;

  // bit count of the transfer, held at 64
  logic [6:0] count, count_next;

  always_comb
    if (cs_n)                     count_next = '0;
    else if (rise && !count[6])   count_next = count + 1'b1;
    else                          count_next = count;

  hs_tmr_reg #(.WIDTH(7)) bit_count (
    .clk, .rst_n, .en(1'b1), .d(count_next), .q(count)
  );

  // received bytes
  logic [6:0]  shift_in;
  logic        reading, writing;
  logic [10:0] address;
  logic [31:0] data;
  logic [7:0]  byte_in;
  logic        byte_done;

  assign byte_in   = {shift_in, mosi};
  assign byte_done = rise && count[2:0] == 3'd7 && !count[6];

  // One register takes the data bytes of a write and the answer to the
  // address of either command. The answer comes long before the first
  // data byte, so a write still ends with the bytes it carried.
  logic take_answer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shift_in <= '0;
      address  <= '0;
      data     <= '0;
    end else begin
      if (rise) shift_in <= byte_in[6:0];
      // No register lives above 0x03FF, so the top six address bits are
      // kept as one flag that maps the address out of every range.
      if (byte_done && count[5:3] == 3'd1) address[10:8] <= {|byte_in[7:2], byte_in[1:0]};
      if (byte_done && count[5:3] == 3'd2) address[7:0]  <= byte_in;
      if (take_answer)
        data <= response_data;
      else if (byte_done && writing)
        case (count[5:3])
          3'd3:    data[31:24] <= byte_in;
          3'd4:    data[23:16] <= byte_in;
          3'd5:    data[15:8]  <= byte_in;
          3'd6:    data[7:0]   <= byte_in;
          default: ;
        endcase
    end

  // the command decides what follows, so it is triplicated
  hs_tmr_reg #(.WIDTH(2)) command_byte (
    .clk, .rst_n, .en(byte_done && count[5:3] == 3'd0),
    .d({byte_in == COMMAND_READ, byte_in == COMMAND_WRITE}), .q({reading, writing})
  );

  // register accesses
  logic address_done, write_done;
  assign address_done = byte_done && count[5:3] == 3'd2 &&
                        (reading || writing);
  assign write_done   = byte_done && count[5:3] == 3'd6 && writing;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_valid <= address_done || write_done;
      request_write <= write_done;
    end

  assign request_address = {{5{address[10]}}, address};
  assign request_data    = data;

  logic [7:0]  status;

  assign take_answer = response_valid && !request_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           status <= '0;
    else if (take_answer) status <= response_status;

  // reply byte of the next bit
  logic [7:0] reply;
  always_comb
    case (count_next[5:3])
      3'd3:    reply = reading ? status : 8'h00;
      3'd4:    reply = reading ? data[31:24] : 8'h00;
      3'd5:    reply = reading ? data[23:16] : 8'h00;
      3'd6:    reply = reading ? data[15:8]
                     : writing ? status : 8'h00;
      3'd7:    reply = reading ? data[7:0] : 8'h00;
      default: reply = 8'h00;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        spi_miso <= 1'b0;
    else if (cs_n || count_next[6])    spi_miso <= 1'b0;
    else if (rise)                     spi_miso <= reply[~count_next[2:0]];

endmodule
