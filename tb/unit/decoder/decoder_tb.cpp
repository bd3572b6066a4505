// ============================================================================
// decoder_tb.cpp
// Decoder job-interface unit test against the reference model
// ============================================================================

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vldpc_decoder.h"
#include "reference.h"
#include "verilated.h"

using namespace decoder_reference;

namespace {

constexpr int kBankSlots    = 21;
constexpr int kReadLatency  = 3;
constexpr int kAmplitude    = 96;
constexpr int kJobTimeout   = 40000;
constexpr int kChannelWords = kZ * 6 / 32;
constexpr int kSourceA      = 0;
constexpr int kSourceB      = 1;
constexpr int kSourceSummed = 2;

// ----------------------------------------------------------------------------
// results
// ----------------------------------------------------------------------------
int g_passed = 0;
int g_failed = 0;

void check(bool condition, const char* format, ...) __attribute__((format(printf, 2, 3)));
void check(bool condition, const char* format, ...) {
  if (condition) {
    ++g_passed;
    return;
  }
  ++g_failed;
  va_list args;
  va_start(args, format);
  std::fprintf(stdout, "FAIL ");
  std::vfprintf(stdout, format, args);
  std::fprintf(stdout, "\n");
  va_end(args);
}

// ----------------------------------------------------------------------------
// channel
// ----------------------------------------------------------------------------
struct NoisyCopy {
  std::array<int8_t, kCodewordBits> llr;
  unsigned noise_weight;
};

struct Codeword {
  int code = kRate56;
  std::array<uint8_t, kMaxInfoBits> info;
  NoisyCopy branch[2];
};

int level_of(const uint8_t* bits) {
  int gray = (bits[0] << 3) | (bits[1] << 2) | (bits[2] << 1) | bits[3];
  int index = gray;
  for (int shift = 1; shift < 4; ++shift) index ^= gray >> shift;
  return (2 * index - 15) * kAmplitude;
}

NoisyCopy transmit(const uint8_t* codeword, double sigma, std::mt19937_64& rng) {
  NoisyCopy copy{};
  std::normal_distribution<double> noise(0.0, sigma);
  double weight = std::round(2.0 * kAmplitude / (sigma * sigma) * 65536.0);
  copy.noise_weight = (unsigned)std::min(65535.0, std::max(1.0, weight));
  for (int symbol = 0; symbol < kSymbols; ++symbol) {
    int sample[2];
    for (int axis = 0; axis < 2; ++axis) {
      double y = level_of(&codeword[symbol * 8 + axis * 4]) + noise(rng);
      sample[axis] = (int)std::min(2047.0, std::max(-2048.0, std::round(y)));
    }
    int8_t llr[8];
    demap(sample[0], sample[1], copy.noise_weight, llr);
    std::memcpy(&copy.llr[symbol * 8], llr, 8);
  }
  return copy;
}

Codeword make_codeword(int code, double sigma_a, double sigma_b, std::mt19937_64& rng) {
  Codeword word{};
  word.code = code;
  for (int k = 0; k < info_columns(code) * kZ; ++k) word.info[k] = rng() & 1;
  std::array<uint8_t, kCodewordBits> coded{};
  encode(code, word.info.data(), coded.data());
  word.branch[0] = transmit(coded.data(), sigma_a, rng);
  word.branch[1] = transmit(coded.data(), sigma_b, rng);
  return word;
}

std::array<int8_t, kCodewordBits> source_llr(const Codeword& word, int source) {
  std::array<int8_t, kCodewordBits> llr{};
  for (int k = 0; k < kCodewordBits; ++k) {
    int a = word.branch[0].llr[k];
    int b = word.branch[1].llr[k];
    llr[k] = source == kSourceA ? a : source == kSourceB ? b : a + b;
  }
  return llr;
}

// ----------------------------------------------------------------------------
// jobs and the harness around the DUT
// ----------------------------------------------------------------------------
struct Job {
  int code = kRate56;
  int tag = 0;
  int source = 0;
  int slot_a = 0;
  int slot_b = 0;
  int limit = 8;
  long abort_after = -1;
  std::string group;
  DecodeResult expected{};
  std::array<int8_t, kCodewordBits> llr_a{};
  std::array<int8_t, kCodewordBits> llr_b{};
  bool in_bank = false;
  std::string protocol_error;

