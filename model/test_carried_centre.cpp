// Carried centre cost test
#include <cstdint>
#include <cstdlib>
#include <functional>
#include <iostream>
#include <random>
#include <string>
#include <vector>

#include "bcw_model.hpp"

using namespace bcw;

namespace {

int passed = 0;
int failed = 0;

void check_equal(int64_t got, int64_t want, const std::string& name) {
  if (got == want) {
    ++passed;
    return;
  }
  ++failed;
  if (failed <= 20) std::cout << "  FAIL " << name << ": got " << got << ", expected " << want << "\n";
}

void check(bool ok, const std::string& name) { check_equal(ok ? 1 : 0, 1, name); }

void run_group(const std::string& name, const std::function<void()>& body) {
  int passed_before = passed;
  int failed_before = failed;
  std::cout << name << "\n";
  try {
    body();
  } catch (const std::exception& error) {
    ++failed;
    std::cout << "  FAIL exception: " << error.what() << "\n";
  }
  std::cout << "  " << passed - passed_before << " passed, " << failed - failed_before << " failed\n";
}

std::string text(Mv mv) { return "(" + std::to_string(mv.x) + "," + std::to_string(mv.y) + ")"; }

// The cost is recomputed here from the definitions alone, without the
// model's own arithmetic, so that a rounding in the model shows up.

const int weights[INDEX_COUNT] = {4, 5, 3, 10, -2};

int sample_at(const Plane& plane, int x, int y, int sample_bits) {
  int value = plane.at(x, y);
  return sample_bits == 8 ? value >> 2 : value;
}

int floor_div4(int value) { return value >= 0 ? value / 4 : -((-value + 3) / 4); }

int prediction(const Plane& reference, int x, int y, Mv mv, int sample_bits) {
  int column = x + floor_div4(mv.x);
  int row = y + floor_div4(mv.y);
  int fx = mv.x - 4 * floor_div4(mv.x);
  int fy = mv.y - 4 * floor_div4(mv.y);
  int top = (4 - fx) * sample_at(reference, column, row, sample_bits) +
            fx * sample_at(reference, column + 1, row, sample_bits);
  int bottom = (4 - fx) * sample_at(reference, column, row + 1, sample_bits) +
               fx * sample_at(reference, column + 1, row + 1, sample_bits);
  return ((4 - fy) * top + fy * bottom + 2) / 4;
}

int difference_bits(const ParamSet& params, int difference) {
  int64_t magnitude = difference < 0 ? -int64_t{difference} : difference;
  int length = 0;
  for (; magnitude; magnitude >>= 1) ++length;
  return params.mvd_bits[length > 15 ? 15 : length];
}

int64_t rate_of(const ParamSet& params, const Job& job, const Mv mv[2], int index) {
  int64_t bits = 0;
  for (int list = 0; list < 2; ++list)
    bits += difference_bits(params, mv[list].x - job.mvp[list].x) + difference_bits(params, mv[list].y - job.mvp[list].y);
  if (job.width() * job.height() >= 256) bits += params.idx_bits[index];
  return bits;
}

// distortion of a vector pair under the target of the held list
int64_t fresh_distortion(const Case& bcw_case, const Job& job, int index, int held, const Mv mv[2]) {
  int moving = 1 - held;
  int weight[2] = {8 - weights[index], weights[index]};
  int64_t sum = 0;
  for (int j = 0; j < job.height(); ++j) {
    for (int i = 0; i < job.width(); ++i) {
      int x = job.x + i;
      int y = job.y + j;
      int64_t target = 32 * int64_t{sample_at(bcw_case.original, x, y, bcw_case.sample_bits)} -
                       int64_t{weight[held]} * prediction(bcw_case.reference[held], x, y, mv[held], bcw_case.sample_bits);
      int64_t lane = target - int64_t{weight[moving]} * prediction(bcw_case.reference[moving], x, y, mv[moving],
                                                                     bcw_case.sample_bits);
      sum += lane < 0 ? -lane : lane;
    }
  }
  return sum;
}

int64_t fresh_cost(const Case& bcw_case, const Job& job, int index, int held, const Mv mv[2]) {
  const ParamSet& params = bcw_case.params[job.set];
  int scale = bcw_case.sample_bits == 8 ? 4 : 1;
  return scale * fresh_distortion(bcw_case, job, index, held, mv) + 2 * int64_t{params.lambda} * rate_of(params, job, mv, index);
}

struct Coverage {
  int carried[INDEX_COUNT][2] = {};
  int pass_one = 0;
};

// Compare every step's carried centre with its cost under the step's target
void check_job(const Case& bcw_case, const Job& job, const std::string& name, Coverage& coverage) {
  Trace trace;
  search(bcw_case, job, &trace);
  check(!trace.out_of_window, name + " searched");
  for (const StepRecord& step : trace.steps) {
    Mv pair[2];
    pair[step.moving_list] = step.centre;
    pair[1 - step.moving_list] = step.held;
    std::string where = name + " index " + std::to_string(step.index) + " pass " + std::to_string(step.pass) +
                        " step " + std::to_string(step.step_size) + " centre " + text(step.centre) + " held " +
                        text(step.held);
    check_equal(step.weight, weights[step.index], where + " weight");
    check_equal(step.centre_js, fresh_cost(bcw_case, job, step.index, 1 - step.moving_list, pair), where + " centre Js");
    if (step.step_size == 4 && step.pass >= 2) ++coverage.carried[step.index][step.moving_list];
    if (step.pass == 1 && step.step_size == 4) ++coverage.pass_one;
  }
}

void check_coverage(const Coverage& coverage, int low_delay_jobs, int lists) {
  for (int index = 0; index < INDEX_COUNT; ++index)
    for (int list = 0; list < lists; ++list)
      check(coverage.carried[index][list] > 0, "index " + std::to_string(index) + " carries a centre into a pass moving list " +
                                                   std::to_string(list));
  check_equal(coverage.pass_one, low_delay_jobs * INDEX_COUNT, "pass 1 of every context checked");
}

Case make_case(int width, int height, int sample_bits) {
  Case bcw_case;
  bcw_case.width = width;
  bcw_case.height = height;
  bcw_case.low_delay = true;
  bcw_case.sample_bits = sample_bits;
  bcw_case.original = Plane(width, height);
  bcw_case.reference[0] = Plane(width, height);
  bcw_case.reference[1] = Plane(width, height);
  bcw_case.params[0].lambda = 24;
  return bcw_case;
}

Job make_job(int x, int y, int log2_width, int log2_height, Mv mv0, Mv mv1) {
  Job job;
  job.x = x;
  job.y = y;
  job.log2_width = log2_width;
  job.log2_height = log2_height;
  job.mv[0] = mv0;
  job.mv[1] = mv1;
  job.mvp[0] = mv0;
  job.mvp[1] = mv1;
  return job;
}

void run_width(int sample_bits) {
  std::string bits = std::to_string(sample_bits) + "-bit";

  // uniform CU of the weight-division fault
  run_group("carried centre on a uniform CU, " + bits + " samples", [&] {
    Case flat = make_case(64, 64, sample_bits);
    flat.params[0].lambda = 64;
    for (int y = 0; y < 64; ++y)
      for (int x = 0; x < 64; ++x) {
        flat.original.set(x, y, 101);
        flat.reference[0].set(x, y, 100);
        flat.reference[1].set(x, y, 101);
      }
    Job job = make_job(16, 16, 4, 4, {}, {});
    Coverage coverage;
    check_job(flat, job, "uniform", coverage);
    // A still CU stops after pass 2, so only list 0 takes a carried centre.
    check_coverage(coverage, 1, 1);

    // Check the figures by hand: index 1 leaves |2032 - 5 * 404| = 12 per
    // sample at 10 bits and nothing at 8 bits, whichever list is held.
    Trace trace;
    search(flat, job, &trace);
    int64_t rate = 2 * 64 * (4 * flat.params[0].mvd_bits[0] + flat.params[0].idx_bits[1]);
    int64_t distortion = sample_bits == 8 ? 0 : 12 * 256;
    int pass_two = 0;
    for (const StepRecord& step : trace.steps)
      if (step.index == 1 && step.step_size == 4) {
        check_equal(step.centre_js, distortion + rate, "index 1 pass " + std::to_string(step.pass) + " centre Js");
        if (step.pass == 2) ++pass_two;
      }
    check_equal(pass_two, 1, "index 1 reaches pass 2");
  });

  // random content, with a shifted reference so that the search moves
  run_group("carried centre on random content, " + bits + " samples", [&] {
    std::mt19937 random(sample_bits == 8 ? 2718u : 3141u);
    Case bcw_case = make_case(256, 128, sample_bits);
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    for (int y = 0; y < 128; ++y)
      for (int x = 0; x < 256; ++x) {
        int base = 512 + ((x * 37 + y * 11) % 97) * 3 + ((x / 5 + y / 3) % 2) * 120 - 200;
        bcw_case.original.set(x, y, base + uniform(-40, 40));
        bcw_case.reference[0].set(x, y, 0);
        bcw_case.reference[1].set(x, y, 0);
      }
    for (int y = 0; y < 128; ++y)
      for (int x = 0; x < 256; ++x) {
        bcw_case.reference[0].set(x, y, std::clamp(bcw_case.original.at(x - 1, y + 1) + uniform(-60, 60) + 30, 0, 1023));
        bcw_case.reference[1].set(x, y, std::clamp(bcw_case.original.at(x + 2, y) + uniform(-60, 60) - 50, 0, 1023));
      }
    for (int k = 0; k < 2; ++k) {
      bcw_case.reference[k].set(uniform(0, 255), uniform(0, 127), 1023);
      bcw_case.reference[k].set(0, 0, 0);
    }
    const int shapes[][2] = {{4, 4}, {3, 5}, {5, 3}, {2, 6}, {6, 2}, {4, 5}, {5, 5}, {3, 6}};
    Coverage coverage;
    int jobs = 0;
    for (int n = 0; n < 24; ++n) {
      const int* shape = shapes[n % 8];
      int width = 1 << shape[0];
      int height = 1 << shape[1];
      int x = width * uniform(0, 256 / width - 1);
      int y = height * uniform(0, 128 / height - 1);
      Job job = make_job(x, y, shape[0], shape[1], {uniform(-12, 12), uniform(-12, 12)}, {uniform(-12, 12), uniform(-12, 12)});
      job.mvp[0] = {uniform(-20, 20), uniform(-20, 20)};
      job.mvp[1] = {uniform(-20, 20), uniform(-20, 20)};
      check_job(bcw_case, job, "job " + std::to_string(n) + " " + std::to_string(width) + "x" + std::to_string(height), coverage);
      ++jobs;
    }
    check_coverage(coverage, jobs, 2);
  });
}

}  // namespace

int main() {
  for (int sample_bits : {10, 8}) run_width(sample_bits);
  std::cout << passed << " passed, " << failed << " failed\n";
  return failed == 0 && passed > 0 ? 0 : 1;
}
