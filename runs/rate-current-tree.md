# Rate of the current tree at 8-bit and 10-bit samples

The long rate streams were last run at 10-bit samples on commits 08b67f3 and 77e4ec9 (run record "Rate of two full-rate groups without the exact evaluator", section Integrated tree). The area cuts that followed kept every short core bench trace byte-identical (run record "Logic cells cut from 90.6% to 73.2% of the device"), but the long streams were not run on them, and the image is now built at 8-bit samples. These runs repeat all twelve streams of that section on commit 96bc4c0, with the RTL groups, window rows 208 and the same bench options, at 8 bits and at 10 bits.

## Commands

The cases were written by a model built from this tree. The generator ran as two processes split with `--only`, which writes the same files as one run, because each case draws from its own seed and the planes of each mode from a seed of their own. The long-case code of `tools/gen_cases.py` and the whole model are unchanged since 77e4ec9, and the job counts match that record's cases.

```
make refmodel
python3 tools/gen_cases.py --long build/cases --only full_ra_1080p_16x16 full_ra_1080p_64x4 full_ra_1080p_4x64 \
    full_ra_1080p_32x8 full_ra_1080p_8x8 full_ra_1080p_16x8 full_ra_1080p_128x128 full_ra_1080p_mixed
python3 tools/gen_cases.py --long build/cases --only full_ld_1080p_16x16 full_ld_1080p_64x4 full_ld_1080p_mixed \
    full_ra_1080p_five_index
tb/core/run.sh tests/cases/page_contention.case
SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh tests/cases/page_contention.case
build/core/rtl-208-10/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate --sample-bits 10
build/core8/rtl-208-8/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate --sample-bits 8
```

Every command ran under `nice -n 10`, with four streams at a time on a shared machine. The same stream through the bench script gives the same figures, for example 2,082,804 cycles for 128 by 128 CUs at 8 bits:

```
SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh \
    "build/cases/full_ra_1080p_128x128.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate"
```

The `.exp` files that the generator writes are 10-bit results. Given `--sample-bits 8` and no `--exp`, the bench computes each job's expected result with the model library at 8 bits before the run, as `make core-test-8` does for the short cases, so no 8-bit expected files are needed. The bench does not know the width it was built at. The 8-bit binary run without `--sample-bits 8` compared its results with the 10-bit files and failed all 165 jobs of the 128 by 128 stream:

```
FAIL job 0: got status 0 index 0 mv 16 8 -16 -8 cost 1538896 set 0 seen 1; expected status 0 index 1 mv 15 8 -15 -8 cost 1446590 set 0
```

## Results

Load is the cycles per picture against 2.0 M cycles for random access at 1080p60 and 4.0 M for low delay at 1080p30, and the five-index picture is read against 2.0 M. Group busy, port busy and starved are shares of the cycles up to the last result, as the bench prints them, for group 0 and group 1. The wait is the longest time from a CTU's end packet to its last result.

At 8-bit samples, commit 96bc4c0:

| Case | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 1,663,093 | 83.2% | 75.3% / 84.7% | 77.6% / 82.4% | 22.5% / 13.7% | 170.9 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 1,659,704 | 83.0% | 75.4% / 85.0% | 77.8% / 82.6% | 22.4% / 13.4% | 167.6 | 8,100 passed, 0 failed |
| full_ra_1080p_4x64 | 1,767,182 | 88.4% | 69.5% / 78.3% | 80.3% / 85.3% | 23.5% / 14.7% | 189.7 | 8,400 passed, 0 failed |
| full_ra_1080p_32x8 | 1,658,165 | 82.9% | 76.1% / 85.2% | 78.4% / 82.9% | 21.7% / 13.2% | 166.2 | 8,100 passed, 0 failed |
| full_ra_1080p_8x8 | 1,679,523 | 84.0% | 26.6% / 28.9% | 27.2% / 28.3% | 61.4% / 58.6% | 72.8 | 32,400 passed, 0 failed |
| full_ra_1080p_16x8 | 1,625,925 | 81.3% | 25.6% / 28.3% | 26.3% / 27.6% | 71.6% / 68.9% | 40.7 | 16,200 passed, 0 failed |
| full_ra_1080p_128x128 | 2,082,804 | 104.1% | 59.9% / 68.4% | 62.1% / 66.3% | 32.9% / 19.5% | 246.2 | 165 passed, 0 failed |
| full_ra_1080p_mixed | 1,849,468 | 92.5% | 57.0% / 64.6% | 59.8% / 63.7% | 40.6% / 33.0% | 242.5 | 8,257 passed, 0 failed |
| full_ld_1080p_16x16 | 2,773,295 | 69.3% | 81.7% / 90.2% | 83.8% / 88.0% | 16.0% / 8.3% | 326.4 | 8,160 passed, 0 failed |
| full_ld_1080p_64x4 | 2,769,264 | 69.2% | 82.1% / 90.9% | 84.3% / 88.7% | 15.5% / 7.6% | 326.9 | 8,100 passed, 0 failed |
| full_ld_1080p_mixed | 2,794,116 | 69.9% | 66.6% / 74.7% | 69.2% / 73.3% | 31.6% / 23.6% | 378.8 | 7,940 passed, 0 failed |
| full_ra_1080p_five_index | 2,771,093 | 138.6% | 81.9% / 90.3% | 84.0% / 88.2% | 15.7% / 8.2% | 326.9 | 8,160 passed, 0 failed |

