# Flow engine testbench: repeatability, chain state and context-table errors

The flow engine testbench (`make unit-flow`, `tests/unit/flow`) was made repeatable and given
cases for chained packets after a change of their row and for errors in the arbiter's context
tables. No design file was changed.

## Cause of the differing counts

The run passed no seed to the simulator. Verilator then draws a seed from the system's random
source, so each run had its own memory latencies (18 to 180 cycles a read), ready patterns of
the channel, verdict and policy ports, policy latencies (130 to 387 cycles) and descriptor
handles. The number of checks follows from these, because several cases send traffic until
the walk reaches a row and every judged packet is a check. Timing-sensitive cases then pass or
fail with the draw. The initial values of `+verilator+rand+reset+2` were the same in every run,
because they use the seed given on the command line and that was always 0.

Two more effects made counts hard to compare. Random initial contents of the arbiter's block
and distributed RAMs turned every word read before its first write into a RAM error, about
1,600 corrected and as many uncorrectable events a run without any injected error. And the 600 s
wall-clock limit was close to the length of a run on a loaded machine (581 s here).

## Fix

- `make unit-flow` and `make unit-flow-selftest` pass `+verilator+seed+$(UNIT_FLOW_SEED)`,
  default 1. The testbench prints the seed and fails when none is given.
- The wall-clock limit is 1,800 s. The testbench's own limit of 40 million cycles is unchanged.
- The arbiter's RAMs start as zero, as block and distributed RAM leave configuration, which is
  a valid code word. The other registers keep random initial values.
- `row_fairness_chain` searched flow B with the same search as flow A, because the key search
  sets the inside address's low half itself, so B was A. B is now the search's next key.

## New cases

| Case | Change inside the chain | What a stale lookup state would do |
|---|---|---|
| `chain_after_insert` | first packet inserts at distance 4, past bound 0 | later packets write the wrong slot or insert again |
| `chain_after_refusal` | first packet refused by a full policy | next packet, a first packet in turn, inserts at the wrong slot or misses the bound raise to 1 |
| `chain_after_invalidation` | first packet meets a double error in the flow's slot, which is written empty | next packet takes the destroyed record instead of inserting again |
| `context_fields_single_error`, `lock_lookup_single_error` | one data bit flipped in `fields_table` or `lookup_table` while the packet waits for the policy | packet must be handled as without the error, one corrected event |
| `context_fields_double_error`, `lock_lookup_double_error` | two check bits flipped in the same words | data used as read, one uncorrectable event |

The context-table cases reach the words by name (`dut.arbiter.fields_table`,
`dut.arbiter.lookup_table`, `dut.arbiter.ctx_q[].lock`) and count the arbiter's own events
(`dut.arbiter.events[8]` and `[9]`), so a renamed table stops the build.

## Results

Whole runs, each line from the end of its log:

| Commit | Seed | Passed | Failed | Failing cases |
|---|---|---|---|---|
| 1b9cffd (main) | none given | 3,091 | 6 | line_rate_both_directions, alias_no_room (2), alias_full_chained_packet (2), walk_give_up_limit |
| 1b9cffd (main) | 1 | 3,206 | 6 | the same |
| 1b9cffd (main) | 2 | 3,147 | 6 | the same |
| this branch | 1, run twice | 3,307 | 7 | the same six and row_fairness_chain |

The two seed-1 runs of this branch gave identical logs. The three runs of main differ by 144
checks exactly as they differ in packets judged (2,947, 3,062 and 3,003), so the spread in
the count is the traffic that walk-paced cases such as `walk_give_up_limit` send until the walk
passes their row. No case changed between pass and fail over these draws. Cases whose outcome
depends on the draw are those with a timing bound or a timed setup: `line_rate_both_directions`
(3,265 to 3,271 cycles against 2,067), `walk_give_up_limit`, `row_fairness_chain`,
`recent_record_replaced_in_read`, `walk_bound_insert_race` and `translated_insert_during_walk`.

`row_fairness_chain` fails now that B is a second key: 32 writes of A fell between B's
acceptance and B's write, with 29 packets of A ahead of B, so three packets of A accepted after
B were written before it. B waited 752 cycles against a bound of 2,250. This is a listed miss.
The count assumes that a packet arrives at the row when the engine accepts it.

Faults planted in a scratch copy of `rtl/flow/hs_flow_arbiter.sv` (not committed), each run
through the whole testbench with seed 1:

| Fault | Old cases that fail | New cases that fail |
|---|---|---|
| a chain's next packet always takes the record left in the lock's words, also after a bad read or a job | none | `chain_after_invalidation` (ECC drops, no entry, slot differs) |
| the record left for the chain keeps the lookup's hit slot instead of the written one | `two_first_packets_one_flow` | all three chain cases |
| the lookup's stored home bound one too high | `two_flows_one_row`, `walk_bound_insert_race`, `home_slot_double_error` | `chain_after_refusal` |
| the handler's pass flag set after a bad read (the job's own clear still applies) | none | none |

The last fault changes nothing, because the invalidation job clears the flag again. With
`+plant=expect_all` every new expectation was reported as caught. The context-table cases
counted exactly one corrected or one uncorrectable arbiter event each, and the whole run
counted 2 and 2 against 1,626 and 1,628 (no seed) or 1,671 and 1,861 (seed 1) on main.

A few lines of the last run:

    case chain_after_insert at cycle 6918458
    case context_fields_single_error at cycle 6932724
      context 0 lock 0: 1 corrected and 0 uncorrectable RAM events
      arbiter RAM events: 2 corrected, 2 uncorrectable
    3307 passed, 7 failed

## Not checked

`make unit-flow-selftest` was not run as a whole; its `expect_all` run was. Other seeds than 1
and 2 were not tried, and neither were older commits, so the causes of the 2,845/11 and
2,900/18 counts are inferred from the mechanism above. A fault that drops the handler's write of
the lookup row was not run here. The context-table cases touch two of the seven tables, and a
double error is injected only in check bits, so data used as read after a double data error is
not checked. Nothing here covers a chained packet behind an undo step beyond
`alias_full_chained_packet`, which already fails.

## A whole run

With its time-out raised, `make unit-flow` with seed 1 ran to its end at 732b6f3 in 56 minutes on
the shared machine, where the 1,800 s limit had always stopped it before:

    FAIL line_rate_both_directions: 160 packets offered every 12 cycles took 3265 cycles to accept
    FAIL row_fairness_chain: 32 writes of A between B's acceptance and B's write, 29 packets of A were ahead
    FAIL walk_give_up_limit: no slice of row 30 was given up although packets for the row arrived during its reads (give-up events 32)
    unit flow: 5656 passed, 3 failed (exit 1)

At 3aa72e7, with the rebuild pass's locked slices and the descriptor's second NAT address, the
same run took 67 minutes and gave 5,689 passed and the same 3 failed. The three failures are the ones seen at da6a29b. The undo step's delete, which also failed there,
now agrees with the model. `make unit-flow-selftest` was not run.
