// ============================================================================
// tb_main.cpp
// Top-level testbench: trace to pins, pins to observations
// ============================================================================

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "Vfigurehead_top.h"
#include "announce_reset.h"
#include "checks.h"
#include "capture_edges.h"
#include "first_cycle.h"
#include "hyperram_device.h"
#include "irq_check.h"
#include "irq_pin.h"
#include "irq_reset.h"
#include "link_checks.h"
#include "qspi_host.h"
#include "retry_checks.h"
#include "observations.h"
#include "output_monitor.h"
#include "pin_sources.h"
#include "trace_file.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using namespace tb;

namespace {

constexpr double kResetReleasePs = 2e6;
constexpr double kPrepareAheadPs = 40e6;
constexpr double kEmitAheadPs    = 200e3;
constexpr double kRefillStepPs   = 100e3;
constexpr int64_t kResetPulsePs  = 1000000;
constexpr int64_t kResetReleaseMarginPs = 200000;

// host registers
constexpr uint16_t kRegisterStatus         = 0x008;
constexpr uint16_t kRegisterResetRequest   = 0x018;
constexpr uint16_t kRegisterOverruledCount = 0x060;
constexpr uint16_t kRegisterModOverruledCount = 0x064;
constexpr uint16_t kRegisterHistOffset     = 0x100;
constexpr uint16_t kRegisterHistShift      = 0x104;
constexpr uint16_t kRegisterStatsControl   = 0x180;
constexpr uint16_t kRegisterStatsStatus    = 0x184;
constexpr uint16_t kRegisterCodeSelect     = 0x188;
constexpr uint16_t kRegisterHramAddress    = 0x1B0;
constexpr uint16_t kRegisterHramCommand    = 0x1BC;
constexpr uint16_t kRegisterHramLength     = 0x1C0;
constexpr uint32_t kStatusHramReady        = 1u << 5;

struct Options {
  std::string trace;
  std::string directory = ".";
  std::string model_command;
  std::string compare_command;
  std::string coverage;
  double tail_us = 200.0;
  bool progress = false;
};

void usage() {
  std::fprintf(stderr,
               "usage: Vfigurehead_top --trace FILE [--dir DIR] [--model CMD] [--compare CMD]\n"
               "                       [--coverage FILE] [--tail-us N] [--progress]\n"
               "                       [+branch_a=TEXT] [+branch_b=TEXT]\n"
               "CMD may use {trace}, {observed}, {expected} and {dir}.\n");
}

bool parse(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    auto value = [&]() -> std::string { return i + 1 < argc ? argv[++i] : ""; };
    if (argument == "--trace") options.trace = value();
    else if (argument == "--dir") options.directory = value();
    else if (argument == "--model") options.model_command = value();
    else if (argument == "--compare") options.compare_command = value();
    else if (argument == "--coverage") options.coverage = value();
    else if (argument == "--tail-us") options.tail_us = std::atof(value().c_str());
    else if (argument == "--progress") options.progress = true;
    else if (argument[0] == '+') continue;
    else {
      std::fprintf(stderr, "unknown argument %s\n", argument.c_str());
      return false;
    }
  }
  return !options.trace.empty();
}

std::string substitute(std::string command, const std::string& key, const std::string& value) {
  for (size_t at = command.find(key); at != std::string::npos; at = command.find(key, at + value.size()))
    command.replace(at, key.size(), value);
  return command;
}

int run_command(const char* what, std::string command, const Options& options, const std::string& observed,
                const std::string& expected) {
  command = substitute(command, "{trace}", options.trace);
  command = substitute(command, "{observed}", observed);
  command = substitute(command, "{expected}", expected);
  command = substitute(command, "{dir}", options.directory);
  std::printf("%s: %s\n", what, command.c_str());
  std::fflush(stdout);
  int status = std::system(command.c_str());
  if (status == -1) return 127;
  return WIFEXITED(status) ? WEXITSTATUS(status) : 128;
}

