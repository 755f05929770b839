// Case and expected-result readers
#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "tb_bench.hpp"

namespace tb {

// Ethernet CRC-32, reflected
uint32_t crc32(const uint8_t* data, size_t length) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int k = 0; k < 8; k++) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc ^ 0xFFFFFFFFu;
}

uint32_t crc32_words(const std::vector<uint64_t>& words, size_t first, size_t count) {
  std::vector<uint8_t> bytes;
  bytes.reserve(count * 6);
  for (size_t i = first; i < first + count; i++)
    for (int b = 0; b < 6; b++) bytes.push_back(uint8_t(words[i] >> (8 * b)));
  return crc32(bytes.data(), bytes.size());
}

// register reset values of a parameter set
ParamSet::ParamSet() {
  for (int i = 0; i < 16; i++) mvd_bits[i] = 2 * i + 1;
  for (int i = 0; i < 5; i++) idx_bits[i] = i < 4 ? i + 1 : 4;
}

std::vector<uint32_t> param_registers(const ParamSet& p) {
  std::vector<uint32_t> r(7, 0);
  r[0] = uint32_t(p.lambda) & 0xFFFF;
  for (int i = 0; i < 16; i++) r[1 + i / 4] |= uint32_t(p.mvd_bits[i] & 0xFF) << (8 * (i % 4));
  for (int i = 0; i < 5; i++) r[5 + i / 4] |= uint32_t(p.idx_bits[i] & 0xFF) << (8 * (i % 4));
  return r;
}

int Case::sample(int plane, int x, int y) const {
  x = std::clamp(x, 0, width - 1);
  y = std::clamp(y, 0, height - 1);
  return planes[plane][size_t(y) * width + x];
}

static std::string strip_comment(const std::string& line) {
  size_t hash = line.find('#');
  return hash == std::string::npos ? line : line.substr(0, hash);
}

bool read_case(const std::string& path, Case& c, std::string& error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot open " + path;
    return false;
  }
  c.path = path;
  size_t slash = path.find_last_of('/');
  std::string folder = slash == std::string::npos ? "." : path.substr(0, slash);
  std::string base = slash == std::string::npos ? path : path.substr(slash + 1);
  c.name = base.substr(0, base.rfind(".case"));

  std::string line, samples;
  int line_number = 0;
  bool header = false;
  while (std::getline(in, line)) {
    line_number++;
    std::istringstream fields(strip_comment(line));
    std::string key;
    if (!(fields >> key)) continue;
    bool ok = true;
    if (key == "bcw-case") {
      int version = 0;
      ok = bool(fields >> version) && version == 1;
      header = true;
    } else if (key == "picture") {
      ok = bool(fields >> c.width >> c.height >> c.low_delay >> c.window_rows);
    } else if (key == "samples") {
      ok = bool(fields >> samples);
    } else if (key == "param") {
      int set = -1;
      ParamSet p;
      ok = bool(fields >> set >> p.lambda) && set >= 0 && set < 4;
      for (int i = 0; ok && i < 16; i++) ok = bool(fields >> p.mvd_bits[i]);
      for (int i = 0; ok && i < 5; i++) ok = bool(fields >> p.idx_bits[i]);
      p.given = true;
      if (ok) c.params[set] = p;
    } else if (key == "job") {
      Job j;
      ok = bool(fields >> j.number >> j.x >> j.y >> j.log2_width >> j.log2_height >> j.set >> j.mv[0][0] >>
                j.mv[0][1] >> j.mv[1][0] >> j.mv[1][1] >> j.mvp[0][0] >> j.mvp[0][1] >> j.mvp[1][0] >>
                j.mvp[1][1]);
      if (ok) c.jobs.push_back(j);
    } else {
      ok = false;
    }
    std::string extra;
    if (ok && (fields >> extra)) ok = false;
    if (!ok) {
      error = path + ":" + std::to_string(line_number) + ": cannot parse '" + line + "'";
      return false;
    }
  }
  if (!header || c.width <= 0 || c.height <= 0 || samples.empty()) {
    error = path + ": missing header, picture or samples line";
    return false;
  }
  if (c.window_rows != 208 && c.window_rows != 224) {
    error = path + ": window rows must be 208 or 224";
    return false;
  }

  // read the three planes
  std::string sample_path = samples[0] == '/' ? samples : folder + "/" + samples;
  std::ifstream raw(sample_path, std::ios::binary);
  size_t count = size_t(c.width) * c.height;
  for (int p = 0; p < 3; p++) {
    std::vector<uint8_t> bytes(count * 2);
    if (!raw.read(reinterpret_cast<char*>(bytes.data()), std::streamsize(bytes.size()))) {
      error = "short sample file " + sample_path;
      return false;
    }
    c.planes[p].resize(count);
    for (size_t i = 0; i < count; i++) {
      c.planes[p][i] = uint16_t(bytes[2 * i] | (bytes[2 * i + 1] << 8));
      if (c.planes[p][i] > 1023) {
        error = sample_path + ": sample above 1023";
        return false;
      }
    }
  }
  return true;
}

bool read_expected(const std::string& path, std::vector<Expected>& out, std::string& error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot open " + path;
    return false;
  }
  std::string line;
  int line_number = 0;
  while (std::getline(in, line)) {
    line_number++;
    std::istringstream fields(strip_comment(line));
    std::string key;
    if (!(fields >> key)) continue;
    Expected e;
    long long cost = 0;
    bool ok = key == "result" && bool(fields >> e.number >> e.status >> e.index >> e.mv[0][0] >> e.mv[0][1] >>
                                      e.mv[1][0] >> e.mv[1][1] >> cost >> e.set);
    std::string extra;
    if (ok && (fields >> extra)) ok = false;
    if (!ok) {
      error = path + ":" + std::to_string(line_number) + ": cannot parse '" + line + "'";
      return false;
    }
    e.cost = uint32_t(cost);
    out.push_back(e);
  }
  return true;
}

}  // namespace tb
