# Whole design: compact window stores, router settings and long router1 runs

These runs followed run record "Place and route at 73% to 78% of the logic cells: placed, not routed", on the 8-bit netlist of d9a48ba (61,183 logic cells, 60,049 flip-flops), on that of f7caf8d (61,452 logic cells, 60,027 flip-flops), which carries the first group control fixes of run record "Refinement group routed out of context", and, in run final-heap1 with the committed placer and seed, on that of f79fbd0 (61,565 logic cells, 60,040 flip-flops), synthesized by CI (run record "CI from a clean clone with the group control fixes and the clock-loss fix"). All used nextpnr-ecp5 0.11.1 with the committed LPF, every clock constrained and the block RAM and multiplier floorplan, side by side on one shared machine. None routed.

```
NETLIST=... OUT=build/pnr/NAME [PLACER=static] [STORE_ROWS=... EDGE_ROWS=... RECEIVE_ROWS=... MULTIPLIER_ORDER=...] \
  THREADS=2 flow/pnr.sh SEED
```

## Where the cells sit

The logic cells are 73% of the device, but the placements spread them over nearly every slice. In i6-static1 of the earlier record, 39,485 of the 41,820 slices (94.4%) hold at least one cell, and 16,840 are full. The heap placement i6-heap2 has 39,674 (94.9%) and the compact placement bot2-s1 below 39,353 (94.1%), so the placers leave no free slices whatever the plan.

## Compact window stores

The floorplan puts each store's eight row banks two to a block RAM row, over all four rows (Y 22 to 82), so every output of the row rotation gathers from rows 60 tiles apart. `flow/floorplan.py` now takes `STORE_ROWS` (two rows for the word banks, row banks 0 to 3 in the first), `EDGE_ROWS` (the edge banks), `RECEIVE_ROWS` and `MULTIPLIER_ORDER` (the order in which the groups' multiplier rows are filled), and splits a memory over rows only where no row has room for all of it. The default plan is unchanged.

| Run | Netlist | Plan | Placed wire length | Estimates: core, receive, transmit, control (MHz) | Router1 arcs left at 30, 60 and 90 minutes |
|---|---|---|---|---|---|
| i6-static1 replay (r1-long) | d9a48ba | default | 822,920 | 75.9, 119.6, 78.3, 91.8 | 199,780, 178,132, 164,143 (160,601 at 100 min, stopped) |
| top-s1, top-s3 | d9a48ba | stores in Y 22 and 46, first script | 985,770, 982,841 | 48.4, 98.0, 65.7, 73.0 (s1) | stopped after placement |
| bot-s1 | d9a48ba | stores in Y 70 and 82, first script | 937,711 | 49.6, 94.8, 73.8, 57.2 | stopped after placement |
| bot2-s1 | d9a48ba | stores in Y 70 and 82, edge banks and receive queue in Y 46 | 852,863 | 66.9, 116.3, 76.3, 74.0 | 173,011, 152,168, 137,512 (103,803 at 254 min, running when this landed) |
| bot3-s1 | d9a48ba | as bot2, multipliers from Y 58 | 867,060 | 70.5, 106.2, 79.3, 76.1 | 188,052 (176,939 at 49 min, stopped) |
| top2-s1 | d9a48ba | stores in Y 22 and 46, edge banks in Y 70, multipliers from Y 10 | 918,522 | 53.7, 113.0, 73.1, 76.8 | 255,893 at 28 min, stopped |
| f7-static1 | f7caf8d | default | 839,275 | 79.6, 123.4, 79.5, 96.5 | 212,020, 187,560, 174,426 (167,430 at 112 min, stopped) |
| f7-bot-s1 | f7caf8d | as bot2 | 860,387 | 69.9, 109.8, 75.4, 74.8 | 193,682, 162,570, 147,245 |
| f7-bot-s2 | f7caf8d | as bot2, seed 2 | 860,557 | 73.5, 113.0, 74.4, 70.4 | 183,319, 157,532, 142,153 |
| f7-heap1 | f7caf8d | default, heap placer | 802,834 | 54.6, 118.9, 87.7, 89.1 | 191,695, 161,951 (151,268 at 77 min, stopped) |
| final-heap1 | f79fbd0 | default, heap placer, seed 1 (`make pnr`) | 816,963 | 66.9, 105.4, 70.5, 97.1 | 180,468 (running when this landed) |

