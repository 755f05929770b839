// BCW model command line
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <iostream>
#include <string>

#include "bcw_model.hpp"

namespace {

int usage() {
  std::cerr << "usage: bcw_model run CASE\n"
               "       bcw_model trace CASE [JOB]\n"
               "       bcw_model summary CASE\n";
  return 2;
}

std::string base_name(const std::string& path) {
  size_t slash = path.find_last_of('/');
  return slash == std::string::npos ? path : path.substr(slash + 1);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) return usage();
  std::string command = argv[1];
  std::string path = argv[2];

  try {
    bcw::Case bcw_case = bcw::read_case(path);

    // write expected results
    if (command == "run" && argc == 3) {
      std::cout << "# expected results of " << base_name(path) << ", written by bcw_model\n";
      for (const bcw::Job& job : bcw_case.jobs) std::cout << bcw::format_result(bcw::search(bcw_case, job)) << "\n";
      return 0;
    }

    // print the steps of one job or all jobs
    if (command == "trace" && (argc == 3 || argc == 4)) {
      int wanted = -1;
      if (argc == 4) wanted = std::atoi(argv[3]);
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
