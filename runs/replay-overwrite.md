# Replay request meeting the overwrite of its slot

A replay request that named the oldest held result was accepted when its verdict fell in the cycle in which the
transmitter took a new result from the record queue, or in the next cycle, in which the queue pops that result, numbers
it and writes its second half into the oldest slot. The replayed record then carried the old result's first half and
the new result's second half, and so the new result's sequence number, under a good CRC. A replay that started a few
cycles later sent the new result whole under its own number, so the host got a duplicate and never the result it
asked for, and no status record of cause 7. Both cases are fixed on 7a97c27.

## Cause and fix

The verdict compared the request with the oldest and next numbers as they stood, or, after a pop in the cycle before,
as the pop had left them. A pop in the verdict cycle itself was not seen, and a take in the verdict cycle could not be
held back, because the pick had judged `buffer_full` before the replay existed.

The interface numbers a result as it leaves the record queue, and holds a result until 256 later results are numbered.
A request judged in the pop cycle therefore names a result that is no longer held. It is now refused with a status
record of cause 7 and counted in `REPLAYS_REFUSED`. The oldest held number in that record is the one that the pop
leaves (the named number plus one), and this holds for any refusal judged in a pop cycle. A request judged in the
cycle in which the pick would take the result names a result that is still held, so it is honoured and the take
waits, as it does while a replay still has to send the slot. Both rules now stand in the interface document (Result
sequence numbers and replay, and Where requests meet) and in the specification (Result replay).

In the RTL, `judge_held_after` is compared as the request arrives against the oldest number after the next pop and
the next number as it stands, and the verdict takes it when a pop falls in the arrival cycle or in the verdict cycle,
so `replay_accept` stays one LUT4 of registers. `judge_oldest` (request names the oldest and 256 are held) is
registered with the request, and during its verdict it joins `buffer_full` at the pick's input, still one LUT. A
refusal latches `oldest_after` instead of `oldest` when a pop falls in its verdict cycle. A new simulation check
stops on a take in the cycle of an accepted verdict for the oldest slot.

## Test

`scenario_replay_overwrite` in the board testbench fills the buffer with 260 results and then makes 60 tries. Each
names the oldest held result while one new result is offered, the offer moved in 1 ns steps from 25 ns before the
request to 34 ns after it, and each replay is stopped with a request for the next new number. The bench counts
transmit word clock cycles and prints each verdict's cycle relative to the cycle in which the new result reached an
idle transmitter. It checks that every result record carries the result of its own number, that each try ends in
exactly one refusal or one resend of the named result, the refusal's numbers, a resend up to the take's cycle, a
refusal from the pop's cycle on, `REPLAYS_REFUSED`, and that the sweep reached both the take and the pop cycle. The
sweep reaches the take in 6 tries and the pop in 8.

On f767db7 (run with `+verilator+error+limit+100000` so that it does not stop at the first RTL check) every try in
those two cycles fails, 36 checks in all:

```
  try 29: verdict 1 cycles after the take, pop in the verdict cycle
FAIL: try 29: result record numbered 316 carries the first half of result 60 and the second half of result 316
FAIL: try 29: 0 refusals and 0 sends of result 60
FAIL: try 29: request judged 1 cycles after the take not refused
  try 30: verdict 1 cycles after the take, pop in the verdict cycle
FAIL: try 30: 0 refusals and 0 sends of result 61
  try 38: verdict 0 cycles after the take, take in the verdict cycle
FAIL: try 38: result record numbered 325 carries the first half of result 69 and the second half of result 325
FAIL: try 38: request judged 0 cycles after the take not honoured
949 passed, 36 failed
```

Run as `tb/board/run.sh` runs it, the existing check stops the bench at try 29 with `link_tx: record half differs from
the buffer`. That check misses the take cycle, because the first half is read there before it is rewritten.

Each part of the fix was taken out again in a copy of the RTL:

