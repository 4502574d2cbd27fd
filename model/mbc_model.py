#!/usr/bin/env python3
import argparse
import glob
import os
import sys

FEATURES = 12
UNITS = 64
COLUMNS = FEATURES + UNITS
GATE_ROWS = 3 * UNITS
LABELS = 7
LABEL_NAMES = ("blank", "A", "C", "G", "T", "deletion", "merge")

WORDS = 1024
WORD_BYTES = 16
OUTPUT_WEIGHTS_AT = GATE_ROWS * COLUMNS
GATE_BIASES_AT = OUTPUT_WEIGHTS_AT + LABELS * UNITS
CANDIDATE_BIASES_AT = GATE_BIASES_AT + 4 * UNITS
LABEL_BIASES_AT = CANDIDATE_BIASES_AT + 4 * UNITS
STREAM_BYTES = LABEL_BIASES_AT + 2 * LABELS
DEFAULT_LANES = 16
MAX_CHUNK = 128


# arithmetic

def sat8(value):
    return max(-128, min(127, value))


def rq(acc, shift):
    if shift:
        acc = (acc + (1 << (shift - 1))) >> shift
    return sat8(acc)


def pwl(a):
    if a >= 80:
        return 128
    if a >= 38:
        return 108 + (a >> 2)
    if a >= 16:
        return 80 + a
    return 64 + 2 * a


def sigmoid(q):
    f = pwl(abs(q))
    return f if q >= 0 else 128 - f


def tanh(q):
    g = min(2 * pwl(2 * abs(q)) - 128, 127)
    return g if q >= 0 else -g


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def shifts_from_register(value):
    return value & 15, (value >> 4) & 15, (value >> 8) & 15


def shift_register(sr, sz, sn):
    return (sn << 8) | (sz << 4) | sr


# network

class Network:
    def __init__(self, gate, out, br, bz, bnx, bnh, bo):
        self.gate = [list(row) for row in gate]
        self.out = [list(row) for row in out]
        self.br = list(br)
        self.bz = list(bz)
        self.bnx = list(bnx)
        self.bnh = list(bnh)
        self.bo = list(bo)
        self.validate()

    def validate(self):
        shapes = (
            ("gate", self.gate, GATE_ROWS, COLUMNS),
            ("out", self.out, LABELS, UNITS),
        )
        for name, matrix, rows, columns in shapes:
            if len(matrix) != rows or any(len(row) != columns for row in matrix):
                raise ValueError(f"{name} must be {rows} x {columns}")
            if any(not -128 <= w <= 127 for row in matrix for w in row):
                raise ValueError(f"{name} holds a value outside a signed byte")
        biases = (
            ("br", self.br, UNITS),
            ("bz", self.bz, UNITS),
            ("bnx", self.bnx, UNITS),
            ("bnh", self.bnh, UNITS),
            ("bo", self.bo, LABELS),
        )
        for name, values, count in biases:
            if len(values) != count:
                raise ValueError(f"{name} must hold {count} values")
            if any(not -32768 <= b <= 32767 for b in values):
                raise ValueError(f"{name} holds a value outside 16 bits")

    def __eq__(self, other):
        return isinstance(other, Network) and vars(self) == vars(other)


class Step:
    pass


def pulse_step(net, shifts, state, features):
    sr, sz, sn = shifts
    operands = list(features) + list(state)
    step = Step()
    step.state = list(state)
    step.features = list(features)

    # gate rows
    step.acc = [sum(w * v for w, v in zip(row, operands)) for row in net.gate[:2 * UNITS]]
    candidate = net.gate[2 * UNITS:]
    step.ax = [sum(w * x for w, x in zip(row[:FEATURES], features)) for row in candidate]
    step.ah = [sum(w * h for w, h in zip(row[FEATURES:], state)) for row in candidate]

    # activation and update
    step.qr = [rq(step.acc[j] + net.br[j], sr) for j in range(UNITS)]
    step.qz = [rq(step.acc[UNITS + j] + net.bz[j], sz) for j in range(UNITS)]
    step.r = [sigmoid(q) for q in step.qr]
    step.z = [sigmoid(q) for q in step.qz]
    step.p = [
        step.ax[j] + net.bnx[j] + ((step.r[j] * (step.ah[j] + net.bnh[j])) >> 7)
        for j in range(UNITS)
    ]
    step.qn = [rq(p, sn) for p in step.p]
    step.n = [tanh(q) for q in step.qn]
    step.next = [
        sat8(step.n[j] + ((step.z[j] * (state[j] - step.n[j]) + 64) >> 7))
        for j in range(UNITS)
    ]

    # output layer, first maximum wins
    step.logits = [
        net.bo[k] + sum(w * h for w, h in zip(net.out[k], step.next))
        for k in range(LABELS)
    ]
    step.label = step.logits.index(max(step.logits))
    step.score = step.logits[step.label]
    return step


