// ============================================================================
// observations.cpp
// DPI-C functions behind the observers and the reset sequencer
// ============================================================================

#include "observations.h"

#include <algorithm>
#include <cctype>
#include <string>

#include "verilated.h"

namespace tb {

Observations g_observations;

int64_t now_ps() { return int64_t(Verilated::threadContextp()->time()); }

namespace {

std::string lower(std::string text) {
  for (char& c : text) c = char(std::tolower(static_cast<unsigned char>(c)));
  return text;
}

// The observer sits one level below rx_branch, so the instance name of the
// branch is the second-last path element.
int branch_of(const std::string& path) {
  Observations& obs = g_observations;
  for (int b = 0; b < 2; ++b)
    if (!obs.branch_key[b].empty() && path.find(obs.branch_key[b]) != std::string::npos) return b;
  if (path.find(".branch_a.") != std::string::npos) return 0;
  if (path.find(".branch_b.") != std::string::npos) return 1;
  std::string name = path;
  size_t last = name.rfind('.');
  if (last != std::string::npos) name = name.substr(0, last);
  size_t previous = name.rfind('.');
  if (previous != std::string::npos) name = name.substr(previous + 1);
  name = lower(name);
  while (!name.empty() && (std::isdigit(static_cast<unsigned char>(name.back())) || name.back() == ']' ||
                           name.back() == '['))
    name.pop_back();
  if (name.size() >= 1 && name.back() == 'a') return 0;
  if (name.size() >= 1 && name.back() == 'b') return 1;
  return -1;
}

int extend_seq(int tag_seq) {
  int latest = g_observations.latest_seq;
  if (latest < 0) return tag_seq;
  // the codeword lies at most 48 sequence numbers behind the newest descriptor
  int base = latest - 48;
  return (base + ((tag_seq - base) & 63)) & 0xffff;
}

// A job's tag holds its table entry's index, which follows the sequence
// number less the scheduler's local offset, so the number comes from the
// entry's creation.
int job_seq(int tag) {
  int entry = g_observations.entry_seq[tag & 15];
  return entry >= 0 ? entry : extend_seq(tag & 63);
}

}  // namespace

}  // namespace tb

using tb::g_observations;

extern "C" int tb_reset_request() {
  int64_t now = tb::now_ps();
  int request = 0;
  for (const tb::ResetPulse& pulse : g_observations.resets)
    if (now >= pulse.start_ps && now < pulse.end_ps) request |= 1 << pulse.bit;
  return request;
}

extern "C" void tb_time_mark(int value) {
  g_observations.marks.push_back({tb::now_ps(), uint32_t(value + 1) & 0xffffff});
}

extern "C" void tb_desc_push(const char* path, int seq, int slot, int code, int modulation, int next_modulation,
                             int payload_ok, int stamp, int syndrome_weight, int magnitude_sum, int noise_weight) {
  tb::DescEvent event;
  event.time_ps = tb::now_ps();
  event.branch = tb::branch_of(path);
  event.seq = uint16_t(seq);
  event.slot = slot;
  event.code = code;
  event.modulation = modulation;
  event.next_modulation = next_modulation;
  event.payload_ok = payload_ok != 0;
  event.stamp = uint32_t(stamp) & 0xffffff;
  event.syndrome_weight = syndrome_weight;
  event.magnitude_sum = magnitude_sum;
  event.noise_weight = noise_weight;
  if (event.branch < 0)
    g_observations.errors.push_back(std::string("descriptor from ") + path +
                                    " cannot be given a branch (set +branch_a= and +branch_b=)");
  g_observations.descs.push_back(event);
  int latest = g_observations.latest_seq;
  if (latest < 0 || (((seq - latest) & 0xffff) != 0 && ((seq - latest) & 0xffff) < 32768))
    g_observations.latest_seq = seq & 0xffff;
}

extern "C" void tb_llr_frame(const char* path, int seq) {
  tb::LlrFrame frame;
  frame.time_ps = tb::now_ps();
  frame.branch = tb::branch_of(path);
  frame.seq = uint16_t(seq);
  if (frame.branch < 0) {
    g_observations.errors.push_back(std::string("frame from ") + path + " cannot be given a branch");
    return;
  }
  g_observations.llr_frames.push_back(frame);
  g_observations.open_llr_frame[frame.branch] = g_observations.llr_frames.size() - 1;
}

extern "C" void tb_llr_symbol(const char* path) {
  int branch = tb::branch_of(path);
  if (branch < 0) {
    g_observations.errors.push_back(std::string("LLRs from ") + path + " cannot be given a branch");
    return;
  }
  long open = g_observations.open_llr_frame[branch];
  if (open < 0) {
    g_observations.errors.push_back(std::string("LLRs from ") + path + " before any frame began");
    return;
  }
  tb::LlrFrame& frame = g_observations.llr_frames[size_t(open)];
  frame.llrs += 8;
  if (frame.first_ps < 0) frame.first_ps = tb::now_ps();
  frame.last_ps = tb::now_ps();
}

