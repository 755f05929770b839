// Link fault scenario checks
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <new>

#include "tb_bench.hpp"

namespace tb {

namespace {

double us(int64_t ps) { return double(ps) / double(kMicrosecond); }

// Allow 0.5 us for a word to cross the wire and the parser on top of the age that the interface allows.
constexpr int64_t kWireSlack = 500000;
constexpr int64_t kNumberAge = 1 * kMicrosecond;
constexpr int64_t kFlagLimit = 2000 * kMicrosecond;
constexpr double kWordClock = 6666.667;
constexpr int64_t kRequestDeadline = 123 * kMicrosecond;

// A receive reset lasts 52 control cycles and its status record under 1 us. A record that reaches the host while it
// trains draws no training, so the link may wait for the repeat 8,192 transmit word clocks (54.6 us) later. Training
// (13.7 us), the marker interval (27.3 us) and the link up record (under 1 us) follow.
constexpr int64_t kResetLinkLimit = 100 * kMicrosecond;

// longest lead of a new epoch's first credit over the link up record that it follows
constexpr int64_t kLinkUpLag = 1 * kMicrosecond;

}  // namespace

// position of a job number among the case's jobs, -1 for the number before the first
static int job_position(const Bench& b, unsigned number) {
  if (b.test_case.jobs.empty()) return -2;
  int first = b.test_case.jobs.front().number;
  int offset = int(uint16_t(number - unsigned(first)));
  if (offset == 0xFFFF) return -1;
  return offset < int(b.test_case.jobs.size()) ? offset : -2;
}

// last job whose packet had ended on the wire by a time
static int issued_by(const Bench& b, int64_t time) {
  int last = -1;
  for (size_t i = 0; i < b.jobs.size(); i++)
    if (b.jobs[i].issued >= 0 && b.jobs[i].issued <= time && !b.jobs[i].lost) last = int(i);
  return last;
}

// job number of the latest marker sent by a time, as a position
static int marker_by(const Bench& b, int64_t time) {
  int last = -1;
  for (const Bench::Marker& m : b.markers)
    if (m.time <= time) last = job_position(b, unsigned(m.number));
  return last;
}

// The cause-2 record of a group sent past the credit must carry numbers taken after the group's header was sent,
// less the age that the interface allows, and never numbers from after the record arrived.
void Bench::check_status_numbers(const Record& r) {
  check_refusal(r);
  if (test_name != "credit_violation" || r.u8(2) != 2 || violation_start < 0 || violation_checks > 0) return;
  violation_checks++;
  int64_t oldest = violation_start - kNumberAge - kWireSlack;
  int good = job_position(*this, r.u16(3)), host_job = job_position(*this, r.u16(5));
  int good_low = issued_by(*this, oldest), good_high = issued_by(*this, r.time);
  int host_low = marker_by(*this, oldest), host_high = marker_by(*this, r.time);
  note("cause-2 record %.2f us after the header of the group sent past the credit: last good job %u (allowed "
       "positions %d to %d, got %d), host job %u (allowed %d to %d, got %d)",
       us(r.time - violation_start), r.u16(3), good_low, good_high, good, r.u16(5), host_low, host_high, host_job);
  if (good < good_low || good > good_high)
    fail("cause-2 status record names last good job %u, outside the jobs received %.1f us before it", r.u16(3),
         us(r.time - oldest));
  if (host_job < host_low || host_job > host_high)
    fail("cause-2 status record names host job %u, not the number of a marker sent %.1f us before it", r.u16(5),
         us(r.time - oldest));
}

// Place each aimed reset against the end of its record. The pause of the transmit clock follows the reset by a
// fixed delay, so the distance from the record's last byte to the pause, in word clocks, orders the resets, and
// the step from cut records to whole ones marks the record's end.
void Bench::report_aimed_resets() {
  double cut_latest = -1.0e9, whole_earliest = 1.0e9;
  std::vector<double> distance(aimed_resets.size(), 0.0);
  std::vector<bool> cut(aimed_resets.size(), false);
  for (size_t k = 0; k < aimed_resets.size(); k++) {
    const AimedReset& a = aimed_resets[k];
    const ResultLink::ResultStart& start = result_link.result_starts[size_t(a.index)];
    if (a.stop < 0) {
      fail("aimed transmit reset %zu: no pause of the transmit clock", k);
      continue;
    }
    int64_t last_byte = start.time + int64_t(23 * kWordClock);
    distance[k] = double(a.stop - last_byte) / kWordClock;
    cut[k] = !(start.good && start.bytes == 24);
    if (cut[k]) cut_latest = std::max(cut_latest, distance[k]);
    else whole_earliest = std::min(whole_earliest, distance[k]);
  }
  if (cut_latest < -1.0e8 || whole_earliest > 1.0e8) {
    fail("aimed transmit resets did not straddle a record's end (%s)", cut_latest < -1.0e8 ? "no record was cut" :
                                                                         "every record was cut");
    return;
  }
  double end = (cut_latest + whole_earliest) / 2.0;
  int near = 0;
  for (size_t k = 0; k < aimed_resets.size(); k++) {
    double from_end = distance[k] - end;
    if (std::abs(from_end) <= 2.0) near++;
    note("aimed reset %zu: record at %.3f us %s after %d bytes, reset %+.1f word clocks from its end", k,
         us(result_link.result_starts[size_t(aimed_resets[k].index)].time), cut[k] ? "cut" : "whole",
         result_link.result_starts[size_t(aimed_resets[k].index)].bytes, from_end);
  }
  note("%zu aimed transmit resets, %d within two word clocks of a result record's end", aimed_resets.size(), near);
  if (near < 2) fail("only %d aimed transmit resets fell within two word clocks of a record's end", near);
}

// smallest sequence number below the next expected one that never arrived, or -1
int Bench::first_missing_sequence() const {
  for (int n = 0; n < int(next_sequence); n++)
    if (records_by_sequence.find(uint16_t(n)) == records_by_sequence.end()) return n;
  return -1;
}

// Name the lost result once 300 later results have arrived, more than the 256 that the board holds.
bool Bench::late_replay(int64_t now) {
  int first = first_missing_sequence();
  if (first < 0 || int(next_sequence) - first < 300) return false;
  late_request = first;
  late_request_time = now;
  late_request_trainings = host.trainings();
  note("asking for result %d at %.1f us, %d results after it", first, us(now), int(next_sequence) - first);
  host.request_replay(uint16_t(first));
  return true;
}

// A refused request names the requested number and the oldest one held, which is 256 below the board's next.
void Bench::check_refusal(const Record& r) {
  if (test_name != "replay_late" || r.u8(2) != 7) return;
  refusal_checks++;
  int named = int(r.u16(7)), oldest = int(r.u16(9));
  int lag = int(uint16_t(uint16_t(next_sequence) - uint16_t(oldest)));
  note("refused replay names result %d, oldest held %d, %d below the host's next number %d, %.1f us after the request",
       named, oldest, lag, int(next_sequence), us(r.time - late_request_time));
  if (late_request < 0 || named != late_request)
    fail("refused replay names result %d, the request named %d", named, late_request);
  if (lag > 256 || lag < 240) fail("refused replay gives oldest held result %d, %d below the next number", oldest, lag);
  if (r.time - late_request_time > 20 * kMicrosecond)
    fail("refused replay answered %.1f us after the request", us(r.time - late_request_time));

  // the corrupted record's job is lost for good, so the run does not wait for it
  auto lost = job_by_number.find(result_link.corrupted_job);
  if (lost == job_by_number.end()) {
    fail("no job for the corrupted result record");
    return;
  }
  for (size_t index : lost->second)
    if (jobs[index].results.empty()) jobs[index].lost_on_result_link = true;
}

// Restart the host from job 0 behind a board reset, keeping its settings. Nothing of the earlier stream is
// owed any more, so its jobs and result numbers are forgotten.
void Bench::restart_stream(uint64_t seed) {
  HostLink settings(host);
  host.~HostLink();
  new (&host) HostLink(*this);
  host.pace_percent = settings.pace_percent;
  host.idle_percent = settings.idle_percent;
  host.idle_max = settings.idle_max;
  host.credit_gap_limit = settings.credit_gap_limit;
  host.retrain_restarts = settings.retrain_restarts;
  host.status_wait_limit = settings.status_wait_limit;
  host.count_epoch_jobs = settings.count_epoch_jobs;
  host.start(seed);

  jobs.assign(test_case.jobs.size(), JobState());
  markers.clear();
  records_by_sequence.clear();
  next_sequence = 0;
  results_total = flagged_results = duplicate_results = missing_results = 0;
  last_result_time = status_deadline = credit_deadline = repeat_deadline = -1;
  first_result_checked = false;
  note("host restarted from job %d", test_case.jobs.empty() ? 0 : test_case.jobs.front().number);
}

// After a board reset and until the host has trained, only status records of causes 1 and 5 and credit records
// at zero may come. The first result after it carries number 0. Returns false for a record that the host must not
// see.
bool Bench::check_after_board_reset(const Record& r) {
  if (board_reset_release < 0 || r.time < board_reset_release) return true;
  double after = us(r.time - board_reset_release);
  if (host.last_training_end() < 0) {
    if (r.type == 2 && r.u8(2) != 1 && r.u8(2) != 5) {
      fail("status record of cause %u (last good job %u, host job %u) %.1f us after the board reset, before the "
           "host trained", r.u8(2), r.u16(3), r.u16(5), after);
    } else if (r.type == 3 && (r.u16(2) || r.u16(4) || r.u16(6) || r.u16(8) || r.u16(11))) {
      if (early_records[3]++ == 0)
        fail("credit record %.1f us after the board reset with totals %u %u %u, %u jobs and next result %u", after,
             r.u16(2), r.u16(4), r.u16(6), r.u16(8), r.u16(11));
      return false;
    } else if (r.type == 1) {
      if (early_records[1]++ == 0)
        fail("result of job %u, number %u, %.1f us after the board reset, before the host trained", r.u16(2),
             r.u16(18), after);
      return false;
    }
    return true;
  }
  if (r.type == 1 && !first_result_checked) {
    first_result_checked = true;
    if (r.u16(18) != 0) fail("first result after the board reset has number %u, not 0", r.u16(18));
  }
  return true;
}

// Every board or receive reset must bring the link up on the host's first training, with no framing loss reported
// or counted.
void Bench::report_training_resets(int64_t now) {
  const char* kind = test_name == "reset_board_training" ? "board" : "receive";
  if (training_resets.empty()) {
    fail("no %s reset was taken", kind);
    return;
  }
  training_resets.back().trainings = host.trainings() - training_resets.back().trainings_before;
  int lost = 0;
  for (size_t k = 0; k < training_resets.size(); k++) {
    const TrainingReset& reset = training_resets[k];
    int64_t end = k + 1 < training_resets.size() ? training_resets[k + 1].start : now;
    int losses = 0;
    int64_t first_loss = -1;
    for (const Record& r : statuses)
      if (r.u8(2) == 2 && r.time >= reset.release && r.time < end) {
        if (losses++ == 0) first_loss = r.time;
      }
    note("%s reset %zu: training from %.1f ns after the release, link up %.1f us after it, %d trainings, %d "
         "cause-2 records, FRAMING_LOSSES %d",
         kind, k, double(reset.training_start - reset.release) / 1000.0,
         reset.link_up < 0 ? -1.0 : us(reset.link_up - reset.release), reset.trainings, losses, reset.framing_losses);
    if (losses > 0)
      fail("%s reset %zu: framing lost, cause-2 record %.1f us after the release", kind, k,
           us(first_loss - reset.release));
    if (reset.framing_losses != 0)
      fail("%s reset %zu: FRAMING_LOSSES %s %d after the relock", kind, k,
           kind[0] == 'b' ? "reads" : "rose by", reset.framing_losses);
    if (reset.trainings != 1) fail("%s reset %zu: the host trained %d times", kind, k, reset.trainings);
    lost += losses > 0 || reset.framing_losses != 0 || reset.trainings != 1;
  }
  note("%d of %zu %s resets lost the framing or needed a second training", lost, training_resets.size(), kind);
}

// Mark the job packet in which a job sits at a position, counted from 0, if the packet holds at least least_jobs.
bool Bench::mark_cut_packet(int number, int position, int least_jobs) {
  auto found = job_by_number.find(number);
  if (found == job_by_number.end()) return false;
  const JobState& job = jobs[found->second.front()];
  if (job.packet_first < 0 || int(found->second.front()) - job.packet_first != position || job.packet_jobs < least_jobs)
    return false;
  cut_first = job.packet_first;
  cut_jobs = job.packet_jobs;
  return true;
}

bool Bench::in_cut_packet(int number) const {
  auto found = job_by_number.find(number);
  if (found == job_by_number.end() || cut_first < 0) return false;
  int index = int(found->second.front());
  return index >= cut_first && index < cut_first + cut_jobs;
}

// Every job from the cut packet on that the host issued before it resumed was never received intact, so its one
// result is LINK_LOSS with zero vectors. A cut CTU or group packet splits the jobs at the time of the cut. Every job
// issued before it was committed before core control took the packet's first word, so it must come back searched.
void Bench::report_cut_jobs() {
  bool jobs_cut = test_name == "reset_receive_cut_jobs";
  const char* packet = jobs_cut ? "job packet" : test_name == "reset_receive_cut_ctu" ? "CTU samples packet"
                                                                                     : "column group packet";
  if (jobs_cut ? cut_first < 0 : cut_time < 0) {
    fail("no %s was marked for the receive reset to cut", packet);
    return;
  }
  if (!cut_seen) {
    if (jobs_cut)
      note("the receive reset cut no job packet, so the results from job %d on are not checked for LINK_LOSS",
           test_case.jobs[size_t(cut_first)].number);
    else
      note("the receive reset cut no %s, so the results around %.1f us are not checked", packet, us(cut_time));
    return;
  }
  int64_t from = jobs_cut ? jobs[size_t(cut_first)].issued : cut_time, until = host.last_resume_time();
  int unreceived = 0, flagged = 0, first = -1, last = -1, taken = 0, searched = 0;
  for (size_t i = 0; i < jobs.size(); i++) {
    const JobState& job = jobs[i];
    if (job.issued < 0 || job.issued > until) continue;

    // jobs committed ahead of a cut CTU or group
    if (job.issued < from) {
      if (jobs_cut || job.results.empty()) continue;
      taken++;
      const Record& r = job.results.front();
      if ((r.u8(4) & 0x06) == 0) {
        searched++;
        continue;
      }
      fail_job("job %d, committed before the cut, came back with status 0x%02x as result %u, not searched",
               test_case.jobs[i].number, r.u8(4), r.u16(18));
      continue;
    }

    unreceived++;
    if (first < 0) first = test_case.jobs[i].number;
    last = test_case.jobs[i].number;
    if (job.results.empty()) continue;
    const Record& r = job.results.front();
    bool zero = r.u16(6) == 0 && r.u16(8) == 0 && r.u16(10) == 0 && r.u16(12) == 0;
    if ((r.u8(4) & 0x02) && zero) {
      flagged++;
      continue;
    }
    fail_job("job %d, sent from the cut packet on before the resume, came back with status 0x%02x and vectors "
             "(%d,%d) (%d,%d) as result %u, not LINK_LOSS with zero vectors", test_case.jobs[i].number, r.u8(4),
             int(int16_t(r.u16(6))), int(int16_t(r.u16(8))), int(int16_t(r.u16(10))), int(int16_t(r.u16(12))),
             r.u16(18));
  }
  if (!jobs_cut) note("%d jobs issued before the cut, %d of them back searched", taken, searched);
  if (unreceived > 0 || jobs_cut)
    note("jobs %d to %d sent from the cut packet on before the resume: %d, %d of them back LINK_LOSS with zero "
         "vectors", first, last, unreceived, flagged);
  else
    note("no job was sent from the cut packet on before the resume");
  if (unreceived == 0 && jobs_cut) fail("no job was sent from the cut packet on before the resume");
}

// first status record after a time that asks for a retrain, or none
const Record* Bench::retrain_record_after(int64_t time) const {
  for (const Record& r : statuses)
    if (r.time > time && r.u8(2) != 4 && r.u8(2) != 7) return &r;
  return nullptr;
}

// A receiver event raised before a reset's close is still reported, so a link up record can follow the reset
// for framing found before it. The reset's own relock ends with the first link up after its status record.
int64_t Bench::relock_after(int64_t time) const {
  const Record* record = retrain_record_after(time);
  if (!record) return -1;
  for (const Record& r : statuses)
    if (r.time > record->time && r.u8(2) == 4) return r.time;
  return -1;
}

static void count_results(const Bench& b, size_t first, size_t end, int& exact, int& flagged, int& other);

// The link comes up within the limit of every receive reset that no later one overtook, and only on two markers
// sent after the reset, because the reset loses the lane alignment and the framing.
void Bench::report_timed_resets(int64_t now) {
  if (timed_resets.empty()) {
    fail("no receive reset was taken against the host's relock");
    return;
  }

  // no core reset is taken, so no result may carry CORE_RESET
  int exact = 0, flagged = 0, other = 0, core_reset = 0;
  count_results(*this, 0, jobs.size(), exact, flagged, other);
  for (const JobState& job : jobs)
    if (!job.results.empty() && (job.results.front().u8(4) & 0x04)) core_reset++;
  note("%d jobs as the model gives them, %d flagged, %d searched otherwise", exact, flagged, other);
  if (core_reset > 0) fail("%d results flagged CORE_RESET with no core reset", core_reset);
  for (size_t k = 0; k < timed_resets.size(); k++) {
    const TimedReset& reset = timed_resets[k];
    bool last = k + 1 == timed_resets.size();
    int64_t next = last ? now : timed_resets[k + 1].taken;

    // its own status record, an earlier framing's link up and its relock
    const Record* record = retrain_record_after(reset.taken);
    int64_t link_up = relock_after(reset.taken);
    int64_t until = link_up >= 0 && link_up < next ? link_up : next;
    int trainings = 0, markers_after = 0;
    int64_t early_link_up = -1;
    for (int64_t start : host.training_starts) trainings += start > reset.taken && start < until;
    for (const Marker& m : markers) markers_after += m.time > reset.taken && m.time < until;
    for (const Record& r : statuses)
      if (early_link_up < 0 && r.u8(2) == 4 && r.time > reset.taken && record && r.time < record->time)
        early_link_up = r.time;
    char seen[96] = "no status record";
    if (record)
      std::snprintf(seen, sizeof seen, "cause-%u record %.2f us later, %s", record->u8(2),
                    us(record->time - reset.taken), host.training_at(record->time) ? "while the host trained" :
                                                                                     "with the host not training");
    note("receive reset %zu, %s: taken at %.2f us %s, %s", k, reset.moment.c_str(), us(reset.taken),
         reset.stage.c_str(), seen);
    if (early_link_up >= 0)
      note("receive reset %zu: link up reported %.2f us after it, ahead of its status record, for framing found "
           "before it", k, us(early_link_up - reset.taken));
    if (!record || record->time >= next)
      fail("receive reset %zu (%s): no status record before the %s", k, reset.moment.c_str(),
           last ? "end of the run" : "next reset");
    else if (record->u8(2) != 5)
      fail("receive reset %zu (%s): first status record after it has cause %u, not 5", k, reset.moment.c_str(),
           record->u8(2));
    if (link_up < 0 || link_up >= next) {
      if (last) fail("receive reset %zu (%s): no link up by the end of the run", k, reset.moment.c_str());
      else note("receive reset %zu: overtaken by the next one %.2f us later, before link up", k, us(next - reset.taken));
      continue;
    }
    note("receive reset %zu: link up %.2f us later, after %d host trainings and %d markers", k,
         us(link_up - reset.taken), trainings, markers_after);
    if (link_up - reset.taken > kResetLinkLimit)
      fail("receive reset %zu (%s): link up %.1f us after it, beyond %.0f us", k, reset.moment.c_str(),
           us(link_up - reset.taken), us(kResetLinkLimit));
    if (markers_after < 2)
      fail("receive reset %zu (%s): link up %.2f us after it with %d markers sent since", k, reset.moment.c_str(),
           us(link_up - reset.taken), markers_after);
  }
}

// The CRC error's relock comes up and a receive reset 1 us later sends the host back to training while the board
// still drains. The loss must hold the new epoch until the link up of the host's next training, so the host resumes
// once, on an epoch whose first credit follows that link up record, and no epoch changes while it runs.
void Bench::report_drain_loss() {
  if (link_fault_time < 0 || timed_resets.size() != 1) {
    fail("drain loss not reached: CRC error %s, %zu receive resets taken, not 1", link_fault_time < 0 ? "never made" :
         "made", timed_resets.size());
    return;
  }
  const TimedReset& timed = timed_resets.front();
  int64_t reset = timed.taken;
  int64_t first_link_up = relock_after(link_fault_time), link_up = relock_after(reset);
  const Record* crc_record = retrain_record_after(link_fault_time);
  const Record* reset_record = retrain_record_after(reset);
  note("CRC error packet sent at %.2f us, cause-%u record at %.2f us, link up at %.2f us", us(link_fault_time),
       crc_record ? crc_record->u8(2) : 0, crc_record ? us(crc_record->time) : -1.0, us(first_link_up));
  note("receive reset at %.2f us, cause-%u record at %.2f us", us(reset), reset_record ? reset_record->u8(2) : 0,
       reset_record ? us(reset_record->time) : -1.0);

  // the epoch that the drain started, and the host's resumes since the CRC error
  const HostLink::EpochSeen* started = nullptr;
  int resumes = 0;
  for (const HostLink::EpochSeen& seen : host.epochs_seen) {
    if (seen.first > link_fault_time && !started) started = &seen;
    resumes += seen.resumed > link_fault_time;
  }
  if (first_link_up < 0 || !started) {
    fail("drain loss not reached: %s after the CRC error", first_link_up < 0 ? "no link up" : "no new epoch");
    return;
  }

  // the host's trainings from the reset to its resume
  int64_t resumed = started->resumed >= 0 ? started->resumed : INT64_MAX;
  int trainings = 0;
  for (size_t k = 0; k < host.training_starts.size(); k++) {
    if (host.training_starts[k] <= reset || host.training_starts[k] >= resumed) continue;
    trainings++;
    note("host training from %.2f us to %.2f us", us(host.training_starts[k]),
         k < host.training_ends.size() ? us(host.training_ends[k]) : -1.0);
  }

  // The host sends nothing between its training and the resume, so a result in that time is the old epoch's, and
  // one after the link up record shows that the board still drained then.
  int64_t last_result = -1;
  for (const JobState& job : jobs)
    for (const Record& r : job.results)
      if (r.time < started->first) last_result = std::max(last_result, r.time);
  note("link up of the latest training at %.2f us, last result of the old epoch at %.2f us, epoch %d's first credit "
       "at %.2f us, %s at %.2f us", us(link_up), us(last_result), started->epoch, us(started->first),
       started->resumed >= 0 ? "resume on it" : "no resume on it, last resume", us(host.last_resume_time()));

  // each part of the situation, in order
  if (timed.host_stage != HostLink::Stage::Draining) {
    fail("drain loss not reached: the receive reset at %.2f us was taken %s, not while the host waited for the new "
         "epoch after link up", us(reset), timed.stage.c_str());
    return;
  }
  if (started->first <= reset) {
    fail("drain loss not reached: epoch %d began at %.2f us, before the receive reset at %.2f us", started->epoch,
         us(started->first), us(reset));
    return;
  }
  if (trainings != 1) {
    fail("drain loss not reached: the host trained %d times between the receive reset and its resume", trainings);
    return;
  }
  if (link_up < 0 || last_result <= link_up) {
    fail("drain loss not reached: the last result of the old epoch at %.2f us came before the link up record of the "
         "host's latest training (%.2f us), so the drain did not outlast that training", us(last_result), us(link_up));
    return;
  }

  // the epoch held until that link up, one resume and no epoch change while the host runs
  int failed = 0;
  if (started->first <= link_up) {
    failed++;
    fail("epoch %d's first credit at %.2f us came before the link up record of the host's latest training at %.2f us",
         started->epoch, us(started->first), us(link_up));
  }
  if (resumes != 1 || started->resumed < 0) {
    failed++;
    fail("the host resumed %d time%s after the CRC error, %s on epoch %d", resumes, resumes == 1 ? "" : "s",
         started->resumed >= 0 ? "once" : "never", started->epoch);
  }
  for (int64_t start : host.training_starts)
    if (started->resumed >= 0 && start > started->resumed) {
      failed++;
      fail("the host trained again at %.2f us, after its resume on epoch %d", us(start), started->epoch);
    }
  for (const HostLink::EpochSeen& seen : host.epochs_seen) {
    if (started->resumed < 0 || seen.first <= started->resumed) continue;
    failed++;
    fail("epoch %d began at %.2f us while the host ran, %.2f us after its resume on epoch %d%s", seen.epoch,
         us(seen.first), us(seen.first - started->resumed), started->epoch,
         seen.carried >= 0 ? ", and the host took it up" : "");
  }
  if (failed == 0)
    note("drain loss held: epoch %d's first credit %.2f us after the link up record and %.2f us after the old "
         "epoch's last result, one resume, no epoch change while the host ran", started->epoch,
         us(started->first - link_up), us(started->first - last_result));
}

// A host that resumes on a new epoch's first credit alone must never send into a dead link. Its resume follows the
// link up record of its latest training, and a status record asking for a retrain after the resume needs a receive
// reset or the CRC error between the two. An epoch that starts on link up with the job store empty sends its first
// credit about 0.15 us ahead of the link up record, which the interface allows, so that record may also be the next
// status record after the resume, within 1 us of it.
void Bench::report_resumes() {
  int resumes = 0, lagging = 0;
  for (const HostLink::EpochSeen& seen : host.epochs_seen) {
    if (seen.resumed < 0) continue;
    resumes++;
    int64_t resumed = seen.resumed;

    // end of the host's latest training, its link up record and the next status record
    int64_t trained = -1;
    for (int64_t end : host.training_ends)
      if (end < resumed) trained = std::max(trained, end);
    int64_t link_up = -1;
    const Record* next = nullptr;
    for (const Record& r : statuses) {
      if (r.u8(2) == 4 && r.time > trained && r.time <= resumed) link_up = r.time;
      if (!next && r.time > resumed) next = &r;
    }
    bool behind = link_up < 0 && next && next->u8(2) == 4 && next->time - resumed <= kLinkUpLag;
    lagging += behind;

    // the first retrain request after the resume and a fault that explains it
    const Record* retrain = retrain_record_after(resumed);
    int64_t until = retrain ? retrain->time : INT64_MAX;
    int64_t fault = link_fault_time > resumed && link_fault_time < until ? link_fault_time : -1;
    for (const TimedReset& reset : timed_resets)
      if (fault < 0 && reset.taken > resumed && reset.taken < until) fault = reset.taken;

    char order[96];
    if (link_up >= 0) std::snprintf(order, sizeof order, "%.2f us after its link up record", us(resumed - link_up));
    else if (behind) std::snprintf(order, sizeof order, "%.2f us ahead of its link up record", us(next->time - resumed));
    else std::snprintf(order, sizeof order, "with no link up record");
    note("resume %d on epoch %d at %.2f us, training ended at %.2f us, %s%s", resumes, seen.epoch, us(resumed),
         us(trained), order, retrain ? "" : ", no retrain request after it");
    if (link_up < 0 && !behind)
      fail("resume on epoch %d at %.2f us with no link up record since the host's training ended at %.2f us, next "
           "status record of cause %u at %.2f us", seen.epoch, us(resumed), us(trained), next ? next->u8(2) : 0,
           next ? us(next->time) : -1.0);
    if (retrain && fault < 0)
      fail("resume on epoch %d at %.2f us into a dead link: cause-%u record at %.2f us with no receive reset or CRC "
           "error since the resume", seen.epoch, us(resumed), retrain->u8(2), us(retrain->time));
  }
  note("%d resumes, %d of them ahead of the link up record", resumes, lagging);
  if (resumes == 0) fail("the host never resumed");
}

void Bench::finish_scenario(int64_t now) {
  if (early_records[1] > 1 || early_records[3] > 1)
    fail("%d results and %d credit records not at zero came after the board reset before the host trained",
         early_records[1], early_records[3]);

  if (test_name == "reset_board_training" || test_name == "reset_receive_training" || test_name == "reset_receive_close")
    report_training_resets(now);
  if (test_name == "reset_receive_cut_jobs" || test_name == "reset_receive_cut_ctu" ||
      test_name == "reset_receive_cut_group")
    report_cut_jobs();
  if (test_name == "reset_receive_in_training" || test_name == "relock_drain_loss") report_timed_resets(now);
  if (test_name == "reset_receive_in_training") report_resumes();
  if (test_name == "relock_drain_loss") report_drain_loss();

  // One loss of the forwarded clock gives one cause-1 record, also across a reset taken while it is away. After
  // a board reset only the later stop counts.
  if (test_name == "clock_watch_reset" || test_name == "clock_watch_board") {
    bool board = test_name == "clock_watch_board";
    int losses = 0, early = 0;
    for (const Record& r : statuses) {
      if (r.u8(2) != 1 || (board && r.time < board_reset_release)) continue;
      losses++;
      if (r.time < clock_stop_time) early++;
      note("cause-1 record at %.1f us", us(r.time));
    }
    if (losses != 1) fail("%d status records of cause 1 for one loss of the forwarded clock", losses);
    if (board && early > 0)
      fail("%d status records of cause 1 after the board reset, before the forwarded clock stopped again", early);
  }

  if (test_name == "reset_transmit_end") {
    report_aimed_resets();
    if (duplicate_results > 0 && host.replays_sent() == 0)
      fail("%d results arrived twice after the aimed transmit resets without a replay request", duplicate_results);
  }

  // a corrupted result comes back on a replay request, in time for its deadline
  if (test_name == "result_replay") {
    if (missing_results < 1) fail("the corrupted result was never found missing");
    if (host.replays_sent() < 1) fail("no replay request was sent");
    size_t corrupted = size_t(result_link.corrupt_result - 1);
    if (host.replays_sent() == 1 && corrupted < result_link.result_starts.size()) {
      int64_t wait = host.last_replay_time() - result_link.result_starts[corrupted].time;
      note("replay request ended %.1f us after the corrupted record's first byte", us(wait));
      if (wait > kRequestDeadline)
        fail("replay request %.1f us after the lost record, past the 123 us deadline", us(wait));
    }
  }

  // a request after the deadline is refused, with no retrain and nothing sent again
  if (test_name == "replay_late") {
    if (late_request < 0) fail("no result went missing early enough to ask for it late");
    else if (refusal_checks != 1) fail("%d refusals of the late replay request, expected 1", refusal_checks);
    if (late_request >= 0 && host.trainings() != late_request_trainings)
      fail("the host link trained again after the refused replay");
    if (duplicate_results != 0) fail("%d results arrived twice after a refused replay", duplicate_results);
    int unanswered = 0;
    for (const JobState& job : jobs) unanswered += job.results.empty();
    if (unanswered != 1) fail("%d jobs without a result after the refused replay, expected the lost one", unanswered);
  }

  // a flagged result lost while the board drains the old epoch comes back on a request sent before the new one
  if (test_name == "replay_draining") {
    int64_t link_up = host.last_link_up_time(), resumed = host.last_resume_time();
    int64_t request = host.last_replay_time();
    int number = result_link.corrupted_sequence;
    if (clock_stop_time < 0) fail("the forwarded clock was never stopped");
    if (result_link.corrupted_job < 0) {
      fail("no LINK_LOSS result was spoiled on the result lanes");
      return;
    }
    note("clock stopped at %.1f us, back at %.1f us, link up reported at %.1f us", us(clock_stop_time),
         us(clock_restart_time), us(link_up));
    note("LINK_LOSS result %d of job %d spoiled at %.1f us", number, result_link.corrupted_job,
         us(result_link.corrupted_time));
    note("replay request ended on the wire at %.1f us, %.1f us %s the new epoch's first credit at %.1f us",
         us(request), us(std::abs(resumed - request)), request < resumed ? "before" : "after", us(resumed));
    if (host.replays_sent() != 1) fail("%d replay requests sent, expected 1", host.replays_sent());
    if (result_link.corrupted_time < clock_restart_time) fail("the spoiled result left before the clock returned");
    if (link_up < clock_restart_time) fail("no link up was reported after the clock returned");
    if (resumed < clock_restart_time)
      fail("no credit record of a new epoch arrived after the clock returned");
    else if (request < 0 || request >= resumed)
      fail("the replay request did not leave before the new epoch's first credit");
    if (request >= 0 && request < link_up) fail("the replay request left before link up was reported");
    if (host.trainings() != 2) fail("the host link trained %d times, expected 2", host.trainings());
    auto again = records_by_sequence.find(number);
    if (again == records_by_sequence.end()) {
      fail("result %d never came back", number);
    } else {
      const Record& r = again->second.front();
      note("result %d (job %u, status 0x%02x) came back at %.1f us, %.1f us after the request", number, r.u16(2),
           r.u8(4), us(r.time), us(r.time - request));
      if ((r.u8(4) & 2) == 0) fail("result %d came back without LINK_LOSS", number);
    }
  }

  if (test_name == "ctu_overtake") host.report_ctu_order(true);

  if (test_name == "credit_violation") {
    if (violation_start < 0) fail("no column group was sent past the credit");
    else if (violation_checks == 0) fail("no status record of cause 2 followed the group sent past the credit");
  }

  // The receiver finishes the held packet only when the clock returns, after core control has closed it, so its
  // intact number runs ahead of the jobs that reached the core and every job of the packet comes back flagged.
  if (test_name == "clock_stop_held") {
    if (clock_stop_time < 0 || held_first < 0) {
      fail("the forwarded clock was never stopped behind a job packet");
      return;
    }
    int first = job_position(*this, unsigned(held_first)), last = job_position(*this, unsigned(held_last));
    int after_restart = -2;
    for (const Record& r : statuses)
      if (clock_restart_time >= 0 && r.time > clock_restart_time) after_restart = job_position(*this, r.u16(3));
    note("held packet: jobs %d to %d, last good job %d in the last status record", held_first, held_last,
         after_restart >= 0 ? test_case.jobs[size_t(after_restart)].number : -1);
    if (after_restart < last) fail("the receiver did not finish the held packet after the clock returned");
    int flagged = 0;
    for (int i = first; i >= 0 && i <= last; i++) {
      const JobState& job = jobs[size_t(i)];
      if (job.results.empty()) continue;
      if ((job.results.front().u8(4) & 2) == 0)
        fail_job("job %d of the held packet returned without LINK_LOSS", test_case.jobs[size_t(i)].number);
      else
        flagged++;
    }
    note("%d of %d jobs of the held packet returned LINK_LOSS", flagged, last - first + 1);
  }

  // jobs lost before the clock stop come back flagged within 2 ms, while the clock is still away
  if (test_name == "clock_loss_held") {
    if (clock_stop_time < 0) {
      fail("the forwarded clock was never stopped behind the marker");
      return;
    }
    int lost = 0, in_time = 0;
    int64_t latest = -1;
    for (size_t i = 0; i < jobs.size(); i++) {
      if (!jobs[i].lost) continue;
      lost++;
      int number = test_case.jobs[i].number;
      if (jobs[i].results.empty()) continue;
      const Record& r = jobs[i].results.front();
      if ((r.u8(4) & 2) == 0) continue;
      int64_t restart = clock_restart_time >= 0 ? clock_restart_time : now;
      latest = std::max(latest, r.time - clock_stop_time);
      if (r.time - clock_stop_time > kFlagLimit || r.time >= restart)
        fail_job("lost job %d flagged %.1f us after the clock stopped, %s the clock returned", number,
                 us(r.time - clock_stop_time), r.time >= restart ? "after" : "before");
      else
        in_time++;
    }
    note("%d of %d lost jobs flagged within 2 ms of the clock stop and before the clock returned, the last %.1f us "
         "after the stop", in_time, lost, us(latest));
    if (lost == 0) fail("no job packet was dropped before the clock stop");
  }
}

// Picture start and link reporting scenarios

// Read a picture to send after the case's own. It must share the case's window rows and parameter sets. Its jobs
// are numbered on from the case's last job, since the board takes job numbers as one stream.
bool Bench::add_picture(const std::string& case_path) {
  Case later;
  std::string error;
  if (!read_case(case_path, later, error)) {
    fail("%s", error.c_str());
    return false;
  }
  std::string expected_path = case_path.substr(0, case_path.rfind(".case")) + ".exp";
  if (!read_expected(expected_path, later.expected, error)) {
    fail("%s", error.c_str());
    return false;
  }
  if (later.expected.size() != later.jobs.size()) {
    fail("%zu jobs but %zu expected results in %s", later.jobs.size(), later.expected.size(), case_path.c_str());
    return false;
  }
  bool same = later.window_rows == test_case.window_rows;
  for (int set = 0; set < 4; set++)
    same = same && param_registers(later.params[set]) == param_registers(test_case.params[set]);
  if (!same) {
    fail("%s differs from %s in window rows or parameter sets", later.name.c_str(), test_case.name.c_str());
    return false;
  }
  if (later.jobs.empty() || test_case.jobs.empty()) {
    fail("%s or %s has no jobs", later.name.c_str(), test_case.name.c_str());
    return false;
  }

  // append its jobs and keep its planes and mode for the host
  LaterPicture picture;
  picture.name = later.name;
  picture.width = later.width;
  picture.height = later.height;
  picture.low_delay = later.low_delay;
  picture.first_job = test_case.jobs.size();
  for (int p = 0; p < 3; p++) picture.planes[p] = std::move(later.planes[p]);
  for (size_t i = 0; i < later.jobs.size(); i++) {
    if (later.expected[i].number != later.jobs[i].number) {
      fail("expected result %zu of %s is for job %d, not %d", i, later.name.c_str(), later.expected[i].number,
           later.jobs[i].number);
      return false;
    }
    int number = (test_case.jobs.back().number + 1) & 0xFFFF;
    later.jobs[i].number = later.expected[i].number = number;
    job_by_number[number].push_back(test_case.jobs.size());
    test_case.jobs.push_back(later.jobs[i]);
    test_case.expected.push_back(later.expected[i]);
    JobState state;
    state.flag_allowed = flag_later_pictures;
    jobs.push_back(state);
  }
  note("then case %s: %dx%d, %s, %zu jobs numbered from %d", later.name.c_str(), later.width, later.height,
       later.low_delay ? "low delay" : "random access", later.jobs.size(), test_case.jobs[picture.first_job].number);
  later_pictures.push_back(std::move(picture));
  return true;
}

// Give the host the next picture's samples, size and mode, false when none is left.
bool Bench::next_picture() {
  if (pictures_started >= later_pictures.size()) return false;
  const LaterPicture& picture = later_pictures[pictures_started++];
  for (int p = 0; p < 3; p++) test_case.planes[p] = picture.planes[p];
  test_case.width = picture.width;
  test_case.height = picture.height;
  test_case.low_delay = picture.low_delay;
  note("moving on to %s, %dx%d, %s", picture.name.c_str(), picture.width, picture.height,
       picture.low_delay ? "low delay" : "random access");
  return true;
}

// first job of the picture after the one being sent
size_t Bench::picture_end_job() const {
  return pictures_started < later_pictures.size() ? later_pictures[pictures_started].first_job : jobs.size();
}

// the case's own picture is 0, and later ones count on from it
std::string Bench::picture_name(size_t picture) const {
  std::string name = picture == 0 ? test_case.name : later_pictures[picture - 1].name;
  return "picture " + std::to_string(picture) + " (" + name + ")";
}

// Print when each picture's start went out and its last result came back, and the whole stream's time.
void Bench::report_stream_times() {
  for (size_t picture = 0; picture < picture_start_times.size(); picture++) {
    size_t first = picture == 0 ? 0 : later_pictures[picture - 1].first_job;
    size_t end = picture < later_pictures.size() ? later_pictures[picture].first_job : jobs.size();
    int64_t last = -1;
    for (size_t i = first; i < end; i++)
      if (!jobs[i].results.empty()) last = std::max(last, jobs[i].results.front().time);
    note("%s: picture start sent at %.1f us, last result at %.1f us, %.1f us", picture_name(picture).c_str(),
         us(picture_start_times[picture]), us(last), us(last - picture_start_times[picture]));
  }
  if (!picture_start_times.empty())
    note("stream time %.1f us, from the first picture start to the last result", us(last_result_time -
                                                                                    picture_start_times.front()));
}

static bool resumes_without_picture(const std::string& name) {
  return name == "resume_without_picture_narrow" || name == "resume_without_picture_wide" ||
         name == "resume_without_picture_long";
}

// count the results of a run of jobs as the model gives them, flagged and otherwise
static void count_results(const Bench& b, size_t first, size_t end, int& exact, int& flagged, int& other) {
  exact = flagged = other = 0;
  for (size_t i = first; i < end; i++) {
    if (b.jobs[i].results.empty()) continue;
    const Record& r = b.jobs[i].results.front();
    const Expected& e = b.test_case.expected[i];
    if (r.u8(4) & 0x06) {
      flagged++;
      continue;
    }
    bool same = r.u8(4) == unsigned(e.status) && int(r.u8(5) & 7) == e.index && r.u32(14) == e.cost &&
                int(int16_t(r.u16(6))) == e.mv[0][0] && int(int16_t(r.u16(8))) == e.mv[0][1] &&
                int(int16_t(r.u16(10))) == e.mv[1][0] && int(int16_t(r.u16(12))) == e.mv[1][1];
    same ? exact++ : other++;
  }
}

void Bench::setup_report_scenario(const std::string& name) {
  if (name == "picture_start_crc" || name == "picture_start_missed") {
    // The second picture's jobs may come back LINK_LOSS, as a board that takes no CTU of a new epoch before its
    // picture start would return them, but never searched with the first picture's mode.
    host.bad_picture_start = 1;
    host.resume_picture = name == "picture_start_crc";
    flag_later_pictures = true;
  } else if (name == "group_order") {
    // Go on sending up to the CTU end, so that there are packets for the board to drop.
    host.misnumbered_group = 4;
    host.hold_retraining = true;
    host.send_while_held = true;
  } else if (name == "status_interrupt") {
    refusals_expected = 1;
    scenario_busy = true;
  } else if (name == "credit_violation_held") {
    host.credit_violation = true;
    host.hold_retraining = true;
  } else if (resumes_without_picture(name)) {
    // The host resumes without the second picture's start once. It sends the start on a later resume, because a
    // board may also refuse such a CTU and ask for a retrain.
    host.bad_picture_start = 1;
    host.bare_resumes = 1;
    host.check_credits = true;
  } else if (name == "picture_switch_long") {
    host.check_credits = true;
  }
}

// time of a status record of one cause, counted from 0, or from the last one when index is negative; -1 if none
int64_t Bench::status_time(int cause, int index) const {
  int seen = 0;
  int64_t last = -1;
  for (const Record& r : statuses) {
    if (int(r.u8(2)) != cause) continue;
    if (seen++ == index) return r.time;
    last = r.time;
  }
  return index < 0 ? last : -1;
}

int Bench::status_count(int cause) const {
  int count = 0;
  for (const Record& r : statuses) count += int(r.u8(2)) == cause;
  return count;
}

void Bench::finish_report_scenario(int64_t) {
  const std::string& name = test_name;
  if (name != "picture_start_crc" && name != "picture_start_missed" && name != "group_order" &&
      name != "status_interrupt" && name != "credit_violation_held" && !resumes_without_picture(name) &&
      name != "picture_switch_long")
    return;

  // the first status record after the spoiled packet
  const Record* first = nullptr;
  for (const Record& r : statuses)
    if (host.spoiled_time >= 0 && r.time > host.spoiled_time && r.u8(2) != 4 && r.u8(2) != 7) {
      first = &r;
      break;
    }

  if (name == "picture_start_crc" || name == "picture_start_missed" || resumes_without_picture(name)) {
    if (host.spoiled_time < 0 || later_pictures.empty()) {
      fail("the second picture's start was never sent");
      return;
    }
    if (!first) fail("no status record followed the picture start with the bad CRC");
    else if (first->u8(2) != 3)
      fail("the picture start with the bad CRC drew a status record of cause %u, not 3", first->u8(2));
    else note("cause-3 record %.2f us after the bad picture start", us(first->time - host.spoiled_time));
    if (host.trainings() < 2) fail("the host was never asked to retrain after the bad picture start");
  }

  if (name == "picture_start_crc" || name == "picture_start_missed") {
    // the second picture comes back as the model gives it or flagged
    int exact = 0, flagged = 0, other = 0;
    count_results(*this, later_pictures.front().first_job, jobs.size(), exact, flagged, other);
    note("%s: %d jobs as the model gives them, %d flagged, %d searched otherwise", later_pictures.front().name.c_str(),
         exact, flagged, other);
    if (other > 0)
      fail("%d jobs of %s returned unflagged with results the model does not give, searched with another picture's "
           "parameters", other, later_pictures.front().name.c_str());

    // A host that sends the picture start again gets every job searched, and one that does not gets every job
    // flagged, because the board keeps no picture start into a new epoch.
    int sent = int(jobs.size() - later_pictures.front().first_job);
    if (host.resume_picture && exact != sent)
      fail("%d of the %d jobs of %s searched as the model gives them after the picture start was sent again", exact,
           sent, later_pictures.front().name.c_str());
    if (!host.resume_picture && flagged != sent)
      fail("%d of the %d jobs of %s flagged after a resume without the picture start", flagged, sent,
           later_pictures.front().name.c_str());
  }

  // The second picture's jobs sent in the new epoch before a picture start come back LINK_LOSS, which each
  // result's own check enforces, and every later picture as the model gives it.
  if (resumes_without_picture(name) && later_pictures.size() >= 2) {
    size_t start = later_pictures[0].first_job, end = later_pictures[1].first_job;
    int early = 0, flagged = 0;
    for (size_t i = start; i < end; i++) {
      if (!jobs[i].before_picture) continue;
      early++;
      flagged += !jobs[i].results.empty() && (jobs[i].results.front().u8(4) & 0x02);
    }
    note("%s: %d of its %zu jobs sent in the new epoch before any picture start, %d of them back LINK_LOSS",
         later_pictures[0].name.c_str(), early, end - start, flagged);
    if (early == 0) fail("no job of %s was sent in the new epoch before a picture start", later_pictures[0].name.c_str());
    for (size_t picture = 2; picture <= later_pictures.size(); picture++) {
      size_t begin = later_pictures[picture - 1].first_job;
      size_t stop = picture < later_pictures.size() ? later_pictures[picture].first_job : jobs.size();
      int exact = 0, other = 0;
      count_results(*this, begin, stop, exact, flagged, other);
      note("%s: %d of %zu jobs as the model gives them, %d flagged, %d searched otherwise",
           picture_name(picture).c_str(), exact, stop - begin, flagged, other);
      if (exact != int(stop - begin))
        fail("%d of the %zu jobs of %s as the model gives them, after its own picture start in the same epoch", exact,
             stop - begin, picture_name(picture).c_str());
    }
  }
  if (resumes_without_picture(name) || name == "picture_switch_long") report_stream_times();

  if (name == "group_order") {
    if (host.spoiled_time < 0) {
      fail("the misnumbered column group was never sent");
      return;
    }
    if (host.first_dropped_job < 0) fail("no job was sent behind the misnumbered group before training");
    if (!first) fail("no status record followed the misnumbered group");
    else if (first->u8(2) != 3) fail("the misnumbered group drew a status record of cause %u, not 3", first->u8(2));
    else note("cause-3 record %.2f us after the misnumbered group", us(first->time - host.spoiled_time));

    // every status record up to the next link up names no job sent behind the group as received
    for (const Record& r : statuses) {
      if (r.time <= host.spoiled_time) continue;
      if (r.u8(2) == 4) break;
      int good = job_position(*this, r.u16(3));
      note("status record of cause %u at %.2f us names job %u as the last received intact", r.u8(2), us(r.time),
           r.u16(3));
      if (host.first_dropped_job >= 0 && good >= host.first_dropped_job)
        fail("status record of cause %u names job %u as received, sent behind the misnumbered group", r.u8(2),
             r.u16(3));
    }
    if (host.trainings() < 2) fail("the host was never asked to retrain after the misnumbered group");
  }

  if (name == "status_interrupt" && register_checks != 3)
    fail("%d of the 3 IRQ_STATUS checks ran", register_checks);

  if (name == "credit_violation_held") {
    if (violation_start < 0) fail("no column group was sent past the credit");
    else if (status_count(2) == 0) fail("no status record of cause 2 followed the group sent past the credit");
    if (register_checks != 1) fail("FRAMING_LOSSES was not read after the cause-2 record");
  }
}

}  // namespace tb

