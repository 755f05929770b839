# Context engine and receive unit at 160 MHz out of context

After the second pass over core control (Core control out of context at 160 MHz, second pass), every core
control unit met 160 MHz out of context on seeds 1, 2 and 3 except the context engine (`core_engine`) and the
receive unit (`core_rx`). Both were timed again on d805d1a with the committed command:

```
flow/ooc/unit.sh core_engine SEED
flow/ooc/unit.sh core_rx SEED
```

The script now asks nextpnr for its detailed timing report as well. The report gives the arrival time at every
register input, so each run shows every failing endpoint and not only the worst path. The flag changes no
result, and the figures of d805d1a came out the same to the last digit with and without it.

## Cause

The routed worst paths of d805d1a carry one long route each, and several of these routes are far slower than
their distance explains. On seed 2 of the receive unit a route of one column takes 1.27 ns, and on seed 3 of the
engine a route of four columns and one row takes 2.86 ns. The placement estimate that nextpnr prints before routing is
higher than the routed figure on four of the six runs, by up to 13%:

| Unit | Seed | Placement estimate (MHz) | Routed (MHz) |
|---|---|---|---|
| core_engine | 1 | 154.7 | 148.3 |
| core_engine | 2 | 149.2 | 153.9 |
| core_engine | 3 | 159.5 | 154.6 |
| core_rx | 1 | 171.9 | 160.7 |
| core_rx | 2 | 168.7 | 146.1 |
| core_rx | 3 | 161.6 | 162.2 |

On the engine, router2 starts with about 5,500 overused wires and needs 26 to 62 iterations to resolve them, and
it resolves them by detours on nets that are timing critical. The same netlists were routed again with the
other routers on the same placements, which the placer gives for a seed whatever the router. The whole-design
flow routes with router1.

| Unit | router2, as in the script | router2 with `--tmg-ripup` | router1 |
|---|---|---|---|
| core_engine, seeds 1 to 3 (MHz) | 148.3, 153.9, 154.6 | 162.9, 159.7, 161.6 | 174.2, 166.6, 172.2 |
| core_rx, seeds 1 to 3 (MHz) | 160.7, 146.1, 162.2 | 160.7, 158.9, 157.3 | 176.2, 180.7, 177.0 |

With router1 both units meet 160 MHz on every seed with 4% to 13% to spare, and router1 took 10.5 s against
14.0 s for router2 on seed 1 of the engine. With router1 the engine's worst path on seed 2 is the job table's
block RAM into the predictor select of stage 2 (6.00 ns), and the receive unit's on seed 2 is the drain copies
into the lead word verdicts (5.53 ns), both without a detour.

The other core control units were timed on d805d1a with a copy of the script that differs only in the router, and
each of them meets 160 MHz with router1 on every seed too:

| Unit | router1 (MHz), seeds 1 to 3 |
|---|---|
| core_index | 182.0, 185.4, 186.3 |
| core_records | 180.8, 167.9, 184.4 |
| core_job_store | 183.6, 192.6, 194.3 |
| core_launcher | 192.0, 218.7, 206.6 |
| core_pages | 187.9, 178.1, 200.9 |
| core_ctu_buffer | 197.0, 187.7, 197.0 |
| core_params | 277.2, 281.3, 283.6 |
| core_ids | 301.6, 309.1, 297.2 |
| core_fifo | 353.2, 343.5, 351.6 |

```
Info: Max frequency for clock 'clk': 168.69 MHz (PASS at 160.00 MHz)      core_rx, seed 2, placed
ERROR: Max frequency for clock 'clk': 146.11 MHz (FAIL at 160.00 MHz)     core_rx, seed 2, router2
Info: Max frequency for clock 'clk': 180.67 MHz (PASS at 160.00 MHz)      core_rx, seed 2, router1
```

## Changes measured and not kept

