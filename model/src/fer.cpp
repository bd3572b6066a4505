// ============================================================================
// fer.cpp
// Frame error counts against the trace information bits
// ============================================================================

#include "fer.h"

#include <algorithm>
#include <sstream>

namespace fh {

namespace {

bool info_matches(const DecodeResult& result, const TraceCodeword& record) {
    return result.code == record.code &&
           std::equal(record.info.begin(), record.info.begin() + info_bits(record.code), result.hard.begin());
}

}  // namespace

FrameErrors count_frame_errors(const Trace& trace, const Expectation& expect) {
    FrameErrors errors;
    errors.name = trace.name;
    errors.codewords = long(trace.records.size());

    // every codeword outside the scheduled range counts as lost
    const long covered = long(expect.codewords.size());
    const long outside = errors.codewords - covered;
    errors.branch_a = errors.ranked = errors.summed = errors.policy = outside;

    for (const CodewordOutcome& here : expect.codewords) {
        const TraceCodeword& record = trace.records[size_t(here.index)];
        if (here.empty) {
            ++errors.branch_a, ++errors.ranked, ++errors.summed, ++errors.policy;
            continue;
        }
        const bool pa = here.present[0], pb = here.present[1];
        const Attempt& first = here.attempts[0];
        const bool first_ok = info_matches(first.result, record);
        errors.ranked += !first_ok;

        // branch A alone
        if (!pa) {
            ++errors.branch_a;
        } else if (first.source == kSourceA) {
            errors.branch_a += !first_ok;
        } else {
            const ChannelLlr a = trace_llr(trace, size_t(here.index), 0);
            errors.branch_a +=
                !info_matches(decode(combine(kSourceA, &a, nullptr), kIterationLimit, record.branch[0].code), record);
        }

        // summed LLRs when both copies are present, never across modulations
        const bool same_modulation = record.branch[0].modulation == record.branch[1].modulation;
        if (pa && pb && same_modulation) {
            const ChannelLlr a = trace_llr(trace, size_t(here.index), 0);
            const ChannelLlr b = trace_llr(trace, size_t(here.index), 1);
            errors.summed +=
                !info_matches(decode(combine(kSourceSummed, &a, &b), kIterationLimit, record.branch[0].code), record);
        } else {
            errors.summed += !first_ok;
        }

        // retry policy
        const Attempt& sent = here.attempts[size_t(here.sent)];
        const bool sent_ok = info_matches(sent.result, record);
        errors.policy += !sent_ok;
        errors.undetected += sent.result.converged && !sent_ok;
    }
    return errors;
}

std::string format(const FrameErrors& e) {
    std::ostringstream out;
    out << "fer " << e.name << " codewords " << e.codewords << " branch_a " << e.branch_a << " ranked " << e.ranked
        << " summed " << e.summed << " policy " << e.policy << " undetected " << e.undetected;
    return out.str();
}

}  // namespace fh
