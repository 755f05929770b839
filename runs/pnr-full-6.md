# Place and route at 90% of the logic cells: placed, not routed

The 8-bit netlist of commit ad4c7ea (runs/fit-registers-and-ram.md) was given to nextpnr-ecp5 0.11.1 with the committed LPF, every clock constrained, and the block RAM and multiplier floorplan. It is the first netlist of the two full-rate groups that any placer has placed.

```
Info:           TRELLIS_FF:   65905/  83640    78%
Info:         TRELLIS_COMB:   75799/  83640    90%
Info:               DP16KD:     206/    208    99%
Info:           MULT18X18D:     150/    156    96%
floorplan: 206 block RAMs of 176 memories given sites, 64 and 64 window banks, middle at X 62
floorplan: 150 multipliers given sites, 72 and 72 in the groups' halves
```

## Runs

All from 18:48 UTC on the same machine, side by side, `NETLIST` pointing at a copy of the netlist:

```
OUT=build/pnr/heap1 THREADS=3 flow/pnr.sh 1
OUT=build/pnr/heap2 THREADS=3 PNR_OPTIONS="--placer-heap-cell-placement-timeout 20000" flow/pnr.sh 2
OUT=build/pnr/static1 PLACER=static THREADS=3 flow/pnr.sh 1
```

| Run | Placement | Placed wire length | Estimated Fmax after placement (core, receive word, transmit word, control) | Routing |
|---|---|---|---|---|
| heap1 | heap placer 1,064 s, then annealer refinement 1,306 s | 971,785 | 60.0, 63.3, 70.2, 63.6 MHz | router1: 232,848 arcs left after 4,376 s and 206,982 after 10,532 s (977,000 iterations), falling by about 4 arcs a second |
| static1 | static placer (strict legalisation of 71,008 cells), then annealer refinement 1,305 s | 1,007,396 | 62.0, 76.2, 95.5, 61.2 MHz | router1: 245,277 arcs left after 4,962 s and 227,815 after 11,103 s (575,000 iterations) |
| heap2 | heap placer, seed 2 | - | - | stopped at iteration 21 of the heap placer: no legal site for `control.commit_staging_TRELLIS_FF_Q_127` (a flip-flop) within 10,000 attempts |

The clock targets are 120 MHz (core), 150 MHz (receive and transmit word) and 50 MHz (control). The estimates are nextpnr's placement-time figures; there is no routed path.

`--placer-heap-cell-placement-timeout` did not change the limit of 10,000 attempts per cell that the heap placer printed, at 20,000 or at 1,000,000.

Router2 was tried on both placements (`ROUTER=router2 PLACE_FROM=... PNR_OPTIONS="--pre-place flow/place_from.py"`, four threads each). Overused wires after its iterations:

| Placement | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| heap1 | 150,621 | 120,295 | 112,146 | 115,847 | 123,502 | 133,034 |
| static1 | - | 124,395 | 117,444 | 123,034 | 132,819 | - |

Both turned upwards after the third iteration and were stopped at 19:56 UTC. Replaying a placement with `PLACER=static` makes the static placer spin on the already placed cells (its step length goes to NaN); the heap placer takes the replayed placement as it is.

## Placement picture

![heap1 placement](pictures/pnr-full-6-heap1.png)

`tools/placement_picture.py build/pnr/heap1/placement.json`: purple window stores, pink bilinear stages, yellow cost sections, brown rest of the groups, orange core control, red receiver, blue transmitter, green board control. The window stores' logic lies at the left and right edges beside their block RAM rows, but the cost sections of both groups are mixed in the middle of the die, between the two stores, and core control fills the lower third.

## Group regions

`FLOORPLAN_REGIONS=1` makes `flow/floorplan.py` constrain every logic cell of `core.refine0` to the left half of the die and of `core.refine1` to the right half (split at X 62, 49,527 and 52,349 cells). Two runs started at 20:16 UTC:

```
OUT=build/pnr/regions1 THREADS=4 FLOORPLAN_REGIONS=1 flow/pnr.sh 1
OUT=build/pnr/regions2 THREADS=3 FLOORPLAN_REGIONS=1 PLACER=static flow/pnr.sh 1
```

| Run | Placement | Placed wire length | Estimated Fmax (core, receive word, transmit word, control) | Routing |
|---|---|---|---|---|
| regions2 | static placer, then annealer refinement 1,190 s | 1,014,826 | 60.8, 98.5, 103.5, 64.0 MHz | router1: 235,325 arcs left after 5,604 s |
| regions1 | heap placer 1,438 s, then annealer refinement 1,323 s | 984,867 | 58.2, 71.5, 91.7, 74.6 MHz | router1: 234,018 arcs left after 4,566 s |

![regions2 placement](pictures/pnr-full-6-regions2.png)

The regions keep each group in its half (regions2's picture), but the wire length did not fall and the core clock estimate did not rise. Router2 with the alternate weights on regions2's placement (`--router2-alt-weights`) went from 107,828 overused wires after its first iteration to 118,288 after its second, the same divergence as without regions, and was stopped.

## Cause

The design now legalises: the flip-flops, not the logic cells, were what the placers could not fit (runs/fit-registers-and-ram.md). It does not route, and its estimated clock rates are about half the targets. At 90% of the logic cells, with the window stores' select networks and the cost sections' lane adders spread over most of the die, router2's overuse does not converge and router1 clears arcs too slowly to finish: at about 4 arcs a second, the 207,000 left on heap1 after nearly three hours would take another fourteen. The router1 runs were still going when this was written, at 22:25 UTC, and end with the session. The routed half-rate design of runs/pnr-full-3.md had 70.8% of the logic cells.

## Not checked

No routed design, so no routed Fmax, no worst paths, no hold estimate, no routed crossing bounds (`tools/cdc_report.py`), no bitstream and no flash image. `tools/cdc_check.py` passes on the flattened netlist of ad4c7ea (every crossing synchronized or listed).
