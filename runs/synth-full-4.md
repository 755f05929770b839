# Whole-design synthesis, both lists in each memory

The congestion maps of the whole-design runs (runs/pnr-full-2.md) put the window store's block RAM data and address nets, the target buffers' block RAM nets and a few select registers of the window store and the exact evaluator at the top of the list. Three changes followed, all in commit 6e1ac71:

- Each window bank holds both lists in one 2,048 by 30 memory, with the list in the top address bit. The store had 32 banks per list and a 1,920-bit list select past the memories. The block RAM count is unchanged (four block RAMs of 2,048 by 9 per bank instead of two of 1,024 by 18 per bank and list), but the fabric reaches half as many block RAM data pins.
- One target buffer of sixteen 1,024 by 36 memories holds both lists, so one write path and one read path serve them, and the list select at its output is gone.
- The window store's rotation, edge and row selects, and the exact evaluator's landing write slot and row selects, have a register per row bank, landing row or select column (`register_copy`), instead of one register driving hundreds of multiplexers.

Core control's timing work then made its units smaller (commits e0ec6db and 01455a5, runs/ooc-core-control.md), and the exact evaluator's landing queues were halved (commit de63d6d): the group passes each 4-row half of an exact block on as it arrives, and each list's queue holds 8 blocks as 16 half-block entries instead of 16 blocks of 8 rows.

Every run used `flow/synth.sh` with `SYNTH_OPTIONS=-nowidelut` and window rows 208, as before, except where the default options are named.

## Figures

`tools/synth_summary.py` on netlist h (commit de63d6d):

```
LUT4 (logic)                    32838  39.3%
CCU2C (2 LUTs each)              7654
LUTs incl. carry and RAM        50376  60.2%
TRELLIS_FF                      48523  58.0%
EBR (DP16KD + PDPW16KD)           192  92.3%
MULT18X18D                        142  91.0%
requirement LUT target          50700  met
```

With the default options, as CI runs it, the same tree gives 50,398 LUTs, also within the target, by 302 LUTs. The listed miss `lut-target` was removed, because the summary fails when a listed miss passes.

| Netlist | Change | LUTs | Flip-flops |
|---|---|---|---|
| c | Before (runs/synth-full-3.md) | 55,669 | 53,852 |
| d | Window banks hold both lists | 54,763 | 51,440 |
| e | d with the window store's select copies | 55,262 | 51,509 |
| f | e with one target buffer for both lists and the exact evaluator's select copies | 54,223 | 50,642 |
| g | f with core control's timing changes | 52,030 | 49,053 |
| h | g with the halved landing queues | 50,376 | 48,523 |

The select copies cost about 500 LUTs in the window store, because each row bank now decodes its own selects.

A synthesis with `-abc9` gave the same figures as without it, to the cell, so the option was not kept.

## Breakdown

Netlist h synthesized with the hierarchy kept (`SYNTH_OPTIONS="-nowidelut -noflatten"`), summed per unit. Distributed RAM cells count as two LUTs, as `stat` reports them. The hierarchy-kept total is 3% above the flattened one, because equal registers across module boundaries are not merged.

| Unit | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|
| Core control | 12,277 | 8,459 | 5 | 6 |
| Exact evaluator | 11,008 | 11,407 | | 56 |
| Window store | 6,926 | 6,844 | 128 | |
| Bilinear stage | 6,266 | 4,936 | | |
| Cost sections, 5 | 4,755 | 6,230 | | 80 |
| Target builder | 2,612 | 1,581 | | |
| Group sequencer | 2,260 | 3,253 | | |
| Link receive | 1,898 | 1,872 | 3 | |
| Board control, link transmit, registers | 1,867 | 2,112 | | |
| CTU buffers | 1,040 | 848 | 24 | |
| Target buffers | 828 | 1,455 | 32 | |
| Total | 51,737 | 48,997 | 192 | 142 |

Netlist f's breakdown, for comparison, had core control at 14,248 LUTs and the exact evaluator at 12,586.

## Checks

Each commit ran the core bench (20 of 20), the top-level regression (only the listed latency misses, 4 passed and 20 failed) and the Icarus run of the real top level. The window and target changes also ran the group smoke benches (3 of 3), exact smoke (200 of 200) and the unit benches (only the listed narrow-picture miss). The window store's unit bench wrote three column groups into both lists in one cycle, which the store no longer takes (an assertion now flags it), so it writes them one list per cycle. The landing change ran the exact unit bench (1,947 of 1,947), exact smoke, group smoke, and one core case each with the behavioural units and the behavioural group, after those benches were changed to return blocks as two halves.

## What it means

The design now meets the requirements' 50,700 LUTs, by 324 LUTs with `-nowidelut` and 302 with the default options, a margin of under 1%. Core control and the exact evaluator are still the two largest units, at 12,277 and 11,008 LUTs against the requirements' 2,600 and 9,000. The block RAM count is unchanged at 192, 48 above the requirements' 144.
