// ============================================================================
// generator.cpp
// Channel, modulation and frame records of a trace
// ============================================================================

#include "generator.h"

#include <algorithm>
#include <cmath>
#include <optional>
#include <sstream>

#include "decoder.h"
#include "demapper.h"

namespace fh {

namespace {

uint64_t splitmix(uint64_t& x) {
    uint64_t z = (x += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

// Independent streams per purpose, so one setting does not move the others.
// The codes are two apart because each branch adds its index.
enum Stream {
    kStreamInfo = 1,
    kStreamFading = 2,
    kStreamNoise = 4,
    kStreamFrames = 6,
    kStreamEstimate = 8,
    kStreamWords = 10,
    kStreamLongNoise = 12,
    kStreamSigns = 14
};

Random stream(uint64_t seed, int purpose, int branch) {
    return Random(seed * 1000003ull + uint64_t(purpose + branch) * 7919ull);
}

constexpr double kPi = 3.14159265358979323846;

bool in_ranges(const std::vector<IndexRange>& list, int64_t n) {
    for (const auto& range : list)
        if (range.contains(n)) return true;
    return false;
}

// Negates both axes of `count` distinct symbols. Under the Gray map that
// flips bit b0 of each axis and keeps every LLR magnitude.
void invert_signs(std::vector<uint32_t>& symbols, int count, Random& random) {
    std::vector<size_t> order(symbols.size());
    for (size_t k = 0; k < order.size(); ++k) order[k] = k;
    for (size_t k = 0; k < size_t(count); ++k) {
        std::swap(order[k], order[k + random.next() % (order.size() - k)]);
        uint32_t& symbol = symbols[order[k]];
        symbol = pack_symbol(std::min(-symbol_i(symbol), kSampleMax), std::min(-symbol_q(symbol), kSampleMax));
    }
}

// All-zero and low-weight codewords overwrite the bits already drawn, and
// low-weight positions come from their own stream, so no other codeword
// changes.
void shape_information(const Settings& s, int64_t n, int code, Random& random, InfoBits& info) {
    const bool zero = in_ranges(s.zero_words, n);
    const bool low = in_ranges(s.low_weight_words, n);
    if (!zero && !low) return;
    std::fill(info.begin(), info.end(), uint8_t(0));
    if (!low) return;

    const uint64_t bits = uint64_t(info_bits(code));
    const uint64_t first = random.next() % bits;
    info[first] = 1;
    if (random.next() & 1) {
        uint64_t second = first;
        while (second == first) second = random.next() % bits;
        info[second] = 1;
    }
}

}  // namespace

Random::Random(uint64_t seed) {
    uint64_t x = seed;
    for (auto& word : state_) word = splitmix(x);
}

uint64_t Random::next() {
    const uint64_t result = rotl(state_[1] * 5, 7) * 9;
    const uint64_t t = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= t;
    state_[3] = rotl(state_[3], 45);
    return result;
}

double Random::uniform() { return double(next() >> 11) * (1.0 / 9007199254740992.0); }

double Random::normal() {
    if (spare_valid_) {
        spare_valid_ = false;
        return spare_;
    }
    double u = 0.0;
    while (u <= 0.0) u = uniform();
    const double v = uniform();
    const double radius = std::sqrt(-2.0 * std::log(u));
    spare_ = radius * std::sin(2.0 * kPi * v);
    spare_valid_ = true;
    return radius * std::cos(2.0 * kPi * v);
}

int gray_level(const uint8_t* bits, int axis_bits) {
    int gray = 0;
    for (int t = 0; t < axis_bits; ++t) gray = gray << 1 | (bits[t] & 1);
    int m = gray;
    for (int shift = 1; shift < axis_bits; shift <<= 1) m ^= m >> shift;
    return m;
}

int gray_level(int b0, int b1, int b2, int b3) {
    const uint8_t bits[4] = {uint8_t(b0), uint8_t(b1), uint8_t(b2), uint8_t(b3)};
    return gray_level(bits, 4);
}

double axis_energy(int modulation) {
    const int levels = 1 << axis_bits(modulation);
    return double(levels * levels - 1) / 3.0;
}

std::vector<uint32_t> modulate(const Codeword& word, int modulation, const std::vector<double>& draws,
                               double noise_power) {
    const int k = axis_bits(modulation);
    const int b = symbol_bits(modulation);
    const int symbols = modulation_symbols(modulation);
    if (draws.size() < size_t(2 * symbols)) throw std::invalid_argument("modulate: too few noise draws");
    const double sigma = std::sqrt(noise_power);
    std::vector<uint32_t> out(static_cast<size_t>(symbols));
    for (int symbol = 0; symbol < symbols; ++symbol) {
        int sample[2];
        for (int axis = 0; axis < 2; ++axis) {
            const int level = gray_level(&word[size_t(b * symbol + k * axis)], k);
            const double x = (2 * level - ((1 << k) - 1)) * kLevelStep;
            const double y = std::round(x + sigma * draws[size_t(2 * symbol + axis)]);
            sample[axis] = int(std::min(std::max(y, double(kSampleMin)), double(kSampleMax)));
        }
        out[size_t(symbol)] = pack_symbol(sample[0], sample[1]);
    }
    return out;
}

unsigned noise_weight(double llr_step, double sigma2) {
    const double w = std::round(65536.0 * 2.0 * kLevelStep / (llr_step * sigma2));
    return unsigned(std::min(std::max(w, 1.0), 65535.0));
}

Trace generate_trace(const Settings& s, const std::string& source) {
    Trace trace;
    trace.name = s.name;
    trace.seed = s.seed;
    trace.codewords = s.codewords;
    trace.first_seq = s.first_seq;
    trace.code = s.code;
    trace.clock[0] = {s.branch[0].clock_ppm, s.branch[0].clock_drift};
    trace.clock[1] = {s.branch[1].clock_ppm, s.branch[1].clock_drift};
    trace.clock[2] = {s.ref_ppm, s.ref_drift};
    trace.latency_ns[0] = s.branch[0].latency_ns;
    trace.latency_ns[1] = s.branch[1].latency_ns;
    const size_t count = size_t(s.codewords);

    // header comments
    std::ostringstream note;
    note << "# generated by fhtrace from " << source;
    trace.comments.push_back(note.str());
    note.str("");
    note << "# snr_db " << s.snr_db << " fading " << s.fading << " coherence " << s.coherence << " llr_step "
         << s.llr_step;
    trace.comments.push_back(note.str());
    note.str("");
    note << "# jitter_ns " << s.jitter_ns << " far_ppm " << s.far_ppm << " first_t_ns " << s.first_t_ns;
    trace.comments.push_back(note.str());
    if (s.adapt) {
        note.str("");
        note << "# adapt from " << s.modulation << " down_db";
        for (double d : s.adapt_down_db) note << ' ' << d;
        note << " up_db";
        for (double u : s.adapt_up_db) note << ' ' << u;
        note << " delay " << s.adapt_delay;
        trace.comments.push_back(note.str());
    }

    // ------------------------------------------------------------------------
    // channel of every codeword
    // ------------------------------------------------------------------------
    // The gains and frame fates are drawn ahead of the symbols, because the
    // far end's adaptation and so every air time depend on them. Each stream
    // is still drawn in codeword order.
    const double k_linear = s.fading == "rician" ? std::pow(10.0, s.rician_k_db / 10.0) : 0.0;
    const double rho = s.coherence > 0.0 ? std::exp(-1.0 / s.coherence) : 0.0;
    Random fading[2] = {stream(s.seed, kStreamFading, 0), stream(s.seed, kStreamFading, 1)};
    Random frames[2] = {stream(s.seed, kStreamFrames, 0), stream(s.seed, kStreamFrames, 1)};
    std::vector<double> power[2];
    std::vector<uint8_t> herr_draw[2], perr_draw[2];
    for (int b = 0; b < 2; ++b) {
        const BranchSetting& branch = s.branch[b];
        double g_re = fading[b].normal() * std::sqrt(0.5);
        double g_im = fading[b].normal() * std::sqrt(0.5);
        const double phase = 2.0 * kPi * fading[b].uniform();
        int fade_left = 0;
        for (size_t n = 0; n < count; ++n) {
            const double innovation = std::sqrt((1.0 - rho * rho) * 0.5);
            const double w_re = fading[b].normal(), w_im = fading[b].normal();
            if (n > 0) {
                g_re = rho * g_re + innovation * w_re;
                g_im = rho * g_im + innovation * w_im;
            }
            double gain = 1.0;
            if (s.fading != "none") {
                const double los = std::sqrt(k_linear / (k_linear + 1.0));
                const double scatter = std::sqrt(1.0 / (k_linear + 1.0));
                const double re = los * std::cos(phase) + scatter * g_re;
                const double im = los * std::sin(phase) + scatter * g_im;
                gain = re * re + im * im;
            }
            const bool fade_start = frames[b].uniform() < s.deep_fade_probability;
            if (fade_left == 0 && fade_start) fade_left = s.deep_fade_length;
            const bool forced_fade = in_ranges(branch.fades, int64_t(n));
            if (fade_left > 0) {
                gain *= std::pow(10.0, -s.deep_fade_db / 10.0);
                --fade_left;
            } else if (forced_fade) {
                gain *= std::pow(10.0, -branch.fade_db.value_or(s.deep_fade_db) / 10.0);
            }
            power[b].push_back(std::max(gain, 1e-9));
            herr_draw[b].push_back(frames[b].uniform() < branch.header_error_probability);
            perr_draw[b].push_back(frames[b].uniform() < branch.payload_error_probability);
        }
    }

    // ------------------------------------------------------------------------
    // modulation of every air frame, and of the one after the last
    // ------------------------------------------------------------------------
    std::vector<int> modulation(count + 1);
    if (s.adapt) {
        std::vector<int> decision(count);
        int last = s.modulation;
        for (size_t n = 0; n < count; ++n) {
            double better = -1e9;
            for (int b = 0; b < 2; ++b)
                better = std::max(better, s.snr_db + s.branch[b].snr_offset_db + 10.0 * std::log10(power[b][n]));
            last = adapt_step(s, last, better);
            decision[n] = last;
        }
        const size_t delay = size_t(s.adapt_delay);
        for (size_t n = 0; n <= count; ++n) modulation[n] = n < delay ? s.modulation : decision[n - delay];
    } else {
        for (size_t n = 0; n <= count; ++n) modulation[n] = set_modulation(s, int64_t(n));
    }

    // ------------------------------------------------------------------------
    // air times and events
    // ------------------------------------------------------------------------
    // The last symbols of two codewords lie the later codeword's period apart.
    std::vector<int64_t> t_air(count);
    int64_t elapsed_ns = 0;
    for (size_t n = 0; n < count; ++n) {
        if (n > 0) elapsed_ns += modulation_period_ns(modulation[n]);
        t_air[n] = s.first_t_ns + int64_t(std::llround(double(elapsed_ns) * (1.0 + s.far_ppm * 1e-6)));
        for (const auto& shift : s.air_shifts)
            if (int64_t(n) >= shift.from) t_air[n] += shift.ns;
    }

    for (const auto& e : s.events) {
        TraceEvent event;
        event.kind = e.kind;
        event.argument = e.argument;
        event.values = e.values;
        if (e.codeword >= 0) {
            if (e.codeword >= s.codewords) throw std::runtime_error("event refers to codeword past the end");
            event.time_ns = t_air[e.codeword] + e.time_ns;
        } else {
            event.time_ns = e.time_ns;
        }
        trace.events.push_back(event);
    }
    // Clock glitches, an even number so that the clock ends in its own phase.
    // Each is a clock_start of a running clock.
    std::vector<std::pair<int64_t, int64_t>> glitch_windows[2];
    for (int b = 0; b < 2; ++b)
        for (const auto& glitch : s.branch[b].glitches) {
            const EventSetting& first = glitch.first;
            if (first.codeword >= s.codewords) throw std::runtime_error("glitch refers to codeword past the end");
            const int64_t start = first.codeword >= 0 ? t_air[first.codeword] + first.time_ns : first.time_ns;
            int64_t glitches = glitch.duration_ns / glitch.spacing_ns + 1;
            glitches += glitches % 2;
            for (int64_t k = 0; k < glitches; ++k)
                trace.events.push_back({start + k * glitch.spacing_ns, "clock_start", first.argument, {}});
            glitch_windows[b].emplace_back(start, start + (glitches - 1) * glitch.spacing_ns);
        }
    std::stable_sort(trace.events.begin(), trace.events.end(),
                     [](const TraceEvent& a, const TraceEvent& b) { return a.time_ns < b.time_ns; });

    // ------------------------------------------------------------------------
    // codewords and frames
    // ------------------------------------------------------------------------
    Random info_random = stream(s.seed, kStreamInfo, 0);
    Random word_random = stream(s.seed, kStreamWords, 0);
    Random noise[2] = {stream(s.seed, kStreamNoise, 0), stream(s.seed, kStreamNoise, 1)};
    Random long_noise[2] = {stream(s.seed, kStreamLongNoise, 0), stream(s.seed, kStreamLongNoise, 1)};
    Random estimate[2] = {stream(s.seed, kStreamEstimate, 0), stream(s.seed, kStreamEstimate, 1)};
    Random signs[2] = {stream(s.seed, kStreamSigns, 0), stream(s.seed, kStreamSigns, 1)};
    std::optional<int64_t> busy_until[2];

    for (size_t n = 0; n < count; ++n) {
        TraceCodeword record;
        record.seq = codeword_seq(s, int64_t(n));
        record.t_air_ns = t_air[n];
        record.code = codeword_code(s, int64_t(n));
        record.modulation = modulation[n];
        const int64_t air_start = t_air[n] - modulation_period_ns(record.modulation);

        // Every codeword draws a full rate-5/6 payload, so that a code change
        // does not move the information bits of the codewords after it.
        for (auto& bit : record.info) bit = uint8_t(info_random.next() >> 63);
        std::fill(record.info.begin() + info_bits(record.code), record.info.end(), uint8_t(0));
        shape_information(s, int64_t(n), record.code, word_random, record.info);
        const Codeword word = encode(record.info, record.code);

        // Noise per axis from the channel's Es/N0, which is the same at every
        // modulation, for a constellation of spacing 2A.
        const double sigma2 = axis_energy(record.modulation) * kLevelStep * kLevelStep / std::pow(10.0, s.snr_db / 10.0);

        for (int b = 0; b < 2; ++b) {
            const BranchSetting& branch = s.branch[b];
            const double sigma2_eff = sigma2 / std::pow(10.0, branch.snr_offset_db / 10.0) / power[b][n];

            // frame fate and header
            BranchRecord& out = record.branch[b];
            out.code = branch_code(s, int64_t(n), b);
            out.modulation = branch_modulation(s, int64_t(n), b, record.modulation);
            out.next_modulation = modulation[n + 1];
            for (const auto& run : branch.wrong_announce)
                if (run.range.contains(int64_t(n))) {
                    if (run.modulation == out.next_modulation)
                        throw std::runtime_error("wrong_announce of codeword " + std::to_string(n) +
                                                 " names the right announcement");
                    out.next_modulation = run.modulation;
                }
            const bool dead = in_ranges(branch.dead, int64_t(n));
            const bool herr = herr_draw[b][n] || std::count(branch.header_errors.begin(), branch.header_errors.end(), n);
            const bool perr = perr_draw[b][n] || std::count(branch.payload_errors.begin(), branch.payload_errors.end(), n);

            // noise estimate
            const double error = std::max(estimate[b].normal() * s.noise_error_percent / 100.0, -0.9);
            out.weight = noise_weight(s.llr_step, sigma2_eff * (1.0 + error));

            // Symbols are drawn for every frame so that fates do not move the
            // noise. The first 288 come from the branch's stream, the rest of
            // the longest frame from a stream of their own, so a modulation
            // change moves no other codeword's noise.
            std::vector<double> draws(2 * size_t(kMaxSymbols));
            for (size_t k = 0; k < draws.size(); ++k)
                draws[k] = k < 2 * size_t(kSymbols) ? noise[b].normal() : long_noise[b].normal();
            // A misreading front-end sends its own count of symbols from the
            // start of the air frame, and zero samples for those it never
            // received. A valid misread carries the codeword at the
            // modulation read instead.
            const bool valid_misread = in_ranges(branch.misread_valid, int64_t(n));
            if (valid_misread && out.modulation == record.modulation)
                throw std::runtime_error("misread_valid names codeword " + std::to_string(n) + ", which branch " +
                                         (b ? "B" : "A") + " reads at its own modulation");
            auto transmit = [&](double noise_power) {
                out.symbols = modulate(word, valid_misread ? out.modulation : record.modulation, draws, noise_power);
                out.symbols.resize(size_t(modulation_symbols(out.modulation)), pack_symbol(0, 0));
            };
            transmit(sigma2_eff);

            // Target iterations: the SNR is raised in steps of 0.1 dB until
            // the copy alone decodes in that many iterations, or in fewer
            // where a step skips the count. A misread frame keeps snr_db.
            const int target = s.target_iterations.empty() || out.modulation != record.modulation
                                   ? 0
                                   : s.target_iterations[n % s.target_iterations.size()];
            for (int step = 0; target > 0; ++step) {
                if (step > 400) throw std::runtime_error("no SNR gives codeword " + std::to_string(n) + " " +
                                                         std::to_string(target) + " iterations");
                const double noise_power = sigma2_eff / std::pow(10.0, step / 100.0);
                out.weight = noise_weight(s.llr_step, noise_power * (1.0 + error));
                transmit(noise_power);
                const ChannelLlr llr = demap_codeword(out.symbols, out.weight, out.modulation);
                const DecodeResult result = decode(combine(kSourceA, &llr, nullptr), kIterationLimit, out.code);
                if (result.converged && result.iterations <= target) break;
            }

            // A front-end that read a longer frame is still collecting its
            // symbols when the next air frames start, so it misses every air
            // frame that starts before its own frame ends (100 ns allowed for
            // the far-end clock).
            const bool busy = busy_until[b] && air_start < *busy_until[b] - 100;
            if (dead || busy) {
                out.status = FrameStatus::kDead;
                out.symbols.clear();
            } else if (herr) {
                out.status = FrameStatus::kHeaderError;
                out.symbols.clear();
            } else {
                out.status = perr ? FrameStatus::kPayloadError : FrameStatus::kOk;
            }
            for (const auto& entry : branch.sign_errors) {
                if (entry.codeword != int64_t(n)) continue;
                if (out.symbols.empty())
                    throw std::runtime_error("sign_errors of codeword " + std::to_string(n) + " on branch " +
                                             (b ? "B" : "A") + ", which sends no symbols of it");
                if (size_t(entry.count) > out.symbols.size())
                    throw std::runtime_error("sign_errors of codeword " + std::to_string(n) + " on branch " +
                                             (b ? "B" : "A") + " exceed its " + std::to_string(out.symbols.size()) +
                                             " symbols");
                invert_signs(out.symbols, entry.count, signs[b]);
            }
            if (!out.sent()) out.code = record.code;
            if (out.status == FrameStatus::kDead) out.modulation = out.next_modulation = record.modulation;
            if (out.status != FrameStatus::kDead && out.modulation > record.modulation)
                busy_until[b] = air_start + modulation_period_ns(out.modulation);
        }
        trace.records.push_back(std::move(record));
    }

    // Frames of one branch must leave 16 idle bytes on the link. A frame of S
    // symbols starts 3S + 7 bytes before its pin time and ends 2 bytes after.
    for (int b = 0; b < 2; ++b) {
        int64_t previous = -1;
        for (size_t n = 0; n < count; ++n) {
            const BranchRecord& copy = trace.records[n].branch[b];
            if (copy.status == FrameStatus::kDead) continue;
            const int64_t span = 30 * int64_t(modulation_symbols(copy.modulation)) + 260;
            if (previous >= 0 && trace.pin_time_ns(n, b) - trace.pin_time_ns(size_t(previous), b) < span)
                throw std::runtime_error("frames of codewords " + std::to_string(previous) + " and " +
                                         std::to_string(n) + " overlap on branch " + (b ? "B" : "A"));
            previous = int64_t(n);
        }
    }

    // A glitching clock carries no frame, so every frame sent is whole,
    // except the frames listed as damaged.
    for (int b = 0; b < 2; ++b)
        for (const auto& [first, last] : glitch_windows[b])
            for (size_t n = 0; n < count; ++n) {
                const BranchRecord& copy = trace.records[n].branch[b];
                const int64_t pin = trace.pin_time_ns(n, b);
                const int64_t length = 8800 + 30 * int64_t(modulation_symbols(copy.modulation) - kSymbols);
                const bool damaged = in_ranges(s.branch[b].damaged, int64_t(n));
                if (copy.sent() && !damaged && pin + 100 > first - 100 && pin - length < last + 100)
                    throw std::runtime_error("clock glitch during a frame sent by that branch");
            }
    return trace;
}

}  // namespace fh
