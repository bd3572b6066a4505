// ============================================================================
// first_cycle.h
// Accesses placed at the release of each domain reset
// ============================================================================

#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "checks.h"
#include "observations.h"
#include "qspi_host.h"

namespace tb {

// domain 0 rx_a, 1 rx_b, 2 dec, 3 sys, as in RESET_REQUEST
struct ResetEdge {
  int64_t time_ps = 0;
  int domain = -1;
  bool first_cycle = false;  // else the synchronized request has just fallen
};

struct SelectFall {
  int64_t time_ps = 0;
  bool in_reset = false;
};

struct HramPortEvent {
  int64_t time_ps = 0;
  bool first_ready = false;
  bool rmw_request = false;
  bool rmw_taken = false;
  bool command_taken = false;
};

// second byte of the first sync word after the trainer aligned again
struct AlignedSync {
  int64_t time_ps = 0;
  int branch = -1;
  int cycle = 0;  // 1 when the sync word starts in the first aligned cycle
};

struct ReleaseRecord {
  std::vector<ResetEdge> edges;
  std::vector<AlignedSync> syncs;
  std::vector<SelectFall> selects;
  std::vector<HramPortEvent> hram;
  std::vector<std::string> port_errors;
  // run_until stops after the evaluation that reports an edge of this domain
  int watch_domain = -1;
  bool pause = false;
};

extern ReleaseRecord g_release;

// What the host session lends to the cases
struct HostHooks {
  std::function<void(int64_t)> run_until;
  std::function<int64_t()> now;
  std::function<bool()> finished;
  std::function<void(int)> wait_for;
  std::function<uint32_t(uint16_t)> read_register;
  std::function<void(uint16_t, uint32_t)> write_register;
};

class FirstCycleCases {
 public:
  // Called once the RESET_REQUEST write of the domain has ended. Returns
  // after the domain's first cycle out of reset and the access placed there.
  void after_request(int domain, int64_t request_ps, QspiHost& qspi, HostHooks& host);
  CheckResult check(const Observations& obs) const;

  const Trace* trace = nullptr;  // gives the modulation of the first frame after training

 private:
  struct Case {
    int domain = -1;
    int64_t request_ps = 0;
    int64_t due_ps = -1;    // synchronized request fell
    int64_t first_ps = -1;  // first edge that samples the reset low
    bool select_in_first = false;  // else in the last reset cycle
    int64_t select_ps = -1;
    bool select_in_reset = false;
    uint32_t command_after = 0;
  };

  int64_t wait_edge(int domain, bool first_cycle, int64_t after_ps, HostHooks& host);

  std::vector<Case> cases_;
  int sys_cases_ = 0;
  std::vector<std::string> errors_;
};

}  // namespace tb
