// Tile unit bench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vvru_tile.h"
#include "verilated.h"

namespace {

struct Beat {
  bool active;
  uint64_t data;
};

struct LaneCase {
  bool abort;
  std::vector<Beat> beats;
  uint64_t value;
  unsigned flags;
};

struct NodeCase {
  uint64_t a;
  uint64_t b;
  unsigned flags;
  uint64_t value;
  unsigned sum_flags;
};

struct Expected {
  uint64_t due;
  uint64_t value;
  unsigned flags;
  size_t index;
};

struct Tally {
  uint64_t passed = 0;
  uint64_t failed = 0;
  uint64_t reported = 0;

  void fail(const char* format, uint64_t edge, uint64_t a, uint64_t b) {
    failed++;
    if (reported++ < 20) {
      std::printf("FAIL edge %llu: ", static_cast<unsigned long long>(edge));
      std::printf(format, static_cast<unsigned long long>(a), static_cast<unsigned long long>(b));
      std::printf("\n");
    }
  }
};

bool read_cases(const std::string& path, std::vector<LaneCase>& lanes, std::vector<NodeCase>& nodes) {
  std::ifstream file(path);
  if (!file) {
    return false;
  }
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "reduction" || kind == "abort") {
      LaneCase entry{kind == "abort", {}, 0, 0};
      lanes.push_back(entry);
    } else if (kind == "beat") {
      unsigned active;
      fields >> active >> std::hex >> lanes.back().beats.emplace_back().data;
      lanes.back().beats.back().active = active != 0;
    } else if (kind == "expect") {
      fields >> std::hex >> lanes.back().value >> lanes.back().flags;
    } else if (kind == "node") {
      NodeCase entry;
      fields >> std::hex >> entry.a >> entry.b >> entry.flags >> entry.value >> entry.sum_flags;
      nodes.push_back(entry);
    }
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  std::string cases_path;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string argument(argv[i]);
    if (argument.rfind("--cases=", 0) == 0) {
      cases_path = argument.substr(8);
    } else if (argument.rfind("--seed=", 0) == 0) {
      seed = std::strtoull(argument.c_str() + 7, nullptr, 10);
    }
  }

  std::vector<LaneCase> lane_cases;
  std::vector<NodeCase> node_cases;
  if (!read_cases(cases_path, lane_cases, node_cases) || lane_cases.empty() || node_cases.empty()) {
    std::printf("FAIL cannot read cases from '%s'\n", cases_path.c_str());
    std::printf("0 passed, 1 failed\n");
    return 1;
  }
  std::printf("tile bench: %zu lane cases, %zu node cases, seed %llu\n", lane_cases.size(), node_cases.size(),
              static_cast<unsigned long long>(seed));

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(static_cast<int>(seed));
  auto tile = std::make_unique<Vvru_tile>(context.get());
  std::mt19937_64 rng(seed);
  auto chance = [&rng](double probability) { return std::uniform_real_distribution<double>(0, 1)(rng) < probability; };
  auto pick = [&rng](uint64_t low, uint64_t high) { return std::uniform_int_distribution<uint64_t>(low, high)(rng); };

  Tally lane_tally;
  Tally node_tally;
  std::deque<Expected> lane_expected;
  std::deque<Expected> node_expected;

  // Lane driver state
  size_t lane_index = 0;
  size_t beat_index = 0;
  bool in_case = false;
  double bubble_rate = 0;
  uint64_t earliest_edge = 0;
  uint64_t reset_start = UINT64_MAX;
  uint64_t reset_left = 3;
  bool abort_pending = false;
  size_t node_index = 0;

  // Figures
  uint64_t beats_sent = 0;
  uint64_t minimum_gaps = 0;
  uint64_t aborts = 0;
  uint64_t resets = 1;
  uint64_t dropped = 0;
  uint64_t starts_after_reset = 0;
  uint64_t gap_edge = UINT64_MAX;
  uint64_t release_edge = UINT64_MAX;
  size_t next_report = 0;
  bool previous_reset = true;

  tile->clk = 0;
  tile->rst_n = 0;
  tile->scan_en = 0;
  tile->scan_in = 0;
  tile->eval();

  const uint64_t edge_limit = 2000000;
  uint64_t edge = 0;
  for (edge = 1; edge < edge_limit; edge++) {
    tile->clk = 1;
    tile->eval();

    // Drop the results in flight at a reset edge
    if (previous_reset) {
      while (!lane_expected.empty() && lane_expected.back().due >= edge) {
        lane_expected.pop_back();
        dropped++;
      }
      while (!node_expected.empty() && node_expected.back().due >= edge) {
        node_expected.pop_back();
        dropped++;
      }
    }

    // Check the lane sum
    bool lane_due = !lane_expected.empty() && lane_expected.front().due == edge;
    if (tile->lane_sum_valid != lane_due) {
      lane_tally.fail("lane_sum_valid is %llu, expected %llu", edge, tile->lane_sum_valid, lane_due);
    }
    if (lane_due) {
      const Expected& expected = lane_expected.front();
      if (tile->lane_sum == expected.value && tile->lane_sum_flags == expected.flags) {
        lane_tally.passed++;
      } else {
        lane_tally.fail("lane sum %016llx, expected %016llx", edge, tile->lane_sum, expected.value);
        std::printf("     case %zu: flags %x, expected %x\n", expected.index, tile->lane_sum_flags, expected.flags);
      }
      lane_expected.pop_front();
    }

    // Check the node sum
    bool node_due = !node_expected.empty() && node_expected.front().due == edge;
    if (tile->node_sum_valid != node_due) {
      node_tally.fail("node_sum_valid is %llu, expected %llu", edge, tile->node_sum_valid, node_due);
    }
    if (node_due) {
      const Expected& expected = node_expected.front();
      if (tile->node_sum == expected.value && tile->node_sum_flags == expected.flags) {
        node_tally.passed++;
      } else {
        node_tally.fail("node sum %016llx, expected %016llx", edge, tile->node_sum, expected.value);
        std::printf("     case %zu: flags %x, expected %x\n", expected.index, tile->node_sum_flags, expected.flags);
      }
      node_expected.pop_front();
    }

    if (tile->scan_out != 0) {
      lane_tally.fail("scan_out is %llx, expected %llx", edge, tile->scan_out, 0);
    }

    // Leave garbage on the beat inputs between beats
    bool lane_done = lane_index >= lane_cases.size();
    tile->rst_n = 1;
    tile->lane_valid = 0;
    tile->lane_last = 0;
    tile->lane_active = chance(0.5);
    tile->lane_data = rng();

    // Start the next lane case
    if (!lane_done && !in_case && !abort_pending && reset_left == 0 && edge >= earliest_edge) {
      in_case = true;
      beat_index = 0;
      static const double bubble_rates[] = {0.0, 0.0, 0.0, 0.1, 0.3, 0.6};
      bubble_rate = bubble_rates[pick(0, 5)];
    }

    // Drive a beat or the last of a case
    if (in_case && !chance(bubble_rate)) {
      LaneCase& current = lane_cases[lane_index];
      size_t length = current.beats.size();
      bool last = beat_index + 1 >= length;

      // Count the starts at the earliest allowed edge
      if (beat_index == 0) {
        minimum_gaps += edge == gap_edge;
        starts_after_reset += edge == release_edge;
      }

      if (length > 0) {
        tile->lane_valid = 1;
        tile->lane_active = current.beats[beat_index].active;
        tile->lane_data = current.beats[beat_index].data;
        beat_index++;
        beats_sent++;
      }
      if (last) {
        bool send_last = !current.abort || chance(0.5);
        tile->lane_last = send_last;
        if (!current.abort) {
          lane_expected.push_back({edge + 12, current.value, current.flags, lane_index});
          gap_edge = edge + 9;
          earliest_edge = gap_edge + (chance(0.6) ? 0 : pick(1, 5));
        } else {
          reset_start = edge + pick(0, send_last ? 11 : 6);
          abort_pending = true;
          aborts++;
        }
        in_case = false;
        lane_index++;
      }
    }

    // Issue a node add
    if (node_index < node_cases.size() && !abort_pending && reset_left == 0 && chance(0.06)) {
      const NodeCase& current = node_cases[node_index];
      tile->node_valid = 1;
      tile->node_a = current.a;
      tile->node_b = current.b;
      tile->node_flags = current.flags;
      node_expected.push_back({edge + 4, current.value, current.sum_flags, node_index});
      node_index++;
    } else {
      tile->node_valid = 0;
      tile->node_a = rng();
      tile->node_b = rng();
      tile->node_flags = static_cast<uint8_t>(rng() & 7);
    }

    // Reset the tile after an abandoned case
    if (abort_pending && edge >= reset_start) {
      abort_pending = false;
      reset_left = pick(1, 3);
      resets++;
    }
    previous_reset = reset_left > 0;
    if (reset_left > 0) {
      tile->rst_n = 0;
      reset_left--;
      if (reset_left == 0) {
        release_edge = edge + 1;
        earliest_edge = chance(0.5) ? release_edge : edge + pick(2, 12);
      }
    }

    tile->eval();
    tile->clk = 0;
    tile->eval();

    if (lane_done && node_index >= node_cases.size() && lane_expected.empty() && node_expected.empty()) {
      break;
    }
    if (lane_index >= next_report) {
      std::printf("  edge %llu: lane case %zu, node case %zu, %llu failed so far\n",
                  static_cast<unsigned long long>(edge), lane_index, node_index,
                  static_cast<unsigned long long>(lane_tally.failed + node_tally.failed));
      next_report += 250;
    }
  }
  tile->final();

  if (edge >= edge_limit) {
    lane_tally.fail("time-out after %llu edges, %llu lane cases left", edge, edge, lane_cases.size() - lane_index);
  }

  std::printf("FIGURE lane_sums_checked %llu\n", static_cast<unsigned long long>(lane_tally.passed + lane_tally.failed));
  std::printf("FIGURE node_sums_checked %llu\n", static_cast<unsigned long long>(node_tally.passed + node_tally.failed));
  std::printf("FIGURE beats %llu\n", static_cast<unsigned long long>(beats_sent));
  std::printf("FIGURE minimum_gap_starts %llu\n", static_cast<unsigned long long>(minimum_gaps));
  std::printf("FIGURE aborted_reductions %llu\n", static_cast<unsigned long long>(aborts));
  std::printf("FIGURE resets %llu\n", static_cast<unsigned long long>(resets));
  std::printf("FIGURE starts_in_first_cycle_after_reset %llu\n", static_cast<unsigned long long>(starts_after_reset));
  std::printf("FIGURE results_dropped_by_reset %llu\n", static_cast<unsigned long long>(dropped));
  std::printf("FIGURE edges %llu\n", static_cast<unsigned long long>(edge));
  std::printf("lane: %llu passed, %llu failed\n", static_cast<unsigned long long>(lane_tally.passed),
              static_cast<unsigned long long>(lane_tally.failed));
  std::printf("node: %llu passed, %llu failed\n", static_cast<unsigned long long>(node_tally.passed),
              static_cast<unsigned long long>(node_tally.failed));
  uint64_t failed = lane_tally.failed + node_tally.failed;
  std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(lane_tally.passed + node_tally.passed),
              static_cast<unsigned long long>(failed));
  return failed == 0 ? 0 : 1;
}
