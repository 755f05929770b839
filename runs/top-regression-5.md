# Top-level regression at the synthesized width

The image is built with 8-bit search samples, and the top-level regression had run only at 10 bits. The whole regression ran at 8 bits on commit 81d16c2, with the model at the same width, two runs side by side:

```
SAMPLE_BITS=8 tb/top/run_all.sh 2
```

## Results

```
run_all.sh: 280 s of simulation
31 passed, 2 failed
```

Every case and scenario passes at 8 bits, the new `replay_draining` and `ctu_overtake` among them. The two failures are the listed miss `latency-500us`. Both match the model on every job and return some results too late:

| Run | Late results | Longest wait |
|---|---|---|
| window_edges, 8-bit | 30 | 633.0 µs |
| window_edges_224, 8-bit | 15 | 736.7 µs |

The longest waits equal those of the 10-bit run in runs/top-regression-4.md to the tenth of a microsecond.

## Not run

Line coverage at 8 bits was not measured. The regression on the synthesized netlist was not run.
