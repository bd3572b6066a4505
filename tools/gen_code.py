#!/usr/bin/env python3
# ============================================================================
# gen_code.py
# Rate-5/6 base matrix search and code table writer
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROWS = 4
COLS = 24
INFO_COLUMNS = 20
Z = 96
ROW_WEIGHT = 20

SEED = 5611
SEARCH_STEPS = 4000

# Weight-3 information columns and the row each one misses
MISSING_ROWS = [0, 0, 1, 1, 2, 2, 2, 3, 3]
FIRST_WEIGHT3_COLUMN = INFO_COLUMNS - len(MISSING_ROWS)


class CodeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Base matrix layout
# ----------------------------------------------------------------------------

def info_support():
    support = []
    for column in range(INFO_COLUMNS):
        if column < FIRST_WEIGHT3_COLUMN:
            support.append(list(range(ROWS)))
        else:
            missing = MISSING_ROWS[column - FIRST_WEIGHT3_COLUMN]
            support.append([r for r in range(ROWS) if r != missing])
    return support


def place_parity(shift, x):
    for r, s in enumerate([x, -1, 0, x]):
        shift[r][20] = s
    for r in range(ROWS):
        for c in (21, 22, 23):
            shift[r][c] = -1
    for c, (r0, r1) in zip((21, 22, 23), ((0, 1), (1, 2), (2, 3))):
        shift[r0][c] = 0
        shift[r1][c] = 0


# ----------------------------------------------------------------------------
# Cycle counting
# ----------------------------------------------------------------------------

def four_cycles(shift):
    found = []
    for a in range(ROWS):
        for b in range(a + 1, ROWS):
            for j in range(COLS):
                for k in range(j + 1, COLS):
                    entries = (shift[a][j], shift[b][j], shift[b][k], shift[a][k])
                    if -1 in entries:
                        continue
                    if (entries[0] - entries[1] + entries[2] - entries[3]) % Z == 0:
                        found.append((a, b, j, k))
    return found


def difference_lists(shift):
    diff = {}
    for a in range(ROWS):
        for b in range(ROWS):
            if a == b:
                continue
            diff[(a, b)] = [(j, (shift[a][j] - shift[b][j]) % Z)
                            for j in range(COLS)
                            if shift[a][j] >= 0 and shift[b][j] >= 0]
    return diff


def six_cycles(shift):
    # Count base 6-cycles a-j-b-k-c-l-a whose shift sum is zero mod Z, one
    # orientation per row triple. Only valid on a matrix without 4-cycles.
    diff = difference_lists(shift)
    total = 0
    for a, b, c in ((0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3)):
        by_value = {}
        for l, v in diff[(c, a)]:
            by_value.setdefault(v, []).append(l)
        for j, u in diff[(a, b)]:
            for k, v in diff[(b, c)]:
                if j == k:
                    continue
                for l in by_value.get((-u - v) % Z, ()):
                    if l != j and l != k:
                        total += 1
    return total


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def search(seed, steps):
    rng = random.Random(seed)
    support = info_support()
    shift = [[-1] * COLS for _ in range(ROWS)]
    x = 1 + rng.randrange(Z - 1)
    place_parity(shift, x)

    # 4-cycle free start, one entry at a time
    for column in range(INFO_COLUMNS):
        for r in support[column]:
            for _ in range(10000):
                shift[r][column] = rng.randrange(Z)
                if not four_cycles(shift):
                    break
            else:
                raise CodeError("no 4-cycle free start found")

    # Hill climb on the 6-cycle count, keeping the matrix 4-cycle free
    best = six_cycles(shift)
    entries = [(r, c) for c in range(INFO_COLUMNS) for r in support[c]]
    for _ in range(steps):
        if best == 0:
            break
        r, c = entries[rng.randrange(len(entries))]
        old = shift[r][c]
        shift[r][c] = rng.randrange(Z)
        if four_cycles(shift):
            shift[r][c] = old
            continue
        count = six_cycles(shift)
        if count <= best:
            best = count
        else:
            shift[r][c] = old
    return shift, x, best


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def rotate(block, s):
    # (P^s v)[i] = v[(i + s) mod Z]
    return [block[(i + s) % Z] for i in range(Z)]


def add(*blocks):
    return [sum(bits) & 1 for bits in zip(*blocks)]