# weight store

def gate_order(lanes):
    if lanes < 1:
        raise ValueError("lanes must be positive")
    for first in range(0, GATE_ROWS, lanes):
        rows = range(first, min(first + lanes, GATE_ROWS))
        for column in range(COLUMNS):
            for row in rows:
                yield row, column


def pack_stream(net, lanes=DEFAULT_LANES):
    stream = bytearray()
    for row, column in gate_order(lanes):
        stream.append(net.gate[row][column] & 0xFF)
    for column in range(UNITS):
        for k in range(LABELS):
            stream.append(net.out[k][column] & 0xFF)
    biases = net.br + net.bz
    for j in range(UNITS):
        biases += [net.bnx[j], net.bnh[j]]
    biases += net.bo
    for bias in biases:
        stream += (bias & 0xFFFF).to_bytes(2, "little")
    assert len(stream) == STREAM_BYTES
    return bytes(stream)


def unpack_stream(stream, lanes=DEFAULT_LANES):
    if len(stream) < STREAM_BYTES:
        raise ValueError("weight stream is short")
    gate = [[0] * COLUMNS for _ in range(GATE_ROWS)]
    for position, (row, column) in enumerate(gate_order(lanes)):
        gate[row][column] = signed(stream[position], 8)
    out = [[0] * UNITS for _ in range(LABELS)]
    for column in range(UNITS):
        for k in range(LABELS):
            out[k][column] = signed(stream[OUTPUT_WEIGHTS_AT + LABELS * column + k], 8)

    def bias(position):
        return signed(int.from_bytes(stream[position:position + 2], "little"), 16)

    br = [bias(GATE_BIASES_AT + 2 * j) for j in range(UNITS)]
    bz = [bias(GATE_BIASES_AT + 2 * (UNITS + j)) for j in range(UNITS)]
    bnx = [bias(CANDIDATE_BIASES_AT + 4 * j) for j in range(UNITS)]
    bnh = [bias(CANDIDATE_BIASES_AT + 4 * j + 2) for j in range(UNITS)]
    bo = [bias(LABEL_BIASES_AT + 2 * k) for k in range(LABELS)]
    return Network(gate, out, br, bz, bnx, bnh, bo)


def pack_words(net, lanes=DEFAULT_LANES, tail=b""):
    # tail fills the bytes past the stream, which the engine never reads
    store = bytearray(pack_stream(net, lanes) + bytes(tail))
    if len(store) > WORDS * WORD_BYTES:
        raise ValueError("tail is too long")
    store += bytes(WORDS * WORD_BYTES - len(store))
    return [
        int.from_bytes(store[WORD_BYTES * w:WORD_BYTES * (w + 1)], "little")
        for w in range(WORDS)
    ]


def unpack_words(words, lanes=DEFAULT_LANES):
    if len(words) != WORDS:
        raise ValueError(f"expected {WORDS} words, got {len(words)}")
    store = b"".join(word.to_bytes(WORD_BYTES, "little") for word in words)
    return unpack_stream(store, lanes)


def macro_address(word):
    return word % 4, word // 4


# link formats

def sti_header(well, length, tag, spare=0):
    if not 0 <= well < UNITS or not 1 <= length <= MAX_CHUNK or not 0 <= tag < 256:
        raise ValueError("header field out of range")
    # spare lands in bits 39:32 and 127:40, which sti_ ignores
    return (spare << 32) | (tag << 16) | (length << 8) | well


