Gateway firewall interface
==========================

The gateway has four RGMII ports to gigabit PHYs, two SDRAM channels, a
25 MHz reference clock, and an SPI slave through which the board
supervisor configures and watches it. This document gives what can be
seen at those pins and registers, which is what the testbench checks. The
design behind it is in the Gateway firewall specification.

Pins
----

The PHYs run at 2.5 V on the top side. Each SDRAM channel is kept whole on
a side of its own at 3.3 V, channel A on the left and channel B on the
right. The supervisor pins are on the bottom.

====== ===== ===== ============================================ =========
Side   Bank  VCCIO Signals                                      Pins used
====== ===== ===== ============================================ =========
top    0, 1  2.5 V four RGMII ports, PHY resets, MDC and MDIO   54 of 104
left   6, 7  3.3 V SDRAM channel A, 25 MHz reference            66 of 112
right  2, 3  3.3 V SDRAM channel B                              65 of 112
bottom 4     3.3 V SPI slave, ``reset_n``, ``alarm``            6 of 24
bottom 8     3.3 V configuration flash (sysCONFIG pins)         dedicated
====== ===== ===== ============================================ =========

Every pin is LVCMOS at its bank's voltage. Outputs to the PHYs and the
SDRAM use fast slew, and ``spi_cs_n`` and ``reset_n`` have pull-ups. All
SDRAM outputs and inputs, and the RGMII data pins, use the I/O cell
registers (IDDRX1F and ODDRX1F on RGMII).

RGMII ports
~~~~~~~~~~~

Each RXC enters on a primary clock pin. Receive data of port p is
``rgmii_rxd[4p+3:4p]`` and transmit data ``rgmii_txd[4p+3:4p]``, listed
below from bit 0 up.

==== === ========= ====== =============== === ====== =============== ========= ====
Port RXC Clock pin RX_CTL RXD             TXC TX_CTL TXD             PHY reset Bank
==== === ========= ====== =============== === ====== =============== ========= ====
0    C17 PCLKT0_0  D17    B17 A16 B16 C16 D16 E16    F16 A15 C15 D15 F15       0
1    A17 PCLKT0_1  A14    B14 C14 D14 E14 F14 A13    C13 D13 F13 A11 B11       0
2    A18 PCLKT1_0  F17    C18 D18 F18 A19 B19 C19    D19 E19 F19 A20 C20       1
3    E17 PCLKT1_1  D20    F20 A22 B22 C22 D22 E22    F22 A23 B23 C23 D23       1
==== === ========= ====== =============== === ====== =============== ========= ====

``mdc`` is on C11 and ``mdio`` on D11, both in bank 0 at LVCMOS25.
Receive pins are inputs, transmit pins and ``phy_reset_n`` outputs, and
``mdio`` is bidirectional.

RGMII timing
~~~~~~~~~~~~

Each PHY must be set up as RGMII-ID on receive and plain RGMII on
transmit. On receive the PHY must delay RXC by about 2 ns inside itself
(its receive delay on), so that every RXC edge sits in the middle of its
data at the FPGA pins. RXC
goes from its PCLKT pin over the primary clock network to the IDDRX1F
cells of its port. Every RXD and RX_CTL pin passes through a DELAYG in
its own I/O logic on the way to the IDDRX1F (``hs_rgmii_rx``), set to
``SCLK_CENTERED``, the mode for a clock centred at the pins and carried
on the primary clock network. We also give ``DEL_VALUE`` as the mode's
39 taps, because the synthesis front end fills in the cell library's
default of 0 and nextpnr-ecp5 takes a given value over the mode.

On transmit the PHY must add no delay to TXC. The gateway drives TXD
and TX_CTL from ODDRX1F cells on clk_sys and TXC from an ODDRX1F cell on
clk_sys90, which PLL A places one VCO period (2 ns, 90 degrees) after
clk_sys (``hs_rgmii_tx``, ``hs_clocks``). TXC therefore rises 2 ns after
the low nibble starts and falls 2 ns after the high nibble starts.

nextpnr-ecp5 gives no figure for these paths. It models global clock
routing as zero delay, the I/O logic with fixed placeholder delays and
the input delay line not at all, and it reads no input or output delay
constraints. A one-port probe at grade 8 shows this, and it also shows
each DELAYG packed into the I/O logic site of its pin, between the pad
and the IDDRX1F, with ``DELAY.DEL_VALUE`` 39 in the configuration. The
IDDRX1F setup and hold below are the Project Trellis timing database's
figures for grade 8. Every other figure is assumed, from the RGMII 2.0
specification's windows and typical FPGA and board figures, and must be
replaced by the chosen PHY's data sheet, the LFE5U-85F grade 8 data
sheet and the board's trace report. The half period is 4.0 ns.

