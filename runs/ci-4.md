# Continuous integration of the two-group core, run side by side

`.ci/run` was run in a fresh clone of commit 12be9ea, with an empty HOME, no build folder and `CI=true`, while one other simulation used three cores. It now runs the checks with `make -j6` and keeps each target's output together, with synthesis and packing listed first so that they start first. It passed in 731 s (12.2 minutes), within the 20-minute aim; the last runs one after another took 1,382 to 1,718 s (runs/ci-2.md, runs/ci-3.md).

## What ran

| Step | Result |
|---|---|
| `tools/lint.sh`, Verilator `-Wall` on the whole design | passed |
| Sign-off self-test (crossing, routed-crossing and hold checks on planted faults) | passed, with the hold check unchecked as designed |
| Model unit tests and the carried-centre test | 489 and 5,952 passed, 0 failed |
| Unit benches of the cost section and the window store (four builds) | 60,587 passed, 0 failed |
| Link receiver benches, one and two words per queue entry, primitive models | 66, 70 and 12 passed, 0 failed |
| Board benches | 241 and 24 passed, 0 failed |
| Core bench with the RTL groups, 14 cases and 7 scenarios against the model | 21 passed, 0 failed |
| Top-level regression at the full link rate | 29 passed, 2 failed, the 2 listed as `latency-500us` (XFAIL) |
| Four-state Icarus run after reset | PASS |
| Constraint check against the clock and bank plan | 23 ports, 8 clocks, 0 errors |
| Whole-design synthesis, 8-bit samples | 72,845 LUTs, listed miss `lut-target` (XFAIL) |
| Packing with the pin constraints | 85,253 of 83,640 logic cells, listed miss `pack-fit` (XFAIL) |
| Planted faults | 5 of 5 caught |

```
LUTs incl. carry and RAM        72845  87.1%
pack: FAIL device-fit TRELLIS_COMB 85253 of 83640 (101.9%)
XFAIL pack-fit: The two full-rate refinement groups pack into more logic cells than the device has ...
mutants: M5 caught (97 s): 6273 passed, 8269 failed | unit: window_store_8_224 took 1 s | 24788 passed, 32716 failed
ci: passed in 731 s
```

The packing step failed for the first time because `flow/pack.sh` now reads the utilisation table; before, nextpnr's pack-only run passed a design with more logic cells than the device. The planted faults M4 and M5 lie on lines of the rewritten cost section and window store, which `tools/mutants.py` found by their closest rewritten line.

## Not run

CI does not place or route the whole design, run the netlist smoke test, the group smoke benches, the behavioural stand-ins, the core bench at 8-bit samples, the long rate cases or the Murphi models.

## Second run, commit 77e4ec9

After the core bench at 8-bit samples joined CI (target `core-test-8`, 21 runs against the model at 8 bits), `.ci/run` was run again the same way in a fresh clone of commit 77e4ec9, with nothing else running. It passed in 926 s (15.4 minutes), with the same results as above plus the 8-bit core bench's 21 passed, 0 failed, and all five planted faults caught.

```
XFAIL pack-fit: The two full-rate refinement groups pack into more logic cells than the device has ...
ci: passed in 926 s
```
