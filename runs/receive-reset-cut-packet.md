# Receive reset inside a job packet

A receive reset empties the receive queue on both sides, so a packet that core control is reading gets no end. The
first entry after the reset is the receiver's framing-loss event. On 6a9e12b core_rx kept `in_packet` set through
that event and the link up after it, and cleared it at the end of the drain without aborting the job store. The jobs
that it had already pushed from the cut packet stayed tentative behind the committed pointer. They came back
`LINK_LOSS` at the relock, as the lost range of the host's marker, and the first good job packet after the resume
was pushed behind them, so its commit took them too. They were then searched and returned a second time, and their
returns counted against the next CTU's outstanding jobs, which freed that CTU ahead of its own results. Other losses
close a cut packet with a bad end before their event, so only a receive reset reaches this.

## Fix

Every link event taken while a packet is open now closes the packet as a bad end does (47c5003): `in_packet` and the
registered packet decodes clear, and the job store aborts its tentative jobs. The clears at the end of the drain
were removed, since no packet can be open there. Three simulation checks were added to core_rx:

| Check | Message |
|---|---|
| A commit takes exactly the jobs pushed since the last commit or abort | `commit of N jobs with M tentative` |
| No job stays tentative past the end of its packet, judged at the next header | `N jobs of a closed packet left tentative` |
| No packet is open at the end of a drain | `packet open at the end of a drain` |

With the checks added to 6a9e12b's core_rx and the fix left out, `reset_receive_close` at seed 2 stops on the drain
check, and with `+verilator+error+limit+20` it goes on to the tentative check:

```
[525723333] %Error: core_rx.sv:1403: Assertion failed in tb_top.dut.core.receiver: core_rx: packet open at the end of a drain
[1270006667] %Error: core_rx.sv:1401: Assertion failed in tb_top.dut.core.receiver: core_rx: 11 jobs of a closed packet left tentative
```

The first version of the header check also fired on the mended tree at 359.7 µs of `reset_receive_close`, because a
header can be taken in the cycle in which the previous packet's commit is seen. It now skips that cycle.

## Test

The scenario `reset_receive_cut_jobs` holds a `DOMAIN_RESET` write on its last bit and gives its last SCLK edge when
core control pushes the fourth job of the first job packet of at least 32 jobs (the testbench watches core_rx's job
store port). It then fails the run unless core control took some but not all of the packet's jobs and committed
nothing before the new epoch, and it checks that every job from the cut packet up to the resume returns once,
`LINK_LOSS` with zero vectors.

```
tb/top/run.sh reset_receive_cut_jobs 1      # seeds 1 to 12, and SAMPLE_BITS=8 likewise
```

| Tree | Width | Seeds | Outcome |
|---|---|---|---|
| 6a9e12b | 10 bits | 1 to 6 | all fail: 8 jobs returned twice each, 317 results for 309 jobs; at seeds 1 and 6 the CTUs of 8 jobs are also freed before their results |
| 6a9e12b | 8 bits | 1 to 6 | all fail the same way; at seeds 1 and 6 the CTUs of 7 jobs are freed early |
| 47c5003 merged with the test (65b55dc) | 10 and 8 bits | 1 to 12 | all pass |

At seed 1 on 6a9e12b:

```
[tb] 673.4 us: receive reset taken at the push of job 38, the fourth of the packet of 64 jobs from job 35
[tb] 738.3 us: core control took 8 of the 64 jobs of the packet from job 35, 0 commits to the new epoch
[tb] ERROR: job 42 returned 2 times
[tb] ERROR: credit frees the CTU of job 167 before its result
[tb] 317 results (128 flagged), 3 status records, 188 credit records, 508 records, 173447 link words, 1156.2 us
```

The same seed on 65b55dc takes the same 8 jobs and ends with 309 results (128 flagged). With a 5 µs delay put
before the last SCLK edge for one run, the cut check fired as it should:

```
[tb] ERROR: receive reset cut no job packet: 64 of the 64 jobs from job 35 taken, 3 commits
```

`reset_receive_close`, 16 receive resets 200 µs apart, had failed at seeds 2, 4, 6 and 7 of 1 to 9 on b3b5571 from
the same cause. On the mended RTL it passes at seeds 1 to 12 at both widths. The top-level regression of 47c5003's
RTL passes 62 of 64 at 10 and at 8 bits, and that of 65b55dc, with `reset_receive_cut_jobs`, 63 of 65 at both
widths. The failures are the listed latency misses at 640.9 and 743.8 µs.

## Timing

Out of context at 160 MHz (`flow/ooc/unit.sh core_rx SEED`):

| Tree | LUT4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| 6a9e12b | 1,842 | 165.3 MHz | 166.1 MHz | 163.9 MHz |
| 47c5003 | 1,830 | 177.9 MHz | 170.1 MHz | 173.3 MHz |

## CTU and column group packets

A cut CTU samples packet leaves its CTU record held but neither ended nor checked, so it cannot be freed, and the
drain's end clears it. A cut column group has been counted as received and placed in a slot that is never marked
valid, and the epoch's clears take both. Two scenarios aim at these cases in the same way, at the fourth CTU buffer
write (`reset_receive_cut_ctu`) or the fourth window row write (`reset_receive_cut_group`) of a packet, while a CTU
with at least 16 jobs outstanding is held. Each fails the run unless core control closed the packet at a link event
before taking all of it, and checks that the jobs committed before the cut come back searched.

| Scenario | Width | Seeds | Outcome | Cut point |
|---|---|---|---|---|
| `reset_receive_cut_ctu` | 10 and 8 bits | 1 to 6 | all pass | CTU (0, 1), after 18 or 19 of its 2,048 writes |
| `reset_receive_cut_group` | 10 and 8 bits | 1 to 6 | all pass | list 0 group 0 of CTU row 1, after 11 or 12 of its 208 rows |

Both were written after the fix. With 6a9e12b's RTL under the same testbench they pass as well, at seeds 1 to 3 at
10 bits, because the clears at the end of its drain also close these packets and no jobs are tentative in them. With a delay put before the last SCLK edge for one run
each, their cut checks fired:

```
[tb] ERROR: receive reset cut no CTU samples packet: 2048 of the 2048 sample writes of CTU (0, 1) taken, closed at its end
[tb] ERROR: receive reset cut no column group packet: 208 of the 208 rows of list 0 group 0 of CTU row 1 taken, closed at its end
```

Adding members to the testbench's `Bench` structure exposed a fault of the testbench build: the generated makefile
does not track `tb_bench.hpp`, so objects of two layouts were linked together and a run crashed in
`records_by_sequence`. `tb/top/run.sh` now removes the testbench objects when the header is newer than the binary
(069aea7).

## Not covered

The three scenarios watch core_rx through hierarchical references, so they do not run on the netlist, where they
fail on purpose. None aims a reset at the first one or two words of a CTU or group packet, before core control has
opened the CTU record or placed the group.
