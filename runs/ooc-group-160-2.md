# Refinement group at 160 MHz out of context, second round

On d805d1a, whose group RTL is that of 8172aef, group 1 routed at 122.3 and 152.3 MHz on seeds 2 and 3 and did not finish seed 1, and group 0 routed at 154.7 and 138.6 MHz on seeds 1 and 2 (run record "Refinement group at 160 MHz out of context"). The worst paths were long routes between the command register, the result queues and the window read address, with one to five LUTs on them. Six commits move the late decisions on those routes to the last LUT in front of their registers, or register them outright, without changing any cycle. On the final tree, b845a1d, group 1 routes at 159.92, 164.77 and 160.88 MHz on seeds 1 to 3, so it passes on seeds 2 and 3 and misses by 0.08 MHz on seed 1. Group 0 did not route on seed 1 in the time (106,352 arcs left after 877 s of router1, stopped) and routes at 174.28 MHz on seed 2 (138.6 before), where its worst path is the step queue's block RAM output through its one LUT to the result. Group 0 seed 3 was started last and stopped after 27 s of router1 with 118,952 arcs left (estimate 107.33 MHz). The 160 MHz target is therefore not met on every seed.

Every run used the command of the earlier record at 8-bit samples and 208 window rows, with `LIST=0` for group 0:

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 2" flow/ooc/ooc.sh refine_group SEED NAME
```

Each run was made from a copy of its commit's tree, under `nice`, two side by side. No placement constraint was added, so the whole-design floorplan is unchanged.

## Cause

Yosys and ABC map for logic depth, and they see a decision such as the step load as early, because it comes from registers through one or two LUTs. They then put it several LUTs deep in the logic of its loads, and the static placer puts those loads beside the window store or the result queue's block RAM, 20 to 70 columns from the step walk. A decision that crosses the group therefore arrived with 2 to 3 ns of routing in front of three to five more LUTs. The fix is the same in each place. The decision is either registered for the next cycle, formed for each outcome of the late inputs, or formed again beside its loads by a LUT4 instance of its own and taken by a LUT4 per bit as the last select (`late_select`), so that synthesis cannot place it deeper.

## Changes

| Commit | Change |
|---|---|
| d9f7af7 | The command ready is registered. Whether the command register is free next cycle is formed for an accepted command and for the held one, so the accept is one LUT from registers and the dispatch is off its path. The request for the next original tile is registered in the same way. The step result queue's block RAM is addressed from copies of the take pointer, its successor and the waiting flag, so the address takes one LUT beside the block RAM. The result select (block RAM or other source) and whether the result is a build are registered from the waiting flags' next state, one copy per 32-bit word of the result. |
| bb8beb4 | The build's read conditions and the step pause are formed once for the port taken by a step and once for it free, so that the step port only selects between them. |
| 9a85556 | The step and build address registers take their load as the last LUT, from a LUT4 copy of the load beside them. A build's context is read at the emit again instead of a cycle ahead. |
| 4df1201 | `late_select` is added (a two-way select in one LUT4 per bit). The step and build address updates and the window read address use it, with LUT4 copies of the step read, the build read, the loads and the priming read. The finish of a step and of a build are registered a stage early, so the queues' flags and pointers take only registers. |
| e21fad0 | The step queue's bypass (a result written where the next take reads) comes from a registered pointer distance and its flags for 0 and 1, not from a compare at the next take pointer. Both walks advance their read addresses through one function. |
| b845a1d | Each walk keeps its last-column flag registered, so its address advance takes no column compare. |

In simulation each registered or copied signal is compared, in every cycle after the first reset, with the expression that it replaces: the ready, the request, the queue address, the result selects, the bypass, the load, read and priming copies, the finish flags and the last-column flags. The LUT contents are evaluated from the same constants in simulation, so the core bench checks them too.

## Runs

| Run | Commit | Group | Seed | Estimate (MHz) | Routed (MHz) | Router1 time | Logic cells | Flip-flops | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| gt1h-s1 | 8172aef | 1 | 1 | 123.81 | stopped | over 1,629 s | 27,990 | 21,947 | 46,192 arcs left |
| gt1h-s2 | 8172aef | 1 | 2 | 77.51 | 122.34 | 1,633 s | 27,990 | 21,947 | `step_waiting` through `emit_build` and `take_read` to `result` |
| gt1h-s3 | 8172aef | 1 | 3 | 115.97 | 152.28 | 233 s | 27,990 | 21,947 | `incoming_valid` through dispatch, ready and accept to `outstanding` |
| gt0h-s1 | 8172aef | 0 | 1 | 117.73 | 154.68 | 759 s | 26,308 | 20,770 | next take pointer to the step queue's block RAM address |
| gt0h-s2 | 8172aef | 0 | 2 | 100.13 | 138.58 | 721 s | 26,308 | 20,770 | the same |
| a1-s1 | d9f7af7 | 1 | 1 | 122.29 | 148.70 | 435 s | 27,881 | 21,965 | `step_final` through the step load to `step_row`, 1.85 ns of one route |
| b0-s1 | bb8beb4 | 0 | 1 | 97.82 | 140.43 | 150 s | 26,252 | 20,788 | build finish through the read-ahead of a build's context, 2.80 ns of one route |
| c1-s2 | 9a85556 | 1 | 2 | 118.95 | 129.43 | 648 s | 27,924 | 21,970 | `step_paused` through the step read and four LUTs of the address advance to `step_row` |
| c0-s2 | 9a85556 | 0 | 2 | 93.24 | 137.21 | 423 s | 26,280 | 20,793 | `step_waiting` through `build_waiting_next` and back to a result select copy, 4.89 ns in two routes |
| d1-s3 | 4df1201 | 1 | 3 | 123.75 | 147.69 | 502 s | 27,972 | 21,970 | `step_take` through the next take pointer and the bypass compare to a result select copy, 2.35 ns of one route |
| e1-s1 | e21fad0 | 1 | 1 | 144.95 | 149.50 | 1,090 s | 27,967 | 21,977 | step column compare through the address advance to `step_x`, 2.16 ns of one route |
| e0-s1 | e21fad0 | 0 | 1 | 139.41 | 142.47 | 347 s | 26,347 | 20,800 | the same compare to `step_x`, 2.26 ns of one route |
| f1-s1 | b845a1d | 1 | 1 | 120.38 | 159.92 | 590 s | 27,989 | 21,979 | `o_req_tall` through the build's priming and original conditions to `step_paused`, six LUTs |
| f1-s2 | b845a1d | 1 | 2 | 135.45 | 164.77 | 485 s | 27,989 | 21,979 | `step_active` through the step port, the build load and the pending flag to `cmd_ready` |
| f1-s3 | b845a1d | 1 | 3 | 135.45 | 160.88 | 454 s | 27,989 | 21,979 | `step_column` through the compare with the last column to `step_column_last`, six LUTs |
| f0-s1 | b845a1d | 0 | 1 | 144.26 | stopped | over 877 s | 26,346 | 20,802 | 106,352 arcs left |
| f0-s2 | b845a1d | 0 | 2 | 150.01 | 174.28 | 1,215 s | 26,346 | 20,802 | step queue block RAM output through one LUT to `result`, 4.26 ns of clock to output |
| f0-s3 | b845a1d | 0 | 3 | 107.33 | stopped | 27 s | 26,346 | 20,802 | 118,952 arcs left |

The 8172aef rows are those of the earlier record. The group uses 77 block RAMs and 72 multipliers in every run. Against 8172aef the final tree has one logic cell fewer in group 1 and 38 more in group 0, and 32 more flip-flops in each, most of them the copies of the result select and of the queue address.

| Group | Seed | Routed before, 8172aef (MHz) | Routed after, b845a1d (MHz) |
|---|---|---|---|
| 1 | 1 | not routed (46,192 arcs left after 1,629 s) | 159.92 |
| 1 | 2 | 122.34 | 164.77 |
| 1 | 3 | 152.28 | 160.88 |
| 0 | 1 | 154.68 | not routed (106,352 arcs left after 877 s) |
| 0 | 2 | 138.58 | 174.28 |
| 0 | 3 | not run | not routed (stopped at the deadline) |

## Worst paths

Before, group 1 seed 2 and group 0 seed 1 (8172aef), from the earlier record:

```
clk-to-q  0.40  0.40 Source step_waiting_TRELLIS_FF_Q.Q
 routing  3.00  3.40 Net emit_step (26,11) -> (83,19)
   logic  0.18  3.58 Source emit_build_LUT4_Z.F
 routing  1.67  5.25 Net emit_build (83,19) -> (52,19)
   logic  0.18  5.43 Source take_read_LUT4_Z.F
 routing  2.44  7.88 Net take_read (52,19) -> (100,19)
   logic  0.18  8.06 Source g_take[164].u_take.F
   setup  0.00  8.17 Source result_TRELLIS_FF_Q_11.DI           group 1 seed 2, 122.34 MHz

