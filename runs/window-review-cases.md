# Window store review cases: reads that meet a write, and a change of picture width

Review rows W1 and W2 had no test. Both conditions are now checked in simulation, and the core bench runs a directed
case for each at 10-bit and 8-bit samples. The checks sit inside `ifndef SYNTHESIS`, so the synthesized design is that
of 249c1e6, and the 21 existing core bench runs give cycle traces byte-identical to 249c1e6's at both widths.

| Review row | Before | After |
|---|---|---|
| W1, a read meets the next row's first group | No check, no case | Store check; `right_edge_next_row` meets the write 5 times at 10 bits and 6 at 8 bits; the unit bench 158 to 203 times per build |
| W2, a change of picture width | No check, no case | Core check; `narrow_picture` then `right_edge_next_row` holds the first wide job 3,132 cycles |

```
tb/core/run.sh
SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh
TRACE_DIR=DIR tb/core/run.sh            # traces compared with cmp against 249c1e6's
tb/unit/run.sh
tb/icarus/run.sh
tools/lint.sh
python3 tools/mutants.py run tests/mutants.tsv --only M5
PARALLEL=3 make top-test
```

## Checks

The window store works out, from its select stage, which words give the block a sample. Column k leaves node k + one
of the first rotation step, which takes either the edge sample or one ring position, and so one word. The edge sample
comes from word bank 0 at a left edge and from the spare bits of word banks 0 and 1 at a right edge at 10 bits, and
from the edge bank at 8 bits. A cycle later, when each bank holds the read address in its own register, the check
compares every word address of the eight row banks with the write address and enable of the same row bank. A match
means that the block RAM reads and writes the word at the same edge, which returns an undefined word (the simulation
model returns the old one). A match on a word that gives the block a sample is reported as an error. Every other match
is counted, as a read at the right picture edge, at the left edge or elsewhere. Note that reads away from the edges can
meet a write too, on words of the next slot that lie past the block, and the existing runs show a few of them.

For W2 the core records the width of each job at its start and clears it at the index decision. A started job whose
width differs from `pic_width` is reported, and so is a change of `pic_width` while either group owes a result
(commands accepted less results returned). `core_launcher` counts the cycles in which the offered job waits only for
the change.

The core bench reads the counts by their scope names and prints them after every run. It now takes several case files
as one stream of pictures, with a picture start before each. A run that must show a meeting or a width wait fails when
none occurs, and a run fails on any error of the RTL checks, also under a raised `+verilator+error+limit`.

## Cases

`right_edge_next_row` is a 1920 by 136 random-access picture with 80 jobs. CTUs 0 to 13 carry one 32 by 32 CU each.
CTU 14 is covered by 64 CUs of 16 by 16 whose two vectors point 2 to 40 samples past column 1919, and row 1 has one 16
by 8 CU at each end. Row 0 starts at ring slot 0, so column 1919 is ring column 191 in slot 7 and row 1's first group
is written into slot 8, as in the failing case of row W1. Two earlier layouts gave no meeting. With a busy CTU 13 and
with the right-edge CUs behind four 64 by 32 CUs, the host wrote slot 8 before CTU 14's first right-edge read, because
CTUs 13 and 14 hold only 14 of the 18 slots and the next row's first four groups need no freed CTU.

`narrow_picture` is a 192 by 128 low-delay picture with 14 jobs. Its second CTU is 64 columns wide and holds 12 CUs of
32 by 32 and 32 by 16, each with one vector past column 191. Its jobs are numbered 65522 to 65535 and
`right_edge_next_row`'s from 0, so the two run as one stream and each also runs alone from a board reset. The first
numbering, which continued from 14, made the board flag jobs 0 to 13 as lost at the top level.

| Run | Results, 10 bits | Results, 8 bits | Reads that met a write, lists 0 and 1, 10 / 8 bits | Of these at the right edge | Cycles a job waited for the width |
|---|---|---|---|---|---|
| `right_edge_next_row` | 80 of 80 | 80 of 80 | 2, 4 / 2, 4 | 2, 3 / 2, 4 | 0 |
| `narrow_picture` | 14 of 14 | 14 of 14 | 0, 0 / 0, 0 | 0, 0 / 0, 0 | 0 |
| `narrow_picture` then `right_edge_next_row` | 94 of 94 | 94 of 94 | 3, 5 / 3, 7 | 3, 5 / 3, 7 | 3,132 at both widths |

The unit bench gained a section that reads blocks across an edge of a 1920-column picture in every cycle while the
slot next to the edge is written a row per cycle, each read covering the row that reaches the block RAM at its own
read edge. On the right the written slot is the one after column 1919, and on the left the one before column 0.

