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
#include "verilated_syms.h"

namespace {

constexpr int RING_COLUMNS = 432;
constexpr int RING_SLOTS = 18;
constexpr int GROUP_COLUMNS = 24;
constexpr int STORE_ROWS = WINDOW_ROWS;
constexpr int BLOCK_ROWS = 8;
constexpr int BLOCK_COLUMNS = 11;
constexpr int READ_LATENCY = WINDOW_LATENCY;

// 10-bit sample of a picture row and column, distinct for nearby positions
int picture_sample(int row, int column) {
  uint32_t h = static_cast<uint32_t>(row + 512) * 2654435761u ^ static_cast<uint32_t>(column + 4096) * 40503u;
  h ^= h >> 13;
  h *= 2246822519u;
  h ^= h >> 16;
  return static_cast<int>(h % 1024);
}

struct Request {
  std::string name;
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
    for (auto& row : ring) std::fill(std::begin(row), std::end(row), -1);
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

  // set the picture width and the ring offset of its column 0
  void set_picture(int width, int ring_offset) {
    picture_width = width;
    offset = ring_offset;
    top->pic_width = static_cast<uint16_t>(width);
    top->wr_width = static_cast<uint16_t>(width);
    // let the width settle through its registers
    for (int k = 0; k < 4; ++k) tick();
  }

  // drive one group row write for the next edge
  void write_row(int row, int slot, const int samples[GROUP_COLUMNS]) {
    top->wr_valid = 1;
    top->wr_row = static_cast<uint8_t>(row);
    top->wr_slot = static_cast<uint8_t>(slot);
    for (int i = 0; i < 8; ++i) top->wr_data[i] = 0;
    for (int s = 0; s < GROUP_COLUMNS; ++s) {
      for (int bit = 0; bit < 10; ++bit) {
        int at = 10 * s + bit;
        if (samples[s] >> bit & 1) top->wr_data[at / 32] |= 1u << (at % 32);
      }
      ring[row][GROUP_COLUMNS * slot + s] = samples[s];
    }
  }

  // write one column group of every row into its ring slot, a row per cycle
  void write_group(int group, int slot, bool with_reads, std::mt19937& random, int first_live, int last_live) {
    for (int row = 0; row < STORE_ROWS; ++row) {
      int samples[GROUP_COLUMNS];
      for (int s = 0; s < GROUP_COLUMNS; ++s) {
        int column = GROUP_COLUMNS * group + s;
        samples[s] = column < picture_width ? picture_sample(row, column) : static_cast<int>(random() % 1024);
      }
      write_row(row, slot, samples);
      if (with_reads) read_random(random, first_live, last_live, "read during writes");
      tick();
    }
  }

  // fill the ring with groups first_group to first_group + 17, group g in slot (g + start_slot) mod 18
  void load_window(std::mt19937& random, int first_group, int start_slot) {
    for (int g = first_group; g < first_group + RING_SLOTS; ++g)
      write_group(g, (g + start_slot) % RING_SLOTS, false, random, 0, 0);
  }

  // queue a read for the next edge
  void read(int x, int row, const std::string& name) {
    Request request;
    request.name = name + ": x " + std::to_string(x) + " row " + std::to_string(row);
    request.due = cycle + READ_LATENCY;
    for (int r = 0; r < BLOCK_ROWS; ++r) {
      for (int c = 0; c < BLOCK_COLUMNS; ++c) {
        int column = std::clamp(x + c, 0, picture_width - 1);
        int ring_column = (column + offset) % RING_COLUMNS;
        request.expected[r][c] = ring[row + r][ring_column] >> (10 - SAMPLE_BITS);
      }
    }
    top->rd_valid = 1;
    top->rd_x = static_cast<uint16_t>(x & 0x1FFF);
    top->rd_row = static_cast<uint8_t>(row);
    top->rd_ring_offset = static_cast<uint16_t>(offset);
    pending.push_back(request);
  }

  int random_row(std::mt19937& random) const {
    return static_cast<int>(random() % static_cast<unsigned>(STORE_ROWS - BLOCK_ROWS + 1));
  }

