// ============================================================================
// capture_tb.cpp
// Capture staging unit tests: loader, busy rule, resets, read port
// ============================================================================

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_capture.h"
#include "verilated.h"

namespace {

constexpr int kSlots        = 21;
constexpr int kColumns      = 24;
constexpr int kColumnWords  = 15;                     // 480 bits
constexpr int kHeaderWords  = 16;
constexpr int kAreaWords    = kColumns * kColumnWords;
constexpr int kRecordWords  = kHeaderWords + 2 * kAreaWords;
constexpr int kLoadCycles   = 376;
constexpr int kReadLatency  = 3;
constexpr int64_t kDecHalfPs = 7500;
constexpr int64_t kSysHalfPs = 5000;

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[1024];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

using BankWord = std::array<uint32_t, kColumnWords>;

struct Offer {
  uint32_t seq = 0, code = 0, present = 3, first_source = 0, retries = 0, reference_branch = 0;
  uint32_t code_mismatch = 0;
  uint32_t code_a = 0, code_b = 0, no_evidence = 0, consistent_a = 0, consistent_b = 0, cleaner = 0;
  uint32_t modulation_a = 0, modulation_b = 0, next_a = 0, next_b = 0, decided_modulation = 0;
  uint32_t modulation_mismatch = 0;
  uint32_t first_iterations = 0, summed_iterations = 0, other_iterations = 0;
  uint32_t syndrome_a = 0, magnitude_a = 0, syndrome_b = 0, magnitude_b = 0;
  uint32_t noise_a = 0, noise_b = 0, stamp_a = 0, stamp_b = 0, reference_time = 0;
  uint32_t slot_a = 0, slot_b = 0;
};

struct Load {
  Offer offer;
  std::vector<uint32_t> words;
  uint64_t taken_cycle = 0;
  int64_t handover_cycle = -1;
  uint64_t holdbacks = 0;
  bool checked = false;
};

struct Options {
  std::string test;
  std::string plant;
};

// ----------------------------------------------------------------------------
// bench: scheduler offers, combiner capture port, capture writer
// ----------------------------------------------------------------------------
class Bench {
  std::unique_ptr<VerilatedContext> context_;

 public:
  explicit Bench(const Options& options, uint32_t seed)
      : context_(std::make_unique<VerilatedContext>()),
        dut(std::make_unique<Vtb_capture>(context_.get())),
        options_(options),
        random_(seed) {
    for (auto& bank : banks_) {
      bank.resize(kSlots * kColumns);
      for (BankWord& word : bank)
        for (uint32_t& value : word) value = uint32_t(random_());
    }
    dut->clk_dec = 0;
    dut->clk_sys = 0;
    dut->dec_reset = 1;
    dut->capture_enable = 1;
    dut->offer_valid = 0;
    dut->capture_rd_grant = 0;
    dut->capture_rd_valid = 0;
    dut->stage_release = 0;
    dut->stage_read_enable = 0;
    dut->stage_read_address = 0;
    dut->eval();
  }

  ~Bench() {
    dut->final();
    dut.reset();
  }

  // time
  void step() {
    int64_t time = std::min(next_dec_ps_, next_sys_ps_);
    now_ = time;
    context_->time(uint64_t(time));
    bool dec_rise = false, sys_rise = false;
    if (time == next_dec_ps_) {
      dec_rise = !dut->clk_dec;
      if (dec_rise) dec_before();
      dut->clk_dec = dec_rise;
      next_dec_ps_ += kDecHalfPs;
    }
    if (time == next_sys_ps_) {
      sys_rise = !dut->clk_sys;
      if (sys_rise) sys_before();
      dut->clk_sys = sys_rise;
      next_sys_ps_ += kSysHalfPs;
    }
    dut->eval();
    if (dec_rise) dec_after();
    if (sys_rise) sys_after();
  }

  void dec_cycles(int64_t count) {
    uint64_t target = dec_cycle + count;
    while (dec_cycle < target) step();
  }

  bool wait_for(const std::function<bool()>& condition, int64_t limit_dec_cycles) {
    for (int64_t k = 0; k < limit_dec_cycles; ++k) {
      if (condition()) return true;
      dec_cycles(1);
    }
    return condition();
  }

