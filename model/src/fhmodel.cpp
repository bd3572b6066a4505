// ============================================================================
// fhmodel.cpp
// Reference model command line
// ============================================================================

#include <fstream>
#include <iostream>

#include "fer.h"
#include "scheduler.h"
#include "statistics.h"

namespace {

int usage() {
    std::cerr << "usage: fhmodel --trace TRACE [--observed OBS | --observe OBS] --out EXP [--job-switch J] "
                 "[--fer SUMMARY]\n";
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    std::string trace_path, observed_path, observe_path, out_path, fer_path;
    fh::SchedulerOptions options;
    for (int a = 1; a < argc; ++a) {
        const std::string arg = argv[a];
        if (arg == "--trace" && a + 1 < argc)
            trace_path = argv[++a];
        else if (arg == "--observed" && a + 1 < argc)
            observed_path = argv[++a];
        else if (arg == "--observe" && a + 1 < argc)
            observe_path = argv[++a];
        else if (arg == "--out" && a + 1 < argc)
            out_path = argv[++a];
        else if (arg == "--fer" && a + 1 < argc)
            fer_path = argv[++a];
        else if (arg == "--job-switch" && a + 1 < argc)
            options.ledger.job_switch_cycles = std::stoi(argv[++a]);
        else
            return usage();
    }
    if (trace_path.empty() || out_path.empty()) return usage();
    if (!observed_path.empty() && (!fer_path.empty() || !observe_path.empty())) return usage();

    try {
        const fh::Trace trace = fh::read_trace(trace_path);
        fh::LineFile observed;
        fh::Expectation expect;
        if (observed_path.empty()) {
            expect = fh::run_scheduler(trace, fh::ideal_descriptors(trace), options);
            // a frame error count needs no statistics
            if (fer_path.empty()) observed = fh::ideal_observation(trace, expect);
        } else {
            observed = fh::read_lines(observed_path);
            if (!observed.errors.empty()) {
                for (const auto& error : observed.errors) std::cerr << "fhmodel: " << error << '\n';
                return 1;
            }
            options.observed = &observed;
            expect = fh::run_scheduler(trace, observed.descs, options);
        }
        fh::StatisticsExpectation stats;
        if (fer_path.empty()) stats = fh::expect_statistics(trace, expect, observed);

        std::ofstream out(out_path);
        if (!out) throw std::runtime_error(out_path + ": cannot write");
        out << "# expectation of " << trace.name << ", " << (observed_path.empty() ? "standalone" : "expect")
            << " mode, J = " << options.ledger.job_switch_cycles << '\n';
        for (const auto& line : expect.descs) out << fh::format(line) << '\n';
        for (const auto& line : expect.jobs) out << fh::format(line) << '\n';
        for (const auto& outcome : expect.codewords) {
            if (outcome.lost) {
                out << "# timeline " << outcome.seq << " lost\n";
                continue;
            }
            out << "# timeline " << outcome.seq << ' ' << outcome.reference_time << (outcome.empty ? " empty" : "")
                << (outcome.kept ? "" : " dropped") << '\n';
        }
        for (const auto& line : expect.frames) out << fh::format(line) << '\n';
        for (const auto& line : expect.events) out << fh::format(line) << '\n';
        for (const auto& line : expect.maybes) out << fh::format(line) << '\n';
        for (const auto& line : expect.exact) out << fh::format(line) << '\n';
        for (const auto& line : stats.maybes) out << fh::format(line) << '\n';
        for (const auto& line : stats.llr_frames) out << fh::format(line) << '\n';
        for (const auto& line : stats.totals) out << fh::format(line) << '\n';
        for (const auto& line : stats.losses) out << fh::format(line) << '\n';
        for (const auto& line : stats.registers) out << fh::format(line) << '\n';
        for (const auto& line : stats.captures) out << fh::format(line) << '\n';
        for (const auto& note : stats.notes) out << "# " << note << '\n';
        for (const auto& error : expect.errors) out << "error " << error << '\n';
        for (const auto& error : stats.errors) out << "error " << error << '\n';
        out.close();
        if (!out) throw std::runtime_error(out_path + ": write failed");

        if (!observe_path.empty()) {
            std::ofstream file(observe_path);
            file << "# observation of an ideal image on " << trace.name << ", nominal times\n";
            fh::write_lines(file, observed);
            file.close();
            if (!file) throw std::runtime_error(observe_path + ": write failed");
        }
        if (!fer_path.empty()) {
            std::ofstream summary(fer_path);
            summary << fh::format(fh::count_frame_errors(trace, expect)) << '\n';
            if (!summary) throw std::runtime_error(fer_path + ": write failed");
        }
    } catch (const std::exception& error) {
        std::cerr << "fhmodel: " << error.what() << '\n';
        return 1;
    }
    return 0;
}
