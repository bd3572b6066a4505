// ============================================================================
// test_trace.cpp
// Code identifiers in traces, settings and line files
// ============================================================================

#include <unistd.h>

#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "generator.h"
#include "lines.h"
#include "runner.h"
#include "scheduler.h"

using namespace fh;

namespace {

Settings code_settings(int codewords) {
    Settings s;
    s.name = "codes";
    s.seed = 7;
    s.codewords = codewords;
    s.snr_db = 40.0;
    s.branch[0].latency_ns = 3000;
    s.branch[1].latency_ns = 3400;
    return s;
}

std::string written(const Trace& trace) {
    std::ostringstream out;
    write_trace(out, trace);
    return out.str();
}

bool refused(const std::string& text) {
    std::istringstream in(text);
    try {
        read_trace(in, "text");
    } catch (const std::runtime_error&) {
        return true;
    }
    return false;
}

}  // namespace

TEST(trace_codes_per_codeword_and_branch) {
    Settings s = code_settings(12);
    s.code_switch = 3;
    s.rate56 = {{10, 10}};
    s.branch[1].wrong_code = {{4, 5}};
    const Trace trace = generate_trace(s, "unit");
    const int codes[12] = {0, 0, 0, 1, 1, 1, 0, 0, 0, 1, 0, 1};
    for (int n = 0; n < 12; ++n) {
        CHECK_EQ(trace.records[n].code, codes[n]);
        CHECK_EQ(trace.records[n].branch[0].code, codes[n]);
        CHECK_EQ(trace.records[n].branch[1].code, n == 4 || n == 5 ? 1 - codes[n] : codes[n]);
    }

    // each copy carries its codeword, encoded with the far end's code
    for (int n = 0; n < 12; ++n) {
        const ChannelLlr llr = trace_llr(trace, size_t(n), 0);
        const DecodeResult result = decode(combine(kSourceA, &llr, nullptr), kIterationLimit, trace.records[n].code);
        CHECK(result.converged);
        for (int k = 0; k < info_bits(trace.records[n].code); ++k)
            if (result.hard[k] != trace.records[n].info[k]) {
                CHECK(result.hard[k] == trace.records[n].info[k]);
                break;
            }
        for (int k = info_bits(trace.records[n].code); k < kInfoBits; ++k) CHECK_EQ(int(trace.records[n].info[k]), 0);
    }

    // written and read back unchanged
    const std::string text = written(trace);
    CHECK(text.find(" code=1 id_b=0\n") != std::string::npos);
    std::istringstream in(text);
    const Trace back = read_trace(in, "text");
    for (int n = 0; n < 12; ++n) {
        CHECK_EQ(back.records[n].code, trace.records[n].code);
        for (int b = 0; b < 2; ++b) CHECK_EQ(back.records[n].branch[b].code, trace.records[n].branch[b].code);
        CHECK(back.records[n].info == trace.records[n].info);
    }
    CHECK(written(back) == text);
}

TEST(trace_switching_keeps_other_codewords) {
    // a code change moves neither the information bits nor the noise of
    // the codewords after it
    Settings s = code_settings(6);
    const Trace plain = generate_trace(s, "unit");
    s.rate34 = {{2, 2}};
    const Trace mixed = generate_trace(s, "unit");
    for (int n : {0, 1, 3, 4, 5}) {
        CHECK(plain.records[n].info == mixed.records[n].info);
        CHECK(plain.records[n].branch[0].symbols == mixed.records[n].branch[0].symbols);
    }
    CHECK(plain.records[2].branch[0].symbols != mixed.records[2].branch[0].symbols);
}

