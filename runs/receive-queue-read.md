# Receive queue read on the core clock at 160 MHz

The receive queue's core-clock side missed 160 MHz out of context with two words per entry, as the top level builds it
(runs/ooc-core-control-2.md). The queue's read register is the block RAM's own output register, whose clock-to-output
is 4.26 ns. The event marks, the clock-loss select and the valid and ready logic all sat behind it, two LUTs deep
before the register that stands for core_rx's front register, so the path took 7.32 to 7.51 ns against 6.25 ns.

The receiver is now timed with a committed command. `tb/link_rx/synth.sh` takes the words per entry and the core
clock from the environment, and the defaults (one word, 120 MHz) are those of the earlier runs:

```
RXQ_WORDS=2 CORE_MHZ=160 SEED=1 BUILD=build/rx-after-s1 tb/link_rx/synth.sh
```

## Cause and fix

No logic fits behind the block RAM output at 160 MHz, so `link_rx` now registers the queue's output once more in the
fabric, in a front register with its own full flag, ahead of the clock-loss logic. The queue fetches the next entry
whenever the front register is empty or being taken, so the read still delivers one entry per core cycle. Every
entry reaches core control one core cycle later than before. The clock-loss logic waits in its first state until both
the front register and the queue's read register are empty, which is the old condition moved by one stage, and it
reads the event marks, drops entries and moves a second-word event from the front register. The data flip-flops have
no reset, and the front flag is hidden at once under the queue reset, as the queue's own valid is.

The words that the stopped clock holds in the receiver's input stages are parsed as before, and the drop up to the
receiver's next event is unchanged. Only the queue between the receiver and core control is a stage longer.

## Results

Two words per entry, core clock at 160 MHz, word clock at 200 MHz. Before is a296350, whose receiver is that of
350a17d. LUT4 and flip-flops are nextpnr's totals after packing.

| Run | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 3 | Core clock (MHz), seeds 1 to 3 |
|---|---|---|---|---|
| before | 2,599 | 2,363 | 177.1, 161.9, 171.6 | 133.2, 133.4, 136.5 |
| after | 2,576 | 2,467 | 172.6, 165.6, 160.1 | 190.5, 184.6, 181.3 |

With one word per entry and the core clock at 120 MHz (the script's defaults), the core clock reaches 189.5, 188.8
and 177.4 MHz on seeds 1 to 3 after the change, against 134.6, 138.8 and 137.3 MHz in runs/ooc-core-control-2.md.

The core clock passes 160 MHz on every seed with 13% to 19% to spare. The 104 new flip-flops are the front register
and its flag. The word clock logic did not change, and its spread between seeds is that of the earlier runs. It still
misses its own 200 MHz target, as in runs/ooc-core-control-2.md.

```
ERROR: Max frequency for clock    '$glbnet$core_clk$TRELLIS_IO_IN': 133.19 MHz (FAIL at 160.00 MHz)    before, seed 1
Info: Max frequency for clock    '$glbnet$core_clk$TRELLIS_IO_IN': 190.48 MHz (PASS at 160.00 MHz)     after, seed 1
```

### Worst paths on the core clock

| Seed | Before | After |
|---|---|---|
| 1 | block RAM, `event_first`, two LUTs and a PFUMX, harness register (7.51 ns) | block RAM into the front register, routing only (5.25 ns) |
| 2 | the same (7.50 ns) | the same (5.42 ns) |
| 3 | the same (7.32 ns) | the same (5.52 ns) |

```
clk-to-q  4.26  4.26 Source receiver.queue.memory.0.2.DOB12
routing   0.81  5.08 Net receiver.event_first
...
setup     0.00  7.51 Source core_sample_TRELLIS_FF_Q_20.M                      before, seed 1

clk-to-q  4.26  4.26 Source receiver.queue.memory.0.0.DOB12
routing   0.99  5.25 Net receiver.fifo_stored[30]
setup     0.00  5.25 Source receiver.front_stored_TRELLIS_FF_Q_29.M            after, seed 1
```

## core_rx

core_rx alone, timed with `flow/ooc/unit.sh core_rx SEED` on a296350, gave 160.7, 146.1 and 162.2 MHz on seeds 1 to 3
with 2,485 logic cells, against the 153.3, 161.7 and 165.7 MHz and 2,476 cells of runs/ooc-core-control-2.md, although
no file under `rtl/` or `flow/ooc/` changed between 319c3e6 and a296350. The cause of the difference was not found. Seed 1 therefore already met 160 MHz, and seed 2 missed
it, on the covered number's gap compare (`covered`, a subtraction with its zero test, three LUTs, `end_gap`, 6.84 ns).

A cycle-exact change kept the covered number plus one in a register beside it, so that the gap compare became a sign
and equality test. Its simulation check was seen to fail on a planted fault (the plus one left out when a jobs end
moves the number), with `core_rx: covered number plus one out of date` in `picture_edges_rowchange --corrupt-jobs 0`.
It gave 157.6, 159.0 and 153.9 MHz (2,518 cells, 1,901 flip-flops), and the worst paths moved to the check slot adder,
the front word enables (3.34 ns of routing) and the next verdicts. Seed 1 fell below 160 MHz, so the change was not
kept and core_rx is unchanged.

## Checks

| Check | Result |
|---|---|
| `tb/link_rx/run.sh` | 66, 70 and 12 checks passed with one and two words per entry and the models, the counts of 350a17d |
| `tb/board/run.sh` | 241 and 24 checks passed |
| `make top-test` at 10 bits, and `SAMPLE_BITS=8 tb/top/run_all.sh 3` | 34 of 36 passed at each width. `window_edges` and `window_edges_224` returned all 128 results matching the model and failed only the 500 µs limit, with longest waits of 633.0 and 736.6 µs at either width, as in runs/clock-stop-cut-packet.md |
| `tb/top/run.sh SCENARIO SEED`, seeds 1 to 10 of `clock_stop`, `clock_stop_jobs`, `clock_stop_held`, `lost_jobs`, `crc_group`, `lost_status` and `clock_loss_held` | 70 of 70 passed |
| `tb/icarus/run.sh` | PASS, no unknown control output |
| Core bench, 24 runs per width | 24 passed at 10 and at 8 bits, and every trace is byte-identical to that of 350a17d |
| `tools/lint.sh` | passed |

```
TRACE_DIR=/var/cache/bcw-traces/rxq-10 CORE_BUILD=build/core BUILD_JOBS=3 tb/core/run.sh
TRACE_DIR=/var/cache/bcw-traces/rxq-8 SAMPLE_BITS=8 CORE_BUILD=build/core8 BUILD_JOBS=3 tb/core/run.sh
```

The top-level runs, the board bench and the Icarus run used an export of 8b0eee2, the commit of the change. The core
bench drives core control without the receiver, so its traces show only that core control did not change.
The extra cycle of the queue is covered by the link, board and top-level benches, whose results all match.

## Not run or not checked

The long rate streams were not rerun, because the core bench, on which they run, does not contain the receiver. At
line rate the queue still delivers one entry per cycle, so only its latency grew, by one core cycle (8.3 ns). `make
model` was not run, because the held-word behaviour and the drop after a clock loss did not change, and the protocol
model has no timing. The receiver was timed alone with its ports unconstrained, so the path from core_rx's take
through `rxq_ready` into the front register's enable and the queue's fetch is not timed. The whole design was not
synthesized, placed or routed.