============================================================================= ================
Item                                                                          Figure
============================================================================= ================
PHY receive output, data valid around each delayed RXC edge (assumed)         1.2 ns each side
PHY transmit input, setup and hold around TXC (assumed)                       1.0 ns, 1.0 ns
Board, clock against data of one port, either direction (assumed)             ±0.1 ns
FPGA IDDRX1F setup and hold at the cell (Project Trellis, grade 8)            0.31 ns, 0.20 ns
FPGA RXC insertion delay D, pin to IDDRX1F, less the data pad delay (assumed) 1.0 to 3.0 ns
FPGA input delay step over process, voltage and temperature (assumed)         20 to 30 ps
FPGA input delay T, 39 of the assumed steps                                   0.78 to 1.17 ns
FPGA skew of clk_sys90 against clk_sys at the pins (assumed)                  ±0.3 ns
FPGA skew between ODDRX1F outputs of one bank (assumed)                       ±0.2 ns
FPGA duty-cycle error of a DDR output half period (assumed)                   ±0.2 ns
============================================================================= ================

On receive, data is valid at the FPGA pins at least 1.1 ns before and
after each RXC edge (1.2 ns less 0.1 ns of board skew). The clock reaches
the IDDRX1F cells later than the pin by D and the data later by T, so
the sampling point sits R = D − T after the middle of the window. Setup
gains R and hold loses it. Setup closes for every R above −0.79 ns and
hold for every R below 0.90 ns, so the delay has to match D to within a
window 1.69 ns wide. With the figures above R lies between −0.17 ns and
2.22 ns. Setup therefore closes with at least 0.62 ns to spare, and hold
closes only for D up to 1.68 ns (0.78 ns of delay plus 0.90 ns). For
example, D = 1.5 ns leaves at least 0.18 ns of hold margin, but at the
top of the assumed range (D = 3.0 ns) hold is short by 1.32 ns. Receive
hold is therefore not shown to close. The delay mode is meant to track
the primary clock network, so R should sit near zero, but that cannot be
shown until D and the delay step are read from the data sheet. Its
pin-level setup and hold for a centred receive interface on the primary
clock would replace the D, step and T rows at once.

On transmit, a data transition leaves at a clk_sys edge and the TXC edge
that samples it leaves 2.0 ns later. Clock skew, output skew and board
skew (0.3 + 0.2 + 0.1 ns) can bring the TXC edge 0.6 ns closer to either
data edge, and duty-cycle error takes another 0.2 ns from the end of the
half period.

============================ ===========================================
Path                         Margin
============================ ===========================================
Receive setup at the IDDRX1F 1.1 + R − 0.31, at least 0.62 ns
Receive hold at the IDDRX1F  1.1 − R − 0.20, negative for R above 0.90 ns
Transmit setup at the PHY    2.0 − 0.6 − 1.0 = 0.4 ns
Transmit hold at the PHY     4.0 − 2.0 − 0.6 − 0.2 − 1.0 = 0.2 ns
============================ ===========================================

A PHY that added its own 2 ns to TXC would sample at the next data
transition, so its transmit delay must be off. The PHY models of the
testbench follow the same arrangement (RXC a quarter period after the
data, TXC sampled as driven). The ECP5 cell models have no delays, and
the DELAYG model passes its input straight through, so simulation cannot
show either margin.

SDRAM channels
~~~~~~~~~~~~~~

Balls are listed from the lowest bit up. DQ[15:0] go to the first 16-bit
part, DQ[31:16] to the second, and DQ[39:32] to the 8-bit part that holds
the check bits. DQM[1:0], DQM[3:2] and DQM[4] mask those parts.

============ ============================ ==== ============================ ====
Signal       Channel A                    Bank Channel B                    Bank
============ ============================ ==== ============================ ====
DQ[7:0]      K3 K2 J1 K1 L1 L2 L3 J4      7    K30 K31 J32 K32 L32 L31 L30  2
                                               J29
DQ[15:8]     K4 H6 H5 J7 J6 K6 K7 K5      7    K29 H27 H28 J26 J27 K27 K26  2
                                               K28
DQ[23:16]    V4 V6 V7 P2 P3 R3 T3 N1      6    V29 V27 V26 P31 P30 R30 T30  3
                                               N32
DQ[31:24]    P1 U2 U3 R1 T2 W3 Y3 T1      6    P32 U31 U30 R32 T31 W30 Y30  3
                                               T32
