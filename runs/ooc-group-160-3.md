# Refinement group at 160 MHz out of context, third round

On the merged tree's group RTL (runs of f767db7, whose group differs from 33ce4e5 only in how the build word constant
is spelled), group 1 routed at 165.51 and 150.15 MHz on seeds 1 and 2, and group 0 at 135.43, 165.15 and 165.73 MHz
on seeds 1 to 3. Group 1 seed 3 did not finish routing. Seed 1 of each group took 58 to 83 minutes of router1. The
worst path of group 1 seed 2 ran from the step frame register through 3.73 ns of routing into the first filter of
bilinear engine B and its two carry chains. Five commits, each exact in every cycle, remove that path and four
paths that took its place in later runs. The final tree, 79e95ff, still misses 160 MHz. Group 1 routes at 170.71,
154.94 and 154.06 MHz on seeds 1 to 3, each within 27 minutes of router1, and group 0 at 149.23 MHz on seed 2
(165.15 before).

Every run used the command below at 8-bit samples and 208 window rows, with `LIST=0` for group 0. Each ran from a
`git archive` of its commit under `nice`, up to five side by side, on a machine shared with other place-and-route
work.

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 1" flow/ooc/ooc.sh refine_group SEED NAME
```

## Cause

One frame register of 7 rows by 11 samples fed both bilinear engines. Engine A reads rows 1 to 5 over every column
and engine B rows 0 to 6 over columns 1 to 9, and in each engine a sample goes to two filters and five carry chain
inputs. The static placer put the register between the engines, 47 columns from engine B's filters on
seed 2. The first filter of a row is two carry chains in series, so the route and both chains fell in one cycle.

Once the frame was split, the worst paths were four that earlier records had named or that the same kind of cause
produced. The result select was formed once by the queues and carried four LUTs across the group to its copies by the
result register. The plan of a waiting command formed its last tile as the tile count less one, a carry chain after
the shift. The step walk compared its tile index plus one with the last tile, an adder and a compare in front of
the last-tile, final-slot and priming flags. The command ready took the step port through the build load beside the
build walk and back to the command register.

## Changes

| Commit | Change |
|---|---|
| 913470c | The step frame is captured by one register copy per row of filters (`capture_copy`), five rows of 11 samples for engine A and seven rows of 9 samples for engine B, each with its own copy of the capture control. The select between the wide and the tall frame stays shared, because its cycle from the window block has only that LUT. In simulation each copy is compared in every cycle with one frame register. |
| 2ecf014 | The frame copy check runs in one process per row, because Icarus takes a part select of a frame row only at a constant index. The four-state run failed to compile on 913470c. |
| 31ccdb2 | Each copy of the result select (`result_select`, one per 32-bit word) forms the queues' next waiting flags and the bypass again from the registered flags, so that only registers cross the group to the copies. |
| a80ba38 | A plan's last tile is `~(16'hFFFF << shift)`, the mask below the power-of-two tile count, instead of the count less one. |
| fe79613 | The step walk counts the tiles left beside its tile index. The last-tile, final-slot and priming flags compare that count with one instead of the index plus one with the last tile. |
| 79e95ff | The command ready is formed once with the step port taken and once with it free, and the port selects between them last in a `late_select` LUT. |

## Runs

| Run | Commit | Group | Seed | Estimate (MHz) | Routed (MHz) | Router1 time | LUT4 | Flip-flops | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| f767-g1-s1 | f767db7 | 1 | 1 | 139.63 | 165.51 | 4,990 s | 10,634 | 21,977 | window store write word to a bank's block RAM, one route of 5.47 ns |
| f767-g1-s2 | f767db7 | 1 | 2 | 121.11 | 150.15 | 1,640 s | 10,634 | 21,977 | step frame to engine B's pair adder and adder, 3.73 ns of one route |
| f767-g1-s3 | f767db7 | 1 | 3 | 112.02 | not routed | over 6,216 s | 10,634 | 21,977 | 150 arcs left when its log ends |
| f767-g0-s1 | f767db7 | 0 | 1 | 111.61 | 135.43 | 3,461 s | 10,356 | 20,802 | window store bank row select to a bank's read address, one route of 6.69 ns |
| f767-g0-s2 | f767db7 | 0 | 2 | 156.32 | 165.15 | 1,491 s | 10,356 | 20,802 | step tile plus one through the compare to `step_prime_ready` |
| f767-g0-s3 | f767db7 | 0 | 3 | 140.27 | 165.73 | 693 s | 10,356 | 20,802 | `step_final` through the step load and the pending flag to `cmd_ready` |
| h1-s1 | 913470c | 1 | 1 | 135.45 | 158.03 | 768 s | 10,591 | 22,292 | command register through the plan's tile count and last tile chain to `build_pending` |
| h1-s2 | 913470c | 1 | 2 | 104.07 | 145.65 | 588 s | 10,591 | 22,292 | `step_waiting` through the queues' next flags to a result select copy, four LUTs and 5.75 ns of routing |
| h1-s3 | 913470c | 1 | 3 | 127.93 | 168.61 | 696 s | 10,591 | 22,292 | step tile plus one through the compare to `step_prime_ready` |
| h0-s2 | 913470c | 0 | 2 | 109.81 | 134.19 | 613 s | 10,313 | 21,117 | `step_mark` through the trail compare, one route of 2.92 ns, to `step_paused` |
| k1-s1 | 31ccdb2 | 1 | 1 | 117.66 | 164.55 | 2,192 s | 10,631 | 22,292 | step tile plus one through the compare to `step_final` |
| k1-s2 | 31ccdb2 | 1 | 2 | 154.97 | 174.98 | 1,090 s | 10,631 | 22,292 | command register through the plan's last tile chain to `build_pending`, 5.72 ns |
| k1-s3 | 31ccdb2 | 1 | 3 | 138.66 | stopped | over 2,033 s | 10,631 | 22,292 | 153 arcs left, over 30 minutes in the last 600 |
| k0-s2 | 31ccdb2 | 0 | 2 | 135.67 | 146.56 | 685 s | 10,348 | 21,117 | step tile plus one through the compare and four LUTs to `step_at_last` |
| m1-s3 | fe79613 | 1 | 3 | 112.17 | 138.99 | 529 s | 10,662 | 22,302 | `step_active` through the step port, the build load and the pending flag to `cmd_ready`, two routes of 1.92 and 1.95 ns |
| m0-s2 | fe79613 | 0 | 2 | 155.59 | 168.24 | 506 s | 10,376 | 21,127 | step queue block RAM output through its one LUT to `result` |
| m1-s1 | fe79613 | 1 | 1 | 147.99 | stopped | over 1,891 s | 10,662 | 22,302 | 60,538 arcs left, stopped to make room for seed 1 of 79e95ff |
| m1-s2 | fe79613 | 1 | 2 | 140.85 | 157.90 | 1,435 s | 10,662 | 22,302 | window store edge slot select to a bank's read address, one route of 5.64 ns |
| n1-s1 | 79e95ff | 1 | 1 | 145.33 | 170.71 | 1,161 s | 10,665 | 22,302 | step queue block RAM output (4.26 ns) through one route of 1.30 ns and its one LUT to `result` |
| n1-s2 | 79e95ff | 1 | 2 | 129.53 | 154.94 | 729 s | 10,665 | 22,302 | `incoming_valid` through the dispatch, the build's pending flag with the port free and the ready's select to `cmd_ready`, six LUTs |
| n1-s3 | 79e95ff | 1 | 3 | 130.09 | 154.06 | 1,585 s | 10,665 | 22,302 | `incoming_build` through the dispatch, the build's pending flag with the port taken and the ready's select to `cmd_ready`, six LUTs |
| n0-s2 | 79e95ff | 0 | 2 | 127.34 | 149.23 | 1,031 s | 10,378 | 21,127 | step queue block RAM output (4.26 ns) through one route of 2.14 ns and its one LUT to `result` |

The f767db7 runs were made on the merged tree before this work and are read from their logs. LUT4 and flip-flop
counts are those of the Yosys netlist. Every run uses 77 block RAMs and 72 multipliers.

| Group | Seed | Before, f767db7 (MHz) | After, 79e95ff (MHz) |
|---|---|---|---|
| 1 | 1 | 165.51 | 170.71 |
| 1 | 2 | 150.15 | 154.94 |
| 1 | 3 | not routed (150 arcs left after 6,216 s) | 154.06 |
| 0 | 1 | 135.43 | not run |
| 0 | 2 | 165.15 | 149.23 |
| 0 | 3 | 165.73 | not run |

## Worst paths

Before, group 1 seed 2 (f767db7):

```
clk-to-q  0.40  0.40 Source step_frame_TRELLIS_FF_Q_5.Q
 routing  3.73  4.12 Net step_frame[40] (73,48) -> (120,48)
   logic  0.35  4.48 Source bilinear.g_across_b_row[0].g_across_b[3].filter.pair_adder.g_cell[0].chain$CCU2_COMB0.FCO
   logic  0.33  4.92 Source bilinear.g_across_b_row[0].g_across_b[3].filter.pair_adder.g_cell[3].chain$CCU2_COMB0.F
 routing  0.88  5.80 Net bilinear.g_across_b_row[0].g_across_b[3].filter.pair_adder.g_cell[3].chain_S0 (121,48) -> (120,47)
   logic  0.33  6.54 Source bilinear.g_across_b_row[0].g_across_b[3].filter.adder.g_cell[4].chain$CCU2_COMB0.F
   setup  0.00  6.66 Source bilinear.across_b_TRELLIS_FF_Q_91.DI     150.15 MHz
```

No run after 913470c has a frame path as its worst. The paths that followed, with their fixes:

```
clk-to-q  0.40  0.40 Source step_waiting_TRELLIS_FF_Q.Q
 routing  1.23  1.63 Net emit_step (60,8) -> (38,8)
 routing  2.12  4.44 Net build_waiting_next (38,8) -> (77,11)
 routing  1.68  6.30 Net emit_build_next (77,11) -> (106,12)
   setup  0.00  6.87 Source g_select_copy[2].copy.q_TRELLIS_FF_Q.M   h1-s2, 145.65 MHz, fixed by 31ccdb2

clk-to-q  0.40  0.40 Source step_tile_TRELLIS_FF_Q.Q
   logic  0.29  2.28 Source step_tile_TRELLIS_FF_Q_DI_CCU2C_S1_4$CCU2_COMB1.F
   logic  0.18  6.70 Source step_at_last_next_LUT4_Z.F
   setup  0.00  6.82 Source step_at_last_TRELLIS_FF_Q.DI              k0-s2, 146.56 MHz, fixed by fe79613

clk-to-q  0.40  0.40 Source step_active_TRELLIS_FF_Q.Q
   logic  0.18  1.25 Source step_port_LUT4_Z.F
 routing  1.92  3.18 Net ... (88,40) -> (57,36)
   logic  0.18  3.90 Source build_load_LUT4_Z.F
 routing  1.95  5.85 Net ... (57,36) -> (90,41)
   logic  0.18  7.08 Source ready_next_LUT4_Z.F
   setup  0.00  7.20 Source cmd_ready_TRELLIS_FF_Q.DI                 m1-s3, 138.99 MHz, fixed by 79e95ff
```

On the final tree, group 1 seeds 2 and 3 fail on the two sides of the command ready, each of which still takes the
dispatch twice, and group 0 seed 2 on the route from the step queue's block RAM to the result. The same block RAM
path was the worst of m0-s2 at 168.24 MHz with a route of 1.38 ns, so its length is set by where the placer puts the
result register:

```
clk-to-q  0.40  0.40 Source incoming_valid_TRELLIS_FF_Q.Q
   logic  0.18  2.01 Source dispatch_build_LUT4_Z.F
 routing  0.82  2.83 Net dispatch_build (35,20) -> (35,35)
   logic  0.18  3.01 Source incoming_valid_LUT4_B.F
 routing  1.14  4.15 Net incoming_valid_LUT4_B_Z[2] (35,35) -> (38,21)
   logic  0.18  5.70 Source ready_select.d0_LUT4_Z.F
   logic  0.18  6.34 Source ready_select.g_bit[0].u_select.F
   setup  0.00  6.45 Source cmd_ready_TRELLIS_FF_Q.DI                 n1-s2, 154.94 MHz

clk-to-q  4.26  4.26 Source step_results.0.1.DOB11
 routing  2.14  6.40 Net queue_word[65] (55,22) -> (97,23)
   logic  0.18  6.58 Source g_take[65].g_other.u_take.F
   setup  0.00  6.70 Source result_TRELLIS_FF_Q_123.DI                n0-s2, 149.23 MHz
```

## Checks

After 31ccdb2, fe79613 and 79e95ff the core bench ran all 25 runs at 10-bit and at 8-bit samples with `TRACE_DIR`
(`tb/core/run.sh`, and `SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh`). Every run passed, and all 50 traces
were byte-identical to those of 33ce4e5, made from a copy of that commit before any change. 913470c was checked the
same way, and 2ecf014 and a80ba38 only together with the commit after each. Lint passes on every commit. On 79e95ff
the unit benches pass (68,142 checks), the Icarus four-state run passes, and the group smoke benches pass (14 runs).

Each new simulation check was seen to fail on a planted fault in a copy of the tree, one run of `crossfade_ra` at
8 bits each:

| Fault | What fired |
|---|---|
| Engine B's frame copies load on every read, priming reads too | `refine_group 1: engine B copy of frame row 1 differs` |
| Engine A's frame copies load on every read | `refine_group 1: engine A copy of frame row 1 differs` |
| The tiles-left count loads the last tile plus one | `refine_group 1: tiles left 32 and last-tile flag 0 at tile 0 of 31` |
| The last-tile mask of a wide command shifts by `w + h - 4` | `refine_group 0: last tile 63 of 32 tiles` |

The result select copies and the ready are covered by the existing checks, which fired on faults in the new logic
too: with the bypass left out of `result_select`, `refine_group 1: result selects 111111 000000, emit of a build 0,
bypass 1`, and with the two ready inputs of the port select swapped, `refine_group 0: registered ready 0, reference 1`.

## Not met and not run

The 160 MHz target is not met on the final tree. Group 1 passes on seed 1 only, and group 0 fails on seed 2, which
passed before. Each fix removed the path it was aimed at, and no later run failed on a frame, result select,
last-tile or step port path, but every round placed the group differently and another path of the same kind, a route
of 1 to 6 ns in front of one to six LUTs, took the lead. Three seeds do not bound this group, whose figure moved by
up to 30 MHz between seeds of one netlist here as in the earlier rounds.

Fixes found but not made in the time, each cycle-exact:

- Take the dispatch once in each side of the command ready. When the held command is not dispatched, no command
  enters a pending register, so only the side of an accepted command needs the dispatch inside the pending flag,
  and there it can select last (n1-s2 and n1-s3, six LUTs from `incoming_valid` or `incoming_build`).
- Keep the step queue's result register and its select LUTs beside the block RAM, or read the block RAM a cycle
  earlier into its output register, so that its 4.26 ns clock-to-output meets no long route (n0-s2).
- Copy the window store's edge slot and bank row selects per row bank, as its other selects are, so that no single
  register drives bank addresses 50 to 75 columns apart (m1-s2, and group 0 seed 1 on f767db7).

Not run or not checked:

- Every run of the final tree finished routing. Group 1 seed 3 of f767db7 has no routed figure.
- Group 1 seed 3 of 31ccdb2 was stopped after 2,033 s of router1 with 153 arcs left, more than 30 minutes after it
  reached its last 600. Group 1 seed 1 of fe79613 was stopped after 1,891 s with 60,538 arcs left, to make room for
  seed 1 of the final tree under the limit of five runs.
- Group 0 ran on seed 2 only in this round. Seeds 1 and 3 of group 0 were not run after f767db7.
- The frame copies hold 41 samples more than the one frame register, and add 315 flip-flops to each group at 8 bits.
  At 10 bits they add about 410 per group, twice in the whole design. That width was not synthesized. LUT4 counts
  grow by 31 in group 1 and by 22 in group 0.
- The step pause of group 0 still takes the build's trail compare, a carry chain, across the group (h0-s2, 134.19
  MHz). A registered compare would need the other group's passed count a cycle early, which is a port change and
  was not made.
