# Random access with 128 by 128 CUs within its rate

The 128 by 128 random-access stream took 2.08 M cycles per picture against 2.0 M (104.1%) at either sample width
(run record "Rate of the current tree at 8-bit and 10-bit samples"). These runs measure where its cycles go, change
the column group credits and the whole-buffer build pause, and repeat all twelve long streams at both widths. The
stream now takes 1.97 M cycles (98.4%).

## Commands

The core bench writes a timeline with `--timeline FILE`: every command and result of each group, every job and context
start, context outcome, CTU end and CTU freed, and every change of the groups' busy and starved flags and of the host's
wait for credit. `tb/core/timeline.py` sorts the cycles of a timeline. The long cases are those of the earlier record,
window rows 208.

```
SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh
tb/core/run.sh
build/core8/rtl-208-8/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate \
    --sample-bits 8 [--timeline CASE-8.timeline]
build/core/rtl-208-10/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate \
    --sample-bits 10
python3 tb/core/timeline.py CASE-8.timeline build/cases/full_ra_1080p_128x128.case --until-ctu 120
```

Every run was under `nice`, two at a time. CTU 120 is the first CTU of the last row, whose CTUs hold three small
CUs each and are set by the link, so the figures up to its end cover the 120 full CTUs.

## Where the cycles went

On d805d1a at 8-bit samples, up to the last outcome (2,082,815 cycles). A group is busy when its cost sections take
a tile, and the host waits for credit when it has nothing it may send.

| Groups | Host sends | Host waits for credit | All |
|---|---|---|---|
| Both busy | 658,005 | 270,808 | 928,813 (44.6%) |
| Group 1 busy, group 0 idle | 389,929 | 106,282 | 496,211 (23.8%) |
| Group 0 busy, group 1 idle | 227,868 | 91,959 | 319,827 (15.4%) |
| Both idle | 304,249 | 33,715 | 337,964 (16.2%) |
| All | 1,580,051 | 502,764 | 2,082,815 |

Both groups were idle with no context in flight, waiting for the next CTU's data, in 98,762 cycles: 17,800 before
the first CTU, 500 to 5,600 at thirteen points inside the picture, and 3,000 to 5,500 at each CTU of the last
row. With two or three contexts in flight, the remains of one job, they were both idle in 164,755 cycles and one of
them idle in 472,975.

Up to CTU 120's end, group 1 held a step in 87.2% of the cycles (a step alone 64.8%, a step beside a build 22.4%),
only a build in 4.8%, and nothing in 8.0%. Group 0 held nothing in 17.6%. Of group 1's 152,428 empty cycles, 65,197
lay in gaps of 1,200 cycles or more, in which the whole core waited for a CTU, 41,765 in gaps under 40 cycles,
between a context's result and the next context's command, and 21,910 in gaps of 40 to 600 cycles while group 0
built group 1's next target. A build that trails a marked quarter step took 977 cycles on average.

Per CTU of one 128 by 128 job, the job ran 21,372 cycles from its start to its last outcome, 4 cycles after the CTU
end, and the CTU was freed 13 cycles after that outcome. The CTU after next then ended 10,260 cycles after the freeing
on average (median 11,111, 4,433 at row starts), and CTUs ended 15,355 cycles apart. The ring holds the windows of two
CTUs, so four or five column groups of each list of the CTU after next, about 8,000 cycles at line rate, and its
3,418 words of samples could only follow the freeing of the oldest CTU. Each CTU thus cost about half of the job's
time plus that transfer, and in the transfer the job left had too few contexts to keep both groups busy. Group 1,
which runs pass 1 of every context, was the busier group, and had work in 92% of the cycles.

## Trials

Each trial ran the 128 by 128 stream at 8-bit samples on a copy of the tree.

| Change | Cycles per picture |
|---|---|
| None (d805d1a) | 2,082,804 |
| Two read ports on the CTU buffer, ideal (simulation only) | 2,076,846 |
| Group 1 does not pause for a whole-buffer build | 2,120,411 |
| Each group pauses only while the other has no step | 2,127,188 |
| Group 0 pauses, group 1 only while group 0 has no step | 2,146,794 |
| Early release of column groups | 2,006,244 |
| Early release, group 1 pauses only while group 0 has no step | 2,001,775 |
| Early release, group 1 does not pause | 1,967,917 |

Builds that meet on the CTU buffer's one read port were not the cause. Without the early release, every way of
letting group 1 keep its steps made the chain of a context's passes longer and the stream slower. With it, the next
CTU's contexts arrive sooner, group 1 has work in 95% of the cycles up to CTU 120, and its builds for group 0 fit in
its quarter steps.

