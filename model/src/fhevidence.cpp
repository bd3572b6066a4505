// ============================================================================
// fhevidence.cpp
// Failed-check fractions of each copy under both codes
// ============================================================================

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <iomanip>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "evidence_table.h"
#include "generator.h"
#include "ranking.h"
#include "scheduler.h"

namespace {

constexpr int kFineStep = (1 << fh::evidence::QUALITY_SHIFT) / 4;

struct Copy {
    int word = 0;  // code the far end encoded with
    int magnitude_sum = 0;
    unsigned noise_weight = 0;
    int zeros = 0;
    int weight[2] = {0, 0};  // syndrome weight under code 0 and code 1
};

struct Figure {
    std::string name;
    std::vector<int64_t> edges;  // lower edge of each bin, and one past the last
    std::function<int64_t(const Copy&)> value;
};

struct Accumulator {
    long count = 0;
    double sum = 0.0, square = 0.0, zeros = 0.0;
    std::vector<long> histogram;
};

int usage() {
    std::cerr << "usage: fhevidence --settings CFG --out FOLDER [--snrs \"18 20 ...\"] [--chunks N] "
                 "[--codewords N] [--modulation M]\n";
    return 2;
}

std::vector<int> numbers(const std::string& text) {
    std::istringstream in(text);
    std::vector<int> out;
    std::string word;
    while (in >> word) {
        size_t used = 0;
        const int value = std::stoi(word, &used);
        if (used != word.size()) throw std::invalid_argument("not a number: " + word);
        out.push_back(value);
    }
    if (out.empty()) throw std::invalid_argument("empty list");
    return out;
}

// Bins of equal population over every copy, so that neither figure gains
// from its own grid.
std::vector<int64_t> quantile_edges(std::vector<int64_t> values, int bins) {
    std::sort(values.begin(), values.end());
    std::vector<int64_t> edges{values.front()};
    for (int k = 1; k < bins; ++k) {
        const int64_t edge = values[values.size() * size_t(k) / size_t(bins)];
        if (edge > edges.back()) edges.push_back(edge);
    }
    edges.push_back(values.back() + 1);
    return edges;
}

int bin_of(const Figure& figure, int64_t value) {
    const auto above = std::upper_bound(figure.edges.begin(), figure.edges.end(), value);
    const int bin = int(above - figure.edges.begin()) - 1;
    return std::min(std::max(bin, 0), int(figure.edges.size()) - 2);
}

}  // namespace

