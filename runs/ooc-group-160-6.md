# Refinement group at 160 MHz out of context, sixth round (not merged)

The sixth round aimed at the two paths that the fifth round left: the plan of a waiting command in front of
`step_pending` (group 1 seed 3, 154.77 MHz on 8a4d63e) and the room LUT beside the counts in front of the ready
(group 0 seed 1, 160.44 MHz). Its full tree (aab5879) met 160 MHz on four of six runs, with group 0 at 150.20 and
130.17 MHz on seeds 1 and 3. Its first commit alone (6e0def2) met it on five of six, with group 1 seed 2 at 155.57
MHz. Neither tree was merged. The group stays on 8a4d63e's RTL, whose best and worst runs are 180.05 and 154.77 MHz.

Every run used the command of the earlier records at 8-bit samples and 208 window rows, with `LIST=0` for group 0,
from a `git archive` of each commit, six runs side by side under `nice`:

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 1" flow/ooc/ooc.sh refine_group SEED NAME
```

## Changes tried

| Commit | Change |
|---|---|
| 6e0def2 | The command register holds the plan (`incoming_plan <= make_plan(cmd)`) in place of the command, so the plan's five LUTs leave the path from the command register into `step_pending` and `build_pending` |
| 2fc86b0 | `room_held` and `room_accepted` become registers loaded from the room flags' next state, selected by the emit copy's next state (`emit_next`, a new output of `emit_copy`), so the two room LUTs go. `cmd_ready` takes a reset of its own |
| aab5879 | The ready's port select becomes a hand-placed LUT with the reset on its spare input, because synthesis had put that reset in a LUT of its own in front of `cmd_ready` |

These commits are on the branch `group-160-6`, which was not merged. `make_plan` reads nothing but the command, so
the plan formed at the load equals the plan formed later from the command register. 2fc86b0 adds a simulation-only
check that compares the registered room flags with the flags that the room LUTs formed, in every cycle out of reset.

## Runs

| Group | Seed | 8a4d63e (MHz) | 6e0def2 (MHz) | aab5879 (MHz) | Router1, 6e0def2 | Router1, aab5879 |
|---|---|---|---|---|---|---|
| 1 | 1 | 180.05 | 170.21 | 164.07 | 20.9 min | 11.2 min |
| 1 | 2 | 165.78 | 155.57 | 170.65 | 29.5 min | 19.0 min |
| 1 | 3 | 154.77 | 167.31 | 169.49 | 9.5 min | 11.5 min |
| 0 | 1 | 160.44 | 166.00 | 150.20 | 12.2 min | 8.4 min |
| 0 | 2 | 170.04 | 182.68 | 171.26 | 25.4 min | 14.5 min |
| 0 | 3 | 172.00 | 178.57 | 130.17 | 13.0 min | 6.1 min |

The 8a4d63e figures are those of the fifth round's record. Router times are the router1 table's total in each log
(`tools/route_progress.py`), on a machine that also ran whole-design placement and routing.

| Group | Commit | LUT4 | Flip-flops | Block RAMs | Multipliers |
|---|---|---|---|---|---|
| 1 | 8a4d63e | 10,424 | 22,866 | 72 | 72 |
| 1 | 6e0def2 | 10,428 | 22,878 | 72 | 72 |
| 1 | aab5879 | 10,433 | 22,880 | 72 | 72 |
| 0 | 8a4d63e | 10,160 | 21,660 | 72 | 72 |
| 0 | 6e0def2 | 10,158 | 21,672 | 72 | 72 |
| 0 | aab5879 | 10,165 | 21,674 | 72 | 72 |

LUT4 and flip-flop counts are those of the Yosys netlist.

## Worst paths

6e0def2 removes the path it aimed at. No run of 6e0def2 or aab5879 has the plan of a command in its worst path, and
group 1 seed 3 rises from 154.77 to 167.31 MHz. Group 1 seed 2 now misses on one endpoint (178 ps of negative slack)
on a route of 3.89 ns from a step frame copy to a bilinear filter's carry chains, 32 columns away:

```
clk-to-q  0.40  0.40 Source g_step_frame_b[0].copy.q_TRELLIS_FF_Q_62.Q
 routing  3.89  4.29 Net step_frame_b[63] (62,51) -> (94,48)
   setup  0.00  6.43 Source bilinear.across_b_TRELLIS_FF_Q_118.DI                    p1-s2, 6e0def2, 155.57 MHz
```

2fc86b0 lengthens the path it aimed at. The accept now reaches `room_held` through the room flags' next state, four
LUTs from `cmd_ready`, where it loaded the room flags directly before, and the accept's route to the room LUT took
4.13 ns on group 0 seed 1, from (94,50) to (45,9):

```
clk-to-q  0.40  0.40 Source cmd_ready_TRELLIS_FF_Q.Q
   logic  0.18  0.94 Source accept_LUT4_Z.F
   logic  0.18  5.25 Source room_up_LUT4_A.F
   logic  0.18  5.81 Source room_same_next_LUT4_Z.F
   setup  0.00  6.66 Source room_held_TRELLIS_FF_Q.DI                                g0-s1, aab5879, 150.20 MHz
```

Group 0 seed 3 of aab5879 failed on a compare chain of `original_none` into `step_paused` with a route of 2.78 ns
(7.68 ns in all), a path that the round did not change.

## Why 6e0def2 was not merged

Out of context the command port is not timed. In the whole design the command comes from core control's command
queue (`core_fifo` in `core_engine`), whose output is a combinational read of its storage, over the route from core
control to the group. 6e0def2 puts the plan's five LUTs at the end of that route, which before ended at the command
register. That path was not timed, because the whole design does not route, and it is likely to be worse than the
path the change removed. The five-of-six result is also within the spread of 20 to 30 MHz that earlier rounds saw
between seeds of one netlist, so it does not show a gain on its own.

## Checks

The core bench ran all 25 runs at 10-bit and at 8-bit samples with `TRACE_DIR` on 37d3bb8, 6e0def2 and aab5879.
Every run passed, and the 50 traces of each commit were byte-identical to those of 37d3bb8. On aab5879 lint passes
(`tools/lint.sh`), the unit benches pass (68,142 checks) and the Icarus four-state run passes. Each new check of the
round was seen to fail once on a planted fault, run on a copy of aab5879 at 8 bits:

| Planted fault | Case | Message |
|---|---|---|
| `room_held` selected by the emit copy's present state instead of its next state | `crossfade_ra` | `refine_group 0: room flags 01 registered ahead, emit 0, room 110` |
| The port select ignores the reset (`LUT_READY = 16'hCACA`) | `picture_edges_rowchange --core-reset 60000` | `refine_group 0: registered ready 1, reference 0` |

Not run: the 10-bit group, the 224-row group, the netlist benches, the long rate streams and the whole design on
either tree.
