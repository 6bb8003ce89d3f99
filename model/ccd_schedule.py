# Floralan-CCD decoder schedule

import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccd_code as code

ITERATIONS = 8
ITERATION_CYCLES = 256
MIN_IDLE = 48
RECORD_PITCH = 16
STORE_PITCH = 16
WRITE_LATENCY = 11
FIFO_PUSH = 6
WRITEBACK_START = 8
RECORD_READ_START = 3
RECORD_WRITE_START = 9
RECORD_WORDS = 16
LANE_FIFO_ENTRIES = 12
STALL_LAYER = 1
STALL_CYCLES = 2
ROM_PATH = os.path.join(code.REPO_DIR, "rtl", "ccd_code_rom.sv")
REPORT_PATH = os.path.join(code.MODEL_DIR, "schedule_report.txt")


def layer_columns(shift, layer):
    return [c for c in range(code.COLUMNS) if shift[layer][c] >= 0]


def initial_order(shift):
    orders = []
    for layer in range(code.LAYERS):
        columns = layer_columns(shift, layer)
        following = set(layer_columns(shift, (layer + 1) % code.LAYERS)) if layer + 1 < code.LAYERS else set()
        preceding = set(layer_columns(shift, layer - 1)) if layer > 0 else set()

        # place columns shared with the next layer first, those shared with the previous layer last
        def rank(column):
            return (column not in following) + (column in preceding), column
        orders.append(sorted(columns, key=rank))
    return orders


def order_table(shift, orders):
    return [[(c, shift[layer][c]) for c in orders[layer]] for layer in range(code.LAYERS)]


def simulate(table, iterations=ITERATIONS, store_pitch=STORE_PITCH):
    # step the sequencer one cycle at a time
    sequence = [(i, l, k) for i in range(iterations) for l in range(code.LAYERS) for k in range(code.POSITIONS)]
    issue = {}
    first = {}
    last = {}
    pending = {}
    writes = []
    blocked = {}
    slack = []
    index = 0
    cycle = 0
    while index < len(sequence):
        iteration, layer, position = sequence[index]
        column = table[layer][position][0]
        if layer > 0:
            previous = (iteration, layer - 1)
        elif iteration > 0:
            previous = (iteration - 1, code.LAYERS - 1)
        else:
            previous = None

        # apply the issue rules in order
        reasons = []
        if position == 0 and previous is not None and cycle < first[previous] + RECORD_PITCH:
            reasons.append("record pitch")
        if position == code.POSITIONS - 1 and previous is not None and cycle < last[previous] + store_pitch:
            reasons.append("store chain")
        if column in pending and cycle < pending[column] + 1:
            reasons.append("hazard")
        if layer == 0 and position == 0 and cycle < ITERATION_CYCLES * iteration:
            reasons.append("iteration start")

        if reasons:
            blocked[cycle] = (iteration, layer, position, reasons)
        else:
            if column in pending:
                slack.append(cycle - pending[column] - 1)
            issue[(iteration, layer, position)] = cycle
            if position == 0:
                first[(iteration, layer)] = cycle
            if position == code.POSITIONS - 1:
                last[(iteration, layer)] = cycle
                for k in range(code.POSITIONS):
                    land = cycle + WRITE_LATENCY + k
                    written = table[layer][k][0]
                    pending[written] = land
                    writes.append((land, iteration, layer, k, written))
            index += 1
        cycle += 1
    return {"table": table, "iterations": iterations, "issue": issue, "first": first, "last": last,
            "writes": writes, "blocked": blocked, "slack": slack}


def layer_stalls(result, iteration, layer):
    hazard = 0
    pitch = 0
    for cycle, (i, l, _, reasons) in result["blocked"].items():
        if i == iteration and l == layer:
            if reasons == ["hazard"]:
                hazard += 1
            elif cycle >= ITERATION_CYCLES * iteration:
                pitch += 1
    return hazard, pitch


