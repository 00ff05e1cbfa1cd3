# Port area

Each of the four ports was 7,560 LUT sites and 6,951 flip-flops against a target of 4,500 LUT
sites and 4,000 flip-flops, with 17 block RAMs. The figures below come from
`make synth-units UNITS='ports.0..port' FPGA_JOBS=2 FPGA_BUILD=build/fpga`, where a LUT site is
a LUT4, and a CCU2C or a TRELLIS_DPR16X4 counts as two.

## Result

| Step | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|
| before (fc9b187) | 6,244 | 604 | 54 | 6,951 | 17 | 7,560 |
| FIFO decode, parser fields in place, key through the order bit | 6,116 | 570 | 54 | 5,917 | 17 | 7,364 |
| transmit hand-over, carry-kept sums, range tables | 6,128 | 489 | 54 | 5,574 | 17 | 7,214 |
| hash key in the hash unit, reorder write path, scrub check bits | 6,053 | 497 | 54 | 5,321 | 17 | 7,155 |
| nibble SECDED correction, shared MAC picks, handle from pointer | 5,814 | 495 | 54 | 5,288 | 17 | 6,912 |
| Gray-only FIFO pointers, one scrub timer, four-cycle ring read | 5,761 | 489 | 54 | 5,035 | 17 | 6,847 |
| correction flags from logic instead of a table | 5,755 | 489 | 54 | 5,032 | 17 | 6,841 |
| one adder for each checksum sum, error flags registered before counting | 5,691 | 453 | 54 | 5,036 | 17 | 6,705 |

Neither target is met. The port is now 6,705 LUT sites (2,205 over) and 5,036 flip-flops (1,036
over), with the same 17 block RAMs. The flip-flops fell by 28% and the LUT sites by 11%.

## Cause

Most of the flip-flops were copies of one value kept at several pipeline stages. The parser
registered its fields as they went by and then again as its result, the flow key registered the
tuple a second time in canonical order, both read FIFOs kept four stages of 64 bits, the hash key
sat in the receive clock once as configuration and once as the hash window, and the reorder
buffer held each entry in three 64-bit registers on its way to and from the block RAM. The LUTs
are spread far more evenly. Triplicated control state costs about two LUTs and three flip-flops a
bit, the six SECDED encoders and decoders about 1,000 LUTs, and the transmit rewrite, the
descriptor chunk select and the Toeplitz hash a few hundred each.

## Fix

- The read side of `hs_port_fifo` hands out the word corrected from its syndrome register, and
  the reader's own register closes the decode. Its pointers are kept in Gray code only.
- The parser's capture registers are its result. They are written again only by the next frame's
  header, with the standard gap at least 46 receive cycles after the end, while the writer is done
  43 cycles after the end even when it waits the longest for the hash. TCP fields are zeroed at
  the end of other frames. Checksum sums keep their carry in bit 16 and are
  folded in the two cycles after the end, and the ARP checks are made a byte at a time.
- The flow key is read through the parser's tuple and a registered order bit.
- The hash unit (`hs_port_hash`) turns the hash key in its own register and takes a new key from
  the configuration handshake only when the key is in place, so the receive side keeps one copy.
- The reorder buffer writes a verdict from its input register, which it holds until both halves
  are written, and decodes from the two read halves.
- The ring scrub takes the check bits of a corrected word from the stored ones (flipped by a
  syndrome of weight one), the ring is written from the writer's registered word, and its reader
  gets the corrected word from the syndrome stage, so a read takes four cycles instead of five.
- SECDED correction decodes the syndrome as two one-hot nibbles (113 LUTs against 159).
- The transmit side reads the destination MAC, the ARP address and the sums at hand-over or from
  the configuration, sums its checksums with the carry kept back, folds the rewrite byte a step
  earlier, and uses one byte pick for each MAC address. Range checks of byte offsets and of the
  age limit are tables instead of carry chains.

## Checks

The top-level testbench (`tests/tb/run_cases.sh` on `tests/cases/short.list`, as `make
test-short-ci` runs it, with two jobs) ran before the work and after each step. Every run gave 15
passed, 0 failed, with age_drop failing as listed in `tests/cases/known_misses.list` (one frame
took 40,013 ns before and 40,014 ns after, against 40 us). `make lint` reports no warning before
or after.

