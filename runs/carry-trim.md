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

`flow/carry_trim.py` rewrites the Yosys netlist for placement (`build/synth/bcw_top.placed.json`), and `flow/synth.sh` runs it after synthesis. It disconnects a last COUT that nothing reads, disconnects the CIN of a chain whose first half already makes the carry from its own inputs (the lane adders' spare low bit), and, for a chain with a constant carry in and a dead top half, moves every half up by one and makes the constant in a new bottom half. Each half keeps its table and its inputs, so only the half that gives the first carry is new. A chain with a constant carry in whose first half has constant C and D inputs instead gets that half's carry out as a table of A and B, which the half's LUT2 gives without a carry in, and the half's sum, where it is read, moves to a LUT4 of its own (one logic cell instead of the feed-in's two). The other tools (the crossing check, the netlist smoke test) keep reading the netlist as Yosys wrote it.

`tb/carry_trim/run.sh` (`make carry-trim-test`, in CI) synthesizes a set of chain shapes (even and odd sums, subtracts, compares, an increment, chained adds, a selected add, and the cost section's lane and pair adders), rewrites them and proves the result equal to the original on Yosys's cell models, with every freed CIN as a free input, so the proof holds whatever carry the slice below hands the chain. It then plants a wrong generator constant, and separately a wrong bit in an absorbed carry table, and expects the proof to fail on each, and it packs both netlists and expects fewer logic cells.

The first version of the proof flattened the cell models before their parameters were derived, so every LUT took its default table, and a netlist with a zeroed adder table proved equal. The planted fault showed it. The proof now builds the miter first, derives the parameters under it, and asserts that no cell model is left unflattened.

## Result

The same netlist, rewritten and packed again, first without and then with the absorbed first halves:

```
carry_trim: 2138 chain definitions, 2061 tails freed, 593 generating heads freed, 797 chains shifted
Info:           TRELLIS_COMB:   78351/  83640    93%
carry_trim: 2138 chain definitions, 2061 tails freed, 593 generating heads freed, 797 chains shifted, 358 first halves absorbed
Info:           TRELLIS_FF:   71397/  83640    85%
Info:         TRELLIS_COMB:   77775/  83640    92%
```

| Netlist | Logic cells | Share of 83,640 |
|---|---|---|
| b5f5696, 8-bit samples, as synthesized | 85,253 | 101.9% |
| same, chain ends freed, first halves not absorbed | 78,351 | 93.7% |
| same, chain ends freed and first halves absorbed | 77,775 | 93.0% |
| 48aa4e0 (same RTL), 10-bit samples, as synthesized (runs/synth-full-5.md) | 94,486 | 113.0% |
| same, chain ends freed by `flow/synth.sh` | 87,696 | 104.8% |

The 10-bit netlist came from `SAMPLE_BITS=10 OUT=build/synth10 flow/synth.sh` on commit 48aa4e0, before the first halves were absorbed (2,059 tails freed, 593 heads, 798 chains shifted) and still has more logic cells than the device, so 8 bits is the only sample width that can be placed.

The test shapes pack to 234 logic cells before and 201 after.

## Not checked

The rewrite of the whole design was not proved equal. Its proof covers the chain shapes above, and the rewrite applies the same three local rules to every chain. The 390 chains with a constant carry in, a live top half and a first half that reads a signal on C or D (the selected adders of the bilinear filters, among others) keep nextpnr's feed-in. The placed and routed design was not run in this record.
