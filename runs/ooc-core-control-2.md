# Core control out of context at 160 MHz, second pass

The core control cuts of runs/block-ram-tables.md moved five tables into block RAM, and the clock-loss fix of dc8027e put a state machine and a select between the receive queue and core control. Neither had been timed. Every core control unit was timed alone again on 350a17d with the script of the earlier runs, on seeds 1, 2 and 3:

```
flow/ooc/unit.sh UNIT SEED
```

The script synthesizes with the hierarchy kept, places with the heap placer and routes with router2 at 160 MHz, a third above the 120 MHz core clock. Router2 finished every run, so the script is unchanged. The runs are repeatable: a unit that did not change gave the same figures to the last digit before and after.

The receive queue read sits in `link_rx`, on the core clock, and not in core control. The receiver was timed with `tb/link_rx/synth.sh` as in runs/ooc-link-parser.md (word clock 200 MHz, core clock 120 MHz, one word per queue entry). The top level builds the receiver with two words per entry, so it was also run with `-G RXQ_WORDS=2` added to the script's `read_slang` line and the core clock raised to 160 MHz (`ctx.addClock("core_clk", 160)`), from a copy of the script. In that harness a register of the harness takes the place of core_rx's front register.

## Cause and fix

Five units missed 160 MHz on 350a17d. In three of them the block RAM's 4.26 ns clock-to-output fed logic.

The context engine read its late context fields straight from block RAM into the pass-start compares of stage 10 (9.0 to 9.3 ns on every seed). It now reads them, and the late job fields, a stage earlier and registers the block RAM output once more, in `register_copy` so that synthesis keeps the register in the fabric. The read a stage earlier is safe because a context has one event in flight and a job's fields are written before its first event, and the collision checks now cover both stages. The next paths were all routing: the cost comparisons of stage 10, the winner's fan-out into the choice of stage 11, the group select of the stage 9 adders, the moving flag of stage 1 and the ring mask of the page search. Each comparison now has its own register copy of its two costs, each part of the choice (cost, x, y and stop rule) has its own copy of the comparisons and forms its own winner, each stage 9 adder and each group's page search has its own copy of its select, stage 2 sorts the context's vectors into centre and held vector, and stage 3 forms both differences of the predictor subtraction so that stage 4 classes the magnitude from a register.

The index decision read the job's best from block RAM into the forwarding select and the 35-bit compare (9.5 to 9.9 ns). The engine now names the job of its next outcome a cycle early (`next_outcome_job`, the register `flow12.job_id`), the table is read with it and registered once more, and a third forwarding stage covers the outcome whose write the earlier read misses. The choice of the second or third outcome before is picked into a register as the outcome is read, and the outcome is compared with the previous candidate, the previous held best and the older choice or table side by side, so that the forwarding flags only pick a compare result.

The record unit selected the searched result from the result queue's block RAM into the payload register (6.9 to 7.3 ns). The searched result now goes straight into a register of its own, and the source that the record took is kept in a flag and picks the payload at the output, like the record type already did.

The job store compared the flush pointer with the committed pointer in front of every flush decision (6.2 to 6.7 ns). The compare is registered for both outcomes of a flush step.

core_rx failed on three paths: the first word of a CTU into the CTU record registers, the new-row compare of a group and the held-group subtraction into the ring's full flag. The record that a first word opens is decoded one-hot with its check, the new-row terms are compared from the word in front a cycle ahead, and the held groups are kept in a count of their own beside the totals. The next paths were the end of a CTU packet into the check's state, the end of the check, the serial number compares, take into the front's 96 data flip-flops, the end of a drain into several hundred registers, the first group's test for no group received, and the held count's own update. These now have a registered CTU end check and check end flag, sign-and-equality serial compares, copies of the verdicts that load each front word, four copies of the drain flag, a registered no-group flag that follows the counts (a total can wrap to zero), and the freed amount negated a cycle ahead, for both outcomes of a received group.

Every flag or copy formed a cycle ahead has a simulation check against its live value, listed under Checks.

## Results

Logic cells are TRELLIS_COMB after packing. Before is 350a17d, after the branch's last commit.

