// BCW search model
#pragma once

#include <cstddef>
#include <cstdint>
#include <iosfwd>
#include <string>
#include <vector>

namespace bcw {

// status flag bits of a result
constexpr int FLAG_OUT_OF_WINDOW = 0;
constexpr int FLAG_LINK_LOSS = 1;
constexpr int FLAG_CORE_RESET = 2;

constexpr uint32_t FLAGGED_COST = 0xFFFFFFFFu;
constexpr int INDEX_COUNT = 5;
constexpr int CLASS_COUNT = 16;
constexpr int CTU_SIZE = 128;

struct Mv {
  int x = 0;
  int y = 0;
};

inline bool operator==(Mv a, Mv b) { return a.x == b.x && a.y == b.y; }
inline bool operator!=(Mv a, Mv b) { return !(a == b); }
inline Mv operator+(Mv a, Mv b) { return {a.x + b.x, a.y + b.y}; }

// picture plane with clamped reads
struct Plane {
  int width = 0;
  int height = 0;
  std::vector<uint16_t> samples;

  Plane() = default;
  Plane(int plane_width, int plane_height, int fill = 0);
  int at(int x, int y) const;
  void set(int x, int y, int value);
};

struct ParamSet {
  int lambda = 64;
  int mvd_bits[CLASS_COUNT] = {1, 3, 5, 7, 9, 11, 13, 15, 17, 19, 21, 23, 25, 27, 29, 31};
  int idx_bits[INDEX_COUNT] = {1, 2, 3, 4, 4};
};

struct Job {
  int number = 0;
  int x = 0;
  int y = 0;
  int log2_width = 2;
  int log2_height = 2;
  int set = 0;
  Mv mv[2];
  Mv mvp[2];

  int width() const { return 1 << log2_width; }
  int height() const { return 1 << log2_height; }
  int samples() const { return width() * height(); }
};

struct Case {
  std::string path;
  int width = 0;
  int height = 0;
  bool low_delay = false;
  int window_rows = 208;
  int sample_bits = 10;
  Plane original;
  Plane reference[2];
  ParamSet params[4];
  std::vector<Job> jobs;

  // rows of search range above and below the CTU
  int vertical_range() const { return window_rows / 2 - 72; }
};

struct Result {
  int number = 0;
  int status = 0;
  int index = 0;
  Mv mv[2];
  uint32_t cost = 0;
  int set = 0;
};

// one step of one pass of one context
struct StepRecord {
  int index = 0;
  int weight = 0;
  int pass = 0;
  int step_size = 0;
  int moving_list = 0;
  Mv held;
  Mv centre;
  int64_t centre_js = 0;
  bool centre_evaluated = false;
  int64_t centre_d = 0;
  Mv candidate[4];
  int64_t d[4] = {0, 0, 0, 0};
  int rate[4] = {0, 0, 0, 0};
  int64_t js[4] = {0, 0, 0, 0};
  int chosen = -1;
  Mv best;
  int64_t best_js = 0;
};

// outcome of one context
struct ContextRecord {
  int index = 0;
  int weight = 0;
  int passes = 0;
  Mv mv[2];
  int rate = 0;
  int64_t js = 0;
};

struct Trace {
  bool out_of_window = false;
  std::vector<StepRecord> steps;
  std::vector<ContextRecord> contexts;
};

// case files
Case read_case(const std::string& path);
void write_samples(const Case& bcw_case, const std::string& path);

// weights and indices
int list1_weight(int index);
bool carries_index(const Job& job);
std::vector<int> tested_indices(const Case& bcw_case, const Job& job);

// arithmetic of the search
int floor_shift(int64_t value, int shift);
void check_sample_bits(int sample_bits);
int search_sample(int sample, int sample_bits);
int bilinear(const Plane& reference, int x, int y, Mv mv, int sample_bits = 10);
int mvd_class(int difference);
int rate_bits(const ParamSet& params, const Job& job, Mv mv0, Mv mv1, int index);
int64_t lane_cost(int target, int weight, int prediction);
int target_value(int original, int weight, int prediction);
int search_original(const Case& bcw_case, int x, int y);
int search_prediction(const Case& bcw_case, int list, int x, int y, Mv mv);
int64_t search_distortion(const Case& bcw_case, int x0, int y0, int width, int height, Mv mv0, Mv mv1,
                          int weight);
int64_t search_cost(int64_t distortion, int lambda, int rate, int sample_bits = 10);
int64_t job_cost(const Case& bcw_case, const Job& job, int index, Mv mv0, Mv mv1);

// Eight-tap evaluation at 10 bits, kept for the width study and the exact
// evaluator's unit bench only. No search result depends on it.
int eight_tap(const Plane& reference, int x, int y, Mv mv);
int weighted_sample(int prediction0, int prediction1, int weight);
uint32_t exact_sad(const Case& bcw_case, int x0, int y0, int width, int height, Mv mv0, Mv mv1,
                   int weight);
uint32_t exact_cost(uint32_t sad, int lambda, int rate);

// window check
bool inside_window(const Case& bcw_case, const Job& job);

// search and results
Result search(const Case& bcw_case, const Job& job, Trace* trace = nullptr);
std::string format_result(const Result& result);
void print_trace(std::ostream& out, const Job& job, const Trace& trace);

// CRC-32 as used on both links
uint32_t crc32(const uint8_t* data, size_t length, uint32_t crc = 0);
uint32_t crc32(const std::vector<uint8_t>& data);

}  // namespace bcw
