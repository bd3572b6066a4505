// ============================================================================
// stats_tb.cpp
// Statistics unit test cases
// ============================================================================

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "stats_bench.h"

using namespace stats_tb;

namespace {

// Take wait bound of the specification's flush service table (64 bins x 3 + 2
// rx cycles), plus the read pointer synchronizer and the pipeline.
constexpr double kTakeWaitPs = (64 * 3 + 2 + 3 + 4) * 10000.0 * 1.0001;
constexpr int kFillBins[14] = {0, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14};

std::mt19937_64 g_random;
uint64_t g_seed = 1;
std::string g_plant;
bool g_random_init = true;

int random_int(int low, int high) { return low + int(g_random() % uint64_t(high - low + 1)); }

int signed_llr(int magnitude) { return (magnitude && (g_random() & 1)) ? -magnitude : magnitude; }

Symbol symbol_of(const int (&magnitude)[8], int gap = 2) {
  Symbol symbol;
  for (int k = 0; k < 8; ++k) symbol.llr[k] = signed_llr(magnitude[k]);
  symbol.gap = gap;
  return symbol;
}

Symbol symbol_all(int magnitude, int gap = 2) {
  int values[8];
  for (int& value : values) value = magnitude;
  return symbol_of(values, gap);
}

Symbol symbol_random(int gap) {
  int values[8];
  for (int& value : values) value = random_int(0, 15);
  return symbol_of(values, gap);
}

Event event_random(int gap) {
  Event event;
  event.outcome = random_int(0, 4);
  event.code = random_int(0, 1);
  event.modulation = event.outcome == 4 ? 0 : random_int(0, 3);
  event.decoded = event.outcome != 4 && random_int(0, 9) != 0;
  event.iterations = event.decoded ? random_int(1, 24) : 0;
  event.syndrome_a_valid = random_int(0, 3) != 0;
  event.syndrome_a = random_int(0, 511);
  event.syndrome_b_valid = random_int(0, 3) != 0;
  event.syndrome_b = random_int(0, 511);
  event.capture_dropped = event.outcome == 3 && random_int(0, 1);
  event.gap = gap;
  return event;
}

// Counted generator of symbols
std::function<bool(Symbol&)> counted(uint64_t count, std::function<Symbol(uint64_t)> make) {
  auto index = std::make_shared<uint64_t>(0);
  return [=](Symbol& symbol) {
    if (*index >= count) return false;
    symbol = make((*index)++);
    return true;
  };
}

bool wait_quiet(Bench& bench, double timeout_us = 20000.0) {
  bool idle = bench.run_until(
      [&] { return bench.llr_idle(0) && bench.llr_idle(1) && bench.events_idle(); }, timeout_us);
  bench.check(idle, "sources still busy after %.0f us", timeout_us);
  bench.run_us(5.0);
  return idle;
}

// Waits until no RMW has been requested or served for quiet_us
void wait_flushes(Bench& bench, double quiet_us = 20.0, double timeout_us = 20000.0) {
  double limit = bench.now_ps() + timeout_us * 1e6;
  while (bench.now_ps() < limit) {
    uint64_t before = bench.rmw_count();
    bench.run_us(quiet_us);
    if (bench.rmw_count() == before && bench.rmw_idle()) return;
  }
  bench.check(false, "RMW requests still running after %.0f us", timeout_us);
}

int threshold_flushes(const Bench& bench, int histogram) {
  int count = 0;
  for (const RmwRecord& record : bench.rmws)
    if (record.histogram == histogram && record.addend >= kHalfScale) ++count;
  return count;
}

// ----------------------------------------------------------------------------
// registers
// ----------------------------------------------------------------------------
void case_registers(Bench& bench) {
  for (int h = 0; h < kHistograms; ++h) {
    bench.check(bench.reg_read(hist_offset(h)) == 0, "HIST_OFFSET(%d) reset value", h);
    bench.check(bench.reg_read(hist_shift(h)) == uint32_t(kResetShift[h]), "HIST_SHIFT(%d) reset value", h);
    bench.check(bench.reg_read(hist_bins(h)) == uint32_t(kBins[h]), "HIST_BINS(%d) reads %u", h,
                bench.reg_read(hist_bins(h)));
  }
  bench.check((bench.reg_read(kStatsControl) & kEnable) == kEnable, "STATS_CONTROL.ENABLE reset value");
  bench.check(bench.reg_read(kStatsCodeSelect) == 0, "STATS_CODE_SELECT reset value");
  bench.check_status("reset", 0, 0xFFFFFFFF);

  for (int h = 0; h < kHistograms; ++h) {
    bench.reg_write(hist_offset(h), 0xFFFFFFFF);
    bench.reg_write(hist_shift(h), 0xFFFFFFFF);
    bench.reg_write(hist_bins(h), 0);
    uint32_t offset = bench.reg_read(hist_offset(h));
    uint32_t shift = bench.reg_read(hist_shift(h));
    uint32_t bins = bench.reg_read(hist_bins(h));
    // the profile totals have no window
    uint32_t offset_ones = h < kWindowed ? 0xFFFF : 0;
    uint32_t shift_ones = h < kWindowed ? 0xF : 0;
    bench.check(offset == offset_ones, "HIST_OFFSET(%d) reads 0x%08X after writing all ones", h, offset);
    bench.check(shift == shift_ones, "HIST_SHIFT(%d) reads 0x%08X after writing all ones", h, shift);
    bench.check(bins == uint32_t(kBins[h]), "HIST_BINS(%d) changed by a write to 0x%08X", h, bins);
    if (h == kProfile) continue;
    bench.reg_write(hist_offset(h), 0x1230 + h);
    bench.check(bench.reg_read(hist_offset(h)) == uint32_t(0x1230 + h), "HIST_OFFSET(%d) read back", h);
  }
  for (int h = 0; h < kWindowed; ++h) {
    bench.reg_write(hist_offset(h), 0);
    bench.reg_write(hist_shift(h), uint32_t(kResetShift[h]));
  }
  bench.reg_write(kStatsControl, 0);
  bench.check((bench.reg_read(kStatsControl) & kEnable) == 0, "STATS_CONTROL.ENABLE cleared by a write");
  bench.reg_write(kStatsControl, kEnable);
  bench.check((bench.reg_read(kStatsControl) & kEnable) == kEnable, "STATS_CONTROL.ENABLE set by a write");
  bench.reg_write(kStatsStatus, 0xFFFFFFFF);
  bench.check_status("after a write of all ones", 0, 0xFFFFFFFF);
  bench.reg_write(kStatsCodeSelect, 0xFFFFFFFF);
  uint32_t code_select = bench.reg_read(kStatsCodeSelect);
  bench.check(code_select == 0xF, "STATS_CODE_SELECT reads 0x%08X after writing all ones", code_select);
  bench.reg_write(kStatsCodeSelect, 1);
  bench.check(bench.reg_read(kStatsCodeSelect) == 1, "STATS_CODE_SELECT read back");
  bench.check((bench.reg_read(kStatsControl) & kEnable) == kEnable, "STATS_CONTROL changed by STATS_CODE_SELECT");
  bench.reg_write(kStatsCodeSelect, 0);

  // addresses that are not the block's, or not listed in it
  std::vector<uint16_t> unlisted = {0x10C, 0x11C, 0x12C, 0x13C, 0x14C, 0x15C, 0x160,
                                    0x170, 0x17C, 0x18C, 0x000, 0x004, 0x0FC, 0x190, 0x194,
                                    0x1BC, 0x1C0, 0x200, 0x2FC, 0x300, 0xFFFC};
  for (uint16_t address : unlisted) {
    bench.reg_write(address, 0xFFFFFFFF);
    uint32_t value = bench.reg_read(address);
    bench.check(value == 0, "address 0x%04X reads 0x%08X, expected 0", address, value);
  }
  for (int h = 0; h < kHistograms; ++h) {
    bench.check(bench.reg_read(hist_offset(h)) == 0, "HIST_OFFSET(%d) changed by a write elsewhere", h);
    bench.check(bench.reg_read(hist_shift(h)) == uint32_t(kResetShift[h]), "HIST_SHIFT(%d) changed by a write elsewhere", h);
  }
  bench.check(bench.reg_read(kStatsCodeSelect) == 0, "STATS_CODE_SELECT changed by a write elsewhere");
  bench.check_status("after writes elsewhere", 0, 0xFFFFFFFF);
}

// ----------------------------------------------------------------------------
// window
// ----------------------------------------------------------------------------
void case_window(Bench& bench) {
  bench.set_window(kLlrA, 5, 1);
  bench.set_window(kLlrB, 0, 2);
  bench.set_window(kIterations, 2, 0);
  bench.set_window(kOutcome, 1, 0);
  bench.set_window(kSyndrome, 100, 2);
  bench.run_us(10.0);

  for (int branch = 0; branch < 2; ++branch) {
    std::vector<Symbol> symbols;
    for (int i = 0; i < 400; ++i) symbols.push_back(symbol_random(random_int(2, 5)));
    bench.send_symbols(branch, symbols);
  }
  // Codeword events come once per codeword, so they are spaced here to leave
  // the codeword bins free cycles for their takes.
  std::vector<Event> events;
  for (int i = 0; i < 600; ++i) {
    Event event = event_random(random_int(30, 60));
    event.decoded = event.outcome != 4;
    event.iterations = random_int(0, 40);
    events.push_back(event);
  }
  // both ends of the syndrome window
  for (int weight : {0, 50, 99, 100, 103, 104, 352, 353, 354, 355, 356, 500, 511}) {
    Event event;
    event.syndrome_a = weight;
    event.syndrome_b = 511 - weight;
    events.push_back(event);
  }
  bench.send_events(events);
  wait_quiet(bench);
  bench.drain();
  bench.check_totals("window");
}

// The syndrome window at its reset shift, where weights from 504 share the
// last bin, then at shift 4, where the rate-3/4 range 0 to 576 fills bins 0
// to 36.
void case_syndrome_range(Bench& bench) {
  const int weights[] = {0, 1, 7, 8, 383, 384, 385, 503, 504, 511, 512, 575, 576};
  for (int code = 0; code < 2; ++code) {
    if (code == 1) {
      bench.set_code_select(1);
      bench.set_window(kSyndrome, 0, 4);
      bench.run_us(10.0);
    }
    std::vector<Event> events;
    for (int weight : weights) {
      Event event;
      event.code = code;
      event.syndrome_a = weight;
      event.syndrome_b = 576 - weight;
      event.gap = 30;
      events.push_back(event);
    }
    for (int i = 0; i < 200; ++i) {
      Event event = event_random(random_int(30, 60));
      event.code = code;
      event.syndrome_a = random_int(0, 576);
      event.syndrome_b = random_int(0, 576);
      events.push_back(event);
    }
    bench.send_events(events);
    wait_quiet(bench);
    bench.drain();
    bench.check_totals(code ? "syndrome weights 0 to 576 at shift 4" : "syndrome weights 0 to 576 at shift 3");
  }
}

// Events of both codes under each selection. The selection changes only
// while no event is in flight.
void case_code_select(Bench& bench) {
  for (uint32_t selection : {0u, 1u, 5u, 0u}) {
    bench.set_code_select(selection);
    bench.run_us(5.0);
    std::vector<Event> events;
    for (int i = 0; i < 400; ++i) {
      Event event = event_random(random_int(20, 40));
      event.code = random_int(0, 1);
      event.syndrome_a = random_int(0, event.code ? 576 : 384);
      event.syndrome_b = random_int(0, event.code ? 576 : 384);
      events.push_back(event);
    }
    bench.send_events(events);
    wait_quiet(bench);
    bench.drain();
    char label[48];
    std::snprintf(label, sizeof label, "STATS_CODE_SELECT %u", selection);
    bench.check_totals(label);
  }
  bench.check_status("code select", 0, 0xFFFFFFFF);
}

// ----------------------------------------------------------------------------
// codeword histograms
// ----------------------------------------------------------------------------
void case_codeword_histograms(Bench& bench) {
  std::vector<Event> events;
  for (int i = 0; i < 3000; ++i) {
    Event event = event_random(random_int(0, 24));
    if (random_int(0, 9) < 7) event.outcome = 0;
    if (event.outcome == 3) event.capture_dropped = random_int(0, 1);
    events.push_back(event);
  }
  bench.send_events(events);
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check(!bench.event_lost(), "event_lost set at %llu events", (unsigned long long)bench.events_accepted);
  bench.check(bench.capture_dropped_pulses == bench.capture_dropped_sent,
              "capture_dropped_busy pulsed %llu times for %llu events with capture_dropped",
              (unsigned long long)bench.capture_dropped_pulses, (unsigned long long)bench.capture_dropped_sent);
  if (kBinWidth < 12)
    bench.check(threshold_flushes(bench, kOutcome) >= 1, "no outcome bin flushed at half scale before the drain");
  bench.drain();
  bench.check_totals("codeword histograms");
  bench.check_status("codeword histograms", 0, 0xFFFFFFFF);
}

// ----------------------------------------------------------------------------
// bin pipeline hazards
// ----------------------------------------------------------------------------
void case_bypass_back_to_back(Bench& bench) {
  for (int branch = 0; branch < 2; ++branch) {
    std::vector<Symbol> symbols;
    for (int gap : {2, 2, 2, 3, 2, 4, 2, 5, 2, 2}) symbols.push_back(symbol_all(7, gap));
    // LLRs k and k + 4 in one bin, the copies in different bins
    for (int i = 0; i < 40; ++i) symbols.push_back(symbol_of({1, 2, 3, 4, 1, 2, 3, 4}, random_int(2, 3)));
    bench.send_symbols(branch, symbols);
  }
  wait_quiet(bench);
  bench.drain();
  bench.check_totals("stats_bypass_back_to_back");
}

void case_second_bypass(Bench& bench) {
  // Symbols every third cycle with every LLR in one bin, so LLR k + 4 of a
  // symbol and LLR k of the next reach the same copy two cycles apart, the
  // hazard that the second bypass register covers (specification 10.10).
  for (int branch = 0; branch < 2; ++branch) {
    std::vector<Symbol> symbols;
    for (int i = 0; i < 24; ++i) symbols.push_back(symbol_all(5 + branch, 2));
    bench.send_symbols(branch, symbols);
  }
  wait_quiet(bench);
  bench.drain();
  bench.check_totals("stats_no_second_bypass");
}

void case_take_behind_increment(Bench& bench) {
  // every LLR in one bin: each threshold take issues in the free cycle after
  // an increment of the same bin
  // A take carries the increments that arrive before it, up to 8 here, so
  // every copy crosses half scale exactly three times.
  uint64_t crossings = 3;
  uint64_t symbols = crossings * (kHalfScale / 2 + 8);
  bench.send_symbols(0, counted(symbols, [](uint64_t) { return symbol_all(9, 2); }));
  bench.send_symbols(1, counted(symbols, [](uint64_t i) { return symbol_all(12, i % 2 ? 2 : 3); }));
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check(threshold_flushes(bench, kLlrA) == int(4 * crossings), "%d threshold flushes of branch A, expected %llu",
              threshold_flushes(bench, kLlrA), (unsigned long long)(4 * crossings));
  for (const RmwRecord& record : bench.rmws)
    bench.check(record.addend <= kHalfScale + 8, "threshold take of histogram %d bin %d carried %u events", record.histogram,
                record.bin, record.addend);
  bench.drain();
  bench.check_totals("stats_take_behind_increment");
}

void case_increment_behind_take(Bench& bench) {
  // drain takes of a bin followed by increments of it in the next cycle
  bench.send_symbols(0, counted(4000, [](uint64_t) { return symbol_all(2, 2); }));
  bench.send_symbols(1, counted(4000, [](uint64_t i) { return symbol_all(int(i / 500) % 16, 2); }));
  for (int i = 0; i < 12; ++i) {
    bench.run_sys(uint64_t(random_int(50, 400)));
    bench.drain();
  }
  wait_quiet(bench);
  bench.drain();
  bench.check_totals("stats_increment_behind_take");
  bench.check_status("stats_increment_behind_take", 0, 0xFFFFFFFF);
}

// ----------------------------------------------------------------------------
// flush FIFO credit and take latency
// ----------------------------------------------------------------------------
void case_flush_credit(Bench& bench) {
  if (kBinWidth > 10) return;
  // Blocks of 64 symbols with every LLR in one bin, the bin rotating over
  // three, so each copy's bin takes exactly half scale per block and a bin
  // left waiting for a FIFO entry gets no further events.
  bench.service = Service::kStalled;
  const uint64_t block = kHalfScale / 2;
  uint64_t symbols = block * 129;  // 516 threshold takes
  bench.send_symbols(0, counted(symbols, [=](uint64_t i) { return symbol_all(3 + int(i / block) % 3, 2); }));
  wait_quiet(bench, 50000.0);
  bench.run_us(50.0);
  bench.check(bench.rmw_count() == 0, "RMW accepted while the port was stalled");
  bench.check_status("stalled, FIFO full", 0, bin_overflow(kLlrA));

  bench.service = Service::kFixed;
  bench.service_cycles = 20;
  wait_flushes(bench);
  bench.check(threshold_flushes(bench, kLlrA) == 516, "%d threshold flushes, expected 516",
              threshold_flushes(bench, kLlrA));
  for (const RmwRecord& record : bench.rmws)
    bench.check(record.addend == kHalfScale, "flush of bin %d carried %u events", record.bin, record.addend);
  bench.drain();
  bench.check_totals("stats_flush_credit");
  bench.check_status("stats_flush_credit", 0, 0xFFFFFFFF);
}

void case_take_latency(Bench& bench) {
  if (kBinWidth > 10) return;
  bench.service = Service::kStalled;

  // Overfill FIFO A with 520 threshold entries, every LLR of a block of 64
  // symbols in one bin, the bin rotating over twelve so that a request left
  // waiting for an entry gets no further events.
  const uint64_t block = kHalfScale / 2;
  bench.send_symbols(0, counted(130 * block, [=](uint64_t i) { return symbol_all(3 + int(i / block) % 12, 2); }));
  wait_quiet(bench, 50000.0);
  bench.check(bench.rmw_count() == 0, "RMW accepted while the port was stalled");

  // Probes: bin 2 of every copy crosses half scale with the FIFO full, then
  // one symbol per 60 cycles, slow enough to wait eight entries
  bench.probe_branch = 0;
  bench.probe_copy = 0;
  bench.probe_bin = 2;
  const uint64_t slow = 300;
  bench.send_symbols(0, counted(block + slow, [=](uint64_t i) { return symbol_all(2, i < block ? 2 : 59); }));
  bench.run_until([&] { return bench.probe_times.size() >= kHalfScale + 2; }, 1000.0);
  double release = bench.now_ps();
  bench.service = Service::kFixed;
  bench.service_cycles = 442;
  wait_quiet(bench);
  bench.service_cycles = 40;
  wait_flushes(bench);

  // a take issues within the bound after the pop that frees its entry
  std::vector<double> pops = {release};
  for (const RmwRecord& record : bench.rmws) pops.push_back(record.done_ps);
  int probes = 0;
  double worst = 0;
  for (const RmwRecord& record : bench.rmws) {
    if (record.histogram != kLlrA || record.bin != 2 || probes == 4) continue;
    ++probes;
    uint32_t events = record.addend;
    bench.check(events >= kHalfScale, "probe take carried %u events, below half scale", events);
    if (events < kHalfScale || events >= bench.probe_times.size()) {
      bench.check(false, "probe not taken before the end of its feed (%u events)", events);
      continue;
    }
    double after = bench.probe_times[events - 1];
    double before = bench.probe_times[events];
    bench.check(before > release, "probe taken before the first pop: the FIFO was not full");
    double wait = 1e30;
    for (double pop : pops)
      if (pop <= before) wait = std::min(wait, std::max(0.0, after - pop));
    worst = std::max(worst, wait);
    double bound = bench.plant == "take_wait" ? -1.0 : kTakeWaitPs;
    bench.check(wait <= bound, "probe taken %.2f us or more after the last pop before it, bound %.2f us", wait / 1e6,
                bound / 1e6);
  }
  bench.check(probes == 4, "%d probe takes, expected one per copy", probes);
  std::printf("  probe takes within %.0f ns of a pop\n", worst / 1e3);
  bench.drain();
  bench.check_totals("stats_take_latency");
  bench.check_status("stats_take_latency", 0, 0xFFFFFFFF);
}

// ----------------------------------------------------------------------------
// burst rate, four copies
// ----------------------------------------------------------------------------
void burst(Bench& bench, const char* label, uint64_t symbols, double rx_ppm, double sys_ppm, int service_cycles) {
  bench.set_clock(kRxA, 100.0, rx_ppm);
  bench.set_clock(kRxB, 100.0, rx_ppm * 0.97);
  bench.set_clock(kSys, 100.0, sys_ppm);
  bench.service = Service::kFixed;
  bench.service_cycles = service_cycles;

  bench.send_symbols(0, counted(symbols, [](uint64_t) { return symbol_all(15, 2); }));
  bench.send_symbols(1, counted(symbols, [](uint64_t) { return symbol_all(0, 2); }));
  // codewords at the real rate, two syndrome events each in one bin
  double codewords = symbols * 3 * 10e-3 / 11.52;
  std::vector<Event> events;
  for (int i = 0; i < int(codewords); ++i) {
    Event event;
    event.outcome = 0;
    event.iterations = 3;
    event.syndrome_a = 40;
    event.syndrome_b = 41;
    event.gap = 863;
    events.push_back(event);
  }
  bench.send_events(events);
  wait_quiet(bench, 100000.0);
  bench.check_status(label, 0, 0x003F3F00);
  for (const RmwRecord& record : bench.rmws)
    if (record.histogram <= kLlrB)
      bench.check(record.addend <= kHalfScale + uint32_t(kTakeWaitPs / 15000.0) + 2,
                  "%s: take of histogram %d bin %d carried %u events, more than the take wait allows", label,
                  record.histogram, record.bin, record.addend);
  bench.drain(20000.0);
  bench.check_totals(label);
  bench.check_status(label, 0, 0xFFFFFFFF);
  std::printf("  %s: %d + %d threshold flushes\n", label, threshold_flushes(bench, kLlrA), threshold_flushes(bench, kLlrB));
}

void case_bin_saturation(Bench& bench) {
  if (kBinWidth < 18) {
    // a burst that the FIFO absorbs at the reduced width
    bench.service = Service::kRandom;
    burst(bench, "stats_bin_saturation, reduced width", 3000, -100.0, 0.0, 40);
    return;
  }
  // 487 codewords of 288 symbols, 2.1 threshold crossings per copy at the
  // full width, bus loaded
  burst(bench, "stats_bin_saturation", 487 * 288, -100.0, 0.0, 442);
}

void case_four_copies_fast(Bench& bench) {
  if (kBinWidth < 18) return;
  burst(bench, "four copies, fast rx clock and slow clk_sys", 487 * 288, 100.0, -100.0, 442);
}

// ----------------------------------------------------------------------------
// bin flush at threshold and saturated totals
// ----------------------------------------------------------------------------
std::vector<Symbol> probe_symbols(int bin, uint64_t events, int spread_base) {
  std::vector<Symbol> symbols;
  for (uint64_t i = 0; i < (events + 1) / 2; ++i) {
    int values[8];
    for (int k = 0; k < 8; ++k) values[k] = spread_base + int((i + k) % 8);
    values[0] = bin;
    values[4] = (2 * i + 1 < events) ? bin : spread_base;
    symbols.push_back(symbol_of(values, random_int(2, 4)));
  }
  return symbols;
}

void case_bin_flush_threshold(Bench& bench) {
  bench.send_symbols(0, probe_symbols(5, kHalfScale, 8));
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check(bench.rmw_count() == 1, "%llu RMWs after half scale in one bin copy, expected 1",
              (unsigned long long)bench.rmw_count());
  if (bench.rmw_count() >= 1) {
    const RmwRecord& record = bench.rmws.front();
    bench.check(record.histogram == kLlrA && record.bin == 5 && record.addend == kHalfScale,
                "flush of histogram %d bin %d amount %u, expected histogram 0 bin 5 amount %u", record.histogram,
                record.bin, record.addend, kHalfScale);
  }

  // one event short of half scale
  bench.send_symbols(0, probe_symbols(6, kHalfScale - 1, 8));
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check(bench.rmw_count() == 1, "a bin one event short of half scale was flushed");

  // codeword bins, at the reduced width only: 2^17 events at the full width
  // would take 1.5 s of codewords
  if (kBinWidth > 10) {
    bench.drain();
    bench.check_totals("bin flush at threshold");
    return;
  }
  std::vector<Event> events;
  for (uint32_t i = 0; i < kHalfScale; ++i) {
    Event event;
    event.outcome = 2;
    event.iterations = int(i % 16);
    event.syndrome_a = int(i % 64) * 8;
    event.syndrome_b = int((i + 32) % 64) * 8;
    events.push_back(event);
  }
  bench.send_events(events);
  wait_quiet(bench);
  wait_flushes(bench);
  bool found = false;
  for (const RmwRecord& record : bench.rmws)
    if (record.histogram == kOutcome && record.bin == 2 && record.addend == kHalfScale) found = true;
  bench.check(found, "outcome bin 2 not flushed at half scale");
  // profile 0 counts each event with data and each retry success
  for (int bin : {0, 2}) {
    found = false;
    for (const RmwRecord& record : bench.rmws)
      if (record.histogram == kProfile && record.bin == bin && record.addend == kHalfScale) found = true;
    bench.check(found, "profile bin %d not flushed at half scale", bin);
  }
  bench.check(bench.rmw_count() == 4, "%llu RMWs, expected 4", (unsigned long long)bench.rmw_count());

  bench.drain();
  bench.check_totals("bin flush at threshold");
}

void case_total_saturation(Bench& bench) {
  if (kBinWidth > 10) return;
  bench.totals[kLlrA][5] = 0xFFFFFF00u;
  bench.llr_sent[0].value[kLlrA][5] += 0xFFFFFF00u;

  bench.send_symbols(0, probe_symbols(5, kHalfScale, 8));
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check_status("total below its limit", 0, 0x003F3F00);
  bench.check(!bench.irq(), "irq_saturated set below the limit");

  bench.send_symbols(0, probe_symbols(5, kHalfScale, 8));
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check(bench.totals[kLlrA][5] == 0xFFFFFFFFu, "total not held at 2^32 - 1");
  bench.check_status("total saturated", total_saturated(kLlrA), 0x003F3F00);
  bench.check_status("second read has no side effect", total_saturated(kLlrA), 0x003F3F00);
  bench.check(bench.irq(), "irq_saturated clear with TOTAL_SATURATED(0) set");
  bench.reg_write(kStatsStatus, 0);
  bench.check_status("write of zero", total_saturated(kLlrA), 0x003F3F00);
  bench.reg_write(kStatsStatus, total_saturated(kLlrA));
  bench.check_status("W1C of TOTAL_SATURATED(0)", 0, 0x003F3F00);
  bench.run_sys(2);
  bench.check(!bench.irq(), "irq_saturated set after the clear");

  // a hardware set and a host clear in the same cycle leave the bit set
  bench.totals[kLlrB][3] = 0xFFFFFFFFu;
  bench.llr_sent[1].value[kLlrB][3] += 0xFFFFFFFFu;
  bench.reg_write_at_done(kStatsStatus, total_saturated(kLlrB));
  bench.send_symbols(1, probe_symbols(3, kHalfScale, 8));
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check_status("W1C in the cycle of the saturating RMW", total_saturated(kLlrB), 0x003F3F00);
  bench.reg_write(kStatsStatus, total_saturated(kLlrB));
  bench.check_status("W1C of TOTAL_SATURATED(1)", 0, 0x003F3F00);

  // a codeword total
  bench.totals[kIterations][8] = 0xFFFFFFF0u;
  bench.event_sent.value[kIterations][8] += 0xFFFFFFF0u;
  std::vector<Event> events;
  for (uint32_t i = 0; i < kHalfScale; ++i) {
    Event event;
    event.iterations = 8;
    event.outcome = int(i % 5);
    event.syndrome_a = int(i % 64) * 8;
    event.syndrome_b_valid = false;
    events.push_back(event);
  }
  bench.send_events(events);
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check_status("codeword total saturated", total_saturated(kIterations), 0x003F3F00);
  bench.check(bench.irq(), "irq_saturated clear with TOTAL_SATURATED(2) set");
  bench.reg_write(kStatsStatus, 0x003F3F00);
  bench.check_status("all cleared", 0, 0x003F3F00);

  // the loss total of profile 7 (QPSK, rate 3/4)
  bench.totals[kProfile][31] = 0xFFFFFFF0u;
  bench.event_sent.value[kProfile][31] += 0xFFFFFFF0u;
  events.clear();
  for (uint32_t i = 0; i < kHalfScale; ++i) {
    Event event;
    event.code = 1;
    event.modulation = 3;
    event.outcome = 3;
    event.iterations = 24;
    event.syndrome_a = int(i % 64) * 8;
    event.syndrome_b_valid = false;
    events.push_back(event);
  }
  bench.send_events(events);
  wait_quiet(bench);
  wait_flushes(bench);
  bench.check_status("profile total saturated", total_saturated(kProfile), 0x003F3F00);
  bench.check(bench.totals[kProfile][31] == 0xFFFFFFFFu, "profile 7 loss total 0x%08X, expected the limit",
              unsigned(bench.totals[kProfile][31]));
  bench.check(bench.totals[kProfile][28] == kHalfScale, "profile 7 data total %u, expected %u",
              unsigned(bench.totals[kProfile][28]), kHalfScale);
  bench.reg_write(kStatsStatus, 0x003F3F00);
  bench.check_status("profile flag cleared", 0, 0x003F3F00);
}

// A bin that cannot be taken saturates and flags it
void case_bin_overflow(Bench& bench) {
  if (kBinWidth > 10) return;
  bench.service = Service::kStalled;
  const uint64_t block = kHalfScale / 2;
  bench.send_symbols(1, counted(143 * block, [=](uint64_t i) {
    return symbol_all(i < 140 * block ? 3 + int(i / block) % 12 : 1, 2);
  }));
  wait_quiet(bench, 50000.0);
  bench.check_status("bin held at its limit", bin_overflow(kLlrB), 0x003F3F00);
  bench.check(bench.irq(), "irq_saturated clear with BIN_OVERFLOW(1) set");
  bench.reg_write(kStatsStatus, bin_overflow(kLlrB));
  bench.check_status("W1C of BIN_OVERFLOW(1)", 0, 0x003F3F00);
  bench.run_sys(2);
  bench.check(!bench.irq(), "irq_saturated set after the clear");
  bench.service = Service::kFixed;
  bench.service_cycles = 20;
  wait_flushes(bench);
  bench.drain();
  uint64_t saturated = 0;
  for (const RmwRecord& record : bench.rmws)
    if (record.histogram == kLlrB && record.bin == 1 && record.addend == kBinMax) ++saturated;
  bench.check(saturated >= 1, "no take of bin 1 carried 2^%d - 1", kBinWidth);
  bench.check_totals("bin overflow", 1u << kLlrB, uint64_t(4) * 3 * block * 2);
}

// ----------------------------------------------------------------------------
// DRAIN
// ----------------------------------------------------------------------------
void case_drain(Bench& bench) {
  bench.service = Service::kFixed;
  bench.service_cycles = 100;
  bench.send_symbols(0, counted(1500, [](uint64_t) { return symbol_random(random_int(10, 50)); }));
  bench.send_symbols(1, counted(1500, [](uint64_t) { return symbol_random(random_int(10, 50)); }));
  std::vector<Event> events;
  for (int i = 0; i < 1500; ++i) events.push_back(event_random(random_int(20, 60)));
  bench.send_events(events);

  for (int round = 0; round < 3; ++round) {
    bench.run_us(60.0);
    Counts before[2] = {bench.settled_llr(0), bench.settled_llr(1)};
    Counts events_before = bench.settled_events();
    bench.drain();
    int short_bins = 0;
    for (int h = 0; h < kHistograms; ++h) {
      const Counts& reference = h <= kLlrB ? before[h] : events_before;
      for (int b = 0; b < kBins[h]; ++b)
        if (bench.totals[h][b] < reference.value[h][b] && short_bins++ < 5)
          bench.check(false, "DRAIN round %d: histogram %d bin %d total %llu below %llu counted before the DRAIN write",
                      round, h, b, (unsigned long long)bench.totals[h][b],
                      (unsigned long long)reference.value[h][b]);
    }
    bench.check(short_bins == 0, "DRAIN round %d: %d bins short of the events before the write", round, short_bins);
  }
  wait_quiet(bench, 50000.0);
  bench.drain();
  bench.check_totals("drain");
  bench.check_status("drain", 0, 0xFFFFFFFF);
}

// Random traffic, service and drains, with rmw_ready high while an RMW is
// outstanding, so that the flush itself must keep to one
void case_soak(Bench& bench) {
  bench.service = Service::kRandom;
  bench.service_min = 19;
  bench.service_max = 150;
  bench.ready_while_busy = true;
  for (int round = 0; round < 3; ++round) {
    uint64_t count = uint64_t(random_int(2000, 5000));
    int low = random_int(2, 4), high = random_int(5, 12);
    for (int branch = 0; branch < 2; ++branch)
      bench.send_symbols(branch, counted(count, [=](uint64_t) { return symbol_random(random_int(low, high)); }));
    std::vector<Event> events;
    for (int i = 0; i < 300; ++i) events.push_back(event_random(random_int(20, 120)));
    bench.send_events(events);
    for (int i = 0; i < 4; ++i) {
      bench.run_us(random_int(10, 60));
      bench.drain();
    }
    wait_quiet(bench, 50000.0);
  }
  bench.drain();
  bench.check_totals("soak");
  bench.check_status("soak", 0, 0xFFFFFFFF);
}

// ----------------------------------------------------------------------------
// receive domain reset
// ----------------------------------------------------------------------------
void case_rx_reset_sweep(Bench& bench) {
  // mid-traffic
  bench.send_symbols(0, counted(6000, [](uint64_t) { return symbol_random(random_int(2, 6)); }));
  bench.send_symbols(1, counted(6000, [](uint64_t) { return symbol_random(random_int(2, 6)); }));
  std::vector<Event> events;
  for (int i = 0; i < 300; ++i) events.push_back(event_random(random_int(40, 90)));
  bench.send_events(events);
  // the reset follows a symbol at once, so its events are in flight
  bench.run_us(100.0);
  bench.run_until([&] { return bench.symbol_this_cycle(0); }, 10.0);
  bench.reset_rx(0, 40);
  wait_quiet(bench, 50000.0);
  wait_flushes(bench);
  bench.check_status("stats_rx_reset_sweep", rx_reset_loss(0), rx_reset_loss(0) | rx_reset_loss(1) | 0x003F3F00);
  bench.drain();
  bench.check_totals("stats_rx_reset_sweep", 1u << kLlrA, kBinMax);

  // idle reset, a symbol in the first cycle after it
  bench.reg_write(kStatsStatus, rx_reset_loss(0));
  bench.check_status("RX_RESET_LOSS(A) cleared", 0, rx_reset_loss(0));
  std::vector<uint64_t> deficit(16);
  for (int b = 0; b < 16; ++b) deficit[b] = bench.llr_sent[0].value[kLlrA][b] - bench.totals[kLlrA][b];
  bench.reset_rx(0, 20);
  bench.send_symbols(0, {symbol_all(11, 0)});
  bench.run_us(1.0);
  bench.send_symbols(0, counted(500, [](uint64_t) { return symbol_random(random_int(2, 6)); }));
  wait_quiet(bench);
  // Whether a reset with nothing in flight sets RX_RESET_LOSS is not
  // settled by the specification, so it is only reported.
  std::printf("  RX_RESET_LOSS after an idle receive reset: %u\n", (bench.reg_read(kStatsStatus) >> 24) & 3);
  bench.drain();
  for (int b = 0; b < 16; ++b) {
    uint64_t now = bench.llr_sent[0].value[kLlrA][b] - bench.totals[kLlrA][b];
    bench.check(now == deficit[b], "idle receive reset: bin %d lost %lld events", b,
                (long long)(now - deficit[b]));
  }

  // sweep after a reset right behind a threshold crossing
  for (int b = 0; b < 16; ++b) deficit[b] = bench.llr_sent[0].value[kLlrA][b] - bench.totals[kLlrA][b];
  uint64_t flushes = bench.rmw_count();
  bench.send_symbols(0, probe_symbols(9, kHalfScale, 0));
  bench.run_until([&] { return bench.llr_idle(0); }, 1000.0);
  bench.reset_rx(0, 20);
  bench.run_us(60.0);
  bench.check(bench.rmw_count() > flushes, "no flush after the receive reset");
  int lost_bins = 0;
  for (int b = 0; b < 16; ++b) {
    uint64_t now = bench.llr_sent[0].value[kLlrA][b] - bench.totals[kLlrA][b];
    uint64_t slack = b == 9 ? kBinMax : bench.llr_ambiguous[0].value[kLlrA][b];
    if (now > deficit[b] + slack) ++lost_bins;
  }
  bench.check(lost_bins == 0, "sweep after the receive reset left %d bins unflushed without a DRAIN", lost_bins);
  bench.check_totals("stats_rx_reset_sweep, end", 1u << kLlrA, 2 * kBinMax);
}

// ----------------------------------------------------------------------------
// statistics event FIFO
// ----------------------------------------------------------------------------
void case_event_fifo_full(Bench& bench) {
  // Events spread over the bins, so that no codeword bin exceeds 255 at the
  // reduced width however its takes fall between the events
  std::vector<Event> burst;
  for (int i = 0; i < 1200; ++i) {
    Event event;
    event.outcome = i % 5;
    event.modulation = (i / 5) % 4;
    event.iterations = i % 16;
    event.syndrome_a = (i % 64) * 8;
    event.syndrome_b = ((i + 32) % 64) * 8;
    event.capture_dropped = true;
    event.gap = 0;
    burst.push_back(event);
  }

  // No pops while clk_sys is in reset. The reset outlasts the burst, 1,200
  // events at one per clk_dec cycle (18 us at 66.67 MHz).
  bench.reset_sys(2000, 100);
  bench.run_sys(2);
  bench.send_events(burst);
  wait_quiet(bench);
  bench.run_us(30.0);
  bench.check(bench.event_lost(), "event_lost clear after 1,200 pushes with no pops");
  wait_flushes(bench);
  bench.drain();
  uint64_t kept = 0, iterations = 0, syndromes = 0;
  for (uint64_t total : bench.totals[kOutcome]) kept += total;
  for (uint64_t total : bench.totals[kIterations]) iterations += total;
  for (uint64_t total : bench.totals[kSyndrome]) syndromes += total;
  bench.check(kept >= 256 && kept < 1200, "%llu of 1,200 events kept", (unsigned long long)kept);
  bench.check(iterations == kept && syndromes == 2 * kept, "partial events: outcome %llu, iterations %llu, syndromes %llu",
              (unsigned long long)kept, (unsigned long long)iterations, (unsigned long long)syndromes);
  bench.check(bench.capture_dropped_pulses == kept, "capture_dropped_busy pulsed %llu times for %llu events",
              (unsigned long long)bench.capture_dropped_pulses, (unsigned long long)kept);
  // the kept events are the first ones pushed
  Counts first;
  for (uint64_t i = 0; i < kept; ++i) {
    const Event& event = burst[i];
    ++first.value[kOutcome][bench.window[kOutcome].bin(event.outcome)];
    ++first.value[kIterations][bench.window[kIterations].bin(event.iterations)];
    ++first.value[kSyndrome][bench.window[kSyndrome].bin(event.syndrome_a)];
    ++first.value[kSyndrome][bench.window[kSyndrome].bin(event.syndrome_b)];
    count_profile(event, first, 1);
  }
  int order = 0;
  for (int h = kIterations; h < kHistograms; ++h)
    for (int b = 0; b < kBins[h]; ++b)
      if (bench.totals[h][b] != first.value[h][b]) ++order;
  bench.check(order == 0, "%d codeword bins differ from the first %llu events pushed", order, (unsigned long long)kept);
  std::printf("  %llu of 1200 events kept\n", (unsigned long long)kept);
  for (int h = kIterations; h < kHistograms; ++h) bench.event_sent.value[h] = first.value[h];
  bench.capture_dropped_sent = kept;
  bench.run_us(20.0);
  bench.check(bench.event_lost(), "event_lost not sticky");

  // sticky until dec_reset, then an event in the first cycle after it
  bench.reset_dec(10);
  bench.send_events({burst[0]});
  bench.run_us(1.0);
  bench.check(!bench.event_lost(), "event_lost still set after dec_reset");

  // back to back with clk_sys running
  std::vector<Event> events;
  for (int i = 0; i < 4000; ++i) events.push_back(burst[i % 1200]);
  uint64_t before = bench.events_accepted;
  bench.send_events(events);
  wait_quiet(bench);
  wait_flushes(bench);
  std::printf("  back to back: event_lost %d after %llu events\n", int(bench.event_lost()),
              (unsigned long long)(bench.events_accepted - before));
  if (!bench.event_lost()) {
    bench.drain();
    bench.check_totals("event FIFO at the push rate");
  }
}

// ----------------------------------------------------------------------------
// stopped receive clock
// ----------------------------------------------------------------------------
void case_stopped_rx_clock(Bench& bench) {
  bench.send_symbols(0, counted(4000, [](uint64_t) { return symbol_random(random_int(2, 8)); }));
  bench.send_symbols(1, counted(100000, [](uint64_t) { return symbol_random(random_int(2, 8)); }));
  std::vector<Event> events;
  for (int i = 0; i < 200; ++i) events.push_back(event_random(random_int(40, 90)));
  bench.send_events(events);
  // the clock stops one edge after a symbol, so its events are in flight
  bench.run_us(30.0);
  bench.run_until([&] { return bench.symbol_this_cycle(1); }, 10.0);
  uint64_t edge = bench.cycles(kRxB) + 1;
  bench.run_until([&] { return bench.cycles(kRxB) >= edge; }, 1.0);
  bench.stop_clock(kRxB);
  bench.reset_rx(1, 0);
  bench.run_us(1.0);
  bench.set_alive(1, false);
  bench.reg_write(hist_shift(kLlrB), 1);
  bench.check(bench.reg_read(hist_shift(kLlrB)) == 1, "HIST_SHIFT(1) write lost while clk_rx_b is stopped");
  bench.run_until([&] { return bench.llr_idle(0) && bench.events_idle(); }, 50000.0);
  bench.run_us(5.0);
  bench.drain(2000.0);
  bench.check_totals("stopped clk_rx_b, branch A and codewords", 0, 0, 1u << kLlrB);

  // the clock returns, the monitor holds the domain in reset for 256 edges
  bench.start_clock(kRxB);
  bench.reset_rx(1, 260);
  bench.send_symbols(1, std::function<bool(Symbol&)>());
  uint64_t start = bench.cycles(kRxB);
  bench.run_until([&] { return bench.cycles(kRxB) >= start + 256; }, 100.0);
  bench.set_alive(1, true);
  bench.window[kLlrB].shift = 1;
  bench.run_us(10.0);
  bench.send_symbols(1, counted(2000, [](uint64_t) { return symbol_random(random_int(2, 8)); }));
  wait_quiet(bench);
  bench.check_status("clk_rx_b returned", rx_reset_loss(1), rx_reset_loss(1));
  bench.drain();
  bench.check_totals("clk_rx_b returned", 1u << kLlrB, kBinMax);
}

// ----------------------------------------------------------------------------
// clk_dec and clk_sys resets
// ----------------------------------------------------------------------------
void case_dec_reset(Bench& bench) {
  bench.send_symbols(0, counted(3000, [](uint64_t) { return symbol_random(random_int(4, 12)); }));
  std::vector<Event> events;
  for (int i = 0; i < 3000; ++i) events.push_back(event_random(random_int(5, 30)));
  bench.send_events(events);
  bench.run_us(200.0);
  bench.reset_dec(20);
  wait_quiet(bench, 50000.0);
  bench.check(!bench.event_lost(), "event_lost set");
  bench.drain();
  bench.check_totals("clk_dec reset");
}

void case_sys_reset(Bench& bench) {
  bench.service = Service::kFixed;
  bench.service_cycles = 40;
  // The LLR bins must hold the traffic of the 0.9 ms clear sweep at the
  // reduced width, so the sources stop about 80 us after the reset.
  bench.reg_write(hist_offset(kSyndrome), 0x1234);
  bench.send_symbols(0, counted(3000, [](uint64_t) { return symbol_random(random_int(2, 10)); }));
  bench.send_symbols(1, counted(3000, [](uint64_t) { return symbol_random(random_int(2, 10)); }));
  std::vector<Event> events;
  for (int i = 0; i < 2000; ++i) {
    Event event = event_random(random_int(20, 60));
    event.syndrome_a_valid = event.syndrome_b_valid = false;
    events.push_back(event);
  }
  bench.send_events(events);
  bench.run_us(100.0);

  // the clock monitors restart, so both receive domains follow
  bench.reset_sys(20, 90000);
  bench.reset_rx(0, 300);
  bench.reset_rx(1, 300);
  bench.set_alive(0, false);
  bench.set_alive(1, false);
  uint32_t offset = bench.reg_read(hist_offset(kSyndrome));
  bench.check(offset == 0, "HIST_OFFSET(4) in the first cycle after the sys reset reads 0x%X", offset);
  bench.check(bench.reg_read(hist_bins(kSyndrome)) == 64, "HIST_BINS(4) after the sys reset");
  bench.run_us(3.0);
  bench.set_alive(0, true);
  bench.set_alive(1, true);

  wait_quiet(bench, 50000.0);
  bench.run_until([&] { return bench.rmw_idle(); }, 2000.0);
  wait_flushes(bench);
  bench.check_status("clk_sys reset", 0, 0x003F3F00);
  bench.drain(3000.0);
  bench.check_totals("clk_sys reset", (1u << kLlrA) | (1u << kLlrB), 2 * kBinMax);
}

// ----------------------------------------------------------------------------
// ENABLE cleared in mid-traffic
// ----------------------------------------------------------------------------
std::array<std::vector<uint64_t>, kHistograms> sent_now(const Bench& bench) {
  std::array<std::vector<uint64_t>, kHistograms> sent;
  for (int h = 0; h < kHistograms; ++h)
    sent[h] = h <= kLlrB ? bench.llr_sent[h].value[h] : bench.event_sent.value[h];
  return sent;
}

void case_enable_cleared(Bench& bench) {
  // Events sent within 1 us before or 2 us after a write of ENABLE may fall
  // either way; every other event is counted exactly when ENABLE is set.
  for (int branch = 0; branch < 2; ++branch)
    bench.send_symbols(branch, counted(12000, [](uint64_t) { return symbol_random(random_int(2, 6)); }));
  std::vector<Event> events;
  for (int i = 0; i < 2500; ++i) events.push_back(event_random(random_int(20, 60)));
  bench.send_events(events);

  bench.run_us(40.0);
  auto off_before = sent_now(bench);
  bench.run_us(1.0);
  bench.reg_write(kStatsControl, 0);
  bench.run_us(2.0);
  auto off_after = sent_now(bench);
  bench.check((bench.reg_read(kStatsControl) & kEnable) == 0, "ENABLE reads 1 after a write of 0");

  bench.run_us(60.0);
  auto on_before = sent_now(bench);
  bench.run_us(1.0);
  bench.reg_write(kStatsControl, kEnable);
  bench.run_us(2.0);
  auto on_after = sent_now(bench);

  wait_quiet(bench, 50000.0);
  wait_flushes(bench);
  bench.drain();
  auto end = sent_now(bench);

  int wrong = 0;
  for (int h = 0; h < kHistograms; ++h) {
    uint64_t discarded = 0;
    for (int b = 0; b < kBins[h]; ++b) {
      uint64_t low = off_before[h][b] + (end[h][b] - on_after[h][b]);
      uint64_t high = off_after[h][b] + (end[h][b] - on_before[h][b]);
      uint64_t total = bench.totals[h][b];
      discarded += on_before[h][b] - off_after[h][b];
      if ((total < low || total > high) && wrong++ < 8)
        bench.check(false, "histogram %d bin %d total %llu outside %llu to %llu", h, b, (unsigned long long)total,
                    (unsigned long long)low, (unsigned long long)high);
    }
    bench.check(discarded > 0, "histogram %d got no event while ENABLE was 0", h);
  }
  bench.check(wrong == 0, "%d bins counted events sent while ENABLE was 0, or lost events sent while it was 1",
              wrong);
  bench.check_status("stats_enable_cleared", 0, 0xFFFFFFFF);
}

// ----------------------------------------------------------------------------
// receive reset requested while that receive clock is stopped
// ----------------------------------------------------------------------------
void case_rx_reset_while_stopped(Bench& bench) {
  // The clock stops for 0.5 us, shorter than the clock monitor's 1 us, so
  // the branch stays alive and a DRAIN written meanwhile waits for it. The
  // reset requested meanwhile reaches the domain on the returning edges.
  bench.send_symbols(0, counted(5000, [](uint64_t) { return symbol_random(random_int(2, 8)); }));
  bench.send_symbols(1, counted(5000, [](uint64_t) { return symbol_random(random_int(2, 8)); }));
  std::vector<Event> events;
  for (int i = 0; i < 200; ++i) events.push_back(event_random(random_int(40, 90)));
  bench.send_events(events);
  bench.run_us(30.0);
  bench.run_until([&] { return bench.symbol_this_cycle(1); }, 10.0);
  uint64_t edge = bench.cycles(kRxB) + 1;
  bench.run_until([&] { return bench.cycles(kRxB) >= edge; }, 1.0);
  bench.stop_clock(kRxB);

  bench.run_us(0.1);
  bench.reset_rx(1, 110);
  bench.reg_write(kStatsControl, kEnable | kDrain);
  bench.run_us(0.3);
  uint32_t status = bench.reg_read(kStatsStatus);
  bench.check(status & kDrainBusy, "DRAIN_BUSY clear while the alive branch B is stopped (0x%08X)", status);
  bench.start_clock(kRxB);

  bool done = bench.run_until([&] { return (bench.reg_read(kStatsStatus) & kDrainBusy) == 0; }, 200.0);
  bench.check(done, "DRAIN_BUSY still set 200 us after clk_rx_b returned with its reset");
  wait_quiet(bench, 50000.0);
  wait_flushes(bench);
  bench.check_status("stats_rx_reset_while_stopped", rx_reset_loss(1), rx_reset_loss(0) | rx_reset_loss(1) | 0x003F3F00);
  bench.drain();
  bench.check_totals("stats_rx_reset_while_stopped", 1u << kLlrB, 16);
}

// ----------------------------------------------------------------------------
// sweeps queued beyond the flush FIFO's credit
// ----------------------------------------------------------------------------
void case_queued_sweeps(Bench& bench) {
  if (kBinWidth > 10) return;
  // With the RMW port stalled, ten receive resets each sweep all 64 bins of
  // branch A, with two events in every bin before each reset. The credit
  // stops the takes at 507 entries with four in flight and one held by the
  // flush, so eight sweeps fit, the ninth waits, and the tenth refill joins
  // the waiting bins, which are then flushed with four events each.
  constexpr int kSweeps = 10;
  bench.service = Service::kStalled;
  for (int sweep = 0; sweep < kSweeps; ++sweep) {
    std::vector<Symbol> symbols;
    for (int i = 0; i < 16; ++i) {
      int values[8];
      for (int k = 0; k < 8; ++k) values[k] = (i + k) % 16;
      symbols.push_back(symbol_of(values, random_int(2, 6)));
    }
    bench.send_symbols(0, symbols);
    bench.run_until([&] { return bench.llr_idle(0); }, 100.0);
    bench.run_us(1.0);
    bench.reset_rx(0, 20);
    bench.run_us(10.0);
  }
  bench.check(bench.rmw_count() == 0, "RMW accepted while the port was stalled");
  bench.check_status("nine sweeps queued", rx_reset_loss(0), rx_reset_loss(0) | 0x003F3F00);

  bench.service = Service::kFixed;
  bench.service_cycles = 20;
  wait_flushes(bench, 20.0, 50000.0);
  std::map<uint32_t, int> amounts;
  for (const RmwRecord& record : bench.rmws) ++amounts[record.addend];
  std::printf("  %llu RMWs after %d sweeps of 64 bins, amounts:", (unsigned long long)bench.rmw_count(), kSweeps);
  for (const auto& entry : amounts) std::printf(" %u x %d", entry.first, entry.second);
  std::printf("\n");
  bench.check(amounts[2] == 512 && amounts[4] == 64 && amounts.size() == 2,
              "flushes of 2 and 4 events: %d and %d, expected 512 and 64", amounts[2], amounts[4]);
  bench.drain();
  bench.check_totals("stats_queued_sweeps");
  bench.check_status("stats_queued_sweeps", 0, 0x003F3F00);
}

// ----------------------------------------------------------------------------
// case table
// ----------------------------------------------------------------------------
struct Case {
  const char* name;
  void (*run)(Bench&);
  bool full_width;  // runs at the full bin width too
};

const Case kCases[] = {
    {"registers", case_registers, true},
    {"window", case_window, true},
    {"codeword_histograms", case_codeword_histograms, true},
    {"stats_syndrome_range", case_syndrome_range, true},
    {"stats_code_select", case_code_select, true},
    {"stats_bypass_back_to_back", case_bypass_back_to_back, false},
    {"stats_no_second_bypass", case_second_bypass, false},
    {"stats_take_behind_increment", case_take_behind_increment, false},
    {"stats_increment_behind_take", case_increment_behind_take, false},
    {"stats_flush_credit", case_flush_credit, false},
    {"stats_take_latency", case_take_latency, false},
    {"stats_bin_saturation", case_bin_saturation, true},
    {"four_copies_fast_rx", case_four_copies_fast, true},
    {"bin_flush_threshold", case_bin_flush_threshold, true},
    {"total_saturation", case_total_saturation, false},
    {"bin_overflow", case_bin_overflow, false},
    {"drain", case_drain, false},
    {"soak", case_soak, true},
    {"stats_rx_reset_sweep", case_rx_reset_sweep, false},
    {"event_fifo_full", case_event_fifo_full, false},
    {"stopped_rx_clock", case_stopped_rx_clock, false},
    {"dec_reset", case_dec_reset, false},
    {"sys_reset", case_sys_reset, false},
    {"stats_enable_cleared", case_enable_cleared, false},
    {"stats_rx_reset_while_stopped", case_rx_reset_while_stopped, false},
    {"stats_queued_sweeps", case_queued_sweeps, false},
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string only;
  for (int i = 1; i < argc; ++i) {
    if (!std::strncmp(argv[i], "+case=", 6)) only = argv[i] + 6;
    if (!std::strncmp(argv[i], "+seed=", 6)) g_seed = std::strtoull(argv[i] + 6, nullptr, 0);
    if (!std::strncmp(argv[i], "+plant=", 7)) g_plant = argv[i] + 7;
    if (!std::strcmp(argv[i], "+zero_init")) g_random_init = false;
  }

  int passed = 0, failed = 0, run = 0;
  for (const Case& test : kCases) {
    if (!only.empty() && only != test.name) continue;
    if (kBinWidth >= 18 && !test.full_width) continue;
    if (kBinWidth < 18 && (!std::strcmp(test.name, "four_copies_fast_rx"))) continue;
    ++run;
    uint64_t name_hash = std::hash<std::string>()(test.name);
    g_random.seed(g_seed * 7919 + name_hash);
    Bench bench(g_seed + name_hash, g_random_init);
    bench.plant = g_plant;
    try {
      bench.start();
      test.run(bench);
    } catch (const CaseAbort&) {
    }
    if (bench.failed == 0 && bench.passed == 0) bench.check(false, "case made no checks");
    std::printf("%s %-30s width %2d, %5d checks, %4d failed, %9.1f us simulated\n", bench.failed ? "FAIL" : "PASS",
                test.name, kBinWidth, bench.passed + bench.failed, bench.failed, bench.now_ps() / 1e6);
    for (const std::string& message : bench.messages) std::printf("    %s\n", message.c_str());
    std::fflush(stdout);
    (bench.failed ? failed : passed) += 1;
  }
  if (run == 0) {
    std::printf("stats-unit: no case named %s\n", only.c_str());
    return 1;
  }
  std::printf("stats-unit, width %d: %d of %d cases passed\n", kBinWidth, passed, run);
  return failed ? 1 : 0;
}
