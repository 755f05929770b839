# CI from a clean clone

`.ci/run` ran on a fresh clone of commit fb6cdde with an empty HOME and no build folder:

```
git clone /work/main /tmp/ci5
env -i PATH=$PATH HOME=/tmp/h5 CI=true bash .ci/run
```

It passed in 880 s, within the twenty-minute aim. This is the first run with the carry trim test and the top-level scenarios `replay_draining` and `ctu_overtake`.

```
carry trim: planted generator fault caught
carry trim: planted absorbed fault caught
31 passed, 2 failed
XFAIL latency-500us: ...
XFAIL lut-target: ... the 8-bit build takes 72,845 LUTs and the 10-bit build 81,954 ...
pack: passed
ci: passed in 879 s
```

All five planted faults, M1 to M5, were caught. The two top-level failures are `window_edges` and `window_edges_224`, the listed miss `latency-500us`. The packed design is 77,775 logic cells (92% in nextpnr's rounding, 93.0% exactly) and 71,397 flip-flops.

The machine was otherwise idle. The 8-bit top-level regression, the group smoke benches and the long rate cases are not part of CI and did not run here.
