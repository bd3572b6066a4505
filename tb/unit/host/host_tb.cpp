// ============================================================================
// host_tb.cpp
// QSPI target and device register unit test
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <limits>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_host.h"
#include "qspi_host.h"
#include "verilated.h"

using tb::QspiHost;
using tb::QspiRegisters;
using tb::QspiTiming;

namespace {

// ----------------------------------------------------------------------------
// device block
// ----------------------------------------------------------------------------
constexpr uint16_t kId = 0x000;
constexpr uint16_t kVersion = 0x004;
constexpr uint16_t kStatus = 0x008;
constexpr uint16_t kTimeNow = 0x00C;
constexpr uint16_t kIrqStatus = 0x010;
constexpr uint16_t kIrqMask = 0x014;
constexpr uint16_t kResetRequest = 0x018;
constexpr uint16_t kTrainingA = 0x020;
constexpr uint16_t kTrainingB = 0x024;
constexpr uint16_t kBranchOffsetA = 0x030;
constexpr uint16_t kBranchOffsetB = 0x034;
constexpr uint16_t kTimelineStatus = 0x038;
constexpr uint16_t kSchedulerErrors = 0x040;
constexpr uint16_t kCutoffMissCount = 0x044;
constexpr uint16_t kLateCount = 0x048;
constexpr uint16_t kOutputStatus = 0x04C;
constexpr uint16_t kDescriptorDrops = 0x050;
constexpr uint16_t kReadyQueue = 0x054;
constexpr uint16_t kFrameCount = 0x058;
constexpr uint16_t kEmptyDropCount = 0x05C;
constexpr uint16_t kOverruledCount = 0x060;
constexpr uint16_t kModOverruledCount = 0x064;
constexpr uint16_t kQualityControl = 0x068;
constexpr uint16_t kQualityWindows = 0x06C;
constexpr uint16_t kQualityW[2] = {0x070, 0x078};
constexpr uint16_t kQualityMix[2] = {0x074, 0x07C};
constexpr uint32_t kQualityLog2Reset = 6;

// IRQ_STATUS bits
constexpr int kIrqSchedulerError = 0;
constexpr int kIrqDescriptorDropped = 1;
constexpr int kIrqLateFrame = 2;
constexpr int kIrqCaptureWritten = 3;
constexpr int kIrqCaptureDropped = 4;
constexpr int kIrqStatsSaturated = 5;
constexpr int kIrqAliveA = 6;
constexpr int kIrqAliveB = 7;
constexpr int kIrqHramDone = 8;
constexpr int kIrqLinkA = 9;
constexpr int kIrqLinkB = 10;
constexpr int kIrqOutputError = 11;
constexpr uint32_t kIrqAll = 0xFFF;
constexpr uint32_t kCopyAgePs = 120000;

constexpr uint32_t kDeviceId = 0x46484C44;
constexpr uint32_t kVersionValue = 0x00020000;
constexpr int kResetHoldCycles = 100;


struct CaseAbort {};

// ----------------------------------------------------------------------------
// bench
// ----------------------------------------------------------------------------
struct SourceClock {
  double period_ps;
  double next_edge_ps;
  bool level = false;
  bool running = true;
  uint64_t cycles = 0;
};

struct BusAccess {
  bool write;
  uint16_t address;
  uint32_t data;
  uint64_t cycle;
  double time_ps;
};

// High interval of a reset output
struct Interval {
  int signal;
  double start_ps;
  double end_ps;
  uint64_t sys_cycles;
};

enum ResetSignal { kResetRxA, kResetRxB, kResetDec, kResetSys, kResetSignals };

class Bench {
 public:
  Bench(uint64_t seed, const QspiTiming& timing)
      : context_(std::make_unique<VerilatedContext>()),
        host(timing),
        registers(host, [this] { step(); }, [this] { return int64_t(now_ps_); }) {
    context_->randReset(2);
    context_->randSeed(int(seed & 0x7FFFFFFF));
    context_->fatalOnError(false);
    top = std::make_unique<Vtb_host>(context_.get(), "tb_host");
    clock_[0] = {40000.0, 20000.0};
    clock_[1] = {10000.0, 1300.0};
    clock_[2] = {10000.0 * (1 + 80e-6), 3700.0};

    top->ref_clk = 0;
    top->reset_n = 0;
    top->clk_rx_a = 0;
    top->clk_rx_b = 0;
    top->qspi_sclk = 0;
    top->qspi_cs_n = 1;
    top->qspi_io = 0;
    top->irq_n = 1;
    top->hram_ready = 1;
    top->hram_command_done = 0;
    top->capture_written = 0;
    top->capture_dropped = 0;
    top->stats_saturated = 0;
    top->frame_started = 0;
    top->empty_dropped = 0;
    top->late_dropped = 0;
    top->late_count = 0;
    top->scheduler_errors = 0;
    top->cutoff_miss_count = 0;
    top->overruled_count_a = 0;
    top->overruled_count_b = 0;
    top->mod_overruled_count_a = 0;
    top->mod_overruled_count_b = 0;
    top->frame_accepted_a = 0;
    top->frame_weight_a = 0;
    top->frame_modulation_a = 0;
    top->frame_accepted_b = 0;
    top->frame_weight_b = 0;
    top->frame_modulation_b = 0;
    top->ready_queue_fill = 0;
    top->output_overflow = 0;
    top->event_lost = 0;
    top->timeline_offset_a = 0;
    top->timeline_offset_b = 0;
    top->timeline_valid_a = 0;
    top->timeline_valid_b = 0;
    top->timeline_reference = 0;
    top->timeline_outage = 0;
    top->training_status_a = 0;
    top->desc_dropped_count_a = 0;
    top->desc_dropped_a = 0;
    top->link_locked_a = 1;
    top->training_status_b = 0;
    top->desc_dropped_count_b = 0;
    top->desc_dropped_b = 0;
    top->link_locked_b = 1;
    context_->time(0);
    top->eval();
  }

  ~Bench() { top->final(); }

  // Board reset, PLL lock and both receive clocks seen alive
  void start() {
    run_us(1.0);
    top->reset_n = 1;
    bool up = run_until([&] { return top->pll_locked && !top->sys_reset && top->alive_a && top->alive_b; }, 100.0);
    check(up, "clocks and resets not up 100 us after the board reset");
    run_us(1.0);
  }

