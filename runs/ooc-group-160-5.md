# Refinement group at 160 MHz out of context, fifth round

On 8a4d63e the group holds a finished step result in one register instead of a queue in block RAM. Group 1 routes
at 180.05, 165.78 and 154.77 MHz on seeds 1 to 3 and group 0 at 160.44, 170.04 and 172.00 MHz. Every run routed
within 17 minutes of router1, where group 0 took 92 minutes on seed 1 of 1aa4c97 and did not finish on seed 3. Five
of the six runs meet 160 MHz, and group 1 seed 3 misses by 5.23 MHz.

Every run used the command of the earlier records at 8-bit samples and 208 window rows, with `LIST=0` for group 0:

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 1" flow/ooc/ooc.sh refine_group SEED NAME
```

The six runs were made side by side from a `git archive` of 8a4d63e under `nice`, on a machine shared with other
work.

## Cause

A step result never waits in the step queue. The step emit is `step_waiting` with no other condition, because a
step has priority over a build and the result port has no back-pressure, and `step_waiting` is set only by a finish
in the cycle before. Each step result is thus written in one cycle and taken in the next, through the bypass around
the block RAM. The block RAM's output reached the result register only in cycles without a valid result.

The fourth round's 76217ee and c4dbdef worked on that dead path. They read the block RAM a cycle earlier, from
copies of the take pointer and the queue flags, and passed a result written two cycles before the take around it.
On that tree group 0 routed slowly (5,498 s of router1 on seed 1, seed 3 stopped with 71,979 arcs left), while
f630e24, before those commits, routed group 0 seed 1 in 426 s.

## Changes

| Commit | Change |
|---|---|
| 6719c84 | Reverts 76217ee and c4dbdef. The step queue's read returns to that of f630e24. |
| 8a4d63e | Removes the step queue's block RAM, its write and take pointers, the address copies, the pointer distance and its flags, the take-read selects and the hand-placed result LUTs. The waiting flag of a step is its registered finish, and the result takes the registered step result (`step_passed`) or a build result, by the build select copies. The select copies and the counts' emit copy lose the step queue's flags. |

`step_single`, whose next state the fourth round proposed to form from the registered distance flag, is gone with
the queue, so that change was not needed.

A simulation-only reference queue in `refine_group` is written at every step finish and read at every step emit.
The group reports an error when it holds more than one step result or when a step emit does not follow a finish in
the cycle before, and the result is compared with the reference queue's head. Each fault was planted in a copy of
8a4d63e and run on `crossfade_ra` at 8 bits:

| Fault | What fired |
|---|---|
| The step emit waits for the build queue in `refine_group` alone (`emit_step = step_waiting && !build_waiting`) | `refine_group 1: build selects 000000, emit of a build 1` |
| Builds take priority in `refine_group`, `result_select` and `emit_copy` | `refine_group 1: step result waits, 1 held, emit 0, finished the cycle before 1` |

The build result queue stays. Every build result is read from its distributed RAM at the take, without a bypass,
and a build waits whenever a step is emitted in the same cycle, so the queue is not dead. A probe in a copy of the
tree, which printed a line whenever the build queue held more than one result, printed nothing in the 50 core bench
runs at both widths. The depth of 32 is therefore not exercised beyond one entry, but no bound was proved.

## Runs

| Run | Commit | Group | Seed | Estimate (MHz) | Routed (MHz) | Router1 time | Worst path |
|---|---|---|---|---|---|---|---|
| v-g1-s1 | 8a4d63e | 1 | 1 | 139.63 | 180.05 | 555 s | build frame through one route of 2.66 ns into a builder filter's two carry chains |
| v-g1-s2 | 8a4d63e | 1 | 2 | 138.43 | 165.78 | 776 s | window store edge position through the right edge sample select, five LUTs, to the edge bank's write word |
| v-g1-s3 | 8a4d63e | 1 | 3 | 120.38 | 154.77 | 1,014 s | command register through the plan of a waiting command, five LUTs and one route of 2.51 ns, to `step_pending` |
| v-g0-s1 | 8a4d63e | 0 | 1 | 134.21 | 160.44 | 621 s | counts' emit copy through the room LUT and one route of 3.51 ns to the ready LUTs and `cmd_ready` |
| v-g0-s2 | 8a4d63e | 0 | 2 | 131.65 | 170.04 | 923 s | `step_active` through the prime and build read flags, five LUTs, to the enable of `step_mark` |
| v-g0-s3 | 8a4d63e | 0 | 3 | 158.30 | 172.00 | 495 s | `step_second` through the prime and build read flags, five LUTs, to `build_row` |

| Group | Seed | 79e95ff (MHz) | 1aa4c97 (MHz) | 8a4d63e (MHz) | Router1, 1aa4c97 | Router1, 8a4d63e |
|---|---|---|---|---|---|---|
| 1 | 1 | 170.71 | 172.06 | 180.05 | 734 s | 555 s |
| 1 | 2 | 154.94 | 157.16 | 165.78 | 1,023 s | 776 s |
| 1 | 3 | 154.06 | 171.85 | 154.77 | 1,036 s | 1,014 s |
| 0 | 1 | 146.31 | 170.53 | 160.44 | 5,498 s | 621 s |
| 0 | 2 | 149.23 | 166.36 | 170.04 | 1,154 s | 923 s |
| 0 | 3 | 164.88 | not routed | 172.00 | stopped after 5,522 s | 495 s |

The 79e95ff figures are those of the third round's record and the 1aa4c97 figures those of the fourth round's. The
runs shared the machine with other work, so the router times are not strictly comparable.

| Group | Commit | LUT4 | Flip-flops | Block RAMs | Multipliers |
|---|---|---|---|---|---|
| 1 | 79e95ff | 10,665 | 22,302 | 77 | 72 |
| 1 | 1aa4c97 | 10,870 | 23,246 | 77 | 72 |
| 1 | 8a4d63e | 10,424 | 22,866 | 72 | 72 |
| 0 | 79e95ff | 10,378 | 21,127 | 77 | 72 |
| 0 | 1aa4c97 | 10,541 | 22,041 | 77 | 72 |
| 0 | 8a4d63e | 10,160 | 21,660 | 72 | 72 |

LUT4 and flip-flop counts are those of the Yosys netlist. The change saves 446 LUT4 and 380 flip-flops in group 1,
381 of each in group 0, and 5 block RAMs per group.

The whole design at 8 bits, synthesized and packed from 8a4d63e (`make pack`), takes 195 of the 208 block RAMs
(205 on 987af70), 61,023 LUTs with carry and RAM halves (61,424 on 987af70), 63,857 flip-flops and 63,077 logic
cells (75.4%). Both figures of 987af70 are from the record of CI on that commit, whose group RTL is 79e95ff's, so
the difference also contains the fourth round's bank copies.

```
EBR (DP16KD + PDPW16KD)           195  93.8%
Info:               DP16KD:     195/    208    93%
```

## Worst paths

Group 1 seed 3 fails on the plan of a waiting command into `step_pending`, the worst path of q-g1-s3 on 1aa4c97
(5.82 ns there) and of k1-s2 in the third round. Here the placer put the plan's LUTs 51 columns apart:

```
clk-to-q  0.40  0.40 Source incoming_TRELLIS_FF_Q_41.Q
 routing  1.08  2.26 Net incoming_plan[99] (23,37) -> (27,44)
   logic  0.18  2.44 Source incoming_plan_LUT4_Z_21.F
 routing  2.51  4.95 Net incoming_plan[121] (27,44) -> (78,45)
   logic  0.18  6.34 Source incoming_plan_LUT4_Z_6.F
   setup  0.00  6.46 Source step_pending_TRELLIS_FF_Q_33.DI         v-g1-s3, 154.77 MHz
