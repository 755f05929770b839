# Buffer ownership model with the command path and variable delays

The buffer ownership model of the current core had the whole-buffer
hand-over, but at two pages of one tile per group, one context per job,
fixed latencies of a cycle and without the command queues. It never handed
both buffers over at once, never held a step behind two queued builds, and
did not reach a hand-over behind a fourth pass.

The model now follows the command path of `core_engine` and
`refine_group`. Each group has the engine's command queue, its command
register, one pending register each for steps and builds, and its walks,
and a build in the command register holds the commands behind it while the
build register is full. Step and build results leave a group in one queue
in the order in which they finish. The engine takes one event per cycle
from either result queue, either allocator's grant or the launcher, and any
source with an event waiting may be taken, so every event on the engine's
path has a variable delay, while a group's results keep their order. A
build's first read may wait up to two cycles for its original tile. Pages
and built tiles are owned by context, a job may run two contexts, and the
number of pages, whole-buffer jobs, contexts per job, passes and the host's
pacing are constants.

Two checks are new. No build writes a page that a queued or running step
still reads, with a last read in the same cycle counted as a read. Every
page is released exactly once: a release must free exactly the pages that
its context holds, and a context that ends holds none. Two invariants
check that a context waiting for pages holds none in that group and that
every command in a group belongs to a context with a command of that kind
in flight.

All runs below are on commit d805d1a's tree with this change, on one
thread under `nice -n 10`.

## Shapes and runs

With every part at once (four context entries, two contexts per
whole-buffer job, host pacing and original waits) the model had 13.3 M
states after 883 s and no verdict. The pacing alone took it from 308,944
to about 13.5 M states, and the waits from 2.7 M to the same figure. So
`make model` runs three shapes, each with the liveness proof:

| Shape | Overrides | Pages | Contexts | Host | States | Rules fired | Time |
|---|---|---|---|---|---|---|---|
| Hand-over | none | 2 | 4 entries, whole-buffer jobs 0 and 2 with two each | sends at once | 308,944 | 400,900 | 44 s |
| Pacing | `HOST_PACING=true CONTEXTS=3 WHOLE_CONTEXTS=1 ORIGINAL_WAIT=0` | 2 | 3 entries, one per job | paced | 171,049 | 266,725 | 67 s |
| Queues | `PAGES=3 WHOLE_JOBS=1 PART_CONTEXTS=2 WHOLE_CONTEXTS=1 MAX_PASSES=2` | 3 | 4 entries, jobs 0 and 1 with two each | sends at once | 20,303 | 30,061 | 3 s |

```
THREADS=1 make model
PASS link-check-liveness: 17334866 states, 61116406 rules fired in 180 s
PASS link-losses: 1022189 states, 3416590 rules fired in 26 s
PASS ownership: 308944 states, 400900 rules fired in 44 s
PASS ownership-host-pacing-contexts-whole-contexts-original-wait: 171049 states, 266725 rules fired in 67 s
PASS ownership-pages-whole-jobs-part-contexts-whole-contexts-max-passes: 20303 states, 30061 rules fired in 3 s
real	5m54.574s
```

`make model` is outside `make test`, so CI gives it no time of its own.
Its limit is that of `check_model.sh`, 300 s for each verifier run
(`TIME_LIMIT`), which the specification gives as five minutes. The three
ownership runs take 114 s together on one thread, against 127 s for the
earlier model's one run (72,819 states) on the same thread. A second run
after a refactoring of the snapshot variables gave the same state counts in
48 s and 77 s. The link liveness run takes 180 s on one thread, the
closest to the limit; `make model` runs four threads by default.

## Reach

Each order was tested by adding an invariant that it never occurs, in
copies of the model that were not committed. A failure shows it is
reached.

| Order | Hand-over | Pacing | Queues |
|---|---|---|---|
| Both buffers handed over at once | reached, 21,825 states | not reached (171,049) | not tested |
| A hand-over behind a fourth pass | reached, 17,379 states | reached, 37,920 states | not tested (two passes) |
| A step held behind two queued builds (command register holds a build, build register full, build walk busy, a step at the queue's head) | not reached (308,944), two pages allow two builds | not reached (171,049) | reached, 1,065 states |

The step behind two builds needs three one-page targets in one group. With
original waits of at most one cycle it was not reached in the queues shape
with four passes (1,145,395 states).

## Faults

Planted faults, in copies that were not committed, on the hand-over shape:

| Fault | Result |
|---|---|
| Builds do not trail (`TRAIL_BUILDS=false`) with the tile check taken out | fails, build writes a page that a queued or running step still reads, 48 states |
| The marked pass's release is not dropped after a hand-over | fails, pages released that their context does not hold, 51 states |
| A one-page context keeps its pages when it stops | fails, context ends holding pages, 5,836 states |

A first version of the page check looked only at steps still queued or
running after the cycle's reads. A fault that moved the count and the
tile's retirement to the quarter step's first slot passed it (401,071
states), because the trailing build then wrote in the cycle of the last
read, and so did the fault of the first row without the tile check. The
check now counts that read.

```
THREADS=1 make -k -C proto counterexamples
PASS ownership-release-at-decision-whole-contexts-contexts: fails as expected (deadlock) after 171 states, 192 rules fired
PASS ownership-free-ctus-in-order: fails as expected (window read of a slot that does not hold its group) after 61635 states, 78729 rules fired
PASS ownership-trail-builds: fails as expected (target tile built again before its last read) after 48 states, 49 rules fired
PASS ownership-hand-over-whole-only: fails as expected (a context holds pages in one group except while its new target is built) after 243 states, 289 rules fired
real	2m4.022s
```

Every counterexample of the earlier model comes back, and the ten link
replays pass as before. Three replays changed. The page deadlock is
replayed with one context per job, as it was found, because with two
contexts per whole-buffer job the shortest trace with the late release
first marks a buffer that is still handed over. Freeing a CTU out of order
now fails first on a group's read of the freed slot rather than on the
host's write into it, because the host sends at once and the queues delay
the reads. Handing a marked buffer to a one-page request now fails first on
the marked context keeping the other page into its next pass, since pages
belong to contexts and the dropped release leaves that page with it.

No violation was found, so no RTL trace is reported.

## Not modelled or not run

The engine's 12-stage pipeline and its admission check, the allocator's
three-cycle grant spacing and the two cycles of the oldest-waiting search
are left out, and release, mark and count reach their units at once or
after a cycle. A command queue is as deep as there are contexts and never
fills. The integer and half steps are one step. No shape has four
whole-buffer contexts together with three pages, and only one shape has
the host's pacing. Original waits are only at a build's first tile.
Faults and row changes are left out as before. No RTL changed, so no
core bench or unit run was made, and `tools/lint.sh` passes. The reach rows of the earlier record
were not measured again.