TEST(trace_code_fields_refused) {
    Settings s = code_settings(2);
    s.branch[0].wrong_code = {{1, 1}};
    const std::string good = written(generate_trace(s, "unit"));
    CHECK(!refused(good));
    const size_t at = good.find(" id_a=1");
    CHECK(at != std::string::npos);

    std::string text = good;
    text.replace(at, 7, " id_a=0");  // equal to the codeword's own code
    CHECK(refused(text));
    text = good;
    text.replace(at, 7, " id_a=2");
    CHECK(refused(text));
    text = good;
    text.replace(at, 7, " id_c=1");
    CHECK(refused(text));
    text = good;
    text.insert(at, " code=1");  // info of 480 digits under rate 3/4
    CHECK(refused(text));
    text = good;
    text.replace(text.find("code 0\n"), 7, "code 2\n");
    CHECK(refused(text));
    text = good;
    text.insert(at, " code=0");  // equal to the header's code
    CHECK(refused(text));

    // the fields keep the order code, id_a, id_b
    s.branch[1].wrong_code = {{1, 1}};
    const std::string both = written(generate_trace(s, "unit"));
    const size_t pair = both.find(" id_a=1 id_b=1");
    CHECK(pair != std::string::npos);
    CHECK(!refused(both));
    text = both;
    text.replace(pair, 14, " id_b=1 id_a=1");
    CHECK(refused(text));
}

TEST(settings_code_keys) {
    Settings s = code_settings(9);
    s.code = 1;
    CHECK_EQ(codeword_code(s, 0), 1);
    s.code_switch = 4;
    CHECK_EQ(codeword_code(s, 3), 1);
    CHECK_EQ(codeword_code(s, 4), 0);
    CHECK_EQ(codeword_code(s, 8), 1);
    s.rate56 = {{8, 8}};
    CHECK_EQ(codeword_code(s, 8), 0);
    s.branch[0].wrong_code = {{8, 8}};
    CHECK_EQ(branch_code(s, 8, 0), 1);
    CHECK_EQ(branch_code(s, 8, 1), 0);
}

TEST(frame_line_payload_by_code) {
    FrameLine frame;
    frame.seq = 3;
    frame.source = kSourceA;
    frame.success = true;
    frame.iterations = 2;
    frame.attempts = 1;
    frame.code = kRate34;
    frame.mismatch = true;
    frame.payload[0] = 1;
    frame.payload[1727] = 1;
    const std::string text = format(frame);
    CHECK_EQ(text.size() - text.rfind(' ') - 1, size_t(432));
    std::istringstream in(text + "\n");
    const LineFile file = read_lines(in, "text");
    CHECK(file.errors.empty());
    CHECK_EQ(file.frames.size(), size_t(1));
    CHECK_EQ(file.frames[0].code, int(kRate34));
    CHECK(file.frames[0].mismatch);
    CHECK(!file.frames[0].no_evidence);
    CHECK(file.frames[0].payload == frame.payload);

    frame.no_evidence = true;
    std::istringstream flagged(format(frame) + "\n");
    const LineFile again = read_lines(flagged, "text");
    CHECK(again.errors.empty() && again.frames.size() == 1 && again.frames[0].no_evidence);

    frame.code = kRate56;
    CHECK_EQ(format(frame).size() - format(frame).rfind(' ') - 1, size_t(480));

    // the payload length must follow the code
    std::istringstream wrong("frame 3 0 0 1 2 1 1 0 0 " + std::string(480, '0') + "\n");
    CHECK_EQ(read_lines(wrong, "text").errors.size(), size_t(1));
}

TEST(line_files_carry_codes) {
    const std::string text =
        "desc A 10 3 1 1 5000 576 30000 8000\n"
        "job 10 0 0 8 3 1 1\n"
        "event 10 0 1 3 576 - 0 1 700\n"
        "select 900 1\n";
    std::istringstream in(text);
    const LineFile file = read_lines(in, "text");
    CHECK(file.errors.empty());
    CHECK_EQ(file.descs.at(0).code, 1);
    CHECK_EQ(file.descs.at(0).syndrome_weight, 576);
    CHECK_EQ(file.jobs.at(0).code, 1);
    CHECK_EQ(file.events.at(0).code, 1);
    CHECK_EQ(file.events.at(0).syndrome[0], 576);
    CHECK_EQ(file.timed_of("select").size(), size_t(1));

    std::istringstream bad("desc A 10 3 2 1 5000 12 30000 8000\nevent 10 0 1 3 577 - 0 1 700\n");
    CHECK_EQ(read_lines(bad, "text").errors.size(), size_t(2));
}

