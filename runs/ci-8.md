# CI from a clean clone with the group control fixes and the clock-loss fix

`.ci/run` ran on a fresh clone of f79fbd0 with an empty HOME and no build folder, while place and route runs shared the machine:

```
git clone /work/main /tmp/ci-8
env -i PATH=$PATH HOME=/tmp/ci-home8 CI=true bash .ci/run
```

| Commit | Result | Time |
|---|---|---|
| f79fbd0 | passed | 439 s |

Every planted fault (M1 to M5) and both planted carry-trim faults were caught. The two listed misses were reported as expected failures. The core bench now runs 24 cases at each width and the top-level regression 36 runs, with `clock_stop_held` among them.

```
mutants: M4 caught (36 s): 10 passed, 3093 failed | unit: cost_section_8 took 1 s | 20 passed, 6186 failed
mutants: M5 caught (110 s): 15694 passed, 0 failed | unit: window_store_8_224 took 1 s | 43514 passed, 18422 failed
LUTs incl. carry and RAM        59542  71.2%
TRELLIS_FF                      60040  71.8%
EBR (DP16KD + PDPW16KD)           205  98.6%
Info: 	        TRELLIS_COMB:   61565/  83640    73%
24 passed, 0 failed                        (core bench)
34 passed, 2 failed                        (top level, the two listed latency misses)
XFAIL latency-500us: These cases put 32 jobs of random shapes, ...
ci: passed in 439 s
```

The synthesis in CI is of the final tree, so its figures (59,542 LUTs, 61,565 logic cells, 60,040 flip-flops) are the design's at f79fbd0. The whole-design place and route runs of run record "Whole design: compact window stores, router settings and long router1 runs" used f7caf8d, before the last group control fixes and the clock-loss fix, which add 116 LUTs.
