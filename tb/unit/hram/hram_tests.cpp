// ============================================================================
// hram_tests.cpp
// HyperRAM controller and capture writer unit tests
// ============================================================================

#include <algorithm>
#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <set>

#include "hram_bench.h"

using namespace hram;

namespace {

constexpr int64_t kUs              = 1000000;
constexpr int64_t kPowerUpPs       = 150 * kUs;
constexpr int64_t kSweepPs         = 2368 * 19 * kCkPs;      // 899.84 us
constexpr int64_t kRecordIdlePs    = 1719 * kCkPs;           // 34.38 us
constexpr int64_t kRecordLoadedPs  = 55500000;               // 55.5 us
constexpr int64_t kPeriodPs        = 11520000;               // codeword period
constexpr int64_t kLoadPs          = 376 * 15000;            // staging load, 376 clk_dec cycles

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* pattern, ...) {
  char buffer[1024];
  va_list args;
  va_start(args, pattern);
  std::vsnprintf(buffer, sizeof buffer, pattern, args);
  va_end(args);
  return buffer;
}

// ----------------------------------------------------------------------------
// results
// ----------------------------------------------------------------------------
struct Suite {
  Options options;
  int passed = 0;
  int failed = 0;
  std::vector<std::string> failed_tests;
  std::string test;
  bool test_failed = false;

  FILE* results = nullptr;

  bool planted() const { return options.plant == test; }

  void check(bool ok, const std::string& name, const std::string& detail = "") {
    std::printf("%-4s %-28s %-52s %s\n", ok ? "ok" : "FAIL", test.c_str(), name.c_str(), detail.c_str());
    if (results) std::fprintf(results, "%s\t%s\t%s\n", ok ? "ok" : "FAIL", test.c_str(), name.c_str());
    std::fflush(stdout);
    if (ok) {
      ++passed;
    } else {
      ++failed;
      test_failed = true;
    }
  }

  // every test ends with the device checker and the bench monitors
  void finish(Bench& bench) {
    std::string detail;
    for (size_t k = 0; k < bench.device.errors().size() && k < 3; ++k) detail += " | " + bench.device.errors()[k];
    check(bench.device.error_count() == 0, "no HyperRAM protocol error",
          format("%zu errors, %lld CK edges with CS# high%s", bench.device.error_count(),
                 (long long)bench.device.ck_edges_deselected(), detail.c_str()));
    if (bench.records_checked) {
      const RecordFindings& f = bench.findings;
      check(f.header.count == 0, "record headers match the staging buffer",
            format("%llu of %llu records differ %s", (unsigned long long)f.header.count,
                   (unsigned long long)bench.records_checked, f.header.first.c_str()));
      check(f.body.count == 0, "record bodies match the staging buffer",
            format("%llu of %llu records differ %s", (unsigned long long)f.body.count,
                   (unsigned long long)bench.records_checked, f.body.first.c_str()));
      check(f.order.count == 0, "record transactions in the order of the rules",
            format("%llu of %llu records out of order %s", (unsigned long long)f.order.count,
                   (unsigned long long)bench.records_checked, f.order.first.c_str()));
    }
    detail.clear();
    for (size_t k = 0; k < bench.errors.size() && k < 3; ++k) detail += " | " + bench.errors[k];
    check(bench.errors.empty(), "no bench monitor error", format("%zu errors%s", bench.errors.size(), detail.c_str()));
  }
};

tb::HyperRamConfig device_config(const Suite& suite) {
  tb::HyperRamConfig config;
  config.clock_to_output_ps = suite.options.clock_to_output_ps;
  return config;
}

std::unique_ptr<Bench> started_bench(Suite& suite, const tb::HyperRamConfig& config) {
  auto bench = std::make_unique<Bench>(suite.options, config);
  bool ready = bench->start();
  suite.check(ready, "hram_ready after power-up and sweep", format("at %.1f us", bench->now() / 1e6));
  return bench;
}

std::unique_ptr<Bench> started_bench(Suite& suite) { return started_bench(suite, device_config(suite)); }

// transactions of the log from a point on
std::vector<size_t> transactions_at(const Bench& bench, size_t from, uint32_t address) {
  std::vector<size_t> result;
  const auto& log = bench.device.log();
  for (size_t i = from; i < log.size(); ++i)
    if (!log[i].register_space && log[i].byte_address <= address && address < log[i].byte_address + log[i].data_bytes)
      result.push_back(i);
  return result;
}

// ----------------------------------------------------------------------------
// power-up wait and clear sweep
// ----------------------------------------------------------------------------
void test_power_up_and_sweep(Suite& suite) {
  tb::HyperRamConfig config = device_config(suite);
  if (suite.planted()) config.power_up_ps = 400 * kUs;
  Bench bench(suite.options, config);

  // a flush request waits from the release of the reset
  bench.rmw_push(kTotalsBase + 0x10, 5);
  bench.set_reset(true);
  bench.cycles(100);
  bench.set_reset(false);
  bench.reset_release_ps = bench.now();

  // a command and a capture while the controller sweeps
  bool swept = bench.wait_for([&] { return bench.first_cs_low_ps >= 0; }, 200 * kUs / kSysPeriodPs);
  bench.cycles(20000);
  uint32_t status_in_sweep = bench.reg_read(kHramCommand);
  bool ready_in_sweep = bench.dut->hram_ready;
  bench.reg_write(kHramAddress, kHostRegion);
  bench.reg_write(kHramCommand, kCommandRead);
  bench.cycles(5);
  uint32_t status_after_overrun = bench.reg_read(kHramCommand);
  bool enable_in_sweep = bench.dut->capture_enable;
  bench.force_enable(true);
  bench.offer_failure();

  bool ready = bench.wait_for([&] { return bench.dut->hram_ready != 0; }, 1200 * kUs / kSysPeriodPs);
  int64_t ready_ps = bench.now();
  bench.ready_ps = ready_ps;
  suite.check(swept && ready, "hram_ready rises after the sweep", format("at %.1f us", ready_ps / 1e6));

  int64_t wait_ps = bench.first_cs_low_ps;
  suite.check(wait_ps >= kPowerUpPs, "no access in the power-up delay",
              format("first CS# low %.2f us after power-on, %.2f us after the reset release", wait_ps / 1e6,
                     (wait_ps - bench.reset_release_ps) / 1e6));

  // sweep contents, counted before any request is granted
  const auto& log = bench.device.log();
  std::set<uint32_t> expected;
  for (uint32_t n = 0; n < kRecords; ++n)
    for (uint32_t k = 0; k < 4; ++k) expected.insert(n * kRecordStride + k);
  for (uint32_t a = kTotalsBase; a < kTotalsBase + kTotalsBytes; ++a) expected.insert(a);
  std::set<uint32_t> written;
  size_t sweep_writes = 0, repeated = 0;
  int64_t sweep_end_ps = 0;
  for (const tb::HyperRamTransaction& t : log) {
    if (t.start_ps >= ready_ps) break;
    if (t.read || t.register_space) continue;
    ++sweep_writes;
    sweep_end_ps = std::max(sweep_end_ps, t.end_ps);
    for (uint32_t k = 0; k < t.data_bytes; ++k) repeated += !written.insert(t.byte_address + k).second;
  }
  suite.check(written == expected && repeated == 0, "sweep writes header word 0 of every record and every total",
              format("%zu write transactions, %zu bytes written, %zu expected, %zu written twice", sweep_writes,
                     written.size(), expected.size(), repeated));
  size_t cleared = 0;
  for (uint32_t address : expected) cleared += bench.device.read_byte(address) == 0;
  suite.check(cleared == expected.size(), "headers and totals read zero",
              format("%zu of %zu bytes zero", cleared, expected.size()));
  int64_t sweep_ps = sweep_end_ps - wait_ps;
  suite.check(sweep_ps <= kSweepPs && sweep_end_ps <= ready_ps, "sweep within 0.9 ms",
              format("%.2f us from the first CS# low to the last CS# high, budget %.2f us", sweep_ps / 1e6,
                     kSweepPs / 1e6));

  suite.check((status_in_sweep & kCommandBusy) && !ready_in_sweep, "BUSY set and hram_ready low in the sweep",
              format("HRAM_COMMAND 0x%08X, capture_enable %d", status_in_sweep, int(enable_in_sweep)));
  suite.check((status_after_overrun & kCommandOverrun) != 0, "command in the sweep sets OVERRUN",
              format("HRAM_COMMAND 0x%08X", status_after_overrun));

  // after the sweep
  bench.cycles(2000);
  bool host_ignored = transactions_at(bench, 0, kHostRegion).empty();
  suite.check(host_ignored, "command in the sweep ignored");
  bool flushed = bench.wait_for([&] { return bench.rmw_idle(); }, 5000);
  suite.check(flushed && bench.rmw_completed().size() == 1 && bench.device.read_word(kTotalsBase + 0x10) == 5,
              "RMW waiting from reset done after the sweep",
              format("total %u", bench.device.read_word(kTotalsBase + 0x10)));
  bench.force_enable(false);
  bool discarded = !bench.staged().empty() && bench.staged()[0].release_ps >= 0 && !bench.staged()[0].written;
  suite.check(discarded, "capture handed over in the sweep released, not written",
              bench.staged().empty() ? "no load" : format("handover %.1f us, release %.1f us",
                                                          bench.staged()[0].handover_ps / 1e6,
                                                          bench.staged()[0].release_ps / 1e6));
  suite.finish(bench);
}

