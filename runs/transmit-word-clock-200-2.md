# Transmitter word clock at 200 MHz, second round

The transmitter's word clock part, timed alone at 200 MHz (150 MHz with a third left for the whole device), reached
181.9, 182.8 and 188.6 MHz on seeds 1 to 3 of 76cefde and met 200 MHz on no seed. On dc0b95d it reaches 215.1,
207.3 and 213.7 MHz, and five of seeds 1 to 6 meet 200 MHz. Seed 4 misses at 197.0 MHz. Every byte on the link keeps
its cycle, which a new bench checks by running the transmitter against the RTL of 76cefde in the same cycles.

```
SEED=n BUILD=build/tx-sN tb/link_tx/synth.sh
tb/link_tx/compare.sh 76cefde SEED 5000000
```

## Cause

On 76cefde the critical path of seeds 1 to 3 ran from `sending` or `write_second` through the decode of the record kind
and `again_current` into a carry chain and a multiplexer in front of `again_distance` (5.50, 5.47 and 5.30 ns). Yosys
had merged the increment, the decrement and the verdict's load of the distance into one adder whose operand waited
on the verdict. Seeds 4 and 5 failed on the type byte, from `sending` through the type and body multiplexers and the
CRC into `crc` (5.79 ns on seed 4). nextpnr names one path per clock, so the arrival at every flip-flop and block RAM
input was estimated from the routed delays with fixed cell delays, by a short script run after routing that is not
kept in the tree. It gave nextpnr's worst path of seed 1 to the same 5.50 ns and showed 21 to 35 endpoints later than
4.8 ns on each of seeds 1 to 3, in seven groups: the replay distance, the status payload multiplexer into `payload_shift`, the CRC through the
type byte, the compares behind `again_final`, the buffer's read address, the verdict's range compares at the
request's arrival, and the pick into `recording`.

Three things made them deep. The 3-bit `sending` code was decoded again in front of almost every multiplexer and
drove long routes. Several values were formed from a control signal that itself came out of two or three LUTs. And ABC
maps a whole module for its deepest cone and then recovers area on shallower cones up to that depth, which is the
likely reason that the CRC's XOR trees and the range compares came out five or six LUTs deep where three would do.

## Fix

| Change | Removes |
|---|---|
| The record kind is one flag per `send_t` code (`kind`), which the pick names one-hot | the decode of `sending` in front of the payload, type, CRC and replay multiplexers |
| The payload is an OR of sources gated by the kind flags | the status payload multiplexer chain into `payload_shift` |
| The verdict is registered as the request arrives, once for a verdict cycle without a new result (`accept_still`) and once for one with a new result (`accept_moved`), cleared through the flip-flops' reset, and the verdict cycle picks one by `write_second` | two LUTs between the judge registers and every user of `replay_accept` |
| The request's distance is formed at arrival with a numbering in that cycle included, and its increment in the verdict cycle without an adder | the adder on the verdict's load |
| The distance steps up and down in plain logic, in a block of its own with the board reset on the flip-flops' reset | the shared adder behind the write enable |
| The seven range compares are separate `(* keep *)` wires and each range is one LUT of three results | five or six LUTs after the carry chains |
| A credit's CRC over its type byte is registered from the queue head (`credit_crc`), the other kinds have constant ones, and the CRC step is a `keep_hierarchy` module (`link_tx_crc`) with its reset and IDLE load on the flip-flops' reset | the type multiplexer in front of the XOR trees and the trees' stretching |
| The pick takes `training` and the parts of the full-buffer test as inputs | one LUT in front of the pick |
| `again_end` flags the last byte of a replayed record a cycle ahead | the kind decode in the replay step and the read address |
| `again_current` and `again_final` are formed from compares registered a cycle ahead | a 16-bit compare in front of each |

The last change rests on when the two flags are read. They are read only at the end of a replayed record, whose
`sending_number` has stood since the record began. A verdict therefore takes the compares made as its request arrived
(`judge_is_sending`, `judge_follows_sending`), the cycle after a verdict keeps the verdict's value, and any other cycle
takes the compares of the cycle before. Elsewhere the flags may be out of date, which the existing check at each
replayed record's end (`link_tx: replay step flags out of date`) would catch. The verdict's two forms rest on results
never being numbered in two consecutive cycles, which the pick ensures and a new check now states. A credit's CRC rests
on the queue head standing from the IDLE cycle to byte 1, which holds because the queue pops only on a numbered result
or at a credit's last byte.

