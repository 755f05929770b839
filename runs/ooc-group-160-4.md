# Refinement group at 160 MHz out of context, fourth round

On 76cefde, whose group RTL is that of 79e95ff, group 1 routes at 170.71, 154.94 and 154.06 MHz on seeds 1 to 3 and
group 0 at 146.31, 149.23 and 164.88 MHz (run record "Refinement group at 160 MHz out of context, third round").
That record named three paths that it did not fix: the dispatch taken twice in front of the command ready, the step
result queue's block RAM output in front of the result, and single select registers driving the addresses of window
banks far apart. Three commits fix them and three more fix the worst paths of the first run round, each exact in
every core bench trace. On the final tree, 1aa4c97, group 1 routes at 172.06, 157.16 and 171.85 MHz on seeds 1 to
3, and group 0 at 170.53 and 166.36 MHz on seeds 1 and 2 (146.31 and 149.23 before). Group 0 seed 3 had not
finished routing at the time limit (71,979 arcs left after 5,522 s of router1) and was stopped. Four of the five routed
runs of the final tree meet 160 MHz, and group 1 seed 2 misses by 2.84 MHz.

Every run used the command of the earlier records at 8-bit samples and 208 window rows, with `LIST=0` for group 0:

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 1" flow/ooc/ooc.sh refine_group SEED NAME
```

Each run was made from a `git archive` of its commit under `nice`, up to six side by side, on a machine shared with
other place-and-route work.

## Cause

The command ready took the dispatch twice. A held command that is not dispatched enters no walk's next-command
register, yet the held side of the ready formed the pending flags with the dispatch inside them, and the accepted
side formed them again. Synthesis merged both into six LUTs from `incoming_valid` and `incoming_build`. The step
queue's block RAM was read without its output register, so its 4.26 ns clock-to-output met a route of 1.3 to 2.1 ns
and a select LUT in front of `result`. In the window store, one register per row bank and one per word bank set the
bank addresses, and each drove seven or eight banks spread over 50 to 75 columns.

The first round of runs on 76217ee removed those paths and showed three more. The build walk compared its index
plus one with the last tile, a carry chain and four LUTs in front of `build_can_finish` (group 1 seed 1). The early
read pointer of the step queue took the waiting flag's next state through two carry chains (group 1 seed 3). The
counts' emit copy took the builder's finish across the group twice in one cycle, first to the queue flags and then
to the counts (group 1 seed 2).

## Changes

| Commit | Change |
|---|---|
| ec6488f | The command ready is formed by hand-placed LUTs (`lut_cell`). The held side takes no dispatch, and the accepted side takes it once, in the next register of the command's own kind. The room after each outcome (one result more, the same, one less) is kept in registers. The accept and then the step port select last. No register is more than five LUTs from `cmd_ready`. |
| f630e24 | The window store sets each bank row and slot a stage earlier, and the select stage holds one copy per bank (`register_copy`, 11 bits at 8-bit samples, 10 at 10-bit), whose input is a register. |
| 76217ee | The step queue's block RAM output is registered in the next cycle, beside the block RAM, and the read is issued a cycle earlier from copies of the take pointer and the queue flags. A result written in either of the two cycles before its take passes around the block RAM, and the result register keeps its cycle. |
| db81fdd | The build walk counts its tiles left and keeps a registered flag for the tile before the last, so the last-tile flags take no adder. |
| c4dbdef | The early read pointers are selected from the take pointer plus 0 to 3 by the takes of this cycle and the next, instead of two carry chains after the waiting flag. |
| 1aa4c97 | The counts' emit copy forms the waiting flags' next state again from the flags (`emit_copy`), so the builder's finish crosses the group once. |

## Runs

| Run | Commit | Group | Seed | Estimate (MHz) | Routed (MHz) | Router1 time | LUT4 | Flip-flops | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| p-g1-s1 | 76217ee | 1 | 1 | 124.95 | 154.06 | 775 s | 10,830 | 23,235 | build index plus one through a carry chain and four LUTs to `build_can_finish` |
| p-g1-s2 | 76217ee | 1 | 2 | 102.68 | 151.77 | 1,220 s | 10,830 | 23,235 | builder's finish through `build_waiting_next` to the counts' emit copy, routes of 3.72 and 1.78 ns |
| p-g1-s3 | 76217ee | 1 | 3 | 150.63 | 164.07 | 637 s | 10,830 | 23,235 | `step_finished` through the waiting flag's next state and two carry chains to the early read pointer copy |
| p-g0-s1 | 76217ee | 0 | 1 | 134.95 | stopped | over 2,112 s | 10,523 | 22,030 | 26,662 arcs left, stopped to make room for the final tree |
| p-g0-s2 | 76217ee | 0 | 2 | 146.26 | 174.37 | 830 s | 10,523 | 22,030 | window store edge position through the right edge sample select, five LUTs, to the edge bank's write word |
| p-g0-s3 | 76217ee | 0 | 3 | 144.03 | 173.19 | 427 s | 10,523 | 22,030 | the same path as p-g0-s2 |
| q-g1-s1 | 1aa4c97 | 1 | 1 | 142.33 | 172.06 | 734 s | 10,870 | 23,246 | `step_waiting` through the step queue's distance, a carry chain and three LUTs, to `step_distance_2` |
| q-g1-s2 | 1aa4c97 | 1 | 2 | 134.32 | 157.16 | 1,023 s | 10,870 | 23,246 | `step_write` through one route of 2.83 ns and the pointer compare of `step_single_next` to the early read copy |
| q-g1-s3 | 1aa4c97 | 1 | 3 | 134.43 | 171.85 | 1,036 s | 10,870 | 23,246 | command register through the plan of a waiting command, five LUTs, to `step_pending` |
| q-g0-s1 | 1aa4c97 | 0 | 1 | 140.04 | 170.53 | 5,498 s | 10,541 | 22,041 | engine B's frame copy through one route of 2.92 ns into its first filter's two carry chains |
| q-g0-s2 | 1aa4c97 | 0 | 2 | 128.70 | 166.36 | 1,154 s | 10,541 | 22,041 | engine A's frame copy through one route of 2.90 ns into its first filter's two carry chains |
| q-g0-s3 | 1aa4c97 | 0 | 3 | 125.74 | stopped | over 5,522 s | 10,541 | 22,041 | 71,979 arcs left, stopped at the time limit |

LUT4 and flip-flop counts are those of the Yosys netlist. Every run uses 77 block RAMs and 72 multipliers.

| Group | Seed | Before, 79e95ff (MHz) | After, 1aa4c97 (MHz) |
|---|---|---|---|
| 1 | 1 | 170.71 | 172.06 |
| 1 | 2 | 154.94 | 157.16 |
| 1 | 3 | 154.06 | 171.85 |
| 0 | 1 | 146.31 | 170.53 |
| 0 | 2 | 149.23 | 166.36 |
| 0 | 3 | 164.88 | not routed (71,979 arcs left after 5,522 s) |

| Group | LUT4, 79e95ff | LUT4, 1aa4c97 | Flip-flops, 79e95ff | Flip-flops, 1aa4c97 |
|---|---|---|---|---|
| 1 | 10,665 | 10,870 | 22,302 | 23,246 |
| 0 | 10,378 | 10,541 | 21,127 | 22,041 |

The bank copies add about 600 flip-flops per group at 8 bits, and the registered block RAM output and the result
written two cycles before the take add 334.

## Worst paths

No run of this round has one of the three paths named by the third round as its worst. The first round's runs showed
these, each fixed by a later commit:

```
clk-to-q  0.40  0.40 Source build_index_TRELLIS_FF_Q.Q
   logic  0.33  1.87 Source build_index_TRELLIS_FF_Q_DI_CCU2C_S1_1$CCU2_COMB0.F
   logic  0.18  4.15 Source build_at_last_LUT4_C_Z_LUT4_Z.F
 routing  1.13  6.19 Net build_at_last_LUT4_A_Z_LUT4_C_Z[3] (97,19) -> (94,16)
   setup  0.00  6.49 Source build_can_finish_TRELLIS_FF_Q.DI        p-g1-s1, 154.06 MHz, fixed by db81fdd

