# Top-level testbench

The testbench drives the real top level, `bcw_top`, through its pins only. A host model written in C++ builds the
host-to-board link stream from a test case and hands it, one 48-bit link word at a time, to a SystemVerilog process
that serializes the 12 lanes at 600 Mb/s with a forwarded 300 MHz clock centred in the eye. A second process samples
the two result lanes on both edges of the board's forwarded clock, and the C++ side aligns them on the training
sequence, finds the records and checks every result against the model's expected results. A board-controller model
on the SPI pins sets the board up, runs the scenario's register accesses and reads the counters at the end.

## Running

You run one test with `tb/top/run.sh`, which builds the Verilator model into `build/tb/top/` when a source has
changed, runs it and returns non-zero on any failure. The design sources come from `rtl/files.f`, followed by the
I/O primitive models in `rtl/sim/`. A case with 224 window rows is run on a build for the second release.

```
tb/top/run.sh mixed_random_ra       # a case in tests/cases/
tb/top/run.sh path/to/other.case    # any case file
tb/top/run.sh clock_stop [SEED]     # a scenario, on its own case (see Scenarios)
tb/top/run.sh ci                    # every case and every scenario, as CI runs them
tb/top/run_all.sh [PARALLEL]        # the same, with PARALLEL runs side by side (4)
COVERAGE=1 tb/top/run_all.sh        # the same with line coverage of the RTL
```

The regression leaves out `resume_after`, which only continues a core bench stream: its jobs are numbered on from an earlier picture, and after the board reset the first job must be number 0. Each run prints its progress and ends with `PASS NAME` or `FAIL NAME`. The regression ends with `N passed,
N failed`. `SCENARIO_CASE` selects another case for the scenarios, `TIMEOUT_US` changes the 20 ms limit on
simulated time, and `PLUSARGS` passes options to the simulation (`+pace=50` sends packets on only half of the link
words, which you can use to look past a receive path that cannot take the line rate, and `+verbose` logs every
job packet, result and credit record). A run also stops when no job
has been sent and no result received for 3 ms. The log and any coverage data of a run are kept in
`build/tb/top/runs/`.

## Host model

The host trains for at least 2,048 link words, then sends alignment markers and idle words until the board reports
link up and a credit record of a new epoch arrives. Framed traffic has a marker every 4,096 words with the last job
number the host has issued. For each CTU the host sends the column groups of both lists that the CTU needs and that
are not yet on the board, the CTU samples, its jobs in packets of up to 64 and the CTU end. Column groups and CTU
samples wait for credit, which is the number sent in the epoch less the running total freed. Random runs of idle
words are placed between packets. Samples that lie beyond the picture, which the board must never read, are sent as
random values.

On any link status record other than link up (cause 4) and a refused replay (cause 7), the host cuts the packet in
progress, trains again and waits as at power-up. It then resumes with the first CTU whose end it had not sent, sending the picture start again, that CTU's whole
window as at a row start, its samples and the jobs it had not issued. The packet sequence number restarts at 0 after each training.
A record that arrives while the host trains changes nothing, unless `HostLink::retrain_restarts` is set. The host
then trains for 2,048 words again, counted from the next 16-word boundary of its sequence, as the interface asks of a
host that retrains on every status record. The host resumes once it has seen both link up and the first credit
record of a new epoch, in either order. With `HostLink::resume_before_link_up` set, it resumes on that credit record
alone.

A new credit epoch while the host runs fails the run, with one exception. A loss that core control reads only after
its drain has ended, which a receive reset taken as the drain ends can give, can leave a second epoch queued behind the
one that the host resumed on, and the board reads nothing of the resumed stream before that epoch starts. The host
therefore takes up the next epoch number while it runs when no status record
has arrived since the resume and the epoch's first totals stay within what it sent since the resume. It then counts
everything sent since the resume in that epoch. `relock_drain_loss` fails on such a take-up as well.

A scenario can send the pictures of other cases after its case's own, each at its own size, with the same window rows
and parameter sets. The host sends a picture start before each picture, and numbers each later case's jobs on from
the last job before it.

The host follows the result sequence numbers (bytes 18 and 19 of a result record). A result whose number it has
already received is a duplicate, which it counts and discards before any check. A number that a later result skips,
or that lies below the next-result number of a credit record and has not arrived, is missing. The host then sends a
replay request naming the oldest missing number at the next packet boundary, while it is running or after link up
while it waits for the new epoch, and asks again if numbers are still missing 100 us later. A credit that frees a CTU
whose result is missing is accepted while a replay is outstanding, and the result must still arrive before the end.

