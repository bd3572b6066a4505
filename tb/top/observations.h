// ============================================================================
// observations.h
// Records written by the observers through DPI-C
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace tb {

struct DescEvent {
  int64_t time_ps = 0;
  int branch = -1;
  uint16_t seq = 0;
  int slot = 0;
  int code = 0;
  int modulation = 0;
  int next_modulation = 0;
  bool payload_ok = false;
  uint32_t stamp = 0;
  int syndrome_weight = 0;
  int magnitude_sum = 0;
  int noise_weight = 0;
};

struct JobEvent {
  int tag = 0;
  int source = 0;
  int slot_a = 0;
  int slot_b = 0;
  int limit = 0;
  int code = 0;
  int64_t accept_ps = 0;
  int64_t done_ps = -1;
  bool success = false;
  bool aborted = false;
  int iterations = 0;
  int hd_columns = 0;
  uint16_t seq = 0;
  int attempt = 0;
};

// LLRs of one frame that reached the demapper output
struct LlrFrame {
  int64_t time_ps = 0;
  int branch = -1;
  uint16_t seq = 0;
  int llrs = 0;
  int64_t first_ps = -1;
  int64_t last_ps = -1;
};

// Timed scheduler and controller lines of the observation
struct TimedEvent {
  int64_t time_ps = 0;
  std::string kind;  // pop, announce, ready
  int branch = -1;
  uint16_t seq = 0;
  int value = 0;
};

struct StatsEvent {
  int64_t time_ps = 0;
  int seq = -1;  // -1 when no codeword could be given to it
  int outcome = 0;
  int decoded = 0;
  int iterations = 0;
  int syndrome[2] = {-1, -1};
  int capture_dropped = 0;
  int code = 0;
};

// A queued job dropped at its cutoff before the decoder took it
struct DroppedJob {
  int64_t time_ps = 0;
  int tag = 0;
  uint16_t seq = 0;
  int attempt = 0;
};

struct TimeMark {
  int64_t time_ps;  // clk_sys edge at which value starts
  uint32_t value;
};

struct ResetPulse {
  int64_t start_ps;
  int64_t end_ps;
  int bit;  // 0 rx_a, 1 rx_b, 2 dec, 3 sys
};

// clk_dec edges at which the scheduler sampled its reset high, one run per reset
struct DecResetCycles {
  int64_t first_ps = 0;
  int64_t second_ps = -1;
  int64_t last_ps = 0;
};

struct Observations {
  std::vector<DescEvent> descs;
  std::vector<JobEvent> jobs;
  std::map<int, size_t> open_jobs;  // tag to index in jobs
  std::vector<LlrFrame> llr_frames;
  std::vector<TimedEvent> timed;
  std::vector<StatsEvent> stats_events;
  std::vector<DroppedJob> dropped_jobs;
  std::vector<int> final_seqs;
  std::vector<int> empty_seqs;
  long open_llr_frame[2] = {-1, -1};
  std::vector<TimeMark> marks;
  std::vector<ResetPulse> resets;
  std::vector<DecResetCycles> dec_reset_cycles;
  std::vector<std::string> errors;
  std::string branch_key[2];
  int latest_seq = -1;
  int entry_seq[16] = {-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};  // by table index
  int64_t abort_count = 0;
};

extern Observations g_observations;

int64_t now_ps();

}  // namespace tb
