# Place and route at 73% to 78% of the logic cells: placed, not routed

The netlists of the cell cuts (run record "Logic cells cut from 90.6% to 73.2% of the device") were given to nextpnr-ecp5 0.11.1 with the committed LPF, every clock constrained and the block RAM and multiplier floorplan, side by side on one machine:

```
NETLIST=... OUT=build/pnr/NAME [PLACER=static] THREADS=3 flow/pnr.sh SEED
```

| Netlist | Logic cells | Flip-flops | Block RAM |
|---|---|---|---|
| 10731fb, first merge | 65,282 (78.0%) | 61,122 (73%) | 190 |
| d5af1cf | 64,436 (77.0%) | 61,011 (73%) | 190 |
| 3157f55 | 63,170 (75.5%) | 60,310 (72%) | 190 |
| d9a48ba | 61,183 (73.2%) | 60,049 (72%) | 205 |

## Placement

| Run | Netlist | Placer, seed | Annealer time | Placed wire length | Estimated Fmax: core, receive word, transmit word, control (MHz) |
|---|---|---|---|---|---|
| i1-heap1 | 10731fb | heap, 1 | 890 s | 840,247 | 56.6, 115.0, 69.2, 71.3 |
| i1-static1 | 10731fb | static, 1 | 739 s | 880,242 | 65.4, 113.0, 80.1, 79.8 |
| i2-heap1 | d5af1cf | heap, 1 | 803 s | 836,836 | 47.7, 110.6, 89.3, 79.8 |
| i2-static1 | d5af1cf | static, 1 | 589 s | 866,784 | 61.3, 128.9, 80.7, 77.8 |
| i5-static1 | 3157f55 | static, 1 | 631 s | 847,679 | 69.0, 130.1, 83.6, 83.9 |
| i6-static1 | d9a48ba | static, 1 | 510 s | 822,920 | 75.9, 119.6, 78.3, 91.8 |
| i6-static2 | d9a48ba | static, 2 | 546 s | 820,502 | 69.8, 137.0, 74.8, 94.7 |
| i6-static3 | d9a48ba | static, 3 | 524 s | 828,196 | 76.7, 130.4, 78.9, 106.4 |
| i6-heap2 | d9a48ba | heap, 2 | 580 s | 810,044 | 55.2, 106.3, 79.7, 90.5 |
| i6-static1-notd | d9a48ba | static, 1, `--no-tmdriv` | 247 s | 860,377 | 33.0, 103.9, 68.9, 76.4 |
| i6-static2-notd | d9a48ba | static, 2, `--no-tmdriv` | 254 s | 857,473 | 32.4, 104.9, 69.5, 69.8 |
| i6-heap1-notd | d9a48ba | heap, 1, `--no-tmdriv` | 262 s | 855,663 | 32.8, 85.5, 65.3, 61.2 |

The placements of 90.6% took 30 to 46 minutes and reached 971,785 to 1,014,826 (run record "Place and route at 90% of the logic cells: placed, not routed"); at 77% they take about 25 minutes and 840,000 to 880,000. The static placer gives the better core clock estimates, 69 to 77 MHz on the two smallest netlists, still well short of 120 MHz. Placement without timing weights (`--no-tmdriv`) takes half the annealer time for about 4% more wire.

`HEAP_BETA=0.85` (`--placer-heap-beta 0.85`) was tried on d5af1cf to spread the cells further. The heap placer printed the same wire lengths as with the committed 0.97 at every iteration, so the option changed nothing on this netlist (at 0.75 it had stopped a netlist of 93% from finishing, as `flow/pnr.sh` notes), and the run was stopped.

## Routing

