// ============================================================================
// stats_bench.cpp
// Clocks, sources and HyperRAM model around statistics
// ============================================================================

#include "stats_bench.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <limits>

namespace stats_tb {

namespace {

constexpr int kRecentRxCycles = 16;
constexpr int kRecentDecCycles = 40;
constexpr int kStartReset = 20;
constexpr uint32_t kTotalLimit = 0xFFFFFFFFu;

}  // namespace

// ----------------------------------------------------------------------------
// stimulus helpers
// ----------------------------------------------------------------------------
int Window::bin(int value) const {
  int64_t difference = int64_t(value) - int64_t(offset);
  int64_t index = difference < 0 ? 0 : (difference >> shift);
  return int(std::min<int64_t>(index, bins - 1));
}

uint64_t Event::pack() const {
  uint64_t word = uint64_t(code & 1);
  word = (word << 2) | uint64_t(modulation & 3);
  word = (word << 3) | uint64_t(outcome & 7);
  word = (word << 1) | uint64_t(decoded);
  word = (word << 6) | uint64_t(iterations & 0x3F);
  word = (word << 1) | uint64_t(syndrome_a_valid);
  word = (word << 10) | uint64_t(syndrome_a & 0x3FF);
  word = (word << 1) | uint64_t(syndrome_b_valid);
  word = (word << 10) | uint64_t(syndrome_b & 0x3FF);
  word = (word << 1) | uint64_t(capture_dropped);
  return word;
}

Counts::Counts() {
  for (int h = 0; h < kHistograms; ++h) value[h].assign(kBins[h], 0);
}

void count_profile(const Event& event, Counts& counts, int sign) {
  if (event.outcome == 4) return;
  int profile = 2 * (event.modulation & 3) + (event.code & 1);
  int kind = event.outcome == 0 ? 1 : event.outcome <= 2 ? 2 : 3;
  counts.value[kProfile][size_t(4 * profile)] += uint64_t(sign);
  counts.value[kProfile][size_t(4 * profile + kind)] += uint64_t(sign);
}

uint64_t Counts::sum(int h) const {
  uint64_t total = 0;
  for (uint64_t count : value[h]) total += count;
  return total;
}

// ----------------------------------------------------------------------------
// construction and results
// ----------------------------------------------------------------------------
Bench::Bench(uint64_t seed, bool random_init) : rng_(seed) {
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(random_init ? 2 : 0);
  context_->randSeed(int(seed & 0x7FFFFFFF));
  context_->fatalOnError(false);
  top_ = std::make_unique<Vstatistics>(context_.get(), "statistics");

  for (int h = 0; h < kHistograms; ++h) {
    window[h].bins = kBins[h];
    window[h].shift = kResetShift[h];
    totals[h].assign(kBins[h], 0);
  }
  for (auto& branch : copy_sent)
    for (auto& copy : branch) copy.assign(16, 0);

  set_clock(kRxA, 100.0);
  set_clock(kRxB, 100.0);
  set_clock(kDec, 200.0 / 3.0);
  set_clock(kSys, 100.0);
  clock_[kRxA].next_edge_ps = 1300.0;
  clock_[kRxB].next_edge_ps = 3700.0;
  clock_[kDec].next_edge_ps = 900.0;
  clock_[kSys].next_edge_ps = 6100.0;

  top_->clk_rx_a = 0;
  top_->clk_rx_b = 0;
  top_->clk_dec = 0;
  top_->clk_sys = 0;
  top_->rx_a_reset = 1;
  top_->rx_b_reset = 1;
  top_->dec_reset = 1;
  top_->sys_reset = 1;
  top_->llr_a_valid = 0;
  top_->llr_b_valid = 0;
  top_->llr_a = 0;
  top_->llr_b = 0;
  top_->event_valid = 0;
  top_->event_data = 0;
  top_->rmw_ready = 0;
  top_->rmw_done = 0;
  top_->rmw_saturated = 0;
  top_->reg_write = 0;
  top_->reg_read = 0;
  top_->reg_address = 0;
  top_->reg_write_data = 0;
  top_->hram_ready = 0;
  top_->rx_a_alive = 1;
  top_->rx_b_alive = 1;
  top_->eval();

  rx_[0].reset_cycles = kStartReset;
  rx_[1].reset_cycles = kStartReset;
  dec_reset_cycles_ = kStartReset;
  sys_reset_cycles_ = kStartReset;
  ready_countdown_ = 10;
}

// The sweeps after the receive resets end within a few microseconds
// RTL assertions are held off while every domain is in its first reset,
// because flip-flops start at random values.
void Bench::start() {
  context_->assertOn(false);
  run_sys(kStartReset);
  context_->assertOn(true);
  run_sys(20);
  run_us(20.0);
}

Bench::~Bench() {
  if (top_) top_->final();
}

void Bench::check(bool condition, const char* format, ...) {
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

// ----------------------------------------------------------------------------
// clocks
// ----------------------------------------------------------------------------
void Bench::set_clock(Domain domain, double frequency_mhz, double ppm) {
  clock_[domain].period_ps = 1e6 / (frequency_mhz * (1.0 + ppm * 1e-6));
}

void Bench::stop_clock(Domain domain) { clock_[domain].running = false; }

void Bench::start_clock(Domain domain) {
  Clock& clock = clock_[domain];
  if (clock.running) return;
  clock.running = true;
  clock.level = false;
  clock.next_edge_ps = now_ps_ + clock.period_ps / 2;
}

void Bench::step() {
  int next = -1;
  for (int d = 0; d < kDomains; ++d) {
    if (!clock_[d].running) continue;
    if (next < 0 || clock_[d].next_edge_ps < clock_[next].next_edge_ps) next = d;
  }
  if (next < 0) {
    std::fprintf(stderr, "stats bench: every clock stopped\n");
    std::exit(2);
  }
  now_ps_ = clock_[next].next_edge_ps;
  context_->time(uint64_t(now_ps_));
  edge(Domain(next));
  if (context_->gotError() || context_->gotFinish()) {
    check(false, "the RTL stopped the simulation (assertion or $stop)");
    throw CaseAbort();
  }
}

void Bench::edge(Domain domain) {
  Clock& clock = clock_[domain];
  clock.next_edge_ps += clock.period_ps / 2;
  clock.level = !clock.level;

  if (!clock.level) {
    if (domain == kRxA) top_->clk_rx_a = 0;
    if (domain == kRxB) top_->clk_rx_b = 0;
    if (domain == kDec) top_->clk_dec = 0;
    if (domain == kSys) top_->clk_sys = 0;
    top_->eval();
    return;
  }

  if (domain == kSys) sys_cycle_sample();
  if (domain == kRxA) top_->clk_rx_a = 1;
  if (domain == kRxB) top_->clk_rx_b = 1;
  if (domain == kDec) top_->clk_dec = 1;
  if (domain == kSys) top_->clk_sys = 1;
  top_->eval();
  ++clock.cycles;

  if (domain == kRxA) rx_cycle(0);
  if (domain == kRxB) rx_cycle(1);
  if (domain == kDec) dec_cycle();
  if (domain == kSys) sys_cycle_drive();
  top_->eval();
}

void Bench::run_sys(uint64_t count) {
  uint64_t target = clock_[kSys].cycles + count;
  while (clock_[kSys].cycles < target) step();
}

void Bench::run_us(double microseconds) {
  double target = now_ps_ + microseconds * 1e6;
  while (now_ps_ < target) step();
}

bool Bench::run_until(const std::function<bool()>& condition, double timeout_us) {
  double limit = now_ps_ + timeout_us * 1e6;
  while (!condition()) {
    if (now_ps_ > limit) return false;
    step();
  }
  return true;
}

// ----------------------------------------------------------------------------
// receive sources
// ----------------------------------------------------------------------------
void Bench::send_symbols(int branch, const std::vector<Symbol>& symbols) {
  for (const Symbol& symbol : symbols) rx_[branch].queue.push_back(symbol);
}

void Bench::send_symbols(int branch, std::function<bool(Symbol&)> generator) {
  rx_[branch].generator = std::move(generator);
}

bool Bench::llr_idle(int branch) const {
  return rx_[branch].queue.empty() && !rx_[branch].generator && !rx_[branch].has_next;
}

void Bench::reset_rx(int branch, int cycles) {
  rx_[branch].reset_cycles = cycles;
  mark_ambiguous_rx(branch);
}

void Bench::mark_ambiguous_rx(int branch) {
  for (const auto& entry : rx_[branch].recent) {
    for (int k = 0; k < 8; ++k) {
      int bin = window[branch].bin(std::abs(entry.second.llr[k]));
      ++llr_ambiguous[branch].value[branch][bin];
    }
  }
  rx_[branch].recent.clear();
}

void Bench::count_symbol(int branch, const Symbol& symbol) {
  uint64_t cycle = clock_[branch == 0 ? kRxA : kRxB].cycles;
  ++symbols_counted_;
  for (int k = 0; k < 8; ++k) {
    int bin = window[branch].bin(std::abs(symbol.llr[k]));
    if (plant == "count" && symbols_counted_ == 20 && k == 0) continue;
    ++llr_sent[branch].value[branch][bin];
    ++copy_sent[branch][k % 4][bin];
    if (branch == probe_branch && k % 4 == probe_copy && bin == probe_bin) probe_times.push_back(now_ps_);
  }
  rx_[branch].recent.push_back({cycle, symbol});
}

void Bench::rx_cycle(int branch) {
  RxSource& source = rx_[branch];
  uint64_t cycle = clock_[branch == 0 ? kRxA : kRxB].cycles;
  while (!source.recent.empty() && source.recent.front().first + kRecentRxCycles < cycle) source.recent.pop_front();

  bool was_in_reset = source.in_reset;
  source.in_reset = source.reset_cycles > 0;
  if (source.reset_cycles > 0) --source.reset_cycles;
  bool first_after_reset = was_in_reset && !source.in_reset;

  if (!source.has_next) {
    if (!source.queue.empty()) {
      source.next = source.queue.front();
      source.queue.pop_front();
      source.has_next = true;
    } else if (source.generator) {
      source.has_next = source.generator(source.next);
      if (!source.has_next) source.generator = nullptr;
    }
  }

  // symbols at most one cycle in three, the gap counted from the last one
  bool valid = false;
  uint64_t data = 0;
  int64_t since = int64_t(cycle) - source.last_cycle;
  bool spaced = since >= 3 && (first_after_reset || since > source.next.gap);
  if (source.has_next && spaced && (!source.in_reset || llr_during_reset)) {
    valid = true;
    for (int k = 0; k < 8; ++k) data |= uint64_t(source.next.llr[k] & 0x1F) << (5 * k);
    if (!source.in_reset) count_symbol(branch, source.next);
    source.has_next = false;
    source.last_cycle = int64_t(cycle);
  }

  if (branch == 0) {
    top_->rx_a_reset = source.in_reset;
    top_->llr_a_valid = valid;
    top_->llr_a = data;
  } else {
    top_->rx_b_reset = source.in_reset;
    top_->llr_b_valid = valid;
    top_->llr_b = data;
  }
}

// ----------------------------------------------------------------------------
// event source
// ----------------------------------------------------------------------------
void Bench::send_events(const std::vector<Event>& events) {
  for (const Event& event : events) event_queue_.push_back(event);
}

void Bench::reset_dec(int cycles) {
  dec_reset_cycles_ = cycles;
  for (const auto& entry : recent_events_) count_event(entry.second, event_ambiguous, 1);
  recent_events_.clear();
}

void Bench::count_event(const Event& event, Counts& counts, int sign) {
  bool selected = code_select == uint32_t(event.code & 1);
  counts.value[kOutcome][window[kOutcome].bin(event.outcome)] += sign;
  count_profile(event, counts, sign);
  if (!selected) return;
  if (event.decoded) counts.value[kIterations][window[kIterations].bin(event.iterations)] += sign;
  if (event.syndrome_a_valid) counts.value[kSyndrome][window[kSyndrome].bin(event.syndrome_a)] += sign;
  if (event.syndrome_b_valid) counts.value[kSyndrome][window[kSyndrome].bin(event.syndrome_b)] += sign;
}

void Bench::dec_cycle() {
  uint64_t cycle = clock_[kDec].cycles;
  while (!recent_events_.empty() && recent_events_.front().first + kRecentDecCycles < cycle)
    recent_events_.pop_front();

  bool was_in_reset = top_->dec_reset;
  bool in_reset = dec_reset_cycles_ > 0;
  if (dec_reset_cycles_ > 0) --dec_reset_cycles_;
  bool first_after_reset = was_in_reset && !in_reset;

  bool valid = false;
  uint64_t data = 0;
  int64_t since = int64_t(cycle) - last_event_cycle_;
  if (!in_reset && !event_queue_.empty() && (first_after_reset || since > event_queue_.front().gap)) {
    Event event = event_queue_.front();
    event_queue_.pop_front();
    valid = true;
    data = event.pack();
    if (plant != "event" || events_accepted != 10) count_event(event, event_sent, 1);
    ++events_accepted;
    if (event.capture_dropped) ++capture_dropped_sent;
    recent_events_.push_back({cycle, event});
    last_event_cycle_ = int64_t(cycle);
  }
  top_->dec_reset = in_reset;
  top_->event_valid = valid;
  top_->event_data = data;
}

// ----------------------------------------------------------------------------
// sys domain: register bus, resets and the RMW port
// ----------------------------------------------------------------------------
void Bench::reg_write(uint16_t address, uint32_t data) {
  register_queue_.push_back({true, address, data, false});
  if (!run_until([&] { return register_queue_.empty(); }, 3000.0))
    check(false, "register write of 0x%03X never issued", address);
  run_sys(1);
}

void Bench::reg_write_at_done(uint16_t address, uint32_t data) {
  register_queue_.push_back({true, address, data, true});
  at_done_deadline_ = clock_[kSys].cycles + 200000;
}

uint32_t Bench::reg_read(uint16_t address) {
  read_done_ = false;
  register_queue_.push_back({false, address, 0, false});
  if (!run_until([&] { return read_done_; }, 3000.0)) check(false, "register read of 0x%03X never completed", address);
  uint32_t value = read_data_;
  if (plant == "read" && address == kStatsStatus) value ^= 1u << 12;
  return value;
}

void Bench::set_window(int histogram, int offset, int shift) {
  reg_write(hist_offset(histogram), uint32_t(offset));
  reg_write(hist_shift(histogram), uint32_t(shift));
  window[histogram].offset = offset & 0xFFFF;
  window[histogram].shift = shift & 0xF;
}

// The planted fault writes the neighbouring address, so the unit keeps its
// selection while the bench's expectation follows the new one.
void Bench::set_code_select(uint32_t code) {
  reg_write(plant == "code_select" ? uint16_t(kStatsCodeSelect + 4) : kStatsCodeSelect, code);
  code_select = code & 0xF;
}

bool Bench::drain(double timeout_us) {
  reg_write(kStatsControl, kEnable | kDrain);
  uint32_t status = reg_read(kStatsStatus);
  if (plant == "drain") status &= ~kDrainBusy;
  check(status & kDrainBusy, "DRAIN_BUSY clear in the first read after the DRAIN write (status 0x%08X)", status);
  double limit = now_ps_ + timeout_us * 1e6;
  while (status & kDrainBusy) {
    if (now_ps_ > limit) {
      check(false, "DRAIN_BUSY still set %.0f us after the DRAIN write", timeout_us);
      return false;
    }
    run_sys(20);
    status = reg_read(kStatsStatus);
  }
  return true;
}

void Bench::reset_sys(int cycles, int ready_delay) {
  sys_reset_cycles_ = cycles;
  ready_countdown_ = cycles + ready_delay;
  // the controller stops the bus at once and clears every total
  forget_totals();
  busy_ = false;

  // events already binned or flushed in clk_sys are gone
  Counts kept;
  for (const auto& entry : recent_events_) {
    count_event(entry.second, kept, 1);
    count_event(entry.second, event_ambiguous, 1);
  }
  for (int h = kIterations; h < kHistograms; ++h) {
    for (int b = 0; b < kBins[h]; ++b) {
      event_sent.value[h][b] = kept.value[h][b];
      event_ambiguous.value[h][b] = std::min(event_ambiguous.value[h][b], kept.value[h][b]);
    }
  }
}

void Bench::forget_totals() {
  for (int h = 0; h <= kLlrB; ++h)
    for (int b = 0; b < kBins[h]; ++b) llr_sent[h].value[h][b] -= std::min(llr_sent[h].value[h][b], totals[h][b]);
  if (busy_ && current_.histogram <= kLlrB) {
    uint64_t& sent = llr_sent[current_.histogram].value[current_.histogram][current_.bin];
    sent -= std::min<uint64_t>(sent, current_.addend);
  }
  for (int h = 0; h < kHistograms; ++h) std::fill(totals[h].begin(), totals[h].end(), 0);
}

void Bench::sys_cycle_sample() {
  // read data two cycles after the read, behind the bus register
  if (read_pending_ && clock_[kSys].cycles == read_cycle_ + 2) {
    read_data_ = top_->reg_read_data;
    read_done_ = true;
    read_pending_ = false;
  }
  if (top_->capture_dropped_busy && !top_->sys_reset) capture_dropped_pulses += (plant == "pulses" && !capture_dropped_pulses) ? 2 : 1;

  // RMW request, checked against the previous cycle
  bool valid = top_->rmw_valid;
  bool ready = top_->rmw_ready;
  uint32_t address = top_->rmw_address;
  uint32_t addend = top_->rmw_addend;
  if (plant == "stable" && last_valid_ && !last_ready_) address ^= 1;
  if (plant == "addend" && valid && ready && rmws.empty() && !busy_) addend += 1;
  if (last_valid_ && !last_ready_ && !top_->sys_reset) {
    if (!valid || address != last_address_ || addend != last_addend_) {
      if (stability_errors_++ < 5)
        check(false, "RMW request changed before it was accepted (valid %d, address 0x%06X to 0x%06X)", valid,
              last_address_, address);
    }
  }
  last_valid_ = valid && !top_->sys_reset;
  last_ready_ = ready;
  last_address_ = address;
  last_addend_ = addend;

  if (valid && ready && !top_->sys_reset) {
    uint32_t byte = address << 2;
    int histogram = -1, bin = -1;
    if (byte >= kTotalsBase && byte < kTotalsBase + kHistograms * kTotalsStride) {
      histogram = int((byte - kTotalsBase) / kTotalsStride);
      bin = int((byte - kTotalsBase) % kTotalsStride) / 4;
    }
    bool legal = histogram >= 0 && bin < kBins[histogram];
    check(legal, "RMW to word address 0x%06X outside the totals", address);
    check(addend != 0 && addend <= kBinMax, "RMW addend %u outside 1 to %u", addend, kBinMax);
    check(!busy_ && !(plant == "outstanding" && rmws.size() == 5), "second RMW accepted before the first one's done");
    if (legal) {
      current_ = RmwRecord{histogram, bin, addend, clock_[kSys].cycles, 0, now_ps_, false, 0.0};
      busy_ = true;
      switch (service) {
        case Service::kFixed: countdown_ = service_cycles; break;
        case Service::kRandom:
          countdown_ = service_min + int(rng_() % uint64_t(service_max - service_min + 1));
          break;
        case Service::kStalled: countdown_ = service_cycles; break;
      }
    }
  }
}

void Bench::service_rmw() {
  top_->rmw_done = 0;
  top_->rmw_saturated = 0;
  if (!busy_) return;
  if (--countdown_ > 0) return;
  uint64_t& total = totals[current_.histogram][current_.bin];
  uint64_t sum = total + current_.addend;
  if (plant == "rmw" && rmws.size() == 3) sum += 1;
  bool saturated = sum > kTotalLimit;
  total = saturated ? kTotalLimit : sum;
  current_.done_cycle = clock_[kSys].cycles;
  current_.done_ps = now_ps_;
  current_.saturated = saturated;
  rmws.push_back(current_);
  busy_ = false;
  top_->rmw_done = 1;
  top_->rmw_saturated = saturated;
}

void Bench::sys_cycle_drive() {
  bool in_reset = sys_reset_cycles_ > 0;
  if (sys_reset_cycles_ > 0) --sys_reset_cycles_;
  top_->sys_reset = in_reset;
  if (ready_countdown_ > 0) --ready_countdown_;
  top_->hram_ready = !in_reset && ready_countdown_ == 0;
  top_->rx_a_alive = alive_[0];
  top_->rx_b_alive = alive_[1];

  if (in_reset) {
    busy_ = false;
    top_->rmw_done = 0;
    top_->rmw_saturated = 0;
  } else {
    service_rmw();
  }

  bool accept = top_->hram_ready && !in_reset && service != Service::kStalled;
  if (service == Service::kRandom) accept = accept && (rng_() % 4 != 0);
  if (!ready_while_busy) accept = accept && !busy_;
  top_->rmw_ready = accept;

  top_->reg_write = 0;
  top_->reg_read = 0;
  if (!register_queue_.empty() && !in_reset) {
    const RegisterOperation& operation = register_queue_.front();
    bool now = !operation.at_done || top_->rmw_done;
    if (operation.at_done && !now && clock_[kSys].cycles > at_done_deadline_) {
      check(false, "no RMW done within 2 ms for the write to 0x%03X timed on it", operation.address);
      now = true;
    }
    if (now) {
      top_->reg_address = operation.address;
      top_->reg_write_data = operation.data;
      if (operation.write) {
        top_->reg_write = 1;
      } else {
        top_->reg_read = 1;
        read_pending_ = true;
        read_cycle_ = clock_[kSys].cycles;
      }
      register_queue_.pop_front();
    }
  }
}

// ----------------------------------------------------------------------------
// checks
// ----------------------------------------------------------------------------
void Bench::check_totals(const char* label, unsigned loose_mask, uint64_t extra_loss, unsigned skip_mask) {
  int mismatches = 0;
  for (int h = 0; h < kHistograms; ++h) {
    if (skip_mask & (1u << h)) continue;
    const Counts& sent = h <= kLlrB ? llr_sent[h] : event_sent;
    const Counts& ambiguous = h <= kLlrB ? llr_ambiguous[h] : event_ambiguous;
    bool loose = loose_mask & (1u << h);
    uint64_t expected_sum = 0, total_sum = 0, ambiguous_sum = 0;
    for (int b = 0; b < kBins[h]; ++b) {
      uint64_t expected = sent.value[h][b];
      uint64_t slack = ambiguous.value[h][b];
      uint64_t total = totals[h][b];
      if (plant == "total" && h == kLlrA && b == 0) total += 1;
      expected_sum += expected;
      total_sum += total;
      ambiguous_sum += slack;
      bool good = total <= expected && (loose || total + slack >= expected);
      if (!good && mismatches++ < 8)
        check(false, "%s: histogram %d bin %d total %llu, sent %llu (up to %llu lost at a reset)", label, h, b,
              (unsigned long long)total, (unsigned long long)expected, (unsigned long long)slack);
    }
    if (loose)
      check(total_sum + ambiguous_sum + extra_loss >= expected_sum,
            "%s: histogram %d totals %llu, sent %llu, more lost than %llu events at resets plus %llu", label, h,
            (unsigned long long)total_sum, (unsigned long long)expected_sum, (unsigned long long)ambiguous_sum,
            (unsigned long long)extra_loss);
  }
  check(mismatches == 0, "%s: %d bins differ from the events sent", label, mismatches);
}

Counts Bench::settled_llr(int branch) const {
  Counts counts = llr_sent[branch];
  for (const auto& entry : rx_[branch].recent)
    for (int k = 0; k < 8; ++k) --counts.value[branch][window[branch].bin(std::abs(entry.second.llr[k]))];
  return counts;
}

Counts Bench::settled_events() const {
  Counts counts = event_sent;
  for (const auto& entry : recent_events_) {
    const Event& event = entry.second;
    --counts.value[kOutcome][window[kOutcome].bin(event.outcome)];
    count_profile(event, counts, -1);
    if (code_select != uint32_t(event.code & 1)) continue;
    if (event.decoded) --counts.value[kIterations][window[kIterations].bin(event.iterations)];
    if (event.syndrome_a_valid) --counts.value[kSyndrome][window[kSyndrome].bin(event.syndrome_a)];
    if (event.syndrome_b_valid) --counts.value[kSyndrome][window[kSyndrome].bin(event.syndrome_b)];
  }
  return counts;
}

void Bench::check_status(const char* label, uint32_t expected, uint32_t mask) {
  uint32_t status = reg_read(kStatsStatus);
  check((status & mask) == (expected & mask), "%s: STATS_STATUS 0x%08X, expected 0x%08X under mask 0x%08X", label,
        status, expected, mask);
}

}  // namespace stats_tb