DQ[39:32]    W1 Y7 Y6 Y5 W5 Y4 W4 AB7     6    W32 Y26 Y27 Y28 W28 Y29 W29  3
                                               AB26
DQM[4:0]     L4 N3 U1 V1 AC6              7, 6 L29 N30 U32 V32 AC27         2, 3
A[5:0]       N4 L7 L6 N6 N7 P6            7    N29 L26 L27 N27 N26 P27      2
A[11:6]      P7 P5 P4 R7 T7 R6            7, 6 P26 P28 P29 R26 T26 R27      2, 3
BA[1:0]      T6 U6                        6    T27 U27                      3
CLK          U7                           6    U26                          3
CKE          R4                           6    R29                          3
CS_N         T5                           6    T28                          3
RAS_N        T4                           6    T29                          3
CAS_N        U5                           6    U28                          3
WE_N         U4                           6    U29                          3
============ ============================ ==== ============================ ====

The top-level names are ``sdram_a_dq`` and so on for channel A and
``sdram_b_dq`` and so on for channel B. DQ is bidirectional and every
other SDRAM pin is an output. Where a row lists two banks, DQM[1:0] and
A[6] are in the first and the rest in the second.

Clock and supervisor
~~~~~~~~~~~~~~~~~~~~

======== ==== ==== ========= ======== ====================================
Signal   Ball Bank Direction Standard Use
======== ==== ==== ========= ======== ====================================
clk_ref  AD1  6    in        LVCMOS33 25 MHz reference, LLC PLL input
spi_sck  AM28 4    in        LVCMOS33 SPI clock, up to 10 MHz
spi_mosi AM29 4    in        LVCMOS33 SPI data in
spi_miso AK28 4    out       LVCMOS33 SPI data out, low while CS_N is high
spi_cs_n AL28 4    in        LVCMOS33 SPI select, pull-up
reset_n  AJ32 4    in        LVCMOS33 board reset, pull-up
alarm    AK32 4    out       LVCMOS33 high while STATUS bit 1 is set
======== ==== ==== ========= ======== ====================================

Ethernet ports
--------------

Frames
~~~~~~

A port accepts frames of 64 to 1518 bytes including the FCS, and up to
1522 bytes with one 802.1Q tag. A preamble of 1 to 7 bytes before the SFD
is accepted, and false carrier between frames is ignored and counted
nowhere. It transmits with a 7-byte preamble and
SFD, pads to 60 bytes before the FCS, and keeps a gap of at least 12 bytes.
Frames are forwarded with their MAC addresses, VLAN tag and TTL unchanged,
except for the NAT rewrite and the ARP replies below. The gateway is not an
IP router and answers nothing but ARP requests for the NAT addresses.

A frame received on port p leaves on ``EGRESS_MAP[2p+1:2p]`` (port 1 for
port 0, port 0 for port 1, port 3 for port 2 and port 2 for port 3 by
default). Frames from one ingress port leave in the order they arrived.
Two ingress ports mapped to one egress share it frame by frame in round
robin, and frames are never mixed. A frame dropped with ``AGE`` while it
waits for the egress does not use its port's turn, so under overload each
ingress port keeps its share.

============================ ===============================================
Verdict                      Frame sent
============================ ===============================================
forward, no NAT              unchanged
forward, ``REWRITE_SRC``     source address and port (or ICMP echo identifier)
                             replaced by the NAT address and port, IPv4 and
                             L4 checksums updated incrementally
forward, ``REWRITE_DST``     destination address and port (or identifier)
                             replaced by the inside host's, checksums updated,
                             destination MAC replaced by ``INSIDE_MAC`` of the
                             pair of the port it arrived on
drop                         nothing
============================ ===============================================

A UDP checksum of zero stays zero. An ICMP echo checksum is updated for the
identifier.

ARP
~~~

ARP frames (EtherType 0x0806) go to the other port of the pair without a
flow lookup, in order with the other frames of their ingress port. An ARP
request that arrives on the outside port of a pair and asks for the pair's
NAT address is not forwarded. The port answers it on the same port with an
ARP reply.

================================= =========================================
Reply field                       Value
================================= =========================================
destination MAC                   source MAC of the request
source MAC, sender hardware       ``PORT_MAC[p]``
sender protocol address           the NAT address the request matched
target hardware, target protocol  the request's sender fields
VLAN tag                          as in the request
================================= =========================================

A reply has the length of its request, at least 64 bytes on the wire.

Frames of any other EtherType are dropped and counted.

Drops at the port
~~~~~~~~~~~~~~~~~

