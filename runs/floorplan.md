# Floorplan of the triplicated copies on the whole design

These runs decided how `flow/floorplan.py` puts the three copies of every triplicated register into
separate regions of a netlist of the whole design at high utilisation. The netlist is a trial build
with the two flow arbiters and the policy replaced by stand-ins: 74,361 TRELLIS_COMB (88%), 54,540
TRELLIS_FF (65%) and 27,914 copy flip-flops in 14 units. Every run is nextpnr-ecp5 0.11.1 with
`--85k --package CABGA756 --speed 8 --lpf constr/hs_top.lpf --placer static --seed 1 --no-route
--write placed.json` and the script as `--pre-place`, on the shared build machine (load 8 to 15 on
15 cores), so wall times are rough.

## Why the old floorplan never finished

The old script made three side-by-side regions per unit, constrained each copy flip-flop (and the
LUT packed with it) to its region and left everything else to the placer. On this netlist the static
placer stayed in "Strict legalising 94080 cells" for more than 40 minutes and was stopped.

The static placer does not look at regions in its global placement. Only its strict legaliser does,
and it samples random tiles around a cell's solver position, widening the radius slowly. It takes
carry chains first, then packed LUT and flip-flop pairs, then single cells, and a pair may rip out
any single cell bound weak that stands in its way. So the pairs of ordinary logic filled the copy
regions and ripped out the copies that were there. A copy whose region has no legal bel left is
searched for without end, because the search for one cell has no limit of its own.

We first placed the copies ourselves in the pre-place script and bound them weak, as nextpnr's own
placer binds its cells. That alone did not help (runs A to C): the pairs still ripped the copies out.
Bound strong, a copy is never ripped out by a pair, and the legaliser finished in under three
minutes (run D). The annealer that follows then moved 243 copies out of their regions, and 95 pairs
of sister flip-flops ended in one tile: it may swap the cell it moves with a cell held to a region
and put that one outside. Bound fixed, the copies stay where the script put them (run G).

## The floorplan now

The script, run before placement, does this:

- It finds the copy flip-flops by name and keep attribute and sorts them by register, control set
  and bit. A flip-flop that the packer put into one slice with its LUT (fed through DI) is placed
  with that LUT.
- Each unit gets a block near its anchor, made of groups of three bands two tiles wide, one band for
  each copy. Every band is a region of its own. The copies of a register fill their bands in the same
  order, so the three inputs of a voter are two to four tiles apart.
- Copies take three of the four slices of a tile. Two flip-flops share a slice only with the same
  clock, clock enable and set/reset, and the flip-flops of a tile share clock and set/reset. nextpnr's
  own legality check decides every bind, and a unit whose bands run out grows by a row.
- A copy packed with a carry chain cannot be placed without its chain, so it is only constrained, to
  a region of rows under the bands with twice the room its chains need.
- The copies are bound fixed, and each copy flip-flop carries the attribute `floorplan_region`
  (`x0 y0 x1 y1` in tiles), which nextpnr writes into the placed and routed netlist.

The anchors are where the placer put each unit's copies without floorplan on this netlist (run 0).
`FLOORPLAN_ANCHORS=<placed netlist>` takes them from another netlist placed without floorplan, for
when the design has changed. `FLOORPLAN_SLICES` (3), `FLOORPLAN_BAND` (2) and `FLOORPLAN_GAP`
(free columns after each band, 0) set the packing.

## Runs

| Run | Floorplan | Strict legalising | HPWL after legalise | Placement | Final wirelength | check_regions |
|---|---|---|---|---|---|---|
| 0 | none | 94,080 cells, about 5 min | 778,007 | 23.0 min | 633,013 | fails, no regions |
| old | regions, nothing placed | 94,080 cells, over 40 min, stopped | | | | |
| A | copies placed, weak, four slices a tile | 66,563 cells, over 28 min, stopped | | | | |
| B | as A, three slices, chains in rows of their own | over 18 min, stopped | | | | |
| C | as B, anchors from run 0 | over 12 min, stopped | | | | |
| D | as C, bound strong | under 3 min | 1,087,507 | 17.9 min | 857,250 | 243 copies outside, 95 sister pairs in one tile, 18 without region |
| E | as D, two slices a tile | over 12 min, stopped | | | | |
| G | as D, bound fixed | under 3 min | 1,068,305 | 15.3 min | 965,498 | 18 without region and their 3 sister pairs |
| G2 | as G, seed 2 | under 3 min | 1,072,609 | 12.2 min | 968,185 | as G |
| H | as G, HeAP placer | failed: no legal placement for a carry chain cell after 10001 attempts | | | | |
| I | as G, four slices and one free column after each band | under 3 min | 1,052,590 | 14.8 min | 954,497 | as G |
| J | as G, the three copies of each register started at the same place | under 3 min | 1,091,149 | 13.7 min | 985,975 | as G |

