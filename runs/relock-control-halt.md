# Relock after a retrain request or a packet sent with no credit

After a retrain request through `CONTROL` or a packet sent with no credit, the receiver stayed framed, so the host's
training was parsed as packets and ended the framing. That gave a second status record (cause 2, or 3 when the training completed a packet that the host had cut
short), a second count in
`FRAMING_LOSSES` and a relock in `RELOCKS` that the interface does not count after a retrain request. After a retrain
request the second record also waited behind the result link's 2,048 bytes of training. The top-level checks now
state the documented counts, fail on f6a9130 at seeds 1 and 2 and pass on this tree.

## Cause and fix

Both events are found outside the receive word domain: the retrain request in the control domain, the credit
violation in core control, which crosses it to the control domain. The receiver's own halt, which sends the lanes
back to training after a CRC error or a refused picture start, never saw them.

`board_control` now pulses `rx_halt_request` on either event. `link_rx` keeps the pulse in a waiting flag and hands it
to the word domain through a `toggle_handshake` (`halt_crossing`), whose control side takes the receiver's control
reset, that is the hold of a receive reset, and whose word side takes the word reset. The request is registered once
more in the word domain and then sends the framer back to lane training from `CHECK` or `FRAMED`, with a quiet flush:
the parser closes the open packet with a bad end and raises no event, because the control domain sends the status
record itself. In `HUNT` it changes nothing, since the host then trains anyway. The framer ignores it while the domain
is held, because the hold returns the toggle's control side to 0 and the word side can take that for a request. The
relock after a packet sent with no credit now counts in `RELOCKS`, like the relock after a CRC error or a refused
picture start.

A request made while the word clock is absent waits in the handshake and a second one in the flag, so two requests
cannot cancel as two toggles of a pulse synchronizer would. When the clock returns the request reaches the framer
within five word clocks, long before the lanes can align on the host's training, so it cannot end a framing that
began after it. A receive, core or board reset clears both sides, the control side through the hold until the word
side has left reset. `link_rx` checks the order in simulation: it fails when a halt reaches lanes that aligned after
the latest request was made. On a copy of the RTL that holds the request until `rx_status` shows framing, the receiver
bench stops at 391,457 ns:

```
%Error: link_rx.sv:430: Assertion failed in link_rx_tb.dut: link_rx: halt request reached lanes that aligned after it was made
```

A first version gave the framer the handshake's output directly. On seed 1 of the receiver alone its word clock
reached only 203.83 MHz, on a path from the word reset through the handshake's output gate into the framer's
`out_valid` reset (4.91 ns). The register (8bec2a3) takes that gate off the framer's paths.

## Before and after

Top level, 10-bit samples, seeds 1 and 2 on both trees. Causes are the status records from the fault to link up;
link up is counted from the request for `relock_retrain_request`.

| Scenario | f6a9130 causes | Now | f6a9130 link up | Now | `CRC_ERRORS` | `FRAMING_LOSSES` | `RELOCKS` | f6a9130 verdict |
|---|---|---|---|---|---|---|---|---|
| `relock_retrain_request` | 5 2 2 4 | 5 4 | 88.6 us | 47.2 us | 0 to 0 | 2 to 0 | 1 to 0 | fail |
| `credit_violation` | 2 2 4 | 2 4 | 434.84 us | 434.84 us | 0 to 0 | 2 to 1 | 1 to 1 | fail |
| `credit_violation_held` | 2 2 4 | 2 4 | 444.58 us | 444.58 us | 0 to 0 | 2 to 1 | 1 to 1 | fail |
| `relock_crc_error`, `relock_marker_error`, `crc_group`, `lost_status` | unchanged | | | | | | 1 to 1 | pass |

The new epoch after the retrain request comes at the same time on both trees (149.0 us at seed 1, 141.0 us at
seed 2), because the drain of the old CTUs sets it. On f6a9130 the tightened checks report:

