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
constexpr int kSymbols      = 288;
constexpr int kFrameBytes   = 874;
constexpr int kLastPayload  = 871;
constexpr int kIdleGapBytes = 16;

enum class RecordKind { kDead, kHeaderError, kOk, kPayloadError };

struct BranchRecord {
  RecordKind kind = RecordKind::kDead;
  int code = 0;  // identifier sent in the link header
  unsigned noise_weight = 0;
  std::vector<uint8_t> symbol_bytes;  // 864 bytes in link order
};

struct CodewordRecord {
  uint16_t seq = 0;
  int64_t t_air_ns = 0;
  int code = 0;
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

// The 874 link bytes of a record, with the CRC fault its kind asks for
std::vector<uint8_t> build_frame(const CodewordRecord& record, int branch, uint64_t filler_seed);

std::string bits_to_hex(const uint8_t* bits, int count);

}  // namespace tb