Apart from ``RX_FRAMES`` and the two ARP counters, every received frame is
counted exactly once, in the counter given below. A frame dropped at the
port never takes a place in the release order, so it delays nothing.

=============================================== ================================
Frame                                           Counted in
=============================================== ================================
shorter than 64 bytes                           ``RX_RUNTS``
longer than 1518 (1522 tagged) bytes, at any    ``RX_OVERSIZE``
length, even beyond the receive ring
FCS error or RX_ER at a legal length            ``RX_FCS_ERRORS``
IPv4 or L4 header invalid or truncated (a TCP   ``RX_MALFORMED``
data offset below 5 or a wrong IPv4 header
checksum among them)
fragment, other protocol or other ICMP type     outcome ``UNSUPPORTED`` (12)
neither IPv4 nor ARP                            ``RX_NON_IPV4``
ports disabled or table not ready               outcome ``NOT_READY``
128 frames outstanding                          ``RX_REORDER_FULL``
refused by the descriptor queue                 outcome ``RESET``
no room in the receive ring, receive overrun    ``RX_RING_FULL``
every other frame (IPv4 and ARP)                its outcome when it is released
=============================================== ================================

A runt is counted in ``RX_RUNTS`` only, whatever its FCS. While the ports
are disabled or the table is not ready, every frame of legal length with
a good FCS counts as ``NOT_READY``, before the parser's own drops.

The descriptor queue refuses a descriptor while the flow domain is in
reset, and also when its engine has no free context (150 first packets
of one row back to back, for example) or takes descriptors more slowly
than they arrive (one flow on four ports at line rate). Every such drop
counts as ``RESET``.

A frame counted in ``RX_RUNTS``, ``RX_OVERSIZE`` or ``RX_FCS_ERRORS`` is
not counted in ``RX_FRAMES``. Every other frame is, so when traffic has
stopped, ``RX_FRAMES`` equals the sum of the port's outcome counters plus
``RX_MALFORMED``, ``RX_NON_IPV4``, ``RX_REORDER_FULL`` and
``RX_RING_FULL``.

Latency
~~~~~~~

Every forwarded frame leaves within 40 us, from the first bit of its SFD
at the ingress pins to the first bit of its preamble at the egress pins.
The age of a frame is checked when the egress MAC takes its first byte, at
the start of the preamble. A frame older than 1,232 units of 32 ns
(39.42 us) at that point is dropped with outcome ``AGE``, and so is a frame
that grows too old while its first byte waits at the crossbar. Neither
reaches the wire.

PHY management
~~~~~~~~~~~~~~

``phy_reset_n[p]`` is low while ``reset_n`` is low, for 10 ms after it
rises, and while PHY_CONTROL bit p is set. The fallback image holds it low.
MDC runs at 2.5 MHz (clk_bus divided by 20) and MDIO carries clause 22
frames started through MDIO_COMMAND.

SPI protocol
------------

The SPI slave uses mode 0, most significant bit first, with SCK up to
10 MHz. SCK, MOSI and CS_N are sampled in clk_bus. A transfer starts when
CS_N falls and is abandoned when CS_N rises early. A write that is
abandoned before its last data bit changes nothing.

=========== ===================================================================
Command     Bytes on MOSI, then MISO
=========== ===================================================================
0x02 write  command, address high, address low, data 31:24 to 7:0. MISO
            gives the status byte during the last data byte
0x03 read   command, address high, address low, one status byte, then data
            31:24 to 7:0 on MISO
=========== ===================================================================

Status bit 0 is set when the addressed unit is in reset or the address is
not mapped. Bit 1 is set in the status byte of the transfer that follows a
refused write, and only there. Data read with
bit 0 set is zero. The other status bits read 0. Any other command byte is
ignored until CS_N rises, and MISO stays low.

A register read takes its value after the last address bit, before the
status byte, so the 32 data bits come from one instant and are never torn.
A write is issued on its last data bit and is done even when CS_N rises
straight after it.

The slave shifts MISO out on the SCK rising edge that it has just sampled,
between 40 and 80 ns after that edge, and presents the first bit of the
status byte the same way after the last address bit. MISO is therefore
stable at the master's next rising edge for SCK up to 10 MHz. SCK high and
low times must each be at least 45 ns, and CS_N must stay high for at
least 100 ns between transfers.

================================ ==============================================
Example                          Bytes
================================ ==============================================
write EGRESS_MAP = 0xB1          MOSI 02 00 20 00 00 00 B1
read ID                          MOSI 03 00 00 then 5 bytes of anything, MISO
                                 gives 00 (status) then 48 53 46 57
