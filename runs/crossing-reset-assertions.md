# Crossing check: reset assertions traced into other resets

Each domain reset is asserted through the asynchronous preset of `reset_sync`, whose input is the control clock's
`domain_reset` register or the board reset. The rising edge of `core_rst`, `tx_rst` and `rx_queue_rst` is therefore
unrelated to the clock of any register that reads it, and nextpnr times `reset_sync`'s output only from its own clock.
`tools/cdc_check.py` accepted the preset as a reset synchronizer's first stage and then treated the chain's output as
an ordinary register of its clock, so it never looked at where the assertion goes. It passed on abf5f10 although the
core reset closes the record queue's write side, whose registers only the board reset clears.

## Fix

The check now groups the flip-flops that another domain or a pin presets or clears asynchronously by their reset
input and clock, one group for each `reset_sync`, eight on this design. From each it follows the assertion through
logic to the first clocked inputs and judges each input (specification, Clock crossings):

- inside the reset: a flip-flop whose next state the assertion forces, through LSR or through the logic in front of
  DI with CE held on, or one that a reset asserted with every assertion of this one forces;
- synchronizer: a `sync_bit` first stage fed by the reset alone;
- RAM port: judged by the registers behind its address;
- unreset, counted only: flip-flops and RAM ports that no reset forces;
- fault: a flip-flop that only another reset forces, or a RAM port with such a register behind its address.

Two choices shape the verdicts. Yosys folds most synchronous resets of this design into the LUT in front of DI, so a
rule that read LSR alone would call 231 more inputs faults, for example `control.framer.record_end` and
`core.receiver.state`, whose RTL resets them with their own `rst`. The trace stops at registers that take the reset
synchronously: from the edge after the assertion they hold their reset value, so their outputs are signals of their
clock. A board reset stays inside every domain reset, because each domain chain's input includes the board reset,
which the check finds by trying every value of the sources behind both inputs.

## Results

| Netlist | Before | After |
|---|---|---|
| abf5f10, 8-bit, `make crossings` | passed, 2,232 crossing inputs in 88 groups | FAILED, 1,148 reset inputs outside their resets in 67 groups, the same 2,232 crossing inputs |

```
cdc_check: 8 asynchronously asserted resets, 1148 inputs outside their resets in 67 groups
reset                            clock            inside sync unreset outside  asserted by
control.core_reset_sync          core_clk           1949    1    1080    1005  control.sequencer.domain_reset[2], pin rst_n, pll.pll.LOCK
control.control_reset_sync       control_clk        2528    0     105       0  pin rst_n, pll.pll.LOCK
control.core_board_sync          core_clk           1798    0     312       0  pin rst_n, pll.pll.LOCK
control.tx_reset_sync            tx_word_clk         406    1     179     131  control.sequencer.domain_reset[1], pin rst_n, pll.pll.LOCK
control.tx_board_sync            tx_word_clk         341    0       1       0  pin rst_n, pll.pll.LOCK
control.rx_queue_reset_sync      core_clk            142    1     103      12  control.sequencer.domain_reset[0], pin rst_n, pll.pll.LOCK
control.rx_word_board_sync       rx_word_clk         217    0      18       0  pin rst_n, pll.pll.LOCK
control.rx_word_reset_sync       rx_word_clk         573    1     102       0  control.sequencer.domain_reset[0], pin rst_n, pll.pll.LOCK
```

The faults fall into these places:

| Reset | Reaches | Inputs | Place in the RTL |
|---|---|---|---|
| core | record queue write pointer and LUT RAM, reset by `core_board_rst` | 42 | `board_control.sv`, `write_valid (recq_valid && !core_rst)` |
| core | `core.store` (job store), reset by the board reset | 168 | `core_job_store`'s board-reset registers gated by its `rst` |
| core | `core.parameters` pending, commit and waiting sets | 748 | `core_params`'s board-reset registers gated by its `rst` |
| core | `core.receiver.covered`, `covered_valid` | 17 | `core_rx`'s board-reset registers gated by its `rst` |
| core | `control.violation_crossing.source_toggle` | 1 | credit violation pulse from `core_rx` into `sync_pulse`, reset by `core_board_rst` |
| core | receive queue read side, `front_full`, `loss_state`, reset by `rx_queue_rst` | 29 | `core_rx`'s `rxq_ready` into `link_rx` |
| receive queue | `core.receiver` front registers, forced by the core reset | 12 | `link_rx.sv`, `front_valid = front_full && !queue_rst` |
| transmit | record queue read pointer and `read_full`, reset by `tx_board_rst` | 11 | `link_tx.sv`, `record_ready = write_second \|\| (!rst && credit_end)` |
| transmit | `control.framer` sequence, replay and refusal registers, reset by `tx_board_rst` | 120 | `link_tx`'s board-reset registers gated by its `rst` |

