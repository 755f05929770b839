# CI from a clean clone with the close of cut packets

`.ci/run` ran on a fresh clone with an empty HOME and no build folder:

```
git clone /work/main /tmp/ci-15
env -i PATH=$PATH HOME=/tmp/ci-home15 CI=true bash .ci/run
```

| Commit | Result | Time | Change |
|---|---|---|---|
| 2676333 | passed | 557 s | core control closes a packet left open at a link event (47c5003), the scenario `reset_receive_cut_jobs`, the listed miss `receive-reset-close` removed, and the credit record pauses in the interface |
| 359f69f | passed | 958 s | run records, README and the LUT miss's reason only, after 524a932; run beside a netlist simulation |
| 524a932 | passed | 827 s | core control holds the new epoch after a loss while it drains and after a receive queue reset (runs/drain-loss-epoch.md), with `relock_drain_loss` and `reset_receive_in_training` checking it; run with `CI_JOBS=4` beside both top-level regressions |
| 48b4d22 | passed | 616 s | the scenario `relock_drain_loss` and the host's take-up of a second epoch after its resume; 67 of 69 top-level runs pass, the failures being the listed latency misses |
| 4f9ccc9 | passed | 651 s | the scenarios `reset_receive_cut_ctu`, `reset_receive_cut_group` and `reset_receive_in_training`, the testbench objects rebuilt on a header change, and the interface's resume rule; the RTL is that of 2676333 |

## Tree of 2676333

```
LUTs incl. carry and RAM        61284  73.3%
TRELLIS_FF                      63949  76.5%
Info: 	              DP16KD:     195/    208    93%
Info: 	          MULT18X18D:     150/    156    96%
Info: 	        TRELLIS_COMB:   63340/  83640    75%
cdc_check: 2231 crossing inputs in 93 groups
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
failed: window_edges (/tmp/ci-15/build/tb/top/regression-plain/window_edges.log)
failed: window_edges_224 (/tmp/ci-15/build/tb/top/regression-plain/window_edges_224.log)
63 passed, 2 failed
ci: passed in 557 s
```

Against 4b28229 the design takes 58 fewer LUTs and 57 fewer logic cells, with the same flip-flops, block RAMs and
multipliers, since the clears at the end of core_rx's drain are gone. The core bench passes its 38 runs at each
width, the five planted faults of `tests/mutants.tsv` are caught, and the two top-level failures are the listed
latency misses, reported as XFAIL with the LUT target. `reset_receive_close` now runs at its own regression seed
and passes.

The whole-design netlist runs are outside CI. On the synthesis result of this CI run, `tb/netlist/run.sh
crossfade_ra 1` builds with `BCW_NETLIST` defined, which leaves out the job store watch of `reset_receive_cut_jobs`,
and passes in 169 s of simulation (9 min 54 s with the build). Its counters and records equal those of the 8-bit
RTL run at seed 1:

```
[tb] counters: jobs 34, results 34, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0, port busy 33915, core cycles 80145
[tb] 34 results (0 flagged), 1 status records, 112 credit records, 147 records, 104668 link words, 697.8 us
```

`reset_receive_cut_jobs` itself fails on a netlist by design, since it times its reset from core_rx's job store
port, and was not run there.

`tb/netlist/run.sh reset_receive_close 1` on the same netlist, 16 receive resets 200 µs apart, passes in 861 s of
simulation with the counters and record totals of the 8-bit RTL run at seed 1 on 1bab4fb:

```
[tb] counters: jobs 245, results 309, flagged 64, CRC errors 0, framing 0, clock 0, relocks 0, port busy 50374, core cycles 426667
[tb] 309 results (64 flagged), 33 status records, 578 credit records, 920 records, 537774 link words, 3585.2 us
```

## Tree of 524a932

```
LUTs incl. carry and RAM        61292  73.3%
TRELLIS_FF                      63951  76.5%
Info: 	              DP16KD:     195/    208    93%
Info: 	          MULT18X18D:     150/    156    96%
Info: 	        TRELLIS_COMB:   63348/  83640    75%
cdc_check: 2231 crossing inputs in 93 groups
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
67 passed, 2 failed
ci: passed in 827 s
```

The held epoch adds 8 LUTs, 8 logic cells and 2 flip-flops against 2676333, and the queue's read-side reset that
core control now reads adds no crossing input, since it is already on the core clock. Both core benches pass their
38 runs and the five planted faults are caught.

## Tree of 4f9ccc9

The synthesis figures and the crossing check equal those of 2676333, as the RTL is the same. The top-level
regression passes 66 of 68 runs, the two failures being the listed latency misses, and the five planted faults are
caught:

```
LUTs incl. carry and RAM        61284  73.3%
Info: 	        TRELLIS_COMB:   63340/  83640    75%
cdc_check: 2231 crossing inputs in 93 groups
66 passed, 2 failed
ci: passed in 651 s
```

`tb/netlist/run.sh relock_drain_loss 1` on the synthesis result of 524a932's CI run passes in 454 s of simulation,
with the counters and record totals of the 8-bit RTL run at seed 1:

```
[tb] counters: jobs 275, results 309, flagged 34, CRC errors 1, framing 0, clock 0, relocks 1, port busy 38646, core cycles 116856
[tb] 309 results (34 flagged), 5 status records, 166 credit records, 480 records, 150495 link words, 1003.2 us
```

## Group smoke benches

`tb/group_smoke/run.sh` on 1bab4fb, whose group RTL is that of 2676333, passes its 14 runs in 12 min 32 s
(`group smoke: 14 runs passed, 0 failed`), the window store bench at both widths with its early write, the two-group
bench with 9,238 checks and the directed group bench.
