# Reset order: the receive word domain's far sides and the synchronous domain resets

Two faults of the domain resets are mended here. After a receive, core or board reset taken while the forwarded clock
was absent, the far sides of the receive word domain restarted on their own and read the word side's old state. And
every domain reset was asserted through the preset of `reset_sync`, at a time unrelated to the clock of the logic
that read it, while the record queue's gates, the transmitter's pop and the receive queue's output used it as a
combinational qualifier of handshakes outside the reset.

## Cause

The word domain's registers take their reset on the word clock, which divides the forwarded clock, so with the clock
away they kept the receive queue's and the event queue's write pointers, the snapshot handshake's toggles and
`activity_count`. The receive queue's read side, the event queue's read side, the snapshot source and the clock watch
left reset 32 control cycles after the reset, synchronized the old Gray pointers and toggles and read them. The queue's
read side reread entries 0 to W-1, and once the clock returned it read 1,024 - W entries of old memory. After a board
reset the event queue gave old events and the snapshot an old response, and the clock watch took the frozen bit 3 of
`activity_count` against its reset value for an edge. `reset_sequencer` computed `hold[RX]`, but nothing used it.

`core_rst`, `tx_rst` and `rx_queue_rst` rose whenever the control register's preset reached their chains. The check
of the merged branch traces that edge through logic:

```
cdc_check: 8 asynchronously asserted resets, 1148 inputs outside their resets in 67 groups
control.core_reset_sync          core_clk           1949    1    1080    1005  control.sequencer.domain_reset[2], pin rst_n, pll.pll.LOCK
control.tx_reset_sync            tx_word_clk         406    1     179     131  control.sequencer.domain_reset[1], pin rst_n, pll.pll.LOCK
control.rx_queue_reset_sync      core_clk            142    1     103      12  control.sequencer.domain_reset[0], pin rst_n, pll.pll.LOCK
```

## Fix

The transmit and core resets and the reset of the receive queue's read side pass a two-flop synchronizer into a
register of their own clock (`domain_reset_sync`), which the board reset's chain of that clock also sets, so every
path from them is a path of that clock. The receive word domain keeps its asynchronous reset, because its clock may be
absent. The sequencer now runs each sequence as close, hold and reset: a synchronous domain reset, or the close of the
receive word domain's far sides, first; the hold, which resets the control side of every handshake, two control
cycles later; the receive word reset two cycles after that. The close puts the receive queue's read side in reset and,
synchronized into the word clock, stops the word side's writes into the event queue, the host's job number and the
last intact job number. The hold resets the snapshot and clock loss crossings and the clock watch. Close and hold are
released only when the word side has reported leaving reset, which is now the receive domain's running report, and a
synchronous reset whose clock is absent stays asserted until the domain reports it. After the board reset the event
queue's read side and the lane delay crossing's control side wait for the word side's board reset to be seen
released. The clock watch counts an edge only between two samples taken after its own reset, and the transmit divider
runs through the board reset, so that the transmit reset takes effect there.

On the transmit side the close also resets the control side's receivers of the sent, status and flagged pulses,
because the transmit reset returns their source toggle to 0 three word cycles (20 ns) after its request, and with the
receivers reset by the hold, 40 ns after the request, only the path delay into the reset's synchronizer kept that
toggle from passing as a pulse. The hold still resets the control side's handshake sources, so that the domain side
is in reset before their toggle returns to 0.

