# Core control tables in block RAM

The 8-bit netlist packed to 63,170 of 83,640 logic cells (75.5%) with 190 of the 208 block RAMs, and it was still hard to route. Core control kept several tables of 32 entries in distributed RAM, at six logic cells per 16 by 4 block. Five of them now sit in 15 of the 18 free block RAMs, and every cycle of their behaviour is kept.

## Cause and fix

A table can move only where its address is known a cycle before its data is used. Each table below is read into a stage register, or its address is a register's D input:

| Table | Width by depth | Read | Block RAMs |
|---|---|---|---|
| Engine job fields of stage 2 (`jobs`) | 67 by 32 | stage 1 job number into stage 2 | 2 |
| Engine job fields of stage 11 and start vectors (`jobs_late`) | 142 by 32 | `flow10.job_id` into stage 11 | 4 |
| Engine late context fields (`contexts_late`) | 37 by 32 | `flow9.context_id` into stage 10 | 2 |
| Index decision best (`best`) | 99 by 32 | outcome job into `read_best` | 3 |
| Searched result queue (`result_queue`) | 137 by 32 | read pointer into the head register | 4 |

The engine read `jobs_place` and `jobs_start` combinationally through copies of `flow10.job_id`, and `jobs` through a register of the stage 1 job number. The two stage 11 tables share one write and one address, so they are now one table, read with `flow10.job_id`, and `jobs` is read with the stage 1 job number before its register. The late context table and the index decision's best table were already read into registers. The result queue was a `core_fifo` with a combinational read. It is now written in `core_records` with wrap-bit pointers, and the head register is the block RAM's read register.

No table needs a bypass, because no read of an entry that is used meets a write to the same entry. A job is written before any event of it enters the engine, and a context has one event in flight. The index decision replaces a read that meets the write of its own job with the forwarded choice. The result queue meets its own write only while it is empty, and the head is then loaded again before it is taken. The tables are marked `no_rw_check`, and Yosys reports "don't care on collision" for each. Simulation assertions check the engine and queue rules, so a core testbench run fails if a collision ever reaches a used read. Each kind of check was seen to fail once on `crossfade_ld.case`, in a copy with its qualifier taken out (the stage 1 valid bit in the engine, the queue's fill flag in `core_records`), where the bench stopped with "job read in stage 1 meets its write" and "head read meets the write of its own entry".

Note that the read registers of the engine tables, and the result head, are now inside the block RAMs. Their 4.26 ns clock-to-output reaches the logic of stage 2, the start compare of stage 10, the command forming of stage 11 and the record select. These paths have not been timed.

## Figures

Yosys alone at 8-bit samples (`synth_ecp5`, no width parameter on these units). Logic cells are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

| Unit | Commit | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD | MULT18X18D | Logic cells |
|---|---|---|---|---|---|---|---|---|
| `core_engine` | 7aec41a | 2,582 | 515 | 250 | 4,236 | 10 | 5 | 5,112 |
| `core_engine` | after | 2,373 | 515 | 124 | 4,199 | 18 | 5 | 4,147 |
| `core_records` | 7aec41a | 771 | 28 | 79 | 715 | 0 | 0 | 1,301 |
| `core_records` | after | 617 | 19 | 9 | 572 | 4 | 0 | 709 |
| `core_index` | 7aec41a | 527 | 17 | 18 | 540 | 3 | 0 | 669 |
| `core_index` | after | 527 | 17 | 18 | 540 | 3 | 0 | 669 |

Synthesized alone, `core_index` already placed `best` in block RAM. In the whole design Yosys mapped it to 50 DPR16X4 blocks, and the attribute now fixes it in block RAM there too. The three units save 1,557 logic cells alone, and about 300 more are expected from `best` in the whole design. The block RAMs rise from 190 to 205 of 208.

The core testbench traces are byte-identical to those of 7aec41a at 10 and 8 bits (21 of 21 at each width). `flow/floorplan.py` gives these memories sites in any row half with room, as it does for the other core control memories. It needs the placed design and was not run. Its assignment was followed by hand instead, with 26 sites in each row half and the block RAM memories of the last whole-design netlist at 8 bits. Every memory finds a row half, and one site each is left in Y 46 and Y 70 on the left and Y 82 on the right. The 4-block tables go to Y 82, so a change that takes more sites there should check this again.