| Planted fault | Result |
|---|---|
| verdict without the pop in its cycle | `link_tx: early replay verdict differs from the live one` stops the bench. With the error limit, 18 failures at the eight pop-cycle tries |
| take not held back for the oldest slot | `link_tx: new result taken into the slot of an accepted replay` stops the bench. With the error limit, 18 failures at the six take-cycle tries |

## Results

Transmitter alone, `SEED=n BUILD=build/tx-sN tb/link_tx/synth.sh`, word clock at 200 MHz and queue write clock at
160 MHz, seeds 1 to 3 side by side. Seeds 4 to 6 were added because seed 2 moved by 10 MHz. Every figure of f767db7
was produced again from an export of that commit, and seeds 1 to 3 match its record.

| Run | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 3 | Seeds 4 to 6 | Queue write clock (MHz), seeds 1 to 3 |
|---|---|---|---|---|---|
| before, f767db7 | 1,519 | 893 | 182.0, 192.7, 189.5 | 188.5, 171.7, 201.1 | 237.3, 226.2, 252.9 |
| after, 7a97c27 | 1,552 | 894 | 181.9, 182.8, 188.6 | 172.8, 185.4, 192.2 | 207.3, 225.4, 230.7 |
| distance in one carry chain (not kept) | 1,533 | | 166.8, 181.8, 175.5 | | 212.0, 227.0, 253.4 |

```
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 181.92 MHz (FAIL at 200.00 MHz)    after, seed 1
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 182.82 MHz (FAIL at 200.00 MHz)    after, seed 2
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 188.61 MHz (FAIL at 200.00 MHz)    after, seed 3
Info: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 201.09 MHz (PASS at 200.00 MHz)     before, seed 6
```

The word clock lost 0.1, 9.9 and 0.9 MHz on seeds 1 to 3. Over seeds 1 to 6 the mean fell from 187.6 to 184.0 MHz,
and seed 5 gained 13.7 MHz while seed 4 lost 15.7. Seed 6 of f767db7 meets 200 MHz, and no seed of the fix does.
The worst paths on all three seeds are the ones that the record of the word clock work names for seeds 2 and 3, from
`write_second` or `sending` through `again_current` and the up and down counts of the replay distance into
`again_distance` (5.50, 5.47 and 5.30 ns). The fix adds no LUT level to them, but `write_second` and the verdict now
drive a few more LUTs. The distance counted in one carry chain with the step as its carry input, the change that record
proposed, was tried and lost more, with the read address of the buffer as the worst path on seed 1 (5.99 ns), so it
was taken out again.

## Checks

| Check | Result |
|---|---|
| `tools/lint.sh` | passed |
| `tb/board/run.sh` | 849 and 24 checks passed. The tries outside the take and pop cycles print the same lines as on f767db7 |
| `tb/top/run.sh SCENARIO SEED`, seeds 1 and 2 of `result_replay`, `replay_late`, `replay_draining`, `reset_transmit`, `reset_transmit_burst` and `lost_status` | 12 of 12 passed, on f767db7 as well, and every line of each log other than the paths and wall times is the same |
| `tb/icarus/run.sh` | failed to compile, on f767db7 as well, with Icarus 13.0 and 12.0: `rtl/core/refine_group.sv:1325: syntax error` at the named assignment pattern of `BUILD_WORD`. With that constant written as a concatenation in an uncommitted copy, PASS, 47,250 samples, no unknown control output |

## Not run or not checked

The top-level bench cannot aim a request at a word clock cycle, so the case is reached only in the board bench, and
only with the transmitter idle when the new result arrives. A take that waits for a record to end was not aimed at. The
whole design was not synthesized, placed or routed, and the transmitter was timed alone as before. `make model` was
not run, because the link model holds every result and has no timing, so it contains no late request. The top-level
regression was not run beyond the twelve scenario runs, and `reset_transmit_end` was left alone. The Icarus failure is
in the core RTL and was not fixed here.
