# Floralan-CCD code definition

import itertools
import os
import re

import numpy as np

Z = 64
LAYERS = 8
COLUMNS = 32
INFO_COLUMNS = 24
N = Z * COLUMNS
K = Z * INFO_COLUMNS
POSITIONS = 12
SEED = 20250611
SHIFT_ATTEMPTS = 24

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(MODEL_DIR)
BASE_MATRIX_PATH = os.path.join(MODEL_DIR, "base_matrix.txt")
GENERATED_BY = "python3 model/gen_cases.py"


def layer_info_counts():
    return [11] + [10] * (LAYERS - 1)


def parity_columns(layer):
    if layer == 0:
        return [INFO_COLUMNS]
    return [INFO_COLUMNS + layer - 1, INFO_COLUMNS + layer]


def independent_layer_sets(size):
    # Keep an information column out of two consecutive layers, so that
    # only the staircase parity columns link one layer to the next.
    sets = []
    for layers in itertools.combinations(range(LAYERS), size):
        if all(b - a > 1 for a, b in zip(layers, layers[1:])):
            sets.append(layers)
    return sets


def place_columns(rng):
    degrees = [4] * 9 + [3] * 15
    candidates = {4: independent_layer_sets(4), 3: independent_layer_sets(3)}
    target = layer_info_counts()

    def cost(choice):
        counts = [0] * LAYERS
        for layers in choice:
            for layer in layers:
                counts[layer] += 1
        repeats = len(choice) - len(set(choice))
        return sum(abs(c - t) for c, t in zip(counts, target)) * 100 + repeats

    # search for exact layer counts and few repeated layer sets
    fewest_repeats = max(0, 9 - len(candidates[4])) + max(0, 15 - len(candidates[3]))
    best = None
    for _ in range(12):
        choice = [candidates[d][rng.randint(len(candidates[d]))] for d in degrees]
        current = cost(choice)
        for _ in range(4000):
            column = rng.randint(len(degrees))
            options = candidates[degrees[column]]
            trial = list(choice)
            trial[column] = options[rng.randint(len(options))]
            trial_cost = cost(trial)
            if trial_cost <= current:
                choice, current = trial, trial_cost
            if current <= fewest_repeats:
                break
        if best is None or current < best[0]:
            best = (current, choice)
        if current <= fewest_repeats:
            break
    if best[0] >= 100:
        raise RuntimeError("no column placement meets the layer counts")
    return best[1]


def empty_matrix():
    return [[-1] * COLUMNS for _ in range(LAYERS)]


def forbidden_shifts(shift, layer, column):
    four = set()
    six = set()
    rows = [[c for c in range(COLUMNS) if shift[l][c] >= 0] for l in range(LAYERS)]
    for other in range(LAYERS):
        if other == layer or shift[other][column] < 0:
            continue

        # collect four-cycles through both layers
        for mate in rows[layer]:
            if mate != column and shift[other][mate] >= 0:
                four.add((shift[layer][mate] - shift[other][mate] + shift[other][column]) % Z)

        # collect six-cycles through a third layer
        for far in rows[other]:
            if far == column:
                continue
            for third in range(LAYERS):
                if third in (layer, other) or shift[third][far] < 0:
                    continue
                for mate in rows[layer]:
                    if mate in (column, far) or shift[third][mate] < 0:
                        continue
                    value = (shift[layer][mate] - shift[third][mate] + shift[third][far]
                             - shift[other][far] + shift[other][column])
                    six.add(value % Z)
    return four, six


def count_cycles(shift):
    rows = [[c for c in range(COLUMNS) if shift[l][c] >= 0] for l in range(LAYERS)]
    four = 0
    for l1, l2 in itertools.combinations(range(LAYERS), 2):
        common = [c for c in rows[l1] if shift[l2][c] >= 0]
        for c1, c2 in itertools.combinations(common, 2):
            if (shift[l1][c1] - shift[l1][c2] + shift[l2][c2] - shift[l2][c1]) % Z == 0:
                four += 1
    six = 0
    for a, b, c in itertools.permutations(range(LAYERS), 3):
        if not a < min(b, c) or b > c:
            continue
        for x in rows[a]:
            if shift[c][x] < 0:
                continue
            for y in rows[a]:
                if y == x or shift[b][y] < 0:
                    continue
                for z in rows[b]:
                    if z in (x, y) or shift[c][z] < 0:
                        continue
                    total = (shift[a][x] - shift[a][y] + shift[b][y] - shift[b][z]
                             + shift[c][z] - shift[c][x])
                    if total % Z == 0:
                        six += 1
    return four, six


def assign_shifts(placement, rng):
    shift = empty_matrix()
    for layer in range(LAYERS):
        for column in parity_columns(layer):
            shift[layer][column] = 0
    for column, layers in enumerate(placement):
        for layer in layers:
            shift[layer][column] = -2

    # choose shifts edge by edge, avoiding four-cycles always and six-cycles where possible
    pending = [(l, c) for l in range(LAYERS) for c in range(INFO_COLUMNS) if shift[l][c] == -2]
    order = rng.permutation(len(pending))
    for index in order:
        layer, column = pending[index]
        shift[layer][column] = -1
        four, six = forbidden_shifts(shift, layer, column)
        values = [int(v) for v in rng.permutation(Z)]
        clean = [v for v in values if v not in four and v not in six]
        allowed = clean or [v for v in values if v not in four]
        if not allowed:
            return None
        shift[layer][column] = allowed[0]
    for layer, column in pending:
        if shift[layer][column] < 0:
            shift[layer][column] = -1
    return shift


