# Whole design: where the wire goes

Five approaches have not routed the whole full-rate design (run records "Place and route at 73% to 78% of the
logic cells: placed, not routed" to "Whole design on the current tree, with and without wide LUTs"). This record
measures the wire that the placed design asks for, against the last design that routed and against each group
placed alone in the part of the die that it gets in the whole design.

## Wire of the placed design

`tools/wire_estimate.py` now also gives each unit's bounding-box wire, whose total is nextpnr's placed wire
length, and splits the wire by the group that drives each net.

```
python3 tools/wire_estimate.py build/pnr/f767-heap1/placement.json
wire_estimate: 171978 nets, 0 unplaced ends, spanning trees 966722 tiles, bounding boxes 867020 tiles
driven by                      tiles  share     boxes
core.refine0                  316110  32.7%    277803
core.refine1                  326033  33.7%    289220
rest of the design            324579  33.6%    299997
```

| Placement | Logic cells | Placed wire (boxes) | Spanning trees | Routed |
|---|---|---|---|---|
| Half-rate core, netlist i, seed 2, columns plan (run record "Whole-design place and route, floorplanned") | 59,190 (70.8%) | 569,571 | 651,360 | yes, router1 in 2,206 s |
| Full-rate design, f767db7, heap placer, seed 1 (f767-heap1, run record "Whole design on the current tree, with and without wide LUTs") | 63,391 (75.8%) | 867,020 | 966,722 | no, 160,990 arcs left after 107 minutes |

The full-rate design asks for 1.48 times the wire of the last design that routed, at only 7% more logic cells.
The two groups drive two thirds of it, and each window store alone about an eighth (120,240 and 126,334 tiles of
spanning tree). Core control, the link and the board control drive the last third, 300,000 tiles of placed wire
for about 8,400 logic cells and 18,700 flip-flops, so their nets are twice as long on average as the groups'.

## Each group alone in its part of the die

`flow/ooc/half_die.py` keeps every cell of a unit out of context in one half of the die, split at the middle
block RAM column as `flow/floorplan.py` splits the whole design (X 62), and with `HALF_DIE_TOP` above a row as
well. Each run used the group's netlist of 987af70 at 8-bit samples and 208 window rows, the static placer and
router1, as the group's timing runs do:

```
HALF_DIE=right HALF_DIE_TOP=82 DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" \
  SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 1 --pre-place flow/ooc/half_die.py" flow/ooc/ooc.sh refine_group 1 NAME
```

| Group, seed | Region | Logic cells in the region | Placed wire | Router1 | Clock (MHz, 160 asked) |
|---|---|---|---|---|---|
| 1, 1 | whole die (n1-s1, run record "Refinement group at 160 MHz out of context, third round") | 33% | 277,034 | 1,161 s | 170.71 |
| 1, 1 | right half | 65% | 263,744 | 542 s | 175.32 |
| 1, 1 | right half, rows 0 to 82 | 75% | 261,224 | 878 s | 150.76 |
| 1, 1 | right half, rows 0 to 72 | 88% | - | - | not placed: the static placer held 30% of the LUTs overlapping after 4,300 iterations and was stopped |
| 0, 3 | whole die (m987-g0-s3, same record) | 32% | 265,147 | 771 s | 164.88 |
| 0, 3 | left half | 63% | 258,534 | 867 s | 117.00 |

The region share counts the group's 28,015 (group 1) or 26,382 (group 0) LUT cells against those of the region.
Each group routes in its half within 15 minutes, as fast as on the whole die, and group 1 does so at 75% of the
LUT cells of its region, the whole design's share. So neither the groups' own buses nor their density at the
whole design's level keeps the whole design from routing.

The clock figures are those of single seeds and move with the placement. Half the die cost group 0 seed 3 its
clock on one group control path, 7.25 ns of routing from `step_paused` through the build read to
`build_at_last`:

```
Info: clk-to-q  0.40  0.40 Source step_paused_TRELLIS_FF_Q.Q
Info:  routing  2.24  6.09 Net build_read_LUT4_D_1_Z[1] (16,68) -> (37,47)
Info:  routing  2.28  8.55 Net build_read_LUT4_D_1_Z_LUT4_D_Z (37,47) -> (22,71)
Info:    setup  0.00  8.55 Source build_at_last_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 7.25 ns routing
```

## Cause

In the whole design each half carries its group's 260,000 to 290,000 tiles of placed wire and about half of
the rest's 300,000, so about 410,000 to 440,000 against the 262,000 with which group 1 routes at the same cell
density. The rest of the design is what the device cannot carry on top of the groups. Its nets are long because
core control sits in the lower third between both groups, the link receiver at the left edge, the transmitter
at the right and the board control's counters cross the die: the engine alone drives 74,000 tiles of placed wire,
and its six rate multipliers sit in the top multiplier row, because the groups fill the other two rows of both
halves, so their 135 nets average 92 tiles. Routing the full-rate design needs about a third less wire, which
no placer or router setting has given (five approaches). It needs a design change: shorter and fewer nets in
core control and the counters, and less wire in the groups' window stores.

## Core control's multipliers

The floorplan gave the groups their multiplier sites first, in rows 34, 58 and 10 of each half, and core
control's six multipliers (the engine's five rate products and core_rx's divider) the sites left over, at the
top of the die in row 10. The engine sits in the lower third, so 680 of its logic cells were drawn up beside the
multipliers and its rate nets averaged 92 tiles. `flow/floorplan.py` now places core control's multipliers
first, in the middle of the lowest multiplier row (Y 58), and the groups' after them, which still leaves each
group all of its 72 multipliers in its own half. `CONTROL_MULTIPLIERS_LAST=1` gives the old order.

Both runs used the netlist of 05e5f3d, the current RTL, synthesized with `flow/synth.sh`, and the committed
configuration (`flow/pnr.sh 1`, heap placer, seed 1):

```
OUT=build/synth-m05 flow/synth.sh
NETLIST=build/synth-m05/bcw_top.placed.json OUT=build/pnr/m05-heap1 THREADS=2 flow/pnr.sh 1    (old order)
NETLIST=build/synth-m05/bcw_top.placed.json OUT=build/pnr/m05-ctlmul THREADS=2 flow/pnr.sh 1   (a24304e)
```

| Run | Placed wire | Spanning trees | Rest of the design (boxes) | core.engine (boxes) | Estimates: core, receive, transmit, control (MHz) |
|---|---|---|---|---|---|
| m05-heap1 | 866,514 | 963,136 | 295,365 | 75,173 | 76.44, 96.69, 123.05, 77.51 |
| m05-ctlmul | 821,456 | 915,033 | 246,959 | 52,924 | 81.04, 94.98, 89.75, 66.73 |

The rest of the design drives 16% less wire and the whole design 5.2% less, and router1 stays ahead at every mark
(table below). The placement estimates of the word and control clocks moved both ways, as they do between
placements of one netlist.

## Whole design on 05e5f3d

Beside these ran the combination of the earlier approaches' gains: the compact store plan of bot2-s1 (word banks
in Y 70 and 82, edge banks and the receive queue in Y 46, static placer) on the netlist with the three largest
resets on global networks (`flow/global_resets.sh`), once with the old multiplier order (m05-combined) and once
with the new one (m05-comb-ctlmul, started an hour later).

