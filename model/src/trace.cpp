// ============================================================================
// trace.cpp
// Trace file reader and writer
// ============================================================================

#include "trace.h"

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace fh {

namespace {

int hex_digit(char c) {
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
}

const char kHex[] = "0123456789abcdef";

[[noreturn]] void fail(const std::string& where, int line, const std::string& what) {
    throw std::runtime_error(where + ":" + std::to_string(line) + ": " + what);
}

// Header flags of a frame, written /MN after its status when either is not 0
void parse_flags(const std::string& text, BranchRecord& record, const std::string& where, int line) {
    if (text.size() != 3 || text[0] != '/' || text[1] < '0' || text[1] > '3' || text[2] < '0' || text[2] > '3')
        fail(where, line, "bad modulation flags '" + text + "'");
    record.modulation = text[1] - '0';
    record.next_modulation = text[2] - '0';
    if (record.modulation == kQam256 && record.next_modulation == kQam256)
        fail(where, line, "modulation flags /00 are written as none");
}

BranchRecord parse_branch(const std::string& word, const std::string& where, int line) {
    BranchRecord record;
    if (word == "dead") return record;
    const size_t first = word.find(':');
    const std::string head = word.substr(0, first);
    const size_t slash = head.find('/');
    const std::string status = head.substr(0, slash);
    if (slash != std::string::npos) parse_flags(head.substr(slash), record, where, line);
    if (status == "herr" && first == std::string::npos) {
        record.status = FrameStatus::kHeaderError;
        return record;
    }
    const size_t second = word.find(':', first + 1);
    if (first == std::string::npos || second == std::string::npos) fail(where, line, "bad branch record");
    if (status == "ok")
        record.status = FrameStatus::kOk;
    else if (status == "perr")
        record.status = FrameStatus::kPayloadError;
    else
        fail(where, line, "bad frame status '" + status + "'");

    const std::string weight = word.substr(first + 1, second - first - 1);
    if (weight.size() != 4) fail(where, line, "W must be four hex digits");
    for (char c : weight) {
        const int d = hex_digit(c);
        if (d < 0) fail(where, line, "bad hex digit in W");
        record.weight = record.weight * 16 + unsigned(d);
    }

    const size_t symbols_at = second + 1;
    const int count = modulation_symbols(record.modulation);
    if (word.size() - symbols_at != size_t(6 * count))
        fail(where, line, "need " + std::to_string(count) + " symbols of six hex digits");
    record.symbols.resize(size_t(count));
    for (int s = 0; s < count; ++s) {
        uint32_t value = 0;
        for (int d = 0; d < 6; ++d) {
            const int digit = hex_digit(word[symbols_at + 6 * s + d]);
            if (digit < 0) fail(where, line, "bad hex digit in symbols");
            value = value << 4 | uint32_t(digit);
        }
        record.symbols[s] = value;
    }
    return record;
}

void write_branch(std::ostream& out, const BranchRecord& record) {
    const char* status = "dead";
    switch (record.status) {
        case FrameStatus::kDead: out << status; return;
        case FrameStatus::kHeaderError: status = "herr"; break;
        case FrameStatus::kOk: status = "ok"; break;
        case FrameStatus::kPayloadError: status = "perr"; break;
    }
    out << status;
    if (record.modulation != kQam256 || record.next_modulation != kQam256)
        out << '/' << record.modulation << record.next_modulation;
    if (record.status == FrameStatus::kHeaderError) return;
    char weight[8];
    std::snprintf(weight, sizeof weight, "%04x", record.weight & 0xFFFF);
    out << ':' << weight << ':';
    std::string text(6 * record.symbols.size(), '0');
    for (size_t s = 0; s < record.symbols.size(); ++s)
        for (int d = 0; d < 6; ++d) text[6 * s + d] = kHex[(record.symbols[s] >> (20 - 4 * d)) & 0xF];
    out << text;
}

int branch_index(const std::string& name, const std::string& where, int line) {
    if (name == "A") return 0;
    if (name == "B") return 1;
    if (name == "REF") return 2;
    fail(where, line, "unknown branch '" + name + "'");
}

}  // namespace

std::string check_event(const std::string& kind, const std::vector<std::string>& arguments, TraceEvent& event) {
    event.kind = kind;
    event.argument.clear();
    event.values.clear();
    if (kind == "clock_stop" || kind == "clock_start") {
        if (arguments.size() != 1 || (arguments[0] != "A" && arguments[0] != "B")) return "bad clock event";
        event.argument = arguments[0];
    } else if (kind == "reset") {
        if (arguments.size() != 1) return "bad reset event";
        const std::string& domain = arguments[0];
        if (domain != "rx_a" && domain != "rx_b" && domain != "dec" && domain != "sys") return "bad reset event";
        event.argument = domain;
    } else if (kind == "window") {
        const long high[3] = {4, 65535, 15};
        if (arguments.size() != 3) return "window needs a histogram, an offset and a shift";
        for (size_t k = 0; k < 3; ++k) {
            size_t used = 0;
            long value = -1;
            try {
                value = std::stol(arguments[k], &used, 10);
            } catch (const std::exception&) {
                used = 0;
            }
            if (used != arguments[k].size() || value < 0 || value > high[k]) return "bad window event";
            event.values.push_back(int(value));
        }
    } else if (kind == "select") {
        size_t used = 0;
        long value = -1;
        try {
            if (arguments.size() == 1) value = std::stol(arguments[0], &used, 10);
        } catch (const std::exception&) {
            used = 0;
        }
        if (arguments.size() != 1 || used != arguments[0].size() || value < 0 || value > 15)
            return "select needs a code identifier, 0 to 15";
        event.values.push_back(int(value));
    } else if (kind == "drain") {
        if (!arguments.empty()) return "drain takes no argument";
    } else {
        return "unknown event '" + kind + "'";
    }
    return "";
}

std::string info_to_hex(const uint8_t* bits, int count) {
    std::string text(size_t(count / 4), '0');
    for (int d = 0; d < count / 4; ++d) {
        int value = 0;
        for (int k = 0; k < 4; ++k) value = value << 1 | (bits[4 * d + k] & 1);
        text[d] = kHex[value];
    }
    return text;
}

void hex_to_bits(const std::string& hex, uint8_t* bits, int count) {
    if (hex.size() != size_t(count / 4)) throw std::runtime_error("hex field has the wrong length");
    for (int d = 0; d < count / 4; ++d) {
        const int value = hex_digit(hex[d]);
        if (value < 0) throw std::runtime_error("bad hex digit");
        for (int k = 0; k < 4; ++k) bits[4 * d + k] = (value >> (3 - k)) & 1;
    }
}

Trace read_trace(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error(path + ": cannot open");
    return read_trace(in, path);
}

Trace read_trace(std::istream& in, const std::string& where) {
    Trace trace;
    std::string text;
    int line = 0;
    bool have_name = false, have_count = false;
    while (std::getline(in, text)) {
        ++line;
        if (text.empty()) continue;
        if (text[0] == '#') {
            trace.comments.push_back(text);
            continue;
        }
        std::istringstream fields(text);
        std::string key;
        fields >> key;
        if (key == "cw") {
            TraceCodeword record;
            unsigned seq;
            std::string info, a, b, word;
            if (!(fields >> seq >> record.t_air_ns >> info >> a >> b) || seq > 65535) fail(where, line, "bad cw line");
            record.seq = uint16_t(seq);
            record.branch[0] = parse_branch(a, where, line);
            record.branch[1] = parse_branch(b, where, line);

            // code and modulation of the codeword and identifiers that
            // disagree with the code, in this order
            record.code = trace.code;
            int identifier[2] = {-1, -1};
            int rank = -1;
            while (fields >> word) {
                const size_t equals = word.find('=');
                const std::string name = word.substr(0, equals);
                const std::string value = equals == std::string::npos ? "" : word.substr(equals + 1);
                const int here = name == "code" ? 0 : name == "mod" ? 1 : name == "id_a" ? 2 : name == "id_b" ? 3 : -1;
                const bool digit = value.size() == 1 && value[0] >= '0' && value[0] <= (here == 1 ? '3' : '1');
                if (here <= rank || !digit) fail(where, line, "bad code field '" + word + "'");
                rank = here;
                if (here == 0) {
                    record.code = value[0] - '0';
                    if (record.code == trace.code) fail(where, line, "code field equal to the trace's code");
                } else if (here == 1) {
                    record.modulation = value[0] - '0';
                    if (record.modulation == kQam256) fail(where, line, "mod=0 is written as none");
                } else {
                    identifier[here - 2] = value[0] - '0';
                }
            }
            for (int branch = 0; branch < 2; ++branch) {
                BranchRecord& copy = record.branch[branch];
                copy.code = record.code;
                if (copy.status == FrameStatus::kDead) copy.modulation = copy.next_modulation = record.modulation;
                if (identifier[branch] < 0) continue;
                if (!copy.sent()) fail(where, line, "identifier given for a branch that sends no frame");
                if (identifier[branch] == record.code) fail(where, line, "identifier equal to the codeword's code");
                copy.code = identifier[branch];
            }
            try {
                hex_to_bits(info, record.info.data(), info_bits(record.code));
            } catch (const std::exception& error) {
                fail(where, line, std::string("info: ") + error.what());
            }
            trace.records.push_back(std::move(record));
        } else if (key == "trace") {
            if (!(fields >> trace.name)) fail(where, line, "bad trace line");
            have_name = true;
        } else if (key == "seed") {
            if (!(fields >> trace.seed)) fail(where, line, "bad seed line");
        } else if (key == "codewords") {
            if (!(fields >> trace.codewords)) fail(where, line, "bad codewords line");
            have_count = true;
        } else if (key == "first_seq") {
            if (!(fields >> trace.first_seq) || trace.first_seq < 0 || trace.first_seq > 65535)
                fail(where, line, "bad first_seq line");
        } else if (key == "code") {
            if (!(fields >> trace.code) || !valid_code(trace.code)) fail(where, line, "bad code line");
            if (!trace.records.empty()) fail(where, line, "code line after the first cw line");
        } else if (key == "clock") {
            std::string name;
            ClockSetting clock;
            if (!(fields >> name >> clock.ppm >> clock.ppm_per_second)) fail(where, line, "bad clock line");
            trace.clock[branch_index(name, where, line)] = clock;
        } else if (key == "latency") {
            std::string name;
            int64_t value;
            if (!(fields >> name >> value)) fail(where, line, "bad latency line");
            const int b = branch_index(name, where, line);
            if (b > 1) fail(where, line, "latency is per branch");
            trace.latency_ns[b] = value;
        } else if (key == "event") {
            TraceEvent event;
            std::string kind, word;
            std::vector<std::string> arguments;
            if (!(fields >> event.time_ns >> kind)) fail(where, line, "bad event line");
            while (fields >> word) arguments.push_back(word);
            const std::string problem = check_event(kind, arguments, event);
            if (!problem.empty()) fail(where, line, problem);
            trace.events.push_back(event);
        } else {
            fail(where, line, "unknown line '" + key + "'");
        }
        std::string rest;
        if (fields >> rest) fail(where, line, "trailing text '" + rest + "'");
    }
    if (!have_name || !have_count) fail(where, line, "missing trace or codewords line");
    if (size_t(trace.codewords) != trace.records.size())
        fail(where, line, "codewords says " + std::to_string(trace.codewords) + ", file has " +
                              std::to_string(trace.records.size()));
    // Numbers rise by 1 from record to record, or jump by up to 32,767 where
    // the far end skipped some (seq_jump).
    for (size_t n = 0; n < trace.records.size(); ++n) {
        const uint16_t seq = trace.records[n].seq;
        const int step = n == 0 ? 0 : uint16_t(seq - trace.records[n - 1].seq);
        if (n == 0 ? seq != uint16_t(trace.first_seq) : step < 1 || step > 32767)
            fail(where, line, "cw records out of sequence");
    }
    return trace;
}

void write_trace(std::ostream& out, const Trace& trace) {
    out << "trace " << trace.name << '\n';
    for (const auto& comment : trace.comments) out << comment << '\n';
    out << "seed " << trace.seed << '\n';
    out << "codewords " << trace.codewords << '\n';
    out << "first_seq " << trace.first_seq << '\n';
    out << "code " << trace.code << '\n';
    const char* names[3] = {"A", "B", "REF"};
    for (int c = 0; c < 3; ++c)
        out << "clock " << names[c] << ' ' << trace.clock[c].ppm << ' ' << trace.clock[c].ppm_per_second << '\n';
    out << "latency A " << trace.latency_ns[0] << '\n';
    out << "latency B " << trace.latency_ns[1] << '\n';
    for (const auto& event : trace.events) {
        out << "event " << event.time_ns << ' ' << event.kind;
        if (!event.argument.empty()) out << ' ' << event.argument;
        for (int value : event.values) out << ' ' << value;
        out << '\n';
    }
    for (const auto& record : trace.records) {
        out << "cw " << record.seq << ' ' << record.t_air_ns << ' '
            << info_to_hex(record.info.data(), info_bits(record.code)) << ' ';
        write_branch(out, record.branch[0]);
        out << ' ';
        write_branch(out, record.branch[1]);
        if (record.code != trace.code) out << " code=" << record.code;
        if (record.modulation != kQam256) out << " mod=" << record.modulation;
        for (int b = 0; b < 2; ++b)
            if (record.branch[b].sent() && record.branch[b].code != record.code)
                out << (b == 0 ? " id_a=" : " id_b=") << record.branch[b].code;
        out << '\n';
    }
}

}  // namespace fh
