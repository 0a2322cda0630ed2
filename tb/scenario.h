// Test case description
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace lnic {

struct FaultStep {
  double at_us = 0;
  std::string kind;
  std::vector<double> args;
};

// Coverage a case demands from the queue-manager monitor
struct CoverageGoal {
  std::string kind;  // pairs, drain_doorbell, arm_delay, count
  std::string name;
  int manager = 0;
  int first = -1;
  int second = -1;
  double low = 0;
  double high = 0;
};

struct Scenario {
  std::string name;
  uint32_t seed = 1;
  double time_limit_us = 3000;
  double settle_us = 200;

  // Clocks
  double host_ppm = 0;
  double fpga_ppm = 0;
  std::vector<double> phy_ppm = std::vector<double>(6, 0.0);
  std::vector<double> lane_skew_ps = std::vector<double>(17, 0.0);

  // Workload
  int ports = 6;
  std::vector<int> traffic_ports;  // ports in use that carry frames, all of them when empty
  int tx_queues_per_port = 1;
  int tx_queue_stride = 1;      // distance between transmit queue numbers, 64 puts each in its own group
  int tx_queue_base = 0;        // number of the first transmit queue
  double traffic_delay_us = 0;  // quiet time after configuration in which register steps can land
  int tx_ring_log = 4;  // ring sizes run from the first log2 size to the second across the queues
  int tx_ring_log_max = 4;
  int tx_frames = 4;
  int tx_length_min = 60;
  int tx_length_max = 128;
  int tx_bad_length_every = 0;
  int tx_batch = 1000;
  bool tx_post_all = false;  // every transmit frame posted in the first round, a batch at a time
  int tx_gap_cycles = 0;
  int rx_frames = 4;
  int rx_length_min = 60;
  int rx_length_max = 128;
  std::vector<int> tx_lengths;  // frame lengths taken in turn in place of the range, per direction
  std::vector<int> rx_lengths;
  int rx_queues_per_port = 1;
  int rx_ring_log = 4;
  int rx_ring_log_max = 4;
  int rx_buffer = 2048;
  int rx_descriptors = 0;  // descriptors posted on each receive ring at the start, 0 for a full ring
  int rx_protocol = 0;     // 6 or 17 gives TCP or UDP frames with random addresses and ports
  int rx_ifg_bytes = 12;  // idle bytes the PHYs leave between received frames
  int rx_feed_cycles = 64;  // host cycles between looks at the PHYs' receive backlog
  int cq_ring_log = 6;
  int cq_ring_log_max = 6;
  int eq_ring_log = 6;
  int eq_ring_log_max = 6;
  bool use_events = true;
  int event_queues = 6;  // completion queue p raises its events in event queue p modulo this
  bool own_completion_queues = false;  // each transmit and receive queue completes into a queue of its own
  int update_every = 1;  // receive doorbells and consumer returns wait for this many entries
  std::vector<int> tx_special_lengths;  // descriptor lengths used in turn for every tx_bad_length_every-th frame
  int tx_checksum_every = 0;            // every n-th descriptor asks for a checksum, in turn inside or past the frame
  int rx_runt_every = 0;                // a runt follows every n-th received frame of a port
  bool rx_buffer_guards = false;        // guard bytes after every receive buffer
  int rx_offset_port = -1;              // port whose RX_QUEUE_OFFSET is set apart
  int rx_offset = 0;
  bool check_rx_timestamps = false;     // receive stamps against the PTP time at the pins
  double rx_timestamp_skew_ns = 0;      // added to the expected receive stamp
  bool check_every_rx_timestamp = false;  // a delivered frame whose stamp cannot be judged fails

  int tx_pace_min = 0;  // host cycles from one doorbell of a queue to its next, swept
  int tx_pace_max = 0;
  int poll_reads = 0;   // host cycles between random queue-register reads, 0 for none
  std::vector<std::pair<int, int>> poll_targets;  // (manager, queue), all queues in use when empty
  double tx_latency_limit_us = 0;

  // Host bridge
  int read_latency = 140;
  int read_latency_spread = 20;
  int short_completion_max = 16;  // longest read answered with a short completion
  bool pack_short_completions = false;

  bool check_event_order = false;  // every event must find its completions in host memory

  // After a cold restart the driver enables its old completion and event queues with pointers
  // kept as soon as the link is active, and no write may land for this long before it sets up again
  double cold_watch_us = 0;

  // Cold restarts timed by the taps: the longest time from a cold status to ACTIVE, the least
  // number of cancelled completions that a restart in the traffic must hand to the completion
  // writer, and CPL_DROPS at every start against the completions that the managers refused
  int cold_active_limit_cycles = 0;
  int require_cancelled = 0;
  bool check_cold_drops = false;
  int cold_drops_skew = 0;  // added to the expected CPL_DROPS, to plant a fault

  // After the first stall step every queue it leaves alone must take this many entries in the window
  double progress_window_us = 0;
  int progress_min = 0;
  std::string expected_failure;  // a planted fault whose check must fire
  int repair_bound_cycles = 0;   // longest repair of a packet with a flipped header, 0 for no check

  std::vector<FaultStep> faults;
  std::vector<CoverageGoal> goals;

  bool carries(int port) const {
    if (port >= ports) return false;
    if (traffic_ports.empty()) return true;
    for (int used : traffic_ports)
      if (used == port) return true;
    return false;
  }
};

// log2 size of the ring of queue number index, spread over the case's range
inline int ring_log_of(int low, int high, int index) { return low + index % (high - low + 1); }

// Returns an empty string on success, else the first error
std::string load_scenario(const std::string &path, Scenario &scenario);

}  // namespace lnic
