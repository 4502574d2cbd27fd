#!/usr/bin/env python3
import argparse
import os
import random
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mbc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# shifts, complementary bit by bit except z bit 2 and n bit 3
SHIFTS = {
    "A": (9, 10, 7),
    "B": (6, 1, 0),
}

# weight spread and bias reach of each gate, chosen for the shifts above
GATE_SPREAD = {
    "A": {"r": 1.0, "z": 1.4, "n": 0.15},
    "B": {"r": 0.09, "z": 0.01, "n": 0.01},
}
OUTPUT_SPREAD = {"A": 1.0, "B": 0.5}
BIAS_REACH = {
    "A": {"r": 32767, "z": 32767, "n": 4900},
    "B": {"r": 4096, "z": 90, "n": 40},
}

# sparse rows keep the sums of B's z and n rows, with shifts of 1 and 0, mostly in range
GATE_DENSITY = {
    "A": {"r": 1.0, "z": 1.0, "n": 1.0},
    "B": {"r": 1.0, "z": 0.03, "n": 0.025},
}

# output rows that differ in two columns only, so they tie where those units agree
TIE_PAIRS = ((0, 5), (1, 3))


# weights

def clip8(value):
    return max(-128, min(127, int(round(value))))


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def weight_row(rng, spread, count, density=1.0):
    row = []
    scale = spread * rng.uniform(0.5, 1.5)
    for _ in range(count):
        if density < 1.0:
            if rng.random() < density:
                row.append(rng.choice((-1, 1)) * (1 + (rng.random() < 0.1)))
            else:
                row.append(0)
        elif rng.random() < 0.25:
            row.append(clip8(rng.randint(-128, 127) * min(1.0, spread)))
        else:
            row.append(clip8(rng.gauss(0, 40 * scale)))
    return row


def gate_part(rng, name):
    spread = GATE_SPREAD[name]
    gate = []
    for gate_name in ("r", "z", "n"):
        for _ in range(model.UNITS):
            gate.append(weight_row(rng, spread[gate_name], model.COLUMNS, GATE_DENSITY[name][gate_name]))

    # biases of A reach every bit, those of B stay near its smaller sums
    def bias(gate_name):
        reach = BIAS_REACH[name][gate_name]
        if rng.random() < 0.3:
            return clip16(rng.uniform(-reach, reach))
        return clip16(rng.gauss(0, reach / 3))

    br = [bias("r") for _ in range(model.UNITS)]
    bz = [bias("z") for _ in range(model.UNITS)]
    bnx = [bias("n") for _ in range(model.UNITS)]
    bnh = [bias("n") for _ in range(model.UNITS)]
    return gate, br, bz, bnx, bnh


def placeholder_network(gate, br, bz, bnx, bnh):
    out = [[0] * model.UNITS for _ in range(model.LABELS)]
    return model.Network(gate, out, br, bz, bnx, bnh, [0] * model.LABELS)


def tie_columns(states, used):
    # pick two state units that agree in a few percent of pulses and otherwise split evenly
    best = None
    enough = len(states) // 20
    for first in range(model.UNITS):
        for second in range(first + 1, model.UNITS):
            if first in used or second in used:
                continue
            equal = sum(1 for h in states if h[first] == h[second])
            above = sum(1 for h in states if h[first] > h[second])
            below = len(states) - equal - above
            score = min(equal, enough) * min(above, below)
            if best is None or score > best[0]:
                best = (score, first, second)
    return best[1], best[2]


def output_part(rng, states, spread):
    out = [weight_row(rng, spread, model.UNITS) for _ in range(model.LABELS)]

    # row b of a tie pair is row a with one added in one column and taken off in another
    used = set()
    for a, b in TIE_PAIRS:
        plus, minus = tie_columns(states, used)
        used.update((plus, minus))
        out[a][plus] = max(-127, min(126, out[a][plus]))
        out[a][minus] = max(-127, min(126, out[a][minus]))
        out[b] = list(out[a])
        out[b][plus] += 1
        out[b][minus] -= 1

    # balance the winners with the label biases, the tie pairs sharing one bias
    logits = [[sum(w * v for w, v in zip(row, h)) for row in out] for h in states]
    partner = {b: a for a, b in TIE_PAIRS}
    bo = [0] * model.LABELS
    target = [0.22, 0.13, 0.13, 0.13, 0.13, 0.13, 0.13]
    for rounds in range(200):
        wins = [0] * model.LABELS
        for row in logits:
            values = [v + b for v, b in zip(row, bo)]
            wins[values.index(max(values))] += 1
        step = 3000 * 0.98 ** rounds
        for k in range(model.LABELS):
            if k in partner:
                continue
            share = wins[k] / len(states)
            goal = target[k]
            for a, b in TIE_PAIRS:
                if a == k:
                    share = (wins[a] + wins[b]) / len(states)
                    goal = target[a] + target[b]
            bo[k] = clip16(bo[k] + step * (goal - share) / goal)
        for a, b in TIE_PAIRS:
            bo[b] = bo[a]
    return out, bo


