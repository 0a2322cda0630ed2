// Host-bridge transaction layer

#include "host_bridge.h"

#include <algorithm>
#include <cstdio>

namespace lnic {

HostBridge::HostBridge(LinkEnd &link, HostMemory &memory, const BridgeConfig &config, uint32_t seed)
    : link_(link), memory_(memory), config_(config), random_(seed) {
  link_.on_deliver = [this](const Packet &packet) { deliver(packet); };
}

void HostBridge::error(const std::string &text) {
  if (on_error) on_error(text);
}

void HostBridge::mark_active() {
  if (!cold_pending_ || !link_.active()) return;
  cold_pending_ = false;
  if (on_active_after_cold) on_active_after_cold();
}

void HostBridge::cold_reset() {
  cold_pending_ = true;
  posted_records_.clear();
  nonposted_records_.clear();
  nonposted_after_.clear();
  posted_queued_ = posted_submitted_ = posted_numbered_ = 0;
  posted_packet_records_.clear();
  reads_.clear();
  short_answers_.clear();
  for (auto &entry : register_reads_) entry.second(-1, 0);
  register_reads_.clear();
}

void HostBridge::reg_write(uint32_t address, uint32_t data) {
  counters_.register_writes++;
  posted_records_.push_back(rec_reg_write(address, data));
  posted_queued_++;
}

void HostBridge::reg_read(uint32_t address, ReadDone done) {
  counters_.register_reads++;
  int tag = next_read_tag_;
  next_read_tag_ = (next_read_tag_ + 1) & 0xFF;
  if (register_reads_.count(tag)) error("register read tag reused while its read is outstanding");
  register_reads_[tag] = std::move(done);
  nonposted_records_.push_back(rec_reg_read(address, tag));
  nonposted_after_.push_back(posted_queued_);
}

bool HostBridge::registers_idle() const {
  return posted_records_.empty() && nonposted_records_.empty() && register_reads_.empty();
}

void HostBridge::deliver(const Packet &packet) {
  mark_active();

  // Free the receive buffer once consumed
  link_.free_credit(class_of(packet.type), packet.flits());

  switch (packet.type) {
    case FT_MEM_WRITE:
      counters_.memory_writes++;
      counters_.memory_write_bytes += packet.payload.size();
      memory_.write(packet.address, packet.payload);
      if (on_memory_write) on_memory_write(packet.address, packet.payload, false);
      break;
    case FT_REC_POSTED:
    case FT_REC_NONPOSTED:
    case FT_REC_CPL:
      handle_records(packet);
      break;
    default: {
      char text[96];
      std::snprintf(text, sizeof text, "host received packet type 0x%x", packet.type);
      error(text);
    }
  }
}

void HostBridge::handle_records(const Packet &packet) {
  if (packet.payload.size() % 8 != 0) {
    error("record packet length not a multiple of 8");
    return;
  }
  std::vector<uint64_t> records = payload_to_records(packet.payload);
  for (size_t i = 0; i < records.size(); i++) {
    uint64_t record = records[i];
    if (rec_is_read_request(record)) {
      if (packet.type != FT_REC_NONPOSTED) error("read request outside a non-posted record packet");
      PendingRead read;
      read.losses = link_.counters().retrains + link_.counters().link_downs;
      read.tag = static_cast<int>(rec_bits(record, 62, 56));
      read.length = static_cast<int>(rec_bits(record, 55, 48)) + 1;
      read.address = rec_bits(record, 47, 0);
      std::uniform_int_distribution<int> spread(0, std::max(0, config_.read_latency_spread));
      read.due = cycle_ + config_.read_latency + spread(random_);
      counters_.read_requests++;
      if (on_memory_read) on_memory_read(read.address, read.length);
      reads_.push_back(read);
      continue;
    }
    switch (rec_kind(record)) {
      case REC_WRITE_ADDR: {
        int length = static_cast<int>(rec_bits(record, 51, 48)) + 1;
        uint64_t address = rec_bits(record, 47, 0);
        int data_records = (length + 7) / 8;
        if (i + data_records >= records.size()) {
          error("write-address record without its data records");
          return;
        }
        std::vector<uint8_t> data(length);
        for (int k = 0; k < length; k++) data[k] = static_cast<uint8_t>(records[i + 1 + k / 8] >> (8 * (k % 8)));
        i += data_records;
        counters_.short_writes++;
        memory_.write(address, data);
        if (on_memory_write) on_memory_write(address, data, true);
        break;
      }
      case REC_INTERRUPT:
        counters_.interrupts++;
        if (on_interrupt) on_interrupt(static_cast<int>(rec_bits(record, 15, 0)));
        break;
      case REC_REG_CPL: {
        int tag = static_cast<int>(rec_bits(record, 55, 48));
        auto found = register_reads_.find(tag);
        if (found == register_reads_.end()) {
          error("register read completion with no read outstanding");
          break;
        }
        ReadDone done = std::move(found->second);
        register_reads_.erase(found);
        done(static_cast<int>(rec_bits(record, 39, 32)), static_cast<uint32_t>(rec_bits(record, 31, 0)));
        break;
      }
      case REC_NULL: break;
      default: {
        char text[96];
        std::snprintf(text, sizeof text, "host received record kind 0x%x", rec_kind(record));
        error(text);
      }
    }
  }
}

void HostBridge::answer_read(const PendingRead &read) {
  if (link_.counters().retrains + link_.counters().link_downs >= read.losses + 2) stale_answers_++;
  std::vector<uint8_t> data = memory_.read(read.address, read.length);
  counters_.read_bytes += read.length;

  // Short completions travel as records
  if (read.length <= config_.short_completion_max) {
    std::vector<uint64_t> records;
    records.push_back(rec_short_cpl(read.tag, read.length, 0));
    std::vector<uint8_t> padded = data;
    padded.resize((read.length + 7) / 8 * 8, 0);
    for (size_t k = 0; k < padded.size(); k += 8) records.push_back(load_le(&padded[k], 8));
    counters_.short_completions++;
    if (config_.pack_short_completions) {
      if (short_answers_.empty()) short_gather_end_ = cycle_ + config_.short_gather_cycles;
      short_answers_.push_back(records);
      return;
    }
    Packet packet;
    packet.type = FT_REC_CPL;
    packet.payload = records_to_payload(records);
    link_.submit(std::move(packet));
    return;
  }

  Packet packet;
  packet.type = FT_READ_CPL;
  packet.tag = read.tag;
  packet.address = read.address;
  packet.payload = data;
  link_.submit(std::move(packet));
}

// Hold short completions for a few cycles and pack them into as few record packets as the
// 16-record limit allows, so their headers and data records fall on either half of a flit
void HostBridge::send_short_completions() {
  if (short_answers_.empty() || cycle_ < short_gather_end_) return;
  size_t next = 0;
  while (next < short_answers_.size()) {
    std::vector<uint64_t> records;
    size_t first = next;
    while (next < short_answers_.size() &&
           records.size() + short_answers_[next].size() <= static_cast<size_t>(config_.records_per_packet)) {
      records.insert(records.end(), short_answers_[next].begin(), short_answers_[next].end());
      next++;
    }
    if (next - first > 1) counters_.shared_short_completions += next - first;
    Packet packet;
    packet.type = FT_REC_CPL;
    packet.payload = records_to_payload(records);
    link_.submit(std::move(packet));
  }
  short_answers_.clear();
}

void HostBridge::tick() {
  cycle_++;
  mark_active();

  // Answer reads whose latency has passed
  if (link_.active()) {
    if (config_.reorder_reads) {
      for (auto it = reads_.begin(); it != reads_.end();) {
        if (it->due <= cycle_) {
          answer_read(*it);
          it = reads_.erase(it);
        } else {
          ++it;
        }
      }
    } else {
      while (!reads_.empty() && reads_.front().due <= cycle_) {
        answer_read(reads_.front());
        reads_.pop_front();
      }
    }
    send_short_completions();
  }

  // Pack waiting register records, one packet per class at a time
  if (link_.active()) {
    if (!posted_records_.empty() && link_.pending(CLASS_POSTED) == 0) {
      size_t count = std::min(posted_records_.size(), static_cast<size_t>(config_.records_per_packet));
      Packet packet;
      packet.type = FT_REC_POSTED;
      packet.payload = records_to_payload(std::vector<uint64_t>(posted_records_.begin(), posted_records_.begin() + count));
      posted_records_.erase(posted_records_.begin(), posted_records_.begin() + count);
      posted_submitted_ += count;
      posted_packet_records_.push_back(count);
      link_.submit(std::move(packet));
    }

    // A read goes out only after every write queued ahead of it has its sequence number,
    // because a non-posted packet may pass a posted one still waiting for credit. Packets
    // leave the posted queue in order, so all but the last pending ones are numbered.
    while (posted_packet_records_.size() > link_.pending(CLASS_POSTED)) {
      posted_numbered_ += posted_packet_records_.front();
      posted_packet_records_.pop_front();
    }
    size_t ready = 0;
    while (ready < nonposted_after_.size() && nonposted_after_[ready] <= posted_numbered_) ready++;
    if (ready > 0 && link_.pending(CLASS_NONPOSTED) == 0) {
      size_t count = std::min(ready, static_cast<size_t>(config_.records_per_packet));
      nonposted_after_.erase(nonposted_after_.begin(), nonposted_after_.begin() + count);
      Packet packet;
      packet.type = FT_REC_NONPOSTED;
      packet.payload = records_to_payload(std::vector<uint64_t>(nonposted_records_.begin(), nonposted_records_.begin() + count));
      nonposted_records_.erase(nonposted_records_.begin(), nonposted_records_.begin() + count);
      link_.submit(std::move(packet));
    }
  }
  link_.tick();
}

}  // namespace lnic
