# Whole design on the current tree, with and without wide LUTs

The committed configuration (`make pnr`: heap placer, seed 1, default plan) ran on the netlist of the current tree,
which adds the early release of column groups, the group sequencer's second timing pass and both link word clock
changes to 09985f7. Beside it ran a fifth approach to the routing. The design had been mapped with wide LUTs
(PFUMX and L6MUX) everywhere, while the refinement group is mapped with `-nowidelut` when it routes alone out of
context, in 12 to 83 minutes on five of six seeds (run record "Refinement group at 160 MHz out of context, third round"). Without wide LUTs ABC builds each six-input select from LUT4s, and the cost sections
had come out 15% smaller that way (run record "Cost section, out-of-context run"), so fewer cells might spread the
buses less.

```
OUT=build/synth-f767-heap1 flow/synth.sh
NETLIST=build/synth-f767-heap1/bcw_top.placed.json OUT=build/pnr/f767-heap1 THREADS=2 flow/pnr.sh 1
SYNTH_OPTIONS=-nowidelut OUT=build/synth-f767-nw-heap1 flow/synth.sh
NETLIST=build/synth-f767-nw-heap1/bcw_top.placed.json OUT=build/pnr/f767-nw-heap1 THREADS=2 flow/pnr.sh 1
```

Both netlists were synthesized from f767db7. Its RTL differs from that of 250ca6a, which CI passed, only in the form
of one constant that Icarus could not parse, and CI's netlist of 250ca6a has the same LUT, flip-flop and cell counts
as the first run's.

## Result

| Run | LUTs | Logic cells | Placement (min) | Placed wire length | Estimates: core, receive, transmit, control (MHz) | Arcs |
|---|---|---|---|---|---|---|
| f767-heap1 | 61,338 | 63,391 (75.8%) | 31 | 867,020 | 74.67, 103.52, 77.95, 76.21 | 326,703 |
| f767-nw-heap1, `-nowidelut` | 60,557 | 62,608 (74.9%) | 20 | 830,461 | 77.90, 77.24, 103.66, 79.57 | 321,842 |

Router1 arcs left:

| Run | 30 min | 60 min | 90 min | At the stop |
|---|---|---|---|---|
| f767-heap1 | 208,792 | 181,116 | 166,445 | 160,990 at 107 min |
| f767-nw-heap1 | 216,786 | 186,031 | 171,137 | 160,889 at 113 min |
| final9-heap1 (09985f7, run record "Whole design: reset nets on global networks") | 175,951 | 145,381 | | stopped at 61 min |

```
Info: Max frequency for clock    '$glbnet$core_clk': 74.67 MHz (FAIL at 120.00 MHz)          f767-heap1, placed
Info: Max frequency for clock    '$glbnet$core_clk': 77.90 MHz (FAIL at 120.00 MHz)          f767-nw-heap1, placed
Info:     777000 |   243812     532058 |  389   595 |    166445|       6.52    5403.93|     f767-heap1, router1 at 90 min
Info:     708000 |   218796     488325 |  482   518 |    171137|      16.25    5403.53|     f767-nw-heap1, router1 at 90 min
```

Without wide LUTs the design takes 781 LUTs and 783 logic cells fewer and places with 4.2% less wire, but router1
clears arcs no faster: it stays 3% to 4% behind the run with wide LUTs at 30, 60 and 90 minutes, and both clear 5
to 8 arcs a second after an hour. Both were stopped with about 161,000 arcs left. The fifth approach has missed like the other four, so `flow/synth.sh` keeps the default
mapping. The current tree also routes more slowly than 09985f7 did, with about 35,000 arcs more left at 60 minutes,
although it has only 1,135 logic cells (1.8%) more. The placement is not the same, since the heap placer takes a new
course with any change of the netlist, so the cause of that difference was not found.

![f767-heap1 placement](pictures/pnr-full-10-heap1.png)

![f767-nw-heap1 placement](pictures/pnr-full-10-nowidelut.png)

`tools/placement_picture.py build/pnr/RUN/placement.json`, colours as in the earlier records: purple window stores,
pink bilinear stages, yellow cost sections, brown the rest of the groups, orange core control, red receiver, blue
transmitter, green board control.

## Not checked

Neither run routed, so there are still no routed clocks, worst paths, hold estimate, routed crossing bounds,
bitstream or flash image. The netlist without wide LUTs was not simulated. Both runs shared the machine with the
group runs out of context and the rate streams, which slows nextpnr's wall clock but not its course.