# pulses

def feature_vector(rng, base, previous_amplitude):
    amplitude = rng.gauss(30, 28)
    width = 12 * rng.lognormvariate(0.8, 0.5) - 30
    gap = 10 * rng.lognormvariate(1.0, 0.8) - 30
    channels = []
    for channel in range(4):
        level = 60 if channel == base else -35
        channels.append(rng.gauss(level * (0.4 + amplitude / 80), 18))
    baseline = rng.gauss(0, 6)
    noise = abs(rng.gauss(12, 10)) - 10
    rise = width * 0.6 + rng.gauss(0, 10)
    fall = width * 0.8 + rng.gauss(0, 14)
    change = amplitude - previous_amplitude
    raw = [amplitude, width, gap] + channels + [baseline, noise, rise, fall, change]

    # a few pulses are clipped by the detector, driving its features to the rails
    if rng.random() < 0.03:
        raw = [128 if rng.random() < 0.5 else -129 for _ in raw]
    elif rng.random() < 0.08:
        raw[rng.randrange(len(raw))] *= 4
    return [clip8(v) for v in raw], amplitude


class Well:
    def __init__(self, rng):
        self.index = rng.randrange(1 << 16)
        self.amplitude = 0.0
        self.base = rng.randrange(4)

    def features(self, rng):
        if rng.random() < 0.7:
            self.base = rng.randrange(4)
        features, self.amplitude = feature_vector(rng, self.base, self.amplitude)
        return features

    def next_index(self, rng):
        index = self.index
        self.index = (self.index + 1 + (rng.random() < 0.05)) & 0xFFFF
        return index


