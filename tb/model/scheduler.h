// Transmit scheduler reference model
#pragma once

#include <array>
#include <bitset>
#include <cstdint>

namespace lnic {

class SchedulerModel {
 public:
  static constexpr int kQueues = 4096;
  static constexpr int kGroups = 64;

  SchedulerModel();

  void reset();
  void channel_update(int queue, bool empty);
  void set_enable(int queue, bool on);
  void set_group_sets(int group, uint8_t sets) { group_sets_[group] = sets; }

  bool enabled(int queue) const { return enabled_[queue]; }
  uint8_t group_sets(int group) const { return group_sets_[group]; }
  bool active(int queue) const { return active_[queue]; }

  // Next queue in round-robin order from the last one served, or -1
  int next_grant(uint8_t open_sets);

 private:
  std::bitset<kQueues> enabled_;
  std::bitset<kQueues> active_;
  std::array<uint8_t, kGroups> group_sets_{};
  int last_served_ = kQueues - 1;
};

}  // namespace lnic
