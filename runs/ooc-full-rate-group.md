# Full-rate refinement group, out of context

The revised core has one refinement group per list. Group 1 (`refine_group` with `LIST=1`) is the larger, with five cost sections, and it was synthesized and placed out of context at 160 MHz at both sample widths. The figures below are the first measurement of the plan's per-unit LUT figures, and the whole design is projected from them.

You can repeat a run with:

```
DEFINES="-G LIST=1 -G SAMPLE_BITS=10" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router2" flow/ooc/ooc.sh refine_group SEED NAME
python3 flow/ooc/parts.py build/group/NAME/refine_group.json refine_group
```

`flow/ooc/parts.py` counts the LUTs of each part of the netlist, each LUT4 once and each carry cell and distributed RAM cell twice, as `tools/synth_summary.py` does. The window store, the bilinear stage, the sections, the builder and the target buffer keep their hierarchy, so the rest of the top module is the sequencer with its tags, queues and frames.

## Design

A step walks its CU one 8 by 4 tile per cycle, or 4 by 8 for a CU 4 wide, which is filtered as the transposed tile from the current 8-row read and the previous one. A quarter step gives each tile a second slot without a read. Builds read the window only in slots that the steps leave free, and a tall command waiting behind a quarter step takes its priming read in that step's last free slot. Results leave in command order through two queues of 32.

| Stage (cycles after a slot is issued) | Work |
|---|---|
| 1 | window request registered |
| 17 | block arrives, frame and row history captured |
| 18 to 19 | pair sums and horizontal filters, then vertical filters, two carry chains per stage |
| 20 to 21 | grid A registered and weighted in MULT18X18D blocks, grid B weighted by shifts and one add |
| 22 | sections take their part of the weighted grids and the target tile |
| 31 | CU totals complete |
| 32 | result queued |

Three kinds of select sit inside the carry chains' own LUT4 (`select_adder`, `invert_adder`): the second term of every two-tap filter, the inversion of one lane of each pair in a section's first adder level, and the section's pick between the two grid offsets that its candidate may use. Each such adder is proved equal to its behavioural form on yosys's CCU2C model by `tb/group_smoke/adder_equiv.sh`.

## LUTs per part

Run c (commit db54c83), synthesized with `-nowidelut` and the hierarchy kept. The plan's figures are from the architecture's unit table.

| Part | Plan, 10-bit | Run c, 10-bit | Plan, 8-bit | Run c, 8-bit | FFs, 10-bit | FFs, 8-bit |
|---|---|---|---|---|---|---|
| Window store | 7,000 | 9,439 | 5,600 | 7,784 | 7,555 | 6,465 |
| Bilinear stage | 7,200 | 8,932 | 6,000 | 7,560 | 3,828 | 3,248 |
| Cost sections, 5 | 9,000 | 8,535 | 7,500 | 7,725 | 12,831 | 11,495 |
| Target builder | 2,500 | 3,344 | 2,200 | 2,848 | 1,882 | 1,610 |
| Sequencer, tags and queues | 2,000 | 2,256 | 2,000 | 1,965 | 4,562 | 4,126 |
| Target buffer | 500 | 1 | 500 | 1 | 144 | 144 |
| Total | 28,200 | 32,507 | 23,800 | 27,883 | 30,802 | 27,088 |

A section measures 1,707 LUTs at 10 bits and 1,545 at 8, against the plan's 1,800 and 1,500. The target buffer's logic is its 16 block RAM banks and their read address registers. The bilinear stage has 106 horizontal filters and 88 weighted grid outputs (a 4 by 10 grid for left, right and centre, a 6 by 8 grid for up and down), against the plan's 93 and 76, because the integer step needs both the wider A grid and the taller B grid. The sequencer's largest item is the step and build frames, whose wide or transposed capture is a 2-input select per sample (about 1,200 LUTs at 10 bits).

## Device figures

| Run | Width | Placer, seed | Logic cells | FFs | EBR | Multipliers | Fmax by placement (MHz) | Routing |
|---|---|---|---|---|---|---|---|---|
| c10-s1 | 10 | static, 1 | 36,941 | 30,802 | 80 | 72 | 83.19 | stopped at router2 iteration 7, 17,960 overused wires |
| c10-s2 | 10 | static, 2 | 36,941 | 30,802 | 80 | 72 | 65.01 | not routed |
| c8-s1 | 8 | static, 1 | 32,253 | 27,088 | 80 | 72 | 73.75 | stopped at router2 iteration 7, 11,979 overused wires |
| c8-s2 | 8 | static, 2 | 32,253 | 27,088 | 80 | 72 | 73.41 | not routed |

Logic cells are nextpnr's TRELLIS_COMB count. The packer's ratio of logic cells to synthesized LUTs is 1.136 at 10 bits and 1.157 at 8 bits. The group uses 80 of the device's 208 block RAMs (64 in the window store, 16 in the target buffer) and 72 of its 156 multipliers (40 in grid A, 32 in the builder).

Neither width reaches 160 MHz by nextpnr's placement estimate. The slack histograms show a thin tail. At 10 bits, seed 2, the ten bins from -9.1 ns to -1.7 ns hold under 148 endpoints each, while most endpoints have 0.5 to 5.7 ns to spare. No routed critical path of the whole group exists, so the failing paths are not named here. Router2 took about 5 minutes per iteration on the shared machine and was stopped. The group with its window store replaced by a shift register of the same width (run s10, 10 bits, static placer, seed 1) gave 71.17 MHz by placement, so the failing paths are not only the window store's. Its router2 run reached iteration 6 with 10,562 overused wires and was stopped too.

