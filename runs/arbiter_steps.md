# Flow arbiter: requests held while offered, steps kept out of chains

Two defects of `rtl/flow/hs_flow_arbiter.sv` were reported from the customer's test runs. Both
are mended at their cause, and a simulation check now stops any run in which a request to the
SDRAM channel changes while it waits.

## Read request changed between its header words

The request link (`hs_sdram_request_link`) sends a read as its header twice and a write as the
header and four data words, and the channel takes the request only with its last word. The intake
queues the first good copy of each header pair. The arbiter held the channel for the source that
had it (`source_busy`, `source_held`), but the read source named its context as
`lowest(in_state[C_ISSUE])` in every cycle. A lower context that came to issue one cycle after
the first header word therefore changed row, slot, count and tag under the second word. The intake
queued the first context's read twice and the second context's never, and that context kept its
lock and its packet for ever.

The issuing context is now kept in the triplicated port registers (`misc_q.issue_ctx`) while a
read is held, so every field of the read comes from one context until it is taken. We went through
the other sources the same way. A handler write holds its slot and record in the handler's own
registers until `handler_write_accepted`, and the walk keeps its write and its check, fix and
rebuild reads in one state until its ready. A walk slice read was the one exception: a packet that
takes the row while the read is held in the link makes the walk give the slice up and drop its
`read_valid`. The arbiter kept offering the read, and when it was taken it was counted as the
walk's next read with a live tag, so data read before the packet's write could reach the walk if it
had taken the row again. Such a read now goes out whole with a stale tag (`walk_read_orphan`), and
the walk is not told that it was taken. On the response side the response link holds a response
(its FIFO is not popped) until the arbiter takes it.

