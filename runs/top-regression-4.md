# Top-level regression of the integrated tree

The top-level testbench ran the whole regression at the full link rate on commit 08b67f3, once plainly and once with line coverage. That tree joins the two full-rate groups, the registered core control, the page hand-over, the result backpressure, the link replay with its new scenarios and the window store's receive width.

```
PARALLEL=4 tb/top/run.sh ci
COVERAGE=1 PARALLEL=3 tb/top/run_all.sh
```

## Results

```
run_all.sh: 137 s of simulation
29 passed, 2 failed
RTL line coverage: 3435 of 3562 lines, 96.4% (release target 90%)
```

Every case and scenario passes except `window_edges` and `window_edges_224`, and these two match the model on every job and fail only on the 500 µs limit, which is the listed miss `latency-500us`:

| Run | runs/top-regression-3.md (3db0a04) | This run |
|---|---|---|
| Runs passing | 22 of 24 | 29 of 31 |
| window_edges, longest wait | 776.4 µs | 633.0 µs |
| window_edges_224, longest wait | 995.5 µs | 736.7 µs |
| Line coverage | not measured | 96.4% of 3,562 lines |

The seven new runs are the link scenarios `credit_violation`, `clock_loss_held`, `reset_transmit_end`, `reset_transmit_burst`, `result_replay`, `replay_late` and the case `ctu_order`.

## What was fixed on the way

The first regression of the merged tree failed `ctu_order` and `credit_violation`, whose expected results had been written by the model that still decided by the exact cost (regenerated), and `reset_transmit_end` and `reset_transmit_burst` on the result queue's overflow assertion (fixed by the launcher's count of results owed, runs/result-backpressure.md). With the window store's final version merged, `window_edges_224` returned wrong vectors while the core bench passed the same case; the store was taken back to the version the group benches were made on (runs/ooc-window-store.md, section Integration), and the case then failed only on the limit.

## Not checked

The regression ran at 10-bit samples only. Each run used its own single seed for skew and drift.
