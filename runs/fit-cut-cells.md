# Logic cells cut from 90.6% to 73.2% of the device

The 8-bit netlist of ad4c7ea packed to 75,799 of the 83,640 logic cells and did not route (run record "Place and route at 90% of the logic cells"). A router2 run on its heap placement with congestion maps (`--router2-heatmap`) showed the overuse spread over the whole die rather than in one block. The nets with most overuse after the second iteration belonged to the window stores (68,000 of 294,000 overuse units), the bilinear stages (41,000), the cost sections (21,000), the target builders (19,000) and the step frames (12,000). So the logic was cut everywhere, with the behaviour of every cycle kept: every core bench trace at 10 and at 8 bits is byte-identical to that of 1d5f082.

## Changes

| Unit | Change | Record |
|---|---|---|
| Window store, 8-bit samples | 12-sample halves read through 18-bit ports of the block RAM's mixed-width pseudo dual port, 8 row banks by 6 word banks plus an edge bank per row bank, two rotation steps instead of three | specification, Window store; review rows W1 to W4 |
| Bilinear stage and target builder | both selects of a two-tap filter inside its carry chains, no pair sums, T formed as 32 O plus -c B from bit 5 up | "Refinement group datapath, fewer logic cells" |
| Cost sections | target in `SAMPLE_BITS + 7` bits, accumulator cleared in its chain, pair signs folded into the adders | "Refinement group datapath, fewer logic cells" |
| Cost sections | lane difference as wide as the target, since a context's weights sum to 8, and the group benches' targets drawn as a context can hold them | "Cost section lanes as wide as the target" |
| Core control tables | the engine's job and late context tables, the index decision's best table and the searched result queue in 15 of the block RAMs that the window stores freed | "Core control tables in block RAM" |
| Context engine | cost tables without a read-write bypass, one-chain oldest-context search, parameter tables read where used, costs picked inside the rate adders | "Context engine area" |
| Other core control | job store and CTU buffer memories without a read-write bypass, narrower counts and window tests, tags and counts in LUT RAM | "Core control area at 8-bit samples" |

The memories that drop Yosys's read-write bypass (`no_rw_check`) each have a simulation assertion that stops the bench if a used read meets a write of its word, seen to fire on a planted fault. The same attribute on the groups' step result queues was tried and had no effect, since Yosys still formed the bypass, so it was taken out again.

## Whole design

`flow/synth.sh` and `flow/pack.sh` at 8-bit samples and 208 window rows:

| Netlist | LUT4 | CCU2C | LUTs with carry and RAM | Flip-flops | Block RAM | Multipliers | Logic cells packed |
|---|---|---|---|---|---|---|---|
| ad4c7ea | 41,595 | 14,621 | 72,127 | 65,905 | 206 | 150 | 75,799 (90.6%) |
| 10731fb, first merge | 32,165 | 14,208 | 61,843 | 61,122 | 190 | 150 | 65,282 (78.0%) |
| d5af1cf, the groups and core control outside the engine's last cuts | 31,774 | 14,246 | 61,528 | 61,011 | 190 | 150 | 64,436 (77.0%) |
| 3157f55, lanes as wide as the target | 31,512 | 13,714 | 60,202 | 60,310 | 190 | 150 | 63,170 (75.5%) |
| d9a48ba, core control tables in block RAM | 30,951 | 13,706 | 59,157 | 60,049 | 205 | 150 | 61,183 (73.2%) |

By instance, in logic cells as Yosys counts them (LUT4, two per CCU2C, six per distributed RAM block):

| Instance | ad4c7ea | 3157f55 |
|---|---|---|
| core.refine0.window, core.refine1.window | 7,798, 7,788 | 6,571, 6,571 |
| bilinear stage, each group | 7,560 | 6,056 |
| target builder, each group | 2,848 | 1,894 |
| cost section, each of 9 | 1,561 | 1,344 or 1,345 |
| core.engine | 6,000 | 4,780 |
| core.receiver | 2,786 | 2,439 |
| core.index_decision | 1,312 | 1,017 |
| core.records | 1,101 | 1,077 |
| core.launcher | 909 | 816 |
| core.ctu_buffer | 826 | 615 |
| core.store | 811 | 516 |

The requirements' 50,700 LUTs is still missed, by 17%. The plan's line of 80% of the logic cells is now met.

## Checks

The lint, the unit benches of the window store and cost section, the carry-chain adder proofs and the core bench (21 of 21 runs at each width, every trace byte-identical to 1d5f082) ran on the merged tree 3157f55, and CI passed from clean clones of b528328 in 358 s and of d9a48ba in 418 s. The directed group bench passed its 4 runs (both lists at both widths) on d9a48ba, and the two-group bench ran only on the branch that narrowed the lanes. The core alone, synthesized from b528328 (every cut but the lane width), ran the core bench on its netlist with the block RAM model, which now takes the 36-bit write beside the 18-bit read (`tb/netlist/core.sh`): `crossfade_ra` passed 34 of 34 results in 52,451 cycles per picture and `mixed_random_ra` 309 of 309 in 75,424, the RTL's counts. The whole-design netlist of 3157f55 passed the top-level case `crossfade_ra` at 8 bits (34 of 34 results, `tb/netlist/run.sh` with `NETLIST_JSON`). The core bench on d9a48ba gave 21 of 21 runs at each width with every trace byte-identical to 1d5f082. On the RTL of d9a48ba the core netlist passed both core cases again with the same cycle counts, and the whole-design netlist passed `crossfade_ra` at the top level (34 of 34 results). The 10-bit build was not synthesized.
