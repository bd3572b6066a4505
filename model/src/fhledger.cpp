// ============================================================================
// fhledger.cpp
// Cycle ledger grants and worst-case stream timing
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <limits>
#include <map>
#include <random>
#include <stdexcept>
#include <string>

#include "scheduler.h"
#include "trace.h"

namespace {

struct Row {
    std::string name;
    std::vector<fh::StreamCodeword> stream;
    fh::LedgerSettings settings;
};

// ============================================================================
// Job-switch search
// ============================================================================

// A codeword position of a periodic stream, both copies present with one code
struct Position {
    bool present = true;
    int code = 0;
    int iterations = fh::kIterationLimit;
    bool failed = false;
};

std::string position_name(const Position& p) {
    if (!p.present) return "-";
    if (p.failed) return "F" + std::to_string(p.code);
    return "S" + std::to_string(p.code) + ":" + std::to_string(p.iterations);
}

Position parse_position(const std::string& word) {
    Position p;
    if (word == "-") {
        p.present = false;
        return p;
    }
    if (word.size() == 2 && word[0] == 'F' && (word[1] == '0' || word[1] == '1')) {
        p.code = word[1] - '0';
        p.failed = true;
        return p;
    }
    if (word.size() == 4 && word[0] == 'S' && (word[1] == '0' || word[1] == '1') && word[2] == ':' && word[3] >= '1' &&
        word[3] <= '8') {
        p.code = word[1] - '0';
        p.iterations = word[3] - '0';
        return p;
    }
    throw std::invalid_argument("position " + word + " is not F<code>, S<code>:<iterations> or -");
}

std::vector<Position> all_positions() {
    std::vector<Position> out(1);
    out[0].present = false;
    for (int code = 0; code < 2; ++code) {
        for (int f = 1; f <= fh::kIterationLimit; ++f) out.push_back({true, code, f, false});
        out.push_back({true, code, fh::kIterationLimit, true});
    }
    return out;
}

// Ledger state after event m: retry sources still to grant and their code,
// for m - 2, m - 1 and m, each 0 (none) or 1 + 2 x code + (sources - 1).
constexpr int kSlotValues = 5;
constexpr int kStates = kSlotValues * kSlotValues * kSlotValues;

struct Step {
    int next = 0;
    double cycles = 0.0;  // engine cycles of the event's first decode and grant
    int grant = 0;
};

Step step(int state, const Position& p, const fh::Ledger& ledger, int engine_switch) {
    int slot[3] = {state / 25, state / 5 % 5, state % 5};
    Step out;
    int fresh = 0;
    if (p.present) {
        out.cycles = engine_switch + p.iterations * fh::iteration_cycles(p.code);
        const int credit = ledger.credit(p.iterations, p.code);
        for (int back : {1, 0}) {
            if (slot[back] == 0) continue;
            const int target_code = (slot[back] - 1) / 2;
            out.grant = std::max(0, ledger.grant(credit, target_code));
            if (out.grant > 0) {
                out.cycles += engine_switch + out.grant * fh::iteration_cycles(target_code);
                const int left = (slot[back] - 1) % 2;
                slot[back] = left ? 1 + 2 * target_code : 0;
            }
            break;
        }
        if (p.failed) fresh = 1 + 2 * p.code + 1;
    }
    out.next = slot[1] * 25 + slot[2] * 5 + fresh;
    return out;
}

struct Search {
    double mean = 0.0;
    std::vector<Position> period;
};

// Best closed walk of exactly `length` events, the heaviest periodic stream
// of that period
Search best_period(int length, const std::vector<Position>& positions, const fh::Ledger& ledger,
                   int engine_switch) {
    const double none = -std::numeric_limits<double>::infinity();
    std::vector<std::vector<Step>> table(kStates);
    for (int s = 0; s < kStates; ++s)
        for (const Position& p : positions) table[s].push_back(step(s, p, ledger, engine_switch));

    Search out;
    out.mean = none;
    for (int start = 0; start < kStates; ++start) {
        std::vector<std::vector<double>> best(size_t(length + 1), std::vector<double>(kStates, none));
        std::vector<std::vector<std::pair<int, int>>> from(size_t(length + 1),
                                                           std::vector<std::pair<int, int>>(kStates, {-1, -1}));
        best[0][size_t(start)] = 0.0;
        for (int k = 0; k < length; ++k)
            for (int s = 0; s < kStates; ++s) {
                if (best[size_t(k)][size_t(s)] == none) continue;
                for (size_t t = 0; t < positions.size(); ++t) {
                    const Step& e = table[size_t(s)][t];
                    const double value = best[size_t(k)][size_t(s)] + e.cycles;
                    if (value > best[size_t(k + 1)][size_t(e.next)]) {
                        best[size_t(k + 1)][size_t(e.next)] = value;
                        from[size_t(k + 1)][size_t(e.next)] = {s, int(t)};
                    }
                }
            }
        const double total = best[size_t(length)][size_t(start)];
        if (total == none || total / length <= out.mean) continue;
        out.mean = total / length;
        out.period.assign(size_t(length), Position{});
        int s = start;
        for (int k = length; k > 0; --k) {
            const auto [previous, t] = from[size_t(k)][size_t(s)];
            out.period[size_t(k - 1)] = positions[size_t(t)];
            s = previous;
        }
    }
    return out;
}

// Karp's maximum mean cycle over the whole state graph, the most that any
// stream can ask of the engine per codeword in steady state
double max_mean_cycle(const std::vector<Position>& positions, const fh::Ledger& ledger, int engine_switch) {
    const double none = -std::numeric_limits<double>::infinity();
    std::vector<std::vector<double>> walk(kStates + 1, std::vector<double>(kStates, none));
    std::fill(walk[0].begin(), walk[0].end(), 0.0);
    for (int k = 0; k < kStates; ++k)
        for (int s = 0; s < kStates; ++s) {
            if (walk[size_t(k)][size_t(s)] == none) continue;
            for (const Position& p : positions) {
                const Step e = step(s, p, ledger, engine_switch);
                walk[size_t(k + 1)][size_t(e.next)] =
                    std::max(walk[size_t(k + 1)][size_t(e.next)], walk[size_t(k)][size_t(s)] + e.cycles);
            }
        }
    double best = none;
    for (int s = 0; s < kStates; ++s) {
        if (walk[kStates][size_t(s)] == none) continue;
        double worst = std::numeric_limits<double>::infinity();
        for (int k = 0; k < kStates; ++k)
            if (walk[size_t(k)][size_t(s)] != none)
                worst = std::min(worst, (walk[kStates][size_t(s)] - walk[size_t(k)][size_t(s)]) / (kStates - k));
        best = std::max(best, worst);
    }
    return best;
}

// ============================================================================
// Grant bound of specification 8.6
// ============================================================================

struct BoundCheck {
    int grants = 0;
    int violations = 0;
    double held_back = 0.0;   // largest H
    double event_lag = 0.0;   // largest lambda
    double margin = 1e18;     // least cutoff less the bound's finish
};

// Each grant's start against RT(m) + max(lambda + 6, H + N(A_m) - W + R +
// 0.94 (lambda + 6)), with H taken from the run: the whole work of the job in
// flight at s and of every grant whose event waited past s. W is the grant's
// own work, which lies inside the interval that its event is credited.
BoundCheck check_grant_bound(const std::vector<fh::AccountCodeword>& codewords, const fh::EngineAccount& account,
                             const fh::EngineTiming& timing, const fh::LedgerSettings& settings, double ready_bound) {
    constexpr double kFirstDecodeWork = 722.0;
    BoundCheck out;
    const auto& jobs = account.jobs;

    // event codeword and work of each job, in the order account_engine made them
    std::vector<int64_t> event(jobs.size());
    std::vector<double> work(jobs.size());
    std::vector<double> ready(jobs.size());
    std::map<int64_t, const fh::AccountCodeword*> by_index;
    for (const auto& here : codewords) by_index[here.index] = &here;
    size_t j = 0;
    for (const auto& here : codewords)
        for (const auto& attempt : here.attempts) {
            event[j] = attempt.granted_at < 0 ? here.index : attempt.granted_at;
            work[j] = timing.job_switch + attempt.iterations * fh::iteration_cycles(attempt.code);
            ++j;
        }
    for (size_t k = 0; k < jobs.size(); ++k) ready[k] = by_index.at(event[k])->ready;

    for (size_t g = 0; g < jobs.size(); ++g) {
        if (jobs[g].attempt == 0) continue;
        const fh::AccountJob& grant = jobs[g];
        const fh::AccountCodeword& owner = *by_index.at(event[g]);
        const double reference = owner.reference;
        const double lag = grant.release - timing.event - reference;

        // Jobs more than 64 jobs away lie far outside the grant's queue.
        const size_t first = g > 64 ? g - 64 : 0;
        const size_t last = std::min(jobs.size(), g + 64);
        auto in_flight = [&](double t) {
            int count = 0;
            for (size_t k = first; k < last; ++k) count += jobs[k].start <= t && t < jobs[k].done - timing.tail;
            return count;
        };

        // last instant up to the grant's release with a free context
        double s = -1.0;
        if (in_flight(grant.release) < 2) s = grant.release;
        for (size_t k = first; k < last; ++k) {
            const double freed = jobs[k].done - timing.tail;
            if (freed <= grant.release && freed > s && in_flight(freed) < 2) s = freed;
        }
        double held = 0.0;
        for (size_t k = first; k < last; ++k) {
            const bool flying = jobs[k].start <= s && s < jobs[k].done - timing.tail;
            const bool waited = jobs[k].attempt > 0 && k != g && ready[k] <= s && jobs[k].release - timing.event > s &&
                                jobs[k].release <= grant.release;
            if (flying || waited) held += work[k];
        }
        const double start = reference + std::max(lag + timing.event,
                                                  held + settings.cycles(owner.credited) - work[g] + ready_bound +
                                                      kFirstDecodeWork / timing.period * (lag + timing.event));
        // A partner phase of at most 20 cycles after each of the grant's
        // phases, and a job switch for each partner, one per four phases.
        const int phases = grant.iterations * int(fh::layer_weights(grant.code).size());
        const double flight = work[g] + phases * 20.0 + ((phases + 3) / 4 + 1) * timing.job_switch + timing.tail;
        ++out.grants;
        out.violations += grant.start > start + 1e-6 || grant.done > start + flight + 1e-6;
        out.held_back = std::max(out.held_back, held);
        out.event_lag = std::max(out.event_lag, lag);
        out.margin = std::min(out.margin, grant.cutoff - (start + flight));
    }
    return out;
}

// Both copies of every period-th codeword announce QPSK, which never comes
std::vector<fh::StreamCodeword> wrong_announcements(std::vector<fh::StreamCodeword> stream, int period) {
    for (size_t n = 0; n < stream.size(); n += size_t(period))
        stream[n].copies.next_modulation[0] = stream[n].copies.next_modulation[1] = 3;
    return stream;
}

// Every period-th codeword has only a copy misread as 256-QAM, which waits
// for the announced copy (specification 8.2) and holds the codewords behind it
std::vector<fh::StreamCodeword> misread_alone(std::vector<fh::StreamCodeword> stream, int period) {
    const double cycles_per_tick = 600e6 / 9 * 10e-9;
    for (size_t n = size_t(period); n < stream.size(); n += size_t(period)) {
        fh::StreamCodeword& here = stream[n];
        const int announced = stream[n - 1].copies.next_modulation[0];
        here.copies.present[1] = false;
        here.copies.modulation[0] = 0;
        here.ready_delay += (fh::period_ticks(announced) - fh::period_ticks(0)) * cycles_per_tick;
        double behind = 0.0;
        for (size_t k = n + 1; k < stream.size(); ++k) {
            behind += fh::corner_ticks(fh::period_ticks(stream[k].copies.modulation[0])) * cycles_per_tick;
            if (behind >= here.ready_delay) break;
            stream[k].ready_delay = std::max(stream[k].ready_delay, here.ready_delay - behind);
        }
    }
    return stream;
}

std::vector<fh::StreamCodeword> periodic_stream(const std::vector<Position>& period, int count) {
    std::vector<fh::StreamCodeword> out(static_cast<size_t>(count));
    for (int n = 0; n < count; ++n) {
        const Position& p = period[size_t(n) % period.size()];
        fh::StreamCodeword& here = out[size_t(n)];
        here.copies.present[0] = here.copies.present[1] = p.present;
        here.copies.code[0] = here.copies.code[1] = p.code;
        here.first_iterations = p.iterations;
        here.first_success = !p.failed;
        here.ready_delay = fh::kLatestReadyCycles;
    }
    return out;
}

}  // namespace