## Change

A job reads at most 5 columns left of the whole-sample part of either start vector, because a list moves by at most
14 quarter samples and every window read starts one column left of its centre. core_rx takes, over every job pushed
since the last CTU end, the lowest `x + (vx >> 2) - 8` for both lists, relative to the CTU and with each `vx >> 2`
held to -256 to 255 (a job beyond that is outside the window and never searched). After the CTU end, once thirteen
cycles have passed without a job, a CTU check or a CTU end, it places the bound at the CTU's column and divides it by
24 with the check's divider into the CTU record (`early_upto`, at most the first group of the next CTU). The oldest CTU held frees the groups below it at once, through the same
three-cycle freeing that frees a CTU, and the rest with its results. The credit totals only grow and groups still
leave in sending order, so the host side is unchanged. For this stream's vectors, two or three groups of each list
leave a CTU early. The CTU credit itself still follows the CTU's last result.

Group 1 no longer pauses an integer or half step for a whole-buffer build, and group 0 still does. The change is in
refine_group, in its own commit, and touches only builds for a whole buffer.

The core bench now checks the credit rule independently. At each credit record it takes the groups that the new
totals free, in sending order, and fails if a job still owed in the same CTU row can read a column of one (job column
plus the lower of the two vectors' whole-sample parts, less 5). With the 8-column margin taken out of core_rx, the
128 by 128 stream still matched the model in all 165 jobs but failed this check 100 times:

```
FAIL group 4 of CTU row 0 freed at cycle 37302 while job 1 can read column 119
core_bench: 1428 column groups freed, 100 times while a job owed could read one
```

The fault was removed. The check failed a second time on a real fault. The first version of the bound took the
CTU's column at each job and missed 160 MHz in core_rx (see Timing), so the bound was made relative to the CTU and
placed at its column only after the CTU end. The quiet count then started at the last job only, and when the CTU
end packet came more than thirteen cycles after it, as the 60% receive stalls of `picture_edges_rowchange --rx-stall
60 --rec-stall 60 --seed 7` allow, the divider still held the previous CTU's column. All 144 results matched, but:

```
FAIL group 0 of CTU row 1 freed at cycle 118792 while job 131 can read column 0
core_bench: 52 column groups freed, 14 times while a job owed could read one
```

A CTU end now restarts the count. Every run below prints 0 times.

## Results

Before is the log of the earlier record's run, after is commit 69a6978. Group and port busy are shares of the
cycles up to the last result, group 0 and group 1. The wait is the longest time from a CTU's end packet to its last
result.

At 8-bit samples:

| Case | Budget | Cycles before | Cycles after | Load after | Group busy before | Group busy after | Port busy before | Port busy after | Wait before (µs) | Wait after (µs) | Results after |
|---|---|---|---|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 2.0 M | 1,663,093 | 1,631,047 | 81.6% | 75.3% / 84.7% | 76.7% / 86.4% | 77.6% / 82.4% | 79.2% / 84.0% | 170.9 | 178.9 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 2.0 M | 1,659,704 | 1,628,320 | 81.4% | 75.4% / 85.0% | 76.8% / 86.7% | 77.8% / 82.6% | 79.3% / 84.2% | 167.6 | 182.7 | 8,100 passed, 0 failed |
| full_ra_1080p_4x64 | 2.0 M | 1,767,182 | 1,755,708 | 87.8% | 69.5% / 78.3% | 70.0% / 78.8% | 80.3% / 85.3% | 80.9% / 85.8% | 189.7 | 205.2 | 8,400 passed, 0 failed |
| full_ra_1080p_32x8 | 2.0 M | 1,658,165 | 1,626,612 | 81.3% | 76.1% / 85.2% | 77.5% / 86.9% | 78.4% / 82.9% | 79.9% / 84.6% | 166.2 | 182.0 | 8,100 passed, 0 failed |
| full_ra_1080p_8x8 | 2.0 M | 1,679,523 | 1,679,523 | 84.0% | 26.6% / 28.9% | 26.6% / 28.9% | 27.2% / 28.3% | 27.2% / 28.3% | 72.8 | 72.8 | 32,400 passed, 0 failed |
| full_ra_1080p_16x8 | 2.0 M | 1,625,925 | 1,625,925 | 81.3% | 25.6% / 28.3% | 25.6% / 28.3% | 26.3% / 27.6% | 26.3% / 27.6% | 40.7 | 40.7 | 16,200 passed, 0 failed |
| full_ra_1080p_128x128 | 2.0 M | 2,082,804 | 1,967,917 | 98.4% | 59.9% / 68.4% | 63.4% / 72.4% | 62.1% / 66.3% | 65.7% / 70.2% | 246.2 | 260.0 | 165 passed, 0 failed |
| full_ra_1080p_mixed | 2.0 M | 1,849,468 | 1,815,740 | 90.8% | 57.0% / 64.6% | 58.1% / 65.8% | 59.8% / 63.7% | 60.9% / 64.8% | 242.5 | 306.7 | 8,257 passed, 0 failed |
| full_ld_1080p_16x16 | 4.0 M | 2,773,295 | 2,768,289 | 69.2% | 81.7% / 90.2% | 81.8% / 90.3% | 83.8% / 88.0% | 83.9% / 88.2% | 326.4 | 335.3 | 8,160 passed, 0 failed |
| full_ld_1080p_64x4 | 4.0 M | 2,769,264 | 2,765,927 | 69.1% | 82.1% / 90.9% | 82.2% / 91.0% | 84.3% / 88.7% | 84.4% / 88.8% | 326.9 | 337.7 | 8,100 passed, 0 failed |
| full_ld_1080p_mixed | 4.0 M | 2,794,116 | 2,782,059 | 69.6% | 66.6% / 74.7% | 66.9% / 75.0% | 69.2% / 73.3% | 69.5% / 73.6% | 378.8 | 385.7 | 7,940 passed, 0 failed |
| full_ra_1080p_five_index | 2.0 M | 2,771,093 | 2,766,087 | 138.3% | 81.9% / 90.3% | 82.0% / 90.5% | 84.0% / 88.2% | 84.1% / 88.4% | 326.9 | 339.1 | 8,160 passed, 0 failed |

At 10-bit samples:

| Case | Budget | Cycles before | Cycles after | Load after | Group busy before | Group busy after | Port busy before | Port busy after | Wait before (µs) | Wait after (µs) | Results after |
|---|---|---|---|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 2.0 M | 1,677,580 | 1,648,807 | 82.4% | 76.1% / 85.7% | 77.5% / 87.2% | 78.5% / 83.3% | 79.9% / 84.7% | 169.1 | 181.6 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 2.0 M | 1,677,053 | 1,647,210 | 82.4% | 76.1% / 85.7% | 77.5% / 87.3% | 78.5% / 83.3% | 79.9% / 84.8% | 169.9 | 186.1 | 8,100 passed, 0 failed |
| full_ra_1080p_4x64 | 2.0 M | 1,783,465 | 1,776,916 | 88.8% | 69.9% / 79.0% | 70.2% / 79.3% | 80.9% / 86.0% | 81.2% / 86.3% | 193.0 | 209.8 | 8,400 passed, 0 failed |
| full_ra_1080p_32x8 | 2.0 M | 1,675,974 | 1,647,588 | 82.4% | 76.8% / 86.0% | 78.1% / 87.4% | 79.1% / 83.7% | 80.4% / 85.1% | 173.0 | 183.8 | 8,100 passed, 0 failed |
| full_ra_1080p_8x8 | 2.0 M | 1,679,516 | 1,679,516 | 84.0% | 26.9% / 29.3% | 26.9% / 29.3% | 27.5% / 28.7% | 27.5% / 28.7% | 72.5 | 72.5 | 32,400 passed, 0 failed |
| full_ra_1080p_16x8 | 2.0 M | 1,625,924 | 1,625,924 | 81.3% | 26.7% / 29.3% | 26.7% / 29.3% | 27.4% / 28.7% | 27.4% / 28.7% | 40.6 | 40.6 | 16,200 passed, 0 failed |
| full_ra_1080p_128x128 | 2.0 M | 2,081,663 | 1,967,075 | 98.4% | 60.1% / 68.6% | 63.6% / 72.6% | 62.2% / 66.5% | 65.9% / 70.3% | 246.2 | 260.0 | 165 passed, 0 failed |
| full_ra_1080p_mixed | 2.0 M | 1,847,835 | 1,824,251 | 91.2% | 57.2% / 65.3% | 58.0% / 66.1% | 60.1% / 64.2% | 60.9% / 65.1% | 231.6 | 316.0 | 8,257 passed, 0 failed |
| full_ld_1080p_16x16 | 4.0 M | 2,784,131 | 2,779,125 | 69.5% | 81.3% / 90.6% | 81.4% / 90.8% | 83.6% / 88.3% | 83.8% / 88.4% | 328.4 | 335.2 | 8,160 passed, 0 failed |
| full_ld_1080p_64x4 | 4.0 M | 2,784,681 | 2,781,344 | 69.5% | 81.6% / 91.1% | 81.7% / 91.2% | 84.0% / 88.7% | 84.1% / 88.8% | 329.8 | 341.0 | 8,100 passed, 0 failed |
| full_ld_1080p_mixed | 4.0 M | 2,806,008 | 2,798,492 | 70.0% | 66.2% / 75.3% | 66.4% / 75.5% | 69.1% / 73.7% | 69.3% / 73.9% | 361.9 | 396.6 | 7,940 passed, 0 failed |
| full_ra_1080p_five_index | 2.0 M | 2,784,401 | 2,779,395 | 139.0% | 81.3% / 90.6% | 81.5% / 90.8% | 83.6% / 88.3% | 83.8% / 88.4% | 326.7 | 336.6 | 8,160 passed, 0 failed |

All 24 runs ended with exit 0 and every result matched the model. Every stream that met its budget still meets it,
and the 128 by 128 stream now does, at 98.4% of 2.0 M at both widths. The five-index picture stays at 138% to 139%,
a slip of 6.4 to 6.5 ms. The 8 by 8 and 16 by 8 streams, whose host never waits for credit, kept every cycle. The
other random-access streams gained 0.4% to 1.9%, as the host's wait for credit fell (16 by 16 at 8 bits from 57,480
to 28,042 cycles, 128 by 128 from 502,764 to 388,643). Every other longest wait grew, because the next CTU's data
arrive sooner: the random-access mixed stream by 64 µs at 8 bits and 84 µs at 10 bits, the longest to 396.6 µs
(low delay, mixed CUs, 10 bits), within the 500 µs limit.

