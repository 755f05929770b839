# Whole-design synthesis, second attempt

The whole design was synthesized again once every unit existed and core
control no longer drove the window write index from two places. The run used
`flow/synth.sh` with `SYNTH_OPTIONS=-nowidelut`, which the cost section's
out-of-context runs favoured, window rows 208, on the tree that followed the commit "Declare MULT18X18D
for synthesis and list every design source".

## Figures

`tools/synth_summary.py` on the result:

```
LUT4 (logic)                    81436  97.4%
CCU2C (2 LUTs each)             20963
LUTs incl. carry and RAM       126308 151.0%
TRELLIS_FF                     108846 130.1%
EBR (DP16KD + PDPW16KD)           192  92.3%
MULT18X18D                        118  75.6%
requirement LUT target          50700  NOT MET
```

| Resource | First attempt | Second attempt | Device |
|---|---|---|---|
| LUTs, carry cells counted twice | 102,927 | 126,308 | 83,640 |
| Flip-flops | 92,539 | 108,846 | 83,640 |
| EBR | 48 | 192 | 208 |
| Multipliers | 122 | 118 | 156 |

All 128 window banks now map to one EBR each (the log maps every
`g_row_bank`/`g_word_bank` memory through `$__PDPW16KD_`), and no driver
conflict is reported.

## What it means

The design needs 151% of the device's LUTs and 130% of its flip-flops. It
cannot be placed, so no whole-design place and route was run. The increase
over the first attempt is the 126 window banks that the first attempt had lost,
with their alignment networks, and `-nowidelut`, which maps wide selects into
more LUT4 cells. The per-unit figures are in the out-of-context records:
about 50,500 LUTs per refinement group placed alone, and about 21,400 for the
exact evaluator.

## What followed

The area is recorded as a listed miss (`tests/known_misses.txt`, entries
`lut-target` and `device-fit`), which the synthesis summary reports as XFAIL
so that CI still synthesizes and packs the design on every change. Fitting the
device needs an architecture change with a new review (see the README's known
issues); none was made in this release.
