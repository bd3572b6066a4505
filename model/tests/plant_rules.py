#!/usr/bin/env python3
# ============================================================================
# plant_rules.py
# Planted faults in the rules of the reference model
# ============================================================================

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.environ.get("ROOT", os.path.join(os.path.dirname(__file__), "..", "..")))
WORK = os.path.join(ROOT, "build", "model", "plant_rules")
SOURCES = os.path.join(ROOT, "model", "src")
TESTS = os.path.join(ROOT, "model", "tests")

# file, text, replacement, tests that must fail
FAULTS = [
    ("statistics.cpp", "const int64_t difference = int64_t(value) - int64_t(window.offset);",
     "const int64_t difference = int64_t(uint16_t(value - window.offset));",
     ["statistics_bin_is_signed_and_clamped"]),
    ("statistics.cpp", "if (change.histogram < 0) window = reset_window(histogram);", "",
     ["statistics_windows_return_to_reset_values"]),
    ("scheduler.cpp", "for (int a = 0; a <= kept; ++a) event.iterations",
     "for (int a = 0; a < int(here.attempts.size()); ++a) event.iterations", ["statistics_event_fields"]),
    ("scheduler.cpp", "source == kSourceSummed ? 1 : 2;", "source == kSourceSummed ? 2 : 1;",
     ["statistics_event_fields"]),
    ("statistics.cpp", "state.counted = last_sys == kNoTime || time >= last_sys;", "state.counted = true;",
     ["statistics_totals_follow_window_lines_and_sys_reset"]),
    ("statistics.cpp", "            chosen = combination;\n", "",
     ["statistics_open_event_takes_the_observed_side"]),
    ("statistics.cpp", "change.time <= time + kOffsetLeadNs)", "change.time <= time)",
     ["statistics_offset_written_before_the_shift"]),
    ("statistics.cpp", "kLossPerReset * int64_t(times.size())", "int64_t(times.size())",
     ["statistics_llr_frames_and_loss_bound"]),
    ("statistics.cpp", "constexpr int kAreaBytes[2] = {0x40, 0x5E0};", "constexpr int kAreaBytes[2] = {0x40, 0x5E4};",
     ["statistics_capture_record_layout"]),
    ("scheduler.cpp", "if (desc.index >= n && desc.pop_ns != kNoTime && desc.pop_ns < t) desc.removed = true;",
     "if (false) desc.removed = true;", ["scheduler_dec_reset_partition"]),
    ("scheduler.cpp", "const bool affected = t != kNoTime && here.cutoff_ns() >= t - kBoundaryNs;",
     "const bool affected = false;", ["scheduler_dec_reset_partition"]),
    ("scheduler.cpp", "if (!match)", "if (false)", ["scheduler_dec_reset_partition"]),
    ("scheduler.cpp", "            if (latest >= n) {", "            if (false) {",
     ["scheduler_late_return_keeps_announced_empty"]),
    ("scheduler.cpp", "here.frame_maybe = true;\n\n        FrameLine frame;",
     "here.frame_maybe = here.frame_maybe;\n\n        FrameLine frame;", ["scheduler_sys_reset_frames_may_be_lost"]),
    ("scheduler.cpp", "if (limit < 1) return std::nullopt;", "if (limit < 1) continue;",
     ["ledger_zero_grant_keeps_source_and_tries_no_other"]),
    ("scheduler.cpp", "const int left = credit - settings_.job_switch_cycles;", "const int left = credit;",
     ["ledger_grant_table"]),
    ("scheduler.cpp", "copies.magnitude_sum[0] >= copies.magnitude_sum[1] ? 0 : 1",
     "copies.magnitude_sum[0] > copies.magnitude_sum[1] ? 0 : 1", ["decision_tie_takes_a_as_cleaner"]),
    ("scheduler.cpp", "        out.code = copies.code[y];\n", "        out.code = copies.code[x];\n",
     ["decision_row_x_not_consistent"]),
    ("scheduler.cpp", "        out.code = last_ ? *last_ : copies.code[0];\n",
     "        out.code = last_ ? *last_ : copies.code[0];\n        last_ = out.code;\n",
     ["decision_row_both_consistent"]),
    ("scheduler.cpp", "                ledger.clear();\n                code_state.unset();\n",
     "                ledger.clear();\n", ["scheduler_unset_after_dec_reset"]),
    ("scheduler.cpp", "            if (outage == 1) {\n                code_state.unset();\n",
     "            if (outage == 1) {\n", ["scheduler_unset_after_outage"]),
    ("scheduler.cpp", "return first_taken(0, k, false) > time || first_taken(1, k, false) > time;", "return true;",
     ["scheduler_unset_after_outage"]),
    ("scheduler.cpp", "if (outage != 1) outage = std::max(outage, timeout_of(n,", "if (false) outage = std::max(outage, timeout_of(n,",
     ["scheduler_unset_after_late_copies"]),
    ("scheduler.cpp", "out.jobs.push_back({here.seq, int(counted[c]),",
     "out.jobs.push_back({here.seq, here.mismatch && counted[c] > 0 ? 2 : int(counted[c]),",
     ["scheduler_decided_code_attempts"]),
    ("statistics.cpp", "if (line->domain == \"dec\") last_dec", "if (false) last_dec", ["scheduler_overruled_count"]),
    ("statistics.cpp", "std::min<int64_t>(overruled[0], 0xFFFF)", "overruled[0]",
     ["scheduler_overruled_count_saturates"]),
    ("statistics.cpp", "uint32_t(decision.cleaner) << 15", "uint32_t(decision.cleaner) << 14",
     ["scheduler_capture_word_10"]),
    ("generator.cpp", "} else if (forced_fade) {", "} else if (false && forced_fade) {",
     ["statistics_forced_fade_fails_both_copies"]),
    ("trace.cpp", "const long high[3] = {4, 65535, 15};", "const long high[3] = {5, 65535, 15};",
     ["statistics_window_and_drain_events_in_settings"]),
    ("code.cpp", "        if (r > 0)\n", "        if (r > 1)\n", ["encoder_satisfies_parity_checks"]),
    ("decoder.cpp", "(j == index ? min2 : min1)", "(j == 0 ? min2 : min1)", ["decode_rate34_column_order_is_free"]),
    ("statistics.cpp", "    if (event.code != state.select) return;\n", "", ["statistics_code_select"]),
    ("scheduler.cpp", "descs[size_t(here.desc[b])].code == event.code", "true",
     ["statistics_event_weights_of_the_first_decode_code"]),
    ("trace.cpp", "        if (record.code != trace.code) out", "        if (false) out",
     ["trace_codes_per_codeword_and_branch"]),
    ("settings.cpp", "        if (range.contains(n)) return 1 - code;", "        if (range.contains(n)) return code;",
     ["trace_codes_per_codeword_and_branch", "settings_code_keys"]),
]


