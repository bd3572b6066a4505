// ============================================================================
// test_timeline.cpp
// Offset table, slew, reloads and the slot counter
// ============================================================================

#include <cstdlib>

#include "runner.h"
#include "scheduler.h"

using namespace fh;

namespace {

constexpr int64_t kTick = 256;

// Brings both offsets valid with O_A = 0 and O_B = D ticks
Timeline joined(uint32_t stamp, int d) {
    Timeline timeline;
    timeline.update(true, stamp, true, uint32_t(stamp + d));
    return timeline;
}

}  // namespace

TEST(timeline_row_both_present_neither_valid) {
    Timeline timeline;
    const auto rt = timeline.update(true, 5000, true, 5150);
    CHECK(rt && *rt == 5000u);
    CHECK_EQ(timeline.offset(0), 0);
    CHECK_EQ(timeline.offset(1), 150 * kTick);
    CHECK(timeline.valid(0) && timeline.valid(1));
}

TEST(timeline_row_both_valid_slews) {
    Timeline timeline = joined(5000, 150);
    // D grows by 3 ticks: O_B moves by s only, O_A stays at 0
    const auto rt = timeline.update(true, 6152, true, 6305);
    CHECK(rt && *rt == 6152u);
    CHECK_EQ(timeline.offset(1), 150 * kTick + kSlew);
    CHECK_EQ(timeline.offset(0), 0);
}

TEST(timeline_row_a_valid_only_reloads_b) {
    Timeline timeline;
    timeline.update(true, 1000, false, 0);
    CHECK(timeline.valid(0) && !timeline.valid(1));
    const auto rt = timeline.update(true, 2152, true, 2000);
    CHECK(rt && *rt == 2152u);
    CHECK_EQ(timeline.offset(1), -152 * kTick);
    CHECK(timeline.valid(1));
}

TEST(timeline_row_b_valid_only_reloads_a) {
    Timeline timeline;
    timeline.update(false, 0, true, 1000);
    CHECK_EQ(timeline.offset(1), 0);
    // A joins: O_A = O_B - D, so the timeline stays on B's stamps
    const auto rt = timeline.update(true, 1952, true, 2152);
    CHECK_EQ(timeline.offset(0), -200 * kTick);
    CHECK(rt && *rt == 2152u);
}

TEST(timeline_row_a_only_pulls_to_zero) {
    Timeline timeline;
    timeline.update(false, 0, true, 1000);
    timeline.update(true, 1952, true, 2152);  // O_A = -200 ticks
    const auto rt = timeline.update(true, 3104, false, 0);
    CHECK_EQ(timeline.offset(0), -200 * kTick + kSlew);
    CHECK_EQ(timeline.offset(1), kSlew);
    // RT = 3104 + 199.875 = 3303.875, rounded to 3304
    CHECK(rt && *rt == 3304u);

    // three more pulls leave O_A at -199.5 ticks, and the half rounds up
    timeline.update(true, 4256, false, 0);
    timeline.update(true, 5408, false, 0);
    const auto half = timeline.update(true, 6560, false, 0);
    CHECK_EQ(timeline.offset(0), -200 * kTick + 4 * kSlew);
    CHECK(half && *half == 6760u);
}

TEST(timeline_row_a_only_not_valid) {
    Timeline timeline = joined(1000, 100);
    timeline.invalidate(0);
    const auto rt = timeline.update(true, 2152, false, 0);
    CHECK(timeline.valid(0));
    CHECK_EQ(timeline.offset(0), 0);
    CHECK(rt && *rt == 2152u);
}

TEST(timeline_row_b_only_keeps_offset) {
    Timeline timeline = joined(1000, 100);
    const auto rt = timeline.update(false, 0, true, 2252);
    CHECK_EQ(timeline.offset(1), 100 * kTick);
    CHECK(rt && *rt == 2152u);

    timeline.invalidate(1);
    timeline.update(false, 0, true, 3404);
    CHECK(timeline.valid(1));
    CHECK_EQ(timeline.offset(1), 100 * kTick);
}

TEST(timeline_row_neither_is_empty) {
    Timeline timeline = joined(1000, 100);
    CHECK(!timeline.update(false, 0, false, 0));
    CHECK_EQ(timeline.offset(1), 100 * kTick);
}

TEST(timeline_slew_limit) {
    Timeline timeline = joined(0, 100);
    // B steps 10 ticks late: O_B follows at 1/8 tick per codeword
    for (int n = 1; n <= 80; ++n) {
        const uint32_t a = uint32_t(n * 1152);
        timeline.update(true, a, true, a + 110);
        CHECK(std::llabs(timeline.offset(1) - (100 * kTick + std::min<int64_t>(n * kSlew, 10 * kTick))) == 0);
    }
    CHECK_EQ(timeline.offset(1), 110 * kTick);
}

TEST(timeline_eight_misses_invalidate) {
    Timeline timeline = joined(0, 100);
    for (int n = 1; n <= 7; ++n) timeline.update(true, uint32_t(n * 1152), false, 0);
    CHECK(timeline.valid(1));
    timeline.update(true, 8 * 1152, false, 0);
    CHECK(!timeline.valid(1));

    // reload on join: O_B = O_A + D with the new difference
    timeline.update(true, 9 * 1152, true, 9 * 1152 + 180);
    CHECK(timeline.valid(1));
    CHECK_EQ(timeline.offset(1), 180 * kTick);
}

TEST(timeline_switch_does_not_step) {
    // B lags A by 300 ticks; A drops one codeword and the timeline carries on from B
    Timeline timeline = joined(0, 300);
    for (int n = 1; n < 20; ++n) {
        const uint32_t a = uint32_t(n * 1152);
        const bool a_present = n != 10;
        const auto rt = timeline.update(a_present, a, true, a + 300);
        CHECK(rt && *rt == a);
    }
}

TEST(timeline_nominated_branch_pull) {
    // A drops out for 12 codewords of every 50 and rejoins through B's offset.
    // At each rejoin B's stamp is 2 ticks late, so without the pull O_A would
    // gain 2 ticks per cycle.
    Timeline timeline = joined(0, 150);
    int64_t worst_first = 0, worst_last = 0;
    const int cycles = 40;
    for (int cycle = 0; cycle < cycles; ++cycle) {
        for (int k = 0; k < 50; ++k) {
            const int64_t n = int64_t(cycle) * 50 + k + 1;
            const uint32_t a = uint32_t((n * 1152) & kTimeMask);
            const bool a_present = k >= 12;
            const uint32_t b = uint32_t(a + 150 + (k == 12 ? 2 : 0));
            const auto rt = timeline.update(a_present, a, true, b);
            const int64_t error = std::llabs(time_difference(*rt, a));
            if (cycle == 0) worst_first = std::max(worst_first, error);
            if (cycle == cycles - 1) worst_last = std::max(worst_last, error);
        }
    }
    CHECK(worst_last <= worst_first);
    CHECK(worst_last <= 2);
    CHECK(std::llabs(timeline.offset(0)) < 2 * kTick);
}

TEST(slot_counter_one_per_descriptor) {
    SlotCounter counter;
    CHECK_EQ(counter.advance(), 0);
    for (int k = 1; k < 3 * kBankSlots; ++k) CHECK_EQ(counter.advance(), k % kBankSlots);
}
