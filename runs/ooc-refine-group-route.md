# Refinement group, routed out of context

The netlist of one refinement group (GROUP=1, five cost sections, from the
run recorded in runs/ooc-refine-group.md) was placed and routed to the end
out of context at the core clock, to get a routed figure that the earlier
placement-only runs could not give.

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 \
  --placer static --router router2 --seed 1 --threads 2
```

## Figures

| Item | Value |
|---|---|
| TRELLIS_COMB | 50,911 of 83,640 (60%) |
| TRELLIS_FF | 32,192 (38%) |
| DP16KD | 80 (38%) |
| Placement estimate | 43.8 MHz |
| Routed Fmax | 58.8 MHz, against 120 MHz |
| Router2 time | 248 s |

The worst path, from the routed report:

```
clk-to-q  0.40  0.40 Source pass_TRELLIS_FF_Q.Q
routing   3.70  4.82 Net repeat_slot (51,84) -> (49,18)
routing   3.20  8.70 Net issue_tag[48] (49,18) -> (49,84)
routing   1.71 13.07 Net last_slot_LUT4_C_Z[2] (50,84) -> (40,73)
routing   3.48 16.73 Net load_next (40,73) -> (40,13)
2.25 ns logic, 14.77 ns routing
```

## Cause

The path is control, not data. The sequencer's slot decision (`repeat_slot`,
`issue_tag`, `advance`, `load_next`) is one chain of logic whose nets cross
the die three times, because the group's 80 block RAMs and its sections are
spread over most of the device and the sequencer's outputs fan out to all of
them. The data pipelines between the window banks, the bilinear stage and the
sections are not on the worst paths.

## Fix, not yet made

Register the sequencer's decision before it fans out and replicate the
registered copies per region (window banks, bilinear stage, sections), so
that each long route starts at a flip-flop and ends at one. The group's
latency grows by one or two cycles, which the decision loop's interleaving
absorbs. This was not done in this release.

## Not checked

One seed only. Group 0 was not routed. The group was routed alone, with its
ports unconstrained, so the figure says nothing about the routes to core
control and the exact evaluator.
