Gateway firewall specification
==============================

The gateway is a four-port gigabit stateful firewall with source NAT on
the LFE5U-85F (grade 8, CABGA756). By default the ports form two
bump-in-the-wire pairs, 0 with 1 and 2 with 3, and each pair has an inside
port and an outside port. Every frame is received in full into its port's
receive ring. The port checks the FCS, parses the IPv4 header and hashes
the canonical five-tuple, and then sends a descriptor to one of two flow
engines while the frame waits in the ring.

Each flow engine owns one SDRAM channel and the half of the flow table in
it. The engine reads the flow record, updates the TCP state, timers and
NAT fields, writes the record back, and only when the write has been
accepted does it send a verdict to the port. The port releases its frames
strictly in arrival order. A forwarded frame is read out of the ring,
rewritten when the flow is translated, and sent through the crossbar to
the egress port. A dropped frame is skipped.

First packets of a flow also meet the policy, 1,024 rules shared by both
engines, and the flood guard of their ingress port. An aging walk in each
engine visits every slot of its channel once a second. It expires idle
flows, scrubs the SDRAM, lowers probe bounds and checks that both halves of
each translated flow are still present.

Upsets at cruise altitude are handled throughout. Control state is
triplicated and voted, every RAM word carries SECDED, and a double error in
a flow record drops the frame and the flow, which must then re-establish.

Units and clocks
----------------

============================= ===== ================ ==== ================================================
Unit                          Count Clock            EBRs Job
============================= ===== ================ ==== ================================================
Port (``hs_port``)            4     rx_clk[p],       21   RGMII, MAC, FCS, parser, hash, 32 KB receive
                                    clk_sys,              ring, reorder buffer, NAT rewrite, ARP
                                    clk_flow
SDRAM channel                 2     clk_sys,         4    SDR controller at 125 MHz, beat SECDED, bank
(``hs_sdram_channel``)              clk_flow              scheduler, refresh, table initialization
Flow arbiter                  2     clk_flow         12   request queue, 32 row locks, chaining, recent
(``hs_flow_engine``)                                      records, alias steps, verdict release
Flow datapath                 2     clk_flow         0    TCP state, sequence and window checks, timers,
(``hs_flow_datapath``)                                    NAT fields
Policy lane (``hs_policy``)   8     clk_flow         8    128 rules each, one rule a cycle
Flood guard                   4     clk_flow         0    smoothed rates, half-open throttle, one
(``hs_flood_guard``)                                      MULT18X18D each
Aging walk and NAT pool       2     clk_flow         10   walk, expiry, scrub, bounds, pair check, port
                                                          bitmap
Register bus and crossbar     1     clk_bus,         4    SPI slave, voted configuration, counters,
(``hs_regbus``,                     clk_sys,              MDIO, 4x4 crossbar, descriptor and verdict
``hs_crossbar``)                    clk_flow              switches
============================= ===== ================ ==== ================================================

The EBR column is per unit, 204 of the device's 208 in all (``make synth``). The clocks come
from two PLLs because 90 MHz and 125 MHz have no common VCO frequency in
the 400 to 800 MHz range.

=========== ========= ============================================================
Clock       Frequency Source
=========== ========= ============================================================
clk_ref     25 MHz    reference oscillator on the LLC PLL input (bank 6)
rx_clk[p]   125 MHz   RXC of PHY p on PCLKT0_0, PCLKT0_1, PCLKT1_0 and PCLKT1_1
clk_sys     125 MHz   PLL A, 25 MHz reference times 20, VCO 500 MHz divided by 4
clk_sys90   125 MHz   PLL A, 90 degree (2 ns) copy of clk_sys for the RGMII TXC pins
clk_sdram   125 MHz   PLL A, 3.5 ns (157.5 degrees) after clk_sys, for the SDRAM pins
clk_flow    90 MHz    PLL B, VCO 450 MHz divided by 5
clk_bus     50 MHz    PLL B, VCO 450 MHz divided by 9
=========== ========= ============================================================

No clock is divided in logic. The clock constraints of the pin plan must
give exactly these frequencies, which ``make pins`` checks.
Every crossing is a Gray-pointer FIFO (``hs_async_fifo``),
a handshake (``hs_cfg_sync``, ``hs_pointer_link`` for the receive ring's
word pointers, which move a frame at a time, or ``hs_config_link`` for the
register bus's configuration, a parity-sealed transfer register with a
toggle) or a
triplicated two-flop synchronizer (``hs_sync``), and each one is listed
with its routed delay bound in the clock and reset plan.

Flow table
----------

Each channel holds 2\ :sup:`20` slots of 32 bytes in two 8M x 16 parts
and one 8M x 8 part. A slot is one burst of eight 40-bit beats, and a
2 KB SDRAM row holds 64 slots. The table address, record layout and beat
code are given under "Data formats", and the lookup rule under "Lookup and
insert".

We use linear probing inside the row of the home slot. The probe window is
the home slot and the 15 slots after it, wrapping within the row, so every
access of one lookup falls into one SDRAM row and one row lock covers it.
Each slot carries a 4-bit probe bound, the farthest distance at which a key
homed there sits. A lookup costs one burst when the key is in its home
slot or the bound is zero, and otherwise a second read of slots 1 to the
bound. At 576K entries a table (512K flows and 64K aliases) 14% of keys sit
away from home and nonzero bounds average 1.4 slots, which gives the 1.2
reads a packet used in the budgets.

An insert needs the first empty slot of the whole window. When the slots
already read hold no empty one, the engine reads the rest of the window
(bound + 1 to 15), and it does so only after the policy has permitted the
flow, so only permitted first packets pay for this. The insert writes the
new entry and, when its distance is above the home slot's bound, writes
the home slot again with the raised bound. Both writes fall under the lock
of the row.

A delete writes the slot empty with every field zero but its bound, so
probing past the hole still works. Bounds are lowered only by the aging
walk. A slot read with an uncorrectable error is written back empty with
bound 15, as "Lookup and insert" requires.

A translated flow has two entries in one channel. The primary entry sits
under the flow's key. The alias entry sits under the reply key, in which
the inside endpoint is replaced by the NAT address and NAT port, and it
holds the primary key and the primary's slot. The channel of a key that
carries a NAT address is chosen by the NAT port's low bit, and each channel
hands out ports of its own parity, so both entries always share a channel
and engine.

SDRAM interface
---------------

