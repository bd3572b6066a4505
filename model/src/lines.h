// ============================================================================
// lines.h
// Observation and expectation line formats
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <iosfwd>
#include <string>
#include <vector>

#include "code.h"

namespace fh {

// A figure written as '*' is not compared
constexpr int kUnchecked = -1;
// A syndrome weight whose valid bit is clear, written as '-'
constexpr int kNoSyndrome = -2;
// A time written as '*'
constexpr int64_t kNoTime = -1;

constexpr int kRecordWords = 736;

struct DescLine {
    int branch = 0;
    uint16_t seq = 0;
    int slot = 0;
    bool payload_ok = false;
    uint32_t stamp = 0;
    int syndrome_weight = 0;
    int magnitude_sum = 0;
    int weight = 0;
    int code = kRate56;  // code identifier of the link frame
    int modulation = 0;       // header bits 1:0 of the link frame
    int next_modulation = 0;  // header bits 3:2, the announcement
};

struct JobLine {
    uint16_t seq = 0;
    int attempt = 0;
    int source = 0;
    int limit = 0;
    int iterations = 0;
    bool success = false;
    int code = kRate56;
};

struct FrameLine {
    uint16_t seq = 0;
    bool empty = false;
    int source = 3;
    bool success = false;
    int iterations = 0;
    int attempts = 0;
    int code = kRate56;
    bool mismatch = false;  // the copies named different codes
    bool no_evidence = false;  // mismatched, and decided by the last decided code
    bool payload_checked = true;
    InfoBits payload{};
};

struct EventLine {
    uint16_t seq = 0;
    int outcome = 0;
    int decoded = 0;
    int iterations = 0;
    int syndrome[2] = {kNoSyndrome, kNoSyndrome};
    int capture_dropped = 0;
    int code = kRate56;  // code of the first decode
    int64_t time = kNoTime;
};

// reset, window, select, drain, ready, pop, announce and done lines
struct TimedLine {
    std::string kind;
    int64_t time = 0;
    std::string domain;  // reset
    int branch = 0;      // pop
    uint16_t seq = 0;    // pop, announce, done
    int value[3] = {0, 0, 0};  // window h, offset, shift; select code; announce empty; done attempt
};

struct LlrFrameLine {
    int branch = 0;
    uint16_t seq = 0;
    int count = 0;
    int64_t first = kNoTime, last = kNoTime;
};

struct TotalLine {
    int histogram = 0;
    int bin = 0;
    int64_t value = 0;
};

struct RegisterLine {
    std::string name;
    int64_t value = 0;  // kUnchecked when '*'
};

// A record read from a ring slot, or an expected capture
struct RecordLine {
    bool capture = false;  // expectation: keyed by seq, with must or may
    int slot = 0;
    uint16_t seq = 0;
    bool must = false;
    std::array<uint32_t, kRecordWords> words{};
};

struct MaybeLine {
    std::string kind;  // frame, event, llrA, llrB
    uint16_t seq = 0;
};

// A range of sequence numbers whose empty frames are compared exactly
struct ExactLine {
    uint16_t first = 0;
    uint16_t last = 0;
};

struct LossLine {
    int histogram = 0;
    int64_t events = 0;
};

struct LineFile {
    std::vector<DescLine> descs;
    std::vector<JobLine> jobs;
    std::vector<FrameLine> frames;
    std::vector<EventLine> events;
    std::vector<TimedLine> timed;
    std::vector<LlrFrameLine> llr_frames;
    std::vector<TotalLine> totals;
    std::vector<RegisterLine> registers;
    std::vector<RecordLine> records;
    std::vector<MaybeLine> maybes;
    std::vector<ExactLine> exact;
    std::vector<LossLine> losses;
    std::vector<std::string> model_errors;  // error lines of the expectation
    std::vector<std::string> errors;        // unparsed lines

    std::vector<const TimedLine*> timed_of(const std::string& kind) const;
};

// Reads a file, collecting every unparsed line as an error
LineFile read_lines(const std::string& path);
LineFile read_lines(std::istream& in, const std::string& where);

std::string format(const DescLine& line);
std::string format(const JobLine& line);
std::string format(const FrameLine& line);
std::string format(const EventLine& line);
std::string format(const TimedLine& line);
std::string format(const LlrFrameLine& line);
std::string format(const TotalLine& line);
std::string format(const RegisterLine& line);
std::string format(const RecordLine& line);
std::string format(const MaybeLine& line);
std::string format(const ExactLine& line);
std::string format(const LossLine& line);

}  // namespace fh
