#!/usr/bin/env python3
# ============================================================================
# compare_frames.py
# Output frames and host session of two runs compared
# ============================================================================

import argparse
import sys

# frame bits by the code identifier in header bits 42 and 43
FRAME_BITS = {0: 1984, 1: 1792}


class RunFile:
    def __init__(self, path):
        self.path = path
        self.frames = []
        self.stimulus = None
        self.digests = {}
        self.host = []
        self.irq = []
        self.end = None
        self.errors = []
        self.run_errors = []
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.errors.append(f"{path}: {error.strerror}")
            return
        for number, line in enumerate(lines, 1):
            if not line or line.startswith("#"):
                continue
            words = line.split()
            try:
                if words[0] == "frame" and len(words) == 6:
                    bits = words[5]
                    code = (int(bits, 16) >> (len(bits) * 4 - 44)) & 0x3 if len(bits) >= 11 else -1
                    if len(bits) != FRAME_BITS.get(code, 1984) // 4:
                        raise ValueError
                    self.frames.append({"index": int(words[1]), "first_bit_ps": int(words[2]),
                                        "seq": int(words[3]), "crc_ok": int(words[4]), "bits": bits})
                elif words[0] == "stimulus" and len(words) == 4:
                    self.stimulus = (words[1], int(words[2]), int(words[3]))
                elif words[0] in ("pins", "hyperram") and len(words) == 3:
                    int(words[1], 16)
                    self.digests[words[0]] = (words[1], int(words[2]))
                elif words[0] == "host" and len(words) == 5 and words[2] in ("read", "write"):
                    self.host.append((int(words[1]), words[2], int(words[3], 16), int(words[4], 16)))
                elif words[0] == "irq" and len(words) == 3 and words[2] in ("0", "1"):
                    self.irq.append((int(words[1]), int(words[2])))
                elif words[0] == "error" and len(words) > 1:
                    self.run_errors.append(line[6:160])
                elif words[0] == "end" and len(words) == 2 and self.end is None:
                    self.end = words[1]
                else:
                    raise ValueError
            except (ValueError, IndexError):
                self.errors.append(f"{path}:{number}: unparsed line '{line[:60]}'")
        for position, frame in enumerate(self.frames):
            if frame["index"] != position:
                self.errors.append(f"{path}: frame {frame['index']} out of order")
                break
        if self.end is None:
            self.errors.append(f"{path}: no end line, so the run did not finish")
        elif self.end != "complete":
            self.errors.append(f"{path}: run {self.end}")
        if self.stimulus is None:
            self.errors.append(f"{path}: no stimulus line")
        for name in ("pins", "hyperram"):
            if name not in self.digests:
                self.errors.append(f"{path}: no {name} line")


def first_difference(left, right):
    for digit, (a, b) in enumerate(zip(left, right)):
        if a != b:
            mask = int(a, 16) ^ int(b, 16)
            return digit * 4 + (4 - mask.bit_length())
    return -1


def main():
    parser = argparse.ArgumentParser(description="compare the output frames of two runs")
    parser.add_argument("reference", help="frame file of the RTL run")
    parser.add_argument("candidate", help="frame file of the netlist run")
    parser.add_argument("--frames", type=int, default=0, help="frames expected, 0 for the whole trace")
    parser.add_argument("--quiet", action="store_true", help="summary line only")
    arguments = parser.parse_args()

    passed = failed = 0
    messages = []

    def result(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            messages.append("FAIL " + text)

    reference = RunFile(arguments.reference)
    candidate = RunFile(arguments.candidate)
    for run in (reference, candidate):
        result(not run.errors, f"{run.path} is not a finished run: " + "; ".join(run.errors[:3]))
        result(not run.run_errors, f"{run.path}: {len(run.run_errors)} run errors, the first: "
                                   + (run.run_errors[0] if run.run_errors else ""))

    # same pin stimulus
    if reference.stimulus and candidate.stimulus:
        result(reference.stimulus == candidate.stimulus,
               f"stimulus differs: {reference.stimulus} against {candidate.stimulus}")

    # other output pins and HyperRAM transactions
    for name, what in (("pins", "other output pins"), ("hyperram", "HyperRAM transactions")):
        if name in reference.digests and name in candidate.digests:
            result(reference.digests[name] == candidate.digests[name],
                   f"{what} differ: {reference.digests[name]} against {candidate.digests[name]}")

    # irq_n, every level change in time
    if not any(level == 0 for _, level in reference.irq):
        result(False, f"{reference.path}: irq_n never asserted, so the pin was not compared")
    for index, (expected, actual) in enumerate(zip(reference.irq, candidate.irq)):
        if expected != actual:
            result(False, f"irq_n change {index} differs: netlist level {actual[1]} at {actual[0]} ps, "
                          f"RTL level {expected[1]} at {expected[0]} ps")
            break
    else:
        if len(candidate.irq) != len(reference.irq):
            result(False, f"{len(candidate.irq)} netlist irq_n changes against {len(reference.irq)} RTL changes")
        else:
            result(True, "irq_n changes")

    # host session, every access in time, address and value
    if len(candidate.host) != len(reference.host):
        result(False, f"{len(candidate.host)} netlist host accesses against {len(reference.host)} RTL accesses")
    for index, (expected, actual) in enumerate(zip(reference.host, candidate.host)):
        if expected != actual:
            result(False, f"host access {index} differs: netlist {actual[1]} 0x{actual[2]:03X} = 0x{actual[3]:08X} "
                          f"at {actual[0]} ps, RTL {expected[1]} 0x{expected[2]:03X} = 0x{expected[3]:08X} "
                          f"at {expected[0]} ps")
            break
    else:
        result(True, "host session")

    # frame count
    if not reference.frames:
        result(False, f"{reference.path} holds no output frame")
    if arguments.frames and len(reference.frames) != arguments.frames:
        result(False, f"{reference.path} holds {len(reference.frames)} frames, {arguments.frames} expected")
    if len(candidate.frames) != len(reference.frames):
        result(False, f"{len(candidate.frames)} netlist frames against {len(reference.frames)} RTL frames")

    # every frame's bits and first-bit time
    for index, expected in enumerate(reference.frames):
        where = f"frame {index} (seq {expected['seq']})"
        if index >= len(candidate.frames):
            result(False, f"{where}: missing from the netlist run")
            continue
        actual = candidate.frames[index]
        problems = []
        if actual["first_bit_ps"] != expected["first_bit_ps"]:
            problems.append(f"first bit at {actual['first_bit_ps']} ps, RTL {expected['first_bit_ps']} ps")
        if actual["bits"] != expected["bits"]:
            problems.append(f"bits differ from bit {first_difference(actual['bits'], expected['bits'])}")
        if not expected["crc_ok"] or not actual["crc_ok"]:
            problems.append(f"CRC error (RTL {expected['crc_ok']}, netlist {actual['crc_ok']})")
        result(not problems, where + ": " + ", ".join(problems))
    for index in range(len(reference.frames), len(candidate.frames)):
        result(False, f"frame {index} (seq {candidate.frames[index]['seq']}): only in the netlist run")

    if not arguments.quiet:
        for message in messages[:20]:
            print(message)
        if len(messages) > 20:
            print(f"... {len(messages) - 20} more")
        if reference.frames:
            print(f"compared {len(reference.frames)} frames, seq {reference.frames[0]['seq']} to "
                  f"{reference.frames[-1]['seq']}, {len(reference.host)} host accesses and "
                  f"{len(reference.irq)} irq_n changes ({sum(1 for _, level in reference.irq if level == 0)} "
                  f"assertions)")
    print(f"compare: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
