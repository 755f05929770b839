# Receive intake rate

Core control now parses two link words per core cycle, and each list's window store takes a whole column group row per write. The runs below compare the two versions. They ran on the long 1080p cases from `python3 tools/gen_cases.py --long build/cases`, with the RTL units, window rows 208, and the other core files as committed.

## Cause

The core took one receive queue entry of one link word per core cycle, which is 120 M words per second. The link carries 150 M words per second, and a random-access 1080p60 stream needs 125.7 M on average. The window write port made it worse. It took one ring word (three samples) per cycle, so the five link words of a group row needed eight writes and the parser stopped for three cycles in every five words of a column group. That is about 75 M group words per second. On the random-access 16 by 16 case the bench counted 1,996,668 entries and 899,631 refused cycles, which came to 2.9 M cycles per picture against the 2.0 M of 60 pictures per second.

## Fix

The receiver pairs link words (`RXQ_WORDS` = 2 in `bcw_top`), and `core_rx` parses both words of an entry in one cycle when both are sample words of a column group or a CTU packet. Any other pair (a header, a packet end, a link event, job or picture words) is parsed one word per cycle, with the second word taken in the cycle after the first, so every combination of kinds is accepted in order. A CTU pair that would end two eight-sample CTU buffer writes is split as well. CTU packets therefore run at up to 1.67 words (8 samples) per cycle and group packets at up to 2 words (9.6 samples) per cycle. Both are above the line rate of 1.25 words per cycle.

A group row is 24 samples, which are the eight ring words of one ring slot. They sit one in each word bank at the same address, (row / 8) * 18 + slot, so the window store writes all eight banks of the row bank in one cycle. The write port now carries the row, the ring slot and the eight ring words. The ring mapping is unchanged.

The core testbench presents two words per entry, and single words at random when `--rx-stall` is set. Its new `--line-rate` option moves words into the receive queue at 150 M words per second, five words every four core cycles, and fails the run if the queue would hold more than its 1,024 words. Without the option the bench's host is faster than the link, so the CTU data arrive sooner and the waits below come out longer than on the board.

You can repeat a run with `build/core/rtl-208/core_bench build/cases/full_ra_1080p_16x16.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate` after `tb/core/run.sh`.

## Results

Random access, 16 by 16 CUs, before:

```
core_bench: receive queue: 1996668 entries taken, 899631 cycles refused by the core, 0 cycles with the host waiting for credit
core_bench: longest wait from a CTU end to its last result 25485 cycles (212.4 us, CTU 89)
core_bench: window ports busy in 70.9% of the cycles
core_bench: 2903803 cycles per picture (24.198 ms at 120 MHz)
8160 passed, 0 failed
```

After, at line rate:

```
core_bench: receive queue: 998387 entries taken, 67582 cycles refused by the core, 641790 cycles with the host waiting for credit
core_bench: receive queue held at most 93 words at line rate
core_bench: longest wait from a CTU end to its last result 30350 cycles (252.9 us, CTU 62)
core_bench: window ports busy in 90.4% of the cycles
core_bench: 2250020 cycles per picture (18.750 ms at 120 MHz)
8160 passed, 0 failed
```

Cycles are per picture at 120 MHz. The budget is 2.0 M cycles for random access (60 pictures per second) and 4.0 M for low delay (30 pictures per second). Port is the share of cycles in which either window read port is used. Wait is the longest time from a CTU's end packet to its last result, against the 500 µs limit. Every run matched the model on every result.

