// Cost section unit testbench
#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <type_traits>
#include <vector>

#include "Vcost_section.h"
#include "bcw_model.hpp"
#include "verilated.h"

#ifndef SAMPLE_BITS
#define SAMPLE_BITS 10
#endif

namespace {

constexpr int TILE_SAMPLES = 32;
constexpr int LANES = 32;
constexpr int GRID_ROWS = 4;
constexpr int GRID_COLUMNS = 9;
constexpr int PRODUCT_BITS = SAMPLE_BITS + 7;
constexpr int TARGET_BITS = SAMPLE_BITS + 7;
constexpr int LATENCY = 9;
constexpr int WEIGHTS[5] = {4, 5, 3, 10, -2};
constexpr int SAMPLE_LIMIT = (1 << SAMPLE_BITS) - 1;
constexpr int PREDICTION_LIMIT = 4 * SAMPLE_LIMIT;
constexpr int LANE_LIMIT = 10 * PREDICTION_LIMIT;

// A tile's predictions sit in a 4 by 9 grid, and lane (i, j) takes grid
// point (i, j) or, when the tile picks, (i, j + 1).
struct Tile {
  int target[TILE_SAMPLES];
  int grid[GRID_ROWS][GRID_COLUMNS];
  bool pick = false;

  int prediction(int sample) const { return grid[sample / 8][sample % 8 + (pick ? 1 : 0)]; }
};

struct Cu {
  std::string name;
  int weight = 4;
  std::vector<Tile> tiles;
};

struct Expected {
  std::string name;
  int64_t sum = 0;
  uint64_t due = 0;
};

template <size_t Words>
void put_field(VlWide<Words>& wide, int offset, int width, uint32_t value) {
  for (int bit = 0; bit < width; ++bit) {
    int position = offset + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1u) wide[position / 32] |= mask;
    else wide[position / 32] &= ~mask;
  }
}

class Bench {
 public:
  Bench() : top(new Vcost_section) {
    top->clk = 0;
    top->rst = 1;
    top->in_valid = 0;
    top->eval();
  }

  // advance one clock and collect the result of the edge
  // The target and grid of a tile reach the section one cycle after its
  // controls, so the data staged with the controls of this edge are put on
  // the ports after it, and a filler pattern is staged in their place.
  void tick() {
    top->clk = 1;
    top->eval();
    if (top->out_valid) collect();
    top->in_target = staged_target;
    top->in_grid = staged_grid;
    for (auto& word : staged_target.m_storage) word = 0xA5A5A5A5u;
    for (auto& word : staged_grid.m_storage) word = 0x5A5A5A5Au;
    top->clk = 0;
    top->eval();
    ++cycle;
  }

  void reset(int cycles) {
    top->rst = 1;
    top->in_valid = 0;
    for (int k = 0; k < cycles; ++k) tick();
    top->rst = 0;
  }

  // drive tile index of a CU, with the grid weighted as the bilinear stage does
  // The controls go to the ports now and the data to the stage for the next
  // cycle.
  void drive_tile(const Cu& cu, size_t index) {
    const Tile& tile = cu.tiles[index];
    top->in_valid = 1;
    top->in_first = index == 0;
    top->in_last = index + 1 == cu.tiles.size();
    top->in_pick = tile.pick;
    for (int lane = 0; lane < LANES; ++lane)
      put_field(staged_target, lane * TARGET_BITS, TARGET_BITS,
                static_cast<uint32_t>(tile.target[lane]) & ((1u << TARGET_BITS) - 1));
    for (int row = 0; row < GRID_ROWS; ++row)
      for (int column = 0; column < GRID_COLUMNS; ++column) {
        int product = cu.weight * tile.grid[row][column];
        put_field(staged_grid, (row * GRID_COLUMNS + column) * PRODUCT_BITS, PRODUCT_BITS,
                  static_cast<uint32_t>(product) & ((1u << PRODUCT_BITS) - 1));
      }
  }

  void idle() {
    top->in_valid = 0;
    top->in_first = 0;
    top->in_last = 0;
  }

