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