  // results
  int passed = 0, failed = 0;
  std::vector<std::string> messages;
  void check(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4))) {
    if (condition) {
      ++passed;
      return;
    }
    ++failed;
    char buffer[600];
    va_list args;
    va_start(args, format);
    std::vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    char line[700];
    std::snprintf(line, sizeof line, "%.3f us: %s", now_ps_ / 1e6, buffer);
    if (messages.size() < 40) messages.push_back(line);
  }

  // time
  double now_ps() const { return now_ps_; }
  uint64_t sys_cycles() const { return sys_cycles_; }
  void stop_rx(int branch) { clock_[1 + branch].running = false; }
  void set_reference_period(double period_ps) { clock_[0].period_ps = period_ps; }
  void start_rx(int branch) {
    SourceClock& clock = clock_[1 + branch];
    if (clock.running) return;
    clock.running = true;
    clock.next_edge_ps = now_ps_ + clock.period_ps / 2;
  }

  void step() {
    double next = double(host.next_event_ps());
    for (const SourceClock& clock : clock_)
      if (clock.running) next = std::min(next, clock.next_edge_ps);
    if (top->eventsPending()) next = std::min(next, double(top->nextTimeSlot()));
    if (next < now_ps_) next = now_ps_;
    now_ps_ = next;
    context_->time(uint64_t(std::llround(now_ps_)));

    host.advance(int64_t(now_ps_));
    apply_pins();
    bool rx_rose[2] = {false, false};
    for (int c = 0; c < 3; ++c) {
      SourceClock& clock = clock_[c];
      if (!clock.running || clock.next_edge_ps > now_ps_) continue;
      clock.level = !clock.level;
      clock.next_edge_ps += clock.period_ps / 2;
      if (c == 0) top->ref_clk = clock.level;
      if (c == 1) top->clk_rx_a = clock.level;
      if (c == 2) top->clk_rx_b = clock.level;
      if (c > 0 && clock.level) rx_rose[c - 1] = true;
    }
    top->eval();

    bool sys_rose = top->clk_sys && !last_clk_sys_;
    bool dec_rose = top->clk_dec && !last_clk_dec_;
    if (sys_rose) sys_edge();
    if (dec_rose && on_dec_edge) on_dec_edge();
    if (dec_rose) drive(pulse_dec, dec_pulsed_, [&] {});
    if (rx_rose[0]) drive(pulse_rx_a, rx_a_pulsed_, [&] {
      top->desc_dropped_a = 0;
      top->frame_accepted_a = 0;
    });
    if (rx_rose[1]) drive(pulse_rx_b, rx_b_pulsed_, [&] {
      top->desc_dropped_b = 0;
      top->frame_accepted_b = 0;
    });
    top->eval();
    observe_target();
    apply_pins();
    top->eval();
    if (context_->gotError() || context_->gotFinish()) {
      check(false, "the RTL stopped the simulation (assertion or $stop)");
      throw CaseAbort();
    }

    watch_resets();
    last_clk_sys_ = top->clk_sys;
    last_clk_dec_ = top->clk_dec;
    last_reg_write_ = top->reg_write;
    last_reg_read_ = top->reg_read;
    last_reg_address_ = top->reg_address;
    last_reg_write_data_ = top->reg_write_data;
  }

  void run_us(double microseconds) {
    double target = now_ps_ + microseconds * 1e6;
    while (now_ps_ < target) step();
  }
  void run_sys(uint64_t count) {
    uint64_t target = sys_cycles_ + count;
    while (sys_cycles_ < target) step();
  }
  bool run_until(const std::function<bool()>& condition, double timeout_us) {
    double limit = now_ps_ + timeout_us * 1e6;
    while (!condition()) {
      if (now_ps_ > limit) return false;
      step();
    }
    return true;
  }

  // the irq_n wire with its pull-up
  bool irq_low() const { return ((top->irq_n__en & 1) && !(top->irq_n__out & 1)) != (plant == "irq"); }

  // one-cycle pulses of the status inputs, in their own domains
  std::vector<std::function<void()>> pulse_sys, pulse_dec, pulse_rx_a, pulse_rx_b;
  // Called after each rising edge with the register bus of the new cycle
  // on the DUT's outputs, before the pulses of that cycle are applied
  std::function<void()> on_sys_edge, on_dec_edge;

  std::unique_ptr<VerilatedContext> context_;
  QspiHost host;
  QspiRegisters registers;
  std::unique_ptr<Vtb_host> top;
  std::vector<BusAccess> bus;
  std::vector<Interval> resets;
  std::string plant;

 private:
  // Planted target faults reach the driver only, never the DUT
  void observe_target() {
    int io = top->qspi_io__out & 0xF;
    int enable = top->qspi_io__en & 0xF;
    const tb::QspiPins& pins = host.pins();
    if (plant == "contention" && pins.io_enable && !pins.cs_n) enable |= 0x1;
    if (plant == "drive_outside" && pins.cs_n && now_ps_ > 20e6) enable = 0xF;
    if (plant == "undriven") enable &= 0x7;
    if (pins.sclk && !last_sclk_) last_rise_ps_ = now_ps_;
    last_sclk_ = pins.sclk;
    if (plant == "hold" && enable == 0xF && now_ps_ == last_rise_ps_) io ^= 0x1;
    host.observe(int64_t(now_ps_), io, enable);
  }

  void apply_pins() {
    const tb::QspiPins& pins = host.pins();
    top->qspi_sclk = pins.sclk;
    top->qspi_cs_n = pins.cs_n;
    top->qspi_io = uint8_t(host.io_level(top->qspi_io__out, top->qspi_io__en));
  }

  void drive(std::vector<std::function<void()>>& pending, bool& pulsed, const std::function<void()>& clear) {
    if (pulsed) clear();
    pulsed = !pending.empty();
    for (auto& action : pending) action();
    pending.clear();
  }

  // register bus as it was before the edge
  void sys_edge() {
    ++sys_cycles_;
    if (last_reg_write_ && !(plant == "bus_drop" && last_reg_address_ == 0x138))
      bus.push_back({true, last_reg_address_, last_reg_write_data_, sys_cycles_, now_ps_});
    if (last_reg_read_) bus.push_back({false, last_reg_address_, 0, sys_cycles_, now_ps_});
    if (on_sys_edge) on_sys_edge();
    drive(pulse_sys, sys_pulsed_, [&] {
      top->hram_command_done = 0;
      top->capture_written = 0;
      top->capture_dropped = 0;
      top->frame_started = 0;
      top->empty_dropped = 0;
      top->late_dropped = 0;
    });
  }

  void watch_resets() {
    const bool level[kResetSignals] = {bool(top->rx_a_reset_request), bool(top->rx_b_reset_request),
                                       bool(top->dec_reset), bool(top->sys_reset)};
    for (int signal = 0; signal < kResetSignals; ++signal) {
      if (level[signal] && reset_start_[signal] < 0) {
        reset_start_[signal] = now_ps_;
        reset_start_cycle_[signal] = sys_cycles_;
      }
      if (!level[signal] && reset_start_[signal] >= 0) {
        double end = plant == "reset_stretch" ? now_ps_ + 100000.0 : now_ps_;
        resets.push_back({signal, reset_start_[signal], end, sys_cycles_ - reset_start_cycle_[signal]});
        reset_start_[signal] = -1;
      }
    }
  }

  double now_ps_ = 0;
  double last_rise_ps_ = -1e9;
  int last_sclk_ = 0;
  SourceClock clock_[3];
  uint64_t sys_cycles_ = 0;
  bool last_clk_sys_ = false, last_clk_dec_ = false;
  bool last_reg_write_ = false, last_reg_read_ = false;
  uint16_t last_reg_address_ = 0;
  uint32_t last_reg_write_data_ = 0;
  double reset_start_[kResetSignals] = {-1, -1, -1, -1};
  uint64_t reset_start_cycle_[kResetSignals] = {0, 0, 0, 0};
  bool sys_pulsed_ = false, dec_pulsed_ = false, rx_a_pulsed_ = false, rx_b_pulsed_ = false;
};

void check_driver(Bench& bench) {
  for (const std::string& error : bench.host.errors()) bench.check(false, "%s", error.c_str());
  for (const std::string& error : bench.registers.errors) bench.check(false, "%s", error.c_str());
  bench.host.clear_errors();
  bench.registers.errors.clear();
}

std::vector<BusAccess> writes_since(const Bench& bench, size_t from) {
  std::vector<BusAccess> writes;
  for (size_t i = from; i < bench.bus.size(); ++i)
    if (bench.bus[i].write) writes.push_back(bench.bus[i]);
  return writes;
}

// ----------------------------------------------------------------------------
// cases
// ----------------------------------------------------------------------------
void case_identity(Bench& bench) {
  uint32_t id = bench.registers.read(kId) ^ (bench.plant == "read_flip" ? 0x100u : 0u);
  bench.check(id == kDeviceId, "ID reads 0x%08X", id);
  uint32_t version = bench.registers.read(kVersion);
  bench.check(version == kVersionValue, "VERSION reads 0x%08X", version);
  bench.registers.write(kId, 0);
  bench.registers.write(kVersion, 0);
  bench.check(bench.registers.read(kId) == kDeviceId, "ID changed by a write");
  bench.check(bench.registers.read(kVersion) == kVersionValue, "VERSION changed by a write");
  check_driver(bench);
}

void case_burst(Bench& bench) {
  // reads from consecutive addresses across the device block
  std::vector<uint32_t> words = bench.registers.read_burst(kId, 2);
  bench.check(words.size() == 2 && words[0] == kDeviceId && words[1] == kVersionValue,
              "burst read of ID and VERSION gave %zu words, 0x%08X 0x%08X", words.size(),
              words.size() > 0 ? words[0] : 0, words.size() > 1 ? words[1] : 0);

  // reads from the other blocks come back through the OR of read data
  words = bench.registers.read_burst(0x184, 6);
  const uint32_t expected[6] = {0x5A000184, 0x5A000188, 0x5A00018C, 0xC3000190, 0xC3000194, 0xC3000198};
  for (int i = 0; i < 6; ++i)
    bench.check(i < int(words.size()) && words[i] == expected[i], "burst read word %d: 0x%08X, expected 0x%08X", i,
                i < int(words.size()) ? words[i] : 0, expected[i]);

  // burst write, the address advancing by 4
  size_t from = bench.bus.size();
  std::vector<uint32_t> values = {0x11111111, 0x22222222, 0x33333333, 0x44444444, 0x55555555};
  bench.registers.write_burst(0x130, values);
  bench.run_sys(10);
  std::vector<BusAccess> writes = writes_since(bench, from);
  bench.check(writes.size() == values.size(), "%zu register writes for a burst of %zu", writes.size(), values.size());
  for (size_t i = 0; i < std::min(writes.size(), values.size()); ++i)
    bench.check(writes[i].address == 0x130 + 4 * i && writes[i].data == values[i],
                "burst write %zu: 0x%08X at 0x%03X", i, writes[i].data, writes[i].address);
  check_driver(bench);
}

