# CRC compare of the receive parser

The parser compares each packet's CRC word as it arrives from the framer and registers the result in `crc_good`,
which `CHECK` reads a cycle later. In `PAYLOAD` the word must be the inverted CRC after the last payload word, and the parser had already folded the
word with the inverted data part of that payload word a cycle early (`crc_check`), so that only `crc_shifted`, the
CRC advanced by one state step, was left to compare. In `CHECK`, after a marker between the last payload word and
the CRC word, the word was compared with the inverted CRC itself. The two 32-bit compares took three LUT levels
each and the choice between them and the zero test of the upper half a fourth. On 21be682 the receiver's word clock
part routed at 199.80 MHz on seed 1 of the out-of-context run, with this path worst:

```
clk-to-q  0.40  0.40 Source receiver.parser.crc_shifted_TRELLIS_FF_Q_19.Q
routing   1.75  2.14 Net receiver.parser.crc_shifted[19] (4,60) -> (7,49)
logic     0.18  2.33 Source receiver.parser.payload_compare.equal_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_1.F
...
logic     0.18  3.93 Source receiver.parser.payload_compare.equal_LUT4_Z.F
routing   0.78  4.71 Net receiver.parser.payload_match (6,49) -> (8,49)
logic     0.18  4.89 Source receiver.parser.check_match_LUT4_C.F
setup     0.00  5.01 Source receiver.parser.crc_good_TRELLIS_FF_Q.DI
```

## Change

The state step of the CRC is an invertible linear map (its 32 by 32 matrix has full rank over GF(2)), and
`crc_shifted` is always the step of the CRC. A word therefore equals the inverted CRC exactly when the step of the
inverted word equals `crc_shifted`. For a parser that enters or stays in `CHECK`, the fold now forms the step of the
inverted next word in place of the word with the inverted data part, so one compare against `crc_shifted` serves
both states. The fold is a keep_hierarchy module (`link_rx_crc_fold`) whose choice is made from the state flags
and a new flag `payload_last`, kept beside `remaining` and set where `remaining` becomes 1. The zero test of the
upper half now resets `crc_good` through the register's own reset input, so the compare (three LUT levels) drives
the register alone.

Nothing changes in any cycle. `crc_good` holds the same value in every cycle of `CHECK`, so the halt, the CRC
error event, the drop of later packets, the end written into the receive queue and the group order's picture flag
see what they saw before. Only `crc_shifted` is compared now, so the CRC itself and the current word's data part
(`crc`, `word_crc`) no longer drive anything in hardware, and synthesis drops their 64 flip-flops. They are now
formed in simulation alone, as the reference of the checks.

A new check compares, in every cycle of `PAYLOAD` and `CHECK`, the compare that feeds `crc_good` with the direct
one (in `PAYLOAD` the word against the inverted sum of `crc_shifted` and the data part, in `CHECK` against the
inverted CRC), and
the existing check of `crc_good` in `CHECK` stays. The early flags check now covers `payload_last`. The link
receive bench had no packet with a marker between its last words, so no run reached the `CHECK` case, and a new
part of the bench places markers before the CRC word and before the last payload word, of a one-word and a
four-word packet, with good and bad CRCs.

## Results

Receiver alone, two words per queue entry, word clock at 200 MHz and core side at 160 MHz
(`RXQ_WORDS=2 CORE_MHZ=160 SEED=n tb/link_rx/synth.sh`), both trees on this machine. LUT4 and flip-flops are
nextpnr's totals after packing.

| Tree | LUT4 | Flip-flops | Word clock (MHz), seeds 1 to 6 | Core side (MHz), seeds 1 to 6 |
|---|---|---|---|---|
| bd0400e | 2,904 | 2,847 | 199.80, 219.73, 212.90, 183.12, 208.94, 189.79 | 191.17, 183.52, 180.64, 175.69, 185.87, 188.82 |
| 4d4db41 | 2,986 | 2,785 | 221.48, 212.40, 228.57, 203.25, 213.08, 211.42 | 191.39, 180.96, 182.75, 177.97, 180.41, 190.88 |

```
ERROR: Max frequency for clock                  '$glbnet$word_clk': 199.80 MHz (FAIL at 200.00 MHz)    bd0400e, seed 1
ERROR: Max frequency for clock                  '$glbnet$word_clk': 183.12 MHz (FAIL at 200.00 MHz)    bd0400e, seed 4
Info: Max frequency for clock                  '$glbnet$word_clk': 203.25 MHz (PASS at 200.00 MHz)     after, seed 4
```

Every seed meets 200 MHz, against three of six on main. The worst word clock paths, their delays summed from
nextpnr's `pnr_report.json`:

| Seed | bd0400e | After |
|---|---|---|
| 1 | CRC compare into `crc_good` (5.00 ns) | framer word into the fold, `crc_check` (4.52 ns) |
| 2 | word reset into the lanes' search reset (4.55 ns) | word reset into `parse_kind` (4.71 ns) |
| 3 | CRC compare into `crc_good` (4.70 ns) | word reset into the `crc_shifted` reset (4.38 ns) |
| 4 | event queue write pointer into its write enable (5.46 ns) | word reset into `parse_kind` (4.92 ns) |
| 5 | word reset into the CRC reset (4.79 ns) | word reset into `parse_kind` (4.69 ns) |
| 6 | word reset into the framer's `link_up` (5.27 ns) | fold into `crc_check` (4.73 ns) |

