// ============================================================================
// stats_bench.h
// Clocks, sources and HyperRAM model around statistics
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vstatistics.h"
#include "verilated.h"

#ifndef BIN_WIDTH
#define BIN_WIDTH 18
#endif

namespace stats_tb {

// ----------------------------------------------------------------------------
// histograms and map
// ----------------------------------------------------------------------------
constexpr int kBinWidth = BIN_WIDTH;
constexpr uint32_t kHalfScale = 1u << (kBinWidth - 1);
constexpr uint32_t kBinMax = (1u << kBinWidth) - 1;
constexpr int kHistograms = 6;
constexpr int kWindowed = 5;
constexpr int kBins[kHistograms] = {16, 16, 16, 8, 64, 32};
constexpr int kResetShift[kHistograms] = {0, 0, 0, 0, 3, 0};
constexpr int kLlrA = 0;
constexpr int kLlrB = 1;
constexpr int kIterations = 2;
constexpr int kOutcome = 3;
constexpr int kSyndrome = 4;
constexpr int kProfile = 5;

constexpr uint32_t kTotalsBase = 0x600000;
constexpr uint32_t kTotalsStride = 0x100;

constexpr uint16_t kBlock = 0x100;
constexpr uint16_t kStatsControl = kBlock + 0x080;
constexpr uint16_t kStatsStatus = kBlock + 0x084;
constexpr uint16_t kStatsCodeSelect = kBlock + 0x088;
constexpr uint32_t kEnable = 1u << 0;
constexpr uint32_t kDrain = 1u << 1;
constexpr uint32_t kDrainBusy = 1u << 0;
inline uint16_t hist_offset(int h) { return uint16_t(kBlock + 0x10 * h); }
inline uint16_t hist_shift(int h) { return uint16_t(kBlock + 0x10 * h + 4); }
inline uint16_t hist_bins(int h) { return uint16_t(kBlock + 0x10 * h + 8); }
inline uint32_t total_saturated(int h) { return 1u << (8 + h); }
inline uint32_t bin_overflow(int h) { return 1u << (16 + h); }
inline uint32_t rx_reset_loss(int branch) { return 1u << (24 + branch); }

struct Window {
  int offset = 0;
  int shift = 0;
  int bins = 16;
  int bin(int value) const;
};

// ----------------------------------------------------------------------------
// stimulus
// ----------------------------------------------------------------------------
struct Symbol {
  int llr[8];
  int gap = 2;  // idle rx cycles before the symbol
};

struct Event {
  int code = 0;
  int modulation = 0;
  int outcome = 0;
  bool decoded = true;
  int iterations = 8;
  bool syndrome_a_valid = true;
  int syndrome_a = 0;
  bool syndrome_b_valid = true;
  int syndrome_b = 0;
  bool capture_dropped = false;
  int gap = 0;  // idle dec cycles before the event
  uint64_t pack() const;
};

struct Counts {
  std::array<std::vector<uint64_t>, kHistograms> value;
  Counts();
  uint64_t sum(int h) const;
};

// Profile totals of one event: bin 4 x {modulation, code} + kind, with the
// data count in kind 0 and first decode, retry or loss in kinds 1 to 3
void count_profile(const Event& event, Counts& counts, int sign);

// ----------------------------------------------------------------------------
// clocks
// ----------------------------------------------------------------------------
enum Domain { kRxA, kRxB, kDec, kSys, kDomains };

struct Clock {
  double period_ps = 10000.0;
  double next_edge_ps = 0.0;
  bool level = false;
  bool running = true;
  uint64_t cycles = 0;
};

// ----------------------------------------------------------------------------
// HyperRAM RMW port model
// ----------------------------------------------------------------------------
struct RmwRecord {
  int histogram;
  int bin;
  uint32_t addend;
  uint64_t accept_cycle;
  uint64_t done_cycle;
  double accept_ps;
  bool saturated;
  double done_ps;
};

enum class Service { kFixed, kRandom, kStalled };

// ----------------------------------------------------------------------------
// bench
// ----------------------------------------------------------------------------
struct CaseAbort {};

class Bench {
 public:
  Bench(uint64_t seed, bool random_init);
  // Runs the reset of every domain
  void start();
  ~Bench();

