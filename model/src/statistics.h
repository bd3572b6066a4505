// ============================================================================
// statistics.h
// Histogram totals, registers and capture records
// ============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "lines.h"
#include "scheduler.h"
#include "trace.h"

namespace fh {

constexpr int kHistograms = 6;
constexpr int kWindowed = 5;  // histograms with an offset and a shift
constexpr int kProfileTotals = 5;
constexpr int kHistogramBins[kHistograms] = {16, 16, 16, 8, 64, 32};
constexpr int kResetShift[kHistograms] = {0, 0, 0, 0, 3, 0};
constexpr int kLlrCopies = 4;
constexpr int64_t kHalfScale = int64_t(1) << 17;
constexpr int64_t kLossPerReset = 24;
constexpr int64_t kTotalMax = 0xFFFFFFFFLL;
constexpr uint64_t kMaxCombinations = 4096;
constexpr int64_t kOffsetLeadNs = 1000;
constexpr int kCaptureRing = 2048;
constexpr int kRecordMismatchBit = 17;  // CODE_MISMATCH in record word 2
constexpr int kVersion = 0x00020000;
constexpr int kQualityLog2 = 6;  // QUALITY_CONTROL after reset
constexpr int kQualityMixLog2 = 7;

// Profile total bins: 4 x (2 x modulation + code) + kind
enum ProfileKind { kProfileData = 0, kProfileFirst = 1, kProfileRetry = 2, kProfileLoss = 3 };
int profile_bin(int modulation, int code, int kind);

// The quality report of one branch after its accepted frames (W, modulation)
struct QualityReport {
    int64_t windows = 0;
    int64_t w = 0;    // QUALITY_x_W: [15:0] mean, [31:16] minimum
    int64_t mix = 0;  // QUALITY_x_MIX: four 8-bit counts, 256-QAM in [7:0]
};
QualityReport quality_report(const std::vector<std::pair<int, int>>& frames, int log2);

struct Window {
    int offset = 0;
    int shift = 0;
    bool operator==(const Window& other) const { return offset == other.offset && shift == other.shift; }
    bool operator!=(const Window& other) const { return !(*this == other); }
};

// bin = clamp((value - offset) >> shift, 0, bins - 1), signed subtraction
int histogram_bin(int histogram, int value, const Window& window);

// Windows in force over time, from window lines and clk_sys resets
class WindowPlan {
  public:
    WindowPlan(const LineFile& observed, const std::vector<DomainReset>& resets);
    Window at(int histogram, int64_t time) const;
    // The window at time, with the offset of a window line up to 1 us later
    Window offset_ahead(int histogram, int64_t time) const;
    // True when a window line of the histogram lies in [from, to]; a clk_sys
    // reset needs no check, because it also cuts the frames in the branches
    bool changes(int histogram, int64_t from, int64_t to) const;
    // STATS_CODE_SELECT in force, 0 after power-up and every clk_sys reset
    int select_at(int64_t time) const;

  private:
    struct Change {
        int64_t time;
        int histogram;  // -1 for every histogram back to its reset value
        Window window;
    };
    std::vector<Change> changes_;
    std::vector<std::pair<int64_t, int>> selects_;  // clk_sys resets as selects of 0
};

// Record words of a failed codeword, VALID set and RECORD_NUMBER zero
std::vector<uint32_t> capture_record(const Trace& trace, const Expectation& expect, const CodewordOutcome& here);

struct StatisticsExpectation {
    std::vector<LlrFrameLine> llr_frames;
    std::vector<MaybeLine> maybes;
    std::vector<TotalLine> totals;
    std::vector<LossLine> losses;
    std::vector<RegisterLine> registers;
    std::vector<RecordLine> captures;
    std::vector<std::string> errors;
    std::vector<std::string> notes;
};

// Expected statistics of a run, partitioned by the observation's times
StatisticsExpectation expect_statistics(const Trace& trace, const Expectation& expect, const LineFile& observed);

// The observation that an ideal image gives, with nominal times
LineFile ideal_observation(const Trace& trace, const Expectation& expect);

// Writes every line of a file, in the order of section 15.2
void write_lines(std::ostream& out, const LineFile& file);

}  // namespace fh
