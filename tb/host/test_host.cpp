// Host-bridge model unit tests

#include <deque>
#include <map>
#include <random>

#include "../model/check.h"
#include "host_bridge.h"
#include "host_lanes.h"
#include "link_end.h"
#include "link_format.h"

using namespace lnic;

namespace {

// Bitwise reference, most significant bit first
uint32_t reference_crc(uint32_t crc, uint32_t polynomial, int width, const uint8_t *data, size_t length) {
  uint32_t top = 1u << (width - 1);
  uint32_t mask = width == 32 ? 0xFFFFFFFFu : (1u << width) - 1;
  for (size_t i = 0; i < length; i++) {
    for (int b = 7; b >= 0; b--) {
      int in = (data[i] >> b) & 1;
      int out = (crc & top) ? 1 : 0;
      crc = (crc << 1) & mask;
      if (in ^ out) crc ^= polynomial;
    }
  }
  return crc;
}

void test_crc(Tally &tally) {
  tally.section("CRC vectors");
  const uint8_t check[9] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
  tally.check(crc16_bytes(0xFFFF, check, 9) == 0x29B1, "CRC-16 check value");
  tally.check(crc32_bytes(0xFFFFFFFFu, check, 9) == 0x0376E6E7u, "CRC-32 check value");

  std::mt19937_64 random(3);
  bool agree = true;
  for (int trial = 0; trial < 200; trial++) {
    Flit flit = make_u128(random(), random());
    uint8_t bytes[16];
    for (int i = 0; i < 16; i++) bytes[i] = byte_of(flit, 15 - i);
    if (crc16_flit(flit) != reference_crc(0xFFFF, 0x1021, 16, bytes, 14)) agree = false;
    Flit cleared = flit;
    set_field(cleared, 47, 0, 0);
    for (int i = 0; i < 16; i++) bytes[i] = byte_of(cleared, 15 - i);
    if (crc32_packet(flit, {}) != reference_crc(0xFFFFFFFFu, 0x04C11DB7u, 32, bytes, 16)) agree = false;
  }
  tally.check(agree, "table CRCs match the bitwise reference");

  Flit ack = make_ack(0x5A5);
  tally.check(flit_type(ack) == FT_ACK && field(ack, 123, 113) == 0x5A5 && control_crc_ok(ack), "ack flit");
  Flit bad = ack ^ (static_cast<u128>(1) << 100);
  tally.check(!control_crc_ok(bad), "flipped control flit fails");
}

void test_records(Tally &tally) {
  tally.section("records and packets");
  uint64_t read = rec_read_request(0x45, 256, 0x123456789ABCull);
  tally.check(rec_is_read_request(read) && rec_bits(read, 62, 56) == 0x45 && rec_bits(read, 55, 48) == 255 &&
                  rec_bits(read, 47, 0) == 0x123456789ABCull,
              "read request record");
  uint64_t write = rec_reg_write(0x10001C, 0xCAFEF00D);
  tally.check(write == 0x8010001CCAFEF00Dull, "register write record");
  uint64_t reg_read = rec_reg_read(0x380014, 0x7E);
  tally.check(reg_read == 0x903800147E000000ull, "register read record");
  uint64_t address = rec_write_addr(16, 0xFFFF00001230ull);
  tally.check(address == 0xA00FFFFF00001230ull, "write address record");
  tally.check(rec_interrupt(0x1234) == 0xB000000000001234ull, "interrupt record");
  tally.check(rec_short_cpl(0x7F, 16, 1) == 0xC0FEF10000000000ull, "short completion record");
  tally.check(rec_reg_cpl(0x12, 0xA, 0x55AA55AA) == 0xD012000A55AA55AAull, "register completion record");

  std::vector<uint64_t> records = {write, reg_read, rec_null()};
  std::vector<uint8_t> payload = records_to_payload(records);
  tally.check(payload.size() == 24 && payload[0] == 0x0D && payload[7] == 0x80, "records little-endian in payload");
  tally.check(payload_to_records(payload) == records, "record round trip");

  Packet packet;
  packet.type = FT_MEM_WRITE;
  packet.sequence = 0x3FF;
  packet.tag = 0x41;
  packet.address = 0xABCDEF001234ull;
  for (int i = 0; i < 33; i++) packet.payload.push_back(static_cast<uint8_t>(i * 7));
  std::vector<Flit> flits = encode_packet(packet);
  tally.check(flits.size() == 4 && packet.flits() == 4, "1 + ceil(L/16) flits");
  HeaderFields header = parse_header(flits[0]);
  tally.check(header.type == FT_MEM_WRITE && header.sequence == 0x3FF && header.length == 33 && header.tag == 0x41 &&
                  header.address == 0xABCDEF001234ull && header_crc_ok(flits[0]),
              "header fields");
  tally.check(byte_of(flits[1], 0) == 0 && byte_of(flits[1], 15) == 105 && byte_of(flits[3], 0) == 224 &&
                  byte_of(flits[3], 1) == 0,
              "payload packed from byte 0, tail zero");
  std::vector<Flit> payload_only(flits.begin() + 1, flits.end());
  tally.check(crc32_packet(flits[0], payload_only) == header.packet_crc, "packet CRC");
  payload_only[1] ^= 1;
  tally.check(crc32_packet(flits[0], payload_only) != header.packet_crc, "payload error detected");

  StatusFlit status;
  status.cold = true;
  status.next_transmit = 0x7FF;
  status.next_expected = 0x123;
  status.posted_limit = 0xABC;
  status.nonposted_limit = 0x456;
  status.epoch = 1;
  StatusFlit back = parse_status(make_status(status));
  tally.check(back.cold && back.next_transmit == 0x7FF && back.next_expected == 0x123 && back.posted_limit == 0xABC &&
                  back.nonposted_limit == 0x456 && back.epoch == 1,
              "status flit round trip");
}

// Two link ends joined by channels with latency and faults
struct LinkPair {
  LinkEnd host;
  LinkEnd fpga;
  std::deque<std::pair<uint64_t, Flit>> to_fpga, to_host;
  std::mt19937_64 random;
  int latency = 20;
  double flip_rate = 0;
  double drop_rate = 0;
  uint64_t cycle = 0;
  bool host_clock_stopped = false;

