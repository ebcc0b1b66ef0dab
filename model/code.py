#!/usr/bin/env python3
import itertools
import pathlib
import re
import sys

import numpy as np

LAYERS = 8
PAIRS = 32
COLUMNS = 64
CIRCULANT = 128
SEED = 20261
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "rrg_code_pkg.sv"

# Layer sets of pairs 0 and 1 carry the turnaround rule by themselves
PAIR0_LAYERS = (0, 1, 2, 3)
PAIR1_LAYERS = (1, 2, 5, 6)

# Fixed shifts (layer, position, shift) so that the row select sees
# s mod 64 of 0 and 63 with both values of s[6]
FIXED_SHIFTS = ((2, 5, 64), (3, 9, 63), (5, 17, 127), (6, 26, 0))


class TableError(ValueError):
    pass


def shares_pair(cols, layer, pair):
    return cols[layer][pair] == cols[(layer + 1) % LAYERS][pair]


def step_shares_pair0(cols):
    return [bool(shares_pair(cols, layer, 0)) for layer in range(LAYERS)]


def column_layers(cols):
    layers = [[] for _ in range(COLUMNS)]
    for layer in range(LAYERS):
        for pair in range(PAIRS):
            layers[cols[layer][pair]].append(layer)
    return layers


def four_cycles(cols, shifts):
    shift_of = {}
    for layer in range(LAYERS):
        for pair in range(PAIRS):
            shift_of[(layer, cols[layer][pair])] = int(shifts[layer][pair])
    layers = column_layers(cols)
    found = []
    for c1, c2 in itertools.combinations(range(COLUMNS), 2):
        common = sorted(set(layers[c1]) & set(layers[c2]))
        for l1, l2 in itertools.combinations(common, 2):
            loop = (shift_of[(l1, c1)] - shift_of[(l1, c2)]
                    + shift_of[(l2, c2)] - shift_of[(l2, c1)])
            if loop % CIRCULANT == 0:
                found.append((c1, c2, l1, l2))
    return found