Scenarios drive the sequence numbers and replays through these members of `HostLink`, `ResultLink` and `Bench`.

| Member | Use |
|---|---|
| `HostLink::replay_enabled` | Send replay requests for missing numbers (true) |
| `HostLink::replay_delay` | Wait this long, in ps, after a number goes missing before the request (0) |
| `HostLink::request_replay(first)` | Queue a request naming `first` for the next packet boundary |
| `HostLink::replays_sent()` | Replay request packets sent |
| `HostLink::last_replay_time()` | Time at which the last request packet ended on the wire, or -1 |
| `ResultLink::corrupt_result` | Flip one bit in the payload of this result record (counted from 1 in arrival order), so that its CRC fails (0, none) |
| `Bench::duplicate_results` | Results discarded as duplicates by their sequence number |
| `Bench::missing_results` | Sequence numbers found missing, each counted once |
| `Bench::refused_replays` | Status records of cause 7 seen |
| `Bench::refusals_expected` | Status records of cause 7 that the scenario provokes; any other count fails the run (0) |
| `Bench::next_sequence` | The next sequence number the host expects |
| `Bench::records_by_sequence` | Every result record kept, by its sequence number, duplicates included |
| `HostLink::resume_picture` | Send the picture start again when resuming after a relock (true) |
| `HostLink::bare_resumes` | Leave the picture start out of this many resumes after a relock, counted from the first, and send it on later ones (0) |
| `HostLink::check_credits` | Check every group that a credit record frees against the CTUs that need it, and the totals at the end of the stream (false). `PLUSARGS=+check_credits` turns it on for any case or scenario |
| `HostLink::credit_violation` | Send one column group past the 18-slot credit, once (false) |
| `HostLink::hold_after_drop` | After the dropped job packet, send idle words until the next marker and then ask for the clock stop (false) |
| `HostLink::stop_after_jobs`, `HostLink::stop_after_words` | Ask for the clock stop behind the first CTU end, once a third of the jobs are sent, whose job packet before it holds at least this many jobs, after this many idle words (0, none) |
| `Bench::held_first`, `Bench::held_last` | First and last job number of that job packet (-1) |
| `ResultLink::result_starts` | Every result record from its first byte, with the bytes received before it ended or training cut it and whether its CRC was good |
| `ResultLink::corrupt_flagged` | Flip one bit in the payload of the next result record flagged `LINK_LOSS` instead (false) |
| `ResultLink::corrupted_job` | Job number of the record that `corrupt_result` or `corrupt_flagged` spoiled (-1) |
| `ResultLink::corrupted_sequence`, `ResultLink::corrupted_time` | Sequence number of that record and the time of its first byte (-1) |
| `HostLink::last_link_up_time()` | Time at which the last link up record (cause 4) arrived, or -1 |
| `HostLink::last_resume_time()` | Time at which the last first credit of a new epoch arrived, or -1 |
| `HostLink::epochs_seen` | Every credit epoch with the time of its first record, of the host's resume on it and of its take-up while the host ran (-1 where none) |
| `HostLink::slot_reuses` | Every column group that took the ring slot of an earlier group of the epoch, with the earlier group and the time the host began to wait for the slot |
| `HostLink::report_ctu_order(require)` | Print the order in which the epoch's CTUs finished and were freed and the slots taken again after an overtaken CTU was freed, and fail unless a CTU overtook another when `require` is set |
| `Bench::markers` | Every alignment marker sent, with its time and job number |
| `HostLink::retrain_restarts` | Train 2,048 words again on a status record that arrives during training (false) |
| `HostLink::count_epoch_jobs` | Fail when a credit record counts more jobs received than the host sent in its epoch, or a new epoch starts above 0 (false) |
| `HostLink::status_wait_limit` | Fail when link up and every status record stay away this long, in ps, after the host's training (0, none) |
| `HostLink::last_training_end()` | Time at which the host's last training ended, or -1 |
| `HostLink::corrupt_jobs_crc` | Flip one bit in bits 31:0 of the CRC word of the first jobs packet after the first result, once (false) |
| `HostLink::corrupt_before_marker` | Send idle words ahead of that packet so that its CRC word leaves this many link words before a marker (0, no aim) |
| `HostLink::skip_marker` | Leave out the first marker after the first result, sending the next word of the stream in its place, once (false) |
| `HostLink::spoil_marker` | Flip one bit in bits 31:0 of this marker, counted from 1 after the training that follows the left-out marker (0, none) |
| `Bench::link_fault_time` | Time of the corrupted jobs packet, the left-out marker or the retrain request, -1 before it |
| `Bench::restart_stream(seed)` | Start the host again from job 0 with its settings, as after a reboot, and forget the jobs and result numbers of the earlier stream |
| `Bench::board_reset_release` | Time at which a board reset in mid-run ended, or -1. Until the host's next training ends, only status records of causes 1 and 5 and credit records at zero may arrive, and the first result after it must carry number 0 |
| `Bench::training_resets` | Every board reset of `reset_board_training` and receive reset of `reset_receive_training`, with its release (the end of the DOMAIN_RESET write), the host's training start, the link up time, FRAMING_LOSSES after the relock (for a receive reset its rise since before the reset) and the host's trainings up to the next reset |
| `HostLink::retrain()` | Train at the next word, as on a status record |
| `Bench::add_picture(path)`, `Bench::later_pictures` | Send the picture of another case after the case's own |
| `Bench::report_stream_times()` | Print when each picture's start went out and its last result came back, and the time from the first picture start to the last result |
| `Bench::flag_later_pictures` | Let the later pictures' jobs come back `LINK_LOSS` with no fault (false) |
| `HostLink::bad_picture_start` | Flip one bit of the CRC word of this picture start packet, counted from 0 (-1, none) |
| `HostLink::misnumbered_group` | Number this column group packet, counted from 1, one above the next expected, under a good CRC (-1, none) |
| `HostLink::hold_retraining`, `HostLink::send_while_held` | Keep a retraining that a status record asked for waiting, and send only markers and idle words meanwhile, or packets as well (false, false). With a misnumbered group, the hold ends at the next CTU end |
| `HostLink::spoiled_time`, `HostLink::first_dropped_job` | Time of the spoiled picture start or the misnumbered group, and the first job sent behind that group (-1) |
| `Bench::scenario_busy` | Keep the run going after the last result until the scenario has ended (false) |
| `Bench::status_time(cause, index)`, `Bench::status_count(cause)` | Time and count of the status records of a cause |
| `Bench::register_checks` | Register reads that the scenario timed against a record |
| `Bench::cut_first`, `Bench::cut_jobs` | Position of the first job, and the job count, of the job packet that `reset_receive_cut_jobs` aims its receive reset at (-1, 0) |
| `Bench::cut_time` | Time at which core control reached the step of the packet that a cut scenario waits for (-1) |
| `Bench::cut_seen` | The reset cut the aimed packet after core control had taken part of it, and before its end or any commit (false) |
| `HostLink::resume_before_link_up` | Resume on the first credit record of a new epoch (1 or later) after training, whether or not link up has arrived (false) |
| `HostLink::corrupt_next_jobs` | Flip one bit in bits 31:0 of the CRC word of the next jobs packet, once, with or without a result (false) |
| `HostLink::stage()` | Where the host stands in a relock: training, before link up, draining (link up seen, no new epoch), resuming or running |
| `HostLink::training_words()`, `HostLink::words_since_marker()` | Words sent in the current training, or since the first marker after it (-1 outside) |
| `HostLink::training_starts`, `HostLink::training_ends`, `HostLink::training_at(time)` | First word of every training, from power-up, the last word of each, and whether the host trained at a time |
| `Bench::timed_resets` | Every receive reset of `reset_receive_in_training` and `relock_drain_loss`, with the moment aimed at, the host's stage and the time of the last SCLK edge of its write |
| `Bench::relock_after(time)` | Time of the first link up record after the first status record that asks for a retrain after a time, or -1 |

