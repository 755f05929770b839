# Picture start per epoch, column group order and the credit epoch step

Three faults of the link's bookkeeping are mended on core-epoch (44a2c56 to 2d2daa5), each against a test that fails
on the RTL of abf5f10 (runs/picture-start-and-link-report-tests.md).

## Cause and fix

Core control kept the last picture start through a loss and a relock, and the resume rule asked the host only for the
window, samples and jobs of the resumed CTU. A picture start lost with the loss therefore left the next picture
searched with the previous one's width and mode, unflagged. Core control now forgets the picture start when a new
credit epoch starts and on a core reset, and a CTU whose samples arrive before the epoch's first picture start is
checked as unusable, so its jobs come back `LINK_LOSS` and it is freed as usual. The resume rule (specification,
Relock and resume, and interface, Loss and relock) now asks for the picture start ahead of the window, and the
top-level host sends it. The reload figure of the relock time gains the packet's 3 words (28,711 words).

The receiver passed every column group to core control, which placed it by its own number. A group numbered out of
order under a good CRC overwrote a ring slot and drew no status record. The parser now keeps each list's CTU row and
next group since training and judges a group at its first payload word. After training a list may start at any group,
because the resumed CTU's window can start in mid-row. Then a group must follow its list's last one in the same row,
and a new row or a picture start begins at group 0. A group out of order writes none of its payload into the receive
queue and ends bad, as a packet that found the queue full does, so it draws a cause-3 record, a count in `CRC_ERRORS`
and dropped packets until training, and core control never places it. The first version updated the order registers
inside the parser's reset and state branches, and the receiver's word clock fell to 200.4 MHz on seed 1 with the
parser's reset decode on the worst path. Updated in a block of their own, they give 207.7, 219.2 and 210.9 MHz on
seeds 1 to 3 against 219.5, 211.6 and 210.9 MHz before the check, with the CRC compare on the worst path again.

core_rx cleared the credit totals at the end of the relock drain and registered `restart`, and `bcw_core` stepped the
epoch on `restart`, a cycle after the clear. A credit record picked in between carried totals of zero with the old
epoch. `restart` is now the drain's end itself, so the epoch and the totals change at the same edge. The core reset
path was read for the same fault: it clears the totals under reset and the record unit holds every credit record
until the epoch steps, so no record can pick the cleared totals there. The link status records' job numbers were
already raised a cycle late to carry the updated numbers.

## Runs

Lines from the seed 1 logs at 10 bits, the first two from `picture_start_missed` on the RTL of abf5f10:

```
[tb] ERROR: job 8: got status 0 index 1 mv (-6,-2) (0,0) cost 559214 set 0, expected status 0 index 3 mv (0,0) (0,0) cost 3632 set 0
[tb] picture_switch_ld: 0 jobs as the model gives them, 0 flagged, 8 searched otherwise      picture_start_missed, abf5f10
[tb] picture_switch_ld: 0 jobs as the model gives them, 8 flagged, 0 searched otherwise      picture_start_missed, 4dcf66a
[tb] cause-3 record 7.34 us after the misnumbered group                                      group_order, 4dcf66a
FAIL credit record at cycle 138571 goes back within epoch 5 from totals 6 6 1 1 to 0 0 0 0   abf5f10
core_bench: aimed link up 5 taken at cycle 138564, record queue released 5 cycles later, epoch 6 from cycle 138571   4dcf66a
```

| Check | abf5f10 | core-epoch |
|---|---|---|
| `picture_start_missed` (host resumes without the picture start), seed 1, 10 and 8 bits | FAIL, 8 jobs searched with the first picture's mode | PASS, 8 of 8 flagged |
| `picture_start_crc` (host resumes with the picture start), seed 1 | PASS at 10 bits with the new host, 8 of 8 exact | PASS at 10 and 8 bits, 8 of 8 exact |
| `group_order`, seed 1, 10 bits | FAIL, no status record, `CRC_ERRORS` 0 | PASS at 10 and 8 bits |
| Core bench `right_edge_next_row --aim-restart-credit`, 10 and 8 bits | FAIL at the release 5 cycles late | PASS, releases 0 to 28 |
| Receiver bench, new group order checks (one and two words per entry) | 7 checks fail in each | 75 and 79 pass, 0 fail |
| Core bench, every run, 10 and 8 bits | 25 pass | 28 pass (3 new); the 25 earlier cycle traces byte-identical |
| Top-level `crc_group`, `lost_status`, `lost_jobs`, `clock_stop`, `clock_stop_jobs`, `credit_violation`, `ctu_overtake`, `replay_draining`, `crossfade_ra`, `mixed_random_ra`, seed 1, 10 bits | | all pass |
| Top-level regression, 10 bits (`tb/top/run_all.sh 2`, 4e47f0a) | | 40 of 44 pass. The latency misses `window_edges` (640.9 µs) and `window_edges_224` (743.8 µs) and the two reporting faults still open on that branch (`status_interrupt`, `credit_violation_held`), mended on another branch, fail |
| Synthesis, 8 bits (`flow/synth.sh`) | 61,110 LUTs, 63,926 FF (be4cf63) | 61,101 LUTs, 63,964 FF (2d2daa5) |
| core_rx alone at 160 MHz, seeds 1 to 3 (`flow/ooc/unit.sh core_rx`) | 169.1, 165.2, 166.4 MHz, 2,789 cells | 166.2, 164.9, 175.5 MHz, 2,809 cells |
| Receiver alone, word clock at 200 MHz, seeds 1 to 3 (`RXQ_WORDS=2 CORE_MHZ=160 tb/link_rx/synth.sh`) | 219.5, 211.6, 210.9 MHz, 2,843 LUT4, 2,790 FF | 207.7, 219.2, 210.9 MHz, 2,897 LUT4, 2,828 FF |

The 38 flip-flops are the parser's order registers. core_rx keeps its count, since the picture flag takes the place
of the `restart` register. Its worst paths on every seed are the ones of abf5f10 (`early_pending`, `event_compared`).

## Unchecked

The 8-bit top-level regression was not run, and the link scenarios ran on one seed each. `make mutants`, `make model`
and the netlist runs were not run; no mutant row lies on a changed line, and the protocol models leave out picture
starts and the group order. A host that resumes without the picture start gets its CTU's jobs flagged, but the CTU's
early release of groups is then worked out with the width that the board still holds, so its credits can differ from
what that host expects until its next picture start. No test covers that host beyond the flagged results.
