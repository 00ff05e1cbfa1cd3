# Rebuild pass scrub

After a clk_flow reset the rebuild pass read every row to mark the NAT ports in use, but wrote
nothing. A record with a single error and an empty slot with a double error in a row the pass had
read were both left as they were, while the specification has the pass scrub and invalidate like
the walk. The pass reads without locks so that it can yield to packets, and a write from such a
read could race a packet's write, so the mend could not simply write back what the pass read.

## Fix

The pass still reads a quarter row (16 slots) at a time without a lock and marks ports from that
read. It now also keeps which half of those 16 slots met a corrected or an uncorrectable error (two
triplicated bits). Each such half is then taken as an ordinary 8-slot slice of the walk: it waits
under the pass's pace rule (32 quiet cycles or the slice credit), takes the row lock with the
walk's give-up rule, reads the slots again and writes back only what that read calls for. A packet
that rewrote the slot in between leaves nothing to write. Such a slice expires nothing, deletes no
reserved entry, makes no pair check and leaves bounds and notes to the next pass. The reference
model has a matching `rebuild_slice` step, which the flow engine testbench calls when it sees a
locked slice during the pass.

## Runs

| Run | Before (732b6f3) | After |
|---|---|---|
| top-level `rebuild_scrub` | fails, 5 errors: record and slot 63 not written, CORRECTED rises again on the flow's next packet | passes (74 s) |
| flow engine case `rebuild_scrub_under_lock` | 54 passed, 3 failed | 57 passed |
| reftest `rebuild_scrubs_and_invalidates` | 5 checks fail with the scrub left out of the model's rebuild | `make reftest` 5,607 passed |
| `make unit-flow-cases` | | 12 of 12 pass (`rebuild_under_load` 1,357 checks) |
| top-level `reset_flow_domain`, `reset_flow_full_load`, `ecc_flow_record`, `ecc_home_slot`, `counter_nat_pool_empty` | | 5 passed |

The failing lines of the top-level case on the unmended design:

    1087718.0 ns ERROR rebuild_scrub: record slot 00052 beat 2 holds a0c0000046, a0c0000246 expected after the rebuild pass
    1087718.0 ns ERROR rebuild_scrub: slot 0007f beat 3 holds cb00200010, cb00000000 expected after the rebuild pass

The walk synthesized alone grew from 3,059 to 3,083 LUT sites (853 flip-flops, 8 block RAMs as
before). Out of context with seed 1 it reached 60.80 MHz against 57.80 MHz for 732b6f3 on the
same day, both far below the 120 MHz target and with the same worst path (voted control state into
the next control word). Seeds 2 and 3 were not run.

## Left open

A slot with an error is read twice during the pass, so the channel's corrected and uncorrectable
counters and the walk's RAM events count it twice, as the model does. Each such slot costs one
more paced read, up to two slice credits (about 15 us) under load; the effect on the pass's length
was not measured. The model's `rebuild_pools` still scrubs, at the end of the pass, any slot that
holds an error, including an upset made behind the pass, which the design leaves to the walk. The
top-level case covers channel 0 with no traffic, and no simulation covers the "expires nothing"
rule, because the flow engine testbench holds the time tick at 0.
