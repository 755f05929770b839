# Whole design on 1e64216: heap legalisation and the static placer

The 8-bit netlist of 1e64216 (61,010 LUTs, 63,064 logic cells, 63,921 flip-flops, 76.4% of the device's) was placed
with the committed floorplan on seed 1, once with each placer. `build/synth-final` is `flow/synth.sh` on 37d3bb8,
whose RTL is that of 1e64216. Synthesis and the carry trim took 7 minutes.

```
OUT=build/synth-final flow/synth.sh
NETLIST=build/synth-final/bcw_top.placed.json OUT=build/pnr/NAME [PLACER=heap] [PNR_OPTIONS=...] THREADS=2 flow/pnr.sh 1
```

## Heap placer: no legal site after 10,000 attempts

With the heap placer, nextpnr stopped in its second analytical iteration (final12-heap1):

```
Info:     at iteration #1, type ALL: wirelen solved = 414140, spread = 1182376, legal = 1462031; time = 61.12s
ERROR: Unable to find legal placement for cell 'control.core_board_rst_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation. Use `--placer-heap-cell-placement-timeout` to change the number of attempts.
```

An earlier run of seed 2 on the same netlist stopped the same way on
`core.refine0.window.g_narrow_read.select_four_TRELLIS_FF_Q`. Its log was lost when the machine stopped, so only the
cell name is kept here.

nextpnr's HeAP placer (common/place/placer_heap.cc) sets the attempts per cell to the larger of 10,000 and the
square of the cell count divided by `--placer-heap-cell-placement-timeout` (8 by default). The square is formed in a
32-bit `int`, which overflows from 46,341 cells on. This netlist has about 127,800 cells after packing (127,779 at the
pre-route dump), whose square wraps to a negative number, so the limit falls back to 10,000, which the log shows:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
```

A divisor of 200,000 gave the same limit and the same error (final12-heap1-t), as the overflow predicts. A divisor of
0 removes the limit:

```
Info: Running main analytical placer.
```

With the limit removed (final12-heap1-t0), the heap placer ran 20 analytical iterations and legalised every cell,
and the annealing refinement took 663 s. Placement took 53 minutes in all, against 21 for the static placer.

```
Info:     at iteration #20, type ALL: wirelen solved = 829111, spread = 891561, legal = 1053613; time = 66.84s
Info:   at iteration #33: temp = 0.000000, timing cost = 1223, wirelen = 841691
Info: Max frequency for clock '$glbnet$rx_word_clk': 107.67 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$tx_word_clk': 102.03 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock    '$glbnet$core_clk': 62.51 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$control_clk': 69.31 MHz (PASS at 50.00 MHz)
```

![final12-heap1-t0 placement](pictures/pnr-full-12-heap.png)

## Static placer

The static placer legalised every cell on seed 1 (final12-static1) and placed in 21 minutes, 826 s of them in the
annealing refinement:

```
Info: ⌁   group COMB pre-spacer utilisation 75.40% (target 70.00%)
Info: ⌁   group FF pre-spacer utilisation 76.42% (target 70.00%)
Info: Strict legalising 63553 cells...
Info: HPWL after legalise: 1131430.000000 (delta: 300937.625000)
Info:   at iteration #35: temp = 0.000000, timing cost = 2123, wirelen = 926197
Info: Max frequency for clock '$glbnet$rx_word_clk': 132.42 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$tx_word_clk': 117.91 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock    '$glbnet$core_clk': 80.13 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$control_clk': 69.54 MHz (PASS at 50.00 MHz)
```

`python3 tools/wire_estimate.py build/pnr/final12-static1/placement.json`:

```
wire_estimate: 173029 nets, 0 unplaced ends, spanning trees 1025390 tiles, bounding boxes 926197 tiles
driven by                      tiles  share     boxes
core.refine0                  356592  34.8%    318389
core.refine1                  355837  34.7%    318671
rest of the design            312961  30.5%    289137
```

| Placement | Placer | Placed wire (boxes) | Spanning trees | Estimates: core, receive, transmit, control (MHz) |
|---|---|---|---|---|
| m05-ctlmul, 05e5f3d (run record "Whole design: where the wire goes") | heap | 821,456 | 915,033 | 81.04, 94.98, 89.75, 66.73 |
| final12-static1, 1e64216 | static | 926,197 | 1,025,390 | 80.13, 132.42, 117.91, 69.54 |
| final12-heap1-t0, 1e64216, no limit of tries | heap | 841,691 | 937,996 | 62.51, 107.67, 102.03, 69.31 |

On the same netlist the heap placer needs 9.1% less wire than the static placer. The groups' nets span 651,721 tiles
on final12-heap1-t0 and 712,429 on final12-static1, against 642,143 on f767-heap1 of the earlier record (f767db7,
heap placer), so the third and fourth rounds' frame and bank copies add 1.5% to the groups' wire, and the static
placer adds the rest.

```
python3 tools/wire_estimate.py build/pnr/final12-heap1-t0/placement.json
wire_estimate: 173029 nets, 0 unplaced ends, spanning trees 937996 tiles, bounding boxes 841691 tiles
driven by                      tiles  share     boxes
core.refine0                  316907  33.8%    282023
core.refine1                  334814  35.7%    298324
rest of the design            286275  30.5%    261344
```

![final12-static1 placement](pictures/pnr-full-12-static.png)

`tools/placement_picture.py` on each placement dump: window stores purple, bilinear stages pink,
cost sections yellow, the rest of the groups brown, core control orange, receiver red, transmitter blue, board
control green.

## Routing

Router1 on final12-static1 (`tools/route_progress.py build/pnr/final12-static1/nextpnr.log`):

| Run | Arcs | 30 min | 60 min | 90 min | 120 min | 150 min | Last line |
|---|---|---|---|---|---|---|---|
| final12-static1 | 327,267 | 209,724 | 189,512 | 183,728 | 176,252 | 171,739 | 169,626 at 170 min |
| final12-heap1-t0 | 327,286 | 206,068 | 173,511 |  |  |  | 158,422 at 76 min |

Both runs were still routing when this was written, and neither had finished when the work stopped. The heap
placement clears arcs faster: after 60 minutes it has 8.4% fewer left than the static one, and 4.3% more than
m05-ctlmul on 05e5f3d in the earlier record (166,409). The static placement of 1e64216 has 9% to 14% more arcs left
after 60 minutes than the runs of 05e5f3d.

## Placer default

`flow/pnr.sh` keeps the heap placer as its default and lifts its limit of tries per cell
(`--placer-heap-cell-placement-timeout 0`), because on 1e64216 the heap placer needs 9.1% less wire than the static
placer. `PLACER=static` still selects the static placer, which ignores the option. Without the option the flow could
not place the design at all.