def iteration_summary(result, iteration):
    lands = [w[0] for w in result["writes"] if w[1] == iteration]
    last_write = max(lands)
    active = last_write + 1 - ITERATION_CYCLES * iteration
    hazard = sum(layer_stalls(result, iteration, l)[0] for l in range(code.LAYERS))
    return {"last_write": last_write, "active": active, "idle": ITERATION_CYCLES - active, "stalls": hazard}


def fifo_entries(result):
    # hold each entry from the edge that writes Q to the edge that moves it into the lane's head register
    entries = []
    for (iteration, layer, position), cycle in result["issue"].items():
        taken = cycle + FIFO_PUSH
        freed = result["last"][(iteration, layer)] + WRITEBACK_START - 1 + position
        entries.append((taken, freed, position, iteration, layer))
    return sorted(entries)


def fifo_depth(result):
    events = []
    for taken, freed, _, _, _ in fifo_entries(result):
        events += [(taken, 1), (freed, -1)]
    held = 0
    deepest = 0
    for _, step in sorted(events):
        held += step
        deepest = max(deepest, held)
    return deepest


def fifo_overflows(result):
    # a position may write its entry at the edge that frees it, never before
    problems = []
    freed_at = {}
    for taken, freed, position, iteration, layer in fifo_entries(result):
        if position in freed_at and taken < freed_at[position]:
            problems.append(f"lane FIFO overflow: iteration {iteration} layer {layer} writes entry {position}"
                            f" at the end of cycle {taken}, before it is freed at the end of cycle {freed_at[position]}")
        freed_at[position] = freed
    return problems


def port_conflicts(result):
    problems = []
    reads = {}
    for (iteration, layer, position), cycle in result["issue"].items():
        reads[cycle] = result["table"][layer][position][0]
    lands = {}
    for land, iteration, layer, position, column in result["writes"]:
        if land in lands:
            problems.append(f"two APP writes land in cycle {land}")
        lands[land] = column
        if reads.get(land) == column:
            problems.append(f"APP read and write of column {column} in cycle {land}")

    # check the check-memory ports
    record_reads = {}
    record_writes = {}
    for (iteration, layer), cycle in result["first"].items():
        for g in range(RECORD_WORDS):
            at = cycle + RECORD_READ_START + g
            if at in record_reads:
                problems.append(f"two check memory reads in cycle {at}")
            record_reads[at] = (iteration, layer)
    for (iteration, layer), cycle in result["last"].items():
        for g in range(RECORD_WORDS):
            at = cycle + RECORD_WRITE_START + g
            if at in record_writes:
                problems.append(f"two check memory writes in cycle {at}")
            record_writes[at] = (iteration, layer)
    return problems


def cost(result):
    summaries = [iteration_summary(result, i) for i in range(result["iterations"])]
    stalls = sum(s["stalls"] for s in summaries)
    longest = max(s["active"] for s in summaries)
    margin = min(result["slack"]) if result["slack"] else ITERATION_CYCLES
    return stalls, longest, -margin


def search_order(shift, iterations=2):
    orders = initial_order(shift)
    best = cost(simulate(order_table(shift, orders), iterations))

    # swap pairs of positions while the stalls, active length or hazard margin improve
    improved = True
    while improved:
        improved = False
        for layer in range(code.LAYERS):
            for a, b in itertools.combinations(range(code.POSITIONS), 2):
                trial = [list(o) for o in orders]
                trial[layer][a], trial[layer][b] = trial[layer][b], trial[layer][a]
                trial_cost = cost(simulate(order_table(shift, trial), iterations))
                if trial_cost < best:
                    orders, best = trial, trial_cost
                    improved = True
    return orders


def stall_order(table, layer=STALL_LAYER):
    # move the column shared with the previous layer forward until it waits STALL_CYCLES for its write-back
    for position in range(code.POSITIONS - 2, 0, -1):
        trial = [list(row) for row in table]
        trial[layer].insert(position, trial[layer].pop())
        result = simulate(trial)
        if check_schedule(result):
            break
        if layer_stalls(result, 0, layer)[0] == STALL_CYCLES and store_chain_binds(trial):
            return trial
    raise ValueError(f"no order of layer {layer} waits {STALL_CYCLES} cycles and makes the store chain bind")


