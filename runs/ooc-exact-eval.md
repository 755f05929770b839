# Exact evaluator, out-of-context run

The exact evaluator (`rtl/core/exact_eval.sv`) computes, for the final vector pair of a context, the sum over the CU of |O - Pw| with the standard's eight-tap filter and the weighted prediction. It was synthesized alone and placed and routed out of context at 160 MHz, a third above the 120 MHz core clock.

## Design

Each list has its own datapath (`exact_list.sv`). A CU is processed in bands of 8 output rows (4 when the CU is 4 high) and, within a band, in steps of 8 output columns. A step needs 15 raw columns and 11 or 15 raw rows. Reads of the window port return 8 rows by 11 columns, so a column of the band takes two reads (raw rows 0 to 7, and the last 3 or 7 rows from a read that overlaps the first). Columns are read 8 apart. The step keeps columns 4 to 7 of the previous read as its first 4 raw columns, so every step after the first of a band needs one new column of reads. The first column of a band is a priming read whose only use is those 4 columns. A CU 4 wide takes one read column per band, with the raw block starting 3 columns left of the CU and the outputs in filter columns 4 to 7.

Responses land in a 16-entry queue in distributed RAM, because the window store answers 15 cycles after a read. Each list has 16 horizontal filters (2 rows by 8 columns per cycle) feeding a shift register of 10 rows. The 16 vertical filters (2 rows by 8 columns) are shared by both lists. List 1 runs 4 cycles behind list 0 from its horizontal results on, and a step never has a vertical output in its first 4 row pairs, so the lists never need the vertical filters in the same cycle. A testbench assertion checks this. The weighted prediction uses one multiplier per lane for w·(P1 - P0), then adds 8·P0 + 64, shifts by 7 and clips. O tiles (8 by 4, or 4 by 8 for CUs 4 wide) are read from the CTU buffer in step order into a 16-tile queue.

Every multiplier is a MULT18X18D with registered inputs and output (`exact_multiply.sv`). The two centre taps of each filter use one each and the small taps use shifts and adds. That is 64 multipliers for the horizontal filters, 32 for the vertical ones and 16 for the weights, 112 in all.

You can repeat the run with:

```
flow/ooc/exact_eval.sh SEED
```

The script reads the sources with `read_slang --best-effort-hierarchy`, so that the `keep_hierarchy` modules (lists and register copies) stay separate, runs `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160`. It prints the utilisation and Fmax and fails if nextpnr fails. LUTs below are nextpnr's TRELLIS_COMB count, which includes both halves of every carry cell and the distributed RAM.

## Window reads and throughput

Reads per context and list are (H / band) x (W / 8 + 1) x 2 for CUs 8 or more wide, and (H / 8) x 2 for CUs 4 wide. They do not depend on the fractions. The figures per CU below are for the list 1 side in random access at 1080p60 (3 contexts for 256 samples or more, 1 below), against the plan's exact reads.

| CU | Reads per context | Reads per CU | Plan | Cycles per context | Evaluator busy |
|---|---|---|---|---|---|
| 16 by 16 | 12 | 36 | 18 | 36.8 | 45% |
| 64 by 4 | 18 | 54 | 18 | 50.8 | 62% |
| 8 by 8 | 4 | 4 | 2 | 10.8 | 18% |
| 128 by 128 | 544 | 1,632 | 351 | 2,080.8 | 40% |
| 4 by 16 | 4 | 4 | | 16.8 | 27% |

Cycles per context were measured with the smoke bench, back-to-back commands of one shape, a 15-cycle read latency and no port stalls (`+width= +height= +latency=15`). A CU has 246.9 cycles in random access at 1080p60 (15,803 for 128 by 128, 61.7 for 64 samples). The busy fraction stays below 80% in every case, and a 64 by 4 step sustains 20 one-dimensional outputs per cycle per list (88 horizontal and 32 vertical in 6 cycles).

The reads are the cost of the 8 by 11 read. With the plan's mover and build reads, the list 1 window port is busy 92% of the time for 64 by 4 CUs (144 + 30 + 54 of 247 cycles) and 83% for 16 by 16, against the plan's 78% and 75%. This is above the plan's worst case and is the main open risk of this unit.

## Results

| Version | Change | LUTs | FFs | DSP | Fmax (MHz) |
|---|---|---|---|---|---|
| 1 | first version, single landing slot | 24,126 | 29,430 | 112 | 92.5 |
| 2 | landing queue in distributed RAM | 26,762 | 25,913 | 112 | 80.8 |
| 3 | load and select controls registered and copied per list | 26,337 | 25,983 | 112 | 108.0 |
| 4 | hierarchy kept in synthesis | 27,226 | 27,478 | 112 | 109.5 |
| 5 | registered multipliers | 26,440 | 23,167 | 112 | 146.7 |
| 6 | filters kept whole | | | 112 | not routed |
| 7 | half rate, 8 outputs per cycle per list | 16,521 | 11,156 | 56 | 171.6 |

All runs used seed 1.

## Half rate

