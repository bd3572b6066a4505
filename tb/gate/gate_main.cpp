// ============================================================================
// gate_main.cpp
// Pin driver and host session for the RTL and netlist smoke runs
// ============================================================================

#include <algorithm>
#include <array>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vfigurehead_top.h"
#include "hyperram_device.h"
#include "irq_pin.h"
#include "output_monitor.h"
#include "pin_sources.h"
#include "qspi_host.h"
#include "trace_file.h"
#include "verilated.h"

using namespace tb;

namespace {

// Same stimulus schedule and host session as the top-level testbench
constexpr double kResetReleasePs = 2e6;
constexpr double kPrepareAheadPs = 40e6;
constexpr double kEmitAheadPs    = 200e3;
constexpr double kRefillStepPs   = 100e3;
constexpr int64_t kResetPulsePs  = 1000000;
constexpr int64_t kResetReleaseMarginPs = 200000;

constexpr uint16_t kRegisterStatus       = 0x008;
constexpr uint16_t kRegisterResetRequest = 0x018;
constexpr uint16_t kRegisterHistOffset   = 0x100;
constexpr uint16_t kRegisterHistShift    = 0x104;
constexpr uint16_t kRegisterStatsControl = 0x180;
constexpr uint16_t kRegisterStatsStatus  = 0x184;
constexpr uint32_t kStatusHramReady      = 1u << 5;

// pin numbers of the host-driven QSPI pins in the stimulus hash
constexpr int kPinQspiSclk  = 1000;
constexpr int kPinQspiCsN   = 1001;
constexpr int kPinQspiIo    = 1002;

constexpr int kLongestFrameBits = 1984;

struct Options {
  std::string trace;
  std::string out;
  std::string design = "design";
  double tail_us = 200.0;
  int frame_limit = 0;
  double wall_limit_s = 0;
  bool readout = true;
  bool progress = false;
};

void usage() {
  std::fprintf(stderr,
               "usage: gate_driver --trace FILE --out FILE [--design NAME] [--frames N]\n"
               "                   [--tail-us N] [--wall-limit S] [--no-readout] [--progress]\n");
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    auto value = [&]() -> std::string { return i + 1 < argc ? argv[++i] : ""; };
    if (argument == "--trace") options.trace = value();
    else if (argument == "--out") options.out = value();
    else if (argument == "--design") options.design = value();
    else if (argument == "--frames") options.frame_limit = std::atoi(value().c_str());
    else if (argument == "--tail-us") options.tail_us = std::atof(value().c_str());
    else if (argument == "--wall-limit") options.wall_limit_s = std::atof(value().c_str());
    else if (argument == "--no-readout") options.readout = false;
    else if (argument == "--progress") options.progress = true;
    else if (argument[0] == '+') continue;
    else {
      std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
      return false;
    }
  }
  return !options.trace.empty() && !options.out.empty();
}

// FNV-1a over a sequence of words
struct Digest {
  uint64_t value = 1469598103934665603ull;
  uint64_t count = 0;
  void add_bytes(const void* data, size_t size) {
    const uint8_t* bytes = static_cast<const uint8_t*>(data);
    for (size_t i = 0; i < size; ++i) value = (value ^ bytes[i]) * 1099511628211ull;
  }
  void add(int64_t time_ps, int64_t pin, int64_t level) {
    const int64_t words[3] = {time_ps, pin, level};
    add_bytes(words, sizeof words);
    ++count;
  }
};

// The last bits bits of the ring, oldest first
std::string frame_hex(const std::array<uint8_t, kLongestFrameBits>& ring, size_t head, int bits) {
  static const char digits[] = "0123456789abcdef";
  std::string text;
  text.reserve(size_t(bits / 4));
  size_t first = (head + ring.size() - size_t(bits)) % ring.size();
  for (int nibble = 0; nibble < bits / 4; ++nibble) {
    int value = 0;
    for (int bit = 0; bit < 4; ++bit) {
      size_t index = (first + size_t(nibble * 4 + bit)) % ring.size();
      value = value << 1 | ring[index];
    }
    text += digits[value];
  }
  return text;
}

