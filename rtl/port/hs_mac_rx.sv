// Receive MAC. It strips the preamble and SFD, checks the FCS, the length
// and RX_ER, and passes the frame on four bytes late, so the FCS never
// leaves it. The status of a frame follows its last byte as a one-cycle
// end pulse.
module hs_mac_rx
  import hs_port_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gmii_dv,
  input  logic        gmii_er,
  input  logic [7:0]  gmii_data,

  output logic        frame_start,
  output logic        out_valid,
  output logic        out_first,
  output logic [7:0]  out_data,

  output logic        end_valid,
  output logic        end_good,
  output logic        end_fcs_error,
  output logic        end_runt,
  output logic        end_oversize,
  output logic        end_phy_error,
  output logic [10:0] end_length
);

  typedef enum logic [1:0] {
    DISCARD  = 2'd0,
    IDLE     = 2'd1,
    PREAMBLE = 2'd2,
    DATA     = 2'd3
  } state_t;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE      = 8'hD5;

  // pipeline register on the GMII side
  logic       dv, er;
  logic [7:0] data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dv   <= 1'b0;
      er   <= 1'b0;
      data <= '0;
    end else begin
      dv   <= gmii_dv;
      er   <= gmii_er;
      data <= gmii_data;
    end

  // State, triplicated, and the byte count, which is data and has one copy
  state_t      state, state_next;
  logic [10:0] count, count_next;
  logic [1:0]  state_q;

  hs_tmr_reg #(.WIDTH(2)) state_copies (
    .clk, .rst_n, .en(1'b1), .d(state_next), .q(state_q)
  );

  // The count has no reset, so its clear at the start of a frame maps to
  // the flip-flops' synchronous reset. It is read only in DATA.
  always_ff @(posedge clk)
    if (state == IDLE && dv) count <= '0;
    else                     count <= count_next;

  assign state = state_t'(state_q);

  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      DISCARD:  if (!dv) state_next = IDLE;
      IDLE:
        if (dv) begin
          if (data == SFD_BYTE)           state_next = DATA;
          else if (data == PREAMBLE_BYTE) state_next = PREAMBLE;
          else                            state_next = DISCARD;
        end
      PREAMBLE:
        if (!dv)                        state_next = IDLE;
        else if (data == SFD_BYTE)      state_next = DATA;
        else if (data != PREAMBLE_BYTE) state_next = DISCARD;
      DATA:
        if (!dv) state_next = IDLE;
        else if (count != 11'h7FF) count_next = count + 1'b1;
    endcase
  end

  logic take;
  assign take = (state == DATA) && dv;

  // CRC, VLAN tag and error flags
  logic [31:0] crc;
  logic        vlan, tag_high, phy_error;

  // The CRC has no reset of its own, so its preset outside a frame maps to
  // the flip-flops' synchronous set. The state leaves reset outside a frame.
  always_ff @(posedge clk)
    if (state != DATA) crc <= '1;
    else if (take)     crc <= crc32_byte(crc, data);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      vlan      <= 1'b0;
      tag_high  <= 1'b0;
      phy_error <= 1'b0;
    end else if (state != DATA) begin
      vlan      <= 1'b0;
      tag_high  <= 1'b0;
      phy_error <= 1'b0;
    end else if (take) begin
      if (count == 11'd12) tag_high <= (data == 8'h81);
      if (count == 11'd13) vlan <= tag_high && (data == 8'h00);
      if (er) phy_error <= 1'b1;
    end

  // four-byte delay line
  logic [31:0] delay;

  always_ff @(posedge clk)
    if (take) delay <= {delay[23:0], data};

  // Length ranges as tables, so each maps to a few LUTs and no carry chain.
  // The FCS stays four bytes behind, so bytes 4 to 1521 are passed on.
  localparam logic [2047:0] PASSED_ON       = span11(4, MAX_FRAME - 1);
  localparam logic [2047:0] OVERSIZE_TAGGED = span11(MAX_FRAME + 1, 2047);
  localparam logic [2047:0] OVERSIZE_PLAIN  = span11(MAX_FRAME - 3, 2047);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_start <= 1'b0;
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
      out_data    <= '0;
    end else begin
      frame_start <= take && (count == 11'd0);
      out_valid   <= take && PASSED_ON[count];
      out_first   <= take && (count == 11'd4);
      out_data    <= delay[31:24];
    end

  // end of frame
  logic ending, runt, oversize, legal;

  assign ending   = (state == DATA) && !dv;
  assign runt     = count[10:6] == '0;
  assign oversize = vlan ? OVERSIZE_TAGGED[count] : OVERSIZE_PLAIN[count];
  assign legal    = !runt && !oversize;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      end_valid     <= 1'b0;
      end_good      <= 1'b0;
      end_fcs_error <= 1'b0;
      end_runt      <= 1'b0;
      end_oversize  <= 1'b0;
      end_phy_error <= 1'b0;
      end_length    <= '0;
    end else begin
      // A frame of legal length with RX_ER counts as an FCS error, so every
      // frame lands in exactly one of good, FCS error, runt and oversize.
      end_valid     <= ending;
      end_fcs_error <= ending && legal && (crc != CRC32_RESIDUE || phy_error);
      end_runt      <= ending && runt;
      end_oversize  <= ending && oversize;
      end_phy_error <= ending && phy_error;
      end_good      <= ending && legal && (crc == CRC32_RESIDUE) && !phy_error;
      end_length    <= (count >= 11'd4) ? count - 11'd4 : '0;
    end

endmodule
