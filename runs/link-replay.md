# Result replay and the link fixes

The result link now numbers every result, keeps the 256 most recent in a
replay buffer of two block RAMs, and sends them again on a host request.
The same change tells core control of a forwarded-clock loss from the
control domain, refuses pictures narrower than 128 columns, gives a
credit-violation status record fresh job numbers and keeps every counter
through a domain reset. This record gives the synthesis, model and bench
runs on the final tree of the `link` branch.

## Area

The first version of the transmitter loaded a 152-bit shift register from
five sources and wrote the buffer from a staged copy of the record, and the
status queue kept 32 bits of job numbers per entry. Whole-design synthesis
gave 51,663 LUTs against 50,599 before the change. The transmitter was then
rebuilt around a nine-byte payload shift register, a result is written into
the buffer straight from the queue output before the queue pops it, the
status path keeps one set of job numbers, the record queue leaves out the
two bytes that the transmitter fills in, the clock-loss injection replaces
only the first word of a queue entry, and the register file selects its
low words through a multiplexer tree. The replay was also changed to take
turns with new records, because a replay that held the record queue for up
to 41 µs could fill core control's 32-entry result queue.

```
synth: bcw_top, window rows 208, 49 files
LUTs incl. carry and RAM        51307  61.3%
EBR (DP16KD + PDPW16KD)           194  93.3%
requirement LUT target          50700  NOT MET
cdc_check: passed, every crossing is synchronized or listed
```

| Unit, out of context | Before | First version | Final |
|---|---|---|---|
| `link_tx` (LUT4 and 2 per CCU2C) | 390 | 947 | 874 |
| `link_status` | 196 | 1,668 | 229 |
| `register_file` | 714 | 839 | 784 |
| Whole design, LUTs incl. carry and RAM | 50,599 | 51,663 | 51,307 |
| Block RAMs | 192 | 194 | 194 |

The LUT target of 50,700 is missed by 607. It is listed as the miss
`lut-target`, with its reason, in the README's known issues.

## Protocol model

```
PASS link-check-liveness: 16585423 states, 58143058 rules fired in 86 s
PASS link-losses: 973849 states, 3232937 rules fired in 18 s
PASS ownership: 17380 states, 41513 rules fired in 19 s
PASS link-discard-duplicates: fails as expected (result for a job that is not outstanding)
PASS link-credit-carries-number: fails as expected (result missing without a missing number)
PASS link-numbers-survive-tx-reset: fails as expected (result missing without a missing number)
PASS link-replay-while-draining: fails as expected (data sent before the new epoch's credit)
```

With the replay added and the queues 3 deep the link model did not finish
in 300 s on three threads. With two-deep host and record queues and one
record on the wire it explored 14,899,516 states, but its liveness proof
took 477 s on two threads. The model now proves safety and deadlock with
two faults and liveness with one. Every earlier counterexample still comes
back at the smaller size.

## Benches

| Run | Result |
|---|---|
| `tb/link_rx/run.sh` | 66 and 70 passed, 12 passed for the models |
| `tb/board/run.sh` | 240 and 24 passed |
| `tb/core/run.sh` | 21 passed |
| `tb/top/run.sh ci` | 9 passed, 22 failed only on the listed misses `latency-500us` and `transmit-reset-burst` |
| `tb/icarus/run.sh` | 47,250 samples, 0 errors |

Planted faults were each caught. The board bench failed when the transmit
counters restarted with the transmit domain as before (RESULTS_SENT read
0x19 for 0x1b), when every transmit reset resent the newest result, when
replay requests were never honoured, and when a credit violation took the
numbers of the last event. The link bench failed when the narrow-picture
check was moved to 100 columns, when replay packets went into the receive
queue, and when the clock-loss injection never left its wait state.

## Not checked

The design was not placed and routed after the change, so the transmit
word clock is not known to meet 150 MHz with the new framer. No top-level
case runs a replay at the 8 by 8 random-access result rate, and none sends
a replay request while the board drains the old epoch.
