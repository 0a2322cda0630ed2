// Scoreboard of frames, completions, events and queue state
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "formats.h"
#include "packet.h"
#include "queue_manager.h"
#include "scheduler.h"

namespace lnic {

// Register windows
constexpr uint32_t kPortBase = 0x010000;
constexpr uint32_t kPortStride = 0x1000;
constexpr uint32_t kQueueWindow[5] = {0x100000, 0x200000, 0x280000, 0x300000, 0x380000};

struct RxSelection {
  uint32_t hash = 0;
  int queue = -1;  // -1: dropped for a queue index above 1,023
  uint16_t checksum = 0;
};

class Checker {
 public:
  Checker();

  // Register writes the driver sends, applied to the model in send order
  void register_write(uint32_t address, uint32_t data);
  uint32_t expected_register(uint32_t address, bool &known) const;

  // Transmit side
  void post_tx(int queue, uint16_t ring_index, const TxDescriptor &desc, const Bytes &frame);
  // time_ps is the delimiter, last_byte_ps the rising TXC edge that starts the last byte
  void frame_out(int port, const Bytes &data, bool fcs_ok, bool preamble_ok, int gap, uint64_t time_ps,
                 uint64_t last_byte_ps);
  void tx_completion(int cq, uint16_t position, uint64_t raw);

  // Receive side
  RxSelection select_rx(int port, const Bytes &frame) const;
  void frame_in(int port, const Bytes &frame, uint64_t time_ps, bool good_fcs, bool empty_ring = false);
  void post_rx(int queue, uint16_t ring_index, const RxDescriptor &desc);
  void rx_completion(int cq, uint16_t position, u128 raw, const Bytes &buffer);

  // Faults that excuse outcomes
  void allow_link_down() { link_down_allowed_ = true; }
  void allow_tx_error() { tx_error_allowed_ = true; }
  // The PTP clock counts again from an unknown time, so timestamps are measured afresh
  void clock_restart(uint64_t time_ps) {
    clock_restart_ps_ = time_ps;
    have_time_offset_ = false;
  }
  // A frame on the wire when one of its domains is reset may end cut short
  void allow_cut_frames(uint64_t cut_ps) { cut_times_.push_back(cut_ps); }
  void allow_error_interrupt() { error_interrupts_allowed_++; }
  // A full reset clears the statistics counters. Frames the PHYs hold at that moment may
  // arrive while receive is disabled and be discarded uncounted. The transmit frames
  // outstanding are kept apart for a frame whose last byte was already in the I/O cells.
  void board_reset(const std::array<int, 6> &receive_backlog);
  void frame_aborted(int port, int sequence);
  // Drop every expectation at a restart. Work cancelled by a host-bridge reset may still
  // leave the MAC once, and after a board reset it may not.
  void forget_outstanding(bool allow_stale_frames);

  // Time-slot gates of every port as they change, eight sets a port
  void gates_changed(uint64_t open_sets);
  // Latest start of a closed set's frame after its close, in ps, and the closes seen
  uint64_t latest_closed_start_ps() const { return latest_closed_start_ps_; }
  int gate_closes() const { return gate_closes_; }
  int closed_set_frames() const { return closed_set_frames_; }
  double close_bound_ps = 12300000;

  // A failure whose text contains this string is the expected outcome of a planted fault
  std::string expected_failure;
  bool expected_failure_seen() const { return expected_seen_; }

  // Statistics counters of one port, in register order, against the model
  void check_counters(int port, const std::array<uint64_t, 8> &values);
  // Counters as the final reads found them, and the frames each PHY sent whole
  const std::array<uint64_t, 8> &counters_read(int port) const { return counters_read_[port]; }
  uint64_t rx_whole(int port) const { return counts_[port].rx_whole; }

  // Events and interrupts
  void event_seen(int eq, uint16_t position, uint64_t raw);
  void interrupt_seen(int vector);

