// DPI entry points of the top-level testbench
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "tb_bench.hpp"

using tb::bench;

namespace {

std::string work_folder = ".";
std::vector<std::pair<uint32_t, uint32_t>> setup_writes;
std::vector<std::pair<uint32_t, uint32_t>> commit_writes;

uint32_t param_address(int set, int reg) { return 0x100 + 0x20 * set + 4 * reg; }

// pick the set that most jobs use
int busiest_set() {
  int count[4] = {0, 0, 0, 0};
  for (const tb::Job& j : bench->test_case.jobs) count[j.set & 3]++;
  int best = 0;
  for (int s = 1; s < 4; s++)
    if (count[s] > count[best]) best = s;
  return best;
}

// expected results after a commit of changed values
bool prepare_commit(const std::string& model) {
  const tb::Case& c = bench->test_case;
  int set = busiest_set();
  tb::ParamSet changed = c.params[set];
  changed.lambda = changed.lambda * 3 + 16;
  for (int i = 0; i < 16; i++) changed.mvd_bits[i] = changed.mvd_bits[i] + i / 2;
  changed.idx_bits[0] = changed.idx_bits[0] + 3;

  // write the case with the changed set
  std::ifstream in(c.path);
  std::string alternate_case = work_folder + "/commit.case";
  std::ofstream out(alternate_case);
  std::string line;
  std::string folder = c.path.substr(0, c.path.find_last_of('/') + 1);
  if (folder.empty() || folder[0] != '/') {
    char* real = realpath(folder.empty() ? "." : folder.c_str(), nullptr);
    folder = std::string(real ? real : ".") + "/";
    free(real);
  }
  while (std::getline(in, line)) {
    std::istringstream fields(line);
    std::string key;
    fields >> key;
    int number = -1;
    if (key == "param" && (fields >> number) && number == set) continue;
    if (key == "samples") {
      std::string path;
      fields >> path;
      if (path[0] != '/') path = folder + path;
      out << "samples " << path << "\n";
      continue;
    }
    out << line << "\n";
  }
  out << "param " << set << " " << changed.lambda;
  for (int i = 0; i < 16; i++) out << " " << changed.mvd_bits[i];
  for (int i = 0; i < 5; i++) out << " " << changed.idx_bits[i];
  out << "\n";
  out.close();

  std::string alternate_expected = work_folder + "/commit.exp";
  std::string command = model + " run " + alternate_case + " > " + alternate_expected;
  bench->note("running %s", command.c_str());
  if (model.empty() || std::system(command.c_str()) != 0) {
    bench->fail("cannot run the model for the changed parameter set");
    return false;
  }
  std::string error;
  if (!tb::read_expected(alternate_expected, bench->alternate, error) ||
      bench->alternate.size() != c.jobs.size()) {
    bench->fail("cannot read %s: %s", alternate_expected.c_str(), error.c_str());
    return false;
  }
  int differ = 0;
  for (size_t i = 0; i < c.jobs.size(); i++)
    if (bench->alternate[i].cost != c.expected[i].cost || bench->alternate[i].index != c.expected[i].index) differ++;
  bench->note("set %d changes the result of %d of %zu jobs", set, differ, c.jobs.size());
  if (differ == 0) bench->fail("the changed set %d changes no result, so the commit is not observable", set);
  bench->alternate_set = set;
  std::vector<uint32_t> values = tb::param_registers(changed);
  for (size_t r = 0; r < values.size(); r++) commit_writes.push_back({param_address(set, int(r)), values[r]});
  commit_writes.push_back({0x0F0, 1u << set});
  return true;
}

}  // namespace