```
flow/global_resets.sh build/synth-m05/bcw_top.placed.json build/glb-m05/glb.json
NETLIST=build/glb-m05/glb.json OUT=build/pnr/NAME STORE_ROWS=70,82 EDGE_ROWS=46 RECEIVE_ROWS=46 PLACER=static \
  THREADS=2 flow/pnr.sh 1
```

Router1 arcs left:

| Run | Arcs | 30 min | 60 min | 90 min | 120 min | 150 min | Last line |
|---|---|---|---|---|---|---|---|
| m05-heap1, committed configuration before a24304e | 328,206 | 230,963 | 183,021 |  |  |  | 175,938 at 69 min, then stopped |
| m05-ctlmul, committed configuration (a24304e) | 328,180 | 202,108 | 166,409 | 163,285 | 156,688 |  | 148,230 at 137 min |
| m05-combined, compact stores, reset globals, static placer, old multiplier order | 325,621 | 192,898 | 174,103 | 162,665 | 156,776 | 149,059 | 146,312 at 164 min |
| m05-comb-ctlmul, as m05-combined with the new multiplier order | 325,550 | 201,744 | 182,067 | 168,716 |  |  | 166,319 at 106 min |

The last three were still routing when the machine stopped, which ended every run, so none of them finished or
failed. Their logs went with the machine. The figures above were read from them while they ran. From 90 to 137
minutes m05-ctlmul cleared 15,055 arcs (about 320 a minute), and from 120 to 164 minutes m05-combined cleared 10,464
(about 240 a minute). At those rates the arcs left would take another 8 to 10 hours, if the rates held.

![m05-ctlmul placement](pictures/pnr-full-11-control-multipliers.png)

`tools/placement_picture.py build/pnr/m05-ctlmul/placement.json`, colours as in the earlier records. Core
control (orange) now fills the lower half between the groups without a branch up to the top row.

## Not checked

The half-die runs had no core control beside them and no ports tied to it, so they bound the groups' demand and
not the whole design's. Only one seed of each group ran in each region. No placement dump was written out of
context, so the groups' wire was not split by unit there.
