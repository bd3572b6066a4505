// ============================================================================
// hyperram_device.h
// Pin-level 64 Mbit HyperRAM model with protocol checker
// ============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

// Part figures that the checks rest on. The defaults are the figures that the
// specification assumes for the part (transactions and timing), and typical
// figures of a 64 Mbit x8 part where it gives none.
struct HyperRamConfig {
  int64_t power_up_ps          = 150000000;  // power-on or RESET# high to the first CS# low
  int64_t reset_recovery_ps    = 150000000;  // RESET# high to the first CS# low after a reset pulse
  int64_t reset_pulse_min_ps   = 200000;
  int64_t cs_low_max_ps        = 4000000;
  int64_t cs_high_min_ps       = 40000;
  int64_t cs_setup_ps          = 3000;       // CS# low to the first CK rise
  int64_t cs_hold_ps           = 0;          // last CK fall to CS# high
  int64_t ck_half_min_ps       = 4500;
  int64_t input_setup_ps       = 1000;       // DQ and RWDS to a sampling CK edge
  int64_t input_hold_ps        = 1000;
  int64_t clock_to_output_ps   = 4000;       // CK edge to DQ and RWDS driven
  int64_t output_release_ps    = 7000;       // CS# high to DQ and RWDS released
  uint16_t cr0_reset           = 0x8F1F;     // latency code 6, fixed latency, legacy wrap of 32 bytes
  uint16_t cr1_reset           = 0xFFC1;
  uint16_t id0                 = 0x0C81;
  uint16_t id1                 = 0x0001;
  uint32_t fill_seed           = 0x5EED0001; // power-on contents, 0 leaves the array zeroed
  bool check_ck_complement     = true;
  bool log_data                = true;
  size_t log_limit             = 1u << 20;
  size_t error_limit           = 200;
};

// Controller side of the pins, as seen after an evaluation of the RTL
struct HyperRamPins {
  bool ck = false;
  bool ck_n = true;
  bool cs_n = true;
  bool reset_n = false;
  uint8_t dq = 0;
  uint8_t dq_enable = 0;   // per bit
  bool rwds = false;
  bool rwds_enable = false;
};

// Values that the controller's input cells see
struct HyperRamBus {
  uint8_t dq = 0;
  bool rwds = false;
};

// Pins of a Verilated model with the image's HyperRAM port names, built with
// --pins-inout-enables so that each inout shows its output and enable
template <class Top>
HyperRamPins hyperram_pins(const Top& top) {
  HyperRamPins pins;
  pins.ck = top.hr_ck_p;
  pins.ck_n = top.hr_ck_n;
  pins.cs_n = top.hr_cs_n;
  pins.reset_n = top.hr_reset_n;
  pins.dq = top.hr_dq__out;
  pins.dq_enable = top.hr_dq__en;
  pins.rwds = top.hr_rwds__out;
  pins.rwds_enable = top.hr_rwds__en;
  return pins;
}

// Returns true when an input changed, so that the model must be evaluated again
template <class Top>
bool hyperram_drive(Top& top, const HyperRamBus& bus) {
  if (top.hr_dq == bus.dq && bool(top.hr_rwds) == bus.rwds) return false;
  top.hr_dq = bus.dq;
  top.hr_rwds = bus.rwds;
  return true;
}

struct HyperRamTransaction {
  int64_t start_ps = 0;       // CS# low
  int64_t end_ps = 0;         // CS# high
  bool read = false;
  bool register_space = false;
  bool linear = false;
  bool double_latency = false;
  bool aborted = false;       // ended before a complete data word
  uint32_t word_address = 0;  // 16-bit word address of the command
  uint32_t byte_address = 0;  // first byte transferred
  uint32_t data_bytes = 0;
  uint32_t masked_bytes = 0;
  int ca_bytes = 0;
  int latency_ck = 0;
  std::vector<uint8_t> data;  // in bus order, written bytes include masked ones
};

class HyperRamDevice {
 public:
  static constexpr uint32_t kBytes = 8u << 20;

  explicit HyperRamDevice(const HyperRamConfig& config = HyperRamConfig());

  // Call with non-decreasing times, at least whenever a controller pin or
  // the time of next_event_ps() is reached.
  void evaluate(int64_t time_ps, const HyperRamPins& pins);
  int64_t next_event_ps() const;
  HyperRamBus bus(const HyperRamPins& pins) const;

