// Scoreboard of frames, completions, events and queue state

#include "checker.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace lnic {

namespace {

std::string hex_prefix(const Bytes &data, size_t count = 24) {
  std::string text;
  char part[4];
  for (size_t i = 0; i < data.size() && i < count; i++) {
    std::snprintf(part, sizeof part, "%02x", data[i]);
    text += part;
  }
  return text;
}

}  // namespace

Checker::Checker() {
  for (int id = 0; id < 5; id++)
    managers_.push_back(std::make_unique<QueueManager>(static_cast<QmId>(id), qm_queue_count(static_cast<QmId>(id))));
}

void Checker::fail(const std::string &text) {
  if (!expected_failure.empty() && text.find(expected_failure) != std::string::npos) {
    std::printf("     planted fault caught: %s\n", text.c_str());
    pass("planted fault caught");
    expected_seen_ = true;
    return;
  }
  failures_++;
  if (failures_ <= 50) std::printf("FAIL %s\n", text.c_str());
  if (failures_ == 50) std::printf("FAIL further failures not printed\n");
  std::fflush(stdout);
}

void Checker::note(const std::string &text) {
  std::printf("     note: %s\n", text.c_str());
  std::fflush(stdout);
}

void Checker::drop_remaining_rx() {
  for (auto &entry : rx_frames_)
    for (auto &item : entry.second) rx_skipped_[item.port]++;
  for (auto &entry : rx_frames_) entry.second.clear();
}

void Checker::pass(const char *what) {
  passes_++;
  pass_counts_[what]++;
}

void Checker::register_write(uint32_t address, uint32_t data) {
  // Queue windows
  for (int id = 4; id >= 0; id--) {
    uint32_t base = kQueueWindow[id];
    uint32_t span = static_cast<uint32_t>(qm_queue_count(static_cast<QmId>(id))) * 32;
    if (address >= base && address < base + span) {
      int queue = static_cast<int>((address - base) / 32);
      uint32_t offset = address & 0x1F;
      QmResult result = managers_[id]->reg_write(queue, offset, data);
      if (result.doorbell_rejected) {
        error_interrupts_allowed_++;
        doorbells_refused_++;
      }
      // An arm written while the last one of a completion queue is used up but its event not yet
      // seen owes that event still, which happens only while its event queue is stalled
      if (offset == QREG_CONSUMER && id >= 2 && (data >> 31)) {
        auto previous = armed_.find({id, queue});
        if (id < 4 && previous != armed_.end() && managers_[id]->state(queue).producer != static_cast<uint16_t>(previous->second))
          owed_arms_[{id, queue}].push_back(previous->second);
        armed_[{id, queue}] = data & 0xFFFF;
      }

      // An event queue armed behind its producer interrupts at once
      if (offset == QREG_CONSUMER && id == 4 && result.raise_event) eq_vector_armed_[result.after.target]++;
      return;
    }
  }

  if (address == 0x0018) error_vector_ = data & 0xFFFF;
  // Judge transmit stamps afresh once a new time has had 20 us to land
  if (address == 0x004C) clock_restart(now_ps + 20000000);
  if (address == 0x004C)
    for (int port = 0; port < 6; port++)
      if (closed_from_ps_[port] > 0 && closed_until_ps_[port] == 0) closed_until_ps_[port] = now_ps;

  // Port windows
  if (address >= kPortBase && address < kPortBase + 6 * kPortStride) {
    int port = static_cast<int>((address - kPortBase) / kPortStride);
    uint32_t offset = address & 0xFFF;
    PortConfig &config = ports_[port];
    if (offset == 0x008) config.hash_mask = data & 0x3FF;
    if (offset == 0x00C) config.queue_offset = data & 0x3FF;
    if (offset == 0x010) schedulers_[port].set_enable(static_cast<int>(data & 0xFFF), data >> 31);
    if (offset >= 0x040 && offset <= 0x064 && (offset & 3) == 0) {
      int word = static_cast<int>((offset - 0x040) / 4);
      for (int b = 0; b < 4; b++) config.key[4 * word + b] = static_cast<uint8_t>(data >> (24 - 8 * b));
    }
    if (offset >= 0x400 && offset < 0x500) schedulers_[port].set_group_sets(static_cast<int>((offset - 0x400) / 4), data & 0xFF);
  }
}

uint32_t Checker::expected_register(uint32_t address, bool &known) const {
  known = false;
  for (int id = 4; id >= 0; id--) {
    uint32_t base = kQueueWindow[id];
    uint32_t span = static_cast<uint32_t>(qm_queue_count(static_cast<QmId>(id))) * 32;
    if (address >= base && address < base + span) {
      known = true;
      return managers_[id]->read_field(static_cast<int>((address - base) / 32), address & 0x1F);
    }
  }
  if (address == 0x0000) {
    known = true;
    return 0x4C4E4943;
  }
  if (address == 0x0018) {
    known = true;
    return error_vector_;
  }
  if (address == 0x0004) {
    known = true;
    return 0x00010000;
  }
  return 0;
}

void Checker::post_tx(int queue, uint16_t ring_index, const TxDescriptor &desc, const Bytes &frame) {
  TxExpect item;
  item.ring_index = ring_index;
  item.status = ST_OK;
  item.posted_ps = now_ps;
  if (desc.length < 14 || desc.length > 1518) item.status = ST_BAD_LENGTH;
  if (item.status == ST_OK && desc.csum_enable &&
      (desc.csum_start >= desc.length || desc.csum_offset + 2 > desc.length))
    item.status = ST_BAD_OFFSET;
  item.length = desc.length;
  if (item.status == ST_OK) {
    item.wire = frame;
    // The sum covers the field as the buffer holds it, because software seeds the field
    if (desc.csum_enable) {
      uint16_t sum = static_cast<uint16_t>(~ones_sum(&item.wire[desc.csum_start], item.wire.size() - desc.csum_start));
      item.wire[desc.csum_offset] = static_cast<uint8_t>(sum >> 8);
      item.wire[desc.csum_offset + 1] = static_cast<uint8_t>(sum);
    }
    if (item.wire.size() < 60) item.wire.resize(60, 0);
  }
  tx_completions_[queue].push_back(item);
  if (item.status == ST_OK) tx_frames_[queue].push_back(item);
}

