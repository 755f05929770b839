# Tests of a lost picture start and of the link's reporting

These tests were written from the interface and the specification, and each fails on the RTL of abf5f10. They give
the mends their failing case. The times are the wall-clock seconds that the run scripts print.

## Picture start lost to a CRC error

The top-level scenario `picture_start_crc` sends `picture_switch_ra`, a 256 by 128 random-access picture with four
64 by 64 CUs per CTU, and then `picture_switch_ld`, a 256 by 128 low-delay picture whose references are independent
noise and whose original is 5/4 of list 1 less 1/4 of list 0. Its jobs, four 16 by 16 CUs per CTU at zero vectors,
win index 3 in the model at both sample widths, which a random-access search cannot return. The second picture
start goes out with one bit of its CRC word flipped, drawn from the seed. The host retrains on the cause-3 record
and resumes with the second picture's first CTU, its window, samples and jobs, as the interface's resume rule says.
Each job of the second picture must come back as the model gives it or flagged `LINK_LOSS`.

On the RTL of abf5f10 the cause-3 record comes 0.40 µs after the bad picture start's header, and all eight jobs of the second
picture come back unflagged with index 1 and moved vectors, searched with the first picture's random-access mode:

```
[tb] ERROR: job 8: got status 0 index 1 mv (-6,-2) (0,0) cost 559214 set 0, expected status 0 index 3 mv (0,0) (0,0) cost 3632 set 0
[tb] picture_switch_ld: 0 jobs as the model gives them, 0 flagged, 8 searched otherwise
[tb] ERROR: 8 jobs of picture_switch_ld returned unflagged with results the model does not give, searched with another picture's parameters
```

At 8-bit samples job 8 returns cost 559,732 against the model's 13,824 at index 3. The host also trains twice,
because its first training meets a receiver that is still framed and draws a cause-2 record. The scenario asks
for at least one retrain and does not count the others.

| Run | Seed | Result | Jobs of the second picture exact, flagged, wrong | Time |
|---|---|---|---|---|
| `tb/top/run.sh picture_start_crc 1` | 1 | FAIL | 0, 0, 8 | 6 s |
| `tb/top/run.sh picture_start_crc 2` | 2 | FAIL | 0, 0, 8 | 6 s |
| `SAMPLE_BITS=8 tb/top/run.sh picture_start_crc 1` | 1 | FAIL | 0, 0, 8 | 6 s |
| `SAMPLE_BITS=8 tb/top/run.sh picture_start_crc 2` | 2 | FAIL | 0, 0, 8 | 5 s |

Both cases pass alone at both widths, so the second picture is searched as the model gives it when its own picture
start arrives. With a host changed by hand to send the picture start again after the relock, which the resume rule
does not ask for, the scenario passes with all eight jobs exact. That change is not committed. The flagged outcome
was not reached, because no RTL returns these jobs `LINK_LOSS` yet.

## Column group out of order

The top-level scenario `group_order` runs `picture_switch_ra` and sends the fourth column group packet, list 0
group 3, numbered 4 under a good CRC. The specification's Receive section handles such a group as a CRC error. The
host holds its retraining and sends on up to the CTU end, so that the board has packets to drop, and then retrains.
The jobs sent behind the group must come back `LINK_LOSS` with zero vectors, `JOBS_RECEIVED` must leave them out,
and no status record may name them as received. A cause-3 record must follow within 40 µs and `CRC_ERRORS` must
read 1.

On the RTL of abf5f10 no status record follows, the host is never asked to retrain, and the board takes the later packets. All
eight jobs come back `LINK_LOSS` with their vectors as received, those of CTU 1 too, and no job is searched:

```
[tb] ERROR: lost job 0 returned nonzero vectors
[tb] ERROR: JOBS_RECEIVED is 8 after the misnumbered group, 4 jobs delivered
[tb] ERROR: CRC_ERRORS is 0
[tb] ERROR: PORT_BUSY 0 against CORE_CYCLES 49119
[tb] ERROR: no status record followed the misnumbered group
[tb] ERROR: the host was never asked to retrain after the misnumbered group
[tb] ERROR: no status record after the link fault
```

| Run | Seed | Result | Time |
|---|---|---|---|
| `tb/top/run.sh group_order 1` | 1 | FAIL | 3 s |
| `tb/top/run.sh group_order 2` | 2 | FAIL | 3 s |

The case passes alone, so the failure comes from the misnumbered group.

## Interrupt for status records that the transmitter makes itself

The top-level scenario `status_interrupt` runs `picture_switch_ra`. After the last result it writes 3 to
`IRQ_STATUS`, reads it clear and sends a replay request naming the number 9 above the next new one, which the
interface refuses with a cause-7 record. It reads `IRQ_STATUS` 3 µs after that record. It then clears the register
again, stops the forwarded clock and reads `IRQ_STATUS` 3 µs after the cause-1 record, clears it, and reads it
3 µs after the repeated cause-5 record that follows 54.6 µs later. Every one of these is a link status record, so
bit 0 must be set at each read. The clock then returns and the link relocks.

