# Whole-design synthesis, packing and place and route

These are the runs that decided how hs_top is synthesized for CI and how far the first whole-design
place and route got. Tools are yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5
0.11.1 (`--85k --package CABGA756 --speed 8`, the committed LPF, no allow-fail or
allow-unconstrained option). The build machine is shared, so wall times are under a load of 11 to
17 on 15 cores.

## Synthesis

### Why it was slow

The old script flattened the design in `read_slang` and handed ABC9 one network of the whole chip
(1,081,623 AND gates at the time of the first report, 777,516 at commit 98ceda2 or the one after
it). It had not finished after 70 minutes. To see where the gates came from we kept the hierarchy
(`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten` up to `map_luts`) and counted the fine gates
and flip-flops of each unit before mapping (commit 51c45b4).

| Unit | Fine gates | of which $_MUX_ | Flip-flops |
|---|---|---|---|
| Flow engine (each of 2) | 118,258 | 55,286 | 25,261 |
| of which the arbiter | 96,189 | 45,943 | 19,590 |
| Register bus | 58,185 | 6,609 | 17,449 |
| Policy | 32,810 | 5,385 | 21,186 |
| Port (each of 4) | 16,777 | 3,818 | 6,696 |
| SDRAM channel (each of 2) | 16,662 | 3,922 | 3,898 |
| Flood guards | 4,683 | 886 | 2,081 |

The largest holders of flip-flops in the same run, three copies counted together:

| Block | Flip-flops |
|---|---|
| Arbiter, plain registers and per-context arrays (each of 2) | 11,037 |
| Arbiter lock table, ctx and tag registers, triplicated (each of 2) | 7,296 |
| Policy lanes, 2,183 each (8) | 17,464 |
| Register bus, flow configuration crossing (held and destination, triplicated) | 4,482 |
| Register bus, system configuration crossing (held and destination, triplicated) | 2,994 |
| Flow datapath (each of 2) | 3,313 |

The two flow arbiters hold 44% of the gates. Their per-context arrays are kept in flip-flops
(`ram_style = "logic"`), 32 entries with up to seven read and five write ports each, and
`memory_map` turns every port into a 32-way multiplexer or a bank of write enables.

ABC9 was then timed on one arbiter alone (209,855 AND gates extracted). Its own script
(`&scorr; &sweep; &dc2; &dch -f -r; &if; &mfs`, then `&verify`) spent 37 s in `&dc2`, 71 s in
`&dch` and 3 s in `&if` (45,443 LUTs), then more than 9 minutes in `&mfs` before we stopped it.
Mapping straight after `&dc2` gave 45,153 LUTs in 42 s, and `&mfs` after that took 34 s (44,969
LUTs). Inside yosys the closing `&verify` on the arbiter ran for more than 7 minutes and was also
stopped. It is an equivalence check of ABC's own result and changes nothing in the netlist.

| ABC9 script on one arbiter | LUTs | Time |
|---|---|---|
| `&st; &if` only | 50,894 | 3 s |
| yosys default up to `&if` | 45,443 | 111 s |
| yosys default with `&mfs` | not reached | over 9 min |
| `&sweep; &dc2; &if` | 45,153 | 42 s |
| `&sweep; &dc2; &if; &mfs` | 44,969 | 76 s |

On a port the same change gave 6,217 LUT4 and 629 CCU2C in 34 s, against 6,254 and 637 in 45 s
with the default script.

### The flow now

`flow/synth_elab.tcl` elaborates hs_top once with the units' hierarchy kept (20 s). Every unit
instance (four ports, two channels, two each of arbiter, datapath, aging walk and NAT pool, the
policy, the flood guards and the register bus) is then synthesized by `flow/synth_unit.tcl` in a
process of its own, four at a time and largest first, with the ABC9 script in `flow/abc9.script`
and without `&verify`. `flow/synth_stitch.tcl` synthesizes the glue logic with the units as black
boxes, reads the units back in, flattens and writes one netlist. slang gives each instance a module
of its own, so identical instances are not shared. Logic that a unit drives but hs_top never uses
is removed only after flattening, so the per-unit counts below are before that cleanup.

