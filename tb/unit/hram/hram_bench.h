// ============================================================================
// hram_bench.h
// Clocks, requesters and monitors around the HyperRAM controller
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vtb_hram.h"
#include "hyperram_device.h"
#include "verilated.h"

namespace hram {

// ----------------------------------------------------------------------------
// register map and memory map
// ----------------------------------------------------------------------------
constexpr uint16_t kCaptureControl    = 0x190;
constexpr uint16_t kCaptureWriteIndex = 0x194;
constexpr uint16_t kCaptureReadIndex  = 0x198;
constexpr uint16_t kDroppedBusy       = 0x19C;
constexpr uint16_t kDroppedFull       = 0x1A0;
constexpr uint16_t kCaptureStatus     = 0x1A4;
constexpr uint16_t kHramAddress       = 0x1B0;
constexpr uint16_t kHramWriteData     = 0x1B4;
constexpr uint16_t kHramReadData      = 0x1B8;
constexpr uint16_t kHramCommand       = 0x1BC;
constexpr uint16_t kHramLength        = 0x1C0;
constexpr uint16_t kHramBuffer        = 0x200;

constexpr uint32_t kCommandRead         = 1;
constexpr uint32_t kCommandWrite        = 2;
constexpr uint32_t kCommandReadClear    = 3;
constexpr uint32_t kCommandBlockRead    = 4;
constexpr uint32_t kCommandBusy         = 1u << 8;
constexpr uint32_t kCommandOverrun      = 1u << 9;

constexpr uint32_t kRecords      = 2048;
constexpr uint32_t kRecordStride = 0xC00;
constexpr uint32_t kRecordWords  = 736;
constexpr uint32_t kRecordBytes  = kRecordWords * 4;
constexpr uint32_t kHeaderBytes  = 64;
constexpr uint32_t kTotalsBase   = 0x600000;
constexpr uint32_t kTotalsBytes  = 0x600;
constexpr uint32_t kHostRegion   = 0x700000;
constexpr uint32_t kValid        = 1u << 31;

constexpr int64_t kSysPeriodPs = 10000;
constexpr int64_t kCkPs        = 20000;

enum class Requester { kCapture, kStatistics, kHost, kSweep };

// One grant on the bus: a transaction, or the two of a locked RMW
struct Grant {
  Requester requester;
  int64_t start_ps;
  int64_t end_ps;
  size_t first;   // index into the device log
  size_t count;
};

struct RmwRequest {
  uint32_t word_address = 0;  // rmw_address, byte address / 4
  uint32_t addend = 0;
  int64_t request_ps = -1;
  int64_t accept_ps = -1;
  int64_t done_ps = -1;
  bool saturated = false;
};

struct StagedRecord {
  uint32_t load = 0;
  std::vector<uint32_t> words;
  int64_t offer_ps = 0;
  int64_t handover_ps = 0;
  int64_t release_ps = -1;
  bool written = false;
  bool discarded = false;
  uint32_t record_number = 0;
};

// Disagreements of one kind, counted, with the first kept
struct Finding {
  uint64_t count = 0;
  std::string first;
  void note(const std::string& message) {
    if (count++ == 0) first = message;
  }
};

struct RecordFindings {
  Finding header;  // words 0 to 15 against the staged header, VALID and RECORD_NUMBER
  Finding body;    // words 16 to 735 against the staging buffer
  Finding order;   // header clear, 12 bursts in address order, header last
};

struct Options {
  std::string test;
  std::string plant;
  int64_t clock_to_output_ps = 4000;
};

class Bench {
 public:
  explicit Bench(const Options& options, const tb::HyperRamConfig& device_config = tb::HyperRamConfig());
  ~Bench();

  // time
  void cycle();
  void cycles(int64_t count);
  bool wait_for(const std::function<bool()>& condition, int64_t limit_cycles);
  int64_t now() const { return now_; }
  uint64_t sys_cycle() const { return sys_cycle_; }
  void set_reset(bool value);
  bool start(int64_t limit_cycles = 130000);

  // register bus, one access at a time
  void reg_write(uint16_t address, uint32_t data);
  uint32_t reg_read(uint16_t address);
  bool command(uint32_t code, uint32_t byte_address, uint32_t data, uint32_t* read_data,
               int64_t limit_cycles = 20000);