void Checker::board_reset(const std::array<int, 6> &receive_backlog) {
  error_vector_ = 0;
  allow_cut_frames(now_ps);
  counts_ = {};
  for (int p = 0; p < 6; p++) counts_[p].rx_extra = static_cast<uint64_t>(receive_backlog[p]) + 1;

  // Keep the outstanding frames with the port of their queue
  full_reset_ps_ = now_ps;
  reset_frames_.clear();
  reset_ports_.clear();
  for (auto &entry : tx_frames_) {
    int port = port_of_queue(entry.first);
    if (entry.second.empty() || port < 0) continue;
    reset_frames_[entry.first] = entry.second;
    reset_ports_[entry.first] = port;
  }
}

// Find the frame among the next ones of the queues enabled on the port and take it off its
// queue. After a link down the frames ahead of it may instead complete with ST_LINK_DOWN, and
// that completion can reach the host after this frame has left, so they are passed over.
bool Checker::take_next_frame(std::map<int, std::deque<TxExpect>> &frames, int port, const Bytes &data,
                              const std::map<int, int> *ports, int &queue, TxExpect &taken) {
  for (auto &entry : frames) {
    if (entry.second.empty()) continue;
    if (ports ? ports->at(entry.first) != port : !schedulers_[port].enabled(entry.first)) continue;
    size_t ahead = 0;
    size_t reach = (link_down_allowed_ || tx_error_allowed_) ? std::min<size_t>(entry.second.size(), 8) : 1;
    while (ahead < reach && entry.second[ahead].wire != data) ahead++;
    if (ahead == reach) continue;
    for (size_t k = 0; k < ahead; k++) {
      char text[160];
      std::snprintf(text, sizeof text, "txq %d ring index %u: passed over by a later frame, must complete unsent",
                    entry.first, entry.second.front().ring_index);
      note(text);
      entry.second.pop_front();
    }
    queue = entry.first;
    taken = entry.second.front();
    entry.second.pop_front();
    return true;
  }
  return false;
}

void Checker::frame_out(int port, const Bytes &data, bool fcs_ok, bool preamble_ok, int gap, uint64_t time_ps,
                        uint64_t last_byte_ps) {
  char text[200];

  // Judge a port held closed while its PTP time is invalid
  if (closed_from_ps_[port] > 0 && time_ps > closed_from_ps_[port]) {
    if (closed_until_ps_[port] == 0 || time_ps < closed_until_ps_[port]) {
      std::snprintf(text, sizeof text, "port %d: frame started at the pins %.3f us after its gates had to close", port,
                    (time_ps - closed_from_ps_[port]) / 1e6);
      fail(text);
    } else {
      pass("frame after the time was set");
    }
  }
  if (!preamble_ok || !fcs_ok) {
    for (uint64_t cut : cut_times_) {
      if (time_ps <= cut && now_ps >= cut && now_ps < cut + 20000000) {
        std::snprintf(text, sizeof text, "port %d: frame of %zu bytes cut by a reset", port, data.size());
        note(text);
        pass("frame cut by a reset");
        return;
      }
    }
    std::snprintf(text, sizeof text, "port %d: frame with %s (%zu bytes, %s)", port, preamble_ok ? "bad FCS" : "bad preamble",
                  data.size(), hex_prefix(data).c_str());
    fail(text);
    return;
  }
  if (gap < 12) {
    std::snprintf(text, sizeof text, "port %d: inter-frame gap of %d bytes", port, gap);
    fail(text);
  }

  // The I/O cells are not reset, so a frame whose last byte they held at a full reset leaves
  // whole. It belongs to the frames outstanding at the reset, and the counters that the
  // reset cleared never see it.
  int queue = -1;
  TxExpect head;
  if (full_reset_ps_ > 0 && last_byte_ps < full_reset_ps_) {
    if (take_next_frame(reset_frames_, port, data, &reset_ports_, queue, head)) {
      std::snprintf(text, sizeof text, "port %d: txq %d ring index %u left whole, its last byte %.3f ns before the full reset",
                    port, queue, head.ring_index, (full_reset_ps_ - last_byte_ps) / 1e3);
      note(text);
      check_gate(port, queue, time_ps);
      pass("transmit frame whole at a full reset");
      return;
    }
    std::snprintf(text, sizeof text, "port %d: frame of %zu bytes %s ended before the full reset at %.3f us and was not due then",
                  port, data.size(), hex_prefix(data).c_str(), full_reset_ps_ / 1e6);
    fail(text);
    return;
  }

  // The frame must be the next one of a queue enabled on this port
  if (take_next_frame(tx_frames_, port, data, nullptr, queue, head)) {
    for (auto &item : tx_completions_[queue]) {
      if (item.ring_index == head.ring_index && !item.sent) {
        item.sent = true;
        item.port = port;
        item.time_ps = time_ps;
        break;
      }
    }
    if (tx_latency_limit_ps > 0 && now_ps - head.posted_ps > tx_latency_limit_ps) {
      std::snprintf(text, sizeof text, "txq %d ring index %u: sent %.1f us after it was posted", queue, head.ring_index,
                    (now_ps - head.posted_ps) / 1e6);
      fail(text);
    }
    counts_[port].tx_frames++;
    counts_[port].tx_bytes += static_cast<uint64_t>(head.length);
    check_gate(port, queue, time_ps);
    tx_times_[port].push_back(time_ps);
    tx_sizes_[port].push_back(static_cast<uint32_t>(data.size()));
    pass("transmit frame");
    return;
  }

  // Work cancelled by a restart may still leave the MAC once
  for (auto it = stale_frames_.begin(); it != stale_frames_.end(); ++it) {
    if (it->wire == data) {
      counts_[port].tx_frames++;
      counts_[port].tx_bytes += static_cast<uint64_t>(it->length);
      stale_frames_.erase(it);
      return;
    }
  }

  // Name the closest candidate to help the reader
  std::string detail;
  for (auto &entry : tx_frames_) {
    for (auto &item : entry.second) {
      if (item.wire.size() == data.size()) {
        size_t differs = 0;
        while (differs < data.size() && data[differs] == item.wire[differs]) differs++;
        size_t run = 0;
        while (differs + run < data.size() && data[differs + run] != item.wire[differs + run]) run++;
        detail = " (queue " + std::to_string(entry.first) + " ring index " + std::to_string(item.ring_index) +
                 " has the same length and differs from byte " + std::to_string(differs) + " for " + std::to_string(run) +
                 " bytes, its queue waits for ring index " + std::to_string(entry.second.front().ring_index) + ")";
        break;
      }
    }
    if (!detail.empty()) break;
  }
  char longer[400];
  std::snprintf(longer, sizeof longer, "port %d: unexpected frame of %zu bytes %s%s", port, data.size(),
                hex_prefix(data).c_str(), detail.c_str());
  fail(longer);
}

