// Link-layer end of the host bridge
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "link_format.h"

namespace lnic {

enum class LinkState { Down, Training, Status, Active, Retrain };
const char *link_state_name(LinkState state);

struct LinkConfig {
  int replay_depth = 64;             // packets
  int replay_timeout = 512;          // cycles from an ack that frees a packet or a replay start
  int ack_interval = 64;             // cycles between repeated acks
  int credit_interval = 128;         // cycles between repeated credit updates
  int ack_coalesce = 4;              // packets received before an early ack
  int status_interval = 64;          // cycles between status flits
  int status_timeout = 1024;         // cycles in STATUS before a retrain
  int replay_limit = 4;              // replays without ack progress before a retrain
  int retrain_limit = 2;             // retrains without ack progress; the next one is link down
  int retrain_timeout = 32768;       // cycles in retrain before link down
  int posted_capacity = 256;         // receive buffer, flits
  int nonposted_capacity = 64;
  int completion_capacity = 64;
  bool grant_unlimited_completion = false;
  bool fpga_side = false;            // mirror end for unit tests
  int train_hold = 64;               // cycles the mirror end sends training before its status
};

struct LinkCounters {
  uint64_t packets_sent = 0;
  uint64_t packets_replayed = 0;
  uint64_t packets_delivered = 0;
  uint64_t duplicates = 0;
  uint64_t crc_errors = 0;
  uint64_t naks_sent = 0;
  uint64_t naks_received = 0;
  uint64_t replay_timeouts = 0;
  uint64_t retrains = 0;
  uint64_t link_downs = 0;
  uint64_t cold_starts = 0;
  uint64_t credit_stalls = 0;
  uint64_t protocol_errors = 0;
  uint64_t format_checked = 0;  // packets and control flits whose unused bits were checked
  uint64_t format_errors = 0;
};

class LinkEnd {
 public:
  explicit LinkEnd(const LinkConfig &config);

  // Upper side
  void submit(Packet packet);
  size_t pending(int traffic_class) const { return queues_[traffic_class].size(); }
  bool idle() const;
  bool stalled() const;
  std::function<void(const Packet &)> on_deliver;
  std::function<void(const std::string &)> on_error;
  std::function<void(LinkState)> on_state;
  std::function<void()> on_cold_restart;
  std::function<void(const char *, Flit)> on_crc_error;

  // A packet whose header was flipped on the way, reported once it is accepted, with the cycles
  // from its first sending. Toward the front end it counts as accepted once an ack or nak frees
  // it, toward the host when this end takes it.
  std::function<void(const char *, int, uint64_t)> on_repair;

  // Receive buffers drain as the layer above consumes them
  void free_credit(int traffic_class, int flits);
  void hold_credit(bool hold) { hold_credit_ = hold; }
  void hold_acks(bool hold) { hold_acks_ = hold; }

  // Lower side, one flit per cycle each way
  Flit transmit();
  void receive(Flit flit);
  void receive_error();  // a flit lost or mangled below the link layer
  void phy_trained(bool trained);
  void tick();

  // Events
  void cold_reset();
  void request_retrain();
  void link_down();

  bool replaying() const { return sending_replay_; }
  LinkState state() const { return state_; }
  bool active() const { return state_ == LinkState::Active; }
  int epoch() const { return epoch_; }
  int next_transmit() const { return next_; }
  int next_expected() const { return expected_; }
  int unacknowledged() const { return distance(oldest_, next_); }
  int delivered_unacknowledged() const { return delivered_since_ack_; }
  const LinkCounters &counters() const { return counters_; }
  uint64_t cycle() const { return cycle_; }

  // Format breaches reported one by one before the rest are only counted
  static constexpr uint64_t kFormatReports = 8;

  // Fault hooks applied to outgoing flits and to flits before this end receives them
  std::function<bool(Flit &)> mangle_outgoing;
  std::function<bool(Flit &)> mangle_incoming;

 private:
  struct Stored {
    int sequence;
    int traffic_class;
    std::vector<Flit> flits;
    uint64_t first_sent = 0;
    bool flipped = false;
  };

  static int distance(int from, int to) { return (to - from) & 0x7FF; }
  static int seq_inc(int value, int step = 1) { return (value + step) & 0x7FF; }
  static bool credit_ok(int used, int flits, int limit) {
    int ahead = (used + flits - limit) & 0xFFF;
    return ahead == 0 || ahead >= 2048;
  }

  void enter(LinkState state);
  void cold_start();
  void apply_status(const StatusFlit &status);
  void receive_control(Flit flit);
  void receive_packet_flit(Flit flit);
  void finish_packet();
  void ack_to(int upto, bool is_nak);
  bool start_next_packet();
  StatusFlit local_status() const;
  CreditLimits local_limits() const;
  void report(const std::string &text);
  void count_replay();
  void check_packet_format();
  void check_control_format(Flit flit);
  void format_error(const std::string &text);

  LinkConfig config_;
  LinkState state_ = LinkState::Down;
  bool got_status_ = false;
  bool cold_ = true;
  bool trained_ = false;
  bool far_training_seen_ = false;
  uint64_t training_start_ = 0;
  int epoch_ = 0;
  uint64_t cycle_ = 0;

  // Transmitter
  std::deque<Packet> queues_[3];
  std::deque<Stored> replay_;
  int oldest_ = 0;
  int next_ = 0;
  size_t replay_position_ = 0;   // index into replay_ of the next packet to send
  bool sending_replay_ = false;
  std::vector<Flit> sending_;
  size_t sending_index_ = 0;
  int used_[3] = {0, 0, 0};
  int limit_[3] = {0, 0, 0};
  bool far_unlimited_completion_ = false;
  uint64_t replay_timer_start_ = 0;
  uint64_t last_ack_progress_ = 0;
  int replays_without_progress_ = 0;
  uint64_t status_start_ = 0;
  int retrains_without_progress_ = 0;
  uint64_t retrain_start_ = 0;

  // Receiver
  int expected_ = 0;
  enum class Nak { Idle, Due, Sent } nak_ = Nak::Idle;
  bool in_packet_ = false;
  bool discarding_ = false;
  Flit header_ = 0;
  HeaderFields header_fields_;
  std::vector<Flit> payload_;
  int payload_flits_ = 0;
  int freed_[3] = {0, 0, 0};
  int delivered_since_ack_ = 0;
  bool ack_due_ = false;
  bool credit_due_ = false;
  bool hold_credit_ = false;
  bool hold_acks_ = false;
  uint64_t last_ack_ = 0;
  uint64_t last_credit_ = 0;
  uint64_t last_status_ = 0;
  std::map<int, uint64_t> first_arrival_;
  std::set<int> flipped_arrivals_;

  LinkCounters counters_;
};

}  // namespace lnic