clk-to-q  0.40  0.40 Source builder.out_done_TRELLIS_FF_Q.Q
 routing  3.72  4.12 Net build_finished (78,52) -> (117,11)
   logic  0.18  4.51 Source build_waiting_next_LUT4_Z.F
 routing  1.78  6.29 Net build_waiting_next (117,11) -> (102,26)
   setup  0.00  6.59 Source emit_copy.q_TRELLIS_FF_Q.DI              p-g1-s2, 151.77 MHz, fixed by 1aa4c97

clk-to-q  0.40  0.40 Source step_finished_TRELLIS_FF_Q.Q
 routing  1.42  1.82 Net step_finished (96,4) -> (73,4)
 routing  1.08  3.07 Net step_waiting_next (73,4) -> (68,5)
   logic  0.33  5.98 Source address_copy_d_CCU2C_S0$CCU2_COMB0.F
   setup  0.00  6.09 Source address_copy.q_TRELLIS_FF_Q_6.DI         p-g1-s3, 164.07 MHz, fixed by c4dbdef
```

On the final tree group 1 seed 2 fails on the pointer compare inside `step_single_next`, which 76217ee also copies
to the block RAM's address. The placer put that compare beside the copy, 66 columns from the write pointer:

```
clk-to-q  0.40  0.40 Source step_write_TRELLIS_FF_Q.Q
 routing  2.83  3.22 Net step_write[0] (99,83) -> (33,83)
   logic  0.18  3.40 Source base_up_next_LUT4_Z_3_B_LUT4_Z_D_LUT4_Z.F
   logic  0.18  6.00 Source step_single_next_LUT4_Z.F
 routing  0.36  6.36 Net step_single_next (33,81) -> (34,81)
   setup  0.00  6.36 Source address_copy.q_TRELLIS_FF_Q_12.M        q-g1-s2, 157.16 MHz
