# Receive resets with the host training from the reset

The top-level scenario `reset_receive_training` takes 8 receive resets through `DOMAIN_RESET` bit 0 with the
forwarded clock running, one every 400 µs from the power-up release. The host retrains 0 to 15 link words after the
write to `DOMAIN_RESET` has ended, one word more at each reset, so its training is on the lanes when the word side
leaves its reset. The lanes are delayed by whole bits while the receive domain is in reset, as in
`reset_board_training`, so that they need bit offset 0 on the present gearing (the seed's skews at even resets, one
skew for all lanes at odd ones), and the clock runs 25 ppm fast or slow. It was written to fail on 9956101, the tree
before the gearing wait. The RTL was not changed.

```
tb/top/run.sh reset_receive_training 1      # seeds 1 to 3, and SAMPLE_BITS=8 likewise
```

After every reset the run requires link up on the host's first training, no cause-2 record up to the next reset and
no rise of `FRAMING_LOSSES` between a read taken 10 µs before the reset and one taken after the relock. At the end it
requires `FRAMING_LOSSES` and `RELOCKS` 0, because a domain reset alone counts neither, and every job returned once,
exact or flagged, with the bench's usual checks.

## The order after a receive reset

A probe of the receiver bound in for one run on 9956101 at seed 1 (not committed) gave this order at reset 0, with
the host training from the end of the write at 405.75 µs:

```
[probe] 406.403 us word_rst 0
[probe] 406.490 us all locked 1
[probe] 406.543 us train state 2
[probe] 406.723 us control_rst 0
[probe] 406.863 us eclk_stop 1
[tb] status record: cause 5, last good job 65535, host last job 65535 at 406.98 us
[probe] 407.483 us eclk_stop 0
[tb] status record: cause 2, last good job 34, host last job 0 at 407.86 us
```

The word side leaves reset 0.65 µs after the write has ended, the lanes lock 87 ns later, and the edge clock stops
for the restart 0.46 µs after the word side's release, as after a board reset. The receiver is in VERIFY at the stop
and reaches ALIGNED on the old marks 3 ns after the restart, then searches again 47 ns later. The cause-5 record that
the reset draws reaches the host 1.23 µs after the write has ended, 0.12 µs after the edge clock stopped. A host that waits
for that record therefore starts its training after the restart has begun and cannot meet the race, which is why
`reset_receive` passes on 9956101. Only a host that trains from the reset itself, as this scenario's does, lets the
lanes align before the restart.

## Failure on 9956101

Seed 1 at 10 bits fails at resets 0 to 4 and passes at 5 to 7. At the even resets (the seed's skews) the framing is
lost 2.1 µs after the write, and at the odd ones (one skew) the host's first marker is misread and a second training
follows:

```
[tb] receive reset 0: training from 0.0 ns after the release, link up 43.5 us after it, 1 trainings, 1 cause-2 records, FRAMING_LOSSES 1
[tb] ERROR: receive reset 0: framing lost, cause-2 record 2.1 us after the release
[tb] receive reset 1: training from 6.7 ns after the release, link up 56.7 us after it, 2 trainings, 1 cause-2 records, FRAMING_LOSSES 1
[tb] ERROR: receive reset 1: the host trained 2 times
[tb] 5 of 8 receive resets lost the framing or needed a second training
[tb] counters: jobs 309, results 309, flagged 0, CRC errors 0, framing 5, clock 0, relocks 5, port busy 55392, core cycles 402629
[tb] ERROR: FRAMING_LOSSES is 5 and RELOCKS 5 after receive resets alone
```

After every relock LANE_MONITOR reads offset 2 on all lanes, so every restart moved the word boundary by two bits.
The probe places the lanes' lock 87 to 113 ns after the word side's release at resets 0 to 4, one link word later at
each, and the receiver then reaches ALIGNED on the old marks within 30 ns of the restart's end. At resets 5 to 7 the
lanes lock 120 to 133 ns after the release and VERIFY fails after the restart, so the lanes search again and the
link comes up with no loss, as in `reset_board_training` at its later resets.

## Runs

| Run | Width | Seeds | 9956101 | dddffe8 with the scenario |
|---|---|---|---|---|
| `reset_receive_training` | 10 bits | 1, 2, 3 | fail, 5, 6 and 5 of 8 resets lose the framing, FRAMING_LOSSES and RELOCKS 5, 6 and 5 (24, 31, 30 s) | pass, 0 of 8 resets lose the framing (30, 31, 22 s) |
| `reset_receive_training` | 8 bits | 1, 2, 3 | not run | pass, 0 of 8 (22, 30, 34 s) |
| `reset_receive` | 10 bits | 1 | not run | pass (10 s) |
| `reset_board_training` | 10 bits | 1 | fail, 12 of 16 board resets lose the framing, as before (59 s) | pass, 0 of 16 (59 s) |

Times are the wall-clock seconds that `tb/top/run.sh` prints, with up to three runs side by side. The 9956101 runs
were made on a copy of the tree with the committed testbench and the probe above bound in through `VERILATOR_EXTRA`.
The scenario shares its loop with `reset_board_training`, which is why that scenario was run again on both trees.
At seeds 1 to 3 on dddffe8 every lane reads offset 2 after every relock at both widths, and the run ends with all
309 jobs returned unflagged (seed 1 at 10 bits: `counters: jobs 309, results 309, flagged 0, CRC errors 0, framing 0,
clock 0, relocks 0`).

## Unchecked

The host's stream goes on through the resets, so only resets 0 and 1 meet the host sending packets (1 and 35 jobs
sent). From reset 2 the host has sent its last job, with results still owed at reset 2 and none later, and the run
notes each such reset. The first draft took 16 resets 200 µs apart at 50 ppm. On dddffe8 it lost no framing, but its
second reset came before the first one's new credit epoch and drew the host's check "credit epoch changed to 3
without a retrain". The reset taken once the host had sent all 309 jobs with 5 results owed was followed by 12 jobs
returned twice and two credits that freed a CTU before its result (`job 240 returned 2 times`, `credit frees the CTU
of job 306 before its result`). Whether that is a fault of the board or of the host model when resets come faster
than the new epoch was not examined, and the committed scenario waits for each new epoch instead. A draft that sent
packets on a quarter of the link words never sent a job, because each resume's window took longer than the 400 µs
between resets. The whole regression, coverage and the netlist run were not run with this scenario.
