# Buffer ownership model of the current core

The buffer ownership model still stood for an earlier core: two group
pipelines of two stages that served one window, and an exact evaluator that
took both window ports. It had no whole-buffer hand-over, so its ownership
and no-stall results did not cover the core that the RTL now builds (review
row S17).

The model was rewritten from `core_pages`, `core_engine`, `core_launcher`,
`core_ctu_buffer` and the tile count in `refine_group`. The exact evaluator
and its port arbitration are gone. Each group now has its own list's window
ring, two pages of one tile, an allocator that holds one request, a step walk
and a build walk that takes the slots the steps leave free. A pass is an
integer-and-half step and a quarter step with a second, target-only slot per
tile. The quarter step of a whole-buffer target is marked when the engine
queues it, the allocator may then hand the buffer to a whole-buffer request
and drops the marked pass's release, and the build of the handed buffer
trails the receiving group's tile count. The new check is that no target
tile is built again before its last read. Where the specification leaves a
detail open the model follows the RTL: the mark is given when the quarter
step is queued, and a whole-buffer build trails only after its receiving
group's first marked step.

## Runs

On commit 6113226, under `nice -n 10` on four threads while place and
route shared the machine:

```
make model
PASS link-check-liveness: 16585423 states, 58143058 rules fired in 49 s
PASS link-losses: 973849 states, 3232937 rules fired in 15 s
PASS ownership: 72819 states, 163248 rules fired in 99 s
real	3m3.086s
```

The rumur report of the ownership run:

```
	* The size of each state is 305 bits (rounded up to 39 bytes).
	No error found.
	72819 states, 163248 rules fired in 99s.
```

The states take 7 s and the liveness proof the rest. An earlier run of the
same model took 104 s.

```
make -C proto counterexamples
PASS ownership-release-at-decision: fails as expected (deadlock) after 2374 states, 4898 rules fired
PASS ownership-free-ctus-in-order: fails as expected (column group written into a slot in use) after 19063 states, 39110 rules fired
PASS ownership-trail-builds: fails as expected (target tile built again before its last read) after 6123 states, 12514 rules fired
PASS ownership-hand-over-whole-only: fails as expected (target tile built again before its last read) after 289 states, 466 rules fired
real	1m28.008s
```

The eight link replays passed as well. With `TRAIL_BUILDS=false`, job 2's
pass-1 buffer in group 1 goes to job 0's pass-3 target once the quarter
step is queued. Group 0 builds it at a tile per cycle, pausing its own
integer step, and writes tile 0 in the cycle of the quarter step's last
read of it. The quarter step reads a tile every two cycles, so with 512
tiles such a build would pass the read. With `HAND_OVER_WHOLE_ONLY=false`,
job 1's one-page target gets page 0 of the marked buffer and is built in
the cycle of job 0's last read of it. The page deadlock comes back as before, now with group 0's
buffer marked and a one-page request at the head of its allocator.

| Model | Core | State | States | Rules fired | Time |
|---|---|---|---|---|---|
| Before (96bc4c0) | two pipelines, exact evaluator, no hand-over | 194 bits | 17,380 | 41,513 | 15 s |
| After (6113226) | one group per list, whole-buffer hand-over | 305 bits | 72,819 | 163,248 | 99 s |

## Failures and fixes

The first version gave every walk a pick of four values, which made 2,048
rules per state, and it ran for 257 s, nearly all of it in the liveness
proof. A pick of
context 0 now also stands for taking nothing, which leaves 648 rules and
brought the run to 62 s. The allocator's request register then added states
and time, to the figures above.

On four threads the `FREE_CTUS_IN_ORDER=false` replay once failed on a
window read of the freed slot instead of the slot write that its target
names, and failed the target. The replays now run on one thread, which
finds the shortest trace first and names the slot write every time.

## Reach

Each state below was tested by adding an invariant that it never occurs,
in copies of the model that were not committed. A failure shows the state
is reached.

| State | Result |
|---|---|
| A one-page request at the allocator's head while a mark stands | reached, 100 states |
| A younger context's request ahead of an older waiting one | reached, 2,416 states |
| A trailing build held on its second tile | reached, 1,327 states |
| An integer or half step paused by a whole-buffer build | reached, 314 states |
| A handed buffer with a one-page target waiting for the group | reached, 4,276 states |
| A hand-over behind a pass that may stop | reached, 3,128 states |
| A hand-over behind a fourth pass | not reached in 72,819 states |
| Both buffers handed over at once | not reached, also with three whole-buffer jobs (144,083 states, 213 s) |

## Not modelled or not run

The latencies inside the groups and core control, the command queues, more
than one context per job, more than two pages per group, faults and row
changes are left out, as the specification's section on the model states.
No RTL changed, so no bench was run. Whether the core bench's
`page_contention` case puts a one-page request at a group's head while a
mark stands was not measured.