void Checker::tx_completion(int cq, uint16_t position, uint64_t raw) {
  TxCompletion cpl = unpack_tx_completion(raw);
  char text[200];
  QueueState cq_state = managers_[static_cast<int>(QmId::TxCq)]->state(cq);
  if (cpl.phase != phase_at(position, cq_state.log_size)) {
    std::snprintf(text, sizeof text, "txcq %d slot %u: phase %d", cq, position, cpl.phase);
    fail(text);
  }
  auto found = tx_completions_.find(cpl.queue);
  if (found == tx_completions_.end() || found->second.empty()) {
    std::snprintf(text, sizeof text, "txcq %d: completion for queue %u ring index %u not expected", cq, cpl.queue, cpl.ring_index);
    fail(text);
    return;
  }
  TxExpect item = found->second.front();
  found->second.pop_front();
  int target = managers_[0]->state(cpl.queue).target;
  if (target != cq) {
    std::snprintf(text, sizeof text, "txq %u: completion in txcq %d, its target is %d", cpl.queue, cq, target);
    fail(text);
  }
  if (link_down_allowed_ && cpl.status == ST_LINK_DOWN && item.status == ST_OK && !item.sent &&
      cpl.ring_index == (item.ring_index & 0x7FFF)) {
    auto &frames = tx_frames_[cpl.queue];
    for (auto it = frames.begin(); it != frames.end(); ++it) {
      if (it->ring_index == item.ring_index) {
        frames.erase(it);
        break;
      }
    }
    item.status = ST_LINK_DOWN;
    pass("transmit completed with link down");
  }
  // An Ethernet PLL lock loss returns every frame the MAC held, sent or not, with ST_TX_ERROR
  if (tx_error_allowed_ && cpl.status == ST_TX_ERROR && item.status == ST_OK && cpl.ring_index == (item.ring_index & 0x7FFF)) {
    // TX_ERRORS takes the frame in place of TX_FRAMES, even one that had left whole
    int port = item.sent ? item.port : port_of_queue(cpl.queue);
    if (port >= 0) {
      counts_[port].tx_errors++;
      if (item.sent) {
        counts_[port].tx_frames--;
        counts_[port].tx_bytes -= static_cast<uint64_t>(item.length);
      }
    }
    if (!item.sent) {
      auto &frames = tx_frames_[cpl.queue];
      for (auto it = frames.begin(); it != frames.end(); ++it) {
        if (it->ring_index == item.ring_index) {
          frames.erase(it);
          break;
        }
      }
    }
    item.status = ST_TX_ERROR;
    item.sent = true;
    pass("transmit completed with a transmit error");
  }
  if (cpl.ring_index != (item.ring_index & 0x7FFF) || cpl.status != item.status) {
    std::snprintf(text, sizeof text, "txq %u: completion ring index %u status %u, expected %u status %u", cpl.queue,
                  cpl.ring_index, cpl.status, item.ring_index, item.status);
    fail(text);
    return;
  }
  if (item.status == ST_OK && !item.sent) {
    std::snprintf(text, sizeof text, "txq %u ring index %u: completed before its frame was seen", cpl.queue, cpl.ring_index);
    fail(text);
    return;
  }

  // Timestamps move with the wire time of the frames. A frame that left before the last
  // restart of the PTP clock is judged against the clock it was stamped with.
  bool old_clock = item.time_ps < clock_restart_ps_;
  if (item.status == ST_OK && old_clock) {
    pass("transmit timestamp before a clock restart");
  } else if (item.status == ST_OK) {
    double wire_ns = static_cast<double>(item.time_ps) / 1000.0;
    if (!have_time_offset_) {
      have_time_offset_ = true;
      time_offset_ns_ = wire_ns - cpl.timestamp;
      offset_time_ps_ = item.time_ps;
    } else {
      double predicted = std::fmod(wire_ns - time_offset_ns_ + 4294967296.0 * 4, 4294967296.0);
      double error = std::fabs(predicted - cpl.timestamp);
      if (error > 2147483648.0) error = 4294967296.0 - error;
      double allowance = tx_time_tolerance_ns + ptp_ppm_allowance * 1e-6 * (item.time_ps - offset_time_ps_) / 1000.0;
      if (error > allowance) {
        std::snprintf(text, sizeof text, "txq %u ring index %u: timestamp %u is %.0f ns off the wire time", cpl.queue,
                      cpl.ring_index, cpl.timestamp, error);
        fail(text);
      } else {
        pass("transmit timestamp");
      }
    }
  }

  // Mirror the queue-manager operations behind the completion. The dequeue happened before any
  // disable that the model has already applied, so it ignores the enable bit.
  managers_[0]->dequeue(cpl.queue, 1, true);
  managers_[0]->complete(cpl.queue);
  managers_[2]->enqueue(cq, 1);
  pass("transmit completion");
}

