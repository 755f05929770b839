// Core testbench

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

#include "Vbcw_core.h"
#include "Vbcw_core___024root.h"
#include "bcw_model.hpp"
#include "verilated.h"
#include "verilated_syms.h"

namespace {

constexpr int RXQ_HEADER = 0;
constexpr int RXQ_PAYLOAD = 1;
constexpr int RXQ_END = 2;
constexpr int RXQ_EVENT = 3;
constexpr int REC_RESULT = 1;
constexpr int REC_CREDIT = 3;

struct Entry {
  int kind;
  uint64_t data;
  int ctu_end = -1;
  int last_job = -1;
  bool aimed = false;
};

// one packet and the credit it needs
struct Packet {
  enum Need { NONE, GROUP, CTU } need = NONE;
  int list = 0;
  int picture = 0, row = 0, group = 0;
  std::vector<Entry> entries;
  std::vector<int> jobs;
};

struct Options {
  std::vector<std::string> case_paths;
  std::string expected_path;
  std::string trace_path;
  std::string timeline_path;
  unsigned seed = 1;
  int rx_stall = 20;
  int rec_stall = 20;
  int jobs_per_packet = 16;
  uint64_t max_cycles = 0;
  int corrupt_group = -1;
  int corrupt_jobs = -1;
  uint64_t core_reset = 0;
  int link_up_ctu = -1;
  uint64_t commit_every = 0;
  bool verbose = false;
  bool line_rate = false;
  bool want_right_meetings = false;
  bool want_width_waits = false;
  bool aim_restart_credit = false;
  bool resume_without_picture = false;
  int window_before_picture = 0;
  bool want_all_freed = false;
  int sample_bits = 10;
};

struct Expected {
  int status, index, mv[4], set;
  uint32_t cost;
  int seen = 0;
};

uint64_t mask48(uint64_t value) { return value & 0xFFFFFFFFFFFFull; }

// pack 10-bit samples, 24 to five words
std::vector<uint64_t> pack(const std::vector<int>& samples) {
  size_t groups = (samples.size() + 23) / 24;
  std::vector<uint64_t> words(groups * 5, 0);
  for (size_t i = 0; i < samples.size(); ++i) {
    size_t bit = i * 10;
    uint64_t value = static_cast<uint64_t>(samples[i] & 1023);
    size_t word = bit / 48, offset = bit % 48;
    words[word] |= mask48(value << offset);
    if (offset > 38) words[word + 1] |= value >> (48 - offset);
  }
  return words;
}

// one picture of the stream and its first CTU in the stream's count
struct Picture {
  const bcw::Case* source;
  int columns;
  int first_ctu;
};

class Host {
 public:
  // The pictures follow each other in one stream, numbered on from CTU to
  // CTU and from job to job.
  Host(const std::vector<bcw::Case>& cases, const Options& options) : options_(options) {
    for (const bcw::Case& bcw_case : cases) {
      int columns = (bcw_case.width + 127) / 128;
      pictures_.push_back({&bcw_case, columns, ctus_});
      int previous = -1;
      for (const bcw::Job& job : bcw_case.jobs) {
        int ctu = (job.y >> 7) * columns + (job.x >> 7);
        if (ctu < previous) {
          std::fprintf(stderr, "core_bench: jobs not in CTU raster order in %s\n", bcw_case.path.c_str());
          std::exit(2);
        }
        previous = ctu;
        jobs_.push_back(&job);
        job_ctus_.push_back(ctus_ + ctu);
      }
      ctus_ += columns * ((bcw_case.height + 127) / 128);
    }
    ctu_jobs_.resize(ctus_);
    for (size_t j = 0; j < jobs_.size(); ++j) ctu_jobs_[job_ctus_[j]].push_back(static_cast<int>(j));
    picture(0);
  }

  // move packets whose credit is available into the entry queue
  void feed(std::deque<Entry>& queue) {
    while (!waiting_epoch_ && queue.size() < 64) {
      if (pending_.empty()) {
        if (next_ctu_ >= ctus_ || next_ctu_ == pause_ctu_) return;
        if (next_ctu_ == link_up_ctu_) {
          link_up_ctu_ = -1;
          uint64_t last = static_cast<uint64_t>(last_issued_ & 0xFFFF);
          queue.push_back({RXQ_EVENT, 4 | last << 8 | last << 24});
          restart();
          return;
        }
        if (next_ctu_ > 0 && picture_of(next_ctu_ - 1) != picture_of(next_ctu_) && next_ctu_ != unannounced_from_)
          announce(next_ctu_);
        build_ctu(next_ctu_++);
      }
      const Packet& packet = pending_.front();
      if (packet.need == Packet::GROUP && held_groups(packet.list) >= 18) return;
      if (packet.need == Packet::CTU && held_ctus() >= 2) return;
      if (packet.need == Packet::GROUP) {
        ++sent_groups_[packet.list];
        sent_order_[packet.list].push_back({packet.picture, packet.row, packet.group});
      }
      if (packet.need == Packet::CTU) ++sent_ctus_;
      if (packet.entries.back().ctu_end >= 0) ++ended_ctus_;
      for (int number : packet.jobs) {
        issued_.insert(number);
        outstanding_.insert(number);
        last_issued_ = number;
      }
      for (const Entry& entry : packet.entries) queue.push_back(entry);
      pending_.pop_front();
    }
  }

  // start again at the next CTU once the board shows a new credit epoch
  // Without the picture start, the CTUs up to the next picture start come
  // back LINK_LOSS.
  void restart() {
    pending_.clear();
    waiting_epoch_ = true;
    fresh_row_ = true;
    restart_ctu_ = next_ctu_;
    window_first_ = options_.window_before_picture > 0;
    if (!options_.resume_without_picture) {
      announce(next_ctu_);
      return;
    }
    unannounced_from_ = next_ctu_;
    for (int ctu = next_ctu_; ctu < ctus_ && picture_of(ctu) == picture_of(next_ctu_); ++ctu) {
      broken_ctus_.push_back(ctu);
      unannounced_.insert(ctu);
    }
  }

  // take a credit record and return how many groups it frees that were never sent
  int credit(const uint8_t* payload) {
    int epoch = payload[8];
    if (waiting_epoch_ && epoch == epoch_) return 0;
    if (waiting_epoch_) {
      waiting_epoch_ = false;
      epoch_first_ctu_ = restart_ctu_;
      sent_groups_[0] = sent_groups_[1] = sent_ctus_ = ended_ctus_ = 0;
      freed_groups_[0] = freed_groups_[1] = 0;
      outstanding_.clear();
      sent_order_[0].clear();
      sent_order_[1].clear();
    }
    epoch_ = epoch;
    int unsent = 0;
    for (int list = 0; list < 2; ++list) {
      int total = payload[2 * list] | payload[2 * list + 1] << 8;
      int n = (total - freed_groups_[list]) & 0xFFFF;
      for (; n > 0 && !sent_order_[list].empty(); --n) {
        freed_now_.push_back(sent_order_[list].front());
        sent_order_[list].pop_front();
      }
      unsent += n;
      freed_groups_[list] = total;
    }
    freed_ctus_ = payload[4] | payload[5] << 8;
    ++credits_;
    return unsent;
  }

