# Refinement group, out-of-context run

One whole refinement group (`rtl/core/refine_group.sv` with GROUP=1, five cost sections) was synthesized and placed out of context at 160 MHz. These figures decide the size of the rest of the core.

You can repeat a run with:

```
DEFINES="-G GROUP=1" flow/ooc/ooc.sh refine_group SEED NAME
DEFINES="-G GROUP=1" PNR_OPTIONS=--no-route flow/ooc/ooc.sh refine_group SEED NAME
```

The second form stops after placement and gives nextpnr's placement estimate of the clock, which takes about 20 minutes instead of more than an hour.

## Single group at half sample rate

The core now has one refinement group at half sample rate that serves both lists, with one window store of 4 row banks by 8 word banks per list, five cost sections of 16 lanes and one target buffer per list. It was run with `PLACER=static flow/ooc/ooc.sh refine_group 1 NAME`, placed and routed to the end at 160 MHz.

| Run | Change | Logic cells | FFs | EBR | Fmax (MHz) |
|---|---|---|---|---|---|
| a | first single group, read flattened | 31,661 | 25,478 | 160 | 92.6 |
| b | target builder registers its weight decode | 32,272 | 25,486 | 160 | 91.5 |
| c | cost sections register their weight decode, hierarchy kept | 32,327 | 29,978 | 160 | 141.7 |

Runs a and b were limited by the weight decode. Read flattened, synthesis merged the weight register of the builder and of all five sections into one, and its decode crossed the die to every lane (3.5 and 4.0 ns of routing on one path in run b):

```
clk-to-q  0.40  0.40 Source g_section[4].cost.weight_in_TRELLIS_FF_Q.Q
routing   3.45  4.64 Net g_section[1].cost.minor_double_LUT4_Z_D[2] (98,83) -> (101,15)
routing   3.98  8.80 Net g_section[0].cost.minor_double (101,15) -> (119,78)
1.98 ns logic, 8.96 ns routing
```

Run c reads the design with its hierarchy, so each `keep_hierarchy` section keeps its own registers, and registers the decode with the inputs. It meets the 120 MHz core clock with 18% to spare but misses the 160 MHz aim by 11%. Its worst path is the window port select: the sequencer's slot decision, the pick between the two exact lists and the +4 row of an exact block's second half, into the store's request register (7.06 ns). Adding the 4 rows one cycle early would take the adder off this path, and is not done.

The figures below this section describe the earlier group of one list at full sample rate.

## Design

The group walks one command at a time, one slot per cycle, and takes the next command into a holding register while the current one runs, so commands of different contexts follow each other with no empty slot. A slot is a window read, or the repeat of the previous block for the second pass of a quarter step. The tag of every slot travels down a delay line, and each stage reads its own fields from it.

| Stage (cycles after the read request) | Work |
|---|---|
| 0 | window read, or repeat slot |
| 17 | block arrives, assembled into the 7 by 11 filter frame |
| 18 to 22 | bilinear filter, two engines |
| 20 to 22 | target tile read, in step with the filter |
| 23 | cost sections and target builder take the tile |
| 33 | section totals complete |
| 34 | result |

A tile 4 wide is handled as the transposed 8 by 4 tile. A CU of N such tiles takes N + 1 reads, tile t being formed from reads t and t + 1. Its candidates come back swapped (frame left is picture up) and are put back in picture order in the result.

Engine A of the bilinear stage filters block rows 1 to 5 for the left and right candidates, engine B rows 0 to 6 for up, down and the centre. Each engine has one phase pair per cycle. Integer and half steps need one cycle per tile, because left and right share a phase there, and so do up and down. A quarter step needs two: left and up in the first pass, right and down in the second. This raises the group load in random access from 58% to about 77%, against a budget of 100%. The window port is not used by the second pass.

The window port is shared between the group's own reads and the exact evaluator's, with alternating priority when both ask in one cycle. A build slot is issued only when its original tile is already in the 16-entry queue, so the builder never waits inside the pipeline.

## Checks

