# Refinement group datapath, fewer logic cells

The bilinear stage, the target builder and the cost sections of a refinement group were reworked to use fewer logic cells with the same behaviour in every cycle. The window store, the step and build frames and the group sequencer were not changed.

## Changes

The changes were made in four steps, one commit each:

1. Each two-tap filter is two carry chains. The first adds a and (f odd ? b : a), and the second adds twice (f > 1 ? b : a). Both selects sit in the chains' own LUT4, so the select LUTs in front of every filter and the shared horizontal pair sums are gone. The vertical filter starts its second chain at bit 1 and takes the rounding constant as its carry in.
2. The builder's multipliers take the negated weight, so T is formed as 32 O plus -c B. The five low bits of 32 O are zero, so the add only covers the bits above them.
3. T is kept in `SAMPLE_BITS + 7` bits, because it lies within plus or minus 40,920 at 10 bits and 10,200 at 8 bits. The lane difference keeps one bit more than T, and the section accumulator keeps `DB + 13` bits, enough for 512 tiles.
4. The section accumulator clears inside its carry chain. Each pair adder takes both lane signs in an extra low bit, which carries the +1 of a pair whose lanes are both negative, so the root of the tree counts 16 pairs instead of 32 signs. The +1 of the weighting's negation enters a first half with constant C and D inputs.

## How the figures were made

Each unit was synthesized alone at 8-bit samples, and logic cells are LUT4 plus two per CCU2C plus six per DPR16X4. You can repeat a unit's figures with:

```
yosys -q -p "read_slang --best-effort-hierarchy -DBCW_WINDOW_ROWS=208 -DBCW_SAMPLE_BITS=8 rtl/synth/ecp5_blackboxes.sv $(grep -v '^\s*#' rtl/files.f | sed '/^\s*$/d' | tr '\n' ' ') --top bilinear_tile -G SAMPLE_BITS=8; synth_ecp5 -top bilinear_tile; stat"
```

The packed estimate adds what nextpnr puts around the carry chains. The netlist was written with `write_json` and rewritten by `flow/carry_trim.py`, and two cells were added for each chain whose first CIN or last COUT was still connected, since the packer puts a feed-in or feed-out cell there (run record "Carry chain ends freed before placement"). nextpnr was not run.

## Results

| Unit | Version | Logic cells | LUT4 | CCU2C | FF | MULT18X18D | Packed estimate |
|---|---|---|---|---|---|---|---|
| bilinear_tile | before | 7,560 | 2,784 | 2,388 | 3,248 | 40 | 7,868 |
| bilinear_tile | after | 6,056 | 1,056 | 2,500 | 3,248 | 40 | 6,056 |
| target_builder | before | 2,848 | 640 | 1,104 | 1,610 | 32 | 2,928 |
| target_builder | after | 1,894 | 0 | 947 | 1,578 | 32 | 1,958 |
| cost_section, either pick | before | 1,561 | 339 | 611 | 1,223 | 0 | 1,572 |
| cost_section, either pick | after | 1,478 | 282 | 598 | 1,147 | 0 | 1,484 |

None of these units has block RAM or distributed RAM, before or after. A whole group, synthesized with its window store, four or five sections and target buffer, gives these totals:

| Group | Version | Logic cells | FF | DP16KD | DPR16X4 | Packed estimate |
|---|---|---|---|---|---|---|
| 0 | before | 26,899 | 22,483 | 85 | 68 | 27,367 |
| 0 | after | 24,104 | 22,115 | 85 | 68 | 24,230 |
| 1 | before | 28,524 | 23,801 | 85 | 68 | 29,007 |
| 1 | after | 25,586 | 23,357 | 85 | 68 | 25,718 |

Both groups together lose about 6,400 packed logic cells, which is 7.7% of the device's 83,640.

## Checks

The core testbench traces were byte-identical to the baseline at 10-bit and 8-bit samples after each of the four steps (21 runs each). `tb/unit/run.sh cost_section` passed 3,083 checks, `tools/lint.sh` passed, and the directed group bench passed at both widths and for both lists:

```
tb/group_smoke/run.sh refine_group_directed_tb
refine_group_directed_tb: 300 results and 5686 target tiles checked, 203 searches read built targets
group smoke: 4 runs passed, 0 failed
```

The new filters were proved equal to the previous ones at 8 and 10 bits with a Yosys SAT miter on the CCU2C cell models, and so were `select_adder` with a carry in and `invert_adder` with `INVERT_LOW` clear against their behavioural forms. `tb/group_smoke/adder_equiv.sh` still passes.

## Not done and not checked

The lane difference could be as narrow as T, because the two weights of a context sum to 8 and |T - c B| is then at most 40,920 at 10 bits. That saves about 130 logic cells per section (1,478 to 1,344, packed 1,484 to 1,356). It was not made, because both group benches preload targets drawn without regard to the weight, and the directed bench fails with it:

```
FAIL: context 2 kind 0 size 16x16 centre (54,-9) step 2 weight 10
refine_group_directed_tb: 50 commands issued, 625 passed, 4 failed
```

The builder's target chains are 10 bits wide with no spare half at 8-bit samples, so the packer gives each of them a feed-in, 64 cells per builder that the Yosys count does not show. The group's own logic moved from 1,774 to 1,819 LUT4 with the narrower target, all of it in control cones that the change does not touch. The full group smoke bench, a whole-design synthesis and nextpnr were not run.