TEST(trace_modulation_fields) {
    // an old trace has no modulation field and reads as 256-QAM throughout
    Settings s = code_settings(3);
    s.branch[1].wrong_code = {{2, 2}};
    const Trace plain = generate_trace(s, "unit");
    const std::string old_form = written(plain);
    CHECK(old_form.find("/") == std::string::npos && old_form.find("mod=") == std::string::npos);
    std::istringstream in(old_form);
    const Trace old = read_trace(in, "text");
    for (const TraceCodeword& record : old.records) {
        CHECK_EQ(record.modulation, int(kQam256));
        for (const BranchRecord& copy : record.branch) {
            CHECK_EQ(copy.modulation, int(kQam256));
            CHECK_EQ(copy.next_modulation, int(kQam256));
            CHECK_EQ(copy.symbols.size(), size_t(288));
        }
    }

    // codeword 1 at 16-QAM announced by 0, A reads it as QPSK, B's frame
    // has a header error and announces 64-QAM for codeword 2
    Trace trace = plain;
    TraceCodeword& changed = trace.records[1];
    changed.modulation = kQam16;
    trace.records[0].branch[0].next_modulation = trace.records[0].branch[1].next_modulation = kQam16;
    changed.branch[0].modulation = kQpsk;
    changed.branch[0].symbols.assign(size_t(modulation_symbols(kQpsk)), pack_symbol(-96, 96));
    changed.branch[1].status = FrameStatus::kHeaderError;
    changed.branch[1].symbols.clear();
    changed.branch[1].modulation = kQam16;
    changed.branch[1].next_modulation = kQam64;
    changed.branch[0].next_modulation = kQam256;
    const std::string text = written(trace);
    CHECK(text.find(" ok/02:") != std::string::npos);
    CHECK(text.find(" ok/30:") != std::string::npos);
    CHECK(text.find(" herr/21 mod=2\n") != std::string::npos);
    std::istringstream again(text);
    const Trace back = read_trace(again, "text");
    CHECK_EQ(back.records[1].modulation, int(kQam16));
    CHECK_EQ(back.records[1].branch[0].modulation, int(kQpsk));
    CHECK_EQ(back.records[1].branch[0].symbols.size(), size_t(1152));
    CHECK_EQ(back.records[1].branch[1].next_modulation, int(kQam64));
    CHECK_EQ(back.records[0].branch[1].next_modulation, int(kQam16));
    CHECK(written(back) == text);

    // A's QPSK frame starts with the 16-QAM air frame and ends 23.04 us later
    CHECK_EQ(back.pin_time_ns(1, 0) - back.records[1].t_air_ns - back.latency_ns[0], int64_t(46080 - 23040));
    CHECK_EQ(back.pin_time_ns(1, 1) - back.records[1].t_air_ns - back.latency_ns[1], int64_t(0));

    // the symbol count follows the frame's own modulation
    const ChannelLlr llr = trace_llr(back, 1, 0);
    CHECK_EQ(int(llr[0]), 15);
    CHECK_EQ(int(llr[1]), -15);

    // refused forms: flags /00, a digit beyond 3, mod=0, fields out of order,
    // and a symbol count of another modulation
    const size_t flags = text.find(" ok/30:");
    std::string bad = text;
    bad.replace(flags, 7, " ok/00:");
    CHECK(refused(bad));
    bad = text;
    bad.replace(flags, 7, " ok/40:");
    CHECK(refused(bad));
    bad = text;
    bad.replace(flags, 7, " ok/20:");
    CHECK(refused(bad));
    bad = text;
    bad.replace(bad.find(" mod=2"), 6, " mod=0");
    CHECK(refused(bad));
    bad = text;
    bad.replace(bad.find(" id_b=1\n"), 8, " id_b=1 mod=1\n");
    CHECK(refused(bad));
    bad = text;
    bad.replace(bad.find(" id_b=1\n"), 8, " mod=1 id_b=1\n");
    CHECK(!refused(bad));
    bad = text;
    bad.replace(bad.find(" mod=2\n"), 7, " mod=4\n");
    CHECK(refused(bad));
}

