# Board resets with the host training from the release

The top-level scenario `reset_board_training` takes 16 board resets in one run with the forwarded clock running, and
a host that starts its training as `rst_n` rises, as it does at power-up (BCW search board interface, Training and
Alignment markers). It was written to fail on 9956101, where the receive gearing restart that follows a reset can
come after the lanes have aligned on the old gearing. The RTL was not changed here.

```
tb/top/run.sh reset_board_training 1               # seeds 1 to 3, and SAMPLE_BITS=8 likewise
tb/top/run.sh reset_board_power_up 1               # and crossfade_ra, at both widths
```

## What the scenario does

Every 400 µs from the power-up release the board controller holds `rst_n` low for 2 µs, in mid-stream on
`mixed_random_ra` while the host sends its window at full rate. The host goes on sending through the reset and then
starts again from job 0 with its training, 0 to 15 link words after `rst_n` rises, one word later at each reset. It
trains until the controller has set the board up again (24,080 to 26,592 words at seed 1) and then sends its marker
and idle words.

On 9956101 the word side leaves reset 0.80 µs after `rst_n` rises and the edge clock stops for the gearing restart
0.46 µs later, so the lanes can align first only when every lane locks within the first training sequence. An
earlier draft with the seeds' lane skews and training from the release took 48 board resets at seeds 2 to 7 and
lost no framing, because the restart always came during the lane search. The scenario therefore reads LANE_MONITOR
after each relock and delays every lane by whole bits during the next reset so that it needs bit offset 0, keeping
each skew within three bits of the seed's. At every second reset all lanes get lane 0's skew. The forwarded clock
runs 25 ppm fast (odd seeds) or slow (even seeds) without wander, so it slips three edge clock periods in 400 µs and
every restart lands an odd number of edge clock periods from the one before. The restart then moves every lane's
word boundary by two bits, which LANE_MONITOR confirms: every lane reads offset 2 after each relock.

After every reset the run requires link up on the host's first training, no cause-2 record up to the next reset and
`FRAMING_LOSSES` 0 when read after the relock. At the end it requires `FRAMING_LOSSES` 0 and every job of the last
stream returned as the model gives it, with the bench's usual checks of records, credits and counters.

## Failure on 9956101

All six runs fail with the same 12 of 16 resets losing the framing, resets 0 to 11. The loss takes two forms. With
the seed's skews (even resets) the word after the restart differs between the lanes and the framing is lost during
the host's training, reported as soon as the transmitter is up. With one skew for all lanes (odd resets) the lanes
stay aligned on the old gearing, the host's first marker is misread, and the link comes up only after a second
training, 14 µs later than after the other resets. Seed 1 at 10 bits:

```
[tb] 400.0 us: board reset 0 asserted with the forwarded clock running, 1 jobs sent
[tb] 402.0 us: board reset 0 released, the host trains from job 0 0 ps later
[tb] ERROR: status record of cause 2 (last good job 65535, host job 65535) 14.6 us after the board reset, before the host trained
[tb] 618.0 us: FRAMING_LOSSES reads 1 after board reset 0
[tb] 802.0 us: board reset 1 released, the host trains from job 0 6667 ps later
[tb] training done after 26288 words, markers follow
[tb] status record: cause 2, last good job 65535, host last job 65535 at 977.66 us
[tb] training done after 2048 words, markers follow
[tb] 1032.0 us: FRAMING_LOSSES reads 1 after board reset 1
[tb] board reset 1: training from 6.7 ns after the release, link up 217.2 us after it, 2 trainings, 1 cause-2 records, FRAMING_LOSSES 1
[tb] ERROR: board reset 1: framing lost, cause-2 record 175.7 us after the release
[tb] board reset 12: training from 80.0 ns after the release, link up 203.0 us after it, 1 trainings, 0 cause-2 records, FRAMING_LOSSES 0
[tb] 12 of 16 board resets lost the framing or needed a second training
[tb] counters: jobs 309, results 309, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0, port busy 54263, core cycles 115012
```

Resets 12 to 15 do not lose the framing, so the last read of `FRAMING_LOSSES` is 0 on 9956101 and the run fails on
the per-reset checks alone. The last stream returns all 309 jobs as the model gives them.

A probe of the receiver's internal signals, bound in for one run at seed 1 and not committed, placed each reset's
alignment against the edge clock stop at 460 ns after the word side left reset:

| Resets | Lanes locked | Receiver at the edge clock stop | Outcome |
|---|---|---|---|
| 0 to 5 | 80 to 93 ns | ALIGNED since 427 to 453 ns | Framing lost |
| 6 to 11 | 107 to 133 ns | VERIFY, ALIGNED on the old marks 0 to 27 ns after the restart | Framing lost |
| 12 to 15 | 147 to 160 ns | VERIFY, which fails after the restart, so the lanes search again | Link up, no loss |

Consecutive pairs of resets meet the same phase, so the sweep covers 8 phases of the training sequence two link words
apart, each once with the seed's skews and once with one skew for all lanes.

## Runs

Times are the wall-clock seconds that `tb/top/run.sh` prints, with up to three runs side by side. The right-hand
column is a local change to `link_rx.sv`, not committed and not the mend, that sends the lanes back to search in the
first word clock after every gearing restart. It shows that the scenario passes once no alignment outlives a restart.

| Run | Width | Seeds | 9956101 | Time | Local change |
|---|---|---|---|---|---|
| `reset_board_training` | 10 bits | 1, 2, 3 | fail, resets 0 to 11 lose the framing, FRAMING_LOSSES 1 after each | 68, 71, 71 s | pass, 0 of 16 (58, 58, 57 s) |
| `reset_board_training` | 8 bits | 1, 2, 3 | fail, resets 0 to 11 lose the framing, FRAMING_LOSSES 1 after each | 67, 68, 62 s | not run |
| `reset_board_power_up` | 10 and 8 bits | 1 | pass | 9, 7 s | not run |
| `crossfade_ra` | 10 and 8 bits | 1 | pass | 6, 5 s | not run |
| `reset_board_clock_stopped` | 10 bits | 1 | pass | 13 s | not run |

## With the gearing wait

On 4cee78d, which keeps the lanes in search until 32 control cycles after each gearing restart, the scenario passes
at seeds 1 to 3 at both widths, three runs side by side. Every reset reads FRAMING_LOSSES 0 after its relock, and link
up follows 203.3 to 210.3 µs after the release at seed 1 (10 bits).

| Run | Width | Seeds | 4cee78d | Time |
|---|---|---|---|---|
| `reset_board_training` | 10 bits | 1, 2, 3 | pass, 0 of 16 resets lose the framing | 63, 66, 66 s |
| `reset_board_training` | 8 bits | 1, 2, 3 | pass, 0 of 16 resets lose the framing | 63, 68, 61 s |

```
[tb] 802.0 us: board reset 1 released, the host trains from job 0 6667 ps later
[tb] 1012.3 us: link up and a new credit epoch 210.3 us after the board reset
[tb] 1018.0 us: FRAMING_LOSSES reads 0 after board reset 1
PASS reset_board_training (63 s)
```

## Unchecked

The whole top-level regression, coverage and the netlist run were not run with this scenario here. The sweep never puts the restart in the middle of the lane search, because every lane
needs bit offset 0; the power-up restart and the other reset scenarios cover that order. The case of a receive reset
taken while the host trains, which follows the same order, has no scenario of its own. With the seeds' own lane skews
the lanes never aligned before the restart on 9956101, so the scenario relies on the lane delays that it sets, and
its seeds differ only in word skew and traffic: all six runs lose the framing at the same resets.