| Build | Right edge: reads that met the write | Left edge | Blocks |
|---|---|---|---|
| 10 bits, 208 rows | 177 | 159 | 416 of 416 |
| 10 bits, 224 rows | 191 | 172 | 448 of 448 |
| 8 bits, 208 rows | 188 | 158 | 416 of 416 |
| 8 bits, 224 rows | 203 | 171 | 448 of 448 |

Among the existing runs, `picture_edges_rowchange` with `--corrupt-group 4` met a write 2 times at 10 bits (1 at the
right edge) and 1 time at 8 bits (at the right edge), with `--rx-stall 60 --rec-stall 60 --seed 7` 3 times at either
width, `window_edges` once at the left edge at 10 bits, and `window_edges_224` 3 times at 10 bits and 4 at 8 bits, all
at the left edge. No check fired in any run, and the other runs met no write.

## Planted faults

Each fault was put into the RTL, run, and taken out again. The first two stopped the bench at the first error.

| Fault | Width | Run | What fired |
|---|---|---|---|
| A right-edge block keeps its own sample in column 10 (`derive_clamped` of the 8-bit layout leaves out k = 10) | 8 | `right_edge_next_row` | `window_store: read takes a sample of word 4, row bank 2, address 120 in its write cycle` (slot 8, bank row 7) |
| Word banks 0 to 3 read the next slot even when the last column lies in the first (`derive_right_first` ignored) | 10 | `right_edge_next_row` | `window_store: read takes a sample of word 0, row bank 2, address 120 in its write cycle`, the edge sample's own word |
| The first fault in the 10-bit layout | 10 | `right_edge_next_row` | No check. 30 of 80 results differ from the model, because the column is read from slot 7, which no write meets |
| `all_jobs_free` already true with one job in flight | 10 and 8 | the stream | `bcw_core: picture width 1920 while job id 13 of width 192 is in flight` |

Under `+verilator+error+limit+1000` the last fault reported the job check in 174 cycles and `group 0 owes 4 results`
once, at the change. Every one of the 94 results still matched the model at both widths, so without the check the
fault would have passed this case, and the bench now fails such a run on the error count. On the unit bench the first
two faults make the earlier sections return wrong blocks, and the new section stopped at the check, at address 24
(slot 8, bank row 1), in all four builds.

## Other checks

The unit benches pass (68,142 checks), lint passes at 8 and 10 bits, and the Icarus four-state run passes. Icarus
first refused the check, which indexed the word addresses by two loop variables, so they are now kept in one flat
array. Planted fault M5, whose line the new code must not take over, still lands on the 10-bit word loop and is caught.
The two new cases pass at the top level, `right_edge_next_row` in 31 s and `narrow_picture` in 4 s, and add about 17 s
per width to the core bench.

## Top-level regression

The top-level regression runs every case in `tests/cases` and gives each test a seed from its place in the list, so
the two new cases moved every later test to a new seed. At 10 bits 32 of 35 runs pass. Besides the listed latency
misses of `window_edges` and `window_edges_224`, `clock_stop_jobs` fails at its new seed 22:

```
[tb] status record: cause 1, last good job 213, host last job 175 at 726.04 us
[tb] retrain cuts a packet of type 4 short
[tb] status record: cause 4, last good job 265, host last job 308 at 807.10 us
[tb] counters: jobs 214, results 257, flagged 43, CRC errors 0, framing 0, clock 1, relocks 1, port busy 44188, core cycles 467832
[tb] ERROR: 52 jobs never returned
```

The board names job 265 as the last good one but counted 214 jobs, and jobs 214 to 265 are neither searched nor
flagged. A tree exported from 249c1e6 fails the same way at seed 22, so the fault predates this work, and on this tree
seeds 1 to 8, 20 (the scenario's seed before the cases were added), 21 and 23 to 27 pass. It is listed as the known
miss `clock-stop-jobs-lost` (README known issue 18), so CI still runs it and reports it. Its cause was not looked for
here.

## Not covered

- The change from 1920 to 192 columns, the direction of row W2's failing case, is not run. The stream goes from 192
  to 1920, because a wide picture whose last CTU is still busy when the narrow picture's first jobs arrive would need
  another 1.5 MB picture file.
- The right-edge meetings in the core bench are few (5 and 6 per run) and depend on the cycle timing of the link and
  the groups. A timing change may bring them to zero, which fails the run.
- The core bench meets a write at the left edge only in `window_edges` and `window_edges_224`, which do not require
  it. The unit bench covers the left edge.
- The new core cases ran with 208 window rows only. The 8-bit top-level regression, the group smoke benches and the
  netlist runs were not run, and the netlist keeps none of the checks.
- A group written within 5 cycles of a change of `wr_width` is still unchecked (known issue 15).
