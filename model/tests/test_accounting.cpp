// ============================================================================
// test_accounting.cpp
// Engine time accounting of the cycle ledger
// ============================================================================

#include "runner.h"
#include "scheduler.h"

using namespace fh;

namespace {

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
    for (StreamReady ready : {StreamReady::kLatest, StreamReady::kAlternate, StreamReady::kRandom}) {
        const Figures figures = run(failing_stream(1500, StreamCodes::kRate34, ready, 11));
        CHECK_EQ(figures.grants, 0);
        CHECK(figures.account.misses.empty());
        CHECK(figures.first_latest < slow_corner_timing().cutoff);
        CHECK(figures.account.longest_queue <= 8);
        for (const AccountJob& job : figures.account.jobs) CHECK(job.done <= job.cutoff);
    }
}

TEST(accounting_mixed_every_first_decode_fails) {
    for (StreamCodes codes : {StreamCodes::kAlternate, StreamCodes::kRuns, StreamCodes::kRandom})
        for (StreamReady ready : {StreamReady::kLatest, StreamReady::kAlternate, StreamReady::kRandom}) {
            const std::vector<StreamCodeword> codewords = failing_stream(1500, codes, ready, 12);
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
        const std::vector<StreamCodeword> codewords = random_stream(1500, seed);
        const Figures figures = run(codewords);
        CHECK(figures.account.misses.empty());
        CHECK(figures.grants > 0);
    }
}

TEST(accounting_sees_an_overdrawn_ledger) {
    // a ledger that believes in 900 cycles per period overdraws the engine
    LedgerSettings settings;
    settings.cycles_per_period = 900;
    const Figures figures = run(failing_stream(600, StreamCodes::kRandom, StreamReady::kLatest, 13), settings);
    CHECK(!figures.account.misses.empty());
}

TEST(accounting_stuck_identifier_on_a) {
    // A's identifier stuck at the other code and refuted by its syndrome
    // weight, so every codeword takes B's code, and each first decode runs
    // eight iterations and fails. Only a rate-5/6 first decode leaves credit.
    for (int stuck : {0, 1}) {
        std::vector<StreamCodeword> codewords(300);
        for (StreamCodeword& here : codewords) {
            here.copies.present[0] = here.copies.present[1] = true;
            here.copies.code[0] = stuck;
            here.copies.code[1] = 1 - stuck;
            here.copies.syndrome_weight[0] = stuck ? 288 : 192;
            here.copies.magnitude_sum[0] = here.copies.magnitude_sum[1] = 32000;
        }
        const Figures figures = run(codewords);
        CHECK(figures.account.misses.empty());
        CHECK_EQ(figures.grants, stuck == 1 ? 298 : 0);
        for (const AccountJob& job : figures.account.jobs) {
            CHECK_EQ(job.code, 1 - stuck);
            if (job.attempt > 0) CHECK_EQ(job.iterations, 1);
        }
    }
}

// ============================================================================
// Periods of every modulation
// ============================================================================

TEST(accounting_every_profile_every_first_decode_fails) {
    for (int modulation = 0; modulation < kModulations; ++modulation)
        for (StreamCodes codes : {StreamCodes::kRate34, StreamCodes::kAlternate, StreamCodes::kRandom}) {
            const std::vector<int> modulations(400, modulation);
            const Figures figures = run(profile_stream(modulations, codes, StreamReady::kLatest, 14));
            CHECK(figures.account.misses.empty());
            CHECK(figures.first_latest < slow_corner_timing().cutoff);
            if (modulation >= 2) CHECK(figures.grants > 0);
        }
}

TEST(accounting_qpsk_with_release_1_2_targets_misses) {
    // m - 2 at QPSK is 92 us old at its event, so its grant ends past the cutoff
    LedgerSettings settings;
    settings.sequence_targets = true;
    const std::vector<int> modulations(100, 3);
    const Figures figures = run(profile_stream(modulations, StreamCodes::kAlternate, StreamReady::kLatest, 15), settings);
    CHECK(figures.grants > 0);
    CHECK(!figures.account.misses.empty());
    CHECK(figures.retry_margin < 0.0);
}

TEST(accounting_changes_of_modulation) {
    // a QPSK run followed by 256-QAM, and a change at every codeword
    std::vector<int> run_then_fast(300, 0);
    for (size_t n = 0; n < 100; ++n) run_then_fast[n] = 3;
    std::vector<int> every(400);
    for (size_t n = 0; n < every.size(); ++n) every[n] = int((n * 3 + n / 4) % 4);
    for (const auto& modulations : {run_then_fast, every}) {
        const Figures figures = run(profile_stream(modulations, StreamCodes::kRandom, StreamReady::kRandom, 16));
        CHECK(figures.account.misses.empty());
        CHECK(figures.grants > 0);
    }
}