| Setting | Value |
|---|---|
| Lane skew | 0 to 10 bit times, plus 0, 60, 120 or 180 ps, drawn from the seed |
| Forwarded clock | 300 MHz, offset up to 80 ppm from nominal, plus a 20 ppm sine wander with a 200 to 400 us period (25 ppm fast at odd seeds and slow at even ones, without wander, in `reset_board_training`, `reset_receive_training` and `reset_receive_close`) |
| Board oscillator | 25 MHz exactly |
| SPI clock | 10 MHz |

## Checks

| Check | Rule |
|---|---|
| Result | An unflagged result equals the expected result of its job number exactly |
| Flags | LINK_LOSS or CORE_RESET only on a job in flight during a fault, with index 0, cost 0xFFFFFFFF and the sent vectors, or zero vectors for a job that was never received. A job sent in an epoch before any picture start of that epoch comes back LINK_LOSS |
| Completeness | Every job comes back exactly once after duplicates are discarded by their sequence number |
| Sequence | Result numbers start at 0, every number below a credit's next-result number arrives in the end, and a refused replay fails the run unless the scenario expects it |
| Latency | 500 us from the CTU's last job, or 2 ms for a job caught by a fault |
| Records | Good CRC, known type, reserved bytes zero, no stray bytes outside training |
| Credits | Totals never go back within an epoch, so a record whose totals restart carries the next epoch, and never pass what was sent. A CTU is freed only after its results, records come at most 10.5 us apart, and no group takes the ring slot of a group that an unfinished CTU still reads |
| Group credits (with `check_credits`) | Each group is freed only once the last CTU of its row that needs it has ended and no CTU before that one is held, and ahead of that CTU's results only if no job of it still owed reads the group. The record after the one that frees that CTU frees the group. A group sent in the epoch before its picture start is freed with the first CTU sent after it, when that CTU also came before the picture start, and otherwise once the picture start has been sent and every such CTU has been freed. At the end of the stream the totals equal the groups and CTUs sent in the epoch. The check runs while the host link runs and no status record waits |
| Result link timing | No data edge within 300 ps of a clock edge |
| SPI clock | Every high and low phase of `spi_sclk` from the testbench's own master lasts at least 40 ns while `spi_cs_n` is low |
| Registers | ID, IMAGE, STATUS, the interrupt and every counter against what the testbench counted |

