# Tests of the credits after a resume without the picture start

These tests were written from the interface (Sending order and credits, Loss and relock) and the specification
(Credits and sending order, Relock and resume). Each fails on the RTL of 9956101 and gives the mend its failing case.
The RTL was not changed. The times in the tables are the wall-clock seconds that `tb/top/run.sh` prints.

## Cause

Core control clears `picture_known` when the relock drain ends but keeps `picture_width`. A CTU whose samples arrive
in the new epoch before its first picture start is searched by no job, as the interface says, but its check
(`row_end`, `freed_upto`, the early release limit) and its groups' slots still use the width of the picture before
the loss. A CTU of a 256-column picture sent after a 128-column one is taken as the last of its row and frees the
groups that the next CTU still needs. After a 384 or 640-column picture its row never ends and the last groups of
the row stay held for the rest of the epoch.

## Check

The host now checks the group credits when `HostLink::check_credits` is set, which the new scenarios do and
`PLUSARGS=+check_credits` does for any run. It keeps the picture, row and number of every group sent in the epoch,
in sending order, and the picture of every CTU. For each group that a credit record frees it finds the last CTU of
the group's row that needs it. That CTU must have been sent and ended, and no CTU before it may still be held. If the
CTU itself is still held, no job of it without a result may read the group (no read lies more than 5 columns left of
`x + (vx >> 2)`, held to the picture). A group whose last CTU a credit record has freed must be freed by the next
record at the latest. At the end of the stream the totals must equal the groups and CTUs sent in the epoch. A job
sent in an epoch before any picture start of that epoch must come back `LINK_LOSS`, in every run.

The host also sends later pictures of any size now, and plans each picture's CTUs from its own jobs only, because a
one-CTU picture would otherwise take the next picture's first jobs into its CTU.

## Scenarios

| Scenario | Pictures, in one stream | What the host does |
|---|---|---|
| `resume_without_picture_narrow` | `picture_switch_ra_128` (128 by 128, random access, 4 jobs), `picture_switch_ld` (256 by 128, low delay, 8 jobs), `picture_switch_ra` (256 by 128, random access, 8 jobs) | One bit of the CRC word of the second picture start is flipped. On the cause-3 record the host retrains, waits for the new epoch and resumes with the low-delay picture's first CTU without its picture start (`HostLink::bare_resumes` 1), then its second CTU, then the third picture with its own start |
| `resume_without_picture_wide` | As above, with `picture_switch_ra_384` (384 by 128, 12 jobs) first | As above |
| `resume_without_picture_long` | `picture_switch_ra_640` (640 by 256, 40 jobs), `picture_switch_ld`, then `picture_switch_ra_640` twice | As above. The two 640 by 256 pictures after the resume share its epoch |
| `picture_switch_long` | As `resume_without_picture_long` | No fault, for the stream time |

The three new cases are written by `tools/gen_cases.py` with the builder of `picture_switch_ra`, whose existing case
comes out byte for byte as committed. Alone they pass at 10 and 8 bits on the top-level and core benches.

## Runs on 9956101

Every run of the three scenarios fails, at 10 and 8 bits on seeds 1 and 2, with the low-delay picture's 8 jobs
`LINK_LOSS` and every later picture exact. Lines from the seed 1 logs at 10 bits:

```
[tb] ERROR: credit at 512.5 us frees list 0 group 2 of CTU row 0 of picture 1 (picture_switch_ld) before CTU (1, 0), the last that needs it, was sent in epoch 2
[tb] ERROR: credit totals 12 12 2 against sent 12 11 2 and freed 11 11 1
[tb] ERROR: credit at 563.4 us frees list 0 group 0 of CTU row 0 of picture 2 (picture_switch_ra) before CTU (0, 0), the last that needs it, was sent in epoch 2
[tb] status record: cause 2, last good job 11, host last job 11 at 624.94 us
```

```
[tb] ERROR: credit at 785.8 us frees 7 groups of list 0, but 11 must be free: list 0 group 7 of CTU row 0 of picture 1 (picture_switch_ld) is still held, though CTU (1, 0), the last that needs it, was freed before
[tb] epoch 2 ends with totals 16 16 4, 22 22 4 sent in it
[tb] ERROR: at the end of the stream the totals of epoch 2 read 16 16 4, but 22 22 4 were sent in it
```

