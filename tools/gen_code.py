#!/usr/bin/env python3
# ============================================================================
# gen_code.py
# Base matrix search and code table writer
# ============================================================================

import argparse
import itertools
import random
import sys
from pathlib import Path

Z = 96
COLS = 24

# Decoder loop latency, last read address to first write-back address
LOOP_LATENCY = 10

# Stop decision after a layer's last read, and the write-back commit stage
STOP_DECISION_LATENCY = 15
WRITE_COMMIT_STAGE = 8


class CodeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Code descriptions
# ----------------------------------------------------------------------------

class Code:
    def __init__(self, name, title, rows, info_columns, middle_row, seed, steps,
                 info_weights, row_info_counts, order_search):
        self.name = name
        self.title = title
        self.rows = rows
        self.info_columns = info_columns
        self.middle_row = middle_row
        self.seed = seed
        self.steps = steps
        self.info_weights = info_weights
        self.row_info_counts = row_info_counts
        self.order_search = order_search

    def row_weights(self):
        weights = []
        for r in range(self.rows):
            parity = 2 + (1 if r == self.middle_row else 0)
            weights.append(self.row_info_counts[r] + parity)
        return weights


# Rate 5/6: weight-3 information columns and the row each one misses
R56_MISSING_ROWS = [0, 0, 1, 1, 2, 2, 2, 3, 3]

R56 = Code("r56", "Rate-5/6", rows=4, info_columns=20, middle_row=2, seed=5611, steps=4000,
           info_weights=None, row_info_counts=[18, 18, 17, 18], order_search=False)

# Rate 3/4: seven information columns of weight 6 and eleven of weight 3
R34 = Code("r34", "Rate-3/4", rows=6, info_columns=18, middle_row=3, seed=3407, steps=3000,
           info_weights=[6] * 7 + [3] * 11, row_info_counts=[13, 13, 12, 12, 12, 13],
           order_search=True)


def r56_support(code):
    first_weight3 = code.info_columns - len(R56_MISSING_ROWS)
    support = []
    for column in range(code.info_columns):
        if column < first_weight3:
            support.append(list(range(code.rows)))
        else:
            missing = R56_MISSING_ROWS[column - first_weight3]
            support.append([r for r in range(code.rows) if r != missing])
    return support


def r34_support(code, rng):
    # weight-3 columns spread so that every row reaches its information count
    for _ in range(20000):
        need = [count - sum(1 for w in code.info_weights if w == code.rows)
                for count in code.row_info_counts]
        support = []
        ok = True
        for weight in code.info_weights:
            if weight == code.rows:
                support.append(list(range(code.rows)))
                continue
            candidates = [r for r in range(code.rows) if need[r] > 0]
            if len(candidates) < weight:
                ok = False
                break
            candidates.sort(key=lambda r: (-need[r], rng.random()))
            rows = sorted(candidates[:weight])
            for r in rows:
                need[r] -= 1
            support.append(rows)
        if ok and not any(need):
            return support
    raise CodeError(f"{code.name}: no column support meets the row counts")


# ----------------------------------------------------------------------------
# Base matrix layout
# ----------------------------------------------------------------------------

def place_parity(shift, x, code):
    # weight-3 column x, 0, x and a dual diagonal of shift 0
    first = code.info_columns
    for r in range(code.rows):
        shift[r][first] = -1
    shift[0][first] = x
    shift[code.middle_row][first] = 0
    shift[code.rows - 1][first] = x
    for r in range(code.rows):
        for c in range(first + 1, COLS):
            shift[r][c] = -1
    for k, c in enumerate(range(first + 1, COLS)):
        shift[k][c] = 0
        shift[k + 1][c] = 0


# ----------------------------------------------------------------------------
# Cycle counting
# ----------------------------------------------------------------------------

def four_cycles(shift):
    rows = len(shift)
    found = []
    for a in range(rows):
        for b in range(a + 1, rows):
            for j in range(COLS):
                for k in range(j + 1, COLS):
                    entries = (shift[a][j], shift[b][j], shift[b][k], shift[a][k])
                    if -1 in entries:
                        continue
                    if (entries[0] - entries[1] + entries[2] - entries[3]) % Z == 0:
                        found.append((a, b, j, k))
    return found


def difference_lists(shift):
    rows = len(shift)
    diff = {}
    for a in range(rows):
        for b in range(rows):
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
    for a, b, c in itertools.combinations(range(len(shift)), 3):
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

