# Directed cases for a replay while draining and CTUs freed out of order

Two counterexamples of the link protocol model had no directed top-level case. In the first, the host asks for a lost
`LINK_LOSS` result after link up but before the new epoch's first credit, while the board drains the old epoch. In the
second, a later CTU finishes before an earlier one, and a board that freed it first would hand the host a ring slot that
the earlier CTU still reads. Both are now top-level scenarios, `replay_draining` and `ctu_overtake`, and both pass on
the RTL of commit b5f5696, which this work did not change.

```
tb/top/run.sh replay_draining [SEED]   # on page_contention
tb/top/run.sh ctu_overtake [SEED]      # on ctu_order
PARALLEL=3 make top-test
make core-test
```

## Why ctu_order never overtook

The case `ctu_order` puts a four-pass 128 by 128 CU in CTU 0 and one 8 by 8 CU in each later CTU, and CTU 1's result
came 1.9 µs after CTU 0's. The RTL sets the order in three places.

- `core_launcher` starts jobs in arrival order, as soon as contexts, a job number and result room are free, so CTU 1's
  job starts when it arrives.
- At every pass a context asks for target pages in one group. `core_engine` hands each group's requests to
  `core_pages` oldest context first, one at a time, so a young context gets a page only when no older context waits in
  that group.
- `core_records` queues searched results in the order in which the jobs finish.

A small context therefore progresses only in the gaps between the large job's passes, and it finishes first only if it
needs fewer passes. A `$display` of the page grants, added to a scratch copy of `core_engine.sv` that was not kept, shows
CTU 1's context waiting a whole large pass for its second and fourth pages:

```
365.67 us new ctx 3 job 1 idx 0
390.46 us grant ctx 3 job 1 pass 1
418.46 us grant ctx 3 job 1 pass 2
420.46 us grant ctx 3 job 1 pass 3
446.30 us passend ctx 2 job 0 pass 4 group 0 stop 1
446.47 us grant ctx 3 job 1 pass 4
```

CTU 1's CU now sits on a flat patch (sample 512 in all three planes, 16 samples around the CU) with zero vectors and
predictors, so every candidate ties on distortion and the rate keeps the centre. The generator checks on the model's
trace that the context stops after pass 2. The other three jobs' expected results did not change, and regenerating all
short cases into an empty folder reproduced every committed file.

## Replay while draining

`replay_draining` first ran on `ctu_order`, cutting CTU 1's job packet. The board started the new epoch as soon as CTU
0's large job ended, and the request left only 12.5 µs before the first credit on six seeds. It now runs on
`page_contention`, whose 256-column picture needs 4 new column groups for CTU 1 instead of 10, so the loss comes 40 µs
earlier in the large job. The forwarded clock stops for 15 µs, just past the 10 µs in which the board notices, inside
CTU 1's last job packet. After the relock the board returns that packet's jobs `LINK_LOSS` while the large job still runs,
and the testbench spoils the first of these records. Seed 1:

```
[tb] status record: cause 4, last good job 31, host last job 64 at 381.16 us
[tb] corrupting result record 1 (job 32, number 0, LINK_LOSS) at 381.3 us
[tb] result 0 is missing
[tb] requesting results again from 0 (1 missing)
[tb] missing result 0 (job 32) arrived again
[tb] credit epoch 2 follows 1 at 507.3 us
[tb] replay request ended on the wire at 381.5 us, 125.8 us before the new epoch's first credit at 507.3 us
[tb] result 0 (job 32, status 0x02) came back at 382.0 us, 0.5 us after the request
PASS replay_draining
```

On seeds 1 to 8 and 32 the request ended 58.2 to 131.9 µs before the first credit. The margin is 126 to 132 µs when CTU
1's jobs came in two packets, because the first packet's jobs are searched during the drain, and 58 to 60 µs when they
came in one.

## CTUs freed out of order

```
[tb] CTUs of epoch 1 finished in the order 1 0 2 3 and were freed in the order 0 1 2 3
[tb] CTU 0 (0, 0): samples sent at 249.9 us, last result at 446.6 us, freed at 446.7 us
[tb] CTU 1 (1, 0): samples sent at 342.3 us, last result at 420.5 us, freed at 446.9 us
[tb] CTU 1 (1, 0) finished 26.0 us before CTU 0 (0, 0) and was freed 26.4 us after its last result
[tb] list 0 group 18 took the ring slot of group 0 at 446.7 us, 0.0 us after CTU 0 was freed, having waited 53.7 us for it
[tb] 8 ring slots of CTU 0's groups taken again after it was freed
PASS ctu_overtake
```

