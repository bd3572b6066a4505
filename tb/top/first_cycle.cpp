// ============================================================================
// first_cycle.cpp
// Accesses placed at the release of each domain reset
// ============================================================================

#include "first_cycle.h"

#include <cstdio>
#include <string>

namespace tb {

ReleaseRecord g_release;

namespace {

constexpr uint16_t kRegisterHramCommand = 0x1BC;
constexpr int kHoldCycles = 4;  // HOLD_CYCLES of every reset_sync in the image
constexpr int64_t kEdgeLimitPs = 5000000;
constexpr int64_t kFrameSpanPs = 36000000;  // a QPSK frame of 3,466 bytes and the descriptor path
const char* const kDomainNames[4] = {"rx_a", "rx_b", "dec", "sys"};

int domain_of(const std::string& path) {
  if (path.find("sys_reset_sync") != std::string::npos) return 3;
  if (path.find("dec_reset_sync") != std::string::npos) return 2;
  if (path.find("rx_reset_synchronizer") == std::string::npos) return -1;
  const Observations& obs = g_observations;
  for (int b = 0; b < 2; ++b)
    if (!obs.branch_key[b].empty() && path.find(obs.branch_key[b]) != std::string::npos) return b;
  if (path.find(".branch_a.") != std::string::npos) return 0;
  if (path.find(".branch_b.") != std::string::npos) return 1;
  return -1;
}

std::string ns(int64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f ns", double(ps) / 1000.0);
  return text;
}

}  // namespace

int64_t FirstCycleCases::wait_edge(int domain, bool first_cycle, int64_t after_ps, HostHooks& host) {
  int64_t limit = host.now() + kEdgeLimitPs;
  g_release.watch_domain = domain;
  while (!host.finished() && host.now() < limit) {
    for (auto it = g_release.edges.rbegin(); it != g_release.edges.rend(); ++it) {
      if (it->time_ps <= after_ps) break;
      if (it->domain == domain && it->first_cycle == first_cycle) {
        g_release.watch_domain = -1;
        return it->time_ps;
      }
    }
    host.run_until(host.now() + 100000);
  }
  g_release.watch_domain = -1;
  return -1;
}

void FirstCycleCases::after_request(int domain, int64_t request_ps, QspiHost& qspi, HostHooks& host) {
  Case item;
  item.domain = domain;
  item.request_ps = request_ps;
  item.due_ps = wait_edge(domain, false, request_ps, host);

  if (domain == 3 && item.due_ps >= 0) {
    // CS_N reaches the target's logic two edges after it is sampled, so a
    // fall 2.5 periods after the due edge is first seen at the first edge out
    // of reset, and one 1.5 periods after it at the last edge in reset.
    // Alternate sys resets take the two cases.
    item.select_in_first = sys_cases_++ % 2 == 0;
    int64_t period = 10000;
    qspi.start_next_at(item.due_ps + (item.select_in_first ? 25 : 15) * period / 10);
    int id = qspi.write(kRegisterHramCommand, {kHramRead});
    item.first_ps = wait_edge(domain, true, item.due_ps, host);
    host.wait_for(id);
    for (const SelectFall& fall : g_release.selects)
      if (fall.time_ps > item.due_ps) {
        item.select_ps = fall.time_ps;
        item.select_in_reset = fall.in_reset;
        break;
      }
    item.command_after = host.read_register(kRegisterHramCommand);
    if (item.command_after & kHramOverrun) host.write_register(kRegisterHramCommand, kHramOverrun);
  } else if (item.due_ps >= 0) {
    item.first_ps = wait_edge(domain, true, item.due_ps, host);
  }
  cases_.push_back(item);
}

CheckResult FirstCycleCases::check(const Observations& obs) const {
  CheckResult result{"accesses in the first cycle after each domain reset"};
  auto fail = [&](const std::string& message) {
    ++result.failed;
    result.messages.push_back(message);
  };
  for (const std::string& error : g_release.port_errors) fail(error);
  if (cases_.empty()) fail("no domain reset was requested, so no case ran");
  int dec_cases = 0;
  int dec_waiting = 0;
  for (const Case& item : cases_) dec_cases += item.domain == 2;

  for (const Case& item : cases_) {
    std::string name = std::string(kDomainNames[item.domain]) + " reset requested at " + ns(item.request_ps);
    if (item.due_ps < 0 || item.first_ps < 0) {
      fail(name + ": release not observed");
      continue;
    }
    const int64_t period = (item.first_ps - item.due_ps) / (kHoldCycles + 1);

    if (item.domain == 3) {
      // QSPI write of HRAM_COMMAND placed at the release
      const char* where = item.select_in_first ? "first edge out of reset" : "last edge in reset";
      int64_t wanted = item.select_in_first ? item.first_ps : item.first_ps - period;
      if (item.select_ps < 0) {
        fail(name + ": no CS_N fall sampled after the release was due");
      } else if (item.select_ps != wanted || item.select_in_reset == item.select_in_first) {
        fail(name + ": CS_N sampled low at " + ns(item.select_ps) + ", not at the " + where + " (" + ns(wanted) + ")");
      } else {
        ++result.passed;
      }
      bool busy = item.command_after & kHramBusy;
      bool overrun = item.command_after & kHramOverrun;
      char text[160];
      if (!busy) {
        std::snprintf(text, sizeof text, ": HRAM_COMMAND reads 0x%08X after the release, BUSY clear", item.command_after);
        fail(name + text);
      } else if (overrun != item.select_in_first) {
        std::snprintf(text, sizeof text, ": CS_N sampled low at the %s, HRAM_COMMAND reads 0x%08X, so the write was %s",
                      where, item.command_after, overrun ? "served" : "ignored");
        fail(name + text);
      } else {
        ++result.passed;
        result.messages.push_back(name + ": CS_N sampled low at the " + where + ", write " +
                                  (overrun ? "served and refused as OVERRUN while BUSY" : "ignored"));
      }

      // The statistics flush asks only once hram_ready is high, so its
      // first request follows the ready cycle by its own pipeline.
      const HramPortEvent* ready = nullptr;
      const HramPortEvent* request = nullptr;
      for (const HramPortEvent& event : g_release.hram) {
        if (event.time_ps <= item.first_ps) continue;
        if (!ready) {
          if (event.first_ready) ready = &event;
          else continue;
        }
        if (event.rmw_request) {
          request = &event;
          break;
        }
      }
      if (!ready) {
        fail(name + ": hram_ready did not rise again");
      } else if (!request) {
        fail(name + ": no statistics RMW request after hram_ready rose");
      } else {
        long cycles = long((request->time_ps - ready->time_ps) / period);
        if (!request->rmw_taken) {
          fail(name + ": first statistics RMW request, " + std::to_string(cycles) +
               " cycles after the first ready cycle, not taken at once");
        } else {
          ++result.passed;
          result.messages.push_back(name + ": first statistics RMW request taken at once, " + std::to_string(cycles) +
                                    " cycles after the first ready cycle");
        }
      }
    } else if (item.domain == 2) {
      // A descriptor pushed while the scheduler was in reset, and early
      // enough to cross, waits for the first edge out of reset.
      bool waiting = false;
      for (const DescEvent& desc : obs.descs)
        if (desc.time_ps > item.request_ps + 100000 && desc.time_ps < item.first_ps - 6 * period) waiting = true;
      bool popped = false;
      for (const TimedEvent& event : obs.timed)
        if (event.kind == "pop" && event.time_ps == item.first_ps) popped = true;
      if (waiting) ++dec_waiting;
      if (waiting && !popped) {
        fail(name + ": a descriptor waited through the reset and was not popped at the first edge out of reset, " +
             ns(item.first_ps));
      } else if (waiting) {
        ++result.passed;
        result.messages.push_back(name + ": waiting descriptor popped at the first edge out of reset, " +
                                  ns(item.first_ps));
      } else {
        result.messages.push_back(name + ": no descriptor waited through the reset");
      }
    }
  }
  if (dec_cases && !dec_waiting) fail("no dec reset found a descriptor waiting at its release");

  // Receive resets: the frame cut by the request and the first frame that
  // the framer can take after training.
  for (const Case& item : cases_) {
    if (item.domain > 1 || item.first_ps < 0) continue;
    const int branch = item.domain;
    std::string name = std::string(kDomainNames[branch]) + " reset requested at " + ns(item.request_ps);
    auto descriptor_of = [&](uint16_t seq, int64_t after_ps) {
      for (const DescEvent& desc : obs.descs)
        if (desc.branch == branch && desc.seq == seq && desc.time_ps > after_ps) return true;
      return false;
    };
    const LlrFrame* cut = nullptr;
    for (const LlrFrame& frame : obs.llr_frames)
      if (frame.branch == branch && frame.time_ps < item.request_ps && frame.time_ps > item.request_ps - kFrameSpanPs)
        cut = &frame;
    if (!cut || descriptor_of(cut->seq, item.request_ps - kFrameSpanPs - 1)) {
      bool whole = cut && descriptor_of(cut->seq, item.request_ps);
      if (!cut) fail(name + ": no frame was in flight when the reset was requested");
      else if (whole) fail(name + ": frame " + std::to_string(cut->seq) + " in flight at the request gave a descriptor");
      else fail(name + ": frame " + std::to_string(cut->seq) + " ended before the request, so none was cut");
    } else {
      ++result.passed;
      result.messages.push_back(name + ": frame " + std::to_string(cut->seq) + " cut by the reset gave no descriptor");
    }

    const AlignedSync* sync = nullptr;
    for (const AlignedSync& seen : g_release.syncs)
      if (seen.branch == branch && seen.time_ps > item.first_ps) {
        sync = &seen;
        break;
      }
    if (!sync) {
      fail(name + ": no sync word after training");
      continue;
    }
    const DescEvent* first = nullptr;
    for (const DescEvent& desc : obs.descs)
      if (desc.branch == branch && desc.time_ps > sync->time_ps) {
        first = &desc;
        break;
      }
    const int64_t train_ps = sync->time_ps - item.first_ps;
    std::string where = "sync word starting " + std::to_string(sync->cycle - 1) + " cycles after training, " +
                        ns(train_ps) + " after the release";
    // The trainer aligns only after a run of idle bytes, so the first sync
    // word lies one frame gap later at most, 278 bytes at 256-QAM and
    // 1,142 at QPSK.
    int gap_cycles = 1152 - 874;
    if (first && trace)
      for (const CodewordRecord& record : trace->records)
        if (record.seq == first->seq) {
          int modulation = record.branch[branch].modulation;
          gap_cycles = int(period_ns(modulation) / 10) - frame_bytes(modulation);
        }
    if (sync->cycle < 1 || sync->cycle > gap_cycles)
      fail(name + ": first " + where + ", beyond the frame gap");
    if (!first || first->time_ps - sync->time_ps > kFrameSpanPs) {
      fail(name + ": the frame of the first " + where + " gave no descriptor");
    } else {
      ++result.passed;
      result.messages.push_back(name + ": frame " + std::to_string(first->seq) + " of the first " + where +
                                " accepted");
    }
  }
  return result;
}

}  // namespace tb