clk-to-q  0.40  0.40 Source step_take_TRELLIS_FF_Q_4.Q
   logic  0.18  2.79 Source step_take_next_LUT4_Z_1.F
 routing  3.50  6.29 Net step_take_next[4] (33,23) -> (111,22)
   setup  0.17  6.47 Source step_results.0.1.ADB9              group 0 seed 1, 154.68 MHz
```

Both are gone on the final tree. The result select and the build flag now reach the result through registers beside it, and the block RAM address through copies beside the block RAM. On e21fad0 both seed 1 runs failed on the compare of the step column with the last column, which lay in front of the address advance and its two selects:

```
clk-to-q  0.40  0.40 Source step_column_TRELLIS_FF_Q_3.Q
   logic  0.18  1.89 Source step_keep.d1_LUT4_Z_1_D_LUT4_Z.F
 routing  2.26  4.15 Net step_column_TRELLIS_FF_Q_DI_LUT4_Z_1_C[1] (41,31) -> (33,64)
   logic  0.18  5.77 Source step_keep.d1_LUT4_Z_4.F
   logic  0.18  6.41 Source step_keep.g_bit[16].u_select.F
   logic  0.18  6.90 Source step_start.g_bit[16].u_select.F
   setup  0.00  7.02 Source step_x_TRELLIS_FF_Q_8.DI             group 0 seed 1, 142.47 MHz
