# Core control units, out-of-context runs

Core control had never been timed on its own. After the whole design placed with a core clock estimate of 39 to 42 MHz (runs/pnr-full-2.md), each unit of core control was synthesized and routed alone at 160 MHz, a third above the 120 MHz core clock, to find which of them limit the core:

```
flow/ooc/unit.sh UNIT 1
```

The script reads the whole file list with the hierarchy kept, runs `synth_ecp5 -nowidelut`, and places and routes with the heap placer and router2. It fails when nextpnr misses the clock.

## Results

| Unit | Logic cells | FFs | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| core_engine, before | 9,727 | | 65.7 | oldest waiting context: rotate, 32-deep priority chain, add |
| core_engine, after | 9,161 | 5,371 | 78.4 | event arbitration: step, new-context and result handshakes into the step queue's enable |
| core_rx, before | 3,394 | | 82.0 | group credit check: 16-bit subtract and compare after the word select |
| core_rx, after | 3,400 | 1,879 | 84.4 | packet parse: word count, drop and pair decisions into the CTU write data |
| core_ctu_buffer | 1,077 | 838 | 102.8 | read arbitration into the bank address adder and the output select |
| core_pages, before | 296 | 60 | 103.2 | lowest free block, a 16-deep priority chain, into the request queue's count |
| core_pages, after | 363 | 60 | 121.2 | lowest free block, now parallel, into the request queue's count |
| core_job_store | 1,356 | 435 | 103.7 | tentative pointer compare into push ready and abort |
| core_launcher | 765 | 115 | 121.6 | not read |
| core_index | 1,062 | 229 | 123.2 | not read |
| core_records | 1,290 | 302 | 128.7 | not read |

Before the changes below, only core_index, core_launcher and core_records reached the 120 MHz core clock alone, and core_pages now does too. None reaches 160 MHz. Routed into the whole device, where their neighbours are the group's block RAM columns, every one of them would be slower still.

## Cause and fix

The oldest-waiting search of core_engine rotated the 32 waiting bits by the ring start, ran a priority chain 32 levels deep and added the ring start back. It now keeps a registered mask of the numbers at or after the ring start, finds the lowest waiting number inside the mask and outside it side by side (each as the lowest set bit, `x & -x`, encoded by OR trees), and picks one. The result is the same number, and the engine went from 65.7 to 78.4 MHz.

core_rx compared the count of groups held for a list with the ring size in the cycle that took a group's first word. The comparison is now registered per list one cycle ahead. It lags the counters by one cycle, which is safe because group packets start hundreds of cycles apart and a freed group reaches the host only through a credit record. An assertion checks the flag against the live comparison wherever it is used, and the core bench passed with it (20 of 20 runs). The gain was small (82.0 to 84.4 MHz), because the next path, the parser's word decisions, is almost as long.

The page allocator of each side searched for the lowest free block of the head request's size with a priority chain over the 16 pages. It now searches for every block size side by side, each as the lowest set bit of its free starts, and the head's size picks one (103.2 to 121.2 MHz). The core bench passed 20 of 20 runs.

The remaining paths are control: chains of ready and valid decisions across several queues and arbiters in one cycle. Closing them needs registered handshakes (skid buffers on the event and result queues, and a registered grant in the page allocator and the CTU buffer) and splitting the parser's word decisions over two cycles. That was not done.

## Registered handshakes

The units were changed again after the whole design placed with the core clock estimated at 40 to 47 MHz (commits e0ec6db and 01455a5). Each was timed before and after with `flow/ooc/unit.sh UNIT 1`; the before runs repeated the figures above.

| Unit | Logic cells | FFs | Fmax (MHz) | Worst path after |
|---|---|---|---|---|
| core_rx | 3,400 to 3,166 | 1,879 to 2,197 | 84.4 to 141.2 | the covered-serial compare at the end of a jobs packet |
| core_ctu_buffer | 1,077 to 1,068 | 838 to 853 | 102.8 to 164.5 | registered block x, second-block adder, bank select, block RAM address |
| core_job_store | 1,356 to 745 | 435 to 429 | 103.7 to 137.9 | check address, 512-entry distributed RAM read, check pending |
| core_engine | 9,161 to 7,402 | 5,371 to 3,399 | 78.4 to 123.5 | cost compare of stage 8 |

