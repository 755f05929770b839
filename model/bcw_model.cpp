// BCW search model
#include "bcw_model.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iomanip>
#include <ostream>
#include <sstream>
#include <stdexcept>

namespace bcw {

namespace {

const int list1_weights[INDEX_COUNT] = {4, 5, 3, 10, -2};

const int luma_filter[4][8] = {
    {0, 0, 0, 64, 0, 0, 0, 0},
    {-1, 4, -10, 58, 17, -5, 1, 0},
    {-1, 4, -11, 40, 40, -11, 4, -1},
    {0, 1, -5, 17, 58, -10, 4, -1},
};

[[noreturn]] void fail(const std::string& where, const std::string& what) {
  throw std::runtime_error(where + ": " + what);
}

int parse_int(const std::string& token, const std::string& where) {
  char* end = nullptr;
  long value = std::strtol(token.c_str(), &end, 10);
  if (token.empty() || *end != '\0') fail(where, "not a decimal number: '" + token + "'");
  if (value < -2147483647L || value > 2147483647L) fail(where, "number out of range: " + token);
  return static_cast<int>(value);
}

void check_range(int value, int low, int high, const std::string& where, const std::string& field) {
  if (value < low || value > high)
    fail(where, field + " " + std::to_string(value) + " outside " + std::to_string(low) + ".." +
                    std::to_string(high));
}

std::string directory_of(const std::string& path) {
  size_t slash = path.find_last_of('/');
  return slash == std::string::npos ? std::string() : path.substr(0, slash + 1);
}

void read_plane(std::istream& in, Plane& plane, const std::string& where) {
  std::vector<uint8_t> bytes(plane.samples.size() * 2);
  in.read(reinterpret_cast<char*>(bytes.data()), static_cast<std::streamsize>(bytes.size()));
  if (static_cast<size_t>(in.gcount()) != bytes.size()) fail(where, "sample file too short");
  for (size_t i = 0; i < plane.samples.size(); ++i) {
    int value = bytes[2 * i] | (bytes[2 * i + 1] << 8);
    if (value > 1023) fail(where, "sample " + std::to_string(i) + " above 1023");
    plane.samples[i] = static_cast<uint16_t>(value);
  }
}

void validate_job(const Case& bcw_case, const Job& job, const std::string& where) {
  check_range(job.log2_width, 2, 7, where, "log2 width");
  check_range(job.log2_height, 2, 7, where, "log2 height");
  if (job.samples() < 64) fail(where, "CU shape cannot be bi-predicted");
  check_range(job.set, 0, 3, where, "parameter set");
  check_range(job.number, 0, 65535, where, "job number");
  if (job.x % 4 || job.y % 4) fail(where, "CU position not a multiple of 4");
  if (job.x < 0 || job.y < 0 || job.x + job.width() > bcw_case.width ||
      job.y + job.height() > bcw_case.height)
    fail(where, "CU outside the picture");
  if ((job.x >> 7) != ((job.x + job.width() - 1) >> 7) ||
      (job.y >> 7) != ((job.y + job.height() - 1) >> 7))
    fail(where, "CU crosses a CTU boundary");
  for (int list = 0; list < 2; ++list) {
    check_range(job.mv[list].x, -32768, 32767, where, "vector x");
    check_range(job.mv[list].y, -32768, 32767, where, "vector y");
    check_range(job.mvp[list].x, -32768, 32767, where, "predictor x");
    check_range(job.mvp[list].y, -32768, 32767, where, "predictor y");
  }
}

int ctu_order(const Case& bcw_case, const Job& job) {
  int columns = (bcw_case.width + CTU_SIZE - 1) / CTU_SIZE;
  return (job.y >> 7) * columns + (job.x >> 7);
}

}  // namespace

// planes

Plane::Plane(int plane_width, int plane_height, int fill)
    : width(plane_width),
      height(plane_height),
      samples(static_cast<size_t>(plane_width) * plane_height, static_cast<uint16_t>(fill)) {}

int Plane::at(int x, int y) const {
  x = std::clamp(x, 0, width - 1);
  y = std::clamp(y, 0, height - 1);
  return samples[static_cast<size_t>(y) * width + x];
}

void Plane::set(int x, int y, int value) {
  samples[static_cast<size_t>(y) * width + x] = static_cast<uint16_t>(value);
}

// case files

Case read_case(const std::string& path) {
  std::ifstream in(path);
  if (!in) fail(path, "cannot open");

  Case bcw_case;
  bcw_case.path = path;
  std::string samples_name;
  bool have_header = false;
  bool have_picture = false;
  int line_number = 0;
  std::string line;

  while (std::getline(in, line)) {
    ++line_number;
    std::string where = path + ":" + std::to_string(line_number);
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    std::istringstream fields(line);
    std::vector<std::string> tokens;
    for (std::string token; fields >> token;) tokens.push_back(token);
    if (tokens.empty()) continue;

    // check the title line
    const std::string& keyword = tokens[0];
    if (!have_header) {
      if (keyword != "bcw-case" || tokens.size() != 2 || tokens[1] != "1")
        fail(where, "expected 'bcw-case 1'");
      have_header = true;
      continue;
    }

    if (keyword == "picture") {
      if (tokens.size() != 5) fail(where, "picture takes 4 fields");
      bcw_case.width = parse_int(tokens[1], where);
      bcw_case.height = parse_int(tokens[2], where);
      int low_delay = parse_int(tokens[3], where);
      bcw_case.window_rows = parse_int(tokens[4], where);
      check_range(bcw_case.width, 8, 8192, where, "width");
      check_range(bcw_case.height, 8, 8192, where, "height");
      if (bcw_case.width % 8 || bcw_case.height % 8) fail(where, "size not a multiple of 8");
      check_range(low_delay, 0, 1, where, "low delay");
      if (bcw_case.window_rows != 208 && bcw_case.window_rows != 224)
        fail(where, "window rows must be 208 or 224");
      bcw_case.low_delay = low_delay == 1;
      have_picture = true;
    } else if (keyword == "samples") {
      if (tokens.size() != 2) fail(where, "samples takes 1 field");
      samples_name = tokens[1];
    } else if (keyword == "param") {
      if (tokens.size() != 1 + 2 + CLASS_COUNT + INDEX_COUNT) fail(where, "param takes 23 fields");
      int set = parse_int(tokens[1], where);
      check_range(set, 0, 3, where, "parameter set");
      ParamSet& params = bcw_case.params[set];
      params.lambda = parse_int(tokens[2], where);
      check_range(params.lambda, 0, 65535, where, "lambda");
      for (int k = 0; k < CLASS_COUNT; ++k) {
        params.mvd_bits[k] = parse_int(tokens[3 + k], where);
        check_range(params.mvd_bits[k], 0, 255, where, "vector difference bits");
      }
      for (int k = 0; k < INDEX_COUNT; ++k) {
        params.idx_bits[k] = parse_int(tokens[3 + CLASS_COUNT + k], where);
        check_range(params.idx_bits[k], 0, 255, where, "index bits");
      }
    } else if (keyword == "job") {
      if (!have_picture) fail(where, "job before picture");
      if (tokens.size() != 15) fail(where, "job takes 14 fields");
      int value[14];
      for (int k = 0; k < 14; ++k) value[k] = parse_int(tokens[1 + k], where);
      Job job;
      job.number = value[0];
      job.x = value[1];
      job.y = value[2];
      job.log2_width = value[3];
      job.log2_height = value[4];
      job.set = value[5];
      job.mv[0] = {value[6], value[7]};
      job.mv[1] = {value[8], value[9]};
      job.mvp[0] = {value[10], value[11]};
      job.mvp[1] = {value[12], value[13]};
      validate_job(bcw_case, job, where);
      if (!bcw_case.jobs.empty()) {
        const Job& last = bcw_case.jobs.back();
        if (job.number != ((last.number + 1) & 0xFFFF)) fail(where, "job numbers must increase by one");
        if (ctu_order(bcw_case, job) < ctu_order(bcw_case, last)) fail(where, "job out of CTU order");
      }
      bcw_case.jobs.push_back(job);
    } else {
      fail(where, "unknown keyword '" + keyword + "'");
    }
  }

  if (!have_header) fail(path, "empty case file");
  if (!have_picture) fail(path, "no picture line");
  if (samples_name.empty()) fail(path, "no samples line");

  // read the three planes
  std::string samples_path = samples_name[0] == '/' ? samples_name : directory_of(path) + samples_name;
  std::ifstream samples(samples_path, std::ios::binary);
  if (!samples) fail(samples_path, "cannot open");
  bcw_case.original = Plane(bcw_case.width, bcw_case.height);
  bcw_case.reference[0] = Plane(bcw_case.width, bcw_case.height);
  bcw_case.reference[1] = Plane(bcw_case.width, bcw_case.height);
  read_plane(samples, bcw_case.original, samples_path);
  read_plane(samples, bcw_case.reference[0], samples_path);
  read_plane(samples, bcw_case.reference[1], samples_path);
  if (samples.peek() != std::char_traits<char>::eof()) fail(samples_path, "sample file too long");
  return bcw_case;
}

void write_samples(const Case& bcw_case, const std::string& path) {
  std::ofstream out(path, std::ios::binary);
  if (!out) fail(path, "cannot create");
  for (const Plane* plane : {&bcw_case.original, &bcw_case.reference[0], &bcw_case.reference[1]}) {
    for (uint16_t value : plane->samples) {
      char bytes[2] = {static_cast<char>(value & 0xFF), static_cast<char>(value >> 8)};
      out.write(bytes, 2);
    }
  }
  if (!out) fail(path, "write failed");
}

// weights and indices

int list1_weight(int index) { return list1_weights[index]; }

bool carries_index(const Job& job) { return job.samples() >= 256; }

std::vector<int> tested_indices(const Case& bcw_case, const Job& job) {
  if (!carries_index(job)) return {0};
  if (bcw_case.low_delay) return {0, 1, 2, 3, 4};
  return {0, 1, 2};
}

// arithmetic of the search

int floor_shift(int64_t value, int shift) {
  int64_t divisor = int64_t{1} << shift;
  int64_t quotient = value / divisor;
  if (value % divisor != 0 && value < 0) --quotient;
  return static_cast<int>(quotient);
}

void check_sample_bits(int sample_bits) {
  if (sample_bits != 8 && sample_bits != 10)
    throw std::invalid_argument("sample bits must be 8 or 10, not " + std::to_string(sample_bits));
}

int search_sample(int sample, int sample_bits) { return sample_bits == 8 ? sample >> 2 : sample; }

int bilinear(const Plane& reference, int x, int y, Mv mv, int sample_bits) {
  int column = x + floor_shift(mv.x, 2);
  int row = y + floor_shift(mv.y, 2);
  int fx = mv.x & 3;
  int fy = mv.y & 3;
  auto sample = [&](int c, int r) { return search_sample(reference.at(c, r), sample_bits); };
  int top = (4 - fx) * sample(column, row) + fx * sample(column + 1, row);
  int bottom = (4 - fx) * sample(column, row + 1) + fx * sample(column + 1, row + 1);
  return ((4 - fy) * top + fy * bottom + 2) >> 2;
}

int mvd_class(int difference) {
  int64_t magnitude = difference < 0 ? -int64_t{difference} : difference;
  int length = 0;
  while (magnitude) {
    ++length;
    magnitude >>= 1;
  }
  return std::min(length, 15);
}

int rate_bits(const ParamSet& params, const Job& job, Mv mv0, Mv mv1, int index) {
  int bits = params.mvd_bits[mvd_class(mv0.x - job.mvp[0].x)] +
             params.mvd_bits[mvd_class(mv0.y - job.mvp[0].y)] +
             params.mvd_bits[mvd_class(mv1.x - job.mvp[1].x)] +
             params.mvd_bits[mvd_class(mv1.y - job.mvp[1].y)];
  if (carries_index(job)) bits += params.idx_bits[index];
  return bits;
}

int64_t lane_cost(int target, int weight, int prediction) {
  int64_t difference = int64_t{target} - int64_t{weight} * prediction;
  return difference < 0 ? -difference : difference;
}

int target_value(int original, int weight, int prediction) { return 32 * original - weight * prediction; }

int search_original(const Case& bcw_case, int x, int y) {
  return search_sample(bcw_case.original.at(x, y), bcw_case.sample_bits);
}

int search_prediction(const Case& bcw_case, int list, int x, int y, Mv mv) {
  return bilinear(bcw_case.reference[list], x, y, mv, bcw_case.sample_bits);
}

int64_t search_distortion(const Case& bcw_case, int x0, int y0, int width, int height, Mv mv0, Mv mv1,
                          int weight) {
  check_sample_bits(bcw_case.sample_bits);
  int64_t sum = 0;
  for (int j = 0; j < height; ++j) {
    for (int i = 0; i < width; ++i) {
      int x = x0 + i;
      int y = y0 + j;
      int target = target_value(search_original(bcw_case, x, y), 8 - weight, search_prediction(bcw_case, 0, x, y, mv0));
      sum += lane_cost(target, weight, search_prediction(bcw_case, 1, x, y, mv1));
    }
  }
  return sum;
}

// Scale an 8-bit distortion by 4, so that the rate term keeps its weight.
int64_t search_cost(int64_t distortion, int lambda, int rate, int sample_bits) {
  check_sample_bits(sample_bits);
  int64_t scale = sample_bits == 8 ? 4 : 1;
  return scale * distortion + 2 * int64_t{lambda} * rate;
}

int64_t job_cost(const Case& bcw_case, const Job& job, int index, Mv mv0, Mv mv1) {
  const ParamSet& params = bcw_case.params[job.set];
  int64_t distortion =
      search_distortion(bcw_case, job.x, job.y, job.width(), job.height(), mv0, mv1, list1_weight(index));
  return search_cost(distortion, params.lambda, rate_bits(params, job, mv0, mv1, index), bcw_case.sample_bits);
}

// eight-tap evaluation at 10 bits

int eight_tap(const Plane& reference, int x, int y, Mv mv) {
  int column = x + floor_shift(mv.x, 2);
  int row = y + floor_shift(mv.y, 2);
  int fx = mv.x & 3;
  int fy = mv.y & 3;

  // filter one row horizontally
  auto horizontal = [&](int r) {
    int64_t sum = 0;
    for (int k = 0; k < 8; ++k) sum += luma_filter[fx][k] * reference.at(column + k - 3, r);
    return floor_shift(sum, 2);
  };

  if (fx == 0 && fy == 0) return reference.at(column, row) << 4;
  if (fy == 0) return horizontal(row);
  if (fx == 0) {
    int64_t sum = 0;
    for (int k = 0; k < 8; ++k) sum += luma_filter[fy][k] * reference.at(column, row + k - 3);
    return floor_shift(sum, 2);
  }
  int64_t sum = 0;
  for (int k = 0; k < 8; ++k) sum += luma_filter[fy][k] * horizontal(row + k - 3);
  return floor_shift(sum, 6);
}

int weighted_sample(int prediction0, int prediction1, int weight) {
  int64_t sum = int64_t{8 - weight} * prediction0 + int64_t{weight} * prediction1 + 64;
  return std::clamp(floor_shift(sum, 7), 0, 1023);
}

uint32_t exact_sad(const Case& bcw_case, int x0, int y0, int width, int height, Mv mv0, Mv mv1,
                   int weight) {
  uint32_t sum = 0;
  for (int j = 0; j < height; ++j) {
    for (int i = 0; i < width; ++i) {
      int x = x0 + i;
      int y = y0 + j;
      int prediction = weighted_sample(eight_tap(bcw_case.reference[0], x, y, mv0),
                                       eight_tap(bcw_case.reference[1], x, y, mv1), weight);
      sum += static_cast<uint32_t>(std::abs(bcw_case.original.at(x, y) - prediction));
    }
  }
  return sum;
}

uint32_t exact_cost(uint32_t sad, int lambda, int rate) {
  return static_cast<uint32_t>(16 * int64_t{sad} + int64_t{lambda} * rate);
}

// window check

bool inside_window(const Case& bcw_case, const Job& job) {
  int ctu_x = job.x & ~(CTU_SIZE - 1);
  int ctu_y = job.y & ~(CTU_SIZE - 1);
  int range = bcw_case.vertical_range();
  for (int list = 0; list < 2; ++list) {
    int left = job.x + floor_shift(job.mv[list].x, 2);
    int top = job.y + floor_shift(job.mv[list].y, 2);
    if (left < ctu_x - 64 || left + job.width() > ctu_x + 192) return false;
    if (top < ctu_y - range || top + job.height() > ctu_y + CTU_SIZE + range) return false;
  }
  return true;
}

// search

namespace {

ContextRecord run_context(const Case& bcw_case, const Job& job, int index, Trace* trace) {
  const ParamSet& params = bcw_case.params[job.set];
  int weight = list1_weight(index);
  Mv mv[2] = {job.mv[0], job.mv[1]};

  // cost a vector pair
  auto distortion = [&](Mv mv0, Mv mv1) {
    return search_distortion(bcw_case, job.x, job.y, job.width(), job.height(), mv0, mv1, weight);
  };
  auto cost = [&](int64_t d, int rate) { return search_cost(d, params.lambda, rate, bcw_case.sample_bits); };

  // start from the job's own vectors
  int64_t start_d = distortion(mv[0], mv[1]);
  int64_t best_js = cost(start_d, rate_bits(params, job, mv[0], mv[1], index));

  const Mv step_offsets[4] = {{-1, 0}, {1, 0}, {0, -1}, {0, 1}};
  bool previous_moved = true;
  int pass = 1;
  for (;; ++pass) {
    int moving = pass % 2 == 1 ? 1 : 0;
    Mv start = mv[moving];

    // run the integer, half and quarter steps
    for (int step_size : {4, 2, 1}) {
      StepRecord record;
      record.index = index;
      record.weight = weight;
      record.pass = pass;
      record.step_size = step_size;
      record.moving_list = moving;
      record.held = mv[1 - moving];
      record.centre = mv[moving];
      record.centre_js = best_js;
      if (pass == 1 && step_size == 4) {
        record.centre_evaluated = true;
        record.centre_d = start_d;
      }

      int chosen = -1;
      Mv best = mv[moving];
      for (int k = 0; k < 4; ++k) {
        Mv candidate = {record.centre.x + step_size * step_offsets[k].x,
                        record.centre.y + step_size * step_offsets[k].y};
        Mv pair[2] = {mv[0], mv[1]};
        pair[moving] = candidate;
        int64_t d = distortion(pair[0], pair[1]);
        int rate = rate_bits(params, job, pair[0], pair[1], index);
        int64_t js = cost(d, rate);
        record.candidate[k] = candidate;
        record.d[k] = d;
        record.rate[k] = rate;
        record.js[k] = js;
        if (js < best_js) {
          best_js = js;
          best = candidate;
          chosen = k;
        }
      }

      mv[moving] = best;
      record.chosen = chosen;
      record.best = best;
      record.best_js = best_js;
      if (trace) trace->steps.push_back(record);
    }

    // stop after two still passes or after pass 4
    bool moved = mv[moving] != start;
    if ((pass >= 2 && !moved && !previous_moved) || pass == 4) break;
    previous_moved = moved;
  }

  // keep the final pair and its best search cost
  ContextRecord outcome;
  outcome.index = index;
  outcome.weight = weight;
  outcome.passes = pass;
  outcome.mv[0] = mv[0];
  outcome.mv[1] = mv[1];
  outcome.rate = rate_bits(params, job, mv[0], mv[1], index);
  outcome.js = best_js;
  if (trace) trace->contexts.push_back(outcome);
  return outcome;
}

}  // namespace

Result search(const Case& bcw_case, const Job& job, Trace* trace) {
  check_sample_bits(bcw_case.sample_bits);
  Result result;
  result.number = job.number;
  result.set = job.set;
  result.mv[0] = job.mv[0];
  result.mv[1] = job.mv[1];

  // flag jobs outside the window
  if (!inside_window(bcw_case, job)) {
    result.status = 1 << FLAG_OUT_OF_WINDOW;
    result.cost = FLAGGED_COST;
    if (trace) trace->out_of_window = true;
    return result;
  }

  // keep the lowest search cost, lowest index on a tie
  bool first = true;
  int64_t best_js = 0;
  for (int index : tested_indices(bcw_case, job)) {
    ContextRecord outcome = run_context(bcw_case, job, index, trace);
    if (first || outcome.js < best_js) {
      best_js = outcome.js;
      result.index = index;
      result.mv[0] = outcome.mv[0];
      result.mv[1] = outcome.mv[1];
      first = false;
    }
  }
  if (best_js < 0 || best_js >= int64_t{FLAGGED_COST}) throw std::logic_error("search cost outside 32 bits");
  result.cost = static_cast<uint32_t>(best_js);
  return result;
}

std::string format_result(const Result& result) {
  std::ostringstream out;
  out << "result " << result.number << ' ' << result.status << ' ' << result.index << ' '
      << result.mv[0].x << ' ' << result.mv[0].y << ' ' << result.mv[1].x << ' ' << result.mv[1].y
      << ' ' << result.cost << ' ' << result.set;
  return out.str();
}

void print_trace(std::ostream& out, const Job& job, const Trace& trace) {
  auto vector_text = [](Mv mv) { return "(" + std::to_string(mv.x) + "," + std::to_string(mv.y) + ")"; };
  const char* names[4] = {"left", "right", "up", "down"};

  out << "job " << job.number << " at (" << job.x << "," << job.y << ") " << job.width() << "x"
      << job.height() << " set " << job.set << " mv0 " << vector_text(job.mv[0]) << " mv1 "
      << vector_text(job.mv[1]) << " mvp0 " << vector_text(job.mvp[0]) << " mvp1 "
      << vector_text(job.mvp[1]) << "\n";
  if (trace.out_of_window) {
    out << "  out of window, not searched\n";
    return;
  }
  for (const StepRecord& step : trace.steps) {
    out << "  index " << step.index << " w " << step.weight << " pass " << step.pass << " list "
        << step.moving_list << " step " << step.step_size << " held " << vector_text(step.held)
        << " centre " << vector_text(step.centre) << " Js " << step.centre_js;
    if (step.centre_evaluated) out << " D " << step.centre_d;
    out << "\n";
    for (int k = 0; k < 4; ++k)
      out << "    " << std::left << std::setw(6) << names[k] << std::right
          << vector_text(step.candidate[k]) << " D " << step.d[k] << " bits " << step.rate[k] << " Js "
          << step.js[k] << "\n";
    out << "    chosen " << (step.chosen < 0 ? "centre" : names[step.chosen]) << " "
        << vector_text(step.best) << " Js " << step.best_js << "\n";
  }
  for (const ContextRecord& context : trace.contexts)
    out << "  outcome index " << context.index << " w " << context.weight << " passes " << context.passes
        << " mv0 " << vector_text(context.mv[0]) << " mv1 " << vector_text(context.mv[1]) << " bits "
        << context.rate << " Js " << context.js << "\n";
}

// CRC-32, reflected 0x04C11DB7

uint32_t crc32(const uint8_t* data, size_t length, uint32_t crc) {
  crc = ~crc;
  for (size_t i = 0; i < length; ++i) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

uint32_t crc32(const std::vector<uint8_t>& data) { return crc32(data.data(), data.size()); }

}  // namespace bcw
