# Continuous integration on the single refinement group

`.ci/run` was run in a fresh clone of commit `e072b8c`, with an empty HOME, no build folder and `CI=true`. It passed in 1,718 s (29 minutes), above the 20-minute aim.

## What ran

| Step | Result |
|---|---|
| `tools/lint.sh`, Verilator `-Wall` on the whole design | passed |
| Sign-off self-test (crossing, routed-crossing and hold checks on planted faults) | passed |
| Model unit tests | 377 passed, 0 failed |
| Unit benches of the cost section, window store and exact evaluator | 17,981 passed, 2 failed, the 2 listed as `narrow-picture` (XFAIL) |
| Link receiver benches, one and two words per queue entry, primitive models | 48, 51 and 12 passed, 0 failed |
| Board benches | 197 and 11 passed, 0 failed |
| Core bench, 13 cases and 7 scenarios against the model | 20 passed, 0 failed |
| Top-level regression at the full link rate | 4 passed, 20 failed, the 20 listed as `latency-500us` (XFAIL, every error line a latency line) |
| Four-state Icarus run after reset | PASS |
| Constraint check against the clock and bank plan | 23 ports, 8 clocks, 0 errors |
| Whole-design synthesis | listed miss `lut-target` (XFAIL) |
| Packing with the pin constraints | passed |
| Planted faults M1 to M5 | 5 caught, 0 survived |

## Synthesis figures

CI synthesizes with the default options, so its figures are slightly above the `-nowidelut` run of runs/synth-full-3.md.

```
LUT4 (logic)                    41469  49.6%
CCU2C (2 LUTs each)              8301
LUTs incl. carry and RAM        61217  73.2%
TRELLIS_FF                      55779  66.7%
EBR (DP16KD + PDPW16KD)           192  92.3%
MULT18X18D                         62  39.7%
requirement LUT target          50700  NOT MET
```

The whole-design synthesis no longer fails `device-fit`, which left the list of misses.

## Planted faults

```
mutants: M1 caught (0 s): check_constraints: rx_data[6]: I/O standard LVCMOS25, plan LVDS
mutants: M2 caught (52 s): link_rx: link_rx_tb_1 37 passed, 11 failed
mutants: M3 caught (117 s): board-test: failures in run.log
mutants: M4 caught (24 s): 2 passed, 3081 failed
mutants: M5 caught (25 s): 0 passed, 12953 failed
5 passed, 0 failed
```

The window store's read loop of M5 was rewritten for 4 row banks (`b < 4` instead of `b < 8`), and the same fault followed it to line 353.

## Second clean run

After the timing changes to core control and the multipliers in the cost lanes, `.ci/run` was run again in a fresh clone of commit `31e5f37`, with an empty HOME, and passed in 1,359 s (23 minutes) on a machine with no other runs. Every step gave the counts above, except the synthesis figures:

```
LUTs incl. carry and RAM        56085  67.1%
TRELLIS_FF                      53852  64.4%
MULT18X18D                        142  91.0%
```

The five planted faults were caught.

## Not run in CI

Place and route, the release flow's crossing and hold checks, the netlist smoke test, the rate runs on the long cases, the group and exact evaluator smoke benches and the protocol models run outside CI. The first run took 1,718 s while four place and route runs shared the machine.