================================ ==============================================

Register map
------------

Addresses are 16-bit word addresses of 32-bit registers. Configuration
registers are held in a SECDED block RAM in the bus domain and in
triplicated, voted copies in each domain that uses them. The board reset
restores every register's default. Only a clk_bus reset keeps their
values, and those of RULE_DATA0 to RULE_DATA7. Unused bits read 0 and are ignored on write.
Addresses not listed are not mapped.

============== ===================== ====== ============================================
Address        Name                  Access Contents
============== ===================== ====== ============================================
0x0000         ID                    R      0x48534657
0x0001         VERSION               R      design version
0x0002         STATUS                R/W1C  see below
0x0003         CONTROL               R/W    see below
0x0010-0x0014  HASH_KEY0..4          R/W    136-bit hash key, bits 135:104 in
                                            HASH_KEY0, bits 7:0 in HASH_KEY4
0x0020         EGRESS_MAP            R/W    bits 2p+1:2p egress port of ingress port p,
                                            default 0xB1 (0 to 1, 1 to 0, 2 to 3,
                                            3 to 2)
0x0021         PAIR_INSIDE           R/W    bit 0 inside port of pair 0 (0 for port 0,
                                            1 for port 1), bit 1 inside port of pair 1
                                            (0 for port 2, 1 for port 3)
0x0022         NAT_ADDR0             R/W    NAT address of pair 0
0x0023         NAT_ADDR1             R/W    NAT address of pair 1
0x0024-0x0025  INSIDE_MAC0           R/W    next-hop MAC for translated replies that
                                            arrive on a port of pair 0, bits 47:32 in
                                            the first
0x0026-0x0027  INSIDE_MAC1           R/W    the same for pair 1
0x0028-0x002F  PORT_MAC0..3          R/W    MAC address answering ARP for the NAT
                                            address, two registers a port, bits 47:32
                                            in the first
0x0030         TICK_CYCLES           R/W    clk_flow cycles a time tick, default
                                            90,000,000
0x0031         TIMEOUT_TCP_SYN       R/W    ticks, default 30
0x0032         TIMEOUT_TCP_EST       R/W    ticks, default 7440
0x0033         TIMEOUT_TCP_FIN       R/W    ticks, default 120
0x0034         TIMEOUT_TCP_CLOSE     R/W    ticks, default 10
0x0035         TIMEOUT_UDP_ONE       R/W    ticks, default 30
0x0036         TIMEOUT_UDP_BOTH      R/W    ticks, default 180
0x0037         TIMEOUT_ICMP          R/W    ticks, default 30
0x0038         WALK_CYCLES           R/W    clk_flow cycles between aging slices,
                                            default 680
0x0039         GUARD_CYCLES          R/W    clk_flow cycles a guard interval, default
                                            90,000, values below 8 act as 8
0x0040+8p      ALPHA[p]              R/W    smoothing factor, Q0.16, at most 65536,
                                            default 0
0x0041+8p      SYN_LIMIT[p]          R/W    Q9.8, default 0x1FFFF (never exceeded)
0x0042+8p      NEW_LIMIT[p]          R/W    Q9.8, default 0x1FFFF
0x0043+8p      ICMP_LIMIT[p]         R/W    Q9.8, default 0x1FFFF
0x0044+8p      HALF_OPEN_BUDGET[p]   R/W    admissions an interval while throttled,
                                            default 0
0x0045+8p      SYN_RATE[p]           R      current rates, Q9.8
0x0046+8p      NEW_RATE[p]           R
0x0047+8p      ICMP_RATE[p]          R
0x0080-0x0087  RULE_DATA0..7         R/W    staging for one rule, bits 31:0 in
                                            RULE_DATA0, RULE_DATA6..7 (word 3)
                                            ignored by RULE_WRITE and 0 after
                                            RULE_READ
0x0088         RULE_WRITE            W      rule index 9:0, writes the staged rule
0x0089         RULE_READ             W      rule index 9:0, loads words 0 to 2 of the
                                            rule as written, unused bits included, into
                                            RULE_DATA0..5 and zero into RULE_DATA6..7
0x0090         MDIO_COMMAND          W      15:0 write data, 20:16 register, 25:21 PHY
                                            address, 26 read, starts a clause 22 frame
0x0091         MDIO_STATUS           R      15:0 data of the last read, 16 busy
0x0092         PHY_CONTROL           R/W    bit p holds PHY p in reset, default 0
0x0100+16p     port counters         R      see below
0x0140+16p+r   port outcomes         R      frames of ingress port p with outcome r
0x0200+16c     channel counters      R      see below
0x0300-0x030F  global counters       R      see below
============== ===================== ====== ============================================