  long accepted_cycle = -1;
  long done_cycle = -1;
  bool lone = true;
  bool done = false;
  bool aborted = false;
  bool success = false;
  int iterations = 0;
  int hd_columns = 0;
  long hd_last_cycle = -1;
  bool hd_nonzero = false;
  std::array<uint8_t, kMaxInfoBits> bits{};
};

struct PendingRead {
  long due_cycle;
  int source;
  int slot_a;
  int slot_b;
  int column;
};

class Harness {
 public:
  explicit Harness(VerilatedContext* context) : dut_(new Vldpc_decoder(context)) {}

  ~Harness() { dut_->final(); }

  // bank contents, 5-bit LLRs per branch and slot
  std::array<int8_t, kCodewordBits> bank[2][kBankSlots]{};

  std::mt19937_64 garbage{12345};

  void reset_dut() {
    clear_inputs();
    dut_->reset = 1;
    for (int i = 0; i < 8; ++i) cycle();
    dut_->reset = 0;
    cycle();
  }

  // queue of jobs waiting for job_ready, issued in order
  std::deque<Job*> issue_queue;
  std::vector<Job*> in_flight;
  std::map<int, Job*> by_tag;
  long cycle_count = 0;
  int max_in_flight = 0;

  void run_until_idle(long limit_cycles) {
    long start = cycle_count;
    while ((!issue_queue.empty() || !in_flight.empty() || hd_job_) &&
           cycle_count - start < limit_cycles)
      cycle();
    if (!issue_queue.empty() || !in_flight.empty())
      check(false, "decoder not idle after %ld cycles (%zu queued, %zu in flight)", limit_cycles,
            issue_queue.size(), in_flight.size());
    for (Job* job : in_flight) job->done = false;
    in_flight.clear();
    issue_queue.clear();
    hd_job_ = nullptr;
  }

  void cycle() {
    drive_inputs();
    dut_->eval();
    bool accept = dut_->job_valid && dut_->job_ready;
    sample_read_request();

    dut_->clk = 1;
    dut_->eval();
    ++cycle_count;

    if (accept) accept_job();
    sample_outputs();

    dut_->clk = 0;
    dut_->eval();
  }

 private:
  std::unique_ptr<Vldpc_decoder> dut_;
  std::deque<PendingRead> reads_;
  Job* hd_job_ = nullptr;
  int hd_next_column_ = 0;

  void clear_inputs() {
    dut_->clk = 0;
    dut_->job_valid = 0;
    dut_->job_tag = 0;
    dut_->job_source = 0;
    dut_->job_slot_a = 0;
    dut_->job_slot_b = 0;
    dut_->job_iter_limit = 0;
    dut_->job_code = 0;
    dut_->abort_valid = 0;
    dut_->abort_tag = 0;
    for (int word = 0; word < kChannelWords; ++word) dut_->chan_rd_llr[word] = 0;
    dut_->eval();
  }

  void drive_inputs() {
    // job request
    if (!issue_queue.empty()) {
      Job* job = issue_queue.front();
      if (!job->in_bank) {
        bank[0][job->slot_a] = job->llr_a;
        bank[1][job->slot_b] = job->llr_b;
        job->in_bank = true;
      }
      dut_->job_valid = 1;
      dut_->job_tag = job->tag;
      dut_->job_source = job->source;
      dut_->job_slot_a = job->slot_a;
      dut_->job_slot_b = job->slot_b;
      dut_->job_iter_limit = job->limit;
      dut_->job_code = job->code;
    } else {
      dut_->job_valid = 0;
      dut_->job_tag = garbage() & 0xff;
      dut_->job_source = garbage() & 3;
      dut_->job_iter_limit = garbage() & 15;
      dut_->job_code = garbage() & 15;
    }

    // abort of a job in flight
    dut_->abort_valid = 0;
    dut_->abort_tag = garbage() & 0xff;
    for (Job* job : in_flight)
      if (job->abort_after >= 0 && job->accepted_cycle >= 0 &&
          cycle_count == job->accepted_cycle + job->abort_after) {
        dut_->abort_valid = 1;
        dut_->abort_tag = job->tag;
      }

    // channel word due in this cycle, random bits otherwise
    bool due = !reads_.empty() && reads_.front().due_cycle == cycle_count;
    if (due) {
      PendingRead read = reads_.front();
      reads_.pop_front();
      put_channel_word(read);
    } else {
      for (int word = 0; word < kChannelWords; ++word) dut_->chan_rd_llr[word] = (uint32_t)garbage();
    }
  }

