# Result queue backpressure

The top-level scenarios `reset_transmit_end` and `reset_transmit_burst` stopped at the record unit's overflow assertion
on the two-group core. The first run of `reset_transmit_end` on commit 198aea6 ended this way:

```
[299140000] %Error: core_records.sv:87: Assertion failed in tb_top.dut.core.records: core_records: result queue overflow
FAIL reset_transmit_end (5 s, log build/tb/top/runs/reset_transmit_end-plain-1/sim.log)
```

## Cause and fix

The index decision writes a searched result into the record unit's result queue of 32 entries with a valid and no
ready, and it releases the job's identifier in the same cycle. The launcher could therefore start a new job as soon as
a result was queued, so up to 32 jobs in flight and 32 queued results were owed to a queue of 32. While the transmitter
is reset and trains, the record queue takes nothing for about 14 µs, and two full-rate groups finish more than 32 small
jobs in that time.

The launcher now counts the results owed, the jobs started whose searched result has not yet left the result queue,
and starts a job only while fewer than 32 are owed. The record unit gains no logic. Its existing head register flag
(`result_waiting`) goes to the launcher, and each rise of the flag is one result taken from the queue. The room is
folded into a registered copy of `core_enable`, which takes that signal's place in the start decision. A first version
put the room into the held job's `held_go` register instead, and its worst path on seed 2 then ended at `held_go`. A new
simulation check in the launcher fails when a job starts with 32 results owed, and the overflow assertion stays.

The aimed resets of `reset_transmit_end` had been spaced 15 to 18 µs apart only to keep the result queue from
overflowing. With the fix, the core returned all 384 results of `small_nobcw_stream` by 428.8 µs and the sixth aimed
reset found no record to aim at (`ERROR: no result record to aim transmit reset 5 at`). The resets now follow each
training after 0 to 3 µs, as in the scenario's first version.

## Results

The core control units were timed alone with `flow/ooc/unit.sh UNIT SEED` at 160 MHz. The before runs are of commit
198aea6.

| Run | Logic cells | FFs | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| core_launcher, before, seed 1 | 818 | 564 | 177.5 | context free count into the context room adder |
| core_launcher, before, seed 2 | 818 | 564 | 206.4 | job identifier pool refill |
| core_launcher, room in `held_go`, seed 1 | 837 | 571 | 183.1 | context identifier ring availability |
| core_launcher, room in `held_go`, seed 2 | 837 | 571 | 163.7 | picture width compare into `held_go`, 7 LUTs |
| core_launcher, after, seed 1 | 835 | 572 | 203.2 | context identifier ring availability |
| core_launcher, after, seed 2 | 835 | 572 | 192.3 | free job flag, start decision, context room adder |
| core_records, before, seed 1 | 1,359 | 749 | 185.7 | result queue LUT RAM read into the head register |
| core_records, before, seed 2 | 1,359 | 749 | 151.4 | gap queue valid, credit pick, `out_full` |
| core_records, before, seed 3 | 1,359 | 749 | 193.6 | credit hold epoch compare |
| core_records, after, seed 1 | 1,352 | 749 | 174.4 | result queue LUT RAM read into the head register |
| core_records, after, seed 2 | 1,352 | 749 | 146.6 | `flush_held` into the enable of `out_entry`, 5.8 ns of routing |
| core_records, after, seed 3 | 1,352 | 749 | 195.7 | gap valid, credit pick, `credit_age` |

core_records misses 160 MHz on seed 2 both before and after. Its netlist differs only by one output port and 7 fewer
LUT4, and neither failing path passes through the changed logic. The earlier tree of runs/ooc-core-control.md reached
162.5 and 187.9 MHz on seeds 1 and 2.

| Check | Before | After |
|---|---|---|
| `tb/top/run.sh reset_transmit_end` | Result queue overflow at 299.1 µs | Pass, 11 aimed resets, 9 within two word clocks of a record's end, 384 results, none twice |
| `tb/top/run.sh reset_transmit_burst` | Listed miss, overflow at 333.2 µs (runs/link-scenarios.md) | Pass, 384 results |
| `reset_transmit_burst` with the room left out of `start_enabled` | | `core_launcher: job 32 started with 32 results owed` at 285.7 µs, run failed |

`tb/top/run.sh reset_transmit_end` passed on seeds 1 and 28 (9 and 10 of 11 resets within two word clocks of a record's
end) and `reset_transmit_burst` on seeds 1 and 31. The regression and the core bench ran on commit c7851b4:

```
PARALLEL=3 BUILD_JOBS=3 make top-test
run_all.sh: 161 s of simulation
27 passed, 4 failed
known_miss: 10 failure line(s) not covered by latency-500us, first: FAIL ctu_order (12 s, log build/tb/top/runs/ctu_order-plain-3/sim.log)

tb/core/run.sh
20 passed, 1 failed
```

The four failures are `window_edges` and `window_edges_224` on the listed 500 µs miss, and `ctu_order` and
`credit_violation`, which runs on the `ctu_order` case. Both of these return every result with the model's index and
vectors but about twice its cost (job 0 cost 6,207,237 against 3,173,132), because the case's expected results predate
the current search cost. On commit 198aea6 the same two runs, on the same seeds, fail with the same error lines, so
`make top-test` fails before and after the change. The one core bench failure is also `ctu_order` (0 of 4 jobs). Every
other case and all seven fault scenarios pass, `--corrupt-group 4` among them.

## Not run or not covered

The whole design was not synthesized, placed or routed with the change. The stall was seen only in the top-level
scenarios with transmit resets, and rate runs at line rate were not repeated. core_launcher was timed on two seeds only.
`tools/lint.sh` stops on four Verilator warnings in the window store, the refinement group and `two_tap.sv`, both
before and after the change.
