# Four-state reset check

`make test-four-state` elaborates hs_top with yosys (`proc`, `flatten`, no synthesis) and runs it
in Icarus with the PHY inputs idle, SPI deselected and no SDRAM attached. After 5 us it samples
every 2 ns for 20 us and fails on any unknown control output. MDIO (pulled up in the testbench)
and the SDRAM DQ pins are checked too. A DQ pin may float, but it must never be driven unknown.

At integ-3 (84bcb4c) the check failed: the alarm pin was unknown from about 6 us after reset
until the end of the run.

## How the sources were found

We loaded a small VPI module into vvp that puts a value-change callback on every net and
register of the flattened hs_top. A signal that changes, it reads again at the end of the time
step and logs it when it has gone from known to unknown, so zero-delay glitches in the
netlist's combinational blocks are not logged. Sorting the first such change of each named
signal by time gives the order in which unknowns spread. The same module dumps chosen signals at
given times. The module is a debugging aid and is not part of the repository.

At reset release 105,546 of 177,623 nets and registers were unknown, most of them data
registers without a reset and nets derived from them. Three sources reached control state or a
control output. Each is a RAM that is read before anything writes it, so in simulation it
returns unknowns where the device, whose block and distributed RAM start at zero, returns a
zero word. A zero word is a valid (72,64) code word, so in the device all three reads decode
clean and report no error.

| First unknown | Source | Path to the pin |
|---|---|---|
| 1.05 us | NAT pool, `bitmap` (512 x 72, block RAM): the scrub starts in IDLE at reset and reads words the first clear has not written | pool events, the flow domain's pre-counter, the counter block's flagged events, STATUS bit 1, `alarm` |
| 6.7 us | flow arbiter, `key_ram_a` (32 x 120, distributed RAM): the walk's lock reads the key of context 31, which is never written | arbiter event bits 8 and 9, then as above |
| 17.4 us | receive ring of each port, `memory` (4096 x 72, block RAM): the scrub reads words the writer has not reached | the scrub's `scrub_found` sets the triplicated scrub state, and the port's corrected and uncorrectable events reach its `alarm` copies and the sys domain's pre-counters |

The first source is the flow-domain pre-counter noted earlier as unexplained. The configuration
store was also named as a source, but at 84bcb4c its init pass writes all 72 stored words before
the first read, and every register address the bus can read maps to one of them. Its next-state
nets showed unknowns only as glitches inside a time step.

Some data registers pick up unknowns from unknown data and stay unknown without harm, because
their valid flag is known: the reorder buffer's held verdict (loaded while no verdict is
valid), the receive MAC's output data and the rx writer's word. The reorder buffer's RAM is
written by the sweep that follows the first epoch step, before its scrub first reads it.

## Fix

Each of the three RAMs gets an initial block of zero words. yosys turns it into the init
value of the block or distributed RAM, which is zero anyway, so the netlist does not change.
Standalone synthesis of the pool and the ring gave the same block RAM and flip-flop counts
(pool 815 to 811 LUT4, ring 479 to 480), and a 32 x 120 copy of the key RAM maps to the same 60
DPR16X4 with or without the init.

| File | Change |
|---|---|
| `rtl/flow/hs_nat_pool.sv` | `bitmap` zero at start |
| `rtl/flow/hs_flow_arbiter.sv` | `key_ram_a` zero at start |
| `rtl/port/hs_rx_ring.sv` | `memory` zero at start, two words a loop step, because the elaborator stops a loop at 4,000 steps and Verilator emits C++ that does not compile for a 4,096-word assignment pattern |

## Results

| Run | Result |
|---|---|
| 84bcb4c | FAIL, 10,000 of 10,000 samples unknown, alarm from 6.002 us |
| 5cf516b (the Icarus run used the ring's init written as an assignment pattern, which yosys expands to the same 4,096 zero words) | PASS four_state, 41 minutes with other jobs on the machine |
| planted: the three copies of the STATUS sticky bits set unknown at 8 us | FAIL, alarm unknown from 8.006 us |
| planted: the MDIO output enable set unknown at 2.5 us | FAIL, MDIO unknown from 2.502 us |
| planted: the DQ output enables of channel A set unknown at 2.5013 us | FAIL, SDRAM channel A from 2.502 us |

The plants were put in by the VPI module on the built netlist, so they needed no new Icarus
build. A plant on a clock edge is overwritten in the same time step and goes unseen, which is
why the DQ plant sits off the edge.

`make lint` is clean, `make unit` passes every group (policy proof, ecc, tmr, sync, fifo,
cfg, link, guard, datapath, policy, regbus, verdict, descriptor) with no failure, and
`make test-short-ci JOBS=3` gives 15 passed and age_drop as its listed miss, as before.
`make unit-flow`, which covers the pool and the arbiter, was not run.

## Not checked

- The run ends long before the SDRAM controller's 200 us power-up wait, so no SDRAM read or
  write happens. With no SDRAM model attached a read would return floating DQ pins.
- No SPI transaction, no received frame and no configuration write are made, so register reads
  and the data path are not covered.
- Sources that appear after the 25 us of the run are not seen. The tracer run of the fixed
  netlist to 50 us passed, and no new unknown reached an event or a triplicated register. The
  arbiter's `lock_key_entry` does go unknown at 6.7 us, when the key port is addressed by the
  lock entry's holder, which is still unknown. It is only compared in the second lock stage and
  did not spread in that run, but it was not followed further.

## After the SDRAM reset mends

`make test-four-state` failed at 732b6f3 (70 minutes, most of it the Icarus compile on a loaded
machine): SDRAM channels A and B and the alarm were unknown in all 10,000 samples, and eight
scheduler assertions fired on unknown conditions at 148 and 156 ns. The SDRAM reset mends had
made the channel's clk_sys side take its resets through a synchronizer with no reset of its own
(`reset_edges`). In simulation that synchronizer is unknown until its second clock edge, and so
is the scheduler's reset. The unknown reached the init group, which only configuration clears, so
it never left, and the pins stayed unknown. In the device the synchronizer starts at zero after
configuration, which asserts the reset, so the design was sound and the model of its start was
not.

`hs_sync` takes a `CONFIG_START` parameter that gives its flip-flops an initial zero, and only
`reset_edges` sets it. yosys turns it into the flip-flops' init value, which is zero anyway, so
the netlist does not change. Every other synchronizer has a reset and no initial value, so the
check still sees an unknown in any of them.

| Run | Result |
|---|---|
| 732b6f3 | FAIL four_state: 10,000 samples with unknown outputs, the last at 26.000 us (SDRAM A, SDRAM B, alarm) |
| c35266c (732b6f3 with the synchronizer start) | PASS four_state, no assertion fired, 109 minutes |
| 3aa72e7 (the RTL of 29fbf5e, with the descriptor's second NAT address and the rebuild scrub) | PASS four_state, no assertion fired, 107 minutes |

The check still covers idle pins only, as above.
