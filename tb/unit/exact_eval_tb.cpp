// Exact evaluator unit testbench
#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vexact_eval.h"
#include "bcw_model.hpp"
#include "verilated.h"

namespace {

constexpr int CTU = 128;
constexpr int WEIGHTS[5] = {4, 5, 3, 10, -2};
constexpr int TIMEOUT_CYCLES = 200000;

// bit access to ports of any width
template <typename T>
void put_bits(T& port, int offset, int width, uint64_t value) {
  static_assert(std::is_integral<T>::value, "integral port");
  uint64_t mask = (width == 64 ? ~0ull : ((1ull << width) - 1)) << offset;
  port = static_cast<T>((static_cast<uint64_t>(port) & ~mask) | ((value << offset) & mask));
}

template <size_t Words>
void put_bits(VlWide<Words>& port, int offset, int width, uint64_t value) {
  for (int bit = 0; bit < width; ++bit) {
    int position = offset + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1u) port[position / 32] |= mask;
    else port[position / 32] &= ~mask;
  }
}

template <typename T>
uint64_t get_bits(const T& port, int offset, int width) {
  static_assert(std::is_integral<T>::value, "integral port");
  uint64_t value = static_cast<uint64_t>(port) >> offset;
  return width == 64 ? value : value & ((1ull << width) - 1);
}

template <size_t Words>
uint64_t get_bits(const VlWide<Words>& port, int offset, int width) {
  uint64_t value = 0;
  for (int bit = 0; bit < width; ++bit) {
    int position = offset + bit;
    value |= static_cast<uint64_t>((port[position / 32] >> (position % 32)) & 1u) << bit;
  }
  return value;
}

int64_t sign_extend(uint64_t value, int width) {
  uint64_t sign = 1ull << (width - 1);
  return static_cast<int64_t>((value ^ sign) - sign);
}

// stand-in for samples that no accepted job may use
int garbage(int list, int row, int column) {
  uint32_t h = static_cast<uint32_t>(row * 7919 + column * 104729 + list * 15485863) * 2654435761u;
  return static_cast<int>((h >> 12) % 1024);
}

struct Command {
  int context = 0;
  int x = 0;
  int y = 0;
  int log2_width = 0;
  int log2_height = 0;
  bcw::Mv mv[2];
  int weight = 4;
  int buffer = 0;
  uint32_t expected = 0;
  std::string name;
};

struct Response {
  uint64_t due = 0;
  int list = 0;
  int x = 0;
  int row = 0;
  int tile_x = 0;
  int tile_y = 0;
  bool tall = false;
  int buffer = 0;
};

// one CTU row of the system around the evaluator
struct Setting {
  const bcw::Case* picture = nullptr;
  int rows = WINDOW_ROWS;
  int ctu_row = 0;
  int first_ctu = 0;
  int last_ctu = 0;
  int ring_offset[2] = {0, 0};
  int window_top() const { return CTU * ctu_row - rows / 2 + 64; }
  int first_live() const { return CTU * first_ctu - 72; }
  int last_live() const { return CTU * last_ctu + 199; }
};

class Bench {
 public:
  Bench() : top(new Vexact_eval) {
    top->clk = 0;
    top->rst = 1;
    top->cmd_valid = 0;
    top->win_req_ready = 0;
    top->win_resp_valid = 0;
    top->o_req_ready = 0;
    top->o_resp_valid = 0;
    top->eval();
  }

  // window block of one list as the window store returns it
  int window_sample(int list, int row, int column) const {
    const bcw::Plane& reference = setting.picture->reference[list];
    int clamped = std::clamp(column, 0, reference.width - 1);
    if (row < 0 || row >= setting.rows || clamped < setting.first_live() || clamped > setting.last_live())
      return garbage(list, row, clamped);
    return reference.at(clamped, setting.window_top() + row);
  }

  // CTU buffer sample, don't-care beyond the picture
  int ctu_sample(int buffer, int x, int y) const {
    int ctu_x = CTU * (setting.first_ctu + ((buffer - setting.first_ctu % 2) & 1));
    int column = ctu_x + x;
    int row = CTU * setting.ctu_row + y;
    const bcw::Plane& original = setting.picture->original;
    if (column >= original.width || row >= original.height) return garbage(2, row, column);
    return original.at(column, row);
  }

