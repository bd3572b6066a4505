// ============================================================================
// decoder_smoke.cpp
// Decoder smoke bench and cycle-model measurement
// ============================================================================

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <vector>

#include "Vldpc_decoder.h"
#include "Vldpc_decoder___024root.h"
#include "reference.h"
#include "verilated.h"

namespace {

using namespace decoder_reference;

constexpr int kSlots       = 21;
constexpr int kReadLatency = 3;

int g_passed = 0;
int g_failed = 0;

void check(bool condition, const char* message, long a = 0, long b = 0) {
  if (condition) {
    ++g_passed;
    return;
  }
  ++g_failed;
  if (g_failed <= 20) std::printf("FAIL %s (%ld, %ld)\n", message, a, b);
}

struct Job {
  int code = kRate56, tag = 0, source = 0, slot_a = 0, slot_b = 0, limit = 8;
  long abort_after = -1;
  std::array<int8_t, kCodewordBits> llr[2];
  DecodeResult expected;
  long accepted = -1, done_cycle = -1;
  bool done = false, aborted = false, success = false, lost = false, cut = false, nonzero = false;
  int iterations = 0, columns = 0;
  std::array<uint8_t, kMaxInfoBits> bits{};
};

struct Read {
  long due;
  int source, slot_a, slot_b, column;
};

// ----------------------------------------------------------------------------
// harness
// ----------------------------------------------------------------------------
class Bench {
 public:
  explicit Bench(VerilatedContext* context, uint64_t seed) : dut_(new Vldpc_decoder(context)), rng_(seed) {}
  ~Bench() { dut_->final(); }

  long cycle = 0;
  long issue_cycles = 0;
  long writeback_cycles = 0;
  std::vector<char> idle;
  std::vector<std::pair<long, long>> done_marks;
  int max_in_flight = 0;
  std::deque<Job*> queue;

  Job* make_job(int code, double sigma, int limit, int source) {
    auto job = std::make_unique<Job>();
    job->code = code;
    job->tag = next_tag_;
    next_tag_ = (next_tag_ + 1) & 0xff;
    job->slot_a = next_slot_;
    job->slot_b = (next_slot_ + 8) % kSlots;
    next_slot_ = (next_slot_ + 1) % kSlots;
    job->source = source;
    job->limit = limit;

    // BPSK-like copies of an encoded word, amplitude 4, clipped to 5 bits
    std::array<uint8_t, kMaxInfoBits> info{};
    for (int k = 0; k < info_columns(code) * kZ; ++k) info[k] = rng_() & 1;
    std::array<uint8_t, kCodewordBits> word{};
    encode(code, info.data(), word.data());
    std::normal_distribution<double> noise(0.0, sigma);
    for (int branch = 0; branch < 2; ++branch)
      for (int k = 0; k < kCodewordBits; ++k) {
        int value = (int)std::lround((word[k] ? -4.0 : 4.0) + noise(rng_));
        job->llr[branch][k] = (int8_t)std::max(-15, std::min(15, value));
      }
    std::array<int8_t, kCodewordBits> input{};
    for (int k = 0; k < kCodewordBits; ++k) input[k] = (int8_t)source_llr(*job, k);
    job->expected = decode(code, input.data(), limit);
    jobs_.push_back(std::move(job));
    return jobs_.back().get();
  }

  // A reset drops every job in flight. The queue keeps offering its head, so
  // a job is offered in the first cycle after the reset ends.
  void reset(int cycles = 5) {
    dut_->clk = 0;
    dut_->reset = 1;
    for (int i = 0; i < cycles; ++i) {
      tick();
      check(!dut_->job_ready && !dut_->done_valid && !dut_->hd_valid && !dut_->chan_rd_en, "outputs quiet in reset",
            cycle);
    }
    for (Job* job : in_flight_) job->lost = true;
    if (hd_job_) hd_job_->cut = true;
    in_flight_.clear();
    hd_job_ = nullptr;
    dut_->reset = 0;
  }

