// BCW model unit tests
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <unistd.h>
#include <vector>

#include "bcw_model.hpp"

using namespace bcw;

namespace {

int passed = 0;
int failed = 0;

void check(bool ok, const std::string& name) {
  if (ok) {
    ++passed;
  } else {
    ++failed;
    std::cout << "  FAIL " << name << "\n";
  }
}

void check_equal(int64_t got, int64_t want, const std::string& name) {
  if (got != want) {
    ++failed;
    std::cout << "  FAIL " << name << ": got " << got << ", expected " << want << "\n";
  } else {
    ++passed;
  }
}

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

Case make_case(int width, int height, bool low_delay, int fill, int window_rows = 208) {
  Case bcw_case;
  bcw_case.width = width;
  bcw_case.height = height;
  bcw_case.low_delay = low_delay;
  bcw_case.window_rows = window_rows;
  bcw_case.original = Plane(width, height, fill);
  bcw_case.reference[0] = Plane(width, height, fill);
  bcw_case.reference[1] = Plane(width, height, fill);
  return bcw_case;
}

Job make_job(int x, int y, int log2_width, int log2_height, Mv mv0 = {}, Mv mv1 = {}) {
  Job job;
  job.x = x;
  job.y = y;
  job.log2_width = log2_width;
  job.log2_height = log2_height;
  job.mv[0] = mv0;
  job.mv[1] = mv1;
  return job;
}

std::string text(Mv mv) { return "(" + std::to_string(mv.x) + "," + std::to_string(mv.y) + ")"; }

// texture without flat areas
int folded_texture(int x, int y) { return 512 + (x * x * 3 + y * y * 2 + x * y) % 331 - 165 + x * 2 - y; }

// smooth texture without plateaus
int wave_texture(int x, int y) {
  return 512 + static_cast<int>(std::lround(300 * std::sin(0.3 * x + 0.1 * y) + 150 * std::cos(0.2 * y - 0.05 * x)));
}

// eight-tap test pattern
int tap_pattern(int x, int y) {
  int value = ((x / 2 + y / 3) % 2) ? 1023 : 0;
  return value == 0 ? (x * 7 + y * 3) % 1024 : value - x * 5 - y * 2;
}

}  // namespace