```

Group 0 seed 1 passes by 0.44 MHz on the path that r-g0-s1 on ec6488f showed in the fourth round, the room LUT
beside the counts and the other ready LUTs far from it:

```
clk-to-q  0.40  0.40 Source count_copy.emit_TRELLIS_FF_Q.Q
   logic  0.18  1.28 Source u_room_held.u_lut.F
 routing  3.51  4.80 Net room_held (41,25) -> (64,74)
   logic  0.18  6.11 Source ready_select.g_bit[0].u_select.F
   setup  0.00  6.23 Source cmd_ready_TRELLIS_FF_Q.DI                v-g0-s1, 160.44 MHz
```

No worst path of this round involves the result register or the step queue's flags.

## Checks

On 8a4d63e lint passes (`tools/lint.sh`), the unit benches pass (68,142 checks), the Icarus four-state run passes
and the group smoke benches pass (14 runs, `tb/group_smoke/run.sh`). The core bench ran all 25 runs at 10-bit and
at 8-bit samples with `TRACE_DIR`, from a copy of the tree, on 6719c84 and on 8a4d63e. Every run passed, and all 50
traces of each commit were byte-identical to those of 76cefde made in the fourth round.

The netlist of the packed whole design passes `crossfade_ra` at the top level (`tb/netlist/run.sh`, 34 of 34
results), with every counter equal to the RTL's run of the same case at 8 bits. The core netlist, synthesized alone
by `tb/netlist/core.sh`, passes both core bench cases with the cycle counts of 987af70's netlist:

```
[tb] counters: jobs 34, results 34, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0, port busy 33915, core cycles 80146
core_bench: 52982 cycles per picture (0.442 ms at 120 MHz)                crossfade_ra, 34 passed
core_bench: 78281 cycles per picture (0.652 ms at 120 MHz)                mixed_random_ra, 309 passed
```

## Not met and not run

The 160 MHz target is not met on the final tree, because group 1 seed 3 misses by 5.23 MHz. Group 0 seed 1 passes
with a margin of 0.44 MHz, on a path that the fourth round named and did not fix.

Found but not made:

- Register the room of each accept outcome a cycle ahead, from the next value of the counts' emit copy, so that the
  ready takes no LUT beside the counts (v-g0-s1, and r-g0-s1 of the fourth round).
- Shorten the plan of a waiting command in front of `step_pending`, which has five LUTs and is a worst path on three
  netlists now (v-g1-s3).
- The build result queue never held more than one result in the core bench. Its bound was not derived, so its depth
  was kept.

Not run or not checked:

- The 10-bit group, the 224-row group, hold, the netlist's fault scenarios and the whole design's placement and
  routing were not run. The whole design was synthesized and packed only.
- The long rate streams were not run, because the change keeps every valid output in every cycle and the 50 short
  traces are identical.
- The result register now holds the last step result in cycles without a valid result, where it held the block
  RAM's output before. No bench reads it in those cycles.