`make synth` (commit ad49484, four processes) took 347 s of wall time. The arbiters took 266 s
each and set the time, and the other fifteen units ran beside them. check_tmr found 837
triplicated registers, 15,044 bits, each in three copies.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | DSP | LUT sites | Time (s) |
|---|---|---|---|---|---|---|---|---|
| Flow arbiter 0 | 44,713 | 391 | 210 | 19,576 | 6 | 0 | 45,915 | 266 |
| Flow arbiter 1 | 44,547 | 391 | 210 | 19,576 | 6 | 0 | 45,749 | 266 |
| Aging walk 0 | 5,861 | 111 | 72 | 1,825 | 0 | 0 | 6,227 | 28 |
| Aging walk 1 | 5,857 | 111 | 72 | 1,825 | 0 | 0 | 6,223 | 30 |
| Flow datapath 0 | 1,620 | 121 | 0 | 3,313 | 0 | 0 | 1,862 | 10 |
| Flow datapath 1 | 1,703 | 121 | 0 | 3,313 | 0 | 0 | 1,945 | 10 |
| NAT pool 0 | 1,490 | 43 | 0 | 350 | 2 | 0 | 1,576 | 11 |
| NAT pool 1 | 1,502 | 53 | 0 | 350 | 2 | 0 | 1,608 | 10 |
| Policy | 12,974 | 2,449 | 0 | 20,633 | 64 | 0 | 17,872 | 81 |
| Port 0 | 6,246 | 604 | 54 | 6,951 | 17 | 0 | 7,562 | 49 |
| Port 1 | 6,255 | 610 | 54 | 6,951 | 17 | 0 | 7,583 | 62 |
| Port 2 | 6,207 | 611 | 54 | 6,951 | 17 | 0 | 7,537 | 50 |
| Port 3 | 6,230 | 612 | 54 | 6,951 | 17 | 0 | 7,562 | 64 |
| Register bus | 10,436 | 641 | 0 | 15,208 | 2 | 1 | 11,718 | 75 |
| SDRAM channel 0 | 4,983 | 110 | 18 | 3,895 | 4 | 0 | 5,239 | 26 |
| SDRAM channel 1 | 4,979 | 110 | 18 | 3,895 | 4 | 0 | 5,235 | 27 |
| Flood guards | 1,614 | 538 | 0 | 2,081 | 0 | 8 | 2,690 | 11 |
| hs_top glue | 2,105 | 140 | 0 | 1,586 | 0 | 0 | 2,385 | |
| Total of units | 169,322 | 7,767 | 816 | 125,230 | 158 | 9 | 186,488 | |
| Flattened netlist | 159,779 | 7,767 | 816 | 124,856 | 158 | 9 | 176,945 | |

LUT sites count a CCU2C and a DPR16X4 as two LUT sites each, as the packer does. After flattening,
about 4,600 LUT4 of each arbiter drive nothing that hs_top uses and are removed. Among the
arbiter's outputs, 49 of the 262 bits of `dp_desc`, 20 of the 140 bits of `dp_alias`, 10 of the 16
`events` and one bit of `free_port` are not used outside it.

From a clean export of commit 9278697, `make pnr` took 343 s of wall time: elaboration 11 s, the
units with the arbiters at 247 s, stitching 34 s, check_tmr and packing. It then stopped at the
utilisation check described below.

CI can run `make synth pack`. `make test` does not call them yet.

## Packing the whole design

`nextpnr-ecp5 --pack-only` on the stitched netlist (commit ad49484, 27 s) packs without an error
and exits 0, although the design needs more than twice the device's LUT sites:

```
Info:     Total LUT4s:     180209/83640   215%
Info:         logic LUTs:  159779/83640   191%
Info:         carry LUTs:  15534/83640    18%
Info:           RAM LUTs:   3264/10455    31%
Info:      Total DFFs:     124856/83640   149%
Info: 	              DP16KD:     158/    208    75%
Info: 	          MULT18X18D:       9/    156     5%
Info: 	          TRELLIS_FF:  124568/  83640   148%
Info: 	        TRELLIS_COMB:  184942/  83640   221%
```

