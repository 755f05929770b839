# Column group credits of a CTU taken before the epoch's picture start

Core control forgets the picture start at each new credit epoch, and a CTU whose samples arrive before the epoch's
first picture start has its jobs returned `LINK_LOSS` (runs/picture-start-epoch.md). The mend is on prestart:
d36594a adds the core bench runs, ed2f84e and 59006c3 change core_rx.

## Cause

core_rx cleared `picture_known` at the epoch's start but kept `picture_width`, and such a CTU still went through the
window rule: its row end, its `freed_upto` and its early release bound came from the previous picture's width. A
256-column picture resumed after a 128-column one had both its CTUs checked as row ends, so each freed six groups (the
old row) and the totals read 12 and 12 once list 0 of the next picture had sent its group 0, with 11 groups of list 1
sent. After a 640-column picture no CTU of the resumed picture was a row end, so part of its row was never freed, and
the next picture's first row, numbered 0 like it, was freed from the base that the resumed row had left. Six groups of
each list stayed held until the epoch ended.

## Fix

A CTU taken before the epoch's picture start is never searched, and the picture start that must come before the next
searched CTU begins a new row, which the receiver's order check starts at group 0. No later read needs a group
received before that picture start, so these groups are freed by count:

- The CTU's record takes, at its opening, the count of groups received since the previous such CTU, with no early
  release and a row end, and the check leaves these fields alone. When the CTU is freed, the freed total becomes the
  number of groups received in the epoch before its samples packet.
- The count is the smaller of the two lists' totals, because one freed total serves both lists. No total then covers a
  group that was not sent, and a host that sent more groups of one list keeps the surplus held until the epoch ends.
- Groups received after the last such CTU and before the picture start (a window sent ahead of the picture start) are
  latched as a count at the picture start and freed through the same three-cycle free as soon as no such CTU is held,
  ahead of every later CTU. They are not left to the first CTU after the picture start, because with them held the
  host may not have the slots to send that CTU's window.
- The first group of an epoch sets the row's free base only after the picture start, so the next picture's first row
  is freed from group 0.

Their samples are still written with the width that core control holds, and no search reads them. A new simulation
check holds the freed total at or below each list's received total in every cycle, and two more check the registered
count at each opening and a zero free base for the groups left before the picture start. Normal operation never sets
the new state, since no group arrives before a picture start there, so no cycle changes.

The first version (ed2f84e) routed core_rx at 159.6 MHz on seed 2, on the early release bound's quiet count into
`early_pending`, which the change does not touch. 59006c3 keeps five bits of each count, which is enough because no
list runs more than 18 groups ahead of the freed total, and picks the smaller total from a 6-bit difference. It routes
at 163.9 MHz or more on all three seeds.

## Runs

Core bench runs of a stream that resumes without the picture start: picture A (`resume_before_narrow`, 128 columns, or
`resume_before_wide`, 640 columns), a link up, `picture_switch_ld` resumed without its picture start, and
`resume_after` with its picture start. `--window-before-picture 9` sends the first nine groups of a CTU's window ahead
of the epoch's first picture start and the window again behind it. Lines from the 10-bit logs, the first four on
d36594a (the RTL of 9956101), the fifth from the narrow run on 9956101 with only the new check added, and the last two
on 59006c3:

```
FAIL credit record at cycle 45422 frees 1 groups that were never sent, totals 12 12
FAIL group 0 of CTU row 0 of picture 2 freed at cycle 45422 while CTU 3 needs it
FAIL groups still held at the end, 6 of list 0 and 6 of list 1, and 0 CTUs                           wide picture
FAIL groups still held at the end, 9 of list 0 and 9 of list 1, and 0 CTUs                           window ahead
[0] %Error: core_rx.sv:1301: Assertion failed in TOP.bcw_core.receiver.unnamedblk24.unnamedblk25: core_rx: freed total 12 above the 11 groups received in list 1
core_bench: every group and CTU sent in the epoch freed at cycle 85345, totals 22 22 4
core_bench: every group and CTU sent in the epoch freed at cycle 98631, totals 31 31 4                window ahead
```

With a display of every free added for one run and then removed, the narrow run on the working form of ed2f84e
showed the resumed picture's first CTU freeing 9 groups and its second 2, and the next picture start arriving while
the second was still held, with no group left over. In the run with the window ahead and no CTU before it, the nine groups were freed at
once after the picture start, and in the run with both, after the second CTU had been freed.