  // A CTU needs every group of its window until it is freed, unless it is
  // never searched. The oldest one held can free groups early once its end
  // has been sent, and the jobs owed are checked for those.
  int later_reader(int picture, int row, int group) const {
    int first = epoch_first_ctu_ + freed_ctus_ + (ended_ctus_ > freed_ctus_ ? 1 : 0);
    for (int ctu = first; ctu < ctus_; ++ctu) {
      const Picture& holder = pictures_[picture_of(ctu)];
      int local = ctu - holder.first_ctu, cx = local % holder.columns, cy = local / holder.columns;
      if (static_cast<int>(picture_of(ctu)) != picture || cy != row || unannounced_.count(ctu)) continue;
      int width = holder.source->width;
      if (std::max(0, 128 * cx - 72) / 24 <= group && group <= std::min(width - 1, 128 * cx + 199) / 24) return ctu;
    }
    return -1;
  }

  void link_up_before(int ctu) { link_up_ctu_ = ctu; }
  // hold the stream before a CTU, for a restart aimed from outside
  void pause_before(int ctu) { pause_ctu_ = ctu; }
  bool paused() const { return pending_.empty() && !waiting_epoch_ && next_ctu_ == pause_ctu_; }
  int next_ctu() const { return next_ctu_; }
  int ctus() const { return ctus_; }
  void answered(int number) { outstanding_.erase(number); }
  const std::set<int>& outstanding() const { return outstanding_; }
  // groups freed by the last credit record, as picture, CTU row and group
  std::vector<std::array<int, 3>> take_freed() { return std::exchange(freed_now_, {}); }
  size_t picture_index(int ctu) const { return picture_of(ctu); }
  int picture_width(size_t picture) const { return pictures_[picture].source->width; }
  bool done() const { return next_ctu_ >= ctus_ && pending_.empty(); }
  bool all_freed() const {
    return done() && !waiting_epoch_ && held_groups(0) == 0 && held_groups(1) == 0 && held_ctus() == 0;
  }
  bool issued(int number) const { return issued_.count(number) > 0; }
  int last_issued() const { return last_issued_; }
  int credits() const { return credits_; }
  int restart_ctu() const { return restart_ctu_; }
  int ctu_of(int job) const { return job_ctus_[job]; }
  const std::vector<int>& lost_jobs() const { return lost_jobs_; }
  const std::vector<int>& broken_ctus() const { return broken_ctus_; }
  int held_groups(int list) const { return (sent_groups_[list] - freed_groups_[list]) & 0xFFFF; }
  int held_ctus() const { return (sent_ctus_ - freed_ctus_) & 0xFFFF; }

 private:
  void packet(int type, const std::vector<uint64_t>& payload, Packet::Need need = Packet::NONE, int list = 0,
              bool bad = false) {
    Packet result;
    result.need = need;
    result.list = list;
    uint64_t header = static_cast<uint64_t>(type) << 44 | static_cast<uint64_t>(sequence_++ & 0xFFFF) << 16 |
                      (payload.size() & 0xFFFF);
    result.entries.push_back({RXQ_HEADER, header});
    for (uint64_t word : payload) result.entries.push_back({RXQ_PAYLOAD, mask48(word)});
    result.entries.push_back({RXQ_END, bad ? 0u : 1u});
    pending_.push_back(result);
  }

  size_t picture_of(int ctu) const {
    size_t p = 0;
    while (p + 1 < pictures_.size() && pictures_[p + 1].first_ctu <= ctu) ++p;
    return p;
  }

  // send the picture start of the picture that holds a CTU
  void picture(int ctu) {
    const bcw::Case& source = *pictures_[picture_of(ctu)].source;
    packet(1, {static_cast<uint64_t>(source.width) | static_cast<uint64_t>(source.height) << 16 |
               static_cast<uint64_t>(source.low_delay) << 32});
  }

  // payload of one column group of a list in the CTU row of a CTU
  std::vector<uint64_t> group_payload(int ctu, int number, int list) const {
    const Picture& picture = pictures_[picture_of(ctu)];
    const bcw::Case& source = *picture.source;
    const int rows = source.window_rows, cy = (ctu - picture.first_ctu) / picture.columns;
    std::vector<int> samples;
    for (int i = 0; i < rows; ++i) {
      int y = 128 * cy - rows / 2 + 64 + i;
      for (int c = 0; c < 24; ++c) samples.push_back(source.reference[list].at(24 * number + c, y));
    }
    std::vector<uint64_t> payload{static_cast<uint64_t>(list) | static_cast<uint64_t>(number) << 8 |
                                  static_cast<uint64_t>(cy) << 16};
    for (uint64_t word : pack(samples)) payload.push_back(word);
    return payload;
  }

  // Send up to a given number of groups of a CTU's window at a row start
  // and then its picture start, so that no CTU reads these groups. They
  // carry no picture for the checks.
  void window_then_picture(int ctu) {
    const Picture& holder = pictures_[picture_of(ctu)];
    int cx = (ctu - holder.first_ctu) % holder.columns;
    int first = std::max(0, 128 * cx - 72) / 24;
    int last = std::min({holder.source->width - 1, 128 * cx + 199, 24 * (first + options_.window_before_picture) - 1}) / 24;
    for (int number = first; number <= last; ++number)
      for (int list = 0; list < 2; ++list) {
        packet(3, group_payload(ctu, number, list), Packet::GROUP, list);
        pending_.back().picture = -1;
      }
    picture(ctu);
    fresh_row_ = true;
  }

  // the epoch's first picture start, behind a window that no CTU reads if asked
  void announce(int ctu) {
    if (window_first_) window_then_picture(ctu);
    else picture(ctu);
    window_first_ = false;
  }