RxSelection Checker::select_rx(int port, const Bytes &frame) const {
  RxSelection selection;
  const PortConfig &config = ports_[port];
  uint8_t input[12];
  size_t length = 0;
  if (frame.size() >= 34 && frame[12] == 0x08 && frame[13] == 0x00 && (frame[14] >> 4) == 4) {
    int header = (frame[14] & 0xF) * 4;
    for (int i = 0; i < 8; i++) input[i] = frame[26 + i];
    length = 8;
    bool fragment = ((frame[20] & 0x3F) | frame[21]) != 0;
    int protocol = frame[23];
    if (!fragment && (protocol == 6 || protocol == 17) && frame.size() >= static_cast<size_t>(14 + header + 4)) {
      for (int i = 0; i < 4; i++) input[8 + i] = frame[14 + header + i];
      length = 12;
    }
  }
  selection.hash = length ? toeplitz(config.key.data(), input, length) : 0;
  uint32_t queue = (selection.hash & config.hash_mask) + config.queue_offset;
  selection.queue = queue > 1023 ? -1 : static_cast<int>(queue);
  selection.checksum = frame.size() > 14 ? ones_sum(&frame[14], frame.size() - 14) : 0;
  return selection;
}

void Checker::frame_in(int port, const Bytes &frame, uint64_t time_ps, bool good_fcs, bool empty_ring) {
  // Number every frame the PHY sends, so that the number finds its wire time
  int sequence = rx_sequence_[port]++;
  if (!good_fcs) {
    counts_[port].rx_whole++;
    counts_[port].rx_bad++;
    return;
  }
  RxSelection selection = select_rx(port, frame);
  counts_[port].rx_whole++;
  if (selection.queue < 0) {
    counts_[port].rx_no_queue++;
    return;
  }
  if (empty_ring) {
    counts_[port].rx_empty_ring++;
    return;
  }
  rx_frames_[selection.queue].push_back(RxExpect{frame, port, sequence, time_ps, selection});
}

void Checker::frame_aborted(int port, int sequence) {
  counts_[port].rx_whole--;
  counts_[port].rx_cut++;
  for (auto &entry : rx_frames_) {
    for (auto it = entry.second.begin(); it != entry.second.end(); ++it) {
      if (it->port == port && it->sequence == sequence) {
        entry.second.erase(it);
        return;
      }
    }
  }
}

void Checker::forget_outstanding(bool allow_stale_frames) {
  rx_skipped_.fill(0);
  for (auto &entry : tx_frames_)
    for (auto &item : entry.second)
      if (allow_stale_frames) stale_frames_.push_back(item);

  // A frame held in the receive path at the restart can end as a delivered frame that the
  // driver never reaps, or as a cancelled one
  for (auto &entry : rx_frames_)
    for (auto &item : entry.second) {
      counts_[item.port].rx_unsure++;
      counts_[item.port].rx_unsure_bytes += item.frame.size();
    }
  tx_frames_.clear();
  tx_completions_.clear();
  rx_frames_.clear();
  rx_descriptors_.clear();
  rx_next_index_.clear();
  armed_.clear();
  eq_vector_armed_.clear();
  have_time_offset_ = false;
}

void Checker::post_rx(int queue, uint16_t ring_index, const RxDescriptor &desc) {
  rx_descriptors_[queue][ring_index] = desc;
}

