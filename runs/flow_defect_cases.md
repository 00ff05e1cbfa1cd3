# Flow engine testbench: cases for a changing channel request and for steps meeting packet chains

Two arbiter defects were reported against the flow engine. In the first, the read a context
offers to the SDRAM channel changes when a lower context comes to issue before the channel has
taken it, so the request link sends the header of one read and then another, and one read is
never answered. In the second, an alias or undo step whose key equals that of the packet holding
the row joins the packet's chain and is then handled as a packet. We added checks to the
testbench's channel model and four cases that drive these situations, and ran them on main's
arbiter and on the mended arbiter merged onto this branch. No design file was changed.

## Channel model

The request link sends a request's header word at the first cycle of the offer and again at its
acceptance, and the channel's intake keeps the first good copy. The testbench used to take the
request as it stood at acceptance, so a request that changed while offered was served as the
engine believed and nothing showed. The model now queues the header as first offered (a write's
data as accepted), which is what the channel does.

| Check | Where | Fails when |
|---|---|---|
| `offer_held` | every cycle, counted, one check per `settle` | a channel request, a verdict or a policy request changes or is withdrawn while offered and not taken (for a read every header field, for a write also its data), or a response arrives for a context tag with no read open |
| `read_answered` | once per `settle` | a context read taken more than 400 cycles before the end of `settle` has had no last response |
| `settle` time-out | as before | a packet gets no verdict within 40,000 cycles |

A changed read therefore shows three ways: the change itself, a tag served twice (the existing
"reused while its read is outstanding" check), and the lost read as a time-out and an unanswered
tag. Reads of the walk (tags 30 and 31) are not followed by `read_answered`. New knobs let a case
stall the channel (`req_stall_until`) or take one request in N cycles (`req_ready_period`), and
`+case=` takes a comma-separated list.

## Cases

| Case | Drives | Checks |
|---|---|---|
| `read_issue_change` | a translated flow T, then 16 runs of a new translated first packet A (context 0) with four replies of T (contexts 1 to 4) sent 0 to 28 cycles after A's primary write was taken, while the channel takes nothing for 60 cycles more than that offset, or one request in four cycles for 200 cycles more | the channel model's checks above, every packet forwarded and judged by the model, the table against the model; a setup check that some cycle had two contexts waiting to issue while a read was offered and not taken |
| `undo_behind_packet_chain` | the alias window of the next NAT port N filled with 16 flows, then runs of a translated first packet P with two packets of its flow 12 and 24 cycles behind, the alias row's reads slowed to 240 cycles, a fourth packet Q 0 to 300 cycles after the alias read was taken, and the channel stalled 320 cycles after Q, meant to keep Q on the primary's row across the undo step's request (see below for why it does not) | all four packets dropped with `TABLE_FULL`, the primary gone, N free again for the next run, the model |
| `undo_behind_reply_first_packet` | the same full window, then 15 runs of P with a packet from P's remote host to (NAT address, N) 12 to 348 cycles later, reads 40 cycles and policy answers 300 cycles | both dropped with `TABLE_FULL`, the primary gone, the model |
| `alias_behind_reply_first_packet` | 14 runs of a translated first packet P with room in its alias window, and a packet R to (NAT address, N) 40 to 430 cycles (0.4 to 4.8 us) later, reads 40 cycles and policy answers 300 cycles, then a reply | P leaves with `REWRITE_SRC` to (NAT address, N), R is forwarded, exactly one entry holds the reply key and it is an alias, the later reply leaves with `REWRITE_DST` to P's inside endpoint, the model |

The interface's "Where requests meet" leaves free whether R comes before the alias step (a first
packet of its own key, whose entry the alias then overwrites) or after it (a reply). The model
takes packets in the engine's order, so R is judged after P only when it left as a reply.
Otherwise it is left out, because the alias overwrote its entry in place and the model's table
is then the same as without it. R's own verdict is still checked to be a forward.