Registers of the flow domain (the guard rates, RULE_WRITE and RULE_READ)
answer with status bit 0 while clk_flow is in reset. Every other register
lives in the bus domain and answers whenever the bus is up.

STATUS and CONTROL
~~~~~~~~~~~~~~~~~~

===== ========================================= ======
Bit   STATUS                                    Access
===== ========================================= ======
0     table ready                               R
1     uncorrectable error seen, drives alarm    W1C
2     fallback image                            R
3     NAT pool rebuild running in a channel     R
7:4   receive clock alive, bit 4+p for port p   R
8     a port's receive side in reset            R
9     flow domain in reset                      R
10    sys domain in reset                       R
11    bus domain in reset (reads 0)             R
12    policy batch overflow seen                W1C
13    reserved, reads 0                         R
14    corrected error seen                      W1C
15    hash key locked                           R
===== ========================================= ======

===== ============================================================= ==========
Bit   CONTROL                                                       Default
===== ============================================================= ==========
0     ports enabled                                                 0
1     clear counters, reads 1 until the clear has finished          0
8     reset the flow domain                                         0
9     reset the sys domain                                          0
10    reset the bus domain, after CS_N rises                        0
15:12 reset the receive side of port p (bit 12+p)                   0
===== ============================================================= ==========

The reset bits hold their domain in reset for 1 us and then clear
themselves. They are for the supervisor's recovery and for tests of each
reset alone. The hash key locks whenever CONTROL bit 0 is set while the
table is ready, also after a sys domain reset with CONTROL bit 0 still
set, and unlocks when the table is initialized again (a sys domain
reset). Registers of a key written only in part when it locks are
dropped, and HASH_KEY writes are refused while it is locked.

Refused writes
~~~~~~~~~~~~~~

A refused write changes nothing and sets status bit 1 of the next
transfer.

=============================================== ==============================
Write                                           Refused when
=============================================== ==============================
HASH_KEY0..4                                    the hash key is locked
NAT_ADDR0, NAT_ADDR1, PAIR_INSIDE               ports are enabled
ALPHA[p]                                        the value exceeds 65536
TICK_CYCLES, WALK_CYCLES, GUARD_CYCLES          the value is 0
MDIO_COMMAND                                    MDIO is busy
RULE_DATA0..7, RULE_WRITE, RULE_READ            a rule write or read is still
                                                waiting for the end of a scan
a read-only register                            always
=============================================== ==============================

Port counters
~~~~~~~~~~~~~

Counters are 32 bits and wrap. They are zero after configuration, keep
their values through every reset, the board reset included, and are
cleared only by CONTROL bit 1, which leaves NAT_PORTS_TAKEN alone. They
live in the bus domain and can be read while the counted unit is in reset.

======= ===================== ===============================================
Offset  Name                  Counts
======= ===================== ===============================================
0       RX_FRAMES             frames received at a legal length with a good
                              FCS
1       RX_FCS_ERRORS         frames of legal length with a bad FCS or
                              with RX_ER
2       RX_RUNTS              frames shorter than 64 bytes
3       RX_OVERSIZE           frames longer than 1518 bytes (1522 tagged)
4       RX_MALFORMED          IPv4 frames with an invalid or truncated IPv4
                              or L4 header
5       RX_NON_IPV4           frames neither IPv4 nor ARP, dropped
6       ARP_FORWARDED         ARP frames released to the other port
7       ARP_ANSWERED          ARP requests for the NAT address answered
8       RX_REORDER_FULL       frames dropped with 128 frames outstanding
9       RX_RING_FULL          frames dropped for lack of ring space or
                              lost to a receive overrun
10      TX_FRAMES             frames sent by this port, ARP replies included
11      RX_CLOCK_LOSSES       times RXC stopped
12-15   (reserved)            read 0
======= ===================== ===============================================

The outcome counter at 0x0140 + 16p + r counts the frames of ingress
port p whose final outcome had reason code r (see "Verdict" in the
specification). Code 0 counts frames whose transmission started, ARP
frames and ARP replies included. A frame dropped at transmit for its age
counts under code 11 (``AGE``) and not under the code of its verdict.
A double error in the receive ring while a frame is sent ends the frame
with TX_ER and a wrong FCS, and one in the first data word keeps the frame
off the wire. Both count under code 6 (``ECC``).
Codes 14 and 15 read 0.

Channel counters
~~~~~~~~~~~~~~~~