| Case | Before: cycles | Port | Wait (µs) | After: cycles | Port | Wait (µs) | After at line rate: cycles | Port | Wait (µs) |
|---|---|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 2,903,803 | 70.9% | 212.4 | 2,192,454 | 92.8% | 266.1 | 2,250,020 | 90.4% | 252.9 |
| full_ra_1080p_64x4 | 2,904,509 | 74.6% | 226.0 | 2,273,250 | 94.1% | 282.4 | 2,323,542 | 92.1% | 271.5 |
| full_ra_1080p_8x8 | 2,998,054 | 27.9% | 67.2 | 1,167,724 | 71.5% | 90.3 | 1,679,656 | 49.7% | 75.9 |
| full_ra_1080p_mixed | 2,923,804 | 65.0% | 306.3 | 2,185,837 | 85.6% | 384.6 | 2,268,850 | 82.7% | 361.5 |
| full_ld_1080p_16x16 | 3,991,141 | 89.8% | 453.0 | 3,845,475 | 93.1% | 486.7 | 3,857,396 | 92.9% | 475.8 |
| full_ld_1080p_64x4 | 4,123,091 | 91.5% | 469.2 | 4,002,328 | 94.2% | 507.8 | 4,009,584 | 94.1% | 496.9 |
| full_ld_1080p_8x8 | 2,998,192 | 28.1% | 67.5 | 1,167,862 | 72.0% | 88.8 | 1,679,794 | 50.1% | 74.5 |
| full_ld_1080p_mixed | 3,758,926 | 84.5% | 464.1 | 3,593,819 | 88.0% | 545.9 | 3,612,845 | 87.6% | 525.6 |

At line rate the receive queue held at most 286 words (8 by 8 CUs, where job words are parsed one per cycle) and at most 140 words otherwise. The 8 by 8 cases now run at exactly the line rate. A copy of `core_rx` that never paired words was run at line rate on the random-access 16 by 16 case, and the bench failed it with `FAIL receive queue overflow, 8999 words`. The same copy fails the line-rate scenario of the core testbench on `picture_edges_rowchange` with 8,143 words.

The core testbench (`tb/core/run.sh`, 12 cases and 7 scenarios, one of them at line rate) passes, and so does the top-level testbench at full link rate on `small_bcw_stream` and `mixed_random_ra`. The window store unit testbench, now writing group rows, passes 11,067 checks and fails the same 2 blocks on an 8-column picture as it did with ring word writes, because the read side does not support pictures narrower than 11 columns. The group smoke benches pass (window store 12,000 reads, refinement group 7,874 checks on group 0 and 8,712 on group 1).

The window store was synthesized and routed again out of context at 160 MHz (heap placer, seed 1) with the commands of the out-of-context flow. The row write costs registers but no LUTs. The worst path is still a block RAM output to its register, with 2.61 ns of routing against 2.13 ns in version 11, so the lower figure comes from placement rather than from the write port. Only seed 1 was run.

| Window store | LUTs | FFs | EBR | Fmax (MHz) |
|---|---|---|---|---|
| Ring word write (version 11) | 13,379 | 9,419 | 64 | 156.5 |
| Group row write | 13,309 | 9,934 | 64 | 149.0 |

## Still missed

The intake is no longer the limit. The window read ports are busy in 90% to 94% of the cycles on the 16 by 16 and 64 by 4 cases, above the 78% that the port budget allows, and the host waits for credit for 0.64 M to 0.71 M cycles per random-access picture. Random access therefore still misses its budget by 12% to 16% (2.25 M and 2.32 M cycles). Low delay with 64 by 4 CUs needs 4.01 M cycles, 0.2% over its budget.

Because CTU data now arrive as fast as the link sends them, more work is queued behind each CTU end and the waits have grown. The low-delay mixed case waits up to 525.6 µs at line rate, which misses the 500 µs limit, and the 64 by 4 case comes within 3.1 µs of it. Both follow from the port time per CTU, not from the intake.

The window store alone still misses the 160 MHz of its out-of-context runs (149.0 MHz), although it is well above the core clock of 120 MHz.

Job packets are still parsed one word per cycle. This is below the line rate, but job packets are short and the queue absorbs them. The rate runs did not use `--rx-stall`, so single-word entries at full rate were covered only by the fault scenarios of the core testbench.
