# Floralan-CCD model checks

import copy
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccd_code as code
import ccd_decoder as decoder
import ccd_release as release
import ccd_schedule as schedule
import gen_cases

SHIFT = code.load_base_matrix()
TABLE = code.load_rom()


def channel_llr(codeword, es_n0_db, gain, rng):
    sigma = np.sqrt(0.5 / 10 ** (es_n0_db / 10))
    received = (1.0 - 2.0 * codeword) + sigma * rng.standard_normal(codeword.shape)
    return np.clip(np.floor(gain * received + 0.5), -16, 15).astype(np.int16)


def random_info(rng, count=1):
    return rng.randint(0, 2, (count, code.K)).astype(np.uint8)


def corrupt_shift(shift):
    bad = copy.deepcopy(shift)
    column = next(c for c in range(code.INFO_COLUMNS) if bad[3][c] >= 0)
    bad[3][column] = (bad[3][column] + 1) % code.Z
    return bad


def corrupt_table(table):
    bad = copy.deepcopy(table)
    column, shift = bad[3][4]
    bad[3][4] = (column, (shift + 1) % code.Z)
    return bad


def scalar_decode(channel, offset, table):
    # decode one check row at a time with plain integers
    def saturate(value):
        return max(-63, min(63, value))

    def message(record, position):
        min1, min2, pos, signs = record
        magnitude = max((min2 if position == pos else min1) - offset, 0)
        negative = (sum(signs) + signs[position]) % 2
        return -magnitude if negative else magnitude

    app = [int(v) for v in channel]
    records = {}
    failed = False
    for iteration in range(decoder.ITERATIONS):
        for layer in range(code.LAYERS):
            for row in range(code.Z):
                index = [c * code.Z + (row + s) % code.Z for c, s in table[layer]]
                held = []
                min1, min2, pos, signs = 31, 31, 0, [0] * code.POSITIONS
                for position, n in enumerate(index):
                    old = 0 if iteration == 0 else message(records[(layer, row)], position)
                    q = saturate(app[n] - old)
                    held.append((q, app[n] < 0))
                    magnitude = min(abs(q), 31)
                    if magnitude < min1:
                        min2, min1, pos = min1, magnitude, position
                    elif magnitude < min2:
                        min2 = magnitude
                    signs[position] = int(q < 0)
                record = (min1, min2, pos, signs)
                records[(layer, row)] = record
                parity = 0
                for position, n in enumerate(index):
                    q, read_negative = held[position]
                    app[n] = saturate(q + message(record, position))
                    parity ^= int(app[n] < 0)
                    if iteration == decoder.ITERATIONS - 1 and (app[n] < 0) != read_negative:
                        failed = True
                if iteration == decoder.ITERATIONS - 1 and parity:
                    failed = True
    bits = np.array([int(v < 0) for v in app[:code.K]], dtype=np.uint8)
    return bits, not failed, np.array(app)


# code

def parity_problems(codewords, shift):
    return [f"codeword {n} fails the parity check" for n, cw in enumerate(codewords) if not code.is_codeword(cw, shift)]


def test_encoder_output_satisfies_parity_checks():
    rng = np.random.RandomState(11)
    codewords = [code.encode(info, SHIFT) for info in random_info(rng, 4)]
    assert parity_problems(codewords, SHIFT) == []

    flipped = [cw.copy() for cw in codewords]
    flipped[2][700] ^= 1
    assert parity_problems(flipped, SHIFT) != []
    assert parity_problems(codewords, corrupt_shift(SHIFT)) != []


def test_base_matrix_has_no_four_cycles():
    assert code.count_cycles(SHIFT)[0] == 0

    # close a four-cycle between layers 0 and 2
    bad = copy.deepcopy(SHIFT)
    c1, c2 = [c for c in range(code.INFO_COLUMNS) if bad[0][c] >= 0 and bad[2][c] >= 0][:2]
    bad[2][c1] = (bad[0][c1] - bad[0][c2] + bad[2][c2]) % code.Z
    assert code.count_cycles(bad)[0] > 0
    assert any("four-cycles" in p for p in code.check_structure(bad))


def test_base_matrix_structure_and_degrees():
    assert code.check_structure(SHIFT) == []
    assert sorted(code.column_degrees(SHIFT)[:code.INFO_COLUMNS]) == [3] * 15 + [4] * 9

    bad = copy.deepcopy(SHIFT)
    column = next(c for c in range(code.INFO_COLUMNS) if bad[5][c] >= 0)
    bad[5][column] = -1
    assert code.check_structure(bad) != []


