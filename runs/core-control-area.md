# Core control area at 8-bit samples

The 8-bit netlist packs to 90.6% of the logic cells and does not route (runs/pnr-full-6.md). The core control units outside the engine were cut to fewer logic cells without changing a single cycle. Each unit was synthesized alone from the whole file list at 8-bit samples, before (commit 1d5f082) and after:

```
yosys -q -p "read_slang --best-effort-hierarchy -DBCW_WINDOW_ROWS=208 -DBCW_SAMPLE_BITS=8 \
  rtl/synth/ecp5_blackboxes.sv $(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d' | tr '\n' ' ') \
  --top UNIT; synth_ecp5 -top UNIT; tee -o build/UNIT.stat stat"
```

The CTU buffer was synthesized with `-G SAMPLE_BITS=8` as well. Logic cells are LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4.

## Cause and fix

The largest single cost was in the receiver. Each list kept its 18 ring tags in flip-flops and read them through a one-hot AND-OR select of 16 bits, so the tags took 576 flip-flops and about 470 LUTs. They now sit in a 32-word LUT RAM per list, read by the check slot number. Both lists always free the same groups, so one freed count is kept, and the record unit holds and compares it once and sends it for each list. The CTU check bounds are formed from the 8-bit column, because the origin is a multiple of 128.

Two block RAMs carried logic that no read needed. Yosys keeps the old value on a read of a word being written by delaying the write a cycle and bypassing it, which shows in the log as

```
Removing always-active EN on $auto$mem.cc:1169:emulate_transparency$991 ($dffe) from module core_job_store.
```

and took 353 flip-flops and 202 LUTs in the job store and 150 flip-flops and 285 LUTs in the CTU buffer. Both memories now carry `no_rw_check`. In the job store a launch read meets the slot being pushed only at the committed pointer, whose slot is not offered, and nothing is pushed during a flush. A CTU buffer is written only while its record is newly opened and before any job refers to it, and every read belongs to a build of a job that holds the buffer. Note that the simulation keeps the old-value read, so the core bench cannot show a broken rule, and a change that reads a CTU buffer outside a build must revisit this attribute.

The index decision kept its 32 context counts in flip-flops with two write ports and compared each outcome four times side by side. A fresh flag per job now stands for the start, so the counts sit in LUT RAM with one write port, and the outcome is compared once after the best is picked. The launcher's window test now uses 11-bit sums instead of 18-bit ones, because any offset beyond 512 samples misses the window. A Yosys SAT miter proved the two tests equal for every legal CU shape at window heights 208 and 224. The smaller cuts were a shared adder for each up-down counter, four pending banks to one LUT RAM word in the job store, a table for the page release mask and queue pointers without an unused wrap bit.

## Figures

| Unit | Logic cells | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| core_rx | 2,948 to 2,433 | 2,394 to 1,817 | 277 to 260 | 0 to 16 | 2,461 to 1,832 | 0 | 1 |
| core_index | 1,382 to 1,070 | 850 to 628 | 68 to 17 | 66 to 68 | 703 to 639 | 0 | 0 |
| core_records | 1,331 to 1,301 | 801 to 771 | 28 | 79 | 749 to 715 | 0 | 0 |
| core_ctu_buffer | 989 to 704 | 953 to 668 | 18 | 0 | 708 to 558 | 16 | 0 |
| core_job_store | 913 to 592 | 651 to 426 | 35 | 32 to 16 | 670 to 317 | 5 | 0 |
| core_launcher | 727 to 619 | 399 to 403 | 152 to 96 | 4 | 572 to 570 | 0 | 0 |
| core_pages, each of two | 372 to 346 | 312 to 292 | 18 to 15 | 4 | 101 to 99 | 0 | 0 |
| core_params | 214 to 132 | 166 to 108 | 24 to 12 | 0 | 1,508 | 0 | 0 |
| Total | 9,248 to 7,543 | | | | 7,573 to 6,337 | 21 | 1 |

The units alone lost 1,705 logic cells (18%) and 1,236 flip-flops. Constants and unused outputs that the whole design removes across the hierarchy are counted here, so the figures in the whole netlist will differ somewhat. Renaming one register of core_rx moved its count by about 100 LUTs, because the LUT mapping depends on the order of the netlist, so a change of a few dozen cells in one unit is within that noise.

## Checks

The core bench passed 21 of 21 runs at 10-bit and at 8-bit samples on the last commit, with `TRACE_DIR` set to a folder of its own for each width, and `cmp` found every cycle trace byte for byte equal to those of 1d5f082:

```
TRACE_DIR=... CORE_BUILD=build/core BUILD_JOBS=3 tb/core/run.sh
TRACE_DIR=... SAMPLE_BITS=8 CORE_BUILD=build/core8 BUILD_JOBS=3 tb/core/run.sh
```

`tools/lint.sh` and the four-state run (`tb/icarus/run.sh`) pass.

## Not checked

No unit was placed or routed, so timing is open. The index decision now reads its meta table in front of the count select, and the launcher's counters add in one adder, which may lengthen their paths. The whole design was neither synthesized nor packed, and the netlist simulation was not run. Areas at 10-bit samples were not measured.
