// ============================================================================
// lines.cpp
// Line parsing and formatting
// ============================================================================

#include "lines.h"

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "trace.h"

namespace fh {

namespace {

constexpr long long kTimeMax = (1LL << 62);

bool parse_int(const std::string& word, long long low, long long high, long long& value) {
    size_t used = 0;
    try {
        value = std::stoll(word, &used, 10);
    } catch (const std::exception&) {
        return false;
    }
    return used == word.size() && value >= low && value <= high;
}

bool read_int(std::istream& in, long long low, long long high, long long& value) {
    std::string word;
    return bool(in >> word) && parse_int(word, low, high, value);
}

bool read_figure(std::istream& in, long long high, int& value) {
    std::string word;
    if (!(in >> word)) return false;
    if (word == "*") {
        value = kUnchecked;
        return true;
    }
    long long parsed;
    if (!parse_int(word, 0, high, parsed)) return false;
    value = int(parsed);
    return true;
}

bool read_time(std::istream& in, int64_t& time, bool allow_star) {
    std::string word;
    if (!(in >> word)) return false;
    if (allow_star && word == "*") {
        time = kNoTime;
        return true;
    }
    long long parsed;
    if (!parse_int(word, 0, kTimeMax, parsed)) return false;
    time = parsed;
    return true;
}

bool read_syndrome(std::istream& in, int& value) {
    std::string word;
    if (!(in >> word)) return false;
    if (word == "-") {
        value = kNoSyndrome;
        return true;
    }
    if (word == "*") {
        value = kUnchecked;
        return true;
    }
    long long parsed;
    if (!parse_int(word, 0, kMaxChecks, parsed)) return false;
    value = int(parsed);
    return true;
}

bool read_branch(std::istream& in, int& branch) {
    std::string word;
    if (!(in >> word) || (word != "A" && word != "B")) return false;
    branch = word == "A" ? 0 : 1;
    return true;
}

bool read_words(std::istream& in, std::array<uint32_t, kRecordWords>& words) {
    std::string hex;
    if (!(in >> hex) || hex.size() != size_t(8 * kRecordWords)) return false;
    for (int w = 0; w < kRecordWords; ++w) {
        uint32_t value = 0;
        for (int d = 0; d < 8; ++d) {
            const char c = hex[size_t(8 * w + d)];
            int digit;
            if (c >= '0' && c <= '9') digit = c - '0';
            else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
            else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
            else return false;
            value = value << 4 | uint32_t(digit);
        }
        words[size_t(w)] = value;
    }
    return true;
}

bool at_end(std::istream& in) {
    std::string rest;
    return !(in >> rest);
}

bool at_end_peek(std::istream& in) {
    in >> std::ws;
    return in.peek() == std::char_traits<char>::eof();
}

std::string figure(long long value) { return value == kUnchecked ? "*" : std::to_string(value); }

std::string time_text(int64_t time) { return time == kNoTime ? "*" : std::to_string(time); }

std::string syndrome_text(int value) {
    if (value == kNoSyndrome) return "-";
    return figure(value);
}

const char* kTimedKinds[] = {"reset", "window", "select", "drain", "ready", "pop", "announce", "done", "readout"};

}  // namespace

std::vector<const TimedLine*> LineFile::timed_of(const std::string& kind) const {
    std::vector<const TimedLine*> out;
    for (const auto& line : timed)
        if (line.kind == kind) out.push_back(&line);
    return out;
}

LineFile read_lines(const std::string& path) {
    std::ifstream in(path);
    if (!in) {
        LineFile file;
        file.errors.push_back(path + ": cannot open");
        return file;
    }
    return read_lines(in, path);
}

LineFile read_lines(std::istream& in, const std::string& where) {
    LineFile file;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        ++number;
        if (text.empty() || text[0] == '#') continue;
        std::istringstream fields(text);
        std::string key;
        fields >> key;
        long long v[9] = {0, 0, 0, 0, 0, 0, 0, 0, 0};
        bool ok = false;
        bool timed_kind = false;
        for (const char* kind : kTimedKinds) timed_kind = timed_kind || key == kind;

        if (key == "desc") {
            DescLine line;
            ok = read_branch(fields, line.branch) && read_int(fields, 0, 65535, v[0]) &&
                 read_figure(fields, 20, line.slot) && read_int(fields, 0, kCodes - 1, v[3]) &&
                 read_int(fields, 0, 1, v[1]) && read_int(fields, 0, (1 << 24) - 1, v[2]) &&
                 read_figure(fields, kMaxChecks, line.syndrome_weight) &&
                 read_figure(fields, 65535, line.magnitude_sum) && read_figure(fields, 65535, line.weight);
            // the modulation and the announcement follow, written by every
            // writer since adaptive modulation and 0 when a line lacks them
            if (ok && !at_end_peek(fields))
                ok = read_int(fields, 0, 3, v[4]) && read_int(fields, 0, 3, v[5]);
            ok = ok && at_end(fields);
            if (ok) {
                line.seq = uint16_t(v[0]);
                line.code = int(v[3]);
                line.modulation = int(v[4]);
                line.next_modulation = int(v[5]);
                line.payload_ok = v[1] != 0;
                line.stamp = uint32_t(v[2]);
                file.descs.push_back(line);
            }
        } else if (key == "job") {
            ok = read_int(fields, 0, 65535, v[0]) && read_int(fields, 0, 2, v[1]) && read_int(fields, 0, 2, v[2]) &&
                 read_int(fields, 0, 15, v[3]) && read_int(fields, 0, 15, v[4]) && read_int(fields, 0, 1, v[5]) &&
                 read_int(fields, 0, kCodes - 1, v[6]) && at_end(fields);
            if (ok)
                file.jobs.push_back({uint16_t(v[0]), int(v[1]), int(v[2]), int(v[3]), int(v[4]), v[5] != 0, int(v[6])});
        } else if (key == "frame") {
            FrameLine line;
            std::string payload;
            ok = read_int(fields, 0, 65535, v[0]) && read_int(fields, 0, 1, v[1]) && read_int(fields, 0, 3, v[2]) &&
                 read_int(fields, 0, 1, v[3]) && read_int(fields, 0, 15, v[4]) && read_int(fields, 0, 3, v[5]) &&
                 read_int(fields, 0, kCodes - 1, v[6]) && read_int(fields, 0, 1, v[7]) && read_int(fields, 0, 1, v[8]) &&
                 bool(fields >> payload);
            long long modulation = 0;
            if (ok && !at_end_peek(fields)) ok = read_int(fields, 0, 3, modulation);
            ok = ok && at_end(fields);
            if (ok && payload == "*") {
                line.payload_checked = false;
            } else if (ok) {
                try {
                    hex_to_bits(payload, line.payload.data(), info_bits(int(v[6])));
                } catch (const std::exception&) {
                    ok = false;
                }
            }
            if (ok) {
                line.seq = uint16_t(v[0]);
                line.empty = v[1] != 0;
                line.source = int(v[2]);
                line.success = v[3] != 0;
                line.iterations = int(v[4]);
                line.attempts = int(v[5]);
                line.code = int(v[6]);
                line.mismatch = v[7] != 0;
                line.no_evidence = v[8] != 0;
                line.modulation = int(modulation);
                file.frames.push_back(line);
            }
        } else if (key == "event") {
            EventLine line;
            ok = read_int(fields, 0, 65535, v[0]) && read_int(fields, 0, 4, v[1]) && read_int(fields, 0, 1, v[2]) &&
                 read_int(fields, 0, 255, v[3]) && read_syndrome(fields, line.syndrome[0]) &&
                 read_syndrome(fields, line.syndrome[1]) && read_figure(fields, 1, line.capture_dropped) &&
                 read_int(fields, 0, kCodes - 1, v[4]) && read_time(fields, line.time, true) && at_end(fields);
            if (ok) {
                line.seq = uint16_t(v[0]);
                line.outcome = int(v[1]);
                line.decoded = int(v[2]);
                line.iterations = int(v[3]);
                line.code = int(v[4]);
                file.events.push_back(line);
            }
        } else if (timed_kind) {
            TimedLine line;
            line.kind = key;
            ok = read_time(fields, line.time, false);
            if (ok && key == "reset") {
                ok = bool(fields >> line.domain) &&
                     (line.domain == "rx_a" || line.domain == "rx_b" || line.domain == "dec" || line.domain == "sys");
            } else if (ok && key == "window") {
                ok = read_int(fields, 0, 4, v[0]) && read_int(fields, 0, 65535, v[1]) && read_int(fields, 0, 15, v[2]);
                for (int k = 0; k < 3 && ok; ++k) line.value[k] = int(v[k]);
            } else if (ok && key == "select") {
                ok = read_int(fields, 0, 15, v[0]);
                line.value[0] = int(v[0]);
            } else if (ok && key == "pop") {
                ok = read_branch(fields, line.branch) && read_int(fields, 0, 65535, v[0]);
                line.seq = uint16_t(v[0]);
            } else if (ok && key == "announce") {
                ok = read_int(fields, 0, 65535, v[0]) && read_int(fields, 0, 1, v[1]);
                line.seq = uint16_t(v[0]);
                line.value[0] = int(v[1]);
            } else if (ok && key == "done") {
                ok = read_int(fields, 0, 65535, v[0]) && read_int(fields, 0, 2, v[1]);
                line.seq = uint16_t(v[0]);
                line.value[0] = int(v[1]);
            }
            ok = ok && at_end(fields);
            if (ok) file.timed.push_back(line);
        } else if (key == "llrframe") {
            LlrFrameLine line;
            ok = read_branch(fields, line.branch) && read_int(fields, 0, 65535, v[0]) &&
                 read_figure(fields, kBits, line.count) && read_time(fields, line.first, true) &&
                 read_time(fields, line.last, true) && at_end(fields);
            line.seq = uint16_t(v[0]);
            if (ok) file.llr_frames.push_back(line);
        } else if (key == "total") {
            ok = read_int(fields, 0, 5, v[0]) && read_int(fields, 0, 63, v[1]) &&
                 read_int(fields, 0, 0xFFFFFFFFLL, v[2]) && at_end(fields);
            if (ok) file.totals.push_back({int(v[0]), int(v[1]), int64_t(v[2])});
        } else if (key == "register") {
            RegisterLine line;
            std::string value;
            ok = bool(fields >> line.name >> value) && at_end(fields);
            if (ok && value == "*") {
                line.value = kUnchecked;
            } else if (ok) {
                ok = value.size() == 10 && value.compare(0, 2, "0x") == 0 &&
                     value.find_first_not_of("0123456789abcdefABCDEF", 2) == std::string::npos;
                if (ok) line.value = int64_t(std::stoull(value.substr(2), nullptr, 16));
            }
            if (ok) file.registers.push_back(line);
        } else if (key == "record") {
            RecordLine line;
            ok = read_int(fields, 0, 2047, v[0]) && read_words(fields, line.words) && at_end(fields);
            line.slot = int(v[0]);
            if (ok) file.records.push_back(line);
        } else if (key == "capture") {
            RecordLine line;
            std::string kind;
            line.capture = true;
            ok = read_int(fields, 0, 65535, v[0]) && bool(fields >> kind) && (kind == "must" || kind == "may") &&
                 read_words(fields, line.words) && at_end(fields);
            line.seq = uint16_t(v[0]);
            line.must = kind == "must";
            if (ok) file.records.push_back(line);
        } else if (key == "maybe") {
            MaybeLine line;
            ok = bool(fields >> line.kind) &&
                 (line.kind == "frame" || line.kind == "event" || line.kind == "llrA" || line.kind == "llrB") &&
                 read_int(fields, 0, 65535, v[0]) && at_end(fields);
            line.seq = uint16_t(v[0]);
            if (ok) file.maybes.push_back(line);
        } else if (key == "exact") {
            ok = read_int(fields, 0, 65535, v[0]) && read_int(fields, 0, 65535, v[1]) && at_end(fields);
            if (ok) file.exact.push_back({uint16_t(v[0]), uint16_t(v[1])});
        } else if (key == "loss") {
            ok = read_int(fields, 0, 1, v[0]) && read_int(fields, 0, 0xFFFFFFFFLL, v[1]) && at_end(fields);
            if (ok) file.losses.push_back({int(v[0]), int64_t(v[1])});
        } else if (key == "error") {
            std::string message;
            std::getline(fields >> std::ws, message);
            file.model_errors.push_back(message);
            ok = true;
        }
        if (!ok) file.errors.push_back(where + ":" + std::to_string(number) + ": unparsed line: " + text.substr(0, 80));
    }
    return file;
}

