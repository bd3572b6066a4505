// ============================================================================
// scheduler.h
// Readiness, ledger, timeline and output frames
// ============================================================================

#pragma once

#include <cstdint>
#include <functional>
#include <optional>
#include <string>
#include <vector>

#include "decoder.h"
#include "demapper.h"
#include "lines.h"
#include "ranking.h"
#include "trace.h"

namespace fh {

constexpr int kBankSlots = 21;
constexpr int64_t kTimeMask = (int64_t(1) << 24) - 1;
constexpr int kPeriodTicks = 1152;
constexpr int kSkewWindowTicks = 400;
constexpr int kDescriptorPathTicks = 32;
constexpr int kFrameTicks = 496;
constexpr int kFrameGapTicks = 16;
constexpr int kOffsetFraction = 8;
constexpr int64_t kSlew = int64_t(1) << (kOffsetFraction - 3);
constexpr int kMissLimit = 8;

// Signed difference a - b of two 24-bit times
int64_t time_difference(uint32_t a, uint32_t b);
// Signed difference a - b of two 16-bit sequence numbers
int sequence_difference(uint16_t a, uint16_t b);
// Codeword period of a modulation in ticks, 40 ticks per symbol
int period_ticks(int modulation);

// ----------------------------------------------------------------------------
// Slot counter
// ----------------------------------------------------------------------------

class SlotCounter {
  public:
    int advance();

  private:
    bool started_ = false;
    int slot_ = 0;
};

// ----------------------------------------------------------------------------
// Output timeline
// ----------------------------------------------------------------------------

class Timeline {
  public:
    // Applies one codeword; returns RT when a copy is present. A codeword
    // whose copies' modulations differ is applied as its decided copy alone.
    std::optional<uint32_t> update(bool present_a, uint32_t stamp_a, bool present_b, uint32_t stamp_b);
    void invalidate(int branch) { valid_[branch] = false; }
    void restart();

    int64_t offset(int branch) const { return offset_[branch]; }
    bool valid(int branch) const { return valid_[branch]; }

  private:
    int64_t offset_[2] = {0, 0};
    bool valid_[2] = {false, false};
    int misses_[2] = {0, 0};
};

// ----------------------------------------------------------------------------
// Copies and sources
// ----------------------------------------------------------------------------

// The present copies of a codeword, each with its profile and ranking
struct Copies {
    bool present[2] = {false, false};
    int code[2] = {0, 0};
    int modulation[2] = {0, 0};
    int next_modulation[2] = {0, 0};
    int syndrome_weight[2] = {0, 0};
    int magnitude_sum[2] = {0, 0};

    bool both() const { return present[0] && present[1]; }
    bool modulation_mismatch() const { return both() && modulation[0] != modulation[1]; }
    bool mismatch() const { return both() && (code[0] != code[1] || modulation[0] != modulation[1]); }
};

struct RetrySource {
    int source = kSourceNone;
    int code = 0;
};

// Job slot of an attempt: 0 the first decode, 1 the summed LLRs, 2 the other copy
int attempt_slot(int attempt, int source);

// First decode source of copies that agree; prefer_a is the ranking's choice
int first_source(const Copies& copies, bool prefer_a);
// Code of an attempt on a source
int source_code(const Copies& copies, int source);
// Retry sources of copies that agree, in the order in which they are granted
std::vector<RetrySource> retry_sources(const Copies& copies, int first);

// ----------------------------------------------------------------------------
// Code decision
// ----------------------------------------------------------------------------

struct Profile {
    int modulation = 0;
    int code = 0;
    bool operator==(const Profile& other) const { return modulation == other.modulation && code == other.code; }
};

struct CodeDecision {
    int code = 0;        // c*
    int modulation = 0;  // M*
    int identifier[2] = {0, 0};       // each present copy's identifier, 0 when absent
    int copy_modulation[2] = {0, 0};  // each present copy's modulation, 0 when absent
    int announced[2] = {0, 0};        // each present copy's next_modulation, 0 when absent
    bool mismatch = false;             // profiles differ
    bool modulation_mismatch = false;  // modulations differ
    bool no_evidence = false;
    bool consistent[2] = {false, false};  // mismatched codewords only
    int cleaner = 0;  // branch of X, identifiers differing with equal modulations only
    int decided = -1;  // branch of the decided copy, modulations differing only
    int overruled = -1;  // branch whose identifier is not c*
    int modulation_overruled = -1;  // branch whose modulation is not M*
};

// Last profile decided on evidence, unset after power-up, a clk_dec reset
// and the scheduler's entry into its outage state
class CodeState {
  public:
    CodeDecision decide(const Copies& copies);
    void unset() { last_.reset(); }
    std::optional<int> last() const { return last_ ? std::optional<int>(last_->code) : std::nullopt; }
    std::optional<Profile> last_profile() const { return last_; }