  // read a block whose clamped columns lie in [first_live, last_live]
  void read_random(std::mt19937& random, int first_live, int last_live, const std::string& name) {
    int low = first_live == 0 ? -24 : first_live;
    int high = last_live == picture_width - 1 ? picture_width + 12 : last_live - BLOCK_COLUMNS + 1;
    int x = low + static_cast<int>(random() % static_cast<unsigned>(high - low + 1));
    read(x, random_row(random), name);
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
        int bit = (r * BLOCK_COLUMNS + c) * SAMPLE_BITS;
        int got = 0;
        for (int b = 0; b < SAMPLE_BITS; ++b) got |= ((top->rd_block[(bit + b) / 32] >> ((bit + b) % 32)) & 1) << b;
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

  // read a count that the store keeps in simulation, or -1 if it has none
  long long counter(const char* name) const {
    const VerilatedScope* scope = Verilated::scopeFind("TOP.window_store");
    const VerilatedVar* variable = scope ? scope->varFind(name) : nullptr;
    return variable ? static_cast<long long>(*static_cast<const uint32_t*>(variable->datap())) : -1;
  }

  void missing() {
    while (!pending.empty()) {
      ++failed;
      std::printf("  FAIL %s: no block\n", pending.front().name.c_str());
      pending.pop_front();
    }
  }

  std::unique_ptr<Vwindow_store> top;
  int ring[STORE_ROWS][RING_COLUMNS];
  std::deque<Request> pending;
  int picture_width = 1920;
  int offset = 0;
  uint64_t cycle = 0;
  int passed = 0;
  int failed = 0;
};

void report(const std::string& name, const Bench& bench, int passed_before, int failed_before) {
  std::printf("  %s: %d passed, %d failed\n", name.c_str(), bench.passed - passed_before, bench.failed - failed_before);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::mt19937 random(7031);
  Bench bench;
  bench.reset(4);
  std::printf("window rows %d, sample bits %d, latency %d\n", STORE_ROWS, SAMPLE_BITS, READ_LATENCY);

  // every ring offset on a wide picture, with blocks across the ring wrap
  std::printf("ring offsets on a 1920-column picture\n");
  for (int start_slot = 0; start_slot < RING_SLOTS; ++start_slot) {
    int passed_before = bench.passed, failed_before = bench.failed;
    int first_group = (start_slot * 5) % 40 + 1;
    bench.set_picture(1920, GROUP_COLUMNS * start_slot);
    bench.load_window(random, first_group, start_slot);
    int first_live = GROUP_COLUMNS * first_group;
    int last_live = first_live + RING_COLUMNS - 1;
    for (int k = 0; k < 300; ++k) {
      bench.read_random(random, first_live, last_live, "offset " + std::to_string(bench.offset));
      bench.tick();
    }

    // start every block in the last 10 ring columns
    for (int ring_column = RING_COLUMNS - 10; ring_column < RING_COLUMNS; ++ring_column) {
      int x = (ring_column - bench.offset + RING_COLUMNS) % RING_COLUMNS;
      while (x < first_live) x += RING_COLUMNS;
      if (x + BLOCK_COLUMNS - 1 > last_live) continue;
      bench.read(x, bench.random_row(random), "ring wrap");
      bench.tick();
    }
    bench.drain(READ_LATENCY + 4);
    report("start slot " + std::to_string(start_slot) + ", groups from " + std::to_string(first_group), bench,
           passed_before, failed_before);
  }

  // blocks across the left and the right picture edge
  std::printf("picture edges\n");
  for (int width : {128, 129, 136, 143, 200, 256, 425, 431, 432, 433, 1080, 1283, 1920, 4095}) {
    for (bool left : {true, false}) {
      if (width <= RING_COLUMNS && !left) continue;
      int passed_before = bench.passed, failed_before = bench.failed;
      int first_group = left ? 0 : (width - 1) / GROUP_COLUMNS - (RING_SLOTS - 1);
      int start_slot = static_cast<int>(random() % RING_SLOTS);
      bench.set_picture(width, GROUP_COLUMNS * ((start_slot + RING_SLOTS - first_group % RING_SLOTS) % RING_SLOTS));
      for (int g = first_group; g < first_group + RING_SLOTS; ++g)
        bench.write_group(g, (g + bench.offset / GROUP_COLUMNS) % RING_SLOTS, false, random, 0, 0);
      int first_live = GROUP_COLUMNS * first_group;
      int last_live = std::min(first_live + RING_COLUMNS, width) - 1;
      int lowest = first_live == 0 ? -40 : width - 60;
      int highest = last_live == width - 1 ? std::min(width + 30, 4095) : last_live - BLOCK_COLUMNS + 1;
      for (int x = lowest; x <= highest; ++x) {
        if (first_live == 0 && last_live != width - 1 && x > 60) break;
        bench.read(x, bench.random_row(random), "width " + std::to_string(width));
        bench.tick();
      }
      if (first_live == 0) {
        bench.read(-4096, 0, "far left");
        bench.tick();
      }
      if (last_live == width - 1) {
        bench.read(4095, STORE_ROWS - BLOCK_ROWS, "far right");
        bench.tick();
      }
      bench.drain(READ_LATENCY + 4);
      report("width " + std::to_string(width) + (left ? ", left groups" : ", right groups") + ", offset " +
                 std::to_string(bench.offset),
             bench, passed_before, failed_before);
    }
  }

  // the last column at every position of its group and every left pad, with the edge group in every ring slot
  std::printf("edge positions\n");
  for (int position = 0; position < GROUP_COLUMNS; ++position) {
    int passed_before = bench.passed, failed_before = bench.failed;
    int width = 1921 + position;
    int first_group = (width - 1) / GROUP_COLUMNS - (RING_SLOTS - 1);
    int start_slot = position % RING_SLOTS;
    bench.set_picture(width, GROUP_COLUMNS * ((start_slot + RING_SLOTS - first_group % RING_SLOTS) % RING_SLOTS));
    for (int g = first_group; g < first_group + RING_SLOTS; ++g)
      bench.write_group(g, (g + bench.offset / GROUP_COLUMNS) % RING_SLOTS, false, random, 0, 0);
    for (int x = width - 14; x <= width + 1; ++x) {
      bench.read(x, bench.random_row(random), "right edge at " + std::to_string(position));
      bench.tick();
    }
    bench.drain(READ_LATENCY + 4);
    report("right edge at position " + std::to_string(position) + ", offset " + std::to_string(bench.offset), bench,
           passed_before, failed_before);
  }
  for (int start_slot = 0; start_slot < RING_SLOTS; ++start_slot) {
    int passed_before = bench.passed, failed_before = bench.failed;
    bench.set_picture(1920, GROUP_COLUMNS * start_slot);
    bench.load_window(random, 0, start_slot);
    for (int x = -12; x <= 2; ++x) {
      bench.read(x, bench.random_row(random), "left edge in slot " + std::to_string(start_slot));
      bench.tick();
    }
    bench.drain(READ_LATENCY + 4);
    report("left edge, offset " + std::to_string(bench.offset), bench, passed_before, failed_before);
  }

  // every block row
  std::printf("every row\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    int start_slot = 5, first_group = 7;
    bench.set_picture(1920, GROUP_COLUMNS * start_slot);
    bench.load_window(random, first_group, start_slot);
    int first_live = GROUP_COLUMNS * first_group;
    int span = RING_COLUMNS - BLOCK_COLUMNS + 1;
    for (int pass = 0; pass < 3; ++pass) {
      for (int row = 0; row + BLOCK_ROWS <= STORE_ROWS; ++row) {
        bench.read(first_live + static_cast<int>(random() % span), row, "row sweep");
        bench.tick();
      }
    }
    bench.drain(READ_LATENCY + 4);
    report("every row", bench, passed_before, failed_before);
  }

  // reads while the next groups are written
  std::printf("reads during writes\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    bench.set_picture(1920, 0);
    bench.load_window(random, 0, 0);
    // write groups 18 to 23 over groups 0 to 5 while groups 6 to 17 are read
    for (int group = 18; group < 24; ++group) bench.write_group(group, group % RING_SLOTS, true, random, 144, 431);
    bench.drain(READ_LATENCY + 4);
    for (int k = 0; k < 400; ++k) {
      bench.read_random(random, 144, 575, "after the writes");
      bench.tick();
    }
    bench.drain(READ_LATENCY + 4);
    report("six groups written under reads", bench, passed_before, failed_before);
  }

  // random reads in random gaps between writes
  std::printf("interleaved reads and writes\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    int group = 24;
    for (int round = 0; round < 6; ++round, ++group) {
      int slot = group % RING_SLOTS;
      int first_live = GROUP_COLUMNS * (group - 17);
      int last_live = GROUP_COLUMNS * group - 1;
      for (int row = 0; row < STORE_ROWS; ++row) {
        int samples[GROUP_COLUMNS];
        for (int s = 0; s < GROUP_COLUMNS; ++s) samples[s] = picture_sample(row, GROUP_COLUMNS * group + s);
        int gap = static_cast<int>(random() % 4);
        for (int k = 0; k < gap; ++k) {
          bench.read_random(random, first_live, last_live, "between writes");
          bench.tick();
        }
        bench.write_row(row, slot, samples);
        if (random() % 2) bench.read_random(random, first_live, last_live, "with a write");
        bench.tick();
      }
    }
    bench.drain(READ_LATENCY + 4);
    report("six groups written between reads", bench, passed_before, failed_before);
  }

  // reset, then a read in the first cycle after it
  std::printf("reset\n");
  {
    int passed_before = bench.passed, failed_before = bench.failed;
    int first_live = GROUP_COLUMNS * 12;
    int last_live = GROUP_COLUMNS * 30 - 1;
    for (int k = 0; k < 6; ++k) {
      bench.read_random(random, first_live, last_live, "before reset");
      bench.tick();
    }
    bench.pending.clear();
    bench.reset(3);
    bench.read_random(random, first_live, last_live, "first cycle after reset");
    bench.tick();
    for (int k = 0; k < 20; ++k) {
      bench.read_random(random, first_live, last_live, "after reset");
      bench.tick();
    }
    bench.drain(READ_LATENCY + 4);
    report("reads after reset", bench, passed_before, failed_before);
  }

  // Read blocks across a picture edge in every cycle while the ring slot
  // next to the edge is written a row per cycle. Each read covers the row
  // that reaches the block RAM in the same cycle as its own address, so the
  // two meet on the words outside the picture, which the edge sample
  // replaces. The slot after column 1919 takes the next row's first group,
  // and the slot before column 0 a later group of the row.
  std::printf("edge reads against a write\n");
  for (bool left : {false, true}) {
    int passed_before = bench.passed, failed_before = bench.failed;
    int start_slot = left ? 9 : 0;
    int written_slot = 8;
    bench.set_picture(1920, GROUP_COLUMNS * start_slot);
    bench.load_window(random, left ? 0 : 62, start_slot);
    long long before = bench.counter(left ? "left_meetings" : "right_meetings");
    for (int row = 0; row < STORE_ROWS; ++row) {
      int samples[GROUP_COLUMNS];
      for (int s = 0; s < GROUP_COLUMNS; ++s) samples[s] = picture_sample(row + 1024, s);
      bench.write_row(row, written_slot, samples);
      int x = left ? -11 + row % 14 : 1909 + row % 17;
      bench.read(x, std::clamp(row + 3, 0, STORE_ROWS - BLOCK_ROWS), left ? "left edge" : "right edge");
      bench.tick();
    }
    bench.drain(READ_LATENCY + 4);
    long long met = bench.counter(left ? "left_meetings" : "right_meetings") - before;
    std::printf("  %lld reads met the write\n", met);
    if (met <= 0) {
      std::printf("  FAIL no read met the write\n");
      ++bench.failed;
    }
    report(left ? "left edge against the slot before column 0" : "right edge against the next row's first group",
           bench, passed_before, failed_before);
  }

  bench.missing();
  bench.top->final();
  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed ? 1 : 0;
}