After the change, at 8 bits, the CTU after next ends 7,748 cycles after a CTU is freed (median 7,772), CTUs end
14,497 cycles apart, and the core has no context in flight in 80,655 cycles. Up to CTU 120 group 1 holds nothing in
15.2% of the cycles and a step beside a build in 35.7%, since its builds now run in its quarter steps:

```
core_bench: 1428 column groups freed, 0 times while a job owed could read one
core_bench: longest wait from a CTU end to its last result 31195 cycles (260.0 us, CTU 44)
core_bench: up to the last result, window port busy 65.7% and 70.2% (either 88.7%), group busy 63.4% and 72.4% (either 86.9%)
core_bench: 1967917 cycles per picture (16.399 ms at 120 MHz)
165 passed, 0 failed
```

## Timing

core_rx was timed alone with `flow/ooc/unit.sh core_rx 1` at 160 MHz, before on d805d1a and after on each version of
the bound. Block RAM is unchanged (none added), and core_rx grows by about 300 logic cells.

| Tree | Logic cells | Flip-flops | Seed 1 (MHz) | Worst path |
|---|---|---|---|---|
| d805d1a | 2,485 | 1,885 | 160.7 | |
| Bound in columns, compare and select in one stage | 2,736 | 2,004 | 147.6 | the new vector compare into its select |
| Bound in columns, each compare in its own stage | 2,772 | 2,075 | 150.8 | front word copies, 3.1 ns of routing |
| Bound relative to the CTU (69a6978) | 2,781 | 2,080 | 140.5 | `go_push` through take and the parser's next state into a front word verdict, 5.8 ns of routing |