// ----------------------------------------------------------------------------
// host access
// ----------------------------------------------------------------------------
void test_host_word_access(Suite& suite) {
  auto bench = started_bench(suite);
  size_t from = bench->device.log().size();
  uint32_t value = 0;

  bool ok = bench->command(kCommandWrite, kHostRegion + 0x10, 0x12345678, nullptr);
  if (suite.planted()) bench->device.write_word(kHostRegion + 0x10, 0x12345679);
  suite.check(ok && bench->device.read_word(kHostRegion + 0x10) == 0x12345678, "write lands little-endian",
              format("memory 0x%08X", bench->device.read_word(kHostRegion + 0x10)));
  ok = bench->command(kCommandRead, kHostRegion + 0x10, 0, &value);
  suite.check(ok && value == 0x12345678, "read returns the word written", format("0x%08X", value));

  bench->device.write_word(0x123454, 0xA5C3E1F0);
  ok = bench->command(kCommandRead, 0x123454, 0, &value);
  suite.check(ok && value == 0xA5C3E1F0, "read of a record-area word", format("0x%08X", value));
  ok = bench->command(kCommandWrite, 0x123458, 0x0F0F0F0F, nullptr);
  uint32_t kept = bench->reg_read(kHramReadData);
  suite.check(ok && kept == 0xA5C3E1F0, "write leaves HRAM_READ_DATA", format("0x%08X", kept));

  const auto& log = bench->device.log();
  bool single = log.size() - from == 4;
  for (size_t i = from; single && i < log.size(); ++i) single = log[i].data_bytes == 4 && !log[i].aborted;
  suite.check(single && bench->command_done_pulses == 4, "one 4-byte transaction and one done per command",
              format("%zu transactions, %llu done pulses", log.size() - from,
                     (unsigned long long)bench->command_done_pulses));

  bench->reg_write(kHramAddress, 0xFFFFFFFF);
  uint32_t address = bench->reg_read(kHramAddress);
  suite.check(address == 0x007FFFFC, "HRAM_ADDRESS keeps bits 22:2", format("0x%08X", address));
  suite.finish(*bench);
}

void test_read_and_clear(Suite& suite) {
  auto bench = started_bench(suite);
  uint32_t total = kTotalsBase + 0x40;
  bench->device.write_word(total, suite.planted() ? 0xCAFEBABF : 0xCAFEBABE);
  size_t from = bench->device.log().size();
  uint32_t value = 0;
  bool ok = bench->command(kCommandReadClear, total, 0, &value);
  suite.check(ok && value == 0xCAFEBABE && bench->device.read_word(total) == 0, "returns the total and leaves zero",
              format("read 0x%08X, memory 0x%08X", value, bench->device.read_word(total)));
  const auto& log = bench->device.log();
  bool locked = log.size() - from == 2 && log[from].read && !log[from + 1].read &&
                log[from].byte_address == total && log[from + 1].byte_address == total;
  suite.check(locked, "read and write back to back", format("%zu transactions", log.size() - from));
  suite.finish(*bench);
}

void test_block_read(Suite& suite) {
  auto bench = started_bench(suite);
  uint32_t base = kHostRegion + 0x100;
  std::vector<uint32_t> expected;
  for (uint32_t k = 0; k < 64; ++k) expected.push_back(0x01000193u * (k + 1) ^ 0x5A5A0000u);
  for (uint32_t k = 0; k < 64; ++k) bench->device.write_word(base + 4 * k, expected[k]);
  if (suite.planted()) bench->device.write_byte(base + 0x22, 0xFF);
  for (uint32_t length : {1u, 17u, 64u}) {
    size_t from = bench->device.log().size();
    bench->reg_write(kHramLength, length);
    bool ok = bench->command(kCommandBlockRead, base, 0, nullptr);
    int mismatches = 0;
    for (uint32_t k = 0; k < length; ++k)
      mismatches += bench->reg_read(uint16_t(kHramBuffer + 4 * k)) != expected[k];
    const auto& log = bench->device.log();
    bool one = log.size() - from == 1 && log[from].read && log[from].data_bytes == 4 * length &&
               log[from].byte_address == base;
    suite.check(ok && mismatches == 0, format("HRAM_BUFFER holds %u words", length),
                format("%d mismatches", mismatches));
    suite.check(one, format("block of %u words is one transaction", length),
                format("%zu transactions, %u bytes", log.size() - from,
                       log.size() > from ? log[from].data_bytes : 0));
  }
  suite.finish(*bench);
}

void test_overrun(Suite& suite) {
  auto bench = started_bench(suite);
  uint32_t target = kHostRegion + 0x400;
  uint32_t before = bench->device.read_word(target);
  bench->reg_write(kHramLength, 64);
  bench->reg_write(kHramAddress, kHostRegion);
  uint64_t done = bench->command_done_pulses;
  bench->reg_write(kHramCommand, kCommandBlockRead);
  if (suite.planted()) bench->wait_for([&] { return bench->command_done_pulses > done; }, 20000);
  uint32_t busy = bench->reg_read(kHramCommand);
  bench->reg_write(kHramAddress, target);
  bench->reg_write(kHramWriteData, ~before);
  bench->reg_write(kHramCommand, kCommandWrite);
  bench->wait_for([&] { return bench->command_done_pulses > done; }, 20000);
  bench->cycles(500);
  uint32_t status = bench->reg_read(kHramCommand);
  suite.check((busy & kCommandBusy) != 0, "BUSY while the block read runs", format("0x%08X", busy));
  suite.check((status & kCommandOverrun) != 0 && !(status & kCommandBusy), "OVERRUN set, BUSY clear after",
              format("0x%08X", status));
  suite.check(bench->device.read_word(target) == before && transactions_at(*bench, 0, target).empty(),
              "command written while BUSY ignored");
  suite.check(bench->command_done_pulses == done + 1, "one done pulse",
              format("%llu", (unsigned long long)(bench->command_done_pulses - done)));
  bench->reg_write(kHramCommand, 0);
  uint32_t kept = bench->reg_read(kHramCommand);
  bench->reg_write(kHramCommand, kCommandOverrun);
  uint32_t cleared = bench->reg_read(kHramCommand);
  suite.check((kept & kCommandOverrun) && !(cleared & kCommandOverrun), "OVERRUN cleared by writing 1 only",
              format("after 0: 0x%08X, after 1: 0x%08X", kept, cleared));

  // a command with the clear bit while BUSY sets and clears in one write
  done = bench->command_done_pulses;
  bench->reg_write(kHramAddress, kHostRegion);
  bench->reg_write(kHramCommand, kCommandBlockRead);
  bench->reg_write(kHramCommand, kCommandRead | kCommandOverrun);
  bench->wait_for([&] { return bench->command_done_pulses > done; }, 20000);
  bench->cycles(200);
  uint32_t both = bench->reg_read(kHramCommand);
  suite.check((both & kCommandOverrun) && bench->command_done_pulses == done + 1,
              "set and clear of OVERRUN in one write leave it set", format("0x%08X", both));
  suite.finish(*bench);
}

