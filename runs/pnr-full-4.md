# Place and route of the two full-rate groups: no legal placement

The 8-bit netlist of `runs/synth-full-5.md` (commit 08b67f3) was given to `flow/pnr.sh` on the committed seed 1 and on seed 2, side by side with three threads each, with the new floorplan of `flow/floorplan.py`: each group's window store takes two row banks in every block RAM row of its own half of the die, from the outer edge inwards, with its target buffer beside it, and each group's multipliers take its own half. The 10-bit netlist was not tried, because it packs to 113% of the logic cells.

```
OUT=build/pnr/seed1 THREADS=3 flow/pnr.sh 1
OUT=build/pnr/seed2 THREADS=3 flow/pnr.sh 2
```

## Result

Both seeds stopped in the heap placer's legalisation after about 200 s, so there is no routed design, no timing and no placement picture for this run.

```
Info:           TRELLIS_FF:   71397/  83640    85%
Info:         TRELLIS_COMB:   85260/  83640   101%
floorplan: 194 block RAMs of 171 memories given sites, 64 and 64 window banks, middle at X 62
floorplan: 150 multipliers given sites, 72 and 72 in the groups' halves
ERROR: Unable to find legal placement for cell 'core.engine.cost10_TRELLIS_FF_Q_LSR_LUT4_D_Z_LUT4_Z_2_D_CCU2C_S1_B0_LUT4_Z' of type 'TRELLIS_COMB' after 10001 attempts
```

Seed 2 failed in the same way on a carry cell of one of group 1's cost sections.

| Run | Netlist | Logic cells | Result |
|---|---|---|---|
| `runs/pnr-full-3.md`, seed 2 | one half-rate group, 6101de8 | 59,190 (71%) | routed, core clock 50.7 MHz |
| this run, seed 1 | two full-rate groups, 8-bit, 08b67f3 | 85,260 (101.9%) | no legal placement |
| this run, seed 2 | same | same | no legal placement |

An earlier trial merge of the same groups, with core control before its last registered handshakes, packed to 83,512 logic cells (99.8%) and failed the same way on seed 2.

## Cause

The design holds more logic cells than the device, so no placement exists, whatever the seed or the floorplan. The cause and the sizes are in `runs/synth-full-5.md`. `flow/pack.sh` now fails when a cell type exceeds the device, which CI reports as the listed miss `pack-fit`.

## Not checked

Nothing after placement: routing, the clocks, the crossing report on routed delays, the hold estimate, the bitstream and the flash image. The floorplan script ran to completion on both seeds but its effect on wire length and timing is unknown.