`make pack` therefore now runs `flow/check_utilisation.py` on the packing log, which fails when any
resource is used beyond what the device has. Its planted fault in `flow/test_checks.py` is a
design one LUT over the device, and a log without the utilisation table must fail too. With the
RTL as it stands, `make pack` fails on TRELLIS_COMB and TRELLIS_FF.

| Resource | Used | Device | Share | Requirements estimate |
|---|---|---|---|---|
| LUT sites (TRELLIS_COMB) | 184,942 | 83,640 | 221% | 53,700 |
| Flip-flops | 124,568 | 83,640 | 149% | |
| Block RAMs | 158 | 208 | 76% | 158 (architecture) |
| Multipliers | 9 | 156 | 6% | 8 |

Against the requirements' table, the two flow arbiters hold 82,400 LUT sites after cleanup where
the estimate gives 10,000. The policy (17,600 against 5,200), the register bus (11,700 against
4,500), the ports (7,600 each against 4,000) and the SDRAM channels (5,200 each against 2,800) are
also over. Left out entirely, the arbiters would still leave 95,000 LUT sites and 85,800
flip-flops, so no part of the design can be placed by cutting a single unit.

## Area work on every unit

Each unit was then reworked for area alone, with its tests run before and after, and recorded in
its own file (`arbiter_area.md`, `policy_area.md`, `regbus_area.md`, `port_area.md`,
`sdram_area.md`, `walk_area.md`). The voters were also changed to compare only copies 0 and 1 for
the disagreement count (review row 44). `make synth` and `make pack` at commit 0550e1d, on four
processes, took 232 s and 27 s:

| Unit | LUT sites at ad49484 | LUT sites at 0550e1d | FF at ad49484 | FF at 0550e1d | EBR |
|---|---|---|---|---|---|
| Flow arbiter (each of 2) | 45,915 | 31,070 | 19,576 | 15,289 | 6 |
| Aging walk (each of 2) | 6,227 | 3,518 | 1,825 | 879 | 0 |
| NAT pool (each of 2) | 1,576 | 1,030 | 350 | 397 | 2 |
| Flow datapath (each of 2) | 1,862 | 1,915 | 3,313 | 3,313 | 0 |
| Policy | 17,872 | 17,657 | 20,633 | 4,498 | 64 |
| Port (each of 4) | 7,562 | 6,440 | 6,951 | 5,036 | 17 |
| Register bus | 11,718 | 6,111 | 15,208 | 5,991 | 4 |
| SDRAM channel (each of 2) | 5,239 | 3,553 | 3,895 | 2,938 | 4 |
| Flood guards | 2,690 | 2,513 | 2,081 | 2,081 | 0 |
| hs_top glue | 2,385 | 2,253 | 1,586 | 1,622 | 0 |
| Total of units | 186,488 | 136,634 | 125,230 | 79,968 | 160 |

```
Info:     Total LUT4s:     137217/83640   164%
Info:         logic LUTs:  118255/83640   141%
Info:         carry LUTs:  12122/83640    14%
Info:           RAM LUTs:   4560/10455    43%
Info:      Total DFFs:     79610/83640    95%
Info: 	        TRELLIS_COMB:  141092/  83640   168%
```

The flip-flops now fit, but the LUT sites are still 168.7% of the device, so the whole design
still cannot be placed. A second round on the arbiter (commit e1577e9, recent-record tags held once
with check bits instead of three copies, and fewer staging copies) brought each arbiter to 29,252
LUT sites and 13,823 flip-flops, and the packed design to 138,363 TRELLIS_COMB (165.4%) and 76,289
flip-flops (91.2%), with 803 triplicated registers of 9,802 bits. check_tmr finds 761 triplicated registers of 11,151 bits. Three causes
stand out in the unit records:

- Each flow arbiter keeps 2,788 triplicated bits (context state machines, lock table,
  recent-record tags, in-progress list), 8,364 flip-flops with their voters and compares, and about
  4,000 flip-flops of registers staging 64-bit RAM beats. Two arbiters at 31,000 LUT sites stand
  against 10,000 in the requirements' table for both.
