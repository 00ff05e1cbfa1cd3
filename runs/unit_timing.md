# Unit timing from committed files

The unit timing figures of earlier records came from scratch scripts, so no make target rebuilt
them. `make unit-timing UNITS=<grep -E pattern> SEEDS="1 2"` now does. It synthesizes the chosen
unit instances alone with the project's unit flow (`synth-units`, `synth_ecp5 -nowidelut` and the
project's abc9 script), replaces their I/O cells by fabric equivalents (IDDRX1F and ODDRX1F by
flip-flops, DELAYG by a wire) so that no pin needs a place, and runs nextpnr-ecp5
`--out-of-context --85k --package CABGA756 --speed 8 --placer static` for each seed, three at a
time. Every clock is asked a third above its system frequency (clk_sys and rgmii_rxc 165 MHz,
clk_flow 120 MHz, clk_bus 66.7 MHz). nextpnr runs with `--timing-allow-fail` so that a missed
clock still gets its figure; the whole-design `make pnr` does not use it. The table marks a missed
target and the target does not fail on it, but it fails on a nextpnr failure or time-out, a
missing or unreadable report, and a clock that is absent from the report or was not asked for.
Each of these was seen to fail on a prepared bad input (a unit pattern that matches nothing, a
clock missing from the report, a clock not asked for, a truncated netlist, a 5 s time-out, a
stand-in nextpnr that writes no report).

## Results at 29fbf5e

`make unit-timing UNITS='ports\[0\]|engines\[0\]\.engine\.(walk|datapath)|sdram\[0\]' SEEDS="1 2"
UNIT_TIMING_TIMEOUT=900`, and seed 3 for the port. Figures are MHz after routing.

| Unit | Seed | rgmii_rxc (165) | clk_sys (165) | clk_flow (120) | TRELLIS_COMB | TRELLIS_FF | EBR |
|---|---|---|---|---|---|---|---|
| port 0 | 1 | 129.4 | 123.0 | 120.7 | 5,300 | 4,852 | 21 |
| port 0 | 2 | static placer did not converge (block RAM overlap stuck at 38.1%), stopped at 900 s | | | | | |
| port 0 | 3 | 117.0 | 120.4 | 125.9 | 5,300 | 4,852 | 21 |
| aging walk 0 | 1, 2 | | | 52.1, 52.3 | 3,143 | 853 | 8 |
| flow datapath 0 | 1, 2 | | | 125.3, 122.5 | 1,552 | 1,165 | 0 |
| SDRAM channel 0 | 1, 2 | | 125.0, 122.1 | 135.9, 139.3 | 3,357 | 2,742 | 4 |

Only the datapath meets every target. The walk's worst path runs from the voted control register
to the enable of `search_key`, 4.18 ns of logic and 15.02 ns of routing. The port's clk_sys path
runs from the transmit side's `l3_offset` to `picked_byte`.

These figures are not directly comparable with the earlier records, which used other synthesis
scripts. The walk was 57.8 to 61 MHz there, the SDRAM channel's clk_sys 143 MHz, and the port had
17 block RAMs against 21 here. The IDDRX1F falling-edge stage, the paths into the SDRAM output and
output-enable registers, and clk_sys90 and clk_sdram_out are not timed by this target. The
register bus, policy, arbiter, guards and NAT pool were not run.
