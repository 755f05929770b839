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

## Two groups, 2026-12-22

The exact evaluator was removed and the core now has two refinement groups, so the context engine lost its exact queues and events and gained a cost table per group. core_engine, core_pages and core_index were then timed again, alone, with `flow/ooc/unit.sh UNIT 1` at 160 MHz, changed until their paths stopped moving, and timed after each change. The before runs are on the tree with the evaluator just removed.

| Unit | Logic cells | FFs | Fmax (MHz) | Worst path before | Worst path after |
|---|---|---|---|---|---|
| core_engine | 7,283 to 7,440 | 3,497 to 4,581 | 122.7 to 142.4 | stage 3: predictor subtract, magnitude select and MVD class mask | stage 11: registered comparisons, winner, AND-OR choice of the vector into `best12`, with 3.8 ns of routing on the winner's fan-out |
| core_pages | 363 to 295 | 60 to 83 | 121.2 to 180.6 | lowest free block, grant ready and request queue pop into the head register | head size into the registered free starts |
| core_index | 1,062 to 1,354 | 229 to 703 | 123.2 to 198.7 | read, compare and table write in one cycle | outcome register, 35-bit comparison, forwarding select into the win flag |

```
clock clk: 180.6 MHz against 160.0 MHz      core_pages
clock clk: 198.7 MHz against 160.0 MHz      core_index
clock clk: 142.4 MHz against 160.0 MHz      core_engine
```

## Cause and fix

Each unit handed a search, a table read or a comparison straight to a handshake or a table write in the same cycle. The page allocator now registers the free starts of its oldest request's size, finds the lowest with OR trees instead of a carry chain, and registers the page it found; a take or a new head waits for a fresh search, so grants are at least three cycles apart. The index decision reads its tables in one cycle and compares in the next, against the table and against the two previous outcomes side by side, and writes only a winner, a cycle later, so the comparison drives a few registers and not a 90-bit select and the table. The job's count and its match with the previous outcomes are taken a cycle ahead.

The context engine had several long paths in turn (122.7, 127.7, 133.9, 139.3, 138.4 and 142.4 MHz as each was cut). The predictor subtraction and the MVD class now take a stage each, and the engine has 12 stages instead of 10. The context table is split in quarters with their own address copies, the cost tables' and best-cost table's addresses are kept as separate register copies (`register_copy`, which synthesis cannot merge), both groups' cost reads are registered before the group select, the rate sums are registered before the multipliers, and the pairwise cost comparisons are registered before the winner is formed. The room flags of the command queues are registered, which costs one entry of headroom, and the oldest waiting context is found over two cycles.

Every flag computed a cycle ahead has a simulation assertion against its live value: the engine's room flags, the page allocator's held block, and the index decision's count and forwarding matches. The core bench with behavioural groups passed 20 of 20 runs after each change, except once, when the index decision's check that no job starts while its contexts end compared both pipeline stages without their valid bits and stopped 12 of the 20 runs; the check was corrected, not the design.

## Not checked

core_engine still misses 160 MHz by 11%, on the fan-out of the winning candidate; registering the winner would add a 13th stage and needs deeper command queues. Seed 1 only. The units were timed alone, with their ports unconstrained, and bcw_core as a whole was not run out of context.