void case_partial_word(Bench& bench) {
  size_t from = bench.bus.size();
  std::vector<uint8_t> nibbles = {0x0, 0x2, 0x0, 0x1, 0x4, 0x0};
  for (int k = 0; k < 8; ++k) nibbles.push_back(uint8_t(0x8 - k));
  for (int k = 0; k < 5; ++k) nibbles.push_back(0xF);
  int id = bench.host.raw(nibbles, 0);
  bench.run_until([&] { return bench.host.done(id); }, 100.0);
  bench.run_sys(10);
  std::vector<BusAccess> writes = writes_since(bench, from);
  bench.check(writes.size() == 1, "%zu register writes for one word and five nibbles", writes.size());
  if (!writes.empty())
    bench.check(writes[0].address == 0x140 && writes[0].data == 0x87654321,
                "write of 0x%08X at 0x%03X, expected 0x87654321 at 0x140", writes[0].data, writes[0].address);
  // the next transaction starts clean
  bench.check(bench.registers.read(kId) == kDeviceId, "ID after a partial word");
  check_driver(bench);
}

void case_unknown_command(Bench& bench) {
  for (uint8_t command : {0x00, 0x03, 0x0A, 0x0C, 0x12, 0x82, 0xEB, 0xFF}) {
    size_t from = bench.bus.size();
    std::vector<uint8_t> nibbles = {uint8_t(command >> 4), uint8_t(command & 0xF), 0x0, 0x1, 0x0, 0x0};
    for (int k = 0; k < 24; ++k) nibbles.push_back(uint8_t(k & 0xF));
    int id = bench.host.raw(nibbles, 0, true);
    bench.run_until([&] { return bench.host.done(id); }, 100.0);
    bench.run_sys(10);
    bench.check(bench.bus.size() == from, "command 0x%02X made %zu register accesses", command, bench.bus.size() - from);
  }
  bench.check(bench.registers.read(kId) == kDeviceId, "ID after ignored commands");
  check_driver(bench);
}

void case_irq_mask(Bench& bench) {
  bench.check(bench.registers.read(kIrqMask) == 0, "IRQ_MASK reset value");
  bench.check(!bench.irq_low(), "irq_n low after reset");
  // start-up sets the alive change sources
  bench.registers.write(kIrqStatus, 0xFFFFFFFF);
  uint32_t status = bench.registers.read(kIrqStatus);
  bench.check(status == 0, "IRQ_STATUS 0x%08X after a W1C of every bit", status);

  bench.pulse_sys.push_back([&] { bench.top->hram_command_done = 1; });
  bench.run_sys(4);
  status = bench.registers.read(kIrqStatus);
  bench.check(status != 0 && !(status & (status - 1)), "one pulse set IRQ_STATUS to 0x%08X", status);
  bench.check(!bench.irq_low(), "irq_n low with IRQ_MASK zero");
  bench.registers.write(kIrqMask, status);
  bench.check(bench.registers.read(kIrqMask) == status, "IRQ_MASK read back");
  bench.run_sys(4);
  bench.check(bench.irq_low(), "irq_n released with the source masked in");
  bench.registers.write(kIrqStatus, status);
  bench.run_sys(4);
  bench.check(bench.registers.read(kIrqStatus) == 0, "IRQ_STATUS after its W1C");
  bench.check(!bench.irq_low(), "irq_n low after the W1C");
  check_driver(bench);
}

void case_reset_requests(Bench& bench) {
  const char* names[4] = {"rx_a", "rx_b", "dec", "sys"};
  for (int bit = 0; bit < 4; ++bit) {
    size_t before = bench.resets.size();
    bench.registers.write(kResetRequest, 1u << bit);
    bench.run_us(3.0);
    int found = 0;
    for (size_t i = before; i < bench.resets.size(); ++i) {
      const Interval& interval = bench.resets[i];
      bench.check(interval.signal == bit, "RESET_REQUEST bit %d reset %s", bit, names[interval.signal]);
      if (interval.signal != bit) continue;
      ++found;
      double length_ns = (interval.end_ps - interval.start_ps) / 1000.0;
      // the domain's reset synchronizer may stretch the request by a few of its
      // cycles, and a receive request waits for the next edge of the clock
      // divided by 16 after its 1 us
      double slack_ns = (bit == 2 ? 15.0 : 10.0) * 6 + (bit < 2 ? 160.0 + 30.0 : 0.0);
      bench.check(length_ns >= 995.0 && length_ns <= 1000.0 + slack_ns,
                  "reset %s held %.1f ns, expected 1 us to %.0f ns", names[bit], length_ns, 1000.0 + slack_ns);
    }
    bench.check(found == 1, "RESET_REQUEST bit %d gave %d resets", bit, found);
    if (bit == 3) bench.check(bench.registers.read(kId) == kDeviceId, "ID after the sys reset request");

    // the copies of the domain's values update again after its reset
    uint32_t value = 0x1000u * uint32_t(bit + 1) + 0x5A;
    uint16_t address = bit == 0 ? kTrainingA : bit == 1 ? kTrainingB : kCutoffMissCount;
    if (bit == 0) bench.top->training_status_a = value;
    if (bit == 1) bench.top->training_status_b = value;
    if (bit >= 2) bench.top->cutoff_miss_count = value & 0xFFFF;
    bench.run_us(1.0);
    uint32_t read = bench.registers.read(address);
    bench.check(read == value, "register 0x%03X reads 0x%08X after reset %s, expected 0x%08X", address, read,
                names[bit], value);
  }
  check_driver(bench);
}

void case_access_after_sys_reset(Bench& bench) {
  bench.registers.write(kIrqStatus, kIrqAll);
  bench.pulse_sys.push_back([&] { bench.top->capture_written = 1; });
  bench.run_sys(3);
  bench.registers.write(kIrqMask, 1u << kIrqCaptureWritten);
  bench.run_sys(3);
  bench.check(bench.irq_low(), "irq_n released before the sys reset");
  bench.host.write(kResetRequest, {8});
  bench.run_until([&] { return bench.top->sys_reset; }, 10.0);
  bench.run_sys(3);
  bench.check(!bench.irq_low(), "irq_n low during the sys reset");
  bench.run_until([&] { return !bench.top->sys_reset; }, 10.0);
  // CS_N falls in the first cycle after the release
  uint32_t id = bench.registers.read(kId);
  bench.check(id == kDeviceId, "ID read started in the first cycle after a sys reset: 0x%08X", id);
  bench.check(bench.registers.read(kIrqMask) == 0, "IRQ_MASK after a sys reset");
  check_driver(bench);
}

// CS_N first sampled low at the first clk_sys edge out of a sys reset starts
// a frame, and one first sampled low at the last edge in reset is ignored.
// The first request measures the reset in cycles, and the later ones lower
// CS_N half a cycle after the edge two ahead of the one that samples it.
void case_first_sample_after_sys_reset(Bench& bench) {
  uint64_t length = 0;
  for (int round = 0; round < 3; ++round) {
    const bool last_in_reset = round == 2;
    uint64_t start = 0;
    int id = -1;
    bench.on_sys_edge = [&] {
      if (bench.top->sys_reset && start == 0) start = bench.sys_cycles();
      if (round == 0 || start == 0 || id >= 0 || bench.sys_cycles() != start + length - (last_in_reset ? 3 : 2))
        return;
      bench.host.start_next_at(int64_t(bench.now_ps()) + 5000);
      id = last_in_reset ? bench.host.raw({0x0, 0xB, 0x0, 0x0, 0x0, 0x0}, 8, true) : bench.host.read(kId, 1);
    };
    size_t before = bench.resets.size();
    bench.registers.write(kResetRequest, 8);
    auto released = [&] {
      for (size_t i = before; i < bench.resets.size(); ++i)
        if (bench.resets[i].signal == kResetSys) return &bench.resets[i];
      return static_cast<Interval*>(nullptr);
    };
    bench.check(bench.run_until([&] { return released() != nullptr; }, 10.0), "sys reset %d not released", round);
    if (!released()) break;
    if (round == 0) {
      length = released()->sys_cycles;
    } else {
      bench.check(released()->sys_cycles == length, "sys reset %d lasted %llu cycles, the first %llu", round,
                  static_cast<unsigned long long>(released()->sys_cycles), static_cast<unsigned long long>(length));
      bench.check(id >= 0 && bench.run_until([&] { return bench.host.done(id); }, 100.0),
                  "transaction at the sys release not finished");
      if (!last_in_reset && id >= 0 && bench.host.done(id)) {
        uint32_t value = bench.host.data(id).empty() ? 0 : bench.host.data(id)[0];
        bench.check(value == kDeviceId, "ID read first sampled at the first edge out of reset: 0x%08X", value);
      }
    }
    bench.on_sys_edge = nullptr;
    bench.run_us(2.0);
  }
  check_driver(bench);
}