  void tick() {
    drive();
    dut_->eval();
    bool accept = dut_->job_valid && dut_->job_ready;
    if (dut_->chan_rd_en)
      reads_.push_back({cycle + kReadLatency, dut_->chan_rd_source, dut_->chan_rd_slot_a, dut_->chan_rd_slot_b,
                        dut_->chan_rd_column});
    if (dut_->rootp->ldpc_decoder__DOT__control__DOT__valid_s0) ++issue_cycles;
    idle.push_back(!dut_->rootp->ldpc_decoder__DOT__control__DOT__valid_s0);
    if (dut_->rootp->ldpc_decoder__DOT__control__DOT__run_valid_wm1) ++writeback_cycles;

    dut_->clk = 1;
    dut_->eval();
    ++cycle;
    if (accept) take_job();
    if (dut_->done_valid) finish_job();
    if (dut_->hd_valid) take_column();
    dut_->clk = 0;
    dut_->eval();
  }

  void drain(long limit) {
    long start = cycle;
    while ((!queue.empty() || !in_flight_.empty() || hd_job_) && cycle - start < limit) tick();
    for (int i = 0; i < 40; ++i) tick();
    check(queue.empty() && in_flight_.empty(), "decoder idle in time", cycle - start, limit);
  }

  void verify(const Job& job) {
    if (job.lost) return check(!job.done, "done of a job dropped by reset", job.tag);
    if (job.cut) return check(job.done, "readout cut by reset", job.tag);
    if (!job.done) return check(false, "job without done", job.tag);
    check(job.columns == info_columns(job.code), "hard-decision columns", job.tag, job.columns);
    if (job.aborted) {
      check(!job.nonzero, "bits of an aborted job", job.tag);
      return check(job.abort_after >= 0 && !job.success, "unexpected abort", job.tag);
    }
    int wrong = 0;
    for (int k = 0; k < info_columns(job.code) * kZ; ++k) wrong += job.bits[k] != job.expected.bits[k];
    check(wrong == 0, "decoded bits differ", job.tag, wrong);
    check(job.iterations == job.expected.iterations, "iterations differ", job.iterations, job.expected.iterations);
    check(job.success == job.expected.success, "success differs", job.tag, job.success);
  }

 private:
  std::unique_ptr<Vldpc_decoder> dut_;
  std::mt19937_64 rng_;
  std::vector<std::unique_ptr<Job>> jobs_;
  std::vector<Job*> in_flight_;
  std::deque<Read> reads_;
  int8_t bank_[2][kSlots][kCodewordBits]{};
  int next_tag_ = 0;
  int next_slot_ = 0;
  Job* hd_job_ = nullptr;
  int hd_next_ = 0;
  long hd_expected_cycle_ = 0;

  static int source_llr(const Job& job, int bit) {
    int a = job.llr[0][bit], b = job.llr[1][bit];
    return job.source == 0 ? a : job.source == 1 ? b : a + b;
  }

  void drive() {
    if (!queue.empty()) {
      Job* job = queue.front();
      dut_->job_valid = 1;
      dut_->job_tag = job->tag;
      dut_->job_source = job->source;
      dut_->job_slot_a = job->slot_a;
      dut_->job_slot_b = job->slot_b;
      dut_->job_iter_limit = job->limit;
      dut_->job_code = job->code;
    } else {
      dut_->job_valid = 0;
      dut_->job_tag = rng_() & 0xff;
      dut_->job_iter_limit = rng_() & 0xf;
      dut_->job_code = rng_() & 0xf;
    }

    dut_->abort_valid = 0;
    dut_->abort_tag = rng_() & 0xff;
    for (Job* job : in_flight_)
      if (job->abort_after >= 0 && cycle == job->accepted + job->abort_after) {
        dut_->abort_valid = 1;
        dut_->abort_tag = job->tag;
      }

    // the channel word due now, random bits otherwise
    if (!reads_.empty() && reads_.front().due == cycle) {
      Read read = reads_.front();
      reads_.pop_front();
      for (int word = 0; word < 18; ++word) dut_->chan_rd_llr[word] = 0;
      for (int j = 0; j < kZ; ++j) {
        int bit = read.column * kZ + j;
        int a = bank_[0][read.slot_a][bit], b = bank_[1][read.slot_b][bit];
        uint32_t field = (uint32_t)(read.source == 0 ? a : read.source == 1 ? b : a + b) & 0x3f;
        int position = 6 * j;
        dut_->chan_rd_llr[position / 32] |= field << (position % 32);
        if (position % 32 > 26) dut_->chan_rd_llr[position / 32 + 1] |= field >> (32 - position % 32);
      }
    } else {
      for (int word = 0; word < 18; ++word) dut_->chan_rd_llr[word] = (uint32_t)rng_();
    }
  }