void write_observations(const std::string& path, const Observations& obs, const OutputMonitor& output,
                        const std::vector<std::string>& host_lines, const std::vector<std::string>& readout_lines,
                        int64_t until_ps) {
  std::ofstream out(path);
  out << "# observations of the top-level testbench\n";
  for (const std::string& line : host_lines) out << line << '\n';
  for (const std::string& line : readout_lines) out << line << '\n';
  for (const DescEvent& desc : obs.descs)
    if (desc.time_ps <= until_ps)
      out << "desc " << (desc.branch == 1 ? 'B' : 'A') << ' ' << desc.seq << ' ' << desc.slot << ' ' << desc.code
        << ' ' << int(desc.payload_ok) << ' ' << desc.stamp << ' ' << desc.syndrome_weight << ' ' << desc.magnitude_sum << ' '
        << desc.noise_weight << ' ' << desc.modulation << ' ' << desc.next_modulation << '\n';
  for (const JobEvent& job : obs.jobs)
    if (job.done_ps >= 0 && job.done_ps <= until_ps)
      out << "job " << job.seq << ' ' << job.attempt << ' ' << job.source << ' ' << job.limit << ' ' << job.iterations
          << ' ' << int(job.success) << ' ' << job.code << '\n';
  auto ns_of = [](int64_t ps) { return std::to_string(ps / 1000); };
  for (const LlrFrame& frame : obs.llr_frames)
    if (frame.llrs > 0 && frame.first_ps <= until_ps)
      out << "llrframe " << (frame.branch == 1 ? 'B' : 'A') << ' ' << frame.seq << ' ' << frame.llrs << ' '
          << ns_of(frame.first_ps) << ' ' << ns_of(frame.last_ps) << '\n';
  for (const TimedEvent& event : obs.timed) {
    if (event.time_ps > until_ps) continue;
    out << event.kind << ' ' << ns_of(event.time_ps);
    if (event.kind == "pop") out << ' ' << (event.branch == 1 ? 'B' : 'A') << ' ' << event.seq;
    if (event.kind == "announce") out << ' ' << event.seq << ' ' << event.value;
    out << '\n';
  }
  for (const JobEvent& job : obs.jobs)
    if (job.done_ps >= 0 && job.done_ps <= until_ps) out << "done " << ns_of(job.done_ps) << ' ' << job.seq << ' ' << job.attempt << '\n';
  for (const StatsEvent& event : obs.stats_events) {
    if (event.seq < 0 || event.time_ps > until_ps) continue;
    out << "event " << event.seq << ' ' << event.outcome << ' ' << event.decoded << ' ' << event.iterations;
    for (int syndrome : event.syndrome) {
      if (syndrome < 0) out << " -";
      else out << ' ' << syndrome;
    }
    out << ' ' << event.capture_dropped << ' ' << event.code << ' ' << ns_of(event.time_ps) << '\n';
  }
  for (const OutputFrame& frame : output.frames)
    if (frame.first_bit_ps <= until_ps && frame.crc_ok)
      out << "frame " << frame.seq << ' ' << int(frame.empty) << ' ' << frame.source << ' ' << int(frame.success) << ' '
        << frame.iterations << ' ' << frame.attempts << ' ' << frame.code << ' ' << int(frame.mismatch) << ' '
        << int(frame.no_evidence) << ' ' << bits_to_hex(frame.payload.data(), frame.payload_bits) << ' '
        << frame.modulation << '\n';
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
    std::printf("0 passed, 1 failed\n");
    return 1;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vfigurehead_top>(context.get());

  Observations& obs = g_observations;
  const char* key = context->commandArgsPlusMatch("branch_a=");
  if (key && *key) obs.branch_key[0] = std::string(key).substr(std::strlen("+branch_a="));
  key = context->commandArgsPlusMatch("branch_b=");
  if (key && *key) obs.branch_key[1] = std::string(key).substr(std::strlen("+branch_b="));

  // end of the run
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

  // main loop, run in steps up to each host action and the end
  auto wall_start = std::chrono::steady_clock::now();
  double refill_at = -1;
  int64_t next_progress = 100000000;
  int64_t now = 0;
  bool finished = false;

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
      top->qspi_sclk = qspi.pins().sclk;
      top->qspi_cs_n = qspi.pins().cs_n;
      top->qspi_io = qspi.io_level(top->qspi_io__out, top->qspi_io__en);
      top->eval();
      output.sample(now, top->txo_clk_p, top->txo_data_p & 1, (top->txo_data_p >> 1) & 1);

      // board controller and HyperRAM answer the pins just driven
      qspi.observe(now, top->qspi_io__out, top->qspi_io__en);
      int level = qspi.io_level(top->qspi_io__out, top->qspi_io__en);
      HyperRamPins memory_pins;
      memory_pins.ck = top->hr_ck_p;
      memory_pins.ck_n = top->hr_ck_n;
      memory_pins.cs_n = top->hr_cs_n;
      memory_pins.reset_n = top->hr_reset_n;
      memory_pins.dq = top->hr_dq__out;
      memory_pins.dq_enable = top->hr_dq__en;
      memory_pins.rwds = top->hr_rwds__out;
      memory_pins.rwds_enable = top->hr_rwds__en;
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
      if (irq_now != irq.level()) g_irq.pin.push_back({now, irq_now});
      irq.sample(now, irq_now);
      if (context->gotFinish()) {
        finished = true;
        break;
      }
      if (g_release.pause) {
        g_release.pause = false;
        break;
      }

      if (options.progress && now >= next_progress) {
        double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
        std::printf("%8.1f us simulated, %6.1f s, %zu descriptors, %zu jobs, %zu frames\n", now / 1e6, wall,
                    obs.descs.size(), obs.jobs.size(), output.frames.size());
        std::fflush(stdout);
        next_progress += 100000000;
      }
    }
  };

  // --------------------------------------------------------------------------
  // host session over QSPI
  // --------------------------------------------------------------------------
  std::vector<std::string> host_lines;
  int64_t host_limit_ps = 0;
  int64_t observed_until_ps = INT64_MAX;

  auto wait_for = [&](int id) {
    while (!finished && !qspi.done(id)) {
      if (now > host_limit_ps) {
        obs.errors.push_back("QSPI transaction not finished by " + std::to_string(host_limit_ps / 1000) + " ns");
        finished = true;
        break;
      }
      run_until(std::max(now + 1000, qspi.next_event_ps()));
    }
  };
  auto write_register = [&](uint16_t address, uint32_t value) {
    int id = qspi.write(address, {value});
    wait_for(id);
  };
  auto read_registers = [&](uint16_t address, int words) -> std::vector<uint32_t> {
    int id = qspi.read(address, words);
    wait_for(id);
    if (!qspi.done(id)) return std::vector<uint32_t>(size_t(words), 0);
    return qspi.data(id);
  };
  auto read_register = [&](uint16_t address) { return read_registers(address, 1)[0]; };
  auto poll = [&](uint16_t address, uint32_t mask, uint32_t value, int64_t limit_ps, const char* what) {
    int64_t deadline = now + limit_ps;
    while (!finished && (read_register(address) & mask) != value) {
      if (now > deadline) {
        obs.errors.push_back(std::string("host: ") + what + " not seen within " +
                             std::to_string(limit_ps / 1000000) + " us");
        return false;
      }
      run_until(now + 1000000);
    }
    return !finished;
  };
  auto ns_text = [](int64_t ps) { return std::to_string(ps / 1000); };

  // With +first_cycle each reset request is followed by the accesses of
  // first_cycle.cpp instead of the STATUS read.
  const bool first_cycle = std::strlen(context->commandArgsPlusMatch("first_cycle")) > 0;
  FirstCycleCases release_cases;
  HostHooks hooks;
  hooks.run_until = [&](int64_t until_ps) { run_until(until_ps); };
  hooks.now = [&] { return now; };
  hooks.finished = [&] { return finished; };
  hooks.wait_for = [&](int id) { wait_for(id); };
  hooks.read_register = [&](uint16_t address) { return read_register(address); };
  hooks.write_register = [&](uint16_t address, uint32_t value) { write_register(address, value); };
  // interrupt service between the host actions
  // No service starts within kQuietPs of the next action, so that every
  // action is issued at its trace time as the cases of reset_edges and
  // capture_resets need.
  // With +no_irq_service the host does not serve irq_n during the actions,
  // because capture_resets places its resets on single cycles and service
  // traffic ahead of a reset request moves it by a clk_sys cycle.
  const bool irq_service = std::strlen(context->commandArgsPlusMatch("no_irq_service")) == 0;
  auto run_serving = [&](int64_t until_ps) {
    if (!irq_service) {
      run_until(until_ps);
      return;
    }
    for (int64_t target = now; !finished && target < until_ps;) {
      target = std::min(until_ps, target + IrqService::kStepPs);
      run_until(target);
      if (finished) break;
      if (until_ps - now < IrqService::kQuietPs) continue;
      host_limit_ps = now + 100000000;
      if (irq.mask_due(now)) write_register(kRegisterIrqMask, irq.take_mask());
      if (irq.service_due(now)) {
        write_register(kRegisterIrqStatus, read_register(kRegisterIrqStatus));
        if (irq.served(now)) write_register(kRegisterIrqMask, irq.mask());
      }
    }
  };

  // With +irq_at_reset the host serves the interrupt just ahead of each reset
  // request and in the first access after its release, whatever the pin.
  const bool irq_at_reset = std::strlen(context->commandArgsPlusMatch("irq_at_reset")) > 0;
  int reset_requests = 0;
  auto serve_at_reset = [&](int domain, bool before) {
    EdgeService service;
    service.domain = domain;
    service.before = before;
    service.time_ps = now;
    service.status = read_register(kRegisterIrqStatus);
    if (!before && domain == 3) service.mask = read_register(kRegisterIrqMask);
    write_register(kRegisterIrqStatus, service.status);
    if (!before && domain == 3) write_register(kRegisterIrqMask, irq.take_mask());
    g_edge_services.push_back(service);
  };

  // trace events that the host carries out, in time order
  std::vector<const TraceEvent*> actions;
  for (const TraceEvent& event : trace.events)
    if (event.kind == "reset" || event.kind == "window" || event.kind == "drain" || event.kind == "select")
      actions.push_back(&event);
  std::stable_sort(actions.begin(), actions.end(),
                   [](const TraceEvent* a, const TraceEvent* b) { return a->time_ns < b->time_ns; });

  for (const TraceEvent* action : actions) {
    run_serving(action->time_ns * 1000);
    if (finished) break;
    host_limit_ps = now + 100000000;
    if (action->kind == "reset") {
      int bit = action->argument == "rx_a" ? 0 : action->argument == "rx_b" ? 1 : action->argument == "dec" ? 2 : 3;
      // A clk_sys reset stops the HyperRAM bus at once, so the model takes a
      // cut transaction as an abort while that reset lasts.
      if (irq_at_reset) serve_at_reset(bit, true);
      ++reset_requests;
      if (bit == 3) hyperram.set_abort_allowed(true);
      int id = qspi.write(kRegisterResetRequest, {1u << bit});
      wait_for(id);
      if (bit == 3) irq.sys_reset(now);
      obs.resets.push_back({now, now + kResetPulsePs, bit});
      host_lines.push_back("reset " + ns_text(now) + " " + action->argument);
      // The first access after the release. The request holds the domain
      // for 1 µs after the write reaches the register, and a transaction that
      // starts while clk_sys is in reset is ignored as a whole.
      if (first_cycle) {
        release_cases.after_request(bit, now, qspi, hooks);
        hyperram.set_abort_allowed(false);
        continue;
      }
      run_until(now + kResetPulsePs + kResetReleaseMarginPs);
      hyperram.set_abort_allowed(false);
      if (irq_at_reset) serve_at_reset(bit, false);
      read_register(kRegisterStatus);
    } else if (action->kind == "window") {
      int histogram = std::atoi(action->arguments[0].c_str());
      uint32_t offset = uint32_t(std::atoi(action->arguments[1].c_str()));
      uint32_t shift = uint32_t(std::atoi(action->arguments[2].c_str()));
      write_register(uint16_t(kRegisterHistOffset + 0x10 * histogram), offset);
      write_register(uint16_t(kRegisterHistShift + 0x10 * histogram), shift);
      host_lines.push_back("window " + ns_text(now) + " " + std::to_string(histogram) + " " +
                           std::to_string(offset) + " " + std::to_string(shift));
    } else if (action->kind == "select") {
      uint32_t code = uint32_t(std::atoi(action->argument.c_str()));
      write_register(kRegisterCodeSelect, code);
      host_lines.push_back("select " + ns_text(now) + " " + std::to_string(code));
    } else {
      write_register(kRegisterStatsControl, 0x3);
      host_lines.push_back("drain " + ns_text(now));
    }
  }
  // Without the service the mask is written once, after the last action,
  // so that the pin is still checked against its sources.
  if (!irq_service && !finished) write_register(kRegisterIrqMask, IrqService::kMaskAll);
  run_serving(end_ps);

  // readout: drain, totals, registers and records
  host_limit_ps = now + 400000000000LL;
  std::vector<std::string> readout_lines;

  // The readout's clk_dec reset clears OVERRULED_COUNT, so the count for the
  // testbench's own check is read before it.
  int64_t overruled_read_ps = -1;
  uint32_t overruled_count = 0;
  if (!finished) {
    overruled_count = read_register(kRegisterOverruledCount);
    overruled_read_ps = now;
    host_lines.push_back("readout " + ns_text(now));
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", overruled_count);
    readout_lines.push_back(std::string("register OVERRULED_COUNT ") + text);
    std::snprintf(text, sizeof text, "0x%08X", read_register(kRegisterModOverruledCount));
    readout_lines.push_back(std::string("register MOD_OVERRULED_COUNT ") + text);
  }

  // A clk_dec reset first, so that no statistics event arises during the
  // readout; the frames already announced still leave.
  if (!finished) {
    int id = qspi.write(kRegisterResetRequest, {1u << 2});
    wait_for(id);
    obs.resets.push_back({now, now + kResetPulsePs, 2});
    host_lines.push_back("reset " + ns_text(now) + " dec");
    run_until(now + kResetPulsePs);
  }
  if (!finished && poll(kRegisterStatus, kStatusHramReady, kStatusHramReady, 5000000000LL, "HRAM_READY")) {
    write_register(kRegisterStatsControl, 0x3);
    host_lines.push_back("drain " + ns_text(now));
    run_until(now + 1000000);
    poll(kRegisterStatsStatus, 0x1, 0x0, 50000000000LL, "DRAIN_BUSY clear");

    auto block_read = [&](uint32_t byte_address, int words) -> std::vector<uint32_t> {
      write_register(kRegisterHramAddress, byte_address);
      write_register(kRegisterHramLength, uint32_t(words));
      write_register(kRegisterHramCommand, kHramBlockRead);
      poll(kRegisterHramCommand, kHramBusy, 0, 1000000000LL, "HRAM_COMMAND.BUSY clear");
      return read_registers(kHramBuffer, words);
    };

    static const int kBins[6] = {16, 16, 16, 8, 64, 32};
    for (int h = 0; h < 6 && !finished; ++h) {
      std::vector<uint32_t> totals = block_read(0x600000u + 0x100u * uint32_t(h), kBins[h]);
      for (int b = 0; b < kBins[h]; ++b)
        readout_lines.push_back("total " + std::to_string(h) + " " + std::to_string(b) + " " +
                                std::to_string(totals[size_t(b)]));
    }

    struct Named {
      std::string name;
      uint16_t address;
    };
    std::vector<Named> registers;
    for (int h = 0; h < 6; ++h) {
      std::string index = "(" + std::to_string(h) + ")";
      registers.push_back({"HIST_OFFSET" + index, uint16_t(kRegisterHistOffset + 0x10 * h)});
      registers.push_back({"HIST_SHIFT" + index, uint16_t(kRegisterHistShift + 0x10 * h)});
      registers.push_back({"HIST_BINS" + index, uint16_t(kRegisterHistShift + 4 + 0x10 * h)});
    }
    registers.push_back({"VERSION", 0x004});
    registers.push_back({"QUALITY_CONTROL", 0x068});
    registers.push_back({"QUALITY_WINDOWS", 0x06C});
    registers.push_back({"QUALITY_A_W", 0x070});
    registers.push_back({"QUALITY_A_MIX", 0x074});
    registers.push_back({"QUALITY_B_W", 0x078});
    registers.push_back({"QUALITY_B_MIX", 0x07C});
    registers.push_back({"STATS_CONTROL", kRegisterStatsControl});
    registers.push_back({"STATS_STATUS", kRegisterStatsStatus});
    registers.push_back({"STATS_CODE_SELECT", kRegisterCodeSelect});
    registers.push_back({"CAPTURE_CONTROL", 0x190});
    registers.push_back({"CAPTURE_WRITE_INDEX", 0x194});
    registers.push_back({"CAPTURE_READ_INDEX", 0x198});
    registers.push_back({"CAPTURE_DROPPED_BUSY", 0x19C});
    registers.push_back({"CAPTURE_DROPPED_FULL", 0x1A0});
    registers.push_back({"CAPTURE_STATUS", 0x1A4});
    uint32_t write_index = 0;
    for (const Named& named : registers) {
      uint32_t value = read_register(named.address);
      if (named.name == "CAPTURE_WRITE_INDEX") write_index = value;
      char text[16];
      std::snprintf(text, sizeof text, "0x%08X", value);
      readout_lines.push_back("register " + named.name + " " + text);
    }

    for (uint32_t slot = 0; slot < write_index && slot < 2048 && !finished; ++slot) {
      std::string words;
      for (int first = 0; first < 736 && !finished; first += 64) {
        int count = std::min(64, 736 - first);
        std::vector<uint32_t> part = block_read(slot * 0xC00u + uint32_t(first) * 4u, count);
        for (uint32_t word : part) {
          char text[16];
          std::snprintf(text, sizeof text, "%08X", word);
          words += text;
        }
      }
      readout_lines.push_back("record " + std::to_string(slot) + " " + words);
    }
  }
  for (const std::string& error : qspi.errors()) obs.errors.push_back("QSPI driver: " + error);
  for (const std::string& error : hyperram.errors()) obs.errors.push_back("HyperRAM model: " + error);
  if (hyperram.error_count() > hyperram.errors().size())
    obs.errors.push_back("HyperRAM model: " + std::to_string(hyperram.error_count()) + " protocol errors in all");
  top->final();
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  std::printf("trace %s: %.1f us simulated in %.1f s, %zu descriptors, %zu jobs, %zu frames\n", trace.name.c_str(),
              now / 1e6, wall, obs.descs.size(), obs.jobs.size(), output.frames.size());
  std::printf("irq_n asserted %d times and released %d times, %d services\n", irq.assertions, irq.releases,
              irq.services);
  if (output.frames.size())
    std::printf("output eye: setup %.3f ns, hold %.3f ns at the least\n", output.min_setup_ps / 1000.0,
                output.min_hold_ps / 1000.0);
  for (int b = 0; b < 2; ++b) {
    std::printf("branch %c lane skew:", "AB"[b]);
    for (double skew : link[b].lane_skew_ps) std::printf(" %+.0f", skew);
    std::printf(" ps\n");
    for (const std::string& note : link[b].notes) std::printf("note: %s\n", note.c_str());
    for (const std::string& error : link[b].errors) obs.errors.push_back("link source: " + error);
  }