## Scenarios

| Scenario | What happens | What must follow |
|---|---|---|
| `stalls` | Long idle stretches on the host link and two 30 us stops of the core through CONTROL | Every result exact |
| `crc_group` | One sample of a list 0 column group is corrupted after its CRC was computed | A status record within 40 us, a retrain, a job that reads the sample flagged if it was sent before the resume, and RELOCKS 1 |
| `lost_status` | As `crc_group`, and the status record is dropped | A retrain request within 60 us of the dropped record, and RELOCKS 1 |
| `lost_jobs` | The second job packet is dropped, its sequence number and job numbers used up | A status record within 40 us, its jobs flagged LINK_LOSS with zero vectors |
| `clock_stop` | The forwarded clock stops for 100 us | Link up within 2 ms of the restart, CLOCK_LOSSES and RELOCKS counted |
| `clock_stop_jobs` | The forwarded clock stops for 50 us inside the last job packet of a CTU | The cut job's LINK_LOSS result before the credit that frees its CTU |
| `clock_stop_held` | With no idle words between packets, the forwarded clock stops for 50 us 7 idle words behind a CTU end whose job packet holds at least 4 jobs, so that the end of that job packet and the CTU end wait in the board's input stages | A status record after the restart names the job packet's last job as received intact, every job of that packet comes back LINK_LOSS, and the CTU is freed only after those results |
| `drop_credit` | The credit record that frees the last CTU is ignored | The totals repaired within 9 us |
| `reset_receive`, `reset_transmit`, `reset_core` | DOMAIN_RESET of one domain in mid-traffic, with SPI reads across the release | Jobs caught by the reset flagged or exact, later jobs exact |
| `param_commit` | The most used parameter set is rewritten and committed while its jobs run | Each job matches the old or the new set, the new one once it was sent after the commit |
| `credit_violation` | On `ctu_order`, list 0's group 18 is sent while 18 groups are held | A cause-2 status record whose last good job and marker number are no older than the packets sent 1.5 us before the group's header, a retrain, FRAMING_LOSSES 1, CRC_ERRORS 0 and RELOCKS 1 |
| `clock_loss_held` | The second job packet is dropped, the host sends idle words until the next marker carries its jobs, and the forwarded clock stops for 2.5 ms | Every dropped job LINK_LOSS within 2 ms of the stop and before the clock returns |
| `reset_transmit_end` | Eleven transmit resets, each aimed at the end of a result record by the timing of the last SCLK edge of the DOMAIN_RESET write. A record that starts too soon to keep that edge's low phase at half an SPI period is passed over for the next one | At least two within two word clocks of a record's end, no result twice without a replay request, RESULTS_SENT one per job |
| `result_replay` | The 40th result record is spoiled on the result lanes | Its number found missing, a replay request within 123 us of its first byte, the result back and RESULTS_RESENT counted |
| `replay_late` | The 20th result record is spoiled and the host asks for it only after 300 later results | One cause-7 record within 20 us naming the request and an oldest held number 256 below the next, no retrain, REPLAYS_REFUSED 1, the job lost for good |
| `reset_transmit_burst` | Four transmit resets, each written about 1.5 us after the previous one has ended | Every job returned once, RESULTS_SENT one per job |
| `replay_draining` | The forwarded clock stops for 15 us inside CTU 1's last job packet while CTU 0's 128 by 128 CU runs, and the first `LINK_LOSS` result after the clock returns is spoiled on the result lanes | One replay request, ended on the wire after link up and before the new epoch's first credit, the result back once with `LINK_LOSS`, no further training, RESULTS_RESENT counted |
| `ctu_overtake` | CTU 1's 8 by 8 CU stops after pass 2 while CTU 0's four-pass 128 by 128 CU runs | CTU 1 finishes before CTU 0 and is freed after it, and the ring slots of CTU 0's groups are taken again only after CTU 0 is freed |
| `reset_receive_clock_away` | Once every job is sent and two results are back, the forwarded clock stops. 25 us later DOMAIN_RESET bit 0 is written, and the clock returns 30 us after the write | DOMAIN_RESET shows the receive reset in progress until the clock returns, link up and a new credit epoch within 2 ms of the return, every job returned once, searched or flagged, the new epoch's credit records counting only the jobs sent in it, and a CTU freed only after its results |
| `reset_board_clock_stopped` | In mid-stream the forwarded clock stops, and 1 to 30 us later rst_n is low for 2 us. The clock returns 150 us after the reset, and the host starts a new stream from job 0 | Until the host has trained, only status records of causes 1 and 5, credit records at zero, every counter but CORE_CYCLES and every lane monitor at 0. The first result numbered 0, and the new stream as in a run without faults |
| `reset_board_power_up` | Every register and memory starts at all ones, and the host's forwarded clock stays idle from power-up until 200 us after the power-up reset | As `reset_board_clock_stopped`, for the whole run |
| `clock_watch_reset` | In mid-stream the forwarded clock stops, DOMAIN_RESET bit 0 is written 25 us later, and the clock returns 30 us after the write | As `reset_receive_clock_away`, and one cause-1 record and CLOCK_LOSSES 1 for the one loss, read before the clock returns and at the end |
| `clock_watch_board` | As `reset_board_clock_stopped`, with rst_n low 15 us into the stop, after the loss was reported. Later in the new stream the clock stops again for 50 us | As `reset_board_clock_stopped`, no cause-1 record between the board reset and the second stop, and one cause-1 record and CLOCK_LOSSES 1 for the second stop |
| `relock_crc_error` | With no lane skew, one bit in bits 31:0 of the CRC word of the first jobs packet after the first result is flipped. The CRC word leaves 700 link words before a marker, so that the marker falls about 4.2 us into the host's training. The host trains again on every status record | Link up and a new credit epoch within 2 ms of the packet, link up or a status record within 100 us of the end of every training, every job returned once, CRC_ERRORS 1, FRAMING_LOSSES 0 and RELOCKS 1 |
| `relock_marker_error` | After the first result the host leaves one marker out. Its second marker after the training that follows has one bit wrong in bits 31:0, and every later marker is good | Link up and a new credit epoch within 2 ms of the left-out marker, link up or a status record within 100 us of the end of every training, every job returned once, CRC_ERRORS 0, FRAMING_LOSSES at least 1 and RELOCKS 1 |
| `relock_retrain_request` | Once the host has sent every job, with results still owed, CONTROL bit 1 is written while the receiver is framed between packets, and the host trains at once on the cause-5 record | Link up and a new credit epoch within 2 ms of the write, link up or a status record within 100 us of the end of every training, every job returned once, CRC_ERRORS, FRAMING_LOSSES and RELOCKS 0 |
| `picture_start_crc` | `picture_switch_ld`, low delay, follows `picture_switch_ra`, random access. The second picture start goes out with one bit of its CRC word flipped, and the host retrains and resumes with that picture's start and first CTU as the interface says | A cause-3 status record, a retrain, and every job of the second picture as the model gives it |
| `picture_start_missed` | As `picture_start_crc`, but the host resumes without the picture start | Every job of the second picture flagged `LINK_LOSS`, none searched with the first picture's mode |
| `group_order` | The fourth column group goes out numbered one above the next expected, under a good CRC. The host holds its retraining and sends on up to the CTU end | A cause-3 status record within 40 us, `CRC_ERRORS` 1, the jobs sent behind the group never received (`LINK_LOSS` with zero vectors, left out of `JOBS_RECEIVED` and of the status records' last good job), a retrain and every job answered once |
| `status_interrupt` | After the last result, `IRQ_STATUS` is cleared and a replay request names the number 9 above the next new one. `IRQ_STATUS` is cleared again, and the forwarded clock stops until the board repeats its retrain request | `IRQ_STATUS` bit 0 set 3 us after the cause-7 record, the cause-1 record and the repeated cause-5 record, and clear after each clearing write |
| `credit_violation_held` | As `credit_violation`, and the host holds its retraining, sending only markers and idle words, until it has read `FRAMING_LOSSES` 4 us after the cause-2 record | `FRAMING_LOSSES` 1 at that read and at the end, CRC_ERRORS 0, RELOCKS 1, and a retrain |
| `reset_board_training` | With the forwarded clock running, rst_n is low for 2 us in mid-stream every 400 us from the power-up release, 16 times. The host goes on sending through the reset and starts again from job 0 as rst_n rises, training from 0 to 15 link words later, one word more at each reset. Before each reset every lane is delayed by whole bits so that it needs bit offset 0 by its LANE_MONITOR byte, at every second reset with one skew for all lanes | After every reset link up on the host's first training, no cause-2 record and FRAMING_LOSSES 0 after the relock. At the end FRAMING_LOSSES 0 and the last stream as in a run without faults |
| `reset_receive_training` | With the forwarded clock running, DOMAIN_RESET bit 0 is written in mid-stream every 400 us from the power-up release, 8 times. The host retrains 100 ns plus 0 to 7 link words after the write has ended, one word more at each reset, before the word side leaves its reset. At the start of that wait, with the receive domain in reset, the lanes are delayed as in `reset_board_training` | After every reset link up on the host's first training, no cause-2 record up to the next reset and no rise of FRAMING_LOSSES. At the end FRAMING_LOSSES and RELOCKS 0, and every job returned once, searched as the model gives it or flagged |
| `reset_receive_close` | As `reset_receive_training`, with 16 receive resets 200 us apart from 400 us on. A reset whose slot has passed is taken 10 us after the relock before it | As `reset_receive_training` |
| `reset_receive_cut_jobs` | With the forwarded clock running, once the first credit epoch has begun, a write of DOMAIN_RESET bit 0 is shifted up to its last bit and held there. Its last SCLK edge comes as core control pushes the fourth job of the first job packet of at least 32 jobs. The host sends on until the status record, relocks and resumes with more job packets. The group credits are checked | Core control takes some but not all of the packet's jobs and commits nothing before the new epoch, or the run fails at the relock. Every job from the cut packet on that was sent before the resume returns once, `LINK_LOSS` with zero vectors. Every job is returned once and every CTU freed after its results |
| `reset_receive_cut_ctu` | As `reset_receive_cut_jobs`, with the last SCLK edge at core control's fourth CTU buffer write of the first CTU samples packet taken while the other CTU buffer holds a CTU with at least 16 jobs outstanding | Core control closes the packet at a link event before its last write, or the run fails at the relock. Every job issued before the cut returns searched as the model gives it, any job sent from the cut on before the resume `LINK_LOSS` with zero vectors, every job is returned once and every CTU freed after its results, and the group credits hold |
| `reset_receive_cut_group` | As `reset_receive_cut_jobs`, with the last SCLK edge at core control's fourth window row write of the first column group taken while a CTU with at least 16 jobs outstanding is held | As `reset_receive_cut_ctu`, for the group's rows |
| `reset_receive_in_training` | With the forwarded clock running, each DOMAIN_RESET bit 0 write is held on its last bit and taken at a moment of the host's relock. A CRC error in the job packet behind the first CTU's 128 by 128 job starts a relock, which takes a reset at word 256 of the training, one 1 us after link up while the board drains, one 1 us after the next link up and one at word 1,792 of the training that follows. A reset in mid-traffic then starts a relock with a reset at word 2,000 of the training and one 2,048 words after the next training's first marker. Once every job is sent, 16 relocks take a reset at training words 1,502 to 1,517, and 17 more take one 16 to 0 words before the second marker. The host resumes on a new epoch's first credit alone, and the group credits are checked | A cause-5 record after every reset, and link up after that record within 100 us of every reset that no later one overtakes, with two markers sent since the reset. The limit is the reset's 52 control cycles (1.04 us), under 1 us for its record, one repeat interval (54.6 us) when the record reaches the host while it trains, 2,048 words of training (13.7 us), one marker interval (27.3 us) and under 1 us for the link up record, 98.6 us in all. Every job returned once, as the model gives it or `LINK_LOSS` and never `CORE_RESET`, no CTU freed before its results, CRC_ERRORS 1, FRAMING_LOSSES 0 and RELOCKS at most 1. Every resume follows the link up record of the host's latest training, or has that record as the next status record within 1 us, and no status record asking for a retrain follows a resume unless a receive reset or the CRC error came between them |
| `relock_drain_loss` | As the start of `reset_receive_in_training`, with one receive reset only, 1 us after the link up of the relock that the CRC error starts, while the board drains. No fault follows. The host resumes on link up and a new epoch's first credit in either order, and the group credits are checked | The reset taken while the host waits for the new epoch after link up, and a result of the old epoch after the link up record of the host's training after the reset, so that the drain outlasts that training, or the run fails as not reached. Then the first credit of the epoch that the drain starts after that link up record, one resume of the host, on that epoch, no training after it and no epoch beginning while the host runs, whether the host takes it up or not. The reset as in `reset_receive_in_training`, every job returned once, as the model gives it or `LINK_LOSS` and never `CORE_RESET`, no CTU freed before its results, the final totals equal to everything sent since the resume, CRC_ERRORS 1, FRAMING_LOSSES 0 and RELOCKS 1 |
| `resume_without_picture_narrow` | `picture_switch_ra_128`, one CTU, then `picture_switch_ld`, 256 by 128, whose picture start goes out with one bit of its CRC word flipped, then `picture_switch_ra`. The host retrains and resumes with the low-delay picture's first CTU without its picture start, then its second CTU, then the last picture with its own start. The group credits are checked | A cause-3 status record, the low-delay picture's jobs `LINK_LOSS`, every job of the last picture as the model gives it, and the group credits |
| `resume_without_picture_wide` | As `resume_without_picture_narrow`, with the three-CTU `picture_switch_ra_384` first | As `resume_without_picture_narrow` |
| `resume_without_picture_long` | As `resume_without_picture_narrow`, with `picture_switch_ra_640`, two rows of five CTUs, first and twice more after the low-delay picture, all in the epoch of the resume. The stream time is printed | As `resume_without_picture_narrow`, for both later pictures |
| `picture_switch_long` | The pictures of `resume_without_picture_long` with no fault, for its stream time | Every result exact, and the group credits |

The first twelve scenarios of the table run on `mixed_random_ra`. `credit_violation`, `credit_violation_held` and
`ctu_overtake` run on `ctu_order`, whose host waits for a ring slot, `replay_draining` on `page_contention`, whose large
CU keeps the board draining well after the relock, `reset_receive_clock_away` and `reset_board_power_up` on
`crossfade_ra`, whose host has sent every job while results are still owed and whose setup ends early, the other
receive reset and relock scenarios on `mixed_random_ra`, `picture_start_crc`, `picture_start_missed`, `group_order` and
`status_interrupt` on the short `picture_switch_ra`, the scenarios of a resume without the picture start and
`picture_switch_long` on the first picture named for them, and the other link scenarios on `small_nobcw_stream`,
which meets the 500 us limit.
`reset_board_training` runs on `mixed_random_ra`, whose host is still sending its window when each reset comes. With
every lane at bit offset 0 the lanes can align before the receive gearing restarts after the reset, and the clock's
slip of three edge clock periods between resets makes every such restart move each lane's word boundary by two bits.
The run prints one line per reset and reports a failure for every reset that lost the framing.
`reset_receive_training` runs on `mixed_random_ra` with the same clock. The host's stream goes on through every
receive reset and resumes after it, so the later resets come after the host has sent its last job, which the run
notes. Each reset waits for the new credit epoch of the one before, which can follow more than 200 us after link up
while the core drains the old epoch.
`reset_receive_cut_jobs` times its reset from inside the design. `tb_top` watches the job store port of core_rx
(`push_valid`, `push_ready`, `push_job` and `commit`) through hierarchical references, and the host model gives the
job packet of each pushed job. Core control takes four more jobs after the last SCLK edge before the reset closes the
receive queue, so eight of the packet's jobs are taken at seeds 1 to 6 at both sample widths (commit 6f922d5).
`reset_receive_cut_ctu` watches the CTU buffer port (`ctu_write_valid`, `ctu_write_buffer`, `ctu_write_y` and
`ctu_write_x8`) and the CTU records (`ctu`), and `reset_receive_cut_group` the window row port (`win_wr_valid`,
`win_wr_row` and `win_wr_slot`). A write is counted to the cut packet by its CTU buffer or its group's ring slot.
Both scenarios note the entry that closes the packet from `take`, `in_packet`, `in_ctu` or `in_group`, `link_event`
and `ending`. At seeds 1 to 6 at both sample widths, CTU (0, 1) is cut after 18 or 19 of its 2,048 writes and
list 0's group 0 of CTU row 1 after 11 or 12 of its 208 rows (commit 2632ca6). The status record reaches the
host while it still sends the cut packet, so no job goes out between the cut and the resume.
`reset_receive_in_training` shifts each DOMAIN_RESET write up to its last bit ahead of its moment, because a whole
write takes 5.6 us, and clocks the last bit in once the host reaches the moment. The board sends a receive reset's
cause-5 record when the word side has left its reset, about 1.4 us after the write, so the record of a reset late in
the training reaches the host while it still trains and draws no training. The link then comes up only after the
repeated record. A link up record can also follow a reset by about 0.5 us for framing found before it, because an
event raised before the close is still reported, and such a record ends no relock. The documents do not say whether
the relock after the CRC error counts in RELOCKS once a receive reset has interrupted it, so RELOCKS is held to at
most 1. At seeds 1 to 6 at both widths (commit 03dca8f) the lanes still align after a reset at training word 1,506
and not after one from word 1,513 on.
At seeds 1 to 6 at both widths (testbench of 646e6b6 on the RTL of 57a7078), the losses of the first relock hold its new
epoch until the link up of the host's last training, and the host resumes 601.8 to 602.3 us into the run. An epoch that
starts on link up with the job store empty sends its first credit 0.16 us ahead of the link up record, which the resume
check allows for.
On the RTL of 57a7078 the last reset of the marker sweep, taken on the second marker, failed the resume check at
seeds 1, 3, 4 and 6 at 10 bits and 3, 4 and 6 at 8 bits. The old framing's link up event still waited in core
control's front register when the receive queue's read side entered its reset, and with the job store empty the new
epoch started with the receiver in reset. Since 642225c core control holds the epoch from a queue reset until the
queue offers an entry, and the scenario passes (runs/drain-loss-epoch.md).
In `relock_drain_loss` at seeds 1 to 6 at both widths (testbench of 646e6b6 on the RTL of 57a7078), the receive
reset comes 447 to 454 us into the run. Link up of the host's training after it follows 42.8 to 42.9 us later. The old
epoch's last result arrives about 29 us after that link up record and the new epoch's first credit 0.16 us after that
result, 29.4 to 29.9 us after the link up record. The host resumes once and no later epoch begins. On the RTL of
48b4d22, whose core control read no link event while it drained, the next epoch began 0.16 us after the resume and the
host took it up, which now fails the run.
`reset_board_power_up` runs with `+verilator+rand+reset+1` and stops at the third error instead of the first,
because two of the design's own simulation checks fire on the all-ones state before its resets take hold. Random
initial values (`+verilator+rand+reset+2`) are not used, because the design's checks of duplicated registers that
are never reset then fire in every cycle.

## Other runs

`tb/icarus/run.sh` runs the top level in Icarus for a short time after reset and fails if `tx_clk`, `tx_data`,
`irq_n` (with a pull-up) or `spi_miso` during a read is X or Z. `tb/netlist/run.sh` takes the synthesis result of
`flow/synth.sh`, writes it as Verilog and runs the testbench on it with the Yosys ECP5 simulation cells and a model
of the unregistered MULT18X18D. A netlist keeps no core_rx, so its build defines `BCW_NETLIST`, which leaves out
the watch of the three `reset_receive_cut_` scenarios, and they fail there.
