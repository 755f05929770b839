# Rate of the single refinement group

The core now has one refinement group at half sample rate that serves both lists, one window store with a 4-row read, and the halved exact evaluator. These runs measure what that costs in rate and latency. They ran on the long 1080p cases from `python3 tools/gen_cases.py --long build/cases`, with the RTL units, window rows 208 and the receive queue at line rate:

```
build/core/rtl-208/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate
```

## Results

| Case | Cycles per picture | Budget | Load | Window port busy | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 8,085,791 | 2,000,000 | 404% | 81.5% | 1,056.1 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 8,574,775 | 2,000,000 | 429% | 83.7% | 1,137.3 | 8,100 passed, 0 failed |
| full_ld_1080p_16x16 | 14,145,157 | 4,000,000 | 354% | 81.3% | 1,854.5 | 8,160 passed, 0 failed |

The wait is the longest time from a CTU's end packet to its last result, against the 500 µs limit. Every result matched the model.

```
core_bench: receive queue held at most 92 words at line rate
core_bench: longest wait from a CTU end to its last result 126734 cycles (1056.1 us, CTU 47)
core_bench: window ports busy in 81.5% of the cycles
core_bench: 8085791 cycles per picture (67.382 ms at 120 MHz)
8160 passed, 0 failed
```

The random-access 16 by 16 case was run again on commit 2e1f1b2, after core control's timing changes and the multipliers in the cost lanes, which keep every latency. It gave the same 8,085,791 cycles per picture and 8,160 passed, 0 failed.

## Current tree

The three cases were run again on the RTL of commit 6101de8, after core control's registered handshakes, the smaller context engine and the halved exact landing queues:

| Case | Cycles per picture | Load | Window port busy | Longest wait (µs) | Results |
|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 8,136,843 | 407% | 81.0% | 1,069.2 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 8,611,547 | 431% | 83.3% | 1,139.5 | 8,100 passed, 0 failed |
| full_ld_1080p_16x16 | 14,239,858 | 356% | 80.8% | 1,875.6 | 8,160 passed, 0 failed |

The changes cost 0.4% to 0.7% of the cycles and up to 21 µs of the longest wait, and every result still matches the model.

## Cause

The structure was chosen to fit the device, and the rate was expected to fall by about four. The specification's throughput table gives 389% of the cycles for both random-access cases, from the group's 40 cycles per wide tile and context. The measured loads are 4% and 10% higher. The group hands the window port to the exact evaluator after each tile-walk read, so exact reads add to the group's cycles instead of filling its free slots, and 64 by 4 CUs have more exact reads per context than 16 by 16. The port is busy in only 81% to 84% of the cycles, because a quarter step spends two of its four cycles on repeats of the held frame.

The host waited for credit in 6.4 M of the 8.1 M cycles of the random-access 16 by 16 run, so the link is not the limit.

## What followed

The rate and the latency are listed misses. The earlier structure, with one group per list at full sample rate, met random access within 16% (runs/rate-intake.md) but needed 171% of the device's logic cells (runs/pnr-full-1.md). The 8 by 8, mixed and low-delay 64 by 4 long cases were not run on this structure.
