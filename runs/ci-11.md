# CI from a clean clone with the SPI error count and the transmitter's second timing round

`.ci/run` ran on fresh clones with an empty HOME and no build folder:

```
git clone /work/main /tmp/ci-12
env -i PATH=$PATH HOME=/tmp/ci-home12 CI=true bash .ci/run
```

| Commit | Result | Time | Cause |
|---|---|---|---|
| a24304e | failed | 496 s | the known-miss check read the new SPI error note in `window_edges_224`'s log as an unlisted failure |
| f204768 | passed | 528 s | |
| 1e64216 | passed | 641 s | the group's fourth and fifth timing rounds merged |

The top-level bench now reads `SPI_ERRORS` at the end of every run and notes its value. `tools/known_miss.py`
takes every line with `ERROR` in the log of a failing run as a failure line, and in the two listed latency misses
the note matched:

```
known_miss: 2 failure line(s) not covered by latency-500us, first: /tmp/ci-11/build/tb/top/runs/window_edges_224-plain-17/sim.log: [tb] 1367.8 us: SPI_ERRORS 0, transfers cut short by the master 0
```

The note now names the count in words. The check itself is unchanged, so an unlisted error line still fails it.

## Figures of the passing run

```
LUTs incl. carry and RAM        61460  73.5%
TRELLIS_FF                      62810  75.1%
EBR (DP16KD + PDPW16KD)           205  98.6%
MULT18X18D                        150  96.2%
Info: 	        TRELLIS_COMB:   63513/  83640    75%
35 passed, 2 failed
XFAIL latency-500us: ...
ci: passed in 528 s
```

The 8-bit netlist of f204768 takes 61,460 LUTs and packs to 63,513 logic cells (75.9%) and 62,810 flip-flops,
36 LUTs and 64 flip-flops more than 987af70: the SPI error count and the transmitter's second timing round. The
top-level regression at 10-bit samples passes 35 of 37 runs, and the two failures are the listed latency misses.
The 8-bit top-level regression (`SAMPLE_BITS=8 PARALLEL=3 tb/top/run.sh ci`, 373 s) passes 35 of 37 runs on
the same RTL (d25d150), and the two failures are the latency misses, whose longest waits are still 640.8 µs
(`window_edges`) and 743.8 µs (`window_edges_224`). The group smoke benches, the netlist runs and `make model`
were not run on this tree.

## Tree of 1e64216

CI passed again after the group's fourth and fifth timing rounds were merged, which remove the step result queues'
ten block RAMs:

```
LUTs incl. carry and RAM        61010  72.9%
TRELLIS_FF                      63921  76.4%
EBR (DP16KD + PDPW16KD)           195  93.8%
MULT18X18D                        150  96.2%
Info: 	        TRELLIS_COMB:   63064/  83640    75%
ci: passed in 641 s
```

The netlist takes 450 LUTs fewer and 1,111 flip-flops more than f204768's, and packs to 63,064 logic cells (75.4%).
The extra flip-flops are the fourth round's copies of the window banks' selects (about 600 per group), less the
queue logic that the fifth round took out.
