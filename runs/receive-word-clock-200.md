# Receiver word clock at 200 MHz

The receive word clock runs at 150 MHz, and the receiver is timed out of context at 200 MHz so that a third is left for
the whole device. With two words per queue entry and the core side at 160 MHz, as the top level builds it, the word
clock reached 160.1 to 172.6 MHz on seeds 1 to 3 (runs/receive-queue-read.md). It now reaches 205.6 to 233.6 MHz, and
the receive path keeps its latency.

```
RXQ_WORDS=2 CORE_MHZ=160 SEED=1 BUILD=build/rx-s1 tb/link_rx/synth.sh
```

## Script

`tb/link_rx/synth.sh` now reads the design with `--best-effort-hierarchy`, as `flow/synth.sh` and `flow/ooc/unit.sh`
do. Without it the reader flattens the design, and the keep_hierarchy modules below would be mapped together with the
rest of the receiver. The script also asks nextpnr for the detailed timing report, which gives the arrival time at
every register input in `pnr_report.json`, so that every failing endpoint can be read after a run and not only the
worst path. The report does not change placement or routing: d805d1a with the flattened read gave the same 172.62 MHz on seed 1
with and without it. The before figures below are of d805d1a under the new script.

## Cause and fix

The worst paths were the lane delay steps, the lane capture at training, the CRC compare and the CRC parts, but the
detailed reports showed 130 to 260 failing register inputs in 16 to 26 groups per seed. They had two causes.

The first is logic that waits for a value the receiver had a cycle earlier. The framer's output register only delays
its word, and so do the lanes' delay lines, so most checks can start from the word before it reaches them. The parser
now forms a third of each CRC data part from each third of the framer's next word, folds the word with the inverted
data part a cycle ahead (`crc_check`), so that in PAYLOAD only `crc_shifted` is left to compare, and takes the zero
tests and the length and reserved checks from the next word. Each lane forms its next nibble and its mark flag a
cycle early, and training and the framer compare neighbouring lanes and match the marker nibble by nibble into
registers, then combine the flags. The delay steps compare the tap with its target a cycle ahead, flag the last cycle
of a phase, decode the lane once when it is taken and copy the moving lane's tap in every cycle of the move. The
framer flags the marker position a cycle ahead, training flags the end of its settling time, and the parser keeps
flags for PAYLOAD and CHECK beside its state. The queue room is compared bit by bit instead of through a second carry
chain behind the level's subtraction.

The second is the mapping. ABC maps the whole receiver to the depth of its deepest path and then saves area below
that depth, so a 16-input parity, an 11-bit Gray conversion or a 32-bit compare came out four to six LUTs deep where
two or three do. The parser, the framer, training, the CRC thirds, the CRC state step, the two CRC compares and the
FIFO's Gray conversion are now keep_hierarchy modules, and each is mapped to its own depth (two LUT levels for the
thirds and the Gray conversion, three for the compares and the state step). Kept nets were tried first in synthesis and did not
help, because ABC formed each kept parity from another one.

Two things change cycles, neither on the receive path. Training registers the AND of the lane locks, because the
lanes sit far apart along the pins, so search ends one word (6.7 ns) later after the last lane locks. The parser's
sequence compare and the lane capture leave the reset out, since a word that follows a reset cycle is never parsed
and the reset overrides the capture wherever it is used.

The lookahead copies equal their live values wherever they are read, and each has a simulation check: the next
nibbles equal the nibbles from a capture until the next search, so the lane compares and the marker match are checked
in VERIFY after settling, in ALIGNED and while framed. Each check was seen to fail on a planted fault (see Checks).

## Results

Two words per entry, word clock at 200 MHz, core clock at 160 MHz. LUT4 and flip-flops are nextpnr's totals after
packing, on seed 1.

| Run | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 3 | Core clock (MHz), seeds 1 to 3 |
|---|---|---|---|---|
| d805d1a, flattened read (runs/receive-queue-read.md) | 2,576 | 2,467 | 172.6, 165.6, 160.1 | 190.5, 184.6, 181.3 |
| d805d1a, hierarchy read | 2,608 | 2,467 | 155.8, 160.4, 171.2 | 184.5, 184.6, 186.3 |
| after | 2,843 | 2,790 | 233.6, 207.8, 205.6 | 190.7, 184.5, 190.6 |

