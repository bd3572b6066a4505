// ============================================================================
// test_compare.cpp
// Comparison rules of fhcompare
// ============================================================================

#include <cstdio>
#include <sstream>
#include <vector>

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
    "desc A 10 3 0 1 5000 12 30000 8000\n"
    "desc B 10 4 0 1 5100 * * 8000\n"
    "job 10 0 0 8 3 1 0\n"
    "job 11 0 1 8 8 0 0\n"
    "job 11 1 2 7 2 1 0\n";

std::string frame(int seq, int empty, int source, int success, int iterations, int attempts, const std::string& hex) {
    std::ostringstream out;
    out << "frame " << seq << ' ' << empty << ' ' << source << ' ' << success << ' ' << iterations << ' ' << attempts
        << " 0 0 0 " << hex << '\n';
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
    const std::string seen = "desc A 10 3 0 1 5000 12 30000 8000\ndesc B 10 4 0 1 5100 99 1234 8000\n"
                             "job 11 1 2 7 2 1 0\njob 10 0 0 8 3 1 0\njob 11 0 1 8 8 0 0\n" + data_frames();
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
        seen.replace(seen.find("job 11 1 2 7 2 1 0"), 18, "job 11 1 2 7 3 1 0");
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    }
    // missing job
    {
        std::string seen = expect;
        seen.erase(seen.find("job 11 1 2 7 2 1 0\n"), 19);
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
    // code-mismatch and no-evidence flags
    for (const char* flags : {"1 0", "0 1"}) {
        std::string seen = expect;
        seen.replace(seen.find("frame 13 0 0 1 1 1 0 0 0"), 24, std::string("frame 13 0 0 1 1 1 0 ") + flags);
        const CompareReport r = compare(parse(seen), parse(expect));
        CHECK_EQ(r.failed, 1);
        CHECK(!r.messages.empty() && r.messages[0].find(flags[0] == '1' ? "mismatch" : "no_evidence") != std::string::npos);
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

namespace {

std::string words_hex(const std::vector<uint32_t>& words) {
    std::string out;
    char word[16];
    for (uint32_t value : words) {
        std::snprintf(word, sizeof word, "%08x", value);
        out += word;
    }
    return out;
}

std::vector<uint32_t> record_words(uint16_t seq, uint32_t number) {
    std::vector<uint32_t> words(736, 0);
    words[0] = 1u << 31 | seq;
    words[1] = number;
    words[2] = 3u | 3u << 8;
    words[100] = 0x1234u + seq;
    return words;
}

std::string capture_line(uint16_t seq, const char* kind) {
    return "capture " + std::to_string(seq) + " " + kind + " " + words_hex(record_words(seq, 0)) + "\n";
}

std::string record_line(int slot, uint16_t seq) {
    return "record " + std::to_string(slot) + " " + words_hex(record_words(seq, uint32_t(slot))) + "\n";
}

std::string event(uint16_t seq, int outcome, const char* dropped, int64_t time) {
    return "event " + std::to_string(seq) + " " + std::to_string(outcome) + " 1 8 12 - " + dropped + " 0 " +
           (time < 0 ? std::string("*") : std::to_string(time)) + "\n";
}

std::string registers(int write_index, int busy) {
    char text[256];
    std::snprintf(text, sizeof text,
                  "register CAPTURE_WRITE_INDEX 0x%08x\nregister CAPTURE_DROPPED_BUSY 0x%08x\n"
                  "register CAPTURE_DROPPED_FULL 0x00000000\n",
                  write_index, busy);
    return text;
}

const char* kExpectedRegisters =
    "register CAPTURE_WRITE_INDEX *\nregister CAPTURE_DROPPED_BUSY *\nregister CAPTURE_DROPPED_FULL 0x00000000\n";

}  // namespace

TEST(compare_events) {
    const std::string expect = event(10, 0, "0", -1) + event(11, 3, "*", -1) + event(12, 4, "0", -1) + "maybe event 12\n";
    std::string seen = event(11, 3, "1", 900) + event(10, 0, "0", 500);
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 0);
    // a wrong field, a missing event and a repeated one
    CHECK_EQ(compare(parse(event(11, 3, "1", 900) + event(10, 1, "0", 500)), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse(event(11, 3, "1", 900)), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse(seen + event(10, 0, "0", 700)), parse(expect)).failed, 1);
    // busy reported on a codeword that passed
    CHECK_EQ(compare(parse(event(11, 3, "0", 900) + event(10, 0, "1", 500)), parse(expect)).failed, 1);
}

TEST(compare_llr_frames) {
    const std::string expect = "llrframe A 10 2304 * *\nllrframe B 10 2304 * *\nllrframe A 11 * * *\nmaybe llrA 11\n";
    CHECK_EQ(compare(parse("llrframe B 10 2304 5 9\nllrframe A 10 2304 1 4\n"), parse(expect)).failed, 0);
    CHECK_EQ(compare(parse("llrframe B 10 2304 5 9\nllrframe A 10 2304 1 4\nllrframe A 11 800 20 30\n"), parse(expect)).failed, 0);
    CHECK_EQ(compare(parse("llrframe B 10 2296 5 9\nllrframe A 10 2304 1 4\n"), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse("llrframe A 10 2304 1 4\n"), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse("llrframe B 10 2304 5 9\nllrframe A 10 2304 1 4\nllrframe B 12 2304 40 49\n"), parse(expect)).failed, 1);
}

TEST(compare_totals_exact_and_under_a_loss_bound) {
    const std::string expect = "total 0 0 100\ntotal 0 1 50\ntotal 2 0 7\nloss 0 16\n";
    CHECK_EQ(compare(parse("total 0 0 100\ntotal 0 1 50\ntotal 2 0 7\n"), parse(expect)).failed, 0);
    CHECK_EQ(compare(parse("total 0 0 90\ntotal 0 1 44\ntotal 2 0 7\n"), parse(expect)).failed, 0);
    // beyond the bound, above the count, and a codeword total off by one
    CHECK_EQ(compare(parse("total 0 0 90\ntotal 0 1 43\ntotal 2 0 7\n"), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse("total 0 0 101\ntotal 0 1 50\ntotal 2 0 7\n"), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse("total 0 0 100\ntotal 0 1 50\ntotal 2 0 6\n"), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse("total 0 0 100\ntotal 0 1 50\n"), parse(expect)).failed, 1);
}

TEST(compare_registers) {
    const std::string expect = "register STATS_STATUS 0x01000000\nregister CAPTURE_READ_INDEX *\n";
    CHECK_EQ(compare(parse("register STATS_STATUS 0x01000000\nregister CAPTURE_READ_INDEX 0x00000003\n"),
                     parse(expect)).failed, 0);
    CHECK_EQ(compare(parse("register STATS_STATUS 0x03000000\nregister CAPTURE_READ_INDEX 0x00000003\n"),
                     parse(expect)).failed, 1);
    CHECK_EQ(compare(parse("register STATS_STATUS 0x01000000\n"), parse(expect)).failed, 1);
}

TEST(compare_capture_records) {
    // failures 20 to 24: 20 stored, 21 and 22 busy, 23 stored, 24 may be lost
    const std::string expect = std::string(kExpectedRegisters) + capture_line(20, "must") + capture_line(21, "must") +
                               capture_line(22, "must") + capture_line(23, "must") + capture_line(24, "may") +
                               event(20, 3, "*", -1) + event(21, 3, "*", -1) + event(22, 3, "*", -1) +
                               event(23, 3, "*", -1) + event(24, 3, "*", -1);
    const std::string events = event(20, 3, "0", 1000) + event(21, 3, "1", 2000) + event(22, 3, "1", 3000) +
                               event(23, 3, "0", 4000) + event(24, 3, "0", 5000);
    const std::string good = registers(2, 2) + record_line(0, 20) + record_line(1, 23) + events;
    CHECK_EQ(compare(parse(good), parse(expect)).failed, 0);

    // a word, the record number, VALID, a repeated record and the order
    std::string seen = good;
    seen[seen.find("record 1 ") + 9 + 8 * 100 + 7] = 'f';
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
    std::vector<uint32_t> words = record_words(23, 5);
    CHECK_EQ(compare(parse(registers(2, 2) + record_line(0, 20) + "record 1 " + words_hex(words) + "\n" + events),
                     parse(expect)).failed, 1);
    words = record_words(23, 1);
    words[0] &= 0x7FFFFFFFu;
    CHECK_EQ(compare(parse(registers(2, 2) + record_line(0, 20) + "record 1 " + words_hex(words) + "\n" + events),
                     parse(expect)).failed, 1);
    CHECK(compare(parse(registers(3, 2) + record_line(0, 20) + record_line(1, 23) + record_line(2, 20) + events),
                  parse(expect)).failed >= 1);
    CHECK(compare(parse(registers(2, 2) + record_line(0, 23) + record_line(1, 20) + events), parse(expect)).failed >= 1);

    // a must capture neither stored nor dropped
    CHECK_EQ(compare(parse(registers(1, 2) + record_line(0, 20) + events), parse(expect)).failed, 1);

    // busy with no stored record in the three codewords before it
    const std::string late = event(20, 3, "0", 1000) + event(21, 3, "1", 2000) + event(22, 3, "1", 3000) +
                             event(23, 3, "1", 4000) + event(24, 3, "1", 5000);
    std::string strict = expect;
    strict.replace(strict.find("capture 24 may"), 14, "capture 24 must");
    CHECK_EQ(compare(parse(registers(1, 4) + record_line(0, 20) + late), parse(strict)).failed, 1);
    // a drain within 200 us before it stretches the reach to four
    CHECK_EQ(compare(parse(registers(1, 4) + record_line(0, 20) + late + "drain 4900\n"), parse(strict)).failed, 0);

    // the busy counter and the write index must agree with the lines
    CHECK_EQ(compare(parse(registers(2, 3) + record_line(0, 20) + record_line(1, 23) + events), parse(expect)).failed, 1);
    CHECK_EQ(compare(parse(registers(3, 2) + record_line(0, 20) + record_line(1, 23) + events), parse(expect)).failed, 1);

    // stored and reported busy
    const std::string both = event(20, 3, "0", 1000) + event(21, 3, "1", 2000) + event(22, 3, "1", 3000) +
                             event(23, 3, "1", 4000) + event(24, 3, "0", 5000);
    CHECK(compare(parse(registers(2, 3) + record_line(0, 20) + record_line(1, 23) + both), parse(expect)).failed >= 1);
}

TEST(compare_modulation_fields) {
    // a desc line's modulation and announcement and a frame line's
    // modulation are compared; a line without them reads as 256-QAM
    const std::string expect = std::string(kExpected) + data_frames();
    const std::string base = "desc A 10 3 0 1 5000 12 30000 8000\ndesc B 10 4 0 1 5100 99 1234 8000\n"
                             "job 11 1 2 7 2 1 0\njob 10 0 0 8 3 1 0\njob 11 0 1 8 8 0 0\n" + data_frames();
    CHECK_EQ(compare(parse(base), parse(expect)).failed, 0);
    for (const char* fields : {" 2 0", " 0 3", " 0 0"}) {
        std::string seen = base;
        seen.insert(seen.find("\ndesc B"), fields);
        CHECK_EQ(compare(parse(seen), parse(expect)).failed, std::string(fields) == " 0 0" ? 0 : 1);
    }

    FrameLine line;
    line.seq = 13;
    line.success = true;
    line.iterations = 1;
    line.attempts = 1;
    line.modulation = 3;
    const LineFile read = parse(format(line) + "\n");
    CHECK(read.errors.empty() && read.frames.size() == 1 && read.frames[0].modulation == 3);
    std::string seen = base;
    seen.insert(seen.find('\n', seen.find("frame 13")), " 3");
    CHECK_EQ(compare(parse(seen), parse(expect)).failed, 1);
}