- The plan of a waiting command still takes a 4-bit adder and a shifter from the command register to the pending
  registers, the worst path of k1-s2 at 5.72 ns.
- The 10-bit group, the 224-row group, hold, the netlist runs and the whole design were not run. The long rate
  streams were not run, because every change keeps each cycle and the 50 short traces are identical.
- The runs shared the machine with other work, so the router times are not comparable between runs.

## Group 0 seeds 1 and 3 on the merged tree

After the round was merged (987af70, whose group RTL is that of 79e95ff), group 0 ran on seeds 1 and 3 with the
command above, `LIST=0`, two side by side.

| Group | Seed | Estimate (MHz) | Routed (MHz) | Router1 time | Before, f767db7 (MHz) | Worst path |
|---|---|---|---|---|---|---|
| 0 | 1 | 120.06 | 146.31 | 786 s | 135.43 | `step_waiting` through the step queue's next distance, a carry chain and two LUTs into `step_distance`, 1.82 ns logic and 5.02 ns routing |
| 0 | 3 | 131.15 | 164.88 | 771 s | 165.73 | the command ready's late select into `cmd_ready` |

```
ERROR: Max frequency for clock 'clk': 146.31 MHz (FAIL at 160.00 MHz)      m987-g0-s1
Info: Max frequency for clock 'clk': 164.88 MHz (PASS at 160.00 MHz)       m987-g0-s3
```

On the merged tree group 0 thus routes at 146.31, 149.23 and 164.88 MHz on seeds 1 to 3 and group 1 at 170.71,
154.94 and 154.06 MHz, so two of the six runs meet 160 MHz, against three of five routed runs before the round.
Every run of the round routed within 27 minutes, where seed 1 of each group had taken 58 to 83 minutes and group 1
seed 3 had not finished.