#if VM_COVERAGE
  if (!options.coverage.empty()) context->coveragep()->write(options.coverage.c_str());
#endif

  // observations, checks and the model comparison
  std::string observed = options.directory + "/observed.txt";
  std::string expected = options.directory + "/expected.txt";
  write_observations(observed, obs, output, host_lines, readout_lines, observed_until_ps);

  RunRecord run;
  run.trace = &trace;
  run.sent[0] = &link[0].sent;
  run.sent[1] = &link[1].sent;
  run.observations = &obs;
  run.output = &output;
  run.end_ps = now;
  run.overruled_read_ps = overruled_read_ps;
  run.overruled_count = overruled_count;
  std::string table_path = options.directory + "/timing.txt";
  FILE* table = std::fopen(table_path.c_str(), "w");
  if (table) std::fprintf(table, "#  seq   first bit ns  A pin time ns  error ns  vs RT ns rule   copies result profile change\n");
  std::vector<CheckResult> results = run_checks(run, table);
  const char* irq_plant = context->commandArgsPlusMatch("irq_plant=");
  results.push_back(check_irq(g_irq, now, irq_plant && *irq_plant ? irq_plant + std::strlen("+irq_plant=") : ""));
  for (const CheckResult& check : check_link(run, g_release)) results.push_back(check);
  if (std::strlen(context->commandArgsPlusMatch("rescued")) > 0) results.push_back(check_rescued(run));
  if (table) std::fclose(table);

  CheckResult model{"model expectation and comparison"};
  if (options.model_command.empty() || options.compare_command.empty()) {
    ++model.failed;
    model.messages.push_back("no model or compare command given, so the comparison did not run");
  } else {
    int status = run_command("model", options.model_command, options, observed, expected);
    if (status == 0) status = run_command("compare", options.compare_command, options, observed, expected);
    if (status == 0) ++model.passed;
    else {
      ++model.failed;
      model.messages.push_back("exit status " + std::to_string(status));
    }
  }
  release_cases.trace = &trace;
  if (first_cycle) results.push_back(release_cases.check(obs));
  if (std::strlen(context->commandArgsPlusMatch("capture_edges")) > 0) results.push_back(check_capture_edges(obs));
  if (std::strlen(context->commandArgsPlusMatch("announce_reset")) > 0)
    results.push_back(check_announce_reset(obs, output.frames));
  if (irq_at_reset) results.push_back(check_irq_at_reset(reset_requests));
  results.push_back(model);

  int passed = 0, failed = 0;
  for (const CheckResult& check : results) {
    std::printf("%-4s %-72s %6d passed %6d failed\n", check.failed ? "FAIL" : "ok", check.name.c_str(), check.passed,
                check.failed);
    size_t shown = 0;
    for (const std::string& message : check.messages)
      if (shown++ < 12) std::printf("     %s\n", message.c_str());
    if (check.messages.size() > 12) std::printf("     ... %zu more\n", check.messages.size() - 12);
    passed += check.passed;
    failed += check.failed;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