namespace {

// Settings from key = value lines written to a temporary file
Settings settings_text(const std::string& text) {
    const std::string path = "/tmp/fh_settings_" + std::to_string(::getpid()) + ".cfg";
    {
        std::ofstream out(path);
        out << "name = keys\n" << text;
    }
    try {
        Settings s = read_settings(path, {});
        std::remove(path.c_str());
        return s;
    } catch (...) {
        std::remove(path.c_str());
        throw;
    }
}

bool settings_refused(const std::string& text) {
    try {
        settings_text(text);
    } catch (const std::runtime_error&) {
        return true;
    }
    return false;
}

}  // namespace

TEST(settings_modulation_keys) {
    const Settings s = settings_text(
        "codewords = 40\n"
        "modulation = 1\n"
        "qam256 = 2-3\nqam64 = 30\nqam16 = 31-32\nqpsk = 33\n"
        "profile_cycle = 0/0 3/1 2/0\nprofile_cycle_range = 10-20\n"
        "misread_a = 4:3, 6:0\nstuck_mod_b = 7-9:2\nwrong_announce_a = 12:3\n");
    const int expect[] = {1, 1, 0, 0, 1};
    for (int n = 0; n < 5; ++n) CHECK_EQ(set_modulation(s, n), expect[n]);
    CHECK_EQ(set_modulation(s, 10), 0);
    CHECK_EQ(set_modulation(s, 11), 3);
    CHECK_EQ(codeword_code(s, 11), 1);
    CHECK_EQ(set_modulation(s, 15), 2);
    CHECK_EQ(codeword_code(s, 15), 0);
    CHECK_EQ(set_modulation(s, 21), 1);
    CHECK_EQ(set_modulation(s, 31), 2);
    CHECK_EQ(set_modulation(s, 33), 3);
    CHECK_EQ(branch_modulation(s, 4, 0, 1), 3);
    CHECK_EQ(branch_modulation(s, 4, 1, 1), 1);
    CHECK_EQ(branch_modulation(s, 6, 0, 1), 0);
    CHECK_EQ(branch_modulation(s, 8, 1, 1), 2);
    CHECK_EQ(branch_modulation(s, 8, 1, 2), 2);
    CHECK_EQ(s.branch[0].wrong_announce.size(), size_t(1));
    bool own = false;
    try {
        branch_modulation(s, 4, 0, 3);
    } catch (const std::invalid_argument&) {
        own = true;
    }
    CHECK(own);

    // one step per codeword, thresholds with hysteresis
    const Settings a = settings_text("adapt = 1\nadapt_down_db = 24 17 10\nadapt_up_db = 27 20 13\n");
    CHECK(a.adapt);
    CHECK_EQ(a.adapt_delay, 2);
    CHECK_EQ(adapt_step(a, 0, 24.5), 0);
    CHECK_EQ(adapt_step(a, 0, 23.9), 1);
    CHECK_EQ(adapt_step(a, 1, 5.0), 2);
    CHECK_EQ(adapt_step(a, 1, 26.0), 1);
    CHECK_EQ(adapt_step(a, 1, 27.5), 0);
    CHECK_EQ(adapt_step(a, 3, 9.0), 3);
    CHECK_EQ(adapt_step(a, 3, 13.5), 2);
    CHECK_EQ(adapt_step(a, 2, 40.0), 1);

    CHECK(settings_refused("modulation = 4\n"));
    CHECK(settings_refused("qam64 = 2-5\nqpsk = 5\n"));
    CHECK(settings_refused("profile_cycle = 0/0 1/1\n"));
    CHECK(settings_refused("profile_cycle_range = 3-9\n"));
    CHECK(settings_refused("profile_cycle = 0/2\nprofile_cycle_range = 3-9\n"));
    CHECK(settings_refused("adapt = 1\nadapt_down_db = 24 17 10\nadapt_up_db = 24 20 13\n"));
    CHECK(settings_refused("adapt = 1\nadapt_down_db = 17 24 10\nadapt_up_db = 27 28 13\n"));
    CHECK(settings_refused("adapt = 1\nadapt_down_db = 24 17 10\nadapt_up_db = 27 20 13\nqpsk = 4\n"));
    CHECK(settings_refused("adapt = 1\nadapt_down_db = 24 17 10\nadapt_up_db = 27 20 13\nadapt_delay = 0\n"));
    CHECK(settings_refused("misread_a = 4-6:1\nstuck_mod_a = 6-9:2\n"));
    CHECK(settings_refused("misread_b = 4\n"));
    CHECK(settings_refused("wrong_announce_b = 4:5\n"));
    CHECK(!settings_refused("misread_a = 4-6:1\nstuck_mod_b = 6-9:2\n"));
}

