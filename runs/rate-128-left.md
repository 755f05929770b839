# Random access with 128 by 128 CUs under a pan to the left

A random-access 1080p picture of 128 by 128 CUs whose scene pans right at the largest speed that the window
allows takes 2.14 M cycles per picture against the 2.0 M budget of 1080p60 (107.1% at 8-bit samples, 107.0% at
10 bits), and a pan of half that speed takes 2.08 M and 2.06 M. Every result matches the model, and the longest
wait from a CTU's end to its last result is 254.2 µs, within the 500 µs limit. The rate is missed because the
early release of column groups frees nothing when list 0 points to the left edge of the window, so the stream runs
as it did before that release. A trial that gives each list its own release bound brings the full pan to 2.03 M
(101.7%). The RTL is unchanged on this branch.

## Cases

The window check accepts a block of a CU at column `x0` of a CTU at column `cx` when `x0 + (vx >> 2) >= cx - 64`.
A 128 by 128 CU starts at the CTU's column, so its most negative horizontal vector is -64 samples, `vx = -256`
quarter samples. Two passes move a list by at most 14 quarter samples and every read starts one column left of
its centre, so its reads reach column `cx - 69`, inside the stored window that starts at `cx - 72`. The release
bound is `x + (vx >> 2) - 8 = cx - 72` for such a job, the first column of the CTU's own window, so no group
lies below it and nothing is freed before the CTU's results. On the right the check allows `vx >> 2` up to +64 for
the same CU.

`tools/gen_cases.py` (b72eaaa) writes two new long cases. The background moves right by a fixed amount per
picture with a small vertical drift, and twelve sprites move with it at up to 4 samples more or less. In a
three-index picture one reference follows the picture, so under a pan list 0 points left by the pan and list 1
right by as much. The release bound takes the lower of the two lists, so list 0 alone decides it. A stream in
which both lists point far left would free nothing either and would run the same way on this RTL. It was not
generated, because a pan cannot produce it in a three-index picture.

| Case | Pan (samples a picture) | List 0 start vectors, full CTUs | Groups of each list freed early |
|---|---|---|---|
| full_ra_1080p_128x128 | none (layer and sprites up to 4) | within 5 samples of the CU | 270 |
| full_ra_1080p_128x128_left_half | 31.75 | 30 to 33 samples left, mean 32.0 | 147 |
| full_ra_1080p_128x128_left | 63.75 | 63 to 64 samples left, mean 63.9 | 0 |

In the full pan, 112 of the 120 full CTUs have their list 0 vector at exactly -256 quarter samples and 8 at -252,
because the host's one-sample errors to the left are pulled back inside the window and those to the right are
kept. The early counts follow the specification's rule from the case files over the 126 CTUs that are not the
last of a row. Every job of both cases is searched, and the generator checks that no job is flagged and that the
full CTUs reach at least 60 (or 28) samples left on average. Both checks were seen to fail on planted faults in
copies of the generator: with the full pan set to 40.75 samples, and with the host vectors no longer pulled
inside the window.

```
  FAIL full_ra_1080p_128x128_left: full CTUs reach less than 60 samples left on average
  FAIL full_ra_1080p_128x128_left: job 0 flagged True but expected False      (17 jobs flagged)
```

The sprite code that the new cases share with `random_layer` was moved into a function of its own. The generator
of 76cefde and that of b72eaaa wrote every existing long case (36 files), every short case (51 files) and the
three study cases (9 files), and `cmp` found them identical. The two new cases written before and after the move
are identical too.

## Commands

Every simulation ran under `nice -n 10`, at most three at a time, on the RTL and benches of 76cefde, which this
branch does not change.

```
make refmodel
python3 tools/gen_cases.py --long build/cases --only full_ra_1080p_128x128_left full_ra_1080p_128x128_left_half
tb/core/run.sh tests/cases/page_contention.case
SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh tests/cases/page_contention.case
build/core/rtl-208-10/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate --sample-bits 10
build/core8/rtl-208-8/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate --sample-bits 8 \
    [--timeline CASE-8.timeline]
python3 tb/core/timeline.py CASE-8.timeline build/cases/CASE.case --until-ctu 120
python3 tools/gen_cases.py --long DIR; python3 tools/gen_cases.py --out DIR; python3 tools/gen_cases.py --study DIR
```

