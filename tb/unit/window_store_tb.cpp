// Window store unit testbench
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vwindow_store.h"
#include "verilated.h"

namespace {

constexpr int RING_COLUMNS = 432;
constexpr int RING_WORDS = 144;
constexpr int GROUP_COLUMNS = 24;
constexpr int STORE_ROWS = 224;
constexpr int BLOCK_ROWS = 4;
constexpr int READ_LATENCY = 17;
constexpr int LISTS = 2;
constexpr int BLOCK_COLUMNS = 11;

// sample of a list's picture row and column, distinct for nearby positions and between lists
int picture_sample(int list, int row, int column) {
  uint32_t h = static_cast<uint32_t>(row + 256 * list) * 2654435761u ^ static_cast<uint32_t>(column + 4096) * 40503u;
  h ^= h >> 13;
  return static_cast<int>(h % 1024);
}

struct Request {
  std::string name;
  int list = 0;
  int x = 0;
  int row = 0;
  uint64_t due = 0;
  int expected[BLOCK_ROWS][BLOCK_COLUMNS];
};

class Bench {
 public:
  Bench() : top(new Vwindow_store) {
    top->clk = 0;
    top->rst = 1;
    top->wr_valid = 0;
    top->rd_valid = 0;
    top->eval();
    for (auto& window : ring)
      for (auto& row : window) std::fill(std::begin(row), std::end(row), -1);
  }

  void tick() {
    top->clk = 1;
    top->eval();
    if (top->rd_resp_valid) collect();
    top->clk = 0;
    top->eval();
    top->wr_valid = 0;
    top->rd_valid = 0;
    ++cycle;
  }

  void reset(int cycles) {
    top->rst = 1;
    for (int k = 0; k < cycles; ++k) tick();
    top->rst = 0;
  }

  void set_picture(int width, int ring_offset) {
    picture_width = width;
    offset = ring_offset;
    top->pic_width = static_cast<uint16_t>(width);
  }

  // drive one group row write of list 0, list 1 or both for the next edge
  void write_row(int lists, int row, int slot, const int samples[GROUP_COLUMNS]) {
    top->wr_valid = static_cast<uint8_t>(lists);
    top->wr_row = static_cast<uint8_t>(row);
    top->wr_slot = static_cast<uint8_t>(slot);
    for (int i = 0; i < 8; ++i) top->wr_data[i] = 0;
    for (int s = 0; s < GROUP_COLUMNS; ++s) {
      for (int bit = 0; bit < 10; ++bit) {
        int at = 10 * s + bit;
        if (samples[s] >> bit & 1) top->wr_data[at / 32] |= 1u << (at % 32);
      }
      for (int list = 0; list < LISTS; ++list)
        if (lists >> list & 1) ring[list][row][3 * (slot * 8) + s] = samples[s];
    }
  }

  // write one column group of every row into its ring slot, a row of one list per cycle
  void write_group(int group, int slot, bool with_reads, std::mt19937& random, int first_live, int last_live) {
    for (int row = 0; row < STORE_ROWS; ++row) {
      for (int list = 0; list < LISTS; ++list) {
        int samples[GROUP_COLUMNS];
        for (int s = 0; s < GROUP_COLUMNS; ++s) {
          int column = GROUP_COLUMNS * group + s;
          samples[s] = column < picture_width ? picture_sample(list, row, column) : static_cast<int>(random() % 1024);
        }
        write_row(1 << list, row, slot, samples);
        if (with_reads) read_random(random, first_live, last_live, "read during writes");
        tick();
      }
    }
  }

  // write one column group of every row with the same samples into both
  // lists, list 0 then list 1 in the next cycle, since the store takes one
  // list per write
  void write_group_both(int group, int slot, bool with_reads, std::mt19937& random, int first_live, int last_live) {
    for (int row = 0; row < STORE_ROWS; ++row) {
      int samples[GROUP_COLUMNS];
      for (int s = 0; s < GROUP_COLUMNS; ++s) {
        int column = GROUP_COLUMNS * group + s;
        samples[s] = column < picture_width ? picture_sample(0, row, column) : static_cast<int>(random() % 1024);
      }
      for (int list = 0; list < LISTS; ++list) {
        write_row(1 << list, row, slot, samples);
        if (with_reads) read_random(random, first_live, last_live, "read during writes");
        tick();
      }
    }
  }