  std::map<int, int> host_next_id, fpga_next_id;
  int sent_host = 0, sent_fpga = 0;
  int got_host = 0, got_fpga = 0;
  int order_errors = 0;
  int protocol_errors = 0;

  static LinkConfig host_config() {
    LinkConfig config;
    config.replay_timeout = 400;
    return config;
  }
  static LinkConfig fpga_config() {
    LinkConfig config;
    config.replay_timeout = 400;
    config.fpga_side = true;
    config.grant_unlimited_completion = true;
    return config;
  }

  explicit LinkPair(uint64_t seed) : host(host_config()), fpga(fpga_config()), random(seed) {
    host.phy_trained(true);
    fpga.phy_trained(true);
    host.on_deliver = [this](const Packet &packet) {
      host.free_credit(class_of(packet.type), packet.flits());
      check_order(packet, got_host);
    };
    fpga.on_deliver = [this](const Packet &packet) {
      fpga.free_credit(class_of(packet.type), packet.flits());
      check_order(packet, got_fpga);
    };
    host.on_error = [this](const std::string &text) {
      if (protocol_errors++ < 5) std::printf("  host: %s\n", text.c_str());
    };
    fpga.on_error = [this](const std::string &text) {
      if (protocol_errors++ < 5) std::printf("  fpga: %s\n", text.c_str());
    };
  }

  void check_order(const Packet &packet, int &count) {
    int stream = packet.payload[0];
    int id = packet.payload[1] | (packet.payload[2] << 8);
    int &expected = stream == 0 ? expected_from_host : expected_from_fpga;
    if (id != expected) {
      if (order_errors < 5) std::printf("  stream %d got id %d, expected %d\n", stream, id, expected);
      order_errors++;
    }
    expected = id + 1;
    count++;
  }
  int expected_from_host = 0;
  int expected_from_fpga = 0;

