# Transmitter word clock at 200 MHz, third round

The transmitter's word clock part, timed alone at 200 MHz (150 MHz with a third left for the whole device), reached
215.1, 207.3, 213.7, 197.0, 221.5 and 212.0 MHz on seeds 1 to 6 of 37d3bb8, so seed 4 missed. On 6e3e9a5 it reaches
234.3, 225.4, 211.3, 213.0, 218.9 and 211.8 MHz, and every seed meets 200 MHz. Seeds 7 to 12 of the same netlist
give 217.1 to 239.8 MHz. The record queue's write clock keeps meeting its 160 MHz. Every byte on the link keeps its
cycle, which the comparison bench now checks with the record queue included.

```
SEED=n BUILD=build/tx-sN tb/link_tx/synth.sh
tb/link_tx/compare.sh 37d3bb8 SEED 5000000
```

## Cause

On 37d3bb8 the worst path of seeds 1 to 5 ran from the replay request (`replay_first`, a harness register here) or
from `oldest_after` and `next_after` through a 16-bit compare chain, one LUT for the range and a LUT with a PFUMX for
the mux by `write_second` into `accept_moved` or `accept_still` (4.51 to 5.07 ns). The mux was needed because the
verdict registered at the request's arrival had to know whether a result was numbered in that cycle. On seed 6 the
worst path was the record queue's fetch: the Gray compare of the read and write pointers, two LUTs, and the fetch LUT
that drives 146 enables, with 1.24 ns of routing on that one net.

The arrival at every register and block RAM input was estimated from nextpnr's SDF after routing, by a short script
that is not kept in the tree. It gave nextpnr's worst path of every seed to within 0.01 ns. Taking one LUT out of
the verdict made the next tier critical, in this order: the queue's fetch (5.83 ns on seed 1 once ABC had mapped the
compare three LUTs deep), the replay distance's enables (up to 5.35 ns, four LUTs behind the verdict and the replay
step), the pick into `write_second`, `recording` and `kind` (up to 5.27 ns, four or five LUTs behind the queue head's
type), the buffer's read address (5.20 ns, three LUTs and a long route into the block RAM) and the payload register
behind the buffer's output (up to 5.03 ns, four LUTs). Each of these is a cone that ABC maps deeper than it needs to
be. ABC maps a flattened module for its slowest path, which here includes the 16-bit carry chains, and then recovers
area on the shallower cones up to that delay, which is the likely reason. A change anywhere in the module then moves
the depth of unrelated cones. One tree below maps the same logic as the one before it under other instance names and
loses 7 MHz on the mean and 24 MHz on one seed. Cones in a module of their own keep their depth.

## Fix

| Change | Removes |
|---|---|
| The verdict is three registers, one per range (`accept_now`, `accept_written`, `accept_writing`), each cleared through its flip-flop's reset in the cycles that cannot use it, and `replay_accept` picks by `write_second` in the verdict cycle | the mux by `write_second` after the range LUT |
| The record queue (`GROUP_BITS` 35) forms its fetch in modules of its own (`async_fifo_fetch`), once for the pointers and once for each 35 output bits. Other queues keep the single fetch | the third LUT of the Gray compare, and the 146-load fetch net (now at most 35 loads) |
| The payload register takes the buffer's output through one LUT, with every other source gathered ahead (`payload_other`, `buffer_take`) | three LUTs between the block RAM and `payload_shift` |
| The replay distance (`link_tx_distance`) and the buffer's read address (`link_tx_address`) are modules of their own, each forming the verdict from its three registers | two LUTs in front of the distance's enables, one in front of the read address |
| The credit pop and the replay step read flags registered a cycle ahead (`credit_end`, `again_end`) | the decode of the kind behind `record_ready` and the replay step |
| `status_kind` and `result_kind` are registered with the kind, from the pick | an OR of kind flags in front of the payload's gates |
| The repeat timer restarts at one in the first cycle of a status or repeat record, from registers | the pick in front of the timer's reset |
| The record queue carries a result flag that the core side forms from the type (`record_result`), and the pick reads it | the 8-bit type compare in front of the pick |

Three changes need an argument. The verdict registers rest on results never being numbered in two consecutive
cycles, which the existing check states: when a result is numbered in the verdict cycle, none was numbered as the
request arrived, so `accept_writing` needs no second form. The repeat timer gives the same counts as before because
the pick reads `repeat_due` only in IDLE, and in the first cycle of the record that started it the framer is in
RECORD. The result flag is formed where the core writes the queue, in the core clock domain, so the record queue is
137 bits wide and uses one more LUT RAM (35). A new check ties the flag to the type at the queue head.