// ENABLE is sampled when a failure is offered, and a record already handed
// over is completed after ENABLE is cleared.
void test_capture_enable_cleared(Suite& suite) {
  auto bench = started_bench(suite);
  bench->offer_failure();
  bool writing = bench->wait_for([&] { return bench->device.log().size() > 3 && !bench->device.log().back().read &&
                                              bench->device.log().back().byte_address == 0x140; },
                                 10000);
  bench->reg_write(kCaptureControl, suite.planted() ? 1 : 0);
  bench->cycles(2);
  bool enable_low = !bench->dut->capture_enable;
  bool completed = bench->wait_for([&] { return bench->release_toggles >= 1 && bench->stage_free(); }, 10000);
  bench->offer_failure();
  bench->cycles(3000);
  suite.check(writing && enable_low, "capture_enable low after the write", format("%d", int(bench->dut->capture_enable)));
  suite.check(completed && bench->capture_written_pulses == 1 && bench->records_checked == 1,
              "record handed over before the clear completed");
  suite.check(bench->staged().size() == 1 && bench->offers_dropped_busy() == 0, "offer with ENABLE clear not loaded",
              format("%zu loads", bench->staged().size()));
  suite.finish(*bench);
}

// ----------------------------------------------------------------------------
// statistics RMW
// ----------------------------------------------------------------------------
bool rmw_pairs_locked(const Bench& bench, size_t from, std::string& detail) {
  const auto& log = bench.device.log();
  size_t pairs = 0;
  for (size_t i = from; i < log.size(); ++i) {
    const tb::HyperRamTransaction& t = log[i];
    if (!t.read || t.byte_address < kTotalsBase || t.byte_address >= kTotalsBase + kTotalsBytes) continue;
    if (i + 1 >= log.size() || log[i + 1].read || log[i + 1].byte_address != t.byte_address) {
      detail = format("read of 0x%06X at %.2f us not followed by its write", t.byte_address, t.start_ps / 1e6);
      return false;
    }
    ++pairs;
    ++i;
  }
  detail = format("%zu locked pairs", pairs);
  return true;
}

void test_rmw_add(Suite& suite) {
  tb::HyperRamConfig config = device_config(suite);
  if (suite.planted()) config.cr0_reset = 0x8F2F;
  auto bench = started_bench(suite, config);
  size_t from = bench->device.log().size();
  bench->rmw_push(kTotalsBase + 0x000, 1);
  bench->rmw_push(kTotalsBase + 0x004, 100);
  bench->rmw_push(kTotalsBase + 0x000, 2);
  bench->rmw_push(kTotalsBase + 0x4FC, 7);
  bench->rmw_push(kTotalsBase + 0x300, 0x3FFFF);
  bool idle = bench->wait_for([&] { return bench->rmw_idle(); }, 20000);
  uint32_t a = bench->device.read_word(kTotalsBase), b = bench->device.read_word(kTotalsBase + 4);
  uint32_t c = bench->device.read_word(kTotalsBase + 0x4FC), d = bench->device.read_word(kTotalsBase + 0x300);
  suite.check(idle && a == 3 && b == 100 && c == 7 && d == 0x3FFFF, "totals add their amounts",
              format("%u %u %u %u", a, b, c, d));
  bool unsaturated = bench->rmw_completed().size() == 5;
  for (const RmwRequest& r : bench->rmw_completed()) unsaturated = unsaturated && !r.saturated;
  suite.check(unsaturated, "five done pulses, none saturated", format("%zu done", bench->rmw_completed().size()));
  std::string detail;
  suite.check(rmw_pairs_locked(*bench, from, detail), "each RMW a locked read and write", detail);
  suite.finish(*bench);
}

void test_rmw_saturation(Suite& suite) {
  auto bench = started_bench(suite);
  struct Case { uint32_t offset, start, addend, result; bool saturated; };
  std::vector<Case> cases = {{0x100, 0xFFFFFFF0, 0x20, 0xFFFFFFFF, true},
                             {0x104, 0xFFFFFFFE, 1, 0xFFFFFFFF, false},
                             {0x108, 0xFFFFFFFF, 1, 0xFFFFFFFF, true},
                             {0x10C, 0x80000000, 0x80000000, 0xFFFFFFFF, true},
                             {0x110, 0x7FFFFFFF, 0x3FFFF, 0x8003FFFE, false}};
  std::vector<std::string> names;
  for (const Case& c : cases) names.push_back(format("0x%08X + 0x%X", c.start, c.addend));
  if (suite.planted()) cases[0].start = 0x0FFFFFF0;
  for (const Case& c : cases) {
    bench->device.write_word(kTotalsBase + c.offset, c.start);
    bench->rmw_push(kTotalsBase + c.offset, c.addend);
  }
  bench->wait_for([&] { return bench->rmw_idle(); }, 20000);
  const auto& done = bench->rmw_completed();
  for (size_t k = 0; k < cases.size(); ++k) {
    const Case& c = cases[k];
    uint32_t value = bench->device.read_word(kTotalsBase + c.offset);
    bool flag = k < done.size() && done[k].saturated;
    suite.check(k < done.size() && value == c.result && flag == c.saturated, names[k],
                format("total 0x%08X, rmw_saturated %d", value, int(flag)));
  }
  suite.finish(*bench);
}

// Host writes, reads and read-and-clears of one total while the statistics
// add to it without pause. The log replayed in grant order must give every
// value that the host read and the final total.
void test_hram_rmw_atomic(Suite& suite) {
  auto bench = started_bench(suite);
  const uint32_t total = kTotalsBase + 0x80;
  const uint32_t addend = 3;
  size_t from = bench->device.log().size();
  bench->rmw_continuous(true, total, 1, addend);

  std::vector<uint32_t> host_values;
  std::vector<uint32_t> clear_values;
  bool ok = true;
  bench->cycles(300);
  ok &= bench->command(kCommandWrite, total, 1000, nullptr);
  for (int k = 0; k < 20 && ok; ++k) {
    uint32_t value = 0;
    ok &= bench->command(kCommandRead, total, 0, &value);
    host_values.push_back(value);
    bench->cycles(k * 7 % 23);
  }
  if (suite.planted()) bench->device.write_word(total, bench->device.read_word(total) + 1);
  for (int k = 0; k < 20 && ok; ++k) {
    uint32_t value = 0;
    ok &= bench->command(kCommandReadClear, total, 0, &value);
    clear_values.push_back(value);
    bench->cycles(k * 11 % 29);
  }
  ok &= bench->command(kCommandWrite, total, 0x10000000, nullptr);
  bench->cycles(200);
  bench->rmw_continuous(false, total, 1, addend);
  ok &= bench->wait_for([&] { return bench->rmw_idle(); }, 20000);
  suite.check(ok, "every command and RMW completed");

  // replay
  const auto& log = bench->device.log();
  uint32_t shadow = 0;
  size_t rmw_pairs = 0, host_reads = 0, host_clears = 0, host_writes = 0;
  std::string problem;
  for (size_t i = from; i < log.size() && problem.empty(); ++i) {
    const tb::HyperRamTransaction& t = log[i];
    if (t.byte_address != total || t.register_space) continue;
    auto word = [&](const tb::HyperRamTransaction& x) {
      return x.data.size() >= 4 ? uint32_t(x.data[0]) | uint32_t(x.data[1]) << 8 | uint32_t(x.data[2]) << 16 |
                                       uint32_t(x.data[3]) << 24
                                : 0u;
    };
    if (t.read) {
      if (word(t) != shadow) problem = format("read at %.2f us gave 0x%08X, replay 0x%08X", t.start_ps / 1e6,
                                              word(t), shadow);
      bool paired = i + 1 < log.size() && !log[i + 1].read && log[i + 1].byte_address == total;
      uint32_t written = paired ? word(log[i + 1]) : 0;
      uint64_t sum = uint64_t(shadow) + addend;
      uint32_t expected_sum = sum > 0xFFFFFFFFull ? 0xFFFFFFFFu : uint32_t(sum);
      if (paired && written == expected_sum) {
        ++rmw_pairs;
        shadow = written;
        ++i;
      } else if (paired && written == 0) {
        if (host_clears < clear_values.size() && clear_values[host_clears] != shadow)
          problem = format("read-and-clear %zu returned 0x%08X, replay 0x%08X", host_clears, clear_values[host_clears],
                           shadow);
        ++host_clears;
        shadow = 0;
        ++i;
      } else {
        if (host_reads < host_values.size() && host_values[host_reads] != shadow)
          problem = format("host read %zu returned 0x%08X, replay 0x%08X", host_reads, host_values[host_reads],
                           shadow);
        ++host_reads;
      }
    } else {
      ++host_writes;
      shadow = word(t);
    }
  }
  uint32_t final_value = bench->device.read_word(total);
  if (problem.empty() && final_value != shadow) problem = format("final 0x%08X, replay 0x%08X", final_value, shadow);
  suite.check(problem.empty(), "totals follow grant order", problem);
  suite.check(rmw_pairs == bench->rmw_completed().size() && host_reads == host_values.size() &&
                  host_clears == clear_values.size() && host_writes == 2,
              "no RMW split by another access",
              format("%zu RMW pairs for %zu done, %zu reads, %zu clears, %zu writes", rmw_pairs,
                     bench->rmw_completed().size(), host_reads, host_clears, host_writes));
  suite.finish(*bench);
}