The checks sit under `` `ifdef VERILATOR `` like the datapath's spacing check, so synthesis does not
see them, and a failed check ends a Verilator run with `$error`. The arbiter checks that its request
neither changes nor leaves while it waits and that a response it has not taken stays in place.
`hs_sdram_request_link` checks that a request it is sending does not change, and
`hs_sdram_response_link` that its response stays until taken, so the flow engine testbench, the
SDRAM channel testbench and the top-level testbench all carry one. The link does not flag a request
that leaves unsent, because the requester drops its request as the flow domain's reset reaches it,
a few cycles before the link's own synchronized reset. The SDRAM channel testbench does exactly that
at its flow-domain reset, and the first version of the link's check stopped it there. A read's data
field is not sent and is not compared.

## Alias and undo steps chained as packets

The lock port chained every request whose key equalled the holder's, and a release always sent the
next chained context to `C_READY` (or `C_LOOKUP` when the record could not be passed), which is the
packet path. An undo step that queued for the primary's row behind a packet of the primary's flow,
or an alias step behind a first packet of the reply key, was fed to the datapath as a packet with
the holder's record. The primary then stayed in the table with its NAT port handed out again, or the
alias step wrote the plain entry back as a flow with both sides seen.

A request now chains only when neither it nor the holder is a step. The step phases are coded with
bit 2 set (`PH_ALIAS` moved from 3 to 5), and the lock port's key compare in its second stage also
looks at that bit of the agent and of the holder, so the chain test costs two 32-way selects of one
bit and no new register. A step behind packets of its key, or a packet behind a step, queues like a
request of another key and reads the row when the lock reaches it, still in arrival order. The
walk's two deletes of a translated flow never chained, because the walk never joins a chain.

The test team's second case also left two entries under one key. When a packet to (NAT address, N)
looks for its alias before the alias step writes it, it goes on to the lock of its own row. If the
alias step holds that row first, the packet's locked lookup finds the alias, which a packet lookup
did not count as a hit, and the packet was inserted beside it. Such a packet now ends its lookup as
a handler job (`J_LOCKLESS`) that writes nothing, releases the row and starts the lockless alias
lookup again, so it goes on as a reply. In the other order the packet is a first packet of its own
key, and the alias step now overwrites a flow entry under the reply key as well as an alias, as the
reference model already did. The specification ("Chaining", "Translated flows") and the interface
("Where requests meet") now say both.

## Results

`make unit-flow` with seed 1 on main and on this branch (the mends of both defects), under
Verilator 5.046. Both runs took about 75 minutes on the shared machine at a load of 15 to 19, most
of it the two rebuild passes of 3,342,845 cycles each. A first run of main under `make unit-flow`
was stopped by its 30-minute time-out before it printed anything.

| Run | Passed | Failed | Failing cases |
|---|---|---|---|
| main (25b48cc), seed 1 | 3,319 | 7 | line_rate_both_directions (3,271 cycles for 160 packets), row_fairness_chain, alias_no_room (2), alias_full_chained_packet (2), walk_give_up_limit |
| this branch (da6a29b), seed 1 | 3,319 | 7 | the same seven, with the same figures |

None of the seven listed misses comes from these defects. The two `alias_no_room` and the two
`alias_full_chained_packet` misses are table compares of the undo step's delete: the handler
writes the deleted primary as a zero record with its bound (memory `6f00000000` against the
model's `700000ff40` in beat 0), where the specification clears the entry type alone. Their
expectations on verdicts and on the primary's removal passed before and after. The new request
and response checks did not fire in the run of the mended code.

The cases written for these defects on the testbench's own branch (`read_issue_change`,
`undo_behind_packet_chain`, `undo_behind_reply_first_packet`, `alias_behind_reply_first_packet`)
were run from a scratch merge of that branch, one process a case, seed 1. That testbench also keeps
the request header as first offered, as the link and intake do, so a changed request shows there as
a lost read.

| Case | Before the mends | After |
|---|---|---|
| `read_issue_change`, with the arbiter's check added (1d2343e) | the check stops the run at cycle 3,344,323, see below | 133 passed, 0 failed, 398 cycles with two contexts waiting to issue while a read was not taken |
| `alias_behind_reply_first_packet` | not run here | 157 passed, 0 failed |
| `undo_behind_reply_first_packet` | on main, from that branch's own run: 18 failed, 13 of them "the primary of the undone insert stayed" | 122 passed, 5 failed: the primary goes in every run, the 5 are table compares of the zeroed undo record |
| `undo_behind_packet_chain` | on main, from that branch's own run: 5 failed, all table compares of the zeroed undo record | 232 passed, 5 failed, the same table compares |

The check firing on the unmended arbiter, with the testbench's own offer check in the line before:

    cycle 3344323: request changed while offered,  read row 084a first 25 count 1 tag 1 became  read row 0cab first 41 count 1 tag 0
    %Error: hs_flow_arbiter.sv:988: Assertion failed in hs_flow_engine_tb.dut.arbiter: channel request changed while it waited: row 84a first 25 tag 1 became valid 1 row cab first 41 tag 0
    %Error: rtl/flow/hs_flow_arbiter.sv:988: Verilog $stop

Other runs on this branch:

| Run | Result |
|---|---|
| `make lint` | clean |
| `make unit` | every testbench passes, the policy proof holds |
| `make unit-sdram` | 113,150 passed, 0 failed (after the link's check was narrowed, see above) |
| top-level cases `nat_both_directions`, `crossed_nat_rows`, `two_flows_one_row`, `reset_flow_domain` | all four pass (51 s, 54 s, 37 s, 56 s), built before the link's check was narrowed |
| `make synth-units UNITS='engines.0..engine.arbiter'` | 21,197 LUT sites against 21,199 on main |

| Arbiter alone | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|
| main (25b48cc) | 18,653 | 139 | 378 | 9,937 | 12 | 21,199 |
| this branch (d6e6522) | 18,651 | 139 | 378 | 9,957 | 12 | 21,197 |

The 20 more flip-flops are mostly the held issuing context and the stale walk-read flag, in three
copies each.

## Not run or not checked

`make test-short-ci` as a whole, seed 2 of `make unit-flow`, `make unit-flow-selftest` and `make
model` were not run. The Murphi message model still lets an undo step join a packet chain, where it
takes the chained record, so it no longer describes the arbiter on that point and should be brought
in line. The undo step's zeroed delete record is a separate fault and is not mended here. The
`source_busy` and `source_held` registers that hold the channel for one source are single
flip-flops, not triplicated, so an upset there can still change a request between its words. The
restart of a packet that finds its alias under its lock costs an extra alias read. The longer
offsets of `alias_behind_reply_first_packet` are meant to reach it, but how many runs did was not
counted.
