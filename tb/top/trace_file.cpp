// ============================================================================
// trace_file.cpp
// Trace reader and link-frame builder for the testbench
// ============================================================================

#include "trace_file.h"

#include <cstdlib>
#include <fstream>
#include <random>
#include <sstream>
#include <stdexcept>

namespace tb {

namespace {

[[noreturn]] void fail(const std::string& path, int line, const std::string& what) {
  throw std::runtime_error(path + ":" + std::to_string(line) + ": " + what);
}

int hex_digit(char c) {
  if (c >= '0' && c <= '9') return c - '0';
  if (c >= 'a' && c <= 'f') return c - 'a' + 10;
  if (c >= 'A' && c <= 'F') return c - 'A' + 10;
  return -1;
}

bool hex_bytes(const std::string& text, std::vector<uint8_t>& out) {
  if (text.size() % 2) return false;
  out.clear();
  for (size_t i = 0; i < text.size(); i += 2) {
    int high = hex_digit(text[i]);
    int low = hex_digit(text[i + 1]);
    if (high < 0 || low < 0) return false;
    out.push_back(uint8_t(high << 4 | low));
  }
  return true;
}

int clock_index(const std::string& name) {
  if (name == "A") return 0;
  if (name == "B") return 1;
  if (name == "REF") return 2;
  return -1;
}

BranchRecord parse_branch(const std::string& word, const std::string& path, int line) {
  BranchRecord record;
  if (word == "dead") return record;
  size_t first = word.find(':');
  std::string head = word.substr(0, first);
  size_t slash = head.find('/');
  std::string status = head.substr(0, slash);

  // header flags /MN, written only when either is not 0
  if (slash != std::string::npos) {
    std::string flags = head.substr(slash);
    if (flags.size() != 3 || flags[1] < '0' || flags[1] > '3' || flags[2] < '0' || flags[2] > '3' || flags == "/00")
      fail(path, line, "bad modulation flags '" + flags + "'");
    record.modulation = flags[1] - '0';
    record.next_modulation = flags[2] - '0';
  }
  if (status == "herr" && first == std::string::npos) {
    record.kind = RecordKind::kHeaderError;
    return record;
  }
  size_t second = word.find(':', first == std::string::npos ? first : first + 1);
  if (first == std::string::npos || second == std::string::npos) fail(path, line, "bad branch record");
  std::string weight = word.substr(first + 1, second - first - 1);
  std::string symbols = word.substr(second + 1);
  if (status == "ok")
    record.kind = RecordKind::kOk;
  else if (status == "perr")
    record.kind = RecordKind::kPayloadError;
  else
    fail(path, line, "unknown branch status '" + status + "'");
  std::vector<uint8_t> weight_bytes;
  if (weight.size() != 4 || !hex_bytes(weight, weight_bytes)) fail(path, line, "bad noise weight");
  record.noise_weight = unsigned(weight_bytes[0]) << 8 | weight_bytes[1];
  int count = frame_symbols(record.modulation);
  if (symbols.size() != size_t(count) * 6 || !hex_bytes(symbols, record.symbol_bytes))
    fail(path, line, "need " + std::to_string(count) + " symbols of six hexadecimal digits");
  return record;
}

}  // namespace

int info_bits(int code) { return code == 1 ? 1728 : kInfoBits; }

Trace read_trace(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open trace " + path);
  Trace trace;
  std::string text;
  int line = 0;
  bool seen_codewords = false;
  while (std::getline(in, text)) {
    ++line;
    if (!text.empty() && text.back() == '\r') text.pop_back();
    if (text.empty() || text[0] == '#') continue;
    std::istringstream fields(text);
    std::string key;
    fields >> key;
    if (key == "trace") {
      if (!(fields >> trace.name)) fail(path, line, "bad trace line");
    } else if (key == "seed") {
      if (!(fields >> trace.seed)) fail(path, line, "bad seed line");
    } else if (key == "codewords") {
      if (!(fields >> trace.codewords)) fail(path, line, "bad codewords line");
      seen_codewords = true;
    } else if (key == "first_seq") {
      if (!(fields >> trace.first_seq) || trace.first_seq < 0 || trace.first_seq > 65535)
        fail(path, line, "bad first_seq line");
    } else if (key == "code") {
      if (!(fields >> trace.code) || trace.code < 0 || trace.code >= kCodes) fail(path, line, "bad code line");
      if (!trace.records.empty()) fail(path, line, "code line after the first cw line");
    } else if (key == "clock") {
      std::string name;
      ClockSetting clock;
      if (!(fields >> name >> clock.ppm >> clock.ppm_per_second) || clock_index(name) < 0)
        fail(path, line, "bad clock line");
      trace.clock[clock_index(name)] = clock;
    } else if (key == "latency") {
      std::string name;
      int64_t value;
      if (!(fields >> name >> value) || clock_index(name) < 0 || clock_index(name) > 1)
        fail(path, line, "bad latency line");
      trace.latency_ns[clock_index(name)] = value;
    } else if (key == "event") {
      TraceEvent event;
      if (!(fields >> event.time_ns >> event.kind)) fail(path, line, "bad event line");
      for (std::string word; fields >> word;) event.arguments.push_back(word);
      if (!event.arguments.empty()) event.argument = event.arguments[0];
      bool clock = event.kind == "clock_stop" || event.kind == "clock_start";
      bool reset = event.kind == "reset";
      bool window = event.kind == "window";
      bool drain = event.kind == "drain";
      bool select = event.kind == "select";
      if (clock && (event.arguments.size() != 1 || (event.argument != "A" && event.argument != "B")))
        fail(path, line, "bad clock event");
      if (reset && (event.arguments.size() != 1 || (event.argument != "rx_a" && event.argument != "rx_b" &&
                                                     event.argument != "dec" && event.argument != "sys")))
        fail(path, line, "bad reset event");
      if (window) {
        if (event.arguments.size() != 3) fail(path, line, "bad window event");
        int histogram = std::atoi(event.arguments[0].c_str());
        if (histogram < 0 || histogram > 4) fail(path, line, "bad window histogram");
      }
      if (drain && !event.arguments.empty()) fail(path, line, "bad drain event");
      if (select && (event.arguments.size() != 1 || std::atoi(event.argument.c_str()) < 0 ||
                     std::atoi(event.argument.c_str()) > 15))
        fail(path, line, "bad select event");
      if (!clock && !reset && !window && !drain && !select) fail(path, line, "unknown event '" + event.kind + "'");
      trace.events.push_back(event);
    } else if (key == "cw") {
      CodewordRecord record;
      int seq;
      std::string info, branch_a, branch_b;
      if (!(fields >> seq >> record.t_air_ns >> info >> branch_a >> branch_b) || seq < 0 || seq > 65535)
        fail(path, line, "bad cw line");
      record.seq = uint16_t(seq);
      record.line = line;
      record.branch[0] = parse_branch(branch_a, path, line);
      record.branch[1] = parse_branch(branch_b, path, line);

      // code and modulation of the codeword, and identifiers that name the other code
      record.code = trace.code;
      int identifier[2] = {-1, -1};
      int rank = -1;
      for (std::string word; fields >> word;) {
        size_t equals = word.find('=');
        std::string name = word.substr(0, equals);
        std::string value = equals == std::string::npos ? "" : word.substr(equals + 1);
        int here = name == "code" ? 0 : name == "mod" ? 1 : name == "id_a" ? 2 : name == "id_b" ? 3 : -1;
        bool digit = value.size() == 1 && value[0] >= '0' && value[0] <= (here == 1 ? '3' : '1');
        if (here <= rank || !digit) fail(path, line, "bad code field '" + word + "'");
        rank = here;
        if (here == 0)
          record.code = value[0] - '0';
        else if (here == 1)
          record.modulation = value[0] - '0';
        else
          identifier[here - 2] = value[0] - '0';
      }
      for (int b = 0; b < 2; ++b) {
        BranchRecord& copy = record.branch[b];
        copy.code = record.code;
        if (copy.kind == RecordKind::kDead) copy.modulation = copy.next_modulation = record.modulation;
        if (identifier[b] < 0) continue;
        if (copy.kind == RecordKind::kDead) fail(path, line, "identifier given for a branch that sends no frame");
        if (identifier[b] == record.code) fail(path, line, "identifier equal to the codeword's code");
        copy.code = identifier[b];
      }

      int digits = info_bits(record.code) / 4;
      if (int(info.size()) != digits) fail(path, line, "info needs " + std::to_string(digits) + " hexadecimal digits");
      for (int digit = 0; digit < digits; ++digit) {
        int value = hex_digit(info[size_t(digit)]);
        if (value < 0) fail(path, line, "bad info digit");
        for (int bit = 0; bit < 4; ++bit) record.info[size_t(digit * 4 + bit)] = uint8_t((value >> (3 - bit)) & 1);
      }
      if (!trace.records.empty() && record.t_air_ns <= trace.records.back().t_air_ns)
        fail(path, line, "t_air not increasing");
      trace.records.push_back(std::move(record));
    } else {
      fail(path, line, "unknown line '" + key + "'");
    }
    std::string rest;
    if (fields >> rest) fail(path, line, "trailing text '" + rest + "'");
  }
  if (!seen_codewords || trace.codewords != int(trace.records.size()))
    fail(path, line, "codewords line does not match the number of cw records");
  if (trace.records.empty()) fail(path, line, "no codeword records");
  return trace;
}

uint8_t crc8(const uint8_t* data, int count) {
  uint8_t crc = 0xFF;
  for (int i = 0; i < count; ++i) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 0x80) ? uint8_t(crc << 1 ^ 0x07) : uint8_t(crc << 1);
  }
  return crc;
}