  private:
    std::optional<Profile> last_;
};

// The copies as every attempt sees them, both naming the decided code
Copies decided_copies(const Copies& copies, int code);

// First decode source and retry sources of a decided codeword (sections 8.3
// and 8.4); prefer_a is the ranking's choice for copies that agree
int decided_first_source(const Copies& copies, const CodeDecision& decision, bool prefer_a);
std::vector<RetrySource> decided_retry_sources(const Copies& copies, const CodeDecision& decision, int first);

// Modulation whose period the ledger credits after a codeword, the shorter
// when the present copies announce different ones
int credited_modulation(const Copies& copies);

// ----------------------------------------------------------------------------
// Cycle ledger
// ----------------------------------------------------------------------------

constexpr int kCyclesPerPeriod = 767;
constexpr int kJobSwitchCycles = 18;
constexpr int kTargetAgeTicks = 4032;
constexpr int kNextAgeTicks = 3264;
constexpr int kGrantsPerEvent = 2;

// Engine cycles of one iteration of a code, its block edges
int iteration_cycles(int code);

struct LedgerSettings {
    int cycles_per_period = kCyclesPerPeriod;  // N of 256-QAM
    int longer_cycles[kModulations - 1] = {1023, 1535, 3071};  // N of 64-QAM, 16-QAM and QPSK
    int job_switch_cycles = kJobSwitchCycles;
    int target_age_ticks = kTargetAgeTicks;
    int next_age_ticks = kNextAgeTicks;
    // Targets of release 1.2, m - 2 then m - 3 with one grant and no age
    // rule; only the planted ledger of fhledger sets it.
    bool sequence_targets = false;

    int cycles(int modulation) const { return modulation == 0 ? cycles_per_period : longer_cycles[modulation - 1]; }
};

struct Grant {
    int64_t index = 0;
    int retry = 0;  // 1 or 2, the target's retry count
    int slot = 0;   // job slot, 1 summed LLRs or 2 the other copy
    int limit = 0;
    int source = kSourceNone;
    int code = 0;
};

class Ledger {
  public:
    explicit Ledger(LedgerSettings settings = {}) : settings_(settings) {}

    // RT(index) in ticks, index x 1,152 when not given
    void first_decode(int64_t index, bool failed, const std::vector<RetrySource>& sources,
                      std::optional<uint32_t> reference = std::nullopt);
    // The event of codeword index, its grants in order; modulation is the
    // codeword's decided one, which settles the previous event's announcement
    // follows and jumped, when given, say from sequence numbers that the
    // codeword directly follows the last one with data and that 16 or more
    // passed since it; otherwise index distances decide both
    std::vector<Grant> events(int64_t index, int first_iterations, int first_code, int announced = 0,
                              std::optional<uint32_t> reference = std::nullopt, int modulation = 0,
                              std::optional<bool> follows = std::nullopt, std::optional<bool> jumped = std::nullopt);
    // Every pending source loses its grants
    void withdraw() {
        for (auto& entry : pending_) entry.granted = int(entry.sources.size());
    }
    // The first grant of a 256-QAM event
    std::optional<Grant> event(int64_t index, int first_iterations, int first_code);
    // Codewords whose first decodes the last event waited for
    const std::vector<int64_t>& waits() const { return waits_; }
    // Cycles that earlier events committed beyond the periods that followed
    int debt() const { return debt_; }
    void clear() {
        pending_.clear();
        debt_ = 0;
        previous_event_ = -1;
    }

    int credit(int first_iterations, int first_code, int announced = 0) const;
    // Iterations that a credit grants a source of target_code, 0 or less for none
    int grant(int credit, int target_code) const;

  private:
    struct Pending {
        int64_t index;
        uint32_t reference;
        int granted;
        std::vector<RetrySource> sources;
    };
    Pending* find(int64_t index);