extern "C" {

int tb_init(const char* case_path, const char* test, int seed, const char* model, const char* folder) {
  bench = new tb::Bench();
  work_folder = folder;
  if (!bench->load(case_path, test, uint64_t(seed))) return 1;
  std::string name = test;
  tb::HostLink& host = bench->host;
  tb::Case& c = bench->test_case;

  // parameter sets that differ from the reset values
  for (int s = 0; s < 4; s++) {
    if (!c.params[s].given) continue;
    std::vector<uint32_t> values = tb::param_registers(c.params[s]);
    for (size_t r = 0; r < values.size(); r++) setup_writes.push_back({param_address(s, int(r)), values[r]});
  }

  // scenario settings
  host.credit_gap_limit = 10500000;
  bench->setup_report_scenario(name);
  if (name == "stalls") {
    host.stall_percent = 4;
    host.stall_max_words = 3000;
  } else if (name == "crc_group" || name == "lost_status") {
    size_t target = c.jobs.size() / 2;
    while (target + 1 < c.jobs.size() && c.expected[target].status != 0) target++;
    if (c.jobs.empty() || c.expected[target].status != 0) {
      bench->fail("case has no searched job to corrupt");
      return 1;
    }
    const tb::Job& j = c.jobs[target];
    host.crc_group_target = int(target);
    bench->must_flag = int(target);
    bench->crc_list = 0;
    bench->crc_row = j.y >> 7;
    bench->crc_group = std::clamp(j.x + (j.mv[0][0] >> 2), 0, c.width - 1) / 24;
    bench->drop_next_status = name == "lost_status";
  } else if (name == "lost_jobs") {
    host.lost_jobs_target = 1;
  } else if (name == "result_replay") {
    bench->result_link.corrupt_result = 40;
  } else if (name == "replay_late") {
    bench->result_link.corrupt_result = 20;
    host.replay_enabled = false;
    bench->refusals_expected = 1;
  } else if (name == "replay_draining") {
    bench->result_link.corrupt_flagged = true;
  } else if (name == "credit_violation") {
    host.credit_violation = true;
  } else if (name == "clock_loss_held") {
    host.lost_jobs_target = 1;
    host.hold_after_drop = true;
  } else if (name == "clock_stop_held") {
    host.stop_after_jobs = 4;
    // The receiver's input stages hold about 12 link words, and the loss reaches its parser about 6 word clocks
    // after the clock returns, so only a CRC word sent 6 to 11 words before the stop is parsed then. With no idle
    // words between packets, the CTU end's CRC word is 7 words and the job packet's 10 words before the stop.
    host.stop_after_words = 7;
    host.idle_percent = 0;
  } else if (name == "reset_receive_clock_away" || name == "clock_watch_reset" || name == "reset_board_clock_stopped" ||
             name == "clock_watch_board" || name == "reset_board_training" || name == "reset_receive_training" ||
             name == "reset_receive_close" || name == "reset_receive_cut_jobs" || name == "reset_receive_cut_ctu" ||
             name == "reset_receive_cut_group") {
    host.retrain_restarts = true;
    host.count_epoch_jobs = true;
    if (name == "reset_receive_cut_jobs" || name == "reset_receive_cut_ctu" || name == "reset_receive_cut_group")
      host.check_credits = true;
  } else if (name == "reset_receive_in_training") {
    // The host follows the interface: a status record that reaches it while it trains draws no new training, and
    // the first credit record of a new epoch ends its wait whether or not link up has been reported.
    host.resume_before_link_up = true;
    host.count_epoch_jobs = true;
    host.check_credits = true;
    host.status_wait_limit = 100 * tb::kMicrosecond;
  } else if (name == "relock_drain_loss") {
    // The host keeps its default resume, on link up and a new epoch's first credit in either order.
    host.count_epoch_jobs = true;
    host.check_credits = true;
    host.status_wait_limit = 100 * tb::kMicrosecond;
  } else if (name == "relock_crc_error" || name == "relock_marker_error" || name == "relock_retrain_request") {
    host.retrain_restarts = true;
    host.count_epoch_jobs = true;
    host.status_wait_limit = 100 * tb::kMicrosecond;
    host.corrupt_jobs_crc = name == "relock_crc_error";
    host.corrupt_before_marker = name == "relock_crc_error" ? 700 : 0;
    host.skip_marker = name == "relock_marker_error";
    host.spoil_marker = name == "relock_marker_error" ? 2 : 0;
  } else if (name == "drop_credit") {
    host.drop_last_ctu_credit = true;
  } else if (name == "param_commit") {
    if (!prepare_commit(model)) return 1;
  }
  return 0;
}

long long tb_host_word(long long now) { return (long long)bench->host.next_word(now); }

void tb_tx_bits(long long now, int bits) { bench->result_link.bits(now, bits); }

int tb_done() { return bench->host.finished() && bench->all_returned() && !bench->scenario_busy; }

int tb_all_returned() { return bench->all_returned(); }

long long tb_jobs_issued() { return bench->host.jobs_issued(); }

int tb_job_count() { return int(bench->test_case.jobs.size()); }

int tb_results() { return bench->results_total; }

int tb_link_up_count() { return bench->host.link_up_count(); }

int tb_status_count() { return bench->status_records; }

int tb_result_link_trainings() { return bench->result_link.trainings(); }

int tb_window_rows() { return bench->test_case.window_rows; }

int tb_setup_count() { return int(setup_writes.size()); }

long long tb_setup_write(int i) {
  return (long long)((uint64_t(setup_writes[size_t(i)].first) << 32) | setup_writes[size_t(i)].second);
}

int tb_commit_count() { return int(commit_writes.size()); }

long long tb_commit_write(int i) {
  return (long long)((uint64_t(commit_writes[size_t(i)].first) << 32) | commit_writes[size_t(i)].second);
}

void tb_commit_times(long long start, long long end) {
  bench->commit_start = start;
  bench->commit_end = end;
}

void tb_hold_traffic(int hold) { bench->host.hold = hold != 0; }

void tb_verbose(int on) { bench->verbose = on != 0; }

void tb_check_credits() {
  bench->host.check_credits = true;
  bench->note("checking every freed group against the CTUs that need it");
}

void tb_pace(int percent) { bench->host.pace_percent = std::clamp(percent, 1, 100); }

void tb_fault_open(int kind, long long now) { bench->fault_open(tb::Fault(kind), now); }

void tb_fault_close(int kind, long long now) { bench->fault_close(tb::Fault(kind), now); }

int tb_in_last_job_packet() { return bench->host.in_last_job_packet(); }

int tb_stop_clock_request() { return bench->host.stop_clock_requested(); }

int tb_late_replay(long long now) { return bench->late_replay(now); }

int tb_result_start_count() { return int(bench->result_link.result_starts.size()); }

long long tb_result_start_time(int index) { return bench->result_link.result_starts[size_t(index)].time; }

int tb_result_start_bytes(int index) { return bench->result_link.result_starts[size_t(index)].bytes; }

int tb_result_start_good(int index) {
  const tb::ResultLink::ResultStart& start = bench->result_link.result_starts[size_t(index)];
  return start.good && start.bytes == 24;
}

void tb_aimed_reset(int index, long long sclk, long long stop) { bench->aimed_resets.push_back({index, sclk, stop}); }

void tb_clock_times(long long stop, long long restart) {
  bench->clock_stop_time = stop;
  bench->clock_restart_time = restart;
}

int tb_host_finished() { return bench->host.finished(); }

int tb_resumes() { return bench->host.resumes(); }

long long tb_link_fault_time() { return bench->link_fault_time; }

void tb_set_link_fault_time(long long now) { bench->link_fault_time = now; }

void tb_board_reset(long long start, long long release) {
  bench->board_reset_start = start;
  bench->board_reset_release = release;
}

void tb_restart_stream(int seed) { bench->restart_stream(uint64_t(seed)); }

// Close the record of the earlier reset with the trainings since it. A receive reset keeps the host's stream and
// its count of trainings, and a board reset starts both again.
void tb_training_reset(long long start, long long release, long long training_start) {
  if (!bench->training_resets.empty()) {
    tb::Bench::TrainingReset& earlier = bench->training_resets.back();
    earlier.trainings = bench->host.trainings() - earlier.trainings_before;
  }
  tb::Bench::TrainingReset reset;
  reset.start = start;
  reset.release = release;
  reset.training_start = training_start;
  if (bench->test_name == "reset_receive_training" || bench->test_name == "reset_receive_close")
    reset.trainings_before = bench->host.trainings();
  bench->training_resets.push_back(reset);
}

void tb_host_retrain() { bench->host.retrain(); }

void tb_training_relocked(int framing_losses) {
  tb::Bench::TrainingReset& reset = bench->training_resets.back();
  reset.framing_losses = framing_losses;
  reset.link_up = bench->host.last_link_up_time();
}

void tb_fail(const char* message) { bench->fail("%s", message); }

void tb_note(const char* message) { bench->note("%s", message); }

// compare the board's counters with what the testbench saw
void tb_check_counters(int jobs_received, int results_sent, int results_flagged, int crc_errors, int framing_losses,
                       int clock_losses, int relocks, int port_busy, int core_cycles) {
  tb::Bench& b = *bench;
  int delivered = 0, with_flags = 0;
  for (size_t i = 0; i < b.jobs.size(); i++) {
    if (!b.jobs[i].lost) delivered++;
    for (const tb::Record& r : b.jobs[i].results)
      if (r.u8(4) != 0) with_flags++;
  }
  b.note("counters: jobs %d, results %d, flagged %d, CRC errors %d, framing %d, clock %d, relocks %d, port busy %d, "
         "core cycles %d",
         jobs_received, results_sent, results_flagged, crc_errors, framing_losses, clock_losses, relocks, port_busy,
         core_cycles);
  std::string name = b.test_name;
  bool link_fault = name == "clock_stop" || name == "clock_stop_jobs" || name == "reset_receive" ||
                    name == "reset_core" || name == "crc_group" || name == "lost_status" || name == "lost_jobs" ||
                    name == "credit_violation" || name == "clock_loss_held" || name == "replay_draining" ||
                    name == "clock_stop_held" || name == "reset_receive_clock_away" || name == "clock_watch_reset" ||
                    name == "clock_watch_board" || name == "relock_crc_error" || name == "relock_marker_error" ||
                    name == "relock_retrain_request" || name == "reset_receive_training" ||
                    name == "reset_receive_close" || name == "reset_receive_cut_jobs" ||
                    name == "reset_receive_cut_ctu" || name == "reset_receive_cut_group" ||
                    name == "reset_receive_in_training" || name == "relock_drain_loss";
  bool transmit_reset = name == "reset_transmit" || name == "reset_transmit_end" || name == "reset_transmit_burst";

  // A bad picture start or a misnumbered group leaves jobs unreceived, and the host's training can then meet a framed
  // receiver. A column group past the credit counts as a framing loss.
  bool bare_resume = name == "resume_without_picture_narrow" || name == "resume_without_picture_wide" ||
                     name == "resume_without_picture_long";
  link_fault = link_fault || name == "picture_start_crc" || name == "picture_start_missed" || name == "group_order" ||
               name == "status_interrupt" || name == "credit_violation_held" || bare_resume;
  if (name == "group_order" && jobs_received != delivered)
    b.fail("JOBS_RECEIVED is %d after the misnumbered group, %d jobs delivered", jobs_received, delivered);
  int returned = 0;
  for (const tb::JobState& s : b.jobs) returned += !s.results.empty();
  if ((name == "reset_transmit_end" || name == "reset_transmit_burst") && results_sent != returned)
    b.fail("RESULTS_SENT is %d after the aimed transmit resets, %d jobs returned", results_sent, returned);
  // the result lost after a refused replay was sent whole once
  int unseen = name == "replay_late" ? 1 : 0;
  if (!transmit_reset && results_sent != b.results_total + unseen)
    b.fail("RESULTS_SENT is %d, %d result records seen", results_sent, b.results_total);
  if (!transmit_reset && results_flagged != with_flags)
    b.fail("RESULTS_FLAGGED is %d, %d flagged records seen", results_flagged, with_flags);
  if (!link_fault && jobs_received != delivered)
    b.fail("JOBS_RECEIVED is %d, %d jobs delivered", jobs_received, delivered);
  if (link_fault && jobs_received > int(b.jobs.size()))
    b.fail("JOBS_RECEIVED is %d, more than the %zu jobs sent", jobs_received, b.jobs.size());
  bool crc_fault = name == "crc_group" || name == "lost_status" || name == "lost_jobs";

  // one packet of each of these scenarios fails its CRC or is handled as if it did
  crc_fault = crc_fault || name == "relock_crc_error" || name == "picture_start_crc" || name == "picture_start_missed" ||
              name == "group_order" || bare_resume || name == "reset_receive_in_training" ||
              name == "relock_drain_loss";
  bool violation = name == "credit_violation" || name == "credit_violation_held";
  if (crc_fault ? crc_errors != 1 : crc_errors != 0) b.fail("CRC_ERRORS is %d", crc_errors);
  if (!link_fault && framing_losses != 0) b.fail("FRAMING_LOSSES is %d", framing_losses);

  // A CRC error, a retrain request and a group sent past the credit return the receiver to lane alignment at once,
  // so the host's training is never parsed, and the group counts once as a framing loss.
  if ((name == "relock_crc_error" || name == "relock_retrain_request") && framing_losses != 0)
    b.fail("FRAMING_LOSSES is %d after %s", framing_losses,
           name == "relock_crc_error" ? "a CRC error" : "a retrain request");
  if (name == "relock_marker_error" && framing_losses < 1)
    b.fail("FRAMING_LOSSES is %d after a marker left out", framing_losses);
  if (violation && framing_losses != 1)
    b.fail("FRAMING_LOSSES is %d after one group sent past the credit", framing_losses);

  // receive resets alone count no framing loss and no relock
  if ((name == "reset_receive_training" || name == "reset_receive_close") && (framing_losses != 0 || relocks != 0))
    b.fail("FRAMING_LOSSES is %d and RELOCKS %d after receive resets alone", framing_losses, relocks);

  // A receive reset is reported as cause 5 and counts as no framing loss, and no relock after a domain reset is
  // counted. The documents leave open whether the relock after the CRC error, which a receive reset interrupts,
  // is counted, so only its bound of one is checked.
  if (name == "reset_receive_in_training" && (framing_losses != 0 || relocks > 1))
    b.fail("FRAMING_LOSSES is %d and RELOCKS %d after one CRC error and receive resets in its relock", framing_losses,
           relocks);

  // The relock after the CRC error ends at link up, before the receive reset, and the reset's own relock is not
  // counted.
  if (name == "relock_drain_loss" && framing_losses != 0)
    b.fail("FRAMING_LOSSES is %d after one CRC error and one receive reset", framing_losses);

  // one relock after each of these faults, none after a retrain request
  bool one_relock = violation || name == "relock_crc_error" || name == "relock_marker_error" ||
                    name == "crc_group" || name == "lost_status" || name == "relock_drain_loss";
  if (one_relock && relocks != 1) b.fail("RELOCKS is %d after one link fault", relocks);
  if (name == "relock_retrain_request" && relocks != 0) b.fail("RELOCKS is %d after a retrain request", relocks);
  bool clock_fault = name == "clock_stop" || name == "clock_stop_jobs" || name == "clock_loss_held" ||
                     name == "replay_draining" || name == "clock_stop_held" || name == "reset_receive_clock_away" ||
                     name == "clock_watch_reset" || name == "clock_watch_board";
  clock_fault = clock_fault || name == "status_interrupt";
  if (clock_fault && (clock_losses < 1 || relocks < 1))
    b.fail("clock stop left CLOCK_LOSSES %d and RELOCKS %d", clock_losses, relocks);
  if ((name == "clock_watch_reset" || name == "clock_watch_board") && clock_losses != 1)
    b.fail("CLOCK_LOSSES is %d for one loss of the forwarded clock", clock_losses);
  if (!clock_fault && clock_losses != 0) b.fail("CLOCK_LOSSES is %d", clock_losses);
  // CORE_CYCLES restarts at a core reset, PORT_BUSY does not
  if (core_cycles <= 0 || port_busy <= 0 || (name != "reset_core" && port_busy > core_cycles))
    b.fail("PORT_BUSY %d against CORE_CYCLES %d", port_busy, core_cycles);
}

// refusals and replays counted by the board
void tb_check_link_counters(int pictures_refused, int results_resent, int replays_refused) {
  tb::Bench& b = *bench;
  std::string name = b.test_name;
  b.note("counters: pictures refused %d, results resent %d, replays refused %d", pictures_refused, results_resent,
         replays_refused);
  if (pictures_refused != 0) b.fail("PICTURES_REFUSED is %d", pictures_refused);
  if ((name == "result_replay" || name == "replay_draining") && results_resent < 1)
    b.fail("RESULTS_RESENT is %d after a replay", results_resent);
  if ((name == "replay_late" || name == "status_interrupt") && results_resent != 0)
    b.fail("RESULTS_RESENT is %d after a refused replay", results_resent);
  bool refusal = name == "replay_late" || name == "status_interrupt";
  if (refusal ? replays_refused != 1 : replays_refused != 0) b.fail("REPLAYS_REFUSED is %d", replays_refused);
}

int tb_finish(long long now) { return bench->finish(now); }
}