uint16_t crc16_bytes(const uint8_t* data, int count) {
  uint16_t crc = 0xFFFF;
  for (int i = 0; i < count; ++i) {
    crc ^= uint16_t(data[i]) << 8;
    for (int bit = 0; bit < 8; ++bit) crc = (crc & 0x8000) ? uint16_t(crc << 1 ^ 0x1021) : uint16_t(crc << 1);
  }
  return crc;
}

uint16_t crc16_bits(const uint8_t* bits, int count) {
  uint16_t crc = 0xFFFF;
  for (int i = 0; i < count; ++i) {
    bool feedback = ((crc >> 15) & 1) ^ (bits[i] & 1);
    crc = uint16_t(crc << 1);
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

int64_t pin_time_ns(const Trace& trace, const CodewordRecord& record, int branch) {
  return record.t_air_ns + trace.latency_ns[branch] + period_ns(record.branch[branch].modulation) -
         period_ns(record.modulation);
}

std::vector<uint8_t> build_frame(const CodewordRecord& record, int branch, uint64_t filler_seed) {
  const BranchRecord& copy = record.branch[branch];
  const int payload = 3 * frame_symbols(copy.modulation);
  std::vector<uint8_t> frame(size_t(frame_bytes(copy.modulation)), 0);
  frame[0] = 0x47;
  frame[1] = 0xB8;
  frame[2] = uint8_t(record.seq >> 8);
  frame[3] = uint8_t(record.seq);
  frame[4] = uint8_t(copy.code << 4 | copy.next_modulation << 2 | copy.modulation);
  frame[5] = uint8_t(copy.noise_weight >> 8);
  frame[6] = uint8_t(copy.noise_weight);
  frame[7] = crc8(&frame[2], 5);

  // A header-error record carries no symbols, so its payload is filler.
  if (copy.kind == RecordKind::kHeaderError) {
    std::mt19937_64 filler(filler_seed);
    for (int i = 8; i < payload + 8; ++i) frame[size_t(i)] = uint8_t(filler());
    frame[7] ^= 0x5A;
  } else {
    for (int i = 0; i < payload; ++i) frame[size_t(8 + i)] = copy.symbol_bytes[size_t(i)];
  }

  uint16_t crc = crc16_bytes(&frame[8], payload);
  if (copy.kind == RecordKind::kPayloadError) crc ^= 0x0810;
  frame[size_t(payload + 8)] = uint8_t(crc >> 8);
  frame[size_t(payload + 9)] = uint8_t(crc);
  return frame;
}

std::string bits_to_hex(const uint8_t* bits, int count) {
  static const char digits[] = "0123456789abcdef";
  std::string out;
  for (int i = 0; i < count; i += 4) {
    int value = 0;
    for (int bit = 0; bit < 4; ++bit) value = value << 1 | (i + bit < count ? bits[i + bit] & 1 : 0);
    out.push_back(digits[value]);
  }
  return out;
}

}  // namespace tb