def search(code):
    rng = random.Random(code.seed)
    support = r56_support(code) if code is R56 else r34_support(code, rng)
    shift = [[-1] * COLS for _ in range(code.rows)]
    x = 1 + rng.randrange(Z - 1)
    place_parity(shift, x, code)

    # 4-cycle free start, one entry at a time
    for column in range(code.info_columns):
        for r in support[column]:
            for _ in range(10000):
                shift[r][column] = rng.randrange(Z)
                if not four_cycles(shift):
                    break
            else:
                raise CodeError(f"{code.name}: no 4-cycle free start found")

    # Hill climb on the 6-cycle count, keeping the matrix 4-cycle free
    best = six_cycles(shift)
    entries = [(r, c) for c in range(code.info_columns) for r in support[c]]
    for _ in range(code.steps):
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
# Engine order and stalls
# ----------------------------------------------------------------------------

def ascending_order(shift):
    return [[c for c in range(COLS) if shift[r][c] >= 0] for r in range(len(shift))]


def stalls(shift, order):
    # A layer's read of column c must follow the write-back of c by the
    # nearest earlier layer that holds it. Layers in between take at least
    # their own weight in read cycles.
    rows = len(shift)
    weights = [len(order[r]) for r in range(rows)]
    table = []
    for r in range(rows):
        following = (r + 1) % rows
        worst = 0
        for p, col in enumerate(order[following]):
            for k in range(1, rows + 1):
                writer = (following - k) % rows
                if shift[writer][col] >= 0:
                    break
            between = sum(weights[(following - j) % rows] for j in range(1, k))
            need = LOOP_LATENCY + order[writer].index(col) - p - between
            worst = max(worst, need)
        table.append(worst)
    return table


def search_order(shift, seed, limit):
    # Local search over each layer's column order for the smallest largest
    # stall, swapping two positions of one layer at a time.
    rng = random.Random(seed + 2)
    order = ascending_order(shift)

    def cost(table):
        return (max(table), sum(max(0, s - limit) for s in table), sum(table))

    best = cost(stalls(shift, order))
    for _ in range(40000):
        if best[0] <= limit - 1:
            break
        r = rng.randrange(len(order))
        i, j = rng.sample(range(len(order[r])), 2)
        order[r][i], order[r][j] = order[r][j], order[r][i]
        trial = cost(stalls(shift, order))
        if trial <= best:
            best = trial
        else:
            order[r][i], order[r][j] = order[r][j], order[r][i]
    return order


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def rotate(block, s):
    # (P^s v)[i] = v[(i + s) mod Z]
    return [block[(i + s) % Z] for i in range(Z)]


def add(*blocks):
    return [sum(bits) & 1 for bits in zip(*blocks)]


def encode(shift, x, info, code):
    blocks = [info[c * Z:(c + 1) * Z] for c in range(code.info_columns)]
    lam = []
    for r in range(code.rows):
        acc = [0] * Z
        for c in range(code.info_columns):
            if shift[r][c] >= 0:
                acc = add(acc, rotate(blocks[c], shift[r][c]))
        lam.append(acc)
    parity = [add(*lam)]
    parity.append(add(lam[0], rotate(parity[0], x)))
    for r in range(1, code.rows - 1):
        following = add(lam[r], parity[r])
        if r == code.middle_row:
            following = add(following, parity[0])
        parity.append(following)
    return info + [bit for block in parity for bit in block]


def syndrome_weight(shift, word):
    failed = 0
    for r in range(len(shift)):
        for i in range(Z):
            parity = 0
            for c in range(COLS):
                if shift[r][c] >= 0:
                    parity ^= word[c * Z + (i + shift[r][c]) % Z]
            failed += parity
    return failed


def parity_rank(shift, code):
    rows = []
    for r in range(code.rows):
        for i in range(Z):
            bits = 0
            for p in range(code.rows):
                s = shift[r][code.info_columns + p]
                if s >= 0:
                    bits |= 1 << (p * Z + (i + s) % Z)
            rows.append(bits)
    rank = 0
    for bit in range(code.rows * Z):
        pivot = next((n for n in range(rank, len(rows)) if rows[n] >> bit & 1), None)
        if pivot is None:
            continue
        rows[rank], rows[pivot] = rows[pivot], rows[rank]
        for n in range(len(rows)):
            if n != rank and rows[n] >> bit & 1:
                rows[n] ^= rows[rank]
        rank += 1
    return rank