    LedgerSettings settings_;
    std::vector<Pending> pending_;
    std::vector<int64_t> waits_;
    int debt_ = 0;
    int64_t previous_event_ = -1;
    int previous_announced_ = 0;
};

// ----------------------------------------------------------------------------
// Scheduler
// ----------------------------------------------------------------------------

// Times in ns of simulation time that section 16.2 uses to partition
constexpr int64_t kCutoffNs = 118000;
constexpr int64_t kLaunchNs = 120000;
constexpr int64_t kResetHoldNs = 1000;
constexpr int64_t kBoundaryNs = 500;
constexpr int64_t kPayloadMarginNs = 2000;
// The last announcement lapses after 15 steps of time base bit 19.
constexpr int64_t kAnnouncedStepNs = 5242880;
constexpr int64_t kAnnouncedLapseNs = 14 * kAnnouncedStepNs;

using Decoder = std::function<DecodeResult(const DecoderInput& channel, int limit, int code)>;

struct SchedulerOptions {
    LedgerSettings ledger;
    // Decodes one attempt; the model's decoder when empty
    Decoder decoder;
    // The observation, whose timing lines partition the resets; the model
    // makes nominal times of its own when it is null.
    const LineFile* observed = nullptr;
};

struct Attempt {
    int slot = 0;
    int source = kSourceNone;
    int code = 0;
    int limit = 0;
    int64_t granted_at = -1;  // index of the event that granted a retry
    DecodeResult result;
    int64_t done_ns = kNoTime;
};

struct DomainReset {
    int64_t time_ns = 0;
    std::string domain;
};

struct CodewordOutcome {
    int64_t index = 0;
    uint16_t seq = 0;
    bool present[2] = {false, false};
    bool empty = true;
    bool kept = true;  // false for an empty frame dropped by the timing rule
    bool lost = false;  // lost to a clk_dec reset
    bool long_gap = false;  // an empty frame in a gap of eight or more
    uint32_t reference_time = 0;
    std::vector<Attempt> attempts;
    std::vector<int64_t> event_waits;  // first decodes that the ledger event waited for
    int credited = 0;  // modulation whose period the ledger event was credited
    int sent = -1;  // attempt whose result is sent
    bool mismatch = false;  // both copies present with different profiles
    CodeDecision decision;
    int code = 0;  // code of the sent attempt, or of the first decode
    int modulation = 0;  // modulation of the decided profile
    int applied_modulation = 0;  // modulation of the copy that set RT
    int defer_ticks = 0;  // period difference of copies of two modulations
    bool long_announced = false;  // its announcement named the longer of the two
    int64_t deferred_ns = 0;  // launch moved to the longer period by the next frame's start

    // copies and timing
    int desc[2] = {-1, -1};  // index into Expectation::descs of each present copy
    int reference_branch = 0;
    int64_t reference_ns = 0;  // RT in simulation time
    int64_t announce_ns = kNoTime;
    int64_t dec_reset_ns = kNoTime;  // announced before this clk_dec reset, whose end it did not see
    bool frame_maybe = false;
    bool event_expected = false;
    bool event_maybe = false;
    int64_t event_ns = kNoTime;

