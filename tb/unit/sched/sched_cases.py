#!/usr/bin/env python3
# ============================================================================
# sched_cases.py
# Scheduler bench cases, expected results and log comparison
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

PERIOD     = 1152
# codeword period of each modulation, 40 ticks per symbol
PERIODS    = {0: 1152, 1: 1536, 2: 2304, 3: 4608}
WINDOW     = 400
LATENCY    = 12000
FRAME      = 496
FRAME_GAP  = 16
TIME_MASK  = (1 << 24) - 1
SEQ_MASK   = 0xFFFF
SLEW       = 32
FRACTION   = 8
MISS_LIMIT = 8
RX_DELAY   = 12
CUTOFF     = 11800
NOISE      = 0x1000

# cycle ledger: engine cycles per period, job switch and cycles per iteration
CYCLES_PER_PERIODS = {0: 767, 1: 1023, 2: 1535, 3: 3071}
JOB_SWITCH_CYCLES = 18
TARGET_AGE_TICKS  = 4032
NEXT_AGE_TICKS    = 3264
ITERATION_CYCLES  = {0: 80, 1: 88}
COLUMNS           = {0: 20, 1: 18}

# capture bench timing, in ticks: the staging load (376 clk_dec cycles of
# 15 ns) plus the writer stand-in's hold and read-out, and the margin around
# its edges
CAPTURE_BUSY   = 4015
CAPTURE_MARGIN = 150
LOAD_TICKS     = 573
LOAD_MARGIN    = 60

SOURCE_A, SOURCE_B, SOURCE_SUMMED, SOURCE_NONE = 0, 1, 2, 3

# parity checks of each code
CHECKS = {0: 384, 1: 576}

# evidence thresholds, read from the model's generated table
EVIDENCE_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                              "model", "src", "evidence_table.h")


def load_evidence(path=EVIDENCE_TABLE):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("QUALITY_SHIFT", "QUALITY_BINS"):
        found = re.search(r"\b%s\s*=\s*(\d+)" % name, text)
        if not found:
            sys.exit(f"sched_cases.py: {name} not found in {path}")
        values[name] = int(found.group(1))
    bins = values["QUALITY_BINS"]
    # THRESHOLD[code][modulation][qbin], or THRESHOLD[code][qbin] of 256-QAM
    # alone with M + 1 at the other modulations
    found = re.search(r"THRESHOLD\s*\[\s*2\s*\]\s*(\[\s*(?:4|MODULATIONS)\s*\]\s*)?\[\s*(\w+)\s*\]\s*=\s*\{(.*?)\};",
                      text, re.S)
    if not found or found.group(2) not in ("QUALITY_BINS", str(bins)):
        sys.exit(f"sched_cases.py: no THRESHOLD table of {bins} bins in {path}")
    numbers = [int(number) for number in re.findall(r"\d+", found.group(3))]
    modulations = 4 if found.group(1) else 1
    if len(numbers) != 2 * modulations * bins:
        sys.exit(f"sched_cases.py: {len(numbers)} thresholds in {path}, expected {2 * modulations * bins}")
    table = {}
    for code in (0, 1):
        for modulation in range(4):
            if modulation < modulations:
                first = (code * modulations + modulation) * bins
                table[(code, modulation)] = numbers[first:first + bins]
            else:
                table[(code, modulation)] = [CHECKS[code] + 1] * bins
    return values["QUALITY_SHIFT"], bins, table


QUALITY_SHIFT, QUALITY_BINS, THRESHOLD = load_evidence()


def consistent(case, word, branch):
    quality_bin = min(QUALITY_BINS - 1, word.magnitude[branch] >> QUALITY_SHIFT)
    profile = (word.code[branch], case.read_modulation(word, branch))
    return word.syndrome[branch] < THRESHOLD[profile][quality_bin]


# ----------------------------------------------------------------------------
# case description
# ----------------------------------------------------------------------------
class Codeword:
    def __init__(self, index, seq, air):
        self.index = index
        self.seq = seq
        self.air = air
        self.shift = 0
        self.modulation = 0
        # modulation each front-end reads and the announcement it copies,
        # None for the air frame's own
        self.read = [None, None]
        self.announce = [None, None]
        self.copy = ["ok", "ok"]
        self.delay = [0, 0]
        self.syndrome = [0, 0]
        self.magnitude = [20000, 20000]
        self.code = [0, 0]
        self.converge = {SOURCE_A: 3, SOURCE_B: 3, SOURCE_SUMMED: 2}


class Case:
    def __init__(self, name, count, first_seq=100, start_tick=1000, latency=(20, 170), seed=1):
        self.name = name
        self.rng = random.Random(seed)
        self.start_tick = start_tick
        self.latency = latency
        self.codewords = []
        self.alive_low = []  # (branch, first index, last index)
        self.resets = []  # (domain, codeword index)
        self.slowdown = 0
        self.expect_cutoff = False
        self.expect_ready_peak = None
        self.capture_enable = True
        self.expect_abandon = False
        self.expect_coverage = []  # ledger facts the case must reach
        air = start_tick + 3000
        for index in range(count):
            word = Codeword(index, (first_seq + index) & SEQ_MASK, air)
            for branch in (0, 1):
                word.syndrome[branch] = self.rng.randrange(0, 60)
                word.magnitude[branch] = self.rng.randrange(15000, 30000)
            self.codewords.append(word)
            air += PERIOD

    def shift_air(self, first_index, ticks):
        self.codewords[first_index].shift += ticks
        self.layout()

    # last-symbol times of the air frames, each one period of its own
    # modulation after the one before
    def layout(self):
        air = self.start_tick + 3000
        for number, word in enumerate(self.codewords):
            if number:
                air += PERIODS[word.modulation]
            air += word.shift
            word.air = air

    def set_modulations(self, modulations):
        for word, modulation in zip(self.codewords, modulations):
            word.modulation = modulation
        self.layout()

    def read_modulation(self, word, branch):
        return word.modulation if word.read[branch] is None else word.read[branch]

    def announced(self, word, branch):
        if word.announce[branch] is not None:
            return word.announce[branch]
        following = word.index + 1
        return self.codewords[following].modulation if following < len(self.codewords) else word.modulation

    # a misread copy is a frame of its own modulation from the air frame's start
    def start(self, word):
        return word.air - PERIODS[word.modulation]

    def stamp(self, word, branch):
        return (self.start(word) + PERIODS[self.read_modulation(word, branch)] + self.latency[branch]
                + word.delay[branch])

    # slots follow the receiver's modulo-21 counter, one per accepted frame
    def slots(self):
        result = {}
        for branch in (0, 1):
            slot = None
            for word in self.codewords:
                if word.copy[branch] is None:
                    continue
                slot = 0 if slot is None else (slot + 1) % 21
                result[(word.index, branch)] = slot
        return result

    # the run ends between two frames, clear of both
    def end_tick(self):
        return self.codewords[-1].air + self.latency[0] + LATENCY + 3000

    def reset_tick(self, domain, index):
        offset = -60 if domain == "dec" else LATENCY + 700
        return self.codewords[index].air + offset

    def stimulus(self):
        lines = [f"# case {self.name}", f"time_base {self.start_tick}", f"slowdown {self.slowdown}",
                 f"capture_enable {int(self.capture_enable)}"]
        slots = self.slots()
        events = []
        for word in self.codewords:
            for branch in (0, 1):
                if word.copy[branch] is None:
                    continue
                stamp = self.stamp(word, branch)
                at = (stamp + RX_DELAY - self.start_tick) * 10.0
                ok = 1 if word.copy[branch] == "ok" else 0
                events.append((at, f"desc {branch} {at:.1f} {word.seq} {slots[(word.index, branch)]} "
                                   f"{word.code[branch]} {ok} "
                                   f"{stamp & TIME_MASK} {word.syndrome[branch]} {word.magnitude[branch]} "
                                   f"{self.read_modulation(word, branch)} {self.announced(word, branch)}"))
            for source, converge in word.converge.items():
                lines.append(f"outcome {word.seq} {source} {converge}")
        for branch, first, last in self.alive_low:
            low = (self.codewords[first].air + 700 - self.start_tick) * 10.0
            high = (self.codewords[last].air + 700 - self.start_tick) * 10.0
            events.append((low, f"alive {branch} {low:.1f} 0"))
            events.append((high, f"alive {branch} {high:.1f} 1"))
        for domain, index in self.resets:
            # clk_dec just before the codeword's first copy, clk_sys between two frames
            at = (self.reset_tick(domain, index) - self.start_tick) * 10.0
            events.append((at, f"reset {domain} {at:.1f} 1000.0"))
        events.sort(key=lambda event: event[0])
        lines += [text for _, text in events]
        lines.append(f"end {(self.end_tick() - self.start_tick) * 10.0:.1f}")
        return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# expected results from the codeword-level rules
