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
#include "checks.h"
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

void write_observations(const std::string& path, const Observations& obs, const OutputMonitor& output) {
  std::ofstream out(path);
  out << "# observations of the top-level testbench\n";
  for (const DescEvent& desc : obs.descs)
    out << "desc " << (desc.branch == 1 ? 'B' : 'A') << ' ' << desc.seq << ' ' << desc.slot << ' '
        << int(desc.payload_ok) << ' ' << desc.stamp << ' ' << desc.syndrome_weight << ' ' << desc.magnitude_sum << ' '
        << desc.noise_weight << '\n';
  for (const JobEvent& job : obs.jobs)
    if (job.done_ps >= 0)
      out << "job " << job.seq << ' ' << job.attempt << ' ' << job.source << ' ' << job.limit << ' ' << job.iterations
          << ' ' << int(job.success) << '\n';
  for (const LlrFrame& frame : obs.llr_frames)
    out << "llrframe " << (frame.branch == 1 ? 'B' : 'A') << ' ' << frame.seq << ' ' << frame.llrs << '\n';
  for (const OutputFrame& frame : output.frames)
    out << "frame " << frame.seq << ' ' << int(frame.empty) << ' ' << frame.source << ' ' << int(frame.success) << ' '
        << frame.iterations << ' ' << frame.attempts << ' ' << frame.code << ' '
        << bits_to_hex(frame.payload.data(), 1920) << '\n';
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

  // reset requests, one pulse of 1 us per event
  for (const TraceEvent& event : trace.events) {
    if (event.kind != "reset") continue;
    int bit = event.argument == "rx_a" ? 0 : event.argument == "rx_b" ? 1 : event.argument == "dec" ? 2 : 3;
    obs.resets.push_back({event.time_ns * 1000, event.time_ns * 1000 + kResetPulsePs, bit});
  }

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

  top->ref_clk = 0;
  top->reset_n = 0;
  top->rxa_clk_p = 0;
  top->rxa_data_p = 0;
  top->rxb_clk_p = 0;
  top->rxb_data_p = 0;
  top->qspi_sclk = 0;
  top->qspi_cs_n = 1;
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
      top->eval();
      output.sample(now, top->txo_clk_p, top->txo_data_p & 1, (top->txo_data_p >> 1) & 1);
      if (context->gotFinish()) {
        finished = true;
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

  run_until(end_ps);
  top->final();
  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  std::printf("trace %s: %.1f us simulated in %.1f s, %zu descriptors, %zu jobs, %zu frames\n", trace.name.c_str(),
              now / 1e6, wall, obs.descs.size(), obs.jobs.size(), output.frames.size());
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
  write_observations(observed, obs, output);

  RunRecord run;
  run.trace = &trace;
  run.sent[0] = &link[0].sent;
  run.sent[1] = &link[1].sent;
  run.observations = &obs;
  run.output = &output;
  run.end_ps = now;
  std::string table_path = options.directory + "/timing.txt";
  FILE* table = std::fopen(table_path.c_str(), "w");
  if (table) std::fprintf(table, "#  seq   first bit ns  A pin time ns  error ns  vs RT ns rule   copies\n");
  std::vector<CheckResult> results = run_checks(run, table);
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
