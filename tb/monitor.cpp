// Queue-manager and reset monitor

#include "monitor.h"

#include <cstdio>

namespace lnic {

namespace {

const char *const kOpNames[QOP_COUNT] = {"none",     "read", "write", "doorbell", "dequeue", "enqueue",
                                         "complete", "arm",  "init",  "cancel",   "return"};

}  // namespace

const char *qm_op_name(int op) { return op >= 0 && op < QOP_COUNT ? kOpNames[op] : "?"; }

int qm_op_from_name(const std::string &name) {
  if (name == "any") return -1;
  for (int op = 1; op < QOP_COUNT; op++)
    if (name == kOpNames[op]) return op;
  return -2;
}

std::string domain_name(int domain) {
  switch (domain) {
    case DOMAIN_CORE: return "core";
    case DOMAIN_LINK_RX: return "link_rx";
    case DOMAIN_LINK_TX: return "link_tx";
    case DOMAIN_ETH_TX: return "eth_tx";
  }
  return "eth_rx" + std::to_string(domain - DOMAIN_ETH_RX);
}

void QmMonitor::issue(int manager, int queue, int op, uint32_t value, int count, uint64_t cycle) {
  if (core_in_reset_) {
    requests_in_reset_++;
    if (on_error) on_error(std::string("queue manager took a request during the core reset"));
  }
  if (waiting_first_) {
    waiting_first_ = false;
    first_after_reset_ = static_cast<int64_t>(cycle - reset_release_cycle_);
  }

  if (op == QOP_ARM && !(value >> 31)) op = QOP_RETURN;
  if (manager == trace_manager && queue == trace_queue)
    std::printf("     qm %d queue %d: cycle %llu %s 0x%08x taken\n", manager, queue, static_cast<unsigned long long>(cycle),
                qm_op_name(op), value);

  // Count the pair this operation closes with the previous one on the same queue
  QueueTrack &entry = track(manager, queue);
  if (entry.have_last) {
    uint64_t gap = cycle - entry.last_cycle - 1;
    if (gap <= static_cast<uint64_t>(kMaxGap)) pairs_[manager][entry.last_op][op][gap]++;
  }
  entry.have_last = true;
  entry.last_op = op;
  entry.last_cycle = cycle;
  entry.in_flight.push_back(Taken{op, value, count, cycle});

}

void QmMonitor::answer(int manager, int queue, int op, int status, int count, int pointer, bool raise_event,
                       int producer, int consumer, uint64_t cycle) {
  QueueTrack &entry = track(manager, queue);
  if (op == QOP_ARM && !entry.in_flight.empty() && entry.in_flight.front().op == QOP_RETURN) op = QOP_RETURN;
  if (manager == trace_manager && queue == trace_queue)
    std::printf("     qm %d queue %d: cycle %llu %s answered status %d count %d pointer %d event %d producer %d consumer %d\n",
                manager, queue, static_cast<unsigned long long>(cycle), qm_op_name(op), status, count, pointer,
                raise_event ? 1 : 0, producer, consumer);

  // Answers leave in pipeline order, so the oldest operation taken on the queue is this one
  if (entry.in_flight.empty() || entry.in_flight.front().op != op) {
    char text[160];
    std::snprintf(text, sizeof text, "monitor: answer of %s on queue %d of manager %d matches no operation taken",
                  qm_op_name(op), queue, manager);
    if (on_error) on_error(text);
    entry.in_flight.clear();
    return;
  }
  Taken taken = entry.in_flight.front();
  entry.in_flight.pop_front();
  (void)cycle;

  bool accepted = status == 0;
  if (op == QOP_DEQUEUE && accepted && count > 0 && producer == consumer) {
    entry.drained = true;
    entry.drain_cycle = taken.cycle;
  }
  if (op == QOP_DOORBELL && accepted && entry.drained) {
    entry.drained = false;
    uint64_t gap = taken.cycle - entry.drain_cycle - 1;
    if (gap <= static_cast<uint64_t>(kMaxGap)) drain_doorbells_[gap]++;
  }
  // Arm writes after the last commit, in 0.1 us bins. Judged at the answer, because a commit
  // taken just before the arm answers just before it too.
  if (manager >= 2 && op == QOP_ARM && entry.have_commit) {
    double delay_ps = static_cast<double>(taken.cycle - entry.commit_cycle) * core_period_ps;
    size_t bin = static_cast<size_t>(delay_ps / 100000.0);
    if (bin < arm_delays_.size()) arm_delays_[bin]++;
    arm_samples_++;
  }
  if (op == QOP_ENQUEUE && accepted && count > 0) {
    entry.have_commit = true;
    entry.commit_cycle = taken.cycle;
  }

  // Count the completion entries that CPL_DROPS must show
  if ((manager == 2 || manager == 3) && op == QOP_ENQUEUE && taken.count > count) {
    completions_refused_ += taken.count - count;
    if (!cold_restarts_.empty() && !cold_restarts_.back().reached_active)
      cold_restarts_.back().refused += taken.count - count;
  }
}

void QmMonitor::restart_step(int kind, int value, uint64_t cycle) {
  if (kind == 0) {
    ColdRestart restart;
    restart.start = cycle;
    cold_restarts_.push_back(restart);
    return;
  }
  if (cold_restarts_.empty()) {
    if (kind >= 4 && on_error) on_error("completion with ST_CANCELLED before any cold restart");
    return;
  }
  ColdRestart &restart = cold_restarts_.back();
  switch (kind) {
    case 1: restart.sweep_end = cycle; break;
    case 2: restart.work_done = cycle; break;
    case 3:
      if (restart.reached_active) break;
      restart.reached_active = true;
      restart.active = cycle;
      if (on_cold_active) on_cold_active(restart);
      break;
    case 4:
    case 5: {
      if (restart.reached_active) {
        char text[160];
        std::snprintf(text, sizeof text, "%s completion for queue %d with ST_CANCELLED %llu core cycles after ACTIVE",
                      kind == 4 ? "transmit" : "receive", value,
                      static_cast<unsigned long long>(cycle - restart.active));
        if (on_error) on_error(text);
        break;
      }
      if (kind == 4) {
        restart.tx_cancelled++;
        restart.tx_targets.insert(value);
      } else {
        restart.rx_cancelled++;
        restart.rx_targets.insert(value);
      }
      break;
    }
  }
}

void QmMonitor::domain_reset(int domain, bool level, uint64_t time_ps, uint64_t cycle) {
  if (!level) {
    resets_.push_back(ResetWindow{domain, time_ps, 0});
  } else {
    for (auto it = resets_.rbegin(); it != resets_.rend(); ++it) {
      if (it->domain == domain && it->released_ps == 0) {
        it->released_ps = time_ps;
        break;
      }
    }
  }
  if (domain == DOMAIN_ETH_TX) {
    eth_tx_in_reset_ = !level;
    eth_tx_edge_cycle_ = cycle;
  }
  if (domain == DOMAIN_CORE) {
    core_in_reset_ = !level;
    if (!level) {
      for (auto &manager : queues_) manager.clear();
      completions_refused_ = 0;
    } else {
      waiting_first_ = true;
      reset_release_cycle_ = cycle;
    }
  }
  if (on_reset) on_reset(domain, level);
}

void QmMonitor::bridge(bool answer, int status, uint64_t cycle) {
  if (!answer) {
    bridge_taken_.push_back(cycle);
    return;
  }
  if (bridge_taken_.empty()) {
    if (on_error) on_error("monitor: eth_tx bridge answered an access it never took");
    return;
  }
  uint64_t taken = bridge_taken_.front();
  bridge_taken_.pop_front();

  // The far side of the bridge leaves reset one eth_tx cycle after the domain, and the core
  // side sees that through four synchronizer flops, so an access taken up to 5 cycles after
  // the release still times out. Judge only accesses taken more than 8 cycles from an edge.
  bool near_edge = taken < eth_tx_edge_cycle_ + 8 && taken + 8 > eth_tx_edge_cycle_;
  bool after_release = !eth_tx_in_reset_ && taken >= eth_tx_edge_cycle_;
  if (status == 9) bridge_timeouts_++;
  char text[160];
  if (after_release && !near_edge && status != 0) {
    std::snprintf(text, sizeof text, "eth_tx bridge answered status %d to an access taken %llu cycles after the reset ended",
                  status, static_cast<unsigned long long>(taken - eth_tx_edge_cycle_));
    if (on_error) on_error(text);
  }
  if (eth_tx_in_reset_ && taken >= eth_tx_edge_cycle_ + 8 && (status != 9 || cycle - taken > 8)) {
    std::snprintf(text, sizeof text, "eth_tx bridge answered status %d after %llu cycles to an access taken during its reset",
                  status, static_cast<unsigned long long>(cycle - taken));
    if (on_error) on_error(text);
  }
  // Count the distance from the domain release, which is never later than the bridge's own
  if (after_release && eth_tx_edge_cycle_ > 0 && status == 0) {
    int64_t distance = static_cast<int64_t>(taken - eth_tx_edge_cycle_);
    if (bridge_closest_ < 0 || distance < bridge_closest_) bridge_closest_ = distance;
  }
}

int QmMonitor::pairs(int manager, int first, int second, int gap) const {
  int total = 0;
  for (int a = 0; a < QOP_COUNT; a++) {
    if (first >= 0 && a != first) continue;
    for (int b = 0; b < QOP_COUNT; b++) {
      if (second >= 0 && b != second) continue;
      total += pairs_[manager][a][b][gap];
    }
  }
  return total;
}

int QmMonitor::drain_doorbells(int gap) const { return drain_doorbells_[gap]; }

int QmMonitor::arm_delays(int bin) const {
  return bin >= 0 && bin < static_cast<int>(arm_delays_.size()) ? arm_delays_[bin] : 0;
}

}  // namespace lnic
