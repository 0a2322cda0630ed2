// Top-level testbench

#include <algorithm>
#include <array>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "host/driver.h"
#include "host/host_bridge.h"
#include "host/host_lanes.h"
#include "host/link_end.h"
#include "model/checker.h"
#include "monitor.h"
#include "phy/rgmii_phy.h"
#include "scenario.h"
#include "verilated.h"
#ifdef LNIC_TRACE
#include "verilated_fst_c.h"
#endif

using namespace lnic;

namespace {

QmMonitor *active_monitor = nullptr;
Checker *active_checker = nullptr;
uint64_t monitor_time_ps = 0;

enum EventKind { EV_REF, EV_LANES, EV_HOST_UI, EV_RXC, EV_RX_DATA, EV_FAULT, EV_RELEASE };
enum ReleaseKind { RELEASE_BOARD, RELEASE_ETH_LOCK, RELEASE_ACKS, RELEASE_LINK_LOCK, RELEASE_LINK_TX };

struct Event {
  uint64_t time;
  int kind;
  int index;
  uint32_t value;
  uint64_t order;
  bool operator>(const Event &other) const { return time != other.time ? time > other.time : order > other.order; }
};

class Testbench {
 public:
  Testbench(const Scenario &scenario, VerilatedContext *context)
      : scenario_(scenario), context_(context), top_(new Vtb_top(context)), host_link_(link_config()),
        bridge_(host_link_, memory_, bridge_config(scenario), scenario.seed), random_(scenario.seed) {
    for (int p = 0; p < 6; p++) {
      phys_.push_back(std::make_unique<RgmiiPhy>(p, scenario.phy_ppm[p]));
      phys_.back()->ifg_bytes = scenario.rx_ifg_bytes;
    }
    std::vector<RgmiiPhy *> phy_pointers;
    for (auto &phy : phys_) phy_pointers.push_back(phy.get());
    driver_ = std::make_unique<Driver>(scenario, bridge_, memory_, checker_, phy_pointers);
    driver_->log = [this](const std::string &text) { progress(text.c_str()); };

    checker_.tx_latency_limit_ps = scenario.tx_latency_limit_us * 1e6;
    checker_.expected_failure = scenario.expected_failure;
    active_monitor = &monitor_;
    active_checker = &checker_;
    monitor_.core_period_ps = 1e6 / 70.0 / (1.0 + scenario.fpga_ppm * 1e-6);
    monitor_.on_error = [this](const std::string &text) { checker_.fail(text); };
    monitor_.on_reset = [this](int domain, bool level) {
      // A PHY held at a clock stop starts its next frame in the first cycle after its reset ends
      int port = domain - DOMAIN_ETH_RX;
      if (level && port >= 0 && port < 6 && phys_[port]->hold) {
        phys_[port]->hold = false;
        checker_.pass("frame started as the receive reset ended");
      }
      if (time_ps_ > 0 && domain != DOMAIN_LINK_RX && domain != DOMAIN_LINK_TX)
        progress((domain_name(domain) + (level ? " reset released" : " reset asserted")).c_str());
    };

    host_link_.on_error = [this](const std::string &text) { checker_.fail("host link: " + text); };
    host_link_.on_state = [this](LinkState state) {
      if (time_ps_ > 0) progress((std::string("host link ") + link_state_name(state)).c_str());
    };
    bridge_.on_error = [this](const std::string &text) { checker_.fail("host bridge: " + text); };

    host_link_.on_crc_error = [this](const char *what, Flit flit) {
      char text[120];
      std::snprintf(text, sizeof text, "host link: CRC error in %s %016llx%016llx", what,
                    static_cast<unsigned long long>(flit >> 64), static_cast<unsigned long long>(flit));
      progress(text);
    };

    // Time the repair of every packet whose header was flipped
    host_link_.on_repair = [this](const char *direction, int sequence, uint64_t cycles) {
      char text[160];
      std::snprintf(text, sizeof text, "packet %d %s with a flipped header repaired in %llu cycles", sequence, direction,
                    static_cast<unsigned long long>(cycles));
      progress(text);
      if (scenario_.repair_bound_cycles == 0) return;
      if (cycles > static_cast<uint64_t>(scenario_.repair_bound_cycles))
        checker_.fail(std::string(text) + ", above the repair bound of " + std::to_string(scenario_.repair_bound_cycles));
      else
        checker_.pass("repair within the bound");
    };

    // Every cold restart pulses link_down in the front end and sends the driver back to its set-up.
    // The error interrupts that it raises are discarded before the link is active, so none is
    // allowed here.
    host_link_.on_cold_restart = [this]() {
      progress("cold restart of the link");
      bridge_.cold_reset();
      driver_->restart();
    };
    monitor_.on_cold_active = [this](const ColdRestart &restart) { cold_active(restart); };
    driver_->on_start_counts = [this](uint32_t drops, uint32_t before) { start_counts(drops, before); };
    bridge_.on_interrupt = [this](int vector) { driver_->interrupt(vector); };
    bridge_.on_active_after_cold = [this]() { driver_->cold_link_active(time_ps_); };
    bridge_.on_memory_write = [this](uint64_t address, const std::vector<uint8_t> &data, bool is_short) {
      driver_->check_late_write(address, data, is_short);
      if (trace_length_ > 0 && address < trace_address_ + trace_length_ && address + data.size() > trace_address_) {
        char text[120];
        std::snprintf(text, sizeof text, "host write of %zu bytes at 0x%012llx", data.size(),
                      static_cast<unsigned long long>(address));
        progress(text);
      }
      if (scenario_.check_event_order) driver_->memory_written(address, data);
      driver_->check_stalled_write(address, data.size());
      if (!driver_->write_allowed(address, data.size())) {
        char text[120];
        std::snprintf(text, sizeof text, "host write of %zu bytes at 0x%012llx outside every ring and buffer", data.size(),
                      static_cast<unsigned long long>(address));
        checker_.fail(text);
      }
    };
    checker_.check_rx_timestamps = scenario.check_rx_timestamps;
    checker_.rx_timestamp_skew_ns = scenario.rx_timestamp_skew_ns;
    checker_.check_every_rx_timestamp = scenario.check_every_rx_timestamp;
    checker_.rx_delimiter_time = [this](int port, int sequence) -> uint64_t {
      // The first delimiter nibble is sampled on the RXC edge of the eighth wire byte
      const std::vector<uint64_t> &times = phys_[port]->start_times;
      if (sequence < 0 || static_cast<size_t>(sequence) >= times.size()) return 0;
      return times[sequence] + static_cast<uint64_t>(std::llround(7 * phys_[port]->period_ps()));
    };
    checker_.rx_wire_time = [this](int port, int sequence) {
      const std::vector<uint64_t> &times = phys_[port]->start_times;
      return sequence >= 0 && static_cast<size_t>(sequence) < times.size() ? times[sequence] : 0;
    };
    bridge_.on_memory_read = [this](uint64_t address, int length) {
      if (!driver_->read_allowed(address, static_cast<size_t>(length))) {
        char text[120];
        std::snprintf(text, sizeof text, "host read of %d bytes at 0x%012llx outside every descriptor ring and buffer", length,
                      static_cast<unsigned long long>(address));
        checker_.fail(text);
      }
    };
    for (auto &phy : phys_) {
      RgmiiPhy *raw = phy.get();
      raw->on_frame = [this, raw](const CapturedFrame &frame) {
        checker_.frame_out(raw->port(), frame.data, frame.fcs_ok, frame.preamble_ok && !frame.error_seen,
                           frame.gap_before, frame.sfd_time, frame.last_byte_time);
      };
    }

    // Clock periods from the offsets, positive ppm is a faster clock
    ref_half_ = 20000.0 / (1.0 + scenario.fpga_ppm * 1e-6);
    ui_ = 1e6 / 560.0 / (1.0 + scenario.host_ppm * 1e-6);
    for (int p = 0; p < 6; p++) rxc_next_[p] = 1000.0 + 137.0 * p;
    for (int lane = 0; lane < 17; lane++) skew_[lane] = scenario.lane_skew_ps[lane];
  }

