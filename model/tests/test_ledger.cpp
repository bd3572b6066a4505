// ============================================================================
// test_ledger.cpp
// Cycle ledger rules
// ============================================================================

#include "runner.h"
#include "scheduler.h"

using namespace fh;

namespace {

// Both copies present with one code, first decode on A
std::vector<RetrySource> both(int code) {
    Copies copies;
    copies.present[0] = copies.present[1] = true;
    copies.code[0] = copies.code[1] = code;
    return retry_sources(copies, kSourceA);
}

}  // namespace

TEST(ledger_rule1_grants_m_minus_2) {
    Ledger ledger;
    ledger.first_decode(100, true, both(0));
    ledger.first_decode(101, false, both(0));
    CHECK(!ledger.event(101, 3, 0));
    ledger.first_decode(102, false, both(0));
    const auto grant = ledger.event(102, 3, 0);
    CHECK(grant.has_value());
    if (grant) {
        CHECK_EQ(grant->index, 100);
        CHECK_EQ(grant->retry, 1);
        CHECK_EQ(grant->source, int(kSourceSummed));
        CHECK_EQ(grant->limit, 6);  // (767 - 18 - 240 - 18) / 80
    }
}

TEST(ledger_rule2_when_m_minus_2_has_nothing) {
    Ledger ledger;
    ledger.first_decode(100, true, both(0));
    ledger.first_decode(101, false, both(0));
    ledger.first_decode(102, false, both(0));
    ledger.event(102, 2, 0);  // grants retry 1 of 100
    ledger.first_decode(103, false, both(0));
    const auto grant = ledger.event(103, 1, 0);
    CHECK(grant.has_value());
    if (grant) {
        CHECK_EQ(grant->index, 100);
        CHECK_EQ(grant->retry, 2);
        CHECK_EQ(grant->source, int(kSourceB));
        CHECK_EQ(grant->limit, 8);
    }
    ledger.first_decode(104, false, both(0));
    CHECK(!ledger.event(104, 1, 0));  // 102 and 101 converged: rule 3
}

TEST(ledger_rule1_before_rule2) {
    Ledger ledger;
    ledger.first_decode(100, true, both(0));
    ledger.first_decode(101, true, both(0));
    ledger.first_decode(102, false, both(0));
    ledger.event(102, 4, 0);  // 100 retry 1
    ledger.first_decode(103, false, both(0));
    const auto grant = ledger.event(103, 4, 0);
    CHECK(grant && grant->index == 101 && grant->retry == 1);
    // 100 lost its second retry to 101 and is too old for event 104
    ledger.first_decode(104, false, both(0));
    const auto next = ledger.event(104, 4, 0);
    CHECK(next && next->index == 101 && next->retry == 2);
    ledger.first_decode(105, false, both(0));
    CHECK(!ledger.event(105, 4, 0));
}

TEST(ledger_single_copy_has_no_retry) {
    Copies single;
    single.present[0] = true;
    Ledger ledger;
    ledger.first_decode(10, true, retry_sources(single, kSourceA));
    ledger.first_decode(12, false, both(0));
    CHECK(!ledger.event(12, 1, 0));
    ledger.first_decode(13, false, both(0));
    CHECK(!ledger.event(13, 1, 0));
}

TEST(ledger_absent_codeword_makes_no_event) {
    // 102 was absent on both branches, so 100's first retry comes from 103 by rule 2
    Ledger ledger;
    ledger.first_decode(100, true, both(0));
    ledger.first_decode(101, false, both(0));
    ledger.event(101, 2, 0);
    ledger.first_decode(103, false, both(0));
    const auto grant = ledger.event(103, 5, 0);
    CHECK(grant && grant->index == 100 && grant->retry == 1 && grant->limit == 4);
}

TEST(ledger_grant_table) {
    // credit - J = 731 - f x E(first code), grant floor((credit - J) / E(target code))
    const int expected[2][8][2] = {
        {{8, 7}, {7, 6}, {6, 5}, {5, 4}, {4, 3}, {3, 2}, {2, 1}, {1, 1}},
        {{8, 7}, {6, 6}, {5, 5}, {4, 4}, {3, 3}, {2, 2}, {1, 1}, {0, 0}},
    };
    const Ledger ledger;
    for (int first = 0; first < 2; ++first)
        for (int f = 1; f <= 8; ++f) {
            const int credit = ledger.credit(f, first);
            CHECK_EQ(credit, 767 - 18 - f * iteration_cycles(first));
            for (int target = 0; target < 2; ++target) {
                const int g = ledger.grant(credit, target);
                CHECK_EQ(g, expected[first][f - 1][target]);
                // an event never commits more than one period of cycles
                CHECK(18 + f * iteration_cycles(first) + (g > 0 ? 18 + g * iteration_cycles(target) : 0) <= 767);
            }
        }
}

