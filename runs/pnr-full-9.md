# Whole design: reset nets on global networks

Router1 on the whole design spends most of its late iterations re-routing ripped-up arcs: in the committed heap placement of f79fbd0 (run final-heap1 of run record "Whole design: compact window stores, router settings and long router1 runs"), the arcs left fell by only 129 for every 1,000 arcs routed after 35 minutes, because the rest had been ripped up again. A net is ripped up from the wire where another net needs it, so a die-wide net loses every load behind that wire at once. In that placement the three largest reset nets reach 4,391 loads from single fabric drivers, with a summed driver-to-load distance of 299,000 tiles, 8% of the placed design's 3.6 million, and the constant nets of the packer another 2,747 loads and 186,000 tiles.

| Net | Loads | Flip-flop LSR loads | Summed distance (tiles) |
|---|---|---|---|
| core_rst | 1,755 | 1,457 | 148,041 |
| core_board_rst | 1,725 | 1,715 | 107,759 |
| rx_control_board_rst | 911 | 892 | 43,201 |
| $PACKER_GND_NET | 2,263 | | 138,372 |
| $PACKER_VCC_NET | 484 | | 47,748 |

The LSR multiplexers of a logic tile take globals 4 to 8, 14 and 15 directly (Trellis database, tile PLC2), so the three resets were each given a DCCA, with only their LSR loads moved onto it. nextpnr keeps the four clocks on globals 0 to 3 and routed the resets on globals 4, 5 and 6. The constants were left as they are.

```
flow/global_resets.sh build/netlist-f79.placed.json build/glb/glb.json
NETLIST=build/glb/glb.json OUT=build/pnr/glb-glb THREADS=2 flow/pnr.sh 1
NETLIST=build/glb/flat.trim.json OUT=build/pnr/glb-flat THREADS=2 flow/pnr.sh 1
```

`flow/global_resets.sh` flattens the netlist first, because the reset pins of the kept modules sit behind their ports. The flattened netlist without the buffers (glb-flat) ran beside it as the control, since flattening alone changes the heap placer's course.

## Result

| Run | Netlist | Arcs | Placed wire length | Core estimate (MHz) | Arcs left at 20, 30, 40, 50 and 60 minutes |
|---|---|---|---|---|---|
| glb-flat | f79fbd0, flattened | 318,809 | 816,198 | 78.47 | 205,213, 184,985, 168,704, 158,928, 149,515 |
| glb-glb | f79fbd0, flattened, three resets on globals | 316,184 | 818,231 | 70.03 | 192,294, 177,014, 161,580, 151,211, 142,076 |
| final-heap1 | f79fbd0 | 316,999 | 816,963 | 66.9 | 198,870, 180,468, then stopped |

```
Info:     routing clock net rx_control_board_rst$global using global 4
Info:     routing clock net core_rst$global using global 5
Info:     routing clock net core_board_rst$global using global 6
```

With the resets on globals router1 stays 4% to 6% ahead of the control at every mark, about 7,000 arcs, and it clears arcs at the same falling rate as every earlier run (about 15 arcs a second between 50 and 60 minutes, against about 140 in the first ten). Both runs were stopped after 68 minutes of routing. The change is a small gain and not a route, so `flow/pnr.sh` does not use it, and the routing of the whole design stays open (fourth approach, after the cell cuts, the placer and router settings and the compact store plans).

The congestion maps of the earlier router2 run at 90% of the cells (run record "Logic cells cut from 90.6% to 73.2% of the device") show where demand exceeds the device: after ten iterations the span-2 and span-6 wires are used at 109% to 120% of their number, against about 40% for the tile-local ones. The demand comes from the regular data buses, not from a few large nets. In final-heap1 the two window stores drive 69,000 arcs with a mean distance of 10 to 11 tiles (21% of the summed distance), their row outputs alone 2,816 arcs at 26 tiles, and the bilinear stages 52,000 arcs at 7 tiles.

![glb-glb placement](pictures/pnr-full-9-global-resets.png)

`tools/placement_picture.py build/pnr/glb-glb/placement.json`, colours as in the earlier records.

## Final tree

The committed configuration (`make pnr`: heap placer, seed 1, default plan, no reset globals) ran once more on the netlist of 09985f7 that CI synthesized, to give the timing changes' placement estimates (run final9-heap1, `NETLIST=... OUT=build/pnr/final9-heap1 THREADS=2 flow/pnr.sh 1`). It placed at 838,421 with estimates of 76.80 MHz for the core clock, 87.32 and 70.83 MHz for the receive and transmit word clocks and 74.09 MHz for the control clock, against 66.9, 105.4, 70.5 and 97.1 MHz for f79fbd0. Router1 had 175,951 of 321,392 arcs left after 30 minutes and 145,381 after 61 minutes, when it was stopped to land this work.

![final9-heap1 placement](pictures/pnr-full-9-final-heap1.png)

## Not checked

The reset paths through the DCCAs were timed by nextpnr only in the placement estimate. The constant nets were not moved. No run routed, so there are still no routed clocks, worst paths, hold estimate, routed crossing bounds or bitstream.