```

The other worst paths of the final tree pass. They are the step queue's distance (q-g1-s1, 5.81 ns), the plan of a
waiting command into `step_pending` (q-g1-s3, 5.82 ns, the path of k1-s2 in the third round) and engine A's frame
copy into its first filter (q-g0-s2, 6.01 ns, with a route of 2.90 ns), and engine B's the same way (q-g0-s1,
5.86 ns).

## Checks

After each commit the core bench ran all 25 runs at 10-bit and at 8-bit samples with `TRACE_DIR` (`tb/core/run.sh`,
and `SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh`), each from a copy of the tree. Every run passed, and all
50 traces were byte-identical to those of 76cefde, made from a copy of that commit before any change. On 1aa4c97
lint passes, the unit benches pass (68,142 checks), the Icarus four-state run passes and the group smoke benches
pass (14 runs).

Each new check was seen to fail on a planted fault in a copy of the tree, one run of `crossfade_ra` at 8 bits each.
The faults of the first four rows were planted in 76217ee's RTL before one declaration was moved up for Yosys, which
changes no logic, the next two in c4dbdef's and the last in 1aa4c97's.

| Fault | What fired |
|---|---|
| The emit-only outcome keeps `room_down` | `refine_group 0: room flags 111 for 0 results outstanding` |
| The bypass of the write two cycles before uses distance 1 after a take | `refine_group 1: bypass of the write before from the distance 1` |
| The early read pointer leaves out the next waiting flag | `refine_group 1: queue address 0 two cycles ahead, take pointer 1` |
| The held side's LUT drops one minterm (`LUT_HELD_BUSY` 5DD5) | `refine_group 0: registered ready 0, reference 1` |
| The build's flag compares the tiles left with 3 | `refine_group 0: build tiles left 2 and flag 1 at tile 29 of 31` |
| The upper early read pointer takes the lower sum | `refine_group 1: queue address 0 two cycles ahead, take pointer 1` |
| The emit copy leaves out the build queue | `refine_group 0: emit copy 0, emit 1` |

Two faults fired nothing. With the accept-only outcome keeping `room_up`, the flag stays set while fewer than 31
results are outstanding, which holds in `crossfade_ra`. With the bypass of the write two cycles before left out of
`take_read`, all 25 runs at 8 bits passed with identical traces, so that fault is equivalent on every bench case (see
below).

## Not met and not run

The 160 MHz target is not met on the final tree. Group 1 seed 2 misses by 2.84 MHz, and group 0 seed 3 has no
routed figure. Every run of the third round's final tree routed within 27 minutes. Here group 0 seed 1 took 92
minutes of router1 on 1aa4c97 and had 26,662 arcs left after 35 minutes on 76217ee, and seed 3 was stopped after
92 minutes on 1aa4c97, though it had routed in 7 minutes on 76217ee. To see whether the bank copies slow the
routing, group 0 seed 1 was run once more on f630e24, before the step queue changes. It routed at 173.43 MHz in
426 s of router1, so the bank copies alone do not. On ec6488f, with the new ready alone, it routed at 150.94 MHz
in 1,920 s. Its worst path ran from the counts' emit copy through the room LUT, which the placer put 52 columns from the other
ready LUTs:

```
clk-to-q  0.40  0.40 Source emit_copy.q_TRELLIS_FF_Q.Q
 routing  1.57  1.96 Net count_emit (30,47) -> (30,24)
   logic  0.18  2.14 Source u_room_held.u_lut.F
 routing  3.01  5.15 Net room_held (30,24) -> (82,15)
   logic  0.18  5.87 Source u_ready_free.u_lut.F
   setup  0.00  6.62 Source cmd_ready_TRELLIS_FF_Q.DI                r-g0-s1 on ec6488f, 150.94 MHz