TEST(generator_adaptation_and_announcements) {
    // both branches 21 dB down over 5 to 9 at 30 dB: the far end steps down
    // one modulation per codeword to QPSK and back up, two codewords later
    Settings s = code_settings(18);
    s.snr_db = 30.0;
    s.deep_fade_db = 21.0;
    s.branch[0].fades = s.branch[1].fades = {{5, 9}};
    s.adapt = true;
    s.adapt_down_db[0] = 24, s.adapt_down_db[1] = 17, s.adapt_down_db[2] = 10;
    s.adapt_up_db[0] = 27, s.adapt_up_db[1] = 20, s.adapt_up_db[2] = 13;
    s.adapt_delay = 2;
    s.branch[1].wrong_announce = {{{13, 13}, kQpsk}};
    const Trace trace = generate_trace(s, "unit");
    const int expect[18] = {0, 0, 0, 0, 0, 0, 0, 1, 2, 3, 3, 3, 2, 1, 0, 0, 0, 0};
    for (size_t n = 0; n < 18; ++n) {
        const TraceCodeword& record = trace.records[n];
        CHECK_EQ(record.modulation, expect[n]);
        const int next = n + 1 < 18 ? expect[n + 1] : 0;
        CHECK_EQ(record.branch[0].next_modulation, next);
        CHECK_EQ(record.branch[1].next_modulation, n == 13 ? int(kQpsk) : next);
        if (n > 0) CHECK_EQ(record.t_air_ns - trace.records[n - 1].t_air_ns, modulation_period_ns(expect[n]));
    }

    // without adapt the same channel keeps 256-QAM and 11.52 us steps
    s.adapt = false;
    s.branch[1].wrong_announce.clear();
    const Trace fixed = generate_trace(s, "unit");
    for (size_t n = 1; n < 18; ++n) {
        CHECK_EQ(fixed.records[n].modulation, 0);
        CHECK_EQ(fixed.records[n].t_air_ns - fixed.records[n - 1].t_air_ns, int64_t(11520));
    }
    CHECK(fixed.records[3].branch[0].symbols == trace.records[3].branch[0].symbols);

    // an announcement equal to the far end's is refused
    s.branch[0].wrong_announce = {{{4, 4}, kQam256}};
    bool refused_announce = false;
    try {
        generate_trace(s, "unit");
    } catch (const std::runtime_error&) {
        refused_announce = true;
    }
    CHECK(refused_announce);
}