- The policy compares each rule with eight packets in each of eight lanes, 64 rule and packet
  compares a cycle at about 159 LUT sites each, and checks 32 rule words a cycle. Those two alone
  are about 13,200 LUT sites against the requirements' 5,200 for the eight lanes.
- Every triplicated bit costs a voter LUT and half a LUT of compare, about 16,700 LUTs over the
  design at 11,151 bits.

Without the two arbiters the rest of the design is 74,364 LUT sites before cleanup, so even a
flow arbiter at its planned size would leave the device nearly full. The area work continues, and
the whole-design place and route waits for it.

## Third area round

A third round worked on every unit at once (records in the unit files, sections "third round" or
"second round"). The disagreement compare of the triplicated registers went from the whole design
(review row 48), the flow arbiter's single-reader control fields moved into triplicated distributed
RAMs (row 49), registers holding data were taken out of triplication (row 50), and the policy checks
its rule words through one shared syndrome a lane (row 51). The unit table now counts a DPR16X4 as
six LUT sites, four of storage and two of its write-port slice, as nextpnr's packer does; the
figures before the round are recounted that way. `make synth` on six processes:

| Unit | LUT sites at 66f9e5a | LUT sites at 84bcb4c | FF at 66f9e5a | FF at 84bcb4c | EBR at 84bcb4c |
|---|---|---|---|---|---|
| Flow arbiter (each of 2) | 30,644 | 20,894 | 13,823 | 9,937 | 12 |
| Policy | 17,682 | 14,980 | 4,498 | 4,433 | 64 |
| Port (each of 4) | 6,683 | 5,070 | 5,007 | 4,557 | 21 |
| Register bus | 6,107 | 5,764 | 6,006 | 5,915 | 4 |
| SDRAM channel (each of 2) | 3,625 | 3,233 | 2,938 | 2,806 | 4 |
| Aging walk (each of 2) | 3,906 | 3,146 | 879 | 841 | 8 |
| Flood guards | 2,513 | 1,934 | 2,081 | 1,629 | 0 |
| Flow datapath (each of 2) | 1,915 | 1,583 | 3,313 | 1,132 | 0 |
| NAT pool (each of 2) | 1,030 | 871 | 397 | 366 | 2 |
| hs_top glue | 2,253 | 2,014 | 1,622 | 1,618 | 0 |
| Total of units | 137,571 | 104,399 | 76,935 | 61,987 | 204 |

```
check_tmr: 947 triplicated registers, 7071 bits, each in three copies
TRELLIS_FF         61345 of  83640   73.3%
TRELLIS_COMB      107167 of  83640  128.1%  OVER
TRELLIS_RAMW         732 of  10455    7.0%
DP16KD               204 of    208   98.1%
```

The check bits added since on the arbiter's triplicated RAMs (review row 49) and the four-state
fixes (commit e4d0282) bring each arbiter to 21,199 LUT sites, the total of units to 104,944 and the
packed design to 107,752 TRELLIS_COMB (128.8%) with 840 RAMW. A shared-weight column match in
`hs_ecc_pkg`'s decoders, which saved LUTs in the arbiter's own decoder, gave nothing in the port,
SDRAM channel, register bus or walk (within 16 LUT sites), so the package was left as it was.

