# Port cases: frames at the minimum gap, two ingress ports into one egress

Four top-level cases cover two faults seen at the ports. At the standard gap of 12 idle bytes
the receive writer lost the frame after a short frame, and credited a runt's late hash to the
frame after it. Under overload of one egress, the crossbar let one ingress port lose every frame
once its head frame had crossed the age limit. Each case is judged by the reference model as
every other case is, and adds checks of its own.

| Case | Drives | Checks of its own |
|---|---|---|
| `rx_gap_short_frame` | on port 0, 26 pairs: a short frame of a live flow whose ports come late (tagged UDP of 64 to 67 bytes and with no payload, tagged UDP with IHL 6 to 9 at 64 to 72 bytes, TCP ACK with IHL 7 to 15), then a 64-byte UDP frame of a live flow 12 idle bytes later | every frame forwarded |
| `rx_gap_runt_hash` | 24 pairs: a runt of 44, 46, 50, 54, 58 or 63 bytes with the ports of another key, then a 64-byte UDP frame of a live flow with IHL 6 to 9, 12 idle bytes later | only the runts dropped |
| `rx_gap_sweep` | six trains of 16 pairs at the minimum gap (UDP, TCP and ICMP, untagged and tagged, IHL 5, 6, 9 and 15, payloads of 0, 5, 12 and 30 bytes), each follower behind one of eight kinds of frame (short forwarded frame, runt, bad FCS, oversize, malformed, fragment, ARP request, IPv6), then every length from 64 to 125 bytes back to back (UDP, IHL 9), two runts and a bad FCS back to back, and the longest legal frames; 276 frames | only the bad frames dropped |
| `egress_share` | EGRESS_MAP 0xB2, then 36 UDP frames of 350 bytes from each of ports 0 and 3 at line rate, every one of an established flow | each ingress has at least 40% of the frames egress 2 sent in the second half |

The checks every case has are the ones that find these faults: a descriptor that matches no
waiting frame, a descriptor whose channel or home differs from the model's, a frame that never
settles, the port counters (RX_RING_FULL and RX_REORDER_FULL must read 0, RX_RUNTS the runts
sent) and outcome counters, and the table. Every pair gap is checked as well, because the PHY
model now records the idle bytes it really sent before each frame, and the case fails when a
frame did not go out at the gap it asked for.

The bound of `egress_share` follows from the rates. Egress 2 sends a 350-byte frame every 370
byte times (2.96 us), and each ingress offers one in the same time, so both queues stay full and
frames beyond the age limit are dropped from both. Under round robin, with a given-up frame
taking no turn, the egress alternates. Over the second half of what it sent (about 24 frames)
each ingress then has half, with one frame either way for the turns at the half's edges. The
40% bound leaves one more frame of slack.

## Testbench changes

- `send` takes a gap in idle bytes. The PHY model keeps exactly that gap after the frame before,
  and the received side records the gap it saw. The model self-test sends a frame with a gap of
  17 and checks both counts. Its fault `frame_gap` queues that frame after the one before has
  left, and is caught.
- The table check also compares every slot the design wrote and the model never used, which
  must still read as an empty slot. Before, an entry the design wrote under a wrong hash went
  unseen.
- In `egress_share` every frame carries its own IPv4 identification. The scoreboard matches
  egress frames by content, and with identical frames a late frame was matched to an older one
  (98.6 us port to port on the first run) and an age drop was never seen as missing.
- Forwarded frames that have not left 10 us past the age limit, after the egress has been quiet
  for 60 us, are settled as age drops (`settle_aged`). Without it a port's last frames dropped
  for age kept the drain waiting. The AGE outcome counters are compared with them at the end.
- `age_drop` had the same fault as the first run of `egress_share`: 60 identical frames a port.
  Its listed miss (20 frames over 40 us, the worst 40.644 us) was measured against older
  identical frames. With its own identification in every frame and the age drops at the end
  settled, it passes on main (worst 39.43 us) and with the mends (worst 39.00 us), and it has
  left the list of known misses.