The reference stream `full_ra_1080p_128x128` ran again on the same benches and gave the figures of the earlier
records to the cycle (1,967,917 and 1,967,075).

## Results

Load is the cycles per picture against 2.0 M. Group busy, port busy and starved are shares of the cycles up to the
last result, for group 0 and group 1. The wait is the longest time from a CTU's end packet to its last result.

At 8-bit samples, 76cefde with the cases of b72eaaa:

| Case | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|
| full_ra_1080p_128x128 | 1,967,917 | 98.4% | 63.4% / 72.4% | 65.7% / 70.2% | 31.9% / 27.4% | 260.0 | 165 passed, 0 failed |
| full_ra_1080p_128x128_left_half | 2,083,950 | 104.2% | 65.4% / 69.5% | 66.4% / 68.5% | 29.2% / 30.3% | 231.8 | 165 passed, 0 failed |
| full_ra_1080p_128x128_left | 2,142,769 | 107.1% | 64.8% / 67.6% | 65.5% / 66.9% | 29.9% / 32.2% | 253.2 | 165 passed, 0 failed |

At 10-bit samples:

| Case | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|
| full_ra_1080p_128x128 | 1,967,075 | 98.4% | 63.6% / 72.6% | 65.9% / 70.3% | 31.6% / 27.2% | 260.0 | 165 passed, 0 failed |
| full_ra_1080p_128x128_left_half | 2,062,217 | 103.1% | 67.5% / 71.0% | 68.4% / 70.1% | 26.6% / 28.8% | 231.8 | 165 passed, 0 failed |
| full_ra_1080p_128x128_left | 2,140,391 | 107.0% | 64.9% / 67.8% | 65.6% / 67.1% | 29.8% / 32.0% | 254.2 | 165 passed, 0 failed |

All six runs ended with exit 0, every result matched the model, and the bench's check of freed groups against the
jobs still owed counted no fault in any of them. The full pan takes 17.86 ms per picture against 16.67 ms, so the
board falls 1.19 ms behind with every such picture and the host is held back by credits. The wait is met in every
run.

```
core_bench: 1422 column groups freed, 0 times while a job owed could read one
core_bench: longest wait from a CTU end to its last result 30387 cycles (253.2 us, CTU 74)
core_bench: up to the last result, window port busy 65.5% and 66.9% (either 87.6%), group busy 64.8% and 67.6% (either 85.2%)
core_bench: 2142769 cycles per picture (17.856 ms at 120 MHz)
165 passed, 0 failed
```

## Cause

The timelines at 8 bits show the pattern that the early release removed from the reference stream. The ring holds
the windows of two CTUs, so the last four or five groups of each list of the CTU after next can only be sent after
the oldest CTU is freed, and with the full pan that happens only after its results. The link then spends about
10,300 cycles on those groups and the CTU's samples while the one CTU left on the board has too few contexts to
keep both groups busy. The reference stream with its early release turned off (a copy of 76cefde in which
`core_rx` places the bound at column 0) shows the same figures, and the full pan runs on that copy to the same
cycle, which confirms that it frees nothing early.

| Figure (8 bits, up to CTU 120 where per CTU) | Near the CU | Half pan | Full pan | Near the CU, no early release |
|---|---|---|---|---|
| Cycles per picture | 1,967,917 | 2,083,950 | 2,142,769 | 2,120,411 |
| Host waits for credit (cycles) | 388,643 | 504,338 | 562,419 | 540,571 |
| Both groups idle, no context in flight | 80,655 | 75,191 | 102,817 | 162,583 |
| CTU freed to the end of the CTU after next, mean | 7,748 | 8,638 | 10,300 | 10,981 |
| CTU end to the next CTU end, mean | 14,497 | 15,361 | 15,799 | 15,635 |
| Job start to its last outcome, mean | 21,978 | 23,017 | 22,353 | 21,276 |
| Contexts of four passes, of 495 | 308 | 374 | 386 | 308 |
| Model steps | 5,136 | 5,364 | 5,400 | 5,136 |

