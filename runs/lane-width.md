# Cost section lanes as wide as the target

Each of the nine cost sections kept its lane difference c B - T one bit wider than the target T, and the tree and the accumulator behind it followed. The lane difference is now `SAMPLE_BITS + 7` bits, the width of T, which saves 133 to 134 logic cells per section and 1,202 for the nine. The behaviour is the same in every cycle.

## Why the narrower lane holds

The two weights of a context sum to 8, and a bilinear prediction B lies between 0 and 4 (2^SAMPLE_BITS - 1). The lane difference is c B - T = cf Bf + cm Bm - 32 O, which therefore stays within 10 times the largest B of zero: 10,200 at 8 bits and 40,920 at 10 bits. That is the bound of T itself (specification, Fixed-list target), so the difference fits in 15 and 17 signed bits. A section still needs the extra bit when its target was built for a different weight pair than its own, and that never happens under core control. A simulation check in each lane reports a difference that does not fit.

The change was left out of the earlier datapath rework (run record "Refinement group datapath, fewer logic cells"), because the directed group bench then failed. The group benches loaded random targets over the whole range of T and searched them with any weight. The two group benches and the cost section unit bench now draw every target as 32 O - cf Bf, with O a sample and Bf any value up to four times the largest sample, and a search reads only targets whose held weight cf is 8 minus its own weight. Each bench page gets a held weight of its own at load, and a build records its weight for the tiles it writes. A search on tiles of one held weight takes the matching weight. A search on mixed tiles waits until no command in flight uses its pages, and the bench writes those tiles again for the search's own weight. Every other check of the benches is unchanged. The unit bench now also runs at 8-bit samples, and the adder proof covers the new chain widths (16 and 18 bits).

## Results

Each section was synthesized alone at 8-bit samples with `synth_ecp5`. Logic cells are LUT4 plus two per CCU2C plus six per DPR16X4. For the packed estimate the netlist was rewritten by `flow/carry_trim.py`, and two cells were added for each chain end that was still connected, where nextpnr places a feed-in or feed-out cell.

| Section | Version | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | Packed estimate |
|---|---|---|---|---|---|---|---|---|---|
| Across (`PICK_DOWN=0`) | before | 1,478 | 282 | 598 | 0 | 1,147 | 0 | 0 | 1,484 |
| Across (`PICK_DOWN=0`) | after | 1,344 | 266 | 539 | 0 | 1,082 | 0 | 0 | 1,356 |
| Down (`PICK_DOWN=1`) | before | 1,478 | 282 | 598 | 0 | 1,147 | 0 | 0 | 1,484 |
| Down (`PICK_DOWN=1`) | after | 1,345 | 267 | 539 | 0 | 1,082 | 0 | 0 | 1,357 |

The design has five across and four down sections, so it loses 1,202 logic cells (about 1,148 after packing) and 585 flip-flops. The packed saving is smaller because the accumulator chain is now 28 bits wide, with no spare top half, and keeps a feed-in, and more first halves of the chains move their sums to LUT4s of their own.

## Checks

The core testbench traces were byte-identical to the baseline at 10-bit and 8-bit samples (21 runs each). `tools/lint.sh` and `tb/group_smoke/adder_equiv.sh` (14 proofs) passed.

```
tb/unit/run.sh cost_section
128x128 CU at the largest lane cost, 40920
128x128 CU at the largest lane cost, 10200
6206 passed, 0 failed

tb/group_smoke/run.sh refine_group_directed_tb
refine_group_directed_tb: 300 results and 2530 target tiles checked, 203 searches read built targets, 20 rewrote their targets
group smoke: 4 runs passed, 0 failed

tb/group_smoke/run.sh --seed 2 refine_group_directed_tb
refine_group_directed_tb: 300 results and 3123 target tiles checked, 200 searches read built targets, 19 rewrote their targets
group smoke: 4 runs passed, 0 failed

tb/group_smoke/run.sh refine_group_tb
refine_group_tb: 496 pass-1 centres and 808 rate measurements checked, 22 and 18 searches rewrote their targets
9016 passed, 0 failed
group smoke: 2 runs passed, 0 failed
```

Clearing the top magnitude bit of every registered lane difference, which the range check does not see, made all four directed runs fail with 226 failed checks each. A unit bench CU of weight 10 with one target built for the pair (10, 10) stopped at the range check:

```
cost_section: lane 5 difference 81840 does not fit 17 bits
cost_section: lane 5 difference 20400 does not fit 15 bits
```

The directed bench as it was before, with its random targets, stops at the same check in its first searches:

```
refine_group_directed_tb.dut.g_section[0].g_across.cost.g_lane[21]: cost_section: lane 21 difference 69206 does not fit 17 bits
refine_group_directed_tb.dut.g_section[1].g_across.cost.g_lane[0]: cost_section: lane 0 difference 17311 does not fit 15 bits
```

The planted fault M4 of the unit bench is still caught, with 3,093 failed checks at each width.

## Failed and not checked

The window store bench, which now also compiles the group bench package, fails 26 checks per run at both widths and both window heights (18,426 passed at 208 rows and 18,484 at 224), all of them writes in the cycle after a width change. That is the known failure of the store, with the same counts as before.

No whole group, whole-design synthesis or nextpnr run was made.
