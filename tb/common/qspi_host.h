// ============================================================================
// qspi_host.h
// Board-controller QSPI driver for Verilator testbenches
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <limits>
#include <random>
#include <string>
#include <vector>

namespace tb {

// ----------------------------------------------------------------------------
// bus timing, in ps
// ----------------------------------------------------------------------------
struct QspiTiming {
  // host, at the highest SCLK and the worst legal edges
  int64_t sclk_high_ps = 52000;
  int64_t sclk_low_ps = 48000;
  int64_t select_setup_ps = 48000;   // CS_N fall to the first rising SCLK
  int64_t select_hold_ps = 48000;    // last rising SCLK to CS_N rise
  int64_t select_high_ps = 50000;    // CS_N high between transactions
  int64_t host_io_delay_ps = 40000;  // host IO change after the falling SCLK

  // target limits at the host's pins
  int64_t target_valid_ps = 42000;   // read data valid after the falling SCLK
  int64_t target_hold_ps = 25000;    // read data held after the next falling SCLK
  int64_t target_release_ps = 13000; // IO released after CS_N rises

  // Pad, route and trace delays that a zero-delay simulation leaves out,
  // added to the target's IO changes seen at the DUT ports (grade 7 of the
  // QSPI budget for the longest, grade 8's shortest path for the hold, both
  // less the clk_sys periods that the simulation runs)
  int64_t target_delay_max_ps = 9325;
  int64_t target_delay_min_ps = 5450;
  int64_t release_delay_ps = 8957;

  // Each transaction starts up to this much late, so that SCLK takes every
  // phase against clk_sys
  int64_t start_jitter_ps = 10000;
  uint64_t seed = 1;

  int dummy_cycles = 4;
  int drive_after_dummy = 2;  // target may drive from the falling SCLK after this dummy cycle

  int64_t period_ps() const { return sclk_high_ps + sclk_low_ps; }
};

// ----------------------------------------------------------------------------
// protocol
// ----------------------------------------------------------------------------
constexpr uint8_t kQspiWrite = 0x02;
constexpr uint8_t kQspiRead = 0x0B;

constexpr uint16_t kHramAddress = 0x1B0;
constexpr uint16_t kHramWriteData = 0x1B4;
constexpr uint16_t kHramReadData = 0x1B8;
constexpr uint16_t kHramCommand = 0x1BC;
constexpr uint16_t kHramLength = 0x1C0;
constexpr uint16_t kHramBuffer = 0x200;
constexpr int kHramBufferWords = 64;

constexpr uint32_t kHramRead = 1;
constexpr uint32_t kHramWrite = 2;
constexpr uint32_t kHramReadClear = 3;
constexpr uint32_t kHramBlockRead = 4;
constexpr uint32_t kHramBusy = 1u << 8;
constexpr uint32_t kHramOverrun = 1u << 9;

struct QspiPins {
  int sclk = 0;
  int cs_n = 1;
  int io_out = 0;
  int io_enable = 0;  // per bit, the host drives IO
};

// ----------------------------------------------------------------------------
// driver
// ----------------------------------------------------------------------------
// The driver is event driven. The bench calls advance(now) at every time step
// (at least at next_event_ps()), copies pins() to the DUT, evaluates, and then
// calls observe() with the target's IO output and output enable.
class QspiHost {
 public:
  explicit QspiHost(const QspiTiming& timing = QspiTiming());

  // transactions, started in order; each returns an identifier
  int write(uint16_t address, const std::vector<uint32_t>& words);
  int read(uint16_t address, int words);
  // Any nibble sequence, for protocol faults. The host drives every nibble,
  // then releases IO and samples read_nibbles after dummy_cycles cycles
  // when read_nibbles is not zero.
  // when ignored is set, the target must leave IO alone for the whole
  // transaction (an unknown command, or one running across a reset).
  int raw(const std::vector<uint8_t>& nibbles, int read_nibbles, bool ignored = false);
  // The next transaction started lowers CS_N at this time exactly, without
  // the start jitter, or as soon after it as the driver is free.
  void start_next_at(int64_t start_ps) { exact_start_ps_ = start_ps; }