Each routed worst path was read, its cause changed in the RTL, and the unit timed again on the three seeds.
Every change below was meant to keep every cycle, and each flag formed a cycle ahead had a simulation check
against its live value, but none was run on the core bench, because none was kept.

For the engine the changes were made in this order, each on top of the ones before:

| Step | Change | Logic cells | Flip-flops | Placed (MHz), seeds 1 to 3 | Routed (MHz), seeds 1 to 3 |
|---|---|---|---|---|---|
| d805d1a | | 4,443 | 4,958 | 154.7, 149.2, 159.5 | 148.3, 153.9, 154.6 |
| 1 | predictor picked inside the stage 3 subtractions, comparison sign taken from the carry chain, winner's cost picked in stage 12 | 4,386 | 5,164 | 167.8, 166.1, 168.2 | 130.7, 156.5, 111.1 |
| 2 | two copies of each cost instead of one for each comparison | 4,377 | 4,760 | 173.8, 164.4, 170.0 | 148.4, 136.7, 153.6 |
| 3 | x, y and stop choices from two halves, three LUTs deep | 4,394 | 4,764 | 171.4, 161.1, 150.6 | 137.9, 149.1, 152.0 |
| 4 | third cost copy for the choice, three comparison copies instead of four, page search in two chains, ring mask held apart from its copies | 4,664 | 5,027 | 159.9, 157.7, 173.0 | 134.0, 145.6, 143.9 |
| 5 | one register for each comparison, at the end of its chain | 4,649 | 5,009 | 161.1, 156.4, 156.8 | 150.8, 146.7, 127.8 |

The placement estimate rose to between 150.6 and 173.8 MHz, but every step routed worse than d805d1a on at least
one seed. The worst paths after each step were again single long routes in otherwise short paths, such as the
stage 9 adder into a cost copy nine columns away in 4.99 ns (step 1, seed 3, 9.00 ns) or in 3.34 ns (step 5,
seed 3, 7.82 ns). With router1 the netlist of step 5 gives 174.1, 174.8 and 180.9 MHz, against 174.2, 166.6 and
172.2 MHz for d805d1a, for 206 more logic cells.

For the receive unit:

| Step | Change | Logic cells | Flip-flops | Placed (MHz), seeds 1 to 3 | Routed (MHz), seeds 1 to 3 |
|---|---|---|---|---|---|
| d805d1a | | 2,485 | 1,885 | 171.9, 168.7, 161.6 | 160.7, 146.1, 162.2 |
| 1 | number after `covered` kept beside it, short CTU end flag registered, row match a cycle ahead of the check slot | 2,526 | 1,904 | 175.7, 181.8, 177.3 | 165.1, 151.8, 155.5 |
| 2 | flags for the last two word counts before the count wraps | 2,528 | 1,906 | 183.5, 164.9, 181.7 | 159.1, 167.1, 152.6 |
| 3 | word count picked by the pair verdict, job counts enabled from the packet decodes | 2,543 | 1,906 | 174.0, 174.9, 179.6 | 160.1, 157.2, 163.9 |
| 4 | first check slot reduced in the first cycle of phase 5 | 2,528 | 1,918 | 183.7, 149.6, 158.2 | 166.3, 157.9, 145.8 |

Step 1 took the gap compare of seed 2 off the worst paths, and the later steps each removed the path that had become the worst,
but the slowest seed stayed between 145.8 and 157.2 MHz. With router1 the netlist of step 4 gives 163.8, 177.7
and 160.6 MHz, below d805d1a on every seed.

Neither unit improved on the committed command, so the RTL of both is that of d805d1a.

## Results

| Unit | Seed | Logic cells | Flip-flops | Before (MHz) | After (MHz) |
|---|---|---|---|---|---|
| core_engine | 1 | 4,443 | 4,958 | 148.3 | 148.3 |
| core_engine | 2 | 4,443 | 4,958 | 153.9 | 153.9 |
| core_engine | 3 | 4,443 | 4,958 | 154.6 | 154.6 |
| core_rx | 1 | 2,485 | 1,885 | 160.7 | 160.7 |
| core_rx | 2 | 2,485 | 1,885 | 146.1 | 146.1 |
| core_rx | 3 | 2,485 | 1,885 | 162.2 | 162.2 |