void case_stopped_rx_snapshot(Bench& bench) {
  bench.top->training_status_a = 0x12345678;
  bench.top->training_status_b = 0x0BADCAFE;
  bench.run_us(5.0);
  bench.check(bench.registers.read(kTrainingA) == 0x12345678, "TRAINING_A snapshot");
  bench.check(bench.registers.read(kTrainingB) == 0x0BADCAFE, "TRAINING_B snapshot");

  bench.stop_rx(0);
  bench.top->training_status_a = 0x87654321;
  bench.run_us(5.0);
  uint32_t frozen = bench.registers.read(kTrainingA);
  bench.check(frozen == 0x12345678, "TRAINING_A with clk_rx_a stopped reads 0x%08X, the last snapshot expected",
              frozen);
  bench.check(!bench.top->alive_a, "branch A alive with its clock stopped");
  bench.top->training_status_b = 0x13572468;
  bench.run_us(5.0);
  bench.check(bench.registers.read(kTrainingB) == 0x13572468, "TRAINING_B with clk_rx_a stopped");

  // 256 edges of the returning clock divided by 16, about 21 us
  double returned = bench.now_ps();
  bench.start_rx(0);
  bench.run_until([&] { return bench.top->alive_a; }, 100.0);
  double rejoin_us = (bench.now_ps() - returned) / 1e6;
  std::printf("  branch A alive %.2f us after its clock returned\n", rejoin_us);
  bench.check(rejoin_us >= 20.4 && rejoin_us <= 23.0, "branch A alive %.2f us after its clock returned, expected about 21 us",
              rejoin_us);
  bench.run_us(2.0);
  bench.check(bench.registers.read(kTrainingA) == 0x87654321, "TRAINING_A after clk_rx_a returned");
  check_driver(bench);
}

// ----------------------------------------------------------------------------
// device block
// ----------------------------------------------------------------------------
void case_device_registers(Bench& bench) {
  bench.registers.write(kIrqStatus, 0xFFFFFFFF);
  struct Expected {
    uint16_t address;
    uint32_t value;
    bool writable;
    uint32_t write_mask;
  };
  const Expected table[] = {
      {kId, kDeviceId, false, 0},          {kVersion, kVersionValue, false, 0},
      {kStatus, 0x3E, false, 0},           {kIrqStatus, 0, false, 0},
      {kIrqMask, 0, true, kIrqAll},        {kResetRequest, 0, false, 0},
      {kTrainingA, 0, false, 0},           {kTrainingB, 0, false, 0},
      {kBranchOffsetA, 0, false, 0},       {kBranchOffsetB, 0, false, 0},
      {kTimelineStatus, 0, false, 0},      {kSchedulerErrors, 0, false, 0},
      {kCutoffMissCount, 0, false, 0},     {kLateCount, 0, false, 0},
      {kOutputStatus, 0, false, 0},        {kDescriptorDrops, 0, false, 0},
      {kReadyQueue, 0, false, 0},          {kFrameCount, 0, false, 0},
      {kEmptyDropCount, 0, false, 0},      {kOverruledCount, 0, false, 0},
      {kModOverruledCount, 0, false, 0},   {kQualityControl, kQualityLog2Reset, true, 12},
      {kQualityWindows, 0, false, 0},      {kQualityW[0], 0, false, 0},
      {kQualityMix[0], 0, false, 0},       {kQualityW[1], 0, false, 0},
      {kQualityMix[1], 0, false, 0},
  };
  for (const Expected& entry : table) {
    uint32_t value = bench.registers.read(entry.address);
    bench.check(value == entry.value, "register 0x%03X resets to 0x%08X, expected 0x%08X", entry.address, value,
                entry.value);
  }
  // read-only registers ignore writes; RESET_REQUEST and the counters are left out
  for (const Expected& entry : table) {
    if (entry.address == kResetRequest || entry.address == kIrqStatus || entry.address == kFrameCount ||
        entry.address == kEmptyDropCount || entry.address == kOverruledCount ||
        entry.address == kModOverruledCount)
      continue;
    bench.registers.write(entry.address, 0xFFFFFFFF);
    uint32_t value = bench.registers.read(entry.address);
    uint32_t expected = entry.writable ? entry.write_mask : entry.value;
    bench.check(value == expected, "register 0x%03X reads 0x%08X after a write of all ones, expected 0x%08X",
                entry.address, value, expected);
    if (entry.writable) bench.registers.write(entry.address, entry.value);
  }

  // TIME_NOW runs at 100 MHz
  uint32_t first = bench.registers.read(kTimeNow);
  double first_ps = bench.now_ps();
  bench.run_us(10.0);
  uint32_t second = bench.registers.read(kTimeNow);
  double ticks = ((second - first) & 0xFFFFFF) * 1.0;
  double expected_ticks = (bench.now_ps() - first_ps) / 10000.0;
  bench.check(std::fabs(ticks - expected_ticks) < 20 && second <= 0xFFFFFF, "TIME_NOW advanced %.0f ticks in %.0f",
              ticks, expected_ticks);

  // addresses with no register
  for (uint16_t address : {0x01C, 0x028, 0x02C, 0x03C, 0x080, 0x084, 0x0FC, 0x300, 0x1000, 0x8000, 0xFFFC}) {
    bench.registers.write(address, 0xFFFFFFFF);
    uint32_t value = bench.registers.read(address);
    bench.check(value == 0, "unlisted address 0x%04X reads 0x%08X", address, value);
  }
  bench.check(bench.registers.read(kIrqMask) == 0, "IRQ_MASK changed by writes elsewhere");
  check_driver(bench);
}

void case_status_and_copies(Bench& bench) {
  Vtb_host& top = *bench.top;
  top.scheduler_errors = 0xA5;
  top.cutoff_miss_count = 0x1234;
  top.ready_queue_fill = 9;
  top.output_overflow = 1;
  top.event_lost = 1;
  top.timeline_offset_a = 0x800001;
  top.timeline_offset_b = 0x012345;
  top.timeline_valid_a = 1;
  top.timeline_valid_b = 0;
  top.timeline_reference = 1;
  top.timeline_outage = 1;
  top.training_status_a = 0xCAFEF00D;
  top.training_status_b = 0x600DD00D;
  top.desc_dropped_count_a = 0x00FF;
  top.desc_dropped_count_b = 0xFFFF;
  top.late_count = 0x0042;
  top.hram_ready = 0;
  top.stats_saturated = 1;
  top.link_locked_b = 0;
  bench.run_us(1.0);

  const std::pair<uint16_t, uint32_t> expected[] = {
      {kSchedulerErrors, 0xA5},       {kCutoffMissCount, 0x1234},     {kReadyQueue, 9},
      {kOutputStatus, 0x3},           {kBranchOffsetA, 0xFF800001},   {kBranchOffsetB, 0x00012345},
      {kTimelineStatus, 0xD},         {kTrainingA, 0xCAFEF00D},       {kTrainingB, 0x600DD00D},
      {kDescriptorDrops, 0xFFFF00FF}, {kLateCount, 0x42},             {kStatus, 0x4E},
  };
  for (const auto& entry : expected) {
    uint32_t value = bench.registers.read(entry.first);
    bench.check(value == entry.second, "register 0x%03X reads 0x%08X, expected 0x%08X", entry.first, value,
                entry.second);
  }

  // a link is shown locked only while its clock is alive
  bench.stop_rx(0);
  bench.run_us(3.0);
  uint32_t status = bench.registers.read(kStatus);
  bench.check((status & 0x0A) == 0, "STATUS 0x%08X with clk_rx_a stopped: ALIVE_A or LINK_LOCKED_A set", status);
  bench.start_rx(0);
  bench.run_until([&] { return bench.top->alive_a; }, 20.0);
  bench.run_us(1.0);
  status = bench.registers.read(kStatus);
  bench.check((status & 0x0A) == 0x0A, "STATUS 0x%08X after clk_rx_a returned", status);

  // every read of a copied counter shows a value at most 120 ns old
  std::vector<std::pair<double, uint32_t>> history;
  uint32_t count = 0;
  bench.on_dec_edge = [&] {
    bench.top->cutoff_miss_count = ++count & 0xFFFF;
    history.push_back({bench.now_ps(), count & 0xFFFF});
  };
  size_t from = bench.bus.size();
  std::vector<uint32_t> values;
  for (int i = 0; i < 20; ++i) values.push_back(bench.registers.read(kCutoffMissCount));
  bench.on_dec_edge = nullptr;
  size_t index = 0;
  int stale = 0;
  for (size_t i = from; i < bench.bus.size() && index < values.size(); ++i) {
    const BusAccess& access = bench.bus[i];
    if (access.write || access.address != kCutoffMissCount) continue;
    uint32_t value = values[index++];
    bool found = false;
    for (const auto& entry : history)
      if (entry.second == value && entry.first <= access.time_ps && entry.first >= access.time_ps - kCopyAgePs - 13334)
        found = true;
    if (!found && stale++ < 3)
      bench.check(false, "CUTOFF_MISS_COUNT read %u at %.3f us, not a value of the last 120 ns", value,
                  access.time_ps / 1e6);
  }
  bench.check(stale == 0, "%d reads of a copied counter older than 120 ns", stale);
  check_driver(bench);
}