void Checker::rx_completion(int cq, uint16_t position, u128 raw, const Bytes &buffer) {
  RxCompletion cpl = unpack_rx_completion(raw);
  char text[220];
  QueueState cq_state = managers_[static_cast<int>(QmId::RxCq)]->state(cq);
  if (cpl.phase != phase_at(position, cq_state.log_size)) {
    std::snprintf(text, sizeof text, "rxcq %d slot %u: phase %d", cq, position, cpl.phase);
    fail(text);
  }
  auto found = rx_frames_.find(cpl.queue);
  if (found == rx_frames_.end() || found->second.empty()) {
    std::snprintf(text, sizeof text, "rxcq %d: completion for rxq %u ring index %u with no frame expected", cq, cpl.queue,
                  cpl.ring_index);
    fail(text);
    return;
  }
  // A frame that found no line or frame-table entry in its port's region was dropped and
  // counted, so a completion may skip frames ahead of it. The counters settle that at the end.
  last_rx_skipped_ = 0;
  auto &expected = found->second;
  for (size_t ahead = 0; ahead < expected.size() && ahead < 16; ahead++) {
    const RxExpect &candidate = expected[ahead];
    size_t want = std::min<size_t>(candidate.frame.size(), 0xFFFF);
    bool same = cpl.hash == candidate.selection.hash && buffer.size() >= std::min<size_t>(want, cpl.length) &&
                std::equal(candidate.frame.begin(), candidate.frame.begin() + std::min<size_t>(want, cpl.length), buffer.begin());
    if (!same) continue;
    int first_skipped = ahead > 0 ? expected.front().sequence : -1;
    for (size_t k = 0; k < ahead; k++) {
      rx_skipped_[expected.front().port]++;
      expected.pop_front();
    }
    last_rx_skipped_ = static_cast<int>(ahead);
    if (ahead > 0) {
      std::snprintf(text, sizeof text, "rxq %u: %zu frame(s) ahead of this completion were dropped in the front end, from port %d frame %d",
                    cpl.queue, ahead, candidate.port, first_skipped);
      note(text);
    }
    break;
  }
  RxExpect item = expected.front();
  expected.pop_front();

  uint16_t index = rx_next_index_[cpl.queue];
  rx_next_index_[cpl.queue] = static_cast<uint16_t>(index + 1);
  QueueState rx_state = managers_[1]->state(cpl.queue);
  uint16_t ring_index = static_cast<uint16_t>(index & ((1u << rx_state.log_size) - 1));
  auto &descriptors = rx_descriptors_[cpl.queue];
  RxDescriptor desc = descriptors.count(index) ? descriptors[index] : RxDescriptor{};
  size_t length = std::min<size_t>(item.frame.size(), desc.buffer_length);
  uint8_t status = length < item.frame.size() ? ST_TRUNCATED : ST_OK;

  // A descriptor read that failed at link down completes its frame with no data, counted as a drop
  if (link_down_allowed_ && cpl.status == ST_LINK_DOWN && cpl.length == 0) {
    status = ST_LINK_DOWN;
    length = 0;
    rx_skipped_[item.port]++;
    pass("receive completed with link down");
  }

  bool good = true;
  auto mismatch = [&](const char *what, uint64_t got, uint64_t want) {
    std::snprintf(text, sizeof text, "rxq %u ring index %u (port %d): %s 0x%llx, expected 0x%llx", cpl.queue, ring_index,
                  item.port, what, static_cast<unsigned long long>(got), static_cast<unsigned long long>(want));
    fail(text);
    good = false;
  };
  if (rx_state.target != cq) mismatch("completion queue", static_cast<uint64_t>(cq), rx_state.target);
  if (cpl.ring_index != ring_index) mismatch("ring index", cpl.ring_index, ring_index);
  if (cpl.port != item.port) mismatch("port", cpl.port, static_cast<uint64_t>(item.port));
  if (cpl.length != length) mismatch("length", cpl.length, length);
  if (cpl.status != status) mismatch("status", cpl.status, status);
  if (cpl.hash != item.selection.hash) mismatch("hash", cpl.hash, item.selection.hash);
  if (cpl.checksum != item.selection.checksum) mismatch("checksum", cpl.checksum, item.selection.checksum);
  if (buffer.size() < length || !std::equal(item.frame.begin(), item.frame.begin() + length, buffer.begin())) {
    std::snprintf(text, sizeof text, "rxq %u ring index %u: host buffer differs from the frame", cpl.queue, ring_index);
    fail(text);
    good = false;
  }
  if (status == ST_OK || status == ST_TRUNCATED) {
    counts_[item.port].rx_frames++;
    counts_[item.port].rx_bytes += item.frame.size();
  }
  if (good && check_rx_timestamps && (status == ST_OK || status == ST_TRUNCATED)) check_rx_timestamp(item, cpl.timestamp);
  if (good) {
    pass("receive completion");
    rx_times_[item.port].push_back(rx_wire_time ? rx_wire_time(item.port, item.sequence) : now_ps);
    rx_sizes_[item.port].push_back(static_cast<uint32_t>(item.frame.size()));
  }

  managers_[1]->dequeue(cpl.queue, 1, true);
  managers_[1]->complete(cpl.queue);
  managers_[3]->enqueue(cq, 1);
}

void Checker::ptp_sample(uint64_t time_ps, uint64_t time_ns, bool valid) {
  if (!check_rx_timestamps) return;
  // Mark an invalid time with an all-ones value, which no valid sample takes
  ptp_samples_.push_back(PtpSample{time_ps, valid ? time_ns : ~0ull});
}

bool Checker::ptp_time_at(uint64_t time_ps, double &time_ns) const {
  // Interpolate between the eth_tx edges around the time, which must lie in a stretch of
  // valid samples that step by 7 to 9 ns, clear of any setting of the time
  auto after = std::upper_bound(ptp_samples_.begin(), ptp_samples_.end(), time_ps,
                                [](uint64_t time, const PtpSample &sample) { return time < sample.time_ps; });
  if (after == ptp_samples_.begin() || after == ptp_samples_.end()) return false;
  size_t index = static_cast<size_t>(after - ptp_samples_.begin()) - 1;
  if (index < 16 || index + 16 >= ptp_samples_.size()) return false;
  for (size_t k = index - 16; k < index + 16; k++) {
    const PtpSample &a = ptp_samples_[k];
    const PtpSample &b = ptp_samples_[k + 1];
    if (a.time_ns == ~0ull || b.time_ns == ~0ull || b.time_ns < a.time_ns + 7 || b.time_ns > a.time_ns + 9) return false;
  }
  const PtpSample &edge = ptp_samples_[index];
  const PtpSample &next = ptp_samples_[index + 1];
  double fraction = static_cast<double>(time_ps - edge.time_ps) / static_cast<double>(next.time_ps - edge.time_ps);
  time_ns = static_cast<double>(edge.time_ns) + fraction * static_cast<double>(next.time_ns - edge.time_ns);
  return true;
}

