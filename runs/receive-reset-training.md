# Receive resets with the host training from the reset

The top-level scenario `reset_receive_training` takes 8 receive resets through `DOMAIN_RESET` bit 0 with the
forwarded clock running, one every 400 µs from the power-up release. The host retrains 100 ns plus 0 to 7 link words
after the write to `DOMAIN_RESET` has ended, one word more at each reset, so its training is on the lanes when the
word side leaves its reset. The lanes are delayed by whole bits 100 ns after the write, while the receive domain is
in reset, as in `reset_board_training`, so that they need bit offset 0 on the present gearing (the seed's skews at
even resets, one skew for all lanes at odd ones), and the clock runs 25 ppm fast or slow. It was written to fail on
9956101, the tree before the gearing wait. The RTL was not changed.

```
tb/top/run.sh reset_receive_training 1      # seeds 1 to 3, and SAMPLE_BITS=8 likewise
```

After every reset the run requires link up on the host's first training, no cause-2 record up to the next reset and
no rise of `FRAMING_LOSSES` between a read taken 10 µs before the reset and one taken after the relock. At the end it
requires `FRAMING_LOSSES` and `RELOCKS` 0, because a domain reset alone counts neither, and every job returned once,
exact or flagged, with the bench's usual checks.

## The order after a receive reset

A probe of the receiver bound in for the runs on 9956101 (not committed) gave this order at reset 0 of seed 1, where
the write ends at 405.75 µs and the host trains from 405.85 µs:

```
[probe] 405.743 us word_rst 1
[probe] 406.403 us word_rst 0
[probe] 406.483 us all locked 1
[probe] 406.536 us train state 2
[probe] 406.723 us control_rst 0
[probe] 406.863 us train state 3
[probe] 406.863 us eclk_stop 1
[tb] status record: cause 5, last good job 65535, host last job 65535 at 406.98 us
[probe] 407.483 us eclk_stop 0
[probe] 407.526 us train state 0
[tb] status record: cause 2, last good job 34, host last job 0 at 407.86 us
```

The word reset is asserted 7 ns before the write ends, which is why the lanes are delayed only 100 ns later. The
word side leaves reset 0.65 µs after the write has ended, the lanes lock 80 ns later, and the edge clock stops for
the restart 0.46 µs after the word side's release, as after a board reset. The cause-5 record that the reset draws
reaches the host 1.23 µs after the write has ended, 0.12 µs after the edge clock stopped. A host that waits for that
record therefore starts its training after the restart has begun and cannot meet the race, which is why
`reset_receive` passes on 9956101. Only a host that trains from the reset itself, as this scenario's does, lets the
lanes align before the restart.

## Failure on 9956101

