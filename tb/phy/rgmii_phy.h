// RGMII PHY model
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "../model/packet.h"

namespace lnic {

// One RGMII clock period as seen on the pins
struct RgmiiCycle {
  bool ctl_rise = false;
  bool ctl_fall = false;
  uint8_t nibble_rise = 0;
  uint8_t nibble_fall = 0;
};

struct CapturedFrame {
  int port = 0;
  Bytes data;             // without preamble, SFD and FCS
  bool fcs_ok = false;
  bool preamble_ok = false;
  bool error_seen = false;
  int gap_before = 0;     // idle byte times before the preamble
  uint64_t sfd_time = 0;  // ps
  uint64_t last_byte_time = 0;  // ps, rising TXC edge that starts the last byte
};

struct PhyCounters {
  uint64_t frames_sent = 0;
  uint64_t bytes_sent = 0;
  uint64_t frames_captured = 0;
  uint64_t bad_frames = 0;
};

class RgmiiPhy {
 public:
  RgmiiPhy(int port, double ppm);

  int port() const { return port_; }
  double ppm() const { return ppm_; }
  double period_ps() const { return 8000.0 / (1.0 + ppm_ * 1e-6); }

  // Toward the front end
  void send(const Bytes &frame, bool corrupt_fcs = false);
  void send_raw(const Bytes &wire_bytes);
  RgmiiCycle next_receive_cycle();
  bool receive_idle() const { return wire_.empty() && gap_left_ == 0; }
  size_t receive_backlog() const { return frames_waiting_; }
  // Receive clock stopped: returns the number of the frame cut short, or -1
  int abort_receive();
  int ifg_bytes = 12;
  // Start no new frame while set, so that the next one begins where the harness releases it
  bool hold = false;
  // Time of the edge being generated, and the wire start of every frame sent so far
  uint64_t now_ps = 0;
  std::vector<uint64_t> start_times;

  // From the front end, one call per TXC edge
  void transmit_edge(bool rising, bool ctl, uint8_t nibble, uint64_t time_ps);
  std::function<void(const CapturedFrame &)> on_frame;

  const PhyCounters &counters() const { return counters_; }

 private:
  void end_of_capture();

  int port_;
  double ppm_;

  // Receive-side generator
  std::deque<uint8_t> wire_;
  std::deque<int> frame_lengths_;
  int bytes_left_in_frame_ = 0;
  int gap_left_ = 0;
  size_t frames_waiting_ = 0;

  // Transmit-side capture
  bool rise_ctl_ = false;
  uint8_t rise_nibble_ = 0;
  bool have_rise_ = false;
  uint64_t rise_time_ = 0;
  bool in_frame_ = false;
  bool error_seen_ = false;
  Bytes capture_;
  int idle_bytes_ = 1000;
  int gap_of_frame_ = 0;
  uint64_t first_byte_time_ = 0;
  std::vector<uint64_t> byte_times_;
  uint64_t last_rise_time_ = 0;

  PhyCounters counters_;
};

}  // namespace lnic
