# CI from a clean clone with the link and reset mends

`.ci/run` ran on fresh clones with an empty HOME and no build folder:

```
git clone /work/main /tmp/ci-N
env -i PATH=$PATH HOME=/tmp/ci-homeN CI=true bash .ci/run
```

| Commit | Result | Time | Change |
|---|---|---|---|
| f6a9130 | passed | 433 s | the relock, link reporting, picture start, group order, credit epoch and reset order mends, the crossing check's reset trace and 13 new top-level scenarios |
| 5f2d952 | passed | 430 s | the receiver's halt after a retrain request or a packet sent with no credit |
| 20a6ce7 | passed | 616 s | documents, design review rows and run records only; a seed sweep ran beside it |

## Tree of 5f2d952

```
LUTs incl. carry and RAM        61262  73.2%
TRELLIS_FF                      63983  76.5%
EBR (DP16KD + PDPW16KD)           195  93.8%
MULT18X18D                        150  96.2%
Info: 	        TRELLIS_COMB:   63317/  83640    75%
cdc_check: 2230 crossing inputs in 92 groups
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain
50 passed, 2 failed
ci: passed in 430 s
```

f6a9130 took 61,158 LUTs, 63,973 flip-flops and 63,213 logic cells, with 2,228 crossing inputs in 90 groups. The
halt adds 104 LUTs, 10 flip-flops and one crossing. Against be4cf63 (61,110 LUTs, 63,926 flip-flops) the whole
set of mends adds 152 LUTs and 57 flip-flops. The five planted faults of `tests/mutants.tsv` are caught on both
commits. The top-level regression at 10-bit samples passes 50 of 52 runs, and the two failures are the listed latency
misses.

On the working tree of 5f2d952:

- The 8-bit top-level regression (`SAMPLE_BITS=8 tb/top/run_all.sh 3`) passes 50 of 52 runs, as it did on f6a9130.
  The two failures are the latency misses, whose longest waits are 640.9 µs (`window_edges`) and 743.8 µs
  (`window_edges_224`), and neither log has an error other than the 500 µs limit.
- CI's whole-design netlist of 5f2d952 (`tb/netlist/run.sh NAME 1` on the clone) passes `crossfade_ra` (179 s),
  `relock_crc_error` (264 s), `reset_receive_clock_away` (148 s) and `picture_start_missed` (251 s) at the top
  level, each with every counter equal to the RTL's 8-bit run at seed 1:

```
crossfade_ra             jobs 34, results 34, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0, port busy 33915, core cycles 80145
relock_crc_error         jobs 181, results 309, flagged 128, CRC errors 1, framing 0, clock 0, relocks 1, port busy 43839, core cycles 136977
reset_receive_clock_away jobs 33, results 34, flagged 1, CRC errors 0, framing 0, clock 1, relocks 1, port busy 15706, core cycles 63480
picture_start_missed     jobs 16, results 16, flagged 8, CRC errors 1, framing 0, clock 0, relocks 1, port busy 25523, core cycles 93125
```

## Seed sweep of the new scenarios

On 20a6ce7 at 10-bit samples, `reset_receive_clock_away`, `reset_board_clock_stopped`, `clock_watch_reset`,
`clock_watch_board`, `relock_crc_error`, `relock_marker_error`, `relock_retrain_request`, `reset_board_power_up`,
`picture_start_crc`, `picture_start_missed`, `group_order`, `status_interrupt`, `credit_violation_held` and
`credit_violation` each ran at seeds 3 to 12 (`tb/top/run.sh NAME SEED`, five side by side): 140 of 140 runs pass.
Seeds 1 and 2 ran in the regressions and on the branches of each mend.

Not run on these commits: place and route, `make model` (the protocol models and the bit-exact model are
unchanged since abf5f10), the group smoke benches and line coverage.
