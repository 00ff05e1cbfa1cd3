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
