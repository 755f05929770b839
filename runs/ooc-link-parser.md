# Receive parser, out-of-context runs

In the routed whole design the receive word clock reached 140.5 MHz against 150 MHz (runs/pnr-full-3.md). Its worst path, 7.12 ns, ran from the parser's registered word through the CRC and sequence compares and the drop and header error decisions into a cause register. The board-level design met 150 MHz on the same logic, so the routing around the full core costs it the margin.

## Cause and fix

The parser compared the registered word with the running CRC and the expected sequence number in the cycle that acted on the comparison, so the compares, the accept decision and the CRC update followed each other in one cycle. The compares are now made one stage earlier, in the header check stage that already registers the word's zero and header checks. They compare the incoming word with the values that the parser is about to hold. The CRC compare is needed only in CHECK, which follows a payload word or a cycle in CHECK, and the sequence compare only in IDLE, which no accepted header precedes, so each takes only those cases.

To compare with the CRC after the last payload word without computing it in front of the compare, the parser also keeps the CRC advanced by one state step, and the header check stage forms the state part of each word's data part, with masks composed from the CRC's own masks. The sequence number plus one is kept in a register as well. A simulation check compares both early results and both copies with their live values.

## Results

The parser alone was timed with `flow/ooc/unit.sh link_rx_parser SEED` at 160 MHz, and the receiver with `tb/link_rx/synth.sh`, which times the word clock at 200 MHz. The before runs are of commit 4465d8d.

| Run | Logic cells or LUT4 | FFs | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| parser alone, before, seed 1 | 713 | 374 | 171.0 | |
| parser alone, before, seed 2 | 713 | 374 | 148.9 | registered word, sequence and CRC compares, accept decision, CRC register |
| parser alone, after, seed 1 | 901 | 456 | 170.3 | parser state, word valid, queue write kind |
| parser alone, after, seed 2 | 901 | 456 | 174.9 | CRC restart decision into the advanced CRC |
| receiver, before | 1,992 | 2,105 | 167.0 | lane capture into the training timer |
| receiver, after | 2,153 | 2,187 | 174.5 | parser state into the early CRC compare |

```
ERROR: Max frequency for clock '$glbnet$word_clk': 174.49 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock '$glbnet$core_clk$TRELLIS_IO_IN': 167.48 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$control_clk$TRELLIS_IO_IN': 191.83 MHz (PASS at 50.00 MHz)
```

The receiver closes 150 MHz with 16% to spare out of context, and the parser alone closes 160 MHz on both seeds. The advanced CRC costs 188 logic cells in the parser.

The link bench (`tb/link_rx/run.sh`) passed 48, 51 and 12 checks with no failure, and the board bench (`tb/board/run.sh`) 197 and 11.

## Not checked

The receiver was not routed inside the whole design, where the path missed, so the gain at 150 MHz there is not measured. One seed of the receiver run.