// ----------------------------------------------------------------------------
// arbitration
// ----------------------------------------------------------------------------
struct Wait {
  int worst[3][3] = {};  // grants of class j while class i waited
};

const char* requester_name(Requester r) {
  switch (r) {
    case Requester::kCapture: return "capture";
    case Requester::kStatistics: return "statistics";
    case Requester::kHost: return "host";
    default: return "sweep";
  }
}

// Each grant is matched to the time its class asked for it. Capture asks for
// the first transaction of a record when the handover has crossed, and for
// each later one when its previous transaction ends.
Wait measure_waits(const Bench& bench, const std::vector<int64_t>& host_requests, std::string& detail) {
  Wait wait;
  std::vector<Grant> grants = bench.grants();
  std::vector<std::pair<int64_t, int64_t>> asked;  // request, grant start per grant
  std::vector<int> cls;
  size_t host_index = 0, stats_index = 0;
  int64_t capture_previous_end = -1;
  size_t record = 0;
  for (const Grant& g : grants) {
    int64_t request = -1;
    int c = -1;
    if (g.requester == Requester::kHost) {
      c = 2;
      if (host_index < host_requests.size()) request = host_requests[host_index];
      ++host_index;
    } else if (g.requester == Requester::kStatistics) {
      c = 1;
      if (stats_index < bench.rmw_completed().size()) request = bench.rmw_completed()[stats_index].request_ps;
      ++stats_index;
    } else if (g.requester == Requester::kCapture) {
      c = 0;
      const auto& t = bench.device.log()[g.first];
      bool header_clear = t.data_bytes == 4 && t.byte_address % kRecordStride == 0;
      if (header_clear) {
        while (record < bench.staged().size() && bench.staged()[record].handover_ps < 0) ++record;
        request = record < bench.staged().size() ? bench.staged()[record].handover_ps + 3 * kSysPeriodPs : -1;
        ++record;
      } else {
        request = capture_previous_end;
      }
      capture_previous_end = g.end_ps;
    }
    asked.push_back({request, g.start_ps});
    cls.push_back(c);
  }
  for (size_t i = 0; i < grants.size(); ++i) {
    if (cls[i] < 0 || asked[i].first < 0) continue;
    int count[3] = {};
    for (size_t j = 0; j < i; ++j)
      if (cls[j] >= 0 && cls[j] != cls[i] && grants[j].start_ps > asked[i].first) ++count[cls[j]];
    for (int k = 0; k < 3; ++k)
      if (count[k] > wait.worst[cls[i]][k]) {
        wait.worst[cls[i]][k] = count[k];
        if (count[k] > 1 && detail.empty())
          detail = format("%s grant at %.2f us waited for %d %s grants", requester_name(grants[i].requester),
                          grants[i].start_ps / 1e6, count[k], k == 0 ? "capture" : k == 1 ? "statistics" : "host");
      }
  }
  return wait;
}

// Host commands without pause while the other classes are loaded
bool host_traffic(Bench& bench, std::vector<int64_t>& requests, const std::function<bool()>& until,
                  int64_t limit_ps, bool early_requests) {
  uint32_t k = 0;
  while (!until() && bench.now() < limit_ps) {
    uint32_t address = kHostRegion + 0x1000 + 4 * (k % 64);
    uint32_t code = k % 2 ? kCommandRead : kCommandWrite;
    bench.reg_write(kHramAddress, address);
    if (code == kCommandWrite) bench.reg_write(kHramWriteData, k);
    uint64_t done = bench.command_done_pulses;
    requests.push_back(bench.now() - (early_requests ? 5 * kUs : 0));
    bench.reg_write(kHramCommand, code);
    if (!bench.wait_for([&] { return bench.command_done_pulses > done; }, 20000)) return false;
    ++k;
  }
  return until();
}

void test_hram_round_robin(Suite& suite) {
  auto bench = started_bench(suite);
  bench->rmw_continuous(true, kTotalsBase, 16, 1);
  bench->offer_when_free(6);
  std::vector<int64_t> host_requests;
  bool ok = host_traffic(*bench, host_requests, [&] { return bench->capture_written_pulses >= 6; },
                         bench->now() + 600 * kUs, suite.planted());
  bench->rmw_continuous(false, kTotalsBase, 16, 1);
  bench->wait_for([&] { return bench->rmw_idle(); }, 20000);
  suite.check(ok, "six records written under host and statistics load",
              format("%llu records, %zu host commands, %zu RMWs", (unsigned long long)bench->capture_written_pulses,
                     host_requests.size(), bench->rmw_completed().size()));
  std::string detail;
  Wait wait = measure_waits(*bench, host_requests, detail);
  bool fair = true;
  for (int i = 0; i < 3; ++i)
    for (int j = 0; j < 3; ++j) fair = fair && wait.worst[i][j] <= 1;
  suite.check(fair, "no request waits past one grant of each other class",
              detail.empty() ? format("worst waits capture %d/%d, statistics %d/%d, host %d/%d", wait.worst[0][1],
                                      wait.worst[0][2], wait.worst[1][0], wait.worst[1][2], wait.worst[2][0],
                                      wait.worst[2][1])
                             : detail);
  suite.finish(*bench);
}

