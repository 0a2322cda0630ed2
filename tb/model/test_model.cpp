// Reference-model unit tests

#include <cstring>
#include <random>

#include "check.h"
#include "checker.h"
#include "formats.h"
#include "packet.h"
#include "queue_manager.h"
#include "scheduler.h"
#include "secded.h"

using namespace lnic;

namespace {

u128 random128(std::mt19937_64 &random) { return make_u128(random(), random()); }

void test_secded(Tally &tally) {
  tally.section("SECDED");
  std::mt19937_64 random(7);

  // Check the code shape
  bool positions_ok = true;
  for (int i = 0; i < 128; i++) {
    int position = ecc_data_position(i);
    if (position < 3 || position > 136 || (position & (position - 1)) == 0) positions_ok = false;
  }
  tally.check(positions_ok && ecc_data_position(0) == 3 && ecc_data_position(127) == 136, "data positions");
  tally.check(ecc_encode(0).high == 0 && ecc_encode(0).low == 0, "zero word encodes to zero");

  // Correct every single flip and detect every double flip
  int single_bad = 0;
  int double_bad = 0;
  for (int trial = 0; trial < 20; trial++) {
    u128 data = random128(random);
    EccWord word = ecc_encode(data);
    EccDecode clean = ecc_decode(word);
    tally.check(clean.result == EccResult::Clean && clean.data == data, "clean decode");
    for (int a = 0; a < 137; a++) {
      EccWord one = word;
      one.flip(a);
      EccDecode decoded = ecc_decode(one);
      if (decoded.result != EccResult::Corrected || decoded.data != data) single_bad++;
      for (int b = a + 1; b < 137; b += 1 + trial) {
        EccWord two = one;
        two.flip(b);
        if (ecc_decode(two).result != EccResult::Double) double_bad++;
      }
    }
  }
  tally.check(single_bad == 0, "every single-bit error corrected");
  tally.check(double_bad == 0, "every double-bit error detected");

  // Spare bits [143:137] are outside the code
  EccWord spare = ecc_encode(12345);
  spare.flip(140);
  tally.check(ecc_decode(spare).result == EccResult::Clean, "spare bit ignored");
}

void test_state(Tally &tally) {
  tally.section("queue-state layout");
  QueueState state;
  state.base = 0xABCDEF012340ull;
  state.log_size = 9;
  state.producer = 0x1234;
  state.consumer = 0x0FF0;
  state.target = 0x5A5;
  state.enable = true;
  state.armed = true;
  state.overflowed = false;
  state.outstanding = 0x3C;
  u128 word = pack_state(state);
  tally.check(field(word, 47, 0) == 0xABCDEF012340ull, "base field");
  tally.check(field(word, 51, 48) == 9, "size field");
  tally.check(field(word, 67, 52) == 0x1234, "producer field");
  tally.check(field(word, 83, 68) == 0x0FF0, "consumer field");
  tally.check(field(word, 95, 84) == 0x5A5, "target field");
  tally.check(field(word, 97, 96) == 3 && field(word, 99, 98) == 0, "flags");
  tally.check(field(word, 115, 100) == 0x3C, "outstanding field");
  tally.check(unpack_state(word) == state, "round trip");
}

void setup_ring(QueueManager &qm, int queue, uint64_t base, int log_size, int target) {
  qm.reg_write(queue, QREG_BASE_LOW, static_cast<uint32_t>(base));
  qm.reg_write(queue, QREG_BASE_HIGH, static_cast<uint32_t>(base >> 32) | (log_size << 16));
  qm.reg_write(queue, QREG_TARGET, static_cast<uint32_t>(target));
  qm.reg_write(queue, QREG_CONTROL, 1);
}

void test_rings(Tally &tally) {
  tally.section("ring arithmetic");
  QueueManager tx(QmId::Tx, 4096);
  setup_ring(tx, 9, 0x1000, 2, 3);
  tally.check(tx.state(9).size() == 4 && tx.state(9).enable, "configured");
  tally.check(tx.reg_write(9, QREG_BASE_LOW, 0x2000).status == ST_REFUSED, "ring field refused while enabled");

  // Fill exactly, then over-range
  QmResult bell = tx.doorbell(9, 4);
  tally.check(bell.status == ST_OK && bell.channel && !bell.channel_empty, "doorbell to full ring accepted");
  tally.check(tx.doorbell(9, 5).status == ST_REFUSED, "over-range doorbell refused");
  tally.check(tx.doorbell(9, 3).status == ST_REFUSED, "backward doorbell refused");
  tally.check(tx.state(9).producer == 4, "refused doorbell leaves entry");

  // Dequeue never crosses the ring end
  QmResult first = tx.dequeue(9, 3);
  tally.check(first.count == 3 && first.pointer == 0 && !first.channel_empty, "dequeue three");
  QmResult second = tx.dequeue(9, 4);
  tally.check(second.count == 1 && second.pointer == 3 && second.channel_empty, "dequeue stops at producer");
  tally.check(tx.state(9).outstanding == 4, "outstanding counts dequeues");
  tally.check(tx.doorbell(9, 8).status == ST_OK, "doorbell after wrap");
  QmResult third = tx.dequeue(9, 4);
  tally.check(third.count == 4 && third.pointer == 4, "full batch at ring start");

  // Split at the ring end
  tx.doorbell(9, 10);
  tx.dequeue(9, 2);
  tx.doorbell(9, 14);
  QmResult split = tx.dequeue(9, 4);
  tally.check(split.count == 2 && split.pointer == 10, "batch split at the ring end");

  // Quiesce only when nothing is outstanding
  tx.reg_write(9, QREG_CONTROL, 0);
  tally.check((tx.status_register(9) & 2) == 0, "not quiesced with descriptors outstanding");
  tally.check(tx.dequeue(9, 1).status == ST_DISABLED, "dequeue of a disabled queue");
  QmResult disabled_read = tx.reg_read(9, QREG_STATUS);
  tally.check(disabled_read.channel && disabled_read.channel_empty, "read of a disabled queue reports it empty");
  int outstanding = tx.state(9).outstanding;
  tx.complete(9);
  tally.check(tx.state(9).outstanding == outstanding - 1, "complete returns one descriptor");
  while (tx.state(9).outstanding > 0) tx.complete(9);
  tally.check((tx.status_register(9) & 2) == 2, "quiesced at zero outstanding");
  tally.check(tx.complete(9).status == ST_REFUSED, "complete past zero refused");
  tally.check(tx.reg_write(9, QREG_BASE_HIGH, 1u << 16).status == ST_REFUSED, "log2 size below 2 refused");
  tally.check(tx.reg_write(9, QREG_BASE_HIGH, 15u << 16).status == ST_OK, "log2 size 15 accepted");
  tally.check(!tx.doorbell(9, 0x9000).raise_event, "refused doorbell raises no event");

  // Completion queue enqueue, overflow, arm
  QueueManager cq(QmId::TxCq, 1024);
  setup_ring(cq, 5, 0x8000, 2, 1);
  QmResult armed = cq.arm(5, 0);
  tally.check(!armed.raise_event && cq.state(5).armed, "arm on an empty queue");
  QmResult slot = cq.enqueue(5, 1);
  tally.check(slot.raise_event && slot.pointer == 0 && !cq.state(5).armed, "enqueue raises the armed event");
  cq.enqueue(5, 2);
  QmResult over = cq.enqueue(5, 2);
  tally.check(over.status == ST_OK && over.count == 1 && cq.state(5).overflowed && cq.state(5).producer == 4,
              "full enqueue takes what fits and marks overflow");
  QmResult none = cq.enqueue(5, 1);
  tally.check(none.status == ST_OK && none.count == 0, "enqueue into a full queue grants nothing");
  QmResult late = cq.arm(5, 2);
  tally.check(late.raise_event && !cq.state(5).armed, "arm behind the producer raises at once");
  tally.check(cq.arm(5, 7).status == ST_REFUSED, "arm past the producer refused");
  tally.check(phase_at(0, 2) && phase_at(3, 2) && !phase_at(4, 2) && phase_at(8, 2), "phase bit");
}

void test_poison(Tally &tally) {
  tally.section("ECC injection and poison");
  QueueManager rx(QmId::Rx, 1024);
  setup_ring(rx, 3, 0x4000, 4, 2);

  // Single flip is corrected and cleaned by the next write
  rx.inject(3, 60, 0xFF);
  rx.doorbell(3, 2);
  QmResult single = rx.reg_read(3, QREG_PRODUCER);
  tally.check(single.ecc_single && single.status == ST_OK && single.read_data == 2, "single-bit read corrected");
  rx.doorbell(3, 3);
  tally.check(ecc_decode(rx.word(3)).result == EccResult::Clean, "write-back cleans the word");

  // Double flip poisons until a whole-entry rewrite
  rx.inject(3, 60, 100);
  rx.doorbell(3, 4);
  tally.check(rx.poisoned(3), "double-bit poisons");
  tally.check(rx.dequeue(3, 1).status == ST_POISONED, "dequeue of a poisoned entry");
  tally.check(rx.reg_write(3, QREG_CONTROL, 1).status == ST_POISONED, "plain write refused");
  tally.check(rx.status_register(3) == 4, "status shows poisoned alone");
  QmResult poisoned_read = rx.reg_read(3, QREG_PRODUCER);
  tally.check(poisoned_read.status == ST_POISONED && poisoned_read.read_data == 0, "poisoned field reads zero");
  QmResult rewrite = rx.reg_write(3, QREG_CONTROL, 0x80000000u);
  tally.check(rewrite.status == ST_OK && !rx.poisoned(3) && rx.state(3) == QueueState(), "whole rewrite clears");
}

void test_scheduler(Tally &tally) {
  tally.section("scheduler");
  SchedulerModel scheduler;
  scheduler.set_enable(70, true);
  scheduler.set_enable(5, true);
  scheduler.channel_update(70, false);
  scheduler.channel_update(5, false);
  scheduler.channel_update(6, false);
  tally.check(!scheduler.active(6), "disabled queue stays inactive");
  tally.check(scheduler.next_grant(0xFF) == 5 && scheduler.next_grant(0xFF) == 70, "round-robin order");
  scheduler.set_group_sets(1, 0x02);
  tally.check(scheduler.next_grant(0x01) == 5, "closed set masked");
  scheduler.channel_update(5, true);
  tally.check(scheduler.next_grant(0x01) == -1, "nothing to grant");
}

void test_formats(Tally &tally) {
  tally.section("host-memory formats");
  TxCompletion cpl;
  cpl.timestamp = 0xDEADBEEF;
  cpl.ring_index = 0x7ABC;
  cpl.queue = 0xFED;
  cpl.status = 0x6;
  cpl.phase = true;
  uint64_t raw = pack_tx_completion(cpl);
  tally.check(raw == ((1ull << 63) | (6ull << 59) | (0xFEDull << 47) | (0x7ABCull << 32) | 0xDEADBEEFull), "tx completion bits");
  TxCompletion back = unpack_tx_completion(raw);
  tally.check(back.ring_index == cpl.ring_index && back.queue == cpl.queue && back.status == 6 && back.phase, "tx completion round trip");

  RxCompletion rx;
  rx.timestamp = 0x12345678;
  rx.hash = 0x9ABCDEF0;
  rx.checksum = 0x1357;
  rx.length = 1514;
  rx.ring_index = 0x4321;
  rx.queue = 0x3FF;
  rx.port = 5;
  rx.status = 3;
  rx.phase = true;
  RxCompletion rx_back = unpack_rx_completion(pack_rx_completion(rx));
  tally.check(rx_back.timestamp == rx.timestamp && rx_back.hash == rx.hash && rx_back.checksum == rx.checksum &&
                  rx_back.length == rx.length && rx_back.ring_index == rx.ring_index && rx_back.queue == rx.queue &&
                  rx_back.port == 5 && rx_back.status == 3 && rx_back.phase,
              "rx completion round trip");
  tally.check(field(pack_rx_completion(rx), 127, 120) == 0x9D, "rx completion top byte");

  TxDescriptor desc;
  desc.buffer_address = 0x123456789ABCull;
  desc.length = 1518;
  desc.csum_start = 34;
  desc.csum_offset = 50;
  desc.csum_enable = true;
  u128 packed = pack_tx_descriptor(desc);
  tally.check(field(packed, 79, 64) == 1518 && field(packed, 103, 103) == 1 && field(packed, 95, 88) == 50, "tx descriptor bits");

  Event event;
  event.pointer = 0x55;
  event.source = 0x123;
  event.kind = 1;
  event.phase = true;
  tally.check(pack_event(event) == ((1ull << 63) | (1ull << 60) | (0x123ull << 48) | (0x55ull << 32)), "event bits");
}

void test_packet(Tally &tally) {
  tally.section("frame checks and flow hash");
  const char *check = "123456789";
  tally.check(ethernet_crc(reinterpret_cast<const uint8_t *>(check), 9) == 0xCBF43926u, "Ethernet CRC check value");

  // Toeplitz values from the published RSS verification suite
  const uint8_t key[40] = {0x6d, 0x5a, 0x56, 0xda, 0x25, 0x5b, 0x0e, 0xc2, 0x41, 0x67, 0x25, 0x3d, 0x43, 0xa3,
                           0x8f, 0xb0, 0xd0, 0xca, 0x2b, 0xcb, 0xae, 0x7b, 0x30, 0xb4, 0x77, 0xcb, 0x2d, 0xa3,
                           0x80, 0x30, 0xf2, 0x0c, 0x6a, 0x42, 0xb7, 0x3b, 0xbe, 0xac, 0x01, 0xfa};
  const uint8_t first[12] = {66, 9, 149, 187, 161, 142, 100, 80, 0x0a, 0xea, 0x06, 0xe6};
  tally.check(toeplitz(key, first, 8) == 0x323e8fc2u, "Toeplitz IPv4 vector 1");
  tally.check(toeplitz(key, first, 12) == 0x51ccc178u, "Toeplitz TCP vector 1");
  const uint8_t second[12] = {199, 92, 111, 2, 65, 69, 140, 83, 0x37, 0x96, 0x12, 0x83};
  tally.check(toeplitz(key, second, 8) == 0xd718262au, "Toeplitz IPv4 vector 2");
  tally.check(toeplitz(key, second, 12) == 0xc626b0eau, "Toeplitz TCP vector 2");

  const uint8_t words[5] = {0x12, 0x34, 0xFF, 0xFF, 0x01};
  tally.check(ones_sum(words, 4) == 0x1234, "ones' complement fold");
  tally.check(ones_sum(words, 5) == 0x1334, "odd byte padded");
}

void test_checker(Tally &tally) {
  tally.section("scoreboard");
  Checker checker;
  std::printf("  (five FAIL lines below are expected)\n");

  // Transmit queue 3 on port 1, completing into transmit completion queue 1
  checker.register_write(0x280000 + 32 * 1 + 0x04, 0x00020000);
  checker.register_write(0x280000 + 32 * 1 + 0x0C, 1);
  checker.register_write(0x100000 + 32 * 3 + 0x04, 0x00040000);
  checker.register_write(0x100000 + 32 * 3 + 0x08, 1);
  checker.register_write(0x100000 + 32 * 3 + 0x0C, 1);
  checker.register_write(0x011010, 0x80000003);
  Bytes frame(64);
  for (size_t i = 0; i < frame.size(); i++) frame[i] = static_cast<uint8_t>(i);
  TxDescriptor desc;
  desc.length = 64;
  checker.post_tx(3, 0, desc, frame);
  checker.register_write(0x100000 + 32 * 3 + 0x10, 1);

  // A wrong frame is caught, the right one passes
  Bytes wrong = frame;
  wrong[20] ^= 1;
  checker.frame_out(1, wrong, true, true, 12, 1000, 517000);
  tally.check(checker.failures() == 1, "unexpected frame fails");
  checker.frame_out(1, frame, true, true, 12, 1000, 517000);
  tally.check(checker.failures() == 1 && checker.passes() == 1, "expected frame passes");

  // Completion with the wrong ring index, then the final registers
  TxCompletion cpl;
  cpl.queue = 3;
  cpl.ring_index = 0;
  cpl.phase = true;
  checker.tx_completion(1, 0, pack_tx_completion(cpl));
  tally.check(checker.failures() == 1 && checker.tx_done(), "completion matches");
  bool known = false;
  tally.check(checker.expected_register(0x100000 + 32 * 3 + 0x14, known) == 1 && known, "model consumer advanced");
  tally.check(checker.expected_register(0x280000 + 32 * 1 + 0x10, known) == 1, "model completion producer advanced");
  cpl.ring_index = 1;
  checker.tx_completion(1, 1, pack_tx_completion(cpl));
  tally.check(checker.failures() == 2, "completion nobody expected fails");

  // Two more frames out at a full reset at 5 us
  Bytes second = frame;
  second[0] = 0x40;
  Bytes third = frame;
  third[0] = 0x80;
  checker.post_tx(3, 1, desc, second);
  checker.post_tx(3, 2, desc, third);
  checker.now_ps = 5000000;
  checker.board_reset({});
  checker.forget_outstanding(false);
  checker.now_ps = 5008000;

  // A frame whose last byte the I/O cells held passes once, nothing else of the old work does
  checker.frame_out(1, second, true, true, 12, 4480000, 4999000);
  tally.check(checker.failures() == 2 && checker.pass_counts().count("transmit frame whole at a full reset") == 1,
              "frame whole at a full reset passes");
  checker.frame_out(1, second, true, true, 12, 4480000, 4999000);
  tally.check(checker.failures() == 3, "frame whole at a full reset passes only once");
  checker.frame_out(1, wrong, true, true, 12, 4480000, 4999000);
  tally.check(checker.failures() == 4, "frame not outstanding at a full reset fails");
  checker.frame_out(1, third, true, true, 12, 4490000, 5001000);
  tally.check(checker.failures() == 5, "old frame ending after a full reset fails");
  checker.check_counters(1, {});
  tally.check(checker.failures() == 5, "frame whole at a full reset not counted");
}

}  // namespace

int main() {
  Tally tally("model");
  test_secded(tally);
  test_state(tally);
  test_rings(tally);
  test_poison(tally);
  test_scheduler(tally);
  test_formats(tally);
  test_packet(tally);
  test_checker(tally);
  return tally.finish();
}