std::string format(const DescLine& line) {
    std::ostringstream out;
    out << "desc " << (line.branch == 0 ? 'A' : 'B') << ' ' << line.seq << ' ' << figure(line.slot) << ' '
        << line.code << ' ' << int(line.payload_ok) << ' ' << line.stamp << ' ' << figure(line.syndrome_weight) << ' '
        << figure(line.magnitude_sum) << ' ' << figure(line.weight) << ' ' << line.modulation << ' '
        << line.next_modulation;
    return out.str();
}

std::string format(const JobLine& line) {
    std::ostringstream out;
    out << "job " << line.seq << ' ' << line.attempt << ' ' << line.source << ' ' << line.limit << ' '
        << line.iterations << ' ' << int(line.success) << ' ' << line.code;
    return out.str();
}

std::string format(const FrameLine& line) {
    std::ostringstream out;
    out << "frame " << line.seq << ' ' << int(line.empty) << ' ' << line.source << ' ' << int(line.success) << ' '
        << line.iterations << ' ' << line.attempts << ' ' << line.code << ' ' << int(line.mismatch) << ' '
        << int(line.no_evidence) << ' ' << (line.payload_checked ? info_to_hex(line.payload.data(), info_bits(line.code)) : std::string("*"))
        << ' ' << line.modulation;
    return out.str();
}

