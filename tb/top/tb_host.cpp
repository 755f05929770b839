// Host model of the board link
#include <algorithm>
#include <cstdio>

#include "tb_bench.hpp"

namespace tb {

namespace {

constexpr uint64_t kMarker = 0x5A3C96E1ull;
constexpr int kTrainingMinimum = 2048;
constexpr int kMarkerInterval = 4096;
constexpr int kRingSlots = 18;
constexpr int kCtuBuffers = 2;
constexpr int kJobsPerPacket = 64;
constexpr int64_t kResumeLimit = 1000 * kMicrosecond;
constexpr int64_t kReplayRepeat = 100 * kMicrosecond;
const int kTrainingNibbles[16] = {0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x0, 0xF, 0x1, 0x3, 0x7, 0xE};

int floor_div(int a, int b) { return a >= 0 ? a / b : -((-a + b - 1) / b); }

// pack 10-bit samples, 24 to five words
void pack_samples(const std::vector<int>& samples, std::vector<uint64_t>& out) {
  size_t groups = (samples.size() + 23) / 24;
  for (size_t g = 0; g < groups; g++) {
    uint64_t words[5] = {0, 0, 0, 0, 0};
    for (int k = 0; k < 24; k++) {
      size_t index = g * 24 + k;
      uint64_t value = index < samples.size() ? uint64_t(samples[index] & 0x3FF) : 0;
      int bit = k * 10;
      words[bit / 48] |= value << (bit % 48);
      if (bit % 48 > 38) words[bit / 48 + 1] |= value >> (48 - bit % 48);
    }
    for (int w = 0; w < 5; w++) out.push_back(words[w] & 0xFFFFFFFFFFFFull);
  }
}

}  // namespace

uint32_t HostLink::random() {
  rng_ ^= rng_ << 13;
  rng_ ^= rng_ >> 7;
  rng_ ^= rng_ << 17;
  return uint32_t(rng_ >> 16);
}

void HostLink::start(uint64_t seed) {
  rng_ = seed * 0x9E3779B97F4A7C15ull + 1;
  const Case& c = bench_.test_case;
  last_issued_ = c.jobs.empty() ? 0xFFFF : (c.jobs[0].number - 1) & 0xFFFF;
  for (int list = 0; list < 2; list++) group_sent_[list].assign(size_t(c.groups()), -1);
  mode_ = Mode::Training;
  trainings_ = 1;
  training_starts.assign(1, 0);
  training_ends.clear();
}

int HostLink::group_low(int ctu_column) const { return std::max(0, floor_div(128 * ctu_column - 72, 24)); }

int HostLink::group_high(int ctu_column) const { return group_high(ctu_column, bench_.test_case.width); }

int HostLink::group_high(int ctu_column, int width) const {
  return std::min((width + 23) / 24 - 1, (128 * ctu_column + 199) / 24);
}

uint64_t HostLink::training_word() const {
  uint64_t nibble = uint64_t(kTrainingNibbles[train_phase_]);
  uint64_t word = 0;
  for (int lane = 0; lane < 12; lane++) word |= nibble << (4 * lane);
  return word;
}

// start the next CTU of the plan
void HostLink::plan_ctu_start() {
  const Case& c = bench_.test_case;
  if (ctu_column_ == 0) {
    next_group_[0] = next_group_[1] = 0;
    for (int list = 0; list < 2; list++) group_sent_[list].assign(size_t(c.groups()), -1);
  }
  ctu_job_first_ = job_cursor_;
  ctu_job_end_ = job_cursor_;
  size_t picture_end = bench_.picture_end_job();
  while (ctu_job_end_ < picture_end) {
    const Job& j = c.jobs[ctu_job_end_];
    if ((j.x >> 7) != ctu_column_ || (j.y >> 7) != ctu_row_) break;
    ctu_job_end_++;
  }
  ctu_data_first_ = -1;
  item_ = Item::Group;
}

void HostLink::make_packet(int type, const std::vector<uint64_t>& payload) {
  std::vector<uint64_t> words;
  words.reserve(payload.size() + 2);
  words.push_back((uint64_t(type) << 44) | (uint64_t(seq_) << 16) | (payload.size() & 0xFFFF));
  words.insert(words.end(), payload.begin(), payload.end());
  words.push_back(crc32_words(words, 0, words.size()));
  seq_++;
  packet_.assign(words.begin(), words.end());
  packet_words_ = int64_t(words.size());
  packet_type_ = type;
  packet_jobs_.clear();
}

// choose the next packet, false when the plan waits for credit or has ended
bool HostLink::build_next_packet(int64_t now) {
  const Case& c = bench_.test_case;
  uint64_t picture_word = uint64_t(c.width & 0xFFFF) | (uint64_t(c.height & 0xFFFF) << 16) |
                          (uint64_t(c.low_delay & 1) << 32);

  // send the picture start again after a relock, ahead of the resumed CTU's window
  if (picture_again_) {
    picture_again_ = false;
    epoch_picture_sent_ = true;
    make_packet(0x1, {picture_word});
    return true;
  }
  while (true) {
    switch (item_) {
      case Item::Picture: {
        make_packet(0x1, {picture_word});
        epoch_picture_sent_ = true;
        if (bench_.picture_start_times.size() <= bench_.pictures_started) bench_.picture_start_times.push_back(now);
        if (picture_starts_++ == bad_picture_start) {
          int bit = int(random() % 32);
          packet_.back() ^= 1ull << bit;
          spoiled_time = now;
          bench_.fault_open(Fault::CrcGroup, now);
          bench_.status_deadline = now + 40 * kMicrosecond;
          bench_.note("flipping bit %d of the CRC word of picture start %d (%s)", bit, picture_starts_ - 1,
                      c.low_delay ? "low delay" : "random access");
        }
        plan_ctu_start();
        return true;
      }

      case Item::Group: {
        int high = group_high(ctu_column_);
        int list = next_group_[0] <= high ? 0 : next_group_[1] <= high ? 1 : -1;
        if (list < 0) {
          item_ = Item::Ctu;
          break;
        }
        int held = std::max(0, int(int16_t(sent_groups_[list] - freed_groups_[list])));
        bool violate = credit_violation && held >= kRingSlots;
        if (held >= kRingSlots && !violate) {
          if (slot_wait_[list] < 0) slot_wait_[list] = now;
          return false;
        }
        int group = next_group_[list];

        // rows are clamped here, columns beyond the picture are don't-care
        std::vector<uint64_t> payload;
        payload.push_back(uint64_t(list) | (uint64_t(group) << 8) | (uint64_t(ctu_row_) << 16));
        std::vector<int> samples;
        samples.reserve(size_t(c.window_rows) * 24);
        int top = 128 * ctu_row_ - c.window_rows / 2 + 64;
        for (int i = 0; i < c.window_rows; i++) {
          int y = std::clamp(top + i, 0, c.height - 1);
          for (int k = 0; k < 24; k++) {
            int x = 24 * group + k;
            samples.push_back(x < c.width ? c.sample(1 + list, x, y) : int(random() & 0x3FF));
          }
        }
        pack_samples(samples, payload);

        // number the group one above the next expected, under a good CRC
        if (++group_packets_ == misnumbered_group) {
          payload[0] += uint64_t(1) << 8;
          spoiled_time = now;
          dropped_until_training_ = true;
          bench_.fault_open(Fault::CrcGroup, now);
          bench_.status_deadline = now + 40 * kMicrosecond;
          bench_.note("sending list %d group %d of CTU row %d numbered %d", list, group, ctu_row_, group + 1);
        }
        make_packet(0x3, payload);

        // corrupt one sample after the CRC so that the board sees a CRC error
        if (list == bench_.crc_list && group == bench_.crc_group && ctu_row_ == bench_.crc_row &&
            crc_group_target >= 0) {
          const Job& j = c.jobs[size_t(crc_group_target)];
          int row = std::clamp(j.y + (j.mv[list][1] >> 2) - top, 0, c.window_rows - 1);
          int column = std::clamp(j.x + (j.mv[list][0] >> 2), 0, c.width - 1) - 24 * group;
          int bit = column * 10 + 9;
          packet_[size_t(2 + row * 5 + bit / 48)] ^= 1ull << (bit % 48);
          crc_group_target = -1;
          bench_.fault_open(Fault::CrcGroup, now);
          bench_.status_deadline = now + 40 * kMicrosecond;
          bench_.note("corrupting list %d group %d of CTU row %d", list, group, ctu_row_);
        }
        if (violate) {
          // The board must drop this group, so it takes no slot and the slot check skips it.
          credit_violation = false;
          bench_.violation_start = now;
          bench_.status_deadline = now + 40 * kMicrosecond;
          bench_.note("sending list %d group %d with %d groups held, past the credit", list, group, held);
        } else {
          check_slot_reuse(list, group, now);
        }
        slot_wait_[list] = -1;
        group_sent_[list][size_t(group)] = now;
        next_group_[list]++;
        sent_groups_[list]++;
        return true;
      }

      case Item::Ctu: {
        if (std::max(0, int(int16_t(sent_ctus_ - freed_ctus_))) >= kCtuBuffers) {
          if (ctu_wait_ < 0) ctu_wait_ = now;
          return false;
        }
        std::vector<uint64_t> payload;
        payload.push_back(uint64_t(ctu_column_) | (uint64_t(ctu_row_) << 8));
        std::vector<int> samples;
        samples.reserve(128 * 128);
        for (int y = 0; y < 128; y++)
          for (int x = 0; x < 128; x++) {
            int px = 128 * ctu_column_ + x, py = 128 * ctu_row_ + y;
            samples.push_back(px < c.width && py < c.height ? c.sample(0, px, py) : int(random() & 0x3FF));
          }
        pack_samples(samples, payload);
        make_packet(0x2, payload);
        sent_ctus_++;

        // the earliest send of any data the CTU's jobs read
        ctu_data_first_ = now;
        for (int list = 0; list < 2; list++)
          for (int g = group_low(ctu_column_); g <= group_high(ctu_column_); g++)
            if (group_sent_[list][size_t(g)] >= 0)
              ctu_data_first_ = std::min(ctu_data_first_, group_sent_[list][size_t(g)]);
        EpochCtu record;
        record.first_job = job_cursor_;
        record.end_job = job_cursor_;
        record.picture = int(bench_.pictures_started);
        record.width = c.width;
        record.column = ctu_column_;
        record.row = ctu_row_;
        record.sent = now;
        record.before_picture = !epoch_picture_sent_;
        record.waited_from = ctu_wait_;
        ctu_wait_ = -1;
        epoch_ctus_.push_back(record);
        item_ = Item::Jobs;
        return true;
      }

      case Item::Jobs: {
        if (job_cursor_ >= ctu_job_end_) {
          item_ = Item::End;
          break;
        }
        size_t count = std::min<size_t>(ctu_job_end_ - job_cursor_, 1 + random() % kJobsPerPacket);
        if (random() % 4 != 0) count = std::min<size_t>(ctu_job_end_ - job_cursor_, kJobsPerPacket);
        std::vector<uint64_t> payload;
        std::vector<int> indices;
        for (size_t i = job_cursor_; i < job_cursor_ + count; i++) {
          const Job& j = c.jobs[i];
          auto u16 = [](int v) { return uint64_t(uint16_t(v)); };
          payload.push_back(u16(j.number) | (u16(j.x) << 16) | (u16(j.y) << 32));
          payload.push_back(u16(j.log2_width & 0xF) | (u16(j.log2_height & 0xF) << 4) | (u16(j.set & 3) << 8) |
                            (u16(j.mv[0][0]) << 16) | (u16(j.mv[0][1]) << 32));
          payload.push_back(u16(j.mv[1][0]) | (u16(j.mv[1][1]) << 16) | (u16(j.mvp[0][0]) << 32));
          payload.push_back(u16(j.mvp[0][1]) | (u16(j.mvp[1][0]) << 16) | (u16(j.mvp[1][1]) << 32));
          indices.push_back(int(i));
          bench_.jobs[i].data_first_sent = ctu_data_first_;
          bench_.jobs[i].packet_first = int(job_cursor_);
          bench_.jobs[i].packet_jobs = int(count);

          // the board searches no job of a CTU sent in an epoch before that epoch's picture start
          if (!epoch_picture_sent_) bench_.jobs[i].before_picture = bench_.jobs[i].flag_allowed = true;
        }
        job_cursor_ += count;
        epoch_ctus_.back().end_job = job_cursor_;
        make_packet(0x4, payload);
        packet_jobs_ = indices;

        // Spoil the CRC word of a jobs packet once a result has come back. Idle words ahead of the packet place
        // its CRC word a set distance before a marker, and so the marker's position in the host's training.
        if ((corrupt_jobs_crc && bench_.results_total > 0) || corrupt_next_jobs) {
          corrupt_jobs_crc = false;
          corrupt_next_jobs = false;
          int64_t to_marker = kMarkerInterval - (framed_words_ + packet_words_ - 2) % kMarkerInterval;
          if (corrupt_before_marker > 0)
            lead_idle_ = int((to_marker - corrupt_before_marker + kMarkerInterval) % kMarkerInterval);
          int bit = int(random() % 32);
          packet_.back() ^= 1ull << bit;
          bench_.fault_open(Fault::CrcJobs, now);
          bench_.link_fault_time = now;
          bench_.status_deadline = now + 40 * kMicrosecond;
          bench_.note("flipping bit %d of the CRC word of the packet of jobs %d to %d, sent after %d idle words",
                      bit, c.jobs[size_t(indices.front())].number, c.jobs[size_t(indices.back())].number, lead_idle_);
        }

        // the board drops the jobs sent between a misnumbered group and training
        if (dropped_until_training_) {
          for (int i : indices) bench_.jobs[size_t(i)].lost = true;
          if (first_dropped_job < 0) first_dropped_job = indices.front();
        }
        if (job_packets_++ == lost_jobs_target) {
          // drop the packet: its sequence number and job numbers are used up
          for (int i : indices) {
            bench_.jobs[size_t(i)].lost = true;
            bench_.jobs[size_t(i)].issued = now;
          }
          last_issued_ = c.jobs[size_t(indices.back())].number & 0xFFFF;
          jobs_issued_ += int64_t(indices.size());
          packet_.clear();
          packet_jobs_.clear();
          bench_.fault_open(Fault::LostJobs, now);
          bench_.status_deadline = now + 40 * kMicrosecond;
          bench_.note("dropping job packet with jobs %d to %d", c.jobs[size_t(indices.front())].number,
                      c.jobs[size_t(indices.back())].number);
          held_for_marker_ = hold_after_drop;
          if (held_for_marker_) return false;
          break;
        }
        return true;
      }

      case Item::End: {
        int count = int(ctu_job_end_ - ctu_job_first_);
        make_packet(0x5, {uint64_t(ctu_column_) | (uint64_t(ctu_row_) << 8) | (uint64_t(count & 0xFFFF) << 16)});
        int64_t last = -1;
        for (size_t i = ctu_job_first_; i < ctu_job_end_; i++) last = std::max(last, bench_.jobs[i].issued);
        for (size_t i = ctu_job_first_; i < ctu_job_end_; i++) bench_.jobs[i].ctu_last_issued = last;
        if (!epoch_ctus_.empty()) epoch_ctus_.back().ended = true;
        if (dropped_until_training_ && send_while_held) {
          // count on the board's drops only up to this CTU end
          hold_retraining = false;
          dropped_until_training_ = false;
          bench_.note("CTU end sent behind the misnumbered group, %s", retrain_request_ ? "retraining" :
                                                                      "no retraining asked for");
        }
        ctu_column_++;
        if (ctu_column_ >= c.ctu_columns()) {
          ctu_column_ = 0;
          ctu_row_++;
        }
        if (ctu_row_ >= c.ctu_rows() && bench_.next_picture()) {
          ctu_row_ = 0;
          item_ = Item::Picture;
        } else if (ctu_row_ >= c.ctu_rows()) {
          item_ = Item::Done;
          if (job_cursor_ != c.jobs.size()) bench_.fail("case jobs are not in CTU raster order");
        } else {
          plan_ctu_start();
        }
        return true;
      }

      case Item::Done:
        plan_done_ = true;
        return false;
    }
  }
}

void HostLink::finish_packet(int64_t now) {
  if (packet_type_ == 0x6) {
    replays_sent_++;
    last_replay_time_ = now;
    replay_in_packet_ = false;
  }
  if (packet_type_ == 0x4) {
    for (int i : packet_jobs_) {
      JobState& s = bench_.jobs[size_t(i)];
      if (s.issued < 0) s.issued = now;
    }
    if (!packet_jobs_.empty()) {
      epoch_jobs_sent_ += int64_t(packet_jobs_.size());
      if (bench_.verbose)
        bench_.note("jobs %d to %d issued at %.1f us", bench_.test_case.jobs[size_t(packet_jobs_.front())].number,
                    bench_.test_case.jobs[size_t(packet_jobs_.back())].number, double(now) / kMicrosecond);
      last_issued_ = bench_.test_case.jobs[size_t(packet_jobs_.back())].number & 0xFFFF;
      jobs_issued_ += int64_t(packet_jobs_.size());
      last_job_packet_ = packet_jobs_;
    }
  }

  // stop the clock while a CTU end and the end of the job packet before it are still in the board's input stages
  if (packet_type_ == 0x5 && stop_after_jobs > 0 && mode_ == Mode::Running &&
      int(last_job_packet_.size()) >= stop_after_jobs && jobs_issued_ >= int64_t(bench_.jobs.size() / 3)) {
    stop_after_jobs = 0;
    stop_clock_words_ = stop_after_words;
    bench_.held_first = bench_.test_case.jobs[size_t(last_job_packet_.front())].number;
    bench_.held_last = bench_.test_case.jobs[size_t(last_job_packet_.back())].number;
    bench_.note("jobs %d to %d and their CTU end sent, stopping the clock after %d idle words", bench_.held_first,
                bench_.held_last, stop_after_words);
  }
  packet_jobs_.clear();
  idle_left_ = 0;

  // pause between packets
  if (pace_percent < 100 && packet_words_ > 0)
    idle_left_ += int(packet_words_ * (100 - pace_percent) / pace_percent);
  uint32_t draw = random() % 100;
  if (stall_percent > 0 && draw < uint32_t(stall_percent))
    idle_left_ += stall_max_words / 2 + int(random() % uint32_t(stall_max_words / 2 + 1));
  else if (draw < uint32_t(stall_percent + idle_percent))
    idle_left_ += 1 + int(random() % uint32_t(idle_max));
}

// Resume after a relock with the first CTU whose end was not sent: its picture start, its whole window sent as at a
// row start, its samples and the jobs not yet issued.
void HostLink::resume(int64_t now, const Record& r) {
  mode_ = Mode::Running;
  resumes_++;
  resume_time_ = now;
  statuses_since_resume_ = 0;
  epoch_carried_ = false;
  if (!epochs_seen.empty()) epochs_seen.back().resumed = now;
  slot_wait_[0] = slot_wait_[1] = ctu_wait_ = -1;
  sent_groups_[0] = freed_groups_[0] = uint16_t(r.u16(2));
  sent_groups_[1] = freed_groups_[1] = uint16_t(r.u16(4));
  sent_ctus_ = freed_ctus_ = uint16_t(r.u16(6));
  received_jobs_ = uint16_t(r.u16(8));
  if (sent_groups_[0] || sent_groups_[1] || sent_ctus_)
    bench_.fail("credit epoch %d starts with totals %u %u %u", epoch_, sent_groups_[0], sent_groups_[1], sent_ctus_);
  if (count_epoch_jobs && r.u16(8) != 0)
    bench_.fail("credit epoch %d starts with %u jobs received, none sent in it", epoch_, r.u16(8));
  epoch_jobs_sent_ = 0;
  epoch_jobs_reported_ = false;
  epoch_ctus_.clear();
  epoch_groups_[0].clear();
  epoch_groups_[1].clear();
  for (Fault kind : {Fault::LinkDown, Fault::CrcGroup, Fault::LostJobs, Fault::CrcJobs, Fault::MarkerLost})
    bench_.fault_close(kind, now);
  if (item_ != Item::Picture && item_ != Item::Done) {
    next_group_[0] = next_group_[1] = group_low(ctu_column_);
    for (int list = 0; list < 2; list++) std::fill(group_sent_[list].begin(), group_sent_[list].end(), -1);
    item_ = Item::Group;
    // the first resume is the one at power-up
    picture_again_ = resume_picture && resumes_ - 1 > bare_resumes;
  }
  epoch_picture_sent_ = false;
  held_reported_[0] = held_reported_[1] = false;
  bench_.note("epoch %d: resuming at CTU (%d, %d) from group %d", epoch_, ctu_column_, ctu_row_, next_group_[0]);
}

uint64_t HostLink::next_word(int64_t now) {
  words_++;
  if (stop_clock_words_ == 0) stop_clock_words_ = -1;

  // stop packets and retrain on a status record, unless the retraining is held
  bool held = retraining_held();
  if (retrain_request_ && !held) {
    retrain_request_ = false;
    if (mode_ != Mode::Training) {
      if (!packet_.empty() && packet_type_ == 0x6) {
        // ask again once the link is back
        bench_.note("retrain cuts the replay request from %u short", replay_first_);
        replay_in_packet_ = false;
        replay_due_ = now;
        packet_.clear();
      } else if (!packet_.empty()) {
        bench_.note("retrain cuts a packet of type %d short, %lld words before a marker", packet_type_,
                    (long long)(kMarkerInterval - framed_words_ % kMarkerInterval));
        finish_packet(now);
        packet_.clear();
      }
      if (mode_ == Mode::Running) bench_.fault_open(Fault::LinkDown, now);
      lead_idle_ = 0;
      mode_ = Mode::Training;
      train_words_ = 0;
      train_phase_ = 0;
      trainings_++;
      training_starts.push_back(now);
      dropped_until_training_ = false;
    } else if (retrain_restarts) {
      // count the 2,048 words again from the next 16-word boundary of the sequence
      train_words_ = train_phase_ == 0 ? 0 : train_phase_ - 16;
      bench_.note("status record during training, training 2,048 words from the next boundary");
    }
  }

  // send the training sequence
  if (mode_ == Mode::Training) {
    uint64_t word = training_word();
    train_phase_ = (train_phase_ + 1) % 16;
    train_words_++;
    if (train_phase_ == 0 && train_words_ >= kTrainingMinimum && !hold) {
      mode_ = Mode::Waiting;
      framed_words_ = 0;
      seq_ = 0;
      link_up_seen_ = false;
      new_epoch_seen_ = false;
      reference_epoch_ = epoch_;
      waiting_since_ = now;
      trained_time_ = now;
      training_ends.push_back(now);
      status_wait_from_ = now;
      markers_since_training_ = 0;
      bench_.note("training done after %lld words, markers follow", (long long)train_words_);
    }
    return word;
  }

  // A receiver that is down after the host's training must report it, so the host never waits for nothing.
  if (mode_ == Mode::Waiting && status_wait_limit > 0 && status_wait_from_ >= 0 && !link_up_seen_ &&
      now - status_wait_from_ > status_wait_limit) {
    bench_.fail("no link up and no status record within %.0f us of the end of training at %.1f us, although "
                "framing takes two markers 27.3 us apart and a receiver that is down repeats cause 5 every 54.6 us",
                double(status_wait_limit) / kMicrosecond, double(status_wait_from_) / kMicrosecond);
    status_wait_from_ = -1;
  }

  // leave one marker out once a result has come back, sending the next packet word in its place
  bool marker_due = framed_words_++ % kMarkerInterval == 0;
  if (marker_due && skip_marker && mode_ == Mode::Running && bench_.results_total > 0) {
    skip_marker = false;
    marker_due = false;
    marker_skipped_ = true;
    bench_.fault_open(Fault::MarkerLost, now);
    bench_.link_fault_time = now;
    bench_.status_deadline = now + 40 * kMicrosecond;
    bench_.note("leaving out the marker with job %d", last_issued_ & 0xFFFF);
  }

  // insert an alignment marker every 4,096 words
  if (marker_due) {
    markers_since_training_++;
    uint64_t pattern = kMarker;
    if (marker_skipped_ && spoil_marker > 0 && markers_since_training_ == spoil_marker) {
      int bit = int(random() % 32);
      pattern ^= 1ull << bit;
      spoil_marker = 0;
      bench_.note("flipping bit %d of marker %d after training", bit, markers_since_training_);
    }
    bench_.markers.push_back({now, last_issued_ & 0xFFFF});
    if (held_for_marker_ && mode_ == Mode::Running) {
      // Idle words behind the marker carry it through the receive pipeline before the clock stops.
      held_for_marker_ = false;
      stop_clock_words_ = 32;
      bench_.status_deadline = now + 20 * kMicrosecond;
      bench_.note("marker with job %d sent after the dropped packet, stopping the clock", last_issued_ & 0xFFFF);
    }
    return pattern | (uint64_t(last_issued_ & 0xFFFF) << 32);
  }

  // send only markers and idle words while a held retraining waits
  if (held && !send_while_held && packet_.empty()) return 0;

  // hold packets between a dropped job packet and the clock stop
  if (held_for_marker_ || stop_clock_words_ > 0) {
    if (stop_clock_words_ > 0) stop_clock_words_--;
    return 0;
  }

  // A replay request goes out at the next packet boundary, also while the
  // host waits for the new epoch once the link is up.
  if (packet_.empty() && replay_due(now) && (mode_ == Mode::Running || (mode_ == Mode::Waiting && link_up_seen_)))
    make_replay_packet(now);

  // send nothing else until link up and the first credit record of the next epoch
  if (mode_ == Mode::Waiting && packet_.empty()) {
    if (waiting_since_ >= 0 && now - waiting_since_ > kResumeLimit) {
      bench_.fail("no link up and new credit epoch within %lld us of training (link up %d, epoch %d)",
                  (long long)(kResumeLimit / kMicrosecond), int(link_up_seen_), epoch_);
      waiting_since_ = -1;
    }
    return 0;
  }

  if (packet_.empty()) {
    if (idle_left_ > 0) {
      idle_left_--;
      return 0;
    }
    if (!build_next_packet(now) || packet_.empty()) return 0;
  }
  if (lead_idle_ > 0) {
    lead_idle_--;
    return 0;
  }
  uint64_t word = packet_.front();
  packet_.pop_front();
  if (packet_.empty()) finish_packet(now);
  return word;
}

HostLink::Stage HostLink::stage() const {
  if (mode_ == Mode::Training) return Stage::Training;
  if (mode_ == Mode::Running) return Stage::Running;
  if (!link_up_seen_) return Stage::BeforeLinkUp;
  return new_epoch_seen_ ? Stage::Resuming : Stage::Draining;
}

bool HostLink::training_at(int64_t time) const {
  for (size_t k = 0; k < training_starts.size(); k++)
    if (training_starts[k] <= time && (k >= training_ends.size() || time < training_ends[k])) return true;
  return false;
}

void HostLink::on_status(const Record& r) {
  int cause = r.u8(2);
  statuses_since_resume_++;
  if (cause == 4) {
    link_up_count_++;
    link_up_time_ = r.time;
    if (mode_ == Mode::Waiting) link_up_seen_ = true;
  } else if (cause == 7) {
    // a refused replay needs no retrain, and its results are gone for good
    bench_.note("replay from %u refused, oldest result held %u", r.u16(7), r.u16(9));
    missing_.clear();
    replay_due_ = -1;
  } else if (cause >= 1 && cause <= 6) {
    retrain_request_ = true;
  }
}

// A group takes the ring slot of the group sent 18 before it in the epoch. Fail when a CTU of the epoch that
// still waits for a result reads that older group, whatever the credits said. A job reads no column more than
// 5 left of the whole-sample part of either start vector, a read right of the picture takes its last column, and the
// board may free the groups left of that before the CTU's results.
void HostLink::check_slot_reuse(int list, int group, int64_t now) {
  std::vector<SentGroup>& sent = epoch_groups_[list];
  if (sent.size() >= size_t(kRingSlots)) {
    const SentGroup& old = sent[sent.size() - size_t(kRingSlots)];
    slot_reuses.push_back({list, group, old.picture, old.row, old.group, now, slot_wait_[list]});
    for (const EpochCtu& ctu : epoch_ctus_) {
      if (ctu.picture != old.picture || ctu.row != old.row || old.group < group_low(ctu.column) ||
          old.group > group_high(ctu.column, ctu.width))
        continue;
      if (!ctu.ended) {
        bench_.fail("list %d group %d overwrites group %d in slot %zu while CTU (%d, %d) is still being sent", list,
                    group, old.group, sent.size() % kRingSlots, ctu.column, ctu.row);
        continue;
      }
      for (size_t i = ctu.first_job; i < ctu.end_job; i++) {
        if (!bench_.jobs[i].results.empty() || bench_.jobs[i].lost) continue;
        const auto& job = bench_.test_case.jobs[i];
        int reach = std::min(ctu.width - 1, std::max(0, job.x + (std::min(job.mv[0][0], job.mv[1][0]) >> 2) - 5));
        if (reach >= 24 * (old.group + 1)) continue;
        bench_.fail("list %d group %d overwrites group %d in slot %zu while CTU (%d, %d) still reads it for job %d",
                    list, group, old.group, sent.size() % kRingSlots, ctu.column, ctu.row,
                    bench_.test_case.jobs[i].number);
        break;
      }
    }
  }
  sent.push_back({int(bench_.pictures_started), bench_.test_case.width, ctu_row_, group, !epoch_picture_sent_,
                  epoch_ctus_.size()});
}

// Find the last CTU of a group's row that needs the group. Returns its place among the epoch's CTUs, or -1 when it
// has not been sent, and its column.
int HostLink::last_reader(const SentGroup& group, int& column) const {
  column = -1;
  for (int c = 0; c < (group.width + 127) / 128; c++)
    if (group_low(c) <= group.group && group.group <= group_high(c, group.width)) column = c;
  for (size_t k = 0; k < epoch_ctus_.size(); k++) {
    const EpochCtu& ctu = epoch_ctus_[k];
    if (ctu.picture == group.picture && ctu.row == group.row && ctu.column == column) return int(k);
  }
  return -1;
}

// A group sent before the epoch's picture start is read by no search. It is freed with the first CTU sent after it
// when that CTU also came before the picture start, and otherwise once the picture start has been sent and every
// such CTU has been freed. Returns the count of CTUs that must have been freed, or -1 while the picture start is
// still to come.
int HostLink::prestart_freer(const SentGroup& group) const {
  if (group.ctus_before < epoch_ctus_.size() && epoch_ctus_[group.ctus_before].before_picture)
    return int(group.ctus_before) + 1;
  if (!epoch_picture_sent_) return -1;
  int count = 0;
  for (const EpochCtu& ctu : epoch_ctus_) count += ctu.before_picture;
  return count;
}

// Groups are freed in the order sent. A group may be freed once the last CTU of its row that needs it has ended
// and is the oldest CTU held, and ahead of that CTU's results only left of every read of its jobs still owed. It
// must be freed with that CTU, which the record after the one that freed the CTU shows.
void HostLink::check_group_credits(const uint16_t totals[2], uint16_t ctus, int64_t now) {
  auto us = [](int64_t ps) { return double(ps) / double(kMicrosecond); };
  const Case& c = bench_.test_case;
  for (int list = 0; list < 2; list++) {
    const std::vector<SentGroup>& sent = epoch_groups_[list];

    // check each group that this record frees
    for (size_t k = freed_groups_[list]; k < std::min<size_t>(totals[list], sent.size()); k++) {
      const SentGroup& group = sent[k];
      int column = -1;
      int reader = last_reader(group, column);
      char name[96];
      std::snprintf(name, sizeof name, "list %d group %d of CTU row %d of %s", list, group.group, group.row,
                    bench_.picture_name(size_t(group.picture)).c_str());
      if (group.before_picture) {
        int freer = prestart_freer(group);
        if (freer < 0 || int(ctus) < freer) {
          bench_.fail("credit at %.1f us frees %s, sent before the epoch's picture start, with %u CTUs freed "
                      "where %d must be", us(now), name, ctus, freer);
          break;
        }
        continue;
      }
      if (reader < 0) {
        bench_.fail("credit at %.1f us frees %s before CTU (%d, %d), the last that needs it, was sent in epoch %d",
                    us(now), name, column, group.row, epoch_);
        break;
      }
      const EpochCtu& ctu = epoch_ctus_[size_t(reader)];
      if (!ctu.ended) {
        bench_.fail("credit at %.1f us frees %s before the end of CTU (%d, %d), the last that needs it, was sent",
                    us(now), name, column, group.row);
        break;
      }
      if (int(ctus) < reader) {
        bench_.fail("credit at %.1f us frees %s while CTU %d of epoch %d is held ahead of CTU %d (%d, %d), the last "
                    "that needs it", us(now), name, int(ctus), epoch_, reader, column, group.row);
        break;
      }
      if (int(ctus) > reader || replay_outstanding() || replay_in_packet_) continue;
      bool read = false;
      for (size_t i = ctu.first_job; i < ctu.end_job && !read; i++) {
        const JobState& state = bench_.jobs[i];
        if (!state.results.empty() || state.lost || (c.expected[i].status & 1)) continue;
        const Job& job = c.jobs[i];
        int reach = std::min(ctu.width - 1, std::max(0, job.x + (std::min(job.mv[0][0], job.mv[1][0]) >> 2) - 5));
        if (reach >= 24 * (group.group + 1)) continue;
        bench_.fail("credit at %.1f us frees %s ahead of CTU (%d, %d), while job %d, still owed, reads column %d",
                    us(now), name, column, group.row, job.number, reach);
        read = true;
      }
      if (read) break;
    }

    // Find the groups whose last CTU the previous record freed. Groups of later CTUs are sent later, so they
    // make a leading run of the list's groups.
    size_t owed = 0;
    for (size_t k = 0; k < sent.size(); k++) {
      int column = -1;
      int reader = sent[k].before_picture ? prestart_freer(sent[k]) - 1 : last_reader(sent[k], column);
      if (reader >= 0 && reader < int(freed_ctus_)) owed = k + 1;
    }
    if (totals[list] < owed && !held_reported_[list]) {
      held_reported_[list] = true;
      const SentGroup& group = sent[totals[list]];
      int column = -1;
      last_reader(group, column);
      if (group.before_picture) {
        bench_.fail("credit at %.1f us frees %u groups of list %d, but %zu must be free: list %d group %d, sent before "
                    "the epoch's picture start, is still held after the CTUs that free it", us(now), totals[list],
                    list, owed, list, group.group);
        continue;
      }
      bench_.fail("credit at %.1f us frees %u groups of list %d, but %zu must be free: list %d group %d of CTU row %d "
                  "of %s is still held, though CTU (%d, %d), the last that needs it, was freed before", us(now),
                  totals[list], list, owed, list, group.group, group.row,
                  bench_.picture_name(size_t(group.picture)).c_str(), column, group.row);
    }
  }
}

// At the end of the stream every group and CTU sent in the epoch has been freed.
void HostLink::check_final_credits() {
  if (!check_credits) return;
  bench_.note("epoch %d ends with totals %u %u %u, %u %u %u sent in it", epoch_, freed_groups_[0], freed_groups_[1],
              freed_ctus_, sent_groups_[0], sent_groups_[1], sent_ctus_);
  if (mode_ != Mode::Running) {
    bench_.fail("the stream ended while the host link was not running, so its credits were not checked");
    return;
  }
  if (freed_groups_[0] != sent_groups_[0] || freed_groups_[1] != sent_groups_[1] || freed_ctus_ != sent_ctus_)
    bench_.fail("at the end of the stream the totals of epoch %d read %u %u %u, but %u %u %u were sent in it",
                epoch_, freed_groups_[0], freed_groups_[1], freed_ctus_, sent_groups_[0], sent_groups_[1],
                sent_ctus_);
}

// Note a result's sequence number, and report a duplicate to be discarded.
bool HostLink::on_result_sequence(const Record& r) {
  uint16_t number = uint16_t(r.u16(18));
  bench_.records_by_sequence[number].push_back(r);
  if (received_[number]) {
    bench_.duplicate_results++;
    bench_.note("result %u (job %u) is a duplicate, discarded", number, r.u16(2));
    return true;
  }
  received_[number] = true;
  if (missing_.erase(number) != 0) {
    bench_.note("missing result %u (job %u) arrived again", number, r.u16(2));
    if (missing_.empty()) replay_due_ = -1;
  }
  if (int16_t(uint16_t(number - bench_.next_sequence)) >= 0) sequence_seen(uint16_t(number + 1), r.time);
  return false;
}

// Every number below next has been sent, so one not received is missing.
void HostLink::sequence_seen(uint16_t next, int64_t now) {
  while (int16_t(uint16_t(next - bench_.next_sequence)) > 0) {
    uint16_t number = bench_.next_sequence;
    if (!received_[number] && missing_.insert(number).second) {
      bench_.missing_results++;
      bench_.note("result %u is missing", number);
      if (replay_due_ < 0) replay_due_ = now + replay_delay;
    }
    received_[uint16_t(number + 32768)] = false;
    bench_.next_sequence = uint16_t(number + 1);
  }
}

void HostLink::request_replay(uint16_t first) { explicit_requests_.push_back(first); }

bool HostLink::replay_due(int64_t now) const {
  if (!explicit_requests_.empty()) return true;
  return replay_enabled && !missing_.empty() && replay_due_ >= 0 && now >= replay_due_;
}

// ask for the oldest missing number, and again later if some stay missing
void HostLink::make_replay_packet(int64_t now) {
  uint16_t first = 0;
  if (!explicit_requests_.empty()) {
    first = explicit_requests_.front();
    explicit_requests_.pop_front();
  } else {
    uint16_t oldest = 0;
    for (uint16_t number : missing_) {
      uint16_t age = uint16_t(bench_.next_sequence - number);
      if (age > oldest) {
        oldest = age;
        first = number;
      }
    }
  }
  make_packet(0x6, {uint64_t(first)});
  replay_in_packet_ = true;
  replay_first_ = first;
  replay_due_ = missing_.empty() ? -1 : now + kReplayRepeat;
  bench_.note("requesting results again from %u (%zu missing)", first, missing_.size());
}

// check that the results of freed CTUs came first
void HostLink::check_freed_ctus(uint16_t total, int64_t now) {
  for (uint16_t k = freed_ctus_; k != total; k++) {
    if (k >= epoch_ctus_.size()) {
      bench_.fail("credit frees CTU %u of the epoch, only %zu were sent", k, epoch_ctus_.size());
      return;
    }
    EpochCtu& ctu = epoch_ctus_[k];
    ctu.freed = now;
    if (!ctu.ended && mode_ == Mode::Running)
      bench_.fail("credit frees CTU %u of the epoch before its end was sent", k);
    for (size_t i = ctu.first_job; i < ctu.end_job; i++) {
      if (!bench_.jobs[i].results.empty()) continue;
      // a result lost on the result link comes back on the replay
      if (replay_outstanding() || replay_in_packet_) continue;
      if (bench_.result_loss_allowed(now)) {
        bench_.jobs[i].lost_on_result_link = true;
      } else {
        bench_.fail_job("credit frees the CTU of job %d before its result", bench_.test_case.jobs[i].number);
      }
    }
  }
}

void HostLink::on_credit(const Record& r) {
  credit_records_++;
  int epoch = r.u8(10);
  uint16_t groups0 = uint16_t(r.u16(2)), groups1 = uint16_t(r.u16(4)), ctus = uint16_t(r.u16(6));

  // records come at least every 1,024 core cycles, replays included
  if (credit_gap_limit > 0 && last_credit_time_ >= 0 && r.time - last_credit_time_ > credit_gap_limit &&
      !bench_.fault_overlaps(last_credit_time_, r.time, 0))
    bench_.fail("%.2f us between credit records", double(r.time - last_credit_time_) / kMicrosecond);
  last_credit_time_ = r.time;
  if (bench_.verbose)
    bench_.note("credit record of epoch %d at %.1f us: groups %u %u, CTUs %u, jobs %u, next result %u", epoch,
                double(r.time) / kMicrosecond, groups0, groups1, ctus, unsigned(r.u16(8)), unsigned(r.u16(11)));

  if (drop_last_ctu_credit && ctus != freed_ctus_ && mode_ == Mode::Running && plan_done_ &&
      int(uint16_t(sent_ctus_ - ctus)) == 0) {
    drop_last_ctu_credit = false;
    bench_.note("dropping the credit record that frees the last CTU");
    bench_.fault_open(Fault::DropCredit, r.time);
    bench_.fault_close(Fault::DropCredit, r.time);
    bench_.credit_deadline = r.time + 9 * kMicrosecond;
    return;
  }

  // every result numbered below the record's next number has been sent
  sequence_seen(uint16_t(r.u16(11)), r.time);
  if (bench_.credit_deadline >= 0 && ctus != freed_ctus_) {
    if (r.time > bench_.credit_deadline)
      bench_.fail("the lost credit was repaired %.1f us late",
                  double(r.time - bench_.credit_deadline) / kMicrosecond);
    bench_.credit_deadline = -1;
  }

  // a new epoch after training is the signal to resume
  if (epoch != epoch_) {
    bench_.note("credit epoch %d follows %d at %.1f us", epoch, epoch_, double(r.time) / kMicrosecond);
    int previous = epoch_;
    epoch_ = epoch;
    EpochSeen seen;
    seen.epoch = epoch;
    seen.first = r.time;
    epochs_seen.push_back(seen);
    if (mode_ == Mode::Waiting && epoch != reference_epoch_ && (epoch != 0 || !resume_before_link_up))
      new_epoch_seen_ = true;
    if (mode_ == Mode::Running) carry_epoch(r, previous);
  }
  // The interface names the new epoch's first credit record, and not link up, as the signal to resume.
  if (mode_ == Mode::Waiting && (link_up_seen_ || resume_before_link_up) && new_epoch_seen_) {
    resume(r.time, r);
    accounting_epoch_ = epoch;
    return;
  }
  if (epoch != accounting_epoch_) return;

  // the jobs total counts only jobs received in this epoch
  if (count_epoch_jobs && !epoch_jobs_reported_ && int16_t(uint16_t(epoch_jobs_sent_) - r.u16(8)) < 0) {
    epoch_jobs_reported_ = true;
    bench_.fail("credit record of epoch %d counts %u jobs received, %lld sent in the epoch", epoch, r.u16(8),
                (long long)epoch_jobs_sent_);
  }

  // Totals only grow within an epoch, so a record whose totals restart must carry the next epoch. A total may
  // never pass what was sent either.
  uint16_t jobs = uint16_t(r.u16(8));
  if (int16_t(groups0 - freed_groups_[0]) < 0 || int16_t(groups1 - freed_groups_[1]) < 0 ||
      int16_t(ctus - freed_ctus_) < 0 || int16_t(jobs - received_jobs_) < 0)
    bench_.fail("credit record of epoch %d goes back from totals %u %u %u %u to %u %u %u %u, though totals only grow "
                "within an epoch", epoch, freed_groups_[0], freed_groups_[1], freed_ctus_, received_jobs_, groups0,
                groups1, ctus, jobs);
  else if (int16_t(sent_groups_[0] - groups0) < 0 || int16_t(sent_groups_[1] - groups1) < 0 ||
           int16_t(sent_ctus_ - ctus) < 0)
    bench_.fail("credit totals %u %u %u against sent %u %u %u and freed %u %u %u", groups0, groups1, ctus,
                sent_groups_[0], sent_groups_[1], sent_ctus_, freed_groups_[0], freed_groups_[1], freed_ctus_);
  else
    check_freed_ctus(ctus, r.time);
  if (check_credits && mode_ == Mode::Running && !retrain_request_) {
    const uint16_t totals[2] = {groups0, groups1};
    check_group_credits(totals, ctus, r.time);
  }
  freed_groups_[0] = groups0;
  freed_groups_[1] = groups1;
  freed_ctus_ = ctus;
  received_jobs_ = jobs;
}

// A loss that core control takes only after its drain has ended, as a receive reset just before that end can give,
// can leave a second epoch queued behind the one that the host resumed on. The board then reads nothing that the
// host sent before that epoch starts, so the epoch is taken up as a continuation of the resume: it must follow with
// no status record since the resume and totals within what was sent since then. Every other epoch change while
// running fails, and relock_drain_loss fails on this one as well.
void HostLink::carry_epoch(const Record& r, int previous) {
  uint16_t groups0 = uint16_t(r.u16(2)), groups1 = uint16_t(r.u16(4)), ctus = uint16_t(r.u16(6));
  uint16_t jobs = uint16_t(r.u16(8));
  int epoch = r.u8(10);
  if (epoch_carried_ || statuses_since_resume_ > 0 || epoch != ((previous + 1) & 0xFF)) {
    bench_.fail("credit epoch changed to %d without a retrain", epoch);
    return;
  }
  if (int16_t(uint16_t(sent_groups_[0] - groups0)) < 0 || int16_t(uint16_t(sent_groups_[1] - groups1)) < 0 ||
      int16_t(uint16_t(sent_ctus_ - ctus)) < 0 || int16_t(uint16_t(uint16_t(epoch_jobs_sent_) - jobs)) < 0) {
    bench_.fail("credit epoch %d follows %d while running with no status record since the resume, but its first "
                "totals %u %u %u and %u jobs pass the %u %u %u and %lld jobs sent since the resume", epoch, previous,
                groups0, groups1, ctus, jobs, sent_groups_[0], sent_groups_[1], sent_ctus_,
                (long long)epoch_jobs_sent_);
    return;
  }

  // keep what was sent since the resume, and count the totals from zero
  bench_.note("credit epoch %d follows %d at %.1f us while running, %.1f us after the resume with no status record "
              "since: totals %u %u %u and %u jobs against %u %u %u and %lld jobs sent since the resume, epoch %d "
              "last read %u %u %u and %u jobs", epoch, previous, double(r.time) / kMicrosecond,
              double(r.time - resume_time_) / kMicrosecond, groups0, groups1, ctus, jobs, sent_groups_[0],
              sent_groups_[1], sent_ctus_, (long long)epoch_jobs_sent_, previous, freed_groups_[0],
              freed_groups_[1], freed_ctus_, received_jobs_);
  epoch_carried_ = true;
  epochs_seen.back().carried = r.time;
  accounting_epoch_ = epoch;
  freed_groups_[0] = freed_groups_[1] = freed_ctus_ = received_jobs_ = 0;
}

bool HostLink::in_last_job_packet() const {
  return mode_ == Mode::Running && packet_type_ == 0x4 && job_cursor_ == ctu_job_end_ && packet_.size() > 1 &&
         int64_t(packet_.size()) < packet_words_;
}

// Report the order in which the epoch's CTUs finished and were freed, and the ring slots that the host took again
// once a CTU that a later one overtook was freed.
void HostLink::report_ctu_order(bool require_overtake) {
  auto us = [](int64_t ps) { return double(ps) / double(kMicrosecond); };
  auto name = [](const EpochCtu& ctu) {
    return "(" + std::to_string(ctu.column) + ", " + std::to_string(ctu.row) + ")";
  };

  // a CTU finishes with its last result
  std::vector<int64_t> finished(epoch_ctus_.size(), -1);
  for (size_t k = 0; k < epoch_ctus_.size(); k++)
    for (size_t i = epoch_ctus_[k].first_job; i < epoch_ctus_[k].end_job; i++) {
      if (bench_.jobs[i].results.empty()) {
        finished[k] = -1;
        break;
      }
      finished[k] = std::max(finished[k], bench_.jobs[i].results.front().time);
    }

  // list both orders
  std::vector<size_t> by_finish, by_free;
  for (size_t k = 0; k < epoch_ctus_.size(); k++) {
    if (finished[k] >= 0) by_finish.push_back(k);
    if (epoch_ctus_[k].freed >= 0) by_free.push_back(k);
  }
  std::stable_sort(by_finish.begin(), by_finish.end(), [&](size_t a, size_t b) { return finished[a] < finished[b]; });
  std::stable_sort(by_free.begin(), by_free.end(),
                   [&](size_t a, size_t b) { return epoch_ctus_[a].freed < epoch_ctus_[b].freed; });
  std::string finish_order, free_order;
  for (size_t k : by_finish) finish_order += " " + std::to_string(k);
  for (size_t k : by_free) free_order += " " + std::to_string(k);
  bench_.note("CTUs of epoch %d finished in the order%s and were freed in the order%s", epoch_, finish_order.c_str(),
              free_order.c_str());
  for (size_t k = 0; k < epoch_ctus_.size(); k++) {
    const EpochCtu& ctu = epoch_ctus_[k];
    char waited[64] = "";
    if (ctu.waited_from >= 0)
      std::snprintf(waited, sizeof waited, " after waiting %.1f us for a CTU buffer", us(ctu.sent - ctu.waited_from));
    bench_.note("CTU %zu %s: samples sent at %.1f us%s, last result at %.1f us, freed at %.1f us", k,
                name(ctu).c_str(), us(ctu.sent), waited, us(finished[k]), us(ctu.freed));
  }

  // A CTU that finished before an earlier one must be freed after it, and the ring slots of the earlier CTU's
  // groups must be taken again only after that.
  int overtakes = 0;
  for (size_t later = 1; later < epoch_ctus_.size(); later++) {
    for (size_t earlier = 0; earlier < later; earlier++) {
      if (finished[later] < 0 || finished[earlier] < 0 || finished[later] >= finished[earlier]) continue;
      const EpochCtu& first = epoch_ctus_[earlier];
      const EpochCtu& second = epoch_ctus_[later];
      overtakes++;
      bench_.note("CTU %zu %s finished %.1f us before CTU %zu %s and was freed %.1f us after its last result", later,
                  name(second).c_str(), us(finished[earlier] - finished[later]), earlier, name(first).c_str(),
                  us(second.freed - finished[later]));
      if (second.freed < 0 || first.freed < 0 || second.freed < first.freed)
        bench_.fail("CTU %zu was freed before CTU %zu, which it overtook", later, earlier);
      int reused = 0;
      for (const SlotReuse& reuse : slot_reuses) {
        if (reuse.old_picture != first.picture || reuse.old_row != first.row ||
            reuse.old_group < group_low(first.column) || reuse.old_group > group_high(first.column, first.width))
          continue;
        if (reuse.time < first.freed) continue;
        if (reused++ > 0) continue;
        char waited[64] = "";
        if (reuse.waited_from >= 0)
          std::snprintf(waited, sizeof waited, ", having waited %.1f us for it", us(reuse.time - reuse.waited_from));
        bench_.note("list %d group %d took the ring slot of group %d at %.1f us, %.1f us after CTU %zu was freed%s",
                    reuse.list, reuse.group, reuse.old_group, us(reuse.time), us(reuse.time - first.freed), earlier,
                    waited);
      }
      bench_.note("%d ring slots of CTU %zu's groups taken again after it was freed", reused, earlier);
      if (require_overtake && reused == 0)
        bench_.fail("no ring slot of CTU %zu's groups was taken again after it was freed", earlier);
    }
  }
  if (require_overtake && overtakes == 0)
    bench_.fail("no CTU finished before an earlier one, so freeing in arrival order was not exercised");
}

}  // namespace tb
