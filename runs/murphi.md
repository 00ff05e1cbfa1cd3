# Murphi models of the flow engine

`make model` with rumur v2025.02.02 (Debian package), 4 verifier threads, C compiled with
`gcc -O2 -mcx16`, on the shared 15-core build machine at a load of about 9.

| Model | Size | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|
| messages | 2 rows of 2 slots, 3 packets, walk, 5 start states | 916,095 | 2,823,101 | 42 s | no error, every cover hit |
| pipeline | 2 rows, 2 contexts, 2 lock entries | 3,373,506 | 16,640,115 | 148 s | no error, every cover hit |
| pipeline, one row | 1 row, 3 contexts, 2 lock entries | 945,118 | 3,664,746 | 45 s | no error, every cover hit |

Every planted fault was reported, each within a few thousand states except the bound race, which
needs the walk to finish a row (254,394 states, 3 s).

| Model | Fault | Reported as | Trace |
|---|---|---|---|
| messages | BUG_NO_HOLD | translated packet forwarded without its alias | 10 steps |
| messages | BUG_CHAIN_CLEAR | one writer per row | 12 steps |
| messages | BUG_BOUND_RACE | a displaced key is within its home bound | 24 steps |
| pipeline, one row | BUG_CHAIN_CLEAR | datapath result without the lock | 16 cycles |
| pipeline, one row | BUG_JOIN_PAST_WAITER | a request overtook an older one waiting for its row | 15 cycles |
| pipeline, one row | BUG_WALK_WINS | one writer per row | 7 cycles |
| pipeline | BUG_RRB_NO_RECHECK | record taken while its beats are being written | 19 cycles |

## What the runs found

The first complete message model failed on a packet chained behind a translated first packet. The
second packet found the new primary, was forwarded with the new NAT port, and then the alias found
no room, so the primary was deleted and the port returned to the pool while a frame carrying it
had already been released (10 steps from the alias-with-no-room start state). Such a packet is now
held until the alias write is accepted and dropped with the first packet when the alias fails.
This is the planted fault BUG_NO_HOLD.

The walk's bound notes went stale when a key was inserted into a row after the walk had passed its
slice and before the bounds were lowered. The lowered bound then hid the new key (24 steps). Inserts
now report home and distance to the walk while it is in their row, as the specification says
(BUG_BOUND_RACE).

The first pipeline model took a recent record in the cycle that another row's write replaced the
entry, so the packet computed on another flow's record. The lookup now reads the beats and counts
the hit only if the entry's generation, validity and key are unchanged at the end of the read
(BUG_RRB_NO_RECHECK). A walk read that returns in the cycle its slice is preempted must be dropped,
or the walk and the packet both write the row (BUG_WALK_WINS).

The first pipeline model with three keys in two rows and three contexts reached 48 million states
in 10 minutes without finishing. It is checked instead as two rows with two contexts and as one row
with three contexts, which keeps every collision (a chain, a waiter and a later packet of the
chain's flow in one row; a second row competing for lock entries and recent records) within about
two and a half minutes.

Not checked: record contents, uncorrectable errors, resets and epochs, memory tags, and tables of
more than two lock entries or one recent record (see the models' README).

## Only packets chain

The flow arbiter no longer lets an alias or undo step join a packet chain, so the message model's
join test now asks both the holder and the joiner to be packets, and an undo step that receives a
chained record is an error (a recent record is still its to take). With the join test as it was,
the new error is reported ("undo step: chained record", 1 error found). With the new join test,
at commit 9b36247:

| Model | States | Time |
|---|---|---|
| messages | 879,565 | 38 s |
| pipeline | 3,373,506 | 161 s |
| pipeline, one row | 945,118 | 52 s |

The seven planted faults are caught as before.

## After the guard was put before the policy

A first packet now waits for its flood guard's answer before the policy request. The wait happens
while the packet holds its row lock, which the models already treat as a policy step of any length
(the message model's policy state and the pipeline model's stall), so neither model changed. They
were run again at commit 732b6f3 with `make model` (rumur v2025.02.02, 4 threads, the machine
loaded by other runs) to show that nothing else had drifted:

| Model | States | Rules fired | Time | Verdict |
|---|---|---|---|---|
| messages | 879,565 | 2,705,663 | 37 s | no error, every cover hit |
| pipeline | 3,373,506 | 16,640,115 | 180 s | no error, every cover hit |
| pipeline, one row | 945,118 | 3,664,746 | 58 s | no error, every cover hit |

All seven planted faults were caught again, under the same properties as in the table above.
The guard itself (its rates and refusals) is not in the models.