## Results

Transmitter alone, word clock at 200 MHz, record queue write clock at 160 MHz, seeds 1 to 6 side by side. The before
figures were made again from an export of 76cefde and match the record of the replay overwrite fix. LUT4 and
flip-flops are nextpnr's totals after packing, seed 1.

| Run | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 6 | Queue write clock (MHz), seeds 1 to 6 |
|---|---|---|---|---|
| before, 76cefde | 1,552 | 894 | 181.9, 182.8, 188.6, 172.8, 185.4, 192.2 | 207.3, 225.4, 230.7, 242.0, 237.4, 214.5 |
| after, dc0b95d | 1,514 | 934 | 215.1, 207.3, 213.7, 197.0, 221.5, 212.0 | 237.3, 221.8, 239.6, 235.5, 211.6, 205.4 |

```
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 181.92 MHz (FAIL at 200.00 MHz)    before, seed 1
Info: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 215.10 MHz (PASS at 200.00 MHz)     after, seed 1
Info: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 207.25 MHz (PASS at 200.00 MHz)     after, seed 2
Info: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 213.68 MHz (PASS at 200.00 MHz)     after, seed 3
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 197.04 MHz (FAIL at 200.00 MHz)    after, seed 4
```

The mean over seeds 1 to 6 rose from 183.9 to 211.1 MHz. The 40 extra flip-flops are `credit_crc` (32), the registered
compares and verdicts, and `again_end`. The LUT4 total fell by 38.

### Worst paths on the word clock

| Seed | Before | After |
|---|---|---|
| 1 | `sending`, kind decode, `again_current`, carry chain into `again_distance` (5.50 ns) | `oldest_after`, range compare chain, one LUT and a PFUMX into `accept_moved` (4.65 ns) |
| 2 | `write_second`, write enable, carry chain into `again_distance` (5.47 ns) | the same (4.82 ns) |
| 3 | `sending`, carry chain into `again_distance` (5.30 ns) | `replay_first` (a harness register), the same compare into `accept_moved` (4.68 ns) |
| 4 | `sending`, type and body multiplexers, CRC into `crc` (5.79 ns) | the same as seed 3 (5.07 ns) |
| 5 | `sending`, type byte into `crc` (5.39 ns) | `next_after`, range compare into `accept_still` (4.51 ns) |
| 6 | `write_second` into `again_distance` (5.20 ns) | the record queue's read pointer through its fetch into the queue's enables (4.72 ns) |

```
clk-to-q  0.40  0.40 Source transmitter.settings_TRELLIS_FF_Q_47.Q
logic     0.35  1.86 Source transmitter.below_oldest_after_LUT4_Z_D_CCU2C_...
logic     0.19  4.61 Source transmitter.accept_moved_TRELLIS_FF_Q_DI_PFUMX_Z_BLUT_LUT4_Z.OFX
setup     0.00  5.07 Source transmitter.accept_moved_TRELLIS_FF_Q.M
1.84 ns logic, 3.23 ns routing                                                   after, seed 4
```

The remaining paths have two or three LUTs and are mostly routing. The range compare starts from the request as it
arrives and must be judged in the next cycle, so it cannot be registered in halves without moving the verdict. The
queue's fetch is in the record queue (`async_fifo`), which this round did not change.

### Trees on the way

Each tree was timed on seeds 1 to 6 without being saved as a commit.