  void set_reset(bool value) { reset_ = value; }
  void offer(const Offer& value) { offers_.push_back(value); }
  Offer random_offer(uint32_t present) {
    Offer o;
    o.seq = random_() & 0xFFFF;
    o.code = random_() & 1;
    o.present = present;
    o.first_source = present == 2 ? 1 : random_() & 1;
    o.retries = random_() & 3;
    o.reference_branch = random_() & 1;
    o.first_iterations = 1 + random_() % 8;
    o.summed_iterations = o.retries & 1 ? 1 + random_() % 8 : 0;
    o.other_iterations = o.retries & 2 ? 1 + random_() % 8 : 0;
    if (present & 1) {
      o.syndrome_a = random_() % 385;
      o.magnitude_a = random_() & 0xFFFF;
      o.noise_a = random_() & 0xFFFF;
      o.stamp_a = random_() & 0xFFFFFF;
      o.slot_a = random_() % kSlots;
    }
    if (present & 2) {
      o.syndrome_b = random_() % 385;
      o.magnitude_b = random_() & 0xFFFF;
      o.noise_b = random_() & 0xFFFF;
      o.stamp_b = random_() & 0xFFFFFF;
      o.slot_b = random_() % kSlots;
    }
    o.reference_time = random_() & 0xFFFFFF;
    o.code_a = random_() & 1;
    o.code_b = random_() & 1;
    o.no_evidence = random_() & 1;
    o.consistent_a = random_() & 1;
    o.consistent_b = random_() & 1;
    o.cleaner = random_() & 1;
    o.modulation_a = random_() & 3;
    o.modulation_b = random_() & 3;
    o.next_a = random_() & 3;
    o.next_b = random_() & 3;
    o.decided_modulation = random_() & 3;
    o.modulation_mismatch = random_() & 1;
    return o;
  }

  std::vector<uint32_t> expected_record(const Offer& o) const {
    std::vector<uint32_t> words(kRecordWords, 0);
    words[0] = (o.code << 24) | o.seq;
    words[2] = o.present | (o.first_source << 2) | (o.retries << 4) | (3u << 8) | (o.reference_branch << 16) |
               (o.code_mismatch << 17);
    words[3] = o.first_iterations | (o.summed_iterations << 8) | (o.other_iterations << 16);
    words[4] = o.syndrome_a | (o.magnitude_a << 16);
    words[5] = o.syndrome_b | (o.magnitude_b << 16);
    words[6] = o.noise_a | (o.noise_b << 16);
    words[7] = o.stamp_a;
    words[8] = o.stamp_b;
    words[9] = o.reference_time;
    words[10] = (o.present & 1 ? o.code_a : 0) | (o.present & 2 ? o.code_b << 4 : 0) | (o.code << 8) |
                (o.no_evidence << 12) | (o.consistent_a << 13) | (o.consistent_b << 14) | (o.cleaner << 15);
    words[11] = (o.present & 1 ? o.modulation_a | o.next_a << 4 : 0) |
                (o.present & 2 ? o.modulation_b << 2 | o.next_b << 6 : 0) | o.decided_modulation << 8 |
                o.modulation_mismatch << 10;
    for (int branch = 0; branch < 2; ++branch) {
      if (!(o.present >> branch & 1)) continue;
      uint32_t slot = branch ? o.slot_b : o.slot_a;
      for (int column = 0; column < kColumns; ++column)
        for (int w = 0; w < kColumnWords; ++w)
          words[kHeaderWords + branch * kAreaWords + kColumnWords * column + w] = banks_[branch][slot * kColumns + column][w];
    }
    return words;
  }

  // knobs
  double decoder_busy = 0.0;      // fraction of cycles with chan_rd_en high
  bool hold_release = false;      // the writer keeps the record until cleared
  int data_delay = kReadLatency;  // combiner read latency
  int writer_sample_delay = 1;    // staging RAM read latency seen by the writer
  uint32_t corrupt_word = UINT32_MAX;
  bool mismatch_stuck = false;    // the flag never reaches the loader

  // observations
  uint64_t dec_cycle = 0;
  uint64_t sys_cycle = 0;
  uint64_t handovers = 0;
  uint64_t releases = 0;
  uint64_t records_read = 0;
  uint64_t takes = 0;
  std::vector<Load> loads;
  std::vector<std::string> errors;
  std::unique_ptr<Vtb_capture> dut;
  std::vector<uint32_t> last_record;
  bool writer_idle() const { return writer_state_ == WriterState::kIdle && !pending_handover(); }
  bool pending_handover() const { return handover_sync_[1] != handover_seen_; }
  uint32_t read_beyond[2] = {1, 1};
  int holds_broken = 0;

