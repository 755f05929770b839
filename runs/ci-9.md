# CI from a clean clone with the timing changes

`.ci/run` ran on fresh clones with an empty HOME and no build folder, once on 0d77dbb (core control and receive queue changes merged) and once on 09985f7 (the group sequencer changes merged as well):

```
git clone /work/main /tmp/ci-9b
env -i PATH=$PATH HOME=/tmp/ci-home9b CI=true bash .ci/run
```

| Commit | Result | Time |
|---|---|---|
| 0d77dbb | passed | 392 s |
| 09985f7 | passed | 368 s |

Every planted fault (M1 to M5) and both planted carry-trim faults were caught on both commits, and the two listed misses were reported as expected failures.

```
LUTs incl. carry and RAM        60231  72.0%
TRELLIS_FF                      61312  73.3%
EBR (DP16KD + PDPW16KD)           205  98.6%
MULT18X18D                        150  96.2%
Info: 	        TRELLIS_COMB:   62256/  83640    74%
34 passed, 2 failed                        (top level, the two listed latency misses)
XFAIL latency-500us: These cases put 32 jobs of random shapes, ...
ci: passed in 368 s
```

The figures are those of 09985f7. Against f79fbd0 (run record "CI from a clean clone with the group control fixes and the clock-loss fix") the design takes 689 LUTs, 691 logic cells and 1,272 flip-flops more, for the registered flags, comparison copies and the receive queue's front register.

Besides CI, the core bench ran on 09985f7 in the main checkout: 24 of 24 runs pass at 10 and at 8 bits, and all 48 cycle traces are byte-identical to those of 350a17d.

`tb/netlist/core.sh` synthesized the core of 09985f7 alone and ran the core bench on its netlist: `crossfade_ra` passed 34 of 34 results in 52,451 cycles per picture and `mixed_random_ra` 309 of 309 in 75,424, the RTL's counts. `NETLIST_JSON=/tmp/ci-9b/build/synth/bcw_top.json tb/netlist/run.sh crossfade_ra` then ran the top-level case on the whole-design netlist that CI synthesized: 34 of 34 results match the model (`PASS crossfade_ra-8-bit`, 688 us of simulated time).