At 10-bit samples, commit 96bc4c0:

| Case | Cycles per picture | Load | Group busy | Port busy | Starved | Longest wait (µs) | Results |
|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 1,677,580 | 83.9% | 76.1% / 85.7% | 78.5% / 83.3% | 21.6% / 12.8% | 169.1 | 8,160 passed, 0 failed |
| full_ra_1080p_64x4 | 1,677,053 | 83.9% | 76.1% / 85.7% | 78.5% / 83.3% | 21.7% / 12.7% | 169.9 | 8,100 passed, 0 failed |
| full_ra_1080p_4x64 | 1,783,465 | 89.2% | 69.9% / 79.0% | 80.9% / 86.0% | 23.0% / 14.0% | 193.0 | 8,400 passed, 0 failed |
| full_ra_1080p_32x8 | 1,675,974 | 83.8% | 76.8% / 86.0% | 79.1% / 83.7% | 20.9% / 12.5% | 173.0 | 8,100 passed, 0 failed |
| full_ra_1080p_8x8 | 1,679,516 | 84.0% | 26.9% / 29.3% | 27.5% / 28.7% | 60.9% / 58.2% | 72.5 | 32,400 passed, 0 failed |
| full_ra_1080p_16x8 | 1,625,924 | 81.3% | 26.7% / 29.3% | 27.4% / 28.7% | 70.5% / 68.1% | 40.6 | 16,200 passed, 0 failed |
| full_ra_1080p_128x128 | 2,081,663 | 104.1% | 60.1% / 68.6% | 62.2% / 66.5% | 32.7% / 19.3% | 246.2 | 165 passed, 0 failed |
| full_ra_1080p_mixed | 1,847,835 | 92.4% | 57.2% / 65.3% | 60.1% / 64.2% | 40.4% / 32.2% | 231.6 | 8,257 passed, 0 failed |
| full_ld_1080p_16x16 | 2,784,131 | 69.6% | 81.3% / 90.6% | 83.6% / 88.3% | 16.3% / 7.9% | 328.4 | 8,160 passed, 0 failed |
| full_ld_1080p_64x4 | 2,784,681 | 69.6% | 81.6% / 91.1% | 84.0% / 88.7% | 16.0% / 7.4% | 329.8 | 8,100 passed, 0 failed |
| full_ld_1080p_mixed | 2,806,008 | 70.2% | 66.2% / 75.3% | 69.1% / 73.7% | 32.0% / 23.0% | 361.9 | 7,940 passed, 0 failed |
| full_ra_1080p_five_index | 2,784,401 | 139.2% | 81.3% / 90.6% | 83.6% / 88.3% | 16.3% / 7.9% | 326.7 | 8,160 passed, 0 failed |

Every stream ran to its last result at both widths, and all 122,142 results of each width matched the model. None crashed or hit the bench's cycle limit. The 8-bit run of the 16 by 16 random-access stream ended with:

```
core_bench: expected results from the model at 8-bit samples
core_bench: receive queue held at most 101 words at line rate
core_bench: longest gap between credit records 769 cycles
core_bench: longest wait from a CTU end to its last result 20506 cycles (170.9 us, CTU 89)
core_bench: up to the last result, window port busy 77.6% and 82.4% (either 91.6%), group busy 75.3% and 84.7% (either 92.2%)
core_bench: groups without a step in hand or waiting in 22.5% and 13.7% of the cycles
core_bench: 1663093 cycles per picture (13.859 ms at 120 MHz)
8160 passed, 0 failed
```

## Before and after

Before is the latest figure of each stream in the earlier record, at 10 bits on the commit named. Model steps counts the integer, half and quarter steps of every context that `bcw_model trace` prints for the stream, at 8 bits against 10 bits.

