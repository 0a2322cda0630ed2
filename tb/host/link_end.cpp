// Link-layer end of the host bridge

#include "link_end.h"

#include <cstdio>

namespace lnic {

const char *link_state_name(LinkState state) {
  switch (state) {
    case LinkState::Down: return "down";
    case LinkState::Training: return "training";
    case LinkState::Status: return "status";
    case LinkState::Active: return "active";
    case LinkState::Retrain: return "retrain";
  }
  return "?";
}

LinkEnd::LinkEnd(const LinkConfig &config) : config_(config) {
  cold_start();
  enter(LinkState::Training);
}

void LinkEnd::report(const std::string &text) {
  counters_.protocol_errors++;
  if (on_error) on_error(text);
}

void LinkEnd::format_error(const std::string &text) {
  if (++counters_.format_errors <= kFormatReports) report(text);
}

// The unused bytes of a packet's last flit are zero. The host end also checks that the header
// fields a packet type does not use are zero, which the mirror end of the unit tests skips
// because the host bridge puts the read address into its completion headers.
void LinkEnd::check_packet_format() {
  counters_.format_checked++;
  const HeaderFields &header = header_fields_;
  char text[160];
  int used = header.length % 16;
  if (used != 0 && !payload_.empty()) {
    int stale = 0;
    for (int index = used; index < 16; index++) stale += byte_of(payload_.back(), index) != 0;
    if (stale > 0) {
      std::snprintf(text, sizeof text, "packet %d (type 0x%x, %d bytes): %d non-zero bytes of %d past the payload in its last flit",
                    header.sequence, header.type, header.length, stale, 16 - used);
      format_error(text);
    }
  }
  if (config_.fpga_side) return;
  bool tag_unused = header.type != FT_READ_CPL;
  bool address_unused = header.type != FT_MEM_WRITE;
  if ((tag_unused && header.tag != 0) || (address_unused && header.address != 0)) {
    std::snprintf(text, sizeof text, "packet %d (type 0x%x): unused header field not zero (tag 0x%x, address 0x%llx)",
                  header.sequence, header.type, header.tag, static_cast<unsigned long long>(header.address));
    format_error(text);
  }
}

// Bits of a control flit that its type does not use are zero
void LinkEnd::check_control_format(Flit flit) {
  int type = flit_type(flit);
  int lowest_used = 0;
  switch (type) {
    case FT_ACK:
    case FT_NAK: lowest_used = 113; break;
    case FT_CREDIT: lowest_used = 87; break;
    case FT_STATUS: lowest_used = 76; break;
    default: return;
  }
  counters_.format_checked++;
  if ((flit & (mask128(lowest_used) & ~mask128(16))) != 0) {
    char text[120];
    std::snprintf(text, sizeof text, "control flit of type 0x%x with unused bits set: %s", type, hex128(flit).c_str());
    format_error(text);
  }
}

void LinkEnd::enter(LinkState state) {
  if (state == state_) return;
  state_ = state;
  if (state == LinkState::Status) {
    got_status_ = false;
    last_status_ = cycle_ - config_.status_interval;
    status_start_ = cycle_;
  }

  // An end reports cold until it enters ACTIVE
  if (state == LinkState::Active) cold_ = false;
  if (state != LinkState::Active && state != LinkState::Status) {
    nak_ = Nak::Idle;
    in_packet_ = false;
    sending_.clear();
    sending_index_ = 0;
  }
  if (state == LinkState::Retrain) retrain_start_ = cycle_;
  if (state == LinkState::Training || state == LinkState::Retrain) {
    far_training_seen_ = false;
    training_start_ = cycle_;
  }
  if (on_state) on_state(state);
}

void LinkEnd::cold_start() {
  counters_.cold_starts++;

  // Packets not yet numbered belong to the transaction layer, which discards them too
  for (auto &queue : queues_) queue.clear();
  replay_.clear();
  replay_position_ = 0;
  oldest_ = next_ = expected_ = 0;
  for (int c = 0; c < 3; c++) {
    used_[c] = 0;
    limit_[c] = 0;
    freed_[c] = 0;
  }
  retrains_without_progress_ = 0;
  replays_without_progress_ = 0;
  far_unlimited_completion_ = false;
  delivered_since_ack_ = 0;
  nak_ = Nak::Idle;
  first_arrival_.clear();
  flipped_arrivals_.clear();
}

void LinkEnd::cold_reset() {
  cold_ = true;
  cold_start();
  enter(LinkState::Down);
  enter(LinkState::Training);
}

void LinkEnd::request_retrain() {
  if (state_ != LinkState::Active && state_ != LinkState::Status) return;
  if (unacknowledged() > 0) {
    if (retrains_without_progress_ >= config_.retrain_limit) {
      link_down();
      return;
    }
    retrains_without_progress_++;
  }
  counters_.retrains++;
  replays_without_progress_ = 0;
  enter(LinkState::Retrain);
}

void LinkEnd::link_down() {
  counters_.link_downs++;
  if (config_.fpga_side) epoch_ ^= 1;
  retrains_without_progress_ = 0;
  replays_without_progress_ = 0;
  enter(LinkState::Down);
  enter(LinkState::Training);
}

void LinkEnd::phy_trained(bool trained) { trained_ = trained; }

bool LinkEnd::idle() const {
  for (const auto &queue : queues_)
    if (!queue.empty()) return false;
  return replay_.empty() && sending_.empty();
}

// Sent packets wait for an acknowledge that has not moved for a replay timeout
bool LinkEnd::stalled() const {
  return !replay_.empty() && cycle_ - last_ack_progress_ > static_cast<uint64_t>(config_.replay_timeout);
}

void LinkEnd::submit(Packet packet) { queues_[class_of(packet.type)].push_back(std::move(packet)); }

void LinkEnd::free_credit(int traffic_class, int flits) {
  freed_[traffic_class] = (freed_[traffic_class] + flits) & 0xFFF;
  credit_due_ = true;
}

CreditLimits LinkEnd::local_limits() const {
  CreditLimits limits;
  limits.posted = (freed_[CLASS_POSTED] + config_.posted_capacity) & 0xFFF;
  limits.nonposted = (freed_[CLASS_NONPOSTED] + config_.nonposted_capacity) & 0xFFF;
  limits.completion = config_.grant_unlimited_completion ? 0 : (freed_[CLASS_COMPLETION] + config_.completion_capacity) & 0xFFF;
  limits.unlimited_completion = config_.grant_unlimited_completion;
  return limits;
}

StatusFlit LinkEnd::local_status() const {
  StatusFlit status;
  CreditLimits limits = local_limits();
  status.cold = cold_;
  status.next_transmit = next_;
  status.next_expected = expected_;
  status.posted_limit = limits.posted;
  status.nonposted_limit = limits.nonposted;
  status.epoch = epoch_;
  return status;
}

void LinkEnd::apply_status(const StatusFlit &far) {
  if (cold_ || far.cold) {
    // Work queued before a far-end reboot must never land after it
    if (config_.fpga_side && far.cold)
      for (auto &queue : queues_) queue.clear();

    // Both ends start from zero, and the limits stay zero until the first credit update
    cold_start();
    got_status_ = true;
    if (on_cold_restart) on_cold_restart();
    return;
  }
  if (distance(oldest_, far.next_expected) > distance(oldest_, next_)) {
    report("status: far next expected outside the replay window");
    cold_ = true;
    link_down();
    return;
  }
  if (distance(expected_, far.next_transmit) > config_.replay_depth) {
    report("status: far next transmit outside the receive window");
    cold_ = true;
    link_down();
    return;
  }

  // Drop what the far end already has and resend the rest with their own numbers
  ack_to(far.next_expected, false);
  replay_position_ = 0;
  replay_timer_start_ = cycle_;
  limit_[CLASS_POSTED] = far.posted_limit;
  limit_[CLASS_NONPOSTED] = far.nonposted_limit;
  got_status_ = true;
}

void LinkEnd::ack_to(int upto, bool is_nak) {
  if (distance(oldest_, upto) > distance(oldest_, next_)) {
    report(std::string(is_nak ? "nak" : "ack") + " outside the replay window");
    link_down();
    return;
  }
  int dropped = 0;
  while (oldest_ != upto) {
    const Stored &freed = replay_.front();
    if (freed.flipped && on_repair) on_repair("toward the front end", freed.sequence, cycle_ - freed.first_sent);
    replay_.pop_front();
    oldest_ = seq_inc(oldest_);
    dropped++;
  }

  // Restart the replay timer when an ack frees a packet
  if (dropped > 0) {
    replay_timer_start_ = cycle_;
    last_ack_progress_ = cycle_;
    retrains_without_progress_ = 0;
    replays_without_progress_ = 0;
  }
  replay_position_ = replay_position_ > static_cast<size_t>(dropped) ? replay_position_ - dropped : 0;
  if (is_nak) {
    // Restart it as the nak starts a replay
    counters_.naks_received++;
    replay_position_ = 0;
    replay_timer_start_ = cycle_;
    if (!replay_.empty()) count_replay();
  }
}

void LinkEnd::receive_error() {
  counters_.crc_errors++;
  if (state_ == LinkState::Active && nak_ == Nak::Idle) nak_ = Nak::Due;
  in_packet_ = false;
  if (state_ == LinkState::Status) request_retrain();
}

void LinkEnd::count_replay() {
  // Four replays in a row without an ack that frees a packet start a retrain
  if (++replays_without_progress_ >= config_.replay_limit) request_retrain();
}

void LinkEnd::receive(Flit flit) {
  if (in_packet_) {
    receive_packet_flit(flit);
    return;
  }

  // Note when each packet ahead of the next expected one is first seen, and which ones a fault
  // hook flips on the way in
  if (active() && is_packet_type(flit_type(flit)) && header_crc_ok(flit)) {
    int sequence = parse_header(flit).sequence;
    if (distance(expected_, sequence) < config_.replay_depth) first_arrival_.emplace(sequence, cycle_);
    Flit original = flit;
    if (mangle_incoming) mangle_incoming(flit);
    if (flit != original) flipped_arrivals_.insert(sequence);
  }

  int type = flit_type(flit);
  if (flit == kIdleFlit || flit == kSkipFlit) return;
  if (flit == kTrainFlit) {
    receive_control(flit);
    return;
  }

  // While training, only the far end's control flits matter
  bool training = state_ == LinkState::Down || state_ == LinkState::Training || state_ == LinkState::Retrain;
  if (training && (!is_control_type(type) || !control_crc_ok(flit))) return;
  if (is_control_type(type)) {
    if (!control_crc_ok(flit)) {
      if (on_crc_error) on_crc_error("control flit", flit);
      receive_error();
      return;
    }

    check_control_format(flit);

    // Leave training once the far end has trained too and sends anything but training
    if ((state_ == LinkState::Training || state_ == LinkState::Retrain) && trained_ && !config_.fpga_side &&
        type != FT_TRAIN && far_training_seen_)
      enter(LinkState::Status);
    receive_control(flit);
    return;
  }
  if (!is_packet_type(type) || !header_crc_ok(flit)) {
    if (on_crc_error) on_crc_error(is_packet_type(type) ? "packet header" : "flit of unknown type", flit);
    receive_error();
    return;
  }

  // Header good: collect the payload before acting on it
  if (state_ == LinkState::Status && !got_status_) {
    report("packet before the status exchange");
    return;
  }
  if (state_ == LinkState::Status) enter(LinkState::Active);
  if (state_ != LinkState::Active) return;
  header_ = flit;
  header_fields_ = parse_header(flit);
  payload_.clear();
  payload_flits_ = (header_fields_.length + 15) / 16;
  in_packet_ = true;
  if (payload_flits_ == 0) finish_packet();
}

void LinkEnd::receive_packet_flit(Flit flit) {
  payload_.push_back(flit);
  if (static_cast<int>(payload_.size()) == payload_flits_) finish_packet();
}

void LinkEnd::finish_packet() {
  in_packet_ = false;
  if (crc32_packet(header_, payload_) != header_fields_.packet_crc) {
    if (on_crc_error) on_crc_error("packet CRC-32 of header", header_);
    receive_error();
    return;
  }
  check_packet_format();

  int sequence = header_fields_.sequence;
  if (sequence == expected_) {
    Packet packet;
    packet.type = header_fields_.type;
    packet.sequence = sequence;
    packet.tag = header_fields_.tag;
    packet.address = header_fields_.address;
    packet.payload = payload_bytes(payload_, header_fields_.length);
    expected_ = seq_inc(expected_);
    nak_ = Nak::Idle;
    auto arrival = first_arrival_.find(sequence);
    if (flipped_arrivals_.erase(sequence) > 0 && arrival != first_arrival_.end() && on_repair)
      on_repair("toward the host", sequence, cycle_ - arrival->second);
    if (arrival != first_arrival_.end()) first_arrival_.erase(arrival);
    delivered_since_ack_++;
    counters_.packets_delivered++;
    if (on_deliver) on_deliver(packet);
  } else if (distance(sequence, expected_) <= config_.replay_depth) {
    counters_.duplicates++;
    ack_due_ = true;
  } else {
    if (distance(expected_, sequence) >= config_.replay_depth) report("packet outside the receive window");
    if (nak_ == Nak::Idle) nak_ = Nak::Due;
  }
}

void LinkEnd::receive_control(Flit flit) {
  int type = flit_type(flit);
  if (type == FT_IDLE || type == FT_SKIP) return;

  if (type == FT_TRAIN) {
    // The far end fell back to training, so follow it
    far_training_seen_ = true;
    if (state_ == LinkState::Active) request_retrain();
    return;
  }

  if (type == FT_STATUS) {
    if (state_ == LinkState::Status && !got_status_) apply_status(parse_status(flit));
    return;
  }

  if (state_ == LinkState::Status) {
    if (!got_status_) {
      if (type == FT_NAK) report("nak before the status exchange");
      return;
    }
    enter(LinkState::Active);
    cold_ = false;
  }
  if (state_ != LinkState::Active) return;

  switch (type) {
    case FT_ACK: ack_to(seq_inc(static_cast<int>(field(flit, 123, 113))), false); break;
    case FT_NAK: ack_to(static_cast<int>(field(flit, 123, 113)), true); break;
    case FT_CREDIT: {
      CreditLimits limits = parse_credit(flit);
      limit_[CLASS_POSTED] = limits.posted;
      limit_[CLASS_NONPOSTED] = limits.nonposted;
      limit_[CLASS_COMPLETION] = limits.completion;
      far_unlimited_completion_ = limits.unlimited_completion;
      if (!config_.fpga_side && !limits.unlimited_completion)
        report("credit update without the unlimited-completion flag");
      if (limits.unlimited_completion && limits.completion != 0)
        report("credit update with the unlimited-completion flag and a completion limit");
      break;
    }
    default: break;
  }
}

bool LinkEnd::start_next_packet() {
  // Replay first, in sequence order
  if (replay_position_ < replay_.size()) {
    sending_ = replay_[replay_position_].flits;
    replay_position_++;
    sending_replay_ = true;
    counters_.packets_replayed++;
    return true;
  }
  if (state_ != LinkState::Active || static_cast<int>(replay_.size()) >= config_.replay_depth) return false;

  // Posted may pass non-posted, completions may pass non-posted
  static const int order[3] = {CLASS_POSTED, CLASS_COMPLETION, CLASS_NONPOSTED};
  for (int traffic_class : order) {
    if (queues_[traffic_class].empty()) continue;
    Packet &packet = queues_[traffic_class].front();
    int flits = packet.flits();
    bool unlimited = traffic_class == CLASS_COMPLETION && far_unlimited_completion_;
    if (!unlimited && !credit_ok(used_[traffic_class], flits, limit_[traffic_class])) {
      counters_.credit_stalls++;
      continue;
    }
    used_[traffic_class] = (used_[traffic_class] + flits) & 0xFFF;
    packet.sequence = next_;
    Stored stored{next_, traffic_class, encode_packet(packet), cycle_, false};
    next_ = seq_inc(next_);
    sending_replay_ = false;
    if (replay_.empty()) last_ack_progress_ = cycle_;
    replay_.push_back(stored);
    replay_position_ = replay_.size();
    queues_[traffic_class].pop_front();
    sending_ = stored.flits;
    counters_.packets_sent++;
    return true;
  }
  return false;
}

void LinkEnd::tick() {
  cycle_++;
  if (state_ == LinkState::Retrain && cycle_ - retrain_start_ > static_cast<uint64_t>(config_.retrain_timeout)) link_down();

  // Run the replay timer while packets are unacknowledged. Sending does not restart it, so an
  // expiry replays from the oldest packet even in the middle of new packets or a replay.
  if (state_ != LinkState::Active || replay_.empty()) {
    replay_timer_start_ = cycle_;
  } else if (cycle_ - replay_timer_start_ >= static_cast<uint64_t>(config_.replay_timeout)) {
    counters_.replay_timeouts++;
    replay_position_ = 0;
    replay_timer_start_ = cycle_;
    count_replay();
  }
  if (state_ == LinkState::Status && cycle_ - status_start_ > static_cast<uint64_t>(config_.status_timeout))
    request_retrain();
  if (delivered_since_ack_ > 0 && cycle_ - last_ack_ >= 16) ack_due_ = true;
  if (delivered_since_ack_ >= config_.ack_coalesce) ack_due_ = true;
}

Flit LinkEnd::transmit() {
  if (state_ == LinkState::Down || state_ == LinkState::Training || state_ == LinkState::Retrain) {
    if (trained_ && (state_ == LinkState::Training || state_ == LinkState::Retrain) && config_.fpga_side &&
        cycle_ - training_start_ >= static_cast<uint64_t>(config_.train_hold))
      enter(LinkState::Status);
    return kTrainFlit;
  }

  Flit out = 0;
  if (sending_index_ < sending_.size()) {
    out = sending_[sending_index_++];
  } else {
    sending_.clear();
    sending_index_ = 0;
    bool up = got_status_;
    if (state_ == LinkState::Status && cycle_ - last_status_ >= static_cast<uint64_t>(config_.status_interval)) {
      last_status_ = cycle_;
      out = make_status(local_status());
    } else if (up && nak_ == Nak::Due) {
      nak_ = Nak::Sent;
      counters_.naks_sent++;
      out = make_nak(expected_);
    } else if (up && !hold_acks_ && (ack_due_ || cycle_ - last_ack_ >= static_cast<uint64_t>(config_.ack_interval))) {
      ack_due_ = false;
      delivered_since_ack_ = 0;
      last_ack_ = cycle_;
      out = make_ack(seq_inc(expected_, 2047));
    } else if (up && (!hold_credit_ && credit_due_ && cycle_ - last_credit_ >= 8)) {
      credit_due_ = false;
      last_credit_ = cycle_;
      out = make_credit(local_limits());
    } else if (up && !hold_credit_ && cycle_ - last_credit_ >= static_cast<uint64_t>(config_.credit_interval)) {
      last_credit_ = cycle_;
      out = make_credit(local_limits());
    } else if (start_next_packet()) {
      out = sending_[sending_index_++];
    } else {
      out = kIdleFlit;
    }
  }
  if (mangle_outgoing) {
    // Mark a packet whose header the hook flips, so its repair can be timed
    Flit original = out;
    mangle_outgoing(out);
    if (out != original && is_packet_type(flit_type(original)) && header_crc_ok(original)) {
      int index = distance(oldest_, parse_header(original).sequence);
      if (index < static_cast<int>(replay_.size())) replay_[index].flipped = true;
    }
  }
  return out;
}

}  // namespace lnic
