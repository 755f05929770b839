# Window store, out-of-context run

The window store (`rtl/core/window_store.sv`) holds one list's reference window in 64 banks of 512 by 36 bits, 8 row banks by 8 word banks, three samples to a word. One read per cycle returns 8 rows by 11 columns, each column clamped to the picture before the ring mapping. It was synthesized alone and placed and routed out of context at 160 MHz.

You can repeat a run with `flow/ooc/ooc.sh window_store SEED NAME`. The smoke bench `tb/group_smoke/window_store_tb.sv` checks every sample of 12,000 reads against a reference ring, at four picture widths, random ring offsets (a third of them multiples of 24, the others any value from 0 to 431), both picture edges and blocks wholly outside the picture.

## Alignment network

The 24 samples of a row bank sit in slot (ring column mod 24), for any ring offset. The block is rotated out of each row bank in three steps:

1. by 0, 6, 12 or 18 slots, keeping 16 slots,
2. by 0, 2 or 4 slots, keeping 12,
3. by 0 or 1 slot, keeping 11, or the edge sample where the column lies outside the picture.

The edge sample of each row (column 0 on the left, the last column on the right) is picked from the 24 slots in two cycles, the word in parallel with step 1 and the sample in parallel with step 2, so clamping costs no stage of its own. The rows then leave in block order through an 8-way rotation. All select controls are computed once per read in the address stages and shared by the 80 data bits of a column. No step assumes that column 0 sits in word bank 0.

The synthesis log shows one DP16KD per bank (64 in all) and no memory mapped to registers other than the control delay lines.

## Results

| Version | Change | LUTs | FFs | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| 1 | coarse and fine selects, read-write collision logic kept | 16,745 | 8,265 | 54.2 | bank address adders |
| 1 | same, `-nowidelut` | 16,751 | 8,265 | 52.6 | bank address adders |
| 2 | `no_rw_check`, 6-2-1 rotation with computed indices | 16,136 | 6,963 | 47.9 | ring column to edge slot |
| 4 | constant-index selects, address stage split | 13,423 | 7,081 | 77.3 | clamp to padding |
| 5 | clamp stage split, multiplications by 18 as shifts | 13,433 | 7,133 | 116.1 | modulo 432 steps |
| 6 | modulo and group by parallel compares | 13,823 | 7,161 | 117.3 | slot divided by 3 |
| 7 | slot quotients looked up | 13,810 | 7,161 | 132.7 | clamp compares in series |
| 8 | clamp compares in parallel | 13,870 | 7,161 | 144.3 | room subtraction and compare |
| 9 | right padding from the request | 13,898 | 7,162 | 161.6 | edge pick, 8-way then 3-way |
| 9, seed 2 | | 13,898 | 7,162 | 152.2 | |
| 10 | edge pick over two cycles, replacement in the last step | 13,369 | 7,371 | 169.6 | modulo 432 subtraction |
| 10, seed 2 | | 13,369 | 7,371 | 168.7 | |
| 10, seed 3 | | 13,369 | 7,371 | 165.9 | |
| 11 | each bank a kept module with its own registers | 13,379 | 9,419 | 156.5 | block RAM output to its register |
| 12 | both lists in one store, 4-row read, static placer | 7,713 | 6,599 | 168.2 | column clamp into the edge select |

All runs use the heap placer and seed 1 unless noted. Version 3 was not run through nextpnr.

## Cause and fix

The first version spent 1,920 LUTs on read-write collision logic for the banks. A window column group is written only into a free ring slot, so a read never meets a write to the same address in use, and `no_rw_check` removes the logic. Rotation steps written with computed array indices were mapped as general shifters at 5 LUTs per bit. Case selects with constant indices cost 3 LUTs per bit for a four-way select.