Two SAT proofs in yosys (`sat -prove` on a miter of the old and new logic) cover what the testbench
does not reach, because it injects no error into the port's RAMs.

| Proof | Result | Planted fault | Result with fault |
|---|---|---|---|
| new SECDED correction equals the former one, every data word and syndrome | proved | flag forced on for syndrome 0x07 | counterexample found |
| scrub check bits equal the check bits of the corrected word, every word with at most one error | proved | stored check bits used unchanged | counterexample found |

The second proof was run with the table form of the correction flags, which the first proof shows
equal to the final form. Run on the final form it had not finished after 30 minutes and was
stopped.

## Timing

One port alone was placed and routed with nextpnr-ecp5 out of context as in "Port timing out of
context" (static placer, seed 1, clocks a third above their system figures). These are single
runs, and seeds differ by about 10%.

| Netlist | clk_sys (165) | rgmii_rxc (165) | clk_flow (120) |
|---|---|---|---|
| before, from the port timing record, seeds 1 to 3 | 127 to 136 | 139 to 149 | 129 to 146 |
| nibble SECDED correction | 119.7 | 122.3 | 122.6 |
| correction flags from logic | 120.2 | 106.6 | 124.4 |
| one adder for each checksum sum, flags registered | 124.8 | 119.1 | 123.2 |

```
Info: Max frequency for clock  'clk_flow': 123.18 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'rgmii_rxc': 119.13 MHz (FAIL at 165.02 MHz)
ERROR: Max frequency for clock   'clk_sys': 124.84 MHz (FAIL at 165.02 MHz)
Info: Critical path report for clock 'rgmii_rxc' (posedge -> posedge):
   Info: 3.02 ns logic, 5.37 ns routing
    clk-to-q  0.40 writer.committed_copies.copy1.value_TRELLIS_FF_Q_12.Q
Info: Critical path report for clock 'clk_sys' (posedge -> posedge):
   Info: 2.38 ns logic, 5.64 ns routing
    clk-to-q  0.40 transmit.nat_TRELLIS_FF_DI_Q_LUT4_C_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q_2.Q
```

The area work cost timing. Both 125 MHz clocks now sit at or below 125 MHz alone, where they were
127 MHz and more. The first runs showed a correction flag register that synthesis had moved
behind the single-error table, so the flags are built from the nibble decode, and the error
flags into the counters are registered. The checksum sums lost their second adder. The clk_sys
path now runs through the transmit rewrite, whose picks and candidates are folded in one cycle
since the candidate registers went (104 flip-flops). The rgmii_rxc path runs from the committed
pointer, which now also gives the frame handle, through the writer's address select and the
room tests. Putting the candidate registers back and giving the handle its own register again
are the first things to try.

## Not done or not checked

- The targets. The next steps are the verdict FIFO in the unused half of the reorder buffer's
  block RAM (its decoder, its DPR and two 64-bit stages go), and the transmit side.
- The configuration copy keeps a source-side register of 200 bits for its handshake. Sampling
  the voted configuration directly would save it, but the specification lists every crossing as a
  FIFO, a handshake or a synchronizer.
- `make unit` builds none of the port's files. It was run once at the end, and its eight
  testbenches passed (ecc 38,723, tmr 3,553, sync 787, fifo 115,251, cfg 22,116, guard 185,316,
  datapath 809,374 and policy 16,859 checks, none failed). `make unit-sdram`, `make unit-flow`,
  `make reftest` and the timing of other seeds were not run.
- The Gray pointers of the ring move by a whole frame at a commit or a release, so more than one
  bit can change at once through the synchronizers. This was so before these changes.

## Third round