Logic cells are TRELLIS_COMB after packing. The engine keeps its 18 DP16KD and 5 MULT18X18D, and the receive
unit its one MULT18X18D.

### Worst paths

Before and after are the same runs, since neither the RTL nor the placement changed.

| Unit | Seed | Worst path |
|---|---|---|
| core_engine | 1 | multiplier output, 2.01 ns route, stage 9 adder, 3.22 ns route of eight rows to a comparison's cost copy (6.74 ns) |
| core_engine | 2 | comparison cost copy, 2.72 ns route of three rows, compare chain, 1.44 ns route, one LUT, comparison copy (6.50 ns) |
| core_engine | 3 | ring mask copy, 2.86 ns route of four columns, page search chain, one LUT, `first_waiting` (6.47 ns) |
| core_rx | 1 | `current_buffer`, 1.81 ns route, five LUTs, `slot_live` (6.22 ns) |
| core_rx | 2 | `covered`, the gap subtraction and its test, 1.27 ns route of one column, `end_gap` (6.84 ns) |
| core_rx | 3 | `word_count`, six LUTs, a lead word verdict copy (6.16 ns) |

```
clk-to-q  0.40  0.40 Source covered_TRELLIS_FF_Q_3.Q
routing   1.46  1.85 Net covered[4] (39,6) -> (45,4)
...
logic     0.33  3.46 Source end_gap_..._CCU2C_COUT$CCU2_COMB0.F
routing   1.27  4.73 Net end_gap_..._CCU2C_COUT_S1[2] (47,4) -> (48,4)      core_rx, seed 2
```

Besides these, the failing endpoints of the engine fall in eight groups over the three seeds: the comparison
cost copies, the comparison registers, `best_cost12`, `best12`, `stop12`, the group cost register of stage 9,
the stage 3 predictors and the page search. Each group fails on one or two seeds only.

## Checks

| Check | Result |
|---|---|
| Core bench, 24 runs at 10 bits | 24 passed, every trace byte-identical to that of 350a17d |
| Core bench, 24 runs at 8 bits | 24 passed, every trace byte-identical to that of 350a17d |
| `tools/lint.sh` | passed |

```
TRACE_DIR=/var/cache/bcw-traces/c160-10 CORE_BUILD=build/core BUILD_JOBS=3 tb/core/run.sh
TRACE_DIR=/var/cache/bcw-traces/c160-8 SAMPLE_BITS=8 CORE_BUILD=build/core8 BUILD_JOBS=3 tb/core/run.sh
```

## Not run or not checked

The link, board and top-level benches were not run, because core_rx and the link are unchanged. The long rate
streams were not rerun, because no cycle changed. The measured changes were timed only, without the core bench or
simulation checks, and are not in the tree. The units were timed alone with their ports unconstrained, as in the
earlier passes. The whole design was not synthesized, placed or routed. The committed script still routes with
router2, so by its own figures the engine and the receive unit still miss 160 MHz.

## Script routed with router1

`flow/ooc/unit.sh` now routes with router1, the router of the whole-design flow (`ROUTER=router2` gives the
earlier figures). The committed command on d805d1a's RTL then gives the router1 figures above to the last digit:

| Unit | Seeds 1 to 3 (MHz) |
|---|---|
| core_engine | 174.22, 166.61, 172.18 |
| core_rx | 176.24, 180.67, 177.02 |

```
Info: Max frequency for clock 'clk': 166.61 MHz (PASS at 160.00 MHz)      core_engine, seed 2
```

So every core control unit meets 160 MHz out of context on three seeds with the flow's router. The routes
between the units are not timed out of context.