Version 7 halves the evaluator so that the whole design fits the device.
Each list has 8 horizontal filters, one row of eight outputs per cycle, and
the 8 vertical filters and 8 weighting multipliers are shared by both
lists. List 1 runs 8 cycles behind list 0, so the lists never need the
vertical filters in the same cycle. The ports are unchanged. That is 24
filters of two multipliers each and 8 weighting multipliers, 56 in all.

```
Info:           MULT18X18D:      56/    156    35%
Info:           TRELLIS_FF:   11156/  83640    13%
Info:         TRELLIS_COMB:   16521/  83640    19%
Info:         TRELLIS_RAMW:     694/  10455     6%
Info: Max frequency for clock 'clk': 171.56 MHz (PASS at 160.00 MHz)
```

It meets 160 MHz with 7% to spare. The smoke bench measured the cycles per
context below with the window port granted every second cycle, as the
refinement group grants it (`+latency=17 +interval=2`, 40 commands of one
shape each, every result matched).

| CU | Window reads per context and list | Cycles per context |
|---|---|---|
| 16 by 16 | 12 | 67.4 |
| 64 by 4 | 18 | 98.4 |
| 8 by 8 | 4 | 18.4 |
| 4 by 16 | 4 | 33.4 |
| 128 by 128 | 544 | 4,113 |

The shared vertical filters set the rate of square CUs (64 cycles for 16 by
16) and the horizontal filters that of flat ones (88 cycles for 64 by 4).
The unit bench (`tb/unit/run.sh exact_eval`) passed with 1,947 checks and
the smoke bench with 200. The Design section above describes versions 1
to 6, which had 16 filters per list.

## Cause and fix

Version 1 was limited by a coefficient register. Synthesis merged the identical coefficient registers of all filters into one, which then drove multipliers across the device (5.1 ns of routing before a 3.1 ns multiplier). Version 2 moved the landing registers into a queue, after the group's window store turned out to answer in 15 cycles. It was then limited by the step control: `load_second` drove about 4,500 clock enables in both lists from logic next to the column queue, with 8 ns of routing. Version 3 registers the list controls once in the evaluator and again in each list through `exact_copy`, one copy per row or column group. `read_slang` flattens the design unless `--best-effort-hierarchy` is given, so the copies were merged back until version 4. Versions 3 and 4 were limited by the multipliers themselves:

```
clk-to-q  0.40  ...u_filter.centre_three_1_TRELLIS_FF_Q_6.Q
routing   2.70  ...u_filter.centre_three_1[6] (54,35) -> (14,34)
logic     3.07  ...u_filter.product_three_MULT18X18D_P9.P2
routing   2.98  ...u_filter.product_three[2] (14,34) -> (50,35)
```

Yosys infers MULT18X18D without its registers, so the unregistered multiplier and two routes to fabric registers took 9.1 ns. Version 5 instantiates the MULT18X18D with its input and output registers in `exact_multiply`, with the same latency. It meets the 120 MHz core clock with 22% margin but misses 160 MHz, on a coefficient decode that synthesis had shared between filters:

```
clk-to-q  0.40  g_list[1].u_list.g_fraction_control[0].u_copy.q_TRELLIS_FF_Q_1.Q
routing   1.12  g_list[1].u_list.half_fraction[0] (57,38) -> (56,35)
logic     0.18  ...g_column[0].u_filter.coefficient_four_LUT4_Z_1.F
routing   5.08  ...g_column[0].u_filter.coefficient_four[0] (56,35) -> (109,34)
setup     0.04  ...g_column[3].u_filter.u_three.u_multiplier.B1
```

Version 6 kept every filter whole, so that each decodes its own coefficients next to its multipliers. Its placement estimate was no better than version 5's (109.6 against 109.0 MHz) and routing had not converged after an hour, with a few hundred congested arcs left, so the run was stopped and the change taken back. Version 5 is the committed one. A registered coefficient per filter, fed from the existing register copies, is the next thing to try.

## LUTs

Synthesis of version 4 splits the LUTs (LUT4 plus both halves of each carry cell) as follows.

| Part | Copies | LUTs | Each |
|---|---|---|---|
| Horizontal filter | 32 | 7,872 | 246 |
| Vertical filter | 16 | 5,312 | 332 |
| List datapath without filters (row pair select, loads) | 2 | 4,294 | 2,147 |
| Control, vertical select, weighting and SAD | 1 | 4,330 | |
| Landing and tile queues | | 526 RAM cells | |

The plan's figure was 7,000 LUTs for both exact interpolators. The measured unit is about 3.8 times that. A filter costs about 250 LUTs because its six small taps need nine adders and, since the fraction changes per CU, a select in front of most of them. 48 filters are needed, not 32: at 64 by 4 a step does 88 horizontal outputs for 32 vertical ones, and 12 horizontal filters per list would put the evaluator at about 80% busy. The 8-to-1 row pair select costs about 1,200 LUTs per list.

## Not checked

Only seed 1 was run. The unit was timed alone, without the routing to the groups' window ports and the CTU buffer. The smoke bench (`tb/exact_smoke/run.sh`) checks the SAD of about 2,100 random commands against a behavioural model of the specification's formulas, with read latencies from 1 to 20 cycles and random port stalls. It was seen to fail with one tap coefficient changed from 40 to 41 (27 of 50 commands failed). It is not the project's unit bench, and the netlist was not simulated.