  // queue a read for the next edge
  void read(int list, int x, int row, const std::string& name) {
    Request request;
    request.name = name + " x " + std::to_string(x) + " row " + std::to_string(row) + " list " + std::to_string(list);
    request.list = list;
    request.x = x;
    request.row = row;
    request.due = cycle + READ_LATENCY;
    for (int r = 0; r < BLOCK_ROWS; ++r) {
      for (int c = 0; c < BLOCK_COLUMNS; ++c) {
        int column = std::clamp(x + c, 0, picture_width - 1);
        int ring_column = (column + offset) % RING_COLUMNS;
        request.expected[r][c] = ring[list][row + r][ring_column];
      }
    }
    top->rd_valid = 1;
    top->rd_list = static_cast<uint8_t>(list);
    top->rd_x = static_cast<uint16_t>(x & 0x1FFF);
    top->rd_row = static_cast<uint8_t>(row);
    top->rd_ring_offset = static_cast<uint16_t>(offset);
    pending.push_back(request);
  }

  // read a block whose clamped columns lie in [first_live, last_live]
  void read_random(std::mt19937& random, int first_live, int last_live, const std::string& name) {
    int low = first_live == 0 ? -24 : first_live;
    int high = last_live == picture_width - 1 ? picture_width + 12 : last_live - BLOCK_COLUMNS + 1;
    int x = low + static_cast<int>(random() % static_cast<unsigned>(high - low + 1));
    int row = static_cast<int>(random() % (row_limit - BLOCK_ROWS + 1));
    read(static_cast<int>(random() % LISTS), x, row, name);
  }

  void drain(int cycles) {
    for (int k = 0; k < cycles; ++k) tick();
  }

  void collect() {
    if (pending.empty()) {
      ++failed;
      std::printf("  FAIL block without a request at cycle %llu\n", static_cast<unsigned long long>(cycle));
      return;
    }
    Request request = pending.front();
    pending.pop_front();
    int wrong = 0;

    // check the latency, the block is valid in the cycle after this edge
    if (cycle + 1 != request.due) {
      std::printf("  FAIL %s: block in cycle %llu, expected in cycle %llu\n", request.name.c_str(),
                  static_cast<unsigned long long>(cycle + 1), static_cast<unsigned long long>(request.due));
      ++wrong;
    }
    for (int r = 0; r < BLOCK_ROWS; ++r) {
      for (int c = 0; c < BLOCK_COLUMNS; ++c) {
        int bit = (r * BLOCK_COLUMNS + c) * 10;
        int got = 0;
        for (int b = 0; b < 10; ++b) got |= ((top->rd_block[(bit + b) / 32] >> ((bit + b) % 32)) & 1) << b;
        if (got != request.expected[r][c]) {
          if (wrong < 3)
            std::printf("  FAIL %s: row %d column %d got %d, expected %d\n", request.name.c_str(), r, c, got,
                        request.expected[r][c]);
          ++wrong;
        }
      }
    }
    if (wrong) {
      ++failed;
      if (wrong > 3) std::printf("  ... %d wrong samples in this block\n", wrong);
    } else {
      ++passed;
    }
  }

  void missing() {
    while (!pending.empty()) {
      ++failed;
      std::printf("  FAIL %s: no block\n", pending.front().name.c_str());
      pending.pop_front();
    }
  }

