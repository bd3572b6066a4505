// ============================================================================
// settings.cpp
// Settings parser with strict key checking
// ============================================================================

#include "settings.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

#include "trace.h"

namespace fh {

namespace {

std::string trim(const std::string& text) {
    const size_t a = text.find_first_not_of(" \t\r");
    if (a == std::string::npos) return "";
    const size_t b = text.find_last_not_of(" \t\r");
    return text.substr(a, b - a + 1);
}

double to_double(const std::string& text) {
    size_t used = 0;
    const double value = std::stod(text, &used);
    if (used != text.size()) throw std::invalid_argument("not a number: " + text);
    return value;
}

int64_t to_int(const std::string& text) {
    size_t used = 0;
    const long long value = std::stoll(text, &used, 10);
    if (used != text.size()) throw std::invalid_argument("not an integer: " + text);
    return value;
}

std::vector<std::string> words(const std::string& text) {
    std::istringstream in(text);
    std::vector<std::string> out;
    std::string word;
    while (in >> word) {
        if (word.back() == ',') word.pop_back();
        if (!word.empty()) out.push_back(word);
    }
    return out;
}

std::vector<IndexRange> ranges(const std::string& text) {
    std::vector<IndexRange> out;
    for (const auto& word : words(text)) {
        const size_t dash = word.find('-');
        IndexRange range;
        range.first = to_int(word.substr(0, dash));
        range.last = dash == std::string::npos ? range.first : to_int(word.substr(dash + 1));
        if (range.last < range.first) throw std::invalid_argument("empty range " + word);
        out.push_back(range);
    }
    return out;
}

std::vector<int64_t> indices(const std::string& text) {
    std::vector<int64_t> out;
    for (const auto& range : ranges(text))
        for (int64_t n = range.first; n <= range.last; ++n) out.push_back(n);
    return out;
}

void pair(const std::string& text, double& first, double& second) {
    const auto list = words(text);
    if (list.size() != 2) throw std::invalid_argument("need two numbers: " + text);
    first = to_double(list[0]);
    second = to_double(list[1]);
}

EventSetting event(const std::string& text) {
    const auto list = words(text);
    if (list.size() < 2) throw std::invalid_argument("event needs a time and a kind");
    EventSetting out;
    const std::string& time = list[0];
    if (time.rfind("cw", 0) == 0) {
        const size_t sign = time.find_first_of("+-", 2);
        if (sign == std::string::npos) throw std::invalid_argument("event time cw<N>+<ns> expected");
        out.codeword = to_int(time.substr(2, sign - 2));
        out.time_ns = to_int(time.substr(sign));
    } else {
        out.time_ns = to_int(time);
    }
    TraceEvent checked;
    const std::string problem = check_event(list[1], std::vector<std::string>(list.begin() + 2, list.end()), checked);
    if (!problem.empty()) throw std::invalid_argument(problem);
    out.kind = checked.kind;
    out.argument = checked.argument;
    out.values = checked.values;
    return out;
}

int modulation_code(const std::string& text) {
    const int64_t m = to_int(text);
    if (m < 0 || m > 3) throw std::invalid_argument("modulation must lie in 0..3: " + text);
    return int(m);
}

// entries <n>:<M> or <a>-<b>:<M>
std::vector<ModulationRun> modulation_runs(const std::string& text) {
    std::vector<ModulationRun> out;
    for (const auto& word : words(text)) {
        const size_t colon = word.find(':');
        if (colon == std::string::npos) throw std::invalid_argument("expected <codewords>:<modulation>: " + word);
        const auto range = ranges(word.substr(0, colon));
        if (range.size() != 1) throw std::invalid_argument("bad codeword range in " + word);
        out.push_back({range[0], modulation_code(word.substr(colon + 1))});
    }
    return out;
}

// entries <codeword>:<step>
std::vector<SequenceJump> sequence_jumps(const std::string& text) {
    std::vector<SequenceJump> out;
    for (const auto& word : words(text)) {
        const size_t colon = word.find(':');
        if (colon == std::string::npos) throw std::invalid_argument("expected <codeword>:<step>: " + word);
        SequenceJump jump;
        jump.codeword = to_int(word.substr(0, colon));
        const int64_t step = to_int(word.substr(colon + 1));
        if (jump.codeword < 1) throw std::invalid_argument("seq_jump codeword must be 1 or later: " + word);
        if (step < 2 || step > 32767) throw std::invalid_argument("seq_jump step must lie in 2..32767: " + word);
        jump.step = int(step);
        for (const auto& other : out)
            if (other.codeword == jump.codeword) throw std::invalid_argument("seq_jump names a codeword twice: " + word);
        out.push_back(jump);
    }
    if (out.empty()) throw std::invalid_argument("seq_jump needs at least one entry");
    return out;
}

// entries <codeword>:<count>
std::vector<SignErrors> sign_error_list(const std::string& text) {
    std::vector<SignErrors> out;
    for (const auto& word : words(text)) {
        const size_t colon = word.find(':');
        if (colon == std::string::npos) throw std::invalid_argument("expected <codeword>:<count>: " + word);
        SignErrors entry;
        entry.codeword = to_int(word.substr(0, colon));
        const int64_t count = to_int(word.substr(colon + 1));
        if (entry.codeword < 0) throw std::invalid_argument("sign_errors codeword must not be negative: " + word);
        if (count < 1 || count > kMaxSymbols)
            throw std::invalid_argument("sign_errors count must lie in 1.." + std::to_string(kMaxSymbols) + ": " + word);
        entry.count = int(count);
        for (const auto& other : out)
            if (other.codeword == entry.codeword)
                throw std::invalid_argument("sign_errors names a codeword twice: " + word);
        out.push_back(entry);
    }
    if (out.empty()) throw std::invalid_argument("sign_errors needs at least one entry");
    return out;
}

std::vector<CycleProfile> profiles(const std::string& text) {
    std::vector<CycleProfile> out;
    for (const auto& word : words(text)) {
        const size_t slash = word.find('/');
        if (slash == std::string::npos) throw std::invalid_argument("expected <modulation>/<code>: " + word);
        CycleProfile profile;
        profile.modulation = modulation_code(word.substr(0, slash));
        const int64_t code = to_int(word.substr(slash + 1));
        if (code != 0 && code != 1) throw std::invalid_argument("code must be 0 or 1: " + word);
        profile.code = int(code);
        out.push_back(profile);
    }
    if (out.empty()) throw std::invalid_argument("profile_cycle needs at least one entry");
    return out;
}

void thresholds(const std::string& text, double out[3]) {
    const auto list = words(text);
    if (list.size() != 3) throw std::invalid_argument("need three thresholds in dB: " + text);
    for (int k = 0; k < 3; ++k) out[k] = to_double(list[size_t(k)]);
}

// modulation keys of the far end
bool apply_modulation_key(Settings& s, const std::string& key, const std::string& value) {
    const char* names[4] = {"qam256", "qam64", "qam16", "qpsk"};
    for (int m = 0; m < 4; ++m)
        if (key == names[m]) {
            s.modulation_ranges[m] = ranges(value);
            return true;
        }
    if (key == "modulation") s.modulation = modulation_code(value);
    else if (key == "profile_cycle") s.profile_cycle = profiles(value);
    else if (key == "profile_cycle_range") {
        const auto list = ranges(value);
        if (list.size() != 1) throw std::invalid_argument("profile_cycle_range is one range a-b");
        s.profile_cycle_range = list[0];
    }
    else if (key == "adapt") {
        const int64_t on = to_int(value);
        if (on != 0 && on != 1) throw std::invalid_argument("adapt must be 0 or 1");
        s.adapt = on == 1;
    }
    else if (key == "adapt_down_db") thresholds(value, s.adapt_down_db);
    else if (key == "adapt_up_db") thresholds(value, s.adapt_up_db);
    else if (key == "adapt_delay") s.adapt_delay = int(to_int(value));
    else return false;
    return true;
}

// identifier and fade depth of one branch
bool apply_identifier_key(BranchSetting& b, const std::string& base, const std::string& value) {
    if (base == "misread") b.misread = modulation_runs(value);
    else if (base == "stuck_mod") b.stuck_mod = modulation_runs(value);
    else if (base == "wrong_announce") b.wrong_announce = modulation_runs(value);
    else if (base == "misread_valid") b.misread_valid = ranges(value);
    else if (base == "sign_errors") b.sign_errors = sign_error_list(value);
    else if (base == "stuck56") b.stuck56 = ranges(value);
    else if (base == "stuck34") b.stuck34 = ranges(value);
    else if (base == "fade_db") b.fade_db = to_double(value);
    else return false;
    return true;
}

// information bits of chosen codewords
bool apply_word_key(Settings& s, const std::string& key, const std::string& value) {
    if (key == "zero_words") s.zero_words = ranges(value);
    else if (key == "low_weight_words") s.low_weight_words = ranges(value);
    else return false;
    return true;
}

bool overlap(const std::vector<IndexRange>& first, const std::vector<IndexRange>& second) {
    for (const auto& a : first)
        for (const auto& b : second)
            if (a.first <= b.last && b.first <= a.last) return true;
    return false;
}

void check_identifier_keys(const Settings& s) {
    for (const auto& b : s.branch) {
        if (overlap(b.stuck56, b.stuck34) || overlap(b.stuck56, b.wrong_code) || overlap(b.stuck34, b.wrong_code))
            throw std::invalid_argument("stuck56, stuck34 and wrong_code ranges of a branch overlap");
        if (b.fade_db && *b.fade_db < 0.0) throw std::invalid_argument("fade_db must not be negative");
    }
    if (overlap(s.zero_words, s.low_weight_words))
        throw std::invalid_argument("zero_words and low_weight_words ranges overlap");
}

std::vector<IndexRange> run_ranges(const std::vector<ModulationRun>& runs) {
    std::vector<IndexRange> out;
    for (const auto& run : runs) out.push_back(run.range);
    return out;
}

bool overlap_within(const std::vector<IndexRange>& list) {
    for (size_t i = 0; i < list.size(); ++i)
        for (size_t j = i + 1; j < list.size(); ++j)
            if (overlap({list[i]}, {list[j]})) return true;
    return false;
}

void check_modulation_keys(const Settings& s) {
    for (int m = 0; m < 4; ++m) {
        if (overlap_within(s.modulation_ranges[m])) throw std::invalid_argument("a modulation's ranges overlap");
        for (int other = m + 1; other < 4; ++other)
            if (overlap(s.modulation_ranges[m], s.modulation_ranges[other]))
                throw std::invalid_argument("qam256, qam64, qam16 and qpsk ranges overlap");
    }
    if (s.profile_cycle.empty() != !s.profile_cycle_range)
        throw std::invalid_argument("profile_cycle and profile_cycle_range go together");
    if (s.adapt) {
        bool ranges_given = !s.profile_cycle.empty();
        for (const auto& list : s.modulation_ranges) ranges_given = ranges_given || !list.empty();
        if (ranges_given) throw std::invalid_argument("adapt sets every modulation, so no range or cycle may be given");
        if (s.adapt_delay < 1) throw std::invalid_argument("adapt_delay must be at least 1");
        for (int k = 0; k < 3; ++k)
            if (s.adapt_up_db[k] <= s.adapt_down_db[k])
                throw std::invalid_argument("each adapt_up_db threshold must lie above its adapt_down_db one");
        for (int k = 0; k < 2; ++k)
            if (s.adapt_down_db[k + 1] >= s.adapt_down_db[k] || s.adapt_up_db[k + 1] >= s.adapt_up_db[k])
                throw std::invalid_argument("adapt thresholds must fall from 256-QAM to QPSK");
    }
    for (const auto& b : s.branch) {
        const auto misread = run_ranges(b.misread), stuck = run_ranges(b.stuck_mod);
        if (overlap_within(misread) || overlap_within(stuck) || overlap(misread, stuck))
            throw std::invalid_argument("misread and stuck_mod ranges of a branch overlap");
        if (overlap_within(run_ranges(b.wrong_announce)))
            throw std::invalid_argument("wrong_announce ranges of a branch overlap");
    }
}

// misread_valid names misread frames, sign_errors codewords of the trace
void check_frame_keys(const Settings& s) {
    for (int b = 0; b < 2; ++b) {
        const BranchSetting& branch = s.branch[b];
        const std::string name = b ? "_b" : "_a";
        if (overlap_within(branch.misread_valid))
            throw std::invalid_argument("misread_valid" + name + " ranges overlap");
        for (const auto& range : branch.misread_valid) {
            if (range.last >= s.codewords)
                throw std::invalid_argument("misread_valid" + name + " refers to codeword past the end");
            for (int64_t n = range.first; n <= range.last; ++n) {
                bool misread = false;
                for (const auto& run : branch.misread) misread = misread || run.range.contains(n);
                for (const auto& run : branch.stuck_mod) misread = misread || run.range.contains(n);
                if (!misread)
                    throw std::invalid_argument("misread_valid" + name + " codeword " + std::to_string(n) +
                                                " has no misread or stuck_mod entry");
            }
        }
        for (const auto& entry : branch.sign_errors)
            if (entry.codeword >= s.codewords)
                throw std::invalid_argument("sign_errors" + name + " refers to codeword past the end");
    }
}

void apply(Settings& s, const std::string& key, const std::string& value) {
    // per-branch keys end in _a or _b
    const bool branch_key = key.size() > 2 && (key.substr(key.size() - 2) == "_a" || key.substr(key.size() - 2) == "_b");
    if (branch_key) {
        BranchSetting& b = s.branch[key.back() == 'a' ? 0 : 1];
        const std::string base = key.substr(0, key.size() - 2);
        if (apply_identifier_key(b, base, value)) return;
        if (base == "snr_offset_db") b.snr_offset_db = to_double(value);
        else if (base == "dead") b.dead = ranges(value);
        else if (base == "fade") b.fades = ranges(value);
        else if (base == "damaged") b.damaged = ranges(value);
        else if (base == "wrong_code") b.wrong_code = ranges(value);
        else if (base == "herr") b.header_errors = indices(value);
        else if (base == "perr") b.payload_errors = indices(value);
        else if (base == "herr_probability") b.header_error_probability = to_double(value);
        else if (base == "perr_probability") b.payload_error_probability = to_double(value);
        else if (base == "clock") pair(value, b.clock_ppm, b.clock_drift);
        else if (base == "latency_ns") b.latency_ns = to_int(value);
        else if (base == "glitch") {
            const auto list = words(value);
            if (list.size() != 3) throw std::invalid_argument("glitch needs a time, a duration and a spacing in ns");
            GlitchSetting glitch;
            glitch.first = event(list[0] + " clock_start " + (key.back() == 'a' ? "A" : "B"));
            glitch.duration_ns = to_int(list[1]);
            glitch.spacing_ns = to_int(list[2]);
            if (glitch.duration_ns < 0 || glitch.spacing_ns < 100)
                throw std::invalid_argument("glitch duration must not be negative, spacing at least 100 ns");
            b.glitches.push_back(glitch);
        }
        else throw std::invalid_argument("unknown key " + key);
        return;
    }
    if (apply_word_key(s, key, value)) return;
    if (apply_modulation_key(s, key, value)) return;
    if (key == "name") s.name = value;
    else if (key == "seed") s.seed = uint64_t(to_int(value));
    else if (key == "codewords") s.codewords = int(to_int(value));
    else if (key == "first_seq") s.first_seq = int(to_int(value));
    else if (key == "seq_jump") s.seq_jumps = sequence_jumps(value);
    else if (key == "code") s.code = int(to_int(value));
    else if (key == "code_switch") s.code_switch = int(to_int(value));
    else if (key == "rate56") s.rate56 = ranges(value);
    else if (key == "rate34") s.rate34 = ranges(value);
    else if (key == "first_t_ns") s.first_t_ns = to_int(value);
    else if (key == "far_ppm") s.far_ppm = to_double(value);
    else if (key == "snr_db") s.snr_db = to_double(value);
    else if (key == "fading") s.fading = value;
    else if (key == "rician_k_db") s.rician_k_db = to_double(value);
    else if (key == "coherence") s.coherence = to_double(value);
    else if (key == "deep_fade_probability") s.deep_fade_probability = to_double(value);
    else if (key == "deep_fade_db") s.deep_fade_db = to_double(value);
    else if (key == "deep_fade_length") s.deep_fade_length = int(to_int(value));
    else if (key == "noise_error_percent") s.noise_error_percent = to_double(value);
    else if (key == "target_iterations") {
        s.target_iterations.clear();
        for (const auto& word : words(value)) s.target_iterations.push_back(int(to_int(word)));
    }
    else if (key == "llr_step") s.llr_step = to_double(value);
    else if (key == "jitter_ns") s.jitter_ns = to_int(value);
    else if (key == "clock_ref") pair(value, s.ref_ppm, s.ref_drift);
    else if (key == "event") s.events.push_back(event(value));
    else if (key == "air_shift") {
        const auto list = words(value);
        if (list.size() != 2) throw std::invalid_argument("air_shift needs a codeword and a time in ns");
        s.air_shifts.push_back({to_int(list[0]), to_int(list[1])});
    }
    else throw std::invalid_argument("unknown key " + key);
}

void check(const Settings& s) {
    if (s.name.empty()) throw std::invalid_argument("name is missing");
    if (s.codewords < 1) throw std::invalid_argument("codewords must be positive");
    if (s.first_seq < 0 || s.first_seq > 65535) throw std::invalid_argument("first_seq out of range");
    for (const auto& jump : s.seq_jumps)
        if (jump.codeword >= s.codewords) throw std::invalid_argument("seq_jump refers to codeword past the end");
    if (s.code != 0 && s.code != 1) throw std::invalid_argument("code must be 0 (rate 5/6) or 1 (rate 3/4)");
    if (s.code_switch < 0) throw std::invalid_argument("code_switch must not be negative");
    for (const auto& a : s.rate56)
        for (const auto& b : s.rate34)
            if (a.first <= b.last && b.first <= a.last) throw std::invalid_argument("rate56 and rate34 ranges overlap");
    if (s.fading != "none" && s.fading != "rayleigh" && s.fading != "rician")
        throw std::invalid_argument("fading must be none, rayleigh or rician");
    if (s.llr_step <= 0.0) throw std::invalid_argument("llr_step must be positive");
    if (s.coherence < 0.0) throw std::invalid_argument("coherence must not be negative");
    if (s.jitter_ns < 0 || s.jitter_ns > 20) throw std::invalid_argument("jitter_ns must lie in 0..20");
    const int64_t skew = s.branch[0].latency_ns - s.branch[1].latency_ns;
    if (skew > 2000 || skew < -2000) throw std::invalid_argument("inter-branch skew exceeds 2 us");
    for (const auto& b : s.branch) {
        if (b.latency_ns < 0) throw std::invalid_argument("latency must not be negative");
        for (double p : {b.header_error_probability, b.payload_error_probability})
            if (p < 0.0 || p > 1.0) throw std::invalid_argument("probability out of range");
    }
    if (s.deep_fade_probability < 0.0 || s.deep_fade_probability > 1.0)
        throw std::invalid_argument("deep_fade_probability out of range");
    check_identifier_keys(s);
    check_modulation_keys(s);
    check_frame_keys(s);
    for (int target : s.target_iterations)
        if (target < 0 || target > 8) throw std::invalid_argument("target_iterations must lie in 0..8");
}

}  // namespace

namespace {

const CycleProfile* cycle_entry(const Settings& s, int64_t n) {
    if (s.profile_cycle.empty() || !s.profile_cycle_range || !s.profile_cycle_range->contains(n)) return nullptr;
    return &s.profile_cycle[size_t((n - s.profile_cycle_range->first) % int64_t(s.profile_cycle.size()))];
}

}  // namespace

uint16_t codeword_seq(const Settings& s, int64_t n) {
    int64_t seq = s.first_seq + n;
    for (const auto& jump : s.seq_jumps)
        if (jump.codeword <= n) seq += jump.step - 1;
    return uint16_t(seq & 0xFFFF);
}

int set_modulation(const Settings& s, int64_t n) {
    int modulation = s.modulation;
    if (const CycleProfile* entry = cycle_entry(s, n)) modulation = entry->modulation;
    for (int m = 0; m < 4; ++m)
        for (const auto& range : s.modulation_ranges[m])
            if (range.contains(n)) modulation = m;
    return modulation;
}

int branch_modulation(const Settings& s, int64_t n, int b, int air) {
    for (const auto& run : s.branch[b].misread)
        if (run.range.contains(n)) {
            if (run.modulation == air)
                throw std::invalid_argument("misread of codeword " + std::to_string(n) + " names its own modulation");
            return run.modulation;
        }
    for (const auto& run : s.branch[b].stuck_mod)
        if (run.range.contains(n)) return run.modulation;
    return air;
}

int adapt_step(const Settings& s, int last, double snr_db) {
    if (last < 3 && snr_db < s.adapt_down_db[last]) return last + 1;
    if (last > 0 && snr_db > s.adapt_up_db[last - 1]) return last - 1;
    return last;
}

int codeword_code(const Settings& s, int64_t n) {
    int code = s.code;
    if (s.code_switch > 0) code = int((s.code + n / s.code_switch) % 2);
    if (const CycleProfile* entry = cycle_entry(s, n)) code = entry->code;
    for (const auto& range : s.rate56)
        if (range.contains(n)) code = 0;
    for (const auto& range : s.rate34)
        if (range.contains(n)) code = 1;
    return code;
}

int branch_code(const Settings& s, int64_t n, int b) {
    const int code = codeword_code(s, n);
    for (const auto& range : s.branch[b].stuck56)
        if (range.contains(n)) return 0;
    for (const auto& range : s.branch[b].stuck34)
        if (range.contains(n)) return 1;
    for (const auto& range : s.branch[b].wrong_code)
        if (range.contains(n)) return 1 - code;
    return code;
}

Settings read_settings(const std::string& path, const std::vector<std::string>& overrides) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error(path + ": cannot open");
    Settings settings;
    std::string text;
    int line = 0;
    auto take = [&](const std::string& entry, const std::string& where) {
        const size_t equals = entry.find('=');
        if (equals == std::string::npos) throw std::runtime_error(where + ": expected key = value");
        try {
            apply(settings, trim(entry.substr(0, equals)), trim(entry.substr(equals + 1)));
        } catch (const std::exception& error) {
            throw std::runtime_error(where + ": " + error.what());
        }
    };
    while (std::getline(in, text)) {
        ++line;
        const std::string entry = trim(text.substr(0, text.find('#')));
        if (!entry.empty()) take(entry, path + ":" + std::to_string(line));
    }
    for (const auto& entry : overrides) take(entry, "--set " + entry);
    try {
        check(settings);
    } catch (const std::exception& error) {
        throw std::runtime_error(path + ": " + error.what());
    }
    return settings;
}

}  // namespace fh
