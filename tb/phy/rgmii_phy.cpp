// RGMII PHY model

#include "rgmii_phy.h"

namespace lnic {

RgmiiPhy::RgmiiPhy(int port, double ppm) : port_(port), ppm_(ppm) {}

void RgmiiPhy::send(const Bytes &frame, bool corrupt_fcs) {
  Bytes full = with_fcs(frame);
  Bytes wire;
  wire.reserve(full.size() + 8);
  wire.insert(wire.end(), {0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5});
  if (corrupt_fcs) full.back() ^= 0x01;
  wire.insert(wire.end(), full.begin(), full.end());
  send_raw(wire);
}

void RgmiiPhy::send_raw(const Bytes &wire_bytes) {
  wire_.insert(wire_.end(), wire_bytes.begin(), wire_bytes.end());
  frame_lengths_.push_back(static_cast<int>(wire_bytes.size()));
  frames_waiting_++;
}

int RgmiiPhy::abort_receive() {
  int cut = -1;
  if (bytes_left_in_frame_ > 0) {
    for (int i = 0; i < bytes_left_in_frame_; i++) wire_.pop_front();
    bytes_left_in_frame_ = 0;
    cut = static_cast<int>(counters_.frames_sent) - 1;
  }
  gap_left_ = ifg_bytes;
  return cut;
}

RgmiiCycle RgmiiPhy::next_receive_cycle() {
  RgmiiCycle cycle;

  // Hold the gap after every frame
  if (bytes_left_in_frame_ == 0) {
    if (gap_left_ > 0) {
      gap_left_--;
      return cycle;
    }
    if (frame_lengths_.empty() || hold) return cycle;
    bytes_left_in_frame_ = frame_lengths_.front();
    frame_lengths_.pop_front();
    start_times.push_back(now_ps);
    frames_waiting_--;
    counters_.frames_sent++;
  }

  uint8_t value = wire_.front();
  wire_.pop_front();
  counters_.bytes_sent++;
  bytes_left_in_frame_--;
  if (bytes_left_in_frame_ == 0) gap_left_ = ifg_bytes;
  cycle.ctl_rise = true;
  cycle.ctl_fall = true;
  cycle.nibble_rise = value & 0xF;
  cycle.nibble_fall = value >> 4;
  return cycle;
}

void RgmiiPhy::transmit_edge(bool rising, bool ctl, uint8_t nibble, uint64_t time_ps) {
  if (rising) {
    rise_ctl_ = ctl;
    rise_nibble_ = nibble & 0xF;
    rise_time_ = time_ps;
    have_rise_ = true;
    return;
  }
  if (!have_rise_) return;
  have_rise_ = false;

  // TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
  bool enable = rise_ctl_;
  bool error = rise_ctl_ ^ ctl;
  uint8_t value = static_cast<uint8_t>(rise_nibble_ | ((nibble & 0xF) << 4));

  if (enable) {
    if (!in_frame_) {
      in_frame_ = true;
      error_seen_ = false;
      capture_.clear();
      byte_times_.clear();
      gap_of_frame_ = idle_bytes_;
    }
    capture_.push_back(value);
    byte_times_.push_back(time_ps);
    last_rise_time_ = rise_time_;
    if (error) error_seen_ = true;
  } else {
    if (in_frame_) end_of_capture();
    in_frame_ = false;
    if (idle_bytes_ < 1000000) idle_bytes_++;
  }
  if (enable) idle_bytes_ = 0;
}

void RgmiiPhy::end_of_capture() {
  CapturedFrame frame;
  frame.port = port_;
  frame.gap_before = gap_of_frame_;
  frame.error_seen = error_seen_;
  frame.last_byte_time = last_rise_time_;

  // Find the start delimiter after the preamble
  size_t sfd = 0;
  while (sfd < capture_.size() && capture_[sfd] == 0x55) sfd++;
  frame.preamble_ok = sfd == 7 && sfd < capture_.size() && capture_[sfd] == 0xD5;
  if (sfd < capture_.size()) frame.sfd_time = byte_times_[sfd];

  size_t start = sfd + 1;
  if (frame.preamble_ok && capture_.size() >= start + 4) {
    Bytes body(capture_.begin() + start, capture_.end() - 4);
    uint32_t fcs = ethernet_crc(body.data(), body.size());
    uint32_t sent = 0;
    for (int i = 0; i < 4; i++) sent |= static_cast<uint32_t>(capture_[capture_.size() - 4 + i]) << (8 * i);
    frame.fcs_ok = fcs == sent;
    frame.data = body;
  }
  counters_.frames_captured++;
  if (!frame.fcs_ok || !frame.preamble_ok || frame.error_seen) counters_.bad_frames++;
  if (on_frame) on_frame(frame);
}

}  // namespace lnic
