# Whole-design synthesis of the two full-rate groups

The core now has one full-rate refinement group per list, each with its own one-list window store and 8-row read, output weighting in the bilinear stage and no exact evaluation. These runs show what that costs against the device, at both sample widths. They ran `flow/synth.sh` on commit 08b67f3 (the RTL of every later commit of this landing), window rows 208, default options as CI runs them, and packed the netlists with nextpnr's pack-only step:

```
SAMPLE_BITS=8 flow/synth.sh
SAMPLE_BITS=10 OUT=build/synth10 flow/synth.sh
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json NETLIST --lpf constraints/bcw_top.lpf --pack-only
```

## Figures

| Figure | 8-bit samples | 10-bit samples | Device |
|---|---|---|---|
| LUT4 (logic) | 41,692 | 47,288 | |
| CCU2C | 14,622 | 16,342 | |
| LUTs with carries and RAM | 72,854 (87.1%) | 81,954 (98.0%) | 83,640 |
| Flip-flops | 71,397 (85.4%) | 78,703 (94.1%) | 83,640 |
| Logic cells after packing | 85,260 (101.9%) | 94,486 (113.0%) | 83,640 |
| Block RAMs | 194 | 194 | 208 |
| Multipliers | 150 | 150 | 156 |

```
LUTs incl. carry and RAM        72854  87.1%
TRELLIS_FF                      71397  85.4%
EBR (DP16KD + PDPW16KD)           194  93.3%
MULT18X18D                        150  96.2%
requirement LUT target          50700  NOT MET
Info:           TRELLIS_FF:   71397/  83640    85%
Info:         TRELLIS_COMB:   85260/  83640   101%
```

The requirements' 50,700 LUTs is missed at both widths, and neither netlist fits the device: the packer needs 1.17 logic cells per LUT at 8 bits and 1.15 at 10 bits, and both counts are above the 83,640 the device has. The plan's line for a design that places and routes with its clocks met is 80% of the logic cells, 66,912.

## Breakdown

Summed per kept module from `stat` (distributed RAM cells as four LUTs, so the totals are a little above the summary's). The window stores, bilinear stages, cost sections and builders are kept whole; everything else is flattened into the top level.

| Unit | 8-bit LUTs | 8-bit FFs | 10-bit LUTs | 10-bit FFs |
|---|---|---|---|---|
| Window stores, 2 | 15,578 | 12,962 | 18,865 | 15,142 |
| Bilinear stages, 2 | 15,120 | 6,496 | 17,864 | 7,656 |
| Cost sections, 9 | 14,065 | 20,715 | 15,453 | 23,123 |
| Target builders, 2 | 5,696 | 3,220 | 6,688 | 3,764 |
| Target buffers, 2 | 2 | 288 | 2 | 288 |
| Rest: group sequencers, core control, link, board | 24,311 | 27,553 | 25,064 | 28,567 |

The groups' parts match the out-of-context figures of `runs/ooc-full-rate-group.md` within 1%. The rest is about 7,000 LUTs above the 17,082 that the group's projection assumed, because it now holds the two group sequencers (about 2,000 each), the registered core control, the result replay and the page hand-over.

## What it means

At 8 bits the design would have to lose about 18,300 logic cells (21%) to reach the 80% line and 1,620 just to be placed. The largest parts are the two window stores, whose select network cannot go much below about 5,300 LUTs each at 8 bits (`runs/ooc-window-store.md`), the two bilinear stages, the nine cost sections and core control, which at about 12,000 LUTs is twice the plan's figure. The plan's review row C4 required a redesign of the group in this case, reviewed before the rest is built on it. That redesign was not made in this landing.

## Synthesis options

Two option sets were tried on the 8-bit netlist of commit 12be9ea (the RTL above with the Icarus rewrites, runs/icarus-elaboration.md) to see whether synthesis options alone could bring it onto the device. Neither does:

| Options | LUTs | Logic cells after packing |
|---|---|---|
| default, as in CI (runs/ci-4.md) | 72,845 | 85,253 |
| `-nowidelut` | 72,608 | 85,016 |
| `-noabc9` | 72,845 | 85,253 |

`-noabc9` gives the default's netlist to the cell, and `-nowidelut` saves 237 cells, 0.3% of the device, against the 1,613 that placement needs.

## Not checked

Only 208 window rows were synthesized. The hierarchy-kept breakdown was not run with `-noflatten`, so the rest of the design is one figure.