 private:
  enum class WriterState { kIdle, kReading, kReleasing };

  void error(const std::string& message) {
    if (errors.size() < 50) errors.push_back(format("dec cycle %llu: ", (unsigned long long)dec_cycle) + message);
  }

  // clk_dec ------------------------------------------------------------------
  void dec_before() {
    bool offered = dut->offer_valid;
    bool take = offered && dut->capture_enable && !dut->stage_busy && !dut->dec_reset;
    if (take) {
      Load load;
      load.offer = driven_offer_;
      load.words = expected_record(driven_offer_);
      load.taken_cycle = dec_cycle;
      loads.push_back(load);
      ++takes;
      expect_busy_ = true;
    }
    if (dut->capture_rd_grant) {
      if (!dut->capture_rd_request) error("grant without a request");
      returns_.push_back({dec_cycle + uint64_t(data_delay), dut->capture_rd_slot_a, dut->capture_rd_slot_b,
                          dut->capture_rd_column});
    }
    if (dut->capture_rd_request && !dut->capture_rd_grant && !loads.empty()) ++loads.back().holdbacks;
  }

  void dec_after() {
    ++dec_cycle;
    dut->dec_reset = reset_;

    // capture read data, held until the next one
    dut->capture_rd_valid = 0;
    while (!returns_.empty() && returns_.front().deliver <= dec_cycle) {
      const Return& r = returns_.front();
      if (r.deliver == dec_cycle) {
        const BankWord& a = banks_[0][(r.slot_a % kSlots) * kColumns + r.column % kColumns];
        const BankWord& b = banks_[1][(r.slot_b % kSlots) * kColumns + r.column % kColumns];
        for (int w = 0; w < kColumnWords; ++w) {
          dut->capture_rd_data_a[w] = a[w];
          dut->capture_rd_data_b[w] = b[w];
        }
        if (corrupt_word < kColumnWords) dut->capture_rd_data_a[corrupt_word] ^= 0x100;
        dut->capture_rd_valid = 1;
      }
      returns_.pop_front();
    }

    // one offer per cycle from the queue
    dut->offer_valid = 0;
    if (!offers_.empty()) {
      driven_offer_ = offers_.front();
      offers_.pop_front();
      const Offer& o = driven_offer_;
      dut->offer_valid = 1;
      dut->offer_seq = o.seq;
      dut->offer_code = o.code;
      dut->offer_present = o.present;
      dut->offer_first_source = o.first_source;
      dut->offer_retries = o.retries;
      dut->offer_reference_branch = o.reference_branch;
      dut->offer_code_mismatch = mismatch_stuck ? 0 : o.code_mismatch;
      dut->offer_code_a = o.code_a;
      dut->offer_code_b = o.code_b;
      dut->offer_no_evidence = o.no_evidence;
      dut->offer_consistent_a = o.consistent_a;
      dut->offer_consistent_b = o.consistent_b;
      dut->offer_cleaner = o.cleaner;
      dut->offer_modulation_a = o.modulation_a;
      dut->offer_modulation_b = o.modulation_b;
      dut->offer_next_modulation_a = o.next_a;
      dut->offer_next_modulation_b = o.next_b;
      dut->offer_decided_modulation = o.decided_modulation;
      dut->offer_modulation_mismatch = o.modulation_mismatch;
      dut->offer_first_iterations = o.first_iterations;
      dut->offer_summed_iterations = o.summed_iterations;
      dut->offer_other_iterations = o.other_iterations;
      dut->offer_syndrome_weight_a = o.syndrome_a;
      dut->offer_magnitude_sum_a = o.magnitude_a;
      dut->offer_syndrome_weight_b = o.syndrome_b;
      dut->offer_magnitude_sum_b = o.magnitude_b;
      dut->offer_noise_weight_a = o.noise_a;
      dut->offer_noise_weight_b = o.noise_b;
      dut->offer_stamp_a = o.stamp_a;
      dut->offer_stamp_b = o.stamp_b;
      dut->offer_reference_time = o.reference_time;
      dut->offer_slot_a = o.slot_a;
      dut->offer_slot_b = o.slot_b;
    }

    // the decoder's reads come first
    bool decoder_read = decoder_busy > 0 && std::uniform_real_distribution<double>(0, 1)(random_) < decoder_busy;
    dut->eval();
    dut->capture_rd_grant = dut->capture_rd_request && !decoder_read;
    dut->eval();

    // busy from the cycle after a take
    if (expect_busy_ && !dut->stage_busy) error("stage_busy low in the cycle after a take");
    expect_busy_ = false;

    if (bool(dut->stage_handover) != handover_last_) {
      handover_last_ = dut->stage_handover;
      ++handovers;
      if (loads.empty() || loads.back().handover_cycle >= 0) {
        error("stage_handover toggled with no load taken");
      } else {
        loads.back().handover_cycle = int64_t(dec_cycle);
        handed_.push_back(loads.size() - 1);
      }
    }
  }