int main() {
  // bilinear phases
  run_group("bilinear prediction at all 16 phases", [] {
    Plane reference(4, 4, 0);
    reference.set(1, 1, 101);
    reference.set(2, 1, 203);
    reference.set(1, 2, 307);
    reference.set(2, 2, 1009);
    const int expected[4][4] = {
        {404, 506, 608, 710}, {610, 862, 1114, 1366}, {816, 1218, 1620, 2022}, {1022, 1574, 2126, 2678}};
    for (int fy = 0; fy < 4; ++fy) {
      for (int fx = 0; fx < 4; ++fx) {
        std::string phase = "phase (" + std::to_string(fx) + "," + std::to_string(fy) + ")";
        check_equal(bilinear(reference, 1, 1, {fx, fy}), expected[fy][fx], phase);
        check_equal(bilinear(reference, 2, 2, {fx - 4, fy - 4}), expected[fy][fx], phase + " negative vector");
      }
    }
    check_equal(bilinear(reference, 0, 0, {-41, -39}), 0, "clamped corner");
    check_equal(bilinear(reference, 3, 3, {1, 2}), 0, "clamped far corner");
    reference.set(0, 0, 1023);
    check_equal(bilinear(reference, 0, 0, {-43, -37}), 4092, "clamped corner at full scale");
  });

  // eight-tap filter
  run_group("eight-tap prediction for every fraction pair", [] {
    Plane reference(20, 20, 0);
    for (int y = 0; y < 20; ++y)
      for (int x = 0; x < 20; ++x) reference.set(x, y, tap_pattern(x, y));
    const int inside[4][4] = {
        {1280, -897, -1748, -837}, {3936, 2574, 2043, 2615}, {8358, 8355, 8357, 8363}, {12785, 14141, 14676, 14117}};
    const int edge[4][4] = {
        {976, 3747, 7658, 12001}, {-629, 2746, 7508, 12798}, {-845, 2611, 7490, 12908}, {91, 3197, 7580, 12448}};
    for (int fy = 0; fy < 4; ++fy) {
      for (int fx = 0; fx < 4; ++fx) {
        std::string phase = "fraction (" + std::to_string(fx) + "," + std::to_string(fy) + ")";
        check_equal(eight_tap(reference, 8, 8, {fx, fy}), inside[fy][fx], phase);
        check_equal(eight_tap(reference, 9, 10, {fx - 4, fy - 8}), inside[fy][fx], phase + " negative vector");
        check_equal(eight_tap(reference, 1, 18, {fx, fy}), edge[fy][fx], phase + " clamped at edge");
      }
    }
  });

  // weighted prediction
  run_group("weighted prediction for every index and clipping", [] {
    const int expected[INDEX_COUNT] = {400, 375, 425, 250, 550};
    for (int index = 0; index < INDEX_COUNT; ++index)
      check_equal(weighted_sample(8000, 4800, list1_weight(index)), expected[index],
                  "index " + std::to_string(index));
    check_equal(weighted_sample(16368, 0, -2), 1023, "w -2 clipped high");
    check_equal(weighted_sample(0, 16368, -2), 0, "w -2 clipped low");
    check_equal(weighted_sample(16368, 0, 10), 0, "w 10 clipped low");
    check_equal(weighted_sample(0, 16368, 10), 1023, "w 10 clipped high");
    check_equal(weighted_sample(-897, -837, 4), 0, "negative predictions");
    check_equal(weighted_sample(16400, 16400, 4), 1023, "overshoot clipped");
    check_equal(weighted_sample(16368, 16368, 4), 1023, "full scale");
  });

  // rate class
  run_group("vector difference class and rate", [] {
    const int differences[] = {0, 1, -1, 2, 3, -3, 4, 7, 8, -8, 255, 256, 16383, 16384, 32767, -32768, 65535, -65535};
    const int classes[] = {0, 1, 1, 2, 2, 2, 3, 3, 4, 4, 8, 9, 14, 15, 15, 15, 15, 15};
    for (size_t k = 0; k < sizeof differences / sizeof differences[0]; ++k)
      check_equal(mvd_class(differences[k]), classes[k], "class of " + std::to_string(differences[k]));

    ParamSet params;
    Job big = make_job(0, 0, 4, 4);
    big.mvp[0] = {3, -1};
    big.mvp[1] = {-8, 8};
    check_equal(rate_bits(params, big, {3, -1}, {-8, 8}, 3), 4 + 4, "zero differences, index 3");
    check_equal(rate_bits(params, big, {4, 0}, {0, 0}, 0), 3 + 3 + 9 + 9 + 1, "mixed classes, index 0");
    Job small = make_job(0, 0, 3, 4);
    check_equal(rate_bits(params, small, {0, 0}, {0, 0}, 0), 4, "small CU has no index bits");
  });

  // stop rule
  run_group("stop rule", [] {
    Case flat = make_case(64, 64, false, 300);
    flat.params[0].lambda = 0;
    Trace trace;
    search(flat, make_job(16, 16, 4, 4, {8, -4}, {-12, 4}), &trace);
    check_equal(static_cast<int64_t>(trace.contexts.size()), 3, "contexts");
    for (const ContextRecord& context : trace.contexts) check_equal(context.passes, 2, "still context stops after pass 2");
    check_equal(static_cast<int64_t>(trace.steps.size()), 3 * 6, "steps of three still contexts");

    // one sample of motion on list 1 only
    Case moving = make_case(64, 64, false, 0);
    moving.params[0].lambda = 0;
    for (int y = 0; y < 64; ++y) {
      for (int x = 0; x < 64; ++x) {
        moving.original.set(x, y, folded_texture(x, y));
        moving.reference[0].set(x, y, folded_texture(x, y));
        moving.reference[1].set(x, y, folded_texture(x - 1, y));
      }
    }
    trace = Trace();
    Result result = search(moving, make_job(16, 16, 4, 4), &trace);
    for (const ContextRecord& context : trace.contexts) check_equal(context.passes, 3, "list 1 moves in pass 1 only");
    check(result.mv[1] == Mv{4, 0}, "list 1 found at (4,0), got " + text(result.mv[1]));
    check(result.mv[0] == Mv{0, 0}, "list 0 stays at (0,0), got " + text(result.mv[0]));

    // both lists three samples from their match
    Case far = make_case(96, 96, false, 0);
    far.params[0].lambda = 0;
    for (int y = 0; y < 96; ++y) {
      for (int x = 0; x < 96; ++x) {
        far.original.set(x, y, wave_texture(x, y));
        far.reference[0].set(x, y, wave_texture(x + 3, y + 2));
        far.reference[1].set(x, y, wave_texture(x + 3, y + 2));
      }
    }
    trace = Trace();
    search(far, make_job(32, 32, 4, 4), &trace);
    check_equal(trace.contexts[0].passes, 4, "context moving in every pass stops after pass 4");
    check_equal(static_cast<int64_t>(trace.steps.size()), 3 * 12, "steps of three four-pass contexts");
  });

  // tie-breaks
  run_group("tie-breaks", [] {
    Case flat = make_case(64, 64, false, 500);
    flat.params[0].lambda = 0;
    Trace trace;
    search(flat, make_job(16, 16, 4, 4), &trace);
    bool kept = true;
    for (const StepRecord& step : trace.steps) kept = kept && step.chosen == -1;
    check(kept, "centre kept on equal cost in every step");

    Case pair = make_case(64, 64, false, 100);
    pair.params[0].lambda = 0;
    pair.reference[1].set(16, 17, 102);
    pair.reference[1].set(31, 17, 102);
    trace = Trace();
    search(pair, make_job(16, 16, 4, 4), &trace);
    const StepRecord& first = trace.steps[0];
    check_equal(first.centre_d, 64, "centre distortion");
    check_equal(first.d[0], 32, "left distortion");
    check_equal(first.d[1], 32, "right distortion");
    check_equal(first.d[2], 64, "up distortion");
    check_equal(first.d[3], 64, "down distortion");
    check_equal(first.chosen, 0, "left beats right on equal cost");
    check(first.best == Mv{-4, 0}, "best vector (-4,0), got " + text(first.best));

    Case decision = make_case(64, 64, true, 700);
    for (int& bits : decision.params[0].idx_bits) bits = 2;
    Result result = search(decision, make_job(0, 0, 4, 4));
    check_equal(result.index, 0, "lowest index on equal search cost");
    decision.params[0].idx_bits[2] = 1;
    decision.params[0].idx_bits[4] = 1;
    result = search(decision, make_job(0, 0, 4, 4));
    check_equal(result.index, 2, "lowest index among the cheapest");
  });

  // indices per mode and CU size
  run_group("tested indices", [] {
    Case low_delay = make_case(64, 64, true, 400);
    Case random_access = make_case(64, 64, false, 400);
    low_delay.params[0].idx_bits[0] = 9;

    Trace trace;
    search(low_delay, make_job(0, 0, 4, 4), &trace);
    check_equal(static_cast<int64_t>(trace.contexts.size()), 5, "low delay tests 5 indices");
    trace = Trace();
    search(random_access, make_job(0, 0, 4, 4), &trace);
    check_equal(static_cast<int64_t>(trace.contexts.size()), 3, "random access tests 3 indices");
    trace = Trace();
    search(random_access, make_job(0, 0, 2, 6), &trace);
    check_equal(static_cast<int64_t>(trace.contexts.size()), 3, "4x64 tests 3 indices");

    const int small_shapes[][2] = {{3, 3}, {3, 4}, {4, 3}, {2, 4}, {4, 2}, {2, 5}, {5, 2}};
    for (const auto& shape : small_shapes) {
      std::string name = std::to_string(1 << shape[0]) + "x" + std::to_string(1 << shape[1]);
      trace = Trace();
      Result result = search(low_delay, make_job(0, 0, shape[0], shape[1]), &trace);
      check_equal(static_cast<int64_t>(trace.contexts.size()), 1, name + " tests one index");
      check_equal(trace.contexts[0].index, 0, name + " tests index 0");
      check_equal(trace.contexts[0].rate, 4, name + " has no index bits");
      check_equal(result.index, 0, name + " returns index 0");
    }
    trace = Trace();
    search(low_delay, make_job(0, 0, 4, 4), &trace);
    check_equal(trace.contexts[0].rate, 4 + 9, "16x16 pays its index bits");
  });

  // window limits
  run_group("window check at the limits", [] {
    struct Limit {
      const char* side;
      Mv inside;
      Mv fraction_inside;
      Mv outside;
    };
    // CU 16x16 at (144,136) in the CTU at (128,128)
    const Limit limits_208[] = {
        {"left", {-320, 0}, {-317, 0}, {-321, 0}},
        {"right", {640, 0}, {643, 0}, {644, 0}},
        {"top", {0, -160}, {0, -157}, {0, -161}},
        {"bottom", {0, 544}, {0, 547}, {0, 548}},
    };
    const Limit limits_224[] = {
        {"left", {-320, 0}, {-317, 0}, {-321, 0}},
        {"right", {640, 0}, {643, 0}, {644, 0}},
        {"top", {0, -192}, {0, -189}, {0, -193}},
        {"bottom", {0, 576}, {0, 579}, {0, 580}},
    };
    for (int rows : {208, 224}) {
      Case bcw_case = make_case(384, 384, false, 512, rows);
      bcw_case.params[0].lambda = 0;
      const Limit* limits = rows == 208 ? limits_208 : limits_224;
      for (int side = 0; side < 4; ++side) {
        for (int list = 0; list < 2; ++list) {
          std::string name = std::to_string(rows) + " rows, list " + std::to_string(list) + ", " + limits[side].side;
          Mv vectors[2] = {{4, 4}, {-4, 8}};

          vectors[list] = limits[side].inside;
          Job job = make_job(144, 136, 4, 4, vectors[0], vectors[1]);
          check(inside_window(bcw_case, job), name + " at the limit is inside");
          check_equal(search(bcw_case, job).status, 0, name + " at the limit is searched");

          vectors[list] = limits[side].fraction_inside;
          job = make_job(144, 136, 4, 4, vectors[0], vectors[1]);
          check(inside_window(bcw_case, job), name + " fraction at the limit is inside");

          vectors[list] = limits[side].outside;
          job = make_job(144, 136, 4, 4, vectors[0], vectors[1]);
          job.set = 2;
          job.number = 77;
          check(!inside_window(bcw_case, job), name + " one sample out is outside");
          Result result = search(bcw_case, job);
          check_equal(result.status, 1, name + " flagged OUT_OF_WINDOW");
          check_equal(result.index, 0, name + " flagged index");
          check_equal(result.cost, FLAGGED_COST, name + " flagged cost");
          check(result.mv[0] == vectors[0] && result.mv[1] == vectors[1], name + " vectors returned as received");
          check_equal(result.set, 2, name + " parameter set returned");
          check_equal(result.number, 77, name + " job number returned");
        }
      }
    }
  });

  // review finding on the rate scale
  run_group("search and exact costs rank a rate-for-SAD pair alike", [] {
    Case bcw_case = make_case(64, 64, false, 100);
    bcw_case.reference[1].set(16, 16, 102);
    ParamSet& params = bcw_case.params[0];
    params.lambda = 8 * 16;
    for (int& bits : params.mvd_bits) bits = 20;
    params.mvd_bits[0] = 1;
    params.mvd_bits[3] = 3;
    Job job = make_job(16, 16, 4, 4);
    int weight = list1_weight(0);

    Mv centre = {0, 0};
    Mv right = {4, 0};
    int64_t d_centre = search_distortion(bcw_case, 16, 16, 16, 16, centre, centre, weight);
    int64_t d_right = search_distortion(bcw_case, 16, 16, 16, 16, centre, right, weight);
    uint32_t sad_centre = exact_sad(bcw_case, 16, 16, 16, 16, centre, centre, weight);
    uint32_t sad_right = exact_sad(bcw_case, 16, 16, 16, 16, centre, right, weight);
    int rate_centre = rate_bits(params, job, centre, centre, 0);
    int rate_right = rate_bits(params, job, centre, right, 0);
    check_equal(sad_centre - sad_right, 1, "right lowers the SAD by 1");
    check_equal(rate_right - rate_centre, 2, "right adds 2 vector difference bits");
    check_equal(d_centre, 32 * sad_centre, "search distortion is 32 times the SAD");
    check_equal(d_right, 32 * sad_right, "search distortion is 32 times the SAD, right");

    int64_t js_centre = search_cost(d_centre, params.lambda, rate_centre);
    int64_t js_right = search_cost(d_right, params.lambda, rate_right);
    int64_t je_centre = exact_cost(sad_centre, params.lambda, rate_centre);
    int64_t je_right = exact_cost(sad_right, params.lambda, rate_right);
    check(js_centre < js_right, "search cost prefers the centre");
    check(je_centre < je_right, "exact cost prefers the centre");
    check_equal(js_right - js_centre, 2 * (je_right - je_centre), "search cost difference is twice the exact one");
    check_equal(js_right - js_centre, -32 + 2 * 128 * 2, "search cost difference in the D domain");

    Trace trace;
    search(bcw_case, job, &trace);
    const StepRecord& first = trace.steps[0];
    check_equal(first.js[1], js_right, "traced Js of the right candidate");
    check_equal(first.chosen, -1, "search keeps the centre");
  });

  // search cost against exact cost where predictions agree
  run_group("search cost is twice the exact cost at equal integer predictions", [] {
    Case bcw_case = make_case(64, 64, true, 0);
    for (int y = 0; y < 64; ++y) {
      for (int x = 0; x < 64; ++x) {
        bcw_case.original.set(x, y, folded_texture(x, y));
        bcw_case.reference[0].set(x, y, folded_texture(x + 2, y + 1));
        bcw_case.reference[1].set(x, y, folded_texture(x + 2, y + 1));
      }
    }
    Job job = make_job(16, 16, 4, 4, {8, 4}, {8, 4});
    for (int index = 0; index < INDEX_COUNT; ++index) {
      int weight = list1_weight(index);
      int64_t d = search_distortion(bcw_case, 16, 16, 16, 16, {8, 4}, {8, 4}, weight);
      uint32_t sad = exact_sad(bcw_case, 16, 16, 16, 16, {8, 4}, {8, 4}, weight);
      int rate = rate_bits(bcw_case.params[0], job, {8, 4}, {8, 4}, index);
      check_equal(search_cost(d, 64, rate), 2 * int64_t{exact_cost(sad, 64, rate)},
                  "index " + std::to_string(index));
    }
  });

  // target range and lane cost
  run_group("target range and lane cost", [] {
    check_equal(target_value(0, 10, 4092), -40920, "lowest target");
    check_equal(target_value(1023, -2, 4092), 40920, "highest target");
    check_equal(lane_cost(40920, -2, 4092), 49104, "highest target, w -2");
    check_equal(lane_cost(-40920, 10, 4092), 81840, "lowest target, w 10");
    check_equal(lane_cost(-40920, -2, 4092), 32736, "lowest target, w -2");
    check_equal(lane_cost(123, 5, 0), 123, "zero prediction");
  });

  // decision and returned cost
  run_group("decision by the search cost", [] {
    for (int bits : {10, 8}) {
      Case bcw_case = make_case(96, 96, true, 0);
      bcw_case.sample_bits = bits;
      for (int y = 0; y < 96; ++y) {
        for (int x = 0; x < 96; ++x) {
          bcw_case.original.set(x, y, wave_texture(x, y));
          bcw_case.reference[0].set(x, y, std::min(1023, wave_texture(x + 1, y) * 9 / 8));
          bcw_case.reference[1].set(x, y, wave_texture(x, y + 2) * 7 / 8);
        }
      }
      std::string width = std::to_string(bits) + " bits, ";
      const Mv starts[][2] = {{{0, 0}, {0, 0}}, {{4, 0}, {0, 8}}, {{8, -4}, {-4, 4}}, {{-4, 4}, {4, -4}}};
      for (const auto& start : starts) {
        Job job = make_job(32, 32, 4, 4, start[0], start[1]);
        Trace trace;
        Result result = search(bcw_case, job, &trace);
        check_equal(static_cast<int64_t>(trace.contexts.size()), 5, width + "five contexts");
        int64_t lowest = trace.contexts[0].js;
        int lowest_index = 0;
        for (const ContextRecord& context : trace.contexts) {
          if (context.js < lowest) {
            lowest = context.js;
            lowest_index = context.index;
          }
        }
        std::string name = width + "start " + text(start[0]) + text(start[1]);
        check_equal(result.index, lowest_index, name + " lowest Js wins, lowest index on a tie");
        check_equal(result.cost, lowest, name + " returned cost is the best Js");
        const ContextRecord& chosen = trace.contexts[result.index];
        check(result.mv[0] == chosen.mv[0] && result.mv[1] == chosen.mv[1], name + " vectors of the chosen context");
        check_equal(job_cost(bcw_case, job, result.index, result.mv[0], result.mv[1]), result.cost,
                    name + " returned cost recomputed from the vectors");

        // best Js of a context is its last step's
        for (const ContextRecord& context : trace.contexts) {
          const StepRecord* last = nullptr;
          for (const StepRecord& step : trace.steps)
            if (step.index == context.index) last = &step;
          check(last && last->best_js == context.js, name + " index " + std::to_string(context.index) +
                                                          " outcome is its last step's best Js");
        }
      }
    }
  });

  // sample width
  run_group("8-bit samples", [] {
    check_equal(search_sample(1023, 8), 255, "top sample");
    check_equal(search_sample(3, 8), 0, "low bits dropped");
    check_equal(search_sample(517, 10), 517, "10 bits unchanged");

    Plane reference(4, 4, 0);
    reference.set(1, 1, 101);
    reference.set(2, 1, 203);
    reference.set(1, 2, 307);
    reference.set(2, 2, 1009);
    check_equal(bilinear(reference, 1, 1, {0, 0}, 8), 4 * 25, "integer phase");
    check_equal(bilinear(reference, 1, 1, {1, 0}, 8), (3 * 25 + 50) * 4 / 4, "horizontal quarter");
    check_equal(bilinear(reference, 1, 1, {2, 3}, 8), (1 * (2 * 25 + 2 * 50) + 3 * (2 * 76 + 2 * 252) + 2) >> 2,
                "diagonal phase");
    reference.set(0, 0, 1023);
    check_equal(bilinear(reference, 0, 0, {-43, -37}, 8), 1020, "full scale");

    // targets fit 16 bits signed at 8 bits
    check_equal(target_value(0, 10, 1020), -10200, "lowest target");
    check_equal(target_value(255, -2, 1020), 10200, "highest target");
    check_equal(search_cost(100, 8, 3, 8), 4 * 100 + 2 * 8 * 3, "distortion scaled by 4");
    check_equal(search_cost(100, 8, 3, 10), 100 + 2 * 8 * 3, "distortion unscaled at 10 bits");

    // samples that are multiples of 4 cost alike at integer vectors
    Case coarse = make_case(64, 64, true, 0);
    for (int y = 0; y < 64; ++y) {
      for (int x = 0; x < 64; ++x) {
        coarse.original.set(x, y, 4 * (folded_texture(x, y) / 4));
        coarse.reference[0].set(x, y, 4 * (folded_texture(x + 1, y) / 4));
        coarse.reference[1].set(x, y, 4 * (folded_texture(x, y + 1) / 4));
      }
    }
    Job job = make_job(16, 16, 4, 4, {4, 0}, {0, 4});
    for (int index = 0; index < INDEX_COUNT; ++index) {
      for (Mv mv1 : {Mv{0, 4}, Mv{-4, 8}, Mv{12, -4}}) {
        coarse.sample_bits = 10;
        int64_t wide = job_cost(coarse, job, index, {4, 0}, mv1);
        coarse.sample_bits = 8;
        int64_t narrow = job_cost(coarse, job, index, {4, 0}, mv1);
        check_equal(narrow, wide, "index " + std::to_string(index) + " mv1 " + text(mv1));
      }
    }

    // the width reaches every search function
    coarse.sample_bits = 8;
    check_equal(search_original(coarse, 5, 7), coarse.original.at(5, 7) >> 2, "original at 8 bits");
    check_equal(search_prediction(coarse, 1, 20, 20, {0, 0}), 4 * (coarse.reference[1].at(20, 20) >> 2),
                "prediction at 8 bits");
    Trace trace;
    Result result = search(coarse, job, &trace);
    const StepRecord& first = trace.steps[0];
    int64_t centre_d = search_distortion(coarse, 16, 16, 16, 16, {4, 0}, {0, 4}, list1_weight(0));
    check_equal(first.centre_d, centre_d, "traced 8-bit centre distortion");
    check_equal(first.centre_js, search_cost(centre_d, coarse.params[0].lambda, rate_bits(coarse.params[0], job, {4, 0}, {0, 4}, 0), 8),
                "traced 8-bit centre cost");
    check_equal(result.cost, job_cost(coarse, job, result.index, result.mv[0], result.mv[1]), "8-bit returned cost");

    coarse.sample_bits = 9;
    try {
      search(coarse, job);
      check(false, "9 bits rejected");
    } catch (const std::invalid_argument&) {
      check(true, "9 bits rejected");
    }
  });

  // CRC-32
  run_group("CRC-32", [] {
    const std::string text = "123456789";
    std::vector<uint8_t> bytes(text.begin(), text.end());
    check_equal(crc32(bytes), 0xCBF43926u, "check value");
    check_equal(crc32(std::vector<uint8_t>()), 0, "empty input");
    uint32_t running = crc32(bytes.data(), 4);
    check_equal(crc32(bytes.data() + 4, 5, running), 0xCBF43926u, "chained");
  });

  // case reader
  run_group("case reader", [] {
    std::string folder = std::string(std::getenv("TMPDIR") ? std::getenv("TMPDIR") : "/tmp") + "/bcw_test_model_" +
                         std::to_string(getpid());
    if (system(("mkdir -p " + folder).c_str()) != 0) throw std::runtime_error("cannot create " + folder);

    Case written = make_case(16, 8, true, 0);
    for (int y = 0; y < 8; ++y) {
      for (int x = 0; x < 16; ++x) {
        written.original.set(x, y, x * 64 + y);
        written.reference[0].set(x, y, 1023 - x);
        written.reference[1].set(x, y, y * 100);
      }
    }
    write_samples(written, folder + "/small.yuv");
    const std::string header = "bcw-case 1\n# comment line\npicture 16 8 1 224\nsamples small.yuv\n";
    const std::string param = "param 2 99 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 5 4 3 2 1  # trailing\n";
    const std::string jobs = "job 65535 0 0 3 3 2 -5 6 7 -8 1 2 3 4\njob 0 8 0 3 3 0 0 0 0 0 0 0 0 0\n";

    auto write_case = [&](const std::string& body) {
      std::ofstream(folder + "/small.case") << body;
      return folder + "/small.case";
    };
    auto rejects = [&](const std::string& body, const std::string& name) {
      try {
        read_case(write_case(body));
        check(false, name + " rejected");
      } catch (const std::runtime_error&) {
        check(true, name + " rejected");
      }
    };

    Case read = read_case(write_case(header + param + jobs));
    check(read.width == 16 && read.height == 8 && read.low_delay && read.window_rows == 224, "picture line");
    check_equal(read.vertical_range(), 40, "second release range");
    check_equal(read.params[2].lambda, 99, "lambda");
    check_equal(read.params[2].mvd_bits[15], 16, "vector difference bits");
    check_equal(read.params[2].idx_bits[0], 5, "index bits");
    check_equal(read.params[1].lambda, 64, "reset lambda of an absent set");
    check_equal(read.params[1].mvd_bits[3], 7, "reset vector difference bits");
    check_equal(read.params[1].idx_bits[4], 4, "reset index bits");
    check_equal(static_cast<int64_t>(read.jobs.size()), 2, "job count");
    const Job& job = read.jobs[0];
    check(job.number == 65535 && job.set == 2 && job.mv[0] == Mv{-5, 6} && job.mv[1] == Mv{7, -8} &&
              job.mvp[0] == Mv{1, 2} && job.mvp[1] == Mv{3, 4},
          "job fields");
    check(read.original.samples == written.original.samples, "original plane");
    check(read.reference[0].samples == written.reference[0].samples, "list 0 plane");
    check(read.reference[1].samples == written.reference[1].samples, "list 1 plane");

    rejects("picture 16 8 1 224\n", "missing title");
    rejects(header + "jobs 1 2 3\n", "unknown keyword");
    rejects(header + "job 1 0 0 3 3 0 0 0 0 0 0 0 0\n", "short job line");
    rejects(header + "job 1 0 0 2 3 0 0 0 0 0 0 0 0 0\n", "4x8 CU");
    rejects(header + "job 1 12 0 3 3 0 0 0 0 0 0 0 0 0\n", "CU outside the picture");
    rejects(header + "job 1 0 0 3 3 0 0 0 0 0 0 0 0 0\njob 3 8 0 3 3 0 0 0 0 0 0 0 0 0\n", "skipped job number");
    rejects(header + "job 1 0 0 3 3 0 x 0 0 0 0 0 0 0\n", "bad number");
    rejects("bcw-case 1\npicture 16 8 1 200\nsamples small.yuv\n", "window rows");
    std::ofstream(folder + "/short.yuv") << "abc";
    rejects("bcw-case 1\npicture 16 8 1 208\nsamples short.yuv\n", "short sample file");
    rejects("bcw-case 1\npicture 16 8 1 208\nsamples missing.yuv\n", "missing sample file");

    if (system(("rm -rf " + folder).c_str()) != 0) throw std::runtime_error("cannot remove " + folder);
  });

  std::cout << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}
