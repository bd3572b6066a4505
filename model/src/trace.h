// ============================================================================
// trace.h
// Two-branch trace file records, reader and writer
// ============================================================================

#pragma once

#include <algorithm>
#include <cstdint>
#include <iosfwd>
#include <string>
#include <vector>

#include "code.h"
#include "demapper.h"

namespace fh {

enum class FrameStatus { kDead, kHeaderError, kOk, kPayloadError };

struct BranchRecord {
    FrameStatus status = FrameStatus::kDead;
    int code = kRate56;  // code identifier in the frame header
    int modulation = kQam256;       // header bits 1:0, the front-end's own reading
    int next_modulation = kQam256;  // header bits 3:2, the announcement
    unsigned weight = 0;
    std::vector<uint32_t> symbols;  // modulation_symbols(modulation) of them

    bool sent() const { return status == FrameStatus::kOk || status == FrameStatus::kPayloadError; }
};

struct TraceCodeword {
    uint16_t seq = 0;
    int64_t t_air_ns = 0;
    int code = kRate56;  // code the far end encoded with
    int modulation = kQam256;  // modulation of the air frame
    InfoBits info{};
    BranchRecord branch[2];
};

struct ClockSetting {
    double ppm = 0.0;
    double ppm_per_second = 0.0;
};

struct TraceEvent {
    int64_t time_ns = 0;
    std::string kind;         // clock_stop, clock_start, reset, window, select, drain
    std::string argument;     // A, B, rx_a, rx_b, dec, sys
    std::vector<int> values;  // window: histogram, offset, shift; select: code
};

// Checks the arguments of an event kind, returns an empty string when valid
std::string check_event(const std::string& kind, const std::vector<std::string>& arguments, TraceEvent& event);

struct Trace {
    std::string name;
    uint64_t seed = 0;
    int codewords = 0;
    int first_seq = 0;
    int code = kRate56;  // code of every codeword whose record names none
    ClockSetting clock[3];  // A, B, REF
    int64_t latency_ns[2] = {0, 0};
    std::vector<TraceEvent> events;
    std::vector<std::string> comments;
    std::vector<TraceCodeword> records;

    // Pin time of the last symbol of codeword n on branch b, without jitter.
    // A frame of another modulation than the air frame's starts with it and
    // ends by the difference of the two periods earlier or later.
    int64_t pin_time_ns(size_t n, int b) const {
        const TraceCodeword& record = records[n];
        return record.t_air_ns + latency_ns[b] + modulation_period_ns(record.branch[b].modulation) -
               modulation_period_ns(record.modulation);
    }

    // Index of the first record at or after from with this sequence number,
    // the record count when there is none. Numbers follow each other unless
    // the far end jumps, so the offset from first_seq is tried first.
    int64_t index_of(uint16_t seq, int64_t from = 0) const {
        const int64_t guess = int64_t(uint16_t(seq - uint16_t(first_seq)));
        if (guess >= from && guess < int64_t(records.size()) && records[size_t(guess)].seq == seq) return guess;
        for (int64_t n = std::max<int64_t>(from, 0); n < int64_t(records.size()); ++n)
            if (records[size_t(n)].seq == seq) return n;
        return int64_t(records.size());
    }
};

Trace read_trace(const std::string& path);
Trace read_trace(std::istream& in, const std::string& where);
void write_trace(std::ostream& out, const Trace& trace);

std::string info_to_hex(const uint8_t* bits, int count);
void hex_to_bits(const std::string& hex, uint8_t* bits, int count);

}  // namespace fh
