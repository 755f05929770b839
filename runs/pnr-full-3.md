# Whole-design place and route, floorplanned

The whole design stalled near 40,000 overused wires in every earlier attempt (runs/pnr-full-2.md). These runs followed the changes of runs/synth-full-4.md, which cut the logic and the block RAM data pins, and a floorplan of the block RAMs and multipliers (`flow/floorplan.py`). All runs used nextpnr-ecp5 0.11 for the LFE5U-85F, CABGA756, speed grade 8, with the project's LPF and every clock constrained:

```
NETLIST=... OUT=... [FLOORPLAN=rows|columns] [ROUTER=router1] flow/pnr.sh SEED
```

| Netlist | Commit | LUTs | Flip-flops |
|---|---|---|---|
| c | ecbf613 | 55,669 | 53,852 |
| d | 6e1ac71 with only the window bank change | 54,763 | 51,440 |
| f | 6e1ac71 | 54,223 | 50,642 |
| g | 01455a5 | 52,030 | 49,053 |
| h | de63d6d | 50,376 | 48,523 |
| i | 6101de8 | 50,482 | 48,563 |

## Router2 by netlist and floorplan

Overused wires after each router2 iteration, heap placer at density 0.75 unless noted. The runs that stopped falling were stopped by hand.

| Run | Floorplan | Placed wire length | Overused wires after iterations 1, 4 and 8 | Lowest (iteration) | Last (iteration) |
|---|---|---|---|---|---|
| d, seed 1 | none | 761,322 | 98,697, 37,618, 32,236 | 31,373 (7) | 32,236 (8) |
| d, seed 1, alternate weights | none | 761,322 | 57,729, 39,002, 32,496 | 27,295 (23) | 27,295 (23), falling by under 100 an iteration |
| d, seed 1, static placer | none | 866,142 | 110,984 | 67,105 (3) | 67,105 (3) |
| f, seed 1 | none | 713,315 | 92,617, 28,120, 15,810 | 14,465 (10) | 17,086 (15) |
| f, seed 1 | block RAMs only, rows | 675,065 | 91,311, 28,908 | 23,529 (5) | 23,529 (5) |
| f, seed 2 | rows | 642,281 | 90,781, 26,826, 13,876 | 10,561 (12) | 11,363 (15) |
| g, seed 1 | rows | 622,722 | 85,958, 24,800, 15,066 | 14,720 (9) | 14,720 (9) |
| g, seed 3 | rows | 622,426 | 86,552, 24,486, 13,956 | 13,715 (9) | 14,572 (12) |
| h, seed 1 | rows | 604,813 | 81,915, 20,496, 8,555 | 3,142 (20) | 4,124 (27) |
| h, seed 1 | columns | 576,616 | 78,521, 17,588, 5,056 | 116 (52) | 3,896 (79) |
| h, seed 2 | columns | 568,889 | 78,119, 17,757, 5,452 | 23 (67) | 652 (115) |
| h, seed 3 | columns | 573,800 | 79,136, 18,135, 5,659 | 2,271 (18) | 3,289 (25) |
| i, seed 2 | columns | 569,571 | 77,791, 17,700, 5,248 | 524 (32) | 1,069 (43) |
| i, seed 5 | columns | 577,553 | 78,894, 17,398, 5,367 | 1,770 (18) | 2,841 (27) |
| i, seed 2, not timing-driven | columns | 574,405 | 79,302, 16,177, 5,074 | 1,892 (17) | 1,984 (21) |

The placed wire length is the placer's figure at the end of placement. The block-RAM-only floorplan of f, seed 1, was also routed with the alternate weights, to 28,650 after 5 iterations.

The placement of h, seed 2, routed again on its own with other router settings (`flow/place_from.py`):

| Router | Overused wires after iterations 1, 4 and 8 | Lowest (iteration) | Last (iteration) |
|---|---|---|---|
| router2, not timing-driven | 77,962, 15,292, 4,129 | 305 (27) | 1,112 (45) |
| router2, alternate weights | 44,266, 19,972, 12,159 | 2,895 (70) | 2,931 (71), falling by about 50 an iteration |