On the RTL of abf5f10 the cause-1 record sets bit 0, and the cause-7 record and the repeated cause-5 record do not:

```
[tb] 525.4 us: IRQ_STATUS reads 0x00000000 3 us after the cause-7 record
[tb] ERROR: IRQ_STATUS reads 0x00000000 3 us after the cause-7 record, bit 0 clear
[tb] 544.5 us: IRQ_STATUS reads 0x00000001 3 us after the cause-1 record
[tb] 599.1 us: IRQ_STATUS reads 0x00000000 3 us after a repeated cause-5 record
[tb] ERROR: IRQ_STATUS reads 0x00000000 3 us after a repeated cause-5 record, bit 0 clear
```

| Run | Seed | Result | Time |
|---|---|---|---|
| `tb/top/run.sh status_interrupt 1` | 1 | FAIL | 5 s |
| `tb/top/run.sh status_interrupt 2` | 2 | FAIL | 5 s |

The repeat is made with the clock stopped rather than after a CRC error, so that the host's training does not meet a
receiver that is still framed. `REPLAYS_REFUSED` reads 1, `RESULTS_RESENT` 0 and `CLOCK_LOSSES` 1, as the scenario
expects.

## Packet sent with no credit, counted while the host holds its retraining

The top-level scenario `credit_violation_held` runs `ctu_order` as `credit_violation` does: list 0's group 18 goes
out while 18 groups are held. The host then holds its retraining and sends only markers and idle words, and the
controller reads `FRAMING_LOSSES` 4 µs after the cause-2 record. The interface (Refused packets) counts such a packet
in `FRAMING_LOSSES`, so the read must give 1. The host retrains after the read.

On the RTL of abf5f10 the count is 0. It reaches 1 only after the host's training, which meets a receiver that is still framed
and draws a second cause-2 record:

```
[tb] status record: cause 2, last good job 1, host last job 1 at 393.48 us
[tb] 403.2 us: FRAMING_LOSSES reads 0 4 us after the cause-2 record
[tb] ERROR: FRAMING_LOSSES reads 0 4 us after the cause-2 record, expected 1
[tb] status record: cause 2, last good job 1, host last job 1 at 403.66 us
```

| Run | Seed | Result | Time |
|---|---|---|---|
| `tb/top/run.sh credit_violation_held 1` | 1 | FAIL | 6 s |
| `tb/top/run.sh credit_violation_held 2` | 2 | FAIL | 6 s |

The group goes out when the host first finds no slot, and its cause-2 record arrives 269 µs after link up on both
seeds. The count does not depend on that time or on the picture's mode.

## Credit record with restarted totals and the old epoch

The interface's credit record takes a new epoch number whenever its totals restart, and its totals only grow within
an epoch. The core bench now checks that rule on every credit record of every run, and `tb/core/run.sh` adds a run
of `right_edge_next_row`, 30 CTUs, with `--aim-restart-credit`. Before each CTU after the first, once the stream has
drained, the bench holds the record queue's output with a record waiting for 1,100 cycles, so that a credit record
falls due behind it. It then sends a link up, which starts a new epoch, and releases the output 0 cycles after the
link up is taken before CTU 1, 1 cycle after it before CTU 2, and so on up to 28 cycles, so the pick of the waiting
record walks across the restart. The top-level Credits check now names the same rule when a record goes back, and
it tracks the jobs total too. A record whose totals were zeroed by hand in the bench, in a run not committed, drew:

```
[tb] ERROR: credit record of epoch 1 goes back from totals 0 0 0 8 to 0 0 0 0, though totals only grow within an epoch
```

On the RTL of abf5f10 the link up before CTU 6, with the output released 5 cycles after it, gives a record of the old epoch with
its totals at zero, and the new epoch's first record follows 3 cycles later. The other 28 offsets pass:

```
FAIL credit record at cycle 138571 goes back within epoch 5 from totals 6 6 1 1 to 0 0 0 0
core_bench: aimed link up 5 taken at cycle 138564, record queue released 5 cycles later, epoch 6 from cycle 138574
core_bench: 29 aimed link ups, the record queue released 0 to 28 cycles after each
80 passed, 1 failed
```

| Run | Width | Seed | Result | Time |
|---|---|---|---|---|
| `tb/core/run.sh "tests/cases/right_edge_next_row.case --aim-restart-credit"` | 10 bits | 1 | FAIL at offset 5 | 14 s |
| the same with `--seed 2` | 10 bits | 2 | FAIL at offset 5 (cycle 138729) | 14 s |
| `SAMPLE_BITS=8 CORE_BUILD=build/core8 tb/core/run.sh` with the same run | 8 bits | 1 | FAIL at offset 5 | 14 s |
| the same with `--seed 2` | 8 bits | 2 | FAIL at offset 5 (cycle 138729) | 14 s |

The times are those of the bench binary alone, without the build. Every other core bench run of `tb/core/run.sh`
passes the new check at both widths, 27 of 28 runs each. No top-level run reached such a record.
