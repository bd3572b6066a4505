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