// The counts are kept in clk_dec. A write sends one clear pulse there, and a
// read or a write elsewhere sends none. The bench clears its own counts on
// the pulse, as the scheduler does.
void case_overruled_count(Bench& bench) {
  Vtb_host& top = *bench.top;
  top.overruled_count_a = 0x1234;
  top.overruled_count_b = 0xFFFF;
  int pulses = 0;
  bench.on_dec_edge = [&] {
    if (!bench.top->overruled_clear) return;
    ++pulses;
    bench.top->overruled_count_a = 0;
    bench.top->overruled_count_b = 0;
  };
  bench.run_us(1.0);
  uint32_t value = bench.registers.read(kOverruledCount);
  bench.check(value == 0xFFFF1234, "OVERRULED_COUNT reads 0x%08X, expected 0xFFFF1234", value);

  bench.registers.write(kEmptyDropCount, 0);
  bench.registers.read(kOverruledCount);
  bench.run_us(1.0);
  bench.check(pulses == 0, "%d clear pulses in clk_dec without a write to OVERRULED_COUNT", pulses);

  bench.registers.write(kOverruledCount, 0x5A5A5A5A);
  bench.run_us(1.0);
  bench.check(pulses == 1, "%d clear pulses in clk_dec after one write, expected 1", pulses);
  value = bench.registers.read(kOverruledCount);
  bench.check(value == 0, "OVERRULED_COUNT reads 0x%08X after a write, expected 0", value);

  bench.registers.write(kOverruledCount, 0);
  bench.registers.write(kOverruledCount, 0);
  bench.run_us(1.0);
  bench.check(pulses == 3, "%d clear pulses in clk_dec after three writes, expected 3", pulses);
  bench.on_dec_edge = nullptr;
  check_driver(bench);
}

// The modulation overrule counts follow the same rules, with a clear of
// their own that the code overrule counts never see.
void case_mod_overruled_count(Bench& bench) {
  Vtb_host& top = *bench.top;
  top.overruled_count_a = 0x0101;
  top.overruled_count_b = 0x0202;
  top.mod_overruled_count_a = 0xFFFF;
  top.mod_overruled_count_b = 0x4321;
  int pulses = 0, code_pulses = 0;
  bench.on_dec_edge = [&] {
    if (bench.top->overruled_clear) {
      ++code_pulses;
      bench.top->overruled_count_a = 0;
      bench.top->overruled_count_b = 0;
    }
    if (!bench.top->mod_overruled_clear) return;
    ++pulses;
    bench.top->mod_overruled_count_a = 0;
    bench.top->mod_overruled_count_b = 0;
  };
  bench.run_us(1.0);
  uint32_t value = bench.registers.read(kModOverruledCount);
  bench.check(value == 0x4321FFFF, "MOD_OVERRULED_COUNT reads 0x%08X, expected 0x4321FFFF", value);

  bench.registers.write(kOverruledCount, 0);
  bench.registers.read(kModOverruledCount);
  bench.run_us(1.0);
  bench.check(pulses == 0, "%d modulation clear pulses after a write to OVERRULED_COUNT", pulses);
  bench.check(code_pulses == 1, "%d code clear pulses after a write to OVERRULED_COUNT, expected 1", code_pulses);

  bench.registers.write(kModOverruledCount, 0xFFFFFFFF);
  bench.run_us(1.0);
  bench.check(pulses == 1, "%d clear pulses in clk_dec after one write, expected 1", pulses);
  bench.check(code_pulses == 1, "a write to MOD_OVERRULED_COUNT cleared OVERRULED_COUNT");
  value = bench.registers.read(kModOverruledCount);
  bench.check(value == 0, "MOD_OVERRULED_COUNT reads 0x%08X after a write, expected 0", value);
  value = bench.registers.read(kOverruledCount);
  bench.check(value == 0, "OVERRULED_COUNT reads 0x%08X, expected 0 since its own clear", value);

  bench.registers.write(kModOverruledCount, 0);
  bench.registers.write(kModOverruledCount, 0);
  bench.run_us(1.0);
  bench.check(pulses == 3, "%d clear pulses in clk_dec after three writes, expected 3", pulses);
  bench.on_dec_edge = nullptr;
  check_driver(bench);
}

// ----------------------------------------------------------------------------
// quality report
// ----------------------------------------------------------------------------
struct QualityFrame {
  uint16_t weight;
  int modulation;
};

struct QualityReport {
  uint32_t windows = 0;
  uint32_t w = 0;
  uint32_t mix = 0;
};

// The report of one window of 2^n frames
QualityReport quality_of(const std::vector<QualityFrame>& frames, int n, uint32_t windows) {
  QualityReport report;
  uint64_t sum = 0;
  uint32_t minimum = 0xFFFF;
  uint32_t counts[4] = {0, 0, 0, 0};
  for (const QualityFrame& frame : frames) {
    sum += frame.weight;
    minimum = std::min<uint32_t>(minimum, frame.weight);
    ++counts[frame.modulation];
  }
  int shift = n > 7 ? n - 7 : 0;
  report.windows = windows;
  report.w = uint32_t(sum >> n) | minimum << 16;
  for (int m = 0; m < 4; ++m) report.mix |= (counts[m] >> shift) << (8 * m);
  return report;
}

// Frames of one branch, a few receive cycles apart
void send_quality_frames(Bench& bench, int branch, const std::vector<QualityFrame>& frames) {
  for (const QualityFrame& frame : frames) {
    auto& pulses = branch ? bench.pulse_rx_b : bench.pulse_rx_a;
    pulses.push_back([&bench, branch, frame] {
      if (branch) {
        bench.top->frame_accepted_b = 1;
        bench.top->frame_weight_b = frame.weight;
        bench.top->frame_modulation_b = uint8_t(frame.modulation);
      } else {
        bench.top->frame_accepted_a = 1;
        bench.top->frame_weight_a = frame.weight;
        bench.top->frame_modulation_a = uint8_t(frame.modulation);
      }
    });
    bench.run_until([&] { return pulses.empty(); }, 5.0);
    bench.run_sys(3 + bench.sys_cycles() % 5);
  }
  bench.run_us(1.0);
}

void check_quality(Bench& bench, int branch, const QualityReport& expected, const char* label) {
  uint32_t windows = bench.registers.read(kQualityWindows) >> (16 * branch) & 0xFFFF;
  uint32_t w = bench.registers.read(kQualityW[branch]);
  uint32_t mix = bench.registers.read(kQualityMix[branch]);
  bench.check(windows == expected.windows, "%s: branch %c windows %u, expected %u", label, "AB"[branch], windows,
              expected.windows);
  bench.check(w == expected.w, "%s: QUALITY_%c_W 0x%08X, expected 0x%08X", label, "AB"[branch], w, expected.w);
  bench.check(mix == expected.mix, "%s: QUALITY_%c_MIX 0x%08X, expected 0x%08X", label, "AB"[branch], mix,
              expected.mix);
}

std::vector<QualityFrame> quality_random(size_t count) {
  std::vector<QualityFrame> frames;
  for (size_t i = 0; i < count; ++i)
    frames.push_back({uint16_t(std::rand() & 0xFFFF), std::rand() % 4});
  return frames;
}

