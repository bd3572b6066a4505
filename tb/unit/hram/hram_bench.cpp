// ============================================================================
// hram_bench.cpp
// Clocks, requesters and monitors around the HyperRAM controller
// ============================================================================

#include "hram_bench.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>

namespace hram {

namespace {

constexpr int64_t kSysHalfPs   = 5000;
constexpr int64_t kDecPeriodPs = 15000;  // 66.67 MHz
constexpr int64_t kDecPhasePs  = 1234;
constexpr int kReleaseWindow   = 16;     // sys cycles between a release and its capture_written
constexpr uint32_t kPoison     = 0xDEADBEEF;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

uint32_t mix(uint32_t value) {
  value ^= value >> 16;
  value *= 0x7FEB352Du;
  value ^= value >> 15;
  value *= 0x846CA68Bu;
  value ^= value >> 16;
  return value;
}

}  // namespace

Bench::Bench(const Options& bench_options, const tb::HyperRamConfig& device_config)
    : context(std::make_unique<VerilatedContext>()),
      device(device_config),
      dut(std::make_unique<Vtb_hram>(context.get())),
      options(bench_options),
      stage_ram_(1024, kPoison) {
  dut->clk_sys = 0;
  dut->clk_sys90 = 0;
  dut->sys_reset = 1;
  dut->rmw_valid = 0;
  dut->rmw_address = 0;
  dut->rmw_addend = 0;
  dut->stage_handover = 0;
  dut->stage_read_data = 0;
  dut->capture_dropped_busy = 0;
  dut->drop_preload = 0;
  dut->drop_preload_value = 0;
  dut->reg_write = 0;
  dut->reg_read = 0;
  dut->reg_address = 0;
  dut->reg_write_data = 0;
  dut->hr_dq = 0;
  dut->hr_rwds = 0;
  in_reset_ = true;
  device.power_on(0);
  context->time(0);
  dut->eval();
  cs_n_before_ = dut->hr_cs_n;
  device_pins();
}

Bench::~Bench() {
  dut->final();
  dut.reset();
}

void Bench::error(const std::string& message) {
  if (errors.size() < 100) errors.push_back(format("%.3f us: ", now_ / 1e6) + message);
}

// ----------------------------------------------------------------------------
// time
// ----------------------------------------------------------------------------
void Bench::step() {
  int64_t time = std::min({next_sys_ps_, next_sys90_ps_, next_dec_ps_, device.next_event_ps()});
  now_ = time;
  context->time(uint64_t(time));

  bool sys_rise = false;
  if (time == next_sys_ps_) {
    sys_rise = !dut->clk_sys;
    if (sys_rise) sys_rising_before();
    dut->clk_sys = sys_rise;
    next_sys_ps_ += kSysHalfPs;
  }
  if (time == next_sys90_ps_) {
    dut->clk_sys90 = !dut->clk_sys90;
    next_sys90_ps_ += kSysHalfPs;
  }
  if (time == next_dec_ps_) {
    ++dec_edges_;
    if (dec_edges_ % 2) dec_rising();
    next_dec_ps_ = kDecPhasePs + int64_t(dec_edges_) * kDecPeriodPs / 2;
  }
  dut->eval();
  if (sys_rise) {
    ++sys_cycle_;
    sys_rising_after();
    dut->eval();
  }
  device_pins();
}

void Bench::cycle() {
  uint64_t target = sys_cycle_ + 1;
  while (sys_cycle_ < target) step();
}

void Bench::cycles(int64_t count) {
  for (int64_t k = 0; k < count; ++k) cycle();
}

bool Bench::wait_for(const std::function<bool()>& condition, int64_t limit_cycles) {
  for (int64_t k = 0; k < limit_cycles; ++k) {
    if (condition()) return true;
    cycle();
  }
  return condition();
}

void Bench::set_reset(bool value) {
  dut->sys_reset = value;
  in_reset_ = value;
  if (value) {
    rmw_valid_ = false;
    rmw_outstanding_.clear();
    dut->rmw_valid = 0;
    dut->capture_dropped_busy = 0;
    busy_pulses_pending_ = 0;
    shadow_write_index = 0;
    reset_cycles_ = 0;
  }
  dut->eval();
}

bool Bench::start(int64_t limit_cycles) {
  set_reset(true);
  cycles(100);
  set_reset(false);
  reset_release_ps = now_;
  bool ready = wait_for([&] { return dut->hram_ready != 0; }, limit_cycles);
  ready_ps = now_;
  if (!ready) error("hram_ready did not rise");

  // capture_enable may follow hram_ready, and the dec side sees it two
  // clk_dec cycles later
  cycles(8);
  return ready;
}

// ----------------------------------------------------------------------------
// pins
// ----------------------------------------------------------------------------
void Bench::device_pins() {
  tb::HyperRamPins pins = tb::hyperram_pins(*dut);
  device.evaluate(now_, pins);
  if (tb::hyperram_drive(*dut, device.bus(pins))) dut->eval();
  if (!pins.cs_n && cs_n_before_ && first_cs_low_ps < 0) first_cs_low_ps = now_;
  cs_n_before_ = pins.cs_n;
}

// ----------------------------------------------------------------------------
// clk_sys: staging read port, statistics requester, monitors
// ----------------------------------------------------------------------------
void Bench::sys_rising_before() {
  read_enable_before_ = dut->stage_read_enable;
  read_address_before_ = dut->stage_read_address;
  rmw_accept_before_ = dut->rmw_valid && dut->rmw_ready;
  if (rmw_accept_before_ && !dut->hram_ready) error("RMW accepted before hram_ready");
}

void Bench::sys_rising_after() {
  // the bus stops within a cycle of the reset
  if (in_reset_) {
    ++reset_cycles_;
    if (reset_cycles_ >= 2 && !dut->hr_cs_n) error("CS# still low in the second cycle of sys_reset");
  }

  // staging RAM, one cycle of read latency
  if (read_enable_before_) {
    if (handed_.empty()) error(format("staging read of word %u with no record handed over", read_address_before_));
    if (read_address_before_ >= kRecordWords) error(format("staging read of word %u beyond the record",
                                                           read_address_before_));
    dut->stage_read_data = stage_ram_[read_address_before_ % 1024];
  }

  // pulses
  if (dut->hram_command_done) ++command_done_pulses;
  if (dut->capture_dropped) ++capture_dropped_pulses;
  if (dut->capture_written) {
    ++capture_written_pulses;
    if (write_cursor_ >= staged_.size() || staged_[write_cursor_].handover_ps < 0) {
      error("capture_written with no record handed over");
    } else {
      StagedRecord& record = staged_[write_cursor_];
      record.written = true;
      record.record_number = shadow_write_index;
      check_record(record, shadow_write_index);
      ++write_cursor_;
    }
    ++shadow_write_index;
  }

  // releases, a record released and never written was discarded
  if (bool(dut->stage_release) != release_before_) {
    release_before_ = dut->stage_release;
    ++release_toggles;
    if (handed_.empty()) {
      error("stage_release toggled with no record handed over");
    } else {
      size_t index = handed_.front();
      handed_.pop_front();
      staged_[index].release_ps = now_;
      release_checks_.push_back({index, sys_cycle_ + kReleaseWindow});
    }
  }
  while (!release_checks_.empty() && release_checks_.front().second <= sys_cycle_) {
    size_t index = release_checks_.front().first;
    release_checks_.pop_front();
    if (index >= write_cursor_) {
      staged_[index].discarded = true;
      write_cursor_ = index + 1;
    }
  }

  // statistics requester, one RMW outstanding
  if (in_reset_) {
    dut->rmw_valid = 0;
    dut->capture_dropped_busy = 0;
    return;
  }
  if (rmw_accept_before_) {
    rmw_current_.accept_ps = now_;
    rmw_outstanding_.push_back(rmw_current_);
    rmw_valid_ = false;
  }
  if (dut->rmw_done) {
    if (rmw_outstanding_.empty()) {
      error("rmw_done with no RMW outstanding");
    } else {
      RmwRequest done = rmw_outstanding_.front();
      rmw_outstanding_.pop_front();
      done.done_ps = now_;
      done.saturated = dut->rmw_saturated;
      rmw_completed_.push_back(done);
    }
  } else if (dut->rmw_saturated) {
    error("rmw_saturated without rmw_done");
  }
  if (!rmw_valid_ && rmw_outstanding_.empty()) {
    if (rmw_queue_.empty() && rmw_continuous_) {
      RmwRequest request;
      request.word_address = (rmw_continuous_base_ >> 2) + rmw_continuous_next_;
      request.addend = rmw_continuous_addend_;
      rmw_continuous_next_ = (rmw_continuous_next_ + 1) % rmw_continuous_totals_;
      rmw_queue_.push_back(request);
    }
    if (!rmw_queue_.empty()) {
      rmw_current_ = rmw_queue_.front();
      rmw_queue_.pop_front();
      rmw_current_.request_ps = now_;
      rmw_valid_ = true;
    }
  }
  dut->rmw_valid = rmw_valid_;
  dut->rmw_address = rmw_current_.word_address & 0x1FFFFF;
  dut->rmw_addend = rmw_current_.addend;

  // capture drops reported by the statistics
  if (busy_pulses_pending_ > 0) {
    dut->capture_dropped_busy = 1;
    --busy_pulses_pending_;
  } else {
    dut->capture_dropped_busy = 0;
  }
}

void Bench::rmw_push(uint32_t byte_address, uint32_t addend) {
  RmwRequest request;
  request.word_address = byte_address >> 2;
  request.addend = addend;
  rmw_queue_.push_back(request);
}

void Bench::rmw_continuous(bool enable, uint32_t first_byte_address, uint32_t totals, uint32_t addend) {
  rmw_continuous_ = enable;
  rmw_continuous_base_ = first_byte_address;
  rmw_continuous_totals_ = std::max<uint32_t>(totals, 1);
  rmw_continuous_addend_ = addend;
  rmw_continuous_next_ = 0;
}

// ----------------------------------------------------------------------------
// clk_dec: offers, staging load, handover and release
// ----------------------------------------------------------------------------
void Bench::dec_rising() {
  enable_sync_[1] = enable_sync_[0];
  enable_sync_[0] = dut->capture_enable;
  release_sync_[1] = release_sync_[0];
  release_sync_[0] = dut->stage_release;
  if (release_sync_[1] != release_seen_) {
    release_seen_ = release_sync_[1];
    if (stage_state_ == StageState::kHanded) {
      stage_state_ = StageState::kFree;
      std::fill(stage_ram_.begin(), stage_ram_.end(), kPoison);
    } else {
      error("release seen on the dec side with no handover pending");
    }
  }

  if (next_offer_ps_ >= 0 && now_ >= next_offer_ps_) {
    ++offers_pending_;
    --offers_left_;
    next_offer_ps_ = offers_left_ > 0 ? next_offer_ps_ + offer_period_ps_ : -1;
  }
  if (offer_when_free_ && offers_left_ > 0 && offers_pending_ == 0 && stage_state_ == StageState::kFree) {
    ++offers_pending_;
    --offers_left_;
  }
  if (offers_pending_ > 0) {
    --offers_pending_;
    bool enabled = enable_sync_[1] || force_enable_;
    if (stage_state_ == StageState::kFree && enabled) {
      StagedRecord record;
      record.load = uint32_t(staged_.size());
      record.words = make_record(record.load);
      record.offer_ps = now_;
      record.handover_ps = -1;
      staged_.push_back(record);
      stage_state_ = StageState::kLoading;
      load_end_ps_ = now_ + load_ps_;
    } else if (enabled) {
      ++offers_dropped_busy_;
      ++busy_pulses_pending_;
    }
  }

  if (stage_state_ == StageState::kLoading && now_ >= load_end_ps_) {
    StagedRecord& record = staged_.back();
    std::copy(record.words.begin(), record.words.end(), stage_ram_.begin());
    record.handover_ps = now_;
    handed_.push_back(staged_.size() - 1);
    handover_toggle_ = !handover_toggle_;
    dut->stage_handover = handover_toggle_;
    stage_state_ = StageState::kHanded;
  }
}

void Bench::offer_failure() { ++offers_pending_; }

void Bench::offer_every(int64_t period_ps, int count) {
  offer_period_ps_ = period_ps;
  offers_left_ = count;
  next_offer_ps_ = count > 0 ? now_ : -1;
  offer_when_free_ = false;
}

void Bench::offer_when_free(int count) {
  offers_left_ = count;
  offer_when_free_ = true;
  next_offer_ps_ = -1;
}

std::vector<uint32_t> Bench::make_record(uint32_t load) const {
  std::vector<uint32_t> words(kRecordWords, 0);
  uint32_t seed = mix(load * 2654435761u + 17);
  words[0] = ((load & 1) << 24) | ((load * 7 + 3) & 0xFFFF);
  words[1] = 0;
  for (uint32_t k = 2; k < 10; ++k) words[k] = mix(seed + k);
  words[2] = (words[2] & 0x00010037u) | (3u << 8);
  for (uint32_t k = 16; k < kRecordWords; ++k) words[k] = mix(seed ^ (k * 0x9E3779B9u));
  if (load % 5 == 4)
    for (uint32_t k = 376; k < kRecordWords; ++k) words[k] = 0;
  return words;
}

// ----------------------------------------------------------------------------
// record contents and the order of its transactions
// ----------------------------------------------------------------------------
void Bench::check_record(const StagedRecord& record, uint32_t number) {
  ++records_checked;
  uint32_t base = (number % kRecords) * kRecordStride;
  std::string where = format("record %u (load %u) at 0x%06X", number, record.load, base);

  // header, with VALID and RECORD_NUMBER set by the writer
  std::string listed;
  int mismatches = 0;
  for (uint32_t k = 0; k < kHeaderBytes / 4; ++k) {
    uint32_t expected = k == 0 ? record.words[0] | kValid : k == 1 ? number : record.words[k];
    uint32_t value = device.read_word(base + 4 * k);
    if (value == expected) continue;
    if (mismatches++ < 4) listed += format(" word %u 0x%08X for 0x%08X,", k, value, expected);
  }
  if (mismatches) findings.header.note(format("%s: %d header words differ:%s", where.c_str(), mismatches,
                                              listed.c_str()));

  listed.clear();
  mismatches = 0;
  for (uint32_t k = kHeaderBytes / 4; k < kRecordWords; ++k) {
    uint32_t value = device.read_word(base + 4 * k);
    if (value == record.words[k]) continue;
    if (mismatches++ < 4) listed += format(" word %u 0x%08X for 0x%08X,", k, value, record.words[k]);
  }
  if (mismatches) findings.body.note(format("%s: %d body words differ:%s", where.c_str(), mismatches,
                                            listed.c_str()));

  // writes into the slot since the previous record
  const auto& log = device.log();
  std::vector<size_t> writes;
  size_t from = log_checked_;
  for (size_t i = from; i < log.size(); ++i) {
    const tb::HyperRamTransaction& t = log[i];
    if (t.read || t.register_space || t.start_ps < record.handover_ps || t.byte_address < base ||
        t.byte_address >= base + kRecordStride)
      continue;
    writes.push_back(i);
  }
  std::vector<std::pair<uint32_t, uint32_t>> expected;
  expected.push_back({base, 4});
  for (uint32_t burst = 0; burst < 12; ++burst)
    expected.push_back({base + kHeaderBytes + 256 * burst, burst < 11 ? 256u : 64u});
  expected.push_back({base, kHeaderBytes});
  bool order_ok = writes.size() == expected.size();
  for (size_t k = 0; order_ok && k < writes.size(); ++k) {
    const tb::HyperRamTransaction& t = log[writes[k]];
    if (t.byte_address != expected[k].first || t.data_bytes != expected[k].second || t.masked_bytes) order_ok = false;
  }
  if (order_ok) {
    const tb::HyperRamTransaction& clear = log[writes.front()];
    if (clear.data.size() < 4 || (clear.data[3] & 0x80))
      findings.order.note(format("%s: first transaction does not write VALID = 0", where.c_str()));
    log_checked_ = writes.back() + 1;
  } else {
    std::string seen;
    for (size_t k = 0; k < writes.size() && k < 16; ++k)
      seen += format(" %06X/%u", log[writes[k]].byte_address, log[writes[k]].data_bytes);
    findings.order.note(format("%s: writes into the slot were%s, expected a header clear, 12 bursts, the header",
                               where.c_str(), seen.empty() ? " none" : seen.c_str()));
    if (!writes.empty()) log_checked_ = writes.back() + 1;
  }
}

// ----------------------------------------------------------------------------
// register bus
// ----------------------------------------------------------------------------
void Bench::reg_write(uint16_t address, uint32_t data) {
  dut->reg_write = 1;
  dut->reg_address = address;
  dut->reg_write_data = data;
  dut->eval();
  cycle();
  dut->reg_write = 0;
  dut->eval();
  // The QSPI target leaves at least 16 cycles between a write and the next
  // read (specification 11.6).
  cycles(16);
}

uint32_t Bench::reg_read(uint16_t address) {
  dut->reg_read = 1;
  dut->reg_address = address;
  dut->eval();
  cycle();
  dut->reg_read = 0;
  dut->eval();
  // The controller registers the bus first, so the data follow a cycle later.
  cycle();
  return dut->reg_read_data;
}

bool Bench::command(uint32_t code, uint32_t byte_address, uint32_t data, uint32_t* read_data, int64_t limit_cycles) {
  reg_write(kHramAddress, byte_address);
  if (code == kCommandWrite) reg_write(kHramWriteData, data);
  uint64_t before = command_done_pulses;
  reg_write(kHramCommand, code);
  if (!wait_for([&] { return command_done_pulses > before; }, limit_cycles)) {
    error(format("command %u at 0x%06X: no hram_command_done within %lld cycles", code, byte_address,
                 (long long)limit_cycles));
    return false;
  }
  if (read_data) *read_data = reg_read(kHramReadData);
  return true;
}

// ----------------------------------------------------------------------------
// grants seen on the bus
// ----------------------------------------------------------------------------
std::vector<Grant> Bench::grants(size_t from) const {
  std::vector<Grant> result;
  const auto& log = device.log();
  for (size_t i = from; i < log.size(); ++i) {
    const tb::HyperRamTransaction& t = log[i];
    Grant grant{Requester::kHost, t.start_ps, t.end_ps, i, 1};
    bool totals = t.byte_address >= kTotalsBase && t.byte_address < kTotalsBase + kTotalsBytes;
    if (ready_ps < 0 || t.start_ps < ready_ps) {
      grant.requester = Requester::kSweep;
    } else if (totals && t.read && i + 1 < log.size() && !log[i + 1].read &&
               log[i + 1].byte_address == t.byte_address) {
      grant.requester = Requester::kStatistics;
      grant.count = 2;
      grant.end_ps = log[i + 1].end_ps;
      ++i;
    } else if (t.byte_address < kTotalsBase && !t.read) {
      grant.requester = Requester::kCapture;
    }
    result.push_back(grant);
  }
  return result;
}

}  // namespace hram