core_engine reached 124.0 and 131.2 MHz on seeds 2 and 3, with its worst paths in the oldest-waiting page search and the event arbitration. Over small late edits core_rx measured 118.7 to 141.2 MHz and the job store 137.9 to 157.1 MHz from run to run, so these figures carry several percent of placement noise.

core_rx now registers its packet decodes and takes each word's verdict from registers, stages the CTU and window writes a cycle, and acts on the first word of a CTU or group one cycle after taking it. The CTU buffer registers its read grant. The job store registers its full, tail and push flags from the pointers' next values and keeps one pending bit per slot. core_engine keeps step costs and exact SADs in tables indexed by context, reads each table field in the stage that needs it, registers its event arbitration and splits compare and choice. Every flag computed a cycle ahead has a simulation check against the live value. The core bench passed 20 of 20 after each change, and the top-level regression had only the listed latency misses.

Every unit now reaches the 120 MHz core clock alone, and only the CTU buffer reaches 160 MHz. In the routed whole design the core clock reaches 50.7 MHz, limited by a path through several of these units in one cycle (runs/pnr-full-3.md).

## Not checked

One seed per unit. The units were timed alone, with their ports unconstrained. bcw_core as a whole was not run out of context.

## Handshakes registered between the units, 22 December 2026

The routed whole design reached 50.7 MHz on the core clock (runs/pnr-full-3.md). Its worst path ran from the job store's block RAM through the launcher's start decision and the record unit back to the store's read address in one cycle, while each unit alone reached the 120 MHz core clock. Every handshake between the core control units now leaves a register on at least one side, so that no path crosses more than one unit's logic. Each unit was timed alone at 160 MHz before and after, on two seeds side by side:

```
flow/ooc/unit.sh UNIT 1
flow/ooc/unit.sh UNIT 2
```

The script now keeps each seed in its own folder (`build/ooc-core/UNIT/seed-N`). The before runs are of commit 4465d8d.

### Before

| Unit | Logic cells | FFs | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | Worst path |
|---|---|---|---|---|---|
| core_rx | 3,166 | 2,197 | 141.2 | 136.2 | covered number, serial compare, covered register (seed 1), word count, end-of-packet decision, CTU check phase (seed 2) |
| core_job_store | 745 | 429 | 137.9 | 149.0 | check address, 512-deep LUT RAM read of the pending bits (seed 1), tail, full compare, push_open (seed 2) |
| core_launcher | 796 | 299 | 148.6 | 133.7 | held job, start decision, context and job count adders |
| core_records | 1,290 | 302 | 128.7 | 117.6 | sent epoch compare, credit pick, result queue read select, payload register |
| core_ctu_buffer | 1,068 | 853 | 164.5 | 147.4 | block position, second-block adder, parity select, block RAM address |
| core_params | 138 | 1,500 | 162.4 | 153.5 | in-flight count compare into the enables of the set registers |
| core_ids | 127 | 37 | 236.5 | 261.6 | returned queue read into the fresh count |
| register_copy | 1 | 1 | | | no register-to-register path |

### Cause and fix

The job store registers its block RAM output once more, so `launch_job` and `flush_job` leave from flip-flops and a job is offered two cycles after its read. Its 512 pending bits sit in 32 LUT RAM banks of 16, each bank's bit at the checked slot is registered and the bank is picked a cycle later, and a check is used only when the slot has stayed for both cycles. The full flag compares the pointers' slots and wrap bits instead of subtracting them, and the tentative, tail and launch pointers keep registered successors.

The launcher registers `launch_take`, a cycle after its decision, while the store still offers the job. Its held stage now also checks the CTU record, the context room and the picture width, which only frees can change while a job waits, and the decision is an AND of registers. The job table, meta and set count writes leave as registers a cycle after the decision, and contexts pass to the engine through a skid buffer, so the engine's `new_ready` ends at a register. The identifier pools register their availability and refill a cycle after a take. A job now takes at least four cycles from one start decision to the next, against two before.

