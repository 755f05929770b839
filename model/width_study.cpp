// Sample width study
#include <algorithm>
#include <cstdio>
#include <exception>
#include <string>
#include <vector>

#include "bcw_model.hpp"

namespace {

struct Tally {
  int searched = 0;
  int flagged = 0;
  int choices = 0;
  int index_agree = 0;
  int result_agree = 0;
  std::vector<double> cost_ratio;
  int exact_agree[2] = {0, 0};
  std::vector<double> exact_loss[2];

  void add(const Tally& other) {
    searched += other.searched;
    flagged += other.flagged;
    choices += other.choices;
    index_agree += other.index_agree;
    result_agree += other.result_agree;
    cost_ratio.insert(cost_ratio.end(), other.cost_ratio.begin(), other.cost_ratio.end());
    for (int w = 0; w < 2; ++w) {
      exact_agree[w] += other.exact_agree[w];
      exact_loss[w].insert(exact_loss[w].end(), other.exact_loss[w].begin(), other.exact_loss[w].end());
    }
  }
};

const int widths[2] = {10, 8};

double percent(int part, int whole) { return whole ? 100.0 * part / whole : 0.0; }

double mean(const std::vector<double>& values) {
  double sum = 0;
  for (double value : values) sum += value;
  return values.empty() ? 0.0 : sum / values.size();
}

double quantile(std::vector<double> values, double q) {
  if (values.empty()) return 0.0;
  std::sort(values.begin(), values.end());
  size_t at = static_cast<size_t>(q * (values.size() - 1) + 0.5);
  return values[at];
}

int above_one(const std::vector<double>& values) {
  return static_cast<int>(std::count_if(values.begin(), values.end(), [](double v) { return v > 1.0; }));
}

int below_one(const std::vector<double>& values) {
  return static_cast<int>(std::count_if(values.begin(), values.end(), [](double v) { return v < 1.0; }));
}

// pick the index the eight-tap cost prefers, lowest index on a tie
int exact_pick(const bcw::Case& bcw_case, const bcw::Job& job, const bcw::Trace& trace, uint32_t* best_cost,
               std::vector<uint32_t>& costs) {
  const bcw::ParamSet& params = bcw_case.params[job.set];
  int best = -1;
  costs.assign(bcw::INDEX_COUNT, 0);
  for (const bcw::ContextRecord& context : trace.contexts) {
    uint32_t sad = bcw::exact_sad(bcw_case, job.x, job.y, job.width(), job.height(), context.mv[0], context.mv[1],
                                  context.weight);
    uint32_t cost = bcw::exact_cost(sad, params.lambda, context.rate);
    costs[context.index] = cost;
    if (best < 0 || cost < *best_cost) {
      best = context.index;
      *best_cost = cost;
    }
  }
  return best;
}

Tally study(const std::string& path) {
  bcw::Case wide = bcw::read_case(path);
  bcw::Case narrow = wide;
  wide.sample_bits = 10;
  narrow.sample_bits = 8;
  Tally tally;
  size_t done = 0;
  for (const bcw::Job& job : wide.jobs) {
    if (++done % 2000 == 0) std::fprintf(stderr, "width_study: %s, %zu of %zu jobs\n", path.c_str(), done, wide.jobs.size());

    // search at both widths
    bcw::Trace trace[2];
    bcw::Result result[2] = {bcw::search(wide, job, &trace[0]), bcw::search(narrow, job, &trace[1])};
    if (result[0].status) {
      ++tally.flagged;
      continue;
    }
    ++tally.searched;
    bool choice = trace[0].contexts.size() > 1;
    tally.choices += choice;
    if (choice && result[0].index == result[1].index) ++tally.index_agree;
    if (result[0].index == result[1].index && result[0].mv[0] == result[1].mv[0] && result[0].mv[1] == result[1].mv[1])
      ++tally.result_agree;

    // cost the 8-bit result at 10 bits
    int64_t cost = bcw::job_cost(wide, job, result[1].index, result[1].mv[0], result[1].mv[1]);
    tally.cost_ratio.push_back(static_cast<double>(cost) / result[0].cost);

    // compare the bilinear decision with an eight-tap one on the same vectors
    if (!choice) continue;
    for (int w = 0; w < 2; ++w) {
      uint32_t best_cost = 0;
      std::vector<uint32_t> costs;
      int pick = exact_pick(wide, job, trace[w], &best_cost, costs);
      if (pick == result[w].index) ++tally.exact_agree[w];
      tally.exact_loss[w].push_back(best_cost ? static_cast<double>(costs[result[w].index]) / best_cost : 1.0);
    }
  }
  return tally;
}

void report(const std::string& name, const Tally& tally) {
  std::printf("%-28s %6d %5d %6d %7.2f %7.2f %8.5f %8.5f %8.5f %5d %6d %7.2f %7.2f %8.5f %8.5f\n", name.c_str(),
              tally.searched, tally.flagged, tally.choices, percent(tally.index_agree, tally.choices),
              percent(tally.result_agree, tally.searched), mean(tally.cost_ratio), quantile(tally.cost_ratio, 0.99),
              quantile(tally.cost_ratio, 1.0), above_one(tally.cost_ratio), below_one(tally.cost_ratio),
              percent(tally.exact_agree[0], tally.choices), percent(tally.exact_agree[1], tally.choices),
              mean(tally.exact_loss[0]), mean(tally.exact_loss[1]));
  std::fflush(stdout);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: width_study CASE...\n");
    return 2;
  }
  std::printf("%-28s %6s %5s %6s %7s %7s %8s %8s %8s %5s %6s %7s %7s %8s %8s\n", "case", "jobs", "flag", "choice",
              "index%", "same%", "ratio", "ratio99", "ratiomax", "worse", "better", "tap10%", "tap8%", "loss10", "loss8");
  Tally total;
  try {
    for (int k = 1; k < argc; ++k) {
      std::string path = argv[k];
      size_t slash = path.find_last_of('/');
      std::string name = path.substr(slash == std::string::npos ? 0 : slash + 1);
      if (name.size() > 5 && name.compare(name.size() - 5, 5, ".case") == 0) name.resize(name.size() - 5);
      Tally tally = study(path);
      report(name, tally);
      total.add(tally);
    }
  } catch (const std::exception& error) {
    std::fprintf(stderr, "width_study: %s\n", error.what());
    return 1;
  }
  report("total", total);
  return 0;
}
