// Link fault scenario checks
#include <algorithm>
#include <cmath>

#include "tb_bench.hpp"

namespace tb {

namespace {

double us(int64_t ps) { return double(ps) / double(kMicrosecond); }

// Receive and parse latency allowed between a word on the wire and the receiver's numbers.
constexpr int64_t kWireSlack = 500000;
constexpr int64_t kNumberAge = 1 * kMicrosecond;
constexpr int64_t kFlagLimit = 2000 * kMicrosecond;
constexpr double kWordClock = 6666.667;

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
  if (test_name != "credit_violation" || r.u8(2) != 2 || violation_start < 0 || violation_checks > 0) return;
  violation_checks++;
  int64_t oldest = violation_start - kNumberAge - kWireSlack;
  int good = job_position(*this, r.u16(3)), host_job = job_position(*this, r.u16(5));
  int good_low = issued_by(*this, oldest), good_high = issued_by(*this, r.time);
  int host_low = marker_by(*this, oldest), host_high = marker_by(*this, r.time);
  note("cause-2 record %.2f us after the header of the group sent past the credit: last good job %u (allowed positions %d to %d, "
       "got %d), host job %u (allowed %d to %d, got %d)",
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

void Bench::finish_scenario(int64_t now) {
  if (test_name == "reset_transmit_end") report_aimed_resets();

  if (test_name == "credit_violation") {
    if (violation_start < 0) fail("no column group was sent past the credit");
    else if (violation_checks == 0) fail("no status record of cause 2 followed the group sent past the credit");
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

}  // namespace tb
