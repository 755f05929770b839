# Refinement group routed out of context

Group 1 (`refine_group`, `LIST=1`, five cost sections) at 8-bit samples had been placed alone but never routed: router2 stopped at 9,520 to 17,960 overused wires in every earlier run (run records "Full-rate refinement group, out of context" and "Place and route at 73% to 78% of the logic cells: placed, not routed"). With router1 instead it routes in 4 to 27 minutes. The routed critical paths then named paths in the group's control, each fixed without changing any cycle, and on d0fcf7e the group routes at 140.5 to 156.5 MHz on seeds 1 to 3, against the 120 MHz core clock and the 160 MHz out-of-context target.

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 2" flow/ooc/ooc.sh refine_group SEED NAME
```

The group packs to 27,717 to 27,771 logic cells, 21,895 to 21,906 flip-flops, 77 block RAMs and 72 multipliers in these runs.

## Runs

| Run | Commit | Seed | Estimate after placement (MHz) | Routed (MHz) | Router1 time |
|---|---|---|---|---|---|
| g1r1-s1 | 249c1e6 (RTL of d9a48ba) | 1 | 71.81 | 97.79 | 1,369 s |
| g1r1-s2 | 249c1e6 | 2 | 114.97 | 113.42 | 415 s |
| g1c-s1 | fca3f18 | 1 | 109.27 | 117.59 | 582 s |
| g1c-s2 | fca3f18 | 2 | 89.44 | 116.01 | 259 s |
| g1e-s2 | f7caf8d | 2 | 107.81 | 127.68 | 357 s |
| g1e-s1 | f7caf8d | 1 | 117.98 | 127.75 | 850 s |
| g1g-s1 | df6dec1 | 1 | 84.14 | 107.79 | 297 s |
| g1g-s2 | df6dec1 | 2 | 97.98 | 135.19 | 653 s |
| g1g-s3 | df6dec1 | 3 | 103.34 | 139.02 | 1,603 s |
| g1h-s1 | e9dced7 | 1 | 114.78 | 132.52 | 280 s |
| g1h-s2 | e9dced7 | 2 | 87.28 | 112.08 | 760 s |
| g1h-s3 | e9dced7 | 3 | 105.69 | 129.38 | 404 s |
| g1i-s1 | d0fcf7e | 1 | 127.83 | 146.33 | 624 s |
| g1i-s2 | d0fcf7e | 2 | 115.29 | 140.45 | 489 s |
| g1i-s3 | d0fcf7e | 3 | 127.19 | 156.54 | 720 s |

The placement estimates are up to 37 MHz below the routed figure (g1r1-s2 alone is 1.6 MHz above it), so the estimates of the whole design (46 to 80 MHz for the core clock) say little about its routed rate.

Runs of two intermediate trees were stopped while router1 worked on its last 100 to 200 arcs, because the later tree replaced them: g1t-s2 (the trail subtraction split alone, estimate 116.75 MHz, 202 arcs left after 1,027 s), g1d-s1 and g1d-s2 (fca3f18 with the accept change, estimates 103.42 and 98.38 MHz, 143 and 107 arcs left).

## Worst paths and fixes

On 249c1e6 both seeds failed on the same path of the group's sequencer: the trail compare of a build that trails the other group's last read (`trail_passed > build_index`, a 13-bit carry chain) fed `trail_clear`, then the step walk's port decision (`step_issue`, `step_prime_ahead`, `build_read`, `build_load`) and finally the subtraction that forms the next `trail_passed`, which took `build_load` as its late operand select:

```
clk-to-q  0.40  0.40 Source build_index_TRELLIS_FF_Q.Q
...
   logic  0.18  7.64 Source build_load_LUT4_Z.F
 routing  1.28  8.93 Net build_load (30,30)
   logic  0.18  9.10 Source build_read_LUT4_Z_C_LUT4_D_1_Z_LUT4_C.F
 routing  0.60 10.23 Net build_x_TRELLIS_FF_Q_1_CE (23,35)        seed 1, 97.79 MHz
