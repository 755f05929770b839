# Continuous integration from a clean checkout

`.ci/run` was run in a fresh clone of commit `a7bb206`, with an empty HOME,
no build folder and `CI=true`, as CI runs it. It passed in 1,705 s (28
minutes), above the 20-minute aim.

## What ran

| Step | Result |
|---|---|
| `tools/lint.sh`, Verilator `-Wall` on the whole design | passed |
| Sign-off self-test (crossing, routed-crossing and hold checks on planted faults) | passed |
| Model unit tests | 377 passed, 0 failed |
| Unit benches of the cost section, window store and exact evaluator | 25,485 passed, 2 failed, the 2 listed as `narrow-picture` (XFAIL) |
| Link receiver benches, one and two words per queue entry, primitive models | 48, 51 and 12 passed, 0 failed |
| Board benches | 197 and 11 passed, 0 failed |
| Core bench, 12 cases and 7 scenarios against the model | 19 passed, 0 failed |
| Top-level regression at the full link rate | 18 passed, 5 failed, the 5 listed as `latency-500us` (XFAIL, every error line a latency line) |
| Four-state Icarus run after reset | PASS |
| Constraint check against the clock and bank plan | 23 ports, 8 clocks, 0 errors |
| Whole-design synthesis | listed misses `lut-target` and `device-fit` (XFAIL) |
| Packing with the pin constraints | passed |
| Planted faults M1 to M5 | 5 caught, 0 survived |

## Synthesis and packing figures

```
LUT4 (logic)                    84018 100.5%
CCU2C (2 LUTs each)             20941
LUTs incl. carry and RAM       128838 154.0%
TRELLIS_FF                     110052 131.6%
EBR (DP16KD + PDPW16KD)           192  92.3%
MULT18X18D                        118  75.6%
requirement LUT target          50700  NOT MET
```

nextpnr's count after packing:

```
Info:           TRELLIS_FF:  110052/  83640   131%
Info:         TRELLIS_COMB:  145832/  83640   174%
```

These are slightly above the second whole-design synthesis
(runs/synth-full-2.md), which used `-nowidelut`; CI uses the default
options.

## Planted faults

```
mutants: M1 caught (0 s): check_constraints: rx_data[6]: I/O standard LVCMOS25, plan LVDS
mutants: M2 caught (38 s): link_rx: link_rx_tb_1 37 passed, 11 failed
mutants: M3 caught (86 s): board-test: failures in run.log
mutants: M4 caught (17 s): 1 passed, 3062 failed
mutants: M5 caught (20 s): 0 passed, 11069 failed
5 passed, 0 failed
```

The fault in M5 was drawn when the window store read loop stood at line 337;
after later edits it stands at line 339 and the same fault followed it.

## Not run in CI

Place and route, the release flow's crossing and hold checks, the netlist
smoke test, the rate runs on the long cases and the protocol models run
outside CI (`make pnr`, `make release`, `tb/core/run.sh` on the long
cases, `make model`).

## Second clean run

After the case `page_contention` was added, `.ci/run` was run again in a
fresh clone of commit `a6ae8c5` and passed in 1,772 s. The top-level regression
gave 19 passed and 5 failed, the 5 being the listed latency miss, and the
core bench 20 passed, 0 failed. Every other step gave the same figures as
above. The commits after `a6ae8c5` change only comments and documents.