  ~Testbench() {
    active_monitor = nullptr;
    active_checker = nullptr;
    top_->final();
#ifdef LNIC_TRACE
    if (trace_) trace_->close();
#endif
  }

  int run();

 private:
  static LinkConfig link_config() {
    LinkConfig config;
    config.replay_timeout = 512;
    return config;
  }
  static BridgeConfig bridge_config(const Scenario &scenario) {
    BridgeConfig config;
    config.read_latency = scenario.read_latency;
    config.read_latency_spread = scenario.read_latency_spread;
    config.short_completion_max = scenario.short_completion_max;
    config.pack_short_completions = scenario.pack_short_completions;
    return config;
  }

  void progress(const char *text) {
    std::printf("[%9.3f us] %s\n", time_ps_ / 1e6, text);
    std::fflush(stdout);
  }

  void schedule(double time, int kind, int index, uint32_t value = 0) {
    events_.push(Event{static_cast<uint64_t>(std::llround(time)), kind, index, value, order_++});
  }

  void host_unit_interval();
  void host_cycle();
  void phy_edge(int port);
  void apply(const Event &event);
  void fault(const FaultStep &step);
  void monitor();
  bool watch_front_end(Flit flit);
  void report_progress();
  void check_goals();
  void cold_active(const ColdRestart &restart);
  void start_counts(uint32_t drops, uint32_t before);
  void check_cold_restarts();

  const Scenario &scenario_;
  VerilatedContext *context_;
  std::unique_ptr<Vtb_top> top_;
  HostMemory memory_;
  LinkEnd host_link_;
  HostBridge bridge_;
  Checker checker_;
  QmMonitor monitor_;
  std::vector<std::unique_ptr<RgmiiPhy>> phys_;
  std::unique_ptr<Driver> driver_;
  std::mt19937 random_;
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;

  uint64_t time_ps_ = 0;
  uint64_t order_ = 0;
  bool faults_armed_ = false;
  size_t faults_fired_ = 0;
  uint64_t last_fault_ps_ = 0;
  double ref_half_ = 20000;
  double ref_next_ = 5000;
  uint32_t ref_level_ = 0;
  double ui_ = 1785.7;
  double ui_next_ = 3000;
  int slot_ = 0;
  double skew_[17] = {};
  double rxc_next_[6] = {};
  bool rxc_stopped_[6] = {};
  double rxc_restart_[6] = {};
  RgmiiCycle rx_cycle_[6];