def generate_base_matrix(seed=SEED):
    rng = np.random.RandomState(seed)
    placement = place_columns(rng)

    # keep the attempt with the fewest six-cycles
    best = None
    for _ in range(SHIFT_ATTEMPTS):
        shift = assign_shifts(placement, rng)
        if shift is None:
            continue
        four, six = count_cycles(shift)
        if four == 0 and (best is None or six < best[0]):
            best = (six, shift)
        if best is not None and best[0] == 0:
            break
    if best is None:
        raise RuntimeError("no four-cycle-free shift assignment found")
    return best[1]


def column_degrees(shift):
    return [sum(1 for l in range(LAYERS) if shift[l][c] >= 0) for c in range(COLUMNS)]


def check_structure(shift):
    problems = []
    for layer in range(LAYERS):
        row = [c for c in range(COLUMNS) if shift[layer][c] >= 0]
        info = [c for c in row if c < INFO_COLUMNS]
        parity = [c for c in row if c >= INFO_COLUMNS]
        if len(row) != POSITIONS:
            problems.append(f"layer {layer} holds {len(row)} circulants")
        if len(info) != layer_info_counts()[layer]:
            problems.append(f"layer {layer} holds {len(info)} information circulants")
        if parity != parity_columns(layer):
            problems.append(f"layer {layer} parity columns {parity}")
        for column in parity:
            if shift[layer][column] != 0:
                problems.append(f"layer {layer} parity column {column} shift {shift[layer][column]}")
        for column in row:
            if not 0 <= shift[layer][column] < Z:
                problems.append(f"layer {layer} column {column} shift {shift[layer][column]}")
    degrees = column_degrees(shift)
    info_degrees = sorted(degrees[:INFO_COLUMNS])
    if info_degrees != [3] * 15 + [4] * 9:
        problems.append(f"information degrees {info_degrees}")
    if degrees[INFO_COLUMNS:] != [2] * 7 + [1]:
        problems.append(f"parity degrees {degrees[INFO_COLUMNS:]}")
    four, _ = count_cycles(shift)
    if four:
        problems.append(f"{four} four-cycles")
    return problems


def rotate(block, s):
    # row r takes bit (r + s) mod Z
    return np.roll(block, -s)


def encode(info_bits, shift):
    info = np.asarray(info_bits, dtype=np.uint8).reshape(INFO_COLUMNS, Z)
    parity = np.zeros((COLUMNS - INFO_COLUMNS, Z), dtype=np.uint8)
    previous = np.zeros(Z, dtype=np.uint8)
    for layer in range(LAYERS):
        syndrome = np.zeros(Z, dtype=np.uint8)
        for column in range(INFO_COLUMNS):
            if shift[layer][column] >= 0:
                syndrome ^= rotate(info[column], shift[layer][column])
        parity[layer] = syndrome ^ previous
        previous = parity[layer]
    return np.concatenate([info.reshape(-1), parity.reshape(-1)])


def syndrome(codeword, shift):
    blocks = np.asarray(codeword, dtype=np.uint8).reshape(COLUMNS, Z)
    result = np.zeros((LAYERS, Z), dtype=np.uint8)
    for layer in range(LAYERS):
        for column in range(COLUMNS):
            if shift[layer][column] >= 0:
                result[layer] ^= rotate(blocks[column], shift[layer][column])
    return result


def is_codeword(codeword, shift):
    return not syndrome(codeword, shift).any()


def format_base_matrix(shift):
    four, six = count_cycles(shift)
    degrees = column_degrees(shift)
    lines = [
        f"# Generated by {GENERATED_BY}. Do not edit.",
        f"# Floralan-CCD base matrix, {LAYERS} layers x {COLUMNS} block columns, Z = {Z}, seed {SEED}",
        "# Entry = circulant shift s (check row r of the layer involves bit (r + s) mod 64 of the column), '-' = zero block",
        f"# Column degrees: {' '.join(str(d) for d in degrees)}",
        f"# Four-cycles: {four}, six-cycles: {six}",
        "# layer " + " ".join(f"{c:>2}" for c in range(COLUMNS)),
    ]
    for layer in range(LAYERS):
        cells = " ".join(" -" if s < 0 else f"{s:>2}" for s in shift[layer])
        lines.append(f"{layer:>7} {cells}")
    return "\n".join(lines) + "\n"


def parse_base_matrix(text):
    shift = []
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        shift.append([-1 if f == "-" else int(f) for f in fields[1:]])
    if len(shift) != LAYERS or any(len(row) != COLUMNS for row in shift):
        raise ValueError("base matrix table has the wrong size")
    return shift


def load_base_matrix(path=BASE_MATRIX_PATH):
    with open(path) as handle:
        return parse_base_matrix(handle.read())


def parse_rom(text):
    table = [[None] * POSITIONS for _ in range(LAYERS)]
    pattern = re.compile(r"\{3'd(\d+), 4'd(\d+)\}: \{column, shift\} = \{5'd(\d+), 6'd(\d+)\};")
    for match in pattern.finditer(text):
        layer, position, column, shift = (int(g) for g in match.groups())
        table[layer][position] = (column, shift)
    if any(entry is None for row in table for entry in row):
        raise ValueError("code ROM does not define every layer and position")
    return table


def load_rom(path=os.path.join(REPO_DIR, "rtl", "ccd_code_rom.sv")):
    with open(path) as handle:
        return parse_rom(handle.read())


def main():
    shift = generate_base_matrix()
    print(format_base_matrix(shift), end="")
    problems = check_structure(shift)
    print("structure: " + ("ok" if not problems else "; ".join(problems)))


if __name__ == "__main__":
    main()