  // results
  void check(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4)));
  int passed = 0;
  int failed = 0;
  std::vector<std::string> messages;

  // time
  double now_ps() const { return now_ps_; }
  uint64_t cycles(Domain domain) const { return clock_[domain].cycles; }
  void step();
  void run_sys(uint64_t count);
  void run_us(double microseconds);
  bool run_until(const std::function<bool()>& condition, double timeout_us);
  void set_clock(Domain domain, double frequency_mhz, double ppm = 0.0);
  void stop_clock(Domain domain);
  void start_clock(Domain domain);

  // register bus
  void reg_write(uint16_t address, uint32_t data);
  uint32_t reg_read(uint16_t address);
  // Issues a write in the same sys cycle as the next rmw_done
  void reg_write_at_done(uint16_t address, uint32_t data);
  void set_window(int histogram, int offset, int shift);
  void set_code_select(uint32_t code);
  bool drain(double timeout_us = 5000.0);

  // receive sources
  void send_symbols(int branch, const std::vector<Symbol>& symbols);
  void send_symbols(int branch, std::function<bool(Symbol&)> generator);
  bool llr_idle(int branch) const;
  // A symbol was presented in the rx cycle that has just begun
  bool symbol_this_cycle(int branch) const {
    return rx_[branch].last_cycle == int64_t(clock_[branch == 0 ? kRxA : kRxB].cycles);
  }
  void reset_rx(int branch, int cycles);
  std::array<Counts, 2> llr_sent;       // per branch, per copy bin merged into the branch
  std::array<Counts, 2> llr_ambiguous;  // events in flight at a reset, possibly lost
  std::array<std::array<std::vector<uint64_t>, 4>, 2> copy_sent;  // [branch][copy][bin]
  std::vector<double> probe_times;  // time of each event of the probe, ps
  int probe_branch = -1, probe_copy = -1, probe_bin = -1;
  bool llr_during_reset = false;  // drive symbols while the rx reset is high

  // codeword events
  void send_events(const std::vector<Event>& events);
  bool events_idle() const { return event_queue_.empty(); }
  void reset_dec(int cycles);
  Counts event_sent;
  Counts event_ambiguous;
  uint64_t events_accepted = 0;
  uint64_t capture_dropped_sent = 0;
  uint64_t capture_dropped_pulses = 0;
  bool event_lost() const { return bool(top_->event_lost) != (plant == "lost"); }

  // sys domain
  void reset_sys(int cycles, int ready_delay);
  void set_alive(int branch, bool alive) { alive_[branch] = alive; }
  bool irq() const { return bool(top_->irq_saturated) != (plant == "irq"); }

  // HyperRAM model
  Service service = Service::kFixed;
  int service_cycles = 40;
  int service_min = 19;
  int service_max = 442;
  bool ready_while_busy = false;
  std::array<std::vector<uint64_t>, kHistograms> totals;
  std::vector<RmwRecord> rmws;
  uint64_t rmw_count() const { return rmws.size(); }
  bool rmw_idle() const { return !busy_ && !top_->rmw_valid; }

  // checks
  // Histograms in loose_mask may lose up to extra_loss events in all beyond
  // the ones marked ambiguous; the others must match exactly.
  // Histograms in skip_mask are not checked.
  void check_totals(const char* label, unsigned loose_mask = 0, uint64_t extra_loss = 0, unsigned skip_mask = 0);
  Counts settled_llr(int branch) const;
  Counts settled_events() const;
  void check_status(const char* label, uint32_t expected, uint32_t mask);
  Window window[kHistograms];
  uint32_t code_select = 0;

  // planted faults of the bench itself
  std::string plant;

 private:
  void edge(Domain domain);
  void rx_cycle(int branch);
  void dec_cycle();
  void sys_cycle_sample();
  void sys_cycle_drive();
  void mark_ambiguous_rx(int branch);
  void count_symbol(int branch, const Symbol& symbol);
  void count_event(const Event& event, Counts& counts, int sign);
  void service_rmw();
  void forget_totals();

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vstatistics> top_;
  std::mt19937_64 rng_;
  double now_ps_ = 0.0;
  std::array<Clock, kDomains> clock_;

  // receive sources
  struct RxSource {
    std::deque<Symbol> queue;
    std::function<bool(Symbol&)> generator;
    Symbol next{};
    bool has_next = false;
    int64_t last_cycle = -100;
    int reset_cycles = 0;
    bool in_reset = false;
    std::deque<std::pair<uint64_t, Symbol>> recent;
  };
  std::array<RxSource, 2> rx_;

  // event source
  std::deque<Event> event_queue_;
  int64_t last_event_cycle_ = -100;
  int dec_reset_cycles_ = 0;
  std::deque<std::pair<uint64_t, Event>> recent_events_;

  // sys
  struct RegisterOperation {
    bool write;
    uint16_t address;
    uint32_t data;
    bool at_done;
  };
  std::deque<RegisterOperation> register_queue_;
  bool read_pending_ = false;
  uint64_t read_cycle_ = 0;
  bool read_done_ = false;
  uint32_t read_data_ = 0;
  int sys_reset_cycles_ = 0;
  uint64_t at_done_deadline_ = 0;
  int ready_countdown_ = 0;
  bool alive_[2] = {true, true};

  // RMW port
  bool busy_ = false;
  int countdown_ = 0;
  RmwRecord current_{};
  bool last_valid_ = false;
  bool last_ready_ = false;
  uint32_t last_address_ = 0;
  uint32_t last_addend_ = 0;
  int stability_errors_ = 0;
  uint64_t symbols_counted_ = 0;
};

}  // namespace stats_tb