TEST(ledger_grants_at_eight_iterations) {
    // rate 5/6 first decodes at f = 8 grant one iteration of either code
    for (int target : {0, 1}) {
        Ledger ledger;
        ledger.first_decode(0, true, both(target));
        ledger.first_decode(1, true, both(0));
        ledger.first_decode(2, true, both(0));
        const auto grant = ledger.event(2, 8, 0);
        CHECK(grant && grant->index == 0 && grant->limit == 1 && grant->code == target);
    }

    // a rate-3/4 first decode at f = 8 leaves 27 cycles after J: no grant
    Ledger ledger;
    ledger.first_decode(0, true, both(0));
    ledger.first_decode(1, true, both(1));
    ledger.first_decode(2, true, both(1));
    CHECK_EQ(ledger.credit(8, 1), 45);
    CHECK(!ledger.event(2, 8, 1));

    // mixed: the next rate-5/6 event grants 1 by rule 1, so 0, whose event
    // had no credit, is passed over and expires
    ledger.first_decode(3, true, both(0));
    const auto mixed = ledger.event(3, 8, 0);
    CHECK(mixed && mixed->index == 1 && mixed->retry == 1 && mixed->limit == 1 && mixed->code == 1);
    ledger.first_decode(4, true, both(0));
    const auto next = ledger.event(4, 8, 0);
    CHECK(next && next->index == 2 && next->limit == 1);
}

TEST(ledger_zero_grant_keeps_source_and_tries_no_other) {
    // With J = 20 a rate-5/6 first decode at f = 8 leaves 87 cycles after J:
    // one iteration of code 0, none of code 1.
    LedgerSettings settings;
    settings.job_switch_cycles = 20;
    Ledger ledger(settings);
    ledger.first_decode(0, true, both(0));
    ledger.first_decode(1, true, both(1));
    ledger.first_decode(2, false, both(0));
    ledger.first_decode(3, true, both(0));
    CHECK_EQ(ledger.grant(ledger.credit(8, 0), 0), 1);
    CHECK(!ledger.event(3, 8, 0));  // target 1 gets 0, and 0 is not tried

    // 1 keeps its source, and the next event grants it by rule 2
    ledger.first_decode(4, true, both(0));
    const auto grant = ledger.event(4, 5, 0);
    CHECK(grant && grant->index == 1 && grant->retry == 1 && grant->code == 1);
}

TEST(ledger_credit_never_carried) {
    Ledger ledger;
    int64_t n = 0;
    for (; n < 100; ++n) {
        ledger.first_decode(n, false, both(0));
        CHECK(!ledger.event(n, 1, 0));
    }
    int grants = 0;
    for (; n < 200; ++n) {
        ledger.first_decode(n, true, both(0));
        const auto grant = ledger.event(n, 8, 0);
        if (n >= 102) {
            CHECK(grant.has_value());
            if (grant) {
                CHECK_EQ(grant->limit, 1);
                CHECK_EQ(grant->index, n - 2);
                CHECK_EQ(grant->retry, 1);
                ++grants;
            }
        } else {
            CHECK(!grant);
        }
    }
    CHECK_EQ(grants, 98);
}

TEST(ledger_job_switch_parameter) {
    // J = 24: a rate-5/6 first decode at f = 8 leaves 767 - 48 - 640 = 79 < 80
    LedgerSettings settings;
    settings.job_switch_cycles = 24;
    Ledger ledger(settings);
    ledger.first_decode(0, true, both(0));
    ledger.first_decode(1, false, both(0));
    ledger.first_decode(2, true, both(0));
    CHECK(!ledger.event(2, 8, 0));
    ledger.first_decode(3, false, both(0));
    const auto late = ledger.event(3, 5, 0);
    CHECK(late && late->index == 0 && late->retry == 1 && late->limit == 3);

    // a job switch larger than the credit gives no grant
    settings.job_switch_cycles = 400;
    const Ledger wide(settings);
    CHECK(wide.credit(8, 1) < 0);
    CHECK(wide.grant(wide.credit(8, 1), 0) <= 0);
}