// Windows at n = 2, the mean's truncation, the minimum at either end, a
// window left open, and branch B kept apart from branch A
void case_quality_window(Bench& bench) {
  std::srand(7);
  bench.registers.write(kQualityControl, 2);
  bench.run_us(1.0);
  bench.check(bench.registers.read(kQualityControl) == 2, "QUALITY_CONTROL read back");

  std::vector<QualityFrame> first = {{1000, 0}, {1003, 1}, {65535, 3}, {7, 3}};
  send_quality_frames(bench, 0, first);
  check_quality(bench, 0, quality_of(first, 2, 1), "first window of A");
  check_quality(bench, 1, QualityReport{}, "branch B without frames");

  std::vector<QualityFrame> second = {{0, 2}, {1, 2}, {2, 2}, {65535, 2}};
  send_quality_frames(bench, 0, second);
  check_quality(bench, 0, quality_of(second, 2, 2), "second window of A");

  // three frames leave the report as it was
  std::vector<QualityFrame> open = {{500, 1}, {501, 1}, {502, 1}};
  send_quality_frames(bench, 0, open);
  check_quality(bench, 0, quality_of(second, 2, 2), "window of A still open");
  std::vector<QualityFrame> last = {{503, 0}};
  send_quality_frames(bench, 0, last);
  open.push_back(last[0]);
  check_quality(bench, 0, quality_of(open, 2, 3), "third window of A");

  std::vector<QualityFrame> b = quality_random(4);
  send_quality_frames(bench, 1, b);
  check_quality(bench, 1, quality_of(b, 2, 1), "first window of B");
  check_quality(bench, 0, quality_of(open, 2, 3), "A after frames of B");
  check_driver(bench);
}

// A change of n restarts the window, so the frames before it are not
// counted; n above 12 is stored as 12, and the mix is scaled above n = 7.
void case_quality_sizes(Bench& bench) {
  std::srand(11);
  uint32_t windows = 0;
  bench.registers.write(kQualityControl, 3);
  bench.run_us(1.0);
  send_quality_frames(bench, 0, quality_random(5));
  bench.registers.write(kQualityControl, 1);
  bench.run_us(1.0);
  std::vector<QualityFrame> pair = quality_random(2);
  send_quality_frames(bench, 0, pair);
  check_quality(bench, 0, quality_of(pair, 1, ++windows), "window of two after a change from n = 3");

  bench.registers.write(kQualityControl, 0);
  bench.run_us(1.0);
  for (int i = 0; i < 3; ++i) {
    std::vector<QualityFrame> one = quality_random(1);
    send_quality_frames(bench, 0, one);
    check_quality(bench, 0, quality_of(one, 0, ++windows), "window of one frame");
  }

  bench.registers.write(kQualityControl, 0xF);
  bench.check(bench.registers.read(kQualityControl) == 12, "QUALITY_CONTROL of 15 reads %u, expected 12",
              bench.registers.read(kQualityControl));

  bench.registers.write(kQualityControl, 9);
  bench.run_us(1.0);
  std::vector<QualityFrame> large;
  for (int i = 0; i < 512; ++i) large.push_back({uint16_t(40000 + (i * 37) % 997), i % 7 == 0 ? 3 : i % 3});
  send_quality_frames(bench, 0, large);
  check_quality(bench, 0, quality_of(large, 9, ++windows), "window of 512 frames");

  // a clk_sys reset returns n to its reset value and keeps the report
  bench.registers.write(kResetRequest, 0x8);
  bench.run_us(3.0);
  bench.check(bench.registers.read(kQualityControl) == kQualityLog2Reset, "QUALITY_CONTROL after a clk_sys reset");
  check_quality(bench, 0, quality_of(large, 9, windows), "report after a clk_sys reset");
  std::vector<QualityFrame> reset_window = quality_random(64);
  send_quality_frames(bench, 0, reset_window);
  check_quality(bench, 0, quality_of(reset_window, 6, ++windows), "window at the reset value");
  check_driver(bench);
}

// ----------------------------------------------------------------------------
// interrupts
// ----------------------------------------------------------------------------
void case_irq_sources(Bench& bench) {
  Vtb_host& top = *bench.top;
  // A stopped clock also hides its link lock, so both change bits rise.
  struct Source {
    uint32_t bits;
    const char* name;
    double settle_us;
    std::function<void()> fire;
  };
  const uint32_t alive_a = (1u << kIrqAliveA) | (1u << kIrqLinkA);
  const uint32_t alive_b = (1u << kIrqAliveB) | (1u << kIrqLinkB);
  const std::vector<Source> sources = {
      {1u << kIrqSchedulerError, "scheduler error flag", 0.5, [&] { top.scheduler_errors = 0x10; }},
      {1u << kIrqDescriptorDropped, "descriptor dropped A", 0.5,
       [&] { bench.pulse_rx_a.push_back([&] { top.desc_dropped_a = 1; }); }},
      {1u << kIrqDescriptorDropped, "descriptor dropped B", 0.5,
       [&] { bench.pulse_rx_b.push_back([&] { top.desc_dropped_b = 1; }); }},
      {1u << kIrqLateFrame, "late frame", 0.5, [&] { bench.pulse_sys.push_back([&] { top.late_dropped = 1; }); }},
      {1u << kIrqCaptureWritten, "capture written", 0.5,
       [&] { bench.pulse_sys.push_back([&] { top.capture_written = 1; }); }},
      {1u << kIrqCaptureDropped, "capture dropped", 0.5,
       [&] { bench.pulse_sys.push_back([&] { top.capture_dropped = 1; }); }},
      {1u << kIrqStatsSaturated, "statistics saturated", 0.5, [&] { top.stats_saturated = 1; }},
      {alive_a, "clk_rx_a stopped", 5.0, [&] { bench.stop_rx(0); }},
      {alive_a, "clk_rx_a returned", 0.5, [&] {
         bench.start_rx(0);
         bench.run_until([&] { return bench.top->alive_a; }, 100.0);
       }},
      {alive_b, "clk_rx_b stopped", 5.0, [&] { bench.stop_rx(1); }},
      {alive_b, "clk_rx_b returned", 0.5, [&] {
         bench.start_rx(1);
         bench.run_until([&] { return bench.top->alive_b; }, 100.0);
       }},
      {1u << kIrqHramDone, "HRAM command done", 0.5,
       [&] { bench.pulse_sys.push_back([&] { top.hram_command_done = 1; }); }},
      {1u << kIrqLinkA, "link A lost", 0.5, [&] { top.link_locked_a = 0; }},
      {1u << kIrqLinkA, "link A regained", 0.5, [&] { top.link_locked_a = 1; }},
      {1u << kIrqLinkB, "link B lost", 0.5, [&] { top.link_locked_b = 0; }},
      {1u << kIrqOutputError, "output overflow", 0.5, [&] { top.output_overflow = 1; }},
      {1u << kIrqOutputError, "event lost", 0.5, [&] {
         top.output_overflow = 0;
         top.event_lost = 1;
       }},
  };
  for (const Source& source : sources) {
    bench.registers.write(kIrqStatus, kIrqAll);
    bench.check(bench.registers.read(kIrqStatus) == 0, "%s: IRQ_STATUS not clear before the event", source.name);
    source.fire();
    bench.run_us(source.settle_us);
    uint32_t status = bench.registers.read(kIrqStatus);
    bench.check(status == source.bits, "%s set IRQ_STATUS to 0x%03X, expected 0x%03X", source.name, status,
                source.bits);
    bench.check(!bench.irq_low(), "%s: irq_n low with IRQ_MASK zero", source.name);
    for (int bit = 0; bit < 12; ++bit) {
      if (!(source.bits & (1u << bit))) continue;
      bench.registers.write(kIrqMask, 1u << bit);
      bench.run_sys(2);
      bench.check(bench.irq_low(), "%s: irq_n released with bit %d enabled", source.name, bit);
    }
    bench.registers.write(kIrqMask, kIrqAll & ~source.bits);
    bench.run_sys(2);
    bench.check(!bench.irq_low(), "%s: irq_n low with its bits masked", source.name);
    bench.registers.write(kIrqMask, 0);
    bench.registers.write(kIrqStatus, source.bits);
    status = bench.registers.read(kIrqStatus);
    bench.check(status == 0, "%s: IRQ_STATUS 0x%03X after its W1C", source.name, status);
  }
  top.scheduler_errors = 0;
  top.stats_saturated = 0;
  top.event_lost = 0;
  top.link_locked_a = 1;
  top.link_locked_b = 1;
  bench.run_us(1.0);
  bench.registers.write(kIrqStatus, kIrqAll);

  // levels that stay high set their bit once
  top.stats_saturated = 1;
  bench.run_us(0.5);
  bench.registers.write(kIrqStatus, kIrqAll);
  bench.run_us(0.5);
  bench.check(bench.registers.read(kIrqStatus) == 0, "STATS_SATURATED set again while its level stays high");
  check_driver(bench);
}

