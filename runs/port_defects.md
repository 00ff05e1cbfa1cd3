# Receive writer at the minimum gap and crossbar turns under overload

Two defects reported against the ports, both mended at their cause. The figures come from the
top-level testbench, with reproduction cases written for this work and kept outside the
repository, and with the CI cases `rx_gap_short_frame`, `rx_gap_runt_hash`, `rx_gap_sweep` and
`egress_share`, which were written against the specification alongside it. Those four ran on
main's design with their own testbench commit (e5a7463) for the "main" column, and on a scratch
merge of that commit with 38489a2 for the "after" column.

## Receive writer

The writer waited for the hash before it wrote a frame's tail and header words, then pushed the
five descriptor chunks and only then went back to IDLE. The nibble-serial hash is done 28 cycles
after its start, and a key can end two bytes before the FCS (an ICMP echo without data), so the
writer was busy until cycle 36 after the end pulse. At the standard gap the next frame starts in
cycle 20, so it was refused as a receive overrun and counted in `RX_RING_FULL`. Separately,
`hash_seen` was cleared at the next frame's start and set by any `hash_done`. A runt leaves the
writer idle while its hash still runs, so its late `hash_done` was taken for the next frame's,
whose descriptor then carried a hash still being computed and so named another channel and home
slot.

The front end now writes the tail and both header words right after the parse and commits the
frame and its `seq` in cycle 6, and is idle in cycle 7. The descriptor goes out from a push state
of its own (a triplicated `pushing` bit beside the existing chunk count) once the frame's own hash
is done, and the frame's handle and `seq` are kept for it because the committed pointer has moved
on. `hash_seen` is cleared by the next hash start, not the next frame start. The wait counter and
the `hash_lost` exit are gone, because the wait is bounded by construction.

Cycles after the end pulse on rx_clk (one byte a cycle), measured with the reproduction cases:

| Event | Derived | Measured (worst over all pairs) |
|---|---|---|
| front end idle | 7 | 7 |
| next frame's start pulse at the 12-byte gap | 20 | 20 |
| hash done, ICMP echo without data | 27 | 27 (chunks start in 28) |
| last descriptor chunk | 32 | 32 |
| next frame's tuple written in the parse registers | 48 | 48 |

A simulation check in the writer numbers every frame, tags each hash with the frame whose key
started it, and fails when a descriptor goes out with any other frame's finished hash, when a
push ends later than cycle 32, or when a frame reaches its push while the one before is still
going out.

## Crossbar turns

A first byte that grew too old while it waited at the crossbar stayed in the transmit output
register as a one-byte frame with last and error set until the crossbar took it, and the
crossbar counted that as a whole turn. The other port then sent a full frame, the first port's
next frame grew as old in that time, and it was given up at its turn again. Under overload the
port whose head frame first crossed the limit never sent again.

The transmit side now withdraws a first byte in the cycle before its frame would be too old, or
never shows it when it leaves the word buffer already too old, and ends the frame with `AGE`.
The crossbar keeps its round-robin pick in the owner register while the egress is free, and
takes the egress and counts the turn (in a new triplicated last-sender register) only in the
cycle the MAC takes the pick's first byte. A withdrawn byte costs no turn, and the port offers
its next frame as soon as it is ready. That takes the send stage several cycles (not measured),
so a byte withdrawn just before the MAC is ready lets the other port go first once, though the
withdrawing port keeps its place in the order. Simulation checks: the turn moves only with a
started frame, an egress never changes port within a frame, and every first byte the MAC takes
is within the age limit.

Together the two changes save 32 LUT sites in each port and cost 45 LUT4 and 24 flip-flops in
the crossbar, so the design is about 80 LUT sites smaller.

## Results

| Check | main (25b48cc) | after (38489a2) |
|---|---|---|
| tagged UDP 64 to 76 bytes (IHL 5 to 9), ACKs and echoes without data (IHL 5 to 15), each with a 64-byte frame after it at the 12-byte gap | the first 64-byte follower is lost | 285 of 285 frames forwarded |
| runts of 46 to 63 bytes with full headers, each with a 64-byte UDP frame (IHL 6 to 9) after it | every follower's descriptor differs from the model | 74 forwarded, 72 runts counted |
| ports 0 and 3, 36 distinct frames of 350 bytes each, into egress 2 | 16 and 33 frames sent | 25 and 25 |
| `age_drop` traffic with distinct frames (3 ports into egress 3) | 60, 10 and 9 frames sent, worst latency 39.43 us | 27, 26 and 27, worst 39.00 us |
| `rx_gap_short_frame` | fails at the first pair (frame 9 never settles) | passes, 59 of 59 forwarded |
| `rx_gap_runt_hash` | fails at the first follower (descriptor differs from the model) | passes |
| `rx_gap_sweep` | fails at the first short frame (a follower never gets its descriptor) | passes, 124 forwarded, 84 dropped at the port as sent |
| `egress_share`, second half of egress 2 | 3 frames from port 0 and 20 from port 3 | 12 and 12, worst latency 39.17 us |
| `make test-short-ci JOBS=4` | 15 passed, `age_drop` listed | 15 passed, `age_drop` listed, no simulation check fired |
| `make unit` | not run | 12 testbenches and the policy proof pass (none builds a changed file) |
| CI set with the four new cases (scratch merge) | not run | 19 passed, `age_drop` listed |
| one port alone (`make synth-units`) | 5,066 LUT sites, 4,557 FF | 5,034 LUT sites, 4,569 FF |
| `hs_crossbar` alone (`synth_ecp5`) | 268 LUT4, 36 FF | 313 LUT4, 60 FF |

`age_drop` still fails, and the reason is in the testbench. All frames of one port in that case
are identical, and the scoreboard matches an egress frame to the oldest unmatched frame with the
same bytes. When a frame is dropped for its age, the next one that leaves is taken for it, so its
latency is counted from the dropped frame's arrival. At main one port took the whole egress and
the error grew slowly (40.03 us at the first report, 40.64 us at the twentieth). With the turns
shared, every port drops frames and the misread latencies reach 41.1 to 66.6 us. The same traffic
with distinct frames passes before and after, with every forwarded frame under 39.5 us.

Planted faults, each in a scratch copy of the design:

| Fault | Caught by |
|---|---|
| `hash_seen` cleared at the frame start again | writer check ("descriptor of frame 3 sent with the hash of frame 2"), and the runt pairs on the model's descriptor check |
| push bound 31 instead of 32 in the writer check | writer check at an ICMP pair ("descriptor done 32 cycles after its frame's end") |
| push held 90 cycles after the commit | writer checks ("frame 6 ready for its descriptor while the one before is still going out", "descriptor done 101 cycles") |
| first byte never withdrawn | transmit check ("first byte taken 1316 time units after arrival") |
| one-byte give-up restored and counted as a turn | crossbar check ("egress 2 turn moved to port 0 without a frame") |

## Not run

Unit timing of the port and the crossbar was not run. The transmit side's withdrawal adds the
age test to the output register's enable, and the crossbar's ready is an owner compare and the
MAC's ready selected by the port's egress, about as deep as before. The four-state check, the
long cases and the netlist runs were not run. A receive reset while a descriptor is going out
leaves a committed frame without a descriptor, which the transmit side drops with `RESET` once
the epoch has moved. `reset_rx_port` passes, but no case aims a reset at that window.