  void put_channel_word(const PendingRead& read) {
    for (int word = 0; word < kChannelWords; ++word) dut_->chan_rd_llr[word] = 0;
    for (int j = 0; j < kZ; ++j) {
      int bit = read.column * kZ + j;
      int a = bank[0][read.slot_a][bit];
      int b = bank[1][read.slot_b][bit];
      int value = read.source == kSourceA ? a : read.source == kSourceB ? b : a + b;
      uint32_t field = (uint32_t)value & 0x3f;
      int position = 6 * j;
      dut_->chan_rd_llr[position / 32] |= field << (position % 32);
      if (position % 32 > 26) dut_->chan_rd_llr[position / 32 + 1] |= field >> (32 - position % 32);
    }
  }

  void sample_read_request() {
    if (!dut_->chan_rd_en) return;
    PendingRead read{cycle_count + kReadLatency, dut_->chan_rd_source, dut_->chan_rd_slot_a,
                     dut_->chan_rd_slot_b, dut_->chan_rd_column};
    bool legal = read.source <= kSourceSummed && read.column < kColumns &&
                 read.slot_a < kBankSlots && read.slot_b < kBankSlots;
    bool matches = false;
    for (Job* job : in_flight) {
      bool slot_a_used = job->source != kSourceB;
      bool slot_b_used = job->source != kSourceA;
      if (job->source == read.source && (!slot_a_used || job->slot_a == read.slot_a) &&
          (!slot_b_used || job->slot_b == read.slot_b))
        matches = true;
    }
    if (!legal || !matches)
      check(false, "cycle %ld: channel read source %d slots %d/%d column %d matches no job", cycle_count,
            read.source, read.slot_a, read.slot_b, read.column);
    if (!legal) {
      read.source = 0;
      read.column = 0;
      read.slot_a = read.slot_b = 0;
    }
    reads_.push_back(read);
  }

  void accept_job() {
    Job* job = issue_queue.front();
    issue_queue.pop_front();
    job->accepted_cycle = cycle_count;
    job->lone = in_flight.empty();
    for (Job* other : in_flight) other->lone = false;
    in_flight.push_back(job);
    max_in_flight = std::max<int>(max_in_flight, in_flight.size());
    by_tag[job->tag] = job;
  }

  void sample_outputs() {
    if (dut_->done_valid) finish_job();
    if (dut_->hd_valid) take_hard_decisions();
  }

  void finish_job() {
    int tag = dut_->done_tag;
    auto found = std::find_if(in_flight.begin(), in_flight.end(), [&](Job* job) { return job->tag == tag; });
    if (found == in_flight.end()) {
      check(false, "cycle %ld: done for tag %d not in flight", cycle_count, tag);
      return;
    }
    Job* job = *found;
    in_flight.erase(found);
    for (Job* other : in_flight) other->lone = false;
    job->done = true;
    job->done_cycle = cycle_count;
    job->aborted = dut_->done_aborted;
    job->success = dut_->done_success;
    job->iterations = dut_->done_iterations;
    if (hd_job_)
      hd_job_->protocol_error += "done of tag " + std::to_string(tag) + " before its last hard decisions; ";
    hd_job_ = job;
    hd_next_column_ = 0;
  }