def store_chain_binds(table):
    return simulate(table)["issue"] != simulate(table, store_pitch=0)["issue"]


HOLD_BITS = {"record pitch": 0, "store chain": 1, "hazard": 2, "iteration start": 3}


def sequencer_trace(result):
    # collect the sequencer's outputs of every decode cycle
    table = result["table"]
    cycles = result["iterations"] * ITERATION_CYCLES
    words = [0] * cycles

    def put(cycle, flag, field=None, value=0):
        words[cycle] |= 1 << (32 + flag)
        if field is not None:
            words[cycle] |= value << field

    for (iteration, layer, position), cycle in result["issue"].items():
        put(cycle, 0, 24, table[layer][position][0])
    for land, iteration, layer, position, column in result["writes"]:
        put(land, 1, 16, column)
        if iteration == result["iterations"] - 1 and column < code.INFO_COLUMNS:
            put(land, 4)
    final = max(w[0] for w in result["writes"])
    put(final + 1, 5)

    # read records only for iterations 1 on, write them only for iterations before the last
    for (iteration, layer), cycle in result["first"].items():
        following = (iteration + 1, 0) if layer == code.LAYERS - 1 else (iteration, layer + 1)
        if 0 < following[0] < result["iterations"]:
            for group in range(RECORD_WORDS):
                put(cycle + RECORD_READ_START + group, 2, 8, following[1] << 4 | group)
    for (iteration, layer), cycle in result["last"].items():
        if iteration < result["iterations"] - 1:
            for group in range(RECORD_WORDS):
                put(cycle + RECORD_WRITE_START + group, 3, 0, layer << 4 | group)

    for cycle, (_, _, _, reasons) in result["blocked"].items():
        for reason in reasons:
            words[cycle] |= 1 << (40 + HOLD_BITS[reason])
    return words


def store_waits(result, iteration, layer):
    return sum(1 for i, l, _, reasons in result["blocked"].values()
               if (i, l) == (iteration, layer) and "store chain" in reasons)


def format_trace(result, title):
    lines = [
        f"// Generated by {code.GENERATED_BY}. Do not edit.",
        f"// Floralan-CCD sequencer trace, {title}",
        "//",
        "// One word per decode cycle, 0 to 2047 (decode cycle 0 follows the start pulse).",
        "// [43:40] candidate held by the record pitch (40), store chain (41), column hazard (42),",
        "//         iteration start (43)",
        "// [37:32] APP read (32), APP write (33), record read (34), record write (35),",
        "//         output buffer write (36), done (37)",
        "// [28:24] APP read column, [20:16] APP write column, without the slot bit",
        "// [14:8]  record read address, [6:0] record write address, {layer, group}",
        "//",
        "// Every iteration repeats iteration 0:",
        "//   layer  t_first  t_last  hazard_stalls  store_waits",
    ]
    for layer in range(code.LAYERS):
        hazard, _ = layer_stalls(result, 0, layer)
        lines.append(f"//   {layer:>5}  {result['first'][(0, layer)]:>7}  {result['last'][(0, layer)]:>6}"
                     f"  {hazard:>13}  {store_waits(result, 0, layer):>11}")
    lines += [f"{w:011x}" for w in sequencer_trace(result)]
    return "\n".join(lines) + "\n"