  void build_ctu(int ctu) {
    const Picture& picture = pictures_[picture_of(ctu)];
    const bcw::Case& source = *picture.source;
    const int width = source.width, columns = picture.columns;
    int local = ctu - picture.first_ctu;
    int cx = local % columns, cy = local / columns;
    if (cx == 0 || fresh_row_) next_group_ = std::max(0, 128 * cx - 72) / 24;
    fresh_row_ = false;

    // column groups not yet sent in this row
    int last = std::min(width - 1, 128 * cx + 199) / 24;
    for (; next_group_ <= last; ++next_group_) {
      for (int list = 0; list < 2; ++list) {
        std::vector<uint64_t> payload = group_payload(ctu, next_group_, list);
        bool bad = group_packets_++ == options_.corrupt_group;
        if (bad) {
          payload[7] ^= 0x5;
          // every CTU of the row that reads this group loses its data
          for (int c = 0; c < columns; ++c)
            if (std::max(0, 128 * c - 72) / 24 <= next_group_ && next_group_ <= std::min(width - 1, 128 * c + 199) / 24)
              broken_ctus_.push_back(picture.first_ctu + cy * columns + c);
        }
        packet(3, payload, Packet::GROUP, list, bad);
        pending_.back().picture = static_cast<int>(picture_of(ctu));
        pending_.back().row = cy;
        pending_.back().group = next_group_;
      }
    }

    // CTU samples
    std::vector<int> samples;
    for (int y = 0; y < 128; ++y)
      for (int x = 0; x < 128; ++x) samples.push_back(source.original.at(128 * cx + x, 128 * cy + y));
    std::vector<uint64_t> payload{static_cast<uint64_t>(cx) | static_cast<uint64_t>(cy) << 8};
    for (uint64_t word : pack(samples)) payload.push_back(word);
    packet(2, payload, Packet::CTU);

    // jobs, a lost packet followed by the receiver's event
    std::vector<uint64_t> jobs;
    std::vector<int> numbers;
    auto flush = [&]() {
      if (jobs.empty()) return;
      bool bad = job_packets_++ == options_.corrupt_jobs;
      packet(4, jobs, Packet::NONE, 0, bad);
      pending_.back().jobs = numbers;
      pending_.back().entries.back().last_job = bad ? -1 : numbers.back();
      if (bad) {
        for (int number : numbers) lost_jobs_.push_back(number);
        uint64_t host_last = numbers.back() & 0xFFFF, received = (numbers.front() - 1) & 0xFFFF;
        Packet event;
        event.entries.push_back({RXQ_EVENT, 3 | host_last << 8 | received << 24});
        pending_.push_back(event);
      }
      jobs.clear();
      numbers.clear();
    };
    for (int index : ctu_jobs_[ctu]) {
      const bcw::Job& j = *jobs_[index];
      auto u16 = [](int value) { return static_cast<uint64_t>(value & 0xFFFF); };
      jobs.push_back(u16(j.number) | u16(j.x) << 16 | u16(j.y) << 32);
      jobs.push_back(u16(j.log2_width | j.log2_height << 4 | j.set << 8) | u16(j.mv[0].x) << 16 |
                     u16(j.mv[0].y) << 32);
      jobs.push_back(u16(j.mv[1].x) | u16(j.mv[1].y) << 16 | u16(j.mvp[0].x) << 32);
      jobs.push_back(u16(j.mvp[0].y) | u16(j.mvp[1].x) << 16 | u16(j.mvp[1].y) << 32);
      numbers.push_back(j.number);
      if (static_cast<int>(jobs.size()) >= 4 * options_.jobs_per_packet) flush();
    }
    flush();
    packet(5, {static_cast<uint64_t>(cx) | static_cast<uint64_t>(cy) << 8 |
               static_cast<uint64_t>(ctu_jobs_[ctu].size()) << 16});
    pending_.back().entries.back().ctu_end = ctu;
  }

  const Options& options_;
  std::vector<Picture> pictures_;
  std::vector<const bcw::Job*> jobs_;
  std::vector<int> job_ctus_;
  int ctus_ = 0;
  std::vector<std::vector<int>> ctu_jobs_;
  std::deque<Packet> pending_;
  int next_ctu_ = 0;
  int next_group_ = 0;
  bool fresh_row_ = true;
  bool waiting_epoch_ = false;
  int restart_ctu_ = -1;
  int epoch_first_ctu_ = 0;
  int unannounced_from_ = -1;
  std::set<int> unannounced_;
  bool window_first_ = false;
  int link_up_ctu_ = -1;
  int pause_ctu_ = -1;
  int epoch_ = -1;
  int sequence_ = 0;
  int group_packets_ = 0;
  int job_packets_ = 0;
  int sent_groups_[2] = {0, 0};
  int freed_groups_[2] = {0, 0};
  int sent_ctus_ = 0;
  int ended_ctus_ = 0;
  int freed_ctus_ = 0;
  int credits_ = 0;
  std::vector<int> lost_jobs_;
  std::vector<int> broken_ctus_;
  std::set<int> issued_;
  std::set<int> outstanding_;
  std::deque<std::array<int, 3>> sent_order_[2];
  std::vector<std::array<int, 3>> freed_now_;
  int last_issued_ = -1;
};

std::map<int, Expected> read_expected(const std::string& path) {
  std::ifstream in(path);
  if (!in) {
    std::fprintf(stderr, "core_bench: cannot open %s\n", path.c_str());
    std::exit(2);
  }
  std::map<int, Expected> expected;
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string keyword;
    int number;
    Expected e;
    if (!(fields >> keyword >> number >> e.status >> e.index >> e.mv[0] >> e.mv[1] >> e.mv[2] >> e.mv[3] >> e.cost >>
          e.set) ||
        keyword != "result") {
      std::fprintf(stderr, "core_bench: cannot parse '%s' in %s\n", line.c_str(), path.c_str());
      std::exit(2);
    }
    expected[number] = e;
  }
  return expected;
}

// write a parameter set onto the packed port
template <std::size_t N>
void put_bits(VlWide<N>& wide, int low, int count, uint32_t value) {
  for (int i = 0; i < count; ++i) {
    int bit = low + i;
    uint32_t& word = wide[bit / 32];
    if (value >> i & 1u) word |= 1u << (bit % 32);
    else word &= ~(1u << (bit % 32));
  }
}

