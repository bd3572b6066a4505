#!/usr/bin/env python3
# ============================================================================
# plant_frame_fault.py
# Copy of a run file with one value changed
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="write a copy of a run file with one planted fault")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--frame", type=int, help="frame index to change, with --bit or --time-ps")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--bit", type=int, help="frame bit to invert, 0 is the first bit sent")
    group.add_argument("--time-ps", type=int, help="picoseconds added to the first-bit time")
    group.add_argument("--host-read", type=int, help="host read, counted from 0, whose value gets bit 0 inverted")
    group.add_argument("--digest", choices=("pins", "hyperram"), help="digest line whose hash gets bit 0 inverted")
    group.add_argument("--irq-change", type=int, help="irq_n change, counted from 0, moved 1 ps later")
    arguments = parser.parse_args()
    if (arguments.bit is not None or arguments.time_ps is not None) and arguments.frame is None:
        parser.error("--bit and --time-ps need --frame")

    try:
        with open(arguments.source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"plant: {arguments.source}: {error.strerror}")
        return 1

    changed = False
    reads = 0
    for number, line in enumerate(lines):
        words = line.split()
        if arguments.host_read is not None:
            if len(words) != 5 or words[0] != "host" or words[2] != "read":
                continue
            if reads < arguments.host_read:
                reads += 1
                continue
            words[4] = f"0x{int(words[4], 16) ^ 1:08X}"
        elif arguments.irq_change is not None:
            if len(words) != 3 or words[0] != "irq":
                continue
            if reads < arguments.irq_change:
                reads += 1
                continue
            words[1] = str(int(words[1]) + 1)
        elif arguments.digest is not None:
            if len(words) != 3 or words[0] != arguments.digest:
                continue
            words[1] = f"{int(words[1], 16) ^ 1:016x}"
        else:
            if len(words) != 6 or words[0] != "frame" or words[1] != str(arguments.frame):
                continue
            if arguments.bit is not None:
                digits = list(words[5])
                digit = arguments.bit // 4
                digits[digit] = format(int(digits[digit], 16) ^ (8 >> arguments.bit % 4), "x")
                words[5] = "".join(digits)
            else:
                words[2] = str(int(words[2]) + arguments.time_ps)
        lines[number] = " ".join(words)
        changed = True
        break

    if not changed:
        print(f"plant: nothing to change in {arguments.source}")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
