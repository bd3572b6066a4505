// ============================================================================
// settings.h
// Trace generator settings file
// ============================================================================

#pragma once

#include <cstdint>
#include <map>
#include <optional>
#include <string>
#include <vector>

namespace fh {

struct IndexRange {
    int64_t first = 0, last = 0;
    bool contains(int64_t n) const { return n >= first && n <= last; }
};

// Far-end frame timing step: t_air of codeword `from` and later moves by ns
struct AirShift {
    int64_t from = 0;
    int64_t ns = 0;
};

// Modulation given to a run of codewords
struct ModulationRun {
    IndexRange range;
    int modulation = 0;
};

// Far-end numbering step: codeword `codeword` takes the number of the one
// before it plus step, and the later codewords follow on
struct SequenceJump {
    int64_t codeword = 0;
    int step = 0;
};

// Symbols of one frame whose I and Q samples are both negated
struct SignErrors {
    int64_t codeword = 0;
    int count = 0;
};

struct CycleProfile {
    int modulation = 0;
    int code = 0;
};

struct EventSetting {
    int64_t codeword = -1;  // -1 when the time is absolute
    int64_t time_ns = 0;    // absolute, or relative to t_air of codeword
    std::string kind, argument;
    std::vector<int> values;
};

// Glitches of a returning forwarded clock: from `first` for duration_ns,
// one every spacing_ns, written into the trace as clock_start events of a
// running clock
struct GlitchSetting {
    EventSetting first;
    int64_t duration_ns = 0;
    int64_t spacing_ns = 0;
};

struct BranchSetting {
    double snr_offset_db = 0.0;
    std::vector<IndexRange> dead, fades;
    std::vector<IndexRange> damaged;  // frames that may be sent while the clock glitches
    std::vector<IndexRange> wrong_code;  // frames whose identifier names the other code
    std::vector<IndexRange> stuck56, stuck34;  // frames whose identifier names that code
    std::optional<double> fade_db;  // depth of this branch's forced fades, deep_fade_db when unset
    std::vector<ModulationRun> misread;         // header read as another modulation
    std::vector<ModulationRun> stuck_mod;       // the same over a run, silent where it matches
    std::vector<ModulationRun> wrong_announce;  // announcement replaced
    std::vector<IndexRange> misread_valid;      // misread frames modulated at the modulation read
    std::vector<SignErrors> sign_errors;
    std::vector<GlitchSetting> glitches;
    std::vector<int64_t> header_errors, payload_errors;
    double header_error_probability = 0.0;
    double payload_error_probability = 0.0;
    double clock_ppm = 0.0, clock_drift = 0.0;
    int64_t latency_ns = 3000;
};

struct Settings {
    std::string name;
    uint64_t seed = 1;
    int codewords = 48;
    int first_seq = 0;
    std::vector<SequenceJump> seq_jumps;
    int code = 0;         // code of codeword 0, and of every codeword without a switch
    int code_switch = 0;  // codewords between code changes, 0 for none
    std::vector<IndexRange> rate56, rate34;  // ranges set to one code after the switching
    int modulation = 0;  // of every codeword without a range or cycle
    std::vector<IndexRange> modulation_ranges[4];  // qam256, qam64, qam16, qpsk
    std::vector<CycleProfile> profile_cycle;
    std::optional<IndexRange> profile_cycle_range;
    bool adapt = false;
    double adapt_down_db[3] = {0.0, 0.0, 0.0};  // leave 256-QAM, 64-QAM, 16-QAM below
    double adapt_up_db[3] = {0.0, 0.0, 0.0};    // return to 256-QAM, 64-QAM, 16-QAM above
    int adapt_delay = 2;
    std::vector<IndexRange> zero_words;        // all information bits zero
    std::vector<IndexRange> low_weight_words;  // one or two information ones
    int64_t first_t_ns = 40000;
    double far_ppm = 0.0;
    double snr_db = 30.0;
    std::string fading = "none";  // none, rayleigh, rician
    double rician_k_db = 6.0;
    double coherence = 0.0;       // codewords, 0 for independent draws
    double deep_fade_probability = 0.0;
    double deep_fade_db = 25.0;
    int deep_fade_length = 3;
    double noise_error_percent = 0.0;
    // First-decode iterations per codeword, cycled; 0 keeps snr_db
    std::vector<int> target_iterations;
    double llr_step = 0.5;
    int64_t jitter_ns = 20;
    double ref_ppm = 0.0, ref_drift = 0.0;
    BranchSetting branch[2];
    std::vector<EventSetting> events;
    std::vector<AirShift> air_shifts;
};

// Reads key = value lines; overrides are applied after the file, in order
Settings read_settings(const std::string& path, const std::vector<std::string>& overrides);

// Code of codeword n, and the identifier that branch b's frame carries
int codeword_code(const Settings& settings, int64_t n);
int branch_code(const Settings& settings, int64_t n, int b);

// Sequence number of codeword n, first_seq and every jump up to n applied
uint16_t codeword_seq(const Settings& settings, int64_t n);

// Modulation of codeword n from the modulation keys, without adaptation
int set_modulation(const Settings& settings, int64_t n);
// Modulation that branch b's front-end reads for an air frame of `air`
int branch_modulation(const Settings& settings, int64_t n, int b, int air);
// Far end's next decision from its last one and the better branch's SNR
int adapt_step(const Settings& settings, int last, double snr_db);

}  // namespace fh