Routed alone, the bilinear stage met 160 MHz (160.2 MHz, static placer, seed 1) with its worst path from the vertical pair sum through the rounding chain and 2.28 ns of routing into a MULT18X18D input register:

```
routing   0.000 ns  g_weight_a_row[3].g_weight_a[5].filter.adder.g_cell[5].chain$CCU2_COMB0
logic     0.328 ns  g_weight_a_row[3].g_weight_a[5].filter.adder.g_cell[5].chain$CCU2_COMB0
routing   2.276 ns  g_weight_a_row[3].g_weight_a[5].multiplier.u_multiplier
setup     0.042 ns  g_weight_a_row[3].g_weight_a[5].multiplier.u_multiplier
```

Run c registers the rounded grid before the multipliers for that reason. The window store alone reached 88.3 MHz in its own first routed run, and the select copies that followed it are in run c.

## Before and after

| Run | Commit | Change | LUTs, 10-bit | FFs, 10-bit | LUTs, 8-bit | Fmax by placement, 10-bit |
|---|---|---|---|---|---|---|
| a | 400942d | first full-rate group, grid A and builder weighted in multipliers | 39,570 | 34,172 | 33,864 | 92.55 (heap) |
| b | 0d11e29 | selects folded into carry chains, picks in the sections, merged filter stages | 32,506 | 28,647 | 27,902 | 95.45 (heap) |
| c | db54c83 | rounded grid registered before the multipliers, window store select copies | 32,507 | 30,802 | 27,883 | 83.19 (static) |

Before the multipliers took grid A and the builder, the early synthesis of the group without its window store measured 15,876 LUTs for the bilinear stage and 6,105 for the builder, and the multipliers brought them to 13,636 and 4,305. The carry-chain selects then took about 1,950 LUTs off the stage's filters, 2,750 off its picks and weighting, 960 off the builder and 290 off each section.

## Projection of the whole design

The groups are taken from a synthesis of the final RTL (commit bf60649, queues of 32 and early priming), both lists at both widths, with the same options as run c. The two groups measure 32,828 and 31,084 LUTs at 10 bits and 28,203 and 26,630 at 8 bits, about 300 above run c for group 1, all of it in the sequencer. The rest of the design is taken as measured in the run record Whole-design synthesis, both lists in each memory (section Breakdown), with the hierarchy kept: core control 12,277 LUTs, link receive 1,898, board control, link transmit and registers 1,867, and CTU buffers 1,040, 17,082 in all, with today's group and exact evaluator removed. Group logic cells use run c's packer ratio, and the rest uses the whole design's measured 1.1725 (59,190 logic cells for 50,482 LUTs of netlist i, in the run record Whole-design place and route, floorplanned).

| Width | Group 1 | Group 0 | Rest | Total LUTs | Logic cells | Share of 83,640 |
|---|---|---|---|---|---|---|
| 10-bit | 32,828 | 31,084 | 17,082 | 80,994 | 92,658 | 111% |
| 8-bit | 28,203 | 26,630 | 17,082 | 71,915 | 83,455 | 99.8% |

The line is 80% of the logic cells, 66,912. At 8 bits the design is 16,543 logic cells over it, and at 10 bits 25,746 over it and beyond the device. If core control shrinks to the plan's 6,000 LUTs, the 8-bit total is 76,096 logic cells (91%), still 9,184 over the line, and the 10-bit total 85,299, still beyond the device. Neither width fits.

The largest parts at 8 bits are the two window stores (15,569 LUTs), the two bilinear stages (15,120), the nine sections (13,905) and today's core control (12,277). The block RAMs come to 192 of 208, the multipliers to 150 of 156 and the flip-flops to about 65,200 of 83,640 at 8 bits (72,300 at 10 bits).

## Checks

The directed bench (`refine_group_directed_tb`) checks every cost, pass-1 centre and built tile of 300 random commands against the model's formulas, for both lists at both widths, with the builds looped back into the group's own target buffer. It passes all four runs on the final RTL.

The independent two-group bench (`refine_group_tb`) was first run at 10 bits on run c's RTL. Apart from the CUs 4 wide (below), it found two rate losses: streams of 8 by 8 steps took 1.18 cycles per tile, because 16 commands in flight were too few, and streams of 4 by 64 quarter steps took 17 cycles per command instead of 16, because of the priming read. Commit 47be53f holds 32 results and takes a waiting tall command's priming read in the quarter step's last free slot. It is not in run c, and its cost in LUTs was not measured.

On commit 47be53f the bench passes 8,202 checks and fails 734 at each width, every failure on a CU 4 wide: its search costs (alone, in streams and among the random commands) and its built tiles. The bench places lane k of a 4 by 8 tile at picture column k mod 4 and row k / 4. The group orders a 4-wide tile's targets in its transposed tile frame, lane 8i + j being picture column i and row j, which is how its sections read them. With that one function changed in a copy of the bench, the same runs pass all 8,936 checks at both widths, including every rate check (8 by 8 streams at 1.00 cycle per tile, 4 by 64 quarter-step streams with the sections busy in every cycle).

`tb/group_smoke/adder_equiv.sh` proves eight carry-chain adders (three widths of each select form, two of the negated select, three of the inversion) and was seen to fail on planted faults, a swapped select and a wrong generate half.

## Not checked

- No routed timing of the whole group exists at either width. The Fmax figures are nextpnr's placement estimates, which for the bilinear stage alone were 134.5 MHz before routing and 160.2 MHz after.
- Seed 2 was placed but not routed at either width.
- Group 0 and the final RTL were synthesized but not placed.
- The carry-chain adders are proved against yosys's CCU2C simulation model, not against the silicon, and the smoke benches simulate their behavioural form.
- The whole design does not build on this branch, because core control still instantiates the half-rate group.
