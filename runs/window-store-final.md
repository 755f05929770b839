# Window store: the width-change rule and the final version

The window store takes each written group's right edge column from the receive width `wr_width`. A write that came
too soon after a width change kept the previous width's edge, and nothing stated or checked how soon is too soon.
The store's final version (commits 80a20f2 to 5ddebf5, a fabric register after each bank and an 18-cycle read) had been
taken out of the design after a wrong top-level result whose cause was not found. Both are settled here. The rule is
now stated and asserted. The final version, ported onto the current store, matches the model everywhere but costs the
128 by 128 stream 0.52% to 0.56% of its cycles, over the 0.5% allowed, so it is kept on branch `window-final-store`
(commit 02350e3) and not on this branch's head.

## Width-change rule

The store works out the edge column in three registers from `wr_width` (the last column, the sum of its base-4
digits, the position in the group) and picks the edge sample in the cycle after `wr_valid`. A write must therefore
come at least 2 cycles after the first cycle of a new width (`WIDTH_SETTLE`). The final version decodes the position
in one more register, so it needs 3. core_rx leaves 6 cycles: it takes the new width in the cycle after it takes the
picture start packet's end, the parser takes the group header, the group's first word with the first sample word,
then nothing while the group is placed, then the other four sample words two to a cycle, and the row is staged for
two cycles. The derivation is in the specification (Window store).

The store now asserts the rule in simulation:

```
[30332] %Error: window_store.sv:112: Assertion failed in window_store_tb.dut: window_store: row 0, slot 0 written
1 cycles after the receive width changed to 128
```

The window store bench's 26 failing checks per run (runs/group-bench-1.md) came from its own case, which wrote the
slot that holds row 0's right edge in the cycle right after the width change, 1 cycle after it. That is outside the
stated interface, and core_rx never does it. The 26 are the 13 reads of that row which take the edge sample, at each
of the two widths the case changes to. The bench now writes exactly `WIDTH_SETTLE` cycles after each width change,
read from the store, and the early write is kept as a directed case (`+early_write`), which `tb/group_smoke/run.sh`
runs after each build and which must stop on the store's check. The stand-in store declares a settle of one cycle.

## The final version

The final version predates commit 5d20106, but its merge (52ec92a) already brought the receive width into it, so the
missing fix does not explain the failure. The merged tree with the target buffer's read moved to four cycles
(245f199), exported and run again, returns every result of `window_edges_224` equal to the model at 10 bits on seeds
1 and 14 (14 is the case's place in that tree's regression) and at 8 bits on seed 14, and fails only on the 500 µs
limit. The failure that runs/ooc-window-store.md describes (9 of the first 30 results with other vectors) does not
come back on any tree tried here, and its tree and seed were not recorded, so its cause is still not known. The
tree before 245f199, on which the target buffer's tiles arrived a cycle late, was not run.

The port takes every change of the final version onto the current store and keeps what main added since 00b5fee: the
receive width, the 8-bit layout with its 18-bit reads and edge bank, the read-write check and the edge remainder
table. The fabric register is a parameter of `group_bank` (`FABRIC_REGISTER`), on for the window banks only, so the
target buffer keeps its 3-cycle read and `TARGET_LATENCY` is unchanged. Each row bank takes its own copy of the bank
selects and of the write words, address and enable. The right edge sample is picked from a position decoded to one of
24, each quarter of the group reduced to one sample in one cycle and the four merged in the next. Reads take 18 cycles at both widths
(address and data stages 10 and 8 at 10 bits, 11 and 7 at 8 bits), and a write reaches the block RAMs 4 cycles after
`wr_valid` instead of 2. The read-write check follows the select stage by two cycles instead of one.

## Results

