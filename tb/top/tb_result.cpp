// Result link receiver and checker
#include <algorithm>
#include <cstdarg>
#include <cstdio>

#include "tb_bench.hpp"

namespace tb {

Bench* bench = nullptr;

namespace {

constexpr int kFlagOutOfWindow = 1;
constexpr int kFlagLinkLoss = 2;
constexpr int kFlagCoreReset = 4;
constexpr int64_t kResultLimit = 500 * kMicrosecond;
constexpr int64_t kRecoveryLimit = 2000 * kMicrosecond;

// training sequence of one lane as 64 bits, first bit lowest
uint64_t training_pattern() {
  const int nibbles[16] = {0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x1, 0x3, 0x7, 0xE};
  uint64_t pattern = 0;
  for (int k = 0; k < 16; k++) pattern |= uint64_t(nibbles[k]) << (4 * k);
  return pattern;
}

double us(int64_t ps) { return double(ps) / double(kMicrosecond); }

int s16(unsigned v) { return int(int16_t(uint16_t(v))); }

}  // namespace

// deserialize the two transmit lanes
void ResultLink::bits(int64_t now, int lane_bits) {
  static const uint64_t pattern = training_pattern();
  bit_count_++;
  bool matched[2] = {false, false};
  for (int lane = 0; lane < 2; lane++) {
    history_[lane] = (history_[lane] >> 1) | (uint64_t((lane_bits >> lane) & 1) << 63);
    matched[lane] = history_[lane] == pattern;
  }

  // align on the end of a training sequence
  if (matched[0] || matched[1]) {
    int phase = int(bit_count_ % 4);
    for (int lane = 0; lane < 2; lane++)
      if (matched[lane]) phase_[lane] = phase;
    if (phase_[0] >= 0 && phase_[0] == phase_[1]) {
      if (!aligned_ || now - last_training_ > 200000) {
        trainings_++;
        bench_.note("result link trained (bit phase %d)", phase);
      }
      aligned_ = true;
      last_training_ = now;
      if (result_open_) close_result_start(false);
      record_length_ = 0;
      pending_junk_ = 0;
    } else if (phase_[0] >= 0 && phase_[1] >= 0 && matched[0] && matched[1]) {
      bench_.fail("transmit lanes are skewed (bit phases %d and %d)", phase_[0], phase_[1]);
    }
  }
  if (!aligned_ || int(bit_count_ % 4) != phase_[0]) return;

  // a nibble per lane makes a link byte
  for (int lane = 0; lane < 2; lane++) nibble_[lane] = uint8_t(history_[lane] >> 60);
  byte(now, uint8_t(nibble_[0] | (nibble_[1] << 4)));
}

// A cut record ends in the zero bytes of the transmitter in reset, so its last nonzero byte bounds the cut.
void ResultLink::close_result_start(bool good) {
  result_open_ = false;
  int bytes = record_length_ == 0 ? 24 : record_length_;
  if (!good)
    while (bytes > 2 && record_[bytes - 1] == 0) bytes--;
  result_starts.back().bytes = bytes;
  result_starts.back().good = good;
}

void ResultLink::byte(int64_t now, uint8_t value) {
  if (record_length_ > 0) {
    record_[record_length_++] = value;
    if (record_length_ == 2 && value == 0x01) {
      ResultStart start;
      start.time = record_start_;
      result_starts.push_back(start);
      result_open_ = true;
    }
    if (record_length_ < 24) return;
    record_length_ = 0;

    // corrupt one result record on request, as a bit error on the lanes would
    bool corrupted = false;
    bool result = record_[1] == 0x01;
    if (result) result_records_++;
    bool flagged = result && (record_[4] & 0x02) != 0;
    if ((result && result_records_ == corrupt_result) || (corrupt_flagged && flagged)) {
      corrupt_flagged = false;
      record_[6] ^= 0x10;
      corrupted = true;
      corrupted_job = record_[2] | (record_[3] << 8);
      corrupted_sequence = record_[18] | (record_[19] << 8);
      corrupted_time = record_start_;
      bench_.note("corrupting result record %d (job %d, number %d%s) at %.1f us", result_records_, corrupted_job,
                  corrupted_sequence, flagged ? ", LINK_LOSS" : "", us(now));
    }
    uint32_t crc = crc32(record_ + 1, 19);
    uint32_t sent = uint32_t(record_[20]) | (uint32_t(record_[21]) << 8) | (uint32_t(record_[22]) << 16) |
                    (uint32_t(record_[23]) << 24);
    if (result_open_) close_result_start(crc == sent);
    if (crc != sent) {
      crc_errors_++;
      bool expected = corrupted || bench_.fault_overlaps(now - kMicrosecond, now, 0);
      if (expected)
        bench_.note("record with a bad CRC during a fault (type 0x%02x)", record_[1]);
      else
        bench_.fail("record with a bad CRC (type 0x%02x, CRC 0x%08x, computed 0x%08x)", record_[1], sent, crc);
      return;
    }
    Record r;
    r.type = record_[1];
    std::copy(record_, record_ + 24, r.bytes);
    r.time = now;
    records_++;
    bench_.on_record(r);
    return;
  }
  if (value == 0) {
    pending_junk_ = 0;
    return;
  }
  if (value == 0xA5) {
    record_[0] = value;
    record_length_ = 1;
    record_start_ = now;
    return;
  }

  // bytes of the training sequence before its end is seen
  junk_++;
  if (++pending_junk_ == 17) {
    if (bench_.fault_overlaps(now - kMicrosecond, now, 0))
      bench_.note("unexpected bytes on the result link during a fault");
    else
      bench_.fail("unexpected bytes on the result link (0x%02x)", value);
  }
}

bool Bench::load(const std::string& case_path, const std::string& test, uint64_t seed) {
  std::string error;
  test_name = test;
  if (!read_case(case_path, test_case, error)) {
    fail("%s", error.c_str());
    return false;
  }
  std::string expected_path = case_path.substr(0, case_path.rfind(".case")) + ".exp";
  if (!read_expected(expected_path, test_case.expected, error)) {
    fail("%s", error.c_str());
    return false;
  }
  if (test_case.expected.size() != test_case.jobs.size()) {
    fail("%zu jobs but %zu expected results", test_case.jobs.size(), test_case.expected.size());
    return false;
  }
  for (size_t i = 0; i < test_case.jobs.size(); i++) {
    if (test_case.expected[i].number != test_case.jobs[i].number) {
      fail("expected result %zu is for job %d, not %d", i, test_case.expected[i].number, test_case.jobs[i].number);
      return false;
    }
    job_by_number[test_case.jobs[i].number & 0xFFFF].push_back(i);
  }
  jobs.assign(test_case.jobs.size(), JobState());
  host.start(seed);
  note("case %s: %dx%d, %s, %zu jobs", test_case.name.c_str(), test_case.width, test_case.height,
       test_case.low_delay ? "low delay" : "random access", test_case.jobs.size());
  return true;
}

void Bench::fail(const char* format, ...) {
  failures++;
  if (++printed_failures > 200) return;
  va_list args;
  va_start(args, format);
  std::printf("[tb] ERROR: ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::fflush(stdout);
}

void Bench::fail_job(const char* format, ...) {
  if (++job_failures > 30) {
    failures++;
    return;
  }
  va_list args;
  va_start(args, format);
  char text[512];
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  fail("%s", text);
}

void Bench::note(const char* format, ...) {
  va_list args;
  va_start(args, format);
  std::printf("[tb] ");
  std::vprintf(format, args);
  std::printf("\n");
  va_end(args);
  std::fflush(stdout);
}

int64_t Bench::fault_open(Fault kind, int64_t now) {
  FaultWindow f;
  f.kind = kind;
  f.start = now;
  faults.push_back(f);
  return now;
}

void Bench::fault_close(Fault kind, int64_t now) {
  for (auto it = faults.rbegin(); it != faults.rend(); ++it)
    if (it->kind == kind && it->end < 0) {
      it->end = now;
      return;
    }
}

bool Bench::fault_overlaps(int64_t from, int64_t to, int64_t slack) const {
  for (const FaultWindow& f : faults) {
    if (f.kind == Fault::DropCredit || f.kind == Fault::ParamCommit) continue;
    int64_t end = f.end < 0 ? INT64_MAX / 2 : f.end + slack;
    if (from <= end && to >= f.start) return true;
  }
  return false;
}

// Results are lost for good only when the board refused to send them again.
bool Bench::result_loss_allowed(int64_t) const { return refused_replays > 0 && refusals_expected > 0; }

// whether a job was sent while a fault of one kind was open
bool Bench::issued_during(Fault kind, int64_t issued) const {
  for (const FaultWindow& f : faults)
    if (f.kind == kind && issued >= f.start && (f.end < 0 || issued <= f.end)) return true;
  return false;
}

void Bench::on_record(const Record& r) {
  if (!check_after_board_reset(r)) return;
  for (int i = 0; i < 24; i++) {
    int first_reserved = r.type == 1 ? 20 : r.type == 2 ? (r.u8(2) == 7 ? 11 : 7) : 13;
    if (i >= first_reserved && i < 20 && r.bytes[i] != 0) {
      fail("record type %d has reserved byte %d = 0x%02x", r.type, i, r.bytes[i]);
      break;
    }
  }
  if (r.type == 1 && (r.u8(5) & 0xC8) != 0) fail("result record has byte 5 = 0x%02x", r.u8(5));
  if (r.type == 1) {
    // discard a result already received, by its sequence number
    if (host.on_result_sequence(r)) return;
    results_total++;
    last_result_time = r.time;
    auto found = job_by_number.find(int(r.u16(2)));
    if (found == job_by_number.end()) {
      fail_job("result for unknown job %u", r.u16(2));
      return;
    }
    size_t index = found->second.front();
    for (size_t candidate : found->second)
      if (jobs[candidate].results.empty()) {
        index = candidate;
        break;
      }
    check_result(index, r);
    if (verbose)
      note("result of job %u at %.1f us, %d of %zu", r.u16(2), us(r.time), results_total, jobs.size());
    else if (results_total % std::max<size_t>(10, jobs.size() / 10) == 0)
      note("%d of %zu results, %.1f us", results_total, jobs.size(), us(r.time));
  } else if (r.type == 2) {
    status_records++;
    statuses.push_back(r);
    note("status record: cause %u, last good job %u, host last job %u at %.2f us", r.u8(2), r.u16(3), r.u16(5),
         us(r.time));
    if (r.u8(2) < 1 || r.u8(2) > 7) fail("status record with cause %u", r.u8(2));
    if (r.u8(2) == 7) refused_replays++;
    check_status_numbers(r);
    if (status_deadline >= 0 && r.u8(2) != 4 && r.u8(2) != 7) {
      if (r.time > status_deadline) fail("status record %.1f us late", us(r.time - status_deadline));
      status_deadline = -1;
      if (drop_next_status) {
        drop_next_status = false;
        repeat_deadline = r.time + 60 * kMicrosecond;
        note("dropping the status record");
        return;
      }
    }
    if (repeat_deadline >= 0 && r.u8(2) == 5) {
      if (r.time > repeat_deadline) fail("retrain request repeated %.1f us late", us(r.time - repeat_deadline));
      repeat_deadline = -1;
    }
    host.on_status(r);
  } else if (r.type == 3) {
    host.on_credit(r);
  } else {
    fail("record of unknown type 0x%02x", r.type);
  }
}

void Bench::check_result(size_t index, const Record& r) {
  const Job& job = test_case.jobs[index];
  const Expected& expected = test_case.expected[index];
  JobState& state = jobs[index];
  state.results.push_back(r);
  if (state.results.size() > 1) {
    fail_job("job %d returned %zu times", job.number, state.results.size());
    return;
  }

  int status = int(r.u8(4)), best = int(r.u8(5) & 7), set = int(r.u8(5) >> 4 & 3);
  int mv[2][2] = {{s16(r.u16(6)), s16(r.u16(8))}, {s16(r.u16(10)), s16(r.u16(12))}};
  uint32_t cost = r.u32(14);
  bool flagged = (status & (kFlagLinkLoss | kFlagCoreReset)) != 0;
  bool affected = state.lost || state.flag_allowed ||
                  fault_overlaps(state.data_first_sent >= 0 ? state.data_first_sent : state.issued, r.time,
                                 20 * kMicrosecond);
  if (flagged) flagged_results++;
  if (state.before_picture && (status & kFlagLinkLoss) == 0)
    fail_job("job %d, sent in its epoch before any picture start of that epoch, returned with status 0x%02x, not "
             "LINK_LOSS", job.number, status);

  // arrival time against the CTU's last job
  int64_t reference = state.ctu_last_issued >= 0 ? state.ctu_last_issued : state.issued;
  if (reference < 0) {
    if (!state.lost) fail_job("job %d returned before its CTU was sent", job.number);
  } else {
    int64_t limit = affected ? kRecoveryLimit : kResultLimit;
    if (r.time - reference > limit) {
      latency_failures++;
      fail_job("job %d returned %.1f us after its CTU's last job (limit %.0f us)", job.number, us(r.time - reference),
           us(limit));
    }
  }

  if (flagged) {
    // flagged results carry the received vectors or zero
    bool zero = mv[0][0] == 0 && mv[0][1] == 0 && mv[1][0] == 0 && mv[1][1] == 0;
    bool received = mv[0][0] == job.mv[0][0] && mv[0][1] == job.mv[0][1] && mv[1][0] == job.mv[1][0] &&
                    mv[1][1] == job.mv[1][1];
    if (!affected)
      fail_job("job %d flagged 0x%02x with no fault", job.number, status);
    if (state.lost && (status & kFlagLinkLoss) == 0)
      fail_job("lost job %d flagged 0x%02x, not LINK_LOSS", job.number, status);
    if (state.lost && !zero) fail_job("lost job %d returned nonzero vectors", job.number);
    if (!state.lost && !zero && !received) fail_job("flagged job %d returned vectors it was not sent", job.number);
    if (best != 0 || cost != 0xFFFFFFFFu) fail_job("flagged job %d has index %d, cost 0x%08x", job.number, best, cost);
    if (!state.lost && received && set != job.set) fail_job("flagged job %d has set %d, not %d", job.number, set, job.set);
    return;
  }
  if (state.lost) {
    fail_job("job %d was never sent but returned unflagged (status 0x%02x)", job.number, status);
    return;
  }

  // unflagged results match the model
  auto matches = [&](const Expected& e) {
    return status == e.status && best == e.index && mv[0][0] == e.mv[0][0] && mv[0][1] == e.mv[0][1] &&
           mv[1][0] == e.mv[1][0] && mv[1][1] == e.mv[1][1] && cost == e.cost && set == e.set;
  };
  bool exact = matches(expected);
  if (!alternate.empty() && job.set == alternate_set) {
    bool changed = matches(alternate[index]);
    bool before = commit_start >= 0 && r.time < commit_start;
    bool after = commit_end >= 0 && state.issued > commit_end;
    if (!before && !after && (exact || changed)) return;
    if (before) changed = false;
    if (after) {
      if (exact && !changed) fail_job("job %d used set %d before its commit", job.number, job.set);
      exact = changed;
    }
  }
  if (int(index) == must_flag && issued_during(Fault::CrcGroup, state.issued))
    fail_job("job %d read the corrupted sample but returned unflagged", job.number);
  const Expected& shown = exact || alternate.empty() || job.set != alternate_set ? expected : alternate[index];
  if (!exact) {
    fail_job("job %d: got status %d index %d mv (%d,%d) (%d,%d) cost %u set %d, expected status %d index %d mv (%d,%d) "
         "(%d,%d) cost %u set %d",
         job.number, status, best, mv[0][0], mv[0][1], mv[1][0], mv[1][1], cost, set, shown.status, shown.index,
         shown.mv[0][0], shown.mv[0][1], shown.mv[1][0], shown.mv[1][1], shown.cost, shown.set);
  }
}

bool Bench::all_returned() const {
  for (const JobState& s : jobs)
    if (s.results.empty() && !s.lost_on_result_link) return false;
  return true;
}

int Bench::finish(int64_t now) {
  finish_scenario(now);
  finish_report_scenario(now);
  host.check_final_credits();
  int missing = 0, lost_results = 0;
  for (size_t i = 0; i < jobs.size(); i++) {
    if (!jobs[i].results.empty()) continue;
    if (jobs[i].lost_on_result_link || result_loss_allowed(now)) {
      lost_results++;
      continue;
    }
    if (missing++ < 10) fail("job %d never returned", test_case.jobs[i].number);
  }
  if (missing > 10) fail("%d jobs never returned", missing);
  if (lost_results > 0) note("%d results lost for good after a refused replay", lost_results);
  if (refused_replays != refusals_expected)
    fail("%d replay requests refused, %d expected", refused_replays, refusals_expected);
  if (host.replay_outstanding() && refusals_expected == 0) fail("result numbers still missing at the end");
  if (duplicate_results > 0 || missing_results > 0 || host.replays_sent() > 0)
    note("%d results missing, %d replay requests, %d duplicates discarded", missing_results, host.replays_sent(),
         duplicate_results);
  if (status_deadline >= 0) fail("no status record after the link fault");
  if (repeat_deadline >= 0) fail("no repeated retrain request after the dropped status record");
  if (credit_deadline >= 0) fail("the dropped credit record was never repaired");
  if (job_failures > 30) note("%d job checks failed in all, %d of them on latency", job_failures, latency_failures);

  // The lines above stop at 30, so report the other job checks that they hid.
  if (job_failures > 30 && job_failures > latency_failures) {
    failures++;
    std::printf("[tb] ERROR: %d job checks other than latency failed\n", job_failures - latency_failures);
  }
  note("%d results (%d flagged), %d status records, %d credit records, %d records, %lld link words, %.1f us",
       results_total, flagged_results, status_records, host.credit_records(), result_link.records(),
       (long long)host.words_sent(), us(now));
  return failures;
}

}  // namespace tb
