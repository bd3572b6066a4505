// ============================================================================
// qspi_host.cpp
// Board-controller QSPI driver for Verilator testbenches
// ============================================================================

#include "qspi_host.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <limits>

namespace tb {

namespace {

constexpr int64_t kNever = std::numeric_limits<int64_t>::max();
constexpr size_t kErrorLimit = 50;

void push_word(std::vector<uint8_t>& nibbles, uint32_t word) {
  for (int shift = 28; shift >= 0; shift -= 4) nibbles.push_back((word >> shift) & 0xF);
}

void push_header(std::vector<uint8_t>& nibbles, uint8_t command, uint16_t address) {
  nibbles.push_back(command >> 4);
  nibbles.push_back(command & 0xF);
  for (int shift = 12; shift >= 0; shift -= 4) nibbles.push_back((address >> shift) & 0xF);
}

}  // namespace

// ----------------------------------------------------------------------------
// transactions
// ----------------------------------------------------------------------------
QspiHost::QspiHost(const QspiTiming& timing) : timing_(timing), random_(timing.seed) {}

int QspiHost::write(uint16_t address, const std::vector<uint32_t>& words) {
  Transaction transaction;
  push_header(transaction.out, kQspiWrite, address);
  for (uint32_t word : words) push_word(transaction.out, word);
  return start(std::move(transaction));
}

int QspiHost::read(uint16_t address, int words) {
  Transaction transaction;
  push_header(transaction.out, kQspiRead, address);
  transaction.read_nibbles = 8 * words;
  return start(std::move(transaction));
}

int QspiHost::raw(const std::vector<uint8_t>& nibbles, int read_nibbles, bool ignored) {
  Transaction transaction;
  transaction.out = nibbles;
  transaction.read_nibbles = read_nibbles;
  transaction.ignored = ignored;
  return start(std::move(transaction));
}

int QspiHost::start(Transaction transaction) {
  transactions_.push_back(std::move(transaction));
  int id = int(transactions_.size()) - 1;
  pending_.push_back(id);
  if (active_ < 0) schedule(std::max(now_ps_, free_at_ps_));
  return id;
}

bool QspiHost::done(int id) const { return id >= 0 && id < int(transactions_.size()) && transactions_[id].finished; }

const std::vector<uint32_t>& QspiHost::data(int id) const { return transactions_.at(id).words; }

const std::vector<uint8_t>& QspiHost::nibbles(int id) const { return transactions_.at(id).in; }

// ----------------------------------------------------------------------------
// schedule of one transaction
// ----------------------------------------------------------------------------
void QspiHost::schedule(int64_t start_ps) {
  if (pending_.empty()) return;
  active_ = pending_.front();
  pending_.pop_front();
  const Transaction& transaction = transactions_[active_];
  if (exact_start_ps_ >= 0) {
    start_ps = std::max(start_ps, exact_start_ps_);
    exact_start_ps_ = -1;
  } else if (timing_.start_jitter_ps > 0) {
    start_ps += int64_t(random_() % uint64_t(timing_.start_jitter_ps));
  }

  const int64_t period = timing_.period_ps();
  const int64_t first_rise = start_ps + timing_.select_setup_ps;
  const int out_count = int(transaction.out.size());
  const bool reading = transaction.read_nibbles > 0;
  const int edges = out_count + (reading ? timing_.dummy_cycles + transaction.read_nibbles : 0);

  Step step{start_ps, 0, 0, out_count ? transaction.out[0] : 0, out_count ? 0xF : 0, false, false, false, false};
  steps_.push_back(step);

  for (int edge = 0; edge < edges; ++edge) {
    int64_t rise = first_rise + edge * period;
    int64_t fall = rise + timing_.sclk_high_ps;
    step.time_ps = rise;
    step.sclk = 1;
    step.sample = reading && !transaction.ignored && edge >= out_count + timing_.dummy_cycles;
    step.drive_window = false;
    step.fall = false;
    steps_.push_back(step);

    step.time_ps = fall;
    step.sclk = 0;
    step.sample = false;
    step.fall = true;
    step.drive_window = reading && !transaction.ignored && edge == out_count + timing_.drive_after_dummy - 1;
    steps_.push_back(step);

    // the host changes IO some time after the falling edge, and CS_N ends the last one
    if (edge + 1 == edges) break;
    step.time_ps = fall + timing_.host_io_delay_ps;
    step.fall = false;
    step.drive_window = false;
    if (edge + 1 < out_count) {
      step.io_out = transaction.out[edge + 1];
    } else {
      step.io_out = 0;
      step.io_enable = 0;
    }
    steps_.push_back(step);
  }

  int64_t last_rise = edges ? first_rise + (edges - 1) * period : start_ps;
  int64_t select_rise = std::max(last_rise + timing_.select_hold_ps, last_rise + timing_.sclk_high_ps);
  step = Step{select_rise, 0, 1, 0, 0, false, false, true, false};
  steps_.push_back(step);
  free_at_ps_ = step.time_ps + timing_.select_high_ps;
}

int64_t QspiHost::next_event_ps() const {
  if (!steps_.empty()) return steps_.front().time_ps;
  if (!pending_.empty()) return std::max(now_ps_, free_at_ps_);
  return kNever;
}

// ----------------------------------------------------------------------------
// pins
// ----------------------------------------------------------------------------
void QspiHost::advance(int64_t now_ps) {
  // A schedule made while the driver was not told the time starts late.
  if (active_ >= 0 && !steps_.empty() && pins_.cs_n && steps_.front().time_ps < now_ps) {
    int64_t shift = now_ps - steps_.front().time_ps;
    for (Step& step : steps_) step.time_ps += shift;
    free_at_ps_ += shift;
  }
  now_ps_ = std::max(now_ps_, now_ps);

  while (!steps_.empty() && steps_.front().time_ps <= now_ps) {
    Step step = steps_.front();
    steps_.pop_front();
    pins_.sclk = step.sclk;
    pins_.cs_n = step.cs_n;
    pins_.io_out = step.io_out;
    pins_.io_enable = step.io_enable;
    if (step.drive_window) window_open_ = true;

    Transaction& transaction = transactions_[active_];
    ignoring_ = transaction.ignored;
    if (step.fall) {
      last_fall_ps_ = step.time_ps;
      // the nibble sampled on the rising edge before must stay a while longer
      if (hold_armed_) hold_until_ps_ = step.time_ps + timing_.target_hold_ps - timing_.target_delay_min_ps;
      hold_armed_ = false;
    }
    if (step.sample) {
      if (target_enable_ != 0xF)
        error(step.time_ps, "IO not driven by the target at read nibble %zu (enable %X)", transaction.in.size(),
              target_enable_);
      int64_t valid_at_pins = target_change_ps_ + timing_.target_delay_max_ps;
      worst_valid_ps = std::max(worst_valid_ps, valid_at_pins - last_fall_ps_);
      if (valid_at_pins > last_fall_ps_ + timing_.target_valid_ps || valid_at_pins > step.time_ps)
        error(step.time_ps, "read nibble %zu valid %.1f ns after SCLK fell at the host's pins, limit %.1f ns",
              transaction.in.size(), (valid_at_pins - last_fall_ps_) / 1000.0, timing_.target_valid_ps / 1000.0);
      transaction.in.push_back(uint8_t(target_value_ & target_enable_ & 0xF));
      hold_armed_ = true;
      hold_until_ps_ = std::numeric_limits<int64_t>::max();
    }

    if (step.end) {
      window_open_ = false;
      hold_armed_ = false;
      hold_until_ps_ = -1;
      ignoring_ = false;
      window_close_ps_ = step.time_ps + timing_.target_release_ps - timing_.release_delay_ps;
      for (size_t index = 0; index + 8 <= transaction.in.size(); index += 8) {
        uint32_t word = 0;
        for (size_t k = 0; k < 8; ++k) word = (word << 4) | transaction.in[index + k];
        transaction.words.push_back(word);
      }
      transaction.finished = true;
      active_ = -1;
      if (!pending_.empty()) schedule(std::max(step.time_ps, free_at_ps_));
    }
  }
}

void QspiHost::observe(int64_t now_ps, int target_io, int target_enable) {
  now_ps_ = std::max(now_ps_, now_ps);
  target_io &= 0xF;
  target_enable &= 0xF;

  if (target_enable & pins_.io_enable)
    error(now_ps, "contention: target drives IO %X while the host drives %X", target_enable, pins_.io_enable);
  if (target_enable && !window_open_ && now_ps > window_close_ps_) {
    if (ignoring_)
      error(now_ps, "target drives IO in a transaction that it must ignore (enable %X)", target_enable);
    else
      error(now_ps, "target drives IO outside the read data phase (enable %X, CS_N %d)", target_enable, pins_.cs_n);
  }

  int value = target_io & target_enable;
  if (value != (target_value_ & target_enable_) || target_enable != target_enable_) {
    if (hold_until_ps_ >= 0 && hold_until_ps_ != std::numeric_limits<int64_t>::max() && now_ps < hold_until_ps_ + 100000)
      worst_hold_ps = std::min(worst_hold_ps, now_ps + timing_.target_delay_min_ps - last_fall_ps_);
    if (now_ps < hold_until_ps_ && hold_until_ps_ >= 0)
      error(now_ps, "read data changed %.1f ns after the sampling edge's next falling SCLK, hold %.1f ns at the pins",
            (now_ps + timing_.target_delay_min_ps - last_fall_ps_) / 1000.0, timing_.target_hold_ps / 1000.0);
    target_change_ps_ = now_ps;
  }
  target_value_ = target_io;
  target_enable_ = target_enable;
}

int QspiHost::io_level(int target_io, int target_enable) const {
  int level = (pins_.io_out & pins_.io_enable) | (target_io & target_enable);
  return level & 0xF;
}

void QspiHost::error(int64_t now_ps, const char* format, ...) {
  if (errors_.size() >= kErrorLimit) return;
  char buffer[400];
  va_list args;
  va_start(args, format);
  std::vsnprintf(buffer, sizeof buffer, format, args);
  va_end(args);
  char line[480];
  std::snprintf(line, sizeof line, "qspi %.3f us: %s", now_ps / 1e6, buffer);
  errors_.push_back(line);
}

// ----------------------------------------------------------------------------
// blocking register access
// ----------------------------------------------------------------------------
QspiRegisters::QspiRegisters(QspiHost& host, std::function<void()> step, std::function<int64_t()> now)
    : host_(host), step_(std::move(step)), now_(std::move(now)) {}

void QspiRegisters::wait(int id) {
  while (!host_.done(id)) step_();
}

uint32_t QspiRegisters::read(uint16_t address) {
  int id = host_.read(address, 1);
  wait(id);
  return host_.data(id).empty() ? 0 : host_.data(id)[0];
}

std::vector<uint32_t> QspiRegisters::read_burst(uint16_t address, int words) {
  int id = host_.read(address, words);
  wait(id);
  return host_.data(id);
}

void QspiRegisters::write(uint16_t address, uint32_t value) { write_burst(address, {value}); }

void QspiRegisters::write_burst(uint16_t address, const std::vector<uint32_t>& values) {
  int id = host_.write(address, values);
  wait(id);
}

bool QspiRegisters::hram_wait(uint32_t* command) {
  int64_t deadline = now_() + hram_timeout_ps;
  uint32_t value = read(kHramCommand);
  while (value & kHramBusy) {
    if (now_() > deadline) {
      char line[160];
      std::snprintf(line, sizeof line, "HRAM_COMMAND still BUSY after %.1f us", hram_timeout_ps / 1e6);
      errors.push_back(line);
      return false;
    }
    value = read(kHramCommand);
  }
  if (command) *command = value;
  if (value & kHramOverrun) {
    errors.push_back("HRAM_COMMAND.OVERRUN set");
    return false;
  }
  return true;
}

bool QspiRegisters::hram_read(uint32_t byte_address, uint32_t& value) {
  if (!hram_wait()) return false;
  write(kHramAddress, byte_address);
  write(kHramCommand, kHramRead);
  if (!hram_wait()) return false;
  value = read(kHramReadData);
  return true;
}

bool QspiRegisters::hram_write(uint32_t byte_address, uint32_t value) {
  if (!hram_wait()) return false;
  write_burst(kHramAddress, {byte_address, value});
  write(kHramCommand, kHramWrite);
  return hram_wait();
}

bool QspiRegisters::hram_read_and_clear(uint32_t byte_address, uint32_t& value) {
  if (!hram_wait()) return false;
  write(kHramAddress, byte_address);
  write(kHramCommand, kHramReadClear);
  if (!hram_wait()) return false;
  value = read(kHramReadData);
  return true;
}

bool QspiRegisters::hram_block_read(uint32_t byte_address, int words, std::vector<uint32_t>& values) {
  if (words < 1 || words > kHramBufferWords) {
    errors.push_back("block read length outside 1 to 64");
    return false;
  }
  if (!hram_wait()) return false;
  write(kHramLength, uint32_t(words));
  write(kHramAddress, byte_address);
  write(kHramCommand, kHramBlockRead);
  if (!hram_wait()) return false;
  values = read_burst(kHramBuffer, words);
  return true;
}

}  // namespace tb