// Outputs other than the output link, in one word for the response digest
uint64_t other_outputs(const Vfigurehead_top& top) {
  uint64_t word = 0;
  word |= uint64_t(top.hr_ck_p & 1) << 0;
  word |= uint64_t(top.hr_ck_n & 1) << 1;
  word |= uint64_t(top.hr_cs_n & 1) << 2;
  word |= uint64_t(top.hr_reset_n & 1) << 3;
  word |= uint64_t(top.hr_rwds__out & 1) << 4;
  word |= uint64_t(top.hr_rwds__en & 1) << 5;
  word |= uint64_t(top.hr_dq__out & 0xFF) << 8;
  word |= uint64_t(top.hr_dq__en & 0xFF) << 16;
  word |= uint64_t(top.qspi_io__out & 0xF) << 24;
  word |= uint64_t(top.qspi_io__en & 0xF) << 28;
  word |= uint64_t(top.irq_n__out & 1) << 32;
  word |= uint64_t(top.irq_n__en & 1) << 33;
  return word;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) {
    usage();
    return 2;
  }

  Trace trace;
  try {
    trace = read_trace(options.trace);
  } catch (const std::exception& error) {
    std::printf("FAIL trace: %s\n", error.what());
    return 1;
  }

  FILE* out = std::fopen(options.out.c_str(), "w");
  if (!out) {
    std::printf("FAIL cannot write %s\n", options.out.c_str());
    return 1;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vfigurehead_top>(context.get());

  // end of the trace
  int64_t last_ps = 0;
  for (const CodewordRecord& record : trace.records)
    last_ps = std::max(last_ps, (record.t_air_ns + std::max(trace.latency_ns[0], trace.latency_ns[1])) * 1000);
  for (const TraceEvent& event : trace.events) last_ps = std::max(last_ps, event.time_ns * 1000);
  const int64_t end_ps = last_ps + int64_t(options.tail_us * 1e6);

  LinkSource link[2] = {LinkSource(0, trace, trace.seed), LinkSource(1, trace, trace.seed)};
  ReferenceClock reference(trace.clock[2], kResetReleasePs);
  OutputMonitor output;
  PinQueue queue;
  HyperRamDevice hyperram;
  QspiHost qspi;
  IrqService irq;
  hyperram.power_on(0);

  Digest stimulus;
  Digest response;
  Digest memory;
  uint64_t response_word = 0;
  QspiPins host_pins;
  std::vector<std::string> errors;
  std::vector<std::pair<int64_t, int>> irq_changes;

  top->ref_clk = 0;
  top->reset_n = 0;
  top->rxa_clk_p = 0;
  top->rxa_data_p = 0;
  top->rxb_clk_p = 0;
  top->rxb_data_p = 0;
  top->qspi_sclk = 0;
  top->qspi_cs_n = 1;
  top->qspi_io = 0;
  top->hr_dq = 0;
  top->hr_rwds = 0;
  top->irq_n = 1;
  context->time(0);
  top->eval();
  response_word = other_outputs(*top);

  // GATE_PIN_LOG names a file for the first changes of the other outputs, to
  // find where two runs part when their digests differ.
  FILE* pin_log = std::getenv("GATE_PIN_LOG") ? std::fopen(std::getenv("GATE_PIN_LOG"), "w") : nullptr;
  int pin_log_lines = 0;
  if (pin_log) std::fprintf(pin_log, "0 %09llx\n", (unsigned long long)response_word);

  // raw bits of the last frame's worth of output clock edges
  std::array<uint8_t, kLongestFrameBits> ring{};
  size_t ring_head = 0;
  int output_clock = 0;
  size_t frames_written = 0;

  std::fprintf(out, "# output frames of %s on trace %s\n", options.design.c_str(), trace.name.c_str());
  std::fprintf(out, "# frame index first_bit_ps seq crc_ok bits\n");
  std::fprintf(out, "# host time_ps read|write address value\n");

  // --------------------------------------------------------------------------
  // main loop, run in steps up to each host action and the end
  // --------------------------------------------------------------------------
  auto wall_start = std::chrono::steady_clock::now();
  auto wall = [&]() { return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count(); };
  double refill_at = -1;
  int64_t next_progress = 50000000;
  int64_t now = 0;
  bool finished = false;
  const char* stop = "end of trace";
  bool aborted = false;

  auto hash_memory_log = [&]() {
    for (const HyperRamTransaction& transaction : hyperram.log()) {
      const int64_t words[8] = {transaction.start_ps, transaction.end_ps, transaction.read,
                                transaction.register_space, transaction.aborted, transaction.word_address,
                                transaction.data_bytes, transaction.masked_bytes};
      memory.add_bytes(words, sizeof words);
      memory.add_bytes(transaction.data.data(), transaction.data.size());
      ++memory.count;
    }
    hyperram.clear_log();
  };

  auto run_until = [&](int64_t until_ps) {
    while (!finished) {
      if (now >= refill_at) {
        for (LinkSource& source : link) {
          source.prepare(double(now) + kPrepareAheadPs);
          source.emit(double(now) + kEmitAheadPs, queue);
        }
        reference.emit(double(now) + kEmitAheadPs, queue);
        refill_at = double(now) + kRefillStepPs;
      }

      int64_t next = queue.empty() ? INT64_MAX : queue.top().time_ps;
      if (top->eventsPending()) next = std::min<int64_t>(next, int64_t(top->nextTimeSlot()));
      next = std::min(next, qspi.next_event_ps());
      next = std::min(next, hyperram.next_event_ps());
      if (next == INT64_MAX) {
        finished = true;
        break;
      }
      if (next > until_ps) break;
      if (next < now) next = now;
      now = next;
      context->time(uint64_t(now));

      while (!queue.empty() && queue.top().time_ps <= now) {
        PinEvent event = queue.top();
        queue.pop();
        stimulus.add(event.time_ps, event.pin, event.value);
        if (event.pin == kPinRefClk) top->ref_clk = event.value;
        else if (event.pin == kPinResetN) top->reset_n = event.value;
        else if (event.pin == kPinClockA) top->rxa_clk_p = event.value;
        else if (event.pin == kPinClockB) top->rxb_clk_p = event.value;
        else if (event.pin >= kPinDataA && event.pin < kPinDataA + 4) {
          int bit = 1 << (event.pin - kPinDataA);
          top->rxa_data_p = event.value ? (top->rxa_data_p | bit) : (top->rxa_data_p & ~bit);
        } else if (event.pin >= kPinDataB && event.pin < kPinDataB + 4) {
          int bit = 1 << (event.pin - kPinDataB);
          top->rxb_data_p = event.value ? (top->rxb_data_p | bit) : (top->rxb_data_p & ~bit);
        }
      }

      qspi.advance(now);
      const QspiPins& pins = qspi.pins();
      if (pins.sclk != host_pins.sclk) stimulus.add(now, kPinQspiSclk, pins.sclk);
      if (pins.cs_n != host_pins.cs_n) stimulus.add(now, kPinQspiCsN, pins.cs_n);
      if (pins.io_out != host_pins.io_out || pins.io_enable != host_pins.io_enable)
        stimulus.add(now, kPinQspiIo, pins.io_enable << 4 | pins.io_out);
      host_pins = pins;
      top->qspi_sclk = pins.sclk;
      top->qspi_cs_n = pins.cs_n;
      top->qspi_io = qspi.io_level(top->qspi_io__out, top->qspi_io__en);
      top->eval();

      // output link
      int clock = top->txo_clk_p;
      int lane0 = top->txo_data_p & 1;
      int lane1 = (top->txo_data_p >> 1) & 1;
      output.sample(now, clock, lane0, lane1);
      if (clock != output_clock) {
        output_clock = clock;
        ring[ring_head] = uint8_t(lane0);
        ring[(ring_head + 1) % ring.size()] = uint8_t(lane1);
        ring_head = (ring_head + 2) % ring.size();
      }

      // board controller and HyperRAM answer the pins just driven
      qspi.observe(now, top->qspi_io__out, top->qspi_io__en);
      int level = qspi.io_level(top->qspi_io__out, top->qspi_io__en);
      HyperRamPins memory_pins = hyperram_pins(*top);
      hyperram.evaluate(now, memory_pins);
      HyperRamBus bus = hyperram.bus(memory_pins);
      if (level != top->qspi_io || bus.dq != top->hr_dq || bus.rwds != bool(top->hr_rwds)) {
        top->qspi_io = level;
        top->hr_dq = bus.dq;
        top->hr_rwds = bus.rwds;
        top->eval();
      }
      int irq_now = irq_level(top->irq_n__out, top->irq_n__en);
      if (irq_now != top->irq_n) {
        top->irq_n = uint8_t(irq_now);
        top->eval();
      }
      if (irq_now != irq.level()) irq_changes.emplace_back(now, irq_now);
      irq.sample(now, irq_now);
      uint64_t word = other_outputs(*top);
      if (word != response_word) {
        response.add(now, 0, int64_t(word));
        if (pin_log && pin_log_lines < 200) {
          std::fprintf(pin_log, "%lld %09llx\n", (long long)now, (unsigned long long)word);
          ++pin_log_lines;
        }
        response_word = word;
      }
      if (hyperram.log().size() >= 4096) hash_memory_log();

      // A frame ends on the edge that carries its last two bits, so the ring
      // then ends with that frame, of its code's length.
      while (frames_written < output.frames.size()) {
        const OutputFrame& frame = output.frames[frames_written];
        std::fprintf(out, "frame %zu %lld %u %d %s\n", frames_written, (long long)frame.first_bit_ps, frame.seq,
                     int(frame.crc_ok), frame_hex(ring, ring_head, output_frame_bits(frame.code)).c_str());
        std::fflush(out);
        ++frames_written;
      }

      if (context->gotFinish()) {
        stop = "$finish or a failed assertion";
        finished = aborted = true;
        break;
      }
      if (options.frame_limit > 0 && int(frames_written) >= options.frame_limit) {
        stop = "frame limit";
        finished = true;
        break;
      }
      if (options.wall_limit_s > 0 && wall() > options.wall_limit_s) {
        stop = "wall-clock limit";
        finished = aborted = true;
        break;
      }

      if (options.progress && now >= next_progress) {
        std::printf("%8.1f us simulated, %7.1f s, %zu frames\n", now / 1e6, wall(), output.frames.size());
        std::fflush(stdout);
        next_progress += 50000000;
      }
    }
  };

  // --------------------------------------------------------------------------
  // host session over QSPI
  // --------------------------------------------------------------------------
  int64_t host_limit_ps = 0;
  auto log_access = [&](const char* kind, uint16_t address, uint32_t value) {
    std::fprintf(out, "host %lld %s 0x%03X 0x%08X\n", (long long)now, kind, address, value);
  };
  auto wait_for = [&](int id) {
    while (!finished && !qspi.done(id)) {
      if (now > host_limit_ps) {
        errors.push_back("QSPI transaction not finished by " + std::to_string(host_limit_ps / 1000) + " ns");
        stop = "QSPI time-out";
        finished = aborted = true;
        break;
      }
      run_until(std::max(now + 1000, qspi.next_event_ps()));
    }
  };
  auto write_register = [&](uint16_t address, uint32_t value) {
    wait_for(qspi.write(address, {value}));
    log_access("write", address, value);
  };
  auto read_registers = [&](uint16_t address, int words) -> std::vector<uint32_t> {
    int id = qspi.read(address, words);
    wait_for(id);
    std::vector<uint32_t> values(size_t(words), 0);
    if (qspi.done(id)) values = qspi.data(id);
    for (int i = 0; i < words; ++i) log_access("read", uint16_t(address + 4 * i), values[size_t(i)]);
    return values;
  };
  auto read_register = [&](uint16_t address) { return read_registers(address, 1)[0]; };
  auto poll = [&](uint16_t address, uint32_t mask, uint32_t value, int64_t limit_ps, const char* what) {
    int64_t deadline = now + limit_ps;
    while (!finished && (read_register(address) & mask) != value) {
      if (now > deadline) {
        errors.push_back(std::string("host: ") + what + " not seen within " + std::to_string(limit_ps / 1000000) +
                         " us");
        return false;
      }
      run_until(now + 1000000);
    }
    return !finished;
  };

  // interrupt service between the host actions
  auto run_serving = [&](int64_t until_ps) {
    for (int64_t target = now; !finished && target < until_ps;) {
      target = std::min(until_ps, target + IrqService::kStepPs);
      run_until(target);
      if (finished) break;
      host_limit_ps = now + 100000000;
      if (irq.mask_due(now)) write_register(kRegisterIrqMask, irq.take_mask());
      if (irq.service_due(now)) {
        uint32_t pending = read_register(kRegisterIrqStatus);
        write_register(kRegisterIrqStatus, pending);
        if (irq.served(now)) write_register(kRegisterIrqMask, irq.mask());
      }
    }
  };

  // trace events that the host carries out, in time order
  std::vector<const TraceEvent*> actions;
  for (const TraceEvent& event : trace.events)
    if (event.kind == "reset" || event.kind == "window" || event.kind == "drain") actions.push_back(&event);
  std::stable_sort(actions.begin(), actions.end(),
                   [](const TraceEvent* a, const TraceEvent* b) { return a->time_ns < b->time_ns; });

  for (const TraceEvent* action : actions) {
    run_serving(action->time_ns * 1000);
    if (finished) break;
    host_limit_ps = now + 100000000;
    if (action->kind == "reset") {
      int bit = action->argument == "rx_a" ? 0 : action->argument == "rx_b" ? 1 : action->argument == "dec" ? 2 : 3;
      // A clk_sys reset stops the HyperRAM bus at once, as in the top-level
      // testbench.
      if (bit == 3) hyperram.set_abort_allowed(true);
      write_register(kRegisterResetRequest, 1u << bit);
      if (bit == 3) irq.sys_reset(now);
      // first access after the 1 µs hold, as in the top-level testbench
      run_until(now + kResetPulsePs + kResetReleaseMarginPs);
      hyperram.set_abort_allowed(false);
      read_register(kRegisterStatus);
    } else if (action->kind == "window") {
      int histogram = std::atoi(action->arguments[0].c_str());
      write_register(uint16_t(kRegisterHistOffset + 0x10 * histogram), uint32_t(std::atoi(action->arguments[1].c_str())));
      write_register(uint16_t(kRegisterHistShift + 0x10 * histogram), uint32_t(std::atoi(action->arguments[2].c_str())));
    } else {
      write_register(kRegisterStatsControl, 0x3);
    }
  }
  run_serving(end_ps);

  // --------------------------------------------------------------------------
  // readout: dec reset, drain, totals and registers
  // --------------------------------------------------------------------------
  // The capture records are left in the memory and reach the comparison
  // through the transaction digest only, because reading them over QSPI
  // would take about 0.7 ms of simulated time each.
  if (options.readout && !finished) {
    host_limit_ps = now + 400000000000LL;
    write_register(kRegisterResetRequest, 1u << 2);
    run_until(now + kResetPulsePs);
    if (!finished && poll(kRegisterStatus, kStatusHramReady, kStatusHramReady, 5000000000LL, "HRAM_READY")) {
      write_register(kRegisterStatsControl, 0x3);
      run_until(now + 1000000);
      poll(kRegisterStatsStatus, 0x1, 0x0, 50000000000LL, "DRAIN_BUSY clear");

      static const int kBins[5] = {16, 16, 16, 8, 64};
      for (int h = 0; h < 5 && !finished; ++h) {
        write_register(kHramAddress, 0x600000u + 0x100u * uint32_t(h));
        write_register(kHramLength, uint32_t(kBins[h]));
        write_register(kHramCommand, kHramBlockRead);
        poll(kHramCommand, kHramBusy, 0, 1000000000LL, "HRAM_COMMAND.BUSY clear");
        read_registers(kHramBuffer, kBins[h]);
      }

      for (uint16_t address = 0x000; address <= 0x050 && !finished; address += 4) read_register(address);
      for (uint16_t address = 0x100; address <= 0x1C0 && !finished; address += 4) read_register(address);
    }
    if (!finished) stop = "end of the readout";
  }
  top->final();
  hash_memory_log();

  for (const std::string& error : qspi.errors()) errors.push_back("QSPI driver: " + error);
  for (const std::string& error : hyperram.errors()) errors.push_back("HyperRAM model: " + error);
  if (hyperram.error_count() > hyperram.errors().size())
    errors.push_back("HyperRAM model: " + std::to_string(hyperram.error_count()) + " protocol errors in all");
  for (const LinkSource& source : link)
    for (const std::string& error : source.errors) errors.push_back("link source: " + error);
  if (irq.assertions == 0) errors.push_back("irq_n never asserted, so the pin went unobserved");

  std::fprintf(out, "stimulus %016llx %llu %lld\n", (unsigned long long)stimulus.value,
               (unsigned long long)stimulus.count, (long long)now);
  std::fprintf(out, "pins %016llx %llu\n", (unsigned long long)response.value, (unsigned long long)response.count);
  std::fprintf(out, "hyperram %016llx %llu\n", (unsigned long long)memory.value, (unsigned long long)memory.count);
  for (const auto& change : irq_changes) std::fprintf(out, "irq %lld %d\n", (long long)change.first, change.second);
  for (const std::string& error : errors) std::fprintf(out, "error %s\n", error.c_str());
  std::fprintf(out, "end %s\n", aborted ? "aborted" : "complete");
  std::fclose(out);

  std::printf("%s on trace %s: %.1f us simulated in %.1f s, %zu frames, stopped at the %s\n",
              options.design.c_str(), trace.name.c_str(), now / 1e6, wall(), frames_written, stop);
  std::printf("stimulus hash %016llx over %llu pin events\n", (unsigned long long)stimulus.value,
              (unsigned long long)stimulus.count);
  std::printf("other outputs %016llx over %llu changes, HyperRAM %016llx over %llu transactions\n",
              (unsigned long long)response.value, (unsigned long long)response.count,
              (unsigned long long)memory.value, (unsigned long long)memory.count);
  std::printf("irq_n asserted %d times and released %d times, %d services\n", irq.assertions, irq.releases,
              irq.services);
  for (const std::string& error : errors) std::printf("FAIL %s\n", error.c_str());
  return aborted || !errors.empty() ? 1 : 0;
}
