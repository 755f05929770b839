# Top-level regression at the full link rate, with line coverage

The top-level testbench (`tb/top/`) was run on the whole regression at the
full link rate, once plainly and once with line coverage, after the receive
intake took two link words per cycle.

```
tb/top/run.sh ci
COVERAGE=1 tb/top/run.sh ci
```

The regression has the 12 committed cases and 11 fault scenarios. The host
model serializes 12 lanes with whole-bit and sub-bit skew and a forwarded
clock that drifts within 100 ppm, with random pauses between packets.

## Results

```
failed: crossfade_ld
failed: mixed_random_ld
failed: ramp_ld
failed: window_edges
failed: window_edges_224
run_all.sh: 70 s of simulation
18 passed, 5 failed
```

Every error line in the five failing logs is the 500 µs limit, for example:

```
[tb] ERROR: job 39 returned 516.9 us after its CTU's last job (limit 500 us)
[tb] ERROR: job 17 returned 502.0 us after its CTU's last job (limit 500 us)
```

No result differed from the model's in any test. Every fault scenario
passes: stalls, a CRC error in a column group, lost status records, lost
job packets, a stopped clock with and without jobs in flight, a dropped
credit record, each domain reset alone and a parameter commit during
traffic.

| Run | Passed | Failed | Line coverage |
|---|---|---|---|
| Host paced to half the link rate, earlier tree | 18 | 5 | 96.3% |
| Half rate, after the protocol fixes | 20 | 3 | not run |
| Full rate, this tree | 18 | 5 | 96.4% (2,989 of 3,100 lines) |

With the host paced to half the link rate the low-delay cases
`mixed_random_ld` and `ramp_ld` pass, and `crossfade_ld` misses by 3.7 µs.
At full rate the data arrive sooner and more jobs queue behind the busy
window ports.

## What followed

The five failures are a listed miss (`latency-500us`), which CI reports as
XFAIL after checking that every error line in their logs is a latency line.
The cause is the window port load (known issues 5 and 6). The lowest
covered files are `link_rx.sv` and `register_file.sv`.