def sto_header(well, length, tag, calls, instance=0):
    return (calls << 32) | (instance << 24) | (tag << 16) | (length << 8) | well


def sti_fields(beat):
    return {"well": beat & 0x3F, "length": (beat >> 8) & 0xFF, "tag": (beat >> 16) & 0xFF}


def header_fields(beat):
    return {
        "well": beat & 0x3F,
        "length": (beat >> 8) & 0xFF,
        "tag": (beat >> 16) & 0xFF,
        "instance": (beat >> 24) & 7,
        "calls": (beat >> 32) & 0xFF,
    }


def state_beats(state):
    beats = []
    for k in range(4):
        beat = 0
        for i in range(16):
            beat |= (state[16 * k + i] & 0xFF) << (8 * i)
        beats.append(beat)
    return beats


def beats_state(beats):
    return [signed(beats[j // 16] >> (8 * (j % 16)), 8) for j in range(UNITS)]


def pulse_beat(features, well, index, spare=0):
    beat = 0
    for k, feature in enumerate(features):
        beat |= (feature & 0xFF) << (8 * k)
    # spare lands in bits 111:102, which pls_ ignores
    return beat | (well << 96) | (spare << 102) | (index << 112)


def pulse_fields(beat):
    return {
        "features": [signed(beat >> (8 * k), 8) for k in range(FEATURES)],
        "well": (beat >> 96) & 0x3F,
        "index": (beat >> 112) & 0xFFFF,
    }


def call_record(index, well, label, score, instance=0):
    return ((score & 0xFFFFFFFF) << 32) | (instance << 28) | (label << 24) | (well << 16) | index


def call_fields(record):
    return {
        "index": record & 0xFFFF,
        "well": (record >> 16) & 0x3F,
        "label": (record >> 24) & 7,
        "instance": (record >> 28) & 7,
        "score": signed(record >> 32, 32),
    }


# chunks

def run_chunk(net, shift, header, start, pulses, steps=None):
    fields = header_fields(header)
    well = fields["well"]
    length = fields["length"]
    if not 1 <= length <= MAX_CHUNK:
        raise ValueError(f"chunk length {length} is outside 1 to {MAX_CHUNK}")
    if len(pulses) != length:
        raise ValueError(f"header gives {length} pulses, chunk has {len(pulses)}")
    if len(start) != 4:
        raise ValueError("a state is four beats")

    shifts = shifts_from_register(shift)
    state = beats_state(start)
    records = []
    for beat in pulses:
        pulse = pulse_fields(beat)
        if pulse["well"] != well:
            raise ValueError(f"pulse of well {pulse['well']} in a chunk of well {well}")
        step = pulse_step(net, shifts, state, pulse["features"])
        if steps is not None:
            steps.append(step)
        if step.label:
            records.append(call_record(pulse["index"], well, step.label, step.score))
        state = step.next

    returned = [sto_header(well, length, fields["tag"], len(records))] + state_beats(state)
    return records, returned


# vector files

WIDTHS = {128: 32, 64: 16, 32: 8}


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, bits):
    digits = WIDTHS[bits]
    with open(path, "w") as handle:
        for value in values:
            if not 0 <= value < 1 << bits:
                raise ValueError(f"{path}: value does not fit {bits} bits")
            handle.write(f"{value:0{digits}x}\n")


def index_entry(first_pulse, length, first_record, records):
    return (first_pulse << 48) | (length << 32) | (first_record << 16) | records


def index_fields(entry):
    return (entry >> 48) & 0xFFFF, (entry >> 32) & 0xFFFF, (entry >> 16) & 0xFFFF, entry & 0xFFFF


def weight_files(folder):
    found = {}
    for path in glob.glob(os.path.join(folder, "weights_l*.hex")):
        lanes = int(os.path.basename(path)[len("weights_l"):-len(".hex")])
        found[lanes] = path
    return dict(sorted(found.items()))


def load_set(folder, lanes=DEFAULT_LANES):
    files = weight_files(folder)
    if lanes not in files:
        raise FileNotFoundError(f"{folder} has no weights for {lanes} lanes")
    vectors = {
        "net": unpack_words(read_hex(files[lanes]), lanes),
        "shift": read_hex(os.path.join(folder, "shift.hex"))[0],
        "headers": read_hex(os.path.join(folder, "sti_header.hex")),
        "states": read_hex(os.path.join(folder, "sti_state.hex")),
        "pulses": read_hex(os.path.join(folder, "pls_data.hex")),
    }
    return vectors


def chunk_inputs(vectors, chunk):
    header = vectors["headers"][chunk]
    length = header_fields(header)["length"]
    first = sum(header_fields(h)["length"] for h in vectors["headers"][:chunk])
    start = vectors["states"][4 * chunk:4 * chunk + 4]
    return header, start, vectors["pulses"][first:first + length], first


def expected_outputs(vectors):
    records = []
    returned = []
    index = []
    first_pulse = 0
    for chunk, header in enumerate(vectors["headers"]):
        length = header_fields(header)["length"]
        start = vectors["states"][4 * chunk:4 * chunk + 4]
        pulses = vectors["pulses"][first_pulse:first_pulse + length]
        chunk_records, chunk_returned = run_chunk(vectors["net"], vectors["shift"], header, start, pulses)
        index.append(index_entry(first_pulse, length, len(records), len(chunk_records)))
        records += chunk_records
        returned += chunk_returned
        first_pulse += length
    if first_pulse != len(vectors["pulses"]):
        raise ValueError(f"headers give {first_pulse} pulses, the pulse file has {len(vectors['pulses'])}")
    counts = [len(vectors["headers"]), first_pulse, len(records)]
    return {"index": index, "records": records, "returned": returned, "counts": counts}


def check_set(folder, report=print):
    failures = 0
    files = weight_files(folder)
    if not files:
        report(f"{folder}: no weight files")
        return 1

    # every lane count must give the same network
    nets = {lanes: unpack_words(read_hex(path), lanes) for lanes, path in files.items()}
    reference_lanes = DEFAULT_LANES if DEFAULT_LANES in nets else next(iter(nets))
    for lanes, net in nets.items():
        if net != nets[reference_lanes]:
            report(f"{folder}: weights_l{lanes}.hex differs from weights_l{reference_lanes}.hex")
            failures += 1

    vectors = load_set(folder, reference_lanes)
    expected = expected_outputs(vectors)
    stored = {
        "index": read_hex(os.path.join(folder, "chunk_index.hex")),
        "records": read_hex(os.path.join(folder, "call_data.hex")),
        "returned": read_hex(os.path.join(folder, "sto_data.hex")),
        "counts": read_hex(os.path.join(folder, "counts.hex")),
    }
    for name, values in expected.items():
        if len(values) != len(stored[name]):
            report(f"{folder}: {name} has {len(stored[name])} lines, the model gives {len(values)}")
            failures += 1
            continue
        for line, (model, file_value) in enumerate(zip(values, stored[name])):
            if model != file_value:
                report(f"{folder}: {name} line {line + 1} is {file_value:x}, the model gives {model:x}")
                failures += 1

    # a well is not reused within 64 chunks, and a reused well continues its state
    wells = [header_fields(h)["well"] for h in vectors["headers"]]
    for chunk, well in enumerate(wells):
        if well in wells[max(0, chunk - UNITS + 1):chunk]:
            report(f"{folder}: chunk {chunk} reuses well {well} within {UNITS} chunks")
            failures += 1
        if chunk >= UNITS:
            returned = expected["returned"][5 * (chunk - UNITS) + 1:5 * (chunk - UNITS) + 5]
            if vectors["states"][4 * chunk:4 * chunk + 4] != returned:
                report(f"{folder}: chunk {chunk} does not start from the state of chunk {chunk - UNITS}")
                failures += 1
    return failures


# command line

def show_step(step, shifts):
    print("h   " + " ".join(f"{v:4d}" for v in step.state))
    print("x   " + " ".join(f"{v:4d}" for v in step.features))
    print(f"shifts r {shifts[0]} z {shifts[1]} n {shifts[2]}")
    print(" j        A_r     qr    r        A_z     qz    z         AX         AH          P     qn    n   h'")
    for j in range(UNITS):
        print(
            f"{j:2d} {step.acc[j]:10d} {step.qr[j]:6d} {step.r[j]:4d} "
            f"{step.acc[UNITS + j]:10d} {step.qz[j]:6d} {step.z[j]:4d} "
            f"{step.ax[j]:10d} {step.ah[j]:10d} {step.p[j]:10d} {step.qn[j]:6d} {step.n[j]:4d} {step.next[j]:4d}"
        )
    for k in range(LABELS):
        mark = " <" if k == step.label else ""
        print(f"O[{k}] {LABEL_NAMES[k]:8s} {step.logits[k]:10d}{mark}")


def command_check(arguments):
    failures = 0
    for folder in arguments.sets:
        count = check_set(folder)
        print(f"{folder}: {'FAIL' if count else 'ok'} ({count} mismatches)")
        failures += count
    return 1 if failures else 0


def command_trace(arguments):
    vectors = load_set(arguments.set, arguments.lanes)
    header, start, pulses, first = chunk_inputs(vectors, arguments.chunk)
    steps = []
    records, returned = run_chunk(vectors["net"], vectors["shift"], header, start, pulses, steps)
    shifts = shifts_from_register(vectors["shift"])
    chosen = range(len(steps)) if arguments.pulse is None else [arguments.pulse]
    print(f"chunk {arguments.chunk}: {sti_fields(header)}, pulses {first} to {first + len(pulses) - 1}")
    for number in chosen:
        print(f"\npulse {number} of the chunk, line {first + number + 1} of pls_data.hex")
        show_step(steps[number], shifts)
    print("\nrecords")
    for record in records:
        print(f"{record:016x} {call_fields(record)}")
    print("returned")
    for beat in returned:
        print(f"{beat:032x}")
    return 0


def command_decode(arguments):
    decoders = {
        "sti": sti_fields,
        "sto": header_fields,
        "pls": pulse_fields,
        "call": call_fields,
        "state": lambda beat: [signed(beat >> (8 * i), 8) for i in range(16)],
    }
    for line, value in enumerate(read_hex(arguments.file)):
        print(f"{line + 1:6d} {decoders[arguments.kind](value)}")
    return 0


def command_step(arguments):
    vectors = load_set(arguments.set, arguments.lanes)
    state = [int(v, 0) for v in arguments.state.split(",")] if arguments.state else [0] * UNITS
    features = [int(v, 0) for v in arguments.features.split(",")]
    if len(state) != UNITS or len(features) != FEATURES:
        print("give 64 state values and 12 features", file=sys.stderr)
        return 2
    shifts = shifts_from_register(vectors["shift"])
    show_step(pulse_step(vectors["net"], shifts, state, features), shifts)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Marowijne-BC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="recompute the expected files of vector sets and compare")
    check.add_argument("sets", nargs="+")
    check.set_defaults(run=command_check)

    trace = commands.add_parser("trace", help="print every intermediate value of one chunk")
    trace.add_argument("set")
    trace.add_argument("--chunk", type=int, required=True)
    trace.add_argument("--pulse", type=int)
    trace.add_argument("--lanes", type=int, default=DEFAULT_LANES)
    trace.set_defaults(run=command_trace)

    step = commands.add_parser("step", help="run one pulse on the weights and SHIFT of a vector set")
    step.add_argument("set")
    step.add_argument("--features", required=True, help="12 comma-separated values")
    step.add_argument("--state", help="64 comma-separated values, zero if left out")
    step.add_argument("--lanes", type=int, default=DEFAULT_LANES)
    step.set_defaults(run=command_step)

    decode = commands.add_parser("decode", help="print the fields of a vector file")
    decode.add_argument("kind", choices=["sti", "sto", "pls", "call", "state"])
    decode.add_argument("file")
    decode.set_defaults(run=command_decode)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
