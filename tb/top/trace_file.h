// ============================================================================
// trace_file.h
// Trace reader and link-frame builder for the testbench
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace tb {

constexpr int kInfoBits     = 1920;
constexpr int kCodes        = 2;
constexpr int kModulations  = 4;
constexpr int kIdleGapBytes = 16;

// Link frame of modulation m (0 256-QAM to 3 QPSK): S symbols, 3S + 10
// bytes, the stamp on the last payload byte 3S + 7
constexpr int frame_symbols(int m) { return 2304 / (8 - 2 * m); }
constexpr int frame_bytes(int m) { return 3 * frame_symbols(m) + 10; }
constexpr int last_payload_byte(int m) { return 3 * frame_symbols(m) + 7; }
constexpr int64_t period_ns(int m) { return 40 * int64_t(frame_symbols(m)); }

enum class RecordKind { kDead, kHeaderError, kOk, kPayloadError };

struct BranchRecord {
  RecordKind kind = RecordKind::kDead;
  int code = 0;  // identifier sent in the link header
  int modulation = 0;       // header bits 1:0
  int next_modulation = 0;  // header bits 3:2
  unsigned noise_weight = 0;
  std::vector<uint8_t> symbol_bytes;  // 3S bytes in link order
};

struct CodewordRecord {
  uint16_t seq = 0;
  int64_t t_air_ns = 0;
  int code = 0;
  int modulation = 0;  // of the air frame
  std::array<uint8_t, kInfoBits> info{};
  BranchRecord branch[2];
  int line = 0;
};

struct ClockSetting {
  double ppm = 0.0;
  double ppm_per_second = 0.0;
};

struct TraceEvent {
  int64_t time_ns = 0;
  std::string kind;
  std::string argument;  // the first of the arguments
  std::vector<std::string> arguments;
};

struct Trace {
  std::string name;
  uint64_t seed = 0;
  int codewords = 0;
  int first_seq = 0;
  int code = 0;
  ClockSetting clock[3];  // A, B, REF
  int64_t latency_ns[2] = {0, 0};
  std::vector<TraceEvent> events;
  std::vector<CodewordRecord> records;
};

// Throws std::runtime_error naming the file and line of the first bad line
Trace read_trace(const std::string& path);

uint8_t crc8(const uint8_t* data, int count);
uint16_t crc16_bytes(const uint8_t* data, int count);
uint16_t crc16_bits(const uint8_t* bits, int count);

// Information bits of a code: 1,920 for rate 5/6, 1,728 for rate 3/4
int info_bits(int code);

// Pin time of the last symbol of a branch's frame, without jitter; a frame
// read at another modulation ends by the period difference earlier or later
int64_t pin_time_ns(const Trace& trace, const CodewordRecord& record, int branch);

// The 3S + 10 link bytes of a record, with the CRC fault its kind asks for
std::vector<uint8_t> build_frame(const CodewordRecord& record, int branch, uint64_t filler_seed);

std::string bits_to_hex(const uint8_t* bits, int count);

}  // namespace tb