The fetch copies are limited to the record queue because they need an enable per group on the output register, and
a block RAM takes the output register only under a single enable. Applied to every queue (cfc3b72 to a85dbb0), they
turned the receive queue's three block RAMs into LUT RAM: the whole design's 8-bit synthesis in `make test` on 2dc70fc
took 65,630 LUTs and 192 block RAMs against 61,010 and 195. With `GROUP_BITS` it takes 61,110 LUTs, 63,926 flip-flops and 195 block RAMs,
and packs to 63,164 logic cells (75.5%).

## Results

Transmitter alone, word clock at 200 MHz, record queue write clock at 160 MHz, seeds 1 to 6 side by side. The before
figures were made again from 37d3bb8 and match the second round's record. LUT4 and flip-flops are nextpnr's totals
after packing.

| Run | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 6 | Queue write clock (MHz), seeds 1 to 6 |
|---|---|---|---|---|
| before, 37d3bb8 | 1,514 | 934 | 215.1, 207.3, 213.7, 197.0, 221.5, 212.0 | 237.3, 221.8, 239.6, 235.5, 211.6, 205.4 |
| after, 6e3e9a5 | 1,586 | 939 | 234.3, 225.4, 211.3, 213.0, 218.9, 211.8 | 232.6, 214.3, 218.3, 206.5, 238.8, 242.4 |

```
ERROR: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 197.04 MHz (FAIL at 200.00 MHz)    before, seed 4
Info: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 212.99 MHz (PASS at 200.00 MHz)     after, seed 4
Info: Max frequency for clock '$glbnet$tx_word_clk$TRELLIS_IO_IN': 211.28 MHz (PASS at 200.00 MHz)     after, seed 3
Info: Max frequency for clock    '$glbnet$core_clk$TRELLIS_IO_IN': 206.48 MHz (PASS at 160.00 MHz)     after, seed 4
```

Because single seeds move by up to 20 MHz, each tree was also placed and routed on seeds 7 to 12 of the same
netlist. Over seeds 1 to 12 the mean rose from 208.8 to 223.5 MHz and the lowest seed from 197.0 to 211.3 MHz. The
inputs estimated later than 4.5 ns fell from 1 to 10 per seed to 0 to 2 on seeds 1 to 6. Synthesis maps 1,118 LUT4
against 1,052. The five fetch modules take 70, the distance module 76, the address module 25 and the pick 4 more, and
the rest of the framer and the queue 109 fewer. The 5 extra flip-flops are the third verdict register, `credit_end`,
the two kind summaries and the queue's result bit.

| Netlist | Word clock (MHz), seeds 7 to 12 | Mean and lowest, seeds 1 to 12 (MHz) |
|---|---|---|
| 37d3bb8 | 206.1, 204.3, 210.8, 204.9, 203.1, 209.9 | 208.8, 197.0 |
| 6e3e9a5 | 228.2, 217.1, 231.9, 228.1, 239.8, 222.8 | 223.5, 211.3 |

### Worst paths on the word clock

| Seed | Before (37d3bb8) | After (6e3e9a5) |
|---|---|---|
| 1 | `oldest_after`, range compare chain, one LUT and a PFUMX into `accept_moved` (4.65 ns) | the queue's read pointer through a data fetch copy into the queue's enables (4.27 ns) |
| 2 | `oldest_after`, the `wrap_written` chain, the same into `accept_moved` (4.82 ns) | `payload_shift` through the CRC step, four LUTs, into `crc` (4.44 ns) |
| 3 | `replay_first`, range compare into `accept_moved` (4.68 ns) | the same as seed 2 (4.73 ns) |
| 4 | the same as seed 3 (5.07 ns) | the board reset through `record_valid` and the pick into `recording`, three LUTs with PFUMX and L6MUX21 (4.70 ns) |
| 5 | `next_after`, range compare into `accept_still` (4.51 ns) | the same as seed 2 (4.57 ns) |
| 6 | the queue's read pointer through its fetch into the queue's enables (4.72 ns) | the queue's `read_full` through `record_valid` and the pick into `recording` (4.72 ns) |

The worst path before (seed 4) and after (seed 3), as the timing lines of nextpnr's log, without the carry steps of
0.06 ns or less:

```
clk-to-q  0.40  0.40 Source settings_TRELLIS_FF_Q_47.Q
routing  1.11  1.50 Net settings[1] (3,63) -> (6,64)
logic  0.35  1.86 Source transmitter.below_oldest_after_LUT4_Z_D_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB1.FCO
logic  0.33  2.58 Source $nextpnr_CCU2C_13$CCU2_COMB0.F
routing  0.67  3.25 Net transmitter.below_oldest_after_LUT4_Z_D (8,64) -> (8,64)
logic  0.18  3.43 Source transmitter.wrap_written_LUT4_Z_D_LUT4_D.F
routing  0.98  4.41 Net transmitter.wrap_written_LUT4_Z_D_LUT4_D_Z[4] (8,64) -> (13,63)
logic  0.19  4.61 Source transmitter.accept_moved_TRELLIS_FF_Q_DI_PFUMX_Z_BLUT_LUT4_Z.OFX
routing  0.47  5.07 Net transmitter.accept_moved_TRELLIS_FF_Q_DI (13,63) -> (15,63)
1.84 ns logic, 3.23 ns routing

clk-to-q  0.40  0.40 Source transmitter.payload_shift_TRELLIS_FF_Q_5.Q
routing  1.12  1.51 Net transmitter.payload_shift[5] (50,11) -> (49,6)
logic  0.18  1.69 Source transmitter.crc_step.crc_next_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
routing  0.32  2.01 Net transmitter.crc_step.crc_next_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_C[0] (49,6) -> (49,6)
logic  0.18  2.19 Source transmitter.crc_step.crc_next_LUT4_Z_4_D_LUT4_Z_D_LUT4_Z_C_LUT4_C.F
routing  0.50  2.69 Net transmitter.crc_step.crc_next_LUT4_Z_16_D_LUT4_Z_1_C[3] (49,6) -> (49,6)
logic  0.18  2.87 Source transmitter.crc_step.crc_next_PFUMX_Z_4_C0_LUT4_Z.F
routing  0.98  3.85 Net transmitter.crc_step.crc_next_PFUMX_Z_4_C0[4] (49,6) -> (46,3)
logic  0.19  4.05 Source transmitter.crc_step.crc_next_PFUMX_Z_4_BLUT_LUT4_Z.OFX
routing  0.69  4.73 Net transmitter.crc_next[25] (46,3) -> (45,5)
1.13 ns logic, 3.61 ns routing
```

No path class now recurs on every seed. The remaining ones have three or four LUTs and are mostly routing. The CRC
step and the pick were already modules of their own in the second round and were not changed.

### Trees on the way

Each tree was placed and routed on seeds 1 to 12 (the first on seeds 1 to 6) from one synthesis.

| Tree | Word clock (MHz), seeds 1 to 6 | Mean and lowest, seeds 1 to 12 | Worst paths |
|---|---|---|---|
| three verdict registers | 171.6, 209.7, 207.1, 210.6, 209.0, 218.0 | not run | the fetch, mapped three LUTs deep (5.83 ns) |
| and the fetch copies (cfc3b72) | 218.3, 222.7, 210.4, 210.1, 207.5, 225.5 | 215.8, 204.0 | the distance's enables, the payload register, the fetch |
| and the early credit and step flags | 216.8, 207.1, 193.5, 218.9, 199.6, 221.0 | 211.3, 193.5 | the distance's enables (5.17 ns), the fetch (5.01 ns) |
| and the payload register behind one LUT, kept distance enables | 205.2, 189.8, 210.3, 210.7, 197.7, 231.8 | 210.0, 189.8 | the pick from the queue head (5.27 ns), the distance's enables |
| and the queue's result flag | 223.3, 227.2, 210.6, 207.8, 208.3, 224.9 | 218.1, 204.0 | the CRC (4.90 ns), the fetch (4.81 ns), the pick |
| and the repeat timer from registers | 208.1, 197.9, 212.1, 211.2, 221.7, 204.3 | 208.0, 187.0 | the distance's enables, four LUTs again (5.35 ns) |
| without the queue's flag, with the distance module and kind summaries (2e7a196) | 233.8, 220.0, 225.1, 204.6, 214.6, 232.7 | 220.2, 203.5 | the pick from the queue head |
| all of them (2dc70fc) | 221.6, 224.6, 220.0, 230.3, 225.4, 216.4 | 222.0, 213.4 | the fetch, the pick, the CRC, the read address |
| fetch copies for 35 bits, four data copies instead of five (a85dbb0) | 222.2, 215.9, 212.0, 226.6, 225.2, 226.9 | 222.6, 212.0 | the fetch, the payload register, the judge compares |
| copies only under `GROUP_BITS`, the same logic (513ea9e) | 212.7, 217.7, 204.9, 217.0, 212.8, 210.2 | 215.3, 192.2 | the read address, three LUTs (5.20 ns) |
| and the address module (6e3e9a5) | 234.3, 225.4, 211.3, 213.0, 218.9, 211.8 | 223.5, 211.3 | above |