# ----------------------------------------------------------------------------
def pattern_bits(seq, source, code=0):
    bits = []
    for column in range(COLUMNS[code]):
        value = (seq * 31 + source * 4099 + column * 1031) & 0xFFFF
        bits += [(value >> (j % 16)) & 1 for j in range(96)]
    return bits


def bits_to_hex(bits):
    text = ""
    for position in range(0, len(bits), 4):
        nibble = bits[position] << 3 | bits[position + 1] << 2 | bits[position + 2] << 1 | bits[position + 3]
        text += "%x" % nibble
    return text


def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def towards(value, target):
    return value + max(-SLEW, min(SLEW, target - value))


class Expectation:
    def __init__(self):
        self.jobs = []
        self.frames = []
        self.announced = []
        self.partial_seqs = set()
        self.events = {}
        self.failures = []
        self.records = {}
        self.optional_records = set()
        self.uncertain_drops = set()
        self.abandoned = set()
        self.coverage = set()
        self.overruled = [0, 0]
        self.mod_overruled = [0, 0]


def expect(case):
    # A clk_dec reset restarts the scheduler, so each stretch between two
    # such resets is its own run. Codewords still in flight at the reset are
    # checked for their frame's sequence number and time only.
    result = Expectation()
    cuts = sorted(index for domain, index in case.resets if domain == "dec")
    bounds = [0] + cuts + [len(case.codewords)]
    for number in range(len(bounds) - 1):
        last = number == len(bounds) - 2
        part = expect_segment(case, case.codewords[bounds[number]:bounds[number + 1]], last)
        limit = None if last else bounds[number + 1] - 11
        for frame in part.frames:
            frame["partial"] = limit is not None and frame["index"] >= limit
        for job in part.jobs:
            index = next(w.index for w in case.codewords if w.seq == job[0])
            if limit is not None and index >= limit:
                result.partial_seqs.add(job[0])
            else:
                result.jobs.append(job)
        result.frames += part.frames
        result.announced += part.announced
        for seq, event in part.events.items():
            if limit is None or event["index"] < limit:
                result.events[seq] = event
        # a failure whose cutoff falls after the next clk_dec reset is never offered
        reset = None if last else case.reset_tick("dec", bounds[number + 1])
        result.failures += [failure for failure in part.failures if reset is None or failure["cutoff"] < reset]
        result.coverage |= part.coverage
        if last:
            result.overruled = part.overruled
            result.mod_overruled = part.mod_overruled
    capture_schedule(case, result)
    return result


# staging buffer occupancy as the bench's writer stand-in gives it
def capture_schedule(case, result):
    dec_resets = [case.reset_tick(d, i) for d, i in case.resets if d == "dec"]
    sys_resets = [case.reset_tick(d, i) for d, i in case.resets if d == "sys"]
    state = dict(busy_until=None, taken_at=None, taken_seq=None, unknown_until=None)

    # a clk_sys reset releases the record, a clk_dec reset abandons a load
    def settle(limit):
        if state["busy_until"] is None:
            return
        for reset in sorted(dec_resets + sys_resets):
            if not state["taken_at"] < reset < min(state["busy_until"], limit):
                continue
            seq = state["taken_seq"]
            if reset in sys_resets:
                result.optional_records.add(seq)
                state["busy_until"] = reset
            elif reset < state["taken_at"] + LOAD_TICKS - LOAD_MARGIN:
                result.records.pop(seq, None)
                result.optional_records.discard(seq)
                result.abandoned.add(seq)
                state["busy_until"] = reset
            elif reset < state["taken_at"] + LOAD_TICKS + LOAD_MARGIN:
                result.optional_records.add(seq)
                state["unknown_until"] = state["taken_at"] + CAPTURE_BUSY + CAPTURE_MARGIN
                state["busy_until"] = None
            else:
                continue
            return

    for failure in sorted(result.failures, key=lambda item: item["cutoff"]):
        cutoff = failure["cutoff"]
        seq = failure["seq"]
        settle(cutoff)
        if not case.capture_enable:
            if seq in result.events:
                result.events[seq]["dropped"] = 0
            continue
        if state["unknown_until"] is not None:
            if cutoff < state["unknown_until"]:
                result.uncertain_drops.add(seq)
                result.optional_records.add(seq)
                continue
            state["unknown_until"] = None
        busy_until = state["busy_until"]
        if busy_until is not None and abs(cutoff - busy_until) < CAPTURE_MARGIN:
            result.uncertain_drops.add(seq)
            result.optional_records.add(seq)
            state["unknown_until"] = cutoff + CAPTURE_BUSY + CAPTURE_MARGIN
            state["busy_until"] = None
            continue
        taken = busy_until is None or cutoff >= busy_until
        if seq in result.events:
            result.events[seq]["dropped"] = 0 if taken else 1
        if taken:
            result.records[seq] = failure["record"]
            state.update(busy_until=cutoff + CAPTURE_BUSY, taken_at=cutoff, taken_seq=seq)
            # a record still held by the writer stand-in at the end of the run is never logged
            if cutoff + CAPTURE_BUSY + CAPTURE_MARGIN > case.end_tick():
                result.optional_records.add(seq)
    settle(float("inf"))