The record unit takes flagged results and discarded jobs into one-entry holding registers, so `flag_ready` and `flush_ready` are registers. The oldest searched result and the oldest lost range move into head registers before they are picked, each pick is formed beside the credit pick, and the credit and result payloads are loaded side by side and chosen by the record type at the output. The accounting (`done_*`, `returned_*`, `finish_*`, `sent_*`) leaves from registers a cycle after the record queue took the record. The totals of a credit are copied from its record a cycle later, and whether they belong to another epoch is registered, with the epoch's low bit compared live because the epoch steps by one.

core_rx registers its lost-range output. It acts on the end of every packet a cycle after taking it, from registered copies of the verdict and the word count compares, and takes nothing in that cycle. The covered job number moves a cycle after a link event, and a CTU is freed over three cycles with its group count registered.

The parameter sets decide a commit a cycle ahead, so the enables of the 1,500 set registers come from a flip-flop. A commit is not decided in a cycle in which the launcher reports a start of that set, because the start now arrives a cycle after the decision. The CTU buffer forms each request's two block addresses beside its arbiter, sorted by memory parity, so the block RAM addresses come straight from registers, and it keeps one copy of the tile shape per block row (`register_copy`). The FIFO of core control only selects between the two neighbours of its count.

Every flag or copy computed a cycle ahead has a simulation check against its live value: the held CTU check, room and width of the launcher, the pending check, the pointer copies and the offered job of the store, the idle flags of the parameter sets, the epoch flag and the pick order of the record unit, the end-of-jobs compares of core_rx and the identifier ring's availability.

### Port timing for bcw_core

No port was added, removed or renamed, and bcw_core needs no change. These ports keep their meaning but change their timing:

| Port | Unit | Now |
|---|---|---|
| `launch_job`, `flush_job` | core_job_store | from a register, two cycles after the read address |
| `launch_valid` | core_job_store | drops in the cycle after a take, rises again two cycles later |
| `launch_take` | core_launcher | a register, one cycle after the start or flag decision, while the store still offers the job |
| `job_write`, `job_write_*`, `meta_write`, `meta_write_value`, `job_start`, `job_start_set` | core_launcher | registers, one cycle after the decision, at least one cycle before the job's first `new_valid` |
| `new_valid`, `new_context`, `new_job`, `new_index` | core_launcher | skid buffer output registers, and `new_ready` may still depend on `new_valid` in the same cycle |
| `flag_ready`, `flush_ready` | core_records | registers, independent of `recq_ready` |
| `done_*`, `returned_*`, `finish_*`, `sent_result`, `sent_flagged` | core_records | registers, one cycle after the record queue's handshake |
| `recq_payload` | core_records | a select of two registers by the registered record type |
| `gap_valid`, `gap` | core_rx | registers, a cycle after a link event, two cycles after the end of a jobs packet |
| `commit`, `abort`, `jobs_added`, `jobs_added_count` | core_rx | one cycle later than before |
| `groups_freed`, `ctus_freed` | core_rx | one cycle later than before |
| `pending`, `active` | core_params | a commit takes effect one cycle after it is decided |

### After

| Unit | Logic cells | FFs | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | Worst path |
|---|---|---|---|---|---|
| core_rx | 3,160 | 2,271 | 129.3 | 119.9 | second-word select, take, block word (seed 1), parser state, take, row write stage (seed 2) |
| core_job_store | 798 | 670 | 172.8 | 166.2 | block RAM clock-to-output into the read register |
| core_launcher | 818 | 564 | 177.5 | 206.4 | free job flag, start decision, context count adder (seed 1), job pool refill (seed 2) |
| core_records | 1,360 | 749 | 162.5 | 187.9 | result queue LUT RAM read into the head register (seed 1), gap walk (seed 2) |
| core_ctu_buffer | 1,182 | 868 | 179.8 | 172.1 | block RAM clock-to-output into the read register |
| core_params | 178 | 1,508 | 161.4 | 208.0 | commit register into the set register enables (seed 1), in-flight count (seed 2) |
| core_ids | 127 | 37 | 236.0 | 258.7 | returned queue pop into its count |
| register_copy | 1 | 1 | | | no register-to-register path |

```
clock clk: 172.8 MHz against 160.0 MHz      core_job_store, seed 1
clock clk: 162.5 MHz against 160.0 MHz      core_records, seed 1
clock clk: 161.4 MHz against 160.0 MHz      core_params, seed 1
clock clk: 119.9 MHz against 160.0 MHz      core_rx, seed 2
```