TEST(ledger_mismatch_takes_the_decided_code) {
    Copies copies;
    copies.present[0] = copies.present[1] = true;
    copies.code[0] = 1;
    copies.code[1] = 0;
    CHECK(copies.mismatch());
    const Copies decided = decided_copies(copies, 0);
    CHECK(!decided.mismatch());
    CHECK_EQ(first_source(decided, false), int(kSourceB));
    CHECK_EQ(source_code(decided, kSourceA), 0);
    const auto sources = retry_sources(decided, kSourceB);
    CHECK_EQ(sources.size(), size_t(2));
    CHECK(sources.size() == 2 && sources[0].source == kSourceSummed && sources[0].code == 0);
    CHECK(sources.size() == 2 && sources[1].source == kSourceA && sources[1].code == 0);

    Ledger ledger;
    ledger.first_decode(0, true, sources);
    ledger.first_decode(1, true, both(0));
    ledger.first_decode(2, true, both(0));
    const auto grant = ledger.event(2, 6, 0);  // 731 - 480 = 251: three of code 0
    CHECK(grant && grant->index == 0 && grant->source == kSourceSummed && grant->code == 0 && grant->limit == 3);
    ledger.first_decode(3, true, both(0));
    const auto next = ledger.event(3, 1, 0);  // m - 2 before 0's second source
    CHECK(next && next->index == 1);
}

// ============================================================================
// Credit by period and targets by age
// ============================================================================

namespace {

// First decodes of codewords 0 to last, each failing with both copies, one
// period of the modulation apart
Ledger failing_run(int modulation, int64_t last, LedgerSettings settings = {}) {
    Ledger ledger(settings);
    for (int64_t n = 0; n <= last; ++n)
        ledger.first_decode(n, true, both(0), uint32_t(n * period_ticks(modulation)));
    return ledger;
}

std::vector<Grant> event_at(Ledger& ledger, int modulation, int64_t m, int iterations) {
    return ledger.events(m, iterations, 0, modulation, uint32_t(m * period_ticks(modulation)), modulation);
}

}  // namespace

TEST(ledger_credit_by_announced_period) {
    const Ledger ledger;
    const int cycles[4] = {767, 1023, 1535, 3071};
    for (int modulation = 0; modulation < kModulations; ++modulation)
        for (int code : {0, 1})
            CHECK_EQ(ledger.credit(8, code, modulation), cycles[modulation] - 18 - 8 * iteration_cycles(code));
    CHECK_EQ(ledger.credit(3, 1), ledger.credit(3, 1, 0));

    // the shorter period when the copies' announcements differ
    Copies copies;
    copies.present[0] = copies.present[1] = true;
    copies.next_modulation[0] = 3;
    copies.next_modulation[1] = 1;
    CHECK_EQ(credited_modulation(copies), 1);
    copies.present[1] = false;
    CHECK_EQ(credited_modulation(copies), 3);
}

TEST(ledger_targets_at_qpsk) {
    // m alone, both of its sources from one event; m - 1 is 4,608 ticks old
    Ledger ledger = failing_run(3, 11);
    const auto grants = event_at(ledger, 3, 10, 8);
    CHECK_EQ(grants.size(), size_t(2));
    CHECK(grants[0].index == 10 && grants[0].slot == 1 && grants[0].limit == 8);
    CHECK(grants[1].index == 10 && grants[1].slot == 2 && grants[1].limit == 8);
    CHECK(ledger.waits() == std::vector<int64_t>({10}));
    const auto next = event_at(ledger, 3, 11, 8);
    CHECK(next.size() == 2 && next[0].index == 11 && next[1].index == 11);
}

TEST(ledger_targets_at_16qam_and_64qam) {
    // 16-QAM: m - 1 alone (m - 2 is too old, m too young), a grant of eight
    // and a second of two from the credit left
    Ledger ledger = failing_run(2, 10);
    auto grants = event_at(ledger, 2, 10, 8);
    CHECK(grants.size() == 2 && grants[0].index == 9 && grants[0].limit == 8);
    CHECK(grants[1].index == 9 && grants[1].slot == 2 && grants[1].limit == 2);
    CHECK(ledger.waits() == std::vector<int64_t>({10, 9}));

    // 64-QAM: m - 2 alone; a first decode of one iteration leaves a second
    // grant of three
    Ledger qam64 = failing_run(1, 10);
    grants = event_at(qam64, 1, 10, 1);
    CHECK(grants.size() == 2 && grants[0].index == 8 && grants[0].limit == 8);
    CHECK(grants[1].index == 8 && grants[1].limit == 3);
    grants = event_at(qam64, 1, 11, 8);
    CHECK(grants.size() == 1 && grants[0].index == 9 && grants[0].limit == 4);
    CHECK(qam64.waits() == std::vector<int64_t>({11, 9}));
}