  // Host link state
  LaneSerializer serializer_;
  LaneDeserializer deserializer_;
  uint64_t since_skip_ = 0;
  bool host_clock_stopped_ = false;
  double host_receive_restart_ = 0;
  double host_clock_restart_ = 0;
  int lane_errors_left_ = 0;
  int lane_error_lane_ = 0;
  int drops_left_ = 0;
  int header_flips_left_ = 0;
  int fpga_packets_to_drop_ = 0;
  uint64_t trace_address_ = 0;
  uint64_t trace_length_ = 0;
  int fpga_flits_dropping_ = 0;
  // Packets from the front end lost from one number on until its epoch flips, and the watch
  // on its resend after every later warm restart
  bool losing_ = false;
  int lose_from_ = 0;
  int lose_epoch_ = -1;
  int front_end_epoch_ = -1;
  bool watch_resend_ = false;
  bool resend_owed_ = false;
  int resend_from_ = 0;
  int resend_to_ = 0;
  uint64_t resend_status_ps_ = 0;
  int front_end_payload_left_ = 0;  // payload flits of the packet passing the watch
  double stall_until_ = 0;
  uint8_t last_tx_clk_ = 0;
  uint8_t last_txc_ = 0;
  uint32_t lane_state_ = 0;
  // Flits each way while traffic runs, and those that were neither idle nor skip
  uint64_t up_flits_ = 0, up_busy_ = 0, down_flits_ = 0, down_busy_ = 0, up_fillers_ = 0;
  // Cold restarts during traffic that were timed and counted, and starts whose drops were judged
  int restarts_timed_ = 0;
  int cold_drops_judged_ = 0;
  double next_report_ = 50e6;
  std::chrono::steady_clock::time_point wall_start_ = std::chrono::steady_clock::now();
#ifdef LNIC_TRACE
  std::unique_ptr<VerilatedFstC> trace_;
  uint64_t trace_start_ps_ = 0;
#endif
};

void Testbench::host_cycle() {
  bridge_.tick();
  driver_->tick(host_link_.active(), time_ps_);

  // Send a skip well inside every 1,024 flits
  Flit flit;
  if (++since_skip_ >= 1000) {
    since_skip_ = 0;
    flit = kSkipFlit;
  } else {
    flit = host_link_.transmit();
  }

  if (driver_->phase_name() == std::string("running traffic")) {
    down_flits_++;
    if (flit != kIdleFlit && flit != kSkipFlit) down_busy_++;
  }

  // Drop a link-layer flit as if it were never received
  if (drops_left_ > 0 && flit != kIdleFlit && flit != kSkipFlit && flit != kTrainFlit) {
    drops_left_--;
    flit = kIdleFlit;
  }
  // Mark the flits the host end makes itself, as its physical layer would. A payload flit that
  // equals one of them is marked too, which random test data never produces.
  serializer_.load(flit, flit == kIdleFlit || flit == kSkipFlit || flit == kTrainFlit);
}

void Testbench::host_unit_interval() {
  if (slot_ == 0) host_cycle();
  uint32_t bits = serializer_.bits(slot_);

  // Flip one bit on the chosen lane
  if (lane_errors_left_ > 0 && slot_ == 3 && host_link_.active() && (random_() % 64) == 0) {
    lane_errors_left_--;
    bits ^= 1u << lane_error_lane_;
  }

  // Each lane changes at its own skew, the clock edge sits mid-interval
  if (!host_clock_stopped_) {
    for (int lane = 0; lane < 17; lane++) {
      uint32_t bit = (bits >> lane) & 1;
      if (((lane_state_ >> lane) & 1) != bit) schedule(ui_next_ + skew_[lane], EV_LANES, lane, bit);
    }
    lane_state_ = bits;
    schedule(ui_next_ + ui_ / 2, EV_HOST_UI, 0, static_cast<uint32_t>(slot_ & 1) ^ 1);
  }
  slot_ = (slot_ + 1) % kSlots;
}

void Testbench::phy_edge(int port) {
  double period = phys_[port]->period_ps();
  double rise = rxc_next_[port];
  phys_[port]->now_ps = static_cast<uint64_t>(rise);
  RgmiiCycle cycle = phys_[port]->next_receive_cycle();
  schedule(rise - period / 4, EV_RX_DATA, port, cycle.ctl_rise | (cycle.nibble_rise << 1));
  schedule(rise, EV_RXC, port, 1);
  schedule(rise + period / 4, EV_RX_DATA, port, cycle.ctl_fall | (cycle.nibble_fall << 1));
  schedule(rise + period / 2, EV_RXC, port, 0);
}

void Testbench::apply(const Event &event) {
  switch (event.kind) {
    case EV_REF: top_->clk_ref = static_cast<uint8_t>(event.value); break;
    case EV_HOST_UI: top_->link_rx_clk = static_cast<uint8_t>(event.value); break;
    case EV_LANES:
      if (event.index == 16) {
        top_->link_rx_frame = static_cast<uint8_t>(event.value);
      } else {
        uint16_t data = top_->link_rx_data;
        data = static_cast<uint16_t>(event.value ? data | (1u << event.index) : data & ~(1u << event.index));
        top_->link_rx_data = data;
      }
      break;
    case EV_RXC: {
      uint8_t mask = static_cast<uint8_t>(1u << event.index);
      top_->rgmii_rxc = static_cast<uint8_t>(event.value ? top_->rgmii_rxc | mask : top_->rgmii_rxc & ~mask);
      break;
    }
    case EV_RX_DATA: {
      int port = event.index;
      uint8_t mask = static_cast<uint8_t>(1u << port);
      top_->rgmii_rx_ctl = static_cast<uint8_t>((event.value & 1) ? top_->rgmii_rx_ctl | mask : top_->rgmii_rx_ctl & ~mask);
      uint32_t data = top_->rgmii_rxd & ~(0xFu << (4 * port));
      top_->rgmii_rxd = data | (((event.value >> 1) & 0xF) << (4 * port));
      break;
    }
    case EV_RELEASE:
      if (event.index == RELEASE_BOARD) {
        top_->rst_board_n = 1;
        progress("board reset released");
      } else if (event.index == RELEASE_ETH_LOCK) {
        top_->eth_lock_lost = 0;
        checker_.clock_restart(time_ps_);
        progress("Ethernet PLL lock restored");
      } else if (event.index == RELEASE_LINK_LOCK) {
        top_->link_lock_lost = 0;
        progress("link PLL lock restored");
      } else if (event.index == RELEASE_LINK_TX) {
        top_->link_tx_pulse = 0;
      } else if (event.index == RELEASE_ACKS) {
        host_link_.hold_acks(false);
        progress("host acknowledges again");
      }
      break;
    case EV_FAULT:
      fault(scenario_.faults[event.index]);
      faults_fired_++;
      last_fault_ps_ = time_ps_;
      break;
  }
}

void Testbench::fault(const FaultStep &step) {
  auto arg = [&](size_t index, double fallback) { return index < step.args.size() ? step.args[index] : fallback; };
  std::string text = "fault: " + step.kind;
  for (double value : step.args) text += " " + std::to_string(static_cast<long long>(value));
  progress(text.c_str());

  if (step.kind == "bit_errors") {
    lane_errors_left_ = static_cast<int>(arg(0, 1));
    lane_error_lane_ = static_cast<int>(arg(1, 0));
  } else if (step.kind == "drop_flits") {
    drops_left_ = static_cast<int>(arg(0, 1));
  } else if (step.kind == "credit_stall") {
    host_link_.hold_credit(true);
    stall_until_ = time_ps_ + arg(0, 10) * 1e6;
  } else if (step.kind == "slow_reads") {
    bridge_.set_read_latency(static_cast<int>(arg(0, 1400)), static_cast<int>(arg(1, 200)));
  } else if (step.kind == "retrain") {
    host_link_.request_retrain();
  } else if (step.kind == "stop_host_clock") {
    char state[160];
    std::snprintf(state, sizeof state, "host holds %d unacknowledged packets and has delivered %d without acknowledging them",
                  host_link_.unacknowledged(), host_link_.delivered_unacknowledged());
    progress(state);
    if (host_link_.delivered_unacknowledged() > 0) checker_.pass("link stopped with delivered writes unacknowledged");
    host_clock_stopped_ = true;
    host_clock_restart_ = time_ps_ + arg(0, 20) * 1e6;
    checker_.allow_link_down();
    checker_.allow_error_interrupt();
  } else if (step.kind == "stop_both_link_clocks") {
    // The host stops its forwarded clock and loses the front end's clock at the same time
    host_clock_stopped_ = true;
    host_clock_restart_ = time_ps_ + arg(0, 20) * 1e6;
    host_receive_restart_ = host_clock_restart_;
    checker_.allow_link_down();
    checker_.allow_error_interrupt();
  } else if (step.kind == "host_reset") {
    host_link_.cold_reset();
    bridge_.cold_reset();
    driver_->restart();
  } else if (step.kind == "board_reset") {
    top_->rst_board_n = 0;
    std::array<int, 6> backlog{};
    for (int p = 0; p < 6; p++) backlog[p] = static_cast<int>(phys_[p]->receive_backlog());
    checker_.board_reset(backlog);
    driver_->restart(false);
    schedule(time_ps_ + arg(0, 2) * 1e6, EV_RELEASE, RELEASE_BOARD);
  } else if (step.kind == "rx_clock_stop") {
    int port = static_cast<int>(arg(0, 0));
    rxc_stopped_[port] = true;
    rxc_restart_[port] = time_ps_ + arg(1, 5) * 1e6;
    int cut = phys_[port]->abort_receive();
    if (cut >= 0) driver_->frame_aborted(port, cut);

    // Name the frame cut, or the start of the last one sent whole
    const std::vector<uint64_t> &starts = phys_[port]->start_times;
    char where[160];
    if (cut >= 0)
      std::snprintf(where, sizeof where, "port %d: frame %d cut on the wire", port, cut);
    else
      std::snprintf(where, sizeof where, "port %d: clock stopped between frames, frame %zu started %.3f us before", port,
                    starts.size() - 1, starts.empty() ? 0.0 : (time_ps_ - starts.back()) / 1e6);
    progress(where);
    if (arg(2, 0) != 0) phys_[port]->hold = true;
  } else if (step.kind == "flip_header") {
    // Flip one header bit of the next packets, inside its tag (bit 98) or length (bit 105) field:
    // toward the front end (0), only in packets the host resends (1), or toward the host (2)
    int bit_index = static_cast<int>(arg(0, 98));
    int count = static_cast<int>(arg(1, 1));
    int which = static_cast<int>(arg(2, 0));
    header_flips_left_ = count;
    auto flip = [this, bit_index, which](Flit &flit) {
      if (header_flips_left_ > 0 && is_packet_type(flit_type(flit)) && header_crc_ok(flit) &&
          (which != 1 || host_link_.replaying())) {
        header_flips_left_--;
        flit ^= static_cast<u128>(1) << bit_index;
      }
      return true;
    };
    host_link_.mangle_outgoing = nullptr;
    host_link_.mangle_incoming = nullptr;
    if (which == 2)
      host_link_.mangle_incoming = flip;
    else
      host_link_.mangle_outgoing = flip;
  } else if (step.kind == "eth_lock_loss") {
    if (!monitor_.taps_seen()) checker_.fail("eth_lock_loss needs the taps of the RTL build");
    top_->eth_lock_lost = 1;
    checker_.allow_tx_error();
    checker_.allow_cut_frames(time_ps_);
    checker_.allow_error_interrupt();
    schedule(time_ps_ + arg(0, 5) * 1e6, EV_RELEASE, RELEASE_ETH_LOCK);
  } else if (step.kind == "link_lock_loss") {
    // Every domain is reset, as at a board reset, and the link trains again from cold
    if (!monitor_.taps_seen()) checker_.fail("link_lock_loss needs the taps of the RTL build");
    top_->link_lock_lost = 1;
    std::array<int, 6> backlog{};
    for (int p = 0; p < 6; p++) backlog[p] = static_cast<int>(phys_[p]->receive_backlog());
    checker_.board_reset(backlog);
    driver_->restart(false);
    schedule(time_ps_ + arg(0, 5) * 1e6, EV_RELEASE, RELEASE_LINK_LOCK);
  } else if (step.kind == "plant_collision" && step.args.size() == 1) {
    top_->plant_collision = static_cast<uint8_t>(top_->plant_collision | (1u << (static_cast<int>(step.args[0]) & 1)));
  } else if (step.kind == "link_tx_restart") {
    if (!monitor_.taps_seen()) checker_.fail("link_tx_restart needs the taps of the RTL build");
    top_->link_tx_pulse = 1;
    schedule(time_ps_ + 100000, EV_RELEASE, RELEASE_LINK_TX);
  } else if (step.kind == "gates_held" && step.args.size() == 1) {
    checker_.hold_port_closed(static_cast<int>(step.args[0]));
  } else if (step.kind == "plant_gate_closed") {
    top_->plant_gate = 1;
  } else if (step.kind == "hold_acks") {
    host_link_.hold_acks(true);
    schedule(time_ps_ + arg(0, 5) * 1e6, EV_RELEASE, RELEASE_ACKS);
  } else if (step.kind == "drop_fpga_packets") {
    fpga_packets_to_drop_ = static_cast<int>(arg(0, 1));
  } else if (step.kind == "lose_fpga_packets") {
    // The front end replays and retrains until its third retrain takes it down
    losing_ = true;
    watch_resend_ = true;
    lose_from_ = host_link_.next_expected();
    lose_epoch_ = front_end_epoch_;
    checker_.allow_link_down();
    checker_.allow_error_interrupt();
    char text[120];
    std::snprintf(text, sizeof text, "every packet from the front end from number %d on is lost until its epoch %d flips",
                  lose_from_, lose_epoch_);
    progress(text);
  } else if (step.kind == "poll_register" && step.args.size() == 2) {
    driver_->script_poll(static_cast<uint32_t>(step.args[0]), step.args[1]);
  } else if (step.kind == "time_pairs" && step.args.size() == 1) {
    driver_->script_time_pairs(step.args[0]);
  } else if (step.kind == "quiesce" && step.args.size() >= 1) {
    driver_->script_quiesce(static_cast<int>(step.args[0]), arg(1, 0) != 0, static_cast<int>(arg(2, 1)), arg(3, 0));
  } else if (step.kind == "stall_consumer" && step.args.size() == 2) {
    driver_->script_stall(static_cast<int>(step.args[0]), static_cast<int>(step.args[1]));
  } else if (step.kind == "starve_rx" && step.args.size() == 1) {
    driver_->script_starve(static_cast<int>(step.args[0]));
  } else if (step.kind == "overrange_doorbell" && step.args.size() == 1) {
    driver_->script_overrange(static_cast<int>(step.args[0]));
  } else if (step.kind == "write" && step.args.size() == 2) {
    driver_->script_write(static_cast<uint32_t>(step.args[0]), static_cast<uint32_t>(step.args[1]));
  } else if (step.kind == "read" && step.args.size() >= 2) {
    driver_->script_read(static_cast<uint32_t>(step.args[0]), false, static_cast<uint32_t>(step.args[1]),
                         static_cast<uint32_t>(arg(2, 0xFFFFFFFF)));
  } else if (step.kind == "check" && step.args.size() >= 1) {
    driver_->script_read(static_cast<uint32_t>(step.args[0]), true, 0, static_cast<uint32_t>(arg(1, 0xFFFFFFFF)));
  } else {
    checker_.fail("unknown step " + step.kind);
  }
}

void Testbench::monitor() {
  // Host receiver samples at each forwarded-clock edge, unless it has lost that clock
  if (time_ps_ < host_receive_restart_) {
    last_tx_clk_ = top_->link_tx_clk;
  } else if (top_->link_tx_clk != last_tx_clk_) {
    last_tx_clk_ = top_->link_tx_clk;
    deserializer_.sample(top_->link_tx_data | (static_cast<uint32_t>(top_->link_tx_frame) << 16));
    // Idle and skip flits toward the host stop at the deserializer, which only counts them
    bool counting = driver_->phase_name() == std::string("running traffic");
    if (counting) up_flits_ += deserializer_.filler_marks() - up_fillers_;
    up_fillers_ = deserializer_.filler_marks();
    Flit flit;
    while (deserializer_.pop(flit)) {
      if (counting) {
        up_flits_++;
        up_busy_++;
      }
      // Lose whole packets on the way to the host, so that only the replay timer recovers them
      if (fpga_flits_dropping_ > 0) {
        fpga_flits_dropping_--;
        continue;
      }
      if (watch_front_end(flit)) continue;
      if (fpga_packets_to_drop_ > 0 && is_packet_type(flit_type(flit)) && header_crc_ok(flit)) {
        fpga_packets_to_drop_--;
        fpga_flits_dropping_ = (parse_header(flit).length + 15) / 16;
        front_end_payload_left_ = 0;
        progress("packet toward the host dropped");
        continue;
      }
      host_link_.receive(flit);
    }
    host_link_.phy_trained(deserializer_.locked());
  }

  // PHYs capture on both TXC edges
  uint8_t txc = top_->rgmii_txc;
  if (txc != last_txc_) {
    uint8_t changed = txc ^ last_txc_;
    last_txc_ = txc;
    for (int p = 0; p < 6; p++) {
      if (!((changed >> p) & 1)) continue;
      phys_[p]->transmit_edge((txc >> p) & 1, (top_->rgmii_tx_ctl >> p) & 1, (top_->rgmii_txd >> (4 * p)) & 0xF, time_ps_);
    }
  }
}

// Watch the front end's status flits for its epoch, lose its packets while lose_fpga_packets
// asks for it, and check that every warm restart after that step resends from the number the
// host expects before the front end trains again. Returns true for a flit that is lost.
bool Testbench::watch_front_end(Flit flit) {
  if (front_end_payload_left_ > 0) {
    front_end_payload_left_--;
    return false;
  }
  int type = flit_type(flit);
  char text[220];
  if (type == FT_STATUS && control_crc_ok(flit)) {
    StatusFlit status = parse_status(flit);
    if (losing_ && lose_epoch_ >= 0 && status.epoch != lose_epoch_) {
      losing_ = false;
      std::snprintf(text, sizeof text, "front end status after its epoch flipped: cold %d, next transmit %d, next expected %d; "
                    "the host receives again", status.cold, status.next_transmit, status.next_expected);
      progress(text);
      checker_.pass("front end link down after retrains");
    }
    front_end_epoch_ = status.epoch;
    if (watch_resend_ && !status.cold && !resend_owed_ && host_link_.state() != LinkState::Active &&
        status.next_transmit != host_link_.next_expected()) {
      resend_owed_ = true;
      resend_from_ = host_link_.next_expected();
      resend_to_ = (status.next_transmit + 2047) & 0x7FF;
      resend_status_ps_ = time_ps_;
    }
  }
  if (resend_owed_ && flit == kTrainFlit) {
    resend_owed_ = false;
    std::snprintf(text, sizeof text, "front end went back to training %.3f us after a warm status without resending packets %d to %d",
                  (time_ps_ - resend_status_ps_) / 1e6, resend_from_, resend_to_);
    checker_.fail(text);
  }
  if (!is_packet_type(type) || !header_crc_ok(flit)) return false;

  HeaderFields header = parse_header(flit);
  int sequence = header.sequence;
  front_end_payload_left_ = (header.length + 15) / 16;
  if (resend_owed_) {
    resend_owed_ = false;
    if (sequence == resend_from_) {
      checker_.pass("resend from the far next expected number");
    } else {
      std::snprintf(text, sizeof text, "front end sent packet %d first after a warm status, the host expects %d", sequence,
                    resend_from_);
      checker_.fail(text);
    }
  }
  if (!losing_ || ((sequence - lose_from_) & 0x7FF) >= 1024) return false;
  fpga_flits_dropping_ = front_end_payload_left_;
  front_end_payload_left_ = 0;
  return true;
}

void Testbench::report_progress() {
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
  char text[300];
  std::snprintf(text, sizeof text,
                "%s, link %s%s, %d/%d frames posted/injected, %d tx and %d rx outstanding, %d passed, %d failed, %.0f s wall",
                driver_->phase_name(), link_state_name(host_link_.state()), deserializer_.locked() ? " (lanes locked)" : "",
                driver_->frames_posted(),
                driver_->frames_injected(), checker_.outstanding_tx(), checker_.outstanding_rx(), checker_.passes(),
                checker_.failures(), wall);
  progress(text);
}

void Testbench::cold_active(const ColdRestart &restart) {
  auto after = [&restart](uint64_t cycle) {
    return cycle > restart.start ? static_cast<long long>(cycle - restart.start) : -1ll;
  };
  uint64_t cycles = restart.active - restart.start;
  char text[400];
  std::snprintf(text, sizeof text,
                "cold status to ACTIVE in %llu core cycles (%.2f us): sweep over after %lld, restart work finished "
                "after %lld, %d transmit and %d receive completions cancelled on %d completion queues, %d completion "
                "entries refused",
                static_cast<unsigned long long>(cycles), cycles * monitor_.core_period_ps / 1e6, after(restart.sweep_end),
                after(restart.work_done), restart.tx_cancelled, restart.rx_cancelled, restart.distinct_queues(),
                restart.refused);
  progress(text);

  if (scenario_.cold_active_limit_cycles > 0) {
    if (cycles > static_cast<uint64_t>(scenario_.cold_active_limit_cycles)) {
      std::snprintf(text, sizeof text, "cold status to ACTIVE took %llu core cycles, above the limit of %d",
                    static_cast<unsigned long long>(cycles), scenario_.cold_active_limit_cycles);
      checker_.fail(text);
    } else {
      checker_.pass("cold status to ACTIVE within the limit");
    }
  }

  // Only a restart in the middle of the traffic has work to cancel
  if (!faults_armed_) return;
  restarts_timed_++;
  if (scenario_.require_cancelled > 0) {
    int cancelled = restart.tx_cancelled + restart.rx_cancelled;
    if (cancelled < scenario_.require_cancelled) {
      std::snprintf(text, sizeof text,
                    "only %d cancelled completions on %d completion queues reached the writer at the cold restart, %d asked",
                    cancelled, restart.distinct_queues(), scenario_.require_cancelled);
      checker_.fail(text);
    } else {
      checker_.pass("cancelled completions at the cold restart");
    }
  }
}

void Testbench::start_counts(uint32_t drops, uint32_t before) {
  if (!scenario_.check_cold_drops || monitor_.cold_restarts().empty()) return;
  const ColdRestart &restart = monitor_.cold_restarts().back();
  int cancelled = restart.tx_cancelled + restart.rx_cancelled;
  long long expected = monitor_.completions_refused() + scenario_.cold_drops_skew;
  char text[240];
  std::snprintf(text, sizeof text,
                "CPL_DROPS %u at the start, %u at the start before, %d completions cancelled by the last cold restart",
                drops, before, cancelled);
  progress(text);

  // A start with nothing cancelled before it shows nothing about the restart
  if (cancelled == 0) return;
  cold_drops_judged_++;
  if (static_cast<long long>(drops) != expected) {
    std::snprintf(text, sizeof text, "CPL_DROPS %u at the start, %lld expected from the completions the managers refused",
                  drops, expected);
    checker_.fail(text);
  } else if (drops < before || static_cast<int64_t>(drops - before) < cancelled) {
    std::snprintf(text, sizeof text, "CPL_DROPS rose by %lld across the cold restart, below its %d cancelled completions",
                  static_cast<long long>(drops) - before, cancelled);
    checker_.fail(text);
  } else {
    checker_.pass("completion drops after a cold restart");
  }
}

void Testbench::check_cold_restarts() {
  bool asked = scenario_.cold_active_limit_cycles > 0 || scenario_.require_cancelled > 0 || scenario_.check_cold_drops;
  if (!asked) return;
  for (const ColdRestart &restart : monitor_.cold_restarts()) {
    if (restart.reached_active) continue;
    char text[300];
    long long sweep = restart.sweep_end > restart.start ? static_cast<long long>(restart.sweep_end - restart.start) : -1;
    std::snprintf(text, sizeof text,
                  "cold status at core cycle %llu never reached ACTIVE (sweep over after %lld cycles, %d transmit and "
                  "%d receive completions cancelled on %d completion queues by then)",
                  static_cast<unsigned long long>(restart.start), sweep, restart.tx_cancelled, restart.rx_cancelled,
                  restart.distinct_queues());
    checker_.fail(text);
  }
  if (!monitor_.taps_seen()) checker_.fail("cold restart checks need the taps of the RTL build");
  if (restarts_timed_ == 0) checker_.fail("no cold restart in the middle of the traffic reached ACTIVE");
  if (scenario_.check_cold_drops && cold_drops_judged_ == 0)
    checker_.fail("no start after a cold restart with cancelled completions read CPL_DROPS");
}

void Testbench::check_goals() {
  static const char *managers[5] = {"txq", "rxq", "txcq", "rxcq", "eq"};
  check_cold_restarts();

  // Pairs on one queue by idle cycles between them, whatever the case demands
  for (int m = 0; m < 5; m++) {
    std::string line = std::string("pairs on one ") + managers[m] + " queue by gap 0-12:";
    int total = 0;
    for (int gap = 0; gap <= QmMonitor::kMaxGap; gap++) {
      int count = monitor_.pairs(m, -1, -1, gap);
      total += count;
      line += " " + std::to_string(count);
    }
    if (total > 0) progress(line.c_str());

    // Name the operation pairs seen at gaps of 0 to 8
    for (int first = 1; first < QOP_COUNT && total > 0; first++) {
      for (int second = 1; second < QOP_COUNT; second++) {
        std::string counts;
        int seen = 0;
        for (int gap = 0; gap <= 8; gap++) {
          int count = monitor_.pairs(m, first, second, gap);
          seen += count;
          counts += " " + std::to_string(count);
        }
        if (seen == 0) continue;
        std::printf("     %s %s then %s, gaps 0-8:%s\n", managers[m], qm_op_name(first), qm_op_name(second), counts.c_str());
      }
    }
  }

  // Reset windows and the accesses closest to their ends
  char line[200];
  for (const auto &window : monitor_.resets()) {
    if (window.asserted_ps < 2000000) continue;
    std::snprintf(line, sizeof line, "%s reset from %.3f us to %.3f us", domain_name(window.domain).c_str(),
                  window.asserted_ps / 1e6, window.released_ps / 1e6);
    progress(line);
  }
  if (monitor_.first_request_after_reset() >= 0) {
    std::snprintf(line, sizeof line, "first queue-manager operation %lld core cycles after the last core reset ended",
                  static_cast<long long>(monitor_.first_request_after_reset()));
    progress(line);
  }
  if (monitor_.bridge_closest_after_release() >= 0) {
    std::snprintf(line, sizeof line, "closest eth_tx bridge access answered normally: %lld core cycles after the reset ended, %d timeouts",
                  static_cast<long long>(monitor_.bridge_closest_after_release()), monitor_.bridge_timeouts());
    progress(line);
  }

  for (const auto &goal : scenario_.goals) {
    std::string missing;
    std::string name;
    if (goal.kind == "pairs") {
      name = std::string(managers[goal.manager]) + " " + (goal.first < 0 ? "any" : qm_op_name(goal.first)) + " then " +
             (goal.second < 0 ? "any" : qm_op_name(goal.second));
      for (int gap = static_cast<int>(goal.low); gap <= static_cast<int>(goal.high); gap++)
        if (monitor_.pairs(goal.manager, goal.first, goal.second, gap) == 0) missing += " " + std::to_string(gap);
    } else if (goal.kind == "drain_doorbell") {
      name = "doorbell after the draining dequeue";
      std::string line = "doorbells after a draining dequeue by gap 0-12:";
      for (int gap = 0; gap <= QmMonitor::kMaxGap; gap++) line += " " + std::to_string(monitor_.drain_doorbells(gap));
      progress(line.c_str());
      for (int gap = static_cast<int>(goal.low); gap <= static_cast<int>(goal.high); gap++)
        if (monitor_.drain_doorbells(gap) == 0) missing += " " + std::to_string(gap);
    } else if (goal.kind == "arm_delay") {
      name = "arm write after a completion commit, 0.1 us bins";
      std::string line = "arm writes after a commit by 0.1 us bin:";
      int first = static_cast<int>(goal.low * 10 + 0.5);
      int last = static_cast<int>(goal.high * 10 + 0.5) - 1;
      for (int bin = 0; bin <= last; bin++) line += " " + std::to_string(monitor_.arm_delays(bin));
      progress(line.c_str());
      for (int bin = first; bin <= last; bin++)
        if (monitor_.arm_delays(bin) == 0) missing += " " + std::to_string(bin);
    } else if (goal.kind == "rate") {
      // Frames per second per port over all but the first tenth of the run
      name = goal.name + " rate of every port in use";
      for (int port = 0; port < scenario_.ports; port++) {
        if (!scenario_.carries(port)) continue;
        std::vector<uint64_t> times = goal.name == "tx" ? checker_.tx_times(port) : checker_.rx_times(port);
        std::sort(times.begin(), times.end());
        size_t first = times.size() / 10;
        double rate = 0;
        if (times.size() >= first + 2 && times.back() > times[first])
          rate = static_cast<double>(times.size() - 1 - first) / ((times.back() - times[first]) * 1e-12);
        std::snprintf(line, sizeof line, "%s port %d: %zu frames, %.0f frames/s from frame %zu on", goal.name.c_str(), port,
                      times.size(), rate, first);
        progress(line);
        if (rate < goal.low) missing += " port " + std::to_string(port) + " (" + std::to_string(static_cast<long>(rate)) + ")";
      }
      if (!missing.empty()) missing += " below " + std::to_string(static_cast<long>(goal.low)) + " frames/s";
    } else if (goal.kind == "line_rate") {
      // Wire time of the frames against the time they took, over all but the first tenth
      name = goal.name + " line rate of every port in use";
      for (int port = 0; port < scenario_.ports; port++) {
        if (!scenario_.carries(port)) continue;
        const std::vector<uint64_t> &times = goal.name == "tx" ? checker_.tx_times(port) : checker_.rx_times(port);
        const std::vector<uint32_t> &sizes = goal.name == "tx" ? checker_.tx_sizes(port) : checker_.rx_sizes(port);
        std::vector<std::pair<uint64_t, uint32_t>> frames;
        for (size_t k = 0; k < times.size() && k < sizes.size(); k++) frames.emplace_back(times[k], sizes[k]);
        std::sort(frames.begin(), frames.end());
        size_t first = frames.size() / 10;
        double share = 0;
        if (frames.size() >= first + 2 && frames.back().first > frames[first].first) {
          // Each frame takes its bytes, the FCS, the preamble and the 12-byte gap at 8 ns a byte
          double wire_ps = 0;
          for (size_t k = first; k + 1 < frames.size(); k++)
            wire_ps += (std::max<uint32_t>(frames[k].second, 60) + 24) * 8000.0;
          share = wire_ps / static_cast<double>(frames.back().first - frames[first].first);
        }
        std::snprintf(line, sizeof line, "%s port %d: %zu frames at %.6f of line rate from frame %zu on", goal.name.c_str(),
                      port, frames.size(), share, first);
        progress(line);
        if (share < 1.0 - goal.low * 1e-6) missing += " port " + std::to_string(port) + " (" + std::to_string(share) + ")";
      }
      if (!missing.empty()) missing += " below line rate less " + std::to_string(static_cast<long>(goal.low)) + " ppm";
    } else if (goal.kind == "rx_drops") {
      // Count the frames missing at the host, as the scoreboard settled them against the drop counters
      for (int port = 0; port < scenario_.ports; port++) {
        if (!scenario_.carries(port)) continue;
        int dropped = checker_.rx_skipped(port);
        const std::array<uint64_t, 8> &counters = checker_.counters_read(port);
        const std::vector<uint64_t> &starts = phys_[port]->start_times;
        double offered = starts.size() >= 2 && starts.back() > starts.front()
                             ? (starts.size() - 1) / ((starts.back() - starts.front()) * 1e-12)
                             : 0;
        std::snprintf(line, sizeof line,
                      "rx port %d: %llu frames sent at %.0f frames/s, %zu delivered, %d dropped, RX_DROP_NO_BUFFER %llu, RX_DROP_QUEUE %llu",
                      port, static_cast<unsigned long long>(checker_.rx_whole(port)), offered, checker_.rx_times(port).size(),
                      dropped, static_cast<unsigned long long>(counters[5]), static_cast<unsigned long long>(counters[6]));
        progress(line);
        if (dropped > goal.high) missing += " port " + std::to_string(port) + " (" + std::to_string(dropped) + ")";
      }
    } else if (goal.kind == "bridge_release") {
      name = "eth_tx bridge access after the reset ended";
      int64_t closest = monitor_.bridge_closest_after_release();
      if (closest < 0 || closest > goal.high)
        missing = " (closest " + std::to_string(closest) + " cycles, at most " + std::to_string(static_cast<int>(goal.high)) + " asked)";
      if (monitor_.bridge_timeouts() == 0) missing += " (no access answered ST_TIMEOUT during the reset)";
    } else if (goal.kind == "count") {
      name = "'" + goal.name + "'";
      auto found = checker_.pass_counts().find(goal.name);
      int count = found == checker_.pass_counts().end() ? 0 : found->second;

      // Counters of the host link end
      const LinkCounters &link = host_link_.counters();
      if (goal.name == "host duplicates") count = static_cast<int>(link.duplicates);
      if (goal.name == "host replay timeouts") count = static_cast<int>(link.replay_timeouts);
      if (goal.name == "host naks") count = static_cast<int>(link.naks_sent);
      if (goal.name == "host link downs") count = static_cast<int>(link.link_downs);
      if (goal.name == "host stale answers") count = static_cast<int>(bridge_.stale_answers());
      if (goal.name == "host short completions") count = static_cast<int>(bridge_.counters().short_completions);
      if (goal.name == "host shared short completions")
        count = static_cast<int>(bridge_.counters().shared_short_completions);
      if (count < goal.low) missing = " (" + std::to_string(count) + " of at least " + std::to_string(static_cast<int>(goal.low)) + ")";
    }
    if (goal.kind == "limit") {
      name = "'" + goal.name + "' limit";
      auto found = checker_.pass_counts().find(goal.name);
      int count = found == checker_.pass_counts().end() ? 0 : found->second;
      if (count > goal.high) missing = " (" + std::to_string(count) + " against at most " + std::to_string(static_cast<int>(goal.high)) + ")";
    }
    if (missing.empty()) {
      checker_.pass("coverage goal");
    } else if (goal.kind == "rx_drops") {
      checker_.fail("received frames dropped on" + missing + ", at most " + std::to_string(static_cast<int>(goal.high)) +
                    " allowed a port");
    } else {
      checker_.fail((goal.kind == "limit" ? "count of " : "coverage of ") + name + (goal.kind == "limit" ? " exceeded" : " misses") + missing);
    }
  }
}

int Testbench::run() {
  progress(("case " + scenario_.name + ", seed " + std::to_string(scenario_.seed)).c_str());
  top_->rst_board_n = 0;
  top_->phy_int_n = 1;
  top_->eth_lock_lost = 0;
  top_->link_lock_lost = 0;
  top_->plant_collision = 0;
  top_->plant_gate = 0;
  top_->link_tx_pulse = 0;
  top_->mdio_drive = 0;

  // Print host writes that touch one region (+mem_trace=ADDRESS,LENGTH in hexadecimal)
  std::string mem_trace = context_->commandArgsPlusMatch("mem_trace=");
  if (mem_trace.size() > 11) {
    unsigned long long address = 0, length = 0;
    std::sscanf(mem_trace.c_str() + 11, "%llx,%llx", &address, &length);
    trace_address_ = address;
    trace_length_ = length;
  }
  std::string qm_trace = context_->commandArgsPlusMatch("qm_trace=");
  if (qm_trace.size() > 10) std::sscanf(qm_trace.c_str() + 10, "%d,%d", &monitor_.trace_manager, &monitor_.trace_queue);

#ifdef LNIC_TRACE
  // Open the waveform on +waves=FILE, starting at +start_us=US
  // Copy each match at once, because Verilator returns it in one shared buffer
  std::string trace_arg = context_->commandArgsPlusMatch("waves=");
  std::string start_arg = context_->commandArgsPlusMatch("start_us=");
  if (trace_arg.size() > 7) {
    if (start_arg.size() > 10) trace_start_ps_ = static_cast<uint64_t>(std::atof(start_arg.c_str() + 10) * 1e6);
    context_->traceEverOn(true);
    trace_ = std::make_unique<VerilatedFstC>();
    top_->trace(trace_.get(), 99);
    trace_->open(trace_arg.c_str() + 7);
    progress(("tracing to " + trace_arg.substr(7)).c_str());
  }
#endif
  top_->eval();

  uint64_t limit = static_cast<uint64_t>(scenario_.time_limit_us * 1e6);
  bool released = false;
  while (!driver_->finished()) {
    // Generate periodic edges until none lies before the next queued event
    for (;;) {
      double queued = events_.empty() ? 1e300 : static_cast<double>(events_.top().time);
      int which = 0;
      double earliest = ref_next_;
      if (ui_next_ < earliest) {
        earliest = ui_next_;
        which = 1;
      }
      for (int p = 0; p < 6; p++) {
        if (rxc_stopped_[p] && time_ps_ >= rxc_restart_[p]) {
          rxc_stopped_[p] = false;
          rxc_next_[p] = std::max(rxc_next_[p], static_cast<double>(time_ps_) + 4000);
        }
        double start = rxc_stopped_[p] ? 1e300 : rxc_next_[p] - phys_[p]->period_ps() / 4;
        if (start < earliest) {
          earliest = start;
          which = 2 + p;
        }
      }
      if (earliest > queued) break;
      if (which == 0) {
        ref_level_ ^= 1;
        schedule(ref_next_, EV_REF, 0, ref_level_);
        ref_next_ += ref_half_;
      } else if (which == 1) {
        if (host_clock_stopped_ && time_ps_ >= host_clock_restart_) host_clock_stopped_ = false;
        host_unit_interval();
        ui_next_ += ui_;
      } else {
        phy_edge(which - 2);
        rxc_next_[which - 2] += phys_[which - 2]->period_ps();
      }
    }

    uint64_t next = events_.top().time;
    if (top_->eventsPending()) next = std::min<uint64_t>(next, top_->nextTimeSlot());
    if (next > limit) break;
    time_ps_ = next;
    monitor_time_ps = next;
    checker_.now_ps = next;
    context_->time(next);
    while (!events_.empty() && events_.top().time == next) {
      Event event = events_.top();
      events_.pop();
      apply(event);
    }

    // Release the board reset after 1 us
    if (!released && time_ps_ >= 1000000) {
      top_->rst_board_n = 1;
      released = true;
    }
    top_->eval();
#ifdef LNIC_TRACE
    if (trace_ && time_ps_ >= trace_start_ps_) trace_->dump(time_ps_);
#endif
    monitor();

    // Fault and script times count from the start of traffic
    if (!faults_armed_ && driver_->running()) {
      faults_armed_ = true;
      progress("traffic starts");
      for (size_t i = 0; i < scenario_.faults.size(); i++)
        schedule(static_cast<double>(time_ps_) + scenario_.faults[i].at_us * 1e6, EV_FAULT, static_cast<int>(i));
    }

    driver_->hold(faults_fired_ < scenario_.faults.size() ||
                  (!scenario_.faults.empty() && time_ps_ < last_fault_ps_ + scenario_.settle_us * 1e6));

    if (stall_until_ > 0 && time_ps_ >= stall_until_) {
      host_link_.hold_credit(false);
      stall_until_ = 0;
    }
    if (time_ps_ >= next_report_) {
      report_progress();
      next_report_ += 50e6;
    }
    if (checker_.failures() > 200) break;
    if (checker_.expected_failure_seen()) break;
  }

  report_progress();
  if (!scenario_.expected_failure.empty()) {
    // A planted fault ends the run once its check has fired
    // Clear the expected text first, because the message quotes it and would otherwise count as caught
    if (!checker_.expected_failure_seen()) {
      checker_.expected_failure.clear();
      checker_.fail("planted fault never caught: '" + scenario_.expected_failure + "'");
    }
    std::printf("%d passed, %d failed\n", checker_.passes(), checker_.failures());
    return checker_.failures() == 0 && checker_.passes() > 0 ? 0 : 1;
  }
  if (checker_.gate_closes() > 0) {
    char line[200];
    std::snprintf(line, sizeof line, "%d gate closes, %d frames of a closed set started after a close, the latest %.3f us after it",
                  checker_.gate_closes(), checker_.closed_set_frames(), checker_.latest_closed_start_ps() / 1e6);
    progress(line);
  }
  if (!driver_->finished()) {
    checker_.fail(std::string("time limit reached while ") + driver_->phase_name());
    checker_.final_checks(true);
  }
  checker_.report_rx_timestamps();

  // Format breaches past the first few were only counted
  const LinkCounters &counters = host_link_.counters();
  if (counters.format_errors > LinkEnd::kFormatReports) {
    checker_.fail("host link: " + std::to_string(counters.format_errors - LinkEnd::kFormatReports) +
                  " more packets or control flits from the front end with unused bits set");
  } else if (counters.format_errors == 0 && counters.format_checked > 0) {
    checker_.pass("flit format");
  }
  check_goals();
  for (const auto &entry : checker_.pass_counts()) std::printf("  %-24s %d\n", entry.first.c_str(), entry.second);
  std::printf("link: %llu duplicates dropped, %llu naks sent, %llu reads answered two link losses after their request\n",
              static_cast<unsigned long long>(host_link_.counters().duplicates),
              static_cast<unsigned long long>(host_link_.counters().naks_sent),
              static_cast<unsigned long long>(bridge_.stale_answers()));
  std::printf("link: %llu packets sent, %llu replayed, %llu delivered, %llu CRC errors, %llu retrains, %llu replay timeouts\n",
              static_cast<unsigned long long>(host_link_.counters().packets_sent),
              static_cast<unsigned long long>(host_link_.counters().packets_replayed),
              static_cast<unsigned long long>(host_link_.counters().packets_delivered),
              static_cast<unsigned long long>(host_link_.counters().crc_errors),
              static_cast<unsigned long long>(host_link_.counters().retrains),
              static_cast<unsigned long long>(host_link_.counters().replay_timeouts));
  std::printf("link: %llu packets and control flits from the front end checked for unused bits, %llu with bits set\n",
              static_cast<unsigned long long>(counters.format_checked), static_cast<unsigned long long>(counters.format_errors));
  std::printf("link: %llu short completions sent, %llu of them sharing a record packet\n",
              static_cast<unsigned long long>(bridge_.counters().short_completions),
              static_cast<unsigned long long>(bridge_.counters().shared_short_completions));
  std::printf("link use while traffic ran: toward the host %llu of %llu flits (%.1f %%), from the host %llu of %llu (%.1f %%)\n",
              static_cast<unsigned long long>(up_busy_), static_cast<unsigned long long>(up_flits_),
              up_flits_ ? 100.0 * up_busy_ / up_flits_ : 0.0, static_cast<unsigned long long>(down_busy_),
              static_cast<unsigned long long>(down_flits_), down_flits_ ? 100.0 * down_busy_ / down_flits_ : 0.0);
  std::printf("lanes: %llu marker errors, %llu lock losses, %llu flits with the filler mark\n",
              static_cast<unsigned long long>(deserializer_.marker_errors()),
              static_cast<unsigned long long>(deserializer_.lock_losses()),
              static_cast<unsigned long long>(deserializer_.filler_marks()));
  std::printf("%d passed, %d failed\n", checker_.passes(), checker_.failures());
  return checker_.failures() == 0 && checker_.passes() > 0 ? 0 : 1;
}

}  // namespace