```

No run of the final tree has this path as its worst. The two diagnostic runs are left out of the tables above.

Found but not made in the time:

- Register the room of each accept outcome a cycle ahead, from the next value of the counts' emit copy, and apply
  the reset at `cmd_ready`, so that the ready takes no LUT beside the counts (r-g0-s1 on ec6488f).
- Form `step_single_next` from the registered distance flag (`step_distance_2`) instead of the pointer compare
  `step_write == step_take + 2`. The two agree while the queue holds at most RESULT_DEPTH results, so the copy for
  the early read would take registers through one or two LUTs (q-g1-s2).
- Drop the step queue's block RAM. `emit_step` is `step_waiting` with no back-pressure, so a step result is written
  in one cycle and taken in the next, always through the bypass. With `take_read` forced to 0 the 25 core bench
  runs at 8 bits all passed with identical traces. The block RAM's output thus reaches the result register only in
  cycles without a valid result, and the bypass of a write two cycles before the take (76217ee) never occurs. The
  passed result alone would do, which frees 5 block RAMs per group, 10 in the design, with the read pointer copies
  and the registered output. It changes the result register in cycles without a valid result and the block RAM
  table of the specification.

Not run or not checked:

- The command ready is five LUTs from its furthest register (`build_can_finish` through the pending build flag, the
  accepted side and the accept select), not two or three.
- The bank copies hold the row and slot of every bank, 616 flip-flops at 8 bits where 82 held them before, and 640
  at 10 bits where 80 did, twice in the whole design. The 10-bit group, the 224-row group, hold, the netlist runs
  and the whole design were not run.
- The long rate streams were not run, because every change keeps each cycle and the 50 short traces are identical.
- The runs shared the machine with other work, so the router times are not comparable between runs.
