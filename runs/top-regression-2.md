# Top-level regression on the single refinement group

The top-level testbench was run on the whole regression at the full link rate, once plainly and once with line coverage, after the core moved to one refinement group at half sample rate (commit "Serve both lists from one half-rate refinement group").

```
make top-test
COVERAGE=1 tb/top/run.sh ci
```

## Results

```
run_all.sh: 150 s of simulation
4 passed, 20 failed
XFAIL latency-500us: The one refinement group runs at half sample rate ...
RTL line coverage: 2978 of 3095 lines, 96.2% (release target 90%)
```

`small_nobcw_stream`, `crc_group`, `lost_jobs` and `lost_status` pass. The other 20 fail only on the 500 µs limit. The bench prints its first 30 failing job checks and then a count, and it now reports as an error any failing check other than latency that the 30 lines hid. No run reported one:

| Run | Longest wait (µs) | Failing job checks | Of them latency |
|---|---|---|---|
| mixed_random_ld | 1,937.5 | 169 | 169 |
| crossfade_ld | 1,879.1 | 30 | 30 |
| window_edges | 1,511.1 | 102 | 102 |
| window_edges_224 | 1,468.2 | 103 | 103 |
| ramp_ld | 1,362.4 | 54 | 54 |
| crossfade_ra | 1,123.8 | 14 | 14 |
| param_commit | 980.7 | 185 | 185 |
| drop_credit, mixed_random_ra, stalls | 966.5 | 184 | 184 |
| small_bcw_stream | 959.7 | 98 | 98 |
| ramp_ra | 945.2 | 43 | 43 |
| page_contention | 811.5 | 65 | 65 |
| picture_edges_rowchange | 693.3 | 85 | 85 |
| flat_zero_motion | 603.7 | 46 | 46 |
| clock_stop, clock_stop_jobs, reset_core, reset_receive, reset_transmit | 591.7 | 1 | 1 |

Every result matched the model, every fault scenario recovered within its own limits, and the affected jobs of the fault scenarios met the 2 ms limit.

The new count was seen to fail once. With the comparison of results inverted in the bench, `small_bcw_stream` printed `226 job checks failed in all, 98 of them on latency` and `ERROR: 128 job checks other than latency failed`, which the listed miss does not cover.

The regression was run again after the cost lanes moved c·B into multiplier blocks (commit 2e1f1b2) and gave the same result, 4 passed and 20 failed on latency only.

## What followed

The latency miss now names 20 runs in `tests/known_misses.txt`. Its cause is the rate (runs/rate-single-group.md). Line coverage is 96.2%, against 96.4% before the change.