```

Commit fca3f18 registers `trail_clear` itself. Each next state of the build walk (loaded, advanced by a tile, held) has its own compare from this cycle's registers, and the late decisions only select one. This took seed 1 from 97.8 to 117.6 MHz. The next paths were the command accept, whose occupancy adder lay between `cmd_ready` and `room` (seed 2, 116.0 MHz), and the window store's edge group position, whose remainder by 3 Yosys had mapped to a divider of four carry chains (seed 1, 117.6 MHz). Commit e7cae1a counts both outcomes of the accept ahead of it, and f7caf8d takes the remainder from a 32-entry table, which is exact because the digit sum is 5 bits wide. On f7caf8d, seed 2 routes at 127.7 MHz and its worst path is the sequencer's port decision alone, eight LUT levels from `step_plan` to the clock enable of `build_x`:

```
clk-to-q  0.40  0.40 Source step_plan_TRELLIS_FF_Q_1.Q
 routing  0.85  1.24 Net step_issue[41]
...
   logic  0.18  5.52 Source build_load_LUT4_Z.F
 routing  1.60  7.12 Net build_active_LUT4_A_Z_LUT4_D_Z[2]
   logic  0.18  7.30 Source build_x_TRELLIS_FF_Q_CE_LUT4_Z.F
 routing  0.53  7.83 Net build_x_TRELLIS_FF_Q_CE
```

Seed 1 routes at 127.75 MHz with its worst path from the result queue pointers through `emit` and the occupancy adder into `room` (7.83 ns).

Three more commits followed, each keeping every cycle. df6dec1 registers the compares that the port decision waited on (a walk's tile against its last tile, a build's plan against a whole buffer, the count of originals against zero), each made for the walk's next state and selected late, and counts the occupancy for every outcome of both the accept and the emit. Seed 1 then failed at 107.8 MHz on the command accept, whose net drove the clock enables of the whole command register as well as the counts and took 3.10 ns of routing. e9dced7 loads the command register whenever it is free, which is safe because its contents count only with `incoming_valid`, so the accept drives only the counts. The result emit, a compare of the queue pointers, was then the worst path on two seeds (129 and 133 MHz), and d0fcf7e registers whether each result queue holds an entry, compared for the pointers' next values. On d0fcf7e seed 2 routes at 140.5 MHz, seed 1 at 146.3 MHz, its worst path again the port decision (6.83 ns, seven LUT levels), and seed 3 at 156.5 MHz, its worst path the window store's read address reduction modulo 24 (6.39 ns).

Every change keeps each cycle: the core bench's 21 runs give cycle traces byte-identical to those of 1d5f082 at 10-bit and at 8-bit samples after each commit (the three cases added since have no earlier trace and pass), the unit benches pass after the window store change, and the four-state run passes after e9dced7 and d0fcf7e. The whole design at f7caf8d takes 59,426 LUTs (269 more than d9a48ba, for the parallel compares) and 60,027 flip-flops. The synthesized core netlist of f7caf8d passes the core bench's two netlist cases (`tb/netlist/core.sh`: `crossfade_ra` 34 of 34, `mixed_random_ra` 309 of 309 in 75,424 cycles, the RTL's count).

## Group 0

Group 0 (`LIST=0`, four cost sections) at d0fcf7e packs to 26,127 logic cells and 20,724 flip-flops. Seed 2 routes at 138.26 MHz in 648 s (estimate 109.87 MHz), with its worst path the same port decision, from `original_ready` through `build_load` and `build_read` to the clock enable of `build_row` (7.23 ns). Seed 1 (estimate 123.81 MHz) still had 78,320 arcs left after 2,990 s of router1 and had not finished when this landed.

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=0 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 2" flow/ooc/ooc.sh refine_group SEED NAME
```

## Not met and not run

The group does not reach the 160 MHz out-of-context target on any seed, which would leave a third of margin over the core clock for the whole device. The port decision still takes seven LUT levels in one cycle, and splitting it over two cycles would change the cycles and need the rate runs again. The routed figure varies by up to 31 MHz between seeds of one netlist (df6dec1), so two or three seeds per commit do not bound it. Group 0 was run on one tree and routed on one seed, the 10-bit group and hold were not run or checked, and the runs shared the machine. CI synthesizes the final tree (runs/ci-8.md), but its netlist was placed only as run final-heap1 of run record "Whole design: compact window stores, router settings and long router1 runs".