  // Every job, aborted ones too, is read out over its code's information
  // columns in consecutive cycles.
  void take_hard_decisions() {
    int tag = dut_->hd_tag;
    int column = dut_->hd_column;
    if (!hd_job_ || hd_job_->tag != tag) {
      check(false, "cycle %ld: hard decisions of tag %d column %d without a done", cycle_count, tag, column);
      return;
    }
    bool consecutive = hd_next_column_ == 0 || hd_job_->hd_last_cycle == cycle_count - 1;
    if (column != hd_next_column_ || !consecutive || column >= info_columns(hd_job_->code))
      hd_job_->protocol_error += "column " + std::to_string(column) + " at cycle " + std::to_string(cycle_count) +
                                 " out of order; ";
    for (int j = 0; j < kZ; ++j) {
      int word = j / 32;
      int bit = (dut_->hd_bits[word] >> (j % 32)) & 1;
      hd_job_->bits[column % kMaxInfoColumns * kZ + j] = bit;
      hd_job_->hd_nonzero |= bit;
    }
    hd_job_->hd_last_cycle = cycle_count;
    ++hd_job_->hd_columns;
    ++hd_next_column_;
    if (hd_next_column_ == info_columns(hd_job_->code)) hd_job_ = nullptr;
  }
};

// ----------------------------------------------------------------------------
// scenarios
// ----------------------------------------------------------------------------
struct Suite {
  Harness& harness;
  std::mt19937_64 rng;
  std::vector<std::unique_ptr<Job>> jobs;
  int next_tag = 0;
  int next_slot = 0;

  Job* prepare(const Codeword& word, int source, int limit, const std::string& group) {
    auto job = std::make_unique<Job>();
    job->tag = next_tag;
    next_tag = (next_tag + 1) & 0xff;
    job->code = word.code;
    job->slot_a = next_slot;
    job->slot_b = (next_slot + 8) % kBankSlots;
    next_slot = (next_slot + 1) % kBankSlots;
    job->source = source;
    job->limit = limit;
    job->group = group;
    job->llr_a = word.branch[0].llr;
    job->llr_b = word.branch[1].llr;
    auto llr = source_llr(word, source);
    job->expected = decode(word.code, llr.data(), limit);
    jobs.push_back(std::move(job));
    return jobs.back().get();
  }

  void verify(const Job& job) {
    if (!job.done) {
      check(false, "%s tag %d: no done", job.group.c_str(), job.tag);
      return;
    }
    int columns = info_columns(job.code);
    if (job.abort_after >= 0) {
      check(job.aborted && !job.success && job.hd_columns == columns && !job.hd_nonzero && job.protocol_error.empty(),
            "%s code %d tag %d: aborted %d success %d columns %d nonzero %d, expected an aborted failure %s",
            job.group.c_str(), job.code, job.tag, job.aborted, job.success, job.hd_columns, job.hd_nonzero,
            job.protocol_error.c_str());
      return;
    }
    int wrong_bits = 0;
    for (int k = 0; k < columns * kZ; ++k) wrong_bits += job.bits[k] != job.expected.bits[k];
    check(!job.aborted && job.iterations == job.expected.iterations && job.success == job.expected.success &&
              job.hd_columns == columns && wrong_bits == 0 && job.protocol_error.empty(),
          "%s code %d tag %d source %d limit %d: iterations %d/%d success %d/%d aborted %d columns %d, %d bits "
          "differ %s",
          job.group.c_str(), job.code, job.tag, job.source, job.limit, job.iterations, job.expected.iterations,
          job.success, job.expected.success, job.aborted, job.hd_columns, wrong_bits, job.protocol_error.c_str());
  }