def check(shift, x, code):
    if len(shift) != code.rows or any(len(row) != COLS for row in shift):
        raise CodeError(f"matrix is not {code.rows} x {COLS}")

    # parity structure
    expected = [[-1] * COLS for _ in range(code.rows)]
    place_parity(expected, x, code)
    for r in range(code.rows):
        for c in range(code.info_columns, COLS):
            if shift[r][c] != expected[r][c]:
                raise CodeError(f"parity entry ({r},{c}) is {shift[r][c]}, expected {expected[r][c]}")
    if not 1 <= x < Z:
        raise CodeError(f"x = {x} must lie in 1..{Z - 1}")
    if parity_rank(shift, code) != code.rows * Z:
        raise CodeError("parity part is singular")

    # weights
    weights = code.row_weights()
    for r in range(code.rows):
        weight = sum(1 for c in range(COLS) if shift[r][c] >= 0)
        if weight != weights[r]:
            raise CodeError(f"row {r} has weight {weight}, expected {weights[r]}")
    if code is R56:
        support = r56_support(code)
        for c in range(code.info_columns):
            present = [r for r in range(code.rows) if shift[r][c] >= 0]
            if present != support[c]:
                raise CodeError(f"column {c} has rows {present}, expected {support[c]}")
    else:
        found = sorted((sum(1 for r in range(code.rows) if shift[r][c] >= 0)
                        for c in range(code.info_columns)), reverse=True)
        if found != sorted(code.info_weights, reverse=True):
            raise CodeError(f"information column weights {found}, expected {code.info_weights}")
    for r in range(code.rows):
        for c in range(COLS):
            if not -1 <= shift[r][c] < Z:
                raise CodeError(f"entry ({r},{c}) = {shift[r][c]} out of range")

    # 4-cycles
    cycles = four_cycles(shift)
    if cycles:
        raise CodeError(f"4-cycles at rows/columns {cycles[:4]}")

    # encoder against H
    rng = random.Random(code.seed + 1)
    for trial in range(8):
        info = [rng.randrange(2) for _ in range(code.info_columns * Z)]
        if trial == 0:
            info = [0] * (code.info_columns * Z)
            info[0] = 1
        word = encode(shift, x, info, code)
        if syndrome_weight(shift, word) != 0:
            raise CodeError("encoded word fails the parity checks")


def check_order(shift, order):
    for r in range(len(shift)):
        present = sorted(c for c in range(COLS) if shift[r][c] >= 0)
        if sorted(order[r]) != present:
            raise CodeError(f"engine order of row {r} is not a permutation of its columns")


def check_engine(tables):
    # Two jobs of any codes can share the engine, so every stall of either
    # code must be covered by the shortest phase of either code.
    shortest = min(len(row) for _, order, _ in tables for row in order)
    for name, order, table in tables:
        for r, s in enumerate(table):
            if s > shortest:
                raise CodeError(f"{name}: stall {s} after layer {r} exceeds the shortest "
                                f"phase of {shortest} cycles")

        # A job starts layer 0 of its next iteration before its stop
        # decision is known, so that layer's write-back must not be committed
        # before the decision has reached the context.
        last = len(order) - 1
        floor = STOP_DECISION_LATENCY - WRITE_COMMIT_STAGE + len(order[last]) - len(order[0])
        if table[last] < floor:
            raise CodeError(f"{name}: stall {table[last]} from layer {last} to layer 0 is below "
                            f"the speculative-start floor of {floor} cycles")
    return shortest


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def sv_table(rows, indent):
    # Entry (r, k) lies at bits 8 (r * len(row) + k) upwards, so the listing
    # runs from the last entry to the first.
    lines = []
    for r in reversed(range(len(rows))):
        body = ", ".join(f"8'd{v & 0xFF:<3d}" for v in reversed(rows[r]))
        tail = "," if r > 0 else ""
        lines.append(f"{indent}{body.rstrip()}{tail}")
    return "{\n" + "\n".join(lines) + "\n" + indent[:-2] + "}"


def banner(name, title):
    return [
        "// ============================================================================",
        f"// {name}",
        f"// {title} base matrix, generated by tools/gen_code.py, do not edit",
        "// ============================================================================",
        "",
    ]


def write_header_r56(path, shift, x, girth, six):
    code = R56
    lines = banner("code_r56.h", code.title) + [
        "#pragma once",
        "",
        "namespace code_r56 {",
        "",
        f"constexpr int ROWS = {code.rows};",
        f"constexpr int COLS = {COLS};",
        f"constexpr int Z = {Z};",
        f"constexpr int X_SHIFT = {x};",
        f"constexpr int ROW_WEIGHT = {code.row_weights()[0]};",
        f"constexpr int SEED = {code.seed};",
        f"constexpr int GIRTH = {girth};",
        f"constexpr int BASE_SIX_CYCLES = {six};",
        "",
        "// SHIFT[r][c], -1 for the zero block",
        "constexpr int SHIFT[ROWS][COLS] = {",
    ]
    for r in range(code.rows):
        body = ", ".join(f"{v:3d}" for v in shift[r])
        lines.append(f"    {{{body}}}{',' if r + 1 < code.rows else ''}")
    lines += ["};", "", "}  // namespace code_r56", ""]
    path.write_text("\n".join(lines))