def rom_problems(table, shift):
    problems = []
    for layer in range(code.LAYERS):
        columns = [c for c, _ in table[layer]]
        if sorted(columns) != [c for c in range(code.COLUMNS) if shift[layer][c] >= 0]:
            problems.append(f"layer {layer} columns differ from the base matrix")
        for column, value in table[layer]:
            if shift[layer][column] != value:
                problems.append(f"layer {layer} column {column} shift {value} differs from the base matrix")
    return problems


def test_code_rom_matches_base_matrix():
    assert rom_problems(TABLE, SHIFT) == []
    assert rom_problems(corrupt_table(TABLE), SHIFT) != []

    text = schedule.format_rom(TABLE)
    assert code.parse_rom(text) == TABLE
    broken = "\n".join(line for line in text.splitlines() if "{3'd6, 4'd9}" not in line)
    try:
        code.parse_rom(broken)
        raised = False
    except ValueError:
        raised = True
    assert raised


def stale_files(shift, table):
    stale = []
    with open(code.BASE_MATRIX_PATH) as handle:
        if handle.read() != code.format_base_matrix(shift):
            stale.append("base matrix")
    with open(schedule.ROM_PATH) as handle:
        if handle.read() != schedule.format_rom(table):
            stale.append("code ROM")
    with open(schedule.REPORT_PATH) as handle:
        if handle.read() != schedule.format_report(schedule.simulate(table)):
            stale.append("schedule report")
    return stale


def test_generated_files_match_generator():
    shift = code.generate_base_matrix()
    table = schedule.order_table(shift, schedule.search_order(shift))
    assert stale_files(shift, table) == []
    assert stale_files(corrupt_shift(shift), corrupt_table(table)) == ["base matrix", "code ROM", "schedule report"]


def stale_cases(files):
    stale = []
    for name, text in files.items():
        with open(os.path.join(gen_cases.CASES_DIR, name)) as handle:
            if handle.read() != text:
                stale.append(name)
    return stale


def test_committed_cases_match_model():
    files = gen_cases.case_files(*gen_cases.build_cases(SHIFT, TABLE))
    assert sorted(files) == sorted(n for n in os.listdir(gen_cases.CASES_DIR) if n.startswith("cw_"))
    assert stale_cases(files) == []

    files["cw_out_ab.hex"] = files["cw_out_ab.hex"].replace("\n0", "\n1", 1)
    assert stale_cases(files) == ["cw_out_ab.hex"]


# decoder

def decoding_problems(info, channel, table, offset=1):
    bits, ok, _ = decoder.decode(channel, offset, table)
    problems = []
    for n in range(len(info)):
        if not ok[n]:
            problems.append(f"codeword {n} ok = 0")
        errors = int(np.count_nonzero(bits[n] != info[n]))
        if errors:
            problems.append(f"codeword {n} has {errors} bit errors")
    return problems


def test_decoder_corrects_high_snr_codewords():
    rng = np.random.RandomState(12)
    info = random_info(rng, 6)
    codewords = np.array([code.encode(i, SHIFT) for i in info])
    channel = decoder.combine(channel_llr(codewords, 4.0, 4, rng), channel_llr(codewords, 4.0, 4, rng))
    errors_in = int(np.count_nonzero((channel < 0) != codewords))
    print(f"  {errors_in} channel sign errors before decoding")
    assert errors_in > 0
    assert decoding_problems(info, channel, TABLE) == []
    assert decoding_problems(info, channel, corrupt_table(TABLE)) != []


def test_decoder_zero_noise_ends_ok():
    rng = np.random.RandomState(13)
    info = random_info(rng, 2)
    codewords = np.array([code.encode(i, SHIFT) for i in info])
    channel = decoder.combine(np.where(codewords == 0, 4, -4))
    assert decoding_problems(info, channel, TABLE) == []

    # decode a word of the corrupted code, which fails this code's checks
    wrong = np.array([code.encode(i, corrupt_shift(SHIFT)) for i in info])
    assert decoding_problems(info, decoder.combine(np.where(wrong == 0, 4, -4)), TABLE) != []


def saturation_problems(stats, clamped):
    problems = [f"{name} never reached" for name in ("q_saturated", "app_saturated", "magnitude_limited")
                if stats.get(name, 0) == 0]
    if not clamped:
        problems.append("no LLR of -16 clamped")
    return problems


