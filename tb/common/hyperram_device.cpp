// ============================================================================
// hyperram_device.cpp
// Pin-level 64 Mbit HyperRAM model with protocol checker
// ============================================================================

#include "hyperram_device.h"

#include <algorithm>
#include <climits>
#include <cstdarg>
#include <cstdio>

namespace tb {

namespace {

constexpr uint32_t kRegisterId0 = 0x000;
constexpr uint32_t kRegisterId1 = 0x001;
constexpr uint32_t kRegisterCr0 = 0x800;
constexpr uint32_t kRegisterCr1 = 0x801;

constexpr int kFieldDq   = 0;
constexpr int kFieldRwds = 1;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[512];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

double ns(int64_t ps) { return double(ps) / 1000.0; }

}  // namespace

HyperRamDevice::HyperRamDevice(const HyperRamConfig& config)
    : config_(config), memory_(kBytes, 0), cr0_(config.cr0_reset), cr1_(config.cr1_reset) {
  fill(config_.fill_seed);
}

void HyperRamDevice::power_on(int64_t time_ps) {
  power_on_ps_ = time_ps;
  reset_fall_ps_ = -1;
  reset_rise_ps_ = -1;
  cr0_ = config_.cr0_reset;
  cr1_ = config_.cr1_reset;
  fill(config_.fill_seed);
}

void HyperRamDevice::fill(uint32_t seed) {
  if (seed == 0) {
    std::fill(memory_.begin(), memory_.end(), 0);
    return;
  }
  uint32_t state = seed;
  for (uint8_t& byte : memory_) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    byte = uint8_t(state >> 11);
  }
}

uint32_t HyperRamDevice::read_word(uint32_t address) const {
  uint32_t value = 0;
  for (int k = 3; k >= 0; --k) value = (value << 8) | read_byte(address + k);
  return value;
}

void HyperRamDevice::write_word(uint32_t address, uint32_t value) {
  for (int k = 0; k < 4; ++k) write_byte(address + k, uint8_t(value >> (8 * k)));
}

// ----------------------------------------------------------------------------
// errors and output scheduling
// ----------------------------------------------------------------------------
void HyperRamDevice::fail(int64_t time_ps, const std::string& message) {
  ++error_count_;
  if (errors_.size() < config_.error_limit) errors_.push_back(format("%.3f us: ", time_ps / 1e6) + message);
}

void HyperRamDevice::schedule(int64_t time_ps, int field, uint8_t value, bool enable) {
  Scheduled entry{time_ps, field, value, enable};
  auto at = std::upper_bound(scheduled_.begin(), scheduled_.end(), entry,
                             [](const Scheduled& a, const Scheduled& b) { return a.time_ps < b.time_ps; });
  scheduled_.insert(at, entry);
}

void HyperRamDevice::apply_scheduled(int64_t time_ps) {
  size_t done = 0;
  for (; done < scheduled_.size() && scheduled_[done].time_ps <= time_ps; ++done) {
    const Scheduled& entry = scheduled_[done];
    if (entry.field == kFieldDq) {
      drive_.dq = entry.value;
      drive_.dq_enable = entry.enable;
    } else {
      drive_.rwds = entry.value & 1;
      drive_.rwds_enable = entry.enable;
    }
  }
  scheduled_.erase(scheduled_.begin(), scheduled_.begin() + done);
}

int64_t HyperRamDevice::next_event_ps() const {
  return scheduled_.empty() ? INT64_MAX : scheduled_.front().time_ps;
}

HyperRamBus HyperRamDevice::bus(const HyperRamPins& pins) const {
  HyperRamBus value;
  uint8_t device_mask = drive_.dq_enable ? 0xFF : 0x00;
  uint8_t own_mask = pins.dq_enable & uint8_t(~device_mask);
  value.dq = uint8_t((drive_.dq & device_mask) | (pins.dq & own_mask));
  if (drive_.rwds_enable) value.rwds = drive_.rwds;
  else if (pins.rwds_enable) value.rwds = pins.rwds;
  return value;
}