At 66f9e5a each port was 6,467 LUT sites and 5,007 flip-flops with 17 block RAMs, against a target
of 4,500 LUT sites and 3,500 flip-flops. The step figures below come from synthesizing `hs_port`
alone (`synth_ecp5 -nowidelut` with the flow's abc9 script), which gives within 20 sites of
`make synth-units`. The first and last rows are from `make synth-units UNITS='ports.0..port'`.
A DPR16X4 counts as two LUT sites here, as the unit table counted it at 66f9e5a. Counted as six,
as nextpnr packs it, the port was 6,683 LUT sites before and is 5,068 after, because it has no
distributed RAM left.

| Step | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|
| before (66f9e5a, synth-units) | 5,453 | 453 | 54 | 5,007 | 17 | 6,467 |
| before, port alone | 5,426 | 459 | 54 | 5,007 | 17 | 6,452 |
| no disagreement compare on triplicated registers | 5,180 | 459 | 54 | 5,000 | 17 | 6,206 |
| time, byte positions and counts, byte lane, scrub timer as plain data | 5,020 | 454 | 54 | 4,752 | 17 | 6,036 |
| one adder for each transmit sum, stamp counter | 4,991 | 399 | 54 | 4,752 | 17 | 5,897 |
| reorder buffer stores the queue's code word, word buffer kept in place | 4,908 | 399 | 54 | 4,709 | 17 | 5,814 |
| descriptor queue in block RAM | 4,826 | 399 | 18 | 4,637 | 19 | 5,660 |
| hash four key bits a cycle | 4,770 | 398 | 18 | 4,636 | 19 | 5,602 |
| endpoint order and NAT checks a byte at a time | 4,723 | 378 | 18 | 4,643 | 19 | 5,515 |
| MAC byte picks, length tables, short Ethernet position | 4,697 | 363 | 18 | 4,637 | 19 | 5,459 |
| NAT fields read from the taken entry, scrub place and age as data | 4,689 | 363 | 18 | 4,555 | 19 | 5,451 |
| verdict queue in block RAM | 4,665 | 363 | 0 | 4,483 | 21 | 5,391 |
| synchronous clears of the TCP fields, sums, hash, CRCs and positions | 4,443 | 363 | 0 | 4,488 | 21 | 5,169 |
| no canonical key, endpoints picked by chunk and dir | 4,351 | 361 | 0 | 4,480 | 21 | 5,073 |
| scrub and descriptor drop decided from registered flags | 4,367 | 361 | 0 | 4,482 | 21 | 5,089 |
| verdict queue back in distributed RAM, working pointer as one select | 4,350 | 361 | 18 | 4,554 | 19 | 5,108 |
| verdict queue in block RAM with a register after the RAM | 4,352 | 361 | 0 | 4,557 | 21 | 5,074 |
| after (07582f9, synth-units) | 4,358 | 355 | 0 | 4,557 | 21 | 5,068 |

Neither target is met. A port is now 5,068 LUT sites (568 over) and 4,557 flip-flops (1,057
over), 22% and 9% fewer than at 66f9e5a, and it uses four more block RAMs, 21 in all. Over the four
ports that is 5,596 LUT sites and 1,800 flip-flops fewer, for 16 of the 50 spare block RAMs.

### Cause

The LUTs went to many small things rather than a few large ones. About 300 bits of the port are
triplicated, and each bit costs a voter LUT. Eight SECDED encoders and decoders cost about 800
LUTs. The rest was spread over duplicated selects: the canonical key was built from the tuple by a
96-bit multiplexer and then picked apart again by the descriptor's chunk select and the hash,
every clear of a data register (TCP fields, checksum sums, the hash, the CRCs, the byte positions)
was a LUT in front of each flip-flop, the transmit checksum sums had one adder for each step, and
the endpoint order was a 48-bit comparator while the bytes had already passed one by one.

### Fix

- The disagreement compare of every `hs_tmr_reg` is left unconnected, together with the upset
  events it fed (receive event 15, transmit event 15, descriptor queue event 2).
- Data kept in triplicated registers now has one copy: the time and its prescaler, the time's
  synchronizer, the transmit byte position, the receive MAC's and transmit MAC's byte counts, the
  writer's byte lane, the ring scrub timer and the reorder scrub's place in its walk. Counters that
  govern the flow of words (fetch, inflight, buffered), pointers, sequence numbers, states and
  outcome codes keep three copies.
- The reorder buffer stores a verdict as the queue's own 72-bit code word. The sequence number
  sits where the entry keeps its reserved and valid bits, and the reorder buffer clears seq[6:1]
  and sets the valid bit by adding the change and its check bits (the code is linear), so an error
  picked up in the queue stays in the entry, to be corrected when it is read. A scrub write keeps
  the stored check bits, flipping the one in error for a syndrome of weight one. The reorder buffer
  has no encoder and no verdict register left.
- The descriptor queue (32 x 72) sits in two block RAMs instead of 36 distributed RAM cells, so
  the read needs no word multiplexer and the RAM's own output latch replaces a 72-bit register.
  The verdict queue (16 x 72) sits in two block RAMs too. Moved the same way, its syndrome sat
  behind the RAM's 4.1 ns clock-to-output and held clk_sys to 123 MHz alone, below its system
  clock, so `hs_port_fifo` can put a register after the RAM (`OUTPUT_REGISTER`) and the verdict
  queue uses it. The descriptor queue's reader runs on clk_flow, which has the time. Like the
  SDRAM channel's FIFOs these words are not scrubbed in the background, because each is read
  within microseconds of being written and stale words are never read.
- The parser compares the destination address and port with the source a byte at a time as they
  pass, and matches both addresses against both NAT addresses through the byte pick it already had
  for the ARP target. No canonical key is built: chunks 0 and 1 of the descriptor carry endpoints a
  and b in the same bits, so the writer picks each bit between source and destination by chunk and
  dir, and the hash picks its key nibbles from the tuple through a permuted index.
- The hash takes four key bits a cycle, which halves its XOR trees. It is done 27 cycles after the
  key, where the writer waits up to 31 cycles after the parse, so a simulation assertion in the
  writer checks that the wait never runs out, and one in the hash that no start comes while the
  key is turned.
- Registers that only hold data lost their reset, so their clears map to the flip-flops' own
  synchronous reset or set instead of a LUT each: the TCP fields, the checksum sums (now cleared
  the byte before their first word, so the adders take no operand select), the hash, both CRCs, the
  transmit positions and the receive byte count.
- Smaller steps: one adder for each transmit sum with the term picked first, a stamp counter a
  count behind the time so the receive side needs no subtraction, range tables for the MAC's
  length checks, the transmit reads the NAT address and port from the taken reorder entry (no
  scrub read starts until the hand-over, checked by an assertion), and the peer MAC byte is picked
  from its own source instead of a hand-over multiplexer.

Options that were tried and taken back: folding the parser's checksum carries into the ring header
(23 sites more), a running count of L3 bytes for the total length check (no change), synchronous
clears of the parser's header positions (3 sites more).

### Checks

| Check | Before (66f9e5a) | After (07582f9) |
|---|---|---|
| `make test-short-ci JOBS=2` | 15 passed, age_drop listed (40,030 ns) | 15 passed, age_drop listed (40,030 ns) |
| `make lint` | no warning | no warning but the 41 unconnected mismatch pins |
| `make unit` (ten testbenches, none builds a port file) | not run | all passed (at 02bc7fa) |
| `make test-four-state` | fails: unknown outputs from 6.002 us, alarm | fails the same way, identical report |
| `hs_verdict_path_tb` (verdict queue and reorder buffer) | did not exist | 1,356 passed, 0 failed |
| `hs_desc_crossing_tb` (descriptor crossing) | did not exist | 550 passed, 0 failed |

The top-level testbench also ran after most steps, each time with 15 passed and age_drop as
listed, and no simulation assertion fired. The two unit testbenches in `tests/unit/port/` cover
what it does not reach, because it injects no error into the port's RAMs: they flip single and
double bits of the stored words of both queues and of the reorder entries. They were built with
the flags of `mk/unit.mk`, which does not list them yet.

Every new structure was seen to fail once with a planted fault:

| Planted fault | Caught by |
|---|---|
| reorder patch without its check bits | tcp_lifecycle (frame not settled), verdict unit test (512 failures) |
| scrub check bits taken unchanged | verdict unit test (the check bit case) |
| damaged descriptor not dropped | descriptor unit test (100 failures) |
| hash done never raised | tcp_lifecycle, writer assertion |
| endpoint order reversed | nat_both_directions and tcp_lifecycle (descriptor check) |
| NAT address match inverted | nat_both_directions (NAT port handed out while taken) |
| scrub read allowed during the take hold | tcp_lifecycle, nat_both_directions, line_rate_one_flow (reorder assertion) |

### Timing

One port alone, placed and routed with nextpnr-ecp5 as in "Port timing out of context" (static
placer, clocks a third above their system figures). Single runs, final figures in MHz.

| Netlist | Seed | clk_sys (165) | rgmii_rxc (165) | clk_flow (120) |
|---|---|---|---|---|
| 66f9e5a | 1 | 121.4 | 124.8 | 120.6 |
| 66f9e5a | 2 | placer did not converge in 20 minutes, stopped | | |
| 66f9e5a | 3 | 114.5 | 113.2 | 120.8 |
| 9f8c3e2 (halfway) | 1 | 129.6 | 119.7 | 126.0 |
| 9f8c3e2 (halfway) | 2 | 128.3 | 121.9 | 122.5 |
| 12092f9 (verdict queue in block RAM, no register) | 1 | 116.6 | 133.2 | 122.8 |
| 12092f9 (verdict queue in block RAM, no register) | 2 | 124.6 | 125.9 | 120.9 |
| 0ffd20a (verdict queue in block RAM, no register) | 1 | 128.4 | 126.4 | 117.4 |
| 5d16e51 (verdict queue in block RAM, no register) | 1 | 123.6 | 122.6 | 128.0 |
| 5d16e51 (verdict queue in block RAM, no register) | 2 | 123.3 | 114.5 | 128.1 |
| 02bc7fa (verdict queue in distributed RAM) | 1 | 131.1 | 129.7 | 120.6 |
| 02bc7fa (verdict queue in distributed RAM) | 2 | placer did not converge in 8 minutes, stopped | | |
| 02bc7fa (verdict queue in distributed RAM) | 3 | 123.2 | 127.7 | 118.5 |
| 07582f9 (final) | 1 | 135.6 | 118.8 | 127.8 |
| 07582f9 (final) | 3 | 125.3 | 129.1 | 131.4 |

On the two seeds that placed both, the final netlist is ahead of 66f9e5a on clk_sys (135.6 and
125.3 against 121.4 and 114.5) and on clk_flow (127.8 and 131.4 against 120.6 and 120.8), and the
receive clock is where it was (118.8 and 129.1 against 124.8 and 113.2). With the verdict queue in
distributed RAM clk_flow fell to 118.5 once, on the queue's full flag (write pointer, its increment
in Gray code and the compare), logic this round did not change. clk_sys stays below its 165 MHz
goal on every seed, as it was before.