def write_header_r34(path, shift, x, order, stall, girth, six):
    code = R34
    weights = code.row_weights()
    widest = max(weights)
    lines = banner("code_r34.h", code.title) + [
        "#pragma once",
        "",
        "namespace code_r34 {",
        "",
        f"constexpr int ROWS = {code.rows};",
        f"constexpr int COLS = {COLS};",
        f"constexpr int Z = {Z};",
        f"constexpr int X_SHIFT = {x};",
        f"constexpr int INFO_COLUMNS = {code.info_columns};",
        f"constexpr int MAX_ROW_WEIGHT = {widest};",
        f"constexpr int EDGES = {sum(weights)};",
        f"constexpr int SEED = {code.seed};",
        f"constexpr int GIRTH = {girth};",
        f"constexpr int BASE_SIX_CYCLES = {six};",
        "",
        f"constexpr int ROW_WEIGHTS[ROWS] = {{{', '.join(str(w) for w in weights)}}};",
        "",
        "// SHIFT[r][c], -1 for the zero block",
        "constexpr int SHIFT[ROWS][COLS] = {",
    ]
    for r in range(code.rows):
        body = ", ".join(f"{v:3d}" for v in shift[r])
        lines.append(f"    {{{body}}}{',' if r + 1 < code.rows else ''}")
    lines += [
        "};",
        "",
        "// ENGINE_ORDER[r][p], the decoder's column order per layer, -1 past the row weight",
        "constexpr int ENGINE_ORDER[ROWS][MAX_ROW_WEIGHT] = {",
    ]
    for r in range(code.rows):
        padded = order[r] + [-1] * (widest - len(order[r]))
        body = ", ".join(f"{v:3d}" for v in padded)
        lines.append(f"    {{{body}}}{',' if r + 1 < code.rows else ''}")
    lines += [
        "};",
        "",
        f"// STALL[r], cycles after layer r with a loop latency of {LOOP_LATENCY}",
        f"constexpr int STALL[ROWS] = {{{', '.join(str(s) for s in stall)}}};",
        "",
        "}  // namespace code_r34",
        "",
    ]
    path.write_text("\n".join(lines))


def write_package_r56(path, shift, x):
    code = R56
    weight = code.row_weights()[0]
    columns = ascending_order(shift)
    shifts = [[shift[r][c] for c in columns[r]] for r in range(code.rows)]
    text = f"""// ============================================================================
// code_r56_pkg.sv
// Rate-5/6 base matrix, generated by tools/gen_code.py, do not edit
// ============================================================================

package code_r56_pkg;

  localparam int ROWS = {code.rows};
  localparam int COLS = {COLS};
  localparam int Z = {Z};
  localparam int X_SHIFT = {x};
  localparam int ROW_WEIGHT = {weight};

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


def write_package_r34(path, shift, x, order):
    code = R34
    weights = code.row_weights()
    widest = max(weights)
    columns = [order[r] + [-1] * (widest - len(order[r])) for r in range(code.rows)]
    shifts = [[shift[r][c] for c in order[r]] + [-1] * (widest - len(order[r]))
              for r in range(code.rows)]
    text = f"""// ============================================================================
// code_r34_pkg.sv
// Rate-3/4 base matrix, generated by tools/gen_code.py, do not edit
// ============================================================================

package code_r34_pkg;

  localparam int ROWS = {code.rows};
  localparam int COLS = {COLS};
  localparam int Z = {Z};
  localparam int X_SHIFT = {x};
  localparam int INFO_COLUMNS = {code.info_columns};
  localparam int MAX_ROW_WEIGHT = {widest};
  localparam int EDGES = {sum(weights)};

  // The tables are packed vectors of 8-bit entries read through functions,
  // because Icarus rejects unpacked array parameters.

  // shift(r, c), 8'd255 (-1) for the zero block
  localparam logic [8*ROWS*COLS-1:0] SHIFT_TABLE = {sv_table(shift, '    ')};

  // row weights
  localparam logic [8*ROWS-1:0] ROW_WEIGHT_TABLE = {sv_table([weights], '    ')};

  // per row, the columns in the decoder's order and their shifts, 8'd255 past the weight
  localparam logic [8*ROWS*MAX_ROW_WEIGHT-1:0] ROW_COLUMN_TABLE = {sv_table(columns, '    ')};
  localparam logic [8*ROWS*MAX_ROW_WEIGHT-1:0] ROW_SHIFT_TABLE = {sv_table(shifts, '    ')};

  function automatic int shift(input int row, input int column);
    return int'($signed(SHIFT_TABLE[8*(row*COLS + column) +: 8]));
  endfunction

  function automatic int row_weight(input int row);
    return int'(ROW_WEIGHT_TABLE[8*row +: 8]);
  endfunction

  function automatic int row_column(input int row, input int position);
    return int'(ROW_COLUMN_TABLE[8*(row*MAX_ROW_WEIGHT + position) +: 8]);
  endfunction

  function automatic int row_shift(input int row, input int position);
    return int'(ROW_SHIFT_TABLE[8*(row*MAX_ROW_WEIGHT + position) +: 8]);
  endfunction