// ----------------------------------------------------------------------------
// pin evaluation
// ----------------------------------------------------------------------------
void HyperRamDevice::evaluate(int64_t time_ps, const HyperRamPins& pins) {
  // the pins at the first evaluation are the power-on state, not edges
  if (!started_) {
    started_ = true;
    now_ps_ = time_ps;
    last_ = pins;
    before_ = pins;
  }
  if (time_ps < now_ps_) {
    fail(time_ps, format("evaluated at %.3f ns after %.3f ns", ns(time_ps), ns(now_ps_)));
    return;
  }
  if (time_ps > now_ps_) {
    before_ = last_;
    now_ps_ = time_ps;
  }
  apply_scheduled(time_ps);

  // controller outputs, hold after the last sampling edge
  if (pins.dq != last_.dq || pins.dq_enable != last_.dq_enable) {
    if (hold_dq_ && time_ps - ck_edge_ps_ < config_.input_hold_ps)
      fail(time_ps, format("DQ changed %.3f ns after the CK edge that sampled it, hold is %.3f ns",
                           ns(time_ps - ck_edge_ps_), ns(config_.input_hold_ps)));
    dq_change_ps_ = time_ps;
  }
  if (pins.rwds != last_.rwds || pins.rwds_enable != last_.rwds_enable) {
    if (hold_rwds_ && time_ps - ck_edge_ps_ < config_.input_hold_ps)
      fail(time_ps, format("RWDS changed %.3f ns after the CK edge that sampled it, hold is %.3f ns",
                           ns(time_ps - ck_edge_ps_), ns(config_.input_hold_ps)));
    rwds_change_ps_ = time_ps;
  }

  // hardware reset
  if (pins.reset_n != last_.reset_n) {
    if (!pins.reset_n) {
      reset_fall_ps_ = time_ps;
      cr0_ = config_.cr0_reset;
      cr1_ = config_.cr1_reset;
      if (selected_ && !abort_allowed_) fail(time_ps, "RESET# low during a transaction");
    } else {
      if (reset_fall_ps_ >= 0 && time_ps - reset_fall_ps_ < config_.reset_pulse_min_ps)
        fail(time_ps, format("RESET# low for %.3f ns, the part needs %.3f ns", ns(time_ps - reset_fall_ps_),
                             ns(config_.reset_pulse_min_ps)));
      reset_rise_ps_ = time_ps;
    }
  }

  // chip select before the clock, so that a CK edge in the same instant as
  // CS# low counts against the setup time
  if (pins.cs_n != last_.cs_n) {
    if (!pins.cs_n) chip_select_fall(time_ps, pins);
    else if (selected_) chip_select_rise(time_ps, pins);
  }

  if (pins.ck != last_.ck) {
    if (ck_edge_ps_ >= 0 && time_ps - ck_edge_ps_ < config_.ck_half_min_ps)
      fail(time_ps, format("CK half period of %.3f ns, the part needs %.3f ns", ns(time_ps - ck_edge_ps_),
                           ns(config_.ck_half_min_ps)));
    if (config_.check_ck_complement && pins.ck_n == pins.ck)
      fail(time_ps, "CK# is not the complement of CK at a CK edge");
    HyperRamPins sampled = pins;
    if (dq_change_ps_ == time_ps) {
      sampled.dq = before_.dq;
      sampled.dq_enable = before_.dq_enable;
    }
    if (rwds_change_ps_ == time_ps) {
      sampled.rwds = before_.rwds;
      sampled.rwds_enable = before_.rwds_enable;
    }
    if (selected_) {
      clock_edge(time_ps, pins.ck, sampled);
    } else {
      if (!pins.cs_n) fail(time_ps, "CK edge with CS# low from power-on, outside a transaction");
      ++ck_edges_deselected_;
      hold_dq_ = false;
      hold_rwds_ = false;
    }
    ck_edge_ps_ = time_ps;
    if (!pins.ck) ck_fall_ps_ = time_ps;
  }

  // bus contention and the CS# low limit
  if (selected_ && !contention_reported_) {
    if (drive_.dq_enable && pins.dq_enable) {
      fail(time_ps, "DQ driven by the controller and the part at once");
      contention_reported_ = true;
    } else if (drive_.rwds_enable && pins.rwds_enable) {
      fail(time_ps, "RWDS driven by the controller and the part at once");
      contention_reported_ = true;
    }
  }
  if (selected_ && !cs_low_reported_ && time_ps - cs_fall_ps_ > config_.cs_low_max_ps) {
    fail(time_ps, format("CS# low for more than %.3f us", config_.cs_low_max_ps / 1e6));
    cs_low_reported_ = true;
  }

  last_ = pins;
}