Every timing failure was in the control path, never in the data network. Each fix moved one chained carry chain into a stage of its own: the bank address adders, the clamp compares, the reduction modulo 432, and the division of a slot by 3 and by 6, which yosys builds as a divider. Yosys also mapped the multiplications by 18 of the address to MULT18X18D blocks until they were written as shifts. The read latency grew from 11 to 16 cycles. Version 9 met 160 MHz on seed 1 only, with the edge pick as the worst path, so version 10 splits the pick over two cycles and moves the replacement of outside columns into the one-slot step, where a three-way select costs less than the four-way select of the two-slot step did.

Version 11 gives each bank its own copy of the write registers and the read address, and a register after the block RAM, so that in the full group these sit beside their block RAM rather than at the alignment logic. It adds one cycle (read latency 17). Alone it misses 160 MHz by 2%, and the path shows why: a DP16KD read without its output register has a clock-to-out of 4.26 ns, which leaves 2 ns for the route to any register.

```
clk-to-q  4.26  4.26 g_row_bank[7].g_word_bank[0].bank.memory.0.0
routing   2.13  6.39 ... bank.rd_data_TRELLIS_FF_Q
```

The block RAM's own output register (REGMODE OUTREG) would remove this limit. Yosys does not infer it, and instantiating DP16KD directly needs the cell's parameters, which `read_slang` accepts only if the flow also reads the installed `cells_bb.v`. The committed version is 11, because in the group the banks are far apart and version 10's single register row cannot sit beside all of them.

Version 12 holds both lists in one store of 4 row banks by 8 word banks per list and reads 4 rows by 11 columns of either list, with one alignment network for both. It is the committed one, and it meets 160 MHz alone. It was read flattened, before the flows read the hierarchy, so the banks' register copies may have been merged in this run.

## What it means

For version 11, the alignment of one list cost about 12,500 LUTs, plus about 600 for the bank addresses and 300 for the address stages. Before version 10 the largest parts were the six-slot step (3,841), the two-slot step with the edge replacement (2,880), the row rotation (2,644) and the edge pick (1,443). The plan's figure of 16,000 LUTs per list included the bilinear stage, which adds about 10,000 more (see the refinement group record), so a list's store, fetch and filter come to about 24,000 LUTs.

A four-way select can be built from two LUT4 and the slice's PFUMX, which would save about 2,200 LUTs here. Yosys maps it as a six-input LUT (four LUT4) with wide LUTs on and as three LUT4 with them off. Instantiating LUT4 and PFUMX directly fails under `read_slang`, which does not accept the INIT parameter of a library black box, so it is not done.

## Not checked

The write port was not timed against the receive queue, and only seed 1 was run. A picture narrower than 11 columns would need both edges in one block and is not supported.

## One list with an 8-row read, 22 December 2026

The revised core gives each refinement group its own store of one list, read as one 8-row by 11-column block per cycle, at 10 or 8 bits per sample (`SAMPLE_BITS`). The store was rebuilt for it. It keeps 64 block RAMs of 512 by 36 bits (8 row banks by 8 word banks), instantiated as DP16KD with the output register on and followed by a fabric register in each bank's own module. A read leaves each row bank's 24 samples through three registered steps (0, 6, 12 or 18 samples, then 0, 2 or 4, then 0 or 1) and the 8 rows through two (0, 2, 4 or 6 banks, then 0 or 1). Every four-way step is `slice_select`, two LUT4 and the slice's PFUMX, instantiated under synthesis. The read latency is 18 cycles.

You can repeat a run with

```
DEFINES="-G SAMPLE_BITS=8" PLACER=static PNR_OPTIONS="--router router2 --pre-place flow/ooc/window_sites.py" \
  flow/ooc/ooc.sh window_store SEED NAME
```

leaving `DEFINES` empty for 10 bits. `flow/ooc/window_sites.py` gives each row bank 8 consecutive block RAM sites, row banks 0 to 3 in block RAM row 70 and 4 to 7 in row 82. The figures are for 208 window rows. The unit bench checks both widths at 208 and 224 rows.

### Cause and fix