Six of the seven units with a clocked path now reach 160 MHz alone on both seeds, two of them with under 2% to spare (core_records and core_params on seed 1). core_rx does not. Its take decision selects the lead word of a queue entry by `second_pending`, judges it and fans out to the word count, the block registers and the write stages, about seven levels with routing. Closing it needs the word decisions moved a stage ahead of take, judging both words of the next queue entry in a register stage while still taking two words in a cycle. That was not done.

### Tests and synthesis

The core bench passed 20 of 20 runs (13 cases and 7 fault scenarios) with the RTL groups and exact evaluator (`tb/core/run.sh`, commit f2deb44) and with the behavioural groups (`tb/core/run.sh --behavioural-group`, on the tree before the CTU buffer's row selects were shared). The extra cycles of the registered handshakes cost little. Cycles per picture with the behavioural groups, before (commit 4465d8d) and after:

| Run | Before | After | Change |
|---|---|---|---|
| crossfade_ld | 240,210 | 240,229 | +0.01% |
| mixed_random_ra | 268,400 | 268,496 | +0.04% |
| small_bcw_stream | 334,837 | 334,845 | +0.00% |
| window_edges_224 | 354,410 | 354,745 | +0.09% |
| picture_edges_rowchange, `--corrupt-jobs 0` | 244,723 | 246,480 | +0.72% |
| picture_edges_rowchange, `--commit-every 997` | 261,667 | 266,053 | +1.68% |

The other 14 runs changed by −0.20% to +0.19%.

The top-level regression (`tb/top/run.sh ci`, commit f2deb44) passed 4 runs and failed 20, each only on the listed 500 µs latency miss, which `tools/known_miss.py latency-500us` accepted on its output (`XFAIL latency-500us`). The link bench and the board bench passed (runs/ooc-link-parser.md).

Whole-design synthesis (`flow/synth.sh`, commit f2deb44) misses the requirements' LUT target. The registered handshakes, the advanced CRC of the receive parser and the CTU buffer's address forming add 532 LUTs to the 50,599 of commit 37dca83 (runs/ci-3.md):

```
LUTs incl. carry and RAM        51131  61.1%
TRELLIS_FF                      49855  59.6%
requirement LUT target          50700  NOT MET
synth_summary: lut-target missed and not listed in tests/known_misses.txt
```

CI therefore fails its synthesis step on this tree alone.

Each new check was seen to fail on a planted fault in a copy of the tree, and each fault was removed:

| Check | Planted fault | Run | Result |
|---|---|---|---|
| store's pending check | check used after one cycle instead of two | core bench, small_bcw_stream | `core_job_store: pending check out of date`, run failed |
| launcher's held CTU check | CTU record's usable bit left out of the held check | core bench, picture_edges_rowchange `--corrupt-group 4` | `core_launcher: held CTU check of job 0 out of date`, run failed |
| core_rx end-of-jobs compares | covered compare reversed | core bench, small_bcw_stream | `core_rx: end-of-jobs compare out of date`, run failed |
| parser's early compares | CRC compare case swapped | link bench | `link_rx_parser: early CRC or sequence compare out of date`, run failed |
| launcher's held copy | take left out of the hold's valid | core bench, small_bcw_stream | passed, because the store drops `launch_valid` in the cycle after a take, which makes the term redundant |
| record unit's epoch flag | flag held at zero | core bench, picture_edges_rowchange `--link-up 4` | passed, because no credit of an older epoch was waiting in that run |

### Not checked

The units were timed alone, with their ports unconstrained, so a path from another unit's register into a unit's logic is not timed. The registers at the boundaries only bound such a path to one unit's logic. The whole design was not placed and routed, so the gain on the core clock is not measured. core_engine, core_index and core_pages were not timed again. The record unit's epoch flag, the pointer copies, the idle flags and the identifier ring's check were not seen to fail on a planted fault. The behavioural core bench was not run again after the CTU buffer's row selects were shared, though the RTL core bench and the top-level regression were.

## Two groups, 22 December 2026

The exact evaluator was removed and the core now has two refinement groups, so the context engine lost its exact queues and events and gained a cost table per group. core_engine, core_pages and core_index were then timed again, alone, with `flow/ooc/unit.sh UNIT 1` at 160 MHz, changed until their paths stopped moving, and timed after each change. The before runs are on the tree with the evaluator just removed, and the after runs on commit bfe24ae with the page allocator's last change, on seeds 1 and 2.

| Unit | Logic cells | FFs | Fmax (MHz) | Worst path before | Worst path after |
|---|---|---|---|---|---|
| core_engine | 7,283 to 7,455 | 3,497 to 4,581 | 122.7 to 149.1 and 146.2 | stage 3: predictor subtract, magnitude select and MVD class mask | stage 11: registered comparisons, winner, AND-OR choice into `best12`, with 3.8 ns of routing on the winner's fan-out (seed 2); a context table quarter into the job table address (seed 1) |
| core_pages | 363 to 292 | 60 to 99 | 121.2 to 177.8 and 162.3 | lowest free block, grant ready and request queue pop into the head register | head size into the registered free starts |
| core_index | 1,062 to 1,354 | 229 to 703 | 123.2 to 198.7 and 182.2 | read, compare and table write in one cycle | outcome register, 35-bit comparison, forwarding select into the win flag |

```
clock clk: 177.8 MHz against 160.0 MHz      core_pages, seed 1 (162.3 on seed 2)
clock clk: 198.7 MHz against 160.0 MHz      core_index, seed 1 (182.2 on seed 2)
clock clk: 149.1 MHz against 160.0 MHz      core_engine, seed 1 (146.2 on seed 2)
```

### Cause and fix

Each unit handed a search, a table read or a comparison straight to a handshake or a table write in the same cycle. The page allocator now registers the free starts of its oldest request's size, finds the lowest with OR trees instead of a carry chain, and registers the page and the pages of the block it found; a take or a new head waits for a fresh search, so grants are at least three cycles apart. The index decision reads its tables in one cycle and compares in the next, against the table and against the two previous outcomes side by side, and writes only a winner, a cycle later, so the comparison drives a few registers and not a 90-bit select and the table. The job's count and its match with the previous outcomes are taken a cycle ahead.

The context engine had several long paths in turn (122.7, 127.7, 133.9, 139.3, 138.4 and 142.4 MHz as each was cut on seed 1, then 149.1 on the merged tree). The predictor subtraction and the MVD class now take a stage each, and the engine has 12 stages instead of 10. The context table is split in quarters with their own address copies, the cost tables' and best-cost table's addresses are kept as separate register copies (`register_copy`, which synthesis cannot merge), both groups' cost reads are registered before the group select, the rate sums are registered before the multipliers, and the pairwise cost comparisons are registered before the winner is formed. The room flags of the command queues are registered, which costs one entry of headroom, and the oldest waiting context is found over two cycles.

Every flag computed a cycle ahead has a simulation assertion against its live value: the engine's room flags, the page allocator's held block, and the index decision's count and forwarding matches. The core bench with behavioural groups passed 20 of 20 runs after each change, except once, when the index decision's check that no job starts while its contexts end compared both pipeline stages without their valid bits and stopped 12 of the 20 runs; the check was corrected, not the design.

Each new check was seen to fail on a planted fault in a copy of the tree, and each fault was removed:

| Check | Planted fault | Run | Result |
|---|---|---|---|
| index decision's forwarding match | match held at zero | core bench, mixed_random_ld, page_contention, small_bcw_stream | `core_index: forwarding of job 20 wrong`, all three runs failed |
| page allocator's held block | free starts taken as fresh after a take | core bench, same three cases | `core_pages: held block is not free at the head's size` in mixed_random_ld; the other two passed, because no two grants of one group fell three cycles apart |
| engine's room flags | flags held at one | core bench, same three cases | `core_engine: room flag of group 0 behind its queue`, all three runs failed |

### Not checked

core_engine still misses 160 MHz by 7% to 9%, on the fan-out of the winning candidate and on the context table read. Three register copies of the comparisons, one for each part of the choice, made it worse (121.4 and 120.8 MHz), because the copies kept all 25 comparisons of 34 bits where 10 are used, and were dropped; registering the winner would add a 13th stage and needs deeper command queues. The units were timed alone, with their ports unconstrained, and bcw_core as a whole was not run out of context.