using tb::g_release;

extern "C" void tb_reset_edge(const char* path, int first_cycle) {
  tb::ResetEdge edge;
  edge.time_ps = tb::now_ps();
  edge.domain = tb::domain_of(path);
  edge.first_cycle = first_cycle != 0;
  if (edge.domain < 0) {
    g_release.port_errors.push_back(std::string("reset release from ") + path + " cannot be given a domain");
    return;
  }
  g_release.edges.push_back(edge);
  if (edge.domain == g_release.watch_domain) g_release.pause = true;
}

extern "C" void tb_select_fall(int in_reset) { g_release.selects.push_back({tb::now_ps(), in_reset != 0}); }

extern "C" void tb_hram_port(int first_ready, int rmw_request, int rmw_taken, int command) {
  g_release.hram.push_back({tb::now_ps(), first_ready != 0, rmw_request != 0, rmw_taken != 0, command != 0});
}

extern "C" void tb_port_error(const char* text) {
  if (g_release.port_errors.size() < 20) g_release.port_errors.push_back(std::string(text) + " at " + tb::ns(tb::now_ps()));
}

extern "C" void tb_framer_aligned(const char* path, int sync_cycle) {
  std::string text = path;
  int branch = text.find(".branch_a.") != std::string::npos ? 0 : text.find(".branch_b.") != std::string::npos ? 1 : -1;
  if (branch < 0) {
    g_release.port_errors.push_back(std::string("framer at ") + text + " cannot be given a branch");
    return;
  }
  g_release.syncs.push_back({tb::now_ps(), branch, sync_cycle});
}
