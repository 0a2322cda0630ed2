// Queue-manager and reset monitor
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace lnic {

// Operation codes of qm_op_e
enum QmOp : int {
  QOP_NONE = 0,
  QOP_REG_READ = 1,
  QOP_REG_WRITE = 2,
  QOP_DOORBELL = 3,
  QOP_DEQUEUE = 4,
  QOP_ENQUEUE = 5,
  QOP_COMPLETE = 6,
  QOP_ARM = 7,
  QOP_INIT = 8,
  QOP_CANCEL = 9,
  QOP_RETURN = 10,  // ARM with bit31 clear: the driver returns slots without arming
  QOP_COUNT = 11
};

const char *qm_op_name(int op);
int qm_op_from_name(const std::string &name);  // -1 for "any", -2 when unknown

// Domains as numbered by the reset taps of tb_top
enum ResetDomain : int { DOMAIN_CORE = 0, DOMAIN_LINK_RX = 1, DOMAIN_LINK_TX = 2, DOMAIN_ETH_TX = 3, DOMAIN_ETH_RX = 8 };
std::string domain_name(int domain);

// One cold restart as the link layer and the engines saw it, in core cycles
struct ColdRestart {
  uint64_t start = 0;
  uint64_t sweep_end = 0;
  uint64_t work_done = 0;
  uint64_t active = 0;
  bool reached_active = false;
  int tx_cancelled = 0;
  int rx_cancelled = 0;
  std::set<int> tx_targets;
  std::set<int> rx_targets;
  int refused = 0;  // completion entries refused by the managers from the cold status to ACTIVE

  int distinct_queues() const { return static_cast<int>(tx_targets.size() + rx_targets.size()); }
};

struct ResetWindow {
  int domain;
  uint64_t asserted_ps;
  uint64_t released_ps;  // 0 while still in reset
};

class QmMonitor {
 public:
  static constexpr int kMaxGap = 12;

  // Calls from the taps in tb_top
  void issue(int manager, int queue, int op, uint32_t value, int count, uint64_t cycle);
  void answer(int manager, int queue, int op, int status, int count, int pointer, bool raise_event, int producer,
              int consumer, uint64_t cycle);
  void domain_reset(int domain, bool level, uint64_t time_ps, uint64_t cycle);
  void bridge(bool answer, int status, uint64_t cycle);
  void restart_step(int kind, int value, uint64_t cycle);

  // Cold restarts in order, and the completion entries refused by the transmit and receive
  // completion managers since the last core reset
  const std::vector<ColdRestart> &cold_restarts() const { return cold_restarts_; }
  int completions_refused() const { return completions_refused_; }
  std::function<void(const ColdRestart &)> on_cold_active;

  // eth_tx bridge accesses: the closest one taken after a release of the eth_tx reset
  int64_t bridge_closest_after_release() const { return bridge_closest_; }
  int bridge_timeouts() const { return bridge_timeouts_; }

  // Operation pairs on one queue: count of (first, second) taken with gap idle cycles between
  int pairs(int manager, int first, int second, int gap) const;
  // Doorbells taken gap idle cycles after the dequeue that drained their ring
  int drain_doorbells(int gap) const;
  // Arm writes taken after the last completion committed to their queue, per 0.1 us bin
  int arm_delays(int bin) const;
  int arm_delay_samples() const { return arm_samples_; }
  const std::vector<ResetWindow> &resets() const { return resets_; }
  bool taps_seen() const { return !resets_.empty(); }
  uint64_t requests_during_reset() const { return requests_in_reset_; }
  // Cycles from the release of the last core reset to the first operation taken
  int64_t first_request_after_reset() const { return first_after_reset_; }

  double core_period_ps = 1e6 / 70.0;
  // Print every operation and answer of one queue (+qm_trace=MANAGER,QUEUE)
  int trace_manager = -1;
  int trace_queue = -1;
  std::function<void(const std::string &)> on_error;
  std::function<void(int domain, bool level)> on_reset;
  std::function<uint64_t()> now_ps;

 private:
  struct Taken {
    int op;
    uint32_t value;
    int count;
    uint64_t cycle;
  };
  struct QueueTrack {
    bool have_last = false;
    int last_op = 0;
    uint64_t last_cycle = 0;
    std::deque<Taken> in_flight;
    bool drained = false;
    uint64_t drain_cycle = 0;
    bool have_commit = false;
    uint64_t commit_cycle = 0;
  };

  QueueTrack &track(int manager, int queue) { return queues_[manager][queue]; }

  std::array<std::map<int, QueueTrack>, 5> queues_;
  std::array<std::array<std::array<std::array<int, kMaxGap + 1>, QOP_COUNT>, QOP_COUNT>, 5> pairs_{};
  std::array<int, kMaxGap + 1> drain_doorbells_{};
  std::array<int, 64> arm_delays_{};
  int arm_samples_ = 0;
  std::vector<ResetWindow> resets_;
  bool core_in_reset_ = true;
  uint64_t requests_in_reset_ = 0;
  bool waiting_first_ = false;
  uint64_t reset_release_cycle_ = 0;
  int64_t first_after_reset_ = -1;
  bool eth_tx_in_reset_ = true;
  uint64_t eth_tx_edge_cycle_ = 0;
  std::deque<uint64_t> bridge_taken_;
  int64_t bridge_closest_ = -1;
  int bridge_timeouts_ = 0;
  std::vector<ColdRestart> cold_restarts_;
  int completions_refused_ = 0;
};

}  // namespace lnic
