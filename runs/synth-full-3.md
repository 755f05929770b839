# Whole-design synthesis, single refinement group

The whole design was synthesized after the core moved to one refinement group at half sample rate, one window store for both lists and the halved exact evaluator. The run used `flow/synth.sh` with `SYNTH_OPTIONS=-nowidelut` and window rows 208. It read the working tree that became the commit "Serve both lists from one half-rate refinement group", before three edits made in that commit: two rewrites for Icarus in the window store and the group that change no logic, and the target builder's weight decode moved ahead of its input register.

## Figures

`tools/synth_summary.py` on the flattened result:

```
LUT4 (logic)                    40131  48.0%
CCU2C (2 LUTs each)              8310
LUTs incl. carry and RAM        59897  71.6%
TRELLIS_FF                      51183  61.2%
EBR (DP16KD + PDPW16KD)           192  92.3%
MULT18X18D                         62  39.7%
requirement LUT target          50700  NOT MET
```

| Resource | Second attempt (two groups, full rate) | This run | Device |
|---|---|---|---|
| LUTs, carry cells counted twice | 126,308 | 59,897 | 83,640 |
| Flip-flops | 108,846 | 51,183 | 83,640 |
| EBR | 192 | 192 | 208 |
| Multipliers | 118 | 62 | 156 |

The summary script failed on this run, because `device-fit` was still listed as a miss and now passes. The entry was removed from `tests/known_misses.txt`.

## Breakdown

A second synthesis of the same tree kept the hierarchy (`read_slang --best-effort-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and was summed per unit. It comes to 61,716 LUTs and 56,904 flip-flops, 3% and 11% above the flattened run, which merges equal registers across module boundaries.

| Unit | LUTs | FFs | EBR | Multipliers |
|---|---|---|---|---|
| Cost sections, 5 | 9,285 | 8,190 | | |
| Window store, both lists | 7,393 | 9,309 | 128 | |
| Bilinear stage | 6,266 | 4,936 | | |
| Target builder | 2,603 | 1,581 | | |
| Target buffers | 1,656 | 2,908 | 32 | |
| Group sequencer | 2,550 | 3,713 | | |
| Exact evaluator | 12,513 | 11,358 | | 56 |
| Core control | 14,647 | 10,091 | 5 | 6 |
| CTU buffers | 1,037 | 834 | 24 | |
| Link receive | 1,898 | 1,872 | 3 | |
| Board control, link transmit, registers | 1,868 | 2,112 | | |
| Total | 61,716 | 56,904 | 192 | 62 |

## Hierarchy kept

After the weight decode of the cost sections and the builder was registered, `flow/synth.sh` was changed to read the design with its hierarchy, so that `synth_ecp5` flattens every module except the `keep_hierarchy` ones (commit 7036789):

```
LUT4 (logic)                    40788  48.8%
CCU2C (2 LUTs each)              8309
LUTs incl. carry and RAM        60552  72.4%
TRELLIS_FF                      55779  66.7%
EBR (DP16KD + PDPW16KD)           192  92.3%
MULT18X18D                         62  39.7%
requirement LUT target          50700  NOT MET
```

It takes 655 LUTs and 4,596 flip-flops more, because equal registers of the kept modules (window banks, cost sections, the builder, the exact evaluator's register copies) are no longer merged. That merging was what made the weight decode one net across the die. ABC reported `Abc_FrameUpdateGia(): Transformation has failed` 98 times, each for a kept module with no logic (0 AND gates, a register copy or a block RAM bank), which it leaves as it was. The summary script now accepts that message only after a module of 0 AND gates.

## Multipliers in the cost lanes

With c·B formed in a registered MULT18X18D per cost lane (commit ecbf613), the same flow gives:

```
LUT4 (logic)                    37133  44.4%
CCU2C (2 LUTs each)              7695
LUTs incl. carry and RAM        55669  66.6%
TRELLIS_FF                      53852  64.4%
EBR (DP16KD + PDPW16KD)           192  92.3%
MULT18X18D                        142  91.0%
requirement LUT target          50700  NOT MET
```

That is 4,883 LUTs and 1,927 flip-flops less than the hierarchy-kept run above, and 80 multipliers more.

## What it means

The design fits the device with 28% of the LUTs and 39% of the flip-flops to spare, so it can be placed (runs/pnr-full-2.md). It is still 18% above the requirements' 50,700 LUTs. Core control (14,647) is now the largest single unit, and the exact evaluator (12,513) the second, against the requirements' 2,600 and 9,000. The EBR count is unchanged at 192, 48 above the requirements' 144, because the window store keeps 32 banks per list for its single-cycle read.

CI synthesizes with the default options, without `-nowidelut`, and its figures differ slightly. Only window rows 208 were synthesized.