| Check | Current store with the assertion (34b7c03) | Final version (02350e3) |
|---|---|---|
| Core bench, 10 bits | 24 of 24, traces identical to 350a17d | 24 of 24, every trace differs |
| Core bench, 8 bits | 24 of 24, traces identical to 350a17d | 24 of 24, every trace differs |
| Reads that met a write in `right_edge_next_row`, right edge, 10 / 8 bits | 2 and 3 / 2 and 4 | 3 and 8 / 2 and 7 |
| Unit benches | 61,936 window store checks | 68,142 checks (cost section included) |
| Window store bench, 4 builds | 18,452 and 18,510 checks pass, early write stopped in every build | the same |
| Top-level `window_edges_224`, 10 bits | all 128 results match, longest wait 736.6 µs, as before | all 128 results match, longest wait 788.2 µs (736.6 µs before) |
| Top-level `window_edges`, 10 bits | all 128 results match, longest wait 633.0 µs, as before | all 128 results match, longest wait 640.9 µs (633.0 µs before) |
| `make top-test`, 10 bits | 34 of 36, the listed latency misses only, no store check fired | 34 of 36, the listed latency misses only |
| Long streams, both widths | not needed, cycle-exact | 122,142 results of 122,142 match at each width |
| Lint | passes | passes |

The final version moves the last result of the short core bench runs by -4.8% to +6.3%. The largest changes are
`picture_edges_rowchange` with a commit every 997 cycles (+6.3% at 10 bits, -4.8% at 8) and `window_edges_224` (+6.1%
at both), whose 128 by 128 CUs show the decision loop at every step.

The long streams, run with the bench command of the rate record against the logs in the rate cache (before):

| Stream | 8 bits, before | 8 bits, after | 10 bits, before | 10 bits, after | Longest wait, 8 / 10 bits, after (µs) |
|---|---|---|---|---|---|
| RA 16x16 | 1,663,093 | 1,664,581 (+0.09%) | 1,677,580 | 1,675,055 (-0.15%) | 170.1 / 167.1 |
| RA 64x4 | 1,659,704 | 1,659,769 (+0.00%) | 1,677,053 | 1,676,833 (-0.01%) | 168.7 / 170.3 |
| RA 4x64 | 1,767,182 | 1,768,362 (+0.07%) | 1,783,465 | 1,783,222 (-0.01%) | 193.2 / 193.0 |
| RA 32x8 | 1,658,165 | 1,660,140 (+0.12%) | 1,675,974 | 1,675,650 (-0.02%) | 168.7 / 169.8 |
| RA 8x8 | 1,679,523 | 1,679,643 (+0.01%) | 1,679,516 | 1,679,648 (+0.01%) | 77.1 / 76.7 |
| RA 16x8 | 1,625,925 | 1,625,982 (+0.00%) | 1,625,924 | 1,625,990 (+0.00%) | 42.1 / 41.3 |
| RA 128x128 | 2,082,804 | 2,094,370 (+0.56%) | 2,081,663 | 2,092,496 (+0.52%) | 247.5 / 247.5 |
| RA mixed | 1,849,468 | 1,861,151 (+0.63%) | 1,847,835 | 1,864,948 (+0.93%) | 251.0 / 233.9 |
| RA five indices | 2,771,093 | 2,772,494 (+0.05%) | 2,784,401 | 2,784,858 (+0.02%) | 325.9 / 328.2 |
| LD 16x16 | 2,773,295 | 2,769,206 (-0.15%) | 2,784,131 | 2,782,677 (-0.05%) | 322.4 / 325.1 |
| LD 64x4 | 2,769,264 | 2,769,133 (-0.00%) | 2,784,681 | 2,780,235 (-0.16%) | 323.7 / 330.5 |
| LD mixed | 2,794,116 | 2,805,747 (+0.42%) | 2,806,008 | 2,826,860 (+0.74%) | 376.3 / 381.3 |

Figures are cycles per picture. Every stream that met its budget still meets it (at most 1.865 M cycles per
random-access picture, 2.827 M per low-delay picture, 381.3 µs of wait). The 128 by 128 stream, which already misses
its 2.0 M budget, gets 0.56% and 0.52% slower against the 0.5% allowed, because each pass shows its decision loop
three times and the loop is two cycles longer. That is the reason the version is not on the branch's head.

## Timing

Group 1 at 8-bit samples and 208 window rows, out of context at 160 MHz, with the command of runs/ooc-group-160.md
except that each run had one router thread, so that both seeds fit in two processor cores side by side:

