# Transmit reset aimed at a record's end, seed 1

The top-level scenario `reset_transmit_end` failed at seed 1 on f767db7, and on a120a65 the same way, while seed 2
passed (runs/transmit-word-clock-200.md, section Checks):

```
[tb] 287.3 us: calibrating reset cut the record after 21 bytes, starting 0 ps after a record starts
[tb] ERROR: result link not trained within 100 us of a transmit reset
[tb] ERROR: no result record to aim transmit reset 2 at
[tb] ERROR: aimed transmit reset 1: no pause of the transmit clock
```

## Cause

The fault was in the testbench, not in the board or the specification. The scenario shifts the DOMAIN_RESET write up
to its last bit, waits with `spi_sclk` low for the next result record to start, and raises the last SCLK edge a set
delay after that record's first byte. The wait began at the falling edge of the bit before. When a record started
within a few nanoseconds of that edge and the delay was 0, the last SCLK low phase was far shorter than the 40 ns
(two control periods) that the SPI register bus budget requires (Timing budgets and sign-off, SPI register bus). The SPI slave's synchronizers
never saw SCLK low, so they saw no rising edge, and the write was lost when `spi_cs_n` went high. No transmit reset
followed, so the bench waited in vain for the result link to train and then ran out of records to aim at.

The specification holds the domain reset sequence, the transmit reset (record cut, 2,048 bytes of training, the cut
record sent again whole) and the training as the board does them. Seed 1 reached only the calibrating reset, which
the board handled as specified. The README's claim that each domain reset alone passes holds in the runs below.

## Fix

A new check in the testbench fails whenever its own SPI master holds `spi_sclk` high or low for less than 40 ns while
`spi_cs_n` is low (dae90cd). On the old aim it fires at seeds 1 and 6 of 1 to 20:

```
[tb] ERROR: SPI clock low for only 4000 ps before the edge at 295.841 us       seed 1
[tb] ERROR: SPI clock low for only 32383 ps before the edge at 426.188 us      seed 6
```

At seed 6 the board took the 32 ns low phase, so the old bench passed with a write outside the budget. The aim now
passes over any record whose start, plus the delay, falls less than half an SPI period (50 ns) after the falling
edge, and takes the next one (33d598e). The delay still steps by one word clock around the record's end, so the aim
is as fine as before.

The fault that the failure hid was the ten aimed resets at seed 1 that never ran. They now run, and the run passes
with no result twice, no replay request and RESULTS_SENT equal to the 384 jobs. At seed 6 the tenth reset, which
the short phase had placed, now cuts its record after 23 bytes, one word clock before its end, and the record is
sent again whole. No fault of the board was found.

```
[tb] aimed reset 6: record at 368.274 us whole after 24 bytes, reset +1.5 word clocks from its end     seed 1
[tb] aimed reset 7: record at 382.754 us cut after 22 bytes, reset -1.5 word clocks from its end
[tb] 11 aimed transmit resets, 8 within two word clocks of a result record's end
[tb] aimed reset 10: record at 426.327 us cut after 23 bytes, reset -1.0 word clocks from its end      seed 6
```

## Results

Before is f767db7, after is 33d598e. Every run is `tb/top/run.sh SCENARIO SEED` at 10-bit samples, four at a time.

| Scenario | Seeds | Before | After |
|---|---|---|---|
| `reset_transmit_end` | 1 to 20 | 19 passed, seed 1 failed | 20 passed |
| `reset_transmit` | 1 to 5 | 5 passed | 5 passed |
| `reset_transmit_burst` | 1 to 5 | 5 passed | 5 passed |
| `result_replay` | 1 to 5 | 5 passed | 5 passed |
| `reset_receive` | 1 to 5 | 5 passed | 5 passed |
| `reset_core` | 1 to 5 | 5 passed | 5 passed |

Aimed resets within two word clocks of a record's end, of 11, in `reset_transmit_end`:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 | 17 | 18 | 19 | 20 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Before | failed | 8 | 10 | 10 | 8 | 10 | 10 | 8 | 10 | 8 | 8 | 10 | 8 | 10 | 8 | 10 | 10 | 10 | 5 | 8 |
| After | 8 | 8 | 10 | 10 | 8 | 4 | 10 | 8 | 10 | 8 | 8 | 10 | 8 | 10 | 8 | 10 | 10 | 10 | 5 | 8 |

Other checks on 33d598e:

| Check | Result |
|---|---|
| `tb/top/run_all.sh 4` | 35 of 37 passed. `window_edges` and `window_edges_224` returned all 128 results and failed only the 500 µs limit, with longest waits of 640.8 and 743.8 µs. The new SPI check fired in no run |
| `tools/lint.sh` | passed |
| `tb/board/run.sh` | 241 and 24 checks passed |

## Weaknesses and what was not run

The board takes the SCLK edge on a 50 MHz sample, so an aimed reset moves by up to one control period (3 word clocks)
against its aim, and the distances from a record's end fall on a grid of whole or half word clocks. The count of resets within
two word clocks therefore jumps when the estimated end moves by half a word clock. At seed 6 it went from 10 to 4,
because the one changed reset cut its record later and moved the estimate. The scenario requires 2, and the lowest
count at seeds 1 to 20 is 4. The bench also registers a record's start only when its type byte arrives, one word clock
after the first byte, so every delay below one word clock gives the same SCLK edge. The counts compare the measured
pause of the transmit clock, so neither affects the checks.

The SPI slave drops a transfer silently when an SCLK phase is shorter than its synchronizers can see. This is outside
the budget, so it was not changed. The RTL did not change, so synthesis, the netlist runs, the Icarus run, the 8-bit
regression and `make model` were not run.