The receive clock's critical path is still the one from the committed pointer through the
writer's working pointer (114.5 MHz on one seed). Its next value is now written as one select
between the start and the step, but the placed path still runs through seven LUTs after the
addition of two, so the select was not the cause. Registering the start value would take it off,
at the cost of a pointer copy that would have to be triplicated.

Two other paths came up once each and were cut with a register: the ring scrub's decision on its
read (clk_sys, from the syndrome register through the correction flags to the scrub state) and the
descriptor drop (clk_flow, from the syndrome register through the uncorrectable flag to the chunk
index).

```
Info: Max frequency for clock   'clk_sys': 142.11 MHz (FAIL at 165.02 MHz)
Info: Max frequency for clock  'clk_flow': 127.78 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'rgmii_rxc': 118.76 MHz (FAIL at 165.02 MHz)
ERROR: Max frequency for clock   'clk_sys': 135.56 MHz (FAIL at 165.02 MHz)
Info: Critical path report for clock 'rgmii_rxc' (posedge -> posedge):
   clk-to-q  0.40 writer.committed_copies.copy0.value_TRELLIS_FF_Q_11.Q
   setup     8.42 writer.control_copies.copy0...TRELLIS_FF_Q.DI
```

### Not done or not checked

- The targets. The largest items left are the SECDED encoders and decoders (about 700 LUTs in
  seven), the voters of the triplicated control state (about 300), the transmit rewrite and the
  descriptor chunk select. The next step worth measuring is the verdict queue's storage in the
  free half of the reorder buffer's block RAM as 18-bit quarters, read through the reorder
  buffer's own decoder, which would remove the queue's 18 distributed RAM cells and its decoder.
  The verdict queue in block RAMs of its own needs a register after the RAM first.
- The configuration copy still keeps its 200-bit source-side register for the handshake.
- `make unit-flow`, `make reftest`, `make mutation` and the full-design synthesis were not run.
  Registers without a reset read unknown in a four-state simulation until their first clear; the
  four-state check reports the same unknown outputs as before, so none of them reaches a pin.
- The mismatch pins of `hs_tmr_reg` and `hs_pointer_link` are left unconnected in the port, so
  `make lint` warns about them until the pins are removed from those modules.