Options parse(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "core_bench: %s needs a value\n", arg.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (arg == "--exp") options.expected_path = value();
    else if (arg == "--seed") options.seed = std::stoul(value());
    else if (arg == "--rx-stall") options.rx_stall = std::stoi(value());
    else if (arg == "--rec-stall") options.rec_stall = std::stoi(value());
    else if (arg == "--jobs-per-packet") options.jobs_per_packet = std::stoi(value());
    else if (arg == "--max-cycles") options.max_cycles = std::stoull(value());
    else if (arg == "--corrupt-group") options.corrupt_group = std::stoi(value());
    else if (arg == "--corrupt-jobs") options.corrupt_jobs = std::stoi(value());
    else if (arg == "--core-reset") options.core_reset = std::stoull(value());
    else if (arg == "--link-up") options.link_up_ctu = std::stoi(value());
    else if (arg == "--commit-every") options.commit_every = std::stoull(value());
    else if (arg == "--verbose") options.verbose = true;
    else if (arg == "--line-rate") options.line_rate = true;
    else if (arg == "--want-right-meetings") options.want_right_meetings = true;
    else if (arg == "--want-width-waits") options.want_width_waits = true;
    else if (arg == "--aim-restart-credit") options.aim_restart_credit = true;
    else if (arg == "--resume-without-picture") options.resume_without_picture = true;
    else if (arg == "--window-before-picture") options.window_before_picture = std::stoi(value());
    else if (arg == "--want-all-freed") options.want_all_freed = true;
    else if (arg == "--sample-bits") options.sample_bits = std::stoi(value());
    else if (arg == "--trace") options.trace_path = value();
    else if (arg == "--timeline") options.timeline_path = value();
    else if (arg[0] == '+') continue;
    else if (arg[0] == '-') {
      std::fprintf(stderr, "core_bench: unexpected argument %s\n", arg.c_str());
      std::exit(2);
    } else options.case_paths.push_back(arg);
  }
  if (options.case_paths.empty()) {
    std::fprintf(stderr, "usage: core_bench CASE [CASE...] [--exp FILE] [--seed N] [--rx-stall PCT] [--rec-stall PCT] "
                         "[--line-rate] [--sample-bits 8|10] [--trace FILE] [--timeline FILE] [--want-right-meetings] "
                         "[--want-width-waits] [--aim-restart-credit] [--resume-without-picture] [--window-before-picture GROUPS] "
                         "[--want-all-freed]\n");
    std::exit(2);
  }
  if (options.case_paths.size() > 1 && !options.expected_path.empty()) {
    std::fprintf(stderr, "core_bench: --exp takes one case\n");
    std::exit(2);
  }
  if (options.sample_bits != 8 && options.sample_bits != 10) {
    std::fprintf(stderr, "core_bench: --sample-bits takes 8 or 10\n");
    std::exit(2);
  }
  return options;
}

#ifndef NETLIST_CORE
// Write the events of the cycle that the coming clock edge ends
void write_events(FILE* timeline, const Vbcw_core___024root* root, uint64_t cycle) {
  int commands = root->bcw_core__DOT__seen_cmd, contexts = root->bcw_core__DOT__seen_context;
  int kinds = root->bcw_core__DOT__seen_kind, results = root->bcw_core__DOT__seen_result;
  int answers = root->bcw_core__DOT__seen_answer;
  for (int g = 0; g < 2; ++g) {
    if (commands >> g & 1)
      std::fprintf(timeline, "%" PRIu64 " cmd %d %d %d %d %d\n", cycle, g, contexts >> (5 * g) & 31,
                   kinds >> (5 * g + 3) & 1, kinds >> (5 * g + 4) & 1, kinds >> (5 * g) & 7);
    if (results >> g & 1) std::fprintf(timeline, "%" PRIu64 " result %d %d\n", cycle, g, answers >> (5 * g) & 31);
  }
  if (root->bcw_core__DOT__seen_start)
    std::fprintf(timeline, "%" PRIu64 " start %d %d\n", cycle, root->bcw_core__DOT__seen_start_id,
                 root->bcw_core__DOT__seen_number);
  if (root->bcw_core__DOT__seen_new)
    std::fprintf(timeline, "%" PRIu64 " context %d %d\n", cycle, root->bcw_core__DOT__seen_new_pair & 31,
                 root->bcw_core__DOT__seen_new_pair >> 5);
  if (root->bcw_core__DOT__seen_outcome)
    std::fprintf(timeline, "%" PRIu64 " outcome %d\n", cycle, root->bcw_core__DOT__seen_job);
}
#endif

}  // namespace

