# Place and route at 93% of the logic cells: no placer finished

The 8-bit netlist of commit 81d16c2, with the carry chain ends freed (`flow/synth.sh`, runs/carry-trim.md), was given to nextpnr-ecp5 with the committed floorplan and every clock constrained. It is the first netlist of the two full-rate groups that is on the device. Synthesis (`make synth`, 13.5 minutes) reported 72,845 LUTs with carries and RAM (87.1%), 71,397 flip-flops, 194 block RAMs and 150 multipliers, and the placer packed it as follows:

```
Info:           TRELLIS_FF:   71397/  83640    85%
Info:         TRELLIS_COMB:   77775/  83640    92%
Info:               DP16KD:     194/    208    93%
Info:           MULT18X18D:     150/    156    96%
floorplan: 194 block RAMs of 171 memories given sites, 64 and 64 window banks, middle at X 62
floorplan: 150 multipliers given sites, 72 and 72 in the groups' halves
```

Five placer settings ran side by side from 14:11 UTC, three threads each (two for the annealer), and were stopped at 16:38 UTC:

```
OUT=build/pnr/heap1 THREADS=3 flow/pnr.sh 1
OUT=build/pnr/heap2 THREADS=3 flow/pnr.sh 2
OUT=build/pnr/noctrl1 THREADS=3 PNR_OPTIONS="--placer-heap-no-ctrl-set" flow/pnr.sh 1
OUT=build/pnr/static1 PLACER=static THREADS=3 flow/pnr.sh 1
OUT=build/pnr/sa1 PLACER=sa THREADS=2 flow/pnr.sh 1
```

## Result

No run left placement, so there is no routed design, no timing, no placement picture and no bitstream from this netlist.

| Run | Placer | Last progress | Where it stopped |
|---|---|---|---|
| heap1 | heap, density cap 0.97, seed 1 | 14:12 | first legalisation of the analytical placer, no iteration finished |
| heap2 | heap, density cap 0.97, seed 2 | 14:12 | the same |
| noctrl1 | heap without control-set awareness, seed 1 | 14:12 | the same |
| static1 | static, seed 1 | 14:33 | strict legalisation of 77,115 cells, after 1,000 spreading iterations that left the logic overlap at 13% to 14% |
| sa1 | annealer, seed 1 | 14:37 | initial placement, 139,000 of 150,131 cells placed |

Earlier runs of a netlist one logic cell larger, with the heap placer's density cap at 0.75, spread for an hour without finishing one iteration. A cap below the share of the device that the design fills cannot be met, so `flow/pnr.sh` now sets it to 0.97 (`HEAP_BETA`). That run and the first static run, which sat in strict legalisation for over 40 minutes, were stopped, and their logs were lost with the machine.

## Cause

Every placer stops where it must give each cell a legal site. An ECP5 slice holds two LUTs and two flip-flops, and its two flip-flops share the clock, the set or reset and the clock enable. The netlist fills 93% of the logic cells and 85% of the flip-flops, so most slices must be full and their flip-flop pairs must agree on control signals. With so few free slices, a cell whose neighbours are full can only be legalised by ripping up another, and the annealer's random start ran out of compatible sites for the last 11,131 cells. The design is on the device by count but not placeable with these tools. Closing this needs fewer cells, not another seed or placer setting. The number of control sets was not counted on this netlist.

## Not checked

Nothing after placement: routing, every clock, hold, the routed crossing bounds, the bitstream and the flash image. The placer settings were not tried on more seeds, and none of the legalisers reached its own limit, after which it stops with an error, within the time.
