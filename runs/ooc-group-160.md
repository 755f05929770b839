# Refinement group at 160 MHz out of context

On d0fcf7e, whose group RTL is that of 350a17d, group 1 routed at 140.5 to 156.5 MHz on seeds 1 to 3 and group 0 at 138.3 MHz on seed 2, against the 160 MHz out-of-context target (run record "Refinement group routed out of context"). The worst paths were the sequencer's port decision, seven LUT levels from the step walk's state to the clock enable of the build address, and the window store's reduction of the ring column. Eight commits take them and the paths that followed off the critical path without changing any cycle. Group 0 reached 164.8 and 163.8 MHz on seed 2 of two intermediate trees, and group 1 161.9 and 160.2 MHz on one seed each, but no tree met 160 MHz on every seed run. On the final tree, 8172aef, group 1 routes at 152.3 MHz on seed 3 and 122.3 MHz on seed 2 (estimate 77.5 MHz), and group 0 at 154.7 MHz on seed 1, where d0fcf7e did not finish routing in 50 minutes, and at 138.6 MHz on seed 2. The remaining worst paths are long routes between the command side of the group and its result queues, not logic depth, and two of them come from 5e2db8b, whose early read of the step queue moved logic in front of the block RAM's address.

Every run used the command of the earlier record at 8-bit samples and 208 window rows:

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 2" flow/ooc/ooc.sh refine_group SEED NAME
```

with `LIST=0` for group 0. Each run was made from a `git archive` of its commit, under `nice`, two or three side by side on a shared machine.

## Changes

| Commit | Change |
|---|---|
| a1b2f49 | Whether the build can read a tile, whether it can read its last tile, the step pause and the priming of the next tall walk are registered. Each is formed for every next state of the build walk (loaded, after a priming read, after a tile read, held) and selected by the late load and read decisions. The port decision is then `step_active && (step_second ? step_prime_ready : !step_paused)`, one LUT, and the build load one more. The window store subtracts the multiple of 27 on the low five bits of the sixteens, because the remainder is below 27. |
| acbda70 | The step walk keeps a registered final-slot flag, so the step load is one LUT. The trail compares, a subtraction followed by a signed compare, become one 12-bit subtraction each from a registered mark (trail start plus index plus one), whose sign bit gives the result because a tile count is at most 512. |
| c48df86 | Whether none or one original tile is queued is registered, so the read conditions take no adder. |
| 80020a7 | The result counts take the emit from a `register_copy` loaded with the next state of the waiting flags, so that the route from the result queues to the command side lies between two registers. |
| 1478a30 | Each plan keeps its last column instead of its count across, so the column wrap is an equality compare without a carry chain. |
| 5e2db8b | The step result queue is read at the next take pointer with an explicit bypass for a result written in the same cycle (`no_rw_check`), and a LUT4 instance per bit selects between the block RAM's output and the other sources, so the output (4.1 to 4.3 ns after the clock) meets one LUT. |
| d863e9a | The final-slot flag is formed for each outcome of the slot, and each result queue keeps whether it holds exactly one entry, so its waiting flag needs no pointer compare. |
| 8172aef | Whether the waiting command is a build is decoded as the command is loaded. |

## Runs

| Run | Commit | Seed | Estimate after placement (MHz) | Routed (MHz) | Router1 time | Worst path |
|---|---|---|---|---|---|---|
| g1i-s1 | d0fcf7e | 1 | 127.83 | 146.33 | 624 s | port decision to `build_x` enable, 6.83 ns |
| g1i-s2 | d0fcf7e | 2 | 115.29 | 140.45 | 489 s | port decision to `build_x` enable, 7.12 ns |
| g1i-s3 | d0fcf7e | 3 | 127.19 | 156.54 | 720 s | ring column reduction, 6.39 ns |
| g0i-s2 | d0fcf7e | 2 | 109.87 | 138.26 | 648 s | port decision to `build_row` enable, 7.23 ns |
| gt1a-s2 | a1b2f49 | 2 | 108.47 | 128.27 | 296 s | step load to `step_x` enable, 2.86 ns of one route, 7.80 ns |
| gt0a-s2 | a1b2f49 | 2 | 146.91 | 144.07 | 384 s | trail subtraction and compare to `step_paused`, 6.94 ns |
| gt1b-s2 | acbda70 | 2 | 118.44 | 147.71 | 259 s | original count adder to `step_paused`, 6.77 ns |
| gt0b-s2 | acbda70 | 2 | 119.49 | stopped | over 634 s | 70,788 arcs left when the next tree replaced it |
| gt1c-s2 | c48df86 | 2 | 115.89 | 158.83 | 336 s | emit to the `outstanding` enable, 5.54 ns of it routing, 6.30 ns |
| gt0c-s2 | c48df86 | 2 | 127.68 | 164.83 | 672 s | column wrap compare to `build_x`, 6.07 ns |
| gt1d-s2 | 80020a7 | 2 | 117.74 | 161.94 | 343 s | step queue block RAM to `result`, 6.18 ns |
| gt1e-s1 | 1478a30 | 1 | 120.54 | 156.52 | 499 s | step queue block RAM to `result`, 6.39 ns |
| gt1f-s1 | 5e2db8b | 1 | 118.61 | 160.15 | 167 s | waiting flags through `emit_build` to `build_waiting`, 6.24 ns |
| gt1f-s2 | 5e2db8b | 2 | 123.23 | 151.06 | 459 s | queue pointer compare to `step_waiting`, 6.62 ns |
| gt1f-s3 | 5e2db8b | 3 | 122.29 | 147.41 | 350 s | `step_active` to the final-slot flag, 5.49 ns of it routing, 6.78 ns |
| gt1g-s3 | d863e9a | 3 | 120.38 | 155.40 | 311 s | command kind through dispatch, ready and accept to `room`, 6.43 ns |
| gt1g-s2 | d863e9a | 2 | 117.66 | 148.96 | 521 s | the same accept path, 6.71 ns |
| gt0g-s2 | d863e9a | 2 | 109.66 | 163.80 | 667 s | window store bank slot select to a bank address, one route of 5.41 ns, 6.11 ns |
| gt1h-s3 | 8172aef | 3 | 115.97 | 152.28 | 233 s | `incoming_valid` through dispatch, ready and accept to the `outstanding` enable, 5.27 ns of it routing, 6.57 ns |
| gt0h-s1 | 8172aef | 1 | 117.73 | 154.68 | 759 s | next take pointer to the step queue's block RAM address, one route of 3.50 ns, 6.47 ns |
| gt1h-s2 | 8172aef | 2 | 77.51 | 122.34 | 1,633 s | `step_waiting` through `emit_build` and `take_read` to `result`, 7.24 ns of 8.17 ns routing across 74 columns |
| gt0h-s2 | 8172aef | 2 | 100.13 | 138.58 | 721 s | next take pointer to the step queue's block RAM address, one route of 4.60 ns, 7.22 ns |
| gt1h-s1 | 8172aef | 1 | 123.81 | stopped | over 1,629 s | 46,192 arcs left when stopped at the deadline |

The d0fcf7e rows are those of the earlier record. On d0fcf7e, group 0 seed 1 still had 78,320 arcs left after 2,990 s.

## Without the step queue read change

Because group 0 failed on the next take pointer of 5e2db8b, that commit was reverted on top of 8172aef (branch `group-timing-r`, commit 95f2e6e, not merged) and both groups were run again. Its core bench traces are identical to 350a17d at both widths.

| Run | Tree | Seed | Estimate (MHz) | Routed (MHz) |
|---|---|---|---|---|
| gr1-s1 | 95f2e6e | 1 | 88.72 | 113.12 |
| gr1-s2 | 95f2e6e | 2 | 92.28 | 119.76 |
| gr1-s3 | 95f2e6e | 3 | 131.04 | 154.73 |
| gr0-s1 | 95f2e6e | 1 | 142.33 | 165.29 |
| gr0-s2 | 95f2e6e | 2 | 114.40 | 101,825 arcs left after 848 s, stopped at landing |

Group 0 seed 1 passes without the change and group 1 seeds 1 and 2 fall further, so neither tree is better on every seed. The routed rate of this group moves by up to 40 MHz between seeds of one netlist, which three seeds do not bound. The merged tree keeps 5e2db8b.

## Worst paths

Before, group 1 seed 2 (d0fcf7e):

```
clk-to-q  0.40  0.40 Source step_primed_TRELLIS_FF_Q.Q
   logic  0.18  2.63 Source step_last_slot_LUT4_Z.F
   logic  0.18  3.25 Source step_port_LUT4_Z.F
   logic  0.18  3.60 Source trail_clear_LUT4_C_Z_LUT4_B.F
   logic  0.18  4.30 Source build_load_LUT4_Z.F
 routing  2.09  6.38 Net build_issue_..._Z[3] (33,27) -> (31,55)
   logic  0.18  6.56 Source build_x_TRELLIS_FF_Q_1_CE_LUT4_Z.F
   setup  0.00  7.12 Source build_x_TRELLIS_FF_Q_7.CE