```
DEFINES="-DBCW_WINDOW_ROWS=208 -G LIST=1 -G SAMPLE_BITS=8" SYNTH_OPTIONS=-nowidelut PLACER=static \
  PNR_OPTIONS="--router router1 --threads 1" flow/ooc/ooc.sh refine_group SEED NAME
```

The before figures are those of 8172aef in runs/ooc-group-160.md, whose group RTL is that of d805d1a.

| Run | Store | Seed | Logic cells | Flip-flops | EBR | Estimate (MHz) | Routed (MHz) | Router1 time |
|---|---|---|---|---|---|---|---|---|
| gt1h-s1 | d805d1a | 1 | 27,990 | 21,947 | 77 | 123.81 | stopped, 46,192 arcs left | over 1,629 s |
| gt1h-s2 | d805d1a | 2 | 27,990 | 21,947 | 77 | 77.51 | 122.34 | 1,633 s |
| wsf-g1-s1 | 02350e3 | 1 | 27,987 | 25,871 | 77 | 106.19 | 135.80 | 671 s |
| wsf-g1-s2 | 02350e3 | 2 | 27,987 | 25,871 | 77 | 105.81 | 158.60 | 494 s |

The final version adds 3,924 flip-flops to the group (the bank registers, the select copies and the write copies)
and no logic cell or block RAM. Its worst path on seed 1 is not in the store. It is the command accept of the group's
sequencer, which the earlier record named, five LUT levels with 5.89 ns of routing:

```
clk-to-q  0.40  0.40 Source incoming_valid_TRELLIS_FF_Q.Q
 routing  1.83  2.22 Net incoming_valid (65,19) -> (51,35)
   logic  0.18  2.40 Source dispatch_step_LUT4_Z.F
 routing  1.80  4.74 Net incoming_valid_LUT4_B_Z[1] (51,35) -> (65,19)
   logic  0.18  4.91 Source cmd_ready_LUT4_Z.F
   logic  0.18  5.42 Source accept_LUT4_Z.F
   logic  0.18  6.41 Source count_emit_LUT4_C.F
   setup  0.00  7.36 Source room_TRELLIS_FF_Q.DI
1.48 ns logic, 5.89 ns routing
```

On seed 2 the worst path is in the store, from row bank 1's write copy through the decode of its enable to a block
RAM's write enable pin. The copy was placed 38 columns from the decode and 57 from the block RAM:

```
clk-to-q  0.40  0.40 Source window.g_write_copy[1].u_copy.q_TRELLIS_FF_Q_258.Q
 routing  0.46  0.85 Net window.g_write_copy[1].row[2] (34,16) -> (34,16)
   logic  0.18  1.03 Source window.write_enable_row_LUT4_Z_1_D_LUT4_Z.F
 routing  2.14  3.18 Net window.write_enable_row_LUT4_Z_1_D[2] (34,16) -> (72,23)
   logic  0.18  3.36 Source window.write_enable_row_LUT4_Z_1.F
 routing  2.75  6.11 Net window.write_enable_row[1] (72,23) -> (15,22)
   setup  0.20  6.31 Source window.g_narrow_read.g_row_bank[1].g_word_bank[2].bank.u_ram.ADA3
0.96 ns logic, 5.35 ns routing
```

So the group misses 160 MHz with the final store on both seeds, at 135.8 and 158.6 MHz, against 122.3 MHz and an
unrouted seed before. Both seeds now finish routing, in 494 to 671 s. Decoding the enable and the address before
the copy, so that each row bank's copy drives its block RAM pins directly, would take the seed-2 path down to one
route, and it costs one more cycle of write only. It was not tried.

## Not run or not checked

- The top-level regression ran at 10 bits only, on both stores. The 8-bit top-level regression was not run, and
  core_rx's 6 cycles are derived, not measured. The core bench at both widths never fired the check.
- The original failure of the final version was not reproduced, so its cause is not shown. The tree before 245f199
  was not run.
- The two-group and directed group benches of `tb/group_smoke` were not run, only the window store bench.
- The icarus four-state run and the netlist runs were not run.
- Hold is not analysed, as for every out-of-context run. Group 0, the 10-bit group and the 224-row group were not
  timed, and only seeds 1 and 2 ran, each with one router thread.
