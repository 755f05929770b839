# Cost section, out-of-context run

The cost section (`rtl/core/cost_section.sv`) was synthesized alone and placed and routed out of context at 160 MHz, a third above the 120 MHz core clock. A section has 32 lanes, each forming |T - c·B| for one sample of an 8 by 4 tile, an adder tree over the lanes and a 32-bit accumulator over the tiles of a CU. The product c·B uses shifts and adds only.

You can repeat a run with:

```
flow/ooc/ooc.sh cost_section SEED NAME
SYNTH_OPTIONS=-nowidelut flow/ooc/ooc.sh cost_section SEED NAME
PLACER=static flow/ooc/ooc.sh cost_section SEED NAME
```

The script runs `read_slang` and `synth_ecp5 -top cost_section`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160`, and prints the figures from nextpnr's report. LUTs below are nextpnr's TRELLIS_COMB count, which includes both halves of every carry cell.

## Results

| Version | Synthesis | Placer, seed | LUTs | FFs | Fmax (MHz) |
|---|---|---|---|---|---|
| 1, c·B as one sum, 19-bit difference | default | heap, 1 | 4,330 | 2,511 | 171.1 |
| 2, widths cut to the value ranges | default | heap, 1 | 6,439 | 2,399 | 261.0 |
| 2 | default | static, 1 | 6,439 | 2,399 | 254.1 |
| 2 | `-nowidelut` | heap, 1 | 4,199 | 2,399 | 226.6 |
| 2, decoded weight kept as nets | default | heap, 1 | 6,378 | 2,399 | 243.1 |
| 3, T - major + minor, one select LUT per bit | default | heap, 1 | 4,790 | 2,242 | 205.8 |
| 3 | default | static, 1 | 4,790 | 2,242 | 195.3 |
| 3 | `-nowidelut` | heap, 1 | 4,055 | 2,242 | 191.2 |
| 3 | `-nowidelut` | heap, 2 | 4,055 | 2,242 | 193.4 |
| 4, 16 lanes for half tiles | default | static, 1 | 2,424 | 1,638 | 200.5 |
| 5, weight decode registered with the inputs | default | static, 1 | 2,043 | 1,638 | 232.1 |
| 6, c·B in an inferred multiplier per lane | default | static, 1 | 1,097 | 1,731 | 153.9 |
| 7, c·B in a multiplier with registered inputs and output | default | static, 1 | 1,097 | 1,246 | 270.9 |

Version 3 was the section of 32 lanes. Its worst path runs through the carry chain of a lane's second subtraction:

```
worst path posedge clk -> posedge clk
  logic     0.328 ns  difference[1]_..._CCU2C_S0$CCU2_COMB0
  routing   0.118 ns  difference[0]_TRELLIS_FF_Q_213
fmax 191.2
```

## Cause and fix

Version 4 halves the section to 16 lanes, so that one refinement group at half sample rate fits the device with the rest of the design. Version 5 was committed first. Inside the whole refinement group, synthesis had merged the weight register and decode of all five sections and the target builder into one, and its output crossed the die to every lane (3.5 and 4.0 ns of routing on the group's worst path, runs/ooc-refine-group.md). Version 5 registers the decoded weight with the inputs, and the flows now read the design with its hierarchy, so every section keeps its own decode next to its lanes.

The whole design did not route at 85% of the logic cells (runs/pnr-full-2.md), so version 6 moves c·B into a MULT18X18D per lane, 16 per section and 80 in all, which the device has to spare (62 of 156 were in use). A lane then needs one subtraction instead of two operand selects and two adders, and the section falls from 2,043 to 1,097 logic cells. Inferred, the multiplier has no registers of its own, and its 3.07 ns plus the routes to and from it limited the section to 153.9 MHz. Version 7, the committed one, instantiates the multiplier with its input and output registers (the exact evaluator's `exact_multiply`), which take the place of the section's B input register and product register, so the latency is unchanged at 9 cycles. It reaches 270.9 MHz. The unit bench passed 3,083 checks on both versions.

Version 2 grew by half when only the widths were cut. The default mapping merges the weight decode into every lane's operand select and builds each select as a six-input LUT (four LUT4, two PFUMX and an L6MUX21). Keeping the decoded weight as nets did not stop it. Version 3 splits c·B as major minus minor, with the major term in {0, 4B, 8B} and the minor term in {-2B, -B, 0, B, 2B}, so each operand select has at most four inputs. The negation of the minor term enters as the carry of a widened add. With `-nowidelut` the section is 4,055 LUTs, 15% below the default mapping, with timing still 19% above 160 MHz. The same option leaves the window store and the bilinear stage unchanged, so `-nowidelut` is worth using for the whole image.

A lane costs about 87 LUTs: two operand selects, two subtractions and the ones' complement magnitude. The +1 of each negative lane is added back once per tile as a count of sign bits. The tree and the accumulator take about 650 LUTs.

## What it means

The plan's figure was 2,600 LUTs per section. The measured 4,055 is 56% above it, so the nine sections of both groups take about 36,500 LUTs, against 28,800 in the requirements' table for the weighted SAD and cost sections. Timing is not the problem at this size: every run met 160 MHz with at least 19% margin.

A further 3,000 LUTs or so per group can be saved by forming c·B once per bilinear grid point (88 products per group) instead of once per lane (128 or 160), since the integer and half steps share grid points between candidates. That changes the section's inputs from B and c to c·B and is not done.

## Not checked

Only seeds 1 and 2 were run. The section was timed alone, without the routing from the bilinear stage and the target buffer that feed it in the group.