```

The port decision left the critical path after a1b2f49 and did not come back. Once the long LUT chains were gone, the worst paths were long routes between parts of the group that the placer puts far apart: the result queues beside their block RAM, the command register and counts, and the read address registers near the window store. Each later fix took logic off one end of such a route or, for the emit, put a register at its far end.

After, group 1 seed 3 and group 0 seed 1 (8172aef):

```
clk-to-q  0.40  0.40 Source incoming_valid_TRELLIS_FF_Q.Q
 routing  1.60  2.00 Net incoming_valid (28,23) -> (32,36)
   logic  0.18  2.18 Source dispatch_step_LUT4_Z.F
 routing  1.35  4.54 Net incoming_valid_LUT4_B_Z[1] (31,41) -> (28,23)
   logic  0.18  4.72 Source cmd_ready_LUT4_Z.F
   logic  0.18  5.26 Source accept_LUT4_Z.F
   logic  0.18  5.86 Source count_emit_LUT4_C.F
 routing  0.70  6.57 Net count_emit_LUT4_C_Z (28,21) -> (30,23)
   setup  0.00  6.57 Source outstanding_TRELLIS_FF_Q_3.CE      group 1 seed 3, 152.28 MHz

clk-to-q  0.40  0.40 Source step_take_TRELLIS_FF_Q_4.Q
   logic  0.33  1.91 Source step_take_next_LUT4_Z_1_D_CCU2C_S0$CCU2_COMB0.F
   logic  0.18  2.79 Source step_take_next_LUT4_Z_1.F
 routing  3.50  6.29 Net step_take_next[4] (33,23) -> (111,22)
   setup  0.17  6.47 Source step_results.0.1.ADB9               group 0 seed 1, 154.68 MHz
