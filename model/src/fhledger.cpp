// ============================================================================
// fhledger.cpp
// Cycle ledger grants and worst-case stream timing
// ============================================================================

#include <cstdio>
#include <string>

#include "scheduler.h"
#include "trace.h"

namespace {

struct Row {
    std::string name;
    std::vector<fh::StreamCodeword> stream;
};

}  // namespace

int main(int argc, char** argv) {
    fh::LedgerSettings settings;
    int count = 3000;
    std::vector<std::string> traces;
    for (int a = 1; a < argc; ++a) {
        const std::string arg = argv[a];
        if (arg == "--job-switch" && a + 1 < argc) {
            settings.job_switch_cycles = std::stoi(argv[++a]);
        } else if (arg == "--cycles-per-period" && a + 1 < argc) {
            settings.cycles_per_period = std::stoi(argv[++a]);
        } else if (arg == "--trace" && a + 1 < argc) {
            traces.push_back(argv[++a]);
        } else if (arg == "--codewords" && a + 1 < argc) {
            count = std::stoi(argv[++a]);
        } else {
            std::fprintf(stderr, "usage: fhledger [--job-switch J] [--cycles-per-period N] [--codewords N] [--trace T]...\n");
            return 2;
        }
    }
    const fh::EngineTiming timing = fh::slow_corner_timing(settings.job_switch_cycles);
    const fh::Ledger ledger(settings);

    // the standalone model's decisions on each trace
    if (!traces.empty()) {
        int misses = 0;
        for (const std::string& path : traces) {
            try {
                fh::SchedulerOptions options;
                options.ledger = settings;
                const fh::Trace trace = fh::read_trace(path);
                const fh::Expectation expect = fh::run_scheduler(trace, fh::ideal_descriptors(trace), options);
                const fh::EngineAccount account = fh::account_engine(fh::account_codewords(expect), timing);
                double margin = 1e9;
                for (const fh::AccountJob& job : account.jobs) margin = std::min(margin, job.cutoff - job.done);
                std::printf("%-24s %6zu jobs, least margin %6.0f cycles, %zu misses\n", trace.name.c_str(),
                            account.jobs.size(), account.jobs.empty() ? 0.0 : margin, account.misses.size());
                for (const std::string& miss : account.misses) std::printf("  miss: %s\n", miss.c_str());
                misses += int(account.misses.size()) + account.jobs.empty();
            } catch (const std::exception& error) {
                std::printf("%s: %s\n", path.c_str(), error.what());
                ++misses;
            }
        }
        return misses ? 1 : 0;
    }

    // grant table
    std::printf("N = %d, J = %d, period %.2f cycles, cutoff RT + %.1f cycles\n\n", settings.cycles_per_period,
                settings.job_switch_cycles, timing.period, timing.cutoff);
    std::printf("f   code 0: credit-J  g0  g1   code 1: credit-J  g0  g1\n");
    for (int f = 1; f <= fh::kIterationLimit; ++f) {
        std::printf("%d ", f);
        for (int code = 0; code < 2; ++code) {
            const int credit = ledger.credit(f, code);
            std::printf("           %6d  %2d  %2d", credit - settings.job_switch_cycles,
                        std::max(0, ledger.grant(credit, 0)), std::max(0, ledger.grant(credit, 1)));
        }
        std::printf("\n");
    }

    // streams
    using fh::StreamCodes;
    using fh::StreamReady;
    const char* ready_names[3] = {"latest", "alternate", "random"};
    std::vector<Row> rows;
    const std::pair<StreamCodes, const char*> code_names[4] = {{StreamCodes::kRate34, "rate 3/4, f = 8"},
                                                               {StreamCodes::kAlternate, "alternate, all fail"},
                                                               {StreamCodes::kRuns, "runs of 3, all fail"},
                                                               {StreamCodes::kRandom, "random, all fail"}};
    for (const auto& [codes, name] : code_names)
        for (int ready = 0; ready < 3; ++ready)
            rows.push_back({std::string(name) + ", " + ready_names[ready],
                            fh::failing_stream(count, codes, StreamReady(ready), 12)});
    for (uint32_t seed = 1; seed <= 6; ++seed)
        rows.push_back({"random stream, seed " + std::to_string(seed), fh::random_stream(count, seed)});

    std::printf("\n%-36s %6s %6s %8s %8s %8s %8s %5s %6s\n", "stream", "jobs", "grants", "m-3", "first", "first",
                "grant", "queue", "misses");
    std::printf("%-36s %6s %6s %8s %8s %8s %8s %5s %6s\n", "", "", "", "grants", "latest", "margin", "margin", "", "");
    int misses = 0;
    for (const Row& row : rows) {
        const auto codewords = fh::ledger_stream(row.stream, settings, timing.period);
        const fh::EngineAccount account = fh::account_engine(codewords, timing);
        int grants = 0, far = 0;
        double first_latest = 0.0, first_margin = 1e9, grant_margin = 1e9;
        for (const auto& here : codewords)
            for (const auto& attempt : here.attempts)
                if (attempt.granted_at >= 0) far += attempt.granted_at - here.index == 3;
        for (const fh::AccountJob& job : account.jobs) {
            if (job.attempt == 0) {
                first_latest = std::max(first_latest, job.done - (job.cutoff - timing.cutoff));
                first_margin = std::min(first_margin, job.cutoff - job.done);
            } else {
                ++grants;
                grant_margin = std::min(grant_margin, job.cutoff - job.done);
            }
        }
        misses += int(account.misses.size());
        std::printf("%-36s %6zu %6d %8d %8.0f %8.0f ", row.name.c_str(), account.jobs.size(), grants, far,
                    first_latest, first_margin);
        if (grants)
            std::printf("%8.0f", grant_margin);
        else
            std::printf("%8s", "-");
        std::printf(" %5zu %6zu\n", account.longest_queue, account.misses.size());
        for (const std::string& miss : account.misses) std::printf("  miss: %s\n", miss.c_str());
    }
    std::printf("\n%d misses\n", misses);
    return misses ? 1 : 0;
}