def test_saturations_are_reached():
    rng = np.random.RandomState(14)
    info = random_info(rng, 4)
    codewords = np.array([code.encode(i, SHIFT) for i in info])
    llr_a = channel_llr(codewords, 1.0, 8, rng)
    llr_b = channel_llr(codewords, 1.0, 8, rng)
    stats = {}
    decoder.decode(decoder.combine(llr_a, llr_b), 1, TABLE, stats=stats)
    clamped = bool((llr_a == -16).any()) and decoder.combine(llr_a).min() == -15
    print(f"  {stats}")
    assert saturation_problems(stats, clamped) == []

    quiet = {}
    decoder.decode(decoder.combine(np.where(codewords == 0, 1, -1)), 1, TABLE, iterations=1, stats=quiet)
    assert saturation_problems(quiet, False) != []


def reference_problems(channel, offset, table, reference_table):
    bits, ok, app = decoder.decode(channel, offset, table)
    ref_bits, ref_ok, ref_app = scalar_decode(channel, offset, reference_table)
    problems = []
    if ok != ref_ok:
        problems.append(f"ok {ok} against {ref_ok}")
    if not np.array_equal(app, ref_app):
        problems.append(f"{int(np.count_nonzero(app != ref_app))} APP values differ")
    if not np.array_equal(bits, ref_bits):
        problems.append("hard decisions differ")
    return problems


def test_decoder_matches_scalar_reference():
    rng = np.random.RandomState(15)
    info = random_info(rng, 2)
    codewords = np.array([code.encode(i, SHIFT) for i in info])
    weak = decoder.combine(channel_llr(codewords[0], -1.5, 4, rng), channel_llr(codewords[0], -1.5, 4, rng))
    strong = decoder.combine(channel_llr(codewords[1], 1.0, 8, rng))
    outcomes = []
    for channel, offset in ((weak, 1), (strong, 3), (strong, 0)):
        assert reference_problems(channel, offset, TABLE, TABLE) == []
        outcomes.append(decoder.decode(channel, offset, TABLE)[1])
    print(f"  ok per run {outcomes}")
    assert reference_problems(weak, 1, TABLE, corrupt_table(TABLE)) != []


def test_record_layout():
    record = decoder.Record((1,))
    for position, magnitude in enumerate([9, 4, 7, 4, 30, 12, 5, 31, 6, 8, 3, 11]):
        record.update(position, np.array([magnitude]), np.array([position in (1, 5)]))
    expected = 3 | 4 << 5 | 10 << 10 | ((1 << 1) | (1 << 5)) << 14
    assert int(record.pack()[0]) == expected
    assert int(record.message(10, 1)[0]) == 3
    assert int(record.message(5, 1)[0]) == -2
    assert int(record.message(0, 7)[0]) == 0
    assert int(record.pack()[0]) != expected ^ 1


# schedule

def test_schedule_keeps_idle_cycles():
    result = schedule.simulate(TABLE)
    assert schedule.check_schedule(result) == []
    summaries = [schedule.iteration_summary(result, i) for i in range(schedule.ITERATIONS)]
    print(f"  active {summaries[0]['active']}, idle {summaries[0]['idle']}, stalls {summaries[0]['stalls']}")
    assert all(s["idle"] >= schedule.MIN_IDLE for s in summaries)
    assert len({(s["active"], s["stalls"]) for s in summaries}) == 1

    # reverse the order so that every shared column stalls
    reversed_table = [list(reversed(row)) for row in TABLE]
    bad = schedule.simulate(reversed_table)
    problems = schedule.check_schedule(bad)
    assert any("idle cycles" in p for p in problems)
    assert any("iteration 0 pattern" in p for p in problems)
    assert schedule.iteration_summary(bad, 0)["stalls"] > 0


def test_schedule_sees_every_write():
    result = schedule.simulate(TABLE)
    problems = []
    for (iteration, layer, position), cycle in result["issue"].items():
        column = TABLE[layer][position][0]
        earlier = [w[0] for w in result["writes"] if w[4] == column and (w[1], w[2]) < (iteration, layer)]
        if earlier and cycle <= max(earlier):
            problems.append((iteration, layer, position))
    assert problems == []
    assert min(result["slack"]) >= 0


