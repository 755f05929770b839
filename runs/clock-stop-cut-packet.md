# Forwarded-clock loss: packets held in the receiver's input stages

The top-level scenario `clock_stop_jobs` failed at seed 22 on 5198875 and on 249c1e6. The RTL was at fault, not the
host model. When the forwarded clock stops, the last link words that the host sent are held in the receiver's input
stages (the IDDRX2F gearing, lane alignment, deskew, framer and parser registers, about 12 words), because every one of
them runs on the forwarded clock. The control domain notices the loss 10 µs later, and core control closes the open
packet as bad. When the clock returns, the receiver parses the held words before the loss reaches its parser, about 6
word clocks later, so it can finish a packet with a good CRC that core control has already closed, or a short packet
behind it. Two faults followed from that.

```
tb/top/run.sh clock_stop_jobs 22
tb/top/run.sh SCENARIO SEED                 # seeds 1 to 40 of seven scenarios, four runs side by side
make top-test                               # the whole top-level regression at 10 bits, with the listed misses
SAMPLE_BITS=8 tb/top/run_all.sh 4           # the same at 8 bits
tb/link_rx/run.sh
tb/board/run.sh
make model
(cd proto && THREADS=1 ./check_model.sh link.m ../build/proto stuck CONSTANT=false "EXPECTED")   # link replays
TRACE_DIR=/var/cache/bcw-traces/link-10 CORE_BUILD=build/core BUILD_JOBS=3 tb/core/run.sh
TRACE_DIR=/var/cache/bcw-traces/link-8 SAMPLE_BITS=8 CORE_BUILD=build/core8 BUILD_JOBS=3 tb/core/run.sh
tools/lint.sh                               # and with ROWS=224
tb/icarus/run.sh
```

## The job packet counted by the receiver

At seed 22 the clock stops a few words into the job packet of jobs 266 to 308, the last one of CTU (1, 1). The packet
of jobs 214 to 265 had left the host, but its last words were still in the input stages. The lines below come from a
run with `+verbose` and with temporary `$display` lines in the parser and in `core_rx`, which were not committed (times
in ps).

```
[tb] jobs 214 to 265 issued at 715.7 us
[tb] 715.7 us: forwarded clock stopped inside a CTU's last job packet
DBG 725856667 core_rx: end good 0 in_packet 1 type 4 jobs 50
DBG 725890000 core_rx: event cause 1 received 213 host 175 covered 213/1
[tb] status record: cause 1, last good job 213, host last job 175 at 726.04 us
[tb] 765.7 us: forwarded clock restarted
[tb] retrain cuts a packet of type 4 short
[tb] jobs 266 to 308 issued at 765.7 us
DBG 765768001 parser: job packet intact, last 265
DBG 765774669 parser: flush, clock lost 1, state 0
DBG 765823333 core_rx: end good 1 in_packet 0 type 4 jobs 50
DBG 765865000 core_rx: event cause 1 received 265 host 175 covered 213/1
DBG 806865000 core_rx: event cause 4 received 265 host 308 covered 265/1
DBG 806873333 core_rx: gap 266..308
[tb] counters: jobs 214, results 257, flagged 43, CRC errors 0, framing 0, clock 1, relocks 1, port busy 44188, core cycles 467832
[tb] ERROR: 52 jobs never returned
```

Core control closed the packet after 50 of its 52 jobs and dropped them. The receiver then finished it and counted job
265 as intact. `core_rx` ignored the late end, but it judged each link event against the larger of its own count and
the receiver's number, so the receiver's own clock-loss event moved its count from 213 to 265 without a gap. The marker
after training named 308, and only 266 to 308 were flagged. The host model was right: it had sent jobs 214 to 265
whole, and the interface asks for a result of every job issued.

## The CTU end taken after the loss

With the first fix alone, `clock_stop` failed at seed 9. Here the clock stopped behind the 13-job packet of jobs 163 to
175 and its CTU end, and both were held. The receiver finished both when the clock returned, and core control took the
late CTU end, so the cut CTU was freed before its jobs came back `LINK_LOSS`. This is the specification's cut CTU
finding again, reached through the held words.

```
[tb] 662.3 us: forwarded clock stopped
[tb] status record: cause 1, last good job 162, host last job 34 at 672.62 us
[tb] 762.3 us: forwarded clock restarted
[tb] ERROR: credit frees the CTU of job 163 before its result
```

On 5198875 the same seed fails the same way, and seeds 13 and 22 of `clock_stop` leave 13 jobs unanswered through the
first fault.

## Fixes

`core_rx` (062b87e) now judges every link event against its own count of the jobs that it took intact, and it uses the
receiver's number only for the first event after the board reset, before any jobs packet. A jobs packet that core
control closed is then flagged by the next marker's number. By the same rule, so is one that a receive reset discards
from the receive queue after the receiver counted it, which no run was aimed at.