Every case breaks off its sweep at the first time-out, since a lost read keeps its context and
the later runs would only repeat it.

## Results on main

Each case ran in a process of its own with seed 1 (`make unit-flow-cases UNIT_FLOW_CASE_JOBS=3
UNIT_FLOW_TIMEOUT=5400`, commit 633a6cb on main's design files). Every new case failed, and
`two_flows_one_row` passed with 56 checks.

| Case | Passed | Failed | What failed |
|---|---|---|---|
| `read_issue_change` | 27 | 10 | the second run: a read changed while offered, tag 1 served twice, the tag 0 read never answered and its packet timed out |
| `undo_behind_packet_chain` (12-cycle sweep, no stall) | 232 | 5 | the table only, through the known zeroing delete, not the defect; see below |
| `undo_behind_reply_first_packet` | 109 | 18 | the primary stayed in 13 of 15 runs (offsets 12 to 300 cycles), and the table |
| `alias_behind_reply_first_packet` | 110 | 47 | P untranslated and no alias in every run shown, later replies untranslated, the model |

    cycle 3344323: request changed while offered,  read row 084a first 25 count 1 tag 1 became  read row 0cab first 41 count 1 tag 0
    FAIL read_issue_change: read tag 1 reused while its read is outstanding
    FAIL read_issue_change: time-out, 1 descriptors without a verdict after 40000 cycles
    FAIL read_issue_change: reads never answered, tags 0 (sent at 3344348)
    FAIL undo_behind_reply_first_packet: offset 12, the primary of the undone insert stayed at slot 586383
    FAIL alias_behind_reply_first_packet: offset 40, the first packet left with forward 1 nat 0 00000000:0, expected c0000201:1024
    FAIL alias_behind_reply_first_packet: offset 40, 1 entries under the reply key, alias at slot -1
    FAIL alias_behind_reply_first_packet: offset 40, a later reply left with forward 1 nat 0 00000000:0

`undo_behind_packet_chain` does not reproduce the reported sequence on main. In its first
version the fourth packet came 0 to 288 cycles after the alias read in steps of 12, with the
channel running as usual. Every packet was dropped with `TABLE_FULL` and every primary deleted,
and the case failed only through the known delete that zeroes the slot. We then stalled the
channel for 320 cycles once the fourth packet was accepted (commit c20c932), to keep its write
and so the row across the undo step's request. Run alone on main, it gave 161 passed and 5
failed, again all five on the table, with every packet dropped with `TABLE_FULL` and every
primary deleted in all 16 runs, 12 of them with the fourth packet accepted before the alias
read was answered. The write list of each primary slot shows only the insert and the delete, so
none of the later packets wrote anything. The testbench's tick never advances (`tick_cycles` is
all ones and the model is given tick 0), so a packet of a flow whose side is already seen
changes nothing in the record, releases the row right after its lookup and never waits for the
channel. To make it hold the row, it would have to miss the recent records (32 writes of other
slots between the primary's write and its lookup, with a much slower alias read) so that its
table read is stalled, or the tick would have to advance with the model taking the engine's
tick. Neither was tried here, so this case cannot show that the mend of the first reported
sequence works.

After the first run of `alias_behind_reply_first_packet`, P's untranslated verdict left its port
taken in the pool but not in the testbench's list, so the later runs expected one port lower than
the pool gave. This follows from the first failure and does not occur when P is translated.

## Results with the mended arbiter

Branch area-arb (da6a29b) was merged onto this branch at c20c932 in a scratch branch (de9e8d3),
and the four cases and `two_flows_one_row` ran in one process with seed 1.

| Case | Result |
|---|---|
| `two_flows_one_row` | passed |
| `read_issue_change` | passed, 16 runs, 399 cycles with two contexts waiting to issue while a read was not taken |
| `undo_behind_packet_chain` | every packet dropped with `TABLE_FULL` and every primary deleted in all 16 runs, 12 of them with the later packet before the alias read's answer; failed on 16 of 81 slots |
| `undo_behind_reply_first_packet` | both packets dropped with `TABLE_FULL` and the primary deleted in all 15 runs; failed on 15 of 81 slots |
| `alias_behind_reply_first_packet` | passed, 14 runs |

The run ended with 580 passed and 10 failed. Every failure is a slot that the model keeps with
its record and bound after the delete and that the engine wrote as all zeros:

    FAIL undo_behind_packet_chain: slot 585987 (row 9156, 3) beat 0: model 430000ff40, memory 5c00000000
      write of slot 585987 at 3380113: 0000000000000000000000000104221105473153cb0000040a0100060000ff50
      write of slot 585987 at 3380840: 0000000000000000000000000000000000000000000000000000000000000000

This is the known miss listed for `alias_no_room`, a delete after an alias without room that
zeroes the slot and loses its bound. The two undo cases will fail until it is mended, although
their own expectations hold.

## Whole testbench

A whole run with seed 1 was started on this branch (main's design files, the new checks and
cases) and on the merge with the mended arbiter. Neither had finished when this record was
written, both being in the rebuild pass after `reset_flow_nat_rebuild`'s reset, 3.57 million
cycles in. Up to there both show the same failures as main's listed ones and no others:
`line_rate_both_directions` (3,271 cycles to accept 160 packets), `row_fairness_chain`,
`alias_no_room` and `alias_full_chained_packet` (the zeroing delete, two lines each) and
`walk_give_up_limit`. So the offer checks found no changing request, verdict or policy request
in the earlier cases on main, where the channel is ready on 80% of cycles at random. The later
cases, the totals and `unit-flow-selftest` were not seen.

## Run time

`make unit-flow-cases` from an empty `build/unit_flow` took 67 min 14 s of wall time with three
processes at a time on a shared machine (load average about 16 on 15 cores): 2 min to build and
two rounds of about 33 min. Nearly all of it is the rebuild pass that every process runs after
reset (3,342,845 cycles, about 1,900 cycles a second here). The cases themselves take 19,500
(`read_issue_change`), 35,500, 30,600 and 23,100 cycles. With all five processes at once it is
one round. This is far from a short CI step, and it stays so while each process starts with the
rebuild pass: at the speed the whole testbench reached before (about 12,000 cycles a second),
the pass alone takes about 4.6 min.

## Not covered, and weaknesses seen

- `undo_behind_packet_chain` does not reach the reported sequence (see above), because no packet
  of an existing flow writes anything while the tick stands still. Any case that needs such a
  packet to hold its row until a write is taken meets the same limit.
- After a lost read, `read_answered` fails again in every later `settle` of the run, since the
  context's tag stays open.
- The two deletes of an expired translated flow are made by the aging walk under its own lock,
  and the lock port never chains the walk, so no delete step can join a packet chain and no case
  was built for it.
- `read_issue_change` counts its setup through the arbiter's context states by name and code
  (`dut.arbiter.in_state[4]`, the read-issue state), so a renumbered state makes the setup check
  fail or pass wrongly. The other checks do not depend on it.
- The undo cases also compare the primary's slot with the model, so they fail as well through
  the known delete that zeroes the slot (listed for `alias_no_room`) as long as that remains.
- The responses are driven by the testbench, which holds them by construction, so the response
  side of the channel is not checked against the engine here.
- Every process first runs the rebuild pass after reset, 3,342,845 cycles, which on this machine
  took about 29 minutes, against a few seconds for the cases themselves. Logs are buffered and
  appear only when a run ends, so a run stopped by its time limit leaves an empty log.
  `UNIT_FLOW_TIMEOUT` (1,800 s) is shorter than one case took here.
- `make unit-flow-selftest` was not run, so the `expect_all` round of the new expectations was
  not seen.