  void cycle_once() {
    // present due responses
    top->win_resp_valid = 0;
    for (int list = 0; list < 2; ++list) {
      if (!window_queue[list].empty() && window_queue[list].front().due <= cycle) {
        const Response& response = window_queue[list].front();
        put_bits(top->win_resp_valid, list, 1, 1);
        for (int r = 0; r < 4; ++r)
          for (int c = 0; c < 11; ++c)
            put_bits(top->win_resp_block, ((list * 4 + r) * 11 + c) * 10, 10,
                     static_cast<uint64_t>(window_sample(list, response.row + r, response.x + c)));
        window_queue[list].pop_front();
      }
    }
    top->o_resp_valid = 0;
    if (!ctu_queue.empty() && ctu_queue.front().due <= cycle) {
      const Response& response = ctu_queue.front();
      top->o_resp_valid = 1;
      for (int k = 0; k < 32; ++k) {
        int dx = response.tall ? k % 4 : k % 8;
        int dy = response.tall ? k / 4 : k / 8;
        put_bits(top->o_resp_data, 10 * k, 10,
                 static_cast<uint64_t>(ctu_sample(response.buffer, response.tile_x + dx, response.tile_y + dy)));
      }
      ctu_queue.pop_front();
    }

    // offer the next command and set the ready inputs
    top->cmd_valid = 0;
    if (!commands.empty() && cycle >= next_command_cycle) {
      top->cmd_valid = 1;
      drive_command(commands.front());
    }
    uint32_t ready = 0;
    for (int list = 0; list < 2; ++list)
      if (static_cast<int>(random() % 100) < ready_percent) ready |= 1u << list;
    top->win_req_ready = static_cast<uint8_t>(ready);
    top->o_req_ready = static_cast<int>(random() % 100) < ready_percent;
    top->eval();

    // take the transfers of this cycle
    if (top->cmd_valid && top->cmd_ready) {
      in_flight.push_back(commands.front());
      commands.pop_front();
      last_activity = cycle;
      if (command_gap) next_command_cycle = cycle + 1 + random() % command_gap;
    }
    for (int list = 0; list < 2; ++list) {
      if (get_bits(top->win_req_valid, list, 1) && get_bits(top->win_req_ready, list, 1)) {
        Response response;
        response.list = list;
        response.x = static_cast<int>(sign_extend(get_bits(top->win_req_x, 13 * list, 13), 13));
        response.row = static_cast<int>(get_bits(top->win_req_row, 8 * list, 8));
        int offset = static_cast<int>(get_bits(top->win_req_ring_offset, 9 * list, 9));
        if (offset != setting.ring_offset[list]) {
          ++failed;
          std::printf("  FAIL list %d read with ring offset %d, expected %d\n", list, offset, setting.ring_offset[list]);
        }
        // the block returns as two halves of four rows, in consecutive cycles
        response.due = cycle + latency();
        if (!window_queue[list].empty()) response.due = std::max(response.due, window_queue[list].back().due + 1);
        window_queue[list].push_back(response);
        response.row += 4;
        response.due += 1;
        window_queue[list].push_back(response);
        ++window_reads;
      }
    }
    if (top->o_req_valid && top->o_req_ready) {
      Response response;
      response.tile_x = top->o_req_x;
      response.tile_y = top->o_req_y;
      response.tall = top->o_req_tall;
      response.buffer = top->o_req_buffer;
      response.due = cycle + latency();
      if (!ctu_queue.empty()) response.due = std::max(response.due, ctu_queue.back().due);
      ctu_queue.push_back(response);
    }
    if (top->result_valid) collect();

    top->clk = 1;
    top->eval();
    top->clk = 0;
    top->eval();
    ++cycle;
  }

  uint64_t latency() {
    if (latency_spread == 0) return latency_base;
    return latency_base + random() % (latency_spread + 1);
  }

  void drive_command(const Command& command) {
    // exact_cmd_t, last field lowest
    int bit = 0;
    auto field = [&](int width, int64_t value) {
      put_bits(top->cmd, bit, width, static_cast<uint64_t>(value));
      bit += width;
    };
    field(1, command.buffer);
    field(5, command.weight);
    field(16, command.mv[1].x);
    field(16, command.mv[1].y);
    field(16, command.mv[0].x);
    field(16, command.mv[0].y);
    field(9, setting.ring_offset[0]);
    field(9, setting.ring_offset[1]);
    field(16, setting.window_top());
    field(4, command.log2_height);
    field(4, command.log2_width);
    field(16, command.y);
    field(16, command.x);
    field(5, command.context);
  }