All three seeds at 10 bits fail at resets 0 to 5 and pass at 6 and 7. At the even resets (the seed's skews) the
framing is lost 2.1 µs after the write, and at the odd ones (one skew) the host's first marker is misread and a
second training follows. Seed 1:

```
[tb] receive reset 0: training from 100.0 ns after the release, link up 43.5 us after it, 1 trainings, 1 cause-2 records, FRAMING_LOSSES 1
[tb] ERROR: receive reset 0: framing lost, cause-2 record 2.1 us after the release
[tb] receive reset 1: training from 106.7 ns after the release, link up 56.7 us after it, 2 trainings, 1 cause-2 records, FRAMING_LOSSES 1
[tb] ERROR: receive reset 1: the host trained 2 times
[tb] receive reset 6: training from 140.0 ns after the release, link up 42.8 us after it, 1 trainings, 0 cause-2 records, FRAMING_LOSSES 0
[tb] 6 of 8 receive resets lost the framing or needed a second training
[tb] counters: jobs 309, results 309, flagged 0, CRC errors 0, framing 6, clock 0, relocks 6, port busy 55392, core cycles 402629
[tb] ERROR: FRAMING_LOSSES is 6 and RELOCKS 6 after receive resets alone
```

After every relock LANE_MONITOR reads offset 2 on all lanes, so every restart moved the word boundary by two bits.
The probe places the lanes' lock 80 to 113 ns after the word side's release at resets 0 to 5, one link word later
at each, with the receiver ALIGNED at the edge clock stop or within 30 ns of the restart's end. At resets 6 and 7
the lanes lock 120 and 127 ns after the release and VERIFY fails after the restart, so the lanes search again and
the link comes up with no loss, as at the later resets of `reset_board_training`.

## Runs

| Run | Width | Seeds | 9956101 | dddffe8 with the scenario |
|---|---|---|---|---|
| `reset_receive_training` | 10 bits | 1, 2, 3 | fail, 6 of 8 resets lose the framing, FRAMING_LOSSES and RELOCKS 6 (25, 24, 25 s) | pass, 0 of 8 resets lose the framing (37, 41, 27 s) |
| `reset_receive_training` | 8 bits | 1, 2, 3 | not run | pass, 0 of 8 (39, 40, 33 s) |
| `reset_receive` | 10 bits | 1 | not run | pass (10 s) |
| `reset_board_training` | 10 bits | 1 | fail, 12 of 16 board resets lose the framing, as before (59 s) | pass, 0 of 16 (59 s) |

Times are the wall-clock seconds that `tb/top/run.sh` prints, with up to four runs side by side. The 9956101 runs
were made on a copy of the tree with the committed testbench and the probe above bound in through `VERILATOR_EXTRA`.
The scenario shares its loop with `reset_board_training`, which is why that scenario was run again on both trees.
`reset_board_training` and `reset_receive` were run on the testbench of 720baab, which differs from the committed
one only in the receive reset task's 100 ns wait and one log line. At seeds 1 to 3 on dddffe8 every lane reads
offset 2 after every relock at both widths, and the run ends with all 309 jobs returned unflagged (seed 1 at 10
bits: `counters: jobs 309, results 309, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0`).

## Unchecked

The host's stream goes on through the resets, so only resets 0 and 1 meet the host sending packets (1 and 35 jobs
sent). From reset 2 the host has sent its last job, with results still owed at reset 2 and none later, and the run
notes each such reset. The first draft took 16 resets 200 µs apart at 50 ppm. On dddffe8 it lost no framing, but its
second reset came before the first one's new credit epoch and drew the host's check "credit epoch changed to 3
without a retrain". The reset taken once the host had sent all 309 jobs with 5 results owed was followed by 12 jobs
returned twice and two credits that freed a CTU before its result (`job 240 returned 2 times`, `credit frees the CTU
of job 306 before its result`). The committed `reset_receive_training` waits for each new epoch instead, and `reset_receive_close` below keeps the faster resets. A version that
delayed the lanes as the write ended, 7 ns after the word reset, gave the same outcome on dddffe8 and lost the
framing at 5, 6 and 5 resets on 9956101. A draft that sent packets on a quarter of the link words never sent a job,
because each resume's window took longer than the 400 µs between resets. The whole regression, coverage and the
netlist run were not run with this scenario.

## Resets 200 µs apart

The first draft's outcome was brought back as the scenario `reset_receive_close` on 9f0786d's RTL: 16 receive resets
200 µs apart from 400 µs on, each taken 10 µs after the relock before it when its slot has passed, with the same
host and lane delays. At 10 bits it passes at seeds 1, 3, 5, 8 and 9 and fails at seeds 2, 4, 6 and 7 of 1 to 9,
and it fails at seed 2 at 8 bits. No reset loses the framing. Seed 2 returns jobs 99 to 109 twice, with 320
results for 309 jobs, and seeds 4, 6 and 7 also free CTUs ahead of their results:

```
[tb] ERROR: job 99 returned 2 times
[tb] counters: jobs 232, results 320, flagged 77, CRC errors 0, framing 0, clock 0, relocks 0, port busy 50110, core cycles 426667
[tb] ERROR: credit frees the CTU of job 158 before its result
[tb] ERROR: 32 job checks other than latency failed
```

With the RTL of 9956101 the same seeds 2, 4 and 6 return 11, 16 and 13 jobs twice, and seeds 4 and 6 free 14 and 11
CTUs ahead of their results, besides the framing losses of the gearing restart. So the fault is older than the
gearing wait. The duplicates are separate result records with their own sequence numbers, not replays. Whether the
board's core control or the host model's resume is at fault was not found. The scenario stays in the regression at
seed 2 as the listed miss `receive-reset-close`.
