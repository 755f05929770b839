# SPI transfers not taken whole

## Cause

The SPI slave samples `spi_sclk`, `spi_cs_n` and `spi_mosi` with the 50 MHz control clock. An SCLK phase shorter than
the 40 ns of the SPI register bus budget (Timing budgets and sign-off, SPI register bus) can fall between two samples,
so the slave sees one rising edge fewer. A write then ends with 55 bits and is ignored, as the interface states for a
write cut short. Nothing on the board showed that it happened, so the board controller could not tell a lost write
from one that was taken. The same held for a transfer cut short by `spi_cs_n`, one with extra clocks and one with an
unknown command.

## Change

The slave judges each transfer in the first control cycle after `spi_cs_n` rises. It flags one that ends after 1 to 55
SCLK rises, after more than 56, or with a command other than 0x02 and 0x03. A select without a clock edge is not
flagged. The register file counts the flags in the new read-only counter `SPI_ERRORS` at 0x064, in the control
domain, cleared only by the board reset (3e200e5). The fallback image counts its own transfers in the same register.
Every other register, reset value and bus cycle is unchanged. The slave's shift path, the read fetch and the write
take the same SCLK rises as before, and the new flags (`command_known`, `overrun`, `transfer_error`) feed nothing but the
counter. No clock crossing was added.

The interface gives the register, a row in the counters table and two rows in Where requests meet (0840caa). The
README's known issue 9 now says that such a write is still dropped but counted.

## Test

The board bench (`tb/board/board_tb.sv`) has a new scenario, `SPI transfers not taken whole`. Its master now checks
its own SCLK phases against 40 ns, as the top-level bench already did, and fails on a shorter one unless the transfer
means to lose an edge. The scenario checks that good reads and writes add nothing, and that each of the following
adds one: a read cut to 30 bits, a write whose high phase at data bit 10 lasts 10 ns between two control clock edges
(the write is also checked to be ignored), a read of 60 bits and a transfer with command 0x05. A select with no clock
and a write to the counter leave it unchanged. The earlier 55-bit write of the access scenario is counted too. The
fallback image counts a 12-bit read, and at the end of the run the production image's count must equal the bench's own
tally of bad transfers.

On the RTL of 76cefde with the new bench:

```
FAIL: SPI_ERRORS counts the write of 55 bits (0)
FAIL: SPI_ERRORS after a read of 30 bits at 0x064 reads 0x00000000, expected 0x00000001
FAIL: SPI_ERRORS after a missed edge at 0x064 reads 0x00000000, expected 0x00000002
FAIL: SPI_ERRORS after a read of 60 bits at 0x064 reads 0x00000000, expected 0x00000003
FAIL: SPI_ERRORS after command 0x05 at 0x064 reads 0x00000000, expected 0x00000004
FAIL: fallback SPI_ERRORS after a read of 12 bits at 0x064 reads 0x00000000, expected 0x00000001
FAIL: SPI_ERRORS over the whole run at 0x064 reads 0x00000000, expected 0x00000005
874 passed, 8 failed
```

Faults planted in copies of 3e200e5 were caught:

| Copy | Caught by |
|---|---|
| Overrun term left out of the flag | `SPI_ERRORS after a read of 60 bits ... reads 0x00000003, expected 0x00000004` (878 passed, 4 failed) |
| Command term left out of the flag | `SPI_ERRORS after command 0x05 ... reads 0x00000004, expected 0x00000005` (879 passed, 3 failed) |
| Bench's short phase not marked as deliberate | `FAIL: SPI clock high for only 10000 ps before the edge at 777514333 ps` (881 passed, 1 failed) |
| Command term inverted, so every good transfer counts | top level, `crossfade_ra` seed 1: `ERROR: SPI_ERRORS reads 28, but the master cut 0 transfers short` |

The top-level bench reads `SPI_ERRORS` at the end of every run and fails unless it equals the transfers that its own
master cut short (ddd5b6a). Only `reset_transmit_end` can cut one, when no result record starts within 100 µs.

The first build of the extended board bench failed in the C++ compiler (`'__Vfork_1__sync' was not declared in this
scope`). Verilator 5.046 split the long main initial block into two functions and left the fork's join state in the
first. The bench's build now passes `--output-split-cfuncs 0`, which keeps each process in one function.

## Results

| Check | 76cefde | This branch |
|---|---|---|
| `tb/board/run.sh`, board bench | 874 passed, 8 failed (new bench) | 882 passed, 0 failed (3e200e5) |
| `tb/board/run.sh`, top-level board bench | 24 passed | 24 passed (3e200e5) |
| `tools/lint.sh` | | passed (3e200e5) |
| `tb/unit/run.sh` | | 68,142 passed, 0 failed (3e200e5) |
| `tb/icarus/run.sh` | | `PASS icarus_reset_x` (3e200e5) |
| `tb/top/run.sh` seed 1: `crossfade_ra`, `reset_core`, `lost_status`, `reset_transmit_end` | | all passed, `SPI_ERRORS 0, transfers cut short by the master 0` (ddd5b6a) |
| `tb/top/run_all.sh 3`, 10-bit | | 35 of 37 passed. `window_edges` and `window_edges_224` failed only the 500 µs limit (known issue 5), with every result returned |
| `tools/mutants.py run --only M3` | | caught (the register file's fill counter) |
| `flow/synth.sh`, 8-bit | 61,424 LUTs, 62,746 FF | 61,585 LUTs, 62,781 FF (3e200e5) |
| `flow/pack.sh` | 63,478 cells (987af70, same RTL) | 63,638 cells, passed (3e200e5) |
| `tools/cdc_check.py` on the flattened netlist | | passed, every crossing synchronized or listed (3e200e5) |

The counter costs 161 LUTs and 35 flip-flops. 16 CCU2C are the counter's carry chain, and most of the rest is the
read multiplexer tree, whose leaf at word 0x19 was a constant zero before.

The regression ran on 0840caa with the top-level check of ddd5b6a, which adds only the progress line that prints the
count. The LUT figure in the README's known issue 1 names 987af70 and was left as it is.

## Weaknesses and what was not run

The counter finds a lost edge only through the length of the transfer. A MOSI bit sampled wrongly in a transfer of
the right length is not seen, so a corrupted address can write another register unnoticed, and the bus has no check
word to catch it. A write of more than 56 bits takes effect and is counted all the same, so a rise of the count does
not always mean a lost write. A read that loses an edge returns shifted data, and the controller learns of it only
from a later read of the counter, which can itself be hit. A transfer that loses one edge and has one extra clock is
seen as 56 bits and not counted. A `spi_cs_n` high phase shorter than 40 ns can join two transfers into one, which is
counted once. Unaligned addresses are not counted, because the interface defines their outcome.

The board bench places its short phase against the control clock, so it shows a certain miss. Phases between 20 and
40 ns, which the slave may or may not see, were not swept. The top-level branch that counts a transfer cut by
`reset_transmit_end` was not reached at seed 1, so that count was only seen at zero.

Not run: the 8-bit top-level regression, the netlist benches, place and route, `make model` (no protocol changed) and
the other rows of `tools/mutants.py`. Synthesis ran at 8 bits and 208 window rows only.