  // clk_sys: the capture writer ----------------------------------------------
  void sys_before() {
    read_pipe_.push_back(dut->stage_read_enable ? int(dut->stage_read_address) : -1);
    handover_sync_[1] = handover_sync_[0];
    handover_sync_[0] = dut->stage_handover;
  }

  void sys_after() {
    ++sys_cycle;

    // read data the cycle after the read
    if (read_pipe_.size() >= size_t(writer_sample_delay)) {
      int address = read_pipe_.front();
      read_pipe_.pop_front();
      uint32_t data = dut->stage_read_data;
      if (address >= 0) {
        if (address < kRecordWords) record_[address] = data;
        else read_beyond[address == 1023] = data;
        last_data_ = data;
      } else if (data != last_data_ && records_read + (writer_state_ == WriterState::kReading) > 0) {
        ++holds_broken;
      }
    }

    dut->stage_read_enable = 0;
    switch (writer_state_) {
      case WriterState::kIdle:
        if (pending_handover()) {
          handover_seen_ = handover_sync_[1];
          writer_state_ = WriterState::kReading;
          next_address_ = 0;
          record_.assign(kRecordWords, 0xA5A5A5A5);
        }
        break;
      case WriterState::kReading:
        if (next_address_ < kRecordWords + 2) {
          if (next_address_ % 97 != 96 || gap_taken_) {
            int address = next_address_ < kRecordWords ? next_address_ : next_address_ == kRecordWords ? 736 : 1023;
            dut->stage_read_enable = 1;
            dut->stage_read_address = address;
            ++next_address_;
            gap_taken_ = false;
          } else {
            gap_taken_ = true;
          }
        } else if (read_pipe_.empty() || std::all_of(read_pipe_.begin(), read_pipe_.end(), [](int a) { return a < 0; })) {
          ++records_read;
          last_record = record_;
          check_record();
          writer_state_ = WriterState::kReleasing;
        }
        break;
      case WriterState::kReleasing:
        if (!hold_release) {
          dut->stage_release = !dut->stage_release;
          ++releases;
          writer_state_ = WriterState::kIdle;
        }
        break;
    }
  }

  void check_record() {
    if (records_read > handed_.size()) {
      error("record read with no load handed over");
      return;
    }
    size_t index = handed_[records_read - 1];
    Load& load = loads[index];
    load.checked = true;
    int mismatches = 0;
    std::string listed;
    for (int k = 0; k < kRecordWords; ++k) {
      if (record_[k] == load.words[k]) continue;
      if (mismatches++ < 4) listed += format(" word %d 0x%08X for 0x%08X,", k, record_[k], load.words[k]);
    }
    if (mismatches) error(format("record %zu: %d words differ:%s", index, mismatches, listed.c_str()));
    if (read_beyond[0] || read_beyond[1])
      error(format("words 736 and 1023 read 0x%08X and 0x%08X, not zero", read_beyond[0], read_beyond[1]));
  }

  struct Return {
    uint64_t deliver;
    uint32_t slot_a, slot_b, column;
  };

  Options options_;
  std::mt19937 random_;
  std::vector<BankWord> banks_[2];
  int64_t now_ = 0;
  int64_t next_dec_ps_ = 0;
  int64_t next_sys_ps_ = 1700;
  bool reset_ = true;
  std::deque<Offer> offers_;
  Offer driven_offer_;
  std::deque<Return> returns_;
  bool expect_busy_ = false;
  bool handover_last_ = false;
  std::vector<size_t> handed_;