The packed design fell from 138,363 to 107,167 TRELLIS_COMB and from 76,289 to 61,345 flip-flops,
and the block RAMs that took over flip-flop storage leave 4 of 208 free. It is still 28% over the
device. No unit reached the target its engineer was given for this round; each record names the
floor it met (the policy's 64 compares a cycle at half a carry cell a bit, the register bus's
triplicated configuration copies, the arbiter's 32 context state machines and lock table).

## Place and route

No whole-design place and route was possible. A static-placer run on the netlist of commit ad49484
(`--placer static --seed 1`, committed LPF) was stopped after 120 iterations, with the overlap still
at 99.5% of the LUT sites and 99.4% of the flip-flops. nextpnr does not stop on its own when the
design is larger than the device. No clock has a figure, and hold is unchecked, as it is for every
ECP5 run because nextpnr reports no hold analysis for this family.

### Floorplan trials on single units

The floorplan script was tried on single units out of context, so that its failures could be
separated from the size problem. The policy was run at 90 MHz and the aging walk at 120 MHz (the
walk's 90 MHz plus a third), seed 1. Each unit's netlist is its `units/<unit>.il` from the synthesis
flow, written as JSON with the cell library read in, and the runs were

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json walk.json --freq 120 \
  --placer heap --seed 1 --pre-place flow/floorplan.py --report report.json --write routed.json
```

with the placer and the floorplan changed as in the table. Port units cannot be tried this way,
because their ODDRX1F outputs must reach a top-level pin.

| Run | Unit | Placer | Floorplan | Result | Wall time |
|---|---|---|---|---|---|
| 1 | Policy | static | regions filled to half their flip-flop sites | placer stopped converging after 560 iterations (overlap 9.6% of LUTs), strict legaliser found no room | 174 s |
| 2 | Policy | HeAP | as run 1 | "Unable to find legal placement for all cells" in the fourth spreading iteration | 173 s |
| 3 | Policy | HeAP | as run 1, copy flip-flops only, LUTs free | same failure in the third iteration | |
| 4 | Policy | HeAP | regions filled to 0.15 of their flip-flop sites | placed (142 s), 68.3 MHz before routing, router stopped by hand with 66,314 of 90,276 arcs unrouted after 85,000 iterations (196 s) | |
| 5 | Policy | static | none | placed, 71.7 MHz before routing, router stopped by hand with 53,166 of 90,563 arcs unrouted after 99,000 iterations (448 s) | |
| 6 | Aging walk | static | none | routed, 40.6 MHz, 5.74 ns logic and 18.89 ns routing on the worst path | 67 s |
| 7 | Aging walk | HeAP | none | routed, 42.9 MHz, 6.15 ns logic and 17.15 ns routing | 63 s |
| 8 | Aging walk | HeAP | regions filled to 0.15, copies picked by name and keep attribute | routed, 36.5 MHz, 5.97 ns logic and 21.42 ns routing, every copy in its region | 72 s |

The policy netlist of runs 1 to 5 is from commit 59ee3f9 with yosys's own ABC9 script, and the walk
netlist of runs 6 to 8 from commit 12005c3 with the committed flow. Run 4 shows the floorplan placing
legally once it has slack, and runs 4 and 5 show that the policy alone is hard to route with or
without regions. Neither was routed to the end.

Three faults in the floorplan came out of these runs, and the script was changed for each:

- Regions filled to half their flip-flop sites could not be legalised. The legaliser fills a region
  with unconstrained cells before it reaches the constrained ones. Regions are now sized for 0.15 of
  their flip-flop sites, and denser only when the die would not hold the copies otherwise.
- The script picked copies by cell name alone, but yosys names ordinary flip-flops after a copy's
  net as well (`key_hash.counter.copy2.value_LUT4_D_1_Z_..._TRELLIS_FF_CE`). In the walk, 132 of the
  399 flip-flops that matched were not copies, and in the whole design 2,220 of 47,348. A copy must
  now also carry the keep attribute that `hs_tmr_copy` gives it. Four real copies in the whole design
  have names that do not show their copy and stay unconstrained.
- Regions were made per block three levels down, 280 blocks and 840 regions for the whole design.
  They are now made per unit, three side by side near the unit's pins. A LUT is constrained with a
  copy only when it drives the flip-flop's data input and no other flip-flop's, which is when the
  packer puts the two into one slice. Copies fed by carry chains follow their chain
  and are counted (none in the walk).

The assertion in nextpnr's HeAP code (`lbport != nullptr`, placer_heap.cc:915) that the static
placer hit with the old script on the whole design did not come up in these runs. It was not
reproduced with the old script either, so its cause is still unknown.

Run 8 against run 7 shows what the regions cost in a unit alone. The placer put the walk's logic in
the upper left, and the regions sat at the anchor in the middle, so the paths from the voted state
lengthened by 4 ns of routing. In the whole design each unit has its own anchor near its pins.

On the whole netlist the script itself completes (run as a pre-place script that stops before
placement): 44,731 copies in 15 units, 12,231 of them with their LUT and 397 fed by carry chains,
regions filled to 0.78. The register bus has the largest copies (4,419 flip-flops each), and port 0
was pushed to the bottom edge because its neighbours had taken the top rows first.

The walk alone reaches 36 to 43 MHz against the 90 MHz of clk_flow. Its worst path starts at the
voted control state, reads a distributed RAM (`slice_ram`) and passes through 23 LUTs and 46 carry
steps (run 7). That is a question for the RTL, not for the floorplan.

## Placement trials with stand-in units

To try the flow with real pins and clocks before the design fits, two trial netlists were made in a
scratch copy that is not committed: the whole design at commit fc9b187 with the flow arbiters
replaced by stand-ins that tie every output to zero (trial A), and the same with the policy also
replaced (trial B). With the arbiters tied off, the datapaths, walks and pools lose most of their
logic too, so these netlists hold the ports, SDRAM channels, register bus, guards and top level at
full size and little of the engines. Each run used the committed LPF, seed 1 and no allow-fail or
allow-unconstrained option.

| Trial | TRELLIS_COMB | TRELLIS_FF | Placer | Floorplan | Result |
|---|---|---|---|---|---|
| A | 80,210 (95%) | 59,233 (70%) | static | yes | "Strict legalising 102549 cells" ran 50 minutes without finishing, stopped |
| A | 80,210 (95%) | 59,233 (70%) | static | no | strict legalising ran 20 minutes without finishing, stopped |
| A | 80,210 (95%) | 59,233 (70%) | HeAP | no | "Unable to find legal placement for cell 'ports[0].port.rgmii_rx.fall_ctl_LUT4_C'" |
| B | 74,361 (88%) | 54,540 (65%) | static | yes | strict legalising ran 45 minutes without finishing, stopped |
| B | 74,361 (88%) | 54,540 (65%) | HeAP | yes | "Unable to find legal placement for cell 'ports[2].port.gray_copies.copy0.d_LUT4_Z_6'" |
| B | 74,361 (88%) | 54,540 (65%) | static | no | placed (SA refinement 1,003 s), router1 stopped |
| B | 74,361 (88%) | 54,540 (65%) | static | no | same placement, router2 stopped: overused wires grew from 23,433 at iteration 8 to 43,491 at iteration 19 |

The static placer spreads to a target of 70% ("group COMB pre-spacer utilisation 95.90% (target
70.00%)"), and HeAP's default maximum density is 0.9, so both run out of room in trial A. In trial
B the static placer legalises without the floorplan but never with it. The floorplan printed
"regions filled to 0.48" there, and the register bus's three copy regions alone took x 50 to 109 and
y 31 to 93, about half the die, so the legaliser had to fit every constrained cell into regions that
unconstrained logic had already filled. The floorplan needs rework before it can be used at this
utilisation.

Neither router got anywhere near a legal routing of trial B. Router1 made slow progress: after 218,000 iterations and 1,394 s, 224,249 of 333,927
arcs were still to route, and a batch of 1,000 iterations took up to 450 s. The placement estimates
before routing were 55.9 MHz for clk_sys, 29.1 MHz for clk_flow and clk_bus, and 61.8 to 83.5 MHz
for the receive clocks.

## Routability probe with stand-ins at 75%

To learn what a fitting design must leave free, a probe netlist was made in a scratch copy that is
not committed: commit 66f9e5a with the two flow arbiters and the policy replaced by stand-ins that
fold every input bit into a register (1,024 bits for an arbiter, 512 for the policy) and drive every
output from a bit of it, so that the units they feed keep their logic. The stand-ins wire inputs to
outputs in a scattered order, which no real unit does, so they add congestion of their own. The
netlist packs to 63,463 TRELLIS_COMB (75%), 47,044 flip-flops (56%) and 444 RAMW, with the real
pins and clocks and no allow-fail option. A first probe that replaced only the arbiters packed to
81,449 TRELLIS_COMB (97%), so the rest of the design at 66f9e5a already filled the device.

| Run | Floorplan | Placement | Router | Result |
|---|---|---|---|---|
| P1 | yes | 10 min (SA 337 s), wirelength 690,398 | router1 | routed in 13,891 s, 4 hours 3 minutes in all (`make pnr`) |
| P2 | yes | as P1 | router2 | overused wires fell from 106,453 to 31,493 in seven iterations, then rose to 33,825 by the tenth; stopped |
| P3 | no | 13 min (SA 627 s), wirelength 477,622 | router1 | routed in 1,679 s, about 43 minutes in all |

Runs P3 and P1 are the first designs of this project routed on the device with its real pins.
P1 went through the whole `make pnr` target: the floorplan, nextpnr, the placement picture, the
clock table and the region check, which passed ("626 triplicated registers, 16379 copy flip-flops,
each copy in its own region, the closest sister copies 1 tiles apart"). The target failed on
timing, and its clock check also reported "clock clk_sys90 is not in the report", because the
90-degree transmit clock only drives the ODDR cells and nextpnr times no path in it. P1's figures:

```
clock                    target MHz achieved MHz  slack ns
clk_bus                       50.00        51.10     0.429
clk_flow                      90.00        50.14    -8.835  FAIL
clk_sys                      125.00        64.14    -7.590  FAIL
event_clk[0]                 125.00        88.53    -3.295  FAIL
event_clk[1]                 125.00        81.31    -4.299  FAIL
event_clk[2]                 125.00        94.48    -2.584  FAIL
event_clk[3]                 125.00        93.81    -2.660  FAIL
```

P3's, without the floorplan, which the stand-ins make optimistic for the missing units and
pessimistic for their wiring:

```
ERROR: Max frequency for clock '$glbnet$event_clk[3]': 97.75 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$event_clk[2]': 99.71 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$event_clk[1]': 95.73 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$event_clk[0]': 95.86 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock      '$glbnet$clk_bus': 51.08 MHz (PASS at 50.00 MHz)
ERROR: Max frequency for clock     '$glbnet$clk_flow': 52.96 MHz (FAIL at 90.00 MHz)
ERROR: Max frequency for clock      '$glbnet$clk_sys': 68.16 MHz (FAIL at 125.00 MHz)
```

The worst clk_sys path runs from the register bus's counter gather index to a pointer link's
synchronizer in port 3, 3.38 ns of logic and 11.29 ns of routing. The worst clk_flow path (3.99 ns
logic, 14.89 ns routing) starts in the aging walk's voted control state, as it did for the walk
alone. Routing is three quarters of every failing path, so at this utilisation the clocks are
decided by wire, not by logic depth.

The picture (`runs/placement.png`, drawn by `flow/placement_plot.py --copies` from the routed
netlist of P1) shows the three copies of every triplicated register in their bands, a block near
each unit's pins, and the rest of the logic in grey.

The floorplan costs 45% more wire (690,398 against 477,622), routing eight times longer (13,891 s
against 1,679 s) and 4 to 15 MHz on each clock. The requirements place the copies in separate
regions, so the floorplan stays, and a fitting design needs well under 75% of the LUT sites, or
bands that keep a voter's three inputs closer, to route in a working day.

## Still open

| Item | State | Reason |
|---|---|---|
| Whole-design place and route | not run | 128.1% of the LUT sites at commit 84bcb4c (165.4% at 66f9e5a, 221% at ad49484) |
| Every clock against its target | no figures for the real design | the stand-in probes at 75% routed with every clock but clk_bus failing, routing three quarters of each worst path |
| Hold | unchecked | nextpnr reports no hold analysis for ECP5 |
| Floorplan on the whole design | places and routes at 75% | the stand-in probe placed with the floorplan in 10 minutes and routed in 3 hours 52 minutes (router2 diverged), with every copy in its region |
| clk_sys90 in the clock check | fails | nextpnr reports no path in the transmit clock, so `check_timing.py --expect` names it missing and `make pnr` fails on it even when every timed clock is met |
| Seeds | not run | no placement |
| `make pack` | fails | check_utilisation, as above |
