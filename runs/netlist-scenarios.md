# Link-loss scenarios on the whole-design netlist

The whole-design netlist had only run the top-level case `crossfade_ra`. Five fault scenarios now ran on the 8-bit netlist of 09985f7 that CI synthesized (`build/synth/bcw_top.json` of a clean clone), with the block RAM and multiplier models of `tb/netlist/`. `tb/netlist/run.sh` takes a scenario and a seed, as `tb/top/run.sh` does:

```
NETLIST_JSON=<clone of 09985f7>/build/synth/bcw_top.json tb/netlist/run.sh clock_stop_held 36
SAMPLE_BITS=8 tb/top/run.sh clock_stop_held 36
```

The same scenarios ran on the RTL at 8-bit samples (d805d1a, whose RTL is that of 09985f7) for comparison.

| Scenario, seed | Netlist | Jobs searched, flagged | Port busy | Core cycles | RTL counters |
|---|---|---|---|---|---|
| clock_stop_held 36 | PASS (274 s) | 260, 49 | 50,133 | 130,834 | identical |
| clock_stop_jobs 22 | PASS (297 s) | 214, 95 | 43,797 | 125,842 | identical |
| lost_jobs 1 | PASS (220 s) | 275, 34 | 38,016 | 115,627 | identical |
| crc_group 1 | PASS (334 s) | 309, 0 | 53,819 | 132,216 | identical |
| reset_core 1 | PASS (263 s) | 309, 269 | 32,900 | 36,370 | identical |

```
[tb] counters: jobs 260, results 309, flagged 49, CRC errors 0, framing 0, clock 1, relocks 1, port busy 50133, core cycles 130834
PASS clock_stop_held-8-bit (274 s)
```

Every result matched the model, and every counter that the testbench prints, the core cycles and the port busy cycles included, is the same on the netlist and on the RTL. The clock-stop scenarios stop the forwarded clock, so the netlist's crossings and resets ran through a loss and a relock.

## Not run

The other link scenarios, the 10-bit width and the 224-row build did not run on the netlist. The netlist model has no delays, so it says nothing about timing.

## Tree of 987af70

The same five scenarios and the case `crossfade_ra` ran on the 8-bit netlist that CI synthesized from a clean clone
of 6ea4490 (RTL of 987af70), and the scenarios again on the RTL at 8-bit samples. Every run passed, and in each
scenario the testbench's counter lines are the same on the netlist and on the RTL, for example:

```
[tb] counters: jobs 260, results 309, flagged 49, CRC errors 0, framing 0, clock 1, relocks 1, port busy 50905, core cycles 132677
PASS clock_stop_held-8-bit (410 s)
PASS crossfade_ra-8-bit (252 s)
```

`tb/netlist/core.sh` synthesized the core of the same tree alone and ran the core bench on its netlist. Both cases
passed with the RTL bench's cycle counts, 52,982 cycles per picture for `crossfade_ra` (34 of 34) and 78,281 for
`mixed_random_ra` (309 of 309). Both figures grew from 52,451 and 75,424 on 09985f7 with the early release of column
groups.

## Tree of f204768

The case `crossfade_ra` ran on the 8-bit whole-design netlist that CI synthesized from a clean clone of f204768,
which adds the SPI error count and the transmitter's second timing round to 987af70:

```
NETLIST_JSON=/tmp/ci-12/build/synth/bcw_top.json tb/netlist/run.sh crossfade_ra 1
[tb] counters: jobs 34, results 34, flagged 0, CRC errors 0, framing 0, clock 0, relocks 0, port busy 33915, core cycles 80146
PASS crossfade_ra-8-bit (367 s)
```

It passed, with 34 of 34 results matching the model and the bench's own check of `SPI_ERRORS` at zero. The five
link-loss and reset scenarios and the core netlist were not run on this tree.
