# CI from a clean clone with the transmitter's third timing round and the crossing check

`.ci/run` ran on fresh clones with an empty HOME and no build folder:

```
git clone /work/main /tmp/ci-N
env -i PATH=$PATH HOME=/tmp/ci-homeN CI=true bash .ci/run
```

| Commit | Result | Time | Change |
|---|---|---|---|
| be4cf63 | passed | 545 s | the transmitter's third timing round merged |
| 730f832 | passed | 447 s | the crossing check runs in `make test`; the flow lifts the heap placer's limit of tries; `make model-full` |

## Tree of be4cf63

```
LUTs incl. carry and RAM        61110  73.1%
TRELLIS_FF                      63926  76.4%
EBR (DP16KD + PDPW16KD)           195  93.8%
MULT18X18D                        150  96.2%
Info: 	        TRELLIS_COMB:   63164/  83640    75%
35 passed, 2 failed
ci: passed in 545 s
```

The 8-bit netlist takes 100 LUTs, 5 flip-flops and 100 logic cells more than 1e64216's, for the transmitter's third
round. The top-level regression at 10-bit samples passes 35 of 37 runs, and the two failures are the listed latency
misses.

On the same clone:

- The 8-bit top-level regression (`SAMPLE_BITS=8 PARALLEL=3 tb/top/run.sh ci`) passes 35 of 37 runs. The two
  failures are the latency misses, whose longest waits are still 640.8 µs (`window_edges`) and 743.8 µs
  (`window_edges_224`).
- CI's whole-design netlist passes `crossfade_ra` at the top level
  (`NETLIST_JSON=/tmp/ci-12/build/synth/bcw_top.json tb/netlist/run.sh crossfade_ra`, 201 s of simulation), with
  every counter equal to the RTL's 8-bit run of the same case in the regression above:

```
[tb] counters: jobs 34, results 34, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0, port busy 33915, core cycles 80146
[tb] counters: pictures refused 0, results resent 0, replays refused 0
```

- The crossing check failed on this netlist with three crossing inputs, which led to its fix (run record "Crossing
  check: captures guarded by a synchronous reset").

## Group benches on 3ce7c31

On a clean clone of 3ce7c31, whose RTL is that of be4cf63:

```
tb/group_smoke/run.sh
group smoke: 14 runs passed, 0 failed
tb/core/run.sh --behavioural-group
25 passed, 0 failed
```

The second is the core bench with the behavioural stand-in of the groups, at 10-bit samples.

## Tree of 730f832

CI now runs the crossing check on the whole design after synthesis, and it passes:

```
crossings: flattening build/synth/bcw_top.json
cdc_check: 2232 crossing inputs in 88 groups
cdc_check: passed, every crossing is synchronized or listed
LUTs incl. carry and RAM        61110  73.1%
TRELLIS_COMB:   63164/  83640    75%
35 passed, 2 failed
ci: passed in 447 s
```

The RTL is that of be4cf63, so the synthesis figures are the same. The sign-off self-test passes with its two new
bad cases, and the five planted faults are caught. The 8-bit top-level regression, the netlist runs and the group
benches were not run again on this commit, since its RTL is that of be4cf63 and 3ce7c31.