  void take_job() {
    Job* job = queue.front();
    queue.pop_front();
    job->accepted = cycle;
    std::copy(job->llr[0].begin(), job->llr[0].end(), bank_[0][job->slot_a]);
    std::copy(job->llr[1].begin(), job->llr[1].end(), bank_[1][job->slot_b]);
    in_flight_.push_back(job);
    max_in_flight = std::max<int>(max_in_flight, in_flight_.size());
  }

  void finish_job() {
    auto found = std::find_if(in_flight_.begin(), in_flight_.end(),
                              [&](Job* job) { return job->tag == dut_->done_tag; });
    check(found != in_flight_.end(), "done for a tag not in flight", dut_->done_tag);
    check(hd_job_ == nullptr, "done while hard decisions are due", dut_->done_tag);
    if (found == in_flight_.end()) return;
    Job* job = *found;
    in_flight_.erase(found);
    job->done = true;
    job->done_cycle = cycle;
    done_marks.emplace_back(cycle, writeback_cycles);
    job->aborted = dut_->done_aborted;
    job->success = dut_->done_success;
    job->iterations = dut_->done_iterations;
    hd_job_ = job;
    hd_next_ = 0;
    hd_expected_cycle_ = cycle + 1;
  }

  void take_column() {
    check(hd_job_ && dut_->hd_tag == hd_job_->tag, "hard decisions without a done", dut_->hd_tag);
    if (!hd_job_) return;
    check(dut_->hd_column == hd_next_ && cycle == hd_expected_cycle_, "hard-decision column order", dut_->hd_column,
          cycle - hd_expected_cycle_);
    for (int j = 0; j < kZ; ++j) {
      int bit = (dut_->hd_bits[j / 32] >> (j % 32)) & 1;
      hd_job_->bits[(dut_->hd_column % kMaxInfoColumns) * kZ + j] = bit;
      hd_job_->nonzero |= bit;
    }
    ++hd_job_->columns;
    ++hd_next_;
    hd_expected_cycle_ = cycle + 1;
    if (hd_next_ == info_columns(hd_job_->code)) hd_job_ = nullptr;
  }
};

}  // namespace