| Unit | Logic cells | Flip-flops | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|---|
| core_engine, before | 4,317 | 4,199 | 107.4 | 109.5 | 111.0 |
| core_engine, after | 4,443 | 4,958 | 148.3 | 153.9 | 154.6 |
| core_rx, before | 2,575 | 1,832 | 141.6 | 156.0 | 150.1 |
| core_rx, after | 2,476 | 1,885 | 153.3 | 161.7 | 165.7 |
| core_index, before | 652 | 540 | 101.5 | 105.8 | 101.7 |
| core_index, after | 802 | 740 | 169.0 | 176.7 | 172.9 |
| core_records, before | 721 | 572 | 141.4 | 145.1 | 137.9 |
| core_records, after | 655 | 710 | 174.9 | 165.7 | 181.5 |
| core_job_store, before | 526 | 317 | 160.6 | 148.7 | 152.2 |
| core_job_store, after | 531 | 318 | 173.9 | 171.1 | 178.5 |
| core_launcher | 689 | 570 | 173.3 | 184.0 | 188.7 |
| core_pages | 285 | 99 | 176.4 | 169.0 | 180.5 |
| core_ctu_buffer | 831 | 686 | 183.3 | 176.6 | 183.5 |
| core_params | 106 | 1,508 | 242.3 | 266.8 | 267.2 |
| core_ids | 127 | 35 | 266.6 | 261.5 | 236.1 |
| core_fifo (8 by 16) | 67 | 19 | 309.2 | 326.6 | 314.0 |

The block RAMs (18, 5, 4 and 3 in the engine, job store, record unit and index decision) and the multipliers are unchanged. The engine's flip-flops grow by 759, 680 of them for the comparison copies.

```
clock clk: 148.3 MHz against 160.0 MHz      core_engine, seed 1
clock clk: 153.3 MHz against 160.0 MHz      core_rx, seed 1
clock clk: 165.7 MHz against 160.0 MHz      core_records, seed 2
clock clk: 169.0 MHz against 160.0 MHz      core_index, seed 1
```

### Worst paths

| Unit | Seed | Before | After |
|---|---|---|---|
| core_engine | 1 | late context block RAM, pass-start compare, `same_side11` (9.31 ns) | multiplier output, stage 9 adder, 3.2 ns route to a comparison's cost copy (6.74 ns) |
| core_engine | 2 | the same (9.13 ns) | comparison cost copy, 2.7 ns route, compare chain, comparison copy (6.50 ns) |
| core_engine | 3 | the same (9.01 ns) | ring mask copy, 2.9 ns route, page search chain, `first_waiting` (6.47 ns) |
| core_rx | 1 | `first_blocked`, first word check, 3.1 ns route to a CTU record (7.06 ns) | front kind, next parser values, six LUTs, a verdict copy (6.52 ns) |
| core_rx | 2 | `first_data`, new-row compare, `group_new_row` (6.41 ns) | ring base, check slot adder (6.18 ns) |
| core_rx | 3 | `freed_total`, subtraction and compare, `ring_full` (6.66 ns) | divider input register into the quotient (6.04 ns) |
| core_index | 1 to 3 | best block RAM, forwarding select, compare, `last_wins` (9.45 to 9.85 ns) | compare register or block RAM output into its register (5.66 to 5.92 ns) |
| core_records | 1 to 3 | result queue block RAM, record select, payload register (6.89 to 7.25 ns) | gap queue flag into `out_full`, block RAM into the searched copy, read pointer into the block RAM address (5.51 to 6.03 ns) |
| core_job_store | 1 to 3 | committed pointer or flush flag, flush compare, flush decisions (6.23 to 6.72 ns) | tentative pointer into `flush_more` and `tail_behind`, block RAM into its register (5.60 to 5.85 ns) |
| core_launcher | 1 to 3 | state or `held_go` into `contexts_available` (5.30 to 5.77 ns) | unchanged |
| core_pages | 1 to 3 | free block search into `taken_bits` (5.54 to 5.92 ns) | unchanged |
| core_ctu_buffer | 1 to 3 | block RAM into its read register (5.45 to 5.66 ns) | unchanged |
| core_params, core_ids, core_fifo | 1 to 3 | commit and count registers (3.1 to 4.2 ns) | unchanged |