The smoke bench `tb/group_smoke/refine_group_tb.sv` fills the window with ring offset 120, writes random targets into the buffer and issues 300 random commands per run: every bi-predicted CU shape class from 8 by 4 to 128 by 128 including 4-wide CUs, CTUs at both picture edges, vectors up to 20 samples out, all three step sizes, every weight, builds, and the pass-1 centre. It checks every cost of every result, every built target tile and every exact-evaluator block against a behavioural model, and counts cycles in which a slot could have been issued and was not. Both groups pass on seeds 1, 2, 3, 5 and 7 (for example 12,970 checks, 19,817 slots issued, 0 lost). A planted error in one expected cost was caught.

## Results

| Unit (GROUP=1, synthesis) | LUTs | Share |
|---|---|---|
| Cost sections, 5 | 18,075 | 39% |
| Window store and alignment | 12,981 | 28% |
| Bilinear stage | 10,298 | 22% |
| Target builder | 1,717 | 4% |
| Sequencer, tags and results | 1,313 | 3% |
| Original tile queue | 1,056 | 2% |
| Target buffer | 541 | 1% |
| Total | 45,981 | |

LUTs in this table count each LUT4 once and each carry cell twice, from the synthesized netlist. The placed design reports the figures below.

| Run | LUTs (TRELLIS_COMB) | FFs | EBR | Clock estimate |
|---|---|---|---|---|
| GROUP=1, placement only | 50,936 | 32,166 | 80 | 64.4 MHz |
| GROUP=1, placement only, inputs registered at each section | 50,423 | 35,218 | 80 | 68.1 MHz |
| GROUP=1, placement only, each window bank a kept module | 50,466 | 37,309 | 80 | 75.0 MHz |
| GROUP=0, synthesis only | about 47,000 | 29,933 | 80 | not run |

A full route of GROUP=1 with the default router was stopped after 45 minutes with about 100,000 arcs still to route. A route with `--router router2` was started and had not finished when this record was written. Every placement estimate shows between 2,000 and 3,000 endpoints failing by 2 to 9 ns, so the group does not meet 160 MHz, and no routed critical path is available.

## Cause and fix

Yosys merged the weight decode of the five sections and the builder into one set of nets with about 3,500 loads, and each bit of the target tile fed all five sections. The sections and the builder are now kept as separate hierarchy (`keep_hierarchy`), and each registers its inputs, which adds one cycle to the section latency. This did not move the estimate (64.4 to 68.1 MHz), so it was not the main cause.

The window store alone shows the likely one. A DP16KD read without its output register has a clock-to-out of 4.26 ns, leaving 2 ns at 160 MHz for the route to the first register. The 80 block RAMs of a group (64 for the window, 16 for the targets) are spread over the rows of block RAM across the device, and the 1,920 window bits and 576 target bits must reach one place. Giving each window bank its own registers (window store version 11) raised the estimate to 75.0 MHz. The next steps are the block RAM output register, which needs DP16KD instantiated directly, and a second register stage on the window and target data on their way to the alignment logic.

## What it means

Measured per group, the design is about 51,000 LUTs for group 1 and about 47,000 for group 0, so the two groups alone need about 98,000 LUTs. The device has 83,640, and the requirements' budget for the whole image is 50,700. The plan's figure per group was about 30,000 (16,000 for the window store, fetch and bilinear stage, 2,600 per section and 1,000 for the target buffer). The window store with its fetch and filter measures about 24,000 per list, and a section about 3,600 in the group, or 4,055 alone.

The design does not fit as planned. Savings that are known but not made: forming c·B once per grid point (about 3,000 per group), building four-way selects from LUT4 and PFUMX (about 2,200 per window store), and `-nowidelut` for the sections (about 700 per section). Together they save about 9,000 per group, which still leaves the two groups near 80,000. Fitting the budget needs a change of architecture, for example fewer candidates per cycle or a lower sample rate per group, and that change needs a new review.

## Not checked

No routed timing of the whole group exists yet, and it does not meet 160 MHz by placement estimate. Group 0 was synthesized but not placed. Seeds other than 1 were not run for the group. The rate claims (no lost slot between commands, 77% load with two-cycle quarter steps) come from the smoke bench and arithmetic, not from a full-length run.