The order is checked in simulation: `link_rx` fails when a receive reset asserts while the queue's read side, the
control side or (with the word clock running) the word side's close is still open, and when a far side leaves reset
before the word side, and `board_control` fails when the transmit word clock stops before the transmit reset has
arrived. Each was seen to fire once on a bad order: the receiver bench with the reset given before the hold
("receive reset asserted before its far sides were held"), with the hold released before the reset ("control side
released before the word side"), and the board bench on a copy of the RTL whose sequencer stops the transmit clock
before asserting the transmit reset ("transmit word clock stopped before the transmit reset arrived").

The planted fault M2 (`host_job <= word_late[47:32];`) finds its line again because the framer's new load keeps that
statement on a line of its own, and the receiver bench catches it (47 passed, 19 failed).

## Results

Synthesis of b6e0895 (8-bit samples, 208 rows), `make crossings` and `flow/pack.sh`; top-level scenarios of the
merged tests with the bench of 7c18eaf, on the RTL of abf5f10 (before) and of 7c18eaf (after).

| Figure | abf5f10 (be4cf63 RTL) | b6e0895 |
|---|---|---|
| LUTs incl. carry and RAM | 61,110 | 60,980 |
| Logic cells (TRELLIS_COMB) | 63,164 | 63,033 |
| Flip-flops | 63,926 | 63,936 |
| Reset inputs outside their resets (`cdc_check.py`) | 1,148 in 67 groups | 0 |
| Asynchronously asserted resets | 8 | 5 (four board reset chains and the receive word reset) |
| Crossing inputs | 2,232 in 88 groups | 2,227 in 89 groups |
| `reset_receive_clock_away`, seeds 1 and 2 | fail (epoch counts 160 and 35 jobs received for 34 sent, job 33 returned 3 times) | pass, and at seed 3 |
| `reset_board_clock_stopped`, seeds 1 and 2 | fail (status record of cause 4 and result of job 99 before the host trained, `JOBS_RECEIVED` 318) | pass |
| `clock_watch_reset`, seeds 1 and 2 | fail (`CLOCK_LOSSES` 2 for one loss, job 99 returned twice) | pass |
| `clock_watch_board`, seeds 1 and 2 | fail (as `reset_board_clock_stopped`) | pass |
| `reset_board_power_up`, seeds 1 and 2 | fail (status records of cause 7 before the host trained) | pass, and at seed 3 (on 95f41a5) |
| Receiver alone, word clock at 200 MHz, seeds 1 to 3 | 219.49, 211.64, 210.88 MHz | 214.64, 209.29, 205.89 MHz |
| Receiver alone, core side at 160 MHz, seeds 1 to 3 | 188.89, 193.80, 185.80 MHz | 190.80, 187.30, 188.47 MHz |

The receiver runs used `RXQ_WORDS=2 CORE_MHZ=160 tb/link_rx/synth.sh`. Its worst word clock path stays the parser's
CRC compare on both trees, except on seed 1 (the word reset's release into a lane's delay register) and seed 2 (the
write pointer into the queue's block RAM address) of b6e0895, so the new close and load logic is on no worst path.

On the mended RTL of b6e0895 the existing scenarios `reset_receive`, `reset_transmit`, `reset_core`, `reset_transmit_end`,
`reset_transmit_burst`, `clock_stop`, `clock_stop_held` and `clock_loss_held` pass at seeds 1, 2 and 3, the board bench
(882 and 24 checks), the receiver bench (66 and 70 checks), the unit benches, the four-state run and lint pass, and
`make crossings` passes. The regression on 7c18eaf gave 39 passed, 5 failed: the two latency misses and the three
relock scenarios, whose mend was not merged yet.

```
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain
```

The branch then took in main's relock and link reporting mends, which also change the receiver's framer and
`link_status`. On 4d2a0d7, which holds them and the pulse receivers' reset by the close, the four receive-reset
scenarios pass at seeds 1 and 2, the eight older reset and clock-stop scenarios at seed 1, the board bench (891 and
24 checks), the receiver bench (75 and 79 checks), the unit benches (68,142 checks), the four-state run, the sign-off
self-test and lint. The whole top-level regression (`tb/top/run_all.sh 2`) gives 46 passed, 4 failed: `window_edges` and `window_edges_224` miss only the
500 us limit (listed miss `latency-500us`), and `picture_start_crc` and `group_order` fail as README known issues 9
and 18 state for main. With `reset_board_power_up` added, the regression on 22bd1fc gives 47 passed and the
same 4 failed. `make crossings` passes with 2,228 crossing inputs in 90 groups and 5 asynchronously asserted
resets, none reaching outside, and the design packs to 61,061 LUTs, 63,116 logic cells and 63,935 flip-flops.

## Unchecked

Simulation has no setup window, so the hazards of the untimed assertion are shown only by the structure that the
check reads and by the order that the assertions watch. The margins of the order (the close seen in the word domain
within 20 ns of the 80 ns before the word reset, the synchronous resets within 33 ns of the 40 ns before the hold) are
derived from the clock periods and two synchronizer stages, not measured on routed delays, because the whole design
has no routed netlist. A board reset taken while the core or transmit clock is stopped would take those domains as
having entered reset from the reset values of their report synchronizers, and as running from a stale reset
register, not from the domains themselves. The PLL drives both clocks whenever the board reset is released, so no run
reaches that case.

The check stops at every register that takes the reset and does not report registers without one, but the parser's
event push is such a register and is the write enable of the event queue, which only the board reset clears. A copy
of b4c8d97 without the close on the event queue's write and on the last intact job number passes the check just as
the mended RTL does (5 asynchronously asserted resets, 0 inputs outside), so the check does not hold the close in
place. Only the order that `link_rx` checks in simulation and the code itself do.

On abf5f10 the check reaches the framer's host job number from the receive word reset (16 data inputs) but judges it
an unreset register, because synthesis folds its board reset into the data logic, so the check would not report that
path if it came back. On the mended RTL the register takes the board reset through its reset input and the word
reset no longer reaches it.

The netlist simulations and the 10-bit regression were not run. The receiver was timed out of context on b6e0895
only, before the relock mend changed its framer, and the merged tree was not synthesized out of context.