  // Completion and event queues that the driver no longer reaps. Once such a queue is full,
  // every later entry of it is dropped, and only then.
  void stall_queue(int qm, int queue);
  bool stalled(int qm, int queue) const { return stalled_.count({qm, queue}) > 0; }
  void settle_full_queues();
  void settle_events();
  void report_overflow();
  void check_drop_counters(uint32_t completions, uint32_t events);
  int dropped_entries(int qm, int queue) const;

  // Ending
  void final_checks(bool quiet);
  void check_events_owed();
  bool tx_done() const;
  bool rx_done() const;
  int outstanding_tx() const;
  int outstanding_rx() const;

  void fail(const std::string &text);
  void note(const std::string &text);

  // Receive frames the front end dropped for want of buffer space, per port
  void drop_remaining_rx();
  int rx_skipped(int port) const { return rx_skipped_[port]; }
  int rx_no_queue(int port) const { return static_cast<int>(counts_[port].rx_no_queue); }
  int rx_empty_ring(int port) const { return static_cast<int>(counts_[port].rx_empty_ring); }
  int last_rx_skipped() const { return last_rx_skipped_; }
  void pass(const char *what);
  int failures() const { return failures_; }
  int passes() const { return passes_; }
  const std::map<std::string, int> &pass_counts() const { return pass_counts_; }

  // Times of frames sent and of receive completions, per port, for the rate checks
  const std::vector<uint64_t> &tx_times(int port) const { return tx_times_[port]; }
  const std::vector<uint64_t> &rx_times(int port) const { return rx_times_[port]; }
  // Frame sizes without FCS, in the order of the times above
  const std::vector<uint32_t> &tx_sizes(int port) const { return tx_sizes_[port]; }
  const std::vector<uint32_t> &rx_sizes(int port) const { return rx_sizes_[port]; }

  QueueManager &qm(int id) { return *managers_[id]; }
  const QueueManager &qm(int id) const { return *managers_[id]; }
  double tx_time_tolerance_ns = 200;
  // Wire start of a received frame, by port and arrival number
  std::function<uint64_t(int, int)> rx_wire_time;
  // Time of the RXC edge that samples the first nibble of a received frame's delimiter
  std::function<uint64_t(int, int)> rx_delimiter_time;

  // PTP time at every eth_tx edge, kept only when receive stamps are judged at the pins
  bool check_rx_timestamps = false;
  double rx_timestamp_skew_ns = 0;
  bool check_every_rx_timestamp = false;  // a delivered frame left out of the stamp check fails
  void ptp_sample(uint64_t time_ps, uint64_t time_ns, bool valid);
  void report_rx_timestamps();

  // Frames of one port must not start at the pins from a time until PTP_SET_HIGH is sent
  void hold_port_closed(int port) { closed_from_ps_[port] = now_ps; }
  double tx_latency_limit_ps = 0;
  uint64_t now_ps = 0;
  double ptp_ppm_allowance = 300;

 private:
  struct TxExpect {
    uint16_t ring_index;
    Bytes wire;       // expected bytes on the wire, padded
    int length = 0;   // descriptor length, as TX_BYTES counts it
    uint8_t status;
    bool sent = false;
    int port = -1;
    uint64_t time_ps = 0;
    uint64_t posted_ps = 0;
  };
  struct RxExpect {
    Bytes frame;
    int port;
    int sequence;
    uint64_t time_ps;
    RxSelection selection;
  };
  struct PortConfig {
    uint32_t hash_mask = 0;
    uint32_t queue_offset = 0;
    std::array<uint8_t, 40> key{};
  };

