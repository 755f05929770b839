# Context engine area

In the 8-bit netlist the context engine (`core_engine`) packed to about 6,000 logic cells, the largest part of core control outside the datapath, while the whole design did not route at 90.6% of the logic cells. The changes below cut the engine's logic cells by about a fifth. Every cycle of its behaviour is kept, so the core bench traces are byte for byte the same as before.

## Cause and fix

Most of the saving came from logic that synthesis built around a select or a table rather than from the work itself:

1. The step cost and best cost tables in block RAM were read with a bypass for a read in the cycle after a write (288 LUT4 and 290 flip-flops). A context's result is written only while none of its events is in the pipeline, so a read never meets a write to its own context. The tables are now read with the old value on a collision and marked `no_rw_check`, and two simulation assertions check the rule.
2. The oldest waiting context of each group was found by two 32-bit searches side by side and a select. It is now one search up the masked waiting bits and then all of them, in `ring_first`, whose carry chain forms the masked bit in each cell's own LUT4.
3. The four-way selects between the parameter sets use `slice_select`, the group's cost word is picked inside the rate adders (`select_adder`), and the right and lower lookup operands pick the centre or the held vector inside their adders.
4. Each difference is classified once from its magnitude (an `invert_adder`) instead of twice from both signs, and the class is looked up by number through two levels of `slice_select`.
5. The command queues store 122 bits instead of 136 (the build page, the upper kind bit and the low nine bits of the trail start are rebuilt by wiring), the context table quarters are cut on whole RAM columns, and the parameter tables are selected in the stage that uses them, with only the set number carried down.

A parameter set is committed only while no job uses it, so selecting its tables two or three stages later gives the same values.

## Figures

Yosys alone at 8-bit samples, with the command below and `-G` left out, since the engine has no width parameter:

```
yosys -p "read_slang --best-effort-hierarchy -DBCW_WINDOW_ROWS=208 -DBCW_SAMPLE_BITS=8 rtl/synth/ecp5_blackboxes.sv $(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d' | tr '\n' ' ') --top core_engine; synth_ecp5 -top core_engine; stat"
```

Logic cells are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4.

| Commit | LUT4 | CCU2C | DPR16X4 | Flip-flops | Logic cells |
|---|---|---|---|---|---|
| 1d5f082 (before) | 3,776 | 518 | 260 | 4,915 | 6,372 |
| bf03584, cost tables without a bypass | 3,460 | 518 | 260 | 4,590 | 6,056 |
| 3b28977, one search for the oldest context | 3,229 | 518 | 260 | 4,526 | 5,825 |
| 6266601, narrower command queues | 3,225 | 518 | 254 | 4,526 | 5,785 |
| f7085c6, context quarters on whole columns | 3,227 | 518 | 250 | 4,526 | 5,763 |
| cb793ae, parameter tables read where used | 3,219 | 518 | 250 | 4,356 | 5,755 |
| 1f7ac5c, parameter selects in slice_select | 3,049 | 518 | 250 | 4,356 | 5,585 |
| 05d0d06, group cost picked in the rate adders | 2,888 | 523 | 250 | 4,356 | 5,434 |
| 9f9acbe, ring_first | 2,802 | 523 | 250 | 4,356 | 5,348 |
| ac3d517, class from the magnitude | 2,707 | 523 | 250 | 4,288 | 5,253 |
| 1ef288d, class looked up by number | 2,619 | 523 | 250 | 4,240 | 5,165 |
| bffffe0, step added in select_adder | 2,582 | 523 | 250 | 4,240 | 5,128 |

The engine keeps its 10 DP16KD and 5 MULT18X18D throughout. Note that Yosys alone keeps every bit of the command queues, while the whole netlist drops the bits that the groups never read, so the saving there will be smaller than in this table. Changes of a few tens of LUT4 are within the spread that ABC shows between netlists that differ only slightly, and four such changes were measured and dropped because they saved too little or came out worse.

Out of context at 10-bit samples (`flow/ooc/unit.sh core_engine SEED`, `-nowidelut`, 160 MHz target), before at 1d5f082 and after at bffffe0:

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 143.1 | 150.4 | cost10 into the stage 10 comparators |
| 2 | 148.5 | 130.0 | stage 11 winner into best_cost12, with one 3.4 ns route |
| 3 | 132.6 | 125.4 | cost10 into the stage 10 comparators, with one 5.2 ns route |
| 4 | 143.9 | 150.0 | stage 4 magnitude into the class register |
| 5 | 138.8 | 150.0 | stage 4 magnitude into the class register |

The unit packs to 6,539 TRELLIS_COMB before and 5,338 after, with 4,915 and 4,240 flip-flops and 260 and 250 TRELLIS_RAMW. The median over five seeds rose from 143.1 to 150.0 MHz, but the slowest seed fell from 132.6 to 125.4 MHz. The two slow seeds after the change fail on single long routes into the comparators and the choice of stages 10 and 11, which the changes did not touch, and the other three reach 150 MHz.

## Checks

The core bench (`tb/core/run.sh`, 21 runs) passed at 10 and 8 bits on 3b28977, cb793ae, 9f9acbe, ac3d517, 1ef288d and bffffe0, and at 10 bits on bf03584, and every trace matched the one of 1d5f082 byte for byte. The commits in between were tested together with the next one in this list. The cost table assertion, planted inverted, stopped the bench on crossfade_ra in the first cycle that it checked. `tools/lint.sh` and `tb/icarus/run.sh` pass. `tb/group_smoke/adder_equiv.sh` proves `ring_first` at 4 and 32 bits, `invert_adder` at 17 bits and `select_adder` at 33 bits, and failed on two planted faults in `ring_first` (a wrong generate half and an uninverted upper half). The core bench with behavioural groups passed crossfade_ra.

The whole design was not synthesized or placed, so the effect on the full netlist is not measured. The unit benches, the netlist smoke test and the group smoke benches other than the adder proofs were not run, because the window store, the cost section and the groups are unchanged.