TEST(ledger_256qam_keeps_release_1_2_targets) {
    // m - 1 and m are never targets, and no event grants twice
    for (int f = 0; f <= 8; ++f) {
        Ledger ledger = failing_run(0, 10);
        const auto grants = event_at(ledger, 0, 10, f);
        CHECK(grants.size() <= 1);
        for (const Grant& grant : grants) CHECK_EQ(grant.index, 8);
        CHECK(ledger.waits() == std::vector<int64_t>({10, 8, 7}));
    }
    // ages a few ticks off their nominal values keep the targets
    Ledger ledger;
    ledger.first_decode(7, true, both(0), 7 * 1152 + 3);
    ledger.first_decode(8, false, both(0), 8 * 1152 - 2);
    ledger.first_decode(9, true, both(0), 9 * 1152 + 4);
    ledger.first_decode(10, true, both(0), 10 * 1152 - 3);
    auto grants = ledger.events(10, 2, 0, 0, 10 * 1152 - 3);
    CHECK(grants.size() == 1 && grants[0].index == 7);
}

TEST(ledger_change_of_modulation) {
    // the last 256-QAM codeword announces QPSK: its event is credited 3,071
    // cycles and may reach m - 1 and m, whose next age is 4,608 or more
    Ledger ledger;
    for (int64_t n = 0; n <= 10; ++n) ledger.first_decode(n, n >= 9, both(0), uint32_t(n * 1152));
    const auto grants = ledger.events(10, 8, 0, 3, 10 * 1152);
    CHECK(grants.size() == 2 && grants[0].index == 9 && grants[0].limit == 8 && grants[1].index == 9);

    // QPSK to 256-QAM: the event of the last QPSK codeword is credited 767
    // cycles and grants its own codeword one iteration; the QPSK codeword
    // before it, 4,608 ticks old, is no target of it or of later events
    Ledger up;
    up.first_decode(0, true, both(0), 0);
    up.first_decode(1, true, both(0), 4608);
    const auto own = up.events(1, 8, 0, 0, 4608);
    CHECK(own.empty());
    CHECK_EQ(up.credit(8, 0, 0), 109);
    up.first_decode(2, false, both(0), 4608 + 1152);
    up.first_decode(3, false, both(0), 4608 + 2304);
    const auto later = up.events(3, 1, 0, 0, 4608 + 2304);
    CHECK(later.size() == 1 && later[0].index == 1 && later[0].limit == 8);
}

TEST(ledger_release_1_2_targets_at_qpsk) {
    // the planted rule of fhledger: m - 2, then m - 3, whatever their age
    LedgerSettings settings;
    settings.sequence_targets = true;
    Ledger ledger = failing_run(3, 10, settings);
    const auto grants = event_at(ledger, 3, 10, 8);
    CHECK(grants.size() == 1 && grants[0].index == 8 && grants[0].limit == 8);
}

TEST(ledger_repays_a_wrong_announcement) {
    // codeword 10 announces QPSK, but 11 arrives at 256-QAM: the 2,304 cycles
    // credited beyond its period are repaid by the events that follow
    Ledger ledger = failing_run(0, 13);
    for (int64_t m = 2; m <= 9; ++m) ledger.events(m, 8, 0, 0, uint32_t(m * 1152), 0);
    const auto overdrawn = ledger.events(10, 8, 0, 3, 10 * 1152, 0);
    CHECK(overdrawn.size() == 2 && overdrawn[0].limit == 8 && overdrawn[1].limit == 8);
    CHECK_EQ(ledger.debt(), 0);
    CHECK(ledger.events(11, 8, 0, 0, 11 * 1152, 0).empty());
    CHECK_EQ(ledger.debt(), 3071 - 767 - 109);
    CHECK(ledger.events(12, 8, 0, 0, 12 * 1152, 0).empty());
    CHECK_EQ(ledger.debt(), 3071 - 767 - 2 * 109);

    // an announcement that comes true leaves no debt
    Ledger right = failing_run(0, 12);
    right.events(10, 8, 0, 3, 10 * 1152, 0);
    right.events(11, 8, 0, 3, 10 * 1152 + 4608, 3);
    CHECK_EQ(right.debt(), 0);
    right.clear();
    CHECK_EQ(right.debt(), 0);
}