```
ERROR: Max frequency for clock 'clk': 140.5 MHz (FAIL at 160.00 MHz)          69a6978, seed 1
clock clk: 160.7 MHz against 160.0 MHz                                        d805d1a, seed 1
```

The committed core_rx misses its seed 1 figure by 20.2 MHz, against the 5 MHz allowed. Its worst paths after the
first version are paths of the parser that were there before, with one to six LUTs and most of their delay in
routing, and they moved with each version, as core_rx's seeds did before (146.1 to 162.2 MHz on a296350). The new
bound loads `push_valid`, which is formed from the take of the parser's front, and the last worst path runs through
that take. Seeds 2 and 3 were not run.

## Core bench

Both widths ran the committed cases and scenarios with `TRACE_DIR` set: 24 of 24 passed at 10 bits and 24 of 24 at 8
bits. As the credits change, all 24 traces of each width differ from those of 350a17d. The fault scenarios
(`--core-reset`, `--link-up`, `--corrupt-group`, `--corrupt-jobs`) also ran the freed-group check, which counts only
within a credit epoch.

## Top level

The top-level testbench's host failed when a column group took the slot of a group that a CTU still waiting for
results covered, whatever its jobs read, so the first `make top-test` failed 11 of 36 runs on the early release, for
example:

```
[tb] ERROR: list 0 group 9 overwrites group 2 in slot 2 while CTU (1, 0) still reads it for job 65506
```