// Taps of tb_top, declared here because the gate-level build imports none of them
extern "C" {
void tb_qm_issue(int manager, int queue, int op, int value, int count, long long cycle);
void tb_qm_answer(int manager, int queue, int op, int status, int count, int pointer, int raise_event, int producer,
                  int consumer, long long cycle);
void tb_bridge(int answer, int status, long long cycle);
void tb_domain_reset(int domain, int level, long long cycle);
void tb_ram_collision(int ram, int address, long long cycle);
void tb_gates(long long open_sets);
void tb_ptp_time(long long time_ns, int valid);
void tb_restart(int kind, int value, long long cycle);
}

void tb_restart(int kind, int value, long long cycle) {
  if (active_monitor) active_monitor->restart_step(kind, value, static_cast<uint64_t>(cycle));
}

void tb_ptp_time(long long time_ns, int valid) {
  if (active_checker) active_checker->ptp_sample(monitor_time_ps, static_cast<uint64_t>(time_ns), valid != 0);
}

void tb_ram_collision(int ram, int address, long long cycle) {
  if (!active_checker) return;
  char text[160];
  std::snprintf(text, sizeof text, "%s: read and write of word %d in core cycle %lld", ram == 0 ? "descriptor store" : "completion RAM",
                address, cycle);
  active_checker->fail(std::string("RAM collision in the ") + text);
}

