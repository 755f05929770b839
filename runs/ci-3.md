# Continuous integration after the floorplan work

`.ci/run` was run in a fresh clone of commit `c207e26`, with an empty HOME, no build folder and `CI=true`, while two place-and-route runs used three cores each. It passed in 1,418 s (24 minutes), above the 20-minute aim.

## What ran

| Step | Result |
|---|---|
| `tools/lint.sh`, Verilator `-Wall` on the whole design | passed |
| Sign-off self-test (crossing, routed-crossing and hold checks on planted faults) | passed, with the hold check unchecked as designed |
| Model unit tests | 377 passed, 0 failed |
| Unit benches of the cost section, window store and exact evaluator | 18,653 passed, 2 failed, the 2 listed as `narrow-picture` (XFAIL) |
| Link receiver benches, one and two words per queue entry, primitive models | 48, 51 and 12 passed, 0 failed |
| Board benches | 197 and 11 passed, 0 failed |
| Core bench, 13 cases and 7 scenarios against the model | 20 passed, 0 failed |
| Top-level regression at the full link rate | 4 passed, 20 failed, the 20 listed as `latency-500us` (XFAIL) |
| Four-state Icarus run after reset | PASS |
| Constraint check against the clock and bank plan | 23 ports, 8 clocks, 0 errors |
| Whole-design synthesis, default options | 50,466 LUTs, within the requirements' 50,700 |
| Packing with the pin constraints | passed |
| Planted faults | 5 of 5 caught |

```
LUTs incl. carry and RAM        50466  60.3%
requirement LUT target          50700  met
pack: passed
5 passed, 0 failed
ci: passed in 1418 s
```

The LUT target is met in CI for the first time, and `lut-target` is no longer a listed miss. The margin is 234 LUTs.

## Second run, commit 37dca83

After the launcher's start decision was registered, `.ci/run` was run again the same way in a fresh clone of commit `37dca83`. It passed in 1,382 s with the same results, except that synthesis now gives 50,599 LUTs, 101 below the target:

```
LUTs incl. carry and RAM        50599  60.5%
requirement LUT target          50700  met
pack: passed
5 passed, 0 failed
ci: passed in 1382 s
```

## Not run

CI does not place or route the whole design, run the netlist smoke test, the group or exact smoke benches, or the Murphi models.