using tb::bench;

extern "C" {

// add the pictures of a comma-separated list of cases
int tb_add_picture(const char* paths) {
  std::string list = paths;
  size_t start = 0;
  while (start <= list.size()) {
    size_t comma = std::min(list.find(',', start), list.size());
    if (!bench->add_picture(list.substr(start, comma - start))) return 1;
    start = comma + 1;
  }
  return 0;
}

int tb_stream_done() { return bench->host.finished() && bench->all_returned(); }

int tb_status_total(int cause) { return bench->status_count(cause); }

long long tb_status_time(int cause, int index) { return bench->status_time(cause, index); }

void tb_hold_retraining(int on) {
  bench->host.hold_retraining = on != 0;
  bench->note("retraining %s", on ? "held" : "released");
}

// ask for a result number this far above the next new one
void tb_request_replay_ahead(int ahead) {
  uint16_t first = uint16_t(bench->next_sequence + ahead);
  bench->note("asking for result %u, %d above the next new number", first, ahead);
  bench->host.request_replay(first);
}

void tb_register_checked() { bench->register_checks++; }

void tb_scenario_done() { bench->scenario_busy = false; }

// Mark the packet of a job pushed at this position; its job count, or 0 when it does not qualify.
int tb_mark_cut_packet(int number, int position, int least_jobs) {
  return bench->mark_cut_packet(number, position, least_jobs) ? bench->cut_jobs : 0;
}

int tb_cut_packet_job(int number) { return bench->in_cut_packet(number); }

void tb_cut_seen() { bench->cut_seen = true; }

void tb_mark_cut_time(long long now) { bench->cut_time = now; }

// the host's place in its relock: 0 training, 1 before link up, 2 draining, 3 resuming, 4 running
int tb_host_stage() { return int(bench->host.stage()); }

long long tb_host_training_words() { return bench->host.training_words(); }

long long tb_host_words_since_marker() { return bench->host.words_since_marker(); }

long long tb_host_training_start() { return bench->host.training_starts.back(); }

long long tb_relock_time(long long after) { return bench->relock_after(after); }

void tb_spoil_next_jobs() { bench->host.corrupt_next_jobs = true; }

// Note a receive reset with the host's place in its relock.
void tb_timed_reset(const char* moment, long long now) {
  tb::HostLink& host = bench->host;
  char stage[96];
  switch (host.stage()) {
    case tb::HostLink::Stage::Training:
      std::snprintf(stage, sizeof stage, "at word %lld of the host's training", (long long)host.training_words());
      break;
    case tb::HostLink::Stage::BeforeLinkUp:
      std::snprintf(stage, sizeof stage, "%lld words after the host's first marker",
                    (long long)host.words_since_marker());
      break;
    case tb::HostLink::Stage::Draining:
      std::snprintf(stage, sizeof stage, "%.2f us after link up, before the new epoch",
                    double(now - host.last_link_up_time()) / tb::kMicrosecond);
      break;
    case tb::HostLink::Stage::Resuming:
      std::snprintf(stage, sizeof stage, "after link up and a credit of the new epoch, before the resume");
      break;
    default:
      std::snprintf(stage, sizeof stage, "with the host sending, %lld jobs issued", (long long)host.jobs_issued());
  }
  tb::Bench::TimedReset reset;
  reset.moment = moment;
  reset.stage = stage;
  reset.host_stage = host.stage();
  reset.taken = now;
  bench->timed_resets.push_back(reset);
  bench->note("%.2f us: receive reset %zu (%s) taken %s", double(now) / tb::kMicrosecond,
              bench->timed_resets.size() - 1, moment, stage);
}

int tb_cut_packet_first() {
  return bench->cut_first < 0 ? -1 : bench->test_case.jobs[size_t(bench->cut_first)].number;
}

}
