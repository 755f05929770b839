// BCW model command line
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <iostream>
#include <string>
#include <vector>

#include "bcw_model.hpp"

namespace {

int usage() {
  std::cerr << "usage: bcw_model [--sample-bits 8|10] run CASE\n"
               "       bcw_model [--sample-bits 8|10] trace CASE [JOB]\n"
               "       bcw_model [--sample-bits 8|10] summary CASE\n";
  return 2;
}

std::string base_name(const std::string& path) {
  size_t slash = path.find_last_of('/');
  return slash == std::string::npos ? path : path.substr(slash + 1);
}

}  // namespace

int main(int argc, char** argv) {
  // take the sample width from anywhere on the line
  int sample_bits = 10;
  std::vector<std::string> words;
  for (int i = 1; i < argc; ++i) {
    std::string word = argv[i];
    if (word == "--sample-bits") {
      if (i + 1 >= argc) return usage();
      word = argv[++i];
      if (word != "8" && word != "10") {
        std::cerr << "bcw_model: --sample-bits takes 8 or 10, not " << word << "\n";
        return 2;
      }
      sample_bits = std::stoi(word);
      continue;
    }
    words.push_back(word);
  }
  argc = static_cast<int>(words.size()) + 1;
  if (argc < 3) return usage();
  std::string command = words[0];
  std::string path = words[1];

  try {
    bcw::Case bcw_case = bcw::read_case(path);
    bcw_case.sample_bits = sample_bits;

    // write expected results
    if (command == "run" && argc == 3) {
      std::cout << "# expected results of " << base_name(path) << " at " << sample_bits
                << "-bit samples, written by bcw_model\n";
      for (const bcw::Job& job : bcw_case.jobs) std::cout << bcw::format_result(bcw::search(bcw_case, job)) << "\n";
      return 0;
    }

    // print the steps of one job or all jobs
    if (command == "trace" && (argc == 3 || argc == 4)) {
      int wanted = -1;
      if (argc == 4) wanted = std::atoi(words[2].c_str());
      bool found = false;
      for (const bcw::Job& job : bcw_case.jobs) {
        if (wanted >= 0 && job.number != wanted) continue;
        bcw::Trace trace;
        bcw::Result result = bcw::search(bcw_case, job, &trace);
        bcw::print_trace(std::cout, job, trace);
        std::cout << "  " << bcw::format_result(result) << "\n";
        found = true;
      }
      if (!found) {
        std::cerr << "bcw_model: no job " << wanted << " in " << path << "\n";
        return 1;
      }
      return 0;
    }

    // count wins per index and flagged jobs
    if (command == "summary" && argc == 3) {
      int wins[bcw::INDEX_COUNT] = {0, 0, 0, 0, 0};
      int flagged = 0;
      for (const bcw::Job& job : bcw_case.jobs) {
        bcw::Result result = bcw::search(bcw_case, job);
        if (result.status) ++flagged;
        else ++wins[result.index];
      }
      std::cout << base_name(path) << ": " << bcw_case.jobs.size() << " jobs, index wins";
      for (int count : wins) std::cout << ' ' << count;
      std::cout << ", " << flagged << " flagged\n";
      return 0;
    }
  } catch (const std::exception& error) {
    std::cerr << "bcw_model: " << error.what() << "\n";
    return 1;
  }
  return usage();
}