The first script sent the edge banks with their word banks, because it looked for the edge bank in the memory's name, which ends one level above it. The rows overflowed and 4 to 7 banks of each store were spilled into a third row, so top-s1, top-s3 and bot-s1 do not show the plan. bot2 and later runs place every word bank in its two rows and every edge bank in its own.

With the stores in Y 70 and 82, the bilinear stages are drawn to the multiplier rows in the upper half and the core control to the middle (picture below), so the placed wire length grows by 2% to 4% over the default plan. Router1 nevertheless clears arcs faster on it: bot2-s1 stays about 25,000 arcs ahead of the replayed default placement at every half hour, and on f7caf8d both seeds of the compact plan lead the default static placement by 18,000 to 32,000 arcs at 30, 60 and 90 minutes, though the heap placer's default run is about as far on at 60 minutes, and on the final tree the committed heap placement (final-heap1) had 180,468 left at 30 minutes, the second-best figure at that mark. When this landed bot2-s1 had 103,803 arcs left after 254 minutes, clearing about 4 arcs a second, so it would need many more hours if it finishes at all. bot3, with the bilinear stages' multipliers moved next to the stores, routed no faster than the default plan. The gain of the compact plan is a few runs' worth and not understood, so the default plan was kept.

## Router settings

Router2 with its alternate weights (`--router2-alt-weights`), replayed on the placements of i6-static1 and i6-heap2 of the earlier record, went from 76,702 overused wires after the first iteration to 61,919 after the fourteenth (37 minutes), and from 74,372 to 65,101 after the eleventh, falling by under 600 an iteration at the end. The default weights had turned at about 80,000. Both were stopped. The heap placer with nextpnr's parallel refinement (`--parallel-refine`, d9a48ba, seed 1) placed at 871,116 with a core estimate of 70.96 MHz and had 229,266 arcs left after 18 minutes of router1, behind the default, and was stopped.

nextpnr promotes only the four clocks to global nets. The three largest reset nets (911 to 1,739 loads) are routed in the fabric, but they carry under 2% of the arcs, so they were left there.

## Cause

The demand does not follow the logic cell share. At 73% of the cells, with 94% of the slices holding a cell, the two groups' window stores, bilinear stages and cost sections drive most of the 317,000 arcs through dense local buses, and neither placer nor either router finds room for them. Group 1 alone routes in 4 to 27 minutes at up to 156.5 MHz (run record "Refinement group routed out of context"), so the group is routable on its own, and the difficulty lies in fitting two of them beside core control. Three approaches have now missed routing the whole design: cutting the cells from 90.6% to 73.2%, placer, seed, density and timing-weight settings with both routers, and the compact store plans with the router settings above. The routing of the whole full-rate design stays open, with bot2-s1's figures as the best.

## Placement pictures

![final-heap1 placement](pictures/pnr-full-8-final-heap1.png)

`tools/placement_picture.py build/pnr/final-heap1/placement.json`, the final tree with the default plan and the heap placer: the window stores (purple) along the left and right edges beside their block RAM rows, the bilinear stages (pink) next to them in the upper half, the cost sections (yellow) in the middle and core control (orange) in the lower third.

![bot2-s1 placement](pictures/pnr-full-8-compact.png)

`tools/placement_picture.py build/pnr/bot2-s1/placement.json`, colours as in the earlier records: the window stores (purple) fill the two lower block RAM rows, core control (orange) sits between them and the middle, and the bilinear stages (pink) lie at the top beside their multipliers.

## Not checked

No run routed, so there are no routed clock rates, worst paths, hold estimate, routed crossing bounds, bitstream or flash image for the whole design.
