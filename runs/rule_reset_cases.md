# Rule operations across domain resets

A RULE_WRITE or RULE_READ crosses from clk_bus to clk_flow by a toggle handshake in
`hs_regbus`. The bus side holds the request toggle, the command and the rule index, and the
configuration store holds the staged rule in its transfer register. The flow side synchronizes
the toggle, offers the operation to the policy and echoes the toggle back. At 25b48cc the two
ends ran on different resets. After an odd number of operations both toggles rest at 1, so a
clk_flow reset cleared the echo and the flow side issued the last operation again, with whatever
configuration group the transfer register held by then. A clk_bus reset cleared the request,
the command (to write) and the index (to 0) while the echo stayed at 1, so rule 0 was written.
The cases below were written to catch both, and a reset that lands while an operation is still in
flight.

## Cases

| Where | Case | Drives | Checks |
|---|---|---|---|
| `make unit-regbus` | after 1, 2, 3 and 5 operations | power-on, then writes and reads taking turns and ending with a write or a read, then a flow reset, a bus reset, or both at once (loss of lock of PLL B, after one write only) | no operation reaches the policy stand-in after the reset, RULE_DATA0..7 are kept, every written rule and rule 0 read back what RULE_WRITE gave them, the next write is done once |
| `make unit-regbus` | in-flight sweep | a flow or a bus reset 0 to 320 ns after a command's last data bit, 0 or 1 clk_flow cycles after the policy port sees it offered, 0 to 6 cycles after the take (0 to 24 for a read), 0 to 6 cycles after a read's answer | an accepted command is done exactly once with its own data, a refused one never, a read that was done leaves RULE_DATA as read, the next operation is done once, and the sweep lands on both sides of the take |
| `reset_flow_rules` | CONTROL bit 8 | after bring-up's six rule writes, rule 700 (every field set), its read, rule 2 as a permit-all for ports 0 and 2, a read of rule 0 and rule 1 as a deny for 10.2.0.90, then the reset | the count of operations taken at the policy port is odd before the reset and does not change over it, a first packet of 10.2.0.90 is refused before and after (engine verdict equal to the model's POLICY_DENY, one more POLICY_DENY outcome on port 0), rules 0, 1, 2 and 700 read back over SPI as written |
| `reset_bus_rules` | CONTROL bit 10 | the same with a bus reset | the same |

The policy stand-in of the unit testbench writes a rule when it finishes the operation, a few
cycles after the take, and a flow reset before that leaves the rule half old and half new, as the
policy's lanes would. The checker holds the operations the bus accepted and compares every
operation the stand-in finishes against them, in order and with the staged data. Whether a
command was accepted is read from the status of the next transfer, which shows a refused
RULE_WRITE or RULE_READ in bit 1. A bus reset clears that flag, so a bus reset within 120 ns of
the last data bit, which may come before the SPI slave issues the command, leaves the outcome
free. Three planted faults show that the rule checks can fail: `rule_readback` (a wrong expected
rule), `rule_unissued` (an issued operation left out of the checker) and `rule_lost` (an
operation expected twice).

## Results on main (25b48cc)

Every new check fails on the RTL of 25b48cc. The rule part of the unit testbench alone gives
97,263 passed and 129 failed. The first lines show the replay after a flow reset and the write of
rule 0 after a bus reset:

    FAIL policy did a rule write of rule 15 (f12ce196...0000000a0000001e000000b40000001e) that the bus did not issue, at 99.607 us
    FAIL flow reset after 1 rule operations ending with a write, rule 15: RULE_DATA0 reads 0000001e, expected 76ffcff8
    FAIL bus reset after 1 rule operations ending with a write, rule 0: RULE_DATA0 reads 0000001e, expected 22b9b54a

