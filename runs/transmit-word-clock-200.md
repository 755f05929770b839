# Transmitter word clock at 200 MHz

The transmit word clock runs at 150 MHz, and the transmitter's word clock part is timed out of context at 200 MHz so
that a third is left for the whole device. It reached 123.2, 122.3 and 123.6 MHz on seeds 1 to 3 and missed even its
own 150 MHz (runs/receive-word-clock-200.md). It now reaches 182.0, 192.7 and 189.5 MHz. The target is not met on any
seed, and every byte on the link keeps its cycle.

```
SEED=1 BUILD=build/tx-s1 tb/link_tx/synth.sh
```

## Cause and fix

The first cause is the replay buffer's read. Without its output register a DP16KD shows its data 4.26 ns after the
clock (the speed 8 timing of the Trellis database, against 0.70 ns with the register), so no logic fits behind it at
200 MHz. A single block RAM feeding a bare register placed and routed alone reached 195.3 MHz. The buffer is now
instantiated with the output register, because yosys does not infer it, and a read shows two cycles after its
address. To keep the bytes where they were, the buffer reads the first half of `again_number` as it will stand in the
next cycle (`again_following`) in every cycle except byte 8 of a record, which reads the second half for byte 10. A new
result is sent the first time with its first half from `fresh_first`, a register that follows the record queue's head
until the result is taken. The first half is written from that register one cycle after the queue pops the result,
so no write enable waits on the pick.

The second cause is the comparators in front of the pick and the replay verdict. The pick read `fresh_number !=
next_number`, `again_number != again_end` and the 16-bit replay distance with its compare, and the verdict subtracted
and compared two 16-bit numbers before the enables of about 70 registers. These are now flags kept beside the
numbers: `fresh_waiting`, `replaying`, the low 9 bits of the replay distance and, at a record's last byte, whether the
replay steps and ends. The replay end is kept as `again_last`, one below it. A request is compared as it arrives
against the oldest held number and the next number around the 16-bit circle, once as they stand and once as a result
numbered in the same cycle moves them, and the verdict cycle picks one of the two. The same holds for the compares that
end a replay. The byte compares of a record (`byte_one`, `read_second`, `byte_ten`, `check_bytes`, `record_end`) are
registers formed a cycle ahead.

The third cause is the mapping. With the comparators gone, ABC still mapped the pick together with the state decode
into six or seven LUT levels. The pick is now a keep_hierarchy module (`link_tx_pick`), the state is one flag per state
so that a start reaches the state in one LUT, the record's kind is taken in every IDLE cycle (it is read only during a
record), the type byte is formed at byte 1 from the kind, and byte 0 (0xA5) is set at the output in the record's first
cycle, so `link_byte` is a register with one LUT after it.

Each flag equals its live value wherever it is read, and a simulation check compares them in every cycle. Another
check compares each half that a record loads with the buffer's contents at its number. Each check was seen to fail on
a planted fault (see Checks).

## Results

Word clock at 200 MHz, queue write clock at 160 MHz. LUT4 and flip-flops are nextpnr's totals after packing, on
seed 1.

| Run | LUT4 | Flip-flops | Block RAMs | Word clock (MHz), seeds 1 to 3 | Queue write clock (MHz), seeds 1 to 3 |
|---|---|---|---|---|---|
| before, a120a65 | 1,104 | 702 | 2 | 123.2, 122.3, 123.6 | 236.2, 218.1, 229.3 |
| after | 1,519 | 893 | 2 | 182.0, 192.7, 189.5 | 237.3, 226.2, 252.9 |

```
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 123.24 MHz (FAIL at 200.00 MHz)    before, seed 1
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 182.02 MHz (FAIL at 200.00 MHz)    after, seed 1
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 192.72 MHz (FAIL at 200.00 MHz)    after, seed 2
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 189.54 MHz (FAIL at 200.00 MHz)    after, seed 3
```

Before, 225 to 249 register and block RAM inputs on the word clock arrived later than 5 ns. After, 8 to 12 arrive later
than 4.9 ns, and the latest at 5.49 ns. The 415 extra LUT4 are mostly the circle compares of the verdict and the
multiplexers of `fresh_first`, and the 191 extra flip-flops mostly `fresh_first` (72) and the kept numbers.

Seven intermediate trees were run on the same three seeds without saving them as commits:

| Tree | Word clock (MHz), seeds 1 to 3 | Worst paths |
|---|---|---|
| output register, flags, `fresh_first` | 142.4, 156.5, 143.6 | queue type through the pick into the write enable, type byte, kind |
| type byte from the kind, first-half write after the pop, verdict from the arrival | 183.0, 166.0, 180.0 | the verdict's subtraction and compare, payload load, CRC |
| circle compares, byte flags | 194.6, 198.7, 190.7 | the kind, the verdict's circle compare |
| the circle's wrap kept as flags, kind in every IDLE cycle | 148.3, 141.4, 140.4 | the wrap flag of two incremented numbers (7.1 ns), so the flags were taken out again |
| pick as its own module, replay end flag | 181.5, 192.1, 187.3 | record start into the state, byte 0 |
| flag per state | 176.7, 190.8, 188.8 | byte 0, status payload load |
| byte 0 at the output | 192.7, 209.1, 188.8 | oldest number's increment, the kind, `recording` |