| Tree | Word clock (MHz), seeds 1 to 6 | Worst paths |
|---|---|---|
| kind flags, gated payload, verdict at arrival, plain distance steps, credit CRC | 190.5, 189.8, 175.6, 186.9, 190.9, 182.1 | the range compares at arrival, six LUT levels after the chains (5.25 to 5.70 ns) |
| compares kept apart | 206.0, 214.0, 201.1, 190.1, 208.4, 210.3 | the CRC from `payload_shift`, five LUTs (5.26 ns), the read address |
| CRC step as its own module | 203.5, 203.0, 190.3, 190.0, 201.3, 195.2 | the CRC with one more LUT for its reset, the pick into `recording` and `repeat_count` |
| CRC reset on the flip-flops, pick takes the state flags, distance block | 213.5, 195.5, 204.5, 208.8, 200.8, 203.4 | the full-buffer LUT in front of the pick, the compares behind `again_final` |
| full-buffer test in the pick, `again_end`, registered step compares | 210.7, 215.3, 209.3, 214.9, 217.7, 223.0 | the pick from the queue head, the range compares |
| the same logic, with an unused wire removed and one check added | 204.8, 203.1, 195.6, 192.7, 206.1, 207.6 | the queue's fetch (5.11 ns), the range compares (5.26 ns) |
| verdicts cleared through the flip-flops' reset | 200.4, 226.8, 205.1, 200.6, 220.3, 195.6 | the queue's fetch (5.11 ns) |
| dc0b95d, the distance steps written as one function | 215.1, 207.3, 213.7, 197.0, 221.5, 212.0 | above |

The fifth and sixth trees map the same logic and differ by up to 22 MHz on one seed, and the last two by up to 19 MHz,
so differences below about 20 MHz between trees are placement and mapping noise rather than gains.

## Checks

| Check | Result |
|---|---|
| `tools/lint.sh` | passed |
| `tb/board/run.sh`, with the replay overwrite sweep | 849 and 24 checks passed. Every line of both logs other than paths and wall times is the same as on an export of 76cefde |
| `tb/top/run.sh SCENARIO SEED`, seeds 1 and 2 of `result_replay`, `replay_late`, `replay_draining`, `reset_transmit`, `reset_transmit_burst`, `reset_transmit_end`, `lost_status` and `crossfade_ra` | 16 of 16 passed, on 76cefde as well, and every line of each log other than paths, build lines and wall times is the same |
| The board bench with `+trace_link` | the 42 traced bytes and their times are the same as on 76cefde |
| `tb/link_tx/compare.sh 76cefde SEED 5000000`, seeds 1 to 8 | 40 M cycles without a differing output in any cycle. Each seed sent 81,600 to 86,500 results, resent 69,800 to 76,300, refused 2,100 to 3,000 requests, ran 54 to 81 transmit resets and 1 to 7 board resets, and judged 158 to 209 requests in a cycle in which a result was numbered, 146 to 202 in the cycle after, and 580 to 730 within four cycles of a replayed record's end |
| `tb/icarus/run.sh` | PASS, 47,250 samples, no unknown control output |

The comparison bench builds the reference from the named commit with its modules renamed, drives both copies with
the same random records, status records, retrains, resets and replay requests (aimed at the oldest and next numbers,
the 256-result edge and the replay in progress), and compares every output in every cycle. It fails on a differing
output, on any RTL check in either copy, or when a run did not reach a refusal, a resend, a full buffer and both
meetings of a verdict with a numbering.

Each check was seen to fail once on a copy of the RTL with one fault planted, run through the comparison bench at
seed 1:

| Planted fault | Message |
|---|---|
| cause 7 sent in a retrain repeat | `MISMATCH at cycle 166190: byte 07 against 05` |
| pick takes results in consecutive cycles | `link_tx: results numbered in consecutive cycles`, after `MISMATCH at cycle 2192` |
| kind reset to two flags | `link_tx: record kind not one-hot` |
| `credit_crc` held in IDLE | `link_tx: type byte CRC out of date` |
| verdict not cleared without a request | `link_tx: replay accepted outside a verdict` |
| `again_end` without the kind | `link_tx: early byte flags out of date` |
| `again_current` not kept in the cycle after a verdict | `link_tx: replay step flags out of date` |
| distance loaded without the numbering in the verdict cycle | `link_tx: number flags out of date` |

## Not run or not checked

Seed 4 misses 200 MHz, and with the noise above a later change of unrelated logic can move any seed by about 20 MHz.
The transmitter was timed alone as before, with its ports unconstrained and the word clock from a pin. The whole design
was not synthesized, placed or routed. The top-level regression was not run beyond the 16 scenario runs, and `make
model` was not run, because the protocol and the numbers are unchanged. The comparison bench is not part of `make test`,
because it needs the repository's history. It checks equal behaviour under its own random stimulus and is no proof of
equivalence. Its replay requests change in every cycle, more often than the board's crossing allows, and status fields
change only while no status record waits, as the board's status logic does. The record queue's fetch path, now the worst
on seed 6, was not changed.
