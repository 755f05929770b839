# CI from a clean clone of the cut design

`.ci/run` ran on fresh clones with an empty HOME and no build folder, while the place and route runs of runs/pnr-full-7.md shared the machine:

```
git clone /work/main /tmp/ci-NAME
env -i PATH=$PATH HOME=/tmp/ci-home CI=true bash .ci/run
```

| Commit | Result | Time |
|---|---|---|
| b528328 | passed | 358 s |
| d9a48ba | passed | 418 s |
| f15a7a3 | passed | 363 s |
| a036fc3 | passed | 333 s |

Excerpts of the a036fc3 run:

```
mutants: M4 caught (33 s): 10 passed, 3093 failed | unit: cost_section_8 took 1 s | 20 passed, 6186 failed
mutants: M5 caught (77 s): 15246 passed, 0 failed | unit: window_store_8_224 took 1 s | 42623 passed, 17585 failed
LUTs incl. carry and RAM        59157  70.7%
TRELLIS_FF                      60049  71.8%
EBR (DP16KD + PDPW16KD)           205  98.6%
Info:               DP16KD:     205/    208    98%
Info:         TRELLIS_COMB:   61183/  83640    73%
31 passed, 2 failed                        (top level, the two listed latency misses)
ci: passed in 333 s
```

All five planted faults were caught, the two carry-trim faults too, and the only failures are the listed misses `lut-target` and `latency-500us`. The planted faults M4 and M5 now land on rewritten lines of the cost section and the window store, found by the fuzzy line match, and are still caught.

Not in CI, as before: the 8-bit top-level regression, the group smoke benches, the long rate cases, the netlist benches and place and route.