```

On the final tree b845a1d, group 1 seed 1 misses by 0.08 MHz on the step pause, six LUTs from the build plan's tall flag through the build's priming and original conditions, and seed 2 passes with the command ready as its worst path, four LUTs from the step walk's state through the step port, the build load and the pending flag:

```
clk-to-q  0.40  0.40 Source o_req_tall_TRELLIS_FF_Q.Q
 routing  1.29  1.68 Net o_req_tall (71,59) -> (82,63)
   logic  0.18  1.86 Source build_issue_LUT4_Z_4.F
   logic  0.18  4.80 Source build_whole_LUT4_A_Z_LUT4_Z.F
 routing  1.16  5.95 Net build_at_last_LUT4_A_Z_LUT4_B_Z[2] (82,64) -> (79,59)
   logic  0.18  6.14 Source step_paused_TRELLIS_FF_Q_DI_LUT4_Z.F
   setup  0.00  6.25 Source step_paused_TRELLIS_FF_Q.DI          group 1 seed 1, 159.92 MHz

clk-to-q  0.40  0.40 Source step_active_TRELLIS_FF_Q.Q
   logic  0.18  1.26 Source step_port_LUT4_Z.F
 routing  1.35  2.61 Net build_at_last_LUT4_B_Z[0] (35,28) -> (31,43)
   logic  0.18  2.79 Source build_load_LUT4_Z.F
 routing  1.15  3.94 Net build_at_last_LUT4_A_D[0] (31,43) -> (32,25)
   logic  0.18  4.12 Source build_pending_valid_next_LUT4_Z.F
   logic  0.18  5.95 Source ready_next_LUT4_Z.F
   setup  0.00  6.07 Source cmd_ready_TRELLIS_FF_Q.DI            group 1 seed 2, 164.77 MHz
```

## Checks

After each commit up to 4df1201 the core bench ran all 24 runs at 8-bit samples, and on e21fad0 and b845a1d at 10-bit and at 8-bit samples, each with `TRACE_DIR`. Every run passed, and every trace was byte-identical to that of 350a17d, 24 of 24 at each width on the final tree. 9a85556 was not benched alone. Its changes are in 4df1201, whose 8-bit traces are identical. Lint passes on every commit, and the unit benches pass on the final tree (68,142 checks).

## Not met and not run

The target is missed on group 1 seed 1 by 0.08 MHz, and group 0 has a routed figure on seed 2 alone. Group 0 on this tree routes slowly: router1 cleared about 12 arcs a second on seed 1 after 500 s, and seed 1 was stopped so that seed 2 could run in the time. The group 0 runs of the intermediate trees routed in 150 to 423 s, and the cause of the slower routing on the final tree was not looked into.

Fixes found but not made in the time, each cycle-exact:

- Register the build's priming flag and its tall flag beside the pause logic, or form the pause from the build walk's registered flags alone. The step pause is the worst path of group 1 seed 1, six LUTs from the build plan.
- Form the command register's free flag with the step port as the last select, in the way the build's read conditions already are. The step port, the build load and the pending flag lie in front of `cmd_ready` (group 1 seed 2).
- Keep the last-column flag's compare (column plus one against the last column) registered as well, from the column's own next value. Its carry chain is the worst path of group 1 seed 3.
- The step result queue's address copies could also take their own copy of the emit, so that only registers cross the group.

Not run or not checked:

- Group 0 seed 1 of the final tree was stopped (106,352 arcs left after 877 s). Group 0 seed 3 was started last and stopped after 27 s of router1 (118,952 arcs left) to land this record, so group 0 has one routed seed on the final tree.
- Of the checks that compare each new register or copy with the expression it replaces, only the result select check was seen to fail on a planted fault. With the bypass left out of the copied select, `crossfade_ra` at 8 bits stopped at `refine_group 1: result selects 111111 000000, emit of a build 0, bypass 1`. The other checks were not tried on a fault.
- The long rate streams were not run. Every change keeps each cycle, and the 24 short traces at each width are byte-identical.
- The 10-bit group, the 224-row group, hold, the group smoke benches, the netlist runs and the whole design were not run. The LUT4 instances of `late_select` and of the copies are checked in simulation only through the same contents, not on a synthesized netlist.
- The runs shared the machine with other work, so the router times are not comparable between runs.