| Case | Before, commit | Before, cycles | Now, 10-bit | Now, 8-bit | 8-bit against before | Model steps, 8-bit against 10-bit | Wait before (µs) | Wait now, 10-bit | Wait now, 8-bit |
|---|---|---|---|---|---|---|---|---|---|
| full_ra_1080p_16x16 | 08b67f3 | 1,677,580 | 1,677,580 | 1,663,093 | −0.86% | −2.0% | 169.1 | 169.1 | 170.9 |
| full_ra_1080p_64x4 | 77e4ec9 | 1,677,053 | 1,677,053 | 1,659,704 | −1.03% | −1.9% | 169.9 | 169.9 | 167.6 |
| full_ra_1080p_4x64 | 08b67f3 | 1,783,465 | 1,783,465 | 1,767,182 | −0.91% | −1.7% | 193.0 | 193.0 | 189.7 |
| full_ra_1080p_32x8 | 77e4ec9 | 1,675,974 | 1,675,974 | 1,658,165 | −1.06% | −1.9% | 173.0 | 173.0 | 166.2 |
| full_ra_1080p_8x8 | 77e4ec9 | 1,679,516 | 1,679,516 | 1,679,523 | 0.00% | −1.3% | 72.5 | 72.5 | 72.8 |
| full_ra_1080p_16x8 | 77e4ec9 | 1,625,924 | 1,625,924 | 1,625,925 | 0.00% | −3.8% | 40.6 | 40.6 | 40.7 |
| full_ra_1080p_128x128 | 08b67f3 | 2,081,663 | 2,081,663 | 2,082,804 | +0.05% | −0.2% | 246.2 | 246.2 | 246.2 |
| full_ra_1080p_mixed | 77e4ec9 | 1,847,835 | 1,847,835 | 1,849,468 | +0.09% | −1.4% | 231.6 | 231.6 | 242.5 |
| full_ld_1080p_16x16 | 08b67f3 | 2,784,131 | 2,784,131 | 2,773,295 | −0.39% | −0.4% | 328.4 | 328.4 | 326.4 |
| full_ld_1080p_64x4 | 77e4ec9 | 2,784,681 | 2,784,681 | 2,769,264 | −0.55% | −0.4% | 329.8 | 329.8 | 326.9 |
| full_ld_1080p_mixed | 77e4ec9 | 2,806,008 | 2,806,008 | 2,794,116 | −0.42% | −0.8% | 361.9 | 361.9 | 378.8 |
| full_ra_1080p_five_index | 77e4ec9 | 2,784,401 | 2,784,401 | 2,771,093 | −0.48% | −0.3% | 326.7 | 326.7 | 326.9 |

At 10 bits every figure of every stream repeats the earlier record exactly. To check that the cuts kept every cycle of the long streams as well as the short ones, the core bench of 1d5f082, the reference tree of the cut record, was built from `git archive` and all 24 runs were repeated on both trees with `--trace`. The 24 traces of 96bc4c0 are byte-identical to those of 1d5f082, and the bench output of every traced run, on either tree, equals that of the first run on 96bc4c0. No traces of 08b67f3 or 77e4ec9 exist, so the agreement with those commits rests on the printed figures alone.

```
git archive 1d5f082 | tar -x -C BASE
BASE/build/core8/rtl-208-8/core_bench build/cases/CASE.case --rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate \
    --sample-bits 8 --trace base/CASE-8.trace
cmp base/CASE-8.trace current/CASE-8.trace
build/model/bcw_model trace build/cases/CASE.case --sample-bits 8 | grep -c ' pass [0-9]* list [01] step '
```

The base benches were built in BASE with the same two `tb/core/run.sh` commands as above, and the 10-bit runs took `--sample-bits 10` and the 10-bit binary.

The 8-bit figures differ from the 10-bit ones because the search differs, not the machine. Dropping two bits changes the costs, so some contexts stop after a different pass and the model runs 0.2% to 3.8% fewer steps. Where the groups set the pace (the low-delay streams and the five-index picture), the cycles fall by about as much as the steps. Where the link sets the pace (random access with uniform CUs of 256 samples), the fall is about half the step count's. It is none at all for 8 by 8 and 16 by 8 CUs, whose groups are busy in under 30% of the cycles. The mixed random-access stream and the 128 by 128 stream, which is set by the contexts in flight, took 0.09% and 0.05% more cycles. The longest wait of the mixed streams rose by 10.9 µs in random access and 16.9 µs in low delay, because a different CTU sets it (CTU 32 and CTU 52 at 8 bits, CTU 59 and CTU 47 at 10 bits). The longest is now 378.8 µs, within the 500 µs limit.

