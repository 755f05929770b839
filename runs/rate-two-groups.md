# Rate of two full-rate groups without the exact evaluator

The core now has one refinement group per list at full rate, and no exact evaluator. These runs measure the rate of the core, first with the behavioural groups of the core bench (`tb/core/behavioural/refine_group.sv`), which have the full-rate occupancy of the plan (one cycle per tile for integer and half steps and builds, two for quarter steps, one more read per walk of 4-wide tiles, builds only in cycles that the steps leave free, and a result 35 cycles after a step's last read), and then with the RTL groups once they were merged.

The long cases come from `python3 tools/gen_cases.py --long build/cases`, window rows 208, 10-bit samples, with the receive queue at line rate:

```
tb/core/run.sh [--behavioural-group] tests/cases/page_contention.case
build/core/UNITS-208-10/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate
```

## Results with the RTL groups

Commit bfe24ae. Group and port busy are the cycles in which each group's cost sections took a tile and each window port read, as a share of the picture budget, group 0 and group 1. The wait is the longest time from a CTU's end packet to its last result.

| Case | Cycles per picture | Load | Group busy | Port busy | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 1,758,465 | 87.9% | 63.8% / 71.8% | 65.9% / 69.8% | 184.4 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 1,757,231 | 87.9% | 63.8% / 71.9% | 65.8% / 69.8% | 183.4 | 8,100 passed, 0 failed |
| full_ra_1080p_4x64 | 1,897,749 | 94.9% | 62.3% / 70.5% | 72.1% / 76.7% | 207.4 | 8,400 passed, 0 failed |
| full_ra_1080p_32x8 | 1,761,211 | 88.1% | 64.4% / 72.0% | 66.3% / 70.1% | 186.7 | 8,100 passed, 0 failed |
| full_ra_1080p_8x8 | 1,679,581 | 84.0% | 22.6% / 24.6% | 23.1% / 24.1% | 74.3 | 32,400 passed, 0 failed |
| full_ra_1080p_16x8 | 1,626,035 | 81.3% | 21.7% / 23.8% | 22.3% / 23.3% | 45.7 | 16,200 passed, 0 failed |
| full_ra_1080p_128x128 | 2,394,333 | 119.7% | 62.6% / 71.4% | 64.8% / 69.2% | 333.0 | 165 passed, 0 failed |
| full_ra_1080p_mixed | 1,871,094 | 93.6% | 52.9% / 60.3% | 55.6% / 59.3% | 286.3 | 8,257 passed, 0 failed |
| full_ld_1080p_16x16 | 2,979,760 | 74.5% | 56.5% / 63.1% | 58.2% / 61.5% | 360.0 | 8,160 passed, 0 failed |
| full_ld_1080p_64x4 | 2,980,937 | 74.5% | 56.8% / 63.4% | 58.4% / 61.8% | 369.3 | 8,100 passed, 0 failed |
| full_ld_1080p_mixed | 2,867,609 | 71.7% | 46.5% / 52.8% | 48.5% / 51.7% | 447.9 | 7,940 passed, 0 failed |
| full_ra_1080p_five_index | 2,990,923 | 149.5% | 113.2% / 126.2% | 116.5% / 122.9% | 356.7 | 8,160 passed, 0 failed |

Every result matched the model. The groups were busy in the same cycles as the behavioural ones to within 0.2% of the budget, but each picture took up to 6% longer, because the RTL group returns its results later than the behavioural one, and the low-delay streams, whose group 1 is busiest, lost the most. The same two streams miss: 128 by 128 CUs at 120% and the five-index picture at 150%. Every wait is within 500 µs, the longest 448 µs.

```
core_bench: longest wait from a CTU end to its last result 22129 cycles (184.4 us, CTU 74)
core_bench: window ports busy in 91.5% of the cycles
core_bench: up to the last result, window port busy 74.9% and 79.4% (either 91.5%), group busy 72.6% and 81.7% (either 91.2%)
core_bench: 1758465 cycles per picture (14.654 ms at 120 MHz)
8160 passed, 0 failed
```

## Results with the behavioural groups

Commit 709b980. Group and port busy are the cycles in which each group's cost sections took a tile and each window port read, as a share of the picture budget (2.0 M cycles for random access at 1080p60, 4.0 M for low delay at 1080p30), group 0 and group 1. Starved is the share of the picture's cycles in which a group had no step in hand or waiting. The wait is the longest time from a CTU's end packet to its last result, against the 500 µs limit.

| Case | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 1,700,785 | 85.0% | 63.9% / 71.9% | 65.8% / 69.8% | 26.2% / 16.4% | 176.1 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 1,700,749 | 85.0% | 63.8% / 71.9% | 65.8% / 69.9% | 26.3% / 16.3% | 173.7 | 8,100 passed, 0 failed |
| full_ra_1080p_4x64 | 1,854,053 | 92.7% | 62.4% / 70.5% | 72.1% / 76.7% | 27.9% / 18.0% | 203.8 | 8,400 passed, 0 failed |
| full_ra_1080p_32x8 | 1,698,165 | 84.9% | 64.4% / 72.0% | 66.2% / 70.1% | 25.5% / 16.0% | 177.8 | 8,100 passed, 0 failed |
| full_ra_1080p_8x8 | 1,679,618 | 84.0% | 22.6% / 24.6% | 23.1% / 24.1% | 80.3% / 78.2% | 77.8 | 32,400 passed, 0 failed |
| full_ra_1080p_16x8 | 1,626,062 | 81.3% | 21.7% / 23.8% | 22.3% / 23.3% | 75.1% / 72.4% | 43.9 | 16,200 passed, 0 failed |
| full_ra_1080p_128x128 | 2,355,312 | 117.8% | 62.5% / 71.4% | 64.8% / 69.1% | 47.0% / 39.5% | 326.4 | 165 passed, 0 failed |
| full_ra_1080p_mixed | 1,803,215 | 90.2% | 52.8% / 60.3% | 55.5% / 59.3% | 41.4% / 33.0% | 263.6 | 8,257 passed, 0 failed |
| full_ld_1080p_16x16 | 2,838,470 | 71.0% | 56.6% / 63.1% | 58.2% / 61.5% | 21.6% / 12.0% | 335.1 | 8,160 passed, 0 failed |
| full_ld_1080p_64x4 | 2,842,722 | 71.1% | 56.8% / 63.5% | 58.4% / 61.8% | 21.4% / 11.6% | 340.2 | 8,100 passed, 0 failed |
| full_ld_1080p_mixed | 2,695,222 | 67.4% | 46.4% / 52.8% | 48.4% / 51.7% | 31.2% / 21.6% | 412.4 | 7,940 passed, 0 failed |
| full_ra_1080p_five_index | 2,842,994 | 142.1% | 113.2% / 126.1% | 116.4% / 123.0% | 21.7% / 12.1% | 335.9 | 8,160 passed, 0 failed |

Every result matched the model. Every stream but two meets its budget and every stream meets the 500 µs limit. The 128 by 128 stream misses random access by 18%, and the five-index picture takes 142% of a random-access picture's budget.

```
core_bench: longest wait from a CTU end to its last result 21132 cycles (176.1 us, CTU 89)
core_bench: up to the last result, window port busy 77.4% and 82.1% (either 91.9%), group busy 75.1% and 84.5% (either 92.3%)
core_bench: groups without a step in hand or waiting in 26.2% and 16.4% of the cycles
core_bench: 1700785 cycles per picture (14.173 ms at 120 MHz)
8160 passed, 0 failed
```

## Cause

The random-access streams of small and medium CUs are set by the link, not by the core. A 1080p picture is about 1,997,000 link words, which take 1.60 M core cycles at 150 M words per second, and the pictures took 1.63 M to 1.70 M cycles with the behavioural groups, starved for a sixth to a quarter of them, and up to 1.76 M with the RTL groups. The 4-wide and mixed streams are a little slower but within budget.

The low-delay streams and the five-index picture are set by group 1. Pass 1 always moves list 1, and a context that stops after its third pass has run two of its passes in group 1, so group 1 carries 11% to 13% more steps than group 0 and is busy in 89% of the cycles up to the last result. No ordering in core control can move that work, because the model fixes which list each pass moves.

The 128 by 128 stream is set by core control's page hand-over, review row C2. A 128 by 128 target fills a group's whole target buffer, so a group can hold one at a time, and the next target can only be built once the pass that reads the buffer has made its decision. The build of 512 tiles then runs in the building group's free cycles, while the group that waits for it has nothing to step. Both groups were starved in 40% to 47% of the cycles, against 12% to 26% for small CUs, while their busy cycles per picture are the same as for 16 by 16 CUs.

## Fix

Core control first admitted an engine event only while both groups' command queues had room, so a busy group held back the other group's results. Each event now waits only for the queue that it feeds. Later changes for timing added three stages to the context engine, a register on the group results and a cycle to the page grants and the index decision. Neither moved the rate by more than about 1%:

| Case | Commit 68a5d7b | Commit e993e50 | Commit 709b980 |
|---|---|---|---|
| full_ra_1080p_16x16 | 1,707,755 | 1,706,143 | 1,700,785 |
| full_ra_1080p_64x4 | 1,704,466 | 1,701,303 | 1,700,749 |
| full_ld_1080p_16x16 | 2,848,646 | 2,840,997 | 2,838,470 |
| full_ra_1080p_128x128 | | 2,330,570 (commit 130260f) | 2,355,312 |

The page hand-over of 128 by 128 CUs needs the release of pages tile by tile behind the last read of the pass, with the next build trailing that read. It is wanted, because the stream misses its rate, but it was not built. Core control cannot do it alone: the fixed port table of the refinement group gives neither the position of a step's target reads nor a hold on another group's build, and the build tiles cross between the groups without backpressure. It needs a group change, for example a build command that trails the target reads of the receiving group, and is listed in review row C2.

## Not checked

The starved-cycle counts exist for the behavioural groups only. The RTL groups were run on commit bfe24ae, before the page allocator's last change, which keeps every cycle of the grants. Both were run at 10-bit samples and 208 window rows only. The five-index stream is one picture, and its slip over the 15 pictures that follow is derived, not simulated (specification, Throughput).

## Page hand-over of 128 by 128 CUs

A 128 by 128 target now goes to the next context tile by tile. Core control marks the quarter step of a whole-buffer pass as its last read, and the page allocator grants the whole buffer to the next whole-buffer request as soon as that step is issued. The receiving group counts the tiles that its marked steps have read, the count crosses to the other group through a register at each end, and the trailing build writes tile `i` only once the count has passed it. Two more changes were needed before the hand-over paid, and both came from command and result traces of the long case.

With results in command order, the hand-over alone made the stream slower, 2.65 M cycles. A trailing build lasts about as long as the quarter step it trails, and every step result behind it in the building group waited for it, so the two groups locked into opposite phases. Step results now leave as soon as they are ready, and build results leave in their own order. That brought the stream back to 2.38 M and took 16 by 16 CUs from 1.76 M to 1.68 M, since their steps no longer wait behind builds either.

The groups then ran nearly in turn (either group busy in 91% of the cycles, both at once in 22%). A group that finished a pass started the next context's integer step at once, because that context's target had trailed the pass, and the target of the context that had just decided could only be built in that group's next quarter step, about 1,100 cycles later. An integer or half step now pauses while a whole-buffer build can read, so the build takes every cycle and finishes in about 512. This took the stream to 2.08 M. Pausing quarter steps too gave 2.09 M, and letting the build go first only at a step's start gave 2.38 M (the step command arrives about ten cycles ahead of the build), so neither was kept.

```
core_bench: longest wait from a CTU end to its last result 29533 cycles (246.1 us, CTU 44)
core_bench: up to the last result, window port busy 62.2% and 66.5% (either 88.2%), group busy 60.1% and 68.6% (either 84.0%)
core_bench: groups without a step in hand or waiting in 32.7% and 19.3% of the cycles
core_bench: 2081550 cycles per picture (17.346 ms at 120 MHz)
165 passed, 0 failed
```

Before is the tree of commit ef826c8 with commit 47be53f applied, which are the two trees that this branch merged, and after is commit 46304ea. Both have the starved-cycle count of the RTL groups. Busy and port figures are shares of the 2.0 M budget, group 0 and group 1, and starved is the share of the picture's cycles, as above.

| Case | | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|---|
| full_ra_1080p_128x128 | before | 2,394,333 | 119.7% | 62.6% / 71.4% | 64.8% / 69.2% | 47.6% / 40.2% | 333.0 | 165 passed, 0 failed |
| full_ra_1080p_128x128 | after | 2,081,550 | 104.1% | 62.6% / 71.4% | 64.7% / 69.2% | 32.7% / 19.3% | 246.1 | 165 passed, 0 failed |
| full_ra_1080p_16x16 | before | 1,755,028 | 87.8% | 63.9% / 71.9% | 65.8% / 69.9% | 24.8% / 16.2% | 182.3 | 8,160 passed, 0 failed |
| full_ra_1080p_16x16 | after | 1,678,555 | 83.9% | 63.9% / 71.8% | 65.9% / 69.8% | 21.7% / 12.9% | 168.0 | 8,160 passed, 0 failed |

Three more long cases were run on the same two trees. Each gained from step results that pass build results, and the low-delay stream most, since its group 1 is the busiest:

| Case | | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|---|
| full_ra_1080p_4x64 | before | 1,878,161 | 93.9% | 62.4% / 70.4% | 72.1% / 76.6% | 26.8% / 18.1% | 206.6 | 8,400 passed, 0 failed |
| full_ra_1080p_4x64 | after | 1,785,364 | 89.3% | 62.4% / 70.4% | 72.1% / 76.7% | 23.1% / 14.1% | 192.6 | 8,400 passed, 0 failed |
| full_ra_1080p_mixed | before | 1,876,862 | 93.8% | 52.8% / 60.3% | 55.6% / 59.3% | 41.8% / 33.9% | 290.6 | 8,257 passed, 0 failed |
| full_ra_1080p_mixed | after | 1,845,949 | 92.3% | 52.9% / 60.4% | 55.6% / 59.3% | 40.4% / 32.1% | 232.0 | 8,257 passed, 0 failed |
| full_ld_1080p_16x16 | before | 2,985,637 | 74.6% | 56.6% / 63.1% | 58.2% / 61.4% | 21.7% / 13.5% | 357.0 | 8,160 passed, 0 failed |
| full_ld_1080p_16x16 | after | 2,784,125 | 69.6% | 56.6% / 63.1% | 58.2% / 61.5% | 16.3% / 7.9% | 328.4 | 8,160 passed, 0 failed |

The steps on the way, in cycles per picture of the 128 by 128 case:

| Change | Commit | Cycles per picture |
|---|---|---|
| None | before | 2,394,333 |
| Hand-over, results in command order | 47c5317 | 2,651,429 |
| Step results pass build results | 1f54dcc | 2,383,280 |
| Integer and half steps pause for a whole-buffer build | 46304ea | 2,081,550 |

The stream still misses its budget by 4%. The rest is set by how few contexts are in flight. The board holds two CTUs, so a 128 by 128 stream has at most two jobs (six contexts) in flight, and the next CTU's data arrives about 4,400 cycles after a job's result frees its buffer. Every context starts in group 1, and a job's last context runs alone, alternating between the groups with one of them idle. Job traces showed a job taking 20,000 to 30,000 cycles from its first context to its result. The host now waits for credit in 0.50 M cycles of the picture, against 0.81 M before.

The group checks the order of builds and last reads in every core bench run: a target tile may be built only after the quarter step of the pass that last used it has read it, and a step may read only built tiles. Planted faults were seen to fail it on `tests/cases/page_contention.case`. With the hold removed from the build walk, group 1 reported tile 59 built again before its last read. With the half step marked as the last read instead of the quarter step, group 1 reported tile 0. Both faults were removed.

The core bench passes every committed case and scenario with the behavioural groups (20 of 20). With the RTL groups it passes 19 of 20. The failing run is `--corrupt-group 4` with 135 passed and 9 failed, the same 9 jobs as on the tree before this change (see the README's known issues). The page allocator and the context engine were timed alone again with `flow/ooc/unit.sh UNIT SEED` at 160 MHz. core_pages reached 177.6 MHz on seed 1 (177.8 before), its worst path now through the hand-over flag. core_engine reached 124.9 MHz on seed 1 and 146.2 MHz on seed 2 (149.1 and 146.2 before), both times on the known fan-out of the winning candidate into `centre_y_bits12`, with 4.6 ns of routing on seed 1, so the seed 1 figure is taken as placement. The refinement group, whose step walk now pauses on a compare of the build's registered distance, was not timed.

The group benches were run at 10 bits only. The directed bench passed 5,986 checks for list 1 (list 0 and 8 bits were not run). The independent two-group bench gave 8,620 passed and 766 failed, against 8,202 and 734 on the datapath tree without this change. Both runs match up to their random-command stage, which issues commands as results return and so draws differently once step results pass build results. Every failure printed in either run is on a CU 4 wide, which the bench places in the wrong lane order (runs/ooc-full-rate-group.md), but the bench prints only its first 40 failures, so the rest were not told apart.

Five of the long cases were run again, at 10-bit samples and 208 window rows. The 64 by 4, 32 by 8, 8 by 8, 16 by 8, low-delay 64 by 4 and mixed, and five-index streams were not, although the result order may change them too. The buffer-ownership model does not include the hand-over.

## Integrated tree

Four of the long cases were run again on the RTL of commit 08b67f3, which carries every change of this landing (the page hand-over, the result backpressure, core_rx's front register, the link replay and the window store's receive width), with the same command at 10-bit samples and 208 window rows:

| Case | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 1,677,580 | 83.9% | 76.1% / 85.7% | 78.5% / 83.3% | 21.6% / 12.8% | 169.1 | 8,160 passed, 0 failed |
| full_ra_1080p_4x64 | 1,783,465 | 89.2% | 69.9% / 79.0% | 80.9% / 86.0% | 23.0% / 14.0% | 193.0 | 8,400 passed, 0 failed |
| full_ra_1080p_128x128 | 2,081,663 | 104.1% | 60.1% / 68.6% | 62.2% / 66.5% | 32.7% / 19.3% | 246.2 | 165 passed, 0 failed |
| full_ld_1080p_16x16 | 2,784,131 | 69.6% | 81.3% / 90.6% | 83.6% / 88.3% | 16.3% / 7.9% | 328.4 | 8,160 passed, 0 failed |

The other eight streams were run afterwards with the bench binary of commit 77e4ec9 (the same logic with the Icarus rewrites), their cases written by a freshly built model:

| Case | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|
| full_ra_1080p_64x4 | 1,677,053 | 83.9% | 76.1% / 85.7% | 78.5% / 83.3% | 21.7% / 12.7% | 169.9 | 8,100 passed, 0 failed |
| full_ra_1080p_32x8 | 1,675,974 | 83.8% | 76.8% / 86.0% | 79.1% / 83.7% | 20.9% / 12.5% | 173.0 | 8,100 passed, 0 failed |
| full_ra_1080p_8x8 | 1,679,516 | 84.0% | 26.9% / 29.3% | 27.5% / 28.7% | 60.9% / 58.2% | 72.5 | 32,400 passed, 0 failed |
| full_ra_1080p_16x8 | 1,625,924 | 81.3% | 26.7% / 29.3% | 27.4% / 28.7% | 70.5% / 68.1% | 40.6 | 16,200 passed, 0 failed |
| full_ra_1080p_mixed | 1,847,835 | 92.4% | 57.2% / 65.3% | 60.1% / 64.2% | 40.4% / 32.2% | 231.6 | 8,257 passed, 0 failed |
| full_ld_1080p_64x4 | 2,784,681 | 69.6% | 81.6% / 91.1% | 84.0% / 88.7% | 16.0% / 7.4% | 329.8 | 8,100 passed, 0 failed |
| full_ld_1080p_mixed | 2,806,008 | 70.2% | 66.2% / 75.3% | 69.1% / 73.7% | 32.0% / 23.0% | 361.9 | 7,940 passed, 0 failed |
| full_ra_1080p_five_index | 2,784,401 | 139.2% | 81.3% / 90.6% | 83.6% / 88.3% | 16.3% / 7.9% | 326.7 | 8,160 passed, 0 failed |

Busy figures here are shares of the cycles up to the last result, as the bench prints them, not of the picture budget as in the tables above. Every result matched the model. The streams measured in the page hand-over section repeat to within 0.1%; the others gained up to 7% over their first runs, as the step results now pass build results, and the five-index picture fell from 150% to 139% of its budget, a slip of 6.5 ms. A first try of these eight runs used cases whose expected results came from a model binary left from before the decision by Js, so every cost differed by the old scale while the indices and vectors matched; the cases were written again after `make refmodel`.

The core bench's failing `--corrupt-group 4` run of the sections above came from the window store: it kept each group's right edge sample at the edge column of the searched jobs' width, which was stale while a new window arrived, so a build at the right picture edge read another sample. The store now takes that column from the width of the picture being received (commit 5d20106), and the core bench passes 21 of 21 runs at 10-bit and at 8-bit samples on the integrated tree.