  void send(LinkEnd &end, int stream, int id, int length, int type) {
    Packet packet;
    packet.type = type;
    packet.payload.resize(length);
    for (int i = 0; i < length; i++) packet.payload[i] = static_cast<uint8_t>(random());
    packet.payload[0] = static_cast<uint8_t>(stream);
    packet.payload[1] = static_cast<uint8_t>(id);
    packet.payload[2] = static_cast<uint8_t>(id >> 8);
    end.submit(packet);
  }

  Flit fault(Flit flit) {
    if (flip_rate > 0 && std::uniform_real_distribution<double>(0, 1)(random) < flip_rate)
      flit ^= static_cast<u128>(1) << (random() % 128);
    return flit;
  }

  void step() {
    cycle++;
    host.tick();
    fpga.tick();
    if (!host_clock_stopped) {
      Flit out = host.transmit();
      if (!(drop_rate > 0 && std::uniform_real_distribution<double>(0, 1)(random) < drop_rate))
        to_fpga.emplace_back(cycle + latency, fault(out));
    }
    Flit back = fpga.transmit();
    if (!(drop_rate > 0 && std::uniform_real_distribution<double>(0, 1)(random) < drop_rate))
      to_host.emplace_back(cycle + latency, fault(back));
    while (!to_fpga.empty() && to_fpga.front().first <= cycle) {
      fpga.receive(to_fpga.front().second);
      to_fpga.pop_front();
    }
    while (!to_host.empty() && to_host.front().first <= cycle) {
      host.receive(to_host.front().second);
      to_host.pop_front();
    }
  }

  void run(int cycles) {
    for (int i = 0; i < cycles; i++) step();
  }

  bool settle(int limit) {
    for (int i = 0; i < limit; i++) {
      step();
      if (host.active() && fpga.active() && host.idle() && fpga.idle() && got_fpga == sent_host && got_host == sent_fpga)
        return true;
    }
    return false;
  }

