# CI from a clean clone with the rate and link clock changes

`.ci/run` ran on fresh clones with an empty HOME and no build folder, as in the earlier CI records:

```
git clone /work/main /tmp/ci-12
env -i PATH=$PATH HOME=/tmp/ci-home12 CI=true bash .ci/run
```

| Commit | Result | Time | Cause |
|---|---|---|---|
| a120a65 | failed | | `tools/synth_summary.py` refused seven new ABC messages "Transformation has failed" |
| f767db7 | failed | 461 s | Icarus could not parse `rtl/core/refine_group.sv` |
| 250ca6a | passed | 629 s | |
| 987af70 | passed | 654 s | |
| 6ea4490 | passed | 645 s | documents, run records and the listed LUT miss's text since 987af70 |

## The two failures

The receiver's word clock change of a120a65 keeps some small combinational blocks as modules of their own, and ABC prints "Transformation has failed" for each, right after "Timing manager is given but there is no GIA of boxes". The summary check failed on any ABC error line, which is what it should do for an unknown one. It now lets that message pass only when the line before it is the boxes notice, and fails on a copy of the log with the notice line taken out. The run on a120a65 synthesized 60,260 LUTs and 61,635 flip-flops before it stopped.

The group sequencer's second timing pass (merged in 54b26a7) formed the build result word with a named assignment pattern in a local parameter, which Icarus 13 does not parse:

```
/tmp/ci-11/rtl/core/refine_group.sv:1325: syntax error
/tmp/ci-11/rtl/core/refine_group.sv:1325: error: Invalid module item.
FAIL icarus_reset_x (compile)
```

So the four-state run failed on every commit from 54b26a7 to f767db7, and `make -j6` stopped the rest of that CI run. The word is now a concatenation of the same fields in the same order, which Verilator and Yosys read as before, and `tb/icarus/run.sh` passes again (47,250 samples, no unknown control output).

## Passing run

On 250ca6a every planted fault (M1 to M5) and both planted carry-trim faults were caught, the lint and the sign-off self-test passed, the core bench passed 25 of 25 runs at 10 and at 8 bits (`edge_clamp_release` included), and the two listed misses were reported as expected failures.

```
LUTs incl. carry and RAM        61338  73.3%
TRELLIS_FF                      62095  74.2%
EBR (DP16KD + PDPW16KD)           205  98.6%
MULT18X18D                        150  96.2%
Info: 	        TRELLIS_COMB:   63391/  83640    75%
35 passed, 2 failed                        (top level, the two listed latency misses)
XFAIL latency-500us: These cases put 32 jobs of random shapes, ...
ci: passed in 629 s
```

Against 09985f7 (run record "CI from a clean clone with the timing changes") the design takes 1,107 LUTs, 1,135 logic cells and 783 flip-flops more. The early release of column groups, the receiver's and the transmitter's word clock changes and the group sequencer's second pass added them. The top-level regression has one run more than before, `edge_clamp_release`.

## After the group's third timing round

987af70 adds the group's third timing round at 160 MHz, the replay overwrite rule and the testbench's SPI phase check. CI passed on it in 654 s with every planted fault caught, the board bench's replay sweep included, the core bench at 25 of 25 runs at both widths, the four-state run and 35 of 37 top-level runs, the two listed latency misses failing only their limit.

```
LUTs incl. carry and RAM        61424  73.4%
TRELLIS_FF                      62746  75.0%
Info: 	        TRELLIS_COMB:   63478/  83640    75%
ci: passed in 654 s
```

The step frame copies of the group's round add 651 flip-flops over 250ca6a, and the design takes 86 LUTs and 87 logic cells more.

## Besides CI

On the RTL of 250ca6a, in the main checkout:

- The 8-bit top-level regression (`SAMPLE_BITS=8 PARALLEL=3 tb/top/run.sh ci`) passed 35 of 37 runs. `window_edges` and `window_edges_224` returned all 128 results matching the model and failed only the 500 µs limit, at up to 640.8 and 743.8 µs ("38 job checks failed in all, 38 of them on latency").
- CI's 10-bit regression on 250ca6a gave the same longest waits in its two latency misses, 640.8 and 743.8 µs.
- `NETLIST_JSON=/tmp/ci-12/build/synth/bcw_top.json tb/netlist/run.sh crossfade_ra` ran the top-level case on the whole-design netlist that CI synthesized: 34 of 34 results match the model (`PASS crossfade_ra-8-bit`, 692 us of simulated time).
- `tools/cdc_check.py` passed on CI's netlist of 250ca6a, flattened as `flow/release.sh` does (`cdc_check: 2227 crossing inputs in 84 groups`, `cdc_check: passed, every crossing is synchronized or listed`).
- `tb/group_smoke/run.sh` passed all 14 runs on a clean clone of d1281f0, whose RTL is that of 250ca6a with the transmitter's replay change, in 24 minutes: the window store bench at both widths and both window heights (18,452 checks at 208 rows, 18,510 at 224), each with its directed early write firing the store's width check as intended, the two-group bench at both widths (9,238 checks each) and the directed group bench for both lists at both widths (2,830 checks each).
- `make model` passed in 5 min 33 s on the tree of 33ce4e5, whose protocol models are those of 4ed97d7:

```
PASS link-check-liveness: 44362216 states, 165422450 rules fired in 159 s
PASS link-losses: 2448247 states, 8680998 rules fired in 43 s
PASS ownership: 308944 states, 400900 rules fired in 31 s
PASS ownership-host-pacing-contexts-whole-contexts-original-wait: 171049 states, 266725 rules fired in 60 s
PASS ownership-pages-whole-jobs-part-contexts-whole-contexts-max-passes: 20303 states, 30061 rules fired in 2 s
```

  The liveness run took 159 s of its 300 s limit here, against 294 s in the run of run record "Random access with 128 by 128 CUs within its rate", so its time depends on the machine's load.

## Not run

CI runs the top-level regression at 10-bit samples only. The group smoke benches, the long rate streams and the netlist runs are not part of it. The netlist scenarios and the core netlist runs were not repeated on 250ca6a.