std::string format(const EventLine& line) {
    std::ostringstream out;
    out << "event " << line.seq << ' ' << line.outcome << ' ' << line.decoded << ' ' << line.iterations << ' '
        << syndrome_text(line.syndrome[0]) << ' ' << syndrome_text(line.syndrome[1]) << ' '
        << figure(line.capture_dropped) << ' ' << line.code << ' ' << time_text(line.time);
    return out.str();
}

std::string format(const TimedLine& line) {
    std::ostringstream out;
    out << line.kind << ' ' << line.time;
    if (line.kind == "reset") out << ' ' << line.domain;
    if (line.kind == "window") out << ' ' << line.value[0] << ' ' << line.value[1] << ' ' << line.value[2];
    if (line.kind == "pop") out << ' ' << (line.branch == 0 ? 'A' : 'B') << ' ' << line.seq;
    if (line.kind == "announce" || line.kind == "done") out << ' ' << line.seq << ' ' << line.value[0];
    if (line.kind == "select") out << ' ' << line.value[0];
    return out.str();
}

std::string format(const LlrFrameLine& line) {
    std::ostringstream out;
    out << "llrframe " << (line.branch == 0 ? 'A' : 'B') << ' ' << line.seq << ' ' << figure(line.count) << ' '
        << time_text(line.first) << ' ' << time_text(line.last);
    return out.str();
}

std::string format(const TotalLine& line) {
    std::ostringstream out;
    out << "total " << line.histogram << ' ' << line.bin << ' ' << line.value;
    return out.str();
}

std::string format(const RegisterLine& line) {
    if (line.value == kUnchecked) return "register " + line.name + " *";
    char value[16];
    std::snprintf(value, sizeof value, "0x%08x", unsigned(line.value & 0xFFFFFFFF));
    return "register " + line.name + " " + value;
}

std::string format(const RecordLine& line) {
    std::string out = line.capture ? "capture " + std::to_string(line.seq) + (line.must ? " must " : " may ")
                                   : "record " + std::to_string(line.slot) + " ";
    char word[16];
    for (uint32_t value : line.words) {
        std::snprintf(word, sizeof word, "%08x", unsigned(value));
        out += word;
    }
    return out;
}

std::string format(const ExactLine& line) {
    return "exact " + std::to_string(line.first) + " " + std::to_string(line.last);
}
std::string format(const MaybeLine& line) { return "maybe " + line.kind + " " + std::to_string(line.seq); }

std::string format(const LossLine& line) {
    return "loss " + std::to_string(line.histogram) + " " + std::to_string(line.events);
}

}  // namespace fh