  void traffic(int count) {
    for (int i = 0; i < count; i++) {
      send(host, 0, sent_host++, 8 + static_cast<int>(random() % 120), FT_REC_POSTED);
      send(fpga, 1, sent_fpga++, 3 + static_cast<int>(random() % 254), FT_MEM_WRITE);
    }
  }
};

void test_link(Tally &tally) {
  tally.section("link pair, clean");
  {
    LinkPair pair(11);
    pair.run(1000);
    tally.check(pair.host.active() && pair.fpga.active(), "both ends reach active");
    pair.traffic(300);
    tally.check(pair.settle(200000), "clean traffic delivered");
    tally.check(pair.order_errors == 0 && pair.protocol_errors == 0, "in order, no protocol error");
    tally.check(pair.host.counters().naks_sent == 0 && pair.fpga.counters().packets_replayed == 0, "no replay without faults");
  }

  tally.section("link pair, bit errors and dropped flits");
  {
    LinkPair pair(12);
    pair.run(1000);
    pair.flip_rate = 0.002;
    pair.drop_rate = 0.001;
    pair.traffic(400);
    pair.run(100000);
    pair.flip_rate = 0;
    pair.drop_rate = 0;
    tally.check(pair.settle(400000), "faulty traffic delivered");
    tally.check(pair.order_errors == 0, "exactly once and in order");
    tally.check(pair.host.counters().crc_errors + pair.fpga.counters().crc_errors > 0, "errors were seen");
    tally.check(pair.fpga.counters().packets_replayed + pair.host.counters().packets_replayed > 0, "replays happened");
    std::printf("  crc errors %llu/%llu, replays %llu/%llu, timeouts %llu/%llu\n",
                (unsigned long long)pair.host.counters().crc_errors, (unsigned long long)pair.fpga.counters().crc_errors,
                (unsigned long long)pair.host.counters().packets_replayed,
                (unsigned long long)pair.fpga.counters().packets_replayed,
                (unsigned long long)pair.host.counters().replay_timeouts,
                (unsigned long long)pair.fpga.counters().replay_timeouts);
  }

  tally.section("link pair, credit stall");
  {
    LinkPair pair(13);
    pair.run(1000);
    pair.host.hold_credit(true);
    pair.traffic(200);
    pair.run(20000);
    bool stalled = pair.got_host < pair.sent_fpga;
    pair.host.hold_credit(false);
    tally.check(stalled && pair.fpga.counters().credit_stalls > 0, "transmitter stops at the credit limit");
    tally.check(pair.settle(200000) && pair.order_errors == 0, "traffic resumes after the stall");
  }

  tally.section("link pair, retrain and warm restart");
  {
    LinkPair pair(14);
    pair.run(1000);
    pair.traffic(200);
    pair.run(3000);
    pair.fpga.request_retrain();
    pair.run(3000);
    pair.host.link_down();
    pair.fpga.link_down();
    pair.run(3000);
    tally.check(pair.settle(400000), "traffic delivered across retrain and link down");
    tally.check(pair.order_errors == 0 && pair.protocol_errors == 0, "each packet once after warm restart");
    tally.check(pair.fpga.epoch() == 1, "epoch flips at link down");
  }

  tally.section("link pair, host-bridge cold reset");
  {
    LinkPair pair(15);
    pair.run(1000);
    pair.traffic(100);
    pair.run(1500);
    pair.host.cold_reset();
    int from_fpga_before = pair.got_host;
    pair.run(2000);
    tally.check(pair.host.active() && pair.fpga.active(), "link active after the cold restart");
    tally.check(pair.got_host == from_fpga_before, "nothing from before the reboot lands after it");
    tally.check(pair.fpga.unacknowledged() == 0 && pair.fpga.next_transmit() == 0, "far end restarted its sequence");
  }
}

// Seal a packet after its flits were changed by hand
std::vector<Flit> reseal(std::vector<Flit> flits) {
  std::vector<Flit> payload(flits.begin() + 1, flits.end());
  set_field(flits[0], 47, 16, crc32_packet(flits[0], payload));
  set_field(flits[0], 15, 0, crc16_flit(flits[0]));
  return flits;
}

void test_format(Tally &tally) {
  tally.section("unused bits of flits from the front end");
  LinkPair pair(16);
  pair.run(1000);
  tally.check(pair.host.active(), "link active");

  // Send copies of the last packet, so the host drops them as duplicates after the check
  Packet packet;
  packet.type = FT_MEM_WRITE;
  packet.sequence = (pair.host.next_expected() + 2047) & 0x7FF;
  packet.address = 0x1000;
  packet.payload.assign(60, 0x5A);
  auto send = [&](const std::vector<Flit> &flits) {
    for (Flit flit : flits) pair.host.receive(flit);
  };
  std::printf("  (the five breach reports below are expected)\n");
  send(encode_packet(packet));
  tally.check(pair.host.counters().format_errors == 0 && pair.host.counters().format_checked > 0, "zero padding passes");

  std::vector<Flit> stale = encode_packet(packet);
  set_byte(stale.back(), 13, 0x77);
  send(reseal(stale));
  tally.check(pair.host.counters().format_errors == 1, "a stale byte past the payload is reported");

  packet.tag = 0x40;
  send(encode_packet(packet));
  tally.check(pair.host.counters().format_errors == 2, "a tag in a memory-write header is reported");

  Flit status = make_status(StatusFlit{});
  status ^= static_cast<u128>(1) << 40;
  set_field(status, 15, 0, crc16_flit(status));
  pair.host.receive(status);
  tally.check(pair.host.counters().format_errors == 3, "an unused status bit is reported");

  // Only the first few breaches are reported one by one
  for (uint64_t i = 0; i < LinkEnd::kFormatReports; i++) pair.host.receive(status);
  tally.check(pair.host.counters().format_errors == 3 + LinkEnd::kFormatReports &&
                  pair.host.counters().protocol_errors == LinkEnd::kFormatReports,
              "later breaches counted without a report");
}

void test_short_completions(Tally &tally) {
  tally.section("short completions of up to 32 bytes");
  LinkPair pair(22);
  HostMemory memory;
  BridgeConfig config;
  config.read_latency_spread = 0;
  config.short_completion_max = 32;
  config.pack_short_completions = true;
  HostBridge bridge(pair.host, memory, config, 6);
  std::vector<uint8_t> data(64);
  for (size_t i = 0; i < data.size(); i++) data[i] = static_cast<uint8_t>(0x80 + i);
  memory.write(0x7000, data);

  std::vector<Packet> completions;
  pair.fpga.on_deliver = [&](const Packet &received) {
    pair.fpga.free_credit(class_of(received.type), received.flits());
    completions.push_back(received);
  };
  pair.run(1000);

  // Three reads in one packet: 30 and 17 bytes as records, 33 bytes as a completion packet
  Packet reads;
  reads.type = FT_REC_NONPOSTED;
  reads.payload = records_to_payload({rec_read_request(1, 30, 0x7000), rec_read_request(2, 17, 0x7020),
                                      rec_read_request(3, 33, 0x7000)});
  pair.fpga.submit(reads);
  for (int i = 0; i < 1500; i++) {
    bridge.tick();
    pair.cycle++;
    pair.fpga.tick();
    pair.to_fpga.emplace_back(pair.cycle + 5, pair.host.transmit());
    pair.to_host.emplace_back(pair.cycle + 5, pair.fpga.transmit());
    while (!pair.to_fpga.empty() && pair.to_fpga.front().first <= pair.cycle) {
      pair.fpga.receive(pair.to_fpga.front().second);
      pair.to_fpga.pop_front();
    }
    while (!pair.to_host.empty() && pair.to_host.front().first <= pair.cycle) {
      pair.host.receive(pair.to_host.front().second);
      pair.to_host.pop_front();
    }
  }
  std::vector<uint64_t> records;
  int record_packets = 0;
  bool long_ok = false;
  for (const Packet &received : completions) {
    if (received.type == FT_REC_CPL) {
      record_packets++;
      records = payload_to_records(received.payload);
    }
    if (received.type == FT_READ_CPL) long_ok = received.tag == 3 && received.payload.size() == 33;
  }
  tally.check(record_packets == 1 && records.size() == 9, "two short completions share one record packet");
  bool first_ok = records.size() == 9 && records[0] == rec_short_cpl(1, 30, 0) && records[1] == load_le(&data[0], 8) &&
                  records[4] == load_le(&data[24], 6);
  bool second_ok = records.size() == 9 && records[5] == rec_short_cpl(2, 17, 0) && records[6] == load_le(&data[32], 8) &&
                   records[7] == load_le(&data[40], 8) && records[8] == data[48];
  tally.check(first_ok && second_ok, "headers and data records across the flit boundary");
  tally.check(long_ok, "33 bytes answered with a completion packet");
}

void test_bridge(Tally &tally) {
  tally.section("host bridge records");
  LinkPair pair(21);
  HostMemory memory;
  BridgeConfig config;
  HostBridge bridge(pair.host, memory, config, 5);
  std::vector<uint64_t> fpga_records;
  pair.fpga.on_deliver = [&](const Packet &packet) {
    pair.fpga.free_credit(class_of(packet.type), packet.flits());
    if (packet.type == FT_REC_POSTED || packet.type == FT_REC_NONPOSTED) {
      for (uint64_t record : payload_to_records(packet.payload)) fpga_records.push_back(record);
    }
  };
  int interrupts = 0;
  bridge.on_interrupt = [&](int vector) { interrupts += vector == 0x33; };
  auto run = [&](int cycles) {
    for (int i = 0; i < cycles; i++) {
      bridge.tick();
      pair.cycle++;
      pair.fpga.tick();
      Flit out = pair.host.transmit();
      pair.to_fpga.emplace_back(pair.cycle + 5, out);
      pair.to_host.emplace_back(pair.cycle + 5, pair.fpga.transmit());
      while (!pair.to_fpga.empty() && pair.to_fpga.front().first <= pair.cycle) {
        pair.fpga.receive(pair.to_fpga.front().second);
        pair.to_fpga.pop_front();
      }
      while (!pair.to_host.empty() && pair.to_host.front().first <= pair.cycle) {
        pair.host.receive(pair.to_host.front().second);
        pair.to_host.pop_front();
      }
    }
  };
  run(200);
  bridge.reg_write(0x100010, 7);
  uint32_t read_value = 0;
  int read_status = -1;
  bridge.reg_read(0x00000, [&](int status, uint32_t data) {
    read_status = status;
    read_value = data;
  });
  run(300);
  tally.check(fpga_records.size() == 2 && fpga_records[0] == rec_reg_write(0x100010, 7) &&
                  rec_kind(fpga_records[1]) == REC_REG_READ,
              "register records reach the far end");

  // Answer the register read and send a short write and an interrupt
  Packet answer;
  answer.type = FT_REC_CPL;
  answer.payload = records_to_payload({rec_reg_cpl(static_cast<int>(rec_bits(fpga_records[1], 31, 24)), 0, 0x4C4E4943)});
  pair.fpga.submit(answer);
  Packet posted;
  posted.type = FT_REC_POSTED;
  posted.payload = records_to_payload({rec_write_addr(12, 0x5000), 0x0706050403020100ull, 0x0B0A0908, rec_interrupt(0x33)});
  pair.fpga.submit(posted);
  Packet reads;
  reads.type = FT_REC_NONPOSTED;
  reads.payload = records_to_payload({rec_read_request(3, 8, 0x5000), rec_read_request(4, 64, 0x6000)});
  std::vector<Packet> completions;
  pair.fpga.on_deliver = [&](const Packet &packet) {
    pair.fpga.free_credit(class_of(packet.type), packet.flits());
    completions.push_back(packet);
  };
  pair.fpga.submit(reads);
  run(1000);
  tally.check(read_status == 0 && read_value == 0x4C4E4943, "register read answered");
  std::vector<uint8_t> written = memory.read(0x5000, 13);
  tally.check(written[0] == 0 && written[11] == 11 && written[12] == 0, "short write of 12 bytes");
  tally.check(interrupts == 1, "interrupt delivered");
  bool short_ok = false, long_ok = false;
  for (const Packet &packet : completions) {
    if (packet.type == FT_REC_CPL) {
      auto records = payload_to_records(packet.payload);
      short_ok = rec_kind(records[0]) == REC_SHORT_CPL && rec_bits(records[0], 55, 49) == 3 && records[1] == 0x0706050403020100ull;
    }
    if (packet.type == FT_READ_CPL) long_ok = packet.tag == 4 && packet.payload.size() == 64;
  }
  tally.check(short_ok, "short read completion as records");
  tally.check(long_ok, "read completion packet");
}

void test_lanes(Tally &tally) {
  tally.section("lane serializer and deserializer");
  std::mt19937_64 random(9);
  std::vector<Flit> sent;
  LaneSerializer serializer;
  LaneDeserializer deserializer;

  // Start three slots off the flit boundary
  for (int i = 0; i < 3; i++) deserializer.sample(0);
  for (int n = 0; n < 40; n++) {
    Flit flit = n < 6 ? kTrainFlit : make_u128(random(), random());
    sent.push_back(flit);
    serializer.load(flit);
    for (int slot = 0; slot < kSlots; slot++) deserializer.sample(serializer.bits(slot));
  }
  tally.check(deserializer.locked(), "lock on the frame marker");
  std::vector<Flit> got;
  Flit flit;
  while (deserializer.pop(flit)) got.push_back(flit);
  bool tail_match = !got.empty() && got.size() <= sent.size();
  for (size_t i = 0; tail_match && i < got.size(); i++)
    if (got[got.size() - 1 - i] != sent[sent.size() - 1 - i]) tail_match = false;
  tally.check(tail_match && got.size() >= 30, "flits unchanged after lock");
  tally.check(lane_bits(kTrainFlit, true, 0) == 0x19FFF && lane_bits(kTrainFlit, true, 7) == 0x16000 &&
                  lane_bits(kTrainFlit, false, 7) == 0x06000,
              "training pattern and filler bit on the lanes");

  // Lose lock when the marker stops
  for (int n = 0; n < 6; n++)
    for (int slot = 0; slot < kSlots; slot++) deserializer.sample(0);
  tally.check(!deserializer.locked() && deserializer.lock_losses() == 1, "lock lost without the marker");
}

}  // namespace

int main() {
  Tally tally("host");
  test_crc(tally);
  test_records(tally);
  test_link(tally);
  test_bridge(tally);
  test_format(tally);
  test_short_completions(tally);
  test_lanes(tally);
  return tally.finish();
}
