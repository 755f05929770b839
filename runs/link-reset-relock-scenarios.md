# Receive resets with the forwarded clock away, and relocks after link errors

Eight top-level scenarios were added for two kinds of fault that the earlier regression did not reach. In the first,
a receive reset or a board reset is taken while the host's forwarded clock is stopped, so the receive word domain
cannot act on its reset until the clock returns. In the second, the host link goes down through a CRC error, a marker
with a bit error or a retrain request through `CONTROL`, and a host that retrains on every status record, as the
interface asks, must see the link come back within 2 ms. Every scenario fails on abf5f10.

```
tb/top/run.sh reset_receive_clock_away 1      # and seed 2, likewise for the other seven
tb/top/run.sh reset_receive 1                # and clock_stop, crc_group, lost_status
BUILD_JOBS=2 tb/top/run_all.sh 2             # the whole regression, two runs side by side
```

## Receive side after resets with the clock away

After `DOMAIN_RESET` bit 0 with the clock stopped, the board takes jobs that the host never sent again. At seed 1 of
`reset_receive_clock_away` the old epoch's credit records count 160 jobs for 34 sent, and results come back for job
numbers that were never issued, where the receive queue's old entries are read once more. After a board reset with the clock stopped, an old link up record and old results
leave the board before the host has trained, and the counters keep their values:

```
[tb] ERROR: status record of cause 4 (last good job 65535, host job 65535) 14.6 us after the board reset, before the host trained
[tb] ERROR: result of job 99, number 0, 14.7 us after the board reset, before the host trained
[tb] ERROR: counter 0x020 reads 318 after the board reset, before the host trained
[tb] ERROR: LANE_MONITOR at 0x054 reads 0x04070207 after the board reset, before the host trained
[tb] ERROR: first result after the board reset has number 318, not 0
```

The clock watch reports a second loss after a receive reset with the clock away at seeds 1 to 6 and 8 of 8 of
`clock_watch_reset` (seed 7 reads CLOCK_LOSSES 1 before the clock returns), and a loss with old job numbers after a
board reset. `reset_board_power_up` starts every register and memory at all ones with the host's clock idle and sees
ten cause-7 records, CLOCK_LOSSES 1 and lane monitors at 0x0f0f0f0f before the host trains. Random initial values
were tried on `crossfade_ra` and left out, because the design's checks of duplicated registers that are never reset
fire in every cycle from 2.7 µs on.

## Relocks after link errors

The host model retrained on a status record only when it was not already training. With `retrain_restarts` it trains
2,048 words again on a record that arrives while it trains. With that host, the three relock scenarios leave the
link down for good: after the host's training the receiver goes back to lane training without a status record, and
`STATUS` reads 0x13 (lanes not aligned) 2 ms later. The CRC error needs lanes without skew, where the retrain that the
framing loss starts in the middle of the host's training aligns the lanes on a misread training sequence. With the
seed's own skews the link relocks and the run fails only on FRAMING_LOSSES 1 (seeds 1 to 8 before the skew was set).
The retrain request needs the host between packets, so it is written once every job has been sent.

## Results

Runtimes are wall-clock seconds of `tb/top/run.sh` with two runs side by side. The right-hand column is e21bea4
merged with 7c18eaf, which holds the receive word domain's far sides until the word side has left reset (9d57859);
the merge was not kept. No tree with a relock fix existed to run the relock scenarios on.

| Scenario | Seeds | RTL of abf5f10, bench of e21bea4 | Runtime | With 7c18eaf |
|---|---|---|---|---|
| `reset_receive_clock_away` | 1, 2 | credit record of epoch 1 counts 160 (seed 2: 35) jobs received, 34 sent | 6 s, 9 s | pass at 1 and 2 |
| `reset_board_clock_stopped` | 1, 2 | cause-4 record 14.6 µs after the board reset, counters and lane monitors not 0 | 16 s, 15 s | pass at 1 |
| `reset_board_power_up` | 1, 2 | ten cause-7 records, counter 0x034 reads 1, lane monitors 0x0f0f0f0f | 6 s, 6 s | pass at 1 |
| `clock_watch_reset` | 1, 2 | CLOCK_LOSSES reads 2 before the clock returns, 2 cause-1 records | 10 s, 11 s | pass at 1 |
| `clock_watch_board` | 1, 2 | as `reset_board_clock_stopped`, and a cause-1 record before the second stop | 16 s, 16 s | pass at 1 |
| `relock_crc_error` | 1, 2 | no link up and no status record within 100 µs of training, no link up within 2 ms, FRAMING_LOSSES 1 | 29 s, 30 s | not run |
| `relock_marker_error` | 1, 2 | no link up and no status record within 100 µs of training, no link up within 2 ms | 31 s, 30 s | not run |
| `relock_retrain_request` | 1, 2 | no link up and no status record within 100 µs of training, no link up within 2 ms | 23 s, 23 s | not run |

`reset_receive`, `clock_stop`, `crc_group` and `lost_status` still pass at seed 1. The whole regression on e21bea4
ends with `35 passed, 10 failed` in 243 s of simulation: the two listed latency misses (`window_edges`,
`window_edges_224`) and the eight new scenarios, which fail there on their regression seeds 38 to 45 with the lines
above. `make top-test` therefore fails until the receive and relock fixes are merged. With `retrain_restarts` set for
every scenario (a local change, not committed), `crc_group`, `lost_status`, `lost_jobs`, `credit_violation`,
`clock_stop` and `clock_loss_held` pass at seed 1, and only `credit_violation` met a status record during training.

## Unchecked

The relock scenarios were not run on a relock fix. What the board counts when a retrain request meets a framed
receiver is not stated, so `relock_retrain_request` checks neither CRC_ERRORS nor FRAMING_LOSSES. The false clock loss
does not show at every seed, and at seed 7 `clock_watch_reset` fails only on the receive queue. `reset_board_power_up`
stops at the third error, because two of the design's own checks fire on the all-ones state before its resets take
hold.
