# CI from a clean clone with the gearing wait and the resume credits

`.ci/run` ran on a fresh clone with an empty HOME and no build folder:

```
git clone /work/main /tmp/ci-14
env -i PATH=$PATH HOME=/tmp/ci-home14 CI=true bash .ci/run
```

| Commit | Result | Time | Change |
|---|---|---|---|
| bd0400e | passed | 760 s | the gearing wait, the credits of a CTU taken before the epoch's picture start, the scenarios `reset_board_training`, `resume_without_picture_narrow`, `resume_without_picture_wide`, `resume_without_picture_long` and `picture_switch_long`, four core bench streams, and `known_miss.py` failing on any listed miss that no longer shows |
| 4b28229 | passed | 621 s | the receive parser's single CRC compare (runs/receive-crc-compare-timing.md) |
| b3b5571 | passed | 473 s | the scenarios `reset_receive_training` and `reset_receive_close`, the second a listed miss (`receive-reset-close`) run at seed 2 |

The run of bd0400e shared the machine with two top-level netlist runs and a helper's synthesis, so its time is longer than
that of ci-13's runs.

## Tree of bd0400e

```
LUTs incl. carry and RAM        61182  73.1%
TRELLIS_FF                      64011  76.5%
Info: 	              DP16KD:     195/    208    93%
Info: 	          MULT18X18D:     150/    156    96%
Info: 	        TRELLIS_COMB:   63237/  83640    75%
cdc_check: 2231 crossing inputs in 93 groups
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain
FAIL window_edges_224 (17 s, log /tmp/ci-14/build/tb/top/runs/window_edges_224-plain-24/sim.log)
FAIL window_edges (26 s, log /tmp/ci-14/build/tb/top/runs/window_edges-plain-23/sim.log)
60 passed, 2 failed
ci: passed in 760 s
```

Against 5f2d952 the design takes 80 fewer LUTs, 28 more flip-flops and 80 fewer logic cells. The gearing wait adds
four flip-flops and one crossing (runs/gearing-restart-alignment.md), and the count-based freeing adds 24
flip-flops in core control (runs/picture-start-credits.md). The core bench passes its 38 runs at each width, the
five planted faults of `tests/mutants.tsv` are caught, and the 10-bit top-level regression passes 60 of 62 runs.
The two failures are the listed latency misses, with longest waits of 640.9 µs (`window_edges`) and 743.8 µs
(`window_edges_224`).

## Beside CI

On the working tree of d36bbe8, whose RTL is that of bd0400e, the top-level regression ran before `resume_after`
was left out of it. At 10 bits and at 8 bits it passed 60 of 63 runs. The failures were the two latency misses and
`resume_after`, a core bench stream's last picture whose jobs start at number 8, so the board flags jobs 0 to 7 at
link up as the interface states. At 8 bits the longest waits were 640.7 µs and 743.8 µs.

A seed sweep on d734c24's RTL (that of bd0400e) at 10 bits, five runs side by side, passed 52 of 52:
`resume_without_picture_narrow` and `resume_without_picture_wide` at seeds 3 to 12, `resume_without_picture_long`
and `reset_board_training` at seeds 3 to 6, and `reset_board_power_up`, `reset_receive`, `clock_stop` and
`picture_start_missed` at seeds 3 to 6.

The whole-design netlist of that RTL (`tb/netlist/run.sh NAME 1`, 8-bit samples) passes
`resume_without_picture_narrow` in 435 s, with the credit check on and the same status records, times and counters as the 8-bit RTL run at seed 1 (jobs 20, results 20, flagged 8, CRC errors 1, relocks 1, core cycles 120,696).
It also passes `reset_board_training` in 2,127 s. Every reset reads FRAMING_LOSSES 0, and the link ups, status
records and counters equal those of the 8-bit RTL run at seed 1 (jobs 309, results 309, core cycles 115,857).

## Tree of 4b28229

```
LUTs incl. carry and RAM        61342  73.3%
TRELLIS_FF                      63949  76.5%
Info: 	              DP16KD:     195/    208    93%
Info: 	          MULT18X18D:     150/    156    96%
Info: 	        TRELLIS_COMB:   63397/  83640    75%
cdc_check: 2231 crossing inputs in 93 groups
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
link_rx: link_rx_tb_1 101 passed, 0 failed
link_rx: link_rx_tb_2 105 passed, 0 failed
60 passed, 2 failed
ci: passed in 621 s
```

The single CRC compare adds 160 LUTs and 160 logic cells and removes 62 flip-flops against bd0400e. The receiver
bench has the new directed cases of the CRC word after a marker. The core bench passes its 38 runs at each width,
the five planted faults are caught, and the two top-level failures are the latency misses at 640.9 µs and
743.8 µs. The 8-bit top-level regression on the working tree of 4b28229 (`SAMPLE_BITS=8 tb/top/run_all.sh 4`)
passes 60 of 62 runs, with the same two misses at 640.9 µs and 743.8 µs.

## Tree of b3b5571

The RTL is that of 4b28229, and the synthesis figures are the same (61,342 LUTs, 63,397 logic cells). The 10-bit
top-level regression passes 61 of 64 runs. The three failures are listed misses, and `known_miss.py` accepts them:

```
FAIL window_edges_224 (9 s, log /tmp/ci-16/build/tb/top/runs/window_edges_224-plain-24/sim.log)
FAIL window_edges (14 s, log /tmp/ci-16/build/tb/top/runs/window_edges-plain-23/sim.log)
FAIL reset_receive_close (25 s, log /tmp/ci-16/build/tb/top/runs/reset_receive_close-plain-2/sim.log)
61 passed, 3 failed
ci: passed in 473 s
```
