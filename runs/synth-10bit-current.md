# Whole-design synthesis at 10-bit samples on the cut tree

The image is built at 8-bit samples, and the 10-bit build was last synthesized before the cell cuts (81,954 LUTs on 81d16c2, run record "Carry chain ends freed before placement"). The tree of 96bc4c0, whose RTL is that of d9a48ba, was synthesized again at 10 bits and packed:

```
SAMPLE_BITS=10 OUT=build/synth10 flow/synth.sh
python3 flow/carry_trim.py build/synth10/bcw_top.json build/synth10/bcw_top.placed.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/synth10/bcw_top.placed.json \
    --lpf constraints/bcw_top.lpf --pack-only
```

`flow/synth.sh` stopped before its carry trim, because the summary fails a design over the device (the block RAMs below), so the trim and the packing were run by hand.

| Figure | 8 bits, d9a48ba | 10 bits, 96bc4c0 | 10 bits, 81d16c2 |
|---|---|---|---|
| LUT4 | 30,951 | 37,990 | |
| CCU2C | 13,706 | 15,534 | |
| LUTs with carry and RAM | 59,157 | 69,916 | 81,954 |
| Logic cells (packed) | 61,183 (73.2%) | 72,076 (86.2%) | 87,696 (104.8%) |
| Flip-flops | 60,049 (71.8%) | 68,867 (82.3%) | |
| Block RAM | 205 | 229 (110%) | |
| Multipliers | 150 | 150 | |

```
Info: 	              DP16KD:     229/    208   110%
Info: 	          TRELLIS_FF:   68867/  83640    82%
Info: 	        TRELLIS_COMB:   72076/  83640    86%
```

The cuts bring the 10-bit logic within the device, but the build still does not fit in block RAM. Its window stores keep 64 block RAMs each against 56 at 8 bits, and with the core control tables that were moved into block RAM the total is 229 of 208. The count per memory was not broken down further. At 86% of the logic cells it would also be above the share that the 8-bit netlist fails to route at (run record "Place and route at 73% to 78% of the logic cells: placed, not routed"). The image therefore stays at 8 bits. No placement was tried.