void Checker::check_rx_timestamp(const RxExpect &item, uint32_t timestamp) {
  double at_pins = 0;
  uint64_t delimiter_ps = rx_delimiter_time ? rx_delimiter_time(item.port, item.sequence) : 0;
  if (delimiter_ps == 0 || !ptp_time_at(delimiter_ps, at_pins)) {
    rx_stamps_skipped_++;
    return;
  }

  // Compare the 32-bit stamp with the time at the pins, modulo 2^32
  double error = static_cast<double>(timestamp) - std::fmod(at_pins + rx_timestamp_skew_ns, 4294967296.0);
  if (error > 2147483648.0) error -= 4294967296.0;
  if (error < -2147483648.0) error += 4294967296.0;
  rx_stamp_low_ = std::min(rx_stamp_low_, error);
  rx_stamp_high_ = std::max(rx_stamp_high_, error);
  rx_stamps_checked_++;

  // The stamp must lie within 4 ns of the PTP time at which the delimiter's first nibble is sampled
  if (std::fabs(error) > 4.0) {
    char text[200];
    std::snprintf(text, sizeof text, "port %d frame %d: receive stamp %u is %.2f ns from the PTP time %.2f at the pins",
                  item.port, item.sequence, timestamp, error, at_pins);
    fail(text);
  } else {
    pass("receive timestamp at the pins");
  }
}

void Checker::report_rx_timestamps() {
  if (!check_rx_timestamps) return;
  char text[200];
  std::snprintf(text, sizeof text, "receive stamps against the pins: %d frames, error %.2f to %.2f ns, %d not judged",
                rx_stamps_checked_, rx_stamps_checked_ ? rx_stamp_low_ : 0.0, rx_stamps_checked_ ? rx_stamp_high_ : 0.0,
                rx_stamps_skipped_);
  note(text);
  if (rx_stamps_checked_ == 0) fail("no receive stamp was judged at the pins");
  if (check_every_rx_timestamp && rx_stamps_skipped_ > 0)
    fail(std::to_string(rx_stamps_skipped_) + " delivered frames whose receive stamp could not be judged");
}

void Checker::event_seen(int eq, uint16_t position, uint64_t raw) {
  Event event = unpack_event(raw);
  char text[200];
  QueueState eq_state = managers_[4]->state(eq);
  if (event.phase != phase_at(position, eq_state.log_size)) {
    std::snprintf(text, sizeof text, "eq %d slot %u: phase %d", eq, position, event.phase);
    fail(text);
  }
  if (event.kind == static_cast<uint8_t>(EventKind::TxCpl) || event.kind == static_cast<uint8_t>(EventKind::RxCpl)) {
    int qm = event.kind == 0 ? 2 : 3;
    auto found = armed_.find({qm, event.source});
    auto owed = owed_arms_.find({qm, event.source});
    bool from_owed = owed != owed_arms_.end() && !owed->second.empty();
    if (!from_owed && found == armed_.end()) {
      std::snprintf(text, sizeof text, "eq %d: event for %s %u, which is not armed", eq, qm == 2 ? "txcq" : "rxcq", event.source);
      fail(text);
    } else {
      // The oldest arm used up answers first
      int armed_at = from_owed ? owed->second.front() : found->second;
      uint16_t ahead = static_cast<uint16_t>(event.pointer - armed_at);
      QueueState cq_state = managers_[qm]->state(event.source);
      if (ahead == 0 || ahead > cq_state.size()) {
        std::snprintf(text, sizeof text, "eq %d: event pointer %u for a queue armed at %d", eq, event.pointer, armed_at);
        fail(text);
      } else {
        pass("event");
      }
      if (cq_state.target != eq) {
        std::snprintf(text, sizeof text, "eq %d: event for a queue whose target is eq %u", eq, cq_state.target);
        fail(text);
      }
      if (from_owed)
        owed->second.pop_front();
      else
        armed_.erase(found);
    }
  }
  QmResult result = managers_[4]->enqueue(eq, 1);
  if (result.raise_event) eq_vector_armed_[eq_state.target]++;
}

void Checker::interrupt_seen(int vector) {
  // Drops on a stalled queue set ERROR_STATUS bit2 again after every clear, so the number of
  // error interrupts depends on timing. The driver reads ERROR_STATUS behind each of them.
  if (static_cast<uint32_t>(vector) == error_vector_ && !stalled_.empty()) {
    overflow_interrupts_++;
    pass("error interrupt after an overflow");
    return;
  }

  // The error interrupt follows any ERROR_STATUS bit going from clear to set
  if (static_cast<uint32_t>(vector) == error_vector_ && error_interrupts_allowed_ > 0) {
    error_interrupts_allowed_--;
    if (doorbells_refused_ > 0) {
      doorbells_refused_--;
      pass("error interrupt after a refused doorbell");
    } else {
      pass("error interrupt");
    }
    return;
  }
  auto found = eq_vector_armed_.find(vector);
  if (found == eq_vector_armed_.end() || found->second == 0) {
    char text[100];
    std::snprintf(text, sizeof text, "interrupt vector %d with no armed event queue behind it", vector);
    fail(text);
    return;
  }
  found->second--;
  pass("interrupt");
  for (auto it = armed_.begin(); it != armed_.end();) {
    if (it->first.first == 4 && managers_[4]->state(it->first.second).target == static_cast<uint16_t>(vector))
      it = armed_.erase(it);
    else
      ++it;
  }
}