def compile_object(source, folder, include):
    target = os.path.join(folder, os.path.basename(source)[:-4] + ".o")
    result = subprocess.run(["g++", "-std=c++17", "-O1", "-I" + include, "-I" + TESTS, "-c", source, "-o", target],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("build of " + source + " failed: " + result.stderr[:300])
    return target


def library_sources(folder):
    return [os.path.join(folder, f) for f in sorted(os.listdir(folder))
            if f.endswith(".cpp") and f not in ("fhmodel.cpp", "fhtrace.cpp", "fhcompare.cpp", "fhledger.cpp",
                                                "fhevidence.cpp")]


def run(index, fault, objects):
    name, text, replacement, tests = fault
    folder = os.path.join(WORK, str(index))
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(SOURCES, os.path.join(folder, "src"))
    path = os.path.join(folder, "src", name)
    source = open(path).read()
    if source.count(text) != 1:
        return index, False, "fault text not found once in " + name
    open(path, "w").write(source.replace(text, replacement))
    try:
        planted = compile_object(path, folder, os.path.join(folder, "src"))
    except RuntimeError as error:
        return index, False, str(error)
    keep = [o for o in objects if os.path.basename(o) != name[:-4] + ".o"]
    binary = os.path.join(folder, "model_tests")
    link = subprocess.run(["g++", *keep, planted, "-o", binary], capture_output=True, text=True)
    if link.returncode != 0:
        return index, False, "link failed: " + link.stderr[:300]
    failed = []
    for test in tests:
        result = subprocess.run([binary, test], capture_output=True, text=True)
        if result.returncode != 0 and "FAIL " + test in result.stdout:
            failed.append(test)
    caught = len(failed) == len(tests)
    return index, caught, ", ".join(failed) if caught else "not caught by " + ", ".join(tests)


def main():
    base = os.path.join(WORK, "base")
    os.makedirs(base, exist_ok=True)
    sources = library_sources(SOURCES) + [os.path.join(TESTS, f) for f in sorted(os.listdir(TESTS)) if f.endswith(".cpp")]
    with ThreadPoolExecutor(max_workers=2) as pool:
        objects = list(pool.map(lambda source: compile_object(source, base, SOURCES), sources))

    # the unmodified model must pass every test named below
    binary = os.path.join(base, "model_tests")
    subprocess.run(["g++", *objects, "-o", binary], check=True)
    for test in sorted({test for fault in FAULTS for test in fault[3]}):
        if subprocess.run([binary, test], capture_output=True).returncode != 0:
            print("FAIL unmodified model fails " + test)
            return 1

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = sorted(pool.map(lambda item: run(item[0], item[1], objects), enumerate(FAULTS)))
    passed = 0
    for index, caught, detail in results:
        name, text = FAULTS[index][0], FAULTS[index][1].strip().split("\n")[0][:60]
        print(("pass" if caught else "FAIL") + f" {index:2d} {name}: {text} -> {detail}")
        passed += caught
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