```
ERROR: Max frequency for clock                  '$glbnet$word_clk': 155.81 MHz (FAIL at 200.00 MHz)    before, seed 1
Info: Max frequency for clock                  '$glbnet$word_clk': 233.59 MHz (PASS at 200.00 MHz)     after, seed 1
Info: Max frequency for clock                  '$glbnet$word_clk': 207.77 MHz (PASS at 200.00 MHz)     after, seed 2
Info: Max frequency for clock                  '$glbnet$word_clk': 205.55 MHz (PASS at 200.00 MHz)     after, seed 3
```

The receiver grows by 235 LUT4 and 323 flip-flops. The flip-flops are mostly the CRC thirds (192) and the folded CRC
word (32), and the LUTs mostly the CRC parities, which no longer share terms.

Four intermediate trees were run on the same three seeds, without saving them as commits. The first (delay steps,
lane marks, marker position, lock register, CRC thirds and folded CRC word) gave 173.1, 169.0 and 181.4 MHz, with the
lane compare, training's timer and the CRC compare worst. The second (next nibbles, settling flag, PAYLOAD flag, zero
tests) gave 193.4, 188.0 and 180.9 MHz, with the CRC parts, the CRC compare and the Gray conversion worst, all four to
six LUTs deep. The third added the length checks, the CHECK flag and the keep_hierarchy modules, which the flattened read still
ignored, and gave 195.1, 193.1 and 185.6 MHz. With the hierarchy read, the fourth gave 197.1, 191.4 and 185.2 MHz, and the CRC
compare, mapped as one module with its choice into wide multiplexers, was the worst path on every seed. Splitting it
into two compares and the bit-wise room compare gave the figures above.

### Worst paths on the word clock

| Seed | Before | After |
|---|---|---|
| 1 | delay step tap into the copies' enables (6.42 ns) | queue write pointer, level subtraction, block RAM write address (4.28 ns) |
| 2 | the same (6.23 ns) | CRC register, CHECK compare, `crc_good` (4.81 ns) |
| 3 | the same (5.84 ns) | harness reset (2.06 ns of routing), CHECK restart, CRC reset input (4.86 ns) |

```
clk-to-q  0.40  0.40 Source receiver.delay_steps.current_TRELLIS_FF_Q_1.Q
...
setup     0.00  6.42 Source receiver.delay_steps.tap_TRELLIS_FF_Q_55.CE                         before, seed 1

clk-to-q  0.40  0.40 Source receiver.clock_lost_sync.destination_rst_TRELLIS_FF_Q.Q
routing   2.06  2.45 Net word_board_rst (19,80) -> (11,53)
logic     0.18  2.63 Source receiver.parser.crc_restart_LUT4_Z_D_LUT4_Z.F
routing   0.82  3.46 Net receiver.parser.crc_restart_LUT4_Z_D[2] (11,53) -> (7,50)
logic     0.18  3.64 Source receiver.parser.crc_restart_LUT4_Z.F
routing   0.94  4.58 Net receiver.parser.crc_restart (7,50) -> (10,54)
setup     0.29  4.86 Source receiver.parser.crc_TRELLIS_FF_Q_30.LSR                             after, seed 3
```

After the change no register input on the word clock arrives later than 4.86 ns on any seed, and routing is 2.6 to
3.8 ns of each worst path. In the harness the receive and board resets come from one synchronizer each, which
synthesis merges, so seed 3's worst path starts at a reset flip-flop placed 27 rows away.

## Checks

