// ============================================================================
// scheduler.h
// Readiness, ledger, timeline and output frames
// ============================================================================

#pragma once

#include <cstdint>
#include <optional>
#include <string>
#include <vector>

#include "decoder.h"
#include "lines.h"
#include "ranking.h"
#include "trace.h"

namespace fh {

constexpr int kBankSlots = 21;
constexpr int64_t kTimeMask = (int64_t(1) << 24) - 1;
constexpr int kPeriodTicks = 1152;
constexpr int kSkewWindowTicks = 400;
constexpr int kFrameTicks = 496;
constexpr int kFrameGapTicks = 16;
constexpr int kOffsetFraction = 8;
constexpr int64_t kSlew = int64_t(1) << (kOffsetFraction - 3);
constexpr int kMissLimit = 8;
constexpr int kDefaultCapacity = 10;

// Signed difference a - b of two 24-bit times
int64_t time_difference(uint32_t a, uint32_t b);
// Signed difference a - b of two 16-bit sequence numbers
int sequence_difference(uint16_t a, uint16_t b);

// ----------------------------------------------------------------------------
// Slot counter
// ----------------------------------------------------------------------------

class SlotCounter {
  public:
    int advance(uint16_t seq);

  private:
    bool started_ = false;
    uint16_t previous_ = 0;
    int slot_ = 0;
};

// ----------------------------------------------------------------------------
// Output timeline
// ----------------------------------------------------------------------------

class Timeline {
  public:
    // Applies one codeword; returns RT when a copy is present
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
// Iteration ledger
// ----------------------------------------------------------------------------

struct Grant {
    int64_t index = 0;
    int retry = 0;  // 1 or 2
    int limit = 0;
};

class Ledger {
  public:
    explicit Ledger(int capacity) : capacity_(capacity) {}

    // Registers a first decode; sources is the number of retry sources (0 or 2)
    void first_decode(int64_t index, bool failed, int sources);
    std::optional<Grant> event(int64_t index, int first_iterations);
    void clear() { pending_.clear(); }

  private:
    struct Pending {
        int64_t index;
        int granted;
        int sources;
    };
    Pending* find(int64_t index);

    int capacity_;
    std::vector<Pending> pending_;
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

struct SchedulerOptions {
    int capacity = kDefaultCapacity;
    // The observation, whose timing lines partition the resets; the model
    // makes nominal times of its own when it is null.
    const LineFile* observed = nullptr;
};

struct Attempt {
    int source = kSourceNone;
    int limit = 0;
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
    int sent = -1;  // attempt whose result is sent
    int code = kRate56;     // code of the first decode
    bool mismatch = false;  // both copies present with different codes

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
    int64_t launch_ns() const { return reference_ns + kLaunchNs; }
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

}  // namespace fh
