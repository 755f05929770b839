# Board level placed and routed with a core stand-in

Because the whole design does not fit the device (runs/pnr-full-1.md), the
board level was placed and routed with the search core replaced by the
board bench's stand-in (`tb/board/core_stub.sv`, which takes every
receive-queue entry and sends no record). Everything else is the real
design: the PLL, the 12 receive lanes with DELAYF and IDDRX2F on the
forwarded clock, the transmit lanes with ODDRX2F, the receive and record
queues, the register bus, the reset sequencer and every crossing, on the
committed pins of `constraints/bcw_top.lpf`.

You can repeat the run with `flow/pnr_board.sh 1 2 3 4`, which synthesizes
once and runs `flow/pnr.sh` on each seed side by side.

## Figures

| Seed | rx_word_clk (150) | tx_word_clk (150) | core_clk (120) | control_clk (50) | nextpnr |
|---|---|---|---|---|---|
| 1 | 162.34 | 199.04 | 243.61 | 138.16 | exit 0 |
| 2 | 169.81 | 193.80 | 216.45 | 141.22 | exit 0 |
| 3 | 157.73 | 183.12 | 202.55 | 143.23 | exit 0 |
| 4 | 169.43 | 175.16 | 226.60 | 146.80 | exit 0 |

All figures are in MHz, each against its constraint in brackets. Utilisation
on every seed: 3,439 TRELLIS_COMB, 2,744 TRELLIS_FF, 23 I/O, one PLL, three
ECLKSYNCB and two CLKDIVF. Each run took about 75 s.

From `build/pnr-board/seed1/summary.txt`:

```
$glbnet$control_clk                          138.16     50.00  met
$glbnet$core_clk                             243.61    120.00  met
$glbnet$rx_word_clk                          162.34    150.01  met
$glbnet$tx_word_clk                          199.04    150.01  met
hold: not analysed by nextpnr-ecp5 (no hold report exists); counted as unchecked
```

The placement of seed 1 is in `runs/pictures/pnr-board-seed1.png` (red
receiver, blue transmitter, green control, orange core stand-in), drawn by
`tools/placement_picture.py` from the post-route dump.

![placement](pictures/pnr-board-seed1.png)

## Crossings

`tools/cdc_check.py` on this netlist passes: every register fed from
another clock domain is the first stage of a library synchronizer, a Gray
pointer synchronizer or a listed exception. `tools/cdc_report.py` then
bounds each crossing's routed delay. Every crossing is within its bound on
all four seeds (the largest is a reset into the transmit gearing, 3.53 ns
against 20 ns, and a Gray pointer bit 1.53 ns against 6.67 ns). The report
still fails on seeds 1, 2 and 4, because its own delay model of one reset
synchronizer (`control.commit_crossing.destination_rst`) comes out below
nextpnr's figure (1.61 against 1.88 ns on seed 1), which the report treats
as a fault of its model. Seed 3 passes outright.

## What it does not show

- The search core is absent, so the core clock figures say nothing about the
  core. Because the stand-in ignores the queue data, synthesis removed the
  receive queue's memory, so the queue's RAM paths were not timed either.
- The 300 MHz edge clocks drive only the I/O logic and do not appear in
  nextpnr's clock report. Their timing into IDDRX2F and ODDRX2F is the
  subject of the external budgets in doc/timing.rst, with assumed figures.
- Hold was not analysed (see the known issues).