  // Power-on happens at the time given; the contents are refilled.
  void power_on(int64_t time_ps);

  // While set, a transaction cut short by CS# high is logged as aborted
  // instead of failing. A reset of the controller stops the bus this way.
  void set_abort_allowed(bool allowed) { abort_allowed_ = allowed; }

  // backdoor
  uint8_t read_byte(uint32_t address) const { return memory_[address % kBytes]; }
  void write_byte(uint32_t address, uint8_t value) { memory_[address % kBytes] = value; }
  uint32_t read_word(uint32_t address) const;
  void write_word(uint32_t address, uint32_t value);
  void fill(uint32_t seed);
  uint16_t cr0() const { return cr0_; }
  uint16_t cr1() const { return cr1_; }

  // transaction log and protocol errors
  const std::vector<HyperRamTransaction>& log() const { return log_; }
  size_t transactions() const { return transaction_count_; }
  void clear_log() { log_.clear(); }
  const std::vector<std::string>& errors() const { return errors_; }
  size_t error_count() const { return error_count_; }
  bool selected() const { return selected_; }
  const HyperRamTransaction& current() const { return current_; }  // valid while selected
  int64_t last_cs_rise_ps() const { return last_cs_rise_ps_; }
  int64_t ck_edges_deselected() const { return ck_edges_deselected_; }
  const HyperRamConfig& config() const { return config_; }

 private:
  struct Drive {
    uint8_t dq = 0;
    bool dq_enable = false;
    bool rwds = false;
    bool rwds_enable = false;
  };
  struct Scheduled {
    int64_t time_ps;
    int field;  // 0 dq value and enable, 1 rwds value and enable
    uint8_t value;
    bool enable;
  };

  void fail(int64_t time_ps, const std::string& message);
  void schedule(int64_t time_ps, int field, uint8_t value, bool enable);
  void apply_scheduled(int64_t time_ps);
  void chip_select_fall(int64_t time_ps, const HyperRamPins& pins);
  void chip_select_rise(int64_t time_ps, const HyperRamPins& pins);
  void clock_edge(int64_t time_ps, bool rising, const HyperRamPins& sampled);
  void decode_command(int64_t time_ps);
  void data_edge(int64_t time_ps, bool rising, const HyperRamPins& sampled);
  uint32_t data_byte_address(uint32_t index) const;
  uint16_t register_read(uint32_t word_address) const;
  void register_write(int64_t time_ps, uint32_t word_address, uint16_t value);
  int latency_clocks() const;
  bool fixed_latency() const { return (cr0_ >> 3) & 1; }
  uint32_t wrap_bytes() const;

  HyperRamConfig config_;
  std::vector<uint8_t> memory_;
  uint16_t cr0_;
  uint16_t cr1_;

  Drive drive_;
  std::vector<Scheduled> scheduled_;

  // pin history
  bool started_ = false;
  int64_t now_ps_ = 0;
  HyperRamPins last_;
  HyperRamPins before_;       // pins as they were before the current time
  int64_t dq_change_ps_ = -1;
  int64_t rwds_change_ps_ = -1;
  int64_t ck_edge_ps_ = -1;
  int64_t ck_fall_ps_ = -1;
  bool hold_dq_ = false;      // the last CK edge sampled DQ
  bool hold_rwds_ = false;    // the last CK edge sampled RWDS

  // reset and power
  int64_t power_on_ps_ = 0;
  int64_t reset_fall_ps_ = -1;
  int64_t reset_rise_ps_ = -1;

  // current transaction
  bool selected_ = false;
  bool abort_allowed_ = false;
  bool cs_low_reported_ = false;
  int64_t cs_fall_ps_ = -1;
  int64_t last_cs_rise_ps_ = -1;
  int64_t first_rise_ps_ = -1;
  int edge_ = 0;
  uint8_t ca_[6] = {};
  bool command_valid_ = false;
  int data_start_edge_ = 0;
  uint16_t register_value_ = 0;
  bool contention_reported_ = false;
  HyperRamTransaction current_;

  int64_t ck_edges_deselected_ = 0;
  std::vector<HyperRamTransaction> log_;
  size_t transaction_count_ = 0;
  std::vector<std::string> errors_;
  size_t error_count_ = 0;
};

}  // namespace tb