The sixth tree adds only the repeat timer to the fifth and loses 10 MHz on the mean, because ABC mapped the
distance's enables four LUTs deep again. The distance module fixed that depth for every tree after it, and the
address module did the same for the read address.

## Checks

| Check | Result |
|---|---|
| `tools/lint.sh` | passed |
| `tb/link_tx/compare.sh 37d3bb8 SEED 5000000`, seeds 1 to 8 | 40 M cycles without a differing output or queue output in any cycle. Each seed sent 78,600 to 83,100 results, resent 71,300 to 75,700, refused 1,500 to 3,400 requests, sent 83 to 165 repeated retrain requests and 16,800 to 23,200 credits, ran 49 to 72 transmit resets and 1 to 8 board resets, and judged 119 to 240 requests in a cycle in which a result was numbered, 135 to 254 in the cycle after, and 462 to 811 within four cycles of a replayed record's end |
| `tb/board/run.sh` | 882 and 24 checks passed. Every line of both logs other than paths and wall times is the same as on an export of 37d3bb8 |
| The board bench with `+trace_link` | the 40 traced bytes and their times are the same as on 37d3bb8 |
| `tb/top/run.sh SCENARIO SEED`, seeds 1 and 2 of `result_replay`, `replay_late`, `replay_draining`, `reset_transmit`, `reset_transmit_burst`, `reset_transmit_end`, `lost_status` and `crossfade_ra` | 16 of 16 passed, on 37d3bb8 as well, and every line of each log other than paths, build lines and wall times is the same |
| `tb/icarus/run.sh` | PASS, 47,250 samples, no unknown control output, the same log as on 37d3bb8 |
| `make test` (`make -j6 --output-sync=target test`, as CI runs it) | passed in 379 s: the top-level regression 35 of 37 with the two listed latency misses, the five planted faults caught, the LUT miss listed |
| `python3 tools/signoff_selftest.py`, and a copy of it whose FIFO sets `GROUP_BITS` to 3 | both passed, so the crossing check takes the grouped output register as FIFO memory data |

The comparison bench now runs each copy behind its own record queue, the reference's taken from the named commit as
well, written alike from a core clock near 160 MHz that drifts against the word clock. It compares the queue's
outputs in every cycle as well as the transmitter's, and a run fails unless it also sent a repeated retrain request.

Each check was seen to fail once on a copy of the RTL with one fault planted, through the comparison bench at seed 1
unless named:

| Planted fault | Message |
|---|---|
| the queue loads its head while empty (on 37d3bb8's RTL) | `MISMATCH at cycle 0: ... queue head differs` |
| a run of 20,000 cycles | `FAIL compare: 0 mismatches`, with 0 repeats |
| the data fetch copies ignore `read_full` | `MISMATCH at cycle 32: ... queue head differs` |
| the core side flags credits as results (board bench) | `link_tx: result flag differs from the record type` |
| `credit_end` without the kind | `link_tx: early byte flags out of date`, after `MISMATCH at cycle 2069` |
| the status kind summary misses repeat and refusal records | `link_tx: record kind not one-hot` |
| `accept_written` kept in cycles without a numbered result | `link_tx: early replay verdict differs from the live one` |
| the distance's load misses `accept_written` | `link_tx: number flags out of date` |
| the read address steps the replay without `again_current` | `link_tx: record half differs from the buffer` |
| the repeat timer restarts at zero | `MISMATCH at cycle 564226: byte 00 against a5` |
| the buffer taken at byte 10 of every kind | `MISMATCH at cycle 2160: byte 13 against 03` |

## Not run or not checked

The transmitter was timed alone as before, with its ports unconstrained and the word clock from a pin, and the
harness merges the transmit and board resets into one register. The whole design was not placed or routed, so the
crossing check and the routed crossing report were not run on the 137-bit record queue, and the receiver was not
timed again, because its queues keep the single fetch. The top-level regression at 8-bit samples and `make model`
were not run, because the protocol and the numbers are unchanged. The comparison bench is not part of `make test`,
because it needs the repository's history. It checks equal behaviour under its own random stimulus and is no proof
of equivalence. Its replay requests change in every cycle, more often than the board's crossing allows. With the
noise above, a later change of unrelated logic can still move a seed by about 20 MHz, so the margin of 11 MHz on the
lowest seed is not a guarantee for every netlist.