  void collect() {
    last_activity = cycle;
    uint64_t value = get_bits(top->result, 0, 29);
    int context = static_cast<int>(value >> 24);
    uint32_t sad = static_cast<uint32_t>(value & 0xFFFFFF);
    if (in_flight.empty()) {
      ++failed;
      std::printf("  FAIL result for context %d without a command\n", context);
      return;
    }
    Command command = in_flight.front();
    in_flight.pop_front();
    if (context == command.context && sad == command.expected) {
      ++passed;
    } else {
      ++failed;
      if (failed <= 40)
        std::printf("  FAIL %s: context %d SAD %u, expected context %d SAD %u\n", command.name.c_str(), context, sad,
                    command.context, command.expected);
    }
  }

  // run until every command has its result
  void finish(const std::string& group) {
    last_activity = cycle;
    while (!commands.empty() || !in_flight.empty()) {
      cycle_once();
      if (cycle - last_activity > TIMEOUT_CYCLES) {
        failed += static_cast<int>(commands.size() + in_flight.size());
        std::printf("  FAIL %s: %zu commands without a result after %d idle cycles\n", group.c_str(),
                    commands.size() + in_flight.size(), TIMEOUT_CYCLES);
        commands.clear();
        in_flight.clear();
        break;
      }
    }
    for (int k = 0; k < 64; ++k) cycle_once();
    if (top->busy) {
      ++failed;
      std::printf("  FAIL %s: busy still set after the last result\n", group.c_str());
    }
  }

  void reset(int cycles) {
    top->rst = 1;
    for (int k = 0; k < cycles; ++k) cycle_once();
    top->rst = 0;
  }

  std::unique_ptr<Vexact_eval> top;
  std::mt19937 random{4242};
  Setting setting;
  std::deque<Command> commands;
  std::deque<Command> in_flight;
  std::deque<Response> window_queue[2];
  std::deque<Response> ctu_queue;
  uint64_t cycle = 0;
  uint64_t last_activity = 0;
  uint64_t next_command_cycle = 0;
  uint64_t window_reads = 0;
  int command_gap = 0;
  int ready_percent = 100;
  int latency_base = 3;
  int latency_spread = 0;
  int passed = 0;
  int failed = 0;
};

// pictures

bcw::Case textured_picture(int width, int height, uint32_t seed) {
  std::mt19937 random(seed);
  bcw::Case picture;
  picture.width = width;
  picture.height = height;
  for (bcw::Plane* plane : {&picture.original, &picture.reference[0], &picture.reference[1]}) {
    *plane = bcw::Plane(width, height);
    double phase_x = (random() % 1000) / 100.0, phase_y = (random() % 1000) / 100.0;
    for (int y = 0; y < height; ++y) {
      for (int x = 0; x < width; ++x) {
        double smooth = 512 + 300 * std::sin(0.11 * x + phase_x) * std::cos(0.07 * y + phase_y) + (x * 3 - y * 2) % 61;
        int value = static_cast<int>(smooth) + static_cast<int>(random() % 41) - 20;
        plane->set(x, y, std::clamp(value, 0, 1023));
      }
    }
  }
  return picture;
}

bcw::Case extreme_picture(int width, int height, uint32_t seed) {
  std::mt19937 random(seed);
  bcw::Case picture;
  picture.width = width;
  picture.height = height;
  for (bcw::Plane* plane : {&picture.original, &picture.reference[0], &picture.reference[1]}) {
    *plane = bcw::Plane(width, height);
    int cell = 1 + random() % 3;
    for (int y = 0; y < height; ++y)
      for (int x = 0; x < width; ++x)
        plane->set(x, y, ((x / cell + y / cell) % 2) ? 1023 : (random() % 8 == 0 ? 1023 : 0));
  }
  return picture;
}

// commands

int random_in(std::mt19937& random, int low, int high) {
  return low + static_cast<int>(random() % static_cast<unsigned>(high - low + 1));
}