  bool done(int id) const;
  bool idle() const { return active_ < 0 && pending_.empty(); }
  const std::vector<uint32_t>& data(int id) const;
  const std::vector<uint8_t>& nibbles(int id) const;

  int64_t next_event_ps() const;
  void advance(int64_t now_ps);
  void observe(int64_t now_ps, int target_io, int target_enable);

  const QspiPins& pins() const { return pins_; }
  // Level on the wires with the board's pull-downs
  int io_level(int target_io, int target_enable) const;

  const QspiTiming& timing() const { return timing_; }
  // worst read data seen at the host's pins: valid after the falling SCLK,
  // and held after the next falling SCLK
  int64_t worst_valid_ps = 0;
  int64_t worst_hold_ps = std::numeric_limits<int64_t>::max();
  const std::vector<std::string>& errors() const { return errors_; }
  void clear_errors() { errors_.clear(); }

 private:
  struct Step {
    int64_t time_ps;
    int sclk;
    int cs_n;
    int io_out;
    int io_enable;
    bool sample;        // rising edge at which the host samples IO
    bool drive_window;  // the target may drive IO from this step on
    bool end;           // CS_N rises, transaction complete
    bool fall;          // falling SCLK
  };
  struct Transaction {
    std::vector<uint8_t> out;
    int read_nibbles = 0;
    bool ignored = false;
    bool finished = false;
    std::vector<uint8_t> in;
    std::vector<uint32_t> words;
  };

  int start(Transaction transaction);
  void schedule(int64_t start_ps);
  void error(int64_t now_ps, const char* format, ...) __attribute__((format(printf, 3, 4)));

  QspiTiming timing_;
  std::mt19937_64 random_;
  QspiPins pins_;
  std::vector<Transaction> transactions_;
  std::deque<int> pending_;
  std::deque<Step> steps_;
  int active_ = -1;
  int64_t now_ps_ = 0;
  int64_t free_at_ps_ = 0;
  int64_t exact_start_ps_ = -1;

  // target observation
  bool window_open_ = false;
  int64_t window_close_ps_ = -1;
  int target_value_ = 0;
  int target_enable_ = 0;
  int64_t target_change_ps_ = 0;
  int64_t hold_until_ps_ = -1;
  int64_t last_fall_ps_ = -1;
  bool hold_armed_ = false;
  bool ignoring_ = false;

  std::vector<std::string> errors_;
};

// ----------------------------------------------------------------------------
// blocking register access
// ----------------------------------------------------------------------------
// step() advances the simulation by at least one event of the driver or the
// DUT, and now() returns the simulation time.
class QspiRegisters {
 public:
  QspiRegisters(QspiHost& host, std::function<void()> step, std::function<int64_t()> now);

  uint32_t read(uint16_t address);
  std::vector<uint32_t> read_burst(uint16_t address, int words);
  void write(uint16_t address, uint32_t value);
  void write_burst(uint16_t address, const std::vector<uint32_t>& values);

  // HyperRAM through the host access registers; false on a time-out or OVERRUN
  bool hram_read(uint32_t byte_address, uint32_t& value);
  bool hram_write(uint32_t byte_address, uint32_t value);
  bool hram_read_and_clear(uint32_t byte_address, uint32_t& value);
  bool hram_block_read(uint32_t byte_address, int words, std::vector<uint32_t>& values);
  bool hram_wait(uint32_t* command = nullptr);

  int64_t hram_timeout_ps = 2000000000;  // covers the clear sweep after a sys reset
  std::vector<std::string> errors;

 private:
  void wait(int id);

  QspiHost& host_;
  std::function<void()> step_;
  std::function<int64_t()> now_;
};

}  // namespace tb
