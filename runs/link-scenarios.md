# Link protocol scenarios before and after the fix

Seven checks were written from the interface document's sections on refused packets, the link status record, result sequence numbers and replay, and from the specification's loss handling. Each was run on the RTL as it stood before the link fix (commit 4695425, whose RTL is that of the earlier tree) and on the RTL with the fix (commit 0f8c585 and its parents). The testbench was the same on both sides except where the next paragraph says otherwise.

The host model that follows result sequence numbers reads bytes 18 and 19 of a result record, which carried the parameter set and a reserved zero before the fix. On the old RTL it therefore sees number 0 on every result and discards all but the first as duplicates. The three scenarios that do not need the new host model were run on the old RTL with the testbench of commit 4d72543, which still reads the old record format, so that their failures are the ones they aim at. The two replay scenarios need the new host model, and their old-RTL runs fail through the format as described below.

## Runs

```
tb/board/run.sh
tb/top/run.sh credit_violation       # on ctu_order
tb/top/run.sh clock_loss_held        # on small_nobcw_stream
tb/top/run.sh reset_transmit_end     # on small_nobcw_stream
tb/top/run.sh result_replay          # on small_nobcw_stream
tb/top/run.sh replay_late            # on small_nobcw_stream
tb/top/run.sh ctu_order
```

Before the fix:

```
[269840 ns] FAIL PICTURES_REFUSED reads 0 after a 64-column picture start
[269840 ns] FAIL one status record of cause 6 for the refused picture start (0)
[479340 ns] FAIL a 127-column picture start is refused (PICTURES_REFUSED 0, 0 records of cause 6)
[tb] cause-2 record 0.45 us after the header of the group sent past the credit: last good job 65535 (allowed positions 1 to 1, got -1), host job 65535 (allowed 1 to 1, got -1)
[tb] ERROR: job 64 returned 2507.9 us after its CTU's last job (limit 2000 us)
[tb] 0 of 64 lost jobs flagged within 2 ms of the clock stop and before the clock returned, the last 2511.0 us after the stop
[tb] ERROR: job 46 returned 2 times
[tb] ERROR: job 266 returned 2 times
[tb] ERROR: RESULTS_SENT is 380 after the aimed transmit resets, 384 jobs returned
[tb] 0 results missing, 0 replay requests, 382 duplicates discarded
[tb] counters: pictures refused 0, results resent 0, replays refused 0
```

After the fix:

```
[479340 ns] PASS a 127-column picture start is refused (PICTURES_REFUSED 2, 1 records of cause 6)
[tb] cause-2 record 0.45 us after the header of the group sent past the credit: last good job 1 (allowed positions 1 to 1, got 1), host job 1 (allowed 1 to 1, got 1)
[tb] 64 of 64 lost jobs flagged within 2 ms of the clock stop and before the clock returned, the last 23.0 us after the stop
[tb] 11 aimed transmit resets, 10 within two word clocks of a result record's end
[tb] replay request ended 5.9 us after the corrupted record's first byte
[tb] counters: pictures refused 0, results resent 15, replays refused 0
[tb] refused replay names result 19, oldest held 63, 256 below the host's next number 319, 0.4 us after the request
```

| Check | Before the fix | After the fix |
|---|---|---|
| Board bench, picture start below 128 columns | 7 of 13 lines fail: PICTURES_REFUSED reads 0 and no cause-6 record follows | 13 of 13 pass, 64 and 127 columns refused, 128 taken |
| `credit_violation` | The cause-2 record names job 65535 for both numbers, where job 1 was the last sent | Both numbers name job 1, 0.45 µs after the group's header |
| `clock_loss_held` | The 64 dropped jobs return once the clock is back, the last 2,511.0 µs after the stop | All 64 return `LINK_LOSS` within 23.0 µs, with the clock still stopped |
| `reset_transmit_end` | 9 of 11 resets within two word clocks of a record's end, jobs 46 and 266 return twice, RESULTS_SENT 380 | 10 of 11 within two word clocks, no result twice, RESULTS_SENT 384 |
| `result_replay` | No number is ever missing, no request is sent, RESULTS_RESENT 0 | Number 39 found missing and requested 5.9 µs after its first byte, 15 records resent, 14 discarded as duplicates |
| `replay_late` | No number is missing, so no late request, REPLAYS_REFUSED 0 | One cause-7 record naming 19 with 63 as the oldest held, no retrain, REPLAYS_REFUSED 1 |
| `ctu_order` | Fails only the 500 µs limit (job 0 after 596.1 µs) | The same |

## Regression

The whole top-level regression was then run on the fixed RTL as CI runs it, three runs side by side, each test on its
own seed as `run_all.sh` draws them, so every new scenario also ran on a second seed.

```
PARALLEL=3 make top-test
run_all.sh: 247 s of simulation
9 passed, 22 failed
XFAIL latency-500us: The one refinement group runs at half sample rate ...
XFAIL transmit-reset-burst: Four transmit resets about 14 us apart on small 8 by 8 streams overflow ...
```