void Checker::check_events_owed() {
  // Every arm behind which an entry landed must have raised its event or interrupt
  static const char *names[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
  for (const auto &entry : armed_) {
    int qm = entry.first.first;
    QueueState state = managers_[qm]->state(entry.first.second);
    if (state.producer != static_cast<uint16_t>(entry.second)) {
      char text[160];
      std::snprintf(text, sizeof text, "%s %d: armed at consumer %d, producer now %u, and no %s followed", names[qm],
                    entry.first.second, entry.second, state.producer, qm == 4 ? "interrupt" : "event");
      fail(text);
    } else {
      pass("arm without entries");
    }
  }
}

void Checker::gates_changed(uint64_t open_sets) {
  for (int p = 0; p < 6; p++) {
    uint8_t sets = static_cast<uint8_t>(open_sets >> (8 * p));
    auto &history = gate_history_[p];
    if (history.empty()) {
      history.emplace_back(now_ps, sets);
      continue;
    }
    uint8_t before = history.back().second;
    if (sets == before) continue;
    for (int s = 0; s < 8; s++) {
      if ((before >> s & 1) && !(sets >> s & 1)) {
        gate_closes_++;
        pass("slot gate close");
      }
    }
    history.emplace_back(now_ps, sets);
  }
}

void Checker::check_gate(int port, int queue, uint64_t sfd_ps) {
  // Judge the frame at its first preamble byte, seven byte times before the delimiter
  const auto &history = gate_history_[port];
  if (history.empty()) return;
  uint64_t start = sfd_ps > 56000 ? sfd_ps - 56000 : 0;
  uint8_t sets = schedulers_[port].group_sets(queue / 64);
  size_t index = history.size();
  while (index > 0 && history[index - 1].first > start) index--;
  if (index == 0 || (history[index - 1].second & sets)) return;

  // Find the close: the first change after the last time one of the frame's sets was open
  size_t open = index - 1;
  while (open > 0 && !(history[open - 1].second & sets)) open--;
  if (open == 0) return;
  uint64_t close = history[open].first;
  uint64_t late = start - close;
  closed_set_frames_++;
  latest_closed_start_ps_ = std::max(latest_closed_start_ps_, late);
  char text[200];
  if (late > close_bound_ps) {
    std::snprintf(text, sizeof text, "port %d: txq %d frame of a closed set started %.3f us after the close at %.3f us", port,
                  queue, late / 1e6, close / 1e6);
    fail(text);
  } else {
    std::snprintf(text, sizeof text, "port %d: txq %d frame of a closed set started %.3f us after the close at %.3f us", port,
                  queue, late / 1e6, close / 1e6);
    note(text);
    pass("closed set frame within a maximum frame time");
  }
}

int Checker::port_of_queue(int queue) const {
  for (int p = 0; p < 6; p++)
    if (schedulers_[p].enabled(queue)) return p;
  return -1;
}

void Checker::check_counters(int port, const std::array<uint64_t, 8> &values) {
  static const char *names[8] = {"TX_FRAMES", "TX_BYTES", "RX_FRAMES", "RX_BYTES", "RX_DROP_FCS", "RX_DROP_NO_BUFFER",
                                 "RX_DROP_QUEUE", "TX_ERRORS"};
  const PortCounts &model = counts_[port];
  counters_read_[port] = values;
  char text[200];
  auto within = [&](int index, uint64_t low, uint64_t high) {
    if (values[index] >= low && values[index] <= high) {
      pass("statistics counter");
      return;
    }
    if (low == high)
      std::snprintf(text, sizeof text, "port %d: %s reads %llu, model %llu", port, names[index],
                    static_cast<unsigned long long>(values[index]), static_cast<unsigned long long>(low));
    else
      std::snprintf(text, sizeof text, "port %d: %s reads %llu, model %llu to %llu", port, names[index],
                    static_cast<unsigned long long>(values[index]), static_cast<unsigned long long>(low),
                    static_cast<unsigned long long>(high));
    fail(text);
  };

  // Transmit counters are exact
  within(0, model.tx_frames, model.tx_frames);
  within(1, model.tx_bytes, model.tx_bytes);
  within(7, model.tx_errors, model.tx_errors);

  // Receive counters are exact unless a restart left frames open or a clock stop cut them
  within(2, model.rx_frames, model.rx_frames + model.rx_unsure + model.rx_extra);
  within(3, model.rx_bytes, model.rx_bytes + model.rx_unsure_bytes + 1518 * model.rx_extra);
  within(4, model.rx_bad, model.rx_bad + model.rx_cut + model.rx_extra);
  if (model.rx_no_queue > 0) within(6, model.rx_no_queue, model.rx_whole);

  // Frames sent to a receive ring with no descriptor left are in RX_DROP_QUEUE, beside frames
  // that the counters settle as missing at the host
  if (model.rx_empty_ring > 0) {
    std::snprintf(text, sizeof text, "port %d: RX_FRAMES %llu, RX_DROP_FCS %llu, RX_DROP_NO_BUFFER %llu, RX_DROP_QUEUE %llu, "
                  "%llu frames sent to an empty ring", port, static_cast<unsigned long long>(values[2]),
                  static_cast<unsigned long long>(values[4]), static_cast<unsigned long long>(values[5]),
                  static_cast<unsigned long long>(values[6]), static_cast<unsigned long long>(model.rx_empty_ring));
    note(text);

    // Every frame missing at the host on this port belongs to another queue, which an empty ring must not hold up
    if (rx_skipped_[port] > 0) {
      std::snprintf(text, sizeof text, "port %d: %d frames of its other receive queues lost while a ring was empty", port,
                    rx_skipped_[port]);
      fail(text);
    } else {
      pass("other receive queues not held up");
    }
    uint64_t least = model.rx_no_queue + model.rx_empty_ring;
    uint64_t most = least + static_cast<uint64_t>(rx_skipped_[port]) + model.rx_unsure + model.rx_extra;
    if (values[6] >= least && values[6] <= most) {
      pass("empty ring drops counted");
    } else {
      std::snprintf(text, sizeof text, "port %d: RX_DROP_QUEUE reads %llu with %llu frames sent to an empty ring, %llu to %llu expected",
                    port, static_cast<unsigned long long>(values[6]), static_cast<unsigned long long>(model.rx_empty_ring),
                    static_cast<unsigned long long>(least), static_cast<unsigned long long>(most));
      fail(text);
    }
  }

  // Every frame the PHY sent whole ends in exactly one counter, and a cut frame in one or none
  uint64_t total = values[2] + values[4] + values[5] + values[6];
  uint64_t low = model.rx_whole;
  uint64_t high = model.rx_whole + model.rx_cut + model.rx_extra;
  if (total < low || total > high) {
    std::snprintf(text, sizeof text, "port %d: %llu frames counted as received or dropped, the PHY sent %llu whole and cut %llu",
                  port, static_cast<unsigned long long>(total), static_cast<unsigned long long>(model.rx_whole),
                  static_cast<unsigned long long>(model.rx_cut));
    fail(text);
  } else {
    pass("receive frames accounted");
  }
}

void Checker::stall_queue(int qm, int queue) { stalled_.insert({qm, queue}); }

int Checker::dropped_entries(int qm, int queue) const {
  auto found = dropped_.find({qm, queue});
  return found == dropped_.end() ? 0 : found->second;
}

void Checker::settle_full_queues() {
  // A transmit completion is dropped only behind a full completion queue, and only once its
  // frame has left. Frames not yet sent keep their place, because completions follow ring order.
  for (auto [qm, cq] : stalled_) {
    if (qm != 2) continue;
    QueueState state = managers_[2]->state(cq);
    if (state.fill() < state.size()) continue;
    for (auto &entry : tx_completions_) {
      if (managers_[0]->state(entry.first).target != cq) continue;
      auto &items = entry.second;
      while (!items.empty() && (items.front().sent || items.front().status != ST_OK)) {
        managers_[0]->dequeue(entry.first, 1, true);
        managers_[0]->complete(entry.first);
        QmResult result = managers_[2]->enqueue(cq, 1);
        if (result.count != 0) {
          char text[160];
          std::snprintf(text, sizeof text, "txcq %d: the model took a completion of txq %d into a full queue", cq, entry.first);
          fail(text);
        }
        dropped_[{2, cq}]++;
        items.pop_front();
        pass("completion dropped on a full queue");
      }
    }
  }
}

void Checker::settle_events() {
  // Every arm of a completion queue that was used up owes one event. Those not found in a
  // stalled event queue must have been dropped on it, which is legal only once it is full.
  for (auto [qm, eq] : stalled_) {
    if (qm != 4) continue;
    int owed = 0;
    std::string sources;
    for (auto &entry : owed_arms_) {
      if (managers_[entry.first.first]->state(entry.first.second).target != eq || entry.second.empty()) continue;
      owed += static_cast<int>(entry.second.size());
      entry.second.clear();
    }
    for (auto it = armed_.begin(); it != armed_.end();) {
      int source_qm = it->first.first;
      QueueState source = managers_[source_qm]->state(it->first.second);
      if (source_qm < 4 && source.target == eq && source.producer != static_cast<uint16_t>(it->second)) {
        owed++;
        it = armed_.erase(it);
      } else {
        ++it;
      }
    }
    if (owed == 0) continue;
    QueueState state = managers_[4]->state(eq);
    if (state.fill() < state.size()) {
      char text[160];
      std::snprintf(text, sizeof text, "eq %d: %d events missing while the queue held %u of %u entries", eq, owed, state.fill(),
                    state.size());
      fail(text);
      continue;
    }
    for (int k = 0; k < owed; k++) {
      managers_[4]->enqueue(eq, 1);
      dropped_[{4, eq}]++;
      pass("event dropped on a full queue");
    }
  }
}

void Checker::report_overflow() {
  static const char *names[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
  int total = 0;
  for (auto [qm, queue] : stalled_) {
    QueueState state = managers_[qm]->state(queue);
    int dropped = dropped_entries(qm, queue);
    total += dropped;
    char text[200];
    std::snprintf(text, sizeof text, "%s %d: %u entries held unreaped, %d dropped on the full ring", names[qm], queue,
                  state.fill(), dropped);
    note(text);
  }
  if (overflow_interrupts_ > 0 && total == 0) fail("error interrupts after a stall, but no entry was dropped");
}

void Checker::check_drop_counters(uint32_t completions, uint32_t events) {
  // Only the stall steps let the model know every drop
  if (stalled_.empty()) return;
  int completion_total = 0;
  int event_total = 0;
  for (auto [qm, queue] : stalled_) {
    if (qm == 4)
      event_total += dropped_entries(qm, queue);
    else
      completion_total += dropped_entries(qm, queue);
  }
  char text[200];
  if (completions != static_cast<uint32_t>(completion_total) || events != static_cast<uint32_t>(event_total)) {
    std::snprintf(text, sizeof text, "CPL_DROPS %u and EVENT_DROPS %u, model %d and %d", completions, events,
                  completion_total, event_total);
    fail(text);
  } else {
    pass("drop counters");
  }
}

bool Checker::tx_done() const { return outstanding_tx() == 0; }
bool Checker::rx_done() const { return outstanding_rx() == 0; }

int Checker::outstanding_tx() const {
  int count = 0;
  for (const auto &entry : tx_completions_) count += static_cast<int>(entry.second.size());
  return count;
}

int Checker::outstanding_rx() const {
  int count = 0;
  for (const auto &entry : rx_frames_) count += static_cast<int>(entry.second.size());
  return count;
}

void Checker::final_checks(bool quiet) {
  char text[160];
  for (const auto &entry : tx_completions_) {
    for (const auto &item : entry.second) {
      std::snprintf(text, sizeof text, "txq %d ring index %u: never completed%s", entry.first, item.ring_index,
                    item.sent ? " (frame was sent)" : "");
      fail(text);
      if (quiet) break;
    }
  }
  for (const auto &entry : rx_frames_) {
    for (const auto &item : entry.second) {
      std::snprintf(text, sizeof text, "rxq %d: frame of %zu bytes from port %d never completed", entry.first,
                    item.frame.size(), item.port);
      fail(text);
      if (quiet) break;
    }
  }
}

}  // namespace lnic