Both known misses stand at both widths. 128 by 128 CUs take 104.1% of the random-access budget, and the five-index picture takes 138.6% at 8 bits, a slip of 6.4 ms (139.2% and 6.5 ms at 10 bits).

## Wall time

Wall time of the first run of each stream, four at a time under `nice -n 10` while other jobs loaded the machine. The 8-bit runs also compute their expected results.

| Case | 8-bit (s) | 10-bit (s) |
|---|---|---|
| full_ra_1080p_16x16 | 49 | 38 |
| full_ra_1080p_64x4 | 45 | 38 |
| full_ra_1080p_4x64 | 48 | 39 |
| full_ra_1080p_32x8 | 47 | 35 |
| full_ra_1080p_8x8 | 36 | 31 |
| full_ra_1080p_16x8 | 35 | 30 |
| full_ra_1080p_128x128 | 53 | 42 |
| full_ra_1080p_mixed | 47 | 37 |
| full_ld_1080p_16x16 | 81 | 59 |
| full_ld_1080p_64x4 | 80 | 63 |
| full_ld_1080p_mixed | 70 | 60 |
| full_ra_1080p_five_index | 74 | 61 |

## Against the earlier records

The README's section Building and testing tells you to run the long cases with `tb/core/run.sh build/cases/NAME.case`. That runs the bench with its defaults (20% receive and record stalls, 16 jobs a packet, no line-rate model), which are not the conditions of the rate figures. The options must follow the case inside the same quoted argument, as in the command above.

Its Status section and the entry on core-level rates under Known issues still say that the long streams were not run on the cut tree or at 8-bit samples, and that the longest wait over the full-length streams is 362 µs. At the built width the longest is 378.8 µs (low delay, mixed CUs). The busy figures of the earlier record's Integrated tree section are shares of the cycles up to the last result, as that section says, and the same figures are given here.

## Not run or not checked

Every stream ran at both widths. The streams were not run at 224 window rows, because the generator writes the long cases at 208 rows only, nor with the behavioural groups. The rates are still shown at core level only, and the five-index picture's slip over the pictures that follow it is still derived.

## Tree of 130c746

The group control fixes of fca3f18 to d0fcf7e and the clock-loss fixes merged in 130c746 were checked on the same 24 runs. The core benches built from 130c746 (RTL unchanged up to 0ed0cee) ran every stream at both widths with `--trace`, and each trace was compared with `cmp` against the trace of the same run on 96bc4c0 above:

```
full_ra_1080p_128x128 8: exit 0, 165 passed, 0 failed, trace identical
full_ra_1080p_five_index 10: exit 0, 8160 passed, 0 failed, trace identical
```

All 24 runs pass with every result matching the model, and all 24 traces are byte-identical, so every figure of the tables above holds for 130c746.

## Tree of 09985f7

