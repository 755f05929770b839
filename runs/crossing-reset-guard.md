# Crossing check: captures guarded by a synchronous reset

`tools/cdc_check.py` failed on the 8-bit netlists of 1e64216 and be4cf63, although the README stated that it
passed (on 250ca6a). CI did not run it on the whole design, only on the sign-off self-test's small design, so the
failure went unseen until the check was run by hand on both netlists:

```
control_clk              tx_word_clk                 1  FAIL control.framer.accept_moved
                                                       held by handshake control.replay_crossing: captured without a register of its handshake in the enable
cdc_check: FAILED, 2 crossing inputs without a recognized method, 0 netlist problems                   1e64216

control_clk              tx_word_clk                 1  FAIL control.framer.accept_now
cdc_check: FAILED, 3 crossing inputs without a recognized method, 0 netlist problems                   be4cf63
```

## Cause

The transmitter's second timing round registers the replay verdict as the request arrives, and clears each verdict
register through its flip-flop's synchronous reset in every cycle without the request (`!replay_valid || rst || ...`).
The third round split the verdict into three such registers. Their data come from the replay handshake's held request
(`request_hold`), and the only register of the handshake on their control inputs is `answer`, the handshake's request
in the transmit word clock, which reaches them through LSR. The check looked for a register of the handshake in the
cone of CE or DI only.

The capture is safe. In a cycle without the request the reset forces the register to 0 whatever its data input does,
and in the request's cycle the held data have stood since before the request was synchronized, as with an enable.

## Fix

The check now also accepts a register of the handshake in the cone of LSR, for flip-flops whose reset is synchronous
(`SRMODE` other than `ASYNC`). Like the existing rule for CE and DI, it is structural: it finds the handshake's
register in the cone and does not prove that the reset is asserted in every other cycle.

`make test` now runs the check on the whole design (`make crossings`, `flow/crossings.sh`, which `flow/release.sh`
also calls). It takes 31 s after synthesis, flattening included.

The sign-off self-test has a reset-guarded capture in its good design and two new bad cases:

| Case | Design | Verdict |
|---|---|---|
| good | adds `if (!request_b) cleared <= 0; else cleared <= ^request_data_b;` | passes (failed with the check before the fix: `FAIL cleared`, captured without a register of its handshake in the enable) |
| held_data_unguarded | held data captured in every cycle | fails, `FAIL extra` |
| held_data_other_reset | held data cleared through the reset of a synchronized level that is not the handshake's | fails, `FAIL extra` |

## Results

| Netlist | Before | After |
|---|---|---|
| 1e64216, 8-bit, `build/synth-final` | failed, 2 crossing inputs | passed, every crossing is synchronized or listed |
| be4cf63, 8-bit, CI's netlist from a clean clone | failed, 3 crossing inputs | passed, every crossing is synchronized or listed |

The guard found for the three verdict registers of be4cf63 is `control.replay_crossing.answer`, with a bound of two
periods. The routed crossing bounds (`tools/cdc_report.py`) need a routed design and were not run.