def chunk_lengths(rng, count, kind):
    if kind == "short":
        return [rng.randint(1, 4) for _ in range(count)]
    lengths = []
    for _ in range(count):
        if rng.random() < 0.08:
            lengths.append(rng.randint(13, 40))
        else:
            lengths.append(rng.randint(1, 12))
    lengths[rng.randrange(count // 2)] = 1
    if kind == "main":
        lengths[count // 3] = model.MAX_CHUNK
        lengths[count // 3 + 1] = 40
    return lengths


def start_state(rng, chunk):
    if chunk % 8 == 0:
        return [0] * model.UNITS
    if chunk % 16 == 1:
        return [rng.choice((-128, 127)) for _ in range(model.UNITS)]
    return [clip8(rng.gauss(0, 60)) for _ in range(model.UNITS)]


def plan_set(rng, count, kind):
    plan = SimpleNamespace()
    wells = list(range(model.UNITS))
    rng.shuffle(wells)
    plan.wells = [wells[chunk % model.UNITS] for chunk in range(count)]
    plan.lengths = chunk_lengths(rng, count, kind)
    plan.tags = [rng.randrange(256) for _ in range(count)]
    plan.spares = [rng.randrange(1 << 96) if chunk % 2 else 0 for chunk in range(count)]
    plan.starts = [start_state(rng, chunk) for chunk in range(count)]
    plan.sources = {well: Well(rng) for well in wells}
    plan.rng = rng

    # the longest chunk's pulse indices wrap through zero
    longest = plan.lengths.index(max(plan.lengths))
    plan.sources[plan.wells[longest]].index = 0x10000 - plan.lengths[longest] // 2

    # chunks forced to call on every pulse, on none, or to tie
    plan.forced = {}
    if kind == "main":
        plan.forced[count // 3] = calls_every_pulse
        plan.forced[count // 4] = calls_none
        plan.lengths[count // 4] = 5
    if kind == "reload":
        plan.forced[count // 4] = calls_none
        plan.lengths[count // 4] = 2
    if kind == "short":
        plan.forced[count // 2] = tied
        plan.lengths[count // 2] = 1
    return plan


def calls_every_pulse(step):
    return step.label != 0


def calls_none(step):
    return step.label == 0


def tied(step):
    return step.logits.count(step.score) > 1


def chunk_steps(rng, net, shifts, state, source, length, want):
    steps = []
    for _ in range(length):
        for _ in range(200):
            features = source.features(rng)
            step = model.pulse_step(net, shifts, state, features)
            if want is None or want(step):
                break
        else:
            return None
        steps.append(step)
        state = step.next
    return steps


def run_plan(plan, net, shift, forced=True):
    rng = plan.rng
    shifts = model.shifts_from_register(shift)
    returned_state = {}
    out = SimpleNamespace()
    out.headers, out.states, out.pulses = [], [], []
    out.steps = []
    for chunk, well in enumerate(plan.wells):
        length = plan.lengths[chunk]
        out.headers.append(model.sti_header(well, length, plan.tags[chunk], plan.spares[chunk]))
        want = plan.forced.get(chunk) if forced else None

        # a well that comes back carries the state it returned last time
        state = returned_state.get(well, plan.starts[chunk])
        source = plan.sources[well]
        steps = chunk_steps(rng, net, shifts, state, source, length, want)

        # a forced chunk that cannot be met from its state gets a new starting state
        for restart in range(100):
            if steps is not None or well in returned_state:
                break
            state = start_state(rng, 2 + restart)
            steps = chunk_steps(rng, net, shifts, state, source, length, want)
        if steps is None:
            raise RuntimeError(f"chunk {chunk} could not be forced")

        out.states += model.state_beats(state)
        for step in steps:
            spare = rng.randrange(1 << 10) if rng.random() < 0.5 else 0
            out.pulses.append(model.pulse_beat(step.features, well, source.next_index(rng), spare))
            out.steps.append(step)
        returned_state[well] = steps[-1].next
    return out


# coverage

SIGMOID_EDGES = (0, 16, 38, 80)
TANH_EDGES = (0, 8, 19, 40)
SIGMOID_POINTS = (-128, -80, -79, -38, -37, -16, -15, -1, 0, 15, 16, 37, 38, 79, 80, 127)
TANH_POINTS = (-128, -40, -39, -19, -18, -8, -7, -1, 0, 7, 8, 18, 19, 39, 40, 127)


def segment_names(edges):
    names = []
    for sign in (1, -1):
        for position, low in enumerate(edges):
            high = edges[position + 1] - 1 if position + 1 < len(edges) else None
            if sign > 0:
                names.append(f"{low} to {high}" if high is not None else f"{low} and above")
            else:
                names.append(f"-{high} to -{max(low, 1)}" if high is not None else f"-{low} and below")
    return names


def segment(q, edges):
    position = sum(1 for edge in edges if abs(q) >= edge) - 1
    if q < 0:
        position += len(edges)
    return position


def coverage(steps, net, shifts):
    table = {}
    for name, edges in (("r", SIGMOID_EDGES), ("z", SIGMOID_EDGES), ("n", TANH_EDGES)):
        counts = [0] * (2 * len(edges))
        for step in steps:
            for q in getattr(step, "q" + name):
                counts[segment(q, edges)] += 1
        table["segments " + name] = counts

    points = {}
    for step in steps:
        for q in step.qr + step.qz:
            points[("sigmoid", q)] = True
        for q in step.qn:
            points[("tanh", q)] = True
    sigmoid_hit = sum(1 for q in SIGMOID_POINTS if ("sigmoid", q) in points)
    tanh_hit = sum(1 for q in TANH_POINTS if ("tanh", q) in points)

    summary = {}
    summary["chunks, pulses, records"] = None
    summary["segments hit (r, z, n)"] = ", ".join(
        f"{sum(1 for c in table['segments ' + g] if c)} of 8" for g in "rzn"
    )
    summary["table edges hit (sigmoid, tanh)"] = (
        f"{sigmoid_hit} of {len(SIGMOID_POINTS)}, {tanh_hit} of {len(TANH_POINTS)}"
    )

    high = {"r": 0, "z": 0, "n": 0}
    low = {"r": 0, "z": 0, "n": 0}
    sr, sz, sn = shifts
    for step in steps:
        for j in range(model.UNITS):
            sums = (
                ("r", step.acc[j] + net.br[j], sr),
                ("z", step.acc[model.UNITS + j] + net.bz[j], sz),
                ("n", step.p[j], sn),
            )
            for name, value, shift in sums:
                shifted = (value + (1 << (shift - 1))) >> shift if shift else value
                high[name] += shifted > 127
                low[name] += shifted < -128
    summary["rq saturated high (r, z, n)"] = ", ".join(str(high[g]) for g in "rzn")
    summary["rq saturated low (r, z, n)"] = ", ".join(str(low[g]) for g in "rzn")
    ends = [
        sum(step.r.count(128) for step in steps),
        sum(step.r.count(0) for step in steps),
        sum(step.z.count(128) for step in steps),
        sum(step.z.count(0) for step in steps),
    ]
    summary["r at 128 and 0, z at 128 and 0"] = ", ".join(str(v) for v in ends)

    wins = [0] * model.LABELS
    ties = {}
    for step in steps:
        wins[step.label] += 1
        best = max(step.logits)
        tied = tuple(k for k in range(model.LABELS) if step.logits[k] == best)
        if len(tied) > 1:
            ties[tied] = ties.get(tied, 0) + 1
    summary["wins of labels 0 to 6"] = ", ".join(str(w) for w in wins)
    summary["ties (labels: pulses)"] = ", ".join(
        f"{'/'.join(str(k) for k in tied)}: {count}" for tied, count in sorted(ties.items())
    ) or "none"

    values = [v for step in steps for v in step.next]
    summary["distinct h' values"] = len(set(values))
    summary["h' at 127 or at -127 and below"] = (
        f"{100 * sum(1 for v in values if abs(v) >= 127) / len(values):.1f}%"
    )

    squares = 0
    for step in steps:
        operands = step.features + step.state
        for row in net.gate:
            squares += sum(1 for w, v in zip(row, operands) if w == -128 and v == -128)
        for row in net.out:
            squares += sum(1 for w, v in zip(row, step.next) if w == -128 and v == -128)
    summary["products of -128 by -128"] = squares
    summary["largest gate sum, logit"] = (
        f"{max(abs(a) for step in steps for a in step.acc + step.p)}, "
        f"{max(abs(o) for step in steps for o in step.logits)}"
    )
    return table, summary


def print_coverage(name, steps, net, shift, expected):
    table, summary = coverage(steps, net, model.shifts_from_register(shift))
    chunks, pulses, records = expected["counts"]
    summary["chunks, pulses, records"] = f"{chunks}, {pulses}, {records}"
    calls = [model.index_fields(entry)[3] for entry in expected["index"]]
    summary["calls in a chunk"] = f"{min(calls)} to {max(calls)}"
    print(f"set {name}, SHIFT 0x{shift:03x}")
    for key, value in summary.items():
        print(f"  {key:34s} {value}")
    print(f"  {'input segment':34s} {'r':>7s} {'z':>7s} {'n':>7s}")
    sigmoid_names = segment_names(SIGMOID_EDGES)
    tanh_names = segment_names(TANH_EDGES)
    for position in range(8):
        label = f"{sigmoid_names[position]} / {tanh_names[position]}"
        counts = [table["segments " + g][position] for g in "rzn"]
        print(f"  {label:34s} {counts[0]:7d} {counts[1]:7d} {counts[2]:7d}")


# files

def write_set(folder, net, shift, runs, tail, lane_choices):
    os.makedirs(folder, exist_ok=True)
    for lanes in lane_choices:
        path = os.path.join(folder, f"weights_l{lanes}.hex")
        model.write_hex(path, model.pack_words(net, lanes, tail), 128)
    model.write_hex(os.path.join(folder, "shift.hex"), [shift], 32)
    model.write_hex(os.path.join(folder, "sti_header.hex"), runs.headers, 128)
    model.write_hex(os.path.join(folder, "sti_state.hex"), runs.states, 128)
    model.write_hex(os.path.join(folder, "pls_data.hex"), runs.pulses, 128)

    vectors = {"net": net, "shift": shift, "headers": runs.headers, "states": runs.states, "pulses": runs.pulses}
    expected = model.expected_outputs(vectors)
    model.write_hex(os.path.join(folder, "chunk_index.hex"), expected["index"], 64)
    model.write_hex(os.path.join(folder, "call_data.hex"), expected["records"], 64)
    model.write_hex(os.path.join(folder, "sto_data.hex"), expected["returned"], 128)
    model.write_hex(os.path.join(folder, "counts.hex"), expected["counts"], 32)
    return expected


def build_network(seed, name, count):
    rng = random.Random(f"{seed}/weights/{name}")
    gate, br, bz, bnx, bnh = gate_part(rng, name)
    shift = model.shift_register(*SHIFTS[name])

    # the label layer is fitted to the states of a free run of the set
    trial = plan_set(random.Random(f"{seed}/trial/{name}"), count, "main")
    runs = run_plan(trial, placeholder_network(gate, br, bz, bnx, bnh), shift, forced=False)
    out, bo = output_part(rng, [step.next for step in runs.steps], OUTPUT_SPREAD[name])
    net = model.Network(gate, out, br, bz, bnx, bnh, bo)
    tail = bytes(rng.randrange(256) for _ in range(model.WORDS * model.WORD_BYTES - model.STREAM_BYTES))
    return net, shift, tail


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the vector sets in tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--lanes", default="16-20", help="weight images to write, as a range such as 12-20")
    arguments = parser.parse_args(argv)
    first, _, last = arguments.lanes.partition("-")
    lane_choices = range(int(first), int(last or first) + 1)

    weights_a = build_network(arguments.seed, "A", 96)
    weights_b = build_network(arguments.seed, "B", 96)
    sets = (
        ("main", weights_a, 96),
        ("reload", weights_b, 24),
        ("short", weights_a, 16),
    )
    for name, (net, shift, tail), count in sets:
        plan = plan_set(random.Random(f"{arguments.seed}/{name}"), count, name)
        runs = run_plan(plan, net, shift)
        expected = write_set(os.path.join(arguments.out, name), net, shift, runs, tail, lane_choices)
        print_coverage(name, runs.steps, net, shift, expected)
    return 0


if __name__ == "__main__":
    sys.exit(main())
