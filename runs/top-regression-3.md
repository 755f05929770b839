# Top-level regression on two full-rate groups

The top-level testbench ran the whole regression at the full link rate on commit 3db0a04, which has the two full-rate refinement groups of branch `datapath` and core control without the exact evaluator. Coverage was not measured in this run.

```
PARALLEL=2 python3 tools/known_miss.py latency-500us -- tb/top/run.sh ci
```

## Results

```
run_all.sh: 189 s of simulation
22 passed, 2 failed
XFAIL latency-500us: These cases put 32 jobs of random shapes, 128 by 128 CUs among them, ...
```

Every case and fault scenario passes except `window_edges` and `window_edges_224`, and these two fail only on the 500 µs limit:

| Run | Before (single group) | After |
|---|---|---|
| Runs passing | 4 of 24 | 22 of 24 |
| window_edges, longest wait | 1,511.1 µs | 776.4 µs |
| window_edges_224, longest wait | 1,468.2 µs | 995.5 µs |
| Other runs | failed on the 500 µs limit, up to 1,937.5 µs | passed |

## Cause and fix

The single group at half sample rate needed two to four times the cycles of the required rates, so most runs returned results late. With one full-rate group per list the same runs meet the limit. The two window-edge cases put 32 jobs of random shapes into every CTU, with 128 by 128 CUs among them, which is several times the area of a CTU and more than any stream of the required rates carries, so their CTUs still take longer than the limit. The listed miss `latency-500us` in `tests/known_misses.txt` now names only these two cases, with that reason.

## Not checked

Line coverage and the four-state run were not repeated. The run used 10-bit samples and 208 rows for the 208-row cases, as the regression does.
