# Status record interrupt and credit violation count

Two of the interface's reporting rules were broken. `IRQ_STATUS` bit 0 ("link status record sent") was set only by
the records that `link_status` hands to the transmitter, so the records of cause 5 that the framer repeats itself and
its refusals of a replay request (cause 7) set no interrupt. A column group or CTU samples packet sent with no credit
was reported with cause 2 but not counted in `FRAMING_LOSSES` (interface, Refused packets), which reached 1 only when
the host's later training was itself seen as a framing loss.

## Cause and fix

Bit 0 came from `link_status`'s sent pulse, which follows only its own record in flight. The framer makes three
kinds of status record (`SEND_STATUS`, `SEND_REPEAT`, `SEND_REFUSAL`), and the last two never pass through
`link_status`. The framer now pulses `status_sent` at the end of every status record, and a new toggle pulse crossing
(`status_crossing` in `board_control`) takes it into the control domain, held in reset with the transmit domain as
the flagged result pulse is (9cb1e99). `link_status` no longer drives the bit. No register counts status records, so
nothing else followed the old pulse. A record cut by a transmit reset has no last byte and sets nothing, and the one
sent again sets the bit.

`board_control` counted `FRAMING_LOSSES` only from receiver events of cause 2, while the credit violation crossed
from core control to `link_status` alone. The count now adds the violation pulse from its crossing as well, and adds
both when a violation meets a receiver framing loss in the same control cycle (3d3a56d). The count is made when the
violation reaches the control domain, before its status record is queued.

The other refusals and status records were checked for the same fault. CRC errors, framing losses (including an
unknown packet type or length), clock losses, refused picture starts and link up all reach the counters and
`link_status` through the receiver's event queue, and a refused replay request is counted in `REPLAYS_REFUSED` at
its verdict. None other bypasses its count or the interrupt.

The interface gives bit 0 for records of any cause and `FRAMING_LOSSES` for packets sent with no credit, and the
specification's crossing list names the status record and flagged result pulses (2f82f8e).

## Tests

The board bench gained four checks (73535ac): bit 0 after two repeats of cause 5 once cleared, bit 0 after a
refusal of cause 7, `FRAMING_LOSSES` after a credit violation, and a violation raised in the control cycle of a
receiver framing loss, which must add two. Its transmit scenario now reads only bit 1 for the flagged result, because
the retrain requests that repeat until the host first trains set bit 0. On the RTL of abf5f10:

```
FAIL: IRQ_STATUS set by the repeated retrain requests at 0x014 reads 0x00000000, expected 0x00000001
FAIL: IRQ_STATUS set by the refusal record at 0x014 reads 0x00000000, expected 0x00000001
FAIL: FRAMING_LOSSES counts the credit violation at 0x030 reads 0x00000000, expected 0x00000001
FAIL: FRAMING_LOSSES counts a violation and a framing loss in one cycle at 0x030 reads 0x00000001, expected 0x00000002
885 passed, 4 failed
```

Two faults planted in copies of the mended RTL were caught by the board bench:

| Copy | Caught by |
|---|---|
| Violation and framing loss ORed, so one cycle adds one | `FRAMING_LOSSES counts a violation and a framing loss in one cycle ... reads 0x00000002, expected 0x00000003` (888 passed, 1 failed) |
| Refusal left out of `status_sent` | `IRQ_STATUS set by the refusal record ... reads 0x00000000, expected 0x00000001` (888 passed, 1 failed) |

The top-level scenarios `status_interrupt` and `credit_violation_held` come from the test branch merged in acc1bd4
(runs/picture-start-and-link-report-tests.md). After the mend:

```
[tb] 525.4 us: IRQ_STATUS reads 0x00000001 3 us after the cause-7 record
[tb] 544.5 us: IRQ_STATUS reads 0x00000001 3 us after the cause-1 record
[tb] 599.1 us: IRQ_STATUS reads 0x00000001 3 us after a repeated cause-5 record
[tb] 403.2 us: FRAMING_LOSSES reads 1 4 us after the cause-2 record
[tb] counters: jobs 4, results 4, flagged 0, CRC errors 0, framing 2, clock 0, relocks 1, port busy 19304, core cycles 97119
```

| Run | RTL of abf5f10 | After the mend |
|---|---|---|
| Board bench (`make board-test`) | 885 passed, 4 failed | 889 passed, 0 failed, top level with the core stand-in 24 passed |
| `status_interrupt`, seeds 1, 2, 3 | FAIL, FAIL, not run | PASS, PASS, PASS |
| `credit_violation_held`, seeds 1, 2, 3 | FAIL, FAIL, not run | PASS, PASS, PASS |
| `FRAMING_LOSSES` at the end of `credit_violation_held`, seed 1 | 1 | 2 (the violation and the retraining) |
| `replay_late`, `result_replay`, `credit_violation`, `lost_status`, `crc_group` | passed in CI (runs/ci-12.md) | PASS at seeds 1 and 2 |
| Top-level regression, 10-bit, 2f82f8e | 35 of 37 (runs/ci-12.md) | 35 of 37, the two listed latency misses |
| Top-level regression, 10-bit, with the test branch (dbc2605) | | 39 of 43, the two latency misses, `picture_start_crc` and `group_order` (README, known issues 9 and 18) |
| `make unit` | | 68,142 passed, 0 failed |
| `make lint` | | passed |
| Synthesis, 8-bit samples | 61,110 LUTs, 63,926 FF (be4cf63) | 61,113 LUTs, 63,931 FF |
| `make crossings` | 2,232 crossing inputs in 88 groups (730f832) | 2,233 in 89 groups, passed |

The crossing check lists the new crossing as `tx_word_clk` to `control_clk`, one bit,
`control.status_crossing.toggle_sync.stage`. The five flip-flops are the framer's pulse register and the crossing's
toggle, two stages and edge register.

## Not checked

The 8-bit top-level runs, the netlist runs, place and route and the transmitter's timing alone at 200 MHz
(`tb/link_tx/synth.sh`) were not run. `tb/link_tx/compare.sh` compares only the outputs that an earlier commit has,
so it does not see `status_sent`.

A status record whose last byte leaves up to about three control cycles before a transmit reset's hold rises sets no
interrupt, because the crossing's control side is held in reset with the transmit domain. The flagged result pulse
has the same window. A record of `link_status` is sent again after such a reset and then sets the bit, but a repeat
or a refusal is not.

Two replay requests refused before the first refusal record starts give one record, with the later request's
numbers, and two counts in `REPLAYS_REFUSED`.