The host now skips a job whose reads, 5 columns left of the lower start vector's whole-sample part at most, lie right
of the old group. `PARALLEL=2 make top-test` then passed 34 of 36 runs at 10 bits, and the two that failed are the
listed latency misses, `window_edges` at up to 640.9 µs (633 µs before) and `window_edges_224` at up to 743.6 µs (737
µs before). The 8-bit top-level regression was not run.

## Link model

The link model models the column group credits. Job 1 of its three now reads only the right one of its CTU's two
groups, so CTU 1 frees its left group early once it has ended and is the oldest CTU held, and the data check takes
that into account. `THREADS=2 make -C proto link` passed both runs, the first close to its 300 s limit, since the
early free more than doubles its states (16,585,423 in runs/ownership-model-2.md):

```
PASS link-check-liveness: 44362216 states, 165422450 rules fired in 294 s
PASS link-losses: 2448247 states, 8680998 rules fired in 60 s
PASS link-early-free-oldest: fails as expected (job reads a lost or reused group) after 64071 states, 179193 rules fired
```

The last line is the new counterexample replay: with `EARLY_FREE_OLDEST=false` a younger CTU frees early, and the
host's next group overwrites a slot that the oldest CTU's job still reads. The other counterexample replays of
`make -C proto counterexamples` and the ownership model were not run again.

## Not run or not checked

The trials ran at 8-bit samples only. The streams still ran at 208 window rows only, and the rates are still shown at
core level. The early release depends on the vectors: a 128 by 128 stream whose vectors point far left frees nothing
early, and no such stream was run. The buffer ownership model does not include the early release. The refinement
group was not timed again, and neither were the group benches, the netlist runs or the top-level regression at 8
bits. core_rx was timed on seed 1 only, and misses its figure.

## Review of the early release

The early release changes the architecture, so it was reviewed by working concrete cases through the requirements and the changed specification and interface alone. The review found two faults (review rows C6 and C7) and found the 5-column bound, the ordering across CTU rows, pictures, losses and resets, the host's reading of credits and the relock derivation of 588 µs sound.

C6: every window column is clamped to the picture before the ring mapping, so a job whose reads start right of the picture reads the last column. For the last CTU of a row the group cap is every group of the row, and the bound could pass the last group. In `edge_clamp_release` (a 1920 by 136 picture, CTU 14 of row 0 holding one 16 by 16 job at column 1904 with both start vectors at 96 quarter samples) the bound is column 1920, and groups 71 to 79 were freed at the CTU's end, 1,104 cycles before job 14's result, while every read of the job takes column 1919 of group 79. Only the two-CTU credit limit kept the host from the slot. The benches' checks used the unclamped reach, 1923, so neither saw it. Both checks now hold the reach to the picture's last column, and the case was added to the generator. On the RTL of 54b26a7 the core bench then fails it:

```
FAIL group 79 of CTU row 0 freed at cycle 156112 while job 14 can read column 1919
19 passed, 2 failed
```

core_rx now caps a row-end CTU's early release one group below its full release, so the row's last group waits for the results, and the case passes (19 passed, 0 failed). C7: the interface gave the rule without the board's limits, so it now says only that groups no read reaches may be freed early, in sending order, and the specification keeps the rule.

## Later runs

core_rx of 4ed97d7, with the row-end cap, was timed alone at 160 MHz on three seeds with router1, which
`flow/ooc/unit.sh` has used since the core control timing merge (the 140.5 MHz above came from router2). It packs to
2,789 logic cells and 2,080 flip-flops and meets 160 MHz on every seed.

| Tree | Router | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| 69a6978 | router2 | 140.5 | not run | not run |
| 4ed97d7 | router1 | 169.12 | 165.15 | 166.42 |

The 8-bit top-level regression (`SAMPLE_BITS=8 PARALLEL=3 tb/top/run.sh ci`) ran on 54b26a7 and passed 34 of 36 runs.
The two that failed are the listed latency misses `window_edges` and `window_edges_224`, which returned every result
matching the model and failed only the 500 µs limit (bench summary "38 job checks failed, 38 on latency").