  bool handover_sync_[2] = {false, false};
  bool handover_seen_ = false;
  WriterState writer_state_ = WriterState::kIdle;
  int next_address_ = 0;
  bool gap_taken_ = false;
  std::deque<int> read_pipe_;
  std::vector<uint32_t> record_;
  uint32_t last_data_ = 0;
};

// ----------------------------------------------------------------------------
// results
// ----------------------------------------------------------------------------
struct Suite {
  Options options;
  int passed = 0;
  int failed = 0;
  std::string test;
  bool test_failed = false;
  std::vector<std::string> failed_tests;

  FILE* results = nullptr;

  bool planted() const { return options.plant == test; }

  void check(bool ok, const std::string& name, const std::string& detail = "") {
    std::printf("%-4s %-28s %-50s %s\n", ok ? "ok" : "FAIL", test.c_str(), name.c_str(), detail.c_str());
    if (results) std::fprintf(results, "%s\t%s\t%s\n", ok ? "ok" : "FAIL", test.c_str(), name.c_str());
    std::fflush(stdout);
    (ok ? passed : failed)++;
    if (!ok) test_failed = true;
  }

  void finish(Bench& bench) {
    std::string detail;
    for (size_t k = 0; k < bench.errors.size() && k < 3; ++k) detail += " | " + bench.errors[k];
    check(bench.errors.empty(), "no bench monitor error", format("%zu errors%s", bench.errors.size(), detail.c_str()));
  }
};

std::unique_ptr<Bench> started(Suite& suite, uint32_t seed) {
  auto bench = std::make_unique<Bench>(suite.options, seed);
  bench->dec_cycles(8);
  bench->set_reset(false);
  bench->dec_cycles(4);
  return bench;
}

bool all_checked(const Bench& bench, size_t count) {
  if (bench.loads.size() < count) return false;
  for (size_t k = 0; k < count; ++k)
    if (!bench.loads[k].checked) return false;
  return true;
}

// The loader's 376 word writes follow the combiner's read latency, and the
// handover is seen in the cycle after its toggle.
constexpr int64_t kLoadBound = kLoadCycles + kReadLatency;

// ----------------------------------------------------------------------------
// tests
// ----------------------------------------------------------------------------
void test_capture_load(Suite& suite) {
  auto bench = started(suite, 1);
  if (suite.planted()) bench->corrupt_word = 7;
  bench->offer(bench->random_offer(3));
  bool done = bench->wait_for([&] { return all_checked(*bench, 1) && bench->writer_idle(); }, 3000);
  suite.check(done && bench->handovers == 1 && bench->releases == 1, "one record loaded, handed over, read",
              format("%llu handovers", (unsigned long long)bench->handovers));
  if (!bench->loads.empty() && bench->loads[0].handover_cycle >= 0) {
    int64_t cycles = bench->loads[0].handover_cycle - int64_t(bench->loads[0].taken_cycle);
    suite.check(cycles <= kLoadBound, format("load within %lld clk_dec cycles", (long long)kLoadBound),
                format("%lld cycles from the take to the handover", (long long)cycles));
  }
  bench->dec_cycles(8);
  suite.check(!bench->dut->stage_busy, "stage_busy low after the release");
  suite.check(bench->holds_broken == 0, "stage_read_data held between reads",
              format("%d changes without a read", bench->holds_broken));
  suite.finish(*bench);
}

void test_capture_decoder_priority(Suite& suite) {
  auto bench = started(suite, 2);
  bench->decoder_busy = 0.5;
  if (suite.planted()) bench->data_delay = 4;
  const uint32_t patterns[] = {3, 1, 2, 3};
  for (uint32_t present : patterns) {
    bench->wait_for([&] { return !bench->dut->stage_busy; }, 3000);
    bench->dec_cycles(1);
    bench->offer(bench->random_offer(present));
    bench->dec_cycles(2);
  }
  bool done = bench->wait_for([&] { return all_checked(*bench, 4) && bench->writer_idle(); }, 5000);
  suite.check(done, "four records with A, B or both present", format("%zu taken", bench->loads.size()));
  std::string slow;
  for (const Load& load : bench->loads) {
    int64_t cycles = load.handover_cycle - int64_t(load.taken_cycle);
    if (load.handover_cycle < 0 || cycles > kLoadBound + int64_t(load.holdbacks))
      slow += format(" %lld cycles with %llu held back,", (long long)cycles, (unsigned long long)load.holdbacks);
  }
  suite.check(slow.empty(), "each held-back read adds at most one cycle", slow);
  suite.finish(*bench);
}

void test_capture_busy_rule(Suite& suite) {
  auto bench = started(suite, 3);
  bench->hold_release = true;
  if (suite.planted()) bench->dut->capture_enable = 0;
  bench->offer(bench->random_offer(3));
  bench->dec_cycles(40);
  Offer second = bench->random_offer(3);
  bench->offer(second);
  bool loaded = bench->wait_for([&] { return bench->records_read >= 1; }, 3000);
  bench->offer(bench->random_offer(1));
  bench->dec_cycles(200);
  suite.check(loaded && bench->takes == 1 && bench->handovers == 1, "offers while busy are not taken",
              format("%llu taken, %llu handovers", (unsigned long long)bench->takes,
                     (unsigned long long)bench->handovers));
  suite.check(bench->dut->stage_busy, "stage_busy high while the release is held");

  bench->hold_release = false;
  bool freed = bench->wait_for([&] { return !bench->dut->stage_busy; }, 20);
  suite.check(freed, "stage_busy low within 20 cycles of the release");

  bench->dut->capture_enable = 0;
  bench->offer(bench->random_offer(3));
  bench->dec_cycles(50);
  suite.check(bench->takes == 1 && !bench->dut->stage_busy, "offer with capture_enable low ignored");
  bench->dut->capture_enable = 1;
  bench->offer(bench->random_offer(2));
  bool again = bench->wait_for([&] { return all_checked(*bench, 2) && bench->writer_idle(); }, 3000);
  suite.check(again && bench->takes == 2, "next offer after the release taken and correct");
  suite.finish(*bench);
}

// clk_dec reset alone during a staging load: the aborted load is never
// handed over, and an offer in the first cycle after the reset is taken.
void test_capture_dec_reset_staging(Suite& suite) {
  auto bench = started(suite, 4);
  bench->offer(bench->random_offer(3));
  bench->dec_cycles(120);
  bool loading = bench->dut->stage_busy && bench->handovers == 0;
  if (!suite.planted()) bench->set_reset(true);
  bench->dec_cycles(1);
  bench->offer(bench->random_offer(3));
  bench->dec_cycles(9);
  uint64_t takes_in_reset = bench->takes;

  // the offer is driven in the first cycle without the reset
  Offer first = bench->random_offer(3);
  bench->set_reset(false);
  bench->offer(first);
  bench->dec_cycles(1);
  bool busy_after = bench->dut->stage_busy;
  bool loaded = bench->wait_for([&] { return bench->handovers >= 1 && bench->writer_idle(); }, 3000);
  bench->dec_cycles(600);
  suite.check(loading, "reset applied inside a load");
  suite.check(takes_in_reset == 1 && !busy_after, "no offer taken in reset, buffer free after it",
              format("%llu taken, stage_busy %d", (unsigned long long)takes_in_reset, int(busy_after)));
  bool only_new = bench->handovers == 1 && bench->records_read == 1 && bench->loads.size() == 2 &&
                  bench->last_record == bench->loads[1].words;
  suite.check(loaded && only_new, "only the load after the reset is handed over",
              format("%llu handovers, %llu records read", (unsigned long long)bench->handovers,
                     (unsigned long long)bench->records_read));
  suite.check(bench->loads.size() == 2 && bench->loads[1].offer.seq == first.seq,
              "offer in the first cycle after the reset taken");
  suite.finish(*bench);
}

// clk_dec reset alone with a handover pending: the writer still reads the
// whole record and releases it.
void test_capture_dec_reset_pending(Suite& suite) {
  auto bench = started(suite, 5);
  bench->hold_release = !suite.planted();
  bench->offer(bench->random_offer(3));
  bench->wait_for([&] { return bench->records_read >= 1; }, 3000);
  bench->set_reset(true);
  bench->dec_cycles(10);
  bench->set_reset(false);
  bench->dec_cycles(10);
  suite.check(bench->dut->stage_busy, "buffer still busy after the reset");
  bench->offer(bench->random_offer(3));
  bench->dec_cycles(3);
  suite.check(bench->takes == 1, "no offer taken while the handover is pending");
  bench->hold_release = false;
  bool freed = bench->wait_for([&] { return !bench->dut->stage_busy; }, 50);
  bench->offer(bench->random_offer(3));
  bool next = bench->wait_for([&] { return all_checked(*bench, 2) && bench->writer_idle(); }, 3000);
  suite.check(freed && next && bench->handovers == 2, "freed by the release, next record correct");
  suite.finish(*bench);
}

void test_capture_read_port(Suite& suite) {
  auto bench = started(suite, 6);
  if (suite.planted()) bench->writer_sample_delay = 2;
  bench->offer(bench->random_offer(3));
  bool done = bench->wait_for([&] { return all_checked(*bench, 1) && bench->writer_idle(); }, 3000);
  suite.check(done && bench->read_beyond[0] == 0 && bench->read_beyond[1] == 0, "words 736 and 1023 read zero",
              format("0x%08X 0x%08X", bench->read_beyond[0], bench->read_beyond[1]));
  suite.check(bench->holds_broken == 0, "data held between reads");
  suite.finish(*bench);
}

// Records of both codes with and without the code-mismatch flag, one at a
// time, including the largest rate-3/4 syndrome weight.
void test_capture_code_mismatch(Suite& suite) {
  auto bench = started(suite, 7);
  if (suite.planted()) bench->mismatch_stuck = true;
  const uint32_t cases[][2] = {{0, 0}, {1, 1}, {0, 1}, {1, 0}};
  bool done = true;
  size_t count = 0;
  for (const auto& c : cases) {
    Offer o = bench->random_offer(3);
    o.code = c[0];
    o.code_mismatch = c[1];
    if (o.code == 1) {
      o.syndrome_a = 576;
      o.syndrome_b = 575;
    }
    bench->offer(o);
    ++count;
    done = done && bench->wait_for([&] { return all_checked(*bench, count) && bench->writer_idle(); }, 3000);
  }
  suite.check(done && bench->handovers == 4, "four records read, CODE_MISMATCH (word 2 bit 17) set and clear",
              format("%llu handovers", (unsigned long long)bench->handovers));
  suite.check(bench->last_record.size() > 5 && (bench->last_record[4] & 0x3FF) == 576 &&
                  (bench->last_record[5] & 0x3FF) == 575,
              "syndrome weights 576 and 575 in words 4 and 5");
  suite.finish(*bench);
}

struct Test {
  const char* name;
  void (*run)(Suite&);
};

const Test kTests[] = {
    {"capture_load", test_capture_load},
    {"capture_decoder_priority", test_capture_decoder_priority},
    {"capture_busy_rule", test_capture_busy_rule},
    {"capture_dec_reset_staging", test_capture_dec_reset_staging},
    {"capture_dec_reset_pending", test_capture_dec_reset_pending},
    {"capture_read_port", test_capture_read_port},
    {"capture_code_mismatch", test_capture_code_mismatch},
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Suite suite;
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    auto value = [&]() -> std::string { return i + 1 < argc ? argv[++i] : ""; };
    if (argument == "--test") suite.options.test = value();
    else if (argument == "--plant") suite.options.plant = value();
    else if (argument == "--results") {
      suite.results = std::fopen(value().c_str(), "w");
      if (!suite.results) {
        std::fprintf(stderr, "cannot write the results file\n");
        return 2;
      }
    }
    else if (argument == "--list") {
      for (const Test& test : kTests) std::printf("%s\n", test.name);
      return 0;
    } else if (argument[0] != '+') {
      std::fprintf(stderr, "usage: %s [--test NAME] [--plant NAME] [--results FILE] [--list]\n", argv[0]);
      return 2;
    }
  }

  int run = 0;
  for (const Test& test : kTests) {
    if (!suite.options.test.empty() && suite.options.test != test.name) continue;
    suite.test = test.name;
    suite.test_failed = false;
    test.run(suite);
    std::printf("---- %-28s %s\n", test.name, suite.test_failed ? "FAILED" : "passed");
    if (suite.test_failed) suite.failed_tests.push_back(test.name);
    ++run;
  }
  if (suite.results) std::fclose(suite.results);
  if (run == 0) {
    std::printf("no test named %s\n0 passed, 1 failed\n", suite.options.test.c_str());
    return 1;
  }
  std::printf("%d checks passed, %d failed", suite.passed, suite.failed);
  if (!suite.failed_tests.empty()) {
    std::printf("; failing tests:");
    for (const std::string& name : suite.failed_tests) std::printf(" %s", name.c_str());
  }
  std::printf("\n");
  return suite.failed ? 1 : 0;
}