void HyperRamDevice::chip_select_fall(int64_t time_ps, const HyperRamPins& pins) {
  if (last_cs_rise_ps_ >= 0 && time_ps - last_cs_rise_ps_ < config_.cs_high_min_ps)
    fail(time_ps, format("CS# high for %.3f ns between transactions, the part needs %.3f ns",
                         ns(time_ps - last_cs_rise_ps_), ns(config_.cs_high_min_ps)));
  if (time_ps < power_on_ps_ + config_.power_up_ps)
    fail(time_ps, format("access %.3f us after power-on, inside the power-up delay of %.3f us",
                         (time_ps - power_on_ps_) / 1e6, config_.power_up_ps / 1e6));
  if (!pins.reset_n)
    fail(time_ps, "access while RESET# is low");
  else if (reset_rise_ps_ >= 0 && time_ps - reset_rise_ps_ < config_.reset_recovery_ps)
    fail(time_ps, format("access %.3f us after RESET# high, the part needs %.3f us",
                         (time_ps - reset_rise_ps_) / 1e6, config_.reset_recovery_ps / 1e6));
  if (last_.ck) fail(time_ps, "CS# low while CK is high");

  selected_ = true;
  cs_fall_ps_ = time_ps;
  cs_low_reported_ = false;
  contention_reported_ = false;
  first_rise_ps_ = -1;
  edge_ = 0;
  command_valid_ = false;
  data_start_edge_ = INT_MAX;
  current_ = HyperRamTransaction();
  current_.start_ps = time_ps;

  // RWDS high during the command asks for the double initial latency
  schedule(time_ps + config_.clock_to_output_ps, kFieldRwds, fixed_latency() ? 1 : 0, true);
}

void HyperRamDevice::chip_select_rise(int64_t time_ps, const HyperRamPins& pins) {
  selected_ = false;
  last_cs_rise_ps_ = time_ps;
  schedule(time_ps + config_.output_release_ps, kFieldDq, 0, false);
  schedule(time_ps + config_.output_release_ps, kFieldRwds, 0, false);

  current_.end_ps = time_ps;
  std::string cut;
  if (edge_ < 6) cut = format("command and address cut after %d of 6 bytes", edge_);
  else if (current_.data_bytes < 2) cut = "no complete data word";
  else if (current_.data_bytes % 2) cut = format("ended inside a data word after %u bytes", current_.data_bytes);
  else if (pins.ck) cut = "CS# high while CK is high";
  if (!cut.empty()) {
    current_.aborted = true;
    if (!abort_allowed_)
      fail(time_ps, format("transaction at word 0x%06X shorter than its command: %s", current_.word_address,
                           cut.c_str()));
  }
  if (ck_fall_ps_ >= 0 && time_ps - ck_fall_ps_ < config_.cs_hold_ps)
    fail(time_ps, format("CS# high %.3f ns after the last CK fall, the part needs %.3f ns",
                         ns(time_ps - ck_fall_ps_), ns(config_.cs_hold_ps)));
  if (!cs_low_reported_ && time_ps - cs_fall_ps_ > config_.cs_low_max_ps)
    fail(time_ps, format("CS# low for %.3f us, the part allows %.3f us", (time_ps - cs_fall_ps_) / 1e6,
                         config_.cs_low_max_ps / 1e6));

  ++transaction_count_;
  if (log_.size() < config_.log_limit) log_.push_back(std::move(current_));
  current_ = HyperRamTransaction();
}