The committed tree also takes the kind and `recording` inside the pick's module and keeps `held >= 255` as a flag. The
figures move by up to 20 MHz between trees whose worst paths did not change, so the differences between the last four
trees are mostly placement.

### Worst paths on the word clock

| Seed | Before | After |
|---|---|---|
| 1 | `again_number`, replay distance and compare, `start_again`, read address (8.11 ns) | `sending`, status payload multiplexer into `payload_shift` at byte 1, five LUTs (5.49 ns) |
| 2 | `start_queued` into the write enable (8.17 ns) | `write_second`, the increment and decrement of the replay distance into `again_distance` (5.19 ns) |
| 3 | the same (8.09 ns) | the same (5.28 ns) |

```
clk-to-q  0.40  0.40 Source transmitter.write_second_TRELLIS_FF_Q.Q
routing   1.03  1.43 Net transmitter.again_current_LUT4_B_Z_CCU2C_S1_CIN_CCU2C_COUT_S0_LUT4_D_Z_PFUMX_Z_C0[1]
logic     0.18  1.61 Source transmitter.buffer.write_enable_LUT4_Z.F
routing   0.85  2.46 Net transmitter.write_enable
...
setup     0.00  5.28 Source transmitter.again_distance_TRELLIS_FF_Q_7.M                          after, seed 3
```

The distance is counted up and down through two carry chains and a multiplexer behind the write enable's LUT. A single
chain with the step as its carry input, and the status payload held in a register while the record is picked, are the
next changes to try.

## Checks

| Check | Result |
|---|---|
| `tools/lint.sh` | passed |
| `tb/board/run.sh` | 241 and 24 checks passed, the counts of a120a65, no simulation check firing |
| `make top-test` at 10 bits (`PARALLEL=2 BUILD_JOBS=2`) | 34 of 36 passed. `window_edges` and `window_edges_224` returned all 128 results and failed only the 500 µs limit, with longest waits of 633.0 and 736.6 µs as in runs/receive-word-clock-200.md |
| `tb/top/run.sh SCENARIO SEED`, seeds 1 and 2 of `result_replay`, `replay_late`, `replay_draining`, `reset_transmit`, `reset_transmit_end`, `reset_transmit_burst` and `lost_status` | 13 of 14 passed. `reset_transmit_end` failed at seed 1, and an export of a120a65 fails it the same way (below) |
| The same 14 runs on an export of a120a65 | every line of the bench's log, times and counts included, is the same as after the change |
| `tb/icarus/run.sh` | PASS, 47,250 samples, no unknown control output |

`reset_transmit_end` at seed 1 stops on the bench's own aim, on a120a65 as well as after the change:

```
[tb] 287.3 us: calibrating reset cut the record after 21 bytes, starting 0 ps after a record starts
[tb] ERROR: result link not trained within 100 us of a transmit reset
[tb] ERROR: no result record to aim transmit reset 2 at
[tb] ERROR: aimed transmit reset 1: no pause of the transmit clock
```

The calibrating reset cut its record three bytes before the end, so the first aimed reset is placed 0 ps after the
next record starts, and the board shows no transmit reset for it. The cause was not looked into. At seed 2 the
scenario passed with 11 aimed resets, 8 within two word clocks of a record's end, and in the regression at seed 30.

Each new simulation check was seen to fail once, in the board bench, on a copy of the RTL with one fault planted:

| Planted fault | Message |
|---|---|
| `fresh_waiting` not set by the second write | `link_tx: number flags out of date` |
| `byte_ten` from byte 8 | `link_tx: early byte flags out of date` |
| a new result named as a replayed one | `link_tx: record name differs from the pick` |
| the replay end flag inverted outside a verdict | `link_tx: replay step flags out of date` |
| the verdict for a request as it stands inverted | `link_tx: early replay verdict differs from the live one` |
| first half written at the next number | `link_tx: record half differs from the buffer` |

## Not run or not checked

The transmitter was timed alone with its ports unconstrained, so the paths from the status and replay crossings and
into the output gearing are not timed, and the word clock comes from a pin. `link_byte` now has one LUT between its
register and the ODDRX2F inputs. The whole design was not synthesized, placed or routed, so the 415 extra LUT4 are not
in the whole-design totals. The long rate streams were not rerun, because they run on the core bench, which contains no
transmit RTL. `make model` was not run, because the link model has no timing and the protocol, the numbers and the
buffer's contents where they are read are unchanged. The top-level regression ran at 10 bits only.

A request that names the oldest held result in the two cycles in which a new result takes that result's slot is
accepted, before and after this change, although the slot is being overwritten. Before, the replayed record then
carried the new result whole. Now the first half is written a cycle later, so a replay that starts within that cycle
sends the old result's first half with the new result's second half. This is the only case in which the buffer's
contents differ from before where they are read, and no bench reaches it. Refusing such a request would need the
pick's take in the verdict.