Most of the miss is the lost release. Turning it off costs the reference stream 152,494 cycles (7.7%), and the
full pan stands only 22,358 cycles (1.1%) above the reference stream without it. The rest comes from the content.
The pans end more contexts after four passes, so the model runs 4.4% to 5.1% more steps and the jobs take longer.
The added fourth passes move list 0 in group 0, whose busy cycles rise by 11% against 2% for group 1. At 10 bits
the half pan takes 21,733 cycles fewer than at 8 bits although the model runs more steps (5,433), so how its
contexts overlap matters as much as their number. The full pan differs by 2,378 cycles between the widths.

## Proposed fix

Give each list its own release bound. A list's window is read only by the group that moves it, for its steps and for
the targets that it builds for the other group, always around that list's own vectors, so the 5-column rule holds
for each list alone. Under a pan list 1 points right, and its bound passes the first group of the next CTU, so every
list 1 group that the CTU alone holds can leave early. For the fix to pay, the host must also send a list's groups
while the other list waits for credit. The credit record already has a total for each list, though the board sends
the same total in both, and the interface fixes the sending order only within a list. The bench's host, however,
sends the groups of both lists in one queue.

The trial was made on a copy of 76cefde, not on this branch. `core_rx` kept a second reach pipeline and divider for
list 1, freed and counted each list's groups on its own, and `core_records` sent the two totals in the two fields
that the credit record already has. The core bench's host let a group of one list pass a group of the other that was
waiting for credit, and its freed-group check used each list's own vector. On the 8-bit bench all 25 committed core
bench runs passed with no fault counted by that check, and so did the three streams:

| Tree (8 bits) | Near the CU | Half pan | Full pan |
|---|---|---|---|
| 76cefde | 1,967,917 (98.4%) | 2,083,950 (104.2%) | 2,142,769 (107.1%) |
| No early release | 2,120,411 (106.0%) | not run | 2,142,769 (107.1%) |
| Bound and freeing per list, host sends each list as its credit allows | 1,957,734 (97.9%) | 2,007,876 (100.4%) | 2,033,982 (101.7%) |
| The same, and group 0 no longer pauses for whole-buffer builds | 2,344,560 (117.2%) | 2,421,305 (121.1%) | 2,440,373 (122.0%) |

Per list, the full pan then frees 634 groups of list 1 early and none of list 0, and the half pan 474 and 147.
With the fix the full pan's CTU after next ends 7,240 cycles after a CTU is freed, as the reference stream's did
(7,522 in the trial), and the longest wait is 259.2 µs. The remaining 1.7% over the budget is the content's extra
passes, since its jobs take 23,598 cycles against 22,052. The gain is 108,787 cycles (5.1%) for the full pan and
76,074 (3.7%) for the half pan, so the fix alone still misses by 34,000 and 8,000 cycles. Letting group 0 skip
its pause for whole-buffer builds, tried because the pans load group 0 more, cost about 20% on every stream, as
its comment in `refine_group` predicts.

The fix touches the architecture of the credits and needs its own review. It would change core_rx (a second
bound and divider, two free counts and totals, the ring-full and held-count checks), core_records, the interface
text on totals and sending order, the top-level testbench's host, and the link model. A deeper ring would also
help, but the window store already uses 504 of its 512 words per bank at 224 rows.

## Not run or not checked

The trials ran at 8-bit samples only and were not timed. The per-list change was not run at the top level, in the
link model or in the Murphi models, and its second divider was never placed. The half pan was not run without the
early release. The streams ran at 208 window rows only, and the rates are shown at core level only. No stream whose
lists both point far left was generated. Such a stream arises from a pan in a low-delay or five-index picture, whose
references both precede it, and the per-list bound would free nothing there. No low-delay stream of 128 by 128 CUs
exists, and its budget is 4.0 M cycles. The new cases were not added to any make target or CI job, like the other
long cases.