// ----------------------------------------------------------------------------
// capture
// ----------------------------------------------------------------------------
void test_capture_record(Suite& suite) {
  auto bench = started_bench(suite);
  bench->offer_failure();
  bool handed = bench->wait_for([&] { return !bench->staged().empty() && bench->staged()[0].handover_ps >= 0; },
                                5000);
  if (suite.planted() && handed) bench->corrupt_stage_word(5);
  bool released = bench->wait_for([&] { return bench->release_toggles >= 1; }, 10000);
  bench->cycles(50);
  suite.check(handed && released && bench->capture_written_pulses == 1 && bench->records_checked == 1,
              "record written and released", format("%llu written", (unsigned long long)bench->capture_written_pulses));
  if (released) {
    const auto& log = bench->device.log();
    int64_t header_end = 0;
    for (const auto& t : log)
      if (!t.read && t.byte_address == 0 && t.data_bytes == kHeaderBytes) header_end = t.end_ps;
    const StagedRecord& record = bench->staged()[0];
    suite.check(record.release_ps >= header_end && header_end > 0, "release after the header transaction",
                format("header CS# high %.3f us, release %.3f us", header_end / 1e6, record.release_ps / 1e6));
  }
  uint32_t index = bench->reg_read(kCaptureWriteIndex);
  suite.check(index == 1, "CAPTURE_WRITE_INDEX 1", format("%u", index));

  bench->wait_for([&] { return bench->stage_free(); }, 1000);
  bench->offer_failure();
  bench->wait_for([&] { return bench->release_toggles >= 2; }, 10000);
  bench->cycles(50);
  index = bench->reg_read(kCaptureWriteIndex);
  suite.check(index == 2 && bench->records_checked == 2, "second record in slot 1", format("index %u", index));

  int64_t longest = 0;
  for (const auto& t : bench->device.log())
    if (t.start_ps >= bench->ready_ps) longest = std::max(longest, t.end_ps - t.start_ps);
  suite.check(longest <= 4 * kUs, "CS# low at most 4 us", format("longest %.3f us", longest / 1e6));
  suite.finish(*bench);
}

void test_capture_header_last(Suite& suite) {
  auto bench = started_bench(suite);
  bench->offer_failure();
  bench->wait_for([&] { return bench->release_toggles >= 1 && bench->stage_free(); }, 10000);

  const uint32_t slot = kRecordStride;
  const uint32_t marker = 0x0BADC0DE;
  bench->device.write_word(slot, marker);
  size_t from = bench->device.log().size();
  bench->offer_failure();
  std::vector<uint32_t> seen;
  while (bench->now() < bench->ready_ps + 200 * kUs) {
    uint32_t value = 0;
    if (!bench->command(kCommandRead, slot, 0, &value)) break;
    if (suite.planted() && seen.size() == 6) bench->device.write_word(slot, bench->device.read_word(slot) | kValid);
    seen.push_back(value);
    if (value & kValid) break;
  }

  // classify each poll by the capture transactions around it
  const auto& log = bench->device.log();
  int64_t clear_end = -1, header_start = -1, body_end = -1;
  for (size_t i = from; i < log.size(); ++i) {
    const auto& t = log[i];
    if (t.read || t.byte_address < slot || t.byte_address >= slot + kRecordStride) continue;
    if (t.byte_address == slot && t.data_bytes == 4 && clear_end < 0) clear_end = t.end_ps;
    else if (t.byte_address == slot && t.data_bytes == kHeaderBytes) header_start = t.start_ps;
    else body_end = std::max(body_end, t.end_ps);
  }
  size_t poll = 0, before = 0, during = 0, valid = 0;
  std::string problem;
  for (size_t i = from; i < log.size() && poll < seen.size(); ++i) {
    const auto& t = log[i];
    if (!t.read || t.byte_address != slot) continue;
    uint32_t value = seen[poll++];
    if (clear_end < 0 || t.start_ps < clear_end) {
      ++before;
      if (value != marker && problem.empty()) problem = format("poll before the clear read 0x%08X", value);
    } else if (header_start < 0 || t.start_ps < header_start) {
      ++during;
      if ((value & kValid) && problem.empty()) problem = format("VALID read at %.2f us before the header",
                                                                t.start_ps / 1e6);
    } else {
      ++valid;
      if (!(value & kValid) && problem.empty()) problem = "VALID clear after the header transaction";
    }
  }
  suite.check(problem.empty() && during > 0 && valid == 1, "VALID = 0 until the body is written",
              problem.empty() ? format("%zu polls before the clear, %zu during the body, %zu after", before, during,
                                       valid)
                              : problem);
  suite.check(body_end >= 0 && header_start >= body_end, "header transaction after the last body burst",
              format("body ends %.3f us, header starts %.3f us", body_end / 1e6, header_start / 1e6));
  bench->cycles(100);
  suite.finish(*bench);
}

void test_capture_index_at_header_end(Suite& suite) {
  auto bench = started_bench(suite);
  const uint32_t records = 8;
  bench->offer_when_free(records);
  std::string problem;
  for (uint32_t n = 0; n < records && problem.empty(); ++n) {
    uint32_t slot = n * kRecordStride;
    uint32_t header0 = 0, header1 = 0;
    int64_t limit = bench->now() + 200 * kUs;
    while (bench->now() < limit) {
      if (!bench->command(kCommandRead, slot, 0, &header0)) break;
      if (!(header0 & kValid)) continue;
      bench->command(kCommandRead, slot + 4, 0, &header1);
      if (header1 == n) break;
    }
    if (!(header0 & kValid) || header1 != n) {
      problem = format("record %u: header 0x%08X, number %u", n, header0, header1);
      break;
    }
    uint32_t write_index = bench->reg_read(kCaptureWriteIndex);
    uint32_t release = suite.planted() && n == 3 ? n + 2 : n + 1;
    bench->reg_write(kCaptureReadIndex, release);
    uint32_t read_index = bench->reg_read(kCaptureReadIndex);
    uint32_t status = bench->reg_read(kCaptureStatus);
    if (write_index < n + 1) problem = format("record %u valid with CAPTURE_WRITE_INDEX %u", n, write_index);
    else if (read_index != n + 1 || (status & 1))
      problem = format("record %u: CAPTURE_READ_INDEX %u, CAPTURE_STATUS 0x%X", n, read_index, status);
  }
  suite.check(problem.empty(), "release on VALID, no INDEX_ERROR", problem.empty() ? "8 records" : problem);
  bench->cycles(100);
  suite.finish(*bench);
}

void test_index_error(Suite& suite) {
  auto bench = started_bench(suite);
  bench->reg_write(kCaptureReadIndex, suite.planted() ? 0 : 1);
  uint32_t index = bench->reg_read(kCaptureReadIndex);
  uint32_t status = bench->reg_read(kCaptureStatus);
  suite.check(index == 0 && (status & 1), "read index past the write index ignored, INDEX_ERROR",
              format("index %u, status 0x%X", index, status));
  bench->reg_write(kCaptureStatus, 0);
  uint32_t kept = bench->reg_read(kCaptureStatus);
  bench->reg_write(kCaptureStatus, 1);
  uint32_t cleared = bench->reg_read(kCaptureStatus);
  suite.check((kept & 1) && !(cleared & 1), "INDEX_ERROR cleared by writing 1 only",
              format("0x%X then 0x%X", kept, cleared));

  bench->offer_failure();
  bench->wait_for([&] { return bench->release_toggles >= 1; }, 10000);
  bench->cycles(20);
  bench->reg_write(kCaptureReadIndex, 1);
  index = bench->reg_read(kCaptureReadIndex);
  status = bench->reg_read(kCaptureStatus);
  suite.check(index == 1 && !(status & 1), "release of a written record accepted",
              format("index %u, status 0x%X", index, status));
  bench->reg_write(kCaptureReadIndex, 0);
  index = bench->reg_read(kCaptureReadIndex);
  status = bench->reg_read(kCaptureStatus);
  suite.check(index == 1 && (status & 1), "backward move ignored, INDEX_ERROR",
              format("index %u, status 0x%X", index, status));
  suite.finish(*bench);
}

void test_dropped_busy(Suite& suite) {
  auto bench = started_bench(suite);
  bench->pulse_dropped_busy(suite.planted() ? 4 : 3);
  bench->cycles(20);
  uint32_t count = bench->reg_read(kDroppedBusy);
  suite.check(count == 3 && bench->capture_dropped_pulses == 3, "three drops counted and pulsed",
              format("count %u, pulses %llu", count, (unsigned long long)bench->capture_dropped_pulses));
  bench->reg_write(kDroppedBusy, 0x1234);
  count = bench->reg_read(kDroppedBusy);
  suite.check(count == 0, "write clears", format("%u", count));

  // a clear and an increment in one cycle leave 1
  bench->pulse_dropped_busy(1);
  bench->cycle();
  bench->dut->capture_dropped_busy = 1;
  bench->reg_write(kDroppedBusy, 0);
  bench->dut->capture_dropped_busy = 0;
  bench->cycles(5);
  count = bench->reg_read(kDroppedBusy);
  suite.check(count == 1, "clear with an increment reads 1", format("%u", count));
  suite.finish(*bench);
}