// ----------------------------------------------------------------------------
// runs
// ----------------------------------------------------------------------------
// +mode=mixed   random codes, noise, limits, sources, gaps, aborts and
//               resets, lone and paired
// +mode=stream  back-to-back jobs with +sigma=, +limits=a,b,... and
//               +codes=a,b,... in turn, reporting the engine cycles lost per
//               attempt
int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  uint64_t seed = 1;
  int jobs = 100;
  double sigma = 8.0;
  bool stream = false;
  std::vector<int> limits{8};
  std::vector<int> codes{kRate56, kRate34};
  auto parse_list = [](const char* text, std::vector<int>& list) {
    list.clear();
    for (char* cursor = const_cast<char*>(text); *cursor;) {
      list.push_back((int)std::strtol(cursor, &cursor, 10));
      if (*cursor == ',') ++cursor;
    }
  };
  for (int i = 1; i < argc; ++i) {
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = std::strtoull(argv[i] + 6, nullptr, 0);
    if (!std::strncmp(argv[i], "+jobs=", 6)) jobs = std::atoi(argv[i] + 6);
    if (!std::strncmp(argv[i], "+sigma=", 7)) sigma = std::atof(argv[i] + 7);
    if (!std::strcmp(argv[i], "+mode=stream")) stream = true;
    if (!std::strncmp(argv[i], "+limits=", 8)) parse_list(argv[i] + 8, limits);
    if (!std::strncmp(argv[i], "+codes=", 7)) parse_list(argv[i] + 7, codes);
  }

  Bench bench(context.get(), seed);
  bench.reset();
  bench.tick();
  std::mt19937_64 rng(seed * 7919);
  std::vector<Job*> batch;

  if (!stream) {
    const double sigmas[] = {1.0, 1.6, 2.0, 2.6, 3.0, 3.6, 4.0, 4.4, 6.0};
    for (int n = 0; n < jobs; ++n) {
      int limit = rng() % 3 == 0 ? 1 + rng() % 8 : 8;
      int code = codes[rng() % codes.size()];
      Job* job = bench.make_job(code, sigmas[rng() % 9], limit, rng() % 3);
      if (rng() % 8 == 0) job->abort_after = rng() % 900;
      batch.push_back(job);
      bench.queue.push_back(job);
      if (rng() % 4 == 0)
        bench.drain(200000);
      else
        for (int gap = rng() % 200; gap > 0; --gap) bench.tick();
      if (rng() % 20 == 0) {
        for (int gap = rng() % 600; gap > 0; --gap) bench.tick();
        bench.reset(1 + rng() % 4);
      }
    }
    bench.drain(200000);
  } else {
    for (int n = 0; n < jobs; ++n) {
      Job* job = bench.make_job(codes[n % codes.size()], sigma, limits[n % limits.size()], n % 3);
      batch.push_back(job);
      bench.queue.push_back(job);
    }
    long start = bench.cycle;
    bench.issue_cycles = 0;
    bench.drain(100000L * jobs);
    long cycles = bench.cycle - start - 40;
    int iterations = 0;
    long edges = 0;
    for (Job* job : batch) {
      iterations += job->iterations;
      edges += (long)job->iterations * edges_per_iteration(job->code);
    }
    std::printf("stream: %d jobs, %d iterations, %ld edges in %ld cycles, %.1f engine cycles lost per attempt\n",
                jobs, iterations, edges, cycles, (double)(cycles - edges) / jobs);

    // Steady state: between the done of job 10 and that of job n - 10, every
    // engine cycle without a committed write-back position is lost. The
    // write-back lags the reads by a phase at most at either end.
    auto& marks = bench.done_marks;
    if (jobs >= 40 && (int)marks.size() == jobs) {
      auto first = marks[9], last = marks[jobs - 11];
      int attempts = jobs - 20;
      std::printf("steady: %d attempts in %ld cycles, %ld write-back cycles, %.1f engine cycles lost per attempt\n",
                  attempts, last.first - first.first, last.second - first.second,
                  (double)((last.first - first.first) - (last.second - first.second)) / attempts);
    } else {
      check(false, "steady-state window needs 40 jobs or more, all done", jobs, (long)marks.size());
    }

    // Uncovered stalls: idle read cycles while two jobs are both past their
    // start and short of their last layer, which ends 39 cycles or more
    // before done_valid.
    long paired = 0, uncovered = 0;
    for (size_t a = 0; a < batch.size(); ++a)
      for (size_t b = a + 1; b < batch.size(); ++b) {
        long from = std::max(batch[a]->accepted, batch[b]->accepted) + 10;
        long to = std::min(batch[a]->done_cycle, batch[b]->done_cycle) - 60;
        for (long c = from; c < to && c < (long)bench.idle.size(); ++c) {
          ++paired;
          uncovered += bench.idle[c];
        }
      }
    std::printf("paired: %ld cycles with two jobs mid-decode, %ld of them idle\n", paired, uncovered);
  }

  std::map<int, std::vector<long>> latency;
  for (Job* job : batch) {
    bench.verify(*job);
    if (job->done && !job->aborted) latency[job->iterations].push_back(job->done_cycle - job->accepted);
  }
  for (auto& [iterations, list] : latency)
    std::printf("  %d iterations: %zu jobs, accept to done %ld to %ld cycles\n", iterations, list.size(),
                *std::min_element(list.begin(), list.end()), *std::max_element(list.begin(), list.end()));
  check(bench.max_in_flight <= 2, "jobs in flight", bench.max_in_flight);
  std::printf("%d passed, %d failed\n", g_passed, g_failed);
  return g_failed == 0 ? 0 : 1;
}