def encode(shift, x, info):
    blocks = [info[c * Z:(c + 1) * Z] for c in range(INFO_COLUMNS)]
    lam = []
    for r in range(ROWS):
        acc = [0] * Z
        for c in range(INFO_COLUMNS):
            if shift[r][c] >= 0:
                acc = add(acc, rotate(blocks[c], shift[r][c]))
        lam.append(acc)
    p0 = add(*lam)
    p1 = add(lam[0], rotate(p0, x))
    p2 = add(lam[1], p1)
    p3 = add(lam[2], p0, p2)
    return info + p0 + p1 + p2 + p3


def syndrome_weight(shift, word):
    failed = 0
    for r in range(ROWS):
        for i in range(Z):
            parity = 0
            for c in range(COLS):
                if shift[r][c] >= 0:
                    parity ^= word[c * Z + (i + shift[r][c]) % Z]
            failed += parity
    return failed


def parity_rank(shift):
    rows = []
    for r in range(ROWS):
        for i in range(Z):
            bits = 0
            for p in range(ROWS):
                s = shift[r][INFO_COLUMNS + p]
                if s >= 0:
                    bits |= 1 << (p * Z + (i + s) % Z)
            rows.append(bits)
    rank = 0
    for bit in range(ROWS * Z):
        pivot = next((n for n in range(rank, len(rows)) if rows[n] >> bit & 1), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for n in range(len(rows)):
            if n != rank and rows[n] >> bit & 1:
                rows[n] ^= rows[rank]
        rank += 1
    return rank


def check(shift, x, seed):
    support = info_support()

    # parity structure
    expected = [[-1] * COLS for _ in range(ROWS)]
    place_parity(expected, x)
    for r in range(ROWS):
        for c in range(INFO_COLUMNS, COLS):
            if shift[r][c] != expected[r][c]:
                raise CodeError(f"parity entry ({r},{c}) is {shift[r][c]}, expected {expected[r][c]}")
    if not 1 <= x < Z:
        raise CodeError(f"x = {x} must lie in 1..{Z - 1}")
    if parity_rank(shift) != ROWS * Z:
        raise CodeError("parity part is singular")

    # weights
    for r in range(ROWS):
        weight = sum(1 for c in range(COLS) if shift[r][c] >= 0)
        if weight != ROW_WEIGHT:
            raise CodeError(f"row {r} has weight {weight}")
    for c in range(INFO_COLUMNS):
        present = [r for r in range(ROWS) if shift[r][c] >= 0]
        if present != support[c]:
            raise CodeError(f"column {c} has rows {present}, expected {support[c]}")
    for r in range(ROWS):
        for c in range(COLS):
            if not -1 <= shift[r][c] < Z:
                raise CodeError(f"entry ({r},{c}) = {shift[r][c]} out of range")

    # 4-cycles
    cycles = four_cycles(shift)
    if cycles:
        raise CodeError(f"4-cycles at rows/columns {cycles[:4]}")

    # encoder against H
    rng = random.Random(seed + 1)
    for trial in range(8):
        info = [rng.randrange(2) for _ in range(INFO_COLUMNS * Z)]
        if trial == 0:
            info = [0] * (INFO_COLUMNS * Z)
            info[0] = 1
        word = encode(shift, x, info)
        if syndrome_weight(shift, word) != 0:
            raise CodeError("encoded word fails the parity checks")


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def row_lists(shift):
    columns = [[c for c in range(COLS) if shift[r][c] >= 0] for r in range(ROWS)]
    shifts = [[shift[r][c] for c in columns[r]] for r in range(ROWS)]
    return columns, shifts


def sv_table(rows, indent):
    # Entry (r, k) lies at bits 8 (r * len(row) + k) upwards, so the listing
    # runs from the last entry to the first.
    lines = []
    for r in reversed(range(len(rows))):
        body = ", ".join(f"8'd{v & 0xFF:<3d}" for v in reversed(rows[r]))
        tail = "," if r > 0 else ""
        lines.append(f"{indent}{body.rstrip()}{tail}")
    return "{\n" + "\n".join(lines) + "\n" + indent[:-2] + "}"


def write_header(path, shift, x, girth, six):
    lines = [
        "// ============================================================================",
        "// code_r56.h",
        "// Rate-5/6 base matrix, generated by tools/gen_code.py, do not edit",
        "// ============================================================================",
        "",
        "#pragma once",
        "",
        "namespace code_r56 {",
        "",
        f"constexpr int ROWS = {ROWS};",
        f"constexpr int COLS = {COLS};",
        f"constexpr int Z = {Z};",
        f"constexpr int X_SHIFT = {x};",
        f"constexpr int ROW_WEIGHT = {ROW_WEIGHT};",
        f"constexpr int SEED = {SEED};",
        f"constexpr int GIRTH = {girth};",
        f"constexpr int BASE_SIX_CYCLES = {six};",
        "",
        "// SHIFT[r][c], -1 for the zero block",
        "constexpr int SHIFT[ROWS][COLS] = {",
    ]
    for r in range(ROWS):
        body = ", ".join(f"{v:3d}" for v in shift[r])
        lines.append(f"    {{{body}}}{',' if r + 1 < ROWS else ''}")
    lines += ["};", "", "}  // namespace code_r56", ""]
    path.write_text("\n".join(lines))


def write_package(path, shift, x):
    columns, shifts = row_lists(shift)
    text = f"""// ============================================================================
// code_r56_pkg.sv
// Rate-5/6 base matrix, generated by tools/gen_code.py, do not edit
// ============================================================================

package code_r56_pkg;

  localparam int ROWS = {ROWS};
  localparam int COLS = {COLS};
  localparam int Z = {Z};
  localparam int X_SHIFT = {x};
  localparam int ROW_WEIGHT = {ROW_WEIGHT};

  // The tables are packed vectors of 8-bit entries read through functions,
  // because Icarus rejects unpacked array parameters.

  // shift(r, c), 8'd255 (-1) for the zero block
  localparam logic [8*ROWS*COLS-1:0] SHIFT_TABLE = {sv_table(shift, '    ')};

  // per row, the columns in ascending order and their shifts
  localparam logic [8*ROWS*ROW_WEIGHT-1:0] ROW_COLUMN_TABLE = {sv_table(columns, '    ')};
  localparam logic [8*ROWS*ROW_WEIGHT-1:0] ROW_SHIFT_TABLE = {sv_table(shifts, '    ')};

  function automatic int shift(input int row, input int column);
    return int'($signed(SHIFT_TABLE[8*(row*COLS + column) +: 8]));
  endfunction

  function automatic int row_column(input int row, input int position);
    return int'(ROW_COLUMN_TABLE[8*(row*ROW_WEIGHT + position) +: 8]);
  endfunction

  function automatic int row_shift(input int row, input int position);
    return int'(ROW_SHIFT_TABLE[8*(row*ROW_WEIGHT + position) +: 8]);
  endfunction

endpackage
"""
    path.write_text(text)


def read_header(path):
    shift = []
    x = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("constexpr int X_SHIFT"):
            x = int(line.split("=")[1].strip(" ;"))
        elif line.startswith("{") and line.endswith(("},", "}")):
            shift.append([int(v) for v in line.strip("{},").split(",")])
    if x is None or len(shift) != ROWS:
        raise CodeError(f"{path}: could not read the matrix")
    return shift, x


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="rate-5/6 code generator")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--check", type=Path, metavar="HEADER",
                        help="only check an existing code_r56.h")
    args = parser.parse_args()

    try:
        if args.check:
            shift, x = read_header(args.check)
            check(shift, x, SEED)
            print(f"{args.check}: parity structure, weights, encoder and 4-cycle rule hold, "
                  f"{six_cycles(shift)} base 6-cycles")
            return 0

        shift, x, six = search(SEED, SEARCH_STEPS)
        check(shift, x, SEED)
    except CodeError as error:
        print(f"gen_code.py: {error}", file=sys.stderr)
        return 1

    girth = 6 if six else 8
    header = args.root / "model" / "src" / "code_r56.h"
    package = args.root / "rtl" / "decoder" / "code_r56_pkg.sv"
    header.parent.mkdir(parents=True, exist_ok=True)
    package.parent.mkdir(parents=True, exist_ok=True)
    write_header(header, shift, x, girth, six)
    write_package(package, shift, x)
    note = "no 6-cycles, girth at least 8" if six == 0 else f"{six} base 6-cycles, girth 6"
    print(f"seed {SEED}, x = {x}, no 4-cycles, {note}")
    print(f"wrote {header}")
    print(f"wrote {package}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