// A host clear and an event in the same clk_sys cycle
void case_same_cycle(Bench& bench) {
  Vtb_host& top = *bench.top;
  bench.registers.write(kIrqStatus, kIrqAll);
  bench.pulse_sys.push_back([&] { top.capture_written = 1; });
  bench.run_sys(4);
  bool armed = true;
  bench.on_sys_edge = [&] {
    if (armed && top.reg_write && top.reg_address == kIrqStatus) {
      bench.pulse_sys.push_back([&] { top.capture_written = 1; });
      armed = false;
    }
  };
  bench.registers.write(kIrqMask, 1u << kIrqCaptureWritten);
  bench.registers.write(kIrqStatus, 1u << kIrqCaptureWritten);
  bench.check(!armed, "no W1C of IRQ_STATUS seen on the register bus");
  uint32_t status = bench.registers.read(kIrqStatus);
  bench.check(status & (1u << kIrqCaptureWritten), "CAPTURE_WRITTEN lost when set in the cycle of its W1C");
  bench.check(bench.irq_low(), "irq_n released after an event in the cycle of the W1C");

  // an event and an IRQ_MASK write in the same cycle
  bench.registers.write(kIrqStatus, kIrqAll);
  bench.registers.write(kIrqMask, 0);
  armed = true;
  bench.on_sys_edge = [&] {
    if (armed && top.reg_write && top.reg_address == kIrqMask) {
      bench.pulse_sys.push_back([&] { top.capture_dropped = 1; });
      armed = false;
    }
  };
  bench.registers.write(kIrqMask, 1u << kIrqCaptureDropped);
  bench.run_sys(3);
  bench.check((bench.registers.read(kIrqStatus) & (1u << kIrqCaptureDropped)) != 0,
              "CAPTURE_DROPPED lost when set in the cycle of an IRQ_MASK write");
  bench.check(bench.irq_low(), "irq_n released with CAPTURE_DROPPED set and enabled");

  // counters written in the cycle of an increment read 1
  for (uint16_t address : {kFrameCount, kEmptyDropCount}) {
    for (int i = 0; i < 5; ++i) {
      if (address == kFrameCount) bench.pulse_sys.push_back([&] { top.frame_started = 1; });
      else bench.pulse_sys.push_back([&] { top.empty_dropped = 1; });
      bench.run_sys(3);
    }
    uint32_t value = bench.registers.read(address);
    bench.check(value == 5, "counter 0x%03X reads %u after 5 events", address, value);
    armed = true;
    bench.on_sys_edge = [&, address] {
      if (armed && top.reg_write && top.reg_address == address) {
        if (address == kFrameCount) bench.pulse_sys.push_back([&] { top.frame_started = 1; });
        else bench.pulse_sys.push_back([&] { top.empty_dropped = 1; });
        armed = false;
      }
    };
    bench.registers.write(address, 0x12345678);
    bench.run_sys(3);
    value = bench.registers.read(address);
    bench.check(value == 1, "counter 0x%03X reads %u after a write in the cycle of an increment", address, value);
    bench.registers.write(address, 0);
    bench.run_sys(3);
    bench.check(bench.registers.read(address) == 0, "counter 0x%03X not cleared by a write", address);
  }
  bench.on_sys_edge = nullptr;
  check_driver(bench);
}

// ----------------------------------------------------------------------------
// reset requests and the QSPI transaction around a sys reset
// ----------------------------------------------------------------------------
void case_reset_request_rules(Bench& bench) {
  // several domains in one write, read back while held
  size_t before = bench.resets.size();
  bench.registers.write(kResetRequest, 0x3);
  uint32_t held = bench.registers.read(kResetRequest);
  bench.check(held == 0x3, "RESET_REQUEST reads 0x%X while both receive requests are held", held);
  bench.run_us(2.0);
  int rx = 0;
  for (size_t i = before; i < bench.resets.size(); ++i)
    if (bench.resets[i].signal == kResetRxA || bench.resets[i].signal == kResetRxB) ++rx;
  bench.check(rx == 2, "one write of 0x3 gave %d receive resets", rx);
  bench.check(bench.registers.read(kResetRequest) == 0, "RESET_REQUEST not zero after the hold");

  // A second write within the 1 us hold cannot be made from the QSPI host,
  // because one write transaction lasts 1.4 us at 10 MHz, so the restart of
  // the hold is not tested here.

  // the sys request cuts its own transaction off
  size_t from = bench.bus.size();
  int id = bench.host.write(kResetRequest, {0x8, 0x0, 0xFFFFFFFF, 0xFFFFFFFF});
  bench.run_until([&] { return bench.host.done(id); }, 20.0);
  bench.run_until([&] { return !bench.top->sys_reset; }, 20.0);
  int writes = 0;
  for (size_t i = from; i < bench.bus.size(); ++i)
    if (bench.bus[i].write) ++writes;
  bench.check(writes == 1, "%d register writes from a transaction cut off by its sys reset request", writes);
  uint32_t value = bench.registers.read(kResetRequest);
  bench.check(value == 0, "RESET_REQUEST reads 0x%X after the sys reset", value);

  // a transaction running when the reset ends is ignored until CS_N rises
  bench.host.write(kResetRequest, {0x8});
  bench.run_until([&] { return bench.top->sys_reset; }, 20.0);
  std::vector<uint8_t> nibbles = {0x0, 0xB, 0x0, 0x0, 0x0, 0x0};
  int ignored = bench.host.raw(nibbles, 64, true);
  bench.run_until([&] { return bench.host.done(ignored); }, 50.0);
  bench.check(bench.registers.read(kId) == kDeviceId, "ID after a transaction that ran across the sys reset");
  check_driver(bench);
}

// The driver's HyperRAM helpers against a model of the access registers
void case_hram_helpers(Bench& bench) {
  QspiRegisters& registers = bench.registers;
  bench.check(registers.read(tb::kHramLength) == 1, "HRAM_LENGTH reset value");
  bench.check(registers.hram_write(0x600010, 0xDEADBEEF), "hram_write failed");
  uint32_t value = 0;
  bool read = registers.hram_read(0x600010, value);
  if (bench.plant == "hram_data") value ^= 1;
  bench.check(read && value == 0xDEADBEEF, "hram_read gave 0x%08X", value);
  bench.check(registers.hram_read_and_clear(0x600010, value) && value == 0xDEADBEEF,
              "hram_read_and_clear gave 0x%08X", value);
  bench.check(registers.hram_read(0x600010, value) && value == 0, "word after read-and-clear: 0x%08X", value);

  for (uint32_t k = 0; k < 64; ++k) registers.hram_write(0x1000 + 4 * k, 0xA0000000u + k * 0x01010101u);
  std::vector<uint32_t> block;
  bench.check(registers.hram_block_read(0x1000, 64, block) && block.size() == 64, "block read of 64 words failed");
  int wrong = 0;
  for (uint32_t k = 0; k < block.size(); ++k)
    if (block[k] != 0xA0000000u + k * 0x01010101u) ++wrong;
  bench.check(wrong == 0, "%d of 64 words wrong in the block read", wrong);
  bench.check(registers.hram_block_read(0x1000 + 4 * 60, 3, block) && block.size() == 3 &&
                  block[2] == 0xA0000000u + 62 * 0x01010101u,
              "block read of 3 words from word 60");
  bench.check(!registers.hram_block_read(0x1000, 65, block), "block read of 65 words accepted by the helper");
  registers.errors.clear();

  // a command written while BUSY is reported
  registers.write_burst(tb::kHramAddress, {0x0, 0x0});
  registers.write(tb::kHramCommand, tb::kHramRead);
  registers.write(tb::kHramCommand, tb::kHramRead);
  bench.check(!registers.hram_wait(), "OVERRUN not reported by hram_wait");
  registers.errors.clear();
  registers.write(tb::kHramCommand, tb::kHramOverrun);
  uint32_t command = 0;
  bench.check(registers.hram_wait(&command) && !(command & tb::kHramOverrun), "OVERRUN not cleared by its W1C");
  check_driver(bench);
}

void case_address_wrap(Bench& bench) {
  std::vector<uint32_t> words = bench.registers.read_burst(0xFFFC, 2);
  bench.check(words.size() == 2 && words[0] == 0 && words[1] == kDeviceId,
              "read burst from 0xFFFC gave 0x%08X 0x%08X", words.size() > 0 ? words[0] : 0,
              words.size() > 1 ? words[1] : 0);
  size_t from = bench.bus.size();
  bench.registers.write_burst(0xFFFC, {0x1, 0x2});
  bench.run_sys(5);
  std::vector<BusAccess> writes = writes_since(bench, from);
  bench.check(writes.size() == 2 && writes[0].address == 0xFFFC && writes.back().address == 0x0000,
              "write burst from 0xFFFC did not wrap to 0x0000");
  check_driver(bench);
}