```
clk-to-q  4.26  4.26 contexts_late.0.0.DOB16
routing   1.82  6.08 late10[34]
...
setup     0.00  9.31 same_side11.DI                     core_engine, seed 1, before

clk-to-q  0.58  0.58 g_rates[3].multiplier.u_multiplier.P10
routing   2.01  2.59 rate9[91]
   logic  ...   3.52 g_costs_add[3].adder chain
routing   3.22  6.74 cost9[123]                        core_engine, seed 1, after
```

The engine and core_rx still miss 160 MHz, the engine on every seed by 3.5% to 7.3% and core_rx on seed 1 by 4.2%. Their worst paths after the changes have one to six LUTs and 4.5 to 5.7 ns of routing, and each change moved the worst path of a seed somewhere else. Over the changes the engine's seeds ranged from 127.1 to 157.0 MHz and core_rx's from 136.4 to 169.6 MHz on trees that differed only in register copies. Two changes were measured and not kept. Comparisons read from one register per cost, with the other engine changes in place, gave 143.1, 130.8 and 134.5 MHz. core_rx without the verdict copies gave 165.2, 153.0 and 159.4 MHz, and a split of the check's slot flag gave 168.0, 151.7 and 154.5 MHz.

## Receive queue

The clock-loss state reads the receive queue's block RAM output. It decoded both words' kinds to find a link event, and the result drove whether an entry is dropped, the queue's read enable, the loss state and the select that moves a second-word event into first place. With two words per entry the core clock side reached 112.4 to 118.6 MHz, short even of the 120 MHz core clock:

```
clk-to-q  4.10  4.10 receiver.queue.memory.0.1.DOA12
routing   0.67  4.77 receiver.fifo_entry[48]
...       (six LUTs)
setup     0.00  8.90 receiver.loss_state.M        two words, seed 1, 112.35 MHz
```

The receiver now marks each entry as it is written, with whether its first word is an event and whether either word is, in two spare bits of the queue's block RAMs (103 of the 108 bits with two words, 52 of 54 with one). The clock-loss logic reads the marks. A check compares them with the kinds on every entry read.

| Run | Word clock (MHz), seeds 1 to 3 | Core clock (MHz), seeds 1 to 3 |
|---|---|---|
| one word, core at 120, before | 178.4, 163.8, 173.6 | 137.4, 126.8, 136.8 |
| one word, core at 120, after | 165.9, 162.6, 176.3 | 134.6, 138.8, 137.3 |
| two words, core at 160, before | 193.8, 175.2, 181.0 | 112.4, 117.2, 118.6 |
| two words, core at 160, after | 177.1, 161.9, 171.6 | 133.2, 133.4, 136.5 |

The word clock's worst paths are the parser's CRC compare, the training marker and the lane delay steps, none of them changed, and they vary by seed as before (174.5 MHz in runs/ooc-link-parser.md). On the core clock the worst path is now the block RAM, the event mark and the select into the register that stands for core_rx's front register, two LUTs behind a 4.26 ns clock-to-output (7.32 to 7.51 ns). The select and the read enable need the entry that the block RAM shows in the same cycle, so closing 160 MHz needs a register between the queue and core_rx, which adds a cycle, and was not done. In the whole design the same path goes on into core_rx's front register select, across the units.

## Checks

The core bench (`tb/core/run.sh`, 24 runs) passed at 10-bit and at 8-bit samples on the branch's last commit, and every trace is byte-identical to that of 350a17d:

```
TRACE_DIR=/var/cache/bcw-traces/ctime-10 CORE_BUILD=build/core BUILD_JOBS=3 tb/core/run.sh
TRACE_DIR=/var/cache/bcw-traces/ctime-8 SAMPLE_BITS=8 CORE_BUILD=build/core8 BUILD_JOBS=3 tb/core/run.sh
```

```
24 passed, 0 failed                      both widths
10-bit: 24 of 24 traces identical to main350-10
8-bit: 24 of 24 traces identical to main350-8
```

Because the link and core_rx changed, these ran too, and each passed:

| Check | Result |
|---|---|
| `tb/link_rx/run.sh` | 66, 70 and 12 checks passed, logs identical to those of 350a17d apart from Verilator's run times |
| `tb/board/run.sh` | 241 and 24 checks passed |
| `tb/top/run.sh clock_stop_jobs 22` | PASS, log identical to that of 350a17d |
| `tb/top/run.sh clock_stop_held 36` | PASS, log identical, 49 of 49 jobs of the held packet returned `LINK_LOSS` |
| `tb/top/run.sh crossfade_ra 1` | PASS, log identical |
| `tb/icarus/run.sh` | PASS, no unknown control output |
| `tools/lint.sh` | passed on each commit of the branch |

The top-level logs carry the times of every status record and the core's cycle count (131,218 cycles in `clock_stop_held`), so they show that the receiver too behaves cycle for cycle as before in these runs.

Each new check was seen to fail on a planted fault in a copy of the tree, with `+verilator+error+limit+100000` so that the bench ran on after the first error:

| Check | Planted fault | Run | Result |
|---|---|---|---|
| job store's flush flag | step outcome compared without the step | picture_edges_rowchange `--core-reset 60000` | `core_job_store: flush flag out of date` |
| index decision's announced job | engine names the job of stage 11 | crossfade_ra, mixed_random_ld | `core_index: outcome of job N was not announced` |
| index decision's older choice | older choice always the second outcome before | crossfade_ra, mixed_random_ld | `core_index: older choice of job N wrong` |
| index decision's third forwarding flag | flag taken from the previous stage | crossfade_ra, mixed_random_ld | `core_index: forwarding of job N wrong` |
| engine's late table reads a stage early | stage 8 valid left out of the check | crossfade_ra, mixed_random_ld | `core_engine: late context read meets its write` |
| engine's job reads a stage early | stage 9 valid left out of the check | crossfade_ra, mixed_random_ld | `core_engine: job read in stages 9 and 10 meets its write` |
| engine's group select copies | copies loaded a stage early | crossfade_ra, mixed_random_ld | `core_engine: group copies differ from stage 9` |
| core_rx held group count | carry left out of the count of a received group | small_bcw_stream and both scenarios | `core_rx: held group count out of date` |
| core_rx CTU record opening | buffers swapped | small_bcw_stream and both scenarios | `core_rx: CTU record opening out of date` |
| core_rx new-row terms | row compare inverted | small_bcw_stream and both scenarios | `core_rx: new row flag of list N out of date` |
| core_rx CTU end check | word count one short | small_bcw_stream and both scenarios | `core_rx: CTU end check out of date` |
| core_rx no-group flag | a received group of list 0 ignored | small_bcw_stream and both scenarios | `core_rx: no-group flag out of date` |
| core_rx check end flag | taken from the second cycle of phase 7 | small_bcw_stream | `core_rx: check end flag out of date`, and the lead word verdict check |
| core_rx drain copies | drain not held while the job store empties | picture_edges_rowchange `--link-up 4` | `core_rx: drain copies out of date` |
| core_rx front word copies | entry end left out of the ready copies | small_bcw_stream | `core_rx: front word take or ready copies differ from take and ready` |
| link_rx event marks | first-word mark taken from the end kind | `tb/link_rx/run.sh`, two words per entry | `link_rx: event marks of a queue entry differ from its kinds`, run stopped |

The four core_rx faults from the held count to the CTU end check were planted together, and the engine and index faults together, each in logic of its own. Planted together with them, the no-group, check end, drain and flush faults were not reached, because the CTU end fault stopped every CTU check, so these four were planted again on their own. A first fault in the front word copies, the free and gap verdicts swapped, passed small_bcw_stream, because the lost-range queue was never full and the swap was then equivalent. The check was widened to the ready copies, and the fault above failed it.

## Not run or not checked

The units were timed alone with their ports unconstrained, so the paths between units, such as take in core_rx through `rxq_ready` into the receive queue's read enable, or `next_outcome_job` into the index decision's block RAM address, are not timed. The whole design was not synthesized, placed or routed. The long rate streams were not rerun, because no cycle changed. The unit benches were not run, because the window store and the cost sections are unchanged. The receiver with two words per entry was timed from a copy of `tb/link_rx/synth.sh`, which has no setting for it.
