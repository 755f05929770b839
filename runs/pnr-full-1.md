# Whole-design place and route, first attempt

The netlist of the second whole-design synthesis (runs/synth-full-2.md) was
given to nextpnr once with the real pin constraints, to see how the tool
fails on a design larger than the device. The run was bounded at 30 minutes.

```
timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json build/synth-2/bcw_top.json --lpf constraints/bcw_top.lpf \
  --placer static --seed 1 --threads 2
```

## Figures

nextpnr's own count after packing:

```
Info:           TRELLIS_FF:  108846/  83640   130%
Info:         TRELLIS_COMB:  143298/  83640   171%
```

The static placer ran 1,111 iterations. Block RAM and multiplier overlap
fell to zero, but logic and flip-flop overlap stopped falling while the
penalty grew without bound:

```
Info: iter=1100 steplen=0.880166 a=552.575562 penalty=[503.41, 503.41, 503.41, 503.41]
Info: overlap: COMB=37.8%, FF=22.3%, RAM=0.0%, MUL=0.0%
```

The run was stopped by the time limit (exit 124) without a placement.

## What it means

The packed design needs 171% of the device's logic cells (each carry cell
and distributed RAM cell counted as nextpnr counts them) and 130% of its
flip-flops, so no placement exists. Pins, I/O standards and banks were
accepted at packing. No timing figure of the whole design exists.

## What followed

The area is a listed miss (`device-fit` and `lut-target` in
`tests/known_misses.txt`) and the first entry of the README's known issues.
Closing the image needs a smaller architecture, which needs a new review
before it is built. Until then, the out-of-context runs of the refinement
group, the window store, the cost section and the exact evaluator are the
timing evidence, and the board level was placed and routed with the core
replaced by a stand-in (runs/pnr-board-standin.md).