```
[tb] ERROR: credit at 1570.3 us frees 7 groups of list 0, but 11 must be free: list 0 group 7 of CTU row 0 of picture 1 (picture_switch_ld) is still held, though CTU (1, 0), the last that needs it, was freed before
[tb] picture 2 (picture_switch_ra_640): picture start sent at 1563.1 us, last result at 3282.4 us, 1719.3 us
[tb] picture 3 (picture_switch_ra_640): picture start sent at 3125.9 us, last result at 5054.2 us, 1928.3 us
[tb] stream time 4929.5 us, from the first picture start to the last result
[tb] ERROR: at the end of the stream the totals of epoch 2 read 113 113 22, but 119 119 22 were sent in it
```

The narrow case follows the report's case 1. Its first low-delay CTU frees 6 groups of each list, the row of the
128-column picture, and the totals then read 12 and 12 with 12 and 11 sent. Because the host follows the totals, it
sends a group of list 0 into a slot that the board still holds, draws a cause-2 record and a third epoch, and resumes
the third picture there with its start, so its totals at the end agree. The wide and long cases follow case 2. The
last 4 groups of the low-delay row stay held after its last CTU, and 6 of each list are still held at the end.

| Scenario | 10 bits, seed 1 | seed 2 | 8 bits, seed 1 | seed 2 | Totals at the end, freed and sent |
|---|---|---|---|---|---|
| `resume_without_picture_narrow` | FAIL, 15 s | FAIL, 12 s | FAIL, 10 s | FAIL, 9 s | 11 11 2 of 11 11 2 in epoch 3 |
| `resume_without_picture_wide` | FAIL, 18 s | FAIL, 14 s | FAIL, 9 s | FAIL, 10 s | 16 16 4 of 22 22 4 |
| `resume_without_picture_long` | FAIL, 48 s | FAIL, 46 s | FAIL, 48 s | FAIL, 44 s | 113 113 22 of 119 119 22 |
| `picture_switch_long` | PASS, 34 s | PASS, 30 s | PASS, 37 s | PASS, 43 s | 173 173 32 of 173 173 32 |

## Stream time

The same four pictures take 3,644.7 µs without the fault and 4,929.5 µs with it (10 bits, seed 1), from the first
picture start to the last result. About 120 µs of the difference is the relock. The rest is the two 640 by 256
pictures, which run with 12 free slots of each list instead of 18.

| Run | 10 bits, seed 1 | seed 2 | 8 bits, seed 1 | seed 2 |
|---|---|---|---|---|
| `picture_switch_long`, stream | 3,644.7 µs | 3,649.8 µs | 3,647.3 µs | 3,653.9 µs |
| `resume_without_picture_long`, stream | 4,929.5 µs | 4,933.4 µs | 4,895.4 µs | 4,901.7 µs |
| `resume_without_picture_long`, stream, mended tree | 3,797.3 µs | 3,787.5 µs | 3,769.5 µs | 3,775.9 µs |
| `picture_switch_long`, two 640 by 256 pictures | 2,344.2 µs | 2,340.4 µs | 2,343.8 µs | 2,344.1 µs |
| `resume_without_picture_long`, two 640 by 256 pictures | 3,491.1 µs | 3,486.2 µs | 3,469.8 µs | 3,469.9 µs |

On the mended tree the stream with the fault takes 122 to 153 µs longer than without it, about the relock. The last two rows run from the third picture's start to the fourth picture's last result. The report's 4.8 ms and
7.9 ms came from another stream and are not reproduced.

## The check on other runs

With `PLUSARGS=+check_credits`, `picture_start_missed`, `picture_start_crc` and `crossfade_ra` pass at 10 and 8 bits
on seeds 1 and 2. At 10 bits on seed 1, `mixed_random_ra`, `mixed_random_ld`, `ctu_overtake`, `crc_group`,
`clock_stop`, `clock_stop_jobs`, `lost_jobs`, `replay_draining`, `relock_crc_error`, `small_nobcw_stream`,
`right_edge_next_row`, `edge_clamp_release`, `page_contention`, `narrow_picture`, `picture_edges_rowchange` and
`flat_zero_motion` pass as well, and `window_edges` fails on its latency miss alone.

To see the check fail on faults other than this one, three changes to `core_rx` were run in copies of the tree, not
committed: the early release bound raised by two groups without its limit, each CTU's `freed_upto` raised by one,
and the early release taken with the other CTU's bound. On `crossfade_ra`, `mixed_random_ra` and
`right_edge_next_row` every run fails. The first change on `crossfade_ra` fails on the group credits alone, with no
other check firing:

```
[tb] ERROR: credit at 274.5 us frees list 0 group 0 of CTU row 0 of picture 0 (crossfade_ra) ahead of CTU (0, 0), while job 0, still owed, reads column 0
```

A fourth copy, with `picture_known` taken out of each CTU's `usable` flag as before the earlier mend, runs
`resume_without_picture_narrow` and fails the rule for jobs sent before the epoch's picture start:

```
[tb] ERROR: job 4, sent in its epoch before any picture start of that epoch, returned with status 0x00, not LINK_LOSS
```

Every rule of the check fired in these runs except the one for a CTU held ahead of the group's last CTU, because the
first wrong group that such a record frees belongs to the oldest CTU and meets the read rule first.

## Regression

`tb/top/run_all.sh 3` passes 54 of 59 runs at 10 bits (336 s of simulation) and at 8 bits (220 s). The failures
are the latency misses of `window_edges` and `window_edges_224` and the three new scenarios, with the lines above.
`tools/known_miss.py latency-500us,picture-start-credits` accepts the 10-bit output, and `tests/known_misses.txt`
lists the new scenarios until the mend. The three new cases pass the core bench at both widths.

## With the mend

The mend of core control frees the groups of a CTU taken before the epoch's picture start by count, as the interface
now states (Loss and relock): when such a CTU is freed, the totals cover every group sent in the epoch before its
CTU samples, and groups sent after the last such CTU are freed once the picture start has been sent and no such CTU
is held. The check above took every group as read by the last CTU of its row that needs it, so on the mended tree
(d36bbe8) all three scenarios still failed at 10 and 8 bits, seeds 1 and 2, at B's first CTU:

```
[tb] ERROR: credit at 512.5 us frees list 0 group 2 of CTU row 0 of picture 1 (picture_switch_ld) before CTU (1, 0), the last that needs it, was sent in epoch 2
```

No search reads B's groups, so the check was brought to the documented rule for groups sent before the epoch's
picture start, and its other rules were kept. With it, the three scenarios still fail on the RTL of 9956101
(seed 1, 10 bits), now on the held groups and the end totals:

```
[tb] ERROR: credit at 518.3 us frees 6 groups of list 0, but 9 must be free: list 0 group 6, sent before the epoch's picture start, is still held after the CTUs that free it
[tb] ERROR: credit at 563.2 us frees list 0 group 9 of CTU row 0 of picture 1 (picture_switch_ld), sent before the epoch's picture start, with 1 CTUs freed where 2 must be
[tb] ERROR: at the end of the stream the totals of epoch 2 read 16 16 4, but 22 22 4 were sent in it
```

The first two lines are from `resume_without_picture_narrow` and the third from `resume_without_picture_wide`.
`resume_without_picture_long` ends at 113 113 22 of 119 119 22 sent. On the mended tree with the brought check
(the commit after d36bbe8) the four scenarios pass at seeds 1 and 2 at 10 bits, and `picture_start_missed`,
`picture_start_crc`, `crossfade_ra`, `relock_crc_error`, `crc_group` and `clock_stop` pass at seed 1 with
`PLUSARGS=+check_credits`.

| Scenario, 10 bits | 9956101 | Mended tree | Time |
|---|---|---|---|
| `resume_without_picture_narrow` | fail | pass, seeds 1 and 2 | 8, 7 s |
| `resume_without_picture_wide` | fail | pass, seeds 1 and 2 | 9, 9 s |
| `resume_without_picture_long` | fail | pass, seeds 1 and 2 | 32, 32 s |
| `picture_switch_long` | pass | pass, seeds 1 and 2 | 31, 31 s |

At 8 bits the four pass at seeds 1 and 2 as well (8 to 32 s).

## Unchecked

The host counts a group as sent when its header goes out, so a total that covers a group still
on the wire passes. The read rule uses the interface's bound of 5 columns, not the board's own, and the freeing of a
group with its CTU is allowed one record late. The check runs only while the host link runs, so the credits of an
old epoch after a loss are not checked, and it is off in the scenarios that this record does not name. A picture start
left out while a CTU is cut in mid-row, and a resume at a later CTU of the row, were not tried. The netlist runs,
`make mutants` and CI were not run.
