# A loss while the board drains

After a relock's link up, core control drains the old epoch: it takes nothing from the receive queue until the job
store is empty, then clears the old epoch's state and starts the new credit epoch. On 48b4d22 a loss that came
during the drain did not hold that epoch back. Its first credit record could arrive while the link was down again,
and when the drain outlasted the host's next training, the link up record of that training came first and the relock
went on to a second epoch after the host had resumed (runs/receive-reset-in-training.md, review row L16).

## Fix

A first form (57a7078) took link events while draining and held the drain on a loss. It put the drain state and the
front's kind into every lead word verdict, and core_rx missed 160 MHz out of context on three of six seeds. The form
that stays (a55e014, 642225c, 524a932) takes nothing while draining. When the job store is empty and a link event or packet
end waits in front, which only a loss during the drain puts there, the drain ends without the clears and without the
new epoch. The parser then takes the loss and the next link up, whose drain finds the store empty and starts the
epoch. A reset of the receive queue's read side holds the drain's end in the same way until the queue offers an entry
after it, because a link up of the old framing can already wait in core_rx's own front register when the queue is
reset: that is what `reset_receive_in_training` found at its last sweep step, a reset on the host's second marker.
bcw_core and core_rx take the queue's read-side reset for this (`rxq_reset`).

## Tests

`relock_drain_loss` takes one receive reset 1 µs after a relock's link up while a 128 by 128 job keeps the board
draining, so that the drain outlasts the host's next training. It now requires the new epoch's first credit after the
link up record of that training, one resume, and no epoch change while the host runs. `reset_receive_in_training`,
whose host resumes on a new epoch's credit alone, now checks that every resume follows the link up record of the
host's latest training (within 1 µs, since the first credit of an epoch that starts at once comes 0.16 µs before that
record) and that no retrain request follows a resume without a reset or CRC error in between.

| RTL | `relock_drain_loss` | `reset_receive_in_training` |
|---|---|---|
| 48b4d22 | fails at seeds 1 to 3 at 10 bits | fails at seeds 1 to 3 at 10 bits |
| 57a7078 | passes at seeds 1 to 6 at 10 and 8 bits | fails at 7 of 12 runs at seeds 1 to 6, both widths, at reset 72 |
| 642225c | passes at seeds 1 to 3 at 10 bits | passes at seeds 1 to 6 and 68 at 10 bits |
| 524a932 | passes at seeds 1 to 6 at 10 and 8 bits | passes at seeds 1 to 6 at 10 and 8 bits, and 68 at 10 bits |

The top-level regression of 524a932 passes 67 of 69 runs at 10 and at 8 bits, the failures being the listed latency
misses at 640.9 and 743.8 µs.

On 48b4d22:

```
ERROR: epoch 3 began at 526.19 us while the host ran, 0.16 us after its resume on epoch 2, and the host took it up
ERROR: resume on epoch 2 at 519.63 us into a dead link: cause-5 record at 560.52 us with no receive reset or CRC error since the resume
```

On 57a7078, seed 1 at 10 bits, the old framing's link up was taken 33 ns after the queue's reset rose and the epoch
started a cycle later:

```
ERROR: resume on epoch 34 at 3788.98 us into a dead link: cause-5 record at 3789.86 us with no receive reset or CRC error since the resume
```

On 642225c the same reset gives

```
[tb] 3788.43 us: receive reset 72 (near the second marker, before link up) taken 4096 words after the host's first marker
[tb] status record: cause 5, last good job 65535, host last job 65535 at 3789.89 us
[tb] status record: cause 4, last good job 308, host last job 308 at 3831.24 us
[tb] credit epoch 34 follows 33 at 3831.4 us
```

and in `relock_drain_loss` at seed 1 epoch 2 starts at 526.2 µs, after the link up of the host's latest training at
496.50 µs, with no second epoch. Each new check was seen to fail once on a bad input, for example

```
ERROR: epoch 2's first credit at 526.03 us came before the link up record of the host's latest training at 496.50 us
ERROR: the host resumed 1 time after the CRC error, once on epoch 2
```

## Timing

Out of context at 160 MHz (`flow/ooc/unit.sh core_rx SEED`), in MHz:

| RTL | LUT4 | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|---|
| 48b4d22 | 1,830 | 177.9 | 170.1 | 173.3 | 172.4 | 174.7 | 164.0 |
| 57a7078 | 1,844 | 167.2 | 159.1 | 165.9 | 164.0 | 155.0 | 157.8 |
| a55e014 | 1,827 | 171.4 | 166.0 | 172.9 | 169.1 | 166.1 | 170.4 |
| 642225c | 1,830 | 177.0 | 171.3 | 176.1 | 154.5 | 162.5 | 170.2 |
| 524a932 | 1,824 | 174.9 | 167.2 | 175.8 | 165.5 | 169.8 | 174.7 |

The misses of 57a7078 ran through the lead word verdicts (`next_state` into `g_front_words[*].verdicts`). 642225c
cleared the queue reset's hold on an entry loaded, which made it read the parser's take, and missed on seed 4 on a
path from the CTU check into the verdicts. 524a932 clears it when the queue offers an entry, and every seed meets
160 MHz.

## Not covered

A receive reset whose write ends as the drain ends reaches core control about 0.14 µs later, and the epoch can start
in that time. A host that then resumes after its next link up sees a second epoch with no status record in between,
which the interface describes and the testbench host takes up, but no run aims at that window.