// CAPTURE_DROPPED_BUSY from a preload three below its limit: five drops
// leave it at 2^32 - 1, and every drop still pulses capture_dropped
void test_dropped_saturation(Suite& suite) {
  auto bench = started_bench(suite);
  bench->preload_drops(suite.planted() ? 0xFFFFFFF0u : 0xFFFFFFFCu);
  uint32_t count = bench->reg_read(kDroppedBusy);
  suite.check(count == 0xFFFFFFFCu, "preload reads back", format("0x%08X", count));
  uint64_t pulses = bench->capture_dropped_pulses;
  bench->pulse_dropped_busy(5);
  bench->cycles(30);
  count = bench->reg_read(kDroppedBusy);
  suite.check(count == 0xFFFFFFFFu && bench->capture_dropped_pulses - pulses == 5,
              "five drops from 2^32 - 4 saturate at 2^32 - 1 and pulse five times",
              format("0x%08X, %llu pulses", count, (unsigned long long)(bench->capture_dropped_pulses - pulses)));
  bench->pulse_dropped_busy(2);
  bench->cycles(30);
  count = bench->reg_read(kDroppedBusy);
  suite.check(count == 0xFFFFFFFFu, "saturated counter holds", format("0x%08X", count));
  bench->reg_write(kDroppedBusy, 0);
  count = bench->reg_read(kDroppedBusy);
  suite.check(count == 0, "write clears the saturated counter", format("0x%08X", count));
  suite.finish(*bench);
}

// HRAM_LENGTH stores 1 for 0 and 64 for anything above 64, and a block
// read moves exactly the stored number of words
void test_length_limits(Suite& suite) {
  auto bench = started_bench(suite);
  const std::pair<uint32_t, uint32_t> table[] = {
      {0, 1}, {1, 1}, {64, 64}, {65, 64}, {127, 64}, {128, 64}, {0x80000001u, 64}, {0xFFFFFFFFu, 64}};
  std::string wrong;
  for (const auto& entry : table) {
    bench->reg_write(kHramLength, suite.planted() && entry.first == 65 ? 63 : entry.first);
    uint32_t length = bench->reg_read(kHramLength);
    if (length != entry.second) wrong += format(" 0x%X reads %u;", entry.first, length);
  }
  suite.check(wrong.empty(), "HRAM_LENGTH written outside 1 to 64 stores 1 or 64", wrong);

  uint32_t base = kHostRegion + 0x400;
  for (uint32_t k = 0; k < 65; ++k) bench->device.write_word(base + 4 * k, 0xC0DE0000u + k);
  for (uint32_t written : {0u, 1000u}) {
    uint32_t words = written == 0 ? 1 : 64;
    size_t from = bench->device.log().size();
    bench->reg_write(kHramLength, written);
    bool ok = bench->command(kCommandBlockRead, base, 0, nullptr);
    int mismatches = 0;
    for (uint32_t k = 0; k < words; ++k)
      mismatches += bench->reg_read(uint16_t(kHramBuffer + 4 * k)) != 0xC0DE0000u + k;
    const auto& log = bench->device.log();
    bool one = log.size() - from == 1 && log[from].read && log[from].data_bytes == 4 * words;
    suite.check(ok && mismatches == 0 && one, format("HRAM_LENGTH written %u reads one block of %u words", written, words),
                format("%d mismatches, %zu transactions, %u bytes", mismatches, log.size() - from,
                       log.size() > from ? log[from].data_bytes : 0));
  }
  suite.finish(*bench);
}

// The ring is filled by 2,048 records back to back. The next three are
// discarded while flush and host requests are pending, and a release lets
// the next record into slot 0.
void test_hram_ring_full(Suite& suite) {
  // A short staging load keeps the 2,048 records within about 73 ms.
  auto bench = started_bench(suite);
  bench->set_load_ps(200000);
  bench->offer_when_free(kRecords);
  auto wall = std::chrono::steady_clock::now();
  bool filled = bench->wait_for([&] { return bench->capture_written_pulses >= kRecords && bench->stage_free(); },
                                int64_t(kRecords) * 40 * kUs / kSysPeriodPs);
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
  uint32_t write_index = bench->reg_read(kCaptureWriteIndex);
  suite.check(filled && write_index == kRecords && bench->records_checked == kRecords,
              "2,048 records written and checked",
              format("index %u, %llu checked, %.1f ms simulated in %.0f s", write_index,
                     (unsigned long long)bench->records_checked, bench->now() / 1e9, seconds));

  std::vector<uint8_t> slot0(kRecordStride);
  for (uint32_t k = 0; k < kRecordStride; ++k) slot0[k] = bench->device.read_byte(k);
  uint64_t dropped_before = bench->capture_dropped_pulses;
  uint64_t released_before = bench->release_toggles;
  bench->offer_when_free(3);
  for (int k = 0; k < 4; ++k) bench->rmw_push(kTotalsBase + 0x200 + 4 * k, 9);
  uint32_t value = 0;
  bool host = bench->command(kCommandWrite, kHostRegion + 0x20, 0x600D600D, nullptr) &&
              bench->command(kCommandRead, kHostRegion + 0x20, 0, &value) && value == 0x600D600D;
  bool flushed = bench->wait_for([&] { return bench->rmw_idle(); }, 20000);
  bench->wait_for([&] { return bench->release_toggles >= released_before + 3 && bench->stage_free(); }, 50000);
  bench->cycles(100);
  if (suite.planted()) bench->device.write_byte(0x100, uint8_t(slot0[0x100] ^ 1));
  suite.check(host && flushed && bench->device.read_word(kTotalsBase + 0x200) == 9,
              "host and flush requests complete with the ring full");
  uint32_t dropped = bench->reg_read(kDroppedFull);
  suite.check(dropped == 3 && bench->capture_dropped_pulses - dropped_before == 3 &&
                  bench->release_toggles - released_before == 3,
              "three records discarded, counted and released",
              format("CAPTURE_DROPPED_FULL %u, %llu pulses, %llu releases", dropped,
                     (unsigned long long)(bench->capture_dropped_pulses - dropped_before),
                     (unsigned long long)(bench->release_toggles - released_before)));
  bool unchanged = true;
  for (uint32_t k = 0; k < kRecordStride; ++k) unchanged = unchanged && bench->device.read_byte(k) == slot0[k];
  suite.check(unchanged && bench->reg_read(kCaptureWriteIndex) == kRecords, "slot 0 unchanged while unreleased");

  bench->reg_write(kCaptureReadIndex, 1);
  bench->offer_when_free(1);
  bench->wait_for([&] { return bench->capture_written_pulses > kRecords; }, 10000);
  bench->cycles(100);
  write_index = bench->reg_read(kCaptureWriteIndex);
  suite.check(write_index == kRecords + 1 && bench->device.read_word(4) == kRecords,
              "after one release the next record goes to slot 0",
              format("index %u, RECORD_NUMBER %u", write_index, bench->device.read_word(4)));
  bench->reg_write(kDroppedFull, 0);
  suite.check(bench->reg_read(kDroppedFull) == 0, "CAPTURE_DROPPED_FULL write clears");

  // the ring is full again, and three more discards from a preload of
  // 2^32 - 2 leave CAPTURE_DROPPED_FULL at 2^32 - 1
  bench->preload_drops(0xFFFFFFFEu);
  dropped_before = bench->capture_dropped_pulses;
  released_before = bench->release_toggles;
  bench->offer_when_free(3);
  bench->wait_for([&] { return bench->release_toggles >= released_before + 3 && bench->stage_free(); }, 50000);
  bench->cycles(100);
  dropped = bench->reg_read(kDroppedFull);
  suite.check(dropped == 0xFFFFFFFFu && bench->capture_dropped_pulses - dropped_before == 3,
              "CAPTURE_DROPPED_FULL saturates at 2^32 - 1",
              format("0x%08X, %llu pulses", dropped, (unsigned long long)(bench->capture_dropped_pulses - dropped_before)));
  suite.finish(*bench);
}