// ----------------------------------------------------------------------------
// lost PLL lock
// ----------------------------------------------------------------------------
void case_pll_lost(Bench& bench) {
  bench.check((bench.registers.read(kStatus) & 1) == 0, "PLL_LOST set after power-up");

  // The model drops LOCK when the reference period moves by more than 1 %.
  bench.set_reference_period(40000.0 * 1.02);
  bool lost = bench.run_until([&] { return !bench.top->pll_locked; }, 20.0);
  bench.check(lost, "LOCK did not fall after a 2 %% step of the reference period");
  bench.check(bench.run_until([&] { return bench.top->sys_reset; }, 1.0), "no clk_sys reset on the loss of lock");
  bool up = bench.run_until([&] { return bench.top->pll_locked && !bench.top->sys_reset; }, 50.0);
  bench.check(up, "clk_sys not out of reset 50 us after the loss of lock");
  bench.run_us(1.0);
  bench.check(bench.top->pll_lost, "pll_lost clear after the loss of lock");
  uint32_t status = bench.registers.read(kStatus);
  bench.check(status & 1, "STATUS 0x%08X after a loss of lock: PLL_LOST clear", status);

  // kept through a clk_sys reset, cleared by the board reset
  bench.registers.write(kResetRequest, 8);
  bench.run_until([&] { return bench.top->sys_reset; }, 10.0);
  bench.run_until([&] { return !bench.top->sys_reset; }, 10.0);
  bench.run_us(0.5);
  status = bench.registers.read(kStatus);
  bench.check(status & 1, "STATUS 0x%08X after a clk_sys reset request: PLL_LOST cleared", status);
  bench.top->reset_n = 0;
  bench.run_us(1.0);
  bench.top->reset_n = 1;
  up = bench.run_until([&] { return !bench.top->sys_reset && bench.top->alive_a && bench.top->alive_b; }, 100.0);
  bench.check(up, "clk_sys not out of reset 100 us after the board reset");
  status = bench.registers.read(kStatus);
  bench.check((status & 1) == 0, "STATUS 0x%08X after the board reset: PLL_LOST still set", status);
  check_driver(bench);
}

// ----------------------------------------------------------------------------
// receive reset requested while that receive clock is stopped
// ----------------------------------------------------------------------------
// Rising clk_rx_a edges that find rx_a_reset_request high, until the
// request falls or the time runs out
int request_edges(Bench& bench, double timeout_us) {
  double limit = bench.now_ps() + timeout_us * 1e6;
  int edges = 0;
  bool clock = bench.top->clk_rx_a;
  while (bench.now_ps() < limit && bench.top->rx_a_reset_request) {
    bench.step();
    if (bench.top->clk_rx_a && !clock && bench.top->rx_a_reset_request) ++edges;
    clock = bench.top->clk_rx_a;
  }
  return edges;
}

void case_rx_request_while_stopped(Bench& bench) {
  // The domain's reset_sync needs the request on two rising edges, so every
  // case below wants at least three after the clock returns.
  // The stops of 0.90 to 1.14 us straddle the clock monitor's 1 us, with
  // the request starting in the cycle that the clock stops.
  std::vector<double> stops_us = {3.0, 0.5};
  for (int step = 0; step <= 24; ++step) stops_us.push_back(0.90 + 0.01 * step);
  for (double stop_us : stops_us) {
    bench.run_until([&] { return !bench.top->rx_a_reset_request && bench.top->alive_a; }, 100.0);
    bench.run_us(2.0);
    int id = bench.host.write(kResetRequest, {1});
    if (stop_us < 2.0 && stop_us != 0.5) {
      // the clock stops in the cycle that the request starts
      bench.run_until([&] { return bench.top->rx_a_reset_request != 0; }, 20.0);
      bench.stop_rx(0);
    } else {
      bench.stop_rx(0);
    }
    double stopped_at = bench.now_ps();
    bench.run_until([&] { return bench.host.done(id); }, 20.0);
    bench.run_until([&] { return bench.now_ps() >= stopped_at + stop_us * 1e6; }, 20.0);
    bench.start_rx(0);
    int edges = request_edges(bench, 100.0);
    bench.check(edges >= 3, "clk_rx_a stopped %.2f us around a reset request: %d edges saw the request after it returned",
                stop_us, edges);
  }
  check_driver(bench);
}

struct Case {
  const char* name;
  void (*run)(Bench&);
};

const Case kCases[] = {
    {"identity", case_identity},
    {"burst", case_burst},
    {"partial_word", case_partial_word},
    {"unknown_command", case_unknown_command},
    {"irq_mask", case_irq_mask},
    {"reset_requests", case_reset_requests},
    {"access_after_sys_reset", case_access_after_sys_reset},
    {"first_sample_after_sys_reset", case_first_sample_after_sys_reset},
    {"stopped_rx_snapshot", case_stopped_rx_snapshot},
    {"device_registers", case_device_registers},
    {"status_and_copies", case_status_and_copies},
    {"overruled_count", case_overruled_count},
    {"mod_overruled_count", case_mod_overruled_count},
    {"quality_window", case_quality_window},
    {"quality_sizes", case_quality_sizes},
    {"irq_sources", case_irq_sources},
    {"same_cycle", case_same_cycle},
    {"reset_request_rules", case_reset_request_rules},
    {"address_wrap", case_address_wrap},
    {"hram_helpers", case_hram_helpers},
    {"pll_lost", case_pll_lost},
    {"rx_request_while_stopped", case_rx_request_while_stopped},
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string only, plant;
  uint64_t seed = 1;
  QspiTiming timing;
  for (int i = 1; i < argc; ++i) {
    if (!std::strncmp(argv[i], "+case=", 6)) only = argv[i] + 6;
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = std::strtoull(argv[i] + 6, nullptr, 0);
    if (!std::strncmp(argv[i], "+plant=", 7)) plant = argv[i] + 7;
    if (!std::strncmp(argv[i], "+board_delay_ns=", 16))
      timing.target_delay_max_ps = int64_t(std::atof(argv[i] + 16) * 1000);
    if (!std::strncmp(argv[i], "+sclk_high_ns=", 14)) timing.sclk_high_ps = int64_t(std::atof(argv[i] + 14) * 1000);
    if (!std::strncmp(argv[i], "+sclk_low_ns=", 13)) timing.sclk_low_ps = int64_t(std::atof(argv[i] + 13) * 1000);
  }

  int passed = 0, failed = 0, run = 0;
  int64_t worst_valid = 0, worst_hold = std::numeric_limits<int64_t>::max();
  for (const Case& test : kCases) {
    if (!only.empty() && only != test.name) continue;
    ++run;
    uint64_t name_hash = std::hash<std::string>()(test.name);
    timing.seed = seed * 1000 + name_hash;
    Bench bench(seed + name_hash, timing);
    bench.plant = plant;
    try {
      bench.start();
      test.run(bench);
    } catch (const CaseAbort&) {
    }
    check_driver(bench);
    if (bench.failed == 0 && bench.passed == 0) bench.check(false, "case made no checks");
    worst_valid = std::max(worst_valid, bench.host.worst_valid_ps);
    worst_hold = std::min(worst_hold, bench.host.worst_hold_ps);
    std::printf("%s %-26s %5d checks, %4d failed, %8.1f us simulated\n", bench.failed ? "FAIL" : "PASS", test.name,
                bench.passed + bench.failed, bench.failed, bench.now_ps() / 1e6);
    for (const std::string& message : bench.messages) std::printf("    %s\n", message.c_str());
    std::fflush(stdout);
    (bench.failed ? failed : passed) += 1;
  }
  if (run == 0) {
    std::printf("host-unit: no case named %s\n", only.c_str());
    return 1;
  }
  std::printf("read data at the host's pins: valid %.1f ns after SCLK falls (limit %.1f), held %.1f ns after the next "
              "fall (limit %.1f)\n", worst_valid / 1000.0, timing.target_valid_ps / 1000.0, worst_hold / 1000.0,
              timing.target_hold_ps / 1000.0);
  std::printf("host-unit: %d of %d cases passed, SCLK high %.1f ns and low %.1f ns\n", passed, run,
              timing.sclk_high_ps / 1000.0, timing.sclk_low_ps / 1000.0);
  return failed ? 1 : 0;
}