| Run | Router | Arcs | Arcs left, by time |
|---|---|---|---|
| i1-static1 | router1 | 334,203 | 243,390 at 774 s, 199,353 at 1,956 s, 169,957 at 3,405 s (stopped) |
| i1-heap1 | router1 | 334,509 | 264,168 at 1,497 s (stopped) |
| i2-static1 | router1 | 332,210 | 210,363 at 1,232 s, 173,810 at 3,319 s (stopped) |
| i2-heap1 | router1 | 332,341 | 260,261 at 1,203 s (stopped) |
| i5-static1 | router1 | 327,588 | 192,837 at 1,800 s, 142,575 at 4,730 s, 142,582 at 4,757 s (stopped) |
| i6-static1 | router1 | 317,039 | 202,225 at 1,800 s, 176,945 at 3,483 s (stopped) |
| i6-static2 | router1 | 317,025 | 208,183 at 1,800 s, 185,974 at 2,840 s (stopped) |
| i6-static3 | router1 | 317,026 | 204,789 at 1,800 s, 183,140 at 2,842 s (stopped) |
| i6-heap2 | router1 | 317,104 | 188,275 at 1,800 s, 175,646 at 2,376 s (stopped) |
| i6-static1-notd | router1 | 316,846 | 198,026 at 1,800 s, 180,695 at 3,241 s (stopped) |
| i6-static2-notd | router1 | 316,780 | 202,196 at 1,800 s, 199,926 at 2,006 s (stopped) |
| i6-heap1-notd | router1 | 316,959 | 214,920 at 1,302 s (stopped) |

Router2 on the heap placement of d5af1cf (`ROUTER=router2`, replayed with `flow/place_from.py`, four threads) went from 127,139 overused wires after its first iteration to 94,049, 81,722 and 80,167, and turned up to 83,055 after the fifth, the same divergence as at 90% from a lower level (150,621, 120,295, 112,146, then up). It was stopped.

Router1 clears arcs about ten times faster than at 90% in its first hour (about 40 arcs a second against 4), but its rate falls as it goes, to about 10 to 20 arcs a second after an hour, and its ripped-up arcs grow to about a quarter of the arcs routed. After 30 minutes every run had 188,000 to 208,000 arcs left, whatever the netlist (73% to 78%), placer, seed or timing weight, so no setting stands out. The best run (i5-static1) had stopped gaining at about 142,600 arcs left after 79 minutes. The runs were stopped at 02:36 UTC to land this work.

## Cause

The congestion is spread over the die (run record "Logic cells cut from 90.6% to 73.2% of the device"), and the cuts took the logic cells from 90.6% to 73.2% while the flip-flops went only from 78% to 72%. The routed half-rate core of run record "Whole-design place and route, floorplanned" had 70.8% of the logic cells and 58% of the flip-flops and took router1 about 35 minutes. The two full-rate groups carry more wide local buses (counted by driver in the netlist of d5af1cf, the window stores, bilinear stages, cost sections and target builders alone drive about 177,000 of its 315,000 arcs outside the clocks) than that core, so the same share of cells asks for more routing. The placer's density option, which could have spread the cells, changed nothing (above).

Next steps: fewer flip-flops in the groups (pipeline stages and register copies that were added for 160 MHz out of context, which the placed design cannot reach), a router1 run of several hours on the best placement, and further logic cuts toward 70%.

## Placement picture

![i6-static1 placement](pictures/pnr-full-7-static1.png)

`tools/placement_picture.py build/pnr/i6-static1/placement.json`, colours as in run record "Place and route at 90% of the logic cells: placed, not routed": the window stores (purple) keep to the left and right edges beside their block RAM rows, the bilinear stages (pink) lie next to them, the cost sections (yellow) of both groups fill the middle, and core control (orange) the lower third.

## One group out of context

Group 1 (`refine_group`, `LIST=1`) at 8 bits on f340575 was synthesized and placed alone at 160 MHz as in run record "Full-rate refinement group, out of context" (`DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static PNR_OPTIONS="--router router2" flow/ooc/ooc.sh refine_group 1 NAME`). It packs to 27,717 logic cells, against 32,253 in that record's run c8-s1, and its placement estimate is 71.8 MHz (73.8 MHz before). Its routing did not finish before this landing.

## Crossing check

`tools/cdc_check.py` passes on the flattened netlist of d9a48ba (every crossing synchronized or listed).

## Not checked

No routed design, so no routed Fmax, no worst paths, no hold estimate, no routed crossing bounds, no bitstream and no flash image.