def check_table(cols, shifts):
    cols = np.asarray(cols)
    shifts = np.asarray(shifts)
    if cols.shape != (LAYERS, PAIRS) or shifts.shape != (LAYERS, PAIRS):
        raise TableError("shape rule: tables must be %d x %d" % (LAYERS, PAIRS))
    if np.any(shifts < 0) or np.any(shifts >= CIRCULANT):
        raise TableError("shift rule: every shift must be 0 to %d" % (CIRCULANT - 1))

    # Pair structure
    for pair in range(PAIRS):
        column = cols[:, pair]
        if np.any((column >> 1) != pair):
            raise TableError("pair rule: position %d must hold column %d or %d"
                             % (pair, 2 * pair, 2 * pair + 1))
        if np.count_nonzero(column == 2 * pair) != LAYERS // 2:
            raise TableError("pair rule: column %d must sit in exactly %d layers"
                             % (2 * pair, LAYERS // 2))

    # Turnaround rule
    for layer in range(LAYERS):
        if not (shares_pair(cols, layer, 0) or shares_pair(cols, layer, 1)):
            raise TableError("turnaround rule: layers %d and %d share neither "
                             "the pair 0 nor the pair 1 column"
                             % (layer, (layer + 1) % LAYERS))

    # Girth
    cycles = four_cycles(cols, shifts)
    if cycles:
        c1, c2, l1, l2 = cycles[0]
        raise TableError("4-cycle rule: columns %d and %d close a 4-cycle "
                         "through layers %d and %d (%d found)"
                         % (c1, c2, l1, l2, len(cycles)))


def layer_sets(rng):
    everything = set(range(LAYERS))
    partitions = []
    for subset in itertools.combinations(range(LAYERS), LAYERS // 2):
        if 0 in subset:
            partitions.append(subset)
    fixed = [PAIR0_LAYERS, tuple(sorted(everything - set(PAIR1_LAYERS)))]
    spare = [p for p in partitions if p not in fixed]
    chosen = [spare[k] for k in rng.permutation(len(spare))[:PAIRS - 2]]
    sets = [PAIR0_LAYERS, PAIR1_LAYERS]
    for subset in chosen:
        if rng.integers(2):
            subset = tuple(sorted(everything - set(subset)))
        sets.append(subset)
    return sets


def build_table(seed=SEED):
    rng = np.random.default_rng(seed)
    sets = layer_sets(rng)
    cols = np.zeros((LAYERS, PAIRS), dtype=int)
    for pair, subset in enumerate(sets):
        for layer in range(LAYERS):
            cols[layer][pair] = 2 * pair + (0 if layer in subset else 1)

    shifts = rng.integers(0, CIRCULANT, size=(LAYERS, PAIRS))
    fixed = set()
    for layer, pair, shift in FIXED_SHIFTS:
        shifts[layer][pair] = shift
        fixed.add((layer, pair))

    # Repair 4-cycles by drawing new shifts for a free circulant of each
    position = {}
    for layer in range(LAYERS):
        for pair in range(PAIRS):
            position[(layer, cols[layer][pair])] = pair
    for _ in range(10000):
        cycles = four_cycles(cols, shifts)
        if not cycles:
            break
        c1, c2, l1, l2 = cycles[rng.integers(len(cycles))]
        choices = [(l, position[(l, c)]) for l in (l1, l2) for c in (c1, c2)]
        choices = [choice for choice in choices if choice not in fixed]
        layer, pair = choices[rng.integers(len(choices))]
        shifts[layer][pair] = rng.integers(CIRCULANT)

    check_table(cols, shifts)
    return cols, shifts


def table_function(name, width, table):
    lines = [
        "  function automatic logic [%d:0] %s(input logic [2:0] layer, input logic [4:0] position);" % (width - 1, name),
        "    case ({layer, position})",
    ]
    for layer in range(LAYERS):
        for position in range(PAIRS):
            lines.append("      8'd%d: return %d'd%d;" % (PAIRS * layer + position, width, table[layer][position]))
    lines += [
        "      default: return '0;",
        "    endcase",
        "  endfunction",
    ]
    return "\n".join(lines)


def package_text(cols, shifts):
    mask = sum(1 << layer for layer, share in enumerate(step_shares_pair0(cols)) if share)
    return "\n".join([
        "// Generated by model/code.py from seed %d, do not edit." % SEED,
        "package rrg_code_pkg;",
        "",
        "  // COLUMN OF EACH CIRCULANT",
        "  // Item 32 x layer + position.",
        table_function("code_col", 6, cols),
        "",
        "  // SHIFT OF EACH CIRCULANT",
        table_function("code_shift", 7, shifts),
        "",
        "  // Bit L is set when layers L and L + 1 (mod 8) share the pair 0 column.",
        "  // The other steps share only the pair 1 column.",
        "  localparam logic [7:0] STEP_SHARES_PAIR0 = 8'b%s;" % format(mask, "08b"),
        "",
        "endpackage",
        "",
    ])


def parse_package(text):
    tables = []
    for name, width in (("code_col", 6), ("code_shift", 7)):
        match = re.search(r"function automatic logic \[%d:0\] %s\(.*?endfunction" % (width - 1, name), text, re.S)
        if not match:
            raise TableError("package has no %s" % name)
        items = re.findall(r"8'd(\d+): return %d'd(\d+);" % width, match.group(0))
        if len(items) != LAYERS * PAIRS or sorted(int(i) for i, _ in items) != list(range(LAYERS * PAIRS)):
            raise TableError("%s holds %d items" % (name, len(items)))
        values = [0] * (LAYERS * PAIRS)
        for item, value in items:
            values[int(item)] = int(value)
        tables.append(np.array(values, dtype=int).reshape(LAYERS, PAIRS))
    return tables[0], tables[1]


def load_table(path=PACKAGE):
    cols, shifts = parse_package(pathlib.Path(path).read_text())
    check_table(cols, shifts)
    return cols, shifts


def main():
    target = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else PACKAGE
    cols, shifts = build_table()
    target.write_text(package_text(cols, shifts))
    shares = step_shares_pair0(cols)
    for layer in range(LAYERS):
        pair = 0 if shares[layer] else 1
        print("step %d -> %d shares pair %d" % (layer, (layer + 1) % LAYERS, pair))
    print("wrote %s" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
