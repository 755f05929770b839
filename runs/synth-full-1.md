# Whole-design synthesis, first attempt

The whole design was synthesized once as soon as every unit had a first
version, to see whether it fits before the units were finished. The run used
`flow/synth.sh` (Yosys 0.69, `read_slang`, `synth_ecp5` with default options)
on the working tree of the time, with window rows 208.

## Figures

```
    20419   CCU2C
       48   DP16KD
    60307   LUT4
      122   MULT18X18D
     6776   PFUMX
      891   TRELLIS_DPR16X4
    92539   TRELLIS_FF
```

| Resource | Used | Device | Share |
|---|---|---|---|
| LUTs, each carry cell counted as two | 102,927 | 83,640 | 123% |
| Flip-flops | 92,539 | 83,640 | 111% |
| EBR | 48 | 208 | 23% |
| Multipliers | 122 | 156 | 78% |

## What it showed

The design does not fit the device, and it is twice the requirements' 50,700
LUTs. The EBR count is low only because core control drove the window write
index from two places at the time (24 driver conflicts in the log), so synthesis
removed 63 of the 64 banks of each window store as never written. With the
banks in place the LUT count rises further. The out-of-context runs of the
units, made at the same time, give the breakdown: about 46,000 LUTs per
refinement group (five cost sections 18,075, window store and alignment
12,981, bilinear stage 10,298) and about 21,400 for the exact evaluator.

## What followed

The driver conflict was fixed in core control, and the second whole-design
synthesis (runs/synth-full-2.md) has all 128 window banks. The area is recorded against
the requirement in the known issues, with the measured breakdown, and the
reductions that are known but not made are listed in the refinement group's
run record. No attempt to place this netlist was made, because placement
needs the design to fit.