extern "C" void tb_sched_reset() {
  // A gap of more than four clk_dec periods starts a new reset.
  int64_t now = tb::now_ps();
  auto& cycles = g_observations.dec_reset_cycles;
  if (cycles.empty() || now - cycles.back().last_ps > 60000) {
    cycles.push_back({now, -1, now});
  } else {
    if (cycles.back().second_ps < 0) cycles.back().second_ps = now;
    cycles.back().last_ps = now;
  }
  g_observations.final_seqs.clear();
  g_observations.empty_seqs.clear();
  // the decoder shares the reset, so a job in flight never finishes
  g_observations.open_jobs.clear();
}

extern "C" void tb_sched_pop(int branch, int seq) {
  tb::TimedEvent event;
  event.time_ps = tb::now_ps();
  event.kind = "pop";
  event.branch = branch;
  event.seq = uint16_t(seq);
  g_observations.timed.push_back(event);
}

extern "C" void tb_sched_announce(int seq, int empty) {
  tb::TimedEvent event;
  event.time_ps = tb::now_ps();
  event.kind = "announce";
  event.seq = uint16_t(seq);
  event.value = empty;
  g_observations.timed.push_back(event);
  if (empty) g_observations.empty_seqs.push_back(seq);
}

extern "C" void tb_sched_final(int seq) { g_observations.final_seqs.push_back(seq); }

extern "C" void tb_sched_create(int index, int seq) { g_observations.entry_seq[index & 15] = seq; }

extern "C" void tb_sched_drop(int tag) {
  tb::DroppedJob job;
  job.time_ps = tb::now_ps();
  job.tag = tag;
  job.attempt = (tag >> 6) & 3;
  job.seq = uint16_t(tb::job_seq(tag));
  g_observations.dropped_jobs.push_back(job);
}

// A data event belongs to the oldest final result not yet reported, and an
// empty event to the oldest empty frame announced without its event.
extern "C" void tb_sched_event(int outcome, int decoded, int iterations, int syndrome_a, int syndrome_b,
                               int capture_dropped, int code) {
  tb::StatsEvent event;
  event.time_ps = tb::now_ps();
  event.outcome = outcome;
  event.decoded = decoded;
  event.iterations = iterations;
  event.syndrome[0] = syndrome_a;
  event.syndrome[1] = syndrome_b;
  event.capture_dropped = capture_dropped;
  event.code = code;
  std::vector<int>& source = outcome == 4 ? g_observations.empty_seqs : g_observations.final_seqs;
  if (source.empty()) {
    g_observations.errors.push_back("statistics event with outcome " + std::to_string(outcome) +
                                    " and no codeword to give it to");
  } else {
    event.seq = source.front();
    source.erase(source.begin());
  }
  g_observations.stats_events.push_back(event);
}

extern "C" void tb_hram_ready() {
  tb::TimedEvent event;
  event.time_ps = tb::now_ps();
  event.kind = "ready";
  g_observations.timed.push_back(event);
}

extern "C" void tb_job_accept(int tag, int source, int slot_a, int slot_b, int limit, int code) {
  tb::JobEvent job;
  job.tag = tag;
  job.source = source;
  job.slot_a = slot_a;
  job.slot_b = slot_b;
  job.limit = limit;
  job.code = code;
  job.accept_ps = tb::now_ps();
  job.attempt = (tag >> 6) & 3;
  job.seq = uint16_t(tb::job_seq(tag));
  if (g_observations.open_jobs.count(tag))
    g_observations.errors.push_back("job tag " + std::to_string(tag) + " accepted while still in flight");
  g_observations.open_jobs[tag] = g_observations.jobs.size();
  g_observations.jobs.push_back(job);
}

extern "C" void tb_job_abort(int tag) {
  (void)tag;
  ++g_observations.abort_count;
}

extern "C" void tb_job_done(int tag, int success, int aborted, int iterations) {
  auto found = g_observations.open_jobs.find(tag);
  if (found == g_observations.open_jobs.end()) {
    g_observations.errors.push_back("done for job tag " + std::to_string(tag) + " that is not in flight");
    return;
  }
  tb::JobEvent& job = g_observations.jobs[found->second];
  job.done_ps = tb::now_ps();
  job.success = success != 0;
  job.aborted = aborted != 0;
  job.iterations = iterations;
  g_observations.open_jobs.erase(found);
}

extern "C" void tb_job_hard_decision(int tag, int column) {
  (void)column;
  for (auto it = g_observations.jobs.rbegin(); it != g_observations.jobs.rend(); ++it)
    if (it->tag == tag && it->done_ps >= 0) {
      ++it->hd_columns;
      return;
    }
}