const int shapes[][2] = {{2, 4}, {2, 5}, {2, 6}, {2, 7}, {3, 3}, {3, 4}, {3, 5}, {3, 6}, {3, 7}, {4, 2}, {4, 3},
                         {4, 4}, {4, 5}, {4, 6}, {4, 7}, {5, 2}, {5, 3}, {5, 4}, {5, 5}, {5, 6}, {5, 7}, {6, 2},
                         {6, 3}, {6, 4}, {6, 5}, {6, 6}, {6, 7}, {7, 2}, {7, 3}, {7, 4}, {7, 5}, {7, 6}, {7, 7}};
constexpr int SHAPE_COUNT = sizeof shapes / sizeof shapes[0];

// a final vector: an accepted start vector moved by up to two passes of 1.75 samples
int final_component(std::mt19937& random, int low, int high, int edge_mode) {
  int start;
  if (edge_mode == 1) start = low;
  else if (edge_mode == 2) start = high;
  else start = random_in(random, low, high);
  int move = random_in(random, -14, 14);
  if (edge_mode == 1) move = -random_in(random, 10, 14);
  if (edge_mode == 2) move = random_in(random, 10, 14);
  return 4 * start + move;
}

bool make_command(Bench& bench, std::mt19937& random, const std::string& name, int edge_list, int edge_side,
                  Command& command, int shape_index = -1) {
  const Setting& setting = bench.setting;
  const bcw::Case& picture = *setting.picture;
  int ctu = random_in(random, setting.first_ctu, setting.last_ctu);
  int ctu_x = CTU * ctu;
  int ctu_y = CTU * setting.ctu_row;
  const int* shape = shapes[shape_index >= 0 ? shape_index : static_cast<int>(random() % SHAPE_COUNT)];
  int width = 1 << shape[0];
  int height = 1 << shape[1];
  int room_x = std::min(CTU, picture.width - ctu_x) - width;
  int room_y = std::min(CTU, picture.height - ctu_y) - height;
  if (room_x < 0 || room_y < 0) return false;

  command.name = name;
  command.context = static_cast<int>(random() % 32);
  command.log2_width = shape[0];
  command.log2_height = shape[1];
  command.x = ctu_x + 4 * random_in(random, 0, room_x / 4);
  command.y = ctu_y + 4 * random_in(random, 0, room_y / 4);
  command.weight = WEIGHTS[random() % 5];
  command.buffer = ctu % 2;
  int range = setting.rows / 2 - 72;
  for (int list = 0; list < 2; ++list) {
    int mode_x = 0, mode_y = 0;
    if (list == edge_list) {
      if (edge_side == 0) mode_x = 1;
      if (edge_side == 1) mode_x = 2;
      if (edge_side == 2) mode_y = 1;
      if (edge_side == 3) mode_y = 2;
    }
    command.mv[list].x = final_component(random, ctu_x - 64 - command.x, ctu_x + 192 - width - command.x, mode_x);
    command.mv[list].y =
        final_component(random, ctu_y - range - command.y, ctu_y + CTU + range - height - command.y, mode_y);
  }
  command.expected = bcw::exact_sad(picture, command.x, command.y, width, height, command.mv[0], command.mv[1],
                                    command.weight);
  command.name += " " + std::to_string(width) + "x" + std::to_string(height) + " at (" + std::to_string(command.x) +
                  "," + std::to_string(command.y) + ") mv0 (" + std::to_string(command.mv[0].x) + "," +
                  std::to_string(command.mv[0].y) + ") mv1 (" + std::to_string(command.mv[1].x) + "," +
                  std::to_string(command.mv[1].y) + ") w " + std::to_string(command.weight);
  return true;
}

void start_row(Bench& bench, std::mt19937& random, const bcw::Case& picture, int ctu_row, int first_ctu, int last_ctu) {
  bench.setting.picture = &picture;
  bench.setting.ctu_row = ctu_row;
  bench.setting.first_ctu = first_ctu;
  bench.setting.last_ctu = last_ctu;
  for (int list = 0; list < 2; ++list) bench.setting.ring_offset[list] = 24 * static_cast<int>(random() % 18);
  bench.top->pic_width = static_cast<uint16_t>(picture.width);
}

void report(const char* name, const Bench& bench, int passed_before, int failed_before) {
  std::printf("  %s: %d passed, %d failed\n", name, bench.passed - passed_before, bench.failed - failed_before);
}