endpackage
"""
    path.write_text(text)


def read_header(path):
    shift, order = [], []
    x = None
    target = None
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("constexpr int X_SHIFT"):
            x = int(line.split("=")[1].strip(" ;"))
        elif line.startswith("constexpr int SHIFT"):
            target = shift
        elif line.startswith("constexpr int ENGINE_ORDER"):
            target = order
        elif line.startswith("{") and line.endswith(("},", "}")) and target is not None:
            target.append([int(v) for v in line.strip("{},").split(",")])
        elif line.startswith("};"):
            target = None
    code = R56 if len(shift) == R56.rows else R34 if len(shift) == R34.rows else None
    if x is None or code is None:
        raise CodeError(f"{path}: could not read the matrix")
    if code is R56:
        order = ascending_order(shift)
    else:
        order = [[c for c in row if c >= 0] for row in order]
        if len(order) != code.rows:
            raise CodeError(f"{path}: could not read the engine order")
    return code, shift, x, order


def header_path(root, code):
    return root / "model" / "src" / f"code_{code.name}.h"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_headers(paths, root):
    # each header is checked with the other code's committed tables, because
    # the engine condition spans both codes
    tables = {}
    for path in paths:
        code, shift, x, order = read_header(path)
        check(shift, x, code)
        check_order(shift, order)
        tables[code.name] = (path, shift, order)
    for code in (R56, R34):
        if code.name not in tables:
            _, shift, x, order = read_header(header_path(root, code))
            tables[code.name] = (header_path(root, code), shift, order)
    engine = [(str(path), order, stalls(shift, order)) for path, shift, order in tables.values()]
    shortest = check_engine(engine)
    for path in paths:
        name = next(n for n, (p, _, _) in tables.items() if p == path)
        _, shift, order = tables[name]
        print(f"{path}: parity structure, weights, encoder and 4-cycle rule hold, "
              f"{six_cycles(shift)} base 6-cycles, stalls {stalls(shift, order)} "
              f"within the shortest phase of {shortest}, speculative-start floor held")


def main():
    parser = argparse.ArgumentParser(description="LDPC code generator")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--check", type=Path, nargs="+", metavar="HEADER",
                        help="only check existing code headers")
    args = parser.parse_args()

    try:
        if args.check:
            check_headers(args.check, args.root)
            return 0

        results = {}
        for code in (R56, R34):
            shift, x, six = search(code)
            check(shift, x, code)
            if code.order_search:
                order = search_order(shift, code.seed, LOOP_LATENCY + 4)
            else:
                order = ascending_order(shift)
            check_order(shift, order)
            results[code.name] = (shift, x, six, order, stalls(shift, order))
        shortest = check_engine([(name, r[3], r[4]) for name, r in results.items()])
    except CodeError as error:
        print(f"gen_code.py: {error}", file=sys.stderr)
        return 1

    for code in (R56, R34):
        shift, x, six, order, stall = results[code.name]
        girth = 6 if six else 8
        header = header_path(args.root, code)
        package = args.root / "rtl" / "decoder" / f"code_{code.name}_pkg.sv"
        header.parent.mkdir(parents=True, exist_ok=True)
        package.parent.mkdir(parents=True, exist_ok=True)
        if code is R56:
            write_header_r56(header, shift, x, girth, six)
            write_package_r56(package, shift, x)
        else:
            write_header_r34(header, shift, x, order, stall, girth, six)
            write_package_r34(package, shift, x, order)
        note = "no 6-cycles, girth at least 8" if six == 0 else f"{six} base 6-cycles, girth 6"
        print(f"{code.title} seed {code.seed}, x = {x}, no 4-cycles, {note}, stalls {stall}")
        print(f"wrote {header}")
        print(f"wrote {package}")
    print(f"every stall within the shortest phase of {shortest} cycles, "
          f"speculative-start floor held on both codes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
