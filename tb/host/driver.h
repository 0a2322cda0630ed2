// Driver model: programs queues, posts work, reaps completions
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "../model/checker.h"
#include "../phy/rgmii_phy.h"
#include "../scenario.h"
#include "host_bridge.h"
#include "host_memory.h"

namespace lnic {

class Driver {
 public:
  Driver(const Scenario &scenario, HostBridge &bridge, HostMemory &memory, Checker &checker,
         std::vector<RgmiiPhy *> phys);

  // One host-bridge cycle
  void tick(bool link_active, uint64_t time_ps);

  bool finished() const { return phase_ == Phase::Done; }
  bool running() const { return phase_ >= Phase::Run; }
  bool traffic_done();
  const char *phase_name() const;
  void hold(bool on) { hold_ = on; }
  void interrupt(int vector);
  void restart(bool allow_stale_frames = true);
  void frame_aborted(int port, int sequence);
  int frames_posted() const { return tx_posted_total_; }
  int frames_injected() const { return rx_injected_total_; }

  // Register script steps from the case file
  void script_write(uint32_t address, uint32_t data) { write(address, data); }
  void script_read(uint32_t address, bool against_model, uint32_t expected, uint32_t mask);
  // Disable a transmit queue once it holds work, wait for quiesced, then enable it again,
  // on a new ring base when move is set
  void script_quiesce(int queue, bool move, int min_outstanding, double watch_us = 0);
  // A doorbell one entry past a full ring, once the queue is idle
  void script_overrange(int queue);
  // Stop returning slots and arming on a transmit completion or event queue, which then fills
  // and overflows while its entries are still looked at
  void script_stall(int qm, int queue);
  // Ring no more doorbells on a receive queue, and keep sending it frames once it is empty
  void script_starve(int queue);
  // A write into a stalled ring must never land on an entry that was not returned
  void check_stalled_write(uint64_t address, size_t length);
  // Keep reads of one register queued for a while, each answered ST_OK or ST_TIMEOUT
  void script_poll(uint32_t address, double microseconds);
  // Read PTP_TIME_LOW and PTP_TIME_HIGH as pairs for a while, each pair checked for a tear
  void script_time_pairs(double microseconds);

  // Host-memory writes must land in a ring slot or a posted receive buffer, and reads in a
  // descriptor ring or a transmit buffer
  bool write_allowed(uint64_t address, size_t length) const;
  bool read_allowed(uint64_t address, size_t length) const;

  // An event written to host memory must find every completion it reports already there
  void memory_written(uint64_t address, const std::vector<uint8_t> &data);

  // The link is active again after a cold restart, and host writes from then on are judged
  void cold_link_active(uint64_t time_ps);
  void check_late_write(uint64_t address, const std::vector<uint8_t> &data, bool is_short);

  std::function<void(const std::string &)> log;
  // CPL_DROPS as read at a start, and as read at the start before
  std::function<void(uint32_t cpl_drops, uint32_t before)> on_start_counts;

 private:
  enum class Phase { WaitLink, Watch, WaitInit, Identify, Configure, Settle, Run, Drain, Final, Done };

  struct TxQueue {
    int queue;
    int port;
    int cq;
    int log_size = 4;
    uint64_t next_doorbell = 0;
    uint64_t ring_base = 0;
    bool held = false;
    uint16_t producer = 0;
    uint16_t completed = 0;
    int posted = 0;
    bool cq_stalled = false;  // completions may be dropped, so ring room comes from the registers
    bool reading = false;
    uint16_t freed = 0;       // consumer less outstanding, as last read

    uint16_t done() const { return static_cast<int16_t>(freed - completed) > 0 ? freed : completed; }
  };
  struct RxQueue {
    int queue;
    int cq;
    int log_size = 4;
    uint16_t producer = 0;
    uint16_t announced = 0;  // producer last written to the front end
    uint16_t completed = 0;
    int in_flight = 0;
    bool starved = false;
  };
  struct CompletionQueue {
    int qm;  // 2 transmit, 3 receive, 4 event
    int queue;
    int target;
    uint64_t base;
    int log_size;
    uint16_t consumer = 0;
    bool armed = false;
    uint16_t written_consumer = 0;
    bool stalled = false;         // looked at, never returned or armed
    bool events_stalled = false;  // its event queue is stalled, so its arms are judged by its entries
  };