// ----------------------------------------------------------------------------
// command, latency and data
// ----------------------------------------------------------------------------
void HyperRamDevice::clock_edge(int64_t time_ps, bool rising, const HyperRamPins& sampled) {
  if (rising && first_rise_ps_ < 0) {
    first_rise_ps_ = time_ps;
    if (time_ps - cs_fall_ps_ < config_.cs_setup_ps)
      fail(time_ps, format("first CK rise %.3f ns after CS# low, the part needs %.3f ns", ns(time_ps - cs_fall_ps_),
                           ns(config_.cs_setup_ps)));
  }

  if (edge_ < 6) {
    if (time_ps - dq_change_ps_ < config_.input_setup_ps)
      fail(time_ps, format("command byte %d: DQ changed %.3f ns before the CK edge, setup is %.3f ns", edge_,
                           ns(time_ps - dq_change_ps_), ns(config_.input_setup_ps)));
    // A clk_sys reset releases DQ at once and raises CS# up to two cycles
    // later, so a command cut by it may see undriven bytes.
    if (sampled.dq_enable != 0xFF) {
      if (abort_allowed_) current_.aborted = true;
      else fail(time_ps, format("command byte %d: DQ not driven", edge_));
    }
    ca_[edge_] = sampled.dq;
    current_.ca_bytes = edge_ + 1;
    hold_dq_ = true;
    hold_rwds_ = false;
    ++edge_;
    if (edge_ == 6) decode_command(time_ps);
    return;
  }

  data_edge(time_ps, rising, sampled);
  ++edge_;
}

void HyperRamDevice::decode_command(int64_t time_ps) {
  uint64_t ca = 0;
  for (int k = 0; k < 6; ++k) ca = (ca << 8) | ca_[k];
  current_.read = (ca >> 47) & 1;
  current_.register_space = (ca >> 46) & 1;
  current_.linear = (ca >> 45) & 1;
  uint32_t upper = uint32_t((ca >> 16) & 0x1FFFFFFF);
  uint32_t reserved = uint32_t((ca >> 3) & 0x1FFF);
  current_.word_address = (upper << 3) | uint32_t(ca & 7);
  if (reserved) fail(time_ps, format("command bits 15:3 are 0x%04X, must be zero", reserved));
  if (!current_.register_space && current_.word_address >= kBytes / 2)
    fail(time_ps, format("word address 0x%08X beyond the part", current_.word_address));
  current_.byte_address = current_.register_space ? current_.word_address : (current_.word_address * 2) % kBytes;

  // The latency is counted in whole CK from the end of the command, as the
  // specification's transaction lengths count it. A part that counts from
  // the third command clock would start its data one CK earlier.
  int latency = 0;
  if (current_.read || !current_.register_space) {
    current_.double_latency = fixed_latency();
    latency = latency_clocks() * (current_.double_latency ? 2 : 1);
  }
  current_.latency_ck = latency;
  data_start_edge_ = 6 + 2 * latency;
  command_valid_ = true;

  // RWDS is held low through a read latency and released for a write
  if (current_.read) schedule(time_ps + config_.clock_to_output_ps, kFieldRwds, 0, true);
  else schedule(time_ps + config_.clock_to_output_ps, kFieldRwds, 0, false);
  if (current_.read && current_.register_space) {
    uint32_t address = current_.word_address;
    if (address != kRegisterId0 && address != kRegisterId1 && address != kRegisterCr0 && address != kRegisterCr1)
      fail(time_ps, format("read of undefined register address 0x%08X", address));
    register_value_ = register_read(address);
  }
}

