# Fewer flip-flops and distributed RAM for placement

The 8-bit netlist of commit 81d16c2 packed to 77,775 logic cells (93.0%) and 71,397 flip-flops (85%), and no placer finished placing it (runs/pnr-full-5.md). This record covers the diagnosis on that netlist and the cuts of commit ad4c7ea.

## Diagnosis

`flow/pnr.sh 1` with the heap placer (`OUT=build/pnr/diag1 THREADS=4`) stopped before its first iteration with:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'core.engine.step_head_TRELLIS_FF_Q_2' of type 'TRELLIS_FF' after 10001 attempts
```

The cell that could not be placed was a flip-flop, not a logic cell. The netlist, flattened with Yosys (`read_json; flatten`, window stores left whole), was read by a throwaway script for the driver of every flip-flop's data input:

| Driver of the D input | Flip-flops |
|---|---|
| another flip-flop | 20,177 |
| a carry chain | 19,369 |
| a LUT or mux | 8,954 |
| a block RAM output | 4,656, of which 4,608 are the cost sections' target registers |
| a multiplier output | 2,776, of which 2,700 are the across sections' grid registers |
| distributed RAM | 944 |
| the window stores (left whole) | 1,456 |

Only 32,324 flip-flops were paired with a LUT by the packer. An unpaired flip-flop takes its data through the slice's direct input, which a mux select in the same slice also uses, and the slices of a distributed RAM block, whose write clock and enable are the slice's clock and set/reset, take no flip-flops of other control sets. The 959 distributed RAM blocks thus held about 5,700 flip-flop sites as well as their logic sites. Control sets were not the cause by count: 43,821 flip-flops have neither enable nor set/reset, and the flattened part has 601 control sets, 158 by clock and set/reset.

Each cost section kept its own copy of the tile's target (32 lanes) and of the part of the weighted grid it reads, about a thousand flip-flops per section, nine sections in all, fed from block RAM and multiplier outputs.

## Changes

1. The sections of a group take the target and both weighted grids from one register stage in `refine_group`. `cost_section` registers only its controls; its data inputs arrive one cycle after them, so every result keeps its cycle. The unit bench stages the data one cycle behind the controls. With the bench changed back to drive the data with the controls it fails 3,082 of its 3,083 checks, and passes all of them on the new timing.
2. The engine's step cost tables (128 and 160 bits by 32 contexts) and best cost table (34 bits) carry `ram_style = "block"`, with their read address registers in the engine and their stage 9 registers in `register_copy` instances, so that synthesis takes the address registers into the block RAMs and forms the bypass for a read of a context written in the cycle before. With the stage 9 registers in the engine, Yosys took them as the block RAMs' read registers instead, and the block RAMs' 4.26 ns clock-to-output went into stage 9's logic: 102.5 to 105.8 MHz out of context.
3. The groups' step result queues (32 entries) sit in block RAM the same way; they are read only into the result register.
4. The CTU buffer keeps the searched bits of each sample only (`SAMPLE_BITS`): at 8 bits a row of four samples takes 32 bits, two block RAMs of 1,024 words instead of three. The low bits come back as zeros and no reader uses them.
5. `flow/floorplan.py` keeps each group's step result memories in its own half.

## Figures

All at 8-bit samples, `make synth` and `flow/pack.sh`:

| Netlist | LUTs incl. carry and RAM | Flip-flops | EBR | Logic cells packed | Flip-flops packed |
|---|---|---|---|---|---|
| 81d16c2 | 72,845 | 71,397 | 194 | 77,775 (93.0%) | 71,397 (85%) |
| sections shared only | 72,774 | 65,353 | 194 | not packed | not packed |
| ad4c7ea | 72,127 | 65,905 | 206 | 75,799 (90.6%) | 65,905 (78%) |

Distributed RAM blocks fell from 959 to 645. The engine alone (`flow/ooc/unit.sh core_engine 1`, 160 MHz asked):

| Engine | Logic cells | Flip-flops | RAMW | EBR | Fmax |
|---|---|---|---|---|---|
| 81d16c2 | 7,502 | 4,603 | 422 | 0 | 137.2 MHz |
| stage 9 registers in the engine (seed 1 and 2) | 6,516 and 6,544 | 4,896 | 260 | 10 | 105.8 and 102.5 MHz |
| ad4c7ea | 6,539 | 4,915 | 260 | 10 | 143.1 MHz |

The engine still misses the 160 MHz out-of-context aim, as it did before; its worst path now runs from the context tables' address copy (3.1 ns of routing). The core clock is 120 MHz.

The core bench (`make core-test`, `make core-test-8`, with `TRACE_DIR`) passes 21 of 21 runs at both widths on ad4c7ea, and all 42 cycle traces are byte for byte equal to those of dc4d54a, built side by side from a worktree of that commit. `make lint` passes.

## Placement on the shared sections alone

The netlist with only change 1 (65,353 flip-flops) went through 20 iterations of the heap placer (`OUT=build/pnr/diag2`, seed 1), about 50 s each, where the 81d16c2 netlist did not finish one, and then stopped with:

```
ERROR: Unable to find legal placement for cell 'receiver.lanes[6].alignment.mark_position_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts
```

That flip-flop is on the receive word clock, beside the receive pins. The placer prints the limit of 10,000 attempts per cell whatever `--placer-heap-cell-placement-timeout` is set to (1,000,000 and 20,000 were tried), so the option does not raise it on this design. The whole-design runs on ad4c7ea are in runs/pnr-full-6.md.

## Group bench

The directed group bench (`SMOKE_JOBS=2 tb/group_smoke/run.sh refine_group_directed_tb`), which checks every cost, pass-1 centre and built tile of 300 random commands against the model's formulas, passed all four runs (both lists at both widths, 5,986 checks) on ad4c7ea. The window store bench and the two-group bench were not run.

## Netlist simulation

The netlist smoke test first stopped on the registered multipliers, and then failed after training on the netlists of ad4c7ea and dc4d54a alike. The cause was the cell library's block RAM, which has no behaviour. With a model of it, the core netlist of ad4c7ea passes the core bench on two cases with the RTL's cycle counts, which checks the synthesized block RAM bypasses (runs/netlist-sim.md).

## Not checked

- The refinement group was not timed out of context after change 1; the shared register now drives four or five sections.
- The 10-bit build was simulated (core bench) but not synthesized.