  void write(uint32_t address, uint32_t data);
  void read(uint32_t address, HostBridge::ReadDone done);
  void configure();
  void configure_ring(int qm, int queue, uint64_t base, int log_size, int target);
  void post_tx(TxQueue &tx);
  void post_work();
  bool post_round();
  void run_quiesce();
  void run_overrange();
  TxQueue *tx_queue(int queue);
  void poll_read();
  void place_guards(uint64_t base, uint64_t length);
  void check_guards();
  CompletionQueue *completion_queue(int qm, int queue);
  int completions_in_memory(const TxQueue &tx);
  void quiesce_answer(size_t index, int status, uint32_t data);
  int completions_owed(int qm, int queue) const;
  void post_rx_descriptor(RxQueue &rx);
  void inject_rx(int port);
  void reap(CompletionQueue &queue);
  void final_reads();
  void issue_final_reads();
  Bytes make_frame(int length, int flow, uint32_t tag);
  Bytes make_flow_frame(int length, uint32_t tag);
  uint32_t queue_address(int qm, int queue, uint32_t offset) const { return kQueueWindow[qm] + 32 * queue + offset; }

  const Scenario &scenario_;
  HostBridge &bridge_;
  HostMemory &memory_;
  Checker &checker_;
  std::vector<RgmiiPhy *> phys_;
  std::mt19937 random_;
  Phase phase_ = Phase::WaitLink;
  uint64_t cycle_ = 0;
  uint64_t next_poll_ = 0;
  bool read_pending_ = false;
  bool hold_ = false;
  int final_reads_left_ = 0;
  std::deque<std::pair<uint32_t, HostBridge::ReadDone>> final_queue_;  // register reads waiting for a free tag

  std::set<std::pair<int, int>> used_queues_;
  std::vector<TxQueue> tx_queues_;
  std::map<int, RxQueue> rx_queues_;
  std::vector<CompletionQueue> completion_queues_;
  std::array<int, 6> rx_sent_{};
  int tx_posted_total_ = 0;
  int rx_injected_total_ = 0;
  uint32_t next_tag_ = 1;
  uint64_t next_post_ = 0;
  uint64_t last_rx_cycle_ = 0;
  uint64_t last_inactive_cycle_ = 0;
  uint64_t last_inject_cycle_ = 0;
  std::array<uint32_t, 6> drop_baseline_{};
  uint32_t cpl_drops_start_ = 0;
  int pace_step_ = 0;
  size_t special_length_next_ = 0;
  size_t tx_length_next_ = 0;
  size_t rx_length_next_ = 0;
  int checksum_next_ = 0;
  uint64_t traffic_start_ = 0;

  struct Quiesce {
    int queue;
    bool move;
    int min_outstanding;
    enum class Stage { Wait, Disable, Poll, Watch, Done } stage = Stage::Wait;
    bool saw_busy = false;
    bool read_pending = false;
    double watch_us = 0;  // dense STATUS polling, then the ring watched this long for late completions
    int reads_out = 0;
    int in_memory = -1;
    uint64_t watch_end = 0;
    uint64_t next_read = 0;
    uint64_t started = 0;
  };
  std::vector<Quiesce> quiesces_;
  std::vector<int> overranges_;
  uint32_t poll_address_ = 0;
  uint64_t poll_until_ = 0;
  int poll_pending_ = 0;
  int poll_answers_ = 0;
  uint64_t next_poll_read_ = 0;
  int poll_reads_pending_ = 0;
  std::vector<std::pair<uint64_t, uint64_t>> guards_;
  uint64_t pairs_until_ = 0;
  uint64_t next_pair_ = 0;
  bool pair_pending_ = false;
  uint64_t last_time_ns_ = 0;
  uint64_t last_time_cycle_ = 0;
  void time_pair();  // regions filled with the guard pattern

  // Stalled queues and the progress of every other queue after the first stall
  void poll_stalled_tx();
  void stall_started();
  std::vector<std::pair<std::string, uint16_t>> progress_counts() const;
  void judge_progress();
  bool stalls_ = false;
  uint64_t stall_cycle_ = 0;
  bool progress_judged_ = false;
  std::vector<std::pair<std::string, uint16_t>> progress_start_;

  // Queues of the set-up before the last cold restart, watched once the link is active again
  enum class ColdWatch { Off, Armed, Active, Watching, Done };
  ColdWatch cold_watch_ = ColdWatch::Off;
  std::vector<CompletionQueue> old_completion_queues_;
  std::map<int, RxQueue> old_rx_queues_;
  uint64_t cold_active_ps_ = 0;
  uint64_t now_ps_ = 0;
  uint64_t watch_end_ = 0;
  int late_writes_ = 0;
  std::string late_target(uint64_t address, const std::vector<uint8_t> &data, bool &cancelled) const;
};

}  // namespace lnic