`link_rx` (dc8027e) drops, after its closing end and event, every receive queue entry up to the receiver's own next
event, which is the clock-loss event that follows the held words. An event that is the second word of a pair is passed
alone. The link bench expected the held words and the receiver's own end after the closing event, and now expects only
the receiver's event.

The new scenario `clock_stop_held` sends no idle words between packets and stops the clock 7 idle words behind a CTU end
whose job packet holds at least 4 jobs, so that both CRC words are parsed after the restart. It requires a status record
after the restart that names the job packet's last job as intact, and every job of that packet back `LINK_LOSS`. In
trial runs at seeds 1 to 5 with the stop behind a job packet alone, 0 to 5 idle words gave no late parse, because the
loss reached the parser first, 6 to 11 gave one, and from 12 or 14 on the packet was through before the stop. Behind a CTU
end, 6 to 8 words put both CRC words in that window, and 7 was chosen. The scenario was added at the end of the
regression's list, so no other test changed its seed.

The interface document was silent on this case. Its Loss and relock section now says that a packet whose last words are
still in the input stages is lost although it left the host whole, and that the status records can then name jobs as
intact that come back `LINK_LOSS`. The specification's Loss handling section describes the late parse and both fixes.

## Link model

The link model lost every word with the clock, so the receiver and core control always agreed on the last intact job,
and it could not have found either fault. Its clock-loss fault can now leave the head job packet, the CTU end behind it
or a CTU end alone to be parsed when the clock returns. `make model` passes, the model with two faults at 17,334,866
states in 48 s and the liveness run with one fault at 1,022,189 states in 14 s (ownership model unchanged, 72,819 states
in 95 s). Taken out, each fix brings back an unanswered job:

```
PASS link-own-job-count: fails as expected (result missing without a result-link loss) after 45000 states, 122066 rules fired
PASS link-drop-held-packets: fails as expected (result missing without a result-link loss) after 6457 states, 13025 rules fired
```

The shortest trace of the second is the `clock_stop` seed 9 failure: the job packet and its CTU end held, the late end
taken, the CTU freed and the credit retiring a job that has no result. The other eight link replays still fail with
their recorded messages. The ownership replays were not run.

## Before and after

| Run | 5198875 | 062b87e (`core_rx` alone) | dc8027e |
|---|---|---|---|
| `clock_stop_jobs`, seed 22 | fail, 52 jobs never returned | pass, 95 flagged (on 062b87e itself) | pass, 95 flagged |
| `clock_stop_jobs`, seeds 1 to 40 | 39 pass | not run | 40 pass |
| `clock_stop`, seed 9 | fail, CTU freed early | fail, CTU freed early | pass |
| `clock_stop`, seeds 1 to 40 | 37 pass (9, 13 and 22 fail) | 39 pass (9 fails) | 40 pass |
| `clock_stop_held`, seeds 1 to 40 | 0 pass (27 leave jobs unanswered, 13 free the CTU early) | 27 pass (13 free the CTU early) | 40 pass |
| `lost_jobs`, `crc_group`, `lost_status`, `clock_loss_held`, seeds 1 to 40 each | not run | not run | 160 pass |
| Top-level regression, 10 bits | 32 of 35 (runs/window-review-cases.md) | not run | 34 of 36 pass, the two that fail are the listed latency misses |
| Top-level regression, 8 bits | not run | not run | 34 of 36 pass, the same two fail on latency alone |
| Link bench | not run | not run | 66 and 70 checks pass with one and two words per entry, 12 model checks |
| Board bench | not run | not run | 241 and 24 checks pass |
| Core bench, 24 runs per width | not run | 24 of 24 pass at each width, and the 21 traces that have a reference are byte-identical to it | no core change since 062b87e |

The sweeps of the 5198875 and 062b87e columns ran the testbench of dc8027e on the older RTL. In the 160 sweep runs that
stop the clock, link up is reported 42.0 µs after the clock returns and the new credit epoch follows within 86.1 µs. In
the regression `clock_stop_jobs` ran at its seed 22 and `clock_stop_held` at 36. `window_edges` and `window_edges_224`
returned all 128 results matching the model and failed only the 500 µs limit, with longest waits of 633.0 µs and 736.6
µs at either width.

## Not run or not covered

- The coverage run, the netlist runs, the group smoke benches, synthesis and place and
  route were not run. The changed `link_rx` logic was not timed. It adds a state and a mux in front of the receive
  queue's read, on the core clock.
- `tools/lint.sh` was run at 208 and 224 rows with the default sample width only. The Icarus four-state run passes.
- A picture start held in the input stages, or cut by any loss, is dropped, and the host model does not send it again
  after the relock, so the board would search later jobs with the previous picture's width and mode. Every top-level case
  sends its one picture start long before the clock stops, so no run reaches this, and the interface does not yet tell
  the host what to do.
- The held words are about 12 in this testbench, with its I/O primitive models and lane skews. On the device the count
  depends on the real gearing and deskew, which were not measured.