The in-flight sweep, run alone because the unit package shows only the first 40 failures, gives
44,200 passed and 76 failed. A write caught by a flow reset was done as issued at 1 of 18 points,
and a bus reset wrote rule 0 with configuration words:

    FAIL flow reset 40 ns after the last data bit of a rule write: the write command was accepted but never done
    FAIL flow reset 0 cycles after the take of a rule write: the write command was accepted but never done
    FAIL policy did a rule read of rule 663 (b71cf576...) that the bus did not issue, at 1609.478 us
    FAIL policy did a rule write of rule 0 (f483f13b...0001ffff0001ffff00000000) that the bus did not issue, at 2384.623 us
    FAIL bus reset 120 ns after the last data bit of a rule write: the write command was accepted but never done

The top-level cases fail with 10 and 6 errors:

    ERROR reset_flow_rules: after the flow reset: 1 rule operations reached the policy without a RULE_WRITE or RULE_READ
    ERROR engine 0: frame 2 (after the flow reset, port 0): verdict forward 1 FORWARD nat 0 0.0.0.0:0, model forward 0 POLICY_DENY nat 0 0.0.0.0:0
    ERROR reset_flow_rules: after the flow reset: first packet of 10.2.0.90 not refused by rule 1
    ERROR reset_flow_rules: after the flow reset: rule 1 word 0 reads 00000230, expected 0a02005a
    ERROR reset_bus_rules: after the bus reset: 1 rule operations reached the policy without a RULE_WRITE or RULE_READ
    ERROR reset_bus_rules: after the bus reset: rule 0 word 0 reads 000000b1, expected 00000000

After the flow reset rule 1 read 00000230 with 4167a35e 0fd0c8f3 000000a1 in words 2 to 4 (hash
key words), and after the bus reset rule 0 read 000000b1 0001ffff 0001ffff 0001ffff 00000010
(EGRESS_MAP and guard limits). The admitted packet of the denied host also left on port 1 and
showed in the port counters.

## Results with the register bus mend

With the register bus mend (f9cc508, 60571ab and aa2847d) merged onto these cases on a scratch
branch, every new check passes.

| Run | 25b48cc | with the mend |
|---|---|---|
| `make unit-regbus`, whole testbench | 8,396,991 passed, 118 failed | 8,396,924 passed, 0 failed, 58 s |
| in-flight sweep, done / not done / refused, flow reset of a write | 1 / 17 / 1 | 17 / 1 / 1 |
| the same, bus reset of a write | 8 / 10 / 0 | 16 / 2 / 0 |
| planted faults `rule_readback`, `rule_unissued`, `rule_lost` | | 45, 2 and 198 failed checks |
| `reset_flow_rules` | 10 errors, 58 s | pass, 61 s |
| `reset_bus_rules` | 6 errors, 63 s | pass, 56 s |
| CI set of `tests/cases/short.list`, three at a time | | 17 passed, 0 failed, `age_drop` failed as listed |

The wall times were taken with two cases at once on a machine with a load of about 17. Each case
simulates 1.38 ms, of which bring-up is 0.64 ms. The cases send no background traffic, because
the counter check at the end reads every port that saw a frame and took 0.8 ms with traffic on
all four. The existing `reset_flow_domain` and `reset_bus_domain` run the same resets in
mid-traffic. The rule part adds about 20 s to the register bus testbench, and plant runs of the
rule checks skip the configuration part.

## Not covered

- The policy's own write over four lane words is not cut by a reset in any run. At the top level a
  CONTROL write comes at least one SPI transfer after the rule command, when the write is over,
  and the testbench cannot drop the lock of a PLL. The unit sweep runs against a stand-in that
  tears a write in a simple way.
- Both resets at once (loss of lock of PLL B) are run after one write only, with no sweep.
- The counter event handshakes that the mend also moved to the power-on reset are not covered by
  these cases.
- The top-level cases need an even number of rule writes in bring-up. They count the operations
  at the policy port and fail if the count before the reset is even.
- At 25b48cc the interface said nothing of an operation in flight at a reset. The mend's
  interface text says that an accepted RULE_WRITE or RULE_READ is done exactly once, and the
  in-flight checks follow it. Whether a bus reset in the few cycles after the last data bit can
  lose the command is still not stated.