```
[tb] ERROR: FRAMING_LOSSES is 2 after a retrain request
[tb] ERROR: RELOCKS is 1 after a retrain request
[tb] ERROR: FRAMING_LOSSES is 2 after one group sent past the credit
```

The whole 10-bit regression (`PARALLEL=2 tb/top/run_all.sh 2`) on 8bec2a3 gives 50 passed and 2 failed, the
listed latency misses `window_edges` and `window_edges_224`, whose only errors are results later than 500 us. The
twelve scenarios `relock_retrain_request`, `credit_violation`, `credit_violation_held`, `relock_crc_error`,
`relock_marker_error`, `status_interrupt`, `crc_group`, `lost_status`, `reset_receive`, `reset_receive_clock_away`,
`clock_watch_reset` and `reset_board_clock_stopped` pass at seeds 1 and 2. The receiver bench (`make link-test`)
passes 90 and 94 checks, among them a halt in mid-packet (the packet ends bad, no event, status 001) and halts while
the lanes train and while the clock is away, and the board bench (`make board-test`) passes 893 and 24 checks. Its new
check of one halt per credit violation fails on a copy whose `rx_halt_request` leaves the violation out
(`FAIL: one halt request to the receiver for the credit violation (0)`, 892 passed, 1 failed). `make unit` passes
68,142 checks and `make lint` passes. 450fe1a only moves two declarations ahead of the simulation check that reads
them. On it `make lint`, the receiver bench (90 and 94 checks), the four-state run (`make icarus-test`, 0 errors) and
`relock_retrain_request` and `credit_violation` at seed 3 pass.

## Size and timing

Whole design at 8-bit samples (`make crossings`, which synthesizes first) on 8bec2a3: 61,222 LUTs including carry
and RAM and 63,983 flip-flops. The crossing check passes with the new handshake's two synchronizers among its inputs:

```
control_clk              rx_word_clk                 1  receiver.halt_crossing.request_sync.stage
rx_word_clk              control_clk                 1  receiver.halt_crossing.acknowledge_sync.stage
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain
```

It counts 2,230 crossing inputs in 92 groups. The whole design of f6a9130 was not synthesized here, so its size is not
compared.

The receiver alone, two words per queue entry, word clock at 200 MHz and core side at 160 MHz
(`RXQ_WORDS=2 CORE_MHZ=160 SEED=n tb/link_rx/synth.sh`), on the same seeds for f6a9130 and 8bec2a3:

| Tree | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 3 | Core side (MHz), seeds 1 to 3 |
|---|---|---|---|---|
| f6a9130 | 2,868 | 2,833 | 192.38, 204.08, 209.78 | 190.73, 180.12, 179.76 |
| 8bec2a3 | 2,894 | 2,843 | 202.92, 210.57, 200.80 | 189.11, 171.82, 188.57 |

Every seed of 8bec2a3 meets 200 MHz, and its worst word clock path on every seed is the parser's CRC compare (4.93,
4.75 and 4.98 ns), which the halt does not touch. Seed 1 of f6a9130 misses 200 MHz on the parser's sequence check
into the CRC step (5.20 ns), so the merged tree already stood below the 205.9 to 214.6 MHz of b6e0895 on one seed
before this change.

## Unchecked

The top-level runs are at 10-bit samples only, and no netlist was simulated. No top-level scenario makes a retrain
request or a credit violation while the forwarded clock is absent or during a receive reset. The receiver bench makes
two requests with the clock away and one while the lanes train, and its check covers every request of every bench,
but the delivery bound rests on the structure of the handshake and the reset order, which simulation shows only for
the cases run. A request that reaches the receiver in `HUNT` just before the host's first marker is ignored, and if
its status record then reaches the host after that marker, the host trains again and the board reports one framing
loss at the second marker position. No run reaches that window of a few hundred nanoseconds. The link protocol model
was not run again, since it models no faults of the training.