  std::unique_ptr<Vwindow_store> top;
  int ring[LISTS][STORE_ROWS][RING_COLUMNS];
  std::deque<Request> pending;
  int picture_width = 1920;
  int offset = 0;
  int row_limit = STORE_ROWS;
  uint64_t cycle = 0;
  int passed = 0;
  int failed = 0;
};

void report(const char* name, const Bench& bench, int passed_before, int failed_before) {
  std::printf("  %s: %d passed, %d failed\n", name, bench.passed - passed_before, bench.failed - failed_before);
}

// fill the ring with groups first_group.. of a CTU row that starts at slot start_slot
void load_window(Bench& bench, std::mt19937& random, int first_group, int start_slot) {
  for (int g = 0; g < 18; ++g) bench.write_group(first_group + g, (start_slot + first_group + g) % 18, false, random, 0, 0);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::mt19937 random(7031);
  Bench bench;
  bench.reset(4);
  bench.row_limit = WINDOW_ROWS;
  std::printf("window rows %d\n", WINDOW_ROWS);

  // every ring offset on a wide picture
  std::printf("ring offsets on a 1920-column picture\n");
  for (int start_slot = 0; start_slot < 18; ++start_slot) {
    int passed_before = bench.passed, failed_before = bench.failed;
    int first_group = (start_slot * 5) % 40;
    bench.set_picture(1920, GROUP_COLUMNS * (start_slot % 18));
    load_window(bench, random, first_group, start_slot);
    int first_live = GROUP_COLUMNS * first_group;
    int last_live = first_live + RING_COLUMNS - 1;
    for (int k = 0; k < 400; ++k) {
      bench.read_random(random, first_live, last_live, "slot " + std::to_string(start_slot));
      bench.tick();
    }
    bench.drain(20);
    std::string name = "start slot " + std::to_string(start_slot) + ", groups from " + std::to_string(first_group);
    report(name.c_str(), bench, passed_before, failed_before);
  }

  // blocks across both picture edges
  std::printf("picture edges\n");
  for (int width : {8, 16, 24, 40, 136, 256, 424, 432, 1080, 1920}) {
    int passed_before = bench.passed, failed_before = bench.failed;
    int first_group = width > RING_COLUMNS ? (width - 1) / GROUP_COLUMNS - 17 : 0;
    int start_slot = static_cast<int>(random() % 18);
    bench.set_picture(width, GROUP_COLUMNS * start_slot);
    load_window(bench, random, first_group, start_slot);
    int first_live = GROUP_COLUMNS * first_group;
    int last_live = std::min(first_live + RING_COLUMNS, width) - 1;
    int lowest = first_live == 0 ? -40 : width - 60;
    int highest = last_live == width - 1 ? width + 30 : last_live - BLOCK_COLUMNS + 1;
    for (int x = lowest; x <= highest; ++x) {
      bench.read(static_cast<int>(random() % LISTS), x, static_cast<int>(random() % (bench.row_limit - BLOCK_ROWS + 1)),
                 "width " + std::to_string(width));
      bench.tick();
    }
    if (first_live == 0) {
      bench.read(0, -4096, 0, "far left");
      bench.tick();
    }
    bench.read(1, 4095, bench.row_limit - BLOCK_ROWS, "far right");
    bench.tick();
    bench.drain(20);
    std::string name = "width " + std::to_string(width) + ", start slot " + std::to_string(start_slot);
    report(name.c_str(), bench, passed_before, failed_before);
  }

  // every block row, then 8-row blocks as two reads in consecutive cycles
  std::printf("every row\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    int start_slot = 5, first_group = 7;
    bench.set_picture(1920, GROUP_COLUMNS * start_slot);
    load_window(bench, random, first_group, start_slot);
    int first_live = GROUP_COLUMNS * first_group;
    int span = RING_COLUMNS - BLOCK_COLUMNS + 1;
    for (int row = 0; row + BLOCK_ROWS <= bench.row_limit; ++row) {
      for (int list = 0; list < LISTS; ++list) {
        bench.read(list, first_live + static_cast<int>(random() % span), row, "row sweep");
        bench.tick();
      }
    }
    for (int row = 0; row + 2 * BLOCK_ROWS <= bench.row_limit; ++row) {
      int x = first_live + static_cast<int>(random() % span);
      int list = row % 2;
      bench.read(list, x, row, "upper half");
      bench.tick();
      bench.read(list, x, row + BLOCK_ROWS, "lower half");
      bench.tick();
    }
    bench.drain(20);
    report("every row and row pairs", bench, passed_before, failed_before);
  }

  // reads while the next groups are written
  std::printf("reads during writes\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    bench.set_picture(1920, 0);
    load_window(bench, random, 0, 0);
    // write groups 18..23 over groups 0..5 while groups 6..17 are read, the first three with the same samples in both lists
    for (int group = 18; group < 21; ++group) bench.write_group_both(group, group % 18, true, random, 144, 431);
    for (int group = 21; group < 24; ++group) bench.write_group(group, group % 18, true, random, 144, 431);
    bench.drain(20);
    for (int k = 0; k < 400; ++k) {
      bench.read_random(random, 144, 575, "after the writes");
      bench.tick();
    }
    bench.drain(20);
    report("six groups written under reads", bench, passed_before, failed_before);
  }

  // a write to one list leaves the other unchanged
  std::printf("list separation\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    std::vector<int> samples(GROUP_COLUMNS);
    for (int row = 0; row < STORE_ROWS; ++row) {
      for (int s = 0; s < GROUP_COLUMNS; ++s) samples[s] = picture_sample(1, row, GROUP_COLUMNS * 24 + s);
      bench.write_row(2, row, 6, samples.data());
      bench.tick();
    }
    for (int k = 0; k < 400; ++k) {
      bench.read_random(random, 144, 575, "after a list 1 write");
      bench.tick();
    }
    bench.drain(20);
    report("slot 6 written in list 1 only", bench, passed_before, failed_before);
  }

  // reset, then a read in the first cycle after it
  std::printf("reset\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    for (int k = 0; k < 6; ++k) {
      bench.read_random(random, 0, 287, "before reset");
      bench.tick();
    }
    bench.pending.clear();
    bench.reset(3);
    bench.read_random(random, 0, 287, "first cycle after reset");
    bench.tick();
    for (int k = 0; k < 20; ++k) {
      bench.read_random(random, 0, 287, "after reset");
      bench.tick();
    }
    bench.drain(20);
    report("reads after reset", bench, passed_before, failed_before);
  }

  bench.missing();
  bench.top->final();
  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed ? 1 : 0;
}