The three places that the reset sequence was known to leave open are found as follows:

```
control.core_reset_sync       core_clk              33  FAIL control.record_queue.memory
                                                       reset assertion into write enable: RAM port whose address registers take another reset (control.core_board_sync)
                                                       path control.core_reset_sync.chain[2] as control.core_rst -> control.record_queue.memory.0.0 WRE
control.core_reset_sync       core_clk               4  FAIL control.record_queue.write_binary
                                                       reset assertion into clock enable: register of another reset (control.core_board_sync)
                                                       path control.core_reset_sync.chain[2] as control.core_rst -> control.record_queue.write_binary[0] CE
control.tx_reset_sync         tx_word_clk            4  FAIL control.record_queue.read_binary
                                                       reset assertion into clock enable: register of another reset (control.tx_board_sync)
                                                       path control.tx_reset_sync.chain[2] as control.tx_rst -> control.record_queue.word_groups.copies[0].data_fetch.read_ready -> control.record_queue.word_groups.pointer_fetch.fetch -> control.record_queue.read_binary[0] CE
control.rx_queue_reset_sync   core_clk               1  FAIL core.receiver.go_push
                                                       reset assertion into data: register of another reset (control.core_reset_sync)
                                                       path control.rx_queue_reset_sync.chain[2] as rx_queue_rst -> core.receiver.g_front_words[0].verdicts.d[3] -> core.receiver.go_push DI
```

`recq_ready = queue_write_ready && !core_rst` is not a fault of its own. It reaches only `core.records`' accounting
registers (`done_valid`, `finish_valid`), which the core reset forces to 0 through the same gate, so they count as
inside the core reset. The disagreement that can count a result the queue did not take is between those registers and
the queue's write side, and the check reports the write side. It does not compare the two ends of a handshake, so a
mend that closed `write_valid` and left `recq_ready` as it is would pass here and must be caught by simulation.

The core reset's path into the receive queue's read side is safe only because the sequencer requests a receive reset
with every core reset and releases both together. The check reads structure only and reports it.

Every fault line of the run:

```
control.core_reset_sync       core_clk              33  FAIL control.record_queue.memory
control.core_reset_sync       core_clk               4  FAIL control.record_queue.write_binary
control.core_reset_sync       core_clk               5  FAIL control.record_queue.write_gray
control.core_reset_sync       core_clk               1  FAIL control.violation_crossing.source_toggle
control.core_reset_sync       core_clk               4  FAIL core.parameters.commit
control.core_reset_sync       core_clk               4  FAIL core.parameters.pending
control.core_reset_sync       core_clk               4  FAIL core.parameters.pending
control.core_reset_sync       core_clk             736  FAIL core.parameters.waiting
control.core_reset_sync       core_clk              16  FAIL core.receiver.covered
control.core_reset_sync       core_clk               1  FAIL core.receiver.covered_valid
control.core_reset_sync       core_clk               1  FAIL core.store.answer_valid
control.core_reset_sync       core_clk               9  FAIL core.store.check_address
control.core_reset_sync       core_clk              10  FAIL core.store.committed
control.core_reset_sync       core_clk               1  FAIL core.store.flush_more
control.core_reset_sync       core_clk              10  FAIL core.store.flush_pointer
control.core_reset_sync       core_clk              10  FAIL core.store.flush_pointer
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[0].pending
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[1].pending
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[2].pending
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[3].pending
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[4].pending
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[5].pending
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[6].pending
control.core_reset_sync       core_clk               2  FAIL core.store.g_pending[7].pending
control.core_reset_sync       core_clk              10  FAIL core.store.launch
control.core_reset_sync       core_clk              10  FAIL core.store.launch_ahead
control.core_reset_sync       core_clk              10  FAIL core.store.launch_ahead
control.core_reset_sync       core_clk               1  FAIL core.store.push_open
control.core_reset_sync       core_clk              19  FAIL core.store.storage
control.core_reset_sync       core_clk              10  FAIL core.store.tail
control.core_reset_sync       core_clk              10  FAIL core.store.tail_ahead
control.core_reset_sync       core_clk               1  FAIL core.store.tail_behind
control.core_reset_sync       core_clk              10  FAIL core.store.tentative
control.core_reset_sync       core_clk              10  FAIL core.store.tentative
control.core_reset_sync       core_clk              10  FAIL core.store.tentative_ahead
control.core_reset_sync       core_clk              10  FAIL core.store.tentative_ahead
control.core_reset_sync       core_clk               1  FAIL receiver.front_full
control.core_reset_sync       core_clk               4  FAIL receiver.loss_state
control.core_reset_sync       core_clk               3  FAIL receiver.queue.memory
control.core_reset_sync       core_clk               9  FAIL receiver.queue.read_binary
control.core_reset_sync       core_clk               1  FAIL receiver.queue.read_full
control.core_reset_sync       core_clk               1  FAIL receiver.queue.read_full
control.core_reset_sync       core_clk              10  FAIL receiver.queue.read_gray
control.rx_queue_reset_sync   core_clk               1  FAIL core.receiver.front_valid
control.rx_queue_reset_sync   core_clk               4  FAIL core.receiver.g_front_words[0].verdicts.q
control.rx_queue_reset_sync   core_clk               4  FAIL core.receiver.g_front_words[1].verdicts.q
control.rx_queue_reset_sync   core_clk               1  FAIL core.receiver.go_free
control.rx_queue_reset_sync   core_clk               1  FAIL core.receiver.go_gap
control.rx_queue_reset_sync   core_clk               1  FAIL core.receiver.go_push
control.tx_reset_sync         tx_word_clk           16  FAIL control.framer.again_last
control.tx_reset_sync         tx_word_clk           16  FAIL control.framer.again_number
control.tx_reset_sync         tx_word_clk            1  FAIL control.framer.again_turn
control.tx_reset_sync         tx_word_clk            9  FAIL control.framer.distance.again_distance
control.tx_reset_sync         tx_word_clk            9  FAIL control.framer.distance.again_distance
control.tx_reset_sync         tx_word_clk           16  FAIL control.framer.fresh_before
control.tx_reset_sync         tx_word_clk           16  FAIL control.framer.fresh_number
control.tx_reset_sync         tx_word_clk            1  FAIL control.framer.fresh_waiting
control.tx_reset_sync         tx_word_clk            1  FAIL control.framer.refusal_again
control.tx_reset_sync         tx_word_clk           16  FAIL control.framer.refusal_first
control.tx_reset_sync         tx_word_clk           16  FAIL control.framer.refusal_oldest
control.tx_reset_sync         tx_word_clk            1  FAIL control.framer.refusal_pending
control.tx_reset_sync         tx_word_clk            1  FAIL control.framer.replaying
control.tx_reset_sync         tx_word_clk            1  FAIL control.framer.write_second
control.tx_reset_sync         tx_word_clk            4  FAIL control.record_queue.read_binary
control.tx_reset_sync         tx_word_clk            1  FAIL control.record_queue.read_full
control.tx_reset_sync         tx_word_clk            1  FAIL control.record_queue.read_full
control.tx_reset_sync         tx_word_clk            5  FAIL control.record_queue.read_gray
```

Until the mend below was merged, `make test` reported them as the listed miss `reset-assertions`.

## On the mended RTL

The mend of 461fbe4 asserts the core and transmit resets and the receive queue's read-side reset on their own clocks,
through a two-flop synchronizer into a register (`domain_reset_sync`), and closes the far sides of the receive word
domain before its reset, which stays asynchronous because the forwarded clock may be absent. With the check of
39a09cd, `make crossings` on its netlist passed, and `known_miss.py` then failed with
`known_miss: reset-assertions listed as failing but the test passed: update tests/known_misses.txt`, so the listed
miss was dropped.

That run counted every register of the core and transmit resets as unreset, because those resets are no longer
traced, so a `reset_sync` reset that gated one of them would have passed. The check now takes the register of
`domain_reset_sync` as a reset of its own clock: it is not traced, but the flip-flops that it forces belong to it, and
an asynchronous reset that sets the register (the board reset, through `board_rst`) stays inside it. A self-test case
that gates such a register with a `reset_sync` reset fails with the change and passed without it.

