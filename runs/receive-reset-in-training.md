# Receive resets during a relock

The top-level scenario `reset_receive_in_training` takes receive resets (`DOMAIN_RESET` bit 0) at chosen moments of
the host's relock, with the forwarded clock running. Each write is shifted up to its last bit ahead of time, since a
whole write takes 5.6 µs, and its last SCLK edge is given when the host reaches the moment. A CRC error that the host
puts into the job packet behind the first CTU's 128 by 128 job starts the first relock, and that job keeps the board
draining after link up. Later trainings are started by the resets themselves. One run takes 73 resets: early and
late in a training, after link up while the board drains, between the first marker and link up, and two sweeps,
across training words 1,502 to 1,517 and across the 16 words before the second marker. The host follows the
interface's words of the time: it trains again on any status record other than causes 4 and 7, but not on one that
arrives while it trains, and it resumes on a new epoch's first credit record alone.

```
tb/top/run.sh reset_receive_in_training 1      # seeds 1 to 6, and SAMPLE_BITS=8 likewise
```

Every reset must draw a cause-5 record, and the link must come up after that record within 100 µs of every reset
that no later one overtakes, with two markers sent since the reset. The limit adds the reset's 52 control cycles
(1.04 µs), under 1 µs for its record, one repeat interval of 8,192 transmit word clocks (54.6 µs) for a record that
reaches the host while it trains, 2,048 words of training (13.7 µs), one marker interval (27.3 µs) and under 1 µs
for the link up record, 98.6 µs in all. Every job must come back once, as the model gives it or `LINK_LOSS` and never
`CORE_RESET`, no CTU may be freed before its results, and the group credit check is on. At the end `CRC_ERRORS` must
read 1 and `FRAMING_LOSSES` 0. The documents do not say whether the relock after the CRC error counts in `RELOCKS`
once receive resets have interrupted it, so `RELOCKS` is only held to at most 1. The design counts it.

## Results

On 2676333's RTL (the branch merged as b0f4ec6) the scenario passes at seeds 1 to 6 at 10 and at 8 bits, and at its
regression seed. The top-level regression of b0f4ec6 passes 66 of 68 runs at 10 and at 8 bits, the failures being
the listed latency misses at 640.9 and 743.8 µs. Seed 1 at 10 bits:

```
[tb] 447.32 us: receive reset 1 (after link up while the board drains) taken 1.00 us after link up, before the new epoch
[tb] 491.10 us: receive reset 2 (1 us after link up, starting a training) taken 1.00 us after link up, before the new epoch
[tb] 504.46 us: receive reset 3 (late in the training) taken at word 1792 of the host's training
[tb] status record: cause 5, last good job 65535, host last job 65535 at 505.90 us
[tb] credit epoch 2 follows 1 at 519.6 us
[tb] epoch 2: resuming at CTU (0, 1) from group 0
[tb] status record: cause 5, last good job 65535, host last job 65535 at 560.52 us
[tb] 602.7 us: link up 97.6 us after the last receive reset, the host runs again
[tb] 795.07 us: receive reset 6 (between the first marker and link up) taken 2048 words after the host's first marker
[tb] 860.3 us: link up 42.8 us after the last receive reset, the host runs again
```

The longest time from a reset to its link up is 97.57 µs, after the reset at word 1,792, whose record reached the
host while it trained. The lanes still align after a reset at training word 1,506 and not after one from word 1,513
on, because they need about 540 words after the write and the record arrives about 215 words after it. From about 6
words before the second marker, the old framing's link up is reported about 0.4 µs after the reset, before the
reset's own record, because an event raised before the close is still reported.

Each check was seen to fail once on a bad input (a limit of 90 µs, three markers required, a flag mask of `LINK_LOSS`) and then restored, for example:

```
receive reset 3 (late in the training): link up 97.6 us after it, beyond 90 us
receive reset 0 (early in the training): link up 39.65 us after it with 2 markers sent since
162 results flagged CORE_RESET with no core reset
```