void HyperRamDevice::data_edge(int64_t time_ps, bool rising, const HyperRamPins& sampled) {
  hold_dq_ = false;
  hold_rwds_ = false;
  if (edge_ < data_start_edge_) return;
  uint32_t index = uint32_t(edge_ - data_start_edge_);

  if (current_.read) {
    uint8_t value;
    if (current_.register_space) value = (index % 2 == 0) ? uint8_t(register_value_ >> 8) : uint8_t(register_value_);
    else value = memory_[data_byte_address(index)];
    schedule(time_ps + config_.clock_to_output_ps, kFieldDq, value, true);
    schedule(time_ps + config_.clock_to_output_ps, kFieldRwds, rising ? 1 : 0, true);
    ++current_.data_bytes;
    if (config_.log_data) current_.data.push_back(value);
    return;
  }

  hold_dq_ = true;
  hold_rwds_ = true;
  if (time_ps - dq_change_ps_ < config_.input_setup_ps)
    fail(time_ps, format("write byte %u: DQ changed %.3f ns before the CK edge, setup is %.3f ns", index,
                         ns(time_ps - dq_change_ps_), ns(config_.input_setup_ps)));
  if (time_ps - rwds_change_ps_ < config_.input_setup_ps)
    fail(time_ps, format("write byte %u: RWDS changed %.3f ns before the CK edge, setup is %.3f ns", index,
                         ns(time_ps - rwds_change_ps_), ns(config_.input_setup_ps)));
  if (abort_allowed_ && (sampled.dq_enable != 0xFF || !sampled.rwds_enable)) {
    current_.aborted = true;
  } else {
    if (sampled.dq_enable != 0xFF) fail(time_ps, format("write byte %u: DQ not driven", index));
    if (!sampled.rwds_enable) fail(time_ps, format("write byte %u: RWDS not driven as the data mask", index));
  }
  bool masked = sampled.rwds_enable && sampled.rwds;

  if (current_.register_space) {
    if (index == 0) register_value_ = uint16_t(sampled.dq) << 8;
    else if (index == 1) register_write(time_ps, current_.word_address, uint16_t(register_value_ | sampled.dq));
    else fail(time_ps, "register write longer than one word");
  } else if (masked) {
    ++current_.masked_bytes;
  } else {
    memory_[data_byte_address(index)] = sampled.dq;
  }
  ++current_.data_bytes;
  if (config_.log_data) current_.data.push_back(sampled.dq);
}

uint32_t HyperRamDevice::data_byte_address(uint32_t index) const {
  uint32_t start = current_.byte_address;
  if (current_.linear) return (start + index) % kBytes;
  uint32_t length = wrap_bytes();
  uint32_t base = start & ~(length - 1);
  bool hybrid = ((cr0_ >> 2) & 1) == 0;
  if (hybrid && index >= length) return (base + index) % kBytes;
  return base + (start - base + index) % length;
}

uint32_t HyperRamDevice::wrap_bytes() const {
  switch (cr0_ & 3) {
    case 0: return 128;
    case 1: return 64;
    case 2: return 16;
    default: return 32;
  }
}

int HyperRamDevice::latency_clocks() const {
  switch ((cr0_ >> 4) & 0xF) {
    case 0x0: return 5;
    case 0x1: return 6;
    case 0x2: return 7;
    case 0xE: return 3;
    case 0xF: return 4;
    default: return 6;
  }
}

// ----------------------------------------------------------------------------
// registers
// ----------------------------------------------------------------------------
uint16_t HyperRamDevice::register_read(uint32_t word_address) const {
  switch (word_address) {
    case kRegisterId0: return config_.id0;
    case kRegisterId1: return config_.id1;
    case kRegisterCr0: return cr0_;
    case kRegisterCr1: return cr1_;
    default: return 0;
  }
}

void HyperRamDevice::register_write(int64_t time_ps, uint32_t word_address, uint16_t value) {
  if (word_address == kRegisterCr0) {
    if (((value >> 8) & 0xF) != 0xF) fail(time_ps, format("CR0 write 0x%04X: bits 11:8 must be ones", value));
    int code = (value >> 4) & 0xF;
    if (code > 2 && code < 0xE) fail(time_ps, format("CR0 write 0x%04X: reserved latency code %d", value, code));
    cr0_ = value;
  } else if (word_address == kRegisterCr1) {
    cr1_ = value;
  } else if (word_address == kRegisterId0 || word_address == kRegisterId1) {
    fail(time_ps, format("write to read-only identification register %u", word_address));
  } else {
    fail(time_ps, format("write to undefined register address 0x%08X", word_address));
  }
}

}  // namespace tb