Each channel runs its parts at 125 MHz on clk_sys with CAS latency 3. The
SDRAM clock pins are driven from clk_sdram, 3.5 ns after clk_sys, and every
other SDRAM output and input uses the I/O cell registers on clk_sys. Beat 0
of a read is captured 5 cycles after the cycle in which the READ command
is registered out (``READ_CAPTURE``). Between the last beat of a read and a
write the controller leaves two idle bus cycles, so the parts have released
the bus before the FPGA drives it. The phase, the capture cycle and the
idle cycles follow from the I/O timing budget (run record "Bank scheduler
and SDRAM channel", "SDRAM interface timing"), which allows phases of 2.8 to
4.1 ns.

Every access is closed with auto-precharge. The controller refreshes 8192
times in 64 ms, which is twice what a 128 Mb part with 4096 rows needs.

After configuration the controller holds COMMAND INHIBIT on the pins for
200 us, then issues PRECHARGE ALL, eight AUTO REFRESH commands 16 cycles
apart and LOAD MODE REGISTER, and clears the table. A later clk_sys reset,
the board's ``reset_n`` included, does not wait again. The SDRAM I/O
registers have no reset, and the channel sees the reset on a clk_sys edge,
so a reset never cuts a command short at the parts and CKE stays high.
From that edge the controller drives NOP with every DQM set for 16 cycles,
which is longer than any access or refresh in progress needs to end, and
then PRECHARGE ALL. A row left open by the reset is therefore closed about
160 ns after it (run record "Resets of the SDRAM channel and the receive
clock watch"), far inside tRAS max (120 us). While the reset lasts the
controller refreshes every 7.8 us, and when it ends it runs the eight
refreshes, the mode register and the table clear as after power-up.

Flow engine
-----------

Requests
~~~~~~~~

An engine takes requests from four sources: descriptors from the ports,
alias and delete steps that it makes itself, the aging walk, and pair
checks. A descriptor is accepted at most every 12 clk_flow cycles
(7.5 million a second), so one engine can carry all four ports at
minimum-size frames. Every request names a row, and the arbiter compares
that row with the 32 entries of its lock table.

Lock table
~~~~~~~~~~

A lock entry holds the locked row, the key of the current holder, the
length of its chain and the tail of the queue of requests waiting for the
row. The row, state and queue pointers are triplicated with a voter inside
the compare loop. The key of each entry is kept in the engine's context
RAM (SECDED), because only the one entry whose row matches needs its key
compared. At most one entry holds a given row.

The lock table has one port, which handles one operation at a time in
three cycles (compare, key, update). There is no bypass, so every
operation sees the table as the previous one left it. When several
operations wait, the port serves releases first, then the walk's release,
then alias and delete steps, then the walk's lock, and descriptors last.

A request to a free row takes a free entry and issues its read, unless
the recent records hold its record. One entry is kept for the aging walk
alone, so the walk always finds one. When no entry is free, new
descriptors wait in the port FIFOs.

Chaining
~~~~~~~~

A request whose key equals the holder's joins that entry's chain, unless a
request with a different key is already waiting for the row. The lock
passes down the chain. Each chained packet works on the record that its
predecessor produced, taken from the datapath without a memory read, and
writes its own result back. The entry is cleared only when the last
packet of the chain has had its write accepted by the channel.

Once a request with a different key is waiting, later packets, including
packets of the holder's flow, queue behind it. Each row is therefore
served in order of arrival, and a busy flow cannot starve another key in
its row. When the lock clears, the first waiting request takes the row and
issues its own read. The channel serves accesses to one row in the order
it accepted them, so that read sees every write made before it.

Two packets of one flow that arrive from different ports (the two
directions, or two ingress ports mapped to one flow) are chained in the
order the engine accepted them. That order is free, and the reference
model follows the engine's order.

Only packets chain. An alias or undo step (see "Translated flows") that
finds a packet of its key holding the row queues behind it like a request
of another key, and so does a packet that finds a step holding the row. A
chained request is handed its predecessor's record for the datapath,
which a step has no use for, and a packet behind a step must read what
the step wrote. Queuing keeps the row's arrival order all the same.

Recent records
~~~~~~~~~~~~~~

The arbiter keeps the last 32 records it wrote, write-through and SECDED
coded, each tagged with its slot. Every write to the channel passes
through the arbiter, the aging walk's included. A write of a slot already
in the buffer replaces that copy and makes it the newest, and otherwise
the oldest copy leaves, so the buffer holds the last 32 slots in write
order. The record takes four words, and a copy's tag is invalid while they
are written. A miss in the buffer is always safe, because the table holds
the same data. A corrupted tag could hide a stale copy from the write that
should replace it, so each tag is held with check bits (see Upsets), a tag
with an error is never used, and a write clears every tag that names its
slot.

Packet lookups, alias lookups and alias inserts search the buffer by key
first. A request that finds a buffered record with its own key in its
window takes it without a read, so a heavy flow costs one write a packet.
The walk and the pair checks always read the table. The four words take
several cycles to copy, and another slot's write can replace the entry in
that time. A hit therefore counts only when, at the end of the copy, the
entry's tag is still valid and names the same slot and the copied record
holds the request's key. Otherwise the request reads the table.

Memory tags
~~~~~~~~~~~

Requests to the channel carry a 5-bit tag. A read's tag is the number of
the context that issued it, so no tag is allocated and no read waits for
one. The walk's reads alternate between tags 30 and 31. Writes need no
tag.

First packets
~~~~~~~~~~~~~

A packet whose lookup misses is a first packet. TCP flows start only from
a SYN without ACK, and any other TCP packet without an entry is dropped
with ``NO_FLOW`` before the flood guard, which does not count it. A first
packet asks its port's flood guard, and when admitted it is sent to the
policy with its row lock still held. The engine waits the six cycles of
the guard's answer before it sends the request, so a refused packet never
takes a place in a policy batch. A second
packet of the same new flow therefore chains behind the first, and after
the insert it works on the inserted record instead of inserting again.

When the policy permits the flow, the engine inserts the entry and writes
it. When it denies, or the policy is full, nothing is written, the lock is
released and the packet is dropped. Chained packets of a refused flow then
find no entry and are handled as first packets in turn.

Translated flows
~~~~~~~~~~~~~~~~

A first packet on an inside port that matches a permit rule with the nat
bit set is translated. The engine takes a NAT port from its pool, inserts
the primary entry under the row lock and releases that lock. It then hashes
the reply key and inserts the alias as a request of its own, with a new
lock on the alias row. The packet's verdict is released only when the alias
write has been accepted. A packet never holds two locks, so two first
packets whose rows cross cannot deadlock. Packets chained behind the first
packet are held with it until the alias write has been accepted, because
they carry the new NAT port. The same holds for a packet that takes the
primary's row after the first packet released it and finds a translated
primary whose insert is still on the in-progress list. Its verdict waits
until the alias write has been accepted. When the insert is undone, every
such packet is dropped with ``TABLE_FULL`` along with the first packet.

When the alias window has no empty slot, the engine undoes the insert. It
takes the primary's row again, deletes the primary, returns the NAT port
and drops the packet with ``TABLE_FULL``. The undo step is a request for
the row like any other, so it takes its turn in the row's arrival order
(see "Chaining"). An uncorrectable slot read during the alias step or
the undo step also ends in the undo, so the packet is dropped with
``TABLE_FULL`` and not ``ECC`` (see "NAT" in the shared rules). When an
entry of either type is found under the alias key, the engine overwrites
it. Its NAT port was free in the pool, so no translation uses the entry.
A flow entry there can come from a packet to the NAT address and port
that took the alias row before the alias step did (see below).

A packet whose key carries a NAT address first looks for its alias
without a lock. When it finds no entry, or finds a flow entry, it is
looked up again under the lock of its own row like any other packet.
When this second lookup finds the alias, because the alias step wrote it
in between, the packet releases the row without writing and looks the
alias up again without a lock, so it goes on as a reply. A packet to a
NAT port whose first packet is still at the policy therefore ends in one
of two ways. If it takes the alias row first, it is a first packet of
its own key, and the alias step then overwrites the entry it inserted.
Otherwise it is a reply through the new alias. A
reply of a translated flow finds the alias. The engine then locks the
primary's row under the primary key, so both directions of the flow chain
with each other, and reads the primary at the slot the alias gives. It
checks that the primary is a translated flow with the alias's primary key
and NAT port. If it is not, the packet is dropped with ``NAT_STALE``.
The reply holds no lock on the alias row, so it never writes the alias
back, even after a corrected read, and the walk scrubs it instead.

A translated flow is deleted in the same two steps in reverse. The primary
is deleted under its lock, then the alias under its own, and the NAT port
goes back to the pool when the last of these writes has been accepted.

Each engine keeps a triplicated list of 8 translated inserts and deletes in
progress, each with its primary slot and NAT port. An operation enters the
list when it takes its NAT port or starts its delete and leaves when its
last write has been accepted. A ninth operation waits for a free place.

Verdicts
~~~~~~~~

A verdict leaves the engine only after the write-back of its packet has
been accepted (and, for a translated first packet, the alias write). A
dropped packet that changed nothing needs no write. Verdicts of both
engines are switched back to their ingress ports, where each port keeps a
reorder buffer of 128 places indexed by ``seq[6:0]``. The port releases
its frames strictly in arrival order, so each port's frames leave in the
order they arrived and its ring is freed in order.

Policy
------

The 1,024 rules are held in eight lanes of 128 rules. All lanes scan
together, one rule a cycle, so a scan takes 128 clk_flow cycles
(1.42 us). A scan compares every rule against a batch of up to eight first
packets from either engine, and each packet keeps the lowest rule index
that matched. The match rule is given under "Policy" in the shared rules.

A scan starts as soon as the lanes are free and a batch is waiting, even a
partial one. First packets that arrive during a scan fill the next batch.
At most two batches wait behind the one being scanned, so a first packet
has its answer within three scans plus the pipeline, 387 clk_flow cycles
(4.30 us). A first packet that finds both
waiting batches full is dropped with ``POLICY_FULL``, counted, and sets
STATUS bit 12.

Requests from the two engines that arrive in one cycle enter the batch
engine 0 first. The policy returns the request's tag, the matched flag,
the rule index and the permit and nat bits.

A rule write from the register bus is held until the scan in progress has
finished and takes effect between scans. A scan in progress always sees
the old rule, and every later scan sees the new one. The rule RAMs are
scrubbed in the gaps between scans. The policy holds ``rule_ready`` low
from the cycle after it takes a write or read until the rule is written or
read. When the flow domain is reset in that time, the register bus offers
the operation again, and the policy takes it in its second cycle out of
reset, ahead of any scan, so a rule that the reset left part-written is
never scanned.

Flood guards
------------

Each port has a flood guard in clk_flow that keeps smoothed rates of SYNs
without a flow, first packets and ICMP echo requests without a flow, and
throttles admissions while a rate is over its limit. The arithmetic is
given under "Flood guard" in the shared rules. A first packet asks the
guard of its ingress port before it goes to the policy, and a refused one
is dropped with ``FLOOD``. Both engines can ask the same guard in one
cycle, and engine 0 is then served first. Each guard updates its three
rates at the end of every interval with one MULT18X18D block, one rate
after another, which takes 8 cycles, so a ``GUARD_CYCLES`` value below 8
runs as 8.

NAT ports
---------

Each engine keeps a pool of the 32,256 NAT ports of its own parity as a
bitmap of 504 SECDED words (the allocation rule is under "NAT" in the
shared rules). The pool serves both port pairs, so a port is unique across
both NAT addresses. That allows 64,512 translations, and about 64,000 in
practice because one channel's pool runs out first. A translated first
packet that finds its channel's pool empty is dropped with ``NAT_EMPTY``.

A port is freed when the last write that deletes its pair has been
accepted, and never while the pair is on the in-progress list. After a
clk_sys reset the table is empty, so the pool is refilled as all free.
After a clk_flow reset alone the table is kept and the pool is rebuilt
(see "Aging walk").

ARP and other non-IPv4 frames
-----------------------------

Frames with EtherType 0x0806 are forwarded to the other port of the pair
without a flow lookup. They take their place in the port's release order
with a verdict made at the port, so they leave in order with the IPv4
frames around them.

An ARP request that arrives on the outside port with the pair's NAT address
as its target protocol address is answered by that port and not forwarded.
The reply is sent on the same port, because the crossbar lets a port
send to its own egress, with ``PORT_MAC[p]`` as the source
and sender hardware address, the request's target protocol address as the
sender protocol address, and the requester's addresses as the target. The
sender protocol address is therefore the NAT address that the request
matched at the end of its reception, even when ``NAT_ADDR`` has changed
before the reply leaves. Translated replies (``REWRITE_DST``) are sent to
the inside host with ``INSIDE_MAC`` of the pair as their destination MAC.

One 802.1Q tag is accepted and kept. Frames of any other EtherType are
dropped at the port and counted, as are IPv4 frames that cannot be
processed (fragments, ICMP types other than echo, other protocols), which
are dropped with ``UNSUPPORTED``. An invalid or truncated IPv4 or L4
header, such as a TCP data offset below 5, is counted in
``RX_MALFORMED``. Frames dropped at the port never take a place in the
release order.

Aging walk
----------

The walk visits its channel's 16,384 rows in slices of 8 slots, 8 slices a
row. It starts a slice every ``WALK_CYCLES`` clk_flow cycles (default 680),
which visits the 131,072 slices of a channel in 0.99 s. When a slice is
late the next one starts as soon as the current one ends, so the pass
catches up after give-ups. Slices missed while the table was not ready are
caught up in the same way, back to back, once it is ready.

A slice takes the row's lock through the arbiter like any other request,
reads its 8 slots with one read of count 8 and writes back the slots it
changed. The walk reads at low priority. A packet request for the row that
arrives while the walk is still reading makes the walk give the slice up
and retry it. A walk lock request that finds the row held also counts
as a give-up. When a packet preempts the walk in the cycle that the walk's
read data returns, the preemption wins and the data is dropped, so the
walk never writes from it. After 4 consecutive give-ups of one slice the
next attempt is not preempted. It queues behind the row's holder, and
packets to that row queue behind it. Once the walk starts writing it holds
the row for at most 1 us.
The walk keeps its place (row and slice) between slices.

For each slot the walk does the following:

- corrects a single error by writing the slot back (scrub)
- writes a slot with an uncorrectable error back as empty with bound 15
- deletes a flow whose age exceeds the timeout of its state (see
  "Timeouts"), and for a translated primary starts the two-step delete,
  except for a primary whose NAT port is on the in-progress list, which is
  never expired
- deletes an entry of the reserved type (3), which no packet makes
- hashes each live key and notes, for its home slot, the farthest distance
  at which a key homed there sits

After the last slice of a row the walk lowers each slot's bound to the
distance noted for it. It does so only when slices 0 to 7 of the row ran
in order in this pass, so notes from a row entered in the middle (after a
reset, for example) are never used. A bound is only ever lowered. The
walk then visits again only the slices that hold a slot whose bound drops,
and writes those slots with the new bound. A packet may insert into the
row between the walk's slices. Every insert passes through the arbiter,
which reports the insert's home slot and distance to the walk while it is
in that row, and the walk merges them into its notes. Without this, a key
inserted behind the walk would be left beyond its lowered bound. A slot
invalidated after an uncorrectable read is reported in the same way, as
an insert at distance 15 from that slot, so its bound of 15 stays for
this pass.

The walk also checks every translated flow from both ends. For a primary
it reads the alias window without a lock, and for an alias it reads the
primary slot. When the other half is missing or does not match, the walk
locks the surviving half's row, reads it again and deletes it if it is
unchanged, then frees the NAT port. A primary or alias whose pair is on the
in-progress list is skipped, because its other half may not be written
yet.

After a clk_flow reset alone the first pass is a rebuild pass. It reads
every row without locks, a quarter of a row (16 slots) at a time, and marks
the NAT port of every translated primary and every alias as taken. It
scrubs single errors and invalidates slots with an uncorrectable error like
the walk, but it expires nothing, deletes no entry of the reserved type and
makes no pair checks. A read without a lock can race a packet's write, so
nothing is written back from it. Each half of the quarter in which that
read met an error is then taken as a slice of the walk, with the row's lock
and the walk's give-ups, read again and written back as the walk decides
from the new read. For example, a record with a single error in row 1 is
written back corrected once the pass has read that row, and an empty slot
of the row with a double error is written empty with bound 15. Such a slice
leaves bounds and notes to the walk's next pass. Until the pass ends,
translated first packets are dropped with ``NAT_EMPTY``, and STATUS shows
the rebuild running. The rebuild pass marks aliases too, so an alias whose
primary was lost keeps its port until the walk deletes it.

A rebuild read holds the channel's data bus for about 1 us, so the pass
yields to packets and takes only the bus time they leave. Each read waits
for the marks of the one before, and then for 32 clk_flow cycles in which
the engine has no packet in sight. A slice taken under the lock waits for
its turn in the same way. A packet is in sight while its descriptor is offered,
while it waits for the lock port or a row, and from its lock to the return
of its last table read. The 32 cycles are more than the packet spacing of
one channel at line rate (30 cycles), so a busy engine rarely leaves such a
pause. When none comes, a read goes anyway on every two slice credits (2 x
``WALK_CYCLES``), the ordinary walk's share of the bus. The pass takes
92 ms on an idle channel, about 0.5 s under the first traffic mix and 1 s
when the engine is never quiet (see "Sizes and margins").

Protocol models
---------------

The row locks, chains, recent records, alias steps and aging walk of an
engine form a memory-ordering protocol. Two Murphi models check it with
rumur at the smallest size at which requests collide. ``make model`` runs
them outside CI. It fails when a model reports an error, leaves a cover
unhit, runs past five minutes or does not build, and then plants seven
faults and fails unless each one is reported.

========== ================================== ============================= ========= =====
Model      Contents                           Size                          States    Time
========== ================================== ============================= ========= =====
messages   arbiter, channel, three packets    2 rows of 2 slots, every key  916,095   42 s
           and the walk exchanging messages,  homed in slot 0, 5 start
           where a message that its receiver  states
           does not expect is an error
pipeline   the arbiter one clk_flow cycle a   2 rows, 2 contexts, 2 lock    3,373,506 148 s
           rule: lock-table port, one-cycle   entries (one kept for the
           datapath, channel queue of two a   walk)
           row, one recent record written
           over four cycles, the walk
pipeline   as above                           1 row, 3 contexts, 2 lock     945,118   45 s
                                              entries
========== ================================== ============================= ========= =====

The models check one writer per row, the latest record in every update,
one flow's packets served in arrival order, no request granted a row ahead
of an older request waiting for it, a key stored once and within its home
bound, a free NAT port used nowhere, the recent record equal to the table,
no walk write of an old record, no translated packet forwarded before its
alias write is accepted, and that every packet gets a verdict and the
engine can always drain.

The message model leaves out the TCP state (an update only advances a
version), policy denials, uncorrectable errors (broken pairs are start
states instead), bounds above 1 and more than one recent record. The
pipeline model leaves out record contents, the alias steps, replies, first
packets and the policy wait, and merges the compare and key stages of the
lock port into one cycle, which changes only the latency. Neither model
has memory tags, epochs or resets, and neither has more than two lock
entries. Three keys in two rows with three contexts did not finish within
ten minutes (48 million states), so the pipeline model is checked in the
two smaller forms above, which between them keep every collision. The
testbench covers what the models leave out.

The first runs found four faults, and each decision below removes one.
The testbench case named beside each counterexample replays it in the
RTL (``make unit-flow``).

================================================= ===================================== =====================================
Counterexample                                    Decision                              Testbench case
================================================= ===================================== =====================================
A packet chained behind a translated first        Chained packets are held until the    ``alias_full_chained_packet``
packet is forwarded with the new NAT port, then   alias write is accepted and dropped
the alias finds no room and the port returns to   with the first packet when it fails
the pool (10 steps)                               ("Translated flows")
A key inserted into a row after the walk has      Inserts report home and distance to   ``walk_bound_insert_race``
passed its slice is hidden by the lowered bound   the walk while it is in their row
(24 steps)                                        ("Aging walk")
A recent record is taken in the cycle that        A hit counts only when the entry is   ``recent_record_replaced_in_read``
another slot's write replaces it, so the packet   unchanged at the end of its read
works on another flow's record (19 cycles)        ("Recent records")
A walk read that returns in the cycle of the      That read data is dropped             ``walk_read_at_give_up``
slice's give-up reaches the walk, and the walk    ("Aging walk")
and the packet both write the row (7 cycles)
================================================= ===================================== =====================================

Two more counterexamples, from planted faults, and the crossed start state
are replayed as well.

=================================================== ========================== ==================================
Counterexample                                      Fault or start state       Testbench case
=================================================== ========================== ==================================
Three back-to-back packets of one TCP flow, each    ``BUG_CHAIN_CLEAR``        ``line_rate_both_directions``
seeing the sequence edge of the one before                                     (160 packets)
A chain of key A, then key B on the same row, then  ``BUG_JOIN_PAST_WAITER``   ``row_fairness_chain``
more packets of A, where B is served before the
later A
Two translated first packets whose primary and      crossed rows start state   ``translated_rows_cross``
alias rows cross
=================================================== ========================== ==================================

Clocks and resets
-----------------

Each domain has its own active-low reset, asserted asynchronously and
released through a triplicated synchronizer. The board's ``reset_n``
resets every domain. A domain is also reset alone by the events below,
and by the reset bits of CONTROL (Gateway firewall interface, "STATUS and
CONTROL").

================ ================================ ===========================================
Domain           Reset alone by                   Effect
================ ================================ ===========================================
rx_clk[p]        RXC of port p stopped (seen from  frame in reception discarded, the port's
                 clk_sys), CONTROL bit 12+p        outstanding frames become drops
                                                   (``RESET``), other ports carry on, the port
                                                   recovers alone once RXC is steady
clk_flow         CONTROL bit 8                     every outstanding frame becomes a drop
                                                   (``RESET``), locks, queues, chains,
                                                   recent records and flood guard rates
                                                   clear, the table is kept, NAT pools are
                                                   rebuilt
clk_sys          loss of lock of PLL A,            the flow domain and every port's receive
                 CONTROL bit 9                     side are reset with it, the table is
                                                   initialized again and every flow must
                                                   re-establish
clk_bus          CONTROL bit 10                    SPI and bus logic restart, configuration
                                                   and counters are kept
================ ================================ ===========================================

A clk_flow reset keeps the table, but not every write that was on its
way. Writes that are still in the request crossing to the SDRAM channel
when the reset is asserted are lost, and writes that the controller has
already taken complete. A flow whose last write was lost goes on from its
previous record.

A loss of lock of PLL B resets clk_flow and clk_bus together. While
RXC is missing the port's receive side is held in reset. It is released
after 15,650 steady RXC toggles as seen from clk_sys (the port toggles a
signal every 8 receive clocks), which is at least 1 ms even with RXC
200 ppm fast. Every clk_sys reset, the board's included, starts each
receive side in this state, so it waits for the same toggles whether or
not RXC was already running.

A clk_sys reset takes the flow domain with it because the SDRAM channels
lose every request that the engines had outstanding. Coming out of reset,
each engine looks at its channel. When the channel is initializing the
table, the engine refills its NAT pool as all free. Otherwise it runs the
rebuild pass. Both clear the recent records and the in-progress list, since
these are reset with the domain. Ports reopen only when STATUS bit 0 (table
ready) is set again, about 70 ms after a clk_sys reset.

No port accepts a transfer while the logic behind it is in reset. The
descriptor and verdict FIFOs are cleared on both sides when either side's
domain is reset, and the side that stays up sees them as empty and
refusing. The register bus answers with status bit 0 set for a unit in
reset. The first transfer in the first cycle after a reset ends is accepted
normally.

Reset epochs
~~~~~~~~~~~~

Transfers that cross a domain carry a 2-bit epoch. An epoch is a
triplicated counter that only the board reset clears, and it advances each
time its domain comes out of reset.

- A descriptor carries its port's epoch, and the verdict returns it. A
  port's epoch advances when its receive side or the flow domain comes out
  of reset. The port discards any verdict whose epoch is not its current
  one, so a verdict for a frame that was already turned into a drop can
  never release a new frame with the same ``seq``.
- A memory request carries the flow domain's epoch, and the response
  returns it. The engine discards responses of an older epoch, so a read
  issued before a clk_flow reset can never be taken as the record of a new
  request.

A domain stays in reset until what it had outstanding to its neighbours
has drained or been discarded. A port's receive side is released only when
every verdict of its old epoch has come back and been thrown away, and the
flow domain only when its channels have answered or dropped every read of
its old epoch. At most one old epoch is then in flight, so 2 bits are
enough.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

A crossing whose two ends are reset by different resets must behave the
same whichever end is reset alone. Every crossing follows one of three
patterns.

- A handshake that carries an operation or an event count runs both ends
  on the power-on reset, brought into each clock by a synchronizer of its
  own. These are the register bus's rule operations and guard rate reads,
  and each domain's (event, count) pairs to the counters. A level that a
  counter holds (NAT_PORTS_TAKEN) crosses as such a pair whenever it
  differs from the value sent last, and that value is held on the
  power-on reset too, so a domain reset neither loses nor repeats it. A
  domain reset clears the logic around the handshake but not its toggles or its held
  word, so no operation or pair is issued twice, issued by the reset or
  lost once the handshake has taken it. The rule handshake echoes an
  operation only when the policy has finished it. A flow domain reset
  before that clears the flag that marks it issued, and the bus offers it
  again once the domain is back (see "Policy").
- A handshake that copies state may clear an end with its domain, because
  a repeated copy only loads the value again. These are the configuration
  links and copies, the epoch, time and release number Gray codes, the
  receive ring's two pointer links, and status levels. The receive ring's
  source end clears its held pointer on a reset of the receive side, which
  happens alone only while the ring is flushed and both pointers restart
  at zero.
- The descriptor, verdict and SDRAM request and response FIFOs are emptied
  on both sides when either side is reset, as above. The SDRAM channel's
  response credits are reset to full while the flow domain is in reset and
  for 16 cycles after it, so a credit toggle cleared by that reset is
  never counted. The channel's clk_sys side takes both the flow and the
  sys domain reset through synchronizers that assert as well as release on
  a clk_sys edge. The request intake is reset by either, and the scheduler
  beside it, which adds each commit of the intake to its queue tails, by
  the sys reset only, so a flow reset can never arrive in the middle of a
  cycle that carries a commit.

The run record "Resets at clock crossings" lists every crossing with the
resets of its two ends and the outcome of each reset alone.

Upsets
------

Control state (FSM states, pointers, credits, sequence numbers, lock
tables, epochs, reset synchronizers) and the configuration registers are
triplicated with ``hs_tmr_reg``, or with ``hs_sdram_power_reg`` for the
SDRAM controller's init state, which only configuration clears. Each
register feeds its next value from the voted output, so a flipped copy is
rewritten on the next load. The
three copies carry a keep attribute, are placed in three separate regions
of each unit, and the netlist is checked for three copies of each.
The register bus keeps its own copy of the configuration in a SECDED
block RAM and sends it a group at a time to one triplicated copy in each
domain that uses it, so every configuration value in use is voted. The
SDRAM scheduler's bank heads are plain registers with a parity bit, loaded
from the request store, which holds every queued header under SECDED. A
head that fails its parity check is dropped and loaded again.
Disagreements between copies are not counted, because even a compare of
two copies costs about 0.6 LUT a bit. Registers that hold data rather than
protocol state, such as the SDRAM read tokens' fields and the ports' time,
are held once like the other data registers, so an upset there is not
masked.

In the flow arbiter the lock links of each lock entry, the next context
and after step of each context and each context's lock are written and
read by one port at a time. They are held in three distributed RAM copies,
each word with the check bits of the (72,64) code that its data bits can
set. A read votes the three copies bit by bit and decodes the voted word,
so an upset copy is outvoted and a bit hit in two copies is still
corrected. A corrected or uncorrectable read is counted only in the cycle
its word is used, and an uncorrectable one raises the alarm while the
arbiter goes on with the voted word. Every word is written before each
use, which is its scrub. The copies are not yet placed in separate
regions.

The flow arbiter's recent-record tags are a cache directory rather than
control state, so each tag is held once in flip-flops with the (72,64)
check bits over its valid bit and slot. A tag is checked at the end of
every copy that used it. A tag with an error, single or double, is cleared
and the copy counts as a miss, so the request reads the table. A write to
the channel clears every tag that names its slot, so an upset that turns
one tag into the slot of another cannot leave a stale copy behind, and a
tag that an upset hid from its write fails its check before it is used.

Every RAM word carries SECDED, in block RAM and distributed RAM with the
(72,64) code and in SDRAM with the beat code, which also covers the beat's
address. A single error is corrected and counted. Every block RAM word is
scrubbed within 100 ms by a background reader that rewrites corrected
words, and the SDRAM is scrubbed by the aging walk once a second. Block
RAMs whose words pass through and are rewritten within microseconds have
no background reader: the ports' descriptor and verdict queues, the SDRAM
channels' FIFOs and the walk's slice buffer. The flow arbiter's twelve
block RAMs have none either, so an idle context's words can keep an upset
for longer than 100 ms. A policy
lane only checks its rule words in line, and when one has a single error
it repeats the scan after the scrubber has rewritten the word.

A double error or address error in a flow record or alias invalidates the
entry (written empty with bound 15) and drops the frame with ``ECC``, or
with ``TABLE_FULL`` when it was met while inserting an alias. The
flow must re-establish, and a translated flow's other half is removed by
the walk's pair check. A double error in any other RAM word is handled as
follows:

================== =========================================================
RAM                Double error outcome
================== =========================================================
receive ring       an error while the frame is sent ends it with TX_ER and a
                   wrong FCS, so the next hop drops it, and an error in its
                   first data word keeps it off the wire, both with outcome
                   ``ECC``
reorder buffer     the frame is dropped with ``ECC``
recent records     the copy is discarded and the record read from the table
recent-record tag  the tag is cleared and the record read from the table,
                   after a single error as well, and the event is counted
                   as corrected
context RAM        the packet is dropped with ``ECC`` and its lock released
context tables     the arbiter's per-context and per-lock fields in distributed
                   and block RAM (the home-slot and primary-slot tables
                   among them) are used as read, with the event counted and
                   the alarm raised
walk notes, bounds read as 15, so the row's bounds are not lowered in that pass
policy rule        the rule acts as a deny rule that matches every packet
                   until it is written again, so no flow that it might have
                   denied is let through
NAT pool word      its 64 ports stay taken until a rebuild pass
counters           the counter restarts from zero
================== =========================================================

Every uncorrectable event sets STATUS bit 1 and raises the alarm pin until
the bit is cleared. All ports stay closed after power-up until the table
has been initialized.

Age drop and clock offset
-------------------------

Every frame must cross port to port within 40 us at full load. We measure
from the first bit of its SFD at the ingress pins to the first bit of its
preamble at the egress pins. At exactly full load a port cannot drain a
backlog, whether it comes from a policy wait or from clock offset. Each
frame is stamped with a 20-bit clk_sys time in units of 32 ns (4 cycles)
when its first byte after the SFD arrives. The stamp is taken one count
early, so it is never late. The time wraps every 33.5 ms, far beyond any
wait a frame can see. The age is checked when the egress MAC takes the
frame's first byte at the start of the preamble, and a frame older than
1,232 units (39.42 us) is dropped with ``AGE`` and counted. A frame that
grows too old while its first byte waits at the crossbar is withdrawn in
the cycle before it would pass the limit and dropped in the same way. It
never reaches the wire, and it does not use its port's turn at the
crossbar, because a turn is counted only when the MAC takes a first byte.
Under overload every ingress port mapped to an egress therefore keeps its
share of frames. The remaining 0.58 us covers the
fixed receive and transmit delays and the 32 ns step of the stamp, so the
limit holds for every forwarded frame.

Clock offset alone builds such a backlog. A link partner sending at line
rate with a clock 200 ppm faster than clk_sys delivers 200 ns more frame
time each millisecond than the egress can send.

========================================== ==============================
Quantity                                   Value
========================================== ==============================
excess arrival time at 200 ppm             1 ms x 200e-6 = 200 ns a ms
time until the backlog reaches 39.42 us    39.42 us / 200 ns a ms = 197 ms
age drops after that, 64-byte frames       1.488 Mpps x 200e-6 = 298 a s
age drops after that, 1518-byte frames     81,274 fps x 200e-6 = 16 a s
========================================== ==============================

The testbench checks every forwarded frame against 40 us and, with one
egress port overloaded, that frames are dropped for age. A case with a
drifting link partner clock is not written yet.

Configuration flash and fallback image
--------------------------------------

The FPGA boots in master SPI mode from a configuration flash on bank 8.
The flash holds two images and a jump command. The device loads the
primary image from address 0. When that image fails its CRC check, the
device reads the jump command in the last 256 bytes of the flash and loads
the fallback image from the address the command gives. The board
supervisor reloads the device (PROGRAMN) when it sees a configuration
upset.

An uncompressed LFE5U-85F image holds 13,294 frames of 1,136 bits
(15,101,984 bits, 1.89 MB), up to 479 KB of block RAM contents for the
208 EBRs, and the per-frame CRC and padding, about 2.4 MB in all. Each
image gets a 4 MB region, and we assume a 64 Mbit flash with 24-bit
addresses.

=================== ===================== ================================
Address             Size                  Contents
=================== ===================== ================================
0x000000            4 MB                  primary image
0x400000            4 MB less 64 KB       fallback image
0x7F0000            64 KB less 256 bytes  unused
0x7FFF00            256 bytes             jump command to 0x400000
=================== ===================== ================================

The fallback region and the last sector are write-protected in the flash.
The flash size is an assumed figure, and a larger part moves only the jump
command to its own last 256 bytes. The fallback image is built from the
same sources with the ``FALLBACK`` parameter of ``hs_top`` set. It keeps
all PHYs in reset, leaves the SDRAM idle and the alarm low, and answers on
the SPI bus. ID, VERSION and STATUS read as in the
primary image, with STATUS bit 2 set, and every other address answers with
status bit 0.

Sizes and margins
-----------------

The figures below are derived from the requirements and the plan, and
recomputed here. They are estimates until the scheduler model, the long
runs and place and route measure them.

Bus use
~~~~~~~

A channel moves a slot in a burst of 8 beats at 125 MHz (64 ns), so it can
do 15.6 million bursts a second, of which 70% (10.9 million) is the usable
budget. Four ports at 64-byte frames (84 byte times on the wire) carry
4 x 1.488 = 5.95 Mpps, which is 2.98 Mpps a channel when balanced.

The fixed costs are the same at every mix. The walk reads 2\ :sup:`20`
slots a second (1.05 million bursts, 6.7%) and we allow writes for 10% of
slots (0.7%). Refresh comes 128,000 times a second (see "SDRAM
interface") and takes 12 cycles with the precharge (96 ns, 1.2%), and with
the wait for every bank to close it costs about 1.5% of the bus. A read
followed by a write costs two idle bus cycles (see "SDRAM interface") and
a write followed by a read three (CL 3), so we charge 5 cycles (40 ns) a
packet for turnaround when reads and writes alternate.

================================ ============ ============ ============
Item (per channel)               Mix 1        Mix 2        Mix 3
================================ ============ ============ ============
packets (Mpps)                   2.98         2.98         5.95
reads a packet                   1.2          1.45         0
writes a packet                  1            1            1
packet bursts (million a s)      6.55         7.29         5.95
packet share of the bus          41.9%        46.7%        38.1%
turnaround                       11.9%        11.9%        0.5%
walk, walk writes, refresh       8.9%         8.9%         8.9%
total                            62.7%        67.5%        47.5%
plan                             about 56%    about 62%    about 45%
================================ ============ ============ ============

Mix 1 is 512K flows without NAT. In mix 2, 64K translated flows carry half
the packets. Outbound translated packets need 1.2 reads like any other, and
replies (a quarter of all packets) need the alias lookup and the primary
read, 2.2 reads, so a packet averages 0.75 x 1.2 + 0.25 x 2.2 = 1.45. In
mix 3 four single-flow ports hash into one channel, and chaining and the
recent records serve every read. Mix 3 turnaround comes only from the
walk's reads (131,072 slices x 40 ns). The three mixes stay below 70% with
turnaround charged on every packet, 3 to 7 points above the plan's figures
because the plan assumed some grouping of reads and writes and a quarter
of the refresh. Mix 2 is the tightest, 2.5 points below the limit.

In mix 3 the bank can be the limit before the bus. When all four flows
home in one bank (1 in 512 sets of four random flows), every write is a
row miss in that bank and takes 15 cycles from activate to the next
activate (tRCD 3, 8 data, tWR 2, tRP 3 with auto-precharge). The bank is
then busy 5.95 million x 120 ns = 71% of the time, which bounds the channel
at 8.3 million writes a second, still above the 5.95 million needed.

The cycle model of the bank scheduler (run record "Bank scheduler and
SDRAM channel", "Scheduler model") confirms these figures with real device
timing and the controller's refresh rate. It groups reads ahead of writes, so it sees less turnaround
than charged above.

============================ ======= ======= =======
Bus use, scheduler model     Mix 1   Mix 2   Mix 3
============================ ======= ======= =======
data, walk included          49.5%   54.2%   45.7%
turnaround                   7.5%    7.8%    0.5%
refresh                      1.5%    1.5%    1.5%
total                        58.5%   63.5%   47.7%
============================ ======= ======= =======

The model places the four single flows of mix 3 in one bank, the worst
case, and saturates that bank at 7.62 million writes a second, close to the
15-cycle bound.

Latency
~~~~~~~

The worst single frame is a 1518-byte first packet of a translated flow
that meets every wait once.

========================================================== ==========
Step                                                       Time
========================================================== ==========
receive 1518 bytes, FCS and ring commit                    12.2 us
descriptor crossing, arbiter, three reads of the window    1.3 us
aging walk holding the row (unpreempted attempt)           2.3 us
flood guard (6 cycles), policy two batches ahead (387)     4.4 us
primary write, alias hash, lock, lookup and write          1.5 us
verdict crossing and release                               0.3 us
behind a 1518-byte frame on the egress wire (1538 bytes)   12.3 us
total                                                      34.3 us
========================================================== ==========

The plan gave 32.8 us with a walk hold of 1 us. A walk attempt that is no
longer preempted holds the row through its read as well, up to 1.3 us for
8 slots (the scheduler model's worst slice, 1,256 ns, and the crossings),
and then through its writes, up to 1 us.

During a rebuild pass the walk holds a row only for a slice with an error,
as in the line above. A frame's reads can instead
wait behind the rebuild read sent before the frame came in sight, and
behind one read on the slice credit for every 15 us that the frame stays in
sight. Each takes about 1.1 us of bus, so two stay within the walk's line
above.

A first packet of another flow that arrives just after a first packet has
locked the same row waits for that one's lookup, guard, policy and primary write
(5.9 us) before its own steps. It reaches 37.8 us, or 40.1 us if the walk
also holds the row. That is beyond the age limit, so such a frame can be
dropped with ``AGE``. At the policy's full rate a row sees 171 first
packets a second (5.63 million over 32,768 rows), so about one first packet
in a thousand shares its row this way, and it needs every other wait as
well to reach the limit.

Buffers
~~~~~~~

=========================== ===================================== ==================
Buffer                      Need                                  Size
=========================== ===================================== ==================
receive ring                40 us at line rate is 5,000 bytes,    32 KB (262 us)
                            plus one frame in reception (1.5 KB)
reorder buffer              40 us of 64-byte frames is 60 frames  128 frames (86 us)
policy waiting batches      answer bound 387 cycles (4.30 us)     2 batches of 8
lock entries                see below                             32 a channel
in-progress list            2.8 M/s x 1.6 us = 4.5 operations     8 a channel
=========================== ===================================== ==================

Receive timing
~~~~~~~~~~~~~~

A port's receive side runs on its own rx_clk (125 MHz) and takes one byte
a cycle. The MAC holds the FCS back, so its end pulse comes in the cycle
after the last byte before the FCS. The table counts cycles from that
pulse for a frame that the port keeps and whose key ends as late as any
can, an ICMP echo without data, whose identifier ends two bytes before
the FCS. Its hash starts a cycle before the end pulse and takes 28 cycles.

=================================================== ======
Step                                                Cycle
=================================================== ======
parse result                                        2
tail word, then the two header words                3 to 5
commit, front end idle again                        6, 7
next frame's start pulse at the minimum gap         20
hash done                                           27
descriptor chunks                                   28 to 32
next frame's protocol byte in the parse registers   48
=================================================== ======

The minimum gap is 12 bytes of idle and 8 of preamble and SFD, so the
next frame can start 13 cycles after the front end is idle. The
descriptor of a committed frame waits for its hash while the next frame
arrives, and it reads the parse registers for the last time in cycle 31,
17 cycles before the next frame's header reaches them. A frame of any
legal length, header layout or protocol therefore leaves its descriptor
before the next frame needs the registers. A frame dropped at the port
frees the front end by cycle 6 at the latest.

A hash belongs to the frame whose key started it. The writer forgets a
finished hash when the next one starts, so the late hash of a runt, or of
any other frame dropped while its hash still runs, is never taken for
the hash of the frame after it. Hash starts are at least 62 cycles apart
at the minimum gap, because a key ends no later than the last byte before
the FCS (a start in cycle 1) and no earlier than byte 37 of the next
frame (a start in cycle 63).

Policy rate
~~~~~~~~~~~

Eight first packets a scan of 1.42 us give 5.63 million first packets a
second, against 5.95 million at line rate from four ports. With Poisson
arrivals at 3 million a second, a scan time brings 4.27 first packets on
average, and 17 or more, enough to overflow two waiting batches, with
probability 2.6e-6. About one first packet in 800,000 is then refused with
``POLICY_FULL``. The plan's "no loss at 3 million a second" holds only to
that level. At 2.5 million a second the same tail is 2.3e-7.

Locks
~~~~~

The locks held at once are the arrival rate times the hold time (Little's
law). An ordinary packet holds its row from the lock to the accepted
write, about 0.7 us with one or two reads. A first packet holds it through
lookup, policy and the primary write, up to 5.7 us, and its alias step
takes a second lock for about 1.5 us. The walk holds at most one.

============================================== ==============================
Case (per engine)                              Locks
============================================== ==============================
mix 1 at line rate, no new flows               2.98 M/s x 0.7 us = 2.1
first packets at the policy's rate, balanced   2.81 M/s x (5.7 + 1.5) us + 1
                                               = 21.2
first packets at the policy's rate, all in one 5.63 M/s x 7.2 us + 1 = 41.5
engine
============================================== ==============================

Thirty-two entries cover the balanced worst case with 10 to spare. An
engine that receives nearly all first packets runs short of entries,
slows its intake and lets its ports' FIFOs fill. Nothing deadlocks,
because a packet never holds two locks and alias steps take free entries
first. The skewed case needs a sender that steers keys by the NAT port's
parity, and the flood guards limit it.

Walk pace
~~~~~~~~~

============================================ ================================
Quantity                                     Value
============================================ ================================
slices a pass                                16,384 rows x 8 = 131,072
slice interval for one pass a second         1 s / 131,072 = 7.63 us, or
                                             686 clk_flow cycles
``WALK_CYCLES`` default                      680, a pass in 0.99 s
bus share of the walk's reads                131,072 x 8 x 64 ns = 6.7%
rebuild read on an idle channel              16 x 67 ns through the response
                                             link, and the crossings, 1.4 us
rebuild pass on an idle channel              65,536 x 1.4 us = 92 ms
rebuild pass with the engine never quiet     65,536 x 2 x 680 cycles = 0.99 s
============================================ ================================

A pace of 61 cycles (678 ns a slice) would read 8 slots every 678 ns, 76%
of the bus for the walk alone. The 1% left over from 680 cycles lets the
walk catch up on slices it has given up.

On an idle channel a rebuild read is bounded by the response link, which
hands the engine one slot every six clk_flow cycles, so the pass reads 73%
of the bus rather than all of it. Under load its length depends on how
often the engine is quiet for 32 cycles, which the scheduler model measures
(run record "Rebuild pass pace").

============================ =========== ====== ============ ===============
Load (scheduler model)       Rebuild bus Pass   Lookup mean  Lookup 99.9%
============================ =========== ====== ============ ===============
idle                         73.1%       92 ms  none         none
mix 1, ordinary walk         none        none   295 ns       1,008 ns
mix 1                        12.8%       0.52 s 337 ns       1,488 ns
mix 2                        10.7%       0.63 s 331 ns       1,544 ns
mix 3                        6.8%        0.99 s no reads     no reads
============================ =========== ====== ============ ===============

In mix 3 the packets need no reads but keep the engine in sight, so the
pass runs on the slice credit alone.

Block RAMs
~~~~~~~~~~

An EBR holds 18 Kbit and is 36 bits wide at most, so a 72-bit word takes
two side by side (512 words).

=========================== =============================================== ======= =====
Unit                        Contents                                        Each    Total
=========================== =============================================== ======= =====
port                        ring 4096 x 72 (16), reorder buffer (1),        21      84
                            descriptor and verdict queues (2 each)
SDRAM channel               request and response FIFOs, 72-bit words        4       8
flow arbiter                context 256 x 72 (2), records 256 x 72 (2),     12      24
                            recent records 128 x 72 (2), scanner keys (4),
                            lookup fold and slot (1), primary slots (1)
policy lane                 128 rules x 288 bits, read in one cycle         8       64
aging walk                  slice buffer 64 x 72, four words a write        8       16
NAT pool                    bitmap 504 x 72                                 2       4
register bus                counters and configuration store                4       4
total                                                                               204
=========================== =============================================== ======= =====

That leaves 4 of 208 EBRs. The smaller FIFOs and context tables use
distributed RAM.

LUTs
~~~~

============================================ ======= ========== ===============
Unit                                         Count   Plan       Estimate here
============================================ ======= ========== ===============
port                                         4       16,000     16,000
SDRAM channel                                2       5,600      5,600
flow arbiter                                 2       10,000     10,000
flow datapath                                2       6,000      6,000
policy lane                                  8       5,200      12,600
flood guard                                  4       2,800      2,800
aging walk and NAT pool                      2       3,600      3,600
register bus, configuration, crossbar        1       4,500      4,500
total                                                53,700     61,100
============================================ ======= ========== ===============

The policy estimate follows from its comparators. One rule against one
packet needs two masked 32-bit address compares (32 LUTs each, one LUT a
bit with the carry chain doing the AND), four 16-bit range compares
(16 LUTs each) and about 8 more for protocol, ingress and the result, 136
LUTs in all. A lane compares each rule with 8 packets (1,088 LUTs) and adds
the SECDED syndromes of its three used rule words (3 x 104), the prefix
masks (64) and the first-match state of 8 packets (112), about 1,580 LUTs,
or 12,600 for eight lanes. The lane only detects an error in line and
repeats the scan after correction, which keeps the correctors out of it.
The total of about 61,100 is 73% of the device's 83,640 LUTs.

These estimates did not hold. Synthesis of the whole design gives about
104,400 LUT sites (a carry cell counting two and a distributed RAM cell
six, as the packer counts them), 25% over the device, with the flow
arbiters at about 20,900 each and the policy at 15,000. The per-unit
figures and their causes are kept in the place-and-route record.

The flow arbiter stays near its plan only with the lock keys in the
context RAM. Triplicating the 104-bit keys of 32 entries would add
32 x 104 x 3 = 9,984 flip-flops and 3,328 voter LUTs an engine. The
triplicated part is the row, state and queue of each entry, about
32 x 30 bits.

Data formats
------------

The formats below are fixed. The SystemVerilog package ``hs_pkg`` and the
reference model both follow them, and a change here changes both.

Flow key
~~~~~~~~

A key is the IPv4 five-tuple in canonical order. The two endpoints are
compared as 48-bit values ``{ip, port}``. The lower one becomes endpoint a
and the other endpoint b, and when they are equal the source is a. A
packet's direction bit is 0 when its source is endpoint a and 1 otherwise,
so both directions of a flow give the same key.

========= ====== =====================================================
Field     Bits   Contents
========= ====== =====================================================
ip_a      32     address of endpoint a
ip_b      32     address of endpoint b
port_a    16     port of endpoint a
port_b    16     port of endpoint b
proto     8      IP protocol (1, 6 or 17)
========= ====== =====================================================

For an ICMP echo request or reply both ports hold the echo identifier.
Other ICMP types carry no key and are dropped at the port with reason
``UNSUPPORTED``.

Hash and home slot
~~~~~~~~~~~~~~~~~~

The hash is a Toeplitz hash of the 13 key bytes in the order ip_a, ip_b,
port_a, port_b, proto, each most significant byte first. The 136-bit hash
key K (registers ``HASH_KEY0`` to ``HASH_KEY4``, K bit 135 first) is read
as a bit string. For every input bit i (0 is the most significant bit of
the first byte) that is set, the 32-bit window ``K[135-i : 104-i]`` is
XORed into the result h.

The channel is ``h[31]``, except for a key that carries a NAT address. A
key carries a NAT address when ip_a or ip_b equals ``NAT_ADDR0`` or
``NAT_ADDR1`` (ip_a is tried first), and its channel is then bit 0 of the
port beside that address. The home slot is ``h[19:0]`` in that channel.

Table address
~~~~~~~~~~~~~

A channel holds 2\ :sup:`20` slots of 32 bytes. Slot s has row index
``s[19:6]`` and slot-in-row ``s[5:0]``. The row index maps to SDRAM bank
``s[7:6]`` and SDRAM row ``s[19:8]``, and the slot is the burst of 8 at
column ``{s[5:0], 3'b000}``, so beat k of the slot sits at column
``{s[5:0], 3'b000} + k``. The probe window of a home slot is the home
slot and the 15 slots after it in the same row, wrapping from 63 to 0.

Flow record
~~~~~~~~~~~

A slot holds 256 bits as 8 beats of 32 bits, beat 0 first on the bus.
Bit n of the record is bit ``n mod 32`` of beat ``n / 32``.

======= ======= ============ ============================================
Beat    Bits    Field        Contents
======= ======= ============ ============================================
0       3:0     bound        farthest probe distance of a key homed here
0       5:4     entry_type   0 empty, 1 flow, 2 alias, 3 reserved
0       6       nat          the flow is translated
0       7       orig_dir     direction bit of the flow's first packet
0       11:8    scale_a      window scale of side a, 15 when not agreed
0       15:12   scale_b      window scale of side b, 15 when not agreed
0       31:16   last_seen    time tick of the last accepted packet
1       31:0    ip_a         key
2       31:0    ip_b         key
3       15:0    port_a       key
3       31:16   port_b       key
4       7:0     proto        key
4       23:8    nat_port     NAT port of a translated flow, 0 for a flow
                             that is not translated
4       26:24   state_a      TCP state of side a: 0 NONE, 1 SYN, 2 EST,
                             3 FIN, 4 FIN_ACKED, 5 RST
4       29:27   state_b      TCP state of side b, coded as state_a
4       31:30   ingress      ingress port of the first packet
5       31:0    seq_edge_a   next sequence number past side a's data
6       31:0    seq_edge_b   next sequence number past side b's data
7       15:0    window_a     last window field sent by side a
7       31:16   window_b     last window field sent by side b
======= ======= ============ ============================================

The probe bound belongs to the slot, not to the entry in it. It is kept
when an entry is deleted or replaced, and an empty slot can carry a
nonzero bound.

Alias record
~~~~~~~~~~~~

A translated flow has a second entry under its reply key, the key in
which the inside endpoint is replaced by the NAT address and NAT port.

======= ======= ============== ==========================================
Beat    Bits    Field          Contents
======= ======= ============== ==========================================
0       3:0     bound          as in the flow record
0       5:4     entry_type     2
0       11:6    (zero)
0       31:12   primary_slot   slot of the primary entry in this channel
1 to 3          ip_a .. port_b reply key
4       7:0     proto          reply key
4       23:8    nat_port       NAT port
4       31:24   primary_proto  primary key
5       31:0    primary_ip_a   primary key
6       31:0    primary_ip_b   primary key
7       15:0    primary_port_a primary key
7       31:16   primary_port_b primary key
======= ======= ============== ==========================================

SDRAM beat code
~~~~~~~~~~~~~~~

Each 40-bit beat carries 32 data bits on the two 16-bit parts and 8 check
bits on the 8-bit part. The check bits are a Hsiao SECDED code over 55
message bits: the 32 data bits and the 23-bit beat address
``{bank[1:0], row[11:0], column[8:0]}``. Message bit j has column
``C(j)``, where ``C(0)`` to ``C(55)`` are the 8-bit values of weight 3 in
rising order (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on), data bit j is
message bit j and address bit k is message bit 32 + k. Check bit c is the
XOR of the message bits whose column has bit c set.

On a read the syndrome is the stored check bits XOR those computed from
the data read and the address expected. A zero syndrome is clean. A
syndrome equal to a data column flips that data bit and counts as
corrected, and one of weight 1 is a check-bit error, also corrected. A
syndrome equal to an address column is an address error, and any other
nonzero syndrome is a double error. Both are uncorrectable.

Block RAM code
~~~~~~~~~~~~~~

Every block RAM and distributed RAM word uses a Hsiao (72,64) code. Data
bit j has column ``C(j)``, where ``C(0)`` to ``C(55)`` are the weight-3
values above and ``C(56)`` to ``C(63)`` the first eight weight-5 values in
rising order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bits
are stored in bits 71:64 of the word. Words narrower than 64 bits are
padded with zeros before coding. Syndromes are decoded as for the beat
code without the address columns.

Descriptor
~~~~~~~~~~

A port sends one descriptor for each IPv4 TCP, UDP or ICMP echo frame
that passed its checks. nat_addr holds ``NAT_ADDR0`` and ``NAT_ADDR1``,
and inside_port the port's own ``PAIR_INSIDE`` bit, as the frame saw them
at the end of its reception. The engine translates with these and not with
its own copy of the registers. It takes the NAT address of the flow's
pair, which for a packet of an existing flow is the pair of the port its
first packet came from. An outbound packet that arrives on a port of the
other pair is therefore rewritten with the address that pair had when the
packet was received.

============ ====== ======================================================
Field        Bits   Contents
============ ====== ======================================================
epoch        2      the port's reset epoch
ingress      2      ingress port
seq          8      per-port arrival number, rising by one a released frame
key          104    canonical key
dir          1      0 when the source is endpoint a
channel      1      table channel
home         20     home slot
tcp_flags    8      CWR ECE URG ACK PSH RST SYN FIN, FIN in bit 0
tcp_seq      32     sequence number
tcp_ack      32     acknowledgement number
tcp_window   16     window field
tcp_wscale   4      window scale option of a SYN, 14 when above 14, valid
                    with wscale_ok
l4_length    16     payload bytes after the TCP, UDP or ICMP header
nat_addr     64     NAT address of each pair, pair 1 in bits 63:32
inside_port  1      the ingress port is the inside port of its pair
nat_key      1      an endpoint is a NAT address
nat_side     1      that endpoint is b
wscale_ok    1      a SYN carried the window scale option
icmp_reply   1      an ICMP echo reply
============ ====== ======================================================

Receive ring
~~~~~~~~~~~~

A port's ring holds 4096 words of 64 data bits with (72,64) check bits. A
frame starts at its handle, the ring word of its first header word, with
two header words, and its bytes follow from word ``handle + 2``.
Byte k of the frame, counted from the first byte after the SFD, is in word
``handle + 2 + k / 8``, bits ``8 (k mod 8) + 7`` down to ``8 (k mod 8)``.
Word addresses wrap from 4095 to 0.

======= ======= ================ ==========================================
Word    Bits    Field            Contents
======= ======= ================ ==========================================
0       10:0    length           frame bytes without the FCS
0       12:11   kind             0 engine, 1 ARP forward, 2 ARP answer,
                                 3 invalid
0       14:13   epoch            the port's reset epoch
0       22:15   seq              arrival number, as in the descriptor
0       23      vlan             the frame carries an 802.1Q tag
0       27:24   ihl              IPv4 header length in 32-bit words
0       47:28   arrival          clk_sys time in 32 ns units
0       49:48   l4_kind          0 TCP, 1 UDP, 2 ICMP
0       50      udp_no_checksum  a UDP checksum of zero
1       15:0    ip_sum_src       IPv4 sum for a source rewrite
1       31:16   l4_sum_src       L4 sum for a source rewrite
1       47:32   ip_sum_dst       IPv4 sum for a destination rewrite
1       63:48   l4_sum_dst       L4 sum for a destination rewrite
======= ======= ================ ==========================================

Bits of word 0 not listed are zero. Each sum in word 1 is the 16-bit ones'
complement sum of the complemented checksum and the complemented words
that the rewrite replaces, the first part of ``HC' = ~(~HC + ~m + m')``
from RFC 1624, so the transmit side only adds the new words and inverts.
The L4 sums cover the address and port for TCP and UDP, and only the echo
identifier for ICMP.

An ARP answer uses both words differently. Word 1 holds the requester's
MAC address in bits 47:0, and bits 63:48 of words 1 and 0 hold the high
and the low half of the request's target protocol address, in place of
the L4 sum and the L4 fields.

Verdict
~~~~~~~

============ ====== ======================================================
Field        Bits   Contents
============ ====== ======================================================
epoch        2      the descriptor's epoch
ingress      2      ingress port
seq          8      the descriptor's arrival number
forward      1      1 to forward, 0 to drop
reason       4      0 forward, or the drop reason below
nat_op       2      0 none, 1 rewrite source, 2 rewrite destination
nat_ip       32     new address
nat_port     16     new port (or ICMP identifier)
============ ====== ======================================================

===== ================ ================================================
Code  Reason           Meaning
===== ================ ================================================
0     FORWARD          forwarded
1     NO_FLOW          TCP without a flow and not a SYN
2     POLICY_DENY      first packet matched a deny rule or no rule
3     POLICY_FULL      both policy batches were full
4     FLOOD            refused by the port's flood guard
5     TCP_CHECK        failed a state, sequence or window check
6     ECC              double error or address error in its entry, or
                       a double error in its receive ring words
7     NAT_EMPTY        no NAT port left in the channel's pool
8     NAT_STALE        alias did not match its primary
9     TABLE_FULL       no free slot in the probe window
10    RESET            outstanding when a domain was reset, or refused
                       by a full descriptor queue
11    AGE              older than 1,232 units of 32 ns when the egress MAC
                       takes its first byte
12    UNSUPPORTED      fragment, other protocol or other ICMP type
13    NOT_READY        table not yet initialized
===== ================ ================================================

Memory request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flow engine sends its channel requests of the form ``mem_request_t``.
A read names a row, a first slot and a count of 1 to 16 slots that wrap
within the row, and returns one ``mem_response_t`` per slot in slot
order. A write carries one slot. Both carry a 5-bit tag and the flow
domain's epoch, and a response carries the tag and epoch of its request.
Requests to one row are served in the order they were accepted.

Policy rule
~~~~~~~~~~~

A rule is 256 data bits, stored as four (72,64) words.

====== ======= ============ ===============================================
Word   Bits    Field        Contents
====== ======= ============ ===============================================
0      31:0    src_ip       source address
0      63:32   dst_ip       destination address
1      15:0    src_port_lo  lowest source port
1      31:16   src_port_hi  highest source port
1      47:32   dst_port_lo  lowest destination port
1      63:48   dst_port_hi  highest destination port
2      5:0     src_prefix   source prefix length, 0 to 32
2      13:8    dst_prefix   destination prefix length, 0 to 32
2      23:16   proto        protocol
2      24      proto_any    any protocol
2      28:25   ingress_mask bit p set when the rule applies to port p
2      32      valid        rule in use
2      33      permit       1 permit, 0 deny
2      34      nat          translate the flow's source
3      31:0    src_mask     source prefix mask, stored only
3      63:32   dst_mask     destination prefix mask, stored only
====== ======= ============ ===============================================

Source and destination are those of the first packet, not the canonical
endpoints. Port ranges are compared only for TCP and UDP.

Word 3 is written as zero from the register bus. The policy fills it with
the two prefix masks when it stores the rule (bit 31 - k of a mask is set
when the prefix length is above k), so no lane needs a prefix decoder, and
a rule read back gives word 3 as zero.

Rules shared by the RTL and the reference model
-----------------------------------------------

Time
~~~~

Each flow engine keeps a 16-bit time tick that rises by one every
``TICK_CYCLES`` clk_flow cycles (90,000,000 for one second). Ages are
``(now - last_seen) mod 65536``. The flood guards use a separate interval
of ``GUARD_CYCLES`` clk_flow cycles (90,000 for 1 ms). The reference model
takes the tick and the interval number of each packet from the engine,
because they depend on when the engine accepted it.

Lookup and insert
~~~~~~~~~~~~~~~~~

A lookup reads the home slot. A flow or alias entry whose key equals the
packet's key is a hit. Otherwise, if the home slot's bound is 0 the
lookup is a miss, and if not, slots at distances 1 to bound are read and
searched in order. An insert takes the first slot at distance 0 to 15 whose
entry type is empty, and raises the home slot's bound to that distance if
it was lower. The slots beyond the bound are read for this only after the
policy has permitted the flow. With no empty slot in the window the packet
is dropped with reason ``TABLE_FULL``.

A packet writes its entry back when the record has changed or when its
read was corrected. An alias is never written back by a packet, because
replies read it without a lock.

A delete writes the slot empty with every field zero but its bound. When
the aging walk has visited slices 0 to 7 of a row in order, it lowers each
slot's bound to the farthest distance at which a live key homed there was
found, where that is below the bound. The walk never raises a bound, and
it deletes entries of the reserved type. A slot that the walk itself
invalidates in a pass can have its bound lowered in the same pass, to what
the row's live keys need.

When a slot read gives an uncorrectable error (a double error or an
address error in any beat), the entry is invalidated. The slot is written
back with every field zero except a bound of 15, the packet is dropped
with reason ``ECC``, and the alarm is raised. This holds for every slot
that the packet read, even when its key was found in another one. The one
exception is a read for an alias insert or its undo, where the packet is
dropped with ``TABLE_FULL`` (see "NAT"). A bound
of 15 makes every lookup of that home search the whole window, so entries
displaced from the slot stay reachable until the aging walk lowers the
bound again.

TCP sides
~~~~~~~~~

Each side X of a TCP flow (a or b) has a state, a sequence edge (the
sequence number just past the last byte, SYN or FIN that X sent), the
last window field X sent and the window scale X offered. The peer of X is
Y. ``Wy`` is ``window_Y << scale_Y``, with a scale of 15 read as 0, or 1
when that is 0. Comparisons of sequence numbers are signed 32-bit
differences.

A packet from X has sequence S, acknowledgement A and payload length L,
and SYN and FIN count one each, so its end is ``E = S + L + SYN + FIN``.
The steps below are tried in order and the first that applies decides.
A packet dropped with ``TCP_CHECK`` changes nothing, and every accepted
packet but the retransmitted SYN of step 3 sets ``last_seen`` to the tick.

#. A SYN without ACK and no entry creates the flow: X becomes ``SYN``,
   Y ``NONE``, ``seq_edge_X = E``, ``window_X`` from the packet and
   ``scale_X`` from its option (15 when absent). Y's edge and window are
   zero and its scale is 15. This is the only way a TCP flow starts. Any
   other TCP packet without an entry is dropped with ``NO_FLOW``.
#. A SYN with ACK when X is ``NONE`` and Y is ``SYN`` must acknowledge
   ``seq_edge_Y``, or it is dropped with ``TCP_CHECK``. X becomes ``SYN``,
   Y becomes ``EST``, and X's edge, window and scale are set as above. If
   either side offered no scale, both scales become 15.
#. A SYN without ACK when X is ``SYN`` and ``E`` equals ``seq_edge_X`` is
   a retransmission. It is forwarded and changes nothing, not even
   ``last_seen``.
#. A SYN without ACK on an entry whose sides are both ``FIN_ACKED`` or
   either ``RST`` restarts the flow in the same slot as in step 1. The
   restart asks neither the flood guard nor the policy, and it keeps
   ``orig_dir``, ``ingress``, ``nat`` and ``nat_port``.
#. Any other SYN is dropped with ``TCP_CHECK``. A retransmitted SYN with
   ACK is one of them, because X is then already ``SYN``.
#. A RST with ACK from X while X is ``NONE`` and Y is ``SYN`` refuses the
   connection. It is accepted when ``A = seq_edge_Y``, and X becomes
   ``RST``, so the flow expires after ``TIMEOUT_TCP_CLOSE``. Nothing else
   in the record changes but ``last_seen``. With any other A it is dropped
   with ``TCP_CHECK``.
#. Any other packet is dropped with ``TCP_CHECK`` while either side is
   ``NONE``. Otherwise it must satisfy ``S - seq_edge_X >= -Wy`` and
   ``E - seq_edge_X <= Wy``, and an ACK must satisfy
   ``A - seq_edge_Y <= 0``, or it is dropped with ``TCP_CHECK``.
#. An accepted packet sets ``seq_edge_X`` to E when E is ahead of it and
   ``window_X`` to its window field. An ACK with ``A = seq_edge_Y`` moves Y
   from ``SYN`` to ``EST`` or from ``FIN`` to ``FIN_ACKED``. A FIN moves X
   to ``FIN`` unless X is already ``FIN``, ``FIN_ACKED`` or ``RST``. A RST
   moves X to ``RST``.

A UDP or ICMP side is ``NONE`` until it has sent, then ``SYN``. The edges
and windows of a UDP or ICMP record are zero and both scales are 15.

Timeouts
~~~~~~~~

A flow expires when its age exceeds the timeout of its state. The first
row of the table that applies gives the state.

============================================== ======================
State                                          Timeout register
============================================== ======================
TCP, either side ``RST`` or both ``FIN_ACKED`` ``TIMEOUT_TCP_CLOSE``
TCP, either side ``FIN`` or ``FIN_ACKED``      ``TIMEOUT_TCP_FIN``
TCP, both sides ``EST``                        ``TIMEOUT_TCP_EST``
TCP, otherwise (half open)                     ``TIMEOUT_TCP_SYN``
UDP, one side seen                             ``TIMEOUT_UDP_ONE``
UDP, both sides seen                           ``TIMEOUT_UDP_BOTH``
ICMP                                           ``TIMEOUT_ICMP``
============================================== ======================

Expiry is applied only by the aging walk. A packet that finds an expired
entry before the walk has deleted it is handled as if the entry were
live.

NAT
~~~

Port pairs are (0, 1) and (2, 3). Each pair has one inside port
(``PAIR_INSIDE``) and one NAT address. A first packet on the inside port
that matches a permit rule with the nat bit set is translated: its
source becomes the pair's NAT address and a NAT port from the pool of the
primary key's channel. Channel 0 hands out even ports 1024 to 65534 and
channel 1 odd ports 1025 to 65535, so the alias key, which carries the
NAT address, falls in the same channel. A port is unique across both NAT
addresses. The nat bit of a rule matched on the outside port has no
effect, and the flow is permitted without translation.

The port is taken when the policy permits, before the primary is inserted,
and is returned when the primary or the alias cannot be inserted. The
alias key is the reply key, made of the remote endpoint and the NAT
address with the NAT port, in canonical order. For ICMP echo both ports of
the alias key hold the NAT port, because a reply carries the rewritten
identifier and the port puts the identifier in both ports of a key. When a
slot read for the alias insert, or for the delete of a primary whose alias
could not be inserted, is uncorrectable, the slot is invalidated as in
"Lookup and insert", the primary is deleted and its port returned, and the
packet is dropped with ``TABLE_FULL``.

A pool is a bitmap of 32,256 ports in 504 words of 64 bits. Allocation
starts at the word the last allocation used, takes its lowest free bit,
and moves to the next word (wrapping) when that word is full. After a
reset of either domain allocation starts at word 0. Port index i stands
for port ``1024 + channel + 2 i``. A port is freed only when both the
primary and the alias are gone.

Outbound packets of a translated flow get ``REWRITE_SRC`` with the NAT
address and port. Replies, found through the alias, get ``REWRITE_DST``
with the inside address and port. For ICMP echo the identifier is
rewritten in place of the port. Checksums are updated incrementally at
transmit.

A reply found through an alias is handled only when the entry at the
alias's primary slot is a translated flow whose key equals the alias's
primary key and whose NAT port equals the alias's. Otherwise it is
dropped with ``NAT_STALE``. Its sender is always the remote side, the
side opposite ``orig_dir``. A packet from the remote side that hits the
primary directly, because it was sent to the inside host's own address,
is forwarded without a rewrite.

Policy
~~~~~~

A first packet is compared with rules 0 to 1023 and the lowest-numbered
valid rule that matches decides. A rule matches when its ingress mask has
the packet's port, the protocol matches (or proto_any is set), the top
``src_prefix`` bits of the source address and the top ``dst_prefix`` bits
of the destination address equal the rule's, and, for TCP and UDP, the
source and destination ports lie within the rule's inclusive ranges. A
prefix length above 32 is treated as 32. No match denies.

Flood guard
~~~~~~~~~~~

Each port keeps three rates in unsigned Q9.8: SYN packets without a flow,
first packets of any protocol, and ICMP echo requests without a flow.
During an interval each count saturates at 511. At the end of the
interval each rate R with count c becomes

``R + ((((c << 8) - R) * ALPHA) >>> 16)``

with ``ALPHA`` an unsigned 17-bit register no larger than 65536, the
difference an 18-bit signed value and the shift arithmetic. The result is
clamped to 0 and 2\ :sup:`17` - 1. The guard registers are latched at each
interval boundary, and the update made at that boundary already uses the
new ``ALPHA``. A clk_flow reset clears the rates, counts and budgets.

A port is throttled for the interval when its SYN rate exceeds
``SYN_LIMIT`` or its first-packet rate exceeds ``NEW_LIMIT``. While it is
throttled, at most ``HALF_OPEN_BUDGET`` new TCP flows and at most
``HALF_OPEN_BUDGET`` other new flows are admitted in the interval, and
further first packets are dropped with ``FLOOD``. ICMP echo requests
without a flow are dropped with ``FLOOD`` while the ICMP rate exceeds
``ICMP_LIMIT``. An echo request is checked against that limit first, and
when it passes it takes its place in the other-new budget. An echo reply
without a flow is an other new flow. Counts include the packets that are
dropped, and an admission uses the budget even when the policy then denies
the flow or the window has no room for it.