  void run(std::vector<Job*> batch, bool one_at_a_time) {
    if (one_at_a_time) {
      for (Job* job : batch) {
        harness.issue_queue.push_back(job);
        harness.run_until_idle(kJobTimeout);
      }
    } else {
      for (Job* job : batch) harness.issue_queue.push_back(job);
      harness.run_until_idle(kJobTimeout * (long)batch.size());
    }
    for (Job* job : batch) verify(*job);
  }
};

struct Fit {
  double slope = 0;
  double intercept = 0;
};

Fit fit_line(const std::vector<std::pair<double, double>>& points) {
  double n = points.size(), sx = 0, sy = 0, sxx = 0, sxy = 0;
  for (auto& [x, y] : points) {
    sx += x;
    sy += y;
    sxx += x * x;
    sxy += x * y;
  }
  Fit fit;
  double denominator = n * sxx - sx * sx;
  if (n < 2 || denominator == 0) return fit;
  fit.slope = (n * sxy - sx * sy) / denominator;
  fit.intercept = (sy - fit.slope * sx) / n;
  return fit;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  uint64_t seed = 1;
  for (int i = 1; i < argc; ++i)
    if (!std::strncmp(argv[i], "+seed=", 6)) seed = std::strtoull(argv[i] + 6, nullptr, 0);

  Harness harness(context.get());
  harness.reset_dut();
  Suite suite{harness, std::mt19937_64(seed)};

  // noise levels in LSB, from clean to beyond the waterfall of each code
  const char* code_name[2] = {"rate 5/6", "rate 3/4"};
  const double sigmas[2][5] = {{30.0, 45.0, 55.0, 60.0, 63.0}, {30.0, 50.0, 62.0, 68.0, 72.0}};
  const double sigma_failing[2] = {75.0, 90.0};

  for (int code : {kRate56, kRate34}) {
    std::string name = code_name[code];

    // single jobs at several noise levels, every source
    for (double sigma : sigmas[code])
      for (int source : {kSourceA, kSourceB, kSourceSummed}) {
        std::vector<Job*> batch;
        for (int n = 0; n < 3; ++n) {
          Codeword word = make_codeword(code, sigma, sigma * 1.05, suite.rng);
          batch.push_back(suite.prepare(word, source, 8, name + " lone sigma " + std::to_string((int)sigma)));
        }
        suite.run(batch, true);
      }

    // edge inputs: all-zero LLRs, full-scale LLRs, full-scale with flipped bits
    {
      std::vector<Job*> batch;
      Codeword zero = make_codeword(code, sigmas[code][0], sigmas[code][0], suite.rng);
      zero.branch[0].llr.fill(0);
      zero.branch[1].llr.fill(0);
      batch.push_back(suite.prepare(zero, kSourceSummed, 3, name + " edge zero"));
      batch.push_back(suite.prepare(zero, kSourceA, 8, name + " edge zero"));
      for (int flips : {0, 40}) {
        Codeword full = make_codeword(code, sigmas[code][0], sigmas[code][0], suite.rng);
        std::array<uint8_t, kCodewordBits> coded{};
        encode(code, full.info.data(), coded.data());
        for (int k = 0; k < kCodewordBits; ++k) {
          bool flip = k % (kCodewordBits / std::max(flips, 1)) == 7 && flips;
          int8_t value = int8_t((coded[k] ^ flip) ? -15 : 15);
          full.branch[0].llr[k] = value;
          full.branch[1].llr[k] = value;
        }
        for (int source : {kSourceA, kSourceSummed})
          batch.push_back(
              suite.prepare(full, source, 8, name + " edge full scale, " + std::to_string(flips) + " flips"));
      }
      suite.run(batch, true);
    }

    // iteration limits 1 to 8 on words that do not converge
    for (int limit = 1; limit <= 8; ++limit) {
      std::vector<Job*> batch;
      for (int n = 0; n < 2; ++n) {
        Codeword word = make_codeword(code, sigma_failing[code], sigma_failing[code], suite.rng);
        batch.push_back(
            suite.prepare(word, n ? kSourceSummed : kSourceA, limit, name + " limit " + std::to_string(limit)));
      }
      suite.run(batch, true);
    }
  }

  // two jobs in flight at once, every pair of codes in both orders
  for (int pair = 0; pair < 16; ++pair) {
    std::vector<Job*> batch;
    int codes[2] = {(pair >> 1) & 1, pair & 1};
    for (int n = 0; n < 2; ++n) {
      int code = codes[n];
      double sigma = (pair + n) % 6 == 5 ? sigma_failing[code] : sigmas[code][(pair + n) % 5];
      Codeword word = make_codeword(code, sigma, sigma, suite.rng);
      batch.push_back(suite.prepare(word, (pair + n) % 3, 1 + (pair * 3 + n * 5) % 8,
                                    std::string("pair ") + code_name[codes[0]] + " + " + code_name[codes[1]]));
    }
    suite.run(batch, false);
  }

  // back-to-back streams, a job offered in every cycle: each code alone, then
  // both codes mixed at random
  for (int stream = 0; stream < 3; ++stream) {
    std::vector<Job*> batch;
    for (int n = 0; n < 40; ++n) {
      int code = stream < 2 ? stream : (int)(suite.rng() & 1);
      double sigma = n % 7 == 3 ? sigma_failing[code] : sigmas[code][n % 5];
      Codeword word = make_codeword(code, sigma, sigma * 1.1, suite.rng);
      int limit = n % 5 == 4 ? 1 + n % 8 : 8;
      batch.push_back(suite.prepare(word, n % 3, limit, stream < 2 ? std::string("stream ") + code_name[code]
                                                                     : std::string("stream mixed")));
    }
    harness.max_in_flight = 0;
    long start = harness.cycle_count;
    suite.run(batch, false);
    long cycles = harness.cycle_count - start;
    int iterations = 0;
    long edges = 0;
    for (Job* job : batch) {
      iterations += job->iterations;
      edges += (long)job->iterations * edges_per_iteration(job->code);
    }
    std::printf("%s: %zu jobs, %d iterations, %ld edges in %ld cycles (%.1f cycles lost per job), %d in flight "
                "at most\n",
                batch.front()->group.c_str(), batch.size(), iterations, edges, cycles,
                (double)(cycles - edges) / batch.size(), harness.max_in_flight);
    check(harness.max_in_flight == 2, "stream reached %d jobs in flight, expected 2", harness.max_in_flight);
  }

  // abort of a running job beside an untouched one, every pair of codes
  for (int victim_code : {kRate56, kRate34})
    for (int survivor_code : {kRate56, kRate34})
      for (long abort_after : {1L, 30L, 200L, 600L}) {
        Codeword failing = make_codeword(victim_code, sigma_failing[victim_code], sigma_failing[victim_code], suite.rng);
        Codeword clean = make_codeword(survivor_code, sigmas[survivor_code][1], sigmas[survivor_code][1], suite.rng);
        Job* victim = suite.prepare(failing, kSourceA, 8, std::string("abort ") + code_name[victim_code]);
        victim->abort_after = abort_after;
        Job* survivor = suite.prepare(clean, kSourceA, 8, std::string("abort neighbour ") + code_name[survivor_code]);
        suite.run({victim, survivor}, false);
      }

  // back-to-back after an abort
  for (int code : {kRate56, kRate34}) {
    Codeword word = make_codeword(code, sigmas[code][0], sigmas[code][0], suite.rng);
    suite.run({suite.prepare(word, kSourceB, 8, std::string("after abort ") + code_name[code])}, true);
  }

  // cycle report from jobs that ran alone
  for (int code : {kRate56, kRate34}) {
    std::map<int, std::vector<long>> lone_cycles;
    std::vector<std::pair<double, double>> lone_points;
    for (auto& job : suite.jobs) {
      if (job->code != code || !job->done || job->aborted || !job->lone) continue;
      long cycles = job->done_cycle - job->accepted_cycle;
      lone_cycles[job->iterations].push_back(cycles);
      lone_points.emplace_back(job->iterations, cycles);
    }
    std::printf("lone %s jobs, cycles from accept to done:\n", code_name[code]);
    for (auto& [iterations, list] : lone_cycles) {
      long low = *std::min_element(list.begin(), list.end());
      long high = *std::max_element(list.begin(), list.end());
      std::printf("  %d iterations: %zu jobs, %ld to %ld cycles\n", iterations, list.size(), low, high);
    }
    Fit fit = fit_line(lone_points);
    std::printf("lone %s job: %.1f cycles per iteration, %.1f cycles of fixed cost\n", code_name[code], fit.slope,
                fit.intercept);
    check(!lone_points.empty() && fit.slope > 0, "cycle fit from %zu lone %s jobs", lone_points.size(),
          code_name[code]);
  }

  std::printf("%d passed, %d failed\n", g_passed, g_failed);
  return g_failed == 0 ? 0 : 1;
}