======= ===================== ===============================================
Offset  Name                  Counts
======= ===================== ===============================================
0       READS                 slots read, every source, the walk's
                              pair-check reads included
1       WRITES                slots written, every source
2       CORRECTED             beats with a single error corrected
3       UNCORRECTABLE         beats with a double error, address errors
                              not included
4       ADDRESS_ERRORS        beats with an address error
5       LOCK_WAITS            requests that waited for another key's lock
6       CHAINED               packets that joined a chain
7       RECENT_HITS           records taken from the recent records
8       NAT_POOL_EMPTY        translated first packets refused a NAT port
9       TABLE_FULL            inserts that found no empty slot
10      WALK_SLICES           aging slices completed, the rebuild pass's
                              slices under the lock included
11      WALK_EXPIRIES         flows deleted for age (a translated flow once)
12      WALK_GIVE_UPS         slices given up to a packet
13      PAIR_DELETES          halves of broken pairs deleted
14      WALK_PASSES           passes of the walk completed, rebuild included
15      NAT_PORTS_TAKEN       ports taken in the pool now (not cleared)
======= ===================== ===============================================

NAT_PORTS_TAKEN is a level rather than a count of events. It holds the
ports that the channel's pool has handed out or marked and not yet freed,
and it follows a change within about 8.5 us. For a few microseconds after a
clk_flow reset it can read 32,256, the pool's state until it is cleared,
and it then rises again as the rebuild marks the ports of the flows kept.
A pool word with a double error is rewritten as all taken, and its ports
that no flow held are not counted.

Global counters
~~~~~~~~~~~~~~~

======== ===================== ==============================================
Address  Name                  Counts
======== ===================== ==============================================
0x0300   POLICY_REQUESTS       first packets classified by the policy
0x0301   POLICY_SCANS          policy scans, one a pass over the rules,
                               empty and repeated scans included
0x0302   RAM_CORRECTED         single errors corrected in on-chip RAMs
0x0303   RAM_UNCORRECTABLE     double errors in on-chip RAMs
0x0305   SCRUB_PASSES          block RAM scrub passes completed
======== ===================== ==============================================

Addresses 0x0304 and 0x0306 to 0x030F read 0.

RAM_CORRECTED and RAM_UNCORRECTABLE count one event when several RAMs of
one clock domain report in the same cycle. This is a known limitation, so
the counts can be lower than the number of words corrected or lost.

When changes take effect
------------------------

A register write reaches every unit within 1 us of its last data bit. A frame
sees each register either entirely before or entirely after a change, at
the point given below. Once a frame of a port has seen a new value, every
later frame of that port sees it too. A value spread over two or more
registers (a MAC address, the hash key) takes effect when its last
register, the one at the highest address, is written. The earlier ones are
held until then, and reading one of them before that returns the value in
use.

============================================ ================================
Registers                                    Seen by a frame at
============================================ ================================
CONTROL bit 0, HASH_KEY, NAT_ADDR,           the end of its reception
PAIR_INSIDE
EGRESS_MAP, INSIDE_MAC, PORT_MAC             the start of its transmission
TIMEOUT_*, WALK_CYCLES                       the start of each aging slice
TICK_CYCLES                                  the next tick
ALPHA, limits, HALF_OPEN_BUDGET,             the next guard interval
GUARD_CYCLES
a rule (RULE_WRITE)                          the next policy scan
============================================ ================================

The start of a frame's transmission is the point where the port's transmit
side takes it out of its receive ring, before any wait at the crossbar,
which can be tens of microseconds before its preamble. A frame takes
EGRESS_MAP, INSIDE_MAC and PORT_MAC there, once, and uses those values in
every field.