int main(int argc, char** argv) {
    fh::LedgerSettings settings;
    int count = 3000;
    int engine_switch = -1;
    int search = 0;
    std::vector<std::string> traces;
    std::vector<Position> pattern;
    bool release_targets = false;
    try {
        for (int a = 1; a < argc; ++a) {
            const std::string arg = argv[a];
            if (arg == "--job-switch" && a + 1 < argc) {
                settings.job_switch_cycles = std::stoi(argv[++a]);
            } else if (arg == "--engine-job-switch" && a + 1 < argc) {
                engine_switch = std::stoi(argv[++a]);
            } else if (arg == "--cycles-per-period" && a + 1 < argc) {
                settings.cycles_per_period = std::stoi(argv[++a]);
            } else if (arg == "--trace" && a + 1 < argc) {
                traces.push_back(argv[++a]);
            } else if (arg == "--codewords" && a + 1 < argc) {
                count = std::stoi(argv[++a]);
            } else if (arg == "--search" && a + 1 < argc) {
                search = std::stoi(argv[++a]);
            } else if (arg == "--pattern" && a + 1 < argc) {
                pattern.push_back(parse_position(argv[++a]));
            } else if (arg == "--release-1-2-targets") {
                release_targets = true;
                settings.sequence_targets = true;
            } else {
                throw std::invalid_argument("unknown argument " + arg);
            }
        }
        if (search < 0 || search > 16) throw std::invalid_argument("--search takes a period of 1 to 16");
    } catch (const std::exception& error) {
        std::fprintf(stderr, "fhledger: %s\n", error.what());
        std::fprintf(stderr,
                     "usage: fhledger [--job-switch J] [--engine-job-switch J] [--cycles-per-period N] [--codewords N]\n"
                     "                [--trace T]... [--search PERIOD] [--pattern POSITION]...\n"
                     "                [--release-1-2-targets]\n");
        return 2;
    }
    // The engine pays its own job switch, which is the ledger's unless a
    // planted ledger is compared against the real engine.
    if (engine_switch < 0) engine_switch = settings.job_switch_cycles;
    const fh::EngineTiming timing = fh::slow_corner_timing(engine_switch);
    const fh::Ledger ledger(settings);

    // heaviest periodic streams
    if (search > 0) {
        const std::vector<Position> positions = all_positions();
        std::printf("N = %d, ledger J = %d, engine J = %d, period %.2f cycles\n\n", settings.cycles_per_period,
                    settings.job_switch_cycles, engine_switch, timing.period);
        std::printf("%-6s %10s %10s  %s\n", "period", "cycles", "excess", "positions");
        double heaviest = 0.0;
        for (int length = 1; length <= search; ++length) {
            const Search found = best_period(length, positions, ledger, engine_switch);
            heaviest = std::max(heaviest, found.mean);
            std::printf("%-6d %10.2f %10.2f ", length, found.mean, found.mean - timing.period);
            for (const Position& p : found.period) std::printf(" %s", position_name(p).c_str());
            std::printf("\n");
        }
        const double cycle = max_mean_cycle(positions, ledger, engine_switch);
        std::printf("\nany stream, maximum mean cycle %.2f cycles per codeword, %.2f against the period\n", cycle,
                    cycle - timing.period);
        return 0;
    }

    // one periodic stream on the engine
    if (!pattern.empty()) {
        const auto codewords = fh::ledger_stream(periodic_stream(pattern, count), settings, timing.period);
        const fh::EngineAccount account = fh::account_engine(codewords, timing);
        double asked = 0.0;
        for (const auto& here : codewords)
            for (const auto& attempt : here.attempts)
                asked += engine_switch + attempt.iterations * fh::iteration_cycles(attempt.code);
        double first_margin = 1e9, grant_margin = 1e9;
        int grants = 0;
        for (const fh::AccountJob& job : account.jobs) {
            if (job.attempt == 0) {
                first_margin = std::min(first_margin, job.cutoff - job.done);
            } else {
                ++grants;
                grant_margin = std::min(grant_margin, job.cutoff - job.done);
            }
        }
        std::printf("N = %d, ledger J = %d, engine J = %d, %d codewords, period %.2f cycles\n",
                    settings.cycles_per_period, settings.job_switch_cycles, engine_switch, count, timing.period);
        std::printf("pattern");
        for (const Position& p : pattern) std::printf(" %s", position_name(p).c_str());
        std::printf("\nengine cycles asked per codeword %.2f, %zu jobs, %d grants\n", asked / count,
                    account.jobs.size(), grants);
        std::printf("least margin: first decode %.0f, grant %.0f cycles; %zu misses\n", first_margin,
                    grants ? grant_margin : 0.0, account.misses.size());
        for (size_t k = 0; k < account.misses.size() && k < 5; ++k)
            std::printf("  miss: %s\n", account.misses[k].c_str());
        return account.misses.empty() ? 0 : 1;
    }

    // the standalone model's decisions on each trace
    if (!traces.empty()) {
        int misses = 0;
        for (const std::string& path : traces) {
            try {
                fh::SchedulerOptions options;
                options.ledger = settings;
                const fh::Trace trace = fh::read_trace(path);
                const fh::Expectation expect = fh::run_scheduler(trace, fh::ideal_descriptors(trace), options);
                const fh::EngineAccount account = fh::account_engine(fh::account_codewords(expect), timing);
                double margin = 1e9;
                for (const fh::AccountJob& job : account.jobs) margin = std::min(margin, job.cutoff - job.done);
                std::printf("%-24s %6zu jobs, least margin %6.0f cycles, %zu misses\n", trace.name.c_str(),
                            account.jobs.size(), account.jobs.empty() ? 0.0 : margin, account.misses.size());
                for (const std::string& miss : account.misses) std::printf("  miss: %s\n", miss.c_str());
                misses += int(account.misses.size()) + account.jobs.empty();
            } catch (const std::exception& error) {
                std::printf("%s: %s\n", path.c_str(), error.what());
                ++misses;
            }
        }
        return misses ? 1 : 0;
    }

    // grant table
    std::printf("N = %d, J = %d, period %.2f cycles, cutoff RT + %.1f cycles\n\n", settings.cycles_per_period,
                settings.job_switch_cycles, timing.period, timing.cutoff);
    std::printf("f   code 0: credit-J  g0  g1   code 1: credit-J  g0  g1\n");
    for (int f = 1; f <= fh::kIterationLimit; ++f) {
        std::printf("%d ", f);
        for (int code = 0; code < 2; ++code) {
            const int credit = ledger.credit(f, code);
            std::printf("           %6d  %2d  %2d", credit - settings.job_switch_cycles,
                        std::max(0, ledger.grant(credit, 0)), std::max(0, ledger.grant(credit, 1)));
        }
        std::printf("\n");
    }

    // streams
    using fh::StreamCodes;
    using fh::StreamReady;
    const char* ready_names[3] = {"latest", "alternate", "random"};
    const char* modulation_names[fh::kModulations] = {"256-QAM", "64-QAM", "16-QAM", "QPSK"};
    std::vector<Row> rows;
    const std::pair<StreamCodes, const char*> code_names[4] = {{StreamCodes::kRate34, "rate 3/4, f = 8"},
                                                               {StreamCodes::kAlternate, "alternate, all fail"},
                                                               {StreamCodes::kRuns, "runs of 3, all fail"},
                                                               {StreamCodes::kRandom, "random, all fail"}};
    if (!release_targets) {
        for (const auto& [codes, name] : code_names)
            for (int ready = 0; ready < 3; ++ready)
                rows.push_back({std::string(name) + ", " + ready_names[ready],
                                fh::failing_stream(count, codes, StreamReady(ready), 12), settings});
        for (uint32_t seed = 1; seed <= 6; ++seed)
            rows.push_back({"random stream, seed " + std::to_string(seed), fh::random_stream(count, seed), settings});
    }

    // every profile with every first decode failing, and changes of modulation
    const int profile_count = std::max(120, count / 3);
    for (int modulation = release_targets ? fh::kModulations - 1 : 1; modulation < fh::kModulations; ++modulation)
        for (const auto& [codes, name] : code_names)
            for (int ready : {0, 2})
                rows.push_back({std::string(modulation_names[modulation]) + ", " + name + ", " + ready_names[ready],
                                fh::profile_stream(std::vector<int>(size_t(profile_count), modulation), codes,
                                                   StreamReady(ready), 17),
                                settings});
    if (!release_targets) {
        std::vector<int> qpsk_then_fast(size_t(profile_count), 0);
        std::vector<int> every(size_t(profile_count), 0);
        std::vector<int> drawn(size_t(profile_count), 0);
        std::mt19937 random(18);
        for (size_t n = 0; n < every.size(); ++n) {
            if (n < every.size() / 3) qpsk_then_fast[n] = 3;
            every[n] = int(n % 4);
            drawn[n] = int(random() % 4);
        }
        for (const auto& [codes, name] : code_names)
            for (int ready : {0, 2}) {
                const std::string tail = std::string(", ") + name + ", " + ready_names[ready];
                rows.push_back({"QPSK then 256-QAM" + tail,
                                fh::profile_stream(qpsk_then_fast, codes, StreamReady(ready), 19), settings});
                rows.push_back({"change every codeword" + tail,
                                fh::profile_stream(every, codes, StreamReady(ready), 20), settings});
                rows.push_back({"drawn modulations" + tail,
                                fh::profile_stream(drawn, codes, StreamReady(ready), 21), settings});
            }

        // announcements that prove wrong, and copies that wait for the announced one
        for (const auto& [codes, name] : code_names) {
            const auto fast = fh::profile_stream(std::vector<int>(size_t(profile_count), 0), codes,
                                                 StreamReady::kLatest, 22);
            rows.push_back({std::string("QPSK announced every 20th, ") + name, wrong_announcements(fast, 20), settings});
            rows.push_back({std::string("QPSK announced every time, ") + name, wrong_announcements(fast, 1), settings});
            for (int modulation : {1, 2, 3}) {
                const auto slow = fh::profile_stream(std::vector<int>(size_t(profile_count), modulation), codes,
                                                     StreamReady::kLatest, 23);
                rows.push_back({std::string(modulation_names[modulation]) + ", lone misread every 20th, " + name,
                                misread_alone(slow, 20), settings});
            }
        }
    }

    std::printf("\n%-48s %6s %6s %8s %8s %8s %8s %5s %6s\n", "stream", "jobs", "grants", "m-3", "first", "first",
                "grant", "queue", "misses");
    std::printf("%-48s %6s %6s %8s %8s %8s %8s %5s %6s\n", "", "", "", "grants", "latest", "margin", "margin", "", "");
    int misses = 0;
    std::vector<BoundCheck> bounds;
    for (const Row& row : rows) {
        const auto codewords = fh::ledger_stream(row.stream, row.settings, timing.period);
        const fh::EngineAccount account = fh::account_engine(codewords, timing);
        int grants = 0, far = 0;
        double first_latest = 0.0, first_margin = 1e9, grant_margin = 1e9, ready_bound = fh::kLatestReadyCycles;
        for (const auto& here : codewords)
            for (const auto& attempt : here.attempts)
                if (attempt.granted_at >= 0) far += attempt.granted_at - here.index == 3;
        for (const auto& here : codewords) ready_bound = std::max(ready_bound, here.ready - here.reference);
        for (const fh::AccountJob& job : account.jobs) {
            if (job.attempt == 0) {
                first_latest = std::max(first_latest, job.done - (job.cutoff - timing.cutoff));
                first_margin = std::min(first_margin, job.cutoff - job.done);
            } else {
                ++grants;
                grant_margin = std::min(grant_margin, job.cutoff - job.done);
            }
        }
        misses += int(account.misses.size());
        std::printf("%-48s %6zu %6d %8d %8.0f %8.0f ", row.name.c_str(), account.jobs.size(), grants, far,
                    first_latest, first_margin);
        if (grants)
            std::printf("%8.0f", grant_margin);
        else
            std::printf("%8s", "-");
        std::printf(" %5zu %6zu\n", account.longest_queue, account.misses.size());
        for (size_t k = 0; k < account.misses.size() && k < 5; ++k)
            std::printf("  miss: %s\n", account.misses[k].c_str());
        if (account.misses.size() > 5) std::printf("  and %zu more misses\n", account.misses.size() - 5);
        bounds.push_back(check_grant_bound(codewords, account, timing, row.settings, ready_bound));
    }
    std::printf("\n%d misses\n", misses);

    // grant bound
    std::printf("\n%-48s %6s %10s %8s %8s %8s\n", "stream", "grants", "violations", "H", "lambda", "bound");
    std::printf("%-48s %6s %10s %8s %8s %8s\n", "", "", "", "largest", "largest", "margin");
    int violations = 0;
    for (size_t r = 0; r < rows.size(); ++r) {
        const BoundCheck& b = bounds[r];
        violations += b.violations;
        std::printf("%-48s %6d %10d ", rows[r].name.c_str(), b.grants, b.violations);
        if (b.grants)
            std::printf("%8.0f %8.0f %8.0f\n", b.held_back, b.event_lag, b.margin);
        else
            std::printf("%8s %8s %8s\n", "-", "-", "-");
    }
    std::printf("\n%d grants started after the bound\n", violations);
    return misses || violations ? 1 : 0;
}