int main(int argc, char** argv) {
    std::string settings_path, out_folder, snr_text = "18 20 22 24 26 28 30 32 34 36 38";
    int chunks = 10, codewords = 2000, modulation = 0;
    for (int a = 1; a < argc; ++a) {
        const std::string arg = argv[a];
        if (arg == "--settings" && a + 1 < argc)
            settings_path = argv[++a];
        else if (arg == "--out" && a + 1 < argc)
            out_folder = argv[++a];
        else if (arg == "--snrs" && a + 1 < argc)
            snr_text = argv[++a];
        else if (arg == "--chunks" && a + 1 < argc)
            chunks = std::atoi(argv[++a]);
        else if (arg == "--codewords" && a + 1 < argc)
            codewords = std::atoi(argv[++a]);
        else if (arg == "--modulation" && a + 1 < argc)
            modulation = std::atoi(argv[++a]);
        else
            return usage();
    }
    if (settings_path.empty() || out_folder.empty() || chunks < 1 || codewords < 1 || modulation < 0 ||
        modulation >= fh::kModulations)
        return usage();

    std::vector<Copy> copies;
    try {
        // copies of the sweep's chunks, seed 1000 x SNR + chunk as in the FER sweep
        for (int code = 0; code < fh::kCodes; ++code)
            for (int snr : numbers(snr_text))
                for (int chunk = 1; chunk <= chunks; ++chunk) {
                    std::vector<std::string> overrides{
                        "code=" + std::to_string(code), "snr_db=" + std::to_string(snr),
                        "seed=" + std::to_string(snr * 1000 + chunk), "codewords=" + std::to_string(codewords),
                        "name=evidence"};
                    if (modulation) overrides.push_back("modulation=" + std::to_string(modulation));
                    const fh::Settings settings = fh::read_settings(settings_path, overrides);
                    const fh::Trace trace = fh::generate_trace(settings, settings_path);
                    for (size_t n = 0; n < trace.records.size(); ++n)
                        for (int b = 0; b < 2; ++b) {
                            const fh::BranchRecord& record = trace.records[n].branch[b];
                            if (record.status != fh::FrameStatus::kOk) continue;
                            const fh::ChannelLlr llr = fh::trace_llr(trace, n, b);
                            Copy copy;
                            copy.word = trace.records[n].code;
                            copy.noise_weight = record.weight;
                            copy.zeros = int(std::count(llr.begin(), llr.end(), int8_t(0)));
                            for (int checks = 0; checks < fh::kCodes; ++checks) {
                                const fh::Ranking ranking = fh::rank_branch(llr, checks);
                                copy.weight[checks] = ranking.syndrome_weight;
                                copy.magnitude_sum = ranking.magnitude_sum;
                            }
                            copies.push_back(copy);
                        }
                }
    } catch (const std::exception& error) {
        std::cerr << "fhevidence: " << error.what() << '\n';
        return 1;
    }
    if (copies.empty()) {
        std::cerr << "fhevidence: no copy received\n";
        return 1;
    }

    // figures and their bins
    std::vector<Figure> figures;
    {
        Figure fixed{"magnitude_sum", {}, [](const Copy& c) { return int64_t(c.magnitude_sum); }};
        for (int q = 0; q < fh::evidence::QUALITY_BINS; ++q)
            fixed.edges.push_back(int64_t(q) << fh::evidence::QUALITY_SHIFT);
        fixed.edges.push_back(int64_t(fh::kBits) * fh::kChannelMax + 1);
        figures.push_back(fixed);

        // four sub-bins per quality bin, so that a bin's threshold can hold at both of its edges
        Figure fine{"magnitude_sum_fine", {}, [](const Copy& c) { return int64_t(c.magnitude_sum); }};
        for (int64_t low = 0; low <= int64_t(fh::kBits) * fh::kChannelMax; low += kFineStep) fine.edges.push_back(low);
        fine.edges.push_back(int64_t(fh::kBits) * fh::kChannelMax + 1);
        figures.push_back(fine);

        std::vector<int64_t> sums, weights;
        for (const Copy& c : copies) {
            sums.push_back(c.magnitude_sum);
            weights.push_back(c.noise_weight);
        }
        figures.push_back({"magnitude_sum_equal", quantile_edges(sums, fh::evidence::QUALITY_BINS),
                           [](const Copy& c) { return int64_t(c.magnitude_sum); }});
        figures.push_back({"noise_weight_equal", quantile_edges(weights, fh::evidence::QUALITY_BINS),
                           [](const Copy& c) { return int64_t(c.noise_weight); }});
    }

    // accumulate per figure, checks code, word code and bin
    std::map<std::tuple<int, int, int, int>, Accumulator> table;
    for (size_t f = 0; f < figures.size(); ++f)
        for (const Copy& c : copies) {
            const int bin = bin_of(figures[f], figures[f].value(c));
            for (int checks = 0; checks < fh::kCodes; ++checks) {
                Accumulator& entry = table[{int(f), checks, c.word, bin}];
                const int rows = fh::code_table(checks).checks;
                if (entry.histogram.empty()) entry.histogram.assign(size_t(rows) + 1, 0);
                const double fraction = double(c.weight[checks]) / rows;
                ++entry.count;
                entry.sum += fraction;
                entry.square += fraction * fraction;
                entry.zeros += double(c.zeros) / fh::kBits;
                ++entry.histogram[size_t(c.weight[checks])];
            }
        }

    // fractions and histograms, of 256-QAM or of another modulation
    const char* names[fh::kModulations] = {"", "_qam64", "_qam16", "_qpsk"};
    const std::string fractions_path = out_folder + "/fractions" + names[modulation] + ".csv";
    const std::string histograms_path = out_folder + "/histograms" + names[modulation] + ".csv";
    std::ofstream fractions(fractions_path), histograms(histograms_path);
    if (!fractions || !histograms) {
        std::cerr << "fhevidence: cannot write into " << out_folder << '\n';
        return 1;
    }
    std::ostringstream note;
    note << "# written by fhevidence from " << settings_path << ", modulation " << modulation << ", SNRs " << snr_text
         << " dB, " << chunks
         << " chunks of " << codewords << " codewords per code and SNR, " << copies.size() << " copies";
    fractions << note.str() << '\n';
    histograms << note.str() << '\n';
    fractions << "figure,code,word,bin,low,high,count,mean_fraction,sd_fraction,zero_fraction\n";
    histograms << "figure,code,word,bin,syndrome_weight,count\n";
    fractions << std::fixed;
    for (const auto& [key, entry] : table) {
        const auto [f, checks, word, bin] = key;
        const Figure& figure = figures[size_t(f)];
        const double mean = entry.sum / double(entry.count);
        const double variance =
            entry.count > 1 ? std::max(0.0, (entry.square - entry.sum * mean) / double(entry.count - 1)) : 0.0;
        fractions << figure.name << ',' << checks << ',' << word << ',' << bin << ',' << figure.edges[size_t(bin)]
                  << ',' << figure.edges[size_t(bin) + 1] - 1 << ',' << entry.count << ',' << std::setprecision(5)
                  << mean << ',' << std::sqrt(variance) << ',' << entry.zeros / double(entry.count) << '\n';
        if (figure.name == "magnitude_sum_fine") continue;
        for (size_t w = 0; w < entry.histogram.size(); ++w)
            if (entry.histogram[w] > 0)
                histograms << figure.name << ',' << checks << ',' << word << ',' << bin << ',' << w << ','
                           << entry.histogram[w] << '\n';
    }
    fractions.close();
    histograms.close();
    if (!fractions || !histograms) {
        std::cerr << "fhevidence: write failed in " << out_folder << '\n';
        return 1;
    }
    std::cout << "fhevidence: " << copies.size() << " copies, " << table.size() << " rows\n";
    return 0;
}