A rule write takes effect between scans. A scan in progress sees the old
rule, and every scan that starts later sees the new one, so every first
packet whose policy request is made more than 2.5 us after the write's
last data bit sees it. RULE_READ loads RULE_DATA0..7 between scans as well, and the data
is there by the next transfer unless the flow domain is reset in between.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one
address, row or resource. "Free" means either order can happen and the
result is that of the order that did happen. The testbench follows the
order in which the flow engine accepted the packets (see "Observation
points").

========================================= ==========================================
Case                                      Outcome
========================================= ==========================================
two packets of one flow on one port       engine order is arrival order, the second
                                          chains and sees the first's update
two packets of one flow on crossing ports free, the later one chains behind the
(both directions at once)                 earlier and sees its update
two first packets of one new flow         the second chains behind the first's lock
                                          and sees the inserted record, or is a first
                                          packet itself when the first was refused,
                                          never two entries
first packets of two flows in one row     served in arrival order, the second waits
                                          for the first's policy answer and insert
a packet behind a chain of another key    joins the queue, later packets of the
                                          chain's flow queue behind it
a packet and the aging walk on one row    a packet during the walk's read goes
                                          first and the walk retries (after 4
                                          give-ups the walk goes first), a packet
                                          during the walk's writes waits at most
                                          1 us, outcome of that order
a packet and the walk on an expiring      free, a packet first refreshes the flow,
flow                                      the walk first deletes it and the packet
                                          is a first packet
two translated first packets whose rows   both complete, neither holds two locks,
cross                                     the order of their alias steps is free
a reply and the alias insert of its flow  the reply always finds the alias, because
                                          the first packet leaves only after its
                                          alias write was accepted
a packet to a NAT address and port while  free, a packet that takes the alias row
the first packet given that port waits    before the alias step is a first packet of
for its alias write                       its own key and the alias overwrites its
                                          entry, otherwise it is a reply through the
                                          alias, never two entries for one key
an alias or undo step and packets of its  the step queues for the row in arrival
key on one row                            order and never chains, a packet behind it
                                          reads what it wrote
a reply and the delete of its flow        free, a reply between the two deletes is
                                          dropped with ``NAT_STALE``
an outbound packet and the delete of its  free, after the primary's delete the packet
flow                                      starts a new flow with a new NAT port
an insert into a full window              ``TABLE_FULL``, nothing stays written, a
                                          translated flow's primary is removed and
                                          its port returned
a NAT port and a new flow                 a port is handed out again only after both
                                          halves of its old flow are deleted
two engines at one flood guard or at the  engine 0 first in the same cycle
policy in one cycle
verdicts of both engines for one port     both taken, release follows ``seq``
two ingress ports to one egress           whole frames in round robin
an ARP reply and forwarded frames at one  whole frames in round robin
egress
a rule write during a scan                old rule for that scan, new rule from the
                                          next
a register change in mid-traffic          entirely before or after, at the point
                                          given above
a counter read during an increment        the value before or after, never torn
a counter clear during increments         events while CONTROL bit 1 reads 1 may or
                                          may not be counted
a transfer to a unit in reset             status bit 0, a write changes nothing
the first transfer after a reset ends     accepted normally
========================================= ==========================================

Resets seen at the pins
~~~~~~~~~~~~~~~~~~~~~~~

==================== ============================================================
Reset                Seen at the ports and registers
==================== ============================================================
rx side of port p    the frame in reception is lost, frames of port p waiting for
                     a verdict leave with outcome ``RESET``, other ports are
                     untouched, and the receive side restarts once the 1 us
                     reset has ended and its outstanding verdicts have drained
                     (tens of us)
RXC of port p stops  after 2 us without a toggle the receive side is held in
                     reset as above, RX_CLOCK_LOSSES rises, and it restarts
                     after 15,650 steady RXC toggles. A shorter stop loses only
                     the frame in reception and is not counted
flow domain          every frame waiting for a verdict gets outcome ``RESET``,
                     flows are kept, translated first packets get ``NAT_EMPTY``
                     while STATUS bit 3 is set, the guard rates read 0 again,
                     and record writes still crossing to the SDRAM channel are
                     lost, so those flows go on from their previous record
sys domain           every frame in the gateway is lost, a frame in
                     transmission is cut short and ends with a wrong FCS, every
                     flow must start again, ports reopen when STATUS bit 0 is
                     set (about 70 ms)
bus domain           the SPI transfer in progress is lost, configuration and
                     counters are kept, traffic is untouched
==================== ============================================================

Frames lost in a sys domain reset are not counted. Events are gathered in
their own domain and can take up to about 8.5 us to reach the counters
when the clk_sys domain is busy, so the events of the last 8.5 us before a
unit's own reset may be missing from the counters. No event is counted
twice.

A RULE_WRITE or RULE_READ that the bus has accepted is carried out exactly
once, whichever domain is reset before it is done. A flow domain reset
holds it until the domain is out of reset (STATUS bit 9 clear), and a
write that the reset cut short is written again in full before the next
policy scan. A bus domain reset leaves it running. Until it is done,
writes to RULE_DATA0..7, RULE_WRITE and RULE_READ are refused, so a
refused write of one of them shows that the last operation is still
outstanding. No reset ever writes or reads a rule by itself.

Observation points
------------------

The reference model needs three things that the pins do not show. The
testbench takes them from the flow engine when it accepts a descriptor:
the order of acceptance, the time tick, and the flood guard interval
number. It takes the NAT port of each new translated flow when the engine
inserts the primary, since the pool hands out ports in insert order.