// ----------------------------------------------------------------------------
// capture throughput
// ----------------------------------------------------------------------------
struct RecordTimes {
  int64_t worst_bus_ps = 0;
  int64_t worst_hold_ps = 0;  // handover to release
};

RecordTimes record_times(const Bench& bench) {
  RecordTimes times;
  const auto& log = bench.device.log();
  for (const StagedRecord& record : bench.staged()) {
    if (!record.written) continue;
    uint32_t base = (record.record_number % kRecords) * kRecordStride;
    int64_t first = -1, last = -1;
    for (const auto& t : log) {
      if (t.read || t.start_ps < record.handover_ps || t.byte_address < base || t.byte_address >= base + kRecordStride)
        continue;
      if (first < 0) first = t.start_ps;
      last = t.end_ps;
      if (t.byte_address == base && t.data_bytes == kHeaderBytes) break;
    }
    if (first >= 0) times.worst_bus_ps = std::max(times.worst_bus_ps, last - first + 2 * kCkPs);
    if (record.release_ps >= 0) times.worst_hold_ps = std::max(times.worst_hold_ps, record.release_ps - record.handover_ps);
  }
  return times;
}

void test_capture_throughput(Suite& suite, bool loaded) {
  auto bench = started_bench(suite);
  bench->set_load_ps(suite.planted() ? 15 * kUs : kLoadPs);
  int64_t period = loaded ? 5 * kPeriodPs : 4 * kPeriodPs;
  int records = loaded ? 8 : 12;
  int64_t budget = loaded ? kRecordLoadedPs : kRecordIdlePs;
  if (loaded) bench->rmw_continuous(true, kTotalsBase, 64, 1);
  bench->offer_every(period, records);
  std::vector<int64_t> host_requests;
  int64_t end = bench->now() + records * period + 60 * kUs;
  if (loaded) {
    host_traffic(*bench, host_requests, [&] { return false; }, end, false);
    bench->rmw_continuous(false, kTotalsBase, 64, 1);
  }
  bench->wait_for([&] { return bench->now() >= end; }, (end - bench->now()) / kSysPeriodPs + 10);
  bench->wait_for([&] { return bench->rmw_idle(); }, 20000);

  RecordTimes times = record_times(*bench);
  suite.check(bench->offers_dropped_busy() == 0 && bench->capture_written_pulses == uint64_t(records),
              format("one failure in %d codewords kept up", loaded ? 5 : 4),
              format("%llu written, %u dropped busy", (unsigned long long)bench->capture_written_pulses,
                     bench->offers_dropped_busy()));
  suite.check(times.worst_bus_ps <= budget, format("record within %.2f us", budget / 1e6),
              format("worst %.2f us from the first CS# low to the header's end plus CS# high", times.worst_bus_ps / 1e6));
  suite.check(times.worst_hold_ps + kLoadPs <= period, "buffer free before the next failure",
              format("handover to release at worst %.2f us, plus a %.2f us load, against %.2f us",
                     times.worst_hold_ps / 1e6, kLoadPs / 1e6, period / 1e6));
  if (loaded) {
    std::string detail;
    Wait wait = measure_waits(*bench, host_requests, detail);
    bool fair = true;
    for (int i = 0; i < 3; ++i)
      for (int j = 0; j < 3; ++j) fair = fair && wait.worst[i][j] <= 1;
    suite.check(fair, "no request waits past one grant of each other class",
                detail.empty() ? format("worst waits capture %d/%d, statistics %d/%d, host %d/%d", wait.worst[0][1],
                                        wait.worst[0][2], wait.worst[1][0], wait.worst[1][2], wait.worst[2][0],
                                        wait.worst[2][1])
                               : detail);
  }
  suite.finish(*bench);
}

void test_capture_throughput_idle(Suite& suite) { test_capture_throughput(suite, false); }
void test_capture_throughput_loaded(Suite& suite) { test_capture_throughput(suite, true); }

// ----------------------------------------------------------------------------
// sys reset alone during a capture burst
// ----------------------------------------------------------------------------
void test_hram_sys_reset_sweep(Suite& suite) {
  auto bench = started_bench(suite);
  bench->rmw_continuous(true, kTotalsBase, 16, 1);
  bench->offer_when_free(3);

  // into a body burst of the second record
  bool in_burst = bench->wait_for(
      [&] {
        const tb::HyperRamTransaction& t = bench->device.current();
        return bench->capture_written_pulses >= 1 && bench->device.selected() && t.ca_bytes == 6 && !t.read &&
               t.byte_address >= kRecordStride + 0x140 && t.byte_address < 2 * kRecordStride && t.data_bytes >= 16;
      },
      20000);
  bool selected_at_reset = bench->device.selected();
  uint64_t releases_before = bench->release_toggles;
  size_t aborted_before = 0;
  for (const auto& t : bench->device.log()) aborted_before += t.aborted;

  if (!suite.planted()) {
    bench->device.set_abort_allowed(true);
    bench->set_reset(true);
    bench->cycles(100);
    bench->set_reset(false);
  }
  int64_t release_ps = bench->now();
  bench->device.set_abort_allowed(false);

  // first cycle after the reset: a command and an RMW request
  bench->reg_write(kHramAddress, kHostRegion + 0x40);
  bench->reg_write(kHramCommand, kCommandRead);
  suite.check(in_burst && selected_at_reset, "reset applied inside a capture body burst");

  bool busy_throughout = true;
  uint32_t status = 0;
  int polls = 0;
  while (!bench->dut->hram_ready && bench->now() < release_ps + 1200 * kUs) {
    uint32_t value = bench->reg_read(kHramCommand);
    if (bench->dut->hram_ready) break;
    status |= value;
    busy_throughout = busy_throughout && (value & kCommandBusy);
    ++polls;
    bench->wait_for([&] { return bench->dut->hram_ready != 0; }, 997);
  }
  bench->wait_for([&] { return bench->dut->hram_ready != 0; }, 10);
  int64_t ready_ps = bench->now();

  // state at the end of the sweep, before any grant
  int valid_headers = 0, nonzero_totals = 0;
  for (uint32_t n = 0; n < kRecords; ++n) valid_headers += (bench->device.read_word(n * kRecordStride) & kValid) != 0;
  for (uint32_t a = kTotalsBase; a < kTotalsBase + kTotalsBytes; a += 4) nonzero_totals += bench->device.read_word(a) != 0;
  suite.check(bench->dut->hram_ready && valid_headers == 0 && nonzero_totals == 0,
              "VALID = 0 everywhere and totals zero after the sweep",
              format("ready %.1f us after the release, %d headers valid, %d totals not zero",
                     (ready_ps - release_ps) / 1e6, valid_headers, nonzero_totals));
  suite.check(busy_throughout && polls > 0 && (status & kCommandOverrun), "BUSY until the sweep ends, first command overruns",
              format("%d polls, OR of HRAM_COMMAND 0x%08X", polls, status));
  size_t aborted = 0;
  for (const auto& t : bench->device.log()) aborted += t.aborted;
  suite.check(aborted - aborted_before == 1, "the burst was cut by the reset", format("%zu cut", aborted - aborted_before));

  uint32_t write_index = bench->reg_read(kCaptureWriteIndex);
  uint32_t read_index = bench->reg_read(kCaptureReadIndex);
  suite.check(write_index == 0 && read_index == 0, "capture indexes cleared",
              format("write %u, read %u", write_index, read_index));
  suite.check(bench->release_toggles > releases_before, "staging buffer freed by the reset",
              format("%llu releases since the reset", (unsigned long long)(bench->release_toggles - releases_before)));

  // service resumes, the next record going to slot 0
  uint64_t written = bench->capture_written_pulses;
  bench->wait_for([&] { return bench->stage_free(); }, 1000);
  bench->offer_when_free(1);
  bench->wait_for([&] { return bench->capture_written_pulses > written && bench->stage_free(); }, 20000);
  bench->rmw_continuous(false, kTotalsBase, 16, 1);
  bool idle = bench->wait_for([&] { return bench->rmw_idle(); }, 20000);
  uint32_t value = 0;
  bool host = bench->command(kCommandRead, kHostRegion + 0x40, 0, &value);
  suite.check(idle && host && bench->capture_written_pulses > written && bench->device.read_word(4) == 0,
              "RMW, host and capture served after the sweep",
              format("%llu records written after the sweep, RECORD_NUMBER %u",
                     (unsigned long long)(bench->capture_written_pulses - written), bench->device.read_word(4)));
  suite.finish(*bench);
}