def expect_segment(case, words, trailing):
    result = Expectation()
    stamps = {(w.index, b): case.stamp(w, b) for w in words for b in (0, 1)}
    modulation_of = {(w.index, b): case.read_modulation(w, b) for w in words for b in (0, 1)}

    def start(word, branch):
        return stamps[(word.index, branch)] - PERIODS[modulation_of[(word.index, branch)]]

    # copies present: matched on start times, the other copy's stamp by the
    # first copy's decision time
    def presence(word, announced):
        present = [word.copy[b] == "ok" for b in (0, 1)]
        if all(present):
            first = 0 if stamps[(word.index, 0)] <= stamps[(word.index, 1)] else 1
            other = 1 - first
            modulation = modulation_of[(word.index, first)]
            if announced is None:
                announced = modulation
            extra = max(0, PERIODS[announced] - PERIODS[modulation])
            if extra:
                result.coverage.add("wait for the announced modulation")
            late = stamps[(word.index, other)] - stamps[(word.index, first)]
            if abs(start(word, other) - start(word, first)) > WINDOW or late > WINDOW + extra:
                present[other] = False
            elif late > WINDOW:
                result.coverage.add("copy present after the window by its start time")
        return present

    offset = [0, 0]
    valid = [False, False]
    misses = [MISS_LIMIT, MISS_LIMIT]
    last_index = None
    reference = {}
    stale_until = None
    # announcement of the last codeword with data, kept through a gap
    announced_next = None
    decided = None
    previous = None
    data = []
    info = {}

    def announcement(index):
        if last_index is None:
            return None
        return announced_next

    # predicted reference time of a codeword after the last one with data
    def predicted(index):
        return reference[last_index] + (index - last_index) * PERIODS[announced_next]

    for word in words:
        present = presence(word, announcement(word.index))
        if not any(present):
            continue
        # A copy taken after its codeword's empty frame was announced, at the
        # predicted cutoff, is stale, and so is every copy up to the last
        # frame announced by then.
        if stale_until is not None and word.index <= stale_until:
            continue
        if last_index is not None and word.index > last_index + 1 and stale_until is None:
            taken = min(stamps[(word.index, b)] for b in (0, 1) if present[b]) + RX_DELAY
            announced = last_index
            while predicted(announced + 1) + CUTOFF < taken:
                announced += 1
            if announced >= word.index:
                stale_until = announced
                continue

        # a timeout, which unsets the last decided profile, follows a
        # codeword that a branch never delivered
        if previous is not None and any(None in case.codewords[index].copy
                                        for index in range(previous + 1, word.index)):
            if decided is not None:
                result.coverage.add("outage clears the last decided code")
            decided = None
        previous = word.index

        # profile decision and first decode
        codes = word.code
        modulations = [modulation_of[(word.index, b)] for b in (0, 1)]
        both = present[0] and present[1]
        modulation_mismatch = both and modulations[0] != modulations[1]
        code_mismatch = both and codes[0] != codes[1]
        mismatch = modulation_mismatch or code_mismatch
        fits = [False, False]
        no_evidence = False
        if mismatch:
            fits = [consistent(case, word, b) for b in (0, 1)]
        if modulation_mismatch:
            profiles = [(modulations[b], codes[b]) for b in (0, 1)]
            if fits[0] != fits[1]:
                first = SOURCE_A if fits[0] else SOURCE_B
                decided = profiles[first]
                result.coverage.add("modulation decided on evidence")
            else:
                no_evidence = True
                first = SOURCE_B if decided == profiles[1] and decided != profiles[0] else SOURCE_A
                result.coverage.add("modulation without evidence, "
                                    + ("last decided profile on B" if first == SOURCE_B else "A"))
            code = codes[first]
        elif code_mismatch:
            first = SOURCE_A if word.magnitude[0] >= word.magnitude[1] else SOURCE_B
            second = SOURCE_B if first == SOURCE_A else SOURCE_A
            if word.magnitude[0] == word.magnitude[1]:
                result.coverage.add("magnitude tie")
            if fits[first] and not fits[second]:
                code = codes[first]
                result.coverage.add("evidence for the cleaner copy")
            elif not fits[first]:
                code = codes[second]
                result.coverage.add("evidence against the cleaner copy")
            else:
                no_evidence = True
                if decided is None:
                    result.coverage.add("no evidence, unset")
                elif decided[1] != codes[0]:
                    result.coverage.add("no evidence, last decided code against A")
                code = codes[0] if decided is None else decided[1]
            if not no_evidence:
                decided = (modulations[0], code)
        elif both:
            a_first = (word.syndrome[0] < word.syndrome[1]
                       or (word.syndrome[0] == word.syndrome[1] and word.magnitude[0] >= word.magnitude[1]))
            first = SOURCE_A if a_first else SOURCE_B
            code = codes[first]
        else:
            first = SOURCE_A if present[0] else SOURCE_B
            code = codes[first]
        modulation = modulations[first]
        other = SOURCE_B if first == SOURCE_A else SOURCE_A
        if modulation_mismatch:
            sources = [(2, other, code)]
        elif both:
            sources = [(1, SOURCE_SUMMED, code), (2, other, code)]
        else:
            sources = []
        for branch in (0, 1):
            if both and codes[branch] != code:
                result.overruled[branch] += 1
            if both and modulations[branch] != modulation:
                result.mod_overruled[branch] += 1
        announcements = [case.announced(word, b) for b in (0, 1) if present[b]]
        # One copy alone for copies of different modulations, the copy of the
        # shorter period, with or without evidence.
        timeline_copy = first
        defer = 0
        long_announced = False
        if modulation_mismatch:
            timeline_copy = 0 if modulations[0] < modulations[1] else 1
            defer = abs(PERIODS[modulations[1]] - PERIODS[modulations[0]])
            own_announcement = announcement(word.index)
            if own_announcement is None:
                own_announcement = modulations[0 if stamps[(word.index, 0)] <= stamps[(word.index, 1)] else 1]
            long_announced = own_announcement == max(modulations)
        applied = [present[b] and not (modulation_mismatch and b != timeline_copy) for b in (0, 1)]

        # timeline
        skipped = 65535 if last_index is None else word.index - last_index - 1
        before = [min(MISS_LIMIT, misses[b] + skipped) for b in (0, 1)]
        usable = [valid[b] and before[b] < MISS_LIMIT for b in (0, 1)]
        for branch, low_first, low_last in case.alive_low:
            if low_first < word.index <= low_last + 1:
                usable[branch] = False
        stamp_a = stamps[(word.index, 0)]
        stamp_b = stamps[(word.index, 1)]
        difference = (stamp_b - stamp_a) << FRACTION
        pull = False
        new_valid = list(usable)
        if applied[0] and applied[1]:
            new_valid = [True, True]
            if usable[0] and usable[1]:
                offset[1] = towards(offset[1], offset[0] + difference)
                pull = True
            elif usable[0]:
                offset[1] = offset[0] + difference
            elif usable[1]:
                offset[0] = offset[1] - difference
            else:
                offset = [0, difference]
        elif applied[0]:
            new_valid[0] = True
            if usable[0]:
                pull = True
            else:
                offset[0] = 0
        else:
            new_valid[1] = True
        if pull:
            step = towards(offset[0], 0) - offset[0]
            offset = [offset[0] + step, offset[1] + step]
        valid = new_valid
        for branch, low_first, low_last in case.alive_low:
            if low_first < word.index <= low_last:
                valid[branch] = False
        misses = [0 if applied[b] else min(MISS_LIMIT, before[b] + 1) for b in (0, 1)]
        branch = 0 if applied[0] else 1
        stamp = stamp_a if applied[0] else stamp_b
        reference[word.index] = ((stamp << FRACTION) - offset[branch] + (1 << (FRACTION - 1))) >> FRACTION
        last_index = word.index
        announced_next = case.announced(word, first)

        data.append((word, present))
        info[word.index] = dict(word=word, first=first, code=code, modulation=modulation, mismatch=mismatch,
                                modulation_mismatch=modulation_mismatch, code_mismatch=code_mismatch,
                                no_evidence=no_evidence, fits=fits, sources=sources,
                                credit=min(announcements), reference_b=not applied[0],
                                defer=defer, long_announced=long_announced,
                                applied_modulation=modulations[0 if applied[0] else 1],
                                attempts=[decode(word, 0, first, code, 8)])
        if modulation_mismatch:
            result.coverage.add("modulation mismatch")

    # ledger: credit of the announced period less the debt of announcements
    # that proved too long, targets by age, up to two grants per event
    order = list(info)
    debt = 0
    previous = None
    for index in order:
        own = info[index]
        if previous is not None and index == previous + 1:
            overstated = CYCLES_PER_PERIODS[info[previous]["credit"]] - CYCLES_PER_PERIODS[own["modulation"]]
            if overstated > 0:
                debt += overstated
                result.coverage.add("debt of a wrong announcement")
        if previous is not None and index - previous > 16:
            if debt:
                result.coverage.add("debt cleared after a long gap")
            debt = 0
        previous = index
        first_iterations = own["attempts"][0][4]
        credit = (CYCLES_PER_PERIODS[own["credit"]] - JOB_SWITCH_CYCLES
                  - first_iterations * ITERATION_CYCLES[own["code"]] - debt)
        if debt and credit < 0:
            result.coverage.add("debt carried to the next event")
        elif debt:
            result.coverage.add("debt repaid")
        debt = max(0, -credit)
        candidates = []
        for target in (index - 2, index - 3, index - 1, index):
            other = info.get(target)
            if other is None or other["attempts"][0][5] or not other["sources"]:
                continue
            age = reference[index] - reference[target]
            if age > TARGET_AGE_TICKS:
                if age <= 4800:
                    result.coverage.add("target beyond the age limit")
                continue
            if age + PERIODS[own["credit"]] < NEXT_AGE_TICKS:
                continue
            candidates.append(other)
        remaining = credit - JOB_SWITCH_CYCLES
        for grant_number in (1, 2):
            other = next((candidate for candidate in candidates if candidate["sources"]), None)
            if other is None:
                break
            kind, source, code = other["sources"][0]
            grant = min(8, remaining // ITERATION_CYCLES[code]) if remaining > 0 else 0
            if grant <= 0:
                result.coverage.add(f"zero grant, rate {'3/4' if own['code'] else '5/6'} event, "
                                    f"rate {'3/4' if code else '5/6'} target")
                break
            other["sources"].pop(0)
            other["attempts"].append(decode(other["word"], kind, source, code, grant))
            remaining -= grant * ITERATION_CYCLES[code] + JOB_SWITCH_CYCLES
            result.coverage.add(f"grant of {grant}, rate {'3/4' if code else '5/6'} target")
            distance = index - other["word"].index
            result.coverage.add(f"target m - {distance}" if distance else "target m")
            if grant_number == 2:
                result.coverage.add("second grant" + (" of the same codeword" if other is candidates[0] and
                                                      len(other["attempts"]) == 3 else ""))
            if other["mismatch"]:
                result.coverage.add("mismatch retry" if kind == 1 else "mismatch second retry")

    for index, own in info.items():
        for kind, source, code, limit, iterations, success in own["attempts"]:
            result.jobs.append((own["word"].seq, kind, source, limit, iterations, int(success), code))

    # statistics events and capture records of the codewords with data
    slots = case.slots()
    for word, present in data:
        own = info[word.index]
        attempts = own["attempts"]
        kept = next((number for number, attempt in enumerate(attempts) if attempt[5]), None)
        counted = attempts if kept is None else attempts[:kept + 1]
        result.events[word.seq] = dict(
            index=word.index, outcome=3 if kept is None else attempts[kept][0], decoded=1,
            iterations=sum(attempt[4] for attempt in counted),
            syndrome=[(1, word.syndrome[b]) if present[b] and word.code[b] == own["code"]
                      and modulation_of[(word.index, b)] == own["modulation"] else (0, 0) for b in (0, 1)],
            code=own["code"], dropped=None)
        if kept is None:
            result.failures.append(dict(seq=word.seq, cutoff=reference[word.index] + CUTOFF,
                                        record=expected_record(case, word, present, own, reference[word.index],
                                                               slots)))

    # frames with data, carrying the code and length of the result sent; a
    # frame of two possible periods leaves at the longer one when the reading
    # nearest the next start, with 0 to all of the codewords between lost at
    # the announced period, is the longer one, and on a tie when its own
    # announcement named the longer modulation
    deferrals = {}
    data_order = [word.index for word, _ in data]
    for word, _ in data:
        own = info[word.index]
        deferred = 0
        position = data_order.index(word.index)
        following_index = data_order[position + 1] if position + 1 < len(data_order) else None
        if own["defer"] and following_index is not None:
            following = info[following_index]
            start = reference[following_index] - PERIODS[following["applied_modulation"]] - reference[word.index]
            period = PERIODS[case.announced(own["word"], own["first"])]
            readings = range(min(following_index - word.index - 1, 31) + 1)
            shorter = min(abs(start - lost * period) for lost in readings)
            longer = min(abs(start - lost * period - own["defer"]) for lost in readings)
            if longer == shorter:
                result.coverage.add("equal readings")
            if longer < shorter or (longer == shorter and own["long_announced"]):
                deferred = own["defer"]
                result.coverage.add("frame sent at the longer period")
                if following_index > word.index + 1:
                    result.coverage.add("longer period shown across a gap")
            else:
                result.coverage.add("frame kept at the shorter period")
        deferrals[word.index] = deferred
        kept = next((a for a in own["attempts"] if a[5]), own["attempts"][0])
        payload = pattern_bits(word.seq, kept[1], kept[2])
        result.frames.append(dict(seq=word.seq, empty=0, source=kept[1], success=int(kept[5]),
                                  iterations=kept[4], attempts=len(own["attempts"]), code=kept[2],
                                  modulation=own["modulation"], mismatch=int(own["mismatch"]),
                                  no_evidence=int(own["no_evidence"]), payload=bits_to_hex(payload),
                                  tick=(reference[word.index] + deferred + LATENCY) & TIME_MASK,
                                  index=word.index))
        result.announced.append((word.seq, reference[word.index] & TIME_MASK, 0))
        if kept[2] == 1:
            result.coverage.add("rate 3/4 frame")
        if own["mismatch"]:
            result.coverage.add("mismatch frame")

    # Empty frames between codewords with data. The first takes the period
    # that the last codeword with data announced, the rest that codeword's
    # own modulation.
    horizon = case.end_tick() - 50
    data_indices = [word.index for word, _ in data]
    for position, index in enumerate(data_indices):
        following = data_indices[position + 1] if position + 1 < len(data_indices) else None
        own = info[index]
        gap = index + 1
        predicted_time = reference[index] + deferrals[index] + PERIODS[case.announced(own["word"], own["first"])]
        while (following is None and trailing) or (following is not None and gap < following):
            if following is not None:
                # an empty frame must end 16 ticks before the next data frame
                if reference[following] - (predicted_time + FRAME + FRAME_GAP) < 0:
                    break
            elif predicted_time + LATENCY + FRAME > horizon:
                break
            seq = (case.codewords[0].seq + gap) & SEQ_MASK
            result.frames.append(dict(seq=seq, empty=1, source=SOURCE_NONE, success=0, iterations=0,
                                      attempts=0, code=0, modulation=0, mismatch=0, no_evidence=0,
                                      payload="0" * 480, tick=(predicted_time + LATENCY) & TIME_MASK, index=gap))
            if gap > index + 1 and own["modulation"] != case.announced(own["word"], own["first"]):
                result.coverage.add("empty frame at the last announcement's period")
            gap += 1
            predicted_time += PERIODS[case.announced(own["word"], own["first"])]
    result.frames.sort(key=lambda frame: frame["index"])
    return result


def bank_word32(branch, slot, column, word):
    return (((branch + 1) * 0x01000193) ^ (slot << 16) ^ (column << 8) ^ (word * 0x9E3779B1)) & 0xFFFFFFFF


def expected_record(case, word, present, own, reference_time, slots):
    kinds = {attempt[0]: attempt for attempt in own["attempts"]}
    iterations = [kinds[kind][4] if kind in kinds else 0 for kind in range(3)]
    stamps = [case.stamp(word, b) & TIME_MASK if present[b] else 0 for b in (0, 1)]
    header = [0] * 16
    header[0] = word.seq | own["code"] << 24
    header[2] = (int(present[0]) | int(present[1]) << 1 | int(own["first"] == SOURCE_B) << 2
                 | int(1 in kinds) << 4 | int(2 in kinds) << 5 | 3 << 8 | int(own["reference_b"]) << 16
                 | int(own["mismatch"]) << 17)
    header[3] = iterations[0] | iterations[1] << 8 | iterations[2] << 16
    for branch in (0, 1):
        if present[branch]:
            header[4 + branch] = word.syndrome[branch] | word.magnitude[branch] << 16
            header[6] |= NOISE << (16 * branch)
    header[7], header[8] = stamps
    header[9] = reference_time & TIME_MASK
    header[10] = (word.code[0] * present[0] | word.code[1] * present[1] << 4 | own["code"] << 8
                  | int(own["no_evidence"]) << 12 | int(own["fits"][0]) << 13 | int(own["fits"][1]) << 14
                  | int(own["code_mismatch"] and not own["modulation_mismatch"] and own["first"] == SOURCE_B) << 15)
    for branch in (0, 1):
        if present[branch]:
            header[11] |= (case.read_modulation(word, branch) << (2 * branch)
                           | case.announced(word, branch) << (4 + 2 * branch))
    header[11] |= own["modulation"] << 8 | int(own["modulation_mismatch"]) << 10
    body = []
    for branch in (0, 1):
        for column in range(24):
            for number in range(15):
                body.append(bank_word32(branch, slots[(word.index, branch)], column, number) if present[branch] else 0)
    return header + body


def decode(word, kind, source, code, limit):
    converge = word.converge.get(source, 0)
    success = converge != 0 and converge <= limit
    return (kind, source, code, limit, converge if success else limit, success)


# ----------------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------------
# each source converges at a random iteration or never, stamps jitter by 2
def random_outcomes(case, first_failure=0.35, summed_success=0.6):
    rng = case.rng
    for word in case.codewords:
        for source in (SOURCE_A, SOURCE_B):
            word.converge[source] = 0 if rng.random() < first_failure else rng.randrange(1, 9)
        if rng.random() < summed_success:
            word.converge[SOURCE_SUMMED] = rng.randrange(1, 9)
        else:
            word.converge[SOURCE_SUMMED] = 0
        for branch in (0, 1):
            word.delay[branch] = rng.randrange(-2, 3)


# Sets a codeword's identifiers, and syndrome weights and magnitude sums
# that make each copy consistent with its code or not; cleaner is the branch
# of the larger magnitude sum, None for a tie. Magnitudes are drawn until
# both copies land in bins where the wanted outcome exists.
def set_evidence(case, word, codes, agrees, cleaner):
    rng = case.rng

    def limit(branch, magnitude):
        profile = (codes[branch], case.read_modulation(word, branch))
        return THRESHOLD[profile][min(QUALITY_BINS - 1, magnitude >> QUALITY_SHIFT)]

    def possible(branch, magnitude):
        value = limit(branch, magnitude)
        return value > 0 if agrees[branch] else value <= CHECKS[codes[branch]]

    for _ in range(1000):
        low, high = sorted(rng.randrange(16384, 34561) for _ in range(2))
        if cleaner is None:
            low = high
        elif low == high:
            continue
        magnitude = [high, low] if cleaner in (0, None) else [low, high]
        if possible(0, magnitude[0]) and possible(1, magnitude[1]):
            break
    else:
        raise ValueError(f"{case.name}: no magnitude sums give consistency {agrees} for codes {codes}")

    word.code = list(codes)
    word.magnitude = magnitude
    for branch in (0, 1):
        value = limit(branch, magnitude[branch])
        if agrees[branch]:
            word.syndrome[branch] = rng.randrange(0, min(value, CHECKS[codes[branch]] + 1))
        else:
            word.syndrome[branch] = rng.randrange(value, CHECKS[codes[branch]] + 1)


def build_cases():
    cases = []

    case = Case("nominal", 40, first_seq=100)
    for word in case.codewords:
        word.converge = {SOURCE_A: 3, SOURCE_B: 4, SOURCE_SUMMED: 2}
        word.delay = [case.rng.randrange(-2, 3), case.rng.randrange(-2, 3)]
    cases.append(case)

    case = Case("retries", 70, first_seq=2000, seed=7)
    random_outcomes(case, first_failure=0.45)
    cases.append(case)

    case = Case("all_fail", 40, first_seq=500, seed=9)
    for word in case.codewords:
        word.converge = {SOURCE_A: 0, SOURCE_B: 0, SOURCE_SUMMED: case.rng.choice([0, 3, 9])}
    cases.append(case)

    case = Case("skew_loss", 80, first_seq=40000, seed=3, latency=(20, 230))
    random_outcomes(case, first_failure=0.3)
    for word in case.codewords:
        if word.index % 5 == 2:
            word.copy[0] = None
        if word.index % 7 == 3:
            word.copy[1] = "perr"
        if word.index % 11 == 5:
            word.delay[1] = 260
        if word.index % 13 == 6:
            word.delay[0] = 420
        if word.index in (30, 51, 52):
            word.copy = [None, None]
        if word.index == 60:
            word.copy = ["perr", "perr"]
    cases.append(case)

    case = Case("switch", 90, first_seq=7, seed=5, latency=(20, 320))
    random_outcomes(case, first_failure=0.2)
    for word in case.codewords:
        if 10 <= word.index < 13 or 30 <= word.index < 42 or word.index in (55, 57):
            word.copy[0] = None
        if 70 <= word.index < 74:
            word.copy[1] = None
        if word.index >= 42:
            word.delay[1] -= 500
    case.alive_low.append((1, 62, 63))
    for word in case.codewords[63:64]:
        word.copy[1] = None
    cases.append(case)

    for name, drift in (("outage_late", 5000), ("outage_early", -4000)):
        case = Case(name, 70, first_seq=900, seed=11)
        random_outcomes(case, first_failure=0.25)
        for word in case.codewords[25:45]:
            word.copy = [None, None]
        case.shift_air(45, drift)
        cases.append(case)

    # the far end returns 125 us late, after the empty frame of its first
    # codeword was announced
    case = Case("outage_stale", 70, first_seq=1500, seed=31)
    random_outcomes(case, first_failure=0.25)
    for word in case.codewords[25:45]:
        word.copy = [None, None]
    case.shift_air(45, 12500)
    cases.append(case)

    case = Case("wrap", 60, first_seq=65510, start_tick=(1 << 24) - 40000, seed=13)
    random_outcomes(case, first_failure=0.4)
    case.capture_enable = False
    for word in case.codewords:
        if word.index in (24, 27, 28):
            word.copy = [None, None]
    cases.append(case)

    case = Case("resets", 80, first_seq=1200, seed=19)
    random_outcomes(case, first_failure=0.35)
    case.resets += [("dec", 30), ("sys", 45), ("sys", 55)]
    for word in case.codewords[56:58]:
        word.copy = [None, None]
    cases.append(case)

    # every first decode runs eight iterations and fails, every third
    # codeword waits out the whole skew window
    case = Case("window_stress", 80, first_seq=3000, seed=23, latency=(20, 170))
    for word in case.codewords:
        word.converge = {SOURCE_A: 0, SOURCE_B: 0, SOURCE_SUMMED: 0}
        if word.index % 3 == 1:
            word.delay[1] = 400 - 150
    case.expect_ready_peak = 2
    cases.append(case)

    # every codeword fails, and a clk_dec reset lands in the staging load of
    # the codeword eleven before it
    case = Case("capture_abandon", 50, first_seq=5000, seed=29, latency=(420, 500))
    for word in case.codewords:
        word.converge = {SOURCE_A: 0, SOURCE_B: 0, SOURCE_SUMMED: 0}
    case.resets.append(("dec", 31))
    case.expect_abandon = True
    cases.append(case)

    # both codes in random runs, so events and targets of either code meet
    case = Case("mixed_codes", 90, first_seq=6000, seed=31)
    random_outcomes(case, first_failure=0.45)
    code = 0
    for word in case.codewords:
        if case.rng.random() < 0.3:
            code ^= 1
        word.code = [code, code]
    case.expect_coverage = ["grant of 7, rate 3/4 target", "grant of 8, rate 5/6 target", "rate 3/4 frame"]
    cases.append(case)

    # every first decode fails at eight iterations on either code, so rate-5/6
    # events grant one iteration and rate-3/4 events grant none
    case = Case("mixed_all_fail", 80, first_seq=65500, seed=37)
    for word in case.codewords:
        code = case.rng.randrange(2)
        word.code = [code, code]
        word.converge = {SOURCE_A: 0, SOURCE_B: 0, SOURCE_SUMMED: case.rng.choice([0, 1, 1, 2])}
        if word.index % 5 == 0:
            word.converge[SOURCE_A if word.syndrome[0] > word.syndrome[1] else SOURCE_B] = 1
    case.expect_coverage = ["grant of 1, rate 3/4 target", "grant of 1, rate 5/6 target",
                            "zero grant, rate 3/4 event, rate 5/6 target",
                            "zero grant, rate 3/4 event, rate 3/4 target"]
    cases.append(case)

    # The copies of every third codeword carry different codes, with copy B
    # ranked better. A's descriptor arrives first in one case and B's in the
    # other, and the result must not change.
    for name, latency in (("mismatch_a_first", (20, 170)), ("mismatch_b_first", (170, 20))):
        case = Case(name, 70, first_seq=9000, seed=41, latency=latency)
        random_outcomes(case, first_failure=0.6, summed_success=0.8)
        for word in case.codewords:
            if word.index % 3 == 0:
                word.code = [word.index % 2, 1 - word.index % 2]
                word.syndrome = [50, 10]
            elif word.index % 3 == 1:
                word.code = [1, 1]
        case.expect_coverage = ["mismatch retry", "mismatch frame", "rate 3/4 frame"]
        cases.append(case)

    # each row of the code decision in turn from power-up, then at random,
    # with magnitude ties and failed first decodes retried on the decided code
    case = Case("evidence_rows", 64, first_seq=14000, seed=47)
    random_outcomes(case, first_failure=0.35, summed_success=0.5)
    rows = [((1, 0), (True, True), 1), ((1, 0), (True, True), 0), ((1, 0), (False, True), 1),
            ((1, 0), (True, True), 0), ((0, 1), (False, True), 0), ((0, 1), (True, True), 1),
            ((0, 1), (False, False), 1), ((1, 0), (True, False), 0), ((0, 1), (True, False), None),
            ((0, 1), (False, False), None), ((1, 0), (False, True), None), ((1, 0), (True, True), None)]
    for number, row in enumerate(rows):
        set_evidence(case, case.codewords[4 + number], *row)
    for word in case.codewords[16:20]:
        word.code = [1, 1]
    for word in case.codewords[20:]:
        codes = case.rng.choice([(0, 1), (1, 0)])
        agrees = (case.rng.random() < 0.5, case.rng.random() < 0.5)
        set_evidence(case, word, codes, agrees, case.rng.choice([0, 1, 1, 0, None]))
    case.expect_coverage = ["evidence for the cleaner copy", "evidence against the cleaner copy",
                            "no evidence, unset", "no evidence, last decided code against A", "magnitude tie",
                            "mismatch retry", "mismatch frame", "rate 3/4 frame"]
    cases.append(case)

    # Rate 3/4 is decided on evidence, then a clk_dec reset or an outage
    # leaves the state unset, so words without evidence take A's rate 5/6.
    for name, seed in (("evidence_dec_reset", 53), ("evidence_outage", 59)):
        case = Case(name, 56, first_seq=15000, seed=seed)
        random_outcomes(case, first_failure=0.2)
        for word in case.codewords[10:24]:
            set_evidence(case, word, (0, 1), (False, True), 0)
        for word in case.codewords[30:38] + case.codewords[44:48]:
            set_evidence(case, word, (0, 1), (True, True), case.rng.choice([0, 1, None]))
        for word in case.codewords[38:44]:
            set_evidence(case, word, (1, 0), (True, False), 0)
        if name == "evidence_dec_reset":
            case.resets.append(("dec", 30))
            case.expect_coverage = ["no evidence, unset", "no evidence, last decided code against A"]
        else:
            for word in case.codewords[24:30]:
                word.copy = [None, None]
            case.expect_coverage = ["outage clears the last decided code", "no evidence, unset",
                                    "no evidence, last decided code against A"]
        cases.append(case)

    # every codeword at rate 3/4 fails its eight-iteration first decode, so no
    # retry is ever granted, and every third waits out the skew window
    case = Case("rate34_stress", 80, first_seq=12000, seed=43)
    for word in case.codewords:
        word.code = [1, 1]
        word.converge = {SOURCE_A: 0, SOURCE_B: 0, SOURCE_SUMMED: 2}
        if word.index % 3 == 1:
            word.delay[1] = 400 - 150
    case.expect_ready_peak = 2
    case.expect_coverage = ["zero grant, rate 3/4 event, rate 3/4 target", "rate 3/4 frame"]
    cases.append(case)

    # A front-end misreads the modulation towards a higher one (a shorter
    # period, so its copy ends first): the right copy of the announced
    # modulation is still waited for and matched on its start time.
    case = Case("misread_higher", 70, first_seq=20000, seed=61, latency=(20, 150))
    random_outcomes(case, first_failure=0.4, summed_success=0.7)
    case.set_modulations([1] * 35 + [2] * 35)
    for word in case.codewords:
        if word.index % 6 == 2:
            word.read[1] = word.modulation - 1 - (word.index % 12 == 2 and word.modulation == 2)
        elif word.index % 11 == 5:
            word.read[0] = 0
        if word.read != [None, None]:
            word.converge[SOURCE_A if word.read[0] is not None else SOURCE_B] = 0
    case.expect_coverage = ["wait for the announced modulation", "modulation mismatch",
                            "modulation without evidence, A", "mismatch second retry",
                            "frame sent at the longer period"]
    cases.append(case)

    # ... and towards a lower one (a longer period, so its copy ends later):
    # within the window on its stamp it is present, beyond it absent
    case = Case("misread_lower", 70, first_seq=21000, seed=67, latency=(30, 20))
    random_outcomes(case, first_failure=0.4, summed_success=0.7)
    for word in case.codewords:
        word.delay = [0, 0]
        if word.index % 5 == 1:
            word.read[word.index % 2] = 1
        elif word.index % 7 == 3:
            word.read[1] = 2
        if word.read != [None, None]:
            word.converge[SOURCE_A if word.read[0] is not None else SOURCE_B] = 0
    for word in case.codewords[40:44]:
        set_evidence(case, word, (0, 0), (False, True) if word.read[0] == 0 or word.read[0] is None else (True, False),
                     case.rng.choice([0, 1]))
    case.expect_coverage = ["modulation mismatch", "modulation decided on evidence",
                            "modulation without evidence, A", "mismatch second retry",
                            "frame kept at the shorter period"]
    cases.append(case)

    # each row of the modulation rule that the measured thresholds allow:
    # only a 256-QAM copy can be refuted while the other modulations keep
    # M + 1, so a codeword whose copies are both inconsistent cannot occur
    case = Case("profile_rows", 60, first_seq=22000, seed=71)
    random_outcomes(case, first_failure=0.35, summed_success=0.5)
    case.set_modulations([1] * 60)
    rows = [(1, (0, 0), (True, False)), (0, (0, 0), (True, True)), (0, (0, 0), (False, True)),
            (1, (0, 0), (True, True)), (1, (0, 1), (True, True)), (0, (1, 1), (True, True)),
            (1, (1, 0), (True, False)), (0, (0, 1), (True, True)), (1, (0, 0), (True, True))]
    for number, (branch, codes, agrees) in enumerate(rows):
        word = case.codewords[4 + 2 * number]
        word.read[branch] = 0
        set_evidence(case, word, codes, agrees, case.rng.choice([0, 1]))
    for word in case.codewords[24:26]:
        word.copy = ["ok", None] if word.index == 24 else [None, None]
    for word in case.codewords[26:60]:
        if case.rng.random() < 0.4:
            branch = case.rng.randrange(2)
            word.read[branch] = 0
            codes = case.rng.choice([(0, 0), (1, 1), (0, 1), (1, 0)])
            agrees = [True, True]
            agrees[branch] = case.rng.random() < 0.5
            set_evidence(case, word, codes, tuple(agrees), case.rng.choice([0, 1]))
        elif case.rng.random() < 0.2:
            set_evidence(case, word, case.rng.choice([(0, 1), (1, 0)]), (True, True), case.rng.choice([0, 1, None]))
    case.expect_coverage = ["modulation decided on evidence", "modulation without evidence, A",
                            "modulation without evidence, last decided profile on B",
                            "outage clears the last decided code", "no evidence, last decided code against A",
                            "mismatch second retry"]
    cases.append(case)

    # Every first decode fails at QPSK and at 16-QAM. Targets are taken by
    # age (m at QPSK, m - 1 at 16-QAM), each event can fund a second grant,
    # and every retry ends before its cutoff.
    for name, modulation, seed in (("qpsk_all_fail", 3, 73), ("qam16_all_fail", 2, 79)):
        case = Case(name, 40, first_seq=23000, seed=seed)
        case.set_modulations([modulation] * 40)
        for word in case.codewords:
            word.converge = {SOURCE_A: 0, SOURCE_B: 0, SOURCE_SUMMED: case.rng.choice([0, 0, 3, 8])}
            if word.index % 4 == 1:
                word.converge[SOURCE_A if word.syndrome[0] > word.syndrome[1] else SOURCE_B] = 5
            if word.index % 9 == 4:
                word.code = [1, 1]
        case.expect_coverage = ["second grant of the same codeword", "grant of 8, rate 5/6 target",
                                "grant of 8, rate 3/4 target", "target m" if modulation == 3 else "target m - 1"]
        cases.append(case)

    # The far end steps from 256-QAM to QPSK and back. The first two QPSK
    # codewords are lost on both branches, so the first empty frame takes the
    # announced QPSK period and the second the 256-QAM period of the last
    # codeword with data, and the next copy arrives 34.56 us after its
    # prediction. The codeword that would announce the step back is lost too.
    # Joint losses inside the QPSK run take the QPSK period.
    case = Case("change_after_loss", 64, first_seq=65520, seed=83)
    random_outcomes(case, first_failure=0.3)
    case.set_modulations([0] * 21 + [3] * 29 + [0] * 14)
    for index in (21, 22, 35, 36, 49):
        case.codewords[index].copy = [None, None]
    case.expect_coverage = ["empty frame at the last announcement's period", "target m", "target m - 2"]
    cases.append(case)

    # a change at every codeword through all eight profiles, with copies of
    # either branch lost now and then
    case = Case("profile_cycle", 64, first_seq=24000, seed=89, latency=(20, 60))
    random_outcomes(case, first_failure=0.4, summed_success=0.6)
    cycle = [(0, 0), (1, 1), (3, 0), (2, 1), (0, 1), (3, 1), (1, 0), (2, 0)]
    case.set_modulations([cycle[index % 8][0] for index in range(64)])
    for word in case.codewords:
        word.code = [cycle[word.index % 8][1]] * 2
        if word.index % 13 == 6:
            word.copy[word.index % 2] = None
    case.expect_coverage = ["grant of 8, rate 5/6 target", "rate 3/4 frame", "target m - 1", "target m"]
    cases.append(case)

    # At 64-QAM m - 3 and at 16-QAM m - 2 are 4,608 ticks old at the event,
    # beyond the target age, so a failed codeword whose m - 2 event had no
    # credit left for it is never retried.
    case = Case("age_limit", 70, first_seq=25000, seed=97)
    random_outcomes(case, first_failure=0.6, summed_success=0.5)
    case.set_modulations([1] * 40 + [2] * 30)
    case.expect_coverage = ["target beyond the age limit", "target m - 2", "target m - 1"]
    cases.append(case)

    # Both copies announce QPSK before 256-QAM codewords, then a lone copy
    # announces 16-QAM. The overstated credit is repaid by the events after
    # it, and a wrong announcement before a joint loss leaves no debt.
    case = Case("wrong_announcement", 80, first_seq=26000, seed=101)
    random_outcomes(case, first_failure=0.6, summed_success=0.5)
    for index in (8, 30):
        case.codewords[index].announce = [3, 3]
    case.codewords[50].announce = [2, None]
    case.codewords[50].copy[1] = None
    case.codewords[66].announce = [1, 1]
    case.codewords[67].copy = [None, None]
    case.expect_coverage = ["debt of a wrong announcement", "debt carried to the next event", "debt repaid"]
    cases.append(case)

    # A wrong announcement of 64-QAM for a 256-QAM air frame that one
    # front-end reads as 64-QAM: the next codeword's start shows the shorter
    # period although the announcement named the longer one.
    case = Case("misread_announced_long", 40, first_seq=26500, seed=103)
    random_outcomes(case, first_failure=0.3, summed_success=0.6)
    for index, branch in ((10, 0), (24, 1)):
        case.codewords[index - 1].announce = [1, 1]
        case.codewords[index].read[branch] = 1
        case.codewords[index].converge[SOURCE_A if branch == 0 else SOURCE_B] = 0
    case.expect_coverage = ["modulation mismatch", "frame kept at the shorter period"]
    cases.append(case)

    case = Case("cutoff_miss", 24, first_seq=300, seed=17)
    for word in case.codewords:
        word.converge = {SOURCE_A: 0, SOURCE_B: 0, SOURCE_SUMMED: 0}
    case.slowdown = 900
    case.expect_cutoff = True
    cases.append(case)

    return cases


# ----------------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------------
def parse_log(path):
    log = dict(jobs=[], frames=[], announced=[], dropped=[], late=[], summary=None, events=[], offers=[],
               records=[], capture=None)
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "job":
                seq, attempt, source, limit, iterations, success, aborted, code = map(int, fields[1:9])
                log["jobs"].append((seq, attempt, source, limit, iterations, success, aborted, code))
            elif kind == "frame":
                values = list(map(int, fields[1:12]))
                seq, empty, source, success, iterations, attempts, code, mismatch, no_evidence, tick, modulation = values
                log["frames"].append(dict(seq=seq, empty=empty, source=source, success=success,
                                          iterations=iterations, attempts=attempts, code=code,
                                          modulation=modulation, mismatch=mismatch, no_evidence=no_evidence,
                                          tick=tick, sync=fields[12], payload=fields[13], crc=int(fields[14], 16)))
            elif kind == "announce":
                log["announced"].append(tuple(map(int, fields[1:4])))
            elif kind == "dropped":
                log["dropped"].append(tuple(map(int, fields[1:3])))
            elif kind == "late":
                log["late"].append(tuple(map(int, fields[1:3])))
            elif kind == "event":
                log["events"].append(tuple(map(int, fields[1:11])))
            elif kind == "offer":
                log["offers"].append(tuple(map(int, fields[1:5])))
            elif kind == "record":
                log["records"].append([int(value, 16) for value in fields[1:]])
            elif kind == "capture":
                values = fields[1:]
                log["capture"] = {values[i]: int(values[i + 1]) for i in range(0, len(values), 2)}
            elif kind == "summary":
                values = fields[1:]
                log["summary"] = {values[i]: int(values[i + 1]) for i in range(0, len(values), 2)}
    return log


def frame_crc(frame):
    header = [(frame["seq"] >> (15 - i)) & 1 for i in range(16)]
    fields = (frame["source"] << 14 | frame["success"] << 13 | frame["empty"] << 12 | frame["iterations"] << 8
              | frame["modulation"] << 6 | frame["code"] << 4 | frame["mismatch"] << 3 | frame["no_evidence"] << 2
              | frame["attempts"])
    header += [(fields >> (15 - i)) & 1 for i in range(16)]
    payload = []
    for digit in frame["payload"]:
        value = int(digit, 16)
        payload += [(value >> (3 - i)) & 1 for i in range(4)]
    return crc16(header + payload)


def compare(case, expected, log):
    problems = []
    summary = log["summary"]
    if summary is None:
        return ["no summary line: the run did not finish"]

    if case.expect_cutoff:
        if summary["cutoff"] == 0 or not summary["errors"] & 1:
            problems.append(f"cutoff misses were forced but not flagged: {summary}")
        return problems

    for key in ("errors", "cutoff", "late", "overflow"):
        if summary[key] != 0:
            problems.append(f"summary {key} = {summary[key]}")
    overruled = [summary.get("overruled_a"), summary.get("overruled_b")]
    if overruled != expected.overruled:
        problems.append(f"overruled counts {overruled}, expected {expected.overruled}")
    mod_overruled = [summary.get("mod_overruled_a"), summary.get("mod_overruled_b")]
    if mod_overruled != expected.mod_overruled:
        problems.append(f"modulation overruled counts {mod_overruled}, expected {expected.mod_overruled}")
    if case.expect_ready_peak is not None and summary["ready_peak"] > case.expect_ready_peak:
        problems.append(f"ready queue peak {summary['ready_peak']}, above {case.expect_ready_peak}")
    if log["late"]:
        problems.append(f"late frames dropped: {log['late'][:4]}")
    for fact in case.expect_coverage:
        if fact not in expected.coverage:
            problems.append(f"the case never reaches: {fact}")
    if log["dropped"]:
        problems.append(f"empty frames dropped by the framer: {log['dropped'][:4]}")

    got_jobs = sorted(job[:6] + job[7:] for job in log["jobs"] if job[0] not in expected.partial_seqs)
    want_jobs = sorted(expected.jobs)
    aborted = [job for job in log["jobs"] if job[6] and job[0] not in expected.partial_seqs]
    if aborted:
        problems.append(f"aborted jobs: {aborted[:4]}")
    if got_jobs != want_jobs:
        missing = [job for job in want_jobs if job not in got_jobs]
        extra = [job for job in got_jobs if job not in want_jobs]
        problems.append(f"jobs differ: missing {missing[:4]} extra {extra[:4]}")

    want_frames = expected.frames
    got_frames = log["frames"]
    for frame in got_frames:
        if frame["sync"] != "b847":
            problems.append(f"frame {frame['seq']}: sync {frame['sync']}")
        if frame_crc(frame) != frame["crc"]:
            problems.append(f"frame {frame['seq']}: CRC {frame['crc']:04x}, expected {frame_crc(frame):04x}")
    if len(got_frames) != len(want_frames):
        problems.append(f"{len(got_frames)} frames, expected {len(want_frames)}")
    for got, want in zip(got_frames, want_frames):
        keys = ("seq", "empty", "source", "success", "iterations", "attempts", "code", "modulation", "mismatch",
                "no_evidence", "tick", "payload")
        if want.get("partial"):
            keys = ("seq", "empty", "tick")
        for key in keys:
            if got[key] != want[key]:
                shown_got = got[key] if key != "payload" else got[key][:16] + "..."
                shown_want = want[key] if key != "payload" else want[key][:16] + "..."
                problems.append(f"frame seq {want['seq']} index {want['index']}: {key} {shown_got}, "
                                f"expected {shown_want}")
                break
        if len(problems) > 12:
            break

    data_announced = [entry for entry in log["announced"] if entry[2] == 0]
    want_announced = [(seq, rt) for seq, rt, _ in expected.announced]
    if [(seq, rt) for seq, rt, _ in data_announced] != want_announced:
        problems.append("announcements with data differ from the expected sequence and reference times")
    problems += compare_capture(case, expected, log)
    return problems


# statistics events, capture offers and staged records
def compare_capture(case, expected, log):
    problems = []
    if log["capture"] is None:
        return ["no capture summary line"]
    empty_announced = sum(1 for entry in log["announced"] if entry[2] == 1)
    empty_events = [event for event in log["events"] if event[0] < 0]
    if len(empty_events) != empty_announced:
        problems.append(f"{len(empty_events)} empty-frame events for {empty_announced} empty announcements")
    if any(event[1:] != (4, 0, 0, 0, 0, 0, 0, 0, 0) for event in empty_events):
        problems.append(f"empty-frame event with fields set: {empty_events[:2]}")

    data_events = {}
    for event in log["events"]:
        if event[0] >= 0:
            data_events.setdefault(event[0], []).append(event)
    for seq, want in expected.events.items():
        got = data_events.get(seq, [])
        if len(got) != 1:
            problems.append(f"codeword {seq}: {len(got)} statistics events")
            continue
        _, outcome, decoded, iterations, a_valid, a_weight, b_valid, b_weight, dropped, code = got[0]
        fields = (outcome, decoded, iterations, a_valid, a_weight, b_valid, b_weight, code)
        wanted = ((want["outcome"], want["decoded"], want["iterations"]) + want["syndrome"][0] + want["syndrome"][1]
                  + (want["code"],))
        if fields != wanted:
            problems.append(f"codeword {seq}: event {fields}, expected {wanted}")
        elif seq not in expected.uncertain_drops and want["dropped"] is not None and dropped != want["dropped"]:
            problems.append(f"codeword {seq}: capture_dropped {dropped}, expected {want['dropped']}")
        elif want["outcome"] != 3 and dropped:
            problems.append(f"codeword {seq}: capture_dropped set on a decoded codeword")
        if len(problems) > 12:
            return problems

    failed = {seq for seq, want in expected.events.items() if want["outcome"] == 3}
    offered = [offer[0] for offer in log["offers"]]
    for seq in failed:
        if offered.count(seq) != 1:
            problems.append(f"codeword {seq}: offered {offered.count(seq)} times, expected once")
    for seq in offered:
        if seq in expected.events and seq not in failed:
            problems.append(f"codeword {seq}: offered for capture but decoded")

    got_records = {}
    for record in log["records"]:
        got_records.setdefault(record[0] & 0xFFFF, []).append(record)
    for seq, records in got_records.items():
        want = expected.records.get(seq)
        if want is None or len(records) != 1:
            problems.append(f"record of codeword {seq} written {len(records)} times, expected "
                            f"{0 if want is None else 1}")
            continue
        if records[0] != want:
            wrong = [number for number in range(736) if records[0][number] != want[number]]
            problems.append(f"record of codeword {seq}: {len(wrong)} words differ, first word {wrong[0]} "
                            f"{records[0][wrong[0]]:08x}, expected {want[wrong[0]]:08x}")
    for seq in expected.records:
        if seq not in got_records and seq not in expected.optional_records:
            problems.append(f"record of codeword {seq} missing")
    if case.expect_abandon and not expected.abandoned:
        problems.append("no staging load was abandoned, so the case tests nothing")
    return problems


# ----------------------------------------------------------------------------
# driver
# ----------------------------------------------------------------------------
def run_case(case, binary, workdir, corrupt=False, corrupt_capture=False):
    folder = os.path.join(workdir, case.name)
    os.makedirs(folder, exist_ok=True)
    stimulus = os.path.join(folder, "stimulus.txt")
    log_path = os.path.join(folder, "run.log")
    with open(stimulus, "w") as handle:
        handle.write(case.stimulus())
    if os.path.exists(log_path):
        os.remove(log_path)
    command = [binary, f"+stimulus={stimulus}", f"+log={log_path}"]
    if case.expect_cutoff:
        command.append("+verilator+error+limit+100000")
    completed = subprocess.run(command, capture_output=True, text=True, timeout=900)
    with open(os.path.join(folder, "sim.out"), "w") as handle:
        handle.write(completed.stdout + completed.stderr)
    problems = []
    assertion_lines = [line for line in (completed.stdout + completed.stderr).splitlines()
                       if "%Error" in line or "Assertion failed" in line or "%Fatal" in line]
    if completed.returncode != 0 and not case.expect_cutoff:
        problems.append(f"simulator exit code {completed.returncode}")
    if assertion_lines and not case.expect_cutoff:
        problems += assertion_lines[:4]
    if case.expect_cutoff and not any("at its cutoff" in line for line in assertion_lines):
        problems.append("the cutoff assertion did not fire")
    if not os.path.exists(log_path):
        return problems + ["no log written"]
    log = parse_log(log_path)
    if corrupt:
        corrupt_log(log)
    if corrupt_capture:
        corrupt_capture_log(log)
    problems += compare(case, expect(case), log)
    return problems


def corrupt_capture_log(log):
    # one event's iteration count and one body word of one record
    data = [number for number, event in enumerate(log["events"]) if event[0] >= 0]
    if data:
        event = list(log["events"][data[len(data) // 2]])
        event[3] += 1
        log["events"][data[len(data) // 2]] = tuple(event)
    if log["records"]:
        log["records"][0][400] ^= 1 << 7


def corrupt_log(log):
    # one wrong payload bit, one wrong grant limit, one frame a tick late
    if log["frames"]:
        frame = log["frames"][len(log["frames"]) // 2]
        digit = int(frame["payload"][7], 16) ^ 1
        frame["payload"] = frame["payload"][:7] + "%x" % digit + frame["payload"][8:]
        log["frames"][-1]["tick"] += 1
    retries = [i for i, job in enumerate(log["jobs"]) if job[1] > 0]
    if retries:
        job = list(log["jobs"][retries[0]])
        job[3] += 1
        log["jobs"][retries[0]] = tuple(job)
    if log["jobs"]:
        job = list(log["jobs"][-1])
        job[7] ^= 1
        log["jobs"][-1] = tuple(job)


def main():
    parser = argparse.ArgumentParser(description="Run the scheduler bench cases")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--only", default=None)
    parser.add_argument("--corrupt", action="store_true",
                        help="damage each log before comparison; every case must then fail")
    parser.add_argument("--corrupt-capture", action="store_true",
                        help="damage one statistics event and one record; every case must then fail")
    arguments = parser.parse_args()
    damaged = arguments.corrupt or arguments.corrupt_capture

    passed = failed = 0
    for case in build_cases():
        if arguments.only and case.name != arguments.only:
            continue
        if damaged and case.expect_cutoff:
            continue
        problems = run_case(case, arguments.binary, arguments.workdir, arguments.corrupt,
                            arguments.corrupt_capture)
        if damaged:
            if problems:
                passed += 1
                print(f"rejected {case.name}: {'; '.join(problems[:3])}")
            else:
                failed += 1
                print(f"FAIL {case.name}: the damaged log was accepted")
            continue
        if problems:
            failed += 1
            print(f"FAIL {case.name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            peak = parse_log(os.path.join(arguments.workdir, case.name, "run.log"))["summary"]
            print(f"pass {case.name} (ready queue peak {peak['ready_peak'] if peak else '?'})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
