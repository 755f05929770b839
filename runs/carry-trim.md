# Carry chain ends freed before placement

The packer of nextpnr-ecp5 0.11.1 puts a whole CCU2C in front of every carry chain whose first CIN is connected, a constant included, and another behind every chain whose last COUT is connected, even to a net that nothing reads. Packing the 8-bit netlist of commit b5f5696 (as CI built it) and counting the cells that the packer made showed how much that costs:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json bcw_top.json --lpf constraints/bcw_top.lpf --pack-only --write packed.json
```

| Packer cells | Count | Logic cells |
|---|---|---|
| Feed-in CCU2C | 2,138 | 4,276 |
| Feed-out CCU2C, output read | 85 | 170 |
| Feed-out CCU2C, output unread | 2,061 | 4,122 |
| Logic cells in all | | 85,253 |

About one logic cell in ten was a feed-in or a feed-out. Almost every feed-out served a carry that no cell reads, because Yosys leaves a wire on each last COUT.

## Fix

`flow/carry_trim.py` rewrites the Yosys netlist for placement (`build/synth/bcw_top.placed.json`), and `flow/synth.sh` runs it after synthesis. It disconnects a last COUT that nothing reads, disconnects the CIN of a chain whose first half already makes the carry from its own inputs (the lane adders' spare low bit), and, for a chain with a constant carry in and a dead top half, moves every half up by one and makes the constant in a new bottom half. Each half keeps its table and its inputs, so only the half that gives the first carry is new. The other tools (the crossing check, the netlist smoke test) keep reading the netlist as Yosys wrote it.

`tb/carry_trim/run.sh` (`make carry-trim-test`, in CI) synthesizes a set of chain shapes (even and odd sums, subtracts, compares, an increment, chained adds, a selected add, and the cost section's lane and pair adders), rewrites them and proves the result equal to the original on Yosys's cell models, with every freed CIN as a free input, so the proof holds whatever carry the slice below hands the chain. It then plants a wrong generator constant and expects the proof to fail, and it packs both netlists and expects fewer logic cells.

The first version of the proof flattened the cell models before their parameters were derived, so every LUT took its default table, and a netlist with a zeroed adder table proved equal. The planted fault showed it. The proof now builds the miter first, derives the parameters under it, and asserts that no cell model is left unflattened.

## Result

The same netlist, rewritten and packed again:

```
carry_trim: 2138 chain definitions, 2061 tails freed, 593 generating heads freed, 797 chains shifted
Info:           TRELLIS_FF:   71397/  83640    85%
Info:         TRELLIS_COMB:   78351/  83640    93%
```

| Netlist | Logic cells | Share of 83,640 |
|---|---|---|
| b5f5696 as synthesized | 85,253 | 101.9% |
| same, chain ends freed | 78,351 | 93.7% |

The test shapes pack to 234 logic cells before and 208 after.

## Not checked

The rewrite of the whole design was not proved equal. Its proof covers the chain shapes above, and the rewrite applies the same three local rules to every chain. The 748 chains with a constant carry in and a live top half keep nextpnr's feed-in, because a new bottom half would cost the same cell. The placed and routed design was not run in this record.