The timing changes merged in 09985f7 (group sequencer, core control, and the receive queue's read, which the core bench does not include) were checked the same way. The core benches built from 09985f7 ran the 24 streams, five side by side, and each trace was compared with the trace of the same run on 96bc4c0:

```
full_ra_1080p_8x8 8: exit 0, 32400 passed, 0 failed, trace identical
full_ra_1080p_128x128 10: exit 0, 165 passed, 0 failed, trace identical
```

All 24 runs pass and all 24 traces are byte-identical, so every figure of the tables above holds for 09985f7 at the core level. The receive queue's added cycle of latency is outside the core bench and is not in these figures.

## Tree of 54b26a7

The merged tree of 54b26a7 carries the early release of column groups and group 1's whole-buffer builds in its quarter steps' free slots (run record "Random access with 128 by 128 CUs within its rate"), the second pass over the group sequencer's timing, which keeps every cycle, and the receiver's word clock changes, which the core bench does not contain. Its 24 short core bench traces at each width are byte-identical to those of the rate change's branch, so the timing pass kept its cycles on top of it. The twelve long streams ran again at both widths with the benches of 54b26a7 (`tb/core/run.sh` builds, then each stream with `--rx-stall 0 --rec-stall 0 --jobs-per-packet 64 --line-rate`, four side by side). The figures in brackets are those of 96bc4c0 and 09985f7, whose traces were identical.

| Stream | Budget (M) | 8-bit cycles (before) | 8-bit longest wait (µs) | 10-bit cycles (before) | 10-bit longest wait (µs) | Results |
|---|---|---|---|---|---|---|
| full_ld_1080p_16x16 | 4.0 | 2,768,289 (2,773,295) | 335.3 | 2,779,125 (2,784,131) | 335.2 | 8,160 and 8,160 passed, all match |
| full_ld_1080p_64x4 | 4.0 | 2,765,927 (2,769,264) | 337.7 | 2,781,344 (2,784,681) | 341.0 | 8,100 and 8,100 passed, all match |
| full_ld_1080p_mixed | 4.0 | 2,782,059 (2,794,116) | 385.7 | 2,798,492 (2,806,008) | 396.6 | 7,940 and 7,940 passed, all match |
| full_ra_1080p_128x128 | 2.0 | 1,967,917 (2,082,804) | 260.0 | 1,967,075 (2,081,663) | 260.0 | 165 and 165 passed, all match |
| full_ra_1080p_16x16 | 2.0 | 1,631,047 (1,663,093) | 178.9 | 1,648,807 (1,677,580) | 181.6 | 8,160 and 8,160 passed, all match |
| full_ra_1080p_16x8 | 2.0 | 1,625,925 (1,625,925) | 40.7 | 1,625,924 (1,625,924) | 40.6 | 16,200 and 16,200 passed, all match |
| full_ra_1080p_32x8 | 2.0 | 1,626,612 (1,658,165) | 182.0 | 1,647,588 (1,675,974) | 183.8 | 8,100 and 8,100 passed, all match |
| full_ra_1080p_4x64 | 2.0 | 1,755,708 (1,767,182) | 205.2 | 1,776,916 (1,783,465) | 209.8 | 8,400 and 8,400 passed, all match |
| full_ra_1080p_64x4 | 2.0 | 1,628,320 (1,659,704) | 182.7 | 1,647,210 (1,677,053) | 186.1 | 8,100 and 8,100 passed, all match |
| full_ra_1080p_8x8 | 2.0 | 1,679,523 (1,679,523) | 72.8 | 1,679,516 (1,679,516) | 72.5 | 32,400 and 32,400 passed, all match |
| full_ra_1080p_five_index | 2.0 | 2,766,087 (2,771,093) | 339.1 | 2,779,395 (2,784,401) | 336.6 | 8,160 and 8,160 passed, all match |
| full_ra_1080p_mixed | 2.0 | 1,815,740 (1,849,468) | 306.7 | 1,824,251 (1,847,835) | 316.0 | 8,257 and 8,257 passed, all match |

Every result of the 24 runs matches the model. Every random-access stream but the five-index picture is within 2.0 M cycles, 128 by 128 CUs at 1,967,917 (98.4%), and every low-delay stream within 4.0 M. The five-index picture takes 138% of a random-access budget and slips, as the specification states. The longest wait is 396.6 µs (low delay, mixed CUs, 10 bits), against 385.7 µs at 8 bits, so every stream meets the 500 µs limit. Against 09985f7 the longest waits grew on most streams, on the 128 by 128 stream from 246.2 to 260.0 µs.

```
core_bench: 1967917 cycles per picture (16.399 ms at 120 MHz)
```

## Tree of 250ca6a

The tree of 250ca6a adds the row-end cap of the early release (review row C6), the transmitter's word clock change,
which the core bench does not contain, and the Icarus fix of the group's build result word. The long cases were
written again by a model built from this tree, and the twelve streams ran with the commands above, three side by side
under `nice -n 10`. Each of the 24 runs gives the cycles per picture and the longest wait of the table for 54b26a7,
to the cycle, and every result matches the model. For example:

```
core_bench: 1967917 cycles per picture (16.399 ms at 120 MHz)                     128 by 128, 8 bits
core_bench: longest wait from a CTU end to its last result 47596 cycles (396.6 us, CTU 51)   low delay, mixed, 10 bits
7940 passed, 0 failed
```

The row-end cap therefore changed no cycle count of these streams. Cycle traces were not compared, because those of
54b26a7 were not kept.

## Tree of 987af70

987af70 adds the group's third timing round (run record "Refinement group at 160 MHz out of context, third round"),
which keeps every cycle. The benches were built again from it and the twelve streams ran on the same cases at both
widths. In all 24 runs the cycles per picture, the longest wait and the pass count are those of 250ca6a, and every
result matches the model.

## Tree of 1e64216

The twelve long streams ran again at both widths on 1e64216, which adds the group's fourth and fifth timing rounds
(the step result queue without its block RAM), the transmitter's second timing round and the SPI error count. The
cases were those generated for the earlier trees, and the command that of the section above. All 24 runs match the
model in every result and take exactly the cycles per picture of 54b26a7, from 1,625,924 (16 by 8, 10 bits) to
2,798,492 (low delay, mixed, 10 bits), 1,967,917 for 128 by 128 at 8 bits. The longest-wait line of every run is the
same as on 987af70, 396.6 µs at most.
