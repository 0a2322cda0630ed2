// Driver model: programs queues, posts work, reaps completions

#include "driver.h"

#include <algorithm>
#include <cstdio>
#include <memory>

namespace lnic {

namespace {

// Host-memory layout
constexpr uint64_t kTxRingBase = 0x0100'0000'0000ull;
constexpr uint64_t kTxBufferBase = 0x0200'0000'0000ull;
constexpr uint64_t kRxRingBase = 0x0300'0000'0000ull;
constexpr uint64_t kRxBufferBase = 0x0400'0000'0000ull;
constexpr uint64_t kCqRingBase = 0x0500'0000'0000ull;
constexpr uint64_t kQueueSpan = 0x10'0000ull;
constexpr uint64_t kSlotSpan = 0x800ull;
constexpr int kVectorBase = 16;
constexpr int kErrorVector = 63;
constexpr uint64_t kDrainCycles = 1400;
constexpr uint64_t kRxQuietCycles = 2800;
constexpr uint64_t kGuardBytes = 64;
constexpr int kPolledReads = 48;
constexpr size_t kReadWindow = 192;

uint8_t guard_byte(uint64_t address) { return static_cast<uint8_t>(0xA5 ^ (address * 29)); }

const uint8_t kHashKey[40] = {0x6d, 0x5a, 0x56, 0xda, 0x25, 0x5b, 0x0e, 0xc2, 0x41, 0x67, 0x25, 0x3d, 0x43, 0xa3,
                              0x8f, 0xb0, 0xd0, 0xca, 0x2b, 0xcb, 0xae, 0x7b, 0x30, 0xb4, 0x77, 0xcb, 0x2d, 0xa3,
                              0x80, 0x30, 0xf2, 0x0c, 0x6a, 0x42, 0xb7, 0x3b, 0xbe, 0xac, 0x01, 0xfa};

}  // namespace

Driver::Driver(const Scenario &scenario, HostBridge &bridge, HostMemory &memory, Checker &checker,
               std::vector<RgmiiPhy *> phys)
    : scenario_(scenario), bridge_(bridge), memory_(memory), checker_(checker), phys_(std::move(phys)),
      random_(scenario.seed * 2654435761u) {}

const char *Driver::phase_name() const {
  switch (phase_) {
    case Phase::WaitLink: return "waiting for the link";
    case Phase::Watch: return "watching for writes after the cold restart";
    case Phase::WaitInit: return "waiting for the queue-state sweep";
    case Phase::Identify: return "identifying";
    case Phase::Configure: return "configuring";
    case Phase::Settle: return "waiting for the configuration to land";
    case Phase::Run: return "running traffic";
    case Phase::Drain: return "draining";
    case Phase::Final: return "reading final state";
    case Phase::Done: return "done";
  }
  return "?";
}

void Driver::write(uint32_t address, uint32_t data) {
  bridge_.reg_write(address, data);
  checker_.register_write(address, data);
}

void Driver::read(uint32_t address, HostBridge::ReadDone done) { bridge_.reg_read(address, std::move(done)); }

Bytes Driver::make_frame(int length, int flow, uint32_t tag) {
  Bytes frame(static_cast<size_t>(length));
  for (auto &value : frame) value = static_cast<uint8_t>(random_());
  if (length < 46) return frame;

  // Ethernet, IPv4 and UDP headers with the flow in the addresses and ports
  const uint8_t header[42] = {0x02, 0, 0, 0, 0, 0x01, 0x02, 0, 0, 0, 0, static_cast<uint8_t>(flow), 0x08, 0x00,
                              0x45, 0, static_cast<uint8_t>((length - 14) >> 8), static_cast<uint8_t>(length - 14),
                              0, 0, 0x40, 0, 64, 17, 0, 0, 10, 0, static_cast<uint8_t>(flow), 1, 10, 1, 0, 2,
                              static_cast<uint8_t>(0x10 + flow), static_cast<uint8_t>(flow * 37), 0x12, 0x34,
                              static_cast<uint8_t>((length - 34) >> 8), static_cast<uint8_t>(length - 34), 0, 0};
  std::copy(header, header + 42, frame.begin());
  for (int i = 0; i < 4; i++) frame[42 + i] = static_cast<uint8_t>(tag >> (8 * i));
  return frame;
}

Bytes Driver::make_flow_frame(int length, uint32_t tag) {
  Bytes frame(static_cast<size_t>(length));
  for (auto &value : frame) value = static_cast<uint8_t>(random_());
  int protocol = scenario_.rx_protocol;
  int transport = protocol == 6 ? 20 : 8;
  if (length < 34 + transport) return frame;

  // Write Ethernet and IPv4 headers around the random addresses at bytes 26 to 33
  const uint8_t ethernet[14] = {0x02, 0, 0, 0, 0, 0x01, 0x02, 0, 0, 0, 0, 0x02, 0x08, 0x00};
  std::copy(ethernet, ethernet + 14, frame.begin());
  frame[14] = 0x45;
  frame[15] = 0;
  frame[16] = static_cast<uint8_t>((length - 14) >> 8);
  frame[17] = static_cast<uint8_t>(length - 14);
  frame[20] = 0x40;
  frame[21] = 0;
  frame[22] = 64;
  frame[23] = static_cast<uint8_t>(protocol);
  frame[24] = 0;
  frame[25] = 0;

  // Fill in the TCP or UDP header after the random ports
  if (protocol == 6) {
    frame[46] = 0x50;
    frame[47] = 0x18;
    frame[52] = 0;
    frame[53] = 0;
  } else {
    frame[38] = static_cast<uint8_t>((length - 34) >> 8);
    frame[39] = static_cast<uint8_t>(length - 34);
    frame[40] = 0;
    frame[41] = 0;
  }
  if (length >= 34 + transport + 4)
    for (int i = 0; i < 4; i++) frame[34 + transport + i] = static_cast<uint8_t>(tag >> (8 * i));
  return frame;
}

void Driver::configure_ring(int qm, int queue, uint64_t base, int log_size, int target) {
  used_queues_.insert({qm, queue});
  write(queue_address(qm, queue, QREG_BASE_LOW), static_cast<uint32_t>(base));
  write(queue_address(qm, queue, QREG_BASE_HIGH), static_cast<uint32_t>((base >> 32) & 0xFFFF) | (log_size << 16));
  write(queue_address(qm, queue, QREG_TARGET), static_cast<uint32_t>(target));
  write(queue_address(qm, queue, QREG_CONTROL), 1);
}

void Driver::configure() {
  int ports = scenario_.ports;
  write(0x0018, kErrorVector);

  // Event queues, one per port unless the case asks for fewer
  int event_queues = std::min(ports, scenario_.event_queues);
  for (int p = 0; p < event_queues; p++) {
    CompletionQueue eq{4, p, kVectorBase + p, kCqRingBase + 0x4000'0000ull + p * kQueueSpan,
                       ring_log_of(scenario_.eq_ring_log, scenario_.eq_ring_log_max, p)};
    memory_.write(eq.base, Bytes(8u << eq.log_size, 0));
    place_guards(eq.base, 8u << eq.log_size);
    configure_ring(4, p, eq.base, eq.log_size, eq.target);
    if (scenario_.use_events) {
      write(queue_address(4, p, QREG_CONSUMER), 0x80000000u);
      eq.armed = true;
    }
    completion_queues_.push_back(eq);
  }

  // Completion queues, one of each kind per port, or one for every transmit and receive queue
  bool own = scenario_.own_completion_queues;
  for (int p = 0; p < ports; p++) {
    for (int qm = 2; qm <= 3; qm++) {
      int count = !own ? 1 : qm == 2 ? scenario_.tx_queues_per_port : scenario_.rx_queues_per_port;
      for (int i = 0; i < count; i++) {
        int index = p * count + i;
        uint64_t base = kCqRingBase + (qm - 2) * 0x1000'0000ull + index * kQueueSpan;
        CompletionQueue cq{qm, index, p % event_queues, base,
                           ring_log_of(scenario_.cq_ring_log, scenario_.cq_ring_log_max, 2 * index + qm)};
        memory_.write(base, Bytes((qm == 2 ? 8u : 16u) << cq.log_size, 0));
        place_guards(base, (qm == 2 ? 8u : 16u) << cq.log_size);
        configure_ring(qm, index, base, cq.log_size, p % event_queues);
        if (scenario_.use_events) {
          write(queue_address(qm, index, QREG_CONSUMER), 0x80000000u);
          cq.armed = true;
        }
        completion_queues_.push_back(cq);
      }
    }
  }

  // Ports, receive queues and their descriptors
  for (int p = 0; p < ports; p++) {
    uint32_t port_base = kPortBase + kPortStride * p;
    int count = scenario_.rx_queues_per_port;
    int offset = p == scenario_.rx_offset_port ? scenario_.rx_offset : p * count;
    write(port_base + 0x008, static_cast<uint32_t>(count - 1));
    write(port_base + 0x00C, static_cast<uint32_t>(offset));
    for (int word = 0; word < 10; word++) {
      uint32_t value = (kHashKey[4 * word] << 24) | (kHashKey[4 * word + 1] << 16) | (kHashKey[4 * word + 2] << 8) |
                       kHashKey[4 * word + 3];
      write(port_base + 0x040 + 4 * word, value);
    }
    for (int i = 0; i < count && offset + i <= 1023; i++) {
      RxQueue rx;
      rx.queue = offset + i;
      rx.cq = own ? p * count + i : p;
      rx.log_size = ring_log_of(scenario_.rx_ring_log, scenario_.rx_ring_log_max, rx.queue);
      configure_ring(1, rx.queue, kRxRingBase + rx.queue * kQueueSpan, rx.log_size, rx.cq);
      place_guards(kRxRingBase + rx.queue * kQueueSpan, 16u << rx.log_size);
      int posted = scenario_.rx_descriptors > 0 ? std::min(scenario_.rx_descriptors, 1 << rx.log_size) : 1 << rx.log_size;
      for (int k = 0; k < posted; k++) post_rx_descriptor(rx);

      // Fence every receive buffer, so that a write past its end shows
      if (scenario_.rx_buffer_guards && scenario_.rx_buffer + 2 * static_cast<int>(kGuardBytes) <= static_cast<int>(kSlotSpan))
        for (int k = 0; k < (1 << rx.log_size); k++)
          place_guards(kRxBufferBase + rx.queue * kQueueSpan + k * kSlotSpan, static_cast<uint64_t>(scenario_.rx_buffer));
      write(queue_address(1, rx.queue, QREG_PRODUCER), rx.producer);
      rx.announced = rx.producer;
      rx_queues_[rx.queue] = rx;
    }
    write(port_base + 0x000, 3);
  }

  // Transmit queues, enabled on their own port
  for (int p = 0; p < ports; p++) {
    for (int i = 0; i < scenario_.tx_queues_per_port; i++) {
      TxQueue tx;
      tx.queue = scenario_.tx_queue_base + (p * scenario_.tx_queues_per_port + i) * scenario_.tx_queue_stride;
      tx.port = p;
      tx.cq = own ? p * scenario_.tx_queues_per_port + i : p;
      tx.log_size = ring_log_of(scenario_.tx_ring_log, scenario_.tx_ring_log_max, tx.queue);
      tx.ring_base = kTxRingBase + tx.queue * kQueueSpan;
      configure_ring(0, tx.queue, tx.ring_base, tx.log_size, tx.cq);
      place_guards(kTxRingBase + tx.queue * kQueueSpan, 16u << tx.log_size);
      write(kPortBase + kPortStride * p + 0x010, 0x80000000u | static_cast<uint32_t>(tx.queue));
      tx_queues_.push_back(tx);
    }
  }
}

void Driver::post_rx_descriptor(RxQueue &rx) {
  int size = 1 << rx.log_size;
  int slot = rx.producer & (size - 1);
  RxDescriptor desc;
  desc.buffer_address = kRxBufferBase + rx.queue * kQueueSpan + slot * kSlotSpan;
  desc.buffer_length = static_cast<uint16_t>(scenario_.rx_buffer);
  memory_.write(desc.buffer_address, Bytes(std::min<int>(scenario_.rx_buffer, 1536), 0xEE));
  u128 packed = pack_rx_descriptor(desc);
  uint8_t bytes[16];
  for (int i = 0; i < 16; i++) bytes[i] = byte_of(packed, i);
  memory_.write(kRxRingBase + rx.queue * kQueueSpan + slot * 16, bytes, 16);
  checker_.post_rx(rx.queue, rx.producer, desc);
  rx.producer++;
}

void Driver::post_tx(TxQueue &tx) {
  int size = 1 << tx.log_size;
  int slot = tx.producer & (size - 1);
  int span = scenario_.tx_length_max - scenario_.tx_length_min + 1;
  int length = scenario_.tx_lengths.empty()
                   ? scenario_.tx_length_min + static_cast<int>(random_() % static_cast<uint32_t>(span))
                   : scenario_.tx_lengths[tx_length_next_++ % scenario_.tx_lengths.size()];
  bool bad = scenario_.tx_bad_length_every > 0 && (tx_posted_total_ + 1) % scenario_.tx_bad_length_every == 0;

  // Take the next boundary length, and keep a buffer behind it when the length is legal
  int descriptor_length = length;
  if (bad && !scenario_.tx_special_lengths.empty()) {
    descriptor_length = scenario_.tx_special_lengths[special_length_next_++ % scenario_.tx_special_lengths.size()];
    if (descriptor_length >= 14 && descriptor_length <= 1518) length = descriptor_length;
  } else if (bad) {
    descriptor_length = random_() & 1 ? 13 : 1519;
  }
  Bytes frame = make_frame(length, tx.queue & 0xFF, next_tag_++);

  TxDescriptor desc;
  desc.buffer_address = kTxBufferBase + tx.queue * kQueueSpan + slot * kSlotSpan;
  desc.length = static_cast<uint16_t>(descriptor_length);

  // Ask for a checksum with the start and offset in turn inside, at the edge of and past the frame
  if (!bad && scenario_.tx_checksum_every > 0 && (tx_posted_total_ + 1) % scenario_.tx_checksum_every == 0) {
    desc.csum_enable = true;
    desc.csum_start = 14;
    int last = std::min(length, 256);
    switch (checksum_next_++ % 5) {
      case 0: desc.csum_offset = 24; break;
      case 1: desc.csum_offset = static_cast<uint8_t>(last - 2); break;
      case 2: desc.csum_offset = static_cast<uint8_t>(last - 1); break;
      case 3: desc.csum_offset = 255; break;
      case 4:
        desc.csum_start = static_cast<uint8_t>(std::min(length, 255));
        desc.csum_offset = 16;
        break;
    }
  }
  memory_.write(desc.buffer_address, frame);
  u128 packed = pack_tx_descriptor(desc);
  uint8_t bytes[16];
  for (int i = 0; i < 16; i++) bytes[i] = byte_of(packed, i);
  memory_.write(tx.ring_base + slot * 16, bytes, 16);
  checker_.post_tx(tx.queue, static_cast<uint16_t>(slot), desc, frame);
  tx.producer++;
  tx.posted++;
  tx_posted_total_++;
}

void Driver::inject_rx(int port) {
  int span = scenario_.rx_length_max - scenario_.rx_length_min + 1;
  int length = scenario_.rx_lengths.empty()
                   ? scenario_.rx_length_min + static_cast<int>(random_() % static_cast<uint32_t>(span))
                   : scenario_.rx_lengths[rx_length_next_ % scenario_.rx_lengths.size()];
  Bytes frame;
  if (scenario_.rx_protocol != 0) {
    frame = make_flow_frame(length, 0x80000000u | next_tag_++);
  } else {
    int flow = static_cast<int>(random_() % 64);
    frame = make_frame(length, flow, 0x80000000u | next_tag_++);
  }

  // A frame whose queue lies above 1,023 needs no descriptor, the front end drops and counts it
  RxSelection selection = checker_.select_rx(port, frame);
  if (selection.queue < 0) {
    phys_[port]->send(frame);
    rx_length_next_++;
    checker_.frame_in(port, frame, 0, true);
    rx_sent_[port]++;
    rx_injected_total_++;
    return;
  }

  // Send only when the selected queue still has a free descriptor
  auto found = rx_queues_.find(selection.queue);
  if (found == rx_queues_.end()) return;
  RxQueue &rx = found->second;
  int free = static_cast<uint16_t>(rx.announced - rx.completed) - rx.in_flight;

  // Send a starved queue's frames anyway once its descriptors are spoken for, to be dropped
  if (free <= 0 && rx.starved) {
    last_inject_cycle_ = cycle_;
    phys_[port]->send(frame);
    rx_length_next_++;
    checker_.frame_in(port, frame, 0, true, true);
    rx_sent_[port]++;
    rx_injected_total_++;
    return;
  }
  if (free <= 0) return;
  CompletionQueue *cq = completion_queue(3, rx.cq);
  if (cq && completions_owed(3, rx.cq) >= (1 << cq->log_size)) return;
  rx.in_flight++;
  last_inject_cycle_ = cycle_;
  phys_[port]->send(frame);
  rx_length_next_++;
  checker_.frame_in(port, frame, 0, true);
  rx_sent_[port]++;
  rx_injected_total_++;

  // Follow with a runt of 0 to 59 bytes and a good FCS, which the MAC must drop
  if (scenario_.rx_runt_every > 0 && rx_sent_[port] % scenario_.rx_runt_every == 0) {
    Bytes runt(random_() % 60);
    for (auto &value : runt) value = static_cast<uint8_t>(random_());
    phys_[port]->send(runt);
    checker_.frame_in(port, runt, 0, false);
  }
}

void Driver::reap(CompletionQueue &queue) {
  int entry = queue.qm == 3 ? 16 : 8;
  int size = 1 << queue.log_size;
  int reaped = 0;
  for (;;) {
    int slot = queue.consumer & (size - 1);
    uint64_t address = queue.base + static_cast<uint64_t>(slot) * entry;
    Bytes raw = memory_.read(address, entry);
    bool phase = (raw[entry - 1] >> 7) & 1;
    if (phase != phase_at(queue.consumer, queue.log_size)) break;

    if (queue.qm == 2) {
      uint64_t value = load_le(raw.data(), 8);
      TxCompletion cpl = unpack_tx_completion(value);
      checker_.tx_completion(queue.queue, queue.consumer, value);
      for (auto &tx : tx_queues_)
        if (tx.queue == cpl.queue) tx.completed++;
    } else if (queue.qm == 3) {
      u128 value = make_u128(load_le(raw.data() + 8, 8), load_le(raw.data(), 8));
      RxCompletion cpl = unpack_rx_completion(value);
      Bytes buffer;
      auto found = rx_queues_.find(cpl.queue);
      if (found != rx_queues_.end()) {
        RxQueue &rx = found->second;
        uint64_t buffer_address = kRxBufferBase + rx.queue * kQueueSpan + (cpl.ring_index & ((1 << rx.log_size) - 1)) * kSlotSpan;
        buffer = memory_.read(buffer_address, cpl.length);
      }
      checker_.rx_completion(queue.queue, queue.consumer, value, buffer);

      // Bytes past the frame keep the fill pattern, so a stale write into a reused buffer shows
      if (found != rx_queues_.end()) {
        RxQueue &rx = found->second;
        uint64_t buffer_address = kRxBufferBase + rx.queue * kQueueSpan + (cpl.ring_index & ((1 << rx.log_size) - 1)) * kSlotSpan;
        int filled = std::min<int>(scenario_.rx_buffer, 1536);
        Bytes tail = memory_.read(buffer_address + cpl.length, filled > cpl.length ? filled - cpl.length : 0);
        if (std::any_of(tail.begin(), tail.end(), [](uint8_t byte) { return byte != 0xEE; }))
          checker_.fail("rxq " + std::to_string(rx.queue) + " ring index " + std::to_string(cpl.ring_index) +
                        ": host buffer written past the frame");
      }
      last_rx_cycle_ = cycle_;
      if (found != rx_queues_.end()) {
        RxQueue &rx = found->second;
        rx.completed++;
        rx.in_flight = std::max(0, rx.in_flight - 1 - checker_.last_rx_skipped());
        if (rx.starved) {
          queue.consumer++;
          reaped++;
          continue;
        }
        post_rx_descriptor(rx);
        if (static_cast<uint16_t>(rx.producer - rx.announced) >= scenario_.update_every) {
          write(queue_address(1, rx.queue, QREG_PRODUCER), rx.producer);
          rx.announced = rx.producer;
        }
      }
    } else {
      uint64_t value = load_le(raw.data(), 8);
      checker_.event_seen(queue.queue, queue.consumer, value);
      Event event = unpack_event(value);
      for (auto &cq : completion_queues_)
        if (cq.qm == (event.kind == 0 ? 2 : 3) && cq.queue == event.source && !cq.events_stalled) cq.armed = false;
    }
    queue.consumer++;
    reaped++;
  }
  if (queue.stalled) return;

  // With its event queue stalled the events of a queue may be dropped, so an arm counts as used
  // once entries have landed behind it
  if (queue.events_stalled && reaped > 0) queue.armed = false;

  // Return the slots, and arm again once the last arm has fired
  bool arm = scenario_.use_events && !queue.armed;
  int unreturned = static_cast<uint16_t>(queue.consumer - queue.written_consumer);
  if (arm || unreturned >= std::min(scenario_.update_every, 1 << (queue.log_size - 1)) || (reaped > 0 && scenario_.update_every == 1)) {
    write(queue_address(queue.qm, queue.queue, QREG_CONSUMER), queue.consumer | (arm ? 0x80000000u : 0));
    queue.written_consumer = queue.consumer;
    queue.armed = queue.armed || arm;
  }
}

void Driver::script_read(uint32_t address, bool against_model, uint32_t expected, uint32_t mask) {
  read(address, [this, address, against_model, expected, mask](int status, uint32_t data) {
    uint32_t want = expected;
    if (against_model) {
      bool known = false;
      want = checker_.expected_register(address, known);
      if (!known) {
        checker_.fail("script read of 0x" + std::to_string(address) + ": the model has no value for it");
        return;
      }
    }
    char text[160];
    if (status != 0 || (data & mask) != (want & mask)) {
      std::snprintf(text, sizeof text, "register 0x%06x: read 0x%08x status %d, expected 0x%08x under mask 0x%08x", address,
                    data, status, want, mask);
      checker_.fail(text);
    } else {
      checker_.pass("scripted register read");
    }
  });
}

bool Driver::write_allowed(uint64_t address, size_t length) const {
  // The late-write check has judged every write of the watch
  if (cold_watch_ != ColdWatch::Off && cold_watch_ != ColdWatch::Done) return true;
  uint64_t end = address + length;
  for (const auto &queue : completion_queues_) {
    uint64_t ring_end = queue.base + (static_cast<uint64_t>(queue.qm == 3 ? 16 : 8) << queue.log_size);
    if (address >= queue.base && end <= ring_end) return true;
  }
  for (const auto &entry : rx_queues_) {
    int size = 1 << entry.second.log_size;
    uint64_t base = kRxBufferBase + entry.first * kQueueSpan;
    for (int slot = 0; slot < size; slot++) {
      uint64_t buffer = base + slot * kSlotSpan;
      if (address >= buffer && end <= buffer + static_cast<uint64_t>(scenario_.rx_buffer)) return true;
    }
  }
  return false;
}

bool Driver::read_allowed(uint64_t address, size_t length) const {
  uint64_t end = address + length;
  for (const auto &tx : tx_queues_) {
    if (address >= tx.ring_base && end <= tx.ring_base + (16u << tx.log_size)) return true;
    uint64_t buffers = kTxBufferBase + tx.queue * kQueueSpan;
    if (address >= buffers && end <= buffers + (kSlotSpan << tx.log_size) && (address - buffers) / kSlotSpan == (end - 1 - buffers) / kSlotSpan)
      return true;
  }
  for (const auto &entry : rx_queues_) {
    uint64_t ring = kRxRingBase + entry.first * kQueueSpan;
    if (address >= ring && end <= ring + (16u << entry.second.log_size)) return true;
  }
  return false;
}

void Driver::place_guards(uint64_t base, uint64_t length) {
  for (uint64_t start : {base - kGuardBytes, base + length}) {
    Bytes pattern(kGuardBytes);
    for (uint64_t i = 0; i < kGuardBytes; i++) pattern[i] = guard_byte(start + i);
    memory_.write(start, pattern);
    guards_.emplace_back(start, kGuardBytes);
  }
}

void Driver::check_guards() {
  int damaged = 0;
  for (auto [start, length] : guards_) {
    Bytes now = memory_.read(start, length);
    for (uint64_t i = 0; i < length; i++)
      if (now[i] != guard_byte(start + i)) damaged++;
  }
  if (damaged > 0) {
    checker_.fail("guard words around the rings changed in " + std::to_string(damaged) + " bytes");
  } else if (!guards_.empty()) {
    checker_.pass("guard words around the rings");
  }
}

Driver::CompletionQueue *Driver::completion_queue(int qm, int queue) {
  for (auto &cq : completion_queues_)
    if (cq.qm == qm && cq.queue == queue) return &cq;
  return nullptr;
}

int Driver::completions_owed(int qm, int queue) const {
  // Work that will complete into this queue, and slots reaped but not yet returned
  int owed = 0;
  for (const auto &cq : completion_queues_)
    if (cq.qm == qm && cq.queue == queue) owed += static_cast<uint16_t>(cq.consumer - cq.written_consumer);
  if (qm == 2) {
    for (const auto &tx : tx_queues_)
      if (tx.cq == queue) owed += static_cast<uint16_t>(tx.producer - tx.completed);
  } else {
    for (const auto &entry : rx_queues_)
      if (entry.second.cq == queue) owed += entry.second.in_flight;
  }
  return owed;
}

void Driver::post_work() {
  // Repeat the round within the cycle until every frame is posted, when the case asks for that
  while (post_round() && scenario_.tx_post_all) {
  }
  if (scenario_.tx_pace_max == 0 && cycle_ % 64 == 0 && cycle_ >= next_post_)
    next_post_ = cycle_ + (scenario_.tx_gap_cycles > 0 ? random_() % scenario_.tx_gap_cycles : 0);
}

bool Driver::post_round() {
  bool posted = false;
  for (auto &tx : tx_queues_) {
    if (tx.held || !scenario_.carries(tx.port)) continue;
    int size = 1 << tx.log_size;
    CompletionQueue *cq = completion_queue(2, tx.cq);
    int cq_room = cq && !tx.cq_stalled ? (1 << cq->log_size) - completions_owed(2, tx.cq) : size;
    uint16_t done = tx.done();

    // With a pace set, one descriptor per doorbell at swept spacings, every host cycle
    if (scenario_.tx_pace_max > 0) {
      if (cycle_ < tx.next_doorbell || tx.posted >= scenario_.tx_frames ||
          static_cast<uint16_t>(tx.producer - done) >= size || cq_room <= 0)
        continue;
      post_tx(tx);
      write(queue_address(0, tx.queue, QREG_PRODUCER), tx.producer);
      // Pairs of doorbells: the second follows at a swept spacing, then the queue rests long
      // enough for both frames to leave, so no backlog builds up
      int span = scenario_.tx_pace_max - scenario_.tx_pace_min + 1;
      if (tx.posted % 2)
        tx.next_doorbell = cycle_ + scenario_.tx_pace_min + (pace_step_++ % span);
      else
        tx.next_doorbell = cycle_ + 4 * scenario_.tx_pace_max + 200;
      continue;
    }
    if (cycle_ % 64 != 0 || cycle_ < next_post_) continue;

    // With lazy updates only whole batches are posted, to spare the register bus
    int want = std::min({scenario_.tx_batch, scenario_.tx_frames - tx.posted, size});
    int room = std::min(size - static_cast<uint16_t>(tx.producer - done), cq_room);
    if (scenario_.update_every > 1 && room < want) continue;
    int batch = 0;
    while (tx.posted < scenario_.tx_frames && static_cast<uint16_t>(tx.producer - done) < size &&
           batch < scenario_.tx_batch && cq_room > 0) {
      post_tx(tx);
      batch++;
      cq_room--;
    }
    if (batch > 0) {
      write(queue_address(0, tx.queue, QREG_PRODUCER), tx.producer);
      posted = true;
    }
  }
  return posted;
}

Driver::TxQueue *Driver::tx_queue(int queue) {
  for (auto &tx : tx_queues_)
    if (tx.queue == queue) return &tx;
  return nullptr;
}

void Driver::script_quiesce(int queue, bool move, int min_outstanding, double watch_us) {
  Quiesce step;
  step.queue = queue;
  step.watch_us = watch_us;
  step.move = move;
  step.min_outstanding = min_outstanding;
  step.started = cycle_;
  quiesces_.push_back(step);
  TxQueue *tx = tx_queue(queue);
  if (!tx) checker_.fail("quiesce step on transmit queue " + std::to_string(queue) + ", which the driver does not use");
}

void Driver::run_quiesce() {
  // Answers find their step by index and their queue by number, because both vectors can change
  for (size_t index = 0; index < quiesces_.size(); index++) {
    Quiesce &step = quiesces_[index];
    TxQueue *tx = tx_queue(step.queue);
    if (!tx || step.stage == Quiesce::Stage::Done || step.read_pending || cycle_ < step.next_read) continue;
    uint32_t status_address = queue_address(0, step.queue, QREG_STATUS);
    step.next_read = cycle_ + 40;

    // Wait until the queue holds enough dequeued descriptors
    if (step.stage == Quiesce::Stage::Wait) {
      if (cycle_ - step.started > 200000) {
        checker_.fail("txq " + std::to_string(step.queue) + " never held " + std::to_string(step.min_outstanding) +
                      " descriptors for the quiesce step");
        step.stage = Quiesce::Stage::Done;
        tx->held = false;
        continue;
      }
      step.read_pending = true;
      read(status_address, [this, index](int status, uint32_t data) {
        Quiesce &step = quiesces_[index];
        TxQueue *tx = tx_queue(step.queue);
        step.read_pending = false;
        if (!tx || status != 0 || static_cast<int>(data >> 16) < step.min_outstanding) return;
        if (log) log("txq " + std::to_string(step.queue) + " holds " + std::to_string(data >> 16) + " descriptors, disabling it");

        // A ring write while enabled must be refused, then the queue is disabled
        write(queue_address(0, step.queue, QREG_BASE_LOW), static_cast<uint32_t>(tx->ring_base + 0x40000));
        script_read(queue_address(0, step.queue, QREG_BASE_LOW), true, 0, 0xFFFFFFFF);
        write(queue_address(0, step.queue, QREG_CONTROL), 0);
        tx->held = true;
        step.stage = Quiesce::Stage::Poll;
      });
      continue;
    }

    // With a watch, keep STATUS reads close together so that one lands as the last completion
    // write leaves, then hold the queue disabled and look for completions that land later
    if (step.watch_us > 0) {
      step.read_pending = false;
      if (step.stage == Quiesce::Stage::Poll && step.reads_out < 32) {
        step.next_read = cycle_ + 16;
        step.reads_out++;
        read(status_address, [this, index](int status, uint32_t data) { quiesce_answer(index, status, data); });
      } else if (step.stage == Quiesce::Stage::Watch && cycle_ >= step.watch_end && step.reads_out == 0) {
        int now = completions_in_memory(*tx);
        char text[200];
        if (now != step.in_memory) {
          std::snprintf(text, sizeof text,
                        "txq %d: STATUS showed quiesced with %d completions in host memory, %d landed later", step.queue,
                        step.in_memory, now - step.in_memory);
          checker_.fail(text);
        } else {
          checker_.pass("no completion after quiesced");
        }
        if (log) log("txq " + std::to_string(step.queue) + " watched, enabling it again");
        write(queue_address(0, step.queue, QREG_CONTROL), 1);
        write(queue_address(0, step.queue, QREG_PRODUCER), tx->producer);
        tx->held = false;
        step.stage = Quiesce::Stage::Done;
      }
      continue;
    }

    // Quiesced must show exactly when the queue is disabled with nothing outstanding
    step.read_pending = true;
    read(status_address, [this, index](int status, uint32_t data) {
      Quiesce &step = quiesces_[index];
      TxQueue *tx = tx_queue(step.queue);
      step.read_pending = false;
      if (!tx) return;
      int outstanding = static_cast<int>(data >> 16);
      bool quiesced = (data >> 1) & 1;
      char text[160];
      if (status != 0 || (data & 1) || (data & 4) || quiesced != (outstanding == 0)) {
        std::snprintf(text, sizeof text, "txq %d STATUS 0x%08x status %d while disabled", step.queue, data, status);
        checker_.fail(text);
        return;
      }
      checker_.pass("quiesce status");
      if (!quiesced) {
        step.saw_busy = true;
        return;
      }
      if (!step.saw_busy) {
        std::snprintf(text, sizeof text, "txq %d was quiesced at the first read, nothing was in flight", step.queue);
        checker_.fail(text);
      }
      if (log) log("txq " + std::to_string(step.queue) + " quiesced, enabling it again");

      // Move the ring with the descriptors not yet dequeued, then enable and ring the doorbell
      if (step.move) {
        uint64_t old_base = tx->ring_base;
        tx->ring_base = old_base + (old_base & 0x80000 ? -0x80000ll : 0x80000ll);
        memory_.write(tx->ring_base, memory_.read(old_base, 16u << tx->log_size));
        place_guards(tx->ring_base, 16u << tx->log_size);
        write(queue_address(0, step.queue, QREG_BASE_LOW), static_cast<uint32_t>(tx->ring_base));
        write(queue_address(0, step.queue, QREG_BASE_HIGH),
              static_cast<uint32_t>((tx->ring_base >> 32) & 0xFFFF) | (tx->log_size << 16));
        script_read(queue_address(0, step.queue, QREG_BASE_LOW), true, 0, 0xFFFFFFFF);
      }
      write(queue_address(0, step.queue, QREG_CONTROL), 1);
      write(queue_address(0, step.queue, QREG_PRODUCER), tx->producer);
      tx->held = false;
      step.stage = Quiesce::Stage::Done;
    });
  }
}

void Driver::quiesce_answer(size_t index, int status, uint32_t data) {
  Quiesce &step = quiesces_[index];
  step.reads_out--;
  TxQueue *tx = tx_queue(step.queue);
  if (!tx || step.stage != Quiesce::Stage::Poll) return;
  int outstanding = static_cast<int>(data >> 16);
  bool quiesced = (data >> 1) & 1;
  char text[160];
  if (status != 0 || (data & 1) || (data & 4) || quiesced != (outstanding == 0)) {
    std::snprintf(text, sizeof text, "txq %d STATUS 0x%08x status %d while disabled", step.queue, data, status);
    checker_.fail(text);
    return;
  }
  checker_.pass("quiesce status");
  if (!quiesced) {
    step.saw_busy = true;
    return;
  }
  if (!step.saw_busy) {
    std::snprintf(text, sizeof text, "txq %d was quiesced at the first read, nothing was in flight", step.queue);
    checker_.fail(text);
  }

  // Every completion must be in host memory by the time the driver sees quiesced
  step.in_memory = completions_in_memory(*tx);
  step.watch_end = cycle_ + static_cast<uint64_t>(step.watch_us * 70.0);
  step.stage = Quiesce::Stage::Watch;
  if (log) log("txq " + std::to_string(step.queue) + " quiesced with " + std::to_string(step.in_memory) +
               " completions in host memory");
}

int Driver::completions_in_memory(const TxQueue &tx) {
  // Reaped completions, and those written but not yet reaped
  int count = tx.completed;
  CompletionQueue *cq = completion_queue(2, tx.cq);
  if (!cq) return count;
  int size = 1 << cq->log_size;
  for (uint16_t position = cq->consumer; static_cast<uint16_t>(position - cq->consumer) < size; position++) {
    Bytes raw = memory_.read(cq->base + 8u * (position & (size - 1)), 8);
    TxCompletion cpl = unpack_tx_completion(load_le(raw.data(), 8));
    if (cpl.phase != phase_at(position, cq->log_size)) break;
    if (cpl.queue == tx.queue) count++;
  }
  return count;
}

void Driver::memory_written(uint64_t address, const std::vector<uint8_t> &data) {
  for (const auto &eq : completion_queues_) {
    if (eq.qm != 4) continue;
    uint64_t ring_end = eq.base + (8ull << eq.log_size);
    if (address < eq.base || address >= ring_end) continue;
    for (size_t offset = 0; offset + 8 <= data.size(); offset += 8) {
      Event event = unpack_event(load_le(data.data() + offset, 8));
      if (event.kind > 1) continue;
      int qm = event.kind == 0 ? 2 : 3;
      const CompletionQueue *cq = nullptr;
      for (const auto &candidate : completion_queues_)
        if (candidate.qm == qm && candidate.queue == event.source) cq = &candidate;
      if (!cq) continue;

      // Check the event's pointer against the driver's consumer
      int entry = qm == 3 ? 16 : 8;
      int size = 1 << cq->log_size;
      int ahead = static_cast<int16_t>(event.pointer - cq->consumer);
      char text[200];
      if (ahead > size) {
        std::snprintf(text, sizeof text, "eq %d: event for %s %u pointer %u is more than a ring past the driver's consumer %u",
                      eq.queue, qm == 2 ? "txcq" : "rxcq", event.source, event.pointer, cq->consumer);
        checker_.fail(text);
        continue;
      }

      // Pass a pointer behind the consumer, because the driver reaped those completions from
      // host memory. Completions committed after the arm or batch that raised the event can be
      // written and reaped ahead of it.
      if (ahead < 0) {
        checker_.pass("event behind completions reaped after it was raised");
        continue;
      }

      // Look at every slot from the driver's consumer up to the event's pointer
      int missing = 0;
      for (uint16_t position = cq->consumer; position != event.pointer; position++) {
        Bytes raw = memory_.read(cq->base + static_cast<uint64_t>(entry) * (position & (size - 1)), entry);
        bool phase = qm == 3 ? (raw[15] >> 7) & 1 : (raw[7] >> 7) & 1;
        if (phase != phase_at(position, cq->log_size)) missing++;
      }
      if (missing > 0) {
        std::snprintf(text, sizeof text, "eq %d: event for %s %u pointer %u reached host memory %d completions ahead of them (consumer %u)",
                      eq.queue, qm == 2 ? "txcq" : "rxcq", event.source, event.pointer, missing, cq->consumer);
        checker_.fail(text);
      } else {
        checker_.pass("event after its completions");
      }
    }
  }
}

void Driver::script_overrange(int queue) { overranges_.push_back(queue); }

void Driver::script_time_pairs(double microseconds) {
  pairs_until_ = cycle_ + static_cast<uint64_t>(microseconds * 70.0);
  last_time_ns_ = 0;
}

void Driver::time_pair() {
  if (cycle_ >= pairs_until_ || pair_pending_ || cycle_ < next_pair_) return;
  pair_pending_ = true;
  next_pair_ = cycle_ + 140;
  auto low = std::make_shared<uint32_t>(0);
  read(0x0040, [low](int, uint32_t data) { *low = data; });
  read(0x0044, [this, low](int status, uint32_t data) {
    pair_pending_ = false;
    uint64_t time = (static_cast<uint64_t>(data) << 32) | *low;
    uint64_t elapsed_ns = (cycle_ - last_time_cycle_) * 1000 / 70;
    char text[200];

    // A torn pair is off by 2^32 ns, far beyond the time between two answers
    if (status != 0) {
      checker_.fail("PTP_TIME_HIGH read failed");
    } else if (last_time_ns_ != 0 && (time < last_time_ns_ || time - last_time_ns_ > elapsed_ns + 20000)) {
      std::snprintf(text, sizeof text, "PTP time read as 0x%016llx after 0x%016llx, %llu ns later", static_cast<unsigned long long>(time),
                    static_cast<unsigned long long>(last_time_ns_), static_cast<unsigned long long>(elapsed_ns));
      checker_.fail(text);
    } else {
      checker_.pass("PTP time pair");
      if (last_time_ns_ != 0 && (time >> 32) != (last_time_ns_ >> 32)) checker_.pass("PTP time pair across the low-word wrap");
    }
    last_time_ns_ = time;
    last_time_cycle_ = cycle_;
  });
}

void Driver::script_poll(uint32_t address, double microseconds) {
  poll_address_ = address;
  poll_until_ = cycle_ + static_cast<uint64_t>(microseconds * 70.0);
}

void Driver::run_overrange() {
  // Once the queue is idle, hold it and ring a doorbell one past a full ring
  for (auto it = overranges_.begin(); it != overranges_.end();) {
    TxQueue *tx = tx_queue(*it);
    if (!tx) {
      checker_.fail("over-range doorbell on transmit queue " + std::to_string(*it) + ", which the driver does not use");
      it = overranges_.erase(it);
      continue;
    }
    if (tx->producer != tx->completed || !bridge_.registers_idle()) {
      tx->held = true;
      ++it;
      continue;
    }
    tx->held = true;
    uint16_t beyond = static_cast<uint16_t>(tx->producer + (1 << tx->log_size) + 1);
    if (log) log("txq " + std::to_string(tx->queue) + " idle, doorbell " + std::to_string(beyond) + " one past a full ring");
    write(queue_address(0, tx->queue, QREG_PRODUCER), beyond);

    // Keep the queue held until the read answers, so that no later doorbell moves the model first
    int queue = tx->queue;
    read(queue_address(0, queue, QREG_PRODUCER), [this, queue](int status, uint32_t data) {
      bool known = false;
      uint32_t want = checker_.expected_register(queue_address(0, queue, QREG_PRODUCER), known);
      if (status != 0 || !known || data != want) {
        char text[120];
        std::snprintf(text, sizeof text, "txq %d PRODUCER 0x%08x status %d after the over-range doorbell, model 0x%08x", queue,
                      data, status, want);
        checker_.fail(text);
      } else {
        checker_.pass("producer kept after the over-range doorbell");
      }
      if (TxQueue *held = tx_queue(queue)) held->held = false;
    });
    // Clear bit3 only from the answer, because a later write may pass the read on the link
    read(0x0010, [this](int status, uint32_t data) {
      if (status != 0 || !(data & 0x8)) {
        char text[100];
        std::snprintf(text, sizeof text, "ERROR_STATUS 0x%08x status %d after the over-range doorbell", data, status);
        checker_.fail(text);
      } else {
        checker_.pass("refused doorbell in ERROR_STATUS");
      }
      write(0x0010, 0x8);
    });
    it = overranges_.erase(it);
  }
}

void Driver::poll_read() {
  // Keep 48 reads of the polled register queued. A read that the eth_tx bridge answers at
  // once in reset takes about 10 core cycles at the decoder, and its round trip through both
  // link directions is 250 cycles or more, so a shorter queue leaves the bus idle between
  // batches.
  while (cycle_ < poll_until_ && poll_pending_ < kPolledReads) {
    poll_pending_++;
    read(poll_address_, [this](int status, uint32_t) {
      poll_pending_--;
      if (poll_answers_++ == 0 && log) log("first polled register answer, status " + std::to_string(status));
      if (status > 0 && status != ST_TIMEOUT) checker_.fail("polled register answered with status " + std::to_string(status));
      else if (status == ST_TIMEOUT) checker_.pass("polled register timed out");
      else if (status == 0) checker_.pass("polled register");
    });
  }

  // Read a random register of a queue in use, to place register operations among the traffic
  if (scenario_.poll_reads <= 0 || cycle_ < next_poll_read_ || poll_reads_pending_ >= 48) return;
  next_poll_read_ = cycle_ + 1 + random_() % (2 * scenario_.poll_reads);
  std::vector<std::pair<int, int>> queues = scenario_.poll_targets;
  if (queues.empty()) {
    for (const auto &tx : tx_queues_) queues.emplace_back(0, tx.queue);
    for (const auto &entry : rx_queues_) queues.emplace_back(1, entry.first);
    for (const auto &cq : completion_queues_) queues.emplace_back(cq.qm, cq.queue);
  }
  if (queues.empty()) return;
  auto [qm, queue] = queues[random_() % queues.size()];
  static const uint32_t offsets[3] = {QREG_PRODUCER, QREG_CONSUMER, QREG_STATUS};
  uint32_t address = queue_address(qm, queue, offsets[random_() % 3]);
  poll_reads_pending_++;
  read(address, [this, address](int status, uint32_t) {
    poll_reads_pending_--;
    if (status > 0) {
      char text[80];
      std::snprintf(text, sizeof text, "poll read of 0x%06x answered with status %d", address, status);
      checker_.fail(text);
    }
  });
}

void Driver::restart(bool allow_stale_frames) {
  // Keep the queues in use for the watch, which rewrites the entries only once it is over
  if (scenario_.cold_watch_us > 0 && !completion_queues_.empty()) {
    old_completion_queues_ = completion_queues_;
    old_rx_queues_ = rx_queues_;
    late_writes_ = 0;
    cold_watch_ = ColdWatch::Armed;
  }
  if (cold_watch_ == ColdWatch::Active || cold_watch_ == ColdWatch::Watching) cold_watch_ = ColdWatch::Armed;

  // A cold restart disables every queue but keeps its pointers, so rewrite every entry ever used
  checker_.forget_outstanding(allow_stale_frames);

  // A reset of the front end, which comes without stale frames, also clears its counters
  if (!allow_stale_frames) cpl_drops_start_ = 0;
  if (cold_watch_ != ColdWatch::Armed)
    for (auto [qm, queue] : used_queues_) write(queue_address(qm, queue, QREG_CONTROL), 0x80000000u);
  tx_queues_.clear();
  rx_queues_.clear();
  completion_queues_.clear();
  guards_.clear();
  for (auto &step : quiesces_) step.read_pending = false;
  poll_reads_pending_ = 0;
  poll_pending_ = 0;
  final_reads_left_ -= static_cast<int>(final_queue_.size());
  final_queue_.clear();
  rx_sent_.fill(0);
  read_pending_ = false;
  phase_ = Phase::WaitLink;
}

void Driver::frame_aborted(int port, int sequence) {
  checker_.frame_aborted(port, sequence);
  rx_sent_[port]--;
  rx_injected_total_--;
  for (auto &entry : rx_queues_) entry.second.in_flight = 0;
}

void Driver::interrupt(int vector) {
  // Only the error interrupt may follow a cold restart before the queues are set up again
  if (vector != kErrorVector && cold_watch_ != ColdWatch::Off && cold_watch_ != ColdWatch::Done) {
    late_writes_++;
    char text[160];
    std::snprintf(text, sizeof text, "interrupt vector %d %.3f us after the link became active on a cold restart", vector,
                  (now_ps_ - std::min(now_ps_, cold_active_ps_)) / 1e6);
    checker_.fail(text);
    return;
  }

  // Confirm an overflow behind the error interrupt, and clear bit2 so that the next one shows
  if (vector == kErrorVector && stalls_) {
    read(0x0010, [this](int status, uint32_t data) {
      if (status != 0 || !(data & 0x4)) {
        char text[100];
        std::snprintf(text, sizeof text, "error interrupt with ERROR_STATUS 0x%08x status %d, no overflow shown", data, status);
        checker_.fail(text);
      } else {
        checker_.pass("overflow shown in the error status");
      }
      write(0x0010, 0x4);
    });
  }

  // The event write reaches host memory ahead of its interrupt, so reap it first
  for (auto &queue : completion_queues_)
    if (queue.qm == 4 && queue.target == vector) reap(queue);
  checker_.interrupt_seen(vector);
  for (auto &queue : completion_queues_)
    if (queue.qm == 4 && queue.target == vector) queue.armed = false;
}

bool Driver::traffic_done() {
  if (cycle_ < poll_until_ || poll_pending_ > 0 || cycle_ < pairs_until_ || pair_pending_) return false;
  if (!overranges_.empty()) return false;
  if (stall_cycle_ > 0 && scenario_.progress_window_us > 0 && !progress_judged_) return false;
  for (const auto &step : quiesces_)
    if (step.stage != Quiesce::Stage::Done) return false;
  for (const auto &tx : tx_queues_)
    if (tx.posted < scenario_.tx_frames && scenario_.carries(tx.port)) return false;
  for (int p = 0; p < scenario_.ports; p++)
    if ((rx_sent_[p] < scenario_.rx_frames && scenario_.carries(p)) || !phys_[p]->receive_idle()) return false;
  if (!checker_.tx_done()) return false;

  // Frames still missing after a quiet time were dropped, which the final counter reads check
  if (!checker_.rx_done() && cycle_ - std::max(last_rx_cycle_, last_inject_cycle_) > kRxQuietCycles) {
    if (log) log("receive frames still missing after a quiet time, counted as dropped");
    checker_.drop_remaining_rx();
  }
  return checker_.rx_done();
}

void Driver::final_reads() {
  // Compare every pointer and status of the queues in use with the model
  std::vector<std::pair<int, int>> queues;
  for (const auto &tx : tx_queues_) queues.emplace_back(0, tx.queue);
  for (const auto &entry : rx_queues_) queues.emplace_back(1, entry.first);
  for (const auto &cq : completion_queues_) queues.emplace_back(cq.qm, cq.queue);
  // Frames skipped by the scoreboard must show in RX_DROP_NO_BUFFER and RX_DROP_QUEUE
  for (int p = 0; p < scenario_.ports; p++) {
    auto drops = std::make_shared<uint32_t>(0);
    for (uint32_t offset : {0x128u, 0x130u}) {
      final_reads_left_++;
      bool last = offset == 0x130u;
      read(kPortBase + kPortStride * p + offset, [this, p, drops, last](int status, uint32_t data) {
        final_reads_left_--;
        *drops += data;
        if (status != 0) checker_.fail("port " + std::to_string(p) + ": drop counter read failed");
        if (!last) return;
        *drops -= drop_baseline_[p] + static_cast<uint32_t>(checker_.rx_no_queue(p) + checker_.rx_empty_ring(p));
        if (*drops != static_cast<uint32_t>(checker_.rx_skipped(p))) {
          char text[120];
          std::snprintf(text, sizeof text, "port %d: %u frames counted as dropped, %d missing at the host", p, *drops,
                        checker_.rx_skipped(p));
          checker_.fail(text);
        } else {
          checker_.pass("receive drop count");
        }
      });
    }
  }

  // Read the counts of dropped completions and events
  auto drop_counts = std::make_shared<std::array<uint32_t, 2>>();
  for (uint32_t index = 0; index < 2; index++) {
    final_reads_left_++;
    read(0x30u + 4 * index, [this, index, drop_counts](int status, uint32_t data) {
      final_reads_left_--;
      if (status != 0) checker_.fail("drop counter read failed");
      (*drop_counts)[index] = data;
      if (index == 1) checker_.check_drop_counters((*drop_counts)[0], (*drop_counts)[1]);
    });
  }

  // Read every statistics counter, low word first so that the high word is latched
  for (int p = 0; p < 6; p++) {
    auto values = std::make_shared<std::array<uint64_t, 8>>();
    auto answers = std::make_shared<int>(0);
    for (uint32_t word = 0; word < 16; word++) {
      final_reads_left_++;
      read(kPortBase + kPortStride * p + 0x100 + 4 * word, [this, p, word, values, answers](int status, uint32_t data) {
        final_reads_left_--;
        if (status != 0) checker_.fail("port " + std::to_string(p) + ": counter read failed");
        (*values)[word / 2] |= static_cast<uint64_t>(data) << (word % 2 ? 32 : 0);
        if (++*answers == 16) checker_.check_counters(p, *values);
      });
    }
  }

  for (auto [qm, queue] : queues) {
    for (uint32_t offset : {QREG_PRODUCER, QREG_CONSUMER, QREG_STATUS}) {
      uint32_t address = queue_address(qm, queue, offset);
      final_reads_left_++;
      final_queue_.emplace_back(address, [this, address, qm, queue, offset](int status, uint32_t data) {
        final_reads_left_--;
        bool known = false;
        uint32_t expected = checker_.expected_register(address, known);
        char text[160];
        static const char *names[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
        if (status != 0 || !known || data != expected) {
          std::snprintf(text, sizeof text, "%s %d register 0x%02x: read 0x%08x status %d, model 0x%08x", names[qm], queue,
                        offset, data, status, expected);
          checker_.fail(text);
        } else {
          checker_.pass("final queue register");
        }
      });
    }
  }
  issue_final_reads();
}

void Driver::issue_final_reads() {
  // Keep the reads in flight within the 256 register read tags
  while (!final_queue_.empty() && bridge_.reads_outstanding() < kReadWindow) {
    read(final_queue_.front().first, std::move(final_queue_.front().second));
    final_queue_.pop_front();
  }
}

void Driver::tick(bool link_active, uint64_t time_ps) {
  now_ps_ = time_ps;
  cycle_++;
  switch (phase_) {
    case Phase::WaitLink:
      if (link_active && cold_watch_ == ColdWatch::Armed) cold_link_active(time_ps);
      if (link_active && cold_watch_ == ColdWatch::Active) {
        // Enable the old completion queues, receive first, then the event queues, pointers kept
        for (int qm : {3, 2, 4})
          for (const auto &queue : old_completion_queues_)
            if (queue.qm == qm) write(queue_address(queue.qm, queue.queue, QREG_CONTROL), 1);
        watch_end_ = cycle_ + static_cast<uint64_t>(scenario_.cold_watch_us * 70.0);
        cold_watch_ = ColdWatch::Watching;
        phase_ = Phase::Watch;
        if (log) log("old completion and event queues enabled with their pointers kept, watching for " +
                     std::to_string(static_cast<int>(scenario_.cold_watch_us)) + " us");
      } else if (link_active) {
        phase_ = Phase::WaitInit;
      }
      break;

    case Phase::Watch:
      if (cycle_ >= watch_end_ && bridge_.registers_idle()) {
        if (late_writes_ == 0) checker_.pass("nothing old written after the cold restart");
        if (log) log("watch over with " + std::to_string(late_writes_) + " late writes, setting up again");

        // Rewrite every entry ever used, as after any cold restart
        for (auto [qm, queue] : used_queues_) write(queue_address(qm, queue, QREG_CONTROL), 0x80000000u);
        cold_watch_ = ColdWatch::Done;
        phase_ = Phase::WaitInit;
      }
      break;

    case Phase::WaitInit:
      if (!read_pending_ && cycle_ >= next_poll_ && link_active) {
        read_pending_ = true;
        read(0x000C, [this](int status, uint32_t data) {
          read_pending_ = false;
          next_poll_ = cycle_ + 500;
          if (status == 0 && (data & 1)) phase_ = Phase::Identify;
        });
      }
      break;

    case Phase::Identify:
      if (!read_pending_) {
        read_pending_ = true;
        read(0x0000, [this](int status, uint32_t data) {
          if (status != 0 || data != 0x4C4E4943) {
            char text[80];
            std::snprintf(text, sizeof text, "ID register read 0x%08x status %d", data, status);
            checker_.fail(text);
          } else {
            checker_.pass("identification");
          }
        });
        read(0x0004, [this](int status, uint32_t data) {
          if (status != 0 || data != 0x00010000) {
            char text[80];
            std::snprintf(text, sizeof text, "VERSION register read 0x%08x status %d", data, status);
            checker_.fail(text);
          }
        });

        // Take the drop counters as they stand, since a restart keeps them and counts cancelled frames
        for (int p = 0; p < scenario_.ports; p++) {
          drop_baseline_[p] = 0;
          for (uint32_t offset : {0x128u, 0x130u})
            read(kPortBase + kPortStride * p + offset, [this, p](int, uint32_t data) { drop_baseline_[p] += data; });
        }

        // Every start follows a cold restart, which pulses link_down. Completions cancelled by
        // it are dropped on their disabled queues, counted in CPL_DROPS and shown in bit2.
        auto cpl_drops = std::make_shared<uint32_t>(0);
        read(0x0030, [cpl_drops](int, uint32_t data) { *cpl_drops = data; });

        // Clear what the link start left in ERROR_STATUS before the error vector is set
        read(0x0010, [this, cpl_drops](int status, uint32_t data) {
          read_pending_ = false;
          if (log) {
            char text[100];
            std::snprintf(text, sizeof text, "ERROR_STATUS 0x%08x status %d at start, CPL_DROPS %u", data, status,
                          *cpl_drops);
            log(text);
          }
          if (on_start_counts) on_start_counts(*cpl_drops, cpl_drops_start_);
          bool dropped = *cpl_drops > cpl_drops_start_;
          if (status != 0 || !(data & 0x10) || (dropped && !stalls_ && !(data & 0x4))) {
            char text[120];
            std::snprintf(text, sizeof text, "ERROR_STATUS 0x%08x status %d at start, CPL_DROPS %u before %u", data,
                          status, *cpl_drops, cpl_drops_start_);
            checker_.fail(text);
          } else {
            checker_.pass("error status after a cold restart");
          }
          cpl_drops_start_ = *cpl_drops;
          write(0x0010, data);
          phase_ = Phase::Configure;
        });
      }
      break;

    case Phase::Configure:
      configure();
      phase_ = Phase::Settle;

      // A read returns only after every write sent ahead of it, and MAC_CONTROL then needs a
      // few receive-clock cycles, so frames sent earlier would be discarded
      read_pending_ = true;
      read(kPortBase + kPortStride * (scenario_.ports - 1), [this](int status, uint32_t data) {
        read_pending_ = false;
        if (status != 0 || (data & 3) != 3) {
          char text[80];
          std::snprintf(text, sizeof text, "MAC_CONTROL read 0x%08x status %d after configuration", data, status);
          checker_.fail(text);
        }
        next_poll_ = cycle_ + 280;
      });
      break;

    case Phase::Settle:
      if (!read_pending_ && cycle_ >= next_poll_) {
        phase_ = Phase::Run;
        traffic_start_ = cycle_ + static_cast<uint64_t>(scenario_.traffic_delay_us * 70.0);
        if (log) log("configured " + std::to_string(tx_queues_.size()) + " transmit and " +
                     std::to_string(rx_queues_.size()) + " receive queues");
      }
      break;

    case Phase::Run:
      // Post transmit work where the ring and its completion queue have room
      if (cycle_ < traffic_start_) break;
      post_work();
      poll_read();
      time_pair();
      run_quiesce();
      run_overrange();
      // A link that waits for a replay delays frames without losing them, so it does not count as quiet
      if (!link_active || bridge_.link_stalled()) last_inactive_cycle_ = cycle_;

      // Frames missing after a long quiet time on an active link were dropped. Forget them, or
      // their descriptors stay owed and block further frames.
      if (cycle_ % 64 == 0 && !checker_.rx_done() &&
          cycle_ - std::max({last_rx_cycle_, last_inactive_cycle_, last_inject_cycle_}) > 2 * kRxQuietCycles) {
        bool idle = true;
        for (int p = 0; p < scenario_.ports; p++) idle = idle && phys_[p]->receive_idle();
        if (idle) {
          if (log) log("receive frames missing after a quiet time, counted as dropped");
          checker_.drop_remaining_rx();
          for (auto &entry : rx_queues_) entry.second.in_flight = 0;
          last_rx_cycle_ = cycle_;
        }
      }

      // Feed the PHYs a few frames ahead while the link is up
      if (cycle_ % scenario_.rx_feed_cycles == 0)
        for (int p = 0; p < scenario_.ports && link_active; p++)
          if (scenario_.carries(p) && rx_sent_[p] < scenario_.rx_frames && phys_[p]->receive_backlog() < 2) inject_rx(p);

      if (cycle_ % 64 == 0) {
        for (auto &queue : completion_queues_) reap(queue);
        checker_.settle_full_queues();
        poll_stalled_tx();
      }
      if (stall_cycle_ > 0 && !progress_judged_ && scenario_.progress_window_us > 0 &&
          cycle_ >= stall_cycle_ + static_cast<uint64_t>(scenario_.progress_window_us * 70.0))
        judge_progress();
      if (!hold_ && traffic_done()) {
        phase_ = Phase::Drain;
        next_poll_ = cycle_ + kDrainCycles;
      }
      break;

    case Phase::Drain:
      // Keep reaping until events and interrupts behind the last completions have landed
      if (cycle_ % 64 == 0) {
        for (auto &queue : completion_queues_) reap(queue);
        checker_.settle_full_queues();
      }
      if (cycle_ >= next_poll_ && bridge_.registers_idle()) {
        phase_ = Phase::Final;
        next_poll_ = 0;

        // Settle the entries dropped on full queues before the model is read back
        for (auto &queue : completion_queues_) reap(queue);
        checker_.settle_full_queues();
        checker_.settle_events();
        check_guards();
        final_reads();
      }
      break;

    // Judge owed interrupts only after the final reads are answered, because an arm sent
    // during the drain executes only when the register backlog ahead of it has been served
    case Phase::Final:
      issue_final_reads();
      if (final_reads_left_ == 0 && bridge_.registers_idle()) {
        if (next_poll_ == 0) next_poll_ = cycle_ + kDrainCycles;
        if (cycle_ >= next_poll_) {
          checker_.check_events_owed();
          if (scenario_.cold_watch_us > 0 && cold_watch_ != ColdWatch::Done)
            checker_.fail("no cold restart with queues in use was watched");
          if (stalls_) checker_.report_overflow();
          phase_ = Phase::Done;
        }
      }
      break;

    case Phase::Done:
      break;
  }
}

void Driver::stall_started() {
  if (stall_cycle_ > 0) return;
  stall_cycle_ = cycle_;
  progress_start_ = progress_counts();
}

void Driver::script_stall(int qm, int queue) {
  CompletionQueue *stalled = completion_queue(qm, queue);
  if (!stalled || (qm != 2 && qm != 4)) {
    checker_.fail("stall_consumer needs a transmit completion or event queue in use, not manager " + std::to_string(qm) +
                  " queue " + std::to_string(queue));
    return;
  }
  stall_started();
  stalls_ = true;
  stalled->stalled = true;
  checker_.stall_queue(qm, queue);
  for (auto &tx : tx_queues_)
    if (qm == 2 && tx.cq == queue) tx.cq_stalled = true;
  for (auto &cq : completion_queues_)
    if (qm == 4 && cq.qm != 4 && cq.target == queue) cq.events_stalled = true;
  static const char *names[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
  if (log) log(std::string(names[qm]) + " " + std::to_string(queue) + " no longer reaped");
}

void Driver::script_starve(int queue) {
  auto found = rx_queues_.find(queue);
  if (found == rx_queues_.end()) {
    checker_.fail("starve_rx on receive queue " + std::to_string(queue) + ", which the driver does not use");
    return;
  }
  stall_started();
  found->second.starved = true;
  if (log) log("rxq " + std::to_string(queue) + " gets no more descriptors");
}

void Driver::poll_stalled_tx() {
  // Read CONSUMER, then STATUS. Their difference is a floor of the descriptors completed by the
  // time of the second read, whether their completions were written or dropped.
  for (auto &tx : tx_queues_) {
    if (!tx.cq_stalled || tx.reading || tx.producer == tx.done()) continue;
    tx.reading = true;
    int queue = tx.queue;
    auto consumer = std::make_shared<uint32_t>(0);
    read(queue_address(0, queue, QREG_CONSUMER), [consumer](int, uint32_t data) { *consumer = data & 0xFFFF; });
    read(queue_address(0, queue, QREG_STATUS), [this, queue, consumer](int status, uint32_t data) {
      TxQueue *held = tx_queue(queue);
      if (!held) return;
      held->reading = false;
      if (status != 0) {
        checker_.fail("txq " + std::to_string(queue) + ": STATUS read failed while its completion queue is stalled");
        return;
      }
      uint16_t floor = static_cast<uint16_t>(*consumer - (data >> 16));
      if (static_cast<int16_t>(floor - held->freed) > 0) held->freed = floor;
    });
  }
}

void Driver::check_stalled_write(uint64_t address, size_t length) {
  static const char *names[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
  for (const auto &queue : completion_queues_) {
    if (!queue.stalled) continue;
    uint64_t entry = queue.qm == 3 ? 16 : 8;
    int size = 1 << queue.log_size;
    uint64_t ring_end = queue.base + (entry << queue.log_size);
    if (address >= ring_end || address + length <= queue.base) continue;

    // Every entry looked at since the last return still holds its slot
    int held = static_cast<uint16_t>(queue.consumer - queue.written_consumer);
    for (uint64_t at = std::max(address, queue.base); at < std::min<uint64_t>(address + length, ring_end); at += entry) {
      int slot = static_cast<int>((at - queue.base) / entry);
      int offset = (slot - (queue.written_consumer & (size - 1)) + size) & (size - 1);
      if (offset < held) {
        char text[160];
        std::snprintf(text, sizeof text, "%s %d: host write into slot %d, whose entry was never returned", names[queue.qm],
                      queue.queue, slot);
        checker_.fail(text);
      }
    }
  }
}

std::vector<std::pair<std::string, uint16_t>> Driver::progress_counts() const {
  // Completions per transmit and receive queue, entries per completion and event queue, and
  // frames per port, for every queue that no step stalls
  static const char *names[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
  std::vector<std::pair<std::string, uint16_t>> counts;
  for (const auto &tx : tx_queues_) counts.emplace_back("txq " + std::to_string(tx.queue), tx.done());
  for (const auto &entry : rx_queues_)
    if (!entry.second.starved) counts.emplace_back("rxq " + std::to_string(entry.first), entry.second.completed);
  for (const auto &cq : completion_queues_)
    if (!cq.stalled) counts.emplace_back(std::string(names[cq.qm]) + " " + std::to_string(cq.queue), cq.consumer);
  for (int p = 0; p < scenario_.ports; p++) {
    counts.emplace_back("port " + std::to_string(p) + " transmit", static_cast<uint16_t>(checker_.tx_times(p).size()));
    counts.emplace_back("port " + std::to_string(p) + " receive", static_cast<uint16_t>(checker_.rx_times(p).size()));
  }
  return counts;
}

void Driver::judge_progress() {
  progress_judged_ = true;
  std::vector<std::pair<std::string, uint16_t>> now = progress_counts();
  std::string behind;
  std::string table;
  int judged = 0;
  for (const auto &[name, start] : progress_start_) {
    for (const auto &[later, value] : now) {
      if (later != name) continue;
      int moved = static_cast<uint16_t>(value - start);
      judged++;
      table += (table.empty() ? "" : ", ") + name + " " + std::to_string(moved);
      if (moved < scenario_.progress_min) behind += (behind.empty() ? " " : ", ") + name + " (" + std::to_string(moved) + ")";
    }
  }
  char text[120];
  std::snprintf(text, sizeof text, "progress judged on %d queues and ports, %.0f us after the first stall", judged,
                scenario_.progress_window_us);
  if (log) log(text);
  if (log) log("entries and frames since the first stall: " + table);
  if (!behind.empty()) {
    checker_.fail("no progress in the " + std::to_string(static_cast<int>(scenario_.progress_window_us)) +
                  " us after the first stall:" + behind + ", at least " + std::to_string(scenario_.progress_min) + " each");
  } else {
    checker_.pass("progress during the stalls");
  }
}

void Driver::cold_link_active(uint64_t time_ps) {
  if (cold_watch_ != ColdWatch::Armed) return;
  cold_watch_ = ColdWatch::Active;
  cold_active_ps_ = time_ps;
  if (log) log("host link active after a cold restart, no write of the old set-up may land from now on");
}

std::string Driver::late_target(uint64_t address, const std::vector<uint8_t> &data, bool &cancelled) const {
  static const char *names[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
  cancelled = false;
  uint64_t end = address + data.size();
  char text[200];

  // Decode every whole entry in a ring of the old set-up
  for (const auto &queue : old_completion_queues_) {
    uint64_t entry = queue.qm == 3 ? 16 : 8;
    uint64_t ring_end = queue.base + (entry << queue.log_size);
    if (address >= ring_end || end <= queue.base) continue;
    std::string found;
    uint64_t first = address <= queue.base ? queue.base : queue.base + (address - queue.base + entry - 1) / entry * entry;
    for (uint64_t at = first; at + entry <= std::min(end, ring_end); at += entry) {
      const uint8_t *bytes = data.data() + (at - address);
      int slot = static_cast<int>((at - queue.base) / entry);
      if (queue.qm == 2) {
        TxCompletion cpl = unpack_tx_completion(load_le(bytes, 8));
        cancelled = cancelled || cpl.status == ST_CANCELLED;
        std::snprintf(text, sizeof text, "txcq %d slot %d: txq %u ring index %u status %u", queue.queue, slot, cpl.queue,
                      cpl.ring_index, cpl.status);
      } else if (queue.qm == 3) {
        RxCompletion cpl = unpack_rx_completion(make_u128(load_le(bytes + 8, 8), load_le(bytes, 8)));
        cancelled = cancelled || cpl.status == ST_CANCELLED;
        std::snprintf(text, sizeof text, "rxcq %d slot %d: rxq %u ring index %u length %u status %u", queue.queue, slot,
                      cpl.queue, cpl.ring_index, cpl.length, cpl.status);
      } else {
        Event event = unpack_event(load_le(bytes, 8));
        std::snprintf(text, sizeof text, "eq %d slot %d: event kind %u source %u pointer %u", queue.queue, slot, event.kind,
                      event.source, event.pointer);
      }
      found += (found.empty() ? "" : ", ") + std::string(text);
    }
    if (found.empty()) found = std::string("part of an entry of ") + names[queue.qm] + " " + std::to_string(queue.queue);
    return found;
  }
  for (const auto &entry : old_rx_queues_) {
    uint64_t base = kRxBufferBase + entry.first * kQueueSpan;
    if (address >= base && address < base + (kSlotSpan << entry.second.log_size)) {
      std::snprintf(text, sizeof text, "receive buffer %llu of rxq %d",
                    static_cast<unsigned long long>((address - base) / kSlotSpan), entry.first);
      return text;
    }
  }
  return "outside the old rings and buffers";
}

void Driver::check_late_write(uint64_t address, const std::vector<uint8_t> &data, bool is_short) {
  if (cold_watch_ == ColdWatch::Off) return;
  bool cancelled = false;
  std::string target = late_target(address, data, cancelled);
  char text[400];
  std::snprintf(text, sizeof text, "%s of %zu bytes at 0x%012llx (%s) %.3f us after the link became active on a cold restart",
                is_short ? "record write" : "memory write", data.size(), static_cast<unsigned long long>(address),
                target.c_str(), (now_ps_ - std::min(now_ps_, cold_active_ps_)) / 1e6);

  // Before the set-up starts again every write is old work, and later a cancelled completion is
  if (cold_watch_ != ColdWatch::Done) {
    late_writes_++;
    checker_.fail(text);
  } else if (cancelled) {
    checker_.fail(std::string("cancelled completion in a ") + text);
  }
}

}  // namespace lnic