  // send one CU, with random gaps between tiles when asked
  void send(const Cu& cu, std::mt19937& random, int gap_percent) {
    int64_t sum = 0;
    for (const Tile& tile : cu.tiles)
      for (int sample = 0; sample < TILE_SAMPLES; ++sample)
        sum += bcw::lane_cost(tile.target[sample], cu.weight, tile.prediction(sample));
    for (size_t k = 0; k < cu.tiles.size(); ++k) {
      while (gap_percent && static_cast<int>(random() % 100) < gap_percent) {
        idle();
        tick();
      }
      drive_tile(cu, k);
      if (k + 1 == cu.tiles.size()) expected.push_back({cu.name, sum, cycle + LATENCY});
      tick();
    }
    idle();
  }

  void drain(int cycles) {
    idle();
    for (int k = 0; k < cycles; ++k) tick();
  }

  void collect() {
    if (expected.empty()) {
      ++failed;
      std::printf("  FAIL unexpected result %u at cycle %llu\n", top->out_cost,
                  static_cast<unsigned long long>(cycle));
      return;
    }
    Expected want = expected.front();
    expected.pop_front();

    // check the latency, the result is valid in the cycle after this edge
    bool late = cycle + 1 != want.due;
    if (late)
      std::printf("  FAIL %s: result in cycle %llu, expected in cycle %llu\n", want.name.c_str(),
                  static_cast<unsigned long long>(cycle + 1), static_cast<unsigned long long>(want.due));
    if (static_cast<int64_t>(top->out_cost) != want.sum)
      std::printf("  FAIL %s: got %u, expected %lld\n", want.name.c_str(), top->out_cost,
                  static_cast<long long>(want.sum));
    if (late || static_cast<int64_t>(top->out_cost) != want.sum) ++failed;
    else ++passed;
  }

  void missing() {
    while (!expected.empty()) {
      ++failed;
      std::printf("  FAIL %s: no result\n", expected.front().name.c_str());
      expected.pop_front();
    }
  }

  std::unique_ptr<Vcost_section> top;
  std::remove_reference_t<decltype(Vcost_section::in_target)> staged_target;
  std::remove_reference_t<decltype(Vcost_section::in_grid)> staged_grid;
  std::deque<Expected> expected;
  uint64_t cycle = 0;
  int passed = 0;
  int failed = 0;
};

// Build the target of the held list for a moving list of the given weight
// The held weight is 8 - weight, as in a context. Every value from 0 to
// PREDICTION_LIMIT is the bilinear prediction of some phase.
int held_target(int weight, int original, int prediction) { return bcw::target_value(original, 8 - weight, prediction); }

Tile uniform_tile(int weight, int original, int held, int prediction) {
  Tile tile;
  for (int sample = 0; sample < TILE_SAMPLES; ++sample) tile.target[sample] = held_target(weight, original, held);
  for (auto& row : tile.grid)
    for (int& point : row) point = prediction;
  return tile;
}

int draw(std::mt19937& random, int limit, bool extremes) {
  if (extremes) return (random() & 1) ? limit : 0;
  return static_cast<int>(random() % (limit + 1));
}

