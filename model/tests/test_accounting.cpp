// ============================================================================
// test_accounting.cpp
// Engine time accounting of the cycle ledger
// ============================================================================

#include <random>

#include "runner.h"
#include "scheduler.h"

using namespace fh;

namespace {

// Readiness of a copy whose partner is absent, reference branch B with its
// offset at 2 us: 632 ticks, plus ten cycles of decision
constexpr double kLatestReady = 632.0 * 2 / 3 + 10;

enum class Codes { kRate34, kAlternate, kRuns, kRandom };
enum class Ready { kLatest, kAlternate, kRandom };

std::vector<StreamCodeword> stream(int count, Codes codes, Ready ready, uint32_t seed) {
    std::mt19937 random(seed);
    std::vector<StreamCodeword> out(static_cast<size_t>(count));
    for (int n = 0; n < count; ++n) {
        StreamCodeword& here = out[size_t(n)];
        int code = 1;
        if (codes == Codes::kAlternate) code = n % 2;
        if (codes == Codes::kRuns) code = (n / 3) % 2;
        if (codes == Codes::kRandom) code = int(random() % 2);
        here.copies.present[0] = here.copies.present[1] = true;
        here.copies.code[0] = here.copies.code[1] = code;
        here.first_iterations = kIterationLimit;
        here.first_success = false;
        if (ready == Ready::kLatest) here.ready_delay = kLatestReady;
        if (ready == Ready::kAlternate) here.ready_delay = n % 2 ? 0.0 : kLatestReady;
        if (ready == Ready::kRandom) here.ready_delay = double(random() % 431);
    }
    return out;
}

struct Figures {
    EngineAccount account;
    int grants = 0;
    double first_latest = 0.0;  // latest first decode done after RT
    double retry_margin = 1e9;  // least retry margin to its cutoff
};

Figures run(const std::vector<StreamCodeword>& codewords, const LedgerSettings& settings = {}) {
    const EngineTiming timing = slow_corner_timing(kJobSwitchCycles);
    Figures out;
    out.account = account_engine(ledger_stream(codewords, settings, timing.period), timing);
    for (const AccountJob& job : out.account.jobs) {
        if (job.attempt == 0) {
            out.first_latest = std::max(out.first_latest, job.done - (job.cutoff - timing.cutoff));
        } else {
            ++out.grants;
            out.retry_margin = std::min(out.retry_margin, job.cutoff - job.done);
        }
    }
    return out;
}

}  // namespace

TEST(accounting_slow_corner) {
    const EngineTiming timing = slow_corner_timing();
    CHECK(timing.period > 767.84 && timing.period < 767.85);
    CHECK(timing.cutoff > 7866.66 && timing.cutoff < 7866.67);
    CHECK(kCyclesPerPeriod <= timing.period);
    CHECK(kCyclesPerPeriod - 2 * kJobSwitchCycles >= kIterationLimit * iteration_cycles(1));
}

TEST(accounting_lone_and_paired_jobs) {
    const EngineTiming timing = slow_corner_timing();
    std::vector<AccountCodeword> codewords(2);
    codewords[0].attempts.push_back({0, 8, -1});
    const EngineAccount lone = account_engine({codewords[0]}, timing);
    // J, then 32 layers of 20 with a stall of 14 between them, then the tail
    CHECK(lone.jobs.size() == 1 && lone.jobs[0].done == 18 + 32 * 20 + 31 * 14 + 39);

    // two jobs ready together share the engine without an idle cycle
    codewords[1].index = 1;
    codewords[1].reference = 1;
    codewords[1].attempts.push_back({0, 8, -1});
    const EngineAccount pair = account_engine(codewords, timing);
    CHECK(pair.jobs.size() == 2 && pair.jobs[1].start == 18);
    CHECK(pair.jobs.size() == 2 && pair.jobs[1].done == 36 + 64 * 20 + 39);
    CHECK(pair.misses.empty());
}

TEST(accounting_rate34_every_first_decode_eight) {
    for (Ready ready : {Ready::kLatest, Ready::kAlternate, Ready::kRandom}) {
        const Figures figures = run(stream(1500, Codes::kRate34, ready, 11));
        CHECK_EQ(figures.grants, 0);
        CHECK(figures.account.misses.empty());
        CHECK(figures.first_latest < slow_corner_timing().cutoff);
        CHECK(figures.account.longest_queue <= 8);
        for (const AccountJob& job : figures.account.jobs) CHECK(job.done <= job.cutoff);
    }
}

TEST(accounting_mixed_every_first_decode_fails) {
    for (Codes codes : {Codes::kAlternate, Codes::kRuns, Codes::kRandom})
        for (Ready ready : {Ready::kLatest, Ready::kAlternate, Ready::kRandom}) {
            const std::vector<StreamCodeword> codewords = stream(1500, codes, ready, 12);
            const Figures figures = run(codewords);
            CHECK(figures.account.misses.empty());
            CHECK(figures.retry_margin > 0.0);
            CHECK(figures.account.longest_queue <= 8);

            // every rate-5/6 event grants m - 2 one iteration, a rate-3/4 event none
            int expected = 0;
            for (size_t n = 2; n < codewords.size(); ++n) expected += codewords[n].copies.code[0] == 0;
            CHECK_EQ(figures.grants, expected);
            for (const AccountJob& job : figures.account.jobs)
                if (job.attempt > 0) CHECK_EQ(job.iterations, 1);
        }
}

TEST(accounting_random_streams) {
    // iteration counts, successes, single copies and mismatches drawn per codeword
    for (uint32_t seed = 1; seed <= 6; ++seed) {
        std::mt19937 random(seed);
        std::vector<StreamCodeword> codewords(1500);
        for (StreamCodeword& here : codewords) {
            here.copies.present[0] = random() % 8 != 0;
            here.copies.present[1] = random() % 8 != 0;
            here.copies.code[0] = int(random() % 2);
            here.copies.code[1] = random() % 4 == 0 ? 1 - here.copies.code[0] : here.copies.code[0];
            here.first_iterations = 1 + int(random() % 8);
            here.first_success = random() % 3 == 0;
            here.ready_delay = double(random() % 431);
        }
        const Figures figures = run(codewords);
        CHECK(figures.account.misses.empty());
        CHECK(figures.grants > 0);
    }
}

TEST(accounting_sees_an_overdrawn_ledger) {
    // a ledger that believes in 900 cycles per period overdraws the engine
    LedgerSettings settings;
    settings.cycles_per_period = 900;
    const Figures figures = run(stream(600, Codes::kRandom, Ready::kLatest, 13), settings);
    CHECK(!figures.account.misses.empty());
}