def format_rom(table, title="Floralan-CCD code ROM"):
    lines = [
        f"// Generated by {code.GENERATED_BY}. Do not edit.",
        f"// {title}",
        "",
        "module ccd_code_rom (",
        "  input  logic [2:0] layer,",
        "  input  logic [3:0] position,",
        "  output logic [4:0] column,",
        "  output logic [5:0] shift",
        ");",
        "",
        "  always_comb begin",
        "    case ({layer, position})",
    ]
    for layer in range(code.LAYERS):
        for position in range(code.POSITIONS):
            column, shift = table[layer][position]
            lines.append(f"      {{3'd{layer}, 4'd{position}}}: {{column, shift}} = {{5'd{column}, 6'd{shift}}};")
    lines += [
        "      default: {column, shift} = {5'd0, 6'd0};",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def format_report(result):
    table = result["table"]
    final = result["iterations"] - 1
    lines = [
        f"# Generated by {code.GENERATED_BY}. Do not edit.",
        "Floralan-CCD decoder schedule report",
        "",
        "Cycles are decode cycles (decode cycle 0 follows the start pulse). An APP write 'in cycle W'",
        "lands at the end of cycle W.",
        "",
        "Processing order (position: column/shift)",
    ]
    for layer in range(code.LAYERS):
        cells = " ".join(f"{k}:{c}/{s}" for k, (c, s) in enumerate(table[layer]))
        lines.append(f"  layer {layer}: {cells}")

    lines += ["", "Per layer (relative to the iteration start, the same in every iteration)",
              "  layer  t_first  t_last  stalls  pitch_wait  first_write  last_write"]
    for layer in range(code.LAYERS):
        t_first = result["first"][(0, layer)]
        t_last = result["last"][(0, layer)]
        hazard, pitch = layer_stalls(result, 0, layer)
        lines.append(f"  {layer:>5}  {t_first:>7}  {t_last:>6}  {hazard:>6}  {pitch:>10}"
                     f"  {t_last + WRITE_LATENCY:>11}  {t_last + WRITE_LATENCY + code.POSITIONS - 1:>10}")

    lines += ["", "Per iteration", "  iteration  start  stalls  last_APP_write  active  idle"]
    for iteration in range(result["iterations"]):
        s = iteration_summary(result, iteration)
        lines.append(f"  {iteration:>9}  {ITERATION_CYCLES * iteration:>5}  {s['stalls']:>6}"
                     f"  {s['last_write']:>14}  {s['active']:>6}  {s['idle']:>4}")

    last7 = iteration_summary(result, final)
    margin = min(result["slack"]) if result["slack"] else None
    lines += [
        "",
        f"Last APP write of iteration {final}: cycle {last7['last_write']} (done pulse in cycle {last7['last_write'] + 1})",
        f"Fewest idle cycles in an iteration: {min(iteration_summary(result, i)['idle'] for i in range(result['iterations']))}",
        f"Smallest hazard margin (issue cycle minus earliest legal cycle, columns with a pending write): {margin}",
        f"Deepest lane FIFO occupancy (entries held at the end of a cycle): {fifo_depth(result)}",
        f"Port conflicts: {len(port_conflicts(result))}",
        "",
        f"Output buffer writes of iteration {final} (information columns, in write order)",
        "  cycle  layer  position  column",
    ]
    for land, iteration, layer, position, column in sorted(result["writes"]):
        if iteration == final and column < code.INFO_COLUMNS:
            lines.append(f"  {land:>5}  {layer:>5}  {position:>8}  {column:>6}")
    return "\n".join(lines) + "\n"


def check_schedule(result):
    problems = list(port_conflicts(result)) + fifo_overflows(result)
    if fifo_depth(result) > LANE_FIFO_ENTRIES:
        problems.append(f"lane FIFO holds {fifo_depth(result)} entries of {LANE_FIFO_ENTRIES}")
    for (iteration, layer), cycle in result["first"].items():
        if cycle - ITERATION_CYCLES * iteration != result["first"][(0, layer)]:
            problems.append(f"iteration {iteration} layer {layer} starts off the iteration 0 pattern")
    for (iteration, layer), cycle in result["last"].items():
        if cycle - ITERATION_CYCLES * iteration != result["last"][(0, layer)]:
            problems.append(f"iteration {iteration} layer {layer} ends off the iteration 0 pattern")
    for iteration in range(result["iterations"]):
        s = iteration_summary(result, iteration)
        if s["idle"] < MIN_IDLE:
            problems.append(f"iteration {iteration} keeps {s['idle']} idle cycles")
    return problems


def main():
    table = code.load_rom()
    result = simulate(table)
    print(format_report(result), end="")
    problems = check_schedule(result)
    print("schedule: " + ("ok" if not problems else "; ".join(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