The CRC compare reaches `crc_good` at 3.73 to 3.98 ns on the six seeds, against 4.54 to 5.06 ns on main, and the
fold reaches `crc_check` at 4.12 to 4.68 ns. Synthesis shares parities between the fold's bits, so some bits take
four LUT levels, as on seed 1's worst path. The worst path is now mostly the harness's word reset, whose synchronizer
synthesis merges with the board reset's (net `word_board_rst`), 28 rows away, through four LUTs into `parse_kind`:

```
clk-to-q  0.40  0.40 Source receiver.clock_lost_sync.destination_rst_TRELLIS_FF_Q.Q
routing   1.68  2.08 Net word_board_rst (12,79) -> (12,51)
logic     0.18  2.26 Source receiver.parser.word_flush_LUT4_D.F
...
logic     0.18  4.21 Source receiver.parser.parse_kind_TRELLIS_FF_Q_1_LSR_LUT4_Z.F
routing   0.43  4.63 Net receiver.parser.parse_kind_TRELLIS_FF_Q_1_LSR (14,51) -> (15,51)
setup     0.29  4.92 Source receiver.parser.parse_kind_TRELLIS_FF_Q_1.LSR                    after, seed 4
```

The receiver grows by 82 LUT4 and loses 62 flip-flops (64 of `crc` and `word_crc` out, `payload_last` and
`word_length_one` in). The tree before a simulation-only edit, whose netlist had one LUT4 fewer, gave 205.42,
215.52, 228.73, 206.53, 220.12 and 204.42 MHz on seeds 1 to 6, so a change that leaves the logic as it is moves a
seed by up to 16 MHz.

Whole design at 8-bit samples (`OUT=build/synth flow/synth.sh`, through `make crossings`), with bd0400e
synthesized on this machine as well:

| Tree | LUT4 | LUTs including carry and RAM | Flip-flops |
|---|---|---|---|
| bd0400e | 32,662 | 61,182 | 64,011 |
| 4d4db41 | 32,822 | 61,342 | 63,949 |

The parser's modules grow by 109 LUT4 (the fold's 228 against one compare of 21 and 98 fewer in the parser). The
other 51 come from modules that this change does not touch (the cost sections and the window stores), which
synthesis mapped differently. The crossing check passes with 2,231 inputs in 93 groups, as on main. The receive word
reset now holds 519 inputs against 582, which fits the 64 flip-flops of `crc` and `word_crc` out and `payload_last`
in, though the difference was not broken down:

```
control.rx_word_reset_sync       rx_word_clk         519    1     122       0  control.sequencer.domain_reset[0], pin rst_n, pll.pll.LOCK
cdc_check: passed, every crossing is synchronized or listed and every reset stays in its domain
```

## Checks

| Check | Result |
|---|---|
| `tb/link_rx/run.sh` on bd0400e with its own bench | 90, 94 and 12 checks passed |
| `tb/link_rx/run.sh` with the new bench part (5b5b142), on bd0400e's RTL and on 4d4db41 | 101, 105 and 12 checks passed on both, with identical logs apart from file paths and run times |
| The nine top-level scenarios `crc_group`, `relock_crc_error`, `picture_start_crc`, `group_order`, `lost_jobs`, `clock_stop_held`, `crossfade_ra`, `mixed_random_ra` and `reset_board_training`, seed 1, at 10 and 8 bits | 18 of 18 passed on both trees, and every `[tb]` line (status records and their times, counters, results, records and link words) is the same on both |
| `make crossings` | passed |
| `make lint` and the four-state run (`tb/icarus/run.sh`) | passed, the latter with 0 errors |

With the fold's `CHECK` branch taking the step of the word instead of the inverted word, the link bench stops at
96,189 ns in the new part:

```
%Error: link_rx_parser.sv:324: Assertion failed in link_rx_tb.dut.parser: link_rx_parser: early CRC compare differs from the direct one where it is read
```

Run on past the check, that copy fails 8 of the bench's checks, among them `markers before the last words: queue
contents (15 left, 0 events left, 2 errors)`. With `payload_last` set at a `remaining` of 3 the bench stops on
`link_rx_parser: early CRC parts or word flags out of date`. Neither copy was committed.

Two earlier trees were timed on seeds 1 to 4 and not committed. Both folded the word into a second copy of the state
step, so that the compare after a stepped CRC became a zero test of registered bits, and compared the other cases
from registers. The first chose between them bit by bit with a flag formed from `in_payload`, `in_check` and
`word_valid`, and gave 196.54, 209.25, 214.87 and 200.40 MHz with that flag's fanout worst (5.09 ns). The second
compared each case apart in groups and chose at the end, and gave 200.96, 187.09, 215.70 and 200.64 MHz. Both added
about 300 LUT4, and the parser's paths around them grew, its reset into the CRC step at 5.34 ns.

## Not run or not checked

The top-level regression, the netlist runs and the coverage run were not made, and the top-level runs are seed 1
only. None of them reaches the new fold's `CHECK` case. A count added to a copy of the parser (not committed) found
69, 63, 81 and 478 CRC words in `crc_group`, `mixed_random_ra`, `relock_crc_error` and `reset_board_training` at 10
bits, every one right after a word that stepped the CRC, so only the link bench's new part has a marker between a
packet's last words. Two invalid words in a row inside a packet, which the fold also covers, cannot occur while the
framer is framed, and no run reaches them. The timing runs, the whole-design synthesis, the crossing check and the
top-level runs were made on a tree that differs from the commit in comments and in the layout of one port list. The receiver synthesized from the
commit has the same cells and routes at the same 221.48 MHz on seed 1. The harness leaves the receiver's ports
unconstrained, as before, and the whole design was not placed. The harness's word reset is now the worst path on four of
six seeds, into `parse_kind` on three of them at 4.69 to 4.92 ns, and was not changed, so seed 4 keeps only
3.25 MHz of margin.