| Check | 9956101 (d36594a) | 59006c3 |
|---|---|---|
| Narrow picture, resume without the picture start, 10 bits | FAIL: a group of list 1 credited unsent, group 0 of the next picture freed before its CTU, and the host model, which then holds -1 groups of list 1, sends nothing more, so the next picture's 8 jobs get no result | PASS, 20 of 20, totals 22 22 4 |
| Wide picture, resume without the picture start, 10 bits | FAIL, 6 and 6 groups held at the end | PASS, 36 of 36, totals 22 22 4 |
| Narrow picture, window ahead of the picture start, 10 bits | FAIL, 9 and 9 held, 109,858 cycles | PASS, 98,631 cycles, totals 31 31 4 |
| Narrow picture, resume without the picture start and a window ahead of the next one, 10 bits | FAIL, as the first row | PASS, totals 31 31 4 |
| The four runs above at 8 bits | not run | PASS |
| Freed total above a list's received total (new check, added to 9956101 alone) | fires in the narrow run | fires in no run |
| Core bench, the 28 earlier runs, 10 and 8 bits | 28 and 28 pass | 28 and 28 pass, every cycle trace byte-identical to 9956101's |
| Core bench, every run (`tb/core/run.sh`), 10 and 8 bits | 31 of 35 pass at 10 bits, 8 bits not run | 35 and 35 pass |
| Top-level `picture_start_missed`, `picture_start_crc`, `relock_crc_error`, `crc_group`, `clock_stop`, `crossfade_ra`, seed 1, 10 and 8 bits | not run | 12 of 12 pass, `picture_start_missed` with 8 of 8 flagged and `picture_start_crc` with 8 of 8 as the model gives them |
| Synthesis, 8 bits (`flow/synth.sh`, `flow/pack.sh`) | 61,262 LUTs, 63,983 FF, 63,317 logic cells, the figures that CI gave for 5f2d952 (runs/ci-13.md) | 61,214 LUTs, 64,007 FF, 63,270 logic cells (ed2f84e: 61,241, 64,007, 63,297) |
| Crossing check (`make crossings`) | not run | passed, 2,230 crossing inputs in 92 groups |
| core_rx alone at 160 MHz, seeds 1 to 3 (`flow/ooc/unit.sh core_rx SEED`) | 166.2, 164.9, 175.5 MHz, 2,809 cells, 2,080 FF | 165.3, 166.1, 163.9 MHz, 2,866 cells, 2,104 FF |
| core_rx alone, ed2f84e | | 162.4, 159.6 (FAIL), 176.2 MHz, 2,870 cells, 2,104 FF |

The 9956101 figures out of context and of synthesis were measured again on this machine and match
runs/picture-start-epoch.md and runs/ci-13.md to the digit. The worst paths of 59006c3 are CTU record fields into CTU record fields on seeds 1 and 3 (6.05 and 6.10 ns)
and `covered` into `end_gap` on seed 2 (6.02 ns). Each of the two count checks fired once on a planted fault on 59006c3: the opening check when the count was registered only at a group's first word, and the free base check when such a CTU
was opened without a row end.

## Unchecked

No run reached a CTU taken before the picture start that is still held when groups sent after it are left at the
picture start: its flagged results free it within a few hundred cycles, long before a group's 1,041 words arrive,
even with the record queue stalled 99% of the cycles. Lists whose counts differ were not run, since the bench sends
both lists. No top-level scenario drives the two cases of the defect report. The whole top-level regression, the
netlist runs, `make mutants` and `make model` were not run; the protocol models leave out picture starts. core_rx
relies on the receiver's order check for the new row's group 0 after the picture start, and the core bench, which
has no receiver, does not send another group there. A host that abandons a row in mid-epoch, with a picture start
before the row's last CTU or groups that no CTU follows, still leaves groups held until the epoch ends, as before;
the sending order does not allow it.

Reading the RTL for this change, a stream that resumes with group `G` places it in slot `G mod 18` with a ring offset
of 0, which the interface's slot rule states, while the specification (Credits and sending order) and the interface
(Loss and relock) say that the first group of an epoch takes slot 0. A display in the `--link-up 4` core bench run,
added and removed, showed group 2 of row 1 in slot 2. The host counts only, so nothing depends on it, and the text
was left as it is.