## Findings

The run found no fault of the RTL, but three places where the documents did not describe the design, which the
interface and the specification now state (36e74ed):

| Finding | Seen at seed 1 |
|---|---|
| A status record that reaches the host late in its training draws no training by the interface's rule, but the lanes do not align in time and the link comes up only on the repeated record | reset 3 at word 1,792, link up 97.6 µs later |
| Core control reads no link event while it drains, so a loss during the drain does not hold the new epoch back, and its first credit record arrives while the link is down again. A host that resumes on it sends into a dead link until the repeated record | epoch 2 at 519.6 µs, repeat at 560.52 µs |
| The first credit record of a new epoch can precede the link up record | epoch 1 at 205.0 µs, link up at 205.13 µs; epoch 3 at 601.9 µs, link up at 602.03 µs |

The testbench host already resumed on both records in either order, which the interface now asks for. A loss while
the board drains can also leave the link up record of the next training ahead of the stale epoch's first credit
record, and the relock then starts a second epoch after the host has resumed. The interface now says so.

## The second epoch

`relock_drain_loss` reaches that case. It starts like `reset_receive_in_training`, with the CRC error behind the
128 by 128 job, and takes one receive reset 1 µs after the relock's link up, while the board drains. No fault
follows, and the host resumes on the link up record and a new epoch's credit in either order. The host took any
epoch change while running as a failure. It now takes up the next epoch when no status record has come since its
resume and the epoch's first totals are within what it sent since then, and counts on from zero in it. Seed 1 at
10 bits:

```
[tb] status record: cause 4, last good job 0, host last job 34 at 452.72 us
[tb] status record: cause 5, last good job 65535, host last job 65535 at 455.14 us
[tb] status record: cause 4, last good job 0, host last job 34 at 496.50 us
[tb] credit epoch 2 follows 1 at 526.0 us
[tb] epoch 2: resuming at CTU (0, 1) from group 0
[tb] credit epoch 3 follows 2 at 526.2 us
[tb] drain loss reached: link up 29.53 us before epoch 2's first credit, epoch 3 0.16 us after the resume
[tb] 309 results (34 flagged), 5 status records, 167 credit records, 481 records, 150645 link words, 1004.2 us
```

The drain ends at 526.0 µs and starts epoch 2. Core control then reads the reset's link event and the link up of the
new training, finds the job store empty and starts epoch 3 at once, before it reads any of the host's packets, so
epoch 3's totals at the end (11, 11 and 2) equal what the host sent since its resume. The scenario passes at seeds
1 to 6 at 10 and at 8 bits, with `CRC_ERRORS` 1, `FRAMING_LOSSES` 0 and `RELOCKS` 1, and link up 29.4 to 29.9 µs
before the stale epoch's first credit at every seed. The top-level regression of c69aaca, with the host's take-up
of the second epoch, passes 67 of 69 runs at 10 and at 8 bits, the failures being the listed latency misses. Its checks were each seen to fail once on a bad input:

```
[tb] ERROR: credit epoch 3 follows 2 while running with no status record since the resume, but its first totals 0 0 0 and 1 jobs pass the 1 0 0 and 0 jobs sent since the resume
[tb] ERROR: drain loss not reached: epoch 2's first credit at 526.03 us came before the link up of the host's latest training (555.65 us)
```

The host judges a new epoch against the one current when its training ended, where the interface names the one
current when the training began. Both lead to a resume in the runs here, but a stale epoch whose first credit
arrives during the training is not taken as new by the host, so that order of the interface's rule is not tested.

The SPI master's own check of its SCLK phases misses a low phase of zero length when both edges fall in one time
step. A held write taken at once in that way was lost by the board and caught only by `SPI_ERRORS`. The scenario
waits half an SPI period before it takes the held bit. The master's check itself was not changed.
