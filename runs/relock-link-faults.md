# Relock after a CRC error, a marker error or a retrain request

With a host that trains at once on every status record, the host link stayed down for good in three cases: a CRC
error whose next marker position fell inside the host's training, a second marker with one bit wrong after a
retrain, and a retrain request through `CONTROL`. The top-level scenarios `relock_crc_error`,
`relock_marker_error` and `relock_retrain_request` fail on abf5f10 and pass on this tree at seeds 1 to 3. The fixes
are 3b4681e, 6a017a5 and 4145466, with the documents in 9758162.

## Cause and fix

A CRC error, a skipped sequence number or a refused picture start halted the parser but left the framer framed, so
the host's training was parsed as packets until the next marker position. That raised a second loss (cause 2,
`FRAMING_LOSSES`) and restarted the lane search in the middle of the host's training. The parser now pulses `halt`,
and the framer sends the lanes back to training at once without a flush, since the parser has raised its own event.
The parser leaves its halted state at link up. `board_control` counts the relock after a CRC error or a refused
picture start in `RELOCKS`, which the second framing loss used to do.

The restarted search then ended 14 ns after it began, because the registered AND of the lane locks still held the
locks from before the search pulse. Deskew and verify ran on lanes whose bit offsets the search had just reset to 0,
where, with some skews, the training's 0 and F read as E and 1, so the lanes could verify on the wrong offset and the
framer missed the host's marker. The search
pulse now clears the register and search ignores it in the pulse's cycle. A simulation check fails when search ends
without the lanes having cleared their locks since the pulse.

Before framing, a word that was neither uniform nor a marker (hunt) and a missing second marker (check) sent the
lanes back to training without a flush, so no event and no status record followed. Both now flush and report a
framing loss. The framer read the lanes' aligned flag in the cycle after its own retrain, in which it is still set, so
the first word after a loss would have been reported as a second loss. It now ignores the flag in that cycle.

`link_status` cleared the cause 5 repeat for good once the status showed aligned lanes without framing, so a
receiver that then went back to lane training stayed silent. The request now lasts until link up. A first version
kept the repeat running all the way to link up, and `replay_late` seed 1 failed at power-up: a repeat reached the
host just after its long first training, the host trained again, and the receiver missed the second marker.

```
[tb] status record: cause 5, last good job 0, host last job 0 at 112.14 us
[tb] status record: cause 2, last good job 65535, host last job 65535 at 124.54 us
[tb] ERROR: FRAMING_LOSSES is 1
```

The repeat is therefore held, and its interval restarted, while the lanes are aligned without framing. It comes
back when the lanes drop without link up, which the board bench now checks.

A retrain request through `CONTROL` and a packet sent with no credit still leave the receiver framed, because they
are raised outside the receive word domain. The host's training then ends the framing as a framing loss (cause 2,
or cause 3 when the training completes a packet that the host cut short). After a retrain request that record waits
behind the result link's 2,048 bytes of training, so it reaches the host at about its marker. A host that trains
again on it costs the receiver the second marker and one more round. The interface now states both (Loss and
relock).

## Before and after

Top level, 10-bit samples. abf5f10 ran at seed 1, this tree at the seeds named (seed 1 unless named). Causes are the
status records in order, and link up is counted from the first record of the fault.

| Scenario | abf5f10 causes | Now | abf5f10 link up | Now | `FRAMING_LOSSES` | `RELOCKS` |
|---|---|---|---|---|---|---|
| `relock_crc_error`, seeds 1 to 3 | 3 2 | 3 4 | none in 2 ms | 41.3 us, epoch 84.8 to 89.8 us after the error | 1 to 0 | 0 to 1 |
| `relock_marker_error`, seeds 1 to 3 | 2 | 2 2 4 | none in 2 ms | 82.7 us, epoch 84.3 to 84.4 us | 1 to 2 | 0 to 1 |
| `relock_retrain_request`, seeds 1 to 3 | 5 2 | 5 2 2 4 | none in 2 ms | 82.7 to 82.8 us, epoch 141.0 to 149.0 us | 1 to 2 | 0 to 1 |
| `crc_group` | 3 2 4 | 3 4 | 59.1 us | 41.4 us | 1 to 0 | 1 |
| `lost_status` (cause 3 dropped) | 3 5 2 4 | 3 5 4 | 113.7 us | 96.1 us | 1 to 0 | 1 |
| `lost_jobs` | 3 2 4 | 3 4 | 60.5 us | 41.4 us | 1 to 0 | 1 |
| `credit_violation` | 2 2 4 | 2 2 4 | 41.4 us | 41.4 us | 1 | 1 |
| `clock_stop`, `clock_stop_jobs`, `clock_stop_held`, `clock_loss_held` | unchanged | unchanged | 42.0 us after the restart | 42.0 us | 0 | 1 |
| `replay_late` | 4 7 | 4 7 | | | 0 | 0 |

All nine existing link scenarios pass on both trees at seed 1, and again on this tree after the new scenarios were
merged. The whole 10-bit regression (`tb/top/run_all.sh 2`) then gives 38 passed and 3 failed: the listed latency
misses `window_edges` and `window_edges_224`, and `reset_receive_clock_away` (`credit record of epoch 1 counts 35
jobs received, 34 sent in the epoch`), a fault of the receive resets that this work does not touch. The new credit epochs of the existing scenarios come at the same times on both trees, because the drain of
the old CTUs sets them. On abf5f10 the three new scenarios end with `no link up within 2 ms of the CRC error (STATUS
0x13)`, `of the missing marker` or `of the retrain request`.

The receiver bench (`make link-test`) now expects no framing loss at the host's training after a halt, and spoils
the first and the second marker after a training. On abf5f10's receiver it fails 14 checks at either queue width,
among them `status 111, lanes back in training before the host trains` and the missing events of the spoiled
markers. On this tree it passes 75 and 79 checks. With the lock fix taken out, the new check stops the bench at
88,712 ns with `link_rx_train: search ended on lane locks from before its pulse`. The board bench (`make board-test`)
passes 884 and 24 checks. On abf5f10 it fails `retrain request again once the lanes drop without link up` and, in the
top-level part, `STATUS 0x1f, lanes back in training before the host trains`.

## Size and timing

Whole design at 8-bit samples (`OUT=build/synth-relock flow/synth.sh`): 61,073 LUTs and 63,919 flip-flops, against
61,110 and 63,926 on be4cf63, whose RTL is abf5f10's. `flow/crossings.sh` passes on the netlist.

The receiver alone, two words per queue entry, word clock at 200 MHz and core clock at 160 MHz
(`RXQ_WORDS=2 CORE_MHZ=160 SEED=n tb/link_rx/synth.sh`):

| Tree | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 3 |
|---|---|---|---|
| abf5f10 | 2,843 | 2,790 | 219.5, 211.6, 210.9 |
| this tree | 2,846 | 2,791 | 210.0, 205.6, 208.3 |

Every seed meets 200 MHz, a third above the 150 MHz word clock. Seeds 1 and 2 end on the CRC compare, as before.
Seed 3 ends on the framer's `host_job` load, behind the lost clock and the new halt (4.80 ns).

## Unchecked

The top-level runs are at 10-bit samples only, and no netlist was simulated. The link protocol model was not run
again. It never had faults on the training or the markers, and the specification now says so. The relock time
table of the specification is derived and did not change.