The floorplan of run G places in two thirds of the time the placement takes without it, within the
target of 1.5 times, and seed 2 behaves the same. Run I keeps sister copies at least two tiles apart
(one in run G) and ends 1% shorter, but nextpnr's timing cost rose from 10,343 to 13,896, so the
defaults stay as in run G and run I's packing is left as a setting. Run J lost more room to the
alignment than it saved in wire.

Placement is the wall time of the whole nextpnr run, and wirelength is nextpnr's figure at the end
of the annealer. The old floorplan's run was made before this work. Run E was stopped in
legalisation, and run F (as E, bound fixed) with it. At two slices a tile the copy blocks cover most
of the die, and because a tile's flip-flops share clock and set/reset, the free sites among the
copies take only flip-flops like them, so the other flip-flops had to be searched for far away.
`flow/placement_plot.py --copies` draws the bands from a placed netlist.

Lines from run G:

```
floorplan: 27517 copy flip-flops in 14 units placed in their regions, 6497 with their LUT, 379 packed with carry chains constrained, ...
floorplan: regbus.copy0 in 8 bands at x 47-90, y 34-86, 4409 flip-flops in 3 slices a tile
Info: Strict legalising 66563 cells...
Info: HPWL after legalise: 1068305.000000 (delta: 170816.750000)
Info: SA placement time 426.21s
check_regions: regbus.phy_reset_wait.copy0.value_TRELLIS_FF_Q_2 at X79/Y33 has no region
check_regions: regbus.phy_reset_wait: copy0 and copy1 have flip-flops 0 tiles apart
```

## Checking the regions

`flow/check_regions.py <placed or routed netlist>` reads every copy flip-flop (keep attribute,
instance copy0 to copy2), its bel and its `floorplan_region`. It fails when a copy is unplaced, has
no region or lies outside it, when the regions of two sister copies of a register overlap, or when
two sister flip-flops are closer than `--minimum-distance` tiles (default 1, never in one tile). It
also fails when the netlist cannot be read or holds no copy flip-flops.

On run G it reports only the 18 copies of `regbus.phy_reset_wait` below and exits 1. Without that
register it passes, with the closest sister flip-flops one tile apart. On run 0 it reports all 27,914
copies without region. Two faults were planted in copies of run G's netlist, on
the register `sdram[0].pins.channel.scheduler.bank_state[3].head`, and both were caught:

| Fault | Report |
|---|---|
| copy1's flip-flop moved into the tile of its copy0 sister | outside its region, copy0 and copy1 0 tiles apart |
| copy1's region widened over copy0's band | regions of copy0 and copy1 overlap |

## Known issues and what was not checked

- The packer put the carry chain of the counter `regbus.phy_reset_wait` into one set of slices with
  flip-flops of all three copies (10 of copy0, 7 of copy1, 1 of copy2), because each output of the
  adder feeds all three copies and the packer pairs it with one of them. Those 18 copies cannot be
  given a region, and check_regions fails on them. Each bit still has its other two copies in their
  bands, but the three copies of the register are not apart. It needs the adder output kept from
  feeding the copies directly, in the register bus.
- Wirelength is 52% above the placement without floorplan (run G against run 0), most of it in the
  register bus (363,101 against 193,954 by the drivers' unit). The copies sit in compact blocks at
  fixed places, while without floorplan they lie among the logic that uses them, and the register
  bus feeds configuration to every unit. Placing each register's copies near where a placement
  without floorplan put that register would cost a second placement run.
- HeAP fails on the constrained carry chains (run H), so the flow must keep `--placer static`.
- Nothing was routed, and timing was not compared. The trial netlist fails every clock without
  floorplan as well.
- Copies are found by name and keep attribute, as in the old script, so a copy whose name does not
  show its copy number is neither placed nor checked.
- The anchors come from this trial netlist. The real flow arbiters and policy will move the engines
  and probably the rest, and the table should then be taken again with `FLOORPLAN_ANCHORS`.
