// ============================================================================
// test_compare.cpp
// Comparison rules of fhcompare
// ============================================================================

#include <sstream>

#include "compare.h"
#include "runner.h"

using namespace fh;

namespace {

std::string zeros() { return std::string(480, '0'); }

LineFile parse(const std::string& text) {
    std::istringstream in(text);
    return read_lines(in, "text");
}

const char* kExpected =
    "desc A 10 3 1 5000 12 30000 8000\n"
    "desc B 10 4 1 5100 * * 8000\n"
    "job 10 0 0 8 3 1\n"
    "job 11 0 1 8 8 0\n"
    "job 11 1 2 7 2 1\n";

std::string frame(int seq, int empty, int source, int success, int iterations, int attempts, const std::string& hex) {
    std::ostringstream out;
    out << "frame " << seq << ' ' << empty << ' ' << source << ' ' << success << ' ' << iterations << ' ' << attempts
        << " 0 " << hex << '\n';
    return out.str();
}

std::string data_frames() {
    std::string payload = zeros();
    payload[0] = 'a';
    return frame(10, 0, 0, 1, 3, 1, payload) + frame(11, 0, 2, 1, 2, 2, zeros()) + frame(12, 1, 3, 0, 0, 0, zeros()) +
           frame(13, 0, 0, 1, 1, 1, zeros());
}

}  // namespace

TEST(compare_identical_files_pass) {
    const std::string expect = std::string(kExpected) + data_frames();
    const std::string seen = "desc A 10 3 1 5000 12 30000 8000\ndesc B 10 4 1 5100 99 1234 8000\n"
                             "job 11 1 2 7 2 1\njob 10 0 0 8 3 1\njob 11 0 1 8 8 0\n" + data_frames();
    const CompareReport r = compare(parse(seen), parse(expect));
    CHECK_EQ(r.failed, 0);
    CHECK_EQ(r.passed, 2 + 3 + 3 + 2);
}

TEST(compare_catches_each_kind_of_mismatch) {
    const std::string expect = std::string(kExpected) + data_frames();
    // ranking figure
    {
        std::string seen = expect;
        seen.replace(seen.find("12 30000"), 8, "13 30000");
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    }
    // slot
    {
        std::string seen = expect;
        seen.replace(seen.find("A 10 3"), 6, "A 10 5");
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    }
    // job iterations
    {
        std::string seen = expect;
        seen.replace(seen.find("job 11 1 2 7 2 1"), 16, "job 11 1 2 7 3 1");
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    }
    // missing job
    {
        std::string seen = expect;
        seen.erase(seen.find("job 11 1 2 7 2 1\n"), 17);
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    }
    // one payload bit
    {
        std::string seen = expect;
        seen[seen.find(" a0") + 1] = 'b';
        const CompareReport r = compare(parse(seen), parse(expect));
        CHECK_EQ(r.failed, 1);
        CHECK(!r.messages.empty() && r.messages[0].find("1 payload bits differ") != std::string::npos);
    }
    // an unparsed line
    {
        const std::string seen = expect + "frame 14 0 0\n";
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    }
}

TEST(compare_empty_frames_by_rule) {
    const std::string expect = std::string(kExpected) + data_frames();
    // the empty frame in a short gap must be present
    {
        std::string seen = expect;
        const size_t at = seen.find("frame 12 1");
        seen.erase(at, seen.find('\n', at) - at + 1);
        const CompareReport r = compare(parse(seen), parse(expect));
        CHECK_EQ(r.failed, 1);
    }
    // it must be blank
    {
        std::string seen = expect;
        seen.replace(seen.find("frame 12 1 3 0 0 0"), 18, "frame 12 1 3 0 0 1");
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    }
    // and frames leave in sequence order
    {
        const std::string seen = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, "a" + zeros().substr(1)) +
                                 frame(12, 1, 3, 0, 0, 0, zeros()) + frame(11, 0, 2, 1, 2, 2, zeros()) +
                                 frame(13, 0, 0, 1, 1, 1, zeros());
        CHECK(compare(parse(seen), parse(expect)).failed >= 1);
    }
}

TEST(compare_long_gap_empties_are_optional) {
    std::string expect = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, zeros()) + frame(11, 0, 2, 1, 2, 2, zeros());
    for (int seq = 12; seq < 30; ++seq) expect += frame(seq, 1, 3, 0, 0, 0, zeros());
    expect += frame(30, 0, 0, 1, 1, 1, zeros());

    std::string seen = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, zeros()) + frame(11, 0, 2, 1, 2, 2, zeros());
    for (int seq = 12; seq < 25; ++seq) seen += frame(seq, 1, 3, 0, 0, 0, zeros());
    seen += frame(30, 0, 0, 1, 1, 1, zeros()) + frame(31, 1, 3, 0, 0, 0, zeros());
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 0);

    // an empty frame that takes the place of a data frame is caught
    std::string wrong = seen;
    wrong.replace(wrong.find("frame 30 0 0 1 1 1"), 18, "frame 30 1 3 0 0 0");
    CHECK(compare(parse(wrong), parse(expect)).failed >= 1);
}

TEST(compare_maybe_frames) {
    std::string expect = std::string(kExpected) + "maybe frame 11\n" + data_frames();
    std::string seen = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, "a" + zeros().substr(1)) +
                       frame(12, 1, 3, 0, 0, 0, zeros()) + frame(13, 0, 0, 1, 1, 1, zeros());
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 0);

    // a frame that is present must still match
    seen = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, "a" + zeros().substr(1)) +
           frame(11, 0, 2, 1, 3, 2, zeros()) + frame(12, 1, 3, 0, 0, 0, zeros()) + frame(13, 0, 0, 1, 1, 1, zeros());
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);

    // without the maybe line the lost frame fails
    expect = std::string(kExpected) + data_frames();
    seen = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, "a" + zeros().substr(1)) +
           frame(12, 1, 3, 0, 0, 0, zeros()) + frame(13, 0, 0, 1, 1, 1, zeros());
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
}

TEST(compare_unchecked_payload_and_stale_status) {
    // a frame left with the status of readiness by a clk_dec reset
    const std::string expect = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, "a" + zeros().substr(1)) +
                               frame(11, 0, 1, 0, 0, 0, "*");
    std::string seen = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, "a" + zeros().substr(1)) +
                       frame(11, 0, 1, 0, 0, 0, std::string(480, 'f'));
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 0);
    seen = std::string(kExpected) + frame(10, 0, 0, 1, 3, 1, "a" + zeros().substr(1)) +
           frame(11, 0, 1, 1, 3, 1, std::string(480, 'f'));
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
}

TEST(compare_model_errors_fail) {
    const std::string expect = std::string(kExpected) + data_frames() + "error codeword 11 was lost\n";
    const std::string seen = std::string(kExpected) + data_frames();
    const CompareReport r = compare(parse(seen), parse(expect));
    CHECK_EQ(r.failed, 1);
    CHECK(!r.messages.empty() && r.messages[0].find("model: codeword 11 was lost") != std::string::npos);
}

TEST(compare_nothing_is_a_failure) {
    CHECK_EQ(compare(parse(""), parse("")).failed, 1);
}