The free order is the host's reading of the running totals, which name no CTU. CTU 1 finished 26.0 µs before CTU 0 on
seeds 1, 2, 4 to 9 and 33.

## Failing before the fix

Each old behaviour was planted in a scratch copy of the RTL, run once and thrown away. For the replay, the copy of
`link_rx_parser.sv` halts with a header error on any packet while core control drains, read through a hierarchical
reference to `core_rx`'s state, which is how the model's board behaved before it took replay requests in every framed
state. For the freeing, the copy of `core_rx.sv` frees whichever of its two CTUs is complete first.

```
[tb] status record: cause 2, last good job 31, host last job 64 at 382.00 us
[tb] ERROR: 3 replay requests sent, expected 1
[tb] ERROR: the replay request did not leave before the new epoch's first credit
[tb] ERROR: the host link trained 4 times, expected 2
FAIL replay_draining

[tb] ERROR: credit frees the CTU of job 0 before its result
[tb] ERROR: list 0 group 18 overwrites group 0 in slot 0 while CTU (0, 0) still reads it for job 0
[tb] ERROR: job 0: got status 0 index 2 mv (9,0) (-8,0) cost 6260936 set 0, expected status 0 index 2 mv (7,0) (-8,0) cost 6207237 set 0
FAIL ctu_overtake
```

| Check | Planted old behaviour | Design of b5f5696 |
|---|---|---|
| `replay_draining`, request before the new epoch | Framing lost twice (cause 2), 4 trainings, 3 requests, the last ending 62.6 µs after the new epoch's first credit, the result back at 586.4 µs | 1 training after the loss, 1 request, the result back 0.5 µs after it and 125.8 µs before the first credit |
| `ctu_overtake`, slot reuse | CTU freed before job 0's result, group 18 written over group 0 while job 0 reads it, job 0 returns vector (9, 0) for (7, 0) | CTU 0 freed at 446.7 µs after its last result, group 18 sent into slot 0 then, every result exact |

The testbench's own checks were each planted once in a scratch copy of `tb/top` and seen to fail:

| Planted fault | Failure |
|---|---|
| No `LINK_LOSS` record spoiled | `no LINK_LOSS result was spoiled on the result lanes` |
| Spoiled record's time set to 0 | `the spoiled result left before the clock returned` |
| Replayed record's `LINK_LOSS` bit cleared | `result 0 came back without LINK_LOSS` |
| Replay requests switched off | `0 replay requests sent, expected 1`, `result 0 never came back` |
| Clock stop not recorded | `the forwarded clock was never stopped` |
| New epoch's credit not recorded | `no credit record of a new epoch arrived after the clock returned` |
| Link up not recorded | `no link up was reported after the clock returned` |
| Link up recorded 1 ms late | `the replay request left before link up was reported` |
| Slot reuses not recorded | `no ring slot of CTU 0's groups was taken again after it was freed` |
| CTU 1's free time set 100 µs early | `CTU 1 was freed before CTU 0, which it overtook` |
| `ctu_overtake` on the old `ctu_order` | `no CTU finished before an earlier one, so freeing in arrival order was not exercised` |

## Regression

| Run | Result |
|---|---|
| `PARALLEL=3 make top-test`, commit 79b31ca | 31 of 33 pass in 171 s of simulation on a busier machine (136 s on 5d682b7). `window_edges` and `window_edges_224` fail only the listed 500 µs limit (736.7 µs at most), so make passes through the listed miss. The new scenarios take 11 and 12 s |
| `make core-test`, `make core-test-8` | 21 of 21 runs at each width, every committed case, `ctu_order` included, and every fault scenario |
| `tools/gen_cases.py` into an empty folder | all cases pass their checks, every file equal to the committed one |

## Not run

The new scenarios ran at 10-bit samples and 208 rows only, with no coverage and on no netlist, and `make model` was not
run. CI was not run on a clean checkout. Both scenarios depend on timing in core control. If a change to the page grants
or the pass time lets CTU 0's job end before CTU 1's context reaches pass 2, or before the relock, `ctu_overtake` or
`replay_draining` fails on its own order check rather than passing without reaching the condition.