int main(int argc, char** argv) {
  Options options = parse(argc, argv);
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto core = std::make_unique<Vbcw_core>(context.get());

  // Committed expected results are for 10 bits, so other widths run the
  // model. Pictures of one stream share the window height and the
  // parameter sets, which the bench commits once.
  std::vector<bcw::Case> cases;
  std::vector<const bcw::Job*> jobs;
  std::map<int, Expected> expected;
  for (const std::string& path : options.case_paths) {
    cases.push_back(bcw::read_case(path));
    bcw::Case& bcw_case = cases.back();
    bcw_case.sample_bits = options.sample_bits;
    const bcw::Case& first = cases.front();
    bool same_params = bcw_case.window_rows == first.window_rows;
    for (int set = 0; set < 4; ++set) {
      const bcw::ParamSet &a = bcw_case.params[set], &b = first.params[set];
      same_params = same_params && a.lambda == b.lambda &&
                    std::equal(a.mvd_bits, a.mvd_bits + bcw::CLASS_COUNT, b.mvd_bits) &&
                    std::equal(a.idx_bits, a.idx_bits + bcw::INDEX_COUNT, b.idx_bits);
    }
    if (!same_params) {
      std::fprintf(stderr, "core_bench: %s differs from %s in window rows or parameter sets\n", path.c_str(),
                   first.path.c_str());
      return 2;
    }
    std::string expected_path = options.expected_path;
    if (expected_path.empty() && options.sample_bits == 10) {
      expected_path = path;
      size_t dot = expected_path.rfind(".case");
      if (dot != std::string::npos) expected_path.replace(dot, 5, ".exp");
    }
    std::map<int, Expected> picture_expected;
    if (expected_path.empty()) {
      std::printf("core_bench: expected results of %s from the model at %d-bit samples\n", path.c_str(),
                  options.sample_bits);
      for (const bcw::Job& job : bcw_case.jobs) {
        bcw::Result result = bcw::search(bcw_case, job);
        picture_expected[job.number] = Expected{result.status, result.index,
                                                {result.mv[0].x, result.mv[0].y, result.mv[1].x, result.mv[1].y},
                                                result.set, result.cost};
      }
    } else {
      picture_expected = read_expected(expected_path);
    }
    if (picture_expected.size() != bcw_case.jobs.size()) {
      std::fprintf(stderr, "core_bench: %zu expected results for %zu jobs in %s\n", picture_expected.size(),
                   bcw_case.jobs.size(), path.c_str());
      return 2;
    }
    for (const auto& [number, e] : picture_expected) {
      if (!expected.emplace(number, e).second) {
        std::fprintf(stderr, "core_bench: job %d appears twice in the stream\n", number);
        return 2;
      }
    }
  }
  for (const bcw::Case& bcw_case : cases)
    for (const bcw::Job& job : bcw_case.jobs) jobs.push_back(&job);
  const bcw::Case& bcw_case = cases.front();
  Host host(cases, options);
  if (options.link_up_ctu >= 0) host.link_up_before(options.link_up_ctu);
  std::map<int, int> job_of;
  for (size_t j = 0; j < jobs.size(); ++j) job_of[jobs[j]->number] = static_cast<int>(j);
  std::mt19937 random(options.seed);

  // Write every taken entry and every record with its cycle, so that two
  // versions of the RTL can be compared cycle by cycle.
  FILE* trace = nullptr;
  if (!options.trace_path.empty()) {
    trace = std::fopen(options.trace_path.c_str(), "w");
    if (!trace) {
      std::fprintf(stderr, "core_bench: cannot write %s\n", options.trace_path.c_str());
      return 2;
    }
  }

  // Write the commands, results, job starts and ends, credits and busy
  // spans with their cycles, for tb/core/timeline.py to sort out.
  FILE* timeline = nullptr;
  if (!options.timeline_path.empty()) {
#ifdef NETLIST_CORE
    std::fprintf(stderr, "core_bench: a netlist keeps no names for --timeline\n");
    return 2;
#else
    timeline = std::fopen(options.timeline_path.c_str(), "w");
    if (!timeline) {
      std::fprintf(stderr, "core_bench: cannot write %s\n", options.timeline_path.c_str());
      return 2;
    }
#endif
  }
  std::uniform_int_distribution<int> percent(0, 99);
  for (const bcw::Case& picture : cases)
    std::printf("core_bench: %s, %dx%d, %s, %zu jobs, seed %u\n", picture.path.c_str(), picture.width,
                picture.height, picture.low_delay ? "low delay" : "random access", picture.jobs.size(), options.seed);

  uint64_t cycle = 0;
  auto tick = [&]() {
    core->clk = 0;
    core->eval();
    core->clk = 1;
    core->eval();
    ++cycle;
  };

  // reset both domains
  core->rst = 1;
  core->board_rst = 1;
  core->rxq_valid = 0;
  core->rxq_reset = 0;
  core->recq_ready = 0;
  core->param_valid = 0;
  core->core_enable = 1;
  for (int i = 0; i < 8; ++i) tick();
  core->board_rst = 0;
  core->rst = 0;
  tick();

  // commit the four parameter sets
  auto set_params = [&](int set) {
    const bcw::ParamSet& params = bcw_case.params[set];
    VlWide<6> value;
    for (int i = 0; i < 6; ++i) value[i] = 0;
    for (int k = 0; k < 5; ++k) put_bits(value, 8 * k, 8, params.idx_bits[k]);
    for (int k = 0; k < 16; ++k) put_bits(value, 40 + 8 * k, 8, params.mvd_bits[k]);
    put_bits(value, 168, 16, params.lambda);
    core->param_value = value;
    core->param_index = set;
  };
  for (int set = 0; set < 4; ++set) {
    set_params(set);
    core->param_valid = 1;
    tick();
    core->param_valid = 0;
    tick();
  }

  // run the stream
  std::deque<Entry> queue;
  uint64_t start = cycle, last_result = cycle;
  // Allow each job 2,000 cycles and each sample 8, which is four times the
  // 1080p60 budget of the largest CUs.
  uint64_t samples = 0;
  for (const bcw::Job* job : jobs) samples += static_cast<uint64_t>(job->width()) * job->height();
  uint64_t limit = options.max_cycles ? options.max_cycles : 1000000 + 2000ull * jobs.size() + 8 * samples;
  size_t results = 0;
  int passed = 0, failed = 0, flagged = 0;
  bool presented = false;
  bool reset_done = false;
  uint64_t words_taken = 0, words_refused = 0, host_waiting = 0;
  std::map<int, uint64_t> ctu_ended, ctu_answered;
  uint64_t last_credit = cycle, credit_gap = 0, last_progress = cycle;
  int last_taken_job = -1;
  int commits = 0;
  Entry current{}, partner{};
  bool paired = false;
  std::deque<Entry> arrived;
  int link_tokens = 0;
  size_t most_arrived = 0;
  uint64_t pairs_taken = 0;
  uint64_t port_cycles[2] = {0, 0}, group_cycles[2] = {0, 0}, either_port = 0, either_group = 0;
  uint64_t starved_cycles[2] = {0, 0};
  int timeline_state = -1, timeline_freed = 0;
  uint64_t groups_checked = 0, groups_early = 0;
  int last_epoch = -1;
  int last_totals[4] = {0, 0, 0, 0};

  // Aimed restarts
  // Before each CTU after the first, once the stream has drained, the
  // record queue's output is held with a record waiting for 1,100 cycles,
  // so that a credit record falls due behind it. A link up then starts a
  // new epoch, and the output is released one cycle later after each link
  // up than after the one before, which walks the pick of the waiting
  // credit record across the cycles of the restart.
  enum class Aim { Off, Drain, Hold, Event, Release, Epoch };
  Aim aim = options.aim_restart_credit ? Aim::Drain : Aim::Off;
  int aim_trials = 0, aim_epoch = -1;
  uint64_t aim_held = 0, aim_taken = 0, aim_released = 0;
  if (options.aim_restart_credit) host.pause_before(1);
  bool freed_seen = false;
  while ((results < expected.size() || aim != Aim::Off || (options.want_all_freed && !freed_seen)) &&
         cycle - start < limit) {
    // hold the record queue once the stream has drained, then send the link up
    if (aim == Aim::Drain && host.paused() && queue.empty() && !presented && host.outstanding().empty() &&
        host.held_ctus() == 0) {
      aim = Aim::Hold;
      aim_held = 0;
      aim_epoch = last_epoch;
    }
    if (aim == Aim::Hold && aim_held >= 1100) {
      queue.push_back({RXQ_EVENT, 4 | static_cast<uint64_t>(host.last_issued() & 0xFFFF) << 8 |
                                      static_cast<uint64_t>(last_taken_job & 0xFFFF) << 24});
      queue.back().aimed = true;
      host.restart();
      aim = Aim::Event;
    }

    // reset the core alone, which also empties the receive queue
    if (options.core_reset && !reset_done && cycle - start == options.core_reset) {
      reset_done = true;
      std::printf("core_bench: core reset at cycle %" PRIu64 "\n", cycle - start);
      core->rst = 1;
      core->rxq_valid = 0;
      core->recq_ready = 0;
      for (int i = 0; i < 16; ++i) tick();
      core->rst = 0;
      queue.clear();
      arrived.clear();
      presented = false;

      // the receiver reports its job numbers once the queue restarts
      (options.line_rate ? arrived : queue).push_back({RXQ_EVENT, static_cast<uint64_t>(host.last_issued() & 0xFFFF) << 8 |
                                      static_cast<uint64_t>(last_taken_job & 0xFFFF) << 24});
      host.restart();
      std::printf("core_bench: host restarts at CTU %d\n", host.restart_ctu());
    }

    // commit an unchanged set while jobs use it
    core->param_valid = 0;
    if (options.commit_every && (cycle - start) % options.commit_every == 0) {
      set_params(commits % 4);
      core->param_valid = 1;
      ++commits;
    }

    host.feed(queue);
    // Move words over the link at 150 M words per second, five words every
    // four core cycles, when the line rate is modelled. A lone word waits
    // for its partner while more are on the way, as in the receiver.
    std::deque<Entry>& source = options.line_rate ? arrived : queue;
    if (options.line_rate) {
      link_tokens = std::min(link_tokens + 5, 8);
      while (link_tokens >= 4 && !queue.empty()) {
        arrived.push_back(queue.front());
        queue.pop_front();
        link_tokens -= 4;
      }
      most_arrived = std::max(most_arrived, arrived.size());
    }
    bool waiting_partner = options.line_rate && source.size() == 1 && !queue.empty();

    // present one or two words an entry, as the receiver pairs them
    if (!presented && !source.empty() && !waiting_partner && percent(random) >= options.rx_stall) {
      current = source.front();
      source.pop_front();
      paired = !source.empty() && percent(random) >= options.rx_stall;
      if (paired) {
        partner = source.front();
        source.pop_front();
      }
      presented = true;
    }
    VlWide<3> words;
    for (int i = 0; i < 3; ++i) words[i] = 0;
    put_bits(words, 0, 32, static_cast<uint32_t>(current.data));
    put_bits(words, 32, 16, static_cast<uint32_t>(current.data >> 32));
    if (paired) {
      put_bits(words, 48, 32, static_cast<uint32_t>(partner.data));
      put_bits(words, 80, 16, static_cast<uint32_t>(partner.data >> 32));
    }
    core->rxq_valid = presented;
    core->rxq_kind = current.kind | (paired ? partner.kind : 0) << 2;
    core->rxq_data = words;
    core->rxq_second = paired;
    core->recq_ready = percent(random) >= options.rec_stall;
    bool aim_holding = aim == Aim::Release && cycle - aim_taken < static_cast<uint64_t>(aim_trials);
    if (aim == Aim::Hold || aim == Aim::Event || aim_holding)
      core->recq_ready = 0;
    else if (aim == Aim::Release || aim == Aim::Epoch)
      core->recq_ready = 1;
    if (aim == Aim::Release && core->recq_ready) {
      aim = Aim::Epoch;
      aim_released = cycle;
    }

    core->clk = 0;
    core->eval();
    bool taken = presented && core->rxq_ready;
    if (taken) ++words_taken;
    else if (presented) ++words_refused;
    bool host_blocked = !presented && source.empty() && queue.empty() && !host.done();
    if (host_blocked) ++host_waiting;
    bool record = core->recq_valid && core->recq_ready;
    uint8_t payload[18];
    for (int i = 0; i < 18; ++i) payload[i] = core->recq_payload[i / 4] >> (8 * (i % 4)) & 0xFF;
    int type = core->recq_type;
#ifndef NETLIST_CORE
    if (timeline) write_events(timeline, core->rootp, cycle + 1);
#endif
    core->clk = 1;
    core->eval();
    ++cycle;
    if (taken && current.ctu_end >= 0) ctu_ended[current.ctu_end] = cycle;
    if (timeline && taken && current.ctu_end >= 0) std::fprintf(timeline, "%" PRIu64 " end %d\n", cycle, current.ctu_end);
    if (timeline && taken && paired && partner.ctu_end >= 0)
      std::fprintf(timeline, "%" PRIu64 " end %d\n", cycle, partner.ctu_end);
    if (taken && current.last_job >= 0) last_taken_job = current.last_job;
    if (taken && paired && partner.ctu_end >= 0) ctu_ended[partner.ctu_end] = cycle;
    if (taken && paired && partner.last_job >= 0) last_taken_job = partner.last_job;
    if (taken && paired) ++pairs_taken;
    if (aim == Aim::Hold && core->recq_valid) ++aim_held;
    if (aim == Aim::Event && taken && (current.aimed || (paired && partner.aimed))) {
      aim = Aim::Release;
      aim_taken = cycle;
    }
    if (aim == Aim::Epoch && cycle - aim_released > 20000) {
      std::printf("FAIL no credit record of a new epoch within 20000 cycles of aimed link up %d\n", aim_trials);
      ++failed;
      aim = Aim::Off;
    }

    // trace the taken entry and the record
    if (trace && taken) std::fprintf(trace, "%" PRIu64 " take %d\n", cycle, paired ? 2 : 1);
    if (trace && record) {
      std::fprintf(trace, "%" PRIu64 " record %d ", cycle, type);
      for (int i = 17; i >= 0; --i) std::fprintf(trace, "%02x", payload[i]);
      std::fprintf(trace, "\n");
    }

    // count the busy cycles of each group up to the last result
    // A synthesized netlist keeps none of these names, so its runs count
    // no busy cycles.
#ifndef NETLIST_CORE
    if (results < expected.size()) {
      int port = core->rootp->bcw_core__DOT__port_busy, group = core->rootp->bcw_core__DOT__group_busy;
      for (int g = 0; g < 2; ++g) {
        port_cycles[g] += port >> g & 1;
        group_cycles[g] += group >> g & 1;
      }
      either_port += port != 0;
      either_group += group != 0;
      starved_cycles[0] += core->rootp->bcw_core__DOT__refine0__DOT__starved;
      starved_cycles[1] += core->rootp->bcw_core__DOT__refine1__DOT__starved;
      if (timeline) {
        int state = group | core->rootp->bcw_core__DOT__refine0__DOT__starved << 2 |
                    core->rootp->bcw_core__DOT__refine1__DOT__starved << 3;
        state |= host_blocked << 4;
        if (state != timeline_state) std::fprintf(timeline, "%" PRIu64 " state %d\n", cycle, state);
        timeline_state = state;
      }
    }
#endif
    if (taken || record) last_progress = cycle;
    if (cycle - last_progress > 500000) {
      std::printf("core_bench: no progress for 500000 cycles\n");
      break;
    }
    if (taken) presented = false;
    if (!record) continue;

    // check one record
    if (type == REC_CREDIT) {
      int freed = payload[4] | payload[5] << 8;
      if (timeline && freed != timeline_freed) std::fprintf(timeline, "%" PRIu64 " freed %d\n", cycle, freed);
      timeline_freed = freed;
      int unsent = host.credit(payload);
      if (unsent > 0) {
        std::printf("FAIL credit record at cycle %" PRIu64 " frees %d groups that were never sent, totals %d %d\n",
                    cycle - start, unsent, payload[0] | payload[1] << 8, payload[2] | payload[3] << 8);
        ++failed;
      }
      if (options.want_all_freed && !freed_seen && results == expected.size() && host.all_freed()) {
        freed_seen = true;
        std::printf("core_bench: every group and CTU sent in the epoch freed at cycle %" PRIu64 ", totals %d %d %d\n",
                    cycle - start, payload[0] | payload[1] << 8, payload[2] | payload[3] << 8,
                    payload[4] | payload[5] << 8);
      }

      // totals only grow within an epoch, so a record whose totals restart carries the next epoch
      int epoch = payload[8];
      int totals[4];
      bool back = false;
      for (int k = 0; k < 4; ++k) {
        totals[k] = payload[2 * k] | payload[2 * k + 1] << 8;
        back = back || (epoch == last_epoch && static_cast<int16_t>(totals[k] - last_totals[k]) < 0);
      }
      if (back) {
        std::printf("FAIL credit record at cycle %" PRIu64 " goes back within epoch %d from totals %d %d %d %d "
                    "to %d %d %d %d\n", cycle - start, epoch, last_totals[0], last_totals[1], last_totals[2],
                    last_totals[3], totals[0], totals[1], totals[2], totals[3]);
        ++failed;
      }
      last_epoch = epoch;
      std::copy(totals, totals + 4, last_totals);

      // an aimed restart ends with the new epoch's first record
      if (aim == Aim::Epoch && epoch != aim_epoch) {
        std::printf("core_bench: aimed link up %d taken at cycle %" PRIu64 ", record queue released %" PRIu64
                    " cycles later, epoch %d from cycle %" PRIu64 "\n", aim_trials, aim_taken - start,
                    aim_released - aim_taken, epoch, cycle - start);
        ++aim_trials;
        bool more = host.next_ctu() + 1 < host.ctus();
        host.pause_before(more ? host.next_ctu() + 1 : -1);
        aim = more ? Aim::Drain : Aim::Off;
      }

      // A freed group may take the next group's data at once, so no job
      // still owed may read it. A job reads at most 5 columns left of the
      // whole-sample part of either start vector, and a read right of the
      // picture takes its last column.
      for (const auto& [picture, row, group] : host.take_freed()) {
        ++groups_checked;
        int reader = host.later_reader(picture, row, group);
        if (reader >= 0) {
          std::printf("FAIL group %d of CTU row %d of picture %d freed at cycle %" PRIu64 " while CTU %d needs it\n",
                      group, row, picture, cycle - start, reader);
          ++failed;
          ++groups_early;
        }
        for (int number : host.outstanding()) {
          int index = job_of[number];
          const bcw::Job& job = *jobs[index];
          if (static_cast<int>(host.picture_index(host.ctu_of(index))) != picture || job.y >> 7 != row) continue;
          int reach = std::min(host.picture_width(static_cast<size_t>(picture)) - 1,
                               std::max(0, job.x + std::min(job.mv[0].x >> 2, job.mv[1].x >> 2) - 5));
          if (reach < 24 * (group + 1)) {
            std::printf("FAIL group %d of CTU row %d freed at cycle %" PRIu64 " while job %d can read column %d\n",
                        group, row, cycle - start, number, reach);
            ++failed;
            ++groups_early;
          }
        }
      }
      credit_gap = std::max(credit_gap, cycle - last_credit);
      last_credit = cycle;
      continue;
    }
    if (type != REC_RESULT) {
      std::printf("core_bench: unexpected record type %d\n", type);
      ++failed;
      continue;
    }
    ++results;
    last_result = cycle;
    host.answered(payload[0] | payload[1] << 8);
    auto s16 = [&](int at) { return static_cast<int>(static_cast<int16_t>(payload[at] | payload[at + 1] << 8)); };
    int number = payload[0] | payload[1] << 8;
    int status = payload[2], index = payload[3] & 7;
    int mv[4] = {s16(4), s16(6), s16(8), s16(10)};
    uint32_t cost = payload[12] | payload[13] << 8 | payload[14] << 16 | static_cast<uint32_t>(payload[15]) << 24;
    int set = payload[3] >> 4 & 3;
    if (status) ++flagged;
    auto found = expected.find(number);
    if (found == expected.end()) {
      std::printf("FAIL job %d: no such job\n", number);
      ++failed;
      continue;
    }
    Expected e = found->second;
    const bcw::Job& job = *jobs[job_of[number]];
    ctu_answered[host.ctu_of(job_of[number])] = cycle;
    int received[4] = {job.mv[0].x, job.mv[0].y, job.mv[1].x, job.mv[1].y};
    bool lost = std::count(host.lost_jobs().begin(), host.lost_jobs().end(), number) > 0;
    bool broken = std::count(host.broken_ctus().begin(), host.broken_ctus().end(), host.ctu_of(job_of[number])) > 0;
    if (lost) e = Expected{2, 0, {0, 0, 0, 0}, 0, 0xFFFFFFFFu};
    else if (broken && e.status == 0) e = Expected{2, 0, {received[0], received[1], received[2], received[3]},
                                                   job.set, 0xFFFFFFFFu};

    // A job sent before a core reset may come back discarded, with its vectors
    // if it was accepted and zero ones if it was lost in the queue. A job the
    // host abandoned at the restart may come back flagged as lost.
    bool before_reset = reset_done && host.ctu_of(job_of[number]) < host.restart_ctu();
    bool abandoned = before_reset && !host.issued(number);
    bool zero = mv[0] == 0 && mv[1] == 0 && mv[2] == 0 && mv[3] == 0;
    bool as_received = mv[0] == received[0] && mv[1] == received[1] && mv[2] == received[2] && mv[3] == received[3];
    if (before_reset && (status == 4 || (abandoned && status == 2))) {
      e = Expected{status, 0, {mv[0], mv[1], mv[2], mv[3]}, as_received ? job.set : 0, 0xFFFFFFFFu};
      if (!(zero || (as_received && status == 4))) e.status = -1;
    }
    bool same = ++found->second.seen == 1 && e.status == status && e.index == index && e.cost == cost && e.set == set;
    for (int k = 0; k < 4; ++k) same = same && e.mv[k] == mv[k];
    if (same) {
      ++passed;
      if (options.verbose) std::printf("pass job %d\n", number);
    } else {
      ++failed;
      std::printf("FAIL job %d: got status %d index %d mv %d %d %d %d cost %u set %d seen %d; expected status %d "
                  "index %d mv %d %d %d %d cost %u set %d\n",
                  number, status, index, mv[0], mv[1], mv[2], mv[3], cost, set, found->second.seen, e.status, e.index, e.mv[0],
                  e.mv[1], e.mv[2], e.mv[3], e.cost, e.set);
    }
    if (results % 100 == 0)
      std::printf("core_bench: %zu of %zu results at cycle %" PRIu64 "\n", results, expected.size(), cycle - start);
  }

  // missing results
  for (const auto& [number, e] : expected) {
    if (e.seen == 0 && (!reset_done || host.issued(number))) {
      std::printf("FAIL job %d: no result\n", number);
      ++failed;
    }
  }
  if (results < expected.size())
    std::printf("core_bench: stopped after %" PRIu64 " cycles, stream %s, %zu entries queued\n", cycle - start,
                host.done() ? "sent" : "not sent", queue.size());

  std::printf("core_bench: %d flagged results, %d credit records, %d parameter commits\n", flagged, host.credits(),
              commits);
  std::printf("core_bench: receive queue: %" PRIu64 " entries taken, %" PRIu64 " cycles refused by the core, %" PRIu64
              " cycles with the host waiting for credit\n",
              words_taken, words_refused, host_waiting);
  std::printf("core_bench: %" PRIu64 " link words taken, %" PRIu64 " entries of two\n", words_taken + pairs_taken,
              pairs_taken);
  // The receive queue holds 1,024 words and the link cannot be held back.
  if (options.line_rate) {
    std::printf("core_bench: receive queue held at most %zu words at line rate\n", most_arrived);
    if (most_arrived > 1024) {
      std::printf("FAIL receive queue overflow, %zu words\n", most_arrived);
      ++failed;
    }
  }

  std::printf("core_bench: %" PRIu64 " column groups freed, %" PRIu64 " times while a job owed or a later CTU "
              "could read one\n", groups_checked, groups_early);
  if (options.want_all_freed && !freed_seen) {
    std::printf("FAIL groups still held at the end, %d of list 0 and %d of list 1, and %d CTUs\n", host.held_groups(0),
                host.held_groups(1), host.held_ctus());
    ++failed;
  }
  if (options.aim_restart_credit) {
    std::printf("core_bench: %d aimed link ups, the record queue released 0 to %d cycles after each\n", aim_trials,
                aim_trials - 1);
    if (aim_trials + 1 < host.ctus()) {
      std::printf("FAIL %d aimed link ups of %d\n", aim_trials, host.ctus() - 1);
      ++failed;
    }
  }

  // credit records at least every 1,024 cycles while the queue is free
  std::printf("core_bench: longest gap between credit records %" PRIu64 " cycles\n", credit_gap);
  if (options.rec_stall == 0 && credit_gap > 1024) {
    std::printf("FAIL credit records %" PRIu64 " cycles apart\n", credit_gap);
    ++failed;
  }

  uint64_t worst = 0;
  int worst_ctu = -1;
  for (const auto& [ctu, ended] : ctu_ended) {
    auto answered = ctu_answered.find(ctu);
    if (answered != ctu_answered.end() && answered->second > ended && answered->second - ended > worst) {
      worst = answered->second - ended;
      worst_ctu = ctu;
    }
  }
  std::printf("core_bench: longest wait from a CTU end to its last result %" PRIu64 " cycles (%.1f us, CTU %d)\n",
              worst, worst / 120.0, worst_ctu);
  std::printf("core_bench: window ports busy in %.1f%% of the cycles\n",
              100.0 * core->count_port_busy / static_cast<double>(cycle));
  double span = static_cast<double>(std::max<uint64_t>(1, last_result - start));
  std::printf("core_bench: up to the last result, window port busy %.1f%% and %.1f%% (either %.1f%%), "
              "group busy %.1f%% and %.1f%% (either %.1f%%)\n",
              100.0 * port_cycles[0] / span, 100.0 * port_cycles[1] / span, 100.0 * either_port / span,
              100.0 * group_cycles[0] / span, 100.0 * group_cycles[1] / span, 100.0 * either_group / span);
  std::printf("core_bench: groups without a step in hand or waiting in %.1f%% and %.1f%% of the cycles\n",
              100.0 * starved_cycles[0] / span, 100.0 * starved_cycles[1] / span);
  std::printf("core_bench: %" PRIu64 " cycles per picture (%.3f ms at 120 MHz)\n", last_result - start,
              (last_result - start) / 120000.0);

  // Report the window reads that met a write in their block RAM read cycle
  // and the waits for a change of picture width, which the RTL counts in
  // simulation only. A build without the counts fails a check that needs
  // them.
  auto counter = [&](const char* scope, const char* name) -> long long {
    const VerilatedScope* found = context->scopeFind(scope);
    const VerilatedVar* variable = found ? found->varFind(name) : nullptr;
    return variable ? static_cast<long long>(*static_cast<const uint32_t*>(variable->datap())) : -1;
  };
  long long met[2], right[2], left[2];
  for (int list = 0; list < 2; ++list) {
    std::string store = "TOP.bcw_core.refine" + std::to_string(list) + ".window";
    met[list] = counter(store.c_str(), "meetings");
    right[list] = counter(store.c_str(), "right_meetings");
    left[list] = counter(store.c_str(), "left_meetings");
  }
  if (std::min({met[0], met[1], right[0], right[1], left[0], left[1]}) >= 0) {
    std::printf("core_bench: window reads that met a write, lists 0 and 1: %lld and %lld, %lld and %lld at the right "
                "picture edge, %lld and %lld at the left\n",
                met[0], met[1], right[0], right[1], left[0], left[1]);
    if (options.want_right_meetings && right[0] + right[1] == 0) {
      std::printf("FAIL no window read met a write at the right picture edge\n");
      ++failed;
    }
  } else if (options.want_right_meetings) {
    std::printf("FAIL this build does not count the window reads that meet a write\n");
    ++failed;
  }
  long long changes = counter("TOP.bcw_core", "width_changes");
  long long waits = counter("TOP.bcw_core.launcher", "width_waits");
  if (changes >= 0 && waits >= 0) {
    std::printf("core_bench: %lld picture width changes, jobs held %lld cycles for a change\n", changes, waits);
    if (options.want_width_waits && waits == 0) {
      std::printf("FAIL no job waited for a change of picture width\n");
      ++failed;
    }
  } else if (options.want_width_waits) {
    std::printf("FAIL this build does not count the waits for a change of picture width\n");
    ++failed;
  }

  // an RTL check that reported and went on, under a raised error limit
  if (context->errorCount() > 0) {
    std::printf("FAIL %d errors reported by the RTL's checks\n", context->errorCount());
    ++failed;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  if (trace) std::fclose(trace);
  if (timeline) std::fclose(timeline);
  core->final();
  return failed == 0 && passed > 0 ? 0 : 1;
}
