// RGMII PHY model with its own drifting 125 MHz receive clock
`timescale 1ns / 1fs

module hs_tb_rgmii_phy #(
  parameter int INDEX = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);
  import hs_tb_pkg::*;

  // clock offset in ppm, wandering around its base
  real base_ppm = 0.0;
  real wander_ppm = 0.0;
  real wander_limit = 40.0;
  real ppm;
  int unsigned seed;
  bit  running = 1;
  bit  hold = 0;
  int  gap_bytes = 12;
  int  preamble_bytes = 7;
  longint unsigned cycles = 0;

  // frame counters
  int frames_sent = 0;
  int frames_aborted = 0;
  int frames_received = 0;
  longint gap_sum = 0;
  int gaps = 0;

  initial begin
    string option;
    seed = 32'h1234_5677 + 32'(INDEX) * 32'h9e37_79b9;
    option = $sformatf("ppm%0d=%%f", INDEX);
    if (!$value$plusargs(option, base_ppm))
      base_ppm = (INDEX == 0) ? 150.0 : (INDEX == 1) ? -120.0 : (INDEX == 2) ? 190.0 : -180.0;
    ppm = base_ppm;
  end

  // RGMII-ID timing: data changes on the internal clock edges and RXC follows a quarter period
  // later, so every RXC edge sits in the middle of its data eye at the FPGA pins.
  typedef enum {IDLE, PREAMBLE, DATA, GAP} state_t;
  state_t state = IDLE;
  wire_frame_t current;
  int position;
  int gap_count;
  int quiet = 1000;
  logic [7:0] byte_out;
  logic       valid_out;

  // A frame queued with its own gap waits exactly that many idle bytes after the last one.
  function automatic int gap_wanted();
    if (to_dut[INDEX].size() != 0 && to_dut[INDEX][0].gap > 0) return to_dut[INDEX][0].gap;
    return gap_bytes;
  endfunction

  function automatic void next_byte();
    valid_out = 0;
    byte_out = 8'h00;
    case (state)
      IDLE, GAP: begin
        if (state == GAP && gap_count < gap_wanted()) begin
          gap_count++;
        end else if (to_dut[INDEX].size() != 0 && !hold) begin
          current = to_dut[INDEX].pop_front();
          current.gap_before = quiet;
          state = PREAMBLE;
          position = 0;
        end else begin
          state = IDLE;
        end
      end
      default: ;
    endcase
    if (state == PREAMBLE) begin
      valid_out = 1;
      byte_out = (position == preamble_bytes) ? 8'hd5 : 8'h55;
      if (position == preamble_bytes) current.start = $realtime;
      position++;
      if (position == preamble_bytes + 1) begin
        state = DATA;
        position = 0;
      end
    end else if (state == DATA) begin
      valid_out = 1;
      byte_out = current.data[position];
      position++;
      if (position == current.data.size()) begin
        current.finish = $realtime;
        sent[INDEX].push_back(current);
        frames_sent++;
        state = GAP;
        gap_count = 0;
      end
    end
    if (valid_out) quiet = 0;
    else if (quiet < 1000) quiet++;
  endfunction

  initial begin
    real half;
    rxc = 0;
    rx_ctl = 0;
    rxd = 4'h0;
    forever begin
      if (!running) begin
        if (state == PREAMBLE || state == DATA) begin
          current.aborted = 1;
          current.finish = $realtime;
          sent[INDEX].push_back(current);
          frames_aborted++;
          state = GAP;
          gap_count = 0;
        end
        rxc = 0;
        rx_ctl = 0;
        rxd = 4'h0;
        #(8.0);
      end else begin
        if ((cycles & 255) == 0) begin
          wander_ppm += ($urandom(seed) % 2) ? 1.0 : -1.0;
          seed = $urandom(seed);
          if (wander_ppm > wander_limit) wander_ppm = wander_limit;
          if (wander_ppm < -wander_limit) wander_ppm = -wander_limit;
          ppm = base_ppm + wander_ppm;
        end
        half = 4.0 / (1.0 + ppm * 1.0e-6);
        cycles++;
        next_byte();
        rxd = byte_out[3:0];
        rx_ctl = valid_out;
        #(half / 2.0) rxc = 1;
        #(half / 2.0);
        rxd = byte_out[7:4];
        rx_ctl = valid_out;
        #(half / 2.0) rxc = 0;
        #(half / 2.0);
      end
    end
  end

  // transmit side of the port, sampled on both TXC edges
  logic       tx_enable;
  logic [3:0] tx_low;
  logic       in_frame = 0;
  logic       coding = 0;
  bytes_t     collected;
  realtime    frame_start;
  int         idle_cycles = 1000;
  int         gap_before;

  realtime rise_time;

  always @(posedge txc) begin
    rise_time = $realtime;
    tx_enable <= tx_ctl;
    tx_low <= txd;
    if ($isunknown({tx_ctl, txd}) && in_frame)
      fail($sformatf("phy%0d", INDEX), "unknown level on TX_CTL or TXD in a frame");
  end

  always @(negedge txc) begin
    logic error;
    error = tx_enable ^ tx_ctl;
    if (tx_enable) begin
      if (!in_frame) begin
        in_frame = 1;
        coding = 0;
        collected.delete();
        frame_start = rise_time;
        gap_before = idle_cycles;
      end
      collected.push_back({txd, tx_low});
      if (error) coding = 1;
    end else begin
      if (error)
        fail($sformatf("phy%0d", INDEX), "TX_ER without TX_EN (carrier extension or LPI)");
      if (in_frame) begin
        in_frame = 0;
        idle_cycles = 0;
        finish_frame();
      end
      if (idle_cycles < 1000) idle_cycles++;
    end
  end

  function automatic void finish_frame();
    wire_frame_t frame;
    int n;
    string where;
    where = $sformatf("phy%0d receive", INDEX);
    n = collected.size();
    if (gap_before < 12)
      fail(where, $sformatf("gap of %0d bytes before frame", gap_before));
    if (gap_before < 1000) begin
      gap_sum += gap_before;
      gaps++;
    end
    if (n < 8) begin
      fail(where, $sformatf("fragment of %0d bytes", n));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (collected[i] != 8'h55) begin
        fail(where, $sformatf("preamble byte %0d is %02x", i, collected[i]));
        break;
      end
    if (collected[7] != 8'hd5) fail(where, $sformatf("SFD is %02x", collected[7]));
    frame.data = collected[8:$];
    frame.start = frame_start;
    frame.finish = $realtime;
    frame.coding = coding;
    frame.aborted = 0;
    frame.id = 0;
    frame.gap_before = gap_before;
    if (coding) fail(where, "TX_ER in frame");
    if (!fcs_good(frame.data)) fail(where, $sformatf("bad FCS, %0d bytes %s", frame.data.size(), hex(frame.data)));
    n = frame.data.size();
    if (n < 64 || n > 1522 || (n > 1518 && get16(frame.data, 12) != ETHERTYPE_VLAN))
      fail(where, $sformatf("length %0d", n));
    from_dut[INDEX].push_back(frame);
    frames_received++;
  endfunction

endmodule
