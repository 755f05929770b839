# Lane alignment across the receive gearing restart

After a board reset with the forwarded clock running and a host that trains from the end of the reset, the lanes
could reach ALIGNED on the old gearing and keep it through the restart that followed a moment later. In the runs
that found the defect the restart moved every lane's word boundary by two bits. The training is the same nibble on
every lane, so the lanes stayed aligned, but the host's first marker arrived shifted, the framer reported a framing
loss (cause 2, `FRAMING_LOSSES` 1) and the link came up only on a second training.

## Cause and fix

`link_rx_control` restarts the receive gearing (edge clock stop for 31 control cycles, `CLKDIVF` reset for 8 of
them) when its clock watch first sees the forwarded clock after its own reset or after a loss. Since the reset order
mends, the clock watch is a far side of the receive word domain and leaves reset only after the word side has
reported leaving its own, while the word side trains from the end of its reset. Nothing tied the lane training to
the restart, so an alignment taken before it could be used after it. The same order holds at power-up, after a board
reset and after a receive reset, and when the clock returns after a loss the lanes can also train between the
clock's return and the restart.

The control side now drives a level, `gearing_wait`, set by its reset, while the clock is seen absent, while the
restart runs and for 32 control cycles after the edge clock runs again (`start_step` widened to 6 bits, with
`eclk_stop` and `divider_reset` as before). A level is used because the word clock is stopped for most of the restart
and would miss a pulse. It enters the word domain through `gearing_wait_sync`, a `sync_bit` whose reset value of 1
keeps the lanes waiting from the word reset until the control side has left its own. `link_rx_train` stays in SEARCH,
with the search pulse in every cycle, while the wait is seen. The framer then sees the lanes not aligned, which in
HUNT and CHECK raises no flush, so the restart after a reset reports no framing loss and no status record. After a
clock loss the wait and the clock loss toggle, both settled while the clock was away, pass their two-stage
synchronizers in the same word cycle after the clock's return, and the loss is reported by its own cause as
before.

`link_rx` checks in simulation that lanes aligned before the end of a restart (the fall of `eclk_stop`) are not still
aligned after it. None of the top-level runs below reaches the race on main, so the check was shown on a copy of the
receiver bench whose `receive_reset_release` releases the control side 150 control cycles (3 us) after the word
side, close to the 2.5 us after `rst_n` at which the control side left its reset in the runs that found the defect.
With main's RTL plus the check, both bench builds stop at the first power-up alignment:

```
[3932593] %Error: link_rx.sv:441: Assertion failed in link_rx_tb.dut: link_rx: lanes aligned before a gearing restart are still aligned after it
```

Main's RTL without the check gives the defect's framing loss at power-up, after the receive reset and after the board
reset (one-word build):

```
[4037 ns] queue: unexpected event ffffffff02
[48460 ns] FAIL first lock: control events (2 seen, 1 expected)
[948634 ns] FAIL receive reset: control events (2 seen, 1 expected)
[956562 ns] FAIL board reset: control events (1 seen, 0 expected)
```

The bench copy is not committed. The top-level test of a board reset with a host that trains from the end of the
reset is written separately.

## Before and after

| Run | main 9956101 | 21be682 |
|---|---|---|
| Receiver bench, control side released 3 us late, one and two words per entry | 84 and 88 passed, 6 failed each (check fires when added) | 90 and 94 passed |
| Receiver bench as committed (`tb/link_rx/run.sh`) | not run | 90, 94 and 12 passed |
| Board bench (`tb/board/run.sh`) | not run | 893 and 24 passed |
| 11 top-level runs at 10 bits, seeds 1 and 2 | 22 of 22 pass, with and without the check | 22 of 22 pass |
| 11 top-level runs at 8 bits, seeds 1 and 2 | not run | 22 of 22 pass |
| Whole design, 8-bit synthesis: LUT4, CCU2C, LUTs with carry and RAM | 32,744, 13,861, 61,262 | 32,668, 13,861, 61,186 |
| Flip-flops, packed logic cells (`flow/pack.sh`) | 63,983, 63,317 | 63,987, 63,242 |
| Crossing check | 2,230 inputs in 92 groups, passed | 2,231 inputs in 93 groups, passed |
| Receiver alone: LUT4, flip-flops after placement | 2,896, 2,843 | 2,904, 2,847 |
| Receiver word clock at 200 MHz, seeds 1 to 3 (MHz) | 209.86, 211.86, 206.70 | 199.80, 219.73, 212.90 |
| Receiver core side at 160 MHz, seeds 1 to 3 (MHz) | 194.93, 180.83, 189.04 | 191.17, 183.52, 180.64 |

