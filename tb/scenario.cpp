// Test case description

#include "scenario.h"

#include "monitor.h"

#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>

namespace lnic {

std::string load_scenario(const std::string &path, Scenario &scenario) {
  std::ifstream input(path);
  if (!input) return "cannot open " + path;

  std::string line;
  int number = 0;
  bool random_skew = false;
  double skew_range = 0;
  while (std::getline(input, line)) {
    number++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream words(line);
    std::string key;
    if (!(words >> key)) continue;

    std::vector<std::string> rest;
    std::string word;
    while (words >> word) rest.push_back(word);
    auto number_at = [&](size_t index, double &value) {
      if (index >= rest.size()) return false;
      const std::string &text = rest[index];
      if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
        char *end = nullptr;
        value = static_cast<double>(std::strtoull(text.c_str() + 2, &end, 16));
        return end && *end == 0;
      }
      std::istringstream parse(text);
      return static_cast<bool>(parse >> value) && parse.eof();
    };
    auto integer = [&](int &target) {
      double value;
      if (rest.size() != 1 || !number_at(0, value)) return false;
      target = static_cast<int>(value);
      return true;
    };
    auto real = [&](double &target) { return rest.size() == 1 && number_at(0, target); };
    auto pair = [&](int &low, int &high) {
      double a, b;
      if (rest.size() != 2 || !number_at(0, a) || !number_at(1, b)) return false;
      low = static_cast<int>(a);
      high = static_cast<int>(b);
      return true;
    };

    auto ring_log = [&](int &low, int &high) {
      double a, b;
      if (rest.size() == 1 && number_at(0, a)) b = a;
      else if (!(rest.size() == 2 && number_at(0, a) && number_at(1, b))) return false;
      low = static_cast<int>(a);
      high = static_cast<int>(b);
      return low >= 2 && high <= 15 && low <= high;
    };

    bool good = true;
    if (key == "name") {
      good = rest.size() == 1;
      if (good) scenario.name = rest[0];
    } else if (key == "seed") {
      int seed = 0;
      good = integer(seed);
      scenario.seed = static_cast<uint32_t>(seed);
    } else if (key == "time_limit_us") {
      good = real(scenario.time_limit_us);
    } else if (key == "settle_us") {
      good = real(scenario.settle_us);
    } else if (key == "host_ppm") {
      good = real(scenario.host_ppm);
    } else if (key == "fpga_ppm") {
      good = real(scenario.fpga_ppm);
    } else if (key == "phy_ppm") {
      good = rest.size() == 6;
      for (size_t i = 0; good && i < 6; i++) good = number_at(i, scenario.phy_ppm[i]);
    } else if (key == "lane_skew_ps") {
      if (rest.size() == 2 && rest[0] == "random") {
        random_skew = true;
        good = number_at(1, skew_range);
      } else {
        good = rest.size() == 17;
        for (size_t i = 0; good && i < 17; i++) good = number_at(i, scenario.lane_skew_ps[i]);
      }
    } else if (key == "ports") {
      good = integer(scenario.ports) && scenario.ports >= 1 && scenario.ports <= 6;
    } else if (key == "traffic_ports") {
      good = !rest.empty();
      for (size_t i = 0; good && i < rest.size(); i++) {
        double port = -1;
        good = number_at(i, port) && port >= 0 && port < 6;
        if (good) scenario.traffic_ports.push_back(static_cast<int>(port));
      }
    } else if (key == "rx_descriptors") {
      good = integer(scenario.rx_descriptors) && scenario.rx_descriptors >= 1;
    } else if (key == "rx_headers") {
      // rx_headers tcp|udp: received frames carry random addresses and ports
      good = rest.size() == 1 && (rest[0] == "tcp" || rest[0] == "udp");
      if (good) scenario.rx_protocol = rest[0] == "tcp" ? 6 : 17;
    } else if (key == "limit_rx_drops") {
      // limit_rx_drops MAX: at most MAX received frames missing at the host on every port that carries frames
      CoverageGoal goal;
      goal.kind = "rx_drops";
      good = rest.size() == 1 && number_at(0, goal.high) && goal.high >= 0;
      if (good) scenario.goals.push_back(goal);
    } else if (key == "tx_queues_per_port") {
      good = integer(scenario.tx_queues_per_port);
    } else if (key == "tx_ring_log") {
      good = ring_log(scenario.tx_ring_log, scenario.tx_ring_log_max);
    } else if (key == "tx_queue_stride") {
      good = integer(scenario.tx_queue_stride) && scenario.tx_queue_stride >= 1 &&
             scenario.tx_queue_stride * scenario.tx_queues_per_port * 6 <= 4096;
    } else if (key == "tx_queue_base") {
      good = integer(scenario.tx_queue_base) && scenario.tx_queue_base >= 0 && scenario.tx_queue_base < 4096;
    } else if (key == "tx_lengths" || key == "rx_lengths") {
      // Lengths taken in turn, in place of the random range
      std::vector<int> &lengths = key == "tx_lengths" ? scenario.tx_lengths : scenario.rx_lengths;
      good = !rest.empty();
      for (size_t i = 0; good && i < rest.size(); i++) {
        double value;
        good = number_at(i, value) && value >= 14 && value <= 1518;
        if (good) lengths.push_back(static_cast<int>(value));
      }
    } else if (key == "short_completions") {
      // short_completions MAX: reads of up to MAX bytes are answered with short completions,
      // and those due within 32 host cycles share a record packet
      good = integer(scenario.short_completion_max) && scenario.short_completion_max >= 1 &&
             scenario.short_completion_max <= 32;
      scenario.pack_short_completions = true;
    } else if (key == "traffic_delay_us") {
      good = real(scenario.traffic_delay_us);
    } else if (key == "tx_frames") {
      good = integer(scenario.tx_frames);
    } else if (key == "tx_length") {
      good = pair(scenario.tx_length_min, scenario.tx_length_max);
    } else if (key == "tx_bad_length_every") {
      good = integer(scenario.tx_bad_length_every);
    } else if (key == "tx_batch") {
      good = integer(scenario.tx_batch) && scenario.tx_batch >= 1;
    } else if (key == "tx_post_all") {
      int flag = 0;
      good = integer(flag);
      scenario.tx_post_all = flag != 0;
    } else if (key == "tx_gap_cycles") {
      good = integer(scenario.tx_gap_cycles);
    } else if (key == "rx_frames") {
      good = integer(scenario.rx_frames);
    } else if (key == "rx_length") {
      good = pair(scenario.rx_length_min, scenario.rx_length_max);
    } else if (key == "rx_queues_per_port") {
      good = integer(scenario.rx_queues_per_port);
    } else if (key == "rx_ring_log") {
      good = ring_log(scenario.rx_ring_log, scenario.rx_ring_log_max);
    } else if (key == "rx_buffer") {
      good = integer(scenario.rx_buffer);
    } else if (key == "cq_ring_log") {
      good = ring_log(scenario.cq_ring_log, scenario.cq_ring_log_max);
    } else if (key == "eq_ring_log") {
      good = ring_log(scenario.eq_ring_log, scenario.eq_ring_log_max);
    } else if (key == "use_events") {
      int flag = 0;
      good = integer(flag);
      scenario.use_events = flag != 0;
    } else if (key == "tx_doorbell_pace") {
      good = pair(scenario.tx_pace_min, scenario.tx_pace_max) && scenario.tx_pace_min >= 1 &&
             scenario.tx_pace_max >= scenario.tx_pace_min;
    } else if (key == "poll_reads") {
      good = integer(scenario.poll_reads);
    } else if (key == "poll_target") {
      static const char *managers[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
      double queue = -1;
      int manager = -1;
      if (rest.size() == 2)
        for (int m = 0; m < 5; m++)
          if (rest[0] == managers[m]) manager = m;
      good = manager >= 0 && number_at(1, queue) && queue >= 0;
      if (good) scenario.poll_targets.emplace_back(manager, static_cast<int>(queue));
    } else if (key == "tx_latency_limit_us") {
      good = real(scenario.tx_latency_limit_us);
    } else if (key == "require_pairs") {
      // require_pairs MANAGER FIRST SECOND LOW HIGH, operations by name or any
      CoverageGoal goal;
      goal.kind = "pairs";
      static const char *managers[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
      goal.manager = -1;
      if (rest.size() == 5) {
        for (int m = 0; m < 5; m++)
          if (rest[0] == managers[m]) goal.manager = m;
        goal.first = qm_op_from_name(rest[1]);
        goal.second = qm_op_from_name(rest[2]);
      }
      good = goal.manager >= 0 && goal.first >= -1 && goal.second >= -1 && number_at(3, goal.low) &&
             number_at(4, goal.high) && goal.high <= QmMonitor::kMaxGap;
      if (good) scenario.goals.push_back(goal);
    } else if (key == "require_drain_doorbell") {
      CoverageGoal goal;
      goal.kind = "drain_doorbell";
      good = rest.size() == 2 && number_at(0, goal.low) && number_at(1, goal.high) && goal.high <= QmMonitor::kMaxGap;
      if (good) scenario.goals.push_back(goal);
    } else if (key == "require_bridge_after_release") {
      CoverageGoal goal;
      goal.kind = "bridge_release";
      good = rest.size() == 1 && number_at(0, goal.high);
      if (good) scenario.goals.push_back(goal);
    } else if (key == "event_queues") {
      good = integer(scenario.event_queues) && scenario.event_queues >= 1 && scenario.event_queues <= 6;
    } else if (key == "update_every") {
      good = integer(scenario.update_every) && scenario.update_every >= 1;
    } else if (key == "rx_ifg_bytes") {
      good = integer(scenario.rx_ifg_bytes) && scenario.rx_ifg_bytes >= 12;
    } else if (key == "rx_feed_cycles") {
      good = integer(scenario.rx_feed_cycles) && scenario.rx_feed_cycles >= 1 && scenario.rx_feed_cycles <= 64;
    } else if (key == "require_rate") {
      // require_rate tx|rx FRAMES_PER_SECOND, each port in use
      CoverageGoal goal;
      goal.kind = "rate";
      good = rest.size() == 2 && (rest[0] == "tx" || rest[0] == "rx") && number_at(1, goal.low);
      if (good) {
        goal.name = rest[0];
        scenario.goals.push_back(goal);
      }
    } else if (key == "require_line_rate") {
      // require_line_rate tx|rx PPM: each port in use carries its frames within PPM of their own line time
      CoverageGoal goal;
      goal.kind = "line_rate";
      good = rest.size() == 2 && (rest[0] == "tx" || rest[0] == "rx") && number_at(1, goal.low);
      if (good) {
        goal.name = rest[0];
        scenario.goals.push_back(goal);
      }
    } else if (key == "require_count") {
      // require_count CHECK MIN, the check named as in the tally with underscores for spaces
      CoverageGoal goal;
      goal.kind = "count";
      good = rest.size() == 2 && number_at(1, goal.low);
      if (good) {
        goal.name = rest[0];
        for (auto &c : goal.name)
          if (c == '_') c = ' ';
        scenario.goals.push_back(goal);
      }
    } else if (key == "limit_count") {
      // limit_count CHECK MAX, at most MAX passes of the named check
      CoverageGoal goal;
      goal.kind = "limit";
      good = rest.size() == 2 && number_at(1, goal.high);
      if (good) {
        goal.name = rest[0];
        for (auto &c : goal.name)
          if (c == '_') c = ' ';
        scenario.goals.push_back(goal);
      }
    } else if (key == "require_arm_delay") {
      CoverageGoal goal;
      goal.kind = "arm_delay";
      good = rest.size() == 2 && number_at(0, goal.low) && number_at(1, goal.high) && goal.high <= 6.0;
      if (good) scenario.goals.push_back(goal);
    } else if (key == "require_progress") {
      // require_progress WINDOW_US MIN, entries every untouched queue takes after the first stall
      double window = 0, least = 0;
      good = rest.size() == 2 && number_at(0, window) && number_at(1, least) && window > 0 && least >= 1;
      scenario.progress_window_us = window;
      scenario.progress_min = static_cast<int>(least);
    } else if (key == "check_event_order") {
      int flag = 0;
      good = integer(flag);
      scenario.check_event_order = flag != 0;
    } else if (key == "expect_failure") {
      good = !rest.empty();
      for (size_t i = 0; i < rest.size(); i++) scenario.expected_failure += (i ? " " : "") + rest[i];
    } else if (key == "tx_special_lengths") {
      good = !rest.empty();
      for (size_t i = 0; good && i < rest.size(); i++) {
        double value;
        good = number_at(i, value) && value >= 0 && value <= 65535;
        if (good) scenario.tx_special_lengths.push_back(static_cast<int>(value));
      }
    } else if (key == "tx_checksum_every") {
      good = integer(scenario.tx_checksum_every) && scenario.tx_checksum_every >= 0;
    } else if (key == "rx_runt_every") {
      good = integer(scenario.rx_runt_every) && scenario.rx_runt_every >= 0;
    } else if (key == "rx_buffer_guards") {
      int flag = 0;
      good = integer(flag);
      scenario.rx_buffer_guards = flag != 0;
    } else if (key == "rx_queue_offset") {
      // rx_queue_offset PORT OFFSET: that port's RX_QUEUE_OFFSET, its queues from OFFSET up to 1,023
      good = pair(scenario.rx_offset_port, scenario.rx_offset) && scenario.rx_offset_port >= 0 &&
             scenario.rx_offset_port < 6 && scenario.rx_offset >= 0 && scenario.rx_offset <= 1023;
    } else if (key == "check_rx_timestamps") {
      // check_rx_timestamps FLAG [SKEW_NS]: a skew moves the expected time, to plant a latency fault
      double flag = 0;
      good = (rest.size() == 1 || rest.size() == 2) && number_at(0, flag) &&
             (rest.size() == 1 || number_at(1, scenario.rx_timestamp_skew_ns));
      scenario.check_rx_timestamps = flag != 0;
    } else if (key == "check_every_rx_timestamp") {
      int flag = 0;
      good = integer(flag);
      scenario.check_every_rx_timestamp = flag != 0;
    } else if (key == "cold_watch_us") {
      good = real(scenario.cold_watch_us) && scenario.cold_watch_us >= 0;
    } else if (key == "own_completion_queues") {
      int flag = 0;
      good = integer(flag);
      scenario.own_completion_queues = flag != 0;
    } else if (key == "cold_active_limit_cycles") {
      good = integer(scenario.cold_active_limit_cycles) && scenario.cold_active_limit_cycles > 0;
    } else if (key == "require_cancelled") {
      good = integer(scenario.require_cancelled) && scenario.require_cancelled > 0;
    } else if (key == "check_cold_drops") {
      // check_cold_drops FLAG [SKEW]: a skew moves the expected count, to plant a fault
      double flag = 0, skew = 0;
      good = (rest.size() == 1 || rest.size() == 2) && number_at(0, flag) && (rest.size() == 1 || number_at(1, skew));
      scenario.check_cold_drops = flag != 0;
      scenario.cold_drops_skew = static_cast<int>(skew);
    } else if (key == "repair_bound_cycles") {
      good = integer(scenario.repair_bound_cycles) && scenario.repair_bound_cycles > 0;
    } else if (key == "read_latency") {
      good = pair(scenario.read_latency, scenario.read_latency_spread);
    } else if (key == "at") {
      FaultStep step;
      good = rest.size() >= 2 && number_at(0, step.at_us);
      if (good) {
        step.kind = rest[1];
        // A queue manager may be named (txq, rxq, txcq, rxcq, eq) in place of its number
        static const char *managers[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
        for (size_t i = 2; good && i < rest.size(); i++) {
          double value = -1;
          for (int m = 0; m < 5; m++)
            if (rest[i] == managers[m]) value = m;
          good = value >= 0 || number_at(i, value);
          step.args.push_back(value);
        }
        scenario.faults.push_back(step);
      }
    } else {
      good = false;
    }
    if (!good) return path + ":" + std::to_string(number) + ": cannot parse '" + line + "'";
  }

  if (scenario.tx_queue_base + scenario.tx_queue_stride * scenario.tx_queues_per_port * scenario.ports > 4096)
    return path + ": transmit queues run past 4,095";
  if (random_skew) {
    std::mt19937 random(scenario.seed * 7919u + 1);
    std::uniform_real_distribution<double> spread(0, skew_range);
    for (auto &skew : scenario.lane_skew_ps) skew = spread(random);
  }
  if (scenario.tx_queue_base + scenario.tx_queue_stride * (scenario.tx_queues_per_port * 6 - 1) >= 4096)
    return path + ": transmit queues run past 4,095";
  if (scenario.name.empty()) return path + ": no name";
  if (scenario.own_completion_queues &&
      (scenario.ports * scenario.tx_queues_per_port > 1024 || scenario.ports * scenario.rx_queues_per_port > 1024))
    return path + ": more than 1,024 completion queues of one kind";
  if (scenario.rx_descriptors > (1 << scenario.rx_ring_log))
    return path + ": rx_descriptors " + std::to_string(scenario.rx_descriptors) + " exceeds the smallest receive ring";
  for (int port : scenario.traffic_ports)
    if (port >= scenario.ports) return path + ": traffic port " + std::to_string(port) + " is not in use";
  return "";
}

}  // namespace lnic