The first version's alignment cost 12,500 LUTs per list, and three parts of it went. A four-way select took three LUT4 with `-nowidelut` and four with wide LUTs; `slice_select` takes two and the PFUMX. The edge pick (1,443 LUTs) is gone: the ring offset is always a multiple of 24, so picture column 0 is the first sample of word bank 0, and the right edge sample of each group is picked once on the write side and stored in the spare bits of word banks 0 and 1. Clamping then takes the fourth input of the two-sample step, which a three-way select would leave empty. The bank address needs no adder, because slots 16 and 17 are kept in the top 64 words.

Place and route was the harder part. The heap placer with router1 left 24,000 arcs unrouted after 25 minutes, and router2 stalled near 7,500 overused wires. The static placer routed the first netlist in 4 minutes but reached 88.3 MHz, with a row select register 10.5 ns of routing away from its 60 loads. Per-node select copies fixed that path and made routing slow again. router2's congestion map put the bank outputs, the bank internals and the write words on top, with the 64 block RAMs spread along whole rows. With `window_sites.py` the routes finished in 23 to 47 iterations. The remaining failures were each a long net or a divider:

```
digit_sum -> edge_position    (pic_width - 1) mod 24 built as a divider   103.4 MHz
edge_position -> write_words   24-way pick of the right edge sample        135.3 MHz
select_bank_slot -> address    6.7 to 9.4 ns of routing to 64 banks          99.3 MHz
write_words -> DIB9            8.5 ns of routing to 64 banks                111.5 MHz
write_words -> row bank copy   6.9 ns of routing                            138.0 MHz
```

The width arithmetic became lookups, the edge pick takes two cycles, and the bank selects and the write are copied beside each row bank. Those copies added one cycle to reads (17 to 18) and two to writes. The last line is still the worst path of the 10-bit seed-1 run. A further copy of the write per block RAM row added 600 registers, and routing then stood at about 3,000 overused wires after 11 router2 iterations at 10 bits, so it was withdrawn untimed.

### Results

Synthesis figures are LUT4 plus two per CCU2C, from `stat` after `synth_ecp5`. Logic cells (TRELLIS_COMB), flip-flops, EBR and Fmax are nextpnr's, at 160 MHz out of context with the static placer and router2. Steps 1 to 4 are the intermediate netlists named above; step 5 is the committed store.

| Step | Bits | Seed | Logic cells | FFs | EBR | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|---|---|
| 1, no sites, a select copy per row | 10 | 1 | 9,583 | 6,898 | 64 | 88.3 | row select copy to its PFUMX loads |
| 2, sites given | 10 | 1 | 9,589 | 9,891 | 64 | 103.4 | picture width mod 24 |
| 2 | 10 | 2 | 9,589 | 9,891 | 64 | 105.2 | picture width mod 24 |
| 2 | 8 | 1 | 7,944 | 8,801 | 64 | 106.1 | picture width mod 24 |
| 3, lookups | 10 | 1 | 9,783 | 9,896 | 64 | 98.2 | decoded write address to the copies |
| 3 | 10 | 2 | 9,783 | 9,896 | 64 | 95.3 | edge pick on the write side |
| 3 | 8 | 1 | 7,980 | 8,806 | 64 | 135.3 | edge pick on the write side |
| 4, edge pick in two cycles | 10 | 1 | 9,562 | 10,246 | 64 | 111.5 | write words to a block RAM |
| 4 | 10 | 2 | 9,562 | 10,246 | 64 | 99.3 | bank slot select to a bank address |
| 4 | 8 | 2 | 7,903 | 9,100 | 64 | 136.1 | bank slot select to a bank address |
| 5, copies per row bank | 10 | 1 | 9,582 | 12,956 | 64 | 138.0 | write words to a row bank copy, 6.85 ns of routing |
| 5 | 10 | 2 | 9,582 | 12,956 | 64 | 161.2 | write words to a row bank copy, 5.81 ns |
| 5 | 8 | 1 | 7,948 | 11,810 | 64 | 163.5 | write words to a row bank copy, 5.72 ns |
| 5 | 8 | 2 | 7,948 | 11,810 | 64 | 168.1 | ring column to the modulo-27 compares |