def test_lane_fifo_entries():
    result = schedule.simulate(TABLE)
    assert schedule.fifo_overflows(result) == []
    assert schedule.fifo_depth(result) == schedule.LANE_FIFO_ENTRIES

    # rewrite entries at the very edge that frees them, as the sequencer allows
    tight = [list(row) for row in TABLE]
    tight[schedule.STALL_LAYER].insert(1, tight[schedule.STALL_LAYER].pop())
    tight_result = schedule.simulate(tight)
    freed_at = {}
    gaps = []
    for taken, freed, position, _, _ in schedule.fifo_entries(tight_result):
        if position in freed_at:
            gaps.append(taken - freed_at[position])
        freed_at[position] = freed
    print(f"  deepest {schedule.fifo_depth(result)} entries, tightest rewrite {min(gaps)} cycles after the free")
    assert min(gaps) == 0
    assert schedule.fifo_overflows(tight_result) == []
    assert schedule.fifo_depth(tight_result) == schedule.LANE_FIFO_ENTRIES

    # a write-back of layer 0 six cycles late leaves its entries held when layer 1 writes them
    late = dict(result, last=dict(result["last"]))
    late["last"][(0, 0)] += 6
    problems = schedule.check_schedule(late)
    assert any("lane FIFO overflow" in p for p in problems)
    assert any(f"lane FIFO holds {schedule.LANE_FIFO_ENTRIES + 2} entries" in p for p in problems)


def store_chain_problems(table):
    problems = []
    result = schedule.simulate(table)
    if not schedule.store_chain_binds(table):
        problems.append("the store chain never holds a position")
    return problems + schedule.check_schedule(result)


def test_stall_order_binds_store_chain():
    stall = schedule.stall_order(TABLE)
    result = schedule.simulate(stall)
    waits = [schedule.store_waits(result, 0, layer) for layer in range(code.LAYERS)]
    hazards = [schedule.layer_stalls(result, 0, layer)[0] for layer in range(code.LAYERS)]
    print(f"  hazard stalls per layer {hazards}, store chain waits per layer {waits}")
    assert rom_problems(stall, SHIFT) == []
    assert store_chain_problems(stall) == []
    assert hazards[schedule.STALL_LAYER] > 0

    # without the rule the stalling order collides in the store chain, the committed order never needs it
    unpaced = schedule.check_schedule(schedule.simulate(stall, store_pitch=0))
    assert any("two check memory writes" in p for p in unpaced)
    assert store_chain_problems(TABLE) == ["the store chain never holds a position"]


def test_sequencer_cases_match_model():
    files = gen_cases.sequencer_files(TABLE)
    assert sorted(files) == sorted(n for n in os.listdir(gen_cases.CASES_DIR) if n.startswith("seq_"))
    assert stale_cases(files) == []
    assert code.load_rom(os.path.join(gen_cases.CASES_DIR, "seq_stall_rom.sv")) == schedule.stall_order(TABLE)

    # expect a position one cycle early, as a sequencer without the store chain rule issues it
    text = files["seq_stall_trace.hex"]
    files["seq_stall_trace.hex"] = text.replace("\n20a00060016\n00b19180017\n", "\n00b19060016\n00a00180017\n", 1)
    assert files["seq_stall_trace.hex"] != text
    assert stale_cases(files) == ["seq_stall_trace.hex"]


# release

def run_release(script, model_class=release.ReleaseModel, **options):
    model = model_class(**options)
    releases = model.run(script)
    print(release.describe(releases, model.counters))
    return releases, model.counters


PERIOD = round(release.BEATS * release.DEC_CYCLES_PER_BEAT) + 20


def both_links(frames, skew=300):
    script = [release.Transmission("a", PERIOD * n, f) for n, f in enumerate(frames)]
    script += [release.Transmission("b", PERIOD * n + skew, f) for n, f in enumerate(frames)]
    return script


class NoWrap(release.ReleaseModel):
    def forward(self, frame):
        return frame - self.last_released - 1


class SignedWindow(release.ReleaseModel):
    behind_window = 1 << 15


class NoBehindWindow(release.ReleaseModel):
    behind_window = 0


class FiveSlots(release.ReleaseModel):
    slots = 5


def wrap_problems(releases, counters):
    problems = []
    if [r.frame for r in releases] != [65534, 65535, 0, 1]:
        problems.append("release order")
    if any(r.gap for r in releases) or counters["gap"] != 0:
        problems.append("gap at the wrap")
    if any(r.copies != "ab" for r in releases):
        problems.append("copies not paired")
    return problems