```
cdc_check: 2227 crossing inputs in 89 groups
cdc_check: 5 asynchronously asserted resets, 0 inputs outside their resets in 0 groups
reset                            clock            inside sync unreset outside  asserted by
control.control_reset_sync       control_clk        2533    0     108       0  pin rst_n, pll.pll.LOCK
control.core_board_sync          core_clk           1804    0     312       0  pin rst_n, pll.pll.LOCK
control.tx_board_sync            tx_word_clk         344    0       1       0  pin rst_n, pll.pll.LOCK
control.rx_word_board_sync       rx_word_clk         235    1       2       0  pin rst_n, pll.pll.LOCK
control.rx_word_reset_sync       rx_word_clk         570    1      89       0  control.sequencer.domain_reset[0], pin rst_n, pll.pll.LOCK
cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain
```

| RTL | Check | Crossing inputs | Resets traced | Inputs outside their resets | Board reset inside, core / transmit |
|---|---|---|---|---|---|
| abf5f10 | e3cec40 | 2,232 in 88 groups | 8 | 1,148 in 67 groups | 1,798 / 341 |
| 461fbe4 | 39a09cd | 2,227 in 89 groups | 5 | 0 | 1,779 / 340 |
| 461fbe4 | 7ff1cb3 | 2,227 in 89 groups | 5 | 0 | 1,804 / 344 |
| 7c18eaf | 7ff1cb3 | 2,227 in 89 groups | 5 | 0 | 1,804 / 344 |

The later receiver commits up to 7c18eaf, merged as well, give the same figures.

## Self-test

The sign-off self-test's good design gains a domain reset of `clk_a` preset from a `clk_b` register, taken by its own
counter and by a `sync_bit` on `clk_b`, a data register held by it, which counts as unreset, and a `domain_reset_sync`
reset of `clk_a` whose count the board reset enables. Each reset case must also print its finding.

| Case | Design | Verdict |
|---|---|---|
| good | domain reset inside its counter, through a synchronizer, holding a data register | passes: 6 inputs inside, 1 synchronizer, 8 unreset; `reset_a` 67 inside |
| reset_closes_queue_write | the domain reset gates the FIFO's `write_valid`, whose write side only `reset_a` resets | fails, `FAIL queue.memory` (write enable), `FAIL queue.write_binary`, `FAIL queue.write_gray` |
| reset_closes_table_write | the domain reset gates a LUT RAM's write enable, addressed by a count under `reset_a` | fails, `FAIL table_memory` (write enable) |
| reset_closes_synchronous_domain | the domain reset gates a count that only a `domain_reset_sync` reset resets | fails, `FAIL sync_count` (clock enable, register of another reset `sync_domain_a`); passed before the check knew `domain_reset_sync` |

The six earlier bad cases keep their verdicts, and the routed report passes on the good case. A first version of the good
design preset the domain reset from `rst_n` and the `clk_b` register together, and `tools/cdc_report.py` then failed
with `delay model below nextpnr's at domain_reset_a.reset_TRELLIS_FF_Q: 1.21 against 1.55 ns`. The routed report
measures a crossing with a pin among its sources by the pin's last net alone, so it misses the path from the register.
The domain chains of the whole design have such mixed sources, so the routed report can meet the same fault once the
design routes. It is not mended here.

## Planted faults

A reset-crossing fault was not added to `tests/mutants.tsv`. Its rows are drawn by `tools/mutants.py` from a fixed
list of operators on random lines, and none of them plants an asynchronous reset in front of another reset's enable
except by chance. A row checked by `make crossings` would also be caught on the present RTL whatever its fault, since
the check already fails there. The reset faults are planted in the self-test instead, where each bad design differs
from the passing one by that fault alone.

## Not checked

- Registers and RAM ports that no reset forces are not reported. Their data is assumed to be qualified by a register
  that has a reset, and a register that reaches its reset value over two cycles counts as unreset.
- Forcing is found by constant propagation through LUTs and multiplexers. Carry chains and multipliers pass the
  reset on but are not evaluated, so a register reset through a carry chain counts as unreset.
- The check does not compare the two ends of a handshake, and does not know the sequencer's rules.
- A reset asserted on its own clock is recognized only as the register of `domain_reset_sync`. A register reset by any
  other register counts as unreset.
- Only the 8-bit netlists at 208 window rows were run. The routed delays of the reset paths need a routed design, and
  `make test` as a whole was not run.
