// Top-level testbench host side
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace tb {

constexpr int64_t kMicrosecond = 1000000;  // in picoseconds

uint32_t crc32(const uint8_t* data, size_t length);
uint32_t crc32_words(const std::vector<uint64_t>& words, size_t first, size_t count);

// case file contents
struct ParamSet {
  bool given = false;
  int lambda = 0x40;
  int mvd_bits[16];
  int idx_bits[5];
  ParamSet();
};

struct Job {
  int number = 0;
  int x = 0, y = 0, log2_width = 0, log2_height = 0, set = 0;
  int mv[2][2] = {{0, 0}, {0, 0}};
  int mvp[2][2] = {{0, 0}, {0, 0}};
};

struct Expected {
  int number = 0, status = 0, index = 0;
  int mv[2][2] = {{0, 0}, {0, 0}};
  uint32_t cost = 0;
  int set = 0;
};

struct Case {
  std::string path, name;
  int width = 0, height = 0, low_delay = 0, window_rows = 208;
  std::vector<uint16_t> planes[3];
  ParamSet params[4];
  std::vector<Job> jobs;
  std::vector<Expected> expected;

  int sample(int plane, int x, int y) const;
  int ctu_columns() const { return (width + 127) / 128; }
  int ctu_rows() const { return (height + 127) / 128; }
  int groups() const { return (width + 23) / 24; }
};

bool read_case(const std::string& path, Case& c, std::string& error);
bool read_expected(const std::string& path, std::vector<Expected>& out, std::string& error);
std::vector<uint32_t> param_registers(const ParamSet& p);

// records seen on the board-to-host link
struct Record {
  int type = 0;
  uint8_t bytes[24];
  int64_t time = 0;
  unsigned u8(int i) const { return bytes[i]; }
  unsigned u16(int i) const { return bytes[i] | (bytes[i + 1] << 8); }
  uint32_t u32(int i) const { return u16(i) | (uint32_t(u16(i + 2)) << 16); }
};

// fault and scenario bookkeeping shared by host and checker
enum class Fault { None, CrcGroup, LostJobs, DropCredit, ClockStop, ResetReceive, ResetTransmit, ResetCore, ParamCommit, LinkDown,
                   ResetTransmitAimed, RetrainRequest, BoardReset, CrcJobs, MarkerLost };

struct FaultWindow {
  Fault kind = Fault::None;
  int64_t start = 0, end = -1;  // end < 0 while open
};

class Bench;

// host-to-board stream
class HostLink {
 public:
  explicit HostLink(Bench& bench) : bench_(bench) {}
  void start(uint64_t seed);
  uint64_t next_word(int64_t now);
  void on_status(const Record& r);
  void on_credit(const Record& r);

  bool finished() const { return plan_done_ && packet_.empty(); }
  int64_t words_sent() const { return words_; }
  int link_up_count() const { return link_up_count_; }
  int trainings() const { return trainings_; }
  int resumes() const { return resumes_; }
  int64_t jobs_issued() const { return jobs_issued_; }
  int credit_records() const { return credit_records_; }
  bool in_last_job_packet() const;
  bool stop_clock_requested() const { return stop_clock_words_ == 0; }
  void retrain() { retrain_request_ = true; }  // train at the next word, as on a status record

  // result sequence numbers and replay requests
  bool on_result_sequence(const Record& r);
  void request_replay(uint16_t first);
  int replays_sent() const { return replays_sent_; }
  int64_t last_replay_time() const { return last_replay_time_; }
  bool replay_outstanding() const { return !missing_.empty() || !explicit_requests_.empty(); }
  int64_t last_link_up_time() const { return link_up_time_; }
  int64_t last_resume_time() const { return resume_time_; }
  int64_t last_training_end() const { return trained_time_; }

  // every credit epoch seen, and how the host took it up
  struct EpochSeen {
    int epoch = 0;
    int64_t first = -1;    // its first credit record
    int64_t resumed = -1;  // the host resumed on it after a training
    int64_t carried = -1;  // taken up while running, with the accounting since the resume
  };
  std::vector<EpochSeen> epochs_seen;

  // where the host stands in a relock, for resets timed against it
  enum class Stage { Training, BeforeLinkUp, Draining, Resuming, Running };
  Stage stage() const;
  int64_t training_words() const { return mode_ == Mode::Training ? train_words_ : -1; }
  int64_t words_since_marker() const { return mode_ == Mode::Training ? -1 : framed_words_ - 1; }
  std::vector<int64_t> training_starts, training_ends;  // first word of every training and first word after it
  bool training_at(int64_t time) const;

  // CTUs finished and freed, and ring slots taken again
  struct SlotReuse {
    int list = 0, group = 0, old_picture = 0, old_row = 0, old_group = 0;
    int64_t time = 0, waited_from = -1;
  };
  std::vector<SlotReuse> slot_reuses;
  void report_ctu_order(bool require_overtake);

  // scenario knobs
  bool hold = true;            // keep training until the board is set up
  int pace_percent = 100;      // share of link words that carry packets
  int idle_percent = 5;        // chance of a pause between packets
  int idle_max = 24;           // longest pause in words
  int stall_percent = 0;       // chance of a long stall between packets
  int stall_max_words = 0;
  int crc_group_target = -1;   // job that reads the corrupted sample
  int lost_jobs_target = -1;   // job packet index to drop
  bool drop_last_ctu_credit = false;
  bool credit_violation = false;  // send one column group past the 18-slot credit
  bool hold_after_drop = false;   // after the dropped job packet send idle words and stop behind the next marker
  int stop_after_jobs = 0;   // stop the clock behind a CTU end past a third of the case whose last job packet has this many jobs
  int stop_after_words = 0;  // idle words sent between that CTU end and the clock stop
  int64_t credit_gap_limit = 0;
  bool replay_enabled = true;  // request missing result numbers again
  int64_t replay_delay = 0;    // wait before a request, in ps
  bool retrain_restarts = false;   // a status record during training restarts the 2,048-word count
  bool corrupt_jobs_crc = false;   // flip a CRC bit of a jobs packet after the first result
  bool corrupt_next_jobs = false;  // flip a CRC bit of the next jobs packet, with or without a result
  int corrupt_before_marker = 0;   // link words from that CRC word to the next marker, 0 for any
  bool skip_marker = false;        // leave out the first marker after the first result
  int spoil_marker = 0;            // flip a low bit of this marker after the training that follows the skip
  int64_t status_wait_limit = 0;   // longest wait after training for link up or a status record, 0 for none
  bool count_epoch_jobs = false;   // check the jobs total of each credit record against the jobs sent
  bool check_credits = false;      // check each freed group against the CTUs that need it, and the totals at the end
  bool resume_before_link_up = false;  // resume on the first credit of a new epoch (1 or later), link up or not
  void check_final_credits();

  // picture start and link reporting scenarios
  int bad_picture_start = -1;     // picture start packet, counted from 0, whose CRC word gets one bit flipped
  bool resume_picture = true;     // send the picture start again when resuming after a relock
  int bare_resumes = 0;           // resumes after a relock, from the first, that leave the picture start out
  int misnumbered_group = -1;     // column group packet, counted from 1, sent numbered one above the next expected
  bool hold_retraining = false;   // keep a requested retraining waiting
  bool send_while_held = false;   // go on sending packets while it waits, not only markers and idle words
  bool retraining_held() const { return retrain_request_ && hold_retraining && mode_ == Mode::Running; }
  int64_t spoiled_time = -1;      // header of the spoiled picture start or the misnumbered group on the wire
  int first_dropped_job = -1;     // first job sent behind the misnumbered group, as a position

 private:
  enum class Mode { Training, Waiting, Running };
  enum class Item { Picture, Group, Ctu, Jobs, End, Done };

  struct EpochCtu {
    size_t first_job = 0, end_job = 0;
    int picture = 0, width = 0, column = 0, row = 0;
    bool ended = false, before_picture = false;
    int64_t sent = -1, waited_from = -1, freed = -1;
  };

  struct SentGroup {
    int picture = 0, width = 0, row = 0, group = 0;
    bool before_picture = false;
    size_t ctus_before = 0;
  };

  void plan_ctu_start();
  bool build_next_packet(int64_t now);
  void finish_packet(int64_t now);
  void make_packet(int type, const std::vector<uint64_t>& payload);
  void resume(int64_t now, const Record& r);
  void carry_epoch(const Record& r, int previous);
  void check_freed_ctus(uint16_t total, int64_t now);
  void check_slot_reuse(int list, int group, int64_t now);
  void check_group_credits(const uint16_t totals[2], uint16_t ctus, int64_t now);
  int last_reader(const SentGroup& group, int& column) const;
  int prestart_freer(const SentGroup& group) const;
  void sequence_seen(uint16_t next, int64_t now);
  bool replay_due(int64_t now) const;
  void make_replay_packet(int64_t now);
  uint64_t training_word() const;
  int group_low(int ctu_column) const;
  int group_high(int ctu_column) const;
  int group_high(int ctu_column, int width) const;

  Bench& bench_;
  uint64_t rng_ = 1;
  uint32_t random();

  Mode mode_ = Mode::Training;
  int64_t words_ = 0;
  int64_t train_words_ = 0;
  int train_phase_ = 0;
  bool retrain_request_ = false;
  bool link_up_seen_ = false;
  bool new_epoch_seen_ = false;
  int reference_epoch_ = -1;
  int link_up_count_ = 0;
  int trainings_ = 0;
  int resumes_ = 0;
  int64_t framed_words_ = 0;
  int64_t waiting_since_ = 0;
  int64_t link_up_time_ = -1;
  int64_t resume_time_ = -1;
  int statuses_since_resume_ = 0;
  bool epoch_carried_ = false;
  int64_t trained_time_ = -1;
  int64_t status_wait_from_ = -1;
  int markers_since_training_ = 0;
  bool marker_skipped_ = false;
  int64_t epoch_jobs_sent_ = 0;
  bool epoch_jobs_reported_ = false;
  int64_t slot_wait_[2] = {-1, -1};
  int picture_starts_ = 0;
  bool epoch_picture_sent_ = false;
  bool held_reported_[2] = {false, false};
  int group_packets_ = 0;
  bool dropped_until_training_ = false;
  int64_t ctu_wait_ = -1;
  int idle_left_ = 0;
  int lead_idle_ = 0;

  // packet in flight
  std::deque<uint64_t> packet_;
  int packet_type_ = 0;
  int64_t packet_words_ = 0;
  std::vector<int> packet_jobs_;
  std::vector<int> last_job_packet_;
  uint16_t seq_ = 0;

  // sending plan
  bool plan_done_ = false;
  Item item_ = Item::Picture;
  bool picture_again_ = false;
  int ctu_column_ = 0, ctu_row_ = 0;
  int next_group_[2] = {0, 0};
  std::vector<int64_t> group_sent_[2];
  size_t job_cursor_ = 0;
  size_t ctu_job_first_ = 0, ctu_job_end_ = 0;
  int64_t ctu_data_first_ = -1;

  // credits of the current epoch
  uint16_t sent_groups_[2] = {0, 0};
  uint16_t sent_ctus_ = 0;
  uint16_t freed_groups_[2] = {0, 0};
  uint16_t freed_ctus_ = 0;
  uint16_t received_jobs_ = 0;
  int epoch_ = -1;
  int accounting_epoch_ = -1;
  int credit_records_ = 0;
  int64_t last_credit_time_ = -1;
  std::vector<EpochCtu> epoch_ctus_;
  std::vector<SentGroup> epoch_groups_[2];

  int stop_clock_words_ = -1;   // idle words still to send before the clock stop, -1 while none is due
  bool held_for_marker_ = false;

  int job_packets_ = 0;
  int64_t jobs_issued_ = 0;
  int last_issued_ = 0;

  // result numbers received and missing, and the requests for them
  std::vector<bool> received_ = std::vector<bool>(65536, false);
  std::set<uint16_t> missing_;
  std::deque<uint16_t> explicit_requests_;
  int64_t replay_due_ = -1;
  int64_t last_replay_time_ = -1;
  int replays_sent_ = 0;
  bool replay_in_packet_ = false;
  uint16_t replay_first_ = 0;
};

// board-to-host receiver
class ResultLink {
 public:
  explicit ResultLink(Bench& bench) : bench_(bench) {}
  void bits(int64_t now, int lane_bits);
  int records() const { return records_; }
  int crc_errors() const { return crc_errors_; }
  int junk_bytes() const { return junk_; }
  int trainings() const { return trainings_; }
  bool aligned() const { return aligned_; }
  int64_t last_training() const { return last_training_; }

  // every result record seen from its type byte on, whole or cut
  struct ResultStart {
    int64_t time = 0;    // byte 0 on the receiver
    int bytes = 0;       // bytes received before the record ended or training cut it
    bool good = false;
  };
  std::vector<ResultStart> result_starts;
  int corrupt_result = 0;  // flip a bit of this result record, counted from 1
  bool corrupt_flagged = false;  // flip a bit of the next LINK_LOSS result record instead
  int corrupted_job = -1;  // job number of the record flipped
  int corrupted_sequence = -1;
  int64_t corrupted_time = -1;

 private:
  void byte(int64_t now, uint8_t value);
  void close_result_start(bool good);

  Bench& bench_;
  uint64_t history_[2] = {0, 0};
  int64_t bit_count_ = 0;
  int phase_[2] = {-1, -1};
  bool aligned_ = false;
  uint8_t nibble_[2] = {0, 0};
  int record_length_ = 0;
  uint8_t record_[24];
  int records_ = 0, crc_errors_ = 0, junk_ = 0, trainings_ = 0;
  int pending_junk_ = 0;
  int64_t last_training_ = -1;
  int64_t record_start_ = -1;
  bool result_open_ = false;
  int result_records_ = 0;
};

// per-job bookkeeping
struct JobState {
  int64_t issued = -1;         // end of its job packet on the wire
  int64_t ctu_last_issued = -1;
  int64_t data_first_sent = -1;
  bool lost = false;           // descriptor dropped by the host
  bool flag_allowed = false;   // may come back LINK_LOSS although no fault overlaps it
  bool lost_on_result_link = false;
  bool before_picture = false; // sent in its epoch before any picture start of that epoch
  int packet_first = -1;       // position of the first job of its job packet
  int packet_jobs = 0;         // jobs in that packet
  std::vector<Record> results;
};

class Bench {
 public:
  Case test_case;
  std::vector<Expected> alternate;  // expected results after a parameter commit
  std::map<int, std::vector<size_t>> job_by_number;
  std::vector<JobState> jobs;
  std::vector<FaultWindow> faults;
  HostLink host{*this};
  ResultLink result_link{*this};
  std::string test_name;
  int failures = 0;
  int printed_failures = 0;
  int job_failures = 0;
  int latency_failures = 0;
  int warnings = 0;
  int status_records = 0;
  int flagged_results = 0;
  int results_total = 0;
  std::vector<Record> statuses;
  int crc_group = -1, crc_list = -1, crc_row = -1;
  int alternate_set = -1;
  int must_flag = -1;          // job that reads the corrupted sample
  int64_t commit_start = -1, commit_end = -1;
  int64_t status_deadline = -1;
  int64_t credit_deadline = -1;
  int64_t repeat_deadline = -1;
  bool drop_next_status = false;
  int64_t last_result_time = -1;
  bool verbose = false;

  // link scenarios
  struct Marker {
    int64_t time = 0;
    int number = 0;
  };
  std::vector<Marker> markers;   // every alignment marker sent, with its job number
  int64_t violation_start = -1;  // header of the column group sent past the credit
  int violation_checks = 0;
  int64_t clock_stop_time = -1, clock_restart_time = -1;
  int64_t link_fault_time = -1;  // corrupted packet, left-out marker or retrain request
  int64_t board_reset_start = -1, board_reset_release = -1;
  bool first_result_checked = false;
  int early_records[4] = {0, 0, 0, 0};  // by type, after the board reset and before the host trained
  void restart_stream(uint64_t seed);
  bool check_after_board_reset(const Record& r);
  int held_first = -1, held_last = -1;  // jobs of the packet that ended on the wire just before the clock stop
  struct TrainingReset {
    int64_t start = 0, release = 0, training_start = 0;
    int64_t link_up = -1;
    int framing_losses = -1;  // counted from the reset to the relock
    int trainings = 0;        // host trainings up to the next reset
    int trainings_before = 0; // host trainings of an unbroken stream before the reset
  };
  std::vector<TrainingReset> training_resets;  // board or receive resets with the forwarded clock running
  void report_training_resets(int64_t now);
  struct AimedReset {
    int index = 0;            // result record the reset was aimed at
    int64_t sclk = 0, stop = 0;
  };
  std::vector<AimedReset> aimed_resets;
  int cut_first = -1, cut_jobs = 0;  // job packet that a receive reset cut, by position
  int64_t cut_time = -1;             // core control's step into the packet at which the reset was taken
  bool cut_seen = false;             // the reset cut it after some of it was taken
  bool mark_cut_packet(int number, int position, int least_jobs);
  bool in_cut_packet(int number) const;
  void report_cut_jobs();
  struct TimedReset {
    std::string moment;       // the moment aimed at
    std::string stage;        // what the host was doing when the reset was taken
    HostLink::Stage host_stage = HostLink::Stage::Running;
    int64_t taken = 0;        // last SCLK edge of the DOMAIN_RESET write
  };
  std::vector<TimedReset> timed_resets;  // receive resets timed against the host's relock
  void report_timed_resets(int64_t now);
  void report_drain_loss();
  void report_resumes();
  const Record* retrain_record_after(int64_t time) const;
  int64_t relock_after(int64_t time) const;

  void check_status_numbers(const Record& r);
  int late_request = -1;
  int64_t late_request_time = -1;
  int late_request_trainings = 0;
  int refusal_checks = 0;

  void finish_scenario(int64_t now);
  void report_aimed_resets();
  int first_missing_sequence() const;
  bool late_replay(int64_t now);
  void check_refusal(const Record& r);
  // result sequence numbers
  int duplicate_results = 0;
  int missing_results = 0;
  int refused_replays = 0;
  int refusals_expected = 0;
  uint16_t next_sequence = 0;
  std::map<int, std::vector<Record>> records_by_sequence;

  bool load(const std::string& case_path, const std::string& test, uint64_t seed);

  // pictures sent after the case's own, with the same window and parameter sets
  struct LaterPicture {
    std::string name;
    int width = 0, height = 0, low_delay = 0;
    size_t first_job = 0;
    std::vector<uint16_t> planes[3];
  };
  std::vector<LaterPicture> later_pictures;
  size_t pictures_started = 0;
  bool flag_later_pictures = false;
  bool add_picture(const std::string& case_path);
  bool next_picture();
  size_t picture_end_job() const;
  std::string picture_name(size_t picture) const;
  std::vector<int64_t> picture_start_times;  // first picture start of each picture on the wire, the case's own first
  void report_stream_times();

  // picture start and link reporting scenarios
  bool scenario_busy = false;  // the scenario still acts after the last result
  int register_checks = 0;     // register reads that the scenario timed against a record
  void setup_report_scenario(const std::string& name);
  void finish_report_scenario(int64_t now);
  int64_t status_time(int cause, int index) const;
  int status_count(int cause) const;
  void fail(const char* format, ...);
  void fail_job(const char* format, ...);
  void note(const char* format, ...);
  void on_record(const Record& r);
  int finish(int64_t now);
  bool all_returned() const;
  int64_t fault_open(Fault kind, int64_t now);
  void fault_close(Fault kind, int64_t now);
  bool fault_overlaps(int64_t from, int64_t to, int64_t slack) const;
  bool result_loss_allowed(int64_t now) const;
  bool issued_during(Fault kind, int64_t issued) const;

 private:
  void check_result(size_t index, const Record& r);
};

extern Bench* bench;

}  // namespace tb