| Check | Result |
|---|---|
| `tb/link_rx/run.sh` | 66, 70 and 12 checks passed with one and two words per entry and the models, the counts of 350a17d, with no simulation check firing |
| `tb/board/run.sh` | 241 and 24 checks passed |
| `make top-test` at 10 bits (`PARALLEL=2 BUILD_JOBS=2`) | 34 of 36 passed. `window_edges` and `window_edges_224` returned all 128 results matching the model and failed only the 500 µs limit, with longest waits of 633.0 and 736.6 µs, as in runs/receive-queue-read.md |
| `tb/top/run.sh SCENARIO SEED`, seeds 1 to 3 of `clock_stop`, `clock_stop_jobs`, `clock_stop_held`, `lost_jobs`, `crc_group`, `lost_status` and `clock_loss_held` | 21 of 21 passed |
| Core bench, 24 runs per width | 24 passed at 10 and at 8 bits, and every trace is byte-identical to that of 350a17d |
| `tools/lint.sh` | passed |
| `tb/icarus/run.sh` | failed to compile at first: Icarus refused the CRC thirds written as loops over a packed array, so they are now generate loops. PASS after that, no unknown control output |
| `tb/top/run.sh SCENARIO SEED`, seeds 4 to 10 of the same seven scenarios | 49 of 49 passed |

The top-level regression, the link-loss runs and the core bench ran on the tree before the generate loops. After them
the link bench, the Icarus run, `tools/lint.sh` and seed 2 of the receiver (207.77 MHz, 2,843 LUT4, the same as
before) were repeated, and `clock_stop_held` and `crc_group` at seed 1 passed on the final tree.

Each new simulation check was seen to fail once, in the link bench with two words per entry, on a copy of the RTL
with one fault planted:

| Planted fault | Message |
|---|---|
| tap compare inverted | `link_rx_delay: early tap compare or phase flag out of date` |
| lane mark flag from the fourth tap instead of the third | `link_rx_lane: early mark flag out of date` |
| settling flag at a timer above 1 | `link_rx_train: early timer flag out of date` |
| one neighbour compare false at every mark | `link_rx_train: early lane compare differs from the live one where it is read` |
| marker position flag from 11 of the 12 bits | `link_rx_framer: marker position flag out of date` |
| last marker nibble never matched | `link_rx_framer: early marker match differs from the live one where it is read` |
| folded CRC word not inverted | `link_rx_parser: early CRC parts or word flags out of date` |
| CHECK flag not set at the last payload word | the same |
| room compare with one term inverted | `link_rx_parser: queue room compare wrong` |

A fault that leaves the CHECK flag set after a flush did not fire, because no run of the link bench flushes the parser
in CHECK. That case is covered only by the state machine's code, in which the flush clears both flags beside the state.

## Not run or not checked

The receive path keeps its latency and the words held at a clock loss, so the interface and the specification need no
change, and `make model` was not run. The top-level regression ran at 10 bits only, and the link-loss scenarios ran at
seeds 1 to 10. The netlist runs and the coverage run were not made. The harness times the receiver with its ports
unconstrained, so paths into core control and the control domain are not timed, and the placement of the lanes' pins
is the harness's own. The whole design was not synthesized, placed or routed, so the receiver's 235 extra LUT4 are not
yet in the whole-design totals.

## Transmitter

The transmit side had no harness, so `tb/link_tx/synth.sh` now builds one (`tb/link_tx/link_tx_unit.sv`): the
record queue as the board builds it, written at 160 MHz, and `link_tx` with its replay buffer on a word clock timed
at 200 MHz. The word clock comes from a pin here, without the edge clock and the output gearing, and the transmit
counters of board control are left out. Nothing of the transmitter was changed.

```
SEED=1 BUILD=build/tx-s1 tb/link_tx/synth.sh
```

| Run | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 3 | Queue write clock (MHz), seeds 1 to 3 |
|---|---|---|---|---|
| d805d1a's transmitter | 1,104 | 702 | 123.2, 122.3, 123.6 | 236.2, 218.1, 229.3 |

The transmitter misses even its own 150 MHz out of context, with 47 to 51 register and block RAM inputs later than
6.67 ns and 225 to 249 later than 5 ns. Every worst path ends at the replay buffer's address: in IDLE the read
address is chosen by `start_again`, which follows the replay distance subtraction and compare (`buffer_room`), the
queue and status priorities and the fresh number compare, and the write enable follows `start_queued` the same way
(8.09 to 8.18 ns).

```
clk-to-q  0.40  0.40 Source transmitter.again_number_TRELLIS_FF_Q.Q
...
setup     0.17  8.11 Source transmitter.buffer.memory.0.0.ADB8                                   seed 1
```