- `make test-planted` has two more plants, run on `rx_gap_short_frame` with `+port_gap=40`:
  `late_gap` (a frame queued too late for its gap) and `dead_flow` (a TCP ACK of no flow where
  every frame should be forwarded). Both are caught on main:

```
ERROR phy0: frame 9 went out after 13 idle bytes, not the 40 asked for
ERROR rx_gap_short_frame: 26 frames dropped, where only the 0 bad frames should be
```

## Results on main (25b48cc)

All four cases fail. The first lines of each:

```
rx_gap_short_frame
  729300.0 ns ERROR wait: frame 9 not settled after 60 us
  730451.0 ns ERROR port 0: descriptor seq 5 does not describe frame 9 (64 bytes after tagged UDP,
              0 bytes of payload, port 0): key 0a020015c0000215cb21003511 ... length 14
rx_gap_runt_hash
  672740.0 ns ERROR port 0: descriptor of frame 9 (64 bytes, IHL 6, after a runt of 44, port 0)
              differs from the model's key, channel, home or NAT flags
 1151900.0 ns ERROR table: channel 0 slot c1b06 beat 0 holds 250000ff10, model 3f00000000
rx_gap_sweep
  694796.0 ns ERROR port 0: descriptor seq 14 does not describe frame 25 (UDP, IHL 9, 64 bytes,
              after short frame, port 0): key 0a020015c0000215cb21003511 ... length 5
egress_share
  871018.1 ns egress 2 sent 47 frames by ingress 30303030303030303030303033333333333333333333000,
              second half 3 from port 0 and 20 from port 3, 21 and 4 lost for age
  871018.0 ns ERROR egress_share: port 0 had 3 of the last 23 frames at egress 2, under 40%
```

In `rx_gap_runt_hash` only the runts of 44, 46 and 50 bytes hurt the next frame (12 errors,
three lengths at each IHL), and the table held four entries the model never made, the live key
inserted again under the runts' hashes. In `egress_share` the ports alternated for 24 frames,
then port 0 sent nothing while port 3 had frames, and its last three frames left only after
port 3 had run dry. The starved port is whichever first has a head frame past the limit, so it
need not be port 3.

With `+port_gap=40` the three gap cases pass on main (59 frames all forwarded, 55 frames with 24
runts dropped, 276 frames with 79 dropped), which shows that they fail for the minimum gap and
not for a fault of their own.

## Results with the receive writer and crossbar mends

Merged with commits ee47713 (receive writer) and 38489a2 (crossbar and transmit side):

| Case | Main | Mended | Wall time, mended |
|---|---|---|---|
| `rx_gap_short_frame` | fail | pass, 59 frames forwarded | 44 s |
| `rx_gap_runt_hash` | fail | pass, 24 runts counted, 31 frames forwarded, no stray slot | 45 s |
| `rx_gap_sweep` | fail | pass, 276 frames, 197 forwarded, 79 dropped at the port | 65 s |
| `egress_share` | fail, 3 of 23 | pass, 12 of 24 each, 12 age drops from each port, worst 39.17 us | 57 s |

The whole CI set, three cases at a time, gave 20 passed and 0 failed with the mends (6 min 42 s)
and 16 passed with the four new cases failing on main (6 min 4 s). `age_drop` passed in both.

Wall times are for three cases run at once. `egress_share` spends about 700 us of its 1.57 ms
simulated time reading the counters of all four ports.

## Not checked

- On main the gap cases stop at 20 errors before the counters are read, so the RX_RING_FULL
  count of the lost frame was not itself seen in these runs. The counter comparison runs at the
  end of every passing case.
- Frames dropped for a full ring, 128 frames outstanding or ports not open are not among the
  kinds of frame before a follower, and neither is a frame cut short by a stopped RXC.
- A frame whose ports end right at the last byte before its padding or FCS cannot be built
  legally: the closest in the sweep end 2 bytes before it (tagged UDP with IHL 9 and no payload,
  ICMP with IHL 15 and no payload).
- The sweep uses one flow of each protocol on port 0 only, and translated flows are not in it.
- Latency is checked against the specification's 40 us at the pins, not the 39.42 us age limit
  at the egress MAC.