| Step 5 synthesis | LUTs, default | LUT4 and CCU2C | LUTs, `-nowidelut` | LUT4 and CCU2C | PFUMX | FFs |
|---|---|---|---|---|---|---|
| 10 bits | 9,448 | 9,178 and 135 | 9,467 | 9,193 and 137 | 3,170 | 12,956 |
| 8 bits | 7,814 | 7,542 and 136 | 7,838 | 7,564 and 137 | 2,544 | 11,810 |

The worst path of step 5 at 10 bits, seed 1, from nextpnr's report:

```
clk-to-q  0.40  0.40 Source write_words_TRELLIS_FF_Q_132.Q
routing   6.85  7.25 Net write_words[111] (85,75) -> (...)
setup     0.00  7.25 Source g_write_copy[0].u_copy.q_TRELLIS_FF_Q_110.M
0.40 ns logic, 6.85 ns routing
```

nextpnr reports the worst path only. In that run fewer than 94 endpoints have negative slack (two histogram bins of fewer than 47 each, down to -605 ps), and in three of the four step-5 runs the worst path is this write broadcast, which one more register can take without changing the read latency. The step-5 runs meet 160 MHz in three of four, at 161.2 to 168.1 MHz, and miss it at 10 bits on seed 1. The 10-bit store therefore meets 160 MHz on one of its two seeds with less than 1% margin, and closing with margin is not yet reached.

### LUT split

Counted from the synthesis netlists (`synth_ecp5` default, LUT4 plus two per CCU2C) by the name of the net that each cell drives, with the edge sample select taken out of the word rotation.

| Part | 10 bits | 8 bits |
|---|---|---|
| Word rotation, 0, 6, 12 or 18 samples | 2,560 | 2,048 |
| Sample pick, 0, 2 or 4 and 0 or 1 samples | 2,800 | 2,240 |
| Row rotation | 2,640 | 2,112 |
| Edge clamp (edge sample select, write-side pick, clamp controls) | 399 | 351 |
| Bank addresses and write words | 603 | 601 |
| Request stages (clamp, ring column, slots, selects) | 446 | 462 |
| Total | 9,448 | 7,814 |

The sample pick includes the two-sample step's fourth input, which carries the edge sample at no extra LUT.

### What it means

The plan's budget was about 7,000 LUTs at 10 bits and 5,600 at 8. The store takes 9,448 and 7,814, 35% and 40% above it. The alignment network alone is 8,000 LUTs at 10 bits (6,400 at 8), 100 LUT4 per row and sample bit, and it cannot come much lower with LUT4 selects. Each of the 880 output bits chooses among 8 row banks by 24 ring positions, 192 sources. A LUT4 makes one binary choice, and a network of registered binary steps like this one passes every output bit through at least log2(192), about 7.6, of them, which is about 6,670 LUT4 at 10 bits and 5,340 at 8 before addresses and control. The projection of the whole design should carry the measured figures.

### Not checked

The store was timed alone, with its block RAMs given sites by `window_sites.py`; in the group the floorplan decides. Only 208 window rows were placed and routed. The write port was not timed against the receive queue. No hardware run checked the DP16KD output register in the 36-bit mode; nextpnr's timing and the simulation model assume it.

### Integration

The version timed above (commits 80a20f2 to 5ddebf5, with the fabric register after each bank and an 18-cycle read) was merged into the whole design and then taken out again. With it the core bench passed, but the top-level case `window_edges_224` returned 9 of its first 30 results with other vectors than the model's, while the same case with the store of commit 00b5fee, on the same tree, failed only on the 500 µs limit. The cause was not found. The design therefore carries the store of commit 00b5fee (16-cycle read, no fabric register after the banks), which the group benches, the core runs and the top-level regression were made on, with one change: the right edge column of a written group follows the width of the picture being received (`wr_width`), not that of the jobs being searched. The figures of this section belong to the version that was taken out, and the store in the design was not timed again after commit 00b5fee.