def test_release_wraps_frame_numbers():
    script = both_links([65534, 65535, 0, 1])
    assert wrap_problems(*run_release(script)) == []
    assert wrap_problems(*run_release(script, NoWrap)) != []


def duplicate_problems(releases, counters):
    problems = []
    if [r.frame for r in releases] != [10, 11, 12, 13]:
        problems.append(f"release order {[r.frame for r in releases]}")
    if counters["duplicate"] != 2:
        problems.append(f"duplicate count {counters['duplicate']}")
    return problems


def test_release_drops_duplicates():
    # repeat a released frame and a waiting frame on link B
    script = [release.Transmission("a", PERIOD * n, f) for n, f in enumerate([10, 11, 12])]
    script.append(release.Transmission("a", PERIOD * 6, 13))
    script += [release.Transmission("b", PERIOD * n + 300, f) for n, f in enumerate([10, 11, 9, 13, 13])]
    assert duplicate_problems(*run_release(script)) == []
    assert duplicate_problems(*run_release(script, NoBehindWindow)) != []


def outage_problems(releases, counters):
    problems = []
    if [r.frame for r in releases] != [100, 101, 40100, 40101]:
        problems.append(f"release order {[r.frame for r in releases]}")
    elif [r.gap for r in releases] != [False, False, True, False]:
        problems.append("gap flags")
    if counters["gap"] != 40100 - 101 - 1:
        problems.append(f"gap count {counters['gap']}")
    if counters["duplicate"]:
        problems.append("frame after the outage taken as a duplicate")
    return problems


def test_release_accepts_frame_after_long_outage():
    script = both_links([100, 101, 40100, 40101])
    assert outage_problems(*run_release(script)) == []
    assert outage_problems(*run_release(script, SignedWindow)) != []


def lone_problems(releases, counters, timeout):
    problems = []
    if [(r.frame, r.copies) for r in releases] != [(1, "ab"), (2, "a"), (3, "ab"), (4, "b")]:
        problems.append(f"releases {[(r.frame, r.copies) for r in releases]}")
        return problems
    if counters["single"] != 2:
        problems.append(f"single count {counters['single']}")

    # expect frame 2 on link B's frame 3 and frame 4 after the timeout
    arrival_b3 = PERIOD * 1 + 300 + round(release.BEATS * release.DEC_CYCLES_PER_BEAT) + release.ARRIVAL_DELAY
    if releases[1].cycle > arrival_b3 + 2:
        problems.append("frame 2 waited after link B skipped it")
    arrival_b4 = PERIOD * 2 + 300 + round(release.BEATS * release.DEC_CYCLES_PER_BEAT) + release.ARRIVAL_DELAY
    if not arrival_b4 + timeout <= releases[3].cycle <= arrival_b4 + timeout + 1:
        problems.append(f"frame 4 released in cycle {releases[3].cycle}, timeout from {arrival_b4}")
    return problems


def test_release_lone_copies():
    script = [release.Transmission("a", PERIOD * n, f) for n, f in enumerate([1, 2, 3])]
    script += [release.Transmission("b", PERIOD * n + 300, f) for n, f in enumerate([1, 3, 4])]
    assert lone_problems(*run_release(script), release.DEFAULT_TIMEOUT) == []
    assert lone_problems(*run_release(script, timeout=3000), release.DEFAULT_TIMEOUT) != []


def front_end_problems(counters):
    expected = {"a_short": 1, "a_long": 1, "a_overflow": 1, "a_frames": 4, "b_frames": 0}
    return [f"{k} {counters[k]} (expected {v})" for k, v in expected.items() if counters[k] != v]


def test_release_front_end_counters():
    # fill the four slots of link A so that the fifth start overflows
    long_cycles = round(600 * release.DEC_CYCLES_PER_BEAT) + 20
    script = [release.Transmission("a", 0, 1, beats=100),
              release.Transmission("a", 1000, 1, beats=600),
              release.Transmission("a", 1000 + long_cycles, 40)]
    script += [release.Transmission("a", 1000 + long_cycles + PERIOD * n, 40 + n) for n in range(1, 4)]
    releases, counters = run_release(script, timeout=60000)
    assert front_end_problems(counters) == []
    assert front_end_problems(run_release(script, FiveSlots, timeout=60000)[1]) != []


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        print(f"running {name}")
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAIL {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