Each change lowered the floor where router2 stalls: the logic and pin cuts from about 40,000 (netlist c) to 31,000 (d) and 14,500 (f), the floorplan of block RAMs and multipliers in whole rows to 10,600, the halved landing queues to 3,100, and the columns plan to between 23 and 2,300 depending on the seed. In every run router2 then turned and the count grew again, so it never reached zero. The congestion maps of h, seed 1, columns, show where: at the lowest point (iteration 52, 232 overused wires in the map) most of the overuse lay in the block between X 32 and 64 and Y 24 and 72, where the window store's last rotation stage, its output bus and the exact evaluator's landing queues meet, and 27 iterations later the same block held 6,000 of the 7,800. The nets named most were the window store's rotation outputs (`by_one`), the response bus to the exact evaluator (`ex_resp_block`) and the landing queues' addresses.

Netlist i gave the last rotation stage and the landing reads more select copies, but routed no better than h on two seeds, and timing-driven routing is not the cause of the turn, since the run without it turned too.

## Routed with router1

router1 was then run on the placements of h, seed 2, and i, seed 2, taken from their router2 runs (`flow/place_from.py`, `ROUTER=router1`). Both routed completely:

| Run | Router1 time | core_clk (120 MHz) | rx_word_clk (150 MHz) | tx_word_clk (150 MHz) | control_clk (50 MHz) |
|---|---|---|---|---|---|
| h, seed 2 | 2,889 s | 52.80, missed | 144.53, missed | 152.07, met | 129.58, met |
| i, seed 2 | 2,206 s | 50.70, missed | 140.49, missed | 171.17, met | 133.33, met |

Run i, seed 2, is the result of record, because netlist i is the RTL of commit 6101de8. It took 2,519 s in all, with router1 started from the dumped placement. The heap placer gives the same placement on the same netlist, seed and options, so `flow/pnr.sh` now runs router1 by default. `flow/pnr.sh 2` on netlist i then placed and routed it in one step in 3,002 s (router1 1,897 s). Its placement matched the first run's at every placer iteration, but router1 took a slightly different course, so the figures differ a little:

| Run | core_clk | rx_word_clk | tx_word_clk | control_clk |
|---|---|---|---|---|
| i, seed 2, router1 on the dumped placement | 50.70 | 140.49 | 171.17 | 133.33 |
| i, seed 2, `flow/pnr.sh 2` in one step | 50.90 | 148.30 | 171.17 | 132.24 |

```
resource          used  available
TRELLIS_COMB     59190      83640   70.8%
TRELLIS_FF       48563      83640   58.1%
DP16KD             192        208   92.3%
MULT18X18D         142        156   91.0%
TRELLIS_IO          23        365    6.3%
EHXPLLL              1          4   25.0%
ECLKSYNCB            3         10   30.0%
CLKDIVF              2          4   50.0%
clock                                      achieved  constraint
$glbnet$control_clk                          133.33     50.00  met
$glbnet$core_clk                              50.70    120.00  MISSED
$glbnet$rx_word_clk                          140.49    150.01  MISSED
$glbnet$tx_word_clk                          171.17    150.01  met
```

The design also uses 1,115 of the 10,455 distributed RAM write cells, 4 of the 56 global clock buffers and one of the four PLLs. The edge clocks of the link (300 MHz) drive only the DDR I/O cells and have no fabric paths to time.

## Worst paths

The core clock's worst path is 19.72 ns (8.41 ns logic, 11.32 ns routing), a chain of handshakes through core control in one cycle: a read of the job store's block RAM (4.26 ns clock to output, since the block RAM has no output register), the job record into the context engine's job table write, the launcher's context count, a compare chain that synthesis merged into logic named after board control's core enable, the record unit's output credit, the job store's launch valid and its carry chain, and back into the job store's block RAM read register. Registering the job store's read data and the launcher's handshake is the obvious fix.

The receive word clock's worst path is 7.12 ns (2.02 ns logic, 5.10 ns routing) in the link parser: a registered word, the drop and header error decisions, the word valid and clock loss terms, into a status cause register. The board level with a core stand-in met 150 MHz on the same logic (runs/pnr-board-standin.md), so the routing around the full core costs it 13%.