Tile random_tile(std::mt19937& random, int weight, bool extremes) {
  Tile tile;
  tile.pick = random() & 1;
  for (int sample = 0; sample < TILE_SAMPLES; ++sample) {
    int original = draw(random, SAMPLE_LIMIT, extremes);
    tile.target[sample] = held_target(weight, original, draw(random, PREDICTION_LIMIT, extremes));
  }
  for (auto& row : tile.grid)
    for (int& point : row) point = draw(random, PREDICTION_LIMIT, extremes);
  return tile;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::mt19937 random(20240611);
  Bench bench;
  bench.reset(4);

  // extreme tiles for every weight
  std::printf("%d-bit samples, extreme targets and predictions\n", SAMPLE_BITS);
  const int corner_originals[2] = {0, SAMPLE_LIMIT};
  const int corner_predictions[2] = {0, PREDICTION_LIMIT};
  for (int weight : WEIGHTS) {
    for (int original : corner_originals) {
      for (int held : corner_predictions) {
        for (int prediction : corner_predictions) {
          Cu cu;
          cu.name = "w " + std::to_string(weight) + " O " + std::to_string(original) + " Bf " + std::to_string(held) +
                    " Bm " + std::to_string(prediction);
          cu.weight = weight;
          cu.tiles.push_back(uniform_tile(weight, original, held, prediction));
          bench.send(cu, random, 0);
        }
      }
    }
    for (int k = 0; k < 8; ++k) {
      Cu cu;
      cu.name = "w " + std::to_string(weight) + " mixed extremes " + std::to_string(k);
      cu.weight = weight;
      for (int t = 0; t < 4; ++t) cu.tiles.push_back(random_tile(random, weight, true));
      bench.send(cu, random, 0);
    }

    // send one tile with both flags set
    for (int k = 0; k < 4; ++k) {
      Cu cu;
      cu.name = "w " + std::to_string(weight) + " first and last tile " + std::to_string(k);
      cu.weight = weight;
      cu.tiles.push_back(random_tile(random, weight, true));
      bench.send(cu, random, 0);
    }
  }
  bench.drain(20);
  std::printf("  %d passed, %d failed\n", bench.passed, bench.failed);

  // largest CU at the largest lane cost
  // Both reach LANE_LIMIT in every lane, one from each side.
  std::printf("128x128 CU at the largest lane cost, %d\n", LANE_LIMIT);
  int passed_before = bench.passed, failed_before = bench.failed;
  {
    Cu cu;
    cu.name = "512 tiles, w 10";
    cu.weight = 10;
    cu.tiles.assign(512, uniform_tile(10, 0, 0, PREDICTION_LIMIT));
    bench.send(cu, random, 0);
    cu.name = "512 tiles, w -2";
    cu.weight = -2;
    cu.tiles.assign(512, uniform_tile(-2, SAMPLE_LIMIT, 0, PREDICTION_LIMIT));
    bench.send(cu, random, 0);
  }
  bench.drain(20);
  std::printf("  %d passed, %d failed\n", bench.passed - passed_before, bench.failed - failed_before);

  // random CUs back to back and with gaps
  std::printf("random CUs of every tile count\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  const int tile_counts[] = {2, 4, 8, 16, 32, 64, 128, 256, 512};
  for (int k = 0; k < 3000; ++k) {
    Cu cu;
    cu.name = "random CU " + std::to_string(k);
    cu.weight = WEIGHTS[random() % 5];
    int count = tile_counts[random() % 9];
    if (count > 64 && random() % 4) count = tile_counts[random() % 5];
    for (int t = 0; t < count; ++t) cu.tiles.push_back(random_tile(random, cu.weight, random() % 8 == 0));
    bench.send(cu, random, k % 3 == 0 ? 30 : 0);
    if (k % 500 == 499) std::printf("  %d CUs sent\n", k + 1);
  }
  bench.drain(20);
  std::printf("  %d passed, %d failed\n", bench.passed - passed_before, bench.failed - failed_before);

  // reset in the middle of a CU, then a CU in the first cycle after reset
  std::printf("reset during a CU\n");
  passed_before = bench.passed;
  failed_before = bench.failed;
  {
    Cu cu;
    cu.name = "aborted CU";
    cu.weight = 5;
    for (int t = 0; t < 16; ++t) cu.tiles.push_back(random_tile(random, cu.weight, false));
    for (size_t tile = 0; tile < 8; ++tile) {
      bench.drive_tile(cu, tile);
      bench.tick();
    }
    bench.reset(2);
    cu.name = "CU right after reset";
    bench.send(cu, random, 0);
    bench.drain(20);
  }
  std::printf("  %d passed, %d failed\n", bench.passed - passed_before, bench.failed - failed_before);

  bench.missing();
  bench.top->final();
  std::printf("%d passed, %d failed\n", bench.passed, bench.failed);
  return bench.failed ? 1 : 0;
}
