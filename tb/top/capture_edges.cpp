// ============================================================================
// capture_edges.cpp
// Capture offers at the edges of domain resets
// ============================================================================

#include "capture_edges.h"

#include <cstdio>
#include <string>

#include "first_cycle.h"

namespace tb {

CaptureRecord g_capture;

namespace {

constexpr int kEnableLag = 6;             // clk_dec edges, as in tb_capture_observer
constexpr int64_t kSysPeriodPs = 10000;
constexpr int64_t kAfterReleasePs = 16 * kSysPeriodPs;

std::string us(int64_t ps) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f us", double(ps) / 1e6);
  return text;
}

const StatsEvent* event_of(const Observations& obs, uint16_t seq) {
  for (const StatsEvent& event : obs.stats_events)
    if (event.seq == int(seq)) return &event;
  return nullptr;
}

}  // namespace

CheckResult check_capture_edges(const Observations& obs) {
  CheckResult result{"capture offers at domain resets"};
  auto fail = [&](const std::string& message) {
    ++result.failed;
    result.messages.push_back(message);
  };
  auto pass = [&](const std::string& message) {
    ++result.passed;
    result.messages.push_back(message);
  };
  for (const std::string& error : g_release.port_errors) fail(error);

  // releases of the resets that the host requested
  std::vector<int64_t> sys_releases, dec_releases;
  for (const ResetEdge& edge : g_release.edges) {
    if (!edge.first_cycle || (edge.domain != 2 && edge.domain != 3)) continue;
    bool requested = false;
    for (const ResetPulse& pulse : obs.resets)
      requested = requested || (pulse.bit == edge.domain && pulse.start_ps < edge.time_ps);
    if (!requested) continue;
    (edge.domain == 3 ? sys_releases : dec_releases).push_back(edge.time_ps);
  }

  // offers refused because clk_sys is in reset or just out of it
  int in_reset = 0, after_release = 0;
  for (const CaptureOffer& offer : g_capture.offers) {
    if (offer.gated) continue;
    std::string name = "offer of codeword " + std::to_string(offer.seq) + " at " + us(offer.time_ps);
    bool during = offer.sys_reset && offer.disabled_cycles > kEnableLag;
    int64_t since = -1;
    for (int64_t release : sys_releases)
      if (release <= offer.time_ps && offer.time_ps - release < kAfterReleasePs) since = offer.time_ps - release;
    if (!during && since < 0) continue;
    std::string where = during ? "in a clk_sys reset" :
        std::to_string(since / kSysPeriodPs) + " clk_sys cycles after a clk_sys release";
    (during ? in_reset : after_release)++;
    const StatsEvent* event = event_of(obs, offer.seq);
    if (offer.taken)
      fail(name + " " + where + ": taken");
    else if (!event)
      fail(name + " " + where + ": refused, but its statistics event was not seen");
    else if (event->capture_dropped)
      fail(name + " " + where + ": refused, but its event reports the staging buffer busy");
    else
      pass(name + " " + where + ": refused, capture_dropped clear");
  }
  if (!in_reset) fail("no capture offer fell in a clk_sys reset");
  if (!after_release) fail("no capture offer fell in the first 16 clk_sys cycles after a clk_sys release");

  // the staging buffer at the start of a clk_sys reset
  int loading = 0, pending = 0;
  for (const SysResetStage& stage : g_capture.sys_resets) {
    if (!stage.busy) continue;
    (stage.loading ? loading : pending)++;
    result.messages.push_back("clk_sys reset at " + us(stage.time_ps) + " found the staging buffer " +
                              (stage.loading ? "loading" : "handed over"));
  }
  if (!loading) fail("no clk_sys reset found a capture load in progress");
  if (!pending) fail("no clk_sys reset found a record handed over and not released");

  // an offer in the first cycle of a clk_dec reset, and the first after each release
  int at_dec = 0;
  for (const CaptureOffer& offer : g_capture.offers) {
    if (!offer.dec_first) continue;
    ++at_dec;
    std::string name = "offer of codeword " + std::to_string(offer.seq) + " in the first cycle of a clk_dec reset";
    if (offer.taken)
      fail(name + ": taken");
    else
      pass(name + ": refused");
  }
  if (!at_dec) fail("no capture offer fell in the first cycle of a clk_dec reset");
  int after_dec = 0;
  for (int64_t release : dec_releases) {
    for (const CaptureOffer& offer : g_capture.offers) {
      if (offer.time_ps < release || offer.gated) continue;
      ++after_dec;
      std::string name = "first offer after the clk_dec release at " + us(release) + ", codeword " +
                         std::to_string(offer.seq) + ", " + us(offer.time_ps - release) + " later";
      if (offer.taken)
        pass(name + ": taken");
      else if (offer.busy || !offer.enable)
        result.messages.push_back(name + ": refused, the buffer " + (offer.busy ? "busy" : "disabled"));
      else
        fail(name + ": refused with the buffer free and enabled");
      break;
    }
  }
  if (!after_dec) fail("no capture offer followed a clk_dec release");
  return result;
}

}  // namespace tb

using tb::g_capture;

extern "C" void tb_capture_offer(int seq, int gated, int taken, int enable, int busy, int dec_reset, int dec_first,
                                 int sys_reset, int disabled_cycles) {
  tb::CaptureOffer offer;
  offer.time_ps = tb::now_ps();
  offer.seq = uint16_t(seq);
  offer.gated = gated != 0;
  offer.taken = taken != 0;
  offer.enable = enable != 0;
  offer.busy = busy != 0;
  offer.dec_reset = dec_reset != 0;
  offer.dec_first = dec_first != 0;
  offer.sys_reset = sys_reset != 0;
  offer.disabled_cycles = disabled_cycles;
  g_capture.offers.push_back(offer);
}

extern "C" void tb_capture_sys_reset(int busy, int loading) {
  g_capture.sys_resets.push_back({tb::now_ps(), busy != 0, loading != 0});
}
