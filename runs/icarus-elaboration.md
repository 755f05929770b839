# Four-state run after the full-rate group

After the full-rate refinement group and the core control changes were merged, `tb/icarus/run.sh` stopped at elaboration with 148 errors, so the four-state check of the top level did not run. Icarus Verilog 13 takes a variable index only in the last packed dimension, takes no part select after a variable index, and takes no member select of an unpacked array element on the left. The group's filters, cost sections, target buffer and window store, and the engine's decision used such indices in procedural loops. The board level also used the core counter totals before declaring them, which Icarus and Yosys both refuse.

Each place was rewritten with the same logic in a form that Icarus, Verilator and Yosys accept. Loops that fill packed arrays became generate loops with continuous assignments or one `always_ff` per element, the narrowed samples are taken by constant indices, the engine reads its comparisons as a flat vector and names each group's queue head by a constant, and the group's tags are cleared in a copy and stored whole. Names, widths and register stages are unchanged.

The runs below were made on commit `90f8e0c`, which also holds the target buffer's latency of four cycles.

```
47250 samples, 28350 tx_clk edges, 0 errors
PASS icarus_reset_x
```

| Check | Before | After |
|---|---|---|
| `tb/icarus/run.sh` | 148 elaboration errors, not run | PASS, 0 errors over 30 µs after reset |
| `tools/lint.sh` | passed | passed |
| `tb/unit/run.sh`, cost section and four window store builds | not run | 60,587 checks passed, 0 failed |
| `tb/core/run.sh`, 14 cases and 7 scenarios with the RTL groups | not run | 21 passed, 0 failed |

Synthesis with `SAMPLE_BITS=8` was run on commit `245f199` (the same RTL without these rewrites) and on this tree. Flip-flops, block RAMs and multipliers are identical. The LUT total is two lower, with 22 more logic LUTs and 12 fewer carry cells. The cause of that small shift was not traced.

| Synthesis figure | 245f199 | 90f8e0c |
|---|---|---|
| LUT4 (logic) | 41,614 | 41,636 |
| CCU2C | 14,558 | 14,546 |
| LUTs incl. carry and RAM | 72,644 | 72,642 |
| TRELLIS_FF | 83,301 | 83,301 |
| EBR | 194 | 194 |
| MULT18X18D | 150 | 150 |

Both synthesis runs fail `tools/synth_summary.py`. The LUT total misses the requirements' 50,700, and both logs hold 1,031 lines of the same ABC message ("Transformation has failed"). Neither was caused by these rewrites, and neither was investigated here. A formal equivalence proof of the rewritten modules against their earlier form was not completed, so the evidence for unchanged behaviour is the benches above and the identical register and block counts.

## Integrated tree

The window store of that commit is the version that was later taken out of the design (runs/ooc-window-store.md, section Integration). The store kept in the design got the same constant-index narrowing of its write samples, and on commit 12be9ea the four-state run passed again (`PASS icarus_reset_x`, 47,250 samples, 0 errors) and lint was clean.