  std::vector<std::unique_ptr<QueueManager>> managers_;
  std::array<SchedulerModel, 6> schedulers_;
  std::array<PortConfig, 6> ports_;
  std::map<int, std::deque<TxExpect>> tx_frames_;       // by queue, frames not yet seen on the wire
  std::map<int, std::deque<TxExpect>> tx_completions_;  // by queue, in ring order
  std::map<int, std::deque<RxExpect>> rx_frames_;       // by receive queue
  std::map<int, std::map<uint16_t, RxDescriptor>> rx_descriptors_;
  std::map<int, uint16_t> rx_next_index_;
  std::map<std::pair<int, int>, int> armed_;            // (qm, queue) to the consumer of its arm
  std::map<std::pair<int, int>, std::deque<int>> owed_arms_;  // arms used up before their event was seen
  std::set<std::pair<int, int>> stalled_;
  std::map<std::pair<int, int>, int> dropped_;
  int overflow_interrupts_ = 0;
  std::map<int, int> eq_vector_armed_;
  std::map<int, uint32_t> last_tx_timestamp_;
  std::map<int, int> rx_sequence_;
  std::vector<TxExpect> stale_frames_;
  uint64_t full_reset_ps_ = 0;
  std::map<int, std::deque<TxExpect>> reset_frames_;  // by queue, outstanding at the last full reset
  std::map<int, int> reset_ports_;                     // port of each of those queues
  bool take_next_frame(std::map<int, std::deque<TxExpect>> &frames, int port, const Bytes &data,
                       const std::map<int, int> *ports, int &queue, TxExpect &taken);

  // Counter model per port since the last full reset
  struct PortCounts {
    uint64_t tx_frames = 0;
    uint64_t tx_bytes = 0;
    uint64_t tx_errors = 0;
    uint64_t rx_frames = 0;
    uint64_t rx_bytes = 0;
    uint64_t rx_whole = 0;   // frames the PHY sent whole
    uint64_t rx_cut = 0;     // frames cut by a receive-clock stop
    uint64_t rx_unsure = 0;  // frames a cold restart left delivered or cancelled
    uint64_t rx_unsure_bytes = 0;
    uint64_t rx_extra = 0;   // frames the PHY held at a full reset, counted or not
    uint64_t rx_bad = 0;     // runts and frames with a bad FCS, sent whole
    uint64_t rx_no_queue = 0;  // frames whose queue lies above 1,023
    uint64_t rx_empty_ring = 0;  // frames sent to a receive queue with no descriptor left
  };
  struct PtpSample {
    uint64_t time_ps;
    uint64_t time_ns;
  };
  std::vector<PtpSample> ptp_samples_;
  bool ptp_time_at(uint64_t time_ps, double &time_ns) const;
  void check_rx_timestamp(const RxExpect &item, uint32_t timestamp);
  int rx_stamps_checked_ = 0;
  int rx_stamps_skipped_ = 0;
  double rx_stamp_low_ = 1e9;
  double rx_stamp_high_ = -1e9;
  std::array<uint64_t, 6> closed_from_ps_{};
  std::array<uint64_t, 6> closed_until_ps_{};
  std::array<PortCounts, 6> counts_{};
  std::array<std::array<uint64_t, 8>, 6> counters_read_{};
  std::array<std::vector<std::pair<uint64_t, uint8_t>>, 6> gate_history_;
  uint64_t latest_closed_start_ps_ = 0;
  int gate_closes_ = 0;
  int closed_set_frames_ = 0;
  bool expected_seen_ = false;
  void check_gate(int port, int queue, uint64_t sfd_ps);
  int port_of_queue(int queue) const;
  std::array<int, 6> rx_skipped_{};
  int last_rx_skipped_ = 0;
  bool link_down_allowed_ = false;
  bool tx_error_allowed_ = false;
  uint64_t clock_restart_ps_ = 0;
  std::vector<uint64_t> cut_times_;
  std::array<std::vector<uint64_t>, 6> tx_times_;
  std::array<std::vector<uint64_t>, 6> rx_times_;
  std::array<std::vector<uint32_t>, 6> tx_sizes_;
  std::array<std::vector<uint32_t>, 6> rx_sizes_;
  uint32_t error_vector_ = 0;
  int error_interrupts_allowed_ = 0;
  int doorbells_refused_ = 0;
  bool have_time_offset_ = false;
  double time_offset_ns_ = 0;
  uint64_t offset_time_ps_ = 0;
  int failures_ = 0;
  int passes_ = 0;
  std::map<std::string, int> pass_counts_;
};

}  // namespace lnic