The five link scenarios, `crc_group`, `lost_jobs`, `lost_status` and `small_nobcw_stream` pass. Of the other 22,
`reset_transmit_burst` stops at the result queue overflow (below), and 21, `ctu_order` among them, fail only on the
listed 500 µs limit.

## How the scenarios reach their conditions

`credit_violation` runs on `ctu_order`, where the host holds 18 groups of each list while CTU 0's large job runs, and sends list 0's group 18 anyway. The check takes the last job whose packet had ended 1.5 µs before the group's header (the interface's 1 µs plus 0.5 µs for the wire and the parser) as the oldest number the record may carry, and the last one sent before the record arrived as the newest.

`clock_loss_held` drops the second job packet (jobs 64 to 127), sends only idle words until the next marker has carried job 127, sends 32 idle words more so that the marker leaves the receive pipeline, and stops the forwarded clock for 2.5 ms. Only the marker tells the board of the dropped jobs, so they can come back before the clock does only if the core learns of the loss at once.

`reset_transmit_end` shifts the write to DOMAIN_RESET up to its last bit and gives the last SCLK edge a set delay after a result record starts on the lanes. One calibrating reset finds the cut, then ten resets step one word clock later after a cut record and one earlier after a whole one. The end of a record is placed between the latest cut record and the earliest whole one, counted from the pause of the transmit clock that follows each reset by a fixed delay. Fewer than two resets within two word clocks of that end fail the run.

`replay_late` keeps the host from asking for the spoiled record until 300 later results have arrived, more than the 256 that the board holds.

## The CTU-order case

`ctu_order` (written by `tools/gen_cases.py`, expected results from the model) puts a 128 by 128 CU in CTU 0 whose three contexts all run four passes, checked on the model's trace, and one 8 by 8 CU in each of the three later CTUs of a 512-column row. The host sends groups 0 to 17 of each list for CTUs 0 to 2 and then waits for a slot for group 18 while CTU 0 runs. The host model now fails whenever a group takes the slot of a group that an unfinished CTU of the epoch reads. With the host's group limit raised from 18 to 20 it failed at once:

```
[tb] ERROR: list 0 group 18 overwrites group 0 in slot 0 while CTU (0, 0) still reads it for job 0
```

The counterexample also needs CTU 1 to finish before CTU 0. The core returns CTU 1's job only after the large job (job 0 at 875.1 µs, job 1 at 875.4 µs, with job 1 issued at 371.4 µs), and the same held for 64 by 64, 128 by 64 and sixteen 32 by 32 CUs in CTU 0. A copy of `core_rx.sv` that frees whichever CTU is complete first gave the same results and passed every check but latency. The case therefore reaches the credit wait but not an out-of-order completion, as the README's known issue on the CTU-order counterexample says.

## Checks seen to fail

Each scenario check above failed on the old RTL. The slot check failed with the raised group limit, and the four-pass check of `tools/gen_cases.py` failed when it asked for five passes. The board bench's own record decoder was checked by the clock-loss and link-up records it must find before the picture test. Three checks that the old RTL could not reach were planted in a copy of the testbench, run once and taken out:

| Planted fault | Result |
|---|---|
| `reset_transmit_end` starts 20 word clocks past the cut and never steps | `ERROR: only 0 aimed transmit resets fell within two word clocks of a record's end` |
| `result_replay` waits 200 µs before its request | `ERROR: replay request 200.4 us after the lost record, past the 123 us deadline` |
| `replay_late` asks after 200 later results instead of 300 | The board sends 201 records again, and the run fails on `REPLAYS_REFUSED is 0`, `0 refusals of the late replay request, expected 1` and `200 results arrived twice after a refused replay` |

## Transmit resets in quick succession

The first version of `reset_transmit_end` waited 0 to 3 µs between resets. On the old RTL its third reset was followed
by the result queue overflow assertion, so the wait became 15 to 18 µs. The scenario `reset_transmit_burst` keeps the
short spacing, with four plain transmit resets each written 0 to 3 µs after the last one ended. It fails the same way
on the fixed RTL of this record. The launcher's count of results owed later fixed it (runs/result-backpressure.md):

```
[tb] 280.8 us: transmit reset 1 of 4
[tb] 322.0 us: transmit reset 4 of 4
[333231667] %Error: core_records.sv:70: Assertion failed in tb_top.dut.core.records: core_records: result queue overflow
FAIL reset_transmit_burst (3 s, log build/tb/top/runs/reset_transmit_burst-plain-1/sim.log)
```

## Not run or not covered

Each scenario ran on seed 1 and on the seed that the regression gave it, and on no other. The replay scenarios have no clean run on the old RTL, because the old record format defeats the new host model first. A request that arrives during a replay, and a replay request during a transmit reset, are not exercised. The cause of the result queue overflow was not looked for.