// run a batch of random commands over the CTUs of each row
void random_batches(Bench& bench, std::mt19937& random, const bcw::Case& picture, int per_batch, const char* name,
                    int edge_list = -1) {
  int columns = (picture.width + CTU - 1) / CTU;
  int rows = (picture.height + CTU - 1) / CTU;
  for (int ctu_row = 0; ctu_row < rows; ++ctu_row) {
    for (int ctu = 0; ctu < columns; ctu += 2) {
      start_row(bench, random, picture, ctu_row, ctu, std::min(ctu + 1, columns - 1));
      for (int k = 0; k < per_batch; ++k) {
        Command command;
        int list = edge_list >= 0 ? k % 2 : -1;
        int side = edge_list >= 0 ? (k / 2) % 4 : -1;
        if (make_command(bench, random, name, list, side, command)) bench.commands.push_back(command);
      }
      bench.finish(name);
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::mt19937 random(99);
  Bench bench;
  bench.reset(4);
  std::printf("window rows %d\n", WINDOW_ROWS);

  bcw::Case textured = textured_picture(416, 272, 1);
  bcw::Case extreme = extreme_picture(264, 136, 2);
  bcw::Case small = textured_picture(72, 40, 3);
  bcw::Case wide = textured_picture(1920, 136, 4);

  // every shape once, in order
  std::printf("every CU shape\n");
  int passed_before = bench.passed, failed_before = bench.failed;
  start_row(bench, random, textured, 1, 0, 1);
  for (int shape = 0; shape < SHAPE_COUNT; ++shape) {
    Command command;
    if (make_command(bench, random, "shape", -1, -1, command, shape)) bench.commands.push_back(command);
  }
  bench.finish("every shape");
  report("33 shapes", bench, passed_before, failed_before);

  std::printf("random CUs and vectors\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  random_batches(bench, random, textured, 120, "textured");
  random_batches(bench, random, wide, 40, "wide picture");
  report("random CUs", bench, passed_before, failed_before);

  std::printf("vectors at the reach of the window\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  random_batches(bench, random, textured, 96, "reach", 0);
  report("both lists, four sides", bench, passed_before, failed_before);

  std::printf("picture edges and small pictures\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  random_batches(bench, random, small, 120, "small picture");
  random_batches(bench, random, small, 32, "small picture reach", 0);
  report("72x40 picture", bench, passed_before, failed_before);

  std::printf("extreme samples for overshoot and clipping\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  random_batches(bench, random, extreme, 120, "extreme");
  report("checkerboards", bench, passed_before, failed_before);

  std::printf("stalls, variable latency and command gaps\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  bench.ready_percent = 60;
  bench.latency_base = 1;
  bench.latency_spread = 9;
  bench.command_gap = 20;
  random_batches(bench, random, textured, 48, "stalled");
  bench.ready_percent = 100;
  bench.latency_base = 3;
  bench.latency_spread = 0;
  bench.command_gap = 0;
  report("stalled ports", bench, passed_before, failed_before);

  for (int latency : {1, 12}) {
    passed_before = bench.passed;
    failed_before = bench.failed;
    bench.latency_base = latency;
    start_row(bench, random, textured, 0, 2, 3);
    for (int k = 0; k < 30; ++k) {
      Command command;
      if (make_command(bench, random, "fixed latency", -1, -1, command)) bench.commands.push_back(command);
    }
    bench.finish("fixed latency");
    std::string name = "fixed latency " + std::to_string(latency);
    report(name.c_str(), bench, passed_before, failed_before);
  }
  bench.latency_base = 3;

  // reset with commands in flight, then a command in the first cycle after it
  std::printf("reset\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  start_row(bench, random, textured, 1, 0, 1);
  for (int k = 0; k < 4; ++k) {
    Command command;
    if (make_command(bench, random, "before reset", -1, -1, command)) bench.commands.push_back(command);
  }
  for (int k = 0; k < 40; ++k) bench.cycle_once();
  bench.commands.clear();
  bench.in_flight.clear();
  bench.reset(3);
  bench.window_queue[0].clear();
  bench.window_queue[1].clear();
  bench.ctu_queue.clear();
  for (int k = 0; k < 6; ++k) {
    Command command;
    if (make_command(bench, random, "after reset", -1, -1, command)) bench.commands.push_back(command);
  }
  bench.finish("after reset");
  report("commands after reset", bench, passed_before, failed_before);

  std::printf("window reads: %llu in %llu cycles\n", static_cast<unsigned long long>(bench.window_reads),
              static_cast<unsigned long long>(bench.cycle));
  bench.top->final();
  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed ? 1 : 0;
}