    int64_t cutoff_ns() const { return reference_ns + kCutoffNs; }
    int64_t launch_ns() const { return reference_ns + kLaunchNs + deferred_ns; }
};

// A descriptor as the model sees it, with its codeword and nominal times
struct ModelDesc {
    DescLine line;
    int64_t index = 0;
    int64_t push_ns = 0;
    int64_t pop_ns = kNoTime;
    bool removed = false;  // taken by the scheduler and lost to a clk_dec reset
};

struct Expectation {
    std::vector<DescLine> descs;
    std::vector<ModelDesc> model_descs;
    std::vector<JobLine> jobs;
    std::vector<FrameLine> frames;
    std::vector<EventLine> events;
    std::vector<MaybeLine> maybes;
    std::vector<ExactLine> exact;
    std::vector<std::string> errors;
    std::vector<CodewordOutcome> codewords;
    std::vector<DomainReset> resets;
    // nominal timing lines of a standalone run
    std::vector<TimedLine> timing;
};

// Code identifier of codeword n's frame on branch b
int frame_code(const Trace& trace, size_t n, int b);
// Modulation and announcement of codeword n's frame on branch b
int frame_modulation(const Trace& trace, size_t n, int b);
int frame_announcement(const Trace& trace, size_t n, int b);
// The model's decoder for every code in the store
DecodeResult model_decoder(const DecoderInput& channel, int limit, int code);

// Channel LLRs of codeword n on branch b, demapped from the trace
ChannelLlr trace_llr(const Trace& trace, size_t n, int b);

// Descriptors with ideal stamps, for standalone runs
std::vector<DescLine> ideal_descriptors(const Trace& trace);

// Domain resets from the observation's reset lines, or from the trace
std::vector<DomainReset> domain_resets(const Trace& trace, const LineFile* observed);

// Frames of branch b whose LLRs may be cut by a clock or reset event
bool frame_exposed(const Trace& trace, const std::vector<DomainReset>& resets, size_t n, int b);

// Statistics event of one codeword from the model's decisions
EventLine codeword_event(const CodewordOutcome& here, const std::vector<DescLine>& descs);

// Recomputes the observed descriptors and derives every job and frame
Expectation run_scheduler(const Trace& trace, const std::vector<DescLine>& observed,
                          const SchedulerOptions& options);

// ----------------------------------------------------------------------------
// Engine time accounting
// ----------------------------------------------------------------------------

// Times in clk_dec cycles at the slow corner
struct EngineTiming {
    double period = 0.0;  // shortest codeword period
    double cutoff = 0.0;  // RT(n) to the decode cutoff
    int job_switch = kJobSwitchCycles;
    int stall = 14;  // write-back stall of a layer that no partner covers
    int tail = 39;   // last read of an attempt to its done
    int event = 6;   // done to the grant entering the job queue
};

EngineTiming slow_corner_timing(int job_switch = kJobSwitchCycles);

// Read cycles of each layer of a code, in the engine's order
std::vector<int> layer_weights(int code);

struct AccountAttempt {
    int code = 0;
    int iterations = 0;
    int64_t granted_at = -1;  // the event's codeword, -1 for a first decode
};

struct AccountCodeword {
    int64_t index = 0;
    double reference = 0.0;  // RT(n)
    double ready = 0.0;
    std::vector<AccountAttempt> attempts;
    // first decodes that the codeword's event waits for, m, m - 2 and m - 3
    // when empty
    std::vector<int64_t> waits;
    int credited = 0;  // modulation whose period the event is credited
};

struct AccountJob {
    int64_t index = 0;
    int attempt = 0;
    int code = 0;
    int iterations = 0;
    double release = 0.0;
    double start = 0.0;
    double done = 0.0;
    double cutoff = 0.0;
};

struct EngineAccount {
    std::vector<AccountJob> jobs;
    size_t longest_queue = 0;
    std::vector<std::string> misses;
};

// Runs the attempts on a two-job engine in job-queue order, first decodes
// queued at readiness and retries at their event
EngineAccount account_engine(const std::vector<AccountCodeword>& codewords, const EngineTiming& timing);

// The attempts of a scheduler run, with its nominal times scaled to clk_dec
// at the slow corner; lost and empty codewords have none
std::vector<AccountCodeword> account_codewords(const Expectation& expect);

// A codeword of a synthetic stream, decided at codeword level only. Its
// period is that of its copies' modulation, A's when A is present.
struct StreamCodeword {
    Copies copies;
    int first_iterations = kIterationLimit;
    bool first_success = false;
    double ready_delay = 0.0;  // RT(n) to readiness
};

// Ticks of the time base in a codeword period of P ticks at the slow corner
double corner_ticks(int period);

// First decodes and grants of a stream in which each codeword's RT follows
// the last by its own period (period is that of 256-QAM in cycles), every
// retry running to its limit and failing
std::vector<AccountCodeword> ledger_stream(const std::vector<StreamCodeword>& stream, const LedgerSettings& settings,
                                           double period);

// Readiness after RT at its latest: copy B alone with its offset at 2 us
// (632 ticks), and ten cycles of decision
constexpr double kLatestReadyCycles = 632.0 * 2 / 3 + 10;

enum class StreamCodes { kRate34, kAlternate, kRuns, kRandom };
enum class StreamReady { kLatest, kAlternate, kRandom };

// Both copies with equal codes, every first decode failing at eight iterations
std::vector<StreamCodeword> failing_stream(int count, StreamCodes codes, StreamReady ready, uint32_t seed);
// Copies, codes, mismatches, iteration counts and successes drawn per codeword
std::vector<StreamCodeword> random_stream(int count, uint32_t seed);
// A failing stream whose codeword n has both copies at modulations[n], each
// announcing the modulation of n + 1
std::vector<StreamCodeword> profile_stream(const std::vector<int>& modulations, StreamCodes codes, StreamReady ready,
                                           uint32_t seed);

}  // namespace fh