  // statistics requester
  void rmw_push(uint32_t byte_address, uint32_t addend);
  void rmw_continuous(bool enable, uint32_t first_byte_address, uint32_t totals, uint32_t addend);
  bool rmw_idle() const { return rmw_queue_.empty() && !rmw_valid_ && rmw_outstanding_.empty(); }
  const std::vector<RmwRequest>& rmw_completed() const { return rmw_completed_; }

  // dec side of the staging buffer
  void offer_failure();
  void offer_every(int64_t period_ps, int count);
  void offer_when_free(int count);
  bool stage_free() const { return stage_state_ == StageState::kFree && offers_pending_ == 0; }
  const std::vector<StagedRecord>& staged() const { return staged_; }
  uint32_t offers_dropped_busy() const { return offers_dropped_busy_; }
  void force_enable(bool force) { force_enable_ = force; }
  void pulse_dropped_busy(int count) { busy_pulses_pending_ += count; }
  // Forces both drop counters to value for one cycle
  void preload_drops(uint32_t value) {
    dut->drop_preload_value = value;
    dut->drop_preload = 1;
    cycle();
    dut->drop_preload = 0;
    cycle();
  }
  void set_load_ps(int64_t load_ps) { load_ps_ = load_ps; }
  void corrupt_stage_word(uint32_t word) { stage_ram_[word % 1024] ^= 0x00010000; }

  // observations
  uint64_t command_done_pulses = 0;
  uint64_t capture_written_pulses = 0;
  uint64_t capture_dropped_pulses = 0;
  uint64_t release_toggles = 0;
  uint64_t records_checked = 0;
  uint32_t shadow_write_index = 0;
  int64_t ready_ps = -1;
  int64_t first_cs_low_ps = -1;
  int64_t reset_release_ps = -1;
  std::vector<std::string> errors;
  RecordFindings findings;

  // grants in the device log, with the requester inferred from the address
  std::vector<Grant> grants(size_t from = 0) const;

  std::unique_ptr<VerilatedContext> context;
  tb::HyperRamDevice device;
  std::unique_ptr<Vtb_hram> dut;
  Options options;

 private:
  enum class StageState { kFree, kLoading, kHanded };

  void step();
  void sys_rising_before();
  void sys_rising_after();
  void dec_rising();
  void device_pins();
  void error(const std::string& message);
  void check_record(const StagedRecord& record, uint32_t slot_number);
  std::vector<uint32_t> make_record(uint32_t load) const;

  int64_t now_ = 0;
  bool cs_n_before_ = true;
  uint64_t sys_cycle_ = 0;
  int64_t next_sys_ps_ = 0;
  int64_t next_sys90_ps_ = 2500;
  int64_t next_dec_ps_ = 1234;
  uint64_t dec_edges_ = 0;
  bool in_reset_ = false;
  int64_t reset_cycles_ = 0;

  // register bus
  bool busy_reading_ = false;

  // statistics requester
  std::deque<RmwRequest> rmw_queue_;
  std::deque<RmwRequest> rmw_outstanding_;
  std::vector<RmwRequest> rmw_completed_;
  RmwRequest rmw_current_;
  bool rmw_valid_ = false;
  bool rmw_accept_before_ = false;
  bool rmw_continuous_ = false;
  uint32_t rmw_continuous_base_ = 0;
  uint32_t rmw_continuous_totals_ = 1;
  uint32_t rmw_continuous_addend_ = 1;
  uint32_t rmw_continuous_next_ = 0;

  // staging buffer, dec side
  StageState stage_state_ = StageState::kFree;
  int64_t load_end_ps_ = 0;
  int64_t load_ps_ = 376 * 15000;
  bool handover_toggle_ = false;
  bool release_sync_[2] = {false, false};
  bool release_seen_ = false;
  bool enable_sync_[2] = {false, false};
  bool force_enable_ = false;
  int offers_pending_ = 0;
  int64_t offer_period_ps_ = 0;
  int64_t next_offer_ps_ = -1;
  int offers_left_ = 0;
  bool offer_when_free_ = false;
  uint32_t offers_dropped_busy_ = 0;
  std::vector<StagedRecord> staged_;
  std::deque<size_t> handed_;        // records handed over, not released
  std::vector<uint32_t> stage_ram_;

  // staging buffer, sys side
  bool read_enable_before_ = false;
  uint32_t read_address_before_ = 0;
  bool release_before_ = false;
  int busy_pulses_pending_ = 0;
  size_t log_checked_ = 0;
  size_t write_cursor_ = 0;
  std::deque<std::pair<size_t, uint64_t>> release_checks_;
};

}  // namespace hram