The transmit word clock (the framer's repeat logic, 5.84 ns) and the control clock (the register file's parameter read through the SPI shift register, 7.50 ns) pass.

In the core clock's slack histogram most endpoints have 0.9 to 8.6 ns of positive slack, and the failing endpoints fill only the sparse buckets below zero.

## Hold

`tools/hold_check.py` on the routed dump: 61,299 same-clock paths estimated, none below zero, the worst at 0.349 ns in every clock; 5,245 paths were undecided because the block RAM, PLL and multiplier cells have no minimum-delay model. As designed, the check reports UNCHECKED, because the timing database has no minimum-delay corner, and nextpnr-ecp5 has no hold analysis. The post-route dump reported 17 sinks without a traced route.

## Clock crossings

`tools/cdc_check.py` could not read the netlist at first: it does not know the modules that synthesis keeps whole as cells, and after a Yosys flatten (`setattr -mod -unset keep_hierarchy; flatten -noscopeinfo`) it still stopped on the `$scopeinfo` annotation cells that synthesis leaves, on the multiplier blocks, whose clock pins it followed as data, and on the receive queue's block RAMs, which Yosys now maps as 36-bit DP16KD with both data outputs on the read clock. The checker now skips annotation cells without connections, treats a multiplier block with registers as a register on their clock, and gives both outputs of a 36-bit block RAM to its read port. It then passes on the whole design:

```
cdc_check: passed, every crossing is synchronized or listed
```

Two planted faults were caught by the changed checker: a rate multiplier moved to the receive word clock (88 failing crossing inputs) and the receive queue's read port moved to the write clock (975). The sign-off self-test still passes. `flow/release.sh` now flattens the netlist before the check.

`tools/cdc_report.py` on the routed run found 2,778 crossing inputs in 71 groups, every group within its bound, and failed only its own check of its delay model at one reset synchronizer, 1.23 ns against nextpnr's 1.47 ns, the same fault as at the board level (README known issues):

```
cdc_report: FAIL delay model below nextpnr's at control.rx_word_reset_sync.reset_TRELLIS_FF_Q: 1.23 against 1.47 ns
cdc_report: FAILED, 1 problems
```

## Picture

![Placement of netlist i, columns floorplan, seed 2](pictures/pnr-full-3.png)

Drawn by `tools/placement_picture.py` from the placement dump, in the colours of runs/pnr-full-2.md: purple the window store, pink the bilinear stage, yellow the cost sections, brown the rest of the group, cyan the exact evaluator, orange core control, red the link receiver, blue the transmitter and green board control. The exact evaluator fills the upper left next to its multipliers, the window store's logic sits along the left of the block RAM rows, the bilinear stage and the cost sections take the upper right, and core control the lower half.

The spanning-tree wire estimate of this placement (`tools/wire_estimate.py`) is 651,360 tiles, against 808,119 for netlist f without a floorplan. The window store (18.7%) and the exact evaluator (15.8%) are still the largest users.

## What it means

The whole design fits, places and routes on the LFE5U-85F, at 71% of the logic cells, 92% of the block RAMs and 91% of the multipliers. Beyond the cuts in logic and block RAM pins, it took the floorplan, the halved landing queues and router1. router2 did not finish any of the 17 attempts.

Timing is far from closed. The core clock reaches 50.7 MHz against 120 MHz, limited by a single-cycle chain of handshakes across the job store, engine, launcher and record units, and the receive word clock misses 150 MHz by 6%. The out-of-context runs of core control (runs/ooc-core-control.md) show each unit alone at 124 MHz to 165 MHz, so the paths that limit the whole design run between units, not inside them.

## Not checked

- The crossing check passes only with the checker changes described under Clock crossings. Two planted faults exercised them, but the sign-off self-test has no case for them.
- One seed routed per netlist, not the four seeds of one setting that the release needs, and router1 was not run on any other placement.
- The bitstream packed with ecppack (1.7 MB) but was not loaded onto a board, and no netlist simulation of the routed design was run.
