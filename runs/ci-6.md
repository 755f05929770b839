# CI from a clean clone

`.ci/run` ran on fresh clones with an empty HOME and no build folder, while four router1 runs of runs/pnr-full-6.md shared the machine:

```
git clone /work/main /var/cache/ci-6b/repo
env -i PATH=$PATH HOME=/var/cache/ci-6b/home CI=true bash .ci/run
```

| Commit | Result | Time |
|---|---|---|
| 1197f7a | passed | 334 s |
| dcce003 | passed | 392 s |
| 8e1bf99 | passed | 463 s |

Excerpts of the dcce003 run (8e1bf99 gave the same figures, with the netlist scripts added outside CI):

```
carry trim: planted generator fault caught
carry trim: planted absorbed fault caught
3083 passed, 0 failed                      (cost section unit bench)
mutants: M4 caught (15 s): 1 passed, 3082 failed | unit: cost_section ...
5 passed, 0 failed                         (planted faults M1 to M5)
LUTs incl. carry and RAM        72127  86.2%
TRELLIS_FF                      65905  78.8%
XFAIL lut-target: listed miss (... the 8-bit build takes 72,127 LUTs ...)
Info:               DP16KD:     206/    208    99%
Info:           TRELLIS_FF:   65905/  83640    78%
Info:         TRELLIS_COMB:   75799/  83640    90%
pack: passed
31 passed, 2 failed                        (top level; window_edges and window_edges_224)
XFAIL latency-500us: ...
ci: passed in 392 s
```

The core bench passed 21 of 21 runs at 10 bits and at 8 bits. The two top-level failures are the listed miss `latency-500us`. CI took 6 to 8 minutes where it took 15 on fb6cdde (runs/ci-5.md); the log shows every stage, synthesis and packing included, and the cause of the difference was not looked into.

Not in CI, as before: the 8-bit top-level regression, the group smoke benches, the long rate cases, the netlist benches (`tb/netlist/run.sh`, `tb/netlist/core.sh`) and place and route.