// ----------------------------------------------------------------------------
// registers
// ----------------------------------------------------------------------------
void test_registers(Suite& suite) {
  auto bench = started_bench(suite);
  if (suite.planted()) bench->reg_write(kCaptureControl, 0);
  struct Reset { uint16_t address; uint32_t value; const char* name; };
  std::vector<Reset> resets = {{kCaptureControl, 1, "CAPTURE_CONTROL"},     {kCaptureWriteIndex, 0, "CAPTURE_WRITE_INDEX"},
                               {kCaptureReadIndex, 0, "CAPTURE_READ_INDEX"}, {kDroppedBusy, 0, "CAPTURE_DROPPED_BUSY"},
                               {kDroppedFull, 0, "CAPTURE_DROPPED_FULL"},   {kCaptureStatus, 0, "CAPTURE_STATUS"},
                               {kHramAddress, 0, "HRAM_ADDRESS"},           {kHramWriteData, 0, "HRAM_WRITE_DATA"},
                               {kHramReadData, 0, "HRAM_READ_DATA"},        {kHramCommand, 0, "HRAM_COMMAND"}};
  std::string wrong;
  for (const Reset& r : resets) {
    uint32_t value = bench->reg_read(r.address);
    if (value != r.value) wrong += format(" %s=0x%X", r.name, value);
  }
  suite.check(wrong.empty(), "reset values", wrong);
  suite.check(bench->dut->capture_enable == 1, "capture_enable follows ENABLE after reset");

  bench->reg_write(kCaptureControl, 0);
  uint32_t control = bench->reg_read(kCaptureControl);
  bench->cycle();
  bool enable_low = bench->dut->capture_enable == 0;
  bench->reg_write(kCaptureControl, 1);
  bench->cycle();
  suite.check(control == 0 && enable_low && bench->dut->capture_enable == 1, "ENABLE written and seen on capture_enable");

  bench->reg_write(kHramWriteData, 0x89ABCDEF);
  bench->reg_write(kHramLength, 17);
  uint32_t data = bench->reg_read(kHramWriteData), length = bench->reg_read(kHramLength);
  suite.check(data == 0x89ABCDEF && length == 17, "HRAM_WRITE_DATA and HRAM_LENGTH read back",
              format("0x%08X, %u", data, length));

  std::string leaks;
  for (uint16_t address : {0x000, 0x004, 0x100, 0x184, 0x18C, 0x1A8, 0x1AC, 0x1C4, 0x1CC, 0x300, 0xFFFC}) {
    uint32_t value = bench->reg_read(address);
    if (value) leaks += format(" 0x%03X=0x%X", address, value);
  }
  suite.check(leaks.empty(), "addresses outside the block read zero", leaks);
  suite.finish(*bench);
}

// ----------------------------------------------------------------------------
// read timing at the ends of the assumed clock-to-output range
// ----------------------------------------------------------------------------
void test_read_timing(Suite& suite, int64_t clock_to_output_ps) {
  tb::HyperRamConfig config = device_config(suite);
  config.clock_to_output_ps = clock_to_output_ps;
  auto bench = started_bench(suite, config);
  uint32_t base = kHostRegion + 0x800;
  std::vector<uint32_t> expected;
  for (uint32_t k = 0; k < 64; ++k) expected.push_back(0xF00D0000u + k * 0x01010101u);
  for (uint32_t k = 0; k < 64; ++k) bench->device.write_word(base + 4 * k, expected[k]);
  if (suite.planted()) bench->device.write_byte(base + 0x9, 0x00);
  uint32_t value = 0;
  bool ok = bench->command(kCommandRead, base + 8, 0, &value) && value == expected[2];
  bench->reg_write(kHramLength, 64);
  ok = ok && bench->command(kCommandBlockRead, base, 0, nullptr);
  int mismatches = 0;
  for (uint32_t k = 0; k < 64; ++k) mismatches += bench->reg_read(uint16_t(kHramBuffer + 4 * k)) != expected[k];
  suite.check(ok && mismatches == 0, format("reads correct at %.1f ns clock to output", clock_to_output_ps / 1e3),
              format("word 0x%08X, %d block mismatches", value, mismatches));
  suite.finish(*bench);
}

void test_read_timing_fast(Suite& suite) { test_read_timing(suite, 1000); }
void test_read_timing_slow(Suite& suite) { test_read_timing(suite, 5500); }

struct Test {
  const char* name;
  void (*run)(Suite&);
  bool long_run;
};

const Test kTests[] = {
    {"power_up_and_sweep", test_power_up_and_sweep, false},
    {"registers", test_registers, false},
    {"host_word_access", test_host_word_access, false},
    {"read_and_clear", test_read_and_clear, false},
    {"block_read", test_block_read, false},
    {"overrun", test_overrun, false},
    {"read_timing_fast", test_read_timing_fast, false},
    {"read_timing_slow", test_read_timing_slow, false},
    {"rmw_add", test_rmw_add, false},
    {"rmw_saturation", test_rmw_saturation, false},
    {"hram_rmw_atomic", test_hram_rmw_atomic, false},
    {"hram_round_robin", test_hram_round_robin, false},
    {"capture_record", test_capture_record, false},
    {"capture_enable_cleared", test_capture_enable_cleared, false},
    {"capture_header_last", test_capture_header_last, false},
    {"capture_index_at_header_end", test_capture_index_at_header_end, false},
    {"index_error", test_index_error, false},
    {"dropped_busy", test_dropped_busy, false},
    {"dropped_saturation", test_dropped_saturation, false},
    {"length_limits", test_length_limits, false},
    {"capture_throughput_idle", test_capture_throughput_idle, false},
    {"capture_throughput_loaded", test_capture_throughput_loaded, false},
    {"hram_sys_reset_sweep", test_hram_sys_reset_sweep, false},
    {"hram_ring_full_host_access", test_hram_ring_full, true},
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
    else if (argument == "--clock-to-output-ps") suite.options.clock_to_output_ps = std::atoll(value().c_str());
    else if (argument == "--list") {
      for (const Test& test : kTests) std::printf("%s\n", test.name);
      return 0;
    } else if (argument[0] != '+') {
      std::fprintf(stderr, "usage: %s [--test NAME] [--plant NAME] [--results FILE] [--clock-to-output-ps N] [--list]\n", argv[0]);
      return 2;
    }
  }

  int run = 0;
  for (const Test& test : kTests) {
    if (!suite.options.test.empty() && suite.options.test != test.name) continue;
    suite.test = test.name;
    suite.test_failed = false;
    auto wall = std::chrono::steady_clock::now();
    test.run(suite);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    std::printf("---- %-28s %s in %.1f s\n", test.name, suite.test_failed ? "FAILED" : "passed", seconds);
    if (suite.test_failed) suite.failed_tests.push_back(test.name);
    ++run;
  }
  if (suite.results) std::fclose(suite.results);
  if (run == 0) {
    std::printf("no test named %s\n", suite.options.test.c_str());
    std::printf("0 passed, 1 failed\n");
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