The top-level runs are `reset_board_power_up`, `reset_receive`, `reset_receive_clock_away`,
`reset_board_clock_stopped`, `clock_watch_reset`, `clock_watch_board`, `clock_stop`, `clock_stop_held`,
`relock_crc_error`, `relock_retrain_request` and the case `crossfade_ra`. At 10 bits every one of them gives the same
status records at the same times and the same counters on both trees (for example `reset_board_power_up` seed 1:
causes 5, 5, 5 and link up at 243.51 us, all counters 0). On main with the check added none of the 22 runs fires it,
so in none of them did the lanes align before a restart had ended. The two
`reset_board_power_up` errors on the all-ones state are the known ones in `core_rx` and `link_tx` on both trees.
The four-state run (`tb/icarus/run.sh`) passes on 21be682 with 0 errors, and `make lint` and the receiver bench
pass on it. The top-level runs, the whole-design synthesis and the crossing check ran on a tree that differs from
21be682 in comments only.

The flip-flops grow by exactly the four added (the wait, its two synchronizer stages and the sixth `start_step` bit).
The receiver alone grows by 8 LUTs, while the whole design's count is 76 lower, so the rest of the design was mapped
differently, which was not examined. The crossing check lists the new crossing as a two-flop synchronizer. A listing
of its reset trace shows `receiver.control.gearing_wait` inside the control reset and both synchronizer stages inside
the receive word reset, whose inside count rises from 580 to 582:

```
control_clk              rx_word_clk                 1  receiver.gearing_wait_sync.stage
                                                       two-flop synchronizer
control.rx_word_reset_sync       rx_word_clk         582    1     122       0  control.sequencer.domain_reset[0], pin rst_n, pll.pll.LOCK
cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain
```

The receiver alone was timed with `RXQ_WORDS=2 CORE_MHZ=160 SEED=n tb/link_rx/synth.sh` on both trees on this
machine. Main's figures differ from the 202.92, 210.57 and 200.80 MHz recorded for 8bec2a3, from which its RTL
differs only by the declaration move of 450fe1a. The cause of that difference was not looked into.

## Failed and unchecked

Seed 1 of 21be682 misses 200 MHz for the receiver's word clock by 0.2 MHz, which a second run reproduced:

```
ERROR: Max frequency for clock                  '$glbnet$word_clk': 199.80 MHz (FAIL at 200.00 MHz)
```

Its worst path is the parser's CRC compare into `crc_good` (5.00 ns), which the change does not touch. That path
was the worst on seed 1 of 8bec2a3 too, at 4.93 ns. Seeds 2 and 3 meet 200 MHz, their worst paths being the word
reset into the lanes' search reset (4.55 ns) and the CRC compare (4.70 ns). No attempt was made to recover seed 1.

The control reset's trace counts two more unreset inputs than on main (107 against 105), the clock enable and reset
of `status_records.retrain_wanted` in `link_status`, which the change does not touch and which the check does not
report as a fault.

The 32 control cycles of wait after the edge clock restarts are a margin for the ECLKSYNCB and CLKDIVF restart on
the device, not a figure taken from it. The top-level runs at 8 bits were made on 21be682 only. No netlist was
simulated and the whole design was not placed. The crossing check was not run on a copy with the wait unsynchronized.
The interface document was left unchanged, because none of its statements became untrue.
