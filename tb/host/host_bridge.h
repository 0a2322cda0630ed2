// Host-bridge transaction layer
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "host_memory.h"
#include "link_end.h"

namespace lnic {

struct BridgeConfig {
  int read_latency = 140;          // host cycles from request to first completion flit
  int read_latency_spread = 20;    // random extra latency
  bool reorder_reads = true;
  int records_per_packet = 16;
  int read_completion_split = 256; // bytes per completion packet
  int short_completion_max = 16;   // longest read answered with a short completion, at most 32
  bool pack_short_completions = false;  // short completions due within a gather window share one record packet
  int short_gather_cycles = 32;
};

struct BridgeCounters {
  uint64_t memory_writes = 0;
  uint64_t memory_write_bytes = 0;
  uint64_t short_writes = 0;
  uint64_t interrupts = 0;
  uint64_t read_requests = 0;
  uint64_t read_bytes = 0;
  uint64_t register_writes = 0;
  uint64_t register_reads = 0;
  uint64_t short_completions = 0;
  uint64_t shared_short_completions = 0;  // sent in a record packet with another short completion
};

class HostBridge {
 public:
  using ReadDone = std::function<void(int status, uint32_t data)>;

  HostBridge(LinkEnd &link, HostMemory &memory, const BridgeConfig &config, uint32_t seed);

  // Driver side
  void reg_write(uint32_t address, uint32_t data);
  void reg_read(uint32_t address, ReadDone done);
  bool registers_idle() const;
  size_t reads_outstanding() const { return register_reads_.size(); }
  bool link_stalled() const { return link_.stalled(); }

  std::function<void(uint64_t address, const std::vector<uint8_t> &data, bool is_short)> on_memory_write;
  std::function<void(uint64_t address, int length)> on_memory_read;
  std::function<void(int vector)> on_interrupt;
  std::function<void(const std::string &)> on_error;
  // The link is active for the first time since a cold reset
  std::function<void()> on_active_after_cold;

  // One host-bridge cycle
  void tick();

  // Faults
  void set_read_latency(int cycles, int spread) {
    config_.read_latency = cycles;
    config_.read_latency_spread = spread;
  }
  void cold_reset();

  const BridgeCounters &counters() const { return counters_; }
  // Read completions sent after two or more link losses since their request
  uint64_t stale_answers() const { return stale_answers_; }

 private:
  struct PendingRead {
    uint64_t losses;  // retrains and link downs of the host end when the request arrived
    uint64_t due;
    int tag;
    int length;
    uint64_t address;
  };

  void deliver(const Packet &packet);
  void handle_records(const Packet &packet);
  void answer_read(const PendingRead &read);
  void send_short_completions();
  void error(const std::string &text);
  void mark_active();

  LinkEnd &link_;
  HostMemory &memory_;
  BridgeConfig config_;
  std::mt19937 random_;
  uint64_t cycle_ = 0;
  bool cold_pending_ = false;

  std::vector<uint64_t> posted_records_;
  std::vector<uint64_t> nonposted_records_;
  std::deque<uint64_t> nonposted_after_;  // posted records queued ahead of each read
  uint64_t posted_queued_ = 0;
  uint64_t posted_submitted_ = 0;
  uint64_t posted_numbered_ = 0;
  std::deque<size_t> posted_packet_records_;  // records in each posted packet not yet known numbered
  std::map<int, ReadDone> register_reads_;
  int next_read_tag_ = 0;
  std::deque<PendingRead> reads_;
  std::vector<std::vector<uint64_t>> short_answers_;  // records of each short completion gathered
  uint64_t short_gather_end_ = 0;

  BridgeCounters counters_;
  uint64_t stale_answers_ = 0;
};

}  // namespace lnic