void tb_gates(long long open_sets) {
  if (active_checker) active_checker->gates_changed(static_cast<uint64_t>(open_sets));
}

void tb_qm_issue(int manager, int queue, int op, int value, int count, long long cycle) {
  if (active_monitor)
    active_monitor->issue(manager, queue, op, static_cast<uint32_t>(value), count, static_cast<uint64_t>(cycle));
}

void tb_qm_answer(int manager, int queue, int op, int status, int count, int pointer, int raise_event, int producer,
                  int consumer, long long cycle) {
  if (active_monitor)
    active_monitor->answer(manager, queue, op, status, count, pointer, raise_event != 0, producer, consumer,
                           static_cast<uint64_t>(cycle));
}

void tb_bridge(int answer, int status, long long cycle) {
  if (active_monitor) active_monitor->bridge(answer != 0, status, static_cast<uint64_t>(cycle));
}

void tb_domain_reset(int domain, int level, long long cycle) {
  if (active_monitor) active_monitor->domain_reset(domain, level != 0, monitor_time_ps, static_cast<uint64_t>(cycle));
}

int main(int argc, char **argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);

  std::string path;
  for (int i = 1; i < argc; i++)
    if (argv[i][0] != '+') path = argv[i];
  if (path.empty()) {
    std::printf("usage: %s CASE_FILE\n0 passed, 1 failed\n", argv[0]);
    return 2;
  }
  Scenario scenario;
  std::string error = load_scenario(path, scenario);
  if (!error.empty()) {
    std::printf("FAIL %s\n0 passed, 1 failed\n", error.c_str());
    return 1;
  }

  Testbench bench(scenario, context.get());
  return bench.run();
}