```

The first is the command accept, which runs from the command register through the ready and the accept into the count of results owed, five LUT levels with 5.3 ns of routing because the dispatch logic was placed 13 to 18 rows from the command register and the counts. The second comes from 5e2db8b, which reads the step queue at the next take pointer: that pointer now reaches the block RAM's address pins as logic, and the block RAM sits 78 columns from the pointer.

## Checks

Every commit keeps each cycle. After each one the core bench ran all 24 runs at 10-bit and at 8-bit samples with `TRACE_DIR`, every run passed, and all 48 traces were byte-identical to those of 350a17d. The twelve long rate streams ran on a1b2f49 at both widths with `--trace`: all 122,142 results of each width matched the model, and all 24 traces were byte-identical to those of the rate record's current tree, so every rate figure of that record holds. The long streams were not repeated on the later commits, whose short traces are again identical at both widths.

Simulation checks stand beside each registered flag. In every cycle out of reset the group compares its pause, final slot, port decision, build read and build last read with the original single-cycle expressions, which keep the original-ready and trail-clear registers and the signed trail compares, its trail compares with the signed compares, the emit copy with the emit, the waiting flags with the queue pointers, and the result with a read of the queue in its own cycle. These checks were seen to fail on planted faults, each run at 8 bits and taken out again:

| Fault | Run | What fired |
|---|---|---|
| The held-tile condition ignores the original count | `crossfade_ra` | `refine_group 0: port, build read and last read 010, reference 000` |
| The step mark of a loaded build is the trail start plus one instead of plus two | `crossfade_ra`, `ctu_order`, `mixed_random_ra`, `page_contention`, `window_edges`, `window_edges_224` | `refine_group 0: trail compares 11, reference 01` |

The unit benches pass (68,142 checks) after the window store change, lint passes, and the Icarus four-state run passes on 8172aef.

On 8172aef group 1 packs to 27,990 logic cells and 21,947 flip-flops (27,771 and 21,901 on d0fcf7e) and group 0 to 26,308 and 20,770 (26,127 and 20,724), with the same 77 block RAMs and 72 multipliers.

## Not run or not met

The 160 MHz target is not met on the final tree. The port decision and the ring column reduction, the two paths that the earlier record named, are fixed, and so are the nine paths that followed. What is left are routes of 3 to 5 ns across the group, between parts that the static placer puts far apart, on paths of one to five LUTs. Two fixes were found but not made in the time:

- Register the ready. A ready formed from the registered room and a registered "command register free next cycle" flag would take the dispatch off the accept path. It must give the same ready in every cycle, so the flag has to be formed for each outcome of the dispatch and the step and build loads, as the walks' flags are here.
- Take 5e2db8b out again, or keep a copy of the take pointer beside the step queue's block RAM, advanced by its own copy of the emit, so that the address logic sits next to the block RAM and only a registered flag crosses the group. 5e2db8b moved group 1's result path from one side of the block RAM to the other, and on group 0 the address side is now the worst path on both seeds of the final tree (138.6 and 154.7 MHz).

A floorplan region for the sequencer, the command register and the result queues would attack the same routes from the placer's side but was not tried, to keep to one cause per run.

Not run or not checked:

- Group 1 seed 1 on the final tree was stopped after 1,629 s of router1 with 46,192 arcs left, so it has no routed figure. Group 0 seed 2 of acbda70 was stopped as well (70,788 arcs left after 634 s).
- Group 0 seed 2 ran on two intermediate trees (164.8 MHz on c48df86, 163.8 MHz on d863e9a), group 1 seed 1 on three (156.5 and 160.2 MHz, and the final tree unrouted), so the spread over seeds of one netlist is again 5 to 13 MHz.
- The long rate streams ran on a1b2f49 only. The later commits are checked by the 24 short traces at each width.
- The 10-bit group, the 224-row group, hold, the group smoke benches and the netlist runs were not run.
- The runs shared the machine with other work, so the router times are not comparable between runs.
