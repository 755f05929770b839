# Whole-design place and route, single refinement group

The single-group design fits the device, so it was given to nextpnr with the real pin and clock constraints, on three netlists and several placer and router settings run side by side:

```
flow/pnr.sh SEED                                    # static placer, router2, 4 threads
NETLIST=... OUT=... PLACER=heap PNR_OPTIONS=... flow/pnr.sh SEED
```

| Netlist | Source |
|---|---|
| a | `flow/synth.sh`, `-nowidelut`, read flattened (runs/synth-full-3.md), tree of commit 96c5a13 before its last three edits |
| b | the same with the hierarchy kept and the weight decode registered, commit 7036789 |
| c | b with c·B in a multiplier block per cost lane, commit ecbf613 |

## Packing

| Resource | Netlist a | Netlist b | Netlist c | Device |
|---|---|---|---|---|
| TRELLIS_COMB | 70,763 (84%) | 71,418 (85%) | 66,231 (79%) | 83,640 |
| TRELLIS_FF | 51,183 (61%) | 55,779 (66%) | 53,852 (64%) | 83,640 |
| TRELLIS_RAMW | 1,573 | 1,573 | 1,573 | 10,455 |
| DP16KD | 192 (92%) | 192 (92%) | 192 (92%) | 208 |
| MULT18X18D | 62 (39%) | 62 (39%) | 142 (91%) | 156 |
| TRELLIS_IO | 23 | 23 | 23 | 365 |
| EHXPLLL | 1 | 1 | 1 | 4 |

Every pin, I/O standard and bank was accepted, and the three edge clocks were promoted to the banks' ECLK networks as planned.

## Placement

Every attempt placed the whole design without overlap. The placer's own estimate of each clock after placement:

| Run | Placer | core_clk (120) | rx_word_clk (150) | tx_word_clk (150) | control_clk (50) | Placement time |
|---|---|---|---|---|---|---|
| a, seed 1 | static | 42.4 | 131.6 | 86.9 | 92.8 | 1,211 s of annealing |
| a, seed 2 | static | 27.6 | 113.0 | 88.7 | 103.0 | 954 s of annealing |
| b, seed 1 | static | 40.9 | 112.4 | 91.8 | 92.7 | 1,215 s of annealing |
| b, seed 3 | static | 39.1 | 114.6 | 93.8 | 100.7 | 954 s of annealing |
| b, seed 1 | heap, density 0.75 | 47.2 | 100.3 | 100.9 | 77.4 | 916 s of HeAP, 1,373 s of annealing |
| b, seed 6 | heap, density 0.75 | 46.2 | 96.2 | 125.1 | 59.0 | 669 s of HeAP, 1,242 s of annealing |
| c, seed 1 | static | 36.1 | 135.8 | 112.8 | 106.8 | 904 s of annealing |
| c, seed 1 | heap, density 0.75 | 44.3 | 82.4 | 88.2 | 59.4 | 1,015 s of HeAP, 1,251 s of annealing |
| c, seed 6 | heap, density 0.75 | 44.2 | 90.3 | 92.8 | 80.2 | 843 s of HeAP, 1,692 s of annealing |

The estimates of netlist b with the heap placer at density 0.65 (seed 5) and of the static run with alternate router weights (seed 4) were not noted before their logs were lost (see Routing).

The core clock is estimated at a quarter to two fifths of its target, and both word clocks of the link miss 150 MHz, which they met with the core replaced by a stand-in (runs/pnr-board-standin.md). Run with `--no-route`, nextpnr gives these estimates but no critical path, so the paths inside the whole design are not known. The units timed alone point at core control, of which only core_index, core_launcher, core_records and core_pages reach 120 MHz alone (runs/ooc-core-control.md), and at the group, which reaches 141.7 MHz alone (runs/ooc-refine-group.md).

## Routing

router2 was run with 4 threads on every attempt. Its count of overused wires after each iteration:

| Netlist | Settings | Overused wires by iteration | Last |
|---|---|---|---|
| a | static, seed 1 | 110,288, 72,456, 54,673, 47,015, 43,355, 42,677, 43,177 | iteration 7 |
| a | static, seed 2 | 106,448, 69,234, 51,580, 43,615, 40,158, 38,858, 39,234, 41,245 | iteration 8 |
| b | static, seed 1 | 115,046, 84,195, 70,390, 65,464, 66,190, 69,187 | iteration 6 |
| b | static, seed 3 | 120,573, 87,550, 72,465, 68,638 | iteration 4 |
| b | heap 0.75, seed 1 | 111,567, 75,978, 59,700, 53,903, 52,336, 53,002, 56,003, 59,402, 64,578 | iteration 9 |
| b | heap 0.65, not timing-driven, seed 5 | 115,567, 79,412, 64,944, 60,380, 60,881 | iteration 5 |
| b | static, alternate router weights, seed 4 | 72,110, 68,702, 65,418, 63,544, 62,751, 61,938, 61,442, 60,814 | iteration 8 |
| b | heap 0.75, alternate router weights, seed 6 | 68,618, 62,717, 58,970, 56,440, 54,801, 53,467, 52,298, 50,990, 50,273 | iteration 9 |
| c | static, seed 1 | 118,769, 88,560 | iteration 2 |
| c | heap 0.75, seed 1 | 102,996, 67,949, 51,782, 44,009, 41,147, 39,656, 39,983, 40,693, 43,251 | iteration 9 |
| c | heap 0.75, alternate router weights, seed 6 | 65,449, 58,597, 54,630, 52,567, 51,315, 49,536, 48,894, 47,424, 46,703, 46,010, 45,136 | iteration 11 |

No run routed. Each iteration of router2 took 3 to 10 minutes with several runs side by side. On every netlist the count fell quickly for four or five iterations and then stopped falling or rose again, at about 39,000 to 44,000 overused wires for netlists a and c and 52,000 to 69,000 for netlist b. The alternate router weights (`--router2-alt-weights`) started lower and kept falling, but by only 600 to 1,600 wires an iteration, which would take hours more. router1 (`--router router1`, netlist b, seed 2) had about 244,000 arcs left after 136,000 of its iterations, with no downward trend, and was stopped. The runs were stopped by hand, so none reached timing analysis, and no bitstream was packed.

The logs of six of the netlist b runs (static seeds 1 and 3, heap seeds 1 and 5, alternate weights seed 4, router1) were overwritten when they were stopped: `flow/pnr.sh` had been edited while they ran, and bash read the changed script when nextpnr ended and wrote a new log over the old one. The figures above for those runs were copied from the logs while they ran. A second run of netlist b with the heap placer on seed 1, started later with the same settings and a congestion map (`--router2-heatmap`), repeated that run's counts to the wire over the first six iterations.

Its congestion map names the most congested nets. They are the window store's alignment selects (`shift_six_mem`, `by_six`, `by_two`, `shift_two_six`, `row_phase_one`) and list select (`list_pipe`), each crossing 160 to 240 congested wires, the target builder's half select (`half1`) and the exact evaluator's landing write enables (`landing_write`). These are control nets of a few bits that fan out to hundreds of data bits spread along the window store's block RAM rows.

## Picture

![Placement of netlist c, static placer, seed 1](pictures/pnr-full-2.png)

The picture was drawn by `tools/placement_picture.py` from the placement that `flow/pre_route.py` dumps before routing, one block of pixels per tile in the colour of the unit with most cells there: purple the window store, pink the bilinear stage, yellow the cost sections, brown the rest of the refinement group, cyan the exact evaluator, orange core control, red the link receiver, blue the transmitter and green board control. The white bands are the block RAM and multiplier rows.

The window store lies along the top rows and the block RAM rows, and the bilinear stage, which takes its 440-bit blocks, sits at the right of the middle rows. The cost sections take the bottom middle, next to the multiplier rows, and core control fills a wide band between them. The group's data buses therefore cross core control's region, which is a likely cause of the congestion.

## What it means

The design fits by cell count but does not route with nextpnr at 79% to 85% of the logic cells in this placement. Netlist c, with c·B in multiplier blocks, has 7% fewer logic cells than netlist b and routes further, but it still stalls near 40,000 overused wires, where netlist a stalled too. The placement spreads the refinement group over the die: the window store follows its 128 block RAMs along every block RAM row, the bilinear stage sits at the right of the middle rows, the cost sections next to the multiplier rows at the bottom, and core control in a band between them. The window store's select nets and the group's wide buses therefore cross most of the die.

The next steps are a floorplan that keeps the window store's alignment, the bilinear stage and the sections together (nextpnr takes regions from a pre-place script), copies of the alignment select registers next to the block RAM rows they drive, and a smaller core control. None of them was tried. Until the design routes, the out-of-context runs are the timing evidence (runs/ooc-refine-group.md, runs/ooc-core-control.md, runs/ooc-exact-eval.md, runs/ooc-cost-section.md, runs/ooc-window-store.md), and the board level with a core stand-in meets every clock (runs/pnr-board-standin.md).

## Not checked

No routed timing, hold figure, crossing report or bitstream of the whole design exists. Seeds 1 to 6 were tried with different settings, not the four seeds of one setting that the release needs.
